// Unit testbench of the AHB-Lite registers and the configuration crossing.
`timescale 1ns / 1fs

module occ_cfg_tb;

  parameter real CLK_PERIOD = 0.89285;

  // LIMITS
  localparam real HCLK_PERIOD = 2.5;
  localparam real STATUS_LAG_LIMIT = 16.0 * HCLK_PERIOD;
  localparam int  VALID_CYCLES_LIMIT = 40;          // clk cycles from rst_n rising to cfg_valid_c
  localparam int  DEFAULTS_CYCLES_LIMIT = 100;      // hclk cycles from hresetn rising to the core
  localparam real QUIET_TIME = 80.0 * HCLK_PERIOD;  // far beyond any handshake in flight

  // REGISTER SET
  // Fields in the order in which the crossing carries them to the core
  typedef struct packed {
    logic        trust_enable;
    logic [12:0] trust_limit;
    logic [8:0]  height;
    logic [8:0]  width;
    logic [15:0] t_side;
    logic [15:0] t_match;
  } register_set_t;

  localparam register_set_t RESET_SET = '{
    trust_enable: 1'b0,
    trust_limit:  13'h1FFF,
    height:       9'd270,
    width:        9'd480,
    t_side:       16'h0200,
    t_match:      16'h0400
  };

  register_set_t default_set = RESET_SET;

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
  logic          cfg_send_h;
  logic          mark_clear_h;
  logic          mark_clear_c;
  logic          stall_clear_h;
  logic          stall_clear_c;
  logic          cfg_pending_h;
  logic          cfg_valid_c;
  logic [8:0]    status_word_h;
  logic [8:0]    status_word_c;
  register_set_t cfg_word_h;
  register_set_t cfg_word_c;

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
    .mark_clear  (mark_clear_h),
    .stall_clear (stall_clear_h),
    .cfg_pending (cfg_pending_h),
    .status_word (status_word_h)
  );

  occ_cfg_cdc u_cfg_cdc (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cfg_word_h    (cfg_word_h),
    .cfg_send_h    (cfg_send_h),
    .mark_clear_h  (mark_clear_h),
    .stall_clear_h (stall_clear_h),
    .cfg_pending_h (cfg_pending_h),
    .status_word_h (status_word_h),
    .clk           (clk),
    .rst           (core_rst),
    .cfg_word_c    (cfg_word_c),
    .cfg_valid_c   (cfg_valid_c),
    .mark_clear_c  (mark_clear_c),
    .stall_clear_c (stall_clear_c),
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
  // succession. MARK_ERROR and RESULT_STALL each fall on a clear from the
  // crossing, unless a mark error or a stall comes at the same edge, and on a
  // core reset, as in the core.
  real status_history_time[$];
  logic [8:0] status_history_value[$];
  int status_gap = 100;

  always @(posedge clk) begin
    if (core_rst) begin
      status_word_c <= '0;
      status_gap <= int'($urandom_range(20, 300));
    end else if (status_gap == 0) begin
      status_word_c[6:0] <= 7'($urandom);
      if ($urandom_range(0, 7) == 0) begin
        status_word_c[7] <= 1'b1;
      end else if (mark_clear_c) begin
        status_word_c[7] <= 1'b0;
      end
      if ($urandom_range(0, 7) == 0) begin
        status_word_c[8] <= 1'b1;
      end else if (stall_clear_c) begin
        status_word_c[8] <= 1'b0;
      end
      status_gap <= ($urandom_range(0, 5) == 0) ? int'($urandom_range(2, 30)) : int'($urandom_range(60, 400));
    end else begin
      if (mark_clear_c) begin
        status_word_c[7] <= 1'b0;
      end
      if (stall_clear_c) begin
        status_word_c[8] <= 1'b0;
      end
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
  real           snap_time;
  register_set_t snap_cfg_word_c;
  logic          snap_cfg_valid_c;
  register_set_t snap_model_word;
  logic          snap_written;

  // Register model
  register_set_t model_word = RESET_SET;
  logic          written = 1'b0;      // THRESH, FRAME_SIZE or TRUST written since hresetn
  real           written_time = 0.0;  // the last such write
  real           write_time[$];       // writes not yet delivered to the core

  assign hsel = address_phase.ours;
  assign htrans = address_phase.trans;
  assign haddr = address_phase.addr;
  assign hwrite = address_phase.write;
  assign hsize = address_phase.size;
  assign hwdata = (data_active & data_phase.write) ? data_phase.data : junk;
  assign hready = (data_active & ~data_phase.ours) ? (other_wait == 0) : hreadyout;

  function automatic logic invalid(transfer_t x);
    return (x.size != 3'd2) || (x.addr[1:0] != 2'd0);
  endfunction

  // Read value of THRESH, FRAME_SIZE or TRUST, built from the register table
  function automatic logic [31:0] register_value(logic [1:0] slot, register_set_t set);
    logic [31:0] value;
    value = '0;
    case (slot)
      2'd0: begin
        value[15:0] = set.t_match;
        value[31:16] = set.t_side;
      end
      2'd1: begin
        value[8:0] = set.width;
        value[24:16] = set.height;
      end
      2'd3: begin
        value[12:0] = set.trust_limit;
        value[16] = set.trust_enable;
      end
      default: ;
    endcase
    return value;
  endfunction

  // Fields in which two sets differ, named as in the register table
  function automatic string set_difference(register_set_t got, register_set_t expected);
    string text;
    text = "";
    if (got.t_match !== expected.t_match) text = {text, $sformatf(" T_MATCH %h not %h", got.t_match, expected.t_match)};
    if (got.t_side !== expected.t_side) text = {text, $sformatf(" T_SIDE %h not %h", got.t_side, expected.t_side)};
    if (got.width !== expected.width) text = {text, $sformatf(" WIDTH %0d not %0d", got.width, expected.width)};
    if (got.height !== expected.height) text = {text, $sformatf(" HEIGHT %0d not %0d", got.height, expected.height)};
    if (got.trust_limit !== expected.trust_limit) text = {text, $sformatf(" LIMIT %h not %h", got.trust_limit, expected.trust_limit)};
    if (got.trust_enable !== expected.trust_enable) text = {text, $sformatf(" ENABLE %b not %b", got.trust_enable, expected.trust_enable)};
    return text;
  endfunction

  function automatic bit status_recent(logic [8:0] value, real at);
    if (value == 9'd0 && at - last_hreset_time <= STATUS_LAG_LIMIT) begin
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
      case (x.addr[3:2])
        2'd0: begin
          model_word.t_match = x.data[15:0];
          model_word.t_side = x.data[31:16];
        end
        2'd1: begin
          model_word.width = x.data[8:0];
          model_word.height = x.data[24:16];
        end
        2'd3: begin
          model_word.trust_limit = x.data[12:0];
          model_word.trust_enable = x.data[16];
        end
        default: ;
      endcase
      if (x.addr[3:2] == 2'd2 && (x.data[8] || x.data[9])) begin
        clear_written(x.data);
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
    expected = register_value(x.addr[3:2], model_word);
    case (x.addr[3:2])
      2'd0: begin
        check(hrdata == expected, $sformatf("THRESH read %h, expected %h", hrdata, expected));
      end
      2'd1: begin
        check(hrdata == expected, $sformatf("FRAME_SIZE read %h, expected %h", hrdata, expected));
      end
      2'd3: begin
        check(hrdata == expected, $sformatf("TRUST read %h, expected %h", hrdata, expected));
      end
      default: begin
        check(hrdata[31:17] == '0 && hrdata[15:10] == '0 && hrdata[7] == 1'b0, $sformatf("STATUS unlisted bits set: %h", hrdata));
        check(status_recent({hrdata[9:8], hrdata[6:0]}, snap_time), $sformatf("STATUS read %h is not a core status of the last 16 hclk cycles", hrdata));
        if (x.expect_pending && written_time > last_hreset_time) begin
          forwarded_reads++;
          check(hrdata[16], "PENDING read 0 right behind a write");
        end
        if (x.expect_settled) begin
          check(!hrdata[16], "PENDING read 1 after a quiet period");
        end
        if (!hrdata[16] && snap_written && snap_cfg_valid_c) begin
          check(snap_cfg_word_c == snap_model_word, {"PENDING read 0 while the core holds", set_difference(snap_cfg_word_c, snap_model_word)});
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
      model_word = default_set;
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
    check(cfg_word_h == model_word, {"registers hold", set_difference(cfg_word_h, model_word)});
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
  bit  seen_words[register_set_t];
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

  // ACKNOWLEDGES
  // A sender drops its request when it sees the receiver disarmed, and that
  // must follow a capture of the word that it loaded. A disarm that the
  // sender's own reset caused and that arrives after its idle time would be
  // taken for an acknowledge without one. Disarms seen after a sender's reset
  // and before its first start are timed against that idle time.
  localparam int CFG_IDLE_CYCLES = 8;      // hclk sender, after hresetn
  localparam int STATUS_IDLE_CYCLES = 24;  // clk sender, after a core reset

  int   cfg_idle = CFG_IDLE_CYCLES;
  int   status_idle = STATUS_IDLE_CYCLES;
  int   cfg_acknowledges = 0;
  int   status_acknowledges = 0;
  int   cfg_late_disarms = 0;
  int   status_late_disarms = 0;
  real  cfg_disarm_cycles_max = 0.0;
  real  status_disarm_cycles_max = 0.0;
  real  defaults_cycles_max = 0.0;
  logic cfg_captured = 1'b0;          // since the sender's last start
  logic cfg_started = 1'b0;           // since the sender's last reset
  logic cfg_sender_reset = 1'b1;      // the sender took a reset at the last hclk edge
  logic cfg_armed_before = 1'b0;
  real  cfg_reset_end_time = 0.0;
  logic status_captured = 1'b0;
  logic status_started = 1'b0;
  logic status_sender_reset = 1'b1;
  logic status_armed_before = 1'b0;
  real  status_reset_end_time = 0.0;
  real  hresetn_rise_time = 0.0;
  logic defaults_wait = 1'b0;         // a set loaded since hresetn rose has not yet reached the core

  always @(posedge hclk) begin
    if (!hresetn) begin
      cfg_sender_reset = 1'b1;
      cfg_started = 1'b0;
    end else begin
      if (cfg_sender_reset) begin
        cfg_sender_reset = 1'b0;
        cfg_reset_end_time = $realtime;
      end
      if (cfg_armed_before && !u_cfg_cdc.cfg_armed_h && !cfg_started) begin
        cfg_late_disarms++;
        if (($realtime - cfg_reset_end_time) / HCLK_PERIOD > cfg_disarm_cycles_max) begin
          cfg_disarm_cycles_max = ($realtime - cfg_reset_end_time) / HCLK_PERIOD;
        end
      end
      if (u_cfg_cdc.cfg_request && !u_cfg_cdc.cfg_armed_h) begin
        cfg_acknowledges++;
        check(cfg_captured, "set request acknowledged without a capture (late disarm)");
      end
      if (u_cfg_cdc.cfg_start) begin
        cfg_captured = 1'b0;
        cfg_started = 1'b1;
      end
    end
    cfg_armed_before = u_cfg_cdc.cfg_armed_h;
  end

  always @(posedge clk) begin
    if (u_cfg_cdc.cfg_capture) begin
      cfg_captured = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      status_sender_reset = 1'b1;
      status_started = 1'b0;
    end else begin
      if (status_sender_reset) begin
        status_sender_reset = 1'b0;
        status_reset_end_time = $realtime;
      end
      if (status_armed_before && !u_cfg_cdc.status_armed_c && !status_started) begin
        status_late_disarms++;
        if (($realtime - status_reset_end_time) / CLK_PERIOD > status_disarm_cycles_max) begin
          status_disarm_cycles_max = ($realtime - status_reset_end_time) / CLK_PERIOD;
        end
      end
      if (u_cfg_cdc.status_request && !u_cfg_cdc.status_armed_c) begin
        status_acknowledges++;
        check(status_captured, "status request acknowledged without a capture (late disarm)");
      end
      if (u_cfg_cdc.status_start) begin
        status_captured = 1'b0;
        status_started = 1'b1;
      end
    end
    status_armed_before = u_cfg_cdc.status_armed_c;
  end

  always @(posedge hclk) begin
    if (u_cfg_cdc.status_capture) begin
      status_captured = 1'b1;
    end
  end

  // A bad input of the bench: +cfg_idle=N or +status_idle=N loads the
  // sender's idle counter in its first cycle after a reset, so that it waits N
  // of its own cycles. The RTL is left as it is.
  always @(negedge hclk) begin
    if (cfg_idle != CFG_IDLE_CYCLES && cfg_sender_reset && hresetn) begin
      force u_cfg_cdc.cfg_offline_count = 3'(cfg_idle - 1);
      release u_cfg_cdc.cfg_offline_count;
    end
  end

  always @(negedge clk) begin
    if (status_idle != STATUS_IDLE_CYCLES && status_sender_reset && !core_rst) begin
      force u_cfg_cdc.status_offline_count = 5'(status_idle - 1);
      release u_cfg_cdc.status_offline_count;
    end
  end

  // DEFAULTS AFTER HRESETN
  // Timed only while the core stays out of reset
  always @(posedge hresetn) begin
    hresetn_rise_time = $realtime;
    defaults_wait = rst_n && !core_rst;
  end

  always @(negedge hresetn or posedge core_rst or negedge rst_n) begin
    defaults_wait = 1'b0;
  end

  always @(posedge clk) begin
    real cycles;
    if (defaults_wait && u_cfg_cdc.cfg_capture && cfg_start_time > hresetn_rise_time) begin
      cycles = ($realtime - hresetn_rise_time) / HCLK_PERIOD;
      if (cycles > defaults_cycles_max) begin
        defaults_cycles_max = cycles;
      end
      check(cycles <= DEFAULTS_CYCLES_LIMIT, $sformatf("defaults reached the core %0.1f hclk cycles after hresetn", cycles));
      defaults_wait = 1'b0;
    end
  end

  // MARK_ERROR AND RESULT_STALL CLEARS
  // Each write of STATUS with bit 8 set asks for a clear of MARK_ERROR, and each with bit 9
  // set one of RESULT_STALL. Clears of one flag that wait together may reach the core as
  // one, and the two clears of one write, where both are required, reach it at the same
  // edge. The core must see no clear that was not asked for. For each flag:
  // - A clear written more than 3 hclk cycles and 1 clk cycle after the core took its
  //   first set must reach it within 8 hclk and 12 clk cycles of its data phase, unless a
  //   reset comes first. Before the first start after hresetn it rides the default set,
  //   which reaches the core within 11 hclk and 8 clk cycles of the first edge with
  //   hresetn high, whichever is later.
  // - One written earlier may also be dropped.
  // - One written while the core has no set, or overtaken by a core reset, may also
  //   come with the core's first set since the reset, before any vector can be taken,
  //   however late that is.
  // - One overtaken by hresetn may only come before the next start of a set.
  localparam real CLEAR_LIMIT = 8.0 * HCLK_PERIOD + 12.0 * CLK_PERIOD;
  localparam real CLEAR_AFTER_HRESETN = 12.0 * HCLK_PERIOD + 8.0 * CLK_PERIOD;   // from the rise, one edge before R
  localparam real CLEAR_KEPT_AFTER = 3.0 * HCLK_PERIOD + CLK_PERIOD;
  localparam int  CLEAR_REQUIRED = 0;
  localparam int  CLEAR_OPTIONAL = 1;
  localparam int  CLEAR_VOID = 2;
  localparam int  CLEAR_LOST = 3;
  localparam int  MARK = 0;           // flag f is cleared by STATUS bit 8 + f
  localparam int  STALL = 1;
  localparam int  FLAGS = 2;
  localparam string FLAG_NAMES[FLAGS] = '{"MARK_ERROR", "RESULT_STALL"};

  real clear_time[FLAGS][$];
  real clear_deadline[FLAGS][$];
  int  clear_kind[FLAGS][$];
  int  clear_write[FLAGS][$];        // the write that asked for it
  real valid_rise_time = 1.0e9;
  real clear_latency_max[FLAGS] = '{0.0, 0.0};
  int  clears_asked[FLAGS] = '{0, 0};
  int  clears_taken[FLAGS] = '{0, 0};
  int  clears_required[FLAGS] = '{0, 0};
  int  clears_void[FLAGS] = '{0, 0};
  int  clears_paired = 0;            // writes with both bits whose required clears reached the core
  int  status_writes = 0;
  logic [FLAGS-1:0] clear_c;

  assign clear_c = {stall_clear_c, mark_clear_c};

  always @(posedge cfg_valid_c) begin
    valid_rise_time = $realtime;
  end

  function automatic void clear_written(logic [31:0] data);
    status_writes++;
    for (int f = 0; f < FLAGS; f++) begin
      if (!data[8 + f]) begin
        continue;
      end
      clears_asked[f]++;
      clear_write[f].push_back(status_writes);
      clear_time[f].push_back($realtime);
      clear_deadline[f].push_back(cfg_started ? $realtime + CLEAR_LIMIT
                                              : ($realtime + CLEAR_LIMIT > hresetn_rise_time + CLEAR_AFTER_HRESETN
                                                 ? $realtime + CLEAR_LIMIT : hresetn_rise_time + CLEAR_AFTER_HRESETN));
      if (!cfg_valid_c || core_rst) begin
        clear_deadline[f][$] = $realtime + CLEAR_LIMIT;
        clear_kind[f].push_back(CLEAR_VOID);
        clears_void[f]++;
      end else if ($realtime - valid_rise_time > CLEAR_KEPT_AFTER) begin
        clear_kind[f].push_back(CLEAR_REQUIRED);
        clears_required[f]++;
      end else begin
        clear_kind[f].push_back(CLEAR_OPTIONAL);
      end
    end
  endfunction

  function automatic void forget_clear(int f, int i);
    clear_time[f].delete(i);
    clear_deadline[f].delete(i);
    clear_kind[f].delete(i);
    clear_write[f].delete(i);
  endfunction

  always @(posedge core_rst) begin
    for (int f = 0; f < FLAGS; f++) begin
      for (int i = 0; i < clear_kind[f].size(); i++) begin
        if (clear_kind[f][i] != CLEAR_LOST) begin
          clear_kind[f][i] = CLEAR_VOID;
        end
      end
    end
  end

  always @(negedge hresetn) begin
    for (int f = 0; f < FLAGS; f++) begin
      for (int i = 0; i < clear_kind[f].size(); i++) begin
        clear_kind[f][i] = CLEAR_LOST;
      end
    end
  end

  // Clears overtaken by hresetn expire at the first start after it.
  always @(posedge hclk) begin
    if (hresetn && u_cfg_cdc.cfg_start) begin
      for (int f = 0; f < FLAGS; f++) begin
        for (int i = clear_kind[f].size() - 1; i >= 0; i--) begin
          if (clear_kind[f][i] == CLEAR_LOST) begin
            forget_clear(f, i);
          end
        end
      end
    end
  end

  // A clear comes with a capture and carries the clears written before its set's start.
  // The first capture after a core reset ends the wait of every void clear.
  always @(posedge clk) begin
    bit first_set;
    int carried;
    int carried_writes[FLAGS][$];
    first_set = !cfg_valid_c;
    for (int f = 0; f < FLAGS; f++) begin
      carried_writes[f].delete();
      if (clear_c[f]) begin
        check(u_cfg_cdc.cfg_capture, $sformatf("clear of %s without a capture", FLAG_NAMES[f]));
        carried = 0;
        for (int i = clear_kind[f].size() - 1; i >= 0; i--) begin
          if (clear_time[f][i] < cfg_start_time) begin
            if (clear_kind[f][i] == CLEAR_REQUIRED && clear_deadline[f][i] - clear_time[f][i] <= CLEAR_LIMIT
                && $realtime - clear_time[f][i] > clear_latency_max[f]) begin
              clear_latency_max[f] = $realtime - clear_time[f][i];
            end
            carried++;
            if (clear_kind[f][i] == CLEAR_REQUIRED) begin
              carried_writes[f].push_back(clear_write[f][i]);
            end
            forget_clear(f, i);
          end
        end
        check(carried > 0, $sformatf("clear of %s reached the core with no write of STATUS bit %0d before its set",
                                     FLAG_NAMES[f], 8 + f));
        clears_taken[f]++;
      end
    end

    // A write with bits 8 and 9 set sends both clears in the same set. Only required clears
    // are paired, since one that may be dropped can seem carried by a later clear's set.
    for (int f = 0; f < FLAGS; f++) begin
      for (int k = 0; k < carried_writes[f].size(); k++) begin
        for (int i = 0; i < clear_write[1 - f].size(); i++) begin
          check(clear_write[1 - f][i] != carried_writes[f][k],
                $sformatf("clear of %s reached the core without the clear of %s of the same write", FLAG_NAMES[f],
                          FLAG_NAMES[1 - f]));
        end
        if (f == MARK) begin
          for (int j = 0; j < carried_writes[STALL].size(); j++) begin
            if (carried_writes[STALL][j] == carried_writes[MARK][k]) begin
              clears_paired++;
            end
          end
        end
      end
    end

    if (u_cfg_cdc.cfg_capture && first_set) begin
      for (int f = 0; f < FLAGS; f++) begin
        for (int i = 0; i < clear_kind[f].size(); i++) begin
          if (clear_kind[f][i] == CLEAR_VOID) begin
            clear_kind[f][i] = CLEAR_OPTIONAL;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int f = 0; f < FLAGS; f++) begin
      for (int i = clear_kind[f].size() - 1; i >= 0; i--) begin
        if ((clear_kind[f][i] == CLEAR_REQUIRED || clear_kind[f][i] == CLEAR_OPTIONAL) && $realtime > clear_deadline[f][i]) begin
          check(clear_kind[f][i] != CLEAR_REQUIRED, $sformatf("clear of %s written at %0.3f ns not taken by the core within %0.2f ns",
                                                              FLAG_NAMES[f], clear_time[f][i], clear_deadline[f][i] - clear_time[f][i]));
          forget_clear(f, i);
        end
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

  // Mostly plausible limits, now and then every bit set
  function automatic logic [31:0] random_trust();
    logic [31:0] value;
    value = $urandom;
    if ($urandom_range(0, 3) != 0) begin
      value[12:0] = 13'($urandom_range(0, 4096));
    end
    return value;
  endfunction

  // One of THRESH, FRAME_SIZE and TRUST with a value for it
  function automatic transfer_t random_set_write();
    transfer_t x;
    x = write_word(4'h0, $urandom);
    case ($urandom_range(0, 2))
      0: ;
      1: begin
        x.addr = 4'h4;
        x.data = random_frame_size();
      end
      default: begin
        x.addr = 4'hC;
        x.data = random_trust();
      end
    endcase
    return x;
  endfunction

  function automatic transfer_t random_transfer();
    int pick;
    transfer_t x;
    pick = int'($urandom_range(0, 99));
    x = make(1'b1, $urandom_range(0, 1) == 1 ? 2'b10 : 2'b11, 1'b0, 4'h0, 3'd2, $urandom);
    if (pick < 30) begin
      x = random_set_write();
      x.trans = $urandom_range(0, 1) == 1 ? 2'b10 : 2'b11;
    end else if (pick < 34) begin
      x.write = 1'b1;
      x.addr = 4'h8;
    end else if (pick < 60) begin
      x.addr = 4'($urandom_range(0, 3) * 4);
    end else if (pick < 70) begin
      x.write = 1'($urandom_range(0, 1));
      x.addr = 4'($urandom);
      x.size = 3'($urandom);
      if (!invalid(x)) begin
        x.addr[1:0] = 2'($urandom_range(1, 3));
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
    check(cfg_word_c == model_word, {where, ": core holds", set_difference(cfg_word_c, model_word)});
    check(status_word_h == status_word_c || status_history_time[$] > $realtime - STATUS_LAG_LIMIT, {where, ": STATUS not settled"});
    x = read_word(4'h8);
    x.expect_settled = 1'b1;
    send(x);
    send(read_word(4'h0));
    send(read_word(4'h4));
    send(read_word(4'hC));
    drain();
  endtask

  // DIRECTED CASES
  task automatic basic_access();
    transfer_t x;
    send(read_word(4'hC));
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

    // TRUST, with every unlisted bit written as 1 and a read right behind each write
    send(write_word(4'hC, 32'hffff_ffff));
    send(read_word(4'hC));
    x = read_word(4'h8);
    x.expect_pending = 1'b1;
    send(x);
    send(write_word(4'hC, 32'h0001_0155));
    x = read_word(4'h8);
    x.expect_pending = 1'b1;
    send(x);
    send(read_word(4'hC));
    settle("TRUST enabled");
    x = write_word(4'hC, 32'hfffe_e000);
    x.trans = 2'b11;
    send(x);
    send(read_word(4'hC));
    send(write_word(4'hC, 32'h0000_1fff));
    send(read_word(4'h0));
    send(read_word(4'hC));
    settle("TRUST cleared");
  endtask

  task automatic error_responses_case();
    logic [3:0] addresses[7] = '{4'h1, 4'h2, 4'h3, 4'h5, 4'hD, 4'hE, 4'hF};
    foreach (addresses[i]) begin
      send(make(1'b1, 2'b10, 1'b1, addresses[i], 3'd2, 32'h5a5a_5a5a));
      send(make(1'b1, 2'b10, 1'b0, addresses[i], 3'd2, 32'h0));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        send(make(1'b1, 2'b10, 1'b1, 4'h0, 3'(size), 32'h0bad_0bad));
        send(make(1'b1, 2'b11, 1'b1, 4'h4, 3'(size), 32'h0bad_0bad));
        send(make(1'b1, 2'b10, 1'b1, 4'hC, 3'(size), 32'h0bad_0bad));
        send(make(1'b1, 2'b10, 1'b0, 4'hC, 3'(size), 32'h0));
        send(read_word(4'h0));
        send(read_word(4'hC));
      end
    end
    send(make(1'b1, 2'b10, 1'b1, 4'hD, 3'd2, 32'h1));
    send(make(1'b1, 2'b10, 1'b1, 4'h0, 3'd1, 32'h2));
    send(write_word(4'h0, 32'h0042_0024));
    send(read_word(4'h0));
    send(make(1'b1, 2'b01, 1'b1, 4'h0, 3'd2, 32'h3));
    send(make(1'b1, 2'b00, 1'b1, 4'h4, 3'd2, 32'h4));
    send(make(1'b0, 2'b10, 1'b1, 4'h0, 3'd2, 32'h5));
    send(make(1'b1, 2'b01, 1'b1, 4'hC, 3'd2, 32'h1_0006));
    send(make(1'b0, 2'b10, 1'b1, 4'hC, 3'd2, 32'h1_0007));
    send(read_word(4'h0));
    send(read_word(4'hC));
    settle("error responses");
  endtask

  task automatic clear_case();
    transfer_t x;
    // A clear alone leaves PENDING at 0, and a write with bits 8 and 9 clear asks for nothing
    send(write_word(4'h8, 32'h0000_0100));
    x = read_word(4'h8);
    x.expect_settled = 1'b1;
    send(x);
    send(write_word(4'h8, 32'hffff_feff));
    settle("clear alone");
    send(write_word(4'h8, 32'h0000_0200));
    x = read_word(4'h8);
    x.expect_settled = 1'b1;
    send(x);
    send(write_word(4'h8, 32'h0000_0300));
    send(write_word(4'h8, 32'hffff_fcff));
    settle("clear of RESULT_STALL alone and of both flags");

    // a clear right behind a set write, and another while that set is in flight
    send(write_word(4'h0, $urandom));
    send(write_word(4'h8, 32'h0000_0100));
    x = read_word(4'h8);
    x.expect_pending = 1'b1;
    send(x);
    idle(3);
    send(write_word(4'h8, 32'hffff_ffff));
    settle("clear with a set in flight");

    // clears in the first hclk cycle after each reset, every other one of both flags
    for (int round = 0; round < 8; round++) begin
      @(negedge hclk);
      x = write_word(4'h8, (round % 4 < 2) ? 32'h0000_0300 : 32'h0000_0100);
      x.first_cycle = 1'b1;
      send(x);
      send(read_word(4'h8));
      if (round % 2 == 0) begin
        hreset_length = int'($urandom_range(1, 6));
        bus_resets++;
        drain();
      end else begin
        fork
          core_reset(uniform(1, 40) * CLK_PERIOD * 0.5);
          begin
            @(posedge rst_n);
            send(write_word(4'h8, (round % 4 < 2) ? 32'h0000_0100 : 32'h0000_0300));
          end
        join
        drain();
      end
      settle("clear after a reset");
    end

    // a clear in the middle of a long core reset, after the set has been sent again
    for (int round = 0; round < 4; round++) begin
      fork
        core_reset(200.0 * CLK_PERIOD);
        begin
          #(uniform(20, 150) * CLK_PERIOD);
          send(write_word(4'h8, (round % 2 == 0) ? 32'h0000_0300 : 32'h0000_0100));
        end
      join
      drain();
      settle("clear in a long core reset");
    end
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
    check(register_value(2'd0, model_word) == 32'h7777_1111, "first-cycle write was not served");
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
      x = random_set_write();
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
      send(write_word(4'hC, random_trust()));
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
            x = ($urandom_range(0, 1) == 1) ? random_set_write() : random_transfer();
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
    logic [12:0] trust_limit;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("cfg_idle=%d", cfg_idle));
    void'($value$plusargs("status_idle=%d", status_idle));
    if ($value$plusargs("default_trust_limit=%h", trust_limit)) begin
      default_set.trust_limit = trust_limit;
    end
    if (cfg_idle < 1 || cfg_idle > CFG_IDLE_CYCLES || status_idle < 1 || status_idle > STATUS_IDLE_CYCLES) begin
      $fatal(1, "an idle time can only be shortened, to 1 cycle at least");
    end
    hreset_length = 12;
    #(uniform(5, 40) * 1.0);
    rst_n = 1'b1;
    drain();
    settle("power-up");
    check(cfg_word_c == default_set, {"core does not hold the defaults after power-up:", set_difference(cfg_word_c, default_set)});

    basic_access();
    error_responses_case();
    clear_case();
    first_cycle_case();
    reset_after_write_case();
    idle_reset_case();
    random_case(rounds);
    short_reset_case(rounds * 2);

    check(first_cycle_transfers >= 2, "first-cycle transfers did not run");
    check(forwarded_reads >= 3, "reads behind writes did not run");
    for (int f = 0; f < FLAGS; f++) begin
      check(clears_required[f] > 0 && clears_void[f] > 0 && clears_taken[f] > 0,
            $sformatf("clears of %s of each kind did not run", FLAG_NAMES[f]));
    end
    check(clears_paired > 0, "no write cleared both flags");

    $display("RESULT clk/hclk drift %0.2f ps a half period", hclk_drift * 1000.0);
    $display("RESULT captures: %0d sets, %0d status words", cfg_captures, status_captures);
    $display("RESULT resets: %0d core, %0d bus; %0d ERROR responses; %0d first-cycle transfers", core_resets, bus_resets, error_responses, first_cycle_transfers);
    $display("RESULT write to cfg_word_c: at most %0.2f ns (%0.1f hclk, %0.1f clk cycles)", cfg_latency_max, cfg_latency_max / HCLK_PERIOD, cfg_latency_max / CLK_PERIOD);
    $display("RESULT core status to STATUS: at most %0.2f ns (%0.1f hclk cycles)", status_latency_max, status_latency_max / HCLK_PERIOD);
    $display("RESULT rst_n rising to cfg_valid_c: at most %0.1f clk cycles", valid_cycles_max);
    $display("RESULT hresetn rising to the core holding a new set: at most %0.1f hclk cycles", defaults_cycles_max);
    $display("RESULT held word stable before capture: at least %0.3f ns (set), %0.3f ns (status)", cfg_margin_min, status_margin_min);
    $display("RESULT acknowledges after a capture: %0d sets, %0d status words", cfg_acknowledges, status_acknowledges);
    $display("RESULT disarms seen by a sender after its reset, before its first start: %0d on hclk, latest %0.1f cycles after the reset (idle %0d); %0d on clk, latest %0.1f cycles (idle %0d)",
             cfg_late_disarms, cfg_disarm_cycles_max, cfg_idle, status_late_disarms, status_disarm_cycles_max, status_idle);
    $display("FIGURE clk_period_ns %0.5f", CLK_PERIOD);
    $display("FIGURE write_to_core_ns %0.2f", cfg_latency_max);
    $display("FIGURE status_to_hclk_cycles %0.2f", status_latency_max / HCLK_PERIOD);
    $display("FIGURE set_disarm_hclk_cycles %0.1f", cfg_disarm_cycles_max);
    $display("FIGURE status_disarm_clk_cycles %0.1f", status_disarm_cycles_max);
    $display("RESULT clears of MARK_ERROR: %0d asked, %0d reached the core, %0d written with the core in reset", clears_asked[MARK], clears_taken[MARK], clears_void[MARK]);
    $display("RESULT clears of RESULT_STALL: %0d asked, %0d reached the core, %0d written with the core in reset; %0d writes of both bits reached the core",
             clears_asked[STALL], clears_taken[STALL], clears_void[STALL], clears_paired);
    $display("FIGURE clear_to_core_ns %0.2f", clear_latency_max[MARK]);
    $display("FIGURE stall_clear_to_core_ns %0.2f", clear_latency_max[STALL]);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $fatal(1, "occ_cfg_tb failed");
    end
    $finish;
  end

endmodule
