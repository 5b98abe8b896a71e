027: release 3.1 from a clean checkout, spares, revision cells and decaps
========================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 6997eb5 with an empty
``build/`` and took 73 min 44 s. ``make`` built the 900 MHz grade: the slice from synthesis to GDS at 1.111 ns
and its sign-off, the slice's views on that sign-off's extraction, the engine from its RTL to GDS around them
and its sign-off, the engine's views and every own check, ``make check-spares`` among them. ``--record``
wrote both levels' figures into ``runs/signoff.csv``, the clone's only local change. Both levels'
``final.def`` came out byte for byte those of the trial build of the same code in the project's own build
folder, on which the metal-only ECO was qualified (Runs, record 028).

.. code-block:: text

    SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    CHECKS PASS
    SIGNOFF AND CHECKS PASS

    kvg_slice  setup/func/SS  0.045354 ns, u_merge.g_lane[0].u_lane.u_mul_new.s1_middle[0] to ...s2_product[41]
               hold/func/FF   0.005777 ns, u_fetch.page_entry[6] to u_merge.g_lane[1].u_lane.u_add.s3_fraction[9]
                              (scan path)
               power          33.54 mW on the run test=workload, mode func, corner TT
               drop/VDD       0.42543 % (at most 1), drop/VSS 0.35714 %
               mutants        93.333 % of all (28 of 30), 100 % of control (20 of 20)
    kvg_top    setup/func/SS  0.039743 ns, wr_ready to u_out_mux.u_buffer.count[3]
               hold/func/FF   0.00673 ns, u_out_mux.u_buffer.g_entry[6].value[30] to ...value[90] (scan path)
               power          280 mW on the run test=workload, mode func, corner TT
               drop/VDD       1.6861 % (at most 2), drop/VSS 1.5753 %
               goals          page 256, merge 64, request latency 6 (at most 7), lone page 271 (at most 272)
               mutants        93.333 % of all (28 of 30), 100 % of control (20 of 20)
               size           21528 cells (at most 36000); structure, equiv, rtl and lvs pass with the
                              spares, the revision pairs and the decaps, with no [[allow]] entry for them

    kvg_slice spares: 45 of 45 groups full, 855 spare cells, 2.53% of 33749 logic cells; worst of 5954
              registers 17.3 um from a group (limit 30 um)
    kvg_top spares: 50 of 50 groups full, 950 spare cells, 2.15% of 44206 logic cells; worst of 9443
              registers 27.8 um from a group (limit 30 um)
    kvg_top revision: 0x01 drawn in eight pairs, 0x01 in rtl/reg_file.sv
    kvg_slice: 90 unused spare flops left off the chains;  kvg_top: 820 (100 of the top's and 8 x 90)
    kvg_top SS func: 820 clock pins of unused spares on their tie nets (flat timing)
    kvg_top input 688 ports, farthest 4.440 um (bound 10.00 um): ring_in_data[23]

Spare placement
---------------

The first layouts placed the spare groups in the floorplan, before global placement. The slice lost setup
against release 3.0's layout, and the flow's final report (setup at SS, the flow's own extraction) showed how
much the groups cost by where they go in. Each trial rebuilt the slice from the same synthesis netlist.

.. list-table:: Slice setup at SS in the flow's final report, by spare placement
   :header-rows: 1
   :widths: 60 20 20

   * - Spares
     - Setup
     - Spare cells
   * - None (release 3.0's flow)
     - +48.9 ps
     - 0
   * - Floorplan, 16 um grid, phase half a pitch
     - +35.7 ps
     - 855
   * - Floorplan, 16 um grid, phase 0
     - +38.1 ps
     - 1,007
   * - Floorplan, 20 um grid
     - +40.4 ps
     - 608
   * - After the first global placement, 16 um grid (kept)
     - +40.9 ps
     - 855

Every worst path lies in the merge lanes' multipliers, as in release 3.0, where the fixed groups split the
rows. Placed after the first global placement, the incremental pass spreads the logic around them, and the
repair added 252 fewer cells (33,749 logic cells against 34,001). The kept layout's sign-off gives the slice
+45.4 ps of setup, against release 3.0's +58.0 ps.

Figures
-------

.. list-table:: Release 3.1 against release 3.0 (Runs, record 024), both at 1.111 ns
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Setup SS / hold FF, slice sign-off
     - +58.0 / +8.6 ps
     - +45.4 / +5.8 ps
   * - Setup SS / hold FF, engine sign-off
     - +40.0 / +6.8 ps
     - +39.7 / +6.7 ps
   * - Setup SS / hold FF, flat
     - +39.2 / +6.8 ps
     - +40.0 / +5.8 ps
   * - Worst port hold at FF, flat
     - +24.3 ps
     - +18.0 ps (``wr_data[155]``)
   * - Clock insertion, skew (SS; FF)
     - 448.6 to 532.1 ps, 83.5 ps; 60.6 ps
     - 445.0 to 523.9 ps, 78.9 ps; 59.5 ps
   * - Modelled slice latency against flat
     - 2.2 ps (SS), 0.7 ps (FF)
     - 2.1 ps (SS), 0.7 ps (FF)
   * - Engine views against flat, every port
     - 3.4 ps (SS), 2.1 ps (FF)
     - 3.6 ps (SS), 2.2 ps (FF)
   * - Placed logic cells slice, top, engine
     - 33,738, 44,028, 313,932
     - 33,749, 44,206, 314,198
   * - Spares, revision cells, decaps: slice and top
     - none
     - 855, 0, 16,673; 950, 16, 98,873
   * - Utilization of the logic, slice (placed and repaired)
     - 57.4%
     - 57.2%, spares 113.5 um2 and decaps 2,703.9 um2 apart
   * - Hold buffers slice, top (share of cell area)
     - 4.21% (3,087 cells), 4.51% (3,963 cells)
     - 4.32% (3,166 cells, 218.6 um2), 4.46% (3,832 cells, 282.7 um2)
   * - SLVT share slice, top, engine
     - 5.3%, 5.6%, 5.3%
     - 6.6%, 6.4%, 6.6%
   * - Full-load power at TT, slice and engine
     - 33.63 mW, 280.7 mW
     - 33.54 mW, 280 mW
   * - Standard-cell leakage at TT (busy window), slice and top
     - 0.068 mW, 0.57 mW
     - 0.072 mW, 0.61 mW
   * - Decaps at TT, slice and top (``make decap-report``)
     - none
     - 42.0 pF and 0.20 uW; 439.7 pF and 2.52 uW
   * - Idle against full load, slice and top
     - 1.7%, 4.1%
     - 1.7%, 4.0%
   * - Static drop VDD / VSS, slice
     - 0.409% / 0.344%
     - 0.425% / 0.357%
   * - Static drop VDD / VSS, top
     - 1.691% / 1.579%
     - 1.686% / 1.575%
   * - First cell of an engine input against its pin
     - 9.06 um (``ring_in_data[2]``)
     - 4.44 um (``ring_in_data[23]``)
   * - Port clock latency ``clk`` SS / TT / FF
     - 435.8 / 328.9 / 269.0 ps
     - 433.7 / 327.0 / 267.5 ps

The slice lost 12.6 ps of setup and 2.8 ps of hold to the spares (section Spare placement above); the engine
kept its margin, and its worst path moved from the partial link's input to the write port's buffer count
(``wr_ready`` to ``u_out_mux.u_buffer.count[3]``). The decaps change neither the drop nor the idle figure
beyond the leakage above, since the sign-off's drop is static and its power check has no view of them. The
leakage figures of both releases are the standard cells' in the busy window of ``make check-power``
(``power_busy.json``, total less macros).

The clock report by slice and SRAM pin is in ``027-clock-report-SS.txt`` and ``027-clock-report-FF.txt``,
copied from ``build/checks/kvg_top``. ``make port-latency`` and ``make handoff`` ran on the trial build,
whose layouts are these byte for byte; the port clock latency is in the integration notes (Port timing),
and the hand-off's LVS netlist holds every instance of the sign-off's export and the decaps besides:

.. code-block:: text

    lvs_netlist: 51283 instances, 34610 as in the sign-off's export and 16673 decaps
    lvs_netlist: 144053 instances, 45180 as in the sign-off's export and 98873 decaps
    handoff: PASS

The same layouts timed at 1.25 ns (``signoff run signoff/NAME.toml -D period_ps=1250 --only timing`` on the
trial build) have +112.7 ps of setup in the slice and +178.7 ps in the engine, with the same hold. Each run
fails one item only, the design's target of 1.111 ns against the 1.25 ns period, as in release 3.0.

Not run in this record: the release runs (Runs, record 029). No LVS deck compares devices in this kit, so
the spares' and decaps' transistors are checked by no one, and no dynamic drop analysis ran.
