// Register port checks, four-phase handshake as seen at the pins

`timescale 1ns/1ps

module dre_reg_monitor (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  input  logic        armed,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors
);

  // An access already done when rst_core_n falls may still be acknowledged, if the reset
  // started at most this long before reg_ack rose
  localparam realtime ACK_WINDOW_NS = 101.0;
  localparam realtime CFG_PERIOD_NS = 50.0;

  logic        previous_req;
  logic        previous_ack;
  logic [31:0] previous_rdata;
  logic        previous_rst_cfg_n;
  logic        previous_rst_core_n;
  realtime     core_reset_time;

  initial errors = 0;

  always @(negedge rst_core_n)
    core_reset_time = $realtime;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.3f us register port: %s", $realtime / 1000.0, message);
    $error("register port: %s", message);
  endfunction

  always @(posedge clk_cfg) begin
    if (armed) begin
      // Bridge in reset
      if (rst_cfg_n !== 1'b1) begin
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b during rst_cfg_n", reg_ack));
        if (reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata is %h during rst_cfg_n", reg_rdata));
      end else begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
          fail($sformatf("reg_ack is %b", reg_ack));

        // Rise and fall of the acknowledge
        if (previous_rst_cfg_n === 1'b1 && previous_ack === 1'b0 && reg_ack === 1'b1) begin
          if (previous_req !== 1'b1)
            fail("reg_ack rose without reg_req");
          if (previous_rst_core_n !== 1'b1 && $realtime - CFG_PERIOD_NS - core_reset_time > ACK_WINDOW_NS)
            fail($sformatf("reg_ack rose %0.1f ns into rst_core_n",
                           $realtime - CFG_PERIOD_NS - core_reset_time));
        end
        if (previous_rst_cfg_n === 1'b1 && previous_ack === 1'b1 && reg_ack === 1'b0 &&
            previous_req !== 1'b0)
          fail("reg_ack fell while reg_req was high");

        // Read data
        if (reg_ack === 1'b0 && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
        if (reg_ack === 1'b1 && reg_write === 1'b1 && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata is %h while a write is acknowledged", reg_rdata));
        if (previous_rst_cfg_n === 1'b1 && previous_ack === 1'b1 && reg_ack === 1'b1 &&
            reg_rdata !== previous_rdata)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high",
                         previous_rdata, reg_rdata));
      end
    end
    previous_req = reg_req;
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
    previous_rst_cfg_n = rst_cfg_n;
    previous_rst_core_n = rst_core_n;
  end

endmodule
