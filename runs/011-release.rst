011: release 1.0 sign-off
=========================

Both levels were signed off with ``signoff run signoff/NAME.toml --release -j 8`` on the build of runs/010,
from a checkout of the project's usual folder, so that the lock check compares with the locked limits. The
release bars add every ``[[fault]]`` marked ``release = true``, and nothing may be open.

The release ran at commit 6a83c14. From 63e4fc1, where runs/010 built the layouts, to 6a83c14 nothing under
``rtl/``, ``flow/``, ``constraints/``, ``signoff/``, ``models/``, ``checks/``, ``tools/`` or the Makefile
changed (``git diff --stat 63e4fc1 6a83c14`` on those paths is empty), so the build of runs/010 is the build
of the release. The bench did change. Tests for four mutants that had survived every run were added, and the
page and flush turn checks on every column of slices and on each slice writing alone went into a run of their
own, ``turns`` (``designs/*.json``).

A first release run of the slice at commit fbdb848 failed the record check, with 30.1 mW of power against the
32.5 mW recorded. The sign-off takes the power over the whole ``workload`` run, and that commit had put the new
turn checks, in which slices write alone with the write port stopped, into that run, which lowered its mean
activity. The checks moved into the ``turns`` run, the workload run is again the one of runs/010, and the
second release run of the slice records the same 32.53 mW.

Slice
-----

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 738 s
            pass all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    PASS  faults       1 of 1 items passed, 12 s
            pass sram_pair_mirrored the command exited with 2 and printed 'do not face each other'
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kvg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The two slice mutants that survive are those of OR-8 in the review table, which no port can see. Mutants 2 and
104 of runs/010 are now caught by the ``merge`` and ``turns`` runs.

Engine
------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  ir           2 of 2 items passed, 1026 s
            pass drop/VDD 1.6359 % (at most 2), 11.5 mV at u_slice_1 (214.218, 227.157)
            pass drop/VSS 1.5261 % (at most 2), 10.7 mV at u_slice_3 (501.93, 226.773)
    PASS  mutants      2 of 2 items passed, 1524 s
            pass all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
            pass control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2243 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 168 s
            pass clock_slew_limit ... printed 'FAIL: clock-path slew limit set but not measured'
            pass slice_changed_after_signoff ... printed 'FAIL: kvg_slice: the report is of an older build/kvg_slice/final.def'
            pass arbiter_valid_reset ... printed 'xcheck: fab_req_valid unknown'
            pass slice_repair_cells_slvt ... printed 'FAIL: SLVT share'
            pass engine_lef_pin_moved ... printed 'FAIL: pin desc_data[0]: M5'
            pass column_tap_downsized ... printed 'FAIL: skew'
            pass slice_scan_enable_tied_low ... printed 'FAIL: scan_in[0]: '
            pass slice_clock_branch_downsized ... printed 'FAIL: hold misses by'
            pass slice_root_gate_open ... printed 'FAIL: idle standard-cell power'
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kvg_top: 31 passed; not applicable: frozen, antenna, rebuilt

The engine's one surviving mutant (22, the response payload gate with its reset term inverted) is the third
of OR-8. Mutants 91 and 110 of runs/010 are now caught by the ``merge`` run. The slice run took 13 min 43 s
and the engine's 40 min 19 s on 8 threads.

What was not run
----------------

Faults planted in a copy of the project lack the build's files of over 1 MB unless a fault names them, as the
sign-off notes. Each release fault lists what it reads.
