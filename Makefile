# KV gather and reduction engine: build, check and hand-off targets
SHELL := /bin/bash
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3
THREADS ?= 8

.PHONY: all model vectors model-test ci ci-source top-early map-ports top-views handoff figures lock clean

all: ci

# speed grade: the core clock's period
include flow/grade.mk

# tool commands and options
include tools/tools.mk

# four-state reset check of the engine's ports
include tools/xcheck.mk

# flow of each level, and the metal-only ECO recipes that both share
include flow/metal_eco.mk
-include flow/pin_map.mk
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
	rm -rf $(BUILD)/kvg_slice $(BUILD)/kvg_top $(BUILD)/kvg_top_metal_eco $(BUILD)/kvg_slice_metal_eco $(BUILD)/signoff

# CI: sign-off's source checks of both levels (lock, design, bench, coverage, mutants), the slice flow
# through global placement with its checks (equivalence, floorplan and scan targets, the floorplan's pins
# against the pin map, early sign-off), the early sign-off of the top's netlist, and both netlists' ports
# against the pin maps
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-source slice-ci top-early map-ports

ci-source:
	signoff run signoff/kvg_slice.toml -D period_ps=$(KVG_PERIOD_PS) --only $(SOURCE_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci-kvg_slice
	signoff run signoff/kvg_top.toml -D period_ps=$(KVG_PERIOD_PS) --only $(SOURCE_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci-kvg_top

# The top's netlist for CI, with each slice a black box without timing, since CI does not route the slice
TOP_EARLY_DIR := $(BUILD)/kvg_top_early

top-early: $(TOP_EARLY_DIR)/synth.v
	signoff run signoff/kvg_top.toml -D period_ps=$(KVG_PERIOD_PS) --early $< --out $(TOP_EARLY_DIR)/early > $(TOP_EARLY_DIR)/early.log 2>&1 \
	  || { tail -15 $(TOP_EARLY_DIR)/early.log; exit 1; }
	@tail -1 $(TOP_EARLY_DIR)/early.log

$(TOP_EARLY_DIR)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(GRADE_STAMP)
	@mkdir -p $(@D)
	SYNTH_TOP=kvg_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=kvg_slice SYNTH_KEEP_PORTS="$(TOP_KEEP_MODULES)" \
	SYNTH_LIBS="$(KIT_LIBS_SS) $(TOP_EXTRA_LIBS_SS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	SYNTH_SDC=$(firstword $(TOP_SDC)) SYNTH_OUT=$@ THREADS=$(THREADS) \
	$(synth_run) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Every port bit of both levels' synthesized netlists has a row in its pin map, and every row is a port bit.
# The engine's floorplan makes the same check, but CI does not build it.
map-ports: $(TOP_EARLY_DIR)/synth.v $(SLICE_BUILD)/synth.v
	@$(PYTHON) checks/map_ports.py --netlist $(SLICE_BUILD)/synth.v --module kvg_slice --map flow/kvg_slice/pin_map.csv
	@$(PYTHON) checks/map_ports.py --netlist $(TOP_EARLY_DIR)/synth.v --module kvg_top --map flow/kvg_top/pin_map.csv

# Layout pictures for the documents, made from the placed and routed databases
figures: doc/figures/kvg_slice_place.png doc/figures/kvg_slice_route.png doc/figures/kvg_top_route.png

doc/figures/kvg_slice_place.png: $(BUILD)/kvg_slice/3_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	$(slice_env) LAYOUT_DEF=$(BUILD)/kvg_slice/3_place.def LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=0.2 LAYOUT_MARK_SPARES=1 \
	  $(picture_run) flow/picture.tcl > $(BUILD)/kvg_slice/figure.log 2>&1 || { tail -20 $(BUILD)/kvg_slice/figure.log; exit 1; }

doc/figures/kvg_slice_route.png: $(BUILD)/kvg_slice/final.odb flow/picture.tcl
	@mkdir -p $(@D)
	$(slice_env) LAYOUT_DEF=$(BUILD)/kvg_slice/final.def LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=0.2 \
	  $(picture_run) flow/picture.tcl > $(BUILD)/kvg_slice/figure.log 2>&1 || { tail -20 $(BUILD)/kvg_slice/figure.log; exit 1; }

doc/figures/kvg_top_route.png: $(BUILD)/kvg_top/final.odb flow/kvg_top/picture.tcl
	@mkdir -p $(@D)
	$(top_env) PICTURE_STAGE=final PICTURE_RESOLUTION=0.6 PICTURE_FILE=$@ $(picture_run) flow/kvg_top/picture.tcl \
	  > $(BUILD)/kvg_top/figure.log 2>&1 || { tail -20 $(BUILD)/kvg_top/figure.log; exit 1; }

# Hand-off views of the routed engine, each corner in a session of its own, on the sign-off's extraction of that
# corner, so they follow the engine's whole sign-off run
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/kvg_top
top-views: $(BUILD)/kvg_top/views/kvg_top.lef

$(BUILD)/kvg_top/views/kvg_top.lef: $(BUILD)/kvg_top/final.odb $(TOP_SIGNOFF_RUN)/report.json flow/kvg_top/views.tcl flow/views.tcl \
		flow/kvg_top/setup.tcl
	@mkdir -p $(@D)
	@for corner in FF TT SS; do \
	  test -f $(TOP_SIGNOFF_RUN)/parasitics/$$corner.spef || { echo "top-views: no $(TOP_SIGNOFF_RUN)/parasitics/$$corner.spef"; exit 1; }; \
	  test ! $(TOP_SIGNOFF_RUN)/parasitics/$$corner.spef -ot $(BUILD)/kvg_top/final.odb \
	    || { echo "top-views: the sign-off's parasitics are older than the engine's final database"; exit 1; }; \
	  $(top_env) CORNER=$$corner VIEW_SPEF=$(TOP_SIGNOFF_RUN)/parasitics/$$corner.spef \
	    $(pnr_run) -log $(@D)/views_$$corner.log flow/kvg_top/views.tcl > /dev/null \
	  || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	  grep -h "^views:" $(@D)/views_$$corner.log; \
	done
	@ls $(@D)

# Hand-off to chip integration, gathered from the build. It builds nothing, so a view that is missing, or older
# than its level's final database, stops it before anything is copied.
HANDOFF_DIR ?= $(BUILD)/handoff
# A layout closed at 900 MHz also serves 800 MHz with the same views, so the grade of the hand-off's SDCs is a
# choice of its own (HANDOFF_GRADE=800, into another HANDOFF_DIR).
HANDOFF_GRADE ?= $(GRADE)
HANDOFF_CORNERS := ss tt ff
HANDOFF_RUNS ?= $(BUILD)/signoff

.PHONY: check-lef

# $(1) level, $(2) its build folder, $(3) its sign-off run. The Liberty must come from the functional SDC as it
# stands now, which the views session left beside the database without its driving cells. Both netlists are
# the sign-off's export of the final database, and the logical one is what its equivalence check proved.
define handoff_ready
@for file in $(2)/final.gds $(2)/final.spef $(2)/views/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/$(1)_$(corner).lib) $(3)/layout/final.v $(3)/layout/final.pg.v; do \
  test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; \
  test ! $$file -ot $(2)/final.odb || { echo "handoff: $$file is older than $(2)/final.odb"; exit 1; }; \
done
@$(PYTHON) -c "import json, sys; sys.exit(json.load(open('$(3)/report.json'))['checks']['equiv']['status'] != 'pass')" \
  || { echo "handoff: the sign-off run in $(3) has not proved its netlist equal to the RTL"; exit 1; }
@grep -v '^\s*set_driving_cell\s' constraints/$(1)/func.sdc | diff -B -q - $(2)/func_no_drivers.sdc > /dev/null \
  || { echo "handoff: the Liberty of $(1) was written from another constraints/$(1)/func.sdc"; exit 1; }
endef

# The kit has one set of extraction rules, so the SPEF of every corner is a copy of the one extraction, as in
# the sign-off's own runs. Each SDC starts by setting the core period of the grade that was built. The corners
# differ only in the cells' Liberty. The LVS netlist is written from the final database with power and ground
# pins. It holds the decaps, which are transistors in the GDS although the sign-off's export leaves them out
# with the fill, and it leaves out the fill and tap cells, which hold no devices and have no subcircuit in the
# kit's CDL. Its other instances must be those of the sign-off's export.
define handoff_level
@rm -rf $(HANDOFF_DIR)/$(1)
@mkdir -p $(HANDOFF_DIR)/$(1)
cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
cp $(2)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
cp $(3)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1)_logical.v
LVS_DB=$(2)/final.odb LVS_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_pg.v $(pnr_run) -log $(HANDOFF_DIR)/$(1)_lvs_netlist.log \
  flow/lvs_netlist.tcl > /dev/null
