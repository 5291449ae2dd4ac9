#!/usr/bin/env python3
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
GROUPS = {"det": re.compile(r"^det_"), "res": re.compile(r"^res_"), "cfg": re.compile(r"^cfg_(?!clk$|rst_n$)")}
CHECKS = {("max", "setup"): ("input", "setup"), ("min", "hold"): ("input", "hold"),
          ("max", "output setup"): ("output", "setup"), ("min", "output hold"): ("output", "hold")}
# The flat views should time exactly as the sign-off does; the model adds its table interpolation
# and the driver's slew at the block's pin.
TOLERANCE = {"flat": 0.005, "model": 0.020}

failures = 0
HIDDEN = {}  # (corner, port-group key): the flat views' figure where the sign-off's table hides the path


def verdict(ok, message):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {message}")
    if not ok:
        failures += 1


def unquote(word):
    return word.split(":", 1)[1] if ":" in word else word


# SIGN-OFF FIGURES
def read_signoff(path):
    figures = {"ports": {}, "slack": {}, "sinks": {}, "reference": {}, "sdc": [], "registers": {}, "endpoints": {}}
    with open(path) as file:
        rows = [line.rstrip("\n").split("\t") for line in file]
    for row in rows:
        if row[0] == "port":
            figures["ports"][row[1]] = row[2]
        elif row[0] == "sink":
            figures["sinks"][row[2]] = float(row[3])
        elif row[0] == "reference":
            figures["reference"][row[1]] = (row[2], float(row[3]))
        elif row[0] == "sdc":
            figures["sdc"].append(row[1:])
    for row in rows:
        if row[0] != "slack" or (row[1], row[2]) not in CHECKS:
            continue
        direction, check = CHECKS[(row[1], row[2])]
        if direction == "input":
            figures["endpoints"][(check, row[5])] = (float(row[4]), row[6])
        port = row[6] if direction == "input" else row[5]
        name = port.split("[")[0]
        if figures["ports"].get(port) != direction:
            continue
        group = next((key for key, pattern in GROUPS.items() if pattern.match(name)), None)
        if group is None:
            continue
        key = (group, direction, check)
        slack = float(row[4])
        if key not in figures["slack"] or slack < figures["slack"][key][0]:
            figures["slack"][key] = (slack, port)
        register = (row[5] if direction == "input" else row[6]).rsplit("/", 1)[0]
        if f"{register}/CLK" in figures["sinks"]:
            figures["registers"].setdefault(group, set()).add(f"{register}/CLK")
    return figures


# MODEL CONSTRAINTS
def ports_of(words):
    return " ".join(unquote(word) for word in words if word.startswith("ports:"))


