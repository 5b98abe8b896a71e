025: release 3.0 sign-off, and the 900 MHz layouts timed at 800 MHz
====================================================================

The release runs used the build of Runs, record 024 in its clone, brought forward to commit b476278, the
record of that run; from d661fae to b476278 only ``runs/``, the documents, the layout pictures and the
hand-off's SDC header changed. Each level ran ``signoff run signoff/NAME.toml --release -D build=build
--out build/signoff/release-NAME -j 8``, one after the other.

.. code-block:: text

    SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels    18 min 37 s
    SIGNOFF FAIL kvg_top (not signed off): 30 passed; failed: faults                      46 min 43 s
    FAIL  faults       9 of 11 items passed
            error slice_changed_after_signoff: the command fails without the fault: ir_report.py: error:
                  the following arguments are required: --period-ps
            fail engine_lef_pin_moved: the command exited with 2 and did not print 'FAIL: pin desc_data[0]: M5'

Both misses were in the faults' entries, not in the checks they plant. The drop report now needs the grade's
period, which its fault's command did not pass. The LEF fault moved ``desc_data[0]``'s pin and ``make
check-lef`` failed on it, but named M7, where the 900 MHz layout's pin placer put that pin, while the entry
expected M5. Commit 58a8cf3 passes ``--period-ps 1111`` and expects ``FAIL: pin desc_data[0]: M``. By hand,
on copies of this build, the drop report passes on the clean slice and fails with "the report is of an
older build/kvg_slice/final.def" on the resized buffer. The engine's release run was then repeated at
58a8cf3 on the same build (``--out build/signoff/release2-kvg_top``). The slice's configuration and every
file its run reads are the same at b476278 and 58a8cf3, so its release run was not repeated.

.. code-block:: text

    SIGNOFF PASS kvg_top: 31 passed; not applicable: frozen, antenna, rebuilt               33 min 46 s
    PASS  faults       11 of 11 items passed
    PASS  record       23 of 23 items passed

800 MHz on the same layouts
---------------------------

The timing group of each level's sign-off ran on the trial build of Runs, record 023, whose ``final.def``
of both levels is byte for byte that of the clean run, with the period set to 1.25 ns (``signoff run
signoff/NAME.toml -D build=... -D period_ps=1250 --only timing -j 4``; 9 min 31 s for the slice, 12 min 12 s
for the engine).

.. code-block:: text

    kvg_slice  setup/func/SS         0.14162 ns   rsp_valid to u_clock.u_rsp_gate.u_cell/ENA
               output_setup/func/SS  0.13117 ns   u_fetch.request_data[25] to req_data[25]
               hold/func/FF          0.008587 ns  u_merge.current_a[9] to u_merge.current_a[6] (scan path)
               port_skew/func/SS/clk 0.010124 ns (at most 0.0625)
    kvg_top    setup/func/SS         0.17901 ns   part_data[131] to u_part_router.u_skid.pin_data[131]
               hold/func/FF          0.006839 ns  u_reg_file.ring_rdata[2] to u_reg_file.ring_rdata[19]
               port_skew/func/SS/clk 0.02171 ns (at most 0.0625)
    both       FAIL sdc: target/clk: 1.25 ns (at most 1.111), the shortest period of any mode, against the
               design's target_ns

Every slack, clock, electrical and constraint item passes at 1.25 ns. The one failing item compares the
clock's period with the design files' target, which is the grade's 1.111 ns, so it fails by design when the
period is set back; it is no timing miss. Setup grows by the 139 ps that the period gains (+58.0 to +131.2
ps in the slice, whose worst end is now an output, and +40.0 to +179.0 ps in the engine) and hold is
unchanged, so the release 3.0 layouts serve the 800 MHz grade. Release 2.0 stays the signed-off 800 MHz
reference (Runs, records 021 and 022).

Hand-off
--------

``make handoff`` on the clean run's build passed (both LEFs against their GDS), with SDCs that set
``KVG_PERIOD_PS`` to 1111, and ``make handoff HANDOFF_GRADE=800 HANDOFF_DIR=build/handoff-800`` passed with
the same views and SDCs set to 1250.

CI
--

A fresh clone of commit 11c3080, the first with the README on release 3.0, passed ``bash .ci/run`` with an
empty HOME in 11 min 48 s on 8 threads, with no other run on the machine.
