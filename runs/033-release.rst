033: release 4.0 sign-off at the release commit
===============================================

The release runs used the build of Runs, record 032 in its clone, brought forward to the release commit
e84a002; from the layout commit 8d47e56 on only ``runs/``, the layout pictures, the engine's ECO change list
and its ``[frozen]`` section changed, and nothing that the layouts were built from. Each level ran ``signoff
run signoff/NAME.toml --release -D build=build -D period_ps=1111 --out build/signoff/release-NAME -j 8``,
one at a time.

.. code-block:: text

    e84a002  SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels   13 min 8 s
    e84a002  SIGNOFF PASS kvg_top: 31 passed; not applicable: frozen, antenna, rebuilt           30 min 46 s

    kvg_slice  lock 3 of 3, record 22 of 22, faults 1 of 1
    kvg_top    lock 3 of 3, record 23 of 23, faults 12 of 12

Every planted fault of the engine was caught on the new layout, the entries that name layout objects
included (``clkbuf_4_4__f__`` of the slice tree, ``clk_tap_2``, ``spare_r4c10_nand2``, the pin
``desc_data[0]``), whose names were looked up in the build before the run.

The same layouts were timed at 1.25 ns with ``signoff run signoff/NAME.toml -D build=BUILD -D period_ps=1250
--only timing`` into folders of their own: the slice on the first clean build (39734ff, whose slice is byte
for byte this one) and the engine on this build.

.. code-block:: text

    kvg_slice  setup_slack_ns=0.12575 hold_slack_ns=0.00637
    kvg_top    setup_slack_ns=0.16984 hold_slack_ns=0.007319
    FAIL  sdc  fail target/clk: 1.25 ns (at most 1.111), the shortest period of any mode, against the design's target_ns

Each run fails only that item, by design: the design's target is the 900 MHz grade. ``make handoff`` on the
build passed. CI (``.ci/run`` with an empty HOME in a clean clone of e84a002) passed in 10 min 36 s.
