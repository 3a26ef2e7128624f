// ---------------------------------------------------------------------------
// mcb_mbist_lane.sv : memory BIST pins and compare of one macro
// ---------------------------------------------------------------------------

module mcb_mbist_lane #(
  parameter int WIDTH   = 32,
  parameter int CAPTURE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             op_en,
  input  logic             op_write,
  input  logic             op_read,
  input  logic [8:0]       op_addr,
  input  logic             op_even,
  input  logic             op_odd,

  input  logic             check,
  input  logic             expect_even,
  input  logic             expect_odd,

  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_write,
  output logic             bist_read,
  output logic [8:0]       bist_addr,
  output logic [WIDTH-1:0] bist_data,

  input  logic [WIDTH-1:0] read_data,
  output logic             fail
);

  // ---------------------------------------------------------------------------
  // Macro pin registers
  // ---------------------------------------------------------------------------

  logic       en_q;
  logic       wr_q;
  logic       rd_q;
  logic [8:0] addr_q;
  logic       din_even_q;
  logic       din_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q       <= 1'b0;
      wr_q       <= 1'b0;
      rd_q       <= 1'b0;
      addr_q     <= '0;
      din_even_q <= 1'b0;
      din_odd_q  <= 1'b0;
    end else begin
      en_q       <= op_en;
      wr_q       <= op_write;
      rd_q       <= op_read;
      addr_q     <= op_addr;
      din_even_q <= op_even;
      din_odd_q  <= op_odd;
    end
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_data
    assign bist_data[bit_index] = (bit_index % 2 == 0) ? din_even_q : din_odd_q;
  end

  assign bist_en    = en_q;
  assign bist_write = wr_q;
  assign bist_read  = rd_q;
  assign bist_addr  = addr_q;

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] compare_data;

  if (CAPTURE != 0) begin : g_capture
    logic             men_q;
    logic [WIDTH-1:0] read_q;

    // The single-port macro takes one enable for both directions, so it gets
    // a register of its own and no gate between the register and the pin.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q <= 1'b0;
      end else begin
        men_q <= op_write | op_read;
      end
    end

    // Bare register at the macro outputs, loaded every cycle, because the
    // read leaves well under a nanosecond after the access time.
    always_ff @(posedge clk) begin
      read_q <= read_data;
    end

    assign bist_men     = men_q;
    assign compare_data = read_q;
  end else begin : g_shared
    assign bist_men     = wr_q | rd_q;
    assign compare_data = read_data;
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  logic             check_q;
  logic             expect_even_q;
  logic             expect_odd_q;
  logic [WIDTH-1:0] expect_word;
  logic             mismatch;
  logic             fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q       <= 1'b0;
      expect_even_q <= 1'b0;
      expect_odd_q  <= 1'b0;
    end else begin
      check_q       <= check;
      expect_even_q <= expect_even;
      expect_odd_q  <= expect_odd;
    end
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_expect
    assign expect_word[bit_index] = (bit_index % 2 == 0) ? expect_even_q : expect_odd_q;
  end

  assign mismatch = |(compare_data ^ expect_word);

  // Sticky until the next accepted start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear) begin
      fail_q <= 1'b0;
    end else begin
      fail_q <= fail_q | (check_q & mismatch);
    end
  end

  assign fail = fail_q;

endmodule
