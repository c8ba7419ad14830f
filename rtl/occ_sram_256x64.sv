// Single-port 256x64 SRAM macro behind the project's own port names, clocked only when accessed.
module occ_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,      // read or write this cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data    // valid in the cycle after a read only
);

  // CLOCK GATE
  // The macro's clock pin draws its energy on every edge, enabled or not, so the clock reaches it
  // only in the cycles of an access. The enable stays on ce_in as well, and the gate opens in shift.
  logic macro_clk;

  occ_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
