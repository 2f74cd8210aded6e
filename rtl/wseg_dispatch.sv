// Message dispatcher
module wseg_dispatch
  import wseg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Handles from the intake
  input  logic                  msg_valid,
  input  logic                  msg_is_read,
  input  logic [7:0]            msg_slot,
  input  logic [9:0]            msg_qp,
  input  logic                  msg_port,
  output logic                  msg_ready,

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

  localparam int QUEUE_DEPTH = 32;
  localparam int WAIT_DEPTH = 2;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  queued_t          incoming;
  logic [1:0]       head_valid_q;
  queued_t [1:0]    head_q;
  logic [1:0]       head_pop;
  logic             bypass;
  logic [1:0]       full;

  assign incoming = '{is_read: msg_is_read, slot: msg_slot, qp: msg_qp};
  assign msg_ready = !full[msg_port];

  // Port queues: a head register in front of a ring. The ring has 32
  // entries so that its pointers wrap by themselves, and holds at most 31.
  for (genvar port = 0; port < 2; port++) begin : g_port
    queued_t [31:0] store_q;
    logic [4:0] write_pointer_q;
    logic [4:0] read_pointer_q;
    logic [4:0] stored_q;
    logic       push;
    logic       head_open;
    logic       store_push;
    logic       store_pop;

    assign push = msg_valid && msg_ready && msg_port == 1'(port);
    assign full[port] = head_valid_q[port] && stored_q == 5'(QUEUE_DEPTH - 1);
    assign head_open = !head_valid_q[port] || head_pop[port];
    assign store_pop = head_open && stored_q != 5'd0;
    assign store_push = push && !(head_open && stored_q == 5'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q[port] <= 1'b0;
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        stored_q <= '0;
      end else begin
        if (head_open) begin
          head_valid_q[port] <= stored_q != 5'd0 || (push && !bypass);
        end
        if (store_push) begin
          write_pointer_q <= write_pointer_q + 5'd1;
        end
        if (store_pop) begin
          read_pointer_q <= read_pointer_q + 5'd1;
        end
        stored_q <= stored_q + 5'(store_push) - 5'(store_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (head_open) begin
        head_q[port] <= store_pop ? store_q[read_pointer_q] : incoming;
      end
      if (store_push) begin
        store_q[write_pointer_q] <= incoming;
      end
    end
  end

  // Handles waiting in each lane behind the message it cuts. They are
  // always of the lane's own QP and port.
  handle_t [LANES-1:0][WAIT_DEPTH-1:0] wait_q;
  logic [LANES-1:0][1:0]               wait_count_q;
  logic [LANES-1:0]                    lane_waiting;
  logic [LANES-1:0]                    lane_room;
  logic [LANES-1:0]                    lane_busy;
  logic [LANES-1:0]                    lane_port;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_waiting[lane] = wait_count_q[lane] != 2'd0;
      lane_room[lane] = wait_count_q[lane] < 2'(WAIT_DEPTH);
      lane_busy[lane] = lane_active[lane] || lane_desc_valid[lane];
      lane_port[lane] = lane_active[lane] ? lane_active_port[lane] : lane_desc_port[lane];
    end
  end

  // Choose a lane for three candidates: the head of each port, and the
  // handle offered now when its port's queue is empty, so that an idle lane
  // can start on the handshake. The offered handle has logic of its own to
  // keep it off the queue pointers.
  logic [2:0]             candidate_valid;
  queued_t [2:0]          candidate;
  logic [2:0]             candidate_port;
  logic [2:0]             can_go;
  logic [2:0][LANES-1:0]  target;
  logic [1:0]             at_limit;

  assign candidate_valid = {msg_valid && !head_valid_q[msg_port], head_valid_q};
  assign candidate = {incoming, head_q};
  assign candidate_port = {msg_port, 2'b10};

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

  for (genvar index = 0; index < 3; index++) begin : g_choice
    logic [LANES-1:0] cuts;
    logic [LANES-1:0] holds;
    logic [LANES-1:0] match;
    logic [LANES-1:0] match_open;
    logic [LANES-1:0] idle_here;
    logic             port;

    assign port = candidate_port[index];

    // A lane holds a QP while it cuts one of its messages or still holds
    // its last descriptor, so that messages of one QP stay in order.
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        cuts[lane] = lane_active[lane] && lane_active_port[lane] == port && lane_active_qp[lane] == candidate[index].qp;
        holds[lane] = lane_desc_valid[lane] && lane_desc_port[lane] == port && lane_desc_qp[lane] == candidate[index].qp;
        if (lane_active[lane]) begin
          idle_here[lane] = lane_take_ready[lane] && !lane_waiting[lane] && lane_active_port[lane] == port;
        end else if (lane_desc_valid[lane]) begin
          idle_here[lane] = lane_desc_port[lane] == port;
        end else begin
          idle_here[lane] = !at_limit[port];
        end
      end
    end

    // Queue only behind the QP's own message. A lane that cuts another QP
    // but still holds this QP's last descriptor makes the candidate wait
    // until the arbiter has taken that descriptor.
    assign match = cuts | holds;
    assign match_open = (cuts & lane_room) | (holds & ~lane_active);

    always_comb begin
      if (|match) begin
        target[index] = match;
        can_go[index] = candidate_valid[index] && (|match_open);
      end else begin
        target[index] = idle_here & (~idle_here + 1'b1);
        can_go[index] = candidate_valid[index] && (|idle_here);
      end
    end
  end

  // Hand out one handle a cycle: a head first, alternating when both can
  // go, else the handle offered now
  logic             turn_q;
  logic [LANES-1:0] handout;
  handle_t          handout_handle;

  assign head_pop[0] = can_go[0] && (!can_go[1] || !turn_q);
  assign head_pop[1] = can_go[1] && !head_pop[0];
  assign bypass = can_go[2] && !can_go[0] && !can_go[1];

  always_comb begin
    if (bypass) begin
      handout = target[2];
      handout_handle = {msg_port, incoming};
    end else if (head_pop[1]) begin
      handout = target[1];
      handout_handle = {1'b1, head_q[1]};
    end else begin
      handout = head_pop[0] ? target[0] : '0;
      handout_handle = {1'b0, head_q[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
    end else if (|head_pop) begin
      turn_q <= head_pop[0];
    end
  end

  // Offer each lane its oldest waiting handle, or the new one directly
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_next[lane] = lane_waiting[lane] ? wait_q[lane][0] : handout_handle;
      lane_start[lane] = lane_take_ready[lane] && (lane_waiting[lane] || handout[lane]);
      lane_wake[lane] = lane_waiting[lane] || (|head_valid_q) || msg_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wait
    logic       pop;
    logic       enqueue;
    logic [1:0] tail;

    assign pop = lane_start[lane] && lane_waiting[lane];
    assign enqueue = handout[lane] && !(lane_start[lane] && !lane_waiting[lane]);
    assign tail = wait_count_q[lane] - 2'(pop);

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
          wait_q[lane][entry] <= handout_handle;
        end else if (pop && entry < WAIT_DEPTH - 1) begin
          wait_q[lane][entry] <= wait_q[lane][entry + 1];
        end
      end
    end
  end

endmodule
