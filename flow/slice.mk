# kvg_slice: the hardened slice from synthesis to GDS, its views, sign-off and the CI run

include flow/kit.mk

PYTHON ?= python3
KLAYOUT ?= klayout
SLICE_BUILD ?= $(BUILD)/kvg_slice
SLICE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/kvg_slice.json"))["files"]))')
SLICE_SDC := constraints/kvg_slice/func.sdc constraints/kvg_slice/shift.sdc
SLICE_FLOW := flow/lib.tcl flow/kvg_slice/setup.tcl
# The slice's pin map, or 'rule' for the pin placer (flow/pin_map.tcl)
SLICE_PIN_MAP ?= flow/kvg_slice/pin_map.csv
# The map's name as the floorplan was built from it, so that another map or 'rule' builds the floorplan again
SLICE_PIN_MAP_STAMP := $(SLICE_BUILD)/pin_map_name.txt
$(shell mkdir -p $(SLICE_BUILD) && { echo "$(SLICE_PIN_MAP)" | cmp -s - $(SLICE_PIN_MAP_STAMP) || echo "$(SLICE_PIN_MAP)" > $(SLICE_PIN_MAP_STAMP); })

# What the layout scripts read from the environment
slice_env = BLOCK_DIR=$(SLICE_BUILD) SYNTH_NETLIST=$(SLICE_BUILD)/synth.v \
	KIT_TECH_LEF="$(KIT_TECH_LEF)" KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" \
	KIT_LIBS_SS="$(KIT_LIBS_SS)" KIT_LIBS_TT="$(KIT_LIBS_TT)" KIT_LIBS_FF="$(KIT_LIBS_FF)" \
	KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" KIT_RC=$(KIT_RC) KIT_TRACKS=$(KIT_TRACKS) KIT_DONT_USE="$(KIT_DONT_USE)" \
	KIT_RCX=$(PLATFORM)/rcx_patterns.rules PIN_MAP=$(SLICE_PIN_MAP)

SLICE_LATE_FLOW := flow/lib.tcl flow/corners.tcl flow/kvg_slice/corners.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views slice-picture \
	slice-route-picture slice-signoff slice-ci slice-equiv slice-check slice-early

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-route: $(SLICE_BUILD)/5_route.odb
slice-final: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_BUILD)/views/kvg_slice.lef

# Synthesis at the slow corner
$(SLICE_BUILD)/synth.v: $(SLICE_RTL) constraints/kvg_slice/func.sdc $(SYNTH_SCRIPT) flow/kit.mk $(GRADE_STAMP)
	@mkdir -p $(@D)
	@echo "synthesis: see $(@D)/synth.log"
	@SYNTH_TOP=kvg_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=constraints/kvg_slice/func.sdc \
	SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS)" SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(KIT_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_OUT=$@ THREADS=$(THREADS) \
	$(synth_run) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! $(synth_unmatched) $(@D)/synth.log
	@grep -h "cells\|area\|slack" $(@D)/synth_results.txt

# Floorplan, scan flops, pins, taps and grid
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/synth.v flow/kvg_slice/floorplan.tcl flow/outline.tcl flow/pin_map.tcl \
		$(filter-out rule,$(SLICE_PIN_MAP)) $(SLICE_PIN_MAP_STAMP) $(SLICE_FLOW) $(SLICE_SDC)
	@echo "$(@F): see $(SLICE_BUILD)/$(basename $(@F)).log"
	@$(slice_env) $(pnr_run) -log $(SLICE_BUILD)/2_floorplan.log flow/kvg_slice/floorplan.tcl > /dev/null \
	|| { grep -h "^FAIL" $(SLICE_BUILD)/2_floorplan.log; tail -20 $(SLICE_BUILD)/2_floorplan.log; exit 1; }
	@! $(pnr_unmatched) $(SLICE_BUILD)/2_floorplan.log
	@grep -h "^floorplan: core\|^scan:\|^pins:" $(SLICE_BUILD)/2_floorplan.log

