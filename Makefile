# Meadowlark-OBS implementation

BUILD_DIR ?= build
NUM_CORES ?= 8
CPUS ?= 0-$(shell expr $(NUM_CORES) - 1)
RTL_DIR ?= rtl
PYTHON ?= python3
# A Python with the klayout module, for the GDS checks
PYTHON_EXE ?= python3

FLOW_CONFIG := flow/config.mk
FLOW_OUT := $(BUILD_DIR)/obs_analyzer
RESULTS := $(FLOW_OUT)/results
REPORTS := $(FLOW_OUT)/reports
LOGS := $(FLOW_OUT)/logs
STAMPS := $(FLOW_OUT)/stamps
STAGE_KEY := scripts/stage_key.sh

# Cells kept out of the design
# The platform's list bars every cell below x1 and the clock gates. DFFHQx4 is added
# because it has no scan twin. The scan flops stay usable, so repair can size them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Synthesis maps without SLVT, so SLVT comes only from repair where paths need it,
# which keeps it under its share of the cells.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# OpenROAD-flow-scripts, pinned to NUM_CORES cores
# Results go to build/obs_analyzer, where the sign-off configuration reads them.
ORFS := taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_OUT)) \
	RESULTS_DIR=$(abspath $(RESULTS)) REPORTS_DIR=$(abspath $(REPORTS)) \
	LOG_DIR=$(abspath $(LOGS)) OBJECTS_DIR=$(abspath $(FLOW_OUT)/objects) \
	RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Stage inputs
# No stage reads shift.sdc. The flow checks and sign-off read it.
COMMON_INPUTS := $(addprefix $(FLOW_CONFIG):,Paths Design Constraints Macros Corners Library) \
	flow/constraints/common.sdc flow/constraints/func.sdc
SYNTH_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):Synthesis flow/scripts/synth_keep.tcl $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):Layers $(FLOW_CONFIG):Floorplan \
	$(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v $(REPORTS)/synth_stat.txt \
	flow/scripts/floorplan.py flow/scripts/footprint.tcl flow/scripts/macro_place.tcl \
	flow/scripts/scan_replace.tcl flow/scripts/pdn.tcl flow/scripts/pdn_check.tcl flow/scripts/layer_rc.tcl
GLOBAL_PLACE_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):Placement \
	$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/scripts/post_global_place.tcl \
	flow/scripts/keepout_clear.tcl flow/scripts/input_registers.tcl flow/scripts/scan_stitch.tcl
PLACE_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):Placement $(FLOW_CONFIG):Large\ nets \
	$(RESULTS)/3_3_place_gp.odb flow/scripts/scan_enable.tcl flow/scripts/large_nets.tcl \
	flow/scripts/place_report.tcl
CTS_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):CTS $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc \
	flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/scan_order.tcl flow/scripts/sram_clock.tcl \
	flow/scripts/sram_report.tcl
ROUTE_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):Routing $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc
REPAIR_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):Routed\ repair $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc \
	flow/scripts/route_extract.tcl flow/scripts/route_repair.tcl flow/scripts/route_changed.tcl \
	flow/scripts/route_check.tcl flow/scripts/wires.tcl flow/scripts/sram_report.tcl
CLOSE_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):Closing\ ECO $(RESULTS)/6_1_repaired.odb $(RESULTS)/6_1_repaired.sdc \
	flow/scripts/route_eco.tcl flow/scripts/route_eco_apply.tcl
FINAL_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):Final\ report $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc

.PHONY: synth floorplan global-place place cts route repair close final flow-ci flow-checks \
	check-floorplan floorplan-cases clean-flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global-place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
repair: $(STAMPS)/repair.done
close: $(STAMPS)/close.done
final: $(STAMPS)/final.done

# Synthesis
$(STAMPS)/synth.key: FORCE
	@$(STAGE_KEY) $@ "$(SYNTH_DONT_USE)" $(SYNTH_INPUTS)

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	@echo "== synthesis"
	$(ORFS) do-yosys-canonicalize do-yosys DONT_USE_CELLS='$(SYNTH_DONT_USE)'
	$(ORFS) do-1_synth
	touch $@

# Floorplan, macros, taps and power grid
$(STAMPS)/floorplan.key: $(STAMPS)/synth.done FORCE
	@$(STAGE_KEY) $@ "$(DONT_USE)" $(FLOORPLAN_INPUTS)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	@echo "== floorplan"
	$(PYTHON) flow/scripts/floorplan.py --netlist $(RESULTS)/1_2_yosys.v \
		--stat $(REPORTS)/synth_stat.txt --out $(FLOW_OUT)/floorplan
	$(ORFS) do-floorplan
	touch $@

