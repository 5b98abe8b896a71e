035: the engine's metal-only ECO qualified on release 4.0's engine
==================================================================

The engine's qualification list (``eco/revision_02_spine_buffer.txt``: the revision field from 0x01 to 0x02
and a spare BUFx4 on the engine's longest spine net) ran twice on clean builds of release 4.0's engine, each
time with ``make top-metal-eco METAL_ECO_START_DIR=BUILD/kvg_top`` into the build's own
``kvg_top_metal_eco`` folder and ``signoff run signoff/kvg_top_metal_eco.toml -D build=BUILD --only
frozen,rtl,routing,antenna,lvs,drc,timing -j 4`` into a folder of its own. The stage first stops because the
generated ``[frozen]`` section names another start (its SHA-256 line); the section is then committed and
the stage run again.

First engine: the clean build of 14b7531
----------------------------------------

``make top-long-nets`` named ``net7120`` (111.5 um from ``rebuffer7120`` to both loads) and the spare BUFx4
of group r5c4, 4.5 um from them. The stage routed 5 nets again and changed no cell (147,402 cells), and the
flow's final report moved from +62.3 ps to +41.7 ps of setup at SS, now at ``u_req_arbiter.u_output_gate``,
whose enable the buffered net feeds. The sign-off's rtl check failed:

.. code-block:: text

    PASS  frozen       12 of 12 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 1 of 9443 registers' next states differ from the RTL: u_reg_file.ring_rdata[1]
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed

The ECO had moved revision bit 1 from its tie-low to its tie-high cell as asked (``pin revision_hi_1/H from
open to _11963_``). In the synthesized netlist ``_30383_`` (AO32) loads the bit on two pins, A2 and A3. In
the placed engine A3 sat on a tie-low cell of its own, ``_30383__1``: at the start of placement,
timing-driven global placement removed the bit's synthesized buffer and gave one of its loads a weak tie
(``RSZ-9919 Added 1 weak tie cells for the loads of buffers that went``), before the revision cells replaced
the tie and buffer. So bit 1 read 0 whatever its pair said, and a metal fix of the revision could not change
it. The whole sign-off and every own check had passed on that build (runs/032), since the value stayed
0x01 and nothing compares the bit's loads with synthesis. The drc group was stopped once rtl had failed.

Fix (8d47e56): the engine's placement sets the revision bits' synthesized tie and buffer dont_touch before
global placement, and ``flow/revision.tcl`` lifts it where it replaces them. On a trial build of that commit
both pins stayed on ``_11963_``, no weak tie was added, and the qualification's rtl check passed (6 of 6).

Release 4.0's engine: the clean build of 8d47e56
------------------------------------------------

``make top-long-nets`` named ``net4935``, which runs 71.4 um from ``rebuffer4935`` to two pins of one cell
(``_31303_/A3`` and ``A2``), and the spare BUFx4 of group r5c16, 7.2 um from them. The stage took 9 s once
the section was committed:

.. code-block:: text

    metal_eco: 5 nets routed again
    metal_eco: 147899 cells, none added, removed, moved or resized
    frozen_toml: cells 147899 at the start, 0 added, 0 removed, 0 moved or resized
    frozen_toml: nets 45654, 5 with other pins or wires, 0 of them not touched by the change list
    frozen_toml: rewired on M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, held V0 V7 M8 V8 M9 V9

The flow's final report equals the start's (setup +31.5 ps at SS, hold +7.7 ps at FF). ``signoff run
signoff/kvg_top_metal_eco.toml -D build=build --only frozen,rtl,routing,antenna,lvs,drc,timing -j 4`` on the
clean build took 45 min, most of it drc:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - frozen
     - PASS, 12 of 12: base layers, placement, ports, pins, outline and clock tree kept
   * - rtl
     - PASS, 6 of 6, against the RTL patched to revision 0x02 (``eco/revision_02.patch``)
   * - routing, lvs, drc
     - PASS (6, 7 and 3 items)
   * - timing (parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions)
     - PASS; setup +32.6 ps at SS and hold +7.3 ps at FF, against the release's +30.8 and +7.3 ps
   * - antenna
     - N/A: the kit has no antenna rules

Not run on the ECO: the source checks, equiv (its reference is the start's netlist), structure, crossings,
power, ir and the own checks. The ECO's layout is not released; release 4.0 keeps revision 0x01.
