// ---------------------------------------------------------------------------
// mcb_reset_sync.sv : reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module mcb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Pass the port straight through in scan so that the tester controls the
  // reset. The select is a kit mux cell, because a mux built from gates can
  // glitch the clear pins when test_mode changes.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
