// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam realtime PERIOD = 10.0;
  localparam realtime RING_OFFSET = 3.7;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;
  logic         wr_ready;
  logic         rr_ready;
  logic         desc0_valid;
  logic [511:0] desc0_data;
  logic         desc1_valid;
  logic [511:0] desc1_data;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  // Resets stay released and every functional input idle, because shift
  // must not depend on them.
  wseg dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .wr_valid       (1'b0),
    .wr_last        (1'b0),
    .wr_data        ('0),
    .wr_ready       (wr_ready),
    .rr_valid       (1'b0),
    .rr_data        ('0),
    .rr_ready       (rr_ready),
    .desc0_valid    (desc0_valid),
    .desc0_data     (desc0_data),
    .desc0_ready    (1'b0),
    .desc1_valid    (desc1_valid),
    .desc1_data     (desc1_data),
    .desc1_ready    (1'b0),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain table
  bit        listed [CHAINS];
  int        clock_of [CHAINS];
  int        length_of [CHAINS];
  bit        polarity_of [CHAINS];
  int        cycles;

  // Shift state
  bit [30:0] lfsr [CHAINS];
  bit        sent [CHAINS][$];
  int        shifted [2];
  int        checked [CHAINS];
  int        mismatches [CHAINS];
  int        unknowns [CHAINS];
  int        first_fault [CHAINS];
  bit        done [2];

  function automatic bit next_bit(int chain);
    bit out = lfsr[chain][30];
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    return out;
  endfunction

  // Compare one clock's scan outputs and drive its next inputs
  task automatic shift_edge(int clock);
    int edges = shifted[clock];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_of[chain] != clock) continue;
      if (edges >= length_of[chain]) begin
        logic expected = sent[chain][edges - length_of[chain]] ^ polarity_of[chain];
        logic seen = scan_out[chain];
        checked[chain]++;
        if ($isunknown(seen)) begin
          unknowns[chain]++;
        end else if (seen !== expected) begin
          mismatches[chain]++;
        end
        if (seen !== expected && first_fault[chain] < 0) begin
          first_fault[chain] = edges;
          $display("scan shift: chain %0d first differs after %0d shifts, scan_out %b, expected %b",
                   chain, edges, seen, expected);
        end
      end
      if (edges < cycles) begin
        bit value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end
  endtask

  // Both clocks at the shift rate
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Count shifts and sample between edges
  always @(posedge core_clk) shifted[0]++;
  always @(posedge ring_clk) shifted[1]++;

  always @(negedge core_clk) begin
    if (!done[0]) begin
      shift_edge(0);
      if (shifted[0] % 256 == 0) $display("scan shift: core_clk %0d of %0d shifts", shifted[0], cycles);
      if (shifted[0] == cycles) done[0] = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (!done[1]) begin
      shift_edge(1);
      if (shifted[1] == cycles) done[1] = 1'b1;
    end
  end

  initial begin
    string path;
    int file;
    int chain;
    int clock;
    int length;
    int polarity;
    int longest;
    int failed;
    bit pass;

    // Read the chain table
    longest = 0;
    failed = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", path);
    while ($fscanf(file, "%d %d %d %d", chain, clock, length, polarity) == 4) begin
      if (chain < 0 || chain >= CHAINS || listed[chain]) $fatal(1, "scan shift: chain %0d is out of range or listed twice", chain);
      listed[chain] = 1'b1;
      clock_of[chain] = clock;
      length_of[chain] = length;
      polarity_of[chain] = polarity[0];
      if (length > longest) longest = length;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) $fatal(1, "scan shift: chain %0d is missing from %s", index, path);
    end

    // Seed each chain's pattern differently
    for (int index = 0; index < CHAINS; index++) begin
      lfsr[index] = 31'h2545_f491 ^ (31'h0100_0193 * (index + 1));
      first_fault[index] = -1;
    end

    // Shift for two lengths of the longest chain, so that every flip-flop
    // carries checked bits
    cycles = 2 * longest;
    $display("scan shift: %0d chains, longest %0d, %0d shifts on each clock", CHAINS, longest, cycles);
    shift_edge(0);
    shift_edge(1);

    wait (done[0] && done[1]);

    // Report each chain
    for (int index = 0; index < CHAINS; index++) begin
      pass = checked[index] == cycles - length_of[index] + 1 && mismatches[index] == 0 && unknowns[index] == 0;
      $display("scan shift: chain %2d %s length %4d checked %4d mismatches %4d unknown %4d %s",
               index, clock_of[index] == 0 ? "core_clk" : "ring_clk", length_of[index],
               checked[index], mismatches[index], unknowns[index], pass ? "pass" : "FAIL");
      if (!pass) failed++;
    end

    if (failed != 0) $fatal(1, "scan shift: FAILED, %0d of %0d chains", failed, CHAINS);
    $display("scan shift: passed, %0d chains", CHAINS);
    $finish;
  end

endmodule
