#!/usr/bin/env python3
"""The SPEF merge on a small case: a top whose instance u_p drives u_load through net n_out, and a partition whose
u_drv drives port q through an internal node.

Writes the two files into a folder, merges them with scripts/merge_spef.py and compares the result with the merge
expected below, then sees the merge refuse a partition in other capacitance units. Fails, with exit status 1, on
any difference. --selftest-bad expects one capacitance of the merge to differ, and must fail.
"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

TOP = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 u_p
*2 u_load
*3 n_out

*PORTS
y O

*D_NET *3 0.012
*CONN
*I *1:q O *D part
*I *2:A I *D sg13g2_buf_1
*CAP
1 *1:q 0.001
2 *3:1 0.010
3 *2:A 0.001
*RES
1 *1:q *3:1 10
2 *3:1 *2:A 20
*END
"""

PARTITION = """*SPEF "ieee 1481-1999"
*DESIGN "part"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 q
*2 u_drv

*PORTS
q O

*D_NET *1 0.005
*CONN
*P q O
*I *2:X O *D sg13g2_buf_1
*CAP
1 q 0.003
2 *2:X 0.001
3 *1:1 0.001
*RES
1 *2:X *1:1 5
2 *1:1 q 5
*END
"""

# What the merge must write: the partition's nets under u_p, its port node q and the top's pin node u_p:q joined into
# node 90000000 of n_out, and the partition's internal node moved into n_out as node 91000000
EXPECTED = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 u_p
*2 u_load
*3 n_out
*11 u_p/q
*12 u_p/u_drv

*PORTS
y O

*D_NET *3 0.017
*CONN
*I *2:A I *D sg13g2_buf_1
*I *12:X O *D sg13g2_buf_1
*CAP
1 *3:90000000 0.001
2 *3:1 0.010
3 *2:A 0.001
4 *3:90000000 0.003
5 *12:X 0.001
6 *3:91000000 0.001
*RES
1 *3:90000000 *3:1 10
2 *3:1 *2:A 20
3 *12:X *3:91000000 5
4 *3:91000000 *3:90000000 5
*END
"""


def say(message):
    print(f"merge_spef_case: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--selftest-bad", action="store_true")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    top = args.folder / "top.spef"
    partition = args.folder / "partition.spef"
    units = args.folder / "partition_units.spef"
    merged = args.folder / "merged.spef"
    top.write_text(TOP)
    partition.write_text(PARTITION)
    units.write_text(PARTITION.replace("*C_UNIT 1 PF", "*C_UNIT 0.88 PF"))
    merged.unlink(missing_ok=True)
    expected = EXPECTED
    if args.selftest_bad:
        expected = expected.replace("6 *3:91000000 0.001", "6 *3:91000000 0.002")
        say("selftest: the expected merge gives node 91000000 0.002 pF")

    merge = [sys.executable, str(ROOT / "scripts/merge_spef.py"), "--top", str(top), "--instances", "u_p"]
    result = subprocess.run(merge + ["--partition", str(partition), "--out", str(merged)], capture_output=True,
                            text=True, timeout=60)
    if result.returncode != 0 or not merged.is_file():
        say(f"FAIL the merge of the good pair failed: {(result.stdout + result.stderr).strip()}")
        sys.exit(1)
    got = merged.read_text()
    if got != expected:
        lines = [f"line {n}: expected '{e}', got '{g}'" for n, (e, g)
                 in enumerate(zip(expected.splitlines(), got.splitlines()), 1) if e != g]
        say(f"FAIL the merge differs from the expected one: {'; '.join(lines) or 'in length'}")
        sys.exit(1)
    say("the merge of the good pair is the expected one")

    result = subprocess.run(merge + ["--partition", str(units), "--out", str(args.folder / "units.spef")],
                            capture_output=True, text=True, timeout=60)
    refusal = "merge_spef: FAIL *C_UNIT is '1 PF' in the top and '0.88 PF' in the partition"
    if result.returncode == 0 or refusal not in result.stdout:
        say(f"FAIL the merge took a partition in other capacitance units: {(result.stdout + result.stderr).strip()}")
        sys.exit(1)
    say("the merge refused a partition in other capacitance units")
    say("PASS")


if __name__ == "__main__":
    main()
