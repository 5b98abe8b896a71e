039: release 4.1 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit 5bf2e8b with an empty
``build/`` linked to a new folder: synthesis to GDS at both levels with the slice's repair on extracted wires
(specification, section Repair after routing) and the revision at 0x02, both sign-offs, the views and every own
check, ``make check-revision`` among them. It took 56 min 44 s.

.. code-block:: text

    SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    CHECKS PASS
    SIGNOFF AND CHECKS PASS

    kvg_slice  setup/func/SS  0.052196 ns, u_merge.u_exp.low_product[12] to u_merge.u_exp.result[29]
               hold/func/FF   0.00629 ns, u_desc.queue[0][15] to desc_payload_q[31] (scan path)
               goals          die_area_um2 15282; drop/VDD 0.368 %, drop/VSS 0.358 %
    kvg_top    setup/func/SS  0.052968 ns, part_data[194] to u_part_router.u_skid.pin_data[194]
               hold/func/FF   0.006406 ns, u_ring_node.u_skid.u_fifo.entry_0[40] to u_ring_node.ring_out_data[40]
               goals          die_area_um2 150503; page 256, merge 64, request latency 6, lone page 271
               power          279.7 mW on the run test=workload, mode func, corner TT
               drop/VDD       0.961 %, drop/VSS 1.062 %

    kvg_top SS func setup: WNS 23.6 ps, at part_ready                                        (flat)
    kvg_top FF func hold: WNS 6.4 ps, at u_slice_6/desc_payload_q[31]$_DFF_P_/SI             (flat)
    kvg_top FF func ports fab_ inputs (267): hold 12.9 ps at u_rsp_router.root_data[181]$_DFF_P_/D   (lowest port)
    kvg_top SS insertion: 56765 sinks, 432.5 to 504.9 ps late;  SS skew: 72.4 ps;  FF skew: 51.8 ps
    kvg_top SS model u_slice_3: min 199.7 against 197.8 flat, max 267.9 against 266.5 flat  (largest gap)
    kvg_slice SLVT 9.6%, hold buffers 4.65%;  kvg_top SLVT 5.9%, hold buffers 4.18%;  engine SLVT 9.1%
    kvg_slice idle against full load: 2.0%;  kvg_top: 4.2%
    kvg_top static drop with the macros at 900 MHz: at most 1.082% (VDD), 1.195% (VSS)
    kvg_top input 688 ports, farthest 4.410 um (ring_in_data[38]); output 429 ports, farthest 3.990 um
    kvg_slice spares: 45 of 45 groups full, 855 spare cells, 2.51% of 34044 logic cells; worst 17.3 um
    kvg_top spares: 52 of 52 groups full, 988 spare cells, 2.39% of 41262 logic cells; worst 24.7 um
    kvg_top revision: 0x02 drawn in eight pairs, 0x02 in rtl/reg_file.sv
    kvg_top revision: 0x02 drawn, 0x02 in rtl/reg_file.sv, 8 load pins in synthesis   (check-revision)

The slice's route stage found nothing to repair on extracted wires, and its layout is byte for byte that of
the margin run of the release outline at 0 ps (Runs, record 038). The engine's stage matched the clock groups
in three rounds and repaired hold in one:

.. code-block:: text

    kvg_slice  route: extracted round 1, worst hold 5.0 ps at SS/FF, worst setup 44.3 ps at SS, 0 pins over limits
               route: hold repair on extracted wires: 0 rounds, 0 cells added, 0 nets routed again
    kvg_top    route: extracted round 1, worst hold -77.0 ps at SS/FF, worst setup 44.9 ps at SS, 0 pins over limits
               route: round 1 routed 5181 nets again
               route: extracted round 2, worst hold 2.7 ps at SS/FF, worst setup 40.8 ps at SS, 0 pins over limits
               route: hold repair on extracted wires: 1 rounds, 3447 cells added, 5181 nets routed again

Release 4.0's engine stage counted only the nets that had wires when the round began (36 in its one round);
the shared procedure counts every net of a new, moved or resized cell. The engine's port buffers are now held
through its hold rounds too, and the top's hold cells take 4.18% of its cell area against 4.84% in release
4.0.

The clock reports by slice and SRAM clock pin are ``runs/039-clock-report-SS.txt`` and
``runs/039-clock-report-FF.txt``, copied unchanged from the run. ``--record`` wrote both levels' figures into
``runs/signoff.csv``, the clone's only local change. On the same build, in the clone:

.. code-block:: text

    make port-latency      clk 418.9 / 315.4 / 257.8 ps at SS / TT / FF; ring_clk 154.9 / 110.0 / 85.7 ps
    make decap-report      kvg_slice 16402 decaps, 41.1 pF, 0.20 uW at TT; kvg_top 73690 decaps, 312.7 pF, 1.77 uW
    make extraction-gap    hold at FF, worst 100: flow +5.0, sign-off +6.3, gap -0.2 mean, -1.6 lowest (the
                           flow's worst), -2.4 lowest (the sign-off's worst); all 12,899 endpoints -6.8 to +17.2 ps
    make handoff           handoff: PASS
    make figures           doc/figures/kvg_slice_route.png and kvg_top_route.png (the placed slice is unchanged)

The slice's hold repair on extracted wires stops at 3 ps because the flow read at most 2.8 ps above the
sign-off on release 4.0's endpoints under 20 ps of hold. On release 4.1's slice the lowest gap over all
endpoints is -6.8 ps, on an endpoint far from its limit; among the worst 100 it is -2.4 ps.

