# Sallow-SL sector logic

The sector logic block takes the 1,056-bit hit map of one thin-gap chamber
sector for each bunch crossing, finds wire and strip coincidences for every
pivot channel, forms regions of interest, looks up pT windows and inner
station confirmation in twelve 512 x 32 SRAMs, and returns the two best muon
candidates 15 core_clk cycles later. It is one flat level, `sector_logic`, on
sky130_fd_sc_hd with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros at
100.2 MHz, and the same RTL is synthesized on IHP SG13G2 as a reference.

<img src="doc/images/layout.png" alt="routed layout of release 1.2" width="300">

**Release 1.2 is commit 72d6890**, a metal-only ECO on the routed layout of
release 1.1: the ring reset now asserts at a ring_clk edge through its
two-stage synchronizer, so every ring output changes only just after an
edge and a frame that passes a node being reset leaves whole or cut at a
byte boundary (doc/specification.rst, Ring reset; design review F-1, now
closed). The RTL and bench change is the patch eco/ring_reset_sync.patch,
applied after eco/ring_frame_drop.patch to a copy of the sources, and
`make reset-eco-final` rewires the synchronizer's two flip-flops and tie
cell in the release 1.1 database: no cell is added, removed, moved or
resized, three nets are rerouted on met1 and met2, and the masks li1, mcon,
met1, via and met2 change while via2 to met5 stay those of release 1.1
(runs/reset_eco.rst). One `make signoff` from a clean checkout of 72d6890,
run release_1_2 (runs/release_1_2.rst), rebuilt the layouts of releases
1.0 and 1.1 byte for byte, applied both ECOs and ended with SIGNOFF PASS (30
checks passed) for signoff/sector_logic_reset_eco.toml (the same locked
limits, a frozen table against the release 1.1 layout, zero cells changed
and three nets rerouted as goals), and every own check passed on the
release 1.2 layout, so release 1.2 is **signed off**. Commits after
72d6890 change only documents and run records.

**Release 1.1 is commit f8ab2e6**, a functional ECO on the routed layout of
release 1.0: a ring node drops a frame that is under way when it leaves
ring reset (runs/functional_eco.rst). One `make signoff` from a clean
checkout of f8ab2e6, run release_1_1 (runs/release_1_1.rst), ended with
SIGNOFF PASS (31 checks passed) for signoff/sector_logic_eco.toml, and every
own check passed on its layout. `make signoff-1.1` still runs its sign-off
and own checks.

**Release 1.0 is commit deedf0c**, signed off in run release_1_0
(runs/release_1_0.rst) with SIGNOFF PASS (30 checks passed) and its own
checks. `make signoff-1.0` still runs its sign-off and own checks.

One target that the sign-off command does not judge is open in all three
releases: the outline's aspect ratio, listed in signoff/pending under a key
of the project's own (see below). The RTL of release 1.0 is frozen at
commit 90f3b86.

## Targets and results

Figures of release 1.2 come from run release_1_2 on commit 72d6890: the
sign-off command's report (sign-off) or the own check that the row names,
both run by that `make signoff`. They equal those of run signoff_reset_eco
(commit 59efee6), whose layout the release run rebuilt byte for byte. Figures of release
1.1 come from run release_1_1 on commit f8ab2e6, and where a figure of
release 1.0 (run release_1_0, commit deedf0c) differs, it is given beside
them. The design is one level, so the sign-off command's timing is the
flat timing of the block.

