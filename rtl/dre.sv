// Bragg disk registration engine, top level

module dre #(
  parameter int WINDOWS = 17
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        pix_valid,
  input  logic [11:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_sol,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int MACROS = (WINDOWS + 15) / 16;

  // Scan chains are stitched into the netlist after placement
  assign scan_out = 10'd0;

  // Resets
  logic core_rst_n;
  logic pix_rst_n;
  logic cfg_rst_n;

  dre_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dre_rst_sync u_rst_pix (
    .clk       (clk_pix),
    .rst_n_in  (rst_pix_n),
    .test_mode (test_mode),
    .rst_n_out (pix_rst_n)
  );

  dre_rst_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  // Pixel input
  logic        pixel_valid;
  logic [11:0] pixel_data;
  logic        pixel_sof;
  logic        pixel_sol;
  logic        pixel_reset;
  logic        overflow_event;

  dre_pix_fifo u_fifo (
    .clk_pix        (clk_pix),
    .pix_rst_n      (pix_rst_n),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_sol        (pix_sol),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_sof      (pixel_sof),
    .pixel_sol      (pixel_sol),
    .pixel_reset    (pixel_reset),
    .overflow_event (overflow_event)
  );

  // Register port
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  dre_cfg_bridge u_bridge (
    .clk_cfg           (clk_cfg),
    .cfg_rst_n         (cfg_rst_n),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_ack           (reg_ack),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  logic [2:0]           prog_outer;
  logic [2:0]           prog_inner;
  logic [2:0]           prog_shift;
  logic [15:0]          prog_m00;
  logic [15:0]          prog_m01;
  logic [15:0]          prog_m10;
  logic [15:0]          prog_m11;
  logic [WINDOWS-1:0]   prog_enable;
  logic [WINDOWS*16-1:0] prog_origin;
  logic                 enable;
  logic                 apply_pending;
  logic                 apply_taken;
  logic [31:0]          frame_count;
  logic [31:0]          frame_skip;
  logic [31:0]          frame_abort;
  logic [31:0]          apply_frame;
  logic                 line_error_event;
  logic                 bank0_busy;
  logic                 bank1_busy;
  logic                 lane_busy;
  logic                 record_accepted;
  logic                 disk_cycles_valid;
  logic [15:0]          disk_cycles;
  logic                 pass_gap_valid;
  logic [15:0]          pass_gap;

  dre_regs #(.WINDOWS(WINDOWS)) u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .prog_outer        (prog_outer),
    .prog_inner        (prog_inner),
    .prog_shift        (prog_shift),
    .prog_m00          (prog_m00),
    .prog_m01          (prog_m01),
    .prog_m10          (prog_m10),
    .prog_m11          (prog_m11),
    .prog_enable       (prog_enable),
    .prog_origin       (prog_origin),
    .enable            (enable),
    .apply_pending     (apply_pending),
    .apply_taken       (apply_taken),
    .frame_count       (frame_count),
    .frame_skip        (frame_skip),
    .frame_abort       (frame_abort),
    .apply_frame       (apply_frame),
    .overflow_event    (overflow_event),
    .line_error_event  (line_error_event),
    .bank0_busy        (bank0_busy),
    .bank1_busy        (bank1_busy),
    .lane_busy         (lane_busy),
    .record_accepted   (record_accepted),
    .disk_cycles_valid (disk_cycles_valid),
    .disk_cycles       (disk_cycles),
    .pass_gap_valid    (pass_gap_valid),
    .pass_gap          (pass_gap)
  );

  // Frame sequencing
  logic                          front_enable;
  logic                          pixel_step;
  logic [11:0]                   step_pixel;
  logic [7:0]                    step_column;
  logic [7:0]                    step_row;
  logic                          step_capture;
  logic                          step_bank;
  logic [1:0]                    step_epoch;
  logic                          close_step;
  logic [7:0]                    close_column;
  logic [7:0]                    close_row;
  logic                          close_last;
  logic                          close_capture;
  logic                          close_bank;
  logic [1:0]                    close_epoch;
  logic [1:0]                    bank_copy;
  logic [1:0][2:0]               copy_shift;
  logic [1:0][2:0]               copy_outer;
  logic [1:0][2:0]               copy_inner;
  logic [1:0][WINDOWS-1:0]       copy_enable;
  logic [1:0][WINDOWS-1:0][15:0] copy_origin;
  logic [1:0]                    capture_live;
  logic [1:0][1:0]               capture_epoch;
  logic                          capture_abort;
  logic                          capture_done;
  logic                          capture_done_bank;
  logic                          bank_ready;
  logic                          bank_take;
  logic                          bank_done;
  logic                          lane_bank;
  logic [2:0]                    lane_outer;
  logic [2:0]                    lane_inner;
  logic [15:0]                   lane_m00;
  logic [15:0]                   lane_m01;
  logic [15:0]                   lane_m10;
  logic [15:0]                   lane_m11;
  logic                          lane_frame_lsb;
  logic [5:0]                    window_select;
  logic                          window_enable;
  logic [7:0]                    window_ox;
  logic [7:0]                    window_oy;
  logic [14:0]                   window_peak_score;
  logic [7:0]                    window_peak_x;
  logic [7:0]                    window_peak_y;
  logic [1:0][WINDOWS-1:0][14:0] peak_score;
  logic [1:0][WINDOWS-1:0][3:0]  peak_offset_x;
  logic [1:0][WINDOWS-1:0][3:0]  peak_offset_y;

  dre_frame #(.WINDOWS(WINDOWS)) u_frame (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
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

  // Front end
  logic        gradient_valid;
  logic [7:0]  gradient;
  logic [7:0]  gradient_column;
  logic [7:0]  gradient_row;
  logic        gradient_capture;
  logic        gradient_bank;
  logic [1:0]  gradient_epoch;
  logic        gradient_last;

  dre_sobel u_sobel (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .unit_enable      (front_enable),
    .pixel_step       (pixel_step),
    .step_pixel       (step_pixel),
    .step_column      (step_column),
    .step_row         (step_row),
    .step_capture     (step_capture),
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

  logic        score_valid;
  logic [14:0] score;
  logic [7:0]  score_gradient;
  logic [7:0]  score_column;
  logic [7:0]  score_row;
  logic        score_capture;
  logic        score_bank;
  logic [1:0]  score_epoch;
  logic        score_last;

  dre_ring u_ring (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .unit_enable      (front_enable),
    .gradient_valid   (gradient_valid),
    .gradient         (gradient),
    .gradient_column  (gradient_column),
    .gradient_row     (gradient_row),
    .gradient_capture (gradient_capture),
    .gradient_bank    (gradient_bank),
    .gradient_epoch   (gradient_epoch),
    .gradient_last    (gradient_last),
    .bank_copy        (bank_copy),
    .copy_outer       (copy_outer),
    .copy_inner       (copy_inner),
    .score_valid      (score_valid),
    .score            (score),
    .score_gradient   (score_gradient),
    .score_column     (score_column),
    .score_row        (score_row),
    .score_capture    (score_capture),
    .score_bank       (score_bank),
    .score_epoch      (score_epoch),
    .score_last       (score_last)
  );

  logic [MACROS-1:0]       patch_write;
  logic [MACROS-1:0]       patch_write_bank;
  logic [MACROS-1:0][8:0]  patch_write_address;
  logic [MACROS-1:0][63:0] patch_write_data;

  dre_track #(.WINDOWS(WINDOWS)) u_track (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .unit_enable         (front_enable),
    .score_valid         (score_valid),
    .score               (score),
    .score_gradient      (score_gradient),
    .score_column        (score_column),
    .score_row           (score_row),
    .score_capture       (score_capture),
    .score_bank          (score_bank),
    .score_epoch         (score_epoch),
    .score_last          (score_last),
    .capture_live        (capture_live),
    .capture_epoch       (capture_epoch),
    .capture_abort       (capture_abort),
    .bank_copy           (bank_copy),
    .copy_enable         (copy_enable),
    .copy_origin         (copy_origin),
    .capture_done        (capture_done),
    .capture_done_bank   (capture_done_bank),
    .peak_score          (peak_score),
    .peak_offset_x       (peak_offset_x),
    .peak_offset_y       (peak_offset_y),
    .patch_write         (patch_write),
    .patch_write_bank    (patch_write_bank),
    .patch_write_address (patch_write_address),
    .patch_write_data    (patch_write_data)
  );

  // Patch store and refinement lane
  logic        patch_read;
  logic [5:0]  patch_window;
  logic [4:0]  patch_word;
  logic [63:0] patch_data;

  dre_patch_store #(.WINDOWS(WINDOWS)) u_patch_store (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .write_valid   (patch_write),
    .write_bank    (patch_write_bank),
    .write_address (patch_write_address),
    .write_data    (patch_write_data),
    .read_bank     (lane_bank),
    .patch_read    (patch_read),
    .patch_window  (patch_window),
    .patch_word    (patch_word),
    .patch_data    (patch_data)
  );

  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;

  dre_lane #(.WINDOWS(WINDOWS)) u_lane (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bank_ready        (bank_ready),
    .bank_take         (bank_take),
    .bank_done         (bank_done),
    .bank_outer        (lane_outer),
    .bank_inner        (lane_inner),
    .bank_m00          (lane_m00),
    .bank_m01          (lane_m01),
    .bank_m10          (lane_m10),
    .bank_m11          (lane_m11),
    .bank_frame_lsb    (lane_frame_lsb),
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
    .patch_data        (patch_data),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready),
    .lane_busy         (lane_busy),
    .disk_cycles_valid (disk_cycles_valid),
    .disk_cycles       (disk_cycles),
    .pass_gap_valid    (pass_gap_valid),
    .pass_gap          (pass_gap)
  );

  // Result port
  dre_result u_result (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .in_valid        (rec_valid),
    .in_data         (rec_data),
    .in_ready        (rec_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .record_accepted (record_accepted)
  );

endmodule
