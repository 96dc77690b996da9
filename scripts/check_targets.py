"""TopMetal2 check of a GDS."""

import sys

import klayout.db as db

TOPMETAL2 = 134
DRAWING = 0
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"check_targets: the GDS has {len(tops)} top cells")
        return 1
    top = tops[0]
    print(f"check_targets: top cell {top.name}, {layout.cells()} cells")

    # Count shapes of every TopMetal2 datatype, texts aside
    shapes = 0
    drawing = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        print(f"check_targets: TopMetal2 {info.layer}/{info.datatype} {region.count()} shapes")
        shapes += region.count()
        if info.datatype == DRAWING:
            drawing = region.merged()

    # Measure the space between TopMetal2 lines where one is wider than 5 um and they run
    # side by side for over 50 um (the kit's TM2.bR), as the kit's deck does
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = drawing.sized(-half).sized(half)
    pairs = drawing.separation_check(wide, int(round(SPACE_UM / layout.dbu)), False, db.Region.Euclidian, None,
                                     int(round((RUN_UM + 0.001) / layout.dbu)), None)
    print(f"check_targets: TM2.bR {pairs.count()} places under {SPACE_UM} um")
    for pair in list(pairs.each())[:10]:
        print(f"check_targets: TM2.bR at {pair.bbox().transformed(db.CplxTrans(layout.dbu))}")
    print(f"topmetal2_shapes {shapes}")
    return 0 if shapes == 0 and pairs.count() == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
