Release run 1.3
===============

Release 1.3 of ``sector_logic`` is commit 7a9fd7b. It has the RTL and the
routed layout of release 1.2, and adds the bench run both_resets_transfer,
the ring reset output check and hand-off views written from the
constraints of the release 1.2 sign-off. Run release_1_3 is the one
``make signoff`` from a clean checkout of that commit: a new clone in a
folder of its own, an empty build folder (not a link), an empty HOME and
the default of 8 threads. It builds releases 1.0 to 1.2 as run release_1_2
did, runs the sign-off command with the release 1.2 configuration, the own
checks of release 1.2 on that layout, and then those that release 1.3 adds.

The run started at 01:52:33 UTC. Release 1.0 was laid out to GDS by
02:07:36, the release 1.1 ECO by 02:09:43 and the release 1.2 ECO by
02:13:36, and the sign-off command ended at 03:00:58. A CI run from another
clean clone of the same commit shared the machine from 01:53:32 to 02:39:18.
The own checks of release 1.2 ended at 03:16:59, those of release 1.3 at
03:20:31, and ``make signoff`` exited 0 after 88.0 minutes.

The rebuilt layouts
-------------------

``build/layout/final.def`` of release 1.0 (SHA-256 f4df4fcf48da8592...),
``build/eco/layout/final.def`` of release 1.1 (7ba8d1e0ca58a792...) and
``build/reset_eco/layout/final.def`` of release 1.2 (f5bae86947da3173...)
are byte for byte those of run release_1_2, so the layout of release 1.3 is
that of release 1.2.

Sign-off
--------

The sign-off command, version 1.6d, ended with::

    SIGNOFF PASS sector_logic_reset_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's working
folder; ``signoff lock`` in the working folder passed on the same files.
The record check found the run's main figures within their bounds of those
of run signoff_reset_eco (22 of 22), and the frozen check passed as in run
release_1_2. The worst slack of every mode and corner equals that of run
release_1_2:

======== ================ ================ ================
Mode     ss setup / hold  tt setup / hold  ff setup / hold
======== ================ ================ ================
func     +0.631 / +0.508  +2.920 / +0.203  +3.526 / +0.086
shift    +14.810 / +0.508 +18.611 / +0.203 +18.847 / +0.086
capture  +12.248 / +0.508 +17.400 / +0.203 +18.847 / +0.086
======== ================ ================ ================

The own checks of release 1.2 gave its figures unchanged: core skew 0.327,
0.199 and 0.153 ns, SRAM input slew 0.159, 0.092 and 0.065 ns, idle power
3.55% of load, equivalence proved with both bad cases failing, and the IHP
reference with 0 mismatches over 155,163 core cycles and the ring run of 24
releases and 8 assertions. The command's lines and those of the release 1.3
checks are in runs/excerpts/release_1_3.txt.

Bench run both_resets_transfer
------------------------------

The run holds ``core_rst_n`` and ``ring_rst_n`` low together for exactly
320 ns in each of 106 cases. Case 0 is the power-up, from a random
two-state start of every register of the RTL (seed 3), or from unknown
values on the netlist. The other cases fall in each ring_clk cycle of a
write frame to the node (9 cases: eight bytes and the low cycle), of a read
frame (9) and of the fetch that returns its data (9), and in each core_clk
cycle of the handshake after the write frame (39) and after the read frame
(39). The bench takes the handshake as 18 core_clk and 5 ring_clk cycles
from the frame's end (379.6 ns), from the chain given in the specification
(Minimum length), and covers 39 core_clk cycles. The offset between the
falls turns through five kinds: together, core first or ring first by 0.5
to 120 ns, ``core_rst_n`` 0.15 to 0.9 ns before a core_clk edge, and
``ring_rst_n`` 0.15 to 0.9 ns before a ring_clk edge. The targets turn
through a window map word, a confirmation word (all four copies read
back), the control register and a mask word, between random crossings.

After both resets end, the run fetches (none expected), reads back what
the access could have changed, and sends a strobe and a request at the
first edges at which each port takes one (Sector logic specification, Both
resets). Half of the cases send the request with its command byte at the
earliest edge e+2 that the windows allow and fetch after it, and half
fetch first, since both can't come first. The fetch has its hop byte at
edge k+3 of the later candidate k, which is one edge after the earliest
where the rise of ``ring_rst_n`` lay inside the window (30 of those 53
cases).

======================================================= ========= =========
Seed 3                                                  RTL       netlist
======================================================= ========= =========
cases                                                   106       106
memory writes performed, not performed                  17, 7     17, 7
register writes (reset values after both)               24        24
reads: read data register holds the word read, before   40, 17    40, 17
first strobe taken at c+2 (earliest), at c+3            106, 0    106, 0
first request taken at the earliest edge, refused       53, 0     53, 0
first request sent behind the fetch and taken           53        53
crossings accepted, dropped                             9475,     9475,
                                                        1029      1029
core cycles                                             266,773   266,773
time at 4 threads                                       24 s      11 s
======================================================= ========= =========

::

    both resets: 106 cases, 17 memory writes performed, 7 not, 24 register writes
    both resets: 40 reads left the word read in the read data register, 17 the word before
    both resets: first strobe accepted at c1+2 in 106 cases and at c1+3 in 0
    both resets: first write accepted at the earliest edge in 53 cases, refused in an open edge in 0
    BENCH PASS

