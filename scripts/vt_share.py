import re
import sys

SLVT_LIMIT = 0.28
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    counts = {"L": 0, "R": 0, "SL": 0}
    flops = {"L": 0, "R": 0, "SL": 0}
    text = open(sys.argv[1]).read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", body, re.M):
        master = match.group(1)
        vt = VT.search(master)
        if not vt or PHYSICAL.match(master):
            continue
        counts[vt.group(1)] += 1
        if re.match(r"^(SDF|DFF)", master):
            flops[vt.group(1)] += 1

    total = sum(counts.values())
    share = counts["SL"] / total if total else 0.0
    print(f"vt: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({100 * share:.1f}%); "
          f"flops LVT {flops['L']}, RVT {flops['R']}, SLVT {flops['SL']}")
    if share > SLVT_LIMIT:
        print(f"FAIL SLVT share {100 * share:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
