// Handshake of the register set into clk and of the core status back into hclk.
module occ_cfg_cdc (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [63:0] cfg_word_h,
  input  logic        cfg_send_h,
  input  logic        mark_clear_h,
  input  logic        stall_clear_h,
  output logic        cfg_pending_h,
  output logic [8:0]  status_word_h,

  // CLK SIDE
  input  logic        clk,
  input  logic        rst,
  output logic [63:0] cfg_word_c,
  output logic        cfg_valid_c,
  output logic        mark_clear_c,
  output logic        stall_clear_c,
  input  logic [8:0]  status_word_c
);

  // Each direction is a four-phase handshake of held data. A sender loads the
  // held word and raises its request on the same edge, and a receiver takes
  // the word on the first request it sees after seeing the request low.

  // After its own reset a sender stays offline until the receiver has seen
  // that and disarmed (four receiver cycles) and the sender has seen the
  // disarm (three of its own): at the 800 ps grade 8 hclk cycles (20 ns)
  // against 10.7 ns and 24 clk cycles (19.2 ns) against 12.4 ns. Waiting for
  // the disarm alone is not enough, because the receiver can see a reset
  // shorter than its own cycle late.
  localparam logic [2:0] CFG_OFFLINE_LAST    = 3'd7;
  localparam logic [4:0] STATUS_OFFLINE_LAST = 5'd23;

  // CONFIGURATION SENDER
  logic [2:0]  cfg_offline_count;
  logic        cfg_online;
  logic        cfg_request;
  logic        cfg_release;      // request dropped, receiver not yet rearmed
  logic        cfg_dirty;        // a write not yet loaded into cfg_hold
  logic        clear_request;    // a clear of MARK_ERROR not yet loaded
  logic        clear_hold;
  logic        stall_clear_request;   // a clear of RESULT_STALL not yet loaded
  logic        stall_clear_hold;
  logic [63:0] cfg_hold;
  logic        cfg_armed_h;
  logic        cfg_valid_h;
  logic        cfg_start;
  logic        cfg_done;

  // A core without a set since its own reset asks for the whole set again. A
  // clear of MARK_ERROR or RESULT_STALL is sent with the set, which the core
  // takes unchanged.
  assign cfg_start = cfg_online & ~cfg_request & cfg_armed_h
                   & (cfg_dirty | clear_request | stall_clear_request | ~cfg_valid_h);
  assign cfg_done = cfg_release & cfg_armed_h;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_offline_count <= CFG_OFFLINE_LAST;
      cfg_online <= 1'b0;
      cfg_request <= 1'b0;
      cfg_release <= 1'b0;
      cfg_dirty <= 1'b1;
      clear_request <= 1'b0;
      stall_clear_request <= 1'b0;
      cfg_pending_h <= 1'b0;
    end else begin
      if (cfg_offline_count != 3'd0) begin
        cfg_offline_count <= cfg_offline_count - 3'd1;
      end
      if (cfg_offline_count == 3'd0 && !cfg_armed_h) begin
        cfg_online <= 1'b1;
      end

      if (cfg_start) begin
        cfg_request <= 1'b1;
      end else if (!cfg_armed_h) begin
        cfg_request <= 1'b0;
      end

      if (cfg_request & ~cfg_armed_h) begin
        cfg_release <= 1'b1;
      end else if (cfg_armed_h) begin
        cfg_release <= 1'b0;
      end

      if (cfg_start) begin
        cfg_dirty <= 1'b0;
      end else if (cfg_send_h) begin
        cfg_dirty <= 1'b1;
      end

      // A clear is dropped while the core has no set since its reset, which
      // has cleared MARK_ERROR. Kept, it would wait for the resent set and
      // could then clear a mark error found after the reset.
      if (mark_clear_h & cfg_valid_h) begin
        clear_request <= 1'b1;
      end else if (cfg_start | ~cfg_valid_h) begin
        clear_request <= 1'b0;
      end
      if (stall_clear_h & cfg_valid_h) begin
        stall_clear_request <= 1'b1;
      end else if (cfg_start | ~cfg_valid_h) begin
        stall_clear_request <= 1'b0;
      end

      // PENDING clears when a set loaded after the last write has been taken
      // by a core that has not been reset since.
      if (cfg_send_h) begin
        cfg_pending_h <= 1'b1;
      end else if (cfg_done & ~cfg_dirty & cfg_valid_h) begin
        cfg_pending_h <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn & cfg_start) begin
      cfg_hold <= cfg_word_h;
      clear_hold <= clear_request;
      stall_clear_hold <= stall_clear_request;
    end
  end

  // CONFIGURATION RECEIVER
  logic cfg_request_c;
  logic cfg_online_c;
  logic cfg_armed;
  logic cfg_capture;

  assign cfg_capture = cfg_armed & cfg_request_c & cfg_online_c & ~rst;

  // The armed flag has no reset, because dropping it would look like an
  // acknowledge. A core in reset leaves the request waiting.
  always_ff @(posedge clk) begin
    cfg_armed <= cfg_online_c & (~cfg_request_c | (cfg_armed & rst));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid_c <= 1'b0;
    end else if (cfg_capture) begin
      cfg_valid_c <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      cfg_word_c <= cfg_hold;
    end
  end

  assign mark_clear_c = cfg_capture & clear_hold;
  assign stall_clear_c = cfg_capture & stall_clear_hold;

  // STATUS SENDER
  logic [4:0] status_offline_count;
  logic       status_online;
  logic       status_request;
  logic [8:0] status_hold;
  logic       status_armed_c;
  logic       status_start;

  assign status_start = status_online & ~status_request & status_armed_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_offline_count <= STATUS_OFFLINE_LAST;
      status_online <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (status_offline_count != 5'd0) begin
        status_offline_count <= status_offline_count - 5'd1;
      end
      if (status_offline_count == 5'd0 && !status_armed_c) begin
        status_online <= 1'b1;
      end

      if (status_start) begin
        status_request <= 1'b1;
      end else if (!status_armed_c) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & status_start) begin
      status_hold <= status_word_c;
    end
  end

  // STATUS RECEIVER
  logic status_request_h;
  logic status_online_h;
  logic status_armed;
  logic status_capture;

  assign status_capture = status_armed & status_request_h & status_online_h;

  // The handshake runs on through hresetn and drops the words, so the first
  // word taken after the reset is no older than any other.
  always_ff @(posedge hclk) begin
    status_armed <= status_online_h & ~status_request_h;
  end

  // An offline sender means a core reset, which clears the status bits.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_word_h <= '0;
    end else if (!status_online_h) begin
      status_word_h <= '0;
    end else if (status_capture) begin
      status_word_h <= status_hold;
    end
  end

  // SYNCHRONIZERS INTO CLK
  // No stage is reset, so none shows a flag value that the other side did
  // not drive.
  occ_sync u_sync_cfg_request (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_request),
    .sync_out (cfg_request_c)
  );

  occ_sync u_sync_cfg_online (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_online),
    .sync_out (cfg_online_c)
  );

  occ_sync u_sync_status_armed (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (status_armed),
    .sync_out (status_armed_c)
  );

  // SYNCHRONIZERS INTO HCLK
  occ_sync u_sync_cfg_armed (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (cfg_armed),
    .sync_out (cfg_armed_h)
  );

  occ_sync u_sync_cfg_valid (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (cfg_valid_c),
    .sync_out (cfg_valid_h)
  );

  occ_sync u_sync_status_request (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (status_request),
    .sync_out (status_request_h)
  );

  occ_sync u_sync_status_online (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (status_online),
    .sync_out (status_online_h)
  );

endmodule
