# Tool commands and options of the flow

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
synth_run = $(SYNTH) $(SYNTH_SCRIPT)

# place and route, which takes OpenROAD's command line and scripts
PNR := laypnr
pnr_run = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# pictures of a layout
PICTURE := openroad
picture_run = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit

# equivalence
EQUIV := eqcheck
EQUIV_PREP := gatesyn ref
equiv_run = tools/eqcheck.sh

# Constraints that match nothing are only warnings in both tools; the flow fails on these lines.
synth_unmatched = grep -E 'Warning: \[SDC-[0-9]+\]'
pnr_unmatched = grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)'