| Target | Specification | Release 1.2 (release_1_2, 72d6890) | Release 1.1 (release_1_1, f8ab2e6) | Release 1.0 (release_1_0, deedf0c) | Source | State |
|---|---|---|---|---|---|---|
| Core clock | 100.2 MHz (9.98 ns) at ss_100C_1v60, 5% OCV, 0.3 ns uncertainty | worst setup slack +0.631 ns at ss (func) | worst setup slack +0.631 ns at ss (func) | same | sign-off slack | met |
| Hold at ss, tt and ff | 50 ps uncertainty | worst hold slack +0.086 ns at ff | worst hold slack +0.086 ns at ff | same | sign-off slack | met |
| Test modes | shift and capture at 40 ns | setup +12.248 ns, hold +0.086 ns at worst | setup +12.248 ns, hold +0.086 ns at worst | setup +12.253 ns | sign-off slack | met |
| Throughput | one crossing per 2 cycles | bench_crossing_interval_cycles = 2 (2.0 at two passes) | bench_crossing_interval_cycles = 2.0 (2.0 at two passes) | same | sign-off bench; bench-two-pass | met |
| Latency | at most 16 cycles | bench_latency_cycles = 15 (16 at two passes) | bench_latency_cycles = 15 (16 at two passes) | same | sign-off bench; bench-two-pass | met |
| Size | planned about 40,000 synthesized cells (the sign-off limits plan 80,000 and the size check allows up to 120,000) | 41,795 standard cells synthesized from the doubly patched RTL; the layout holds the cells of release 1.1 unchanged | 39,991 standard cells synthesized from the patched RTL; the layout holds the release's cells and 7 more | 39,561 standard cells | sign-off synth_cells | met |
| ECO | the cells the change needs and no start cell moved; release 1.2 by wiring alone | 0 cells added, removed, resized or moved; 3 nets rerouted; li1, mcon, met1, via and met2 changed, via2 to met5 unchanged | 7 cells added; 0 removed, resized or moved; 119 nets rerouted | | sign-off frozen and goals | met |
| Outline | about 1.4:1, west edge long, 55% starting utilization; die at most 5.6 mm² | as release 1.1 (frozen) | core 1,772 x 2,951 um (1.67:1), die 5.33 mm², 58.8% of the west band; best attempt 1.606 (run floorplan_c of commit ecdcad3, runs/floorplan_attempts.rst) | same | sign-off placement; check-floorplan | aspect open |
| Core skew | 0.6 ns over every register and memory clock pin | 0.327 ns at ss, 0.199 ns at tt, 0.153 ns at ff (the release 1.1 layout read from its DEF gives the same, runs/reset_eco.rst) | 0.329 ns at ss, 0.200 ns at tt, 0.153 ns at ff, without derates on the extracted layout | same | check-skew | met |
| Clock pin slew | 150 ps at tt | 86 ps | 86 ps | same | sign-off clocks | met |
| SRAM input slew | 0.2 ns (project limit; the view ends at 0.04 ns) | 0.159 ns at ss, 0.092 ns at tt, 0.065 ns at ff | 0.160 ns at ss, 0.092 ns at tt, 0.066 ns at ff | 0.159, 0.092, 0.065 ns | check-sram-slew | met |
| Static IR drop | 3% per rail, SRAMs at 4 mW or more | 0.22% (3.87 mV) on VPWR | 0.22% (3.87 mV) on VPWR | same | sign-off ir | met |
| Idle power | at most 15% of sustained load | 3.55% at tt on the routed netlist | 3.55% at tt on the routed netlist | same | check-idle | met |
| Routing | met1 to met4, DRC and LVS clean | 0 router and deck violations, LVS clean, antennas clean | 0 router and deck violations, LVS clean, antennas clean | same | sign-off routing, drc, lvs, antenna | met |
| Scan | 16 chains within 10% | 16 chains of 640 or 641 flops, shift simulation clean | 16 chains of 640 or 641 flops, shift simulation clean | same | check-scan | met |
| IHP reference | cycle-identical outputs | 155,163 core cycles and the ring run of 24 releases and 8 assertions against the routed netlist, 0 mismatches | 155,163 core cycles and the ring run of 24 resets against the routed netlist, 0 mismatches | 155,163 core cycles, 0 mismatches | reset-eco-reference; eco-reference; make reference | met |
| Equivalence | routed netlist equal to the RTL | proved against the doubly patched RTL; the release 1.1 netlist fails at the ring reset synchronizer | proved against the patched RTL | proved | reset-eco-equivalence; sign-off rtl and equiv | met |
| Mutants | 85% of all, 70% of control | 100% (30 of 30) and 95% (19 of 20) | 100% (30 of 30) and 95% (19 of 20) | same | sign-off mutants | met |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | same | sign-off coverage | met |

The size has one count, the standard cells of the synthesized netlist that
the sign-off report gives as synth_cells. The synthesis log's FLOW-040
counts 12 more, the SRAM macros (40,003 for release 1.1, 39,573 for release
1.0), and the sign-off size check's logic_cells leaves out 16 buffers and 3
tie cells (39,972 and 39,542). Synthesis of the patched RTL restructured
logic across the design, so its netlist has 430 cells more than the
release's, but the routed layout is the release's with 7 cells added. The
doubly patched RTL of release 1.2 synthesizes to 41,795 cells, and its
routed layout holds the cells of release 1.1 unchanged; the equivalence
check proves that layout's netlist equal to that RTL.

The full function maps to about 40,000 cells, half the first estimate, and
the outline, whose height is set by the six-row SRAM stack, is narrower than
1.4:1 at 55% utilization. `PIVOT_PASSES` = 1 (every pivot in each cycle) is
built; the two-pass build is simulated (make bench-two-pass) but not laid
out.

## Closed and open

