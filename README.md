# Sallow-SL sector logic

The sector logic block takes the 1,056-bit hit map of one thin-gap chamber
sector for each bunch crossing, finds wire and strip coincidences for every
pivot channel, forms regions of interest, looks up pT windows and inner
station confirmation in twelve 512 x 32 SRAMs, and returns the two best muon
candidates 15 core_clk cycles later. It is one flat level, `sector_logic`, on
sky130_fd_sc_hd with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros at
100.2 MHz, and the same RTL is synthesized on IHP SG13G2 as a reference.

![routed layout](doc/images/layout.png)

The full-size routed design is **signed off**: `signoff run
signoff/sector_logic.toml` ended with SIGNOFF PASS (29 checks passed) on
commit 2c8fda0, run signoff_final. Two targets that the sign-off command does
not judge are still open: the core skew at ss and the outline's aspect ratio
(see below and signoff/pending). The RTL is frozen at commit 90f3b86.

## Targets and results

Figures come from run signoff_final on commit 2c8fda0 (runs/signoff_final.rst)
and from the project's own checks on the same layout, except where a row
names another run. The design is one level, so the sign-off command's timing
is the flat timing of the block.

| Target | Specification | Result | State |
|---|---|---|---|
| Core clock | 100.2 MHz (9.98 ns) at ss_100C_1v60, 5% OCV, 0.3 ns uncertainty | worst setup slack +0.539 ns at ss (func) | met |
| Hold at ss, tt and ff | 50 ps uncertainty | worst hold slack +0.120 ns at ff | met |
| Test modes | shift and capture at 40 ns | setup +13.24 ns, hold +0.120 ns at worst | met |
| Throughput | one crossing per 2 cycles | bench_crossing_interval_cycles = 2.0 | met |
| Latency | at most 16 cycles | bench_latency_cycles = 15 | met |
| Size | about 80,000 placed instances | 83,202 placed instances without fill and decap (59,454 without taps); 39,561 synthesized cells, 10,245 registers | met |
| Outline | about 1.4:1, west edge long, 55% starting utilization | core 1,772 x 2,951 um (1.67:1), die 5.33 mm², 58.6% of the west band | aspect open |
| Core skew | 0.6 ns over every register and memory clock pin | 0.741 ns at ss, 0.448 ns at tt, 0.296 ns at ff (check-skew) | open at ss |
| Clock pin slew | 150 ps at tt | 105 ps | met |
| Static IR drop | 3% per rail, SRAMs at 4 mW or more | 0.21% (3.76 mV) on VPWR, 0.18% on VGND | met |
| Idle power | at most 15% of sustained load | 3.23% at tt on the routed netlist (check-idle) | met |
| Routing | met1 to met4, DRC and LVS clean | 0 router and deck violations, LVS clean, antennas clean | met |
| Scan | 16 chains within 10% | 16 chains of 640 or 641 flops, shift simulation clean (check-scan) | met |
| IHP reference | cycle-identical outputs | 155,163 core cycles against the routed netlist, 0 mismatches (make reference) | met |
| Equivalence | routed netlist equal to the RTL | proved (make equivalence) | met |
| Mutants | 85% of all, 70% of control | 100% (30 of 30) and 95% (19 of 20) | met |
| Coverage | 90% lines and branches | 100% and 100% | met |

The full function maps to about half the planned cell count, and the outline,
whose height is set by the six-row SRAM stack, is narrower than 1.4:1 at 55%
utilization. `PIVOT_PASSES` = 1 (every pivot in each cycle) is built; 2 was
synthesized for its cell count only.

## Closed and open

Closed: specification, interface and design review (doc/), reference model,
RTL (frozen), testbench with nine runs, constraints of the func, shift and
capture modes, synthesis, floorplan, power grid, scan, placement, clock tree,
global and detailed routing, the repair step after routing, GDS, the full
sign-off run, and the project's own checks: floorplan, layout gate,
equivalence, four-state simulation after reset, scan shift, idle power and
the IHP comparison. Each own check was seen to fail on a bad input.

Open (signoff/pending lists each miss with its figure):

- Core skew at ss: 0.741 ns against 0.6 ns. The tree has up to 23 levels and
  5.56 ns of insertion delay at ss, and its spread is about 14% of that at
  every corner. Three other settings of the tree builder were tried and
  rejected (runs/clock_tree_trials.rst); a shallower gated branch was not
  tried.
- Aspect ratio: 1.67 against about 1.4, because the logic is half the planned
  area and the SRAM stack fixes the height.
- One control mutant survives (the access-active term of the handshake busy
  flag), which changes only clock gate activity as far as the bench shows.

## Use

    make synth          # synthesized netlist, build/synth/
    make place          # floorplan and placement, build/layout/
    make final          # clock tree, routing, repair, GDS: build/layout/final.*
    make signoff        # all of the above, the sign-off command and the own checks
                        # (exits non-zero while the core skew at ss is open)
    make reference      # IHP netlist beside the routed sky130 netlist
    bash .ci/run        # the test command that CI runs

CI runs the lock, design, bench, mutant and coverage checks, synthesis, the
layout through detailed routing and GDS, the early sign-off run, the
floorplan and layout checks and the equivalence check with their bad cases.
Sign-off is the installed `signoff` command, configured in
signoff/sector_logic.toml with the locked limits; a full run takes about 25
minutes and 30 GB. The synthesis, layout, simulation and equivalence tools,
their versions and the steps they run are described in tools/README.rst.
`build/` may be a link to a cache folder; every result is rebuilt from
committed files. runs/ holds the run table and a record of each run that
decided something.
