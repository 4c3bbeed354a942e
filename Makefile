SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_DIR = build/flow

# BLOCKS
# The released three-lane block is the default. BLOCK=pi0_rejector_4lane runs the same stages on the four-lane
# derivative, whose settings add to the block's in flow/config_4lane.mk.
BLOCK ?= pi0_rejector
BLOCK_CONFIG = $(if $(filter pi0_rejector_4lane,$(BLOCK)),flow/config_4lane.mk,flow/config.mk)
RESULTS = $(FLOW_DIR)/results/asap7/$(BLOCK)/base
REPORTS = $(FLOW_DIR)/reports/asap7/$(BLOCK)/base
LOGS = $(FLOW_DIR)/logs/asap7/$(BLOCK)/base

# The platform sets DONT_USE_CELLS after the design's config, so it is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BLOCK_CONFIG) WORK_HOME=$(FLOW_DIR) \
	NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth cells floorplan place route finish ci-flow early

# ROUTE LOCK
# Detailed routes and sign-off runs take this lock, so that no two of them run at once. Two builds on the machine
# share it by naming one file (ROUTE_LOCK=/var/cache/route.lock).
ROUTE_LOCK ?= build/route.lock

# FLOW
# The derivative is synthesized inside its sources copy, so that its netlist names the same source files as the
# block's.
ORFS_DERIVATIVE = cd $(DERIVATIVE_SOURCES) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(BLOCK_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_DIR)

synth:
ifeq ($(BLOCK),pi0_rejector_4lane)
	$(MAKE) --no-print-directory sources-4lane
	$(ORFS_DERIVATIVE) synth
else
	$(ORFS) synth
endif

cells:
ifeq ($(BLOCK),pi0_rejector_4lane)
	$(MAKE) --no-print-directory sources-4lane
	$(ORFS_DERIVATIVE) run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/flow/unit_cells.tcl"
else
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-c flow/unit_cells.tcl"
endif

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=flow/placed_reports.tcl RUN_LOG_NAME_STEM=3_placed_reports
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_BOXES=$(REPORTS)/placed_boxes.txt \
		openroad -python -no_init -no_splash -exit flow/picture_units.py
	PICTURE_BOXES=$(REPORTS)/placed_boxes.txt PICTURE=$(REPORTS)/placed.png klayout -zz -r flow/picture.py

# DROP ESTIMATE
# The static drop before routing, fed at the bump points, with the power split of the base's sign-off (signoff --only
# power,ir on the signed base: 85.70 mW; cells 26.92 mW, of it 9.61 mW in the clock tree and 9.41 mW in the
# registers; 3.00 mW of Liberty power per macro plus the 1.2 mW macro rule). IR_STAGE=3_place makes up the clock tree
# (mean of five trees and their range); IR_STAGE=4_cts takes the built tree and came within 0.1 point of sign-off on
# the base. The derivative's figures are the base's scaled by its registers (1.198) and other cells' area (1.221).
# The estimate judges the grid before routing and stops nothing: sign-off's figure on the routed block counts.
IR_STAGE ?= 3_place
IR_PREFIX = $(firstword $(subst _, ,$(IR_STAGE)))
ifeq ($(BLOCK),pi0_rejector_4lane)
IR_CELL_POWER_MW = 32.43
IR_CLOCK_POWER_MW = 11.51
IR_SEQUENTIAL_POWER_MW = 11.27
else
IR_CELL_POWER_MW = 26.92
IR_CLOCK_POWER_MW = 9.61
IR_SEQUENTIAL_POWER_MW = 9.41
endif
IR_MACRO_POWER_MW = 3.00
IR_MACRO_RULE_MW = 1.2
IR_CLOCK_ACTIVITY = clk_port=0.15 clk_reg_port=0.1 clk_regs=0.2 clk_always=0.8

.PHONY: ir-estimate ir-estimate-cts
ir-estimate:
	openroad -python -no_init -no_splash -exit scripts/power_sources.py $(RESULTS)/$(IR_STAGE).odb \
		$(REPORTS)/$(IR_PREFIX)_ir_points.txt
	IR_DB=$(RESULTS)/$(IR_STAGE).odb IR_POINTS=$(REPORTS)/$(IR_PREFIX)_ir_points.txt \
		IR_CELL_POWER_MW=$(IR_CELL_POWER_MW) IR_CLOCK_POWER_MW=$(IR_CLOCK_POWER_MW) \
		IR_SEQUENTIAL_POWER_MW=$(IR_SEQUENTIAL_POWER_MW) IR_MACRO_POWER_MW=$(IR_MACRO_POWER_MW) \
		IR_MACRO_RULE_MW=$(IR_MACRO_RULE_MW) IR_CLOCK_ACTIVITY="$(IR_CLOCK_ACTIVITY)" \
		IR_REPORT=$(REPORTS)/$(IR_PREFIX)_ir_estimate.rpt IR_VOLTAGES=$(REPORTS)/$(IR_PREFIX)_ir_voltage \
		openroad -no_init -no_splash -threads 8 -exit flow/ir_estimate.tcl > $(LOGS)/$(IR_PREFIX)_ir_estimate.log 2>&1
	@grep '^ir_drop\|^  within\|^M7' $(REPORTS)/$(IR_PREFIX)_ir_estimate.rpt

ir-estimate-cts:
	$(MAKE) --no-print-directory ir-estimate IR_STAGE=4_cts

# GRID RULES
# The platform's rule deck on the grid of the placed block, over the whole die rather than sign-off's sample of
# windows. The placed database is streamed to GDS in a work folder of its own.
GRID_STAGE ?= 3_place
GRID_DB ?= $(RESULTS)/$(GRID_STAGE).odb
GRID_WORK = build/grid_drc/$(BLOCK)
GRID_RESULTS = $(GRID_WORK)/results/asap7/$(BLOCK)/base

.PHONY: grid-drc
grid-drc:
	rm -rf $(GRID_WORK)
	mkdir -p $(GRID_RESULTS) $(GRID_WORK)/logs/asap7/$(BLOCK)/base
	printf '%s\n' "read_db $(GRID_DB)" "foreach net [[ord::get_db_block] getNets] {" \
		"  if {[\$$net getSigType] ni {POWER GROUND} && [\$$net getWire] ne {NULL}} { odb::dbWire_destroy [\$$net getWire] }" \
		"}" "write_def $(GRID_RESULTS)/6_final.def" > $(GRID_WORK)/write_def.tcl
	openroad -no_init -no_splash -exit $(GRID_WORK)/write_def.tcl > $(GRID_WORK)/write_def.log 2>&1
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BLOCK_CONFIG) WORK_HOME=$(GRID_WORK) do-gds \
		> $(GRID_WORK)/gds.log 2>&1
	$(PYTHON_EXE) scripts/grid_drc.py $(GRID_RESULTS)/6_final.gds $(GRID_WORK)

# CHECKS
ci-flow: place
	for mode in flow func shift; do \
		CHECK_MODE=$$mode $(ORFS) run RUN_SCRIPT=flow/check_mode.tcl RUN_LOG_NAME_STEM=3_check_$$mode || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=flow/checks.tcl RUN_LOG_NAME_STEM=3_checks
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb
	signoff run signoff/$(BLOCK).toml --early $(RESULTS)/3_place.odb

early:
	signoff run signoff/$(BLOCK).toml --early $(RESULTS)/3_place.odb

