#!/usr/bin/env python3
"""Repeaters along the routed path of long nets (the ECO sign-off round,
flow/eco_polish.tcl).

A routed-database repair buffers a net from a Steiner tree of its pins,
which runs straight over the SRAM macros, while the router takes such a net
round them: on run R10, u_solver/net10864 has 537 um between its pins and
2,065 um of wire (439 fF, 1.45 ns of slew at ss), and the resizer, seeing a
short net, only sized its driver up. Here a net's repeaters are placed on its
own routed wires instead. The second repair round used this on R11 to R13
and lost setup: the repeaters' new nets were routed round the macros again
(runs/r13_rebuild.rst); the ECO round uses it on the overflow stage's few
nets only.

Usage: route_repeaters.py DEF PINS LENGTH > PLAN

DEF    the routed database's DEF (its NETS section is read)
PINS   `keepout XMIN YMIN XMAX YMAX` lines, boxes where no repeater goes,
       then per net: `net NAME ROOT`, ROOT the longest wire (um) that the net's
       own driver keeps (less for a macro's pin, whose capacitance limit is
       low), then `pin ROLE X Y REF XMIN YMIN XMAX YMAX` lines in database
       units, ROLE `driver` or `load`, REF a name for the pin, then the
       pin's box
LENGTH longest wire (um) that a repeater drives

The plan has one line per repeater, parents before children:
`repeater ID PARENT X Y LOAD...` where PARENT is `-` for the net's own
driver or the ID of the repeater whose output feeds this one, and each LOAD
is an instance pin of the original net or `@ID` of a child repeater. A net
that needs no repeater, or whose wires can't be followed from the driver to
every load, gets a `skip NAME REASON` line.

The wires are read as a graph: a node is a point on a layer, segments are
split where another wire's point lies on them, and a via joins the layers
next to its own at its point. A pin joins every li1 and met1 node in its
box, since the router may run a net through a pin's shape (R10's
u_solver/net10863 reaches two of its loads only that way), or else the
nearest node. Going up from
the loads, a branch's wire is summed, and where the sum would pass LENGTH a
repeater is put on the wire at the point where it reaches LENGTH; it drives
the loads below that point.
"""
import heapq
import re
import sys
from collections import defaultdict

LAYERS = {"li1": 0, "met1": 1, "met2": 2, "met3": 3, "met4": 4, "met5": 5}
# Boxes (the macros with a margin) where no repeater is put: a repeater in
# the 54 um channel between two band macros, on run R12, had its nets routed
# round the macros, 607 fF on one of them (u_solver/net13181, -2.0 ns).
KEEPOUTS = []
STEP = 5000  # dbu, the search step along a wire for a free point


def free(x, y):
    return not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in KEEPOUTS)


def read_pins(path):
    nets = {}
    current = None
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "keepout":
                KEEPOUTS.append(tuple(int(w) for w in words[1:5]))
                continue
            if words[0] == "net":
                current = words[1]
                nets[current] = (float(words[2]), [])
            elif words[0] == "pin":
                role, x, y, ref = words[1], int(words[2]), int(words[3]), words[4]
                box = tuple(int(w) for w in words[5:9])
                if len(box) != 4:
                    raise SystemExit(f"route_repeaters: no pin box in {path}: {line.strip()}")
                nets[current][1].append((role, x, y, ref, box))
            else:
                raise SystemExit(f"route_repeaters: unparsed line in {path}: {line.strip()}")
    return nets


def plain_name(name):
    """A net name without the escapes that DEF and the database may put
    before brackets, so that both spellings match."""
    return name.replace("\\", "")


def read_routes(path, wanted):
    """Routed statements of the wanted nets: lists of (layer, points, via)."""
    routes = {}
    keys = {plain_name(n): n for n in wanted}
    in_nets = False
    current = None
    statements = []
    with open(path) as f:
        for line in f:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            s = line.strip()
            if s.startswith("- "):
                if current is not None:
                    routes[keys[current]] = statements
                name = plain_name(s.split()[1])
                current = name if name in keys else None
                statements = []
                continue
            if current is None:
                continue
            m = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", s)
            if not m:
                continue
            layer, rest = m.group(1), m.group(2)
            if layer not in LAYERS:
                continue
            rest = re.sub(r"RECT \([^)]*\)", "", rest)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            tail = re.sub(r"\([^)]*\)", "", rest).replace(";", "").split()
            via = tail[0] if tail else None
            statements.append((LAYERS[layer], points, via))
    if current is not None:
        routes[keys[current]] = statements
    return routes


