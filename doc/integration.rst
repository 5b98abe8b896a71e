Integration notes
=================

The KV gather and reduction engine (``kvg_top``) is one hard block of the die, placed four times. It is a
2:1 rectangle with eight hardened slices (``kvg_slice``) inside, built in ASAP7 at SS, 0.63 V, 100 C, in
two speed grades: 900 MHz (releases 3.0 to 4.3) and 800 MHz (release 2.0, which a layout of the 900 MHz grade
also meets). Release 3.1 is release 3.0's function with spare cells, a revision field drawn in metal and decaps
in the fill (section Spare cells and the revision field). Release 4.0 is release 3.1's function and grade in a
smaller outline (section Outline and pins): the slice is 133.488 x 114.48 um and the engine's die 548.64 x
274.32 um, against 133.81 x 114.48 um and 572.4 x 286.2 um up to release 3.1 (specification, sections
Clocking and floorplan and Area recovery). Release 4.1 is release 4.0's function, grade and outline on new
base layers of both levels, with the slice's hold repaired on extracted wires (specification, section Repair
after routing) and the ID register's revision at 0x02. Release 4.2 is release 4.1's layouts, rebuilt with
both levels' pins placed from committed pin maps of release 4.1's pins, so that a later netlist moves no pin
(section Outline and pins). Release 4.3 mends three faults of release 4.2's function in the RTL and lays both
levels out again on new base layers with revision 0x04, keeping the pin maps: a FLUSH or CLEAR that waited
behind other descriptors could let the next set's partials into its set and stop the slice, the response
drop window after a reset ended two cycles early when no beat came, and an empty partial after a NaN
maximum set the maximum to -inf (section Software and the fabric, and the specification's sections
Descriptors, flush and clear and Running state and partials). Its ports and registers are specified in the interface notes (Interfaces of the KV
gather engine), and its design, budgets and reset lengths in the specification (KV gather and reduction
engine).

Views
-----

The RTL (``rtl/``, one module per file) is delivered, and ``kvg_top`` instantiates the eight slices without
parameter overrides. ``make handoff`` gathers the views of both levels into
``build/handoff`` (or the folder that HANDOFF_DIR names), one folder a level, each file named by its level.
It builds nothing. A view that is missing, older than its level's final database, or written from another
functional SDC than the one checked out stops it before anything is copied, and so does a sign-off run
(``build/signoff/LEVEL``, or the folder that HANDOFF_RUNS names) whose equivalence check did not pass, since
both netlists come from that run. The targets in the table build the views. ``make signoff`` builds all of
them, the engine's LEF and Liberty after the engine's sign-off run, whose extraction they are written on. ``make handoff`` then
checks each LEF against its GDS and both against the level's pin map (section Outline and pins), and
``SHA256SUMS`` in each folder lists the checksums of its files.

