# ============================================================================
# vt_share.py  Threshold-flavour share of the standard cells
# ============================================================================
# Usage: openroad -python -no_splash -exit scripts/vt_share.py DB.odb [LIMIT_PCT]
# Fails when the SLVT share of the placed cells (taps, fill and macros aside)
# exceeds LIMIT_PCT (default 28).

import sys

from openroad import Tech, Design

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("-")]
odb_path = arguments[0]
limit_pct = float(arguments[1]) if len(arguments) > 1 else 28.0

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()

counts = {"SL": 0, "L": 0, "R": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    name = master.getName()
    flavour = name.rsplit("_", 1)[-1]
    if flavour not in counts:
        print(f"FAIL unknown flavour in {name}")
        sys.exit(1)
    counts[flavour] += 1

total = sum(counts.values())
if total == 0:
    print("FAIL no standard cells")
    sys.exit(1)
for flavour, label in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
    print(f"{label:<5} {counts[flavour]:>8} {100.0 * counts[flavour] / total:6.2f} %")
share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= limit_pct else "FAIL"
print(f"vt_share: {verdict} (SLVT {share:.2f} % of {total} cells, limit {limit_pct:g} %)")
sys.exit(0 if verdict == "PASS" else 1)
