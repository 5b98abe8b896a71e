# kvg_top: sign-off configuration of the engine with eight hardened slices
include = ["signoff/kvg_top.limits.toml", "signoff/kvg_top.common.toml"]
design = "designs/kvg_top.json"
patience = 4

# Build folder, which a layout experiment can redirect with -D build=FOLDER
[vars]
build = "build"
# The core clock's period in ps of the speed grade (plan, Speed grades); make passes its own GRADE's
period_ps = "1111"

[files]
synth = "$build/kvg_top/synth.v"
def = "$build/kvg_top/final.def"
gds = "$build/kvg_top/final.gds"

# Faults of the project's own checks. The checks read the sign-off's netlists, parasitics and reports, of
# which a fault's copy of the project holds only the reports, so those that need a layout run on the copies
# that make check-inputs links into build/checks/inputs. make checks makes them first, and it must have run
# on the current layouts of both levels before a release run.

# Flat timing: a branch of the slice's clock tree built of the smallest buffer, so its flops clock late. The
# branch's buffer is found by its tree position, since its number follows the synthesized netlist. Release
# 4.3's slice tree has a fifth level of branches under the core gate, which the position names.
[[fault]]
name = "slice_clock_branch_downsized"
build = '''sed -i 's/^ BUFx12f_ASAP7_75t_L \(clkbuf_5_4__f__[0-9]*_\) / BUFx2_ASAP7_75t_L \1 /' build/checks/inputs/kvg_slice/layout/final.v && grep -q ' BUFx2_ASAP7_75t_L clkbuf_5_4__f__' build/checks/inputs/kvg_slice/layout/final.v'''
command = "make --no-print-directory check-flat CHECK_RUNS=build/checks/inputs"
says = "FAIL: hold misses by"
release = true
needs = ["build/checks/inputs/kvg_slice/layout/final.v", "build/checks/inputs/kvg_top/layout/final.v",
    "build/checks/inputs/kvg_slice/parasitics/SS.spef", "build/checks/inputs/kvg_slice/parasitics/FF.spef",
    "build/checks/inputs/kvg_top/parasitics/SS.spef", "build/checks/inputs/kvg_top/parasitics/FF.spef"]

# Clock report: the clock tap of slices 2 and 6 sized down from BUFx16f to BUFx2
[[fault]]
name = "column_tap_downsized"
build = '''sed -i 's/^ BUFx16f_ASAP7_75t_L clk_tap_2 / BUFx2_ASAP7_75t_L clk_tap_2 /' build/checks/inputs/kvg_top/layout/final.v && grep -q ' BUFx2_ASAP7_75t_L clk_tap_2 ' build/checks/inputs/kvg_top/layout/final.v'''
command = "make --no-print-directory check-clock CHECK_RUNS=build/checks/inputs"
says = "FAIL: skew"
release = true
needs = ["build/checks/inputs/kvg_slice/layout/final.v", "build/checks/inputs/kvg_top/layout/final.v",
    "build/checks/inputs/kvg_slice/parasitics/SS.spef", "build/checks/inputs/kvg_slice/parasitics/FF.spef",
    "build/checks/inputs/kvg_top/parasitics/SS.spef", "build/checks/inputs/kvg_top/parasitics/FF.spef",
    "build/kvg_slice/views/kvg_slice_ss.lib", "build/kvg_slice/views/kvg_slice_ff.lib"]

# Clock slew: a clock-path slew limit in the engine's constraints
[[fault]]
patch = "tests/faults/clock_slew_limit.patch"
command = "make --no-print-directory check-slew"
says = "FAIL: clock-path slew limit set but not measured"

# Cell mix: the slice's buffers, inverters and hold cells taken from the SLVT library. The hold cells have no SLVT
# copy in the layout, so the guard looks for one.
[[fault]]
name = "slice_repair_cells_slvt"
build = '''sed -i 's/ \(INV\|BUF\|HB\)\([0-9a-z]*\)_ASAP7_75t_L / \1\2_ASAP7_75t_SL /' build/checks/inputs/kvg_slice/layout/final.def && grep -q ' HB[0-9a-z]*_ASAP7_75t_SL ' build/checks/inputs/kvg_slice/layout/final.def'''
command = "make --no-print-directory check-cells CHECK_RUNS=build/checks/inputs"
says = "FAIL: SLVT share"
release = true
needs = ["build/checks/inputs/kvg_slice/layout/final.def", "build/checks/inputs/kvg_top/layout/final.def"]

# Idle power: the slice's root clock gate tied open, judged on the slice alone, since the engine's windows take
# about 20 minutes
[[fault]]
name = "slice_root_gate_open"
build = '''sed -i "/u_clock\.u_root_gate\.u_cell /s/\.ENA([^)]*)/.ENA(1'b1)/" build/checks/inputs/kvg_slice/layout/final.v && grep -q "u_root_gate.u_cell  (.ENA(1'b1)" build/checks/inputs/kvg_slice/layout/final.v'''
command = "make --no-print-directory check-power CHECK_RUNS=build/checks/inputs CHECK_POWER_LEVELS=kvg_slice"
says = "FAIL: idle standard-cell power"
release = true
needs = ["build/checks/inputs/kvg_slice/layout/final.v", "build/checks/inputs/kvg_slice/parasitics/TT.spef"]

# Scan shift: one scan flop of the slice with its scan enable tied low
[[fault]]
name = "slice_scan_enable_tied_low"
build = '''sed -i "/u_writeout\.wr_data\[100\]\\\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/" build/checks/inputs/kvg_slice/layout/final.v && grep -q "SE(1'b0)" build/checks/inputs/kvg_slice/layout/final.v'''
command = "make --no-print-directory check-scan CHECK_RUNS=build/checks/inputs"
says = "FAIL: scan_in[0]: "
release = true
needs = ["build/checks/inputs/kvg_slice/layout/final.v", "build/checks/inputs/kvg_top/layout/final.v"]

