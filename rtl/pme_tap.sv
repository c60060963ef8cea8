module pme_tap
  import pme_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        clk_core,
  input  logic        rst,
  input  logic [31:0] status
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_STATUS = 4'h2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'ha,
    SHIFT_IR         = 4'hb,
    EXIT1_IR         = 4'hc,
    PAUSE_IR         = 4'hd,
    EXIT2_IR         = 4'he,
    UPDATE_IR        = 4'hf
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register, updated on the rising edge that leaves Update-IR
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
      ir_q <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= 4'b0001;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end
      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  // The tck side toggles a request, and the core side samples status into
  // a holding register and returns the toggle. The holding register is
  // copied into tck only after the returned toggle has been synchronized.
  logic        request_q;
  logic        request_core;
  logic        acknowledge_q;
  logic        acknowledge_tck;
  logic [31:0] hold_q;
  logic [31:0] status_tck_q;

  pme_sync u_request_sync (
    .clk(clk_core),
    .rst(rst),
    .d(request_q),
    .q(request_core)
  );

  always_ff @(posedge clk_core) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
      hold_q <= '0;
    end else if (request_core != acknowledge_q) begin
      acknowledge_q <= request_core;
      hold_q <= status;
    end
  end

  pme_sync_async u_acknowledge_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(acknowledge_q),
    .q(acknowledge_tck)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
      status_tck_q <= '0;
    end else if (acknowledge_tck == request_q) begin
      request_q <= !request_q;
      status_tck_q <= hold_q;
    end
  end

  // data registers
  logic [31:0] dr_shift_q;
  logic        bypass_q;
  logic        select_wide;

  // every other code selects the bypass bit
  assign select_wide = ir_q == IR_IDCODE || ir_q == IR_STATUS;

  // the version field enters through kept cells that a metal change can rewire; the
  // other fields are constants
  logic       capture_idcode;
  logic [3:0] version;

  assign capture_idcode = state_q == CAPTURE_DR && ir_q == IR_IDCODE;

  for (genvar i = 0; i < 4; i++) begin : g_version
    pme_version_bit #(
      .VALUE(TAP_IDCODE[28 + i])
    ) u_bit (
      .select(capture_idcode),
      .y     (version[i])
    );
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
      bypass_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      bypass_q <= 1'b0;
      if (ir_q == IR_IDCODE) begin
        dr_shift_q <= {version, TAP_IDCODE[27:0]};
      end else if (ir_q == IR_STATUS) begin
        dr_shift_q <= status_tck_q;
      end
    end else if (state_q == SHIFT_DR) begin
      bypass_q <= tdi;
      if (select_wide) begin
        dr_shift_q <= {tdi, dr_shift_q[31:1]};
      end
    end
  end

  // tdo on the falling edge
  logic tdo_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= select_wide ? dr_shift_q[0] : bypass_q;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
