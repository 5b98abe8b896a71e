# Pin maps: written from a routed layout of each level, checked by that level's floorplan stage, then taken
#
# make pin-map PIN_MAP_FROM=DIR PIN_MAP_SOURCE="TEXT" reads DIR/kvg_slice/final.def and DIR/kvg_top/final.def,
# writes each map to $(BUILD)/pin_map, and runs each level's floorplan stage from it in a scratch folder, on
# DIR's netlists and DIR's slice abstract. Only when both stages pass are the maps copied to
# flow/LEVEL/pin_map.csv. A pin that breaks a rule of its floorplan stage (track, edge region, closed
# stretch, least distance, the clock's place) fails the target and names the pin.

PIN_MAP_FROM ?= $(BUILD)
PIN_MAP_SOURCE ?= the routed layouts in $(PIN_MAP_FROM)
PIN_MAP_WORK := $(BUILD)/pin_map

.PHONY: pin-map

pin-map:
	@rm -rf $(PIN_MAP_WORK); mkdir -p $(PIN_MAP_WORK)/kvg_slice $(PIN_MAP_WORK)/kvg_top
	@for level in kvg_slice kvg_top; do \
	  $(PYTHON) flow/pin_map.py --def $(PIN_MAP_FROM)/$$level/final.def --level $$level \
	    --source "$(PIN_MAP_SOURCE)" --out $(PIN_MAP_WORK)/$$level.csv || exit 1; \
	  cp $(PIN_MAP_FROM)/$$level/synth.v $(PIN_MAP_WORK)/$$level/synth.v || exit 1; \
	done
	@$(MAKE) --no-print-directory -o $(PIN_MAP_WORK)/kvg_slice/synth.v SLICE_BUILD=$(PIN_MAP_WORK)/kvg_slice \
	  SLICE_PIN_MAP=$(PIN_MAP_WORK)/kvg_slice.csv $(PIN_MAP_WORK)/kvg_slice/2_floorplan.odb \
	  || { echo "pin-map: FAIL, the slice's map breaks a rule of its floorplan"; exit 1; }
	@$(MAKE) --no-print-directory -o $(PIN_MAP_WORK)/kvg_top/synth.v -o $(PIN_MAP_FROM)/kvg_slice/views/kvg_slice.lef \
	  TOP_DIR=$(PIN_MAP_WORK)/kvg_top SLICE_VIEWS=$(PIN_MAP_FROM)/kvg_slice/views \
	  TOP_PIN_MAP=$(PIN_MAP_WORK)/kvg_top.csv $(PIN_MAP_WORK)/kvg_top/2_floorplan.odb \
	  || { echo "pin-map: FAIL, the engine's map breaks a rule of its floorplan"; exit 1; }
	@cp $(PIN_MAP_WORK)/kvg_slice.csv flow/kvg_slice/pin_map.csv
	@cp $(PIN_MAP_WORK)/kvg_top.csv flow/kvg_top/pin_map.csv
	@echo "pin-map: PASS, flow/kvg_slice/pin_map.csv and flow/kvg_top/pin_map.csv written"

# A level's views against a pin map: $(1) level, $(2) map, $(3) the views, as any of -rd lef=FILE,
# -rd def_file=FILE and -rd gds=FILE. It prints a line for each view and a verdict.
pin_check = $(KLAYOUT) -zz -r checks/pin_map_check.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd level=$(1) \
	-rd pin_map=$(2) $(3)
