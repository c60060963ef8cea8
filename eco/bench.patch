diff -ruN a/tb/pme_cluster_tb.sv b/tb/pme_cluster_tb.sv
--- a/tb/pme_cluster_tb.sv	2026-12-22 14:16:37.854004941 +0000
+++ b/tb/pme_cluster_tb.sv	2026-12-22 14:16:37.856136209 +0000
@@ -210,6 +210,26 @@
   logic [3:0] tap_instruction;
   int tap_job;
 
+  // egress holds against bit 8 of the status word
+  bit port_held;
+  longint port_records;
+  longint hold_count;
+  longint hold_last;
+  longint held_set_from;
+  longint held_clear_after;
+  longint status_accepts [$];
+  longint status_holds [$];
+  int held_required [3];
+  int status_reads;
+  logic status_held;
+  longint status_accept_cycle;
+  longint status_valid_cycle;
+  bit held_directed;
+  bit held_tail;
+  bit held_armed;
+  bit pass_armed;
+  int held_packets;
+
   task automatic fail(input string text);
     $display("%s", text);
     $display("BENCH FAIL %s cycle %0d", phase_label, cycle);
@@ -337,6 +357,56 @@
     end
   endtask
 
+  // bit 8 of every STATUS_READ record against the holds seen at the port. A hold is an edge
+  // with m_axis_tvalid high and m_axis_tready low. The bit must be set when a hold lies
+  // between the edge at which the previous STATUS_READ's record is first valid and the
+  // edge at which this command's beat is taken, both included. It must be clear when no
+  // hold lies after the edge at which the previous STATUS_READ's beat was taken and before
+  // the edge at which this record is first valid. Otherwise either value is right. rst_n
+  // stands in for the previous STATUS_READ in both windows.
+  task automatic check_egress_held();
+    logic [63:0] header;
+    logic value;
+    longint accepted;
+    longint snapshot;
+    int required;
+    if (!rst_n || reset_fell) begin
+      status_accepts.delete();
+      status_holds.delete();
+      held_set_from = cycle + 1;
+      held_clear_after = cycle;
+      port_held = 1'b0;
+      return;
+    end
+    header = m_axis_tdata[63:0];
+    if (m_axis_tvalid === 1'b1 && !port_held) begin
+      port_records++;
+      if (m_axis_tkeep === 16'hffff && header[63:48] === {REC_READ, OP_STATUS_READ, 4'hf, RBK_OK}) begin
+        if (status_accepts.size() == 0)
+          fail($sformatf("STATUS_READ record %016h %016h at cycle %0d without a command", header, m_axis_tdata[127:64], cycle));
+        accepted = status_accepts.pop_front();
+        snapshot = status_holds.pop_front();
+        value = m_axis_tdata[64 + check.STATUS_EGRESS_HELD];
+        required = snapshot >= held_set_from ? 1 : hold_last <= held_clear_after ? 0 : 2;
+        if (required < 2 && value !== required[0])
+          fail($sformatf("STATUS_READ %04h taken at cycle %0d returned bit 8 %b at cycle %0d, expected %0d: last hold at cycle %0d, set by holds from cycle %0d, clear with none after cycle %0d",
+                         header[47:32], accepted, value, cycle, required, hold_last, held_set_from, held_clear_after));
+        held_required[required]++;
+        status_reads++;
+        status_held = value;
+        status_accept_cycle = accepted;
+        status_valid_cycle = cycle;
+        held_set_from = cycle;
+        held_clear_after = accepted;
+      end
+    end
+    port_held = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
+    if (port_held) begin
+      hold_count++;
+      hold_last = cycle;
+    end
+  endtask
+
   always @(negedge rst_n) if (running)
     reset_fell = 1'b1;
 
@@ -356,6 +426,7 @@
     cycle++;
     if (cycle > WATCHDOG_CYCLES)
       fail("watchdog: the run is too long");
