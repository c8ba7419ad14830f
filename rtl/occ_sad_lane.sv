// SAD lane: eight absolute differences, an adder tree and the accumulator of one base error.
module occ_sad_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ROW OF THE BASE PASS
  input  logic        base_valid,
  input  logic        base_first,
  input  logic [63:0] base_a,
  input  logic [63:0] base_b,

  // ROW OF THE RE-SEARCH, WHEN THE BASE PASS LEAVES THE LANE IDLE
  input  logic        research_f0,      // row of F0 against the anchor
  input  logic        research_f3,      // row of F3 against the anchor
  input  logic [63:0] research_a,
  input  logic [63:0] row_f0,
  input  logic [63:0] row_f3,

  output logic [10:0] row_sum,          // sum of a row, two cycles after its operands
  output logic [13:0] error
);

  // DIFFERENCES
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] difference;
  logic        row_valid;

  assign row_valid = base_valid | research_f0 | research_f3;
  assign operand_a = (research_f0 | research_f3) ? research_a : base_a;

  always_comb begin
    if (research_f0) begin
      operand_b = row_f0;
    end else if (research_f3) begin
      operand_b = row_f3;
    end else begin
      operand_b = base_b;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_pixel
    logic [7:0] a;
    logic [7:0] b;
    assign a = operand_a[8 * i +: 8];
    assign b = operand_b[8 * i +: 8];
    assign difference[8 * i +: 8] = (a > b) ? a - b : b - a;
  end

  logic        difference_clk;
  logic [63:0] stage_difference;
  logic        stage_row;
  logic        stage_base;
  logic        stage_first;

  occ_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    stage_difference <= difference;
    stage_first      <= base_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_row  <= 1'b0;
      stage_base <= 1'b0;
    end else begin
      stage_row  <= row_valid;
      stage_base <= base_valid;
    end
  end

  // ADDER TREE
  logic [10:0] tree_sum;
  logic        sum_base;
  logic        sum_first;

  always_comb begin
    tree_sum = '0;
    for (int i = 0; i < 8; i++) begin
      tree_sum = tree_sum + 11'(stage_difference[8 * i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_row) begin
      row_sum   <= tree_sum;
      sum_first <= stage_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_base <= 1'b0;
    end else begin
      sum_base <= stage_base;
    end
  end

  // ACCUMULATOR
  logic error_clk;

  occ_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (sum_base),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= sum_first ? 14'(row_sum) : error + 14'(row_sum);
  end

endmodule
