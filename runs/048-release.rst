048: release 4.3 sign-off at the release commit
===============================================

The release runs used the build of Runs, record 047 in its clone, brought forward to the release commit
daf7806. From the layout commit f3c061e on, only ``runs/``, the documents, the bench (``tb/``), the reference
model (``model/``), the order model (``proto/``), the layout pictures and two fault entries of the sign-off's
settings changed; no build stage reads any of them. Each level ran ``signoff run signoff/NAME.toml --release
-D build=build -D period_ps=1111 --out build/signoff/release-NAME -j 8``, one at a time.

.. code-block:: text

    daf7806  SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels   16 min 58 s
    daf7806  SIGNOFF PASS kvg_top: 31 passed; not applicable: frozen, antenna, rebuilt            33 min 16 s

    kvg_slice  lock 3 of 3, record 22 of 22, faults 1 of 1
    kvg_top    lock 3 of 3, record 23 of 23, faults 13 of 13

The first release commit, 51fe7f9, failed the slice's one planted fault without the fault, in 16 min 39 s:

.. code-block:: text

    ERROR faults       0 of 1 items passed, 2 s
        error sram_pair_mirrored: the command fails without the fault: make: *** [flow/slice.mk:166: slice-check] Error 1
        note: the project is over 3 GB, so its copies lack 112 built files of over 1 MB; a fault's needs = [paths] adds some
    FAIL: kvg_slice DEF: [Errno 2] No such file or directory: 'build/kvg_slice/2_floorplan.def'

``slice-check`` has held the floorplan DEF's pins to the pin map since release 4.2, and the sign-off's copy of
this build, over 3 GB with the runs of record 047, left the 8 MB DEF out. The entry names that file among its
needs from daf7806 on, and both release runs ran again there. Before the release runs, the entry
``slice_clock_branch_downsized`` had been moved to a fifth-level branch of the new slice tree (947f15a), since
release 4.3's tree has no ``clkbuf_4_4``; on the clean build ``make check-flat`` failed it by 13.6 ps of hold.

Every run of the bench passed in both release runs, with the order cases at the end of the run ``merge``
(bench 15 of 15 in the slice, 16 of 16 in the engine), and the bench reads the ID value 0x4B564704.

Hand-off and CI
---------------

``make handoff`` on the same build gathered both levels' views and checked each LEF against its GDS and both
against the pin maps:

.. code-block:: text

    lef_gds kvg_slice: 891 LEF pins (889 signal), 931 LEF pin shapes, 931 GDS pin shapes, 891 GDS labels
    lef_gds kvg_top: 1135 LEF pins (1133 signal), 2896 LEF pin shapes, 2896 GDS pin shapes, 1145 GDS labels
    check-pins of kvg_slice: PASS
    check-pins of kvg_top: PASS
    handoff: PASS

CI: a fresh clone of daf7806, ``.ci/run`` with an empty HOME, passed in 12 min 45 s while the slice's release
run shared the machine:

.. code-block:: text

    kvg_slice  lock 3 of 3, design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2
    kvg_top    lock 3 of 3, design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
    targets: all met
    check-pins of kvg_slice: DEF build/kvg_slice/2_floorplan.def: 889 signal pins, 2 supply pins ignored, 0 missing, 0 extra, 0 moved: PASS
    map_ports kvg_slice: 889 port bits, 889 rows, 0 without a row, 0 rows without a port: PASS
    map_ports kvg_top: 1133 port bits, 1133 rows, 0 without a row, 0 rows without a port: PASS

Not run
-------

No metal-only ECO stage ran on release 4.3's layouts, and no change list has been written for them.
