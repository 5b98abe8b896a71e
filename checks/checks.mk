# The project's own sign-off scripts: targets that the sign-off command does not measure

include tools/checks.mk

CHECK_THREADS ?= 4
CHECK_BUILD ?= $(BUILD)/checks
CHECK_RUNS ?= $(BUILD)/signoff
CHECK_SLICE_DIR ?= $(CHECK_RUNS)/kvg_slice
CHECK_TOP_DIR ?= $(CHECK_RUNS)/kvg_top
CHECK_SLICE_VIEWS ?= $(BUILD)/kvg_slice/views
CHECK_TOP_VIEWS ?= $(BUILD)/kvg_top/views
CHECK_LEVEL ?= kvg_top

check_env = KIT_TECH_LEF="$(KIT_TECH_LEF)" KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" \
	KIT_LIBS_SS="$(KIT_LIBS_SS)" KIT_LIBS_TT="$(KIT_LIBS_TT)" KIT_LIBS_FF="$(KIT_LIBS_FF)" \
	KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" TOP_EXTRA_LIBS_SS="$(TOP_EXTRA_LIBS_SS)" \
	TOP_EXTRA_LIBS_TT="$(TOP_EXTRA_LIBS_TT)" TOP_EXTRA_LIBS_FF="$(TOP_EXTRA_LIBS_FF)" \
	CHECK_SLICE_DIR=$(CHECK_SLICE_DIR) CHECK_TOP_DIR=$(CHECK_TOP_DIR) CHECK_SLICE_VIEWS=$(CHECK_SLICE_VIEWS) \
	CHECK_TOP_VIEWS=$(CHECK_TOP_VIEWS)

CHECKS := check-flat check-clock check-cells check-power check-scan check-slew check-ir check-lef check-view check-port-cells \
	check-spares check-revision check-pins

.PHONY: signoff checks check-inputs $(CHECKS) check-flat-slice check-clock-slice port-latency area-report \
	check-revision-fault check-pins-fault

$(CHECKS) check-revision-fault check-flat-slice check-clock-slice port-latency: THREADS := $(CHECK_THREADS)

# A timing script at one level, one session for each corner and mode: $(1) script, $(2) level, $(3) corners,
# $(4) modes
check_sessions = failed=0; \
	for corner in $(3); do for mode in $(4); do \
	  out=$(CHECK_BUILD)/$(2)/$(basename $(notdir $(1)))_$${corner}_$$mode; mkdir -p $$out; \
	  $(check_env) CHECK_LEVEL=$(2) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_OUT=$$out \
	    $(pnr_run) $(1) > $$out/run.log 2>&1 || failed=1; \
	  ! $(pnr_unmatched) $$out/run.log || failed=1; \
	  grep -h "^$(2) \|^FAIL\|^Error" $$out/run.log || tail -5 $$out/run.log; \
	done; done; \
	[ $$failed -eq 0 ] && echo "$(basename $(notdir $(1))) of $(2): PASS" || { echo "$(basename $(notdir $(1))) of $(2): FAIL"; exit 1; }

# Flat setup and hold
check-flat:
	@$(call check_sessions,checks/flat_timing.tcl,$(CHECK_LEVEL),SS FF,func shift)

check-flat-slice:
	@$(call check_sessions,checks/flat_timing.tcl,kvg_slice,SS FF,func shift)

# Port clock latency of the engine for chip integration: the flat timing's port reference of clk and ring_clk
# in functional mode at each corner, on the sign-off's extraction. The table is printed even when a session
# fails, and the target then fails.
LATENCY_CORNERS := SS TT FF

port-latency:
	@failed=0; \
	( $(call check_sessions,checks/flat_timing.tcl,kvg_top,$(LATENCY_CORNERS),func) ) || failed=1; \
	$(PYTHON) checks/port_latency.py \
	  $(foreach corner,$(LATENCY_CORNERS),$(corner)=$(CHECK_BUILD)/kvg_top/flat_timing_$(corner)_func/run.log) \
	  || failed=1; \
	exit $$failed

