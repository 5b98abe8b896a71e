022: release 2.0 sign-off
=========================

Both levels were signed off with ``signoff run signoff/NAME.toml --release -D build=build -j 8`` on the build of
runs/021, in its clone inside the project's folder, so the lock check compared with the locked limits. The
release bars add every ``[[fault]]`` marked ``release = true``, and nothing may be open. The two runs went one
after the other.

The release ran at commit b000dcc. From a13b1c6, whose files built the layouts of runs/021, to b000dcc only
``runs/`` (the record of runs/021 and the figures it recorded in ``runs/signoff.csv``) and the engine's layout
picture changed, so the build of runs/021 is the build of the release. The bench ran again in both runs.

.. code-block:: text

    kvg_slice (17 min 59 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 891 s
    PASS  mutants      2 of 2 items passed, 1044 s
            note: survivor 1 (all): rtl/kvg_sram_256x32.sv:11: u_table.u_table.write_data[29] stuck at 1
            note: survivor 11 (all): rtl/slice_clock.sv:43: '~rst_n | wake' stuck at 1 in the root gate's enable
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    kvg_top (40 min 4 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1406 s
            note: survivor 19 (all): rtl/wr_buffer.sv:51: '!rst_n' stuck at 0 in a port buffer entry's gate enable
            note: survivor 24 (all): rtl/slice_clock.sv:28: '~rst_n' inverted in the response gate's enable
    PASS  drc          3 of 3 items passed, 2200 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 197 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kvg_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels pass, so release 2.0 is signed off at both levels. The two faults that failed the engine's release
run of runs/019 were caught here: ``engine_view_arc_scaled`` (the view check passes on the design since the
port buffers stand on their ports, runs/020, and fails with the fault's scaled table) and
``slice_clock_branch_downsized``, which names ``clkbuf_3_4__f__06563_`` of release 2.0's slice (commit 3c8d860).
The goals include ``bench_lone_page_cycles`` at 271 against 272. The record check compared every figure with
those that runs/021 recorded in ``runs/signoff.csv``. The slice's rtl check notes, as in runs/021, that 446
of its 18,916 compare points, in the merge lanes' multipliers, rest on 20,000 random cycles and not on a full
proof.

``make handoff`` on this build gathered both levels' views and passed its LEF against GDS checks
(``handoff: PASS``).

A fresh clone of commit 308df8d, the first after the release with the README brought up to date, passed
``bash .ci/run`` with an empty HOME in 10 min 55 s on 8 threads, with no other run on the machine.
