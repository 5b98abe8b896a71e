029: release 3.1 sign-off at the release commit
================================================

The release runs used the build of Runs, record 027 in its clone, brought forward to commit a17ba5f, the
release commit itself, which adds the record of that build to 6997eb5; between them only ``runs/``, the
documents, the layout pictures and two settings of ``make check-spares`` for a fix changed, and nothing that
the layouts were built from. Each level ran ``signoff run signoff/NAME.toml --release -D build=build -D
period_ps=1111 --out build/signoff/release-NAME -j 8``, one after the other.

.. code-block:: text

    SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels    15 min 51 s
TOP_RESULT

The release runs add lock, record and the planted faults of each level to the sign-off of Runs, record 027.
The slice's one fault and the engine's twelve, ``spare_input_untied`` among them (``make check-spares``
fails on a spare NAND2 input taken off its tie), each made its check fail with the message its entry names,
and each check passed without its fault. Every recorded figure of both levels matched ``runs/signoff.csv``.

At a17ba5f on the same build ``make check-spares`` passed (45 and 50 groups full, reach 17.3 and 27.8 um,
revision 0x01 drawn and in the RTL), and ``make handoff`` passed. Its LVS netlists hold every instance of
the sign-off's export and the decaps besides (51,283 instances with 16,673 decaps in the slice, 144,053 with
98,873 at the top), its logical netlists hold the 855 and 950 spares and the 16 revision cells and no decap,
and its GDS files hold every decap and spare of the databases.
