# Murphi models of the read and write protocols and of the command order
SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS ?= 4
LIMIT := 300
OUT := $(abspath ../build/proto)

# The fetch and write models end after their work, so their idle end states stutter. Progress is
# checked there by its liveness property alone.
messages.flags := --deadlock-detection stuttering
fetch.flags := --deadlock-detection off
write.flags := --deadlock-detection off

# The order model restarts its scripts from their end state, so any other state in which no edge
# changes anything is a deadlock.
order.flags := --deadlock-detection stuttering

# broken variants and the check each must fail
messages_m1 := half issued while a member holds it
messages_m2 := beat of a request from before the reset lands
messages_m3 := beat of a request from before the reset lands
messages_m4 := half issued while a member holds it
fetch_m1 := half issued while a member holds it
fetch_m2 := table port used twice in one cycle
fetch_m3 := beat lands in a half that is not filling
fetch_m4 := table port used twice in one cycle
write_m1 := port buffer overflows
write_m2 := two beats meet in a spine stage
write_m3 := grant finds no beat
write_m4 := grant finds no beat
order_m1 := partial merged into a set other than the pin order gives
order_m2 := flush or clear ends with a set other than the pin order gives
order_m3 := command queue in the top overflows
order_m4 := partial merged into a set other than the pin order gives
order_m5 := partial merged into a set other than the pin order gives
order_m6 := flush or clear ends with a set other than the pin order gives

# Variant 2 also breaks the promised count one edge later, so it runs breadth first on one
# thread to report the first error reached.
write_m2.threads := 1

MODELS := messages fetch write order
MUTANTS := messages_m1 messages_m2 messages_m3 messages_m4 fetch_m1 fetch_m2 fetch_m3 fetch_m4 \
  write_m1 write_m2 write_m3 write_m4 order_m1 order_m2 order_m3 order_m4 order_m5 order_m6

.PHONY: all clean
all: $(MODELS:%=$(OUT)/%.pass) $(MUTANTS:%=$(OUT)/%.fail)

$(OUT):
	mkdir -p $@

$(OUT)/%.pass: %.m | $(OUT)
	$(RUMUR) --quiet --threads $(THREADS) $($*.flags) --output $(OUT)/$*.c $<
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1 || { tail -40 $(OUT)/$*.log; echo "$*: FAIL (exit $$?)"; exit 1; }
	grep -q "No error found" $(OUT)/$*.log
	echo "$*: PASS, $$(grep -E 'states, .* rules fired' $(OUT)/$*.log | tr -s ' \t' ' ')"
	touch $@

# A variant passes only if its checker exits with an error and names the expected check.
$(OUT)/%.fail: $$(firstword $$(subst _m, ,$$*)).m | $(OUT)
	sed 's/MUTATION: 0;/MUTATION: $(lastword $(subst _m, ,$*));/' $< > $(OUT)/$*.m
	grep -q 'MUTATION: $(lastword $(subst _m, ,$*));' $(OUT)/$*.m
	$(RUMUR) --quiet --threads $(or $($*.threads),$(THREADS)) $($(firstword $(subst _m, ,$*)).flags) --output $(OUT)/$*.c $(OUT)/$*.m
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 1 ]; then echo "$*: exit $$rc, a failing check was expected"; exit 1; fi
	grep -qF "$($*)" $(OUT)/$*.log || { echo "$*: failed, but not on: $($*)"; exit 1; }
	echo "$*: fails as it must ($($*))"
	touch $@

clean:
	rm -rf $(OUT)
