// Unit testbench of the AHB-Lite registers and the configuration crossing.
`timescale 1ns / 1fs

module occ_cfg_tb;

  // LIMITS
  localparam real CLK_PERIOD = 0.89285;
  localparam real HCLK_PERIOD = 2.5;
  localparam real STATUS_LAG_LIMIT = 16.0 * HCLK_PERIOD;
  localparam int  VALID_CYCLES_LIMIT = 40;          // clk cycles from rst_n rising to cfg_valid_c
  localparam real QUIET_TIME = 80.0 * HCLK_PERIOD;  // far beyond any handshake in flight

  localparam logic [49:0] DEFAULT_WORD = {9'd270, 9'd480, 16'h0200, 16'h0400};

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real  hclk_drift;

  function automatic real uniform(int low, int high);
    int value;
    value = low + int'($urandom_range(0, high - low));
    return value;
  endfunction

  function automatic real jitter();
    return uniform(-4000, 4000) * 1.0e-6;
  endfunction

  // Each half period has a few ps of jitter and hclk drifts by about a
  // picosecond a cycle, so the edges of the two clocks meet at every phase.
  initial begin
    hclk_drift = uniform(200, 1000) * 1.0e-6;
    if ($urandom_range(0, 1) == 1) begin
      hclk_drift = -hclk_drift;
    end
    forever begin
      #(HCLK_PERIOD / 2.0 + hclk_drift + jitter());
      hclk = ~hclk;
    end
  end

  initial begin
    #(0.3);
    forever begin
      #(CLK_PERIOD / 2.0 + jitter());
      clk = ~clk;
    end
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        core_rst;
  logic        hresetn = 1'b0;
  logic        hsel;
  logic [3:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [49:0] cfg_word_h;
  logic        cfg_send_h;
  logic        cfg_pending_h;
  logic [7:0]  status_word_h;
  logic [49:0] cfg_word_c;
  logic        cfg_valid_c;
  logic [7:0]  status_word_c;

  occ_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst_sync  (core_rst)
  );

  occ_ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .cfg_word    (cfg_word_h),
    .cfg_send    (cfg_send_h),
    .cfg_pending (cfg_pending_h),
    .status_word (status_word_h)
  );

  occ_cfg_cdc u_cfg_cdc (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cfg_word_h    (cfg_word_h),
    .cfg_send_h    (cfg_send_h),
    .cfg_pending_h (cfg_pending_h),
    .status_word_h (status_word_h),
    .clk           (clk),
    .rst           (core_rst),
    .cfg_word_c    (cfg_word_c),
    .cfg_valid_c   (cfg_valid_c),
    .status_word_c (status_word_c)
  );

  // RESULTS
  int  checks = 0;
  int  failures = 0;
  real cfg_latency_max = 0.0;       // write completed to cfg_word_c holding it
  real status_latency_max = 0.0;    // core status change to status_word_h
  real cfg_margin_min = 1.0e9;      // held word stable before a clk capture
  real status_margin_min = 1.0e9;   // held status stable before an hclk capture
  real valid_cycles_max = 0.0;
  int  cfg_captures = 0;
  int  status_captures = 0;
  int  core_resets = 0;
  int  bus_resets = 0;
  int  error_responses = 0;
  int  first_cycle_transfers = 0;
  int  forwarded_reads = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%0t: %s", $realtime, what);
    end
  endfunction

  // CORE STATUS
  // A level that changes every few hundred cycles, sometimes twice in quick
  // succession. MARK_ERROR is sticky until a core reset, as in the core.
  real status_history_time[$];
  logic [7:0] status_history_value[$];
  int status_gap = 100;

  always @(posedge clk) begin
    if (core_rst) begin
      status_word_c <= '0;
      status_gap <= int'($urandom_range(20, 300));
    end else if (status_gap == 0) begin
      status_word_c[6:0] <= 7'($urandom);
      if ($urandom_range(0, 7) == 0) begin
        status_word_c[7] <= 1'b1;
      end
      status_gap <= ($urandom_range(0, 5) == 0) ? int'($urandom_range(2, 30)) : int'($urandom_range(60, 400));
    end else begin
      status_gap <= status_gap - 1;
    end
  end

  always @(status_word_c) begin
    status_history_time.push_back($realtime);
    status_history_value.push_back(status_word_c);
  end

  // AHB-LITE MASTER
  typedef struct packed {
    logic        ours;              // this slave, or else the other slave on the bus
    logic [1:0]  trans;
    logic        write;
    logic [3:0]  addr;
    logic [2:0]  size;
    logic [31:0] data;
    logic        expect_pending;    // a STATUS read right behind a write
    logic        expect_settled;    // a STATUS read after a quiet period
    logic        hreset_after;      // hresetn falls as this transfer completes
    logic        hreset_late;       // one cycle later than that
    logic        core_reset_after;  // rst_n falls soon after this transfer
    logic        first_cycle;       // presented in the first cycle after hresetn rises
  } transfer_t;

  transfer_t queue[$];
  event      core_reset_event;      // rst_n falls soon after a marked transfer
  transfer_t address_phase = '0;
  transfer_t data_phase = '0;
  logic      data_active = 1'b0;
  logic      slave_in_reset = 1'b1;  // the slave took hresetn low at the last edge
  int        wait_cycles = 0;
  logic      wait_hresp = 1'b0;
  logic      wait_hreadyout = 1'b1;
  int        other_wait = 0;
  int        hreset_gap = 0;
  int        hreset_length = 8;
  real       last_hreset_time = 0.0;
  logic [31:0] junk = '0;

  // Snapshot at the address phase of the transfer in its data phase
  real         snap_time;
  logic [49:0] snap_cfg_word_c;
  logic        snap_cfg_valid_c;
  logic [49:0] snap_model_word;
  logic        snap_written;

  // Register model
  logic [49:0] model_word = DEFAULT_WORD;
  logic        written = 1'b0;      // THRESH or FRAME_SIZE written since hresetn
  real         written_time = 0.0;  // the last such write
  real         write_time[$];       // writes not yet delivered to the core

  assign hsel = address_phase.ours;
  assign htrans = address_phase.trans;
  assign haddr = address_phase.addr;
  assign hwrite = address_phase.write;
  assign hsize = address_phase.size;
  assign hwdata = (data_active & data_phase.write) ? data_phase.data : junk;
  assign hready = (data_active & ~data_phase.ours) ? (other_wait == 0) : hreadyout;

  function automatic logic invalid(transfer_t x);
    return (x.size != 3'd2) || (x.addr[1:0] != 2'd0) || (x.addr == 4'hC);
  endfunction

  function automatic bit status_recent(logic [7:0] value, real at);
    if (value == 8'd0 && at - last_hreset_time <= STATUS_LAG_LIMIT) begin
      return 1'b1;
    end
    for (int i = status_history_time.size() - 1; i >= 0; i--) begin
      if (status_history_time[i] > at) begin
        continue;
      end
      if (status_history_value[i] === value) begin
        return 1'b1;
      end
      if (status_history_time[i] < at - STATUS_LAG_LIMIT) begin
        break;
      end
    end
    return 1'b0;
  endfunction

  function automatic void finish(transfer_t x);
    logic [31:0] expected;
    if (!x.ours) begin
      return;
    end

    // Response
    if (invalid(x)) begin
      error_responses++;
      check(wait_cycles == 1 && wait_hresp && !wait_hreadyout && hresp, $sformatf("ERROR response expected for addr %h size %0d", x.addr, x.size));
      return;
    end
    check(wait_cycles == 0 && !hresp, $sformatf("zero-wait OKAY expected for addr %h", x.addr));

    // Writes
    if (x.write) begin
      if (x.addr[3:2] == 2'd0) begin
        model_word[31:0] = x.data;
      end
      if (x.addr[3:2] == 2'd1) begin
        model_word[40:32] = x.data[8:0];
        model_word[49:41] = x.data[24:16];
      end
      if (x.addr[3:2] != 2'd2) begin
        written = 1'b1;
        written_time = $realtime;
        if (u_cfg_cdc.cfg_online && !core_rst) begin
          write_time.push_back($realtime);
        end
      end
      return;
    end

    // Reads
    check(!$isunknown(hrdata), "hrdata unknown");
    case (x.addr[3:2])
      2'd0: begin
        check(hrdata == model_word[31:0], $sformatf("THRESH read %h, expected %h", hrdata, model_word[31:0]));
      end
      2'd1: begin
        expected = {7'd0, model_word[49:41], 7'd0, model_word[40:32]};
        check(hrdata == expected, $sformatf("FRAME_SIZE read %h, expected %h", hrdata, expected));
      end
      default: begin
        check(hrdata[31:17] == '0 && hrdata[15:9] == '0 && hrdata[7] == 1'b0, $sformatf("STATUS unlisted bits set: %h", hrdata));
        check(status_recent({hrdata[8], hrdata[6:0]}, snap_time), $sformatf("STATUS read %h is not a core status of the last 16 hclk cycles", hrdata));
        if (x.expect_pending && written_time > last_hreset_time) begin
          forwarded_reads++;
          check(hrdata[16], "PENDING read 0 right behind a write");
        end
        if (x.expect_settled) begin
          check(!hrdata[16], "PENDING read 1 after a quiet period");
        end
        if (!hrdata[16] && snap_written && snap_cfg_valid_c) begin
          check(snap_cfg_word_c == snap_model_word, $sformatf("PENDING read 0 while the core holds %h, not %h", snap_cfg_word_c, snap_model_word));
        end
      end
    endcase
  endfunction

  always @(posedge hclk) begin
    junk <= $urandom;

    // This edge, as the slave sees it
    slave_in_reset <= !hresetn;
    if (!hresetn) begin
      data_active <= 1'b0;
      model_word = DEFAULT_WORD;
      written = 1'b0;
      write_time.delete();
      last_hreset_time = $realtime;
    end else if (hready) begin
      if (data_active) begin
        finish(data_phase);
        if (data_phase.hreset_after) begin
          hreset_gap = data_phase.hreset_late ? 1 : 0;
          hreset_length = int'($urandom_range(1, 6));
          bus_resets++;
        end
        if (data_phase.core_reset_after) begin
          -> core_reset_event;
        end
      end
      if (address_phase.first_cycle) begin
        first_cycle_transfers++;
      end
      data_phase <= address_phase;
      data_active <= address_phase.trans[1];
      wait_cycles <= 0;
      other_wait <= int'($urandom_range(0, 3));
      snap_time = $realtime;
      snap_cfg_word_c = cfg_word_c;
      snap_cfg_valid_c = cfg_valid_c;
      snap_model_word = model_word;
      snap_written = written;
    end else begin
      wait_cycles <= wait_cycles + 1;
      wait_hresp <= hresp;
      wait_hreadyout <= hreadyout;
      if (other_wait > 0) begin
        other_wait <= other_wait - 1;
      end
    end

    // The next cycle: hresetn and the address phase
    if (hreset_gap > 0) begin
      hreset_gap = hreset_gap - 1;
      hresetn <= 1'b1;
      if (hready) begin
        address_phase <= (queue.size() > 0) ? queue.pop_front() : '0;
      end
    end else if (hreset_length > 0) begin
      // A master in reset drives IDLE. Now and then a NONSEQ write is driven
      // instead, which the slave must ignore.
      hreset_length = hreset_length - 1;
      hresetn <= 1'b0;
      address_phase <= '0;
      if ($urandom_range(0, 3) == 0) begin
        address_phase <= '{ours: 1'b1, trans: 2'b10, write: 1'b1, addr: 4'h0, size: 3'd2, data: 32'hdead_beef, default: 1'b0};
      end
    end else begin
      hresetn <= 1'b1;
      if (!hresetn || hready) begin
        address_phase <= (queue.size() > 0) ? queue.pop_front() : '0;
      end
    end
  end

  always @(negedge hclk) begin
    if (slave_in_reset) begin
      check(hreadyout && !hresp, "hreadyout must be 1 and hresp 0 in reset");
    end else if (!(data_active && data_phase.ours)) begin
      check(hreadyout && !hresp, "response driven without a transfer");
    end
    check(cfg_word_h == model_word, $sformatf("registers hold %h, expected %h", cfg_word_h, model_word));
  end

  // CORE RESET
  real  rst_n_rise_time = 0.0;
  logic valid_wait = 1'b0;
  logic core_rst_at_edge = 1'b1;

  task automatic core_reset(real length);
    core_resets++;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  always begin
    @(core_reset_event);
    #(uniform(0, 2500) * 1.0e-3);
    core_reset(uniform(1, 30) * CLK_PERIOD);
  end

  // Timed only for a core reset alone, with the bus side long out of reset
  always @(posedge rst_n) begin
    rst_n_rise_time = $realtime;
    valid_wait = hresetn && ($realtime - last_hreset_time > 20.0 * HCLK_PERIOD);
  end

  always @(posedge clk) begin
    core_rst_at_edge = core_rst;
  end

  always @(negedge hresetn) begin
    valid_wait = 1'b0;
  end

  always @(posedge cfg_valid_c) begin
    real cycles;
    if (valid_wait) begin
      cycles = ($realtime - rst_n_rise_time) / CLK_PERIOD;
      if (cycles > valid_cycles_max) begin
        valid_cycles_max = cycles;
      end
      check(cycles <= VALID_CYCLES_LIMIT, $sformatf("cfg_valid_c rose %0.1f clk cycles after rst_n", cycles));
      valid_wait = 1'b0;
    end
  end

  always @(negedge cfg_valid_c) begin
    check(core_rst_at_edge, "cfg_valid_c fell without a core reset");
  end

  always @(negedge clk) begin
    if (core_rst_at_edge) begin
      check(!cfg_valid_c, "cfg_valid_c high during a core reset");
    end
  end

  // CONFIGURATION CROSSING
  // The held word may change only at a start. Each capture must come at least
  // a clk period after the last start and the last change of the held word,
  // and neither may follow a capture within a clk period. Every word that
  // reaches the core must be one that the registers held.
  bit  seen_words[logic [49:0]];
  real cfg_start_time = -1.0e9;
  real cfg_hold_time = -1.0e9;
  real cfg_capture_time = -1.0e9;

  always @(cfg_word_h) begin
    if (!$isunknown(cfg_word_h)) begin
      seen_words[cfg_word_h] = 1'b1;
    end
  end

  // Latency is not measured across a core reset
  always @(posedge core_rst) begin
    write_time.delete();
  end

  always @(u_cfg_cdc.cfg_hold) begin
    check($realtime - cfg_capture_time >= CLK_PERIOD, "held word changed just after a capture");
    cfg_hold_time = $realtime;
  end

  always @(posedge hclk) begin
    if (hresetn && u_cfg_cdc.cfg_start) begin
      check($realtime - cfg_capture_time >= CLK_PERIOD, "held word reloaded just after a capture");
      cfg_start_time = $realtime;
    end
  end

  always @(posedge clk) begin
    real margin;
    if (u_cfg_cdc.cfg_capture) begin
      cfg_captures++;
      margin = $realtime - ((cfg_start_time > cfg_hold_time) ? cfg_start_time : cfg_hold_time);
      if (margin < cfg_margin_min) begin
        cfg_margin_min = margin;
      end
      check(margin >= CLK_PERIOD, $sformatf("held word changed %0.3f ns before a capture", margin));
      cfg_capture_time = $realtime;
      while (write_time.size() > 0 && write_time[0] < cfg_start_time) begin
        if ($realtime - write_time[0] > cfg_latency_max) begin
          cfg_latency_max = $realtime - write_time[0];
        end
        void'(write_time.pop_front());
      end
    end
  end

  always @(cfg_word_c) begin
    if (!$isunknown(cfg_word_c)) begin
      check(seen_words.exists(cfg_word_c), $sformatf("core took %h, a word the registers never held", cfg_word_c));
    end
  end

  // STATUS CROSSING
  real status_start_time = -1.0e9;
  real status_hold_time = -1.0e9;
  real status_capture_time = -1.0e9;

  always @(u_cfg_cdc.status_hold) begin
    check($realtime - status_capture_time >= HCLK_PERIOD, "held status changed just after a capture");
    status_hold_time = $realtime;
  end

  always @(posedge clk) begin
    if (!core_rst && u_cfg_cdc.status_start) begin
      check($realtime - status_capture_time >= HCLK_PERIOD, "held status reloaded just after a capture");
      status_start_time = $realtime;
    end
  end

  always @(posedge hclk) begin
    real margin;
    if (u_cfg_cdc.status_capture) begin
      status_captures++;
      margin = $realtime - ((status_start_time > status_hold_time) ? status_start_time : status_hold_time);
      if (margin < status_margin_min) begin
        status_margin_min = margin;
      end
      check(margin >= HCLK_PERIOD, $sformatf("held status changed %0.3f ns before a capture", margin));
      status_capture_time = $realtime;
    end
  end

  always @(status_word_h) begin
    real since;
    if (status_history_time.size() > 0 && status_word_h === status_word_c) begin
      since = $realtime - ((status_history_time[$] > last_hreset_time) ? status_history_time[$] : last_hreset_time);
      if (since > status_latency_max) begin
        status_latency_max = since;
      end
    end
  end

  always @(negedge hclk) begin
    real since;
    if (status_history_time.size() > 0) begin
      check(status_recent(status_word_h, $realtime), $sformatf("STATUS holds %h, not a core status of the last 16 hclk cycles", status_word_h));
      if (status_word_h !== status_word_c) begin
        since = $realtime - ((status_history_time[$] > last_hreset_time) ? status_history_time[$] : last_hreset_time);
        check(since <= STATUS_LAG_LIMIT, $sformatf("STATUS behind the core for %0.2f ns", since));
      end
    end
  end

  // TRANSFERS
  function automatic transfer_t make(logic ours, logic [1:0] trans, logic write, logic [3:0] addr, logic [2:0] size, logic [31:0] data);
    transfer_t x;
    x = '0;
    x.ours = ours;
    x.trans = trans;
    x.write = write;
    x.addr = addr;
    x.size = size;
    x.data = data;
    return x;
  endfunction

  function automatic transfer_t write_word(logic [3:0] addr, logic [31:0] data);
    return make(1'b1, 2'b10, 1'b1, addr, 3'd2, data);
  endfunction

  function automatic transfer_t read_word(logic [3:0] addr);
    return make(1'b1, 2'b10, 1'b0, addr, 3'd2, 32'h0);
  endfunction

  function automatic logic [31:0] random_frame_size();
    logic [31:0] value;
    value = $urandom;
    if ($urandom_range(0, 3) == 0) begin
      value[8:0] = 9'($urandom_range(0, 9));
      value[24:16] = 9'($urandom_range(0, 2));
    end
    return value;
  endfunction

  function automatic transfer_t random_transfer();
    int pick;
    transfer_t x;
    pick = int'($urandom_range(0, 99));
    x = make(1'b1, $urandom_range(0, 1) == 1 ? 2'b10 : 2'b11, 1'b0, 4'h0, 3'd2, $urandom);
    if (pick < 30) begin
      x.write = 1'b1;
      x.addr = $urandom_range(0, 1) == 1 ? 4'h0 : 4'h4;
      if (x.addr == 4'h4) begin
        x.data = random_frame_size();
      end
    end else if (pick < 34) begin
      x.write = 1'b1;
      x.addr = 4'h8;
    end else if (pick < 60) begin
      x.addr = 4'($urandom_range(0, 2) * 4);
    end else if (pick < 70) begin
      x.write = 1'($urandom_range(0, 1));
      x.addr = 4'($urandom);
      x.size = 3'($urandom);
      if (!invalid(x)) begin
        x.addr = 4'hC;
      end
    end else if (pick < 80) begin
      x.trans = 2'($urandom_range(0, 1));
      x.write = 1'($urandom_range(0, 1));
      x.addr = 4'($urandom);
      x.size = 3'($urandom);
    end else if (pick < 90) begin
      x.ours = 1'b0;
      x.write = 1'($urandom_range(0, 1));
      x.addr = 4'($urandom);
    end else begin
      x = '0;
    end
    return x;
  endfunction

  task automatic send(transfer_t x);
    queue.push_back(x);
  endtask

  task automatic drain();
    do begin
      @(negedge hclk);
    end while (queue.size() > 0 || address_phase.trans[1] || data_active || hreset_length > 0 || !hresetn);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge hclk);
    end
  endtask

  // Wait until every handshake is over, then the core holds the registers,
  // PENDING is 0 and the readback matches.
  task automatic settle(string where);
    transfer_t x;
    drain();
    #(QUIET_TIME);
    @(negedge hclk);
    check(cfg_valid_c, {where, ": cfg_valid_c low after a quiet period"});
    check(cfg_word_c == model_word, $sformatf("%s: core holds %h, registers %h", where, cfg_word_c, model_word));
    check(status_word_h == status_word_c || status_history_time[$] > $realtime - STATUS_LAG_LIMIT, {where, ": STATUS not settled"});
    x = read_word(4'h8);
    x.expect_settled = 1'b1;
    send(x);
    send(read_word(4'h0));
    send(read_word(4'h4));
    drain();
  endtask

  // DIRECTED CASES
  task automatic basic_access();
    transfer_t x;
    send(write_word(4'h0, 32'h1234_5678));
    send(read_word(4'h0));
    x = read_word(4'h8);
    x.expect_pending = 1'b1;
    send(x);
    send(write_word(4'h4, 32'hffff_ffff));
    x = read_word(4'h8);
    x.expect_pending = 1'b1;
    send(x);
    send(read_word(4'h4));
    send(write_word(4'h4, 32'h0001_0003));
    send(read_word(4'h4));
    send(write_word(4'h8, 32'hffff_ffff));
    send(read_word(4'h8));
    x = write_word(4'h0, 32'h0000_0000);
    x.trans = 2'b11;
    send(x);
    send(read_word(4'h0));
    send(write_word(4'h0, 32'hffff_0001));
    send(read_word(4'h4));
    x = read_word(4'h8);
    x.expect_pending = 1'b1;
    send(x);
    settle("basic access");
  endtask

  task automatic error_responses_case();
    logic [3:0] addresses[6] = '{4'h1, 4'h2, 4'h3, 4'h5, 4'hC, 4'hE};
    foreach (addresses[i]) begin
      send(make(1'b1, 2'b10, 1'b1, addresses[i], 3'd2, 32'h5a5a_5a5a));
      send(make(1'b1, 2'b10, 1'b0, addresses[i], 3'd2, 32'h0));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        send(make(1'b1, 2'b10, 1'b1, 4'h0, 3'(size), 32'h0bad_0bad));
        send(make(1'b1, 2'b11, 1'b1, 4'h4, 3'(size), 32'h0bad_0bad));
        send(read_word(4'h0));
      end
    end
    send(make(1'b1, 2'b10, 1'b1, 4'hC, 3'd2, 32'h1));
    send(make(1'b1, 2'b10, 1'b1, 4'h0, 3'd1, 32'h2));
    send(write_word(4'h0, 32'h0042_0024));
    send(read_word(4'h0));
    send(make(1'b1, 2'b01, 1'b1, 4'h0, 3'd2, 32'h3));
    send(make(1'b1, 2'b00, 1'b1, 4'h4, 3'd2, 32'h4));
    send(make(1'b0, 2'b10, 1'b1, 4'h0, 3'd2, 32'h5));
    send(read_word(4'h0));
    settle("error responses");
  endtask

  task automatic first_cycle_case();
    transfer_t x;
    // A write, then a read, each in the first cycle after hresetn rises
    @(negedge hclk);
    x = write_word(4'h0, 32'h7777_1111);
    x.first_cycle = 1'b1;
    send(x);
    send(read_word(4'h0));
    hreset_length = 3;
    bus_resets++;
    drain();
    check(model_word[31:0] == 32'h7777_1111, "first-cycle write was not served");
    settle("first-cycle write");

    @(negedge hclk);
    x = read_word(4'h0);
    x.first_cycle = 1'b1;
    send(x);
    send(write_word(4'h4, 32'h0010_0020));
    send(read_word(4'h4));
    hreset_length = 5;
    bus_resets++;
    drain();
    settle("first-cycle read");
  endtask

  task automatic reset_after_write_case();
    transfer_t x;
    for (int round = 0; round < 24; round++) begin
      x = write_word((round % 2 == 0) ? 4'h0 : 4'h4, $urandom);
      if (round % 3 == 2) begin
        x.core_reset_after = 1'b1;
      end else begin
        x.hreset_after = 1'b1;
        x.hreset_late = 1'(round % 3);
      end
      send(write_word(4'h0, $urandom));
      send(x);
      send(read_word(4'h8));
      send(read_word(4'h0));
      drain();
      settle("reset after a write");
    end
  endtask

  // Each reset alone while the bus is idle, so only the reset itself can
  // cause the set to be sent again.
  task automatic idle_reset_case();
    for (int round = 0; round < 8; round++) begin
      send(write_word(4'h0, $urandom));
      send(write_word(4'h4, random_frame_size()));
      settle("before an idle reset");
      if (round % 2 == 0) begin
        core_reset(uniform(1, 40) * CLK_PERIOD * 0.5);
      end else begin
        @(negedge hclk);
        hreset_length = int'($urandom_range(1, 10));
        bus_resets++;
      end
      settle("idle reset");
    end
  endtask

  // RANDOM TRAFFIC
  // Traffic runs while one domain is reset at a random moment.
  task automatic random_case(int rounds);
    for (int round = 0; round < rounds; round++) begin
      int length;
      int reset_kind;
      length = int'($urandom_range(20, 400));
      reset_kind = int'($urandom_range(0, 2));
      fork
        begin
          for (int i = 0; i < length; i++) begin
            transfer_t x;
            x = random_transfer();
            send(x);
            if (x.ours && x.trans[1] && x.write && !invalid(x) && x.addr != 4'h8 && $urandom_range(0, 2) == 0) begin
              x = read_word(4'h8);
              x.expect_pending = 1'b1;
              send(x);
            end
            while (queue.size() > 2) begin
              @(negedge hclk);
            end
          end
        end
        begin
          idle(int'($urandom_range(0, length)));
          if (reset_kind == 1) begin
            core_reset(uniform(1, 60) * CLK_PERIOD * 0.5);
          end else if (reset_kind == 2) begin
            @(negedge hclk);
            hreset_length = int'($urandom_range(1, 10));
            bus_resets++;
          end
        end
      join
      settle($sformatf("random round %0d", round));
    end
  endtask

  // SHORT RESETS
  // Resets of one or two cycles at every phase, with traffic running, keep
  // the windows in which a reset is seen late or not at all well covered.
  task automatic short_reset_case(int rounds);
    for (int round = 0; round < rounds; round++) begin
      fork
        begin
          for (int i = 0; i < 40; i++) begin
            transfer_t x;
            x = ($urandom_range(0, 1) == 1) ? write_word($urandom_range(0, 1) == 1 ? 4'h0 : 4'h4, $urandom) : random_transfer();
            send(x);
            while (queue.size() > 1) begin
              @(negedge hclk);
            end
          end
        end
        begin
          idle(int'($urandom_range(0, 30)));
          if ($urandom_range(0, 1) == 1) begin
            #(uniform(0, 2500) * 1.0e-3);
            core_reset(uniform(1, 2000) * 1.0e-3);
          end else begin
            @(negedge hclk);
            hreset_length = int'($urandom_range(1, 2));
            bus_resets++;
          end
        end
      join
      if (round % 10 == 9) begin
        settle($sformatf("short resets %0d", round));
      end
    end
    settle("short resets");
  endtask

  // RUN
  int rounds = 150;

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    hreset_length = 12;
    #(uniform(5, 40) * 1.0);
    rst_n = 1'b1;
    drain();
    settle("power-up");
    check(cfg_word_c == DEFAULT_WORD, "core does not hold the defaults after power-up");

    basic_access();
    error_responses_case();
    first_cycle_case();
    reset_after_write_case();
    idle_reset_case();
    random_case(rounds);
    short_reset_case(rounds * 2);

    check(first_cycle_transfers >= 2, "first-cycle transfers did not run");
    check(forwarded_reads >= 3, "reads behind writes did not run");

    $display("RESULT clk/hclk drift %0.2f ps a half period", hclk_drift * 1000.0);
    $display("RESULT captures: %0d sets, %0d status words", cfg_captures, status_captures);
    $display("RESULT resets: %0d core, %0d bus; %0d ERROR responses; %0d first-cycle transfers", core_resets, bus_resets, error_responses, first_cycle_transfers);
    $display("RESULT write to cfg_word_c: at most %0.2f ns (%0.1f hclk, %0.1f clk cycles)", cfg_latency_max, cfg_latency_max / HCLK_PERIOD, cfg_latency_max / CLK_PERIOD);
    $display("RESULT core status to STATUS: at most %0.2f ns (%0.1f hclk cycles)", status_latency_max, status_latency_max / HCLK_PERIOD);
    $display("RESULT rst_n rising to cfg_valid_c: at most %0.1f clk cycles", valid_cycles_max);
    $display("RESULT held word stable before capture: at least %0.3f ns (set), %0.3f ns (status)", cfg_margin_min, status_margin_min);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $fatal(1, "occ_cfg_tb failed");
    end
    $finish;
  end

endmodule
