# Project targets: bench, models, own checks, sign-off and hand-off

SIGNOFF_CORES ?= 6
# Record the figures of a full run in runs/signoff.csv, which is then committed
SIGNOFF_RECORD ?= --record
HANDOFF := $(CURDIR)/build/handoff

.PHONY: base-digest receiver bench-group flat-docs cell-account spare-table port-launch bench vectors model model-selftest checks checks-selftest check-reset check-scan check-flat-timing check-merge-spef check-view-hold \
  check-view-setup check-view-setup-inputs check-clocks check-tm2 check-antenna check-antenna-group check-antenna-top check-utilization compare-builds signoff signoff-group signoff-top \
  handoff ci ci-signoff ci-floorplan ci-early

# Testbench runs in Verilator
bench:
	bash tb/run.sh

# Partition testbench runs in Verilator, at the partition's own pins
bench-group:
	bash tb/run_group.sh

# Test vectors from the reference model (generated files, committed)
vectors:
	$(PYTHON) model/gen_vectors.py

model-selftest:
	$(PYTHON) model/selftest.py

# Receiver written from the frame-format specification, on the lane output of every bench run
RECEIVER_RUNS := workload lock resets credits registers ordering priority mbist mbist_stop mbist_pulse bunch_wait
receiver:
	TB_BUILD=build/receiver/tb bash tb/run.sh +test=lock
	for test in $(RECEIVER_RUNS); do \
	  build/receiver/tb/obj/cesena_ulf_tb +test=$$test +period_ns=7.5 +lane_dump > build/receiver/$$test.out 2>&1; \
	  grep -v '^LANE ' build/receiver/$$test.out > build/receiver/$$test.log; \
	  sed -n 's/^LANE //p' build/receiver/$$test.out > build/receiver/$$test.dump; rm build/receiver/$$test.out; \
	  grep -qx 'BENCH PASS' build/receiver/$$test.log && \
	  $(PYTHON) model/frame_receiver.py build/receiver/$$test.dump --bench-log build/receiver/$$test.log \
	    > build/receiver/$$test.decode || { echo "receiver: FAIL $$test"; exit 1; }; \
	  tail -n 1 build/receiver/$$test.decode; \
	done
	$(PYTHON) model/frame_receiver.py --selftest build/receiver/lock.dump --bench-log build/receiver/lock.log
	$(PYTHON) model/frame_receiver.py --selftest-bad build/receiver/lock.dump; test $$? -eq 1

# Flat timing results, partition budgets and pin tables (generated documents, committed), after the flat sessions
flat-docs:
	$(PYTHON) scripts/flat_report.py
	$(OPENROAD) -no_init -no_splash -exit -python scripts/pin_table.py

# Cells that each stage adds, by source, from every stage database of both levels
cell-account:
	mkdir -p build/checks/cell_account
	$(OPENROAD) -no_init -no_splash -threads 4 -exit -python scripts/cell_account.py \
	  --out build/checks/cell_account/cell_account.rst --csv build/checks/cell_account/cell_account.csv

# Spare cells of both levels from their final databases, and a layout picture of each with the spares marked, as in
# make spare-table [SPARE_STAGE=base/4_cts] before the final databases exist
SPARE_STAGE ?= eco/6_final
spare-table:
	mkdir -p build/checks/spare_table
	for level in $(LEVELS); do \
	  ULF_ODB=$(FLOW_WORK)/$$level/results/ihp-sg13g2/$$level/$(SPARE_STAGE).odb ULF_IMAGE=build/checks/spare_table/$$level.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads 4 -gui -exit scripts/spare_image.tcl || exit 1; \
	done
	$(OPENROAD) -no_init -no_splash -threads 4 -exit -python scripts/spare_table.py --flow $(FLOW_WORK) --stage $(SPARE_STAGE) \
	  --out build/checks/spare_table/spare_table.rst --csv build/checks/spare_table/spare_table.csv

