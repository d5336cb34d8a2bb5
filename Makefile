# Venosa-NTA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# One folder per run under build/flow; RUN names it.
RUN ?= main
CPUS ?= 0-7
CI_CPUS ?= 0-7
# A study run can freeze the RTL with 'make snapshot' and RTL=$(RUN_DIR)/rtl.
RTL ?= rtl
NUM_CORES ?= 8
FLOW_BUILD := build/flow
RUN_DIR := $(FLOW_BUILD)/$(RUN)
RESULTS := $(RUN_DIR)/results/sky130hd/venosa_nta/base
REPORTS := $(RUN_DIR)/reports/sky130hd/venosa_nta/base
LOGS := $(RUN_DIR)/logs/sky130hd/venosa_nta/base
DESIGN_CONFIG := $(CURDIR)/flow/venosa_nta/config.mk

# Floorplan sizes given on the command line reach the check scripts too.
FLOORPLAN_SETTINGS := FLOORPLAN_OUTLINE FLOORPLAN_MARGIN FLOORPLAN_HALO FLOORPLAN_COLUMNS FLOORPLAN_CHANNELS \
	FLOORPLAN_PASS_BAND FLOORPLAN_PIN_INSET
$(foreach name,$(FLOORPLAN_SETTINGS),$(if $(filter command line,$(origin $(name))),$(eval export $(name))))

# kit views
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
GRADE_DIR := $(FLOW_BUILD)/grade
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
VIEWS_DIR := $(FLOW_BUILD)/views

# Synthesis maps against the slow corner. LIB_FILES is given on the command
# line because the platform's config.mk assigns it unconditionally.
ORFS := taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(CURDIR)/$(RUN_DIR) \
	NUM_CORES=$(NUM_CORES) RTL_DIR=$(abspath $(RTL)) \
	LIB_FILES="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CURDIR)/$(GRADE_DIR)/$(notdir $(SRAM_LIB))"

OPENROAD := taskset -c $(CPUS) openroad -no_init -threads $(NUM_CORES) -exit
CHECK_ENV := PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(CURDIR)/$(RESULTS) \
	FLOW_REPORTS=$(CURDIR)/$(REPORTS) FLOW_SETTINGS=flow/venosa_nta/config.mk
CHECK_ODB ?= 3_place.odb
GROUTE_ODB ?= 3_place.odb
# A failing own check passes on only while signoff/pending has a row for each
# item it failed on. The check prints every failing item as "FAIL KEY: ..."
# and ends with "N failed". A log with a FAIL line that has no key, or
# without that count (a crash, a missing file), fails.
listed_miss = awk -v check='$(1)' -v log_file='$(2)' ' \
	FILENAME == log_file { \
		if (match($$0, /(^|[^[:alnum:]_-])FAIL [[:alnum:]_.-]+: /)) { \
			key = substr($$0, RSTART, RLENGTH - 2); sub(/^.*FAIL /, "", key); keys[key]; items++; \
		} else if ($$0 ~ /(^|[^[:alnum:]])FAIL([^[:alnum:]]|$$)/) { \
			unkeyed++; \
		} \
		if ($$0 ~ /: [0-9]+ failed$$/) counted = $$(NF - 1); \
		next; \
	} \
	{ listed[$$1]; } \
	END { \
		if (!items || unkeyed || counted != items) { \
			print check ": failed, and its log lacks a key or the count of its failing items, so no row can pass it"; exit 1; \
		} \
		for (key in keys) if (!(key in listed)) { print check ": " key " failed, not listed in signoff/pending"; missing++; } \
		if (missing) exit 1; \
		for (key in keys) print check ": " key " failed, listed as open in signoff/pending"; \
	}' $(2) signoff/pending
# Wait for the background sessions in pids; status becomes 1 if one failed.
wait_all = status=0; for pid in $$pids; do wait $$pid || status=1; done
BAD_CASES := tests/cases/floorplan_wrong_layer.mk tests/cases/floorplan_flipped_macro.tcl tests/cases/floorplan_pin_side.tcl \
	tests/cases/floorplan_scan_domain.tcl

.PHONY: snapshot grade synth floorplan place groute grt grt-report design-picture placement-check-bad ci-flow cts route finish eco clock-checks clock-checks-bad views floorplan-check floorplan-check-bad listed-miss-bad clean-run

# ---------------------------------------------------------------------------
# Physical flow

