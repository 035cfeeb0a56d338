Bench of release 2.0
====================

The testbench of release 1.3 is the sign-off bench of release 2.0, on the
RTL of release 2.0. It holds every run of releases 1.0 to 1.3 in the twelve
runs that the sign-off command allows, and the runs that need the
simulator's own options or the routed netlist are own targets in
``bench.mk``. The bench changed in three places: each test runs in a
process of its own, a run can hold several tests in turn, each with its own
seed, and run readback_reset ends with five new cases. Every other line
that the runs print is that of the release 1.3 bench on the release 1.2
RTL.

Runs
----

Thirteen runs belonged to the sign-off bench of releases 1.0 to 1.3: the
ten of design.json, ring_reset_release and ring_reset_assert, which releases
1.2 and 1.3 ran in it, and both_resets_transfer, which release 1.3 ran
outside it. The twelve-run limit asked for one merge. ring_reset_release
and ring_reset_assert share their setting (both resets at power-up, the
functional clocks, no traffic and no seeded rows), so they became the two
parts of one run, ``+test=ring_reset_release:11,ring_reset_assert:12``.
Every other run kept its plusargs.

A later part of a run starts as from power-up. The bench stops the ring
clock low, takes both resets low at a falling edge of core_clk, forgets
the part before, reseeds its random stream with the part's own seed and
starts the ring clock again with the phase that the seed draws. Each part
therefore sends what its own run sent, and counts the core cycles of its
own run. test_mode runs alone, since it has clocks of its own, and
both_resets_transfer only as a first part, since it starts from the
design's own state.

The runs took 20.6 s of processor time together, the figure
rtl_simulation_s that the sign-off command adds up from the ``Verilator:
cpu`` line of each run, against the limit of 40 s. both_resets_transfer
therefore runs all 106 cases in the sign-off bench, from the zero start of
its build, and no shorter form was needed. The random two-state start of
release 1.3 is kept in ``make bench-both-resets``.

.. list-table::
   :header-rows: 1
   :widths: 30 36 14 10

   * - Run of releases 1.0 to 1.3
     - Release 2.0
     - Where
     - CPU (s)
   * - workload 1
     - ``+test=workload +seed=1``
     - sign-off bench
     - 0.751
   * - ring 2
     - ``+test=ring +seed=2``
     - sign-off bench
     - 0.554
   * - map_writes 3
     - ``+test=map_writes +seed=3``
     - sign-off bench
     - 1.520
   * - overrun 4
     - ``+test=overrun +seed=4``
     - sign-off bench
     - 0.905
   * - resets 5
     - ``+test=resets +seed=5``
     - sign-off bench
     - 1.056
   * - reset_transfer 6
     - ``+test=reset_transfer +seed=6``
     - sign-off bench
     - 0.689
   * - review 7
     - ``+test=review +seed=7``
     - sign-off bench
     - 0.958
   * - coincidences 8
     - ``+test=coincidences +seed=8``
     - sign-off bench
     - 4.200
   * - test_mode 9
     - ``+test=test_mode +seed=9``
     - sign-off bench
     - 0.648
   * - readback_reset 10
     - ``+test=readback_reset +seed=10``
     - sign-off bench
     - 0.640
   * - ring_reset_release 11 and ring_reset_assert 12
     - ``+test=ring_reset_release:11,ring_reset_assert:12``
     - sign-off bench
     - 0.381
   * - both_resets_transfer 3 on the RTL
     - ``+test=both_resets_transfer +seed=3``
     - sign-off bench
     - 8.274
   * - both_resets_transfer 3, RTL from a random two-state start
     - ``make bench-both-resets``
     - own
     -
   * - both_resets_transfer 3, ring_reset_assert 12, ring_reset_release 11
       and resets 5 on the routed netlist
     - ``make bench-netlist``
     - own
     -
   * - readback_reset 10 with the root gate probe
     - ``make bench-gate``
     - own
     -
   * - workload 1, overrun 4 and dropped_strobe 11 at two pivot passes
     - ``make bench-two-pass``
     - own
     -

