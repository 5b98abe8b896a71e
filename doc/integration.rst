Integration notes
=================

The KV gather and reduction engine (``kvg_top``) is one hard block of the die, placed four times. It is a
2:1 rectangle with eight hardened slices (``kvg_slice``) inside, built in ASAP7 for 800 MHz at SS, 0.63 V,
100 C. The slice outline is 133.81 x 114.48 um, and the engine's die is 572.4 x 286.2 um (specification,
section Clocking and floorplan). Its ports and registers are specified in the interface notes (Interfaces of the KV gather engine),
and its design, budgets and reset lengths in the specification (KV gather and reduction engine).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Level
     - State
   * - RTL (``rtl/``), one module per file
     - both
     - Delivered. ``kvg_top`` instantiates the eight slices without parameter overrides.
   * - Constraints (``constraints/kvg_top``, ``constraints/kvg_slice``)
     - both
     - Delivered, one file per mode (``func.sdc``, ``shift.sdc``).
   * - Abstract LEF and Liberty (SS, TT, FF) of the slice
     - slice
     - Written from the routed slice with its extracted wires, each corner in a session of its own and
       from an SDC without driving cells (``make slice-views``).
   * - GDS, routed netlist and SPEF of the slice
     - slice
     - Written by the flow's final stage (``make slice-final``). The slice's whole sign-off passes on them.
   * - GDS (with the slices merged), routed netlist, SPEF, abstract LEF and Liberty of the engine
     - top
     - Written by ``make top-final top-views``. ``make handoff`` gathers the views of both levels with
       their SDC files. The engine's timing views leave out path exceptions that are given with
       ``-through`` or ``-to``, so they may be slightly tighter than the engine itself.

Clocks
------

``clk`` is the core clock, 1.25 ns in functional mode. ``ring_clk`` is the register ring's clock, 10 ns,
asynchronous to ``clk``. In scan shift both run at 10 ns. The ``clk`` pin is on M7 at the centre of the
south edge, and the engine's own tree takes it from there. Both clocks must run while either reset is
asserted. The only paths between the two domains are the reset synchronizers and the ring crossing, whose
request and acknowledge pass two-flop synchronizers while their data is held stable.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and may be asserted and released at any time,
since each passes a two-flop synchronizer inside the engine. Each clears its own domain only. Their minimum
lengths are in the specification, section Resets. Software can also reset the core domain through the RST
register. A soft reset loses the descriptors, requests and write streams that are not finished when it
reaches the slices (interface notes, section Soft reset), so the software that drives the engine must
resend that work. The fabric must keep the quiet-time promise of the interface notes, section Read
request and response, or beats of requests from before a core reset can land in new pages.

Scan
----

Scan is full scan with muxed scan flops and no lockup latches, and every chain stays in one clock domain.
``scan_en`` high selects shift and opens every clock gate. The engine has 41 chains, and the longest one
sets the shift length of a pattern, 1,487 cycles.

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
     - 1,486 (k = 0, 2), 1,487 (k = 1, 3)
   * - 32
     - ``clk``
     - The top's core chain of strip 1 of 8, the westmost.
     - 1,455
   * - 33
     - ``clk``
     - Core chain, strip 2.
     - 1,456
   * - 34
     - ``ring_clk``
     - The top's ring chain.
     - 355
   * - 35
     - ``clk``
     - Core chain, strip 3.
     - 1,456
   * - 36
     - ``clk``
     - Core chain, strip 4.
     - 1,456
   * - 37
     - ``clk``
     - Core chain, strip 5.
     - 1,455
   * - 38
     - ``clk``
     - Core chain, strip 6.
     - 1,456
   * - 39
     - ``clk``
     - Core chain, strip 7.
     - 1,456
   * - 40
     - ``clk``
     - Core chain, strip 8, the eastmost.
     - 1,456

The chains are stitched by location after global placement, and the RTL ties ``scan_out`` to 0 until
then. The slice chains are those of the routed slice's netlist (Runs, record 005), and the top's chains
those of the placement at commit 290408b. The clock stage orders each of the top's chains again by clock
leaf but keeps its flops and its ends, so the lengths hold for the routed engine. No chain ends on a
synchronizer's first stage.

Bits 35 to 40 were added after the RTL freeze, when the top's two core chains of 5,823 flops each were split
into eight (specification, section State of the implementation). Bit 34 kept the ring chain.

Port timing
-----------

Every port is registered at the pin. The exceptions are ``fab_req_ready``, ``wr_ready`` and
``ring_out_ready``, which also drive the load enable of their own output register. The budgets below are
the share of the period outside the engine, counted from the engine's port clock latency, with a minimum
delay of 0. They assume a BUFx4_ASAP7_75t_R driver on every input and a 5 fF load on every output.

The port clock latency of a clock is the mean arrival at the engine's own registers, from the clock pin
(specification, section Port reference). The chip balances the registers that face the engine's ports to
it. The flat timing across both levels at commit b9d83d1 measured it on the layout of Runs, record 006, at
SS and FF with ``make check-flat`` and at TT with the same script.

.. list-table:: Port clock latency
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk``, ps (11,646 registers)
     - ``ring_clk``, ps (355 registers)
   * - SS
     - 458.1
     - 136.9
   * - TT
     - 343.6
     - 97.7
   * - FF
     - 279.5
     - 76.3

The engine's registers on port paths lie within 15 ps of the ``clk`` figure at every corner. On
``ring_clk`` they spread from 82 ps before to 9 ps after it at SS, because some of the ring node's registers,
such as that of ``ring_out_valid``, take the clock ahead of the node's clock gate.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Interface
     - Edge
     - Outside, functional
     - Clock
   * - Descriptors (``desc_``)
     - south
     - 500 ps
     - ``clk``
   * - Fabric requests and responses (``fab_``)
     - west
     - 560 ps
     - ``clk``
   * - Partial link (``part_``)
     - north
     - 685 ps
     - ``clk``
   * - Write stream (``wr_``)
     - east
     - 625 ps
     - ``clk``
   * - Register ring (``ring_in_``, ``ring_out_``)
     - south
     - 4 ns
     - ``ring_clk``
   * - Scan ports, idle
     - south
     - 20% of their clock's period
     - ``clk``, bit 34 ``ring_clk``

In scan shift every port gets 40% of the 10 ns period outside. The path from a reset pin to its
synchronizer is bounded to one core period in functional mode (one 10 ns period in shift), and hold does
not apply to it.

Power
-----

The supply nets are VDD and VSS. The engine's supply pins are its M9 straps, 1.6 um wide on a 10.8 um pitch,
over an M8 mesh of the same pitch. M8 and M9 carry power only, and the engine routes signals on M2 to M7.
The static drop limit of 3% per rail is shared as 2.0% from the bumps to the slice pins and 1.0% inside a
slice. The top's share assumes bumps on about a 50 um pitch per rail landing on the M9 straps, and the
chip's bump plan must be at least that dense over the engine. The kit gives M8 and M9 no resistance, so the
drop in them is not modelled.

Not delivered yet
-----------------

Everything listed above is built by make from the repository. What the engine's sign-off and the project's
own checks still report as open is listed in ``signoff/pending`` and in the runs, with its figure.