# Clock insertion, skew and the slice's modelled latency. At the top, the slice pins' arrival and slew come from
# a session of their own, with the slices linked as their views.
check-clock:
	@$(if $(filter kvg_top,$(CHECK_LEVEL)),$(call check_sessions,checks/slice_pins.tcl,kvg_top,SS FF,func))
	@$(call check_sessions,checks/clock_report.tcl,$(CHECK_LEVEL),SS FF,func)

check-clock-slice:
	@$(call check_sessions,checks/clock_report.tcl,kvg_slice,SS FF,func)

# The engine's Liberty views against flat timing of its ports. The ports are timed first on a wrapper that holds
# the view as its one instance, each corner in a session of its own, then flat with the same constraints.
check-view:
	@$(call check_sessions,checks/view_ports.tcl,kvg_top,SS FF,func)
	@$(call check_sessions,checks/engine_view.tcl,kvg_top,SS FF,func)

# Cell mix of each level, the slice first, since the top's engine figure counts its eight copies. An earlier
# run's figures are removed so that the engine figure never counts a stale slice.
CHECK_CELL_LEFS := $(KIT_CELL_LEFS)

check-cells:
	@failed=0; \
	for level in kvg_slice kvg_top; do \
	  out=$(CHECK_BUILD)/$$level/cell_mix; mkdir -p $$out; rm -f $$out/figures.txt; \
	  $(check_env) KIT_CELL_LEFS="$(CHECK_CELL_LEFS)" CHECK_LEVEL=$$level CHECK_OUT=$$out $(pnr_run) checks/cell_mix.tcl \
	    > $$out/run.log 2>&1 || failed=1; \
	  grep -h "^kvg_\|^engine\|^FAIL\|^Error" $$out/run.log || tail -5 $$out/run.log; \
	done; \
	[ $$failed -eq 0 ] && echo "cell_mix: PASS" || { echo "cell_mix: FAIL"; exit 1; }

# First cell of every engine port against its pin, on the routed layout. The exit status and the verdict line
# must both say PASS.
check-port-cells:
	@out=$(CHECK_BUILD)/kvg_top/port_cells; mkdir -p $$out; \
	$(check_env) CHECK_OUT=$$out $(pnr_run) checks/port_cells.tcl > $$out/run.log 2>&1; status=$$?; \
	grep -h "^kvg_top\|^FAIL\|^Error" $$out/run.log || tail -5 $$out/run.log; \
	[ $$status -eq 0 ] && grep -q "^port_cells: PASS" $$out/run.log \
	  && echo "port_cells: PASS" || { echo "port_cells: FAIL"; exit 1; }

# Spare groups of both levels, at their planned places with every input tied, every register near one, and the
# engine's revision cells against the RTL's value. The exit status and the verdict line must both say PASS.
check-spares:
	@failed=0; \
	for level in kvg_slice kvg_top; do \
	  out=$(CHECK_BUILD)/$$level/spares; mkdir -p $$out; \
	  $(check_env) CHECK_LEVEL=$$level $(pnr_run) checks/spares.tcl > $$out/run.log 2>&1 || failed=1; \
	  grep -h "^kvg_\|^FAIL\|^Error" $$out/run.log || tail -5 $$out/run.log; \
	  grep -q "^check-spares of $$level: PASS" $$out/run.log || failed=1; \
	done; \
	[ $$failed -eq 0 ] && echo "check-spares: PASS" || { echo "check-spares: FAIL"; exit 1; }

# Each revision bit's load pins in the routed engine against synthesis, and its tie against the RTL's value. The
# routed engine is the sign-off run's DEF, as for check-spares, and synthesis the netlist that the sign-off
# names as its synth file.
CHECK_TOP_SYNTH ?= $(BUILD)/kvg_top/synth.v