# TARGETS
# Every check runs, and the target fails at the end if any of them failed.
TARGET_RESULTS ?= $(RESULTS)
TARGET_LAYOUT = $(or $(firstword $(wildcard $(addprefix $(TARGET_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))),$(TARGET_RESULTS)/3_place.odb)

.PHONY: targets
targets:
	status=0; \
	python3 scripts/targets/four_state.py || status=1; \
	python3 scripts/targets/clock_gating.py || status=1; \
	python3 scripts/targets/power_up.py || status=1; \
	python3 scripts/targets/gated_flops.py $(TARGET_RESULTS)/1_2_yosys.v || status=1; \
	python3 scripts/targets/slvt_share.py $(TARGET_LAYOUT) || status=1; \
	python3 scripts/targets/utilization.py $(TARGET_RESULTS)/2_floorplan.odb --synth $(TARGET_RESULTS)/1_synth.odb || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The model and function checks run beside the flow, each into its own log, and the summary line counts the three
# steps. Synthesis and global placement take most of the time, so the flow stops after detailed placement.
.PHONY: ci ci-model ci-function
ci:
	@mkdir -p build
	@status_model=0; status_function=0; status_flow=0; \
	$(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-model > build/ci-model.log 2>&1 & model_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow || status_flow=1; \
	wait $$model_pid || status_model=1; \
	wait $$function_pid || status_function=1; \
	cat build/ci-model.log build/ci-function.log; \
	failed=$$((status_model + status_function + status_flow)); \
	echo "$$((3 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m unittest discover -s model/tests -t .
	python3 -m unittest discover -s scripts/targets
	$(MAKE) --no-print-directory eco-timing-test

# The base's function checks and the four-lane derivative's run side by side, each into its own folder and log,
# beside the base's power-up runs from random starts. The derivative's sources copy and vectors are made first
# (vectors-4lane-check), and the target fails if any of the three fails.
ci-function:
	@mkdir -p build/signoff
	@status_base=0; status_4lane=0; status_power_up=0; \
	signoff run signoff/pi0_rejector.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function \
		> build/ci-function-base.log 2>&1 & base_pid=$$!; \
	python3 scripts/targets/power_up.py --seeds 100 --jobs 3 > build/ci-power-up.log 2>&1 & power_up_pid=$$!; \
	{ $(MAKE) --no-print-directory vectors-4lane-check && \
		signoff run signoff/$(DERIVATIVE).toml --only design,bench,coverage,mutants -j 6 \
		--out build/signoff/ci-function-4lane; } > build/ci-function-4lane.log 2>&1 || status_4lane=1; \
	wait $$base_pid || status_base=1; \
	wait $$power_up_pid || status_power_up=1; \
	cat build/ci-function-base.log build/ci-function-4lane.log build/ci-power-up.log; \
	echo "function: pi0_rejector $$(test $$status_base -eq 0 && echo passed || echo failed)," \
		"$(DERIVATIVE) $$(test $$status_4lane -eq 0 && echo passed || echo failed)," \
		"power-up runs $$(test $$status_power_up -eq 0 && echo passed || echo failed)"; \
	test $$((status_base + status_4lane + status_power_up)) -eq 0

# CLOCK TREE AND GLOBAL ROUTE
# The stage hooks write the slack, clock group and cell summaries. Skew is measured at both corners by the project
# script, and the target fails if either corner misses. The script estimates wires from placement, also after global
# routing, because the flow writes no parasitics before extraction. The worst paths at each corner are written by
# flow/worst_paths.tcl, which takes its wires from the route guides once they exist.
.PHONY: cts groute
cts:
	$(ORFS) cts
	PICTURE_ODB=$(RESULTS)/4_cts.odb PICTURE_BOXES=$(REPORTS)/clock_boxes.txt \
		openroad -no_init -no_splash -exit flow/cts_picture.tcl
	PICTURE_BOXES=$(REPORTS)/clock_boxes.txt PICTURE=$(REPORTS)/clock_tree.png klayout -zz -r flow/picture.py
	status=0; \
	for corner in slow fast; do \
		SKEW_DB=$(RESULTS)/4_cts.odb SKEW_CORNER=$$corner openroad -no_init -no_splash -exit \
			scripts/targets/clock_skew.tcl > $(REPORTS)/4_cts_skew_$$corner.txt 2>&1 || status=1; \
		grep '^clock_skew' $(REPORTS)/4_cts_skew_$$corner.txt; \
		PATHS_DB=$(RESULTS)/4_cts.odb PATHS_CORNER=$$corner PATHS_REPORT=$(REPORTS)/4_cts_paths_$$corner.txt \
			openroad -no_init -no_splash -exit flow/worst_paths.tcl > $(REPORTS)/4_cts_paths_$$corner.log 2>&1 \
			|| { status=1; tail -2 $(REPORTS)/4_cts_paths_$$corner.log; }; \
	done; \
	exit $$status

groute:
	$(ORFS) grt
	status=0; \
	for corner in slow fast; do \
		SKEW_DB=$(RESULTS)/5_1_grt.odb SKEW_CORNER=$$corner openroad -no_init -no_splash -exit \
			scripts/targets/clock_skew.tcl > $(REPORTS)/5_1_grt_skew_$$corner.txt 2>&1 || status=1; \
		grep '^clock_skew' $(REPORTS)/5_1_grt_skew_$$corner.txt; \
		PATHS_DB=$(RESULTS)/5_1_grt.odb PATHS_CORNER=$$corner PATHS_REPORT=$(REPORTS)/5_1_grt_paths_$$corner.txt \
			openroad -no_init -no_splash -exit flow/worst_paths.tcl > $(REPORTS)/5_1_grt_paths_$$corner.log 2>&1 \
			|| { status=1; tail -2 $(REPORTS)/5_1_grt_paths_$$corner.log; }; \
	done; \
	exit $$status

# ROUTING AND FINISHING
# finish writes 6_final.odb, its extracted 6_final.spef, the netlist and the merged GDS.
route:
	mkdir -p $(dir $(ROUTE_LOCK))
	flock $(ROUTE_LOCK) $(ORFS) route

finish:
	$(ORFS) finish
	$(PYTHON_EXE) flow/gds_picture.py $(RESULTS)/6_final.gds $(REPORTS)/routed.png
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_BOXES=$(REPORTS)/routed_boxes.txt \
		openroad -python -no_init -no_splash -exit flow/picture_units.py
	PICTURE_BOXES=$(REPORTS)/routed_boxes.txt PICTURE=$(REPORTS)/routed_units.png klayout -zz -r flow/picture.py

# TIMING ECO
# The routed base is copied into a variant of its own and repaired there on its extracted wires. Where the repair
# changes nothing, the base stands unchanged as the result. Otherwise the touched nets are routed again by the
# detailed router on the routed database, which keeps every other wire unless a violation needs it moved
# (flow/eco_detailed_route.tcl), and the result is filled, extracted and streamed to GDS. The
# markers that the base route left are the most that the ECO may leave. Runs repeat exactly only at the same thread
# count, so the ECO stages are pinned to eight threads like the flow.
ECO_VARIANT ?= eco
ECO_CORES ?= 8
ECO_ROUTE_ITERATIONS ?= 12
ECO_RESULTS = $(FLOW_DIR)/results/asap7/$(BLOCK)/$(ECO_VARIANT)
ECO_INPUTS = 6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v 1_2_yosys.sdc
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)
ECO_LOGS = $(FLOW_DIR)/logs/asap7/$(BLOCK)/$(ECO_VARIANT)
# A pin without access point stops the route, and the stage runs again with the nets it lists (FLW-0938).
ECO_RELEASE = $(FLOW_DIR)/objects/asap7/$(BLOCK)/$(ECO_VARIANT)/eco_route_release.txt

# The stage is redone only when the content of its inputs changes: their digest, with the scripts and settings of the
# stage, is kept beside the results, and a later call with the same digest keeps them as they are.
ECO_STAMP = $(ECO_RESULTS)/eco_inputs.sha256
ECO_STAMP_FILES = $(addprefix $(RESULTS)/,$(ECO_INPUTS)) $(REPORTS)/5_route_drc.rpt flow/eco_timing.tcl \
	flow/eco_detailed_route.tcl flow/config.mk $(filter-out flow/config.mk,$(BLOCK_CONFIG))

.PHONY: eco-timing
eco-timing: finish
	@for file in $(ECO_STAMP_FILES); do \
		test -e $$file || { echo "eco-timing: missing $$file"; exit 1; }; \
	done
	@digest=$$( (sha256sum $(ECO_STAMP_FILES) | cut -d' ' -f1; echo $(ECO_CORES) $(ECO_ROUTE_ITERATIONS)) | sha256sum); \
	if test -s $(ECO_STAMP) && test "$$(cat $(ECO_STAMP))" = "$$digest" \
		&& test -s $(ECO_RESULTS)/6_final.odb -a -s $(ECO_RESULTS)/6_final.spef -a -s $(ECO_RESULTS)/6_final.v \
			-a -s $(ECO_RESULTS)/6_final.gds; then \
		echo "eco-timing: inputs unchanged since $(ECO_STAMP) was written, results kept"; \
	else \
		$(MAKE) --no-print-directory eco-timing-run && echo "$$digest" > $(ECO_STAMP); \
	fi

.PHONY: eco-timing-run
eco-timing-run:
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(addprefix $(RESULTS)/,$(ECO_INPUTS)) $(ECO_RESULTS)/
	rm -f $(ECO_RELEASE)
	mkdir -p $(dir $(ECO_RELEASE))
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
		if flock $(ROUTE_LOCK) $(ECO_ORFS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing \
			ECO_ROUTE_MARKERS=$$(grep -c '^violation type' $(REPORTS)/5_route_drc.rpt) \
			DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) ECO_RELEASE_FILE=$(abspath $(ECO_RELEASE)); then \
			echo "eco-timing: routed at attempt $$attempt"; break; \
		fi; \
		cp $(ECO_LOGS)/6_0_eco_timing.log $(ECO_LOGS)/6_0_eco_timing_attempt$$attempt.log; \
		grep -q 'FLW-0938' $(ECO_LOGS)/6_0_eco_timing.log || exit 1; \
		echo "eco-timing: attempt $$attempt stopped at FLW-0938, the guard routes again"; \
		test $$attempt -lt $(ECO_ROUTE_ATTEMPTS) || { echo "eco-timing: no route in $$attempt attempts"; exit 1; }; \
	done
	if test -e $(ECO_RESULTS)/eco_unchanged; then \
		cp $(RESULTS)/6_final.v $(RESULTS)/6_final.gds $(ECO_RESULTS)/; \
	else \
		$(ECO_ORFS) do-6_report && $(ECO_ORFS) do-gds; \
	fi
	@for file in odb spef v gds; do \
		test -s $(ECO_RESULTS)/6_final.$$file || { echo "eco-timing: 6_final.$$file was not written"; exit 1; }; \
	done

# The routing section of the ECO against a stub router.
.PHONY: eco-timing-test
eco-timing-test:
	ECO_TEST_DIR=build/eco_timing_test FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -threads 1 -exit flow/eco_timing_test.tcl

# The clock clearance of the functional ECOs' placement (flow/eco_clock_clearance.tcl) on the signed database.
.PHONY: eco-clearance-test
eco-clearance-test:
	CLEARANCE_TEST_DB=$(SIGNED)/6_final.odb openroad -no_init -no_splash -threads 1 -exit \
		flow/eco_clock_clearance_test.tcl

# FUNCTIONAL ECOS
# Each ECO applies its RTL patches to a copy of the sources and synthesises the copy with the flow's settings, from
# inside the copy so that the netlist names the same source files as the base's. flow/eco_patch.py copies the changed
# cones into the routed start, the ECO session places the new cells and repairs, and the route session, under the
# route lock, routes the touched nets on the routed database (flow/eco_detailed_route.tcl). ECO A starts from ECO B's
# result and carries both patches. The new netlist stays as the variant's 1_2_yosys.v, which sign-off reads as
# files.synth with -D results=<variant folder>.
FUNCTIONAL_WORK ?= $(FLOW_DIR)
FUNCTIONAL_RESULTS = $(FUNCTIONAL_WORK)/results/asap7/pi0_rejector
FUNCTIONAL_FOLDERS = $(foreach kind,results logs reports objects,\
	$(FUNCTIONAL_WORK)/$(kind)/asap7/pi0_rejector/$(FUNCTIONAL_VARIANT))
FUNCTIONAL_REPORTS = $(FUNCTIONAL_WORK)/reports/asap7/pi0_rejector/$(FUNCTIONAL_VARIANT)
FUNCTIONAL_SOURCES = $(FUNCTIONAL_WORK)/sources/$(FUNCTIONAL_VARIANT)
FUNCTIONAL_LOGS = $(FUNCTIONAL_WORK)/logs/asap7/pi0_rejector/$(FUNCTIONAL_VARIANT)
# The route stage stops with FLW-0938 when the router finds a pin without access point, after it has listed the
# nets to route from the start in the release file, and runs again, up to ECO_ROUTE_ATTEMPTS times
# (flow/eco_detailed_route.tcl).
FUNCTIONAL_OBJECTS = $(FUNCTIONAL_WORK)/objects/asap7/pi0_rejector/$(FUNCTIONAL_VARIANT)
FUNCTIONAL_RELEASE = $(FUNCTIONAL_OBJECTS)/eco_route_release.txt
FUNCTIONAL_ATTEMPTS = $(FUNCTIONAL_REPORTS)/eco_route_attempts.txt
ECO_ROUTE_ATTEMPTS ?= 4
# The clock check compares the markers beside the clock wires with the start's, and each check round routes the
# signal nets at new ones again, with every marker so far kept out (flow/eco_route_repair.tcl), up to
# ECO_CHECK_ROUNDS rounds.
ECO_CHECK_ROUNDS ?= 5
FUNCTIONAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FUNCTIONAL_WORK)) NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	FLOW_VARIANT=$(FUNCTIONAL_VARIANT)
FUNCTIONAL_INPUTS = ECO_START_ODB=$(abspath $(FUNCTIONAL_START))/6_final.odb \
	ECO_START_SDC=$(abspath $(FUNCTIONAL_START))/6_final.sdc ECO_START_SPEF=$(abspath $(FUNCTIONAL_START))/6_final.spef

