// Descriptor port arbiter
module wseg_arbiter
  import wseg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  port_enable,
  input  logic                  scan_en,

  // Lane descriptors
  input  logic [LANES-1:0]      lane_desc_valid,
  input  logic [LANES-1:0]      lane_desc_port,
  input  segment_t [LANES-1:0]  lane_desc_segment,
  output logic [LANES-1:0]      lane_desc_pop,

  // Descriptor ports
  output logic                  desc0_valid,
  output logic [511:0]          desc0_data,
  input  logic                  desc0_ready,
  output logic                  desc1_valid,
  output logic [511:0]          desc1_data,
  input  logic                  desc1_ready,

  // Completions of accepted messages
  output logic                  done_valid,
  output logic [63:0]           done_data,
  input  logic                  done_ready
);

  logic [1:0]             port_ready;
  logic [1:0]             port_valid;
  segment_t [1:0]         port_segment;
  logic [1:0]             port_tagged;
  logic [1:0][LANES-1:0]  pop;
  logic [1:0]             pending;
  logic [1:0][44:0]       completion;
  logic [1:0]             completion_pop;

  assign port_ready = {desc1_ready, desc0_ready};

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [LANES-1:0] request;
    logic [LANES-1:0] eligible;
    logic [LANES-1:0] eligible_high;
    logic [LANES-1:0] grant;
    logic [LANES-1:0] priority_q;
    logic [LANES-1:0] lane_last;
    logic             gate_enable;
    logic             gated_clk;
    logic             skid_valid_q;
    segment_t         skid_q;
    logic             out_valid_q;
    segment_t         out_q;
    logic             out_tagged_q;
    logic             load;
    logic             source_valid;
    segment_t         source;
    logic             out_open;
    logic             out_load;
    logic             fire;
    logic [1:0]       pending_count_q;
    logic [1:0][44:0] completion_q;
    logic [44:0]      completion_new;
    logic             completion_write;
    logic             completion_push;
    logic [2:0]       pending_after;
    logic             completion_free;
    segment_t         chosen;

    assign request = lane_desc_valid & (port == 0 ? ~lane_desc_port : lane_desc_port);

    // Clock gate, open while the port holds or is offered work
    assign gate_enable = !rst_n || (|request) || skid_valid_q || out_valid_q || pending_count_q != 2'd0;

    wseg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Take a last descriptor only when its completion will find room,
    // counting the completions that the skid and output registers owe
    assign pending_after = 3'(pending_count_q) - 3'(completion_pop[port])
                         + 3'(out_valid_q && out_q.last)
                         + 3'(skid_valid_q && skid_q.last);
    assign completion_free = pending_after < 3'd2;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_last[lane] = lane_desc_segment[lane].last;
      end
    end

    assign eligible = completion_free ? request : request & ~lane_last;

    // Pick a lane round-robin
    assign eligible_high = eligible & priority_q;

    always_comb begin
      if (|eligible_high) begin
        grant = eligible_high & (~eligible_high + 1'b1);
      end else begin
        grant = eligible & (~eligible + 1'b1);
      end
    end

    always_comb begin
      chosen = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          chosen = chosen | lane_desc_segment[lane];
        end
      end
    end

    // Lanes are popped whenever the skid register is empty, so no lane
    // waits on the port's ready within a cycle.
    assign load = !skid_valid_q && (|eligible);
    assign pop[port] = skid_valid_q ? '0 : grant;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        priority_q <= '0;
      end else if (load) begin
        priority_q <= ~(grant | (grant - 1'b1));
      end
    end

    // Output register and skid buffer. Loads are gated with the core reset
    // pin itself, because the registered port enable falls one edge too
    // late to keep a descriptor from loading with valid low at the reset's
    // first edge.
    assign source_valid = skid_valid_q || load;
    assign source = skid_valid_q ? skid_q : chosen;
    assign out_open = core_rst_n && (!out_valid_q || port_ready[port]);
    assign out_load = out_open && source_valid;
    assign fire = port_valid[port] && port_ready[port];

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        skid_valid_q <= 1'b0;
        out_valid_q <= 1'b0;
      end else begin
        skid_valid_q <= source_valid && !out_open;
        out_valid_q <= out_load || (out_valid_q && !fire);
      end
    end

    // Copy every popped descriptor into an empty skid register, which
    // keeps the port's ready off this enable. The copy only counts when
    // the output register can't take the descriptor.
    always_ff @(posedge gated_clk) begin
      if (load) begin
        skid_q <= chosen;
      end
    end

    // Load the pin register
    always_ff @(posedge gated_clk) begin
      if (out_load) begin
        out_q <= source;
        out_tagged_q <= is_tagged(source.opcode);
      end
    end

    // Completions of messages whose last descriptor has left, two deep.
    // The entry is written while a last descriptor is offered and counted
    // at its transfer, which keeps the port's ready off the entry enable.
    assign completion_write = out_valid_q && out_q.last;
    assign completion_push = fire && out_q.last;

    always_comb begin
      completion_new[31:0] = out_q.wr_id;
      completion_new[41:32] = out_q.qp;
      case (out_q.opcode)
        RDMAP_SEND: completion_new[44:42] = 3'd0;
        RDMAP_SEND_SE: completion_new[44:42] = 3'd1;
        RDMAP_WRITE: completion_new[44:42] = 3'd2;
        default: completion_new[44:42] = 3'd4;
      endcase
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        pending_count_q <= '0;
      end else begin
        pending_count_q <= pending_count_q + 2'(completion_push) - 2'(completion_pop[port]);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (completion_pop[port]) begin
        completion_q[0] <= completion_q[1];
      end
      if (completion_write) begin
        completion_q[pending_count_q[0] && !completion_pop[port]] <= completion_new;
      end
    end

    assign port_valid[port] = out_valid_q && port_enable;
    assign port_segment[port] = out_q;
    assign port_tagged[port] = out_tagged_q;
    assign pending[port] = pending_count_q != 2'd0;
    assign completion[port] = completion_q[0];
  end

  assign lane_desc_pop = pop[0] | pop[1];

  // Drive the ports straight from the output registers. The tagged flag
  // has a register of its own, so no opcode decode sits before the pin.
  always_comb begin
    desc0_data = descriptor(port_segment[0]);
    desc0_data[14] = port_tagged[0];
    desc1_data = descriptor(port_segment[1]);
    desc1_data[14] = port_tagged[1];
  end

  assign desc0_valid = port_valid[0];
  assign desc1_valid = port_valid[1];

  // Merge the two ports' completions. The one offered stays offered until
  // it is taken.
  logic select_q;
  logic chosen_port;

  assign done_valid = pending[0] || pending[1];
  assign chosen_port = pending[select_q] ? select_q : !select_q;
  assign done_data = {19'd0, completion[chosen_port]};
  assign completion_pop[0] = done_valid && done_ready && !chosen_port;
  assign completion_pop[1] = done_valid && done_ready && chosen_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else begin
      select_q <= (done_valid && done_ready) ? !chosen_port : chosen_port;
    end
  end

endmodule
