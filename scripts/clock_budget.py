#!/usr/bin/env python3
"""Clock tree budget at ss.

Reads the places of the core clock's leaf cells (written by scripts/clock_leaf_cells.tcl) and the slow Liberty,
lays out the tree that the plan describes (regions, sectors, hub buffers, trunk) by the same rules as the clock
tree stage, and prints the stages to the farthest register with each stage's wire, load, delay, slew and
arrival. Delays and slews are interpolated in the Liberty's tables and taken times 1.05 for the late derate.
Loads are the stage's rectilinear spanning wire times the detour, at the routed tree wire's capacitance below,
plus its pins.

With --bound, the port stage is the buf_4 driving cell's table figure into the root's pin, and the leaf gate
carries its limit of ten registers and 60 um of wire, in place of timing's port figure from run R40 and the
mean gate load.

usage: clock_budget.py [--bound] LEAF_FILE LIBERTY [HUB_X HUB_Y ...]
"""
import math
import re
import sys

WIRE_CAP = 0.20e-3       # pF per um of clock wire in the region cut, as the clock tree stage takes it
SPINE_WIRE_CAP = 0.245e-3   # pF per um of routed tree wire on met4 and met5, read on the blocks of R45 and R47
DETOUR = 1.12            # routed length over spanning length, from the region nets of run R40
LATE_DERATE = 1.05
REGION_LOAD = 0.25       # pF, the region cut
SPINE_LOAD = 0.50        # pF, the sector cut
HUB_FANOUT = 3
HUBS = [(1000.0, 1200.0), (2300.0, 1150.0)]   # um
TRUNK_SPLITS = [0.50, 0.50]   # share of each hub's trunk from the pin to its trunk inverter
LEAF_PIN = 0.004         # pF, clock pin of a leaf gate or leaf buffer
GATE_LOAD = 0.013        # pF, a gate copy's mean load
GATE_LIMIT_LOAD = 10 * 0.00166 + 150 * 0.20e-3   # pF, ten register clock pins and the span's wire
PIN = (31.0, 11.0)       # clock pin, um
PORT_ARRIVAL = (0.168, 0.100)   # arrival and slew at the trunk root's input, from run R40


class Liberty:
    def __init__(self, path):
        self.text = open(path).read()
        self.cache = {}

    def cell(self, name):
        start = self.text.index('cell ("sky130_fd_sc_hd__%s")' % name)
        end = self.text.find('\n    cell (', start + 10)
        return self.text[start:end]

    def capacitance(self, name, pin):
        body = self.cell(name)
        at = body.index('pin ("%s")' % pin)
        return float(re.search(r'capacitance : ([\d.]+)', body[at:]).group(1))

    def table(self, name, kind):
        key = (name, kind)
        if key not in self.cache:
            body = self.cell(name)
            at = body.find(kind + ' (')
            if at < 0:
                raise SystemExit('clock budget: no %s table for %s' % (kind, name))
            text = body[at:at + 4000]
            index_1 = [float(v) for v in re.search(r'index_1\s*\("([^"]+)"', text).group(1).split(',')]
            index_2 = [float(v) for v in re.search(r'index_2\s*\("([^"]+)"', text).group(1).split(',')]
            values = re.search(r'values\s*\((.*?)\);', text, re.S).group(1)
            rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]+)"', values)]
            self.cache[key] = (index_1, index_2, rows)
        return self.cache[key]

    def lookup(self, name, kind, slew, load):
        index_1, index_2, rows = self.table(name, kind)

        def segment(axis, value):
            for i in range(len(axis) - 2):
                if value <= axis[i + 1]:
                    return i
            return len(axis) - 2
        i = segment(index_1, slew)
        j = segment(index_2, load)
        fx = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
        fy = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
        return (rows[i][j] * (1 - fx) * (1 - fy) + rows[i][j + 1] * (1 - fx) * fy
                + rows[i + 1][j] * fx * (1 - fy) + rows[i + 1][j + 1] * fx * fy)

    def stage(self, name, slew, load):
        delay = max(self.lookup(name, 'cell_rise', slew, load), self.lookup(name, 'cell_fall', slew, load))
        out = max(self.lookup(name, 'rise_transition', slew, load), self.lookup(name, 'fall_transition', slew, load))
        return delay * LATE_DERATE, out


