module pme_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_two,
  input  logic         in_last,
  output logic         in_ready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic [15:0]  out_keep_q;
  logic         out_last_q;

  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         skid_two_q;
  logic         skid_last_q;

  logic         ready_q;
  logic         in_take;
  logic         out_free;

  // in_ready comes from a flop, so a beat can arrive in the cycle after
  // the port stalls. The skid entry holds it.
  assign in_take = in_valid && ready_q;
  assign out_free = !out_valid_q || m_axis_tready;

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_keep_q <= '0;
      out_last_q <= 1'b0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        out_valid_q <= 1'b1;
        out_data_q <= skid_data_q;
        out_keep_q <= {{8{skid_two_q}}, 8'hff};
        out_last_q <= skid_last_q;
      end else begin
        out_valid_q <= in_take;
        if (in_take) begin
          out_data_q <= in_data;
          out_keep_q <= {{8{in_two}}, 8'hff};
          out_last_q <= in_last;
        end
      end
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      skid_valid_q <= 1'b0;
    end else if (in_take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && !out_free) begin
      skid_data_q <= in_data;
      skid_two_q <= in_two;
      skid_last_q <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= out_free || !(skid_valid_q || in_take);
    end
  end

  assign in_ready = ready_q;
  // the reset takes tvalid down at once, as it does tready at ingress: the port register's
  // reset is synchronous, and a beat must not be handed over while the cluster is in reset
  assign m_axis_tvalid = out_valid_q && !rst;
  assign m_axis_tdata = out_data_q;
  assign m_axis_tkeep = out_keep_q;
  assign m_axis_tlast = out_last_q;

endmodule