The processor times are those of the sign-off run below, on a machine that
a layout flow and another sign-off run shared. both_resets_transfer took
5.9 s of the unchanged bench on a less loaded machine
(``build/bench20/runs13/both_resets_transfer.log``).

Build time
----------

The release 1.3 bench called every test from one ``case`` statement in its
one ``initial`` block. Verilator inlines each task into the process that
calls it, so all fourteen tests went into one C++ coroutine of 17,569,516
characters (``Vbench___024root__0.cpp``, from the release 1.3 bench on the
release 2.0 RTL). A plain ``verilator --binary --timing`` build compiles
that file at Verilator's default optimization (-Os), and the C++ compiler
had not finished it after 35 minutes, for the release 1.3 bench and for the
release 1.2 bench alike (15.5 MB of coroutine). The sign-off command sets
every coroutine of more than 200,000 characters aside and compiles it
without optimization, so with its flags the unchanged release 1.3 bench
built in 132 s. The build that release 1.3 stopped after 25 minutes is
therefore the plain one.

Each test now runs in a process of its own, which waits until the run
names it. Verilator writes one coroutine for each test, the largest 2.5 MB
(run review). None is set aside, so the sign-off build compiles them all at
-O1 and takes a minute longer than the set-aside build did, and the plain
build finishes.

.. list-table::
   :header-rows: 1
   :widths: 20 24 18 38

   * - Build
     - Sources
     - Time
     - Log
   * - plain, ``-j 2``
     - 1.2 bench, 1.2 RTL
     - stopped at 2,100 s
     - ``build/bench20/plain_12/build.log``
   * - plain, ``-j 2``
     - 1.3 bench, 1.2 RTL
     - stopped at 2,100 s
     - ``build/bench20/plain_13/build.log``
   * - sign-off flags, ``-j 4``
     - 1.3 bench, 2.0 RTL
     - 13 s and 119 s
     - ``build/bench20/verilator_13/times.log`` and ``make.log``
   * - plain, ``-j 2``
     - 2.0 bench, 2.0 RTL
     - 365 s
     - ``build/bench20/plain_new/build.log``
   * - sign-off command
     - 2.0 bench, 2.0 RTL
     - 14 s and 195 s
     - ``build/bench20/function/bench/build.log``

The plain builds ran::

    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module sector_logic_tb \
      --Mdir FOLDER/obj -o bench FOLDER/models.sv RTL model/sl_model_pkg.sv tb/sl_bench_pkg.sv tb/sector_logic_tb.sv

with the kit cell models that the sign-off command writes (``models.sv``).
The two times of a build are its verilation and its compile. The sign-off
command's lines are in ``build.log.cmd`` and ``compile.log.cmd`` beside its
log, and it verilated from 07:32:18 to 07:32:32 and compiled until
07:35:47.

Sign-off checks
---------------

``signoff run signoff/sector_logic.toml --only lock,design,bench,mutants
--out build/bench20/function -j 4``, and the same with ``--only coverage``
and ``--only gatesim`` into folders of their own, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 227 s
    PASS  mutants      2 of 2 items passed, 724 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 556 s

Each ended with SIGNOFF PARTIAL, as every run with ``--only`` does.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - bench
     - 12 runs pass, 20.6 s of processor time, bench_latency_cycles 15,
       bench_crossing_interval_cycles 2
   * - mutants
     - 30 of 30 caught (100%), control 19 of 20 (95%), survivor 91
   * - coverage
     - 494 of 494 lines and 164 of 164 branches
   * - gatesim
     - every run passes on the synthesized and the final netlist, from three
       random starts and from all ones

