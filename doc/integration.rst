Sector logic integration
========================

``sector_logic`` is placed as one hard block with its own power grid, clock
trees and scan chains. The hit map enters on the west edge and the
candidates leave on the east edge. The register ring and the test ports are
on the north edge, and the core clock, the core reset and the inner station
inputs on the south edge. Ports, registers and the ring protocol are given
in Sector logic interface, and the function and its derivations in Sector
logic specification.

These notes describe release 2.2, whose layout is that of release 2.1 byte
for byte. That layout is built from the sources of release 2.0 with the
clock tree designed for power (Sector logic specification, Clock tree and
gating), and is not an ECO of an earlier layout. Release 2.2 changes the
two-pass build and the project's checks only. Unless a row names another
source, the figures come from run signoff_2_1, the sign-off run with its
own checks on the layout of the 2.1 flow, which runs release_2_1 and
release_2_2 rebuild byte for byte, and from the committed constraints and
sign-off configuration. The outline and the pin table are read from the
routed layout, ``build/layout/final.def``.

Outline
-------

================ ======================================== ==============================
Item             Figure                                   Source
================ ======================================== ==============================
Die              1,792.62 x 2,972.96 um (5.33 mm²)        ``DIEAREA`` of final.def
Core             1,772.38 x 2,951.20 um, from (10.12,     rows of final.def
                 10.88) to (1,782.50, 2,962.08) um
Margin           10.12 um west and east, 10.88 um south   final.def
                 and north
Orientation      long side on the west, as drawn          Sector logic specification,
                                                          Floorplan
================ ======================================== ==============================

The die origin is the lower left corner, and every coordinate below is
measured from it. The twelve SRAMs fill the east part of the core in two
columns of six rows, and the standard cells lie in a band of 285.66 um along
the west side (floorplan log of the layout read here).

Pins
----

Every signal pin is a rectangle at the die edge, 1 um deep. West and east
pins are on met3 and north and south pins on met2. Pin sizes are given as x
by y. The west and east pins sit on every fourth met3 track (2.72 um). The
north and south pins are spread evenly over the width of the west band and
then moved to the nearest met2 track, so their pitch varies by one track.
In a row that names several buses, bit *n* of each bus follows in the order
given, before bit *n* + 1.

The supply pins are the ends of the met5 straps at the west and east die
edges. Power is described under Power. The tables below are written from
the routed layout by ``make pin-table``.

.. include:: integration_pins.rst

Routing layers and keep-outs
----------------------------

The block carries its own wiring on li1 to met4 over its whole area, so
chip wiring must not cross it on those layers. Signals are routed on met1 to
met4.

===== ============================================================
Layer Use inside the block
===== ============================================================
li1   cell wiring and cell pins, reached through mcon from met1
met1  standard-cell rails, signal routing
met2  signal routing, north and south pins
met3  signal routing, west and east pins
met4  signal routing, vertical supply straps, SRAM supply pins
met5  horizontal supply straps over the whole die, supply pins
===== ============================================================

Signal routing stops at met4 (``[routing]`` of
signoff/sector_logic.limits.toml, and no signal wire on met5 in final.def).
The SRAMs obstruct met1 to met4 over their area. The met5 straps reach both
die edges, 3.2 um wide and 54.4 um apart, so the gaps of about 51 um between
them are the only met5 left over the block. Whether a chip wire may pass
there was not analysed.

Clocks
------

``core_clk`` enters on the south edge and ``ring_clk`` on the north edge, as
the pin table gives. Each drives the block's own tree, so the chip's tree
treats each clock pin as one sink with the insertion delay below and
balances it against the registers that drive or take the block's ports. The
port budgets count from the mean clock arrival at the block's registers,
which lies this insertion delay after the pin.

========== ============ ============== =========
Clock      Corner       Mean insertion Skew
========== ============ ============== =========
core_clk   ss_100C_1v60 6.169 ns       0.325 ns
core_clk   tt_025C_1v80 3.351 ns       0.236 ns
core_clk   ff_n40C_1v95 2.208 ns       0.213 ns
ring_clk   ss_100C_1v60 1.758 ns       0.030 ns
ring_clk   tt_025C_1v80 0.961 ns       0.018 ns
ring_clk   ff_n40C_1v95 0.634 ns       0.012 ns
========== ============ ============== =========

