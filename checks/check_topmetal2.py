#!/usr/bin/env python3
import sys

import klayout.db as db

# TopMetal2 is layer 134 in the kit's layer map, datatypes 0 to 29.
TOPMETAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) != 2:
        print('usage: check_topmetal2.py GDS')
        return 2
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    if top is None:
        print('FAIL topmetal2: no top cell in %s' % sys.argv[1])
        return 1
    dbu = layout.dbu

    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    print('topmetal2: %d shapes, %.1f um2 in %s' % (metal.count(), metal.area() * dbu * dbu, top.name))

    # Wide lines are the parts that survive shrinking by half the width limit.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu))
    violations = wide.separation_check(metal - wide, space, False, db.Metrics.Projection, None, run)
    violations += wide.space_check(space, False, db.Metrics.Projection, None, run)
    if violations.count():
        for edge_pair in list(violations.each())[:10]:
            print('  %s' % edge_pair.to_dtype(dbu))
        print('FAIL topmetal2: %d places where a line wider than %.0f um runs over %.0f um within %.0f um of another'
              % (violations.count(), WIDE_UM, RUN_UM, SPACE_UM))
        return 1
    print('PASS topmetal2: no line wider than %.0f um runs over %.0f um within %.0f um of another'
          % (WIDE_UM, RUN_UM, SPACE_UM))
    return 0


if __name__ == '__main__':
    sys.exit(main())
