Runs
====

One row a run that decided something, failed ones too. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 40 ps of setup uncertainty, in ns. Until the clock tree is built, slack is taken with ideal
clocks and the SRAMs' typical-only views, so every figure below is an estimate. Runs 001 to 022 time a
1.25 ns period, and runs 023 on the 900 MHz grade's 1.111 ns. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `001 <001-slice-first-synthesis.rst>`_
     - 5be9b9d
     - kvg_slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,896 (25,815 cells)
   * - `002 <002-slice-placement.rst>`_
     - 6085b6d
     - kvg_slice
     - detailed placement
     - +0.034
     - 0
     - +0.005
     - not run
     - not run
     - 11,101 (27,285 cells)
   * - `003 <003-top-placement.rst>`_
     - 6085b6d
     - kvg_top
     - detailed placement
     - +0.230
     - 0
     - +0.011
     - 0 (estimate)
     - not run
     - 186,800 die (23,747 cells)
   * - `004 <004-slice-signoff.rst>`_
     - 3110fcb
     - kvg_slice
     - whole sign-off
     - +0.055
     - 0
     - +0.006 (FF)
     - 0
     - 0
     - 15,052 core (132.73 x 113.40)
   * - `005 <005-slice-signoff-pass.rst>`_
     - fa19cce
     - kvg_slice
     - SIGNOFF PASS
     - +0.055
     - 0
     - +0.006 (FF)
     - 0
     - 0
     - 15,052 core (27,450 cells)
   * - `006 <006-top-signoff.rst>`_
     - f0b7b22
     - kvg_top
     - SIGNOFF OPEN (ir)
     - +0.124
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 163,821 die (243,329 cells, both levels)
   * - `007 <007-own-checks.rst>`_
     - f0b7b22
     - both, flat
     - own checks
     - +0.055
     - 0
     - -0.0045 (FF)
     - n/a
     - n/a
     - n/a
   * - `008 <008-slice-clock-model.rst>`_
     - bbd582f
     - both, flat
     - clock report
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `009 <009-top-grid.rst>`_
     - d45ffb5
     - kvg_top
     - ir check only, grid rebuilt on the engine of 006
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - drop 1.64% (VDD), 1.53% (VSS)
   * - `010 <010-clean-signoff.rst>`_
     - 63e4fc1
     - kvg_slice
     - whole sign-off from a clean checkout
     - +0.055
     - 0
     - +0.006 (FF)
     - 0
     - 0
     - 15,319 die (34,795 cells)
   * - `010 <010-clean-signoff.rst>`_
     - 63e4fc1
     - kvg_top
     - whole sign-off from a clean checkout
     - +0.128
     - 0
     - +0.008 (FF)
     - 0
     - 0
     - 163,821 die (47,775 cells)
   * - `011 <011-release.rst>`_
     - 6a83c14
     - both
     - release sign-off on the build of 010
     - +0.055 / +0.128
     - 0
     - +0.006 / +0.008 (FF)
     - 0
     - 0
     - as 010
   * - `012 <012-engine-view.rst>`_
     - 63e4fc1 (build of 010)
     - kvg_top, view and flat
     - engine view against flat timing; fails on release 1.0, passes on 1.1 (014)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `013 <013-eco.rst>`_
     - 00f65ab
     - kvg_top
     - functional ECO on release 1.0's routed engine
     - +0.071 (flow)
     - 0
     - +0.010 (flow, FF)
     - n/a
     - not run (see 014)
     - 625 cells added, 419 removed
   * - `014 <014-clean-signoff.rst>`_
     - 00f65ab
     - kvg_slice
     - whole sign-off from a clean checkout
     - +0.055
     - 0
     - +0.006 (FF)
     - 0
     - 0
     - 15,319 die (34,795 cells)
   * - `014 <014-clean-signoff.rst>`_
     - 00f65ab
     - kvg_top
     - whole sign-off from a clean checkout, release 1.1 ECO
     - +0.097
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 163,821 die (47,981 cells)
   * - `015 <015-release.rst>`_
     - 4705aca
     - both
     - release 1.1 sign-off on the build of 014
     - +0.055 / +0.097
     - 0
     - +0.006 / +0.009 (FF)
     - 0
     - 0
     - as 014
   * - `016 <016-write-path-placement.rst>`_
     - ec30b06
     - kvg_top
     - release 2.0 placement against release 1.1's
     - +0.167
     - 0
     - n/a
     - not run
     - not run
     - 128,043 (31,717 cells)
   * - `017 <017-flow-trial.rst>`_
     - a91eb02
     - kvg_slice
     - whole sign-off, RTL of release 1.1 in the flow of release 2.0
     - +0.055
     - 0
     - +0.006 (FF)
     - 0
     - 0
     - 15,319 die (34,795 cells)
   * - `017 <017-flow-trial.rst>`_
     - a91eb02
     - kvg_top
     - routed from its own RTL; sign-off's slack, electrical and crossings only
     - +0.123
     - 0
     - +0.008 (FF)
     - 0 (global route)
     - not run
     - 163,821 die
   * - `018 <018-clean-signoff.rst>`_
     - b26dd9f
     - both
     - release 2.0 from a clean checkout, whole sign-off of both levels and every own check
     - +0.065 / +0.149
     - 0
     - +0.006 / +0.008 (FF)
     - 0
     - 0
     - 15,319 / 163,821 die (33,995 / 41,270 cells)
   * - `019 <019-release.rst>`_
     - d27b10e
     - both
     - release 2.0 sign-off on the build of 018: slice PASS, engine FAIL on two faults
     - +0.065 / +0.149
     - 0
     - +0.006 / +0.008 (FF)
     - 0
     - 0
     - as 018
   * - `020 <020-port-buffers.rst>`_
     - a13b1c6
     - kvg_top
     - port buffers on their ports; timing group of sign-off, check-view and check-flat PASS
     - +0.137
     - 0
     - +0.007 (FF)
     - 0
     - not run
     - as 018
   * - `021 <021-clean-signoff.rst>`_
     - a13b1c6
     - both
     - release 2.0 from a clean checkout: SIGNOFF PASS both, every own check PASS
     - +0.065 / +0.137
     - 0
     - +0.006 / +0.007 (FF)
     - 0
     - 0
     - 15,319 / 163,821 die (33,995 / 41,115 cells)
   * - `022 <022-release.rst>`_
     - b000dcc
     - both
     - release 2.0 sign-off on the build of 021: SIGNOFF PASS both, faults 10 of 10 at the engine
     - +0.065 / +0.137
     - 0
     - +0.006 / +0.007 (FF)
     - 0
     - 0
     - as 021
   * - `023 <023-speed-grade-first-layouts.rst>`_
     - a1afbeb
     - both
     - 900 MHz grade trials: release 2.0 timed at 1.111 ns, the slice with SLVT, the flag and grid fixes, the
       engine's timing group and six own checks PASS
     - +0.058 / +0.040
     - 0
     - +0.009 / +0.007 (FF)
     - 0
     - not run at the top
     - 15,319 / 163,821 die (33,738 / 44,028 cells)
   * - `024 <024-clean-signoff.rst>`_
     - d661fae
     - both
     - release 3.0 at 1.111 ns from a clean checkout: SIGNOFF PASS both, every own check PASS
     - +0.058 / +0.040
     - 0
     - +0.009 / +0.007 (FF)
     - 0
     - 0
     - 15,319 / 163,821 die (33,738 / 44,028 cells)
   * - `025 <025-release.rst>`_
     - 58a8cf3
     - both
     - release 3.0 sign-off on the build of 024: slice PASS (at b476278), engine FAIL on two fault entries,
       then PASS with faults 11 of 11; both levels' timing at 1.25 ns on the same layouts
     - +0.058 / +0.040
     - 0
     - +0.009 / +0.007 (FF)
     - 0
     - 0
     - as 024
   * - `026 <026-port-cells.rst>`_
     - 9278a13
     - kvg_top
     - routing and final database on run 024's clock tree, port nets held through hold repair: farthest input's
       first cell 9.06 to 4.52 um; no sign-off
     - +0.038 (flow, SS)
     - 0
     - +0.007 (flow, FF)
     - 0
     - 0
     - as 024
   * - `027 <027-clean-signoff.rst>`_
     - 6997eb5
     - both
     - release 3.1 from a clean checkout: spares, revision pairs and decap fill; SIGNOFF PASS at both levels
       and every own check, check-spares included; spare placement trials in the slice
     - +0.045 / +0.040
     - 0
     - +0.006 / +0.007 (FF)
     - 0
     - 0
     - as 024
   * - `028 <028-metal-eco.rst>`_
     - 8e43717
     - kvg_top
     - metal-only ECO stage on test copies of release 3.0's engine, and its qualification on release 3.1's:
       revision 0x02 and a spare buffer by metal, 5 nets routed again, no cell changed; rtl (0x02), routing,
       lvs, drc and timing pass, frozen passes after its section was fixed
     - +0.040
     - 0
     - +0.007 (FF)
     - n/a
     - 0
     - as 024
   * - `029 <029-release.rst>`_
     - a858a82
     - both
     - release 3.1 sign-off: slice PASS at a17ba5f; engine stopped on a full disk, then FAIL on one fault
       entry that named a release 3.0 clock buffer; both levels again at a858a82: SIGNOFF PASS, slice 30 and engine 31
       passed, faults 12 of 12
     - +0.045 / +0.040
     - 0
     - +0.006 / +0.007 (FF)
     - 0
     - 0
     - as 024
   * - `030 <030-slice-metal-eco.rst>`_
     - 013e529
     - kvg_slice
     - metal-only ECO on a copy of release 3.1's slice: a spare flop on scan chain 1 with a spare NOR2 at D,
       8 nets routed again, no cell changed; frozen, rtl, routing, lvs, drc and timing pass; chain 1 shifts
       at 1,490 flops; the engine's timing group, flat timing and view check pass around the new views
     - +0.045 / +0.040
     - 0
     - +0.006 / +0.007 (FF)
     - n/a
     - 0
     - as 024
   * - `031 <031-area-trials.rst>`_
     - 30727d9
     - both
     - release 4.0's outline trials from release 3.1's netlists, each to the flow's final reports: T1 (channels
       and bays of about 1 um), T2 (spine 51.84 um), T3 (stopped in pin placement, 8 um middle channel) and
       T3b (spine 45.36 um, 150,503 um2 die, chosen); the spine's worst window 83.3 to 83.8% of M4 in all
     - +0.043 / +0.076 (T3b, flow)
     - 0
     - +0.005 / +0.010 (FF, T3b, flow)
     - 0
     - 0
     - 150,503 die (T3b)
   * - `032 <032-clean-signoff.rst>`_
     - 8d47e56
     - both
     - release 4.0 from clean checkouts: at 39734ff both sign-offs passed and check-ir and check-spares
       failed (drop 2.167% with the macros at 900 MHz; the spare grid planned from the rows' core); at
       14b7531 all passed; at 8d47e56, the layout: SIGNOFF AND CHECKS PASS, 58 min 5 s
     - +0.052 / +0.031
     - 0
     - +0.006 / +0.007 (FF)
     - 0
     - 0
     - 15,282 / 150,503 die
   * - `033 <033-release.rst>`_
     - e84a002
     - both
     - release 4.0 sign-off at the release commit: SIGNOFF PASS, slice 30 and engine 31 passed, faults 12 of 12,
       lock and record passing; the same layouts at 1.25 ns: slice +0.126, engine +0.170 ns
     - +0.052 / +0.031
     - 0
     - +0.006 / +0.007 (FF)
     - 0
     - 0
     - 15,282 / 150,503 die
   * - `034 <034-slice-metal-eco-40.rst>`_
     - 5b121a6
     - kvg_slice
     - metal-only ECO on a copy of release 4.0's slice: the same spare flop on chain 1 with the new slice's
       clock leaf and chain place, 7 nets routed again, no cell changed; frozen, rtl, routing, lvs, drc and
       timing pass; chain 1 shifts at 1,490 flops; the engine's timing group, flat timing, view check and
       scan shift equal the release's around the new views
     - +0.052 / +0.051
     - 0
     - +0.006 / +0.007 (FF)
     - n/a
     - 0
     - 15,282 die, as release 4.0
   * - `035 <035-metal-eco-40.rst>`_
     - 8d47e56
     - kvg_top
     - the engine's metal-only ECO qualified on release 4.0's engine: on 14b7531's build rtl failed on revision
       bit 1 (one load on a tie of its own, fixed in 8d47e56); on 8d47e56's clean build revision 0x02 and a
       spare buffer on net4935, 5 nets routed again, no cell changed; frozen, rtl, routing, lvs, drc, timing pass
     - +0.033
     - 0
     - +0.007 (FF)
     - n/a
     - 0
     - 150,503 die
   * - `036 <036-revision-check.rst>`_
     - a73595b
     - kvg_top
     - own check of the revision bits' loads against synthesis on release 4.0's engine: passes with release
       4.0's RTL (9 pins of 8 bits) and on the ECO of runs/035 with 0x02; fails on the checkout's 0x02, on
       the planted fault and on a pre-fix engine, naming ``_30383_/A3``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 150,503 die, as release 4.0
   * - `037 <037-extraction-gap.rst>`_
     - c6addfe
     - kvg_slice
     - the flow's extraction and timing session against the sign-off's on release 4.0's slice, endpoint by
       endpoint (``make extraction-gap``): gap on the worst 100 hold at FF -0.2 ps mean, -2.7 ps lowest;
       setup at SS +11.6 ps mean; the extraction holds 8.7% more capacitance; margins 5 ps hold (FF), 5 ps
       setup (SS)
     - +0.043 flow / +0.052 sign-off
     - 0
     - +0.005 / +0.006 (FF)
     - n/a
     - n/a
     - as 032
   * - `038 <038-route-repair-trials.rst>`_
     - 2187e1a
     - kvg_slice
     - the slice's hold repair on extracted wires: on trial T1's outline the -8.8 ps at FF of runs/031 is
       repaired in one round (427 cells at a 10 ps global-route margin, 511 at 0), and the sign-off's timing group
       passes (+9.5 ps at FF); global-route margins 10, 5 and 0 ps on two outlines, 0 taken
     - +0.053
     - 0
     - +0.010 (FF)
     - n/a
     - 0
     - 15,282 die, as release 4.0
   * - `039 <039-clean-signoff.rst>`_
     - 5bf2e8b
     - both
     - release 4.1 from a clean checkout, ``make signoff``: SIGNOFF PASS at both levels, CHECKS PASS with
       check-revision (0x02, 8 load pins as synthesized), 56 min 44 s; slice +52.2 / +6.3 ps, engine +53.0 /
       +6.4 ps, flat +23.6 / +6.4 ps; the slice's repair on extracted wires found nothing to mend
     - +0.053
     - 0
     - +0.006 (FF)
     - n/a
     - 0
     - 150,503 die, 15,282 slice
   * - `041 <041-metal-eco-41.rst>`_
     - aff6951
     - both
     - both levels' metal-only ECOs on copies of release 4.1's clean build (5bf2e8b): engine revision 0x03
       and a spare buffer on net5, 4 nets routed again; slice spare flop on chain 1, 7 nets; no cell
       changed; frozen, rtl, routing, lvs, drc and timing pass at both; check-revision passes at 0x03 and
       fails at 0x02; the engine around the new slice equals the release
     - +0.052 / +0.053
     - 0
     - +0.006 / +0.006 (FF)
     - n/a
     - 0
     - 15,282 / 150,503 die, as release 4.1
   * - `040 <040-release.rst>`_
     - 370890e
     - both
     - release 4.1's release runs on the build of 039: at f38910b the engine failed one fault entry's expected
       words (engine_lef_pin_moved); at 370890e SIGNOFF PASS kvg_slice (30) and kvg_top (31, faults 13 of 13);
       the same layouts at 1.25 ns (+125.9 and +192.0 ps); the bench on the new ID value and failing on the old
       one; handoff; CI
     - +0.053
     - 0
     - +0.006 (FF)
     - n/a
     - 0
     - 150,503 die, 15,282 slice
   * - `042 <042-pin-map.rst>`_
     - a44bcd1, c7b4518
     - both
     - release 4.1's pins written as pin maps and both levels rebuilt from them (floorplan DEFs equal release
       4.1's; to GDS, netlists and extraction equal, GDS equal but for dates); a changed netlist of each level
       with the pin placer and from the map: 358 of 1,133 engine pins and 847 of 889 slice pins moved by rule,
       none from the map, no timing cost shown; pin to port register by interface; faults of the floorplan's
       rules, the generator and the CI port check
     - +0.075 (engine 0x03, map, flow)
     - 0
     - +0.008 (FF, flow)
     - n/a
     - n/a
     - 150,503 die, 15,282 slice
   * - `043 <043-pin-check.rst>`_
     - df2ca8d
     - both
     - own check of both levels' pins against the pin maps on release 4.1's views: LEF, final DEF and GDS pass
       at both levels (889 and 1,133 pins), and the floorplan DEF in slice-check; fails on a pin one track
       off in the engine's LEF and on a map row without a port; the floorplan stage fails on a map without
       cfg_leader, and make pin-map on desc_credit half a track off, with flow/ unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `044 <044-clean-signoff.rst>`_
     - 621690d
     - both
     - release 4.2 from a clean checkout (57 min 13 s): pins from the maps, SIGNOFF PASS kvg_slice (29) and
       kvg_top (30), CHECKS PASS with check-pins; every DEF, netlist, extraction and view equal to release
       4.1's, the GDS equal but for its dates (make compare-build); revision 0x02 kept
     - +0.052 / +0.053
     - 0
     - +0.006 (FF)
     - n/a
     - 0
     - 150,503 die, 15,282 slice
   * - `045 <045-release.rst>`_
     - 7e974fb
     - both
     - release 4.2's release runs on the build of 044: SIGNOFF PASS kvg_slice (30) and kvg_top (31, faults 13
       of 13); the same layouts at 1.25 ns (+125.9 and +192.0 ps); handoff; CI 10 min 14 s
     - +0.052 / +0.053
     - 0
     - +0.006 (FF)
     - n/a
     - 0
     - 150,503 die, 15,282 slice
   * - `046 <046-order-faults.rst>`_
     - 67a4484, 30ab636
     - both
     - release 4.2's three functional faults: the bench's order cases fail on release 4.2's RTL and pass on
       release 4.3's (also with MERGE_LANES = 1); three forms of the RTL judged by flow runs (the first grew
       the slice to the next outline; the third kept it and read 84.9% of M4 in the spine); each new
       assertion seen failing
     - +0.037 / +0.047 (flow)
     - 0
     - +0.006 / +0.008 (FF, flow)
     - 2 gcells of M4 at the first global route, 0 after routing
     - 0
     - 150,503 die, 15,282 slice
   * - `047 <047-clean-signoff.rst>`_
     - f3c061e
     - both
     - release 4.3 from a clean checkout (71 min 57 s): SIGNOFF PASS kvg_slice (29) and kvg_top (30), CHECKS
       PASS; revision 0x04, pins from the maps, slice outline kept; the same layouts at 1.25 ns (+126.8 and
       +189.4 ps)
     - +0.050 / +0.050
     - 0
     - +0.004 / +0.008 (FF)
     - n/a
     - 0
     - 150,503 die, 15,282 slice
   * - `048 <048-release.rst>`_
     - daf7806
     - both
     - release 4.3's release runs on the build of 047: SIGNOFF PASS kvg_slice (30) and kvg_top (31, faults 13
       of 13); at 51fe7f9 the slice's planted fault had failed without the fault (a DEF missing from the
       sign-off's copy); handoff; CI 12 min 45 s
     - +0.050 / +0.050
     - 0
     - +0.004 / +0.008 (FF)
     - n/a
     - 0
     - 150,503 die, 15,282 slice