Seeds 1, 2 and 4 to 7 passed on both, 21 and 22 on RTL and 21 on the
netlist. At seed 21 on the netlist one first request was refused at the
earliest edge, inside an open edge, and the next frame was taken. With the
core reset synchronizer cut to one stage (the bad case), the run fails::

    BENCH FAIL 758.5 ns, core cycle 76, ring cycle 19: cand_strobe high without an accepted strobe 15 cycles before

The runs resets, ring_reset_assert, ring_reset_release and reset_transfer
of release 1.2 all pass on that bad input. A first bad input, the access
active flag left out of the core reset, was caught by the existing runs at
power-up and was not taken.

The changed edge check fails on an unknown ring output once the reset has
reached the ring registers. It was seen to fail on the netlist with
``ring_out_data`` forced unknown for 1 ns. Two skips remain: unknowns up to
the falling edge after the second ring_clk edge with ``ring_rst_n`` low at
power-up, and the data bytes of a fetch before the first read on a netlist,
since the read data register is not reset.

With the release 1.2 testbench, runs ring_reset_assert, ring_reset_release
and resets failed on the routed netlist::

    ring outputs not cleared just after the second ring_clk edge of the ring reset

The unit-delay cell models clear the outputs exactly 2.000 ns after the
edge, and the check sampled them in that time step. The release 1.3
testbench samples 1 ps after its window, and the three runs pass on the
netlist (design review R13-3).

Ring reset output check
-----------------------

``make check-ring-reset-output`` times the paths from
``u_ring_reset_sync.g_async_assert.u_second/CLK`` through the reset pins of
the nine ring output registers to ``ring_out_frame`` and ``ring_out_data``,
one corner a session, on the flow's extraction of the release 1.2 layout,
with constraints/func_release_1_2.sdc and the timer's preset and clear arcs
enabled. Without them the timer finds none of the paths, which is how the
sign-off command's timing runs.

============== =============== ============== =====================
Corner         worst setup     worst hold     latest arrival
============== =============== ============== =====================
ss_100C_1v60   +16.630 ns      +3.524 ns      8.931 ns (data[4])
tt_025C_1v80   +20.129 ns      +1.693 ns
ff_n40C_1v95   +21.480 ns      +1.006 ns
============== =============== ============== =====================

::

    paths without preset and clear arcs: 0
    max ring_out_data[4] slack   16.630 arrival   8.931 through u_ring_node.ring_out_data[4]$_DFF_PN0_/RESET_B
    FIGURE ring_reset_output_setup_slack_ns_ss_100C_1v60 16.630
    ring reset output: PASS

With the ring output budget cut to 39 ns in a copy of the constraints the
check fails at ss with -6.370 ns.

Hand-off views
--------------

The timing models are now written from constraints/func_release_1_2.sdc,
the func constraints of the sign-off configuration, and
``sector_logic_constraints.txt`` records the file of each model and SDC
view with its digest. The models came out byte for byte as before: the
model writer leaves ``set_max_delay`` out, and a bound of 0.1 ns on
``ring_rst_n`` also gave the same model. The views of run release_1_2 and
those of this job (before the release run, and again in run release_1_3)
compare as follows, the GDS with the dates of its headers zeroed:

============================= ================== ==================
View                          release_1_2        release_1_3
============================= ================== ==================
sector_logic.gds (dates 0)    35307eb296d0a855   35307eb296d0a855
sector_logic.lef              a95e0ce72d09c62e   a95e0ce72d09c62e
sector_logic.v                c2663b377fa4bc78   c2663b377fa4bc78
sector_logic_pwr.v            4ee9be3221c09a4a   4ee9be3221c09a4a
sector_logic_max.spef         92cc2db361b20ba7   92cc2db361b20ba7
sector_logic_nom.spef         f7a5cd4367e9fdad   f7a5cd4367e9fdad
sector_logic_min.spef         73b908d09f0f4527   73b908d09f0f4527
sector_logic_ss_100C_1v60.lib f254a342355d9d6a   f254a342355d9d6a
sector_logic_tt_025C_1v80.lib 95d357c2684a5837   95d357c2684a5837
sector_logic_ff_n40C_1v95.lib eb5d46f1c913356a   eb5d46f1c913356a
sector_logic_func.sdc         28d22c0560bc2331   28d22c0560bc2331
============================= ================== ==================

``make check-handoff-release`` compares the first ten with
eco/release_1_2_views.sha256, and fails on the GDS and netlist of release
1.1. ``make check-handoff`` fails on views written from
constraints/func.sdc::

    FAIL  sector_logic_ss_100C_1v60.lib written from constraints/func_release_1_2.sdc as sign-off reads it for func, not from constraints/func.sdc
    FAIL  sector_logic_func.sdc bounds ring_rst_n to 40.0 ns, as sign-off does

What failed or went unchecked on the way
----------------------------------------

- The first ``make handoff`` in a new checkout rebuilt the release 1.1 and
  1.2 stages, since the files of a new checkout are newer than the build
  folder kept from the last session. Both DEFs came out with their release
  digests (7ba8d1e0..., f5bae869...), and the rebuild cost 21 minutes.
- The GDS of every build differs in the dates that its writer stamps, so
  the views are compared with those dates zeroed (scripts/gds_digest.py).
- A full Verilator build of the release 1.3 testbench with the design was
  stopped after 25 minutes; its lint with timing passed. The sign-off
  command's bench runs the release 1.2 testbench.
- The skew, SRAM slew and idle power checks still read constraints/func.sdc.
