# kvg_top: the engine around eight hardened slices, from synthesis to GDS and sign-off

ifndef KIT_TECH_LEF
include flow/kit.mk
endif

TOP_DIR ?= $(BUILD)/kvg_top
TOP_THREADS ?= 4
SLICE_VIEWS ?= $(BUILD)/kvg_slice/views
TOP_RTL = rtl/kvg_pkg.sv $(filter-out rtl/kvg_pkg.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/kvg_top/func.sdc constraints/kvg_top/shift.sdc
# The revision cells stay modules of their own up to the layout, which draws each as a pair of tie cells
TOP_KEEP_MODULES := kvg_rev_bit
TOP_SCRIPTS := flow/lib.tcl flow/kvg_top/setup.tcl
# The engine's pin map, or 'rule' for the pin placer (flow/pin_map.tcl)
TOP_PIN_MAP ?= flow/kvg_top/pin_map.csv
# The map's name as the floorplan was built from it, so that another map or 'rule' builds the floorplan again
TOP_PIN_MAP_STAMP := $(TOP_DIR)/pin_map_name.txt
$(shell mkdir -p $(TOP_DIR) && { echo "$(TOP_PIN_MAP)" | cmp -s - $(TOP_PIN_MAP_STAMP) || echo "$(TOP_PIN_MAP)" > $(TOP_PIN_MAP_STAMP); })
TOP_EXTRA_LIBS_SS := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
TOP_EXTRA_LIBS_TT := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
TOP_EXTRA_LIBS_FF := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# What the layout scripts read from the environment
top_env = KIT_TECH_LEF="$(KIT_TECH_LEF)" KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" \
	KIT_LIBS_SS="$(KIT_LIBS_SS)" KIT_LIBS_TT="$(KIT_LIBS_TT)" KIT_LIBS_FF="$(KIT_LIBS_FF)" \
	KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" KIT_RC="$(KIT_RC)" KIT_TRACKS="$(KIT_TRACKS)" KIT_DONT_USE="$(KIT_DONT_USE)" \
	TOP_EXTRA_LIBS_SS="$(TOP_EXTRA_LIBS_SS)" TOP_EXTRA_LIBS_TT="$(TOP_EXTRA_LIBS_TT)" \
	TOP_EXTRA_LIBS_FF="$(TOP_EXTRA_LIBS_FF)" SLICE_VIEWS="$(SLICE_VIEWS)" BLOCK_DIR="$(TOP_DIR)" \
	PIN_MAP=$(TOP_PIN_MAP)

.PHONY: top-synth top-floorplan top-place top-picture top-cts top-route top-final top-route-picture top-signoff

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-picture: $(TOP_DIR)/3_place.png
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/final.gds
top-route-picture: $(TOP_DIR)/kvg_top_route.png

$(TOP_DIR)/synth.v $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/3_place.odb $(TOP_DIR)/4_cts.odb $(TOP_DIR)/5_route.odb \
	$(TOP_DIR)/final.odb: THREADS := $(TOP_THREADS)

# Synthesis, with each slice a black box timed by its Liberty view
$(TOP_DIR)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS)/kvg_slice_ss.lib $(SYNTH_SCRIPT) $(GRADE_STAMP)
	@mkdir -p $(TOP_DIR)
	@echo "kvg_top: synthesis, log in $(TOP_DIR)/synth.log"
	@SYNTH_TOP=kvg_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=kvg_slice SYNTH_KEEP_PORTS="$(TOP_KEEP_MODULES)" \
	SYNTH_LIBS="$(KIT_LIBS_SS) $(TOP_EXTRA_LIBS_SS)" SYNTH_MACRO_LIBS="$(SLICE_VIEWS)/kvg_slice_ss.lib" \
	SYNTH_DONT_USE="$(KIT_DONT_USE)" SYNTH_SDC=$(firstword $(TOP_SDC)) SYNTH_OUT=$@ THREADS=$(THREADS) \
	$(synth_run) > $(TOP_DIR)/synth.log 2>&1 || (tail -20 $(TOP_DIR)/synth.log; exit 1)
	@! $(synth_unmatched) $(TOP_DIR)/synth.log
	@grep -h "cells\|area\|slack" $(TOP_DIR)/synth_results.txt