# Global placement and scan stitching
$(STAMPS)/global_place.key: $(STAMPS)/floorplan.done FORCE
	@$(STAGE_KEY) $@ "$(DONT_USE)" $(GLOBAL_PLACE_INPUTS)

$(STAMPS)/global_place.done: $(STAMPS)/global_place.key
	@echo "== global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Resizing, detailed placement and the placement report
$(STAMPS)/place.key: $(STAMPS)/global_place.done FORCE
	@$(STAGE_KEY) $@ "$(DONT_USE)" $(PLACE_INPUTS)

$(STAMPS)/place.done: $(STAMPS)/place.key
	@echo "== detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/place_report.tcl) RUN_LOG_NAME_STEM=3_6_place_report
	sed -n '/GRT-0096/,/^Total/p' $(LOGS)/3_6_place_report.log >>$(REPORTS)/3_place_summary.txt
	touch $@

# Clock tree
$(STAMPS)/cts.key: $(STAMPS)/place.done FORCE
	@$(STAGE_KEY) $@ "$(DONT_USE)" $(CTS_INPUTS)

$(STAMPS)/cts.done: $(STAMPS)/cts.key
	@echo "== clock tree"
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.key: $(STAMPS)/cts.done FORCE
	@$(STAGE_KEY) $@ "$(DONT_USE)" $(ROUTE_INPUTS)

$(STAMPS)/route.done: $(STAMPS)/route.key
	@echo "== routing"
	$(ORFS) do-route
	touch $@

# Route the nets that a repair unwired, around the others: ORFS command, results folder, input,
# output and name stem. Each attempt is a route and a check, each in a session of its own, and a
# check that leaves nets to route again writes STEM_N for the next attempt.
ROUTE_ATTEMPTS := 4

define route_changed
	rm -f $(2)/$(4).odb
	input=$(3); \
	for attempt in $$(seq 1 $(ROUTE_ATTEMPTS)); do \
		$(1) run RUN_SCRIPT=$(abspath flow/scripts/route_changed.tcl) RUN_LOG_NAME_STEM=$(5)_$$attempt \
			OBS_ROUTE_INPUT=$$input OBS_ROUTE_STEM=$(5) OBS_ROUTE_ATTEMPT=$$attempt \
			OBS_ROUTE_SUMMARY=5_4_repair.txt || exit 1; \
		$(1) run RUN_SCRIPT=$(abspath flow/scripts/route_check.tcl) RUN_LOG_NAME_STEM=$(5)_check_$$attempt \
			OBS_ROUTE_OUTPUT=$(4) OBS_ROUTE_STEM=$(5) \
			OBS_ROUTE_ATTEMPT=$$attempt OBS_ROUTE_ATTEMPTS=$(ROUTE_ATTEMPTS) \
			OBS_ROUTE_SUMMARY=5_4_repair.txt || exit 1; \
		if [ -f $(2)/$(4).odb ]; then break; fi; \
		input=$(5)_$$attempt; \
	done; \
	test -f $(2)/$(4).odb
endef

# Repair on the extracted wires of the routed database, then a route of the changed nets alone
$(STAMPS)/repair.key: $(STAMPS)/route.done FORCE
	@$(STAGE_KEY) $@ "$(DONT_USE)" $(REPAIR_INPUTS)

$(STAMPS)/repair.done: $(STAMPS)/repair.key
	@echo "== routed repair"
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/route_extract.tcl) RUN_LOG_NAME_STEM=5_4_extract \
		OBS_EXTRACT_INPUT=5_route OBS_EXTRACT_SPEF=5_4_repair_before.spef
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/route_repair.tcl) RUN_LOG_NAME_STEM=5_4_repair \
		OBS_REPAIR_INPUT=5_route OBS_REPAIR_SPEF=5_4_repair_before.spef OBS_REPAIR_OUTPUT=5_4_edited
	$(call route_changed,$(ORFS),$(RESULTS),5_4_edited,6_1_repaired,5_4_route)
	touch $@

# Closing ECO on the repaired database: threshold-voltage swaps only, so no wire changes
$(STAMPS)/close.key: $(STAMPS)/repair.done FORCE
	@$(STAGE_KEY) $@ "$(DONT_USE)" $(CLOSE_INPUTS)

