// Scan shift through every chain of the routed netlist

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_map::*;

  logic        clk_core = 1'b0;
  logic        clk_pix = 1'b0;
  logic        clk_cfg = 1'b0;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;
  wire         res_valid;
  wire  [63:0] res_data;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  logic [MAX_LENGTH-1:0] flop_bits [CHAINS];

  // The generated map names the layout's top
  `SCAN_SHIFT_TOP dut (
    .clk_core   (clk_core),
    .rst_core_n (SHIFT_RST_CORE_N),
    .clk_pix    (clk_pix),
    .rst_pix_n  (SHIFT_RST_PIX_N),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (SHIFT_RST_CFG_N),
    .pix_valid  (1'b0),
    .pix_data   (12'd0),
    .pix_sof    (1'b0),
    .pix_sol    (1'b0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (SHIFT_SCAN_EN),
    .test_mode  (SHIFT_TEST_MODE),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_probe probe (.flop_bits(flop_bits));

  // All three clocks at the listed shift period, with the held pins at their shift values
  always #HALF_PERIOD begin
    clk_core = ~clk_core;
    clk_pix  = ~clk_pix;
    clk_cfg  = ~clk_cfg;
  end

  bit pattern [CHAINS][$];
  int out_checked [CHAINS];
  int out_errors [CHAINS];
  int flop_checks [CHAINS];
  int flop_errors [CHAINS];
  int reported;

  // The chain k output after s shifts is pattern bit s - LENGTH[k], and flop p holds bit s - 1 - p.
  task automatic check_outputs(int shifts);
    for (int k = 0; k < CHAINS; k++) begin
      if (shifts >= LENGTH[k]) begin
        bit expected;
        expected = pattern[k][shifts - LENGTH[k]] ^ OUT_INVERT[k];
        out_checked[k]++;
        if (scan_out[k] !== expected) begin
          out_errors[k]++;
          if (reported < 40) begin
            $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b", k, shifts, scan_out[k], expected);
            reported++;
          end
        end
      end
    end
  endtask

  task automatic check_flops(int shifts);
    for (int k = 0; k < CHAINS; k++) begin
      for (int p = 0; p < LENGTH[k]; p++) begin
        bit expected;
        expected = pattern[k][shifts - 1 - p] ^ FLOP_INVERT[k][p];
        flop_checks[k]++;
        if (flop_bits[k][p] !== expected) begin
          flop_errors[k]++;
          if (reported < 40) begin
            $display("MISMATCH chain %0d flop %0d after %0d shifts: %b, expected %b", k, p, shifts,
                     flop_bits[k][p], expected);
            reported++;
          end
        end
      end
    end
  endtask

  initial begin
    int shifts;
    int total;
    int errors;

    if (!$value$plusargs("shifts=%d", total)) begin
      total = 2 * MAX_LENGTH + 16;
    end
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = $urandom;
      pattern[k].push_back(scan_in[k]);
    end

    // Outputs are read at the falling edge, then the next bit goes in
    for (shifts = 1; shifts <= total; shifts++) begin
      @(negedge clk_core);
      check_outputs(shifts);
      // Flops are read over several shifts, so that a wrong order shows even where two bits agree
      if (shifts > MAX_LENGTH && shifts <= MAX_LENGTH + FLOP_CHECKS) begin
        check_flops(shifts);
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $urandom;
        pattern[k].push_back(scan_in[k]);
      end
    end

    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("CHAIN %0d length %0d outputs %0d output_errors %0d flop_checks %0d flop_errors %0d",
               k, LENGTH[k], out_checked[k], out_errors[k], flop_checks[k], flop_errors[k]);
      errors += out_errors[k] + flop_errors[k];
    end
    if (errors != 0) begin
      $error("scan shift: %0d mismatches", errors);
    end else begin
      $display("SCAN SHIFT DONE after %0d shifts", total);
    end
    $finish;
  end
endmodule