# The top's earliest launch into the partition's input pins at fast, against the partition's own reference register,
# from both levels' sign-off layouts and parasitics, as in make port-launch [LAUNCH_SELFTEST_BAD=arrival]
LAUNCH_MODES ?= func shift mbist
port-launch:
	mkdir -p build/checks/port_launch
	$(PYTHON) scripts/merge_spef.py --top build/signoff/cesena_ulf/parasitics/fast_1p32V_m40C.spef \
	  --partition build/signoff/ulf_group/parasitics/fast_1p32V_m40C.spef --instances u_group0 u_group1 u_group2 u_group3 \
	  --out build/checks/port_launch/flat_fast.spef
	for mode in $(LAUNCH_MODES); do \
	  tsv=build/signoff/cesena_ulf/timing/$$mode/fast_1p32V_m40C/sta.tsv; \
	  references=$$($(PYTHON) -c "import sys; from pathlib import Path; sys.path.insert(0, 'scripts'); \
	    import flat_sessions as flat; \
	    print(' '.join(f'{flat.REFERENCE_VARIABLES[clock]}={pin}' for clock, pin in flat.signoff_references(Path('$$tsv')).items()))") \
	    || { echo "$$references"; exit 1; }; \
	  env $$references FLAT_MODE=$$mode FLAT_CORNER=fast FLAT_TREE=1 \
	  FLAT_TOP_NETLIST=build/signoff/cesena_ulf/layout/final.v FLAT_GROUP_NETLIST=build/signoff/ulf_group/layout/final.v \
	  FLAT_TOP_SPEF=build/signoff/cesena_ulf/parasitics/fast_1p32V_m40C.spef \
	  FLAT_GROUP_SPEF=build/signoff/ulf_group/parasitics/fast_1p32V_m40C.spef FLAT_SPEF=build/checks/port_launch/flat_fast.spef \
	  LAUNCH_RECORD=build/signoff/ulf_group/timing/$$mode/fast_1p32V_m40C/sta.tsv LAUNCH_OUTPUT=build/checks/port_launch \
	  sta -no_init -no_splash -threads 4 -exit scripts/port_launch.tcl || exit 1; \
	done

# Digest of each level's base layers in its final GDS, against which a metal-only change is held
PYTHON_EXE ?= python3
base-digest:
	for level in $(LEVELS); do \
	  $(PYTHON_EXE) scripts/base_digest.py $(FLOW_WORK)/$$level/results/ihp-sg13g2/$$level/eco/6_final.gds --top $$level \
	    --out build/checks/base_digest/$$level.json || exit 1; \
	done

# Murphi models of the readout credits and the interleaver pipelines (needs the rumur package, not run in CI)
model:
	bash model/murphi/run.sh

# Own checks of what the sign-off tool does not measure
checks: check-reset check-scan check-flat-timing check-view-hold check-view-setup check-clocks check-tm2 check-antenna check-utilization

check-reset:
	$(PYTHON) scripts/reset_xcheck/run.py

check-scan:
	$(PYTHON) scripts/scan_shift/run.py

check-flat-timing: check-merge-spef
	$(PYTHON) scripts/flat_sessions.py timing

# Hold at the top through the partition's fast view against flat, at every endpoint reached from a partition output
check-view-hold: check-merge-spef
	$(PYTHON) scripts/view_hold.py

# Setup at the top through the partition's slow view against flat, at every endpoint reached from a partition output
check-view-setup: check-merge-spef
	$(PYTHON) scripts/view_setup.py

# The same at the partition input pins, a known miss left out of make checks (README, known limits)
check-view-setup-inputs: check-merge-spef
	$(PYTHON) scripts/view_setup.py --inputs

# The flat SPEF merge on a small case that tests/cases/merge_spef_case.py writes: the expected merge of a good pair,
# and a refusal of other capacitance units
check-merge-spef:
	$(PYTHON) tests/cases/merge_spef_case.py build/checks/merge_spef

check-clocks:
	$(PYTHON) scripts/flat_sessions.py clock

