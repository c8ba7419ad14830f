// Reset synchronizer: rst_n is sampled by two flops and released on a clk edge.
module occ_reset_sync (
  input  logic clk,
  input  logic rst_n,        // raw pin, asynchronous
  input  logic scan_mode,    // pin reset straight through during test
  output logic rst_sync      // active high, synchronous to clk
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], ~rst_n};
  end

  // The bypass lets the tester control every reset flop from the pin.
  assign rst_sync = scan_mode ? ~rst_n : stage[1];

endmodule