# Global placement, scan chains, repair at the slow corner with ideal clocks
$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/2_floorplan.odb flow/kvg_slice/place.tcl flow/spares.tcl $(SLICE_FLOW) $(SLICE_SDC)
	@echo "$(@F): see $(SLICE_BUILD)/$(basename $(@F)).log"
	@$(slice_env) $(pnr_run) -log $(SLICE_BUILD)/3_place.log flow/kvg_slice/place.tcl > /dev/null \
	|| { tail -20 $(SLICE_BUILD)/3_place.log; exit 1; }
	@! $(pnr_unmatched) $(SLICE_BUILD)/3_place.log
	@cat $(SLICE_BUILD)/reports/place_summary.txt

# Clock tree and timing repair at both corners
$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/3_place.odb flow/kvg_slice/clock.tcl $(SLICE_LATE_FLOW) $(SLICE_SDC)
	@echo "$(@F): see $(SLICE_BUILD)/$(basename $(@F)).log"
	@$(slice_env) $(pnr_run) -log $(SLICE_BUILD)/4_cts.log flow/kvg_slice/clock.tcl > /dev/null \
	|| { tail -20 $(SLICE_BUILD)/4_cts.log; exit 1; }
	@! $(pnr_unmatched) $(SLICE_BUILD)/4_cts.log
	@cat $(SLICE_BUILD)/reports/cts_summary.txt

# Global and detailed routing, fill
$(SLICE_BUILD)/5_route.odb: $(SLICE_BUILD)/4_cts.odb flow/kvg_slice/route.tcl flow/route_repair.tcl $(SLICE_LATE_FLOW) $(SLICE_SDC)
	@echo "$(@F): see $(SLICE_BUILD)/$(basename $(@F)).log"
	@$(slice_env) $(pnr_run) -log $(SLICE_BUILD)/5_route.log flow/kvg_slice/route.tcl > /dev/null \
	|| { tail -20 $(SLICE_BUILD)/5_route.log; exit 1; }
	@! $(pnr_unmatched) $(SLICE_BUILD)/5_route.log
	@cat $(SLICE_BUILD)/reports/groute_summary.txt

# Final database, extraction and sign-off reports of the flow
$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/5_route.odb flow/kvg_slice/final.tcl flow/final.tcl $(SLICE_LATE_FLOW) $(SLICE_SDC)
	@echo "$(@F): see $(SLICE_BUILD)/final.log"
	@$(slice_env) $(pnr_run) -log $(SLICE_BUILD)/final.log flow/kvg_slice/final.tcl > /dev/null \
	|| { tail -20 $(SLICE_BUILD)/final.log; exit 1; }
	@! $(pnr_unmatched) $(SLICE_BUILD)/final.log
	@cat $(SLICE_BUILD)/reports/final_summary.txt

# GDS: the final DEF merged with the cells' layouts. The kit draws no SRAM or register file, so those cells
# stay empty.
SLICE_CELL_GDS := $(KIT_CELL_GDS)

# $(1) the slice's build folder
define slice_gds
$(KLAYOUT) -zz -r flow/stream_gds.py -rd design=$(1)/final.def -rd out=$(1)/final.gds \
  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
  -rd cells="$(SLICE_CELL_GDS)" -rd empty="fake(ram|regfile).*" > $(1)/gds.log 2>&1 \
  || { tail -20 $(1)/gds.log; exit 1; }
@tail -1 $(1)/gds.log
endef

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/stream_gds.py
	$(call slice_gds,$(SLICE_BUILD))

# Abstract and timing views of the routed slice for the top, on the sign-off's extraction of each corner, so
# that the top is timed against the same wires as the slice's own sign-off. Each corner is written in a session
# of its own, so that no corner's delays leak into another's view.
SLICE_SIGNOFF_DIR := $(BUILD)/signoff/kvg_slice
slice_view_files = $(addprefix $(1)/views/,kvg_slice.lef kvg_slice_ss.lib kvg_slice_tt.lib kvg_slice_ff.lib)

# $(1) the slice's build folder, $(2) the folder of its sign-off run
define slice_views
@mkdir -p $(1)/views
@for corner in FF TT SS; do \
  spef=$(2)/parasitics/$$corner.spef; \
  test -f $$spef || { echo "slice-views: no $$spef"; exit 1; }; \
  test ! $$spef -ot $(1)/final.odb \
    || { echo "slice-views: the sign-off's parasitics are older than the slice's final database"; exit 1; }; \
  $(slice_env) BLOCK_DIR=$(1) CORNER=$$corner VIEW_SPEF=$$spef $(pnr_run) -log $(1)/views/views_$$corner.log \
    flow/kvg_slice/views.tcl > /dev/null || { tail -20 $(1)/views/views_$$corner.log; exit 1; }; \
  ! $(pnr_unmatched) $(1)/views/views_$$corner.log || exit 1; \
  grep -h "^views:" $(1)/views/views_$$corner.log; \
