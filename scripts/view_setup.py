#!/usr/bin/env python3
"""The partition's slow view against the flat design: setup behind the partition outputs and at its inputs"""

import dataclasses
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import view_compare  # noqa: E402

# Let the fast view stand in for the slow one in the self-test, since it gives the outputs early
CHECK = view_compare.Check(
    name="view_setup", kind="setup", corner="slow", bad_corner="fast", more="have more setup slack",
    # A view may give setup up to 20 ps better than flat. Its output arcs take the load as one capacitance, so they
    # miss the slew that a weak partition driver loses along a long top net: scan_out[7], behind 0.19 pF and a
    # 0.6 ns slew at u_group0/scan_out[3], read 13 ps better through the view on release 1.6's layouts and 15 ps
    # on release 1.5's, with 1.7 ns of slack. The fast view in its place reads 1.4 to 2.2 ns better.
    tolerance=0.020,
    # The partitions' outputs reach 1,172 top endpoints; far fewer means the sessions missed them
    min_ends=1000,
    min_inputs=0)

# Compare the partition input pins as well with --inputs. The view checks 489 inputs of each instance; clk_word has
# no check and three test inputs are unconstrained. The tolerance above holds there too, which release 1.6's views
# miss at every pin (+22 ps to +1.85 ns), since their check arcs do not follow the transition at the pin. That
# comparison is a known miss and stays out of make checks.
INPUTS = dataclasses.replace(CHECK, name="view_setup_inputs", min_inputs=1900)

if __name__ == "__main__":
    inputs = "--inputs" in sys.argv
    if inputs:
        sys.argv.remove("--inputs")
    view_compare.run(INPUTS if inputs else CHECK, __doc__.splitlines()[0])
