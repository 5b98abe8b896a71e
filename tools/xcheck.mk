# Four-state reset check of kvg_top with poppy
#
# make xcheck                                  RTL in rtl/, models in models/
# make xcheck XCHECK_RTL=DIR XCHECK_OUT=DIR    another copy of rtl/
# make xcheck-mutants                          three broken copies of rtl/, each of which must fail

XCHECK_RTL ?= rtl
XCHECK_MODELS ?= models
XCHECK_OUT ?= build/xcheck/run
XCHECK_SEED ?= 1
XCHECK_TB := tests/xprop/xprop_tb.sv
XCHECK_POPPY = poppy sim -f $(XCHECK_OUT)/files.f --top xprop_tb --timescale 1ps/1ps --seed $(XCHECK_SEED) --threads 1

.PHONY: xcheck xcheck-mutants

# Four-state runs with clock gates as the cell model has them and with a gate whose latch holds X kept
# closed, then two-state runs from random register states, where only the idle values can fail.
XCHECK_RANDOM_SEEDS ?= 1 2 3 4

xcheck:
	@test -f $(XCHECK_RTL)/kvg_pkg.sv && test -f $(XCHECK_RTL)/kvg_top.sv || { echo "xcheck: no RTL in $(XCHECK_RTL)"; exit 1; }
	@command -v poppy > /dev/null || { echo "xcheck: poppy not found"; exit 1; }
	@mkdir -p $(XCHECK_OUT)
	@{ echo $(XCHECK_RTL)/kvg_pkg.sv; ls $(XCHECK_RTL)/*.sv | grep -v '/kvg_pkg.sv$$'; ls $(XCHECK_MODELS)/*.v; echo $(XCHECK_TB); } > $(XCHECK_OUT)/files.f
	@failed=0; \
	for mode in modelled closed $(addprefix random,$(XCHECK_RANDOM_SEEDS)); do \
	  log=$(XCHECK_OUT)/sim_$$mode.log; \
	  case $$mode in \
	    modelled) options= ;; \
	    closed) options=+xcheck_gate_closed ;; \
	    random*) options="--two-state=random:$${mode#random} --two-state-module kvg_top" ;; \
	  esac; \
	  echo "$(XCHECK_POPPY) $$options > $$log"; \
	  $(XCHECK_POPPY) $$options > $$log 2>&1; status=$$?; \
	  grep -E 'xcheck:|ERROR|FATAL' $$log | head -20; \
	  if [ $$status -ne 0 ] || ! tail -n 3 $$log | grep -qx 'XCHECK PASS'; then \
	    tail -n 5 $$log; echo "xcheck: $$mode FAIL (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "XCHECK PASS" || { echo "XCHECK FAIL"; exit 1; }

# Mutants, made by sed in build/xcheck/mutants: top wr_valid without reset, ring_out_valid without reset,
# the slice's root clock gate without reset in its enable, and top wr_valid reset to 1. Each must fail the
# check, the first three with an unknown output and the last with a wrong idle value.
XCHECK_MUTANTS := build/xcheck/mutants
XCHECK_MUTANT_NAMES := top_wr_valid ring_out_valid root_gate top_wr_valid_high
XCHECK_CAUGHT := 'xcheck: .*(unknown in|with no input|expected 1)'

xcheck-mutants:
	@rm -rf $(XCHECK_MUTANTS)
	@for mutant in $(XCHECK_MUTANT_NAMES); do mkdir -p $(XCHECK_MUTANTS)/$$mutant; cp -r rtl $(XCHECK_MUTANTS)/$$mutant/rtl; done
	sed -i "/^    if (!rst_n) begin/{n;/^      wr_valid <= 1'b0;/d}" $(XCHECK_MUTANTS)/top_wr_valid/rtl/out_mux.sv
	sed -i "/^      ring_out_valid <= 1'b0;/d" $(XCHECK_MUTANTS)/ring_out_valid/rtl/ring_node.sv
	sed -i 's/enable(~rst_n | wake | busy)/enable(wake | busy)/' $(XCHECK_MUTANTS)/root_gate/rtl/slice_clock.sv
	sed -i "/^    if (!rst_n) begin/{n;s/^      wr_valid <= 1'b0;/      wr_valid <= 1'b1;/}" $(XCHECK_MUTANTS)/top_wr_valid_high/rtl/out_mux.sv
	@survived=0; \
	for mutant in $(XCHECK_MUTANT_NAMES); do \
	  if diff -q rtl $(XCHECK_MUTANTS)/$$mutant/rtl > /dev/null; then echo "xcheck: mutant $$mutant was not made"; survived=1; continue; fi; \
	  diff -r rtl $(XCHECK_MUTANTS)/$$mutant/rtl; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_RTL=$(XCHECK_MUTANTS)/$$mutant/rtl \
	       XCHECK_OUT=$(XCHECK_MUTANTS)/$$mutant/run > $(XCHECK_MUTANTS)/$$mutant/xcheck.log 2>&1; then \
	    echo "xcheck: mutant $$mutant SURVIVED"; survived=1; \
	  elif grep -qE $(XCHECK_CAUGHT) $(XCHECK_MUTANTS)/$$mutant/xcheck.log; then \
	    echo "xcheck: mutant $$mutant caught"; grep -E $(XCHECK_CAUGHT) $(XCHECK_MUTANTS)/$$mutant/xcheck.log | sort -u; \
	  else \
	    echo "xcheck: mutant $$mutant failed, but not on an output"; tail -n 5 $(XCHECK_MUTANTS)/$$mutant/xcheck.log; survived=1; \
	  fi; \
	done; \
	[ $$survived -eq 0 ] && echo "XCHECK MUTANTS CAUGHT" || { echo "XCHECK MUTANTS FAIL"; exit 1; }
