First full sign-off
===================

The first full run of the sign-off command on the routed full-size layout, at
commit 0161c36 (clock tree, global and detailed routing, finishing and GDS
stages). The run took 20 minutes on 8 cores. It failed on seven checks, all
of them in the layout, and passed LVS, routing, placement, equivalence,
crossings, the gate-level bench and the constraint checks::

    FAIL  antenna      22 nets break an antenna rule: hit_strip_l0[0] on met4 at hold19807/A (ratio 2871.81, at most 2773.88) ...
    ERROR power        power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
    FAIL  electrical   slew/func/ss_100C_1v60: 26 pins over; worst _54171_/B 1.416 ns (at most 1)
                       port_buffers: 1 ports meet logic with no buffer or pad between: hit_strobe
    FAIL  slack        setup/func/ss_100C_1v60: -0.29651 ns, u_config.command_address[11] to u_window_lookup.ring_read_data[14]
    FAIL  clocks       slew/func/tt_025C_1v80: 153.46 ps (at most 150), u_confirm.dphi_10[7]$_DFF_P_/CLK; 1 of 10204 pins over
    FAIL  drc          rule/npc.2: 20 markers
    PASS  lvs          10 of 10 items passed

Worst slack by mode and corner:

======= ================ ================ ================
Mode    ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
======= ================ ================ ================
func    -0.297 / +0.307  +2.984 / +0.108  +3.798 / +0.059
shift   +17.732 / +0.307 +18.582 / +0.108 +18.808 / +0.059
capture +13.004 / +0.307 +17.995 / +0.108 +18.808 / +0.059
======= ================ ================ ================

Each cell gives setup and hold slack in ns. Die 5.34 mm², 82,714 placed
instances without fill and decap, wire length 4.95 m.

Causes and fixes
----------------

Antennas. The kit's cell LEF gives the DIODE pin of sky130_fd_sc_hd__diode_2
a gate area of 0.4347 um² as well as its diffusion area. The router's check
and the open tool's check both read it, count the diode as gate area, and
saw these nets at about a quarter of their side-area ratio (645 against 2,872
for hit_strip_l0[0]). Sign-off reads the flow platform's LEF, whose diode
has only the diffusion area. The layout now reads the platform's views too,
and its antenna repair then found and cleared 79 violations that it had
missed before.

Power and IR drop did not run, because the workload must name the run as
the bench reports it (test=workload,seed=1).

Slew. The repair on the extracted wires in the routing step left 26 pins
above 1.0 ns at ss, because the later antenna rounds reroute nets. The
repair step after routing now repairs slew and load on its own extraction
before timing.

``hit_strobe`` feeds gate enables and logic, not a register, so it gets a
buffer of its own in placement, kept by every later repair.

Clock slew. One register at the end of a 340 um leaf wire read 180 ps at ss
and 153 ps at tt. The tree is now built with a sink slew limit of 150 ps.

npc.2. Every marker had a sky130_fd_sc_hd__and2_0 on one side, against
o21ai_0, clkbuf_1, decap, tap or fill cells on the other. The layout swaps
and2_0 for and2_1 before placement and keeps it out of repair.

Setup. The one failing path runs from the command address through the map
select decode and a fan-out across the whole die into the ring read data
mux. The repair step after routing is the first remedy; see the run record
of the ring readback selects for the RTL change it led to.
