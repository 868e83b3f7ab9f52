// Sobel unit with a second capture tag that a step on row 0 may carry instead of its own, and
// the gradient's capture tag seen only beside its valid bit

module sobel_step_port (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               unit_enable,
  input  logic                               pixel_step,
  input  logic [11:0]                        step_pixel,
  input  logic [7:0]                         step_column,
  input  logic [7:0]                         step_row,
  input  logic                               step_capture,
  input  logic                               row_zero_capture,
  input  logic                               step_bank,
  input  logic [1:0]                         step_epoch,
  input  logic                               close_step,
  input  logic [7:0]                         close_column,
  input  logic [7:0]                         close_row,
  input  logic                               close_last,
  input  logic                               close_capture,
  input  logic                               close_bank,
  input  logic [1:0]                         close_epoch,
  input  logic [1:0]                         bank_copy,
  input  logic [1:0][2:0]                    copy_shift,
  output logic                               gradient_valid,
  output logic [7:0]                         gradient,
  output logic [7:0]                         gradient_column,
  output logic [7:0]                         gradient_row,
  output logic                               seen_gradient_capture,
  output logic                               gradient_bank,
  output logic [1:0]                         gradient_epoch,
  output logic                               gradient_last
);

  logic gradient_capture;
  logic capture;

  assign capture = step_capture;

  dre_sobel u_sobel (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .unit_enable      (unit_enable),
    .pixel_step       (pixel_step),
    .step_pixel       (step_pixel),
    .step_column      (step_column),
    .step_row         (step_row),
    .step_capture     (capture),
    .step_bank        (step_bank),
    .step_epoch       (step_epoch),
    .close_step       (close_step),
    .close_column     (close_column),
    .close_row        (close_row),
    .close_last       (close_last),
    .close_capture    (close_capture),
    .close_bank       (close_bank),
    .close_epoch      (close_epoch),
    .bank_copy        (bank_copy),
    .copy_shift       (copy_shift),
    .gradient_valid   (gradient_valid),
    .gradient         (gradient),
    .gradient_column  (gradient_column),
    .gradient_row     (gradient_row),
    .gradient_capture (gradient_capture),
    .gradient_bank    (gradient_bank),
    .gradient_epoch   (gradient_epoch),
    .gradient_last    (gradient_last)
  );

  assign seen_gradient_capture = gradient_valid & gradient_capture;

endmodule
