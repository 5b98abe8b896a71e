# kvg_slice: synthesis, floorplan, placement, views and the CI run of the hardened slice

include flow/kit.mk

PYTHON ?= python3
SLICE_BUILD ?= $(BUILD)/kvg_slice
SLICE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/kvg_slice.json"))["files"]))')
SLICE_SDC := constraints/kvg_slice/func.sdc constraints/kvg_slice/shift.sdc
SLICE_FLOW := flow/lib.tcl flow/kvg_slice/setup.tcl

# What the layout scripts read from the environment
slice_env = BLOCK_DIR=$(SLICE_BUILD) SYNTH_NETLIST=$(SLICE_BUILD)/synth.v \
	KIT_TECH_LEF="$(KIT_TECH_LEF)" KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" \
	KIT_LIBS_SS="$(KIT_LIBS_SS)" KIT_LIBS_TT="$(KIT_LIBS_TT)" KIT_LIBS_FF="$(KIT_LIBS_FF)" \
	KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" KIT_RC=$(KIT_RC) KIT_TRACKS=$(KIT_TRACKS) KIT_DONT_USE="$(KIT_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-picture slice-ci slice-eqcheck slice-check slice-early

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-views: $(SLICE_BUILD)/views/kvg_slice.lef

# Synthesis at the slow corner
$(SLICE_BUILD)/synth.v: $(SLICE_RTL) constraints/kvg_slice/func.sdc $(SYNTH_SCRIPT) flow/kit.mk
	@mkdir -p $(@D)
	@echo "synthesis: see $(@D)/synth.log"
	@SYNTH_TOP=kvg_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=constraints/kvg_slice/func.sdc \
	SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS)" SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(KIT_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_OUT=$@ THREADS=$(THREADS) \
	$(synth_run) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! $(synth_unmatched) $(@D)/synth.log
	@grep -h "cells\|area\|slack" $(@D)/synth_results.txt

# Floorplan, scan flops, pins, taps and grid
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/synth.v flow/kvg_slice/floorplan.tcl $(SLICE_FLOW) $(SLICE_SDC)
	@echo "$(@F): see $(SLICE_BUILD)/$(basename $(@F)).log"
	@$(slice_env) $(pnr_run) -log $(SLICE_BUILD)/2_floorplan.log flow/kvg_slice/floorplan.tcl > /dev/null \
	|| { tail -20 $(SLICE_BUILD)/2_floorplan.log; exit 1; }
	@! $(pnr_unmatched) $(SLICE_BUILD)/2_floorplan.log
	@grep -h "^floorplan: core\|^scan:" $(SLICE_BUILD)/2_floorplan.log

# Global placement, scan chains, repair at the slow corner with ideal clocks
$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/2_floorplan.odb flow/kvg_slice/place.tcl $(SLICE_FLOW) $(SLICE_SDC)
	@echo "$(@F): see $(SLICE_BUILD)/$(basename $(@F)).log"
	@$(slice_env) $(pnr_run) -log $(SLICE_BUILD)/3_place.log flow/kvg_slice/place.tcl > /dev/null \
	|| { tail -20 $(SLICE_BUILD)/3_place.log; exit 1; }
	@! $(pnr_unmatched) $(SLICE_BUILD)/3_place.log
	@cat $(SLICE_BUILD)/reports/place_summary.txt

# Abstract and timing views of the placed slice, each corner in a session of its own so that no corner's
# delays leak into another's view
$(SLICE_BUILD)/views/kvg_slice.lef: $(SLICE_BUILD)/3_place.odb flow/kvg_slice/views.tcl $(SLICE_FLOW) $(SLICE_SDC)
	@mkdir -p $(@D)
	@for corner in FF TT SS; do \
	  $(slice_env) CORNER=$$corner $(pnr_run) -log $(@D)/views_$$corner.log flow/kvg_slice/views.tcl > /dev/null \
	  || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	  ! $(pnr_unmatched) $(@D)/views_$$corner.log || exit 1; \
	done
	@ls $(@D)

# Placed layout picture
slice-picture: $(SLICE_BUILD)/kvg_slice_place.png
$(SLICE_BUILD)/kvg_slice_place.png: $(SLICE_BUILD)/3_place.odb flow/picture.tcl
	$(slice_env) LAYOUT_DEF=$(SLICE_BUILD)/3_place.def LAYOUT_IMAGE=$@ $(picture_run) flow/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1 \
	|| { tail -20 $(SLICE_BUILD)/picture.log; exit 1; }

# Checks of CI on the placed slice
slice-eqcheck: $(SLICE_BUILD)/3_place.odb
	THREADS=$(THREADS) $(equiv_run) kvg_slice $(SLICE_BUILD)/3_place.v $(SLICE_BUILD)/stages $(SLICE_BUILD)/eqcheck \
	  "$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)" $(SLICE_RTL) > $(SLICE_BUILD)/eqcheck.log 2>&1 \
	  || { tail -5 $(SLICE_BUILD)/eqcheck.log; exit 1; }
	@tail -1 $(SLICE_BUILD)/eqcheck.log

slice-check: $(SLICE_BUILD)/3_place.odb
	CHECK_DB=$< $(pnr_run) -log $(SLICE_BUILD)/check_targets.log flow/check_targets.tcl > /dev/null \
	  || { grep "^MISS\|^targets" $(SLICE_BUILD)/check_targets.log; exit 1; }
	@grep "^utilization\|^scan\|^targets" $(SLICE_BUILD)/check_targets.log

slice-early: $(SLICE_BUILD)/3_place.odb
	signoff run signoff/kvg_slice.toml --early $(SLICE_BUILD)/3_place.def --out $(SLICE_BUILD)/early -j $(THREADS) > $(SLICE_BUILD)/early.log 2>&1 \
	  || { tail -15 $(SLICE_BUILD)/early.log; exit 1; }
	@tail -1 $(SLICE_BUILD)/early.log

# The flow through global placement, with its checks; the CI run starts it from a clean slice build
slice-ci: slice-place
	$(MAKE) --no-print-directory slice-eqcheck slice-check slice-early