.. list-table::
   :header-rows: 1
   :widths: 20 7 28 45

   * - File
     - Level
     - Built by
     - Checked
   * - ``kvg_slice.gds``
     - slice
     - ``make slice-final``, the final DEF streamed with the cells' layouts. The SRAMs and the register file
       stay empty cells, since the kit draws none.
     - The sign-off's drc and lvs of the slice. The engine's lvs traces its wires to the slice's pins in it
       (runs/010).
   * - ``kvg_top.gds``
     - top
     - ``make top-final``, the engine's final DEF streamed, with the routed slice's GDS read into its empty
       slice cell.
     - The sign-off's drc and lvs of the engine, each slice traced to its pins and not checked inside
       (runs/010).
   * - ``kvg_slice.lef``
     - slice
     - ``make slice-views``, in the SS session.
     - ``make check-lef``, against the GDS. Outline, extent and every pin shape and label agree. The
       engine's sign-off compares its pins with the slice's Liberty and model (runs/010).
   * - ``kvg_top.lef``
     - top
     - ``make top-views``, in the SS session.
     - ``make check-lef``. Outline, extent and every pin shape and label agree with the GDS (runs/010).
   * - ``kvg_slice_ss.lib``, ``kvg_slice_tt.lib``, ``kvg_slice_ff.lib``
     - slice
     - ``make slice-views``, one corner a session, after the slice's sign-off run, on the sign-off's
       extraction of that corner and the functional SDC without its driving cells.
     - The modelled clock latency against flat timing in each of the eight placements at SS and FF, at
       most 2.2 ps apart against the 25 ps allowed (runs/024). The engine is synthesized, laid out and
       signed off with them, and ``make check-view`` compares the engine's ports, which pass through them,
       with flat timing (runs/024).
   * - ``kvg_top_ss.lib``, ``kvg_top_tt.lib``, ``kvg_top_ff.lib``
     - top
     - ``make top-views``, one corner a session, after the engine's sign-off run, on the sign-off's extraction
       of that corner and the functional SDC without its driving cells. Each clock's clock tree tables are
       moved by its derated share, the slices' internal latency counted. The views leave out path exceptions
       given with ``-through`` or ``-to``, so they may be slightly tighter than the engine.
     - ``make check-view``, against flat timing of the routed engine on the sign-off's netlists and extraction
       at SS and FF, port by port, every port judged at 5 ps, the resets with their clock latency counted on
       both sides. In release 4.1 every port agrees within 2.9 ps at SS and 1.9 ps at FF, and the resets
       within 1.9 ps (runs/039). Every port's first cell inside the engine
       stands on the port, 4.4 um from its pin at most (``make check-port-cells``), so the view's lumped pin
       load holds (runs/020).
   * - ``kvg_slice_logical.v``, ``kvg_top_logical.v``
     - both
     - The sign-off's export of the final database (``layout/final.v`` of each level's run), without tap and
       fill cells and without supply pins.
     - The sign-off proves this netlist equal to the synthesized netlist and the RTL, and runs the testbench
       on it (runs/010). ``make handoff`` takes it from a run whose equivalence check passed and that is no
       older than the level's final database.
   * - ``kvg_slice_pg.v``, ``kvg_top_pg.v``
     - both
     - The final database with supply pins, for LVS (``flow/lvs_netlist.tcl``, run by ``make handoff``). Every
       cell, SRAM, slice and decap has its ``VDD`` and ``VSS`` pins wired to the level's ``VDD`` and ``VSS``
       ports. Spare cells and revision cells are in it like any other cell.
     - ``make handoff`` holds it to the sign-off's export of the same database with supply pins
       (``layout/final.pg.v``): the same instances of the same cells, and the decaps besides
       (``checks/lvs_netlist.py``). The export leaves the decaps out with the fill, although each is
       transistors in the GDS and a subcircuit in the kit's CDL, so a chip-level LVS against it would find
       devices that the netlist lacks. The fill and tap cells are left out because they hold no devices and
       have no subcircuit in the kit's CDL. The kit has no LVS deck, and no LVS was run on this netlist.
   * - ``kvg_slice_ss.spef`` and the others of each corner and level
     - both
     - ``make slice-final``, ``make top-final``, one extraction with the kit's rules, copied for each corner
       by ``make handoff``.
     - The sign-off checks its own extraction, not this one (see below).
   * - ``kvg_slice_func.sdc``, ``kvg_slice_shift.sdc``, and the same of ``kvg_top``
     - both
     - ``constraints/``, one file a mode.
     - The sign-off's sdc, constrained and exceptions checks in each mode (runs/010). The files
       source the sign-off's helper to find the reference pin of the port budgets. A chip timer without
       it takes the port clock latency of section Port timing instead.

The views are those of the layout that was built, and a layout closed at 1.111 ns serves both speed grades.
A timing model holds the arcs of the layout, not the period, so release 4.3's GDS, LEF, Liberty, netlists and
SPEF are the same for either grade, and only the period in the SDCs differs. Each SDC of the hand-off begins
by setting ``KVG_PERIOD_PS``, which the functional constraints read, to the period of ``HANDOFF_GRADE``
(the built grade by default). ``make handoff HANDOFF_GRADE=800 HANDOFF_DIR=build/handoff-800`` on the same
build gives the 800 MHz SDCs with the same views.

