Release run 2.1
===============

Release 2.1 of ``sector_logic`` is commit 82341e3: the sources of release
2.0 with the clock tree designed for power (runs/clock_power.rst). Run
release_2_1 is the one ``make signoff`` from a clean checkout of that
commit: a new clone in a folder of its own, an empty build folder (not a
link), an empty HOME and the default of 8 threads. It synthesizes the
sources, lays them out to GDS, runs the sign-off command with
signoff/sector_logic.toml and then every own check of the Makefile
(``OWN_CHECKS`` and ``OWN_CHECK_BAD``) on that layout.

The run started at 15:19:52 UTC. Synthesis ended at 15:20:00 and the GDS was
written at 15:33:06. The sign-off command ended at 16:06:42 and the own
checks at 16:25:16, when ``make signoff`` exited 0 after 63.7 minutes. Nothing
else ran on the machine.

Layout
------

``build/layout/final.def`` (SHA-256 7529e25715326109...) and
``build/layout/final.v`` (d8ad0614e8ed990d...) are byte for byte those of
the working build on which run signoff_2_1 was made, and of clock trial c2,
so the figures of the clock power record hold for this run.

Sign-off
--------

The sign-off command, version 1.6d, ended with::

    SIGNOFF OPEN sector_logic (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

The one open item is the clock power goal of this release, listed in
signoff/pending::

    fail clock_power_mw: 16.296 (at most 14.5)

The lock check is not applicable in a clone outside the project's working
folder; ``signoff lock`` in the working folder passed on the same files,
the locked testbench and model among them. The record check found the
run's figures within their bounds of runs/signoff.csv, written by run
signoff_2_1 (22 of 22 items), and every figure of the report equals that of
run signoff_2_1 but the simulator's run time.

======== ================= ================= ================
Mode     ss setup / hold   tt setup / hold   ff setup / hold
======== ================= ================= ================
func     +0.439 / +0.530   +2.942 / +0.194   +3.509 / +0.072
shift    +14.751 / +0.530  +18.651 / +0.194  +18.850 / +0.072
capture  +10.992 / +0.530  +16.882 / +0.194  +18.850 / +0.072
======== ================= ================= ================

Other figures of the report: 39,546 synthesized cells, power 102.70 mW at
tt, clock network power 16.30 mW, static drop 0.21% on VPWR, clock pin slew
110 ps at tt, clock_skew_ns 0.420 ns, port skew within its bound at every
corner, mutants 100% of all and 95% of control (survivor 91), coverage 100%
of lines and branches, gate-level runs of the synthesized and routed
netlists from three random starts and all ones, DRC and LVS clean.

Own checks
----------

Every own check passed and every bad case failed as it must (21 bad
cases). The figures:

=========================== ====================================================
Check                       Result
=========================== ====================================================
check-floorplan             passed; aspect ratio 1.67 open, listed
check-layout                passed; 8 revision tie cells give 0x00, each
                            reaching only its id bit of u_config.core_read_data
equivalence                 routed netlist equal to the RTL
rtl-equivalence             the RTL equals release 1.2 apart from ``id``:
                            10,368 registers paired in both proofs
check-xprop                 0 unknown output cycles of 280, ring outputs 0 of
                            273
check-scan                  16 chains of 640 or 641 flops, 0 shift mismatches
check-skew                  0.325 ns at ss, 0.236 at tt, 0.213 at ff (mean
                            insertion 6.169, 3.351 and 2.208 ns)
check-sram-slew             0.152, 0.089 and 0.063 ns against 0.2 ns
check-idle                  3.27% of the load power at tt
check-ring-reset-output     setup +17.598, +20.648 and +21.796 ns; hold
                            +3.584, +1.733 and +1.050 ns
reference                   0 mismatches over 155,163 core cycles and the
                            ring run of 24 releases and 8 assertions
check-handoff               passed on views written from constraints/func.sdc
clock-baseline              16.30 mW clock network power, 35.9% of 45.43 mW
                            standard-cell power; core_clk insertion 6.518 ns
                            at ss; 1,144 tree cells, 138 balance cells below
                            gates and 231 at leaves; 269.9 mm of clock wire
clock-breakdown             trunk 1.30, distribution 4.51, free gates' trees
                            0.91, bank gates' trees 9.25, memory gates' trees
                            0.21, ring 0.12 mW
clock-skew-trace            0.420 ns, core_clk at ss in every mode, from
                            u_confirm.u_confirm_map[2].word_odd[23] (6.362 ns)
                            to u_window_lookup.u_window_map[0].word_b[20]
                            (6.782 ns)
bench-gate, bench-two-pass  passed (latency 16, interval 2.0 at two passes)
bench-both-resets           106 cases pass on the RTL from a random start
bench-netlist               both_resets_transfer, ring_reset_assert,
                            ring_reset_release and resets pass on the routed
                            netlist
=========================== ====================================================

The lines are in runs/excerpts/release_2_1.txt.

Release 2.0 against 2.1
-----------------------

================================= ========================= =========================
Figure                            Release 2.0 (release_2_0) Release 2.1 (release_2_1)
================================= ========================= =========================
Clock network power at tt         19.32 mW                  16.30 mW
Its share of standard-cell power  39.8% of 48.56 mW         35.9% of 45.43 mW
Trunk, distribution               1.51, 5.14 mW             1.30, 4.51 mW
Free, bank, memory gates' trees   1.27, 11.03, 0.23 mW      0.91, 9.25, 0.21 mW
Balance cells, their power        1,051, 2.32 mW            369, 1.02 mW
core_clk insertion at ss          6.578 ns                  6.518 ns
Tree builder cells                2,032                     1,144
Routed clock wire                 293.4 mm                  269.9 mm
Core skew at ss, tt, ff           0.354, 0.241, 0.185 ns    0.325, 0.236, 0.213 ns
Sign-off clock_skew_ns            0.598 ns                  0.420 ns
Worst setup (func ss), hold (ff)  +0.410, +0.105 ns         +0.439, +0.072 ns
Idle power                        3.54%                     3.27%
Total power at tt                 105.84 mW                 102.70 mW
================================= ========================= =========================

The 2.0 breakdown is that of the build folder's sign-off run of the 2.0
layout, whose figures equal run release_2_0's; its clock wire is from make
clock-baseline on that layout.

Continuous integration
----------------------

``bash .ci/run`` from a clean clone of 82341e3, with an empty HOME, ran its
21 steps in two lanes after this run, alone on the machine, from 16:25:23
to 16:40:05 UTC: 21 passed, 0 failed, in 14.7 minutes. The function lane
(7 cores) ended after 10.6 minutes and the layout lane (8 cores) with the
run.

Not run
-------

No earlier release was rebuilt. Each stays buildable from its own commit
with ``make signoff``; release 2.0 was last run in run release_2_0. The RTL
did not change, so no proof of the 2.1 RTL against the 2.0 RTL was made
beyond ``git diff 851c157 82341e3 -- rtl``, which is empty; rtl-equivalence
proves the synthesized netlist against the RTL and the release 1.2 RTL.
