module pme_report_merge
  import pme_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       lane_enable,
  input  logic [3:0]       rpt_valid,
  input  logic [3:0][63:0] rpt_data,
  output logic [3:0]       rpt_credit,
  output logic [3:0]       pkt_end_valid,
  output logic [3:0][15:0] pkt_end_flow,
  input  logic             top_valid,
  input  logic [127:0]     top_data,
  input  logic             top_pair,
  output logic             top_ready,
  output logic             top_end_picked,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic             out_two,
  output logic             out_last,
  input  logic             out_ready
);

  localparam int LANE_DEPTH = 4;
  localparam int STAGE_DEPTH = 4;
  localparam int SOURCES = NUM_LANES + 1;
  localparam int TOP = NUM_LANES;

  // lane receive buffers
  logic [NUM_LANES-1:0][LANE_DEPTH-1:0][63:0] lane_entry_q;
  logic [NUM_LANES-1:0][1:0]                  lane_write_q;
  logic [NUM_LANES-1:0][1:0]                  lane_read_q;
  logic [NUM_LANES-1:0][2:0]                  lane_count_q;
  logic [NUM_LANES-1:0]                       lane_push;
  logic [NUM_LANES-1:0]                       lane_pop;
  logic [NUM_LANES-1:0][63:0]                 lane_head;

  // The entry under the write pointer is loaded every cycle while the
  // buffer has room, so the clamped lane pins reach flops through a mux
  // whose select comes from flops alone. Only the pointer waits for valid.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign lane_push[lane] = rpt_valid[lane] && lane_enable[lane];
    assign lane_head[lane] = lane_entry_q[lane][lane_read_q[lane]];

    for (genvar slot = 0; slot < LANE_DEPTH; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (lane_write_q[lane] == 2'(slot) && lane_count_q[lane] != 3'(LANE_DEPTH)) begin
          lane_entry_q[lane][slot] <= rpt_data[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_write_q[lane] <= '0;
        lane_read_q[lane] <= '0;
        lane_count_q[lane] <= '0;
      end else begin
        if (lane_push[lane]) begin
          lane_write_q[lane] <= lane_write_q[lane] + 2'd1;
        end
        if (lane_pop[lane]) begin
          lane_read_q[lane] <= lane_read_q[lane] + 2'd1;
        end
        lane_count_q[lane] <= lane_count_q[lane] + 3'(lane_push[lane]) - 3'(lane_pop[lane]);
      end
    end
  end

  // top stream buffer
  logic [1:0][127:0] top_entry_q;
  logic [1:0]        top_entry_pair_q;
  logic              top_write_q;
  logic              top_read_q;
  logic [1:0]        top_count_q;
  logic              top_ready_q;
  logic              top_take;
  logic              top_pop;
  logic [1:0]        top_count_next;

  assign top_take = top_valid && top_ready_q;
  assign top_count_next = top_count_q + 2'(top_take) - 2'(top_pop);

  always_ff @(posedge clk) begin
    if (top_take) begin
      top_entry_q[top_write_q] <= top_data;
      top_entry_pair_q[top_write_q] <= top_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_write_q <= 1'b0;
      top_read_q <= 1'b0;
      top_count_q <= '0;
      top_ready_q <= 1'b0;
    end else begin
      if (top_take) begin
        top_write_q <= !top_write_q;
      end
      if (top_pop) begin
        top_read_q <= !top_read_q;
      end
      top_count_q <= top_count_next;
      top_ready_q <= top_count_next != 2'd2;
    end
  end

  assign top_ready = top_ready_q;

  // source pick, up to two records a cycle from two sources, round robin
  logic [1:0]                record_count_q;
  logic [1:0][63:0]          record_q;
  logic                      record_leave;
  logic                      pick;
  logic [SOURCES-1:0]        request;
  logic [SOURCES-1:0]        first_grant;
  logic [SOURCES-1:0]        second_grant;
  logic                      have_first;
  logic                      second_decided;
  logic                      pair_pick;
  logic [2:0]                last_q;
  logic [2:0]                last_next;
  logic [1:0][63:0]          pick_record;
  logic [1:0]                pick_count;
  logic                      top_head_pair;
  logic [127:0]              top_head;

  assign top_head = top_entry_q[top_read_q];
  assign top_head_pair = top_entry_pair_q[top_read_q];

  always_comb begin
    for (int source = 0; source < NUM_LANES; source++) begin
      request[source] = lane_count_q[source] != 3'd0;
    end
    request[TOP] = top_count_q != 2'd0;
  end

  // The two grants go to the first two requesters after the last one
  // served. A READ pair fills both places, so when it would come second
  // the second place stays empty and the pair comes first in the next pick.
  always_comb begin
    int source;
    first_grant = '0;
    second_grant = '0;
    have_first = 1'b0;
    second_decided = 1'b0;
    pair_pick = 1'b0;
    last_next = last_q;
    source = int'(last_q);
    for (int step = 0; step < SOURCES; step++) begin
      source = (source == SOURCES - 1) ? 0 : source + 1;
      if (request[source] && !have_first) begin
        have_first = 1'b1;
        first_grant[source] = 1'b1;
        pair_pick = source == TOP && top_head_pair;
        last_next = 3'(source);
      end else if (request[source] && !second_decided && !pair_pick) begin
        second_decided = 1'b1;
        if (!(source == TOP && top_head_pair)) begin
          second_grant[source] = 1'b1;
          last_next = 3'(source);
        end
      end
    end
  end

  always_comb begin
    pick_record = '0;
    for (int source = 0; source < NUM_LANES; source++) begin
      if (first_grant[source]) begin
        pick_record[0] = lane_head[source];
      end
      if (second_grant[source]) begin
        pick_record[1] = lane_head[source];
      end
    end
    if (first_grant[TOP]) begin
      pick_record[0] = top_head[63:0];
      if (pair_pick) begin
        pick_record[1] = top_head[127:64];
      end
    end
    if (second_grant[TOP]) begin
      pick_record[1] = top_head[63:0];
    end
  end

  assign pick_count = (pair_pick || second_grant != '0) ? 2'd2 : 2'(have_first);

  logic             bypass;
  logic             sram_write;
  logic             sram_full_q;
  logic             sram_empty_q;
  logic             read_pending_q;
  logic [2:0]       stage_count_q;

  assign bypass = record_count_q != 2'd0 && sram_empty_q && !read_pending_q
    && 4'(stage_count_q) + 4'(record_count_q) <= 4'(STAGE_DEPTH);
  assign sram_write = record_count_q != 2'd0 && !bypass && !sram_full_q;
  // new records are taken only into a record register that empties in this cycle
  assign record_leave = record_count_q == 2'd0 || bypass || (record_count_q == 2'd1 && sram_write);
  assign pick = record_leave && have_first;

  assign lane_pop = pick ? (first_grant[NUM_LANES-1:0] | second_grant[NUM_LANES-1:0]) : '0;
  assign top_pop = pick && (first_grant[TOP] || second_grant[TOP]);
  // a top entry is a READ pair or one uninspected PKT_END: once picked, the PKT_END is
  // ahead of every lane record that a later pick takes
  assign top_end_picked = top_pop && !top_head_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 3'(TOP);
      record_count_q <= '0;
    end else if (pick) begin
      last_q <= last_next;
      record_count_q <= pick_count;
    end else if (bypass) begin
      record_count_q <= '0;
    end else if (sram_write) begin
      record_count_q <= record_count_q - 2'd1;
    end
  end

  // The record register has no reset, which keeps the reset net out of the
  // pick path. The count and the packet end pulses qualify it.
  always_ff @(posedge clk) begin
    if (pick) begin
      record_q <= pick_record;
    end else if (sram_write) begin
      record_q[0] <= record_q[1];
    end
  end

  // credits and packet ends
  logic [NUM_LANES-1:0] credit_q;
  logic [NUM_LANES-1:0] pkt_end_q;
  logic [NUM_LANES-1:0] pkt_end_second_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
      pkt_end_q <= '0;
      pkt_end_second_q <= '0;
    end else begin
      credit_q <= lane_pop;
      pkt_end_second_q <= second_grant[NUM_LANES-1:0];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        pkt_end_q[lane] <= lane_pop[lane] && lane_head[lane][63:60] == REC_PKT_END;
      end
    end
  end

  assign rpt_credit = credit_q;
  assign pkt_end_valid = pkt_end_q;

  // the record register still holds the picked PKT_END while its pulse is high
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      pkt_end_flow[lane] = pkt_end_second_q[lane] ? record_q[1][59:44] : record_q[0][59:44];
    end
  end

  // report buffer, record n in macro n[0] at row n[8:1]
  logic [8:0]       write_position_q;
  logic [8:0]       read_position_q;
  logic [9:0]       sram_count_q;
  logic [9:0]       sram_count_next;
  logic             read_bank_q;
  logic             sram_read;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][63:0] bank_rdata;
  logic [63:0]      read_record;

  // A write takes the macro when a read wants the same one. The next read
  // then finds the other macro, so both go on at one record a cycle.
  assign sram_read = !sram_empty_q
    && !(sram_write && write_position_q[0] == read_position_q[0])
    && 4'(stage_count_q) + 4'(read_pending_q) < 4'(STAGE_DEPTH);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = sram_write && write_position_q[0] == 1'(bank);
    assign bank_read[bank] = sram_read && read_position_q[0] == 1'(bank);

    pme_sram_256x64 u_sram (
      .clk(clk),
      .ce(bank_write[bank] || bank_read[bank]),
      .we(bank_write[bank]),
      .addr(bank_write[bank] ? write_position_q[8:1] : read_position_q[8:1]),
      .wdata(record_q[0]),
      .rdata(bank_rdata[bank])
    );
  end

  assign sram_count_next = sram_count_q + 10'(sram_write) - 10'(sram_read);
  assign read_record = bank_rdata[read_bank_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position_q <= '0;
      read_position_q <= '0;
      sram_count_q <= '0;
      sram_empty_q <= 1'b1;
      sram_full_q <= 1'b0;
      read_pending_q <= 1'b0;
      read_bank_q <= 1'b0;
    end else begin
      if (sram_write) begin
        write_position_q <= write_position_q + 9'd1;
      end
      if (sram_read) begin
        read_position_q <= read_position_q + 9'd1;
      end
      sram_count_q <= sram_count_next;
      sram_empty_q <= sram_count_next == 10'd0;
      sram_full_q <= sram_count_next == 10'd512;
      read_pending_q <= sram_read;
      read_bank_q <= read_position_q[0];
    end
  end

  // output stage, fed by the bypass or by the macro read
  logic [STAGE_DEPTH-1:0][63:0] stage_entry_q;
  logic [1:0]                   stage_write_q;
  logic [1:0]                   stage_read_q;
  logic [1:0]                   stage_push;
  logic [1:0]                   stage_pop;
  logic [63:0]                  first;
  logic [63:0]                  second;
  logic                         have_first_entry;
  logic                         second_decided_entry;
  logic                         first_read;
  logic                         second_read;

  assign stage_push = read_pending_q ? 2'd1 : (bypass ? record_count_q : 2'd0);

  for (genvar slot = 0; slot < STAGE_DEPTH; slot++) begin : g_stage
    always_ff @(posedge clk) begin
      if (read_pending_q && stage_write_q == 2'(slot)) begin
        stage_entry_q[slot] <= read_record;
      end else if (bypass && stage_write_q == 2'(slot)) begin
        stage_entry_q[slot] <= record_q[0];
      end else if (bypass && record_count_q == 2'd2 && stage_write_q + 2'd1 == 2'(slot)) begin
        stage_entry_q[slot] <= record_q[1];
      end
    end
  end

  assign first = stage_entry_q[stage_read_q];
  assign second = stage_entry_q[stage_read_q + 2'd1];
  assign have_first_entry = stage_count_q != 3'd0;
  assign second_decided_entry = stage_count_q > 3'd1;
  assign first_read = first[63:60] == REC_READ;
  assign second_read = second[63:60] == REC_READ;

  // beat assembly, where a READ header waits for its data and never takes
  // the second place of a beat
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         out_two_q;
  logic         out_last_q;
  logic         out_free;
  logic         beat_valid;
  logic         beat_two;
  logic         beat_last;

  assign out_free = !out_valid_q || out_ready;

  always_comb begin
    beat_valid = 1'b0;
    beat_two = 1'b0;
    beat_last = 1'b0;
    if (have_first_entry && first_read) begin
      beat_valid = second_decided_entry;
      beat_two = 1'b1;
      beat_last = 1'b1;
    end else if (have_first_entry) begin
      beat_valid = 1'b1;
      if (second_decided_entry && !second_read) begin
        beat_two = 1'b1;
        beat_last = second[63:60] == REC_PKT_END;
      end else begin
        beat_last = first[63:60] == REC_PKT_END;
      end
    end
  end

  assign stage_pop = (out_free && beat_valid) ? (beat_two ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write_q <= '0;
      stage_read_q <= '0;
      stage_count_q <= '0;
    end else begin
      stage_write_q <= stage_write_q + stage_push;
      stage_read_q <= stage_read_q + stage_pop;
      stage_count_q <= stage_count_q + 3'(stage_push) - 3'(stage_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_two_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= beat_valid;
      if (beat_valid) begin
        out_data_q <= {beat_two ? second : 64'd0, first};
        out_two_q <= beat_two;
        out_last_q <= beat_last;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_two = out_two_q;
  assign out_last = out_last_q;

endmodule