.. list-table:: Views by grade
   :header-rows: 1
   :widths: 16 28 28 28

   * - Grade
     - Layout and views
     - SDC period
     - Signed off
   * - 900 MHz
     - release 4.3 (``make handoff``)
     - 1111 ps
     - both levels at 1.111 ns (Runs, records 047 and 048)
   * - 800 MHz
     - release 4.3, the same files
     - 1250 ps (``HANDOFF_GRADE=800``)
     - the timing group of both levels at 1.25 ns on the same layouts: slice +126.8 ps, engine +189.4 ps
       of setup (Runs, record 047)
   * - 900 and 800 MHz, release 4.2
     - release 4.2's own build, from commit 621690d
     - 1111 or 1250 ps
     - both levels at 1.111 ns, and the timing group at 1.25 ns (Runs, records 044 and 045)
   * - 900 and 800 MHz, release 3.0
     - release 3.0's own build, from commit d661fae
     - 1111 or 1250 ps
     - both levels at 1.111 ns, and the timing group at 1.25 ns (Runs, records 024 and 025)
   * - 800 MHz, release 2.0
     - release 2.0's own build, from commit b000dcc
     - 1250 ps
     - both levels at 1.25 ns (Runs, records 021 and 022)

The slice's margins in every grade are estimates on typical-only SRAM views with a 10% corner derate (section
Limitations, row SRAM views). The engine's own margins pass no macro arc.

The kit has one set of extraction rules, so each level has a single extraction, and its three SPEF files
are the same file under each corner's name. The sign-off does the same. It extracts once, from its own
export of the final database and with a resistance set on each via layer, and times SS, TT and FF on that
one extraction, so wire delay is the same at every corner and the corners differ only in the cells'
Liberty. The two extractions are not equal. On the layouts of runs/005 and runs/006 the flow's files, which
the hand-off and the Liberty views carry, hold 51.3 pF of net capacitance for the slice against the
sign-off's 47.6 pF, and 176.8 against 164.3 pF for the top, about 8% more, with 1 to 2% less resistance. The
sign-off's timing and the flat timing of runs/007 use the sign-off's extraction.

Outline and pins
----------------

Release 4.0's engine is 23.76 um narrower and 11.88 um lower than release 3.1's, so the die's floorplan must
place its new LEF abstract and move the wires to its pins. The function, the ports and their order are
unchanged. Each edge keeps its ports, and every pin moved along its edge. Pin positions count from the
engine's lower left corner, at the pin's centre, on the routed engine of the clean build (Runs, record 032).

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 22 20 20

   * - Edge
     - Ports
     - Pins
     - Release 4.1, um, layers
     - Release 4.0, um
     - Release 3.1, um
   * - West
     - ``fab_*``
     - 317
     - y 120.44 to 145.02, M4 and M6
     - y 121.10 to 145.17
     - y 122.26 to 149.10
   * - East
     - ``wr_*``
     - 271
     - y 117.66 to 151.69, M4 and M6
     - y 119.00 to 151.44
     - y 125.07 to 155.24
   * - North
     - ``part_*``
     - 260
     - x 269.48 to 279.18, M5 and M7
     - x 269.48 to 279.18
     - x 281.48 to 290.84
   * - South
     - ``desc_*``, ``ring_*``, ``clk``, ``rst_n``, ``scan_*``
     - 284
     - x 269.48 to 279.18, M5 and M7
     - x 269.48 to 279.18
     - x 281.48 to 290.84

The north and south pins stand in the middle channel (x 269.136 to 279.504 um), the west and east pins on
the spine (y 114.48 to 159.84 um). Inside the engine the slices' pins kept their edge and layers, but the
pin placer put them anew on the 0.324 um narrower slice, 14.3 um west to 28.3 um east of their release 3.1
places; that is inside the hard block and changes nothing for the die. A release 3.1 floorplan of the die
cannot take release 4.0's LEF unchanged.

Release 4.1 keeps release 4.0's outline, edges and layers, but its pin placer put 1,114 of the 1,135 pins
anew along their edges, 5.6 um from their release 4.0 places on average and 32.5 um at most, since the
engine's netlist changed with the revision value. A die floorplan of release 4.0 therefore takes release
4.1's LEF and routes to its pins again (runs/039 builds that LEF).