$(STAMPS)/close.done: $(STAMPS)/close.key
	@echo "== closing ECO"
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/route_eco.tcl) RUN_LOG_NAME_STEM=5_5_close \
		OBS_CLOSE_INPUT=6_1_repaired OBS_CLOSE_OUTPUT=6_1_fill
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/route_eco_apply.tcl) RUN_LOG_NAME_STEM=5_6_close_apply \
		OBS_CLOSE_INPUT=6_1_repaired OBS_CLOSE_OUTPUT=6_1_fill
	touch $@

# Final report and GDS, from the repaired database
$(STAMPS)/final.key: $(STAMPS)/close.done FORCE
	@$(STAGE_KEY) $@ "$(DONT_USE)" $(FINAL_INPUTS)

$(STAMPS)/final.done: $(STAMPS)/final.key
	@echo "== final"
	$(ORFS) do-6_final.sdc do-6_report do-gds
	touch $@

# Late kit update by ECO
# A script builds the variant kit from the installed one, and the ECO runs on a copy of the frozen
# final database with the variant as its platform. The frozen database stays as it is.
ECO_OUT := $(BUILD_DIR)/eco
ECO_PLATFORM := $(ECO_OUT)/platform
ECO_RESULTS := $(ECO_OUT)/results
ECO_STAMPS := $(ECO_OUT)/stamps
ORFS_ECO := taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(ECO_OUT)) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) \
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) REPORTS_DIR=$(abspath $(ECO_OUT)/reports) \
	LOG_DIR=$(abspath $(ECO_OUT)/logs) OBJECTS_DIR=$(abspath $(ECO_OUT)/objects) \
	RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ECO_INPUTS = $(COMMON_INPUTS) $(FLOW_CONFIG):Routed\ repair $(FLOW_CONFIG):Closing\ ECO \
	$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc eco/replace_banned.tcl flow/scripts/route_extract.tcl \
	flow/scripts/route_repair.tcl flow/scripts/route_changed.tcl flow/scripts/route_check.tcl \
	flow/scripts/route_eco.tcl flow/scripts/route_eco_apply.tcl flow/scripts/wires.tcl \
	flow/scripts/sram_report.tcl \
	$(ECO_STAMPS)/kit.key

.PHONY: eco variant-kit
eco: $(ECO_STAMPS)/eco.done
variant-kit: $(ECO_STAMPS)/kit.done

# Variant kit and its test
$(ECO_STAMPS)/kit.key: FORCE
	@$(STAGE_KEY) $@ "" eco/variant_kit.py tests/eco/check_variant.py

$(ECO_STAMPS)/kit.done: $(ECO_STAMPS)/kit.key
	@echo "== variant kit"
	rm -rf $(ECO_PLATFORM)
	$(PYTHON) eco/variant_kit.py --out $(ECO_PLATFORM)
	$(PYTHON) tests/eco/check_variant.py $(ECO_PLATFORM)
	touch $@

# Banned cells, repair on the variant's wires, a new route, the final report and GDS
# A new route can raise the slew of a large net past its limit (a net of 92 loads went from 180 to
# 334 ps at the same length), so the routed repair and the closing ECO run again while the closing
# ECO still counts a slew miss, up to ECO_ROUNDS rounds in all.
ECO_ROUNDS := 2

$(ECO_STAMPS)/eco.key: $(STAMPS)/final.done $(ECO_STAMPS)/kit.done FORCE
	@$(STAGE_KEY) $@ "$(DONT_USE) rounds $(ECO_ROUNDS)" $(ECO_INPUTS)

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.key
	@echo "== ECO"
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/frozen.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/frozen.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/replace_banned.tcl) RUN_LOG_NAME_STEM=5_3_eco \
		OBS_BANNED_CELLS=$(abspath $(ECO_PLATFORM))/banned_cells.txt
	$(MAKE) --no-print-directory eco-round ECO_ROUND=1 ECO_ROUND_INPUT=5_3_eco
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
		if grep -q "^after   max slew violations 0," $(ECO_OUT)/reports/5_5_route_eco.txt; then \
			break; \
		fi; \
		$(MAKE) --no-print-directory eco-round ECO_ROUND=$$round ECO_ROUND_INPUT=6_1_fill || exit 1; \
	done
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	touch $@