.PHONY: eco-b eco-a eco-functional
eco-b:
	$(MAKE) --no-print-directory eco-functional FUNCTIONAL_VARIANT=eco_b FUNCTIONAL_PATCHES=eco/eco_b.patch \
		FUNCTIONAL_START=$(SIGNED)

eco-a:
	$(MAKE) --no-print-directory eco-functional FUNCTIONAL_VARIANT=eco_a \
		FUNCTIONAL_PATCHES="eco/eco_b.patch eco/eco_a.patch" FUNCTIONAL_START=$(FUNCTIONAL_RESULTS)/eco_b

eco-functional:
	@test -n "$(FUNCTIONAL_VARIANT)" -a -n "$(FUNCTIONAL_PATCHES)" \
		|| { echo "eco-functional: FUNCTIONAL_VARIANT and FUNCTIONAL_PATCHES are needed"; exit 1; }
	@for file in $(addprefix $(FUNCTIONAL_START)/6_final.,odb sdc spef); do \
		test -s $$file || { echo "eco-functional: missing $$file"; exit 1; }; \
	done
	rm -rf $(FUNCTIONAL_FOLDERS)
	eco/apply.sh $(FUNCTIONAL_SOURCES) $(FUNCTIONAL_PATCHES)
	cd $(FUNCTIONAL_SOURCES) && time $(FUNCTIONAL_ORFS) synth
	time $(FUNCTIONAL_ORFS) run RUN_SCRIPT=flow/eco_patch.py RUN_LOG_NAME_STEM=6_0_eco_patch $(FUNCTIONAL_INPUTS)
	time $(FUNCTIONAL_ORFS) run RUN_SCRIPT=flow/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_functional \
		$(FUNCTIONAL_INPUTS)
	rm -f $(FUNCTIONAL_RELEASE)
	mkdir -p $(FUNCTIONAL_REPORTS)
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
		if time flock $(ROUTE_LOCK) $(FUNCTIONAL_ORFS) run RUN_SCRIPT=flow/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_route DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) \
			ECO_RELEASE_FILE=$(abspath $(FUNCTIONAL_RELEASE)) $(FUNCTIONAL_INPUTS); then \
			echo "eco-functional: routed at attempt $$attempt" | tee -a $(FUNCTIONAL_ATTEMPTS); break; \
		fi; \
		cp $(FUNCTIONAL_LOGS)/6_0_eco_route.log $(FUNCTIONAL_LOGS)/6_0_eco_route_attempt$$attempt.log; \
		grep -q 'FLW-0938' $(FUNCTIONAL_LOGS)/6_0_eco_route.log || exit 1; \
		echo "eco-functional: attempt $$attempt stopped at FLW-0938, the guard routes again" \
			| tee -a $(FUNCTIONAL_ATTEMPTS); \
		test $$attempt -lt $(ECO_ROUTE_ATTEMPTS) || { echo "eco-functional: no route in $$attempt attempts"; exit 1; }; \
	done
	rm -rf $(FUNCTIONAL_OBJECTS)/eco_check_start_tiles $(FUNCTIONAL_OBJECTS)/eco_repair_nets*.txt
	for round in $$(seq 0 $(ECO_CHECK_ROUNDS)); do \
		openroad -python -no_init -no_splash -exit scripts/eco_changed_tiles.py $(FUNCTIONAL_START)/6_final.odb \
			$(FUNCTIONAL_RESULTS)/$(FUNCTIONAL_VARIANT)/6_1_fill.odb $(FUNCTIONAL_OBJECTS)/eco_route_tiles.txt \
			| grep '^eco_changed_tiles' || exit 1; \
		ECO_CHECK_DB=$(FUNCTIONAL_START)/6_final.odb ECO_CHECK_TILES=$(FUNCTIONAL_OBJECTS)/eco_route_tiles.txt \
			ECO_CHECK_REPORT=$(FUNCTIONAL_REPORTS)/eco_clock_check_start.rpt \
			ECO_CHECK_CACHE=$(FUNCTIONAL_OBJECTS)/eco_check_start_tiles \
			flock $(ROUTE_LOCK) openroad -no_init -no_splash -threads $(ECO_CORES) -exit \
			flow/eco_clock_check.tcl > $(FUNCTIONAL_LOGS)/6_0_eco_clock_check_start$$round.log 2>&1 || exit 1; \
		ECO_CHECK_DB=$(FUNCTIONAL_RESULTS)/$(FUNCTIONAL_VARIANT)/6_1_fill.odb \
			ECO_CHECK_TILES=$(FUNCTIONAL_OBJECTS)/eco_route_tiles.txt \
			ECO_CHECK_REPORT=$(FUNCTIONAL_REPORTS)/eco_clock_check_round$$round.rpt \
			flock $(ROUTE_LOCK) openroad -no_init -no_splash -threads $(ECO_CORES) -exit \
			flow/eco_clock_check.tcl > $(FUNCTIONAL_LOGS)/6_0_eco_clock_check_round$$round.log 2>&1 || exit 1; \
		python3 scripts/eco_clock_check.py $(FUNCTIONAL_REPORTS)/eco_clock_check_start.rpt \
			$(FUNCTIONAL_REPORTS)/eco_clock_check_round$$round.rpt --repair $(FUNCTIONAL_OBJECTS)/eco_repair_nets.txt \
			| tee $(FUNCTIONAL_REPORTS)/eco_clock_check.txt; \
		test $${PIPESTATUS[0]} -ne 0 || break; \
		test $$round -lt $(ECO_CHECK_ROUNDS) \
			|| { echo "eco-functional: new markers at clock nets after $$round check rounds"; exit 1; }; \
		cp $(FUNCTIONAL_REPORTS)/eco_clock_check.txt $(FUNCTIONAL_REPORTS)/eco_clock_check_round$$round.txt; \
		cp $(FUNCTIONAL_OBJECTS)/eco_repair_nets.txt $(FUNCTIONAL_OBJECTS)/eco_repair_nets_round$$round.txt; \
		flock $(ROUTE_LOCK) $(FUNCTIONAL_ORFS) run RUN_SCRIPT=flow/eco_route_repair.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_route_check$$((round + 1)) ECO_REPAIR_ROUND=check$$((round + 1)) \
			ECO_REPAIR_NETS=$(abspath $(FUNCTIONAL_OBJECTS))/eco_repair_nets.txt \
			ECO_REPAIR_KEEPOUTS="$$(ls $(abspath $(FUNCTIONAL_OBJECTS))/eco_repair_nets_round*.txt)" \
			DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) || exit 1; \
	done
	time $(FUNCTIONAL_ORFS) do-6_report
	cp $(FUNCTIONAL_RESULTS)/$(FUNCTIONAL_VARIANT)/6_1_fill.sdc $(FUNCTIONAL_RESULTS)/$(FUNCTIONAL_VARIANT)/6_final.sdc
	time $(FUNCTIONAL_ORFS) do-gds
	$(PYTHON_EXE) flow/gds_picture.py $(FUNCTIONAL_RESULTS)/$(FUNCTIONAL_VARIANT)/6_final.gds \
		$(FUNCTIONAL_REPORTS)/routed.png
	PICTURE_ODB=$(FUNCTIONAL_RESULTS)/$(FUNCTIONAL_VARIANT)/6_final.odb \
		PICTURE_BOXES=$(FUNCTIONAL_REPORTS)/routed_boxes.txt \
		openroad -python -no_init -no_splash -exit flow/picture_units.py
	PICTURE_BOXES=$(FUNCTIONAL_REPORTS)/routed_boxes.txt PICTURE=$(FUNCTIONAL_REPORTS)/routed_units.png \
		klayout -zz -r flow/picture.py
	status=0; \
	$(FUNCTIONAL_ORFS) run RUN_SCRIPT=flow/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report || status=1; \
	$(FUNCTIONAL_ORFS) run RUN_SCRIPT=flow/eco_patch.py RUN_LOG_NAME_STEM=6_eco_final_check ECO_CHECK_ONLY=1 \
		ECO_START_ODB=$(abspath $(FUNCTIONAL_RESULTS))/$(FUNCTIONAL_VARIANT)/6_final.odb || status=1; \
	openroad -python -no_init -no_splash -exit scripts/eco_check.py $(FUNCTIONAL_START)/6_final.odb \
		$(FUNCTIONAL_RESULTS)/$(FUNCTIONAL_VARIANT)/6_final.odb \
		| tee $(FUNCTIONAL_REPORTS)/eco_check.txt; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# PATCH ORDER