From release 4.2 on, both levels place their pins from committed pin maps (specification, section Pin map):
``flow/kvg_top/pin_map.csv`` holds the engine's 1,133 signal pins and ``flow/kvg_slice/pin_map.csv`` the
slice's 889, each by name, edge, layer, and the centre and size of its rectangle in microns from the level's
lower left corner. The supply pins are the grid's and are not in them. The maps keep release 4.1's pins, and
the floorplan stages stop on a port that a map lacks or a row that no port has. A pin moves only by a change
of the map, and this table lists the changes by release.

.. list-table:: Engine pins moved, by release
   :header-rows: 1
   :widths: 12 30 58

   * - Release
     - Source of the pins
     - Moved against the release before
   * - 4.3
     - The pin maps of release 4.2, unchanged
     - None
   * - 4.2
     - The pin map of release 4.1's pins
     - None
   * - 4.1
     - The pin placer, on every build
     - 1,114 of 1,135 along their edges, 5.6 um on average, 32.5 um at most; edges and layers kept
   * - 4.0
     - The pin placer, on every build
     - All, with the smaller outline; edges and layers kept
   * - 1.0 to 3.1
     - The pin placer, on every build
     - Not listed; each release's LEF is its own

A release with no pin moved is not a release with the same timing at its ports. A changed netlist on a kept
map still moves the port clock latency and the views (release 4.1's revision value alone moved ``clk`` by
1.3 ps at FF), so each release's latency table and views in section Port timing apply. The supply pins are
the power grid's. They moved with the grid in release 4.0 and kept release 4.0's places in release 4.1 and
4.2; a later change of the grid at the edges is listed here.

Clocks
------

``clk`` is the core clock, 1.111 ns in functional mode in the 900 MHz grade and 1.25 ns in the 800 MHz grade
(specification, section Speed grades). ``ring_clk`` is the register ring's clock, 10 ns,
asynchronous to ``clk``. In scan shift both run at 10 ns. The ``clk`` pin is on M7 at the centre of the
south edge, and the engine's own tree takes it from there. ``clk`` must run during ``ring_rst_n``, and
``ring_clk`` need not run during ``rst_n`` (section Resets). The only paths between the two domains are the
reset synchronizers and the ring crossing, whose request and acknowledge pass two-flop synchronizers while
their data is held stable.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and may be asserted and released at any time, since
each passes a two-flop synchronizer inside the engine. Each clears its own domain only. The chip needs no
order between the two, neither when they are asserted nor when they are released, because the ring crossing
waits for a low request on the core side and a low acknowledge on the ring side before it starts again. The
lengths below are derived in the specification, section Resets.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Asserted for at least
     - The other clock
   * - ``rst_n``
     - 8 ``clk`` cycles and one ``ring_clk`` period (10 ns)
     - ``ring_clk`` need not run
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (80 ns)
     - ``clk`` runs for at least 64 cycles

After ``rst_n`` the reset tree releases the slices first and the top's own units four cycles later.
``desc_ready``, ``part_ready`` and ``fab_rsp_ready`` stay low until the top leaves reset. Then every block
table sweeps for 256 cycles, the response drop window runs for at least 1,024 cycles, and ring accesses are
answered with the error bit until three cycles after the core registers have left reset (one cycle before
release 3.0). Descriptors are taken
during the sweep and wait in the slices' queues. After ``ring_rst_n`` the ring node takes flits again once
``ring_in_ready`` rises, and up to four flits that it held are lost.

Software and the fabric
-----------------------

