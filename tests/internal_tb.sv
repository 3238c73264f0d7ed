// ============================================================================
// internal_tb.sv: clock enables and sequencers on internal state
// ============================================================================
module internal_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          CORE_RESET_LEN = 48;
  localparam int          REG_RESET_LEN  = 8;
  localparam real         CLK_PERIOD     = 1.0;
  localparam real         REG_PERIOD     = 10.0;
  localparam real         REG_PHASE      = 4.717;

  // smallest geometry (16 x 8 blocks) and its shortest frame
  localparam logic [31:0] GEOMETRY       = 32'h34;
  localparam int          LINE_BEATS     = 240;
  localparam int          LINES          = 265;
  localparam int          BLOCKS         = 2040;
  localparam int          BEATS          = 17;
  localparam int          REGIONS        = 16;
  localparam int          DIVISIONS      = 3;

  // The second frame has a reference, so it runs the distance reads and
  // flushes into the other histogram macro pair.
  localparam int          FRAMES         = 2;

  localparam logic [7:0]  REG_GEOMETRY   = 8'h02;

  // detector phases and region pass steps of the RTL
  localparam logic [2:0]  PH_IDLE        = 3'd0;
  localparam logic [2:0]  PH_LOAD        = 3'd1;
  localparam logic [2:0]  PH_ITER        = 3'd2;
  localparam logic [4:0]  PASS_SELECT    = 5'd0;
  localparam logic [4:0]  PASS_TAKE      = 5'd18;

  // Start, abort and both done pulses are single cycles that may fall next to
  // each other, so the idle detector may open its gate a few cycles in a row.
  localparam int          GATE_OPEN_MAX  = 4;
  localparam int          IDLE_TAIL      = 2000;

  localparam int          SRAMS          = 10;

  localparam int          ACK_TIMEOUT    = 50;
  localparam real         TIMEOUT_NS     = 200_000.0;
  localparam int          MAX_REPORTS    = 10;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic        clk;
  logic        reg_clk;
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
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  bit     core_live;
  bit     sof_sent;
  int     errors;
  int     beat;
  int     packets;

  int     open_run;
  int     open_longest;
  longint idle_cycles;
  longint idle_after_packet;

  logic [2:0] last_phase;
  int     count_expected;
  int     divisions;

  logic   gain_sign;
  logic   offset_sign;
  int     regions;
  int     negative_gains;
  int     negative_offsets;

  logic   read_expected [SRAMS];
  longint read_cycles   [SRAMS];
  longint read_fewest;

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Detector clock gate while idle
  // ==========================================================================
  // All internal signals are sampled at the falling edge, half a cycle away
  // from every gated clock edge.
  always @(negedge clk) begin
    if (!core_live || dut.u_det.rst_q !== 1'b0 || dut.u_det.phase !== PH_IDLE) begin
      open_run = 0;
    end else begin
      idle_cycles++;
      if (packets == FRAMES) begin
        idle_after_packet++;
      end
      if (dut.u_det.gate_enable !== 1'b0) begin
        open_run++;
        if (open_run > open_longest) begin
          open_longest = open_run;
        end
        if (open_run == GATE_OPEN_MAX + 1) begin
          error($sformatf("detector gate open for more than %0d idle cycles", GATE_OPEN_MAX));
        end
      end else begin
        open_run = 0;
      end
    end
  end

  // ==========================================================================
  // Detector divider count
  // ==========================================================================
  // Every division counts 15 down to 0, one step per iteration.
  always @(negedge clk) begin
    if (core_live && dut.u_det.rst_q === 1'b0) begin
      if (dut.u_det.phase === PH_LOAD) begin
        count_expected = 15;
      end else if (dut.u_det.phase === PH_ITER) begin
        if (dut.u_det.div_count !== 4'(count_expected)) begin
          error($sformatf("div_count %0d in iteration %0d, expected %0d",
                          dut.u_det.div_count, 15 - count_expected, count_expected));
        end
        count_expected--;
      end else if (last_phase === PH_ITER) begin
        if (count_expected != -1) begin
          error($sformatf("division left after %0d iterations", 15 - count_expected));
        end
        divisions++;
      end
    end
    last_phase = dut.u_det.phase;
  end

  // ==========================================================================
  // Region pass signs
  // ==========================================================================
  // Each sign is loaded at the select step and must hold until the take step.
  always @(negedge clk) begin
    if (core_live && dut.u_fit.pass_q === 1'b1) begin
      if (dut.u_fit.pass_step_q === PASS_SELECT) begin
        gain_sign   = dut.u_fit.picked_gain_sum[23];
        offset_sign = dut.u_fit.pass_offset_sum[23];
      end else begin
        if (dut.u_fit.pass_gain_negative_q !== gain_sign) begin
          error($sformatf("region %0d step %0d: gain sign %b, sum sign %b",
                          dut.u_fit.pass_region_q, dut.u_fit.pass_step_q,
                          dut.u_fit.pass_gain_negative_q, gain_sign));
        end
        if (dut.u_fit.pass_offset_negative_q !== offset_sign) begin
          error($sformatf("region %0d step %0d: offset sign %b, sum sign %b",
                          dut.u_fit.pass_region_q, dut.u_fit.pass_step_q,
                          dut.u_fit.pass_offset_negative_q, offset_sign));
        end
        if (dut.u_fit.pass_step_q === PASS_TAKE) begin
          regions++;
          negative_gains   += int'(gain_sign);
          negative_offsets += int'(offset_sign);
        end
      end
    end
  end

  // ==========================================================================
  // SRAM wrapper clock gates
  // ==========================================================================
  // The read gate opens for the cycle after a read request and the request
  // gate follows ce. A gate held open changes no output, so only these checks
  // see it.
  function automatic void check_sram_gates(int index, string name, logic ce, logic ce_q,
                                           logic we_q, logic read_enable, logic request_enable);
    if (core_live) begin
      if (read_enable !== read_expected[index]) begin
        error($sformatf("%s: read gate enable %b, read request %b the cycle before",
                        name, read_enable, read_expected[index]));
      end
      if (request_enable !== ce) begin
        error($sformatf("%s: request gate enable %b, ce %b", name, request_enable, ce));
      end
      if (read_enable === 1'b1) begin
        read_cycles[index]++;
      end
    end
    read_expected[index] = ce_q & ~we_q;
  endfunction

  `define CHECK_SRAM_GATES(INDEX, NAME) \
    always @(negedge clk) begin \
      check_sram_gates(INDEX, `"NAME`", dut.NAME.ce, dut.NAME.ce_q, dut.NAME.we_q, \
                       dut.NAME.u_read_gate.enable, dut.NAME.u_request_gate.enable); \
    end

  `CHECK_SRAM_GATES(0, u_acc_sram0)
  `CHECK_SRAM_GATES(1, u_acc_sram1)
  `CHECK_SRAM_GATES(2, u_hist_sram0)
  `CHECK_SRAM_GATES(3, u_hist_sram1)
  `CHECK_SRAM_GATES(4, u_hist_sram2)
  `CHECK_SRAM_GATES(5, u_hist_sram3)
  `CHECK_SRAM_GATES(6, u_rec_sram0)
  `CHECK_SRAM_GATES(7, u_rec_sram1)
  `CHECK_SRAM_GATES(8, u_rec_sram2)
  `CHECK_SRAM_GATES(9, u_rec_sram3)

  `undef CHECK_SRAM_GATES

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_core();
    repeat (CORE_RESET_LEN) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n     = 1'b1;
    core_live = 1'b1;
  endtask

  task automatic reset_reg();
    repeat (REG_RESET_LEN) @(posedge reg_clk);
    #(REG_PERIOD / 4.0);
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Register write
  // ==========================================================================
  task automatic reg_write(input logic [7:0] index, input logic [31:0] wdata);
    int waited;
    @(negedge reg_clk);
    cfg_req   = 1'b1;
    cfg_we    = 1'b1;
    cfg_addr  = index;
    cfg_wdata = wdata;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      error($sformatf("no cfg_ack for register 0x%02h", index));
    end
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = 8'h00;
    cfg_wdata = 32'h0;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
  endtask

  // ==========================================================================
  // Pixel input
  // ==========================================================================
  // Each region column has its own relation of current to previous luma, so
  // the region pass sees sums of both signs.
  task automatic send_frame();
    logic [9:0] shade;
    for (int y = 0; y < LINES; y++) begin
      for (int b = 0; b < LINE_BEATS; b++) begin
        @(negedge clk);
        px_valid = 1'b1;
        px_sof   = y == 0 && b == 0;
        px_sol   = b == 0;
        px_eol   = b == LINE_BEATS - 1;
        px_eof   = y == LINES - 1 && b == LINE_BEATS - 1;
        for (int lane = 0; lane < 4; lane++) begin
          shade = 10'(128 + $urandom_range(767));
          px_prev[10 * lane +: 10] = shade;
          case (b / (LINE_BEATS / 4))
            0:       px_cur[10 * lane +: 10] = shade - 10'd96;
            1:       px_cur[10 * lane +: 10] = ~shade;
            2:       px_cur[10 * lane +: 10] = 10'($urandom);
            default: px_cur[10 * lane +: 10] = shade + 10'd64;
          endcase
        end
        if (y == 0 && b == 0) begin
          sof_sent = 1'b1;
        end
      end
    end
    @(negedge clk);
    px_valid = 1'b0;
    px_sof   = 1'b0;
    px_sol   = 1'b0;
    px_eol   = 1'b0;
    px_eof   = 1'b0;
  endtask

  // ==========================================================================
  // Match-error input
  // ==========================================================================
  task automatic send_match_errors();
    bit taken;
    wait (sof_sent);
    repeat (2) @(negedge clk);
    for (int k = 0; k < BLOCKS; k++) begin
      me_valid = 1'b1;
      me_sof   = k == 0;
      me_data  = 16'(100 + (k * 37) % 64);
      do begin
        taken = me_ready === 1'b1;
        @(negedge clk);
      end while (!taken);
    end
    me_valid = 1'b0;
    me_sof   = 1'b0;
    me_data  = 16'h0;
  endtask

  // ==========================================================================
  // Result output
  // ==========================================================================
  always @(negedge clk) begin
    res_ready = core_live;
    if (core_live && res_valid === 1'b1) begin
      beat++;
      if (res_last === 1'b1 || beat == BEATS) begin
        packets++;
        beat = 0;
      end
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    #(TIMEOUT_NS);
    error("watchdog: no packet within the run time");
    finish_run();
  end

  task automatic finish_run();
    read_fewest = read_cycles[0];
    foreach (read_cycles[index]) begin
      if (read_cycles[index] < read_fewest) begin
        read_fewest = read_cycles[index];
      end
    end
    $display("detector idle %0d cycles (%0d after the last packet), gate open at most %0d in a row",
             idle_cycles, idle_after_packet, open_longest);
    $display("%0d divisions checked, %0d regions' signs checked (%0d negative gains, %0d negative offsets)",
             divisions, regions, negative_gains, negative_offsets);
    $display("%0d SRAM wrappers' gate enables checked, each read gate open at least %0d cycles",
             SRAMS, read_fewest);
    $display("%0d packets received, %0d errors", packets, errors);
    if (errors == 0 && packets == FRAMES
        && divisions == FRAMES * DIVISIONS && regions == FRAMES * REGIONS
        && idle_after_packet >= IDLE_TAIL
        && negative_gains > 0 && negative_gains < FRAMES * REGIONS
        && negative_offsets > 0 && negative_offsets < FRAMES * REGIONS
        && read_fewest > 0) begin
      $display("INTERNAL PASS");
    end else begin
      $display("INTERNAL FAIL");
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    core_live         = 1'b0;
    sof_sent          = 1'b0;
    errors            = 0;
    beat              = 0;
    packets           = 0;
    open_run          = 0;
    open_longest      = 0;
    idle_cycles       = 0;
    idle_after_packet = 0;
    last_phase        = PH_IDLE;
    count_expected    = 0;
    divisions         = 0;
    gain_sign         = 1'b0;
    offset_sign       = 1'b0;
    regions           = 0;
    negative_gains    = 0;
    negative_offsets  = 0;
    foreach (read_cycles[index]) begin
      read_expected[index] = 1'b0;
      read_cycles[index]   = 0;
    end

    // idle inputs, both resets asserted
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    px_valid  = 1'b0;
    px_sof    = 1'b0;
    px_eof    = 1'b0;
    px_sol    = 1'b0;
    px_eol    = 1'b0;
    px_cur    = 40'h0;
    px_prev   = 40'h0;
    me_valid  = 1'b0;
    me_sof    = 1'b0;
    me_data   = 16'h0;
    res_ready = 1'b0;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = 8'h00;
    cfg_wdata = 32'h0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 16'h0;

    fork
      reset_core();
      reset_reg();
    join
    reg_write(REG_GEOMETRY, GEOMETRY);

    // one frame per packet, then the idle tail
    for (int frame = 1; frame <= FRAMES; frame++) begin
      sof_sent = 1'b0;
      fork
        send_frame();
        send_match_errors();
        wait (packets == frame);
      join
      $display("%0t: packet %0d received", $realtime, frame);
    end
    repeat (IDLE_TAIL + 100) @(negedge clk);
    finish_run();
  end

endmodule
