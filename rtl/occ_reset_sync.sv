// Reset synchronizer: rst_n is sampled by two flops and released on a clk edge.
module occ_reset_sync (
  input  logic clk,
  input  logic rst_n,        // raw pin, asynchronous
  input  logic scan_mode,    // pin reset straight through during test
  output logic rst_sync      // active high, synchronous to clk
);

  logic [1:0] stage;
  logic       pin_reset;
  logic       bypass;

  always_ff @(posedge clk) begin
    stage <= {stage[0], ~rst_n};
  end

  assign pin_reset = ~rst_n;

  // TEST BYPASS
  // The bypass gate is an instantiated cell, kept by synthesis, so that with
  // scan_mode at 0 the raw reset stops at this one gate and reaches no flop
  // except the synchronizer's first stage.
  AND2x2_ASAP7_75t_L u_bypass (
    .A (scan_mode),
    .B (pin_reset),
    .Y (bypass)
  );

  assign rst_sync = bypass | (stage[1] & ~scan_mode);

endmodule
