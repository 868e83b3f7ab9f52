// Refinement lane: Gauss-Newton fit of center and radius over each window's patch. The
// sequencer stays on the free-running clock, and the datapath (geometry, accumulators,
// solver) sits behind one clock gate that is open while a bank is taken.

module dre_lane #(
  parameter int WINDOWS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               bank_ready,
  output logic               bank_take,
  output logic               bank_done,

  input  logic [2:0]         bank_outer,
  input  logic [2:0]         bank_inner,
  input  logic signed [15:0] bank_m00,
  input  logic signed [15:0] bank_m01,
  input  logic signed [15:0] bank_m10,
  input  logic signed [15:0] bank_m11,
  input  logic               bank_frame_lsb,

  output logic [5:0]         window_select,
  input  logic               window_enable,
  input  logic [7:0]         window_ox,
  input  logic [7:0]         window_oy,
  input  logic [14:0]        window_peak_score,
  input  logic [7:0]         window_peak_x,
  input  logic [7:0]         window_peak_y,

  output logic               patch_read,
  output logic [5:0]         patch_window,
  output logic [4:0]         patch_word,
  input  logic [63:0]        patch_data,

  output logic               rec_valid,
  output logic [63:0]        rec_data,
  input  logic               rec_ready,

  output logic               lane_busy,
  output logic               disk_cycles_valid,
  output logic [15:0]        disk_cycles,
  output logic               pass_gap_valid,
  output logic [15:0]        pass_gap
);

  // Datapath clock
  logic datapath_enable;
  logic datapath_clk;

  dre_clk_gate u_clk_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // Sequencer
  logic               invert_start;
  logic               disk_start;
  logic [7:0]         origin_x;
  logic [7:0]         origin_y;
  logic [7:0]         peak_x;
  logic [7:0]         peak_y;
  logic [9:0]         start_radius;
  logic               word_load;
  logic               pixel_valid;
  logic [7:0]         pixel_index;
  logic               invert_done;
  logic               bank_singular;
  logic               read_start;
  logic               disk_end;
  logic [3:0]         disk_status;
  logic [13:0]        center_x;
  logic [13:0]        center_y;
  logic [9:0]         fit_radius;

  dre_lane_seq #(.WINDOWS(WINDOWS)) u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .bank_ready        (bank_ready),
    .bank_take         (bank_take),
    .bank_done         (bank_done),
    .bank_outer        (bank_outer),
    .bank_inner        (bank_inner),
    .bank_frame_lsb    (bank_frame_lsb),
    .window_select     (window_select),
    .window_enable     (window_enable),
    .window_ox         (window_ox),
    .window_oy         (window_oy),
    .window_peak_score (window_peak_score),
    .window_peak_x     (window_peak_x),
    .window_peak_y     (window_peak_y),
    .patch_read        (patch_read),
    .patch_window      (patch_window),
    .patch_word        (patch_word),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready),
    .lane_busy         (lane_busy),
    .disk_cycles_valid (disk_cycles_valid),
    .disk_cycles       (disk_cycles),
    .pass_gap_valid    (pass_gap_valid),
    .pass_gap          (pass_gap),
    .datapath_enable   (datapath_enable),
    .invert_start      (invert_start),
    .disk_start        (disk_start),
    .origin_x          (origin_x),
    .origin_y          (origin_y),
    .peak_x            (peak_x),
    .peak_y            (peak_y),
    .start_radius      (start_radius),
    .word_load         (word_load),
    .pixel_valid       (pixel_valid),
    .pixel_index       (pixel_index),
    .invert_done       (invert_done),
    .bank_singular     (bank_singular),
    .read_start        (read_start),
    .disk_end          (disk_end),
    .disk_status       (disk_status),
    .center_x          (center_x),
    .center_y          (center_y),
    .fit_radius        (fit_radius)
  );

  // Geometry
  logic               base_load_u;
  logic               base_load_v;
  logic signed [33:0] base;
  logic [9:0]         radius;
  logic [19:0]        radius_square;
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic [7:0]         term_weight;
  logic signed [10:0] term_u;
  logic signed [10:0] term_v;
  logic [12:0]        term_uu;
  logic signed [12:0] term_uv;
  logic [12:0]        term_vv;
  logic signed [12:0] term_e;
  logic signed [15:0] term_ue;
  logic signed [15:0] term_ve;

  dre_lane_geom u_geom (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .m00           (bank_m00),
    .m01           (bank_m01),
    .m10           (bank_m10),
    .m11           (bank_m11),
    .base_load_u   (base_load_u),
    .base_load_v   (base_load_v),
    .base          (base),
    .radius        (radius),
    .radius_square (radius_square),
    .word_load     (word_load),
    .patch_data    (patch_data),
    .pixel_valid   (pixel_valid),
    .pixel_index   (pixel_index),
    .term_valid    (term_valid),
    .term_first    (term_first),
    .term_last     (term_last),
    .term_weight   (term_weight),
    .term_u        (term_u),
    .term_v        (term_v),
    .term_uu       (term_uu),
    .term_uv       (term_uv),
    .term_vv       (term_vv),
    .term_e        (term_e),
    .term_ue       (term_ue),
    .term_ve       (term_ve)
  );

  // Accumulators
  logic [8:0]       sum_write_enable;
  logic [39:0]      sum_write_data;
  logic [8:0][39:0] sums;
  logic             pass_done;

  dre_lane_acc u_acc (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .term_valid   (term_valid),
    .term_first   (term_first),
    .term_last    (term_last),
    .term_weight  (term_weight),
    .term_u       (term_u),
    .term_v       (term_v),
    .term_uu      (term_uu),
    .term_uv      (term_uv),
    .term_vv      (term_vv),
    .term_e       (term_e),
    .term_ue      (term_ue),
    .term_ve      (term_ve),
    .write_enable (sum_write_enable),
    .write_data   (sum_write_data),
    .sums         (sums),
    .pass_done    (pass_done)
  );

  // Solver
  dre_lane_solve u_solve (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .m00              (bank_m00),
    .m01              (bank_m01),
    .m10              (bank_m10),
    .m11              (bank_m11),
    .invert_start     (invert_start),
    .disk_start       (disk_start),
    .pass_done        (pass_done),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .peak_x           (peak_x),
    .peak_y           (peak_y),
    .start_radius     (start_radius),
    .sums             (sums),
    .sum_write_enable (sum_write_enable),
    .sum_write_data   (sum_write_data),
    .base_load_u      (base_load_u),
    .base_load_v      (base_load_v),
    .base             (base),
    .radius           (radius),
    .radius_square    (radius_square),
    .read_start       (read_start),
    .invert_done      (invert_done),
    .bank_singular    (bank_singular),
    .disk_end         (disk_end),
    .disk_status      (disk_status),
    .center_x         (center_x),
    .center_y         (center_y),
    .fit_radius       (fit_radius)
  );

endmodule