The engine relies on the following. The interface notes give each rule in full.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Who
     - Obligation
   * - Software, soft reset
     - A write of 0x0000000A to RST (offset 0x000) starts a soft reset and is answered at once. The engine
       then waits until every request that the fabric has accepted has seen its last beat, and holds the
       core in reset for exactly 8 cycles. Until the core registers leave reset every ring access is
       answered with the error bit and has no effect. Software then reloads the block tables and sends
       again every page, and every set of partials with its FLUSH, whose ``wr_last`` it had not seen
       before the reset (interface notes, section Soft reset).
   * - Software, after ``rst_n``
     - The same reload and resend, since the tables are swept and all queued work is lost.
   * - Fabric, quiet time
     - While ``fab_rsp_ready`` is high and the fabric holds a response beat, it never lets 1,024
       consecutive ``clk`` cycles pass without offering one, so at most 1,023 quiet cycles lie between two
       beats. Otherwise a beat of a request from before a core reset can land in a new page (interface
       notes, section Read request and response).
   * - Fabric, responses
     - The 16 beats of a request come in order, with ``fab_rsp_last`` on the sixteenth. Beats of different
       requests may interleave in any way.
   * - Attention cores, write stream (``wr_``)
     - Nothing on timing: ``wr_ready`` may stay low for any number of cycles or toggle every cycle, and no
       beat is lost or repeated. The cores sort beats by ``wr_tag``, since the slices' streams interleave
       beat by beat; within a slice pages and flushes come whole and in beat order, taking turns. A slice
       writing alone sends one beat a cycle. After a core or soft reset the first beat at the port is beat
       0 of a page or flush that started after the reset; a stream that the reset cut gets no ``wr_last``
       and is sent again by software as above (interface notes, section Write stream).
   * - Software, FLUSH and CLEAR
     - From release 4.3 a FLUSH or CLEAR takes its place among its slice's partials in the order in which
       the descriptor and the partials' headers were taken at the pins, a header taken in the same cycle
       coming first, however long the descriptor then waits inside the engine. Software that needs a
       FLUSH(c) to close a set of c partials has the descriptor taken before it lets the set's next partial
       onto the partial link, since ``desc_ready`` can stay low for other slices' work. PAGE and TABLE go
       to a slice only while it holds two of its four descriptor credits, so table loads stream at three
       descriptors in five cycles (specification, section Command order).
   * - Partial sender
     - Every partial is a header beat and exactly 16 data beats. A partial of another length leaves the
       merge results of its slice undefined until the next core reset and can stall the partial link for
       every slice.

Scan
----

Scan is full scan with muxed scan flops and no lockup latches, and every chain stays in one clock domain.
``scan_en`` high selects shift and opens every clock gate. The engine has 41 chains, and the longest one
sets the shift length of a pattern, 1,492 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 14 46 18

   * - ``scan_in`` / ``scan_out`` bit
     - Clock
     - Chain
     - Flops
   * - 4s + k (s = 0 to 7, k = 0 to 3)
     - ``clk``
     - Chain k of slice s, wired straight through the top.
     - 1,491 (k = 0, 1, 2), 1,492 (k = 3)
   * - 32
     - ``clk``
     - The top's core chain of strip 1 of 8, the westmost.
     - 1,213
   * - 33
     - ``clk``
     - Core chain, strip 2.
     - 1,214
   * - 34
     - ``ring_clk``
     - The top's ring chain.
     - 358
   * - 35
     - ``clk``
     - Core chain, strip 3.
     - 1,213
   * - 36
     - ``clk``
     - Core chain, strip 4.
     - 1,214
   * - 37
     - ``clk``
     - Core chain, strip 5.
     - 1,214
   * - 38
     - ``clk``
     - Core chain, strip 6.
     - 1,213
   * - 39
     - ``clk``
     - Core chain, strip 7.
     - 1,214
   * - 40
     - ``clk``
     - Core chain, strip 8, the eastmost.
     - 1,214

The chains are stitched by location after global placement, and the RTL ties ``scan_out`` to 0 until
then. Every flop of both levels is a scan flop on a chain, the eight registers of the core down flag included.
The lengths are those of release 4.3's routed netlists of both levels, which the project's scan shift check
traced and shifted without a wrong or unknown bit (Runs, record 047). The spare flops are on no chain. The clock stage orders each of the top's chains again by clock leaf but keeps its flops and its
ends. No chain ends on a synchronizer's first stage.

Bits 35 to 40 were added after the RTL freeze, when the top's two core chains of 5,823 flops each were split
into eight (specification, section State of the implementation). Bit 34 kept the ring chain.

Port timing
-----------

Every port is registered at the pin. The exceptions are ``fab_req_ready``, ``wr_ready`` and
``ring_out_ready``, which also drive the load enable of their own output register. ``wr_ready`` also pops the
write port's ten-entry buffer behind that register, so it reaches the buffer's read pointer and count in the
same cycle. The budgets below are
the share of the period outside the engine, counted from the engine's port clock latency, with a minimum
delay of 0. They assume a BUFx4_ASAP7_75t_R driver on every input and a 5 fF load on every output.

