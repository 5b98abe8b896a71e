041: the metal-only ECOs on release 4.1's layouts
==================================================

Release 4.1 lays both levels out anew. The slice's route stage now repairs hold on extracted wires
(``flow/route_repair.tcl``), and the register file gives revision 0x02. We qualified both levels' metal-only
ECO stages once more, each on a copy of the clean build of 5bf2e8b, with change lists written for the new
layouts. That build's ``make signoff`` ran in 56 min 44 s and gave SIGNOFF AND CHECKS PASS (runs/039:
slice +52.2 ps of setup and +6.3 ps of hold, engine +53.0 ps and +6.4 ps). The slice ran with the scripts of
f3607a7 and the engine with those of aff6951, both with ``THREADS=4``. Nothing was written into the clean
build. Its routed databases, DEFs, netlists, the slice's views and GDS were copied into a build folder of our
own.

The engine's list
-----------------

``make top-long-nets`` on the new engine gave a longer farthest net than release 4.0's:

.. code-block:: text

    long_nets: 27 spine nets with two or more loads over 50.0 um away, 52 free spare buffers
    net  loads  far loads  far um  driver  nearest free spare buffer  spare um  far loads
    net5  2  2  102.0  rebuffer5  spare_r5c4_buf4  14.5  _35588_/C _26842_/A2
    net4935  2  2  73.4  rebuffer4935  spare_r5c12_buf4  19.8  _31936_/A3 _31936_/A2

``net5`` is driven by the buffer of input port ``fab_rsp_valid`` at the west edge, and runs to two cells of
``u_rsp_router``. ``eco/revision_03_spine_buffer.txt`` puts ``spare_r5c4_buf4`` on it for both loads and
moves revision bit 0 to its tie-high cell. That gives revision 0x03, which ``eco/revision_03.patch`` writes
into a copy of ``rtl/reg_file.sv``. Bit 1 is already on its tie-high cell in release 4.1, so the list has one
``revision`` line where release 4.0's had two.

Release 4.0's list and patch stay in ``eco/`` for runs/035. The patch expects revision 0x01, so it applies
only to release 4.0's RTL. The engine's ``[frozen]`` section was a single file, and the new list's section
would have replaced the 4.0 one. Each engine list now has a section of its own, named by the list, as the
slice's lists already had (commit 1e8e079), and the 4.0 section kept its content under its new name.

The first ``make top-metal-eco METAL_ECO_START_DIR=COPY`` ran the stage and stopped at the missing section.
The section was then committed and the stage run again:

.. code-block:: text

    metal_eco: 4 nets routed again
    metal_eco: 146554 cells, none added, removed, moved or resized
    frozen_toml: nets 44661, 4 with other pins or wires, 0 of them not touched by the change list
    frozen_toml: rewired on M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, held V0 V7 M8 V8 M9 V9

The four nets are ``_11962_`` (bit 0), ``net5``, the spare's new output ``spare_r5c4_buf4_y`` and the group's
tie net. The router found no violation in its first pass. Stage, final database and GDS took 60 s, and the
flow's final report equals the start's: setup +40.4 ps at SS at ``part_ready``, hold +6.4 ps at FF.

Sign-off of the engine's ECO
----------------------------

``signoff run signoff/kvg_top_metal_eco.toml -D build=BUILD --only frozen,rtl,routing,antenna,lvs,drc,timing
-j 4 --out RUN`` took 39 min 57 s, of which drc took 2,390 s.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Lines of the report
   * - frozen
     - PASS
     - 12 of 12: base layers, placement, ports, pins, outline, clock tree and the six held layers
   * - rtl
     - PASS
     - 6 of 6 against the RTL patched to 0x03, with ``scan_en`` at 0 and the scan outputs left out
   * - routing, lvs, drc
     - PASS
     - 6 of 6, 7 of 7 and 3 of 3. drc ran on 308 of the die's 1,540 windows and left 323,408 markers in
       14 stock-block rules unjudged, 4 more than the release's 323,404.
   * - antenna
     - N/A
     - The kit has no antenna rules.
   * - timing
     - PASS
     - slack 36 of 36, clocks 16 of 16, electrical 13 of 13, corners, parasitics, sdc, constrained and
       exceptions

Every timing figure of the report equals the release's. Setup is +53.0 ps (SS) and hold is +6.4 ps (FF),
over 47,918 endpoints. The buffer costs the port's own paths, which are far from the worst ones. On the
flow's extraction (an STA session of our own on the ECO's ``final.spef`` and the release's), the paths from
``fab_rsp_valid`` behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path from ``fab_rsp_valid``
     - Release 4.1
     - ECO
   * - To ``u_rsp_router.u_root_gate``'s enable through ``_26842_/A2``, setup (SS)
     - +168.9 ps
     - +129.2 ps
   * - To ``u_rsp_router.root_valid`` through ``_35588_/C``, setup (SS)
     - +254.3 ps
     - +213.0 ps
   * - Hold (FF)
     - +31.6 ps
     - +54.1 ps

