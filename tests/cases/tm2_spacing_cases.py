#!/usr/bin/env python3
# TopMetal2 spacing cases for scripts/tm2_spacing.py

import argparse

import klayout.db as db

# TopMetal2 boxes in um of each case, and whether the case breaks the rule
CASES = [
    ("wide_beside_narrow_3um_100um", [(0, 0, 10, 200), (13, 50, 15, 150)], True),
    ("two_wide_4p5um_60um", [(100, 0, 110, 200), (114.5, 70, 124.5, 130)], True),
    ("wide_u_notch_3um_110um", [(700, 0, 710, 120), (700, 0, 723, 10), (713, 0, 723, 120)], True),
    ("wide_beside_narrow_run_40um", [(200, 0, 210, 200), (213, 80, 215, 120)], False),
    ("two_narrow_3um_200um", [(300, 0, 304, 200), (307, 0, 311, 200)], False),
    ("exactly_5um_wide_3um_200um", [(400, 0, 405, 200), (408, 0, 413, 200)], False),
    ("two_wide_at_5um_200um", [(500, 0, 510, 200), (515, 0, 525, 200)], False),
    ("offset_lines_30um_overlap", [(600, 0, 610, 100), (613, 70, 623, 170)], False),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_cases")
    layer = layout.layer(134, 0)
    for name, boxes, bad in CASES:
        for box in boxes:
            top.shapes(layer).insert(db.DBox(*box))
    layout.write(args.gds)
    for name, boxes, bad in CASES:
        print(f"tm2_spacing_cases: {name} at ({boxes[0][0]}, {boxes[0][1]}) {'breaks' if bad else 'keeps'} the rule")
    print(f"tm2_spacing_cases: wrote {args.gds}, {sum(bad for _, _, bad in CASES)} of {len(CASES)} cases break the rule")


if __name__ == "__main__":
    main()
