// Intake and queue-pair context store
module wseg_intake (
  input  logic               clk,
  input  logic               rst_n,

  // Work requests and read responses
  input  logic               wr_valid,
  input  logic               wr_last,
  input  logic [511:0]       wr_data,
  output logic               wr_ready,
  input  logic               rr_valid,
  // Bits [31:10] of a read response are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       rr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               rr_ready,

  // WQE store
  input  logic               wqe_free_valid,
  input  logic [7:0]         wqe_free_slot,
  output logic               wqe_alloc,
  output logic               wqe_write,
  output logic [7:0]         wqe_write_slot,
  output logic [511:0]       wqe_write_data,

  // Scatter-list store
  output logic [7:0]         sgl_write,
  output logic [7:0][7:0]    sgl_write_row,
  output logic [7:0][127:0]  sgl_write_data,

  // Read-request queue
  input  logic               rrq_free_valid,
  input  logic [6:0]         rrq_free_slot,
  output logic               rrq_alloc,
  output logic               rrq_write,
  output logic [6:0]         rrq_write_slot,
  output logic [255:0]       rrq_write_data,

  // Message handles
  output logic               msg_valid,
  output logic               msg_is_read,
  output logic [7:0]         msg_slot,
  output logic [9:0]         msg_qp,
  output logic               msg_port,

  // Error completions
  output logic               err_valid,
  output logic [63:0]        err_data,
  input  logic               err_ready,

  // Ring context access
  output logic               core_ready,
  input  logic               ctx_req,
  input  logic               ctx_write,
  input  logic [9:0]         ctx_qp,
  input  logic [1:0]         ctx_word,
  input  logic [31:0]        ctx_wdata,
  output logic               ctx_ack,
  output logic [1:0]         ctx_status,
  output logic [31:0]        ctx_rdata
);

  localparam logic [2:0] QP_DISABLED = 3'd5;

  // Pipeline state used ahead of its stage

  logic         clearing;
  logic [7:0]   clear_row;

  logic         hold;
  logic         replay;
  logic         issue_open;
  logic         wr_issue;
  logic         rr_issue;
  logic         ring_issue;
  logic         msg_issue;
  logic         msg_credit;

  logic         s1_valid;
  logic         s1_message;
  logic         s1_read;
  logic         s1_ring;
  logic         s1_need;
  logic         s1_stale;
  logic [9:0]   s1_qp;
  logic [2:0]   s1_code;
  logic         s1_tag;
  logic [223:0] s1_payload;

  logic         s2_valid;
  logic         s2_message;
  logic         s2_read;
  logic         s2_ring;
  logic [9:0]   s2_qp;
  logic [2:0]   s2_code;
  logic         s2_tag;
  logic [223:0] s2_payload;
  logic [127:0] s2_word;

  logic         s3_write;
  logic [9:0]   s3_qp;
  logic [127:0] s3_word;

  logic         b2_valid;
  logic         b2_last;
  logic         b2_tag;
  logic         b2_write;
  logic         wr_tag;

  assign core_ready = !clearing;

  // Work-request input buffer

  logic         wr_head_valid;
  logic         wr_head_last;
  logic [511:0] wr_head_data;
  logic [3:0]   wr_head_zero;
  logic [1:0]   wr_head_older;
  logic         wr_skid_valid;
  logic         wr_skid_last;
  logic [511:0] wr_skid_data;
  logic [3:0]   wr_skid_zero;
  logic [1:0]   wr_skid_older;
  logic [3:0]   wr_zero;
  logic         wr_accept;
  logic         wr_take;
  logic         wr_head_free;
  logic [1:0]   wr_older_new;
  logic [1:0]   wr_last_pending;

  logic         rr_head_valid;
  logic         rr_skid_valid;
  logic [1:0]   rr_pending;

  assign wr_ready     = !wr_skid_valid && !clearing;
  assign wr_accept    = wr_valid && wr_ready;
  assign wr_head_free = !wr_head_valid || wr_take;

  // Count the read responses that are older than an arriving beat
  assign rr_pending   = {1'b0, rr_head_valid} + {1'b0, rr_skid_valid};
  assign wr_older_new = rr_pending - {1'b0, rr_issue};

  assign wr_last_pending = {1'b0, wr_head_valid && wr_head_last}
                         + {1'b0, wr_skid_valid && wr_skid_last};

  // Find zero SGE lengths on the way in, to shorten the issue path
  for (genvar e = 0; e < 4; e++) begin : g_zero_length
    assign wr_zero[e] = wr_data[128*e+64 +: 24] == 24'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_head_valid <= 1'b0;
      wr_skid_valid <= 1'b0;
    end else if (wr_head_free) begin
      wr_head_valid <= wr_skid_valid || wr_accept;
      wr_skid_valid <= 1'b0;
    end else if (wr_accept) begin
      wr_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_head_free) begin
      wr_head_data <= wr_skid_valid ? wr_skid_data : wr_data;
      wr_head_last <= wr_skid_valid ? wr_skid_last : wr_last;
      wr_head_zero <= wr_skid_valid ? wr_skid_zero : wr_zero;
    end
    if (wr_accept) begin
      wr_skid_data <= wr_data;
      wr_skid_last <= wr_last;
      wr_skid_zero <= wr_zero;
    end
  end

  // Age against read responses, counted down as they issue
  always_ff @(posedge clk) begin
    if (wr_head_free && wr_skid_valid) begin
      wr_head_older <= wr_skid_older - {1'b0, rr_issue && wr_skid_older != 2'd0};
    end else if (wr_head_free) begin
      wr_head_older <= wr_older_new;
    end else begin
      wr_head_older <= wr_head_older - {1'b0, rr_issue && wr_head_older != 2'd0};
    end

    if (wr_accept) begin
      wr_skid_older <= wr_older_new;
    end else begin
      wr_skid_older <= wr_skid_older - {1'b0, rr_issue && wr_skid_older != 2'd0};
    end
  end

  // Work-request parser, on the head beat

  logic         in_message;
  logic [1:0]   beat_index;
  logic [3:0]   message_flags;
  logic [9:0]   header_qp;
  logic [135:0] header_payload;

  logic         wr_is_header;
  logic [3:0]   wr_count;
  logic         wr_count_bad;
  logic [1:0]   wr_span;
  logic [1:0]   wr_index;
  logic         wr_within;
  logic         wr_final;
  logic         wr_scatter;
  logic         wr_last_bad;
  logic         wr_opcode_bad;
  logic [3:0]   wr_mask;
  logic [3:0]   wr_flags;
  logic [2:0]   wr_code;
  logic [9:0]   wr_qp;
  logic [135:0] wr_payload;

  assign wr_is_header = !in_message;
  assign wr_count     = wr_is_header ? wr_head_data[7:4] : header_payload[135:132];
  assign wr_count_bad = wr_count > 4'd8;

  // Count the scatter beats after the header
  assign wr_span = (wr_count == 4'd0) ? 2'd0 : (wr_count <= 4'd4) ? 2'd1 : 2'd2;

  assign wr_index      = wr_is_header ? 2'd0 : beat_index;
  assign wr_within     = !wr_count_bad && wr_index <= wr_span;
  assign wr_final      = wr_within && wr_index == wr_span;
  assign wr_scatter    = wr_within && !wr_is_header;
  assign wr_last_bad   = wr_within && (wr_final != wr_head_last);
  assign wr_opcode_bad = wr_is_header && wr_head_data[3:0] > 4'd2;

  // Check the lengths of the entries within the SGE count
  for (genvar e = 0; e < 4; e++) begin : g_entry_check
    logic [3:0] position;

    assign position   = {wr_index == 2'd2, 2'd0} + 4'(e);
    assign wr_mask[e] = wr_scatter && position < wr_count;
  end

  // Collect the errors, lowest code first
  assign wr_flags = {|(wr_mask & wr_head_zero),
                     wr_opcode_bad,
                     wr_last_bad,
                     wr_is_header && wr_count_bad}
                  | (wr_is_header ? 4'd0 : message_flags);

  always_comb begin
    if (wr_flags[0]) begin
      wr_code = 3'd1;
    end else if (wr_flags[1]) begin
      wr_code = 3'd2;
    end else if (wr_flags[2]) begin
      wr_code = 3'd3;
    end else if (wr_flags[3]) begin
      wr_code = 3'd4;
    end else begin
      wr_code = 3'd0;
    end
  end

  // Carry wr_id, stag, tagged offset, opcode and SGE count
  assign wr_qp      = wr_is_header ? wr_head_data[17:8] : header_qp;
  assign wr_payload = wr_is_header ? {wr_head_data[7:0], wr_head_data[159:32]} : header_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message <= 1'b0;
    end else if (wr_take) begin
      in_message <= !wr_head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      message_flags <= wr_flags;
      if (wr_is_header) begin
        beat_index     <= 2'd1;
        header_qp      <= wr_head_data[17:8];
        header_payload <= {wr_head_data[7:0], wr_head_data[159:32]};
      end else if (beat_index != 2'd3) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // Read-response input buffer

  logic [233:0] rr_head_data;
  logic [1:0]   rr_head_older;
  logic [233:0] rr_skid_data;
  logic [1:0]   rr_skid_older;
  logic         rr_accept;
  logic         rr_head_free;
  logic [1:0]   rr_older_new;
  logic [233:0] rr_in;

  // Keep the QP and bits [255:32]
  assign rr_in        = {rr_data[255:32], rr_data[9:0]};
  assign rr_ready     = !rr_skid_valid && !clearing;
  assign rr_accept    = rr_valid && rr_ready;
  assign rr_head_free = !rr_head_valid || rr_issue;
  assign rr_older_new = wr_last_pending - {1'b0, wr_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_head_valid <= 1'b0;
      rr_skid_valid <= 1'b0;
    end else if (rr_head_free) begin
      rr_head_valid <= rr_skid_valid || rr_accept;
      rr_skid_valid <= 1'b0;
    end else if (rr_accept) begin
      rr_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rr_head_free) begin
      rr_head_data <= rr_skid_valid ? rr_skid_data : rr_in;
    end
    if (rr_accept) begin
      rr_skid_data <= rr_in;
    end

    if (rr_head_free && rr_skid_valid) begin
      rr_head_older <= rr_skid_older - {1'b0, wr_issue && rr_skid_older != 2'd0};
    end else if (rr_head_free) begin
      rr_head_older <= rr_older_new;
    end else begin
      rr_head_older <= rr_head_older - {1'b0, wr_issue && rr_head_older != 2'd0};
    end

    if (rr_accept) begin
      rr_skid_older <= rr_older_new;
    end else begin
      rr_skid_older <= rr_skid_older - {1'b0, wr_issue && rr_skid_older != 2'd0};
    end
  end

  // Ring access, core side

  logic         ring_wait;
  logic         ring_busy;
  logic         ring_drop;
  logic [2:0]   ring_older;
  logic         ring_write;
  logic [9:0]   ring_qp;
  logic [1:0]   ring_word;
  logic [31:0]  ring_wdata;
  logic         ring_refused;
  logic         ring_start;
  logic         ring_go;
  logic         ring_done;
  logic [2:0]   ring_older_new;
  logic         ack;
  logic [1:0]   ack_status;
  logic [31:0]  ack_rdata;
  logic [127:0] effective;

  assign ring_start = ctx_req && !ring_wait && !ring_busy && !ack && !clearing;

  // Messages accepted before the request must reach the pipeline first
  assign ring_older_new = {1'b0, wr_last_pending} + {1'b0, rr_pending} - {2'd0, msg_issue};

  // A word-0 write that enables the QP needs a MULPDU of 64 to 9,216
  assign ring_refused = ring_write && ring_word == 2'd0 && ring_wdata[0]
                     && (ring_wdata[31:16] < 16'd64 || ring_wdata[31:16] > 16'd9216);

  assign ring_go   = ring_wait && ring_older == 3'd0 && !ring_refused;
  assign ring_done = s2_valid && s2_ring;

  always_ff @(posedge clk) begin
    if (ring_start) begin
      ring_write <= ctx_write;
      ring_qp    <= ctx_qp;
      ring_word  <= ctx_word;
      ring_wdata <= ctx_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_start) begin
      ring_older <= ring_older_new;
    end else begin
      ring_older <= ring_older - {2'd0, msg_issue && ring_older != 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wait <= 1'b0;
      ring_busy <= 1'b0;
      ring_drop <= 1'b0;
      ack       <= 1'b0;
    end else begin
      if (ring_start) begin
        ring_wait <= 1'b1;
      end else if (!ctx_req || ring_refused || ring_issue) begin
        ring_wait <= 1'b0;
      end

      if (ring_issue) begin
        ring_busy <= 1'b1;
        ring_drop <= 1'b0;
      end else if (ring_done) begin
        ring_busy <= 1'b0;
      end else if (!ctx_req) begin
        ring_drop <= 1'b1;
      end

      // Raise the acknowledge unless the ring dropped the request meanwhile
      if (ring_wait && ctx_req && ring_refused) begin
        ack <= 1'b1;
      end else if (ring_done && ctx_req && !ring_drop) begin
        ack <= 1'b1;
      end else if (!ctx_req) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_wait && ring_refused) begin
      ack_status <= 2'd1;
    end else if (ring_done) begin
      ack_status <= 2'd0;
      ack_rdata  <= effective[32*ring_word +: 32];
    end
  end

  assign ctx_ack    = ack;
  assign ctx_status = ack_status;
  assign ctx_rdata  = ack_rdata;

  // Issue into the context pipeline (S0)

  logic [3:0]   handle_count;
  logic [3:0]   error_count;
  logic [1:0]   in_flight;
  logic         wr_first;
  logic         rr_first;
  logic         wr_bank_free;
  logic         rr_bank_free;
  logic         ring_bank_free;
  logic         b2_room;
  logic         b2_stuck;
  logic         read_enable;
  logic [9:0]   read_qp;

  // A message in S2 without its slot stops S0 to S2 in place.
  assign hold = s2_valid && s2_message && s2_code == 3'd0
             && (s2_read ? !rrq_free_valid : !wqe_free_valid);

  // An access that lost its bank word while held reads it again.
  assign replay     = s1_valid && s1_need && s1_stale;
  assign issue_open = !hold && !replay;

  // Reserve a handle and an error entry for every message in flight
  assign in_flight  = {1'b0, s1_valid && s1_message} + {1'b0, s2_valid && s2_message};
  assign msg_credit = handle_count + {2'd0, in_flight} < 4'd4
                   && error_count + {2'd0, in_flight} < 4'd4;

  assign wr_bank_free   = !(s3_write && s3_qp[1:0] == wr_qp[1:0]);
  assign rr_bank_free   = !(s3_write && s3_qp[1:0] == rr_head_data[1:0]);
  assign ring_bank_free = !(s3_write && s3_qp[1:0] == ring_qp[1:0]);

  assign b2_room  = !b2_valid || b2_write;
  assign b2_stuck = b2_valid && b2_last && !b2_write;

  // Oldest message first, a work request on a tie
  assign wr_first = wr_head_valid && wr_head_last && wr_head_older == 2'd0;
  assign rr_first = rr_head_valid && rr_head_older == 2'd0 && !wr_first;

  assign ring_issue = issue_open && ring_go && ring_bank_free;

  assign wr_issue = issue_open && !ring_go && wr_first && msg_credit && !b2_stuck
                 && (!wr_scatter || b2_room)
                 && (wr_code != 3'd0 || wr_bank_free);

  assign rr_issue = issue_open && !ring_go && rr_first && msg_credit && rr_bank_free;

  assign msg_issue = wr_issue || rr_issue;

  assign wr_take = wr_head_valid && (wr_head_last ? wr_issue : (!wr_scatter || b2_room));

  // Bank read of S0, or of S1 again
  assign read_enable = replay || ring_issue || rr_issue || (wr_issue && wr_code == 3'd0);

  always_comb begin
    if (replay) begin
      read_qp = s1_qp;
    end else if (ring_issue) begin
      read_qp = ring_qp;
    end else if (rr_issue) begin
      read_qp = rr_head_data[9:0];
    end else begin
      read_qp = wr_qp;
    end
  end

  // Context banks

  logic [3:0][127:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write_back;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    // Clear first, then write-backs, then the S0 read
    assign write_back = s3_write && s3_qp[1:0] == 2'(b);
    assign ce         = clearing || write_back || (read_enable && read_qp[1:0] == 2'(b));
    assign we         = clearing || write_back;
    assign addr       = clearing ? clear_row : write_back ? s3_qp[9:2] : read_qp[9:2];

    wseg_sram_256x128 u_ctx_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (s3_word & {128{!clearing}}),
      .rdata (bank_rdata[b])
    );
  end

  // Clear every context after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clearing  <= clear_row != 8'd255;
      clear_row <= clear_row + 8'd1;
    end
  end

  // S1 bank output

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_stale <= 1'b0;
    end else if (hold) begin
      s1_stale <= 1'b1;
    end else if (replay) begin
      s1_stale <= 1'b0;
    end else begin
      s1_valid <= ring_issue || msg_issue;
      s1_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_open) begin
      s1_message <= msg_issue;
      s1_read    <= rr_issue;
      s1_ring    <= ring_issue;
      s1_need    <= read_enable;
      s1_qp      <= read_qp;
      s1_code    <= rr_issue ? 3'd0 : wr_code;
      s1_tag     <= wr_tag;
      s1_payload <= {rr_head_data[233:146], rr_issue ? rr_head_data[145:10] : wr_payload};
    end
  end

  // S2 bypass and update

  logic         h_valid;
  logic [9:0]   h_qp;
  logic [127:0] h_word;
  logic         s2_live;
  logic         wr_accepted;
  logic         rr_accepted;
  logic         send_update;
  logic         s2_error;
  logic [127:0] ring_merged;
  logic [127:0] updated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!hold) begin
      s2_valid <= s1_valid && !replay;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      s2_message <= s1_message;
      s2_read    <= s1_read;
      s2_ring    <= s1_ring;
      s2_qp      <= s1_qp;
      s2_code    <= s1_code;
      s2_tag     <= s1_tag;
      s2_payload <= s1_payload;
      s2_word    <= bank_rdata[s1_qp[1:0]];
    end else begin
      // Keep the held word current, since S3 and H drain behind it
      s2_word <= effective;
    end
  end

  // Take the newest word of the QP from S3, H or the bank
  always_comb begin
    if (s3_write && s3_qp == s2_qp) begin
      effective = s3_word;
    end else if (h_valid && h_qp == s2_qp) begin
      effective = h_word;
    end else begin
      effective = s2_word;
    end
  end

  assign s2_live     = s2_valid && !hold;
  assign wr_accepted = s2_message && !s2_read && s2_code == 3'd0 && effective[0];
  assign rr_accepted = s2_message && s2_read && effective[0];
  assign s2_error    = s2_message && !wr_accepted && !rr_accepted;

  // Sends take the next MSN, opcodes 0 and 1
  assign send_update = wr_accepted && s2_payload[131:129] == 3'd0;

  // Merge the ring data with one mux per word. A part-select write with a
  // variable base comes out of Yosys as a select that starts below bit 0,
  // and Verilator reads that as 0.
  for (genvar w = 0; w < 4; w++) begin : g_ring_word
    assign ring_merged[32*w +: 32] = (ring_word == 2'(w)) ? ring_wdata : effective[32*w +: 32];
  end

  assign updated = s2_ring ? ring_merged
                           : {effective[127:64], effective[63:32] + 32'd1, effective[31:0]};

  // WQE word
  assign wqe_alloc      = s2_live && wr_accepted;
  assign wqe_write      = wqe_alloc;
  assign wqe_write_slot = wqe_free_slot;
  assign wqe_write_data = {288'd0,
                           effective[63:32],
                           s2_payload[127:0],
                           16'd0,
                           effective[31:16],
                           13'd0,
                           effective[1],
                           s2_qp,
                           s2_payload[135:128]};

  // Read-request entry
  assign rrq_alloc      = s2_live && rr_accepted;
  assign rrq_write      = rrq_alloc;
  assign rrq_write_slot = rrq_free_slot;
  assign rrq_write_data = {s2_payload, effective[31:16], 5'd0, effective[1], s2_qp};

  // S3 write-back, then H for one more cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write <= 1'b0;
      h_valid  <= 1'b0;
    end else begin
      s3_write <= s2_live && (send_update || (s2_ring && ring_write));
      h_valid  <= s3_write;
    end
  end

  always_ff @(posedge clk) begin
    s3_qp   <= s2_qp;
    s3_word <= updated;
    h_qp    <= s3_qp;
    h_word  <= s3_word;
  end

  // Handle and error queues

  logic [19:0] handle_entry [4];
  logic [1:0]  handle_write;
  logic [1:0]  handle_read;
  logic        handle_push;
  logic        handle_pop;
  logic [19:0] handle_new;

  logic [48:0] error_entry [4];
  logic [1:0]  error_write;
  logic [1:0]  error_read;
  logic        error_push;
  logic        error_pop;
  logic [48:0] error_new;

  assign handle_push = s2_live && (wr_accepted || rr_accepted);
  assign handle_pop  = msg_valid;
  assign handle_new  = {s2_read,
                        s2_read ? {1'b0, rrq_free_slot} : wqe_free_slot,
                        s2_qp,
                        effective[1]};

  assign error_push = s2_live && s2_error;
  assign error_pop  = err_valid && err_ready;
  assign error_new  = {s2_code == 3'd0 ? QP_DISABLED : s2_code,
                       s2_read ? 4'd4 : s2_payload[131:128],
                       s2_qp,
                       s2_payload[31:0]};

  always_ff @(posedge clk) begin
    if (handle_push) begin
      handle_entry[handle_write] <= handle_new;
    end
    if (error_push) begin
      error_entry[error_write] <= error_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handle_write <= 2'd0;
      handle_read  <= 2'd0;
      handle_count <= 4'd0;
      error_write  <= 2'd0;
      error_read   <= 2'd0;
      error_count  <= 4'd0;
    end else begin
      handle_write <= handle_write + {1'b0, handle_push};
      handle_read  <= handle_read + {1'b0, handle_pop};
      handle_count <= handle_count + {3'd0, handle_push} - {3'd0, handle_pop};
      error_write  <= error_write + {1'b0, error_push};
      error_read   <= error_read + {1'b0, error_pop};
      error_count  <= error_count + {3'd0, error_push} - {3'd0, error_pop};
    end
  end

  assign msg_valid = handle_count != 4'd0;
  assign {msg_is_read, msg_slot, msg_qp, msg_port} = handle_entry[handle_read];

  // Error completion word
  assign err_valid = error_count != 4'd0;
  assign err_data  = {14'd0, 1'b0, error_entry[error_read]};

  // Scatter writes, one cycle behind the head

  logic         b2_half;
  logic [3:0]   b2_mask;
  logic [511:0] b2_data;
  logic         s1_pending;
  logic         s2_pending;

  // Every message toggles the tag, so that a beat can tell its own message
  // apart from an older one in S1 or S2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_tag <= 1'b0;
    end else if (wr_issue) begin
      wr_tag <= !wr_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else if (wr_take && wr_scatter) begin
      b2_valid <= 1'b1;
    end else if (b2_write) begin
      b2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take && wr_scatter) begin
      b2_last <= wr_head_last;
      b2_tag  <= wr_tag;
      b2_half <= wr_index == 2'd2;
      b2_mask <= wr_mask;
      b2_data <= wr_head_data;
    end
  end

  // The free slot is final only once every older work request in S1 and S2
  // has taken or left its slot.
  assign s1_pending = s1_valid && s1_message && !s1_read && s1_code == 3'd0
                   && !(b2_last && s1_tag == b2_tag);
  assign s2_pending = s2_valid && s2_message && !s2_read && s2_code == 3'd0
                   && !(b2_last && s2_tag == b2_tag);
  assign b2_write   = b2_valid && wqe_free_valid && !s1_pending && !s2_pending;

  // Entry j of slot w goes to bank (j + w) mod 8, row w
  for (genvar b = 0; b < 8; b++) begin : g_sgl_port
    logic [2:0] entry;

    assign entry = 3'(b) - wqe_free_slot[2:0] - {b2_half, 2'd0};

    assign sgl_write[b]      = b2_write && !entry[2] && b2_mask[entry[1:0]];
    assign sgl_write_row[b]  = wqe_free_slot;
    assign sgl_write_data[b] = b2_data[128*entry[1:0] +: 128];
  end

endmodule
