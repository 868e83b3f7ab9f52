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
    # dre's mutant 93, the load condition of fit_next without capture_done
    "frame_fit_next": {
        "open": "undecided after 240 s on 2,280 latches",
        "unit": "frame_lane_port",
        "parameters": {"WINDOWS": 17},
        "sources": ["tests/proofs/frame_lane_port.sv", "rtl/dre_frame.sv"],
        "mutant": {
            "edits": [("rtl/dre_frame.sv", 332, "if (capture_done && (bank_state", "if (1'b1 && (bank_state")],
        },
        # Without capture_done, fit_next never turns to a bank that completes while the lane is
        # idle. Bank 1 is used only after a whole frame, so no engine finds this within its limit.
        "bad": {
            "edits": [("rtl/dre_frame.sv", 332, "if (capture_done && (bank_state", "if (1'b0 && (bank_state")],
        },
    },
    # dre32's mutant 0, OUTER of both settings copies without its reset
    "frame_outer_reset": {
        "unit": "frame_outer_port",
        "parameters": {"WINDOWS": 32},
        "sources": ["tests/proofs/frame_outer_port.sv", "rtl/dre_frame.sv"],
        "mutant": {
            "yosys": ["cd frame_outer_port",
                      "connect -port $driver$u_frame.copy_outer[0] \\ALOAD 1'1",
                      "connect -port $driver$u_frame.copy_outer[1] \\ALOAD 1'1",
                      "cd .."],
        },
        # The window enables of copy 0 without their reset show the copy's stale OUTER
        "bad": {
            "yosys": ["cd frame_outer_port",
                      "connect -port $driver$u_frame.copy_outer[0] \\ALOAD 1'1",
                      "connect -port $driver$u_frame.copy_outer[1] \\ALOAD 1'1",
                      "connect -port $driver$u_frame.copy_enable[0] \\ALOAD 1'1",
                      "cd .."],
        },
    },
    # First stage for dre's mutant 32, at the 'if (start)' multiplexer of step_capture
    "frame_step_capture": {
        "unit": "frame_step_port",
        "parameters": {"WINDOWS": 17},
        "sources": ["tests/proofs/frame_step_port.sv", "rtl/dre_frame.sv"],
        "mutant": {
            "find": "c:$driver$u_frame.step_capture %x:+[D] %ci1:+[Y] t:$mux %i",
            "yosys": ["mutate -mode const0 -module frame_step_port -cell {cell} -port \\S -portbit 0"],
        },
        # The same multiplexer of step_epoch stuck at 0 gives the first pixel the last frame's epoch
        "bad": {
            "find": "c:$driver$u_frame.step_epoch %x:+[D] %ci1:+[Y] t:$mux %i",
            "yosys": ["mutate -mode const0 -module frame_step_port -cell {cell} -port \\S -portbit 0"],
        },
    },
    # Second stage for dre's mutant 32, a capture tag that is free on row 0 through the Sobel unit
    "sobel_capture_row0": {
        "unit": "sobel_step_port",
        "sources": ["tests/proofs/clock_gate.sv", "tests/proofs/sobel_step_port.sv",
                    "rtl/dre_sobel.sv", "rtl/dre_clk_gate.sv"],
        "libraries": ["tests/proofs/sram_boxes.sv"],
        "library_boxes": ["dre_sram_2p256x32"],
        "model": ["clk2fflogic"],
        "mutant": {
            "edits": [("tests/proofs/sobel_step_port.sv", 39, "assign capture = step_capture;",
                       "assign capture = (step_row == 8'd0) ? row_zero_capture : step_capture;")],
        },
        # Row 1 holds valid slots from its second column on
        "bad": {
            "edits": [("tests/proofs/sobel_step_port.sv", 39, "assign capture = step_capture;",
                       "assign capture = (step_row <= 8'd1) ? row_zero_capture : step_capture;")],
        },
    },
    # Third stage for dre's mutant 32, a gradient's capture tag that is free beside a low valid bit
    "ring_capture_idle": {
        "unit": "ring_tag_port",
        "sources": ["tests/proofs/clock_gate.sv", "tests/proofs/ring_tag_port.sv",
                    "rtl/dre_ring.sv", "rtl/dre_clk_gate.sv"],
        "libraries": ["tests/proofs/sram_boxes.sv"],
        "library_boxes": ["dre_sram_2p256x32"],
        "model": ["clk2fflogic"],
        "mutant": {
            "edits": [("tests/proofs/ring_tag_port.sv", 35, "assign capture = gradient_capture;",
                       "assign capture = gradient_valid ? gradient_capture : idle_capture;")],
        },
        "bad": {
            "edits": [("tests/proofs/ring_tag_port.sv", 35, "assign capture = gradient_capture;",
                       "assign capture = idle_capture;")],
        },
    },
    # Last stage for dre's mutant 32, a score's capture tag that is free beside a low valid bit
    "track_capture_idle": {
        "unit": "track_tag_port",
        "parameters": {"WINDOWS": 17},
        "sources": ["tests/proofs/clock_gate.sv", "tests/proofs/track_tag_port.sv",
                    "rtl/dre_track.sv", "rtl/dre_clk_gate.sv"],
        "model": ["clk2fflogic"],
        "mutant": {
            "edits": [("tests/proofs/track_tag_port.sv", 37, "assign capture = score_capture;",
                       "assign capture = score_valid ? score_capture : idle_capture;")],
        },
        "bad": {
            "edits": [("tests/proofs/track_tag_port.sv", 37, "assign capture = score_capture;",
                       "assign capture = idle_capture;")],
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