The core_clk figures are taken over every register and memory clock pin by
make check-skew on the extracted final layout of release 2.1, whose tree is
balanced after routing at its gates and then at its leaves (Sector logic
specification, Clock tree and gating).
The skew is the spread of the latest arrivals over the pins without derates,
and the target of 0.6 ns is met at every corner. The ring_clk figures come
from the clocks check of sign-off run signoff_2_1 over the 70 port registers
of ring_clk,
and the mean insertion and skew of ``ring_clk`` over every ring register are
not given.

The constraints drive both clock pins from sky130_fd_sc_hd__clkbuf_8
(constraints/electrical.sdc). In both test modes ``test_mode`` switches the
ring domain onto core_clk, and ``ring_clk`` is then unused.

Port budgets
------------

Each budget is the part of the clock period that lies outside the block. It
counts from the mean arrival of the port's clock at the block's registers, as
the sign-off command's SDC helper gives it to constraints/func.sdc and
constraints/test.sdc. The block keeps the rest of the period less 0.3 ns of
setup uncertainty. The minimum delay outside is 0 on every port, with 50 ps
of hold uncertainty.

============================== ========= ========== ================ ===================
Ports                          Clock     Mode       Outside (max)    Left in the block
============================== ========= ========== ================ ===================
``hit_*`` in                   core_clk  func       4.0 ns           5.68 ns
``inner_*`` in                 core_clk  func       5.0 ns           4.68 ns
``cand_*`` out                 core_clk  func       4.5 ns           5.18 ns
``ring_in_*`` in               ring_clk  func       16.0 ns          23.7 ns
``ring_out_*`` out             ring_clk  func       16.0 ns          23.7 ns
``scan_in``, ``scan_out``      core_clk  func       3.99 ns (40%)    5.69 ns
every data input and output    core_clk  shift,     16.0 ns (40%)    23.7 ns
                                         capture
``scan_en`` in                 core_clk  capture    16.0 ns (40%)    23.7 ns
============================== ========= ========== ================ ===================

In the test modes the data ports are ``hit_*``, ``inner_*``, ``ring_in_*``
and ``scan_in`` as inputs and ``cand_*``, ``ring_out_*`` and ``scan_out`` as
outputs, all timed on core_clk at 40 ns. ``scan_en`` is held at 0 in func and
at 1 in shift. ``test_mode`` is static in every mode and has no budget. The
resets have no port budget. In func ``core_rst_n`` is bounded to 9.98 ns
and ``ring_rst_n`` to 10 ns from the pin to the first stage of its
synchronizer (constraints/func.sdc). In the test modes both are bounded to
40 ns, and neither has a hold or removal check in any mode.

The sign-off limits are in signoff/sector_logic.limits.toml and agree with
the constraints. Every input is driven by sky130_fd_sc_hd__buf_2, every output
drives 20 fF, and no transition may exceed 1.0 ns (constraints/electrical.sdc).
Cell and net delays take a 5% derate and the SRAMs 10%.

Each ring budget is the share of one block. A block may take 23.7 ns from
ring_clk to ``ring_out_*``, while the next block expects ``ring_in_*`` within
16 ns of its clock, so two budgets do not make a link between neighbouring
blocks. Such a link is closed in the chip's own timing run with the blocks'
real port timing.

Power
-----

The block has one supply, ``VPWR`` and ``VGND``. The wells of the standard
cells and the SRAM supply pins ``vccd1`` and ``vssd1`` are joined to it
inside the block.

===== ========== ======== ==================================== ===========================
Layer Direction  Width    Spacing                              Extent
===== ========== ======== ==================================== ===========================
met1  horizontal 0.48 um  every cell row                       standard-cell rows
met4  vertical   1.6 um   each net every 108.8 um, VPWR and    west band and channels,
                          VGND 54.4 um apart                   stopping at the SRAMs
met5  horizontal 3.2 um   each net every 108.8 um, VPWR and    whole core, out to the die
                          VGND 54.4 um apart                   edge
===== ========== ======== ==================================== ===========================

The widths and spacings are those of flow/settings/floorplan.tcl, and the
strap positions were read from the DEF of the floorplan. The met5 straps
cross the SRAMs and join their met4 supply pins at every crossing.

The chip's supply ring joins the block at the west and east ends of its 27
full-width met5 straps per net. The abstract gives each net 31 met5 straps
as its supply pin, the 27 and four shorter ones. The feed points for the
static drop analysis lie 1.6 um inside each die edge, at x = 1.600 um in
the west and x = 1,791.020 um in the east.

