#!/usr/bin/env python3
"""Power parts"""

import csv
import json
import sys
from pathlib import Path

# Read the sign-off power figures and the instance list
folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff_full")
report = json.loads((folder / "report.json").read_text())
figures = report.get("figures", {})
needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
missing = [name for name in needed if name not in figures]
if missing:
    sys.exit(f"power_parts: {folder}/report.json lacks {', '.join(missing)}")
rows = list(csv.DictReader(open(folder / "power" / "instances.tsv"), delimiter="\t"))
if not rows:
    sys.exit(f"power_parts: {folder}/power/instances.tsv is empty")
print(f"power_parts: {len(rows)} instances from {folder}")

# Sum groups of instances in mW
def total(selected, column="total_w"):
    return 1000.0 * sum(float(row[column]) for row in selected)

macros = [row for row in rows if row["cell"].startswith("fakeram")]
cells = [row for row in rows if not row["cell"].startswith("fakeram")]
logic = [row for row in cells if not row["cell"].startswith(("FILLER", "DECAP", "TAPCELL"))]
liberty = total(macros)
stated = figures["macro_power_mw"] - liberty

# Split the macros by kind
kinds = {}
for row in macros:
    kinds.setdefault(row["cell"], []).append(row)

parts = [
    ("Stated macro power", stated, "added to each macro by the sign-off"),
    ("Macro Liberty internal power", total(macros, "internal_w"), f"{len(macros)} macros"),
    ("Macro Liberty switching and leakage", total(macros, "switching_w") + total(macros, "leakage_w"), ""),
    ("Clock network", figures["clock_power_mw"], ""),
    ("Registers", figures["sequential_power_mw"], ""),
    ("Combinational logic", figures["combinational_power_mw"], ""),
]
print(f"{'part':40s} {'mW':>8s}  note")
for name, value, note in parts:
    print(f"{name:40s} {value:8.2f}  {note}")
print(f"{'Total':40s} {figures['power_mw']:8.2f}  standard-cell leakage {total(cells, 'leakage_w'):.2f} mW")
for kind, selected in sorted(kinds.items()):
    internal = total(selected, "internal_w") / len(selected)
    print(f"power_parts: {kind}: {len(selected)} macros, {internal:.3f} mW internal each, {total(selected):.2f} mW Liberty in all")

# Show the shares that the logic changes would act on
groups = [
    ("hold buffers (HB*)", lambda row: row["cell"].startswith("HB")),
    ("flip-flops (DFF*, SDF*)", lambda row: row["cell"].startswith(("DFF", "SDF"))),
    ("clock gates (ICG*)", lambda row: row["cell"].startswith("ICG")),
    ("SLVT cells, fill and decaps aside, leakage only", lambda row: row["cell"].endswith("_SL")),
    ("buffers and inverters (BUF*, INV*)", lambda row: row["cell"].startswith(("BUF", "INV"))),
]
for name, test in groups:
    selected = [row for row in logic if test(row)]
    column = "leakage_w" if "leakage only" in name else "total_w"
    print(f"power_parts: {name}: {len(selected)} cells, {total(selected, column):.2f} mW")
