// One frame's window: the even and odd macros, their address register and the row alignment.
module occ_window #(
  parameter int OUT_BITS = 64   // 128 also keeps the second word, for anchor loads
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                hold,               // keep the read in the address register

  // READ REQUEST
  input  logic                read_valid,
  input  logic [7:0]          read_even_address,
  input  logic [7:0]          read_odd_address,
  input  logic                read_swap,
  input  logic [2:0]          read_shift,

  // FILL BEAT
  input  logic                fill_write,
  input  logic [7:0]          fill_even_address,
  input  logic [7:0]          fill_odd_address,
  input  logic [63:0]         fill_even_data,
  input  logic [63:0]         fill_odd_data,

  // ALIGNED ROW, SECOND WORD ABOVE IT
  output logic [OUT_BITS-1:0] read_data
);

  // ADDRESS REGISTER
  logic       request_valid;
  logic [7:0] request_even;
  logic [7:0] request_odd;
  logic       request_swap;
  logic [2:0] request_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (!hold) begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      request_even  <= read_even_address;
      request_odd   <= read_odd_address;
      request_swap  <= read_swap;
      request_shift <= read_shift;
    end
  end

  // MACRO PORTS
  // A fill beat takes the window for its cycle, and the read is held meanwhile.
  logic        read_now;
  logic        macro_enable;
  logic [7:0]  even_address;
  logic [7:0]  odd_address;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  assign read_now     = request_valid & ~hold;
  assign macro_enable = fill_write | read_now;
  assign even_address = fill_write ? fill_even_address : request_even;
  assign odd_address  = fill_write ? fill_odd_address : request_odd;

  occ_sram_256x64 u_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (fill_write),
    .address    (even_address),
    .write_data (fill_even_data),
    .read_data  (even_word)
  );

  occ_sram_256x64 u_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (fill_write),
    .address    (odd_address),
    .write_data (fill_odd_data),
    .read_data  (odd_word)
  );

  // READ DATA REGISTER
  // Macro outputs are valid only in the cycle after a read, so they are taken
  // then and only then, already put in first and second order.
  logic        word_ready;
  logic        access_swap;
  logic [2:0]  access_shift;
  logic        data_valid;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [2:0]  data_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_ready <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      word_ready <= read_now;
      data_valid <= word_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      access_swap  <= request_swap;
      access_shift <= request_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      first_word  <= access_swap ? odd_word : even_word;
      second_word <= access_swap ? even_word : odd_word;
      data_shift  <= access_shift;
    end
  end

  // ROW ALIGNMENT
  logic [127:0] both_words;
  logic [63:0]  aligned_row;

  assign both_words  = {second_word, first_word};
  assign aligned_row = 64'(both_words >> {data_shift, 3'b000});

  always_ff @(posedge clk) begin
    if (data_valid) begin
      read_data[63:0] <= aligned_row;
    end
  end

  if (OUT_BITS == 128) begin : g_second
    always_ff @(posedge clk) begin
      if (data_valid) begin
        read_data[OUT_BITS-1:64] <= second_word;
      end
    end
  end

endmodule
