"""Area share of the hold buffers among a level's own standard cells."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cells import Results, area_um2, logic_cells, read_block  # noqa: E402

# The resizer names the cells of its hold repair holdN and the routed ECO eco_hold_N. An HB delay
# cell under any other name (most are the top's input port buffers) counts too, so that the share
# is an upper bound.
HOLD_NAME = re.compile(r"(^|/)(hold|eco_hold_)\d+$")
DELAY_CELL = re.compile(r"HB\d")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--limit-pct", type=float, default=10.0)
    args = parser.parse_args()
    results = Results()

    block = read_block(args.odb)
    if block is None:
        results.report("hold buffers", False, f"cannot read a design from {args.odb}")
        return results.status()
    dbu = block.getDbUnitsPerMicron()

    total, held, count, delay_cells, other_delay_cells = 0.0, 0.0, 0, 0, 0
    for inst in logic_cells(block):
        area = area_um2(inst, dbu)
        total += area
        delay_cell = DELAY_CELL.match(inst.getMaster().getName()) is not None
        if HOLD_NAME.search(inst.getName()):
            held += area
            count += 1
            delay_cells += delay_cell
        elif delay_cell:
            held += area
            other_delay_cells += 1
    if total == 0:
        results.report(f"hold buffers {block.getName()}", False, "no standard cells in the database")
        return results.status()

    share = 100.0 * held / total
    results.report(f"hold buffers {block.getName()}", share < args.limit_pct,
                   f"{share:.2f}% of cell area ({held:.1f} of {total:.1f} um2 in {count} hold cells, "
                   f"{delay_cells} of them HB, and {other_delay_cells} other HB cells), "
                   f"limit under {args.limit_pct:g}%")
    return results.status()


if __name__ == "__main__":
    sys.exit(main())