done
@ls $(1)/views
endef

$(call slice_view_files,$(SLICE_BUILD)) &: $(SLICE_BUILD)/final.odb $(SLICE_SIGNOFF_DIR)/report.json flow/kvg_slice/views.tcl \
		flow/views.tcl $(SLICE_FLOW) $(SLICE_SDC)
	$(call slice_views,$(SLICE_BUILD),$(SLICE_SIGNOFF_DIR))

# Placed layout picture
slice-picture: $(SLICE_BUILD)/kvg_slice_place.png
$(SLICE_BUILD)/kvg_slice_place.png: $(SLICE_BUILD)/3_place.odb flow/picture.tcl
	$(slice_env) LAYOUT_DEF=$(SLICE_BUILD)/3_place.def LAYOUT_IMAGE=$@ $(picture_run) flow/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1 \
	|| { tail -20 $(SLICE_BUILD)/picture.log; exit 1; }

# Routed layout picture
slice-route-picture: $(SLICE_BUILD)/kvg_slice_route.png
$(SLICE_BUILD)/kvg_slice_route.png: $(SLICE_BUILD)/final.odb flow/picture.tcl
	$(slice_env) LAYOUT_DEF=$(SLICE_BUILD)/final.def LAYOUT_IMAGE=$@ $(picture_run) flow/picture.tcl > $(SLICE_BUILD)/route_picture.log 2>&1 \
	|| { tail -20 $(SLICE_BUILD)/route_picture.log; exit 1; }

# Whole sign-off of the slice from the files of the build folder (signoff/kvg_slice.toml). SIGNOFF_FLAGS adds
# options, such as --record or --release. make slice-signoff always runs it; the views ask for a run only
# where there is none newer than the GDS. A failed run's report is kept for reading.
slice_signoff = signoff run signoff/kvg_slice.toml -D build=$(BUILD) -D period_ps=$(KVG_PERIOD_PS) --out $(SLICE_SIGNOFF_DIR) -j $(THREADS) $(SIGNOFF_FLAGS) \
	> $(SLICE_BUILD)/signoff.log 2>&1; status=$$?; grep "^[A-Z]\+ \|^SIGNOFF" $(SLICE_BUILD)/signoff.log; exit $$status

.PRECIOUS: $(SLICE_SIGNOFF_DIR)/report.json
$(SLICE_SIGNOFF_DIR)/report.json: $(SLICE_BUILD)/final.gds
	$(slice_signoff)

slice-signoff: $(SLICE_BUILD)/final.gds
	$(slice_signoff)

# Checks of CI on the placed slice. The floorplan's pins are held to the map that it placed from.
slice-equiv: $(SLICE_BUILD)/3_place.odb
	THREADS=$(THREADS) $(equiv_run) kvg_slice $(SLICE_BUILD)/3_place.v $(SLICE_BUILD)/stages $(SLICE_BUILD)/equiv \
	  "$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)" $(SLICE_RTL) > $(SLICE_BUILD)/equiv.log 2>&1 \
	  || { tail -5 $(SLICE_BUILD)/equiv.log; exit 1; }
	@tail -1 $(SLICE_BUILD)/equiv.log

slice-check: $(SLICE_BUILD)/3_place.odb
	CHECK_DB=$< $(pnr_run) -log $(SLICE_BUILD)/check_targets.log flow/check_targets.tcl > /dev/null \
	  || { grep "^MISS\|^targets" $(SLICE_BUILD)/check_targets.log; exit 1; }
	@grep "^utilization\|^scan\|^targets" $(SLICE_BUILD)/check_targets.log
	@$(call pin_check,kvg_slice,$(SLICE_PIN_MAP),-rd def_file=$(SLICE_BUILD)/2_floorplan.def) \
	  > $(SLICE_BUILD)/pin_check.log 2>&1; status=$$?; \
	grep "^FAIL\|DEF" $(SLICE_BUILD)/pin_check.log; \
	[ $$status -eq 0 ] && grep -q "^check-pins of kvg_slice: PASS" $(SLICE_BUILD)/pin_check.log

