026: hold cells in front of the engine's port buffers
=====================================================

In release 3.0's engine (the build of Runs, record 024) ``make check-port-cells`` passes, but its farthest
input is ``ring_in_data[2]`` at 9.06 um against the bound of 10 um, and ``ring_in_data[7]`` follows at
8.10 um. Every other input's first cell stands within 5.6 um of its pin. This record finds why and tries the
fix on the engine's routing stage alone.

Cause
-----

Both ports' first cell is a hold cell, not their port buffer. Placement puts the port buffer of
``ring_in_data[2]`` (``input9442``) 1.46 um from the pin, and it stays there through the clock stage. The
hold repair on extracted routes in ``flow/kvg_top/route.tcl`` then padded the port's path to the ring node's
skid register. The port buffers are dont_touch, but the nets from the pins to them were not, so the repair
put two of its delay cells on the port's own net, between the pin and the buffer. In the routed layout the
path zigzags up the channel and back:

.. code-block:: text

    ring_in_data[2] pin (289.04, 0) > hold20752 HB3xp67 (289.55, 8.64) > hold20753 HB1xp67 (289.98, 4.59)
      > input9442 BUFx3 (288.25, 1.08) > hold23180 HB1xp67 (288.31, 16.74) > pin_data[2] flop (288.68, 16.47)

The repair places a new cell at its driver, here the pin at the foot of the middle channel. The 285 pins of
the ring, descriptor, scan, clock and reset ports stand there on the bottom edge, and so do their port
buffers. In the routed layout the channel's foot (x from 281.0 to 291.3 um) is 97% filled with cells below
4.32 um and 96% below 8.64 um, and 25.4 of the 33.0 um2 of cells in the lowest 4.32 um are the port buffers
that repair may not move. The legalizer therefore pushed the new cells up the channel to the first free sites,
8.6 and 7.8 um inside. The route log of that run, where one round repaired hold:

.. code-block:: text

    route: hold round 1, worst extracted hold -79.5 ps
    [INFO RSZ-0046] Found 830 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3914 hold buffers.
    route: hold round 2, worst extracted hold 6.7 ps

The same happened on 76 inputs in all (52 of ``part_data``, 16 of ``fab_rsp_data``, 4 of ``fab_rsp_tag``, the
two ring inputs, ``scan_en`` and ``wr_ready``). On the others the hold cell found room within 5.6 um of the
pin, so the check passed. No output was affected.

Fix
---

``flow/kvg_top/route.tcl`` makes every port net dont_touch before the hold rounds, so that the repair pads
behind the port buffer, near the registers. The port buffer stays the first cell of every port.

Runs
----

On release 3.0's slice and the engine's ``4_cts.odb`` (copied from the build of run 024), 4 threads, commit
9278a13: ``make build/kvg_top/final.odb`` with synthesis, floorplan, placement and clock tree held by
``-o`` (1 min 11 s), then ``make check-port-cells`` on both final DEFs. The global route summary came out
the same as run 024's, and so did the hold repair's first round up to its cell count (3907 inserted). Both
routes end with 0 DRC and 0 antenna violations and no slew, load or fan-out violators.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - This run
   * - Farthest input, first cell
     - 9.063 um, ring_in_data[2] (hold20752, HB3xp67)
     - 4.518 um, part_data[215] (input9290, BUFx3)
   * - ring_in_data[2], ring_in_data[7], scan_en
     - 9.063, 8.100, 5.547 um
     - 1.459, 3.804, 0.741 um
   * - Ports whose first cell is a hold cell
     - 76
     - 0
   * - Farthest output, ring clock
     - 4.350 um, 37.476 um
     - 4.350 um, 37.476 um
   * - Setup at SS, hold at SS (flow, extracted)
     - +38.2 ps, +27.9 ps
     - +37.9 ps, +28.3 ps
   * - Setup at FF, hold at FF (flow, extracted)
     - +197.0 ps, +6.7 ps
     - +197.3 ps, +6.7 ps
   * - TNS
     - 0
     - 0
   * - Least hold at FF from the 76 ports
     - +38.2 ps (fab_rsp_tag[6])
     - +35.7 ps (ring_in_data[7])
   * - Hold cells, area
     - 3963, 286.6 um2
     - 3956, 286.4 um2

Timing is the flow's own extraction and reports (``reports/final_summary.txt``) plus one session on each
final database with the final constraints. The ports' hold stays above the 12 ps that the route stage
reserves for them.

Not run on this layout: the sign-off, the GDS, the engine's views and every other own check (``check-view``
and ``check-flat`` among them, which time the ports). Synthesis, floorplan, placement and the clock tree were
not rebuilt, and the 800 MHz grade was not tried. The ECO stage (``flow/kvg_top/eco.tcl``) repairs hold in
the same way and still leaves port nets open to it. It was not changed, since no ECO was run to try it.
