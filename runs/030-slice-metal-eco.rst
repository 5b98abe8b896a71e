030: the metal-only ECO on release 3.1's slice
==============================================

The engine's metal-only ECO stage now serves the slice too. ``make slice-metal-eco`` runs the shared stage
(``flow/metal_eco.tcl``) with the slice's corner setup on a read-only copy of a routed slice, then the slice's
own final stage, GDS and views. We qualified it once with ``eco/slice_spare_flop.txt`` on a copy of the clean
release 3.1 build (runs/027), and then timed the engine again around the new slice views, as review row SP-7
asks. The runs below used the scripts of commits b7c2d1b to d831383, with ``THREADS=4``.

The change
----------

The list puts spare flop ``spare_r5c4_flop0`` to use as an observation register for "both prefetch halves
hold a page". Bit 1 of ``u_fetch.half_state[h]`` is set while half ``h`` is FULL or DRAINING, and the QN nets
of the two bits (``_05810_`` and ``_05812_``) feed the group's spare NOR2, whose output (a new net,
``spare_r5c4_nor2_y``, by the new ``drive`` line) is the flop's D. The flop's clock comes from
``clknet_leaf_62__06563_``, the leaf of ``half_state[1][1]``, whose driver stands 4.3 um from the group. The
flop joins scan chain 1 between ``u_writeout.page_active`` and ``u_fetch.half_state[1][1]``, both on the same
leaf. Its QN drives nothing but that scan link, so the register is seen by a scan unload alone and the slice's
function at its ports does not change. This is a qualification, not a release, so the RTL carries no such
register and there is no patch (``SLICE_METAL_ECO_PATCHES`` is empty).

The slice's chains pass through inverters that repair put on them (chain 1 had 1,489 flops and 1,495
inversions), and the stage's chain walk knew only buffers and hold cells. It now follows inverters too, and
the engine's script moved to ``flow/`` with its ``[frozen]`` generator and make recipes
(``flow/metal_eco.mk``) so that both levels use one copy.

After the move, ``make top-metal-eco`` ran the engine's qualification list once more on release 3.1's engine,
into a scratch folder: 5 nets routed again and no cell changed, as in runs/028, and its ``[frozen]`` section
differed from the committed one only in the start's folder name, which names the scratch folder.

Stage
-----

.. code-block:: text

    metal_eco: 8 nets routed again
    metal_eco: 71180 cells, none added, removed, moved or resized
    frozen_toml: nets 37099, 8 with other pins or wires, 0 of them not touched by the change list
    frozen_toml: rewired on M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6, held V0 V6 M7 V7 M8 V8 M9 V9

The eight nets are the two QN nets, the NOR2's new output, the group's tie net, the clock leaf, the old scan
link (``_05815_``), the scan enable's buffer net (``net2078``) and the spare's new QN net. The router reported
4, 1 and 0 violations in its three passes, and check_drc and check_antennas found none. Stage, final database
and GDS took 26 s. The flow's final report equals the start's: setup +40.9 ps at SS, hold +5.9 ps at FF.

On the flow's extraction the new paths have room to spare. The NOR2 to the spare's D holds by +27.2 ps at FF
and sets up with +930.5 ps at SS. The new scan hop from the spare to ``half_state[1][1]/SI``, which has no
hold cell, holds by +13.8 ps at FF. The worst path through the two loaded QN nets has +322.4 ps at SS.

The first ``[frozen]`` section left ``clock_tree`` out of the kept items, as the engine's did for a moved clock
pin. A trial section that kept it failed on exactly the one change (``fail clock_tree: 1 changes:
spare_r5c4_flop0 (was on spare_r5c4_tie0.L, is on clkbuf_leaf_62__06563_.Y)``). The generator now keeps the
clock tree and names each newly clocked cell under ``except``, which passes with ``frozen.except allows 1
changes``. The engine's committed section is unchanged but for its header.

The stage's new checks were each seen to fail on a bad list: a second ``drive`` of the same output
(``spare_r5c4_nor2/Y drives spare_r5c4_nor2_y already``) and a spare stitched after chain 1's last flop
(``u_writeout.queue\[1\]\[205\]$_DFFE_PP_ ends its chain``).

Sign-off of the slice
---------------------