# Drop report: one buffer of the routed slice resized after its sign-off run. The engine's run plants it, when
# the slice's report is complete. The period is the 900 MHz grade's, which make passes in a normal run.
[[fault]]
name = "slice_changed_after_signoff"
build = "sed -i '0,/ BUFx2_ASAP7_75t_L /s// BUFx4_ASAP7_75t_L /' build/kvg_slice/final.def"
command = "python3 checks/ir_report.py --period-ps 1111 kvg_slice=build/signoff/kvg_slice"
says = "FAIL: kvg_slice: the report is of an older build/kvg_slice/final.def"
release = true
needs = ["build/kvg_slice/final.def"]

# Four-state reset check: the request arbiter's valid register without reset
[[fault]]
patch = "tests/faults/arbiter_valid_reset.patch"
command = "make --no-print-directory xcheck"
says = "xcheck: fab_req_valid unknown"

# LEF against GDS: the engine's abstract with one pin a track off its shape in the layout, on whichever layer
# the pin placer gave it. On release 4.1's engine the moved shape lands on the next pin's (scan_in[10]), and the
# check names the pin by its label, which then lies on none of its shapes.
[[fault]]
name = "engine_lef_pin_moved"
build = '''python3 -c "import re; p='build/kvg_top/views/kvg_top.lef'; s=open(p).read(); m=re.search(r'(PIN desc_data\[0\]\n(?:.*\n)*?\s*RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)', s); v=[float(x) for x in m.groups()[1:]]; open(p, 'w').write(s[:m.start(2)] + '%.3f %g %.3f %g' % (v[0] + 0.144, v[1], v[2] + 0.144, v[3]) + s[m.end(5):])"'''
command = "make --no-print-directory check-lef"
says = "FAIL: pin desc_data[0]"
release = true
needs = ["build/kvg_top/views/kvg_top.lef", "build/kvg_top/final.gds", "build/kvg_slice/views/kvg_slice.lef",
    "build/kvg_slice/final.gds"]

# Engine view against flat: the clock-to-output tables of ring_out_valid in the engine's SS Liberty cut by 10%,
# about 25 ps. The file is replaced, not rewritten, so that no hard link to the built view is written through.
[[fault]]
name = "engine_view_arc_scaled"
build = '''python3 -c "import os, re; p='build/kvg_top/views/kvg_top_ss.lib'; s=open(p).read(); a=s.index('pin(\"ring_out_valid\")'); b=s.index('\n    }\n', a); scale=lambda m: m.group(1) + re.sub(r'[0-9.]+', lambda v: '%.2f' % (0.9 * float(v.group())), m.group(2)) + m.group(3); t=s[:a] + re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)(\);)', scale, s[a:b]) + s[b:]; assert t != s, 'no table of ring_out_valid was scaled'; open(p + '.new', 'w').write(t); os.replace(p + '.new', p)"'''
command = "make --no-print-directory check-view CHECK_RUNS=build/checks/inputs"
says = "FAIL: ring_out_valid: setup view"
release = true
needs = ["build/kvg_top/views/kvg_top_ss.lib", "build/kvg_top/views/kvg_top_ff.lib",
    "build/checks/inputs/kvg_slice/layout/final.v", "build/checks/inputs/kvg_top/layout/final.v",
    "build/checks/inputs/kvg_slice/parasitics/SS.spef", "build/checks/inputs/kvg_slice/parasitics/FF.spef",
    "build/checks/inputs/kvg_top/parasitics/SS.spef", "build/checks/inputs/kvg_top/parasitics/FF.spef"]

# Port cells: the output buffer of wr_valid moved 20 um inward from its pin on the east edge
[[fault]]
name = "port_buffer_inward"
build = "python3 tests/faults/port_buffer_inward.py build/checks/inputs/kvg_top/layout/final.def wr_valid 20"
command = "make --no-print-directory check-port-cells CHECK_RUNS=build/checks/inputs"
says = "FAIL: wr_valid: first cell"
release = true
needs = ["build/checks/inputs/kvg_top/layout/final.def", "build/kvg_slice/views/kvg_slice.lef"]

# Revision loads: the last load pin of revision bit 1 moved onto a tie cell of its own, of the bit's value, as
# placement did on the first engine of release 4.0's outline
[[fault]]
name = "revision_load_on_tie"
build = "python3 tests/faults/revision_load_on_tie.py build/checks/inputs/kvg_top/layout/final.def 1"
command = "make --no-print-directory check-revision CHECK_RUNS=build/checks/inputs"
says = "loads the bit in synthesis and sits on"
release = true
needs = ["build/checks/inputs/kvg_top/layout/final.def", "build/kvg_top/synth.v", "build/kvg_slice/views/kvg_slice.lef"]

# Spares: one input of a spare gate in the engine's spine taken off its tie cell
[[fault]]
name = "spare_input_untied"
build = '''grep -q ' ( spare_r4c10_nand2 A )' build/checks/inputs/kvg_top/layout/final.def && sed -i 's/ ( spare_r4c10_nand2 A )//' build/checks/inputs/kvg_top/layout/final.def && ! grep -q ' ( spare_r4c10_nand2 A )' build/checks/inputs/kvg_top/layout/final.def'''
command = "make --no-print-directory check-spares CHECK_RUNS=build/checks/inputs"
says = "FAIL: spare_r4c10_nand2/A is not tied"
release = true
needs = ["build/checks/inputs/kvg_slice/layout/final.def", "build/checks/inputs/kvg_top/layout/final.def",
    "build/kvg_slice/views/kvg_slice.lef"]
