# Sallow-SL sector logic

The sector logic block takes the 1,056-bit hit map of one thin-gap chamber
sector for each bunch crossing, finds wire and strip coincidences for every
pivot channel, forms regions of interest, looks up pT windows and inner
station confirmation in twelve 512 x 32 SRAMs, and returns the two best muon
candidates 15 core_clk cycles later. A ring of byte frames on ring_clk loads
and reads its maps and registers. It is one flat level, `sector_logic`, on
sky130_fd_sc_hd with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros at
100.2 MHz, and the same RTL is synthesized on IHP SG13G2 as a reference.

<img src="doc/images/layout.png" alt="routed layout of releases 2.1 and 2.2" width="300">

**Release 2.2 is commit 5bca38a.** One `make signoff` from a clean
checkout of that commit, run release_2_2 (runs/release_2_2.rst), laid the
block out from its sources and ended with SIGNOFF OPEN for
signoff/sector_logic.toml with the locked limits: every sign-off check
passed except the clock power goal of release 2.1, 16.30 mW against
14.5 mW, which is listed in signoff/pending. Every own check passed on that
layout, the new core reset memory check with one miss that is listed in
signoff/pending: at ss the core reset clears the memory controls up to
6.135 ns after the next core_clk edge. Release 2.2 masks the hits in front of the
input registers in the two-pass build, adds that check and the CI checks
of the scan chains and routing layers, and leaves the one-pass netlist and
layout of release 2.1 byte for byte, `id` 0x534C0200. Later commits change
only documents and run records. Release 2.0 (commit 851c157) stays signed
off.

## Targets and results

Figures come from run release_2_2 on commit 5bca38a: the sign-off
command's report (sign-off) or the own check that the row names, both run
by that `make signoff`. The design is one level, so the sign-off timing is
the flat timing of the block.

| Target | Specification | Release 2.2 | Source | State |
|---|---|---|---|---|
| Clock network power | at most 14.5 mW at tt on the sustained workload (release 2.1 goal) | 16.30 mW (19.32 in release 2.0) | sign-off clock_power_mw; clock-breakdown | open |
| Core clock | 100.2 MHz (9.98 ns) at ss_100C_1v60, 5% OCV, 0.3 ns uncertainty | worst setup slack +0.439 ns at ss (func) | sign-off slack | met |
| Hold at ss, tt and ff | 50 ps uncertainty | worst hold slack +0.072 ns at ff | sign-off slack | met |
| Test modes | shift and capture at 40 ns | setup +10.992 ns, hold +0.072 ns at worst | sign-off slack | met |
| Throughput | one crossing per 2 cycles | 2 cycles (2.0 at two passes) | sign-off bench; bench-two-pass | met |
| Latency | at most 16 cycles | 15 cycles (16 at two passes) | sign-off bench; bench-two-pass | met |
| Size | planned about 40,000 synthesized cells | 39,546 standard cells synthesized | sign-off synth_cells | met |
| Outline | about 1.4:1, west edge long, 55% starting utilization; die at most 5.6 mm² | core 1,772 x 2,951 um (1.67:1), die 5.33 mm² | sign-off placement; check-floorplan | aspect open |
| Core skew | 0.6 ns over every register and memory clock pin | 0.325 ns at ss, 0.236 at tt, 0.213 at ff | check-skew | met |
| Clock pin slew | 150 ps at tt | 110 ps | sign-off clocks | met |
| SRAM input slew | 0.2 ns (project limit) | 0.152 ns at ss, 0.089 at tt, 0.063 at ff | check-sram-slew | met |
| Static IR drop | 3% per rail | 0.21% (3.79 mV) on VPWR | sign-off ir | met |
| Idle power | at most 15% of sustained load | 3.27% at tt | check-idle | met |
| Routing | met1 to met4, DRC and LVS clean | every signal wire on met1 to met4, 0 router and deck violations, LVS and antennas clean | check-layout; sign-off routing, drc, lvs, antenna | met |
| Scan | 16 chains within 10% | 16 chains of 640 or 641 flops on the placed and the routed design, shift clean | check-chains; check-scan | met |
| Resets | both resets at their minimum length, in each cycle of a transfer, from a random start | 106 cases pass on the RTL and on the routed netlist | sign-off bench; bench-both-resets, bench-netlist | met |
| Core reset clear to the memories | setup and hold at ss, tt and ff | hold +5.566, +2.863, +1.800 ns at ss, tt, ff; setup +1.550 at tt, +4.543 at ff, -6.135 ns at ss (131 of 156 endpoints) | check-core-reset-memory | open at ss |
| Ring reset to `ring_out_*` | 16 ns outside the block, with derates and uncertainty | setup +17.598 ns at ss, +20.648 at tt, +21.796 at ff; hold +3.584, +1.733, +1.050 ns | check-ring-reset-output | met |
| Equivalence | routed netlist equal to the RTL | proved; the RTL equals release 1.2 apart from `id`, and release 2.0 exactly | equivalence; rtl-equivalence; sign-off equiv and rtl | met |
| IHP reference | cycle-identical outputs | 155,163 core cycles and the ring run, 0 mismatches | reference | met |
| Hand-off views | written from the constraints that sign-off reads | views and record from constraints/func.sdc | check-handoff | met |
| Revision | minor revision settable by metal | 8 tie cells, one a bit, each reaching only its id bit | check-layout | met |
| Mutants | 85% of all, 70% of control | 100% (30 of 30) and 95% (19 of 20) | sign-off mutants | met |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage | met |