# One round on the ECO database: the routed repair, then the closing ECO, each report kept by round
.PHONY: eco-round
eco-round:
	@echo "== ECO round $(ECO_ROUND), from $(ECO_ROUND_INPUT)"
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/scripts/route_extract.tcl) RUN_LOG_NAME_STEM=5_4_extract_$(ECO_ROUND) \
		OBS_EXTRACT_INPUT=$(ECO_ROUND_INPUT) OBS_EXTRACT_SPEF=5_4_repair_before.spef
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/scripts/route_repair.tcl) RUN_LOG_NAME_STEM=5_4_repair_$(ECO_ROUND) \
		OBS_REPAIR_INPUT=$(ECO_ROUND_INPUT) OBS_REPAIR_SPEF=5_4_repair_before.spef OBS_REPAIR_OUTPUT=5_4_edited
	$(call route_changed,$(ORFS_ECO),$(ECO_RESULTS),5_4_edited,6_1_repaired,5_4_route_round$(ECO_ROUND))
	cp $(ECO_OUT)/reports/5_4_repair.txt $(ECO_OUT)/reports/5_4_repair_round$(ECO_ROUND).txt
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/scripts/route_eco.tcl) RUN_LOG_NAME_STEM=5_5_close_$(ECO_ROUND) \
		OBS_CLOSE_INPUT=6_1_repaired OBS_CLOSE_OUTPUT=6_1_fill
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/scripts/route_eco_apply.tcl) RUN_LOG_NAME_STEM=5_6_close_apply_$(ECO_ROUND) \
		OBS_CLOSE_INPUT=6_1_repaired OBS_CLOSE_OUTPUT=6_1_fill
	cp $(ECO_OUT)/reports/5_5_route_eco.txt $(ECO_OUT)/reports/5_5_route_eco_round$(ECO_ROUND).txt

# Hand-off views: GDS, LEF abstract, a Liberty model per corner, netlist, SPEF and SDC
# Each timing model is written in a session of its own, with only its corner loaded.
VIEW_CORNERS := slow typ fast

# Write the views of one database: ORFS command, results folder, views folder
define write_views
	mkdir -p $(3)
	for corner in $(VIEW_CORNERS); do \
		$(1) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
			OBS_VIEW_DIR=$(abspath $(3)) || exit 1; \
	done
	cp $(2)/6_final.gds $(3)/obs_analyzer.gds
	cp $(2)/6_final.v $(3)/obs_analyzer.v
	cp $(2)/6_final.spef $(3)/obs_analyzer.spef
	cp flow/constraints/common.sdc flow/constraints/func.sdc flow/constraints/shift.sdc $(3)/
	ls -l $(3)
endef

.PHONY: views eco-views
views: $(STAMPS)/final.done
	$(call write_views,$(ORFS),$(RESULTS),$(FLOW_OUT)/views)

eco-views: $(ECO_STAMPS)/eco.done
	$(call write_views,$(ORFS_ECO),$(ECO_RESULTS),$(ECO_OUT)/views)

# SRAM clock leads and timing on sign-off's parasitics of the final database
.PHONY: sram-report
sram-report:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/sram_final.tcl) RUN_LOG_NAME_STEM=6_sram \
		OBS_SIGNOFF_DIR=$(abspath build/signoff/obs_analyzer)
	cat $(REPORTS)/6_sram.txt

# Hold buffers by the mode that needs them, on both final databases
.PHONY: hold-buffers
hold-buffers:
	taskset -c $(CPUS) openroad -python -exit tools/hold_buffers.py --db $(RESULTS)/6_final.odb \
		--out $(REPORTS)/hold_buffers.txt
	taskset -c $(CPUS) openroad -python -exit tools/hold_buffers.py --db $(ECO_RESULTS)/6_final.odb \
		--out $(ECO_OUT)/reports/hold_buffers.txt

# CI: flow through global placement, then its checks
flow-ci: $(STAMPS)/global_place.done
	$(MAKE) --no-print-directory flow-checks PLACED_ODB=$(RESULTS)/3_3_place_gp.odb

# Flow checks on a placed database, in both modes
# A constraint that matches nothing only warns in OpenSTA, so the log is searched for it.
PLACED_ODB ?= $(RESULTS)/3_place.odb
flow-checks:
	@for mode in func shift; do \
		echo "== flow checks, $$mode mode"; \
		OBS_MODE=$$mode OBS_CHECK_ODB=$(abspath $(PLACED_ODB)) \
			$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/flow_check.tcl) \
			RUN_LOG_NAME_STEM=flow_check_$$mode || exit 1; \
		if grep -E "\[WARNING STA-[0-9]+\] (.*'[^']*' not found|.*clock not found|no valid objects)" \
			$(LOGS)/flow_check_$$mode.log; then \
			echo "flow checks: constraints above match nothing in $$mode mode"; exit 1; \
		fi; \
	done
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(PLACED_ODB)