Against release 4.0 (runs/032)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.1
     - Release 4.0
   * - Slice setup SS / hold FF: the flow's final report; the sign-off
     - +44.0 / +5.0 ps; +52.2 / +6.3 ps
     - +43.3 / +5.1 ps; +51.6 / +6.4 ps
   * - Slice setup SS / hold SS / setup FF / hold FF: the flow's final report; the sign-off
     - +44.0 / +13.3 / +171.9 / +5.0 ps; +52.2 / +14.8 / +183.1 / +6.3 ps
     - +43.3 / +13.3 / +172.8 / +5.1 ps; +51.6 / +14.8 / +184.0 / +6.4 ps
   * - Slice's route stage: rounds on extracted wires, cells added, nets routed again
     - 0, 0, 0 (first extraction +5.0 ps at SS and FF)
     - no such stage; hold padded to 10 ps on global routes
   * - Engine setup SS / hold FF; flat
     - +53.0 / +6.4 ps; +23.6 / +6.4 ps
     - +30.8 / +7.3 ps; +31.5 / +6.5 ps
   * - Lowest port hold at FF, flat
     - +12.9 ps (``fab_`` inputs)
     - +22.0 ps
   * - Engine's route stage: hold rounds, cells added
     - 1, 3,447
     - 1 (36 nets routed again)
   * - Placed logic cells: slice, top, engine
     - 34,044; 41,262; 313,614
     - 34,187; 42,253; 315,749
   * - Hold cells and their area: slice, top
     - 3,405, 236.3 um2 (4.65%); 3,569, 257.7 um2 (4.18%)
     - 245.3 um2 (4.82%); 300.9 um2 (4.84%)
   * - Wire length: slice, top
     - 244,841 um, 776,791 um
     - 244,972 um, 778,952 um
   * - Full-load power at TT: slice, engine; standard-cell leakage (busy window): slice, engine
     - 33.57 mW, 279.7 mW; 0.078 mW, 0.64 mW
     - 33.56 mW, 279.8 mW; 0.078 mW, 0.64 mW
   * - Idle against full load: slice, top
     - 2.0%, 4.2%
     - 2.0%, 4.2%
   * - Static drop VDD / VSS: slice, top
     - 0.368 / 0.358%; 0.961 / 1.062%
     - 0.368 / 0.358%; 0.961 / 1.062%
   * - Insertion and skew, flat: SS; FF
     - 432.5 to 504.9 ps, 72.4 ps; 264.9 to 316.6 ps, 51.8 ps
     - 431.7 to 508.9 ps, 77.2 ps; 54.8 ps
   * - Slice clock pins, flat: SS; FF
     - 206.1 to 238.6 ps; 136.3 to 158.3 ps
     - see runs/032's clock reports
   * - Modelled slice latency against flat, eight placements: SS, FF
     - 1.9 ps, 0.7 ps at most
     - 2.0 ps, 0.7 ps
   * - Engine views against flat, every port: SS, FF
     - within 2.9 ps, 1.9 ps
     - 2.9 ps, 2.0 ps
   * - Port clock latency ``clk``, SS / TT / FF
     - 418.9 / 315.4 / 257.8 ps
     - 418.1 / 314.2 / 256.5 ps
   * - Decaps: slice, top, engine
     - 41.1 pF, 312.7 pF, 641.5 pF
     - 41.0 pF, 311.5 pF, 639.5 pF

The standard-cell leakage is the busy window's leakage less the macros' in ``power_busy.txt`` of
``make check-power``, to 0.01 mW on both builds; runs/032 gave 0.077 and 0.65 mW by another rounding. The
drop and the power are those of the macros, which did not move, so they equal release 4.0's to the figures
shown. The engine's setup at SS rose by 22 ps: release 4.0's worst path, ``part_valid`` into the partial
link's input register, now has +91.4 ps, and the worst is another input of the same register stage
(``part_data[194]``).
Flat setup is lower than the engine's own (+23.6 ps at the output ``part_ready``), as the flat check times
outputs from the mean arrival at the engine's registers. The lowest port hold is 12.9 ps, the margin that the
engine's route stage keeps at every port (12 ps); release 4.0 had more by chance.

The spine's worst 7 x 7 gcell window at the routing stage's first global route read 85.2% of M4, one window
over the plan's 85% bound (section Spine tracks by cut), and 84.3% after the repair on global routes:

.. code-block:: text

    route_spine.txt   M4  1656 windows, mean 53.9%, max 85.2% at 247.4, 154.5 um, 1 over 85%, worst cut 67.5%
                      M6  1656 windows, mean 50.6%, max 82.7%, 0 over 85%, worst cut 64.2%
    groute_spine.txt  M4  max 84.3%, M6 82.3%, none over 85%; gcells over capacity: M4 1
    release 4.0       route_spine.txt M4 max 84.7%, M6 84.4%, none over 85%

No gcell was over capacity at the first global route, and detailed routing and the sign-off's routing and drc
checks passed. The window lies at the upper row's pin edge, 27 um west of the middle channel; release 4.0's
worst lay on the same edge at x = 387.0 um. The engine's netlist changed with the revision value (21,549
synthesized cells against 21,555), and placement moved. The flow reports the bound and does not fail on it;
it stays listed as a miss of the plan's bound.

Not run on this build: the metal-only ECO stages (their qualification on these layouts is in a record of its
own), and the engine's extraction against its sign-off's (``make extraction-gap`` covers the slice only).
