# Sallow-SL sector logic

The sector logic block takes the 1,056-bit hit map of one thin-gap chamber
sector for each bunch crossing, finds wire and strip coincidences for every
pivot channel, forms regions of interest, looks up pT windows and inner
station confirmation in twelve 512 x 32 SRAMs, and returns the two best muon
candidates 15 core_clk cycles later. It is one flat level, `sector_logic`, on
sky130_fd_sc_hd with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros at
100.2 MHz, and the same RTL is synthesized on IHP SG13G2 as a reference.

![placed layout](doc/images/placement.png)

The design is **not signed off**. It is placed at full size; the clock tree,
routing, GDS and the full sign-off run are not done yet.

## Targets and results

Figures come from commit 5f080f6 (the CI run on a clean clone: synthesis,
placement, the lock, design, bench and mutant checks, and the early
sign-off run), except where a row names another run.

| Target | Specification | Result | State |
|---|---|---|---|
| Core clock | 100.2 MHz (9.98 ns) at ss_100C_1v60, 5% OCV, 0.3 ns uncertainty | placed, ideal clocks: worst setup slack +0.95 ns, TNS 0 (run place_first) | placed only |
| Hold at ss, tt and ff | 50 ps uncertainty | not yet timed (no clock tree) | open |
| Throughput | one crossing per 2 cycles | bench_crossing_interval_cycles = 2.0 | met in RTL |
| Latency | at most 16 cycles | bench_latency_cycles = 15 | met in RTL |
| Size | about 80,000 placed instances | 41,417 synthesized cells (10,204 registers); 74,627 placed instances, 22,708 of them taps | see note |
| Outline | about 1.4:1, west edge long, 55% starting utilization | core 1,783 x 2,880 um (1.62:1), 55% at the floorplan, 58.3% of the west band after placement | aspect open |
| Core skew | 0.6 ns | not measured (no clock tree) | open |
| Static IR drop | 3% per rail, SRAMs at 4 mW | not measured | open |
| Idle power | at most 15% of sustained load | 1.06% on the synthesized netlist with wire-load estimates (own check) | estimate |
| Scan | 16 chains within 10% | 16 chains of 638 or 639 flops on the placed design, shift simulation clean (own check) | placed only |
| IHP reference | cycle-identical outputs | 155,163 core cycles compared against the synthesized sky130 netlist, no mismatch | synthesized netlists |
| Mutants | 85% of all, 70% of control | 80% (24 of 30) and 95% (19 of 20) | open |
| Coverage | 90% lines and branches | passed (run lead_mutants on commit 9330a3f) | met |

The full function maps to about half the planned cell count, so the placed
count is below 80,000 and the outline, whose height is set by the six-row
SRAM stack, is narrower than 1.4:1 at 55% utilization. `PIVOT_PASSES` = 1
(every pivot in each cycle) is built; 2 gives 31,318 cells.

## Closed and open

Closed: specification, interface and design review table (doc/), reference
model, RTL of every unit, the testbench (seven runs), constraints of the
func, shift and capture modes passing the early sign-off run on the placed
design, synthesis, floorplan, power grid, scan swap and stitching,
placement, the floorplan check, the four-state check after reset, the scan
shift check and the IHP comparison.

Open (signoff/pending lists each miss with its figure): the aspect ratio,
mutant survivors, and the whole back end after placement (clock tree,
routing, GDS, full sign-off, skew, IR drop, idle power on the final
netlist).

## Use

    make synth          # synthesized netlist, build/synth/
    make place          # floorplan and placement, build/layout/
    make reference      # IHP netlist beside the sky130 netlist
    make checks         # the project's own checks
    bash .ci/run        # the test command that CI runs

Sign-off is the installed `signoff` command, configured in
signoff/sector_logic.toml with the locked limits. The synthesis, layout,
simulation and equivalence tools, their versions and the steps they run
are described in tools/README.rst. `build/` may be a link to a cache folder;
every result is rebuilt from committed files.