check-tm2:
	$(PYTHON) scripts/tm2_spacing.py --top cesena_ulf $(FLOW_WORK)/cesena_ulf/results/ihp-sg13g2/cesena_ulf/eco/6_final.gds

# Antenna ratios of each level's final GDS, with the macros' own wire and gates, by the kit's deck made stricter at
# run time (the top's GDS holds the partitions' and takes about half an hour)
ANTENNA_THREADS ?= 8
check-antenna: check-antenna-group check-antenna-top

check-antenna-group:
	$(PYTHON_EXE) scripts/strict_antenna.py --top ulf_group --threads $(ANTENNA_THREADS) \
	  --gds $(FLOW_WORK)/ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.gds --out build/checks/strict_antenna/ulf_group

check-antenna-top:
	$(PYTHON_EXE) scripts/strict_antenna.py --top cesena_ulf --threads $(ANTENNA_THREADS) \
	  --gds $(FLOW_WORK)/cesena_ulf/results/ihp-sg13g2/cesena_ulf/eco/6_final.gds --out build/checks/strict_antenna/cesena_ulf

check-utilization:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/utilization.py

# Two builds of one commit compared stage by stage at both levels, as in make compare-builds OTHER=FOLDER, where
# COMPARE_LEVELS can name one level and COMPARE_FIRST another first build
COMPARE_FIRST ?= build
COMPARE_LEVELS ?= $(LEVELS)
compare-builds:
	@test -n "$(OTHER)" || { echo "compare_builds: FAIL name the other build folder with OTHER="; exit 1; }
	$(PYTHON) scripts/compare_builds.py --first $(COMPARE_FIRST) --other $(OTHER) --levels $(COMPARE_LEVELS)

