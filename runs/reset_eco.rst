Metal-only ECO of release 1.2
=============================

Release 1.2 makes the ring reset assert at a ring_clk edge (Sector logic
specification, Ring reset). In the RTL the ring reset synchronizer takes
``SYNC_ASSERT`` and ``TIED_RESET_PINS``: the first flip-flop samples
``ring_rst_n`` and the tie cell holds both reset pins. The routed layout of
release 1.1 already has these three cells, two sky130_fd_sc_hd__sdfrtp_1
after the scan swap and one sky130_fd_sc_hd__conb_1, so the change is made by
wiring alone (``make reset-eco``).

Run reset_eco is the stage on commit 59efee6; run signoff_reset_eco is the
sign-off command on its result, with the constraints of commit 59efee6
(work tree, the same content as committed). Runs reset_eco_first and
signoff_reset_eco_first came before, and what they showed is given below.

Reconnections and routing
-------------------------

The start layout is ``build/eco/layout/final.def`` of release 1.1 (SHA-256
7ba8d1e0ca58a792...). Three pins change nets:

================================================ ============ ===========
Pin                                              Net before   Net after
================================================ ============ ===========
``u_ring_reset_sync.g_async_assert.u_first/D``   net12433     net27836
``u_ring_reset_sync.g_async_assert.u_first/RESET_B`` net27836 net12433
``u_ring_reset_sync.g_async_assert.u_second/RESET_B`` net26240 net12433
================================================ ============ ===========

net12433 is the tie cell's net, net27836 the ring reset buffer net that fed
the first stage's reset pin, and net26240 a ring reset buffer net that fed
the second stage's reset pin alone. These are the nets whose pins change,
so three nets are rerouted and no others, which is the goal of the sign-off
configuration. net12433 is routed anew (its 13 statements removed),
net27836 loses one met1 segment at the reset pin and is tapped from the
wire beside the cut to the D pin, and net26240 loses the four statements at
the reset pin. Its buffer keeps the rest of its wire with no load, because
that wire is on met2 to met4 and removing it would change those layers.

The scratch session held 41,015 shapes of other nets in a window of
106 x 94 um round the cells, and routed 51 um (29 on met1, 21 on met2) with
13 vias in 2.5 minutes on four threads. It reported 8 violations, which
are artefacts of the scratch session (west met3 ports against the
obstructions of their own wires, and the tap against the held wire of its
own net); ``drt::check_drc`` on the spliced layout found none, as did the
sign-off routing and DRC checks. The lines are in
tools/excerpts/reset_eco.txt.

Masks
-----

The DEF of release 1.2 differs from that of release 1.1 in the three nets
only. The changed statements lie on li1, mcon, met1, via and met2 (an
L1M1 via at the old D pin access is removed, and new M1M2 and L1M1 vias
are added), so those five masks change. via2, met3, via3, met4, via4 and
met5 are unchanged, and the sign-off frozen check holds them, with the
base layers (every cell, fill and decap in its place).

Sign-off
--------

Run signoff_reset_eco ended with::

    SIGNOFF PASS sector_logic_reset_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote the main figures to runs/signoff.csv (the record check is N/A in
that run). The frozen check passed on ports, pins, pin order, outline,
placement, base layers, clock tree and the six layers, with cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 3.

Worst setup and hold slack in ns, sign-off timing on the sign-off command's
extraction, release 1.1 (run release_1_1) and release 1.2 (run
signoff_reset_eco):

======= ================ ================ ================ ========
Mode    ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95     Release
======= ================ ================ ================ ========
func    +0.631 / +0.508  +2.920 / +0.203  +3.526 / +0.086  1.1
func    +0.631 / +0.508  +2.920 / +0.203  +3.526 / +0.086  1.2
shift   +14.810 / +0.508 +18.611 / +0.203 +18.847 / +0.086 1.1
shift   +14.810 / +0.508 +18.611 / +0.203 +18.847 / +0.086 1.2
capture +12.248 / +0.508 +17.400 / +0.203 +18.847 / +0.086 1.1
capture +12.248 / +0.508 +17.400 / +0.203 +18.847 / +0.086 1.2
======= ================ ================ ================ ========

Core skew from the own check (make check-skew) on the layout tool's
extraction, in ns:

=============================== ============ ============ ============
Layout                          ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=============================== ============ ============ ============
release 1.1 (run release_1_1)   0.329        0.200        0.153
release 1.1 read from its DEF   0.327        0.199        0.153
release 1.2                     0.327        0.199        0.153
=============================== ============ ============ ============

The change touches no clock net. The skew moves because the finish step
extracts a database read from DEF slightly differently from the database
of the ECO session: the unchanged release 1.1 layout read back from its
DEF gives the same skew as release 1.2, and the same finish slack (worst
setup 0.490 ns and hold 0.476 ns at ss against 0.497 and 0.479 ns), while
945 nets differ in extracted capacitance from the original. Between that
copy and release 1.2, 67 nets differ: the three changed ones and their
neighbours. The sign-off figures, which come from the DEF, did not move.

The ring reset path from the pin to the first stage takes 1.33 ns at ss
against its new bound of 10 ns, and the path from the second stage reaches
the reset pin of ``ring_out_frame`` 3.75 ns after the edge at ss with
38.27 ns of recovery slack (the layout tool's timing of the finished
layout). SRAM input slew is 0.159 / 0.092 / 0.065 ns, and the idle power
3.55% of the load.

What failed on the way
----------------------

- signoff_reset_eco_first, with the new ring reset bound in a file read
  after func.sdc: the exceptions check failed, because the repeated
  exceptions on ``ring_rst_n`` matched no path beside those of func.sdc,
  and the record check had no row for the new configuration. The release
  now has a functional constraints file of its own
  (``constraints/func_release_1_2.sdc``), and the run above recorded its
  figures.
- The own checks of reset_eco_first failed three times. The layout gate
  found the 12 SRAMs FIRM, not LOCKED, since the layout tool reads the
  FIXED cells of a DEF back as FIRM; the stage now locks the macros and
  well taps again (23,748 cells), and the DEF is unchanged. The same gate
  took the frozen layer list, which named "met5", for a power source. The
  four-state check found the ring outputs unknown for three core cycles at
  power-up, before the second ring_clk edge, which the synchronized
  assertion implies; the check now judges the ring outputs from that edge.
- The idle power check's workload on the routed netlist failed the bench's
  new edge window at 75.6 ns, where power-up unknowns resolved along the
  clock tree before the reset reached the ring; the check now starts once
  the node has been in reset and skips unknown values.

Unchecked: the clear-to-output arcs of the ring registers are left out of
every timing run, so the path from the second stage to ``ring_out_*`` is
covered by the recovery check and the bench, not by a port budget. The
hand-off Liberty models are still written from func.sdc, whose ring reset
bound is 40 ns.
