// Result port checks, valid and ready as seen at the pins

`timescale 1ns/1ps

module dre_result_monitor (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        armed,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic [63:0] res_data,
  output int          errors
);

  logic        previous_valid;
  logic        previous_ready;
  logic [63:0] previous_data;
  logic        previous_rst_core_n;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.3f us result port: %s", $realtime / 1000.0, message);
    $error("result port: %s", message);
  endfunction

  always @(posedge clk_core) begin
    if (armed) begin
      if (rst_core_n !== 1'b1) begin
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid is %b during rst_core_n", res_valid));
      end else if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
        fail($sformatf("res_valid is %b", res_valid));
      end

      // Zero while idle
      if (res_valid !== 1'b1 && res_data !== 64'h0)
        fail($sformatf("res_data is %h while res_valid is low", res_data));

      // Held while the reader stalls
      if (rst_core_n === 1'b1 && previous_rst_core_n === 1'b1 &&
          previous_valid === 1'b1 && previous_ready !== 1'b1) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell while res_ready was low");
        else if (res_data !== previous_data)
          fail($sformatf("res_data changed from %h to %h while res_ready was low",
                         previous_data, res_data));
      end
    end
    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_data = res_data;
    previous_rst_core_n = rst_core_n;
  end

endmodule
