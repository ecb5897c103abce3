#!/usr/bin/env python3
# usage: scripts/ir_half.py LIMITS_TOML REPORT_JSON
# The block keeps its static drop within half of the limit, and leaves the other half to the chip.
import json
import sys
import tomllib

limits_path, report_path = sys.argv[1:3]
with open(limits_path, "rb") as limits_file:
    limit = tomllib.load(limits_file)["limits"]["ir_drop_pct"]
try:
    with open(report_path) as report_file:
        report = json.load(report_file)
except (OSError, ValueError) as error:
    print(f"FAIL ir_half: no sign-off report ({error})")
    sys.exit(1)

check = report.get("checks", {}).get("ir")
drops = {}
if check:
    for name, value in check.get("figures", {}).items():
        if name.startswith("ir_drop_pct"):
            drops[name] = value["value"] if isinstance(value, dict) else value
if not drops:
    print(f"FAIL ir_half: {report_path} has no ir_drop_pct figure from the ir check")
    sys.exit(1)

failed = False
for name, value in sorted(drops.items()):
    status = "PASS" if value <= limit / 2 else "FAIL"
    failed |= status == "FAIL"
    print(f"{status} ir_half {name}: {value:.3f}% against {limit / 2:.3f}%")
sys.exit(1 if failed else 0)
