#!/usr/bin/env python3
"""The partition's fast view against the flat design: hold at every top endpoint reached from a partition output.

The top's sign-off times the partitions through their views. Where a view gives an output later than the flat
design does, hold at the top reads better through the view than it is. This check times func at fast twice on
the sign-off layouts of both levels: once with the view (scripts/view_timing.tcl, side view) and once flat, on one
SPEF merged from both levels' (side flat). It fails where a hold slack through the view exceeds the flat one by
more than the tolerance, where fewer than the minimum of endpoints are timed both ways, or where a session fails.
--selftest-bad reads the typical view in place of the fast one, which gives the outputs late, and must fail.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import view_compare  # noqa: E402

CHECK = view_compare.Check(
    name="view_hold", kind="hold", corner="fast", bad_corner="typ", more="hold more",
    # A view may give hold up to 5 ps better than flat: the fast view read -7.3 to +0.3 ps against flat on release
    # 1.5's layouts once written from sign-off's fast extraction, and +14 to +65 ps from the flow's typical one
    tolerance=0.005,
    # The partitions' outputs reach about 1,170 top endpoints; far fewer means the sessions missed them
    min_ends=1000)

if __name__ == "__main__":
    view_compare.run(CHECK, __doc__.splitlines()[0])
