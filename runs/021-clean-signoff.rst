021: release 2.0 from a clean checkout, with the port buffers on their ports
============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit a13b1c6 inside the project's
usual folder, with an empty ``build/``, and took 79 min 34 s. It built the slice from synthesis to GDS and
signed it off, wrote the slice's views on that sign-off's extraction, built the engine from its RTL to GDS
around them and signed it off, wrote the engine's views and ran every own check. ``--record`` wrote both
levels' figures into ``runs/signoff.csv``, which is the clone's only local change besides the engine's layout
picture that ``make figures`` then drew from this build (``doc/figures/kvg_top_route.png``).

From b26dd9f (runs/018) to a13b1c6 the build's inputs changed only in the engine's flow: the port buffers
are moved onto their ports and held there (runs/020). The slice's ``final.def`` came out byte for byte that
of runs/018, and the engine's that of runs/020.

.. code-block:: text

    SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    CHECKS PASS
    SIGNOFF AND CHECKS PASS

    kvg_slice
    PASS  rtl          7 of 7 items passed, 513 s
            note: not a full proof: 446 of 18916 compare points rest on 20000 random cycles (u_merge.g_lane[0]...
    PASS  mutants      2 of 2 items passed, 1012 s
            note: survivor 1 (all): rtl/kvg_sram_256x32.sv:11: u_table.u_table.write_data[29] stuck at 1
            note: survivor 11 (all): rtl/slice_clock.sv:43: '~rst_n | wake' stuck at 1 in the root gate's enable
    kvg_top
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 1429 s
            note: survivor 19 (all): rtl/wr_buffer.sv:51: '!rst_n' stuck at 0 in a port buffer entry's gate enable
            note: survivor 24 (all): rtl/slice_clock.sv:28: '~rst_n' inverted in the response gate's enable
    PASS  drc          3 of 3 items passed, 2262 s
    PASS  goals        5 of 5 items passed, 0 s

    engine_view of kvg_top: PASS
    kvg_top SS input setup: 685 ports, worst gap +2.2 ps at scan_in[36]
    kvg_top SS output setup: 429 ports, worst gap -3.1 ps at scan_out[20]
    kvg_top SS input hold: 685 ports, worst gap -2.5 ps at fab_rsp_valid

The goals include ``bench_lone_page_cycles`` at 271 against 272. The surviving mutants are those of OR-8 and
the port buffer's gate enable of OR-9 (``doc/design_review.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/018 (b26dd9f)
     - This run (a13b1c6)
   * - Slice setup at SS, hold at FF (own sign-off)
     - +64.8 ps, +6.1 ps
     - +64.8 ps, +6.1 ps (the same slice)
   * - Engine setup at SS, hold at FF (own sign-off)
     - +149.2 ps, +7.6 ps
     - +136.6 ps, +7.4 ps
   * - Flat setup (SS), hold (FF)
     - +64.7 ps, +7.6 ps
     - +64.7 ps, +7.4 ps
   * - Worst port hold at FF, flat
     - +16.3 ps (``part_data``)
     - +19.0 ps (``desc_data`` into the descriptor ingress's pin register)
   * - Clock insertion, flat skew (SS; FF)
     - 444.6 to 527.4 ps, 82.8 ps; 61.4 ps
     - 445.0 to 525.5 ps, 80.5 ps; 272.0 to 331.0 ps, 59.0 ps
   * - Modelled slice latency against flat
     - 1.9 ps
     - 1.9 ps (SS), 0.6 ps (FF)
   * - Engine power, static drop VDD / VSS
     - 269.6 mW, 1.63% / 1.52%
     - 269.6 mW, 1.63% / 1.52%
   * - Top registers, synthesized cells top, engine
     - 9,441, 21,484, 242,508
     - the same netlists
   * - Placed cells slice, top, engine
     - 33,995, 41,270, 313,230
     - 33,995, 41,115, 313,075
   * - Hold buffers slice, top
     - 3.99%, 4.33%
     - 3.99%, 4.36%
   * - Idle power slice, top
     - 1.4%, 3.8%
     - 1.4%, 3.8%
   * - Engine view against flat (5 ps)
     - fails on ``scan_in[11]`` (5.9 ps at SS, 5.0 ps at FF); every other port within 3.0 ps
     - every port within 3.1 ps at SS and 2.1 ps at FF; clock tree paths 2.4 ps; resets 2.2 ps
   * - Scan chains
     - 41 chains; slice 1,488 and 1,489, top core 1,135 and 1,136, ring 358
     - the same; every chain shifts clean in ``make check-scan``

The engine lost 12.6 ps of setup margin against runs/018. In both runs the sign-off's worst setup path ends at
the request arbiter's output clock gate enable (``u_req_arbiter.u_output_gate.u_cell``), with the arbiter's
queue gates next; why that path came out 12.6 ps slower in the new placement was not traced. Placed cells are counted
from each level's ``final.def`` without tap, fill and decap cells. The clock report by slice and SRAM pin is in
``021-clock-report-SS.txt`` and ``021-clock-report-FF.txt``, copied from ``build/checks/kvg_top``.

Port clock latency
------------------

``make check-flat`` prints the mean clock arrival at the top's own registers, which chip integration balances
to (``doc/integration.rst``, Port timing). At TT, ``checks/flat_timing.tcl`` was run by hand on this build in
functional mode, after the release commit; it passed there as well.

.. code-block:: text

    kvg_top SS func reference clk: 431.5 ps, mean of 9083 registers; 957 port registers from 419.2 to 449.5 ps
    kvg_top SS func reference ring_clk: 152.4 ps, mean of 358 registers; 136 port registers from 68.5 to 166.2 ps
    kvg_top TT func reference clk: 324.7 ps, mean of 9083 registers; 957 port registers from 317.3 to 337.4 ps
    kvg_top TT func reference ring_clk: 108.2 ps, mean of 358 registers; 136 port registers from 48.8 to 117.8 ps
    kvg_top FF func reference clk: 265.1 ps, mean of 9083 registers; 957 port registers from 259.1 to 275.1 ps
    kvg_top FF func reference ring_clk: 84.2 ps, mean of 358 registers; 136 port registers from 38.5 to 91.5 ps
