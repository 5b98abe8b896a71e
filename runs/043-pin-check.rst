043: an own check of both levels' pins against the pin maps
===========================================================

From release 4.2 the pins of both levels come from the committed maps (specification, section Pin map), and
the floorplan stage checks them against the rules when it places them. Nothing held the views that leave the
build to the maps: the abstract that chip integration routes to, the routed DEF and the GDS. ``make
check-pins`` (``checks/pin_map_check.py``) now compares every signal pin of each view with its row, by name,
layer and rectangle, at both levels. It stands in ``CHECKS``, and CI runs it on the slice's floorplan DEF in
``make slice-check``.

Runs
----

Every run used the scripts of commit df2ca8d with ``THREADS=4``. Release 4.1's clean build (layout commit
5bf2e8b, Runs, record 039) was read in place through a scratch build folder whose ``kvg_slice``,
``kvg_top`` and ``signoff`` were links to it. Each fault was planted in a copy in that scratch folder, and
nothing was written into the build. ``make pin-map-fault`` was run again at b967cea, which gives its
floorplan stages 4 threads by default, with the same lines.

.. code-block:: text

    make check-pins BUILD=SCRATCH THREADS=4

    check-pins of kvg_slice: map flow/kvg_slice/pin_map.csv, 889 signal pins
    check-pins of kvg_slice: LEF SCRATCH/kvg_slice/views/kvg_slice.lef: 889 signal pins, 2 supply pins ignored, 0 missing, 0 extra, 0 moved: PASS
    check-pins of kvg_slice: DEF SCRATCH/kvg_slice/final.def: 889 signal pins, 2 supply pins ignored, 0 missing, 0 extra, 0 moved: PASS
    check-pins of kvg_slice: GDS SCRATCH/kvg_slice/final.gds: 889 signal pins, 2 supply pins ignored, 0 missing, 0 extra, 0 moved: PASS
    check-pins of kvg_slice: PASS
    check-pins of kvg_top: map flow/kvg_top/pin_map.csv, 1133 signal pins
    check-pins of kvg_top: LEF SCRATCH/kvg_top/views/kvg_top.lef: 1133 signal pins, 2 supply pins ignored, 0 missing, 0 extra, 0 moved: PASS
    check-pins of kvg_top: DEF SCRATCH/kvg_top/final.def: 1133 signal pins, 2 supply pins ignored, 0 missing, 0 extra, 0 moved: PASS
    check-pins of kvg_top: GDS SCRATCH/kvg_top/final.gds: 1133 signal pins, 2 supply pins ignored, 0 missing, 0 extra, 0 moved: PASS
    check-pins of kvg_top: PASS
    check-pins: PASS

The target took 7 s. ``make checks CHECKS=check-pins`` ran it after ``check-inputs`` and ended ``CHECKS PASS``.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Views or fault
     - Result
   * - Both levels' LEF, ``final.def`` and GDS (``make check-pins``)
     - PASS: 889 and 1,133 signal pins, none missing, extra or moved
   * - Both levels' ``2_floorplan.def``, the sign-off runs' ``layout/final.def`` and the hand-off's LEF and
       GDS (the script called directly)
     - PASS, the same counts
   * - The slice's floorplan DEF in ``make slice-check`` on a copy of the placed slice
     - PASS: ``check-pins of kvg_slice: DEF .../2_floorplan.def: 889 signal pins, ... 0 moved: PASS``; the
       pin check took about 2 s of the target's 3.5 s
   * - The same with ``rsp_data[7]`` one M3 track east in the floorplan DEF
     - FAIL, and the target fails: ``rsp_data[7] moved: map M3 (16.704 0 16.722 0.037), DEF M3 (16.74 0
       16.758 0.037)``
   * - ``make check-pins-fault`` (a): the engine's ``wr_valid`` one M6 track (0.064 um) north in a copy of
       its abstract
     - FAIL as planted: ``FAIL: kvg_top LEF: wr_valid moved: map M6 (548.571 128.192 548.64 128.224), LEF M6
       (548.571 128.256 548.64 128.288)``; its DEF and GDS pass
   * - ``make check-pins-fault`` (b): row ``cfg_absent,bottom,M3,1.0170,0.0185,0.0180,0.0370`` added to a copy
       of the slice's map
     - FAIL as planted in all three views: ``FAIL: kvg_slice LEF: cfg_absent of the map is missing``, and the
       same for DEF and GDS. The target passed in 16 s
   * - ``make pin-map-fault`` (c): the slice's floorplan stage on a copy of its map without ``cfg_leader``
     - FAIL as planted: ``FAIL: pins: 1 ports of the netlist have no row in .../dropped/kvg_slice.csv:
       cfg_leader``
   * - ``make pin-map-fault`` (d): ``make pin-map`` from a copy of the routed slice DEF with ``desc_credit``
       half an M5 track (0.024 um) east
     - FAIL as planted: ``FAIL: pins: desc_credit: centre 95.5560 um is on no M5 track``, with ``desc_credit
       and desc_index[2] on bottom,M5 are 0.0720 um apart, under 2 tracks`` and ``pin-map: FAIL, the slice's
       map breaks a rule of its floorplan``. Both maps in ``flow/`` were unchanged. The target passed in 4 s
   * - The engine's GDS with ``wr_valid``'s pin shape and label moved 16 nm, ``fab_rsp_valid``'s label taken
       out and a label ``cfg_absent`` added (a scratch copy)
     - FAIL: ``fab_rsp_valid of the map is missing``, ``wr_valid moved``, ``cfg_absent is no row of the map:
       M6 label at (137.15 50) on no pin shape``
   * - The slice's GDS with ``cfg_leader``'s pin shape moved by one database unit (0.25 nm)
     - FAIL: ``a pin shape on M5 is off the nanometre grid``. ``make check-lef`` rounded this shape onto the
       LEF's before, and now fails it the same way, since both share the GDS reader
   * - The slice's LEF with a pin ``cfg_extra`` added
     - FAIL: ``cfg_extra is no row of the map: M5 (1 0 1.024 0.084)``
   * - A missing LEF, DEF or GDS; no view given; a DEF pin with ``+ SOURCE NETLIST``; a ``PINS`` count one
       over; a map row 0.1 nm off the grid
     - FAIL each, for instance ``'+ SOURCE', which this check does not read`` and ``PINS says 892 pins, 891
       read``

The floorplan stages of (c) and (d) stop at the pins, which is why that target is short. The check reads
only the pin and label layers of the GDS, the engine's in about 1 s.

Not checked
-----------

The check has not run on a release 4.2 build, whose DEF pins are FIXED and not PLACED; the check reads both.
It has not run in a whole ``make checks``, ``make signoff`` or CI run from a clean checkout, nor on the
engine's floorplan DEF, which CI does not build. GDS pin shapes without a label are not judged by it, and a
supply pin that the GDS labels with a name other than VDD or VSS would count as an extra signal pin. The
map's edge column is read but not compared with the views. The hand-off target does not run it on the
gathered views.
