040: release 4.1 sign-off at the release commit
===============================================

The release runs used the build of Runs, record 039 in its clone, brought forward to the release commit.
The first pair ran at f38910b, where the engine failed one planted fault's entry; the second at 370890e,
which changed that entry alone. From the layout commit 5bf2e8b on, ``flow/route_repair.tcl`` gained only the line that lists the
added cells by kind (which left trial T1's slice byte for byte as it was, runs/038), ``checks/`` gained
``make extraction-gap``, ``signoff/kvg_top.toml`` gained the planted fault ``revision_load_on_tie``, and
``runs/`` and the layout pictures changed. The flow script's date in the clone was set back to before the
build, so that make would not take the layouts for stale. Each level ran ``signoff run signoff/NAME.toml
--release -D build=build -D period_ps=1111 --out build/signoff/release-NAME -j 8``, one at a time.

.. code-block:: text

    f38910b  SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels   13 min 19 s
    f38910b  SIGNOFF FAIL kvg_top (not signed off): 30 passed; failed: faults                    30 min 42 s
             FAIL  faults  12 of 13 items passed
                   fail engine_lef_pin_moved: the command exited with 2 and did not print 'FAIL: pin desc_data[0]: M'
    370890e  SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels   13 min 22 s
    370890e  SIGNOFF PASS kvg_top: 31 passed; not applicable: frozen, antenna, rebuilt           30 min 14 s

    kvg_slice  lock 3 of 3, record 22 of 22, faults 1 of 1
    kvg_top    lock 3 of 3, record 23 of 23, faults 13 of 13

The fault ``engine_lef_pin_moved`` moves the engine's LEF shape of ``desc_data[0]`` by one track (0.144 um).
On release 4.1's engine that lands it on ``scan_in[10]``'s shape, and ``make check-lef`` failed the copy as
it should, but with other words than the entry looked for:

.. code-block:: text

    FAIL: pins desc_data[0] and scan_in[10] share the shape M5 (277.92 0 277.944 0.084)
    FAIL: GDS pin shape M5 (277.776 0 277.8 0.084) belongs to no LEF pin
    FAIL: GDS label desc_data[0] on M5 at (277.788 0.042) lies on none of its LEF shapes
    FAIL: pin desc_data[0] has no label on its shapes in the GDS

The entry now looks for ``FAIL: pin desc_data[0]`` (370890e), and the runs were repeated at that commit.
Every planted fault of the engine was caught at 370890e, the new ``revision_load_on_tie`` among them (the
last load pin of revision bit 1, ``_30384_/A``, moved onto a tie of its own), and the entries that name
layout objects (``clkbuf_4_4__f__`` of the slice tree, ``clk_tap_2``, ``spare_r4c10_nand2``, the pin
``desc_data[0]``) were looked up in the build before the runs.

The same layouts at 1.25 ns
---------------------------

``signoff run signoff/NAME.toml -D build=build -D period_ps=1250 --only timing -j 4`` into folders of their
own, on the build of runs/039:

.. code-block:: text

    kvg_slice  setup_slack_ns=0.12594 hold_slack_ns=0.00629
    kvg_top    setup_slack_ns=0.19197 hold_slack_ns=0.006406
    FAIL  sdc  fail target/clk: 1.25 ns (at most 1.111), the shortest period of any mode, against the design's target_ns

Each run fails only that item, by design: the design's target is the 900 MHz grade. Release 4.0 had +125.8
and +169.8 ps.

The bench on the new ID value
-----------------------------

``signoff run signoff/kvg_top.toml --only lock,design,bench`` on the RTL with revision 0x02 and the package's
``ID_VALUE`` at 0x4B564702 (commit dcf572f) passed; the same RTL with the package of release 4.0 (commit
69e7306, ``ID_VALUE`` 0x4B564701) failed every bench run on its ID reads:

.. code-block:: text

    dcf572f  PASS  lock         3 of 3 items passed
             PASS  design       14 of 14 items passed
             PASS  bench        16 of 16 items passed
    69e7306  FAIL  bench        0 of 12 items passed
             fail run/test=workload: BENCH FAIL (1 errors), after: BENCH ERROR at 87440.750 ns: after the
               workload: register 004 reads 4b564702, expected 4b564701
             fail run/test=stalls,seed=1: BENCH FAIL (25 errors), after: BENCH ERROR at 22616.412 ns: ID read 1
               under stalls answered 4b564702, error 0

The bench's figures on the new RTL: ``request_latency`` 6, ``page_cycles`` 256, ``merge_cycles`` 64,
``lone_page_cycles`` 271.

Hand-off and CI
---------------

``make handoff`` on the build passed (``handoff: PASS``, each LEF against its GDS). CI (``.ci/run`` with an
empty HOME in a clean clone of 152e25c, the code of the documents' commit) passed in 10 min 3 s.
