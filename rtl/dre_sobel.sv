// Sobel gradient of the pixel stream. The line buffer holds the two previous pixel rows of each
// column and is rewritten as each pixel passes, so a 3x3 window of flops gives |gx| + |gy| for the
// pixel one row and one column back. An output slot runs beside the window with the gradient's
// position, its frame's tags and the border rule, and the closing steps enter that slot as zero
// gradients while the next frame's first rows fill the window.

module dre_sobel (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           unit_enable,

  input  logic           pixel_step,
  input  logic [11:0]    step_pixel,
  input  logic [7:0]     step_column,
  input  logic [7:0]     step_row,
  input  logic           step_capture,
  input  logic           step_bank,
  input  logic [1:0]     step_epoch,
  input  logic           close_step,
  input  logic [7:0]     close_column,
  input  logic [7:0]     close_row,
  input  logic           close_last,
  input  logic           close_capture,
  input  logic           close_bank,
  input  logic [1:0]     close_epoch,

  input  logic [1:0]      bank_copy,
  input  logic [1:0][2:0] copy_shift,

  output logic           gradient_valid,
  output logic [7:0]     gradient,
  output logic [7:0]     gradient_column,
  output logic [7:0]     gradient_row,
  output logic           gradient_capture,
  output logic           gradient_bank,
  output logic [1:0]     gradient_epoch,
  output logic           gradient_last
);

  logic gated_clk;

  dre_clk_gate u_clk_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Output slot of the gradient that leaves with this step
  logic       slot_valid;
  logic [7:0] slot_column;
  logic [7:0] slot_row;
  logic       slot_zero;
  logic [4:0] slot_tags;

  always_comb begin
    slot_valid  = close_step;
    slot_column = close_column;
    slot_row    = close_row;
    slot_zero   = 1'b1;
    slot_tags   = {close_last, close_capture, close_bank, close_epoch};
    if (!close_step) begin
      slot_valid  = pixel_step & ((step_row > 8'd1) | ((step_row == 8'd1) & (step_column != 8'd0)));
      slot_column = step_column - 8'd1;
      slot_row    = (step_column == 8'd0) ? step_row - 8'd2 : step_row - 8'd1;
      slot_zero   = (step_column < 8'd2) | (step_row == 8'd1);
      slot_tags   = {1'b0, step_capture, step_bank, step_epoch};
    end
  end

  // Macro access
  logic        access_valid;
  logic [11:0] access_pixel;
  logic [7:0]  access_column;
  logic        slot1_valid;
  logic [7:0]  slot1_column;
  logic [7:0]  slot1_row;
  logic        slot1_zero;
  logic [4:0]  slot1_tags;

  // Window, whose east column is the read register itself
  logic [11:0] read_above;
  logic [11:0] read_top;
  logic [11:0] newest_pixel;
  logic [11:0] middle_top;
  logic [11:0] middle_center;
  logic [11:0] middle_bottom;
  logic [11:0] west_top;
  logic [11:0] west_center;
  logic [11:0] west_bottom;
  logic        slot2_valid;
  logic [7:0]  slot2_column;
  logic [7:0]  slot2_row;
  logic        slot2_zero;
  logic [4:0]  slot2_tags;

  // Line buffer, read on the pixel's own step and written back two cycles later
  logic [31:0] line_read;
  logic        write_valid;
  logic [7:0]  write_column;

  dre_sram_2p256x32 u_lb_sobel (
    .clk           (gated_clk),
    .write_enable  (write_valid),
    .write_address (write_column),
    .write_data    ({8'd0, read_above, newest_pixel}),
    .read_enable   (pixel_step),
    .read_address  (step_column),
    .read_data     (line_read)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      slot1_valid  <= 1'b0;
      write_valid  <= 1'b0;
      slot2_valid  <= 1'b0;
    end else begin
      access_valid <= pixel_step;
      slot1_valid  <= slot_valid;
      write_valid  <= access_valid;
      slot2_valid  <= slot1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    access_pixel  <= step_pixel;
    access_column <= step_column;
    slot1_column  <= slot_column;
    slot1_row     <= slot_row;
    slot1_zero    <= slot_zero;
    slot1_tags    <= slot_tags;
    write_column  <= access_column;
    slot2_column  <= slot1_column;
    slot2_row     <= slot1_row;
    slot2_zero    <= slot1_zero;
    slot2_tags    <= slot1_tags;
    if (access_valid) begin
      read_above    <= line_read[11:0];
      read_top      <= line_read[23:12];
      newest_pixel  <= access_pixel;
      middle_top    <= read_top;
      middle_center <= read_above;
      middle_bottom <= newest_pixel;
      west_top      <= middle_top;
      west_center   <= middle_center;
      west_bottom   <= middle_bottom;
    end
  end

  // Weighted column and row sums
  logic [13:0] east_sum;
  logic [13:0] west_sum;
  logic [13:0] bottom_sum;
  logic [13:0] top_sum;
  logic        slot3_valid;
  logic [7:0]  slot3_column;
  logic [7:0]  slot3_row;
  logic        slot3_zero;
  logic [4:0]  slot3_tags;

  // Absolute differences
  logic [13:0] gx_magnitude;
  logic [13:0] gy_magnitude;
  logic        slot4_valid;
  logic [7:0]  slot4_column;
  logic [7:0]  slot4_row;
  logic        slot4_zero;
  logic [4:0]  slot4_tags;

  logic [14:0] magnitude;
  logic [14:0] shifted;
  logic [2:0]  shift;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot3_valid    <= 1'b0;
      slot4_valid    <= 1'b0;
      gradient_valid <= 1'b0;
    end else begin
      slot3_valid    <= slot2_valid;
      slot4_valid    <= slot3_valid;
      gradient_valid <= slot4_valid;
    end
  end

  assign shift     = copy_shift[bank_copy[slot4_tags[2]]];
  assign magnitude = {1'b0, gx_magnitude} + {1'b0, gy_magnitude};
  assign shifted   = magnitude >> shift;

  always_ff @(posedge gated_clk) begin
    east_sum   <= {2'd0, read_top} + {1'd0, read_above, 1'b0} + {2'd0, newest_pixel};
    west_sum   <= {2'd0, west_top} + {1'd0, west_center, 1'b0} + {2'd0, west_bottom};
    bottom_sum <= {2'd0, west_bottom} + {1'd0, middle_bottom, 1'b0} + {2'd0, newest_pixel};
    top_sum    <= {2'd0, west_top} + {1'd0, middle_top, 1'b0} + {2'd0, read_top};
    slot3_column <= slot2_column;
    slot3_row    <= slot2_row;
    slot3_zero   <= slot2_zero;
    slot3_tags   <= slot2_tags;

    gx_magnitude <= (east_sum >= west_sum) ? east_sum - west_sum : west_sum - east_sum;
    gy_magnitude <= (bottom_sum >= top_sum) ? bottom_sum - top_sum : top_sum - bottom_sum;
    slot4_column <= slot3_column;
    slot4_row    <= slot3_row;
    slot4_zero   <= slot3_zero;
    slot4_tags   <= slot3_tags;

    if (slot4_zero) begin
      gradient <= 8'd0;
    end else if (shifted > 15'd255) begin
      gradient <= 8'd255;
    end else begin
      gradient <= shifted[7:0];
    end
    gradient_column <= slot4_column;
    gradient_row    <= slot4_row;
    {gradient_last, gradient_capture, gradient_bank, gradient_epoch} <= slot4_tags;
  end

  // A frame's closing steps end before the next frame's first gradient, so the slot is never shared
  closing_apart_from_pixels: assert property (@(posedge gated_clk) disable iff (!rst_n)
    !(close_step && pixel_step && ((step_row > 8'd1) || ((step_row == 8'd1) && (step_column != 8'd0)))));

endmodule
