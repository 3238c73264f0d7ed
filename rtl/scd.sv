// ============================================================================
// scd.sv: scene-cut and fade detector top
// ============================================================================
module scd #(
  parameter int HIST_BINS = 32
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  // pixel input
  input  logic        px_valid,
  input  logic        px_sof,
  input  logic        px_eof,
  input  logic        px_sol,
  input  logic        px_eol,
  input  logic [39:0] px_cur,
  input  logic [39:0] px_prev,

  // match-error input
  input  logic        me_valid,
  output logic        me_ready,
  input  logic        me_sof,
  input  logic [15:0] me_data,

  // result output
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_first,
  output logic        res_last,
  output logic [63:0] res_data,

  // register port
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_sync;
  logic reg_rst_sync;

  scd_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (rst_sync)
  );

  scd_reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (reg_rst_sync)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  // configuration and frame context
  logic         cfg_enable;
  logic [2:0]   cfg_bw_log2;
  logic [2:0]   cfg_bh_log2;
  logic [2:0]   ctx_bw_log2;
  logic         ctx_ref_valid;
  logic [12:0]  ctx_lines;
  logic [15:0]  ctx_cut_hd;
  logic [15:0]  ctx_cut_me;
  logic [7:0]   ctx_fade_frac;
  logic [7:0]   ctx_gain_min;
  logic [13:0]  ctx_res_max;
  logic [15:0]  ctx_gain_tol;
  logic [15:0]  ctx_me_max;
  logic [15:0]  ctx_flash_step;
  logic [3:0]   ctx_fade_enter;
  logic [3:0]   ctx_fade_exit;
  logic [2:0]   ctx_filter_k;

  // frame events and status
  logic         frame_start;
  logic         frame_end;
  logic         frame_abort;
  logic         sof_mark;
  logic         sof_accepted;
  logic         drop_pulse;
  logic         malformed_pulse;
  logic         pixel_pulse;
  logic         active_pulse;
  logic         hist_valid;
  logic         frame_busy;
  logic         tail_busy;
  logic         acc_busy;
  logic         hist_busy;
  logic         fit_busy;
  logic         det_busy;
  logic         res_loading;
  logic         pkt_drop_pulse;
  logic         pkt_pending;
  logic         me_missing_pulse;
  logic         me_discard_pulse;

  // segment sums
  logic         seg_valid;
  logic [5:0]   seg_col;
  logic [5:0]   seg_row;
  logic         seg_first_line;
  logic         seg_row_end;
  logic [7:0]   seg_lines;
  logic         seg_frame_end;
  logic [16:0]  seg_sx;
  logic [16:0]  seg_sy;
  logic [26:0]  seg_sxx;
  logic [26:0]  seg_syy;
  logic [26:0]  seg_sxy;

  // histogram pixels
  logic         hpx_valid;
  logic [39:0]  hpx_cur;
  logic [3:0]   hpx_region;
  logic         hpx_seg_end;
  logic         hpx_first_line;

  // block sums
  logic         blk_valid;
  logic         blk_ready;
  logic [5:0]   blk_row;
  logic [5:0]   blk_col;
  logic [14:0]  blk_n;
  logic [23:0]  blk_sx;
  logic [23:0]  blk_sy;
  logic [33:0]  blk_sxx;
  logic [33:0]  blk_syy;
  logic [33:0]  blk_sxy;
  logic         blk_last;

  // match errors to the fit engine
  logic         me_req;
  logic [10:0]  me_idx;
  logic         me_ack;
  logic [15:0]  me_value;
  logic         me_present;

  // frame results
  logic         hist_done;
  logic [26:0]  hist_hd;
  logic         fit_done;
  logic [11:0]  fit_fc;
  logic [11:0]  fit_nf;
  logic [35:0]  fit_sxf;
  logic [35:0]  fit_syf;
  logic [26:0]  fit_me_sum;
  logic [11:0]  fit_me_n;
  logic [3:0]   reg_idx;
  logic [47:0]  reg_data;
  logic         det_done;
  logic [63:0]  det_beat;
  logic [11:0]  det_last_fc;
  logic [11:0]  det_last_nf;

  // register access
  logic         acc_req;
  logic         acc_we;
  logic [7:0]   acc_addr;
  logic [31:0]  acc_wdata;
  logic [31:0]  acc_rdata;

  // accumulator SRAMs
  logic         acc_ram0_ce;
  logic         acc_ram0_we;
  logic [5:0]   acc_ram0_addr;
  logic [149:0] acc_ram0_wdata;
  logic [149:0] acc_ram0_rdata;
  logic         acc_ram1_ce;
  logic         acc_ram1_we;
  logic [5:0]   acc_ram1_addr;
  logic [149:0] acc_ram1_wdata;
  logic [149:0] acc_ram1_rdata;

  // histogram SRAMs
  logic         hist_ram0_ce;
  logic         hist_ram0_we;
  logic [7:0]   hist_ram0_addr;
  logic [63:0]  hist_ram0_wdata;
  logic [63:0]  hist_ram0_rdata;
  logic         hist_ram1_ce;
  logic         hist_ram1_we;
  logic [7:0]   hist_ram1_addr;
  logic [63:0]  hist_ram1_wdata;
  logic [63:0]  hist_ram1_rdata;
  logic         hist_ram2_ce;
  logic         hist_ram2_we;
  logic [7:0]   hist_ram2_addr;
  logic [63:0]  hist_ram2_wdata;
  logic [63:0]  hist_ram2_rdata;
  logic         hist_ram3_ce;
  logic         hist_ram3_we;
  logic [7:0]   hist_ram3_addr;
  logic [63:0]  hist_ram3_wdata;
  logic [63:0]  hist_ram3_rdata;

  // record SRAMs
  logic         rec0_ce;
  logic         rec0_we;
  logic [7:0]   rec0_addr;
  logic [127:0] rec0_wdata;
  logic [127:0] rec0_rdata;
  logic         rec1_ce;
  logic         rec1_we;
  logic [7:0]   rec1_addr;
  logic [127:0] rec1_wdata;
  logic [127:0] rec1_rdata;
  logic         rec2_ce;
  logic         rec2_we;
  logic [7:0]   rec2_addr;
  logic [127:0] rec2_wdata;
  logic [127:0] rec2_rdata;
  logic         rec3_ce;
  logic         rec3_we;
  logic [7:0]   rec3_addr;
  logic [127:0] rec3_wdata;
  logic [127:0] rec3_rdata;

  assign tail_busy = acc_busy | hist_busy | fit_busy | det_busy | res_loading;

  // ==========================================================================
  // Pixel front end and accumulation
  // ==========================================================================
  scd_pfe u_pfe (
    .clk             (clk),
    .rst_sync        (rst_sync),
    .scan_en         (scan_en),
    .px_valid        (px_valid),
    .px_sof          (px_sof),
    .px_eof          (px_eof),
    .px_sol          (px_sol),
    .px_eol          (px_eol),
    .px_cur          (px_cur),
    .px_prev         (px_prev),
    .cfg_enable      (cfg_enable),
    .cfg_bw_log2     (cfg_bw_log2),
    .cfg_bh_log2     (cfg_bh_log2),
    .tail_busy       (tail_busy),
    .frame_done      (det_done),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_abort     (frame_abort),
    .sof_mark        (sof_mark),
    .sof_accepted    (sof_accepted),
    .drop_pulse      (drop_pulse),
    .malformed_pulse (malformed_pulse),
    .pixel_pulse     (pixel_pulse),
    .active_pulse    (active_pulse),
    .ctx_bw_log2     (ctx_bw_log2),
    /* verilator lint_off PINCONNECTEMPTY */
    .ctx_bh_log2     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ctx_ref_valid   (ctx_ref_valid),
    .ctx_lines       (ctx_lines),
    .hist_valid      (hist_valid),
    .busy            (frame_busy),
    .seg_valid       (seg_valid),
    .seg_col         (seg_col),
    .seg_row         (seg_row),
    .seg_first_line  (seg_first_line),
    .seg_row_end     (seg_row_end),
    .seg_lines       (seg_lines),
    .seg_frame_end   (seg_frame_end),
    .seg_sx          (seg_sx),
    .seg_sy          (seg_sy),
    .seg_sxx         (seg_sxx),
    .seg_syy         (seg_syy),
    .seg_sxy         (seg_sxy),
    .hpx_valid       (hpx_valid),
    .hpx_cur         (hpx_cur),
    .hpx_region      (hpx_region),
    .hpx_seg_end     (hpx_seg_end),
    .hpx_first_line  (hpx_first_line)
  );

  scd_acc u_acc (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .scan_en        (scan_en),
    .ctx_bw_log2    (ctx_bw_log2),
    .frame_abort    (frame_abort),
    .seg_valid      (seg_valid),
    .seg_col        (seg_col),
    .seg_row        (seg_row),
    .seg_first_line (seg_first_line),
    .seg_row_end    (seg_row_end),
    .seg_lines      (seg_lines),
    .seg_frame_end  (seg_frame_end),
    .seg_sx         (seg_sx),
    .seg_sy         (seg_sy),
    .seg_sxx        (seg_sxx),
    .seg_syy        (seg_syy),
    .seg_sxy        (seg_sxy),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_row        (blk_row),
    .blk_col        (blk_col),
    .blk_n          (blk_n),
    .blk_sx         (blk_sx),
    .blk_sy         (blk_sy),
    .blk_sxx        (blk_sxx),
    .blk_syy        (blk_syy),
    .blk_sxy        (blk_sxy),
    .blk_last       (blk_last),
    .acc_busy       (acc_busy),
    .ram0_ce        (acc_ram0_ce),
    .ram0_we        (acc_ram0_we),
    .ram0_addr      (acc_ram0_addr),
    .ram0_wdata     (acc_ram0_wdata),
    .ram0_rdata     (acc_ram0_rdata),
    .ram1_ce        (acc_ram1_ce),
    .ram1_we        (acc_ram1_we),
    .ram1_addr      (acc_ram1_addr),
    .ram1_wdata     (acc_ram1_wdata),
    .ram1_rdata     (acc_ram1_rdata)
  );

  scd_sram_acc u_acc_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (acc_ram0_ce),
    .we      (acc_ram0_we),
    .addr    (acc_ram0_addr),
    .wdata   (acc_ram0_wdata),
    .rdata   (acc_ram0_rdata)
  );

  scd_sram_acc u_acc_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (acc_ram1_ce),
    .we      (acc_ram1_we),
    .addr    (acc_ram1_addr),
    .wdata   (acc_ram1_wdata),
    .rdata   (acc_ram1_rdata)
  );

  // ==========================================================================
  // Histograms
  // ==========================================================================
  scd_hist #(
    .HIST_BINS (HIST_BINS)
  ) u_hist (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .frame_abort    (frame_abort),
    .ctx_ref_valid  (ctx_ref_valid),
    .hpx_valid      (hpx_valid),
    .hpx_cur        (hpx_cur),
    .hpx_region     (hpx_region),
    .hpx_seg_end    (hpx_seg_end),
    .hpx_first_line (hpx_first_line),
    .hist_done      (hist_done),
    .hist_hd        (hist_hd),
    .hist_busy      (hist_busy),
    .ram0_ce        (hist_ram0_ce),
    .ram0_we        (hist_ram0_we),
    .ram0_addr      (hist_ram0_addr),
    .ram0_wdata     (hist_ram0_wdata),
    .ram0_rdata     (hist_ram0_rdata),
    .ram1_ce        (hist_ram1_ce),
    .ram1_we        (hist_ram1_we),
    .ram1_addr      (hist_ram1_addr),
    .ram1_wdata     (hist_ram1_wdata),
    .ram1_rdata     (hist_ram1_rdata),
    .ram2_ce        (hist_ram2_ce),
    .ram2_we        (hist_ram2_we),
    .ram2_addr      (hist_ram2_addr),
    .ram2_wdata     (hist_ram2_wdata),
    .ram2_rdata     (hist_ram2_rdata),
    .ram3_ce        (hist_ram3_ce),
    .ram3_we        (hist_ram3_we),
    .ram3_addr      (hist_ram3_addr),
    .ram3_wdata     (hist_ram3_wdata),
    .ram3_rdata     (hist_ram3_rdata)
  );

  scd_sram_hist u_hist_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hist_ram0_ce),
    .we      (hist_ram0_we),
    .addr    (hist_ram0_addr),
    .wdata   (hist_ram0_wdata),
    .rdata   (hist_ram0_rdata)
  );

  scd_sram_hist u_hist_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hist_ram1_ce),
    .we      (hist_ram1_we),
    .addr    (hist_ram1_addr),
    .wdata   (hist_ram1_wdata),
    .rdata   (hist_ram1_rdata)
  );

  scd_sram_hist u_hist_sram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hist_ram2_ce),
    .we      (hist_ram2_we),
    .addr    (hist_ram2_addr),
    .wdata   (hist_ram2_wdata),
    .rdata   (hist_ram2_rdata)
  );

  scd_sram_hist u_hist_sram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hist_ram3_ce),
    .we      (hist_ram3_we),
    .addr    (hist_ram3_addr),
    .wdata   (hist_ram3_wdata),
    .rdata   (hist_ram3_rdata)
  );

  // ==========================================================================
  // Fit engine and match errors
  // ==========================================================================
  scd_fit u_fit (
    .clk           (clk),
    .rst_sync      (rst_sync),
    .scan_en       (scan_en),
    .ctx_ref_valid (ctx_ref_valid),
    .ctx_gain_min  (ctx_gain_min),
    .ctx_res_max   (ctx_res_max),
    .ctx_gain_tol  (ctx_gain_tol),
    .ctx_me_max    (ctx_me_max),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_row       (blk_row),
    .blk_col       (blk_col),
    .blk_n         (blk_n),
    .blk_sx        (blk_sx),
    .blk_sy        (blk_sy),
    .blk_sxx       (blk_sxx),
    .blk_syy       (blk_syy),
    .blk_sxy       (blk_sxy),
    .blk_last      (blk_last),
    .me_req        (me_req),
    .me_idx        (me_idx),
    .me_ack        (me_ack),
    .me_value      (me_value),
    .me_present    (me_present),
    .rec0_ce       (rec0_ce),
    .rec0_we       (rec0_we),
    .rec0_addr     (rec0_addr),
    .rec0_wdata    (rec0_wdata),
    .rec1_ce       (rec1_ce),
    .rec1_we       (rec1_we),
    .rec1_addr     (rec1_addr),
    .rec1_wdata    (rec1_wdata),
    .rec2_ce       (rec2_ce),
    .rec2_we       (rec2_we),
    .rec2_addr     (rec2_addr),
    .rec2_wdata    (rec2_wdata),
    .rec3_ce       (rec3_ce),
    .rec3_we       (rec3_we),
    .rec3_addr     (rec3_addr),
    .rec3_wdata    (rec3_wdata),
    .rec0_rdata    (rec0_rdata),
    .rec1_rdata    (rec1_rdata),
    .rec2_rdata    (rec2_rdata),
    .rec3_rdata    (rec3_rdata),
    .fit_done      (fit_done),
    .fit_fc        (fit_fc),
    .fit_nf        (fit_nf),
    .fit_sxf       (fit_sxf),
    .fit_syf       (fit_syf),
    .fit_me_sum    (fit_me_sum),
    .fit_me_n      (fit_me_n),
    .fit_busy      (fit_busy),
    .reg_idx       (reg_idx),
    .reg_data      (reg_data)
  );

  scd_sram_rec u_rec_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rec0_ce),
    .we      (rec0_we),
    .addr    (rec0_addr),
    .wdata   (rec0_wdata),
    .rdata   (rec0_rdata)
  );

  scd_sram_rec u_rec_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rec1_ce),
    .we      (rec1_we),
    .addr    (rec1_addr),
    .wdata   (rec1_wdata),
    .rdata   (rec1_rdata)
  );

  scd_sram_rec u_rec_sram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rec2_ce),
    .we      (rec2_we),
    .addr    (rec2_addr),
    .wdata   (rec2_wdata),
    .rdata   (rec2_rdata)
  );

  scd_sram_rec u_rec_sram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rec3_ce),
    .we      (rec3_we),
    .addr    (rec3_addr),
    .wdata   (rec3_wdata),
    .rdata   (rec3_rdata)
  );

  scd_me u_me (
    .clk              (clk),
    .rst_sync         (rst_sync),
    .scan_en          (scan_en),
    .me_valid         (me_valid),
    .me_ready         (me_ready),
    .me_sof           (me_sof),
    .me_data          (me_data),
    .sof_mark         (sof_mark),
    .sof_accepted     (sof_accepted),
    .frame_abort      (frame_abort),
    .me_req           (me_req),
    .me_idx           (me_idx),
    .me_ack           (me_ack),
    .me_value         (me_value),
    .me_present       (me_present),
    .me_missing_pulse (me_missing_pulse),
    .me_discard_pulse (me_discard_pulse)
  );

  // ==========================================================================
  // Frame detector and result packet
  // ==========================================================================
  scd_det u_det (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .frame_abort    (frame_abort),
    .ctx_ref_valid  (ctx_ref_valid),
    .ctx_bw_log2    (ctx_bw_log2),
    .ctx_lines      (ctx_lines),
    .ctx_cut_hd     (ctx_cut_hd),
    .ctx_cut_me     (ctx_cut_me),
    .ctx_fade_frac  (ctx_fade_frac),
    .ctx_flash_step (ctx_flash_step),
    .ctx_fade_enter (ctx_fade_enter),
    .ctx_fade_exit  (ctx_fade_exit),
    .ctx_filter_k   (ctx_filter_k),
    .hist_done      (hist_done),
    .hist_hd        (hist_hd),
    .fit_done       (fit_done),
    .fit_fc         (fit_fc),
    .fit_nf         (fit_nf),
    .fit_sxf        (fit_sxf),
    .fit_syf        (fit_syf),
    .fit_me_sum     (fit_me_sum),
    .fit_me_n       (fit_me_n),
    .det_done       (det_done),
    .det_beat       (det_beat),
    .det_last_fc    (det_last_fc),
    .det_last_nf    (det_last_nf),
    .det_busy       (det_busy)
  );

  scd_res u_res (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .scan_en        (scan_en),
    .det_done       (det_done),
    .det_beat       (det_beat),
    .reg_idx        (reg_idx),
    .reg_data       (reg_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_first      (res_first),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_loading    (res_loading),
    .pkt_drop_pulse (pkt_drop_pulse),
    .pkt_pending    (pkt_pending)
  );

  // ==========================================================================
  // Registers and register port
  // ==========================================================================
  scd_regs u_regs (
    .clk              (clk),
    .rst_sync         (rst_sync),
    .scan_en          (scan_en),
    .acc_req          (acc_req),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .frame_done       (det_done),
    .drop_pulse       (drop_pulse),
    .malformed_pulse  (malformed_pulse),
    .me_missing_pulse (me_missing_pulse),
    .me_discard_pulse (me_discard_pulse),
    .pkt_drop_pulse   (pkt_drop_pulse),
    .pixel_pulse      (pixel_pulse),
    .active_pulse     (active_pulse),
    .frame_busy       (frame_busy),
    .tail_busy        (tail_busy),
    .hist_valid       (hist_valid),
    .pkt_pending      (pkt_pending),
    .det_class        (det_beat[1:0]),
    .det_fade         (det_beat[3]),
    .det_hd           (det_beat[31:16]),
    .det_dm           (det_beat[47:32]),
    .det_last_fc      (det_last_fc),
    .det_last_nf      (det_last_nf),
    .cfg_enable       (cfg_enable),
    .cfg_bw_log2      (cfg_bw_log2),
    .cfg_bh_log2      (cfg_bh_log2),
    .frame_start      (frame_start),
    .ctx_cut_hd       (ctx_cut_hd),
    .ctx_cut_me       (ctx_cut_me),
    .ctx_fade_frac    (ctx_fade_frac),
    .ctx_gain_min     (ctx_gain_min),
    .ctx_res_max      (ctx_res_max),
    .ctx_gain_tol     (ctx_gain_tol),
    .ctx_me_max       (ctx_me_max),
    .ctx_flash_step   (ctx_flash_step),
    .ctx_fade_enter   (ctx_fade_enter),
    .ctx_fade_exit    (ctx_fade_exit),
    .ctx_filter_k     (ctx_filter_k)
  );

  scd_cfg_bridge u_bridge (
    .reg_clk      (reg_clk),
    .reg_rst_sync (reg_rst_sync),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .clk          (clk),
    .rst_sync     (rst_sync),
    .acc_req      (acc_req),
    .acc_we       (acc_we),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_rdata    (acc_rdata)
  );

endmodule
