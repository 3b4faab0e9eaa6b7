#!/usr/bin/env python3
#==============================================================================
# clock_pin_timing.py : clock pin transition cases in parallel timer sessions
#==============================================================================

# Each case sets the two clock pins to an end of the range of their corner.
# The case "driver" keeps the constraints' BUFx2 driving cell, as signed off.
# The run fails when a session crashes, times out, lacks a figure or did not
# apply its transitions, and when any slack is negative.

import argparse
import concurrent.futures
import os
import subprocess
import sys
import tempfile

CLASSES = ("crossing", "macro", "flop", "port")
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}

# clk_core and clk_cfg ends of the range
CASES = {
    "low-low": ("low", "low"),
    "high-high": ("high", "high"),
    "low-high": ("low", "high"),
    "high-low": ("high", "low"),
    "driver": ("driver", "driver"),
}


def run_session(arguments, case, mode, corner, ends):
    core_end, cfg_end = CASES[case]
    environment = dict(os.environ,
                       CLOCK_PIN_NETLIST=arguments.netlist, CLOCK_PIN_SPEF=arguments.spef,
                       MODE=mode, CORNER=corner, CLOCK_PIN_THREADS="1",
                       CORE_TRANSITION=ends.get(core_end, "driver"),
                       CFG_TRANSITION=ends.get(cfg_end, "driver"))
    log = os.path.join(arguments.work, f"{case}_{mode}_{corner}.log")
    command = arguments.timer.split() + [arguments.script]
    with open(log, "w") as output, tempfile.TemporaryDirectory(prefix="clock_pins_") as liberty:
        environment["CLOCK_PIN_LIBERTY"] = liberty
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.seconds).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return case, mode, corner, status, log


def read_session(case, mode, corner, status, log, ends):
    problems = []
    rows = {}
    failing = []
    slews = {}
    arrivals = {}
    done = False
    with open(log, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SLEW" and len(words) == 4:
                slews[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "ARRIVAL" and len(words) == 3:
                arrivals[words[1]] = float(words[2])
            elif words[0] == "CLASS" and len(words) == 8:
                rows[(words[1], words[2])] = words[3:]
            elif words[0] == "FAIL" and len(words) == 6:
                failing.append(words[1:])
            elif words[0] == "DONE":
                done = True

    name = f"{case} {mode} {corner}"
    if status != 0 or not done:
        problems.append(f"{name}: session ended with status {status} before its last line ({log})")
    for port, end in zip(("clk_core", "clk_cfg"), CASES[case]):
        if port not in slews:
            problems.append(f"{name}: no transition reported at {port}")
        elif end != "driver" and any(abs(value - float(ends[end])) > 0.01 for value in slews[port]):
            problems.append(f"{name}: {port} has {slews[port]} ps, not the {ends[end]} ps asked for")
    for check in CHECKS[corner]:
        for path_class in CLASSES:
            if (check, path_class) not in rows:
                problems.append(f"{name}: no {check} figure for class {path_class}")
            elif rows[(check, path_class)][0] == "none" and path_class != "port":
                problems.append(f"{name}: class {path_class} has no {check} path")
    return rows, failing, slews, arrivals, problems


def main():
    parser = argparse.ArgumentParser(description="Time the final layout at the ends of the clock pin transition range.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--script", default="scripts/clock_pin_timing.tcl")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seconds", type=int, default=2400)
    parser.add_argument("--range", nargs=3, action="append", metavar=("CORNER", "LOW", "HIGH"), required=True,
                        help="transition range in ps at a corner (slow or fast)")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--cases", default=" ".join(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    ranges = {corner: {"low": low, "high": high} for corner, low, high in arguments.range}
    sessions = [(case, mode, corner) for case in arguments.cases.split() for mode in arguments.modes.split()
                for corner in ranges]

    # One thread a session, so the run holds --jobs threads in all
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: run_session(arguments, *session, ranges[session[2]]), sessions))

    problems = []
    failing_endpoints = set()
    lines = [f"{'case':<10} {'mode':<6} {'corner':<7} {'core ps':>7} {'cfg ps':>7} {'check':<6} {'class':<9} "
             f"{'worst ps':>9} {'endpoints':>9} {'failing':>7}  endpoint"]
    failures = []
    for case, mode, corner, status, log in results:
        rows, failing, slews, arrivals, found = read_session(case, mode, corner, status, log, ranges[corner])
        problems += found
        core = slews.get("clk_core", (float("nan"),))[0]
        cfg = slews.get("clk_cfg", (float("nan"),))[0]
        for check in CHECKS[corner]:
            for path_class in CLASSES:
                worst, count, below, endpoint, _ = rows.get((check, path_class), ["none", "0", "0", "-", "-"])
                lines.append(f"{case:<10} {mode:<6} {corner:<7} {core:7.1f} {cfg:7.1f} {check:<6} {path_class:<9} "
                             f"{worst:>9} {count:>9} {below:>7}  {endpoint}")
                if worst not in ("none",) and float(worst) < 0 and int(below) == 0:
                    problems.append(f"{case} {mode} {corner}: {check} {path_class} fails with no endpoint listed")
        for check, path_class, slack, endpoint, start in failing:
            failures.append(f"{case} {mode} {corner} {check} {path_class} {slack} {endpoint} from {start}")
            failing_endpoints.add((check, endpoint))
        lines.append(f"{case:<10} {mode:<6} {corner:<7} mean clock arrival: clk_core "
                     f"{arrivals.get('clk_core', float('nan')):.1f} ps, clk_cfg {arrivals.get('clk_cfg', float('nan')):.1f} ps")

    table = "\n".join(lines)
    print(table)
    with open(os.path.join(arguments.work, "summary.txt"), "w") as summary:
        summary.write(table + "\n")
    with open(os.path.join(arguments.work, "failing.txt"), "w") as listing:
        listing.write("".join(line + "\n" for line in failures))

    if failures:
        print(f"\n{len(failures)} failing paths on {len(failing_endpoints)} endpoints, listed in "
              f"{os.path.join(arguments.work, 'failing.txt')}; the worst:")
        for line in sorted(failures, key=lambda entry: float(entry.split()[5]))[:20]:
            print("  " + line)
    for problem in problems:
        print(f"error: {problem}")

    if problems:
        print("CHECK clock_pin_failing_endpoints none 0 FAIL")
        return 1
    verdict = "FAIL" if failing_endpoints else "PASS"
    print(f"CHECK clock_pin_failing_endpoints {len(failing_endpoints)} 0 {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
