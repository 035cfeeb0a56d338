Release run 1.1
===============

Release 1.1 of ``sector_logic`` is commit f8ab2e6. Run release_1_1 is the
one ``make signoff`` from a clean checkout of that commit: a new clone in a
folder of its own, an empty build folder (not a link) and an empty HOME,
with the default of 8 threads. ``make signoff`` synthesizes and lays out
release 1.0 (``make final``), applies the patch, synthesizes the patched
sources and runs the functional ECO (``make eco-final``), runs the sign-off
command with the ECO configuration, and then runs every own check on the
ECO layout, which builds the hand-off views and the IHP comparison.

A first run, release_1_1_first on commit e23d095, ended with every item of
the sign-off command passed (SIGNOFF PASS sector_logic_eco, 31 passed) but
with one own check failed::

    /bin/sh: 1: cannot create build/eco/checks/check_floorplan.log: Directory nonexistent
    own checks of the change failed: check-floorplan

The floorplan check of the ECO writes its log into the ECO's checks folder,
which no earlier step had made in a clean build; the development builds had
it from other checks. Commit f8ab2e6 makes the folder first, and the run
was made again from a new clone.

The run started at 11:50:13 UTC. Release 1.0 was laid out to GDS by 12:02:35,
the ECO to GDS by 12:04:31, the sign-off command ended about 12:40, and the
own checks ended at 12:55:45. ``make signoff`` exited 0 after 65.5 minutes.

The rebuilt layouts
-------------------

``build/layout/final.def`` of release 1.0, rebuilt by the run, is byte for
byte the DEF of run release_1_0 (SHA-256 f4df4fcf48da8592...), so the RTL
and scripts of release 1.0 rebuild its database unchanged. The ECO layout
``build/eco/layout/final.def`` is byte for byte that of run signoff_eco
(SHA-256 7ba8d1e0ca58a792...), and the patched netlist is the same file.

Sign-off
--------

The sign-off command, version 1.6d, ended with::

    SIGNOFF PASS sector_logic_eco: 31 passed; not applicable: rebuilt, levels, faults

The 31 checks include the record check, which compared the run's main
figures with those that run signoff_eco wrote to runs/signoff.csv (22 of
22 items within their bound).

Every figure of the report equals that of run signoff_eco but the RTL
simulation time. The frozen check passed on ports, pins, pin order,
outline, placement and clock tree, with cells_added 7, cells_removed,
cells_resized and cells_moved 0, and nets_rerouted 119. The command's lines
are in runs/excerpts/release_1_1.txt.

Worst setup and hold slack in ns:

======= ================ ================ ================
Mode    ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
======= ================ ================ ================
func    +0.631 / +0.508  +2.920 / +0.203  +3.526 / +0.086
shift   +14.810 / +0.508 +18.611 / +0.203 +18.847 / +0.086
capture +12.248 / +0.508 +17.400 / +0.203 +18.847 / +0.086
======= ================ ================ ================

What the sign-off command says it left out or estimated is as in release
1.0 (runs/release_1_0.rst): SRAM paths, power and drop are estimates, the
drop is static, the SRAMs are black boxes to LVS and DRC, DRC did not check
density, the equivalence and RTL checks hold ``scan_en`` at 0, and control
mutant 91 survives (19 of 20 caught, bar 70%). The sign-off command was not
run again with the release bars (``--release``) for this release.

Own checks
----------

Every own check passed on the ECO layout, and each bad case failed as it
must (runs/excerpts/release_1_1_own_checks.txt): floorplan (on the release
1.0 placement), layout gate and its bad case, four-state start (280 cycles,
0 unknown), scan (16 chains of 640 or 641 flops, shift clean), core skew
0.329 / 0.200 / 0.153 ns, SRAM input slew 0.160 / 0.092 / 0.066 ns, idle
power 3.55%, hand-off views, gate-probe and two-pass benches, equivalence
of the ECO netlist with the patched RTL (and its failure on a swapped gate
and on the release 1.0 netlist), the new ring run failing on the release
1.0 RTL, and the IHP comparison of the resynthesized patched RTL with the
ECO netlist, 0 mismatches over the workload and the ring run of 24 releases.