# Floorplan: slices, keep-outs, taps, power grid, pins and the scan swap
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/synth.v $(SLICE_VIEWS)/kvg_slice.lef $(TOP_SDC) $(TOP_SCRIPTS) \
		flow/kvg_top/floorplan.tcl flow/kvg_top/pdn.tcl flow/kvg_top/pins.tcl flow/outline.tcl flow/pin_map.tcl \
		$(filter-out rule,$(TOP_PIN_MAP)) $(TOP_PIN_MAP_STAMP)
	@echo "kvg_top: floorplan, log in $(TOP_DIR)/2_floorplan.log"
	@$(top_env) START_NETLIST=$< $(pnr_run) flow/kvg_top/floorplan.tcl > $(TOP_DIR)/2_floorplan.log 2>&1 \
		|| (grep -h "^FAIL" $(TOP_DIR)/2_floorplan.log; tail -20 $(TOP_DIR)/2_floorplan.log; exit 1)
	@! $(pnr_unmatched) $(TOP_DIR)/2_floorplan.log
	@grep -h "^floorplan:\|^scan:\|^pins:" $(TOP_DIR)/2_floorplan.log

# Placement: global placement, scan stitch, repair, legal placement and the spine's route estimate
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_SCRIPTS) flow/kvg_top/place.tcl flow/kvg_top/scan.tcl \
		flow/kvg_top/port_buffers.tcl flow/kvg_top/spine_use.tcl flow/revision.tcl flow/spares.tcl
	@echo "kvg_top: placement, log in $(TOP_DIR)/3_place.log"
	@$(top_env) $(pnr_run) flow/kvg_top/place.tcl > $(TOP_DIR)/3_place.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/3_place.log; exit 1)
	@! $(pnr_unmatched) $(TOP_DIR)/3_place.log
	@grep -h "^spares:\|^scan:\|^revision:" $(TOP_DIR)/3_place.log
	@cat $(TOP_DIR)/reports/place_summary.txt $(TOP_DIR)/reports/spine_congestion.txt

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/kvg_top/picture.tcl
	@echo "kvg_top: picture of the placed layout"
	@$(top_env) $(picture_run) flow/kvg_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/picture.log; exit 1)

TOP_LATE_FLOW := flow/lib.tcl flow/corners.tcl flow/kvg_top/corners.tcl
TOP_VIEWS := $(SLICE_VIEWS)/kvg_slice_ss.lib $(SLICE_VIEWS)/kvg_slice_ff.lib

# Clock trunk, trees and delay matching, then repair at SS and FF
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb flow/kvg_top/clock.tcl flow/kvg_top/clock_groups.tcl flow/kvg_top/scan.tcl \
		flow/kvg_top/port_buffers.tcl flow/kvg_top/spine_use.tcl $(TOP_LATE_FLOW) $(TOP_SDC) $(TOP_VIEWS)
	@echo "kvg_top: clock tree, log in $(TOP_DIR)/4_cts.log"
	@$(top_env) $(pnr_run) flow/kvg_top/clock.tcl > $(TOP_DIR)/4_cts.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/4_cts.log; exit 1)
	@! $(pnr_unmatched) $(TOP_DIR)/4_cts.log
	@tail -5 $(TOP_DIR)/reports/cts_groups.txt; cat $(TOP_DIR)/reports/cts_summary.txt

# Global route with repair, the spine's track use, detailed route to M7 and row fill
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb flow/kvg_top/route.tcl flow/route_repair.tcl flow/kvg_top/pins.tcl flow/kvg_top/spine_use.tcl \
		flow/kvg_top/clock_groups.tcl $(TOP_LATE_FLOW) $(TOP_SDC)
	@echo "kvg_top: routing, log in $(TOP_DIR)/5_route.log"
	@$(top_env) KIT_RCX=$(PLATFORM)/rcx_patterns.rules $(pnr_run) flow/kvg_top/route.tcl > $(TOP_DIR)/5_route.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/5_route.log; exit 1)
	@! $(pnr_unmatched) $(TOP_DIR)/5_route.log
	@cat $(TOP_DIR)/reports/groute_summary.txt