slice-early: $(SLICE_BUILD)/3_place.odb
	signoff run signoff/kvg_slice.toml -D period_ps=$(KVG_PERIOD_PS) --early $(SLICE_BUILD)/3_place.def --out $(SLICE_BUILD)/early -j $(THREADS) > $(SLICE_BUILD)/early.log 2>&1 \
	  || { tail -15 $(SLICE_BUILD)/early.log; exit 1; }
	@tail -1 $(SLICE_BUILD)/early.log

# The flow through global placement, with its checks; the CI run starts it from a clean slice build
slice-ci: slice-place
	$(MAKE) --no-print-directory slice-equiv slice-check slice-early

# Metal-only ECO on a routed slice: the change list SLICE_METAL_ECO_CHANGES (format in eco/README.rst) rewires
# cells that the start in SLICE_METAL_ECO_START_DIR already holds (its final.odb, final.def and synth.v). The
# stage saves its database as 5_route in its own folder, the name that the slice's final stage reads, so that
# the final database, GDS and views come from the slice's own scripts.
SLICE_METAL_ECO_START_DIR ?=
SLICE_METAL_ECO_CHANGES ?= eco/slice_spare_flop_41.txt
SLICE_METAL_ECO_DIR ?= $(BUILD)/kvg_slice_metal_eco
SLICE_METAL_ECO_PATCHES ?=
SLICE_METAL_ECO_LIST := $(basename $(notdir $(SLICE_METAL_ECO_CHANGES)))
SLICE_METAL_ECO_FROZEN := signoff/kvg_slice_metal_eco.$(SLICE_METAL_ECO_LIST).frozen.toml
SLICE_METAL_ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/kvg_slice_metal_eco

.PHONY: slice-metal-eco slice-metal-eco-rtl slice-metal-eco-layout slice-metal-eco-engine
slice-metal-eco: slice-metal-eco-layout $(call slice_view_files,$(SLICE_METAL_ECO_DIR))
slice-metal-eco-layout: $(SLICE_METAL_ECO_DIR)/final.gds $(SLICE_METAL_ECO_DIR)/frozen.ok slice-metal-eco-rtl
slice-metal-eco-rtl: $(SLICE_METAL_ECO_DIR)/kvg_slice.json

$(SLICE_METAL_ECO_DIR)/start/final.odb: $(if $(SLICE_METAL_ECO_START_DIR),$(SLICE_METAL_ECO_START_DIR)/final.odb)
	$(call metal_eco_start,SLICE_METAL_ECO_START_DIR,$(SLICE_METAL_ECO_DIR))

$(SLICE_METAL_ECO_DIR)/5_route.odb: $(SLICE_METAL_ECO_DIR)/start/final.odb $(SLICE_METAL_ECO_CHANGES) flow/metal_eco.tcl \
		$(SLICE_LATE_FLOW) $(SLICE_SDC)
	$(call metal_eco_stage,$(slice_env),$(SLICE_METAL_ECO_DIR),$(SLICE_METAL_ECO_CHANGES),flow/kvg_slice/corners.tcl,5_route)

$(SLICE_METAL_ECO_DIR)/final.odb: $(SLICE_METAL_ECO_DIR)/5_route.odb flow/kvg_slice/final.tcl flow/final.tcl $(SLICE_LATE_FLOW) \
		$(SLICE_SDC)
	@echo "kvg_slice: final database of the metal-only ECO, log in $(SLICE_METAL_ECO_DIR)/final.log"
	@$(slice_env) BLOCK_DIR=$(SLICE_METAL_ECO_DIR) $(pnr_run) -log $(SLICE_METAL_ECO_DIR)/final.log flow/kvg_slice/final.tcl \
	  > /dev/null || { tail -20 $(SLICE_METAL_ECO_DIR)/final.log; exit 1; }
	@! $(pnr_unmatched) $(SLICE_METAL_ECO_DIR)/final.log
	@cat $(SLICE_METAL_ECO_DIR)/reports/final_summary.txt

$(SLICE_METAL_ECO_DIR)/final.gds: $(SLICE_METAL_ECO_DIR)/final.odb flow/stream_gds.py
	$(call slice_gds,$(SLICE_METAL_ECO_DIR))

