013: release 1.1, the core down flag as a functional ECO
========================================================

Release 1.1 changes the ring node and the register file for review finding OR-7 (specification, section Core
down flag). The slice and its layout are those of release 1.0. The engine is not placed or routed again:
``make top-eco`` takes release 1.0's routed engine and patches the changed logic into it. These are the
stage's figures on the build of runs/014 (a clean clone, layouts of commit 00f65ab); the same stage gave the same
figures in the working build before.

Release 1.0 rebuilt
-------------------

``make`` extracts commit 6a83c14 with ``git archive`` into ``build/release-1.0/source`` and runs that
commit's own make files there around this checkout's slice, whose files have not changed since. The
rebuilt ``final.def``, ``5_route.def`` and ``synth.v`` of the engine are byte for byte those of the signed-off
release build of runs/010, so the ECO starts from the released layout.

Patch
-----

``flow/kvg_top/eco_diff.py`` compares the new synthesized netlist with release 1.0's, root by root (register
and clock-gate data pins, slice inputs, outputs), each cone back to registers, slice outputs, ports and
constants:

.. code-block:: text

    roots in the released netlist 17127, in the new one 17133
    roots whose cone differs in structure 2918, of which differ in value 95
    added roots 6, new registers 6
    cells in the new cones 569, leaves 223

Flat synthesis restructured 2,918 cones that compute the same values. A cone counts as changed if it reads
other leaves or if 4,096 random patterns tell it from the released one; the sign-off's equivalence check of
the patched layout against the new netlist then proves every root, those left alone included. The 95 changed
roots are the ring node's state, request, wait counter, answer registers and two clock-gate enables, and the
register file's soft-reset sequencer, head group, table sweeps, error bits and error answer, all behind
``refused``. The six new registers are the flag, its synchronizer and echo flop in the ring node, and the
echo's synchronizer in the register file.

``flow/kvg_top/eco.tcl`` then:

.. code-block:: text

    eco: 575 cells added, 419 removed, 419 nets without pins removed
    eco: new cells legalized, 7847 fill cells gave way, no start cell moved
    eco: 954 nets routed again
    eco: timing round 1, worst setup -245.4 ps, worst hold 9.6 ps, 48 slew and 0 load misses
    eco: 3 start cells that a repair had shifted went back to their places
    eco: 178 nets routed again after repair
    eco: timing round 2, worst setup 71.1 ps, worst hold 9.9 ps, 0 slew and 0 load misses
    eco: 29456 fill cells gave way in all

The patch's cells come unsized from synthesis and sit where the legalizer found room. The head-group cone
reads the ingress's credit registers, up to 135 um away, so setup first read -245.4 ps and 48 patch inputs
missed the slew limit. One round of repair, with every start cell dont_touch, sized 12 patch cells and added
50 buffers. New registers are clocked from the leaf net of a neighbour (the register file's ``access`` and
request synchronizer, the ring node's request and acknowledge synchronizer flops).

Three earlier tries failed and were mended in the script, not in the freeze: a start cell net that is
dont_touch refused the new sinks (ODB-0373), an input port was read past its port buffer (the sign-off's
``port_buffers`` item), and repair shifted three start cells by one or two sites, which ``frozen`` caught
(``_28760_``, ``load_slew19258``, ``rebuffer11292``); the stage now puts them back and fails if any start
cell moves.

Freeze
------

``signoff/kvg_top.frozen.toml`` keeps placement, pins, outline, ports and the clock tree of release 1.0's
database, and excepts by name the six new registers (new sinks of the clock tree) and the 419 removed cells.
It is generated from the stage's list of changes, and make fails if the two differ. The sign-off's figures
are in runs/014.

Not done
--------

The new registers are on no scan chain (specification, State of the implementation). Fill around the patch
was taken out and placed again: 29,456 fill cells in all, which the freeze does not count. No layout picture
marks the patch: OpenROAD's ``select`` is not available without its GUI here.