# The edit list of an ECO must not depend on Python's string hashing, which changes from run to run: until the
# sweep's queue was sorted, ECO A's removals came in another order in each build, and its database then held 34
# fillers in another order (runs/flow_17_nolock.rst). This writes the variant's edit list from its built netlist and
# start under two hash seeds, in a folder of its own, and fails if the two lists differ. It needs a built ECO
# (make eco-b, or eco-a); make signoff runs it on each ECO once that ECO is built.
ORDER_WORK = build/eco_order/$(FUNCTIONAL_VARIANT)
ORDER_START = $(if $(filter eco_a,$(FUNCTIONAL_VARIANT)),$(FUNCTIONAL_RESULTS)/eco_b,$(SIGNED))
.PHONY: eco-patch-order-test
eco-patch-order-test:
	@test -n "$(FUNCTIONAL_VARIANT)" || { echo "eco-patch-order-test: FUNCTIONAL_VARIANT is needed"; exit 1; }
	rm -rf $(ORDER_WORK)
	for seed in 1 2; do \
		mkdir -p $(ORDER_WORK)/$$seed/results/asap7/pi0_rejector/$(FUNCTIONAL_VARIANT) || exit 1; \
		for file in 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc mem.json clock_period.txt; do \
			cp $(FUNCTIONAL_RESULTS)/$(FUNCTIONAL_VARIANT)/$$file \
				$(ORDER_WORK)/$$seed/results/asap7/pi0_rejector/$(FUNCTIONAL_VARIANT)/ || exit 1; \
		done; \
		PYTHONHASHSEED=$$seed $(FUNCTIONAL_ORFS) WORK_HOME=$(abspath $(ORDER_WORK))/$$seed run \
			RUN_SCRIPT=flow/eco_patch.py RUN_LOG_NAME_STEM=6_0_eco_patch \
			ECO_START_ODB=$(abspath $(ORDER_START))/6_final.odb ECO_START_SDC=$(abspath $(ORDER_START))/6_final.sdc \
			ECO_START_SPEF=$(abspath $(ORDER_START))/6_final.spef > $(ORDER_WORK)/seed$$seed.log 2>&1 \
			|| { tail -3 $(ORDER_WORK)/seed$$seed.log; echo "eco-patch-order-test: FAIL, no edit list at seed $$seed"; exit 1; }; \
	done; \
	edits=$(ORDER_WORK)/1/results/asap7/pi0_rejector/$(FUNCTIONAL_VARIANT)/eco_patch.tcl; \
	echo "eco-patch-order-test: $(FUNCTIONAL_VARIANT), $$(grep -c . $$edits) edits, $$(grep -c '^eco_remove' $$edits) removals"; \
	if cmp -s $$edits $(ORDER_WORK)/2/results/asap7/pi0_rejector/$(FUNCTIONAL_VARIANT)/eco_patch.tcl; then \
		echo "eco-patch-order-test: the edit lists under hash seeds 1 and 2 are equal: PASS"; \
	else \
		echo "eco-patch-order-test: the edit lists under hash seeds 1 and 2 differ: FAIL"; exit 1; \
	fi

