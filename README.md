# Sallow-SL sector logic

The sector logic block takes the 1,056-bit hit map of one thin-gap chamber
sector for each bunch crossing, finds wire and strip coincidences for every
pivot channel, forms regions of interest, looks up pT windows and inner
station confirmation in twelve 512 x 32 SRAMs, and returns the two best muon
candidates 15 core_clk cycles later. It is one flat level, `sector_logic`, on
sky130_fd_sc_hd with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros at
100.2 MHz, and the same RTL is synthesized on IHP SG13G2 as a reference.

<img src="doc/images/layout.png" alt="routed layout of release 1.0" width="300">

**Release 1.0 is commit deedf0c.** One `make signoff` from a clean checkout
of that commit, run release_1_0 (runs/release_1_0.rst), rebuilt the block
from its sources and ended with SIGNOFF PASS (30 checks passed), and every
own check passed on the same layout, so the full-size routed design is
**signed off**. A second run of the sign-off command on that build with the
release bars (`--release`, under which an open sign-off item fails) passed
as well. One target that the sign-off command does not judge is still open:
the outline's aspect ratio, listed in signoff/pending under a key of the
project's own (see below). The RTL is frozen at commit 90f3b86. Commits
after deedf0c change only documents, run records and the wording of the
pending list.

## Targets and results

Every figure comes from run release_1_0 on commit deedf0c: the sign-off
command's report (sign-off) or the own check that the row names, both run
by that `make signoff`. The run rebuilt the layout of run signoff_closure
(commit 88ac7f6) byte for byte and gave the same figures. The design is one
level, so the sign-off command's timing is the flat timing of the block.

| Target | Specification | Result | Source in release_1_0 (deedf0c) | State |
|---|---|---|---|---|
| Core clock | 100.2 MHz (9.98 ns) at ss_100C_1v60, 5% OCV, 0.3 ns uncertainty | worst setup slack +0.631 ns at ss (func) | sign-off slack | met |
| Hold at ss, tt and ff | 50 ps uncertainty | worst hold slack +0.086 ns at ff | sign-off slack | met |
| Test modes | shift and capture at 40 ns | setup +12.25 ns, hold +0.086 ns at worst | sign-off slack | met |
| Throughput | one crossing per 2 cycles | bench_crossing_interval_cycles = 2.0 (2.0 at two passes) | sign-off bench; bench-two-pass | met |
| Latency | at most 16 cycles | bench_latency_cycles = 15 (16 at two passes) | sign-off bench; bench-two-pass | met |
| Size | planned about 40,000 synthesized cells (corrected from the 80,000 placed instances first estimated; the sign-off limits plan 80,000 and the size check allows up to 120,000) | 39,573 synthesized cells and 10,245 registers (39,542 as the sign-off size check counts them); placed, 62,641 instances without fill, decap and taps, and 23,736 tap cells | synthesis, floorplan and finish logs; sign-off size | met |
| Outline | about 1.4:1, west edge long, 55% starting utilization; die at most 5.6 mm² | core 1,772 x 2,951 um (1.67:1), die 5.33 mm², 58.8% of the west band; best attempt 1.606 (run floorplan_c of commit ecdcad3, runs/floorplan_attempts.rst) | sign-off placement; check-floorplan | aspect open |
| Core skew | 0.6 ns over every register and memory clock pin | 0.329 ns at ss, 0.200 ns at tt, 0.153 ns at ff, without derates on the extracted layout | check-skew | met |
| Clock pin slew | 150 ps at tt | 86 ps | sign-off clocks | met |
| SRAM input slew | 0.2 ns (project limit; the view ends at 0.04 ns) | 0.159 ns at ss, 0.092 ns at tt, 0.065 ns at ff | check-sram-slew | met |
| Static IR drop | 3% per rail, SRAMs at 4 mW or more | 0.22% (3.87 mV) on VPWR, 0.18% (3.32 mV) on VGND | sign-off ir | met |
| Idle power | at most 15% of sustained load | 3.55% at tt on the routed netlist | check-idle | met |
| Routing | met1 to met4, DRC and LVS clean | 0 router and deck violations, LVS clean, antennas clean | sign-off routing, drc, lvs, antenna | met |
| Scan | 16 chains within 10% | 16 chains of 640 or 641 flops, shift simulation clean | check-scan | met |
| IHP reference | cycle-identical outputs | 155,163 core cycles against the routed netlist, 0 mismatches | make reference | met |
| Equivalence | routed netlist equal to the RTL | proved | make equivalence; sign-off rtl and equiv | met |
| Mutants | 85% of all, 70% of control | 100% (30 of 30) and 95% (19 of 20) | sign-off mutants | met |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage | met |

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
release_1_0).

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
- A ring frame under way when a node leaves ring reset passes that node
  unchanged, so the next node may act on it; the integration notes ask for
  `ring_in_frame` low for three ring cycles after the release.

## Use

    make synth          # synthesized netlist, build/synth/
    make place          # floorplan and placement, build/layout/
    make final          # clock tree, routing, repair and balance, GDS: build/layout/final.*
    make handoff        # GDS, LEF, Liberty at three corners, netlists, SPEF, SDC: build/handoff/
    make signoff        # all of the above, the sign-off command and the own checks
    make reference      # IHP netlist beside the routed sky130 netlist
    make bench-two-pass # the two-pass build in simulation
    bash .ci/run        # the test command that CI runs

`make handoff` writes the views that chip integration receives into
`build/handoff/`, from the routed database and its extraction. None of them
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

CI runs the lock, design, bench, mutant and coverage checks, the two-pass
and gate-probe benches, synthesis, the layout through detailed routing,
the balance and GDS, the early sign-off run, the floorplan, layout, skew,
SRAM slew and hand-off checks and the equivalence check, each with its bad
case. Sign-off is the installed `signoff` command, configured in
signoff/sector_logic.toml with the locked limits. In run release_1_0 the
sign-off command took 37 minutes on this machine, and `make signoff` took
67 minutes from a clean checkout. The synthesis, layout, simulation and
equivalence tools, their versions and the steps they run are described in
tools/README.rst.
`build/` may be a link to a cache folder; every result is rebuilt from
committed files. runs/ holds the run table and a record of each run that
decided something.