===== ============ ====================== ======== ===================
Net   Feed points  y (um)                 Pitch    x (um)
===== ============ ====================== ======== ===================
VPWR  54           119.680 to 2,948.480   108.8 um 1.600 and 1,791.020
VGND  54           65.280 to 2,894.080    108.8 um 1.600 and 1,791.020
===== ============ ====================== ======== ===================

The points are written by the floorplan to build/layout/feed_points.toml,
and make check-layout compares them with ``sources`` in the ``[power]``
table of signoff/sector_logic.toml.

The static drop limit is 3% of the supply on each rail, 54 mV at tt,
measured from the feed points. It is the block's share only. What the chip
grid drops up to the feed points is not part of it and must be budgeted by
the chip.

============================= ======================================= ==========================
Figure                        Value                                   Source
============================= ======================================= ==========================
Static drop, VPWR             0.21% (3.79 mV), limit 3%               sign-off
Static drop, VGND             0.18% (3.23 mV), limit 3%               sign-off
Power at tt, workload         102.70 mW, 57.27 mW of it in the SRAMs  sign-off
Clock network power           16.30 mW at tt, goal 14.5 mW            sign-off
SRAM power                    at least 4 mW each                      ``[power] macro_mw`` of the
                                                                      sign-off limits
Idle power                    3.27% of the load power at tt           check-idle
============================= ======================================= ==========================

The workload runs two crossings per five core_clk cycles at 9.98 ns (bench
run ``test=workload,seed=1``). At 1.80 V its 102.70 mW is about 57.1 mA.
The peak current and the drop under switching were not analysed.

Resets
------

Each domain has its own active-low reset, and each must be held low for at
least eight ring_clk cycles (320 ns). The derivation of that length is in
Sector logic specification, Minimum length.

============== ============================== ============================= ====================================
Reset          Assertion                      Release                       Clock while low
============== ============================== ============================= ====================================
``core_rst_n`` two-stage synchronizer on      two-stage synchronizer on     core_clk must run, or the core never
               core_clk, at a core_clk edge   core_clk                      enters reset, and ring_clk, which takes
                                                                            the ready bit to the ring node
``ring_rst_n`` two-stage synchronizer on      two-stage synchronizer on     ring_clk must run, or the node never
               ring_clk, at a ring_clk edge   ring_clk                      enters reset
============== ============================== ============================= ====================================

A core reset clears the pipeline, the counters, the channel masks (to 0) and
the thresholds (to 1 and 8), and keeps the memory contents. The ring keeps
forwarding frames and refuses requests until the core is out of reset. A
ring reset clears the ring node's frame state, request, outcome and output
registers, and the core runs on with its configuration. Each domain enters
reset at the second or third edge of its clock after the fall, and leaves it
at the second or third edge after the rise (Sector logic specification,
Core reset and Ring reset). A reset pulse shorter than 320 ns is outside the
specification: it can be missed altogether, or release a domain before the
handshakes are cleared.

The two resets need no order. The testbench releases the ring reset first at
start-up, and also pulses both together and overlapping, also during ring
accesses. With both asserted during an access, the access is performed
whole or not at all, a fetch after both returns none, and the control,
status and mask registers read their reset values, so the host writes them
again and resends or confirms the access (Sector logic specification, Both
resets). A start-up takes these steps:

#. Both resets are held low for at least 320 ns with both clocks running.
   ``ring_out_frame`` and ``ring_out_data`` are unknown at power-up until
   the second ring_clk edge with ``ring_rst_n`` low, and every node is in
   ring reset by then, so no node takes them as a frame.
#. The host may send frames once ``ring_rst_n`` has risen at every node. A
   node drops a frame that reaches it before it has sampled
   ``ring_in_frame`` low after its release, so such a frame never comes
   back and no node executes it. The host resends a frame that does not
   come back. No frame is dropped where ``ring_in_frame`` is low at each
   node for the first four ring_clk edges after that node's ``ring_rst_n``
   rises, the fourth allowing for a rise inside the setup window of an edge.
#. Requests are refused until the core's ready bit has passed the ring
   node's synchronizer. The host resends a refused request.
#. The channel masks, the control register, the window maps and the
   confirmation map are written. The candidate output is undefined until
   the maps are loaded.