# Final database, extraction and the flow's own timing reports
$(TOP_DIR)/final.odb: $(TOP_DIR)/5_route.odb flow/kvg_top/final.tcl flow/final.tcl $(TOP_LATE_FLOW) $(TOP_SDC)
	@echo "kvg_top: final database, log in $(TOP_DIR)/final.log"
	@$(top_env) KIT_RCX=$(PLATFORM)/rcx_patterns.rules $(pnr_run) flow/kvg_top/final.tcl > $(TOP_DIR)/final.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/final.log; exit 1)
	@! $(pnr_unmatched) $(TOP_DIR)/final.log
	@cat $(TOP_DIR)/reports/final_summary.txt

# GDS: the final DEF streamed with the cells' layouts and an empty slice cell, into which the routed slice's
# GDS is then read. The slice's LEF is named by its full path, since the technology file reads LEFs from the
# DEF's folder. The slice's GDS is no prerequisite, so that this rule never rebuilds it; the slice's LEF, which
# comes with it, is one of the floorplan's.
KLAYOUT ?= klayout
SLICE_GDS ?= $(BUILD)/kvg_slice/final.gds
TOP_CELL_GDS := $(KIT_CELL_GDS)

# $(1) the engine's build folder
define top_gds
@test -f $(SLICE_GDS) || (echo "kvg_top: no slice GDS at $(SLICE_GDS)"; exit 1)
@echo "kvg_top: GDS, log in $(1)/gds.log"
@$(KLAYOUT) -zz -r flow/stream_gds.py -rd design=$(1)/final.def -rd out=$(1)/final_cells.gds \
  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(SLICE_VIEWS)/kvg_slice.lef)" \
  -rd cells="$(TOP_CELL_GDS)" -rd empty="kvg_slice" > $(1)/gds.log 2>&1 \
  && $(KLAYOUT) -zz -r flow/kvg_top/merge_gds.py -rd top=$(1)/final_cells.gds -rd block=$(SLICE_GDS) \
  -rd out=$(1)/final.gds >> $(1)/gds.log 2>&1 || (tail -20 $(1)/gds.log; exit 1)
@tail -2 $(1)/gds.log
endef

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb flow/stream_gds.py flow/kvg_top/merge_gds.py
	$(call top_gds,$(TOP_DIR))

$(TOP_DIR)/kvg_top_route.png: $(TOP_DIR)/final.odb flow/kvg_top/picture.tcl
	@$(top_env) PICTURE_STAGE=final $(picture_run) flow/kvg_top/picture.tcl > $(TOP_DIR)/route_picture.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/route_picture.log; exit 1)
	@mv $(TOP_DIR)/final.png $@

# Whole sign-off of the engine from the files of the build folder (signoff/kvg_top.toml), with SIGNOFF_FLAGS as
# for the slice. Its levels check reads the slice's own run, which the slice's views already need.
top-signoff: $(TOP_DIR)/final.gds
	signoff run signoff/kvg_top.toml -D build=$(BUILD) -D period_ps=$(KVG_PERIOD_PS) --out $(BUILD)/signoff/kvg_top -j $(THREADS) $(SIGNOFF_FLAGS) > $(TOP_DIR)/signoff.log 2>&1; \
	  status=$$?; grep "^[A-Z]\+ \|^SIGNOFF" $(TOP_DIR)/signoff.log; exit $$status

# Metal-only ECO on a routed engine: the change list METAL_ECO_CHANGES (format in eco/README.rst) rewires cells
# that the start already holds, spares and revision cells among them. METAL_ECO_START_DIR holds the start's
# final.odb, final.def and synth.v. They are copied into the stage's own folder, which the sign-off's [frozen]
# section then names as its start, and the copy is read-only.
METAL_ECO_START_DIR ?=
METAL_ECO_CHANGES ?= eco/revision_03_spine_buffer.txt
METAL_ECO_DIR ?= $(BUILD)/kvg_top_metal_eco
METAL_ECO_START := $(METAL_ECO_DIR)/start
# The RTL of the change, for the sign-off's RTL check: the patches of METAL_ECO_PATCHES applied to a copy
METAL_ECO_PATCHES ?= eco/revision_03.patch
METAL_ECO_LIST := $(basename $(notdir $(METAL_ECO_CHANGES)))
METAL_ECO_FROZEN := signoff/kvg_top_metal_eco.$(METAL_ECO_LIST).frozen.toml