def spanning(points):
    """Rectilinear minimum spanning tree length."""
    if len(points) < 2:
        return 0.0
    best = [math.inf] * len(points)
    used = [False] * len(points)
    best[0] = 0.0
    total = 0.0
    for _ in points:
        u = min((best[i], i) for i in range(len(points)) if not used[i])[1]
        used[u] = True
        total += best[u]
        for v, p in enumerate(points):
            if not used[v]:
                best[v] = min(best[v], abs(p[0] - points[u][0]) + abs(p[1] - points[u][1]))
    return total


def middle(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def net_load(driver, loads, pin, wire_cap=WIRE_CAP):
    return spanning([driver] + loads) * DETOUR * wire_cap + len(loads) * pin


def regions(points, limit):
    """Halve at the median across the longer side until each group's net is under the limit."""
    if len(points) <= 1 or (len(points) <= 64 and net_load(middle(points), points, LEAF_PIN) <= limit):
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: p[axis])
    half = len(ordered) // 2
    return regions(ordered[:half], limit) + regions(ordered[half:], limit)


def sectors(places, hub, pin, limit):
    """Cut the regions, in order of angle around the hub, into runs whose spine stays under the limit."""
    ordered = sorted(places, key=lambda p: math.atan2(p[1] - hub[1], p[0] - hub[0]))
    cut = []
    run = []
    for place in ordered:
        if run and net_load(hub, run + [place], pin, SPINE_WIRE_CAP) > limit:
            cut.append(run)
            run = []
        run.append(place)
    if run:
        cut.append(run)
    return cut


