import argparse
import json
import os
import sys

# The clock tree step reports before its repair hook, so the hook's own
# figures (4_2_cts_repair) stand for that stage. The timing ECO's second
# session (5_2_eco_both) times both corners together with hold at the data
# ports, which the flow's own constraints leave out, so the final report
# (6_report) counts with the worse of its figures and the ECO's.
STAGES = ["2_1_floorplan", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_2_cts_repair",
          "5_1_grt", "5_2_route", "5_2_eco_slow", "5_2_eco_both", "6_report"]


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    figures = {}
    reached = None
    newest = 0.0
    for stage in STAGES:
        path = os.path.join(args.logs, f"{stage}.json")
        # a stage older than the one before it is left from an earlier run
        if not os.path.exists(path) or os.path.getmtime(path) < newest:
            continue
        newest = os.path.getmtime(path)
        metrics = json.load(open(path))
        after_eco = stage == "6_report" and reached == "5_2_eco_both"
        reached = stage
        for key, value in metrics.items():
            if key.endswith("__timing__setup__ws"):
                figures["setup_slack"] = min(value, figures["setup_slack"]) if after_eco else value
            elif key.endswith("__timing__hold__ws") and stage >= "4":
                figures["hold_slack"] = min(value, figures["hold_slack"]) if after_eco else value
            elif key in ("detailedroute__route__drc_errors", "eco__route__drc_errors"):
                figures["drc"] = value
            elif key == "eco__route__wiring_faults":
                figures["unrouted"] = value

    # the router's report, where the metrics lack the count
    drc_report = os.path.join(args.reports, "5_route_drc.rpt")
    if "drc" not in figures and os.path.exists(drc_report) and reached in ("5_2_route", "5_2_eco_slow", "5_2_eco_both"):
        figures["drc"] = open(drc_report).read().count("violation type")

    if reached is None:
        print(f"{args.name}: no flow stage has run")
        sys.exit(0 if f"{args.name}_flow" in pending_keys(args.pending) else 1)

    listed = pending_keys(args.pending)
    misses = []
    if figures.get("setup_slack", 0) < 0:
        misses.append(("setup_slack", f"setup WNS {figures['setup_slack']:.1f} ps"))
    if figures.get("hold_slack", 0) < 0:
        misses.append(("hold_slack", f"hold WNS {figures['hold_slack']:.1f} ps"))
    if figures.get("drc", 0) > 0:
        misses.append(("drc", f"{figures['drc']} router DRC violations"))
    if figures.get("unrouted", 0) > 0:
        misses.append(("unrouted", f"{figures['unrouted']} wiring faults (opens by metal)"))

    print(f"{args.name}: last stage {reached}, " + ", ".join(f"{key} {value}" for key, value in figures.items()))
    failed = False
    for key, text in misses:
        if f"{args.name}_{key}" in listed:
            print(f"listed miss: {args.name}_{key} ({text})")
        else:
            print(f"FAIL {args.name}_{key}: {text}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
