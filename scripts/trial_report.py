#!/usr/bin/env python3
#==============================================================================
# trial_report.py : timing and wiring of a metal-only trial
#==============================================================================
"""Times the base and the trial layout, each with its own parasitics, in
one timer session for each layout, mode and corner, and writes the report
of the trial: the chosen targets, the nets whose wiring changed, the clock
arrival at every register against the base's, every slack class against the
base's, and the wall time of each step. Fails when a session crashes, times
out or lacks a figure."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import tempfile

CLASSES = ("crossing", "macro", "flop", "port")
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}
CORNERS = ("slow", "fast")
LAYOUTS = ("base", "trial")


def run_session(arguments, layout, mode, corner):
    netlist, spef = getattr(arguments, layout)
    log = os.path.join(arguments.work, f"{layout}_{mode}_{corner}.log")
    environment = dict(os.environ, TIMING_NETLIST=netlist, TIMING_SPEF=spef, MODE=mode, CORNER=corner,
                       TIMING_THREADS="1", TIMING_PINS=arguments.pins)
    with open(log, "w") as output, tempfile.TemporaryDirectory(prefix="trial_timing_") as liberty:
        environment["TIMING_LIBERTY"] = liberty
        try:
            status = subprocess.run(arguments.timer.split() + [arguments.script], stdout=output,
                                    stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.seconds).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return (layout, mode, corner), status, log


def read_session(key, status, log):
    arrivals = {}
    classes = {}
    pins = {}
    done = False
    problems = []
    with open(log, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "ARRIVAL" and len(words) == 5:
                if words[3] != "none":
                    arrivals[words[2]] = (float(words[3]), float(words[4]))
            elif words[0] == "CLASS" and len(words) == 7:
                classes[(words[1], words[2])] = words[3:]
            elif words[0] == "PIN" and len(words) == 4:
                pins[words[1]] = words[2:]
            elif words[0] == "DONE":
                done = True
            elif words[0] in ("ARRIVAL", "CLASS", "PIN"):
                problems.append(f"{' '.join(key)}: unread line '{line.strip()}' in {log}")
    name = " ".join(key)
    if status != 0 or not done:
        problems.append(f"{name}: session ended with status {status} before its last line ({log})")
    if not arrivals:
        problems.append(f"{name}: no clock arrival reported")
    for check in CHECKS[key[2]]:
        for kind in CLASSES:
            if (check, kind) not in classes:
                problems.append(f"{name}: no {check} figure for class {kind}")
    return arrivals, classes, pins, problems


def seconds(path):
    with open(path) as handle:
        return float(handle.read().split()[0])


def arrival_table(results, modes):
    """Clock arrival of every register in the trial against the base's"""
    lines = ["Clock arrival at every register and macro clock pin, trial minus base, in ps:", ""]
    lines.append(f"{'mode':6s} {'corner':6s} {'pins':>6s} {'only_one':>8s} {'late_mean':>9s} {'late_max':>9s} "
                 f"{'early_mean':>10s} {'early_max':>9s} {'over_0.5':>8s} {'over_2':>6s}")
    largest = []
    for mode in modes:
        for corner in CORNERS:
            base = results[("base", mode, corner)][0]
            trial = results[("trial", mode, corner)][0]
            common = sorted(set(base) & set(trial))
            only = len(set(base) ^ set(trial))
            late = [trial[pin][0] - base[pin][0] for pin in common]
            early = [trial[pin][1] - base[pin][1] for pin in common]
            worst = [max(abs(a), abs(b)) for a, b in zip(late, early)]
            lines.append(f"{mode:6s} {corner:6s} {len(common):6d} {only:8d} {sum(late) / len(late):9.2f} "
                         f"{max(late, key=abs):9.2f} {sum(early) / len(early):10.2f} {max(early, key=abs):9.2f} "
                         f"{sum(value > 0.5 for value in worst):8d} {sum(value > 2.0 for value in worst):6d}")
            if mode == modes[0]:
                largest += [(value, corner, pin, late[index], early[index])
                            for index, (value, pin) in enumerate(zip(worst, common))]
    lines += ["", f"The largest changes in {modes[0]} mode (late and early, ps):", ""]
    for value, corner, pin, late, early in sorted(largest, reverse=True)[:12]:
        lines.append(f"  {corner:6s} {pin:64s} {late:8.2f} {early:8.2f}")
    return lines


