047: release 4.3 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit f3c061e (the layout
commit) with an empty ``build/`` linked to a new folder: synthesis to GDS at both levels with the pins placed
from the committed maps, both sign-offs, the views and every own check. It took 71 min 57 s, on a machine
that also ran the bench and model work of Runs, record 046 at the time. The bench was the one of f3c061e; the
bench with the run ``order`` passed in the release runs (Runs, record 048).

.. code-block:: text

    floorplan: core 132.41 x 113.40 um, 420 rows, cells 4568 um2, macros 6203 um2, utilization 51.8%
    pins: 889 pins placed from flow/kvg_slice/pin_map.csv
    pins: 1133 pins placed from flow/kvg_top/pin_map.csv
    revision: value 0x04 in eight pairs

    SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    check-pins of kvg_slice: LEF, DEF, GDS: 889 signal pins, 0 missing, 0 extra, 0 moved: PASS
    check-pins of kvg_top: LEF, DEF, GDS: 1133 signal pins, 0 missing, 0 extra, 0 moved: PASS
    CHECKS PASS
    SIGNOFF AND CHECKS PASS

    kvg_slice  setup/func/SS  0.049605 ns   hold/func/FF  0.003769 ns
               goals          die_area_um2 15282; drop 0.413 %
    kvg_top    setup/func/SS  0.050386 ns   hold/func/FF  0.007956 ns
               goals          die_area_um2 150503; page 256, merge 64, request latency 6, lone page 271
               power          281.9 mW (slice 33.70 mW) on the run test=workload, mode func, corner TT
               drop           1.066 %

    kvg_top SS func setup: WNS 47.4 ps, at u_slice_2/u_merge.u_exp.result[30]$_DFFE_PP_/D                (flat)
    kvg_top FF func hold: WNS 7.9 ps, at u_rsp_router.g_stage[3].data_q[223]$_DFF_P_/SI                  (flat)
    kvg_top FF func ports wr_ outputs (270): hold 15.4 ps at wr_data[178]                               (lowest port)
    kvg_top SS insertion: 57477 sinks, 440.3 to 518.6 ps late;  SS skew: 78.3 ps;  FF skew: 58.6 ps
    kvg_top SS model u_slice_0: min 209.7 against 207.7 flat, max 273.7 against 272.3 flat     (largest gap 2.0 ps)
    kvg_top view: every port within 2.8 ps (SS) and 1.8 ps (FF) of flat
    kvg_slice SLVT 9.5%, hold buffers 3.61%;  kvg_top SLVT 5.1%, hold buffers 4.54%;  engine SLVT 8.8%
    kvg_slice idle against full load: 1.8%;  kvg_top: 5.1%
    kvg_top input 688 ports, farthest 3.815 um (part_data[63]); output 429 ports, farthest 3.666 um
    kvg_slice spares: 45 of 45 groups full, worst 17.2 um;  kvg_top spares: 52 of 52 groups full, worst 24.6 um
    kvg_top revision: 0x04 drawn, 0x04 in rtl/reg_file.sv, 11 load pins in synthesis   (check-revision)
    kvg_top spine M4: 84.9% at 227.4, 154.5 um, no window over 85% (routing stage's first global route)

``--record`` wrote the new figures into ``runs/signoff.csv`` (the table below), the only file that the run
changed in the clone, so the clock reports' first line says "with local changes". They are
``runs/047-clock-report-SS.txt`` and ``runs/047-clock-report-FF.txt``, copied unchanged from the run. ``make
figures`` on the build wrote the three committed layout pictures.

On the same build, in the clone:

.. code-block:: text

    make port-latency      clk 428.2 / 322.6 / 263.6 ps at SS / TT / FF; ring_clk 152.0 / 107.5 / 83.5 ps
    make decap-report      kvg_slice 16562 decaps, 42.0 pF, 0.20 uW at TT; kvg_top 72818 decaps, 301.0 pF, 1.69 uW
    signoff ... -D period_ps=1250 --only timing
        kvg_slice  setup_slack_ns=0.12675 hold_slack_ns=0.003769
        kvg_top    setup_slack_ns=0.18939 hold_slack_ns=0.007956
        FAIL  sdc  fail target/clk: 1.25 ns (at most 1.111), the shortest period of any mode, against the design's target_ns

Each 1.25 ns run fails only that item, by design, since the design's target is the 900 MHz grade.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.2 (runs/044, 621690d)
     - Release 4.3 (this run, f3c061e)
   * - Slice setup at SS / hold at FF, sign-off
     - +52.2 / +6.3 ps
     - +49.6 / +3.8 ps
   * - Engine setup / hold, sign-off
     - +53.0 / +6.4 ps
     - +50.4 / +8.0 ps
   * - Flat setup / hold
     - +23.6 / +6.4 ps
     - +47.4 / +7.9 ps
   * - Lowest port hold at FF
     - +12.9 ps (``fab_rsp_data``)
     - +15.4 ps (``wr_data[178]``)
   * - At 1.25 ns, slice / engine setup
     - +125.9 / +192.0 ps
     - +126.8 / +189.4 ps
   * - Synthesized cells, slice / top
     - 27,473 / 21,549
     - 27,381 / 24,699
   * - Placed cells in the final database, slice / top
     - 34,044 / 41,262
     - 33,029 / 46,422
   * - Cell area, slice / top
     - 5,191.4 / 6,289.2 um2
     - 5,142.4 / 6,897.8 um2
   * - Wire, slice / top
     - 244,841 / 776,791 um
     - 248,829 / 796,652 um
   * - Power, slice / engine (TT, workload)
     - 33.57 / 279.7 mW
     - 33.70 / 281.9 mW
   * - Idle against full load, slice / top
     - 2.0 / 4.2%
     - 1.8 / 5.1%
   * - Static drop, slice / top
     - 0.368 / 1.062% (worse rail)
     - 0.413 / 1.066%
   * - Insertion at SS, skew SS / FF
     - 432.5 to 504.9 ps, 72.4 / 51.8 ps
     - 440.3 to 518.6 ps, 78.3 / 58.6 ps
   * - SLVT, slice / top / engine
     - 9.6 / 5.9 / 9.1%
     - 9.5 / 5.1 / 8.8%
   * - Hold cells, slice / top
     - 4.65 / 4.18%
     - 3.61 / 4.54%
   * - Spine M4, first global route
     - 85.2%, one window over 85%
     - 84.9%, none over 85%
   * - Port latency clk, SS / TT / FF
     - 418.9 / 315.4 / 257.8 ps
     - 428.2 / 322.6 / 263.6 ps
   * - Decaps, slice / top
     - 41.1 / 312.7 pF
     - 42.0 / 301.0 pF
   * - Revision
     - 0x02
     - 0x04

The top's synthesized cells grew by 3,150 with the command order (the queues, their counts and the
dispatch), and its placed cells by 5,160. The slice's outline, 133.488 x 114.480 um, and the engine's die,
548.64 x 274.32 um, are release 4.2's, and both pin maps place every pin where release 4.2 had it.
