import argparse
import os
import sys

import klayout.db as db

# TM2.bR
# A TopMetal2 line over 5 um wide keeps 5 um from any TopMetal2 neighbour that runs
# beside it for over 50 um. Wide parts are found as the kit's deck finds them, by
# sizing down and up by half the width.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# The minimum spacing is searched this far, so that a clean layout still reports
# how close its lines come.
SEARCH_UM = 100.0


def topmetal2_layer(map_path):
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise ValueError(f"no TopMetal2 drawing layer in {map_path}")


def edge_key(edge):
    return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))


# A pair of wide lines is found once from each side, so pairs are counted once.
def unique_pairs(edge_pairs):
    pairs = {}
    for pair in edge_pairs.each():
        key = tuple(sorted([edge_key(pair.first), edge_key(pair.second)]))
        pairs.setdefault(key, pair)
    return list(pairs.values())


def check(gds_path, top_name, map_path):
    if not os.path.isfile(gds_path):
        print(f"FAIL: layout {gds_path} does not exist")
        return False
    number, datatype = topmetal2_layer(map_path)
    print(f"TopMetal2 drawing layer {number}/{datatype} from {map_path}")

    # Only TopMetal2 is read, which keeps a full-chip stream small.
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(number, datatype), 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds_path, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL: {gds_path} has no cell {top_name}")
        return False
    dbu = layout.dbu
    layer = layout.find_layer(number, datatype)
    lines = db.Region()
    if layer is not None:
        lines = db.Region(top.begin_shapes_rec(layer))
    lines.merge()
    if lines.is_empty():
        print(f"FAIL: {top_name} has no TopMetal2 shapes")
        return False

    # WIDE LINES
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    print(f"FIGURE tm2_shapes {lines.count()}")
    print(f"FIGURE tm2_wide_shapes {wide.count()}")

    # SPACING
    run = round(RUN_UM / dbu) + 1
    search = round(SEARCH_UM / dbu)
    # Shielding stays off: each wide part lies on its own line, which would otherwise
    # shield it from every neighbour. Lines of the kit's minimum width and space cannot
    # fit between two lines less than 5 um apart, so nothing is reported through a line.
    violations = unique_pairs(lines.separation_check(
        wide, round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None, run, None, False))
    near_wide = unique_pairs(lines.separation_check(
        wide, search, False, db.Metrics.Euclidian, None, run, None, False))
    near_any = lines.space_check(search, False, db.Metrics.Euclidian, None, run, None)

    print(f"FIGURE tm2_bR_violations {len(violations)}")
    if near_wide:
        print(f"FIGURE tm2_wide_min_space_um {min(pair.distance() for pair in near_wide) * dbu:.3f}")
    else:
        print(f"no wide TopMetal2 line has a neighbour within {SEARCH_UM:.0f} um over a {RUN_UM:.0f} um run")
        print("FIGURE tm2_wide_min_space_um none")
    if not near_any.is_empty():
        print(f"FIGURE tm2_min_parallel_space_um {min(pair.distance() for pair in near_any.each()) * dbu:.3f}")
    else:
        print(f"no TopMetal2 lines lie within {SEARCH_UM:.0f} um of each other over a {RUN_UM:.0f} um run")
        print("FIGURE tm2_min_parallel_space_um none")

    for pair in violations[:20]:
        box = pair.bbox()
        print(f"violation at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, "
              f"{box.top * dbu:.3f}): space {pair.distance() * dbu:.3f} um")
    if violations:
        print(f"FAIL: {len(violations)} TM2.bR violations, wide TopMetal2 lines closer than {SPACE_UM} um "
              f"over more than {RUN_UM} um")
        return False
    if wide.is_empty():
        print(f"PASS: no TopMetal2 line is wider than {WIDE_UM} um, so TM2.bR has nothing to hold")
    else:
        print(f"PASS: every wide TopMetal2 line keeps {SPACE_UM} um over runs of more than {RUN_UM} um")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="achernar_pfe")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/sg13g2.map"))
    arguments = parser.parse_args()
    try:
        passed = check(arguments.gds, arguments.top, arguments.map)
    except Exception as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        passed = False
    print("TM2-SPACING PASS" if passed else "TM2-SPACING FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
