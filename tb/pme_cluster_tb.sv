module pme_cluster_tb;

  import pme_pkg::*;

  // the line-rate cases send up to 2,000 packets of 1,500 bytes in one phase
`ifdef RATE_TRAFFIC
  localparam int MAX_BEATS = 262144;
`else
  localparam int MAX_BEATS = 65536;
`endif
  localparam int MAX_PHASES = 256;
  localparam longint WATCHDOG_CYCLES = 3000000;
  localparam longint STALL_CYCLES = 20000;
  localparam int IDLE_CYCLES = 200;
  localparam int RESET_CYCLES = 20;
  localparam int CORE_RESET_PULSE = 5;
  // edges that a READ is held on m_axis before rst_n falls under it
  localparam int HELD_EDGES = 4;
  // time for combinational outputs to follow rst_n
  localparam realtime RESET_SETTLE_NS = 0.010;
  localparam int POWER_UP_LIMIT = 2000;
  localparam int ISOLATION_DELAY = 2;
  localparam int SETTLE_CYCLES = 20;
  localparam int STALL_LOW = 24;
  localparam int STALL_PERIOD = 48;
  // a power-off request is seen by ingress within this many cycles
  localparam int DRAIN_LATENCY = 4;
  // the TAP samples the status word through a handshake, so a read reflects a state that
  // has held for about eight tck cycles
  localparam int STATUS_SETTLE = 150;
  // port latencies, in clk_core cycles
  localparam int READY_AFTER_RESET = 4;
  localparam int ACK_AFTER_RESET = 292;
  localparam int ACK_AFTER_POWER_ON = 291;
  // first record of a one-beat packet whose steps start at the root and never retry
  localparam int RECORD_LATENCY = 26;
  localparam int STEP_CYCLES = 4;
  // a step that misses from an ordinary state issues again, keyed from the root
  localparam int RETRY_CYCLES = 4;
  localparam int BANK_READ_LATENCY = 20;
  localparam int PATTERN_READ_LATENCY = 23;
  localparam int REGISTER_READ_LATENCY = 18;
  localparam int TOP_READ_LATENCY = 12;
  // a latency packet is sent only after egress has been idle this long
  localparam int LATENCY_SETTLE = 32;
  localparam logic [191:0] BEAT_END = '1;
  localparam logic [31:0] PLAN_END = '1;

  // ports
  logic clk_core;
  logic rst_n;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [TUSER_W-1:0] s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic pwr_off_req;
  logic pwr_iso_en;
  logic pwr_off_ack;
  logic tck;
  logic jtag_trst_n;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  pme_cluster dut (
    .clk_core,
    .rst_n,
    .s_axis_tdata,
    .s_axis_tkeep,
    .s_axis_tlast,
    .s_axis_tuser,
    .s_axis_tvalid,
    .s_axis_tready,
    .m_axis_tdata,
    .m_axis_tkeep,
    .m_axis_tlast,
    .m_axis_tvalid,
    .m_axis_tready,
    .pwr_off_req,
    .pwr_iso_en,
    .pwr_off_ack,
    .tck,
    .jtag_trst_n,
    .jtag_tms,
    .jtag_tdi,
    .jtag_tdo,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  pme_record_check check ();
  // the loss monitor reaches into the design, so it is built only for the loss table
`ifdef LOSS_MONITOR
  pme_loss_monitor loss ();