def model_sdc(figures, path):
    """The sign-off's functional constraints for the model. Port delays count from the clock's
    edge at the block's pin, so an input is later, and an output's outside delay shorter, by the
    sign-off's clock arrival at its reference register."""
    derate = {"-min": 1.0, "-max": 1.0}
    for row in figures["sdc"]:
        if row[0] == "set_timing_derate" and row[1] in ("-early", "-late") and len(row) == 3:
            derate["-min" if row[1] == "-early" else "-max"] = float(row[2])
    lines = []
    for row in figures["sdc"]:
        command, words = row[0], row[1:]
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            period = words[words.index("-period") + 1]
            lines.append(f"create_clock -name {name} -period {period} [get_ports {{{ports_of(words)}}}]")
        elif command == "set_propagated_clock":
            lines.append(f"set_propagated_clock [get_clocks {{{' '.join(unquote(word) for word in words)}}}]")
        elif command == "set_clock_uncertainty":
            lines.append(f"set_clock_uncertainty {words[0]} {words[1]} [get_clocks {words[2]}]")
        elif command == "set_timing_derate":
            lines.append(f"set_timing_derate {' '.join(words)}")
        elif command == "set_case_analysis":
            lines.append(f"set_case_analysis {words[0]} [get_ports {{{ports_of(words)}}}]")
        elif command == "set_load":
            load = float(words[words.index("-pin_load") + 1]) / 1000.0
            lines.append(f"set_load -pin_load {load:.6f} [get_ports {{{ports_of(words)}}}]")
        elif command == "set_driving_cell":
            options = " ".join(word for word in words if not word.startswith("ports:"))
            lines.append(f"set_driving_cell {options} [get_ports {{{ports_of(words)}}}]")
        elif command in ("set_input_delay", "set_output_delay"):
            clock = unquote(words[words.index("-clock") + 1])
            for extreme in [word for word in words if word in ("-min", "-max")] or ["-min", "-max"]:
                delay = float(words[0])
                if "-reference_pin" in words:
                    # The reference register's arrival takes the late derate for -max and the early
                    # one for -min, as the sign-off times it.
                    pin = unquote(words[words.index("-reference_pin") + 1])
                    reference_pin, arrival = figures["reference"].get(clock, (None, 0.0))
                    if reference_pin != pin:
                        raise ValueError(f"{command} counts from {pin}, the sign-off's reference of {clock} "
                                         f"is {reference_pin}")
                    arrival *= derate[extreme]
                    delay += arrival if command == "set_input_delay" else -arrival
                lines.append(f"{command} {delay:.6f} -clock [get_clocks {clock}] {extreme} -add_delay "
                             f"[get_ports {{{ports_of(words)}}}]")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def model_wrapper(figures, path):
    buses = {}
    for port, direction in figures["ports"].items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, index = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = buses.setdefault(name, {"direction": direction, "indices": []})
        if index is not None:
            entry["indices"].append(index)
    declarations = []
    for name, entry in sorted(buses.items()):
        width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
        declarations.append(f"  {entry['direction']} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(buses))
    with open(path, "w") as file:
        file.write("module vdu_wrapper (" + ", ".join(sorted(buses)) + ");\n" + "\n".join(declarations)
                   + f"\n  vdu u_vdu (\n{connections}\n  );\nendmodule\n")


# VIEWS' FIGURES
def start_session(kind, views, layout, corner, work, extra):
    out = os.path.join(work, f"{kind}_{corner}.tsv")
    if os.path.exists(out):
        os.unlink(out)
    env = dict(os.environ, VIEWS_DIR=views, VIEWS_CORNER=corner, TIMING_KIND=kind, TIMING_OUT=out,
               LAYOUT_DIR=layout, LAYOUT_THREADS="2", **extra)
    log = open(os.path.join(work, f"{kind}_{corner}.log"), "w")
    return subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit",
                             "scripts/views_timing.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)


def read_session(kind, corner, work, process):
    out = os.path.join(work, f"{kind}_{corner}.tsv")
    if process.wait() != 0 or not os.path.exists(out):
        verdict(False, f"{kind} {corner}: the timing session failed, see {os.path.join(work, kind + '_' + corner + '.log')}")
        return None
    found = {"slack": {}, "arrival": {}}
    with open(out) as file:
        for row in (line.rstrip("\n").split("\t") for line in file):
            if row[0] == "slack":
                found["slack"][(row[1], row[2], row[3])] = None if row[4] == "none" else (float(row[4]), row[5])
            elif row[0] == "arrival":
                found["arrival"][row[1]] = None if row[2] == "none" else float(row[2])
    return found


def compare_slacks(kind, corner, signoff, views):
    tolerance = TOLERANCE[kind]
    for key in sorted(signoff["slack"]):
        group, direction, check = key
        reference, port = signoff["slack"][key]
        found = views["slack"].get(key)
        if found is None:
            verdict(False, f"{kind} {corner}: {group} {direction} {check}: no path in the views "
                    f"(sign-off {reference:.3f} ns at {port})")
            continue
        difference = found[0] - reference
        if kind == "model" and (corner, key) in HIDDEN:
            flat = HIDDEN[(corner, key)]
            verdict(abs(found[0] - flat) <= tolerance,
                    f"{kind} {corner}: {group} {direction} {check} slack {found[0]:.3f} ns, flat views {flat:.3f} ns, "
                    f"{found[0] - flat:+.3f} ns (within {tolerance:.3f}), where the sign-off's table hides the port path")
            continue
        # The sign-off's table keeps one worst path for each endpoint. Where a worse internal path
        # ends at the views' worst input endpoint, the port's own path there is not in the table:
        # the views' figure then only has to lie between that internal path and the table's figure.
        hidden = signoff["endpoints"].get((check, found[1])) if direction == "input" else None
        if hidden is not None and abs(difference) > tolerance and \
                signoff["ports"].get(hidden[1].split("/")[0]) is None and \
                hidden[0] <= found[0] + tolerance and found[0] <= reference + tolerance:
            HIDDEN[(corner, key)] = found[0]
            verdict(True, f"{kind} {corner}: {group} {direction} {check} slack {found[0]:.3f} ns at {found[1]}, "
                    f"where the sign-off's table holds only an internal path ({hidden[0]:.3f} ns from {hidden[1]}); "
                    f"its worst {group} {direction} elsewhere {reference:.3f} ns at {port}")
            continue
        verdict(abs(difference) <= tolerance,
                f"{kind} {corner}: {group} {direction} {check} slack {found[0]:.3f} ns, sign-off {reference:.3f} ns, "
                f"{difference:+.3f} ns (within {tolerance:.3f})")
    missing = {key for key in views["slack"] if views["slack"][key] is not None} - set(signoff["slack"])
    verdict(not missing, f"{kind} {corner}: every port group timed in the views has a sign-off figure"
            + (f"; not: {sorted(missing)}" if missing else ""))


def compare_arrivals(corner, signoff, views):
    tolerance = TOLERANCE["flat"]
    for group, pins in sorted(signoff["registers"].items()):
        differences = []
        untimed = []
        for pin in sorted(pins):
            arrival = views["arrival"].get(pin)
            if arrival is None:
                untimed.append(pin)
            else:
                differences.append((arrival - signoff["sinks"][pin], pin))
        verdict(not untimed, f"flat {corner}: clock arrival timed at the {len(pins)} {group} port registers"
                + (f"; untimed: {', '.join(untimed[:4])}" if untimed else ""))
        if differences:
            worst, pin = max(differences, key=lambda item: abs(item[0]))
            verdict(abs(worst) <= tolerance,
                    f"flat {corner}: clock insertion at the {group} port registers within {tolerance:.3f} ns of the "
                    f"sign-off's, largest difference {worst:+.3f} ns at {pin}")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_views_timing.py VIEWS_DIR LAYOUT_DIR SIGNOFF_DIR WORK_DIR")
    views, layout, signoff_dir, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    report = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(report):
        verdict(False, f"no sign-off report {report}: run the sign-off of this layout first")
        sys.exit(1)
    with open(report) as file:
        inputs = json.load(file).get("inputs", {})
    # The ECO's run also lists the base's DEF, under its own path.
    path = os.path.relpath(os.path.join(layout, "final.def"))
    with open(path, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    verdict(inputs.get(path) == digest, f"the sign-off in {signoff_dir} timed this layout's {path}")
    if inputs.get(path) != digest:
        sys.exit(1)
    # Six sessions side by side, two threads each.
    figures = {}
    sessions = {}
    for corner in os.environ.get("VIEWS_TIMING_CORNERS", " ".join(CORNERS)).split():
        folders = [name for name in sorted(os.listdir(os.path.join(signoff_dir, "timing", "func")))
                   if name.startswith(f"{corner}_")]
        if len(folders) != 1:
            verdict(False, f"{corner}: no single sign-off timing folder ({folders})")
            continue
        signoff = read_signoff(os.path.join(signoff_dir, "timing", "func", folders[0], "sta.tsv"))
        figures[corner] = signoff
        verdict(len(signoff["slack"]) == 12, f"{corner}: sign-off gives {len(signoff['slack'])} port-group "
                f"figures of 12 (det, res and cfg ports; input and output; setup and hold)")
        pins = os.path.join(work, f"pins_{corner}.txt")
        with open(pins, "w") as file:
            file.write("\n".join(sorted(set().union(*signoff["registers"].values()))) + "\n")
        wrapper = os.path.join(work, "wrapper.v")
        sdc = os.path.join(work, f"model_{corner}.sdc")
        model_wrapper(signoff, wrapper)
        model_sdc(signoff, sdc)
        sessions[("flat", corner)] = start_session("flat", views, layout, corner, work, {"PIN_LIST": pins})
        sessions[("model", corner)] = start_session("model", views, layout, corner, work,
                                                    {"MODEL_WRAPPER": wrapper, "MODEL_SDC": sdc})
    for (kind, corner), process in sessions.items():
        found = read_session(kind, corner, work, process)
        if found:
            compare_slacks(kind, corner, figures[corner], found)
            if kind == "flat":
                compare_arrivals(corner, figures[corner], found)
    print(f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
