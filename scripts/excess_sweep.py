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
PAIR_LIMIT = 1416
EQUAL_LIMITS = {1536: 264, 1500: 1002, 972: 420}
CASE = re.compile(r"^CASE ((?:\d+ ){7}\d+) excess (-?\d+) count (\d+)$")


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


# A case is (first, second, offset, first inner, first outer, second inner,
# second outer, decoder delay), as the bench reads it.
def pair_case(first, second, delay):
    return (first, second, command_offset(first, delay), 4, 1, 4, 1, 0)


def run_chunk(command, path, cases):
    with open(path, "w") as handle:
        for case in cases:
            handle.write(" ".join(str(field) for field in case) + "\n")
    with open(path + ".log", "w") as log:
        result = subprocess.run(shlex.split(command) + [f"+cases={path}"], stdout=log, stderr=subprocess.STDOUT,
                                text=True)
    with open(path + ".log") as log:
        output = log.read()
    found = {}
    for line in output.splitlines():
        match = CASE.match(line)
        if match:
            found[tuple(int(field) for field in match.group(1).split())] = int(match.group(2))
    passed = "BENCH PASS" in output
    if result.returncode != 0 or not passed or len(found) != len(cases):
        tail = "\n".join(output.splitlines()[-10:])
        raise RuntimeError(f"bench run on {path} failed ({len(found)} of {len(cases)} cases)\n{tail}")
    return found


def run_cases(command, work, cases, jobs, tag):
    # Short chunks keep the workers evenly loaded, since large pairs run
    # several times longer than small ones.
    cases = sorted(set(cases), key=lambda case: -(case[0] * case[4] + case[1] * case[6]))
    chunks = [cases[start::jobs * 8] for start in range(jobs * 8)]
    chunks = [chunk for chunk in chunks if chunk]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_chunk, command, os.path.join(work, f"{tag}_{index}.txt"), chunk)
                   for index, chunk in enumerate(chunks)]
        for future in futures:
            results.update(future.result())
    return results


def first_outer_sweep(args):
    def run(cases, tag):
        found = run_cases(args.command, args.work, [pair_case(*case) for case in cases], args.jobs, tag)
        return {(case[0], case[1], case[2] - 2 * case[0] if case[2] > 1 else 0): excess
                for case, excess in found.items()}

    # coarse sweep of every ordered pair
    cases = []
    for first in args.sizes:
        for second in args.sizes:
            cases += [(first, second, delay) for delay in range(0, window(first, second) + 1, args.step)]
    results = run(cases, "coarse")
    coarse = len(results)

    # Each size alone, as the same size twice with no shared grant. At the end
    # of its window every pair must give the larger of its two sizes' own
    # figures, or the window was too short.
    alone = alone_figures(args)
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
    results.update(run(cases, "fine"))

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
    failed = []
    if short:
        failed.append(f"FAIL window too short for {len(short)} pairs: {' '.join(short[:10])}")
    if worst[0] > BOUND:
        failed.append(f"FAIL largest excess {worst[0]} is over {BOUND}")
    if worst[0] > PAIR_LIMIT:
        failed.append(f"FAIL largest excess {worst[0]} is over {PAIR_LIMIT} ({worst[1]} with {worst[2]})")
    return failed


def alone_figures(args):
    found = run_cases(args.command, args.work, [pair_case(m, m, window(m, m)) for m in args.sizes], args.jobs,
                      "alone")
    return {case[0]: excess for case, excess in found.items()}


