015: release 1.1 sign-off
=========================

Both levels were signed off with ``signoff run signoff/NAME.toml --release -j 8`` on the build of runs/014, in
its clone inside the project's folder, so the lock check compared with the locked limits. The release bars
add every ``[[fault]]`` marked ``release = true``, and nothing may be open.

The release ran at commit 4705aca. From 00f65ab, whose files built the layouts of runs/014, to 4705aca only
``tb/kvg_tb.sv`` (the test for the soft reset's hold on read grants, review row ER-5), ``doc/`` and ``runs/``
changed, so the build of runs/014 is the build of the release. The bench ran again in both release runs.

.. code-block:: text

    kvg_slice (17 min 34 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 1034 s
            note: survivor 1 (all): rtl/kvg_sram_256x32.sv:11: u_table.u_table.write_data[29] stuck at 1
            note: survivor 11 (all): rtl/slice_clock.sv:43: '~rst_n | wake' stuck at 1 in the root gate's enable
    PASS  faults       1 of 1 items passed, 13 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    kvg_top (44 min 22 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 279 s
            note: placement: frozen.except allows 419 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  mutants      2 of 2 items passed, 1604 s
            note: survivor 23 (all): rtl/slice_clock.sv:28: '~rst_n' inverted in the response gate's enable
    PASS  drc          3 of 3 items passed, 2442 s
    PASS  faults       10 of 10 items passed, 211 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kvg_top: 32 passed; not applicable: antenna, rebuilt

The engine's faults are the nine of release 1.0 and ``engine_view_arc_scaled``, which cuts the clock-to-output
tables of ``ring_out_valid`` in the SS view by 10%; the view check catches each. The record check compared
every figure with those that runs/014 recorded in ``runs/signoff.csv``. The three surviving mutants are those
of OR-8, which no port can see.

After the release runs, ``make handoff`` on the same build gathered both levels' views, the logical netlists
that the equivalence checks proved and the netlists with supply pins, and checked each LEF against its GDS:
``handoff: PASS``.