.PHONY: top-metal-eco top-metal-eco-rtl
top-metal-eco: $(METAL_ECO_DIR)/final.gds $(METAL_ECO_DIR)/frozen.ok top-metal-eco-rtl
top-metal-eco-rtl: $(METAL_ECO_DIR)/kvg_top.json

$(METAL_ECO_START)/final.odb: $(if $(METAL_ECO_START_DIR),$(METAL_ECO_START_DIR)/final.odb)
	$(call metal_eco_start,METAL_ECO_START_DIR,$(METAL_ECO_DIR))

$(METAL_ECO_DIR)/6_metal_eco.odb $(METAL_ECO_DIR)/final.odb: THREADS := $(TOP_THREADS)

$(METAL_ECO_DIR)/6_metal_eco.odb: $(METAL_ECO_START)/final.odb $(METAL_ECO_CHANGES) flow/metal_eco.tcl \
		$(TOP_LATE_FLOW) $(TOP_SDC) $(TOP_VIEWS)
	$(call metal_eco_stage,$(top_env),$(METAL_ECO_DIR),$(METAL_ECO_CHANGES),flow/kvg_top/corners.tcl,6_metal_eco)

$(METAL_ECO_DIR)/final.odb: $(METAL_ECO_DIR)/6_metal_eco.odb flow/kvg_top/final.tcl flow/final.tcl $(TOP_LATE_FLOW) $(TOP_SDC)
	@echo "kvg_top: final database of the metal-only ECO, log in $(METAL_ECO_DIR)/final.log"
	@$(top_env) BLOCK_DIR=$(METAL_ECO_DIR) KIT_RCX=$(PLATFORM)/rcx_patterns.rules FINAL_START=$< \
	  $(pnr_run) flow/kvg_top/final.tcl > $(METAL_ECO_DIR)/final.log 2>&1 || (tail -20 $(METAL_ECO_DIR)/final.log; exit 1)
	@! $(pnr_unmatched) $(METAL_ECO_DIR)/final.log
	@cat $(METAL_ECO_DIR)/reports/final_summary.txt

$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/final.odb flow/stream_gds.py flow/kvg_top/merge_gds.py
	$(call top_gds,$(METAL_ECO_DIR))

$(METAL_ECO_DIR)/frozen.ok: $(METAL_ECO_DIR)/final.odb flow/frozen_toml.py $(wildcard $(METAL_ECO_FROZEN))
	$(call metal_eco_frozen,$(METAL_ECO_DIR),$(METAL_ECO_FROZEN),top-metal-eco)

$(METAL_ECO_DIR)/kvg_top.json: designs/kvg_top.json $(TOP_RTL) $(METAL_ECO_PATCHES)
	$(call metal_eco_rtl,designs/kvg_top.json,$(METAL_ECO_DIR),$(TOP_RTL),$(METAL_ECO_PATCHES))

# Spine nets with loads far from their driver, and the free spare buffer nearest each, to choose an ECO's buffer
LONG_NETS_DB ?= $(if $(METAL_ECO_START_DIR),$(METAL_ECO_START_DIR)/final.odb,$(TOP_DIR)/final.odb)
.PHONY: top-long-nets
top-long-nets:
	@mkdir -p $(METAL_ECO_DIR)
	@LONG_NETS_DB=$(LONG_NETS_DB) LONG_NETS_REPORT=$(METAL_ECO_DIR)/long_nets.txt $(pnr_run) flow/kvg_top/long_nets.tcl \
	  > $(METAL_ECO_DIR)/long_nets.log 2>&1 || (tail -20 $(METAL_ECO_DIR)/long_nets.log; exit 1)
	@grep -h "^long_nets:" $(METAL_ECO_DIR)/long_nets.log
	@head -11 $(METAL_ECO_DIR)/long_nets.txt
