# Cesena-ULF build

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_WORK := $(CURDIR)/build/flow
LEVELS := ulf_group cesena_ulf
STAGES := synth floorplan gp place cts route final eco

.PHONY: all help flow plan ci-flow FORCE
all: flow

help:
	@echo "make LEVEL-STAGE     LEVEL in: $(LEVELS); STAGE in: $(STAGES) views report image check"
	@echo "make plan            outlines from both synthesized netlists into flow/outline.json"
	@echo "make ci-flow         ulf_group through global placement, with its checks"
	@echo "make flow            both levels to the final database"

# Threads of each stage
THREADS_synth := 4
THREADS_floorplan := 4
THREADS_gp := 4
THREADS_place := 4
THREADS_cts := 4
THREADS_route := 8
THREADS_final := 4
THREADS_eco := 8
THREADS_views := 4

# Run ORFS steps of a level, as in $(call orfs,LEVEL,STAGE) do-step, one at a time even under make -j
# Run each under a fixed path and environment with address randomization off (scripts/fixed_run.sh), since the tree
# builder orders some choices by memory address, so that the top's clock tree changed with the environment's size
# and the checkout's path
orfs = $(CURDIR)/scripts/fixed_run.sh $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK)/$(1) NUM_CORES=$(THREADS_$(2))
results = $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/base
stamps = $(FLOW_WORK)/$(1)/stamps