The port clock latency of a clock is the mean arrival at the engine's own registers, from the clock pin
(specification, section Port reference). The chip balances the registers that face the engine's ports to it.
``make port-latency`` measures it with the flat timing across both levels, one session at each of SS, TT and
FF on the sign-off's extraction, and prints the table below with the spread of the port registers. The
sign-off extracts each level once, with the kit's one set of extraction rules, and its TT and FF parasitics
are copies of that extraction, so the three rows differ only in the cells' Liberty. The figures are that
target's on release 4.3's layout (Runs, record 047, layouts of commit f3c061e), with release 4.1's (Runs,
record 039), which release 4.2's layout gave as well (Runs, record 044), beside them. The latency is a property of the layout, not of the period, so an engine used at
800 MHz has the figures of its layout.

.. list-table:: Port clock latency
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk``, ps, release 4.3 (9,709 registers)
     - ``ring_clk``, ps, release 4.3 (358 registers)
     - ``clk``, ps, releases 4.1 and 4.2 (9,085 registers)
     - ``ring_clk``, ps, releases 4.1 and 4.2
   * - SS
     - 428.2
     - 152.0
     - 418.9
     - 154.9
   * - TT
     - 322.6
     - 107.5
     - 315.4
     - 110.0
   * - FF
     - 263.6
     - 83.5
     - 257.8
     - 85.7

In release 4.3 the engine's registers on port paths lie from 14.7 ps before to 25.7 ps after the ``clk``
figure at SS (release 4.1 within 14 ps at every corner), inside the port check's 5% of the period. Release 4.0's shorter spine and trunk took about 15 ps off
release 3.1's latency at SS. On ``ring_clk`` they spread from 88 ps before to 11 ps after it at SS,
because some of the ring node's registers, such as that of ``ring_out_valid``, take the clock ahead of the
node's clock gate.

.. list-table:: Port budgets and release 3.0's flat slack at 1.111 ns (Runs, record 024), inputs / outputs
   :header-rows: 1
   :widths: 24 8 12 14 12 15 15

   * - Interface
     - Edge
     - Outside, functional
     - Clock
     - Inside at 900 MHz
     - Setup at SS, ps
     - Hold at FF, ps
   * - Descriptors (``desc_``)
     - south
     - 500 ps
     - ``clk``
     - 571 ps
     - +180.0 / +239.4
     - +30.5 / +88.1
   * - Fabric requests and responses (``fab_``)
     - west
     - 560 ps
     - ``clk``
     - 511 ps
     - +87.4 / +91.6
     - +32.3 / +43.8
   * - Partial link (``part_``)
     - north
     - 685 ps
     - ``clk``
     - 386 ps
     - +39.7 / +39.2
     - +30.1 / +95.3
   * - Write stream (``wr_``)
     - east
     - 625 ps
     - ``clk``
     - 446 ps
     - +41.6 / +182.1
     - +43.9 / +28.6
   * - Register ring (``ring_in_``, ``ring_out_``)
     - south
     - 4 ns
     - ``ring_clk``
     - 5.96 ns
     - +5,582 / +5,779
     - +24.3 / +33.1
   * - Scan ports, idle
     - south
     - 20% of their clock's period
     - ``clk``, bit 34 ``ring_clk``
     - 849 ps
     - +218.2 / +169.1
     - +33.7 / +36.2

The inside share is the period less the outside delay and the 40 ps setup uncertainty. The partial link and
the ready inputs have the least room. The partial link has the smallest share, and ``fab_req_ready`` and
``wr_ready`` each drive the enable of a clock gate whose clock comes ahead of the port reference
(specification, section Speed grades).

In scan shift every port gets 40% of the 10 ns period outside. The path from a reset pin to its
synchronizer is bounded to one core period in functional mode (one 10 ns period in shift), and hold does
not apply to it.

Power
-----

The supply nets are VDD and VSS. The engine's supply pins are its M9 straps, 1.6 um wide on a 10.8 um pitch,
over an M8 mesh of the same pitch. M8 and M9 carry power only, and the engine routes signals on M2 to M7.
The static drop limit of 3% per rail is shared as 2.0% from the bumps to the slice pins and 1.0% inside a
slice. The top's share assumes bumps on about a 50 um pitch per rail landing on the M9 straps, and the
chip's bump plan must be at least that dense over the engine. The kit's technology file gives M8 and M9 no
resistance, but the sign-off's drop check sets 0.401 ohm per square on M7, M8 and M9, so the drop in them is
modelled. They hold about half of the drop at the worst slice in runs/010.

