029: release 3.1 sign-off at the release commit
================================================

The release runs used the build of Runs, record 027 in its clone, brought forward to the release commit;
from 6997eb5 on only ``runs/``, the documents, the layout pictures, two settings of ``make check-spares`` for
a fix and one planted fault of the engine's sign-off configuration changed, and nothing that the layouts
were built from. Each level ran ``signoff run signoff/NAME.toml --release -D build=build -D period_ps=1111
--out build/signoff/FOLDER -j 8``, one at a time.

.. code-block:: text

    a17ba5f  SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels  15 min 51 s
    a17ba5f  kvg_top: stopped in drc, OSError: [Errno 28] No space left on device
    a17ba5f  SIGNOFF FAIL kvg_top (not signed off): 30 passed; failed: faults                     33 min 12 s
             ERROR faults  11 of 12 items passed
                   error slice_clock_branch_downsized: the fault's build failed, which is no catch
    a858a82  SIGNOFF PASS kvg_top: 31 passed; not applicable: frozen, antenna, rebuilt          34 min 10 s
             PASS  faults  12 of 12 items passed;  PASS  lock  3 of 3;  PASS  record  23 of 23
    a858a82  SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels  14 min 2 s

The engine's first run stopped in its drc check when the disk filled while it wrote a DRC window, after
lock, placement, size, structure, design, equiv, grid, parasitics, electrical, slack, corners, crossings,
rtl, macros and bench had passed. Old build folders of earlier trials were removed, and the run was
repeated on the same build and commit. That run passed every check but one planted fault, whose entry
downsizes a slice clock branch buffer by its tree position. The entry named ``clkbuf_3_4__f__``, a buffer of
release 3.0's slice tree; release 3.1's slice tree has a fourth level of branches under the core gate
(``clkbuf_4_0__f__`` to ``clkbuf_4_11__f__``), so the name matched nothing and the fault's build failed.
Commit a858a82 names ``clkbuf_4_4__f__``. By hand on a copy of this build's check inputs, flat timing with
that buffer downsized fails with ``FAIL: hold misses by 9.1 ps`` at SS and 7.2 ps at FF, and it passes
without the fault (Runs, record 027). Both levels then ran again at a858a82, the engine first.

The release runs add lock, record and the planted faults of each level to the sign-off of Runs, record 027.
The slice's one fault and the engine's twelve, ``spare_input_untied`` among them (``make check-spares``
fails on a spare NAND2 input taken off its tie), each made its check fail with the message its entry names,
and each check passed without its fault. Every recorded figure of both levels matched ``runs/signoff.csv``.

At a17ba5f on the same build ``make check-spares`` passed (45 and 50 groups full, reach 17.3 and 27.8 um,
revision 0x01 drawn and in the RTL), and ``make handoff`` passed. Its LVS netlists hold every instance of
the sign-off's export and the decaps besides (51,283 instances with 16,673 decaps in the slice, 144,053 with
98,873 at the top), its logical netlists hold the 855 and 950 spares and the 16 revision cells and no decap,
and its GDS files hold every decap and spare of the databases. The files ``make check-spares`` and ``make
handoff`` read are the same at a858a82.
