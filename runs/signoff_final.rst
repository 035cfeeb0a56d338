Sign-off closure
================

Three more full runs of the sign-off command followed the first one
(signoff_first), each on a layout built entirely at 8 threads from the
commit it names, except where noted.

=============== ======= ============================================ ===========================
Run             Commit  Failed checks                                Cause
=============== ======= ============================================ ===========================
signoff_second  ebdb5f0 gatesim, ir, electrical                      bench edge at time 0,
                                                                     stale power sources,
                                                                     8 pins over the slew limit
signoff_third   ae43d98 electrical                                   18 pins over the slew limit
signoff_final   2c8fda0 none                                         
=============== ======= ============================================ ===========================

The layout of signoff_third took its routed repair step at 4 threads from
the routed database of signoff_second, which the flow built at 8. The
repair step and the finishing of signoff_final ran at 8 threads on that same
routed database, so ``make`` at the default 8 threads rebuilds it.

The second run met setup and hold in every mode and corner, and passed DRC,
LVS and the antenna check after the fixes of the first run. Its gate-level
runs failed at time 0, because the bench's ring-domain clock was a net that
stepped from x to 0, a falling edge before any reset had acted (the RTL runs
were unaffected). Its IR drop analysis could not run, because the power
sources still gave the strap ends of an earlier floorplan; check-layout now
compares them with the floorplan's feed points. The slew misses came from
nets that the detailed router led round the crowded mouth of the middle
channel, so that a 58 um connection came out with 0.13 pF::

    fail slew/func/ss_100C_1v60: 18 pins over; worst load_slew26171/A 1.331 ns (at most 1)

The repair step after routing now extracts again and repairs slew and load
until none are left (22, then 6, then 0 in signoff_final's layout).

Result
------

The final run ends with ``SIGNOFF PASS sector_logic: 29 passed`` in 24
minutes on 10 cores. The excerpt of its output is in
runs/excerpts/signoff_final.txt, and the items of the timing, clock, power,
electrical and layout checks in runs/excerpts/signoff_final_items.txt.

Worst setup and hold slack in ns:

======= ================ ================ ================
Mode    ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
======= ================ ================ ================
func    +0.539 / +0.496  +2.908 / +0.223  +3.527 / +0.120
shift   +15.365 / +0.496 +18.580 / +0.223 +18.802 / +0.120
capture +13.241 / +0.496 +18.000 / +0.223 +18.802 / +0.120
======= ================ ================ ================

============================== ==========================================
Figure                         signoff_final
============================== ==========================================
Die                            1,792.6 x 2,973.0 um (5.33 mm²)
Core                           1,772.4 x 2,951.2 um, aspect 1.67
Placed instances               83,202 without fill and decap (59,454
                               without taps, as sign-off counts them)
Synthesized cells, registers   39,561 and 10,245
Standard-cell area             0.582 mm²
Wire                           4.77 m on met1 to met4, 566,828 vias
Router and DRC deck            0 violations, LVS clean, antennas clean
Mean clock arrival at ss       5.56 ns
Clock pin slew at tt           105 ps (limit 150)
Port register skew at ss       0.371 ns (limit 0.5 with macros)
Power at tt, workload          104.1 mW, 57.3 of it in the memories
Static IR drop                 0.21% on VPWR (3.76 mV), 0.18% on VGND
Mutants                        30 of 30, control 19 of 20
Coverage                       100% of lines and branches
============================== ==========================================

Own checks on the same layout
-----------------------------

Run by make after the sign-off run, on build/layout of commit 2c8fda0 and on
the parasitics that the sign-off run extracted.

============================ ============================================= ======
Check                        Figure                                        State
============================ ============================================= ======
Core skew (check-skew)       0.741 ns at ss, 0.448 at tt, 0.296 at ff,     open
                             against 0.6 ns
Idle power (check-idle)      3.23% of the load power at tt (1.54 against   pass
                             47.6 mW of standard cells)
Scan (check-scan)            16 chains of 640 or 641 flops, shift          pass
                             simulation clean
Four-state (check-xprop)     280 cycles checked, 0 with an unknown         pass
                             control output
Layout gate (check-layout)   every item passes                             pass
Equivalence                  routed netlist equal to the RTL               pass
IHP reference                155,163 core cycles against the routed        pass
                             netlist, 0 mismatches
Floorplan                    58.6% of the west band, aspect 1.67           aspect
                                                                           open
============================ ============================================= ======

Each check was seen to fail on its bad input (the ``-bad`` targets,
equivalence-bad, reference_bad) in this session. The core skew and the
aspect ratio are listed in signoff/pending. The skew is about 14% of the
insertion delay at every corner, and the tree builder's own estimate had
been 0.16 ns; a shorter tree, rather than a tighter limit on that estimate,
is the remedy, and it was not tried.
