#!/usr/bin/env python3
"""Where each lane's stages stand against the mouth's east edge in a placed or routed DEF, and how
far their nets reach: cell area by lane stage west and east of the line, and a histogram of the
lanes' net spans (half perimeter), with the nets that cross the line counted apart."""
import argparse
import re
import sys
from collections import defaultdict

BINS = [50, 100, 200, 400, 800, 1600]
FANOUT = 12
ROUNDS = 60

STAGES = [
    ("rotator", r"u_rotator"),
    ("fft stage 1", r"u_fft\.u_stage1"),
    ("fft stage 2", r"u_fft\.u_stage2"),
    ("fft stage 3", r"u_fft\.u_stage3"),
    ("fft stages 4-5", r"u_fft\.(u_stage4|u_stage5|s4_|out_)"),
    ("peak tracker", r"u_peak_tracker"),
    ("lane control", r""),
]


def stage_of(name):
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(.*)", name)
    if not match:
        return None
    for stage, pattern in STAGES:
        if re.match(pattern, match.group(2)):
            return (int(match.group(1)), stage)
    return None


def read_sizes(lef_paths):
    sizes = {}
    macro = None
    for path in lef_paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    cells = {}
    nets = []
    section = None
    scale = 1000.0
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
            elif section == "nets":
                if line.startswith("    - ") or line.startswith("- "):
                    current = {"name": line.split()[1], "pins": [], "special": False}
                    nets.append(current)
                if current is not None:
                    for cell, _ in re.findall(r"\( (\S+) (\S+) \)", line):
                        if cell != "PIN" and not re.fullmatch(r"[-\d*]+", cell):
                            current["pins"].append(cell.replace("\\", ""))
                    if "+ USE CLOCK" in line or "+ USE POWER" in line or "+ USE GROUND" in line:
                        current["special"] = True
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_path")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells, nets = read_def(args.def_path)
    macros = [(x, y, cells[name][0]) for name, (master, x, y) in cells.items() if master.startswith("RM_")]
    if not macros:
        sys.exit(f"FAIL {args.def_path}: no macros")
    widths = {}
    with open(args.lef[-1]) as file:
        text = file.read()
    for master in {m for _, _, m in macros}:
        found = re.search(r"MACRO %s\b.*?SIZE (\S+) BY" % re.escape(master), text, re.S)
        widths[master] = float(found.group(1)) if found else None
    if None in widths.values():
        sys.exit("FAIL macro size missing from the last LEF")
    field_east = max(x + widths[m] for x, _, m in macros)
    line_x = field_east + 160.0

    # LABELS
    labels = {}
    for name in cells:
        stage = stage_of(name)
        if stage:
            labels[name] = stage
        elif "." in name and not name.startswith(("spare_", "FILLER", "tie_group")):
            labels[name] = ("other", name.split(".")[0])
    neighbours = defaultdict(list)
    for net in nets:
        if net["special"] or len(net["pins"]) > FANOUT:
            continue
        for cell in net["pins"]:
            for other in net["pins"]:
                if other != cell:
                    neighbours[cell].append(other)
    open_cells = [c for c in cells if c not in labels and c in neighbours and not c.startswith(("FILLER", "spare_"))]
    for _ in range(ROUNDS):
        known = dict(labels)
        changed = 0
        still = []
        for cell in open_cells:
            votes = defaultdict(int)
            for other in neighbours[cell]:
                if other in known:
                    votes[known[other]] += 1
            if votes:
                labels[cell] = max(sorted(votes, key=str), key=lambda key: votes[key])
                changed += 1
            else:
                still.append(cell)
        open_cells = still
        if not changed:
            break

    # AREA BY STAGE
    area = defaultdict(float)
    for cell, (lane, stage) in labels.items():
        if lane == "other":
            continue
        master, x, y = cells[cell]
        side = "west" if x < line_x else "east"
        area[(lane, stage, side)] += sizes.get(master, 0.0)
    print(f"{args.name}: mouth line x = {line_x:.1f} um")
    units = defaultdict(float)
    for cell, (lane, stage) in labels.items():
        master, x, y = cells[cell]
        unit = f"lane {lane}" if lane != "other" else re.sub(r"\[\d+\]", "", stage)
        units[(unit, "west" if x < line_x else "east")] += sizes.get(master, 0.0)
    unlabelled = defaultdict(float)
    for cell, (master, x, y) in cells.items():
        if cell not in labels and master in sizes and not cell.startswith("FILLER"):
            unlabelled["west" if x < line_x else "east"] += sizes[master]
    print(f"{'unit':28s} {'west um2':>10s} {'east um2':>10s}")
    for unit in sorted({key[0] for key in units}):
        print(f"{unit:28s} {units[(unit, 'west')]:10.0f} {units[(unit, 'east')]:10.0f}")
    print(f"{'unlabelled':28s} {unlabelled['west']:10.0f} {unlabelled['east']:10.0f}")
    print(f"{'lane':5s} {'stage':15s} {'west um2':>10s} {'east um2':>10s} {'west %':>7s}")
    lanes = sorted({key[0] for key in area}, key=str)
    for lane in lanes:
        total_west = total_east = 0.0
        for stage, _ in STAGES:
            west = area[(lane, stage, "west")]
            east = area[(lane, stage, "east")]
            total_west += west
            total_east += east
            if west + east:
                print(f"{lane:<5d} {stage:15s} {west:10.0f} {east:10.0f} {100 * west / (west + east):7.1f}")
        print(f"{lane:<5d} {'all':15s} {total_west:10.0f} {total_east:10.0f} "
              f"{100 * total_west / max(total_west + total_east, 1):7.1f}")

    # NET SPANS
    histogram = defaultdict(lambda: [0] * (len(BINS) + 1))
    crossing = defaultdict(lambda: [0] * (len(BINS) + 1))
    span_sum = defaultdict(float)
    for net in nets:
        if net["special"] or len(net["pins"]) < 2:
            continue
        lanes_of = {labels[c][0] for c in net["pins"] if c in labels}
        if len(lanes_of) != 1:
            continue
        lane = lanes_of.pop()
        if lane == "other":
            continue
        points = [(cells[c][1], cells[c][2]) for c in net["pins"] if c in cells]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        slot = next((i for i, limit in enumerate(BINS) if span < limit), len(BINS))
        histogram[lane][slot] += 1
        span_sum[lane] += span
        if min(xs) < line_x <= max(xs):
            crossing[lane][slot] += 1
    heads = [f"<{b}" for b in BINS] + [f">={BINS[-1]}"]
    print(f"{'lane':5s} {'nets':6s} " + " ".join(f"{h:>7s}" for h in heads) + f" {'span m':>8s}")
    for lane in lanes:
        print(f"{lane:<5d} {'all':6s} " + " ".join(f"{n:7d}" for n in histogram[lane]) +
              f" {span_sum[lane] / 1e6:8.3f}")
        print(f"{lane:<5d} {'cross':6s} " + " ".join(f"{n:7d}" for n in crossing[lane]))


if __name__ == "__main__":
    main()
