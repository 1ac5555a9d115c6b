import csv
import sys
from collections import defaultdict


def groups(path):
    cells = defaultdict(list)
    with open(path) as table:
        for row in csv.DictReader(table):
            group = row["name"].split("_")[2]
            cells[group].append((float(row["x_um"]), float(row["y_um"])))
    return cells


def main():
    print(".. list-table:: Spare groups, written by make spare-table from the placed layouts")
    print("   :header-rows: 1")
    print("   :widths: 16 12 24 24 24")
    print()
    print("   * - Level")
    print("     - Group")
    print("     - Cells")
    print("     - x of the group's cells (um)")
    print("     - y of the group's cells (um)")
    for level, path in (("tile", sys.argv[1]), ("top", sys.argv[2])):
        for group, places in sorted(groups(path).items()):
            xs = [x for x, _ in places]
            ys = [y for _, y in places]
            print(f"   * - {level}")
            print(f"     - {group}")
            print(f"     - {len(places)}")
            print(f"     - {min(xs):.1f} to {max(xs):.1f}")
            print(f"     - {min(ys):.1f} to {max(ys):.1f}")


main()