$(SLICE_METAL_ECO_DIR)/frozen.ok: $(SLICE_METAL_ECO_DIR)/final.odb flow/frozen_toml.py $(wildcard $(SLICE_METAL_ECO_FROZEN))
	$(call metal_eco_frozen,$(SLICE_METAL_ECO_DIR),$(SLICE_METAL_ECO_FROZEN),slice-metal-eco)

$(SLICE_METAL_ECO_DIR)/kvg_slice.json: designs/kvg_slice.json $(SLICE_RTL) $(SLICE_METAL_ECO_PATCHES)
	$(call metal_eco_rtl,designs/kvg_slice.json,$(SLICE_METAL_ECO_DIR),$(SLICE_RTL),$(SLICE_METAL_ECO_PATCHES))

# The views follow the ECO's own sign-off, as the slice's follow the slice's; SIGNOFF_FLAGS can narrow it with
# --only. A failed run's report is kept for reading.
.PRECIOUS: $(SLICE_METAL_ECO_SIGNOFF_DIR)/report.json
$(SLICE_METAL_ECO_SIGNOFF_DIR)/report.json: $(SLICE_METAL_ECO_DIR)/final.gds $(SLICE_METAL_ECO_DIR)/frozen.ok \
		$(SLICE_METAL_ECO_DIR)/kvg_slice.json
	signoff run signoff/kvg_slice_metal_eco.toml -D build=$(BUILD) -D period_ps=$(KVG_PERIOD_PS) -D changes=$(SLICE_METAL_ECO_LIST) \
	  --out $(@D) -j $(THREADS) \
	  $(SIGNOFF_FLAGS) > $(SLICE_METAL_ECO_DIR)/signoff.log 2>&1; status=$$?; \
	  grep "^[A-Z]\+ \|^SIGNOFF" $(SLICE_METAL_ECO_DIR)/signoff.log; exit $$status

$(call slice_view_files,$(SLICE_METAL_ECO_DIR)) &: $(SLICE_METAL_ECO_DIR)/final.odb $(SLICE_METAL_ECO_SIGNOFF_DIR)/report.json \
		flow/kvg_slice/views.tcl flow/views.tcl $(SLICE_FLOW) $(SLICE_SDC)
	$(call slice_views,$(SLICE_METAL_ECO_DIR),$(SLICE_METAL_ECO_SIGNOFF_DIR))

# The routed engine of SLICE_METAL_ECO_ENGINE_DIR around the ECO's slice, as a build folder for the engine's
# sign-off (-D build=) and checks: kvg_top links the engine's database, DEF and netlist and holds its GDS merged
# anew with the ECO's slice, and kvg_slice links the ECO's views and GDS.
SLICE_METAL_ECO_ENGINE_DIR ?=
SLICE_METAL_ECO_ENGINE := $(SLICE_METAL_ECO_DIR)/engine

slice-metal-eco-engine: $(SLICE_METAL_ECO_ENGINE)/kvg_top/final.gds

$(SLICE_METAL_ECO_ENGINE)/kvg_top/final.gds: SLICE_GDS := $(SLICE_METAL_ECO_DIR)/final.gds
$(SLICE_METAL_ECO_ENGINE)/kvg_top/final.gds: SLICE_VIEWS := $(SLICE_METAL_ECO_DIR)/views
$(SLICE_METAL_ECO_ENGINE)/kvg_top/final.gds: $(SLICE_METAL_ECO_DIR)/final.gds $(call slice_view_files,$(SLICE_METAL_ECO_DIR))
	@test -n "$(SLICE_METAL_ECO_ENGINE_DIR)" || (echo "kvg_slice: set SLICE_METAL_ECO_ENGINE_DIR to a routed engine"; exit 1)
	@mkdir -p $(@D) $(SLICE_METAL_ECO_ENGINE)/kvg_slice
	@for file in final.odb final.def synth.v; do ln -sfn $(abspath $(SLICE_METAL_ECO_ENGINE_DIR))/$$file $(@D)/$$file; done
	@ln -sfn $(abspath $(SLICE_METAL_ECO_DIR))/views $(SLICE_METAL_ECO_ENGINE)/kvg_slice/views
	@ln -sfn $(abspath $(SLICE_METAL_ECO_DIR))/final.gds $(SLICE_METAL_ECO_ENGINE)/kvg_slice/final.gds
	$(call top_gds,$(@D))
