#!/usr/bin/env python3
"""Nets that cross the bank row (the band of four 2 KB macros), for judging a
floorplan at placement and a routed run by its detours.

Usage: band_crossings.py NETS [DEF]

NETS  the pin list of scripts/band_crossings.tcl
DEF   the routed database's DEF: adds each crossing net's routed length and
      the nets routed more than 1.6 times the half-perimeter of their pins

A net crosses when it has a pin south of the row and one north of it. Prints
the row's channels, the count of crossing nets by unit (the top-level
instance of the driver's name), their count in 200 um columns of the mean x
of their pins, and with a DEF the detour figures. Exits 1 on a line it
can't read or on a pin list without the four bank macros.
"""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import route_repeaters  # noqa: E402  (DEF wire reader)

BANK = ("u_bb0e/u_sram", "u_bb1e/u_sram", "u_bb0o/u_sram", "u_bb1o/u_sram")
DETOUR = 1.6


def fail(message):
    print(f"band_crossings: {message}", file=sys.stderr)
    sys.exit(1)


def read_nets(path):
    macros, nets, current = {}, {}, None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "macro" and len(words) == 6:
                macros[words[1]] = tuple(float(w) for w in words[2:])
            elif words[0] == "net" and len(words) == 3:
                current = words[1]
                nets[current] = (words[2], [])
            elif words[0] == "pin" and len(words) == 5 and current is not None:
                nets[current][1].append((words[1], words[2], float(words[3]), float(words[4])))
            else:
                fail(f"{path}:{number}: unread line: {line.strip()}")
    missing = [name for name in BANK if name not in macros]
    if missing:
        fail(f"{path}: no bank macro {' '.join(missing)}")
    return macros, nets


def routed_length(statements):
    total = 0
    for _, points, _ in statements:
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total / 1000.0


def unit(name):
    name = name.replace("\\", "")
    return name.split("/")[0] if "/" in name else "(top level)"


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: band_crossings.py NETS [DEF]")
    macros, nets = read_nets(sys.argv[1])
    boxes = sorted(macros[name] for name in BANK)
    south, north = boxes[0][1], boxes[0][3]
    print("bank row y %.1f to %.1f um, macros from x %.1f to %.1f um" % (south, north, boxes[0][0], boxes[-1][2]))
    print("channels (um): " + ", ".join("%.1f" % (right[0] - left[2]) for left, right in zip(boxes, boxes[1:])))
    crossing = {}
    for name, (kind, pins) in nets.items():
        if any(p[3] < south for p in pins) and any(p[3] > north for p in pins):
            crossing[name] = (kind, pins)
    units = collections.Counter()
    columns = collections.Counter()
    for name, (kind, pins) in crossing.items():
        drivers = [p for p in pins if p[0] in ("driver", "port")] or pins
        units[unit(drivers[0][1]) if drivers[0][0] == "driver" else "(port)"] += 1
        columns[int(sum(p[2] for p in pins) / len(pins) // 200) * 200] += 1
    print(f"crossing nets: {len(crossing)} of {len(nets)}")
    print("by driver's unit: " + ", ".join(f"{u} {n}" for u, n in units.most_common()))
    print("by mean pin x (200 um columns): " + " ".join(f"{x}:{columns[x]}" for x in sorted(columns)))
    if len(sys.argv) == 3:
        routes = route_repeaters.read_routes(sys.argv[2], list(crossing))
        rows = []
        for name, (kind, pins) in crossing.items():
            if name not in routes:
                fail(f"{sys.argv[2]}: no routed wires for crossing net {name}")
            xs, ys = [p[2] for p in pins], [p[3] for p in pins]
            half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
            rows.append((routed_length(routes[name]), half_perimeter, name, kind))
        detours = [r for r in rows if r[0] > DETOUR * r[1]]
        print("routed length of crossing nets: %.0f mm, half-perimeter %.0f mm" % (
            sum(r[0] for r in rows) / 1000, sum(r[1] for r in rows) / 1000))
        print(f"routed more than {DETOUR} times the half-perimeter: {len(detours)} "
              f"({sum(1 for r in detours if r[3] == 'CLOCK')} clock)")
        for length, half_perimeter, name, kind in sorted(rows, key=lambda r: r[1] - r[0])[:10]:
            print(f"  {name} {kind}: {length:.0f} um routed, {half_perimeter:.0f} um half-perimeter")


if __name__ == "__main__":
    main()