# Show each own check failing on its bad input
VIEW_SPEF_DIR = $(FLOW_WORK)/ulf_group/view_parasitics/parasitics
checks-selftest:
	$(PYTHON) scripts/reset_xcheck/run.py --selftest-bad --no-mbist --cycles 1000 | grep "^reset_xcheck: FAIL control outputs unknown"
	$(PYTHON) scripts/scan_shift/run.py --level ulf_group --selftest-bad swap | grep "ERROR scan_out\[0\] is fed from scan_in\[1\]"
	$(PYTHON) scripts/scan_shift/run.py --level ulf_group --selftest-bad enable | grep "^scan_shift: FAIL scan shift or capture went wrong"
	$(PYTHON) scripts/flat_sessions.py timing --selftest-bad | grep -m1 "unannotated drivers"
	$(PYTHON) scripts/flat_sessions.py timing --selftest-bad reference | grep "^flat_sessions: FAIL no reference pin for clk_word in .*cesena_ulf_func_fast_sta.tsv"
	$(PYTHON) scripts/flat_sessions.py clock --selftest-bad | grep -m1 "over the 0.1 ns limit"
	$(PYTHON) scripts/view_hold.py --selftest-bad | grep "^view_hold: FAIL .* endpoints hold more through the view than flat"
	$(PYTHON) scripts/view_setup.py --selftest-bad | grep "^view_setup: FAIL .* endpoints have more setup slack through the view than flat"
	$(PYTHON) tests/cases/merge_spef_case.py build/checks/merge_spef/bad --selftest-bad | grep "^merge_spef_case: FAIL the merge differs"
	$(PYTHON) scripts/flat_report.py --selftest-bad | grep "^flat_report: FAIL missing"
	$(PYTHON_EXE) scripts/base_digest.py $(FLOW_WORK)/ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.gds --selftest-bad \
	  | grep "^base_digest: FAIL base layers differ"
	$(OPENROAD) -no_init -no_splash -exit -python scripts/pin_table.py --selftest-bad | grep "^pin_table: FAIL cesena_ulf: 400 pins matching"
	$(PYTHON) scripts/tm2_spacing.py --selftest-bad | grep "^tm2_spacing: FAIL 3 TopMetal2"
	$(PYTHON_EXE) scripts/strict_antenna.py --selftest --threads 2 --out build/checks/strict_antenna/selftest \
	  | grep "^strict_antenna: PASS 0 antenna items over 220 in selftest_good.gds"
	$(PYTHON_EXE) scripts/strict_antenna.py --selftest-bad --threads 2 --out build/checks/strict_antenna/selftest \
	  | grep "^strict_antenna: FAIL 7 antenna items over 220 in selftest_bad.gds"
	$(PYTHON) scripts/compare_builds.py --selftest-bad \
	  | grep "^compare_builds: FAIL 2 different, 1 missing of 3 stages, first differing stage ulf_group base/3_place.odb"
	$(OPENROAD) -no_init -no_splash -exit -python scripts/utilization.py --selftest-bad | grep "is 45.00 um, over 30.0 um"
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_views.py --level ulf_group --views $(FLOW_WORK)/ulf_group/views \
	  --selftest-bad | grep "ERROR LEF ulf_group.lef: pin .* has Metal"
	$(OPENROAD) -no_init -no_splash -threads 4 -exit -python scripts/cell_account.py --selftest-bad missing \
	  --csv build/checks/cell_account/selftest.csv | grep "^cell_account: FAIL ulf_group: no database for stage 4_1_cts"
	$(OPENROAD) -no_init -no_splash -threads 4 -exit -python scripts/spare_table.py --flow $(FLOW_WORK) --level ulf_group \
	  --selftest-bad unfixed --out build/checks/spare_table/selftest.rst \
	  | grep "^spare_table: ERROR ulf_group: ulf_spare_00_a21oi_0 is PLACED, not fixed"
	$(OPENROAD) -no_init -no_splash -threads 4 -exit -python scripts/spare_table.py --flow $(FLOW_WORK) --level ulf_group \
	  --selftest-bad gated --out build/checks/spare_table/selftest.rst \
	  | grep "^spare_table: ERROR ulf_group: ulf_spare_00_flop_0 is clocked through clock gate"
	$(PYTHON) scripts/partial_nets.py tests/cases/partial_nets_open.json | grep -x "ulf_spare_09_low_0"
	$(PYTHON) scripts/partial_nets.py tests/cases/partial_nets_other_failure.json 2>&1 \
	  | grep "^partial_nets: FAIL parasitics item typ_1p20V_25C failed for another reason"
	$(OPENROAD) -no_init -no_splash -threads 4 -exit -python scripts/spare_table.py --flow $(FLOW_WORK) --level ulf_group \
	  --selftest-bad scan --out build/checks/spare_table/selftest.rst \
	  | grep "^spare_table: ERROR ulf_group: ulf_spare_00_flop_0 has no scan buffer on its Q"
	$(MAKE) --no-print-directory port-launch LAUNCH_MODES=func LAUNCH_SELFTEST_BAD=arrival | grep "^launch: FAIL .* has no clk_word arrival"
	$(OPENROAD) -no_init -no_splash -threads 1 -exit -python scripts/lef_antenna.py --selftest-bad \
	  | grep "^lef_antenna: ERROR pin selftest_absent_pin is not in the database"
	$(call orfs,ulf_group,views) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/write_view.tcl \
	  RUN_LOG_NAME_STEM=7_view_selftest CORNERS=fast ULF_VIEW_CORNER=fast ULF_VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) \
	  ULF_VIEW_SELFTEST_MODEL=$(FLOW_WORK)/ulf_group/results/ihp-sg13g2/ulf_group/eco/ulf_group_slow_stock.lib \
	  | grep "FLW-0993.*differ from the model's arcs"
	$(call orfs,ulf_group,views) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/write_view.tcl \
	  RUN_LOG_NAME_STEM=7_view_selftest_limits CORNERS=fast ULF_VIEW_CORNER=fast ULF_VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) \
	  ULF_VIEW_SELFTEST_LIMITS=mbist_sram_en | grep "FLW-0996.*Input mbist_sram_en of the model has no transition limit"
	$(call orfs,ulf_group,views) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/write_view.tcl \
	  RUN_LOG_NAME_STEM=7_view_selftest_spef CORNERS=fast ULF_VIEW_CORNER=fast ULF_VIEW_SPEF_DIR=$(FLOW_WORK)/ulf_group/no_parasitics \
	  | grep "FLW-0997.*No extraction of corner fast"
	$(MAKE) --no-print-directory check-floorplan-fails
	$(MAKE) --no-print-directory metal-eco-selftest

