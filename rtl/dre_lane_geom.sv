// Pixel geometry of the refinement lane. The unshifted products M00 dx + M01 dy and
// M10 dx + M11 dy are stepped by exact additions along each patch row, so u and v come out
// of a bit select. The pipeline then squares, forms the residual e and zeroes the weight of
// every pixel outside the band, and hands one pixel a cycle to the accumulators four cycles
// after the pixel entered.

module dre_lane_geom (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [15:0] m00,
  input  logic signed [15:0] m01,
  input  logic signed [15:0] m10,
  input  logic signed [15:0] m11,

  input  logic               base_load_u,
  input  logic               base_load_v,
  input  logic signed [33:0] base,
  input  logic [9:0]         radius,
  input  logic [19:0]        radius_square,

  input  logic               word_load,
  input  logic [63:0]        patch_data,
  input  logic               pixel_valid,
  input  logic [7:0]         pixel_index,

  output logic               term_valid,
  output logic               term_first,
  output logic               term_last,
  output logic [7:0]         term_weight,
  output logic signed [10:0] term_u,
  output logic signed [10:0] term_v,
  output logic [12:0]        term_uu,
  output logic signed [12:0] term_uv,
  output logic [12:0]        term_vv,
  output logic signed [12:0] term_e,
  output logic signed [15:0] term_ue,
  output logic signed [15:0] term_ve
);

  // Stepping state
  logic signed [33:0] u_sum;
  logic signed [33:0] v_sum;
  logic signed [33:0] u_row;
  logic signed [33:0] v_row;
  logic signed [33:0] u_step;
  logic signed [33:0] v_step;
  logic signed [33:0] u_row_step;
  logic signed [33:0] v_row_step;
  logic               row_end;

  assign u_step     = 34'(m00) <<< 6;
  assign v_step     = 34'(m10) <<< 6;
  assign u_row_step = 34'(m01) <<< 6;
  assign v_row_step = 34'(m11) <<< 6;
  assign row_end    = pixel_index[3:0] == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_sum <= '0;
      u_row <= '0;
    end else if (base_load_u) begin
      u_sum <= base;
      u_row <= base;
    end else if (pixel_valid && row_end) begin
      u_sum <= u_row + u_row_step;
      u_row <= u_row + u_row_step;
    end else if (pixel_valid) begin
      u_sum <= u_sum + u_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_sum <= '0;
      v_row <= '0;
    end else if (base_load_v) begin
      v_sum <= base;
      v_row <= base;
    end else if (pixel_valid && row_end) begin
      v_sum <= v_row + v_row_step;
      v_row <= v_row + v_row_step;
    end else if (pixel_valid) begin
      v_sum <= v_sum + v_step;
    end
  end

  // Patch word
  logic [63:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (word_load) begin
      word <= patch_data;
    end
  end

  // Stage 1: u and v from the sums
  // An offset outside -1,024 to 1,023 in u or v puts the pixel far outside any band the
  // fit can reach, so such a pixel is marked and its narrowed u and v never carry weight.
  // The tag holds valid, first pixel and last pixel of the pass.
  logic               u_fits;
  logic               v_fits;
  logic [2:0]         tag_1;
  logic               far_1;
  logic signed [10:0] u_1;
  logic signed [10:0] v_1;
  logic [7:0]         weight_1;

  assign u_fits = (u_sum[33:24] == '0) || (u_sum[33:24] == '1);
  assign v_fits = (v_sum[33:24] == '0) || (v_sum[33:24] == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_1    <= '0;
      far_1    <= 1'b0;
      u_1      <= '0;
      v_1      <= '0;
      weight_1 <= '0;
    end else begin
      tag_1    <= {pixel_valid, pixel_index == 8'd0, pixel_index == 8'd255};
      far_1    <= !(u_fits && v_fits);
      u_1      <= u_sum[24:14];
      v_1      <= v_sum[24:14];
      weight_1 <= word[8*pixel_index[2:0] +: 8];
    end
  end

  // Stage 2: squares and product
  logic [2:0]         tag_2;
  logic               far_2;
  logic signed [21:0] uu_2;
  logic signed [21:0] vv_2;
  logic signed [15:0] uv_2;
  logic signed [10:0] u_2;
  logic signed [10:0] v_2;
  logic [7:0]         weight_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_2    <= '0;
      far_2    <= 1'b0;
      uu_2     <= '0;
      vv_2     <= '0;
      uv_2     <= '0;
      u_2      <= '0;
      v_2      <= '0;
      weight_2 <= '0;
    end else begin
      tag_2    <= tag_1;
      far_2    <= far_1;
      uu_2     <= u_1 * u_1;
      vv_2     <= v_1 * v_1;
      uv_2     <= 16'((22'(u_1) * 22'(v_1)) >>> 6);
      u_2      <= u_1;
      v_2      <= v_1;
      weight_2 <= weight_1;
    end
  end

  // Stage 3: residual
  logic [2:0]         tag_3;
  logic               far_3;
  logic signed [16:0] e_3;
  logic signed [15:0] uu_3;
  logic signed [15:0] uv_3;
  logic signed [15:0] vv_3;
  logic signed [10:0] u_3;
  logic signed [10:0] v_3;
  logic [7:0]         weight_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_3    <= '0;
      far_3    <= 1'b0;
      e_3      <= '0;
      uu_3     <= '0;
      uv_3     <= '0;
      vv_3     <= '0;
      u_3      <= '0;
      v_3      <= '0;
      weight_3 <= '0;
    end else begin
      tag_3    <= tag_2;
      far_3    <= far_2;
      e_3      <= 17'((23'(uu_2) + 23'(vv_2) - $signed({3'b000, radius_square})) >>> 6);
      uu_3     <= uu_2[21:6];
      uv_3     <= uv_2;
      vv_3     <= vv_2[21:6];
      u_3      <= u_2;
      v_3      <= v_2;
      weight_3 <= weight_2;
    end
  end

  // Stage 4: band weight and residual moments
  // Every value that leaves for the weighting is cut to the width it can reach inside the
  // band (|u|, |v| <= 627 and |e| <= 2,048 for r <= 512). Outside the band the weight is
  // zero, so the cut bits never reach a sum.
  logic signed [16:0] band_limit;
  logic               inside_band;
  logic signed [12:0] e_narrow;
  logic [2:0]         tag_4;
  logic signed [15:0] ue_4;
  logic signed [15:0] ve_4;

  assign band_limit  = $signed({5'b00000, radius, 2'b00});
  assign inside_band = !far_3 && (e_3 <= band_limit) && (e_3 >= -band_limit);
  assign e_narrow    = e_3[12:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_4       <= '0;
      term_weight <= '0;
      term_e      <= '0;
      ue_4        <= '0;
      ve_4        <= '0;
      term_uu     <= '0;
      term_uv     <= '0;
      term_vv     <= '0;
      term_u      <= '0;
      term_v      <= '0;
    end else begin
      tag_4       <= tag_3;
      term_weight <= inside_band ? weight_3 : 8'd0;
      term_e      <= e_narrow;
      ue_4        <= 16'((24'(u_3) * 24'(e_narrow)) >>> 6);
      ve_4        <= 16'((24'(v_3) * 24'(e_narrow)) >>> 6);
      term_uu     <= uu_3[12:0];
      term_uv     <= uv_3[12:0];
      term_vv     <= vv_3[12:0];
      term_u      <= u_3;
      term_v      <= v_3;
    end
  end

  assign term_valid = tag_4[2];
  assign term_first = tag_4[1];
  assign term_last  = tag_4[0];
  assign term_ue    = ue_4;
  assign term_ve    = ve_4;

  // Band bounds behind the cut widths
  logic signed [23:0] ue_full;
  logic signed [23:0] ve_full;

  assign ue_full = 24'(u_3) * 24'(e_3);
  assign ve_full = 24'(v_3) * 24'(e_3);

  always_ff @(posedge clk) begin
    if (tag_3[2] && inside_band && weight_3 != 8'd0) begin
      assert (uu_3 < 16'sd8192 && vv_3 < 16'sd8192 && uv_3 >= -16'sd4096 && uv_3 < 16'sd4096)
        else $error("lane band value over its cut width");
      assert ((ue_full >>> 21) == 0 || (ue_full >>> 21) == -1)
        else $error("lane u e over its cut width");
      assert ((ve_full >>> 21) == 0 || (ve_full >>> 21) == -1)
        else $error("lane v e over its cut width");
      assert (u_3 >= -11'sd627 && u_3 <= 11'sd627 && v_3 >= -11'sd627 && v_3 <= 11'sd627)
        else $error("lane u or v over 627 inside the band");
    end
  end

endmodule