check-revision:
	@out=$(CHECK_BUILD)/kvg_top/revision; mkdir -p $$out; \
	$(check_env) CHECK_TOP_SYNTH=$(CHECK_TOP_SYNTH) $(pnr_run) checks/revision.tcl > $$out/run.log 2>&1; status=$$?; \
	grep -h "^kvg_top\|^FAIL\|^Error" $$out/run.log || tail -5 $$out/run.log; \
	[ $$status -eq 0 ] && grep -q "^check-revision: PASS" $$out/run.log \
	  && echo "check-revision: PASS" || { echo "check-revision: FAIL"; exit 1; }

# Planted fault of check-revision: a copy of the routed engine with one load pin of a revision bit on a tie of
# its own, as on the first release 4.0 engine (runs/035). The target passes when the check fails on that pin.
REVISION_FAULT_BIT ?= 1

check-revision-fault:
	@out=$(CHECK_BUILD)/kvg_top/revision_fault; mkdir -p $$out/layout; \
	cp $(CHECK_TOP_DIR)/layout/final.def $$out/layout/final.def \
	  && pin=$$($(PYTHON) tests/faults/revision_load_on_tie.py $$out/layout/final.def $(REVISION_FAULT_BIT)) \
	  || { echo "check-revision-fault: FAIL, no fault planted"; exit 1; }; \
	echo "check-revision-fault: $$pin moved onto a tie of its own"; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-revision CHECK_TOP_DIR=$$out \
	    CHECK_BUILD=$$out > $$out/check.log 2>&1; then \
	  echo "check-revision-fault: FAIL, check-revision passed"; exit 1; \
	fi; \
	grep "^FAIL\|^kvg_top revision bit $(REVISION_FAULT_BIT):\|^check-revision" $$out/check.log; \
	grep -q "^FAIL: revision bit $(REVISION_FAULT_BIT): $$pin loads the bit in synthesis" $$out/check.log \
	  && echo "check-revision-fault: PASS" || { echo "check-revision-fault: FAIL, $$pin not named"; exit 1; }

# Both levels' pins in their abstract, routed DEF and GDS against the maps that their floorplans placed from.
# The exit status and the verdict line must both say PASS.
check-pins:
	@failed=0; \
	for level in kvg_slice kvg_top; do \
	  dir=$(SLICE_BUILD); map=$(SLICE_PIN_MAP); \
	  [ $$level = kvg_top ] && { dir=$(TOP_DIR); map=$(TOP_PIN_MAP); }; \
	  log=$(CHECK_BUILD)/$$level/pins.log; mkdir -p $$(dirname $$log); \
	  $(call pin_check,$$level,$$map,-rd lef=$$dir/views/$$level.lef -rd def_file=$$dir/final.def -rd gds=$$dir/final.gds) \
	    > $$log 2>&1 || failed=1; \
	  cat $$log; \
	  grep -q "^check-pins of $$level: PASS" $$log || failed=1; \
	done; \
	[ $$failed -eq 0 ] && echo "check-pins: PASS" || { echo "check-pins: FAIL"; exit 1; }

# Planted faults of check-pins: (a) a copy of the engine's abstract with one pin moved by one track of its layer,
# beside its own DEF and GDS, and (b) a copy of the slice's map with a row for a port that does not exist. The
# target passes when check-pins fails on each and names the pin, in the abstract for (a) and in every view for (b).
PIN_FAULT_MOVED ?= wr_valid
PIN_FAULT_EXTRA ?= cfg_absent
PIN_FAULT_ROW = $(PIN_FAULT_EXTRA),bottom,M3,1.0170,0.0185,0.0180,0.0370

