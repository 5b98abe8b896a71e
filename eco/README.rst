Engine ECOs
===========

A metal-only ECO rewires the routed engine without adding, moving or removing a cell. It uses the spare cell
groups (instances ``spare_rRcC_KIND``, every input on a tie cell, outputs open) and the revision cells, a
tie-high and a tie-low cell for each bit of the ID register's revision field with the bit's net on one of them.
``make top-metal-eco METAL_ECO_START_DIR=FOLDER METAL_ECO_CHANGES=eco/FILE.txt`` applies a change list to a
copy of the routed engine in ``FOLDER`` (its ``final.odb``, ``final.def`` and ``synth.v``) and writes the
result to ``build/kvg_top_metal_eco``. Only the nets that the list touches lose their wires and are routed
again. The stage fails if a cell was added, moved, resized or removed, if an input was left open, or if the
new wiring breaks a design or antenna rule.

Change lists
------------

A change list is plain text with one change a line. ``#`` starts a comment, and names are written as in the
DEF (``u_queue.entry_0\[12\]$_DFF_P_``). A pin is ``INSTANCE/PIN``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Line
     - Change
   * - ``connect INSTANCE PIN NET``
     - The pin leaves its net, if it has one, and joins ``NET``.
   * - ``disconnect INSTANCE PIN``
     - The pin is left open. An input may only be opened if another line connects it again.
   * - ``untie INSTANCE PIN NET``
     - A spare's input leaves its tie cell for ``NET``. It fails if the pin is not on a tie.
   * - ``revision BIT VALUE``
     - Revision bit ``BIT`` moves to its tie-high (``VALUE`` 1) or tie-low (0) cell.
   * - ``buffer SPARE NET PIN...``
     - The spare buffer takes ``NET`` at its input and drives the listed loads of ``NET`` on a new net,
       ``SPARE_y``.
   * - ``scan SPARE CHAIN AFTER``
     - The spare flop enters scan chain ``CHAIN`` right after the flop ``AFTER``, on a new net ``SPARE_qn``.

A spare flop put to use also needs its clock and data, each by an ``untie`` line, and the stage fails if a
stitched flop's clock is still tied. It cannot go after the last flop of a chain.

Scan polarity
-------------

The kit's scan flop has only an inverting output (QN), so each flop in a chain inverts the shifted bit. A
spare flop stitched into chain N makes the chain one flop longer and adds one inversion: the bits loaded
into the flops after the spare, and the bits unloaded from the flops before it, are inverted against the
chain without the spare. A test program for the ECO's layout must use the new length and these polarities,
taken from the ECO's netlist. The hold cells of the old link stay between the flop ``AFTER`` and the spare,
and the link from the spare to the next flop has none, so its shift hold rests on the sign-off's timing in
the shift mode.

Patches
-------

An ECO that changes function keeps the RTL in ``rtl/`` as it was built and carries the change as a patch
here. ``make top-metal-eco-rtl`` applies ``METAL_ECO_PATCHES`` to a copy of the RTL in the ECO's folder and
writes a design file list for it, which ``signoff/kvg_top_metal_eco.toml`` names.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``revision_02.patch``
     - The ID register's revision field at 0x02 (``rtl/reg_file.sv``).
   * - ``revision_02_spine_buffer.txt``
     - The qualification change list: revision 0x02 by metal, and a spare BUFx4 on a long spine net.
