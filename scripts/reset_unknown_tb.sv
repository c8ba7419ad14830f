// Applies both resets to a design that starts unknown and reports every control output left unknown.
`timescale 1ns/1ps
module reset_unknown_tb;

  localparam int RESET_CYCLES = 20;     // hclk cycles with both resets low

  int core_edges   = 1500;              // clk edges checked after rst_n rises
  int fabric_edges = 600;               // hclk edges checked after hresetn rises

  initial begin
    void'($value$plusargs("core_edges=%d", core_edges));
    void'($value$plusargs("fabric_edges=%d", fabric_edges));
  end

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #0.446425 clk = ~clk;

  initial begin
    #0.731;
    forever #1.25 hclk = ~hclk;
  end

  // PORTS
  logic         rst_n      = 1'b0;
  logic         hresetn    = 1'b0;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data  = '0;
  logic         vec_valid  = 1'b0;
  logic [31:0]  vec_data   = '0;
  logic         res_ready  = 1'b0;
  logic         hsel       = 1'b0;
  logic [3:0]   haddr      = '0;
  logic [1:0]   htrans     = 2'b00;
  logic         hwrite     = 1'b0;
  logic [2:0]   hsize      = 3'd2;
  logic [31:0]  hwdata     = '0;

  wire          fill_ready;
  wire          vec_ready;
  wire          res_valid;
  wire  [31:0]  res_data;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire  [7:0]   scan_out;
  wire          hready = hreadyout;

  cheddar_occ dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'b0),
    .scan_out   (scan_out)
  );

  // OUTPUT MONITOR
  // Outputs come from flops, so the value half a cycle before an edge is the one that edge sees.
  localparam int CORE_OUTPUTS = 11;
  localparam int FABRIC_OUTPUTS = 2;

  string core_names [CORE_OUTPUTS] = '{"fill_ready", "vec_ready", "res_valid", "scan_out[0]", "scan_out[1]",
                                       "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
                                       "scan_out[6]", "scan_out[7]"};
  string fabric_names [FABRIC_OUTPUTS] = '{"hreadyout", "hresp"};
  int    core_unknown [CORE_OUTPUTS];
  int    core_first [CORE_OUTPUTS];
  int    fabric_unknown [FABRIC_OUTPUTS];
  int    fabric_first [FABRIC_OUTPUTS];
  int    core_checked = 0;
  int    fabric_checked = 0;
  bit    core_running = 1'b0;
  bit    fabric_running = 1'b0;

  initial begin
    for (int index = 0; index < CORE_OUTPUTS; index++) core_first[index] = -1;
    for (int index = 0; index < FABRIC_OUTPUTS; index++) fabric_first[index] = -1;
  end

  always @(negedge clk) begin
    if (core_running && core_checked < core_edges) begin
      logic [CORE_OUTPUTS-1:0] seen;
      seen = {scan_out[7:0], res_valid, vec_ready, fill_ready};
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(seen[index])) begin
          if (core_first[index] < 0) core_first[index] = core_checked + 1;
          core_unknown[index]++;
        end
      end
      core_checked++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_running && fabric_checked < fabric_edges) begin
      logic [FABRIC_OUTPUTS-1:0] seen;
      seen = {hresp, hreadyout};
      for (int index = 0; index < FABRIC_OUTPUTS; index++) begin
        if ($isunknown(seen[index])) begin
          if (fabric_first[index] < 0) fabric_first[index] = fabric_checked + 1;
          fabric_unknown[index]++;
        end
      end
      fabric_checked++;
    end
  end

  // CORE TRAFFIC
  // Every beat and vector is offered at once, the first vector as block (0, 0) of a frame.
  int beats = 0;
  int vectors = 0;
  int results = 0;

  always @(posedge clk) begin
    if (core_running) begin
      if (fill_valid && fill_ready === 1'b1) begin
        beats <= beats + 1;
        fill_data <= {4{32'h9e3779b9 * (beats + 1)}};
      end
      if (vec_valid && vec_ready === 1'b1) begin
        vectors <= vectors + 1;
        vec_data <= {7'd3, 1'b0, 12'(vectors % 7), 12'(vectors % 5)};
      end
      if (res_ready && res_valid === 1'b1) results <= results + 1;
    end
  end

  // AHB READS
  int reads = 0;
  int unknown_reads = 0;

  task automatic ahb_read(input logic [3:0] address);
    int wait_cycles;
    hsel   <= 1'b1;
    htrans <= 2'b10;
    haddr  <= address;
    hwrite <= 1'b0;
    hsize  <= 3'd2;
    @(posedge hclk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    wait_cycles = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && wait_cycles < 8) begin
      @(negedge hclk);
      wait_cycles++;
    end
    reads++;
    if ($isunknown(hrdata) || hreadyout !== 1'b1) unknown_reads++;
    $display("RESET read 0x%0h hrdata %h", address, hrdata);
    @(posedge hclk);
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);

    // The core reset is released between edges, as an asynchronous pin would be, and the
    // fabric reset on an hclk edge, as the AHB rules have it.
    #0.3 rst_n = 1'b1;
    core_running = 1'b1;
    fill_valid = 1'b1;
    vec_valid = 1'b1;
    vec_data = {7'd3, 1'b1, 24'd0};
    res_ready = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    fabric_running = 1'b1;

    // The first read is in the first hclk cycle after reset.
    for (int round = 0; round < 4; round++) begin
      ahb_read(4'h0);
      ahb_read(4'h4);
      ahb_read(4'h8);
      repeat (100) @(posedge hclk);
    end

    wait (core_checked >= core_edges && fabric_checked >= fabric_edges);

    // REPORT
    for (int index = 0; index < CORE_OUTPUTS; index++)
      $display("RESET output %s clock clk edges %0d unknown %0d first_unknown %0d", core_names[index],
               core_checked, core_unknown[index], core_first[index]);
    for (int index = 0; index < FABRIC_OUTPUTS; index++)
      $display("RESET output %s clock hclk edges %0d unknown %0d first_unknown %0d", fabric_names[index],
               fabric_checked, fabric_unknown[index], fabric_first[index]);
    $display("RESET reads %0d unknown %0d", reads, unknown_reads);
    $display("RESET traffic beats %0d vectors %0d results %0d", beats, vectors, results);
    $display("RESET DONE");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("RESET ERROR watchdog at %0t", $time);
    $finish;
  end

endmodule
