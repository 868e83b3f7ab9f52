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
}
