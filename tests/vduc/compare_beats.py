#!/usr/bin/env python3
import argparse
import sys


# Lines are "CYCLE R DATA" for a result beat, "CYCLE D LEVEL" for a det_ready
# change and "CYCLE END" last, written only when the run finishes.
def read_log(path):
    try:
        with open(path) as log:
            lines = [line.rstrip("\n") for line in log if line.strip()]
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    if not lines:
        return None, f"{path} is empty"
    if not lines[-1].endswith(" END"):
        return None, f"{path} has no END line, so its run did not finish"
    if not any(" R " in line for line in lines):
        return None, f"{path} holds no result beat"
    return lines, None


def compare(name, reference_path, test_path):
    reference, problem = read_log(reference_path)
    if problem is None:
        test, problem = read_log(test_path)
    if problem is not None:
        return f"FAIL {name}: {problem}"
    for index, (left, right) in enumerate(zip(reference, test)):
        if left != right:
            return (f"FAIL {name}: line {index + 1} differs, reference '{left}', "
                    f"test '{right}'")
    if len(reference) != len(test):
        return f"FAIL {name}: {len(reference)} lines against {len(test)}"
    beats = sum(" R " in line for line in reference)
    changes = sum(" D " in line for line in reference)
    end = reference[-1].split()[0]
    return (f"PASS {name}: {beats} result beats and {changes} det_ready changes "
            f"in the same cycles, {end} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", action="append", default=[],
                        help="name of each pair, in order")
    parser.add_argument("logs", nargs="+", help="reference and test log, pair by pair")
    args = parser.parse_args()
    if len(args.logs) % 2:
        parser.error("logs come in pairs")
    pairs = list(zip(args.logs[0::2], args.logs[1::2]))
    names = args.name + [test for _, test in pairs[len(args.name):]]

    failed = 0
    for name, (reference, test) in zip(names, pairs):
        line = compare(name, reference, test)
        print(line)
        failed += line.startswith("FAIL")
    print(f"{len(pairs) - failed} of {len(pairs)} beat logs identical")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
