SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/asap7/pi0_rejector/base
REPORTS = $(FLOW_DIR)/reports/asap7/pi0_rejector/base

# The platform sets DONT_USE_CELLS after the design's config, so it is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
	NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth cells floorplan place route finish ci-flow early

# FLOW
synth:
	$(ORFS) synth

cells:
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-c flow/unit_cells.tcl"

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=flow/placed_reports.tcl RUN_LOG_NAME_STEM=3_placed_reports
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_BOXES=$(REPORTS)/placed_boxes.txt \
		openroad -no_init -no_splash -exit flow/picture.tcl
	PICTURE_BOXES=$(REPORTS)/placed_boxes.txt PICTURE=$(REPORTS)/placed.png klayout -zz -r flow/picture.py

# DROP ESTIMATE
# The static drop at placement, fed at the bump points with the sign-off's power figures of run 08: 26.65 mW in the
# cells and 4.2 mW in each macro. It judges the grid before routing and stops nothing: sign-off's figure on the routed
# block is the one that counts.
IR_CELL_POWER_MW = 26.65
IR_MACRO_POWER_MW = 4.2

.PHONY: ir-estimate
ir-estimate:
	openroad -python -no_init -no_splash -exit scripts/power_sources.py $(RESULTS)/3_place.odb $(REPORTS)/3_ir_points.txt
	IR_DB=$(RESULTS)/3_place.odb IR_POINTS=$(REPORTS)/3_ir_points.txt IR_CELL_POWER_MW=$(IR_CELL_POWER_MW) \
		IR_MACRO_POWER_MW=$(IR_MACRO_POWER_MW) IR_REPORT=$(REPORTS)/3_ir_estimate.rpt IR_VOLTAGES=$(REPORTS)/3_ir_voltage \
		openroad -no_init -no_splash -threads 8 -exit flow/ir_estimate.tcl > $(FLOW_DIR)/logs/asap7/pi0_rejector/base/3_ir_estimate.log 2>&1
	@grep '^ir_drop\|^M7' $(REPORTS)/3_ir_estimate.rpt

# GRID RULES
# The platform's rule deck on the grid of the placed block, over the whole die rather than sign-off's sample of
# windows. The placed database is streamed to GDS in a work folder of its own.
GRID_WORK = build/grid_drc
GRID_RESULTS = $(GRID_WORK)/results/asap7/pi0_rejector/base

.PHONY: grid-drc
grid-drc:
	rm -rf $(GRID_WORK)
	mkdir -p $(GRID_RESULTS) $(GRID_WORK)/logs/asap7/pi0_rejector/base
	echo "read_db $(RESULTS)/3_place.odb; write_def $(GRID_RESULTS)/6_final.def" > $(GRID_WORK)/write_def.tcl
	openroad -no_init -no_splash -exit $(GRID_WORK)/write_def.tcl > $(GRID_WORK)/write_def.log 2>&1
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(GRID_WORK) do-gds \
		> $(GRID_WORK)/gds.log 2>&1
	$(PYTHON_EXE) scripts/grid_drc.py $(GRID_RESULTS)/6_final.gds $(GRID_WORK)

# CHECKS
ci-flow: place
	for mode in flow func shift; do \
		CHECK_MODE=$$mode $(ORFS) run RUN_SCRIPT=flow/check_mode.tcl RUN_LOG_NAME_STEM=3_check_$$mode || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=flow/checks.tcl RUN_LOG_NAME_STEM=3_checks
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb
	signoff run signoff/pi0_rejector.toml --early $(RESULTS)/3_place.odb

early:
	signoff run signoff/pi0_rejector.toml --early $(RESULTS)/3_place.odb

