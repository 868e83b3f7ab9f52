// Engine state in the random_start run, before any clock edge and before the first reset

`timescale 1ns/1ps

// Path of the engine under the bench's dut (dut.u_dre at level dre32)
`ifndef BENCH_ENGINE
  `define BENCH_ENGINE dut
`endif

`define ENGINE bench.`BENCH_ENGINE

module dre_random_probe;

  dre_tb bench ();

  task automatic show(input string when);
    $display("PROBE %s flops: reset synchronizers core %b%b pix %b%b cfg %b%b, bridge busy %b request %b, fifo write_gray %h read_gray %h, record_count %h, origin0 %h",
             when, `ENGINE.u_rst_core.meta, `ENGINE.u_rst_core.held, `ENGINE.u_rst_pix.meta,
             `ENGINE.u_rst_pix.held, `ENGINE.u_rst_cfg.meta, `ENGINE.u_rst_cfg.held,
             `ENGINE.u_bridge.busy, `ENGINE.u_bridge.request,
             `ENGINE.u_fifo.write_gray, `ENGINE.u_fifo.read_gray, `ENGINE.u_regs.record_count,
             `ENGINE.u_regs.window_origin[0]);
    $display("PROBE %s words: fifo entry0 %h, sobel[0] %h, ring0[255] %h, patch b0m0[0] %h, patch b1m1[511] %h",
             when, `ENGINE.u_fifo.entry[0],
             `ENGINE.u_sobel.u_lb_sobel.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0],
             `ENGINE.u_ring.u_lb_ring0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[255],
             `ENGINE.u_patch_store.u_ps_b0m0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0],
             `ENGINE.u_patch_store.u_ps_b1m1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511]);
  endtask

  initial begin
    #1;
    show("1 ns");
    #398;
    show("399 ns");
    $finish;
  end

endmodule
