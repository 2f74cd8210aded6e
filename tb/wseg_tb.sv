// Wainwright-SEG testbench
`timescale 1ns/1ps

// LANES is the lane count that the block under test was built with. The
// bench checks it against STATUS and never passes it to the block.
module wseg_tb #(
  parameter int LANES = 8
);
  import wseg_tb_pkg::*;

  localparam longint RING_HALF_PS = 2000;
  localparam bit [31:0] ID_VALUE = 32'h5753_4547;

  typedef struct packed {
    longint    edge_number;
    bit [31:0] data;
    bit        frame_end;
  } ring_beat_t;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         wr_valid;
  logic         wr_last;
  logic [511:0] wr_data;
  logic         wr_ready;
  logic         rr_valid;
  logic [255:0] rr_data;
  logic         rr_ready;
  logic         desc0_valid;
  logic [511:0] desc0_data;
  logic         desc0_ready;
  logic         desc1_valid;
  logic [511:0] desc1_data;
  logic         desc1_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_ready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  wseg dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .wr_valid       (wr_valid),
    .wr_last        (wr_last),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .rr_valid       (rr_valid),
    .rr_data        (rr_data),
    .rr_ready       (rr_ready),
    .desc0_valid    (desc0_valid),
    .desc0_data     (desc0_data),
    .desc0_ready    (desc0_ready),
    .desc1_valid    (desc1_valid),
    .desc1_data     (desc1_data),
    .desc1_ready    (desc1_ready),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string        test_name = "workload";
  string        case_path = "";
  int           seed = 1;
  real          period_ns = 0.851;
  longint       core_high_ps = 425;
  longint       core_low_ps = 426;
  bit           case_mode = 0;
  longint       cycle_limit = 150000;
  random_source stimulus;
  scoreboard    board;

  // run state
  longint       cycle = 0;
  longint       ring_cycle = 0;
  int           error_count = 0;
  int           lanes = 0;
  bit           finished = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic void report_error(string text);
    if (finished) return;
    error_count++;
    if (error_count <= 25) $display("ERROR cycle %0d ring cycle %0d: %s", cycle, ring_cycle, text);
    if (error_count >= 25) begin
      $display("too many errors, stopping");
      end_run();
    end
  endfunction

  function automatic void end_run();
    if (finished) return;
    finished = 1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  task automatic phase(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endtask

  // clocks
  initial begin
    longint period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    core_clk = 0;
    forever begin
      #(real'(core_low_ps) / 1000.0);
      core_clk = 1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 0;
    end
  end

  // Offset the ring clock so that its edges rarely meet core edges.
  initial begin
    ring_clk = 0;
    #1.3;
    forever begin
      #2.0;
      ring_clk = 1;
      #2.0;
      ring_clk = 0;
    end
  end

  // core-side drivers

  wr_beat_t  wr_queue [$];
  rr_beat_t  rr_queue [$];
  bit        wr_presenting = 0;
  bit        rr_presenting = 0;
  bit [7:0]  wr_mark = 0;
  bit [7:0]  rr_mark = 0;
  bit        wr_transferred = 0;
  bit        rr_transferred = 0;
  int        wr_gap_percent = 0;
  int        rr_gap_percent = 0;

  // ready patterns of desc0, desc1 and cpl: 0 always, 1 random, 2 held low, 3 bursts
  int        ready_mode [3] = '{0, 0, 0};
  int        ready_percent [3] = '{100, 100, 100};
  int        ready_burst [3] = '{0, 0, 0};
  bit        ready_level [3] = '{1, 1, 1};

  // core reset requests
  int        core_reset_left = 0;
  int        core_reset_length = 16;
  int        reset_trigger = 0;
  bit [7:0]  reset_trigger_mark = 0;
  bit        reset_fired = 0;
  bit        core_reset_event = 0;

  localparam int TRIGGER_WR_BEAT = 1;
  localparam int TRIGGER_RR = 2;
  localparam int TRIGGER_DESC0 = 3;
  localparam int TRIGGER_DESC1 = 4;
  localparam int TRIGGER_CPL = 5;
  localparam int TRIGGER_DESC0_HELD = 6;
  localparam int TRIGGER_DESC0_LAST = 7;
  localparam int TRIGGER_DESC1_FIRST = 8;

  function automatic bit next_ready(int port);
    case (ready_mode[port])
      0: return 1;
      1: return stimulus.chance(ready_percent[port]);
      2: return 0;
      default: begin
        if (ready_burst[port] <= 0) begin
          ready_level[port] = !ready_level[port];
          ready_burst[port] = stimulus.range(1, ready_percent[port]);
        end
        ready_burst[port]--;
        return ready_level[port];
      end
    endcase
  endfunction

  function automatic bit trigger_met();
    case (reset_trigger)
      TRIGGER_WR_BEAT: return wr_valid && wr_ready && wr_mark == reset_trigger_mark;
      TRIGGER_RR: return rr_valid && rr_ready && rr_mark == reset_trigger_mark;
      TRIGGER_DESC0: return desc0_valid && desc0_ready;
      TRIGGER_DESC1: return desc1_valid && desc1_ready;
      TRIGGER_CPL: return cpl_valid && cpl_ready;
      TRIGGER_DESC0_HELD: return desc0_valid && !desc0_ready;
      TRIGGER_DESC0_LAST: return desc0_valid && desc0_ready && desc0_data[15];
      TRIGGER_DESC1_FIRST: return desc1_valid && desc1_ready && !desc1_data[14] && desc1_data[159:128] == 0;
      default: return 0;
    endcase
  endfunction

  // Drive every core input half a cycle before the edge. Where a valid
  // changes, it changes alone for a picosecond, so that a ready that follows
  // its own valid combinationally shows.
  initial begin : core_driver
    bit       ready_before;
    bit       valid_next;
    bit [63:0] junk;
    wr_valid = 0;
    wr_last = 0;
    wr_data = '0;
    rr_valid = 0;
    rr_data = '0;
    desc0_ready = 0;
    desc1_ready = 0;
    cpl_ready = 0;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    forever begin
      @(negedge core_clk);
      if (stimulus == null) continue;

      // drop the queues at a core reset
      if (core_reset_event) begin
        core_reset_event = 0;
        wr_queue.delete();
        rr_queue.delete();
        wr_presenting = 0;
        rr_presenting = 0;
      end

      // drive the work-request port
      if (wr_transferred) begin
        wr_presenting = 0;
        wr_transferred = 0;
      end
      valid_next = wr_presenting;
      if (!wr_presenting && wr_queue.size() > 0 && !stimulus.chance(wr_gap_percent)) begin
        wr_data = wr_queue[0].data;
        wr_last = wr_queue[0].last;
        wr_mark = wr_queue[0].mark;
        void'(wr_queue.pop_front());
        wr_presenting = 1;
        valid_next = 1;
      end else if (!wr_presenting) begin
        junk = stimulus.next();
        wr_data = {8{junk}};
        wr_last = junk[0];
        wr_mark = 0;
      end
      if (valid_next != wr_valid) begin
        #0.001;
        ready_before = wr_ready;
        wr_valid = valid_next;
        #0.001;
        if (wr_ready !== ready_before) report_error("wr_ready follows wr_valid combinationally");
      end

      // drive the read-response port
      if (rr_transferred) begin
        rr_presenting = 0;
        rr_transferred = 0;
      end
      valid_next = rr_presenting;
      if (!rr_presenting && rr_queue.size() > 0 && !stimulus.chance(rr_gap_percent)) begin
        rr_data = rr_queue[0].data;
        rr_mark = rr_queue[0].mark;
        void'(rr_queue.pop_front());
        rr_presenting = 1;
        valid_next = 1;
      end else if (!rr_presenting) begin
        junk = stimulus.next();
        rr_data = {4{junk}};
        rr_mark = 0;
      end
      if (valid_next != rr_valid) begin
        #0.001;
        ready_before = rr_ready;
        rr_valid = valid_next;
        #0.001;
        if (rr_ready !== ready_before) report_error("rr_ready follows rr_valid combinationally");
      end

      // drive output readies and scan
      desc0_ready = next_ready(0);
      desc1_ready = next_ready(1);
      cpl_ready = next_ready(2);
      scan_in = 17'(stimulus.next());
      #0.001;

      // assert the core reset
      if (reset_trigger != 0 && trigger_met()) begin
        reset_trigger = 0;
        reset_fired = 1;
        core_reset_left = core_reset_length;
      end
      if (core_reset_left > 0) begin
        core_rst_n = 0;
        core_reset_left--;
      end else begin
        core_rst_n = 1;
      end
    end
  end

  // core-side monitor

  // reset tracking
  bit        core_rst_previous = 1;
  bit        core_judged = 0;
  bit        core_hold = 0;
  bit        core_released = 0;
  longint    release_cycle = 0;
  bit        wr_risen = 0;
  bit        rr_risen = 0;
  longint    last_e0_ps = -1000000000;
  longint    last_e0_cycle = -1;
  longint    wr_rise_cycle = -1;
  longint    rr_rise_cycle = -1;
  longint    first_wr_after_reset = -1;
  longint    first_rr_after_reset = -1;
  longint    not_ready_start [$];
  longint    not_ready_end [$];

  // output ports: desc0, desc1, cpl
  bit        out_valid_previous [3] = '{0, 0, 0};
  bit        out_ready_previous [3] = '{0, 0, 0};
  bit [511:0] out_data_previous [3];
  bit        out_valid_seen [3] = '{0, 0, 0};
  bit        out_normal [3] = '{0, 0, 0};
  bit [511:0] out_last_transfer [3];
  bit        hold_reported [3] = '{0, 0, 0};
  longint    valid_since [3] = '{0, 0, 0};

  // intake parser
  int        intake_state = 0;
  bit [511:0] intake_header;
  bit [511:0] intake_scatter [2];
  int        intake_expected = 0;
  int        intake_seen = 0;
  int        intake_drop_status = 0;

  // statistics
  int        serial_next = 1;
  longint    accept_cycle [int];
  int        outstanding = 0;
  int        outstanding_qp [1024];
  longint    descriptors_total = 0;
  longint    descriptors_port [2] = '{0, 0};
  longint    completions_total = 0;
  longint    accepted_total = 0;
  longint    last_output_cycle = 0;
  int        latency_worst = -1;
  int        latency_count = 0;
  bit        latency_on = 0;
  int        same_edge_pairs = 0;
  longint    wr_ready_low_run = 0;
  longint    wr_ready_low_worst = 0;
  longint    descriptors_qp [1024];

  // Work requests and read responses accepted and not yet done, as the ports
  // show them. A slot is given back before its last descriptor leaves, so
  // these counts never fall below the slots in use.
  int        wqe_open = 0;
  int        rr_open = 0;
  localparam int WQE_SLOTS = 256;
  localparam int RR_SLOTS = 128;
  localparam int SHORT_STALL = 64;

  // readies low with cpl_ready high and no store full
  longint    wr_stall_run = 0;
  longint    rr_stall_run = 0;
  longint    wr_stall_worst = 0;
  longint    rr_stall_worst = 0;
  longint    stall_phase_worst = 0;
  int        wqe_open_peak = 0;

  // outputs by wr_id, for the directed checks
  int        id_descriptors [bit [31:0]];
  bit [1:0]  id_ports [bit [31:0]];
  bit [511:0] id_first_descriptor [bit [31:0]];
  longint    id_first_descriptor_cycle [bit [31:0]];
  longint    id_last_descriptor_cycle [bit [31:0]];
  int        id_completions [bit [31:0]];
  bit [63:0] id_completion [bit [31:0]];
  longint    id_completion_cycle [bit [31:0]];

  function automatic message_t blank_message();
    message_t m;
    m = '0;
    m.serial = 32'(serial_next);
    serial_next++;
    return m;
  endfunction

  // Turn the collected beats of a work request into a message.
  function automatic message_t intake_message(int status, output int static_status);
    message_t m;
    int count;
    bit [127:0] entry;
    m = blank_message();
    m.opcode = intake_header[3:0];
    m.sge_count = intake_header[7:4];
    m.qp = intake_header[17:8];
    m.wr_id = intake_header[63:32];
    m.stag = intake_header[95:64];
    m.tagged_offset = intake_header[159:96];
    static_status = status;
    if (status != 0) return m;
    count = int'(m.sge_count);
    for (int k = 0; k < count; k++) begin
      entry = intake_scatter[k / 4][128 * (k % 4) +: 128];
      m.address[k] = entry[63:0];
      m.length[k] = {8'h0, entry[87:64]};
    end
    if (m.opcode > 2) static_status = 3;
    else
      for (int k = 0; k < count; k++)
        if (m.length[k] == 0) static_status = 4;
    return m;
  endfunction

  function automatic void intake_beat(bit [511:0] data, bit last, ref message_t messages [$], ref int statuses [$]);
    int count;
    int status;
    message_t m;
    case (intake_state)
      0: begin
        intake_header = data;
        count = int'(data[7:4]);
        if (count > 8) begin
          if (last) begin
            m = intake_message(1, status);
            messages.push_back(m);
            statuses.push_back(status);
          end else begin
            intake_state = 2;
            intake_drop_status = 1;
          end
        end else begin
          intake_expected = 1 + (count + 3) / 4;
          if (intake_expected == 1) begin
            if (last) begin
              m = intake_message(0, status);
              messages.push_back(m);
              statuses.push_back(status);
            end else begin
              intake_state = 2;
              intake_drop_status = 2;
            end
          end else if (last) begin
            m = intake_message(2, status);
            messages.push_back(m);
            statuses.push_back(status);
          end else begin
            intake_state = 1;
            intake_seen = 1;
          end
        end
      end
      1: begin
        intake_scatter[intake_seen - 1] = data;
        intake_seen++;
        if (intake_seen == intake_expected) begin
          if (last) begin
            m = intake_message(0, status);
            messages.push_back(m);
            statuses.push_back(status);
            intake_state = 0;
          end else begin
            intake_state = 2;
            intake_drop_status = 2;
          end
        end else if (last) begin
          m = intake_message(2, status);
          messages.push_back(m);
          statuses.push_back(status);
          intake_state = 0;
        end
      end
      default: begin
        if (last) begin
          m = intake_message(intake_drop_status, status);
          messages.push_back(m);
          statuses.push_back(status);
          intake_state = 0;
        end
      end
    endcase
  endfunction

  function automatic message_t read_response_message(bit [255:0] data);
    message_t m;
    m = blank_message();
    m.read_response = 1;
    m.opcode = 4'd4;
    m.qp = data[9:0];
    m.wr_id = data[63:32];
    m.stag = data[95:64];
    m.tagged_offset = data[159:96];
    m.address[0] = data[223:160];
    m.length[0] = data[255:224];
    m.sge_count = (data[255:224] != 0) ? 4'd1 : 4'd0;
    return m;
  endfunction

  function automatic void output_descriptor(int port, bit [511:0] data);
    int serial;
    bit first;
    int latency;
    bit [31:0] id;
    if (case_mode) $display("DESC %0d %h", port, data);
    descriptors_total++;
    descriptors_port[port]++;
    descriptors_qp[data[9:0]]++;
    if (data[15]) begin
      if (data[13:10] == 4'd2) rr_open--;
      else wqe_open--;
    end
    last_output_cycle = cycle;
    id = data[191:160];
    if (!id_descriptors.exists(id)) begin
      id_descriptors[id] = 0;
      id_ports[id] = 0;
      id_first_descriptor[id] = data;
      id_first_descriptor_cycle[id] = cycle;
    end
    id_descriptors[id]++;
    id_ports[id][port] = 1;
    id_last_descriptor_cycle[id] = cycle;
    serial = board.take_descriptor(port, data, cycle, first);
    if (serial < 0) begin
      report_error($sformatf("desc%0d: unexpected descriptor %s%s", port, describe_descriptor(data), board.complaint));
      return;
    end
    if (first && accept_cycle.exists(serial)) begin
      latency = int'(valid_since[port] - 1 - accept_cycle[serial]);
      accept_cycle.delete(serial);
      if (latency_on) begin
        latency_count++;
        if (latency > latency_worst) latency_worst = latency;
        if (latency > 16)
          report_error($sformatf("desc%0d: first descriptor of qp %0d valid %0d cycles after acceptance, above 16", port, data[9:0], latency));
      end
    end
  endfunction

  function automatic void output_completion(bit [63:0] data);
    int qp;
    bit [31:0] id;
    if (case_mode) $display("CPL %h", data);
    completions_total++;
    last_output_cycle = cycle;
    qp = data[41:32];
    id = data[31:0];
    if (!id_completions.exists(id)) id_completions[id] = 0;
    id_completions[id]++;
    id_completion[id] = data;
    id_completion_cycle[id] = cycle;
    if (data[49:46] != 0) begin
      if (data[45:42] == 4'd4 && data[49:46] == 4'd5) rr_open--;
      else wqe_open--;
    end
    if (!board.take_completion(data, cycle)) begin
      report_error($sformatf("cpl: unexpected completion %s%s", describe_completion(data), board.complaint));
      return;
    end
    outstanding--;
    outstanding_qp[qp]--;
  endfunction

  function automatic void check_output_port(int index, string name, bit valid, bit ready, bit [511:0] data, bit rst_previous);
    if (out_valid_previous[index] && !out_ready_previous[index] && rst_previous) begin
      if (!valid) report_error($sformatf("%s_valid dropped before its transfer", name));
      else if (data != out_data_previous[index]) report_error($sformatf("%s_data changed while waiting for ready", name));
    end

    // Check that data holds while valid stays low. It keeps the last transfer only
    // until a core reset, which may leave an untransferred word in place.
    if (!valid && out_valid_seen[index] && !hold_reported[index]) begin
      if (!out_valid_previous[index] && data != out_data_previous[index]) begin
        report_error($sformatf("%s_data changed from %h to %h while valid is low, ready %0d on the cycle before%s", name,
                               out_data_previous[index], data, out_ready_previous[index],
                               last_e0_cycle >= 0 && cycle - last_e0_cycle < 400 ? $sformatf(", %0d cycles after a core reset", cycle - last_e0_cycle) : ""));
        hold_reported[index] = 1;
      end else if (out_normal[index] && data != out_last_transfer[index]) begin
        report_error($sformatf("%s_data %h while valid is low is not its last transfer %h", name, data, out_last_transfer[index]));
        hold_reported[index] = 1;
      end
    end

    if (valid && !(out_valid_previous[index] && !out_ready_previous[index])) valid_since[index] = cycle;
  endfunction

  always @(posedge core_clk) begin : core_monitor
    bit       rst;
    bit       e0;
    bit       store_full;
    longint   now;
    message_t messages [$];
    int       statuses [$];
    bit       valid [3];
    bit       ready [3];
    bit [511:0] data [3];
    if (!finished && board != null) begin
      messages.delete();
      statuses.delete();
      now = now_ps();
      cycle++;
      rst = core_rst_n;
      e0 = !rst && core_rst_previous;
      valid = '{desc0_valid, desc1_valid, cpl_valid};
      ready = '{desc0_ready, desc1_ready, cpl_ready};
      data = '{desc0_data, desc1_data, {448'h0, cpl_data}};

      // check the reset window
      if (rst && !core_rst_previous) begin
        core_released = 1;
        release_cycle = cycle;
        if (!core_judged) core_judged = 1;
      end
      if (core_judged && core_hold) begin
        if (desc0_valid || desc1_valid || cpl_valid)
          report_error("a descriptor or completion valid is high between a core reset and the end of the context clear");
        if (wr_ready && !wr_risen) begin
          if (!core_released || cycle - release_cycle - 1 < 256 || cycle - release_cycle - 1 > 260)
            report_error($sformatf("wr_ready rose %0d cycles after the reset release, outside 256 to 260", cycle - release_cycle - 1));
          wr_risen = 1;
          wr_rise_cycle = cycle;
        end
        if (rr_ready && !rr_risen) begin
          if (!core_released || cycle - release_cycle - 1 < 256 || cycle - release_cycle - 1 > 260)
            report_error($sformatf("rr_ready rose %0d cycles after the reset release, outside 256 to 260", cycle - release_cycle - 1));
          rr_risen = 1;
          rr_rise_cycle = cycle;
        end
        if (core_released && cycle - release_cycle - 1 > 260 && !(wr_risen && rr_risen)) begin
          report_error("wr_ready or rr_ready still low 260 cycles after the reset release");
          wr_risen = 1;
          rr_risen = 1;
        end
        if (wr_risen && rr_risen) begin
          core_hold = 0;
          not_ready_end[not_ready_end.size() - 1] = now;
        end
      end

      // check output handshakes
      if (core_judged) begin
        check_output_port(0, "desc0", desc0_valid, desc0_ready, desc0_data, core_rst_previous);
        check_output_port(1, "desc1", desc1_valid, desc1_ready, desc1_data, core_rst_previous);
        check_output_port(2, "cpl", cpl_valid, cpl_ready, {448'h0, cpl_data}, core_rst_previous);
        if (!wr_ready && wr_valid && rst) begin
          wr_ready_low_run++;
          if (wr_ready_low_run > wr_ready_low_worst) wr_ready_low_worst = wr_ready_low_run;
        end else begin
          wr_ready_low_run = 0;
        end
      end

      // check ready stalls without a full store
      if (core_judged && rst && !core_hold) begin
        store_full = wqe_open > WQE_SLOTS || rr_open > RR_SLOTS;
        wr_stall_run = (wr_ready || !cpl_ready || store_full) ? 0 : wr_stall_run + 1;
        rr_stall_run = (rr_ready || !cpl_ready || store_full) ? 0 : rr_stall_run + 1;
        if (wr_stall_run > wr_stall_worst) wr_stall_worst = wr_stall_run;
        if (rr_stall_run > rr_stall_worst) rr_stall_worst = rr_stall_run;
        if (wr_stall_run > stall_phase_worst) stall_phase_worst = wr_stall_run;
        if (rr_stall_run > stall_phase_worst) stall_phase_worst = rr_stall_run;
        if (wqe_open > wqe_open_peak) wqe_open_peak = wqe_open;
        if (wr_stall_run == SHORT_STALL + 1)
          report_error($sformatf("wr_ready low for %0d cycles with cpl_ready high and no store full (%0d work requests, %0d read responses open)",
                                 wr_stall_run, wqe_open, rr_open));
        if (rr_stall_run == SHORT_STALL + 1)
          report_error($sformatf("rr_ready low for %0d cycles with cpl_ready high and no store full (%0d work requests, %0d read responses open)",
                                 rr_stall_run, wqe_open, rr_open));
      end else begin
        wr_stall_run = 0;
        rr_stall_run = 0;
      end

      // take descriptors and completions, which count at E0 too
      if (core_judged && !(core_hold && !e0)) begin
        if (desc0_valid && desc0_ready) output_descriptor(0, desc0_data);
        if (desc1_valid && desc1_ready) output_descriptor(1, desc1_data);
        if (cpl_valid && cpl_ready) output_completion(cpl_data);
      end
      for (int k = 0; k < 3; k++) begin
        if (valid[k] && ready[k] && core_judged) begin
          hold_reported[k] = 0;
          out_normal[k] = 1;
          out_last_transfer[k] = data[k];
        end
        if (valid[k] && core_judged) out_valid_seen[k] = 1;
        out_valid_previous[k] = valid[k];
        out_ready_previous[k] = ready[k];
        out_data_previous[k] = data[k];
      end

      // take work requests and read responses
      if (wr_valid && wr_ready) wr_transferred = 1;
      if (rr_valid && rr_ready) rr_transferred = 1;
      if (rst && core_judged) begin
        if (wr_valid && wr_ready && (!core_hold || wr_risen)) begin
          if (first_wr_after_reset < 0) first_wr_after_reset = cycle;
          intake_beat(wr_data, wr_last, messages, statuses);
        end
        if (rr_valid && rr_ready && (!core_hold || rr_risen)) begin
          if (first_rr_after_reset < 0) first_rr_after_reset = cycle;
          messages.push_back(read_response_message(rr_data));
          statuses.push_back(0);
        end
        if (messages.size() == 2 && messages[0].qp == messages[1].qp) same_edge_pairs++;
        foreach (messages[i]) begin
          accept_cycle[int'(messages[i].serial)] = cycle;
          if (messages[i].read_response) rr_open++;
          else wqe_open++;
          outstanding++;
          outstanding_qp[messages[i].qp]++;
          accepted_total++;
        end
        if (messages.size() > 0) board.accept(messages, statuses, now);
      end

      // drop everything at E0
      if (e0) begin
        if (core_judged) begin
          board.flush(now);
          accept_cycle.delete();
          outstanding = 0;
          foreach (outstanding_qp[q]) outstanding_qp[q] = 0;
          wqe_open = 0;
          rr_open = 0;
        end
        intake_state = 0;
        out_normal = '{0, 0, 0};
        core_hold = 1;
        core_released = 0;
        wr_risen = 0;
        rr_risen = 0;
        last_e0_ps = now;
        last_e0_cycle = cycle;
        first_wr_after_reset = -1;
        first_rr_after_reset = -1;
        core_reset_event = 1;
        if (not_ready_end.size() == 0 || not_ready_end[not_ready_end.size() - 1] >= 0) begin
          not_ready_start.push_back(now);
          not_ready_end.push_back(-1);
        end
      end
      core_rst_previous = rst;

      if (cycle > cycle_limit) begin
        report_error($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        end_run();
      end
    end
  end

  // register ring

  ring_beat_t forward_queue [$];
  bit        ring_rst_previous = 1;
  bit        ring_judged = 0;
  bit        ring_seen_low = 0;
  longint    ring_release_cycle = -10;
  bit        in_command = 0;
  int        in_fate = 0;
  bit        node_busy = 0;
  int        response_state = 0;
  bit [31:0] response_command;
  longint    response_ps = 0;
  bit        ring_done = 0;
  bit        ring_lost = 0;
  bit [31:0] ring_response_command;
  bit [31:0] ring_response_data;
  longint    ring_response_ps = 0;
  int        forwards_done = 0;
  int        first_edge_frames = 0;
  int        drops_seen = 0;
  bit        ring_master_busy = 0;
  bit        ring_print = 0;
  longint    forward_done_ps = -1;
  int        ring_reset_offset = -1;
  longint    ring_reset_sampled_ps = -1;
  bit        ring_reset_active = 0;
  longint    ring_out_beats = 0;
  longint    lone_quiet_edge = -1;
  int        lone_beats = 0;

  // Ring reset a number of edges after a frame's first beat (0: on that beat).
  task automatic scheduled_ring_reset(int offset);
    ring_reset_active = 1;
    repeat (offset) @(negedge ring_clk);
    ring_reset_sampled_ps = now_ps() + RING_HALF_PS;
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_reset_active = 0;
  endtask

  always @(posedge ring_clk) begin : ring_monitor
    bit     rst;
    longint now;
    if (!finished && board != null) begin
      now = now_ps();
      ring_cycle++;
      rst = ring_rst_n;

      // check ring_out
      if (ring_judged) begin
        if (!ring_out_valid && ring_out_data != 0)
          report_error($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
        if (!ring_rst_previous && ring_out_valid)
          report_error("ring_out_valid high while the ring is in reset");
        if (ring_out_valid) ring_out_beats++;
        if (ring_cycle == lone_quiet_edge && ring_out_valid)
          report_error($sformatf("ring_out: beat %h right behind a forwarded lone beat", ring_out_data));
        if (forward_queue.size() > 0 && forward_queue[0].edge_number < ring_cycle) begin
          report_error("bench: forwarded beat missed");
          forward_queue.delete();
        end
        if (forward_queue.size() > 0 && forward_queue[0].edge_number == ring_cycle) begin
          if (!ring_out_valid || ring_out_data != forward_queue[0].data)
            report_error($sformatf("ring_out: expected the forwarded beat %h two cycles after it entered, got valid %0d data %h",
                                   forward_queue[0].data, ring_out_valid, ring_out_data));
          if (ring_out_valid && case_mode && !forward_queue[0].frame_end) $write("RING %h ", ring_out_data);
          if (ring_out_valid && case_mode && forward_queue[0].frame_end) $display("%h", ring_out_data);
          if (forward_queue[0].frame_end) begin
            forwards_done++;
            forward_done_ps = now;
          end
          void'(forward_queue.pop_front());
          if (response_state == 1) begin
            report_error("ring_out: response frame broken by a forwarded frame");
            response_state = 0;
          end
        end else if (ring_out_valid) begin
          if (response_state == 0) begin
            if (!node_busy) report_error($sformatf("ring_out: frame %h with no request waiting for it", ring_out_data));
            response_command = ring_out_data;
            response_ps = now;
            response_state = 1;
            if (ring_out_data[29:28] == 0) board.note_answer(now);
          end else begin
            if (node_busy) begin
              ring_response_command = response_command;
              ring_response_data = ring_out_data;
              ring_response_ps = response_ps;
              ring_done = 1;
              node_busy = 0;
              if (ring_print) $display("RING %h %h", response_command, ring_out_data);
            end
            response_state = 0;
          end
        end else if (response_state == 1) begin
          if (ring_rst_previous) report_error("ring_out: response frame without its data beat");
          response_state = 0;
        end
      end

      // follow ring_in as the node takes it
      if (!rst) begin
        if (ring_seen_low) ring_judged = 1;
        ring_seen_low = 1;
        in_command = 0;
        forward_queue.delete();
        response_state = 0;
        node_busy = 0;
        ring_lost = 1;
      end else begin
        if (!ring_rst_previous) ring_release_cycle = ring_cycle;
        if (ring_in_valid && ring_cycle == ring_release_cycle && ring_judged)
          report_error("bench: ring beat sent on the release edge");
        if (ring_in_valid && !in_command && ring_cycle == ring_release_cycle + 1) first_edge_frames++;
        if (ring_in_valid && !in_command) begin
          in_command = 1;
          if (ring_in_data[31]) begin
            in_fate = 1;
            forward_queue.push_back(ring_beat_t'{edge_number: ring_cycle + 2, data: ring_in_data, frame_end: 1'b0});
          end else if (ring_in_data[27:22] != 0) begin
            in_fate = 1;
            forward_queue.push_back(ring_beat_t'{edge_number: ring_cycle + 2,
                                                 data: {ring_in_data[31:28], ring_in_data[27:22] - 6'd1, ring_in_data[21:0]},
                                                 frame_end: 1'b0});
          end else if (node_busy) begin
            in_fate = 2;
          end else begin
            in_fate = 3;
          end
        end else if (ring_in_valid) begin
          in_command = 0;
          if (in_fate == 1) forward_queue.push_back(ring_beat_t'{edge_number: ring_cycle + 2, data: ring_in_data, frame_end: 1'b1});
          if (in_fate == 2) drops_seen++;
          if (in_fate == 3) node_busy = 1;
        end else if (in_command) begin
          // A lone beat starts no access. A forwarded one leaves alone, so
          // ring_out must be idle on the edge after it.
          in_command = 0;
          lone_beats++;
          if (in_fate == 1) lone_quiet_edge = ring_cycle + 2;
        end
      end
      ring_rst_previous = rst;
    end
  end

  // Drive one frame; returns the time of the edge that takes its first beat.
  task automatic ring_frame(bit [31:0] command, bit [31:0] data, output longint start);
    int reset_delay;
    @(negedge ring_clk);
    while (!ring_rst_n || !ring_rst_previous) @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = command;
    start = now_ps() + RING_HALF_PS;
    // The forked task reads its argument when it starts, so pass a copy.
    reset_delay = ring_reset_offset;
    ring_reset_offset = -1;
    if (reset_delay >= 0) begin
      fork
        scheduled_ring_reset(reset_delay);
      join_none
    end
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 32'(stimulus.next());
  endtask

  // Whether the core was ready (wanted 1) or not ready (wanted 0) at some
  // time in [from, to]; it is not ready from each E0 until ready rises.
  function automatic bit core_ready_somewhere(longint from, longint to, bit wanted);
    foreach (not_ready_start[i]) begin
      if (wanted && not_ready_start[i] <= from && (not_ready_end[i] < 0 || not_ready_end[i] > to)) return 0;
      if (!wanted && not_ready_start[i] <= to && (not_ready_end[i] < 0 || not_ready_end[i] > from)) return 1;
    end
    return wanted;
  endfunction

  // End of the not-ready time around t: 0 when the core was ready, -1 while it still is not.
  function automatic longint core_ready_after(longint t);
    foreach (not_ready_start[i])
      if (not_ready_start[i] <= t && (not_ready_end[i] < 0 || not_ready_end[i] > t)) return not_ready_end[i];
    return 0;
  endfunction

  bit [1:0]  ring_status;
  bit [31:0] ring_data;
  bit        ring_answered;
  longint    ring_request_ps;

  // Ring accesses run in one process; the callers wait on it.
  bit        ring_job_go = 0;
  bit        ring_job_write;
  bit [15:0] ring_job_address;
  bit [31:0] ring_job_value;
  bit        ring_job_quiet;

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] value, bit quiet = 0);
    while (ring_job_go) @(posedge ring_clk);
    ring_job_write = write;
    ring_job_address = address;
    ring_job_value = value;
    ring_job_quiet = quiet;
    ring_job_go = 1;
    while (ring_job_go) @(posedge ring_clk);
  endtask

  initial begin : ring_server
    forever begin
      @(posedge ring_clk);
      if (ring_job_go) begin
        ring_access_checked(ring_job_write, ring_job_address, ring_job_value, ring_job_quiet);
        ring_job_go = 0;
      end
    end
  end

  // One register access over the ring, checked against the model.
  task automatic ring_access_checked(bit write, bit [15:0] address, bit [31:0] value, bit quiet);
    int        reset_delay;
    bit [31:0] command;
    bit        context_access;
    bit        refused;
    int        qp;
    int        word;
    longint    start;
    longint    wait_cycles;
    bit        aborted_possible;
    string     allowed;

    while (ring_master_busy) @(posedge ring_clk);
    ring_master_busy = 1;
    context_access = address >= 16'h1000 && address < 16'h2000;
    qp = int'(address - 16'h1000) / 4;
    word = int'(address[1:0]);
    refused = !(address == 0 || address == 1 || context_access) || (write && !context_access)
              || (write && context_access && word == 0 && value[0] && (value[31:16] < 64 || value[31:16] > 9216));
    command = {1'b0, write, 2'b00, 6'd0, case_mode ? 6'd0 : 6'(stimulus.next()), address};

    // open the window before the edge that takes the first beat
    @(negedge ring_clk);
    while (!ring_rst_n || !ring_rst_previous) @(negedge ring_clk);
    ring_done = 0;
    ring_lost = 0;
    ring_print = case_mode && !quiet;
    start = now_ps() + RING_HALF_PS;
    ring_request_ps = start;
    if (context_access && !refused) begin
      if (write) board.begin_write(qp, word, value, start);
      else board.begin_read(qp, word, start);
    end
    ring_in_valid = 1;
    ring_in_data = command;
    // The forked task reads its argument when it starts, so pass a copy.
    reset_delay = ring_reset_offset;
    ring_reset_offset = -1;
    if (reset_delay >= 0) begin
      fork
        scheduled_ring_reset(reset_delay);
      join_none
    end
    @(negedge ring_clk);
    ring_in_data = (write || case_mode) ? value : 32'(stimulus.next());
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = case_mode ? 32'h0 : 32'(stimulus.next());

    wait_cycles = 0;
    while (!ring_done && !ring_lost && wait_cycles < 1500) begin
      @(posedge ring_clk);
      wait_cycles++;
    end
    ring_answered = ring_done;
    ring_status = ring_response_command[29:28];
    ring_data = ring_response_data;
    ring_master_busy = 0;

    // give up an access ended by a ring reset
    if (!ring_done) begin
      if (!ring_lost) begin
        report_error($sformatf("ring: no response to %s of %h in 1500 ring cycles", write ? "write" : "read", address));
        end_run();
      end
      if (context_access && !refused) begin
        if (write) board.end_write(qp, 0);
        else board.lose_read();
      end
      ring_answered = 0;
      return;
    end

    // check the response frame
    if (ring_response_command[15:0] != address || ring_response_command[21:16] != command[21:16]
        || ring_response_command[27:22] != 0 || ring_response_command[30] != write || !ring_response_command[31])
      report_error($sformatf("ring: response command %h does not answer request %h", ring_response_command, command));
    aborted_possible = context_access && last_e0_ps >= start - 4 * 2 * RING_HALF_PS && last_e0_ps <= ring_response_ps;

    if (refused) begin
      if (ring_status != 1) report_error($sformatf("ring: %s of %h answered with status %0d, expected 1 (refused)",
                                                   write ? "write" : "read", address, ring_status));
      if (ring_data != 0)
        report_error($sformatf("ring: refused %s of %h returned data %h, not 0", write ? "write" : "read", address, ring_data));
      return;
    end

    if (address == 0) begin
      if (ring_status != 0 || ring_data != ID_VALUE)
        report_error($sformatf("ring: ID read gave status %0d data %h", ring_status, ring_data));
      return;
    end

    if (address == 1) begin
      if (ring_status != 0) report_error($sformatf("ring: STATUS read gave status %0d", ring_status));
      if (lanes == 0) begin
        lanes = int'(ring_data[11:8]);
        if (lanes < 3 || lanes > 10) report_error($sformatf("ring: STATUS reports %0d lanes, outside 3 to 10", lanes));
        if (lanes != LANES) report_error($sformatf("ring: STATUS reports %0d lanes, the block was built with LANES %0d", lanes, LANES));
      end else if (int'(ring_data[11:8]) != lanes) begin
        report_error($sformatf("ring: STATUS lanes changed from %0d to %0d", lanes, ring_data[11:8]));
      end
      if (!core_ready_somewhere(start - 3 * 2 * RING_HALF_PS, ring_response_ps, ring_data[0]))
        report_error($sformatf("ring: STATUS core ready %0d does not match the core's state during the access", ring_data[0]));
      return;
    end

    // check a context word
    if (ring_status == 2 && aborted_possible) begin
      if (ring_data != 0)
        report_error($sformatf("ring: aborted %s of %h returned data %h, not 0", write ? "write" : "read", address, ring_data));
      if (write) board.end_write(qp, 0);
      else board.lose_read();
      return;
    end
    if (ring_status != 0) begin
      report_error($sformatf("ring: context %s of %h answered with status %0d", write ? "write" : "read", address, ring_status));
      if (write) board.drop_write(qp);
      else board.lose_read();
      return;
    end
    if (core_ready_after(start) != 0 && (core_ready_after(start) < 0 || ring_response_ps < core_ready_after(start)))
      report_error("ring: context access answered before the core was ready");
    if (write) begin
      if (word == 0) qp_mulpdu[qp] = int'(value[31:16]);
      if (ring_data != value) report_error($sformatf("ring: write response of %h carries %h, not the written %h", address, ring_data, value));
      // A write that enters after E0 is held until the clear ends, so with
      // status 0 it has landed after the clear.
      board.end_write(qp, !aborted_possible || last_e0_ps < start);
    end else begin
      if (!board.end_read(qp, ring_data, allowed))
        report_error($sformatf("ring: read of qp %0d word %0d gave %h, expected one of%s", qp, word, ring_data, allowed));
    end
  endtask

  // A frame that the node must forward; waits until it has left.
  task automatic ring_forward(bit [31:0] command, bit [31:0] data, bit beside = 0);
    int forwards_before;
    int limit;
    longint start;
    while (ring_master_busy && !beside) @(posedge ring_clk);
    if (!beside) ring_master_busy = 1;
    forwards_before = forwards_done;
    ring_frame(command, data, start);
    limit = 0;
    while (forwards_done == forwards_before && limit < 20) begin
      @(posedge ring_clk);
      limit++;
    end
    if (forwards_done == forwards_before) report_error($sformatf("ring: frame %h was not forwarded", command));
    if (!beside) ring_master_busy = 0;
  endtask

  task automatic context_write(int qp, int word, bit [31:0] value);
    ring_access(1, 16'h1000 + 16'(4 * qp + word), value);
  endtask

  task automatic context_read(int qp, int word);
    ring_access(0, 16'h1000 + 16'(4 * qp + word), 0);
  endtask

  task automatic configure_qp(int qp, bit enable, bit port, int mulpdu);
    context_write(qp, 0, {16'(mulpdu), 14'(stimulus.next()), port, enable});
  endtask

  task automatic pulse_ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  // stimulus

  request_maker maker;

  function automatic request_t make_request(int opcode, int qp, int count, longint total);
    return maker.make(opcode, qp, count, total);
  endfunction

  function automatic void push_request(request_t request, int last_at = -1, int extra = 0, bit [7:0] mark = 0);
    maker.beats(request, last_at, extra, mark, 0, wr_queue);
  endfunction

  function automatic void push_rr(int qp, longint length, bit [7:0] mark = 0);
    rr_queue.push_back(maker.read_response(qp, length, mark));
  endfunction

  // traffic generator settings
  int        qp_mulpdu [int];
  bit        generating = 0;
  int        traffic_qps [$];
  int        traffic_min_bytes = 4096;
  int        traffic_max_bytes = 16384;
  int        traffic_max_segments = 60;
  int        traffic_min_sges = 1;
  int        traffic_max_sges = 8;
  int        traffic_write_percent = 40;
  int        traffic_solicited_percent = 10;
  int        traffic_rr_percent = 10;
  int        traffic_rr_max_bytes = 16384;
  int        traffic_zero_percent = 0;
  int        traffic_error_percent = 0;
  int        traffic_wr_depth = 6;
  int        traffic_rr_depth = 2;
  int        traffic_port_limit [2] = '{1000, 1000};

  function automatic int waiting_on_port(int port);
    int total;
    total = 0;
    foreach (traffic_qps[i]) total += board.waiting(traffic_qps[i], port);
    return total;
  endfunction

  // Hold back a QP whose port has its limit of messages waiting. The runs
  // that set a limit put QP q on port q % 2.
  function automatic bit port_at_limit(int qp);
    int port;
    port = qp % 2;
    return traffic_port_limit[port] < 1000 && waiting_on_port(port) >= traffic_port_limit[port];
  endfunction

  function automatic void push_malformed(int qp);
    request_t request;
    case (stimulus.range(0, 4))
      0: push_request(make_request(stimulus.range(0, 2), qp, stimulus.range(9, 15), 64), -1, stimulus.range(0, 3));
      1: begin
        request = make_request(stimulus.range(0, 2), qp, stimulus.range(1, 8), 600);
        push_request(request, stimulus.range(0, (int'(request.sge_count) + 3) / 4 - 1));
      end
      2: push_request(make_request(stimulus.range(0, 2), qp, stimulus.range(0, 8), 600), 100, 0);
      3: push_request(make_request(stimulus.range(3, 15), qp, stimulus.range(0, 8), 600));
      default: begin
        request = make_request(stimulus.range(0, 2), qp, stimulus.range(1, 8), 600);
        request.length[stimulus.range(0, int'(request.sge_count) - 1)] = 0;
        push_request(request);
      end
    endcase
  endfunction

  // Keep a random message within about traffic_max_segments segments at its QP's MULPDU.
  function automatic longint segment_budget(int qp);
    if (!qp_mulpdu.exists(qp) || qp_mulpdu[qp] < 64) return traffic_max_segments * 46;
    return traffic_max_segments * longint'(qp_mulpdu[qp] - 18);
  endfunction

  function automatic void generate_one();
    int qp;
    int opcode;
    int count;
    longint total;
    qp = traffic_qps[stimulus.range(0, traffic_qps.size() - 1)];
    if (port_at_limit(qp)) return;
    if (stimulus.chance(traffic_error_percent)) begin
      push_malformed(qp);
      return;
    end
    opcode = stimulus.chance(traffic_write_percent) ? 2 : (stimulus.chance(traffic_solicited_percent) ? 1 : 0);
    if (stimulus.chance(traffic_zero_percent)) begin
      push_request(make_request(opcode, qp, 0, 0));
      return;
    end
    count = stimulus.range(traffic_min_sges, traffic_max_sges);
    total = longint'(stimulus.range(traffic_min_bytes, traffic_max_bytes));
    if (total > segment_budget(qp)) total = segment_budget(qp);
    if (total < count) total = count;
    push_request(make_request(opcode, qp, count, total));
  endfunction

  initial begin : traffic_generator
    int qp;
    forever begin
      @(posedge core_clk);
      if (!generating || traffic_qps.size() == 0) continue;
      if (wr_queue.size() < traffic_wr_depth) generate_one();
      if (traffic_rr_percent > 0 && rr_queue.size() < traffic_rr_depth && stimulus.chance(traffic_rr_percent)) begin
        qp = traffic_qps[stimulus.range(0, traffic_qps.size() - 1)];
        if (!port_at_limit(qp))
          push_rr(qp, stimulus.chance(traffic_zero_percent) ? 0 : longint'(stimulus.range(1, int'(traffic_rr_max_bytes < segment_budget(qp)
                                                                                                  ? traffic_rr_max_bytes : segment_budget(qp)))));
      end
    end
  end

  // common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_ready_body(int limit);
    int waited;
    waited = 0;
    while ((core_hold || !core_rst_n) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (core_hold) report_error("core never became ready after reset");
    @(posedge core_clk);
  endtask

  task automatic inputs_sent_body(int limit);
    int waited;
    waited = 0;
    while ((wr_queue.size() > 0 || rr_queue.size() > 0 || wr_presenting || rr_presenting) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) report_error("watchdog: work requests or read responses not taken");
  endtask

  // Wait until every accepted message has completed, then check the model.
  task automatic drained_body(int limit);
    int waited;
    string missing;
    inputs_sent_body(limit);
    waited = 0;
    while (outstanding > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (cycle - last_output_cycle > 20000) begin
        report_error($sformatf("watchdog: %0d messages outstanding and no output for 20000 cycles", outstanding));
        end_run();
      end
    end
    if (outstanding > 0) report_error($sformatf("watchdog: %0d messages still outstanding", outstanding));
    wait_cycles(4);
    missing = board.undelivered();
    if (missing != "") report_error($sformatf("messages accepted but not fully delivered on qp%s", missing));
    if (desc0_valid || desc1_valid || cpl_valid) report_error("an output is valid with nothing left to deliver");
  endtask

  // Waits on the core run in one process; the callers block on it.
  bit core_job_go = 0;
  int core_job_kind;
  int core_job_limit;

  task automatic core_job(int kind, int limit);
    while (core_job_go) @(posedge core_clk);
    core_job_kind = kind;
    core_job_limit = limit;
    core_job_go = 1;
    while (core_job_go) @(posedge core_clk);
  endtask

  initial begin : core_server
    forever begin
      @(posedge core_clk);
      if (core_job_go) begin
        case (core_job_kind)
          0: core_ready_body(core_job_limit);
          1: inputs_sent_body(core_job_limit);
          default: drained_body(core_job_limit);
        endcase
        core_job_go = 0;
      end
    end
  end

  task automatic wait_core_ready(int limit = 1000);
    core_job(0, limit);
  endtask

  task automatic wait_inputs_sent(int limit = 50000);
    core_job(1, limit);
  endtask

  task automatic wait_drained(int limit = 100000);
    core_job(2, limit);
  endtask

  // directed checks

  function automatic int descriptors_of(bit [31:0] id);
    return id_descriptors.exists(id) ? id_descriptors[id] : 0;
  endfunction

  function automatic int completions_of(bit [31:0] id);
    return id_completions.exists(id) ? id_completions[id] : 0;
  endfunction

  function automatic int segments_of(longint bytes, int mulpdu, bit is_tagged);
    longint room;
    room = longint'(mulpdu - (is_tagged ? 14 : 18));
    return bytes == 0 ? 1 : int'((bytes + room - 1) / room);
  endfunction

  // Segments of a work request, cut by the model, since a window of four SGEs
  // can end a segment short of the payload limit.
  function automatic int segments_of_request(request_t request, int mulpdu);
    message_t m;
    bit [511:0] word;
    int count;
    m = '0;
    m.opcode = request.opcode;
    m.sge_count = request.sge_count;
    m.mulpdu = 16'(mulpdu);
    for (int k = 0; k < 8; k++) begin
      m.address[k] = request.address[k];
      m.length[k] = {8'h0, request.length[k]};
    end
    count = 0;
    while (!m.cut_done && count < 100000) begin
      word = cut_segment(m);
      count++;
    end
    return count;
  endfunction

  function automatic rr_beat_t last_rr();
    return rr_queue[rr_queue.size() - 1];
  endfunction

  // Expect one completion with the status and no descriptor.
  task automatic expect_refused(string name, bit [31:0] id, int qp, int opcode, int status, bit quiet = 0);
    bit [63:0] word;
    word = {14'h0, 4'(status), 4'(opcode), 10'(qp), id};
    if (descriptors_of(id) != 0)
      report_error($sformatf("%s: %0d descriptors sent, expected none", name, descriptors_of(id)));
    if (completions_of(id) != 1)
      report_error($sformatf("%s: %0d completions, expected one with status %0d", name, completions_of(id), status));
    else if (id_completion[id] != word)
      report_error($sformatf("%s: completion %s, expected %s", name, describe_completion(id_completion[id]), describe_completion(word)));
    else if (!quiet)
      phase($sformatf("%s: one completion with status %0d and no descriptor", name, status));
  endtask

  // Expect every segment on one port, then one completion with status 0.
  task automatic expect_delivered(string name, bit [31:0] id, int port, int segments, bit quiet = 0);
    bit good;
    bit [1:0] ports;
    good = 1;
    ports = descriptors_of(id) > 0 ? id_ports[id] : 2'b00;
    if (descriptors_of(id) != segments || ports != 2'(1 << port)) begin
      report_error($sformatf("%s: %0d descriptors on ports %b, expected %0d on desc%0d", name, descriptors_of(id),
                             ports, segments, port));
      good = 0;
    end
    if (completions_of(id) != 1 || id_completion[id][49:46] != 0) begin
      report_error($sformatf("%s: %0d completions, expected one with status 0%s", name, completions_of(id),
                             completions_of(id) > 0 ? {", got ", describe_completion(id_completion[id])} : ""));
      good = 0;
    end else if (descriptors_of(id) > 0 && id_completion_cycle[id] <= id_last_descriptor_cycle[id]) begin
      report_error($sformatf("%s: completion on cycle %0d, not after the last descriptor on cycle %0d", name,
                             id_completion_cycle[id], id_last_descriptor_cycle[id]));
      good = 0;
    end
    if (good && !quiet) phase($sformatf("%s: %0d descriptors on desc%0d, then its completion", name, segments, port));
  endtask

  // Expect the read response's STag, tagged offset and address in its first descriptor.
  task automatic expect_read_fields(string name, rr_beat_t beat);
    bit [511:0] word;
    if (descriptors_of(beat.data[63:32]) == 0) return;
    word = id_first_descriptor[beat.data[63:32]];
    if (word[95:64] != beat.data[95:64] || word[159:96] != beat.data[159:96] || word[255:192] != beat.data[223:160])
      report_error($sformatf("%s: first descriptor %s does not carry STag %h, tagged offset %h and address %h", name,
                             describe_descriptor(word), beat.data[95:64], beat.data[159:96], beat.data[223:160]));
  endtask

  task automatic read_id_status();
    ring_access(0, 16'h0000, 0, 1);
    ring_access(0, 16'h0001, 0, 1);
  endtask

  task automatic start_up(int core_low = 24, int ring_low = 6);
    core_reset_left = core_low;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    fork
      begin
        repeat (ring_low) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join_none
    phase("power-up reset");
    wait_cycles(core_low + 2);
    wait_core_ready();
    while (!ring_rst_n) @(posedge core_clk);
    read_id_status();
    phase($sformatf("STATUS reports %0d lanes", lanes));
  endtask

  task automatic enable_qps(int qps [$], int mulpdu);
    foreach (qps[i]) configure_qp(qps[i], 1, 1'(qps[i] % 2), mulpdu);
  endtask

  task automatic core_reset(int length);
    core_reset_length = length;
    core_reset_left = length;
    wait_cycles(2);
  endtask

  function automatic void set_ready_all(int mode, int percent = 100);
    for (int k = 0; k < 3; k++) begin
      ready_mode[k] = mode;
      ready_percent[k] = percent;
    end
  endfunction

  // runs

  task automatic run_workload();
    int qps [$];
    longint count_start;
    longint cycle_start;
    longint start_ps;
    real rate;
    start_up();
    phase("enable 64 QPs on alternate ports at MULPDU 1448");
    for (int i = 0; i < 64; i++) qps.push_back((i * 37 + 5) % 1024);
    foreach (qps[i]) configure_qp(qps[i], 1, 1'(i % 2), 1448);
    traffic_qps = qps;
    traffic_min_bytes = 4096;
    traffic_max_bytes = 16384;
    traffic_min_sges = 1;
    traffic_max_sges = 8;
    traffic_write_percent = 40;
    traffic_rr_percent = 12;
    traffic_rr_max_bytes = 16384;
    phase("sends, RDMA writes and read responses, both ports ready");
    generating = 1;
    wait_cycles(1500);
    count_start = descriptors_total;
    cycle_start = cycle;
    start_ps = now_ps();
    wait_cycles(8000);
    rate = real'(descriptors_total - count_start) * 1000.0 / real'(cycle - cycle_start);
    $display("FIGURE workload_start_ns %0.1f", real'(start_ps) / 1000.0);
    $display("FIGURE workload_end_ns %0.1f", real'(now_ps()) / 1000.0);
    generating = 0;
    phase($sformatf("%0d descriptors in %0d cycles, %0.1f per 1000 cycles, %0.1f%% of %0d lanes",
                    descriptors_total - count_start, cycle - cycle_start, rate, rate * 0.8 / real'(lanes), lanes));
    phase("drain");
    wait_drained();
    $display("FIGURE descriptors_per_kcycle %0.1f", rate);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic run_latency();
    int qps [$];
    int a;
    int b;
    start_up();
    for (int qp = 0; qp < 8; qp++) qps.push_back(qp);
    enable_qps(qps, 1448);
    latency_on = 1;
    latency_worst = -1;

    phase("back-to-back two-beat sends on both ports");
    for (int pair = 0; pair < 60; pair++) begin
      a = stimulus.range(0, 7);
      b = (pair % 3 == 0) ? (a + 2) % 8 : (a + 1) % 8;
      push_request(make_request(stimulus.range(0, 1), a, stimulus.range(1, 4), longint'(stimulus.range(16, 2800))));
      push_request(make_request(stimulus.range(0, 1), b, stimulus.range(1, 4), longint'(stimulus.range(16, 2800))));
      wait_drained(2000);
      wait_cycles(stimulus.range(0, 6));
    end

    phase("three-beat work requests and zero-length sends");
    for (int i = 0; i < 16; i++) begin
      push_request(make_request(stimulus.range(0, 2), stimulus.range(0, 7), stimulus.range(5, 8), longint'(stimulus.range(64, 6000))));
      wait_drained(2000);
      push_request(make_request(stimulus.range(0, 2), stimulus.range(0, 7), 0, 0));
      wait_drained(2000);
    end

    phase("read responses");
    for (int i = 0; i < 16; i++) begin
      push_rr(stimulus.range(0, 7), longint'(stimulus.range(0, 5000)));
      wait_drained(2000);
    end
    latency_on = 0;
    phase($sformatf("%0d messages measured, worst first-descriptor latency %0d cycles", latency_count, latency_worst));
    $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  task automatic run_single_sge();
    int qps [$];
    longint count_start;
    longint cycle_start;
    int next;
    real rate;
    start_up();
    for (int qp = 0; qp < 64; qp++) qps.push_back(qp * 5);
    enable_qps(qps, 1448);

    // Rotate over 64 QPs so that no message waits behind one of its own QP.
    phase("4 KiB one-SGE sends at MULPDU 1448");
    next = 0;
    for (int step = 0; step < 4800; step++) begin
      if (wr_queue.size() < 6) begin
        push_request(make_request(step % 5 == 0 ? 1 : 0, qps[next], 1, 64'd4096));
        next = (next + 1) % qps.size();
      end
      if (step == 800) begin
        count_start = descriptors_total;
        cycle_start = cycle;
      end
      @(posedge core_clk);
    end
    rate = real'(descriptors_total - count_start) * 1000.0 / real'(cycle - cycle_start);
    phase($sformatf("%0.1f descriptors per 1000 cycles, %0.1f%% of one per cycle per 8 lanes with %0d lanes",
                    rate, rate * 0.8 / real'(lanes), lanes));
    if (rate * 0.8 / real'(lanes) < 95.0) report_error("4 KiB one-SGE sends stay below 95% of the lanes' rate");
    wait_drained();
  endtask

  // short messages for the context run
  function automatic void push_short(int qp);
    case (stimulus.range(0, 3))
      0: push_request(make_request(stimulus.range(0, 1), qp, 0, 0));
      1: push_request(make_request(stimulus.range(0, 1), qp, stimulus.range(1, 4), longint'(stimulus.range(4, 700))));
      2: push_request(make_request(2, qp, stimulus.range(1, 4), longint'(stimulus.range(4, 700))));
      default: push_request(make_request(stimulus.range(0, 1), qp, 1, longint'(stimulus.range(1, 90))));
    endcase
  endfunction

  bit stream_on = 0;
  int stream_qps [$];

  initial begin : short_stream
    forever begin
      @(posedge core_clk);
      if (!stream_on || stream_qps.size() == 0) continue;
      if (wr_queue.size() < 3) push_short(stream_qps[stimulus.range(0, stream_qps.size() - 1)]);
      if (rr_queue.size() < 1 && stimulus.chance(20)) push_rr(stream_qps[stimulus.range(0, stream_qps.size() - 1)], longint'(stimulus.range(0, 300)));
    end
  end

  task automatic run_context();
    int qps [$];
    int bank [$];
    bit [31:0] value;
    request_t first_send;
    request_t second_send;
    request_t long_write;
    rr_beat_t moved_read;
    int waited;
    start_up();
    qps = {0, 4, 8, 1, 5, 12};
    enable_qps(qps, 1448);
    context_write(0, 1, 32'hffff_fff0);
    context_write(4, 1, 32'h8000_0000);

    phase("back-to-back requests to one QP");
    for (int i = 0; i < 48; i++) begin
      push_short(0);
      if (i % 4 == 0) push_rr(0, longint'(stimulus.range(0, 300)));
    end
    wait_drained();
    context_read(0, 1);

    phase("back-to-back requests to QPs 0, 4 and 8 of one context bank");
    bank = {0, 4, 8};
    for (int i = 0; i < 90; i++) begin
      if (i % 2 == 0) push_request(make_request(stimulus.range(0, 1), bank[i % 3], 0, 0));
      else push_short(bank[i % 3]);
      if (i % 3 == 1) push_rr(bank[(i + 1) % 3], longint'(stimulus.range(0, 200)));
    end
    wait_drained();
    foreach (bank[i]) context_read(bank[i], 1);

    phase("ring writes and reads between requests to one bank and to QP 5");
    stream_qps = {0, 4, 8, 5};
    stream_on = 1;
    for (int round = 0; round < 3; round++) begin
      context_write(0, 1, 32'hffff_fff0 + 32'(stimulus.range(0, 8)));
      context_read(0, 1);
      configure_qp(4, 1, 0, 512 + 64 * round);
      configure_qp(8, 0, 0, 1448);
      configure_qp(5, 0, 1, 1448);
      context_read(5, 0);
      context_read(0, 1);
      configure_qp(8, 1, 1, 64);
      configure_qp(5, 1, 1, 9216);
      configure_qp(4, 1, 1, 1448);
      value = stimulus.next();
      context_write(0, 2, value);
      context_write(0, 3, ~value);
      context_read(0, 2);
      context_read(0, 3);
      context_write(8, 1, 32'(stimulus.next()));
      context_read(4, 1);
      context_read(8, 1);
      context_read(5, 1);
      configure_qp(4, 1, 0, 1448);
      configure_qp(8, 1, 0, 1448);
      configure_qp(5, 1, 1, 1448);
    end
    stream_on = 0;
    wait_drained();
    foreach (stream_qps[i])
      for (int word = 0; word < 4; word++) context_read(stream_qps[i], word);

    phase("a work request and a read response of one QP on one edge");
    for (int i = 0; i < 24; i++) begin
      wait_inputs_sent();
      @(posedge core_clk);
      if (i % 2 == 0) push_request(make_request(stimulus.range(0, 2), qps[i % 6], 0, 0));
      else push_request(make_request(stimulus.range(0, 2), qps[i % 6], 1, longint'(stimulus.range(1, 2000))), -1, 0);
      push_rr(qps[i % 6], longint'(stimulus.range(0, 2000)));
      wait_cycles(3);
    end
    wait_drained();
    phase($sformatf("%0d edges took a work request and a read response of one QP", same_edge_pairs));
    foreach (qps[i]) context_read(qps[i], 1);

    phase("QP 5 moved from stalled desc0 to desc1 between two sends");
    configure_qp(5, 1, 0, 1448);
    ready_mode[0] = 2;
    first_send = make_request(0, 5, 1, 256);
    push_request(first_send);
    wait_inputs_sent();
    configure_qp(5, 1, 1, 1448);
    second_send = make_request(0, 5, 1, 256);
    push_request(second_send);
    wait_cycles(200);
    expect_delivered("second send on desc1 while desc0 is stalled", second_send.wr_id, 1, 1);
    ready_mode[0] = 0;
    wait_drained();
    expect_delivered("first send on desc0 once desc0_ready is high", first_send.wr_id, 0, 1);
    if (descriptors_of(first_send.wr_id) > 0 && descriptors_of(second_send.wr_id) > 0) begin
      if (id_first_descriptor[second_send.wr_id][127:96] != id_first_descriptor[first_send.wr_id][127:96] + 32'd1)
        report_error($sformatf("the send after the port move carries MSN %h, the one before it %h",
                               id_first_descriptor[second_send.wr_id][127:96], id_first_descriptor[first_send.wr_id][127:96]));
      else
        phase($sformatf("the sends carry MSN %0d and %0d", id_first_descriptor[first_send.wr_id][127:96],
                        id_first_descriptor[second_send.wr_id][127:96]));
    end

    phase("QP 2 moved to desc1 behind a long write of QP 3, then desc1 stalled on a read response");
    configure_qp(2, 1, 0, 1448);
    configure_qp(3, 1, 0, 1448);
    long_write = make_request(2, 3, 8, 32768);
    for (int k = 0; k < 8; k++) long_write.length[k] = 24'd4096;
    push_request(long_write);
    second_send = make_request(0, 2, 1, 4096);
    push_request(second_send);
    wait_inputs_sent();
    configure_qp(2, 1, 1, 1448);
    ready_mode[1] = 2;
    push_rr(2, 4096);
    moved_read = last_rr();
    waited = 0;
    while (!(desc1_valid && desc1_data[191:160] == moved_read.data[63:32]) && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 500) report_error("the read response of QP 2 never became valid on desc1");
    wait_cycles(2000);
    expect_delivered("RDMA write of QP 3 while desc1 is stalled", long_write.wr_id, 0, segments_of(32768, 1448, 1));
    expect_delivered("send of QP 2 while desc1 is stalled", second_send.wr_id, 0, segments_of(4096, 1448, 0));
    ready_mode[1] = 0;
    wait_drained();
    expect_delivered("read response of QP 2 once desc1_ready is high", moved_read.data[63:32], 1, segments_of(4096, 1448, 1));
    expect_read_fields("read response of QP 2", moved_read);
  endtask

  // paced 4 KiB sends, one for each port every paced_period cycles
  bit paced_on = 0;
  int paced_period = 10;
  int paced_qps [2][$];

  initial begin : paced_stream
    int turn [2];
    turn = '{0, 0};
    forever begin
      @(posedge core_clk);
      if (!paced_on || cycle % paced_period != 0) continue;
      for (int port = 0; port < 2; port++)
        if (paced_qps[port].size() > 0) begin
          push_request(make_request(0, paced_qps[port][turn[port] % paced_qps[port].size()], 1, 64'd4096));
          turn[port]++;
        end
    end
  end

  function automatic int open_on(int qps [$]);
    int total;
    total = 0;
    foreach (qps[i]) total += outstanding_qp[qps[i]];
    return total;
  endfunction

  // Wait until nothing has been accepted for quiet cycles.
  task automatic wait_intake_stopped(int quiet, int limit);
    longint count_before;
    int still;
    int waited;
    count_before = accepted_total;
    still = 0;
    waited = 0;
    while (still < quiet && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (accepted_total != count_before) begin
        count_before = accepted_total;
        still = 0;
      end else begin
        still++;
      end
    end
    if (still < quiet) report_error($sformatf("the intake still took messages after %0d cycles", limit));
  endtask

  // Check every message of a list: its segments on its port, then its completion.
  task automatic expect_all_delivered(string name, bit [31:0] ids [$], int ports [$], int segments [$]);
    int errors_before;
    errors_before = error_count;
    foreach (ids[i]) expect_delivered($sformatf("%s, message %0d", name, i), ids[i], ports[i], segments[i], 1);
    if (error_count == errors_before)
      phase($sformatf("%s: all %0d messages delivered whole on their ports, each before its completion", name, ids.size()));
  endtask

  // The sends of QP 10 wait behind its write in the write's lane. The third
  // finds both wait entries taken and moves into the lane's list, which leaves
  // the head of port 0 free for the other QPs.
  task automatic write_with_sends_behind();
    request_t long_write;
    request_t sends [$];
    longint other_start [2];
    longint other_end [2];
    longint window_start;
    longint window_end;
    real offered;
    real rate [2];
    int waited;
    int segments;
    phase("1 MiB RDMA write of QP 10 on desc0 and three sends of QP 10 behind it, among paced 4 KiB sends of other QPs");
    paced_qps[0] = {0, 2, 4, 6, 8, 12, 14};
    paced_qps[1] = {1, 3, 5, 7, 9, 11, 13, 15};

    // Stretch the pacing below 8 lanes, as 70 / (LANES - 1) cycles, so that
    // the lanes beside the write are loaded as at 8 lanes.
    paced_period = lanes < 8 ? (70 + lanes - 2) / (lanes - 1) : 10;
    paced_on = 1;
    wait_cycles(400);

    // queue the write and its sends together
    long_write = make_request(2, 10, 4, 64'd1048576);
    for (int k = 0; k < 4; k++) long_write.length[k] = 24'd262144;
    push_request(long_write);
    for (int i = 0; i < 3; i++) begin
      sends.push_back(make_request(i == 1 ? 1 : 0, 10, 1, longint'(stimulus.range(64, 1400))));
      push_request(sends[i]);
    end
    segments = segments_of(1048576, 1448, 1);

    // measure both ports while the write is cut
    waited = 0;
    while (descriptors_of(long_write.wr_id) == 0 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    window_start = cycle;
    other_start[0] = descriptors_port[0] - descriptors_qp[10];
    other_start[1] = descriptors_port[1];
    stall_phase_worst = 0;
    wqe_open_peak = 0;
    wr_ready_low_worst = 0;
    waited = 0;
    while (descriptors_of(long_write.wr_id) < segments && waited < 12 * segments) begin
      @(posedge core_clk);
      waited++;
    end
    window_end = cycle;
    other_end[0] = descriptors_port[0] - descriptors_qp[10];
    other_end[1] = descriptors_port[1];
    paced_on = 0;

    // Each port is offered 3 segments every paced_period cycles. The LANES - 1
    // lanes left beside the write cut that many segments in 8 cycles, so
    // both ports must keep up.
    offered = 3.0 / real'(paced_period);
    phase($sformatf("each port offered %0.3f descriptors per cycle of other QPs, %0d lanes beside the write cut %0.3f",
                    offered, lanes - 1, real'(lanes - 1) / 8.0));
    if (2.0 * offered > real'(lanes - 1) / 8.0) report_error("bench: the paced sends need more than the lanes beside the write");
    for (int port = 0; port < 2; port++) begin
      rate[port] = real'(other_end[port] - other_start[port]) / real'(window_end - window_start);
      phase($sformatf("desc%0d carried %0.3f descriptors per cycle of other QPs while the write was cut (at least %0.3f wanted)",
                      port, rate[port], 0.95 * offered));
      if (rate[port] < 0.95 * offered)
        report_error($sformatf("desc%0d fell to %0.3f descriptors per cycle of other QPs behind the write of QP 10, below 95%% of the %0.3f offered",
                               port, rate[port], offered));
    end
    phase($sformatf("the write took %0d cycles; at most %0d work requests open, wr_ready low at most %0d cycles with a beat waiting",
                    window_end - window_start, wqe_open_peak, wr_ready_low_worst));
    if (wr_ready_low_worst > SHORT_STALL)
      report_error($sformatf("wr_ready low for %0d cycles with a beat waiting while the write was cut and no store was full",
                             wr_ready_low_worst));
    if (wqe_open_peak > WQE_SLOTS) report_error("bench: the paced sends filled the WQE store");
    wait_drained();

    // check order on QP 10
    expect_delivered("1 MiB write of QP 10", long_write.wr_id, 0, segments);
    foreach (sends[i]) begin
      expect_delivered($sformatf("send %0d of QP 10", i + 1), sends[i].wr_id, 0, 1);
      if (descriptors_of(sends[i].wr_id) == 0 || descriptors_of(long_write.wr_id) == 0) continue;
      if (id_first_descriptor_cycle[sends[i].wr_id] <= id_last_descriptor_cycle[i == 0 ? long_write.wr_id : sends[i - 1].wr_id])
        report_error($sformatf("send %0d of QP 10 left on cycle %0d, before the message accepted ahead of it had finished",
                               i + 1, id_first_descriptor_cycle[sends[i].wr_id]));
      if (completions_of(sends[i].wr_id) > 0 && completions_of(i == 0 ? long_write.wr_id : sends[i - 1].wr_id) > 0
          && id_completion_cycle[sends[i].wr_id] <= id_completion_cycle[i == 0 ? long_write.wr_id : sends[i - 1].wr_id])
        report_error($sformatf("the completion of send %0d of QP 10 came before that of the message ahead of it", i + 1));
    end
    if (descriptors_of(sends[2].wr_id) > 0)
      phase($sformatf("QP 10: write done on cycle %0d, its sends on cycles %0d, %0d and %0d", id_last_descriptor_cycle[long_write.wr_id],
                      id_first_descriptor_cycle[sends[0].wr_id], id_first_descriptor_cycle[sends[1].wr_id],
                      id_first_descriptor_cycle[sends[2].wr_id]));
  endtask

  // Stall desc1 while port-1 messages of several segments fill one store, with
  // a short message for port 0 after every two of them: two-beat work
  // requests, or read responses when reads is set.
  task automatic fill_store(bit reads);
    string     name;
    int        store;
    int        expected;
    int        port;
    int        qp;
    longint    bytes;
    request_t  request;
    bit [31:0] ids [$];
    int        ports [$];
    int        segments [$];
    bit [31:0] late_id;
    string     late_name;
    int        port0_qps [$];
    int        port1_qps [$];
    longint    run_start;
    longint    run_count;
    longint    best_length;
    longint    best_count;
    longint    descriptors_before;
    int        waited;
    int        open_count;
    int        other_open;
    longint    accepted_before;
    bit        own_ready;

    name = reads ? "read responses" : "two-beat work requests";
    store = reads ? RR_SLOTS : WQE_SLOTS;
    expected = reads ? RR_SLOTS + (lanes - 1) + 4 : WQE_SLOTS + 2;
    port0_qps = {0};
    port1_qps = {1, 3, 5, 7, 9, 11, 13, 15};

    // Give port 1 a QP for each of its LANES - 1 lanes, because the messages
    // of a QP on one port are cut one at a time. A count that is a multiple
    // of 3 would leave some of them without messages in the stream below.
    for (int qp = 17; port1_qps.size() < lanes - 1 || port1_qps.size() % 3 == 0; qp += 2) begin
      configure_qp(qp, 1, 1, 1448);
      port1_qps.push_back(qp);
    end
    phase($sformatf("desc1 stalled while %s of several segments for port 1 fill the %0d slots of their store, short messages of QP 0 for port 0 between them",
                    name, store));
    ready_mode[1] = 2;
    accepted_before = accepted_total;

    // queue the stream
    for (int i = 0; i < (reads ? 250 : 440); i++) begin
      port = i % 3 == 2 ? 0 : 1;
      qp = port == 1 ? port1_qps[i % port1_qps.size()] : port0_qps[0];
      bytes = port == 1 ? longint'(stimulus.range(4400, 5600)) : longint'(stimulus.range(1, 1400));
      if (reads) begin
        push_rr(qp, bytes);
        ids.push_back(last_rr().data[63:32]);
        segments.push_back(segments_of(bytes, 1448, 1));
      end else begin
        request = make_request(stimulus.range(0, 2), qp, port == 1 ? 2 : 1, bytes);
        push_request(request);
        ids.push_back(request.wr_id);
        segments.push_back(segments_of_request(request, 1448));
      end
      ports.push_back(port);
    end

    // Take the port-0 rate over the longest stretch in which QP 0 has a
    // message waiting behind the one being cut. At most two of its open
    // messages lack a slot and one is being cut, so six open ones keep its
    // lane fed.
    run_start = -1;
    run_count = 0;
    best_length = 0;
    best_count = 0;
    stall_phase_worst = 0;
    waited = 0;
    while (waited < 20000) begin
      descriptors_before = descriptors_port[0];
      @(posedge core_clk);
      waited++;
      if (open_on(port0_qps) >= 6) begin
        if (run_start < 0) begin
          run_start = cycle;
          run_count = 0;
        end
        run_count += descriptors_port[0] - descriptors_before;
        if (cycle - run_start + 1 > best_length) begin
          best_length = cycle - run_start + 1;
          best_count = run_count;
        end
      end else begin
        run_start = -1;
      end
      if (waited > 400 && open_on(port0_qps) <= 2 && cycle - last_output_cycle > 100) break;
    end
    wait_intake_stopped(300, 3000);

    // check the held counts
    open_count = reads ? rr_open : wqe_open;
    other_open = reads ? wqe_open : rr_open;
    own_ready = reads ? rr_ready : wr_ready;
    phase($sformatf("the intake stopped on cycle %0d after %0d messages with %0d %s accepted and not fully cut (%0d expected), wr_ready %0d, rr_ready %0d",
                    cycle, accepted_total - accepted_before, open_count, name, expected, wr_ready, rr_ready));
    if (open_count != expected)
      report_error($sformatf("desc1 stalled: the intake stopped with %0d %s accepted and not fully cut, expected %0d",
                             open_count, name, expected));
    if (other_open != 0) report_error($sformatf("bench: %0d messages of the other kind still open", other_open));
    if (own_ready) report_error($sformatf("the ready of the %s stays high with all %0d slots taken", name, store));
    if (best_length < 400) report_error($sformatf("bench: QP 0 had messages waiting for only %0d cycles", best_length));
    phase($sformatf("desc0 carried %0d descriptors in %0d cycles with messages of QP 0 waiting (at least one every 8 cycles wanted)",
                    best_count, best_length));
    if (best_count < best_length / 8 - 1)
      report_error($sformatf("desc0 carried %0d descriptors in %0d cycles while desc1 was stalled, fewer than one every 8 cycles",
                             best_count, best_length));

    // Offer port 0 a message of the other kind. It must wait behind the
    // message that has no slot, whichever port that one is for.
    if (reads) begin
      request = make_request(0, 0, 1, 500);
      push_request(request);
      late_id = request.wr_id;
      late_name = "send";
    end else begin
      push_rr(0, 500);
      late_id = last_rr().data[63:32];
      late_name = "read response";
    end
    wait_cycles(300);
    if (descriptors_of(late_id) != 0)
      report_error($sformatf("a %s for port 0 offered after the stop was cut before desc1 resumed", late_name));
    else
      phase($sformatf("a %s for port 0 offered after the stop waits: no descriptor in 300 cycles", late_name));
    ids.push_back(late_id);
    ports.push_back(0);
    segments.push_back(1);

    // release and check everything
    ready_mode[1] = 0;
    wait_drained();
    expect_all_delivered($sformatf("%s after desc1 resumed", name), ids, ports, segments);
    phase($sformatf("readies low at most %0d cycles without a full store in this phase", stall_phase_worst));
  endtask

  // Wait for the first descriptor of a message. For a message of one segment
  // the slot has been given back by then.
  task automatic wait_descriptor(bit [31:0] id, string name, int limit = 2000);
    int waited;
    waited = 0;
    while (descriptors_of(id) == 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (descriptors_of(id) == 0) report_error($sformatf("%s: no descriptor in %0d cycles", name, limit));
  endtask

  // With desc1 stalled, port-1 work requests hold the low WQE slots, so the
  // messages of QP 310 on desc0 take the high ones. In each round desc0 is
  // stalled behind a read response of QP 310 with two more in the lane's wait
  // entries, and two sends of QP 310 move into the lane's list, each followed
  // by idle intake cycles. Each round leaves one more port-1 send in a slot,
  // so the sends of the next round take the next slot up.
  task automatic lane_lists_on_high_slots(int held, int rounds);
    int        fill_qps [$];
    int        lane_qp;
    int        qp;
    longint    cycle_start;
    request_t  request;
    bit [31:0] ids [$];
    int        ports [$];
    int        segments [$];
    bit [31:0] last_id;

    lane_qp = 310;
    for (int k = 0; k < lanes - 1; k++) begin
      fill_qps.push_back(300 + k);
      configure_qp(300 + k, 1, 1, 1448);
    end
    configure_qp(lane_qp, 1, 0, 1448);
    phase($sformatf("desc1 stalled with %0d work requests for port 1 in the low WQE slots, then %0d rounds of QP %0d sends moving into its lane's list on desc0",
                    held, rounds, lane_qp));
    cycle_start = cycle;
    ready_mode[1] = 2;

    // Fill the low slots. The first message of each QP has four segments,
    // so its lane never finishes it while desc1 is stalled.
    for (int i = 0; i < held; i++) begin
      request = make_request(stimulus.range(0, 2), fill_qps[i % fill_qps.size()], stimulus.range(1, 4),
                             i < fill_qps.size() ? 64'd5000 : longint'(stimulus.range(1500, 2800)));
      push_request(request);
      ids.push_back(request.wr_id);
      ports.push_back(1);
      segments.push_back(segments_of_request(request, 1448));
    end
    wait_inputs_sent();
    wait_cycles(40);
    phase($sformatf("%0d work requests open on desc1", wqe_open));

    for (int round = 0; round < rounds; round++) begin
      // stall desc0 with both wait entries taken
      ready_mode[0] = 2;
      push_rr(lane_qp, 5000);
      ids.push_back(last_rr().data[63:32]);
      ports.push_back(0);
      segments.push_back(segments_of(5000, 1448, 1));
      for (int k = 0; k < 2; k++) begin
        push_rr(lane_qp, 0);
        ids.push_back(last_rr().data[63:32]);
        ports.push_back(0);
        segments.push_back(1);
      end
      wait_inputs_sent();
      wait_cycles(2);

      // Move two sends into the lane's list, with idle intake cycles after
      // each. desc0 is released once the second send has moved, and the intake
      // stays idle until the lane has refilled its wait entries from the list
      // and cut both sends.
      for (int k = 0; k < 2; k++) begin
        request = make_request(stimulus.range(0, 2), lane_qp, 0, 0);
        push_request(request);
        ids.push_back(request.wr_id);
        ports.push_back(0);
        segments.push_back(1);
        wait_inputs_sent();
        wait_cycles(k == 0 ? stimulus.range(16, 24) : 8);
      end
      ready_mode[0] = 0;
      wait_descriptor(request.wr_id, $sformatf("round %0d, second send in the lane's list", round));

      // Send two messages straight to the lane, queue a port-1 send behind
      // them and then send one more. The free list hands the port-1 send the
      // slot of the second send that moved, which was the last handle pushed
      // onto port 0's list. A read response follows the port-1 send in its
      // stalled lane's list, and the last direct send is offered while that
      // slot is still the tail of port 0's list.
      for (int k = 0; k < 2; k++) begin
        request = make_request(stimulus.range(0, 2), lane_qp, 0, 0);
        push_request(request);
        ids.push_back(request.wr_id);
        ports.push_back(0);
        segments.push_back(1);
      end
      last_id = request.wr_id;
      qp = fill_qps[round % fill_qps.size()];
      request = make_request(0, qp, 0, 0);
      push_request(request);
      ids.push_back(request.wr_id);
      ports.push_back(1);
      segments.push_back(1);
      wait_inputs_sent();
      push_rr(qp, 0);
      ids.push_back(last_rr().data[63:32]);
      ports.push_back(1);
      segments.push_back(1);
      wait_inputs_sent();
      wait_descriptor(last_id, $sformatf("round %0d, direct sends", round));
      request = make_request(stimulus.range(0, 2), lane_qp, 0, 0);
      push_request(request);
      ids.push_back(request.wr_id);
      ports.push_back(0);
      segments.push_back(1);
      wait_descriptor(request.wr_id, $sformatf("round %0d, last direct send", round));

      if (round % 20 == 19) phase($sformatf("round %0d done, %0d work requests open on desc1", round + 1, wqe_open));
    end

    // release and check everything
    phase($sformatf("desc1 released after %0d cycles, %0d work requests open", cycle - cycle_start, wqe_open));
    ready_mode[1] = 0;
    wait_drained();
    expect_all_delivered("lane lists on the high WQE slots", ids, ports, segments);
  endtask

  // Stall both descriptor ports and fill the WQE store from QPs 0 to 15.
  // Messages of four segments or more never build their last descriptor
  // here, since a stalled port holds at most three of a lane's segments.
  task automatic fill_wqe_store();
    longint held;
    phase("both descriptor ports stalled: 256 three-beat work requests in WQE slots and 1 in the intake");
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    held = accepted_total;
    for (int i = 0; i < 290; i++) push_request(make_request(stimulus.range(0, 2), i % 16, 6, longint'(stimulus.range(4400, 5600))));
    wait_intake_stopped(400, 5000);
    phase($sformatf("%0d three-beat work requests accepted before wr_ready stayed low, %0d open", accepted_total - held, wqe_open));
    if (accepted_total - held != WQE_SLOTS + 1)
      report_error($sformatf("both ports stalled: %0d three-beat work requests accepted, expected %0d", accepted_total - held, WQE_SLOTS + 1));
    if (wr_ready) report_error("wr_ready stays high with the WQE store full");
  endtask

  task automatic run_long_message();
    int qps [$];
    request_t request;
    longint count_start;
    longint cycle_start;
    int waited;
    rr_beat_t stalled_read;
    rr_beat_t free_read;
    start_up();
    for (int qp = 0; qp < 16; qp++) qps.push_back(qp);
    enable_qps(qps, 1448);

    write_with_sends_behind();

    // Keep both ports below the 256 WQE slots, so that the store never fills.
    phase("desc1_ready low for 2000 cycles with up to 200 messages waiting for port 1 and 24 for port 0");
    traffic_qps = qps;
    traffic_min_bytes = 4096;
    traffic_max_bytes = 8192;
    traffic_max_sges = 8;
    traffic_rr_percent = 0;
    traffic_port_limit = '{24, 200};
    generating = 1;
    wait_cycles(500);
    ready_mode[1] = 2;
    wait_cycles(100);
    count_start = descriptors_port[0];
    cycle_start = cycle;
    stall_phase_worst = 0;
    wqe_open_peak = 0;
    wait_cycles(2000);
    phase($sformatf("desc0 carried %0d descriptors in %0d cycles with %0d messages waiting for port 1 (at least one every 8 cycles wanted)",
                    descriptors_port[0] - count_start, cycle - cycle_start, waiting_on_port(1)));
    if (descriptors_port[0] - count_start < (cycle - cycle_start) / 8 - 1)
      report_error("desc0 fell below one descriptor every 8 cycles while desc1 was stalled and the WQE store had room");
    if (waiting_on_port(1) < 150) report_error($sformatf("bench: only %0d messages waiting for port 1", waiting_on_port(1)));
    phase($sformatf("at most %0d work requests open, readies low at most %0d cycles without a full store", wqe_open_peak, stall_phase_worst));
    ready_mode[1] = 0;
    generating = 0;
    traffic_port_limit = '{1000, 1000};
    wait_drained();

    phase("the longest SGE and a 1 MiB send at MULPDU 9216, beside a burst of 160 read responses");
    configure_qp(14, 1, 0, 9216);
    configure_qp(15, 1, 1, 9216);
    request = make_request(2, 14, 1, 64'd16777215);
    request.tagged_offset = 64'hffff_ffff_ff80_0000;
    push_request(request);
    request = make_request(0, 15, 8, 64'd1048576);
    for (int k = 0; k < 8; k++) request.length[k] = 24'd131072;
    push_request(request);
    for (int i = 0; i < 160; i++) push_rr(i % 14, i % 9 == 0 ? 0 : longint'(stimulus.range(1, 12000)));
    wait_drained();
    configure_qp(14, 1, 0, 1448);
    configure_qp(15, 1, 1, 1448);

    fill_wqe_store();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_drained();

    fill_store(0);
    fill_store(1);

    // Give port 0 one long write more than the LANES - 1 lanes it may hold.
    phase($sformatf("desc0 stalled with %0d long writes for port 0, then a read response for each port", lanes));
    for (int i = 0; i < lanes; i++) configure_qp(100 + i, 1, 0, 1448);
    configure_qp(200, 1, 0, 1448);
    configure_qp(201, 1, 1, 1448);
    ready_mode[0] = 2;
    for (int i = 0; i < lanes; i++) push_request(make_request(2, 100 + i, 8, 32768));
    wait_inputs_sent();
    wait_cycles(200);
    push_rr(200, 5000);
    stalled_read = last_rr();
    wait_inputs_sent();
    push_rr(201, 5000);
    free_read = last_rr();
    wait_inputs_sent();
    waited = 0;
    while (completions_of(free_read.data[63:32]) == 0 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    expect_delivered("port-1 read response while desc0 is stalled", free_read.data[63:32], 1, segments_of(5000, 1448, 1));
    expect_read_fields("port-1 read response", free_read);
    ready_mode[0] = 0;
    wait_drained();
    expect_delivered("port-0 read response once desc0_ready returns", stalled_read.data[63:32], 0, segments_of(5000, 1448, 1));
    expect_read_fields("port-0 read response", stalled_read);

    // Walk from 160 held slots to eight short of the top of the WQE store,
    // which leaves room for a round's own messages and the two slots that the
    // free list takes out ahead.
    lane_lists_on_high_slots(160, WQE_SLOTS - 160 - 8);
  endtask

  // Hold cpl_ready low while count messages finish, then release it and
  // check the completion of each. QP 1 goes to desc1, QP 7 to desc0 and
  // QP 6 is disabled.
  task automatic completion_backlog(int count, bit errors_only);
    request_t request;
    bit [31:0] ids [$];
    int qps [$];
    int opcodes [$];
    int codes [$];
    int qp;
    int opcode;
    int code;
    bit is_read;
    int refused;
    int errors_before;
    longint accepted_before;
    longint accepted_then;
    longint completions_before;
    longint stable;
    longint waited;
    ready_mode[2] = 2;
    accepted_before = accepted_total;
    errors_before = error_count;
    refused = 0;

    // queue errors and one-segment messages in random order
    for (int i = 0; i < count; i++) begin
      qp = stimulus.chance(50) ? 1 : 7;
      opcode = stimulus.range(0, 2);
      is_read = 0;
      case (errors_only ? stimulus.range(0, 3) : stimulus.range(0, 5))
        0: begin
          opcode = stimulus.range(3, 15);
          request = make_request(opcode, qp, 0, 0);
          code = 3;
        end
        1: begin
          request = make_request(opcode, qp, stimulus.range(9, 15), 64);
          code = 1;
        end
        2: begin
          qp = 6;
          request = make_request(opcode, qp, stimulus.range(0, 4), 400);
          code = 5;
        end
        3: begin
          qp = 6;
          opcode = 4;
          is_read = 1;
          code = 5;
        end
        4: begin
          request = make_request(opcode, qp, 0, 0);
          code = 0;
        end
        default: begin
          opcode = 4;
          is_read = 1;
          code = 0;
        end
      endcase

      // Tell read responses by kind, since a refused work request can carry opcode 4 too.
      if (is_read) begin
        push_rr(qp, longint'(stimulus.range(0, 1000)));
        ids.push_back(last_rr().data[63:32]);
      end else begin
        push_request(request);
        ids.push_back(request.wr_id);
      end
      qps.push_back(qp);
      opcodes.push_back(opcode);
      codes.push_back(code);
      if (code != 0) refused++;
    end

    // wait until the block takes no more
    stable = 0;
    waited = 0;
    while (stable < 100 && waited < 3000) begin
      accepted_then = accepted_total;
      wait_cycles(10);
      waited += 10;
      stable = (accepted_total == accepted_then) ? stable + 10 : 0;
    end
    phase($sformatf("%0d of %0d messages (%0d refused) accepted with cpl_ready low", accepted_total - accepted_before,
                    count, refused));

    // release and count the completions that were waiting
    completions_before = completions_total;
    ready_mode[2] = 0;
    wait_cycles(40);
    phase($sformatf("%0d completions in the 40 cycles after cpl_ready rose", completions_total - completions_before));
    wait_drained();

    foreach (ids[i]) begin
      if (codes[i] != 0) expect_refused($sformatf("message %0d of the backlog", i), ids[i], qps[i], opcodes[i], codes[i], 1);
      else expect_delivered($sformatf("message %0d of the backlog", i), ids[i], qps[i] == 1 ? 1 : 0, 1, 1);
    end
    if (error_count == errors_before) phase($sformatf("all %0d completions of the backlog match", count));
  endtask

  task automatic run_errors();
    request_t request;
    request_t in_flight;
    rr_beat_t early_read;
    rr_beat_t late_read;
    start_up();
    configure_qp(1, 1, 1, 1448);
    configure_qp(7, 1, 0, 1448);
    configure_qp(2, 1, 0, 64);
    configure_qp(3, 1, 1, 9216);
    configure_qp(6, 0, 0, 1448);

    phase("SGE count above 8, with and without extra beats");
    for (int count = 9; count < 16; count++) begin
      push_request(make_request(count % 3, 1, count, 64), -1, count % 5);
      push_request(make_request(0, 7, 2, 100));
    end
    push_request(make_request(0, 1, 12, 64), -1, 3);
    push_request(make_request(5, 6, 10, 64), -1, 1);
    push_request(make_request(0, 1, 1, 100));

    phase("early and missing wr_last");
    push_request(make_request(0, 1, 5, 500), 0);
    push_request(make_request(0, 1, 5, 500), 1);
    push_request(make_request(2, 7, 1, 500), 0);
    push_request(make_request(0, 7, 8, 500), 1);
    push_request(make_request(0, 1, 0, 0), 1, 1);
    push_request(make_request(1, 1, 4, 500), 3, 2);
    push_request(make_request(0, 7, 8, 500), 3, 1);
    push_request(make_request(2, 7, 3, 500), 4, 3);
    push_request(make_request(0, 1, 1, 100));
    push_request(make_request(7, 1, 5, 500), 1);
    request = make_request(0, 7, 4, 500);
    request.length[2] = 0;
    push_request(request, 3, 1);
    wait_drained();

    phase("invalid opcodes");
    for (int opcode = 3; opcode < 16; opcode++) begin
      push_request(make_request(opcode, opcode % 2 ? 1 : 7, opcode % 9, 300));
      push_request(make_request(opcode % 3, 7, 1, 50));
    end
    wait_drained();

    phase("zero-length SGEs");
    for (int position = 0; position < 8; position++) begin
      request = make_request(position % 3, 1, 8, 800);
      request.length[position] = 0;
      push_request(request);
      request = make_request(position % 3, 7, position + 1, 400);
      request.length[position] = 0;
      push_request(request);
    end
    request = make_request(0, 7, 5, 500);
    request.length[5] = 0;
    request.length[6] = 0;
    request.length[7] = 0;
    push_request(request);
    request = make_request(9, 1, 3, 300);
    request.length[0] = 0;
    push_request(request);
    wait_drained();

    phase("four zero-length SGEs ahead of one of 100 bytes");
    request = make_request(0, 1, 5, 100);
    for (int k = 0; k < 4; k++) request.length[k] = 0;
    request.length[4] = 100;
    push_request(request);
    wait_drained();
    expect_refused("send with SGE lengths 0, 0, 0, 0 and 100", request.wr_id, 1, 0, 4);

    phase("disabled QP");
    push_request(make_request(0, 6, 2, 300));
    push_request(make_request(2, 6, 0, 0));
    push_rr(6, 100);
    push_rr(6, 0);
    push_request(make_request(0, 7, 1, 300));
    request = make_request(1, 6, 3, 300);
    request.length[1] = 0;
    push_request(request);
    push_request(make_request(12, 6, 3, 300));
    push_request(make_request(1, 6, 3, 300), 0);
    push_request(make_request(1, 6, 11, 300));
    push_rr(1, 0);
    wait_drained();

    // Stall desc0 so that QP 7 still has messages being cut when the ring disables it.
    phase("late read response after the ring disables QP 7 during traffic");
    ready_mode[0] = 2;
    in_flight = make_request(0, 7, 3, 6000);
    push_request(in_flight);
    push_rr(7, 3000);
    early_read = last_rr();
    for (int i = 0; i < 6; i++) push_request(make_request(i % 3, i % 2 ? 1 : 3, 2, 4000));
    push_rr(3, 2000);
    wait_inputs_sent();
    configure_qp(7, 0, 0, 1448);
    push_rr(7, 3000);
    late_read = last_rr();
    for (int i = 0; i < 4; i++) push_request(make_request(i % 3, i % 2 ? 1 : 3, 2, 4000));
    wait_inputs_sent();
    wait_cycles(100);
    ready_mode[0] = 0;
    wait_drained();
    expect_delivered("send accepted before the disable", in_flight.wr_id, 0, segments_of(6000, 1448, 0));
    expect_delivered("read response accepted before the disable", early_read.data[63:32], 0, segments_of(3000, 1448, 1));
    expect_refused("read response accepted after the disable", late_read.data[63:32], 7, 4, 5);
    configure_qp(7, 1, 0, 1448);

    phase("errors between good messages");
    traffic_qps = {1, 7, 2, 3, 6};
    traffic_min_bytes = 1;
    traffic_max_bytes = 3000;
    traffic_min_sges = 1;
    traffic_max_sges = 8;
    // Cap messages at 8 segments, since QP 2 at MULPDU 64 fills the WQE store
    // and at 60 segments its backlog took some 50,000 cycles to drain.
    traffic_max_segments = 8;
    traffic_error_percent = 30;
    traffic_zero_percent = 10;
    traffic_rr_percent = 20;
    traffic_rr_max_bytes = 3000;
    generating = 1;
    wait_cycles(2500);
    generating = 0;
    traffic_error_percent = 0;
    wait_drained();
    context_read(1, 1);
    context_read(7, 1);

    phase("zero-length messages and the MULPDU range ends");
    for (int qp = 1; qp < 4; qp++) begin
      push_request(make_request(0, qp, 0, 0));
      push_request(make_request(2, qp, 0, 0));
      push_rr(qp, 0);
      push_request(make_request(0, qp, 8, 20000));
      push_request(make_request(2, qp, 8, 20000));
      push_rr(qp, 20000);
      push_request(make_request(1, qp, 3, 47));
      push_request(make_request(2, qp, 3, 51));
    end
    wait_drained();

    // Let the completion queue fill and wrap with errors at every depth.
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0) begin
        phase($sformatf("cpl_ready held low over 20 errors, round %0d", round));
        completion_backlog(20, 1);
      end else begin
        phase($sformatf("cpl_ready held low over 24 errors and messages, round %0d", round));
        completion_backlog(24, 0);
      end
    end

    phase("refused ring writes and reads");
    configure_qp(2, 1, 1, 63);
    configure_qp(2, 1, 0, 9217);
    configure_qp(2, 1, 0, 0);
    configure_qp(2, 1, 1, 65535);
    configure_qp(2, 1, 0, 18);
    context_read(2, 0);
    push_request(make_request(0, 2, 2, 200));
    configure_qp(6, 1, 0, 10);
    configure_qp(6, 1, 1, 9300);
    context_read(6, 0);
    push_request(make_request(0, 6, 1, 50));
    configure_qp(6, 0, 1, 10);
    context_read(6, 0);
    configure_qp(6, 0, 0, 9999);
    context_read(6, 0);
    configure_qp(6, 1, 1, 64);
    push_request(make_request(0, 6, 2, 200));
    configure_qp(6, 1, 1, 9216);
    push_request(make_request(2, 6, 2, 20000));
    wait_drained();
    ring_access(1, 16'h0000, 32'h1234_5678);
    ring_access(1, 16'h0001, 32'hffff_ffff);
    ring_access(1, 16'h0002, 32'h1);
    ring_access(0, 16'h0002, 0);
    ring_access(1, 16'h0003, 32'h5);
    ring_access(0, 16'h00ff, 0);
    ring_access(1, 16'h0fff, 32'h0540_0001);
    ring_access(0, 16'h0fff, 0);
    ring_access(1, 16'h2000, 32'h0540_0001);
    ring_access(0, 16'h2000, 0);
    ring_access(0, 16'h4001, 0);
    ring_access(1, 16'h8000, 32'h1);
    ring_access(0, 16'hffff, 0);
    ring_access(1, 16'hffff, 32'h1);
    read_id_status();
    for (int word = 0; word < 4; word++) context_read(2, word);
    context_read(1023, 0);

    phase("frames for other nodes");
    for (int hops = 1; hops < 64; hops += (hops < 4 ? 1 : 13)) begin
      ring_forward({1'b0, 1'(hops % 2), 2'(hops), 6'(hops), 6'(stimulus.next()), 16'(stimulus.next())}, 32'(stimulus.next()));
      ring_forward({1'b1, 1'(hops % 2), 2'(hops % 3), 6'(hops), 6'(stimulus.next()), 16'(stimulus.next())}, 32'(stimulus.next()));
    end
    ring_forward({1'b1, 1'b0, 2'd0, 6'd0, 6'h2a, 16'h0001}, 32'h0000_0801);
    ring_forward({1'b1, 1'b1, 2'd1, 6'd0, 6'h00, 16'h1000}, 32'hdead_beef);
    ring_forward({1'b0, 1'b1, 2'd3, 6'd63, 6'h3f, 16'hffff}, 32'hffff_ffff);
    read_id_status();
    context_read(1, 0);
  endtask

  // reset runs

  int reset_qps [$];

  task automatic reconfigure();
    foreach (reset_qps[i]) configure_qp(reset_qps[i], 1, 1'(reset_qps[i] % 2), reset_qps[i] % 4 == 3 ? 64 : 1448);
  endtask

  task automatic check_contexts_cleared(int qps [$]);
    foreach (qps[i]) begin
      context_read(qps[i], 0);
      context_read(qps[i], 1);
    end
  endtask

  // Reset with the trigger armed; returns once the core is ready again.
  task automatic triggered_reset(int trigger, bit [7:0] mark, int length, int limit = 3000);
    int waited;
    reset_fired = 0;
    core_reset_length = length;
    reset_trigger_mark = mark;
    reset_trigger = trigger;
    waited = 0;
    while (!reset_fired && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!reset_fired) begin
      reset_trigger = 0;
      report_error($sformatf("bench: reset trigger %0d never met", trigger));
    end
    wait_cycles(length + 2);
    wait_core_ready();
  endtask

  // A request to this node while it waits on the core is dropped.
  task automatic ring_request_while_busy();
    longint start;
    int drops_before;
    drops_before = drops_seen;
    ring_frame({1'b0, 1'b0, 2'd0, 6'd0, 6'd0, 16'h0000}, 32'h0, start);
    repeat (2) @(posedge ring_clk);
    if (drops_seen == drops_before) report_error("bench: the request sent while the node was busy was not seen");
  endtask

  task automatic run_reset_core();
    request_t request;
    int kinds [$];
    int some [$];
    bit responded_first;
    rr_beat_t early_read;
    rr_beat_t late_read;
    bit [31:0] value;
    longint clear_end_ps;
    start_up(16, 4);
    reset_qps = {0, 1, 2, 3, 4, 5, 6, 7};
    reconfigure();
    traffic_qps = reset_qps;
    traffic_min_bytes = 1;
    traffic_max_bytes = 9000;
    traffic_min_sges = 1;
    traffic_max_sges = 8;
    traffic_rr_percent = 20;
    traffic_rr_max_bytes = 9000;
    traffic_zero_percent = 5;

    phase("core reset in mid-traffic");
    set_ready_all(1, 70);
    generating = 1;
    wait_cycles(1200);
    core_reset(16);
    generating = 0;
    wait_core_ready();
    set_ready_all(0);
    some = {0, 1, 6, 7, 1023};
    check_contexts_cleared(some);
    read_id_status();
    reconfigure();
    generating = 1;
    wait_cycles(600);
    generating = 0;
    wait_drained();

    phase("requests presented before ready rises, and a context write held by the reset");
    core_reset(16);
    wait_cycles(2);
    push_request(make_request(0, 0, 2, 300));
    push_rr(1, 500);
    wait_cycles(30);
    fork
      context_write(2, 0, {16'd1448, 14'd0, 1'b0, 1'b1});
      begin
        @(posedge ring_clk);
        while (!node_busy) @(posedge ring_clk);
        ring_request_while_busy();
        ring_forward({1'b0, 1'b1, 2'd0, 6'd2, 6'd5, 16'h1004}, 32'h0bad_0bad, 1);
        ring_forward({1'b1, 1'b0, 2'd1, 6'd0, 6'd0, 16'h0001}, 32'h0000_0001, 1);
        if (!core_hold) report_error("bench: the reset ended before the frames beside the held access");
      end
    join
    wait_core_ready();
    wait_drained();
    if (first_wr_after_reset != wr_rise_cycle)
      report_error($sformatf("the work request waiting through the reset was taken on cycle %0d, wr_ready rose on %0d",
                             first_wr_after_reset, wr_rise_cycle));
    if (first_rr_after_reset != rr_rise_cycle)
      report_error($sformatf("the read response waiting through the reset was taken on cycle %0d, rr_ready rose on %0d",
                             first_rr_after_reset, rr_rise_cycle));
    context_read(2, 0);
    push_request(make_request(0, 2, 2, 3000));
    wait_drained();
    reconfigure();

    phase("STATUS core ready through a reset");
    core_reset(16);
    for (int i = 0; i < 10; i++) ring_access(0, 16'h0001, 0, 1);
    wait_core_ready();
    ring_access(0, 16'h0001, 0, 1);
    reconfigure();

    phase("core reset on each beat of a work request and on a read response");
    for (int beat = 0; beat < 4; beat++) begin
      request = make_request(beat % 3, 1 + beat % 2, 7, 5000);
      push_request(request, -1, 0, 8'h01);
      for (int i = 0; i < 3; i++) wr_queue[wr_queue.size() - 3 + i].mark = (i == beat) ? 8'h02 : 8'h01;
      if (beat == 3) push_request(make_request(0, 3, 0, 0), -1, 0, 8'h02);
      triggered_reset(TRIGGER_WR_BEAT, 8'h02, 16);
      reconfigure();
      push_request(make_request(0, 1, 2, 3000));
      wait_drained();
    end
    for (int beat = 0; beat < 2; beat++) begin
      push_request(make_request(2, 4, 2, 1000), -1, 0, 8'h01);
      wr_queue[wr_queue.size() - 2 + beat].mark = 8'h02;
      triggered_reset(TRIGGER_WR_BEAT, 8'h02, 16);
      reconfigure();
    end
    push_rr(5, 4000, 8'h03);
    triggered_reset(TRIGGER_RR, 8'h03, 16);
    reconfigure();
    push_rr(5, 4000);
    wait_drained();

    phase("core reset on descriptor and completion transfers");
    kinds = {TRIGGER_DESC0, TRIGGER_DESC1, TRIGGER_DESC0_LAST, TRIGGER_DESC1_FIRST, TRIGGER_CPL, TRIGGER_DESC0_HELD};
    foreach (kinds[k]) begin
      if (kinds[k] == TRIGGER_DESC0_HELD) ready_mode[0] = 2;
      push_request(make_request(0, 1, 3, 6000));
      push_request(make_request(2, 0, 3, 6000));
      push_rr(2, 3000);
      push_rr(3, 3000);
      triggered_reset(kinds[k], 0, 16);
      ready_mode[0] = 0;
      reconfigure();
      push_request(make_request(0, 0, 2, 3000));
      push_request(make_request(0, 1, 2, 3000));
      wait_drained();
    end

    phase("core reset on each core cycle of a context access");
    responded_first = 0;
    for (int offset = 0; offset < 90 && !responded_first; offset++) begin
      fork
        begin
          if (offset % 3 == 2) context_read(6, 0);
          else context_write(6, offset % 2, 32'h0540_0001 + 32'(offset << 4));
        end
        begin
          @(posedge core_clk);
          while (!ring_in_valid) @(posedge core_clk);
          repeat (offset) @(posedge core_clk);
          core_reset_length = 16;
          core_reset_left = 16;
        end
      join
      if (ring_answered && ring_response_ps < last_e0_ps) responded_first = 1;
      wait_cycles(4);
      wait_core_ready();
      context_read(6, offset % 3 == 2 ? 0 : offset % 2);
    end
    if (!responded_first) report_error("bench: the context access never finished before the reset");
    reconfigure();
    context_read(6, 0);

    phase("minimum core reset from random states");
    for (int round = 0; round < 3; round++) begin
      set_ready_all(1, 60);
      generating = 1;
      fork
        context_write(7, 1, 32'(stimulus.next()));
        wait_cycles(stimulus.range(100, 400));
      join
      core_reset(16);
      generating = 0;
      wait_core_ready();
      set_ready_all(0);
      some = {0, 3, 7};
      check_contexts_cleared(some);
      reconfigure();
      generating = 1;
      wait_cycles(300);
      generating = 0;
      wait_drained();
    end

    phase("read responses for QP 7 during and after the context clear");
    set_ready_all(0);
    core_reset(16);
    wait_cycles(2);
    push_rr(7, 700);
    early_read = last_rr();
    wait_core_ready();
    push_rr(7, 3000);
    late_read = last_rr();
    wait_drained();
    expect_refused("read response waiting through the clear", early_read.data[63:32], 7, 4, 5);
    expect_refused("read response after the clear", late_read.data[63:32], 7, 4, 5);

    // Use QP 1023 because the clear reaches it last.
    phase("ring write enabling QP 1023 right after the core reset releases");
    core_reset(40);
    while (!core_rst_n) @(posedge core_clk);
    value = {16'd200, 14'h2a5a, 1'b1, 1'b1};
    context_write(1023, 0, value);
    clear_end_ps = not_ready_end[not_ready_end.size() - 1];
    if (!ring_answered || ring_status != 0 || ring_data != value)
      report_error($sformatf("write of QP 1023 word 0 during the clear: answered %0d status %0d data %h, expected status 0 data %h",
                             ring_answered, ring_status, ring_data, value));
    else if (clear_end_ps < 0 || ring_response_ps < clear_end_ps)
      report_error("write of QP 1023 word 0 answered before the context clear ended");
    else if (ring_request_ps >= clear_end_ps)
      report_error("bench: the write to QP 1023 reached the ring after the context clear had ended");
    else
      phase($sformatf("write held for %0.1f ns and answered with status 0 after the clear",
                      real'(ring_response_ps - ring_request_ps) / 1000.0));
    context_read(1023, 0);
    if (!ring_answered || ring_status != 0 || ring_data != value)
      report_error($sformatf("read-back of QP 1023 word 0 gave status %0d data %h, expected %h", ring_status, ring_data, value));
    request = make_request(0, 1023, 2, 1000);
    push_request(request);
    wait_drained();
    expect_delivered("send to QP 1023 at MULPDU 200", request.wr_id, 1, segments_of(1000, 200, 0));
    context_read(1023, 1);
    if (!ring_answered || ring_status != 0 || ring_data != 1)
      report_error($sformatf("next MSN of QP 1023 after one send reads %h, expected 1", ring_data));

    reset_with_stores_full();
  endtask

  // Stall both descriptor ports and fill both stores: first one read response
  // for each lane and one for each read-request slot, then two-beat work
  // requests until the WQE store stops the intake.
  task automatic fill_both_stores(int qps [$], ref bit [31:0] ids [$], ref int ports [$], ref int segments [$]);
    request_t request;
    longint bytes;
    int qp;
    enable_qps(qps, 1448);
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    for (int i = 0; i < RR_SLOTS + lanes; i++) begin
      qp = qps[i % qps.size()];
      bytes = longint'(stimulus.range(4400, 5600));
      push_rr(qp, bytes);
      ids.push_back(last_rr().data[63:32]);
      ports.push_back(qp % 2);
      segments.push_back(segments_of(bytes, 1448, 1));
    end
    wait_inputs_sent(2000);
    wait_cycles(50);
    for (int i = 0; i < 300; i++) begin
      qp = qps[i % qps.size()];
      request = make_request(stimulus.range(0, 2), qp, 2, longint'(stimulus.range(4400, 5600)));
      push_request(request);
      ids.push_back(request.wr_id);
      ports.push_back(qp % 2);
      segments.push_back(segments_of_request(request, 1448));
    end
    wait_intake_stopped(300, 5000);
    phase($sformatf("%0d read responses and %0d work requests accepted and not fully cut (%0d and %0d expected), wr_ready %0d, rr_ready %0d",
                    rr_open, wqe_open, RR_SLOTS + lanes, WQE_SLOTS + 2, wr_ready, rr_ready));
    if (rr_open != RR_SLOTS + lanes || wqe_open != WQE_SLOTS + 2)
      report_error($sformatf("both ports stalled: %0d read responses and %0d work requests held, expected %0d and %0d",
                             rr_open, wqe_open, RR_SLOTS + lanes, WQE_SLOTS + 2));
  endtask

  // Reset the core while both stores are full, then fill them once more to
  // show that the reset gave back every slot. A QP for each lane, eight at
  // least, at MULPDU 1448 gives every lane a read response and keeps the drain
  // short. A QP's messages on one port take one lane at a time.
  task automatic reset_with_stores_full();
    bit [31:0] dropped [$];
    bit [31:0] ids [$];
    int ports [$];
    int segments [$];
    int qps [$];
    int errors_before;
    phase("both descriptor ports stalled until both stores are full");
    qps = {8, 9, 10, 11, 12, 13, 14, 15};
    while (qps.size() < lanes) qps.push_back(8 + qps.size());
    set_ready_all(0);
    fill_both_stores(qps, dropped, ports, segments);

    phase("core reset with both stores full");
    core_reset(16);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_core_ready();
    phase($sformatf("wr_ready and rr_ready rose %0d and %0d cycles after the release", wr_rise_cycle - release_cycle - 1,
                    rr_rise_cycle - release_cycle - 1));

    phase("traffic after the reset");
    reconfigure();
    traffic_qps = {0, 1, 2, 4, 5, 6};
    generating = 1;
    wait_cycles(300);
    generating = 0;
    wait_drained();

    // check that nothing of the dropped messages came out
    errors_before = error_count;
    foreach (dropped[i])
      if (descriptors_of(dropped[i]) != 0 || completions_of(dropped[i]) != 0)
        report_error($sformatf("message %0d dropped by the reset with both stores full gave %0d descriptors and %0d completions",
                               i, descriptors_of(dropped[i]), completions_of(dropped[i])));
    if (error_count == errors_before)
      phase($sformatf("none of the %0d messages dropped by the reset gave a descriptor or a completion", dropped.size()));

    phase("both stores filled again after the reset, then both ports released");
    ports.delete();
    segments.delete();
    fill_both_stores(qps, ids, ports, segments);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_drained();
    expect_all_delivered("messages that filled both stores after the reset", ids, ports, segments);
  endtask

  task automatic run_reset_ring();
    int word;
    bit answered;
    longint answer_ps;
    bit done;
    longint start;
    int forwards_before;
    start_up(16, 4);
    reset_qps = {0, 1, 2, 3, 4, 5, 6, 7};
    reconfigure();
    traffic_qps = {0, 1, 2, 3};
    traffic_min_bytes = 1;
    traffic_max_bytes = 6000;
    traffic_rr_percent = 15;
    traffic_rr_max_bytes = 6000;

    // Cap messages at 8 segments. QP 3 at MULPDU 64 still keeps the WQE store
    // full through the sweep below, and at 60 segments its backlog took some
    // 60,000 cycles to drain.
    traffic_max_segments = 8;

    phase("ring reset in mid-traffic, idle and during a context read");
    set_ready_all(1, 80);
    generating = 1;
    wait_cycles(300);
    pulse_ring_reset(4);
    ring_access(0, 16'h0000, 0);
    ring_reset_offset = 3;
    context_read(5, 0);
    while (ring_reset_active) @(posedge ring_clk);
    ring_access(0, 16'h0001, 0);
    context_read(5, 0);

    phase("ring reset on each ring cycle of a frame and its response");
    for (int kind = 0; kind < 5; kind++) begin
      done = 0;
      for (int offset = 0; offset < 60 && !done; offset++) begin
        ring_reset_offset = offset;
        forwards_before = forwards_done;
        word = offset % 3;
        case (kind)
          0: begin
            if (word == 0) context_write(6, 0, {16'(64 + offset), 14'(offset), 1'b1, 1'b1});
            else if (word == 1) context_write(6, 1, 32'(stimulus.next()));
            else context_read(6, 2);
          end
          1: ring_access(0, 16'h0000, 0);
          2: ring_access(0, 16'h0001, 0);
          3: ring_frame({1'b0, 1'b0, 2'd0, 6'd3, 6'd0, 16'h1000}, 32'h5, start);
          default: ring_frame({1'b1, 1'b1, 2'd0, 6'd0, 6'd0, 16'h1000}, 32'h5, start);
        endcase
        answered = ring_answered;
        answer_ps = ring_response_ps;
        while (ring_reset_active && ring_rst_n) @(posedge ring_clk);
        if (kind < 3) done = answered && answer_ps < ring_reset_sampled_ps;
        else done = forwards_done > forwards_before && forward_done_ps < ring_reset_sampled_ps;

        // send a frame on the edge after the release, then read the word once the core is done with it
        case (offset % 3)
          0: ring_access(0, 16'h0000, 0);
          1: context_read(7, 2);
          default: context_write(7, 3, 32'(stimulus.next()));
        endcase
        if (!ring_answered) report_error("the first access after a ring reset got no response");
        if (kind == 0) begin
          wait_cycles(60);
          context_read(6, word);
        end
      end
      if (!done) report_error($sformatf("bench: ring frame kind %0d never finished before the reset", kind));
    end
    generating = 0;
    set_ready_all(0);
    wait_drained();
    for (int word = 0; word < 4; word++) context_read(6, word);
    push_request(make_request(0, 6, 2, 3000));
    phase($sformatf("%0d frames taken on the edge after a ring reset release", first_edge_frames));
    if (first_edge_frames < 40) report_error("bench: too few frames on the edge after the ring reset release");
  endtask

  task automatic run_reset_both();
    int some [$];
    start_up(16, 4);
    reset_qps = {0, 1, 2, 3, 4, 5};
    some = reset_qps;
    traffic_qps = reset_qps;
    traffic_min_bytes = 1;
    traffic_max_bytes = 8000;
    traffic_rr_percent = 20;
    traffic_rr_max_bytes = 8000;
    traffic_zero_percent = 5;
    for (int round = 0; round < 6; round++) begin
      phase($sformatf("both resets at their minimum lengths from a random state, overlap %0d", round));
      reconfigure();
      set_ready_all(1, 70);
      generating = 1;
      wait_cycles(stimulus.range(50, 400));
      fork
        context_write(round % 6, 1, 32'(stimulus.next()));
        begin
          @(posedge core_clk);
          while (!ring_in_valid) @(posedge core_clk);
          wait_cycles(stimulus.range(0, 40));
          generating = 0;
          case (round)
            0: begin
              core_reset_left = 16;
              wait_cycles(3);
              pulse_ring_reset(4);
            end
            1: begin
              fork
                pulse_ring_reset(4);
              join_none
              wait_cycles(5);
              core_reset_left = 16;
            end
            2: begin
              core_reset_left = 16;
              pulse_ring_reset(4);
            end
            3: begin
              core_reset_left = 24;
              wait_cycles(3);
              pulse_ring_reset(4);
            end
            4: begin
              fork
                pulse_ring_reset(8);
              join_none
              wait_cycles(6);
              core_reset_left = 16;
            end
            default: begin
              core_reset_left = 16;
              wait_cycles(20);
              pulse_ring_reset(4);
            end
          endcase
          ring_access(0, 16'h0001, 0);
        end
      join
      generating = 0;
      wait_cycles(4);
      wait_core_ready();
      while (!ring_rst_n) @(posedge core_clk);
      wait_cycles(4);

      // check the state after power-up: no message, contexts cleared, ring idle
      board.clear_contexts();
      set_ready_all(0);
      ring_access(0, 16'h0000, 0);
      check_contexts_cleared(some);
      wait_cycles(20);
      if (desc0_valid || desc1_valid || cpl_valid) report_error("an output is valid after both resets");
    end
    reconfigure();
    generating = 1;
    wait_cycles(600);
    generating = 0;
    wait_drained();
  endtask

  task automatic run_random();
    int qps [$];
    int mulpdus [$];
    int qp;
    bit taken;
    mulpdus = {64, 65, 66, 67, 100, 1448, 4000, 9215, 9216};
    start_up();
    while (qps.size() < 24) begin
      qp = stimulus.range(0, 1023);
      taken = 0;
      foreach (qps[i])
        if (qps[i] == qp) taken = 1;
      if (taken) continue;
      qps.push_back(qp);
      configure_qp(qp, 1, 1'(stimulus.range(0, 1)), mulpdus[stimulus.range(0, mulpdus.size() - 1)]);
    end
    context_write(qps[0], 1, 32'hffff_fffe);
    traffic_qps = qps;
    for (int round = 0; round < 5; round++) begin
      phase($sformatf("random traffic, round %0d", round));
      traffic_min_bytes = 1;
      traffic_max_bytes = stimulus.chance(50) ? 3000 : 20000;
      traffic_min_sges = 1;
      traffic_max_sges = 8;
      traffic_write_percent = stimulus.range(10, 60);
      traffic_rr_percent = stimulus.range(5, 40);
      traffic_rr_max_bytes = stimulus.chance(30) ? 65536 : 4000;
      traffic_zero_percent = stimulus.range(0, 15);
      traffic_error_percent = stimulus.range(0, 6);
      wr_gap_percent = stimulus.range(0, 50);
      rr_gap_percent = stimulus.range(0, 50);
      for (int k = 0; k < 3; k++) begin
        ready_mode[k] = stimulus.range(0, 3);
        if (ready_mode[k] == 2) ready_mode[k] = 1;
        ready_percent[k] = ready_mode[k] == 3 ? stimulus.range(2, 40) : stimulus.range(20, 95);
      end
      generating = 1;
      for (int access = 0; access < 8; access++) begin
        qp = qps[stimulus.range(0, qps.size() - 1)];
        case (stimulus.range(0, 5))
          0: context_write(qp, 1, stimulus.chance(50) ? 32'hffff_ffff : 32'(stimulus.next()));
          1: configure_qp(qp, 1, 1'(stimulus.range(0, 1)), mulpdus[stimulus.range(0, mulpdus.size() - 1)]);
          2: context_read(qp, stimulus.range(0, 3));
          3: context_write(qp, stimulus.range(2, 3), 32'(stimulus.next()));
          4: begin
            configure_qp(qp, 0, 0, 1448);
            wait_cycles(stimulus.range(0, 200));
            configure_qp(qp, 1, 1'(stimulus.range(0, 1)), mulpdus[stimulus.range(0, mulpdus.size() - 1)]);
          end
          default: wait_cycles(stimulus.range(50, 300));
        endcase
      end
      wait_cycles(stimulus.range(300, 1000));
      generating = 0;
      wait_drained();
      wr_gap_percent = 0;
      rr_gap_percent = 0;
      set_ready_all(0);
    end
    foreach (qps[i]) context_read(qps[i], 1);
  endtask

  // directed runs

  // Eight RDMA writes of one QP at MULPDU 64, ten segments each, offered back
  // to back with every output ready.
  task automatic run_lane_refill();
    request_t request;
    longint start_cycle;
    longint limit;
    int delivered;
    int completed;
    string missing;
    start_up();
    phase("QP 7 enabled on desc0 at MULPDU 64");
    context_write(7, 0, 32'h0040_0001);

    phase("eight 500-byte RDMA writes of QP 7 back to back, wr_id 1 to 8");
    for (int id = 1; id <= 8; id++) begin
      request = '0;
      request.opcode = 4'd2;
      request.sge_count = 4'd1;
      request.qp = 10'd7;
      request.wr_id = 32'(id);
      request.stag = 32'd9;
      request.tagged_offset = 64'd0;
      request.address[0] = 64'h1000 * 64'(id);
      request.length[0] = 24'd500;
      maker.beats(request, -1, 0, 0, 1, wr_queue);
    end

    // Bound the run by one lane cutting the messages one after another, each
    // with its 16-cycle first-descriptor latency, and allow twice that.
    start_cycle = cycle;
    limit = 2 * 8 * (16 + 8 * segments_of(500, 64, 1));
    delivered = 0;
    completed = 0;
    while (completed < 8 && cycle - start_cycle < limit) begin
      @(posedge core_clk);
      delivered = 0;
      completed = 0;
      for (int id = 1; id <= 8; id++) begin
        delivered += descriptors_of(32'(id));
        completed += completions_of(32'(id));
      end
    end
    if (completed < 8) begin
      missing = "";
      for (int id = 1; id <= 8; id++)
        if (completions_of(32'(id)) == 0) missing = {missing, $sformatf(" %0d (%0d descriptors)", id, descriptors_of(32'(id)))};
      report_error($sformatf("lane_refill: %0d of 80 descriptors and %0d of 8 completions after %0d cycles, none for wr_id%s",
                             delivered, completed, limit, missing));
      end_run();
      return;
    end
    phase($sformatf("all 8 completions %0d cycles after the writes were queued (bound %0d)", cycle - start_cycle, limit));
    wait_drained();
    for (int id = 1; id <= 8; id++) expect_delivered($sformatf("RDMA write wr_id %0d", id), 32'(id), 0, 10);
  endtask

  // Drive a command beat with no data beat behind it. The idle cycle after
  // it carries trailing on ring_in_data.
  task automatic ring_lone_beat(bit [31:0] command, bit [31:0] trailing, output longint start);
    @(negedge ring_clk);
    while (!ring_rst_n || !ring_rst_previous) @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = command;
    start = now_ps() + RING_HALF_PS;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = trailing;
  endtask

  // Send a lone beat and watch ring_out for edges edges after the one that
  // took it. A forwarded beat must leave alone two edges later, as expected.
  task automatic expect_lone(string name, bit [31:0] command, bit [31:0] trailing, bit forwarded, bit [31:0] expected, int edges);
    longint start;
    longint offset;
    int beats;
    int errors_before;
    while (ring_master_busy) @(posedge ring_clk);
    ring_master_busy = 1;
    errors_before = error_count;
    ring_lone_beat(command, trailing, start);
    beats = 0;
    while (now_ps() < start + longint'(edges) * 2 * RING_HALF_PS) begin
      @(posedge ring_clk);
      offset = (now_ps() - start) / (2 * RING_HALF_PS);
      if (!ring_out_valid) continue;
      beats++;
      if (!forwarded)
        report_error($sformatf("%s: ring_out beat %h %0d edges after the lone beat %h, expected none", name, ring_out_data, offset, command));
      else if (offset != 2 || ring_out_data != expected)
        report_error($sformatf("%s: ring_out beat %h %0d edges after the lone beat %h, expected %h after 2 edges", name,
                               ring_out_data, offset, command, expected));
    end
    if (forwarded && beats == 0) report_error($sformatf("%s: lone beat %h was not forwarded", name, command));
    ring_master_busy = 0;
    if (error_count != errors_before) return;
    if (forwarded) phase($sformatf("%s: %h in, %h out alone two edges later", name, command, expected));
    else phase($sformatf("%s: %h ignored, ring_out idle for %0d edges", name, command, edges));
  endtask

  task automatic run_lone_beat();
    bit [31:0] word0;
    bit [31:0] word2;
    request_t request;
    int lone_before;
    longint start;
    start_up();
    lone_before = lone_beats;
    word0 = {16'd1448, 14'h1a5, 1'b0, 1'b1};
    word2 = 32'hc0de_0702;
    context_write(7, 0, word0);
    context_write(7, 2, word2);

    phase("lone beats for other nodes");
    expect_lone("request with hops 3", 32'h00ea_1234, 32'h0000_0001, 1, 32'h00aa_1234, 8);
    expect_lone("write request with hops 1", {1'b0, 1'b1, 2'd0, 6'd1, 6'h3f, 16'h101c}, 32'h0040_0001, 1,
                {1'b0, 1'b1, 2'd0, 6'd0, 6'h3f, 16'h101c}, 8);
    expect_lone("request with hops 63", {1'b0, 1'b0, 2'd0, 6'd63, 6'h15, 16'h0000}, 32'h0, 1,
                {1'b0, 1'b0, 2'd0, 6'd62, 6'h15, 16'h0000}, 8);
    expect_lone("response with hops 0", {1'b1, 1'b0, 2'd0, 6'd0, 6'h15, 16'h0001}, 32'h0000_0801, 1,
                {1'b1, 1'b0, 2'd0, 6'd0, 6'h15, 16'h0001}, 8);
    expect_lone("response with hops 5 and status 2", {1'b1, 1'b1, 2'd2, 6'd5, 6'h2a, 16'h101c}, 32'h0, 1,
                {1'b1, 1'b1, 2'd2, 6'd5, 6'h2a, 16'h101c}, 8);

    // The idle cycle after each beat carries data that an access would take.
    phase("lone requests with hops 0 for this node");
    expect_lone("write of QP 7 word 0", {1'b0, 1'b1, 2'd0, 6'd0, 6'd0, 16'h101c}, 32'h0200_0003, 0, 0, 200);
    expect_lone("write of QP 7 word 2", {1'b0, 1'b1, 2'd0, 6'd0, 6'h0c, 16'h101e}, 32'hdead_beef, 0, 0, 200);
    expect_lone("read of ID", 32'h0000_0000, 32'h0, 0, 0, 200);
    expect_lone("read of STATUS", {1'b0, 1'b0, 2'd0, 6'd0, 6'h01, 16'h0001}, 32'h0, 0, 0, 200);
    expect_lone("read of QP 7 word 0", {1'b0, 1'b0, 2'd0, 6'd0, 6'd0, 16'h101c}, 32'h0, 0, 0, 200);
    expect_lone("write of ID", {1'b0, 1'b1, 2'd0, 6'd0, 6'd0, 16'h0000}, 32'h1, 0, 0, 200);
    if (lone_beats - lone_before != 11) report_error($sformatf("bench: %0d lone beats seen on ring_in, 11 sent", lone_beats - lone_before));

    phase("frames after the lone beats");
    ring_access(0, 16'h0000, 0);
    if (!ring_answered || ring_status != 0 || ring_data != ID_VALUE)
      report_error($sformatf("ID read after the lone beats: answered %0d status %0d data %h", ring_answered, ring_status, ring_data));
    context_read(7, 0);
    if (!ring_answered || ring_data != word0)
      report_error($sformatf("QP 7 word 0 reads %h after a lone write, expected %h unchanged", ring_data, word0));
    context_read(7, 2);
    if (!ring_answered || ring_data != word2)
      report_error($sformatf("QP 7 word 2 reads %h after a lone write, expected %h unchanged", ring_data, word2));
    ring_access(0, 16'h0001, 0);
    request = make_request(2, 7, 2, 3000);
    push_request(request);
    wait_drained();
    expect_delivered("RDMA write of QP 7 after the lone beats", request.wr_id, 0, segments_of(3000, 1448, 1));

    phase("frames one idle edge after lone requests for this node");
    for (int k = 0; k < 4; k++) begin
      ring_lone_beat(k % 2 ? 32'h4000_101e : 32'h0000_0001, 32'h5555_aaaa, start);
      ring_access(k % 2, 16'h101e, 32'h0702_0000 + 32'(k));
      if (ring_request_ps != start + 4 * RING_HALF_PS) report_error("bench: the frame did not follow the lone beat after one idle edge");
      if (!ring_answered || ring_status != 0)
        report_error($sformatf("%s of QP 7 word 2 one idle edge after a lone beat: answered %0d status %0d", k % 2 ? "write" : "read",
                               ring_answered, ring_status));
    end
    context_read(7, 2);
    if (ring_data != 32'h0702_0003) report_error($sformatf("QP 7 word 2 reads %h, expected 07020003 from the last write", ring_data));
    else phase("four frames answered, each one idle edge after a lone request");
  endtask

  // Both clocks come back to the same phase after the least common multiple
  // of their periods.
  function automatic longint clock_repeat_ps();
    longint a;
    longint b;
    longint rest;
    a = core_high_ps + core_low_ps;
    b = 2 * RING_HALF_PS;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return (core_high_ps + core_low_ps) / a * 2 * RING_HALF_PS;
  endfunction

  // Start a context write on the ring edge at_ps, from the ring edge before
  // it. Times in ps carry a rounding error of one.
  task automatic context_write_at(int qp, int word, bit [31:0] value, longint at_ps);
    while (now_ps() < at_ps - 3 * RING_HALF_PS) @(posedge ring_clk);
    if (now_ps() > at_ps - 2 * RING_HALF_PS + 1) report_error($sformatf("bench: ring edge at %0d ps already passed", at_ps));
    ring_access_checked(1, 16'h1000 + 16'(4 * qp + word), value, 0);
    if (ring_request_ps < at_ps - 1 || ring_request_ps > at_ps + 1)
      report_error($sformatf("bench: write started at %0d ps, not at %0d ps", ring_request_ps, at_ps));
  endtask

  task automatic run_ring_commit();
    int qps [$];
    bit [31:0] old_value;
    bit [31:0] new_value;
    request_t request;
    longint beats_before;
    longint accepted_before;
    longint ring_period_ps;
    longint repeat_ps;
    longint measured_ps;
    longint at_ps;
    int response_edges;
    int edges;
    int early;
    start_up();
    for (int qp = 0; qp < 16; qp++) qps.push_back(qp);
    enable_qps(qps, 1448);

    // not committed: held in the intake behind a full store
    old_value = {16'd1448, 14'h0, 1'b0, 1'b1};
    new_value = {16'd512, 14'h0, 1'b1, 1'b1};
    context_write(40, 0, old_value);
    fill_wqe_store();
    phase("context write of QP 40 behind the full WQE store, ring reset 150 ring cycles after its first beat");
    accepted_before = accepted_total;
    beats_before = ring_out_beats;
    ring_reset_offset = 150;
    context_write(40, 0, new_value);
    if (ring_answered) report_error("the context write held behind a full store was answered before the ring reset");
    if (accepted_total != accepted_before || wr_ready)
      report_error("bench: the intake moved before the ring reset, so the write may have been issued");
    while (ring_reset_active) @(posedge ring_clk);
    phase("ring reset done, both ports released");
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_drained();
    wait_cycles(200);
    if (ring_out_beats != beats_before)
      report_error($sformatf("%0d ring_out beats after the write dropped by the ring reset, expected none", ring_out_beats - beats_before));
    context_read(40, 0);
    if (!ring_answered || ring_data != old_value)
      report_error($sformatf("QP 40 word 0 reads %h after the dropped write, expected %h unchanged", ring_data, old_value));
    else
      phase($sformatf("no response, and QP 40 word 0 still reads %h once the store has drained", ring_data));
    request = make_request(0, 40, 2, 3000);
    push_request(request);
    wait_drained();
    expect_delivered("send of QP 40 after the dropped write", request.wr_id, 0, segments_of(3000, 1448, 0));

    // A write started a whole number of clock repeats after the measured one
    // meets the same edges.
    ring_period_ps = 2 * RING_HALF_PS;
    repeat_ps = clock_repeat_ps();
    while (repeat_ps < 200 * ring_period_ps) repeat_ps *= 2;

    // committed: ring reset on the edge before the response
    old_value = {16'd1448, 14'h0, 1'b0, 1'b1};
    new_value = {16'd512, 14'h0, 1'b1, 1'b1};
    phase($sformatf("undisturbed context writes of QP 41, %0d ns apart", repeat_ps / 1000));
    context_write(41, 0, old_value);
    measured_ps = ring_request_ps + repeat_ps;
    context_write_at(41, 0, old_value, measured_ps);
    response_edges = int'((ring_response_ps - ring_request_ps + ring_period_ps / 2) / ring_period_ps);
    context_write_at(41, 0, old_value, measured_ps + repeat_ps);
    edges = int'((ring_response_ps - ring_request_ps + ring_period_ps / 2) / ring_period_ps);
    phase($sformatf("the response's command beat leaves %0d and %0d ring edges after the first beat", response_edges, edges));
    if (edges != response_edges) report_error("bench: two identical undisturbed writes took different times");
    at_ps = measured_ps + repeat_ps;
    for (early = 1; early <= 3; early += 2) begin
      at_ps += repeat_ps;
      phase($sformatf("identical write of QP 41, ring_rst_n first sampled low on edge %0d, %0d before its response",
                      response_edges - early, early));
      context_write(41, 0, old_value);
      beats_before = ring_out_beats;
      ring_reset_offset = response_edges - early;
      context_write_at(41, 0, new_value, at_ps);
      if ((ring_reset_sampled_ps - at_ps + ring_period_ps / 2) / ring_period_ps != response_edges - early)
        report_error("bench: the ring reset missed its edge");
      if (ring_answered) report_error("the write answered although the ring reset came before its response");
      while (ring_reset_active) @(posedge ring_clk);
      repeat (50) @(posedge ring_clk);
      if (ring_out_beats != beats_before)
        report_error($sformatf("%0d ring_out beats after the committed write, expected none", ring_out_beats - beats_before));
      context_read(41, 0);
      if (!ring_answered || ring_data != new_value)
        report_error($sformatf("QP 41 word 0 reads %h after the committed write, expected %h", ring_data, new_value));
      else
        phase($sformatf("no response, and QP 41 word 0 reads the new value %h", ring_data));
    end
    request = make_request(0, 41, 2, 3000);
    push_request(request);
    wait_drained();
    expect_delivered("send of QP 41 after the committed write", request.wr_id, 1, segments_of(3000, 512, 0));
  endtask

  // register ring collisions

  localparam int ACCESS_ID = 0;
  localparam int ACCESS_STATUS = 1;
  localparam int ACCESS_READ = 2;
  localparam int ACCESS_WRITE = 3;
  localparam int FORWARD_NONE = 0;
  localparam int FORWARD_RESPONSE = 1;
  localparam int FORWARD_REQUEST = 2;
  localparam int FORWARD_LONE_REQUEST = 3;
  localparam int FORWARD_LONE_RESPONSE = 4;
  localparam int COLLIDE_QP = 9;
  localparam int COLLIDE_WORD = 2;
  localparam int COLLIDE_SLOT_EDGES = 50;
  localparam int COLLIDE_MEASURE_EDGES = 40;

  string     access_names [4] = '{"ID read", "STATUS read", "context read", "context write"};
  string     forward_names [5] = '{"no traffic", "another node's response frame", "a request frame with hops left",
                                   "a lone request beat with hops left", "a lone response beat"};
  bit [31:0] status_reference;
  longint    collide_beats = 0;

  // Drive ring_in edge by edge from the edge at at_ps (0: the next one) and
  // collect the ring_out beats of as many edges, numbered from that first one.
  task automatic ring_script(bit valid [$], bit [31:0] data [$], longint at_ps, int edges, output ring_beat_t beats [$]);
    longint start;
    beats = {};
    while (ring_master_busy) @(posedge ring_clk);
    ring_master_busy = 1;
    @(negedge ring_clk);
    while (!ring_rst_n || !ring_rst_previous || now_ps() + RING_HALF_PS < at_ps - 1) @(negedge ring_clk);
    start = now_ps() + RING_HALF_PS;
    if (at_ps > 0 && (start < at_ps - 1 || start > at_ps + 1))
      report_error($sformatf("bench: ring script started at %0d ps, not at %0d ps", start, at_ps));
    for (int e = 0; e < edges; e++) begin
      ring_in_valid = e < valid.size() ? valid[e] : 1'b0;
      ring_in_data = e < data.size() ? data[e] : 32'h0;
      @(posedge ring_clk);
      if (ring_out_valid) beats.push_back(ring_beat_t'{edge_number: e, data: ring_out_data, frame_end: 1'b0});
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_master_busy = 0;
  endtask

  function automatic string beats_text(ring_beat_t beats [$]);
    string text;
    if (beats.size() == 0) return " none";
    text = "";
    foreach (beats[i]) text = {text, $sformatf(" %0d:%h", beats[i].edge_number, beats[i].data)};
    return text;
  endfunction

  function automatic bit edge_taken(ring_beat_t forwarded [$], longint edge_number);
    foreach (forwarded[i])
      if (forwarded[i].edge_number == edge_number) return 1;
    return 0;
  endfunction

  // Forwarded beats must leave on their own edges, nothing may follow a
  // forwarded lone beat at once, and the two beats left over must be the
  // response frame on consecutive edges. With response_edge at -1 the frame
  // may start anywhere. Returns the first rule broken.
  function automatic string ring_fault(ring_beat_t beats [$], ring_beat_t forwarded [$], int lone_edge,
                                       bit [31:0] command, bit [31:0] data, int response_edge);
    ring_beat_t own [$];
    bit found;
    foreach (forwarded[i]) begin
      found = 0;
      foreach (beats[k])
        if (beats[k].edge_number == forwarded[i].edge_number && beats[k].data == forwarded[i].data) found = 1;
      if (!found) return $sformatf("forwarded beat %h missing from edge %0d", forwarded[i].data, forwarded[i].edge_number);
    end
    foreach (beats[k]) begin
      if (lone_edge >= 0 && beats[k].edge_number == lone_edge + 1)
        return $sformatf("beat %h on edge %0d, right behind the forwarded lone beat", beats[k].data, beats[k].edge_number);
      if (!edge_taken(forwarded, beats[k].edge_number)) own.push_back(beats[k]);
    end
    if (own.size() == 0) return "no response frame";
    if (own.size() == 1) return $sformatf("response beat %h alone on edge %0d", own[0].data, own[0].edge_number);
    if (own.size() > 2) return $sformatf("%0d beats besides the forwarded ones, expected the 2 of the response frame", own.size());
    if (own[1].edge_number != own[0].edge_number + 1)
      return $sformatf("response frame split: command beat on edge %0d, data beat on edge %0d", own[0].edge_number, own[1].edge_number);
    if (own[0].data != command || own[1].data != data)
      return $sformatf("response frame %h %h, expected %h %h", own[0].data, own[1].data, command, data);
    if (response_edge >= 0 && own[0].edge_number != response_edge)
      return $sformatf("response frame on edges %0d and %0d, expected %0d and %0d", own[0].edge_number, own[1].edge_number,
                       response_edge, response_edge + 1);
    return "";
  endfunction

  // Report a broken rule with ring_out and the beats expected on it.
  function automatic string check_collision(string name, ring_beat_t beats [$], ring_beat_t forwarded [$], int lone_edge,
                                            bit [31:0] command, bit [31:0] data, int response_edge, int edges);
    ring_beat_t expected [$];
    string fault;
    fault = ring_fault(beats, forwarded, lone_edge, command, data, response_edge);
    if (fault == "") return "";
    for (int e = 0; e < edges; e++) begin
      foreach (forwarded[i])
        if (forwarded[i].edge_number == e) expected.push_back(forwarded[i]);
      if (response_edge >= 0 && e == response_edge) expected.push_back(ring_beat_t'{edge_number: e, data: command, frame_end: 1'b0});
      if (response_edge >= 0 && e == response_edge + 1) expected.push_back(ring_beat_t'{edge_number: e, data: data, frame_end: 1'b1});
    end
    report_error($sformatf("%s: %s; ring_out by edge%s, expected%s", name, fault, beats_text(beats),
                           response_edge >= 0 ? beats_text(expected) : {beats_text(forwarded), " and a response frame"}));
    return fault;
  endfunction

  // One request for this node with forwarded traffic of kind beside it, whose
  // command beat enters on edge offset. Edges count from the request's
  // command beat. The response is expected on the first two free edges from
  // its undisturbed edge due on, or anywhere with due at -1. Returns the edge
  // on which the response started, -1 for none.
  task automatic collide_once(int access, int kind, int offset, int due, longint at_ps, output int response_edge);
    bit         write;
    bit [15:0]  address;
    bit [31:0]  command;
    bit [31:0]  request_data;
    bit [31:0]  expected_data;
    bit [31:0]  forward_command;
    bit [31:0]  forward_out;
    bit [31:0]  forward_data;
    bit         valid [$];
    bit [31:0]  data [$];
    ring_beat_t beats [$];
    ring_beat_t forwarded [$];
    int         lone_edge;
    int         edges;
    string      fault;

    // build the request
    write = access == ACCESS_WRITE;
    case (access)
      ACCESS_ID: address = 16'h0000;
      ACCESS_STATUS: address = 16'h0001;
      default: address = 16'h1000 + 16'(4 * COLLIDE_QP + COLLIDE_WORD);
    endcase
    command = {1'b0, write, 2'd0, 6'd0, 6'(stimulus.next()), address};
    request_data = 32'(stimulus.next());
    case (access)
      ACCESS_ID: expected_data = ID_VALUE;
      ACCESS_STATUS: expected_data = status_reference;
      ACCESS_READ: expected_data = board.context_word(COLLIDE_QP, COLLIDE_WORD);
      default: expected_data = request_data;
    endcase

    // lay out ring_in, stray data on idle edges
    edges = due < 0 ? COLLIDE_MEASURE_EDGES : (due > offset ? due : offset) + 16;
    for (int e = 0; e < edges; e++) begin
      valid.push_back(0);
      data.push_back(32'(stimulus.next()));
    end
    valid[0] = 1;
    data[0] = command;
    valid[1] = 1;
    data[1] = request_data;

    // add the forwarded traffic
    lone_edge = -1;
    if (kind != FORWARD_NONE) begin
      if (kind == FORWARD_RESPONSE || kind == FORWARD_LONE_RESPONSE) begin
        forward_command = {1'b1, 1'(stimulus.next()), 2'(stimulus.range(0, 2)), 6'(stimulus.next()), 6'(stimulus.next()),
                           16'(stimulus.next())};
        forward_out = forward_command;
      end else begin
        forward_command = {1'b0, 1'(stimulus.next()), 2'd0, 6'(stimulus.range(1, 63)), 6'(stimulus.next()), 16'(stimulus.next())};
        forward_out = {forward_command[31:28], forward_command[27:22] - 6'd1, forward_command[21:0]};
      end
      forward_data = 32'(stimulus.next());
      valid[offset] = 1;
      data[offset] = forward_command;
      forwarded.push_back(ring_beat_t'{edge_number: offset + 2, data: forward_out, frame_end: 1'b0});
      if (kind == FORWARD_RESPONSE || kind == FORWARD_REQUEST) begin
        valid[offset + 1] = 1;
        data[offset + 1] = forward_data;
        forwarded.push_back(ring_beat_t'{edge_number: offset + 3, data: forward_data, frame_end: 1'b1});
      end else begin
        lone_edge = offset + 2;
      end
    end

    // predict the response's edge
    response_edge = due;
    if (due >= 0)
      while (edge_taken(forwarded, response_edge) || edge_taken(forwarded, response_edge + 1)
             || (lone_edge >= 0 && response_edge == lone_edge + 1))
        response_edge++;

    // drive and collect
    if (write) board.begin_write(COLLIDE_QP, COLLIDE_WORD, request_data, now_ps());
    ring_script(valid, data, at_ps, edges, beats);
    collide_beats += forwarded.size() + 2;

    // take STATUS from the undisturbed read
    if (access == ACCESS_STATUS && due < 0) begin
      status_reference = beats.size() == 2 ? beats[1].data : 32'h0;
      expected_data = status_reference;
      if (!status_reference[0] || int'(status_reference[11:8]) != lanes)
        report_error($sformatf("ring_collide: STATUS reads %h, expected core ready and %0d lanes", status_reference, lanes));
    end

    // check ring_out
    fault = check_collision(kind == FORWARD_NONE ? $sformatf("ring_collide: undisturbed %s", access_names[access])
                            : $sformatf("ring_collide: %s beside %s entering on edge %0d", access_names[access], forward_names[kind], offset),
                            beats, forwarded, lone_edge, {1'b1, write, 2'd0, 6'd0, command[21:16], address}, expected_data,
                            response_edge, edges);
    if (write) board.end_write(COLLIDE_QP, fault == "");

    // report where the response started
    response_edge = -1;
    foreach (beats[k])
      if (response_edge < 0 && !edge_taken(forwarded, beats[k].edge_number)) response_edge = int'(beats[k].edge_number);
    if (due < 0 && fault != "") response_edge = -1;
  endtask

  task automatic run_ring_collide();
    bit         valid [$];
    bit [31:0]  data [$];
    ring_beat_t beats [$];
    ring_beat_t forwarded [$];
    longint     period_ps;
    longint     span_ps;
    longint     base_ps;
    longint     beats_before;
    int         slots;
    int         turn;
    int         due [$];
    int         response_edge;
    int         last;
    int         delayed;
    bit         steady;
    string      dues;
    string      moved;
    start_up();
    context_write(COLLIDE_QP, COLLIDE_WORD, 32'h0909_0202);

    // collide an ID read
    phase("ID read with another node's response frame entering one idle edge after it");
    beats_before = ring_out_beats;
    collide_beats = 0;
    valid = {1, 1, 0, 1, 1};
    data = {32'h0028_0000, 32'h0000_0000, 32'h0000_0000, 32'hce5c_89c7, 32'h9225_8664};
    forwarded = {ring_beat_t'{edge_number: 5, data: 32'hce5c_89c7, frame_end: 1'b0},
                 ring_beat_t'{edge_number: 6, data: 32'h9225_8664, frame_end: 1'b1}};
    ring_script(valid, data, 0, 40, beats);
    collide_beats += 4;
    if (check_collision("ring_collide: ID read beside another node's response frame entering on edge 3", beats, forwarded, -1,
                        32'h8028_0000, ID_VALUE, 7, 40) == "")
      phase($sformatf("ring_out by edge%s: forwarded frame first, then the response whole", beats_text(beats)));

    // Start the accesses in slots COLLIDE_SLOT_EDGES ring edges apart, within
    // a span that is a whole number of clock repeats. A context access meets
    // the same core edges each time it starts in a given slot, so the
    // undisturbed response edge measured there holds for the whole sweep.
    period_ps = 2 * RING_HALF_PS;
    span_ps = clock_repeat_ps();
    while (span_ps < COLLIDE_SLOT_EDGES * period_ps) span_ps += clock_repeat_ps();
    slots = int'(span_ps / (COLLIDE_SLOT_EDGES * period_ps));
    @(negedge ring_clk);
    base_ps = now_ps() + RING_HALF_PS + 2 * period_ps;
    turn = 0;
    phase($sformatf("accesses in %0d slots %0d ring edges apart, repeating every %0d ns", slots, COLLIDE_SLOT_EDGES, span_ps / 1000));

    for (int access = ACCESS_ID; access <= ACCESS_WRITE; access++) begin
      // measure each slot undisturbed, twice
      turn = (turn + slots - 1) / slots * slots;
      due = {};
      dues = "";
      steady = 1;
      for (int round = 0; round < 2; round++)
        for (int slot = 0; slot < slots; slot++) begin
          collide_once(access, FORWARD_NONE, 0, -1, base_ps + turn / slots * span_ps + slot * COLLIDE_SLOT_EDGES * period_ps,
                       response_edge);
          turn++;
          if (response_edge < 0) steady = 0;
          if (round == 0) begin
            due.push_back(response_edge);
            dues = {dues, $sformatf(" %0d", response_edge)};
          end else if (response_edge != due[slot]) begin
            steady = 0;
            report_error($sformatf("bench: undisturbed %ss in slot %0d answered on edges %0d and %0d", access_names[access], slot,
                                   due[slot], response_edge));
          end
        end
      if (!steady) continue;
      phase($sformatf("%s undisturbed: response command beat on edge%s in slots 0 to %0d", access_names[access], dues, slots - 1));

      // sweep the forwarded traffic
      last = 0;
      foreach (due[slot])
        if (due[slot] + 2 > last) last = due[slot] + 2;
      for (int kind = FORWARD_RESPONSE; kind <= FORWARD_LONE_RESPONSE; kind++) begin
        delayed = 0;
        moved = "";
        for (int offset = 2; offset <= last; offset++) begin
          collide_once(access, kind, offset, due[turn % slots], base_ps + turn / slots * span_ps
                       + (turn % slots) * COLLIDE_SLOT_EDGES * period_ps, response_edge);
          if (response_edge != due[turn % slots]) begin
            delayed++;
            moved = {moved, $sformatf(" %0d:%0d", offset, response_edge)};
          end
          turn++;
        end
        phase($sformatf("%s beside %s entering on edges 2 to %0d: response delayed %0d times (entry:response edge%s)",
                        access_names[access], forward_names[kind], last, delayed, moved));
      end
    end

    // account for every ring_out beat
    repeat (20) @(posedge ring_clk);
    if (ring_out_beats - beats_before != collide_beats)
      report_error($sformatf("ring_collide: %0d ring_out beats, expected %0d", ring_out_beats - beats_before, collide_beats));
    else
      phase($sformatf("%0d ring_out beats, every one expected", collide_beats));
    context_read(COLLIDE_QP, COLLIDE_WORD);
  endtask

  // case files

  task automatic run_case();
    int file;
    string line;
    string command;
    bit [63:0] number [6];
    request_t request;
    int count;
    int line_number;
    int position;
    if (case_path == "") begin
      report_error("no +case=PATH given");
      return;
    end
    file = $fopen(case_path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open case file %s", case_path));
      return;
    end
    case_mode = 1;
    start_up();
    phase($sformatf("case %s", case_path));
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      position = 0;
      while (position < line.len() && line[position] != "#") position++;
      line = line.substr(0, position - 1);
      command = "";
      if ($sscanf(line, "%s", command) < 1) continue;
      if (command == "ring_write") begin
        if ($sscanf(line, "%s %h %h", command, number[0], number[1]) != 3) report_error($sformatf("case line %0d: %s", line_number, line));
        wait_inputs_sent();
        ring_access(1, 16'(number[0]), 32'(number[1]));
      end else if (command == "ring_read") begin
        if ($sscanf(line, "%s %h", command, number[0]) != 2) report_error($sformatf("case line %0d: %s", line_number, line));
        wait_inputs_sent();
        ring_access(0, 16'(number[0]), 0);
      end else if (command == "wr") begin
        if ($sscanf(line, "%s %h %h %h %h %h %h", command, number[0], number[1], number[2], number[3], number[4], number[5]) != 7)
          report_error($sformatf("case line %0d: %s", line_number, line));
        request = '0;
        request.opcode = 4'(number[0]);
        request.qp = 10'(number[1]);
        request.wr_id = 32'(number[2]);
        request.stag = 32'(number[3]);
        request.tagged_offset = number[4];
        request.sge_count = 4'(number[5]);
        count = number[5] > 8 ? 8 : int'(number[5]);
        for (int k = 0; k < count; k++) begin
          line = "";
          if ($fgets(line, file) == 0) report_error($sformatf("case line %0d: missing sge line", line_number));
          line_number++;
          if ($sscanf(line, "%s %h %h", command, number[0], number[1]) != 3 || command != "sge")
            report_error($sformatf("case line %0d: expected an sge line, got %s", line_number, line));
          request.address[k] = number[0];
          request.length[k] = 24'(number[1]);
        end
        wait_inputs_sent();
        maker.beats(request, -1, 0, 0, 1, wr_queue);
        wait_inputs_sent();
      end else if (command == "rr") begin
        if ($sscanf(line, "%s %h %h %h %h %h %h", command, number[0], number[1], number[2], number[3], number[4], number[5]) != 7)
          report_error($sformatf("case line %0d: %s", line_number, line));
        wait_inputs_sent();
        rr_queue.push_back(rr_beat_t'{data: {32'(number[5]), number[4], number[3], 32'(number[2]), 32'(number[1]), 22'h0, 10'(number[0])},
                                      mark: 8'h0});
        wait_inputs_sent();
      end else if (command == "idle") begin
        if ($sscanf(line, "%s %d", command, count) != 2) report_error($sformatf("case line %0d: %s", line_number, line));
        wait_inputs_sent();
        wait_cycles(count);
      end else begin
        report_error($sformatf("case line %0d: unknown command %s", line_number, command));
      end
    end
    $fclose(file);
    wait_drained(200000);
  endtask

  // main

  // Each run is its own process, which keeps the generated code of each small.
  string test_names [$] = {"workload", "latency", "single_sge", "context", "long_message", "errors",
                           "reset_core", "reset_ring", "reset_both", "random", "case", "lane_refill", "lone_beat", "ring_commit",
                           "ring_collide"};
  bit run_started = 0;
  bit run_finished = 0;

  initial begin wait (run_started); if (test_name == "workload") begin run_workload(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "latency") begin run_latency(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "single_sge") begin run_single_sge(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "context") begin run_context(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "long_message") begin run_long_message(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "errors") begin run_errors(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "reset_core") begin run_reset_core(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "reset_ring") begin run_reset_ring(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "reset_both") begin run_reset_both(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "random") begin run_random(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "case") begin run_case(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "lane_refill") begin run_lane_refill(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "lone_beat") begin run_lone_beat(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "ring_commit") begin run_ring_commit(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "ring_collide") begin run_ring_collide(); run_finished = 1; end end

  initial begin : main
    bit known;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_path));
    stimulus = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));
    maker = new(stimulus);
    board = new;
    foreach (outstanding_qp[qp]) outstanding_qp[qp] = 0;
    foreach (descriptors_qp[qp]) descriptors_qp[qp] = 0;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    $display("[0] %s: seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    known = 0;
    foreach (test_names[i])
      if (test_names[i] == test_name) known = 1;
    if (!known) begin
      report_error($sformatf("unknown test %s", test_name));
      end_run();
    end
    run_started = 1;
    wait (run_finished);
    if (!finished) begin
      if (!case_mode) wait_drained();
      phase($sformatf("%0d descriptors, %0d completions, %0d messages accepted in %0d cycles, at most %0d open outcomes for a QP",
                      descriptors_total, completions_total, accepted_total, cycle, board.most_worlds));
      phase($sformatf("longest wr_ready and rr_ready low with cpl_ready high and no store full: %0d and %0d cycles",
                      wr_stall_worst, rr_stall_worst));
      end_run();
    end
  end

endmodule
