#!/usr/bin/env python3
################################################################################
# streams.py : latency and throughput streams, bench copy, summary
################################################################################

import argparse
import os
import random
import re
import shutil
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases
import rfu_model as model
from gen_cases import Case, current_size, footprint_tiles, smooth_picture, workload_picture
from rfu_model import Command

BLOCKS = 48
SPREAD = 12

# Seeds of the streams at other positions, and of the largest footprints
POSITION_SEEDS = [1, 2, 3, 4, 5, 6]
LARGEST_SEEDS  = [1, 2, 3]

# Ratio, picture size, largest footprint (tiles) and the workload case's seed
RATIOS = {
    "1to1": (16384, (192, 128), 15, 808),
    "2to1": (32768, (384, 256), 28, 909),
}


# ==============================================================================
# Streams
# ==============================================================================

def two_unit_picture(width, height, rng):
    """Picture whose tiles all need two units."""
    return smooth_picture(width, height, rng, level=100, texture=5, noise=8)


def largest_block(case, ref, tiles):
    """A block at a 4-aligned position whose footprint has the given tile count."""
    snapshot = case.registers.snapshot(ref)
    width, height = current_size(snapshot)
    rng = case.rng
    for _ in range(20000):
        pos_x = 4 * rng.randint(0, (width - 8) // 4)
        pos_y = 4 * rng.randint(0, (height - 8) // 4)
        org_x, blk_x = gen_cases.split_position(pos_x)
        org_y, blk_y = gen_cases.split_position(pos_y)
        mv_x = rng.randint(-SPREAD * 16, SPREAD * 16)
        mv_y = rng.randint(-SPREAD * 16, SPREAD * 16)
        command = Command(org_x, org_y, blk_x, blk_y, mv_x, mv_y, ref, 0, 0)
        if len(footprint_tiles(snapshot, command)) == tiles:
            case.command(org_x, org_y, blk_x, blk_y, mv_x, mv_y, ref, 0)
            return
    raise RuntimeError("%s: no block with %d tiles" % (case.name, tiles))


# The mixed picture is the workload case's own, so that only the positions
# differ from it.
def stream(name, seed, ratio_name, picture_kind, largest):
    ratio, size, tiles, workload_seed = RATIOS[ratio_name]
    if picture_kind == "two":
        case = Case(name, seed)
        picture = two_unit_picture(size[0], size[1], case.rng)
        allowed = {2}
    else:
        case = Case(name, workload_seed)
        picture = workload_picture(size[0], size[1], case.rng)
        allowed = {1, 2}
    case.rng = random.Random(seed)
    case.add_reference(0, picture, 0x10000, 0x01000, (ratio, ratio), padding=False)
    headers = {header for (ref, tx, ty), (header, _) in case.tiles.items()}
    assert headers <= allowed, (name, headers)
    for _ in range(BLOCKS):
        if largest:
            largest_block(case, 0, tiles)
        else:
            gen_cases.random_block(case, 0, spread=SPREAD, hpel=0, aligned=1.0)
    return case


def all_streams():
    streams = []
    for ratio_name in RATIOS:
        for seed in POSITION_SEEDS:
            streams.append(stream("positions_%s_s%d" % (ratio_name, seed), seed, ratio_name, "mixed", False))
        for kind in ("mixed", "two"):
            for seed in LARGEST_SEEDS:
                streams.append(stream("largest_%s_%s_s%d" % (ratio_name, kind, seed), seed, ratio_name, kind, True))
    return streams


def averages(case):
    """Tiles and read beats (header and tile) per block."""
    tiles = 0
    beats = 0
    for command in case.commands:
        snapshot = case.registers.snapshot(command.ref)
        tiles += len(footprint_tiles(snapshot, command))
        result = model.run_command(case.registers, case.memory, command)
        beats += sum(arlen + 1 for kind, arlen, address in result.bursts)
    return tiles / len(case.commands), beats / len(case.commands)


def write_cases(folder):
    gen_cases.CASES_DIR = folder
    os.makedirs(folder, exist_ok=True)
    lines = []
    cases = all_streams()
    for ratio_name, (ratio, size, tiles, workload_seed) in RATIOS.items():
        cases.append(gen_cases.case_workload("workload_" + ratio_name, workload_seed, ratio, size))
    for case in cases:
        if not case.name.startswith("workload"):
            case.save()
        tiles, beats = averages(case)
        lines.append("%-24s tiles %5.1f beats %5.1f" % (case.name, tiles, beats))
    with open(os.path.join(folder, "streams.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ==============================================================================
# Bench copy
# ==============================================================================

# Each edit replaces exactly one occurrence of its anchor in the body.
BENCH_EDITS = [
    ("localparam int FIRST_BEAT_LATENCY = 48;\n",
     "int FIRST_BEAT_LATENCY = 48;\n"),

    ("    if (output_beat == 16) begin\n",
     "    if (output_beat == 16) begin\n"
     "        $display(\"BLOCK %0d command %0d accepted %0d done %0d in_flight %0d\",\n"
     "                 blocks_total, index, accepted_at[0], core_cycle, accepted_index.size());\n"),

    ("//------------------------------------------------------------------------------\n// Main\n",
     "//------------------------------------------------------------------------------\n"
     "// Stream runs\n"
     "//------------------------------------------------------------------------------\n"
     "string stream_name = \"workload_1to1\";\n"
     "\n"
     "task automatic test_stream();\n"
     "    in_flight_peak = 0;\n"
     "    measure_workload(stream_name, \"cycles_per_block\");\n"
     "    $display(\"stream %s: at most %0d in flight\", stream_name, in_flight_peak);\n"
     "endtask\n"
     "\n"
     "// pred_ready low from the start, then one beat let out at a time, each\n"
     "// followed by 300 cycles in which the unit takes what it can\n"
     "task automatic test_hold();\n"
     "    int released;\n"
     "    pred_release_beats = 0;\n"
     "    in_flight_peak = 0;\n"
     "    start_case(stream_name, 1'b0);\n"
     "    released = 0;\n"
     "    while (accepted_total - case_blocks_before < command_count) begin\n"
     "        repeat (300) @(posedge clk_core);\n"
     "        $display(\"HOLD released %0d accepted %0d in_flight %0d\", released,\n"
     "                 accepted_total - case_blocks_before, accepted_index.size());\n"
     "        pred_release_beats = 1;\n"
     "        wait (pred_release_beats == 0);\n"
     "        released++;\n"
     "    end\n"
     "    pred_release_beats = -1;\n"
     "    finish_case();\n"
     "    $display(\"stream %s: at most %0d in flight with pred_ready held\", stream_name, in_flight_peak);\n"
     "endtask\n"
     "\n"
     "//------------------------------------------------------------------------------\n// Main\n"),

    ("    void'($value$plusargs(\"cases=%s\", case_root));\n",
     "    void'($value$plusargs(\"cases=%s\", case_root));\n"
     "    void'($value$plusargs(\"stream=%s\", stream_name));\n"
     "    void'($value$plusargs(\"latency=%d\", FIRST_BEAT_LATENCY));\n"
     "    $display(\"FIRST_BEAT_LATENCY %0d\", FIRST_BEAT_LATENCY);\n"),

    ("        \"acceptance\":   test_acceptance();\n",
     "        \"acceptance\":   test_acceptance();\n"
     "        \"stream\":       test_stream();\n"
     "        \"hold\":         test_hold();\n"
     "        \"alone\":        run_case_stepped(stream_name);\n"),
]


def write_bench(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    body_path = os.path.join(target, "tukuche_rfu_bench.svh")
    with open(body_path) as handle:
        body = handle.read()
    for anchor, replacement in BENCH_EDITS:
        count = body.count(anchor)
        if count != 1:
            raise SystemExit("bench copy: %r found %d times, not once" % (anchor.strip(), count))
        body = body.replace(anchor, replacement)
    with open(body_path, "w") as handle:
        handle.write(body)


# ==============================================================================
# Summary
# ==============================================================================

def summarize(folder):
    rows = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".log"):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        lines = [line for line in text.splitlines() if not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS":
            raise SystemExit("%s: no BENCH PASS" % name)
        blocks = [tuple(int(value) for value in re.findall(r"\d+", line)[1:])
                  for line in lines if line.startswith("BLOCK ")]
        latencies = [done - accepted for command, accepted, done, flight in blocks]
        window = re.search(r"blocks (\d+) to (\d+) completed in (\d+) cycles", text)
        if window:
            first, last, cycles = (int(value) for value in window.groups())
            measured = blocks[first + 1:last + 1]
            spans = [done - accepted for command, accepted, done, flight in measured]
            peak = re.search(r"at most (\d+) in flight", text).group(1)
            rows.append("%-40s %6.2f cycles/block  latency %4d to %4d, mean %5.1f  in flight at most %s"
                        % (name[:-4], cycles / (last - first), min(spans), max(spans),
                           statistics.mean(spans), peak))
        elif "HOLD " in text:
            held = [int(re.search(r"in_flight (\d+)", line).group(1)) for line in lines if line.startswith("HOLD ")]
            first = held[0]
            rows.append("%-40s in flight with pred_ready held low %d, at most %d while beats are let out one at a time"
                        % (name[:-4], first, max(held)))
        else:
            rows.append("%-40s lone blocks %d, latency %d to %d, mean %.1f"
                        % (name[:-4], len(latencies), min(latencies), max(latencies), statistics.mean(latencies)))
    print("\n".join(rows))


def main():
    parser = argparse.ArgumentParser(description="latency and throughput streams")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the stream cases into a folder")
    cases.add_argument("folder")
    bench = commands.add_parser("bench", help="copy the testbench and add the stream runs")
    bench.add_argument("source")
    bench.add_argument("target")
    summary = commands.add_parser("summary", help="figures of the run logs in a folder")
    summary.add_argument("folder")
    arguments = parser.parse_args()

    if arguments.command == "cases":
        write_cases(arguments.folder)
    elif arguments.command == "bench":
        write_bench(arguments.source, arguments.target)
    else:
        summarize(arguments.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
