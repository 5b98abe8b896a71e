034: the metal-only ECO on release 4.0's slice
==============================================

Release 4.0's slice has a smaller outline (plan, section Area recovery), so its cells, clock leaves and scan
chains sit elsewhere than in release 3.1's. We ran the qualification of runs/030 once more on a copy of
release 4.0's routed slice with a change list written for it, and then timed the engine again around the new
views. All runs after the fixes used the scripts of commit 5b121a6, with ``THREADS=4``.

The change
----------

``eco/slice_spare_flop_40.txt`` makes the same observation register as the 3.1 list. The QN nets of
``u_fetch.half_state[0][1]`` and ``[1][1]`` (``_05810_`` and ``_05812_``, the same names as in release 3.1)
feed the spare NOR2 of group r5c4, whose new output ``spare_r5c4_nor2_y`` is the D of ``spare_r5c4_flop0``.
Group r5c4 is still the nearest group, its NOR2 6.8 and 8.1 um from the two registers. All four
``half_state`` bits are on ``clknet_leaf_60__06563_``, whose driver stands 6.1 um from the spare flop, so the
flop is clocked from that leaf. On release 4.0's chain 1, ``half_state[0][1]`` (place 386) feeds
``half_state[1][1]`` directly, without hold cells, and the spare goes between them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 3.1 (runs/030)
     - Release 4.0
   * - Clock leaf of the spare
     - ``clknet_leaf_62__06563_``, driver 4.3 um away
     - ``clknet_leaf_60__06563_``, driver 6.1 um away
   * - Spare's place on chain 1
     - after ``u_writeout.page_active`` (place 948)
     - after ``u_fetch.half_state[0][1]`` (place 387)
   * - Nets routed again
     - 8
     - 7, since the old scan link is ``_05810_`` itself
   * - Layers held by ``[frozen]``
     - V0, V6 and up
     - V0, V5 and up

Stage
-----

.. code-block:: text

    metal_eco: 7 nets routed again
    metal_eco: 71310 cells, none added, removed, moved or resized
    frozen_toml: nets 37550, 7 with other pins or wires, 0 of them not touched by the change list
    frozen_toml: rewired on M1 V1 M2 V2 M3 V3 M4 V4 M5, held V0 V5 M6 V6 M7 V7 M8 V8 M9 V9

The seven nets are the two QN nets, the NOR2's output, the group's tie net, the clock leaf, the scan enable
net of ``half_state[0][1]`` (``net3821``) and the spare's QN net. The router reported 1, 0 and 0 violations
in its three passes, and check_drc and check_antennas found none. Stage and final database took 14 s. The
flow's final report equals the start's but for hold at SS (13.4 ps against 13.3 ps at
``desc_payload_q[31]``): setup +43.3 ps at SS, hold +5.1 ps at FF.

A list on another start
-----------------------

Before writing the new list we ran the 3.1 list on the copy of release 4.0's slice, into a scratch folder. It
ran without an error (8 nets, no cell changed), and with the folder named as in the committed section its
``[frozen]`` section equalled release 3.1's, so ``frozen.ok`` was written. Yet on release 4.0
``clknet_leaf_62__06563_`` drives ``u_fetch.beat_count`` registers, its driver 20.3 um from the spare, and
``page_active`` is followed by ``u_writeout.inflight_row[1]``. The list's names all exist in the new slice
and mean other wires there. The new list also failed on the one committed section, as any list for another
start must (its layers differ), so a 3.1 rebuild and a 4.0 qualification could not both pass.

We fixed both in commit 5b121a6. The section generator writes the SHA-256 of the start's ``final.def`` into
the section's header, and each slice list has its own section,
``signoff/kvg_slice_metal_eco.LIST.frozen.toml``, which make selects by the list's name and passes to the
sign-off as ``-D changes=LIST``. The 3.1 list on release 4.0's slice now fails the make step:

