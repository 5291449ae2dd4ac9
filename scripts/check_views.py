#!/usr/bin/env python3
import collections
import hashlib
import os
import re
import sys

TOP = "vdu"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
LEFT_OUT_CELLS = re.compile(r"^sg13g2_(fill|decap)_")
BROKEN_PIN = "det_valid"
BROKEN_OUTPUT = "res_valid"
BROKEN_CORNER = "fast"
BROKEN_MODE = "shift"
BROKEN_PORT = "det_first"

failures = 0


def verdict(ok, message):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {message}")
    if not ok:
        failures += 1


def listed(names, limit=6):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


# DEF
def read_def_pins(path):
    scale = 1000
    die = None
    pins = {}
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(number / scale for number in numbers[:4])
            elif words[0] == "PINS":
                pin = ""
            elif words[0] == "END" and words[1] == "PINS":
                break
            elif pin is None:
                continue
            elif words[0] == "-":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": [], "local": [], "origin": None}
            if pin:
                entry = pins[pin]
                if "DIRECTION" in words:
                    entry["direction"] = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    entry["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    numbers = [int(n) for n in re.findall(r"-?\d+", line.split("LAYER", 1)[1].split(None, 1)[1])]
                    entry["local"].append((words[words.index("LAYER") + 1], numbers[-4:]))
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        entry["origin"] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
    for entry in pins.values():
        x, y, orient = entry["origin"]
        for layer, (x0, y0, x1, y1) in entry["local"]:
            corners = [turn(orient, px, py) for px, py in ((x0, y0), (x1, y1))]
            xs = sorted(x + cx for cx, _ in corners)
            ys = sorted(y + cy for _, cy in corners)
            entry["shapes"].append((layer, (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
    return die, pins


def turn(orient, x, y):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FE": (-y, -x), "FS": (x, -y), "FW": (y, x)}[orient]


# LEF
def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obs = False
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] not in ("PORT",):
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if pin is not None:
                    pin["shapes"].append((layer, box))
                elif in_obs:
                    macro["obstructions"].setdefault(layer, []).append(box)
    return macro


def near(a, b):
    return abs(a - b) < 0.0005


def same_box(a, b):
    return all(near(u, v) for u, v in zip(a, b))


def edges_of(box, die):
    x0, y0, x1, y1 = box
    found = set()
    if near(x0, die[0]):
        found.add("west")
    if near(x1, die[2]):
        found.add("east")
    if near(y0, die[1]):
        found.add("south")
    if near(y1, die[3]):
        found.add("north")
    return found


def check_lef(path, die, def_pins):
    macro = read_lef(path)
    verdict(macro["name"] == TOP, f"lef: macro {macro['name']}")
    width, height = die[2] - die[0], die[3] - die[1]
    verdict(macro["size"] is not None and near(macro["size"][0], width) and near(macro["size"][1], height),
            f"lef: size {macro['size']} against the DEF's die {width:.3f} x {height:.3f}")
    lef_pins = macro["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        verdict(False, f"lef: no pin {name}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        verdict(False, f"lef: pin {name} is not in the DEF")
    wrong = []
    off_edge = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        want = def_pins[name]
        have = lef_pins[name]
        if (have["direction"], have["use"]) != (want["direction"], want["use"]):
            wrong.append(f"{name} ({have['direction']} {have['use']}, DEF {want['direction']} {want['use']})")
        unmatched = [shape for shape in want["shapes"]
                     if not any(layer == shape[0] and same_box(box, shape[1]) for layer, box in have["shapes"])]
        extra = len(have["shapes"]) - (len(want["shapes"]) - len(unmatched))
        if unmatched or extra:
            wrong.append(f"{name} ({len(unmatched)} DEF shapes unmatched, {extra} LEF shapes extra)")
        if name not in SUPPLIES:
            for layer, box in have["shapes"]:
                def_edges = set().union(*(edges_of(b, die) for _, b in want["shapes"]))
                if not edges_of(box, die) or edges_of(box, die) != def_edges:
                    off_edge.append(f"{name} on {layer} at {box}")
    signals = [name for name in lef_pins if name not in SUPPLIES]
    verdict(not wrong, f"lef: {len(lef_pins)} pins with the DEF's direction, use, layers and shapes"
            + (f"; differ: {listed(wrong)}" if wrong else ""))
    verdict(not off_edge, f"lef: {len(signals)} signal pins on the die edge of their DEF pin"
            + (f"; off: {listed(off_edge)}" if off_edge else ""))
    for supply, use in SUPPLIES.items():
        pin = lef_pins.get(supply)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        verdict(pin is not None and pin["use"] == use and layers == {SUPPLY_LAYER},
                f"lef: supply pin {supply} ({use}) with {len(pin['shapes']) if pin else 0} straps on {listed(layers)}")
    layers = set(macro["obstructions"])
    verdict(FREE_LAYER not in layers and SUPPLY_LAYER in layers,
            f"lef: obstructions on {listed(layers, 10)}, none on {FREE_LAYER}")


# NETLIST
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    start = re.search(rf"\bmodule\s+{TOP}\b", text)
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    nets = set()
    cells = {}
    used = collections.Counter()
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            declared = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\S+)\s*",
                                    statement.strip())
            kind, high, low, name = declared.groups()
            name = name.lstrip("\\")
            bits = [name] if high is None else \
                [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            nets.update(bits)
            if kind != "wire":
                for bit in bits:
                    ports[bit] = kind
        elif words[0].startswith("(") or words[0] == ")":
            continue
        else:
            cells[words[0]] = cells.get(words[0], 0) + 1
            connections = statement.split("(", 1)[1] if "(" in statement else ""
            connections = re.sub(r"\.\s*[A-Za-z_]\w*\s*\(", " ", connections)
            for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", connections):
                used[token.lstrip("\\")] += 1
    return ports, nets, cells, used


def check_netlist(path, def_pins):
    ports, nets, cells, used = read_netlist(path)
    signal_pins = {name: entry for name, entry in def_pins.items() if name not in SUPPLIES}
    verdict(set(ports) == set(signal_pins),
            f"netlist: {len(ports)} ports against the DEF's {len(signal_pins)} signal pins")
    wrong = [name for name in ports if name in signal_pins and ports[name].upper() != signal_pins[name]["direction"]]
    verdict(not wrong, "netlist: port directions as in the DEF" + (f"; differ: {listed(wrong)}" if wrong else ""))
    left = [cell for cell in cells if LEFT_OUT_CELLS.match(cell)]
    verdict(not left, f"netlist: {sum(cells.values())} instances of {len(cells)} cells, no fill or decap"
            + (f"; found {listed(left)}" if left else ""))
    return ports, nets, used


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_groups(tokens):
    """Nested groups as [name, args, attributes, children]; complex attributes keep their list."""
    root = ["library file", [], {}, []]
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            position += 1
        elif following == ":":
            value = []
            position += 2
            while tokens[position] not in (";", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            if tokens[position] == ";":
                position += 1
            stack[-1][2][token] = " ".join(value)
        elif following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = [token, args, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2][token] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            position += 1
    return root


def first_delay(timing):
    """The arc's delay at the least slew and load, the largest of rise and fall."""
    found = []
    for table in timing[3]:
        if table[0] in ("cell_rise", "cell_fall") and "values" in table[2]:
            found.append(float(table[2]["values"][0].split(",")[0]))
    return max(found) if found else None


def read_liberty(path):
    with open(path) as file:
        root = parse_groups(liberty_tokens(file.read()))
    cells = [cell for library in root[3] if library[0] == "library" for cell in library[3] if cell[0] == "cell"]
    pins = {}
    supplies = {}
    for cell in cells:
        for group in cell[3]:
            if group[0] == "pg_pin":
                supplies[group[1][0]] = group[2].get("pg_type")
            members = [group] if group[0] == "pin" else \
                [member for member in group[3] if member[0] == "pin"] if group[0] == "bus" else []
            for pin in members:
                attributes = dict(group[2]) if group is not pin else {}
                attributes.update(pin[2])
                arcs = [(timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"),
                         first_delay(timing)) for timing in pin[3] if timing[0] == "timing"]
                pins[pin[1][0]] = {"direction": attributes.get("direction"),
                                   "clock": attributes.get("clock") == "true",
                                   "same_signal": attributes.get("same_signal"), "arcs": arcs}
    return [cell[1][0] for cell in cells], pins, supplies


SETUP = re.compile(r"^(setup|recovery)_(rising|falling)$")
HOLD = re.compile(r"^(hold|removal)_(rising|falling)$")
LAUNCH = re.compile(r"^(rising|falling)_edge$")


def check_liberty(corner, path, ports, used, sdc):
    names, pins, supplies = read_liberty(path)
    verdict(names == [TOP], f"lib {corner}: one cell, {listed(names)}")
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    verdict(not missing and not extra, f"lib {corner}: {len(pins)} pins against {len(ports)} ports"
            + (f"; missing {listed(missing)}" if missing else "") + (f"; extra {listed(extra)}" if extra else ""))
    wrong = [name for name in ports if name in pins and pins[name]["direction"] != ports[name]]
    verdict(not wrong, f"lib {corner}: pin directions as in the netlist" + (f"; differ: {listed(wrong)}" if wrong else ""))
    verdict(supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
            f"lib {corner}: supply pins {listed(f'{k} {v}' for k, v in supplies.items())}")
    clocks = {name for name, pin in pins.items() if pin["clock"]}
    verdict(clocks == set(sdc["clocks"]), f"lib {corner}: clock pins {listed(clocks)} as the clocks of the SDC")
    kinds = {}
    for name, pin in sorted(pins.items()):
        types = {arc_type for related, arc_type, _ in pin["arcs"] if related in clocks}
        if name not in ports or name in clocks:
            continue
        if ports[name] == "input":
            if any(SETUP.match(t) for t in types) and any(HOLD.match(t) for t in types):
                kind = "with setup and hold arcs"
            elif any(SETUP.match(t) for t in types) and name in sdc["no_hold"]:
                kind = "with setup arcs only, asynchronous"
            elif not types and name in sdc["constant"]:
                kind = "without arcs, held by case analysis"
            elif not types and name not in used:
                kind = "without arcs, unread"
            else:
                kind = None
        else:
            if any(LAUNCH.match(t) for t in types):
                kind = "with clock-to-output arcs"
            elif not types and pin["same_signal"] in ("0", "1"):
                kind = f"without arcs, constant {pin['same_signal']}"
            else:
                kind = None
        kinds.setdefault(kind, []).append(name)
    for kind, members in sorted(kinds.items(), key=lambda item: str(item[0])):
        if kind is None:
            for name in members:
                arcs = sorted({f"{related} {arc_type}" for related, arc_type, _ in pins[name]["arcs"]})
                what = "clock-to-output arc" if ports[name] == "output" else "setup and hold arcs"
                verdict(False, f"lib {corner}: {name} has no {what} ({listed(arcs) or 'no arcs'})")
        else:
            verdict(True, f"lib {corner}: {len(members)} ports {kind}: {listed(members, 4)}")
    return {name: max(delay for _, arc_type, delay in pin["arcs"] if LAUNCH.match(arc_type) and delay is not None)
            for name, pin in pins.items()
            if any(LAUNCH.match(arc_type) and delay is not None for _, arc_type, delay in pin["arcs"])}


def check_corner_order(launches):
    """Each corner's model is its own: clock-to-output must fall from slow to typical to fast."""
    common = set.intersection(*(set(launches[corner]) for corner in CORNERS))
    wrong = [name for name in common
             if not launches["fast"][name] < launches["typ"][name] < launches["slow"][name]]
    worst = {corner: max(launches[corner][name] for name in common) for corner in CORNERS} if common else {}
    verdict(common and not wrong,
            f"lib: clock to output falls from slow to typical to fast on {len(common)} outputs "
            f"(largest {', '.join(f'{c} {worst[c]:.3f} ns' for c in worst)})"
            + (f"; not on {listed(wrong)}" if wrong else ""))


# SDC
def read_sdc_view(path):
    """Clocks, ports without a hold check and ports under case analysis, as write_sdc gives them."""
    found = {"clocks": {}, "no_hold": set(), "constant": set(), "lines": 0}
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        found["lines"] += 1
        ports = re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", line)
        names = [name for group in ports for name in " ".join(group).split()]
        if line.startswith("create_clock"):
            period = re.search(r"-period\s+(\S+)", line)
            for name in names:
                found["clocks"][name] = float(period.group(1))
        elif line.startswith("set_false_path") and "-hold" in line and "-from" in line:
            found["no_hold"].update(names)
        elif line.startswith("set_case_analysis"):
            found["constant"].update(names)
    return found


def check_sdc(mode, path):
    sdc = read_sdc_view(path)
    verdict(set(sdc["clocks"]) == {"clk", "cfg_clk"},
            f"sdc {mode}: {sdc['lines']} lines, clocks {listed(f'{k} {v} ns' for k, v in sdc['clocks'].items())}")
    with open(path) as file:
        sources = [line.strip() for line in file if re.match(r"\s*source\b", line)]
    verdict(not sources, f"sdc {mode}: stands alone, sources no file" + (f"; {listed(sources)}" if sources else ""))
    return sdc


# SPEF
def check_spef(corner, path, ports, nets, used):
    design = None
    names = {}
    spef_ports = {}
    covered = set()
    section = None
    with open(path) as file:
        for line in file:
            if not line.startswith("*") and section != "ports":
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0] == "*D_NET":
                section = "nets"
                covered.add(names.get(words[1], words[1]).replace("\\", ""))
            elif section == "names" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "ports" and len(words) >= 2 and not words[0].startswith("*"):
                spef_ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
            elif section == "ports" and words[0].startswith("*") and words[0] not in names:
                section = None
    verdict(design == TOP, f"spef {corner}: design {design}")
    # An input that no cell reads has no wire, and the extraction leaves its net out.
    # So has a net with one pin, such as a tie cell's output whose loads a metal-only ECO took.
    unread = {name for name, kind in ports.items() if kind == "input" and name not in used}
    lone = {name for name in nets if name not in ports and used[name] == 1}
    missing = nets - covered - unread - lone
    verdict(not missing, f"spef {corner}: {len(covered)} nets cover the netlist's {len(nets)}, "
            f"less {len(unread & (nets - covered))} unread inputs and {len(lone & (nets - covered))} nets of one pin"
            + (f"; missing {listed(missing)}" if missing else ""))
    wrong = [name for name, kind in ports.items() if spef_ports.get(name) != {"input": "I", "output": "O"}[kind]]
    verdict(not wrong, f"spef {corner}: {len(spef_ports)} ports with the netlist's directions"
            + (f"; differ: {listed(wrong)}" if wrong else ""))


# GDS
def check_gds(path, source, ports):
    digest = [hashlib.sha256(open(name, "rb").read()).hexdigest() for name in (path, source)]
    verdict(digest[0] == digest[1], f"gds: the same bytes as {source}")
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [TOP], f"gds: top cell {listed(tops)}")
    labels = set()
    if tops == [TOP]:
        shapes = layout.top_cell().shapes
        for layer in layout.layer_indexes():
            for shape in shapes(layer).each(klayout.db.Shapes.STexts):
                labels.add(shape.text_string)
    missing = set(ports) - labels
    verdict(not missing, f"gds: {len(labels)} labels in the top cell cover the {len(ports)} ports"
            + (f"; missing {listed(missing)}" if missing else ""))


def check(views, layout):
    die, def_pins = read_def_pins(os.path.join(layout, "final.def"))
    check_lef(os.path.join(views, f"{TOP}.lef"), die, def_pins)
    ports, nets, used = check_netlist(os.path.join(views, f"{TOP}.v"), def_pins)
    sdc = {mode: check_sdc(mode, os.path.join(views, f"{TOP}_{mode}.sdc")) for mode in MODES}
    launches = {corner: check_liberty(corner, os.path.join(views, f"{TOP}_{corner}.lib"), ports, used, sdc["func"])
                for corner in CORNERS}
    check_corner_order(launches)
    for corner in CORNERS:
        check_spef(corner, os.path.join(views, f"{TOP}_{corner}.spef"), ports, nets, used)
    check_gds(os.path.join(views, f"{TOP}.gds"), os.path.join(layout, f"{TOP}.gds"), ports)


# BROKEN COPY
def write_broken(views, broken):
    """Links to the good views, with one LEF pin and one output's timing groups taken out and one
    port of an SDC renamed."""
    os.makedirs(broken, exist_ok=True)
    for name in os.listdir(views):
        target = os.path.join(broken, name)
        if os.path.isfile(os.path.join(views, name)) and not os.path.lexists(target):
            os.symlink(os.path.abspath(os.path.join(views, name)), target)
    lef = os.path.join(broken, f"{TOP}.lef")
    with open(os.path.join(views, f"{TOP}.lef")) as file:
        text = file.read()
    text, count = re.subn(rf"\n  PIN {re.escape(BROKEN_PIN)}\n.*?\n  END {re.escape(BROKEN_PIN)}\n", "\n", text,
                          flags=re.S)
    assert count == 1, f"no pin {BROKEN_PIN} in the LEF"
    os.unlink(lef)
    with open(lef, "w") as file:
        file.write(text)
    lib = os.path.join(broken, f"{TOP}_{BROKEN_CORNER}.lib")
    with open(os.path.join(views, f"{TOP}_{BROKEN_CORNER}.lib")) as file:
        lines = file.readlines()
    kept = []
    inside_pin = False
    depth = 0
    dropped = 0
    for line in lines:
        if re.match(rf'\s*pin\("{re.escape(BROKEN_OUTPUT)}"\)', line):
            inside_pin = True
        if inside_pin and depth == 0 and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            depth = 1
            dropped += 1
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if inside_pin and re.match(r"\s*pin\(", line) and BROKEN_OUTPUT not in line:
            inside_pin = False
        kept.append(line)
    assert dropped, f"no timing group on {BROKEN_OUTPUT}"
    os.unlink(lib)
    with open(lib, "w") as file:
        file.writelines(kept)
    sdc = os.path.join(broken, f"{TOP}_{BROKEN_MODE}.sdc")
    with open(os.path.join(views, f"{TOP}_{BROKEN_MODE}.sdc")) as file:
        text, renamed = re.subn(rf"\{{{re.escape(BROKEN_PORT)}\}}", f"{{{BROKEN_PORT}_x}}", file.read())
    assert renamed, f"no port {BROKEN_PORT} in the {BROKEN_MODE} SDC"
    os.unlink(sdc)
    with open(sdc, "w") as file:
        file.write(text)
    print(f"wrote {broken}: {TOP}.lef without {BROKEN_PIN}, {TOP}_{BROKEN_CORNER}.lib without the "
          f"{dropped} timing groups of {BROKEN_OUTPUT}, {TOP}_{BROKEN_MODE}.sdc with {renamed} references "
          f"to {BROKEN_PORT}_x")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("check", "broken"):
        sys.exit("usage: check_views.py check VIEWS_DIR LAYOUT_DIR\n"
                 "       check_views.py broken VIEWS_DIR BROKEN_DIR")
    if sys.argv[1] == "broken":
        write_broken(sys.argv[2], sys.argv[3])
        sys.exit(0)
    check(sys.argv[2], sys.argv[3])
    print(f"{failures} failures")
    sys.exit(1 if failures else 0)