# SIGN-OFF
# The base is built to GDS, the timing ECO is applied, and the result is signed off with --record and checked by the
# project's own scripts. ECO B and ECO A are then built on it in turn and signed off, and the views of the base and of
# the second revision are written. Each sign-off run goes alongside the next build, and no two sign-off runs at once,
# since each --record run writes runs/signoff.csv: the base's with ECO B's build, ECO B's with ECO A's, ECO A's with
# the base's views. A sign-off run and a detailed route need up to about 20 and 28 GB of this machine's 47, so the
# sign-off runs take the route lock as the ECO routes do, and an ECO's route waits for the sign-off run beside it:
# in run 13 a route with sign-off runs beside it ran out of memory. Every step that can run does, and the target
# fails at the end if any failed. Each step's output goes to its own log under build/signoff/make.
SIGNOFF_OUT = build/signoff
SIGNED = $(ECO_RESULTS)
STEP = $(MAKE) --no-print-directory

.PHONY: signoff signoff-base record final-targets
signoff: place ir-estimate grid-drc cts ir-estimate-cts groute route finish eco-timing
	mkdir -p $(SIGNOFF_OUT)/make
	status=0; log=$(SIGNOFF_OUT)/make; \
	$(STEP) signoff-base > $$log/signoff-base.log 2>&1 & job=$$!; \
	$(STEP) eco-b > $$log/eco-b.log 2>&1; eco_b=$$?; \
	wait $$job || status=1; tail -4 $$log/signoff-base.log; \
	if test $$eco_b -eq 0; then \
		$(STEP) signoff-eco-b > $$log/signoff-eco-b.log 2>&1 & job=$$!; \
		$(STEP) eco-patch-order-test FUNCTIONAL_VARIANT=eco_b > $$log/eco-patch-order-b.log 2>&1 || status=1; \
		tail -1 $$log/eco-patch-order-b.log; \
		$(STEP) eco-a > $$log/eco-a.log 2>&1; eco_a=$$?; \
		if test $$eco_a -eq 0; then \
			$(STEP) eco-patch-order-test FUNCTIONAL_VARIANT=eco_a > $$log/eco-patch-order-a.log 2>&1 || status=1; \
			tail -1 $$log/eco-patch-order-a.log; \
		fi; \
		wait $$job || status=1; tail -4 $$log/signoff-eco-b.log; \
	else \
		status=1; eco_a=1; tail -4 $$log/eco-b.log; echo "signoff: ECO B was not built, nor ECO A on it"; \
	fi; \
	$(STEP) views > $$log/views.log 2>&1 & job=$$!; \
	if test $$eco_a -eq 0; then \
		$(STEP) signoff-eco-a > $$log/signoff-eco-a.log 2>&1 || status=1; tail -4 $$log/signoff-eco-a.log; \
		$(STEP) views-eco-a > $$log/views-eco-a.log 2>&1 || status=1; tail -4 $$log/views-eco-a.log; \
	else \
		status=1; test $$eco_b -ne 0 || tail -4 $$log/eco-a.log; \
	fi; \
	wait $$job || status=1; tail -4 $$log/views.log; \
	echo "signoff: make signoff ended with status $$status"; \
	exit $$status

signoff-base:
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	flock $(ROUTE_LOCK) signoff run signoff/pi0_rejector.toml -D results=$(SIGNED) --record \
		--out $(SIGNOFF_OUT)/pi0_rejector \
		> $(SIGNOFF_OUT)/pi0_rejector.log 2>&1 || status=1; \
	tail -3 $(SIGNOFF_OUT)/pi0_rejector.log; \
	$(MAKE) --no-print-directory final-targets || status=1; \
	exit $$status

