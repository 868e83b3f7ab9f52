// Tracker with a second capture tag that a score may carry while its valid bit is low

module track_tag_port #(
  parameter int WINDOWS = 17
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               unit_enable,
  input  logic                               score_valid,
  input  logic [14:0]                        score,
  input  logic [7:0]                         score_gradient,
  input  logic [7:0]                         score_column,
  input  logic [7:0]                         score_row,
  input  logic                               score_capture,
  input  logic                               idle_capture,
  input  logic                               score_bank,
  input  logic [1:0]                         score_epoch,
  input  logic                               score_last,
  input  logic [1:0]                         capture_live,
  input  logic [1:0][1:0]                    capture_epoch,
  input  logic                               capture_abort,
  input  logic [1:0]                         bank_copy,
  input  logic [1:0][WINDOWS-1:0]            copy_enable,
  input  logic [1:0][WINDOWS-1:0][15:0]      copy_origin,
  output logic                               capture_done,
  output logic                               capture_done_bank,
  output logic [1:0][WINDOWS-1:0][14:0]      peak_score,
  output logic [1:0][WINDOWS-1:0][3:0]       peak_offset_x,
  output logic [1:0][WINDOWS-1:0][3:0]       peak_offset_y,
  output logic [(WINDOWS+15)/16-1:0]         patch_write,
  output logic [(WINDOWS+15)/16-1:0]         patch_write_bank
);

  logic capture;

  assign capture = score_capture;

  dre_track #(.WINDOWS(WINDOWS)) u_unit (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .unit_enable          (unit_enable),
    .score_valid          (score_valid),
    .score                (score),
    .score_gradient       (score_gradient),
    .score_column         (score_column),
    .score_row            (score_row),
    .score_capture        (capture),
    .score_bank           (score_bank),
    .score_epoch          (score_epoch),
    .score_last           (score_last),
    .capture_live         (capture_live),
    .capture_epoch        (capture_epoch),
    .capture_abort        (capture_abort),
    .bank_copy            (bank_copy),
    .copy_enable          (copy_enable),
    .copy_origin          (copy_origin),
    .capture_done         (capture_done),
    .capture_done_bank    (capture_done_bank),
    .peak_score           (peak_score),
    .peak_offset_x        (peak_offset_x),
    .peak_offset_y        (peak_offset_y),
    .patch_write          (patch_write),
    .patch_write_bank     (patch_write_bank)
  );

endmodule