The revision bits
-----------------

``make check-revision`` read the ECO's sign-off DEF (``CHECK_TOP_DIR=RUN``) with the start's synthesized
netlist (``CHECK_TOP_SYNTH``):

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Register file (``CHECK_REVISION_RTL``)
     - Result
   * - The ECO's patched copy, 0x03
     - PASS: ``0x03 drawn, 0x03 in .../rtl/reg_file.sv, 8 load pins in synthesis``, bit 0 on
       ``revision_hi_0`` with its one load ``_30372_/A``
   * - The checkout's ``rtl/reg_file.sv``, 0x02
     - FAIL, as it must: ``revision bit 0 is driven by revision_hi_0, the RTL gives 0``

Release 4.1's synthesis loads each bit on one pin, 8 pins in all, where release 4.0 had 9.

The slice's list
----------------

Before writing ``eco/slice_spare_flop_41.txt`` we traced release 4.1's slice netlist again. The half_state
registers, their QN nets, their clock leaf and their place on chain 1 are all release 4.0's. Only the
distances moved.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 4.0 (runs/034)
     - Release 4.1
   * - QN nets of ``half_state[0][1]`` and ``[1][1]``
     - ``_05810_``, ``_05812_``
     - the same
   * - Spare NOR2 of group r5c4, to the two registers
     - 6.8 and 8.1 um
     - 7.3 and 8.6 um
   * - Clock leaf of all four ``half_state`` bits
     - ``clknet_leaf_60__06563_``, driver 6.1 um from the spare flop
     - the same, driver 5.8 um away
   * - Chain 1 around the spare
     - ``half_state[0][1]`` (place 386) straight to ``half_state[1][1]``
     - the same, 1,489 flops and 1,493 inversions
   * - Scan enable of ``half_state[0][1]``
     - ``net3821``
     - the same

The new list is therefore release 4.0's list with new distances in its comments. Release 4.0's list ran on
a copy of the new slice as well, in a scratch build folder, and routed the same 7 nets. It failed the
section check on the start's SHA-256 (``13daa149...`` against ``3095df2c...``) and on the held layers, since
the new wires reach M6, as any list must fail on a start other than its own.

The first run of ``make slice-metal-eco`` with the new list stopped after the GDS with ``No rule to make
target 'signoff/kvg_slice_metal_eco.slice_spare_flop_41.frozen.toml'``, since the section was a
prerequisite of the section check. So a new list could not write its first section. Both levels now run the
check against a committed section only where it exists, and make otherwise writes the section and stops
with ``no committed section ...: check the list against its start, then commit ...`` (fb49445). The
engine's first run above stopped on that line.

.. code-block:: text

    metal_eco: 7 nets routed again
    metal_eco: 71222 cells, none added, removed, moved or resized
    frozen_toml: nets 37407, 7 with other pins or wires, 0 of them not touched by the change list
    frozen_toml: rewired on M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6, held V0 V6 M7 V7 M8 V8 M9 V9

The seven nets are those of runs/034. The router reported 1, 1, 1 and 0 violations in four passes, and
check_drc and check_antennas found none. The flow's final report equals the start's (setup +44.0 ps at SS,
hold +5.0 ps at FF).

Sign-off of the slice's ECO
---------------------------

``make slice-metal-eco`` with ``SIGNOFF_FLAGS="--only frozen,rtl,routing,antenna,lvs,drc,timing"`` took
9 min 38 s with the views, into the ECO's own run folder.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Lines of the report
   * - frozen
     - PASS
     - 15 of 15, the clock tree with one change excepted (``spare_r5c4_flop0``); ``cells_added=0
       cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7``
   * - rtl
     - PASS
     - 7 of 7 against the unpatched RTL; 447 of 18,916 compare points rest on random cycles, as before
   * - routing, lvs, drc
     - PASS
     - 6 of 6, 7 of 7 and 3 of 3. drc ran on 36 of 168 windows, with 15,897 unjudged stock-block markers,
       the release's count.
   * - antenna
     - N/A
     - The kit has no antenna rules.
   * - timing
     - PASS
     - slack 36 of 36, clocks 10 of 10, electrical 13 of 13, corners, parasitics, sdc, constrained and
       exceptions

.. list-table:: Slice figures, sign-off extraction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.1
     - ECO
   * - Setup slack (SS)
     - +52.2 ps
     - +52.2 ps
   * - Hold slack (FF)
     - +6.29 ps
     - +6.31 ps
   * - Timed endpoints
     - 25,798
     - 25,802

The new paths have room on the flow's extraction (an STA session of our own, whose worst paths equal the
flow's final report). As in runs/034, the cost falls on the other paths of the two QN nets.

