// Ring correlator over the gradient stream. Three line buffers hold gradient rows y-1 to y-12 of
// every column, so each step reads a 13-row column into the window and writes it back shifted by
// one row. Every window row keeps an outer and an inner running chord sum, which add the entering
// byte and drop the leaving one through selects fixed by the frame's radii, and an adder tree
// turns the 26 sums into the ring score.

module dre_ring (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            unit_enable,

  input  logic            gradient_valid,
  input  logic [7:0]      gradient,
  input  logic [7:0]      gradient_column,
  input  logic [7:0]      gradient_row,
  input  logic            gradient_capture,
  input  logic            gradient_bank,
  input  logic [1:0]      gradient_epoch,
  input  logic            gradient_last,

  input  logic [1:0]      bank_copy,
  input  logic [1:0][2:0] copy_outer,
  input  logic [1:0][2:0] copy_inner,

  output logic            score_valid,
  output logic [14:0]     score,
  output logic [7:0]      score_gradient,
  output logic [7:0]      score_column,
  output logic [7:0]      score_row,
  output logic            score_capture,
  output logic            score_bank,
  output logic [1:0]      score_epoch,
  output logic            score_last
);

  // Chord half-width of radius R at row offset dy as a one-hot select, all zero when |dy| > R
  function automatic logic [6:0] chord(input logic [2:0] radius, input int distance);
    int limit;
    logic [6:0] width;
    width = '0;
    if (distance <= int'(radius)) begin
      limit = int'(radius) * int'(radius) - distance * distance;
      for (int w = 0; w <= 6; w++) begin
        if (w * w <= limit) begin
          width = 7'(1 << w);
        end
      end
    end
    return width;
  endfunction

  logic gated_clk;

  dre_clk_gate u_clk_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Macro access, row mask and radius selects
  logic        access_valid;
  logic [7:0]  access_gradient;
  logic [7:0]  access_column;
  logic [7:0]  access_row;
  logic [4:0]  access_tags;
  logic [11:0] access_mask;
  logic [95:0] line_read;

  // Window, whose entering column is the read register
  logic        window_valid;
  logic        window_line_start;
  logic [7:0]  window_column;
  logic [7:0]  window_row;
  logic [4:0]  window_tags;
  logic [7:0]  enter [13];
  logic [7:0]  window [13][13];
  logic [6:0]  outer_width [13];
  logic [6:0]  inner_width [13];

  // Line buffers, row y-1-n in byte n mod 4 of macro n / 4
  logic [95:0] line_write;

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      line_write[8*n +: 8] = enter[12-n];
    end
  end

  dre_sram_2p256x32 u_lb_ring0 (
    .clk           (gated_clk),
    .write_enable  (window_valid),
    .write_address (window_column),
    .write_data    (line_write[31:0]),
    .read_enable   (gradient_valid),
    .read_address  (gradient_column),
    .read_data     (line_read[31:0])
  );

  dre_sram_2p256x32 u_lb_ring1 (
    .clk           (gated_clk),
    .write_enable  (window_valid),
    .write_address (window_column),
    .write_data    (line_write[63:32]),
    .read_enable   (gradient_valid),
    .read_address  (gradient_column),
    .read_data     (line_read[63:32])
  );

  dre_sram_2p256x32 u_lb_ring2 (
    .clk           (gated_clk),
    .write_enable  (window_valid),
    .write_address (window_column),
    .write_data    (line_write[95:64]),
    .read_enable   (gradient_valid),
    .read_address  (gradient_column),
    .read_data     (line_read[95:64])
  );

  logic [2:0] access_outer;
  logic [2:0] access_inner;

  assign access_outer = copy_outer[bank_copy[access_tags[2]]];
  assign access_inner = copy_inner[bank_copy[access_tags[2]]];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      access_valid <= gradient_valid;
      window_valid <= access_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    access_gradient <= gradient;
    access_column   <= gradient_column;
    access_row      <= gradient_row;
    access_tags     <= {gradient_last, gradient_capture, gradient_bank, gradient_epoch};
    for (int n = 0; n < 12; n++) begin
      access_mask[n] <= (gradient_row > 8'(n));
    end

    window_line_start <= (access_column == 8'd0);
    window_column     <= access_column;
    window_row        <= access_row;
    window_tags       <= access_tags;
    for (int r = 0; r < 13; r++) begin
      outer_width[r] <= chord(access_outer, (r < 6) ? 6 - r : r - 6);
      inner_width[r] <= chord(access_inner, (r < 6) ? 6 - r : r - 6);
    end

    // Rows above row 0 are masked, because the macros hold the previous frame or nothing
    if (access_valid) begin
      enter[12] <= access_gradient;
      for (int n = 0; n < 12; n++) begin
        enter[11-n] <= line_read[8*n +: 8] & {8{access_mask[n]}};
      end
      for (int c = 0; c < 13; c++) begin
        for (int r = 0; r < 13; r++) begin
          if (access_column == 8'd0) begin
            window[c][r] <= 8'd0;
          end else if (c == 12) begin
            window[c][r] <= enter[r];
          end else begin
            window[c][r] <= window[c+1][r];
          end
        end
      end
    end
  end

  // Chord sums
  // A step adds the byte at column 7+w and drops the one at 6-w, and the read register counts as
  // column 13, so the sums lag the window by one cycle.
  logic [11:0] outer_sum [13];
  logic [11:0] inner_sum [13];
  logic        sum_valid;
  logic [7:0]  sum_gradient;
  logic [7:0]  sum_column;
  logic [7:0]  sum_row;
  logic [4:0]  sum_tags;

  function automatic logic [11:0] chord_step(input logic [11:0] running,
                                             input logic        line_start,
                                             input logic        empty,
                                             input logic [7:0]  entering,
                                             input logic [7:0]  leaving);
    logic [11:0] base;
    base = line_start ? 12'd0 : running;
    if (empty) begin
      return 12'd0;
    end
    return base + {4'd0, entering} - {4'd0, leaving};
  endfunction

  logic [7:0] outer_entering [13];
  logic [7:0] outer_leaving [13];
  logic [7:0] inner_entering [13];
  logic [7:0] inner_leaving [13];

  // Each row's selects stop at the widest chord its offset allows, so the unused corner bytes of
  // the window have no load and are removed by synthesis.
  always_comb begin
    for (int r = 0; r < 13; r++) begin
      outer_entering[r] = '0;
      outer_leaving[r]  = '0;
      inner_entering[r] = '0;
      inner_leaving[r]  = '0;
      for (int w = 0; w <= 6; w++) begin
        if (w * w + (r - 6) * (r - 6) <= 36) begin
          outer_entering[r] |= {8{outer_width[r][w]}} & ((w == 6) ? enter[r] : window[(w < 6) ? 7 + w : 12][r]);
          outer_leaving[r]  |= {8{outer_width[r][w]}} & window[6-w][r];
          inner_entering[r] |= {8{inner_width[r][w]}} & ((w == 6) ? enter[r] : window[(w < 6) ? 7 + w : 12][r]);
          inner_leaving[r]  |= {8{inner_width[r][w]}} & window[6-w][r];
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= window_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_gradient <= enter[12];
    sum_column   <= window_column;
    sum_row      <= window_row;
    sum_tags     <= window_tags;
    if (window_valid) begin
      for (int r = 0; r < 13; r++) begin
        outer_sum[r] <= chord_step(outer_sum[r], window_line_start, outer_width[r] == '0,
                                   outer_entering[r], outer_leaving[r]);
        inner_sum[r] <= chord_step(inner_sum[r], window_line_start, inner_width[r] == '0,
                                   inner_entering[r], inner_leaving[r]);
      end
    end
  end

  // Score tree over the row annuli, four groups and the total
  logic [11:0] annulus [13];
  logic [13:0] group [4];
  logic        annulus_valid;
  logic        group_valid;
  logic [7:0]  annulus_gradient;
  logic [7:0]  annulus_column;
  logic [7:0]  annulus_row;
  logic [4:0]  annulus_tags;
  logic [7:0]  group_gradient;
  logic [7:0]  group_column;
  logic [7:0]  group_row;
  logic [4:0]  group_tags;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      annulus_valid <= 1'b0;
      group_valid   <= 1'b0;
      score_valid   <= 1'b0;
    end else begin
      annulus_valid <= sum_valid;
      group_valid   <= annulus_valid;
      score_valid   <= group_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 13; r++) begin
      annulus[r] <= outer_sum[r] - inner_sum[r];
    end
    annulus_gradient <= sum_gradient;
    annulus_column   <= sum_column;
    annulus_row      <= sum_row;
    annulus_tags     <= sum_tags;

    group[0] <= {2'd0, annulus[0]} + {2'd0, annulus[1]} + {2'd0, annulus[2]} + {2'd0, annulus[3]};
    group[1] <= {2'd0, annulus[4]} + {2'd0, annulus[5]} + {2'd0, annulus[6]} + {2'd0, annulus[7]};
    group[2] <= {2'd0, annulus[8]} + {2'd0, annulus[9]} + {2'd0, annulus[10]} + {2'd0, annulus[11]};
    group[3] <= {2'd0, annulus[12]};
    group_gradient <= annulus_gradient;
    group_column   <= annulus_column;
    group_row      <= annulus_row;
    group_tags     <= annulus_tags;

    score          <= 15'({1'b0, group[0]} + {1'b0, group[1]} + {1'b0, group[2]} + {1'b0, group[3]});
    score_gradient <= group_gradient;
    score_column   <= group_column;
    score_row      <= group_row;
    {score_last, score_capture, score_bank, score_epoch} <= group_tags;
  end

endmodule
