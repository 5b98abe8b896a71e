019: release 2.0 sign-off
=========================

Both levels were signed off with ``signoff run signoff/NAME.toml --release -j 8`` on the build of runs/018, in
its clone inside the project's folder, so the lock check compared with the locked limits. The release bars
add every ``[[fault]]`` marked ``release = true``, and nothing may be open.

The release ran at commit d27b10e. From b26dd9f, whose files built the layouts of runs/018, to d27b10e only
``doc/`` and ``runs/`` changed (the review table, the recorded figures in ``runs/signoff.csv`` and the layout
pictures), so the build of runs/018 is the build of the release. The bench ran again in both release runs.

.. code-block:: text

    kvg_slice (16 min 15 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 954 s
            note: survivor 1 (all): rtl/kvg_sram_256x32.sv:11: u_table.u_table.write_data[29] stuck at 1
            note: survivor 11 (all): rtl/slice_clock.sv:43: '~rst_n | wake' stuck at 1 in the root gate's enable
    PASS  faults       1 of 1 items passed, 16 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    kvg_top (40 min 51 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 2254 s
    ERROR faults       8 of 10 items passed, 189 s
            error engine_view_arc_scaled: the command fails without the fault: make: *** [checks/checks.mk:59: check-view] Error 1
            error slice_clock_branch_downsized: the fault's build failed, which is no catch
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL kvg_top (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt

The engine's release run fails on two of its ten faults, and release 2.0 is therefore not signed off at the
engine. Every other check of the release passed.

- ``engine_view_arc_scaled`` cuts a table of the engine's SS view and expects ``make check-view`` to fail.
  The check already fails on the design, on ``scan_in[11]`` (runs/018), so the fault cannot be judged. It
  stays open until the view's gap on that port is closed.
- ``slice_clock_branch_downsized`` named a clock buffer of release 1.x's slice (``clkbuf_5_2__f__06555_``),
  which the new layout does not have, so the fault's build found nothing to change. Commit 3c8d860 names
  ``clkbuf_3_4__f__06563_`` instead. Applied by hand to a copy of the check inputs of this build, it makes
  ``make check-flat`` fail with hold misses of 25.1 ps at SS and 13.9 ps at FF. The release run was not
  repeated with it.

The record check compared every figure with those that runs/018 recorded in ``runs/signoff.csv``. The
slice's rtl check notes that 446 of its 18,916 compare points, in the merge lanes' multipliers, rest on
20,000 random cycles and not on a full proof. ``make handoff`` on this build gathered both levels' views and
passed its LEF against GDS checks (``handoff: PASS``).