def slack_table(results, modes):
    lines = ["Slack by class, worst in ps and failing end points, base against trial:", ""]
    lines.append(f"{'mode':6s} {'corner':6s} {'check':6s} {'class':9s} {'ends':>11s} {'base_ps':>9s} "
                 f"{'trial_ps':>9s} {'delta':>7s} {'base_fail':>9s} {'trial_fail':>10s}")
    new_failures = 0
    for mode in modes:
        for corner in CORNERS:
            for check in CHECKS[corner]:
                for kind in CLASSES:
                    base = results[("base", mode, corner)][1][(check, kind)]
                    trial = results[("trial", mode, corner)][1][(check, kind)]
                    ends = trial[1] if trial[1] == base[1] else f"{base[1]}/{trial[1]}"
                    if base[0] == "none" or trial[0] == "none":
                        lines.append(f"{mode:6s} {corner:6s} {check:6s} {kind:9s} {ends:>11s} {base[0]:>9s} "
                                     f"{trial[0]:>9s} {'-':>7s} {base[2]:>9s} {trial[2]:>10s}")
                        continue
                    delta = float(trial[0]) - float(base[0])
                    new_failures += max(0, int(trial[2]) - int(base[2]))
                    lines.append(f"{mode:6s} {corner:6s} {check:6s} {kind:9s} {ends:>11s} {float(base[0]):9.2f} "
                                 f"{float(trial[0]):9.2f} {delta:7.2f} {base[2]:>9s} {trial[2]:>10s}")
    lines += ["", f"End points failing in the trial beyond the base's count: {new_failures}"]
    return lines


def pin_table(results, modes, targets):
    """Slack at the patch's own end points, base against trial"""
    lines = [f"Slack at the end points of the patch in {modes[0]} mode, base against trial, in ps:", ""]
    lines.append(f"{'pin':56s} {'corner':6s} {'check':6s} {'base_ps':>9s} {'trial_ps':>9s} {'delta':>7s}")
    for pin in targets:
        for corner in CORNERS:
            for check in CHECKS[corner]:
                column = 0 if check == "setup" else 1
                base = results[("base", modes[0], corner)][2][pin][column]
                trial = results[("trial", modes[0], corner)][2][pin][column]
                delta = "-" if "none" in (base, trial) else f"{float(trial) - float(base):.2f}"
                lines.append(f"{pin:56s} {corner:6s} {check:6s} {base:>9s} {trial:>9s} {delta:>7s}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", nargs=2, required=True, metavar=("NETLIST", "SPEF"))
    parser.add_argument("--trial", nargs=2, required=True, metavar=("NETLIST", "SPEF"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--targets", required=True, help="the stage's record of its targets")
    parser.add_argument("--wires", required=True, help="report of scripts/trial_wires.py")
    parser.add_argument("--pins", required=True, help="end points of the patch, one a line")
    parser.add_argument("--runtime", nargs=2, action="append", default=[], metavar=("STEP", "FILE"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--script", default="scripts/trial_timing.tcl")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    keys = [(layout, mode, corner) for mode in arguments.modes for corner in CORNERS for layout in LAYOUTS]
    results = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for key, status, log in pool.map(lambda key: run_session(arguments, *key), keys):
            arrivals, classes, pins, found = read_session(key, status, log)
            results[key] = (arrivals, classes, pins)
            problems += found
    with open(arguments.pins) as handle:
        targets = [line.strip() for line in handle if line.strip()]
    for key, (_, _, pins) in results.items():
        for pin in targets:
            if pin not in pins:
                problems.append(f"{' '.join(key)}: no slack reported for {pin}")
    for problem in problems:
        print(f"trial_report: {problem}")
    if problems:
        return 1

    lines = ["Targets chosen by the stage:", ""]
    with open(arguments.targets) as handle:
        lines += [line.rstrip("\n") for line in handle]
    lines += ["", "Wiring against the base:", ""]
    with open(arguments.wires) as handle:
        wires = [line.rstrip("\n") for line in handle if not line.startswith(("base ", "trial "))]
    lines += [line for index, line in enumerate(wires) if index or line][:60]
    lines += [""] + arrival_table(results, arguments.modes)
    lines += [""] + slack_table(results, arguments.modes)
    lines += [""] + pin_table(results, arguments.modes, targets)
    lines += ["", "Wall time of the stage's steps:", ""]
    total = 0.0
    for step, path in arguments.runtime:
        value = seconds(path)
        total += value
        lines.append(f"  {step:24s} {value:8.1f} s")
    lines.append(f"  {'total':24s} {total:8.1f} s")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
