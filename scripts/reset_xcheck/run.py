#!/usr/bin/env python3
# Four-state reset check in Icarus

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT_WARNING = re.compile(r"sg13g2_stdcell\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$")
SIM_LINE = re.compile(r"^reset_xcheck: |^\S+reset_xcheck_tb\.sv:\d+: \$finish called at \d+ \(1ps\)$")


def say(message):
    print(f"reset_xcheck: {message}", flush=True)


def finish(passed, reason):
    say(f"{'PASS' if passed else 'FAIL'} {reason}")
    sys.exit(0 if passed else 1)


def kit_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        finish(False, "PDK_ROOT is not set")
    ref = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    return [
        ref / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        ref / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        ref / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        ref / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]


# Copy the RTL and take the reset off the frame sequencer's halt flag, which then stays unknown
def broken_copy(build):
    copy = build / "bad_rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    path = copy / "ulf_frame_sequencer.sv"
    text = path.read_text()
    line = "      halted <= 1'b0;\n"
    if text.count(line) != 1:
        finish(False, f"cannot make the broken copy, {path.name} has no single line '{line.strip()}'")
    path.write_text(text.replace(line, ""))
    say(f"broken copy in {copy}: reset of 'halted' removed from ulf_frame_sequencer.sv")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-mbist", action="store_true")
    parser.add_argument("--rtl", type=Path, help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/reset_xcheck")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--selftest-bad", action="store_true", help="run on a copy of the RTL with one reset removed")
    args = parser.parse_args()

    # Tools and files
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            finish(False, f"{tool} not found")
    args.build.mkdir(parents=True, exist_ok=True)
    if args.selftest_bad:
        args.build = args.build / "bad"
        args.build.mkdir(parents=True, exist_ok=True)
        args.rtl = broken_copy(args.build)
    design = json.loads((ROOT / "designs/cesena_ulf.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    if args.rtl:
        rtl = [args.rtl / Path(name).name if name.startswith("rtl/") else ROOT / name for name in design["files"]]
    sources = kit_files() + rtl + [HERE / "reset_xcheck_tb.sv"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        finish(False, f"missing files: {' '.join(missing)}")

    # Compile
    image = args.build / "reset_xcheck.vvp"
    say(f"compiling {len(rtl)} RTL files of {design['top']} with the kit's cell and SRAM models")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(image)] + [str(p) for p in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        finish(False, "compilation timed out")
    lines = (result.stdout + result.stderr).splitlines()
    kit_warnings = [line for line in lines if KIT_WARNING.search(line)]
    others = [line for line in lines if not KIT_WARNING.search(line)]
    say(f"{len(kit_warnings)} notes on the kit's specify blocks, which Icarus skips")
    for line in others:
        print(line)
    if result.returncode != 0:
        finish(False, f"the RTL does not compile in Icarus (exit {result.returncode}), lines above")
    if others:
        finish(False, f"{len(others)} unexpected compiler lines above")

    # Simulate
    plusargs = [f"+cycles={args.cycles}", f"+seed={args.seed}", f"+mbist={0 if args.no_mbist else 1}"]
    log_path = args.build / "reset_xcheck.log"
    say(f"simulating, log in {log_path}")
    unparsed = []
    verdict = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(image)] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timed_out = threading.Event()
        watchdog = threading.Timer(args.timeout, lambda: (timed_out.set(), process.kill()))
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            print(line, flush=True)
            if not SIM_LINE.search(line):
                unparsed.append(line)
            if line.startswith("reset_xcheck: SIMULATION "):
                verdict = line.split()[-1]
        process.wait()
        watchdog.cancel()
    if timed_out.is_set():
        finish(False, f"simulation timed out after {args.timeout} s")
    if process.returncode != 0:
        finish(False, f"simulator exited with {process.returncode}")
    if unparsed:
        finish(False, f"{len(unparsed)} unexpected simulator lines, the first: {unparsed[0]}")
    if verdict is None:
        finish(False, "the simulation gave no verdict")
    if verdict != "PASS":
        finish(False, "control outputs unknown after reset, see the errors above")
    finish(True, f"no control output unknown in {args.cycles} cycles of traffic"
           + ("" if args.no_mbist else " and a memory test"))


if __name__ == "__main__":
    main()