$(PYTHON) checks/lvs_netlist.py --lvs $(HANDOFF_DIR)/$(1)/$(1)_pg.v --signoff $(3)/layout/final.pg.v
$(foreach corner,$(HANDOFF_CORNERS),cp $(2)/final.spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)
$(foreach mode,func shift,{ echo "# Speed grade $(HANDOFF_GRADE) MHz: the functional constraints read the core period from KVG_PERIOD_PS"; \
  echo 'set ::env(KVG_PERIOD_PS) $(grade_period_ps.$(HANDOFF_GRADE))'; cat constraints/$(1)/$(mode).sdc; } > $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc;)
@cd $(HANDOFF_DIR)/$(1) && sha256sum $(1)* > SHA256SUMS
endef

# $(1) level, $(2) LEF, $(3) GDS
lef_check = $(KLAYOUT) -zz -r checks/lef_gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd cell=$(1) -rd lef=$(2) -rd gds=$(3)

handoff:
	$(call handoff_ready,kvg_slice,$(SLICE_BUILD),$(HANDOFF_RUNS)/kvg_slice)
	$(call handoff_ready,kvg_top,$(TOP_DIR),$(HANDOFF_RUNS)/kvg_top)
	@test ! $(TOP_DIR)/final.gds -ot $(SLICE_BUILD)/final.gds \
	  || { echo "handoff: $(TOP_DIR)/final.gds is older than the slice's GDS"; exit 1; }
	$(call handoff_level,kvg_slice,$(SLICE_BUILD),$(HANDOFF_RUNS)/kvg_slice)
	$(call handoff_level,kvg_top,$(TOP_DIR),$(HANDOFF_RUNS)/kvg_top)
	@ls -l $(HANDOFF_DIR)/*
	@failed=0; \
	for level in kvg_slice kvg_top; do \
	  $(call lef_check,$$level,$(HANDOFF_DIR)/$$level/$$level.lef,$(HANDOFF_DIR)/$$level/$$level.gds) || failed=1; \
	  map=$(SLICE_PIN_MAP); [ $$level = kvg_top ] && map=$(TOP_PIN_MAP); \
	  $(call pin_check,$$level,$$map,-rd lef=$(HANDOFF_DIR)/$$level/$$level.lef -rd gds=$(HANDOFF_DIR)/$$level/$$level.gds) \
	    > $(BUILD)/handoff_pins_$$level.log 2>&1 || failed=1; \
	  grep "^FAIL\|^check-pins of $$level: [A-Z]*$$" $(BUILD)/handoff_pins_$$level.log; \
	  grep -q "^check-pins of $$level: PASS" $(BUILD)/handoff_pins_$$level.log || failed=1; \
	done; \
	[ $$failed -eq 0 ] && echo "handoff: PASS" \
	  || { echo "handoff: gathered, but a LEF does not match its GDS or its pin map"; exit 1; }

# Each level's abstract LEF against its GDS: outline, extent and pins
check-lef:
	@failed=0; \
	$(call lef_check,kvg_slice,$(SLICE_BUILD)/views/kvg_slice.lef,$(SLICE_BUILD)/final.gds) || failed=1; \
	$(call lef_check,kvg_top,$(TOP_DIR)/views/kvg_top.lef,$(TOP_DIR)/final.gds) || failed=1; \
	[ $$failed -eq 0 ] && echo "lef_gds: PASS" || { echo "lef_gds: FAIL"; exit 1; }
