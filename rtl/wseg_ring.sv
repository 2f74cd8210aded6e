// Register ring node
module wseg_ring #(
  parameter int LANES = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n_q,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        core_ready,
  output logic        ctx_req,
  output logic        ctx_write,
  output logic [9:0]  ctx_qp,
  output logic [1:0]  ctx_word,
  output logic [31:0] ctx_wdata,
  input  logic        ctx_ack,
  input  logic [1:0]  ctx_status,
  input  logic [31:0] ctx_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5753_4547;
  localparam logic [1:0]  DONE     = 2'd0;
  localparam logic [1:0]  REFUSED  = 2'd1;
  localparam logic [1:0]  ABORTED  = 2'd2;

  // Register the reset and the ring input at the pins
  logic        reset_q;
  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    reset_q <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  // Track the beat position within a frame
  logic data_next;
  logic is_command;
  logic is_data;
  logic in_response;
  logic in_hops_zero;
  logic forward_now;

  assign is_command   = in_valid && !data_next;
  assign is_data      = in_valid && data_next;
  assign in_response  = in_data[31];
  assign in_hops_zero = in_data[27:22] == 6'd0;
  assign forward_now  = in_response || !in_hops_zero;

  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      data_next <= 1'b0;
    end else begin
      data_next <= is_command;
    end
  end

  // Node state
  logic        forward_frame;
  logic        take_frame;
  logic        ctx_pending;
  logic        request;
  logic        send_command;
  logic        send_data;
  logic        busy;
  logic [15:0] req_address;
  logic [5:0]  req_reserved;
  logic        req_write;
  logic [31:0] req_data;
  logic [1:0]  resp_status;
  logic [31:0] resp_data;

  assign busy = ctx_pending || send_command || send_data;

  // Decode the taken request
  logic        is_id;
  logic        is_status;
  logic        is_context;
  logic        local_read;
  logic [31:0] status_value;

  assign is_id        = req_address == 16'h0000;
  assign is_status    = req_address == 16'h0001;
  assign is_context   = req_address[15:12] == 4'h1;
  assign local_read   = (is_id || is_status) && !req_write;

  // Crossing signals seen in ring_clk
  logic ack_sync;
  logic core_rst_n_sync;
  logic core_rst_n_prev;
  logic ready_sync;
  logic core_reset_rise;
  logic answer;
  logic abort;
  logic start_data;

  assign status_value    = {20'd0, 4'(LANES), 7'd0, ready_sync && core_rst_n_sync};
  assign core_reset_rise = core_rst_n_prev && !core_rst_n_sync;
  assign answer          = request && ack_sync;
  assign abort           = ctx_pending && core_reset_rise && !answer;
  assign start_data      = is_data && take_frame;

  // Capture a request addressed to this node
  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      forward_frame <= 1'b0;
      take_frame    <= 1'b0;
    end else if (is_command) begin
      forward_frame <= forward_now;
      take_frame    <= !forward_now && !busy;
    end else begin
      forward_frame <= 1'b0;
      take_frame    <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_command && !forward_now && !busy) begin
      req_address  <= in_data[15:0];
      req_reserved <= in_data[21:16];
      req_write    <= in_data[30];
    end
    if (start_data) begin
      req_data <= in_data;
    end
  end

  // Answer locally, or hand a context access to the core
  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      ctx_pending <= 1'b0;
      request     <= 1'b0;
    end else begin
      if (start_data && is_context) begin
        ctx_pending <= 1'b1;
      end else if (answer || abort) begin
        ctx_pending <= 1'b0;
      end

      // Raise the request only once the previous acknowledge has gone and
      // the core is out of reset.
      if (ctx_pending && !request && !ack_sync && core_rst_n_sync) begin
        request <= 1'b1;
      end else if (answer || abort) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_data && !is_context) begin
      resp_status <= local_read ? DONE : REFUSED;
      if (!local_read) begin
        resp_data <= 32'd0;
      end else if (is_id) begin
        resp_data <= ID_VALUE;
      end else begin
        resp_data <= status_value;
      end
    end else if (answer) begin
      resp_status <= ctx_status;
      if (ctx_status != DONE) begin
        resp_data <= 32'd0;
      end else if (req_write) begin
        resp_data <= req_data;
      end else begin
        resp_data <= ctx_rdata;
      end
    end else if (abort) begin
      resp_status <= ABORTED;
      resp_data   <= 32'd0;
    end
  end

  // Drive the ring output, forwarded beats first
  logic        out_valid;
  logic [31:0] out_data;
  logic [31:0] response_command;
  logic        forward_command;
  logic        forward_data;

  logic        next_forwarded;
  logic        after_lone;
  logic        out_free;

  assign forward_command  = is_command && forward_now;
  assign forward_data     = is_data && forward_frame;
  assign response_command = {1'b1, req_write, resp_status, 6'd0, req_reserved, req_address};

  // Start the response's command beat only where its data beat can follow at
  // once and no forwarded lone beat precedes it. The beat that ring_in
  // transfers on this edge is forwarded next when it is a command beat (the
  // input register holds no command) that is a response or has hops left. A
  // command beat forwarded on the last edge was lone when no data beat
  // followed it, and a beat right behind it would pair with it downstream.
  assign next_forwarded = ring_in_valid && !is_command
                       && (ring_in_data[31] || ring_in_data[27:22] != 6'd0);
  assign after_lone     = forward_frame && !in_valid;
  assign out_free       = !forward_command && !forward_data;

  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      send_command <= 1'b0;
      send_data    <= 1'b0;
      out_valid    <= 1'b0;
      out_data     <= 32'd0;
    end else begin
      if ((start_data && !is_context) || answer || abort) begin
        send_command <= 1'b1;
      end else if (out_free && !next_forwarded && !after_lone && send_command) begin
        send_command <= 1'b0;
        send_data    <= 1'b1;
      end else if (out_free && send_data) begin
        send_data <= 1'b0;
      end

      if (forward_command) begin
        out_valid <= 1'b1;
        out_data  <= {in_data[31:28], in_data[27:22] - {5'd0, !in_response}, in_data[21:0]};
      end else if (forward_data) begin
        out_valid <= 1'b1;
        out_data  <= in_data;
      end else if (send_command && !next_forwarded && !after_lone) begin
        out_valid <= 1'b1;
        out_data  <= response_command;
      end else if (send_data) begin
        out_valid <= 1'b1;
        out_data  <= resp_data;
      end else begin
        out_valid <= 1'b0;
        out_data  <= 32'd0;
      end
    end
  end

  // Mask the output register in the cycle that first samples the reset
  assign ring_out_valid = out_valid && reset_q;
  assign ring_out_data  = out_data & {32{reset_q}};

  // Request towards the core
  assign ctx_write = req_write;
  assign ctx_qp    = req_address[11:2];
  assign ctx_word  = req_address[1:0];
  assign ctx_wdata = req_data;

  wseg_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n_q),
    .async_in (request),
    .sync_out (ctx_req)
  );

  // Acknowledge towards the ring. A core reset clears it at once, so that
  // an access still under way is answered as aborted.
  logic ack_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      ack_core <= 1'b0;
    end else begin
      ack_core <= ctx_ack;
    end
  end

  wseg_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (reset_q),
    .async_in (ack_core),
    .sync_out (ack_sync)
  );

  // Core reset and core ready seen from the ring
  wseg_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (reset_q),
    .async_in (core_rst_n_q),
    .sync_out (core_rst_n_sync)
  );

  wseg_sync u_ready_sync (
    .clk      (ring_clk),
    .rst_n    (reset_q),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      core_rst_n_prev <= 1'b0;
    end else begin
      core_rst_n_prev <= core_rst_n_sync;
    end
  end

endmodule