.. code-block:: text

    +# Start: a final.def with SHA-256 3095df2c501c4aeb4760a91fa9da509161cd2dcf9017a23a19fa9ef0358c52f9
    build/wrongbase/kvg_slice_metal_eco/frozen.toml differs from signoff/kvg_slice_metal_eco.slice_spare_flop.frozen.toml

The committed sections were regenerated on their own starts, and each differs from its old version only by
the new line. The 3.1 slice list ran on the clean release 3.1 build (``00419e3c...``, the start of runs/030),
and the engine's list ran there too (``3fd95a99...``, 5 nets routed again and no cell changed, 19 s). Clean
release 4.0's slice has the same ``final.def`` as the copy used here (``3095df2c...``), so the flow rebuilds
it byte for byte.

Sign-off of the slice
---------------------

``make slice-metal-eco`` with ``SIGNOFF_FLAGS="--only frozen,rtl,routing,antenna,lvs,drc,timing"`` and
``SLICE_METAL_ECO_SIGNOFF_DIR`` set to the ECO's own folder ran the sign-off twice, before the sections got
their start line and at 5b121a6, with equal results. The second run, with the views, took 9 min 37 s.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Result
     - Lines of the report
   * - frozen
     - PASS
     - 17 of 17: base layers, placement, ports, pins, outline, clock tree (one change excepted), 10 held
       layers and no unmatched exception; ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
       nets_rerouted=7``
   * - rtl
     - PASS
     - 7 of 7 against the unpatched RTL, with ``scan_en`` at 0 and the scan outputs left out; 447 of 18,916
       compare points rest on random cycles, as in the release
   * - routing, lvs, drc
     - PASS
     - 6 of 6, 7 of 7 and 3 of 3. drc ran on 36 of the die's 168 windows and found 15,689 unjudged markers
       in stock-block rules, the release's count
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
     - Release 4.0
     - ECO
   * - Setup slack (SS)
     - +51.6 ps
     - +51.6 ps
   * - Hold slack (FF)
     - +6.37 ps
     - +6.39 ps
   * - Timed endpoints
     - 25,798
     - 25,802

On the flow's extraction (an STA session on the ECO's ``final.spef`` and the release's), the new paths have
room to spare. The cost falls on the QN nets' other paths and on the leaf, which has one sink more.

.. list-table:: New and loaded paths, flow extraction
   :header-rows: 1
   :widths: 46 27 27

   * - Path
     - Release 4.0
     - ECO
   * - NOR2 to the spare's D: setup (SS), hold (FF)
     - none
     - +934.2 ps, +32.1 ps
   * - ``half_state[0][1]`` to the spare's SI: hold (FF)
     - none
     - +22.8 ps
   * - Spare to ``half_state[1][1]/SI``, no hold cell: hold (FF)
     - +16.7 ps (from ``half_state[0][1]``)
     - +15.7 ps
   * - Worst setup through ``_05810_`` or ``_05812_`` (SS)
     - +287.3 ps
     - +271.0 ps
   * - Port ``stat_ready`` (a register on the same leaf): setup (SS)
     - +111.7 ps
     - +110.3 ps

The views keep the release's LEF byte for byte. Their Liberty tables move by at most 1.43 ps (SS), 0.95 ps
(TT) and 0.67 ps (FF), the most at ``stat_ready``'s clock arc, and by 0.14 ps or less at every other pin.

Scan shift
----------