def build_graph(statements):
    """Adjacency {node: {node: length}} with nodes (x, y, layer)."""
    segments = []
    vias = []
    for layer, points, via in statements:
        coords = []
        x = y = None
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            coords.append((x, y))
        for a, b in zip(coords, coords[1:]):
            if a != b:
                segments.append((layer, a, b))
        if via and coords:
            vias.append((layer, coords[-1]))
    nodes = set()
    for layer, a, b in segments:
        nodes.add((a[0], a[1], layer))
        nodes.add((b[0], b[1], layer))
    # A via joins its own layer and the ones above and below at its point,
    # which may lie inside another statement's segment: the point is a node
    # on each of the three, so that those segments are split there.
    for layer, p in vias:
        for l in (layer - 1, layer, layer + 1):
            nodes.add((p[0], p[1], l))
    by_layer = defaultdict(list)
    for n in nodes:
        by_layer[n[2]].append(n)
    graph = defaultdict(dict)
    for layer, a, b in segments:
        on = []
        for n in by_layer[layer]:
            if a[0] == b[0] == n[0] and min(a[1], b[1]) <= n[1] <= max(a[1], b[1]):
                on.append(n)
            elif a[1] == b[1] == n[1] and min(a[0], b[0]) <= n[0] <= max(a[0], b[0]):
                on.append(n)
        on.sort(key=lambda n: (n[0], n[1]))
        for u, v in zip(on, on[1:]):
            d = abs(u[0] - v[0]) + abs(u[1] - v[1])
            graph[u][v] = d
            graph[v][u] = d
    at_point = defaultdict(list)
    for n in nodes:
        at_point[(n[0], n[1])].append(n)
    for layer, p in vias:
        here = at_point[p]
        joined = [n for n in here if abs(n[2] - layer) <= 1]
        for u in joined:
            for v in joined:
                if u != v:
                    graph[u][v] = 0
                    graph[v][u] = 0
    return graph


def nearest(graph, x, y):
    """The wired node nearest a pin (nodes that no wire reaches are left
    out, since a via's point is a node on the layers next to it)."""
    return min(graph, key=lambda n: abs(n[0] - x) + abs(n[1] - y))


def join_pin(graph, pin):
    """A node for the pin, joined to the li1 and met1 nodes in its box (or
    the nearest node), so that a path may run through the pin's shape."""
    role, x, y, ref, (x0, y0, x1, y1) = pin
    node = (x, y, "pin " + ref)
    margin = 200
    inside = [n for n in list(graph) if isinstance(n[2], int) and n[2] <= 1
              and x0 - margin <= n[0] <= x1 + margin and y0 - margin <= n[1] <= y1 + margin]
    if not inside:
        inside = [nearest(graph, x, y)]
    for n in inside:
        graph[node][n] = 0
        graph[n][node] = 0
    return node


