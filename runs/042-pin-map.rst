042: release 4.1's pins kept as a pin map, and a changed netlist that keeps them
================================================================================

Up to release 4.1 the pin placer placed both levels' pins again on every build, so a change of the netlist
moved them: release 4.1's new revision value alone moved 1,114 of the engine's 1,135 pins. Release 4.2 places
them from committed maps of release 4.1's pins (specification, section Pin map). This record covers how the
maps were made, a rebuild of release 4.1 from them, the failing case (a changed netlist of each level built
once with the pin placer and once from the map), and the faults that the floorplan's rules, the generator and
the CI port check were seen to fail on. The own check of the views against the maps and its faults are in Runs,
record 043. No trial here was signed off or released. Every build read release 4.1's clean build (layout
commit 5bf2e8b, Runs, record 039) and wrote into a folder of its own, with 4 threads a run (the engine's
stages at 4, the slice's rebuild to GDS at 8, as in the release build).

The maps
--------

``make pin-map`` at commit a44bcd1 wrote both maps from release 4.1's final DEFs and ran each floorplan stage on
its new map before taking it:

.. code-block:: text

    make pin-map PIN_MAP_FROM=<release 4.1's build> PIN_MAP_SOURCE="release 4.1's routed layouts (...)"

    pin_map kvg_slice: 889 signal pins of .../kvg_slice/final.def written to build/pin_map/kvg_slice.csv
    pin_map kvg_top: 1133 signal pins of .../kvg_top/final.def written to build/pin_map/kvg_top.csv
    pins: 889 pins placed from build/pin_map/kvg_slice.csv
    pins: 889 pins on tracks, 889 within their regions or places, none in a closed stretch, each at least 2 tracks from the next
    pins: 1133 pins placed from build/pin_map/kvg_top.csv
    pins: 1133 pins on tracks, 1133 within their regions or places, none in a closed stretch, each at least 1 tracks from the next
    pins: none within 0.3 um of a kvg_slice edge
    pin-map: PASS, flow/kvg_slice/pin_map.csv and flow/kvg_top/pin_map.csv written

After the review's fixes (c7b4518: pin sizes, spacing, the grid, the channel's stretches, the stricter
generator) the same target wrote the same maps byte for byte, and both floorplan stages also reported ``none
within 0.072 um of the power grid``.

Release 4.1 rebuilt from the maps
---------------------------------

With ``PIN_MAP=rule`` and the rules of a44bcd1, both floorplan DEFs equalled release 4.1's byte for byte, so
moving the placer's settings into ``flow/pin_map.tcl`` changed nothing. From the maps, the first version drew
every pin fixed: the floorplan DEFs then differed from release 4.1's in the state of 889 and 1,132 pins alone,
and the flow to GDS gave the same netlists and extraction, the same DEFs but those states, and GDS files equal
record by record but for their dates (``make compare-build``, 713e799):

.. code-block:: text

    compare_builds: kvg_slice/final.gds: same, 5312808 records, equal but for 165 date records (BGNLIB, BGNSTR)
    compare_builds: kvg_slice/final.def: same, 865521 lines, equal but for 889 pin placement states
    compare_builds: kvg_slice/final.v: same, equal byte for byte
    compare_builds: kvg_slice/final.spef: same, equal byte for byte
    compare_builds: kvg_top/final.gds: same, 12805302 records, equal but for 194 date records (BGNLIB, BGNSTR)
    compare_builds: kvg_top/final_cells.gds: same, 7561848 records, equal but for 158 date records (BGNLIB, BGNSTR)
    compare_builds: kvg_top/final.def: same, 1222432 lines, equal but for 1132 pin placement states
    compare_builds: kvg_top/final.v: same, equal byte for byte
    compare_builds: kvg_top/final.spef: same, equal byte for byte

