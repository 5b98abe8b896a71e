# kvg_top: synthesis, floorplan and placement of the engine around eight hardened slices

ifndef KIT_TECH_LEF
include flow/kit.mk
endif

TOP_DIR ?= $(BUILD)/kvg_top
TOP_THREADS ?= 4
SLICE_VIEWS ?= $(BUILD)/kvg_slice/views
TOP_RTL = rtl/kvg_pkg.sv $(filter-out rtl/kvg_pkg.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/kvg_top/func.sdc constraints/kvg_top/shift.sdc
TOP_SCRIPTS := flow/lib.tcl flow/kvg_top/setup.tcl
TOP_EXTRA_LIBS_SS := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
TOP_EXTRA_LIBS_TT := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
TOP_EXTRA_LIBS_FF := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# What the layout scripts read from the environment
top_env = KIT_TECH_LEF="$(KIT_TECH_LEF)" KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" \
	KIT_LIBS_SS="$(KIT_LIBS_SS)" KIT_LIBS_TT="$(KIT_LIBS_TT)" KIT_LIBS_FF="$(KIT_LIBS_FF)" \
	KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" KIT_RC="$(KIT_RC)" KIT_TRACKS="$(KIT_TRACKS)" KIT_DONT_USE="$(KIT_DONT_USE)" \
	TOP_EXTRA_LIBS_SS="$(TOP_EXTRA_LIBS_SS)" TOP_EXTRA_LIBS_TT="$(TOP_EXTRA_LIBS_TT)" \
	TOP_EXTRA_LIBS_FF="$(TOP_EXTRA_LIBS_FF)" SLICE_VIEWS="$(SLICE_VIEWS)" BLOCK_DIR="$(TOP_DIR)"

.PHONY: top-synth top-floorplan top-place top-picture

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-picture: $(TOP_DIR)/3_place.png

$(TOP_DIR)/synth.v $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/3_place.odb: THREADS := $(TOP_THREADS)

# Synthesis, with each slice a black box timed by its Liberty view
$(TOP_DIR)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS)/kvg_slice_ss.lib $(SYNTH_SCRIPT)
	@mkdir -p $(TOP_DIR)
	@echo "kvg_top: synthesis, log in $(TOP_DIR)/synth.log"
	@SYNTH_TOP=kvg_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=kvg_slice \
	SYNTH_LIBS="$(KIT_LIBS_SS) $(TOP_EXTRA_LIBS_SS)" SYNTH_MACRO_LIBS="$(SLICE_VIEWS)/kvg_slice_ss.lib" \
	SYNTH_DONT_USE="$(KIT_DONT_USE)" SYNTH_SDC=$(firstword $(TOP_SDC)) SYNTH_OUT=$@ THREADS=$(THREADS) \
	$(synth_run) > $(TOP_DIR)/synth.log 2>&1 || (tail -20 $(TOP_DIR)/synth.log; exit 1)
	@! $(synth_unmatched) $(TOP_DIR)/synth.log
	@grep -h "cells\|area\|slack" $(TOP_DIR)/synth_results.txt

# Floorplan: slices, keep-outs, taps, power grid, pins and the scan swap
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/synth.v $(SLICE_VIEWS)/kvg_slice.lef $(TOP_SDC) $(TOP_SCRIPTS) \
		flow/kvg_top/floorplan.tcl flow/kvg_top/pdn.tcl
	@echo "kvg_top: floorplan, log in $(TOP_DIR)/2_floorplan.log"
	@$(top_env) START_NETLIST=$< $(pnr_run) flow/kvg_top/floorplan.tcl > $(TOP_DIR)/2_floorplan.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/2_floorplan.log; exit 1)
	@! $(pnr_unmatched) $(TOP_DIR)/2_floorplan.log
	@grep -h "^floorplan:\|^scan:" $(TOP_DIR)/2_floorplan.log

# Placement: global placement, scan stitch, repair, legal placement and the spine's route estimate
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_SCRIPTS) flow/kvg_top/place.tcl flow/kvg_top/scan.tcl
	@echo "kvg_top: placement, log in $(TOP_DIR)/3_place.log"
	@$(top_env) $(pnr_run) flow/kvg_top/place.tcl > $(TOP_DIR)/3_place.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/3_place.log; exit 1)
	@! $(pnr_unmatched) $(TOP_DIR)/3_place.log
	@grep -h "^scan:" $(TOP_DIR)/3_place.log
	@cat $(TOP_DIR)/reports/place_summary.txt $(TOP_DIR)/reports/spine_congestion.txt

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/kvg_top/picture.tcl
	@echo "kvg_top: picture of the placed layout"
	@$(top_env) $(picture_run) flow/kvg_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/picture.log; exit 1)
