// ---------------------------------------------------------------------------
// mcb_egress.sv : m_axis output register and reply merge
// ---------------------------------------------------------------------------

module mcb_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_keep,
  input  logic        word_last,
  input  logic        word_user,
  input  logic        word_first,
  output logic        word_take,
  input  logic        at_boundary,

  input  logic        reply_valid,
  input  logic [63:0] reply_data,
  input  logic [7:0]  reply_keep,
  input  logic        reply_last,
  output logic        reply_ready,
  output logic        reply_busy,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        out_first,
  output logic        packet_out
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [7:0]  out_keep_q;
  logic        out_last_q;
  logic        out_user_q;
  logic        out_first_q;
  logic        out_reply_q;
  logic        reply_busy_q;
  logic        load;
  logic        packet_out_q;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // m_axis_tready arrives late in the cycle, so it only enables this register
  // and the skid pointers.
  assign load        = !out_valid_q || m_axis_tready;
  assign word_take   = load && !reply_busy_q;
  assign reply_ready = load && reply_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
      out_keep_q  <= '0;
      out_last_q  <= 1'b0;
      out_user_q  <= 1'b0;
      out_first_q <= 1'b0;
      out_reply_q <= 1'b0;
    end else if (load) begin
      if (reply_busy_q) begin
        out_valid_q <= reply_valid;
        out_data_q  <= reply_data;
        out_keep_q  <= reply_keep;
        out_last_q  <= reply_last;
        out_user_q  <= 1'b0;
        out_first_q <= 1'b0;
        out_reply_q <= 1'b1;
      end else begin
        out_valid_q <= word_valid;
        out_data_q  <= word_data;
        out_keep_q  <= word_last ? word_keep : 8'hFF;
        out_last_q  <= word_last;
        out_user_q  <= word_user;
        out_first_q <= word_first;
        out_reply_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reply merge
  // ---------------------------------------------------------------------------

  // A reply starts only when the reader has closed its packet and every word
  // it issued has reached this register, and it ends with its last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_busy_q <= 1'b0;
    end else if (!reply_busy_q) begin
      reply_busy_q <= reply_valid && at_boundary;
    end else if (reply_valid && reply_ready && reply_last) begin
      reply_busy_q <= 1'b0;
    end
  end

  assign reply_busy = reply_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_out_q <= 1'b0;
    end else begin
      packet_out_q <= out_valid_q && m_axis_tready && out_last_q && !out_reply_q;
    end
  end

  assign packet_out = packet_out_q;

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tkeep  = out_keep_q;
  assign m_axis_tlast  = out_last_q;
  assign m_axis_tuser  = out_user_q;
  assign out_first     = out_first_q;

endmodule
