#!/usr/bin/env python3
"""Split a sign-off power figure into cells, SRAM Liberty power and the added SRAM estimate."""
import csv
import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_split.py SIGNOFF_RUN_DIR SUPPLY_V")
run_dir, supply = sys.argv[1], float(sys.argv[2])
report = json.load(open(os.path.join(run_dir, "report.json")))
figures = report["figures"]
total = figures["power_mw"]
macros = figures["macro_power_mw"]

# Sum the macros' power as their Liberty gives it
liberty_macros = 0.0
count = 0
with open(os.path.join(run_dir, "power", "instances.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["cell"].startswith("fakeram"):
            liberty_macros += float(row["total_w"]) * 1000.0
            count += 1
if count == 0:
    sys.exit(f"{run_dir}: no SRAM in power/instances.tsv")
added = macros - liberty_macros
cells = total - macros

print(f"{report['name']}: {count} SRAMs")
print(f"  total                         {total:7.1f} mW  {total / supply:6.1f} mA")
print(f"  standard cells                {cells:7.1f} mW  {cells / supply:6.1f} mA")
print(f"  SRAMs from their Liberty      {liberty_macros:7.1f} mW  {liberty_macros / supply:6.1f} mA")
print(f"  SRAMs, added estimate         {added:7.1f} mW  {added / supply:6.1f} mA  ({added / count:.2f} mW each)")
print(f"  total without Liberty SRAMs   {total - liberty_macros:7.1f} mW  {(total - liberty_macros) / supply:6.1f} mA")
print(f"  total without any SRAM power  {cells:7.1f} mW  {cells / supply:6.1f} mA")