# Later outer iterations. The decoder delay D sets where each slot's repeated
# pass Y lands against the other slot's passes, so it takes the place of the
# start delay above. Equal pairs run back to back and with the second start
# half an inner iteration later, the second allocation with four inner
# iterations or with one, which leaves the first slot's iterations against a
# slot that only loads, solves once and answers its priors.
def outer_offsets(m):
    return [1, 2 * m + 3 * m // 4]


def delay_top(m):
    return 3 * m // 2 + 300


def outer_sweep(args, alone):
    cases = []
    for m in args.sizes:
        for outer in args.outer:
            for inner in (4, 1):
                for offset in outer_offsets(m):
                    cases += [(m, m, offset, 4, outer, inner, outer, d) for d in range(0, delay_top(m) + 1, args.step)]
    for first in args.sizes:
        for second in args.sizes:
            if first != second:
                top = delay_top(max(first, second))
                cases += [(first, second, 1, 4, 2, 4, 2, d) for d in range(0, top + 1, args.unequal_step)]
    results = run_cases(args.command, args.work, cases, args.jobs, "outer")
    coarse = len(results)

    # refine every equal series near its size's largest figure, as above
    best = {}
    for case, excess in results.items():
        if case[0] == case[1]:
            best[case[0]] = max(best.get(case[0], excess), excess)
    cases = []
    for case, excess in results.items():
        first, second, offset, inner_first, outer_first, inner_second, outer_second, d = case
        if first != second or excess < best[first] - args.step:
            continue
        left = results.get(case[:7] + (d - args.step,))
        right = results.get(case[:7] + (d + args.step,))
        if left == excess and right == excess:
            continue
        cases += [case[:7] + (k,) for k in range(max(0, d - args.step + 1), min(delay_top(first), d + args.step - 1) + 1)
                  if k != d]
    results.update(run_cases(args.command, args.work, cases, args.jobs, "outer_fine"))

    print(f"outer: {coarse} cases at a decoder delay step of {args.step} (equal pairs) and {args.unequal_step} "
          f"(unequal pairs), {len(results)} in all, outer counts {' '.join(str(n) for n in args.outer)}")
    print(f"{'size':>6} {'alone':>6} {'largest':>8} {'outer':>6} {'inner2':>6} {'offset':>6} {'delay':>6}")
    failed = []
    for m in args.sizes:
        excess, case = max((excess, case) for case, excess in results.items() if case[0] == case[1] == m)
        print(f"{m:6d} {alone[m]:6d} {excess:8d} {case[4]:6d} {case[5]:6d} {case[2]:6d} {case[7]:6d}")
        if excess > alone[m]:
            failed.append(f"FAIL equal pair {m}: {excess} over its alone figure {alone[m]} (case {format_case(case)})")
        if m in EQUAL_LIMITS and excess > EQUAL_LIMITS[m]:
            failed.append(f"FAIL equal pair {m}: {excess} over its limit {EQUAL_LIMITS[m]} (case {format_case(case)})")
    excess, case = max((excess, case) for case, excess in results.items())
    print(f"largest excess in later outer iterations {excess}, case {format_case(case)}")
    print(f"FIGURE outer_iteration_excess_cycles {excess}")
    over = sorted(((excess, case) for case, excess in results.items() if excess > PAIR_LIMIT), reverse=True)
    for excess, case in over[:20]:
        failed.append(f"FAIL pair {case[0]}/{case[1]}: {excess} over {PAIR_LIMIT} (case {format_case(case)})")
    if len(over) > 20:
        failed.append(f"FAIL {len(over) - 20} more cases over {PAIR_LIMIT}")
    return failed


def format_case(case):
    return " ".join(str(field) for field in case)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="simulation of engine_pair_tb, without +cases=")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--step", type=int, default=16)
    parser.add_argument("--unequal-step", type=int, default=256, help="decoder delay step of unequal pairs")
    parser.add_argument("--sizes", type=int, nargs="*", default=SIZES)
    parser.add_argument("--outer", type=int, nargs="*", default=[2, 3], help="outer counts of the outer sweep")
    sweeps = parser.add_mutually_exclusive_group()
    sweeps.add_argument("--outer-only", action="store_true", help="later outer iterations alone")
    sweeps.add_argument("--first-only", action="store_true", help="first outer iteration alone")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failed = []
    if not args.outer_only:
        failed += first_outer_sweep(args)
    if not args.first_only:
        failed += outer_sweep(args, alone_figures(args))
    for line in failed:
        print(line)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
