009: an M7 pair over the middle of every slice
==============================================

The engine's whole sign-off in runs/006 read 2.10% of static drop on each rail (14.7 mV at 0.7 V) against the
top's 2.0% share. The grid in ``flow/kvg_top/pdn.tcl`` was changed at commit d45ffb5. Every "after" figure below
comes from that grid rebuilt on a copy of the routed engine of runs/006, with only the sign-off's ir check run
on it. This is not a whole sign-off. In the copy the top's VDD and VSS special wires and pins were removed,
the new grid was built by pdngen, and the signal wires were left as routed, so they short against the new
straps. The drop does not see those shorts. The same copy rebuilt with the old ``pdn.tcl`` read 2.1031% and
2.1024%, exactly the sign-off's figures, so the copy stands for the routed engine.

What the drop check models
--------------------------

The kit's technology file gives M8 and M9 no resistance, but the drop check sets its own values in its script
(``ir/VDD.tcl`` of the sign-off's output), so M8 and M9 are modelled.

============ ===================
Layer        Resistance
============ ===================
M6           0.38 ohm/square
M7, M8, M9   0.401 ohm/square
V6, V7       8.2 ohm a cut
V8           6.3 ohm a cut
============ ===================

The supply is fed at the bump model of runs/006, which is unchanged. Each rail has bumps on a 50 um grid, the
two grids half a pitch apart, and each bump is a 16 um pad fed every 2 um along the M9 straps of its rail under
it (864 points on VDD, 810 on VSS). The M9 straps did not move, so the ``[power]`` table of
``signoff/kvg_top.toml`` still holds. Each slice draws 32.5 mW (46.5 mA), and the check puts a slice's current
at the x-centre of each of its 21 M6 supply strips of each rail, about 2.2 mA a strip.

Cause
-----

``checks/ir_split.py`` follows the currents of the check's report from the worst node back to the feed points
and adds up the drop by layer and via level. The report gives only the size of each current, so the script
takes the directions from the balance at each node, and the resistances from the script's values with the
wire widths of the DEF and the slice's LEF. The shares are averaged over the feeding paths, each weighted by
its current.

On the 10.8 um M7 pitch the slice centres fell anywhere between straps. At ``u_slice_0`` the nearest VDD
straps stood 5.4 um either side of the centre, so each strip's 2 mA crossed up to 5.4 um of 0.288 um M6
(7 ohm), and M6 held more than half of the drop:

.. code-block:: text

    ir_split VDD: u_slice_0 at (70.362, 227.157) on M6, drop 14.72 mV (2.103% of 0.7 V) in the solver's report
      V6 (M6-M7)          0.17    1.2%
      M6                  8.81   59.3%
      V7 (M7-M8)          0.13    0.9%
      M7                  1.26    8.5%
      V8 (M8-M9)          0.22    1.5%
      M8                  3.52   23.7%
      M9                  0.75    5.1%
      sum                14.86 against 14.72 mV in the report (single paths 14.21 to 15.51 mV)

Fix
---

The M7 pitch is now a thirteenth of the slice column pitch (143.856 / 13 = 11.066 um), placed so that a VSS and a
VDD strap stand 0.53 um either side of every slice's centre line. Since thirteen is odd, the middle channel's
centre line lies half a pitch (5.53 um) from the nearest pairs and stays free for the clock trunk. Strap
widths, spacing, cut pitches and the M8 and M9 mesh are unchanged. A macro grid with its own M7 straps placed
from each slice was tried first and dropped. With it, pdngen cut the engine's M7 straps over the slices and their
halo, which left the middle channel's rows without M7, and pdngen then added rail straps on the channel's
centre line.

======== ================================= =================================
Rail     Before (runs/006)                 After (rebuilt grid)
======== ================================= =================================
VDD      2.103%, 14.7 mV at ``u_slice_0``  1.636%, 11.5 mV at ``u_slice_1``
VSS      2.102%, 14.7 mV at ``u_slice_3``  1.526%, 10.7 mV at ``u_slice_3``
======== ================================= =================================

The split at each rail's worst node, in mV:

============ ============= ============= ============= =============
Layer or via VDD before    VDD after     VSS before    VSS after
             (u_slice_0)   (u_slice_1)   (u_slice_3)   (u_slice_3)
============ ============= ============= ============= =============
M6           8.81          4.46          8.37          3.04
V6           0.17          0.14          0.21          0.31
M7           1.26          1.06          0.86          1.18
V7           0.13          0.14          0.20          0.28
M8           3.52          4.90          2.62          3.44
V8           0.22          0.26          0.19          0.15
M9           0.75          0.66          2.54          2.58
Sum          14.86         11.62         14.99         10.97
Report       14.72         11.45         14.72         10.68
============ ============= ============= ============= =============

The M6 that remains is mostly current that reaches a strip's middle from the straps 11 um away, beside the
pair at the centre. At ``u_slice_0`` VDD fell from 14.72 to 9.72 mV, with 3.93 mV left in M6. The drop at each
slice's node, in mV:

========= ============ ============ ============ ============
Slice     VDD before   VDD after    VSS before   VSS after
========= ============ ============ ============ ============
0         14.72        9.72         13.65        8.63
1         13.91        11.45        8.48         8.02
2         13.08        11.38        11.28        6.85
3         14.66        9.62         14.72        10.68
4         14.31        9.23         13.60        8.59
5         13.41        10.88        8.43         7.97
6         12.57        10.81        11.23        6.79
7         14.27        9.15         14.65        10.66
========= ============ ============ ============ ============

The worst VDD node is now at the inner slices, where M8 carries the current about 17 um in x from the nearest
M9 strap under a bump, against 10 um at ``u_slice_0``. M8 and M9 are the next place to look if more room is
needed.

Signal tracks
-------------

Each grid was judged on a top placed from the same netlist (synthesized from the RTL at commit d45ffb5) with
``floorplan.tcl`` and ``place.tcl``, then a global route with the flow's 10% hold-back. M7 use over a slice
counts wires and the tracks that the straps take, as a share of the router's capacity.

=================================================== =================== ===================
Figure                                              Old grid            New grid
=================================================== =================== ===================
Full-height M7 straps                               105                 104
M7 resources after the straps (router)              3,407,525           3,418,121
M7 use over each slice                              23.7 to 24.3%       23.8 to 24.0%
Spine, worst window of M4 and M6 (all tracks)       84.4%, 82.9%        82.6%, 80.3%
Overflow after global route                         0                   0
Setup slack at placement, ideal clocks              +205.7 ps           +179.6 ps
=================================================== =================== ===================

The new grid takes slightly fewer M7 tracks, and the partial link's pins on the north edge found their
tracks between the moved straps. The worst placement path moved from a ``fab_req_ready`` path to the
``scan_en`` tree, which was not examined further.

Checks and what was not run
---------------------------

pdngen gave no error or warning on the new grid. The M7 straps keep 0.512 um between the straps of a pair and
9.47 um between pairs, and every V6, V7 and V8 array uses the cut pitches of ``pdn.tcl``. The new grid adds V6
arrays of 4 by 2 cuts where M7 straps end over the M6 straps of the channels, like the partial arrays of the
old grid. The kit's DRC deck was not run on the new grid. It, the routing, timing and the power of the
rerouted engine are left to the next whole sign-off, which must also remove the two ``kvg_top:ir`` rows from
``signoff/pending`` once they no longer fail.

The split is a diagnostic, not a check of sign-off figures. Its sums lie 1 to 3% above the report's drop and
single paths spread by about 5%, because the via arrays and the node meshes that the solver makes inside the
1.6 um straps are modelled only roughly. It fails on a missing or unparsed file, as on a current report cut
off inside a line:

.. code-block:: text

    FAIL: ir_split VDD: /tmp/pdnx/bad/ir/VDD.current.csv:1001: unparsed line ['M6', '70.3620', '227.1570', 'M7', '70.8870']
    FAIL: ir_split VSS: missing or empty file /tmp/pdnx/bad/none/VSS.tcl

The check draws each slice's current at its strips' centres, not along them, so the top's drop depends on
where the M7 straps fall against each slice's middle. Spread along a strip between straps 11 um apart, the
same current would drop about 0.3 mV in M6.