snapshot:
	mkdir -p $(RUN_DIR)/rtl
	cp -p rtl/*.v $(RUN_DIR)/rtl/

grade: $(GRADE_DIR)/grade.sdc $(VIEWS_DIR)/$(notdir $(SRAM_LEF))

$(GRADE_DIR)/grade.sdc: flow/grade/make_grade.tcl
	tclsh flow/grade/make_grade.tcl $(GRADE_DIR) $(TECH_LEF) \
		$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# SRAM abstract with antenna gate areas on its inputs
$(VIEWS_DIR)/$(notdir $(SRAM_LEF)): flow/venosa_nta/sram_lef.tcl $(SRAM_LEF)
	tclsh flow/venosa_nta/sram_lef.tcl $(SRAM_LEF) $@

synth: grade
	$(ORFS) synth

floorplan: grade
	$(ORFS) floorplan

place: grade
	$(ORFS) place
	$(CHECK_ENV) FLOW_ODB=3_place.odb $(OPENROAD) flow/venosa_nta/report_timing.tcl 2>&1 | tee $(LOGS)/place_timing.log

# GROUTE_ODB=4_cts.odb judges a run after its clock tree.
groute: grade
	$(ORFS) place
	$(CHECK_ENV) GROUTE_ODB=$(GROUTE_ODB) $(OPENROAD) flow/venosa_nta/groute.tcl 2>&1 | tee $(LOGS)/groute.log
	python3 flow/venosa_nta/picture.py $(REPORTS)/groute_map.txt $(REPORTS)/placement.png $(REPORTS)/demand.png

# A floorplan is judged at global routing with the clock tree in: the
# router's overflow, timing by clock, nets through each channel, and the
# pictures of placement density and routing demand.
grt: grade
	$(ORFS) $(CURDIR)/$(RESULTS)/5_1_grt.odb
	$(MAKE) grt-report

grt-report:
	$(CHECK_ENV) FLOW_ODB=5_1_grt.odb $(OPENROAD) flow/venosa_nta/report_timing.tcl 2>&1 | tee $(LOGS)/grt_timing.log
	$(CHECK_ENV) CHANNEL_ODB=5_1_grt.odb CHANNEL_LOG=$(CURDIR)/$(LOGS)/5_1_grt.log \
		$(OPENROAD) flow/venosa_nta/channel_report.tcl 2>&1 | tee $(LOGS)/grt_channels.log
	python3 flow/venosa_nta/picture.py $(REPORTS)/groute_map.txt $(REPORTS)/placement.png $(REPORTS)/demand.png

# Picture of the design on a database of RUN (PICTURE_ODB): the macros with
# their names, the cells coloured by unit, and the channels.
PICTURE_ODB ?= 6_final.odb
design-picture:
	$(CHECK_ENV) FLOW_ODB=$(PICTURE_ODB) MAP_FILE=$(CURDIR)/$(REPORTS)/design_map.txt \
		$(OPENROAD) flow/venosa_nta/design_map.tcl 2>&1 | tee $(LOGS)/design_map.log
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/venosa_nta/design_picture.py $(REPORTS)/design_map.txt \
		$(REPORTS)/design.png 900

# The placement divergence check on the placer's lines of a diverged run
# (r12, typed in), which it must fail.
placement-check-bad:
	@if tclsh flow/venosa_nta/placement_check.tcl tests/cases/placement_diverged.log; then \
		echo "placement-check-bad: the diverged placement passed the check"; exit 1; \
	fi
	@echo "placement-check-bad: the diverged placement was caught"

# CI stops at global placement, with the chains stitched.
ci-flow: grade
	$(ORFS) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb
	$(CHECK_ENV) FLOW_ODB=3_3_place_gp.odb $(OPENROAD) flow/venosa_nta/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check.log
	$(MAKE) --no-print-directory floorplan-check CHECK_ODB=3_3_place_gp.odb

# Clock tree, routing, GDS and the final report
cts: grade
	$(ORFS) cts

route: grade
	$(ORFS) route

finish: grade
	$(ORFS) finish

# ECO on a routed run: RUN becomes a copy of ECO_FROM, flow/venosa_nta/eco.tcl
# edits its filled database with the run's extracted parasitics, and the
# flow's final report and GDS run again. ECO_PARASITICS names a folder of
# sign-off's own extraction of ECO_FROM, read at each of sign-off's corners
# instead, so that the ECO session also times the typical corner.
ECO_FROM ?= main
ECO_PARASITICS ?=
ECO_SCRIPT ?= eco.tcl
ECO_CORNERS := CORNERS="slow typical fast" \
	TYPICAL_LIB_FILES="$(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(CURDIR)/$(GRADE_DIR)/$(notdir $(SRAM_LIB))"
eco: grade
	rm -rf $(RUN_DIR)
	cp -a $(FLOW_BUILD)/$(ECO_FROM)/. $(RUN_DIR)/
	mv $(RESULTS)/6_final.spef $(RESULTS)/eco_input.spef
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds $(LOGS)/6_report.log
	$(if $(ECO_PARASITICS),cp $(ECO_PARASITICS)/ss_100C_1v60.spef $(RESULTS)/eco_input_slow.spef)
	$(if $(ECO_PARASITICS),cp $(ECO_PARASITICS)/tt_025C_1v80.spef $(RESULTS)/eco_input_typical.spef)
	$(if $(ECO_PARASITICS),cp $(ECO_PARASITICS)/ff_n40C_1v95.spef $(RESULTS)/eco_input_fast.spef)
	ECO_SPEF=$(CURDIR)/$(RESULTS)/eco_input.spef \
		$(if $(ECO_PARASITICS),ECO_SPEF_SLOW=$(CURDIR)/$(RESULTS)/eco_input_slow.spef \
			ECO_SPEF_TYPICAL=$(CURDIR)/$(RESULTS)/eco_input_typical.spef \
			ECO_SPEF_FAST=$(CURDIR)/$(RESULTS)/eco_input_fast.spef) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/venosa_nta/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco \
		$(if $(ECO_PARASITICS),$(ECO_CORNERS))
	$(ORFS) do-6_report do-gds

# Trunk layers and widths, and core clock skew at each corner, on a routed
# database (by default RUN's final one). A trunk miss passes on while
# signoff/pending lists it. A skew over the limit fails whatever it lists.
CLOCK_RESULTS ?= $(RESULTS)
CLOCK_ODB ?= 6_final.odb
CLOCK_LOGS ?= $(LOGS)
CLOCK_REPORTS ?= $(REPORTS)
CLOCK_ENV = $(CHECK_ENV) FLOW_RESULTS=$(abspath $(CLOCK_RESULTS)) FLOW_REPORTS=$(abspath $(CLOCK_REPORTS)) \
	FLOW_ODB=$(CLOCK_ODB)
clock-checks:
	mkdir -p $(CLOCK_LOGS) $(CLOCK_REPORTS)
	status=0; \
	if $(CLOCK_ENV) $(OPENROAD) flow/venosa_nta/trunk_report.tcl 2>&1 | tee $(CLOCK_LOGS)/trunk_report.log; then \
		summary="trunk report pass"; \
	elif $(call listed_miss,clock-checks,$(CLOCK_LOGS)/trunk_report.log); then \
		summary="trunk report failed, listed"; \
	else \
		summary="trunk report FAIL"; status=1; \
	fi; \
	for corner in slow fast; do \
		if $(CLOCK_ENV) SKEW_CORNER=$$corner $(OPENROAD) flow/venosa_nta/clock_skew.tcl 2>&1 \
				| tee $(CLOCK_LOGS)/clock_skew_$$corner.log; then \
			summary="$$summary, skew at $$corner pass"; \
		else \
			summary="$$summary, skew at $$corner FAIL"; status=1; \
		fi; \
	done; \
	echo "clock-checks: $$summary"; \
	exit $$status

# Bad inputs: the routed database with the rule off one trunk net, which the
# trunk report must name, and with one register clocked through four delay
# cells, which the skew check must fail at the fast corner, where the routed
# design passes (run r27). make clock-checks must fail on both, whatever
# trunk miss signoff/pending lists.
CLOCK_BAD := build/checks/clock_bad
clock-checks-bad:
	rm -rf $(CLOCK_BAD); mkdir -p $(CLOCK_BAD)
	ln -sfn $(CURDIR)/$(RESULTS)/6_final.spef $(CLOCK_BAD)/6_final.spef
	for case in rule skew; do \
		$(CHECK_ENV) BAD_CASE=$$case BAD_ODB=$(CURDIR)/$(CLOCK_BAD)/bad_$$case.odb \
			$(OPENROAD) tests/clock/bad_db.tcl > $(CLOCK_BAD)/make_$$case.log 2>&1 || exit 1; \
	done
	status=0; $(MAKE) -s --no-print-directory clock-checks CLOCK_RESULTS=$(CLOCK_BAD) CLOCK_ODB=bad_rule.odb \
		CLOCK_LOGS=$(CLOCK_BAD)/rule CLOCK_REPORTS=$(CLOCK_BAD)/rule > $(CLOCK_BAD)/rule.log 2>&1 || status=$$?; \
	grep -E "^(trunk report: FAIL|clock-checks: )" $(CLOCK_BAD)/rule.log || true; \
	net=$$(sed -n 's/^bad db: rule taken off //p' $(CLOCK_BAD)/make_rule.log); \
	test $$status -ne 0 && test -n "$$net" && grep -qF "$$net - - - - - FAIL no non-default rule" $(CLOCK_BAD)/rule/clock_trunks.txt \
		&& grep -q "clock-trunks-rule failed, not listed in signoff/pending" $(CLOCK_BAD)/rule.log
	@echo "clock-checks-bad: make clock-checks failed on the net without its rule, as it must"
	status=0; $(MAKE) -s --no-print-directory clock-checks CLOCK_RESULTS=$(CLOCK_BAD) CLOCK_ODB=bad_skew.odb \
		CLOCK_LOGS=$(CLOCK_BAD)/skew CLOCK_REPORTS=$(CLOCK_BAD)/skew > $(CLOCK_BAD)/skew.log 2>&1 || status=$$?; \
	grep -E "^(clock skew: FAIL|clock-checks: )" $(CLOCK_BAD)/skew.log || true; \
	test $$status -ne 0 && grep -q "^clock skew: FAIL clock-skew-fast: " $(CLOCK_BAD)/skew.log
	@echo "clock-checks-bad: make clock-checks failed on the delayed register, as it must"

# Hand-off views of RUN's routed database in VIEW_DIR, with their checks and
# a manifest. Each corner's timing view is written in a session of its own on
# sign-off's extraction of that corner for the run that RUN names (for main,
# the ECO round it links). The run's folder is only read.
VIEW_DIR := build/views
views: VIEW_RUN = $(notdir $(realpath $(RUN_DIR)))
views: VIEW_PARASITICS = $(CURDIR)/build/signoff/$(VIEW_RUN)/parasitics
views:
	test -s $(RESULTS)/6_final.odb
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
		test -s $(VIEW_PARASITICS)/$$corner.spef \
			|| { echo "views: no sign-off extraction $$corner.spef of $(VIEW_RUN) in $(VIEW_PARASITICS)"; exit 1; }; \
	done
	rm -rf $(VIEW_DIR)/work $(VIEW_DIR)/logs $(VIEW_DIR)/grade $(VIEW_DIR)/venosa_nta* $(VIEW_DIR)/MANIFEST
	mkdir -p $(VIEW_DIR)/logs $(VIEW_DIR)/grade $(VIEW_DIR)/work/stream/logs/sky130hd/venosa_nta/base \
		$(VIEW_DIR)/work/stream/results/sky130hd/venosa_nta/base
	# Write the three corners side by side, one session each.
	pids=; \
	for corner in slow typical fast; do \
		$(CHECK_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/$(VIEW_DIR) VIEW_RUN=$(VIEW_RUN) \
			VIEW_PARASITICS=$(VIEW_PARASITICS) $(OPENROAD) flow/venosa_nta/views.tcl \
			> $(VIEW_DIR)/logs/views_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	$(wait_all); \
	for corner in slow typical fast; do \
		echo "views: $$corner session"; \
		tail -n 4 $(VIEW_DIR)/logs/views_$$corner.log; \
	done; \
	exit $$status
	$(CHECK_ENV) VIEW_DIR=$(CURDIR)/$(VIEW_DIR) VIEW_RUN=$(VIEW_RUN) $(OPENROAD) flow/venosa_nta/views_abstract.tcl \
		2>&1 | tee $(VIEW_DIR)/logs/views_abstract.log
	$(CHECK_ENV) VIEW_LEF=$(VIEW_DIR)/venosa_nta.lef $(OPENROAD) flow/venosa_nta/views_pin_access.tcl \
		2>&1 | tee $(VIEW_DIR)/logs/views_pin_access.log
	for mode in func shift; do \
		$(CHECK_ENV) VIEW_MODE=$$mode VIEW_DIR=$(CURDIR)/$(VIEW_DIR) VIEW_PARASITICS=$(VIEW_PARASITICS) \
			$(OPENROAD) flow/venosa_nta/views_sdc.tcl 2>&1 | tee $(VIEW_DIR)/logs/views_sdc_$$mode.log; \
	done
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
		cp $(VIEW_PARASITICS)/$$corner.spef $(VIEW_DIR)/venosa_nta_$$corner.spef; \
	done
	cp $(GRADE_DIR)/* $(VIEW_DIR)/grade/
	# The trunk report fails on any miss, which the copy lists instead.
	$(CHECK_ENV) FLOW_REPORTS=$(CURDIR)/$(VIEW_DIR)/work $(OPENROAD) flow/venosa_nta/trunk_report.tcl \
		> $(VIEW_DIR)/logs/trunk_report.log 2>&1 || true
	python3 flow/venosa_nta/views_check.py trunks $(VIEW_DIR)/work/clock_trunks.txt \
		$(VIEW_DIR)/venosa_nta_clock_trunks.txt --run $(VIEW_RUN)
	# Metal fill goes on met1 to met4 only: met5 carries the grid, and the chip
	# may route over the block between its straps.
	python3 flow/venosa_nta/views_gds.py rules $(FLOW_HOME)/platforms/sky130hd/fill.json \
		$(VIEW_DIR)/work/fill_rules.json --drop met5 --tech-lef $(TECH_LEF)
	$(CHECK_ENV) FILL_RULES=$(VIEW_DIR)/work/fill_rules.json FILL_REPORT=$(VIEW_DIR)/work/fill.txt \
		FILL_DEF=$(VIEW_DIR)/work/stream/results/sky130hd/venosa_nta/base/6_final.def \
		$(OPENROAD) flow/venosa_nta/views_fill.tcl 2>&1 | tee $(VIEW_DIR)/logs/views_fill.log
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
		DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(CURDIR)/$(VIEW_DIR)/work/stream do-klayout_tech do-klayout \
		2>&1 | tee $(VIEW_DIR)/logs/views_stream.log
	python3 flow/venosa_nta/views_gds.py tech $(VIEW_DIR)/work/stream/objects/sky130hd/venosa_nta/base/klayout.lyt \
		--layers met1 met2 met3 met4
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
		DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(CURDIR)/$(VIEW_DIR)/work/stream do-gds-merged \
		2>&1 | tee -a $(VIEW_DIR)/logs/views_stream.log
	mv $(VIEW_DIR)/work/stream/results/sky130hd/venosa_nta/base/6_1_merged.gds $(VIEW_DIR)/venosa_nta.gds
	taskset -c $(CPUS) $(PYTHON_EXE) flow/venosa_nta/views_gds.py check $(VIEW_DIR)/venosa_nta.gds --top venosa_nta \
		--rules $(VIEW_DIR)/work/fill_rules.json --fill-report $(VIEW_DIR)/work/fill.txt --lef $(VIEW_DIR)/venosa_nta.lef \
		--tech-lef $(TECH_LEF) \
		2>&1 | tee $(VIEW_DIR)/logs/views_gds_check.log
	python3 flow/venosa_nta/views_check.py abstract $(VIEW_DIR)/venosa_nta.lef doc/interface.rst \
		2>&1 | tee $(VIEW_DIR)/logs/views_check.log
	python3 flow/venosa_nta/views_check.py liberty $(VIEW_DIR) --grade $(GRADE_DIR)/grade.sdc \
		2>&1 | tee -a $(VIEW_DIR)/logs/views_check.log
	python3 flow/venosa_nta/views_check.py manifest $(VIEW_DIR) --run $(VIEW_RUN) --make-run $(RUN)

# Hand-off views against the routed block of RUN at each corner, on sign-off's
# extraction in COMPARE_SIGNOFF where it was made from the same database.
# The block and the view are timed in sessions of their own, and
# model_compare.py writes the table beside the views.
.PHONY: model-compare model-compare-bad
COMPARE_SIGNOFF ?= build/signoff/$(RUN)
COMPARE_DIR := build/checks/model_compare
STA := taskset -c $(CPUS) sta -no_init -no_splash -threads $(NUM_CORES) -exit
compare_sessions = \
	mkdir -p $(1); \
	pids=; \
	for corner in $(2); do \
		$(CHECK_ENV) VIEW_CORNER=$$corner COMPARE_SIDE=block COMPARE_DIR=$(1)/block_$$corner \
			COMPARE_SIGNOFF=$(COMPARE_SIGNOFF) $(OPENROAD) flow/venosa_nta/model_compare.tcl \
			> $(1)/block_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
		$(CHECK_ENV) VIEW_CORNER=$$corner COMPARE_SIDE=model COMPARE_DIR=$(1)/model_$$corner \
			COMPARE_LIB=$(3)/venosa_nta_$$corner.lib $(STA) flow/venosa_nta/model_compare.tcl \
			> $(1)/model_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	$(wait_all); \
	for corner in $(2); do \
		echo "model compare: $$corner sessions"; \
		tail -n 3 $(1)/block_$$corner.log $(1)/model_$$corner.log; \
	done; \
	test $$status -eq 0
model-compare:
	rm -rf $(COMPARE_DIR)
	$(call compare_sessions,$(COMPARE_DIR),slow typical fast,$(VIEW_DIR))
	python3 flow/venosa_nta/model_compare.py $(COMPARE_DIR) $(VIEW_DIR)/model_compare

# Copies of the typical view that the comparison must fail on, each with the
# messages its case file expects: one with a setup arc shifted and a hold arc
# removed, and one with the grade's derates taken out of every compared arc.
# The block is timed once for both.
COMPARE_BAD := build/checks/model_compare_bad
COMPARE_BAD_CASES := tests/cases/model_compare_bad.txt tests/cases/model_compare_underated.txt
model-compare-bad:
	rm -rf $(COMPARE_BAD); mkdir -p $(COMPARE_BAD)
	$(CHECK_ENV) VIEW_CORNER=typical COMPARE_SIDE=block COMPARE_DIR=$(COMPARE_BAD)/block_typical \
		COMPARE_SIGNOFF=$(COMPARE_SIGNOFF) $(OPENROAD) flow/venosa_nta/model_compare.tcl \
		> $(COMPARE_BAD)/block_typical.log 2>&1 || { tail -n 3 $(COMPARE_BAD)/block_typical.log; exit 1; }
	@for bad in $(COMPARE_BAD_CASES); do \
		work=$(COMPARE_BAD)/$$(basename $$bad .txt); \
		echo "model-compare-bad: $$bad"; \
		mkdir -p $$work; \
		ln -sfn ../block_typical $$work/block_typical; \
		python3 flow/venosa_nta/model_compare.py --edit $$bad $(VIEW_DIR)/venosa_nta_typical.lib \
			$$work/views/venosa_nta_typical.lib --block $(COMPARE_BAD)/block_typical/figures.txt; \
		$(CHECK_ENV) VIEW_CORNER=typical COMPARE_SIDE=model COMPARE_DIR=$$work/model_typical \
			COMPARE_LIB=$$work/views/venosa_nta_typical.lib $(STA) flow/venosa_nta/model_compare.tcl \
			> $$work/model_typical.log 2>&1 || { tail -n 3 $$work/model_typical.log; exit 1; }; \
		status=0; python3 flow/venosa_nta/model_compare.py $$work --corners typical > $$work/compare.log 2>&1 \
			|| status=$$?; \
		grep -m 8 -E "FAIL|the view matches" $$work/compare.log || true; \
		test $$status -eq 1 || { echo "model-compare-bad: $$bad ended with status $$status, not 1"; exit 1; }; \
		sed -n 's/^# expect: //p' $$bad | while read -r expected; do \
			grep -qF -- "$$expected" $$work/compare.log \
				|| { echo "model-compare-bad: $$bad failed without '$$expected'"; exit 1; }; \
		done; \
	done
	@echo "model-compare-bad: every edited view failed the comparison, as it must"

# Floorplan and scan targets on CHECK_ODB of RUN. A miss passes on while
# signoff/pending lists every failing item. A bad case applies a settings
# file read after config.mk (CHECK_SETTINGS) or an edit of the database
# (CHECK_CASE).
CHECK_SETTINGS ?=
CHECK_CASE ?=
FLOORPLAN_LOG ?= $(LOGS)/floorplan_check.log
floorplan-check:
	$(CHECK_ENV) FLOW_ODB=$(CHECK_ODB) FLOW_SETTINGS="$(strip flow/venosa_nta/config.mk $(CHECK_SETTINGS))" \
		CHECK_CASE=$(CHECK_CASE) $(OPENROAD) tests/floorplan/check_floorplan.tcl 2>&1 | tee $(FLOORPLAN_LOG) \
		|| $(call listed_miss,floorplan-check,$(FLOORPLAN_LOG))

# Each bad case must make the check fail with its own message.
floorplan-check-bad:
	@for bad in $(BAD_CASES); do \
		settings=flow/venosa_nta/config.mk; edit=; \
		case $$bad in *.mk) settings="$$settings $$bad";; *.tcl) edit=$$bad;; esac; \
		expected=$$(sed -n 's/^# expect: //p' $$bad); \
		echo "floorplan-check-bad: $$bad"; \
		if $(CHECK_ENV) FLOW_ODB=$(CHECK_ODB) FLOW_SETTINGS="$$settings" CHECK_CASE=$$edit \
			$(OPENROAD) tests/floorplan/check_floorplan.tcl > $(LOGS)/bad_$$(basename $$bad).log 2>&1; then \
			echo "floorplan-check-bad: $$bad passed the check"; exit 1; \
		fi; \
		grep -F "$$expected" $(LOGS)/bad_$$(basename $$bad).log \
			|| { echo "floorplan-check-bad: $$bad failed without '$$expected'"; exit 1; }; \
	done
	@echo "floorplan-check-bad: every bad case was caught"

# Each bad case must fail make floorplan-check on an item of its own, which
# signoff/pending does not list, while the utilization miss stays listed.
listed-miss-bad:
	@for bad in $(BAD_CASES); do \
		settings=; edit=; \
		case $$bad in *.mk) settings=$$bad;; *.tcl) edit=$$bad;; esac; \
		log=$(LOGS)/listed_$$(basename $$bad).log; \
		expected=$$(sed -n 's/^# expect: //p' $$bad); \
		echo "listed-miss-bad: $$bad"; \
		if $(MAKE) -s --no-print-directory floorplan-check CHECK_SETTINGS=$$settings CHECK_CASE=$$edit \
				FLOORPLAN_LOG=$(LOGS)/listed_check_$$(basename $$bad).log > $$log 2>&1; then \
			echo "listed-miss-bad: $$bad passed make floorplan-check"; exit 1; \
		fi; \
		grep -E "^floorplan-check: (FAIL|[^ ]+ failed, )" $$log || true; \
		grep -qF "$$expected" $$log && grep -q "^floorplan-check: [^ ]* failed, not listed in signoff/pending" $$log \
			|| { echo "listed-miss-bad: $$bad failed without '$$expected' on an unlisted item"; exit 1; }; \
	done
	@echo "listed-miss-bad: every bad case failed make floorplan-check, as it must"

clean-run:
	rm -rf $(RUN_DIR)

# ---------------------------------------------------------------------------
# Simulation and models

SIGNOFF_CONFIG := signoff/venosa_nta.toml

.PHONY: model cases cells xcheck xcheck-bad reset-crossing reset-crossing-bad zoom-lane zoom-lane-bad scan-shift scan-shift-bad bench mutants early signoff ci

# reference model self-checks
model:
	python3 model/test_model.py

# regenerate the case files, then check them against the model
cases:
	python3 tests/cases/gen_cases.py
	python3 model/venosa_nta_model.py tests/cases/*.hex

# cell count at each zoom lane count
cells:
	mkdir -p build/cells
	for lanes in 1 2 3 4; do ZOOM_LANES=$$lanes yosys -q -c scripts/count_cells.ys.tcl; done
	grep -H "cells$$" build/cells/lanes_*.stat

# four-state reset check, and its bad input
xcheck:
	tests/xcheck/run.sh

xcheck-bad:
	if tests/xcheck/run.sh --no-reset; then echo "xcheck-bad: a bench without reset passed"; exit 1; fi
	@echo "xcheck-bad: the bench without reset failed, as it must"

# the core-in-reset status into hclk and the front-end-in-reset status into
# clk_core, and the same checks on a top that bypasses their two stages, which
# must fail
reset-crossing:
	python3 tests/cdc/reset_crossing.py --out build/checks/reset_crossing
	python3 tests/cdc/reset_crossing.py --reset rst_demod_n --clock clk_core --out build/checks/reset_crossing_demod

reset-crossing-bad:
	status=0; python3 tests/cdc/reset_crossing.py --bad --out build/checks/reset_crossing_bad || status=$$?; test $$status -eq 1
	status=0; python3 tests/cdc/reset_crossing.py --bad --reset rst_demod_n --clock clk_core \
		--out build/checks/reset_crossing_demod_bad || status=$$?; test $$status -eq 1
	@echo "reset-crossing-bad: the bypassed top failed both checks, as it must"

# the zoom lane's 44-bit sums above 2^39, and a 40-bit copy, which must fail
zoom-lane:
	BUILD_DIR=$(CURDIR)/build/checks/zoom_lane tests/zoom_lane/run.sh

zoom-lane-bad:
	status=0; BUILD_DIR=$(CURDIR)/build/checks/zoom_lane_bad tests/zoom_lane/run.sh --bad || status=$$?; test $$status -eq 1
	@echo "zoom-lane-bad: the 40-bit copy failed, as it must"

# scan shift through every chain of a netlist, by default the routed one of RUN
NETLIST ?= $(RESULTS)/6_final.v
SCAN_BAD_CASES := cut swap gate

scan-shift:
	tests/scan/run.sh $(NETLIST) build/scan/shift

# Each bad copy of the netlist must make the check fail with its own message.
scan-shift-bad:
	@for case in $(SCAN_BAD_CASES); do \
		out=build/scan/bad_$$case; \
		echo "scan-shift-bad: $$case"; \
		python3 tests/scan/break_chain.py $$case $(NETLIST) $$out; \
		if tests/scan/run.sh $$out/netlist.v $$out > $$out/check.log 2>&1; then \
			echo "scan-shift-bad: $$case passed the check"; exit 1; \
		fi; \
		grep -F -f $$out/expected.txt $$out/check.log \
			|| { echo "scan-shift-bad: $$case failed without '$$(cat $$out/expected.txt)'"; exit 1; }; \
	done
	@echo "scan-shift-bad: every bad copy was caught"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out build/signoff/mutants

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early-$(RUN)

# Sign-off: the flow to GDS, ECO rounds on sign-off's own extraction (an ECO
# on the flow's extraction balanced the clock against figures 1 ns off, run
# m2), the sign-off command in both modes at every corner, writing its
# figures to runs/signoff.csv, then the project's own checks. Every check runs even when an earlier one fails, and
# the target fails at the end if any failed and is not listed in
# signoff/pending.
#
# flow/venosa_nta/eco_rounds.sh runs ECO rounds eco1, eco2 and so on, each on
# sign-off's extraction of the one before. Rounds before ECO_AFRESH_FROM
# (default 3) route the changed nets and every trunk again, with the signal
# nets beside the trunks; from that round on, a round routes every signal
# net afresh from its global route. Rounds go on until one routed afresh has
# met setup and hold at ss, tt and ff with no clock pin over 150 ps at tt, a
# round after the first routed afresh shrinks none of the setup miss, the
# hold miss and the count of those clock pins, or ECO_ROUNDS rounds have
# run. It links the round routed afresh with the fewest such clock pins, and
# among those the least setup and hold miss, as build/flow/main, and writes
# one line per round to build/eco_rounds.txt with the trunk report's figure.
#
# The routed run build/flow/routed is kept when flow/venosa_nta/routed_inputs.sh
# lists the same inputs as when it was routed (build/flow/routed/inputs.txt):
# the committed files that the flow reads up to the filled database, the kit
# and flow files, and the tools' versions. Any other difference routes it
# afresh in a clean run folder; so does removing build/flow/routed.
ECO_ROUNDS ?= 5
SIGNOFF_JOBS ?= 8
ROUTED := $(FLOW_BUILD)/routed
signoff: grade
	rm -rf $(FLOW_BUILD)/repaired $(FLOW_BUILD)/main $(FLOW_BUILD)/eco[0-9]*
	mkdir -p $(FLOW_BUILD)
	flow/venosa_nta/routed_inputs.sh $(RTL) > $(FLOW_BUILD)/routed_inputs.txt
	if [ -f $(ROUTED)/inputs.txt ] && cmp -s $(ROUTED)/inputs.txt $(FLOW_BUILD)/routed_inputs.txt && \
		[ -f $(ROUTED)/results/sky130hd/venosa_nta/base/6_final.odb ]; then \
		echo "signoff: $(ROUTED) was routed from these inputs and is kept"; \
	else \
		rm -rf $(ROUTED); \
		$(MAKE) finish RUN=routed; \
		mv $(FLOW_BUILD)/routed_inputs.txt $(ROUTED)/inputs.txt; \
	fi
	ECO_ROUNDS=$(ECO_ROUNDS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) CPUS=$(CPUS) \
		flow/venosa_nta/eco_rounds.sh routed
	# Build the views while sign-off runs, since both only read the chosen round.
	mkdir -p build/signoff
	status=0; \
	$(MAKE) views RUN=main > build/signoff/views.log 2>&1 & \
	views=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full || status=1; \
	wait $$views || { echo "signoff: make views failed, see build/signoff/views.log"; status=1; }; \
	tail -n 20 build/signoff/views.log; \
	$(MAKE) model-compare RUN=main COMPARE_SIGNOFF=build/signoff/full || status=1; \
	$(MAKE) model-compare-bad RUN=main COMPARE_SIGNOFF=build/signoff/full || status=1; \
	$(MAKE) clock-checks RUN=main || status=1; \
	$(MAKE) clock-checks-bad RUN=main || status=1; \
	$(MAKE) scan-shift RUN=main || status=1; \
	$(MAKE) scan-shift-bad RUN=main || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) floorplan-check RUN=main CHECK_ODB=6_final.odb || status=1; \
	$(MAKE) listed-miss-bad RUN=main CHECK_ODB=6_final.odb || status=1; \
	exit $$status

# the README's test command
ci: grade model xcheck xcheck-bad reset-crossing reset-crossing-bad zoom-lane zoom-lane-bad placement-check-bad
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci
	$(MAKE) ci-flow RUN=ci CPUS=$(CI_CPUS)
	$(MAKE) floorplan-check-bad RUN=ci CHECK_ODB=3_3_place_gp.odb
	$(MAKE) listed-miss-bad RUN=ci CHECK_ODB=3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/ci/results/sky130hd/venosa_nta/base/3_3_place_gp.odb --out build/signoff/early
