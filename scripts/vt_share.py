import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

# the specification's leakage budget
LIMIT_PCT = 32.0
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def fail(reason):
    database.fail("vt_share", reason)


path, block = database.open_block("vt_share", "build/boundary_handler/3_3_detail_place.odb")

# count by threshold voltage
counts = {}
skipped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType().startswith(PHYSICAL):
        skipped += 1
        continue
    match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL|SRAM)", master.getName())
    if match is None:
        fail(f"cell {master.getName()} ({inst.getName()}) has no Vt suffix")
    counts[match.group(1)] = counts.get(match.group(1), 0) + 1

total = sum(counts.values())
if total == 0:
    fail(f"{path} holds no standard cells")
for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
    print(f"vt_share: {name:5} {counts.get(vt, 0):7d} {100 * counts.get(vt, 0) / total:5.1f}%")
print(f"vt_share: {total} standard cells, {skipped} tap and filler cells not counted")

share = 100 * counts.get("SL", 0) / total
verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
print(f"vt_share: {verdict} SLVT {share:.1f}% of standard cells, limit {LIMIT_PCT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