# Both levels from a clean checkout to their final databases, the sign-off tool on each in order, then the own checks
# and the generated timing documents, which are written even where a check fails
# Under make -j2 the partition's sign-off runs beside the top's flow
signoff: signoff-top
	status=0; $(MAKE) --no-print-directory -j1 checks || status=1; \
	  $(MAKE) --no-print-directory -j1 flat-docs || status=1; \
	  $(MAKE) --no-print-directory -j1 cell-account || status=1; \
	  $(MAKE) --no-print-directory -j1 spare-table || status=1; \
	  $(MAKE) --no-print-directory -j1 port-launch || status=1; exit $$status

signoff-group: ulf_group-views
	$(SIGNOFF) run signoff/ulf_group.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out build/signoff/ulf_group

signoff-top: signoff-group cesena_ulf-eco
	$(SIGNOFF) run signoff/cesena_ulf.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out build/signoff/cesena_ulf

# Hand-off views of both levels from their final databases and sign-off runs, each checked against its database
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_WORK)/ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.gds $(HANDOFF)/ulf_group.gds
	cp $(FLOW_WORK)/cesena_ulf/results/ihp-sg13g2/cesena_ulf/eco/6_final.gds $(HANDOFF)/cesena_ulf.gds
	cp $(FLOW_WORK)/ulf_group/views/ulf_group.lef $(FLOW_WORK)/ulf_group/views/ulf_group_*.lib $(HANDOFF)/
	for view in lef slow typ fast; do \
	  ULF_VIEW=$$view ULF_VIEWS_DIR=$(HANDOFF) $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/write_top_views.tcl || exit 1; \
	done
	for level in $(LEVELS); do \
	  cp $(CURDIR)/build/signoff/$$level/layout/final.v $(HANDOFF)/$$level.v || exit 1; \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    cp $(CURDIR)/build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef || exit 1; \
	  done; \
	  for mode in func shift mbist; do cp constraints/$${level}_$$mode.sdc $(HANDOFF)/ || exit 1; done; \
	done
	cp constraints/*_common.sdc constraints/*_word_budgets.sdc $(HANDOFF)/
	for level in $(LEVELS); do \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit -python scripts/check_views.py --level $$level --views $(HANDOFF) \
	    --netlist $(HANDOFF)/$$level.v || exit 1; \
	done
	@echo "handoff: views in $(HANDOFF)"

# Checks of every landing
ci: model-selftest check-merge-spef bench-group ci-signoff ci-flow ci-floorplan ci-early
	@echo "ci: PASS"

ci-signoff:
	$(SIGNOFF) run signoff/cesena_ulf.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top
	$(SIGNOFF) run signoff/ulf_group.toml --only lock,design,bench -j 8 --out build/signoff/ci_group

# Hold the placed partition to the floorplan and scan targets
ci-floorplan: ulf_group-place
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py --level ulf_group \
	  --floorplan $(call results,ulf_group)/2_floorplan.odb --placed $(call results,ulf_group)/3_place.odb \
	  --config flow/ulf_group/config.mk --plan flow/outline.json

ci-early: ulf_group-place cesena_ulf-synth
	$(SIGNOFF) run signoff/ulf_group.toml --early $(call results,ulf_group)/3_place.odb -j 8
	$(SIGNOFF) run signoff/cesena_ulf.toml --early $(call results,cesena_ulf)/1_2_yosys.v -j 8
