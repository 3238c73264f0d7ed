// ============================================================================
// scd_det.sv: frame features, recursive filters and frame class
// ============================================================================
module scd_det (
  input  logic        clk,
  input  logic        rst_sync,
  input  logic        scan_en,

  // frame control and context
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic        ctx_ref_valid,
  input  logic [2:0]  ctx_bw_log2,
  input  logic [12:0] ctx_lines,

  // thresholds of the frame
  input  logic [15:0] ctx_cut_hd,
  input  logic [15:0] ctx_cut_me,
  input  logic [7:0]  ctx_fade_frac,
  input  logic [15:0] ctx_flash_step,
  input  logic [3:0]  ctx_fade_enter,
  input  logic [3:0]  ctx_fade_exit,
  input  logic [2:0]  ctx_filter_k,

  // histogram distance
  input  logic        hist_done,
  input  logic [26:0] hist_hd,

  // fit totals
  input  logic        fit_done,
  input  logic [11:0] fit_fc,
  input  logic [11:0] fit_nf,
  input  logic [35:0] fit_sxf,
  input  logic [35:0] fit_syf,
  input  logic [26:0] fit_me_sum,
  input  logic [11:0] fit_me_n,

  // class beat and last counts
  output logic        det_done,
  output logic [63:0] det_beat,
  output logic [11:0] det_last_fc,
  output logic [11:0] det_last_nf,
  output logic        det_busy
);

  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_CUT    = 2'd1;
  localparam logic [1:0] CLASS_FADE   = 2'd2;
  localparam logic [1:0] CLASS_FLASH  = 2'd3;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_LOAD,
    PH_ITER,
    PH_STORE,
    PH_COMPARE,
    PH_UPDATE,
    PH_DONE
  } phase_t;

  typedef enum logic [1:0] {
    SEL_HD,
    SEL_DM,
    SEL_ME
  } select_t;

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================
  logic    rst_q;
  logic    gclk;
  logic    gate_enable;
  phase_t  phase;
  select_t select;
  logic    running;

  always_ff @(posedge clk) begin
    rst_q <= rst_sync;
  end

  assign running     = (phase != PH_IDLE);
  assign gate_enable = frame_start | frame_abort | hist_done | fit_done | running | rst_q;

  scd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Frame tracking
  // ==========================================================================
  logic live;
  logic hist_seen;
  logic fit_seen;
  logic start;

  // both results of an accepted frame that was not aborted
  assign start = live & (hist_seen | hist_done) & (fit_seen | fit_done);

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      live      <= 1'b0;
      hist_seen <= 1'b0;
      fit_seen  <= 1'b0;
    end else if (frame_start) begin
      // A frame that is accepted and aborted on its px_sof beat brings
      // frame_start and frame_abort together: the abort wins.
      live      <= ~frame_abort;
      hist_seen <= 1'b0;
      fit_seen  <= 1'b0;
    end else begin
      if (frame_abort | start) begin
        live <= 1'b0;
      end
      if (hist_done) begin
        hist_seen <= 1'b1;
      end
      if (fit_done) begin
        fit_seen <= 1'b1;
      end
    end
  end

  assign det_busy = live | running;

  // ==========================================================================
  // Result capture
  // ==========================================================================
  logic [26:0] cap_hd;
  logic [36:0] cap_step;
  logic        cap_negative;
  logic [11:0] cap_fc;
  logic [11:0] cap_nf;
  logic [26:0] cap_me_sum;
  logic [11:0] cap_me_n;

  always_ff @(posedge gclk) begin
    if (hist_done) begin
      cap_hd <= hist_hd;
    end
    if (fit_done) begin
      cap_step   <= {1'b0, fit_syf} - {1'b0, fit_sxf};
      cap_fc     <= fit_fc;
      cap_nf     <= fit_nf;
      cap_me_sum <= fit_me_sum;
      cap_me_n   <= fit_me_n;
    end

    // luma step to sign and magnitude, in place while the first division loads
    if (phase == PH_LOAD && select == SEL_HD) begin
      cap_negative <= cap_step[36];
      if (cap_step[36]) begin
        cap_step <= -cap_step;
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [3:0] div_count;

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      phase <= PH_IDLE;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (start) begin
            phase <= PH_LOAD;
          end
        end
        PH_LOAD: begin
          phase <= PH_ITER;
        end
        PH_ITER: begin
          if (div_count == 4'd0) begin
            phase <= PH_STORE;
          end
        end
        PH_STORE: begin
          if (select == SEL_ME) begin
            phase <= PH_COMPARE;
          end else begin
            phase <= PH_LOAD;
          end
        end
        PH_COMPARE: begin
          phase <= PH_UPDATE;
        end
        PH_UPDATE: begin
          phase <= PH_DONE;
        end
        default: begin
          phase <= PH_IDLE;
        end
      endcase
    end
  end

  assign det_done = (phase == PH_DONE);

  // ==========================================================================
  // Divider, one quotient bit a cycle
  // ==========================================================================
  // The three divisions share one restoring divider. The dividend is split at
  // bit 16: a high part at or above the divisor means a quotient of 2^16 or
  // more, which saturates, and otherwise seeds the partial remainder. With
  // Npix = 60 * H * 2^bw_log2 the power of two is folded into the dividend.
  logic [17:0] lines60;
  logic [1:0]  width_shift;
  logic [37:0] hd_dividend;
  logic [35:0] dm_dividend;
  logic [21:0] load_high;
  logic [15:0] load_low;
  logic [17:0] divisor;
  logic [17:0] div_divisor;
  logic [17:0] div_rem;
  logic [15:0] div_bits;
  logic        div_over;
  logic [18:0] trial;
  logic [15:0] quotient;

  assign width_shift = 2'(ctx_bw_log2 - 3'd4);
  assign hd_dividend = {cap_hd, 11'd0} >> width_shift;
  assign dm_dividend = cap_step[35:0] >> width_shift;

  always_comb begin
    case (select)
      SEL_HD: begin
        load_high = hd_dividend[37:16];
        load_low  = hd_dividend[15:0];
      end
      SEL_DM: begin
        load_high = {2'd0, dm_dividend[35:16]};
        load_low  = dm_dividend[15:0];
      end
      default: begin
        load_high = {11'd0, cap_me_sum[26:16]};
        load_low  = cap_me_sum[15:0];
      end
    endcase
  end

  assign divisor  = (select == SEL_ME) ? {6'd0, cap_me_n} : lines60;
  assign trial    = {div_rem, div_bits[15]} - {1'b0, div_divisor};
  assign quotient = div_over ? 16'hFFFF : div_bits;

  always_ff @(posedge gclk) begin
    if (phase == PH_IDLE) begin
      lines60 <= 18'({ctx_lines, 6'd0} - {ctx_lines, 2'd0});
      select  <= SEL_HD;
    end
    if (phase == PH_LOAD) begin
      div_divisor <= divisor;
      div_rem     <= load_high[17:0];
      div_bits    <= load_low;
      div_over    <= (load_high >= {4'd0, divisor});
      div_count   <= 4'd15;
    end
    if (phase == PH_ITER) begin
      div_count <= div_count - 4'd1;
      if (trial[18]) begin
        div_rem  <= {div_rem[16:0], div_bits[15]};
        div_bits <= {div_bits[14:0], 1'b0};
      end else begin
        div_rem  <= trial[17:0];
        div_bits <= {div_bits[14:0], 1'b1};
      end
    end
    if (phase == PH_STORE) begin
      case (select)
        SEL_HD: begin
          select <= SEL_DM;
        end
        default: begin
          select <= SEL_ME;
        end
      endcase
    end
  end

  // ==========================================================================
  // Features
  // ==========================================================================
  logic [15:0] hd_value;
  logic [15:0] dm_value;
  logic [15:0] me_value;

  always_ff @(posedge gclk) begin
    if (phase == PH_STORE) begin
      case (select)
        SEL_HD: begin
          hd_value <= quotient;
        end
        SEL_DM: begin
          if (quotient[15]) begin
            dm_value <= cap_negative ? 16'h8000 : 16'h7FFF;
          end else begin
            dm_value <= cap_negative ? -quotient : quotient;
          end
        end
        default: begin
          me_value <= quotient;
        end
      endcase
    end
  end

  // fade fraction product, shift and add during the first division
  logic [7:0]  frac_bits;
  logic [19:0] frac_product;

  always_ff @(posedge gclk) begin
    if (phase == PH_IDLE) begin
      frac_bits    <= ctx_fade_frac;
      frac_product <= 20'd0;
    end
    if (phase == PH_ITER && select == SEL_HD && div_count[3]) begin
      frac_bits    <= {frac_bits[6:0], 1'b0};
      frac_product <= {frac_product[18:0], 1'b0} + (frac_bits[7] ? {8'd0, cap_nf} : 20'd0);
    end
  end

  // ==========================================================================
  // Comparisons and filter steps
  // ==========================================================================
  logic [15:0] hd_filter;
  logic [15:0] me_filter;
  logic        primed;
  logic [16:0] hd_threshold;
  logic [16:0] me_threshold;
  logic [17:0] dm_wide;
  logic [17:0] step_wide;
  logic [17:0] flash_fall;
  logic        jump;
  logic        me_jump;
  logic        flash_up;
  logic        flash_down;
  logic        fade_event;
  logic [16:0] hd_delta;
  logic [16:0] me_delta;
  logic [15:0] hd_step;
  logic [15:0] me_step;

  assign hd_threshold = {1'b0, primed ? hd_filter : 16'd0} + {1'b0, ctx_cut_hd};
  assign me_threshold = {1'b0, primed ? me_filter : 16'd0} + {1'b0, ctx_cut_me};
  assign dm_wide      = {{2{dm_value[15]}}, dm_value};
  assign step_wide    = {2'd0, ctx_flash_step};
  assign flash_fall   = dm_wide + step_wide;
  assign hd_delta     = {1'b0, hd_value} - {1'b0, hd_filter};
  assign me_delta     = {1'b0, me_value} - {1'b0, me_filter};

  always_ff @(posedge gclk) begin
    if (phase == PH_COMPARE) begin
      jump       <= ({1'b0, hd_value} >= hd_threshold);
      me_jump    <= ({1'b0, me_value} >= me_threshold);
      flash_up   <= ($signed(dm_wide) >= $signed(step_wide));
      flash_down <= ($signed(flash_fall) <= 18'sd0);
      fade_event <= (cap_fc != 12'd0) & ({cap_fc, 8'd0} >= frac_product);
      hd_step    <= 16'($signed(hd_delta) >>> ctx_filter_k);
      me_step    <= 16'($signed(me_delta) >>> ctx_filter_k);
    end
  end

  // ==========================================================================
  // Class state machine
  // ==========================================================================
  logic       flash_pending;
  logic       fade;
  logic [3:0] enter_count;
  logic [3:0] exit_count;
  logic [1:0] class_next;
  logic       pending_next;
  logic       fade_next;
  logic [3:0] enter_next;
  logic [3:0] exit_next;

  always_comb begin
    class_next   = CLASS_NORMAL;
    pending_next = 1'b0;
    fade_next    = fade;
    enter_next   = enter_count;
    exit_next    = exit_count;
    if (!ctx_ref_valid) begin
      fade_next  = 1'b0;
      enter_next = 4'd0;
      exit_next  = 4'd0;
    end else if (flash_pending && flash_down) begin
      class_next = CLASS_FLASH;
    end else if (flash_up && jump) begin
      class_next   = CLASS_FLASH;
      pending_next = 1'b1;
    end else if (jump && me_jump) begin
      class_next = CLASS_CUT;
      fade_next  = 1'b0;
      enter_next = 4'd0;
      exit_next  = 4'd0;
    end else begin
      if (fade_event) begin
        if (enter_count != 4'd15) begin
          enter_next = enter_count + 4'd1;
        end
        exit_next = 4'd0;
        if (enter_next >= ctx_fade_enter) begin
          fade_next = 1'b1;
        end
      end else begin
        enter_next = 4'd0;
        if (fade) begin
          if (exit_count != 4'd15) begin
            exit_next = exit_count + 4'd1;
          end
          if (exit_next >= ctx_fade_exit) begin
            fade_next = 1'b0;
            exit_next = 4'd0;
          end
        end
      end
      class_next = fade_next ? CLASS_FADE : CLASS_NORMAL;
    end
  end

  // ==========================================================================
  // State update and class beat
  // ==========================================================================
  logic [7:0] sequence_number;
  logic       filter_go;

  // filters follow normal and fade frames only
  assign filter_go = ~class_next[0];

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      flash_pending   <= 1'b0;
      fade            <= 1'b0;
      enter_count     <= 4'd0;
      exit_count      <= 4'd0;
      primed          <= 1'b0;
      hd_filter       <= 16'd0;
      me_filter       <= 16'd0;
      sequence_number <= 8'd0;
      det_beat        <= 64'd0;
      det_last_fc     <= 12'd0;
      det_last_nf     <= 12'd0;
    end else if (phase == PH_UPDATE) begin
      flash_pending   <= pending_next;
      fade            <= fade_next;
      enter_count     <= enter_next;
      exit_count      <= exit_next;
      sequence_number <= sequence_number + 8'd1;
      det_beat        <= {me_value, dm_value, hd_value, sequence_number, 4'd0, fade_next, ctx_ref_valid, class_next};
      det_last_fc     <= cap_fc;
      det_last_nf     <= cap_nf;
      if (!ctx_ref_valid) begin
        primed    <= 1'b0;
        hd_filter <= 16'd0;
        me_filter <= 16'd0;
      end else if (filter_go) begin
        primed <= 1'b1;
        if (primed) begin
          hd_filter <= hd_filter + hd_step;
          me_filter <= me_filter + me_step;
        end else begin
          hd_filter <= hd_value;
          me_filter <= me_value;
        end
      end
    end
  end

endmodule
