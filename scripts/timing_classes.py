#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
CORNER_TITLES = {"slow": "slow", "typ": "typical", "fast": "fast"}
CHECKS = {
    "max": ("setup", "recovery", "output setup"),
    "min": ("hold", "removal", "output hold"),
}

# Flow and sign-off may differ by this many endpoints (side, check, pin) in a
# mode and corner before the comparison is refused.
HANDFUL = 10

# CLASSES

CROSSINGS = "clock-domain crossings"
PORTS = "ports"
RESET = "reset recovery / removal"
OTHERS = "others"

# by endpoint pin, first match wins
ENDPOINT_CLASSES = [
    # The capture registers' scan inputs are scan stitches, so only the D
    # pins behind A_DOUT count as the read.
    ("SRAM read", r"u_channel_store\.g_macro\[\d+\]\.capture\[\d+\]\$[^/]*/D$"),
    ("SRAM inputs", r"u_channel_store\.g_macro\[\d+\]\.u_sram\.u_macro/A_"),
    ("lane datapath", r"g_lane\[\d+\]\."),
    ("fold selector and egress", r"u_(fold_selector|egress)\."),
    ("header queue", r"u_header_queue\."),
]
ENDPOINT_CLASSES = [(name, re.compile(pattern)) for name, pattern in ENDPOINT_CLASSES]

CLASS_ORDER = [name for name, _ in ENDPOINT_CLASSES] + [PORTS, CROSSINGS, RESET, OTHERS]

# correlation rows: side, label, check
CORRELATION_ROWS = [
    ("max", "setup, registers", "setup"),
    ("max", "setup, outputs", "output setup"),
    ("max", "recovery", "recovery"),
    ("min", "hold, registers", "hold"),
    ("min", "hold, outputs", "output hold"),
    ("min", "removal", "removal"),
]


class InputError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0]


def classify(check, is_port, endpoint, startpoint, clocks, ports):
    if check in ("recovery", "removal"):
        return RESET
    if is_port or startpoint in ports:
        return PORTS

    # Macros and clock gates have no sink row, so a path into or out of one
    # is never a crossing and goes by its endpoint.
    start_clock = clocks.get(instance(startpoint))
    end_clock = clocks.get(instance(endpoint))
    if start_clock and end_clock and start_clock != end_clock:
        return CROSSINGS

    for name, pattern in ENDPOINT_CLASSES:
        if pattern.match(endpoint):
            return name
    return OTHERS


# READING

