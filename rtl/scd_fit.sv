// ============================================================================
// scd_fit.sv: block gain and offset fit, records and regions
// ============================================================================
module scd_fit (
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  // frame context
  input  logic         ctx_ref_valid,
  input  logic [7:0]   ctx_gain_min,
  input  logic [13:0]  ctx_res_max,
  input  logic [15:0]  ctx_gain_tol,
  input  logic [15:0]  ctx_me_max,

  // block sums
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [5:0]   blk_row,
  input  logic [5:0]   blk_col,
  input  logic [14:0]  blk_n,
  input  logic [23:0]  blk_sx,
  input  logic [23:0]  blk_sy,
  input  logic [33:0]  blk_sxx,
  input  logic [33:0]  blk_syy,
  input  logic [33:0]  blk_sxy,
  input  logic         blk_last,

  // match error
  output logic         me_req,
  output logic [10:0]  me_idx,
  input  logic         me_ack,
  input  logic [15:0]  me_value,
  input  logic         me_present,

  // record SRAMs, of which only gain, valid and flat are read back
  output logic         rec0_ce,
  output logic         rec0_we,
  output logic [7:0]   rec0_addr,
  output logic [127:0] rec0_wdata,
  output logic         rec1_ce,
  output logic         rec1_we,
  output logic [7:0]   rec1_addr,
  output logic [127:0] rec1_wdata,
  output logic         rec2_ce,
  output logic         rec2_we,
  output logic [7:0]   rec2_addr,
  output logic [127:0] rec2_wdata,
  output logic         rec3_ce,
  output logic         rec3_we,
  output logic [7:0]   rec3_addr,
  output logic [127:0] rec3_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rec0_rdata,
  input  logic [127:0] rec1_rdata,
  input  logic [127:0] rec2_rdata,
  input  logic [127:0] rec3_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // frame results
  output logic         fit_done,
  output logic [11:0]  fit_fc,
  output logic [11:0]  fit_nf,
  output logic [35:0]  fit_sxf,
  output logic [35:0]  fit_syf,
  output logic [26:0]  fit_me_sum,
  output logic [11:0]  fit_me_n,
  output logic         fit_busy,

  // region results
  input  logic [3:0]   reg_idx,
  output logic [47:0]  reg_data
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // A block spends three 24-cycle slots in the engine, and a new block enters
  // at the end of every slot. Every register below is written once a block and
  // read within 24 cycles of that write, so three blocks overlap with no stall.
  // Captures run in every slot, with or without a block. Only the shared
  // dividers and the side effects are qualified by the slot valid bits.
  // A product issued in phase p is on the product register in phase p + 4,
  // and a quotient loaded in phase p is read in phase p + 17. Phases count
  // within the slot named in the group title.

  // slot 1: multiplier issues
  localparam logic [4:0] ISSUE_N_SXX    = 5'd0;
  localparam logic [4:0] ISSUE_N_SXY    = 5'd1;
  localparam logic [4:0] ISSUE_CXX      = 5'd2;
  localparam logic [4:0] ISSUE_CXY      = 5'd3;
  localparam logic [4:0] ISSUE_N_SYY    = 5'd4;
  localparam logic [4:0] ISSUE_CYY      = 5'd6;
  localparam int         ISSUE_N2       = 9;

  // slot 1: captures
  localparam int         TAKE_CXX       = 6;
  localparam int         TAKE_CXY       = 7;
  localparam int         LOAD_GAIN      = 8;
  localparam int         TAKE_CYY       = 10;
  localparam int         TAKE_N2        = ISSUE_N2 + 4;
  localparam int         TEST_FLAT      = 14;

  // slot 2
  localparam int         READ_RECORD    = 0;
  localparam int         ADD_TOTALS     = 0;
  localparam int         TAKE_GAIN      = 1;
  localparam int         TAKE_RECORD    = 3;
  localparam logic [4:0] ISSUE_E        = 5'd7;
  localparam logic [4:0] ISSUE_U        = 5'd8;
  localparam logic [4:0] ADDEND_CYY     = 5'd9;
  localparam logic [4:0] ADDEND_SY      = 5'd10;
  localparam int         LOAD_RESIDUAL  = 11;
  localparam int         TAKE_U         = 12;
  localparam int         LOAD_OFFSET    = 13;

  // slot 3
  localparam int         COMPARE        = 0;
  localparam int         COMPARE_SIZE   = 1;
  localparam int         TAKE_RESIDUAL  = 4;
  localparam int         TEST_RESIDUAL  = 5;
  localparam int         TAKE_OFFSET    = 6;
  localparam int         UPDATE         = 7;

  // region pass steps
  localparam logic [4:0] PASS_SELECT    = 5'd0;
  localparam logic [4:0] PASS_LOAD      = 5'd1;
  localparam logic [4:0] PASS_TAKE      = 5'd18;

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================
  logic rst_q;
  logic fit_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst_sync;
  end

  scd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (blk_valid | fit_busy | rst_q),
    .test_enable (scan_en),
    .gclk        (fit_clk)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================
  logic [4:0]  phase_q;
  logic [23:0] phase_hot;
  logic        slot_end;
  logic        take;
  logic        valid1_q;
  logic        valid2_q;
  logic        valid3_q;
  logic        pass_q;

  assign phase_hot = 24'd1 << phase_q;
  assign slot_end  = phase_hot[23];
  assign blk_ready = slot_end & ~pass_q & ~rst_q;
  assign take      = blk_valid & blk_ready;

  // The phase rests at the slot end while the engine is empty.
  always_ff @(posedge fit_clk) begin
    if (rst_q) begin
      phase_q  <= 5'd23;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else if (slot_end) begin
      phase_q  <= (take | valid1_q | valid2_q) ? 5'd0 : 5'd23;
      valid1_q <= take;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end else begin
      phase_q <= phase_q + 5'd1;
    end
  end

  // ==========================================================================
  // Slot 1: block input
  // ==========================================================================
  logic [1:0]  region_row;
  logic [1:0]  region_column;

  always_comb begin
    if (blk_row <= 6'd8) begin
      region_row = 2'd0;
    end else if (blk_row <= 6'd16) begin
      region_row = 2'd1;
    end else if (blk_row <= 6'd25) begin
      region_row = 2'd2;
    end else begin
      region_row = 2'd3;
    end
  end

  always_comb begin
    if (blk_col <= 6'd14) begin
      region_column = 2'd0;
    end else if (blk_col <= 6'd29) begin
      region_column = 2'd1;
    end else if (blk_col <= 6'd44) begin
      region_column = 2'd2;
    end else begin
      region_column = 2'd3;
    end
  end

  logic [14:0] n_q;
  logic [23:0] sx_q;
  logic [23:0] sy_q;
  logic [33:0] sxx_q;
  logic [33:0] syy_q;
  logic [33:0] sxy_q;
  logic [9:0]  word_q;
  logic        odd_q;
  logic [3:0]  region_q;
  logic        first_q;
  logic        last_q;

  // Record word k holds blocks 2k and 2k + 1, so the block index is {k, odd}.
  always_ff @(posedge fit_clk) begin
    if (take) begin
      n_q      <= blk_n;
      sx_q     <= blk_sx;
      sy_q     <= blk_sy;
      sxx_q    <= blk_sxx;
      syy_q    <= blk_syy;
      sxy_q    <= blk_sxy;
      word_q   <= 10'(blk_row) * 10'd30 + 10'(blk_col[5:1]);
      odd_q    <= blk_col[0];
      region_q <= {region_row, region_column};
      first_q  <= (blk_row == 6'd0) & (blk_col == 6'd0);
      last_q   <= blk_last;
    end
  end

  // ==========================================================================
  // Slot 1: match error
  // ==========================================================================
  logic [15:0] me_q;
  logic        present_q;

  always_ff @(posedge fit_clk) begin
    if (rst_q) begin
      me_req <= 1'b0;
    end else begin
      me_req <= take;
    end
  end

  assign me_idx = {word_q, odd_q};

  always_ff @(posedge fit_clk) begin
    if (me_ack) begin
      me_q      <= me_value;
      present_q <= me_present;
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================
  // Each difference of products is issued as its subtrahend exactly two
  // cycles after the minuend, so the minuend is still on the product register
  // when the subtrahend reaches the addend stage.
  logic signed [37:0] mul_a;
  logic signed [24:0] mul_b;
  logic               mul_negate;
  logic signed [37:0] mul_a_q;
  logic signed [24:0] mul_b_q;
  logic               mul_negate_q;
  logic        [52:0] mul_c;
  logic        [52:0] product;
  logic signed [36:0] t_q;
  logic signed [15:0] g_q;
  logic        [23:0] sx_s2_q;
  logic        [23:0] sy_s2_q;
  logic        [47:0] cyy_q;

  // N * N in every free phase, and phase ISSUE_N2 is the one taken
  always_comb begin
    mul_a      = 38'(n_q);
    mul_b      = 25'(n_q);
    mul_negate = 1'b0;
    case (phase_q)
      ISSUE_N_SXX: begin
        mul_a = 38'(sxx_q);
      end
      ISSUE_N_SXY: begin
        mul_a = 38'(sxy_q);
      end
      ISSUE_CXX: begin
        mul_a      = 38'(sx_q);
        mul_b      = 25'(sx_q);
        mul_negate = 1'b1;
      end
      ISSUE_CXY: begin
        mul_a      = 38'(sy_q);
        mul_b      = 25'(sx_q);
        mul_negate = 1'b1;
      end
      ISSUE_N_SYY: begin
        mul_a = 38'(syy_q);
      end
      ISSUE_CYY: begin
        mul_a      = 38'(sy_q);
        mul_b      = 25'(sy_q);
        mul_negate = 1'b1;
      end
      ISSUE_E: begin
        mul_a      = 38'(t_q);
        mul_b      = 25'(g_q);
        mul_negate = 1'b1;
      end
      ISSUE_U: begin
        mul_a      = 38'(sx_s2_q);
        mul_b      = 25'(g_q);
        mul_negate = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge fit_clk) begin
    mul_a_q      <= mul_a;
    mul_b_q      <= mul_b;
    mul_negate_q <= mul_negate;
  end

  always_comb begin
    case (phase_q)
      ADDEND_CYY: mul_c = 53'(cyy_q);
      ADDEND_SY:  mul_c = 53'({sy_s2_q, 12'd0});
      default:    mul_c = product;
    endcase
  end

  scd_fit_mul u_mul (
    .clk     (fit_clk),
    .a       (mul_a_q),
    .b       (mul_b_q),
    .negate  (mul_negate_q),
    .c       (mul_c),
    .product (product)
  );

  // ==========================================================================
  // Slot 1: covariances and flat test
  // ==========================================================================
  logic [47:0] cxx_q;
  logic [47:0] cxy_magnitude_q;
  logic        cxy_negative_q;
  logic [28:0] n2_q;
  logic        flat_q;
  logic        gain_overflow_q;
  logic [47:0] cxy_absolute;

  assign cxy_absolute = 48'((product[48:0] ^ {49{product[48]}}) + 49'(product[48]));

  always_ff @(posedge fit_clk) begin
    if (phase_hot[TAKE_CXX]) begin
      cxx_q <= product[47:0];
    end
    if (phase_hot[TAKE_CXY]) begin
      t_q             <= product[48:12];
      cxy_magnitude_q <= cxy_absolute;
      cxy_negative_q  <= product[48];
    end
    if (phase_hot[LOAD_GAIN]) begin
      gain_overflow_q <= (48'(cxy_magnitude_q[47:4]) >= cxx_q);
    end
    if (phase_hot[TAKE_CYY]) begin
      cyy_q <= product[47:0];
    end
    if (phase_hot[TAKE_N2]) begin
      n2_q <= product[28:0];
    end
    if (phase_hot[TEST_FLAT]) begin
      flat_q <= (cxx_q < {17'd0, n2_q, 2'b00});
    end
  end

  // ==========================================================================
  // Gain divider
  // ==========================================================================
  logic [15:0] gain_quotient;

  scd_fit_div #(
    .WIDTH (48)
  ) u_gain_div (
    .clk      (fit_clk),
    .load     (phase_hot[LOAD_GAIN]),
    .init     (48'(cxy_magnitude_q[47:4])),
    .low_bits ({cxy_magnitude_q[3:0], 12'd0}),
    .divisor  (cxx_q),
    .quotient (gain_quotient)
  );

  // ==========================================================================
  // Slot boundary 1 to 2
  // ==========================================================================
  logic [14:0] n_s2_q;
  logic        flat_s2_q;
  logic [15:0] me_s2_q;
  logic        present_s2_q;
  logic [9:0]  word_s2_q;
  logic        odd_s2_q;
  logic [3:0]  region_s2_q;
  logic        first_s2_q;
  logic        last_s2_q;

  always_ff @(posedge fit_clk) begin
    if (slot_end) begin
      sx_s2_q      <= sx_q;
      sy_s2_q      <= sy_q;
      n_s2_q       <= n_q;
      flat_s2_q    <= flat_q;
      me_s2_q      <= me_q;
      present_s2_q <= present_q;
      word_s2_q    <= word_q;
      odd_s2_q     <= odd_q;
      region_s2_q  <= region_q;
      first_s2_q   <= first_q;
      last_s2_q    <= last_q;
    end
  end

  // ==========================================================================
  // Slot 2: frame totals
  // ==========================================================================
  logic [35:0] sxf_q;
  logic [35:0] syf_q;
  logic [26:0] me_sum_q;
  logic [11:0] me_n_q;

  always_ff @(posedge fit_clk) begin
    if (valid2_q & phase_hot[ADD_TOTALS]) begin
      sxf_q    <= (first_s2_q ? 36'd0 : sxf_q) + 36'(sx_s2_q);
      syf_q    <= (first_s2_q ? 36'd0 : syf_q) + 36'(sy_s2_q);
      me_sum_q <= (first_s2_q ? 27'd0 : me_sum_q) + (present_s2_q ? 27'(me_s2_q) : 27'd0);
      me_n_q   <= (first_s2_q ? 12'd0 : me_n_q) + 12'(present_s2_q);
    end
  end

  assign fit_sxf    = sxf_q;
  assign fit_syf    = syf_q;
  assign fit_me_sum = me_sum_q;
  assign fit_me_n   = me_n_q;

  // ==========================================================================
  // Slot 2: gain
  // ==========================================================================
  logic [15:0] gain_negated;

  assign gain_negated = 16'd0 - gain_quotient;

  always_ff @(posedge fit_clk) begin
    if (phase_hot[TAKE_GAIN]) begin
      if (flat_s2_q) begin
        g_q <= 16'sd4096;
      end else if (gain_overflow_q | gain_quotient[15]) begin
        g_q <= cxy_negative_q ? 16'sh8000 : 16'sh7FFF;
      end else begin
        g_q <= cxy_negative_q ? $signed(gain_negated) : $signed(gain_quotient);
      end
    end
  end

  // ==========================================================================
  // Slot 2: residual division setup
  // ==========================================================================
  // product holds E = Cyy - g * T here, clamped at zero.
  logic        e_negative;
  logic [28:0] e_init;
  logic [15:0] e_low_bits;
  logic        residual_overflow_q;

  assign e_negative = product[52];
  assign e_init     = product[40:12] & {29{~e_negative}};
  assign e_low_bits = {product[11:0] & {12{~e_negative}}, 4'd0};

  always_ff @(posedge fit_clk) begin
    if (phase_hot[LOAD_RESIDUAL]) begin
      residual_overflow_q <= ~e_negative & ((product[51:41] != 11'd0) | (product[40:12] >= n2_q));
    end
  end

  // ==========================================================================
  // Slot 2: offset division setup
  // ==========================================================================
  // product holds U = Sy * 4096 - g * Sx here.
  logic [31:0] u_magnitude;
  logic [31:0] u_magnitude_q;
  logic        u_negative_q;
  logic        offset_overflow_q;

  // Only |U| / 256 is divided, by N.
  assign u_magnitude = 32'(((product[40:0] ^ {41{product[40]}}) + 41'(product[40])) >> 8);

  always_ff @(posedge fit_clk) begin
    if (phase_hot[TAKE_U]) begin
      u_magnitude_q <= u_magnitude;
      u_negative_q  <= product[40];
    end
    if (phase_hot[LOAD_OFFSET]) begin
      offset_overflow_q <= (u_magnitude_q[31:16] >= 16'(n_s2_q));
    end
  end

  // ==========================================================================
  // Residual and offset dividers
  // ==========================================================================
  // Both are shared with the region pass, which runs only when no block is in
  // the engine.
  logic        pass_load;
  logic [22:0] pass_gain_magnitude_q;
  logic [22:0] pass_offset_magnitude_q;
  logic [7:0]  pass_divisor_q;
  logic        residual_load;
  logic        offset_load;
  logic [15:0] residual_quotient;
  logic [15:0] offset_quotient;

  assign residual_load = (valid2_q & phase_hot[LOAD_RESIDUAL]) | pass_load;
  assign offset_load   = (valid2_q & phase_hot[LOAD_OFFSET]) | pass_load;

  scd_fit_div #(
    .WIDTH (29)
  ) u_residual_div (
    .clk      (fit_clk),
    .load     (residual_load),
    .init     (pass_q ? 29'(pass_gain_magnitude_q[22:16]) : e_init),
    .low_bits (pass_q ? pass_gain_magnitude_q[15:0] : e_low_bits),
    .divisor  (pass_q ? 29'(pass_divisor_q) : n2_q),
    .quotient (residual_quotient)
  );

  scd_fit_div #(
    .WIDTH (15)
  ) u_offset_div (
    .clk      (fit_clk),
    .load     (offset_load),
    .init     (pass_q ? 15'(pass_offset_magnitude_q[22:16]) : u_magnitude_q[30:16]),
    .low_bits (pass_q ? pass_offset_magnitude_q[15:0] : u_magnitude_q[15:0]),
    .divisor  (pass_q ? 15'(pass_divisor_q) : n_s2_q),
    .quotient (offset_quotient)
  );

  // ==========================================================================
  // Slot 2: previous record
  // ==========================================================================
  logic [15:0] record_gain_q [2];
  logic [1:0]  record_ok_q;
  logic [35:0] bank_fields [4];
  logic [35:0] record_fields;

  // flat, valid and gain of both records in the word
  assign bank_fields[0] = {rec0_rdata[97:96], rec0_rdata[79:64], rec0_rdata[33:32], rec0_rdata[15:0]};
  assign bank_fields[1] = {rec1_rdata[97:96], rec1_rdata[79:64], rec1_rdata[33:32], rec1_rdata[15:0]};
  assign bank_fields[2] = {rec2_rdata[97:96], rec2_rdata[79:64], rec2_rdata[33:32], rec2_rdata[15:0]};
  assign bank_fields[3] = {rec3_rdata[97:96], rec3_rdata[79:64], rec3_rdata[33:32], rec3_rdata[15:0]};
  assign record_fields  = bank_fields[word_s2_q[9:8]];

  always_ff @(posedge fit_clk) begin
    if (valid2_q & ~odd_s2_q & phase_hot[TAKE_RECORD]) begin
      record_gain_q[0] <= record_fields[15:0];
      record_gain_q[1] <= record_fields[33:18];
      record_ok_q[0]   <= record_fields[16] & ~record_fields[17];
      record_ok_q[1]   <= record_fields[34] & ~record_fields[35];
    end
  end

  // ==========================================================================
  // Slot boundary 2 to 3
  // ==========================================================================
  logic signed [15:0] g_s3_q;
  logic        flat_s3_q;
  logic [15:0] me_s3_q;
  logic [9:0]  word_s3_q;
  logic        odd_s3_q;
  logic [3:0]  region_s3_q;
  logic        first_s3_q;
  logic        last_s3_q;

  always_ff @(posedge fit_clk) begin
    if (slot_end) begin
      g_s3_q      <= g_q;
      flat_s3_q   <= flat_s2_q;
      me_s3_q     <= me_s2_q;
      word_s3_q   <= word_s2_q;
      odd_s3_q    <= odd_s2_q;
      region_s3_q <= region_s2_q;
      first_s3_q  <= first_s2_q;
      last_s3_q   <= last_s2_q;
    end
  end

  // ==========================================================================
  // Slot 3: fade tests
  // ==========================================================================
  logic signed [16:0] gain_step_q;
  logic signed [16:0] gain_delta_q;
  logic [15:0] gain_step_size;
  logic [15:0] gain_delta_size;
  logic        previous_ok_q;
  logic        me_ok_q;
  logic        step_ok_q;
  logic        tolerance_ok_q;

  assign gain_step_size  = 16'((gain_step_q ^ {17{gain_step_q[16]}}) + 17'(gain_step_q[16]));
  assign gain_delta_size = 16'((gain_delta_q ^ {17{gain_delta_q[16]}}) + 17'(gain_delta_q[16]));

  always_ff @(posedge fit_clk) begin
    if (phase_hot[COMPARE]) begin
      gain_step_q   <= 17'(g_s3_q) - 17'sd4096;
      gain_delta_q  <= 17'(g_s3_q) - 17'($signed(record_gain_q[odd_s3_q]));
      previous_ok_q <= record_ok_q[odd_s3_q];
      me_ok_q       <= (me_s3_q <= ctx_me_max);
    end
    if (phase_hot[COMPARE_SIZE]) begin
      step_ok_q      <= (gain_step_size >= 16'(ctx_gain_min));
      tolerance_ok_q <= (gain_delta_size <= ctx_gain_tol);
    end
  end

  // ==========================================================================
  // Slot 3: residual and offset
  // ==========================================================================
  logic [13:0] r_q;
  logic        residual_ok_q;
  logic [15:0] o_q;
  logic [15:0] offset_negated;

  assign offset_negated = 16'd0 - offset_quotient;

  always_ff @(posedge fit_clk) begin
    if (phase_hot[TAKE_RESIDUAL]) begin
      if (residual_overflow_q | residual_quotient[15] | residual_quotient[14]) begin
        r_q <= 14'h3FFF;
      end else begin
        r_q <= residual_quotient[13:0];
      end
    end
    if (phase_hot[TEST_RESIDUAL]) begin
      residual_ok_q <= (r_q <= ctx_res_max);
    end
    if (phase_hot[TAKE_OFFSET]) begin
      if (offset_overflow_q | offset_quotient[15]) begin
        o_q <= u_negative_q ? 16'h8000 : 16'h7FFF;
      end else begin
        o_q <= u_negative_q ? offset_negated : offset_quotient;
      end
    end
  end

  // ==========================================================================
  // Slot 3: record write
  // ==========================================================================
  logic        update;
  logic        fade;
  logic [63:0] record_new;
  logic [62:0] record_even_q;
  logic [63:0] record_even;
  logic        record_read;
  logic        record_write;
  logic [1:0]  record_bank;
  logic [7:0]  record_address;

  assign update     = valid3_q & phase_hot[UPDATE];
  assign fade       = ctx_ref_valid & ~flat_s3_q & previous_ok_q & residual_ok_q & step_ok_q & tolerance_ok_q & me_ok_q;
  assign record_new = {me_s3_q, r_q, flat_s3_q, 1'b1, o_q, g_s3_q};

  // The even block's record is held without its marker bit (bit 32, a
  // constant 1), which is put back when the pair is written.
  always_ff @(posedge fit_clk) begin
    if (update & ~odd_s3_q) begin
      record_even_q <= {record_new[63:33], record_new[31:0]};
    end
  end

  assign record_even = {record_even_q[62:32], 1'b1, record_even_q[31:0]};

  // The read of an even block and the write after an odd block fall in
  // different phases, so they never meet on one macro.
  assign record_read    = valid2_q & ~odd_s2_q & phase_hot[READ_RECORD];
  assign record_write   = update & odd_s3_q;
  assign record_bank    = record_write ? word_s3_q[9:8] : word_s2_q[9:8];
  assign record_address = record_write ? word_s3_q[7:0] : word_s2_q[7:0];

  assign rec0_ce    = (record_read | record_write) & (record_bank == 2'd0);
  assign rec1_ce    = (record_read | record_write) & (record_bank == 2'd1);
  assign rec2_ce    = (record_read | record_write) & (record_bank == 2'd2);
  assign rec3_ce    = (record_read | record_write) & (record_bank == 2'd3);
  assign rec0_we    = record_write;
  assign rec1_we    = record_write;
  assign rec2_we    = record_write;
  assign rec3_we    = record_write;
  assign rec0_addr  = record_address;
  assign rec1_addr  = record_address;
  assign rec2_addr  = record_address;
  assign rec3_addr  = record_address;
  assign rec0_wdata = {record_new, record_even};
  assign rec1_wdata = {record_new, record_even};
  assign rec2_wdata = {record_new, record_even};
  assign rec3_wdata = {record_new, record_even};

  // ==========================================================================
  // Slot 3: frame counts
  // ==========================================================================
  logic        nonflat;
  logic [11:0] nf_q;
  logic [11:0] fc_q;

  assign nonflat = ~flat_s3_q;

  always_ff @(posedge fit_clk) begin
    if (update) begin
      nf_q <= (first_s3_q ? 12'd0 : nf_q) + 12'(nonflat);
      fc_q <= (first_s3_q ? 12'd0 : fc_q) + 12'(fade);
    end
  end

  assign fit_nf = nf_q;
  assign fit_fc = fc_q;

  // ==========================================================================
  // Region sums and results
  // ==========================================================================
  // At frame end each gain and offset sum is overwritten in its low 16 bits by
  // the region result, which the first block of the next frame clears. One read
  // port serves the region pass and the result unit. They never overlap,
  // because the result unit reads only while the engine is idle.
  logic signed [23:0] gain_sum_q       [16];
  logic signed [23:0] offset_sum_q     [16];
  logic signed [23:0] offset_all_q     [16];
  logic        [7:0]  nonflat_count_q  [16];
  logic        [7:0]  fade_count_q     [16];

  logic        [3:0]  pass_region_q;
  logic        [3:0]  region_pick;
  logic signed [23:0] picked_gain_sum;
  logic signed [23:0] picked_offset_sum;
  logic signed [23:0] picked_offset_all;
  logic        [7:0]  picked_nonflat_count;
  logic        [7:0]  picked_fade_count;

  assign region_pick          = pass_q ? pass_region_q : reg_idx;
  assign picked_gain_sum      = gain_sum_q[region_pick];
  assign picked_offset_sum    = offset_sum_q[region_pick];
  assign picked_offset_all    = offset_all_q[region_pick];
  assign picked_nonflat_count = nonflat_count_q[region_pick];
  assign picked_fade_count    = fade_count_q[region_pick];

  assign reg_data = {picked_fade_count, picked_nonflat_count, picked_offset_sum[15:0], picked_gain_sum[15:0]};

  // Block update. Its own read multiplexers, selected by the registered
  // region, keep the result unit's index off the accumulate paths.
  logic signed [23:0] update_gain_sum;
  logic signed [23:0] update_offset_sum;
  logic signed [23:0] update_offset_all;
  logic        [7:0]  update_nonflat_count;
  logic        [7:0]  update_fade_count;

  assign update_gain_sum      = gain_sum_q[region_s3_q];
  assign update_offset_sum    = offset_sum_q[region_s3_q];
  assign update_offset_all    = offset_all_q[region_s3_q];
  assign update_nonflat_count = nonflat_count_q[region_s3_q];
  assign update_fade_count    = fade_count_q[region_s3_q];

  logic signed [23:0] gain_sum_next;
  logic signed [23:0] offset_sum_next;
  logic signed [23:0] offset_all_next;
  logic        [7:0]  nonflat_count_next;
  logic        [7:0]  fade_count_next;
  logic signed [23:0] gain_term;
  logic signed [23:0] offset_term;

  assign gain_term          = flat_s3_q ? 24'sd0 : 24'(g_s3_q);
  assign offset_term        = 24'($signed(o_q));
  assign gain_sum_next      = (first_s3_q ? 24'sd0 : update_gain_sum) + gain_term;
  assign offset_sum_next    = (first_s3_q ? 24'sd0 : update_offset_sum) + (flat_s3_q ? 24'sd0 : offset_term);
  assign offset_all_next    = (first_s3_q ? 24'sd0 : update_offset_all) + offset_term;
  assign nonflat_count_next = (first_s3_q ? 8'd0 : update_nonflat_count) + 8'(nonflat);
  assign fade_count_next    = (first_s3_q ? 8'd0 : update_fade_count) + 8'(fade);

  logic        [4:0]  pass_step_q;
  logic               pass_take;
  logic        [15:0] pass_gain;
  logic        [15:0] pass_offset;

  always_ff @(posedge fit_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (update & (first_s3_q | (region_s3_q == 4'(k)))) begin
        gain_sum_q[k]      <= (region_s3_q == 4'(k)) ? gain_sum_next : 24'sd0;
        offset_sum_q[k]    <= (region_s3_q == 4'(k)) ? offset_sum_next : 24'sd0;
        offset_all_q[k]    <= (region_s3_q == 4'(k)) ? offset_all_next : 24'sd0;
        nonflat_count_q[k] <= (region_s3_q == 4'(k)) ? nonflat_count_next : 8'd0;
        fade_count_q[k]    <= (region_s3_q == 4'(k)) ? fade_count_next : 8'd0;
      end
      if (pass_take & (pass_region_q == 4'(k))) begin
        gain_sum_q[k][15:0]   <= pass_gain;
        offset_sum_q[k][15:0] <= pass_offset;
      end
    end
  end

  // ==========================================================================
  // Region pass
  // ==========================================================================
  logic               pass_nonflat;
  logic signed [23:0] pass_offset_sum;
  logic               pass_gain_negative_q;
  logic               pass_offset_negative_q;
  logic               pass_flat_q;
  logic [15:0]        pass_gain_negated;
  logic [15:0]        pass_offset_negated;

  assign pass_nonflat    = (picked_nonflat_count != 8'd0);
  assign pass_offset_sum = pass_nonflat ? picked_offset_sum : picked_offset_all;
  assign pass_load       = pass_q & (pass_step_q == PASS_LOAD);
  assign pass_take       = pass_q & (pass_step_q == PASS_TAKE);

  always_ff @(posedge fit_clk) begin
    if (rst_q) begin
      pass_q <= 1'b0;
    end else if (update & last_s3_q) begin
      pass_q <= 1'b1;
    end else if (pass_take & (pass_region_q == 4'd15)) begin
      pass_q <= 1'b0;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (update & last_s3_q) begin
      pass_step_q   <= 5'd0;
      pass_region_q <= 4'd0;
    end else if (pass_take) begin
      pass_step_q   <= 5'd0;
      pass_region_q <= pass_region_q + 4'd1;
    end else if (pass_q) begin
      pass_step_q <= pass_step_q + 5'd1;
    end
  end

  // Block counts of a region: 135 in region rows 0 and 2, 120 in rows 1 and 3
  always_ff @(posedge fit_clk) begin
    if (pass_q & (pass_step_q == PASS_SELECT)) begin
      pass_gain_magnitude_q   <= 23'((picked_gain_sum ^ {24{picked_gain_sum[23]}}) + 24'(picked_gain_sum[23]));
      pass_gain_negative_q    <= picked_gain_sum[23];
      pass_offset_magnitude_q <= 23'((pass_offset_sum ^ {24{pass_offset_sum[23]}}) + 24'(pass_offset_sum[23]));
      pass_offset_negative_q  <= pass_offset_sum[23];
      pass_divisor_q          <= pass_nonflat ? picked_nonflat_count : (pass_region_q[2] ? 8'd120 : 8'd135);
      pass_flat_q             <= ~pass_nonflat;
    end
  end

  assign pass_gain_negated   = 16'd0 - residual_quotient;
  assign pass_offset_negated = 16'd0 - offset_quotient;
  assign pass_gain           = pass_flat_q ? 16'd4096 : (pass_gain_negative_q ? pass_gain_negated : residual_quotient);
  assign pass_offset         = pass_offset_negative_q ? pass_offset_negated : offset_quotient;

  always_ff @(posedge fit_clk) begin
    if (rst_q) begin
      fit_done <= 1'b0;
    end else begin
      fit_done <= pass_take & (pass_region_q == 4'd15);
    end
  end

  assign fit_busy = valid1_q | valid2_q | valid3_q | pass_q | fit_done;

endmodule
