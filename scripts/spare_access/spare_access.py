# =============================================================================
# spare_access.py : no foreign metal over free spare outputs in the GDS
# =============================================================================

# Run with the klayout module: spare_access.py GDS PINS TOP. PINS lists each
# free output of a spare or revision tie with its li1 rectangle in um, as
# the floorplan check writes it. A metal revision reaches such an output
# with an mcon contact and a met1 wire, which must not meet a wire that is
# already there, so met1 and met2 must stay clear above each one.

import sys
import klayout.db as db

LAYERS = {"met1": (68, 20), "met2": (69, 20)}


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: spare_access.py GDS PINS TOP")
    gds, pins_file, top_name = sys.argv[1:]

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"no top cell {top_name} in {gds}")
    dbu = layout.dbu

    pins = []
    with open(pins_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{pins_file}:{number}: unparsed line: {line.rstrip()}")
            name = fields[0]
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            pins.append((name, box))
    if not pins:
        raise SystemExit(f"no free outputs listed in {pins_file}")

    # shrunk by 5 nm, so that metal that only abuts a pin's edge is allowed
    shrink = round(0.005 / dbu)
    windows = {}
    for name, box in pins:
        windows.setdefault(box.enlarged(-shrink, -shrink), []).append(name)
    search = db.Region()
    search.merged_semantics = False
    for box in windows:
        search.insert(box)
    misses = []
    for layer_name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            raise SystemExit(f"no {layer_name} ({layer}/{datatype}) in {gds}")
        metal = db.Region(top.begin_shapes_rec_overlapping(index, search.bbox()))
        for polygon in search.overlapping(metal).each():
            for name in windows.get(polygon.bbox(), ["(unnamed)"]):
                misses.append(f"{name} {layer_name}")

    if misses:
        print(f"FAIL  spare access              {len(misses)} of {2 * len(pins)} met1 and met2 windows hold metal: "
              + "; ".join(misses[:5]))
        return 1
    print(f"PASS  spare access              met1 and met2 clear over {len(pins)} free outputs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  spare access could not run: {error}")
        sys.exit(1)
