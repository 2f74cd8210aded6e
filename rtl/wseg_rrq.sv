// Read-request queue
module wseg_rrq
  import wseg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Free list and intake writes
  output logic                  rrq_free_valid,
  output logic [6:0]            rrq_free_slot,
  input  logic                  rrq_alloc,
  input  logic                  rrq_write,
  input  logic [6:0]            rrq_write_slot,
  input  logic [255:0]          rrq_write_data,

  // Lane reads
  input  logic [LANES-1:0]      read_req,
  input  logic [LANES-1:0][6:0] read_slot,
  output logic [LANES-1:0]      read_gnt,
  output logic [LANES-1:0]      read_valid,
  output rrq_info_t             read_info
);

  logic [LANES-1:0]  request_high;
  logic [LANES-1:0]  pick;
  logic [LANES-1:0]  grant;
  logic [LANES-1:0]  priority_q;
  logic [LANES-1:0]  lane_d1_q;
  logic [6:0]        pick_slot;
  logic              blocked;
  logic              read_bank_q;
  logic [1:0][255:0] bank_rdata;

  // Pick one lane a cycle, round-robin. It waits while an intake write
  // takes its bank, which is left out of the pick because it arrives late.
  assign request_high = read_req & priority_q;

  always_comb begin
    if (|request_high) begin
      pick = request_high & (~request_high + 1'b1);
    end else begin
      pick = read_req & (~read_req + 1'b1);
    end
  end

  always_comb begin
    pick_slot = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick[lane]) begin
        pick_slot = pick_slot | read_slot[lane];
      end
    end
  end

  assign blocked = rrq_write && rrq_write_slot[0] == pick_slot[0];
  assign grant = blocked ? '0 : pick;
  assign read_gnt = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '0;
    end else if (|grant) begin
      priority_q <= ~(grant | (grant - 1'b1));
    end
  end

  // Even slots in bank 0, odd slots in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = rrq_write && rrq_write_slot[0] == 1'(bank);
    assign read_here = (|pick) && pick_slot[0] == 1'(bank);

    wseg_sram_64x256 u_rrq_sram (
      .clk   (clk),
      .ce    (write_here | read_here),
      .we    (write_here),
      .addr  (write_here ? rrq_write_slot[6:1] : pick_slot[6:1]),
      .wdata (rrq_write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // Register the read fields and tag them with the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_d1_q <= '0;
      read_valid <= '0;
    end else begin
      lane_d1_q <= grant;
      read_valid <= lane_d1_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= pick_slot[0];
  end

  always_ff @(posedge clk) begin
    if (|lane_d1_q) begin
      read_info.mulpdu <= bank_rdata[read_bank_q][29:16];
      read_info.tag <= bank_rdata[read_bank_q][63:32];
      read_info.stag <= bank_rdata[read_bank_q][95:64];
      read_info.tagged_offset <= bank_rdata[read_bank_q][159:96];
      read_info.source_address <= bank_rdata[read_bank_q][223:160];
      read_info.length <= bank_rdata[read_bank_q][255:224];
    end
  end

  // Free list: a bitmap of free slots, and two slots taken out ahead so
  // that an allocation only moves the second one up. A slot is free again
  // once its entry has been read.
  logic [127:0]    free_map_q;
  logic [127:0]    lowest_free;
  logic [127:0]    released;
  logic [6:0]      lowest_slot;
  logic [1:0][6:0] ahead_q;
  logic [1:0]      ahead_count_q;
  logic            refill;
  logic            refill_index;

  assign lowest_free = free_map_q & (~free_map_q + 1'b1);
  assign refill = ahead_count_q != 2'd2 && (|free_map_q);
  assign refill_index = ahead_count_q[0] && !rrq_alloc;
  assign rrq_free_valid = ahead_count_q != 2'd0;
  assign rrq_free_slot = ahead_q[0];

  always_comb begin
    lowest_slot = '0;
    for (int slot = 0; slot < 128; slot++) begin
      if (lowest_free[slot]) begin
        lowest_slot = lowest_slot | 7'(slot);
      end
    end
  end

  always_comb begin
    released = '0;
    if (|grant) begin
      released[pick_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map_q <= '1;
      ahead_count_q <= '0;
    end else begin
      free_map_q <= (free_map_q & ~(refill ? lowest_free : '0)) | released;
      ahead_count_q <= ahead_count_q + 2'(refill) - 2'(rrq_alloc);
    end
  end

  always_ff @(posedge clk) begin
    if (rrq_alloc) begin
      ahead_q[0] <= ahead_q[1];
    end
    if (refill) begin
      ahead_q[refill_index] <= lowest_slot;
    end
  end

endmodule
