// Completion queue
module wseg_cpl
  import wseg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        port_enable,
  input  logic        err_valid,
  // Bits [63:50] are reserved and always zero, so they are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] err_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        err_ready,
  input  logic        done_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] done_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done_ready,
  output logic        cpl_valid,
  output logic [63:0] cpl_data,
  input  logic        cpl_ready
);

  localparam int DEPTH = 16;

  logic [49:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;

  logic        err_push;
  logic        done_push;
  logic        pop;
  logic [3:0]  done_pointer;

  // Take both sources while two entries are free
  assign err_ready  = count <= 5'd14;
  assign done_ready = count <= 5'd14;
  assign err_push   = err_valid && err_ready;
  assign done_push  = done_valid && done_ready;

  assign done_pointer = write_pointer + {3'd0, err_push};

  // Store the pushed completions
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (err_push && write_pointer == 4'(i)) begin
        entry[i] <= err_data[49:0];
      end else if (done_push && done_pointer == 4'(i)) begin
        entry[i] <= done_data[49:0];
      end
    end
  end

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, err_push} + {3'd0, done_push};
      read_pointer  <= read_pointer + {3'd0, pop};
      count         <= count + {4'd0, err_push} + {4'd0, done_push} - {4'd0, pop};
    end
  end

  // Output register next to the pins
  logic        out_valid_q;
  logic [49:0] out_q;
  logic        out_open;
  logic        fire;

  // Gate the loads with the core reset pin itself. The registered port
  // enable falls one edge too late to keep a completion from loading with
  // valid low at the reset's first edge.
  assign out_open = core_rst_n && (!out_valid_q || cpl_ready);
  assign pop = out_open && count != 5'd0;
  assign cpl_valid = out_valid_q && port_enable;
  assign fire = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pop || (out_valid_q && !fire);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_q <= entry[read_pointer];
    end
  end

  assign cpl_data = {14'd0, out_q};

endmodule
