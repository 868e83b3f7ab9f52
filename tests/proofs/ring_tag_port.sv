// Ring correlator with a second capture tag that a gradient may carry while its valid bit is
// low, and the score's capture tag seen only beside its valid bit

module ring_tag_port (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               unit_enable,
  input  logic                               gradient_valid,
  input  logic [7:0]                         gradient,
  input  logic [7:0]                         gradient_column,
  input  logic [7:0]                         gradient_row,
  input  logic                               gradient_capture,
  input  logic                               idle_capture,
  input  logic                               gradient_bank,
  input  logic [1:0]                         gradient_epoch,
  input  logic                               gradient_last,
  input  logic [1:0]                         bank_copy,
  input  logic [1:0][2:0]                    copy_outer,
  input  logic [1:0][2:0]                    copy_inner,
  output logic                               score_valid,
  output logic [14:0]                        score,
  output logic [7:0]                         score_gradient,
  output logic [7:0]                         score_column,
  output logic [7:0]                         score_row,
  output logic                               seen_score_capture,
  output logic                               score_bank,
  output logic [1:0]                         score_epoch,
  output logic                               score_last
);

  logic score_capture;
  logic capture;

  assign capture = gradient_capture;

  dre_ring u_unit (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .unit_enable          (unit_enable),
    .gradient_valid       (gradient_valid),
    .gradient             (gradient),
    .gradient_column      (gradient_column),
    .gradient_row         (gradient_row),
    .gradient_capture     (capture),
    .gradient_bank        (gradient_bank),
    .gradient_epoch       (gradient_epoch),
    .gradient_last        (gradient_last),
    .bank_copy            (bank_copy),
    .copy_outer           (copy_outer),
    .copy_inner           (copy_inner),
    .score_valid          (score_valid),
    .score                (score),
    .score_gradient       (score_gradient),
    .score_column         (score_column),
    .score_row            (score_row),
    .score_capture        (score_capture),
    .score_bank           (score_bank),
    .score_epoch          (score_epoch),
    .score_last           (score_last)
  );

  assign seen_score_capture = score_valid & score_capture;

endmodule