final-targets:
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/pi0_rejector_idle.toml -D results=$(SIGNED) --only power --out $(SIGNOFF_OUT)/idle \
		> $(SIGNOFF_OUT)/idle.log 2>&1 || status=1; \
	python3 scripts/targets/idle_power.py $(SIGNOFF_OUT)/idle/report.json $(SIGNOFF_OUT)/pi0_rejector/report.json \
		| tee $(REPORTS)/final_idle_power.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for corner in slow fast; do \
		SKEW_DB=$(SIGNED)/6_final.odb SKEW_SPEF=$(SIGNED)/6_final.spef SKEW_CORNER=$$corner \
			openroad -no_init -no_splash -exit scripts/targets/clock_skew.tcl > $(REPORTS)/final_skew_$$corner.txt 2>&1 \
			|| status=1; \
		grep '^clock_skew' $(REPORTS)/final_skew_$$corner.txt; \
		PATHS_DB=$(SIGNED)/6_final.odb PATHS_SPEF=$(SIGNED)/6_final.spef PATHS_CORNER=$$corner \
			PATHS_REPORT=$(REPORTS)/final_paths_$$corner.txt openroad -no_init -no_splash -exit flow/worst_paths.tcl \
			> $(REPORTS)/final_paths_$$corner.log 2>&1 || { status=1; tail -2 $(REPORTS)/final_paths_$$corner.log; }; \
	done; \
	python3 scripts/targets/scan_shift.py $(SIGNED)/6_final.v --work build/targets/scan_shift \
		| tee $(REPORTS)/final_scan_shift.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory targets TARGET_RESULTS=$(RESULTS) || status=1; \
	$(MAKE) --no-print-directory eco-clearance-test > $(REPORTS)/final_clock_clearance_test.txt 2>&1 || status=1; \
	grep '^eco_clock_clearance_test' $(REPORTS)/final_clock_clearance_test.txt; \
	exit $$status

record:
	signoff run signoff/pi0_rejector.toml -D results=$(SIGNED) --record --out $(SIGNOFF_OUT)/pi0_rejector

# REVISIONS
# Each ECO revision is signed off from this checkout's root, as the base is, so that the lock is judged wherever the
# locked limits are present. Its configuration reads revision.json in the patched sources copy, which
# scripts/revision_design.py writes from the copy's design.json with every source path inside the copy and the copy's
# vector sets named to the testbench. The frozen check compares each revision with the routed database that its ECO
# started from.
REVISION ?= eco_b
REVISION_START_eco_b ?= $(SIGNED)
REVISION_START_eco_a ?= $(FLOW_DIR)/results/asap7/pi0_rejector/eco_b
REVISION_START = $(REVISION_START_$(REVISION))
REVISION_START_REPORTS_eco_b ?= $(REPORTS)
REVISION_START_REPORTS_eco_a ?= $(FLOW_DIR)/reports/asap7/pi0_rejector/eco_b
REVISION_START_REPORTS = $(REVISION_START_REPORTS_$(REVISION))
REVISION_RESULTS = $(FLOW_DIR)/results/asap7/pi0_rejector/$(REVISION)
REVISION_REPORTS = $(FLOW_DIR)/reports/asap7/pi0_rejector/$(REVISION)
REVISION_SOURCES = $(FLOW_DIR)/sources/$(REVISION)
REVISION_OUT = $(SIGNOFF_OUT)/$(REVISION)
REVISION_WORK = $(abspath build/targets/$(REVISION))
REVISION_RUN = -D results=$(REVISION_RESULTS) -D start=$(REVISION_START) -D sources=$(REVISION_SOURCES)

.PHONY: signoff-eco-b signoff-eco-a final-targets-eco-b final-targets-eco-a record-eco-b record-eco-a \
	signoff-revision final-targets-revision record-revision revision-sources
signoff-eco-b signoff-eco-a: signoff-eco-%:
	$(MAKE) --no-print-directory signoff-revision REVISION=eco_$*

final-targets-eco-b final-targets-eco-a: final-targets-eco-%:
	$(MAKE) --no-print-directory final-targets-revision REVISION=eco_$*

record-eco-b record-eco-a: record-eco-%:
	$(MAKE) --no-print-directory record-revision REVISION=eco_$*

# four_state and clock_gating read design.json and the testbench from their own checkout, so the copy gets this
# checkout's scripts and flow folders and they run from there.
revision-sources:
	@test -n "$(REVISION_START)" || { echo "revision-sources: no start database for revision '$(REVISION)'"; exit 1; }
	@for file in $(REVISION_SOURCES)/design.json signoff/pi0_rejector_$(REVISION).toml $(REVISION_START)/6_final.odb \
		$(addprefix $(REVISION_RESULTS)/,1_2_yosys.v 1_synth.odb 6_final.odb 6_final.gds 6_final.spef 6_final.v); do \
		test -s $$file || { echo "revision-sources: missing $$file"; exit 1; }; \
	done
	for folder in flow scripts; do \
		rsync -a --delete --exclude __pycache__ $$folder/ $(REVISION_SOURCES)/$$folder/ || exit 1; \
	done
	python3 scripts/revision_design.py $(REVISION_SOURCES)
	mkdir -p $(REVISION_OUT) $(REVISION_REPORTS)

# The sign-off's verdict is kept in a file while the final targets run, so that make -n never starts the sign-off.
signoff-revision: revision-sources
	status=0; \
	flock $(ROUTE_LOCK) signoff run signoff/pi0_rejector_$(REVISION).toml $(REVISION_RUN) --record \
		--out $(REVISION_OUT)/pi0_rejector > $(REVISION_OUT)/pi0_rejector.log 2>&1 || status=1; \
	tail -3 $(REVISION_OUT)/pi0_rejector.log; \
	echo $$status > $(REVISION_OUT)/status
	$(MAKE) --no-print-directory final-targets-revision REVISION=$(REVISION)
	exit $$(cat $(REVISION_OUT)/status)

# The ECO keeps the floorplan, so utilization takes the core and macros from the final database.
final-targets-revision: revision-sources
	status=0; \
	signoff run signoff/pi0_rejector_idle_revision.toml -D results=$(REVISION_RESULTS) -D sources=$(REVISION_SOURCES) \
		--only power --out $(REVISION_OUT)/idle \
		> $(REVISION_OUT)/idle.log 2>&1 || status=1; \
	python3 scripts/targets/idle_power.py $(REVISION_OUT)/idle/report.json $(REVISION_OUT)/pi0_rejector/report.json \
		| tee $(REVISION_REPORTS)/final_idle_power.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for corner in slow fast; do \
		SKEW_DB=$(REVISION_RESULTS)/6_final.odb SKEW_SPEF=$(REVISION_RESULTS)/6_final.spef SKEW_CORNER=$$corner \
			openroad -no_init -no_splash -exit scripts/targets/clock_skew.tcl \
			> $(REVISION_REPORTS)/final_skew_$$corner.txt 2>&1 || status=1; \
		grep '^clock_skew' $(REVISION_REPORTS)/final_skew_$$corner.txt; \
		PATHS_DB=$(REVISION_RESULTS)/6_final.odb PATHS_SPEF=$(REVISION_RESULTS)/6_final.spef PATHS_CORNER=$$corner \
			PATHS_REPORT=$(REVISION_REPORTS)/final_paths_$$corner.txt openroad -no_init -no_splash -exit \
			flow/worst_paths.tcl > $(REVISION_REPORTS)/final_paths_$$corner.log 2>&1 \
			|| { status=1; tail -2 $(REVISION_REPORTS)/final_paths_$$corner.log; }; \
	done; \
	for corner in slow fast; do \
		python3 scripts/clock_compare.py $(REVISION_START_REPORTS)/final_skew_$$corner.txt \
			$(REVISION_REPORTS)/final_skew_$$corner.txt > $(REVISION_REPORTS)/final_clock_compare_$$corner.txt \
			|| status=1; \
		grep '^clock_compare' $(REVISION_REPORTS)/final_clock_compare_$$corner.txt; \
	done; \
	python3 scripts/targets/scan_shift.py $(REVISION_RESULTS)/6_final.v --work $(REVISION_WORK)/scan_shift \
		| tee $(REVISION_REPORTS)/final_scan_shift.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 $(REVISION_SOURCES)/scripts/targets/four_state.py --work $(REVISION_WORK)/four_state || status=1; \
	python3 $(REVISION_SOURCES)/scripts/targets/clock_gating.py --work $(REVISION_WORK)/clock_gating || status=1; \
	python3 $(REVISION_SOURCES)/scripts/targets/power_up.py --work $(REVISION_WORK)/power_up || status=1; \
	python3 scripts/targets/gated_flops.py $(REVISION_RESULTS)/1_2_yosys.v || status=1; \
	python3 scripts/targets/slvt_share.py $(REVISION_RESULTS)/6_final.odb || status=1; \
	python3 scripts/targets/utilization.py $(REVISION_RESULTS)/6_final.odb --synth $(REVISION_RESULTS)/1_synth.odb \
		|| status=1; \
	exit $$status

