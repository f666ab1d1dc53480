#!/usr/bin/env python3
"""Slack table of a sign-off report, for the run records."""
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: slack_table.py REPORT_JSON")
report = json.load(open(sys.argv[1]))
items = report["checks"]["slack"]["items"]

# Take the worst of register and port paths for each mode, corner and check
worst = {}
for item in items:
    kind, _, rest = item["name"].partition("/")
    check = {"setup": "setup", "output_setup": "setup", "hold": "hold", "output_hold": "hold"}.get(kind)
    if check is None:
        continue
    mode, corner = rest.split("/")
    slack_ns = float(item["text"].split()[0])
    key = (mode, corner, check)
    if key not in worst or slack_ns < worst[key]:
        worst[key] = slack_ns
if not worst:
    sys.exit(f"{sys.argv[1]}: no setup or hold item in the slack check")


def picoseconds(value_ns):
    value = value_ns * 1000.0
    return f"{value:+,.1f}"


print(f".. Written by scripts/slack_table.py from the report of {report['name']}")
print(".. list-table:: Sign-off slack, ps (worst of register and port paths)")
print("   :header-rows: 1")
print()
print("   * - Mode\n     - Corner\n     - Setup\n     - Hold")
modes = sorted({key[0] for key in worst}, key=lambda mode: (mode != "func", mode))
for mode in modes:
    for corner in ("SS", "TT", "FF"):
        if (mode, corner, "setup") not in worst:
            continue
        print(f"   * - {mode}\n     - {corner}\n     - {picoseconds(worst[(mode, corner, 'setup')])}"
              f"\n     - {picoseconds(worst[(mode, corner, 'hold')])}")
