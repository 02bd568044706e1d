#!/usr/bin/env python3
# Search for streams within the throughput condition that give the fewest beats or gathered rows in a window

import argparse
import json
import os
import random
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LENGTHS = [1, 2, 4, 8, 16, 32]
TILE_BEATS_HIDING_FILL = 512


def tile_beats(tile):
    return sum(rows * length for rows, length in tile)


def spec_of(tiles):
    return "/".join(",".join(f"{rows}x{length}" for rows, length in tile) for tile in tiles)


def parse(spec):
    return [[tuple(int(x) for x in run.split("x")) for run in tile.split(",")] for tile in spec.split("/")]


# Runs of rows in groups of four, lengths drawn from LENGTHS, merged where two runs share a length
def random_tile(rng, low, high):
    runs = []
    target = rng.randint(low, high)
    while tile_beats(runs) < target:
        length = rng.choice(LENGTHS)
        if length <= 2:
            rows = 4 * rng.randint(1, 100)
        elif length <= 8:
            rows = 4 * rng.randint(1, 12)
        else:
            rows = 4 * rng.randint(1, 4)
        if runs and runs[-1][1] == length:
            runs[-1] = (runs[-1][0] + rows, length)
        else:
            runs.append((rows, length))
    return runs


def random_stream(rng):
    count = rng.choice([1, 1, 2, 2, 3])
    tiles = []
    for n in range(count):
        if n < count - 1 and rng.random() < 0.5:
            tiles.append(random_tile(rng, TILE_BEATS_HIDING_FILL, 1200))
        else:
            tiles.append(random_tile(rng, 1200, 2600))
    return spec_of(tiles)


# Every tile but the last keeps enough beats to hide the next fill, and the last has room for windows
def legal(tiles):
    for tile in tiles[:-1]:
        while tile_beats(tile) < TILE_BEATS_HIDING_FILL:
            tile.append((40, 8))
    if max(tile_beats(tile) for tile in tiles) < 1300:
        tiles[-1].append((4 * ((1300 - tile_beats(tiles[-1])) // 4 + 1), 1))
    return tiles


def mutate(rng, spec):
    tiles = parse(spec)
    for _ in range(rng.randint(1, 3)):
        t = rng.randrange(len(tiles))
        tile = tiles[t]
        i = rng.randrange(len(tile))
        rows, length = tile[i]
        change = rng.randrange(6)
        if change == 0:
            tile[i] = (max(4, rows + 4 * rng.randint(-8, 8)), length)
        elif change == 1:
            tile[i] = (rows, rng.choice(LENGTHS))
        elif change == 2:
            tile.insert(i, (4 * rng.randint(1, 8), rng.choice(LENGTHS)))
        elif change == 3 and len(tile) > 1:
            tile.pop(i)
        elif change == 4 and len(tiles) < 4:
            tiles.insert(t, [(4 * rng.randint(128, 300), 1)])
        elif change == 5 and t < len(tiles) - 1:
            tiles.pop(t)
    return spec_of(legal(tiles))


def run(bench, out, job):
    name, spec, seed = job
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run([bench, "+test=workload", f"+seed={seed}", f"+tiles={spec}", "+period_ns=1.0"],
                            cwd=folder, capture_output=True, text=True, timeout=600)
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    figures = {}
    for line in result.stdout.splitlines():
        if line.startswith("FIGURE "):
            _, key, value = line.split()
            figures[key] = float(value)
    if "BENCH PASS" not in result.stdout or len(figures) != 2:
        raise RuntimeError(f"bench run {name} ({spec}, seed {seed}) did not pass, see {folder}/run.log")
    return {"name": name, "spec": spec, "seed": seed,
            "beats": figures["beats_per_kcycle"], "rows": figures["rows_per_kcycle"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=800)
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--jobs", type=int, default=12)
    args = parser.parse_args()
    args.bench = os.path.abspath(args.bench)
    if not os.access(args.bench, os.X_OK):
        sys.exit(f"throughput_search: no bench at {args.bench}, run make bench first")
    rng = random.Random(args.seed)
    results = []

    with ThreadPoolExecutor(args.jobs) as pool:
        def batch(jobs):
            found = list(pool.map(lambda job: run(args.bench, args.out, job), jobs))
            results.extend(found)
            return found

        # random streams
        batch([(f"random{i}", random_stream(rng), 1 + i % 5) for i in range(args.random)])

        # climb from the worst six, once for beats and once for rows
        for key in ("beats", "rows"):
            best = sorted(results, key=lambda r: r[key])[:6]
            for round_index in range(args.rounds):
                jobs = [(f"{key}{round_index}_{i}", mutate(rng, rng.choice(best)["spec"]), rng.randint(1, 5))
                        for i in range(2 * args.jobs)]
                best = sorted(best + batch(jobs), key=lambda r: r[key])[:6]
            print(f"fewest {key}: {best[0][key]:.0f} ({best[0]['spec']}, seed {best[0]['seed']})")

    with open(os.path.join(args.out, "results.jsonl"), "w") as file:
        for r in results:
            file.write(json.dumps(r) + "\n")
    print(f"throughput_search: {len(results)} streams, fewest beats {min(r['beats'] for r in results):.0f}, "
          f"fewest rows {min(r['rows'] for r in results):.0f}")


if __name__ == "__main__":
    main()