check-pins-fault:
	@out=$(CHECK_BUILD)/pins_fault; rm -rf $$out; mkdir -p $$out/kvg_top/views; failed=0; \
	for file in final.def final.gds; do ln -s $(abspath $(TOP_DIR))/$$file $$out/kvg_top/$$file; done; \
	cp $(TOP_DIR)/views/kvg_top.lef $$out/kvg_top/views/kvg_top.lef \
	  && moved=$$($(PYTHON) tests/faults/pin_moved.py $$out/kvg_top/views/kvg_top.lef $(PIN_FAULT_MOVED) \
	    --tracks-file $(KIT_TRACKS)) || { echo "check-pins-fault: FAIL, no pin moved"; exit 1; }; \
	echo "check-pins-fault: (a) $$moved in the engine's abstract"; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pins TOP_DIR=$$out/kvg_top \
	    CHECK_BUILD=$$out/moved > $$out/moved.log 2>&1; then \
	  echo "check-pins-fault: FAIL, check-pins passed on the moved pin"; failed=1; \
	fi; \
	grep "^FAIL\|: FAIL$$" $$out/moved.log; \
	grep -qF "FAIL: kvg_top LEF: $(PIN_FAULT_MOVED) moved:" $$out/moved.log \
	  || { echo "check-pins-fault: FAIL, $(PIN_FAULT_MOVED) not named"; failed=1; }; \
	{ cat $(SLICE_PIN_MAP); echo "$(PIN_FAULT_ROW)"; } > $$out/kvg_slice.csv; \
	echo "check-pins-fault: (b) row $(PIN_FAULT_ROW) added to the slice's map"; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pins SLICE_PIN_MAP=$$out/kvg_slice.csv \
	    CHECK_BUILD=$$out/extra > $$out/extra.log 2>&1; then \
	  echo "check-pins-fault: FAIL, check-pins passed on the extra row"; failed=1; \
	fi; \
	grep "^FAIL\|: FAIL$$" $$out/extra.log; \
	for view in LEF DEF GDS; do \
	  grep -qF "FAIL: kvg_slice $$view: $(PIN_FAULT_EXTRA) of the map is missing" $$out/extra.log \
	    || { echo "check-pins-fault: FAIL, $(PIN_FAULT_EXTRA) not named in the $$view"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] && echo "check-pins-fault: PASS" || exit 1

# Zero-delay cell models for the simulations, from the kit's Liberty functions
CHECK_MODELS := $(CHECK_BUILD)/models/cells.v
CHECK_MACRO_MODELS := models/fakeram_256x128.v models/fakeram7_256x32.v models/fakeregfile_64x64.v

$(CHECK_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) checks/cell_models.py --out $@ $(KIT_LIBS_TT) $(TOP_EXTRA_LIBS_TT)

# Scan shift through every chain of each level's routed netlist
check-scan: $(CHECK_MODELS)
	@mkdir -p $(CHECK_BUILD); failed=0; \
	$(PYTHON) checks/scan_shift.py --level kvg_slice --netlists $(CHECK_SLICE_DIR)/layout/final.v \
	  --models $(CHECK_MODELS) $(CHECK_MACRO_MODELS) --simulator "$(check_sim)" --out $(CHECK_BUILD)/kvg_slice/scan_shift \
	  > $(CHECK_BUILD)/scan_shift_kvg_slice.log 2>&1 || failed=1; \
	$(PYTHON) checks/scan_shift.py --level kvg_top --netlists $(CHECK_SLICE_DIR)/layout/final.v $(CHECK_TOP_DIR)/layout/final.v \
	  --models $(CHECK_MODELS) $(CHECK_MACRO_MODELS) --simulator "$(check_sim)" --out $(CHECK_BUILD)/kvg_top/scan_shift \
	  > $(CHECK_BUILD)/scan_shift_kvg_top.log 2>&1 || failed=1; \
	grep -h "chain\|->\|^FAIL\|^scan_shift\|^simulation" $(CHECK_BUILD)/scan_shift_kvg_slice.log $(CHECK_BUILD)/scan_shift_kvg_top.log; \
	[ $$failed -eq 0 ] && echo "scan_shift: PASS" || { echo "scan_shift: FAIL"; exit 1; }

# Idle against full-load standard-cell power, from the workload's two windows on each level's routed netlists.
# The engine's windows take about 20 minutes, the slice's about 2.
CHECK_POWER_LEVELS ?= kvg_slice kvg_top

