// Four-state reset check: no unknown control output after each reset at its minimum length

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = `RESET_XCHECK_CORE_PERIOD;
  localparam real PIX_PERIOD = 10.0;
  localparam real CFG_PERIOD = 50.0;
  localparam real RESET_LENGTH = 250.0;
  localparam real SAMPLE_DELAY = 1.0;

  logic        clk_core = 1'b0;
  logic        clk_pix = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_pix_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [11:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        res_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         res_valid;
  wire  [63:0] res_data;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire  [9:0]  scan_out;

  // The top is named in a file that the check writes
  `RESET_XCHECK_TOP dut (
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // Clocks, first rising edges apart
  initial begin
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #3.7;
    forever begin
      clk_pix = 1'b1;
      #(PIX_PERIOD / 2);
      clk_pix = 1'b0;
      #(PIX_PERIOD / 2);
    end
  end

  initial begin
    #11.1;
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // Output checks
  // Every output comes from a flop, so a sample shortly after each edge of any clock sees every
  // value that it holds for longer than that.
  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;

  function automatic void check_outputs(string where);
    string problem;
    problem = "";
    if ($isunknown(res_valid)) problem = {problem, " res_valid"};
    if ($isunknown(res_data)) problem = {problem, " res_data"};
    if ($isunknown(reg_ack)) problem = {problem, " reg_ack"};
    if ($isunknown(reg_rdata)) problem = {problem, " reg_rdata"};
    if (problem == "") begin
      if (res_valid === 1'b0 && res_data !== '0) problem = " res_data not zero while res_valid is low";
      if (reg_ack === 1'b0 && reg_rdata !== '0) problem = {problem, " reg_rdata not zero while reg_ack is low"};
    end
    samples++;
    if (problem != "") begin
      failures++;
      if (failures <= 20) begin
        $display("XCHECK %0t after %s:%s (res_valid %b reg_ack %b res_data %h reg_rdata %h)",
                 $time, where, problem, res_valid, reg_ack, res_data, reg_rdata);
      end
    end
  endfunction

  always @(posedge clk_core) if (checking) #(SAMPLE_DELAY) check_outputs("clk_core");
  always @(posedge clk_pix) if (checking) #(SAMPLE_DELAY) check_outputs("clk_pix");
  always @(posedge clk_cfg) if (checking) #(SAMPLE_DELAY) check_outputs("clk_cfg");
  always @(rst_core_n or rst_pix_n or rst_cfg_n) if (checking) #(SAMPLE_DELAY) check_outputs("a reset edge");

  // Register host
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      failures++;
      $display("XCHECK %0t: no reg_ack within 40 clk_cfg cycles of reg_req at address %h", $time, address);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(negedge clk_cfg);
      waited++;
    end
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    transfer(1'b0, address, '0, value);
    if (value !== expected) begin
      failures++;
      $display("XCHECK %0t: %s read %h, expected %h", $time, label, value, expected);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  string reset_names [3] = '{"pix", "core", "cfg"};

  // Pixel source, a few rows of a frame
  bit pixels_on = 1'b0;

  always @(negedge clk_pix) begin
    static int column = 0;
    static int row = 0;
    if (pixels_on) begin
      pix_valid <= 1'b1;
      pix_data  <= 12'($urandom);
      pix_sof   <= row == 0 && column == 0;
      pix_sol   <= column == 0;
      column = column == 255 ? 0 : column + 1;
      row = column == 0 ? row + 1 : row;
    end else begin
      pix_valid <= 1'b0;
      pix_sof   <= 1'b0;
      pix_sol   <= 1'b0;
      column = 0;
      row = 0;
    end
  end

  task automatic pulse_reset(input string name);
    case (name)
      "core": rst_core_n = 1'b0;
      "pix":  rst_pix_n = 1'b0;
      "cfg":  rst_cfg_n = 1'b0;
    endcase
    #(RESET_LENGTH);
    case (name)
      "core": rst_core_n = 1'b1;
      "pix":  rst_pix_n = 1'b1;
      "cfg":  rst_cfg_n = 1'b1;
    endcase
  endtask

  // Resets, all at their minimum length
  // together: all three from power-up, then each alone in mid-traffic.
  // staggered: one at a time from power-up, cfg, core, then pix.
  initial begin
    string scenario;
    logic [31:0] unused;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "together";
    end

    if (scenario == "together") begin
      rst_core_n = 1'b0;
      rst_pix_n  = 1'b0;
      rst_cfg_n  = 1'b0;
      #(RESET_LENGTH);
      rst_core_n = 1'b1;
      rst_pix_n  = 1'b1;
      rst_cfg_n  = 1'b1;
      checking = 1'b1;
      check_outputs("the power-up reset");
    end else if (scenario == "staggered") begin
      // The design's own assertions see X until every domain has had its reset.
      $assertoff(0, dut);
      #20.0;
      pulse_reset("cfg");
      #37.0;
      pulse_reset("core");
      #41.0;
      pulse_reset("pix");
      $asserton(0, dut);
      checking = 1'b1;
      check_outputs("the last power-up reset");
    end else begin
      $fatal(1, "unknown scenario %s", scenario);
    end

    // Settings and traffic
    #500.0;
    read_register(8'h00, 32'h44524531, "ID");
    write_register(8'h14, 32'h0000_0001);
    write_register(8'h02, 32'h0000_0001);
    write_register(8'h01, 32'h0000_0001);
    pixels_on = 1'b1;
    #3000.0;

    // Each reset alone in mid-traffic, with a transfer under way
    foreach (reset_names[index]) begin
      string name;
      name = reset_names[index];
      fork
        transfer(1'b0, 8'h04, '0, unused);
        begin
          #(57.0 + 13.0 * index);
          pulse_reset(name);
        end
      join
      read_register(8'h00, 32'h44524531, {"ID after rst_", name, "_n"});
      #2000.0;
    end
    pixels_on = 1'b0;
    #2000.0;
    read_register(8'h00, 32'h44524531, "ID at the end");

    $display("XCHECK %s: %0d samples, %0d failures", scenario, samples, failures);
    if (failures != 0) begin
      $error("reset check %s: %0d failures", scenario, failures);
    end else begin
      $display("RESET XCHECK DONE %s", scenario);
    end
    $finish;
  end
endmodule
