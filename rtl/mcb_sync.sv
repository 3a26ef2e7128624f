// ---------------------------------------------------------------------------
// mcb_sync.sv : flop chain synchronizer per bit
// ---------------------------------------------------------------------------

module mcb_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // First and last stages keep fixed names because the crossing checks and
  // the scan rules find them by name. Any stages beyond two sit between them.
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  if (STAGES > 2) begin : g_middle
    logic [WIDTH-1:0] middle_q [STAGES-2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES - 2; i++) begin
          middle_q[i] <= '0;
        end
        stage1_q <= '0;
        stage2_q <= '0;
      end else begin
        stage1_q <= d;
        middle_q[0] <= stage1_q;
        for (int i = 1; i < STAGES - 2; i++) begin
          middle_q[i] <= middle_q[i-1];
        end
        stage2_q <= middle_q[STAGES-3];
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_q <= '0;
        stage2_q <= '0;
      end else begin
        stage1_q <= d;
        stage2_q <= stage1_q;
      end
    end
  end

  assign q = stage2_q;

endmodule
