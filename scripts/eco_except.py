#!/usr/bin/env python3
"""Prints the [frozen] except list of an ECO stage from its log.

The ECO stage (flow/eco_stage.tcl) prints each new flop as
"eco: NAME clocked by NET (...)" and each swept cell as "eco: removed NAME".
Those are the instances that the stage may add to a clock leaf or remove;
every other instance of the database it started from stays frozen. The
output is the TOML array for signoff/bre-eco-STAGE.toml, grouped as new
flops and swept logic. Swept antenna diodes are left out: the sign-off
command's frozen check does not count diodes, and names each listed diode as
an except entry that matches no change (run R5, overflow stage). The database divides hierarchy with
'/' and escapes brackets, the sign-off command's names divide with '.'
and escape nothing, so each '/' becomes '.' and each backslash goes.

usage: scripts/eco_except.py STAGE_LOG
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    flops, removed = [], []
    with open(sys.argv[1]) as log:
        for line in log:
            match = re.match(r"eco: (\S+) clocked by ", line)
            if match:
                flops.append(match.group(1).replace("/", ".").replace("\\", ""))
            match = re.match(r"eco: removed (\S+)$", line.rstrip())
            if match:
                removed.append(match.group(1).replace("/", ".").replace("\\", ""))
    if not flops and not removed:
        sys.exit(f"{sys.argv[1]}: no new flop and no swept cell found")
    logic = [name for name in removed if not name.startswith("ANTENNA")]
    print("except = [")
    for title, names in (("new flops on existing clock leaves", flops),
                         ("swept logic whose function changed", logic)):
        if not names:
            continue
        print(f"    # {title}")
        for start in range(0, len(names), 5):
            print("    " + " ".join(f'"{name}",' for name in names[start:start + 5]))
    print("]")


if __name__ == "__main__":
    main()
