028: the metal-only ECO stage and its qualification on release 3.1's engine
===========================================================================

Release 3.1 changes the routed engine by metal alone: ``make top-metal-eco`` applies a change list from
``eco/`` to a read-only copy of the routed engine, rewires cells that the layout already holds (spares,
revision cells, scan links) and routes again only the nets that the list touches. It replaces release 1.1's
functional ECO stage (``make top-eco``), which patched synthesized cones into the layout and was last run
for release 1.1's layouts at 00f65ab.

Start
-----

No engine with spares was routed when the stage was written, so it was tried on a copy of release 3.0's
routed engine (the build of runs/024). A throwaway script, which is not part of the project, took fill out
of a few gaps near the long spine net ``_14351_`` and put in one tie-low cell, a BUFx4, a SDFHx1 and a NAND2,
with every spare input on the tie, and two revision pairs (``revision_hi_K``, ``revision_lo_K``) whose nets
feed the NAND2. It then routed them and filled the rest of the gaps: 0 DRC errors and 0 antenna violations.
``_14351_`` runs from its driver (``_26421_``, AND2x4) 64 um east to all five of its loads, the farthest of
the spine's nets with four loads or more (``make top-long-nets``).

Runs
----

Two change lists were run. The first moved both revision bits, put the BUFx4 on ``_14351_`` for its five
loads, took the spare flop's clock off its tie to the leaf net of its nearest chain flop, and stitched it
into scan chain 33 after that flop (its 409th). The second is the shape of the qualification list: the two
revision bits and the buffer alone.

.. code-block:: text

    metal_eco: 9 nets routed again
    metal_eco: 988433 cells, none added, removed, moved or resized
    frozen_toml: cells 988433 at the start, 0 added, 0 removed, 0 moved or resized
    frozen_toml: nets 47320, 9 with other pins or wires, 0 of them not touched by the change list
    frozen_toml: layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

.. list-table:: Stage results (both lists on the same start)
   :header-rows: 1

   * - Change list
     - Nets routed again
     - Other nets changed
     - Cells added, moved, removed
     - Router's violations by pass
     - check_drc
     - Antennas
   * - revision, buffer, scan stitch
     - 9
     - 0
     - 0
     - 4, 4, 3, 0, 0
     - 0
     - 0
   * - revision, buffer
     - 5
     - 0
     - 0
     - 0, 0
     - 0
     - 0

The nets are the two revision nets, the buffered net and the spare's output net, the spare group's tie net,
and in the first run the clock leaf net, the scan link that the spare now takes and the scan enable's net.
Routing took 2 s in each run. Every other net of the 47,319 has the same wires in the final DEF as in the
start, and the start's cells are all where they were. The layers changed are M2 to M6 and their vias, and M1
where a via lands on a cell pin. The final reports equal release 3.0's: setup +38.2 ps at SS and hold +6.7
ps at FF. The spare buffer takes 24 to 27 ps on its five paths (``_35030_/A`` from +727.9 to +701.2 ps at SS),
which still have over 680 ps.

Make then wrote the GDS and the ``[frozen]`` section. A section that differs from the committed
``signoff/kvg_top_metal_eco.frozen.toml`` stops make, as the first list's section did (its clock pin takes
``clock_tree`` out of the kept items). The stage's own checks were each seen to fail once: a list that leaves
an input open (``1 cell inputs left open``), a revision bit set to the value it has (``revision bit 0 is 1
already``), a final DEF with one cell moved (``cells differ from the start``) and a list of touched nets with
one left out (``the router changed nets that the change list did not touch``).

Trial on a 3.1 engine
---------------------

A first routed 3.1 engine with spares (50 groups of 19 cells, revision pairs ``revision_hi_K`` and
``revision_lo_K``) took the qualification list ``eco/revision_02_spine_buffer.txt`` as a trial. The first
try stopped at ``ODB-0370``: the spares and revision cells are dont_touch there, and the stage now lifts
that for each connection. Then:

.. code-block:: text

    metal_eco: 5 nets routed again
    metal_eco: 177883 cells, none added, removed, moved or resized
    frozen_toml: nets 47534, 5 with other pins or wires, 0 of them not touched by the change list
    frozen_toml: layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

