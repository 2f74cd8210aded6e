// Work request store
module wseg_wqe_store
  import wseg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Free list and intake writes
  output logic                  wqe_free_valid,
  output logic [7:0]            wqe_free_slot,
  input  logic                  wqe_alloc,
  input  logic                  wqe_write,
  input  logic [7:0]            wqe_write_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]          wqe_write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Lane reads
  input  logic [LANES-1:0]      read_req,
  input  logic [LANES-1:0][7:0] read_slot,
  output logic [LANES-1:0]      read_gnt,
  output logic [LANES-1:0]      read_valid,
  output wqe_info_t             read_info,

  // Slots given back by the lanes
  input  logic [LANES-1:0]      release_valid,
  input  logic [LANES-1:0][7:0] release_slot
);

  logic [LANES-1:0] priority_q;
  logic [LANES-1:0] request_high;
  logic [LANES-1:0] pick;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] lane_d1_q;
  logic [7:0]       pick_slot;
  logic [7:0]       bank_addr;
  logic             read_ce;

  // Lanes read only the 180 bits of wqe_info_t, so the top 41 bits of every
  // bank go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][63:0] bank_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  wqe_info_t        write_info;
  logic [183:0]     write_spread;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [183:0]     read_spread;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pick one lane a cycle, round-robin. An intake write takes the store
  // instead, and is kept out of the pick because it arrives late.
  assign request_high = read_req & priority_q;

  always_comb begin
    if (|request_high) begin
      pick = request_high & (~request_high + 1'b1);
    end else begin
      pick = read_req & (~read_req + 1'b1);
    end
  end

  assign grant = wqe_write ? '0 : pick;
  assign read_gnt = grant;

  always_comb begin
    pick_slot = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick[lane]) begin
        pick_slot = pick_slot | read_slot[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '0;
    end else if (|grant) begin
      priority_q <= ~(grant | (grant - 1'b1));
    end
  end

  // Banks share one address
  assign bank_addr = wqe_write ? wqe_write_slot : pick_slot;
  assign read_ce = wqe_write | (|pick);

  // Pick the fields that a lane keeps out of the WQE word
  assign write_info.opcode = wqe_write_data[1:0];
  assign write_info.sge_count = wqe_write_data[7:4];
  assign write_info.mulpdu = wqe_write_data[45:32];
  assign write_info.wr_id = wqe_write_data[95:64];
  assign write_info.stag = wqe_write_data[127:96];
  assign write_info.tagged_offset = wqe_write_data[191:128];
  assign write_info.msn = wqe_write_data[223:192];
  assign write_spread = {4'd0, write_info};

  // Spread the kept fields over all eight banks, 23 bits each, so that every
  // macro of both WQE stacks holds live bits and the read wires split
  // between the north and south macro rows.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    wseg_sram_256x64 u_wqe_sram (
      .clk   (clk),
      .ce    (read_ce),
      .we    (wqe_write),
      .addr  (bank_addr),
      .wdata ({41'd0, write_spread[23*bank +: 23]}),
      .rdata (bank_rdata[bank])
    );

    assign read_spread[23*bank +: 23] = bank_rdata[bank][22:0];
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
    if (|lane_d1_q) begin
      read_info <= read_spread[179:0];
    end
  end

  // Free list: a bitmap of free slots, and two slots taken out ahead so
  // that an allocation only moves the second one up. Bit i of the map
  // stands for slot {i[5:0], i[7:6]}, so slots taken one after another lie
  // four banks apart and the scatter write of a new work request misses
  // the banks of the window that the previous one reads first.
  logic [255:0]    free_map_q;
  logic [255:0]    lowest_free;
  logic [255:0]    released;
  logic [7:0]      lowest_slot;
  logic [1:0][7:0] ahead_q;
  logic [1:0]      ahead_count_q;
  logic            refill;
  logic            refill_index;

  assign lowest_free = free_map_q & (~free_map_q + 1'b1);
  assign refill = ahead_count_q != 2'd2 && (|free_map_q);
  assign refill_index = ahead_count_q[0] && !wqe_alloc;
  assign wqe_free_valid = ahead_count_q != 2'd0;
  assign wqe_free_slot = ahead_q[0];

  always_comb begin
    lowest_slot = '0;
    for (int index = 0; index < 256; index++) begin
      if (lowest_free[index]) begin
        lowest_slot = lowest_slot | {6'(index), 2'(index >> 6)};
      end
    end
  end

  always_comb begin
    released = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (release_valid[lane]) begin
        released[{release_slot[lane][1:0], release_slot[lane][7:2]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map_q <= '1;
      ahead_count_q <= '0;
    end else begin
      free_map_q <= (free_map_q & ~(refill ? lowest_free : '0)) | released;
      ahead_count_q <= ahead_count_q + 2'(refill) - 2'(wqe_alloc);
    end
  end

  always_ff @(posedge clk) begin
    if (wqe_alloc) begin
      ahead_q[0] <= ahead_q[1];
    end
    if (refill) begin
      ahead_q[refill_index] <= lowest_slot;
    end
  end

endmodule
