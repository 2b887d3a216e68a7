"""Whether two merged layouts draw the same shapes on the given GDS layers: the XOR of each layer over the die,
flattened through the cell hierarchy. Prints the area of each difference and exits 1 if a layer differs."""

import argparse
import sys

import klayout.db as db


def region(path, layer, store):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    number, datatype = layer
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"{path}: no layer {number}/{datatype}")
    return db.Region(tops[0].begin_shapes_rec(index), store), layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the merged GDS before the change")
    parser.add_argument("final", help="the merged GDS after it")
    parser.add_argument("--layer", nargs="+", required=True, help="NAME=LAYER/DATATYPE, such as M1=19/0")
    arguments = parser.parse_args()

    store = db.DeepShapeStore()
    store.threads = 4
    different = []
    for entry in arguments.layer:
        name, numbers = entry.split("=")
        layer = tuple(int(value) for value in numbers.split("/"))
        before, dbu = region(arguments.start, layer, store)
        after, _ = region(arguments.final, layer, store)
        difference = before ^ after
        count = difference.count()
        area = difference.area() * dbu * dbu
        print(f"{name} ({numbers}): {before.count()} shapes before, {after.count()} after, "
              f"{count} differing pieces, {area:.6f} um2")
        if count:
            box = difference.bbox()
            print(f"  differences within {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} "
                  f"{box.top * dbu:.3f}")
            different.append(name)
    if different:
        print(f"FAIL: {' '.join(different)} differ")
        return 1
    print("layers unchanged: " + " ".join(entry.split("=")[0] for entry in arguments.layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
