014: release 1.1 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone inside the project's usual folder, with
an empty ``build/``, and took 84 min 15 s. It started at commit e32012d. While the slice's sign-off ran, the
clone was fast-forwarded to commit 00f65ab, which changed only ``flow/kvg_top/views.tcl``,
``checks/engine_view.tcl``, ``runs/012-engine-view.rst`` and ``signoff/pending``: none of them is read by the
slice's flow or sign-off, and the engine's stages, views and checks all ran after it. The layouts of this run
are therefore those of commit 00f65ab. ``--record`` wrote both levels' figures into ``runs/signoff.csv``,
which is the clone's only local change.

The run rebuilt the slice from synthesis to GDS and signed it off, rebuilt release 1.0's engine from commit
6a83c14 (its ``final.def`` equal byte for byte to the one of runs/010), synthesized the new RTL, applied the
ECO (runs/013, the same figures), signed off the engine, wrote the engine's views on the sign-off's
extraction and ran every own check.

.. code-block:: text

    SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 31 passed; not applicable: antenna, rebuilt, record
    CHECKS PASS
    SIGNOFF AND CHECKS PASS

    kvg_top
    PASS  frozen       6 of 6 items passed, 299 s
            note: placement: frozen.except allows 419 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  rtl          6 of 6 items passed, 227 s
    PASS  mutants      2 of 2 items passed, 1594 s
            note: survivor 23 (all): rtl/slice_clock.sv:28: '~rst_n' inverted in 'rsp_valid | ~rst_n', in the
            logic of u_slice_7.u_clock.u_rsp_gate.enable
    PASS  drc          3 of 3 items passed, 2429 s

The freeze's figures: 625 cells added (569 patch cells, 6 registers and 50 repair buffers), 419 removed,
0 resized, 0 moved, 1,671 nets routed again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs/010)
     - Release 1.1 (this run)
   * - Engine setup at SS, hold at FF (own sign-off)
     - +127.9 ps, +8.2 ps
     - +97.3 ps, +9.3 ps
   * - Flat setup (SS), hold (FF)
     - +55.0 ps, +6.9 ps
     - +55.0 ps, +6.9 ps
   * - Worst port hold at FF, flat
     - +24.2 ps
     - +24.3 ps (``ring_in_data[33]``)
   * - Clock insertion, flat skew (SS)
     - 477.9 to 552.5 ps, 74.6 ps
     - 478.5 to 553.0 ps, 74.6 ps
   * - Modelled slice latency against flat
     - 2.6 ps
     - 2.6 ps
   * - Engine power, static drop VDD / VSS
     - 269.9 mW, 1.64% / 1.53%
     - 269.9 mW, 1.64% / 1.53%
   * - Synthesized cells top, engine
     - 23,736, 243,384
     - 23,754, 243,343
   * - Placed cells top, engine
     - 47,775, 326,135
     - 47,981, 326,341
   * - Hold buffers slice, top
     - 4.9%, 4.2%
     - 4.89%, 4.20%
   * - Idle power slice, top
     - 1.8%, 4.1%
     - 1.8%, 4.1%
   * - Engine view against flat
     - fails (15 ps functional, 31 ps scan)
     - passes: clock tree paths 2.8 ps, functional ports 3.7 ps, slices' scan ports 9.1 ps

The engine's sign-off setup is now set by the patch's head-group path, whose cone reads the ingress's credit
registers up to 135 um away. Flat timing across both levels is still set inside the slices. The scan shift
check shifted every one of the 41 chains clean; the six new registers are on none of them. The clock reports
are ``runs/014-clock-report-SS.txt`` and ``-FF.txt``.

CI
--

A clone of commit e32012d passed ``bash .ci/run`` with an empty HOME in 12 min 28 s on 8 threads, while the
slice's sign-off shared the machine. The clone stood outside the project's folder, so its lock check read N/A.
