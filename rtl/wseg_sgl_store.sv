// Scatter-list store
module wseg_sgl_store
  import wseg_pkg::*;
(
  input  logic              clk,
  input  logic [7:0]        bank_ce,
  input  logic [7:0]        bank_we,
  input  logic [7:0][7:0]   bank_addr,
  input  logic [7:0][127:0] bank_wdata,
  output sge_t [7:0]        bank_q
);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    // Bits 127 to 88 of an entry are kept as received and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         read_q;

    wseg_sram_256x128 u_sgl_sram (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (rdata)
    );

    // Register the address and length after a read
    always_ff @(posedge clk) begin
      read_q <= bank_ce[bank] & ~bank_we[bank];
    end

    always_ff @(posedge clk) begin
      if (read_q) begin
        bank_q[bank] <= rdata[87:0];
      end
    end
  end

endmodule
