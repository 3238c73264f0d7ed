// ============================================================================
// scd_tb.sv: self-checking testbench of the scene-cut detector
// ============================================================================
module scd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // register indices
  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CTRL     = 8'h01;
  localparam logic [7:0] REG_GEOMETRY = 8'h02;
  localparam logic [7:0] REG_CUT      = 8'h03;
  localparam logic [7:0] REG_FADE     = 8'h04;
  localparam logic [7:0] REG_FADE_TOL = 8'h05;
  localparam logic [7:0] REG_FLASH    = 8'h06;
  localparam logic [7:0] REG_STATUS   = 8'h08;
  localparam logic [7:0] REG_COUNTER  = 8'h09;
  localparam logic [7:0] REG_FEATURES = 8'h11;
  localparam logic [7:0] REG_COUNTS   = 8'h12;
  localparam logic [7:0] REG_CLEAR    = 8'h1F;

  localparam logic [31:0] ID_VALUE    = 32'h5CD0_0100;

  // stimulus timing
  localparam int  MIN_VBLANK     = 4096;
  localparam int  BUSY_GAP       = 100;
  localparam int  SHORT_LINES    = 6;
  localparam int  ABORT_IDLE     = 74;
  localparam int  CORE_RESET_LEN = 48;
  localparam int  REG_RESET_LEN  = 8;
  localparam real REG_PERIOD_NS  = 10.0;
  localparam real REG_PHASE_NS   = 3.217;
  localparam real RESET_PHASE    = 0.37;

  // ports leave reset 3 or 4 edges after the reset port changes
  localparam int  RESET_LATENCY  = 4;

  // cfg_ack follows the edge that takes or releases a request within this many edges
  localparam int  ACK_EDGES      = 6;

  // A read returns the core as it stands after the third clk edge that follows
  // the reg_clk edge taking the request: two edges through the xreq
  // synchronizer, and one that raises the core's access, whose cycle it reads.
  localparam int  READ_EDGES     = 3;

  // time-outs
  localparam int  REG_TIMEOUT    = 300;
  localparam int  IDLE_TIMEOUT   = 20000;
  localparam int  PACKET_TIMEOUT = 80000;
  localparam int  MAX_ERRORS     = 20;

  // scenario sizes
  localparam int  MAX_RECORDS    = 96;
  localparam int  MAX_PACKETS    = 48;
  localparam int  MAX_JOBS       = 96;
  localparam int  FIELDS         = 17;
  localparam int  BEATS          = 17;

  // frame record fields
  localparam int  F_CUR          = 0;
  localparam int  F_PREV         = 7;
  localparam int  F_ME_BASE      = 14;
  localparam int  F_ME_MODE      = 15;
  localparam int  F_KIND         = 16;

  localparam int  KIND_NORMAL     = 0;
  localparam int  KIND_BUSY       = 1;
  localparam int  KIND_MALFORMED  = 2;
  localparam int  KIND_RESET      = 3;
  localparam int  KIND_SOF_MARKS  = 4;
  localparam int  KIND_SOF_NO_SOL = 5;
  localparam int  KIND_SOF_EOL    = 6;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic        clk;
  logic        reg_clk;
  logic        drive_clk;
  logic        reg_drive_clk;
  logic        rst_n;
  logic        reg_rst_n;

  logic        px_valid;
  logic        px_sof;
  logic        px_eof;
  logic        px_sol;
  logic        px_eol;
  logic [39:0] px_cur;
  logic [39:0] px_prev;

  logic        me_valid;
  logic        me_ready;
  logic        me_sof;
  logic [15:0] me_data;

  logic        res_valid;
  logic        res_ready;
  logic        res_first;
  logic        res_last;
  logic [63:0] res_data;

  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scd dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .px_valid  (px_valid),
    .px_sof    (px_sof),
    .px_eof    (px_eof),
    .px_sol    (px_sol),
    .px_eol    (px_eol),
    .px_cur    (px_cur),
    .px_prev   (px_prev),
    .me_valid  (me_valid),
    .me_ready  (me_ready),
    .me_sof    (me_sof),
    .me_data   (me_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_first (res_first),
    .res_last  (res_last),
    .res_data  (res_data),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run control
  string  test_name;
  string  follow_on;
  string  scenario_path;
  string  expected_path;
  int     seed;
  real    period_ns;
  longint cycle;
  longint reg_cycle;
  longint watchdog_cycles;
  int     errors;
  int     check_failures;

  // check enables, one for each rule
  bit     chk_res_hold;
  bit     chk_res_marks;
  bit     chk_res_idle;
  bit     chk_core_reset_ports;
  bit     chk_reg_reset_ports;
  bit     chk_cfg_order;
  bit     chk_cfg_rdata;
  bit     chk_no_x;
  bit     chk_cfg_latency;
  bit     core_armed;
  bit     reg_armed;

  // stimulus options
  int     px_gap_pct;
  int     me_gap_pct;
  int     res_stall_pct;
  bit     noise;
  bit     background_reads;
  bit     sweep_reg_resets;

  // scenario records
  byte    rec_tag   [MAX_RECORDS];
  int     rec_value [MAX_RECORDS][FIELDS];
  string  rec_word  [MAX_RECORDS];
  int     rec_line  [MAX_RECORDS];
  int     rec_count;
  string  tokens    [$];

  // expected results
  logic [63:0] exp_packet [MAX_PACKETS][BEATS];
  longint      exp_counter [6];
  bit          exp_known   [6];
  int          exp_count;
  bit          exp_has_counts;
  logic [31:0] end_counter [8];

  // register shadow of the bench's own writes
  logic [31:0] shadow [8];
  int          lines;

  // frame and packet accounting
  int     frame_rec;
  int     frame_index;
  bit     last_frame_packet;
  longint last_eof_cycle;
  bit     have_eof;
  bit     px_busy;
  bit     px_started;
  bit     frame_packet;
  bit     frame_accepted;
  bit     preamble_frame;
  bit     preamble_stop;
  bit     cut_by_reset;
  bit     sof_seen [MAX_RECORDS];
  longint beats_accepted;
  longint sof_cycle;
  longint abort_cycle;
  bit     abort_gap_next;
  longint status_take_cycle;
  longint exp_pixels;
  longint exp_active;
  bit     active_known;
  int     sent_due;
  int     pkt_received;
  bit     hold_open;
  int     hold_remaining;
  int     hold_held;
  bit     res_hold;
  bit     rx_ignore;
  int     rx_beat;
  int     mark_beat;
  logic [63:0] rx_word   [BEATS];
  logic [63:0] last_word [BEATS];
  bit     have_last_packet;

  // bench directives
  bit     writes_during_frame;
  bit     pending_read_next;
  bit     stray_in_reset_next;
  bit     both_resets_next;
  bit     scan_reset_next;
  bit     stray_done_for_next;

  // core reset bookkeeping
  int     core_epoch;
  bit     sweep_done;
  bit     background_stop;

  // match-error jobs
  int     job_base   [MAX_JOBS];
  int     job_beats  [MAX_JOBS];
  int     job_frame  [MAX_JOBS];
  int     job_epoch  [MAX_JOBS];
  bit     job_wait   [MAX_JOBS];
  bit     job_done   [MAX_JOBS];
  int     job_head;
  int     job_tail;

  // register port
  bit     reg_lock;
  int     reg_resets;
  longint reg_req_cycle;
  longint core_release_cycle;
  longint reg_release_cycle;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  task automatic finish_run();
    int total;
    total = errors + check_failures;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d assertion failures", errors, check_failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check_failed(string rule, string message);
    check_failures++;
    $display("ERROR cycle %0d: rule %s: %s", cycle, rule, message);
  endfunction

  // stop early once the log says enough
  always @(posedge drive_clk) begin
    if (errors + check_failures >= MAX_ERRORS) begin
      $display("stopping after %0d failures", errors + check_failures);
      finish_run();
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Inputs change on drive_clk, a quarter period after the rising edge, and
  // outputs are sampled on the falling edge, so the bench never races the
  // design on the active edge whatever the simulator's order of processes.
  task automatic run_clk();
    clk       = 1'b0;
    drive_clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 4.0);
      drive_clk = 1'b1;
      #(period_ns / 4.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      drive_clk = 1'b0;
      #(period_ns / 4.0);
    end
  endtask

  // odd phase, so that the two clocks never share an edge
  task automatic run_reg_clk();
    reg_clk       = 1'b0;
    reg_drive_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      reg_cycle = reg_cycle + 1;
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 4.0);
      reg_drive_clk = 1'b1;
      #(REG_PERIOD_NS / 4.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 4.0);
      reg_drive_clk = 1'b0;
      #(REG_PERIOD_NS / 4.0);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge drive_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge drive_clk);
  endtask

  // ==========================================================================
  // Test scenes
  // ==========================================================================
  function automatic int unsigned texture(int unsigned x, int unsigned line_term);
    int unsigned h;
    h = x * 32'h9E37_79B1 + line_term;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return (h >> 8) & 32'd1023;
  endfunction

  function automatic int unsigned line_term(int rec, int base, int y);
    return (y * 32'h85EB_CA77) + (rec_value[rec][base] * 32'hC2B2_AE3D);
  endfunction

  function automatic bit in_bar(int rec, int base, int y, int height);
    int bar_lines;
    bar_lines = rec_value[rec][base + 5];
    return (y < bar_lines) || (y >= height - bar_lines);
  endfunction

  function automatic logic [9:0] luma(int rec, int base, int unsigned x, int unsigned term, bit bar);
    longint value;
    if (bar) begin
      return 10'(rec_value[rec][base + 6]);
    end
    value = longint'(texture(x, term)) * rec_value[rec][base + 2];
    value = rec_value[rec][base + 1] + (value >>> 10);
    value = ((value * rec_value[rec][base + 3]) >>> 12) + rec_value[rec][base + 4];
    if (value < 0) begin
      value = 0;
    end
    if (value > 1023) begin
      value = 1023;
    end
    return 10'(value);
  endfunction

  function automatic logic [15:0] match_error(int base, int index);
    return 16'((base + ((index * 37) % 64)) % 65536);
  endfunction

  // ==========================================================================
  // Register helpers
  // ==========================================================================
  function automatic logic [31:0] reset_value(logic [7:0] index);
    case (index)
      REG_ID:       return ID_VALUE;
      REG_CTRL:     return 32'h0000_0001;
      REG_GEOMETRY: return 32'h0000_0066;
      REG_CUT:      return 32'h0100_4000;
      REG_FADE:     return 32'h0040_A480;
      REG_FADE_TOL: return 32'h1000_019A;
      REG_FLASH:    return 32'h0222_0400;
      default:      return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(logic [7:0] index);
    case (index)
      REG_CTRL:     return 32'h0000_0001;
      REG_GEOMETRY: return 32'h0000_0077;
      REG_CUT:      return 32'hFFFF_FFFF;
      REG_FADE:     return 32'h3FFF_FFFF;
      REG_FADE_TOL: return 32'hFFFF_FFFF;
      REG_FLASH:    return 32'h07FF_FFFF;
      default:      return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit read_only(logic [7:0] index);
    return index == REG_ID || (index >= REG_STATUS && index <= REG_COUNTS);
  endfunction

  function automatic bit geometry_legal(logic [31:0] geometry);
    int bw_log2;
    int bh_log2;
    bw_log2 = int'(geometry[2:0]);
    bh_log2 = int'(geometry[6:4]);
    return bw_log2 >= 4 && bw_log2 <= 7 && bh_log2 >= 3 && bh_log2 <= 7 && bw_log2 + bh_log2 >= 7;
  endfunction

  function automatic void reset_shadow();
    for (int i = 1; i < 7; i++) begin
      shadow[i] = reset_value(8'(i));
    end
  endfunction

  // ==========================================================================
  // Register port master
  // ==========================================================================
  task automatic idle_cfg();
    cfg_req   <= 1'b0;
    cfg_we    <= noise ? 1'($urandom) : 1'b0;
    cfg_addr  <= noise ? 8'($urandom) : 8'h00;
    cfg_wdata <= noise ? $urandom : 32'h0;
  endtask

  // Four-phase transfer; gives up without an error when a register reset cuts it.
  task automatic reg_access(input bit write, input logic [7:0] index, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int resets;
    done   = 1'b0;
    rdata  = 32'h0;
    resets = reg_resets;
    while (reg_lock) begin
      @(posedge reg_drive_clk);
    end
    reg_lock = 1'b1;
    @(posedge reg_drive_clk);
    while (!reg_rst_n) begin
      @(posedge reg_drive_clk);
    end
    if (resets == reg_resets) begin
      transfer(write, index, wdata, rdata, done);
    end
    reg_lock = 1'b0;
  endtask

  task automatic transfer(input bit write, input logic [7:0] index, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit done);
    int waited;
    bit acked;
    bit released;
    int epoch;
    bit quiet;
    done  = 1'b0;
    rdata = 32'h0;
    epoch = core_epoch;
    quiet = rst_n && cycle > core_release_cycle + 20 && reg_cycle > reg_release_cycle + 4;
    cfg_req       <= 1'b1;
    cfg_we        <= write;
    cfg_addr      <= index;
    cfg_wdata     <= wdata;
    reg_req_cycle  = reg_cycle;

    // acknowledge
    waited = 0;
    acked  = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (reg_rst_n && cfg_ack) begin
        acked = 1'b1;
        rdata = cfg_rdata;
      end
      @(posedge reg_drive_clk);
    end while (reg_rst_n && !acked && waited < REG_TIMEOUT);

    // The request is taken at the first edge, and the falling edges count from the
    // drive point, so the acknowledge is due by falling edge ACK_EDGES + 2.
    quiet = quiet && rst_n && epoch == core_epoch;
    if (chk_cfg_latency && quiet && acked && waited > ACK_EDGES + 2) begin
      error($sformatf("cfg_ack rose %0d reg_clk edges after the request was taken", waited - 2));
    end

    // release
    if (reg_rst_n && acked) begin
      idle_cfg();
      waited   = 0;
      released = 1'b0;
      do begin
        @(negedge reg_clk);
        waited++;
        released = !cfg_ack;
        @(posedge reg_drive_clk);
      end while (reg_rst_n && !released && waited < REG_TIMEOUT);
      done = reg_rst_n && released;
      quiet = quiet && rst_n && epoch == core_epoch;
      if (chk_cfg_latency && quiet && released && waited > ACK_EDGES + 1) begin
        error($sformatf("cfg_ack fell %0d reg_clk edges after cfg_req was sampled low", waited - 1));
      end
    end
    if (!done && reg_rst_n) begin
      error($sformatf("register %s of 0x%02h: no four-phase completion within %0d reg_clk cycles",
                      write ? "write" : "read", index, REG_TIMEOUT));
      idle_cfg();
    end
  endtask

  task automatic reg_write(logic [7:0] index, logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    reg_access(1'b1, index, data, rdata, done);
    if (done && index < 8) begin
      shadow[index[2:0]] = data & write_mask(index);
    end
  endtask

  task automatic reg_read(logic [7:0] index, output logic [31:0] data);
    bit done;
    reg_access(1'b0, index, 32'h0, data, done);
  endtask

  task automatic expect_read(logic [7:0] index, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(index, data);
    if (data !== expected) begin
      error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, index, data, expected));
    end
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
    end while (status[0] && cycle < start + IDLE_TIMEOUT);
    if (status[0]) begin
      error($sformatf("%s: STATUS.busy still set %0d cycles on", what, IDLE_TIMEOUT));
    end
  endtask

  // STATUS as the core stands ABORT_IDLE cycles after an aborting beat sampled
  // at edge abort_at, when a px_sof beat can be accepted again. The request is
  // raised after the reg_clk edge ahead of the one that is to take it.
  task automatic check_abort_idle(longint abort_at);
    logic [31:0] status;
    longint      target;
    longint      last_edge;
    longint      reg_edges;
    longint      sampled;
    bit          done;
    target = abort_at + ABORT_IDLE;
    while (reg_lock) begin
      @(posedge reg_drive_clk);
    end
    reg_lock = 1'b1;
    @(posedge reg_clk);
    last_edge = cycle;
    do begin
      @(posedge reg_clk);
      reg_edges = cycle - last_edge;
      last_edge = cycle;
    end while (last_edge + reg_edges < target - READ_EDGES);
    @(posedge reg_drive_clk);
    fork
      begin
        @(posedge reg_clk);
        status_take_cycle = cycle;
      end
    join_none
    transfer(1'b0, REG_STATUS, 32'h0, status, done);
    reg_lock = 1'b0;
    sampled  = status_take_cycle + READ_EDGES;
    if (sampled != target) begin
      error($sformatf("STATUS read after the aborting beat of cycle %0d sampled cycle %0d, not %0d",
                      abort_at, sampled, target));
    end else if (done && status[0]) begin
      error($sformatf("STATUS 0x%08h: busy %0d cycles after the aborting beat of cycle %0d",
                      status, ABORT_IDLE, abort_at));
    end else if (done) begin
      $display("cycle %0d: STATUS 0x%08h, idle %0d cycles after the aborting beat of cycle %0d",
               cycle, status, ABORT_IDLE, abort_at);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // register access taken across a core reset
  task automatic pending_read();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id !== ID_VALUE) begin
      error($sformatf("read taken across a core reset returns 0x%08h", id));
    end
  endtask

  // bench state follows the core reset
  task automatic assert_core_reset();
    rst_n = 1'b0;
    idle_px();
    core_epoch++;
    job_head  = job_tail;
    have_eof  = 1'b0;
    hold_open = 1'b0;
    hold_held = 0;
    last_frame_packet = 1'b0;
    abort_gap_next    = 1'b0;
    exp_pixels   = 0;
    exp_active   = 0;
    active_known = 1'b1;
    reset_shadow();
    if (pending_read_next) begin
      pending_read_next = 1'b0;
      fork
        pending_read();
      join_none
    end
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    reg_resets++;
    cfg_req  <= 1'b0;
  endtask

  // Resets change at RESET_PHASE of a cycle, between the drive point and the
  // sampling edge. A reset of len cycles is sampled low by len rising edges.
  task automatic hold_core_reset(int len);
    repeat (len) @(posedge clk);
    #(period_ns * RESET_PHASE);
    rst_n    = 1'b1;
    res_hold = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic hold_reg_reset(int len);
    repeat (len) @(posedge reg_clk);
    #(REG_PERIOD_NS * RESET_PHASE);
    reg_rst_n = 1'b1;
    reg_release_cycle = reg_cycle;
  endtask

  // The stray frame is offered once the port is in reset, so that its me_sof
  // beat is held across the release.
  task automatic core_reset_pulse(int len, bit with_stray, int stray_base);
    @(posedge clk);
    #(period_ns * RESET_PHASE);
    assert_core_reset();
    if (with_stray) begin
      repeat (2 * RESET_LATENCY) @(posedge clk);
      push_job(stray_base, 10, -1, 1'b0);
      hold_core_reset(len - 2 * RESET_LATENCY);
    end else begin
      hold_core_reset(len);
    end
  endtask

  // Called on a reg_clk rising edge or on the drive point just after one.
  task automatic reg_reset_pulse(int len);
    #((reg_drive_clk ? RESET_PHASE - 0.25 : RESET_PHASE) * REG_PERIOD_NS);
    assert_reg_reset();
    hold_reg_reset(len);
  endtask

  // Both resets from the same instant, each at its minimum length.
  task automatic both_resets_pulse();
    @(posedge clk);
    #(period_ns * RESET_PHASE);
    assert_core_reset();
    assert_reg_reset();
    fork
      hold_core_reset(CORE_RESET_LEN);
      hold_reg_reset(REG_RESET_LEN);
    join
  endtask

  // ==========================================================================
  // Match-error estimator
  // ==========================================================================
  function automatic void push_job(int base, int beats, int frame, bit after_sof);
    if (job_tail >= MAX_JOBS) begin
      error("match-error job table full");
      return;
    end
    job_base[job_tail]  = base;
    job_beats[job_tail] = beats;
    job_frame[job_tail] = frame;
    job_epoch[job_tail] = core_epoch;
    job_wait[job_tail]  = after_sof;
    job_done[job_tail]  = 1'b0;
    job_tail++;
  endfunction

  task automatic idle_me();
    me_valid <= 1'b0;
    me_sof   <= noise ? 1'($urandom) : 1'b0;
    me_data  <= noise ? 16'($urandom) : 16'h0;
  endtask

  // Jobs run in order; a job's frame beats start after its px_sof beat.
  task automatic run_estimator();
    int job;
    bit taken;
    forever begin
      while (job_head >= job_tail) begin
        @(posedge drive_clk);
      end
      job = job_head;
      if (job_wait[job]) begin
        while (!sof_seen[job_frame[job]] && job_epoch[job] == core_epoch) begin
          @(posedge drive_clk);
        end
      end
      for (int k = 0; k < job_beats[job] && job_epoch[job] == core_epoch; k++) begin
        while (me_gap_pct > 0 && $urandom_range(99) < me_gap_pct && job_epoch[job] == core_epoch) begin
          idle_me();
          @(posedge drive_clk);
        end
        if (job_epoch[job] == core_epoch) begin
          me_valid <= 1'b1;
          me_sof   <= k == 0;
          me_data  <= match_error(job_base[job], k);
          do begin
            @(negedge clk);
            taken = me_ready;
            @(posedge drive_clk);
          end while (!taken && job_epoch[job] == core_epoch);
        end
      end
      idle_me();
      job_done[job] = 1'b1;
      if (job_epoch[job] == core_epoch) begin
        job_head = job + 1;
      end
    end
  endtask

  // ==========================================================================
  // Pixel source
  // ==========================================================================
  task automatic idle_px();
    px_valid <= 1'b0;
    px_sof   <= noise ? 1'($urandom) : 1'b0;
    px_eof   <= noise ? 1'($urandom) : 1'b0;
    px_sol   <= noise ? 1'($urandom) : 1'b0;
    px_eol   <= noise ? 1'($urandom) : 1'b0;
    px_cur   <= noise ? {8'($urandom), $urandom} : 40'h0;
    px_prev  <= noise ? {8'($urandom), $urandom} : 40'h0;
  endtask

  function automatic bit sof_abort(int kind);
    return kind >= KIND_SOF_MARKS && kind <= KIND_SOF_EOL;
  endfunction

  // A frame aborted on its px_sof beat starts so that a reg_clk edge falls
  // ABORT_IDLE - READ_EDGES cycles after that beat, to take the STATUS read.
  task automatic align_abort_beat();
    longint last_edge;
    longint reg_edges;
    longint drive;
    @(posedge reg_clk);
    last_edge = cycle;
    @(posedge reg_clk);
    reg_edges = cycle - last_edge;
    last_edge = cycle;

    // a beat driven in cycle d is sampled at edge d + 1
    drive = cycle + 1;
    while ((drive + 1 + ABORT_IDLE - READ_EDGES - last_edge) % reg_edges != 0) begin
      drive++;
    end
    wait_until_cycle(drive);
  endtask

  // Sends the frame of record frame_rec. Kind 3 ends in a core reset at the
  // middle of block row 5; a frame dropped at px_sof is sent short. Kinds 4
  // to 6 break a line rule on the px_sof beat: kind 4 is one beat with every
  // mark, kind 5 lacks its px_sol and kind 6 has px_eol, and both of these
  // go on as a short frame.
  task automatic send_frame(bit short_frame, longint cut_at);
    int          rec;
    int          frame;
    int          kind;
    int          epoch;
    int          bw;
    int          bh;
    int          line_beats;
    int          height;
    int          beats;
    int          cut_line;
    int          cut_beat;
    bit          stop;
    int unsigned cur_term;
    int unsigned prev_term;
    bit          cur_bar;
    bit          prev_bar;
    logic [39:0] cur_word;
    logic [39:0] prev_word;

    bit          packet;
    bit          preamble;
    bit          accepted;
    rec        = frame_rec;
    frame      = frame_index;
    packet     = frame_packet;
    accepted   = frame_accepted;
    preamble   = preamble_frame;
    px_started = 1'b1;
    kind       = rec_value[rec][F_KIND];
    epoch      = core_epoch;
    bw         = geometry_legal(shadow[2]) ? 1 << shadow[2][2:0] : 16;
    bh         = geometry_legal(shadow[2]) ? 1 << shadow[2][6:4] : 8;
    line_beats = 15 * bw;
    height     = kind == KIND_SOF_MARKS ? 1 : short_frame ? SHORT_LINES : lines;
    cut_line   = kind == KIND_RESET ? 5 * bh + bh / 2 : -1;
    cut_beat   = line_beats / 2;
    stop       = 1'b0;

    for (int y = 0; y < height && !stop; y++) begin
      beats     = kind == KIND_SOF_MARKS ? 1 : (kind == KIND_MALFORMED && y == 3) ? line_beats - 1 : line_beats;
      cur_term  = line_term(rec, F_CUR, y);
      prev_term = line_term(rec, F_PREV, y);
      cur_bar   = in_bar(rec, F_CUR, y, height);
      prev_bar  = in_bar(rec, F_PREV, y, height);
      for (int b = 0; b < beats && !stop; b++) begin

        // gaps
        while (px_gap_pct > 0 && $urandom_range(99) < px_gap_pct) begin
          idle_px();
          @(posedge drive_clk);
        end
        if (core_epoch != epoch) begin
          stop = 1'b1;
          break;
        end

        // beat
        for (int lane = 0; lane < 4; lane++) begin
          cur_word[10*lane +: 10]  = luma(rec, F_CUR, 4 * b + lane, cur_term, cur_bar);
          prev_word[10*lane +: 10] = luma(rec, F_PREV, 4 * b + lane, prev_term, prev_bar);
        end
        px_valid <= 1'b1;
        px_sof   <= y == 0 && b == 0;
        px_sol   <= b == 0 && !(kind == KIND_SOF_NO_SOL && y == 0);
        px_eol   <= b == beats - 1 || (kind == KIND_SOF_EOL && y == 0 && b == 0);
        px_eof   <= y == height - 1 && b == beats - 1;
        px_cur   <= cur_word;
        px_prev  <= prev_word;

        // reset in mid-traffic, while this beat is on the port
        if (y == cut_line && b == cut_beat) begin
          cut_by_reset = 1'b1;
          core_reset_pulse(CORE_RESET_LEN, 1'b0, 0);
          stop = 1'b1;
        end else begin
          @(posedge drive_clk);
          beats_accepted++;
          if (y == 0 && b == 0) begin
            sof_seen[frame] = 1'b1;
            sof_cycle       = cycle;
          end
          if (accepted && sof_abort(kind) && y == 0 && b == 0) begin
            abort_cycle = cycle;
            fork
              check_abort_idle(cycle);
            join_none
          end
          if (kind == KIND_MALFORMED && y == 3 && b == beats - 1) begin
            abort_cycle = cycle;
          end
          if (core_epoch != epoch || (cut_at > 0 && cycle >= cut_at)) begin
            stop = 1'b1;
          end
        end
      end
    end
    idle_px();
    if (!stop && !preamble) begin
      last_eof_cycle = cycle;
      have_eof       = 1'b1;
      frame_sent(packet);

      // pixels up to px_eof or short of the aborting beat, cycles up to either
      if (accepted && kind == KIND_NORMAL) begin
        exp_pixels += 4 * line_beats * height;
        exp_active += last_eof_cycle - sof_cycle + 1;
      end else if (accepted && kind == KIND_MALFORMED) begin
        exp_pixels += 4 * (4 * line_beats - 2);
        exp_active += abort_cycle - sof_cycle + 1;
      end else if (accepted && sof_abort(kind)) begin
        exp_active += abort_cycle - sof_cycle + 1;
      end

      // after a frame of one aborting beat, the next px_sof comes as early as the specification allows
      abort_gap_next = accepted && kind == KIND_SOF_MARKS;
    end
    px_busy = 1'b0;
  endtask

  task automatic wait_frame_sent();
    while (px_busy) begin
      @(posedge drive_clk);
    end
  endtask

  // ==========================================================================
  // Result receiver
  // ==========================================================================
  bit rx_take;
  bit rx_take_last;
  initial begin
    rx_take      = 1'b0;
    rx_take_last = 1'b0;
  end

  always @(posedge drive_clk) begin
    if (!rst_n) begin
      mark_beat <= 0;
    end else if (rx_take) begin
      mark_beat <= rx_take_last ? 0 : mark_beat + 1;
    end
    if (res_hold) begin
      res_ready <= 1'b0;
    end else if (res_stall_pct > 0) begin
      res_ready <= $urandom_range(99) >= res_stall_pct;
    end else begin
      res_ready <= 1'b1;
    end
  end

  // a beat seen here is taken on the next rising edge
  always @(negedge clk) begin
    rx_take      = rst_n && res_valid && res_ready;
    rx_take_last = res_last;
    if (!rst_n) begin
      rx_beat = 0;
    end else if (res_valid && res_ready) begin
      if (rx_beat < BEATS) begin
        rx_word[rx_beat] = res_data;
      end
      rx_beat++;
      if (res_last || rx_beat >= BEATS) begin
        packet_received();
        rx_beat = 0;
      end
    end
  end

  function automatic string describe_beat(int beat, logic [63:0] word);
    if (beat == 0) begin
      return $sformatf("class %0d ref %0d fade %0d seq %0d hd %0d dm %0d me_mean %0d",
                       word[1:0], word[2], word[3], word[15:8], word[31:16],
                       $signed(word[47:32]), word[63:48]);
    end
    return $sformatf("gain %0d offset %0d nonflat %0d fade %0d flat %0d",
                     $signed(word[15:0]), $signed(word[31:16]), word[39:32], word[47:40], word[48]);
  endfunction

  function automatic void packet_received();
    int wrong;
    if (rx_ignore) begin
      return;
    end
    if (rx_beat != BEATS) begin
      error($sformatf("packet of %0d beats", rx_beat));
      return;
    end
    if (pkt_received >= exp_count) begin
      error($sformatf("packet %0d arrived, the expected results hold %0d (%s)",
                      pkt_received, exp_count, describe_beat(0, rx_word[0])));
      pkt_received++;
      return;
    end

    // word for word
    wrong = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (rx_word[beat] !== exp_packet[pkt_received][beat]) begin
        wrong++;
        if (wrong <= 4) begin
          error($sformatf("packet %0d beat %0d: res_data 0x%016h (%s), expected 0x%016h (%s)",
                          pkt_received, beat, rx_word[beat], describe_beat(beat, rx_word[beat]),
                          exp_packet[pkt_received][beat], describe_beat(beat, exp_packet[pkt_received][beat])));
        end
      end
    end
    if (wrong == 0) begin
      $display("cycle %0d: packet %0d matches (%s)", cycle, pkt_received, describe_beat(0, rx_word[0]));
    end else if (wrong > 4) begin
      error($sformatf("packet %0d: %0d beats differ in all", pkt_received, wrong));
    end

    // reserved bits
    if (rx_word[0][7:4] != 4'h0) begin
      error($sformatf("packet %0d: class beat bits 7:4 are 0x%h", pkt_received, rx_word[0][7:4]));
    end
    for (int beat = 1; beat < BEATS; beat++) begin
      if (rx_word[beat][63:49] != 15'h0 || rx_word[beat][48] != (rx_word[beat][39:32] == 8'h0)) begin
        error($sformatf("packet %0d beat %0d: reserved bits or flat bit wrong", pkt_received, beat));
      end
    end

    for (int beat = 0; beat < BEATS; beat++) begin
      last_word[beat] = rx_word[beat];
    end
    have_last_packet = 1'b1;
    pkt_received++;
  endfunction

  // Packets of one frame move through the hold as the model has them.
  task automatic frame_sent(bit packet);
    last_frame_packet = packet;
    if (packet && hold_open) begin
      if (hold_held == 0) begin
        hold_held = 1;
      end
      hold_remaining--;
      if (hold_remaining == 0) begin
        fork
          release_hold();
        join_none
      end
    end else if (packet) begin
      sent_due++;
    end
  endtask

  // Releases res_ready once the last held frame's tail has finished.
  task automatic release_hold();
    logic [31:0] status;
    int          epoch;
    epoch = core_epoch;
    wait_idle("output hold");
    reg_read(REG_STATUS, status);
    if (!status[5]) begin
      error($sformatf("STATUS 0x%08h: no packet pending while res_ready is held low", status));
    end
    if (epoch == core_epoch && hold_open) begin
      hold_open = 1'b0;
      sent_due += hold_held;
      hold_held = 0;
      res_hold  = 1'b0;
      $display("cycle %0d: res_ready released", cycle);
    end
  endtask

  task automatic wait_packets(string what);
    longint start;
    start = cycle;
    while (pkt_received < sent_due && cycle < start + PACKET_TIMEOUT) begin
      @(posedge drive_clk);
    end
    if (pkt_received < sent_due) begin
      error($sformatf("%s: %0d packets received, %0d due", what, pkt_received, sent_due));
    end
  endtask

  // ==========================================================================
  // Scenario and expected results
  // ==========================================================================
  function automatic void split(string line);
    string token;
    tokens.delete();
    token = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line.getc(i);
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (token.len() > 0) begin
          tokens.push_back(token);
        end
        token = "";
      end else begin
        token = {token, string'(c)};
      end
    end
    if (token.len() > 0) begin
      tokens.push_back(token);
    end
  endfunction

  function automatic longint parse_number(string token, bit hex);
    longint value;
    bit     negative;
    int     i;
    int     digit;
    value    = 0;
    negative = 1'b0;
    i        = 0;
    if (token.len() > 0 && (token.getc(0) == "-" || token.getc(0) == "+")) begin
      negative = token.getc(0) == "-";
      i = 1;
    end
    if (token.len() > i + 1 && token.getc(i) == "0" && (token.getc(i + 1) == "x" || token.getc(i + 1) == "X")) begin
      hex = 1'b1;
      i += 2;
    end
    for (; i < token.len(); i++) begin
      byte c;
      c = token.getc(i);
      if (c >= "0" && c <= "9") begin
        digit = int'(c) - 48;
      end else if (hex && c >= "a" && c <= "f") begin
        digit = int'(c) - 87;
      end else if (hex && c >= "A" && c <= "F") begin
        digit = int'(c) - 55;
      end else if (c == "_") begin
        continue;
      end else begin
        error($sformatf("'%s' is not a number", token));
        return 0;
      end
      value = hex ? (value << 4) | longint'(digit) : value * 10 + longint'(digit);
    end
    return negative ? -value : value;
  endfunction

  // One line of a text file without its end of line; 0 at the end of the file.
  function automatic bit read_line(int fd, output string line);
    byte c;
    int  got;
    line = "";
    got  = $fscanf(fd, "%c", c);
    if (got != 1) begin
      return 1'b0;
    end
    while (got == 1 && c != 8'h0A) begin
      if (c != 8'h0D) begin
        line = {line, string'(c)};
      end
      got = $fscanf(fd, "%c", c);
    end
    return 1'b1;
  endfunction

  // One record per line. '#' starts a comment; '#@ word' is a bench directive.
  task automatic read_scenario();
    int    fd;
    int    number;
    string line;
    byte   tag;
    int    wanted;
    fd = $fopen(scenario_path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", scenario_path));
      finish_run();
    end
    number    = 0;
    rec_count = 0;
    while (read_line(fd, line)) begin
      number++;
      split(line);
      if (tokens.size() > 1 && tokens[0] == "#@") begin
        tag = "@";
        while (tokens.size() > 2) begin
          void'(tokens.pop_back());
        end
      end else begin
        for (int i = 0; i < line.len(); i++) begin
          if (line.getc(i) == "#") begin
            line = line.substr(0, i - 1);
            break;
          end
        end
        split(line);
        if (tokens.size() == 0) begin
          continue;
        end
        tag = tokens[0].getc(0);
      end
      case (tag)
        "W":     wanted = 2;
        "R":     wanted = 0;
        "F":     wanted = FIELDS;
        "H":     wanted = 1;
        "S":     wanted = 1;
        "@":     wanted = 1;
        default: wanted = -1;
      endcase
      if (wanted < 0 || tokens[0].len() != (tag == "@" ? 2 : 1)) begin
        error($sformatf("%s:%0d: unknown record '%s'", scenario_path, number, tokens[0]));
        continue;
      end
      if (tag != "@" && tokens.size() != wanted + 1) begin
        error($sformatf("%s:%0d: %c takes %0d fields", scenario_path, number, tag, wanted));
        continue;
      end
      if (rec_count >= MAX_RECORDS) begin
        error("scenario too long");
        break;
      end
      rec_tag[rec_count]  = tag;
      rec_line[rec_count] = number;
      rec_word[rec_count] = tag == "@" ? tokens[1] : "";
      if (tag != "@") begin
        for (int i = 0; i < wanted; i++) begin
          rec_value[rec_count][i] = int'(parse_number(tokens[i + 1], 1'b0));
        end
      end
      rec_count++;
    end
    $fclose(fd);
  endtask

  task automatic read_expected();
    int    fd;
    string line;
    fd = $fopen(expected_path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s (written by the reference model)", expected_path));
      finish_run();
    end
    exp_count      = 0;
    exp_has_counts = 1'b0;
    while (read_line(fd, line)) begin
      split(line);
      if (tokens.size() == 0) begin
        continue;
      end
      if (tokens[0] == "P" && tokens.size() == BEATS + 1 && exp_count < MAX_PACKETS) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          exp_packet[exp_count][beat] = 64'(parse_number(tokens[beat + 1], 1'b1));
        end
        exp_count++;
      end else if (tokens[0] == "C" && tokens.size() == 7) begin
        exp_has_counts = 1'b1;
        for (int i = 0; i < 6; i++) begin
          exp_known[i]   = tokens[i + 1] != "-";
          exp_counter[i] = exp_known[i] ? parse_number(tokens[i + 1], 1'b0) : 0;
        end
      end else begin
        error($sformatf("%s: unreadable line '%s'", expected_path, line));
      end
    end
    $fclose(fd);
    if (!exp_has_counts) begin
      error($sformatf("%s has no C line", expected_path));
    end
  endtask

  // ==========================================================================
  // Scenario records
  // ==========================================================================
  task automatic do_write(int rec);
    logic [7:0]  index;
    logic [31:0] data;
    index = 8'(rec_value[rec][0]);
    data  = rec_value[rec][1];

    // counters still move in the tail of a frame, so CLEAR waits for idle
    if (index == REG_CLEAR) begin
      wait_frame_sent();
      wait_packets("before CLEAR");
      wait_idle("before CLEAR");
    end else if (writes_during_frame && px_busy) begin
      wait_cycles(2000 + $urandom_range(2000));
    end else begin
      wait_frame_sent();
    end
    reg_write(index, data);
    if (index == REG_CLEAR && data[6]) begin
      exp_pixels = 0;
    end
    if (index == REG_CLEAR && data[7]) begin
      exp_active   = 0;
      active_known = 1'b1;
    end
  endtask

  task automatic do_reset(int rec);
    wait_frame_sent();

    // a kind-3 frame has ended in its own reset
    if (cut_by_reset) begin
      cut_by_reset = 1'b0;
    end else if (both_resets_next) begin
      both_resets_next = 1'b0;
      random_preamble();
    end else begin
      core_reset_record(rec);
    end
  endtask

  task automatic core_reset_record(int rec);
    bit stray;
    int stray_base;

    // idle blanking; a held packet stays in the buffer
    if (!hold_open) begin
      wait_packets("before a core reset");
    end
    wait_idle("before a core reset");
    if (hold_open && hold_held > 0) begin
      expect_status_held();
    end

    // match errors of the next frame's stray frame, held across the release
    stray      = 1'b0;
    stray_base = 0;
    if (stray_in_reset_next) begin
      stray_in_reset_next = 1'b0;
      for (int next = rec + 1; next < rec_count; next++) begin
        if (rec_tag[next] == "F") begin
          stray      = rec_value[next][F_ME_MODE] == 4;
          stray_base = rec_value[next][F_ME_BASE];
          break;
        end
      end
      if (!stray) begin
        error("stray-in-reset needs a following frame with me_mode 4");
      end
    end
    @(posedge drive_clk);
    if (scan_reset_next) begin
      scan_reset_next = 1'b0;
      scan_reset_pulse(stray, stray_base);
    end else begin
      core_reset_pulse(CORE_RESET_LEN, stray, stray_base);
    end
    stray_done_for_next = stray;
  endtask

  // Core reset with scan_mode high. scan_mode alone resets nothing, and the
  // bypass takes rst_n past the synchronizer, so the ports follow rst_n one
  // edge later. The usual reset-port rule assumes the synchronizer's delay
  // and is off until the synchronizer has caught up.
  task automatic scan_reset_pulse(bit with_stray, int stray_base);
    bit ready_before;
    bit valid_before;
    chk_core_reset_ports = 1'b0;
    @(negedge clk);
    ready_before = me_ready;
    valid_before = res_valid;
    @(posedge drive_clk);
    scan_mode  = 1'b1;
    scan_watch = 1'b1;
    repeat (4) begin
      @(negedge clk);
      if (me_ready !== ready_before || res_valid !== valid_before) begin
        error($sformatf("scan_mode alone changed me_ready %0d -> %0d, res_valid %0d -> %0d",
                        ready_before, me_ready, valid_before, res_valid));
      end
    end
    core_reset_pulse(CORE_RESET_LEN, with_stray, stray_base);
    repeat (2 * RESET_LATENCY) @(posedge drive_clk);
    scan_watch = 1'b0;
    scan_mode  = 1'b0;
    repeat (2 * RESET_LATENCY) @(posedge drive_clk);
    chk_core_reset_ports = 1'b1;
  endtask

  task automatic expect_status_held();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[5]) begin
      error($sformatf("STATUS 0x%08h: no packet pending while res_ready is held low", status));
    end
  endtask

  task automatic do_frame(int rec);
    int     kind;
    int     mode;
    int     base;
    int     beats;
    bit     accepted;
    longint start;
    int     first_job;

    kind = rec_value[rec][F_KIND];
    mode = rec_value[rec][F_ME_MODE];
    base = rec_value[rec][F_ME_BASE];
    wait_frame_sent();
    writes_during_frame = 1'b0;

    // stray estimator frame, taken whole before px_sof
    if (mode == 4) begin
      if (!stray_done_for_next) begin
        push_job(base, 10, -1, 1'b0);
      end
      first_job = job_tail - 1;
      while (!job_done[first_job] && job_epoch[first_job] == core_epoch) begin
        @(posedge drive_clk);
      end
    end
    stray_done_for_next = 1'b0;

    // vertical blanking, counted between the sampling edges of px_eof and px_sof
    if (have_eof) begin
      start = last_eof_cycle + (kind == KIND_BUSY ? BUSY_GAP : abort_gap_next ? ABORT_IDLE : MIN_VBLANK) - 1;
      if (kind == KIND_BUSY && cycle > start) begin
        error("frame of kind 1 cannot start while the previous frame is busy");
      end
      if (abort_gap_next && kind != KIND_BUSY && cycle > start) begin
        error($sformatf("the frame after a frame of kind 4 cannot start %0d cycles after it", ABORT_IDLE));
      end
      wait_until_cycle(start);
    end else begin
      @(posedge drive_clk);
    end

    // a frame aborted on its px_sof beat follows an idle block whose packet was taken
    if (sof_abort(kind)) begin
      wait_packets("before a frame aborted on its px_sof beat");
      wait_idle("before a frame aborted on its px_sof beat");
      align_abort_beat();
    end

    // match errors from px_sof on
    case (mode)
      1:       beats = 0;
      2:       beats = 1000;
      3:       beats = 2045;
      default: beats = 2040;
    endcase
    if (beats > 0) begin
      push_job(base, beats, frame_index, 1'b1);
    end

    accepted = shadow[1][0] && geometry_legal(shadow[2]);
    if (frame_index >= MAX_RECORDS) begin
      error("too many frames");
      finish_run();
    end
    sof_seen[frame_index] = 1'b0;
    frame_rec      = rec;
    frame_accepted = accepted && kind != KIND_BUSY;
    frame_packet   = accepted && kind == KIND_NORMAL;
    preamble_frame = 1'b0;
    px_busy        = 1'b1;
    px_started = 1'b0;
    fork
      send_frame(!accepted || kind == KIND_BUSY || kind == KIND_MALFORMED || sof_abort(kind), 0);
    join_none
    while (!px_started) begin
      @(posedge drive_clk);
    end
    frame_index++;
  endtask

  task automatic do_hold(int rec);
    wait_frame_sent();
    wait_packets("before an output hold");
    wait_idle("before an output hold");
    if (hold_open) begin
      error("an output hold is already open");
    end
    hold_open      = 1'b1;
    hold_remaining = rec_value[rec][0];
    hold_held      = 0;
    res_hold       = 1'b1;
  endtask

  task automatic do_directive(int rec);
    case (rec_word[rec])
      "writes-during-frame": writes_during_frame = 1'b1;
      "pending-read":        pending_read_next   = 1'b1;
      "stray-in-reset":      stray_in_reset_next = 1'b1;
      "both-resets":         both_resets_next    = 1'b1;
      "scan-reset":          scan_reset_next     = 1'b1;
      default: error($sformatf("line %0d: unknown directive '%s'", rec_line[rec], rec_word[rec]));
    endcase
  endtask

  task automatic run_scenario();
    for (int rec = 0; rec < rec_count; rec++) begin
      case (rec_tag[rec])
        "W": do_write(rec);
        "R": do_reset(rec);
        "F": do_frame(rec);
        "H": lines = rec_value[rec][0];
        "S": do_hold(rec);
        "@": do_directive(rec);
        default: ;
      endcase
    end
    wait_frame_sent();
  endtask

  // ==========================================================================
  // End of a scenario
  // ==========================================================================
  task automatic finish_scenario();
    logic [31:0] status;
    int          nonflat;
    int          fade;

    // held packets go out at the end
    if (hold_open) begin
      wait_idle("end of scenario");
      if (hold_held > 0) begin
        expect_status_held();
      end
      hold_open = 1'b0;
      sent_due += hold_held;
      hold_held = 0;
      res_hold  = 1'b0;
    end
    wait_packets("end of scenario");
    wait_idle("end of scenario");
    if (sent_due != exp_count) begin
      error($sformatf("the bench counts %0d packets due, the expected results hold %0d", sent_due, exp_count));
    end
    if (pkt_received != exp_count) begin
      error($sformatf("%0d packets received, %0d expected", pkt_received, exp_count));
    end

    // counters
    for (int i = 0; i < 8; i++) begin
      reg_read(8'(REG_COUNTER + i), end_counter[i]);
    end
    for (int i = 0; i < 6; i++) begin
      if (exp_known[i] && end_counter[i] != 32'(exp_counter[i])) begin
        error($sformatf("counter 0x%02h reads %0d, expected %0d", REG_COUNTER + i, end_counter[i], exp_counter[i]));
      end
    end
    $display("counters: frames %0d, dropped %0d, malformed %0d, me missing %0d, me discarded %0d, packets dropped %0d",
             end_counter[0], end_counter[1], end_counter[2], end_counter[3], end_counter[4], end_counter[5]);

    // status and features of the last frame, when its packet was the last out
    if (last_frame_packet && have_last_packet && pkt_received == exp_count) begin
      nonflat = 0;
      fade    = 0;
      for (int beat = 1; beat < BEATS; beat++) begin
        nonflat += int'(last_word[beat][39:32]);
        fade    += int'(last_word[beat][47:40]);
      end
      expect_read(REG_FEATURES, {last_word[0][47:32], last_word[0][31:16]}, "features of the last frame");
      expect_read(REG_COUNTS, {4'h0, 12'(nonflat), 4'h0, 12'(fade)}, "counts of the last frame");
      reg_read(REG_STATUS, status);
      if (status[5:1] != {1'b0, last_word[0][3], last_word[0][1:0], 1'b1}) begin
        error($sformatf("STATUS reads 0x%08h after the last frame (class %0d, fade %0d)",
                        status, last_word[0][1:0], last_word[0][3]));
      end
    end

    // pixels and active cycles of the accepted frames
    if (end_counter[6] != 32'(exp_pixels)) begin
      error($sformatf("PIXEL_COUNT reads %0d, expected %0d", end_counter[6], exp_pixels));
    end
    if (active_known && end_counter[7] != 32'(exp_active)) begin
      error($sformatf("ACTIVE_CYCLES reads %0d, expected %0d", end_counter[7], exp_active));
    end

    // sustained throughput
    if (test_name == "workload") begin
      if (end_counter[7] != 32'(beats_accepted)) begin
        error($sformatf("ACTIVE_CYCLES reads %0d for %0d beats sent without a gap", end_counter[7], beats_accepted));
      end
      if (end_counter[7] == 0) begin
        error("ACTIVE_CYCLES is 0");
      end else begin
        $display("FIGURE px_per_cycle %0.2f", real'(end_counter[6]) / real'(end_counter[7]));
      end
      if (end_counter[1] != 0 || end_counter[5] != 0) begin
        error("frames or packets dropped in the sustained workload");
      end
    end

    clear_checks();
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================
  task automatic register_prologue();
    logic [31:0] pattern;
    logic [7:0]  unmapped [8];

    // reset values of the whole index space
    for (int index = 0; index < 256; index++) begin
      expect_read(8'(index), reset_value(8'(index)), "reset value");
    end

    // read-write fields
    for (int index = 1; index < 7; index++) begin
      pattern = $urandom;
      reg_write(8'(index), pattern);
      expect_read(8'(index), pattern & write_mask(8'(index)), "written value");
      reg_write(8'(index), ~pattern);
      expect_read(8'(index), ~pattern & write_mask(8'(index)), "written value");
    end
    for (int index = 1; index < 7; index++) begin
      reg_write(8'(index), reset_value(8'(index)));
    end

    // read-only registers ignore writes
    for (int index = 0; index < 32; index++) begin
      if (read_only(8'(index))) begin
        reg_write(8'(index), ~reset_value(8'(index)));
        expect_read(8'(index), reset_value(8'(index)), "read-only register after a write");
      end
    end

    // unmapped indices and CLEAR read 0
    unmapped = '{8'h07, 8'h13, 8'h1E, 8'h20, 8'h7F, 8'h80, 8'hE1, 8'hFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom | 32'h1);
      expect_read(unmapped[i], 32'h0, "unmapped index after a write");
    end
    reg_write(REG_CLEAR, 32'hFFFF_FFFF);
    expect_read(REG_CLEAR, 32'h0, "CLEAR");

    // nothing above touched the read-write registers
    for (int index = 1; index < 7; index++) begin
      expect_read(8'(index), reset_value(8'(index)), "read-write register after the other writes");
    end
    $display("cycle %0d: register prologue done", cycle);
  endtask

  // One counter at a time, so that each bit is seen to clear its own counter.
  task automatic clear_checks();
    logic [31:0] value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reg_write(REG_CLEAR, 32'h1 << bit_index);
      end_counter[bit_index] = 32'h0;
      for (int i = 0; i < 8; i++) begin
        reg_read(8'(REG_COUNTER + i), value);
        if (value != end_counter[i]) begin
          error($sformatf("counter 0x%02h reads %0d after CLEAR 0x%02h, expected %0d",
                          REG_COUNTER + i, value, 32'h1 << bit_index, end_counter[i]));
        end
      end
    end
    expect_read(REG_CLEAR, 32'h0, "CLEAR");
  endtask

  // Reads during traffic, and the features of each frame from the registers.
  task automatic background_traffic();
    logic [31:0] data;
    logic [7:0]  index;
    int          seen;
    int          nonflat;
    int          fade;
    seen = 0;
    while (!background_stop) begin
      repeat ($urandom_range(10, 60)) @(posedge reg_drive_clk);
      if (background_stop) begin
        break;
      end

      // registers against the packet just received
      if (pkt_received > seen && px_busy) begin
        seen    = pkt_received;
        nonflat = 0;
        fade    = 0;
        for (int beat = 1; beat < BEATS; beat++) begin
          nonflat += int'(last_word[beat][39:32]);
          fade    += int'(last_word[beat][47:40]);
        end
        expect_read(REG_FEATURES, {last_word[0][47:32], last_word[0][31:16]}, "features during traffic");
        expect_read(REG_COUNTS, {4'h0, 12'(nonflat), 4'h0, 12'(fade)}, "counts during traffic");
        continue;
      end

      // one random access
      case ($urandom_range(5))
        0: expect_read(REG_ID, ID_VALUE, "ID during traffic");
        1: begin
          index = 8'($urandom_range(1, 6));
          reg_read(index, data);
          if (data != shadow[index[2:0]]) begin
            error($sformatf("register 0x%02h reads 0x%08h during traffic, written 0x%08h", index, data, shadow[index[2:0]]));
          end
        end
        2: reg_read(8'($urandom_range(8, 18)), data);
        3: begin
          index = 8'($urandom_range(8, 18));
          reg_write(index, $urandom);
        end
        4: begin
          index = 8'($urandom_range(32, 255));
          reg_write(index, $urandom);
          expect_read(index, 32'h0, "unmapped index during traffic");
        end
        default: reg_write(REG_CLEAR, 32'h0);
      endcase
    end
  endtask

  // ==========================================================================
  // Register reset in each cycle of a transfer
  // ==========================================================================
  task automatic reg_reset_sweep();
    logic [31:0] data;
    logic [31:0] old_cut;
    logic [31:0] read_cut;
    logic [31:0] value;
    bit          done;
    int          length;

    // length of an undisturbed transfer, in reg_clk cycles
    reg_access(1'b0, REG_ID, 32'h0, data, done);
    length = int'(reg_cycle - reg_req_cycle);
    $display("cycle %0d: a register read takes %0d reg_clk cycles", cycle, length);

    for (int offset = 0; offset <= length; offset++) begin
      for (int write = 0; write < 2; write++) begin
        bit is_write;
        is_write = write != 0;
        old_cut = shadow[3];
        value  = {16'($urandom), 16'($urandom_range(1, 65535))};
        fork
          begin
            reg_access(is_write, is_write ? REG_CUT : REG_ID, value, data, done);
          end
          begin
            @(posedge reg_drive_clk);
            repeat (offset) @(posedge reg_drive_clk);
            reg_reset_pulse(REG_RESET_LEN);
          end
        join

        // access in the first cycle after the reset
        reg_read(REG_CUT, read_cut);
        if (read_cut != old_cut && !(is_write && read_cut == value)) begin
          error($sformatf("register reset %0d cycles into a %s: CUT reads 0x%08h, expected 0x%08h%s",
                          offset, is_write ? "write" : "read", read_cut, old_cut,
                          is_write ? $sformatf(" or 0x%08h", value) : ""));
        end
        shadow[3] = read_cut;
        expect_read(REG_ID, ID_VALUE, "ID after a register reset");
        repeat ($urandom_range(3)) @(posedge reg_drive_clk);
      end
    end
    $display("cycle %0d: register reset sweep done (%0d offsets)", cycle, length + 1);
    sweep_done = 1'b1;
  endtask

  // ==========================================================================
  // Random start state, then both resets
  // ==========================================================================
  task automatic random_preamble();
    longint cut;
    int     saved_stall;
    bit     saved_noise;

    saved_stall   = res_stall_pct;
    saved_noise   = noise;
    res_stall_pct = 50;
    noise         = 1'b1;
    rx_ignore     = 1'b1;
    preamble_stop = 1'b0;

    // a frame with traffic on every port, cut at a random cycle
    frame_rec = 0;
    while (frame_rec < rec_count && rec_tag[frame_rec] != "F") begin
      frame_rec++;
    end
    if (frame_rec >= rec_count) begin
      error("both-resets needs a frame record to send ahead of the reset");
      finish_run();
    end
    reg_write(REG_GEOMETRY, 32'h34);
    wait_cycles($urandom_range(1, 200));
    push_job(rec_value[frame_rec][F_ME_BASE], 2040, frame_index, 1'b1);
    sof_seen[frame_index] = 1'b0;
    cut            = cycle + $urandom_range(10, 15 * 16 * lines + 6000);
    frame_packet   = 1'b0;
    frame_accepted = 1'b0;
    preamble_frame = 1'b1;
    px_busy        = 1'b1;
    px_started     = 1'b0;
    fork
      send_frame(1'b0, cut);
      preamble_traffic();
    join_none
    while (!px_started) begin
      @(posedge drive_clk);
    end
    frame_index++;
    wait_until_cycle(cut);
    $display("cycle %0d: both resets from a random state", cycle);
    preamble_stop = 1'b1;
    both_resets_pulse();
    wait_frame_sent();
    while (reg_lock) begin
      @(posedge reg_drive_clk);
    end

    res_stall_pct = saved_stall;
    noise         = saved_noise;
    rx_ignore     = 1'b0;
  endtask

  task automatic preamble_traffic();
    while (!preamble_stop) begin
      repeat ($urandom_range(1, 20)) @(posedge reg_drive_clk);
      if (!preamble_stop) begin
        preamble_access();
      end
    end
  endtask

  // Writes here must give the same state whether or not the reset undoes them.
  task automatic preamble_access();
    logic [31:0] data;
    logic [7:0]  index;
    bit          done;
    case ($urandom_range(3))
      0: begin
        index = 8'($urandom);
        reg_access(1'b0, index, 32'h0, data, done);
      end
      1: begin
        index = 8'($urandom_range(1, 6));
        reg_access(1'b1, index, reset_value(index), data, done);
      end
      2: reg_access(1'b1, REG_CLEAR, $urandom, data, done);
      default: begin
        index = 8'($urandom_range(32, 255));
        reg_access(1'b1, index, $urandom, data, done);
      end
    endcase
  endtask

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // Reset ports as sampled at the last falling edges, bit 0 the newest. A
  // reset port that changes before falling edge s is first sampled on rising
  // edge s + 1, and the ports follow 3 or 4 edges later, so they must be idle
  // at falling edges s + 4 to s' + 2 of a reset sampled low from s to s' - 1,
  // and me_ready high again by s' + 4.
  logic [7:0] core_seen;
  logic [7:0] reg_seen;
  always @(posedge drive_clk) begin
    core_seen <= {core_seen[6:0], rst_n};
  end
  always @(posedge reg_drive_clk) begin
    reg_seen <= {reg_seen[6:0], reg_rst_n};
  end

  // rst_n as sampled by the last two rising clk edges, for the scan bypass
  bit         scan_watch;
  logic [1:0] scan_rst_seen;
  always @(posedge clk) begin
    scan_rst_seen <= {scan_rst_seen[0], rst_n};
  end

  wire core_held = !core_seen[RESET_LATENCY-1] && !core_seen[RESET_LATENCY-2];
  wire core_back = core_seen[RESET_LATENCY-1] && !core_seen[RESET_LATENCY];
  wire reg_held  = !reg_seen[RESET_LATENCY-1] && !reg_seen[RESET_LATENCY-2];

  a_res_hold: assert property (@(negedge clk) disable iff (!rst_n || !core_armed || !chk_res_hold)
      res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_first) && $stable(res_last))
    else check_failed("res_hold", "res_valid fell or the beat changed before res_ready");

  a_res_marks: assert property (@(negedge clk) disable iff (!rst_n || !core_armed || !chk_res_marks)
      res_valid |-> res_first == (mark_beat == 0) && res_last == (mark_beat == BEATS - 1))
    else check_failed("res_marks", $sformatf("res_first %0d res_last %0d on beat %0d", res_first, res_last, mark_beat));

  a_res_idle: assert property (@(negedge clk) disable iff (!rst_n || !core_armed || !chk_res_idle)
      !res_valid |-> res_data == 64'h0 && !res_first && !res_last)
    else check_failed("res_idle", $sformatf("res_data 0x%016h first %0d last %0d while res_valid is low",
                                            res_data, res_first, res_last));

  a_core_reset_ports: assert property (@(negedge clk) disable iff (!core_armed || !chk_core_reset_ports)
      core_held |-> !me_ready && !res_valid)
    else check_failed("core_reset_ports", $sformatf("me_ready %0d res_valid %0d in core reset", me_ready, res_valid));

  a_core_release_ready: assert property (@(negedge clk) disable iff (!core_armed || !chk_core_reset_ports)
      core_back && rst_n |-> me_ready)
    else check_failed("core_reset_ports", "me_ready still low after the core reset");

  a_scan_reset_idle: assert property (@(negedge clk) disable iff (!core_armed || !scan_watch)
      !scan_rst_seen[0] |-> !me_ready && !res_valid)
    else check_failed("scan_reset", $sformatf("me_ready %0d res_valid %0d one edge into a scan-mode reset", me_ready, res_valid));

  a_scan_reset_release: assert property (@(negedge clk) disable iff (!core_armed || !scan_watch)
      scan_rst_seen == 2'b01 |-> me_ready)
    else check_failed("scan_reset", "me_ready still low one edge after a scan-mode reset");

  a_reg_reset_ports: assert property (@(negedge reg_clk) disable iff (!reg_armed || !chk_reg_reset_ports)
      reg_held |-> !cfg_ack && cfg_rdata == 32'h0)
    else check_failed("reg_reset_ports", $sformatf("cfg_ack %0d cfg_rdata 0x%08h in register reset", cfg_ack, cfg_rdata));

  a_cfg_rise: assert property (@(negedge reg_clk) disable iff (!reg_rst_n || !reg_armed || !chk_cfg_order)
      $rose(cfg_ack) |-> $past(cfg_req))
    else check_failed("cfg_order", "cfg_ack rose without cfg_req");

  a_cfg_fall: assert property (@(negedge reg_clk) disable iff (!reg_rst_n || !reg_armed || !chk_cfg_order)
      $fell(cfg_ack) |-> !$past(cfg_req))
    else check_failed("cfg_order", "cfg_ack fell while cfg_req was high");

  a_cfg_rdata_zero: assert property (@(negedge reg_clk) disable iff (!reg_rst_n || !reg_armed || !chk_cfg_rdata)
      !cfg_ack |-> cfg_rdata == 32'h0)
    else check_failed("cfg_rdata", $sformatf("cfg_rdata 0x%08h while cfg_ack is low", cfg_rdata));

  a_cfg_rdata_stable: assert property (@(negedge reg_clk) disable iff (!reg_rst_n || !reg_armed || !chk_cfg_rdata)
      cfg_ack && $past(cfg_ack) |-> $stable(cfg_rdata))
    else check_failed("cfg_rdata", "cfg_rdata changed while cfg_ack was high");

  a_core_known: assert property (@(negedge clk) disable iff (!rst_n || !core_armed || !chk_no_x)
      !$isunknown({me_ready, res_valid, res_first, res_last, res_data, scan_out}))
    else check_failed("no_x", "unknown value on a clk-domain output");

  a_reg_known: assert property (@(negedge reg_clk) disable iff (!reg_rst_n || !reg_armed || !chk_no_x)
      !$isunknown({cfg_ack, cfg_rdata}))
    else check_failed("no_x", "unknown value on a reg_clk-domain output");

  // ==========================================================================
  // Test selection
  // ==========================================================================
  task automatic configure_test();
    chk_res_hold         = 1'b1;
    chk_res_marks        = 1'b1;
    chk_res_idle         = 1'b1;
    chk_core_reset_ports = 1'b1;
    chk_reg_reset_ports  = 1'b1;
    chk_cfg_order        = 1'b1;
    chk_cfg_rdata        = 1'b1;
    chk_no_x             = 1'b1;
    chk_cfg_latency      = 1'b1;
    px_gap_pct           = 0;
    me_gap_pct           = 0;
    res_stall_pct        = 0;
    noise                = 1'b0;
    background_reads     = 1'b0;
    sweep_reg_resets     = 1'b0;
    follow_on            = "";
    case (test_name)
      "stalls": begin
        px_gap_pct    = 3;
        me_gap_pct    = 30;
        res_stall_pct = 50;
        noise         = 1'b1;
      end
      "match_errors": begin
        me_gap_pct    = 20;
        noise         = 1'b1;
      end
      "registers": begin
        background_reads = 1'b1;
        noise            = 1'b1;
      end
      "reset_reg": begin
        sweep_reg_resets = 1'b1;
      end

      // The bench has its twelve runs, so this one goes on to the frames
      // aborted on their px_sof beat.
      "malformed": begin
        follow_on = "sof_abort";
      end
      "workload", "cut", "fade", "flash", "sof_abort", "geometry", "reset_core", "reset_both", "frame_4k": ;
      default: begin
        error($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    $display("test %s seed %0d clk %0.3f ns, checks: res_hold %0d res_marks %0d res_idle %0d core_reset_ports %0d reg_reset_ports %0d cfg_order %0d cfg_rdata %0d cfg_latency %0d no_x %0d",
             test_name, seed, period_ns, chk_res_hold, chk_res_marks, chk_res_idle, chk_core_reset_ports,
             chk_reg_reset_ports, chk_cfg_order, chk_cfg_rdata, chk_cfg_latency, chk_no_x);
  endtask

  // Both resets at their minimum lengths. A fork-join here broke Verilator's
  // coverage build, which split the initial block and lost the join's state,
  // so the core reset runs detached and is awaited by its flag.
  bit power_up_core_done;

  task automatic power_up_resets();
    power_up_core_done = 1'b0;
    fork
      begin
        hold_core_reset(CORE_RESET_LEN);
        power_up_core_done = 1'b1;
      end
    join_none
    hold_reg_reset(REG_RESET_LEN);
    wait (power_up_core_done);
  endtask

  task automatic load_scenario(string name);
    scenario_path = {"tests/cases/", name, ".scn"};
    expected_path = {"tests/cases/", name, ".exp"};
    read_scenario();
    read_expected();
  endtask

  // A second scenario in the same run starts from a core reset, as the model does.
  task automatic run_follow_on();
    load_scenario(follow_on);
    $display("cycle %0d: scenario %s from a core reset", cycle, follow_on);
    core_reset_pulse(CORE_RESET_LEN, 1'b0, 0);
    sent_due         = 0;
    pkt_received     = 0;
    have_last_packet = 1'b0;
    lines            = 272;
    wait_cycles(20);
    run_scenario();
    finish_scenario();
  endtask

  function automatic longint scenario_budget();
    longint budget;
    int     frame_lines;
    budget      = 200000;
    frame_lines = lines;
    for (int rec = 0; rec < rec_count; rec++) begin
      if (rec_tag[rec] == "H") begin
        frame_lines = rec_value[rec][0];
      end
      if (rec_tag[rec] == "F") begin
        budget += 15 * 16 * 300 * (100 + px_gap_pct) / 100 + 30000;
        if (test_name == "frame_4k") begin
          budget += 15 * 64 * frame_lines;
        end
      end else if (rec_tag[rec] == "@" && rec_word[rec] == "both-resets") begin
        budget += 15 * 16 * 300 + 30000;
      end
    end
    if (test_name == "registers") begin
      budget += 100000;
    end
    if (test_name == "geometry") begin
      budget += 15 * 32 * 300;
    end
    return budget;
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    errors           = 0;
    check_failures   = 0;
    cycle            = 0;
    reg_cycle        = 0;
    core_armed       = 1'b0;
    reg_armed        = 1'b0;
    core_epoch       = 0;
    job_head         = 0;
    job_tail         = 0;
    reg_lock         = 1'b0;
    reg_resets       = 0;
    frame_packet     = 1'b0;
    preamble_frame   = 1'b0;
    preamble_stop    = 1'b0;
    cut_by_reset     = 1'b0;
    reg_req_cycle    = 0;
    core_release_cycle = 0;
    reg_release_cycle  = 0;
    px_busy          = 1'b0;
    px_started       = 1'b0;
    frame_index      = 0;
    frame_rec        = 0;
    last_frame_packet = 1'b0;
    have_eof         = 1'b0;
    last_eof_cycle   = 0;
    beats_accepted   = 0;
    sof_cycle        = 0;
    abort_cycle      = 0;
    abort_gap_next   = 1'b0;
    status_take_cycle = 0;
    exp_pixels       = 0;
    exp_active       = 0;
    active_known     = 1'b1;
    frame_accepted   = 1'b0;
    sent_due         = 0;
    pkt_received     = 0;
    hold_open        = 1'b0;
    hold_remaining   = 0;
    hold_held        = 0;
    res_hold         = 1'b0;
    rx_ignore        = 1'b0;
    rx_beat          = 0;
    have_last_packet = 1'b0;
    writes_during_frame = 1'b0;
    pending_read_next   = 1'b0;
    stray_in_reset_next = 1'b0;
    both_resets_next    = 1'b0;
    scan_reset_next     = 1'b0;
    stray_done_for_next = 1'b0;
    sweep_done       = 1'b0;
    background_stop  = 1'b0;
    lines            = 272;
    mark_beat        = 0;
    core_seen        = 8'h00;
    scan_watch       = 1'b0;
    scan_rst_seen    = 2'b00;
    reg_seen         = 8'h00;
    reset_shadow();

    // idle inputs, both resets asserted
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 16'h0;
    res_ready = 1'b0;
    noise     = 1'b0;
    px_gap_pct    = 0;
    me_gap_pct    = 0;
    res_stall_pct = 0;
    idle_px();
    idle_me();
    idle_cfg();

    // run options
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    configure_test();
    watchdog_cycles = 0;
    if (follow_on != "") begin
      load_scenario(follow_on);
      watchdog_cycles += scenario_budget();
    end
    load_scenario(test_name);
    watchdog_cycles += scenario_budget();

    fork
      run_clk();
      run_reg_clk();
      run_estimator();
      begin
        #(period_ns * watchdog_cycles);
        error($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    power_up_resets();
    core_armed = 1'b1;
    reg_armed  = 1'b1;
    wait_cycles(20);

    if (test_name == "registers") begin
      register_prologue();
    end
    if (background_reads) begin
      fork
        background_traffic();
      join_none
    end
    if (sweep_reg_resets) begin
      fork
        begin
          while (frame_index == 0) begin
            @(posedge drive_clk);
          end
          reg_reset_sweep();
        end
      join_none
    end

    run_scenario();

    if (sweep_reg_resets) begin
      while (!sweep_done) begin
        @(posedge drive_clk);
      end
    end
    background_stop = 1'b1;
    while (reg_lock) begin
      @(posedge reg_drive_clk);
    end
    finish_scenario();
    if (follow_on != "") begin
      run_follow_on();
    end
    wait_cycles(10);
    finish_run();
  end

endmodule
