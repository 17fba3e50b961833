# ============================================================================
# check_outline.py
# Partition row, channels and utilization of the top
# ============================================================================
"""Run inside OpenROAD: openroad -python -exit scripts/check_outline.py ARGS."""

import argparse
import sys

import odb

PARTITION = "psw_port"
INSTANCES = [f"u_port{port}" for port in range(4)]
CHANNEL_UM = 40.0
# Five rows: three for the port buffers and a 5 um halo
STRIP_UM = 18.90
UTILIZATION = 56.0
TOLERANCE = 1.0


class Results:
    def __init__(self):
        self.failed = 0

    def add(self, passed, target, text):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL':4}  {target:24} {text}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"check_outline: {path} holds no block")
    return database, block


def plant(block, fault):
    # A known fault, to show that the check catches it
    if fault == "moved-partition":
        inst = block.findInst("u_port2")
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
        print("note  planted fault: u_port2 moved 20 um east")


def check_row(results, block):
    unit = block.getDbUnitsPerMicron()
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION}
    missing = [name for name in INSTANCES if name not in found]
    if missing or len(found) != len(INSTANCES):
        results.add(False, "partitions", f"expected {', '.join(INSTANCES)}, found {', '.join(sorted(found)) or 'none'}")
        return
    boxes = sorted((found[name].getBBox().xMin(), name, found[name].getBBox()) for name in INSTANCES)
    unplaced = [name for _, name, _ in boxes if not found[name].isPlaced()]
    results.add(not unplaced, "partitions placed",
                "unplaced: " + ", ".join(unplaced) if unplaced else f"{len(boxes)} instances of {PARTITION}")

    # Channels edge to edge, west to east
    widths = []
    texts = []
    for (_, west, west_box), (_, east, east_box) in zip(boxes, boxes[1:]):
        width = (east_box.xMin() - west_box.xMax()) / unit
        widths.append(width)
        flag = " (overlap)" if width < 0.0 else " (over)" if width > CHANNEL_UM else ""
        texts.append(f"{west}-{east} {width:.2f} um{flag}")
    passed = all(0.0 <= width <= CHANNEL_UM for width in widths)
    results.add(passed, "channels", ", ".join(texts) + f", limit {CHANNEL_UM:.0f} um")

    # One row on the south edge, above the strip of port-buffer rows
    core_south = block.getCoreArea().yMin()
    souths = [box.yMin() for _, _, box in boxes]
    offsets = [(south - core_south) / unit for south in souths]
    in_row = len(set(souths)) == 1
    on_edge = all(0.0 <= offset <= STRIP_UM + 0.005 for offset in offsets)
    order = ", ".join(name for _, name, _ in boxes)
    results.add(in_row and on_edge, "south row",
                f"{order} west to east, south edges {', '.join(f'{offset:.2f}' for offset in offsets)} um "
                f"above the core edge, limit the port-buffer strip ({STRIP_UM:.2f} um), "
                + ("one row" if in_row else "not in one row"))


def check_utilization(results, block):
    unit = block.getDbUnitsPerMicron()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    core = block.getCoreArea()
    percent = 100.0 * cells / (core.dx() * core.dy())
    passed = abs(percent - UTILIZATION) <= TOLERANCE
    results.add(passed, "partition utilization",
                f"{percent:.1f}% of the core after scan replacement ({cells / unit / unit:.0f} um2), "
                f"target {UTILIZATION:.0f} +/- {TOLERANCE:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="placed database of the top")
    parser.add_argument("--partition", required=True, help="partition database after scan replacement")
    parser.add_argument("--plant", choices=["moved-partition"], help="plant a fault before checking")
    arguments = parser.parse_args()

    results = Results()
    _, top = load(arguments.top)
    _, partition = load(arguments.partition)
    if arguments.plant:
        plant(top, arguments.plant)

    check_row(results, top)
    check_utilization(results, partition)

    print(f"check_outline: {'failed ' + str(results.failed) if results.failed else 'passed'}")
    sys.exit(1 if results.failed else 0)


main()
