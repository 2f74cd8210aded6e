// Descriptor port arbiter
module wseg_arbiter
  import wseg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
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
  logic [1:0][LANES-1:0]  pop;
  logic [1:0]             pending;
  logic [1:0][44:0]       completion;
  logic [1:0]             completion_pop;

  assign port_ready = {desc1_ready, desc0_ready};

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [LANES-1:0] request;
    logic [LANES-1:0] request_high;
    logic [LANES-1:0] grant;
    logic [LANES-1:0] priority_q;
    logic             stage_enable;
    logic             gated_clk;
    logic             stage_valid_q;
    segment_t         stage_q;
    logic             skid_valid_q;
    segment_t         skid_q;
    logic             out_valid_q;
    segment_t         out_q;
    logic [1:0]       pending_count_q;
    logic [1:0][44:0] completion_q;
    logic [44:0]      completion_new;
    logic             completion_push;
    logic [1:0]       pending_after;
    segment_t         chosen;
    logic             stage_open;
    logic             fire;
    logic             source_valid;
    segment_t         source;
    logic             completion_free;
    logic             out_accept;

    assign request = lane_desc_valid & (port == 0 ? ~lane_desc_port : lane_desc_port);

    // Clock gate, open while the port stage holds or is offered work
    assign stage_enable = !rst_n || (|request) || stage_valid_q || skid_valid_q || out_valid_q || pending_count_q != 2'd0;

    wseg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Pick a lane round-robin
    assign request_high = request & priority_q;

    always_comb begin
      if (|request_high) begin
        grant = request_high & (~request_high + 1'b1);
      end else begin
        grant = request & (~request + 1'b1);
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

    // The stage register moves on whenever the skid buffer is empty, so the
    // lanes never wait on the port's ready within a cycle.
    assign stage_open = !stage_valid_q || !skid_valid_q;
    assign pop[port] = stage_open ? grant : '0;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        priority_q <= '0;
      end else if (stage_open && (|grant)) begin
        priority_q <= ~(grant | (grant - 1'b1));
      end
    end

    // Output register and skid buffer
    assign fire = out_valid_q && port_ready[port];
    assign source_valid = skid_valid_q || stage_valid_q;
    assign source = skid_valid_q ? skid_q : stage_q;

    // A last descriptor enters the output register only when its
    // completion will find room, counting the one that the output register
    // may already owe.
    assign pending_after = pending_count_q - 2'(completion_pop[port]) + 2'(out_valid_q && out_q.last);
    assign completion_free = pending_after != 2'd2;
    assign out_accept = (!out_valid_q || fire) && (!source.last || completion_free);

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        stage_valid_q <= 1'b0;
        skid_valid_q <= 1'b0;
        out_valid_q <= 1'b0;
      end else begin
        if (stage_open) begin
          stage_valid_q <= |request;
        end
        if (skid_valid_q) begin
          if (out_accept) begin
            skid_valid_q <= 1'b0;
          end
        end else if (stage_valid_q && !out_accept) begin
          skid_valid_q <= 1'b1;
        end
        if (out_accept && source_valid) begin
          out_valid_q <= 1'b1;
        end else if (fire) begin
          out_valid_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (stage_open && (|request)) begin
        stage_q <= chosen;
      end
      if (!skid_valid_q && stage_valid_q && !out_accept) begin
        skid_q <= stage_q;
      end
      if (out_accept && source_valid) begin
        out_q <= source;
      end
    end

    // Completions of messages whose last descriptor has left, two deep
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
      if (completion_push) begin
        completion_q[pending_count_q[0] && !completion_pop[port]] <= completion_new;
      end
    end

    assign port_valid[port] = out_valid_q;
    assign port_segment[port] = out_q;
    assign pending[port] = pending_count_q != 2'd0;
    assign completion[port] = completion_q[0];
  end

  assign lane_desc_pop = pop[0] | pop[1];

  assign desc0_valid = port_valid[0];
  assign desc0_data = descriptor(port_segment[0]);
  assign desc1_valid = port_valid[1];
  assign desc1_data = descriptor(port_segment[1]);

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
