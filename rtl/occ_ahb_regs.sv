// AHB-Lite slave with the threshold, frame size, status and trust registers.
module occ_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,       // released on an hclk edge, used directly
  input  logic        hsel,
  input  logic [3:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,        // SEQ and NONSEQ are served alike, so bit 0 is not read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic [63:0] cfg_word,      // {trust_enable, trust_limit, height, width, t_side, t_match}
  output logic        cfg_send,      // THRESH, FRAME_SIZE or TRUST was written
  output logic        mark_clear,    // STATUS written with bit 8 set
  output logic        stall_clear,   // STATUS written with bit 9 set
  input  logic        cfg_pending,
  input  logic [8:0]  status_word    // {result_stall, mark_error, frame_tag}
);

  // REGISTER MAP
  localparam logic [1:0] SLOT_THRESH     = 2'd0;
  localparam logic [1:0] SLOT_FRAME_SIZE = 2'd1;
  localparam logic [1:0] SLOT_STATUS     = 2'd2;
  localparam logic [1:0] SLOT_TRUST      = 2'd3;

  localparam logic [15:0] T_MATCH_RESET = 16'h0400;
  localparam logic [15:0] T_SIDE_RESET  = 16'h0200;
  localparam logic [8:0]  WIDTH_RESET   = 9'd480;
  localparam logic [8:0]  HEIGHT_RESET  = 9'd270;
  localparam logic [12:0] LIMIT_RESET   = 13'h1FFF;

  logic [15:0] t_match;
  logic [15:0] t_side;
  logic [8:0]  width;
  logic [8:0]  height;
  logic [12:0] trust_limit;
  logic        trust_enable;

  logic        transfer;
  logic        invalid;
  logic        accept;
  logic [1:0]  slot;
  logic        write_thresh;       // data phase of a write to THRESH
  logic        write_frame_size;   // data phase of a write to FRAME_SIZE
  logic        write_trust;        // data phase of a write to TRUST
  logic        write_status;       // data phase of a write to STATUS
  logic        pending;
  logic [31:0] thresh_value;
  logic [31:0] frame_size_value;
  logic [31:0] status_value;
  logic [31:0] trust_value;
  logic [31:0] read_value;

  assign cfg_word = {trust_enable, trust_limit, height, width, t_side, t_match};

  // ADDRESS PHASE
  assign transfer = hsel & hready & htrans[1];
  assign slot = haddr[3:2];
  assign invalid = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  assign accept = transfer & ~invalid;

  // READ DATA
  // A write still in its data phase is forwarded, so a read right behind it
  // returns the new value and sees PENDING already set.
  assign thresh_value = write_thresh ? hwdata : {t_side, t_match};
  assign frame_size_value = write_frame_size ? {7'd0, hwdata[24:16], 7'd0, hwdata[8:0]} : {7'd0, height, 7'd0, width};
  assign pending = cfg_pending | cfg_send | write_thresh | write_frame_size | write_trust;
  assign status_value = {15'd0, pending, 6'd0, status_word[8:7], 1'b0, status_word[6:0]};
  assign mark_clear = write_status & hwdata[8];
  assign stall_clear = write_status & hwdata[9];
  assign trust_value = write_trust ? {15'd0, hwdata[16], 3'd0, hwdata[12:0]} : {15'd0, trust_enable, 3'd0, trust_limit};

  always_comb begin
    case (slot)
      SLOT_THRESH:     read_value = thresh_value;
      SLOT_FRAME_SIZE: read_value = frame_size_value;
      SLOT_STATUS:     read_value = status_value;
      SLOT_TRUST:      read_value = trust_value;
    endcase
  end

  // TRANSFER CONTROL
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_thresh <= 1'b0;
      write_frame_size <= 1'b0;
      write_trust <= 1'b0;
      write_status <= 1'b0;
      cfg_send <= 1'b0;
      hrdata <= '0;
    end else begin
      write_thresh <= accept & hwrite & (slot == SLOT_THRESH);
      write_frame_size <= accept & hwrite & (slot == SLOT_FRAME_SIZE);
      write_trust <= accept & hwrite & (slot == SLOT_TRUST);
      write_status <= accept & hwrite & (slot == SLOT_STATUS);
      cfg_send <= write_thresh | write_frame_size | write_trust;
      if (accept & ~hwrite) begin
        hrdata <= read_value;
      end
    end
  end

  // ERROR RESPONSE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end else begin
      hreadyout <= ~(transfer & invalid);
      hresp <= transfer & invalid;
    end
  end

  // REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      t_match <= T_MATCH_RESET;
      t_side <= T_SIDE_RESET;
      width <= WIDTH_RESET;
      height <= HEIGHT_RESET;
      trust_limit <= LIMIT_RESET;
      trust_enable <= 1'b0;
    end else begin
      if (write_thresh) begin
        t_match <= hwdata[15:0];
        t_side <= hwdata[31:16];
      end
      if (write_frame_size) begin
        width <= hwdata[8:0];
        height <= hwdata[24:16];
      end
      if (write_trust) begin
        trust_limit <= hwdata[12:0];
        trust_enable <= hwdata[16];
      end
    end
  end

endmodule
