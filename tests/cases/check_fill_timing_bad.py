#!/usr/bin/env python3
"""Functional constraints with the clock period cut by a sixth and a tighter slew limit"""

import re
import sys

PERIOD_SCALE = 5 / 6
MAX_TRANSITION_NS = 0.3


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # cut the core clock's period
    clock = re.compile(r"(create_clock -name core_clk -period )(\d+(?:\.\d+)?)")
    found = clock.search(text)
    if not found:
        sys.exit(f"check_fill_timing_bad: no core_clk period in {source}")
    period = float(found.group(2))
    text = clock.sub(lambda match: f"{match.group(1)}{period * PERIOD_SCALE:.3f}", text, count=1)

    # limit every slew below the tree's and the logic's
    text += f"\n# slew limit below the layout's slews\nset_max_transition {MAX_TRANSITION_NS} [current_design]\n"
    with open(target, "w") as out:
        out.write(text)
    print(f"check_fill_timing_bad: period {period} ns cut to {period * PERIOD_SCALE:.3f} ns, max transition {MAX_TRANSITION_NS} ns, in {target}")


if __name__ == "__main__":
    main()