Clock figures, release 2.0 (run release_2_0) against release 2.1 (run
release_2_1), from make clock-baseline, clock-breakdown, check-skew and
clock-skew-trace:

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Clock network power at tt | 19.32 mW, 39.8% of 48.56 mW standard-cell | 16.30 mW, 35.9% of 45.43 mW standard-cell |
| Trunk, distribution below the root gate | 1.51, 5.14 mW | 1.30, 4.51 mW |
| Free, bank and memory gates' trees | 1.27, 11.03, 0.23 mW | 0.91, 9.25, 0.21 mW |
| Cell internal, clock wires, clock pins, tree cell inputs | 6.36, 7.21, 2.09, 3.67 mW | 5.10, 6.67, 2.09, 2.45 mW |
| core_clk insertion at ss (sign-off arrival) | 6.578 ns | 6.518 ns |
| Tree builder cells | 2,032 | 1,144 |
| Balance cells | 1,051 at the leaves | 138 below gates, 231 at the leaves |
| Routed clock wire | 293.4 mm | 269.9 mm |
| Core skew at ss, tt, ff | 0.354, 0.241, 0.185 ns | 0.325, 0.236, 0.213 ns |
| Sign-off clock_skew_ns | 0.598 ns, ring registers in shift and capture | 0.420 ns, core registers in every mode |
| Total power at tt | 105.84 mW | 102.70 mW |

## Releases

Each release is built and signed off from its own commit with
`git clone` of this repository, `git checkout COMMIT` and `make signoff`.

| Version | Commit | Change | Signed off in |
|---|---|---|---|
| 1.0 | deedf0c | first sign-off | release_1_0 (runs/release_1_0.rst) |
| 1.1 | f8ab2e6 | functional ECO on the 1.0 layout: a ring node drops a frame under way when it leaves ring reset | release_1_1 (runs/release_1_1.rst) |
| 1.2 | 72d6890 | metal-only ECO on the 1.1 layout: the ring reset asserts at a ring_clk edge | release_1_2 (runs/release_1_2.rst) |
| 1.3 | 7a9fd7b | layout of 1.2 with the run both_resets_transfer, the ring reset output check and hand-off views from the release's constraints | release_1_3 (runs/release_1_3.rst) |
| 2.0 | 851c157 | re-spin from clean sources with 1.1 to 1.3 folded in, one testbench, `id` 0x534C0200 with a metal-settable minor revision | release_2_0 (runs/release_2_0.rst) |
| 2.1 | 82341e3 | new layout of the 2.0 sources with the clock tree designed for power; clock power goal open | release_2_1 (runs/release_2_1.rst) |
| 2.2 | 5bca38a | two-pass build masks the hits at the input registers; core reset memory check; scan chains and routing layers checked in CI; layout of 2.1 | release_2_2 (runs/release_2_2.rst) |

## Open