The synthesized netlist is ``build/synth/sector_logic.v`` (SHA-256
95cefde0bbeec9c8...), and the final netlist is the one that the sign-off
command writes from ``build/layout/final.def`` (3289711e8c794fbf...), which
the layout flow of release 2.0 wrote at 06:33 while this work ran.

Before and after
----------------

The before side is the release 1.3 bench on the release 1.2 RTL
(``build/release_1_3/src``), built with the sign-off command's flags, with
its logs in ``build/bench20/before/``. The after side is the sign-off run
above. Each part prints every line of its own run unchanged, and adds the
line ``end of test NAME seed N at core cycle C``.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - Part
     - Summary lines, before and after
     - Cycles before
     - Cycles after
   * - workload 1
     - latency 15, interval 2.000, 601 crossings accepted, 0 dropped
     - 26,010
     - 26,010
   * - ring 2
     - 97 crossings accepted, 21 dropped
     - 28,301
     - 28,301
   * - map_writes 3
     - none
     - 29,277
     - 29,277
   * - overrun 4
     - 790 crossings accepted, 318 dropped
     - 26,531
     - 26,531
   * - resets 5
     - 1604 crossings accepted, 117 dropped
     - 30,138
     - 30,138
   * - reset_transfer 6
     - 46 cut writes: core resets 9 accepted and performed, 11 accepted and
       not, 3 refused, ring resets 11 performed and 12 not
     - 29,263
     - 29,263
   * - review 7
     - none
     - 33,531
     - 33,531
   * - coincidences 8
     - 4701 crossings accepted, 0 dropped
     - 154,180
     - 154,180
   * - test_mode 9
     - 500 crossings accepted, 0 dropped
     - 14,188
     - 14,188
   * - readback_reset 10
     - readbacks of 1343 and 2277 completed before the resets from ring
       cycle 10 on, 98 crossings accepted
     - 28,713
     - 30,998
   * - ring_reset_release 11
     - 26 frames: 22 dropped, 2 executed, 2 forwarded
     - 6,328
     - 6,328
   * - ring_reset_assert 12
     - request at the edge after the first stage took the reset: 0
       performed, 3 not
     - 12,845
     - 12,845
   * - both_resets_transfer 3
     - 106 cases, 17 memory writes performed, 7 not, 24 register writes,
       40 reads new and 17 old, 9496 crossings accepted, 1039 dropped
     - 266,950
     - 266,950

The merged run counts 19,179 core cycles, the two parts and six cycles
between them. readback_reset adds five cases after its last line of
release 1.3: a readback withdrawn by a ring reset 5 to 9 ring cycles after
its status byte, then a control write whose request rises at edge j of a
second ring reset, which must be performed.

The own runs of release 1.3 ran in the simulator, so their before side is
the logs in ``build/release_1_3/bench/``. On the release 2.0 sources and
layout every summary line is unchanged. both_resets_transfer from the
random start and on the netlist accepted 9475 crossings and dropped 1029 in
266,773 core cycles, with the case counts of the table above, and resets,
ring_reset_assert and ring_reset_release on the netlist print their lines
of release 1.3.

Own runs
--------

