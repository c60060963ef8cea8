module pme_lane_tb;

  import pme_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_PHASES = 256;
  localparam longint WATCHDOG_CYCLES = 3000000;
  localparam longint STALL_CYCLES = 20000;
  localparam int IDLE_CYCLES = 200;
  localparam int READY_LIMIT = 2000;
  localparam int ROW_CREDITS = 2;
  localparam int COMMAND_CREDITS = 2;
  // a table access waits at most 32 cycles for its issue slot, and a pattern read, the
  // longest access, then takes the 6 cycles from cfg_valid to lane_cfg_done of an idle lane
  localparam int COMMAND_WAIT = 38;
  localparam int RECORD_CREDITS = 4;
  localparam int BUFFER_ROWS = 256;
  localparam int STREAM_ROWS = 64;
  // lane_rst and lane_ready each pass one flop at the boundary
  localparam int RESET_LATENCY = 2;
  localparam int WITHHOLD_LOW = 24;
  localparam int WITHHOLD_PERIOD = 64;
  localparam logic [191:0] BEAT_END = '1;
  localparam logic [31:0] PLAN_END = '1;

  typedef struct packed {
    logic binding;
    logic first;
    logic last;
    logic [4:0] bytes;
    logic [FLOW_W-1:0] flow;
    logic [STATE_W-1:0] root;
    logic [127:0] data;
    logic [31:0] after_command;
  } row_t;

  typedef struct packed {
    logic probe;
    logic [3:0] op;
    logic [15:0] tag;
    logic [CFG_ADDR_W-1:0] addr;
    logic [63:0] data;
  } command_t;

  // pins
  logic clk_core;
  logic lane_rst;
  logic scan_en;
  logic [SCAN_CHAINS_LANE-1:0] scan_in;
  logic [SCAN_CHAINS_LANE-1:0] scan_out;
  logic tup_valid;
  logic [CTX_W-1:0] tup_ctx;
  logic [127:0] tup_data;
  logic [4:0] tup_bytes;
  logic tup_first;
  logic tup_last;
  logic tup_bind;
  logic [FLOW_W-1:0] tup_flow;
  logic [STATE_W-1:0] tup_root;
  logic cfg_valid;
  logic [3:0] cfg_op;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [63:0] cfg_data;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_credit;
  logic rbk_valid;
  logic [63:0] rbk_data;
  logic lane_ready;
  logic lane_row_done;
  logic [CTX_W-1:0] lane_row_ctx;
  logic lane_cfg_done;

  pme_lane dut (
    .clk_core,
    .lane_rst,
    .scan_en,
    .scan_in,
    .scan_out,
    .tup_valid,
    .tup_ctx,
    .tup_data,
    .tup_bytes,
    .tup_first,
    .tup_last,
    .tup_bind,
    .tup_flow,
    .tup_root,
    .cfg_valid,
    .cfg_op,
    .cfg_addr,
    .cfg_data,
    .rpt_valid,
    .rpt_data,
    .rpt_credit,
    .rbk_valid,
    .rbk_data,
    .lane_ready,
    .lane_row_done,
    .lane_row_ctx,
    .lane_cfg_done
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

  // the top's part
  // one ring of waiting rows for each context
  row_t rows [NUM_CONTEXTS][BUFFER_ROWS];
  int rows_head [NUM_CONTEXTS];
  int rows_waiting [NUM_CONTEXTS];
  command_t commands [$];
  command_t issued [$];
  longint issued_cycle [$];
  longint last_done_cycle;
  longint longest_wait;
  int row_credit [NUM_CONTEXTS];
  int command_credit;
  int records_held;
  int rows_in_flight;
  int rows_queued;
  int flow_context [0:65535];
  int context_flow [NUM_CONTEXTS];
  int contexts_bound;
  logic [STATE_W-1:0] group_root [0:NUM_GROUPS-1];
  int next_context;
  longint commands_read;
  longint commands_done;
  command_t probes [$];
  int probes_pending;

  // reader state
  bit packet_config;
  bit packet_cut;
  bit packet_first;
  bit packet_streamed;
  row_t packet_rows [$];
  command_t packet_commands [$];
  logic [FLOW_W-1:0] packet_flow;
  logic [GROUP_W-1:0] packet_group;

  // monitor state
  bit running = 1'b0;
  longint cycle;
  longint last_progress;
  longint first_row_cycle;
  longint rows_sent;
  int egress_idle;
  int reset_edges;
  int clear_cycles;
  bit in_lane_reset;
  bit ready_seen;
  bit ready_low_seen;
  bit settled;

  // row pacing
  logic [15:0] pacing;
  bit paced;

  // one-cycle lane reset, sent with a row that goes to the second slot of a context's queue
  int rows_since_reset [NUM_CONTEXTS];
  int short_resets;
  int short_target;
  bit short_armed;
  longint short_cycle;

  // credit control
  int credit_mode;
  int pattern_low;
  int pattern_period;
  int pattern_count;
  longint hold_after;
  longint hold_release;

  task automatic fail(input string text);
    $display("%s", text);
    $display("BENCH FAIL %s cycle %0d", phase_label, cycle);
    $fatal(1, "bench failed");
  endtask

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

  // bookkeeping after a lane reset

  task automatic forget_lane();
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin
      rows_head[context_index] = 0;
      rows_waiting[context_index] = 0;
      row_credit[context_index] = ROW_CREDITS;
      rows_since_reset[context_index] = 0;
      if (context_flow[context_index] >= 0)
        flow_context[context_flow[context_index]] = -1;
      context_flow[context_index] = -1;
    end
    commands.delete();
    issued.delete();
    issued_cycle.delete();
    last_done_cycle = 0;
    probes.delete();
    probes_pending = 0;
    command_credit = COMMAND_CREDITS;
    records_held = 0;
    rows_in_flight = 0;
    rows_queued = 0;
    contexts_bound = 0;
    commands_done = commands_read;
    if (packet_streamed)
      packet_cut = 1'b1;
  endtask

  // monitor of the lane pins

  task automatic take_done();
    command_t command;
    longint started;
    if (issued.size() == 0)
      fail("lane_cfg_done with no command outstanding");
    command = issued.pop_front();
    started = issued_cycle.pop_front();
    if (last_done_cycle > started)
      started = last_done_cycle;
    if (cycle - started > longest_wait)
      longest_wait = cycle - started;
    if (cycle - started > COMMAND_WAIT)
      fail($sformatf("command %0h done %0d cycles after it reached the head of the lane's queue, more than %0d",
                     command.op, cycle - started, COMMAND_WAIT));
    last_done_cycle = cycle;
    if (!command.probe)
      commands_done++;
    command_credit++;
    if (command_credit > COMMAND_CREDITS)
      fail("a command credit came back twice");
    if (command.op >= OP_BANK_READ) begin
      if (rbk_valid !== 1'b1)
        fail($sformatf("read command %0h done without rbk_valid", command.op));
      if (command.probe) begin
        if (rbk_data !== 64'h0)
          fail($sformatf("read %0h of address %03h returns %016h after the lane reset, not zero", command.op, command.addr, rbk_data));
        probes_pending--;
        if (probes_pending == 0)
          $display("every macro and table reads zero after the lane reset, cycle %0d", cycle);
      end else begin
        check.take_read({REC_READ, command.op, 4'h0, RBK_OK, command.tag, command.addr, 20'h0}, rbk_data, cycle);
      end
    end else if (rbk_valid) begin
      fail($sformatf("rbk_valid for write command %0h", command.op));
    end
  endtask

  always @(posedge clk_core) if (running) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: the run is too long");

    // reset and clear
    if (lane_rst) begin
      reset_edges++;
      clear_cycles = 0;
      ready_low_seen = 1'b0;
    end else begin
      reset_edges = 0;
      clear_cycles++;
    end
    if (reset_edges > RESET_LATENCY) begin
      settled = 1'b1;
      if (lane_ready !== 1'b0)
        fail($sformatf("lane_ready is %b in lane reset", lane_ready));
      if ({rpt_valid, rbk_valid, lane_row_done, lane_cfg_done} !== 4'b0000)
        fail("lane output valid in lane reset");
    end
    // after a one-cycle reset lane_ready is still high for the cycle of its own flop
    if (lane_ready === 1'b0)
      ready_low_seen = 1'b1;
    if (settled && !lane_rst && !ready_low_seen && clear_cycles > RESET_LATENCY)
      fail($sformatf("lane_ready did not fall within %0d cycles of lane reset", RESET_LATENCY));
    if (settled && !lane_rst && lane_ready === 1'b1 && ready_low_seen && !ready_seen && clear_cycles < LANE_CLEAR_CYCLES)
      fail($sformatf("lane_ready rose %0d cycles after lane reset, before the %0d-row clear", clear_cycles, LANE_CLEAR_CYCLES));
    if (settled && $isunknown({rpt_valid, rpt_data, rbk_valid, rbk_data, lane_ready, lane_row_done, lane_row_ctx, lane_cfg_done, scan_out}))
      fail("unknown lane output after reset");
    if (!ready_seen && lane_ready === 1'b1 && !lane_rst && ready_low_seen)
      arm_probes();
    ready_seen = lane_ready === 1'b1 && !lane_rst && ready_low_seen;

    // what the lane returns
    if (!in_lane_reset) begin
      if (tup_valid) begin
        rows_sent++;
        if (first_row_cycle < 0)
          first_row_cycle = cycle;
      end
      if (rpt_valid) begin
        if (records_held >= RECORD_CREDITS)
          fail($sformatf("record %016h sent with no credit left", rpt_data));
        records_held++;
        last_progress = cycle;
        check.take_record(rpt_data, cycle);
      end
      if (lane_row_done) begin
        if (int'(lane_row_ctx) >= NUM_CONTEXTS)
          fail($sformatf("lane_row_done for context %0d", lane_row_ctx));
        row_credit[lane_row_ctx]++;
        rows_in_flight--;
        last_progress = cycle;
        if (row_credit[lane_row_ctx] > ROW_CREDITS)
          fail($sformatf("a row credit of context %0d came back twice", lane_row_ctx));
      end
      if (lane_cfg_done) begin
        last_progress = cycle;
        take_done();
      end else if (rbk_valid) begin
        fail("rbk_valid without lane_cfg_done");
      end
    end
    if (rpt_valid || rbk_valid)
      egress_idle = 0;
    else
      egress_idle++;
  end

  // what the top sends, at falling edges

  function automatic bit withheld();
    case (credit_mode)
      1: return pattern_count < pattern_low;
      2: return hold_release < 0 || cycle < hold_release;
      3: return 1'b0;
      default: return (cycle % WITHHOLD_PERIOD) < WITHHOLD_LOW;
    endcase
  endfunction

  // reads of the first and last rows of the five macros and of the hash and mask tables,
  // the first of them in the first cycle after lane_ready rises
  task automatic probe(input logic [3:0] op, input logic [CFG_ADDR_W-1:0] addr);
    command_t command;
    command.probe = 1'b1;
    command.op = op;
    command.tag = 16'h0;
    command.addr = addr;
    command.data = 64'h0;
    probes.push_back(command);
    probes_pending++;
  endtask

  task automatic arm_probes();
    int buckets [4];
    buckets = '{0, 255, 256, 511};
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < 4; index++)
        for (int slot = 0; slot < 2; slot++)
          probe(OP_BANK_READ, CFG_ADDR_W'(slot << 10 | bank << 9 | buckets[index]));
    probe(OP_PATTERN_READ, 12'd0);
    probe(OP_PATTERN_READ, 12'd127);
    for (int bank = 0; bank < 2; bank++)
      for (int row = 0; row < 9; row += 8)
        probe(OP_HASH_READ, CFG_ADDR_W'(bank << 4 | row));
    probe(OP_HMASK_READ, 12'd0);
  endtask

  task automatic send_command(input command_t command);
    cfg_valid = 1'b1;
    cfg_op = command.op;
    cfg_addr = command.addr;
    cfg_data = command.data;
    issued.push_back(command);
    // cfg_valid is sampled at the next rising edge
    issued_cycle.push_back(cycle + 1);
    command_credit--;
  endtask

  task automatic send_cycle();
    int chosen;
    row_t row;
    command_t command;
    tup_valid = 1'b0;
    tup_bind = 1'b0;
    tup_first = 1'b0;
    tup_last = 1'b0;
    cfg_valid = 1'b0;
    rpt_credit = 1'b0;

    if (ready_seen && !lane_rst && !in_lane_reset) begin
      // a read in the first cycle after lane_ready rises
      if (probes.size() > 0 && command_credit > 0) begin
        command = probes.pop_front();
        send_command(command);
      end else if (commands.size() > 0 && command_credit > 0) begin
        command = commands.pop_front();
        send_command(command);
      end

      // rows, round robin over contexts; outside measured phases rows come in irregular
      // gaps, so contexts run dry inside packets and rows land in every step cycle
      chosen = -1;
      pacing = {pacing[14:0], pacing[15] ^ pacing[13] ^ pacing[12] ^ pacing[10]};
      for (int step = 1; step <= NUM_CONTEXTS && chosen < 0 && !(paced && pacing[1:0] != 2'b00); step++) begin
        int context_index;
        context_index = (next_context + step) % NUM_CONTEXTS;
        if (rows_waiting[context_index] > 0 && row_credit[context_index] > 0
            && longint'(rows[context_index][rows_head[context_index]].after_command) <= commands_done)
          chosen = context_index;
      end
      if (chosen >= 0) begin
        if (short_armed && chosen == short_target && rows_since_reset[chosen] % 2 == 1) begin
          lane_rst = 1'b1;
          short_armed = 1'b0;
          short_cycle = cycle;
        end
        rows_since_reset[chosen]++;
        row = rows[chosen][rows_head[chosen]];
        rows_head[chosen] = (rows_head[chosen] + 1) % BUFFER_ROWS;
        rows_waiting[chosen]--;
        next_context = chosen;
        row_credit[chosen]--;
        rows_queued--;
        rows_in_flight++;
        tup_valid = 1'b1;
        tup_ctx = CTX_W'(chosen);
        tup_data = row.data;
        tup_bytes = row.bytes;
        tup_first = row.first;
        tup_last = row.last;
        tup_bind = row.binding;
        tup_flow = row.flow;
        tup_root = row.root;
      end
    end

    // record credits back
    if (credit_mode == 1)
      pattern_count = (pattern_count + 1) % pattern_period;
    if (records_held > 0 && !withheld() && !in_lane_reset) begin
      rpt_credit = 1'b1;
      records_held--;
    end
  endtask

  always @(negedge clk_core)
    if (running)
      send_cycle();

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

  function automatic logic [4:0] count_bytes(input logic [15:0] keep);
    logic [4:0] count;
    count = 5'd0;
    for (int index = 0; index < 16; index++)
      count += 5'(keep[index]);
    return count;
  endfunction

  // a packet's rows and commands are passed on at its last beat, as the reference model
  // takes a packet whole, so a lane reset inside a packet leaves that packet for after it
  task automatic pass_packet();
    int context_index;
    if (packet_config) begin
      while (packet_commands.size() > 0) begin
        commands.push_back(packet_commands.pop_front());
        commands_read++;
      end
      return;
    end
    if (packet_rows.size() == 0)
      return;
    context_index = flow_context[packet_flow];
    packet_rows[0].binding = 1'b0;
    if (context_index < 0) begin
      if (!packet_rows[0].first)
        fail($sformatf("flow %04h lost its context inside a packet", packet_flow));
      if (contexts_bound >= NUM_CONTEXTS)
        fail($sformatf("flow %04h finds no free context: a lane case has at most %0d flows", packet_flow, NUM_CONTEXTS));
      context_index = contexts_bound;
      contexts_bound++;
      flow_context[packet_flow] = context_index;
      context_flow[context_index] = int'(packet_flow);
      packet_rows[0].binding = 1'b1;
    end
    while (packet_rows.size() > 0) begin
      row_t row;
      row = packet_rows.pop_front();
      row.after_command = 32'(commands_read);
      rows[context_index][(rows_head[context_index] + rows_waiting[context_index]) % BUFFER_ROWS] = row;
      rows_waiting[context_index]++;
      rows_queued++;
    end
  endtask

  task automatic take_beat(input logic [191:0] beat);
    logic [127:0] data;
    logic [15:0] keep;
    logic [23:0] user;
    logic [3:0] op;
    row_t row;
    command_t command;
    data = beat[127:0];
    keep = beat[143:128];
    user = beat[167:144];
    if (user[TUSER_FIRST_BIT]) begin
      packet_config = user[TUSER_CONFIG_BIT];
      packet_flow = user[15:0];
      packet_group = user[21:16];
      packet_cut = 1'b0;
      packet_first = 1'b1;
      packet_streamed = 1'b0;
      packet_rows.delete();
      packet_commands.delete();
    end
    if (packet_cut)
      return;
    if (packet_config) begin
      op = data[127:124];
      if (keep == 16'hffff && op == OP_GROUP_WRITE) begin
        group_root[data[97:92]] = data[STATE_W-1:0];
      end else if (keep == 16'hffff && ((op >= OP_STAGE && op <= OP_HMASK_WRITE) || (op >= OP_BANK_READ && op <= OP_HMASK_READ))) begin
        if (data[120]) begin
          command.probe = 1'b0;
          command.op = op;
          command.tag = data[119:104];
          command.addr = data[103:92];
          command.data = data[63:0];
          packet_commands.push_back(command);
        end
      end else if (keep == 16'hffff && op != OP_NOP) begin
        fail($sformatf("command %0h is no lane command", op));
      end
    end else begin
      row.binding = 1'b0;
      row.first = packet_first;
      row.last = beat[168];
      row.bytes = count_bytes(keep);
      row.flow = packet_flow;
      row.root = group_root[packet_group];
      row.data = data;
      row.after_command = '0;
      packet_rows.push_back(row);
      packet_first = 1'b0;
    end
    if (beat[168]) begin
      pass_packet();
      packet_cut = 1'b1;
    end else if (packet_rows.size() >= STREAM_ROWS) begin
      // a long packet streams on before its end
      pass_packet();
      packet_streamed = 1'b1;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic lane_reset(input int pulse);
    in_lane_reset = 1'b1;
    lane_rst = 1'b1;
    $display("lane_rst at cycle %0d", cycle);
    forget_lane();
    wait_cycles(pulse + RESET_LATENCY);
    lane_rst = 1'b0;
    wait_cycles(RESET_LATENCY);
    forget_lane();
    in_lane_reset = 1'b0;
  endtask

  // the target takes the contexts in turn
  task automatic short_lane_reset();
    longint start;
    start = cycle;
    short_target = short_resets % NUM_CONTEXTS;
    short_resets++;
    short_armed = 1'b1;
    while (short_armed || cycle == short_cycle) begin
      @(negedge clk_core);
      if (cycle - start > STALL_CYCLES)
        fail($sformatf("no row went to context %0d for the one-cycle lane reset", short_target));
    end
    in_lane_reset = 1'b1;
    lane_rst = 1'b0;
    $display("one-cycle lane_rst with a row for context %0d at cycle %0d", short_target, short_cycle + 1);
    forget_lane();
    wait_cycles(RESET_LATENCY);
    forget_lane();
    in_lane_reset = 1'b0;
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!ready_seen) begin
      @(negedge clk_core);
      if (cycle - start > READY_LIMIT)
        fail($sformatf("lane_ready did not rise within %0d cycles of the reset", READY_LIMIT));
    end
  endtask

  // the top's ingress: one beat a cycle while its buffer has room
  task automatic read_beats(input int action, input int at_beat);
    for (int index = 0; index < beat_count; index++) begin
      wait_cycles(int'(beats[index][191:176]));
      while (rows_queued + packet_rows.size() + rows_in_flight >= BUFFER_ROWS) begin
        @(negedge clk_core);
        if (cycle - last_progress > STALL_CYCLES) begin
          check.show_missing(cycle);
          fail($sformatf("no row consumed for %0d cycles: lane_ready %b, %0d rows sent, %0d queued, %0d in the lane", STALL_CYCLES, lane_ready,
                         rows_sent, rows_queued, rows_in_flight));
        end
      end
      take_beat(beats[index]);
      @(negedge clk_core);
      if (index == at_beat && action == 5)
        lane_reset(LANE_RESET_CYCLES);
      if (index == at_beat && action == 13)
        short_lane_reset();
    end
    if (hold_after >= 0)
      hold_release = cycle + hold_after;
  endtask

  function automatic bit credits_home();
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++)
      if (row_credit[context_index] != ROW_CREDITS)
        return 1'b0;
    return command_credit == COMMAND_CREDITS && records_held == 0;
  endfunction

  function automatic bit queues_empty();
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++)
      if (rows_waiting[context_index] > 0)
        return 1'b0;
    return commands.size() == 0 && issued.size() == 0 && probes.size() == 0;
  endfunction

  function automatic bit has_commands();
    for (int index = 0; index < beat_count; index++)
      if (beats[index][144 + TUSER_FIRST_BIT] && beats[index][144 + TUSER_CONFIG_BIT])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic traffic(input int action, input int argument, input int measure);
    int number;
    int at_beat;
    bit resets;
    longint started;
    real value;
    longint amount;
    longint window_cycles;
    realtime start_ns;
    realtime end_ns;
    string name;
    string names [6];
    names = '{"lane_bytes_per_cycle", "lane_retry_bytes_per_cycle", "lane_large_bytes_per_cycle",
              "lane_jumbo_bytes_per_cycle", "lane_dense_records_per_cycle", "lane_midtuple_bytes_per_cycle"};
    resets = action == 5 || action == 13;
    number = resets ? argument & 12'hfff : argument;
    at_beat = resets ? argument >> 12 : -1;
    load_beats(number);
    check.load(resets ? "" : case_file($sformatf("p%0d.exp.hex", number)), !resets, phase_label);
    check.measure_clear();
    first_row_cycle = -1;
    started = cycle;
    last_progress = cycle;
    // withheld credits cannot change what a phase of payload alone returns
    if (credit_mode == 0 && (measure >= 0 || has_commands()))
      credit_mode = 3;
    if (credit_mode == 0)
      $display("%s: record credits withheld %0d of every %0d cycles", phase_label, WITHHOLD_LOW, WITHHOLD_PERIOD);
    paced = measure < 0;
    read_beats(action, at_beat);
    if (resets)
      wait_ready();

    while (!(queues_empty() && check.complete() && egress_idle >= IDLE_CYCLES && rows_in_flight == 0 && records_held == 0)) begin
      @(negedge clk_core);
      if (cycle - last_progress > STALL_CYCLES) begin
        check.show_missing(cycle);
        fail($sformatf("no progress for %0d cycles: %0d rows queued, %0d in the lane, %0d commands queued, %0d issued",
                       STALL_CYCLES, rows_queued, rows_in_flight, commands.size(), issued.size()));
      end
    end
    if (!credits_home())
      fail("credits did not all come back");
    $display("%s: %0d beats, %0d records, %0d READ in %0d cycles", phase_label, beat_count, check.flow_records,
             check.read_records, cycle - started);
    credit_mode = 0;
    paced = 1'b0;
    hold_after = -1;
    hold_release = -1;

    if (measure >= 0) begin
      name = names[measure];
      if (first_row_cycle < 0 || check.last_end_cycle <= first_row_cycle)
        fail("measured phase has no packet end after its first row");
      if (measure == 3) begin
        window_cycles = check.last_end_cycle - first_row_cycle;
        amount = check.end_bytes;
      end else begin
        check.window(measure == 4 ? check.SUM_RECORDS : check.SUM_ENDS, amount, window_cycles, start_ns, end_ns);
      end
      if (window_cycles <= 0)
        fail("measured phase is too short for its window");
      value = real'(amount) / real'(window_cycles);
      $display("FIGURE %s %0.2f", name, value);
      $display("FIGURE %s_window_cycles %0d", name, window_cycles);
`ifdef LOSS_MONITOR
      loss.report(name, start_ns, end_ns, amount);
`endif
    end
  endtask

  // the run

  initial begin
    int phase;
    int measure;
    logic [7:0] action;
    logic [23:0] argument;

    cycle = 0;
    last_progress = 0;
    first_row_cycle = -1;
    rows_sent = 0;
    egress_idle = 0;
    reset_edges = 0;
    clear_cycles = 0;
    in_lane_reset = 1'b1;
    ready_seen = 1'b0;
    ready_low_seen = 1'b0;
    settled = 1'b0;
    short_resets = 0;
    short_armed = 1'b0;
    short_cycle = -1;
    credit_mode = 0;
    pattern_low = 0;
    pattern_period = 1;
    pattern_count = 0;
    hold_after = -1;
    hold_release = -1;
    next_context = NUM_CONTEXTS - 1;
    pacing = 16'hace1;
    paced = 1'b0;
    commands_read = 0;
    commands_done = 0;
    probes.delete();
    probes_pending = 0;
    longest_wait = 0;
    packet_config = 1'b0;
    packet_cut = 1'b1;
    packet_first = 1'b0;
    packet_streamed = 1'b0;
    packet_flow = '0;
    packet_group = '0;
    for (int flow = 0; flow < 65536; flow++)
      flow_context[flow] = -1;
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++)
      context_flow[context_index] = -1;
    // with no group table at the lane, the root of rule group g is state g
    for (int group = 0; group < NUM_GROUPS; group++)
      group_root[group] = STATE_W'(group);
    forget_lane();
    phase_label = "reset";
    running = 1'b1;

    lane_rst = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    tup_valid = 1'b0;
    tup_ctx = '0;
    tup_data = '0;
    tup_bytes = '0;
    tup_first = 1'b0;
    tup_last = 1'b0;
    tup_bind = 1'b0;
    tup_flow = '0;
    tup_root = '0;
    cfg_valid = 1'b0;
    cfg_op = '0;
    cfg_addr = '0;
    cfg_data = '0;
    rpt_credit = 1'b0;

    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME");
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!readable(case_file("plan.hex")))
      fail($sformatf("%s: cannot be read", case_file("plan.hex")));
    for (int index = 0; index < MAX_PHASES; index++)
      plan[index] = PLAN_END;
    $readmemh(case_file("plan.hex"), plan);

    // reset, clear, then a read in the first cycle of lane_ready
    wait_cycles(LANE_RESET_CYCLES + RESET_LATENCY);
    lane_rst = 1'b0;
    wait_cycles(RESET_LATENCY);
    forget_lane();
    in_lane_reset = 1'b0;
    wait_ready();
    while (!queues_empty())
      @(negedge clk_core);

    measure = -1;
    for (phase = 0; phase < MAX_PHASES; phase++) begin
      action = plan[phase][31:24];
      argument = plan[phase][23:0];
      if ($isunknown(plan[phase]) || plan[phase] === PLAN_END)
        fail($sformatf("plan ends without action 00 at line %0d", phase + 1));
      if (action == 8'h00)
        break;
      phase_label = $sformatf("%s phase %0d action %02h argument %06h", case_name, phase, action, argument);
      check.load("", 1'b1, phase_label);
      case (action)
        8'h01, 8'h05, 8'h0d: begin
          traffic(int'(action), int'(argument), measure);
          measure = -1;
        end
        8'h07: begin
          credit_mode = 1;
          pattern_low = int'(argument[11:0]);
          pattern_period = int'(argument[23:12]);
          pattern_count = 0;
          if (pattern_period == 0 || pattern_low >= pattern_period)
            fail("credit pattern withholds every credit");
        end
        8'h08: begin
          credit_mode = 2;
          hold_after = longint'(argument);
          hold_release = -1;
        end
        8'h09: begin
          measure = int'(argument);
          if (measure > 5)
            fail("unknown figure");
        end
        default: fail($sformatf("action %02h has no meaning at the lane", action));
      endcase
    end
    phase_label = $sformatf("%s end", case_name);
    check.load("", 1'b1, phase_label);
    wait_cycles(IDLE_CYCLES);

    if (case_name == "lane_workload")
      $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d rows, %0d cycles", case_name, rows_sent, cycle);
    $display("longest command wait %0d cycles", longest_wait);
    $display("BENCH PASS");
    $finish;
  end

endmodule