# Inputs of each stage beside the stage before it, where FILE:SECTION takes one section of a configuration
RTL := $(sort $(wildcard rtl/*.sv))
COMMON_TCL := flow/common/floorplan_procs.tcl flow/common/scan_replace.tcl flow/common/make_tracks.tcl \
  flow/common/fastroute.tcl flow/common/tapcell.tcl flow/common/supply_connect.tcl
inputs_synth = $(RTL) scripts/fixed_run.sh $(addprefix constraints/$(1)_,flow.sdc common.sdc word_budgets.sdc) flow/common/sram.mk flow/$(1)/config.mk:Synthesis \
  $(wildcard flow/$(1)/synth.tcl flow/$(1)/ulf_id_cell.sv)
# The partition's views, which the top's floorplan reads, named here since they do not exist yet when make starts
GROUP_VIEWS := ulf_group.lef ulf_group_slow.lib ulf_group_typ.lib ulf_group_fast.lib
inputs_floorplan = $(FLOW_WORK)/$(1)/floorplan/outline.mk $(FLOW_WORK)/$(1)/floorplan/footprint.tcl $(COMMON_TCL) \
  flow/$(1)/pdn.tcl flow/$(1)/config.mk:Floorplan \
  $(wildcard flow/$(1)/supply_pins.tcl flow/$(1)/id_cells.tcl) \
  $(if $(filter cesena_ulf,$(1)),$(addprefix $(FLOW_WORK)/ulf_group/views/,$(GROUP_VIEWS)))
inputs_gp = flow/common/scan_stitch.tcl flow/common/scan_procs.tcl flow/common/connect_supplies.tcl flow/common/share_ties.tcl \
  flow/common/spares.tcl flow/$(1)/spare_sites.tcl $(wildcard flow/$(1)/place_*.tcl) flow/$(1)/config.mk:Placement
inputs_place = flow/$(1)/config.mk:Placement
inputs_cts = flow/common/post_cts.tcl flow/common/sram_pin_buffers.tcl flow/common/scan_reorder.tcl flow/common/scan_procs.tcl \
  $(wildcard flow/$(1)/*_cts.tcl) flow/$(1)/config.mk:Clock\ tree
inputs_route = flow/$(1)/config.mk:Routing flow/common/fix_spares.tcl flow/common/macro_diodes.tcl flow/$(1)/pre_global_route.tcl
inputs_final = flow/$(1)/config.mk:Final
inputs_eco = scripts/partial_nets.py flow/common/eco_procs.tcl flow/common/macro_diodes.tcl flow/common/eco_hold.tcl flow/common/eco_reference.tcl flow/common/eco_route.tcl \
  flow/common/fix_spares.tcl \
  flow/$(1)/eco.tcl $(wildcard flow/$(1)/eco_pins.tcl flow/$(1)/partition_pins.tcl flow/$(1)/clock_pins.tcl flow/$(1)/slew_drivers.tcl) \
  $(wildcard constraints/$(1)_*.sdc) signoff/$(1).toml flow/$(1)/config.mk:ECO
inputs_views = flow/$(1)/config.mk:Views scripts/liberty_supplies.tcl flow/common/write_view.tcl flow/common/view_checks.tcl \
  scripts/lef_antenna.py signoff/$(1).toml

# Steps of each stage
define steps_synth
	$(call orfs,$(1),synth) do-yosys-canonicalize do-yosys
	$(if $(filter ulf_group,$(1)),$(call orfs,$(1),synth) do-1_synth)
endef

# Write the floorplan script before hashing, so that the floorplan reruns only when the script's output changes
define prepare_floorplan
	@$(PYTHON) flow/floorplan.py tcl --level $(1) --plan flow/outline.json --out $(FLOW_WORK)/$(1)/floorplan > /dev/null
endef

define steps_floorplan
	$(if $(filter cesena_ulf,$(1)),$(call orfs,$(1),floorplan) do-1_synth)
	$(call orfs,$(1),floorplan) do-2_1_floorplan
	@echo "flow: macros stay where the floorplan put them, the stock macro placer is not run"
	cp $(call results,$(1))/2_1_floorplan.odb $(call results,$(1))/2_2_floorplan_macro.odb
	$(call orfs,$(1),floorplan) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
endef

define steps_gp
	$(call orfs,$(1),gp) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
endef

define steps_place
	$(call orfs,$(1),place) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
endef

define steps_cts
	$(call orfs,$(1),cts) do-4_1_cts do-4_cts
endef

define steps_route
	$(call orfs,$(1),route) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef

define steps_final
	$(call orfs,$(1),final) do-finish do-gds
endef

# Write each timing view in a session of its own, since a session with several corners gives every view the slow
# clock-to-output, and derate its check arcs there (flow/common/write_view.tcl)
# Name each view's library after its corner, since OpenROAD keeps only the first of two libraries of one name, and
# make its supplies supply pins, which the timing model writes as plain inputs
# Write each view from sign-off's extraction of its corner, since the flow extracts once, at typical, and a view written
# from it gave the partitions' outputs 26 ps late at fast (a median over 1,172 hold ends at the top, release 1.5)
# Write the views from a copy of the final constraints without input drivers and loads, since the model would count
# the clock port's driver into every arc and the top adds its own, and without port delays, which the check arcs
# replace. Keep the drivers and loads apart, from which the views' transition limits are taken.
define views_of
	mkdir -p $(FLOW_WORK)/$(1)/views
	cp $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.odb $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_views.odb
	grep -v '^set_driving_cell\|^set_load\|^set_input_delay\|^set_output_delay' $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.sdc \
	  > $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_views.sdc
	grep '^set_driving_cell\|^set_load' $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.sdc \
	  > $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_views_context.sdc
	cp $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.spef $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_views.spef
	$(SIGNOFF) run signoff/$(1).toml --only parasitics -D variant=$(2) -j $(THREADS_views) --out $(FLOW_WORK)/$(1)/view_parasitics
	$(call orfs,$(1),views) FLOW_VARIANT=$(2) do-generate_abstract CORNERS=typ
	for corner in slow typ fast; do \
	  $(call orfs,$(1),views) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/common/write_view.tcl \
	    RUN_LOG_NAME_STEM=7_view_$$$$corner CORNERS=$$$$corner ULF_VIEW_CORNER=$$$$corner \
	    ULF_VIEW_SPEF_DIR=$(FLOW_WORK)/$(1)/view_parasitics/parasitics || exit 1; \
	  tclsh scripts/liberty_supplies.tcl $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/$(1)_$$$$corner.lib \
	    $(FLOW_WORK)/$(1)/views/$(1)_$$$$corner.lib $(1)_$$$$corner VDD primary_power VSS primary_ground || exit 1; \
	done
	$(OPENROAD) -no_init -no_splash -threads 1 -exit -python scripts/lef_antenna.py \
	  --odb $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.odb \
	  --lef $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)/$(1).lef --out $(FLOW_WORK)/$(1)/views/$(1).lef \
	  --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --cell-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
endef
steps_views = $(call views_of,$(1),eco)

# Timing ECO of the routed layout on sign-off's parasitics: repair in the flow's constraints, hold repair in each test
# mode's constraints in turn, then routing of every changed net, into the flow variant eco
eco_dir = $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/eco
# Hold repair in one mode's constraints, as in $(call eco_hold,RUN,LEVEL,MODE,INPUT,OUTPUT,LOG), after a session of
# the fast corner alone has chosen the registers that the port budgets count from
eco_hold = $(1) RUN_SCRIPT=$(CURDIR)/flow/common/eco_reference.tcl RUN_LOG_NAME_STEM=$(6)_reference \
  ULF_MODE_SDC=$(CURDIR)/constraints/$(2)_$(3).sdc ULF_ECO_INPUT=$(4) \
  ULF_ECO_REFERENCE=$(call eco_dir,$(2))/reference_$(6).tcl && \
  $(1) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=$(6) \
  ULF_MODE_SDC=$(CURDIR)/constraints/$(2)_$(3).sdc ULF_ECO_INPUT=$(4) ULF_ECO_OUTPUT=$(5) \
  ULF_ECO_REFERENCE=$(call eco_dir,$(2))/reference_$(6).tcl
eco_run = $(call orfs,$(1),eco) FLOW_VARIANT=eco run ULF_ECO_DIR=$(call eco_dir,$(1)) \
  ULF_SPEF_DIR=$(FLOW_WORK)/$(1)/eco_parasitics/parasitics
define steps_eco
	rm -rf $(call eco_dir,$(1)) $(FLOW_WORK)/$(1)/logs/ihp-sg13g2/$(1)/eco
	mkdir -p $(call eco_dir,$(1))
	$(SIGNOFF) run signoff/$(1).toml --only parasitics -D variant=base -j $(THREADS_eco) --out $(FLOW_WORK)/$(1)/eco_parasitics \
	  || echo "flow: $(1) routed layout not passed by parasitics, continuing only if open nets are the cause"
	$(PYTHON) scripts/partial_nets.py $(FLOW_WORK)/$(1)/eco_parasitics/report.json > $(call eco_dir,$(1))/partial_nets.txt
	$(call eco_run,$(1)) RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ULF_ODB=$(call results,$(1))/6_final.odb
	$(call eco_hold,$(call eco_run,$(1)),$(1),shift,6_0_func,6_0_shift,6_0_eco_shift)
	$(call eco_hold,$(call eco_run,$(1)),$(1),mbist,6_0_shift,6_0_mbist,6_0_eco_mbist)
	$(call eco_run,$(1)) RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route ULF_ECO_INPUT=6_0_mbist
	cp $(call eco_dir,$(1))/6_1_fill.sdc $(call eco_dir,$(1))/5_route.sdc
	$(call orfs,$(1),final) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	$(call eco_round,$(1))
endef

# Second round of the ECO: hold repair in every mode on the parasitics of the ECO's own routing, since the nets and
# clock branches that the first round adds can read up to 0.09 ns worse once extracted
eco_round_run = $(call orfs,$(1),eco) FLOW_VARIANT=eco run ULF_ECO_DIR=$(call eco_dir,$(1)) \
  ULF_SPEF_DIR=$(FLOW_WORK)/$(1)/eco_parasitics_2/parasitics ULF_ECO_STATE=cells_before_round_2.txt
define eco_round
	$(SIGNOFF) run signoff/$(1).toml --only parasitics -D variant=eco -j $(THREADS_eco) --out $(FLOW_WORK)/$(1)/eco_parasitics_2
	$(if $(wildcard flow/$(1)/eco_pins.tcl),$(call eco_round_run,$(1)) RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_pins.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_2_pins ULF_ECO_INPUT=6_final ULF_ECO_OUTPUT=6_0_2_pins)
	$(call eco_hold,$(call eco_round_run,$(1)) $(if $(wildcard flow/$(1)/eco_pins.tcl),,ULF_ECO_SAVE_STATE=1),$(1),func,$(if $(wildcard flow/$(1)/eco_pins.tcl),6_0_2_pins,6_final),6_0_2_func,6_0_eco_2_func)
	$(call eco_hold,$(call eco_round_run,$(1)),$(1),shift,6_0_2_func,6_0_2_shift,6_0_eco_2_shift)
	$(call eco_hold,$(call eco_round_run,$(1)),$(1),mbist,6_0_2_shift,6_0_2_mbist,6_0_eco_2_mbist)
	$(call eco_round_run,$(1)) RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_2_route \
	  ULF_ECO_INPUT=6_0_2_mbist ULF_HOLD_SPARE_FLOPS=1
	$(call orfs,$(1),final) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
endef

# Metal-only ECO of a level's final database from an edit file, into a flow variant of its own, as in
# make cesena_ulf-metal-eco ECO_EDITS=fix.txt [ECO_START=path/6_final.odb] [ECO_VARIANT=metal_eco]
# It is no stage of the flow, so nothing that the flow builds depends on it
THREADS_metal_eco := 4
ECO_VARIANT ?= metal_eco
eco_start = $(abspath $(or $(ECO_START),$(call eco_dir,$(1))/6_final.odb))
metal_dir = $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(ECO_VARIANT)
metal_run = $(call orfs,$(1),metal_eco) FLOW_VARIANT=$(ECO_VARIANT) run ULF_ECO_DIR=$(call metal_dir,$(1)) \
  ULF_METAL_START=$(call eco_start,$(1))
define steps_metal_eco
	@test -f "$(ECO_EDITS)" || { echo "metal-eco: name an edit file, as in ECO_EDITS=fix.txt"; exit 1; }
	@test -f $(call eco_start,$(1)) -a -f $(basename $(call eco_start,$(1))).sdc || \
	  { echo "metal-eco: $(call eco_start,$(1)) and its .sdc are needed"; exit 1; }
	@test "$(ECO_VARIANT)" != eco -a "$(ECO_VARIANT)" != base || { echo "metal-eco: ECO_VARIANT must be new"; exit 1; }
	rm -rf $(call metal_dir,$(1)) $(FLOW_WORK)/$(1)/logs/ihp-sg13g2/$(1)/$(ECO_VARIANT) \
	  $(FLOW_WORK)/$(1)/reports/ihp-sg13g2/$(1)/$(ECO_VARIANT)
	mkdir -p $(call metal_dir,$(1))
	$(call metal_run,$(1)) RUN_SCRIPT=$(CURDIR)/flow/common/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
	  ULF_METAL_EDITS=$(abspath $(ECO_EDITS))
	cp $(basename $(call eco_start,$(1))).sdc $(call metal_dir,$(1))/5_route.sdc
	cp $(basename $(call eco_start,$(1))).sdc $(call metal_dir,$(1))/6_1_fill.sdc
	$(call orfs,$(1),final) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds
	$(call metal_run,$(1)) RUN_SCRIPT=$(CURDIR)/flow/common/metal_eco_check.tcl RUN_LOG_NAME_STEM=6_2_metal_eco_check
	@cat $(call metal_dir,$(1))/metal_eco.rpt
endef
define metal_eco_rule
.PHONY: $(1)-metal-eco
$(1)-metal-eco:
	$(call steps_metal_eco,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call metal_eco_rule,$(level))))

# Edits that set the revision of ULF_ID, as in make revision-edits REVISION=0x2 EDITS=build/revision_2.txt
revision-edits:
	@test -n "$(REVISION)" -a -n "$(EDITS)" || { echo "revision-edits: give REVISION=0x2 EDITS=path"; exit 1; }
	ULF_ROOT=$(CURDIR) ULF_METAL_START=$(call eco_start,cesena_ulf) ULF_REVISION=$(REVISION) ULF_METAL_EDITS=$(abspath $(EDITS)) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/common/metal_eco_revision.tcl

# Show the metal-only ECO refusing bad edits, on a copy of the top with cells renamed as spare, ID and case cells and
# on a copy without spare cells, and the revision edits written for the first copy as in the worked example
METAL_CASES := $(FLOW_WORK)/cesena_ulf/results/ihp-sg13g2/cesena_ulf/metal_eco_selftest
metal_refuses = $(call orfs,cesena_ulf,metal_eco) FLOW_VARIANT=metal_eco_selftest run ULF_ECO_DIR=$(METAL_CASES) \
  ULF_METAL_START=$(1) ULF_METAL_EDITS=$(CURDIR)/tests/cases/metal_eco_bad.txt RUN_SCRIPT=$(CURDIR)/flow/common/metal_eco.tcl \
  RUN_LOG_NAME_STEM=$(2) > $(METAL_CASES)/$(2).log 2>&1; status=$$?; grep "^metal_eco: ERROR" $(METAL_CASES)/$(2).log; \
  if [ $$status -eq 0 ]; then echo "metal-eco-selftest: FAIL, the ECO took bad edits on $(2)"; exit 1; fi
.PHONY: revision-edits metal-eco-selftest
metal-eco-selftest:
	rm -rf $(METAL_CASES)
	mkdir -p $(METAL_CASES)
	ULF_ODB=$(call eco_start,cesena_ulf) ULF_BAD_ODB=$(METAL_CASES)/renamed.odb ULF_PLAIN_ODB=$(METAL_CASES)/plain.odb \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/cases/metal_eco_renamed.tcl
	@$(call metal_refuses,$(METAL_CASES)/renamed.odb,renamed)
	@for message in "unknown operation 'resize'" "is left unconnected, and a cell that is neither spare nor ID" \
	  "pin u_no_such_cell/A is not in the database" "net case_net_a has 2 drivers" "net case_net_b has 1 loads and no driver" \
	  "/VDD is a supply pin" "revision bit 0 is on 0 of its two tie outputs" \
	  "input ulf_spare_00_nand2_1/A of spare cell ulf_spare_00_nand2_1 is left unconnected" \
	  "ulf_spare_00_inv_0 is named as a spare inv but is sg13g2_inv_1"; do \
	  grep -qF "$$message" $(METAL_CASES)/renamed.log || { echo "metal-eco-selftest: FAIL, no error '$$message'"; exit 1; }; \
	done
	@$(call metal_refuses,$(METAL_CASES)/plain.odb,plain)
	@grep -q "the database has no spare cells" $(METAL_CASES)/plain.log || \
	  { echo "metal-eco-selftest: FAIL, a database without spare cells was taken"; exit 1; }
	$(MAKE) --no-print-directory revision-edits ECO_START=$(METAL_CASES)/renamed.odb REVISION=0x2 EDITS=$(METAL_CASES)/revision_2.txt
	@grep -v '^#' tests/cases/metal_eco_revision_2.txt > $(METAL_CASES)/revision_2_example.txt
	@tr -d '\\' < $(METAL_CASES)/revision_2.txt | grep -v '^#' | diff - $(METAL_CASES)/revision_2_example.txt || \
	  { echo "metal-eco-selftest: FAIL, the revision edits differ from the worked example"; exit 1; }
	@echo "metal-eco-selftest: PASS, every bad edit was refused and the revision edits match the worked example"

# Stage before each stage
before_floorplan = synth
before_gp = floorplan
before_place = gp
before_cts = place
before_route = cts
before_final = route
before_eco = final
before_views = eco

# Rules of one stage of one level, which reruns when the hash of its inputs or the stage before it changes
define stage_rules
$(call stamps,$(1))/$(2).hash: FORCE $(if $(and $(filter cesena_ulf,$(1)),$(filter floorplan,$(2))),$(call stamps,ulf_group)/views.done)
	$(call prepare_$(2),$(1))
	@$(PYTHON) flow/stage_hash.py $$@ $(call inputs_$(2),$(1))

$(call stamps,$(1))/$(2).done: $(call stamps,$(1))/$(2).hash \
  $(if $(before_$(2)),$(call stamps,$(1))/$(before_$(2)).done) \
  $(if $(and $(filter cesena_ulf,$(1)),$(filter floorplan,$(2))),$(call stamps,ulf_group)/views.done)
	@echo "flow: $(1) $(2)"
	$(call steps_$(2),$(1))
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(call stamps,$(1))/$(2).done
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES) views,$(eval $(call stage_rules,$(level),$(stage)))))

flow: ulf_group-eco cesena_ulf-eco

# Outlines from the first synthesis of both levels, fixed at RTL freeze
plan: ulf_group-synth cesena_ulf-synth
	$(PYTHON) flow/floorplan.py plan --group-netlist $(call results,ulf_group)/1_2_yosys.v \
	  --top-netlist $(call results,cesena_ulf)/1_2_yosys.v --out flow/outline.json

# Timing of a level's database, as in make LEVEL-report STAGE=3_place MODE=func CORNER=slow
STAGE ?= 3_place
MODE ?= func
CORNER ?= slow
$(foreach level,$(LEVELS),$(eval .PHONY: $(level)-report))
$(foreach level,$(LEVELS),$(eval $(level)-report: ; \
  ULF_LEVEL=$(level) ULF_CORNER=$$(CORNER) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  ULF_ODB=$(call results,$(level))/$$(STAGE).odb ULF_SDC=constraints/$(level)_$$(MODE).sdc \
  ULF_EXTRA_LIBS="$(wildcard $(FLOW_WORK)/ulf_group/views/*.lib)" \
  $(OPENROAD) -no_init -threads 4 -exit flow/common/report_timing.tcl \
  | tee $(FLOW_WORK)/$(level)/timing_$$(STAGE)_$$(MODE)_$$(CORNER).log))

# Layout picture of a level's database, as in make LEVEL-image STAGE=3_place
$(foreach level,$(LEVELS),$(eval .PHONY: $(level)-image))
$(foreach level,$(LEVELS),$(eval $(level)-image: ; \
  ULF_ODB=$(call results,$(level))/$$(STAGE).odb ULF_IMAGE=$(FLOW_WORK)/$(level)/$(level)_$$(STAGE).png \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/common/save_image.tcl))

# Floorplan and scan targets of a level's placed database
$(foreach level,$(LEVELS),$(eval .PHONY: $(level)-check))
$(foreach level,$(LEVELS),$(eval $(level)-check: ; \
  $(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py --level $(level) \
  --floorplan $(call results,$(level))/2_floorplan.odb --placed $(call results,$(level))/3_place.odb \
  --config flow/$(level)/config.mk --plan flow/outline.json))

# Show the floorplan check failing on a partition whose east SRAM faces outward
.PHONY: check-floorplan-fails
check-floorplan-fails:
	mkdir -p $(FLOW_WORK)/cases
	ULF_ODB=$(call results,ulf_group)/3_place.odb ULF_BAD_ODB=$(FLOW_WORK)/cases/outward_sram.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan_outward_sram.tcl
	@$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py --level ulf_group \
	  --floorplan $(call results,ulf_group)/2_floorplan.odb --placed $(FLOW_WORK)/cases/outward_sram.odb \
	  --config flow/ulf_group/config.mk --plan flow/outline.json > $(FLOW_WORK)/cases/outward_sram.log 2>&1; \
	  status=$$?; cat $(FLOW_WORK)/cases/outward_sram.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-fails: the check passed a bad floorplan"; exit 1; fi
	@grep -q "SRAM 1 is R90 with pins facing east" $(FLOW_WORK)/cases/outward_sram.log
	@echo "check-floorplan-fails: the check failed as it should"

# The partition through global placement, failing on unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies
CI_SDC ?= constraints/ulf_group_flow.sdc
ci-flow: ulf_group-gp
	ULF_ODB=$(call results,ulf_group)/3_3_place_gp.odb ULF_SDC=$(CURDIR)/$(CI_SDC) \
	  ULF_CONSTRAINTS=$(CURDIR)/constraints PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(OPENROAD) -no_init -threads 4 -exit flow/common/check_placed.tcl 2>&1 | tee $(FLOW_WORK)/ulf_group/ci_flow.log
	@if grep "STA-036[0-9]\|STA-047[0-9]" $(FLOW_WORK)/ulf_group/ci_flow.log; then \
	  echo "ci-flow: FAIL, a constraint matches nothing"; exit 1; fi
	@if grep -q "^check: FAIL" $(FLOW_WORK)/ulf_group/ci_flow.log; then echo "ci-flow: FAIL"; exit 1; fi
	@grep -q "^check: PASS" $(FLOW_WORK)/ulf_group/ci_flow.log || { echo "ci-flow: FAIL, the check did not finish"; exit 1; }
	@echo "ci-flow: PASS"

FORCE:
include make/project.mk