def read_lines(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line:
                yield number, line.split("\t")


def parse_slack(path, number, fields):
    where = f"{path}:{number}"
    if len(fields) < 7 or fields[0] != "slack":
        raise InputError(f"{where}: not a slack row: {fields!r}")
    side, check, is_port, slack, endpoint, startpoint = fields[1:7]
    if side not in CHECKS or check not in CHECKS[side]:
        raise InputError(f"{where}: unknown side or check {side!r} {check!r}")
    if is_port not in ("0", "1"):
        raise InputError(f"{where}: is_port is {is_port!r}")
    try:
        value = float(slack)
    except ValueError:
        raise InputError(f"{where}: slack is {slack!r}") from None
    if not endpoint or not startpoint:
        raise InputError(f"{where}: empty endpoint or startpoint")
    return side, check, is_port == "1", value, endpoint, startpoint


def read_signoff(directory, mode, corner):
    path = directory / "timing" / mode / CORNERS[corner] / "sta.tsv"
    paths, clocks, ports = [], {}, set()
    for number, fields in read_lines(path):
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: slack row of {len(fields)} columns")
            paths.append(parse_slack(path, number, fields))
        elif kind == "sink":
            if len(fields) != 4 or not fields[2].endswith("/CLK"):
                raise InputError(f"{path}:{number}: bad sink row {fields!r}")
            clocks[instance(fields[2])] = fields[1]
        elif kind == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                raise InputError(f"{path}:{number}: bad port row {fields!r}")
            ports.add(fields[1])
    if not paths or not clocks or not ports:
        raise InputError(f"{path}: no slack, sink or port rows")
    return paths, clocks, ports


def read_flow(directory, mode):
    path = directory / f"detail_route_{mode}.tsv"
    paths = {corner: [] for corner in CORNERS}
    for number, fields in read_lines(path):
        if len(fields) != 8:
            raise InputError(f"{path}:{number}: {len(fields)} columns, 8 expected")
        corner = fields[7]
        if corner not in CORNERS:
            raise InputError(f"{path}:{number}: unknown corner {corner!r}")
        paths[corner].append(parse_slack(path, number, fields[:7]))
    for corner, rows in paths.items():
        if not rows:
            raise InputError(f"{path}: no rows for corner {corner}")
    return paths


# WORST PATHS

def worst_by_class(paths, clocks, ports):
    """(side, class) -> worst path, and (side, check) -> worst path."""
    by_class, by_check = {}, {}
    for path in paths:
        side, check, is_port, slack, endpoint, startpoint = path
        name = classify(check, is_port, endpoint, startpoint, clocks, ports)
        for table, key in ((by_class, (side, name)), (by_check, (side, check))):
            if key not in table or slack < table[key][3]:
                table[key] = path
    return by_class, by_check


def endpoint_keys(paths):
    return {(side, check, endpoint) for side, check, _, _, endpoint, _ in paths}


def load(signoff_dir, layout_dir):
    """(mode, corner) -> {"signoff": ..., "flow": ...} of worst tables."""
    results = {}
    for mode in MODES:
        flow_paths = read_flow(layout_dir, mode)
        for corner in CORNERS:
            signoff_paths, clocks, ports = read_signoff(signoff_dir, mode, corner)

            only_one_side = endpoint_keys(signoff_paths) ^ endpoint_keys(flow_paths[corner])
            if len(only_one_side) > HANDFUL:
                raise InputError(
                    f"{mode} {corner}: {len(only_one_side)} endpoints timed by only one "
                    f"of flow and sign-off (at most {HANDFUL})")
            if only_one_side:
                print(f"{mode} {corner}: {len(only_one_side)} endpoints timed by only one side",
                      file=sys.stderr)

            # Clocks and ports are the layout's, so the sign-off's rows serve both.
            signoff = worst_by_class(signoff_paths, clocks, ports)
            flow = worst_by_class(flow_paths[corner], clocks, ports)
            for name in CLASS_ORDER:
                for side in CHECKS:
                    if ((side, name) in signoff[0]) != ((side, name) in flow[0]):
                        raise InputError(
                            f"{mode} {corner}: class {name!r} ({side}) empty on one side only")
            results[mode, corner] = {"signoff": signoff, "flow": flow}
    return results


# TABLES

def ns(value):
    return f"{value:+.3f}"


def simple_table(header, rows):
    """Rows are lists of cells, a cell a list of lines; the first cell of every
    row must have text on its first line."""
    columns = len(header)
    widths = [0] * columns
    for row in [header] + rows:
        for column, cell in enumerate(row):
            widths[column] = max([widths[column]] + [len(line) for line in cell])
    border = "  ".join("=" * width for width in widths)

    def lines(row):
        height = max(len(cell) for cell in row)
        for index in range(height):
            cells = [cell[index] if index < len(cell) else "" for cell in row]
            yield "  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip()

    out = [border, *lines(header), border]
    for row in rows:
        out.extend(lines(row))
    out.append(border)
    return "\n".join(out)


def figure(worst, key):
    return worst[key][3] if key in worst else None


def compare(flow, signoff):
    """Flow, sign-off and difference cells of one figure."""
    if flow is None:
        return ["not timed"], ["not timed"], [""]
    difference = flow - signoff
    return [ns(flow)], [ns(signoff)], [ns(difference) if abs(difference) >= 0.0005 else "0.000"]


def classes_table(results, mode):
    header = [["class"], ["setup", "flow"], ["setup", "sign-off"], ["setup", "difference"],
              ["hold", "flow"], ["hold", "sign-off"], ["hold", "difference"]]
    rows = []
    for name in CLASS_ORDER:
        row = [[name]]
        for side, corner in (("max", "slow"), ("min", "fast")):
            tables = results[mode, corner]
            row.extend(compare(figure(tables["flow"][0], (side, name)),
                               figure(tables["signoff"][0], (side, name))))
        rows.append(row)
    return simple_table(header, rows)


def pin_name(pin):
    """Register pins lose the mapped cell's suffix: a$_DFF_P_/D becomes a/D."""
    return re.sub(r"\$[^/]*", "", pin)


def path_cell(path):
    if path is None:
        return ["none"]
    _, _, _, _, endpoint, startpoint = path
    start = pin_name(startpoint)
    start = re.sub(r"/(Q|CLK)$", "", start)
    return [f"``{pin_name(endpoint)}``", f"(from ``{start}``)"]


def endpoints_table(results, mode):
    header = [["class"], ["setup at slow, endpoint"], ["hold at fast, endpoint"]]
    rows = []
    for name in CLASS_ORDER:
        setup = results[mode, "slow"]["signoff"][0].get(("max", name))
        hold = results[mode, "fast"]["signoff"][0].get(("min", name))
        rows.append([[name], path_cell(setup), path_cell(hold)])
    return simple_table(header, rows)


def correlation_table(results, mode):
    header = [["check"]]
    for corner in CORNERS:
        title = CORNER_TITLES[corner]
        header += [[title, "flow"], [title, "sign-off"], [title, "difference"]]
    rows = []
    for side, label, check in CORRELATION_ROWS:
        row = [[label]]
        for corner in CORNERS:
            tables = results[mode, corner]
            flow = figure(tables["flow"][1], (side, check))
            signoff = figure(tables["signoff"][1], (side, check))
            if (flow is None) != (signoff is None):
                raise InputError(f"{mode} {corner}: {label} timed on one side only")
            row.extend(compare(flow, signoff))
        rows.append(row)
    return simple_table(header, rows)


def main():
    parser = argparse.ArgumentParser(
        description="Worst slack by path class, flow against sign-off, as reStructuredText")
    parser.add_argument("signoff_dir", type=Path, help="the sign-off's output folder")
    parser.add_argument("layout_dir", type=Path, help="the flow's layout folder")
    parser.add_argument("--table", choices=("classes", "endpoints", "correlation"),
                        help="print one table only")
    args = parser.parse_args()

    try:
        results = load(args.signoff_dir, args.layout_dir)
        tables = []
        if args.table in (None, "classes"):
            for mode in MODES:
                tables.append((f"worst slack by class, {mode}",
                               classes_table(results, mode)))
        if args.table in (None, "endpoints"):
            tables.append(("worst endpoints, func", endpoints_table(results, "func")))
        if args.table in (None, "correlation"):
            tables.append(("flow against sign-off, func",
                           correlation_table(results, "func")))
    except InputError as error:
        sys.exit(f"timing_classes: {error}")

    print("\n\n".join(f".. {title}\n\n{table}" for title, table in tables))


if __name__ == "__main__":
    main()