That trial wrote no views and ran no sign-off, so the target's last line read ``DIFFERENT`` on the files it
lacked. The changed states would have broken the SHA-256 of the ``[frozen]`` sections qualified on release
4.1 (Design review, row PM-5), so the stage now gives each pin the placer's state (placed, and fixed for the
engine's ``clk``), and from c7b4518 on both floorplan DEFs from the maps equal release 4.1's byte for byte.
The GDS writer put the time of writing into the library's and each cell's header; from 3d4ca58 the writers
leave the dates out, and two writes of one layout give the same bytes. The release build (Runs, record 044)
compares every file with release 4.1's.

``make compare-build`` was seen to fail on a copy of release 4.1's build whose slice GDS had one coordinate
moved by 1 nm:

.. code-block:: text

    compare_builds: kvg_slice/final.gds: DIFFERS, record 427813 (type 0x1003) differs
    compare_builds: DIFFERENT

With the channel's narrower stretches of c7b4518, ``PIN_MAP=rule`` no longer gives release 4.1's engine
floorplan, since the placer then has other regions. No release uses it.

The failing case: changed netlists
----------------------------------

The engine was synthesized from a copy of ``rtl/`` with ``eco/revision_03.patch`` applied (revision 0x03),
against release 4.1's slice views. Its netlist differs from release 4.1's in seven lines, the revision bits'
tie cells. In the slice we renamed one register of a copy of ``rtl/fetch_ctrl.sv``, ``landed`` to
``beats_landed``, at its declaration and its four uses. The function is the same, and the netlist differs from
release 4.1's in the names of 16 flops. An equivalent rewrite of ``half_open`` was tried first, and synthesis
gave release 4.1's netlist byte for byte. Each netlist was built through the final stage twice, with
``PIN_MAP=rule`` and from the committed map, at a44bcd1's rules. The rows marked 4.1 are release 4.1's own
netlists built from the map, which gave the clean build's figures again.

Pins moved are counted by ``flow/pin_moves.py`` between the committed map and a map written from the trial's
placed DEF; a pin moved when its centre moved along its edge or its layer changed, and the mean is over the
moved pins. No pin changed edge. Setup and hold at placement are the place stage's, with ideal clocks (the
engine's hold as clk / ring_clk). The spine column is the worst 7 x 7 gcell window of M4 in the place stage's
estimate.

.. list-table:: Placement
   :header-rows: 1
   :widths: 9 22 25 10 11 10 13

   * - Level
     - Build
     - Pins moved (count, mean, max)
     - Setup SS (ps)
     - Hold (ps)
     - Spine M4
     - Farthest first cell
   * - engine
     - 4.1, map
     - 0 of 1,133
     - +93.4
     - +5.1 / +2.5
     - 81.2%
     - 3.990 um
   * - engine
     - 0x03, rule
     - 358, 0.043 um, 0.192 um (``part_data[18]``); 246 changed layer
     - +99.0
     - +5.2 / +2.9
     - 83.0%
     - 4.290 um
   * - engine
     - 0x03, map
     - 0
     - +83.7
     - +5.2 / +2.6
     - 81.4%
     - 3.960 um
   * - slice
     - 4.1, map
     - 0 of 889
     - +36.2
     - +4.3
     - n/a
     - 3.203 um
   * - slice
     - renamed register, rule
     - 847, 2.003 um, 15.768 um (``wr_data[158]``); 421 changed layer, ``clk`` too
     - +29.4
     - +2.6
     - n/a
     - 3.437 um
   * - slice
     - renamed register, map
     - 0
     - +44.1
     - +3.3
     - n/a
     - 3.491 um

.. list-table:: Final stage of the flow (its own extraction)
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Build
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Spine M4, routing stage
   * - engine 4.1 (clean build)
     - +40.4
     - +204.5
     - +6.4
     - 85.2% at the first global route, 84.3% after repair
   * - engine 0x03, rule
     - +62.8
     - +218.3
     - +7.9
     - 85.2%, 2 windows over 85%
   * - engine 0x03, map
     - +75.3
     - +219.9
     - +7.9
     - 85.5%, 2 windows over 85%
   * - slice 4.1, map
     - +44.0
     - +171.9
     - +5.0
     - n/a
   * - slice renamed register, rule
     - +23.8
     - +167.0
     - +8.5
     - n/a
   * - slice renamed register, map
     - +25.2
     - +171.1
     - +8.5
     - n/a

