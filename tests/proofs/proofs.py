# Surviving mutants of the sign-off draws, each with the unit that holds it

PROOFS = {
    # dre32's mutant 110
    "div_count_bit3": {
        "unit": "dre_lane_div",
        "sources": ["rtl/dre_lane_div.sv"],
        "mutant": {
            "yosys": ["mutate -mode inv -module dre_lane_div -cell $driver$count -port \\D -portbit 3"],
        },
        # Bit 2 moves the last digit cycle, so done and the quotient come at another time
        "bad": {
            "yosys": ["mutate -mode inv -module dre_lane_div -cell $driver$count -port \\D -portbit 2"],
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
}