Bump plan
~~~~~~~~~

The engine's drop figures assume the bumps below, which the sign-off feeds as points on the M9 straps
(``flow/kvg_top/bump_sources.py`` writes them into the engine's sign-off configuration). Each rail has a
grid of its own on a 50 um pitch, and each bump is a 16 um pad that feeds every M9 strap of its rail under
it at points 2 um apart along the strap. Centres are given from the engine's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Rail
     - Bumps
     - Centres in x, um
     - Centres in y, um
   * - VDD
     - 60 (10 x 6)
     - 49.3 to 499.3, every 50
     - 12.2 to 262.2, every 50
   * - VSS
     - 55 (11 x 5)
     - 24.3 to 524.3, every 50
     - 37.2 to 237.2, every 50

These are release 4.0's bumps. Release 3.1's die had 66 VDD bumps (x 36.2 to 536.2, y 18.1 to 268.1) and 60
VSS bumps (x 11.2 to 561.2, y 43.1 to 243.1) on the same pitch.

With these bumps release 4.0's engine reads 0.961% of static drop on VDD and 1.062% on VSS against the top's
2.0% share (runs/032, whole sign-off), with its M8 and M9 straps every 5.4 um, so the chip's bumps over the
engine must be at least this dense. With the straps every 10.8 um, as in release 3.1, the smaller die read
1.926% and 1.832% (runs/032), and release 3.1's die read 1.686% and 1.575% (runs/027). The
earlier grid with M7 on a 10.8 um pitch read 2.10% on each rail (runs/006). One feed point at the centre of
each bump read 2.32% on VDD and 2.14% on VSS on that grid, and a grid locked to the slices with 48 bumps a
rail read 2.45% and 2.40% (runs/006).

Spare cells and the revision field
----------------------------------

Both levels hold groups of spare cells for fixes in metal alone (specification, section Spare cells and
fill). A group is a fixed block of three rows, 3.40 um by 0.81 um, named ``spare_rRcC_KIND``: two scan flops
(SDFHx1), NAND2, NAND3, NOR2, NOR3, AOI21, OAI21, AO22, XOR2, two INVx2, BUFx2, BUFx4, two HB1xp67 hold
cells, a clock gate (ICGx1, RVT) and two tie-low cells that hold every input, clock pins included. Outputs
are open, and no spare flop is on a scan chain. The spares are in both netlists of the hand-off and in the
GDS like any other cell, and the decaps of the fill are in the GDS and in the LVS netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - Groups
     - Spare cells
     - Grid and reach
   * - ``kvg_slice`` (each of eight)
     - 45
     - 855
     - 16 um pitch; every register within 30 um of a group
   * - ``kvg_top``
     - 50
     - 950
     - 28 by 28.62 um, in the spine and the middle channel; every register within 30 um of a group

A fix is a change list applied to a copy of the routed engine by ``make top-metal-eco`` (``eco/README.rst``),
with its own sign-off configuration (``signoff/kvg_top_metal_eco.toml``), whose ``[frozen]`` check keeps the
base layers. A fix inside the slice changes all eight placements, since they share one layout, and the
engine's flat timing and sign-off run again on the slice's new views.

The ID register reads 0x4B5647 in bits 31:8 and the revision in bits 7:0. From release 3.1 on the revision
comes from eight pairs of tie cells (``revision_hi_K`` and ``revision_lo_K``), the bit's net on one of each
pair, so that a fix can change it in metal. Release 4.1 has new base layers in release 4.0's outline and
reads 0x02, so software reads the revision to tell a release 4.1 part from a release 4.0 part, which has the
same outline and reads 0x01. Releases up to 4.0 can't be told apart by the ID register. Release 4.2 has release
4.1's layouts and base layers and reads 0x02 as well. Release 4.3 has new base layers at both levels and reads
0x04, since the change list of ``eco/revision_03_spine_buffer.txt`` wrote 0x03 on release 4.1's base.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Release
     - Revision
     - Source
   * - 1.0, 1.1, 2.0, 3.0
     - 0x01
     - A constant in the RTL
   * - 3.1, 4.0
     - 0x01
     - Eight revision cells, drawn in metal
   * - 4.1
     - 0x02
     - Eight revision cells, drawn in metal, on new base layers
   * - 4.2
     - 0x02
     - Release 4.1's layouts and base layers
   * - 4.3
     - 0x04
     - Eight revision cells, drawn in metal, on new base layers

Limitations
-----------

Everything above is built by make from the repository. These limitations stay, each with its figure.
The sign-off and the project's own checks report nothing open for release 4.3's layout (runs/047, and
the release runs of runs/048), and ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Item
     - Limitation
     - Figure and run
   * - OR-6
     - Fixed in release 2.0. A slice that writes alone moves one beat a cycle through a whole page, and its
       pages come at the rate at which it can fill and drain its two halves (specification, sections Write
       path and Throughput).
     - With the bench's fabric at its shortest latency, 268 to 271 cycles a page by column against the
       specification's 272 (bench ``turns``, ``lone_page_cycles``).
   * - OR-7
     - Fixed in release 1.1. While the core is in reset, the node answers a local access with the error
       bit three ``ring_clk`` edges after taking it and never passes it to the core (specification, section
       Core down flag). In the first two ring edges after a reset begins, an access can still reach the
       core; it is answered within eight edges.
     - The bench runs ``ring`` and ``resets`` check every edge of the core reset (release 1.1 runs).
   * - OR-8
     - Three mutants of the slice survive every bench run, a stuck write-data bit in the reserved bits 30 to
       27 of a block-table entry, a root clock gate held open, and a response payload gate held open out of
       reset.
     - The bench catches 93.3% of all mutants and 100% in control logic at each level (runs/024). The open
       gates show only in clock power, within the slice's idle power of 1.7% of full load (runs/024).
   * - SRAM views
     - The kit's views of ``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeregfile_64x64`` are characterized
       at the typical corner only (tt_1.0_25.0). The slice's constraints and the flat timing check time their
       arcs at SS and FF from that view, 10% slower late and 10% faster early, so every setup and hold margin
       of the slice and of the flat timing is an estimate. The engine's own sign-off times each slice by its
       view, whose arcs all start or end at the slice's pin registers and pass no macro.
     - Release 4.3, estimates: slice +49.6 ps setup at SS and +3.8 ps hold at FF, flat +47.4 and +7.9 ps,
       slice +126.8 ps at 1.25 ns (Runs, record 047). Among the slice's worst setup paths are those from the
       register file's read data.
   * - Spares
     - A fix in metal can use only the cells that a group holds. No spare flop has a reset pin, so a reset
       goes in as gates at D, and no fix can add an asynchronously reset register. A used spare flop must be
       stitched into a chain of its own clock domain, and each stitched flop inverts the chain's later bits.
       The spares cost the slice about 13 ps of setup against release 3.0's layout.
     - Slice setup +45.4 ps at SS against +58.0 ps in release 3.0, estimates as in row SRAM views; the ECO
       stage's qualification on the engine (runs/027, runs/028).
   * - Revision
     - The ID register reads 0x4B564701 in releases 1.0 to 4.0, so software cannot tell these parts apart by
       it; only the outline (section Outline and pins) differs between 3.1 and 4.0. Releases 4.1 and 4.2
       read 0x4B564702, and release 4.3 reads 0x4B564704.
     - ``make check-spares`` and ``make check-revision`` read 0x02 drawn and in the RTL, with the loads of
       each bit as synthesized (release 4.1's clean build); 0x04 in release 4.3's (Runs, record 047).
   * - Decaps
     - The kit's Liberty has no decap, so the sign-off's power and drop checks do not count them; their
       capacitance and leakage come from the kit's transistor models. No dynamic drop analysis was run, so
       their effect on supply noise is not measured. No LVS deck compares their devices.
     - 42.0 pF and 0.20 uW a slice, 301.0 pF and 1.69 uW at the top at TT (``make decap-report``, runs/047;
       439.7 pF at the top in release 3.1's larger die, runs/027).