``signoff run signoff/kvg_slice_metal_eco.toml --only frozen,rtl,routing,antenna,lvs,drc,timing -j 4`` took
9 min 53 s.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Result
     - Lines of the report
   * - frozen
     - PASS
     - 15 of 15: base layers, placement, ports, pins, outline, clock tree (one change excepted) and 8 held
       layers; ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8``
   * - rtl
     - PASS
     - 7 of 7 against the unpatched RTL, compared with ``scan_en`` at 0 and the scan outputs left out. The
       added register reaches no compared output in that mode, and the check lists it as ``only in the final
       netlist: spare_r5c4_flop0``. The 447 points that rest on random cycles are the release's 447.
   * - routing, lvs, drc
     - PASS
     - 6 of 6, 7 of 7 and 3 of 3. lvs traces metal and vias to the cell pins, since the kit has no LVS
       deck. drc ran on 36 of the die's 168 windows.
   * - antenna
     - N/A
     - The kit has no antenna rules.
   * - timing
     - PASS
     - slack 36 of 36, clocks 10 of 10, electrical 13 of 13, corners, parasitics, sdc, constrained and
       exceptions: setup +45.4 ps at SS and hold +5.8 ps at FF, as in the release's sign-off.

An rtl pass is expected for an observation register and does not hold for a fix that changes function. Such a
fix needs its patch in ``eco/``, or rtl fails on the changed registers, as runs/028 showed for the engine. The
equivalence check (equiv) was not run. It compares with the start's synthesis netlist, which lacks the
register, and we expect it to list the register as rtl does.

Scan shift
----------

``checks/scan_shift.py`` on the sign-off's netlist traces chain 1 as 1,490 flops and 1,496 inversions (the
release's 1,489 and 1,495), writes them into a chain list with each flop's load and unload polarity (the spare
at place 948, load 0 and unload 0, between two flops of polarity 1), and shifts every chain clean:
``scan_in[1] -> scan_out[1]: 200 bits shifted through 1490 flops, 0 wrong, 0 unknown``. Judged by edited
chain lists (``--expect``), the same netlist fails:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Chain list for chain 1
     - Result
   * - 1,490 flops, 1,495 inversions (wrong polarity)
     - ``scan_in[1]: 200 wrong and 0 unknown of 200 bits``, FAIL
   * - 1,489 flops, 1,496 inversions (wrong length)
     - ``scan_in[1]: 106 wrong and 1 unknown of 201 bits``, FAIL
   * - The release's list, 1,489 and 1,495
     - ``scan_in[1]: 94 wrong and 1 unknown of 201 bits``, FAIL

``make check-scan`` on the ECO's slice and the engine passes. The eight engine chains that run through the
slices' chain 1 (``scan_in[1]``, ``[5]`` and so on to ``[29]``) grow from 1,489 to 1,490 flops, and all 41
shift clean.

The engine around the new slice
-------------------------------

The ECO's views (written on its sign-off's extraction, one session a corner) keep the release's LEF byte for
byte and move some Liberty table values by 0.01 ps. ``make slice-metal-eco-engine`` linked release 3.1's
routed engine with these views and merged its GDS anew. On that folder:

.. list-table::
   :header-rows: 1
   :widths: 38 31 31

   * - Check
     - Around the ECO's slice
     - Release 3.1 (runs/027)
   * - ``signoff run signoff/kvg_top.toml --only timing`` (9 min 33 s)
     - PASS, 8 passed: setup +39.7 ps (SS), hold +6.7 ps (FF)
     - +39.7 ps, +6.7 ps
   * - ``make check-flat``
     - PASS: setup +40.0 ps (SS), hold +5.8 ps (FF)
     - +40.0 ps, +5.8 ps
   * - ``make check-view`` (engine views rewritten on that timing run)
     - PASS, every port within 3.6 ps (SS) and 2.2 ps (FF)
     - 3.6 ps, 2.2 ps

Flat timing now counts 812 clock pins of unused spares on their tie nets, eight fewer than the release's 820,
one spare flop in each slice.

Not run
-------

The ECO's whole sign-off did not run: the source checks, equiv, crossings, power, ir and the faults were left
out, so the ECO's layout is not signed off. The engine's sign-off ran only its timing group, and the engine's
GDS around the new slice went through no drc or lvs. ``make check-clock``, ``check-spares``, ``check-power``
and the other own checks did not run on the ECO. No simulation checks the new register's function (capture of
the NOR of the two bits), and drc judged 36 of 168 windows, which need not include the rewired area. The
released layouts keep no spare in use.