`endif

  // run settings
  string case_name;
  string cases_dir;
  realtime period_ns;
  realtime high_ns;
  realtime low_ns;
  logic [31:0] plan [0:MAX_PHASES-1];
  logic [191:0] beats [0:MAX_BEATS-1];
  int beat_count;
  string phase_label;

  // monitor state
  bit running = 1'b0;
  longint cycle;
  longint reset_release_cycle;
  longint last_progress;
  longint in_count;
  longint out_beats;
  longint first_beat_cycle;
  realtime first_beat_ns;
  int egress_idle;
  int reset_edges;
  int release_edges;
  int stall_edges;
  realtime reset_fall_ns;
  int request_cycles;
  bit settled;
  bit tdo_settled;
  bit in_stalled;
  logic [168:0] in_held;
  bit out_stalled;
  logic [144:0] out_held;
  bit in_config;
  bit in_discard;
  bit inspect_expected;
  bit iso_previous;
  bit ack_previous;
  int iso_violations;
  bit violation_expected;

  // first ready and acknowledge after rst_n, and the acknowledge after a power-on
  bit ready_watch;
  bit ack_watch;
  longint power_on_cycle;
  bit power_on_watch;

  // latency phase: each packet is sent to an idle cluster and its first records timed
  bit latency_phase;
  bit latency_waiting;
  bit latency_command;
  bit latency_matched;
  logic [15:0] in_flow;
  int in_bytes;
  logic [15:0] latency_flow;
  int latency_bytes;
  longint latency_taken;
  int latency_ends;
  int latency_matches;
  int latency_reads;

  // rst_n pulse shorter than a cycle: the beat offered right after it is watched until
  // its PKT_END leaves
  bit reset_fell;
  bit probe_armed;
  bit probe_taken;
  bit probe_ended;
  logic [15:0] probe_flow;
  longint probe_cycle;
  longint reset_take_cycle;
  int latency_retries;

  // power-on inside a phase: the next configuration packet waits for the lanes
  bit power_pending;

  // egress stalls after each configuration packet, and from a power-on inside a phase
  // to the stall of the configuration packet after it
  int config_stall;
  longint stall_until;
  bit drive_config;

  // a case run after the first one's plan, from rst_n
  string next_name;

  // paired phase: each even packet's PKT_END, or with pair_only set that of packets
  // pair_only[7:0] - 1 and every pair_only[15:8] after it, must leave before the last beat
  // of the packet after it is taken
  bit paired;
  int pair_only;
  int pair_packet;
  logic [15:0] pair_flow;
  bit pair_watch;
  bit pair_ended;
  longint pair_end_cycle;

  // paced phase: a packet is offered once the bytes offered before it are at most the
  // rate (hundredths of a byte a cycle) times the cycles since the phase began; lag is
  // the edge that takes its first beat less the edge at which the schedule offers it
  int pace_rate;
  longint pace_start;
  longint pace_bytes;
  longint pace_offered_edge;
  longint pace_first_edge;
  longint pace_last_edge;
  longint pace_lag;
  longint pace_largest_lag;

  // egress and power control
  int egress_mode;
  int pattern_low;
  int pattern_period;
  int pattern_count;
  longint hold_after;
  longint hold_release;
  int isolation_count;
  bit tck_run;
  bit flow_seen [0:65535];
  int flows_seen;
  logic [3:0] tap_instruction;
  int tap_job;

  task automatic fail(input string text);
    $display("%s", text);
    $display("BENCH FAIL %s cycle %0d", phase_label, cycle);
    $fatal(1, "bench failed");
  endtask

  // clocks

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    #5;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    tck_run = 1'b1;
    forever begin
      #10;
      if (tck_run)
        tck = 1'b1;
      #10;
      tck = 1'b0;
    end
  end

  // monitor of both streams, resets and the power handshake

  function automatic bit keep_contiguous(input logic [15:0] keep);
    logic [16:0] above;
    above = {1'b0, keep} + 17'd1;
    return ({1'b0, keep} & above) == 17'd0;
  endfunction

  function automatic void note_pair_end(input logic [63:0] record);
    if (pair_watch && record[63:60] == REC_PKT_END && record[59:44] == pair_flow && !pair_ended) begin
      pair_ended = 1'b1;
      pair_end_cycle = cycle;
    end
    if (probe_taken && record[63:60] == REC_PKT_END && record[59:44] == probe_flow)
      probe_ended = 1'b1;
  endfunction

  task automatic take_egress_beat();
    logic [3:0] low_type;
    logic [3:0] high_type;
    bit last_expected;
    low_type = m_axis_tdata[63:60];
    high_type = m_axis_tdata[127:124];
    if (m_axis_tkeep != 16'h00ff && m_axis_tkeep != 16'hffff)
      fail($sformatf("egress tkeep %04h is neither 00ff nor ffff", m_axis_tkeep));
    if (low_type == REC_READ) begin
      if (m_axis_tkeep != 16'hffff)
        fail($sformatf("egress READ %016h without its data half (tkeep %04h)", m_axis_tdata[63:0], m_axis_tkeep));
      last_expected = 1'b1;
    end else if (m_axis_tkeep == 16'hffff) begin
      if (high_type != REC_MATCH && high_type != REC_PKT_END)
        fail($sformatf("egress beat %032h holds a record of type %0h in its upper half", m_axis_tdata, high_type));
      last_expected = high_type == REC_PKT_END;
    end else begin
      if (m_axis_tdata[127:64] !== 64'h0)
        fail($sformatf("egress beat of one record has %016h in bits 127:64", m_axis_tdata[127:64]));
      last_expected = low_type == REC_PKT_END;
    end
    if (m_axis_tlast !== last_expected)
      fail($sformatf("egress tlast %b on beat %032h keep %04h", m_axis_tlast, m_axis_tdata, m_axis_tkeep));
  endtask

  task automatic check_latency(input string what, input longint measured, input int expected);
    $display("%s: %s %0d cycles", phase_label, what, measured);
    if (measured != longint'(expected))
      fail($sformatf("%s after %0d cycles, expected exactly %0d", what, measured, expected));
  endtask

  function automatic int read_latency(input logic [63:0] header);
    if (header[55:52] == 4'hf)
      return TOP_READ_LATENCY;
    case (header[59:56])
      OP_BANK_READ: return BANK_READ_LATENCY;
      OP_PATTERN_READ: return PATTERN_READ_LATENCY;
      default: return REGISTER_READ_LATENCY;
    endcase
  endfunction

  // the first MATCH and the PKT_END of the packet timed, or its first READ; a MATCH of
  // the last step leaves first and its PKT_END one cycle later
  task automatic time_egress_beat();
    logic [63:0] record;
    int first;
    if (latency_command) begin
      if (m_axis_tdata[63:60] == REC_READ) begin
        check_latency($sformatf("READ of opcode %0h lane %0h after the last beat", m_axis_tdata[59:56], m_axis_tdata[55:52]),
                      cycle - latency_taken, read_latency(m_axis_tdata[63:0]));
        latency_reads++;
        latency_waiting = 1'b0;
      end
      return;
    end
    first = RECORD_LATENCY + STEP_CYCLES * (latency_bytes == 0 ? 1 : (latency_bytes + 3) / 4) + RETRY_CYCLES * latency_retries;
    for (int half = 0; half < 2 && latency_waiting; half++) begin
      record = half == 0 ? m_axis_tdata[63:0] : m_axis_tdata[127:64];
      if ((half == 0 || m_axis_tkeep == 16'hffff) && record[59:44] == latency_flow) begin
        if (record[63:60] == REC_MATCH && !latency_matched) begin
          check_latency($sformatf("flow %04h MATCH after the last beat of %0d bytes, %0d retried", latency_flow, latency_bytes,
                                  latency_retries),
                        cycle - latency_taken, first);
          latency_matches++;
          latency_matched = 1'b1;
        end
        if (record[63:60] == REC_PKT_END) begin
          check_latency($sformatf("flow %04h PKT_END after the last beat of %0d bytes, %0d retried", latency_flow, latency_bytes,
                                  latency_retries),
                        cycle - latency_taken, first + int'(latency_matched));
          latency_ends++;
          latency_waiting = 1'b0;
        end
      end
    end
  endtask

  always @(negedge rst_n) if (running)
    reset_fell = 1'b1;

  // m_axis_tvalid must fall with rst_n, not at the next edge, since rst_n may be released
  // before that edge
  always @(negedge rst_n) if (running)
    reset_fall_ns = $realtime;

  always @(rst_n or m_axis_tvalid) if (running && settled) begin
    #(RESET_SETTLE_NS);
    if (rst_n === 1'b0 && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b at %0.3f ns, %0.3f ns after rst_n fell", m_axis_tvalid, $realtime,
                     $realtime - reset_fall_ns));
  end

  always @(posedge clk_core) if (running) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: the run is too long");

    // reset
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 2) begin
      settled = 1'b1;
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b while rst_n is low", s_axis_tready));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b while rst_n is low", m_axis_tvalid));
      if (pwr_off_ack !== 1'b1)
        fail($sformatf("pwr_off_ack is %b while rst_n is low", pwr_off_ack));
    end

    // first ready and acknowledge after the release of rst_n
    if (rst_n && !reset_fell && ready_watch && s_axis_tready === 1'b1) begin
      check_latency("s_axis_tready high after the release of rst_n", cycle - reset_release_cycle, READY_AFTER_RESET);
      ready_watch = 1'b0;
    end
    if (rst_n && !reset_fell && ack_watch && pwr_off_ack === 1'b0) begin
      check_latency("pwr_off_ack low after the release of rst_n", cycle - reset_release_cycle, ACK_AFTER_RESET);
      ack_watch = 1'b0;
    end
    if (rst_n && power_on_watch && pwr_off_ack === 1'b0) begin
      check_latency("pwr_off_ack low after pwr_off_req fell", cycle - power_on_cycle, ACK_AFTER_POWER_ON);
      power_on_watch = 1'b0;
    end
    if (!rst_n) begin
      ready_watch = 1'b0;
      ack_watch = 1'b0;
      power_on_watch = 1'b0;
    end

    // known controls after reset
    if (settled && $isunknown({s_axis_tready, m_axis_tvalid, pwr_off_ack}))
      fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b pwr_off_ack %b", s_axis_tready, m_axis_tvalid, pwr_off_ack));
    if (settled && m_axis_tvalid === 1'b1 && $isunknown({m_axis_tkeep, m_axis_tlast}))
      fail($sformatf("unknown egress tkeep %h or tlast %b with tvalid", m_axis_tkeep, m_axis_tlast));
    if (tdo_settled && $isunknown(jtag_tdo))
      fail($sformatf("jtag_tdo is %b after the TAP reset", jtag_tdo));

    // ingress rules
    if (in_stalled && rst_n && !reset_fell && (s_axis_tvalid !== 1'b1 || {s_axis_tlast, s_axis_tuser, s_axis_tkeep, s_axis_tdata} !== in_held))
      fail("ingress beat changed while valid and not ready");
    if (s_axis_tvalid && rst_n) begin
      if (!keep_contiguous(s_axis_tkeep) || (!s_axis_tlast && s_axis_tkeep != 16'hffff))
        fail($sformatf("ingress tkeep %04h with tlast %b breaks the stream rules", s_axis_tkeep, s_axis_tlast));
    end
    in_stalled = s_axis_tvalid && !s_axis_tready && rst_n;
    in_held = {s_axis_tlast, s_axis_tuser, s_axis_tkeep, s_axis_tdata};

    // drain after a power-off request
    if (pwr_off_req)
      request_cycles++;
    else
      request_cycles = 0;
    if (s_axis_tvalid && s_axis_tready) begin
      // the top is in reset at every edge at which rst_n is low or has been since the last
      if ((!rst_n || reset_fell) && reset_take_cycle < 0) begin
        reset_take_cycle = cycle;
        $display("ingress took a beat of flow %04h at cycle %0d while the top was in reset", s_axis_tuser[15:0], cycle);
      end
      if (probe_armed) begin
        probe_armed = 1'b0;
        probe_taken = 1'b1;
        probe_flow = s_axis_tuser[15:0];
        probe_cycle = cycle;
      end
      if (s_axis_tuser[TUSER_FIRST_BIT] && request_cycles > DRAIN_LATENCY && pwr_off_ack === 1'b0 && rst_n)
        fail($sformatf("ingress accepted a new packet %0d cycles after pwr_off_req rose, before pwr_off_ack", request_cycles));
      in_count++;
      last_progress = cycle;
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
        first_beat_ns = $realtime;
      end
      if (s_axis_tuser[TUSER_FIRST_BIT]) begin
        in_config = s_axis_tuser[TUSER_CONFIG_BIT];
        in_flow = s_axis_tuser[15:0];
        in_bytes = 0;
        in_discard = 1'b0;
      end
      in_bytes += $countones(s_axis_tkeep);
      if (latency_phase && s_axis_tlast && rst_n) begin
        latency_taken = cycle;
        latency_flow = in_flow;
        latency_bytes = in_bytes;
        latency_command = in_config;
        latency_matched = 1'b0;
        latency_waiting = 1'b1;
      end
      if (!in_discard && in_config && s_axis_tkeep == 16'hffff && s_axis_tdata[127:124] == OP_INSPECT)
        inspect_expected = s_axis_tdata[0];
    end
    if (!rst_n || reset_fell) begin
      in_discard = 1'b1;
      in_config = 1'b0;
      inspect_expected = 1'b0;
    end
    if (pwr_off_ack === 1'b1 && !ack_previous)
      inspect_expected = 1'b0;
    ack_previous = pwr_off_ack === 1'b1;

    // egress rules
    // the top's reset lasts up to the second edge after rst_n rises
    if (!rst_n || reset_fell)
      release_edges = 0;
    else if (release_edges <= 2)
      release_edges++;
    if (settled && release_edges <= 2 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      fail($sformatf("egress handed over beat %032h at cycle %0d while the cluster was in reset", m_axis_tdata, cycle));
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0)
      stall_edges++;
    else
      stall_edges = 0;
    if (out_stalled && rst_n && !reset_fell && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== out_held))
      fail($sformatf("egress beat changed while valid and not ready: held %h now valid %b %h", out_held, m_axis_tvalid,
                     {m_axis_tlast, m_axis_tkeep, m_axis_tdata}));
    if (m_axis_tvalid === 1'b1 && rst_n && settled) begin
      take_egress_beat();
      if (latency_waiting)
        time_egress_beat();
    end
    out_stalled = m_axis_tvalid && !m_axis_tready && rst_n && settled;
    out_held = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (m_axis_tvalid && m_axis_tready && rst_n && settled) begin
      out_beats++;
      last_progress = cycle;
      if (m_axis_tdata[63:60] == REC_READ) begin
        check.take_read(m_axis_tdata[63:0], m_axis_tdata[127:64], cycle);
      end else begin
        check.take_record(m_axis_tdata[63:0], cycle);
        note_pair_end(m_axis_tdata[63:0]);
        if (m_axis_tkeep == 16'hffff) begin
          check.take_record(m_axis_tdata[127:64], cycle);
          note_pair_end(m_axis_tdata[127:64]);
        end
      end
    end
    if (m_axis_tvalid)
      egress_idle = 0;
    else
      egress_idle++;

    // isolation must rise after pwr_off_ack and fall only after it has fallen
    if (pwr_iso_en && !iso_previous && pwr_off_ack !== 1'b1) begin
      iso_violations++;
      $display("protocol violation at cycle %0d: pwr_iso_en rose while pwr_off_ack was low", cycle);
    end
    if (!pwr_iso_en && iso_previous && pwr_off_ack !== 1'b0) begin
      iso_violations++;
      $display("protocol violation at cycle %0d: pwr_iso_en fell while pwr_off_ack was high", cycle);
    end
    if (iso_violations > 0 && !violation_expected)
      fail("the power handshake was broken in a run that keeps it");
    iso_previous = pwr_iso_en;
    reset_fell = 1'b0;
  end

  // egress ready and the controller's isolation

  always @(negedge clk_core) if (running) begin
    case (egress_mode)
      5: begin
        m_axis_tready = pattern_count >= pattern_low && cycle >= stall_until;
        pattern_count = (pattern_count + 1) % pattern_period;
      end
      1: begin
        m_axis_tready = pattern_count >= pattern_low;
        pattern_count = (pattern_count + 1) % pattern_period;
      end
      2: m_axis_tready = hold_release >= 0 && cycle >= hold_release;
      default: m_axis_tready = 1'b1;
    endcase
    if (pwr_off_req && pwr_off_ack === 1'b1 && !pwr_iso_en) begin
      isolation_count++;
      if (isolation_count >= ISOLATION_DELAY)
        pwr_iso_en = 1'b1;
    end else begin
      isolation_count = 0;
    end
  end

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ack(input bit level, input int limit, input string what);
    int waited;
    waited = 0;
    while (pwr_off_ack !== level) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit && cycle - last_progress > limit)
        fail($sformatf("pwr_off_ack did not %s within %0d cycles", what, limit));
    end
  endtask

  // jtag

  task automatic tap_clock(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    #1;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_move(input bit tms);
    bit unused;
    tap_clock(tms, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_clock(bit_index == 3, code[bit_index], captured[bit_index]);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured %b, not xx01", captured));
  endtask

  task automatic tap_dr(input int width, input logic [31:0] shifted, output logic [31:0] read);
    read = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < width; bit_index++)
      tap_clock(bit_index == width - 1, shifted[bit_index], read[bit_index]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // +idcode_version=N expects version N, as a metal-only change of the version field gives
  task automatic tap_idcode();
    logic [31:0] read;
    logic [31:0] expected;
    int version;
    expected = TAP_IDCODE;
    if ($value$plusargs("idcode_version=%d", version)) begin
      if (version < 0 || version > 15)
        fail($sformatf("+idcode_version=%0d does not fit the 4-bit version field", version));
      expected[31:28] = version[3:0];
    end
    tap_dr(32, 32'h0, read);
    if (read !== expected)
      fail($sformatf("IDCODE read %08h, expected %08h", read, expected));
    $display("jtag IDCODE %08h at cycle %0d", read, cycle);
  endtask

  task automatic tap_select(input logic [3:0] code);
    if (tap_instruction !== code) begin
      tap_ir(code);
      tap_instruction = code;
    end
  endtask

  // early: captured while the lanes reset and clear, so no lane is ready yet
  task automatic tap_status(input bit early);
    logic [31:0] read;
    logic [31:0] expected;
    logic [31:0] care;
    tap_select(4'h2);
    tap_dr(32, 32'h0, read);
    expected = {24'h0, pwr_iso_en, pwr_off_ack, inspect_expected, 1'b1, 4'hf};
    care = 32'hffff_ffe0;
    if (early) begin
      expected[6] = 1'b1;
      expected[3:0] = 4'h0;
      care = 32'hffff_ff4f;
    end else if (pwr_off_ack === 1'b0 || (pwr_off_req && pwr_iso_en)) begin
      care = 32'hffff_ffff;
      if (pwr_off_ack === 1'b1)
        expected[4:0] = 5'h00;
    end
    if ((read & care) !== (expected & care))
      fail($sformatf("STATUS read %08h, expected %08h under mask %08h", read, expected, care));
    $display("jtag STATUS %08h at cycle %0d", read, cycle);
  endtask

  task automatic tap_bypass();
    logic [31:0] read;
    tap_select(4'hf);
    tap_dr(4, 32'hd, read);
    if (read[3:0] !== 4'ha)
      fail($sformatf("BYPASS shifted %b for 1101, expected 1010", read[3:0]));
  endtask

  // leave the TAP in BYPASS and Shift-DR, so that only a reset brings IDCODE back
  task automatic tap_park();
    tap_bypass();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
  endtask

  task automatic tap_reset_stopped();
    tck_run = 1'b0;
    #25;
    jtag_trst_n = 1'b0;
    #100;
    if ($isunknown(jtag_tdo))
      fail($sformatf("jtag_tdo is %b in TAP reset with tck stopped", jtag_tdo));
    jtag_trst_n = 1'b1;
    #50;
    $display("jtag reset with tck stopped at cycle %0d", cycle);
    tck_run = 1'b1;
    tap_instruction = 4'h1;
    tap_move(1'b0);
    tap_idcode();
    tap_status(1'b0);
  endtask

  // the TAP is worked from a process of its own, so that reads overlap traffic and power steps

  localparam int TAP_NONE = 0;
  localparam int TAP_START = 1;
  localparam int TAP_EARLY = 2;
  localparam int TAP_STEADY = 3;
  localparam int TAP_SELECT = 4;
  localparam int TAP_RESET = 5;
  localparam int TAP_AFTER_RESET = 6;

  initial begin
    tap_job = TAP_NONE;
    wait (running);
    forever begin
      wait (tap_job != TAP_NONE);
      case (tap_job)
        TAP_START: begin
          tap_instruction = 4'h1;
          tap_move(1'b0);
          tap_idcode();
          tap_select(4'h2);
        end
        TAP_EARLY: tap_status(1'b1);
        TAP_STEADY: tap_status(1'b0);
        TAP_SELECT: tap_select(4'h2);
        // rst_n leaves the TAP running: STATUS is read in the power-up that follows, late
        // enough that the copy it shows was taken after the release
        TAP_AFTER_RESET: begin
          tap_select(4'h2);
          while (cycle - reset_release_cycle < STATUS_SETTLE)
            @(negedge clk_core);
          tap_status(1'b1);
        end
        TAP_RESET: begin
          while (first_beat_cycle < 0 || cycle - first_beat_cycle < 100)
            @(negedge clk_core);
          tap_reset_stopped();
        end
        default: fail($sformatf("unknown TAP job %0d", tap_job));
      endcase
      tap_job = TAP_NONE;
    end
  end

  task automatic tap_run(input int job);
    wait (tap_job == TAP_NONE);
    tap_job = job;
  endtask

  task automatic tap_wait();
    wait (tap_job == TAP_NONE);
  endtask

  // files

  function automatic string case_file(input string name);
    return $sformatf("%s/%s/%s", cases_dir, case_name, name);
  endfunction

  function automatic bit readable(input string file);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_beats(input int number);
    string file;
    file = case_file($sformatf("p%0d.in.hex", number));
    if (!readable(file))
      fail($sformatf("%s: cannot be read", file));
    for (int index = 0; index < MAX_BEATS; index++)
      beats[index] = '0;
    $readmemh(file, beats);
    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count] !== BEAT_END) begin
      if (beats[beat_count] === '0)
        fail($sformatf("%s: no sentinel line after %0d beats", file, beat_count));
      if ($isunknown(beats[beat_count]) || beats[beat_count][175:169] != 7'h0)
        fail($sformatf("%s: line %0d is no beat", file, beat_count + 1));
      beat_count++;
    end
    if (beat_count == MAX_BEATS)
      fail($sformatf("%s: no sentinel line", file));
  endtask

  // egress back-pressure cannot change what a phase returns, as long as it writes no lane
  // table while flows are scanned and no flow has to give up its context
  function automatic bit quiet_payload();
    bit lane_writes;
    bit in_command;
    logic [3:0] op;
    lane_writes = 1'b0;
    in_command = 1'b0;
    for (int index = 0; index < beat_count; index++) begin
      if (beats[index][144 + TUSER_FIRST_BIT]) begin
        in_command = beats[index][144 + TUSER_CONFIG_BIT];
        if (!in_command && !flow_seen[beats[index][159:144]]) begin
          flow_seen[beats[index][159:144]] = 1'b1;
          flows_seen++;
        end
      end
      op = beats[index][127:124];
      if (in_command && beats[index][143:128] == 16'hffff && op >= OP_STAGE && op <= OP_HMASK_WRITE)
        lane_writes = 1'b1;
    end
    return !lane_writes && flows_seen <= NUM_LANES * NUM_CONTEXTS;
  endfunction

  // ingress driving, at falling edges

  task automatic present(input logic [191:0] beat);
    s_axis_tdata = beat[127:0];
    s_axis_tkeep = beat[143:128];
    s_axis_tuser = beat[167:144];
    s_axis_tlast = beat[168];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic await_accept(input longint count_before);
    while (in_count == count_before) begin
      @(negedge clk_core);
      if (cycle - last_progress > STALL_CYCLES) begin
        check.show_missing(cycle);
        fail($sformatf("ingress stalled for %0d cycles", STALL_CYCLES));
      end
    end
  endtask

  task automatic core_reset_pulse(input int next_beat);
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    $display("rst_n pulse at cycle %0d", cycle);
    @(negedge clk_core);
    if (next_beat < beat_count)
      present(beats[next_beat]);
    wait_cycles(CORE_RESET_PULSE - 1);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready_watch = 1'b1;
    ack_watch = 1'b1;
    tap_run(TAP_AFTER_RESET);
  endtask

  // the pulse lies within the low half of the clock, and the next beat is offered
  // before the edge that follows it
  task automatic short_reset_pulse(input int next_beat);
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    $display("rst_n pulse of %0.3f ns at cycle %0d", low_ns / 2.0, cycle);
    #(low_ns / 2.0);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready_watch = 1'b1;
    ack_watch = 1'b1;
    if (next_beat < beat_count) begin
      if (!beats[next_beat][144 + TUSER_FIRST_BIT] || beats[next_beat][144 + TUSER_CONFIG_BIT] || !beats[next_beat][168])
        fail("the beat after a short rst_n pulse must be a one-beat payload packet");
      present(beats[next_beat]);
      probe_armed = 1'b1;
      probe_ended = 1'b0;
    end
    tap_run(TAP_AFTER_RESET);
  endtask

  function automatic bit pair_watched(input int packet);
    int first;
    int period;
    first = (pair_only & 8'hff) - 1;
    period = pair_only >> 8;
    if (pair_only == 0)
      return packet % 2 == 0;
    if (packet < first)
      return 1'b0;
    return period == 0 ? packet == first : (packet - first) % period == 0;
  endfunction

  task automatic take_pair_beat(input logic [191:0] beat);
    if (beat[144 + TUSER_FIRST_BIT]) begin
      pair_packet++;
      if (pair_watched(pair_packet)) begin
        pair_flow = beat[159:144];
        pair_ended = 1'b0;
        pair_watch = 1'b1;
      end
    end
    if (beat[168] && pair_packet > 0 && pair_watched(pair_packet - 1)) begin
      if (!pair_ended)
        fail($sformatf("PKT_END of flow %04h had not left when the last beat of flow %04h's packet was taken",
                       pair_flow, beat[159:144]));
      if (pair_only != 0)
        $display("%s: PKT_END of flow %04h left %0d cycles before the last beat of flow %04h", phase_label, pair_flow,
                 cycle - pair_end_cycle, beat[159:144]);
      pair_watch = 1'b0;
    end
  endtask

  // a beat presented after a falling edge is taken at the next rising edge at the earliest
  task automatic pace_packet(input bit command);
    if (command)
      fail("a paced phase carries payload only");
    while (100 * pace_bytes > longint'(pace_rate) * (cycle - pace_start))
      @(negedge clk_core);
    pace_offered_edge = pace_start + (100 * pace_bytes + pace_rate - 1) / pace_rate + 1;
  endtask

  task automatic take_paced_beat(input logic [191:0] beat);
    pace_bytes += $countones(beat[143:128]);
    if (pace_first_edge < 0)
      pace_first_edge = cycle;
    pace_last_edge = cycle;
    if (beat[144 + TUSER_FIRST_BIT]) begin
      pace_lag = cycle - pace_offered_edge;
      if (pace_lag > pace_largest_lag)
        pace_largest_lag = pace_lag;
    end
  endtask

  task automatic drive_beats(input int action, input int at_beat);
    int index;
    longint count_before;
    index = 0;
    pair_packet = -1;
    pair_watch = 1'b0;
    while (index < beat_count) begin
      s_axis_tvalid = 1'b0;
      while (latency_phase && beats[index][144 + TUSER_FIRST_BIT] && (latency_waiting || egress_idle < LATENCY_SETTLE)) begin
        @(negedge clk_core);
        if (cycle - last_progress > STALL_CYCLES)
          fail("a latency packet brought no record");
      end
      if (beats[index][144 + TUSER_FIRST_BIT])
        drive_config = beats[index][144 + TUSER_CONFIG_BIT];
      if (power_pending && beats[index][144 + TUSER_FIRST_BIT] && drive_config)
        lanes_up();
      if (action == 17 && beats[index][144 + TUSER_FIRST_BIT])
        pace_packet(drive_config);
      wait_cycles(int'(beats[index][191:176]));
      count_before = in_count;
      present(beats[index]);
      await_accept(count_before);
      if (action == 17)
        take_paced_beat(beats[index]);
      if (paired)
        take_pair_beat(beats[index]);
      if (index == at_beat && action == 4) begin
        pwr_off_req = 1'b1;
        $display("pwr_off_req rises at cycle %0d", cycle);
      end
      if (config_stall > 0 && drive_config && beats[index][168])
        stall_until = cycle + config_stall;
      if (index == at_beat && action == 15) begin
        if (config_stall > 0)
          stall_until = WATCHDOG_CYCLES;
        pwr_off_req = 1'b0;
        power_on_cycle = cycle;
        power_on_watch = 1'b1;
        power_pending = 1'b1;
        $display("pwr_off_req falls at cycle %0d", cycle);
      end
      if (index == at_beat && (action == 5 || action == 13)) begin
        if (action == 5)
          core_reset_pulse(index + 1);
        else
          short_reset_pulse(index + 1);
        if (index + 1 < beat_count) begin
          index++;
          count_before = in_count;
          await_accept(count_before);
          $display("first beat after rst_n accepted %0d cycles after the release", cycle - reset_release_cycle);
        end
      end
      index++;
    end
    s_axis_tvalid = 1'b0;
    if (power_pending)
      fail("a phase that powers the lanes on sends no configuration packet after the power-on");
    if (hold_after >= 0)
      hold_release = cycle + hold_after;
  endtask

  // one traffic phase

  task automatic traffic(input int action, input int argument, input int measure);
    int number;
    int at_beat;
    longint started;
    bit quiet;
    bit reset;
    real value;
    longint amount;
    longint window_cycles;
    realtime start_ns;
    realtime end_ns;
    string names [6];
    names = '{"peak_bytes_per_cycle", "retry_bytes_per_cycle", "large_bytes_per_cycle", "jumbo_bytes_per_cycle",
              "dense_records_per_cycle", "midtuple_bytes_per_cycle"};
    reset = action == 5 || action == 13 || action == 14;
    number = action == 4 || action == 15 || action == 17 || reset ? argument & 12'hfff : argument;
    at_beat = action == 4 || action == 15 || reset ? argument >> 12 : -1;
    load_beats(number);
    check.load(reset ? "" : case_file($sformatf("p%0d.exp.hex", number)), !reset, phase_label);
    quiet = quiet_payload();
    if (action == 1 && measure < 0 && egress_mode == 0 && quiet && !latency_phase) begin
      $display("%s: egress stalls %0d of every %0d cycles", phase_label, STALL_LOW, STALL_PERIOD);
      egress_mode = 1;
      pattern_low = STALL_LOW;
      pattern_period = STALL_PERIOD;
      pattern_count = 0;
    end
    check.measure_clear();
    latency_ends = 0;
    latency_matches = 0;
    latency_reads = 0;
    first_beat_cycle = -1;
    started = cycle;
    if (action == 6) begin
      tap_park();
      tap_run(TAP_RESET);
    end
    if (action == 17) begin
      pace_rate = argument >> 12;
      if (pace_rate == 0)
        fail("paced traffic without a rate");
      if (egress_mode != 0)
        fail("paced traffic runs with m_axis_tready always high");
      pace_start = cycle;
      pace_bytes = 0;
      pace_first_edge = -1;
      pace_last_edge = -1;
      pace_lag = 0;
      pace_largest_lag = 0;
    end
    if (action == 14) begin
      egress_mode = 2;
      hold_after = -1;
      hold_release = -1;
      drive_beats(action, -1);
      held_read_reset(at_beat);
    end else begin
      drive_beats(action, at_beat);
    end
    tap_wait();

    // every record, then quiet egress
    while (!(check.complete() && egress_idle >= IDLE_CYCLES && (!reset || pwr_off_ack === 1'b0))) begin
      @(negedge clk_core);
      if (cycle - last_progress > STALL_CYCLES) begin
        check.show_missing(cycle);
        fail($sformatf("no record for %0d cycles", STALL_CYCLES));
      end
    end
    $display("%s: %0d beats, %0d records, %0d READ in %0d cycles", phase_label, beat_count, check.flow_records,
             check.read_records, cycle - started);
    if (reset_take_cycle >= 0) begin
      if (probe_taken && probe_cycle == reset_take_cycle)
        $display("the beat is the one-beat packet of flow %04h, and its PKT_END %s", probe_flow,
                 probe_ended ? "left" : "never left: the beat was lost");
      fail($sformatf("ingress accepted a beat at cycle %0d while the top was in reset", reset_take_cycle));
    end
    if (probe_taken) begin
      if (!probe_ended)
        fail($sformatf("the packet of flow %04h taken at cycle %0d after the short rst_n pulse has no PKT_END", probe_flow,
                       probe_cycle));
      $display("%s: the packet after the short rst_n pulse was taken at cycle %0d and ended", phase_label, probe_cycle);
      probe_taken = 1'b0;
    end
    if (reset) begin
      wait_cycles(STATUS_SETTLE);
      tap_run(TAP_STEADY);
      tap_wait();
    end
    egress_mode = 0;
    pattern_low = 0;
    pattern_period = 1;
    config_stall = 0;
    stall_until = 0;
    hold_after = -1;
    hold_release = -1;
    if (paired)
      $display("%s: each pair's first PKT_END left before the second packet's last beat", phase_label);
    paired = 1'b0;
    pair_only = 0;
    if (latency_phase) begin
      if (latency_waiting || latency_ends + latency_reads == 0)
        fail("latency phase has a packet without its record, or no packet");
      $display("%s: %0d PKT_END, %0d MATCH and %0d READ latencies exact", phase_label, latency_ends, latency_matches,
               latency_reads);
    end
    latency_phase = 1'b0;
    latency_retries = 0;

    // paced figures, the scan over the same window as a measured phase
    if (action == 17) begin
      if (pace_first_edge < 0)
        fail("paced phase took no beat");
      $display("FIGURE paced_offered_bytes_per_cycle %0.2f", real'(pace_rate) / 100.0);
      $display("FIGURE paced_ingress_bytes_per_cycle %0.3f", real'(pace_bytes) / real'(pace_last_edge - pace_first_edge + 1));
      $display("FIGURE paced_ingress_bytes %0d", pace_bytes);
      $display("FIGURE paced_ingress_cycles %0d", pace_last_edge - pace_first_edge + 1);
      $display("FIGURE paced_largest_lag_cycles %0d", pace_largest_lag);
      $display("FIGURE paced_end_lag_cycles %0d", pace_lag);
      check.window(check.SUM_INSPECTED, amount, window_cycles, start_ns, end_ns);
      if (window_cycles <= 0)
        fail("paced phase is too short for its window");
      $display("FIGURE paced_scanned_bytes_per_cycle %0.2f", real'(amount) / real'(window_cycles));
      $display("FIGURE paced_scanned_bytes_per_cycle_window_cycles %0d", window_cycles);
    end

    if (measure >= 0) begin
      if (first_beat_cycle < 0 || check.last_end_cycle <= first_beat_cycle)
        fail("measured phase has no packet end after its first beat");
      // the jumbo figure is one packet, taken whole
      if (measure == 3) begin
        window_cycles = check.last_end_cycle - first_beat_cycle;
        amount = check.inspected_bytes;
        start_ns = first_beat_ns;
        end_ns = check.last_end_ns;
      end else begin
        check.window(measure == 4 ? check.SUM_RECORDS : check.SUM_INSPECTED, amount, window_cycles, start_ns, end_ns);
      end
      if (window_cycles <= 0)
        fail("measured phase is too short for its window");
      value = real'(amount) / real'(window_cycles);
      $display("FIGURE %s %0.2f", names[measure], value);
      $display("FIGURE %s_window_cycles %0d", names[measure], window_cycles);
`ifdef LOSS_MONITOR
      loss.report(names[measure], start_ns, end_ns, amount);
