// Walker lane
module wseg_lane
  import wseg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Message handles
  input  logic         wake,
  input  logic         start,
  input  handle_t      next_handle,
  output logic         take_ready,
  output logic         active,
  output logic [9:0]   active_qp,
  output logic         active_port,

  // Work request reads
  output logic         wqe_req,
  output logic [7:0]   wqe_slot,
  input  logic         wqe_gnt,
  input  logic         wqe_valid,
  input  wqe_info_t    wqe_info,
  output logic         wqe_release,
  output logic [7:0]   wqe_release_slot,

  // Read request reads
  output logic         rrq_req,
  output logic [6:0]   rrq_slot,
  input  logic         rrq_gnt,
  input  logic         rrq_valid,
  input  rrq_info_t    rrq_info,

  // Scatter-list reads
  output logic [7:0]   sgl_req,
  output logic [7:0]   sgl_row,
  input  logic [7:0]   sgl_gnt,
  input  logic [3:0]   fill_valid,
  input  sge_t [3:0]   fill_data,

  // Descriptor
  output logic         desc_valid,
  output logic         desc_port,
  output segment_t     desc_segment,
  input  logic         desc_pop
);

  localparam logic [2:0] PHASE_LOAD = 3'd0;
  localparam logic [2:0] PHASE_SUM = 3'd1;
  localparam logic [2:0] PHASE_CUT = 3'd2;
  localparam logic [2:0] PHASE_BUILD = 3'd3;
  localparam logic [2:0] PHASE_CARRY = 3'd4;

  function automatic logic [13:0] saturate(input logic [31:0] value);
    return (|value[31:14]) ? 14'h3fff : value[13:0];
  endfunction

  // Clock gate, open while the lane holds work or may be handed some, and
  // until its loop has come round to the first phase
  logic lane_enable;
  logic gated_clk;
  logic [2:0] phase_q;

  assign lane_enable = !rst_n || active || desc_valid || wake || phase_q != PHASE_LOAD;

  wseg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Message state
  logic             is_read_q;
  logic [7:0]       slot_q;
  logic             info_valid_q;
  logic             tagged_q;
  logic [2:0]       opcode_q;
  logic [13:0]      max_payload_q;
  logic [31:0]      wr_id_q;
  logic [31:0]      stag_q;
  logic [63:0]      sequence_q;
  logic [3:0]       entries_left_q;

  // Window, indexed by bank mod 4
  logic [3:0][63:0] window_address_q;
  logic [3:0][31:0] window_length_q;
  logic [3:0]       pending_q;
  logic [2:0]       base_q;
  logic [31:0]      first_offset_q;

  // Loop registers
  logic             starting_q;
  logic [3:0][13:0] remain_q;
  logic [3:1][15:0] prefix_q;
  logic [63:0]      gather_address_q;
  logic             gather_carry_q;
  logic             sequence_carry_q;
  logic             offset_carry_q;
  logic [2:0]       cut_count_q;
  logic [2:0]       cut_gather_q;
  logic [13:0]      cut_payload_q;
  logic [3:0][13:0] cut_length_q;
  logic [13:0]      cut_partial_q;
  logic             cut_keep_offset_q;
  logic             cut_last_q;

  logic ready_to_cut;
  logic load_step;
  logic sum_step;
  logic cut_step;
  logic build_step;

  assign ready_to_cut = active && info_valid_q && pending_q == 4'd0;
  assign load_step = phase_q == PHASE_LOAD && ready_to_cut;
  assign sum_step = phase_q == PHASE_SUM;
  assign cut_step = phase_q == PHASE_CUT && !desc_valid;
  assign build_step = phase_q == PHASE_BUILD;

  // A lane takes its next message while it builds the last descriptor of
  // the current one, so the next window is read during the spare cycles.
  assign take_ready = !active || (build_step && cut_last_q);

  // Entries in window order
  logic [3:0]       entry_valid;
  logic [3:0][31:0] length_in_order;
  logic [3:0][63:0] address_in_order;
  logic [31:0]      first_remain;
  logic [3:0][13:0] remain;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_valid[k] = entries_left_q > 4'(k);
      length_in_order[k] = window_length_q[2'(base_q[1:0] + 2'(k))];
      address_in_order[k] = window_address_q[2'(base_q[1:0] + 2'(k))];
    end
    first_remain = length_in_order[0] - first_offset_q;
    remain[0] = entry_valid[0] ? saturate(first_remain) : 14'd0;
    for (int k = 1; k < 4; k++) begin
      remain[k] = entry_valid[k] ? saturate(length_in_order[k]) : 14'd0;
    end
  end

  // Cut decision from the prefix sums
  logic [4:0][15:0] prefix;
  logic [15:0]      payload_limit;
  logic [3:0]       consumed;
  logic [3:0]       contributes;
  logic             fits;
  logic [3:0][13:0] take_length;
  logic [13:0]      partial_length;
  logic [2:0]       consumed_count;
  logic [2:0]       gather_count;
  logic [7:0]       refill_banks;
  logic [3:0]       refill_positions;

  always_comb begin
    prefix[0] = 16'd0;
    prefix[1] = {2'd0, remain_q[0]};
    prefix[2] = prefix_q[1];
    prefix[3] = prefix_q[2];
    prefix[4] = prefix_q[3];
    payload_limit = {2'd0, max_payload_q};
    fits = prefix[4] <= payload_limit;
    consumed_count = '0;
    gather_count = '0;
    partial_length = '0;
    refill_banks = '0;
    refill_positions = '0;
    for (int k = 0; k < 4; k++) begin
      consumed[k] = entry_valid[k] && prefix[k + 1] <= payload_limit;
      if (k == 0) begin
        contributes[k] = entry_valid[k];
      end else begin
        contributes[k] = entry_valid[k] && prefix[k] < payload_limit;
      end
      if (consumed[k]) begin
        take_length[k] = remain_q[k];
      end else if (contributes[k]) begin
        take_length[k] = max_payload_q - prefix[k][13:0];
        partial_length = take_length[k];
      end else begin
        take_length[k] = 14'd0;
      end
      consumed_count = consumed_count + 3'(consumed[k]);
      gather_count = gather_count + 3'(contributes[k]);

      // Ask for the entry four places on, into the register just freed
      if (consumed[k] && entries_left_q > 4'(4 + k)) begin
        refill_banks[3'(base_q + 3'(4 + k))] = 1'b1;
        refill_positions[2'(base_q[1:0] + 2'(k))] = 1'b1;
      end
    end
  end

  // Descriptor fields
  logic [13:0]      mpa_length;
  segment_t         segment;

  assign mpa_length = cut_payload_q + (tagged_q ? HEADER_TAGGED : HEADER_UNTAGGED);

  always_comb begin
    segment.qp = active_qp;
    segment.opcode = opcode_q;
    segment.last = cut_last_q;
    segment.gather_count = cut_gather_q;
    segment.pad = 2'd2 - mpa_length[1:0];
    segment.mpa_length = mpa_length;
    segment.payload = cut_payload_q;
    segment.stag = stag_q;
    segment.offset = sequence_q;
    segment.wr_id = wr_id_q;
    for (int k = 0; k < 4; k++) begin
      segment.gather_length[k] = cut_length_q[k];
      if (3'(k) < cut_gather_q) begin
        segment.gather_address[k] = (k == 0) ? gather_address_q : address_in_order[k];
      end else begin
        segment.gather_address[k] = 64'd0;
      end
    end
  end

  // A start loads the handle alone. The first reads go out in the next
  // cycle, from the registered handle, which keeps the dispatcher's
  // decision off every other register of the lane.
  logic [7:0] first_banks;
  logic       wqe_req_q;
  logic       rrq_req_q;
  logic [7:0] sgl_req_q;

  always_comb begin
    first_banks = '0;
    for (int k = 0; k < 4; k++) begin
      first_banks[3'(slot_q[2:0] + 3'(k))] = 1'b1;
    end
  end

  assign wqe_req = wqe_req_q || (starting_q && !is_read_q);
  assign rrq_req = rrq_req_q || (starting_q && is_read_q);
  assign sgl_req = sgl_req_q | (starting_q && !is_read_q ? first_banks : 8'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      starting_q <= 1'b0;
      info_valid_q <= 1'b0;
      wqe_req_q <= 1'b0;
      rrq_req_q <= 1'b0;
      sgl_req_q <= '0;
      pending_q <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (build_step && cut_last_q) begin
        active <= 1'b0;
      end
      starting_q <= start;
      if (build_step && cut_last_q) begin
        info_valid_q <= 1'b0;
      end else if (wqe_valid || rrq_valid) begin
        info_valid_q <= 1'b1;
      end
      wqe_req_q <= wqe_req && !wqe_gnt;
      rrq_req_q <= rrq_req && !rrq_gnt;
      sgl_req_q <= (sgl_req & ~sgl_gnt) | (cut_step ? refill_banks : 8'd0);
      if (starting_q) begin
        pending_q <= is_read_q ? 4'd0 : 4'hf;
      end else begin
        pending_q <= (pending_q & ~fill_valid) | (cut_step ? refill_positions : 4'd0);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      is_read_q <= next_handle.is_read;
      slot_q <= next_handle.slot;
      active_qp <= next_handle.qp;
      active_port <= next_handle.port;
    end
  end

  assign wqe_slot = slot_q;
  assign rrq_slot = slot_q[6:0];
  assign sgl_row = slot_q;
  assign wqe_release = build_step && cut_last_q && !is_read_q;
  assign wqe_release_slot = slot_q;

  // Message fields from the work request or the read response
  always_ff @(posedge gated_clk) begin
    if (wqe_valid) begin
      tagged_q <= wqe_info.opcode == OPCODE_WRITE;
      case (wqe_info.opcode)
        OPCODE_SEND: opcode_q <= RDMAP_SEND;
        OPCODE_SEND_SE: opcode_q <= RDMAP_SEND_SE;
        default: opcode_q <= RDMAP_WRITE;
      endcase
      if (wqe_info.opcode == OPCODE_WRITE) begin
        max_payload_q <= wqe_info.mulpdu - HEADER_TAGGED;
        stag_q <= wqe_info.stag;
        sequence_q <= wqe_info.tagged_offset;
      end else begin
        max_payload_q <= wqe_info.mulpdu - HEADER_UNTAGGED;
        stag_q <= 32'd0;
        sequence_q <= {32'd0, wqe_info.msn};
      end
      wr_id_q <= wqe_info.wr_id;
      entries_left_q <= wqe_info.sge_count;
    end else if (rrq_valid) begin
      tagged_q <= 1'b1;
      opcode_q <= RDMAP_READ_RESPONSE;
      max_payload_q <= rrq_info.mulpdu - HEADER_TAGGED;
      stag_q <= rrq_info.stag;
      sequence_q <= rrq_info.tagged_offset;
      wr_id_q <= rrq_info.tag;
      entries_left_q <= {3'd0, rrq_info.length != 32'd0};
    end else begin
      if (build_step) begin
        entries_left_q <= entries_left_q - {1'b0, cut_count_q};
      end

      // Advance the tagged offset or the message offset in two halves
      if (build_step && tagged_q) begin
        {sequence_carry_q, sequence_q[31:0]} <= {1'b0, sequence_q[31:0]} + {19'd0, cut_payload_q};
      end else if (build_step) begin
        sequence_carry_q <= 1'b0;
      end
      if (phase_q == PHASE_CARRY) begin
        sequence_q[63:32] <= sequence_q[63:32] + (tagged_q ? {31'd0, sequence_carry_q} : {18'd0, cut_payload_q});
      end
    end
  end

  // Window registers
  always_ff @(posedge gated_clk) begin
    for (int position = 0; position < 4; position++) begin
      if (fill_valid[position]) begin
        window_address_q[position] <= fill_data[position].address;
        window_length_q[position] <= {8'd0, fill_data[position].length};
      end
    end
    if (rrq_valid) begin
      window_address_q[0] <= rrq_info.source_address;
      window_length_q[0] <= rrq_info.length;
    end
  end

  // Move the window on. The offset into the first entry is added in two
  // halves, like the sequence offset.
  always_ff @(posedge gated_clk) begin
    if (wqe_valid || rrq_valid) begin
      base_q <= is_read_q ? 3'd0 : slot_q[2:0];
      first_offset_q <= 32'd0;
      offset_carry_q <= 1'b0;
    end else if (build_step) begin
      base_q <= base_q + cut_count_q;
      {offset_carry_q, first_offset_q[15:0]} <= (cut_keep_offset_q ? {1'b0, first_offset_q[15:0]} : 17'd0) + {3'd0, cut_partial_q};
      first_offset_q[31:16] <= cut_keep_offset_q ? first_offset_q[31:16] : 16'd0;
    end else if (phase_q == PHASE_CARRY) begin
      first_offset_q[31:16] <= first_offset_q[31:16] + {15'd0, offset_carry_q};
    end
  end

  // Loop sequence
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_LOAD;
    end else if (phase_q == PHASE_LOAD) begin
      if (ready_to_cut) begin
        phase_q <= PHASE_SUM;
      end
    end else if (phase_q == PHASE_CUT) begin
      if (!desc_valid) begin
        phase_q <= PHASE_BUILD;
      end
    end else begin
      phase_q <= phase_q + 3'd1;
    end
  end

  // Prefix sums as a tree of two adders
  logic [15:0] pair_low;
  logic [15:0] pair_high;

  assign pair_low = {2'd0, remain_q[0]} + {2'd0, remain_q[1]};
  assign pair_high = {2'd0, remain_q[2]} + {2'd0, remain_q[3]};

  always_ff @(posedge gated_clk) begin
    if (load_step) begin
      remain_q <= remain;
    end
    if (sum_step) begin
      prefix_q[1] <= pair_low;
      prefix_q[2] <= pair_low + {2'd0, remain_q[2]};
      prefix_q[3] <= pair_low + pair_high;
    end
  end

  // First gather address, the offset added in two halves. The carry into
  // the upper half is cleared once taken, since the cut phase may repeat.
  always_ff @(posedge gated_clk) begin
    if (load_step) begin
      gather_address_q <= address_in_order[0];
    end
    if (sum_step) begin
      {gather_carry_q, gather_address_q[31:0]} <= {1'b0, gather_address_q[31:0]} + {1'b0, first_offset_q};
    end
    if (phase_q == PHASE_CUT && gather_carry_q) begin
      gather_address_q[63:32] <= gather_address_q[63:32] + 32'd1;
      gather_carry_q <= 1'b0;
    end
  end

  // Cut
  always_ff @(posedge gated_clk) begin
    if (cut_step) begin
      cut_count_q <= consumed_count;
      cut_gather_q <= gather_count;
      cut_payload_q <= fits ? prefix[4][13:0] : max_payload_q;
      cut_length_q <= take_length;
      cut_partial_q <= partial_length;
      cut_keep_offset_q <= consumed_count == 3'd0;
      cut_last_q <= fits && entries_left_q <= 4'd4;
    end
  end

  // Descriptor register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (build_step) begin
      desc_valid <= 1'b1;
    end else if (desc_pop) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (build_step) begin
      desc_port <= active_port;
      desc_segment <= segment;
    end
  end

endmodule
