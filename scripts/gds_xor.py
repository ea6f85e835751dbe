"""XOR of two ASAP7 GDS files on every layer below V1 (usage: gds_xor.py A.gds B.gds)."""

import sys
import time

import klayout.db as db

# ASAP7 GDS layers from V1 up, every datatype: V1, M2 to M9, V2 to V9
UPPER = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
TILE_UM = 40.0
THREADS = 4


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = sorted(layout.top_cells(), key=lambda cell: cell.bbox().area(), reverse=True)
    if not tops:
        raise SystemExit("gds_xor: %s has no cell" % path)
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def xor_layer(first, second, key):
    """Differences between the two files on one layer, merged, as a Region."""
    processor = db.TilingProcessor()
    processor.dbu = first[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    processor.input("a", first[0], first[1].cell_index(), first[0].layer(*key))
    processor.input("b", second[0], second[1].cell_index(), second[0].layer(*key))
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, (a ^ b) & _tile, false)")
    processor.execute("gds_xor %d/%d" % key)
    difference.merge()
    return difference


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    start = time.time()
    first = load(sys.argv[1])
    second = load(sys.argv[2])
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        raise SystemExit("gds_xor: database units differ (%g, %g)" % (first[0].dbu, second[0].dbu))
    if first[1].name != second[1].name:
        print("gds_xor: note: top cells are %s and %s" % (first[1].name, second[1].name))

    # Layers of either file; a layer missing from one file reads as empty there.
    keys = sorted(key for key in layer_keys(first[0]) | layer_keys(second[0]) if key[0] not in UPPER)
    if not keys:
        raise SystemExit("gds_xor: no layer below V1 in either file")

    failed = 0
    print("%-8s %12s %14s" % ("layer", "differences", "area um2"))
    for key in keys:
        difference = xor_layer(first, second, key)
        count = difference.count()
        area = difference.area() * first[0].dbu ** 2
        print("%-8s %12d %14.6f" % ("%d/%d" % key, count, area))
        if count:
            failed += 1
            for polygon in list(difference.each())[:5]:
                box = polygon.bbox()
                print("    at %.3f %.3f to %.3f %.3f um" % (box.left * first[0].dbu, box.bottom * first[0].dbu,
                                                          box.right * first[0].dbu, box.top * first[0].dbu))

    print("gds_xor: %d layers below V1 compared in %.0f s, top cell %s" % (len(keys), time.time() - start, first[1].name))
    if failed:
        print("GDS XOR FAIL: %d layers differ" % failed)
        sys.exit(1)
    print("GDS XOR PASS")


if __name__ == "__main__":
    main()
