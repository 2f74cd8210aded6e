diff --git a/rtl/wseg_dispatch.sv b/rtl/wseg_dispatch.sv
index d0e2c35..1fd8467 100644
--- a/rtl/wseg_dispatch.sv
+++ b/rtl/wseg_dispatch.sv
@@ -273,14 +273,20 @@ module wseg_dispatch
 
   assign refill_ready = list_valid_q & lane_room & ~refill;
 
-  // The lane number wraps as an unsigned count. A size cast of a signed sum
-  // stays signed, and lanes 4 to 7 then read as negative indexes.
+  // The lane number wraps at LANES, which need not be a power of two. The
+  // sum is taken in an unsigned int, because a size cast of a signed sum
+  // stays signed and lanes 4 to 7 then read as negative indexes.
   always_comb begin
+    int unsigned sum;
     logic [LANE_BITS-1:0] lane;
     refill_choice = '0;
     refill_found = 1'b0;
     for (int step = 1; step <= LANES; step++) begin
-      lane = refill_turn_q + LANE_BITS'(unsigned'(step));
+      sum = int'(refill_turn_q) + unsigned'(step);
+      if (sum >= unsigned'(LANES)) begin
+        sum = sum - unsigned'(LANES);
+      end
+      lane = LANE_BITS'(sum);
       if (!refill_found && refill_ready[lane]) begin
         refill_found = 1'b1;
         refill_choice = lane;
diff --git a/tb/wseg_tb.sv b/tb/wseg_tb.sv
index b93423b..c64f88f 100644
--- a/tb/wseg_tb.sv
+++ b/tb/wseg_tb.sv
@@ -1,7 +1,11 @@
 // Wainwright-SEG testbench
 `timescale 1ns/1ps
 
-module wseg_tb;
+// LANES is the lane count that the block under test was built with. The
+// bench checks it against STATUS and never passes it to the block.
+module wseg_tb #(
+  parameter int LANES = 8
+);
   import wseg_tb_pkg::*;
 
   localparam longint RING_HALF_PS = 2000;
@@ -797,6 +801,9 @@ module wseg_tb;
   int        ring_reset_offset = -1;
   longint    ring_reset_sampled_ps = -1;
   bit        ring_reset_active = 0;
+  longint    ring_out_beats = 0;
+  longint    lone_quiet_edge = -1;
+  int        lone_beats = 0;
 
   // Ring reset a number of edges after a frame's first beat (0: on that beat).
   task automatic scheduled_ring_reset(int offset);
@@ -823,6 +830,9 @@ module wseg_tb;
           report_error($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
         if (!ring_rst_previous && ring_out_valid)
           report_error("ring_out_valid high while the ring is in reset");
+        if (ring_out_valid) ring_out_beats++;
+        if (ring_cycle == lone_quiet_edge && ring_out_valid)
+          report_error($sformatf("ring_out: beat %h right behind a forwarded lone beat", ring_out_data));
         if (forward_queue.size() > 0 && forward_queue[0].edge_number < ring_cycle) begin
           report_error("bench: forwarded beat missed");
           forward_queue.delete();
@@ -901,8 +911,11 @@ module wseg_tb;
           if (in_fate == 2) drops_seen++;
           if (in_fate == 3) node_busy = 1;
         end else if (in_command) begin
-          report_error("bench: ring command beat without a data beat");
+          // A lone beat starts no access. A forwarded one leaves alone, so
+          // ring_out must be idle on the edge after it.
           in_command = 0;
+          lone_beats++;
+          if (in_fate == 1) lone_quiet_edge = ring_cycle + 2;
         end
       end
       ring_rst_previous = rst;
@@ -1080,6 +1093,7 @@ module wseg_tb;
       if (lanes == 0) begin
         lanes = int'(ring_data[11:8]);
         if (lanes < 3 || lanes > 10) report_error($sformatf("ring: STATUS reports %0d lanes, outside 3 to 10", lanes));
+        if (lanes != LANES) report_error($sformatf("ring: STATUS reports %0d lanes, the block was built with LANES %0d", lanes, LANES));
       end else if (int'(ring_data[11:8]) != lanes) begin
         report_error($sformatf("ring: STATUS lanes changed from %0d to %0d", lanes, ring_data[11:8]));
       end
@@ -1814,7 +1828,10 @@ module wseg_tb;
     phase("1 MiB RDMA write of QP 10 on desc0 and three sends of QP 10 behind it, among paced 4 KiB sends of other QPs");
     paced_qps[0] = {0, 2, 4, 6, 8, 12, 14};
     paced_qps[1] = {1, 3, 5, 7, 9, 11, 13, 15};
-    paced_period = 10;
+
+    // Stretch the pacing below 8 lanes, as 70 / (LANES - 1) cycles, so that
+    // the lanes beside the write are loaded as at 8 lanes.
+    paced_period = lanes < 8 ? (70 + lanes - 2) / (lanes - 1) : 10;
     paced_on = 1;
     wait_cycles(400);
 
@@ -1850,8 +1867,9 @@ module wseg_tb;
     other_end[1] = descriptors_port[1];
     paced_on = 0;
 
-    // Each port is offered 3 segments every 10 cycles. The lanes left beside
-    // the write cut 7 in 8 cycles with 8 lanes, so both ports must keep up.
+    // Each port is offered 3 segments every paced_period cycles. The LANES - 1
+    // lanes left beside the write cut that many segments in 8 cycles, so
+    // both ports must keep up.
     offered = 3.0 / real'(paced_period);
     phase($sformatf("each port offered %0.3f descriptors per cycle of other QPs, %0d lanes beside the write cut %0.3f",
                     offered, lanes - 1, real'(lanes - 1) / 8.0));
@@ -1924,6 +1942,14 @@ module wseg_tb;
     expected = reads ? RR_SLOTS + (lanes - 1) + 4 : WQE_SLOTS + 2;
     port0_qps = {0};
     port1_qps = {1, 3, 5, 7, 9, 11, 13, 15};
+
+    // Give port 1 a QP for each of its LANES - 1 lanes, because the messages
+    // of a QP on one port are cut one at a time. A count that is a multiple
+    // of 3 would leave some of them without messages in the stream below.
+    for (int qp = 17; port1_qps.size() < lanes - 1 || port1_qps.size() % 3 == 0; qp += 2) begin
+      configure_qp(qp, 1, 1, 1448);
+      port1_qps.push_back(qp);
+    end
     phase($sformatf("desc1 stalled while %s of several segments for port 1 fill the %0d slots of their store, short messages of QP 0 for port 0 between them",
                     name, store));
     ready_mode[1] = 2;
@@ -2154,8 +2180,24 @@ module wseg_tb;
     expect_all_delivered("lane lists on the high WQE slots", ids, ports, segments);
   endtask
 
-  task automatic run_long_message();
+  // Stall both descriptor ports and fill the WQE store from QPs 0 to 15.
+  // Messages of four segments or more never build their last descriptor
+  // here, since a stalled port holds at most three of a lane's segments.
+  task automatic fill_wqe_store();
     longint held;
+    phase("both descriptor ports stalled: 256 three-beat work requests in WQE slots and 1 in the intake");
+    ready_mode[0] = 2;
+    ready_mode[1] = 2;
+    held = accepted_total;
+    for (int i = 0; i < 290; i++) push_request(make_request(stimulus.range(0, 2), i % 16, 6, longint'(stimulus.range(4400, 5600))));
+    wait_intake_stopped(400, 5000);
+    phase($sformatf("%0d three-beat work requests accepted before wr_ready stayed low, %0d open", accepted_total - held, wqe_open));
+    if (accepted_total - held != WQE_SLOTS + 1)
+      report_error($sformatf("both ports stalled: %0d three-beat work requests accepted, expected %0d", accepted_total - held, WQE_SLOTS + 1));
+    if (wr_ready) report_error("wr_ready stays high with the WQE store full");
+  endtask
+
+  task automatic run_long_message();
     int qps [$];
     request_t request;
     longint count_start;
@@ -2211,18 +2253,7 @@ module wseg_tb;
     configure_qp(14, 1, 0, 1448);
     configure_qp(15, 1, 1, 1448);
 
-    // Messages of four segments or more never build their last descriptor
-    // here, since a stalled port holds at most three of a lane's segments.
-    phase("both descriptor ports stalled: 256 three-beat work requests in WQE slots and 1 in the intake");
-    ready_mode[0] = 2;
-    ready_mode[1] = 2;
-    held = accepted_total;
-    for (int i = 0; i < 290; i++) push_request(make_request(stimulus.range(0, 2), i % 16, 6, longint'(stimulus.range(4400, 5600))));
-    wait_intake_stopped(400, 5000);
-    phase($sformatf("%0d three-beat work requests accepted before wr_ready stayed low, %0d open", accepted_total - held, wqe_open));
-    if (accepted_total - held != WQE_SLOTS + 1)
-      report_error($sformatf("both ports stalled: %0d three-beat work requests accepted, expected %0d", accepted_total - held, WQE_SLOTS + 1));
-    if (wr_ready) report_error("wr_ready stays high with the WQE store full");
+    fill_wqe_store();
     ready_mode[0] = 0;
     ready_mode[1] = 0;
     wait_drained();
@@ -2856,8 +2887,9 @@ module wseg_tb;
   endtask
 
   // Reset the core while both stores are full, then fill them once more to
-  // show that the reset gave back every slot. Eight QPs at MULPDU 1448 give
-  // every lane a read response and keep the drain short.
+  // show that the reset gave back every slot. A QP for each lane, eight at
+  // least, at MULPDU 1448 gives every lane a read response and keeps the drain
+  // short. A QP's messages on one port take one lane at a time.
   task automatic reset_with_stores_full();
     bit [31:0] dropped [$];
     bit [31:0] ids [$];
@@ -2867,6 +2899,7 @@ module wseg_tb;
     int errors_before;
     phase("both descriptor ports stalled until both stores are full");
     qps = {8, 9, 10, 11, 12, 13, 14, 15};
+    while (qps.size() < lanes) qps.push_back(8 + qps.size());
     set_ready_all(0);
     fill_both_stores(qps, dropped, ports, segments);
 
@@ -3130,6 +3163,289 @@ module wseg_tb;
     foreach (qps[i]) context_read(qps[i], 1);
   endtask
 
+  // directed runs
+
+  // Eight RDMA writes of one QP at MULPDU 64, ten segments each, offered back
+  // to back with every output ready.
+  task automatic run_lane_refill();
+    request_t request;
+    longint start_cycle;
+    longint limit;
+    int delivered;
+    int completed;
+    string missing;
+    start_up();
+    phase("QP 7 enabled on desc0 at MULPDU 64");
+    context_write(7, 0, 32'h0040_0001);
+
+    phase("eight 500-byte RDMA writes of QP 7 back to back, wr_id 1 to 8");
+    for (int id = 1; id <= 8; id++) begin
+      request = '0;
+      request.opcode = 4'd2;
+      request.sge_count = 4'd1;
+      request.qp = 10'd7;
+      request.wr_id = 32'(id);
+      request.stag = 32'd9;
+      request.tagged_offset = 64'd0;
+      request.address[0] = 64'h1000 * 64'(id);
+      request.length[0] = 24'd500;
+      maker.beats(request, -1, 0, 0, 1, wr_queue);
+    end
+
+    // Bound the run by one lane cutting the messages one after another, each
+    // with its 16-cycle first-descriptor latency, and allow twice that.
+    start_cycle = cycle;
+    limit = 2 * 8 * (16 + 8 * segments_of(500, 64, 1));
+    delivered = 0;
+    completed = 0;
+    while (completed < 8 && cycle - start_cycle < limit) begin
+      @(posedge core_clk);
+      delivered = 0;
+      completed = 0;
+      for (int id = 1; id <= 8; id++) begin
+        delivered += descriptors_of(32'(id));
+        completed += completions_of(32'(id));
+      end
+    end
+    if (completed < 8) begin
+      missing = "";
+      for (int id = 1; id <= 8; id++)
+        if (completions_of(32'(id)) == 0) missing = {missing, $sformatf(" %0d (%0d descriptors)", id, descriptors_of(32'(id)))};
+      report_error($sformatf("lane_refill: %0d of 80 descriptors and %0d of 8 completions after %0d cycles, none for wr_id%s",
+                             delivered, completed, limit, missing));
+      end_run();
+      return;
+    end
+    phase($sformatf("all 8 completions %0d cycles after the writes were queued (bound %0d)", cycle - start_cycle, limit));
+    wait_drained();
+    for (int id = 1; id <= 8; id++) expect_delivered($sformatf("RDMA write wr_id %0d", id), 32'(id), 0, 10);
+  endtask
+
+  // Drive a command beat with no data beat behind it. The idle cycle after
+  // it carries trailing on ring_in_data.
+  task automatic ring_lone_beat(bit [31:0] command, bit [31:0] trailing, output longint start);
+    @(negedge ring_clk);
+    while (!ring_rst_n || !ring_rst_previous) @(negedge ring_clk);
+    ring_in_valid = 1;
+    ring_in_data = command;
+    start = now_ps() + RING_HALF_PS;
+    @(negedge ring_clk);
+    ring_in_valid = 0;
+    ring_in_data = trailing;
+  endtask
+
+  // Send a lone beat and watch ring_out for edges edges after the one that
+  // took it. A forwarded beat must leave alone two edges later, as expected.
+  task automatic expect_lone(string name, bit [31:0] command, bit [31:0] trailing, bit forwarded, bit [31:0] expected, int edges);
+    longint start;
+    longint offset;
+    int beats;
+    int errors_before;
+    while (ring_master_busy) @(posedge ring_clk);
+    ring_master_busy = 1;
+    errors_before = error_count;
+    ring_lone_beat(command, trailing, start);
+    beats = 0;
+    while (now_ps() < start + longint'(edges) * 2 * RING_HALF_PS) begin
+      @(posedge ring_clk);
+      offset = (now_ps() - start) / (2 * RING_HALF_PS);
+      if (!ring_out_valid) continue;
+      beats++;
+      if (!forwarded)
+        report_error($sformatf("%s: ring_out beat %h %0d edges after the lone beat %h, expected none", name, ring_out_data, offset, command));
+      else if (offset != 2 || ring_out_data != expected)
+        report_error($sformatf("%s: ring_out beat %h %0d edges after the lone beat %h, expected %h after 2 edges", name,
+                               ring_out_data, offset, command, expected));
+    end
+    if (forwarded && beats == 0) report_error($sformatf("%s: lone beat %h was not forwarded", name, command));
+    ring_master_busy = 0;
+    if (error_count != errors_before) return;
+    if (forwarded) phase($sformatf("%s: %h in, %h out alone two edges later", name, command, expected));
+    else phase($sformatf("%s: %h ignored, ring_out idle for %0d edges", name, command, edges));
+  endtask
+
+  task automatic run_lone_beat();
+    bit [31:0] word0;
+    bit [31:0] word2;
+    request_t request;
+    int lone_before;
+    longint start;
+    start_up();
+    lone_before = lone_beats;
+    word0 = {16'd1448, 14'h1a5, 1'b0, 1'b1};
+    word2 = 32'hc0de_0702;
+    context_write(7, 0, word0);
+    context_write(7, 2, word2);
+
+    phase("lone beats for other nodes");
+    expect_lone("request with hops 3", 32'h00ea_1234, 32'h0000_0001, 1, 32'h00aa_1234, 8);
+    expect_lone("write request with hops 1", {1'b0, 1'b1, 2'd0, 6'd1, 6'h3f, 16'h101c}, 32'h0040_0001, 1,
+                {1'b0, 1'b1, 2'd0, 6'd0, 6'h3f, 16'h101c}, 8);
+    expect_lone("request with hops 63", {1'b0, 1'b0, 2'd0, 6'd63, 6'h15, 16'h0000}, 32'h0, 1,
+                {1'b0, 1'b0, 2'd0, 6'd62, 6'h15, 16'h0000}, 8);
+    expect_lone("response with hops 0", {1'b1, 1'b0, 2'd0, 6'd0, 6'h15, 16'h0001}, 32'h0000_0801, 1,
+                {1'b1, 1'b0, 2'd0, 6'd0, 6'h15, 16'h0001}, 8);
+    expect_lone("response with hops 5 and status 2", {1'b1, 1'b1, 2'd2, 6'd5, 6'h2a, 16'h101c}, 32'h0, 1,
+                {1'b1, 1'b1, 2'd2, 6'd5, 6'h2a, 16'h101c}, 8);
+
+    // The idle cycle after each beat carries data that an access would take.
+    phase("lone requests with hops 0 for this node");
+    expect_lone("write of QP 7 word 0", {1'b0, 1'b1, 2'd0, 6'd0, 6'd0, 16'h101c}, 32'h0200_0003, 0, 0, 200);
+    expect_lone("write of QP 7 word 2", {1'b0, 1'b1, 2'd0, 6'd0, 6'h0c, 16'h101e}, 32'hdead_beef, 0, 0, 200);
+    expect_lone("read of ID", 32'h0000_0000, 32'h0, 0, 0, 200);
+    expect_lone("read of STATUS", {1'b0, 1'b0, 2'd0, 6'd0, 6'h01, 16'h0001}, 32'h0, 0, 0, 200);
+    expect_lone("read of QP 7 word 0", {1'b0, 1'b0, 2'd0, 6'd0, 6'd0, 16'h101c}, 32'h0, 0, 0, 200);
+    expect_lone("write of ID", {1'b0, 1'b1, 2'd0, 6'd0, 6'd0, 16'h0000}, 32'h1, 0, 0, 200);
+    if (lone_beats - lone_before != 11) report_error($sformatf("bench: %0d lone beats seen on ring_in, 11 sent", lone_beats - lone_before));
+
+    phase("frames after the lone beats");
+    ring_access(0, 16'h0000, 0);
+    if (!ring_answered || ring_status != 0 || ring_data != ID_VALUE)
+      report_error($sformatf("ID read after the lone beats: answered %0d status %0d data %h", ring_answered, ring_status, ring_data));
+    context_read(7, 0);
+    if (!ring_answered || ring_data != word0)
+      report_error($sformatf("QP 7 word 0 reads %h after a lone write, expected %h unchanged", ring_data, word0));
+    context_read(7, 2);
+    if (!ring_answered || ring_data != word2)
+      report_error($sformatf("QP 7 word 2 reads %h after a lone write, expected %h unchanged", ring_data, word2));
+    ring_access(0, 16'h0001, 0);
+    request = make_request(2, 7, 2, 3000);
+    push_request(request);
+    wait_drained();
+    expect_delivered("RDMA write of QP 7 after the lone beats", request.wr_id, 0, segments_of(3000, 1448, 1));
+
+    phase("frames one idle edge after lone requests for this node");
+    for (int k = 0; k < 4; k++) begin
+      ring_lone_beat(k % 2 ? 32'h4000_101e : 32'h0000_0001, 32'h5555_aaaa, start);
+      ring_access(k % 2, 16'h101e, 32'h0702_0000 + 32'(k));
+      if (ring_request_ps != start + 4 * RING_HALF_PS) report_error("bench: the frame did not follow the lone beat after one idle edge");
+      if (!ring_answered || ring_status != 0)
+        report_error($sformatf("%s of QP 7 word 2 one idle edge after a lone beat: answered %0d status %0d", k % 2 ? "write" : "read",
+                               ring_answered, ring_status));
+    end
+    context_read(7, 2);
+    if (ring_data != 32'h0702_0003) report_error($sformatf("QP 7 word 2 reads %h, expected 07020003 from the last write", ring_data));
+    else phase("four frames answered, each one idle edge after a lone request");
+  endtask
+
+  // Start a context write on the ring edge at_ps, from the ring edge before
+  // it. Times in ps carry a rounding error of one.
+  task automatic context_write_at(int qp, int word, bit [31:0] value, longint at_ps);
+    while (now_ps() < at_ps - 3 * RING_HALF_PS) @(posedge ring_clk);
+    if (now_ps() > at_ps - 2 * RING_HALF_PS + 1) report_error($sformatf("bench: ring edge at %0d ps already passed", at_ps));
+    ring_access_checked(1, 16'h1000 + 16'(4 * qp + word), value, 0);
+    if (ring_request_ps < at_ps - 1 || ring_request_ps > at_ps + 1)
+      report_error($sformatf("bench: write started at %0d ps, not at %0d ps", ring_request_ps, at_ps));
+  endtask
+
+  task automatic run_ring_commit();
+    int qps [$];
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    request_t request;
+    longint beats_before;
+    longint accepted_before;
+    longint core_period_ps;
+    longint ring_period_ps;
+    longint repeat_ps;
+    longint measured_ps;
+    longint at_ps;
+    int response_edges;
+    int edges;
+    int early;
+    longint a;
+    longint b;
+    start_up();
+    for (int qp = 0; qp < 16; qp++) qps.push_back(qp);
+    enable_qps(qps, 1448);
+
+    // not committed: held in the intake behind a full store
+    old_value = {16'd1448, 14'h0, 1'b0, 1'b1};
+    new_value = {16'd512, 14'h0, 1'b1, 1'b1};
+    context_write(40, 0, old_value);
+    fill_wqe_store();
+    phase("context write of QP 40 behind the full WQE store, ring reset 150 ring cycles after its first beat");
+    accepted_before = accepted_total;
+    beats_before = ring_out_beats;
+    ring_reset_offset = 150;
+    context_write(40, 0, new_value);
+    if (ring_answered) report_error("the context write held behind a full store was answered before the ring reset");
+    if (accepted_total != accepted_before || wr_ready)
+      report_error("bench: the intake moved before the ring reset, so the write may have been issued");
+    while (ring_reset_active) @(posedge ring_clk);
+    phase("ring reset done, both ports released");
+    ready_mode[0] = 0;
+    ready_mode[1] = 0;
+    wait_drained();
+    wait_cycles(200);
+    if (ring_out_beats != beats_before)
+      report_error($sformatf("%0d ring_out beats after the write dropped by the ring reset, expected none", ring_out_beats - beats_before));
+    context_read(40, 0);
+    if (!ring_answered || ring_data != old_value)
+      report_error($sformatf("QP 40 word 0 reads %h after the dropped write, expected %h unchanged", ring_data, old_value));
+    else
+      phase($sformatf("no response, and QP 40 word 0 still reads %h once the store has drained", ring_data));
+    request = make_request(0, 40, 2, 3000);
+    push_request(request);
+    wait_drained();
+    expect_delivered("send of QP 40 after the dropped write", request.wr_id, 0, segments_of(3000, 1448, 0));
+
+    // Both clocks come back to the same phase after the least common multiple
+    // of their periods, so a write started a whole number of such spans
+    // later meets the same edges as the measured one.
+    core_period_ps = core_high_ps + core_low_ps;
+    ring_period_ps = 2 * RING_HALF_PS;
+    a = core_period_ps;
+    b = ring_period_ps;
+    while (b != 0) begin
+      longint rest;
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    repeat_ps = core_period_ps / a * ring_period_ps;
+    while (repeat_ps < 200 * ring_period_ps) repeat_ps *= 2;
+
+    // committed: ring reset on the edge before the response
+    old_value = {16'd1448, 14'h0, 1'b0, 1'b1};
+    new_value = {16'd512, 14'h0, 1'b1, 1'b1};
+    phase($sformatf("undisturbed context writes of QP 41, %0d ns apart", repeat_ps / 1000));
+    context_write(41, 0, old_value);
+    measured_ps = ring_request_ps + repeat_ps;
+    context_write_at(41, 0, old_value, measured_ps);
+    response_edges = int'((ring_response_ps - ring_request_ps + ring_period_ps / 2) / ring_period_ps);
+    context_write_at(41, 0, old_value, measured_ps + repeat_ps);
+    edges = int'((ring_response_ps - ring_request_ps + ring_period_ps / 2) / ring_period_ps);
+    phase($sformatf("the response's command beat leaves %0d and %0d ring edges after the first beat", response_edges, edges));
+    if (edges != response_edges) report_error("bench: two identical undisturbed writes took different times");
+    at_ps = measured_ps + repeat_ps;
+    for (early = 1; early <= 3; early += 2) begin
+      at_ps += repeat_ps;
+      phase($sformatf("identical write of QP 41, ring_rst_n first sampled low on edge %0d, %0d before its response",
+                      response_edges - early, early));
+      context_write(41, 0, old_value);
+      beats_before = ring_out_beats;
+      ring_reset_offset = response_edges - early;
+      context_write_at(41, 0, new_value, at_ps);
+      if ((ring_reset_sampled_ps - at_ps + ring_period_ps / 2) / ring_period_ps != response_edges - early)
+        report_error("bench: the ring reset missed its edge");
+      if (ring_answered) report_error("the write answered although the ring reset came before its response");
+      while (ring_reset_active) @(posedge ring_clk);
+      repeat (50) @(posedge ring_clk);
+      if (ring_out_beats != beats_before)
+        report_error($sformatf("%0d ring_out beats after the committed write, expected none", ring_out_beats - beats_before));
+      context_read(41, 0);
+      if (!ring_answered || ring_data != new_value)
+        report_error($sformatf("QP 41 word 0 reads %h after the committed write, expected %h", ring_data, new_value));
+      else
+        phase($sformatf("no response, and QP 41 word 0 reads the new value %h", ring_data));
+    end
+    request = make_request(0, 41, 2, 3000);
+    push_request(request);
+    wait_drained();
+    expect_delivered("send of QP 41 after the committed write", request.wr_id, 1, segments_of(3000, 512, 0));
+  endtask
+
   // case files
 
   task automatic run_case();
@@ -3217,7 +3533,7 @@ module wseg_tb;
 
   // Each run is its own process, which keeps the generated code of each small.
   string test_names [$] = {"workload", "latency", "single_sge", "context", "long_message", "errors",
-                           "reset_core", "reset_ring", "reset_both", "random", "case"};
+                           "reset_core", "reset_ring", "reset_both", "random", "case", "lane_refill", "lone_beat", "ring_commit"};
   bit run_started = 0;
   bit run_finished = 0;
 
@@ -3232,6 +3548,9 @@ module wseg_tb;
   initial begin wait (run_started); if (test_name == "reset_both") begin run_reset_both(); run_finished = 1; end end
   initial begin wait (run_started); if (test_name == "random") begin run_random(); run_finished = 1; end end
   initial begin wait (run_started); if (test_name == "case") begin run_case(); run_finished = 1; end end
+  initial begin wait (run_started); if (test_name == "lane_refill") begin run_lane_refill(); run_finished = 1; end end
+  initial begin wait (run_started); if (test_name == "lone_beat") begin run_lone_beat(); run_finished = 1; end end
+  initial begin wait (run_started); if (test_name == "ring_commit") begin run_ring_commit(); run_finished = 1; end end
 
   initial begin : main
     bit known;
