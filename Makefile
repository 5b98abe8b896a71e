# KV gather and reduction engine: build, check and hand-off targets
SHELL := /bin/bash
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3
THREADS ?= 8

.PHONY: all model vectors model-test ci ci-source top-early top-views handoff figures lock clean

all: ci

# tool commands and options
include tools/tools.mk

# four-state reset check of the engine's ports
include tools/xcheck.mk

# flow of each level
-include flow/slice.mk
-include flow/top.mk

# the project's own checks after sign-off, and make signoff
-include checks/checks.mk

# protocol models, outside CI
model:
	$(MAKE) -C proto

# reference model and the bench's vectors
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

lock:
	signoff lock

clean:
	rm -rf $(BUILD)/kvg_slice $(BUILD)/kvg_top $(BUILD)/signoff

# CI: sign-off's source checks of both levels (lock, design, bench, coverage, mutants), the slice flow
# through global placement with its checks (equivalence, floorplan and scan targets, early sign-off), and
# the early sign-off of the top's netlist
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-source slice-ci top-early

ci-source:
	signoff run signoff/kvg_slice.toml --only $(SOURCE_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci-kvg_slice
	signoff run signoff/kvg_top.toml --only $(SOURCE_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci-kvg_top

# The top's netlist for CI, with each slice a black box without timing, since CI does not route the slice
TOP_EARLY_DIR := $(BUILD)/kvg_top_early

top-early: $(TOP_EARLY_DIR)/synth.v
	signoff run signoff/kvg_top.toml --early $< --out $(TOP_EARLY_DIR)/early > $(TOP_EARLY_DIR)/early.log 2>&1 \
	  || { tail -15 $(TOP_EARLY_DIR)/early.log; exit 1; }
	@tail -1 $(TOP_EARLY_DIR)/early.log

$(TOP_EARLY_DIR)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_TOP=kvg_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=kvg_slice \
	SYNTH_LIBS="$(KIT_LIBS_SS) $(TOP_EXTRA_LIBS_SS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	SYNTH_SDC=$(firstword $(TOP_SDC)) SYNTH_OUT=$@ THREADS=$(THREADS) \
	$(synth_run) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Layout pictures for the documents, made from the placed and routed databases
figures: doc/figures/kvg_slice_place.png doc/figures/kvg_slice_route.png doc/figures/kvg_top_route.png

doc/figures/kvg_slice_place.png: $(BUILD)/kvg_slice/3_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	$(slice_env) LAYOUT_DEF=$(BUILD)/kvg_slice/3_place.def LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=0.2 \
	  $(picture_run) flow/picture.tcl > $(BUILD)/kvg_slice/figure.log 2>&1 || { tail -20 $(BUILD)/kvg_slice/figure.log; exit 1; }

doc/figures/kvg_slice_route.png: $(BUILD)/kvg_slice/final.odb flow/picture.tcl
	@mkdir -p $(@D)
	$(slice_env) LAYOUT_DEF=$(BUILD)/kvg_slice/final.def LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=0.2 \
	  $(picture_run) flow/picture.tcl > $(BUILD)/kvg_slice/figure.log 2>&1 || { tail -20 $(BUILD)/kvg_slice/figure.log; exit 1; }

doc/figures/kvg_top_route.png: $(BUILD)/kvg_top/final.odb flow/kvg_top/picture.tcl
	@mkdir -p $(@D)
	$(top_env) PICTURE_STAGE=final PICTURE_RESOLUTION=0.6 PICTURE_FILE=$@ $(picture_run) flow/kvg_top/picture.tcl \
	  > $(BUILD)/kvg_top/figure.log 2>&1 || { tail -20 $(BUILD)/kvg_top/figure.log; exit 1; }

# Hand-off views of the routed engine, each corner in a session of its own
top-views: $(BUILD)/kvg_top/views/kvg_top.lef

$(BUILD)/kvg_top/views/kvg_top.lef: $(BUILD)/kvg_top/final.odb flow/kvg_top/views.tcl flow/kvg_top/setup.tcl
	@mkdir -p $(@D)
	@for corner in FF TT SS; do \
	  $(top_env) CORNER=$$corner $(pnr_run) -log $(@D)/views_$$corner.log flow/kvg_top/views.tcl > /dev/null \
	  || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@ls $(@D)

# Hand-off to chip integration: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in one folder
HANDOFF_DIR := $(BUILD)/handoff

handoff: $(BUILD)/kvg_top/views/kvg_top.lef $(BUILD)/kvg_top/final.gds $(BUILD)/kvg_slice/views/kvg_slice.lef
	@mkdir -p $(HANDOFF_DIR)/kvg_top $(HANDOFF_DIR)/kvg_slice
	cp $(BUILD)/kvg_top/final.gds $(BUILD)/kvg_top/final.v $(BUILD)/kvg_top/final.spef $(BUILD)/kvg_top/views/*.lef \
	  $(BUILD)/kvg_top/views/*.lib constraints/kvg_top/*.sdc $(HANDOFF_DIR)/kvg_top/
	cp $(BUILD)/kvg_slice/final.gds $(BUILD)/kvg_slice/final.v $(BUILD)/kvg_slice/final.spef \
	  $(BUILD)/kvg_slice/views/*.lef $(BUILD)/kvg_slice/views/*.lib constraints/kvg_slice/*.sdc $(HANDOFF_DIR)/kvg_slice/
	@ls $(HANDOFF_DIR)/*

.PHONY: check-lef

# $(1) level, $(2) LEF, $(3) GDS
lef_check = $(KLAYOUT) -zz -r checks/lef_gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd cell=$(1) -rd lef=$(2) -rd gds=$(3)

# Each level's abstract LEF against its GDS: outline, extent and pins
check-lef:
	@failed=0; \
	$(call lef_check,kvg_slice,$(SLICE_BUILD)/views/kvg_slice.lef,$(SLICE_BUILD)/final.gds) || failed=1; \
	$(call lef_check,kvg_top,$(TOP_DIR)/views/kvg_top.lef,$(TOP_DIR)/final.gds) || failed=1; \
	[ $$failed -eq 0 ] && echo "lef_gds: PASS" || { echo "lef_gds: FAIL"; exit 1; }