# Floorplan and scan targets
check-floorplan:
	taskset -c $(CPUS) openroad -python -exit tests/floorplan/check_floorplan.py \
		--start $(RESULTS)/2_floorplan.odb --placed $(PLACED_ODB) --settings $(FLOW_CONFIG)

floorplan-cases:
	taskset -c $(CPUS) tests/floorplan/cases/run_cases.sh $(RESULTS)/2_floorplan.odb $(PLACED_ODB) \
		$(FLOW_OUT)/floorplan-cases

clean-flow:
	rm -rf $(FLOW_OUT)

# Checks of every landing
.PHONY: ci model cases
ci:
	NUM_CORES=$(NUM_CORES) tests/run_ci.sh

model:
	$(PYTHON) tests/model/run_model_tests.py

cases:
	$(PYTHON) model/gen_cases.py

# Sign-off: both databases rebuilt to GDS with their views, the signoff command, then the project's own checks
# Every step runs even when an earlier one fails, and the target fails if any did. The frozen
# database is signed off before the ECO is built, because a signoff run beside a detailed route
# needs more memory than the machine has (about 20 GB and 36 GB at 10 cores).
SIGNOFF_JOBS = $(NUM_CORES)

# Add SIGNOFF_FLAGS=--release for the release, which allows no open item
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-frozen signoff-eco own-checks
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED"; else echo "make signoff: passed"; fi; \
	exit $$status

# Put sign-off's parasitics and IR results of one run into its views: run folder, views folder
define signoff_into_views
	mkdir -p $(2)/ir
	cp $(1)/parasitics/SS.spef $(1)/parasitics/TT.spef $(1)/parasitics/FF.spef $(2)/
	cp $(1)/ir/*.voltage.csv $(2)/ir/
	$(PYTHON) -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["ir"]; \
		print("\n".join(item["name"] + ": " + item["text"] for item in check["items"] if item["name"].startswith("drop/")))' \
		$(1)/report.json >$(2)/ir/figures.txt
endef

# Frozen database: views, signoff, then sign-off's results into the views
signoff-frozen: views
	@echo "== signoff, frozen database"
	@status=0; \
	signoff run signoff/obs_analyzer.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) >$(FLOW_OUT)/signoff.log 2>&1 || status=1; \
	cat $(FLOW_OUT)/signoff.log; \
	exit $$status
	$(call signoff_into_views,build/signoff/obs_analyzer,$(FLOW_OUT)/views)

# ECO database: views, signoff, then sign-off's results into the views
signoff-eco: eco-views
	@echo "== signoff, ECO database"
	@status=0; \
	signoff run signoff/obs_analyzer_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) >$(ECO_OUT)/signoff.log 2>&1 || status=1; \
	cat $(ECO_OUT)/signoff.log; \
	exit $$status
	$(call signoff_into_views,build/signoff/obs_analyzer_eco,$(ECO_OUT)/views)

# The project's own checks of both final databases, each with its bad inputs
own-checks: $(STAMPS)/final.done $(ECO_STAMPS)/eco.done
	@status=0; \
	echo "== scan shift simulation, frozen and ECO netlists"; \
	for netlist in $(RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v; do \
		SCAN_FULL=1 SCAN_RUN_LIMIT=1800 tests/scan/run.sh $$netlist $(FLOW_OUT)/scan/chains.txt \
			$$(dirname $$netlist)/../scan-check || status=1; \
	done; \
	tests/scan/cases/run_cases.sh $(RESULTS)/6_final.v $(FLOW_OUT)/scan/chains.txt $(FLOW_OUT)/scan-cases || status=1; \
	echo "== four-state reset simulation"; \
	tests/xprop/run.sh || status=1; \
	echo "== floorplan, layout and scan targets, frozen and ECO databases"; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory floorplan-cases PLACED_ODB=$(RESULTS)/6_final.odb || status=1; \
	echo "== ECO exit checks"; \
	$(PYTHON_EXE) tests/eco/check_banned.py --netlist $(RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v \
		--gds $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds || status=1; \
	taskset -c $(CPUS) openroad -python -exit tests/eco/check_frozen.py \
		--frozen $(RESULTS)/6_final.odb --eco $(ECO_RESULTS)/6_final.odb || status=1; \
	tests/eco/cases/run_exit_cases.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
		$(ECO_OUT)/exit-cases || status=1; \
	tests/eco/cases/run_variant_cases.sh $(ECO_PLATFORM) $(ECO_OUT)/variant-cases || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks: FAILED"; else echo "own checks: passed"; fi; \
	exit $$status
