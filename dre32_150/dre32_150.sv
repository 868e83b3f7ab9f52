// Bragg disk registration engine at 32 windows, level dre32_150: clk_core at 150 MHz
//
// The engine at WINDOWS = 32 with exactly the ports of dre32. Only the core clock's constraint
// differs. This file stands outside rtl/ so that no other level reads it.

module dre32_150 (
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

  dre #(
    .WINDOWS (32)
  ) u_dre (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_pix_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_sol    (pix_sol),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