After a core reset alone, the control register and the masks are written
again, and the maps are kept. At the slow corner the clearing of the memory
controls misses the next core_clk edge (Sector logic specification, Core
reset), so a map write that a core reset cuts can land at a wrong address.
The host avoids it by asserting ``core_rst_n`` only when no write to a
window or confirmation map is in progress, or by reading back the maps
after such a reset. A ring reset may be asserted at any time,
also while frames pass the node. The node enters reset at a ring_clk edge,
and its outputs change only just after an edge, so a frame that passes it
leaves whole or cut at a byte boundary, and a cut frame reaches the next
node short and is not executed. The node then drops the rest of a frame
that is under way when it leaves reset, and a dropped frame is lost whole.
A frame returns to the host one ring_clk cycle per node after it was sent,
so the host takes a frame that has not returned within that many cycles and
nine more as lost, and resends it. A ring reset clears the outcome, so a
fetch after it returns none, and a write or read that was accepted before
the reset may or may not have been performed. The host sends every access
whose fetch returns none again, or confirms a write with a read.

In both test modes each reset comes straight from its port, past its
synchronizer, and the tester holds it inactive.

Register ring chain
-------------------

The blocks are chained ``ring_out_*`` to ``ring_in_*``, and the last block's
outputs return to the host. Node *k* is the *k*-th block after the host,
counted from 0, and a frame for it carries hop count *k*. A node passes each
byte one ring_clk cycle later, and the addressed node forwards hop count
255. A chain holds at most 255 nodes.

For a chain of 96 blocks:

================================================ =================================
Item                                             Figure
================================================ =================================
hop count of node *k*                            *k*, 0 to 95
hop count of a frame executed by node *k*,       160 + *k*
on its return to the host
hop count *h* of 96 or more, on its return       *h* - 96 (0 to 159), executed by
                                                 no node
latency through the chain                        96 ring_clk cycles (3.84 us)
shortest frame slot                              9 ring_clk cycles (360 ns), eight
                                                 bytes and one low cycle
================================================ =================================

A returned hop count of 160 or more therefore marks a frame that its node
executed. The latency counts only the register in each node. Any register or buffer
that the chip adds between blocks adds to it. The status of a write or read
frame returns with the frame, 96 cycles after it was sent, so the host can keep
several frames for different nodes under way and resends those that came
back refused. Each node has one handshake, so one access per node can be in
progress at a time, and the outcome of each is read with a fetch to that
node (Sector logic interface, Sequences).

Each link is a chip-level path between two blocks, so the skew of
``ring_clk`` between neighbours counts against it, as under Port budgets.

Scan and test
-------------

=========== ============== ============ =========== =========================
Mode        ``test_mode``  ``scan_en``  core_clk    Ring domain
=========== ============== ============ =========== =========================
func        0              0            9.98 ns     ring_clk, 40 ns
shift       1              1            40 ns       core_clk, through the mux
capture     1              free         40 ns       core_clk, through the mux
=========== ============== ============ =========== =========================

``test_mode`` is static. It drives the ring clock mux and the reset bypass
directly and must not change during a test. ``scan_en`` has its own buffer
tree to every scan register and to the test enable of every clock gate. In
functional use both are held low.

There are 16 chains, chain *i* from ``scan_in[i]`` to ``scan_out[i]``. They
hold 640 or 641 flops each, 10,245 in all, and the shift simulation through
every chain (make check-scan) gave 0 mismatches over 673 shift cycles. The
chains are stitched by location in the layout, so only the routed netlist
drives ``scan_out``, and the RTL ties it low. The chain order is that of the
routed netlist (``build/layout/final.v``). Equivalence with the RTL is
checked with ``scan_en`` at 0 and without the scan outputs. make equivalence
proved the routed netlist equal to the RTL register by register and found
no difference, but it does not look for glitches on clocks and resets. No
capture simulation is run, and test patterns are not given.

While the chains shift, every clock gate is open and the memories are
clocked with chip selects that come from shifting registers, so their
contents are not kept through a scan test. The window and confirmation maps
must be loaded again over the ring after a test.

Hand-off views
--------------

``make handoff`` writes the views of the block into ``build/handoff`` from
the final routed database and its extraction, and ``make check-handoff``
checks them against the netlist and the DEF.

=================================== =========================================================
View                                Content
=================================== =========================================================
``sector_logic.gds``                the layout, pins on datatype 16 and 20
``sector_logic.lef``                abstract: 1,194 signal pins on their edges and layers,
                                    VPWR and VGND as the met5 straps, met1 to met4 obstructed
``sector_logic_<corner>.lib``       timing models at ss_100C_1v60, tt_025C_1v80 and
                                    ff_n40C_1v95, each written with that corner alone