# TARGETS
# Every check runs, and the target fails at the end if any of them failed.
TARGET_RESULTS ?= $(RESULTS)
TARGET_LAYOUT = $(or $(firstword $(wildcard $(addprefix $(TARGET_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))),$(TARGET_RESULTS)/3_place.odb)

.PHONY: targets
targets:
	status=0; \
	python3 scripts/targets/four_state.py || status=1; \
	python3 scripts/targets/clock_gating.py || status=1; \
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

ci-function:
	signoff run signoff/pi0_rejector.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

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
	$(ORFS) route

finish:
	$(ORFS) finish
	$(PYTHON_EXE) flow/gds_picture.py $(RESULTS)/6_final.gds $(REPORTS)/routed.png

# SIGN-OFF
# The whole sign-off run, the idle power run and the project's own scripts on the final results. Every step runs,
# and the target fails at the end if any of them failed. The figures are recorded into runs/signoff.csv by
# 'make record' once a run is accepted.
SIGNOFF_OUT = build/signoff

.PHONY: signoff record final-targets
signoff: place ir-estimate grid-drc cts groute finish
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/pi0_rejector.toml -D results=$(RESULTS) --out $(SIGNOFF_OUT)/pi0_rejector \
		> $(SIGNOFF_OUT)/pi0_rejector.log 2>&1 || status=1; \
	tail -3 $(SIGNOFF_OUT)/pi0_rejector.log; \
	$(MAKE) --no-print-directory final-targets || status=1; \
	exit $$status

final-targets:
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/pi0_rejector_idle.toml -D results=$(RESULTS) --only power --out $(SIGNOFF_OUT)/idle \
		> $(SIGNOFF_OUT)/idle.log 2>&1 || status=1; \
	python3 scripts/targets/idle_power.py $(SIGNOFF_OUT)/idle/report.json $(SIGNOFF_OUT)/pi0_rejector/report.json \
		| tee $(REPORTS)/final_idle_power.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for corner in slow fast; do \
		SKEW_DB=$(RESULTS)/6_final.odb SKEW_SPEF=$(RESULTS)/6_final.spef SKEW_CORNER=$$corner \
			openroad -no_init -no_splash -exit scripts/targets/clock_skew.tcl > $(REPORTS)/final_skew_$$corner.txt 2>&1 \
			|| status=1; \
		grep '^clock_skew' $(REPORTS)/final_skew_$$corner.txt; \
		PATHS_DB=$(RESULTS)/6_final.odb PATHS_SPEF=$(RESULTS)/6_final.spef PATHS_CORNER=$$corner \
			PATHS_REPORT=$(REPORTS)/final_paths_$$corner.txt openroad -no_init -no_splash -exit flow/worst_paths.tcl \
			> $(REPORTS)/final_paths_$$corner.log 2>&1 || { status=1; tail -2 $(REPORTS)/final_paths_$$corner.log; }; \
	done; \
	python3 scripts/targets/scan_shift.py $(RESULTS)/6_final.v --work build/targets/scan_shift \
		| tee $(REPORTS)/final_scan_shift.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory targets TARGET_RESULTS=$(RESULTS) || status=1; \
	exit $$status

record:
	signoff run signoff/pi0_rejector.toml -D results=$(RESULTS) --record --out $(SIGNOFF_OUT)/pi0_rejector

# HAND-OFF VIEWS
# The integration views of the final layout. The constraints are func as signed off, written out flat by write_sdc,
# because 6_final.sdc holds the flow's own constraints with scan_en free. Each Liberty model is written in an openroad
# session of its own with only that corner's libraries, because with both corners loaded the fast model takes the
# slow corner's clock-to-output times and hides hold at the top. The Liberty lists are the flow's own.
VIEWS = build/views
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_INPUTS = $(addprefix $(RESULTS)/6_final.,odb gds v spef)
VIEWS_FILES = pi0_rejector.gds pi0_rejector.v pi0_rejector.spef pi0_rejector.sdc pi0_rejector.lef \
	pi0_rejector_slow.lib pi0_rejector_typical.lib pi0_rejector_fast.lib

.PHONY: views
views: finish
	@for input in $(VIEWS_INPUTS); do \
		test -s $$input || { echo "views: missing $$input"; exit 1; }; \
	done
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	rm -f $(addprefix $(VIEWS)/,$(VIEWS_FILES))
	cp $(RESULTS)/6_final.gds $(VIEWS)/pi0_rejector.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/pi0_rejector.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/pi0_rejector.spef
	slow=$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); \
	fast=$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p'); \
	typical="$$($(ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') $$($(ORFS) print-SRAM_LIB | sed -n 's/^SRAM_LIB: //p')"; \
	for step in abstract slow typical fast; do \
		VIEWS_STEP=$$step VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_SPEF=$(RESULTS)/6_final.spef VIEWS_DIR=$(VIEWS) \
		VIEWS_SLOW_LIBERTY="$$slow" VIEWS_TYPICAL_LIBERTY="$$typical" VIEWS_FAST_LIBERTY="$$fast" \
			openroad -no_init -no_splash -threads 2 -exit flow/views.tcl > $(VIEWS_LOGS)/$$step.log 2>&1 \
			|| { tail -3 $(VIEWS_LOGS)/$$step.log; echo "views: $$step failed, see $(VIEWS_LOGS)/$$step.log"; exit 1; }; \
	done
	@cd $(VIEWS) && for file in $(VIEWS_FILES); do \
		test -s $$file || { echo "views: $$file was not written"; exit 1; }; \
		printf 'views: %-24s %12d bytes\n' $$file $$(stat -c %s $$file); \
	done
