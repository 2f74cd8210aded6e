// Message dispatcher
module wseg_dispatch
  import wseg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Handles from the intake
  input  logic                  msg_valid,
  input  logic                  msg_is_read,
  input  logic [7:0]            msg_slot,
  input  logic [9:0]            msg_qp,
  input  logic                  msg_port,

  // Lane state
  input  logic [LANES-1:0]      lane_active,
  input  logic [LANES-1:0][9:0] lane_active_qp,
  input  logic [LANES-1:0]      lane_active_port,
  input  logic [LANES-1:0]      lane_desc_valid,
  input  logic [LANES-1:0][9:0] lane_desc_qp,
  input  logic [LANES-1:0]      lane_desc_port,
  input  logic [LANES-1:0]      lane_take_ready,

  // Handles to the lanes
  output logic [LANES-1:0]      lane_wake,
  output logic [LANES-1:0]      lane_start,
  output handle_t [LANES-1:0]   lane_next
);

  localparam int HANDLES = 384;
  localparam int WAIT_DEPTH = 2;
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int LANE_BITS = $clog2(LANES);

  // A handle is numbered by its slot: WQE slots 0 to 255, read-request
  // slots 256 to 383. Read-request slots keep bit 7 low.
  typedef logic [8:0] index_t;

  typedef struct packed {
    index_t     index;
    logic [9:0] qp;
  } link_t;

  // A head's number also stands predecoded in three groups of 3 bits, so
  // that a table read starts on one AND3 of registered lines.
  typedef logic [23:0] select_t;

  function automatic select_t predecode(index_t index);
    select_t select;
    select = '0;
    select[16 + int'(index[8:6])] = 1'b1;
    select[8 + int'(index[5:3])] = 1'b1;
    select[int'(index[2:0])] = 1'b1;
    return select;
  endfunction

  function automatic handle_t to_handle(logic port, link_t link);
    return '{port: port, is_read: link.index[8], slot: link.index[7:0], qp: link.qp};
  endfunction

  link_t incoming;
  assign incoming = '{index: {msg_is_read, msg_slot}, qp: msg_qp};

  // Link table: entry h holds the handle after h in its list, and that
  // handle's QP. A lane list needs no QP, since all its handles are of the
  // lane's QP. The table needs no reset, because an entry is read only while
  // its handle is in a list with a handle behind it.
  index_t     next_index [HANDLES];
  logic [9:0] next_qp [HANDLES];

  // Port lists, in acceptance order
  logic [1:0]            port_valid_q;
  link_t [1:0]           port_head_q;
  select_t [1:0]         port_select_q;
  index_t [1:0]          port_tail_q;
  logic [1:0]            port_single;

  // Lane lists: handles of the lane's QP beyond its wait entries
  logic [LANES-1:0]         list_valid_q;
  index_t [LANES-1:0]       list_head_q;
  index_t [LANES-1:0]       list_tail_q;
  logic [LANES-1:0][9:0]    list_qp_q;
  logic [LANES-1:0]         list_port_q;
  logic [LANES-1:0]         list_single;

  // Wait entries, started from before anything else
  handle_t [LANES-1:0][WAIT_DEPTH-1:0] wait_q;
  logic [LANES-1:0][1:0]               wait_count_q;
  logic [LANES-1:0]                    lane_waiting;
  logic [LANES-1:0]                    lane_room;
  logic [LANES-1:0]                    lane_reserved;
  logic [LANES-1:0]                    lane_busy;
  logic [LANES-1:0]                    lane_port;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_single[port] = port_head_q[port].index == port_tail_q[port];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      list_single[lane] = list_head_q[lane] == list_tail_q[lane];
      lane_waiting[lane] = wait_count_q[lane] != 2'd0;
      lane_room[lane] = wait_count_q[lane] < 2'(WAIT_DEPTH);
      lane_reserved[lane] = list_valid_q[lane] || lane_waiting[lane];
      lane_busy[lane] = lane_active[lane] || lane_desc_valid[lane] || lane_reserved[lane];
      if (lane_active[lane]) begin
        lane_port[lane] = lane_active_port[lane];
      end else if (lane_desc_valid[lane]) begin
        lane_port[lane] = lane_desc_port[lane];
      end else if (list_valid_q[lane]) begin
        lane_port[lane] = list_port_q[lane];
      end else begin
        lane_port[lane] = wait_q[lane][0].port;
      end
    end
  end

  // Lanes held by each port, counting reserved ones
  logic [1:0] at_limit;

  for (genvar port = 0; port < 2; port++) begin : g_limit
    logic [COUNT_BITS-1:0] port_lanes;

    always_comb begin
      port_lanes = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        port_lanes = port_lanes + COUNT_BITS'(lane_busy[lane] && lane_port[lane] == 1'(port));
      end
    end

    assign at_limit[port] = port_lanes >= COUNT_BITS'(LANES - 1);
  end

  // Choose a lane for three candidates: the head of each port list, and the
  // handle offered now when its port list is empty, so that an idle lane can
  // start on the handshake. Only a head may move to a lane list.
  logic [2:0]             candidate_valid;
  link_t [2:0]            candidate;
  logic [2:0]             candidate_port;
  logic [2:0]             can_go;
  logic [2:0]             moves;
  logic [2:0][LANES-1:0]  target;

  assign candidate_valid = {msg_valid && !port_valid_q[msg_port], port_valid_q};
  assign candidate = {incoming, port_head_q};
  assign candidate_port = {msg_port, 2'b10};

  for (genvar index = 0; index < 3; index++) begin : g_choice
    logic [LANES-1:0] listed;
    logic [LANES-1:0] queued;
    logic [LANES-1:0] cuts;
    logic [LANES-1:0] holds;
    logic [LANES-1:0] to_list;
    logic [LANES-1:0] to_lane;
    logic [LANES-1:0] idle_here;
    logic             port;
    logic [9:0]       qp;

    assign port = candidate_port[index];
    assign qp = candidate[index].qp;

    // A lane holds a QP while its list or wait entries hold the QP's
    // messages, while it cuts one, or while it still holds the QP's last
    // descriptor, so that messages of one QP stay in order.
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        listed[lane] = list_valid_q[lane] && list_port_q[lane] == port && list_qp_q[lane] == qp;
        queued[lane] = lane_waiting[lane] && wait_q[lane][0].port == port && wait_q[lane][0].qp == qp;
        cuts[lane] = lane_active[lane] && lane_active_port[lane] == port && lane_active_qp[lane] == qp;
        holds[lane] = lane_desc_valid[lane] && lane_desc_port[lane] == port && lane_desc_qp[lane] == qp;
        if (lane_reserved[lane]) begin
          idle_here[lane] = 1'b0;
        end else if (lane_active[lane]) begin
          idle_here[lane] = lane_take_ready[lane] && lane_active_port[lane] == port;
        end else if (lane_desc_valid[lane]) begin
          idle_here[lane] = lane_desc_port[lane] == port;
        end else begin
          idle_here[lane] = !at_limit[port];
        end
      end
    end

    // Behind the QP's own messages: into the lane's list when it holds some
    // or the wait entries are full, else into the wait entries. A lane that
    // holds only the QP's last descriptor takes the candidate when it cuts
    // nothing; while it cuts another QP the candidate waits for the arbiter
    // to take that descriptor.
    assign to_list = listed | ((cuts | queued) & ~lane_room);
    assign to_lane = ~list_valid_q & (((cuts | queued) & lane_room)
                                      | (holds & ~lane_active & ~lane_waiting));

    always_comb begin
      moves[index] = 1'b0;
      if (|(listed | queued | cuts | holds)) begin
        if (index < 2 && |to_list) begin
          target[index] = to_list;
          moves[index] = 1'b1;
        end else begin
          target[index] = to_lane;
        end
        can_go[index] = candidate_valid[index] && (|target[index]);
      end else begin
        target[index] = idle_here & (~idle_here + 1'b1);
        can_go[index] = candidate_valid[index] && (|idle_here);
      end
    end
  end

  // One head goes a cycle, to a lane or to a lane list, the ports taking
  // turns; the handle offered now goes only when neither head can
  logic             turn_q;
  logic [1:0]       head_pop;
  logic             bypass;
  logic [LANES-1:0] handout;
  logic [LANES-1:0] move;
  link_t            chosen;
  logic             chosen_port;

  assign head_pop[0] = can_go[0] && (!can_go[1] || !turn_q);
  assign head_pop[1] = can_go[1] && !head_pop[0];
  assign bypass = can_go[2] && !can_go[0] && !can_go[1];

  always_comb begin
    handout = '0;
    move = '0;
    if (bypass) begin
      handout = target[2];
      chosen = incoming;
      chosen_port = msg_port;
    end else if (head_pop[1]) begin
      handout = moves[1] ? '0 : target[1];
      move = moves[1] ? target[1] : '0;
      chosen = port_head_q[1];
      chosen_port = 1'b1;
    end else begin
      handout = head_pop[0] && !moves[0] ? target[0] : '0;
      move = head_pop[0] && moves[0] ? target[0] : '0;
      chosen = port_head_q[0];
      chosen_port = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
    end else if (|head_pop) begin
      turn_q <= head_pop[0];
    end
  end

  // Refill one lane's wait entries a cycle from its list, in turn. The lane
  // and its head are chosen a cycle ahead, so that the table read starts
  // from a register. The choice holds: the chosen lane's list loses its head
  // only by a refill, and its wait entries gain a handle only by a refill,
  // since a head enters them only while the list is empty. The lane being
  // refilled now is left out of the next choice.
  logic [LANE_BITS-1:0] refill_turn_q;
  logic                 refill_valid_q;
  logic [LANE_BITS-1:0] refill_lane_q;
  index_t               refill_index_q;
  select_t              refill_select_q;
  logic [LANES-1:0]     refill;
  logic [LANES-1:0]     refill_ready;
  logic [LANE_BITS-1:0] refill_choice;
  logic                 refill_found;

  always_comb begin
    refill = '0;
    refill[refill_lane_q] = refill_valid_q;
  end

  assign refill_ready = list_valid_q & lane_room & ~refill;

  // The lane number wraps at LANES, which need not be a power of two. The
  // sum is taken in an unsigned int, because a size cast of a signed sum
  // stays signed and lanes 4 to 7 then read as negative indexes.
  always_comb begin
    int unsigned sum;
    logic [LANE_BITS-1:0] lane;
    refill_choice = '0;
    refill_found = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      sum = int'(refill_turn_q) + unsigned'(step);
      if (sum >= unsigned'(LANES)) begin
        sum = sum - unsigned'(LANES);
      end
      lane = LANE_BITS'(sum);
      if (!refill_found && refill_ready[lane]) begin
        refill_found = 1'b1;
        refill_choice = lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_turn_q <= '0;
      refill_valid_q <= 1'b0;
    end else begin
      refill_valid_q <= refill_found;
      if (refill_found) begin
        refill_turn_q <= refill_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_found) begin
      refill_lane_q <= refill_choice;
      refill_index_q <= list_head_q[refill_choice];
      refill_select_q <= predecode(list_head_q[refill_choice]);
    end
  end

  // Table reads at the heads
  link_t [1:0] port_after;
  index_t      list_after;

  always_comb begin
    port_after = '0;
    for (int entry = 0; entry < HANDLES; entry++) begin
      for (int port = 0; port < 2; port++) begin
        if (port_select_q[port][16 + entry / 64] && port_select_q[port][8 + (entry / 8) % 8]
            && port_select_q[port][entry % 8]) begin
          port_after[port].index |= next_index[entry];
          port_after[port].qp |= next_qp[entry];
        end
      end
    end
  end

  // A lane list's table write lands a cycle late (see below), so a refill
  // that reads the entry being written takes the new value.
  logic   pending_valid_q;
  index_t pending_index_q;
  index_t pending_next_q;

  index_t list_read;

  always_comb begin
    list_read = '0;
    for (int entry = 0; entry < HANDLES; entry++) begin
      if (refill_select_q[16 + entry / 64] && refill_select_q[8 + (entry / 8) % 8] && refill_select_q[entry % 8]) begin
        list_read |= next_index[entry];
      end
    end
  end

  assign list_after = pending_valid_q && pending_index_q == refill_index_q ? pending_next_q : list_read;

  // Port lists: push the handle offered now unless it went to a lane
  logic [1:0] push;

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign push[port] = msg_valid && msg_port == 1'(port) && !bypass;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid_q[port] <= 1'b0;
      end else begin
        port_valid_q[port] <= push[port] || (port_valid_q[port] && !(head_pop[port] && port_single[port]));
      end
    end

    always_ff @(posedge clk) begin
      if (push[port] && (!port_valid_q[port] || (head_pop[port] && port_single[port]))) begin
        port_head_q[port] <= incoming;
        port_select_q[port] <= predecode(incoming.index);
      end else if (head_pop[port] && !port_single[port]) begin
        port_head_q[port] <= port_after[port];
        port_select_q[port] <= predecode(port_after[port].index);
      end
      if (push[port]) begin
        port_tail_q[port] <= incoming.index;
      end
    end
  end

  // Lane lists: append a moved head, pop a refill
  for (genvar lane = 0; lane < LANES; lane++) begin : g_list
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_valid_q[lane] <= 1'b0;
      end else begin
        list_valid_q[lane] <= move[lane] || (list_valid_q[lane] && !(refill[lane] && list_single[lane]));
      end
    end

    always_ff @(posedge clk) begin
      if (move[lane] && (!list_valid_q[lane] || (refill[lane] && list_single[lane]))) begin
        list_head_q[lane] <= chosen.index;
      end else if (refill[lane] && !list_single[lane]) begin
        list_head_q[lane] <= list_after;
      end
      if (move[lane]) begin
        list_tail_q[lane] <= chosen.index;
      end
      if (move[lane] && !list_valid_q[lane]) begin
        list_qp_q[lane] <= chosen.qp;
        list_port_q[lane] <= chosen_port;
      end
    end
  end

  // Table writes at the tails: a push behind a port list's tail, and a move
  // behind a lane list's tail. The lane list's tail is known only late in the
  // cycle, so its write is registered and lands in the next cycle. The two
  // entries are in different lists and never the same. A port push happens
  // only onto a list that holds handles, so its enable comes from registers.
  // A lane list never reads the QP field, which takes whatever the intake
  // offers when a lane-list write lands, so the field needs no multiplexer.
  logic   port_write;
  index_t port_write_index;

  assign port_write = msg_valid && port_valid_q[msg_port];
  assign port_write_index = port_tail_q[msg_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= |(move & list_valid_q);
    end
  end

  // Take each head's lane tail before the turn is known
  index_t [1:0] move_tail;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      move_tail[port] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        move_tail[port] |= target[port][lane] ? list_tail_q[lane] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_index_q <= head_pop[1] ? move_tail[1] : move_tail[0];
    pending_next_q <= chosen.index;
  end

  // Clock each entry only when it is written
  for (genvar entry = 0; entry < HANDLES; entry++) begin : g_entry
    logic pending_hit;
    logic write;
    logic gated_clk;

    assign pending_hit = pending_valid_q && pending_index_q == index_t'(entry);
    assign write = pending_hit || (port_write && port_write_index == index_t'(entry));

    wseg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    index_t     index_q;
    logic [9:0] qp_q;

    always_ff @(posedge gated_clk) begin
      index_q <= pending_hit ? pending_next_q : incoming.index;
      qp_q <= incoming.qp;
    end

    assign next_index[entry] = index_q;
    assign next_qp[entry] = qp_q;
  end

  // Offer each lane its oldest waiting handle, or the new one directly
  handle_t handout_handle;

  assign handout_handle = to_handle(chosen_port, chosen);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_next[lane] = lane_waiting[lane] ? wait_q[lane][0] : handout_handle;
      lane_start[lane] = lane_take_ready[lane] && (lane_waiting[lane] || handout[lane]);
      lane_wake[lane] = lane_reserved[lane] || (|port_valid_q) || msg_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wait
    logic       pop;
    logic       enqueue;
    logic [1:0] tail;
    handle_t    entering;

    assign pop = lane_start[lane] && lane_waiting[lane];
    assign enqueue = refill[lane] || (handout[lane] && !(lane_start[lane] && !lane_waiting[lane]));
    assign tail = wait_count_q[lane] - 2'(pop);
    assign entering = refill[lane] ? to_handle(list_port_q[lane], '{index: list_head_q[lane], qp: list_qp_q[lane]})
                                   : handout_handle;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count_q[lane] <= '0;
      end else begin
        wait_count_q[lane] <= wait_count_q[lane] + 2'(enqueue) - 2'(pop);
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < WAIT_DEPTH; entry++) begin
        if (enqueue && tail == 2'(entry)) begin
          wait_q[lane][entry] <= entering;
        end else if (pop && entry < WAIT_DEPTH - 1) begin
          wait_q[lane][entry] <= wait_q[lane][entry + 1];
        end
      end
    end
  end

endmodule