In the engine the new revision moved 358 pins by the pin placer, by 0.19 um at most and 246 of them between
the two layers of an edge; release 4.1's change had moved 1,114 by up to 32.5 um, so the same kind of change
does not move the pins by the same amount. In the slice the rename moved 847 of 889 pins, 15.8 um at most,
``clk`` among them: a change of names alone would have given the engine a new slice abstract. From the maps no
pin moved. The maps cost no timing that these builds show. The engine from the map placed 15 ps under the
rule build and finished 12 ps over it, so the gap is placement noise. Both slice trials lost about 19 ps of
setup against release 4.1's netlist however their pins were placed, so the loss comes from the rename.

The spine read 85.2% and 85.5% of M4 at both trials' routing stages, two windows over the plan's 85%, against
85.2% at release 4.1's first global route. The routes came out clean. The map does not lower that window
(Design review, row PM-2).

The first cells stood within 4.3 um of their pins in every build, since the place stage moves every port
buffer onto its pin whatever the pins are. That figure cannot show what a kept pin costs (row PM-3), so the
distance to the port register was measured as well (below).

The engine around the trial slice
---------------------------------

The rule-placed slice was routed, and its abstract written on its final database with the views stage's
command. The same session on release 4.1's final slice wrote release 4.1's LEF byte for byte. Release 4.1's
engine netlist, placed from the committed engine map against the trial abstract and release 4.1's slice
Liberty, placed at +111.5 ps with a worst M4 window of 75.9%, against +93.4 ps and 81.2% on release 4.1's
abstract, and the busiest cut across the spine rose from 59.7% to 62.6% of M4. The placement followed the new
slice pins and came out no worse, but the engine and chip integration would have taken a new slice abstract.
The map-placed slice's abstract equals release 4.1's, so the engine around it is release 4.1's. That engine was
timed with release 4.1's slice Liberty, since the trial slice had no sign-off extraction for views of its
own, and it was not routed.

Pin to port register
--------------------

``checks/port_reach.py`` (75ef566) walks from each input pin forward, and from each output pin backward,
through buffers, delay cells and inverters to the first clocked cell or macro, and gives the Manhattan distance
from the pin's centre to that register's origin by interface. It ran on the final netlists and DEFs of release
4.1 and of both trials of each level. On release 4.1 it gives ``fab_rsp_last`` 64.4 um, ``part_data[217]``
81.8 um and ``desc_data[42]`` 71.9 um, and ``fab_rsp_data[181]``, the lowest port hold, 61.9 um.

.. list-table:: Mean / largest distance by interface, um
   :header-rows: 1
   :widths: 10 24 22 22 22

   * - Level
     - Interface (ports)
     - 4.1
     - Changed netlist, rule
     - Changed netlist, map
   * - slice
     - ``desc_`` in (42)
     - 93.4 / 103.3
     - 91.4 / 108.6
     - 95.6 / 138.0
   * - slice
     - ``part_`` in (257)
     - 13.4 / 62.4
     - 14.9 / 61.1
     - 14.0 / 61.7
   * - slice
     - ``rsp_`` in (261)
     - 84.3 / 110.0
     - 84.5 / 103.7
     - 84.9 / 102.1
   * - slice
     - ``req_`` out (33)
     - 62.0 / 79.9
     - 65.1 / 79.5
     - 61.9 / 85.4
   * - slice
     - ``wr_`` out (268)
     - 20.1 / 92.0
     - 18.4 / 92.5
     - 19.0 / 92.2
   * - engine
     - ``desc_`` in (50)
     - 61.6 / 71.9
     - 65.7 / 74.2
     - 64.5 / 72.1
   * - engine
     - ``fab_`` in (265)
     - 12.0 / 64.4
     - 11.3 / 64.5
     - 11.3 / 65.1
   * - engine
     - ``fab_`` out (50)
     - 129.8 / 207.4
     - 132.2 / 209.5
     - 131.0 / 209.5
   * - engine
     - ``part_`` in (258)
     - 46.8 / 81.8
     - 46.0 / 82.5
     - 46.1 / 84.0
   * - engine
     - ``ring_`` in (65) / out (66)
     - 11.0 / 19.4; 17.5 / 33.7
     - 10.8 / 18.7; 19.3 / 36.1
     - 11.0 / 19.0; 17.6 / 34.5
   * - engine
     - ``wr_`` out (270)
     - 63.3 / 105.6
     - 63.4 / 105.3
     - 61.5 / 104.9