record-revision: revision-sources
	signoff run signoff/pi0_rejector_$(REVISION).toml $(REVISION_RUN) --record --out $(REVISION_OUT)/pi0_rejector

# HAND-OFF VIEWS
# The integration views of the final layout. The constraints of each mode, func and shift, are written out flat by
# write_sdc, because 6_final.sdc holds the flow's own constraints with scan_en free. Each is then read on its own
# against the netlist and the slow libraries in an OpenSTA session, and any warning fails it. Each Liberty model is
# written in an openroad session of its own with only that corner's libraries, because with both corners loaded the
# fast model takes the slow corner's clock-to-output times and hides hold at the top. The Liberty lists are the
# flow's own. The base's views are written after its finish step, and a revision's (VIEWS_VARIANT=eco_a) from its
# results as they stand. With BLOCK=pi0_rejector_4lane they are the derivative's, after its timing ECO, in
# build/views/pi0_rejector_4lane.
VIEWS_VARIANT ?= base
VIEWS_RESULTS = $(if $(filter base,$(VIEWS_VARIANT)),$(SIGNED),$(FLOW_DIR)/results/asap7/pi0_rejector/$(VIEWS_VARIANT))
VIEWS = build/views/$(if $(filter $(DERIVATIVE),$(BLOCK)),$(BLOCK),$(VIEWS_VARIANT))
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_INPUTS = $(addprefix $(VIEWS_RESULTS)/6_final.,odb gds v spef)
VIEWS_MODES = func shift
VIEWS_FILES = pi0_rejector.gds pi0_rejector.v pi0_rejector.spef $(VIEWS_MODES:%=pi0_rejector_%.sdc) pi0_rejector.lef \
	pi0_rejector_slow.lib pi0_rejector_typical.lib pi0_rejector_fast.lib

.PHONY: views views-eco-a
views-eco-a:
	$(MAKE) --no-print-directory views VIEWS_VARIANT=eco_a

views: $(if $(filter base,$(VIEWS_VARIANT)),eco-timing)
	@for input in $(VIEWS_INPUTS); do \
		test -s $$input || { echo "views: missing $$input"; exit 1; }; \
	done
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	rm -f $(addprefix $(VIEWS)/,$(VIEWS_FILES))
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/pi0_rejector.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/pi0_rejector.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/pi0_rejector.spef
	slow=$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); \
	fast=$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p'); \
	typical="$$($(ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') $$($(ORFS) print-SRAM_LIB | sed -n 's/^SRAM_LIB: //p')"; \
	for step in abstract $(VIEWS_MODES) slow typical fast; do \
		VIEWS_STEP=$$step VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef \
		VIEWS_DIR=$(VIEWS) VIEWS_SLOW_LIBERTY="$$slow" VIEWS_TYPICAL_LIBERTY="$$typical" VIEWS_FAST_LIBERTY="$$fast" \
			openroad -no_init -no_splash -threads 2 -exit flow/views.tcl > $(VIEWS_LOGS)/$$step.log 2>&1 \
			|| { tail -3 $(VIEWS_LOGS)/$$step.log; echo "views: $$step failed, see $(VIEWS_LOGS)/$$step.log"; exit 1; }; \
	done; \
	for mode in $(VIEWS_MODES); do \
		VIEWS_CHECK_SDC=$(VIEWS)/pi0_rejector_$$mode.sdc VIEWS_CHECK_NETLIST=$(VIEWS)/pi0_rejector.v \
		VIEWS_CHECK_DESIGN=pi0_rejector VIEWS_SLOW_LIBERTY="$$slow" \
			sta -no_init -no_splash -exit flow/views_check.tcl > $(VIEWS_LOGS)/check_$$mode.log 2>&1 \
			|| { tail -3 $(VIEWS_LOGS)/check_$$mode.log; \
				echo "views: the $$mode SDC does not read, see $(VIEWS_LOGS)/check_$$mode.log"; exit 1; }; \
	done
	@cd $(VIEWS) && for file in $(VIEWS_FILES); do \
		test -s $$file || { echo "views: $$file was not written"; exit 1; }; \
		printf 'views: %-24s %12d bytes\n' $$file $$(stat -c %s $$file); \
	done

# FOUR-LANE DERIVATIVE
# pi0_rejector_4lane runs the delivered revision's function at four lanes. Its RTL and testbench are this checkout's
# with the two ECO patches applied, in a sources copy, and design_4lane.json sets the lane count.
DERIVATIVE = pi0_rejector_4lane
DERIVATIVE_SOURCES = $(FLOW_DIR)/sources/$(DERIVATIVE)
DERIVATIVE_PATCHES = eco/eco_b.patch eco/eco_a.patch

.PHONY: sources-4lane
sources-4lane:
	eco/apply.sh $(DERIVATIVE_SOURCES) $(DERIVATIVE_PATCHES)

# VECTORS
# The derivative's vector sets come from the delivered revision's model (ECO A's tie rule) in the sources copy, at
# the lane count of design_4lane.json. The generator rewrites only the sets it makes, so the three-lane sets in
# tests/cases and these stay apart whichever is made again.
DERIVATIVE_CASES = tests/cases/lanes4
DERIVATIVE_LANES_SET = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["PI0_LANES"])' \
	design_4lane.json)

.PHONY: vectors-4lane
vectors-4lane: sources-4lane
	cd $(DERIVATIVE_SOURCES) && python3 -m model.generate --out $(CURDIR)/$(DERIVATIVE_CASES) \
		--lanes $(DERIVATIVE_LANES_SET) --tie-rule eco_a
	printf '%s\n' "Generated by \`\`make vectors-4lane\`\`: in the sources copy of \`\`make sources-4lane\`\` (both ECO patches" \
		"applied), \`\`python3 -m model.generate --out tests/cases/lanes4 --lanes $(DERIVATIVE_LANES_SET) --tie-rule eco_a\`\`," \
		"with the output folder named from the checkout's root. Do not edit." > $(DERIVATIVE_CASES)/README.rst

