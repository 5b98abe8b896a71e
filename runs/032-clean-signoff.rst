032: release 4.0 from a clean checkout, the smaller outline
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran three times in fresh clones with an empty ``build/``,
each building the 900 MHz grade from synthesis to GDS at both levels, both sign-offs, the views and every own
check. The third is release 4.0's layout.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Commit
     - Time
     - Result
   * - 39734ff
     - 58 min 21 s
     - SIGNOFF PASS at both levels, CHECKS FAIL: check-ir and check-spares
   * - 14b7531
     - 56 min 54 s
     - SIGNOFF AND CHECKS PASS; the engine's ECO qualification then failed rtl (runs/035)
   * - 8d47e56
     - 58 min 5 s
     - SIGNOFF AND CHECKS PASS: release 4.0's layout

The first run (39734ff)
-----------------------

Both sign-offs passed, with a static drop at the top of 1.926% on VDD and 1.832% on VSS against the 2.0%
share. The project's drop report scales the drop by the macros' clock (1.125 at 900 MHz) and failed:

.. code-block:: text

    kvg_top static drop: 1.926% (the specification's share 2.0%), ir check pass
      FAIL  drop/VDD with the macros at 900 MHz: at most 2.167% (1.1251 times the sign-off's)
      FAIL  drop/VSS with the macros at 900 MHz: at most 2.062% (1.1251 times the sign-off's)

Release 3.1 read 1.686% and 1.575%. The engine draws the same 280 mW on an 8% smaller die, whose 50 um bump
grids hold 60 VDD and 55 VSS bumps instead of 66 and 60 (review row AR-5, which the trials had not judged:
their partial power runs of runs/031 had no slice power). With M8 and M9 straps every 5.4 um instead of
10.8 um, on the same engine and with the bumps' feed points written anew, the drop read 0.961% and
1.062%.

``make check-spares`` failed every one of the engine's 52 groups, for instance ``spare_r11c10_hold0 stands at
275292 261900 R0, not at 275292 258930 MX``. The check plans the groups again on the final DEF, whose core
is the extent of its rows; the top's edge rows are removed, so the core is 1.08 um lower than the die, and
the grid's rows, a quarter of the spine from its edges, came 0.27 um off. The grid now takes the spine from
the slices' places.

The second run (14b7531)
------------------------

Everything passed. The metal-only ECO's qualification on this engine then failed the sign-off's rtl check on
revision bit 1, which one of its loads no longer read (runs/035). The flow now holds the revision bits'
cells through placement (8d47e56), which changed the engine's placement: the setup margin at SS fell from
+70.7 to +30.8 ps, with the worst path moving from the request arbiter's output gate to the partial
link's input register.

Release 4.0's layout (8d47e56)
------------------------------

Both levels' ``final.def`` are byte for byte those of the trial builds of the same code (the slice of trial
T3b in runs/031, the engine of the project's own build). ``--record`` wrote both levels' figures into
``runs/signoff.csv``, the clone's only local change.

.. code-block:: text

    SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    CHECKS PASS
    SIGNOFF AND CHECKS PASS

    kvg_slice  setup/func/SS  0.051588 ns, u_merge.u_exp.low_product[12] to u_merge.u_exp.result[29]
               hold/func/FF   0.00637 ns, u_desc.queue[0][15] to desc_payload_q[31] (scan path)
               goals          die_area_um2 15282 (at most 15282 and the locked 15319)
               drop/VDD       0.368 % (at most 1), drop/VSS 0.35814 %
    kvg_top    setup/func/SS  0.030843 ns, part_valid to u_part_router.u_skid.pin_valid
               hold/func/FF   0.007319 ns, u_req_arbiter.fab_req_addr[5] to ...fab_req_addr[8] (scan path)
               goals          die_area_um2 1.505e+05 (at most 1.507e+05 and the locked 1.6382e+05); page 256,
                              merge 64, request latency 6, lone page 271
               power          279.8 mW on the run test=workload, mode func, corner TT
               drop/VDD       0.96129 % (at most 2), drop/VSS 1.0621 %

    kvg_top SS func setup: WNS 31.5 ps, at u_part_router.u_skid.pin_valid$_DFF_P_/D         (flat)
    kvg_top FF func hold: WNS 6.5 ps, at u_slice_6/desc_payload_q[31]$_DFF_P_/SI             (flat)
    kvg_top SS insertion: 56765 sinks, 431.7 to 508.9 ps late;  SS skew: 77.2 ps;  FF skew: 54.8 ps
    kvg_top SS model u_slice_6: min 200.6 against 198.8 flat, max 268.4 against 267.1 flat  (largest gap)
    kvg_slice SLVT 9.5%, hold buffers 4.82%;  kvg_top SLVT 5.8%, hold buffers 4.84%;  engine SLVT 9.0%
    kvg_slice idle against full load: 2.0%;  kvg_top: 4.2%
    kvg_top static drop with the macros at 900 MHz: at most 1.082% (VDD), 1.195% (VSS)
    kvg_top input 688 ports, farthest 4.800 um (scan_en); output 429 ports, farthest 3.762 um
    kvg_slice spares: 45 of 45 groups full, 855 spare cells, 2.50% of 34187 logic cells; worst 17.3 um
    kvg_top spares: 52 of 52 groups full, 988 spare cells, 2.34% of 42253 logic cells; worst 24.7 um
    kvg_top revision: 0x01 drawn in eight pairs, 0x01 in rtl/reg_file.sv

The clock reports by slice and SRAM clock pin are ``runs/032-clock-report-SS.txt`` and
``runs/032-clock-report-FF.txt``, copied unchanged from the run. ``make port-latency`` on the same build:
``clk`` 418.1, 314.2 and 256.5 ps at SS, TT and FF (release 3.1: 433.7, 327.0, 267.5 ps).

Against release 3.1 (runs/027)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.0
     - Release 3.1
   * - Engine die, slice outline
     - 548.64 x 274.32 um (150,503 um2); 133.488 x 114.48 um (15,282 um2)
     - 572.4 x 286.2 um (163,821 um2); 133.81 x 114.48 um (15,319 um2)
   * - Slice utilization at the floorplan, placed and repaired
     - 51.8%, 57.7%
     - 51.6%, 57.2%
   * - Spine's worst window, global route of the routing stage (runs/031)
     - 83.5% of M4, 80.5% of M6; busiest cut 70.5% of M4
     - 83.5%, 83.1%; busiest cut 59.8%
   * - Setup SS / hold FF: slice, engine, flat
     - +51.6 / +6.4 ps; +30.8 / +7.3 ps; +31.5 / +6.5 ps
     - +45.4 / +5.8 ps; +39.7 / +6.7 ps; +40.0 / +5.8 ps
   * - Placed logic cells: slice, top, engine
     - 34,187; 42,253; 315,749
     - 33,749; 44,206; 314,198
   * - Hold buffers: slice, top
     - 4.82% (245.3 um2), 4.84% (300.9 um2)
     - 4.32% (218.6 um2), 4.46% (282.7 um2)
   * - Wire length: slice, top
     - 244,970 um, 778,950 um
     - 240,321 um, 843,893 um
   * - Full-load power at TT: slice, engine; standard-cell leakage: slice, engine
     - 33.56 mW, 279.8 mW; 0.077 mW, 0.65 mW
     - 33.54 mW, 280 mW; 0.072 mW, 0.61 mW
   * - Idle against full load: slice, top
     - 2.0%, 4.2%
     - 1.7%, 4.0%
   * - Static drop VDD / VSS: slice, top
     - 0.368 / 0.358%; 0.961 / 1.062%
     - 0.425 / 0.357%; 1.686 / 1.575%
   * - Insertion and skew, flat: SS, FF
     - 431.7 to 508.9 ps, 77.2 ps; 54.8 ps
     - 445.0 to 523.9 ps, 78.9 ps; 59.5 ps
   * - Port clock latency ``clk``, SS / TT / FF
     - 418.1 / 314.2 / 256.5 ps
     - 433.7 / 327.0 / 267.5 ps

The slice's SLVT share rose from 6.6% to 9.5%; its repair at the reshaped outline used more SLVT cells on
the same worst path class. Nothing else of this run was left out.