``sector_logic.v``                  netlist without supply pins, fill, decap or taps
``sector_logic_pwr.v``              netlist with VPWR and VGND, every cell
``sector_logic_<max|nom|min>.spef`` extraction at the three RC extremes
``sector_logic_<mode>.sdc``         func, shift and capture constraints after the tree
``sector_logic_constraints.txt``    the constraints file that each model and SDC view was
                                    written from, with its SHA-256
=================================== =========================================================

Every view is written from the constraints that the sign-off configuration
reads for its mode: constraints/func.sdc for the timing models and the func
view, and constraints/shift.sdc and constraints/capture.sdc for the test
modes, each with the files that it sources. The timing models are written
from the functional constraints without their driving cells and loads, and
without the on-chip variation derates, so the chip must apply its own derate
to the block. Their SRAM arcs come from the typical SRAM view at every
corner.

The timing models do not carry ``set_max_delay``, and a Liberty model can't
hold the 10 ns bound on ``ring_rst_n``. The models give ``ring_rst_n`` a
setup arc to ``ring_clk`` alone, the pin's path to the first synchronizer
stage, and no hold arc. That path is at most 1.098 ns at ss, 0.617 ns at
tt and 0.446 ns at ff, within the bound of 10 ns. The bound itself, and
with it the setup window of the last 10 ns before an edge (Resets), travels
in the func view ``sector_logic_func.sdc``, which the chip must read with
the models. ``make check-handoff`` checks that each view was
written from the constraints that sign-off reads, that the func view bounds
``ring_rst_n`` as those do, and that the models time it by the setup arc
alone and within the bound. It fails on views written from a copy of the
constraints that bounds ``ring_rst_n`` at a whole ring period (make
check-handoff-constraints-bad).

Metal revision
--------------

The minor revision in bits 7:0 of ``id`` can be changed by a metal-only
change of the release layout (Sector logic interface, Identifier). Bit *i*
comes from the tie cell ``u_revision.g_bit[i].u_tie``, a
sky130_fd_sc_hd__conb_1 whose HI and LO pins each drive a net of their own.
In the layout as built the net of every bit, which runs to the read logic,
is on the pin that ``REVISION_MINOR`` gives, and the other pin drives no
load. make check-layout compares this with the sources. A bit is set by
moving its net from the LO pin to the HI pin of the same cell, and cleared
by the move back. The block code and the major revision are constants of
the read logic and stay, and the major revision changes only with a new
layout from the sources.

Both pins of conb_1 are li1 shapes inside the cell, reached through an mcon
via to met1. They lie side by side, 0.17 um apart (HI from x = 0.085 to
0.605 um and LO from 0.775 to 1.295 um of the cell), and the via's li1 pad
is the size of its cut and must lie inside the pin. The change is made on
the signed-off routed database, ``build/layout/final.odb``, which already
holds the fill and decap cells:

#. The tie cell's HI and LO pins exchange nets, so the bit's net moves to
   the other pin and keeps its wire to the read logic. No cell is added,
   removed, moved or resized.
#. Only the touched nets are routed again, incrementally, each from its new
   pin to its own wire. A full routing pass also moves neighbouring wires
   and clock trunks, so every other net is held in place while they are
   routed, and their new wiring is spliced into the release layout.
#. The layout is extracted and signed off again, with a frozen comparison
   against the release layout that allows no cell change and no rerouted
   net beyond the touched ones.

The masks that change are mcon and the metal and via layers that the new
and the removed wire use, from met1 up. li1, licon, poly, diffusion,
implants and wells do not change. Where the router lays only the end of the
wire between the two pins, the change lies on mcon and met1 alone. An XOR
of li1 and every layer below it between the GDS files before and after the
change must be empty.

After the change ``id`` reads the new minor revision with the same block
code and major revision, for example 0x534C0201 with bit 0 on HI.
``REVISION_MINOR`` in ``sl_pkg``, the id value of the testbench model
(``ID_VALUE`` in ``sl_model_pkg``) and the id that the reference comparison
expects are set to the new value in the same change, so that the layout
check, the equivalence check, the testbench and the reference comparison
judge the changed layout.

Estimates
---------

The SRAM has a typical timing view only (TT, 1.8 V, 25 °C), which is read at
every corner with 10% derate either way. Every figure that rests on it is an
estimate:

- setup and hold slack of every path into or out of an SRAM, and its pulse
  width and minimum period checks
- the memory read budget of about 3.7 ns (Sector logic specification,
  Budgets) and the 27.56 fF limit on the memory data outputs
- the load of the 24 memory clock pins in the core skew and insertion delay
- the SRAM power, which is only what its Liberty and the 4 mW setting
  state, and so the total power and the static drop
