// Shifts a pattern through every scan chain of the stitched netlist and reports what came out.
module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int TRAILER    = 64;       // bits checked after a chain has filled

  // TESTER CLOCK
  // Both clock pins carry the 100 MHz tester clock in the shift mode.
  logic tester_clk = 1'b0;

  always #5 tester_clk = ~tester_clk;

  // PORTS
  logic [7:0] scan_in = '0;

  cheddar_occ dut (
    .clk        (tester_clk),
    .rst_n      (1'b1),
    .fill_valid (1'b0),
    .fill_ready (),
    .fill_data  (128'b0),
    .vec_valid  (1'b0),
    .vec_ready  (),
    .vec_data   (32'b0),
    .res_valid  (),
    .res_ready  (1'b0),
    .res_data   (),
    .hclk       (tester_clk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (4'b0),
    .htrans     (2'b0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'b0),
    .hready     (1'b1),
    .hreadyout  (),
    .hrdata     (),
    .hresp      (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in)
  );

  // The netlist's write step drops the scan_out ports, so the outputs are read from the nets
  // that the port buffers drive, which keep the port's name.
  wire [7:0] scan_out = dut.scan_out;

  // PATTERNS
  int   length      [CHAINS];
  int   inverted    [CHAINS];
  int   first_known [CHAINS];
  int   checked     [CHAINS];
  int   errors      [CHAINS];
  int   complement_errors [CHAINS];
  logic pattern     [CHAINS][MAX_LENGTH + TRAILER];

  initial begin
    int         cycles;
    logic [15:0] lfsr;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN ERROR no length or inversion given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN ERROR chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + TRAILER > cycles) cycles = length[chain] + TRAILER;
      first_known[chain] = -1;
      checked[chain] = 0;
      errors[chain] = 0;
      complement_errors[chain] = 0;

      // Each chain gets its own sequence, so that a chain that reads another's input fails.
      lfsr = 16'hace1 ^ (16'h1021 * (chain + 1));
      for (int bit_index = 0; bit_index < MAX_LENGTH + TRAILER; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    // SHIFT
    // Inputs change and outputs are read at the falling edge, half a period from the shift.
    for (int edges = 1; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edges - 1];
      @(posedge tester_clk);
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(seen)) first_known[chain] = edges;
        if (edges >= length[chain] && checked[chain] < TRAILER) begin
          logic expected;
          expected = pattern[chain][edges - length[chain]] ^ inverted[chain][0];
          checked[chain]++;
          if (seen !== expected) begin
            if (errors[chain] < 4)
              $display("SCAN MISMATCH chain %0d shift %0d: got %b, expected %b", chain, edges, seen, expected);
            errors[chain]++;
          end
          if (seen !== ~expected) complement_errors[chain]++;
        end
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d inverted %0d first_known %0d checked %0d errors %0d complement_errors %0d",
               chain, length[chain], inverted[chain], first_known[chain], checked[chain], errors[chain],
               complement_errors[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
