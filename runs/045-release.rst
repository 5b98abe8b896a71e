045: release 4.2 sign-off at the release commit
===============================================

The release runs used the build of Runs, record 044 in its clone, brought forward to the release commit
7e974fb. From the layout commit 621690d on, only ``runs/``, the documents, ``checks/compare_builds.py`` (the
SPEF header's date), ``checks/port_reach.py`` and ``flow/pin_moves.py`` were added or changed, and
``flow/pin_map.py`` was refactored so that the distance script can read DEF pins through it; it writes both
committed maps byte for byte as before, and no build stage reads it. Each level ran ``signoff run
signoff/NAME.toml --release -D build=build -D period_ps=1111 --out build/signoff/release-NAME -j 8``, one at a
time.

.. code-block:: text

    7e974fb  SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels   13 min 44 s
    7e974fb  SIGNOFF PASS kvg_top: 31 passed; not applicable: frozen, antenna, rebuilt           30 min 23 s

    kvg_slice  lock 3 of 3, record 22 of 22, faults 1 of 1
    kvg_top    lock 3 of 3, record 23 of 23, faults 13 of 13

The same layouts at 1.25 ns
---------------------------

``signoff run signoff/NAME.toml -D build=build -D period_ps=1250 --only timing -j 4`` into folders of their
own, on the build of Runs, record 044:

.. code-block:: text

    kvg_slice  setup_slack_ns=0.12594 hold_slack_ns=0.00629
    kvg_top    setup_slack_ns=0.19197 hold_slack_ns=0.006406
    FAIL  sdc  fail target/clk: 1.25 ns (at most 1.111), the shortest period of any mode, against the design's target_ns

Each run fails only that item, by design: the design's target is the 900 MHz grade. These are release 4.1's
figures (Runs, record 040).

Hand-off and CI
---------------

``make handoff`` on the same build gathered both levels' views and checked each LEF against its GDS:

.. code-block:: text

    lef_gds kvg_slice: 891 LEF pins (889 signal), 931 LEF pin shapes, 931 GDS pin shapes, 891 GDS labels
    lef_gds kvg_top: 1135 LEF pins (1133 signal), 2896 LEF pin shapes, 2896 GDS pin shapes, 1145 GDS labels
    handoff: PASS

After the release runs, ``make handoff`` also compares each delivered LEF and GDS with the level's pin map
(43d1ebd). On the same build it passed, and with a copy of the engine's map whose
``desc_data[0]`` row stands one M5 track east it failed:

.. code-block:: text

    check-pins of kvg_slice: PASS
    FAIL: kvg_top LEF: desc_data[0] moved: map M5 (277.824 0 277.848 0.084), LEF M5 (277.776 0 277.8 0.084)
    FAIL: kvg_top GDS: desc_data[0] moved: map M5 (277.824 0 277.848 0.084), GDS M5 (277.776 0 277.8 0.084)
    check-pins of kvg_top: FAIL
    handoff: gathered, but a LEF does not match its GDS or its pin map

Every planted fault of the engine was caught at 7e974fb, ``engine_lef_pin_moved`` (the LEF shape of
``desc_data[0]`` one track off) and ``revision_load_on_tie`` among them; the pins and cells that the entries
name are those of release 4.1's layout, which release 4.2's is.

CI: a fresh clone of 7e974fb, ``.ci/run`` with an empty HOME, passed in 10 min 14 s, and a fresh clone of
844436e (the map-ports reader of f3e0463 and the documents) in 9 min 58 s, each with the new lines:

.. code-block:: text

    check-pins of kvg_slice: DEF build/kvg_slice/2_floorplan.def: 889 signal pins, 2 supply pins ignored, 0 missing, 0 extra, 0 moved: PASS
    map_ports kvg_slice: 889 port bits, 889 rows, 0 without a row, 0 rows without a port: PASS
    map_ports kvg_top: 1133 port bits, 1133 rows, 0 without a row, 0 rows without a port: PASS

Not run
-------

The bench was not run on a changed ID value, since release 4.2 keeps release 4.1's RTL and revision; the
locked bench passed in both release runs (bench 15 of 15 in the slice, 16 of 16 in the engine). No metal-only
ECO stage ran on this build (Runs, record 044).
