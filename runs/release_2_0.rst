Release run 2.0
===============

Release 2.0 of ``sector_logic`` is commit 851c157, the re-spin of
runs/release_2_0_respin.rst. Run release_2_0 is the one ``make signoff``
from a clean checkout of that commit: a new clone in a folder of its own,
an empty build folder (not a link), an empty HOME and the default of 8
threads. It synthesizes the sources, lays them out to GDS, runs the
sign-off command with signoff/sector_logic.toml and then every own check of
the Makefile (``OWN_CHECKS`` and ``OWN_CHECK_BAD``) on that layout.

The run started at 08:10:35 UTC. Synthesis ended at 08:10:53 and the GDS
was written at 08:38:33. The sign-off command ended at 09:13:07 and the own
checks at 09:28:48, when ``make signoff`` exited 0 after 78.2 minutes. A CI
run from another clean clone of the same commit shared the machine from
08:11:35 to 08:51:25.

Layout
------

``build/layout/final.def`` (SHA-256 3289711e8c794fbf...) and
``build/layout/final.v`` (0a7cad5848f64c25...) are byte for byte those of
the working build on which run signoff_respin was made, so the flow repeats
exactly at 8 threads and the figures of that record hold for this run.

Sign-off
--------

The sign-off command, version 1.6d, ended with::

    SIGNOFF PASS sector_logic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's working
folder; ``signoff lock`` in the working folder passed on the same files.
The record check found the run's figures within their bounds of
runs/signoff.csv, written by run signoff_respin (22 of 22 items). The
figures line of the run equals that of run signoff_respin in every figure.

======== ================ ================ ================
Mode     ss setup / hold  tt setup / hold  ff setup / hold
======== ================ ================ ================
func     +0.410 / +0.533  +2.854 / +0.216  +3.481 / +0.105
shift    +15.751 / +0.533 +18.482 / +0.216 +18.787 / +0.105
capture  +12.739 / +0.533 +17.689 / +0.216 +18.787 / +0.105
======== ================ ================ ================

Other figures of the report: 39,546 synthesized cells, power 105.84 mW at
tt, clock network power 19.32 mW, static drop 0.21% on VPWR, clock pin slew
110 ps at tt, port skew within its bound at every corner, mutants 100% of
all and 95% of control (survivor 91), coverage 100% of lines and branches,
gate-level runs of the synthesized and routed netlists from three random
starts and all ones, DRC and LVS clean.

Own checks
----------

Every own check passed and every bad case failed as it must (18 bad
cases). The figures:

=========================== ====================================================
Check                       Result
=========================== ====================================================
check-floorplan             passed; aspect ratio 1.67 open, listed
check-layout                passed, with the revision item (0x00 from 8 tie
                            cells)
equivalence                 routed netlist equal to the RTL
rtl-equivalence             the 2.0 RTL equals release 1.2 apart from ``id``:
                            10,368 registers paired in both proofs
check-xprop                 0 unknown output cycles of 280
check-scan                  16 chains of 640 or 641 flops, 0 shift mismatches
check-skew                  0.354 ns at ss, 0.241 at tt, 0.185 at ff (mean
                            insertion 6.308, 3.434 and 2.259 ns)
check-sram-slew             0.153, 0.092 and 0.066 ns against 0.2 ns
check-idle                  3.54% of the load power at tt
check-ring-reset-output     setup +17.563, +20.631 and +21.786 ns; hold
                            +3.629, +1.755 and +1.066 ns
reference                   0 mismatches over 155,163 core cycles and the
                            ring run of 24 releases and 8 assertions
check-handoff               passed on views written from constraints/func.sdc
clock-baseline              19.32 mW clock network power, 39.8% of
                            standard-cell power; core_clk insertion 6.578 ns
                            at ss; 2,032 tree cells and 1,051 balance cells
bench-gate, bench-two-pass  passed (latency 16, interval 2.0 at two passes)
bench-both-resets           106 cases pass on the RTL from a random start
bench-netlist               both_resets_transfer, ring_reset_assert,
                            ring_reset_release and resets pass on the routed
                            netlist
=========================== ====================================================

The lines are in runs/excerpts/release_2_0.txt.

Continuous integration
----------------------

``bash .ci/run`` from a clean clone of 851c157, with an empty HOME, ran 21
steps (``make ci-steps``): 21 passed, 0 failed, in 39.8 minutes beside this
run. A second clean clone of the same commit ran it alone from 09:32:37 to
10:05:24 UTC: 21 passed, 0 failed, in 32.8 minutes.

Not run
-------

No release 1.x was rebuilt. Each stays buildable from its own commit with
``make signoff``, which was last run for release 1.3 in run release_1_3.
