Metal-only ECOs
===============

A metal-only ECO rewires a routed level without adding, moving or removing a cell. It uses the spare cell
groups (instances ``spare_rRcC_KIND``, every input on a tie cell, outputs open) and, in the engine, the
revision cells, a tie-high and a tie-low cell for each bit of the ID register's revision field with the bit's
net on one of them. Both levels run the same stage (``flow/metal_eco.tcl``) with their own corner setup and
routing layers, and the recipes that they share are in ``flow/metal_eco.mk``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Engine
     - Slice
   * - Target
     - ``make top-metal-eco``
     - ``make slice-metal-eco``
   * - Routed start (its ``final.odb``, ``final.def`` and ``synth.v``)
     - ``METAL_ECO_START_DIR``
     - ``SLICE_METAL_ECO_START_DIR``
   * - Change list
     - ``METAL_ECO_CHANGES``
     - ``SLICE_METAL_ECO_CHANGES``
   * - RTL patches
     - ``METAL_ECO_PATCHES``
     - ``SLICE_METAL_ECO_PATCHES``
   * - Result
     - ``build/kvg_top_metal_eco``
     - ``build/kvg_slice_metal_eco``
   * - Sign-off configuration
     - ``signoff/kvg_top_metal_eco.toml``
     - ``signoff/kvg_slice_metal_eco.toml``
   * - ``[frozen]`` section
     - ``signoff/kvg_top_metal_eco.LIST.frozen.toml``
     - ``signoff/kvg_slice_metal_eco.LIST.frozen.toml``

The start is copied into the result's folder and made read-only, since the sign-off's ``[frozen]`` section
names it. Only the nets that the list touches lose their wires and are routed again. The stage fails if a
cell was added, moved, resized or removed, if an input was left open, or if the new wiring breaks a design or
antenna rule. Make then writes the final database, DEF, netlist and GDS with the level's own final stage, and
the ``[frozen]`` section, which must equal the committed one: it keeps the base layers and the clock tree, and
holds the layers that the fix does not reach. A cell whose clock pin the list moves is a new sink of the
tree, and the section allows that one change by name (``except``). Its header holds the SHA-256 of the
start's ``final.def``, so a list run on any other start fails there. A rebuild of the same release that
differs in any byte fails as well, and its list must then be checked against the new start before the
section is written again. ``LIST`` is the change list's name without ``.txt``. A list that has no committed
section yet still runs its stage, and make then stops and names the section to commit.

That last point matters because a list names synthesized nets (``_05810_``), clock leaves and chain places
of one routed build, and a later release can reuse those names for other wires. Release 4.0's slice still
has ``clknet_leaf_62__06563_`` and ``u_writeout.page_active``, so the list for release 3.1 ran on it without
an error (runs/034). On release 4.0, though, that leaf drives ``u_fetch.beat_count`` registers 20 um away,
and ``page_active`` is no longer followed by ``half_state[1][1]`` on the chain. Each list of either level
therefore has its own section. Make passes the slice list's name to the slice's sign-off (``-D
changes=LIST``), and the engine's sign-off, which is run by hand, needs the same option for any list but the
default. Without it the sign-off reads the section of the default list, ``revision_03_spine_buffer.txt`` or
``slice_spare_flop_41.txt``.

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
   * - ``drive SPARE PIN``
     - The spare's open output drives a new net, ``SPARE_pin`` in lower case (``spare_r5c4_nor2_y``), which
       later lines name.
   * - ``revision BIT VALUE``
     - Revision bit ``BIT`` moves to its tie-high (``VALUE`` 1) or tie-low (0) cell.
   * - ``buffer SPARE NET PIN...``
     - The spare buffer takes ``NET`` at its input and drives the listed loads of ``NET`` on a new net,
       ``SPARE_y``.
   * - ``scan SPARE CHAIN AFTER``
     - The spare flop enters scan chain ``CHAIN`` right after the flop ``AFTER``, on a new net ``SPARE_qn``.

A spare flop put to use also needs its clock and data, each by an ``untie`` line, and the stage fails if a
stitched flop's clock is still tied. It cannot go after the last flop of a chain. The stage finds the next
flop of a chain through buffers, hold cells and inverters, which repair leaves on the slice's chains.

Scan polarity
-------------

The kit's scan flop has only an inverting output (QN), so each flop in a chain inverts the shifted bit. A
spare flop stitched into chain N makes the chain one flop longer and adds one inversion: the bits loaded
into the flops after the spare, and the bits unloaded from the flops before it, are inverted against the
chain without the spare. A test program for the ECO's layout must use the new length and these polarities,
taken from the ECO's netlist. ``checks/scan_shift.py`` traces them and writes them as a chain list
(``chains.txt`` in its output folder), one line for each chain and one for each flop with its load and unload
polarity, and ``--expect LIST`` judges the shift by a given list in place of the trace. Because a shift
only shows a chain's length and total inversion, ``--expect`` also fails where the list gives a flop another
place, name or polarity than the netlist. The hold cells of the
old link stay between the flop ``AFTER`` and the spare, and the link from the spare to the next flop has none,
so its shift hold rests on the sign-off's timing in the shift mode.

