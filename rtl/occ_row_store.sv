// Records of the previous block row in two macros, and the five of them that the next block needs.
module occ_row_store
  import occ_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // BLOCK START
  input  logic                          advance,
  input  logic [8:0]                    advance_column,
  input  logic                          advance_band_zero,

  // RESULT IN BLOCK ORDER
  input  logic                          commit,
  input  logic                          commit_row_start,
  input  logic [RECORD_BITS-1:0]        commit_record,

  // RECORDS ABOVE THE BLOCK, COLUMNS BX - 2 TO BX + 2
  output logic [4:0][RECORD_BITS-1:0]   neighbour
);

  // WRITE REGISTER
  logic                   write_now;
  logic                   write_row_start;
  logic [RECORD_BITS-1:0] write_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_now <= 1'b0;
    end else begin
      write_now <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      write_row_start <= commit_row_start;
      write_record    <= commit_record;
    end
  end

  // READ QUEUE
  // A block reads the record two columns ahead of it; the first block of a
  // row reads three. A write takes the macros first, since reads are needed
  // only when the block's candidates are gathered.
  logic [1:0] reads_left;
  logic [8:0] read_column;
  logic       read_now;

  assign read_now = (reads_left != 2'd0) & ~write_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_left <= 2'd0;
    end else if (advance) begin
      if (advance_band_zero) begin
        reads_left <= 2'd0;
      end else if (advance_column == 9'd0) begin
        reads_left <= 2'd3;
      end else begin
        reads_left <= 2'd1;
      end
    end else if (read_now) begin
      reads_left <= reads_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_column <= (advance_column == 9'd0) ? 9'd0 : advance_column + 9'd2;
    end else if (read_now) begin
      read_column <= read_column + 9'd1;
    end
  end

  // WRITE COLUMN
  logic [8:0] write_column;
  logic [8:0] next_write_column;

  assign next_write_column = write_row_start ? 9'd0 : write_column + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_column <= 9'd0;
    end else if (write_now) begin
      write_column <= next_write_column;
    end
  end

  // MACROS
  // Columns 0 to 255 lie in the low macro and 256 to 511 in the high one.
  logic [8:0]  access_column;
  logic        low_enable;
  logic        high_enable;
  logic [63:0] write_word;
  logic [63:0] low_word;
  logic [63:0] high_word;

  assign access_column = write_now ? next_write_column : read_column;
  assign low_enable    = (write_now | read_now) & ~access_column[8];
  assign high_enable   = (write_now | read_now) & access_column[8];
  assign write_word    = 64'(write_record);

  occ_sram_256x64 u_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (low_enable),
    .write      (write_now),
    .address    (access_column[7:0]),
    .write_data (write_word),
    .read_data  (low_word)
  );

  occ_sram_256x64 u_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (high_enable),
    .write      (write_now),
    .address    (access_column[7:0]),
    .write_data (write_word),
    .read_data  (high_word)
  );

  // NEIGHBOUR WINDOW
  logic read_done;
  logic read_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_high <= read_column[8];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;   // a record fills 42 bits of the word
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_word = read_high ? high_word : low_word;

  always_ff @(posedge clk) begin
    if (read_done) begin
      neighbour[3:0] <= neighbour[4:1];
      neighbour[4]   <= read_word[RECORD_BITS-1:0];
    end
  end

endmodule
