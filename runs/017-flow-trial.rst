017: both levels laid out anew from the RTL of release 1.1
===========================================================

Release 2.0 lays both levels out from RTL again, so the engine is no longer an ECO on release 1.0. We ran the
new flow on the RTL of release 1.1 before the write-path change lands: the slice from synthesis to GDS, its
whole sign-off, its views on that sign-off's extraction, then the engine from synthesis to GDS, its views on
the extraction of a partial sign-off, and the view and scan checks. The flow's files are those of commit
a91eb02, the checks those of commit e6039a6. Flows ran on 4 threads, the slice's sign-off on 8.

Runs
----

.. code-block:: text

    make slice-final THREADS=4              1 min 28 s
    make slice-signoff THREADS=8            16 min 26 s, SIGNOFF PASS kvg_slice: 30 passed
    make slice-views THREADS=4              views on build/signoff/kvg_slice/parasitics/CORNER.spef
    make top-final THREADS=4                3 min 43 s, synthesis to GDS
    signoff run signoff/kvg_top.toml --only slack,electrical,crossings --out build/signoff/try-top -j 4
                                            5 min 39 s, SIGNOFF PARTIAL, 3 passed
    make top-views TOP_SIGNOFF_RUN=build/signoff/try-top
    make check-view check-scan check-flat CHECK_TOP_DIR=build/signoff/try-top
                                            PASS, PASS, PASS

The slice's first sign-off was stopped from outside after 11 min 40 s, with every check up to ``rtl`` passed.
It was run again whole. Its extraction was byte for byte the first run's but for the date line. The slice
came out as the signed-off slice of runs/014: 34,795 placed cells, setup +55.4 ps at SS, hold +5.7 ps at FF.

Engine
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs/014, ECO on release 1.0)
     - This run (engine from its own RTL)
   * - Setup at SS, hold at FF, sign-off
     - +97.3 ps, +9.3 ps (whole sign-off)
     - +123.2 ps, +7.9 ps (slack and electrical only; the flow's own report +126.9 ps, +8.5 ps)
   * - Scan flops of the top on no chain
     - 6
     - 0

The sign-off's ``crossings`` check passed as well. The engine's whole sign-off was not run.

Scan
----

Placement swapped 12,007 flops of the top for scan flops, the 12,001 of release 1.0 and the core down flag's
six registers, which are now in the netlist that the flow places. ``make check-scan`` traced every chain of both
routed netlists and shifted a random pattern through each with no wrong or unknown bit.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
   * - Slice chains 0 and 2, 1 and 3
     - 1,486, 1,487
   * - Top bits 32, 33 and 35 to 39
     - 1,456
   * - Top bit 40
     - 1,457
   * - Top bit 34 (``ring_clk``)
     - 358

No chain ends on a synchronizer's first stage. The check now also fails on a flop without scan, and did so on
a copy of the slice's netlist with one planted ``DFFHQNx1`` (``FAIL: 1 flops without scan stand on no
chain``).

Engine views
------------

Every port was judged against 5 ps, the slices' scan ports (bits 0 to 31) and both resets included. The
resets are bounded in the constraints by a maximum delay that ignores clock latency, which no arc of a view
can carry, so both sides of the check time them with the same delay and the latency counted. Worst gaps
(view slack less flat slack):

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - Functional inputs and outputs
     - -3.4 ps (``wr_data[123]`` setup)
     - -2.2 ps (``wr_valid`` setup)
   * - The top's scan ports
     - -3.4 ps (``scan_out[39]`` setup)
     - -2.7 ps (``scan_in[33]`` setup)
   * - The slices' scan ports
     - -3.2 ps (``scan_out[13]`` setup)
     - -3.7 ps (``scan_in[27]`` setup)
   * - Resets
     - +2.3 ps (``rst_n``)
     - +1.6 ps (``rst_n``)
   * - Clock tree paths
     - +2.6 ps (``clk`` min)
     - +1.4 ps (``clk`` min)

In release 1.1 the slices' scan ports were up to 9.1 ps off, since the slice's views were written on the
slice flow's own extraction. With 20 ps added to the ``rst_n`` setup tables of a copy of the engine's
views, the check failed at both corners (-17.7 ps at SS, -18.4 ps at FF).

CI
--

``make slice-ci top-early BUILD=build/ci-try THREADS=8`` ran in an empty build folder and passed in 2 min 48 s:
the placed slice is equivalent to its RTL, its targets are met, and both early sign-offs gave SIGNOFF PARTIAL
with every check they ran passed. It wrote no slice views and ran no sign-off of the routed slice. The
engine's ``lock`` and ``design`` checks passed on the changed configuration.

Not run
-------

The engine's whole sign-off, the source checks of ``make ci`` (bench, coverage and mutants), and the own
checks other than ``check-view``, ``check-scan`` and ``check-flat``.

ECO stage
---------

The ECO stage no longer has a start of its own, so we gave it one. Release 1.0's engine was built from commit
6a83c14 by ``git archive`` around this run's slice views, which are not those of release 1.0, so the start is
not the released layout byte for byte. Then:

.. code-block:: text

    make top-eco TOP_DIR=build/eco-try ECO_START_DIR=build/release-1.0/build/kvg_top ECO_NETLIST=build/kvg_top/synth.v

    roots whose cone differs in structure 2644, of which differ in value 95
    added roots 6, new registers 6
    eco: 574 cells added, 426 removed, 426 nets without pins removed
    eco: new cells legalized, 8180 fill cells gave way, no start cell moved
    eco: timing round 2, worst setup 63.3 ps, worst hold 8.6 ps, 0 slew and 0 load misses

It wrote a ``[frozen]`` section of 6 registers and 426 removed cells. Neither the ECO's final stage nor a
sign-off of it was run.