def main():
    bound = '--bound' in sys.argv[1:]
    sys.argv = [a for a in sys.argv if a != '--bound']
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        raise SystemExit(__doc__)
    leaves = []
    for line in open(sys.argv[1]):
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit('clock budget: unparsed line: ' + line.strip())
        leaves.append((float(fields[2]), float(fields[3])))
    if not leaves:
        raise SystemExit('clock budget: no leaf cells')
    lib = Liberty(sys.argv[2])
    numbers = [float(v) for v in sys.argv[3:]]
    hubs = [tuple(numbers[i:i + 2]) for i in range(0, len(numbers), 2)] or HUBS
    inverter = lib.capacitance('clkinv_16', 'A')
    buffer = lib.capacitance('clkbuf_16', 'A')
    gate_load = GATE_LIMIT_LOAD if bound else GATE_LOAD
    groups = regions(leaves, REGION_LOAD)
    places = [middle(g) for g in groups]
    index = {place: i for i, place in enumerate(places)}

    # Hang each region on the nearer hub and cut its sectors
    members = {hub: [] for hub in hubs}
    for place in places:
        members[min(hubs, key=lambda hub: abs(place[0] - hub[0]) + abs(place[1] - hub[1]))].append(place)
    trunk_points = []
    splits = TRUNK_SPLITS if len(hubs) == len(TRUNK_SPLITS) else [TRUNK_SPLITS[0]] * len(hubs)
    for hub, split in zip(hubs, splits):
        length = abs(hub[0] - PIN[0]) + abs(hub[1] - PIN[1])
        along = split * length
        rise = hub[1] - PIN[1]
        trunk_points.append((PIN[0], PIN[1] + along) if along <= rise else (PIN[0] + along - rise, hub[1]))

    # Time the root, driving every trunk inverter
    if bound:
        start, slew = lib.stage('buf_4', 0.01, inverter + 20 * SPINE_WIRE_CAP)
        first = ('buf_4 driving the root', 'buf_4', 20.0, inverter + 20 * SPINE_WIRE_CAP, start, slew, start)
    else:
        start, slew = PORT_ARRIVAL
        first = ('clock pin to root input', 'port', 0.0, 0.0, start, slew, start)
    root_wire = spanning([PIN] + trunk_points) * DETOUR
    root_load = root_wire * SPINE_WIRE_CAP + len(hubs) * inverter
    root_delay, root_slew = lib.stage('clkinv_16', slew, root_load)
    worst = {}
    arrivals = []
    counts = []
    for hub, trunk_point in zip(hubs, trunk_points):
        cut = sectors(members[hub], hub, inverter, SPINE_LOAD)
        hub_buffers = math.ceil(len(cut) / HUB_FANOUT)
        counts.append((hub, len(members[hub]), len(cut), hub_buffers))
        trunk_wire = (abs(hub[0] - trunk_point[0]) + abs(hub[1] - trunk_point[1])) * DETOUR
        trunk_load = trunk_wire * SPINE_WIRE_CAP + hub_buffers * (buffer + 10 * SPINE_WIRE_CAP)
        trunk_delay, trunk_slew = lib.stage('clkinv_16', root_slew, trunk_load)
        hub_load = HUB_FANOUT * (inverter + 10 * SPINE_WIRE_CAP)
        hub_delay, hub_slew = lib.stage('clkbuf_16', trunk_slew, hub_load)
        for run in cut:
            spine_load = net_load(hub, run, inverter, SPINE_WIRE_CAP)
            spine_delay, spine_slew = lib.stage('clkinv_16', hub_slew, spine_load)
            for place in run:
                group = groups[index[place]]
                region_load = net_load(place, group, LEAF_PIN, SPINE_WIRE_CAP)
                region_delay, region_slew = lib.stage('clkinv_16', spine_slew, region_load)
                gate_delay, gate_slew = lib.stage('sdlclkp_4', region_slew, gate_load)
                total = start + root_delay + trunk_delay + hub_delay + spine_delay + region_delay + gate_delay
                arrivals.append(total)
                if hub not in worst or total > worst[hub][0]:
                    worst[hub] = (total, place, [
                        first,
                        ('trunk root', 'clkinv_16', root_wire, root_load, root_delay, root_slew),
                        ('trunk inverter', 'clkinv_16', trunk_wire, trunk_load, trunk_delay, trunk_slew),
                        ('hub buffer', 'clkbuf_16', HUB_FANOUT * 10.0, hub_load, hub_delay, hub_slew),
                        ('spine driver', 'clkinv_16', spanning([hub] + run) * DETOUR, spine_load, spine_delay,
                         spine_slew),
                        ('region inverter', 'clkinv_16', spanning([place] + group) * DETOUR, region_load,
                         region_delay, region_slew),
                        ('leaf clock gate', 'sdlclkp_4', 150.0 if bound else 50.0, gate_load, gate_delay,
                         gate_slew)])
    print('clock budget: %d leaf cells, %d regions' % (len(leaves), len(groups)))
    for hub, count, spines, hub_buffers in counts:
        print('clock budget: hub at %.0f %.0f um, %d regions, %d spines, %d hub buffers'
              % (hub[0], hub[1], count, spines, hub_buffers))
    for hub in hubs:
        total, place, rows = worst[hub]
        print('clock budget: farthest register of the hub at %.0f %.0f um, in the region at %.0f %.0f um'
              % (hub[0], hub[1], place[0], place[1]))
        print('%-24s %-10s %8s %8s %7s %7s %8s' % ('stage', 'cell', 'wire um', 'load pF', 'delay', 'slew', 'arrival'))
        name, cell, wire, load, delay, out, at = rows[0]
        print('%-24s %-10s %8.0f %8.3f %7.3f %7.3f %8.3f' % (name, cell, wire, load, delay, out, at))
        for name, cell, wire, load, delay, out in rows[1:]:
            at += delay
            print('%-24s %-10s %8.0f %8.3f %7.3f %7.3f %8.3f' % (name, cell, wire, load, delay, out, at))
    print('clock budget: latest %.3f ns, spread %.3f ns over the regions before balancing'
          % (max(arrivals), max(arrivals) - min(arrivals)))


if __name__ == '__main__':
    main()