.. list-table:: New and loaded paths, flow extraction
   :header-rows: 1
   :widths: 46 27 27

   * - Path
     - Release 4.1
     - ECO
   * - NOR2 to the spare's D: setup (SS), hold (FF)
     - none
     - +935.6 ps, +31.4 ps
   * - ``half_state[0][1]`` to the spare's SI: hold (FF)
     - none
     - +22.1 ps
   * - Spare to ``half_state[1][1]/SI``, no hold cell: hold (FF)
     - +16.8 ps (from ``half_state[0][1]``)
     - +15.9 ps
   * - Worst setup through ``_05810_`` or ``_05812_`` (SS)
     - +296.7 ps
     - +275.5 ps
   * - Port ``stat_ready`` (a register on the same leaf): setup (SS)
     - +108.6 ps
     - +107.4 ps

The views keep the release's LEF byte for byte. Their Liberty tables move by at most 1.17 ps (SS), 0.77 ps
(TT) and 0.55 ps (FF), at ``stat_ready``'s clock arc.

Scan shift
----------

``checks/scan_shift.py`` on the ECO's sign-off netlist traces chain 1 as 1,490 flops and 1,494 inversions
(the release's 1,489 and 1,493), with the spare at place 387 with load 1 and unload 1, between two flops of
polarity 0. All four chains shift clean, for example ``scan_in[1] -> scan_out[1]: 200 bits shifted through
1490 flops, 0 wrong, 0 unknown``. Judged by edited chain lists (``--expect``), the same netlist fails:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Chain list for chain 1
     - Result
   * - The ECO's own list
     - PASS
   * - 1,490 flops, 1,493 inversions (wrong polarity)
     - ``scan_in[1]: 200 wrong and 0 unknown of 200 bits``, FAIL
   * - 1,489 flops, 1,494 inversions (wrong length)
     - ``scan_in[1]: 106 wrong and 1 unknown of 201 bits``, FAIL
   * - The ECO's list with the spare at load 0 and unload 0
     - ``the list differs from the netlist at 1 of 1490 places, first 387``, FAIL
   * - The release's list, 1,489 and 1,493
     - ``94 wrong and 1 unknown of 201 bits``, and all 1,490 places differ, FAIL
   * - A list line that does not parse
     - ``not a chain list line``, FAIL

The engine around the new slice
-------------------------------

``make slice-metal-eco-engine`` linked our copy of release 4.1's engine with the ECO's views and merged its
GDS anew (46 s). The commands of eco/README.rst, section A fix inside the slice, then ran on it. The release
figures come from the clean build's own ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - Around the ECO's slice
     - Release 4.1
   * - ``signoff run signoff/kvg_top.toml --only timing -j 4`` (7 min 35 s)
     - PASS, 8 passed: setup +53.0 ps (SS), hold +6.4 ps (FF), 47,918 endpoints
     - +53.0 ps, +6.4 ps, 47,918
   * - ``make check-flat``, functional and shift mode
     - PASS: setup +23.6 ps (SS) and +191.7 ps (FF) at ``part_ready``, hold +14.8 ps (SS) and +6.4 ps (FF)
     - the same
   * - ``make check-view``
     - PASS, port gaps within -2.9 to +1.9 ps (SS) and -1.9 to +1.4 ps (FF)
     - the same gaps
   * - ``make check-scan``
     - PASS, 41 chains, of which the 8 through the slices' chain 1 hold 1,490 flops and 1,494 inversions
     - PASS, 1,489 and 1,493

Every figure of the report equals the release's, for every corner and mode. The engine's new views keep
its LEF byte for byte, and their Liberty tables move by 0.01 ps at most. The view check's clock latency at
SS moves by 0.1 ps (500.7 against 500.6 ps at its view). Flat timing counts 816 clock pins of unused spares
on their tie nets, eight fewer than the release's 824, one spare flop in each slice.

Not run
-------

Neither ECO's whole sign-off ran. The source checks, equiv, structure, crossings, power, ir and the faults
were left out at both levels, so neither layout is signed off. The engine's sign-off around the new slice
ran only its timing group, and that engine's GDS went through no drc or lvs. Of the own checks, only
check-revision (on the engine's ECO) and check-flat, check-view and check-scan (around the slice's ECO) ran.
check-clock, check-spares, check-power and the others did not. No simulation checks the new register's
capture of the NOR of the two bits, nor the ID register's read of 0x03 at the ports. drc judged 308 of
1,540 windows on the engine and 36 of 168 on the slice, and we did not find out whether they include the
rewired areas. The router's own check_drc covered each whole level. The engine ECO's drc left four more
markers in stock-block rules than the release, which the deck does not judge, and we did not look at them.
The path figures from our STA sessions are from the flow's extraction, not the sign-off's. The lists,
patch and sections are a qualification, not a release, and release 4.1 keeps revision 0x02 and no spare in
use.
