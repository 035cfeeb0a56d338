Release run 1.2
===============

Release 1.2 of ``sector_logic`` is commit 72d6890. Run release_1_2 is the
one ``make signoff`` from a clean checkout of that commit: a new clone in a
folder of its own, an empty build folder (not a link) and an empty HOME,
with the default of 8 threads. ``make signoff`` synthesizes and lays out
release 1.0 (``make final``), applies the first patch and runs the
functional ECO of release 1.1 (``make eco-final``), applies the second
patch, runs the metal-only ECO of release 1.2 (``make reset-eco-final``)
and synthesizes the doubly patched sources, runs the sign-off command with
the release 1.2 configuration, and then runs every own check on the release
1.2 layout, which builds the hand-off views and the IHP comparison.

A first run, release_1_2_first on commit 28fa7a8, reached the sign-off
command without the doubly patched sources and their netlist, which no
prerequisite of ``make signoff`` built (the release 1.2 stage reads no
netlist), and the design, bench and equivalence checks could not run::

    ERROR equiv        0 of 1 items passed, 65 s
            error run: files.synth: there is no file build/reset_eco/synth/sector_logic.v

It was stopped. Commit 72d6890 makes ``make signoff`` build both, and the
run was made again from a new clone.

The run started at 21:42:21 UTC. Release 1.0 was laid out to GDS by
21:57:35, the release 1.1 ECO by 22:00:03 and the release 1.2 ECO by
22:06:15, and the sign-off command ended at 22:46:49. A CI run from another
clean clone shared the machine until 22:29, and a second one from 22:49.
The own checks ended at 23:01:40, and ``make signoff`` exited 0 after 79.3
minutes.

The rebuilt layouts
-------------------

``build/layout/final.def`` of release 1.0 is byte for byte the DEF of run
release_1_0 (SHA-256 f4df4fcf48da8592...), ``build/eco/layout/final.def``
of release 1.1 that of run release_1_1 (SHA-256 7ba8d1e0ca58a792...), and
``build/reset_eco/layout/final.def`` of release 1.2 that of runs reset_eco
and signoff_reset_eco (SHA-256 f5bae86947da3173...). The sources and
scripts of releases 1.0 and 1.1 therefore rebuild their databases
unchanged.

Sign-off
--------

The sign-off command, version 1.6d, ended with::

    SIGNOFF PASS sector_logic_reset_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's working
folder, where the locked file is not present; ``signoff lock`` in the
working folder passed on the same files. The record check compared the
run's main figures with those that run signoff_reset_eco wrote to
runs/signoff.csv (22 of 22 items within their bound). The frozen check
passed on ports, pins, pin order, outline, placement, base layers, clock
tree and the layers via2 to met5, with cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 3. The command's lines
are in runs/excerpts/release_1_2.txt, without the line of the lock
check, which names the path of the locked file outside the project.

Worst setup and hold slack in ns, equal to those of release 1.1 in every
mode and corner:

======= ================ ================ ================
Mode    ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
======= ================ ================ ================
func    +0.631 / +0.508  +2.920 / +0.203  +3.526 / +0.086
shift   +14.810 / +0.508 +18.611 / +0.203 +18.847 / +0.086
capture +12.248 / +0.508 +17.400 / +0.203 +18.847 / +0.086
======= ================ ================ ================

What the sign-off command says it left out or estimated is as in release
1.1 (runs/release_1_1.rst). The sign-off command was not run with the
release bars (``--release``) for this release.

Own checks
----------

Every own check passed on the release 1.2 layout, and each bad case failed
as it must (runs/excerpts/release_1_2_own_checks.txt): floorplan (on the
release 1.0 placement), layout gate and its bad case, four-state start (280
cycles, 0 unknown, the ring outputs judged from the second ring_clk edge),
scan (16 chains, shift clean), core skew 0.327 / 0.199 / 0.153 ns, SRAM
input slew 0.159 / 0.092 / 0.065 ns, idle power 3.55%, hand-off views,
gate-probe and two-pass benches (latency 16 and interval 2.0 at two
passes), equivalence of the release 1.2 netlist with the doubly patched RTL
(and its failure on a swapped gate and on the release 1.1 netlist, at the
ring reset synchronizer), the ring reset assertion run failing on the
release 1.1 RTL, and the IHP comparison of the resynthesized doubly patched
RTL with the release 1.2 netlist: 155,163 core cycles and 38,712 ring
cycles of the workload and 6,609 core cycles in the ring run of 24 releases
and 8 assertions, 0 mismatches. The comparison with two candidate bits
exchanged failed with 98 mismatches, as it must.

The sign-off configurations of releases 1.0 and 1.1 (``make signoff-1.0``
and ``make signoff-1.1``) were not run in this release run.
