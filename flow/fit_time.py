import argparse
import json
import sys

# fit time at most, by SCAN_LANES, from the plan's table
LIMITS = {1: 1340, 2: 828}

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--lanes", type=int, required=True)
args = parser.parse_args()

if args.lanes not in LIMITS:
    sys.exit(f"fit time: no limit for SCAN_LANES = {args.lanes}")
try:
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    worst = figures["bench_max_fit_cycles"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"fit time: cannot read bench_max_fit_cycles from {args.report}: {error}")

limit = LIMITS[args.lanes]
print(f"fit time {worst:.0f} cycles, at most {limit} with SCAN_LANES = {args.lanes}")
if worst > limit:
    print("fit time FAIL")
    sys.exit(1)
print("fit time PASS")
