#!/usr/bin/env python3
# Breakdown of the beats and rows lost in the workload run's worst windows, from queue traces

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LANES = 4
WINDOW = 1000
WINDOW_LINE = re.compile(r"(.*), tile (\d+): fewest beats taken (\d+) \(window at clk cycle (\d+).*"
                         r"fewest gathered rows sent (\d+) \(window at clk cycle (\d+)")


def build(bench_dir, out):
    command_file = os.path.join(bench_dir, "build.log.cmd")
    if not os.path.exists(command_file):
        sys.exit(f"throughput_losses: no {command_file}, run make bench first")
    words = shlex.split(open(command_file).read())
    mdir = words.index("--Mdir")
    obj = os.path.abspath(os.path.join(out, "obj"))
    os.makedirs(obj, exist_ok=True)
    words[mdir + 1] = obj
    words.insert(mdir, "-DTHROUGHPUT_TRACE")
    subprocess.run(" ".join(shlex.quote(w) if w not in ("&&", "cd") else w for w in words), shell=True,
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", "8", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
                   check=True, stdout=subprocess.DEVNULL)
    return os.path.join(obj, "bench")


def simulate(bench, out, seed):
    folder = os.path.join(out, f"seed{seed}")
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run([bench, "+test=workload", f"+seed={seed}", "+trace", "+period_ns=1.0"], cwd=folder,
                            capture_output=True, text=True, timeout=600)
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if "BENCH PASS" not in result.stdout:
        raise RuntimeError(f"workload run with seed {seed} did not pass, see {folder}/run.log")
    return folder


# Columns: cycle, beat taken, kind, queue of each lane, beat FIFO of each lane, match FIFO of each
# lane, rows sent (lane 3 first)
def read_trace(folder):
    trace = {}
    with open(os.path.join(folder, "trace.txt")) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 16:
                raise RuntimeError(f"{folder}/trace.txt: unreadable line {line!r}")
            values = [int(x) for x in fields[:15]]
            sent = [fields[15][LANES - 1 - lane] == "1" for lane in range(LANES)]
            trace[values[0]] = (values[1], values[2], values[3:7], values[7:11], values[11:15], sent)
    return trace


def lane_idle(trace, start):
    # per lane: dry (holds nothing), after dry (holds its next row, none sent yet), other
    dry = [0] * LANES
    after = [0] * LANES
    other = [0] * LANES
    longest_after = 0
    for lane in range(LANES):
        was_dry = False
        run = 0
        for cycle in range(start, start + WINDOW):
            _, _, queue, fifo, match, sent = trace[cycle]
            if sent[lane]:
                was_dry = False
                run = 0
                continue
            if queue[lane] == 0 and fifo[lane] == 0 and match[lane] == 0:
                dry[lane] += 1
                was_dry = True
            elif was_dry:
                after[lane] += 1
                run += 1
                longest_after = max(longest_after, run)
            else:
                other[lane] += 1
    return dry, after, other, longest_after


def tile_starts(trace):
    starts = []
    after_b = False
    for cycle in sorted(trace):
        taken, kind = trace[cycle][0], trace[cycle][1]
        if taken and kind == 1:
            after_b = True
        elif taken and kind == 0 and after_b:
            starts.append(cycle)
            after_b = False
    return starts


def analyse(folder):
    trace = read_trace(folder)
    rows = []
    for line in open(os.path.join(folder, "run.log")):
        match = WINDOW_LINE.match(line)
        if not match:
            continue
        stream, tile = match.group(1), int(match.group(2))
        beats, beat_start, gathered, row_start = (int(match.group(i)) for i in (3, 4, 5, 6))
        refused = sum(1 for c in range(beat_start, beat_start + WINDOW) if not trace[c][0])
        dry, after, other, longest_after = lane_idle(trace, row_start)
        rows.append(dict(stream=stream, tile=tile, beats=beats, refused=refused, gathered=gathered, dry=dry,
                         after=after, other=other, longest_after=longest_after))
    restart = []
    for start in tile_starts(trace):
        for lane in range(LANES):
            run = 0
            while not trace[start + run][5][lane] and run < 200:
                run += 1
            restart.append(run)
    if not rows or not restart:
        raise RuntimeError(f"{folder}: no windows or tile starts found")
    return rows, restart


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=16)
    args = parser.parse_args()
    bench = build(args.bench_dir, args.out)
    with ThreadPoolExecutor(8) as pool:
        folders = list(pool.map(lambda s: simulate(bench, args.out, s), range(1, args.seeds + 1)))
    windows = []
    restarts = []
    for folder in folders:
        found, restart = analyse(folder)
        windows.extend(found)
        restarts.extend(restart)

    # worst windows that lost rows or beats, with the loss of each lane
    print(f"{'stream, tile':58s} beats refused  rows  dry              after dry        held")
    for w in windows:
        if w["gathered"] < 3990 or w["beats"] < 990:
            print(f"{w['stream'][:52] + ', ' + str(w['tile']):58s} {w['beats']:5d} {w['refused']:7d} "
                  f"{w['gathered']:5d}  {str(w['dry']):16s} {str(w['after']):16s} {w['other']}")
    restarting = [r for r in restarts if r < 200]
    print(f"restart at a tile's first A beat: {min(restarting)} to {max(restarting)} cycles a lane "
          f"({len(restarting)} lane starts)")
    print(f"idle with beats held, other than after running dry: at most {max(max(w['other']) for w in windows)} "
          f"cycles a lane in a worst window")
    print(f"longest wait for the first row after running dry: {max(w['longest_after'] for w in windows)} cycles")
    print(f"dry: at most {max(w['dry'][2] for w in windows)} cycles in lane 2 and {max(w['dry'][3] for w in windows)} "
          f"in lane 3 in a worst window")
    print(f"refused: at most {max(w['refused'] for w in windows)} cycles in a worst window")


if __name__ == "__main__":
    main()
