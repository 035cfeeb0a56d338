Release run 2.2
===============

Release 2.2 of ``sector_logic`` is commit 5bca38a. It masks the hits in
front of the input registers in the two-pass build, adds the core reset
memory check, and holds the scan chains and routing layers in CI to targets
that the flow does not read. The one-pass netlist and layout are those of
release 2.1. Run release_2_2 is the one ``make signoff`` from a clean
checkout of that commit: a new clone in a folder of its own, an empty build
folder (not a link), an empty HOME and the default of 8 threads. It
synthesizes the sources, lays them out to GDS, runs the sign-off command
with signoff/sector_logic.toml and then every own check of the Makefile
(``OWN_CHECKS`` and ``OWN_CHECK_BAD``) on that layout.

The run started at 02:52:19 UTC and ``make signoff`` exited 0 at 03:39:00,
after 46.7 minutes. Nothing else ran on the machine.

Layout
------

The synthesized netlist ``build/synth/sector_logic.v`` (SHA-256
95cefde0bbeec9c8...) is byte for byte the one that the sources of release
2.1 give, and so are ``build/layout/final.def`` (7529e25715326109...) and
``build/layout/final.v`` (d8ad0614e8ed990d...), the layout of runs
release_2_1 and signoff_2_1. The IHP reference netlist
(``build/reference/sector_logic_ihp.v``, e5a67454682d59b0...) also equals
that of the release 2.1 sources. The RTL changed only inside generate
branches that the one-pass build does not take, and the floorplan settings
lost two check ranges that no flow script read. The working build gave the
same final.def twice in this session, once before and once after the
settings change.

Sign-off
--------

