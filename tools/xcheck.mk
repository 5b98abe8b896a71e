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

# Two runs: clock gates as the cell model has them, then with a gate whose latch holds X kept closed.
xcheck:
	@test -f $(XCHECK_RTL)/kvg_pkg.sv && test -f $(XCHECK_RTL)/kvg_top.sv || { echo "xcheck: no RTL in $(XCHECK_RTL)"; exit 1; }
	@command -v poppy > /dev/null || { echo "xcheck: poppy not found"; exit 1; }
	@mkdir -p $(XCHECK_OUT)
	@{ echo $(XCHECK_RTL)/kvg_pkg.sv; ls $(XCHECK_RTL)/*.sv | grep -v '/kvg_pkg.sv$$'; ls $(XCHECK_MODELS)/*.v; echo $(XCHECK_TB); } > $(XCHECK_OUT)/files.f
	@failed=0; \
	for mode in modelled closed; do \
	  log=$(XCHECK_OUT)/sim_$$mode.log; \
	  plusarg=; [ $$mode = closed ] && plusarg=+xcheck_gate_closed; \
	  echo "$(XCHECK_POPPY) $$plusarg > $$log"; \
	  $(XCHECK_POPPY) $$plusarg > $$log 2>&1; status=$$?; \
	  grep -E 'xcheck:|ERROR|FATAL' $$log | head -20; \
	  if [ $$status -ne 0 ] || ! tail -n 3 $$log | grep -qx 'XCHECK PASS'; then \
	    tail -n 5 $$log; echo "xcheck: $$mode gates FAIL (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "XCHECK PASS" || { echo "XCHECK FAIL"; exit 1; }

# Mutants, made by sed in build/xcheck/mutants: top wr_valid without reset, ring_out_valid without reset,
# and the slice's root clock gate without reset in its enable. Each must fail the check.
XCHECK_MUTANTS := build/xcheck/mutants

xcheck-mutants:
	@rm -rf $(XCHECK_MUTANTS)
	@for mutant in top_wr_valid ring_out_valid root_gate; do mkdir -p $(XCHECK_MUTANTS)/$$mutant; cp -r rtl $(XCHECK_MUTANTS)/$$mutant/rtl; done
	sed -i "/^    if (!rst_n) begin/{n;/^      wr_valid <= 1'b0;/d}" $(XCHECK_MUTANTS)/top_wr_valid/rtl/out_mux.sv
	sed -i "/^      ring_out_valid <= 1'b0;/d" $(XCHECK_MUTANTS)/ring_out_valid/rtl/ring_node.sv
	sed -i 's/enable(~rst_n | wake | busy)/enable(wake | busy)/' $(XCHECK_MUTANTS)/root_gate/rtl/slice_clock.sv
	@survived=0; \
	for mutant in top_wr_valid ring_out_valid root_gate; do \
	  if diff -q rtl $(XCHECK_MUTANTS)/$$mutant/rtl > /dev/null; then echo "xcheck: mutant $$mutant was not made"; survived=1; continue; fi; \
	  diff -r rtl $(XCHECK_MUTANTS)/$$mutant/rtl; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_RTL=$(XCHECK_MUTANTS)/$$mutant/rtl \
	       XCHECK_OUT=$(XCHECK_MUTANTS)/$$mutant/run > $(XCHECK_MUTANTS)/$$mutant/xcheck.log 2>&1; then \
	    echo "xcheck: mutant $$mutant SURVIVED"; survived=1; \
	  elif grep -qE '^xcheck: .*unknown in' $(XCHECK_MUTANTS)/$$mutant/xcheck.log; then \
	    echo "xcheck: mutant $$mutant caught"; grep -E '^xcheck: .*unknown in' $(XCHECK_MUTANTS)/$$mutant/xcheck.log | sort -u; \
	  else \
	    echo "xcheck: mutant $$mutant failed without an unknown output"; tail -n 5 $(XCHECK_MUTANTS)/$$mutant/xcheck.log; survived=1; \
	  fi; \
	done; \
	[ $$survived -eq 0 ] && echo "XCHECK MUTANTS CAUGHT" || { echo "XCHECK MUTANTS FAIL"; exit 1; }