The router reported no violation in either pass, check_drc and check_antennas found none, and the final
report equals the start's (setup +39.1 ps at SS, hold +8.6 ps at FF). That engine was then rebuilt, and its
``_18862_`` kept one load, so ``make top-long-nets`` chose again on the rebuilt one: ``net8508``, whose ten
loads all lie about 53 um from their driver, with the spare BUFx4 of group r5c18 13.7 um from them. The
stage alone (no final database or GDS) ran that list on a copy: 5 nets routed again, 178,016 cells
unchanged, no router, DRC or antenna violation. Its wires reached M7 this time, so the generated section
named V6 and M7 as well and differed from the committed one. The qualification below chose its net again on
release 3.1's engine.

Qualification on release 3.1's engine
--------------------------------------

The qualification ran on the engine of the trial build of commit 441d010 (``build/kvg_top``), whose final
DEF is byte for byte that of the clean run of runs/027. ``make top-long-nets`` listed 31 spine nets with two
or more loads over 50 um from their driver, and the change list took the farthest, ``net8577``, whose driver
``rebuffer8577`` stands 99.6 um from both of its loads, with the spare BUFx4 of group r4c7 7.4 um from them.
With the two revision bits, ``make top-metal-eco METAL_ECO_START_DIR=build/kvg_top`` took 1 min 9 s:

.. code-block:: text

    metal_eco: 5 nets routed again
    metal_eco: 178229 cells, none added, removed, moved or resized
    frozen_toml: nets 47603, 5 with other pins or wires, 0 of them not touched by the change list
    frozen_toml: rewired on M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, held V0 V7 M8 V8 M9 V9

The flow's final report equals the start's (setup +41.3 ps at SS at ``part_ready``, hold +6.9 ps at FF), so
the buffer sits on no path near the worst. The sign-off judged the result with ``signoff run
signoff/kvg_top_metal_eco.toml --only frozen,rtl,routing,antenna,lvs,drc,timing -j 4`` (48 min, most of it
drc), with the design file list of the RTL patched to revision 0x02 (``eco/revision_02.patch``):

.. list-table:: Qualification run
   :header-rows: 1
   :widths: 18 14 68

   * - Check
     - Result
     - Lines of the report
   * - frozen
     - FAIL, then PASS
     - The first section listed the 13 layers that the ECO rewired as ``layers``, which the check holds
       unchanged: ``fail layer/M1: 5 changes: _11962_ (VIA12 new at 277.155 119.421) ...``. The generator
       now lists the layers that the ECO's wires do not reach (V0, V7, M8, V8, M9, V9) and names the rewired
       ones in the reason. A second run of ``--only frozen`` on the same layout: 12 of 12 items passed,
       base layers, placement, ports, pins, outline and clock tree kept.
   * - rtl
     - PASS
     - 6 of 6 items against the RTL at revision 0x02, compared with ``scan_en`` at 0. Seen to fail: the
       same layout against the unpatched RTL (``signoff/kvg_top.toml --only rtl``) fails on exactly the two
       moved bits, ``u_reg_file.ring_rdata[0]`` and ``u_reg_file.ring_rdata[1]``.
   * - routing, lvs, drc
     - PASS
     - 6 of 6, 7 of 7 and 3 of 3 items.
   * - antenna
     - N/A
     - The kit has no antenna rules.
   * - timing
     - PASS
     - slack 36 of 36, clocks 16 of 16, electrical 13 of 13, corners, parasitics, sdc, constrained and
       exceptions: setup +39.7 ps at SS and hold +6.7 ps at FF, as in the base's sign-off.

``make check-spares`` on the same sign-off's layout, with the used spare named
(``CHECK_SPARES_USED_kvg_top=spare_r4c7_buf4``) and the patched register file as the RTL
(``CHECK_SPARES_RTL``), passes: ``kvg_top spares used by the fix: spare_r4c7_buf4``, 49 of 50 groups full,
``revision: 0x02 drawn in eight pairs, 0x02 in build/kvg_top_metal_eco/rtl/reg_file.sv``. The groups left
whole reach every register within 37.5 um, against 27.8 um before the fix. Without the two settings the check
fails on the loaded buffer, on 40 registers beyond 30 um and on both revision bits. The released layout
keeps revision 0x01; the ECO's layout is a qualification, not a release.

Not run
-------

The scan stitch ran only on the test copy of release 3.0, not on release 3.1's engine, and the scan shift
simulation did not run on a stitched chain. No LVS deck compares devices, since the kit has none, so the
sign-off's lvs compares connectivity only. The slice has no ECO target: a slice fix would run the same stage
with the slice's corner setup, then new slice views and the engine's sign-off.