- Core reset clearing of the memory controls: at ss it reaches 131 of the
  156 memory inputs and clock gate enables that it drives after the next
  core_clk edge, by up to 6.135 ns, listed in signoff/pending
  (core_reset_memory_setup_ss). The reset net takes about 7 ns to the clear
  pins. A map write that a core reset cuts can then go to a wrong address at
  that corner (doc/integration.rst, Resets, gives the host's workaround).
  Clearing the memory controls through timed paths needs a netlist change.
- Clock network power: 16.30 mW against the goal of 14.5 mW, listed in
  signoff/pending. The distribution to 108 gates spread over the die
  switches in every cycle (4.5 mW), and the trees of the gates open in 40%
  of cycles reach registers spread over up to 4.5 mm. Building the delay
  below the gates before routing diverged, and the root gate at the median
  of its gates or the builder's chains moved below gates lost
  (runs/clock_power.rst). Splitting gates by region, a placement that groups
  each gate's registers and smaller clock gate cells were not tried.
- Aspect ratio: 1.67 against about 1.4, listed in signoff/pending. The
  six-row SRAM stack is 85% of the core height, and the best floorplan that
  routed reached 1.606 (runs/floorplan_attempts.rst).
- Control mutant 91 (the access-active term of the handshake busy flag)
  survives the sign-off mutant check. A withdrawn read leaves at most one
  gated edge, which the next request's own synchronized request covers, so
  no test at the ports has caught it (runs/bench_merge.rst). make
  bench-gate, with the root gate probe, fails on it.
- The sign-off timing leaves the clear-to-output arcs out of its path
  search, so the own check-ring-reset-output stands in for the path from
  the ring reset synchronizer to `ring_out_*`, and check-core-reset-memory
  for the paths from the core reset synchronizer to the memories, on the
  flow's extraction.
- The SRAM views are typical only, so SRAM paths at ss and ff, their power
  and the drop are estimates, and the hand-off models carry no derates. The
  models can't carry the 10 ns bound on `ring_rst_n`; it travels in the func
  SDC view. The memory clock pins have no project slew limit; they read up
  to 160 ps at tt on a trial of the 2.1 tree, against the view's 0.5 ns.
- No test covers a reset pulse under 320 ns or a core reset with ring_clk
  stopped (design review R12-6, R12-7). The simulations put no delay on the
  reset inputs, so branches in which a change inside a window counts one
  edge later are rarely reached. The netlist runs use unit-delay cell models
  without SDF.
- The read-handshake cases of both_resets_transfer accept either read data
  word, since the documents give no edge for the node taking the
  acknowledge, and a register write cut by both resets can't show whether
  it was performed.
- make check-skew judges func mode only; in shift and capture core_clk also
  reaches the 108 ring registers through the clock mux, which the sign-off
  figure clock_skew_ns covers (0.420 ns) but no project limit does.
- The two-pass build is synthesized and simulated, not laid out. The
  interface's bounds on a fetch and on a new request after a frame are
  derived in the document, not measured by a test.
- The metal revision procedure (doc/integration.rst, Metal revision) has no
  make stage; only the layout check's bad case moves a revision bit.
- The four-state check can't see a lost reset on `ring_out_frame` (its D is
  0 while the byte count is held), and the core inputs are held at zero
  during reset, so a lost reset on a `cand_*` register shows in one cycle
  only.
- Run reset_transfer accepts either word after a write that was accepted
  and then aborted, so the interface's rule that a core reset between the
  status byte and the frame end leaves the write not performed is not
  checked.

## Build

    make synth          # synthesized netlist, build/synth/
    make final          # floorplan to GDS, build/layout/final.*
    make handoff        # GDS, LEF, Liberty at three corners, netlists, SPEF, SDC: build/handoff/
    make signoff        # the layout, the sign-off command and every own check
    make own-checks     # the own checks on a built layout
    bash .ci/run        # the test command that CI runs

CI (.ci/run, its steps from `make ci-steps`) runs the lock, design, bench,
mutant and coverage checks, synthesis and the layout at full size through
routing with the early sign-off, the floorplan, scan chain and layout gates
with the targets of scripts/targets.tcl and their bad cases, the
equivalence of the routed netlist with its bad case, and the own bench runs
with theirs. The steps run in the two lanes of `make ci-lanes` side by
side, the layout lane on 8 cores and the function lane on the other 7, each with its own log in build/ci/lanes/. A clean clone
of commit ec324e6 (the sources of release 2.2) with an empty HOME ran it
alone in 11.8 minutes (24 passed, 0 failed; the function lane ended after
8.9 minutes), against the aim of 30 minutes.

Sign-off is the installed `signoff` command, configured in
signoff/sector_logic.toml with the locked limits; only SIGNOFF PASS counts.
The synthesis, layout, simulation and equivalence tools, their versions and
the steps they run are described in tools/README.rst. The documents are in
doc/ (specification, interface, integration notes, port record, design
review), and runs/ holds the run table and a record of each run that
decided something. `build/` may be a link to a cache folder; every result
is rebuilt from committed files.