``checks/scan_shift.py`` on the sign-off's netlist traces chain 1 as 1,490 flops and 1,494 inversions (the
release's 1,489 and 1,493), with the spare at place 387, load 1 and unload 1, between two flops of polarity
0, and shifts all four chains clean:
``scan_in[1] -> scan_out[1]: 200 bits shifted through 1490 flops, 0 wrong, 0 unknown``. Judged by edited
chain lists (``--expect``), the same netlist fails:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Chain list for chain 1
     - Result
   * - 1,490 flops, 1,493 inversions (wrong polarity)
     - ``scan_in[1]: 200 wrong and 0 unknown of 200 bits``, FAIL
   * - 1,489 flops, 1,494 inversions (wrong length)
     - ``scan_in[1]: 106 wrong and 1 unknown of 201 bits``, FAIL
   * - The release's list, 1,489 and 1,493
     - ``94 wrong and 1 unknown of 201 bits``, and every one of 1,490 places differs, FAIL
   * - The ECO's list with the spare at load 0 and unload 0
     - PASSED before commit 3aea5a3, now ``the list differs from the netlist at 1 of 1490 places, first
       387``, FAIL
   * - A list line that does not parse
     - ``not a chain list line``, FAIL

The fourth row was a hole in the check. A shift shows only a chain's length and total inversion, so a list
whose per-flop polarities were wrong passed, although those are what a test program loads and unloads.
``--expect`` now holds every flop line to the netlist's trace as well. The ECO's own list still passes, and
the check without ``--expect`` writes the same list as before.

The engine around the new slice
-------------------------------

``make slice-metal-eco-engine`` linked the engine of the clean release 4.0 build with the ECO's views and
merged its GDS anew (37 s). The engine's sign-off then ran its timing group on that folder
(``-D build=build/kvg_slice_metal_eco/engine``), the engine's views were written again on that run's
extraction, and the own checks took the ECO's sign-off run and that timing run as their inputs. The release
figures come from the clean build's ``make signoff`` on the same engine. That build passed its sign-off at
both levels but failed two of its own checks, check-ir and check-spares, which this run does not change.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - Around the ECO's slice
     - Release 4.0
   * - ``signoff run signoff/kvg_top.toml --only timing`` (7 min 34 s)
     - PASS, 8 passed: setup +69.1 ps (SS), hold +7.1 ps (FF), 47,918 endpoints
     - +69.1 ps, +7.1 ps, 47,918
   * - ``make check-flat``, functional and shift mode
     - PASS: setup +51.4 ps (SS), hold +14.8 ps (SS) and +6.5 ps (FF) in both modes
     - +51.4 ps, +14.8 ps, +6.5 ps
   * - ``make check-view``
     - PASS, port gaps within -2.8 to +1.9 ps (SS) and -2.1 to +1.5 ps (FF)
     - the same gaps
   * - ``make check-scan``
     - PASS, 41 chains, of which the 8 through the slices' chain 1 hold 1,490 flops and 1,494 inversions
     - PASS, 1,489 and 1,493

Every figure of the engine equals the release's. The engine's new views keep its LEF byte for byte, and
their Liberty tables move by 0.01 ps at most, at scan ports. The slice's 1.4 ps at ``stat_ready`` does not
reach the engine's worst paths. Flat timing counts 816 clock pins of unused spares on their tie nets, eight
fewer than the release's 824, one spare flop in each slice.

Not run
-------

The ECO's whole sign-off did not run. The source checks, equiv, crossings, power, ir and the faults were
left out, so the ECO's layout is not signed off. The engine's sign-off ran only its timing group, and the
engine's GDS around the new slice went through no drc or lvs. ``make check-clock``, ``check-spares``,
``check-power`` and the other own checks did not run on the ECO. No simulation checks the new register's
capture of the NOR of the two bits, and ``--expect`` compares a list's per-flop polarities with the trace
rather than with simulated flop states. drc judged 36 of 168 windows, and we did not find out whether they
include the rewired area, though the router's own check_drc covered the whole slice. The engine's
metal-only ECO list still names release 3.1's engine, and we did not try it on release 4.0's. Since the
sections now pin their start by content, a rebuild of the same release that differs in any byte (after a
change of router version, say) also fails the section check, and its list must then be checked against the
new start before the section is written again. The lists and sections are a qualification, not a release,
and no released layout uses a spare.
