import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

# the specification's starting utilization and its ceiling after placement
START_PCT = 48.0
START_TOLERANCE = 1.0
LIMIT_PCT = 60.0
TAPS = "CORE_WELLTAP"
FILLERS = ("CORE_SPACER", "ENDCAP")


def fail(reason):
    database.fail("utilization", reason)


path, block = database.open_block("utilization", "build/boundary_handler/3_3_detail_place.odb")
per_micron = block.getDbUnitsPerMicron()


def area(width, height):
    return (width / per_micron) * (height / per_micron)


# area by kind
cells = srams = taps = fillers = 0.0
count = placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    size = area(master.getWidth(), master.getHeight())
    kind = master.getType()
    if master.isBlock():
        srams += size
    elif kind == TAPS:
        taps += size
    elif kind.startswith(FILLERS):
        fillers += size
    else:
        cells += size
        count += 1
        placed += inst.isPlaced()

core = block.getCoreArea()
core_area = area(core.dx(), core.dy())
if core_area == 0 or count == 0:
    fail(f"{path} has no core area or no standard cells")
utilization = 100 * (cells + srams) / core_area

print(f"utilization: core {core.dx() / per_micron:.2f} x {core.dy() / per_micron:.2f} um, {core_area:.0f} um2")
print(f"utilization: {count} standard cells {cells:.0f} um2, SRAM {srams:.0f} um2")
print(f"utilization: not counted, taps {taps:.0f} um2 ({100 * taps / core_area:.1f} points), "
      f"fillers and decaps {fillers:.0f} um2")

# A database whose cells are not yet placed is the floorplan, which is held to the starting
# figure. Every later database is held to the ceiling.
if placed == 0:
    passed = abs(utilization - START_PCT) <= START_TOLERANCE
    rule = f"floorplan, target {START_PCT:.0f} +/- {START_TOLERANCE:.0f}%"
elif placed == count:
    passed = utilization <= LIMIT_PCT
    rule = f"placed, limit {LIMIT_PCT:.0f}%"
else:
    fail(f"{count - placed} of {count} standard cells unplaced")
print(f"utilization: {'PASS' if passed else 'FAIL'} {utilization:.1f}% of the core ({rule})")
sys.exit(0 if passed else 1)
