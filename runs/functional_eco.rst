Functional ECO of release 1.1
=============================

Release 1.1 changes the ring node so that a frame under way when the node
leaves ring reset is dropped there (Sector logic specification, Ring reset).
The change is made as a functional ECO on the routed layout of release 1.0,
which ``make final`` still rebuilds from the frozen RTL and scripts. The
patch ``eco/ring_frame_drop.patch`` changes one line of the RTL: the frame
register ``u_ring_node.ring_out_frame`` takes ``ring_in_frame`` only while
the byte counter is below nine. It also adds the bench run
``ring_reset_release`` and the ring run of the IHP comparison.

Test first
----------

The new bench run releases the ring reset with the hop byte of a control
write sampled at each edge from k-8 to k+4 (k is the edge at which the first
stage of the reset synchronizer takes the release), once with hop count 0
and once with a hop count above 0, and checks every byte that leaves and the
control register and outcome afterwards. On the release 1.0 RTL it fails at
the first frame that the new rule drops (``make eco-bench-bad``)::

    BENCH FAIL 10732.4 ns, core cycle 1075, ring cycle 268: hop count 0 with its hop byte at edge k+2: byte 0 leaves with ring_out_frame 1 data 00, expected 0 00

On the patched RTL it passes together with the ten other runs, the two-pass
runs and the gate-probe run. The IHP comparison's ring run gives 72
mismatches on ``ring_out_frame`` when the sky130 side is the release 1.0
netlist (36 bytes for each of the two hop counts), and none on the patched
netlists.

The cone
--------

Synthesis of the patched RTL maps the new input of the frame register to
four cells: an a31oi that gives ``ring_in_frame`` and not (count = 9), an
and2b and an inverter on the counter bits, and an inverter on the frame
input. The stage copies them into the routed database by the register
names of both netlists. The frame input is taken behind the three hold delay
cells that the release put in front of the register, since they carry
``ring_in_frame`` unchanged. No cell of the release is left without a load,
so none is removed. No register is added, so no scan chain or clock leaf
changes.

The byte counter lies at y = 1,800 um and the frame register at y = 2,807
um, so two nets of the cone must cross about 1,000 um. The count of cells
that the change needs follows from that:

=============================================== =====
Cells                                           Count
=============================================== =====
cone as synthesized                             4
repeater on each of the two 1,000 um nets       2
buffer behind the a31oi_1 for the slew limit    1
added, as the frozen check counts them          7
=============================================== =====

Attempts
--------

Each attempt ran the stage on the release 1.0 database with the patched
netlist. Only eco_first was signed off. The log lines of the layout tool
are in tools/excerpts/functional_eco.txt.

eco_first
    Cone cells at the mean of their pins, then ``repair_design`` with 10%
    margins on the placement's estimate: 8 cells (4 buffers), 6 antenna
    diodes, 234 nets rerouted. Sign-off failed only in the electrical check:
    ``slew/func/ss_100C_1v60: 7 pins over; worst ring_frame_eco_1/A3 1.129
    ns (at most 1)``. The a31oi sat midway, so four nets ran 400 to 600 um,
    and the router laid the counter's nets longer than the estimate. The own
    checks started beside this run rebuilt the ECO layout part way through,
    so its DRC and LVS read another layout, and only its electrical result
    is taken.
A second repair on the extracted wires
    A repair without a margin on the extracted wires cleared the slew, but
    also buffered two nets ahead of reset pins against crosstalk and resized
    a hold cell of the release, which no limit asked for. Rejected.
Median placement
    The cone at the median of its pins put the a31oi beside the counter: 4
    buffers and 2 diodes, but a hold cell of the release (clkbuf_1) then
    drove 500 um and was resized by the repair on the extracted wires.
``-max_wire_length 500``
    The repair cut 1,299 routed nets of the release for length and added
    1,528 buffers, and func setup fell to -1.986 ns. Rejected.
signoff_eco
    A cell that reads a net of the release goes beside that net's driver,
    so no driver of the release sees a longer wire, and each new net longer
    than 600 um gets an evenly spaced chain of buf_4. The repair on the
    placement's estimate then added one buffer, and the extracted wires
    broke no limit, so no second repair ran.

Result
------

Run signoff_eco, on the ECO layout of commit 5912665 (``make eco-final`` at
8 threads, 1.6 minutes), ended with::

    SIGNOFF PASS sector_logic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check had no figures of this configuration to compare with, and
the run wrote them to runs/signoff.csv. The frozen check held ports, pins,
pin order, outline, placement and clock tree against the release 1.0
layout (SHA-256 f4df4fcf of ``build/layout/final.def``):

=============== ========== ====
Figure          Goal       Run
=============== ========== ====
cells_added     at most 7  7
cells_removed   0          0
cells_resized   0          0
cells_moved     0          0
nets_rerouted   none       119
=============== ========== ====

By the stage's own count 12 nets changed their pins (the 4 nets of the
cone, the nets of the 3 buffers, the counter bits and the frame input behind
the hold cells). The rest of the 119 are neighbours that the router laid
again.

======================================= ===================== =====================
Figure                                  release_1_0 (deedf0c) signoff_eco (5912665)
======================================= ===================== =====================
Setup / hold, func, worst corner        +0.631 / +0.086 ns    +0.631 / +0.086 ns
Setup, shift / capture at ss            +14.810 / +12.253 ns  +14.810 / +12.248 ns
Core skew ss / tt / ff (check-skew)     0.329 / 0.200 /       0.329 / 0.200 /
                                        0.153 ns              0.153 ns
Worst SRAM input slew ss (own check)    0.159 ns              0.160 ns
Placed cells (sign-off placement)       62,629                62,636
Placed instances without fill or decap  86,377                86,384
Wire length                             4,799,895 um          4,802,330 um
Power at tt, workload                   106.90 mW             106.90 mW
Static drop VPWR                        0.22%                 0.22%
Idle over load power (own check)        3.55%                 3.55%
Synthesized cells (synth_cells)         39,561                39,991
======================================= ===================== =====================

The synthesized count is that of the netlist each configuration names: the
release's, and for the ECO the resynthesis of the patched RTL, which
synthesis restructured across the design (430 cells more). The routed
layout of the ECO holds the release's cells and the 7 added ones. The new
paths into the frame register have at least +0.80 ns of hold slack at the
fast corner and +16.4 ns of setup slack in the ring domain, by the stage's
own extraction.

Every own check of ``make eco-own-checks`` passed on the ECO layout beside
the sign-off run, and each bad case failed as it must: layout gate, scan
(16 chains of 640 or 641, shift clean), four-state simulation, skew, SRAM
input slew, idle power, hand-off views, the gate-probe and two-pass benches,
the equivalence of the ECO netlist with the patched RTL (and its failure on
the release 1.0 netlist and on a swapped gate), and the IHP comparison of
the resynthesized patched RTL with the ECO netlist, 0 mismatches over
155,163 core cycles, 38,712 ring cycles and the ring run of 24 releases
(5,126 core and 1,279 ring cycles). The floorplan check judges a starting
placement and counts fill, clock and repair cells as logic in the channels
of a routed layout, so for the ECO it reads the placement of release 1.0,
whose floorplan the frozen check holds. The seven new cells lie at x = 101
to 218 um, inside the west band.

Not checked: the ring reset asserted close to the edge at which the next
node samples (design review F-1), and a read request or fetch under way at
the release; the bench has one node, so the next node's execution is seen
only as ``ring_out_frame`` high.
