// Occlusion label of a block from its three base errors and the two thresholds.
module occ_classify
  import occ_pkg::*;
(
  input  logic [13:0] error_ea,
  input  logic [13:0] error_la,
  input  logic [13:0] error_bi,
  input  logic [15:0] t_match,
  input  logic [15:0] t_side,
  output logic [1:0]  label
);

  // Sums are taken in 17 bits so that no threshold can wrap.
  logic earlier_worse;
  logic later_worse;
  logic mismatch;

  assign earlier_worse = 17'(error_ea) > 17'(error_la) + 17'(t_side);
  assign later_worse   = 17'(error_la) > 17'(error_ea) + 17'(t_side);
  assign mismatch      = 16'(error_bi) > t_match;

  always_comb begin
    if (earlier_worse & mismatch) begin
      label = LABEL_COVERED;
    end else if (later_worse & mismatch) begin
      label = LABEL_UNCOVERED;
    end else begin
      label = LABEL_NORMAL;
    end
  end

endmodule