# The committed sets must be what the model makes now: they are made again in the build folder and compared.
.PHONY: vectors-4lane-check
vectors-4lane-check:
	rm -rf build/vectors-4lane
	$(MAKE) --no-print-directory vectors-4lane DERIVATIVE_CASES=build/vectors-4lane
	diff -r build/vectors-4lane $(DERIVATIVE_CASES)

# FOUR-LANE TARGETS
# The project's target checks on the derivative's results, as final-targets runs them on the block. Each check writes
# its own report, every check runs, and the target fails at the end if any failed. Idle power is judged against the
# derivative's whole sign-off run, whose folder is FOUR_LANE_SIGNOFF.
FOUR_LANE_RESULTS ?= $(FLOW_DIR)/results/asap7/pi0_rejector_4lane/base
FOUR_LANE_SYNTH = $(FLOW_DIR)/results/asap7/pi0_rejector_4lane/base/1_synth.odb
FOUR_LANE_REPORTS = $(FLOW_DIR)/reports/asap7/pi0_rejector_4lane/base
FOUR_LANE_SIGNOFF ?= $(SIGNOFF_OUT)/pi0_rejector_4lane
FOUR_LANE_IDLE = $(SIGNOFF_OUT)/pi0_rejector_4lane_idle
FOUR_LANE_WORK = build/targets/pi0_rejector_4lane

.PHONY: targets-4lane
targets-4lane:
	mkdir -p $(FOUR_LANE_REPORTS) $(FOUR_LANE_WORK)
	status=0; \
	signoff run signoff/pi0_rejector_4lane_idle.toml -D results=$(FOUR_LANE_RESULTS) --only power \
		--out $(FOUR_LANE_IDLE) > $(FOUR_LANE_REPORTS)/final_idle_signoff.txt 2>&1 || status=1; \
	tail -1 $(FOUR_LANE_REPORTS)/final_idle_signoff.txt; \
	python3 scripts/targets/idle_power.py $(FOUR_LANE_IDLE)/report.json $(FOUR_LANE_SIGNOFF)/report.json \
		| tee $(FOUR_LANE_REPORTS)/final_idle_power.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for corner in slow fast; do \
		SKEW_DB=$(FOUR_LANE_RESULTS)/6_final.odb SKEW_SPEF=$(FOUR_LANE_RESULTS)/6_final.spef SKEW_CORNER=$$corner \
			openroad -no_init -no_splash -exit scripts/targets/clock_skew.tcl \
			> $(FOUR_LANE_REPORTS)/final_skew_$$corner.txt 2>&1 || status=1; \
		grep '^clock_skew' $(FOUR_LANE_REPORTS)/final_skew_$$corner.txt; \
		PATHS_DB=$(FOUR_LANE_RESULTS)/6_final.odb PATHS_SPEF=$(FOUR_LANE_RESULTS)/6_final.spef PATHS_CORNER=$$corner \
			PATHS_CLASSES=1 PATHS_REPORT=$(FOUR_LANE_REPORTS)/final_paths_$$corner.txt openroad -no_init -no_splash -exit \
			flow/worst_paths.tcl > $(FOUR_LANE_REPORTS)/final_paths_$$corner.log 2>&1 \
			|| { status=1; tail -2 $(FOUR_LANE_REPORTS)/final_paths_$$corner.log; }; \
	done; \
	python3 scripts/targets/scan_shift.py $(FOUR_LANE_RESULTS)/6_final.v --work $(FOUR_LANE_WORK)/scan_shift \
		| tee $(FOUR_LANE_REPORTS)/final_scan_shift.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/targets/four_state.py --design design_4lane.json --work $(FOUR_LANE_WORK)/four_state \
		| tee $(FOUR_LANE_REPORTS)/final_four_state.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/targets/clock_gating.py --design design_4lane.json --work $(FOUR_LANE_WORK)/clock_gating \
		| tee $(FOUR_LANE_REPORTS)/final_clock_gating.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/targets/power_up.py --design design_4lane.json --work $(FOUR_LANE_WORK)/power_up \
		| tee $(FOUR_LANE_REPORTS)/final_power_up.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/targets/gated_flops.py $(FOUR_LANE_RESULTS)/1_2_yosys.v \
		| tee $(FOUR_LANE_REPORTS)/final_gated_flops.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/targets/slvt_share.py $(FOUR_LANE_RESULTS)/6_final.odb \
		| tee $(FOUR_LANE_REPORTS)/final_slvt_share.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/targets/utilization.py $(FOUR_LANE_RESULTS)/6_final.odb --synth $(FOUR_LANE_SYNTH) \
		| tee $(FOUR_LANE_REPORTS)/final_utilization.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	echo "targets-4lane: ended with status $$status"; \
	exit $$status

# FOUR-LANE SIGN-OFF
# The derivative from synthesis to GDS, its timing ECO and views, the recorded sign-off and the release run on the
# ECO's results, the target checks, and the grid rules over the whole die on the placed and on the final database.
# Its detailed route and sign-off runs take the route lock, so that they never run beside the three-lane block's
# (about 34 GB and 20 GB of the machine's 47). The release run and the target checks go side by side once the
# recorded run has ended. Every step that can run does, and the target fails at the end if any failed. Each step
# logs to build/signoff/make-4lane.
FOUR_LANE_SIGNED = $(FLOW_DIR)/results/asap7/$(DERIVATIVE)/eco
FOUR_LANE_LOGS = $(SIGNOFF_OUT)/make-4lane
FOUR_LANE = $(MAKE) --no-print-directory BLOCK=$(DERIVATIVE)

.PHONY: signoff-4lane record-4lane release-4lane
signoff-4lane:
	mkdir -p $(FOUR_LANE_LOGS)
	$(FOUR_LANE) synth floorplan place ir-estimate cts ir-estimate-cts groute route finish eco-timing
	status=0; log=$(FOUR_LANE_LOGS); \
	$(FOUR_LANE) grid-drc > $$log/grid-drc-placed.log 2>&1 || status=1; tail -1 $$log/grid-drc-placed.log; \
	$(FOUR_LANE) views > $$log/views.log 2>&1 || status=1; tail -2 $$log/views.log; \
	$(STEP) record-4lane > $$log/signoff.log 2>&1 || status=1; tail -3 $$log/signoff.log; \
	$(STEP) release-4lane > $$log/release.log 2>&1 & job=$$!; \
	$(STEP) targets-4lane FOUR_LANE_RESULTS=$(FOUR_LANE_SIGNED) > $$log/targets.log 2>&1 || status=1; \
	tail -1 $$log/targets.log; \
	$(FOUR_LANE) grid-drc GRID_DB=$(FOUR_LANE_SIGNED)/6_final.odb GRID_WORK=build/grid_drc/$(DERIVATIVE)_final \
		> $$log/grid-drc-final.log 2>&1 || status=1; tail -1 $$log/grid-drc-final.log; \
	wait $$job || status=1; tail -3 $$log/release.log; \
	echo "signoff-4lane: ended with status $$status"; \
	exit $$status

record-4lane:
	flock $(ROUTE_LOCK) signoff run signoff/$(DERIVATIVE).toml -D results=$(FOUR_LANE_SIGNED) --record \
		--out $(FOUR_LANE_SIGNOFF)

release-4lane:
	flock $(ROUTE_LOCK) signoff run signoff/$(DERIVATIVE).toml -D results=$(FOUR_LANE_SIGNED) --release \
		--out $(SIGNOFF_OUT)/$(DERIVATIVE)_release
