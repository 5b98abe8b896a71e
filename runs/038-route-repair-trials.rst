038: the slice's hold repair on extracted wires, on trial T1's outline and on release 4.0's
===========================================================================================

Release 4.1 repairs the slice's hold on extracted wires after detailed routing (specification, section Repair
after routing; ``flow/route_repair.tcl``). This record holds the failing case first, trial T1 of runs/031, and
the runs that set the global-route hold margin. Each ran the slice's route and final stages on a copy of a
clock tree database that earlier stages had built:

.. code-block:: text

   make -o BUILD/kvg_slice/4_cts.odb -o BUILD/kvg_slice/synth.v BUILD=BUILD THREADS=4 slice-final \
        ROUTE_GROUTE_HOLD_MARGIN=M [T1's OUTLINE_* values]
   signoff run signoff/kvg_slice.toml -D build=BUILD -D period_ps=1111 --only timing -j 4 --out BUILD/signoff_timing

T1's database is the trial's own: ``make slice-final`` from release 3.1's synthesis netlist with T1's outline
(``OUTLINE_SPINE=57.24 OUTLINE_MIDDLE_CHANNEL=10.0 OUTLINE_OUTER_CHANNEL=1.0 OUTLINE_END_BAY=0.5``) gave a
``4_cts.def`` byte for byte as in runs/031. The release outline's is that of a build of main at 69e7306,
byte for byte as release 4.0's. The scripts are those of 4387482 with the list of added cells of 2187e1a.

The failing case
----------------

With the global-route margin of release 4.0 (10 ps), T1's slice routes exactly as in runs/031, and the first
extraction finds the same miss. One round repairs it:

.. code-block:: text

   route: extracted round 1, worst hold -11.9 ps at SS/FF, worst setup 38.7 ps at SS, 0 pins over limits
   route: round 1 routed 851 nets again
   route: extracted round 2, worst hold 9.8 ps at SS/FF, worst setup 38.2 ps at SS, 0 pins over limits
   route: hold repair on extracted wires: 1 rounds, 427 cells added, 851 nets routed again

With release 4.1's margin of 0 ps the first extraction reads -2.2 ps, and the round adds 477 HB1xp67 and 34
HB2xp67 (511 cells, 1,026 nets routed again). The sign-off's timing group passes on both. (Runs, record 031 gives -8.5 ps for T1, the flow's final report at
FF; the sign-off's timing run of that trial read -8.8 ps.)

.. list-table:: T1's slice, sign-off timing group
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - runs/031 (no repair on extracted wires)
     - Margin 10 ps, repair
     - Margin 0 ps, repair (release 4.1)
   * - Timing group
     - FAIL (slack, 30 of 36)
     - PASS (8 groups)
     - PASS (8 groups)
   * - Hold at FF, worst
     - -8.8 ps at ``part_data_q[119]/D``
     - +9.7 ps
     - +9.5 ps
   * - ``part_data_q[119]/D`` at FF
     - -8.8 ps
     - +45.0 ps
     - +41.2 ps
   * - Hold at SS, worst
     - -11.3 ps
     - +24.3 ps
     - +24.3 ps
   * - Setup at SS
     - +51.3 ps
     - +51.0 ps
     - +53.0 ps
   * - Logic cells placed
     - 34,554
     - 34,981
     - 34,842

The first version of the stage failed here: it let hold repair resize the port buffer ``input3440`` from
BUFx2 to HB1xp67, which then drove ``part_data_q[44]/D`` at 0.406 ns of slew against 0.32 ns, and the timing
group's electrical check failed (``slew/func/SS: 2 pins over``). The stage now holds the port nets and their
port buffers for the rounds, mends slew and load in each round, and fails if a pin is still over its limit.

Global-route margin
-------------------

.. list-table:: The same database routed with three margins
   :header-rows: 1
   :widths: 13 9 14 14 12 12 12 14

   * - Outline
     - Margin
     - Global-route hold
     - Extracted hold, first round
     - Added on extracted wires
     - Hold cells (HB)
     - Logic cells
     - Flow's final setup SS / hold FF
   * - Release 4.0
     - 10 ps
     - +10.0
     - +5.1
     - 0
     - 3,825
     - 34,187
     - +43.3 / +5.1
   * - Release 4.0
     - 5 ps
     - +7.7
     - +5.2
     - 0
     - 3,348
     - 33,912
     - +41.0 / +5.2
   * - Release 4.0
     - 0 ps
     - +7.7
     - +5.0
     - 0
     - 3,641
     - 34,044
     - +44.0 / +5.0
   * - T1
     - 10 ps
     - +10.0
     - -11.9
     - 427
     - 3,917
     - 34,981
     - +38.3 / +9.8
   * - T1
     - 5 ps
     - +8.2
     - +0.3
     - 456
     - 3,818
     - 34,884
     - +37.1 / +9.8
   * - T1
     - 0 ps
     - +7.7
     - -2.2
     - 511
     - 3,751
     - 34,842
     - +38.0 / +9.8

Even at a margin of 0 the global routes read at least +7.7 ps of hold, since the clock tree stage pads hold
to 10 ps on placement wires. The counts move by some hundreds of cells from one route to the next, but in
both outlines a margin of 0 left fewer hold cells and fewer logic cells than 10 ps, with the same extracted
result. Release 4.1 takes 0. On release 4.0's outline the repair on extracted wires then adds nothing (+5.0 ps
against the 3 ps at which it stops), and that slice is byte for byte the slice of release 4.1's clean build.

Not run
-------

Only the timing group of the sign-off ran on the trial slices; the T1 layouts had no whole sign-off, no
engine around them and no flat timing. The margin runs are one route each, so the cell counts carry the
route-to-route spread.