Closed: specification, interface with the full ring register map, design
review (doc/), integration notes, port record, reference model, RTL (frozen),
testbench with ten runs and the two-pass runs, constraints of the func,
shift and capture modes, synthesis, floorplan, power grid, scan, placement,
clock tree with its balance on the extracted wires, global and detailed
routing, the repair step after routing, GDS, the hand-off views, the full
sign-off run, and the project's own checks: floorplan, layout gate,
equivalence, four-state simulation after reset, scan shift, core skew, SRAM
input slew, idle power, hand-off views, the root gate probe, the two-pass
bench and the IHP comparison. Each own check was seen to fail on a bad
input. Release 1.0 was built and signed off from a clean checkout (run
release_1_0). For release 1.1: the ring reset rule in the specification,
interface and integration notes with its review (F-1 to F-6 in the design
review), the bench run ring_reset_release and the IHP ring run, which fail
on the release 1.0 RTL and netlist and pass on the patched ones, the
functional ECO stage, its sign-off configuration, and release 1.1 built
and signed off from a clean checkout (run release_1_1), with every own check
on the ECO layout. For release 1.2: the synchronized ring reset rule in the
specification, interface and integration notes with its review (R12-1 to
R12-9, and F-1 closed), the bench run ring_reset_assert and the IHP ring
run with eight assertions, the former failing on the release 1.1 RTL and
both passing on the doubly patched sources, the metal-only ECO stage, its
own functional constraints and sign-off configuration (run
signoff_reset_eco), and release 1.2 built and signed off from a clean
checkout (run release_1_2), with every own check on its layout.

Open (signoff/pending lists the miss with its figure):

- Aspect ratio: 1.67 against about 1.4. The six-row SRAM stack is 85% of the
  core height, and 1.4 would leave 46 um for five row channels and two
  margins. Three floorplans were tried; the best that routed reached 1.606
  and was not taken (runs/floorplan_attempts.rst).

Left out or estimated by the sign-off run, as its notes say: SRAM paths,
power and drop are estimates (typical-only SRAM views, 4 mW an SRAM), the
drop is static, the SRAMs are black boxes to LVS and DRC, DRC did not check
density, the equivalence and RTL checks hold `scan_en` at 0 and leave
`scan_out` out, and the crossings check does not search the shift mode.
The own scan shift simulation shifts patterns through all 16 chains of the
routed netlist (check-scan).

Weaknesses known and left:

- Control mutant 91 (the access-active term of the handshake busy flag)
  survives the sign-off mutation check, whose bench may not observe the root
  gate; at the ports the mutant differs only inside the three core cycles in
  which the core may miss a request. The bench built with the gate probe
  (make bench-gate) fails on it (make bench-gate-bad).
- The clock tree's mean insertion at ss is 6.27 ns, 0.7 ns more than the
  5.56 ns of run signoff_final (commit 2c8fda0), before the SRAM input limit
  and the balance. The balance adds 916 delay cells.
- The SRAM views are typical only, so every SRAM path at ss and ff is an
  estimate, and the hand-off Liberty models carry no derates.
- The timing tools leave the clear-to-output arcs of the ring registers out
  of the path search, so the path from the ring reset synchronizer to
  `ring_out_*` is covered by the recovery check (38.27 ns of slack at ss)
  and by the bench on RTL with unit-delay models, not by a port budget
  (design review R12-3).
- No test covers a core reset and a ring reset together during a ring
  access, a reset pulse shorter than 320 ns, or a core reset with ring_clk
  stopped; the documents give the outcome of each (design review R12-4,
  R12-6 and R12-7).
- The bench's reset model counts a ring reset fall 0.3 ns before an edge
  at that edge, as the RTL simulation does; the case in which it counts at
  the next edge and the case in which a request raised at edge j+1 is
  still performed are not reached in simulation.
- The hand-off Liberty models of release 1.2 are written from func.sdc,
  whose ring reset bound is 40 ns, not the 10 ns of the release's own
  constraints; the hand-off SDC of the func mode is the release's own. The
  own skew, SRAM slew and idle power checks read func.sdc, which differs
  only in that bound.
- After the metal-only change the buffer of net26240 drives its old wire
  with no load, since removing that wire would change met2 to met4.
- A frame that runs past nine bytes leaves each node cut to nine, where
  release 1.0 forwarded all of it (design review F-5); no node executes it
  in either release.
- The floorplan check judges a starting placement, so for releases 1.1 and
  1.2 it reads the placement of release 1.0, whose floorplan the sign-off
  frozen checks hold; on a routed layout it counts fill, clock and repair cells as
  logic in the channels.