check-power: $(CHECK_MODELS)
	@mkdir -p $(CHECK_BUILD); failed=0; \
	for level in $(CHECK_POWER_LEVELS); do \
	  netlists="$(CHECK_SLICE_DIR)/layout/final.v"; \
	  [ $$level = kvg_top ] && netlists="$$netlists $(CHECK_TOP_DIR)/layout/final.v"; \
	  $(check_env) $(PYTHON) checks/idle_power.py --level $$level --netlists $$netlists \
	    --models $(CHECK_MODELS) $(CHECK_MACRO_MODELS) --simulator "$(check_sim)" --timer "$(pnr_run)" \
	    --out $(CHECK_BUILD)/$$level/idle_power > $(CHECK_BUILD)/idle_power_$$level.log 2>&1 || failed=1; \
	  cat $(CHECK_BUILD)/idle_power_$$level.log; \
	done; \
	[ $$failed -eq 0 ] && echo "idle_power: PASS" || { echo "idle_power: FAIL"; exit 1; }

# Clock-path slew limits in the constraints
check-slew:
	@$(PYTHON) checks/clock_slew.py

# Static drop of each level, as the sign-off's ir check judged it
check-ir:
	@$(PYTHON) checks/ir_report.py --period-ps $(KVG_PERIOD_PS) kvg_slice=$(CHECK_SLICE_DIR) kvg_top=$(CHECK_TOP_DIR)

# What the checks read of both levels' sign-off runs, linked into a folder that is no run folder. The sign-off
# copies only the report of a run folder when it plants a fault, so the faults of signoff/kvg_top.toml run
# the checks on this folder (CHECK_RUNS=$(CHECK_INPUTS)).
CHECK_INPUTS := $(BUILD)/checks/inputs
CHECK_INPUT_FILES := report.json layout/final.v layout/final.def parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef

check-inputs:
	@failed=0; \
	for level in kvg_slice kvg_top; do \
	  source=$(CHECK_SLICE_DIR); [ $$level = kvg_top ] && source=$(CHECK_TOP_DIR); \
	  [ "$$(realpath -m $$source)" = "$$(realpath -m $(CHECK_INPUTS)/$$level)" ] && continue; \
	  for file in $(CHECK_INPUT_FILES); do \
	    target=$(CHECK_INPUTS)/$$level/$$file; mkdir -p $$(dirname $$target); rm -f $$target; \
	    if [ ! -f $$source/$$file ]; then echo "check_inputs: missing $$source/$$file"; failed=1; continue; fi; \
	    ln $$source/$$file $$target 2> /dev/null || cp $$source/$$file $$target || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ] && echo "check_inputs: both levels' runs in $(CHECK_INPUTS)" || { echo "check_inputs: FAIL"; exit 1; }

# Every check, each run whatever the others gave
checks:
	@failed=""; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-inputs || failed=" check-inputs"; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] && echo "CHECKS PASS" || { echo "CHECKS FAIL:$$failed"; exit 1; }

# The slice's flow, sign-off and views, the engine's flow, sign-off and views, then the project's own checks
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-signoff || failed="$$failed slice-signoff"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-views || failed="$$failed slice-views"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-signoff || failed="$$failed top-signoff"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-views || failed="$$failed top-views"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks || failed="$$failed checks"; \
	[ -z "$$failed" ] && echo "SIGNOFF AND CHECKS PASS" || { echo "SIGNOFF OR CHECKS FAIL:$$failed"; exit 1; }

# Decap cells: the table of the kit's decaps, simulated from its cell netlists, and the decaps of one level's
# final database. The exit status and the verdict line must both say PASS.
DECAP_TABLE ?= doc/decap_cells.csv

.PHONY: decap-cells decap-report

decap-cells decap-report: THREADS := $(CHECK_THREADS)

decap-cells:
	$(PYTHON) checks/decap_cells.py --work $(BUILD)/decap_cells --out $(DECAP_TABLE) --threads $(THREADS)