def plan_net(name, pins, statements, length, root_length, next_id):
    graph = build_graph(statements)
    if not graph:
        return None, "no routed wires"
    drivers = [p for p in pins if p[0] == "driver"]
    loads = [p for p in pins if p[0] == "load"]
    if len(drivers) != 1 or not loads:
        return None, "not one driver and some loads"
    driver = drivers[0]
    root = join_pin(graph, driver)
    pin_nodes = [(join_pin(graph, p), p[3]) for p in loads]
    dist = {root: 0}
    parent = {root: None}
    heap = [(0, root)]
    while heap:
        d, u = heapq.heappop(heap)
        if d > dist[u]:
            continue
        for v, w in graph[u].items():
            if d + w < dist.get(v, float("inf")):
                dist[v] = d + w
                parent[v] = u
                heapq.heappush(heap, (d + w, v))
    # Loads hang off their nearest node; pins that share a node stay together.
    terminals = defaultdict(list)
    for node, ref in pin_nodes:
        if node not in dist:
            return None, f"load {ref} not reached from the driver on the wires"
        terminals[node].append(ref)
    # The tree of shortest paths, kept only where it leads to a load.
    children = defaultdict(list)
    used = set()
    for node in terminals:
        n = node
        while n is not None and n not in used:
            used.add(n)
            if parent[n] is not None:
                children[parent[n]].append(n)
            n = parent[n]
    total = sum(dist[n] - dist[parent[n]] for n in used if parent[n] is not None)
    if total <= min(length, root_length) * 1000:
        return None, f"{total / 1000:.0f} um of wire on the load paths"
    limit = length * 1000
    plan = []

    def repeater(x, y, loads_below):
        nonlocal next_id
        rid = next_id
        next_id += 1
        plan.append([rid, None, x, y, loads_below])
        return rid

    # Post-order: each node returns (wire below in dbu, terminals below).
    order = []
    stack = [root]
    while stack:
        n = stack.pop()
        order.append(n)
        stack.extend(children[n])
    below = {}
    for n in reversed(order):
        load = 0
        refs = list(terminals.get(n, []))
        branches = []
        for c in children[n]:
            cl, crefs = below[c]
            edge = dist[c] - dist[n]
            # Repeaters along the edge from c up to n wherever the branch's
            # wire would pass the limit.
            # A repeater goes at the last free point before the limit, or
            # else the first free point after it; where the rest of the edge
            # is kept out, the branch takes its wire up to the next edge.
            def at(t):
                if not edge:
                    return c[0], c[1]
                return (int(c[0] + (n[0] - c[0]) * t / edge), int(c[1] + (n[1] - c[1]) * t / edge))

            travelled = 0
            while cl + (edge - travelled) > limit:
                target = min(edge, travelled + max(0, limit - cl))
                lowest = travelled if cl > 0 else travelled + STEP
                spot = None
                t = target
                while t >= lowest:
                    if free(*at(t)):
                        spot = t
                        break
                    t -= STEP
                if spot is None:
                    t = max(target + STEP, lowest)
                    while t <= edge:
                        if free(*at(t)):
                            spot = t
                            break
                        t += STEP
                if spot is None:
                    break
                rid = repeater(*at(spot), crefs)
                crefs = [f"@{rid}"]
                cl = 0
                travelled = spot
            branches.append((cl + edge - travelled, crefs))
        # Where the branches together pass the limit, the heaviest get a
        # repeater at this node.
        branches.sort(key=lambda b: -b[0])
        load = sum(b[0] for b in branches)
        kept = []
        for bl, brefs in branches:
            if load > limit and bl > 0 and free(n[0], n[1]):
                rid = repeater(n[0], n[1], brefs)
                load -= bl
                kept.append((0, [f"@{rid}"]))
            else:
                kept.append((bl, brefs))
        for bl, brefs in kept:
            refs.extend(brefs)
        below[n] = (load, refs)
    load, refs = below[root]
    if load > root_length * 1000:
        rid = repeater(root[0], root[1], refs)
        refs = [f"@{rid}"]
    # Parents: a repeater named in another's loads is that one's child.
    owner = {}
    for rid, _, _, _, loads_below in plan:
        for ref in loads_below:
            if ref.startswith("@"):
                owner[int(ref[1:])] = rid
    for entry in plan:
        entry[1] = owner.get(entry[0], "-")
    # Parents first.
    depth = {}

    def level(rid):
        if rid not in depth:
            p = owner.get(rid)
            depth[rid] = 0 if p is None else level(p) + 1
        return depth[rid]

    plan.sort(key=lambda e: level(e[0]))
    return (plan, total), next_id


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, pins_path, length = sys.argv[1], sys.argv[2], float(sys.argv[3])
    nets = read_pins(pins_path)
    routes = read_routes(def_path, nets)
    next_id = 0
    for name, (root_length, pins) in nets.items():
        if name not in routes:
            print(f"skip {name} not in the DEF's routed nets")
            continue
        result, info = plan_net(name, pins, routes[name], length, root_length, next_id)
        if result is None:
            print(f"skip {name} {info}")
            continue
        (plan, total), next_id = result, info
        print(f"net {name} {total / 1000:.0f}")
        for rid, parent, x, y, loads_below in plan:
            print(f"repeater {rid} {parent} {x} {y} {' '.join(loads_below)}")


if __name__ == "__main__":
    main()
