// Solver of the refinement lane. It runs fixed programs of numbered steps on one shared
// multiply-accumulate and one sequential divider: the bank's matrix inverse, and after each
// pass the normal equations, their normalization, cofactors, the step through the inverse
// matrix and the start values of the next pass. The accumulators double as its working
// registers once a pass has ended. A stop or the last pass ends the disk with a status.

module dre_lane_solve (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [15:0] m00,
  input  logic signed [15:0] m01,
  input  logic signed [15:0] m10,
  input  logic signed [15:0] m11,

  input  logic               invert_start,
  input  logic               disk_start,
  input  logic               pass_done,
  input  logic [7:0]         origin_x,
  input  logic [7:0]         origin_y,
  input  logic [7:0]         peak_x,
  input  logic [7:0]         peak_y,
  input  logic [9:0]         start_radius,

  input  logic [8:0][39:0]   sums,
  output logic [8:0]         sum_write_enable,
  output logic [39:0]        sum_write_data,

  output logic               base_load_u,
  output logic               base_load_v,
  output logic signed [33:0] base,
  output logic [9:0]         radius,
  output logic [19:0]        radius_square,
  output logic               read_start,

  output logic               invert_done,
  output logic               bank_singular,
  output logic               disk_end,
  output logic [3:0]         disk_status,
  output logic [13:0]        center_x,
  output logic [13:0]        center_y,
  output logic [9:0]         fit_radius
);

  localparam logic [1:0] PROGRAM_NONE   = 2'd0;
  localparam logic [1:0] PROGRAM_INVERT = 2'd1;
  localparam logic [1:0] PROGRAM_SOLVE  = 2'd2;

  localparam logic [2:0] OPERATION_NONE      = 3'd0;
  localparam logic [2:0] OPERATION_LOAD      = 3'd1;
  localparam logic [2:0] OPERATION_ADD       = 3'd2;
  localparam logic [2:0] OPERATION_SUB       = 3'd3;
  localparam logic [2:0] OPERATION_LOAD_HIGH = 3'd4;

  localparam logic [3:0] STATUS_FITTED   = 4'b0001;
  localparam logic [3:0] STATUS_SINGULAR = 4'b0010;
  localparam logic [3:0] STATUS_OUTSIDE  = 4'b0100;
  localparam logic [3:0] STATUS_RANGE    = 4'b1000;

  // Accumulator roles after a pass
  localparam int SUM_S22 = 0;
  localparam int SUM_S02 = 1;
  localparam int SUM_S12 = 2;
  localparam int SUM_S00 = 3;
  localparam int SUM_S01 = 4;
  localparam int SUM_S11 = 5;
  localparam int SUM_G2  = 6;
  localparam int SUM_G0  = 7;
  localparam int SUM_G1  = 8;
  localparam int SUM_N1  = 3;
  localparam int SUM_N2  = 4;

  // Wide operand sources: the nine sums, then the cofactors
  localparam int SOURCE_C00 = 9;
  localparam int SOURCE_C01 = 10;
  localparam int SOURCE_C02 = 11;
  localparam int SOURCE_C11 = 12;
  localparam int SOURCE_C12 = 13;
  localparam int SOURCE_C22 = 14;

  // Steps of the solve program
  // An operation issued at step n shows in the accumulator at step n + 4, and a quotient
  // 8 steps after its division starts (10 in the inverse). Step 0 is the first cycle in
  // which the sums of a pass are complete.
  localparam logic [6:0] STEP_S02            = 7'd5;
  localparam logic [6:0] STEP_S12            = 7'd7;
  localparam logic [6:0] STEP_G2             = 7'd9;
  localparam logic [6:0] STEP_S22            = 7'd10;
  localparam logic [6:0] STEP_SUM_SHIFT      = 7'd11;
  localparam logic [6:0] STEP_COFACTOR_FIRST = 7'd12;
  localparam logic [6:0] STEP_C00            = 7'd17;
  localparam logic [6:0] STEP_C01            = 7'd19;
  localparam logic [6:0] STEP_C02            = 7'd21;
  localparam logic [6:0] STEP_C11            = 7'd23;
  localparam logic [6:0] STEP_C12            = 7'd25;
  localparam logic [6:0] STEP_C22            = 7'd27;
  localparam logic [6:0] STEP_COFACTOR_SHIFT = 7'd28;
  localparam logic [6:0] STEP_DET_FIRST      = 7'd29;
  localparam logic [6:0] STEP_NUMERATOR_LAST = 7'd40;
  localparam logic [6:0] STEP_DET            = 7'd35;
  localparam logic [6:0] STEP_T0_START       = 7'd38;
  localparam logic [6:0] STEP_N1             = 7'd41;
  localparam logic [6:0] STEP_N2             = 7'd44;
  localparam logic [6:0] STEP_T1_START       = 7'd46;
  localparam logic [6:0] STEP_T2_START       = 7'd54;
  localparam logic [6:0] STEP_CENTER_X       = 7'd59;
  localparam logic [6:0] STEP_CENTER_Y       = 7'd61;
  localparam logic [6:0] STEP_BASE           = 7'd62;
  localparam logic [6:0] STEP_RADIUS         = 7'd62;
  localparam logic [6:0] STEP_CHECK          = 7'd63;
  localparam logic [6:0] STEP_READ           = 7'd65;
  localparam logic [6:0] STEP_BASE_U         = 7'd67;
  localparam logic [6:0] STEP_BASE_V         = 7'd69;
  localparam logic [6:0] STEP_RADIUS_SQUARE  = 7'd70;

  // Steps of the inverse program
  localparam logic [6:0] STEP_DET_M          = 7'd5;
  localparam logic [6:0] STEP_N00_START      = 7'd6;
  localparam logic [6:0] STEP_N01_START      = 7'd16;
  localparam logic [6:0] STEP_N10_START      = 7'd26;
  localparam logic [6:0] STEP_N11_START      = 7'd36;
  localparam logic [6:0] STEP_INVERSE_END    = 7'd46;

  // Clamp of a center or radius step to one pixel
  function automatic logic signed [7:0] clamp_step(input logic signed [30:0] value);
    if (value > 31'sd64) begin
      return 8'sd64;
    end else if (value < -31'sd64) begin
      return -8'sd64;
    end else begin
      return value[7:0];
    end
  endfunction

  // Bits where a value differs from the bit above, so redundant sign bits show as zeros
  function automatic logic [39:0] sign_spread(input logic [39:0] value);
    return value ^ 40'($signed(value) >>> 1);
  endfunction

  // Smallest right shift that brings every value into 18 bits, from their OR of spreads
  function automatic logic [4:0] normal_shift(input logic [39:0] spread);
    logic [4:0] shift;
    shift = '0;
    for (int k = 17; k < 39; k++) begin
      if (spread[k]) begin
        shift = 5'(k - 16);
      end
    end
    return shift;
  endfunction

  // Program state
  logic [1:0]         program_run;
  logic [6:0]         step;
  logic               first_pass;
  logic [2:0]         pass_count;
  logic signed [15:0] cx;
  logic signed [15:0] cy;
  logic signed [11:0] r;
  logic [19:0]        rr;
  logic [35:0]        divisor;
  logic [3:0][15:0]   inverse;
  logic [4:0]         shift_sums;
  logic [4:0]         shift_cofactors;
  logic [5:0][36:0]   cofactors;
  logic signed [11:0] t0;
  logic signed [11:0] t1;

  logic               solving;
  logic               inverting;

  assign solving   = program_run == PROGRAM_SOLVE;
  assign inverting = program_run == PROGRAM_INVERT;

  // Shared multiply-accumulate
  logic               mac_flush;
  logic [2:0]         mac_operation;
  logic signed [17:0] mac_a;
  logic signed [17:0] mac_b;
  logic signed [39:0] accumulator;

  dre_lane_mac u_mac (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (mac_flush),
    .operation   (mac_operation),
    .a           (mac_a),
    .b           (mac_b),
    .accumulator (accumulator)
  );

  // Divider
  logic               divide_start;
  logic               divide_wide;
  logic signed [45:0] divide_numerator;
  logic signed [15:0] quotient;
  logic               divide_done;

  dre_lane_div u_div (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .wide      (divide_wide),
    .numerator (divide_numerator),
    .divisor   (divisor),
    .quotient  (quotient),
    .done      (divide_done)
  );

  // Wide operands pass a shifter that applies the normalization
  logic [14:0][39:0]  wide_sources;
  logic [3:0]         a_source;
  logic               a_wide;
  logic               a_cofactor;
  logic signed [17:0] a_narrow;
  logic [4:0]         a_shift;
  logic signed [17:0] a_shifted;
  logic [3:0]         b_source;
  logic               b_wide;
  logic signed [17:0] b_narrow;
  logic signed [17:0] b_shifted;

  for (genvar k = 0; k < 9; k++) begin : g_sum_source
    assign wide_sources[k] = sums[k];
  end

  for (genvar k = 0; k < 6; k++) begin : g_cofactor_source
    assign wide_sources[SOURCE_C00+k] = 40'($signed(cofactors[k]));
  end

  assign a_shift   = a_cofactor ? shift_cofactors : shift_sums;
  assign a_shifted = 18'($signed(wide_sources[a_source]) >>> a_shift);
  assign b_shifted = 18'($signed(sums[b_source]) >>> shift_sums);
  assign mac_a     = a_wide ? a_shifted : a_narrow;
  assign mac_b     = b_wide ? b_shifted : b_narrow;

  // Halves of the sums that are multiplied by the radius
  // A1, A2 and A6 stay within 28 bits because every term comes from inside the band, so
  // two 14-bit halves carry them whole. An assertion below watches the bound.
  logic signed [17:0] s02_high;
  logic signed [17:0] s02_low;
  logic signed [17:0] s12_high;
  logic signed [17:0] s12_low;
  logic signed [17:0] g2_high;
  logic signed [17:0] g2_low;
  logic signed [17:0] s22_whole;

  assign s02_high  = 18'($signed(sums[SUM_S02][27:14]));
  assign s02_low   = $signed({4'b0000, sums[SUM_S02][13:0]});
  assign s12_high  = 18'($signed(sums[SUM_S12][27:14]));
  assign s12_low   = $signed({4'b0000, sums[SUM_S12][13:0]});
  assign g2_high   = 18'($signed(sums[SUM_G2][27:14]));
  assign g2_low    = $signed({4'b0000, sums[SUM_G2][13:0]});
  assign s22_whole = $signed({1'b0, sums[SUM_S22][16:0]});

  // Start offsets of the next pass
  logic signed [16:0] dx0;
  logic signed [16:0] dy0;

  assign dx0 = $signed({3'b000, origin_x, 6'b000000}) - 17'(cx);
  assign dy0 = $signed({3'b000, origin_y, 6'b000000}) - 17'(cy);

  // Operation of each step, by step number
  always_comb begin
    mac_operation = OPERATION_NONE;
    a_source      = '0;
    a_wide        = 1'b0;
    a_cofactor    = 1'b0;
    a_narrow      = '0;
    b_source      = '0;
    b_wide        = 1'b0;
    b_narrow      = '0;
    if (inverting) begin
      case (step)
        7'd0: begin
          mac_operation = OPERATION_LOAD;
          a_narrow      = 18'(m00);
          b_narrow      = 18'(m11);
        end
        7'd1: begin
          mac_operation = OPERATION_SUB;
          a_narrow      = 18'(m01);
          b_narrow      = 18'(m10);
        end
        default: ;
      endcase
    end else if (solving) begin
      case (step)
        // Products with the radius, 28-bit sums in two halves
        7'd0: begin
          mac_operation = OPERATION_LOAD_HIGH;
          a_narrow      = 18'(r);
          b_narrow      = s02_high;
        end
        7'd1: begin
          mac_operation = OPERATION_ADD;
          a_narrow      = 18'(r);
          b_narrow      = s02_low;
        end
        7'd2: begin
          mac_operation = OPERATION_LOAD_HIGH;
          a_narrow      = 18'(r);
          b_narrow      = s12_high;
        end
        7'd3: begin
          mac_operation = OPERATION_ADD;
          a_narrow      = 18'(r);
          b_narrow      = s12_low;
        end
        7'd4: begin
          mac_operation = OPERATION_LOAD_HIGH;
          a_narrow      = 18'(r);
          b_narrow      = g2_high;
        end
        7'd5: begin
          mac_operation = OPERATION_ADD;
          a_narrow      = 18'(r);
          b_narrow      = g2_low;
        end
        7'd6: begin
          mac_operation = OPERATION_LOAD;
          a_narrow      = $signed({4'b0000, rr[19:6]});
          b_narrow      = s22_whole;
        end

        // Cofactors
        7'd12: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SUM_S11);
          b_source      = 4'(SUM_S22);
        end
        7'd13: begin
          mac_operation = OPERATION_SUB;
          a_source      = 4'(SUM_S12);
          b_source      = 4'(SUM_S12);
        end
        7'd14: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SUM_S02);
          b_source      = 4'(SUM_S12);
        end
        7'd15: begin
          mac_operation = OPERATION_SUB;
          a_source      = 4'(SUM_S01);
          b_source      = 4'(SUM_S22);
        end
        7'd16: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SUM_S01);
          b_source      = 4'(SUM_S12);
        end
        7'd17: begin
          mac_operation = OPERATION_SUB;
          a_source      = 4'(SUM_S02);
          b_source      = 4'(SUM_S11);
        end
        7'd18: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SUM_S00);
          b_source      = 4'(SUM_S22);
        end
        7'd19: begin
          mac_operation = OPERATION_SUB;
          a_source      = 4'(SUM_S02);
          b_source      = 4'(SUM_S02);
        end
        7'd20: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SUM_S01);
          b_source      = 4'(SUM_S02);
        end
        7'd21: begin
          mac_operation = OPERATION_SUB;
          a_source      = 4'(SUM_S00);
          b_source      = 4'(SUM_S12);
        end
        7'd22: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SUM_S00);
          b_source      = 4'(SUM_S11);
        end
        7'd23: begin
          mac_operation = OPERATION_SUB;
          a_source      = 4'(SUM_S01);
          b_source      = 4'(SUM_S01);
        end

        // Determinant and numerators
        7'd29: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SOURCE_C00);
          b_source      = 4'(SUM_S00);
        end
        7'd30: begin
          mac_operation = OPERATION_ADD;
          a_source      = 4'(SOURCE_C01);
          b_source      = 4'(SUM_S01);
        end
        7'd31: begin
          mac_operation = OPERATION_ADD;
          a_source      = 4'(SOURCE_C02);
          b_source      = 4'(SUM_S02);
        end
        7'd32: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SOURCE_C00);
          b_source      = 4'(SUM_G0);
        end
        7'd33: begin
          mac_operation = OPERATION_ADD;
          a_source      = 4'(SOURCE_C01);
          b_source      = 4'(SUM_G1);
        end
        7'd34: begin
          mac_operation = OPERATION_ADD;
          a_source      = 4'(SOURCE_C02);
          b_source      = 4'(SUM_G2);
        end
        7'd35: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SOURCE_C01);
          b_source      = 4'(SUM_G0);
        end
        7'd36: begin
          mac_operation = OPERATION_ADD;
          a_source      = 4'(SOURCE_C11);
          b_source      = 4'(SUM_G1);
        end
        7'd37: begin
          mac_operation = OPERATION_ADD;
          a_source      = 4'(SOURCE_C12);
          b_source      = 4'(SUM_G2);
        end
        7'd38: begin
          mac_operation = OPERATION_LOAD;
          a_source      = 4'(SOURCE_C02);
          b_source      = 4'(SUM_G0);
        end
        7'd39: begin
          mac_operation = OPERATION_ADD;
          a_source      = 4'(SOURCE_C12);
          b_source      = 4'(SUM_G1);
        end
        7'd40: begin
          mac_operation = OPERATION_ADD;
          a_source      = 4'(SOURCE_C22);
          b_source      = 4'(SUM_G2);
        end

        // Step through the inverse matrix
        7'd54: begin
          mac_operation = OPERATION_LOAD;
          a_narrow      = 18'($signed(inverse[0]));
          b_narrow      = 18'(t0);
        end
        7'd55: begin
          mac_operation = OPERATION_ADD;
          a_narrow      = 18'($signed(inverse[1]));
          b_narrow      = 18'(t1);
        end
        7'd56: begin
          mac_operation = OPERATION_LOAD;
          a_narrow      = 18'($signed(inverse[2]));
          b_narrow      = 18'(t0);
        end
        7'd57: begin
          mac_operation = OPERATION_ADD;
          a_narrow      = 18'($signed(inverse[3]));
          b_narrow      = 18'(t1);
        end

        // Start values of the next pass
        7'd62: begin
          mac_operation = OPERATION_LOAD;
          a_narrow      = 18'(m00);
          b_narrow      = 18'(dx0);
        end
        7'd63: begin
          mac_operation = OPERATION_ADD;
          a_narrow      = 18'(m01);
          b_narrow      = 18'(dy0);
        end
        7'd64: begin
          mac_operation = OPERATION_LOAD;
          a_narrow      = 18'(m10);
          b_narrow      = 18'(dx0);
        end
        7'd65: begin
          mac_operation = OPERATION_ADD;
          a_narrow      = 18'(m11);
          b_narrow      = 18'(dy0);
        end
        7'd66: begin
          mac_operation = OPERATION_LOAD;
          a_narrow      = 18'(r);
          b_narrow      = 18'(r);
        end
        default: ;
      endcase

      // Normalized operands
      if (step >= STEP_COFACTOR_FIRST && step <= STEP_NUMERATOR_LAST) begin
        a_wide     = 1'b1;
        a_cofactor = step >= STEP_DET_FIRST;
        b_wide     = 1'b1;
      end
    end
  end

  // Normalization shifts
  logic [39:0] sum_spread;
  logic [39:0] cofactor_spread;

  always_comb begin
    sum_spread = '0;
    for (int k = 0; k < 9; k++) begin
      sum_spread = sum_spread | sign_spread(sums[k]);
    end
    cofactor_spread = '0;
    for (int k = 0; k < 6; k++) begin
      cofactor_spread = cofactor_spread | sign_spread(wide_sources[SOURCE_C00+k]);
    end
  end

  // Results of each step
  logic signed [30:0] center_step;
  logic signed [7:0]  center_delta;
  logic signed [7:0]  radius_delta;
  logic signed [16:0] cx_low;
  logic signed [16:0] cx_high;
  logic signed [16:0] cy_low;
  logic signed [16:0] cy_high;
  logic               outside;
  logic               out_of_range;
  logic               det_positive;
  logic               stop_singular;
  logic               stop_check;
  logic               check_stop;
  logic               disk_stop;
  logic               invert_end;

  assign center_step   = 31'(accumulator >>> 15);
  assign center_delta  = clamp_step(center_step);
  assign radius_delta  = clamp_step(31'(quotient >>> 1));
  assign cx_low        = $signed({3'b000, origin_x, 6'b000000});
  assign cx_high       = cx_low + 17'sd960;
  assign cy_low        = $signed({3'b000, origin_y, 6'b000000});
  assign cy_high       = cy_low + 17'sd960;
  assign outside       = (17'(cx) < cx_low) || (17'(cx) > cx_high)
                         || (17'(cy) < cy_low) || (17'(cy) > cy_high);
  assign out_of_range  = (r < 12'sd64) || (r > 12'sd512);
  assign det_positive  = accumulator > 40'sd0;
  assign stop_singular = solving && step == STEP_DET && !det_positive;
  assign stop_check    = solving && step == STEP_CHECK && !first_pass;

  assign check_stop    = outside || out_of_range || pass_count == 3'd5;
  assign disk_stop     = stop_singular || (stop_check && check_stop);
  assign mac_flush     = disk_stop;
  assign invert_end    = inverting && ((step == STEP_DET_M && !det_positive)
                                      || step == STEP_INVERSE_END);

  // Divider starts
  always_comb begin
    divide_start     = 1'b0;
    divide_wide      = 1'b0;
    divide_numerator = '0;
    if (inverting) begin
      divide_wide = 1'b1;
      case (step)
        STEP_N00_START: begin
          divide_start     = 1'b1;
          divide_numerator = 46'(m11) <<< 28;
        end
        STEP_N01_START: begin
          divide_start     = 1'b1;
          divide_numerator = -(46'(m01) <<< 28);
        end
        STEP_N10_START: begin
          divide_start     = 1'b1;
          divide_numerator = -(46'(m10) <<< 28);
        end
        STEP_N11_START: begin
          divide_start     = 1'b1;
          divide_numerator = 46'(m00) <<< 28;
        end
        default: ;
      endcase
    end else if (solving) begin
      case (step)
        STEP_T0_START: begin
          divide_start     = 1'b1;
          divide_numerator = 46'(accumulator) <<< 6;
        end
        STEP_T1_START: begin
          divide_start     = 1'b1;
          divide_numerator = 46'($signed(sums[SUM_N1])) <<< 6;
        end
        STEP_T2_START: begin
          divide_start     = 1'b1;
          divide_numerator = 46'($signed(sums[SUM_N2])) <<< 6;
        end
        default: ;
      endcase
    end
  end

  // Write-backs into the accumulators
  always_comb begin
    sum_write_enable = '0;
    sum_write_data   = 40'(accumulator >>> 6);
    if (solving) begin
      case (step)
        STEP_S02:     sum_write_enable[SUM_S02] = 1'b1;
        STEP_S12:     sum_write_enable[SUM_S12] = 1'b1;
        STEP_G2:      sum_write_enable[SUM_G2]  = 1'b1;
        STEP_S22: begin
          sum_write_enable[SUM_S22] = 1'b1;
          sum_write_data            = 40'(accumulator);
        end
        STEP_N1: begin
          sum_write_enable[SUM_N1] = 1'b1;
          sum_write_data           = 40'(accumulator);
        end
        STEP_N2: begin
          sum_write_enable[SUM_N2] = 1'b1;
          sum_write_data           = 40'(accumulator);
        end
        default: ;
      endcase
    end
  end

  // Program sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_run <= PROGRAM_NONE;
      step        <= '0;
      first_pass  <= 1'b0;
    end else if (invert_start) begin
      program_run <= PROGRAM_INVERT;
      step        <= '0;
    end else if (disk_start) begin
      program_run <= PROGRAM_SOLVE;
      step        <= STEP_BASE;
      first_pass  <= 1'b1;
    end else if (pass_done) begin
      program_run <= PROGRAM_SOLVE;
      step        <= '0;
      first_pass  <= 1'b0;
    end else if (disk_stop) begin
      program_run <= PROGRAM_NONE;
    end else if (invert_end) begin
      program_run <= PROGRAM_NONE;
    end else if (solving && step == STEP_RADIUS_SQUARE) begin
      program_run <= PROGRAM_NONE;
    end else if (program_run != PROGRAM_NONE) begin
      step <= step + 7'd1;
    end
  end

  // Fit state and solver registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count      <= '0;
      cx              <= '0;
      cy              <= '0;
      r               <= '0;
      rr              <= '0;
      divisor         <= '0;
      inverse         <= '0;
      bank_singular   <= 1'b0;
      shift_sums      <= '0;
      shift_cofactors <= '0;
      cofactors       <= '0;
      t0              <= '0;
      t1              <= '0;
    end else if (disk_start) begin
      pass_count <= '0;
      cx         <= $signed({2'b00, peak_x, 6'b000000});
      cy         <= $signed({2'b00, peak_y, 6'b000000});
      r          <= $signed({2'b00, start_radius});
    end else if (inverting) begin
      case (step)
        STEP_DET_M: begin
          divisor       <= accumulator[35:0];
          bank_singular <= !det_positive;
        end
        STEP_N01_START: inverse[0] <= quotient;
        STEP_N10_START: inverse[1] <= quotient;
        STEP_N11_START: inverse[2] <= quotient;
        STEP_INVERSE_END: inverse[3] <= quotient;
        default: ;
      endcase
    end else if (solving) begin
      case (step)
        STEP_SUM_SHIFT:      shift_sums <= normal_shift(sum_spread);
        STEP_C00:            cofactors[0] <= accumulator[36:0];
        STEP_C01:            cofactors[1] <= accumulator[36:0];
        STEP_C02:            cofactors[2] <= accumulator[36:0];
        STEP_C11:            cofactors[3] <= accumulator[36:0];
        STEP_C12:            cofactors[4] <= accumulator[36:0];
        STEP_C22:            cofactors[5] <= accumulator[36:0];
        STEP_COFACTOR_SHIFT: shift_cofactors <= normal_shift(cofactor_spread);
        STEP_DET:            divisor <= accumulator[35:0];
        STEP_T1_START:       t0 <= quotient[11:0];
        STEP_T2_START:       t1 <= quotient[11:0];
        STEP_CENTER_X:       cx <= cx + 16'(center_delta);
        STEP_CENTER_Y:       cy <= cy + 16'(center_delta);
        STEP_RADIUS: begin
          if (!first_pass) begin
            r <= r + 12'(radius_delta);
          end
        end
        STEP_CHECK: begin
          if (!first_pass) begin
            pass_count <= pass_count + 3'd1;
          end
        end
        STEP_RADIUS_SQUARE:  rr <= accumulator[19:0];
        default: ;
      endcase
    end
  end

  // Ends of a program
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invert_done <= 1'b0;
      disk_end    <= 1'b0;
      disk_status <= '0;
    end else begin
      invert_done <= invert_end;
      disk_end    <= disk_stop;
      if (stop_singular) begin
        disk_status <= STATUS_SINGULAR;
      end else if (stop_check && outside) begin
        disk_status <= STATUS_OUTSIDE;
      end else if (stop_check && out_of_range) begin
        disk_status <= STATUS_RANGE;
      end else if (stop_check && pass_count == 3'd5) begin
        disk_status <= STATUS_FITTED;
      end
    end
  end

  assign read_start    = solving && step == STEP_READ;
  assign base_load_u   = solving && step == STEP_BASE_U;
  assign base_load_v   = solving && step == STEP_BASE_V;
  assign base          = accumulator[33:0];
  assign radius        = r[9:0];
  assign radius_square = rr;
  assign center_x      = cx[13:0];
  assign center_y      = cy[13:0];
  assign fit_radius    = r[9:0];

  // Schedule checks
  always_ff @(posedge clk) begin
    if (pass_done) begin
      assert (program_run == PROGRAM_NONE)
        else $error("lane pass ended while the solver was busy");
    end
    if (solving && (step == STEP_T1_START || step == STEP_T2_START || step == STEP_BASE)
        && !first_pass) begin
      assert (divide_done)
        else $error("lane divider out of step");
    end
    if (inverting && !bank_singular && (step == STEP_N01_START || step == STEP_N10_START
        || step == STEP_N11_START || step == STEP_INVERSE_END)) begin
      assert (divide_done)
        else $error("lane divider out of step in the inverse");
    end
    if (solving && step == STEP_DET && det_positive) begin
      assert (accumulator < 40'sd68719476736)
        else $error("lane determinant wider than the divider");
    end
    if (solving && step == 7'd0) begin
      assert (($signed(sums[SUM_S02]) >>> 27) == 0 || ($signed(sums[SUM_S02]) >>> 27) == -1)
        else $error("lane sum A1 wider than the multiplier");
      assert (($signed(sums[SUM_S12]) >>> 27) == 0 || ($signed(sums[SUM_S12]) >>> 27) == -1)
        else $error("lane sum A2 wider than the multiplier");
      assert (($signed(sums[SUM_G2]) >>> 27) == 0 || ($signed(sums[SUM_G2]) >>> 27) == -1)
        else $error("lane sum A6 wider than the multiplier");
    end
  end

endmodule
