# Surviving mutants of the sign-off draws, each with the unit that holds it

RTL = ["rtl/dre.sv", "rtl/dre_cfg_bridge.sv", "rtl/dre_clk_gate.sv", "rtl/dre_frame.sv",
       "rtl/dre_lane.sv", "rtl/dre_lane_acc.sv", "rtl/dre_lane_div.sv", "rtl/dre_lane_geom.sv",
       "rtl/dre_lane_mac.sv", "rtl/dre_lane_seq.sv", "rtl/dre_lane_solve.sv",
       "rtl/dre_patch_store.sv", "rtl/dre_pix_fifo.sv", "rtl/dre_regs.sv", "rtl/dre_result.sv",
       "rtl/dre_ring.sv", "rtl/dre_rst_sync.sv", "rtl/dre_sobel.sv", "rtl/dre_sync.sv",
       "rtl/dre_track.sv"]

# Frame sequencer, Sobel unit, correlator and tracker of the engine, the rest cut at its pins
FRONT_END_SOURCES = ["tests/proofs/clock_gate.sv"] + RTL
FRONT_END_BOXES = ["dre_lane$dre.u_lane", "dre_patch_store$dre.u_patch_store",
                   "dre_pix_fifo$dre.u_fifo", "dre_regs$dre.u_regs", "dre_cfg_bridge$dre.u_bridge",
                   "dre_result$dre.u_result", "dre_rst_sync$dre.u_rst_cfg",
                   "dre_rst_sync$dre.u_rst_core", "dre_rst_sync$dre.u_rst_pix"]

PROOFS = {
    # dre32's mutant 110, at the 'if (start)' multiplexer that drives the count flop
    "div_count_bit3": {
        "unit": "dre_lane_div",
        "sources": ["rtl/dre_lane_div.sv"],
        "mutant": {
            "find": "c:$driver$count %x:+[D] %ci1:+[Y] t:$mux %i",
            "yosys": ["mutate -mode inv -module dre_lane_div -cell {cell} -port \\Y -portbit 3"],
        },
        # Bit 2 moves the last digit cycle, so done and the quotient come at another time
        "bad": {
            "find": "c:$driver$count %x:+[D] %ci1:+[Y] t:$mux %i",
            "yosys": ["mutate -mode inv -module dre_lane_div -cell {cell} -port \\Y -portbit 2"],
        },
    },
    # dre32's mutant 19
    "bridge_request_reset": {
        "unit": "register_port",
        "parameters": {"WINDOWS": 32},
        "sources": ["tests/proofs/register_port.sv", "tests/proofs/clock_gate_pass.sv",
                    "rtl/dre_cfg_bridge.sv", "rtl/dre_sync.sv", "rtl/dre_regs.sv",
                    "rtl/dre_clk_gate.sv"],
        "cut": ["u_bridge.request", "u_bridge.hold_write", "u_bridge.hold_address",
                "u_bridge.hold_write_data", "u_bridge.acknowledge"],
        "mutant": {
            "yosys": ["cd register_port",
                      "connect -port $driver$u_bridge.u_request_sync.q \\ALOAD 1'1",
                      "cd .."],
        },
        "bad": {
            "yosys": ["cd register_port",
                      "connect -port $driver$u_bridge.u_request_sync.meta \\ALOAD 1'1",
                      "cd .."],
        },
    },
    # Behind the register file's clock gate the gate may stand as a wire, as in the proof above
    "regs_clock_gate": {
        "unit": "dre_regs",
        "parameters": {"WINDOWS": 32},
        "sources": ["tests/proofs/clock_gate.sv", "rtl/dre_regs.sv", "rtl/dre_clk_gate.sv"],
        "model": ["clk2fflogic"],
        "mutant": {
            "sources": ["tests/proofs/clock_gate_pass.sv", "rtl/dre_regs.sv", "rtl/dre_clk_gate.sv"],
        },
        # A settings flop that loads without a settings write shows the gate
        "bad": {
            "sources": ["tests/proofs/clock_gate_pass.sv", "rtl/dre_regs.sv", "rtl/dre_clk_gate.sv"],
            "edits": [("rtl/dre_regs.sv", 196, "if (settings_write && access_address == ADDRESS_GRAD_SHIFT)",
                       "if (access_address == ADDRESS_GRAD_SHIFT)")],
        },
    },
    # dre's mutant 32, at the 'if (start)' multiplexer that drives the step_capture flop
    "frame_start_step": {
        "open": "undecided after 240 s on 26,644 latches",
        "unit": "dre",
        "parameters": {"WINDOWS": 17},
        "sources": FRONT_END_SOURCES,
        "libraries": ["tests/proofs/sram_boxes.sv"],
        "boxes": FRONT_END_BOXES,
        "library_boxes": ["dre_sram_2p256x32", "dre_sram_1p512x64"],
        "model": ["clk2fflogic"],
        "mutant": {
            "find": "c:*u_frame.$driver$step_capture %x:+[D] %ci1:+[Y] t:$mux %i",
            "yosys": ["mutate -mode const0 -module dre -cell {cell} -port \\S -portbit 0"],
        },
        # The same multiplexer stuck at 1 gives every good pixel the new frame's capture flag
        "bad": {
            "find": "c:*u_frame.$driver$step_capture %x:+[D] %ci1:+[Y] t:$mux %i",
            "yosys": ["mutate -mode const1 -module dre -cell {cell} -port \\S -portbit 0"],
        },
    },
}
