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

# Planted faults of the floorplan's pin checks, outside CI since each runs the slice's floorplan stage: (c) the
# stage on a copy of the slice's map without the row of one port, and (d) make pin-map, in a build folder of its
# own, from a copy of the routed slice DEF with one pin moved off its track by half a track. The target passes
# when each fails and names the pin, and the maps in flow/ are unchanged.
PIN_FAULT_FROM ?= $(BUILD)
PIN_FAULT_DIR ?= $(BUILD)/pin_map_fault
PIN_FAULT_DROPPED ?= cfg_leader
PIN_FAULT_OFF_TRACK ?= desc_credit
PIN_FAULT_THREADS ?= 4

.PHONY: pin-map-fault
pin-map-fault: THREADS := $(PIN_FAULT_THREADS)

pin-map-fault:
	@out=$(PIN_FAULT_DIR); rm -rf $$out; mkdir -p $$out/dropped/kvg_slice $$out/from/kvg_slice $$out/from/kvg_top; failed=0; \
	maps=$$(cat flow/kvg_slice/pin_map.csv flow/kvg_top/pin_map.csv | sha256sum); \
	cp $(PIN_FAULT_FROM)/kvg_slice/synth.v $$out/dropped/kvg_slice/synth.v || exit 1; \
	awk -F, '$$1 != "$(PIN_FAULT_DROPPED)"' $(SLICE_PIN_MAP) > $$out/dropped/kvg_slice.csv; \
	echo "pin-map-fault: (c) the row of $(PIN_FAULT_DROPPED) left out of the slice's map"; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $$out/dropped/kvg_slice/synth.v \
	    SLICE_BUILD=$$out/dropped/kvg_slice SLICE_PIN_MAP=$$out/dropped/kvg_slice.csv THREADS=$(THREADS) \
	    $$out/dropped/kvg_slice/2_floorplan.odb > $$out/dropped.log 2>&1; then \
	  echo "pin-map-fault: FAIL, the floorplan stage passed without the row"; failed=1; \
	fi; \
	awk '/^FAIL/ && !seen[$$0]++' $$out/dropped.log; \
	grep -qxF "FAIL: pins: 1 ports of the netlist have no row in $$out/dropped/kvg_slice.csv: $(PIN_FAULT_DROPPED)" \
	  $$out/dropped.log || { echo "pin-map-fault: FAIL, $(PIN_FAULT_DROPPED) not named"; failed=1; }; \
	cp $(PIN_FAULT_FROM)/kvg_slice/final.def $$out/from/kvg_slice/final.def \
	  && moved=$$($(PYTHON) tests/faults/pin_moved.py $$out/from/kvg_slice/final.def $(PIN_FAULT_OFF_TRACK) --tracks 0.5 \
	    --tracks-file $(KIT_TRACKS)) || { echo "pin-map-fault: FAIL, no pin moved"; exit 1; }; \
	echo "pin-map-fault: (d) $$moved in the routed slice DEF"; \
	for file in kvg_slice/synth.v kvg_slice/views kvg_top/final.def kvg_top/synth.v; do \
	  ln -s $(abspath $(PIN_FAULT_FROM))/$$file $$out/from/$$file; \
	done; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-map BUILD=$$out/build PIN_MAP_FROM=$$out/from \
	    THREADS=$(THREADS) > $$out/off_track.log 2>&1; then \
	  echo "pin-map-fault: FAIL, make pin-map passed on the moved pin"; failed=1; \
	fi; \
	awk '/^(FAIL|pin-map)/ && !seen[$$0]++' $$out/off_track.log; \
	grep -F "FAIL: pins: $(PIN_FAULT_OFF_TRACK): centre " $$out/off_track.log | grep -q " um is on no M[0-9] track$$" \
	  || { echo "pin-map-fault: FAIL, $(PIN_FAULT_OFF_TRACK) not named off its track"; failed=1; }; \
	[ "$$(cat flow/kvg_slice/pin_map.csv flow/kvg_top/pin_map.csv | sha256sum)" = "$$maps" ] \
	  || { echo "pin-map-fault: FAIL, a map in flow/ was changed"; failed=1; }; \
	[ $$failed -eq 0 ] && echo "pin-map-fault: PASS" || exit 1