The sign-off command, version 1.6d, ended with::

    SIGNOFF OPEN sector_logic (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

The one open item is the clock power goal of release 2.1, listed in
signoff/pending (16.296 mW against 14.5 mW). The lock check is not
applicable in a clone outside the project's working folder; ``signoff
lock`` in the working folder passed on the same files, the testbench with
test mask_race among them. The lock's own list of allowed pending rows is
not copied in, because the sign-off command refuses a second list beside
signoff/pending. The record check found the run's figures within their
bounds of runs/signoff.csv, written by run signoff_2_1 on the same layout
(22 of 22 items).

======== ================= ================= ================
Mode     ss setup / hold   tt setup / hold   ff setup / hold
======== ================= ================= ================
func     +0.439 / +0.530   +2.942 / +0.194   +3.509 / +0.072
shift    +14.751 / +0.530  +18.651 / +0.194  +18.850 / +0.072
capture  +10.992 / +0.530  +16.882 / +0.194  +18.850 / +0.072
======== ================= ================= ================

Other figures of the report equal those of release 2.1: 39,546 synthesized
cells, power 102.70 mW and clock network power 16.30 mW at tt, static drop
0.21% on VPWR, clock pin slew 110 ps at tt, clock_skew_ns 0.420 ns,
mutants 100% of all and 95% of control (survivor 91), coverage 100% of
lines and branches, DRC and LVS clean.

Own checks
----------

Every own check passed, the core reset memory check with its one listed
miss at ss, and every bad case failed as it must (24 bad cases, of which
check-core-reset-memory-bad, check-chains-bad and bench-mask-race-bad are
new, and check-floorplan-bad and check-layout-bad carry a new case each).
The figures:

=========================== ====================================================
Check                       Result
=========================== ====================================================
check-floorplan             passed, with the pin layers and the flow's signal
                            layers held to met1 to met4 of scripts/targets.tcl;
                            aspect ratio 1.67 open, listed
check-chains                16 chains of 640 or 641 flops on the placed design,
                            0.16% apart, none ending on a synchronizer's first
                            stage
check-layout                passed; every signal wire on met1 to met4 (segments
                            met1 302,898, met2 244,723, met3 109,111, met4
                            44,389; paths start on li1 pins only)
check-core-reset-memory     156 endpoints at each corner; hold +5.566, +2.863,
                            +1.800 ns at ss, tt, ff; setup +1.550 at tt and
                            +4.543 at ff; setup at ss -6.135 ns at 131
                            endpoints, open, listed
equivalence                 routed netlist equal to the RTL
rtl-equivalence             the RTL equals release 2.0, and release 1.2 apart
                            from ``id``: 10,368 registers paired in both proofs
check-xprop                 0 unknown output cycles of 280, ring outputs 0 of
                            273
check-scan                  16 chains of 640 or 641 flops, 0 shift mismatches
check-skew                  0.325 ns at ss, 0.236 at tt, 0.213 at ff
check-sram-slew             0.152, 0.089 and 0.063 ns against 0.2 ns
check-idle                  3.27% of the load power at tt
check-ring-reset-output     setup +17.598, +20.648 and +21.796 ns; hold
                            +3.584, +1.733 and +1.050 ns
reference                   0 mismatches over 155,163 core cycles and the
                            ring run of 24 releases and 8 assertions
check-handoff               passed
clock-baseline,             as release 2.1: 16.30 mW, 1,144 tree cells, 138
clock-breakdown             balance cells below gates and 231 at leaves
                            (1.02 mW), 269.9 mm of clock wire
clock-skew-trace            0.420 ns, core_clk at ss in every mode
bench-two-pass              workload, overrun, dropped_strobe and mask_race
                            pass at two passes (latency 16, interval 2.0)
bench-gate,                 passed
bench-both-resets,
bench-netlist
=========================== ====================================================

The lines are in runs/excerpts/release_2_2.txt.

Mask write between the two pivot passes
---------------------------------------

Test mask_race of the testbench sends a crossing every two cycles with pivot
hits on strip channels 40 and 56 while mask word 31 is written again and
again with 0 and with both channels masked. Each crossing must give the
result of the old word or of the new one.

============================================ ==================================
Build                                        mask_race, seed 1
============================================ ==================================
release 2.1 RTL, two passes                  fails: ten mismatches, the first
                                             at core cycle 8084 (column 1
                                             without column 2)
release 2.2 RTL, two passes                  passes, 14,019 cycles
release 2.2 RTL, one pass (run by hand)      passes, 14,017 cycles
two-pass copy with the masks behind the      fails (bench-mask-race-bad)
input registers again
============================================ ==================================

The two-pass build synthesizes to 31,608 cells (area 3,733,468 um2 by the
synthesis estimate) against 31,465 (3,731,789 um2) for the release 2.1
sources, and 39,558 at one pass. Its latency stays 16 cycles and its
interval 2.0 cycles. The thresholds are the only other configuration
values that a crossing reads, both at one edge in one stage.

Core reset clearing of the memory controls
------------------------------------------

With the clear arcs enabled, the paths from ``u_core_reset_sync.u_second``
through the clear pins reach 156 endpoints: ``addr0`` (108), ``csb0``,
``csb1`` and ``web0`` (12 each) of the twelve memories and the enables of
their twelve clock gates. Without the arcs no path is found, as in
sign-off.

=========== ================ ================ ==============================
Corner      Setup (worst)    Hold (worst)     Setup endpoints below 0
=========== ================ ================ ==============================
ss          -6.135 ns        +5.566 ns        131 of 156 (12 gates, 89
                                              addr0, 12 csb0, 10 csb1, 8
                                              web0)
tt          +1.550 ns        +2.863 ns        0
ff          +4.543 ns        +1.800 ns        0
=========== ================ ================ ==============================

The worst path at ss runs to the gate enable of window map 0 through
``u_roi_former.roi_valid[2]``: the clock reaches the second stage at 6.43
ns, the reset leaves it at 7.10 ns and reaches the clear pin at 14.02 ns
through a chain of about 20 repair buffers, the clear arc gives 14.52 ns,
and the chip select logic brings it to the gate at 19.89 ns, against 13.75
ns required. The same register's clock arc meets that gate with 1.336 ns.
The miss is listed as core_reset_memory_setup_ss and was not mended: a
faster reset net alone can't recover 6 ns, since the chip select logic
takes 5.4 ns across the stack, and clearing the memory controls through
timed paths changes the netlist.

Before the release run, a ``make signoff`` in the working build (run
signoff_2_2_working, at the sources of commit b882d44 with the document
changes uncommitted) gave the same verdict and figures in 30.9 minutes on
the layout built there.

Checks not run
--------------

The two-pass build is synthesized and simulated only, as before; it is not
laid out. The bounds on a fetch and on a new request after a frame, added
to the interface, are derived in the document and not measured by a test.
