#!/usr/bin/env python3
"""Writes a copy of the lane's divider with one line changed, for the divider bench's self-test."""

import argparse
import sys

# Each mutation replaces one whole line, which must occur exactly once in the source
MUTATIONS = {
    # Mutant 8 of dre32's draw sets bit 5 of the next triple, at start too. This edit leaves the
    # start value alone and sets the bit before and after each shift, which gives the same
    # quotients, because a first digit of 3 saturates and a 2 followed by a 3 saturates as well.
    "triple_bit5": (
        "      triple    <= triple >> 2;",
        "      triple    <= ((triple | WIDTH'(32)) >> 2) | WIDTH'(32);",
    ),
    "single_off_by_one": (
        "  assign difference_single = {1'b0, remainder} - {1'b0, single};",
        "  assign difference_single = {1'b0, remainder} - {1'b0, single} - 1'b1;",
    ),
    "wide_negative_limit": (
        "      limit = 16'd32768;",
        "      limit = 16'd32767;",
    ),
    "extra_digit_cycle": (
        "      if (count == 4'd1) begin",
        "      if (count == 4'd0) begin",
    ),
    "reset_keeps_running": (
        "      running   <= 1'b0;",
        "      running   <= running;",
    ),
    "sign_from_port": (
        "      quotient  <= negative ? -$signed(magnitude_limited) : $signed(magnitude_limited);",
        "      quotient  <= numerator[45] ? -$signed(magnitude_limited) : $signed(magnitude_limited);",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", action="store_true", help="print the mutation names")
    parser.add_argument("name", nargs="?", choices=sorted(MUTATIONS))
    parser.add_argument("source", nargs="?")
    parser.add_argument("copy", nargs="?")
    args = parser.parse_args()

    if args.list:
        print(" ".join(MUTATIONS))
        return
    if not (args.name and args.source and args.copy):
        parser.error("give a mutation name, the source and the copy")

    old, new = MUTATIONS[args.name]
    with open(args.source) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, line in enumerate(lines) if line == old]
    if len(matches) != 1:
        sys.exit("div_mutate: %s: %d lines of %s read %r, expected exactly one"
                 % (args.name, len(matches), args.source, old))
    lines[matches[0]] = new
    with open(args.copy, "w") as handle:
        handle.write("\n".join(lines))
    print("div_mutate: %s at line %d of %s" % (args.name, matches[0] + 1, args.copy))


if __name__ == "__main__":
    main()
