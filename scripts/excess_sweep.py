import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from nr_sizes import SIZES  # noqa: E402

BOUND = 200
CASE = re.compile(r"^CASE (\d+) (\d+) (\d+) excess (-?\d+) count (\d+)$")


# The second allocation's tones follow the first's at one tone every second
# cycle, so every command offset up to 2M of the first gives the same run. The
# sweep delay k is counted from there: the second start command comes 2M + k
# cycles after the first. Beyond the window below the second slot's first
# pass X starts after the first slot's pass YFINAL, and no grant is shared.
# The window allows for the idle cycles of pass YFINAL at 576, 648, 972, 1,152
# and 1,296, which take that pass to about 1.3M cycles.
def window(first, second):
    return max(0, 7 * first + 1000 - 2 * second)


def command_offset(first, delay):
    return 2 * first + delay if delay > 0 else 1


def run_chunk(command, path, cases):
    with open(path, "w") as handle:
        for first, second, delay in cases:
            handle.write(f"{first} {second} {command_offset(first, delay)}\n")
    with open(path + ".log", "w") as log:
        result = subprocess.run(shlex.split(command) + [f"+cases={path}"], stdout=log, stderr=subprocess.STDOUT,
                                text=True)
    with open(path + ".log") as log:
        output = log.read()
    found = {}
    for line in output.splitlines():
        match = CASE.match(line)
        if match:
            first, second, offset, excess, _ = (int(field) for field in match.groups())
            delay = offset - 2 * first if offset > 1 else 0
            found[(first, second, delay)] = excess
    passed = "BENCH PASS" in output
    if result.returncode != 0 or not passed or len(found) != len(cases):
        tail = "\n".join(output.splitlines()[-10:])
        raise RuntimeError(f"bench run on {path} failed ({len(found)} of {len(cases)} cases)\n{tail}")
    return found


def run_cases(command, work, cases, jobs, tag):
    # Short chunks keep the workers evenly loaded, since large pairs run
    # several times longer than small ones.
    cases = sorted(set(cases), key=lambda case: -(case[0] + case[1]))
    chunks = [cases[start::jobs * 8] for start in range(jobs * 8)]
    chunks = [chunk for chunk in chunks if chunk]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_chunk, command, os.path.join(work, f"{tag}_{index}.txt"), chunk)
                   for index, chunk in enumerate(chunks)]
        for future in futures:
            results.update(future.result())
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="simulation of engine_pair_tb, without +cases=")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--step", type=int, default=16)
    parser.add_argument("--sizes", type=int, nargs="*", default=SIZES)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # coarse sweep of every ordered pair
    cases = []
    for first in args.sizes:
        for second in args.sizes:
            cases += [(first, second, delay) for delay in range(0, window(first, second) + 1, args.step)]
    results = run_cases(args.command, args.work, cases, args.jobs, "coarse")
    coarse = len(results)

    # Each size alone, as the same size twice with no shared grant. At the end
    # of its window every pair must give the larger of its two sizes' own
    # figures, or the window was too short.
    alone = run_cases(args.command, args.work, [(m, m, window(m, m)) for m in args.sizes], args.jobs, "alone")
    alone = {first: excess for (first, second, delay), excess in alone.items()}
    short = []
    for first in args.sizes:
        for second in args.sizes:
            last = window(first, second) // args.step * args.step
            if results[(first, second, last)] != max(alone[first], alone[second]):
                short.append(f"{first}/{second}")

    # The excess of a pair jumps where one slot's request first misses the
    # other's grant, and falls by a cycle for each cycle of delay after that.
    # Every cycle within a step of a point that may hide the largest excess
    # of its first size is therefore run, except inside a plateau, where both
    # neighbours give the same excess.
    best = {}
    for (first, second, delay), excess in results.items():
        best[first] = max(best.get(first, excess), excess)
    cases = []
    for (first, second, delay), excess in results.items():
        left = results.get((first, second, delay - args.step))
        right = results.get((first, second, delay + args.step))
        if excess < best[first] - args.step or (left == excess and right == excess):
            continue
        top = window(first, second)
        cases += [(first, second, k) for k in range(max(0, delay - args.step + 1), min(top, delay + args.step - 1) + 1)
                  if k != delay]
    results.update(run_cases(args.command, args.work, cases, args.jobs, "fine"))

    # RESULTS
    print(f"excess_sweep: {len(args.sizes) ** 2} ordered pairs, {coarse} coarse cases at a step of "
          f"{args.step} cycles, {len(results)} cases in all")
    over = [m for m in args.sizes if alone[m] > BOUND]
    print(f"alone: {len(over)} of {len(args.sizes)} sizes over {BOUND}")
    print(" ".join(f"{m}:{alone[m]}" for m in args.sizes))
    print(f"{'first':>6} {'second':>6} {'delay':>6} {'offset':>6} {'excess':>7}")
    worst = None
    for first in args.sizes:
        row = max((excess, second, -delay) for (m, second, delay), excess in results.items() if m == first)
        excess, second, delay = row[0], row[1], -row[2]
        print(f"{first:6d} {second:6d} {delay:6d} {command_offset(first, delay):6d} {excess:7d}")
        if worst is None or excess > worst[0]:
            worst = (excess, first, second, delay)
    print(f"largest excess {worst[0]} with {worst[1]} first and {worst[2]} second, second command "
          f"{command_offset(worst[1], worst[3])} cycles after the first (delay {worst[3]})")
    print(f"FIGURE iteration_excess_cycles {worst[0]}")
    failed = False
    if short:
        print(f"FAIL window too short for {len(short)} pairs: {' '.join(short[:10])}")
        failed = True
    if worst[0] > BOUND:
        print(f"FAIL largest excess {worst[0]} is over {BOUND}")
        failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