Patches
-------

An ECO that changes function keeps the RTL in ``rtl/`` as it was built and carries the change as a patch
here. ``make top-metal-eco-rtl`` and ``make slice-metal-eco-rtl`` apply the patches to a copy of the RTL in
the ECO's folder and write a design file list for it, which the ECO's sign-off configuration names. With no
patch the copy equals ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Base
     - Content
   * - ``revision_03.patch``
     - Release 4.1
     - The ID register's revision field from 0x02 to 0x03 (``rtl/reg_file.sv``). It is the default of
       ``METAL_ECO_PATCHES``. It applies only to the ``rtl/reg_file.sv`` of releases 4.1 and 4.2, so the
       lists of runs/041 run from a checkout of commit 621690d (release 4.2's layouts, which are release
       4.1's) on that commit's build. Release 4.3 has new base layers and needs none of these lists.
   * - ``revision_03_spine_buffer.txt``
     - Release 4.1
     - The engine's qualification change list: revision 0x03 by metal (bit 0 to its tie-high cell), and a
       spare BUFx4 on the engine's longest spine net (runs/041). It is the default of ``METAL_ECO_CHANGES``.
   * - ``slice_spare_flop_41.txt``
     - Release 4.1
     - The slice's qualification change list: a spare flop on scan chain 1 that registers a condition of two
       existing registers through a spare NOR2, read by scan alone (runs/041). It is the default of
       ``SLICE_METAL_ECO_CHANGES``.
   * - ``revision_02.patch``
     - Release 4.0
     - The revision field from 0x01 to 0x02. It applies only to release 4.0's ``rtl/reg_file.sv``, so
       runs/035 is rebuilt from a checkout of release 4.0 (e84a002).
   * - ``revision_02_spine_buffer.txt``
     - Release 4.0
     - The engine's list of runs/035: revision 0x02 by metal, and a spare BUFx4 on that engine's longest
       spine net.
   * - ``slice_spare_flop_40.txt``
     - Release 4.0
     - The slice's list of runs/034.
   * - ``slice_spare_flop.txt``
     - Release 3.1
     - The slice's list of runs/030.

Release 4.1's slice list makes the same change as the lists of 3.1 and 4.0 with the same names as 4.0's,
since the new layout kept the nets, the clock leaf and the chain place. It was checked against the new
netlist before its section was written (runs/041), as every list for a new base must be.

A fix inside the slice
----------------------

The slice's stage saves its database as ``5_route`` in its own folder, the name that the slice's final
stage reads, so the final database, GDS and views come from the slice's own scripts. The views (LEF, and a
Liberty view for each of SS, TT and FF, each written in a session of its own) are written on the
extraction of the ECO's own sign-off run, ``SLICE_METAL_ECO_SIGNOFF_DIR``, which make starts with
``SIGNOFF_FLAGS`` where it has none newer than the GDS. A fix inside the slice changes all eight placements,
since they share one layout, so the engine is timed again around the new views. ``make slice-metal-eco-engine
SLICE_METAL_ECO_ENGINE_DIR=FOLDER`` lays out a build folder in ``build/kvg_slice_metal_eco/engine`` that
links the routed engine of ``FOLDER`` and the ECO's slice views, and holds the engine's GDS merged anew with
the ECO's slice. The engine's sign-off then runs on it with ``-D build=build/kvg_slice_metal_eco/engine``, the engine's views
are written again on that run's extraction, and the own checks take the ECO's sign-off run as
``CHECK_SLICE_DIR`` and the engine's as ``CHECK_TOP_DIR`` (runs/030):

.. code-block:: text

    make slice-metal-eco SLICE_METAL_ECO_START_DIR=SLICE SIGNOFF_FLAGS="--only frozen,rtl,routing,antenna,lvs,drc,timing"
    make slice-metal-eco-engine SLICE_METAL_ECO_START_DIR=SLICE SLICE_METAL_ECO_ENGINE_DIR=ENGINE
    signoff run signoff/kvg_top.toml -D build=build/kvg_slice_metal_eco/engine --only timing --out RUN
    make top-views BUILD=build/kvg_slice_metal_eco/engine SLICE_VIEWS=build/kvg_slice_metal_eco/views \
      TOP_SIGNOFF_RUN=RUN -o build/kvg_slice_metal_eco/engine/kvg_top/final.odb
    make check-flat check-view check-scan CHECK_SLICE_DIR=build/signoff/kvg_slice_metal_eco CHECK_TOP_DIR=RUN \
      CHECK_SLICE_VIEWS=build/kvg_slice_metal_eco/views CHECK_TOP_VIEWS=build/kvg_slice_metal_eco/engine/kvg_top/views

``-o`` keeps make from rebuilding the engine's linked database from a routing stage that the folder does not
hold.
