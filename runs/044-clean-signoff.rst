044: release 4.2 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit 621690d with an empty
``build/`` linked to a new folder: synthesis to GDS at both levels with the pins placed from the committed
maps (specification, section Pin map), both sign-offs, the views and every own check, ``make check-pins``
among them. It took 57 min 13 s.

.. code-block:: text

    pins: 889 pins placed from flow/kvg_slice/pin_map.csv
    pins: 889 pins on tracks, 889 within their regions or places, none in a closed stretch, each at least 2 tracks from the next
    pins: none within 0.072 um of the power grid
    pins: 1133 pins placed from flow/kvg_top/pin_map.csv
    pins: 1133 pins on tracks, 1133 within their regions or places, none in a closed stretch, each at least 1 tracks from the next
    pins: none within 0.3 um of a kvg_slice edge
    pins: none within 0.072 um of the power grid

    SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    check-pins of kvg_slice: LEF, DEF, GDS: 889 signal pins, 0 missing, 0 extra, 0 moved: PASS
    check-pins of kvg_top: LEF, DEF, GDS: 1133 signal pins, 0 missing, 0 extra, 0 moved: PASS
    CHECKS PASS
    SIGNOFF AND CHECKS PASS

    kvg_slice  setup/func/SS  0.052196 ns   hold/func/FF  0.00629 ns
               goals          die_area_um2 15282; drop 0.368 % (VDD), 0.358 % (VSS)
    kvg_top    setup/func/SS  0.052968 ns   hold/func/FF  0.006406 ns
               goals          die_area_um2 150503; page 256, merge 64, request latency 6, lone page 271
               power          279.7 mW (slice 33.57 mW) on the run test=workload, mode func, corner TT
               drop           0.961 % (VDD), 1.062 % (VSS)

    kvg_top SS func setup: WNS 23.6 ps, at part_ready                                        (flat)
    kvg_top FF func hold: WNS 6.4 ps, at u_slice_6/desc_payload_q[31]$_DFF_P_/SI             (flat)
    kvg_top FF func ports fab_ inputs (267): hold 12.9 ps at u_rsp_router.root_data[181]$_DFF_P_/D   (lowest port)
    kvg_top SS insertion: 56765 sinks, 432.5 to 504.9 ps late;  SS skew: 72.4 ps;  FF skew: 51.8 ps
    kvg_top SS model u_slice_3: min 199.7 against 197.8 flat, max 267.9 against 266.5 flat  (largest gap)
    kvg_top view: every port within 2.9 ps (SS) and 1.9 ps (FF) of flat
    kvg_slice SLVT 9.6%, hold buffers 4.65%;  kvg_top SLVT 5.9%, hold buffers 4.18%;  engine SLVT 9.1%
    kvg_slice idle against full load: 2.0%;  kvg_top: 4.2%
    kvg_top static drop with the macros at 900 MHz: at most 1.082% (VDD), 1.195% (VSS)
    kvg_top input 688 ports, farthest 4.410 um (ring_in_data[38]); output 429 ports, farthest 3.990 um
    kvg_slice spares: 45 of 45 groups full, worst 17.3 um;  kvg_top spares: 52 of 52 groups full, worst 24.7 um
    kvg_top revision: 0x02 drawn, 0x02 in rtl/reg_file.sv, 8 load pins in synthesis   (check-revision)
    kvg_top spine M4: 85.2% at 247.4, 154.5 um, 1 window over 85% (routing stage's first global route)

``--record`` wrote no change into ``runs/signoff.csv``: every figure equals release 4.1's. The clock reports
by slice and SRAM clock pin are ``runs/044-clock-report-SS.txt`` and ``runs/044-clock-report-FF.txt``, copied
unchanged from the run; they differ from record 039's only in the first line, which names the commit. ``make
figures`` on the build wrote the three committed layout pictures again byte for byte.

On the same build, in the clone:

.. code-block:: text

    make port-latency      clk 418.9 / 315.4 / 257.8 ps at SS / TT / FF; ring_clk 154.9 / 110.0 / 85.7 ps
    make decap-report      kvg_slice 16402 decaps, 41.1 pF, 0.20 uW at TT; kvg_top 73690 decaps, 312.7 pF, 1.77 uW
    make figures           doc/figures/*.png written again, equal to the committed pictures

The same layouts as release 4.1
-------------------------------

``make compare-build COMPARE_REF=<release 4.1's clean build>`` (at 883a0e2, which also names a SPEF header's
date) compared every file that the hand-off takes with release 4.1's clean build of Runs, record 039:

.. code-block:: text

    compare_builds: kvg_slice/final.gds: same, 5312808 records, equal but for 165 date records (BGNLIB, BGNSTR)
    compare_builds: kvg_slice/final.def, final.v, final.spef, views/kvg_slice.lef, _ss/_tt/_ff.lib: equal byte for byte
    compare_builds: signoff/kvg_slice/layout/final.def, final.v: equal byte for byte
    compare_builds: signoff/kvg_slice/parasitics/SS.spef, TT.spef, FF.spef: 2100778 lines, equal but for the header's date
    compare_builds: kvg_top/final.gds: same, 12805302 records, equal but for 194 date records (BGNLIB, BGNSTR)
    compare_builds: kvg_top/final_cells.gds: same, 7561848 records, equal but for 158 date records (BGNLIB, BGNSTR)
    compare_builds: kvg_top/final.def, final.v, final.spef, views/kvg_top.lef, _ss/_tt/_ff.lib: equal byte for byte
    compare_builds: signoff/kvg_top/layout/final.def, final.v: equal byte for byte
    compare_builds: signoff/kvg_top/parasitics/SS.spef, TT.spef, FF.spef: 2749322 lines, equal but for the header's date
    compare_builds: SAME LAYOUTS

The first run of the target at 621690d stopped on the sign-off's SPEF, whose third line holds the time of
extraction (``*DATE "00:57:21 Saturday December 26, 2026"`` against ``"21:34:17 Friday December 25, 2026"``);
883a0e2 names that line as a date, as it names the GDS's. Release 4.1's GDS holds the time of its writing in
the library's header and each cell's, and release 4.2's GDS writers leave the dates out, so the two cannot
be equal byte for byte. Every other record is. Streaming release 4.2's slice DEF a second time gave its GDS
byte for byte. Release 4.2 therefore shares release 4.1's base layers and keeps revision 0x02 (specification,
sections Revision field and Pin map). The final DEFs' SHA-256 (engine 15319dbc...42df, slice 13daa149...578d)
are those that the ``[frozen]`` sections of ``eco/revision_03_spine_buffer.txt`` and
``eco/slice_spare_flop_41.txt`` name as their start, so both qualified fix lists (Runs, record 041) stand for
release 4.2's build as they are.

Not run here
------------

No metal-only ECO stage ran on this build: its layouts are release 4.1's, on whose copies both stages were
qualified (Runs, record 041). The spine's worst M4 window stays at 85.2%, one window over the plan's 85%, as in
release 4.1 (Design review, row PM-2).