- The bench has one ring node, so the next node's execution of a frame that
  release 1.0 forwarded is seen only as `ring_out_frame` high, and a read
  request or fetch under way at the release of the ring reset is not run.
- The `id` register still reads 0x534C0100 in releases 1.1 and 1.2, so a
  host can't tell the releases apart. A new revision can't be made by
  wiring alone: the value is folded into the read multiplexer, a raised bit
  needs a gate input that no cell has free, and no input of that logic is
  tied to a constant (Sector logic specification, Release 1.2). The
  start-up sequence of the integration notes serves all three.

## Use

    make synth          # synthesized netlist, build/synth/
    make place          # floorplan and placement, build/layout/
    make final          # release 1.0: clock tree, routing, repair and balance, GDS: build/layout/final.*
    make eco-final      # release 1.1: the patch, its synthesis and the ECO on that layout: build/eco/layout/final.*
    make reset-eco-final # release 1.2: the second patch and the metal-only ECO: build/reset_eco/layout/final.*
    make handoff        # GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of release 1.2: build/handoff/
    make signoff        # releases 1.0, 1.1 and 1.2, the sign-off command on 1.2 and every own check on it
    make signoff-1.1    # the sign-off command and own checks of release 1.1
    make signoff-1.0    # the sign-off command and own checks of release 1.0
    make reference      # IHP netlist beside the routed sky130 netlist of release 1.0 (eco-reference for 1.1, reset-eco-reference for 1.2)
    make bench-two-pass # the two-pass build in simulation
    bash .ci/run        # the test command that CI runs

`make handoff` writes the views that chip integration receives into
`build/handoff/`, from the routed database of release 1.2 and its
extraction (`HANDOFF_SOURCE=build/layout HANDOFF_SDC_func=constraints/func.sdc
HANDOFF=build/handoff_1_0` gives those of release 1.0, and
`HANDOFF_SOURCE=build/eco/layout` with the same constraints those of
release 1.1). None of them
is committed. The integration notes (doc/integration.rst) say how to place
and connect the block.

| View | Files |
|---|---|
| Layout | `sector_logic.gds` |
| Abstract | `sector_logic.lef` (signal pins on met2 and met3 at the edges, li1 to met4 obstructed, the met5 straps as the VPWR and VGND pins) |
| Timing models | `sector_logic_ss_100C_1v60.lib`, `sector_logic_tt_025C_1v80.lib`, `sector_logic_ff_n40C_1v95.lib`, each written in a session of its own corner |
| Netlists | `sector_logic.v`, and `sector_logic_pwr.v` with supply pins |
| Parasitics | `sector_logic_max.spef`, `sector_logic_nom.spef`, `sector_logic_min.spef` |
| Constraints | `sector_logic_func.sdc`, `sector_logic_shift.sdc`, `sector_logic_capture.sdc`, as read after the tree |

`make check-handoff` checks the set, and `make reference` adds the IHP
netlist beside them (`build/reference/sector_logic_ihp.v`).

CI checks the newest sources and the newest layout. On the doubly patched
sources of release 1.2 it runs the lock, design, bench, mutant and coverage
checks, the two-pass and gate-probe benches with their bad cases, and the
ring reset assertion run on the release 1.1 RTL, which must fail. It
synthesizes and lays out release 1.0 to GDS with the early sign-off run and
the floorplan and layout gates (each with its bad case), applies the
release 1.1 ECO, and runs the release 1.2 stage with its frozen check, its
layout gate and bad case, the equivalence of its netlist with the doubly
patched RTL and its two bad cases (a swapped gate, and the release 1.1
netlist), and the hand-off views with their check and bad case. The
function checks of the frozen sources of releases 1.0 and 1.1 and the
checks of their layouts are left to `make signoff-1.0` and
`make signoff-1.1`; `make signoff` runs every own check on the release 1.2
layout. A clean clone of commit 72d6890 ran it in 30.7 minutes: 26 passed, 0
failed (its first 12 minutes shared the machine with the own checks of run
release_1_2). The CI of commit 01771d9, which still held the checks of the
release 1.1 stage and of the release 1.0 clock tree (13 minutes of it), had
taken 47.7 minutes beside a sign-off run. Sign-off is the installed `signoff` command,
configured in signoff/sector_logic_reset_eco.toml (release 1.2),
signoff/sector_logic_eco.toml (release 1.1) and signoff/sector_logic.toml
(release 1.0) with the locked limits. In run signoff_reset_eco the sign-off
command took 42 minutes on this machine. The synthesis, layout, simulation and
equivalence tools, their versions and the steps they run are described in
tools/README.rst.
`build/` may be a link to a cache folder; every result is rebuilt from
committed files. runs/ holds the run table and a record of each run that
decided something.
