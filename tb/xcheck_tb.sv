// Four-state reset testbench
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 0.851;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RING_OFFSET = 1.3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_RUN_CYCLES = 400;
  localparam int READY_LIMIT = 260;
  localparam int CONTROLS = 6;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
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
  logic [16:0]  scan_out;

  // Every input other than the resets sits at its idle value from the start
  wseg dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .wr_valid       (1'b0),
    .wr_last        (1'b0),
    .wr_data        ('0),
    .wr_ready       (wr_ready),
    .rr_valid       (1'b0),
    .rr_data        ('0),
    .rr_ready       (rr_ready),
    .desc0_valid    (desc0_valid),
    .desc0_data     (desc0_data),
    .desc0_ready    (1'b1),
    .desc1_valid    (desc1_valid),
    .desc1_data     (desc1_data),
    .desc1_ready    (1'b1),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Functional clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Control outputs by clock
  string     names [CONTROLS] = '{"wr_ready", "rr_ready", "desc0_valid", "desc1_valid", "cpl_valid", "ring_out_valid"};
  bit        on_ring [CONTROLS] = '{0, 0, 0, 0, 0, 1};
  int        checked [CONTROLS];
  int        unknown [CONTROLS];
  int        high_in_reset [CONTROLS];
  int        data_faults;
  int        core_edges;
  int        ring_edges;
  logic      core_sampled;
  logic      ring_sampled;
  int        core_release_edge = -1;
  int        ring_release_edge = -1;
  int        ready_edge = -1;
  bit        finished;

  function automatic logic control(int index);
    case (index)
      0: return wr_ready;
      1: return rr_ready;
      2: return desc0_valid;
      3: return desc1_valid;
      4: return cpl_valid;
      default: return ring_out_valid;
    endcase
  endfunction

  // Check one clock's outputs in the middle of its cycle
  task automatic check_outputs(bit ring, bit in_reset, int edges);
    for (int index = 0; index < CONTROLS; index++) begin
      logic value;
      if (on_ring[index] != ring) continue;
      value = control(index);
      checked[index]++;
      if ($isunknown(value)) begin
        if (unknown[index] < 5) $display("xcheck: %s is %b at %0t, %s edge %0d", names[index], value, $realtime,
                                         ring ? "ring_clk" : "core_clk", edges);
        unknown[index]++;
      end else if (in_reset && value !== 1'b0) begin
        if (high_in_reset[index] < 5) $display("xcheck: %s is high in reset at %0t", names[index], $realtime);
        high_in_reset[index]++;
      end
    end
  endtask

  // Count edges and keep the reset each one sampled
  always @(posedge core_clk) begin
    core_edges++;
    core_sampled <= core_rst_n;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_sampled <= ring_rst_n;
  end

  // Outputs count from the first edge that samples the reset low
  always @(negedge core_clk) begin
    if (core_edges >= 1 && !finished) begin
      if (core_sampled && core_release_edge < 0) begin
        core_release_edge = core_edges;
        $display("xcheck: core reset released, edge %0d samples it high", core_edges);
      end
      check_outputs(1'b0, !core_sampled, core_edges);
    end
    if (ready_edge < 0 && core_release_edge >= 0 && wr_ready === 1'b1 && rr_ready === 1'b1) begin
      ready_edge = core_edges;
      $display("xcheck: wr_ready and rr_ready high %0d core_clk cycles after the reset", ready_edge - core_release_edge);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 1 && !finished) begin
      if (ring_sampled && ring_release_edge < 0) begin
        ring_release_edge = ring_edges;
        $display("xcheck: ring reset released, edge %0d samples it high", ring_edges);
      end
      check_outputs(1'b1, !ring_sampled, ring_edges);

      // Data must be 0 while valid is low
      if (ring_out_valid !== 1'b1 && ring_out_data !== 32'd0) begin
        if (data_faults < 5) $display("xcheck: ring_out_data is %h with ring_out_valid %b at %0t",
                                      ring_out_data, ring_out_valid, $realtime);
        data_faults++;
      end
    end
  end

  initial begin
    int failed;

    // Hold each reset for its minimum length
    $display("xcheck: resets low from the start, core for %0d cycles, ring for %0d", CORE_RESET_CYCLES, RING_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
      end
    join
    wait (core_release_edge >= 0 && ring_release_edge >= 0);

    // Run through the context clearing and beyond
    while (core_edges - core_release_edge < CORE_RUN_CYCLES) begin
      @(negedge core_clk);
      if ((core_edges - core_release_edge) % 100 == 0) $display("xcheck: %0d core_clk and %0d ring_clk cycles after the resets",
                                                              core_edges - core_release_edge, ring_edges - ring_release_edge);
    end
    finished = 1'b1;

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("xcheck: %s checked %4d cycles, unknown %4d, high in reset %3d, %s", names[index], checked[index],
               unknown[index], high_in_reset[index], unknown[index] + high_in_reset[index] == 0 ? "pass" : "FAIL");
      if (unknown[index] + high_in_reset[index] != 0) failed++;
    end
    $display("xcheck: ring_out_data nonzero while ring_out_valid low in %0d cycles, %s", data_faults,
             data_faults == 0 ? "pass" : "FAIL");
    if (data_faults != 0) failed++;
    if (ready_edge < 0 || ready_edge - core_release_edge > READY_LIMIT) begin
      $display("xcheck: wr_ready and rr_ready not both high within %0d cycles of the reset, FAIL", READY_LIMIT);
      failed++;
    end

    if (failed != 0) $fatal(1, "xcheck: FAILED, %0d checks", failed);
    $display("xcheck: passed, %0d control outputs known from reset on", CONTROLS);
    $finish;
  end

endmodule
