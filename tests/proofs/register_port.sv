// Register bridge and register file as the engine joins them

module register_port #(
  parameter int WINDOWS = 32
) (
  input  logic                  clk_cfg,
  input  logic                  cfg_rst_n,
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_ack,

  output logic [2:0]            prog_outer,
  output logic [2:0]            prog_inner,
  output logic [2:0]            prog_shift,
  output logic [15:0]           prog_m00,
  output logic [15:0]           prog_m01,
  output logic [15:0]           prog_m10,
  output logic [15:0]           prog_m11,
  output logic [WINDOWS-1:0]    prog_enable,
  output logic [WINDOWS*16-1:0] prog_origin,
  output logic                  enable,
  output logic                  apply_pending,
  input  logic                  apply_taken,

  input  logic [31:0]           frame_count,
  input  logic [31:0]           frame_skip,
  input  logic [31:0]           frame_abort,
  input  logic [31:0]           apply_frame,
  input  logic                  overflow_event,
  input  logic                  line_error_event,
  input  logic                  bank0_busy,
  input  logic                  bank1_busy,
  input  logic                  lane_busy,
  input  logic                  record_accepted,
  input  logic                  disk_cycles_valid,
  input  logic [15:0]           disk_cycles,
  input  logic                  pass_gap_valid,
  input  logic [15:0]           pass_gap,

  output logic [31:0]           access_read_data
);

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;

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

endmodule
