023: release 2.0 timed at 1.111 ns, and the first layouts of the 900 MHz grade
==============================================================================

Before any change for the 900 MHz grade we timed release 2.0's routed engine at 1.111 ns, then laid the
slice out at the new period with and without SLVT, and the engine on the first slice that signed off. This
record gives the paths by class, the two findings that changed the design (the core down flag and the
slice's grid) and the figures that the grade's clean run (Runs, record 024) starts from.

Release 2.0 at 1.111 ns
-----------------------

Run 021's layout and extraction, with only the period changed (``KVG_PERIOD_PS=1111``). The engine is timed
on its own registers with each slice by its view at SS, as its sign-off times it, and flat across both
levels by ``checks/flat_timing.tcl``. Cells include the buffers that carry the long spine wires, and wires
are the extracted net delays alone.

.. list-table:: Worst setup path by class, release 2.0's engine at 1.111 ns, SS
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - Class
     - Slack, ps
     - Cells, ps
     - Wires, ps
     - Path
   * - Ready input to a clock gate
     - -1.3
     - 238.9
     - 29.0
     - ``fab_req_ready`` to the request arbiter's output gate. The gate's clock arrives 181 ps before the
       port reference and its RVT cell wants 63 ps of setup.
   * - Spine, waiting counts
     - +37.0
     - 977.1
     - 18.5
     - port buffer count to column 1's waiting count, through its adders
   * - Slice output into the spine
     - +20.5
     - 1159.1
     - 39.1
     - ``u_slice_5`` write data to column 1's stage register (the slice's view arc is counted as a cell)
   * - Engine outputs
     - +46.0
     - 936.7
     - 31.7
     - a slice's scan output to ``scan_out[14]``
   * - Spine into a slice
     - +132.7
     - 462.6
     - 33.2
     - ``scan_in[12]`` into ``u_slice_3``
   * - Spine, grant to column 0
     - +510.8
     - 465.3
     - 17.2
     - the worst path into column 0's grant registers is the reset's; the grant itself has more

Flat, the release 2.0 slice misses 1.111 ns by 74.3 ps inside (``u_merge.u_exp.high_product``), the paths
between the levels keep +20.6 ps and the engine's outputs +37.6 ps (``part_ready``). Hold does not move with
the period. So the slice needs a new layout, the engine's ready inputs and its slice-to-spine paths need
some tens of ps, and the spine's one-cycle paths have room.

The slice at 1.111 ns
---------------------

Synthesis at 1.111 ns from release 2.0's slice RTL, then the flow as released, with LVT alone and with the
SLVT combinational cells added. Synthesis estimates slack with ideal clocks and wire loads by fan-out, so
its figures are far below what placement reaches.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - LVT only
     - LVT and SLVT
   * - Synthesis estimate, worst slack
     - -101.8 ps
     - -76.1 ps
   * - Placement, ideal clocks
     - +22.1 ps
     - +35.0 ps
   * - Flow's final report, setup SS / hold FF
     - +27.7 / +9.5 ps
     - +27.0 / +6.4 ps
   * - Placed cells (no fill or taps)
     - 34,598
     - 34,092, of them 2,984 SLVT (8.8%)

The worst paths of every stage are in the merge unit: the register file's read data (240 ps from its clock)
through a lane's multiplier, and the exp unit's products, both chains of full adders in which cells take
over 95% of the delay. SLVT went into those chains and their fan-in (inverters, full adders, AND and OR
gates), and none into flops, clock buffers or hold cells, as the plan asks. Both variants end near the same
slack, because repair stops at its margin, but SLVT makes the slice 506 cells smaller, so we keep it.

The first SLVT slice, signed off as a whole (8 threads, 15 min), passed slack (+37.0 ps setup at SS) and
every layout check. It failed the bench, coverage, mutants and gate simulation, which all repeat the bench's
runs, and the record, whose figures were release 2.0's. Two findings followed:

- the bench's ``resets`` runs at 1.111 ns saw ``down_seen`` low 1.99 and 1.97 ring cycles after a hard
  reset, where the interface promises two (Design review, row SG-6). The core down flag falls 8 cycles after
  the hard reset, which was exactly one ring cycle at 800 MHz and is 8.9 ns at 900 MHz. The flag now waits
  two cycles more (commit d2bb54d), and both seeds pass at 1.111 ns and at 1.25 ns, with ``down_seen`` low
  from 2.13 and 2.26 ring cycles. The same runs on the old RTL fail at 1.111 ns, run in the simulator alone.