+    check_egress_held();
 
     // reset
     if (!rst_n)
@@ -451,6 +522,10 @@
       end
       if (!in_discard && in_config && s_axis_tkeep == 16'hffff && s_axis_tdata[127:124] == OP_INSPECT)
         inspect_expected = s_axis_tdata[0];
+      if (!in_discard && in_config && s_axis_tkeep == 16'hffff && s_axis_tdata[127:124] == OP_STATUS_READ && rst_n && !reset_fell) begin
+        status_accepts.push_back(cycle);
+        status_holds.push_back(hold_last);
+      end
     end
     if (!rst_n || reset_fell) begin
       in_discard = 1'b1;
@@ -530,6 +605,18 @@
         pattern_count = (pattern_count + 1) % pattern_period;
       end
       2: m_axis_tready = hold_release >= 0 && cycle >= hold_release;
+      // hold the next record for one edge
+      3: begin
+        m_axis_tready = !(held_armed && m_axis_tvalid === 1'b1);
+        if (!m_axis_tready)
+          held_armed = 1'b0;
+      end
+      // hold, but take the next record at one edge
+      4: begin
+        m_axis_tready = pass_armed && m_axis_tvalid === 1'b1;
+        if (m_axis_tready)
+          pass_armed = 1'b0;
+      end
       default: m_axis_tready = 1'b1;
     endcase
     if (pwr_off_req && pwr_off_ack === 1'b1 && !pwr_iso_en) begin
@@ -1165,6 +1252,266 @@
     $display("%s: lanes on at cycle %0d", phase_label, cycle);
   endtask
 
+  // directed case egress_held, on a quiet cluster after rst_n
+
+  localparam int HELD_LONG = 200;
+  localparam int HELD_ACROSS = 100;
+  localparam int HELD_AFTER = 20;
+  localparam int HELD_EARLY_GAP = 40;
+  localparam int HELD_RESET = 50;
+  localparam logic [63:0] HELD_STATUS_WORD = 64'h1f;
+  localparam logic [15:0] HELD_TAG = 16'h8800;
+  localparam logic [15:0] HELD_FLOW = 16'h0e1d;
+
+  function automatic logic [63:0] top_read_header(input logic [3:0] op, input logic [15:0] tag);
+    return {REC_READ, op, 4'hf, RBK_OK, tag, 12'h0, 20'h0};
+  endfunction
+
+  task automatic send_command(input logic [3:0] op, input logic [15:0] tag);
+    logic [191:0] beat;
+    longint count_before;
+    beat = '0;
+    beat[127:124] = op;
+    beat[119:104] = tag;
+    beat[143:128] = 16'hffff;
+    beat[144 + TUSER_CONFIG_BIT] = 1'b1;
+    beat[144 + TUSER_FIRST_BIT] = 1'b1;
+    beat[168] = 1'b1;
+    count_before = in_count;
+    present(beat);
+    await_accept(count_before);
+    s_axis_tvalid = 1'b0;
+  endtask
+
+  task automatic wait_quiet();
+    while (!(check.complete() && egress_idle >= LATENCY_SETTLE)) begin
+      @(negedge clk_core);
+      if (cycle - last_progress > STALL_CYCLES) begin
+        check.show_missing(cycle);
+        fail($sformatf("no record for %0d cycles", STALL_CYCLES));
+      end
+    end
+  endtask
+
+  task automatic wait_holds(input longint count);
+    while (hold_count < count)
+      @(negedge clk_core);
+  endtask
+
+  task automatic group_read(input logic [15:0] tag);
+    check.expect_record({64'h0, top_read_header(OP_GROUP_READ, tag)});
+    send_command(OP_GROUP_READ, tag);
+  endtask
+
+  task automatic status_send(input logic [15:0] tag);
+    check.expect_record({HELD_STATUS_WORD | longint'(held_packets) << 32, top_read_header(OP_STATUS_READ, tag)});
+    send_command(OP_STATUS_READ, tag);
+  endtask
+
+  // one byte of payload, which gets an uninspected PKT_END since inspect is clear
+  task automatic payload_byte();
+    logic [191:0] beat;
+    longint count_before;
+    beat = '0;
+    beat[7:0] = 8'h5a;
+    beat[143:128] = 16'h0001;
+    beat[159:144] = HELD_FLOW;
+    beat[144 + TUSER_FIRST_BIT] = 1'b1;
+    beat[168] = 1'b1;
+    check.expect_record({64'h0, REC_PKT_END, HELD_FLOW, 16'd1, 28'h0});
+    count_before = in_count;
+    present(beat);
+    await_accept(count_before);
+    s_axis_tvalid = 1'b0;
+    held_packets++;
+  endtask
+
+  // expected is 0, 1, or -1 for either value
+  task automatic status_result(input logic [15:0] tag, input int reads_before, input int expected, output logic value);
+    wait_quiet();
+    if (status_reads != reads_before + 1)
+      fail($sformatf("STATUS_READ %04h brought %0d records", tag, status_reads - reads_before));
+    value = status_held;
+    $display("%s: STATUS_READ %04h taken at cycle %0d, record valid at %0d, bit 8 %b", phase_label, tag, status_accept_cycle,
+             status_valid_cycle, value);
+    if (expected >= 0 && value !== expected[0])
+      fail($sformatf("STATUS_READ %04h returned bit 8 %b, expected %0d", tag, value, expected));
+  endtask
+
+  task automatic status_read(input logic [15:0] tag, input int expected, output logic value);
+    int reads_before;
+    reads_before = status_reads;
+    status_send(tag);
+    status_result(tag, reads_before, expected, value);
+  endtask
+
+  // one hold of one edge, on a PKT_END sent advance cycles ahead of the STATUS_READ (behind it
+  // when negative), or with no_payload set on the STATUS_READ's own record. A GROUP_READ
+  // would not do, since READ records leave in command order and one ahead delays the
+  // status word. Exactly one of the STATUS_READ and the read after it must return the hold.
+  task automatic held_single(input int advance, input bit no_payload, input logic [15:0] tag, output longint offset,
+                             output longint record_offset, output logic first);
+    longint holds_before;
+    int reads_before;
+    logic second;
+    holds_before = hold_count;
+    reads_before = status_reads;
+    held_armed = 1'b1;
+    egress_mode = 3;
+    if (!no_payload && advance > 0) begin
+      payload_byte();
+      wait_cycles(advance - 1);
+    end
+    status_send(tag);
+    if (!no_payload && advance <= 0) begin
+      wait_cycles(-advance);
+      payload_byte();
+    end
+    status_result(tag, reads_before, -1, first);
+    offset = hold_last - status_accept_cycle;
+    record_offset = status_valid_cycle - status_accept_cycle;
+    wait_quiet();
+    status_read(tag + 16'h1, -1, second);
+    egress_mode = 0;
+    if (hold_count != holds_before + 1)
+      fail($sformatf("%0d holds where one was set up", hold_count - holds_before));
+    $display("%s: one hold at edge %0d of a STATUS_READ whose record is valid at edge %0d: bit 8 %b then %b", phase_label,
+             offset, record_offset, first, second);
+    if ({first, second} !== 2'b10 && {first, second} !== 2'b01)
+      fail($sformatf("a hold at edge %0d of a STATUS_READ was returned by %s", offset,
+                     first === second ? "both reads or by none" : "an unknown bit"));
+  endtask
+
+  task automatic held_reset(input logic [15:0] tag);
+    check.load("", 1'b0, phase_label);
+    egress_mode = 2;
+    hold_release = -1;
+    send_command(OP_GROUP_READ, tag);
+    wait_holds(hold_count + HELD_RESET);
+    beat_count = 0;
+    core_reset_pulse(0);
+    held_packets = 0;
+    egress_mode = 0;
+    wait_ack(1'b0, POWER_UP_LIMIT, "fall after reset");
+    tap_wait();
+    check.load("", 1'b1, phase_label);
+    wait_quiet();
+  endtask
+
+  task automatic egress_held_case();
+    logic value;
+    longint records_before;
+    longint holds_before;
+    int reads_before;
+    longint offset;
+    longint record_offset;
+    longint final_offset;
+    logic first;
+    int latency;
+    logic [63:0] covered;
+    logic [63:0] returned;
+    int clear_offset;
+    string name;
+    name = held_tail ? $sformatf("%s egress_held", case_name) : "egress_held";
+    check.load("", 1'b1, phase_label);
+
+    // a plan can leave any state, so the tail starts from rst_n
+    if (held_tail) begin
+      if (pwr_off_req || pwr_iso_en)
+        fail("the egress_held tail needs the lanes on");
+      phase_label = $sformatf("%s reset", name);
+      held_reset(HELD_TAG);
+    end
+    phase_label = $sformatf("%s first read", name);
+    status_read(HELD_TAG + 16'h01, 0, value);
+
+    // one record in the port register with nothing behind it
+    phase_label = $sformatf("%s long hold", name);
+    records_before = port_records;
+    holds_before = hold_count;
+    egress_mode = 2;
+    hold_release = -1;
+    group_read(HELD_TAG + 16'h02);
+    wait_holds(holds_before + HELD_LONG);
+    egress_mode = 0;
+    wait_quiet();
+    $display("%s: one record held for %0d edges", phase_label, hold_count - holds_before);
+    if (port_records != records_before + 1 || hold_count < holds_before + HELD_LONG)
+      fail($sformatf("%0d records and %0d holds where one record held %0d edges was set up", port_records - records_before,
+                     hold_count - holds_before, HELD_LONG));
+    // the TAP's copy keeps bit 8 clear while the core's is set
+    tap_run(TAP_STEADY);
+    tap_wait();
+    status_read(HELD_TAG + 16'h03, 1, value);
+    phase_label = $sformatf("%s cleared", name);
+    status_read(HELD_TAG + 16'h04, 0, value);
+
+    // holds on both sides of the clear: a GROUP_READ's record holds the port while the
+    // STATUS_READ goes out, and the STATUS_READ's own record is held in turn
+    phase_label = $sformatf("%s hold across the clear", name);
+    holds_before = hold_count;
+    reads_before = status_reads;
+    egress_mode = 2;
+    hold_release = -1;
+    group_read(HELD_TAG + 16'h05);
+    wait_holds(holds_before + 1);
+    status_send(HELD_TAG + 16'h06);
+    wait_cycles(HELD_ACROSS);
+    pass_armed = 1'b1;
+    egress_mode = 4;
+    while (status_reads == reads_before)
+      @(negedge clk_core);
+    holds_before = hold_count;
+    wait_holds(holds_before + HELD_AFTER);
+    egress_mode = 0;
+    status_result(HELD_TAG + 16'h06, reads_before, 1, value);
+    status_read(HELD_TAG + 16'h07, 1, value);
+    status_read(HELD_TAG + 16'h08, 0, value);
+
+    // one hold of one edge, moved from before a STATUS_READ's beat to its own record. Each
+    // is returned by exactly one read. Where the STATUS_READ's record is not delayed, holds
+    // up to the edge before its clear are returned by it and later ones by the read after
+    // it, and every edge up to the clear's is tried, so a hold in the cycle of the clear is
+    // seen to count
+    phase_label = $sformatf("%s single holds", name);
+    held_single(0, 1'b1, HELD_TAG + 16'h10, offset, record_offset, first);
+    if (offset != record_offset || first !== 1'b0)
+      fail("the hold of a STATUS_READ's own record was returned by that STATUS_READ");
+    final_offset = record_offset;
+    held_single(HELD_EARLY_GAP, 1'b0, HELD_TAG + 16'h12, offset, record_offset, first);
+    latency = int'(offset) + HELD_EARLY_GAP;
+    $display("%s: PKT_END valid %0d edges after its beat", phase_label, latency);
+    covered = '0;
+    returned = '0;
+    covered[final_offset] = 1'b1;
+    for (int target = -1; target < int'(final_offset); target++) begin
+      held_single(latency - target, 1'b0, HELD_TAG + 16'h14 + 16'(2 * (target + 1)), offset, record_offset, first);
+      if (record_offset == final_offset && offset >= 0 && offset < final_offset) begin
+        covered[offset] = 1'b1;
+        returned[offset] = first;
+      end
+    end
+    clear_offset = -1;
+    for (int edge_index = 0; edge_index <= int'(final_offset); edge_index++) begin
+      if (covered[edge_index] && !returned[edge_index] && clear_offset < 0)
+        clear_offset = edge_index;
+      if (covered[edge_index] && returned[edge_index] && clear_offset >= 0)
+        fail($sformatf("a hold at edge %0d of a STATUS_READ was returned by it, one at edge %0d by the read after it", edge_index,
+                       clear_offset));
+    end
+    for (int edge_index = 0; edge_index <= clear_offset; edge_index++)
+      if (!covered[edge_index])
+        fail($sformatf("no single hold at edge %0d of a STATUS_READ whose record is valid at edge %0d", edge_index, final_offset));
+    $display("%s: holds at edges 0 to %0d of a STATUS_READ are returned by it, and from edge %0d on by the read after it",
+             phase_label, clear_offset - 1, clear_offset);
+
+    // rst_n while a record is held
+    phase_label = $sformatf("%s reset", name);
+    held_reset(HELD_TAG + 16'h60);
+    phase_label = $sformatf("%s after reset", name);
+    status_read(HELD_TAG + 16'h61, 0, value);
+  endtask
+
   // the run
 
   initial begin
@@ -1245,6 +1592,20 @@
     flows_seen = 0;
     for (int flow = 0; flow < 65536; flow++)
       flow_seen[flow] = 1'b0;
+    port_held = 1'b0;
+    port_records = 0;
+    hold_count = 0;
+    hold_last = -1;
+    held_set_from = 0;
+    held_clear_after = 0;
+    held_required = '{0, 0, 0};
+    status_reads = 0;
+    status_held = 1'b0;
+    status_accept_cycle = -1;
+    status_valid_cycle = -1;
+    held_armed = 1'b0;
+    pass_armed = 1'b0;
+    held_packets = 0;
     phase_label = "reset";
     running = 1'b1;
 
@@ -1271,11 +1632,18 @@
       fail("no +case=NAME");
     if (!$value$plusargs("cases=%s", cases_dir))
       cases_dir = "tests/cases";
-    if (!readable(case_file("plan.hex")))
-      fail($sformatf("%s: cannot be read", case_file("plan.hex")));
+    // egress_held is built here and has no plan; +egress_held runs it after any case's plan
+    held_directed = case_name == "egress_held";
+    held_tail = !held_directed && $test$plusargs("egress_held");
     for (int index = 0; index < MAX_PHASES; index++)
       plan[index] = PLAN_END;
-    $readmemh(case_file("plan.hex"), plan);
+    if (held_directed) begin
+      plan[0] = 32'h0;
+    end else begin
+      if (!readable(case_file("plan.hex")))
+        fail($sformatf("%s: cannot be read", case_file("plan.hex")));
+      $readmemh(case_file("plan.hex"), plan);
+    end
     for (int index = 0; index < MAX_PHASES && plan[index] !== PLAN_END; index++)
       if (plan[index][31:24] == 8'h0a)
         violation_expected = 1'b1;
@@ -1364,6 +1732,8 @@
         default: fail($sformatf("unknown action %02h", action));
       endcase
     end
+    if (held_directed || held_tail)
+      egress_held_case();
     phase_label = $sformatf("%s end", case_name);
     check.load("", 1'b1, phase_label);
     wait_cycles(IDLE_CYCLES);
@@ -1373,6 +1743,8 @@
         fail("isolation was dropped against the rule and the protocol monitor did not flag it");
       $display("protocol monitor flagged %0d violation(s), as the case requires", iso_violations);
     end
+    $display("%s: %0d STATUS_READ records, bit 8 required set in %0d, clear in %0d, free in %0d", case_name, status_reads,
+             held_required[1], held_required[0], held_required[2]);
     if (case_name == "workload")
       $display("FIGURE cycles %0d", cycle);
     $display("%s: %0d ingress beats, %0d egress beats, %0d cycles", case_name, in_count, out_beats, cycle);
diff -ruN a/tb/pme_record_check.sv b/tb/pme_record_check.sv
--- a/tb/pme_record_check.sv	2026-12-22 14:16:37.854273395 +0000
+++ b/tb/pme_record_check.sv	2026-12-22 14:16:37.856332798 +0000
@@ -4,6 +4,7 @@
 
   localparam int MAX_RECORDS = 65536;
   localparam int NUM_FLOWS = 65536;
+  localparam int STATUS_EGRESS_HELD = 8;
 
   logic [127:0] expected [0:MAX_RECORDS-1];
   int next_same [0:MAX_RECORDS-1];
@@ -134,6 +135,34 @@
     total = compare ? lines : 0;
   endtask
 
+  // a record or READ pair that a directed phase expects, after the phase's file, if any
+  task automatic expect_record(input logic [127:0] entry);
+    int flow;
+    if (lines == MAX_RECORDS)
+      fail("more expected records than the record check holds");
+    expected[lines] = entry;
+    next_same[lines] = -1;
+    if (entry[63:60] == REC_READ) begin
+      if (read_head < 0)
+        read_head = lines;
+      else
+        next_same[read_tail] = lines;
+      read_tail = lines;
+    end else if (is_flow_record(entry[63:0]) && entry[127:64] == 64'h0) begin
+      flow = int'(entry[59:44]);
+      if (flow_head[flow] < 0)
+        flow_head[flow] = lines;
+      else
+        next_same[flow_tail[flow]] = lines;
+      flow_tail[flow] = lines;
+    end else begin
+      fail($sformatf("expected entry %032h holds no record", entry));
+    end
+    lines++;
+    if (compared)
+      total = lines;
+  endtask
+
   task automatic measure_clear();
     inspected_bytes = 0;
     end_bytes = 0;
@@ -226,6 +255,7 @@
   // a READ pair from the design
   task automatic take_read(input logic [63:0] header, input logic [63:0] data, input longint cycle);
     int index;
+    logic [127:0] care;
     if ($isunknown({header, data}))
       fail($sformatf("READ with unknown bits %s %s at cycle %0d", hex64(header), hex64(data), cycle));
     well_formed(header, cycle);
@@ -237,7 +267,12 @@
     index = read_head;
     if (index < 0)
       fail($sformatf("%s: unexpected READ %s %s at cycle %0d (every READ has arrived)", label, hex64(header), hex64(data), cycle));
-    if (expected[index] !== {data, header})
+    // bit 8 of the status word follows egress ready cycle by cycle, which the model does not
+    // predict, so the testbench checks it from its own egress monitor
+    care = '1;
+    if (header[63:48] == {REC_READ, OP_STATUS_READ, 4'hf, RBK_OK})
+      care[64 + STATUS_EGRESS_HELD] = 1'b0;
+    if ((expected[index] & care) !== ({data, header} & care))
       fail($sformatf("%s: READ mismatch at expected record %0d, cycle %0d: expected %s %s received %s %s", label, index + 1,
                      cycle, hex64(expected[index][63:0]), hex64(expected[index][127:64]), hex64(header), hex64(data)));
     read_head = next_same[index];
