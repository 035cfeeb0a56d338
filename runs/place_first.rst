First placement
===============

The first full run of the floorplan and placement stages, on the netlist that
the synthesis script gives at commit 6b5870c (41,417 cells, 10,204
registers), timed with the functional constraints at ss_100C_1v60 and the
typical SRAM view, with ideal clocks and wires estimated from the placement.

Outline
-------

The west band came out at 296.7 um for 455,870 um2 of cells (every flop
counted in its scan form) at 55% starting utilization. With the SRAM stack
fixing the height at 2,880.48 um, the core is 1,783.42 by 2,880.48 um and the
die 1,803.66 by 2,902.24 um, an aspect ratio of 1.62. The outline of about
1.4 assumed 0.8 to 0.9 mm2 of cells, about twice what synthesis gives, so the
floorplan check fails on the aspect ratio while every other target holds::

    pass  utilization 58.3% of the west band (498224 um2 over 854638 um2), target 50 to 68%
    info  cells and macros over the core 77.1%
    FAIL  aspect ratio 1.62 (core 1783.4 x 2880.5 um), target 1.30 to 1.50
    info  2748 cells (32794 um2) in the channels
    pass  0 cells of general logic in the channels

Either the band is widened to 1.4 (about 38% starting utilization) or the
outline target follows the netlist; that is left open.

SRAM data pins
--------------

In the first runs the capture registers were left to global placement. The
soft blockages held them back from the channels, and the read data nets
broke the 27.6 fF load limit of the SRAM outputs::

    u_window_lookup.u_window_map[2].u_sram.u_macro/dout0[9]    0.03    0.06   -0.03 (VIOLATED)

The capture registers are now put at their data pins before global placement
and held there through it (``flow/sram_capture.tcl``). The moves in detailed
placement and its improvement then left slew misses on the long nets out of
the channels, which a second repair after the improvement clears.

=========================================== ======== =========================
Placement                                   WNS (ns) Slew and load misses
=========================================== ======== =========================
capture registers by global placement        1.16     36
capture registers at the pins, one repair    0.95     80
repair again after the improvement           0.95     0
=========================================== ======== =========================

The misses were counted in a fresh timing session on the saved database.
The first two rows are from the previous netlist (39,500 cells).

Result
------

=============================== =====================
Figure                          Value
=============================== =====================
placed instances                74,627 (22,708 taps)
buffers from repair             1,581 and 187
worst setup slack (ss)          0.95 ns
total negative slack            0.00 ns
scan chains                     16 of 638 or 639 flops
=============================== =====================

The worst path is the register read multiplexer in ``u_config``
(``command_address[0]`` to ``core_read_data[11]``). The two stages repeat
exactly from run to run.

Not checked here: hold, clock tree, routing, and the static drop at sign-off
power. A drop estimate at the default activity (48 mW, fed at the feed points
only) gave 2.8 mV on VPWR, 0.15% of the supply.
