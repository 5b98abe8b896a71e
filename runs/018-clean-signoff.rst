018: release 2.0 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit b26dd9f inside the project's
usual folder, with an empty ``build/``, and took 79 min 47 s. It built the slice from synthesis to GDS and
signed it off, wrote the slice's views on that sign-off's extraction, built the engine from its RTL to GDS
around them and signed it off, wrote the engine's views and ran every own check. ``--record`` wrote both
levels' figures into ``runs/signoff.csv``, which is the clone's only local change besides the layout
pictures that ``make figures`` then drew from this build (``doc/figures``).

.. code-block:: text

    SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    engine_view of kvg_top: FAIL (scan_in[11]); every other own check PASS
    SIGNOFF OR CHECKS FAIL: checks

    kvg_slice
    PASS  mutants      2 of 2 items passed, 1044 s
            note: survivor 1 (all): rtl/kvg_sram_256x32.sv:11: u_table.u_table.write_data[29] stuck at 1
            note: survivor 11 (all): rtl/slice_clock.sv:43: '~rst_n | wake' stuck at 1 in the root gate's enable
    kvg_top
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  rtl          6 of 6 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 1520 s
            note: survivor 19 (all): rtl/wr_buffer.sv:51: '!rst_n' stuck at 0 in a port buffer entry's gate enable
            note: survivor 24 (all): rtl/slice_clock.sv:28: '~rst_n' inverted in the response gate's enable
    PASS  drc          3 of 3 items passed, 2299 s
    PASS  goals        5 of 5 items passed, 0 s

The goals include ``bench_lone_page_cycles`` at 271 against 272. The surviving mutants are those of OR-8 and
the port buffer's gate enable of OR-9 (``doc/design_review.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs/014)
     - Release 2.0 (this run)
   * - Slice setup at SS, hold at FF (own sign-off)
     - +55.4 ps, +5.7 ps
     - +64.8 ps, +6.1 ps
   * - Engine setup at SS, hold at FF (own sign-off)
     - +97.3 ps, +9.3 ps
     - +149.2 ps, +7.6 ps
   * - Flat setup (SS), hold (FF)
     - +55.0 ps, +6.9 ps
     - +64.7 ps, +7.6 ps
   * - Worst port hold at FF, flat
     - +24.3 ps (``ring_in_data[33]``)
     - +16.3 ps (``part_data`` into the partial router's pin register)
   * - Clock insertion, flat skew (SS)
     - 478.5 to 553.0 ps, 74.6 ps
     - 444.6 to 527.4 ps, 82.8 ps
   * - Modelled slice latency against flat
     - 2.6 ps
     - 1.9 ps
   * - Engine power, static drop VDD / VSS
     - 269.9 mW, 1.64% / 1.53%
     - 269.6 mW, 1.63% / 1.52%
   * - Top registers, synthesized cells top, engine
     - 12,007, 23,754, 243,343
     - 9,441, 21,484, 242,508
   * - Placed cells slice, top, engine
     - 34,795, 47,981, 326,341
     - 33,995, 41,270, 313,230
   * - Hold buffers slice, top
     - 4.89%, 4.20%
     - 3.99%, 4.33%
   * - Idle power slice, top
     - 1.8%, 4.1%
     - 1.4%, 3.8%
   * - Engine view against flat (5 ps)
     - clock tree paths 2.8 ps, functional ports 3.7 ps, slices' scan ports 9.1 ps (judged at 10 ps)
     - fails on ``scan_in[11]`` (5.9 ps at SS, 5.0 ps at FF); every other port within 3.0 ps, clock tree paths 2.4 ps, resets 2.1 ps, all judged at 5 ps
   * - Scan chains
     - 35 chains, six registers on none
     - 41 chains, every flop on one; slice chains 1,488 and 1,489, top core chains 1,135 and 1,136, ring 358

The engine's setup grew by 52 ps against release 1.1, whose ECO had placed patch cells far from their
leaves, and by 21 ps against release 1.0. The flat port hold at FF fell from +24.3 ps to +16.3 ps at the
partial link's pin register, whose RTL release 2.0 did not change but whose layout is new. The flat check
passes. The clock report by slice and SRAM pin is in
``018-clock-report-SS.txt`` and ``018-clock-report-FF.txt``, copied from ``build/checks/kvg_top``.
