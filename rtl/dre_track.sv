// Window tracker and patch capture. Every score position is compared with all enabled windows of
// its bank at once, each window keeps its peak score and the peak's offset, and the first center
// of a window always loads it. When a window's eighth or sixteenth column passes, the word is
// queued as a pending flag of that window half, and each macro of the capturing bank writes one
// pending word per cycle, cut from a gradient history that is deep enough for the longest wait.

module dre_track #(
  parameter int WINDOWS = 32
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  unit_enable,

  input  logic                                  score_valid,
  input  logic [14:0]                           score,
  input  logic [7:0]                            score_gradient,
  input  logic [7:0]                            score_column,
  input  logic [7:0]                            score_row,
  input  logic                                  score_capture,
  input  logic                                  score_bank,
  input  logic [1:0]                            score_epoch,
  input  logic                                  score_last,

  input  logic [1:0]                            capture_live,
  input  logic [1:0][1:0]                       capture_epoch,
  input  logic                                  capture_abort,
  input  logic [1:0]                            bank_copy,
  input  logic [1:0][WINDOWS-1:0]               copy_enable,
  input  logic [1:0][WINDOWS-1:0][15:0]         copy_origin,

  output logic                                  capture_done,
  output logic                                  capture_done_bank,

  output logic [1:0][WINDOWS-1:0][14:0]         peak_score,
  output logic [1:0][WINDOWS-1:0][3:0]          peak_offset_x,
  output logic [1:0][WINDOWS-1:0][3:0]          peak_offset_y,

  output logic [(WINDOWS+15)/16-1:0]            patch_write,
  output logic [(WINDOWS+15)/16-1:0]            patch_write_bank,
  output logic [(WINDOWS+15)/16-1:0][8:0]       patch_write_address,
  output logic [(WINDOWS+15)/16-1:0][63:0]      patch_write_data
);

  localparam int MACROS = (WINDOWS + 15) / 16;

  // A pending word waits at most for the 31 other window halves of its macro, since a half is
  // set once a row, and then passes two stages, so it is at most 34 steps old when it is cut.
  localparam int HISTORY = 42;

  logic gated_clk;

  dre_clk_gate u_clk_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Input register, the ring sits across the front-end channel
  logic        in_valid;
  logic [14:0] in_score;
  logic [7:0]  in_gradient;
  logic [7:0]  in_column;
  logic [7:0]  in_row;
  logic        in_capture;
  logic        in_bank;
  logic [1:0]  in_epoch;
  logic        in_last;
  logic        in_copy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_score    <= '0;
      in_gradient <= '0;
      in_column   <= '0;
      in_row      <= '0;
      in_capture  <= 1'b0;
      in_bank     <= 1'b0;
      in_epoch    <= '0;
      in_last     <= 1'b0;
      in_copy     <= 1'b0;
    end else begin
      in_valid    <= score_valid;
      in_score    <= score;
      in_gradient <= score_gradient;
      in_column   <= score_column;
      in_row      <= score_row;
      in_capture  <= score_capture;
      in_bank     <= score_bank;
      in_epoch    <= score_epoch;
      in_last     <= score_last;
      in_copy     <= bank_copy[score_bank];
    end
  end

  // Steps of an aborted capture still in the pipeline fail the epoch check
  logic accept;

  assign accept = in_valid & in_capture & capture_live[in_bank] & (in_epoch == capture_epoch[in_bank]);

  // Window hits
  // The step at gradient (x, y) carries the score of center (x-6, y-6).
  logic [WINDOWS-1:0]      peak_update;
  logic [WINDOWS-1:0][3:0] offset_x;
  logic [WINDOWS-1:0][3:0] offset_y;
  logic [MACROS*16-1:0]    patch_hit;
  logic [MACROS*16-1:0]    patch_half;

  always_comb begin
    patch_hit  = '0;
    patch_half = '0;
    for (int k = 0; k < WINDOWS; k++) begin
      logic [8:0] delta_x;
      logic [8:0] delta_y;
      logic [8:0] center_x;
      logic [8:0] center_y;
      logic       covered;
      logic       first;
      logic       better;
      delta_x  = {1'b0, in_column} - {1'b0, copy_origin[in_copy][k][7:0]};
      delta_y  = {1'b0, in_row} - {1'b0, copy_origin[in_copy][k][15:8]};
      center_x = delta_x - 9'd6;
      center_y = delta_y - 9'd6;
      covered  = copy_enable[in_copy][k] & (center_x[8:4] == 5'd0) & (center_y[8:4] == 5'd0);
      first    = (center_x[3:0] == 4'd0) & (center_y[3:0] == 4'd0);
      better   = in_score > peak_score[in_bank][k];
      peak_update[k] = accept & covered & (first | better);
      offset_x[k]    = center_x[3:0];
      offset_y[k]    = center_y[3:0];
      patch_hit[k]   = accept & copy_enable[in_copy][k] & (delta_y[8:4] == 5'd0)
                     & (delta_x[8:4] == 5'd0) & (delta_x[2:0] == 3'd7);
      patch_half[k]  = delta_x[3];
    end
  end

  // Peak tables, one per bank
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_score    <= '0;
      peak_offset_x <= '0;
      peak_offset_y <= '0;
    end else begin
      for (int k = 0; k < WINDOWS; k++) begin
        if (peak_update[k]) begin
          peak_score[in_bank][k]    <= in_score;
          peak_offset_x[in_bank][k] <= offset_x[k];
          peak_offset_y[in_bank][k] <= offset_y[k];
        end
      end
    end
  end

  // Gradient history, newest byte first
  logic [HISTORY*8-1:0] history;
  logic [7:0]           history_column;
  logic [3:0]           history_row;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      history        <= {history[(HISTORY-1)*8-1:0], in_gradient};
      history_column <= in_column;
      history_row    <= in_row[3:0];
    end
  end

  // Capture end once the last score position is in and every pending word is written
  logic       last_seen;
  logic       last_bank;
  logic       drained;
  logic [MACROS-1:0] macro_idle;

  assign drained = &macro_idle;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seen         <= 1'b0;
      last_bank         <= 1'b0;
      capture_done      <= 1'b0;
      capture_done_bank <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      if (accept && in_last) begin
        last_seen <= 1'b1;
        last_bank <= in_bank;
      end else if (last_seen && drained) begin
        last_seen         <= 1'b0;
        capture_done      <= 1'b1;
        capture_done_bank <= last_bank;
      end
    end
  end

  // Pending words of each macro, one flag per window half, written lowest flag first
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [31:0] pending;
    logic [31:0] set_bits;
    logic        pending_bank;
    logic [4:0]  pick;
    logic [31:0] pick_bit;

    always_comb begin
      for (int k = 0; k < 16; k++) begin
        set_bits[2*k]   = patch_hit[16*m+k] & ~patch_half[16*m+k];
        set_bits[2*k+1] = patch_hit[16*m+k] & patch_half[16*m+k];
      end
      pick = '0;
      for (int i = 31; i >= 0; i--) begin
        if (pending[i]) begin
          pick = 5'(i);
        end
      end
    end

    assign pick_bit = (pending != 32'd0) ? (32'd1 << pick) : 32'd0;

    // Stage 1 picks a window half, stage 2 forms its address, stage 3 cuts the word
    logic       pick_valid;
    logic [3:0] pick_window;
    logic       pick_half;
    logic       pick_copy;
    logic [7:0] pick_ox;
    logic [3:0] pick_oy;
    logic [7:0] last_column;
    logic       row_behind;
    logic [3:0] row_offset;
    logic       address_valid;
    logic [8:0] address;
    logic [7:0] pick_age;
    logic [7:0] age;
    logic [63:0] slice;
    logic       write_valid;
    logic       write_bank;
    logic [8:0] write_address;
    logic [63:0] write_data;

    assign pick_copy = bank_copy[pending_bank];

    always_comb begin
      pick_ox = '0;
      pick_oy = '0;
      for (int k = 0; k < 16; k++) begin
        if ((16 * m + k < WINDOWS) && (pick_window == 4'(k))) begin
          pick_ox = copy_origin[pick_copy][(16*m+k < WINDOWS) ? 16*m+k : 0][7:0];
          pick_oy = copy_origin[pick_copy][(16*m+k < WINDOWS) ? 16*m+k : 0][11:8];
        end
      end
    end

    // The word ended at column OX+8h+7, in this row or, if the stream has wrapped since, the row above
    assign last_column = pick_ox + {4'd0, pick_half, 3'd7};
    assign row_behind  = (history_column < last_column);
    assign row_offset  = history_row - {3'd0, row_behind} - pick_oy;
    assign pick_age    = history_column - last_column;
    assign slice       = 64'(history >> (8 * age[5:0]));

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending       <= '0;
        pending_bank  <= 1'b0;
        pick_valid    <= 1'b0;
        address_valid <= 1'b0;
        write_valid   <= 1'b0;
      end else if (capture_abort) begin
        pending       <= '0;
        pick_valid    <= 1'b0;
        address_valid <= 1'b0;
        write_valid   <= 1'b0;
      end else begin
        pending <= (pending & ~pick_bit) | set_bits;
        if (set_bits != 32'd0) begin
          pending_bank <= in_bank;
        end
        pick_valid    <= (pending != 32'd0);
        address_valid <= pick_valid;
        write_valid   <= address_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      pick_window    <= pick[4:1];
      pick_half      <= pick[0];
      address        <= {pick_window, row_offset, pick_half};
      // The history moves on by one if a step arrives while the address forms
      age            <= pick_age + {7'd0, in_valid};
      write_address  <= address;
      write_bank     <= pending_bank;
      for (int b = 0; b < 8; b++) begin
        write_data[8*b +: 8] <= slice[8*(7-b) +: 8];
      end
    end

    assign patch_write[m]         = write_valid;
    assign patch_write_bank[m]    = write_bank;
    assign patch_write_address[m] = write_address;
    assign patch_write_data[m]    = write_data;
    assign macro_idle[m]          = (pending == 32'd0) & ~pick_valid & ~address_valid & ~write_valid;

    flag_never_overrun: assert property (@(posedge gated_clk) disable iff (!rst_n)
      ((pending & ~pick_bit & set_bits) == 32'd0));

    history_deep_enough: assert property (@(posedge gated_clk) disable iff (!rst_n)
      !address_valid || (int'(age) + 8 <= HISTORY));
  end

endmodule
