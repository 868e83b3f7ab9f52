// Frame sequencer with the tracker's completion register and the lane's take and finish, seen
// at the lane's side only while the lane is busy

module frame_lane_port #(
  parameter int WINDOWS = 17
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          pixel_valid,
  input  logic [11:0]                   pixel_data,
  input  logic                          pixel_sof,
  input  logic                          pixel_sol,
  input  logic                          pixel_reset,

  input  logic                          enable,
  input  logic                          apply_pending,
  output logic                          apply_taken,
  input  logic [2:0]                    prog_outer,
  input  logic [2:0]                    prog_inner,
  input  logic [2:0]                    prog_shift,
  input  logic [15:0]                   prog_m00,
  input  logic [15:0]                   prog_m01,
  input  logic [15:0]                   prog_m10,
  input  logic [15:0]                   prog_m11,
  input  logic [WINDOWS-1:0]            prog_enable,
  input  logic [WINDOWS*16-1:0]         prog_origin,

  output logic [31:0]                   frame_count,
  output logic [31:0]                   frame_skip,
  output logic [31:0]                   frame_abort,
  output logic [31:0]                   apply_frame,
  output logic                          line_error_event,
  output logic                          bank0_busy,
  output logic                          bank1_busy,

  output logic                          front_enable,
  output logic                          pixel_step,
  output logic [11:0]                   step_pixel,
  output logic [7:0]                    step_column,
  output logic [7:0]                    step_row,
  output logic                          step_capture,
  output logic                          step_bank,
  output logic [1:0]                    step_epoch,
  output logic                          close_step,
  output logic [7:0]                    close_column,
  output logic [7:0]                    close_row,
  output logic                          close_last,
  output logic                          close_capture,
  output logic                          close_bank,
  output logic [1:0]                    close_epoch,

  output logic [1:0]                    bank_copy,
  output logic [1:0][2:0]               copy_shift,
  output logic [1:0][2:0]               copy_outer,
  output logic [1:0][2:0]               copy_inner,
  output logic [1:0][WINDOWS-1:0]       copy_enable,
  output logic [1:0][WINDOWS-1:0][15:0] copy_origin,

  output logic [1:0]                    capture_live,
  output logic [1:0][1:0]               capture_epoch,
  output logic                          capture_abort,
  input  logic                          track_done,
  input  logic                          track_bank,

  input  logic                          lane_finish,
  output logic                          lane_active,
  output logic                          bank_ready,
  output logic                          bank_take,
  output logic                          bank_done,
  output logic                          seen_bank,
  output logic [2:0]                    seen_outer,
  output logic [2:0]                    seen_inner,
  output logic [15:0]                   seen_m00,
  output logic [15:0]                   seen_m01,
  output logic [15:0]                   seen_m10,
  output logic [15:0]                   seen_m11,
  output logic                          seen_frame_lsb,

  input  logic [5:0]                    window_select,
  output logic                          seen_enable,
  output logic [7:0]                    seen_ox,
  output logic [7:0]                    seen_oy,
  output logic [14:0]                   seen_peak_score,
  output logic [7:0]                    seen_peak_x,
  output logic [7:0]                    seen_peak_y,
  input  logic [1:0][WINDOWS-1:0][14:0] peak_score,
  input  logic [1:0][WINDOWS-1:0][3:0]  peak_offset_x,
  input  logic [1:0][WINDOWS-1:0][3:0]  peak_offset_y
);

  // Tracker's completion flag and bank, the bank loaded only with the flag
  // The tracker completes a bank only after the last closing step of its live capture, so
  // never while the frame sequencer still streams pixels into it. The completion here may come
  // at any other time while the bank captures.
  logic completion;
  logic streaming;
  logic capture_done;
  logic capture_done_bank;

  assign streaming  = (u_frame.stream_state == 2'd1) & u_frame.stream_capture
                    & (u_frame.stream_bank == track_bank);
  assign completion = track_done & capture_live[track_bank] & ~streaming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done      <= 1'b0;
      capture_done_bank <= 1'b0;
    end else begin
      capture_done <= completion;
      if (completion) begin
        capture_done_bank <= track_bank;
      end
    end
  end

  // Lane sequencer's take and finish, a finish at any time after the take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      bank_take   <= 1'b0;
      bank_done   <= 1'b0;
    end else begin
      bank_take <= 1'b0;
      bank_done <= 1'b0;
      if (!lane_active && bank_ready) begin
        lane_active <= 1'b1;
        bank_take   <= 1'b1;
      end else if (lane_active && lane_finish) begin
        lane_active <= 1'b0;
        bank_done   <= 1'b1;
      end
    end
  end

  logic        lane_bank;
  logic [2:0]  lane_outer;
  logic [2:0]  lane_inner;
  logic [15:0] lane_m00;
  logic [15:0] lane_m01;
  logic [15:0] lane_m10;
  logic [15:0] lane_m11;
  logic        lane_frame_lsb;
  logic        window_enable;
  logic [7:0]  window_ox;
  logic [7:0]  window_oy;
  logic [14:0] window_peak_score;
  logic [7:0]  window_peak_x;
  logic [7:0]  window_peak_y;

  dre_frame #(.WINDOWS(WINDOWS)) u_frame (
    .clk               (clk),
    .rst_n             (rst_n),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .pixel_sof         (pixel_sof),
    .pixel_sol         (pixel_sol),
    .pixel_reset       (pixel_reset),
    .enable            (enable),
    .apply_pending     (apply_pending),
    .apply_taken       (apply_taken),
    .prog_outer        (prog_outer),
    .prog_inner        (prog_inner),
    .prog_shift        (prog_shift),
    .prog_m00          (prog_m00),
    .prog_m01          (prog_m01),
    .prog_m10          (prog_m10),
    .prog_m11          (prog_m11),
    .prog_enable       (prog_enable),
    .prog_origin       (prog_origin),
    .frame_count       (frame_count),
    .frame_skip        (frame_skip),
    .frame_abort       (frame_abort),
    .apply_frame       (apply_frame),
    .line_error_event  (line_error_event),
    .bank0_busy        (bank0_busy),
    .bank1_busy        (bank1_busy),
    .front_enable      (front_enable),
    .pixel_step        (pixel_step),
    .step_pixel        (step_pixel),
    .step_column       (step_column),
    .step_row          (step_row),
    .step_capture      (step_capture),
    .step_bank         (step_bank),
    .step_epoch        (step_epoch),
    .close_step        (close_step),
    .close_column      (close_column),
    .close_row         (close_row),
    .close_last        (close_last),
    .close_capture     (close_capture),
    .close_bank        (close_bank),
    .close_epoch       (close_epoch),
    .bank_copy         (bank_copy),
    .copy_shift        (copy_shift),
    .copy_outer        (copy_outer),
    .copy_inner        (copy_inner),
    .copy_enable       (copy_enable),
    .copy_origin       (copy_origin),
    .capture_live      (capture_live),
    .capture_epoch     (capture_epoch),
    .capture_abort     (capture_abort),
    .capture_done      (capture_done),
    .capture_done_bank (capture_done_bank),
    .bank_ready        (bank_ready),
    .bank_take         (bank_take),
    .bank_done         (bank_done),
    .lane_bank         (lane_bank),
    .lane_outer        (lane_outer),
    .lane_inner        (lane_inner),
    .lane_m00          (lane_m00),
    .lane_m01          (lane_m01),
    .lane_m10          (lane_m10),
    .lane_m11          (lane_m11),
    .lane_frame_lsb    (lane_frame_lsb),
    .window_select     (window_select),
    .window_enable     (window_enable),
    .window_ox         (window_ox),
    .window_oy         (window_oy),
    .window_peak_score (window_peak_score),
    .window_peak_x     (window_peak_x),
    .window_peak_y     (window_peak_y),
    .peak_score        (peak_score),
    .peak_offset_x     (peak_offset_x),
    .peak_offset_y     (peak_offset_y)
  );

  // Lane side, compared only in the cycles in which the lane is busy
  assign seen_bank       = lane_active & lane_bank;
  assign seen_outer      = lane_active ? lane_outer : '0;
  assign seen_inner      = lane_active ? lane_inner : '0;
  assign seen_m00        = lane_active ? lane_m00 : '0;
  assign seen_m01        = lane_active ? lane_m01 : '0;
  assign seen_m10        = lane_active ? lane_m10 : '0;
  assign seen_m11        = lane_active ? lane_m11 : '0;
  assign seen_frame_lsb  = lane_active & lane_frame_lsb;
  assign seen_enable     = lane_active & window_enable;
  assign seen_ox         = lane_active ? window_ox : '0;
  assign seen_oy         = lane_active ? window_oy : '0;
  assign seen_peak_score = lane_active ? window_peak_score : '0;
  assign seen_peak_x     = lane_active ? window_peak_x : '0;
  assign seen_peak_y     = lane_active ? window_peak_y : '0;

endmodule
