module pme_cluster
  import pme_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,

  input  logic [127:0]           s_axis_tdata,
  input  logic [15:0]            s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic [TUSER_W-1:0]     s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  output logic [127:0]           m_axis_tdata,
  output logic [15:0]            m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  input  logic                   pwr_off_req,
  input  logic                   pwr_iso_en,
  output logic                   pwr_off_ack,

  input  logic                   tck,
  input  logic                   jtag_trst_n,
  input  logic                   jtag_tms,
  input  logic                   jtag_tdi,
  output logic                   jtag_tdo,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_W = $clog2(NUM_LANES);
  localparam int CLAMP_W = SCAN_CHAINS_LANE + 1 + CTX_W + 1 + 1 + 64 + 1 + 64 + 1;

  // reset; its assertion is asynchronous, so scan test controls it from the pin too
  logic rst;

  pme_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_n_async(rst_n),
    .rst(rst)
  );

  // power sequencing
  logic iso_pass;
  logic iso_enable;
  logic drain;
  logic drain_done;
  logic lanes_on;
  logic lanes_down;
  logic [NUM_LANES-1:0] lane_rst;
  logic [NUM_LANES-1:0] lane_enable;
  logic [NUM_LANES-1:0] lane_clk;
  logic [NUM_LANES-1:0] lane_ready;

  pme_power_seq u_power_seq (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pwr_off_req(pwr_off_req),
    .pwr_iso_en(pwr_iso_en),
    .pwr_off_ack(pwr_off_ack),
    .iso_pass(iso_pass),
    .iso_enable(iso_enable),
    .lane_ready(lane_ready),
    .drain_done(drain_done),
    .drain(drain),
    .lanes_on(lanes_on),
    .lanes_down(lanes_down),
    .lane_rst(lane_rst),
    .lane_enable(lane_enable),
    .lane_clk(lane_clk)
  );

  // lane pins
  logic [NUM_LANES-1:0] tup_valid;
  logic [NUM_LANES-1:0][CTX_W-1:0] tup_ctx;
  logic [NUM_LANES-1:0][127:0] tup_data;
  logic [NUM_LANES-1:0][4:0] tup_bytes;
  logic [NUM_LANES-1:0] tup_first;
  logic [NUM_LANES-1:0] tup_last;
  logic [NUM_LANES-1:0] tup_bind;
  logic [NUM_LANES-1:0][FLOW_W-1:0] tup_flow;
  logic [NUM_LANES-1:0][STATE_W-1:0] tup_root;
  logic [NUM_LANES-1:0] cfg_valid;
  logic [3:0] cfg_op;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [63:0] cfg_data;
  logic [NUM_LANES-1:0] rpt_credit;

  logic [NUM_LANES-1:0][SCAN_CHAINS_LANE-1:0] lane_scan_out_raw;
  logic [NUM_LANES-1:0] rpt_valid_raw;
  logic [NUM_LANES-1:0][63:0] rpt_data_raw;
  logic [NUM_LANES-1:0] rbk_valid_raw;
  logic [NUM_LANES-1:0][63:0] rbk_data_raw;
  logic [NUM_LANES-1:0] lane_ready_raw;
  logic [NUM_LANES-1:0] lane_row_done_raw;
  logic [NUM_LANES-1:0][CTX_W-1:0] lane_row_ctx_raw;
  logic [NUM_LANES-1:0] lane_cfg_done_raw;

  logic [NUM_LANES-1:0][SCAN_CHAINS_LANE-1:0] lane_scan_out;
  logic [NUM_LANES-1:0] rpt_valid;
  logic [NUM_LANES-1:0][63:0] rpt_data;
  logic [NUM_LANES-1:0] rbk_valid;
  logic [NUM_LANES-1:0][63:0] rbk_data;
  logic [NUM_LANES-1:0] lane_row_done;
  logic [NUM_LANES-1:0][CTX_W-1:0] lane_row_ctx;
  logic [NUM_LANES-1:0] lane_cfg_done;

  pme_lane u_lane0 (
    .clk_core(lane_clk[0]),
    .lane_rst(lane_rst[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 0 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out(lane_scan_out_raw[0]),
    .tup_valid(tup_valid[0]),
    .tup_ctx(tup_ctx[0]),
    .tup_data(tup_data[0]),
    .tup_bytes(tup_bytes[0]),
    .tup_first(tup_first[0]),
    .tup_last(tup_last[0]),
    .tup_bind(tup_bind[0]),
    .tup_flow(tup_flow[0]),
    .tup_root(tup_root[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rpt_valid(rpt_valid_raw[0]),
    .rpt_data(rpt_data_raw[0]),
    .rpt_credit(rpt_credit[0]),
    .rbk_valid(rbk_valid_raw[0]),
    .rbk_data(rbk_data_raw[0]),
    .lane_ready(lane_ready_raw[0]),
    .lane_row_done(lane_row_done_raw[0]),
    .lane_row_ctx(lane_row_ctx_raw[0]),
    .lane_cfg_done(lane_cfg_done_raw[0])
  );

  pme_lane u_lane1 (
    .clk_core(lane_clk[1]),
    .lane_rst(lane_rst[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 1 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out(lane_scan_out_raw[1]),
    .tup_valid(tup_valid[1]),
    .tup_ctx(tup_ctx[1]),
    .tup_data(tup_data[1]),
    .tup_bytes(tup_bytes[1]),
    .tup_first(tup_first[1]),
    .tup_last(tup_last[1]),
    .tup_bind(tup_bind[1]),
    .tup_flow(tup_flow[1]),
    .tup_root(tup_root[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rpt_valid(rpt_valid_raw[1]),
    .rpt_data(rpt_data_raw[1]),
    .rpt_credit(rpt_credit[1]),
    .rbk_valid(rbk_valid_raw[1]),
    .rbk_data(rbk_data_raw[1]),
    .lane_ready(lane_ready_raw[1]),
    .lane_row_done(lane_row_done_raw[1]),
    .lane_row_ctx(lane_row_ctx_raw[1]),
    .lane_cfg_done(lane_cfg_done_raw[1])
  );

  pme_lane u_lane2 (
    .clk_core(lane_clk[2]),
    .lane_rst(lane_rst[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 2 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out(lane_scan_out_raw[2]),
    .tup_valid(tup_valid[2]),
    .tup_ctx(tup_ctx[2]),
    .tup_data(tup_data[2]),
    .tup_bytes(tup_bytes[2]),
    .tup_first(tup_first[2]),
    .tup_last(tup_last[2]),
    .tup_bind(tup_bind[2]),
    .tup_flow(tup_flow[2]),
    .tup_root(tup_root[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rpt_valid(rpt_valid_raw[2]),
    .rpt_data(rpt_data_raw[2]),
    .rpt_credit(rpt_credit[2]),
    .rbk_valid(rbk_valid_raw[2]),
    .rbk_data(rbk_data_raw[2]),
    .lane_ready(lane_ready_raw[2]),
    .lane_row_done(lane_row_done_raw[2]),
    .lane_row_ctx(lane_row_ctx_raw[2]),
    .lane_cfg_done(lane_cfg_done_raw[2])
  );

  pme_lane u_lane3 (
    .clk_core(lane_clk[3]),
    .lane_rst(lane_rst[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 3 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out(lane_scan_out_raw[3]),
    .tup_valid(tup_valid[3]),
    .tup_ctx(tup_ctx[3]),
    .tup_data(tup_data[3]),
    .tup_bytes(tup_bytes[3]),
    .tup_first(tup_first[3]),
    .tup_last(tup_last[3]),
    .tup_bind(tup_bind[3]),
    .tup_flow(tup_flow[3]),
    .tup_root(tup_root[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rpt_valid(rpt_valid_raw[3]),
    .rpt_data(rpt_data_raw[3]),
    .rpt_credit(rpt_credit[3]),
    .rbk_valid(rbk_valid_raw[3]),
    .rbk_data(rbk_data_raw[3]),
    .lane_ready(lane_ready_raw[3]),
    .lane_row_done(lane_row_done_raw[3]),
    .lane_row_ctx(lane_row_ctx_raw[3]),
    .lane_cfg_done(lane_cfg_done_raw[3])
  );

  // clamps on every lane output
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_clamp
    pme_iso_clamp #(
      .WIDTH(CLAMP_W)
    ) u_clamp (
      .pass(iso_pass),
      .in({lane_scan_out_raw[lane], lane_cfg_done_raw[lane], lane_row_ctx_raw[lane],
           lane_row_done_raw[lane], lane_ready_raw[lane], rbk_data_raw[lane],
           rbk_valid_raw[lane], rpt_data_raw[lane], rpt_valid_raw[lane]}),
      .out({lane_scan_out[lane], lane_cfg_done[lane], lane_row_ctx[lane],
            lane_row_done[lane], lane_ready[lane], rbk_data[lane],
            rbk_valid[lane], rpt_data[lane], rpt_valid[lane]})
    );
  end

  // scan ports
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_scan
    assign scan_out[SCAN_CHAINS_TOP + lane * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE] = lane_scan_out[lane];
  end

  // group table
  logic group_write;
  logic [GROUP_W-1:0] config_group_addr;
  logic [STATE_W-1:0] group_write_root;
  logic [GROUP_W-1:0] ingress_group_addr;
  logic [GROUP_W-1:0] group_read_addr;
  logic [STATE_W-1:0] group_root;
  logic config_pending;

  assign group_read_addr = config_pending ? config_group_addr : ingress_group_addr;

  pme_group_table u_group_table (
    .clk(clk_core),
    .rst(rst),
    .write_enable(group_write),
    .write_group(config_group_addr),
    .write_root(group_write_root),
    .read_group(group_read_addr),
    .read_root(group_root)
  );

  // flow table
  logic lookup_valid;
  logic [FLOW_W-1:0] lookup_flow;
  logic lookup_done;
  logic [LANE_W-1:0] lookup_lane;
  logic [CTX_W-1:0] lookup_ctx;
  logic lookup_bind;
  logic inflight_zero;
  logic [NUM_LANES-1:0] pkt_end_valid;
  logic [NUM_LANES-1:0][FLOW_W-1:0] pkt_end_flow;
  logic [NUM_LANES-1:0][NUM_CONTEXTS-1:0][FLOW_W-1:0] context_flow;

  pme_flow_table u_flow_table (
    .clk(clk_core),
    .rst(rst),
    .lanes_down(lanes_down),
    .inspect(inspect && lanes_on),
    .lookup_valid(lookup_valid),
    .lookup_flow(lookup_flow),
    .lookup_done(lookup_done),
    .lookup_lane(lookup_lane),
    .lookup_ctx(lookup_ctx),
    .lookup_bind(lookup_bind),
    .end_valid(pkt_end_valid),
    .end_flow(pkt_end_flow),
    .inflight_zero(inflight_zero),
    .context_flow(context_flow)
  );

  // ingress
  logic inspect;
  logic inspect_cleared;
  logic ingress_idle;
  logic [NUM_LANES-1:0] row_valid;
  logic [127:0] row_data;
  logic [4:0] row_bytes;
  logic row_last;
  logic [CTX_W-1:0] row_ctx;
  logic row_bind;
  logic [STATE_W-1:0] row_root;
  logic [NUM_LANES-1:0] row_ready;
  logic command_valid;
  logic [127:0] command_data;
  logic command_full;
  logic command_last;
  logic command_ready;
  logic command_packet_done;
  logic end_valid;
  logic [63:0] end_record;
  logic end_ready;
  logic end_delivered;
  logic [31:0] packet_count;

  pme_ingress u_ingress (
    .clk(clk_core),
    .rst(rst),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .drain(drain),
    .inspect(inspect && lanes_on),
    .inspect_cleared(inspect_cleared),
    .inflight_zero(inflight_zero),
    .idle(ingress_idle),
    .lookup_valid(lookup_valid),
    .lookup_flow(lookup_flow),
    .lookup_done(lookup_done),
    .lookup_lane(lookup_lane),
    .lookup_ctx(lookup_ctx),
    .lookup_bind(lookup_bind),
    .group_addr(ingress_group_addr),
    .group_root(group_root),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_bytes(row_bytes),
    .row_last(row_last),
    .row_ctx(row_ctx),
    .row_bind(row_bind),
    .row_root(row_root),
    .row_ready(row_ready),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_full(command_full),
    .command_last(command_last),
    .command_ready(command_ready),
    .command_packet_done(command_packet_done),
    .config_pending(config_pending),
    .end_valid(end_valid),
    .end_record(end_record),
    .end_ready(end_ready),
    .end_delivered(end_delivered),
    .packet_count(packet_count)
  );

  // payload buffers
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_buffer
    pme_payload_buffer u_payload_buffer (
      .clk(clk_core),
      .rst(rst || lanes_down),
      .enable(lane_enable[lane]),
      .write_valid(row_valid[lane]),
      .write_data(row_data),
      .write_bytes(row_bytes),
      .write_last(row_last),
      .write_ctx(row_ctx),
      .write_bind(row_bind),
      .write_root(row_root),
      .write_ready(row_ready[lane]),
      .context_flow(context_flow[lane]),
      .row_done(lane_row_done[lane]),
      .row_done_ctx(lane_row_ctx[lane]),
      .tup_valid(tup_valid[lane]),
      .tup_ctx(tup_ctx[lane]),
      .tup_data(tup_data[lane]),
      .tup_bytes(tup_bytes[lane]),
      .tup_first(tup_first[lane]),
      .tup_last(tup_last[lane]),
      .tup_bind(tup_bind[lane]),
      .tup_flow(tup_flow[lane]),
      .tup_root(tup_root[lane])
    );
  end

  // configuration
  logic config_idle;
  logic [31:0] status;
  logic top_valid;
  logic [127:0] top_data;
  logic top_pair;
  logic top_ready;

  pme_config u_config (
    .clk(clk_core),
    .rst(rst),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_full(command_full),
    .command_last(command_last),
    .command_ready(command_ready),
    .command_packet_done(command_packet_done),
    .idle(config_idle),
    .group_write(group_write),
    .group_addr(config_group_addr),
    .group_write_root(group_write_root),
    .group_read_root(group_root),
    .inspect(inspect),
    .inspect_cleared(inspect_cleared),
    .lanes_on(lanes_on),
    .lane_enable(lane_enable),
    .power_ack(pwr_off_ack),
    .iso_enable(iso_enable),
    .packet_count(packet_count),
    .status(status),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_done(lane_cfg_done),
    .rbk_valid(rbk_valid),
    .rbk_data(rbk_data),
    .end_valid(end_valid),
    .end_record(end_record),
    .end_ready(end_ready),
    .top_valid(top_valid),
    .top_data(top_data),
    .top_pair(top_pair),
    .top_ready(top_ready)
  );

  assign drain_done = ingress_idle && inflight_zero && config_idle;

  // records to egress
  logic out_valid;
  logic [127:0] out_data;
  logic out_two;
  logic out_last;
  logic out_ready;

  pme_report_merge u_report_merge (
    .clk(clk_core),
    .rst(rst),
    .lane_enable(lane_enable),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_credit(rpt_credit),
    .pkt_end_valid(pkt_end_valid),
    .pkt_end_flow(pkt_end_flow),
    .top_valid(top_valid),
    .top_data(top_data),
    .top_pair(top_pair),
    .top_ready(top_ready),
    .top_end_picked(end_delivered),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_two(out_two),
    .out_last(out_last),
    .out_ready(out_ready)
  );

  pme_egress u_egress (
    .clk(clk_core),
    .rst(rst),
    .in_valid(out_valid),
    .in_data(out_data),
    .in_two(out_two),
    .in_last(out_last),
    .in_ready(out_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // jtag
  pme_tap u_tap (
    .tck(tck),
    .trst_n(jtag_trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .clk_core(clk_core),
    .rst(rst),
    .status(status)
  );

endmodule
