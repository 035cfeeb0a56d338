Release run 1.0
===============

Release 1.0 of ``sector_logic`` is commit deedf0c. Run release_1_0 is the
one ``make signoff`` from a clean checkout of that commit: a new clone in a
folder of its own, an empty build folder (not a link) and an empty HOME,
with the default of 8 threads. ``make signoff`` synthesizes, lays out and
balances the block (``make final``), runs the sign-off command on it, and
then runs the project's own checks, which build the hand-off views
(``make handoff``) and the IHP reference comparison.

======================= ============= =======================================
Step                    Ended (UTC)   Time
======================= ============= =======================================
Start                   03:31:50
Synthesis               03:32:03      13 s
Layout to GDS           03:45:27      13.4 minutes (make final)
Sign-off command        04:22:19      36.9 minutes (longest check: drc)
Own checks              04:38:26      16.1 minutes, hand-off views included
======================= ============= =======================================

``make signoff`` exited 0 after 66.6 minutes.

The rebuilt layout
------------------

``build/layout/final.def`` of the release run is byte for byte the DEF of run
signoff_closure: both reports list it among their inputs with SHA-256
f4df4fcf48da85920a2734388b20f15c2cef87db393d8b81f5ef496f84681354. The GDS
differs from that run's only in the dates of its library and structure
headers: of 12,015,784 records in each, the BGNLIB record and 383 BGNSTR
records differ and no other. The synthesized netlist is the same file as
well.

Sign-off
--------

The sign-off command, version 1.6d, ended with::

    SIGNOFF PASS sector_logic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 30 checks are the 29 of run signoff_closure and the record check,
which compares the run's 20 main figures with runs/signoff.csv (written by
signoff_closure) and found each within its bound (22 items, with the checks
that no figure is unlisted or unmeasured). Every item of the other
checks printed the same text in both runs but for the folder names in two
of them (mutants and drc). The figures of the table below are therefore
those of signoff_closure as well. The command's lines are in
runs/excerpts/release_1_0.txt.

Worst setup and hold slack in ns:

======= ================ ================ ================
Mode    ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
======= ================ ================ ================
func    +0.631 / +0.508  +2.921 / +0.203  +3.526 / +0.086
shift   +14.810 / +0.508 +18.611 / +0.203 +18.847 / +0.086
capture +12.253 / +0.508 +17.403 / +0.203 +18.847 / +0.086
======= ================ ================ ================

What the sign-off command says it left out or estimated, from its notes:
paths that touch the SRAMs are estimates, since the SRAM timing views are
typical only; the SRAMs' power is only what their Liberty and the
configured 4 mW state, so power and drop are estimates; the drop is static;
activity comes from a run without cell delays (no glitch power); the SRAMs
are black boxes to LVS and DRC; the DRC run did not check density; the
equivalence and RTL checks compare with ``scan_en`` at 0 and leave the
``scan_out`` ports out; the crossings check takes the scan inputs as 0 and
does not search the shift mode; ``core_rst_n`` is listed with a reason and
not verified as a crossing; control mutant 91 survives (19 of 20 caught,
bar 70%).

Release bars
------------

After ``make signoff``, the sign-off command was run once more on the same
build with the release bars, under which an open item fails
(``signoff run signoff/sector_logic.toml --release --out
build/signoff/release_bars``, 04:43 to 05:22). Its report marks the run as
a release run, and it ended with::

    SIGNOFF PASS sector_logic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project lists no fault of its own, so no release fault was planted.

Own checks
----------

Every own check passed, and each bad case failed as it must. Their
verdicts and figures are in runs/excerpts/release_1_0_own_checks.txt, and
each figure is the same as in the own checks on the layout of
signoff_closure (all 39 FIGURE lines equal):

================================= ============================================
Check                             Result
================================= ============================================
Floorplan                         passed, west band 58.8%
Layout gate                       PASS
Equivalence, routed netlist       PASS, equal to the RTL register by register
Four-state start                  PASS, 280 cycles, 0 unknown
Scan                              16 chains of 640 or 641 flops (10,245),
                                  shift 673 cycles, 0 mismatches
Core skew, ss / tt / ff           0.329 / 0.200 / 0.153 ns against 0.6 ns
Mean insertion, ss / tt / ff      6.269 / 3.427 / 2.275 ns
SRAM input slew, ss / tt / ff     0.159 / 0.092 / 0.065 ns against 0.200 ns
Idle power                        3.55% of the load power at tt, against 15%
IHP reference                     155,163 core and 38,712 ring cycles,
                                  0 mismatches
Hand-off views                    PASS, 15 views
Root gate probe (bench-gate)      PASS
Two-pass bench                    PASS, latency 16, interval 2.000
================================= ============================================

Documents against the run
-------------------------

The measured figures of the README, specification, integration notes, pin
table, port record and this record were compared with the outputs of
run release_1_0, and the register map with the RTL. About 400 agreed. These
did not, and were corrected after the run:

============================================ =============== ========================
Figure                                       Was             Run
============================================ =============== ========================
IHP reference cells, registers (port record) 44,035, 10,214  44,205, 10,245
IHP setup slack estimate (port record)       +1.82 ns        +1.15 ns
Stack share of the core height               87%             85%
Row channels and top margin (specification)  59.56 um, 40 um 73.36 um, 42.3 um
Workload supply current (integration notes)  104.1 mW, 58 mA 106.9 mW, 59 mA
Sign-off cell limit                          80,000          120,000 (80,000 planned)
Sign-off run time (README)                   25 minutes      37 minutes
============================================ =============== ========================

Figures that describe earlier runs, such as the tree trials and floorplan
attempts, were spot-checked against their own records and not against this run.
