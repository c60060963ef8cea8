module pme_flow_table
  import pme_pkg::*;
#(
  localparam int LANE_W = $clog2(NUM_LANES)
)
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        lanes_down,
  input  logic                                        inspect,

  input  logic                                        lookup_valid,
  input  logic [FLOW_W-1:0]                           lookup_flow,
  output logic                                        lookup_done,
  output logic [LANE_W-1:0]                           lookup_lane,
  output logic [CTX_W-1:0]                            lookup_ctx,
  output logic                                        lookup_bind,

  input  logic [NUM_LANES-1:0]                        end_valid,
  input  logic [NUM_LANES-1:0][FLOW_W-1:0]            end_flow,

  output logic                                        inflight_zero,
  output logic [NUM_LANES-1:0][NUM_CONTEXTS-1:0][FLOW_W-1:0] context_flow
);

  localparam int ENTRIES = NUM_LANES * NUM_CONTEXTS;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int COUNT_W = 4;
  localparam int LOAD_W = $clog2(NUM_CONTEXTS + 1);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECIDE,
    STATE_SCAN,
    STATE_COMMIT
  } state_t;

  state_t state_q;
  logic [ENTRIES-1:0] bound_q;
  logic [FLOW_W-1:0] flow_q [ENTRIES];
  logic [COUNT_W-1:0] count_q [ENTRIES];
  logic [ENTRY_W-1:0] order_q [ENTRIES];
  logic [ENTRIES-1:0] idle;

  logic [ENTRIES-1:0] match_q;
  logic [LANE_W-1:0] lane_q;
  logic [ENTRIES-1:0] free_q;
  logic [ENTRY_W-1:0] scan_q;
  logic scan_valid_q;
  logic [ENTRY_W-1:0] scan_entry_q;
  logic [ENTRY_W-1:0] entry_q;
  logic move_q;
  logic [ENTRY_W-1:0] move_entry_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      idle[entry] = (count_q[entry] == '0);
    end
  end

  // cycle 1: flow compare, and the least loaded lane (lowest on a tie)
  logic [ENTRIES-1:0] match_d;
  logic [LOAD_W-1:0] load_q [NUM_LANES];
  logic [LANE_W-1:0] lane_d;
  logic [LOAD_W-1:0] lane_load;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match_d[entry] = bound_q[entry] && (flow_q[entry] == lookup_flow);
    end
    lane_d = '0;
    lane_load = load_q[0];
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      if (load_q[lane] < lane_load) begin
        lane_d = LANE_W'(lane);
        lane_load = load_q[lane];
      end
    end
  end

  // and the lowest free context in that lane
  logic [ENTRIES-1:0] free_d;
  logic seen;

  always_comb begin
    free_d = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      seen = 1'b0;
      for (int slot = 0; slot < NUM_CONTEXTS; slot++) begin
        free_d[lane * NUM_CONTEXTS + slot] = (lane_d == LANE_W'(lane))
            && !bound_q[lane * NUM_CONTEXTS + slot] && !seen;
        seen = seen || !bound_q[lane * NUM_CONTEXTS + slot];
      end
    end
  end

  // cycle 2: a bound flow, else the free context, else a scan
  logic hit;
  logic hit_full;
  logic free_any;

  always_comb begin
    hit = |match_q;
    hit_full = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (match_q[entry] && (count_q[entry] == '1)) begin
        hit_full = 1'b1;
      end
    end
    free_any = |free_q;
  end

  // the scan walks the recency order, oldest first, one position a cycle: a position's
  // entry is read in one cycle and its packets in flight are looked at in the next
  logic scan_found;

  assign scan_found = (state_q == STATE_SCAN) && scan_valid_q && idle[scan_entry_q];

  logic done;
  logic [ENTRIES-1:0] done_onehot;
  logic done_bind;

  always_comb begin
    done = 1'b0;
    done_onehot = '0;
    done_bind = 1'b0;
    if (state_q == STATE_DECIDE) begin
      done = hit ? !hit_full : free_any;
      done_onehot = hit ? match_q : free_q;
      done_bind = !hit;
    end else if (state_q == STATE_COMMIT) begin
      done = 1'b1;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        done_onehot[entry] = (entry_q == ENTRY_W'(entry));
      end
      done_bind = 1'b1;
    end
  end

  logic [ENTRY_W-1:0] done_entry;

  always_comb begin
    done_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (done_onehot[entry]) begin
        done_entry = done_entry | ENTRY_W'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lanes_down) begin
      state_q <= STATE_IDLE;
      match_q <= '0;
      lane_q <= '0;
      free_q <= '0;
      scan_q <= '0;
      scan_valid_q <= 1'b0;
      scan_entry_q <= '0;
      entry_q <= '0;
    end else begin
      case (state_q)
        STATE_DECIDE: begin
          if (hit || free_any) begin
            state_q <= STATE_IDLE;
          end else begin
            state_q <= STATE_SCAN;
            scan_q <= '0;
            scan_valid_q <= 1'b0;
          end
        end
        STATE_SCAN: begin
          if (scan_found) begin
            state_q <= STATE_COMMIT;
            entry_q <= scan_entry_q;
          end else begin
            scan_valid_q <= 1'b1;
            scan_entry_q <= order_q[scan_q];
            scan_q <= (scan_q == ENTRY_W'(ENTRIES - 1)) ? '0 : scan_q + 1'b1;
          end
        end
        STATE_COMMIT: begin
          state_q <= STATE_IDLE;
        end
        default: begin
          if (lookup_valid) begin
            state_q <= STATE_DECIDE;
            match_q <= match_d;
            lane_q <= lane_d;
            free_q <= free_d;
          end
        end
      endcase
    end
  end

  // binding and flow of each context; a lane's load counts its bound contexts
  // While the inspect enable is clear, packets pass uninspected and are not scanned, so no
  // flow keeps its binding across them: once no packet is in flight, every binding is
  // cleared, and a flow's next inspected packet binds anew and starts from its root
  logic unbind;

  assign unbind = !inspect && inflight_zero;

  always_ff @(posedge clk) begin
    if (rst || lanes_down || unbind) begin
      bound_q <= '0;
    end else if (done) begin
      bound_q <= bound_q | done_onehot;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (rst || lanes_down || unbind) begin
        load_q[lane] <= '0;
      end else if (done && (state_q == STATE_DECIDE) && !hit && (lane_q == LANE_W'(lane))) begin
        load_q[lane] <= load_q[lane] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (rst) begin
        flow_q[entry] <= '0;
      end else if (done && done_bind && done_onehot[entry]) begin
        flow_q[entry] <= lookup_flow;
      end
    end
  end

  // recency order, oldest first: the used entry's position is found in the cycle after
  // a lookup and the entries behind it move up in the next, before any scan can start
  logic [ENTRY_W-1:0] move_position;
  logic shift_q;
  logic [ENTRY_W-1:0] shift_entry_q;
  logic [ENTRY_W-1:0] shift_position_q;

  always_ff @(posedge clk) begin
    if (rst || lanes_down) begin
      move_q <= 1'b0;
      move_entry_q <= '0;
      shift_q <= 1'b0;
      shift_entry_q <= '0;
      shift_position_q <= '0;
    end else begin
      move_q <= done;
      move_entry_q <= done_entry;
      shift_q <= move_q;
      shift_entry_q <= move_entry_q;
      shift_position_q <= move_position;
    end
  end

  always_comb begin
    move_position = '0;
    for (int position = 0; position < ENTRIES; position++) begin
      if (order_q[position] == move_entry_q) begin
        move_position = move_position | ENTRY_W'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < ENTRIES; position++) begin
      if (rst) begin
        order_q[position] <= ENTRY_W'(position);
      end else if (shift_q) begin
        if (position == ENTRIES - 1) begin
          order_q[position] <= shift_entry_q;
        end else if (ENTRY_W'(position) >= shift_position_q) begin
          order_q[position] <= order_q[position + 1];
        end
      end
    end
  end

  // packets in flight
  logic [NUM_LANES-1:0] end_valid_q;
  logic [FLOW_W-1:0] end_flow_q [NUM_LANES];

  always_ff @(posedge clk) begin
    if (rst || lanes_down) begin
      end_valid_q <= '0;
    end else begin
      end_valid_q <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (rst) begin
        end_flow_q[lane] <= '0;
      end else begin
        end_flow_q[lane] <= end_flow[lane];
      end
    end
  end

  logic [ENTRIES-1:0] decrement;
  logic [ENTRIES-1:0] increment;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int slot = 0; slot < NUM_CONTEXTS; slot++) begin
        decrement[lane * NUM_CONTEXTS + slot] = end_valid_q[lane]
            && bound_q[lane * NUM_CONTEXTS + slot]
            && (flow_q[lane * NUM_CONTEXTS + slot] == end_flow_q[lane])
            && !idle[lane * NUM_CONTEXTS + slot];
      end
    end
    increment = done ? done_onehot : '0;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (rst || lanes_down) begin
        count_q[entry] <= '0;
      end else if (increment[entry] && !decrement[entry]) begin
        count_q[entry] <= count_q[entry] + 1'b1;
      end else if (decrement[entry] && !increment[entry]) begin
        count_q[entry] <= count_q[entry] - 1'b1;
      end
    end
  end

  assign inflight_zero = (state_q == STATE_IDLE) && (&idle);

  // result
  always_comb begin
    lookup_lane = '0;
    lookup_ctx = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int slot = 0; slot < NUM_CONTEXTS; slot++) begin
        if (done_onehot[lane * NUM_CONTEXTS + slot]) begin
          lookup_lane = lookup_lane | LANE_W'(lane);
          lookup_ctx = lookup_ctx | CTX_W'(slot);
        end
      end
    end
  end

  assign lookup_done = done;
  assign lookup_bind = done_bind;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int slot = 0; slot < NUM_CONTEXTS; slot++) begin
        context_flow[lane][slot] = flow_q[lane * NUM_CONTEXTS + slot];
      end
    end
  end

endmodule
