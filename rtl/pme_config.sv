module pme_config
  import pme_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             command_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]                     command_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                             command_full,
  input  logic                             command_last,
  output logic                             command_ready,
  output logic                             command_packet_done,
  output logic                             idle,

  output logic                             group_write,
  output logic [GROUP_W-1:0]               group_addr,
  output logic [STATE_W-1:0]               group_write_root,
  input  logic [STATE_W-1:0]               group_read_root,

  output logic                             inspect,
  output logic                             inspect_cleared,
  input  logic                             lanes_on,
  input  logic [NUM_LANES-1:0]             lane_enable,
  input  logic                             power_ack,
  input  logic                             iso_enable,
  input  logic [31:0]                      packet_count,
  output logic [31:0]                      status,

  output logic [NUM_LANES-1:0]             cfg_valid,
  output logic [3:0]                       cfg_op,
  output logic [CFG_ADDR_W-1:0]            cfg_addr,
  output logic [63:0]                      cfg_data,
  input  logic [NUM_LANES-1:0]             cfg_done,
  input  logic [NUM_LANES-1:0]             rbk_valid,
  input  logic [NUM_LANES-1:0][63:0]       rbk_data,

  input  logic                             end_valid,
  input  logic [63:0]                      end_record,
  output logic                             end_ready,

  output logic                             top_valid,
  output logic [127:0]                     top_data,
  output logic                             top_pair,
  input  logic                             top_ready
);

  localparam logic [3:0] TOP_LANE = 4'hF;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_TOP_READ,
    STATE_SEND,
    STATE_COLLECT,
    STATE_EMIT
  } state_t;

  state_t state_q;
  logic [3:0] op_q;
  logic [NUM_LANES-1:0] mask_q;
  logic [15:0] tag_q;
  logic [CFG_ADDR_W-1:0] addr_q;
  logic [63:0] data_q;
  logic last_q;
  logic [NUM_LANES-1:0] pending_q;
  logic [3:0] emit_status_q;
  logic packet_done_q;
  logic inspect_q;
  logic inspect_cleared_q;

  logic [NUM_LANES-1:0] cfg_valid_q;
  logic [1:0] credit_q [NUM_LANES];
  logic [NUM_LANES-1:0] cfg_done_q;
  logic [63:0] rbk_q [NUM_LANES];

  logic read_valid_q;
  logic read_top_q;
  logic [1:0] read_lane_q;
  logic read_taken;
  logic [NUM_LANES-1:0] rbk_got_q;

  // opcode classes
  logic lane_command;
  logic lane_read;

  always_comb begin
    lane_command = 1'b0;
    lane_read = 1'b0;
    case (op_q)
      OP_STAGE, OP_BANK_WRITE, OP_PATTERN_WRITE, OP_HASH_WRITE, OP_HMASK_WRITE: begin
        lane_command = 1'b1;
      end
      OP_BANK_READ, OP_PATTERN_READ, OP_HASH_READ, OP_HMASK_READ: begin
        lane_command = 1'b1;
        lane_read = 1'b1;
      end
      default: begin
        lane_command = 1'b0;
      end
    endcase
  end

  // lanes that can take the command now
  logic [NUM_LANES-1:0] lane_open;
  logic send_now;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_open[lane] = lane_enable[lane] && (credit_q[lane] != '0);
    end
  end

  assign send_now = (state_q == STATE_SEND) && ((mask_q & ~lane_open) == '0);

  // lowest lane still to report
  logic [1:0] emit_lane;
  logic emit_now;

  always_comb begin
    emit_lane = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (pending_q[lane]) begin
        emit_lane = 2'(lane);
      end
    end
  end

  assign emit_now = (state_q == STATE_EMIT) && (pending_q != '0) && !read_valid_q;

  // status word
  logic [63:0] status_word;

  assign status_word = {packet_count, 24'd0, iso_enable, power_ack, inspect_q, lanes_on, lane_enable};
  assign status = status_word[31:0];

  // read pair, formed from the command registers, which hold until it is taken
  logic [3:0] top_status;
  logic [63:0] top_read_data;
  logic [3:0] read_lane;
  logic [3:0] read_status;
  logic [63:0] read_data;
  logic [127:0] read_pair;

  assign top_status = (op_q == OP_GROUP_READ || op_q == OP_STATUS_READ) ? RBK_OK : RBK_BAD_OPCODE;

  always_comb begin
    case (op_q)
      OP_GROUP_READ: top_read_data = 64'(group_read_root);
      OP_STATUS_READ: top_read_data = status_word;
      default: top_read_data = '0;
    endcase
    if (read_top_q) begin
      read_lane = TOP_LANE;
      read_status = top_status;
      read_data = top_read_data;
    end else begin
      read_lane = {2'b00, read_lane_q};
      read_status = emit_status_q;
      read_data = (emit_status_q == RBK_OK) ? rbk_q[read_lane_q] : 64'd0;
    end
  end

  assign read_pair = {read_data, REC_READ, op_q, read_lane, read_status, tag_q, addr_q, 20'd0};

  // command sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      op_q <= OP_NOP;
      mask_q <= '0;
      tag_q <= '0;
      addr_q <= '0;
      data_q <= '0;
      last_q <= 1'b0;
      pending_q <= '0;
      emit_status_q <= RBK_OK;
      packet_done_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_top_q <= 1'b0;
      read_lane_q <= '0;
    end else begin
      packet_done_q <= 1'b0;
      if (read_valid_q && read_taken) begin
        read_valid_q <= 1'b0;
      end
      case (state_q)
        STATE_DECODE: begin
          if (lane_command) begin
            if (!lanes_on) begin
              state_q <= STATE_EMIT;
              pending_q <= mask_q;
              emit_status_q <= RBK_REFUSED;
            end else begin
              state_q <= STATE_SEND;
            end
          end else if ((op_q == OP_GROUP_READ) || (op_q == OP_STATUS_READ)
              || (op_q == 4'hE) || (op_q == 4'hF)) begin
            state_q <= STATE_TOP_READ;
          end else begin
            state_q <= STATE_IDLE;
            packet_done_q <= last_q;
          end
        end
        STATE_TOP_READ: begin
          read_valid_q <= 1'b1;
          read_top_q <= 1'b1;
          state_q <= STATE_EMIT;
          pending_q <= '0;
        end
        STATE_SEND: begin
          if (send_now) begin
            if (lane_read) begin
              state_q <= STATE_COLLECT;
              pending_q <= mask_q;
              emit_status_q <= RBK_OK;
            end else begin
              state_q <= STATE_IDLE;
              packet_done_q <= last_q;
            end
          end
        end
        STATE_COLLECT: begin
          if ((mask_q & ~rbk_got_q) == '0) begin
            state_q <= STATE_EMIT;
          end
        end
        STATE_EMIT: begin
          if ((pending_q == '0) && !read_valid_q) begin
            state_q <= STATE_IDLE;
            packet_done_q <= last_q;
          end else if (emit_now) begin
            read_valid_q <= 1'b1;
            read_top_q <= 1'b0;
            read_lane_q <= emit_lane;
            pending_q[emit_lane] <= 1'b0;
          end
        end
        default: begin
          if (command_valid && command_full) begin
            state_q <= STATE_DECODE;
            op_q <= command_data[127:124];
            mask_q <= command_data[123:120];
            tag_q <= command_data[119:104];
            addr_q <= command_data[103:92];
            data_q <= command_data[63:0];
            last_q <= command_last;
          end else if (command_valid && command_last) begin
            packet_done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign command_ready = (state_q == STATE_IDLE);
  assign command_packet_done = packet_done_q;
  assign idle = (state_q == STATE_IDLE);

  // top tables
  assign group_write = (state_q == STATE_DECODE) && (op_q == OP_GROUP_WRITE);
  assign group_addr = addr_q[GROUP_W-1:0];
  assign group_write_root = data_q[STATE_W-1:0];

  // the lanes come back with empty tables, so switching them off clears the inspect enable
  logic power_ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_ack_q <= 1'b1;
    end else begin
      power_ack_q <= power_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inspect_q <= 1'b0;
      inspect_cleared_q <= 1'b0;
    end else begin
      inspect_cleared_q <= 1'b0;
      if (power_ack && !power_ack_q) begin
        inspect_q <= 1'b0;
      end
      else if ((state_q == STATE_DECODE) && (op_q == OP_INSPECT)) begin
        inspect_q <= data_q[0];
        inspect_cleared_q <= inspect_q && !data_q[0];
      end
    end
  end

  assign inspect = inspect_q;
  assign inspect_cleared = inspect_cleared_q;

  // lane command port: the command registers drive the pins of all four lanes, and they
  // hold through the cycle of cfg_valid, as the next command is taken a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid_q <= '0;
    end else begin
      cfg_valid_q <= send_now ? mask_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done_q <= '0;
    end else begin
      cfg_done_q <= cfg_done & lane_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (rst || !lane_enable[lane]) begin
        credit_q[lane] <= 2'd2;
      end else begin
        credit_q[lane] <= credit_q[lane] + 2'(cfg_done_q[lane]) - 2'(send_now && mask_q[lane]);
      end
    end
  end

  // read-back capture
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (rst) begin
        rbk_q[lane] <= '0;
      end else if (rbk_valid[lane] && lane_enable[lane]) begin
        rbk_q[lane] <= rbk_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (state_q == STATE_SEND)) begin
      rbk_got_q <= '0;
    end else begin
      rbk_got_q <= rbk_got_q | (rbk_valid & lane_enable);
    end
  end

  // merge's top stream: read pairs and uninspected packet ends, taken in turn
  logic top_valid_q;
  logic [127:0] top_data_q;
  logic top_pair_q;
  logic prefer_read_q;
  logic top_load;
  logic pick_read;

  assign top_load = !top_valid_q || top_ready;
  assign pick_read = read_valid_q && (prefer_read_q || !end_valid);
  assign read_taken = top_load && pick_read;
  assign end_ready = top_load && end_valid && !pick_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      top_valid_q <= 1'b0;
      top_data_q <= '0;
      top_pair_q <= 1'b0;
      prefer_read_q <= 1'b0;
    end else if (top_load) begin
      top_valid_q <= read_valid_q || end_valid;
      top_pair_q <= pick_read;
      if (pick_read) begin
        top_data_q <= read_pair;
        prefer_read_q <= 1'b0;
      end else if (end_valid) begin
        top_data_q <= {64'd0, end_record};
        prefer_read_q <= 1'b1;
      end
    end
  end

  assign top_valid = top_valid_q;
  assign top_data = top_data_q;
  assign top_pair = top_pair_q;

  assign cfg_valid = cfg_valid_q;
  assign cfg_op = op_q;
  assign cfg_addr = addr_q;
  assign cfg_data = data_q;

endmodule