decap-report:
	@out=$(CHECK_BUILD)/$(CHECK_LEVEL)/decap_report; mkdir -p $$out; \
	DECAP_DB=$(BUILD)/$(CHECK_LEVEL)/final.odb DECAP_TABLE=$(DECAP_TABLE) $(pnr_run) checks/decap_report.tcl \
	  > $$out/run.log 2>&1; status=$$?; \
	grep -h "^kvg_\|^decap\|^fill\|^figures\|^clock\|^macro\|^spine\|^FAIL\|^Error" $$out/run.log || tail -5 $$out/run.log; \
	[ $$status -eq 0 ] && grep -q "^decap_report: PASS" $$out/run.log

# Where each level's area goes, by region, on the routed layouts: a report for the documents, not a target
area-report:
	@failed=0; \
	for level in kvg_slice kvg_top; do \
	  out=$(CHECK_BUILD)/$$level/area; mkdir -p $$out; \
	  $(check_env) CHECK_LEVEL=$$level $(pnr_run) checks/area_report.tcl > $$out/run.log 2>&1 || failed=1; \
	  grep -E "^(kvg_|region|lanes|core|margin|slices|spine|west|outer|middle|east|area_report|FAIL)" $$out/run.log; \
	done; \
	exit $$failed

# The flow's extraction and timing session against the sign-off's, endpoint by endpoint, on a routed slice:
# each side's worst hold endpoints at FF and setup endpoints at SS, with the other side's slack of the same
# endpoint. Settings of the session for a diagnosis (GAP_CORNERS, GAP_SPEF, GAP_CUTS and the others in
# checks/extraction_gap.tcl) pass through the environment.
EXTRACTION_GAP_SLICE ?= $(BUILD)/kvg_slice
EXTRACTION_GAP_SIGNOFF ?= $(CHECK_SLICE_DIR)
EXTRACTION_GAP_OUT ?= $(CHECK_BUILD)/kvg_slice/extraction_gap
EXTRACTION_GAP_COUNT ?= 100

.PHONY: extraction-gap
extraction-gap: THREADS := $(CHECK_THREADS)

extraction-gap:
	@mkdir -p $(EXTRACTION_GAP_OUT); rm -f $(EXTRACTION_GAP_OUT)/slacks.tsv
	@$(slice_env) GAP_SLICE_DIR=$(EXTRACTION_GAP_SLICE) GAP_OUT=$(EXTRACTION_GAP_OUT) \
	  $(pnr_run) checks/extraction_gap.tcl > $(EXTRACTION_GAP_OUT)/run.log 2>&1 \
	  || { grep -h "^FAIL\|^Error\|^extraction_gap" $(EXTRACTION_GAP_OUT)/run.log || tail -5 $(EXTRACTION_GAP_OUT)/run.log; \
	       echo "extraction_gap: FAIL"; exit 1; }
	@! $(pnr_unmatched) $(EXTRACTION_GAP_OUT)/run.log || { echo "extraction_gap: FAIL"; exit 1; }
	@grep -h "^extraction_gap" $(EXTRACTION_GAP_OUT)/run.log
	@$(PYTHON) checks/extraction_gap.py --flow $(EXTRACTION_GAP_OUT)/slacks.tsv --signoff $(EXTRACTION_GAP_SIGNOFF) \
	  --layout $(EXTRACTION_GAP_SLICE)/final.def --count $(EXTRACTION_GAP_COUNT) --detail $(EXTRACTION_GAP_OUT)/endpoints.tsv

# This build's layouts, views, netlists and extraction against another build's, file by file: the GDS by
# record with the date records named, the DEF by line with the pins' placement states named
COMPARE_REF ?=

.PHONY: compare-build

compare-build:
	@test -n "$(COMPARE_REF)" || { echo "compare-build: FAIL, COMPARE_REF names no build"; exit 1; }
	@$(PYTHON) checks/compare_builds.py --new $(BUILD) --ref $(COMPARE_REF)