The interface means of the rule and map builds agree within 4.1 um, and the largest distances within 30 um
(``desc_payload[16]`` in the slice). Single ports move much more, but as much between release 4.1 and the
map build, whose pins are the same, as between rule and map: the rename alone moved ``scan_out[3]``'s register
by 113 um. The long distances come from the floorplan (the slice's response and descriptor pins on the south
edge, its logic up to 110 um north), not from the map. The walk ended elsewhere than on a register for the same
13 slice and 24 engine ports in every build (control inputs on logic, ``scan_en``, the clocks, 14 unused
descriptor bits and ``part_last``). The script measures geometry only; no timing was run on the walked paths.
It was seen to fail on a DEF without one register's component, a COMPONENTS count that does not match, a
line that is not Verilog, a missing DEF and a netlist of another level.

Faults of the rules, the generator and CI's port check
------------------------------------------------------

The engine's floorplan stage at c7b4518, on release 4.1's netlist, with edited copies of the committed map
(Design review, row PM-4):

.. code-block:: text

    ring_in_data[34] over u_slice_5, part_data[116] 0.3 um wide:
    FAIL: pins: part_data[116]: 0.300 x 0.084 um is not the pin size of M5, 0.024 x 0.084 um
    FAIL: pins: ring_in_data[34]: bottom 249.9960 um is outside its region bottom:269.452-279.188
    FAIL: pins: part_data[135] and part_data[116] on top,M5 are under the layer's spacing apart
    FAIL: pins: part_data[116] and part_data[22] on top,M5 are under the layer's spacing apart

    desc_data[29] moved onto the M7 strap at x 278.704 to 279.248 um:
    FAIL: pins: desc_data[29] (M7) lies within 0.072 um of a grid shape

    rst_n's row naming the north edge:
    Error: floorplan.tcl, 201 pins: rst_n: the map's edge top is not the edge that its rectangle touches (bottom)

The generator on a DEF with an M5 pin shape carrying ``SPACING`` and another with ``DESIGNRULEWIDTH`` (row PM-8):
``FAIL: pin_map: ...: pin a has a LAYER shape with a rule (SPACING or DESIGNRULEWIDTH)``, where the first
version had written one-rectangle rows. On release 4.1's DEFs it writes the committed maps byte for byte.

``make map-ports`` (row PM-7) on release 4.1's engine netlist and a copy of the map without ``scan_in[3]``'s
row and with a row ``ghost_port``:

.. code-block:: text

    FAIL: map_ports kvg_top: port scan_in[3] has no row in badmap.csv
    FAIL: map_ports kvg_top: row ghost_port of badmap.csv is no port
    map_ports kvg_top: 1133 port bits, 1133 rows, 1 without a row, 1 rows without a port: FAIL

On the committed maps both levels pass (1,133 and 889 port bits, every one with its row).

Not done
--------

- Each trial ran once; a rename or a new revision moves setup by 10 to 20 ps on its own, more than any gap
  between rule and map.
- No trial was signed off, checked for equivalence or written to GDS; setup and hold at placement are by ideal
  clocks.
- The placing of added ports with the pin placer around the kept pins (row PM-7) is not built.
