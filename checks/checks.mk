# The project's own sign-off scripts: targets that the sign-off command does not measure

CHECK_THREADS ?= 4
CHECK_BUILD ?= $(BUILD)/checks
CHECK_SLICE_DIR ?= $(BUILD)/signoff/kvg_slice
CHECK_TOP_DIR ?= $(BUILD)/signoff/kvg_top
CHECK_LEVEL ?= kvg_top

check_env = KIT_LIBS_SS="$(KIT_LIBS_SS)" KIT_LIBS_TT="$(KIT_LIBS_TT)" KIT_LIBS_FF="$(KIT_LIBS_FF)" \
	KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" TOP_EXTRA_LIBS_SS="$(TOP_EXTRA_LIBS_SS)" \
	TOP_EXTRA_LIBS_TT="$(TOP_EXTRA_LIBS_TT)" TOP_EXTRA_LIBS_FF="$(TOP_EXTRA_LIBS_FF)" \
	CHECK_SLICE_DIR=$(CHECK_SLICE_DIR) CHECK_TOP_DIR=$(CHECK_TOP_DIR)

CHECKS := check-flat check-clock check-cells check-power check-scan check-slew check-ir

.PHONY: signoff checks $(CHECKS) check-flat-slice

$(CHECKS) check-flat-slice: THREADS := $(CHECK_THREADS)

# Flat setup and hold, one session for each corner and mode
check_flat = failed=0; \
	for corner in SS FF; do for mode in func shift; do \
	  out=$(CHECK_BUILD)/$(1)/flat_$${corner}_$$mode; mkdir -p $$out; \
	  $(check_env) CHECK_LEVEL=$(1) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_OUT=$$out \
	    $(pnr_run) checks/flat_timing.tcl > $$out/run.log 2>&1 || failed=1; \
	  ! $(pnr_unmatched) $$out/run.log || failed=1; \
	  grep -h "^$(1) \|^FAIL\|^flat_timing" $$out/run.log || tail -5 $$out/run.log; \
	done; done; \
	[ $$failed -eq 0 ] && echo "flat timing of $(1): PASS" || { echo "flat timing of $(1): FAIL"; exit 1; }

check-flat:
	@$(call check_flat,$(CHECK_LEVEL))

check-flat-slice:
	@$(call check_flat,kvg_slice)
