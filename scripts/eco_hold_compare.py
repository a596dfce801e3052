#!/usr/bin/env python3
"""Expected hold slacks of an ECO round against the sign-off extraction of its result, at fast in every mode."""

import argparse
import concurrent.futures
import os
import subprocess
import sys

TOLERANCE = 0.010
MODES = ["func", "shift", "capture", "bist", "jtag"]


def read_expected(path):
    rows = []
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["endpoint", "role", "cell", "extracted", "expected"]:
        print(f"FAIL: {path} has no header line 'endpoint role cell extracted expected'")
        sys.exit(2)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5:
            print(f"FAIL: {path} line {number} does not have five fields: {line}")
            sys.exit(2)
        endpoint, role, cell, extracted, expected = fields
        rows.append((endpoint, role, cell, float(extracted), float(expected)))
    if not rows:
        print(f"FAIL: {path} lists no endpoint")
        sys.exit(2)
    return rows


def time_mode(mode, args, pins_file):
    log_path = os.path.join(args.out, f"{mode}.log")
    environment = dict(os.environ, COMPARE_MODE=mode, COMPARE_DB=args.db, COMPARE_SPEF_DIR=args.spef_dir,
                       COMPARE_VIEWS=args.views, COMPARE_PINS=pins_file)
    command = ["openroad", "-no_splash", "-threads", str(args.threads), "-exit", "scripts/eco_hold_slacks.tcl"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    slacks, missing, untimed, worst, ports, done = {}, [], [], None, None, False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            if words[0] == "SLACK" and len(words) == 3:
                slacks[words[1]] = float(words[2])
            elif words[0] == "MISSING":
                missing.append(words[1])
            elif words[0] == "UNTIMED":
                untimed.append(words[1])
            elif words[0] in ("WORST", "PORTS") and len(words) == 3:
                value = (float(words[1]), words[2])
                if words[0] == "WORST":
                    worst = value if worst is None or value < worst else worst
                else:
                    ports = value if ports is None or value < ports else ports
            elif words[0] == "DONE":
                done = True
    return mode, status, done, slacks, missing, untimed, worst, ports, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", help="eco_hold_expected.tsv of the round")
    parser.add_argument("db", help="6_final.odb of the round")
    parser.add_argument("spef_dir", help="folder of the extraction, with fast_*.spef")
    parser.add_argument("--out", default="build/eco-hold-compare")
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    rows = read_expected(args.expected)
    os.makedirs(args.out, exist_ok=True)
    pins_file = os.path.join(args.out, "endpoints.txt")
    with open(pins_file, "w") as pins:
        pins.write("\n".join(row[0] for row in rows) + "\n")

    # A comparison that could not be made exits with 2, and expectations that the extraction misses with 1.
    broken = []
    failures = []
    measured = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mode: time_mode(mode, args, pins_file), args.modes))
    for mode, status, done, slacks, missing, untimed, worst, ports, log_path in results:
        if status != 0 or not done or worst is None:
            broken.append(f"{mode}: the timing session did not finish (exit {status}, see {log_path})")
            continue
        for name in missing:
            broken.append(f"{mode}: {name} is not in the database")
        for name, slack in slacks.items():
            measured[name] = min(slack, measured.get(name, slack))
        port_text = f", from ports {ports[0]:+.4f} ns at {ports[1]}" if ports else ""
        print(f"{mode}: worst hold at fast {worst[0]:+.4f} ns at {worst[1]}{port_text}")

    largest = None
    print(f"{'endpoint':70s} {'role':4s} {'extracted':>9s} {'expected':>9s} {'measured':>9s} {'difference':>10s}")
    for endpoint, role, cell, extracted, expected in rows:
        if endpoint not in measured:
            broken.append(f"{endpoint} has no hold check in any mode")
            continue
        difference = measured[endpoint] - expected
        if largest is None or abs(difference) > abs(largest[0]):
            largest = (difference, endpoint)
        flag = "  below" if difference < -TOLERANCE else ""
        print(f"{endpoint:70s} {role:4s} {extracted:+9.4f} {expected:+9.4f} {measured[endpoint]:+9.4f} "
              f"{difference:+10.4f}{flag}")
        if difference < -TOLERANCE:
            failures.append(f"{endpoint} is {-difference * 1000:.1f} ps below its expectation")

    if largest is not None:
        print(f"largest disagreement {largest[0] * 1000:+.1f} ps at {largest[1]} ({len(rows)} endpoints)")
    for failure in broken + failures:
        print(f"FAIL: {failure}")
    if broken:
        print(f"ECO HOLD COMPARE FAIL: {len(broken)} endpoints or modes could not be compared")
        return 2
    if failures:
        print(f"ECO HOLD COMPARE FAIL: {len(failures)} findings")
        return 1
    print(f"ECO HOLD COMPARE PASS: {len(rows)} endpoints within {TOLERANCE * 1000:.0f} ps of their expectation or above it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
