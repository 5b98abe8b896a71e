020: the engine's port buffers on their ports, and the view check on scan_in[11]
=============================================================================

Run 018 ended with one own check failing: ``make check-view`` found the engine's Liberty view 5.9 ps apart
from flat timing on ``scan_in[11]`` at SS (setup -5.9 ps, hold +5.1 ps; FF -5.0 / +3.7 ps), against the
project's 5 ps; every other port was within 3.0 ps. This record finds the cause on run 018's build and tries
the fix on the engine's flow alone, with the slice of run 018 unchanged.

Cause
-----

The slice's pin slew was the first suspect (61 ps at ``u_slice_2/scan_in[3]``, between the slice view's 40
and 80 ps table points). Two timing sessions on run 018's extraction ruled it out:

- the engine timed with its slices as their Liberty views gives ``scan_in[11]`` a setup slack of 925.6 ps at
  SS, flat timing 924.1 ps: the slice's view agrees within 1.5 ps at that slew;
- other slice scan pins with 60 to 67 ps of slew (``u_slice_4/scan_in[0]``, ``u_slice_1/scan_in[2]``) agree
  within 1 ps in the engine's view.

So the gap is in the engine's own view, at the port. Flat timing shows the port's wire: 15.0 fF, 22.3 ps,
slew 71.6 ps at the port and 94.7 ps at the first cell, a buffer 82.9 um inside the die. The view gives the
port one lumped pin load, where flat timing sees the driver shielded by the wire's resistance, and the two
part by the 5.9 ps found. A count over run 018's ``final.def`` (port to first cell, Manhattan) found 50 port
connections over 10 um, 49 of them inputs whose first buffer came from synthesis: ``buffer_ports`` leaves a
port alone that already drives a single buffer, and global placement had put those buffers 34 to 83 um
inside. The 50th is the ring clock's root buffer, which the clock tree places.

Fix
---

``flow/kvg_top/place.tcl`` now moves every port buffer onto its port (clamped into the core and legalized)
right after ``buffer_ports``, and holds all port buffers with ``set_dont_touch`` through repair, as the clock
stage already did for the ones that were left. The clock stage releases the hold on a scan output's buffer
only while it reconnects the reordered chain's tail. Both stages find the port buffers with one procedure,
``flow/kvg_top/port_buffers.tcl``.

Runs
----

On run 018's slice (copied from that build) and the engine's synthesis and floorplan of run 018, 8 threads:

.. code-block:: text

    make top-final                          placement to GDS, 1 min 40 s
        place: 1117 port buffers kept at their ports, 49 of them moved there
    signoff run signoff/kvg_top.toml --only timing --out build/signoff/top-timing -j 8
                                            9 min 35 s, SIGNOFF PARTIAL, 8 passed
    make top-views TOP_SIGNOFF_RUN=build/signoff/top-timing
    make check-view check-flat CHECK_TOP_DIR=build/signoff/top-timing
                                            PASS, PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - This run
   * - Port connections over 10 um from their port
     - 50
     - 1 (the ring clock's root buffer)
   * - View against flat, worst port gap, SS / FF
     - 5.9 ps at scan_in[11] / 5.0 ps
     - 3.1 ps at scan_out[20] / 2.1 ps at part_ready
   * - scan_in[11], setup gap at SS
     - -5.94 ps
     - +1.60 ps
   * - Sign-off setup at SS, hold at FF
     - +149.2 ps, +7.6 ps (whole sign-off)
     - +136.6 ps, +7.4 ps (timing group only)
   * - Flat setup at SS, hold at FF (check-flat)
     - +64.7 ps, +7.6 ps
     - +64.7 ps, +7.4 ps
   * - Least port hold at FF, flat
     - +16.3 ps
     - +19.0 ps

The engine's whole sign-off, the other own checks and the release runs were not run on this layout; the
clean run that follows (runs/021) builds both levels with this flow from an empty build folder.
