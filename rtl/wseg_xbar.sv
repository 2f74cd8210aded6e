// Scatter-list bank crossbar
module wseg_xbar
  import wseg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Intake writes
  input  logic [7:0]                 sgl_write,
  input  logic [7:0][7:0]            sgl_write_row,

  // Lane requests, one bit per bank
  input  logic [LANES-1:0][7:0]      read_req,
  input  logic [LANES-1:0][7:0]      read_row,
  output logic [LANES-1:0][7:0]      read_gnt,

  // Banks
  output logic [7:0]                 bank_ce,
  output logic [7:0]                 bank_we,
  output logic [7:0][7:0]            bank_addr,
  input  sge_t [7:0]                 bank_q,

  // Window fills, one per window register
  output logic [LANES-1:0][3:0]      fill_valid,
  output sge_t [LANES-1:0][3:0]      fill_data
);

  logic [7:0][LANES-1:0] grant;
  logic [7:0][LANES-1:0] lane_d1_q;
  logic [7:0][LANES-1:0] lane_d2_q;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [LANES-1:0] request;
    logic [LANES-1:0] request_high;
    logic [LANES-1:0] pick;
    logic [LANES-1:0] priority_q;
    logic [7:0]       pick_row;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign request[lane] = read_req[lane][bank];
    end

    // Grant intake writes first, then lanes round-robin. The write is kept
    // out of the pick because it arrives late.
    assign request_high = request & priority_q;

    always_comb begin
      if (|request_high) begin
        pick = request_high & (~request_high + 1'b1);
      end else begin
        pick = request & (~request + 1'b1);
      end
    end

    assign grant[bank] = sgl_write[bank] ? '0 : pick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_q <= '0;
      end else if (|grant[bank]) begin
        priority_q <= ~(grant[bank] | (grant[bank] - 1'b1));
      end
    end

    always_comb begin
      pick_row = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pick[lane]) begin
          pick_row = pick_row | read_row[lane];
        end
      end
    end

    assign bank_ce[bank] = sgl_write[bank] | (|pick);
    assign bank_we[bank] = sgl_write[bank];
    assign bank_addr[bank] = sgl_write[bank] ? sgl_write_row[bank] : pick_row;
  end

  // Follow each grant to the registered bank output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_d1_q <= '0;
      lane_d2_q <= '0;
    end else begin
      lane_d1_q <= grant;
      lane_d2_q <= lane_d1_q;
    end
  end

  // A window holds four consecutive entries, which lie in four consecutive
  // banks, so window register r is filled only from bank r or bank r + 4.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar position = 0; position < 4; position++) begin : g_position
      logic from_low;
      logic from_high;

      assign from_low = lane_d2_q[position][lane];
      assign from_high = lane_d2_q[position + 4][lane];
      assign fill_valid[lane][position] = from_low | from_high;
      assign fill_data[lane][position] = from_high ? bank_q[position + 4] : bank_q[position];
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_grant
      assign read_gnt[lane][bank] = grant[bank][lane];
    end
  end

endmodule