``bench.mk`` holds the runs that the sign-off bench can't, on the release
2.0 sources, each with a bad case. ``BENCH_OWN_CHECKS`` and
``BENCH_OWN_CHECK_BAD`` are what ``make signoff`` runs, and
``BENCH_CI_CHECKS`` is the list for CI, which takes the netlist runs after
``make final``. The netlist runs read ``build/layout/final.v`` without
depending on it, so they never start a layout build. Times are from
``build/bench20/make/times.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 8 46

   * - Target
     - Runs
     - Time
     - The bad case fails with
   * - bench-gate
     - readback_reset 10 with the root gate probe
     - 1 s
     - root gate u_core_gate still open, on the busy flag with active
       inverted (bench-gate-bad)
   * - bench-two-pass
     - workload 1, overrun 4, dropped_strobe 11 at two passes
     - 5 s
     - latency 16 cycles, expected 15 (bench-two-pass-bad)
   * - bench-both-resets
     - both_resets_transfer 3 from a random two-state start
     - 28 s
     - cand_strobe high without an accepted strobe 15 cycles before, on a
       reset synchronizer of one stage (bench-both-resets-bad)
   * - sign-off run ``ring_reset_release:11,ring_reset_assert:12``
     - ring_reset_assert 12 on a copy whose ring reset bypass is held in
       test mode
     - 1 s
     - ring outputs changed to frame 0 data 00 17.500 ns after a ring_clk
       rising edge (bench-ring-reset-bad)
   * - bench-netlist
     - the four runs on the routed netlist
     - 14 s
     - no netlist ...; make final writes it, and on a copy of the netlist
       whose ring reset bypass is held in test mode, ring outputs changed to
       frame 0 data 00 18.500 ns after a ring_clk rising edge
       (bench-netlist-bad)

The bad case of the ring reset assertion run used the release 1.1 RTL. It
now runs on a copy of ``rtl/sector_logic.sv``, written into the build folder
by a make rule, whose ring reset synchronizer has its test-mode bypass
selected, so the ring registers clear at the moment ``ring_rst_n`` falls.

Control mutant 91
-----------------

Mutant 91 inverts ``active`` in ``handshake_busy = request_sync | core_ack
| active`` (``rtl/sl_config.sv`` line 89). It survived again. Where a ring
reset withdraws a readback while the core reads the word, the mutant lets
the root gate close under the read, and the read goes on only once the next
request opens the gate. The new readback_reset cases send that next request
as a write whose request rises at edge j of a ring reset, the latest at
which the handshake still requires it to be performed. In a trace of the
mutant in the simulator (readback withdrawn one ring cycle after its
request rose, ``build/bench20/debug/mutant.log``) the read needed one more
gated edge, and the synchronized request of the write stayed high long
enough for the core to take the write after it::

    DBG 293437.0 rst 01 req 1 sync 0 active 1 ack 0 busy 0 hold 0 enable 0 wreq 0 wdone 0 cfg_write 0 ctrl 8
    DBG 293486.8 rst 00 req 0 sync 1 active 0 ack 0 busy 1 hold 1 enable 1 wreq 0 wdone 0 cfg_write 0 ctrl 8
    DBG 293496.8 rst 00 req 0 sync 0 active 1 ack 0 busy 0 hold 1 enable 1 wreq 0 wdone 0 cfg_write 1 ctrl 8
    DBG 293506.8 rst 00 req 0 sync 0 active 0 ack 0 busy 1 hold 0 enable 0 wreq 0 wdone 0 cfg_write 0 ctrl 2

The write was performed, as on the RTL. A request that rises at or before
edge j is high for at least one ring cycle, and a read withdrawn by such a
reset keeps running until about two core cycles after its request falls,
so by the count of edges at most one gated edge of it is left. No sequence
at the ports then tells the mutant from the design. It stays a survivor
with the reason of design review row R3-1, and ``make bench-gate``, whose
probe sees the gate, fails on it.

Not run or open
---------------

- The plain builds of the release 1.2 and 1.3 benches were stopped at 35
  minutes, so their full build time is not known.
- The netlist runs and gatesim used the layout that the layout flow of
  release 2.0 wrote at 06:33 (``build/layout/final.v``, 0a7cad5848f64c25...).
  That layout had not been signed off, and both must be run again on the
  layout that is.
- The processor times were measured with a layout flow and another
  sign-off run on the machine, and vary from run to run (8.3 s and 5.9 s
  for both_resets_transfer).
- ``.ci/run`` was not run. The targets of ``BENCH_CI_CHECKS`` took 56 s
  together here.
- The trace of mutant 91 comes from a copy of the bench with a probe added,
  run in the simulator. The sign-off command's mutant check only reports
  the survivor.
