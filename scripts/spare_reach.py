#!/usr/bin/env python3
"""How far spares stand from the logic they serve, from a base DEF and optionally its ECO DEF:
each lane register's distance to the nearest spare cluster (percentiles by lane), and each spare
that the ECO wired, its distance to the centre of the other pins on its nets."""
import argparse
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import lane_reach  # noqa: E402

TIES = {"sg13g2_tiehi", "sg13g2_tielo"}


def cluster_of(name):
    match = re.match(r"spare_([a-z]+\d+)_", name)
    return match.group(1) if match else None


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("base_def")
    parser.add_argument("eco_def", nargs="?")
    args = parser.parse_args()

    cells, nets = lane_reach.read_def(args.base_def)
    clusters = defaultdict(list)
    for name, (master, x, y) in cells.items():
        cluster = cluster_of(name)
        if cluster:
            clusters[cluster].append((x, y))
    if not clusters:
        sys.exit(f"FAIL {args.base_def}: no spare clusters")
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for points in clusters.values()]

    # LANE REGISTERS TO THE NEAREST CLUSTER
    reach = defaultdict(list)
    for name, (master, x, y) in cells.items():
        match = re.match(r"g_lane\[(\d+)\]\.", name)
        if match and re.match(r"sg13g2_s?dfr", master):
            reach[int(match.group(1))].append(min(abs(x - u) + abs(y - v) for u, v in centres))
    print(f"{args.name}: {len(centres)} spare clusters")
    print(f"{'lane':5s} {'registers':>9s} {'median um':>10s} {'95% um':>8s} {'max um':>8s}")
    for lane in sorted(reach):
        values = reach[lane]
        print(f"{lane:<5d} {len(values):9d} {statistics.median(values):10.0f} {percentile(values, 0.95):8.0f} "
              f"{max(values):8.0f}")

    # SPARES THAT THE ECO WIRED
    if not args.eco_def:
        return
    eco_cells, eco_nets = lane_reach.read_def(args.eco_def)

    def neighbours(cell_table, net_list):
        found = defaultdict(set)
        for net in net_list:
            if net["special"]:
                continue
            others = [p for p in net["pins"] if p in cell_table and cell_table[p][0] not in TIES]
            for pin in net["pins"]:
                if pin.startswith("spare_"):
                    found[pin].update(p for p in others if p != pin and not p.startswith("spare_"))
        return found

    before = neighbours(cells, nets)
    after = neighbours(eco_cells, eco_nets)
    used = []
    for spare, others in after.items():
        if not others or others == before.get(spare, set()) or spare not in eco_cells:
            continue
        x, y = eco_cells[spare][1], eco_cells[spare][2]
        u = sum(eco_cells[p][1] for p in others) / len(others)
        v = sum(eco_cells[p][2] for p in others) / len(others)
        used.append((abs(x - u) + abs(y - v), spare))
    if not used:
        sys.exit(f"FAIL {args.eco_def}: no wired spare found")
    distances = [d for d, _ in used]
    far = max(used)
    print(f"ECO: {len(used)} wired spares, distance to their pins' centre median {statistics.median(distances):.0f} um, "
          f"95% {percentile(distances, 0.95):.0f} um, max {far[0]:.0f} um ({far[1]})")


if __name__ == "__main__":
    main()