- its static drop passed the sign-off at 0.938% on VDD (0.586% on VSS) with the macros at their 800 MHz
  figures, at the register file, but the drop at 900 MHz macro power bounds to 1.055%, over the slice's
  1.0% share.

The drop's worst node sat on the register file, which takes its current from the one or two M5 straps of each
rail that cross its 8.4 um width on the 5.4 um pitch. A macro grid of M5 straps at 1.35 um over every macro
(commit a1afbeb) took the slice's drop at 1.111 ns to 0.409% on VDD and 0.344% on VSS (``signoff run
--only ir,power``, 8 min), with the worst node now at a clock buffer. The same change also put the slice
back to the released 420 rows (the SLVT netlist alone would have taken 418 at 52%), and its flow now ends at
+49.1 ps of setup at SS and +8.4 ps of hold at FF.

The engine at 1.111 ns
----------------------

On that slice's views, the engine's flow at 1.111 ns with no change of its own (6 threads, about 8 minutes
from synthesis to GDS):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 2.0 at 1.25 ns
     - This run at 1.111 ns
   * - Synthesis, cells and estimate
     - 21,484
     - 21,513, -12.0 ps
   * - Placement, ideal clocks
     - +152.8 ps
     - +90.9 ps
   * - Clock tree, setup / hold before hold repair
     - +89.1 / -92.9 ps
     - +47.4 / -68.8 ps
   * - Global routes, setup / hold before hold repair
     - +45.0 / -85.2 ps
     - +27.3 / -85.7 ps
   * - Flow's final report, setup SS / hold FF
     - +137.3 / +8.1 ps
     - +38.2 / +6.7 ps

Synthesis's estimate misses only on the register file's 32-bit page and flush counters and its head group
register (-12.0 to -1.9 ps), all cells. After placement, with ideal clocks, the classes stand as follows
(cells include the buffers of the long wires, and a slice's view arc counts as a cell):

.. list-table:: Worst setup path by class, the engine's placement at 1.111 ns, ideal clocks, SS
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Class
     - Slack, ps
     - Cells, ps
     - Wires, ps
     - Path
   * - Spine, waiting counts
     - +109.2
     - 922.4
     - 17.1
     - port buffer count to column 0's waiting count, a chain of full adders
   * - Engine outputs
     - +109.6
     - 259.1
     - 17.4
     - the partial router's ready register to ``part_ready``
   * - Ready input to a clock gate
     - +135.5
     - 261.5
     - 60.3
     - ``fab_req_ready`` to a request queue's gate
   * - Slice output into the spine
     - +229.3
     - 1000.8
     - 66.6
     - ``u_slice_2`` write data to column 2's stage register
   * - Spine into a slice
     - +396.2
     - 226.0
     - 75.2
     - ``scan_in[14]`` into ``u_slice_3``

With ideal clocks the clock gates' early clock does not show, and every class has room. We judged that the
layout alone would close the grade, with SLVT and repair at the new period, and kept the engine's flow as
released. The ready inputs' clock gate paths, which missed by 1.3 ps on release 2.0's layout at 1.111 ns,
are not among the worst after repair at the new period. The worst path of the flow's final report runs into the
partial router's pin register.

The sign-off's timing group on that engine (``signoff run --only timing``, 6 threads, 10 min 21 s) passed
with +40.0 ps of setup at SS (``part_data[131]`` into the partial router's pin register) and +6.8 ps of hold
at FF, every port register within 21.7 ps of the port reference against 55.6 ps (5% of 1.111 ns). On its
extraction the own checks ``check-flat``, ``check-view``, ``check-clock``, ``check-port-cells``,
``check-cells`` and ``check-slew`` all passed: flat setup +39.2 ps (SS) and hold +6.8 ps (FF), the engine's
views within 2.1 ps of flat on every port, skew 60.6 ps at FF, the slices' modelled latency within 0.7 ps of
flat at FF, the farthest port cell 4.35 um from its pin, and SLVT 5.3% of the slice's cells, 5.6% of the
top's and 5.3% of the engine's. That build's slice is byte for byte the slice of the clean run (Runs,
record 024), so the clean run was started on it without a further change.
