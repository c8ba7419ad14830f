// Candidate register file in flops: two write ports, four read ports registered at the file.
module occ_cand_rf #(
  parameter int CAND_ENTRIES = 16,
  parameter int WIDTH        = occ_pkg::ENTRY_BITS
) (
  input  logic                                 clk,
  input  logic                                 scan_en,

  // WRITE PORTS
  input  logic                                 write0,
  input  logic [$clog2(CAND_ENTRIES)-1:0]      write0_index,
  input  logic [WIDTH-1:0]                     write0_data,
  input  logic                                 write1,
  input  logic [$clog2(CAND_ENTRIES)-1:0]      write1_index,
  input  logic [WIDTH-1:0]                     write1_data,

  // READ PORTS, ONE PER WINDOW
  input  logic [3:0]                           read_enable,
  input  logic [3:0][$clog2(CAND_ENTRIES)-1:0] read_index,
  output logic [3:0][WIDTH-1:0]                read_data
);

  // Each of the two banks holds half of the entries, 6 to 9.
  initial begin
    assert (CAND_ENTRIES >= 12 && CAND_ENTRIES <= 18 && CAND_ENTRIES % 2 == 0);
  end

  localparam int INDEX_BITS = $clog2(CAND_ENTRIES);

  logic [WIDTH-1:0] entry [CAND_ENTRIES];

  // ENTRIES
  // The ports never write one entry in the same cycle, and port 1 would win.
  for (genvar i = 0; i < CAND_ENTRIES; i++) begin : g_entry
    logic hit0;
    logic hit1;
    logic entry_clk;

    assign hit0 = write0 & (write0_index == INDEX_BITS'(i));
    assign hit1 = write1 & (write1_index == INDEX_BITS'(i));

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit0 | hit1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= hit1 ? write1_data : write0_data;
    end

    assign entry[i] = value;
  end

  // READ REGISTERS
  for (genvar port = 0; port < 4; port++) begin : g_read
    always_ff @(posedge clk) begin
      if (read_enable[port]) begin
        read_data[port] <= entry[read_index[port]];
      end
    end
  end

endmodule
