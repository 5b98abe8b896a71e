008: the slice's modelled clock latency
=======================================

The clock check of runs/007 put the slice's modelled latency 24.7 ps above its flat value at the earliest
sink, against the specification's 25 ps. Two faults added up to that gap, one in the slice's views and one
in the check, and both are mended here. The largest gap is now 2.6 ps at SS and 0.8 ps at FF.

The views carried no derates in their clock tree paths. The timing model is written without derates in any
table. The top derates the model's delay arcs as cell delays, but it adds the min and max clock tree paths to
its arrival at the slice pin as they stand. The slice alone already showed this, with 232.6 and 276.1 ps in
the SS view against 220.3 and 290.9 ps flat, which are 231.9 and 277.0 ps without the derates. The views script now scales both tables by the derates, which it measures as the ratio of the
earliest early and latest late sink arrival with and without them (0.95 and 1.05). Every other table and
the LEF are unchanged (commit 7150c58).

The check was wrong as well. It took the arrival and slew at the slice's clock pin from flat timing, where
the timer gives that pin the values of the buffer behind it (``clkbuf_0_clk/A``). At SS, ``u_slice_0/clk``
and that buffer input both read 225.7 ps early and 259.8 ps late at a slew of 76.7 ps. The view counts from
the pin, so the flat latency lacked the slice's input wire (11.4 fF), and the table was read at a slew that
had already passed that wire. The top timed on the views gives the same pin 218.0 and 250.6 ps at 52.9 ps.
The check now takes the slew and arrival at each slice pin from a session of the top linked with the
slices' views (``checks/slice_pins.tcl``), and compares model and flat from there (commit bbd582f).

Largest gap over the eight placements, model less flat, in ps:

============================================ ======== ======== ======== ========
Check and views                              SS early SS late  FF early FF late
============================================ ======== ======== ======== ========
runs/007 check, views of runs/006            +24.7    -1.5     +18.0    +2.8
runs/007 check, derated views                +12.6    +13.0    +11.0    +11.4
new check, views of runs/006                 +14.6    -13.3    +7.5     -9.3
new check, derated views                     +2.6     +1.2     +0.6     -0.8
slice alone, views of runs/006               +12.3    -14.8    +6.7     -9.8
slice alone, derated views                   +0.6     -1.0     -0.1     -1.4
============================================ ======== ======== ======== ========

Either fix alone would have left 13 to 15 ps at SS. The gaps of the runs/007 check come from its printed
figures and may be 0.1 ps off. From ``clock_report.txt`` at SS:

.. code-block:: text

    placement      slew pin_early pin_late model_min flat_min    gap model_max flat_max    gap
    u_slice_0      52.9    218.0    250.6     228.4    225.9    2.5     298.1    297.1    1.0
    u_slice_3      50.5    216.1    248.1     228.2    225.6    2.6     297.9    296.7    1.2
    u_slice_5      54.1    220.4    253.0     228.5    226.1    2.4     298.3    297.4    0.9

    insertion at the latest sink, late                 550.4     600.0    pass
    skew over the core domain                           78.1     100.0    pass
    modelled slice latency, largest gap to flat          2.6      25.0    pass

The check read the netlists and parasitics of the sign-off runs of runs/005 and runs/006 (commit f0b7b22),
with the views rewritten from the slice's final database into a folder of their own (``CHECK_SLICE_VIEWS``).
The engine ran with the functional constraints of f0b7b22 (``CHECK_SDC``), since the committed ones name
scan ports 35 to 40, which that engine does not have. Insertion and skew are those of runs/007 (472.3 to
550.4 ps and 78.1 ps at SS, 289.3 to 349.3 ps and 59.9 ps at FF). The check was seen to fail on bad input
with the insertion limit set to 400 ps (``insertion 550.4 ps at u_slice_5/part_first_q$_DFF_P_/CLK over 400
ps``), with the FF view read at SS (16 misses), and without the file of pin arrivals.

The engine was not rebuilt and its sign-off was not run on the new views. The top's clock stage aims its
registers at the mean of the views' min and max clock tree path at zero slew, which moves by +1.1 ps at SS
and +0.8 ps at FF. The views in the default build folder stay those of runs/006 until ``make slice-views``
runs again. TT is not measured, since the check runs at SS and FF only.