`endif
      if (case_name == "workload") begin
        $display("FIGURE measure_start_ns %0.1f", start_ns);
        $display("FIGURE measure_end_ns %0.1f", end_ns);
      end
    end
  endtask

  // rst_n falls between two edges while a READ is held on m_axis, and m_axis_tready is high
  // at the next edge; pulse 0 releases rst_n before that edge, otherwise after pulse cycles
  task automatic held_read_reset(input int pulse);
    while (stall_edges < HELD_EDGES) begin
      @(negedge clk_core);
      if (cycle - last_progress > STALL_CYCLES)
        fail("no READ held on m_axis before the reset");
    end
    #(low_ns / 4.0);
    rst_n = 1'b0;
    m_axis_tready = 1'b1;
    hold_release = cycle;
    $display("rst_n falls at cycle %0d under a beat held for %0d edges, m_axis_tready high", cycle, stall_edges);
    if (pulse == 0)
      #(low_ns / 4.0);
    else
      wait_cycles(pulse);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready_watch = 1'b1;
    ack_watch = 1'b1;
    tap_run(TAP_AFTER_RESET);
  endtask

  // the power-on of a phase ends before its next configuration packet
  task automatic lanes_up();
    wait_ack(1'b0, POWER_UP_LIMIT, "fall");
    wait_cycles(ISOLATION_DELAY);
    pwr_iso_en = 1'b0;
    power_pending = 1'b0;
    $display("%s: lanes on at cycle %0d", phase_label, cycle);
  endtask

  // a case after another one's plan starts from rst_n, as it does alone
  task automatic next_case();
    phase_label = $sformatf("%s reset", next_name);
    check.load("", 1'b1, phase_label);
    if (pwr_off_req || pwr_iso_en)
      fail($sformatf("%s must end with the lanes on to be followed by %s", case_name, next_name));
    case_name = next_name;
    next_name = "";
    if (!readable(case_file("plan.hex")))
      fail($sformatf("%s: cannot be read", case_file("plan.hex")));
    for (int index = 0; index < MAX_PHASES; index++)
      plan[index] = PLAN_END;
    $readmemh(case_file("plan.hex"), plan);
    for (int index = 0; index < MAX_PHASES && plan[index] !== PLAN_END; index++)
      if (plan[index][31:24] == 8'h0a)
        violation_expected = 1'b1;
    flows_seen = 0;
    for (int flow = 0; flow < 65536; flow++)
      flow_seen[flow] = 1'b0;
    rst_n = 1'b0;
    $display("rst_n at cycle %0d ahead of case %s", cycle, case_name);
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready_watch = 1'b1;
    ack_watch = 1'b1;
    tap_run(TAP_AFTER_RESET);
    wait_ack(1'b0, POWER_UP_LIMIT, "fall after reset");
    tap_wait();
    wait_cycles(STATUS_SETTLE);
    tap_run(TAP_STEADY);
    tap_wait();
  endtask

  // power phases

  task automatic power_off();
    pwr_off_req = 1'b1;
    wait_ack(1'b1, STALL_CYCLES, "rise");
    while (!pwr_iso_en)
      @(negedge clk_core);
    $display("%s: lanes off at cycle %0d", phase_label, cycle);
    wait_cycles(STATUS_SETTLE);
    tap_run(TAP_STEADY);
    tap_wait();
  endtask

  task automatic power_on(input bit early_isolation);
    tap_run(TAP_SELECT);
    tap_wait();
    @(negedge clk_core);
    pwr_off_req = 1'b0;
    power_on_cycle = cycle;
    power_on_watch = 1'b1;
    tap_run(TAP_EARLY);
    if (early_isolation) begin
      wait_cycles(1);
      pwr_iso_en = 1'b0;
      $display("%s: pwr_iso_en dropped before pwr_off_ack at cycle %0d", phase_label, cycle);
    end
    wait_ack(1'b0, POWER_UP_LIMIT, "fall");
    wait_cycles(ISOLATION_DELAY);
    pwr_iso_en = 1'b0;
    tap_wait();
    wait_cycles(SETTLE_CYCLES);
    $display("%s: lanes on at cycle %0d", phase_label, cycle);
  endtask

  // the run

  initial begin
    int phase;
    int measure;
    logic [7:0] action;
    logic [23:0] argument;

    cycle = 0;
    reset_release_cycle = 0;
    last_progress = 0;
    in_count = 0;
    out_beats = 0;
    first_beat_cycle = -1;
    first_beat_ns = 0.0;
    egress_idle = 0;
    reset_edges = 0;
    release_edges = 0;
    stall_edges = 0;
    reset_fall_ns = 0.0;
    power_pending = 1'b0;
    config_stall = 0;
    stall_until = 0;
    drive_config = 1'b0;
    next_name = "";
    request_cycles = 0;
    settled = 1'b0;
    tdo_settled = 1'b0;
    in_stalled = 1'b0;
    in_held = '0;
    out_stalled = 1'b0;
    out_held = '0;
    in_config = 1'b0;
    in_discard = 1'b1;
    inspect_expected = 1'b0;
    iso_previous = 1'b0;
    ack_previous = 1'b0;
    iso_violations = 0;
    violation_expected = 1'b0;
    paired = 1'b0;
    pair_only = 0;
    ready_watch = 1'b0;
    ack_watch = 1'b0;
    power_on_cycle = 0;
    power_on_watch = 1'b0;
    latency_phase = 1'b0;
    latency_waiting = 1'b0;
    latency_command = 1'b0;
    latency_matched = 1'b0;
    in_flow = '0;
    in_bytes = 0;
    latency_flow = '0;
    latency_bytes = 0;
    latency_taken = 0;
    latency_ends = 0;
    latency_matches = 0;
    latency_reads = 0;
    latency_retries = 0;
    reset_fell = 1'b0;
    probe_armed = 1'b0;
    probe_taken = 1'b0;
    probe_ended = 1'b0;
    probe_flow = '0;
    probe_cycle = -1;
    reset_take_cycle = -1;
    pair_packet = -1;
    pair_flow = '0;
    pair_watch = 1'b0;
    pair_ended = 1'b0;
    pair_end_cycle = 0;
    egress_mode = 0;
    pattern_low = 0;
    pattern_period = 1;
    pattern_count = 0;
    hold_after = -1;
    hold_release = -1;
    isolation_count = 0;
    flows_seen = 0;
    for (int flow = 0; flow < 65536; flow++)
      flow_seen[flow] = 1'b0;
    phase_label = "reset";
    running = 1'b1;

    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    pwr_off_req = 1'b0;
    pwr_iso_en = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // +then=NAME runs case NAME after the plan of +case, as it would run alone
    if (!$value$plusargs("then=%s", next_name))
      next_name = "";
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME");
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!readable(case_file("plan.hex")))
      fail($sformatf("%s: cannot be read", case_file("plan.hex")));
    for (int index = 0; index < MAX_PHASES; index++)
      plan[index] = PLAN_END;
    $readmemh(case_file("plan.hex"), plan);
    for (int index = 0; index < MAX_PHASES && plan[index] !== PLAN_END; index++)
      if (plan[index][31:24] == 8'h0a)
        violation_expected = 1'b1;

    // both resets together
    #2;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #60;
    jtag_trst_n = 1'b1;
    tdo_settled = 1'b1;
    tap_run(TAP_START);
    tap_wait();
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready_watch = 1'b1;
    ack_watch = 1'b1;
    wait_cycles(STATUS_SETTLE / 2);
    tap_run(TAP_EARLY);
    wait_ack(1'b0, POWER_UP_LIMIT, "fall after reset");
    tap_wait();
    wait_cycles(STATUS_SETTLE);
    tap_run(TAP_STEADY);
    tap_wait();

    // the plan
    measure = -1;
    for (phase = 0; phase < MAX_PHASES; phase++) begin
      action = plan[phase][31:24];
      argument = plan[phase][23:0];
      if ($isunknown(plan[phase]) || plan[phase] === PLAN_END)
        fail($sformatf("plan ends without action 00 at line %0d", phase + 1));
      if (action == 8'h00 && next_name == "")
        break;
      if (action == 8'h00) begin
        next_case();
        phase = -1;
        continue;
      end
      phase_label = $sformatf("%s phase %0d action %02h argument %06h", case_name, phase, action, argument);
      check.load("", 1'b1, phase_label);
      case (action)
        8'h01, 8'h04, 8'h05, 8'h06, 8'h0d, 8'h0e, 8'h0f, 8'h11: begin
          traffic(int'(action), int'(argument), measure);
          measure = -1;
        end
        8'h02: power_off();
        8'h03: power_on(1'b0);
        8'h0a: power_on(1'b1);
        8'h07: begin
          egress_mode = 1;
          pattern_low = int'(argument[11:0]);
          pattern_period = int'(argument[23:12]);
          pattern_count = 0;
          if (pattern_period == 0 || pattern_low >= pattern_period)
            fail("back-pressure pattern holds tready low for good");
        end
        8'h08: begin
          egress_mode = 2;
          hold_after = longint'(argument);
          hold_release = -1;
        end
        8'h09: begin
          measure = int'(argument);
          if (measure > 5)
            fail("unknown figure");
        end
        8'h0b: begin
          paired = 1'b1;
          pair_only = int'(argument);
        end
        8'h0c: begin
          latency_phase = 1'b1;
          latency_retries = int'(argument);
        end
        8'h10: begin
          if (egress_mode != 1) begin
            pattern_low = 0;
            pattern_period = 1;
          end
          egress_mode = 5;
          config_stall = int'(argument);
          stall_until = 0;
        end
        default: fail($sformatf("unknown action %02h", action));
      endcase
    end
    phase_label = $sformatf("%s end", case_name);
    check.load("", 1'b1, phase_label);
    wait_cycles(IDLE_CYCLES);

    if (violation_expected) begin
      if (iso_violations == 0)
        fail("isolation was dropped against the rule and the protocol monitor did not flag it");
      $display("protocol monitor flagged %0d violation(s), as the case requires", iso_violations);
    end
    if (case_name == "workload")
      $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d ingress beats, %0d egress beats, %0d cycles", case_name, in_count, out_beats, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
