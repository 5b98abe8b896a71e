024: release 3.0 from a clean checkout, the 900 MHz grade
=========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit d661fae inside the project's
usual folder, with an empty ``build/``, and took 83 min 43 s. ``make`` built the 900 MHz grade, its default:
the slice from synthesis to GDS at 1.111 ns and its sign-off, the slice's views on that sign-off's
extraction, the engine from its RTL to GDS around them and its sign-off, the engine's views and every own
check. ``--record`` wrote both levels' figures into ``runs/signoff.csv``, the clone's only local change.
Both levels' ``final.def`` came out byte for byte those of the trial build of Runs, record 023.

.. code-block:: text

    SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    CHECKS PASS
    SIGNOFF AND CHECKS PASS

    kvg_slice  setup/func/SS  0.057956 ns, u_merge.lane_b[1] to u_merge.g_lane[0].u_lane.u_mul_new.s1_low[30]
               hold/func/FF   0.008587 ns, u_merge.current_a[9] to u_merge.current_a[6] (scan path)
               power          33.63 mW on the run test=workload, mode func, corner TT
               drop/VDD       0.40929 % (at most 1), drop/VSS 0.34386 %
               goals          die_area_um2 15319 (at most 15319), period_ns 1.111 (at most 1.111)
    kvg_top    setup/func/SS  0.040008 ns, part_data[131] to u_part_router.u_skid.pin_data[131]
               hold/func/FF   0.006839 ns, u_reg_file.ring_rdata[2] to u_reg_file.ring_rdata[19] (scan path)
               power          280.7 mW on the run test=workload, mode func, corner TT
               drop/VDD       1.6907 % (at most 2), drop/VSS 1.5793 %
               goals          page 256, request latency 6 (at most 7), lone page 271 (at most 272),
                              die_area_um2 163820.88, period_ns 1.111 (at most 1.111)
               mutants        93.333 % of all (28 of 30), 100 % of control (20 of 20)

    kvg_slice  rtl: not a full proof, 447 of 18916 compare points rest on 20000 random cycles (merge lanes)
               mutants survivors: rtl/kvg_sram_256x32.sv:11 write_data[29] stuck at 1 (OR-8),
                              rtl/slice_clock.sv:43 '~rst_n | wake' stuck at 1 in the root gate's enable (OR-8)
    kvg_top    mutants survivors: rtl/wr_buffer.sv:51 '!rst_n' stuck at 0 in a port buffer entry's gate
                              enable (OR-9), rtl/slice_clock.sv:28 '~rst_n' inverted in the response gate's
                              enable (OR-8)

    kvg_slice static drop: 0.409%, with the macros at 900 MHz at most 0.460% (VDD), 0.387% (VSS)
    kvg_top static drop: 1.691%, with the macros at 900 MHz at most 1.902% (VDD), 1.777% (VSS)
    kvg_slice idle against full load: 1.7% (limit 15%)
    kvg_top idle against full load: 4.1% (limit 15%)
    engine SLVT: 16776 of 313932 cells, 5.3% (limit 25%)
    kvg_top input 688 ports, farthest 9.063 um (bound 10.00 um): ring_in_data[2]

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 at 1.25 ns (runs/021)
     - Release 3.0 at 1.111 ns (this run)
   * - Setup SS / hold FF, slice's sign-off
     - +64.8 / +8.3 ps
     - +58.0 / +8.6 ps
   * - Setup SS / hold FF, engine's sign-off
     - +136.6 / +7.4 ps
     - +40.0 / +6.8 ps
   * - Setup SS / hold FF, flat
     - +64.7 / +7.4 ps
     - +39.2 / +6.8 ps
   * - Worst port hold at FF, flat
     - +19.0 ps
     - +24.3 ps (``ring_in_data`` into the ring node)
   * - Clock insertion, skew (SS; FF)
     - 445.0 to 525.5 ps, 80.5 ps; 59.0 ps
     - 448.6 to 532.1 ps, 83.5 ps; 60.6 ps
   * - Modelled slice latency against flat
     - 1.9 ps
     - 2.2 ps (SS), 0.7 ps (FF)
   * - Engine views against flat, every port
     - 3.1 ps (SS), 2.1 ps (FF)
     - 3.4 ps (SS), 2.1 ps (FF)
   * - SLVT share slice, top, engine
     - 0%, 0%, 0%
     - 5.3%, 5.6%, 5.3%
   * - Placed cells slice, top, engine
     - 33,995, 41,115, 313,075
     - 33,738, 44,028, 313,932
   * - Hold buffers slice, top (share of cell area)
     - 3.99%, 4.36%
     - 4.21% (3,087 cells), 4.51% (3,963 cells)
   * - Full-load power at TT, slice and engine
     - 32.45 mW, 269.6 mW
     - 33.63 mW, 280.7 mW
   * - Leakage at TT, slice and top
     - 0.816 mW, 0.056 mW
     - 0.840 mW, 0.090 mW
   * - Idle against full load, slice and top
     - 1.4%, 3.8%
     - 1.7%, 4.1%
   * - Static drop VDD / VSS, slice
     - 0.885% / 0.523%
     - 0.409% / 0.344%
   * - Static drop VDD / VSS, top
     - 1.631% / 1.524%
     - 1.691% / 1.579%
   * - Port clock latency ``clk`` SS / TT / FF
     - 431.5 / 324.7 / 265.1 ps
     - 435.8 / 328.9 / 269.0 ps
   * - Scan chains
     - slice 1,488 and 1,489, top core 1,135 and 1,136, ring 358
     - the same lengths; every chain shifts clean in ``make check-scan``

The engine's setup margin fell from +136.6 ps to +40.0 ps, by about the 139 ps that the period lost, and its
worst path is now the partial link's input register, whose share inside the engine is the smallest (386 ps,
specification, section Speed grades). The slice kept most of its margin (+58.0 ps against +64.8 ps) because
SLVT went into the merge unit's adder chains. Full-load power rose 4.1%, less than the 12.5% of the clock,
because the macros' power is the specification's fixed figure in the sign-off. The top's drop rose and the
slice's fell by half with the denser M5 over its macros.

The port cell check passed with its farthest input at 9.06 um (``ring_in_data[2]``) against its 10 um bound,
much closer than release 2.0's 3.9 um. Its bound held, but with under 1 um to spare at that port, and the
cause (the ring inputs' buffers stacking in the south channel's rows) was not traced.

The clock report by slice and SRAM pin is in ``024-clock-report-SS.txt`` and ``024-clock-report-FF.txt``,
copied from ``build/checks/kvg_top``. ``make port-latency`` on this build printed the port clock latency of
the integration notes (Port timing), and ``make handoff`` passed, as did ``make handoff HANDOFF_GRADE=800
HANDOFF_DIR=build/handoff-800``.

.. code-block:: text

    Corner         clk, ps  registers        port registers, ps  ring_clk, ps  registers        port registers, ps
    SS               435.8       9085       958, -14.8 to +21.8         148.8        358        136, -81.6 to +9.5
    TT               328.9       9085       958, -12.6 to +15.4         105.4        358        136, -57.7 to +6.8
    FF               269.0       9085       958, -11.1 to +14.0          82.2        358        136, -44.7 to +5.4

Not run in this record: the release runs (Runs, record 025) and the 800 MHz timing of these layouts (record
025).
