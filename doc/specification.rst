Sector logic specification
==========================

The sector logic block takes the hit map of one thin-gap chamber sector for
each bunch crossing and returns the two best muon candidates of that
crossing. It is one flat level, ``sector_logic``, built on sky130_fd_sc_hd
with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros, and the same RTL is
synthesized on IHP SG13G2 as a reference. Only the wrappers around memories,
clock cells, synchronizers and the revision tie cells differ between the two
kits.

Ports, registers and the register ring are given in Sector logic interface.

Function
--------

Crossings
~~~~~~~~~

A crossing is presented in one core_clk cycle with ``hit_strobe`` high. It
carries seven hit layers, ``inner_map`` (24 bits) and ``inner_tile`` (8 bits).

=================== ======== =======================================
Layer               Channels Role
=================== ======== =======================================
``hit_wire_l0``     192      wire triplet layer 0
``hit_wire_l1``     192      wire triplet layer 1
``hit_wire_l2``     192      wire triplet layer 2
``hit_wire_pivot``  192      wire pivot layer
``hit_strip_l0``    96       strip triplet layer 0
``hit_strip_l1``    96       strip triplet layer 1
``hit_strip_pivot`` 96       strip pivot layer
=================== ======== =======================================

Bit *n* of a layer is channel *n*. A channel number outside 0 to 191 (wire)
or 0 to 95 (strip) reads as empty.

A strobe is accepted when no strobe was accepted in the cycle before.
Otherwise it is dropped, its hit map is never loaded, and the overrun
counter counts it. Accepted crossings are therefore at least two cycles
apart. The crossing number is the count of accepted crossings since the end
of the core reset, modulo 4, starting at 0. The first crossing accepted after
a core reset is number 0.

Channel masks
~~~~~~~~~~~~~

Each of the 1,056 input channels has a mask bit. A channel whose mask bit is
1 reads as empty. The mask bits are numbered over the layers in the order of
the table above: wire l0 channels are bits 0 to 191, wire l1 192 to 383,
wire l2 384 to 575, wire pivot 576 to 767, strip l0 768 to 863, strip l1 864
to 959 and strip pivot 960 to 1055. Mask word *w* holds bits 32w to 32w+31,
bit 0 of the word being bit 32w. Masks reset to 0.

Nearest hit
~~~~~~~~~~~

For each pivot channel *p* and each triplet layer of its kind, the nearest
hit is the hit at channel p+d with the smallest \|d\|, for d from -7 to +7
(wire) or -3 to +3 (strip). Where hits at p-d and p+d are equally near, the
lower channel (p-d) wins. The layer's offset is that d, and the layer is
found when such a hit exists. Masked channels are empty before the search.

Coincidence
~~~~~~~~~~~

A wire coincidence exists at pivot channel *p* when the wire pivot layer has
a hit at *p* and at least two of the three wire triplet layers are found
(2-of-3). Its dR is the offset of the first found layer in the order l0, l1,
l2.

A strip coincidence exists at pivot channel *q* when the strip pivot layer
has a hit at *q* and at least one of the two strip triplet layers is found
(1-of-2). Its dphi is the offset of l0 if found, else that of l1.

dR lies in -7 to +7 and dphi in -3 to +3.

R rows and phi columns
~~~~~~~~~~~~~~~~~~~~~~

The RoI map is 37 R rows by 4 phi columns. R row *r* covers wire pivot
channels as below, and phi column *c* covers strip pivot channels 24c to
24c+23.

========= ======== ==========================
R rows    Channels First channel of row r
========= ======== ==========================
0 to 29   5 each   5r
30 to 36  6 each   150 + 6(r - 30)
========= ======== ==========================

The best wire coincidence of a row is the one with the smallest \|dR\|, the
lowest channel winning a tie. The best strip coincidence of a column is the
one with the smallest \|dphi\|, the lowest channel winning a tie.

RoIs and regions
~~~~~~~~~~~~~~~~

RoI (r, c) has the RoI number 4r + c, from 0 to 147. It qualifies when row
*r* has a wire coincidence and column *c* has a strip coincidence, and it
then takes the row's best dR and the column's best dphi.

A region is one half of the rows in one column. Rows 0 to 18 form half 0 and
rows 19 to 36 half 1. Region *k* = 4h + c holds the RoIs of half *h* in
column *c*, so regions 0 to 3 hold 19 RoIs and regions 4 to 7 hold 18. The
slot of RoI (r, c) in its region is r - 19h.

Each region keeps its two best qualified RoIs: the smallest \|dR\| first,
and the lower RoI number on a tie. All RoIs of a region share one dphi. The
first is candidate A and the second candidate B.

Window lookup
~~~~~~~~~~~~~

Region *k* has its own window map, a 512 x 32 memory. The address of a
candidate is slot x 16 + (dR + 7). The word holds eight 4-bit pT classes,
column *j* in bits 4j+3 to 4j, and the candidate's pT class is that of
column dphi + 4. Column 0 is never selected. pT class 0 means no window
match.

A candidate is dropped when its pT class is 0 or below the output threshold.
Of the two candidates of a region that remain, the region best is the one
with the higher pT class, candidate A winning a tie. A region with neither
has no candidate.

The pT band of the region best is 1 when its pT class is at or above the band
threshold, else 0.

Confirmation
~~~~~~~~~~~~

The confirmation map is one 512 x 32 memory held in four identical copies.
The address of a region best is region x 64 + slot x 2 + band. The word holds
the inner window in bits 23 to 0 and the tile mask in bits 31 to 24. The
candidate is inner confirmed when the inner window and the crossing's
``inner_map`` share a set bit, and tile confirmed when the tile mask and the
crossing's ``inner_tile`` share a set bit.

Duplicates and sorting
~~~~~~~~~~~~~~~~~~~~~~

The region bests are ranked by confirmation level, then pT class, then RoI
number. The confirmation level is the 2-bit number formed by inner confirmed
(high bit) and tile confirmed (low bit). A higher level ranks first, then a
higher pT class, then a lower RoI number. No two region bests tie.

Two RoIs (r1, c1) and (r2, c2) are adjacent when \|r1 - r2\| <= 1 and
\|c1 - c2\| <= 1, diagonals included. A candidate is removed when an
adjacent candidate that ranks above it survives. Taken in rank order, a
candidate survives unless a surviving candidate adjacent to it ranks above
it. The first output is the best region best. The second output is the best
region best not adjacent to the first.

Example: R row 10 holds confirmed region bests in columns 0, 1 and 2 with pT
classes 9, 7 and 5. Column 0 is first. Column 1 is adjacent to it and is
removed. Column 2 is not adjacent to column 0, so it survives and is the
second output, although column 1 is adjacent to it.

Candidate word
~~~~~~~~~~~~~~

===== ======================================
Bits  Field
===== ======================================
23    valid
22:15 RoI number, 0 to 147
14:11 pT class, 1 to 15
10    inner confirmed
9     tile confirmed
8:5   dR, two's complement
4:2   dphi, two's complement
1:0   crossing number modulo 4
===== ======================================

Each accepted crossing gives one cycle with ``cand_strobe`` high, 15 cycles
after its strobe. ``cand_first`` holds the first output and ``cand_second``
the second. A missing output is all zero, and both words are zero in every
cycle in which ``cand_strobe`` is low.

Thresholds
~~~~~~~~~~

The output threshold and the band threshold are 4-bit fields of the control
register. They reset to 1 and 8. The overrun counter (16 bits, saturating)
and the crossing counter (16 bits, wrapping) are in the status register, and
a write to it clears both.

Identifier
~~~~~~~~~~

The read-only id register reads 0x534C0200. Bits 31:16 hold the block code
0x534C, bits 15:8 the major revision 0x02 and bits 7:0 the minor revision
0x00. The block code and the major revision are constants of the read
multiplexer. Each minor revision bit comes from a tie cell of its own in
``sl_revision`` (instance ``u_revision``) and enters the read multiplexer as
a signal, so the value is not folded into its gates. On sky130 bit *i* is
wired to the HI or the LO pin of the sky130_fd_sc_hd__conb_1 cell
``u_revision.g_bit[i].u_tie``, as ``REVISION_MINOR`` in ``sl_pkg`` gives.

Tie repair in the layout would replace these cells with new ones beside
their loads, so they are set dont_touch before it, and each cell keeps both
pins with the bit on one of them. A metal-only change can then give the
minor revision a new value by moving a bit's wire to the other pin of the
same cell (Sector logic integration, Metal revision). The block code and the
major revision change only with a new layout.

Pipeline
--------

A crossing is presented in cycle 0. Edge *n* is the *n*-th rising core_clk
edge after that cycle. Every stage accepts a new crossing in every cycle, and
accepted crossings come at least two cycles apart.

==== ================================================================ ====================
Edge Work                                                             Unit
==== ================================================================ ====================
1    input registers, strobe spacing, crossing number                 ``sl_hit_capture``
2    channel masks, nearest hit per layer                             ``sl_coincidence``
3    2-of-3 and 1-of-2 agreement, dR and dphi per pivot               ``sl_coincidence``
4    best wire coincidence per R row, best strip per phi column       ``sl_roi_former``
5    RoI qualification, first half of the region ranking              ``sl_roi_former``
6    two candidates per region, window addresses registered           ``sl_roi_former``
7    window maps latch the addresses (port 0 A, port 1 B)             ``sl_window_lookup``
8    window words captured at the memory pins                         ``sl_window_lookup``
9    column select, thresholds, region best, confirmation address     ``sl_window_lookup``
10   confirmation maps latch (port 0 even region, port 1 odd)         ``sl_confirm``
11   confirmation words captured                                      ``sl_confirm``
12   inner window and tile mask matched                               ``sl_confirm``
13   pairwise rank and adjacency of the region bests                  ``sl_sorter``
14   first and second outputs selected                                ``sl_sorter``
15   output registers drive the ``cand_`` ports                       ``sl_sorter``
==== ================================================================ ====================

The latency is 15 cycles, against 16 allowed. With ``PIVOT_PASSES`` = 2 the
pivots are evaluated in two halves at edges 2 and 3 from the held input
register, every later edge moves by one, and the latency is 16 against 17
allowed. The channel masks are then applied as the input registers load at
edge 1 rather than at edge 2, because the second half reads the input
registers one edge after the first, and a mask write between the two edges
would otherwise give the two halves of one crossing different masks. No
memory read has a second stage.

Confirmation copy *k* serves regions 2k (port 0) and 2k+1 (port 1). The
memories return read data after the falling edge of their clock, so each
read word is captured in registers placed at the data pins, and all
selection follows in the next stage.

Register ring access
--------------------

Ring accesses reach the core through a four-phase handshake. The ring node
loads its command, address and data registers and raises the request, which
is synchronized into core_clk. The core takes the request when it is high,
was seen low since the core reset, no earlier access is active and no
acknowledge is pending. It copies command, address and data into its own
registers, performs the access, loads the read data and the error flag into
a core register, and raises the acknowledge. The ring node takes the result
when the synchronized acknowledge is high and drops the request. The core
drops the acknowledge when the synchronized request is low.

Where the request falls before the core has finished an access (a ring
reset), the core finishes the access and raises no acknowledge for it. A core
ready bit, high while the core domain is out of reset, is synchronized into
ring_clk, and the ring node refuses requests while it is low.

A memory access from the ring uses port 0 of the addressed memory at an edge
at which that memory has no pipeline read on either port. A confirmation
write goes to all four copies at the same edge. A pipeline read of a memory
is known one cycle ahead from the valid bit entering the stage that registers
its address, and the ring access waits for the next free edge. With crossings
two cycles apart, a free edge comes within two cycles.

Clocks, resets and modes
------------------------

=========== ============================= =======================================
Clock       Period                        Notes
=========== ============================= =======================================
core_clk    9.98 ns (func), 40 ns (test)  2.5 times the 40.08 MHz crossing clock
ring_clk    40 ns                         asynchronous to core_clk
=========== ============================= =======================================

ring_clk may stop while no frame passes the node and no access is in
progress.

=========== ============ ============== ==========
Mode        ``scan_en``  ``test_mode``  core_clk
=========== ============ ============== ==========
func        0            0              9.98 ns
shift       1            1              40 ns
capture     free         1              40 ns
=========== ============ ============== ==========

In both test modes the clock mux behind ``sl_clock_mux`` puts the ring
domain on core_clk, so every scan chain shifts on one clock.

Core reset
~~~~~~~~~~

``core_rst_n`` is active low. Its assertion and its release both pass through
the two-stage synchronizer ``u_core_reset_sync`` on core_clk, so the core
domain enters and leaves reset at a core_clk edge. An asynchronous assertion
would clear the memory control registers and the memory clock gate enables
at an arbitrary time during a ring write, and a memory could then see a short clock pulse or a
control change inside its setup window. With the assertion synchronized, an
access that a memory latched at an edge completes, and the clearing of its
controls after that edge starts from a core_clk edge. It runs from the
second stage through the clear pins and clear arcs of the control registers
(``roi_valid``, ``best_valid``, and the map, copy and write selects of the
ring access) to 156 memory inputs and clock gate enables, and the project's
core reset memory check (make check-core-reset-memory) times these paths
for setup at the next edge and hold at the same edge. Hold is met at every
corner and setup at tt and ff. At ss the clearing reaches 131 of the 156
after the next edge, by up to 6.135 ns (run release_2_2), because the reset
net takes about 7 ns from the synchronizer to the clear pins. At that corner a memory can
therefore take old and cleared controls together at the next edge, and a
ring write to a map that the reset cuts can write its data to a wrong
address. core_clk must run while ``core_rst_n`` is low.

The path from the ``core_rst_n`` pin to the first stage is bounded to one
core_clk cycle, so a fall or a rise counts at the first core_clk edge after
it or at the second. If the first stage takes the low level at edge c, the
core enters reset just after edge c+1. If it takes the high level at edge c,
the core leaves reset just after edge c+1. The first ``hit_strobe`` that is
accepted is then one sampled at edge c+2, and a strobe sampled at an earlier
edge is ignored and not counted. The core ready bit rises at edge c+2.

A core reset clears the valid and control registers of the pipeline, the
configuration registers, the counters and the core side of the handshake.
Memory contents are kept. The ring keeps forwarding frames, and the ring
node refuses every request while the core is in reset. An access that a core
reset cuts is reported as aborted at the next fetch.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is active low. Its assertion and its release both pass
through the two-stage synchronizer ``u_ring_reset_sync`` on ring_clk, which
has the form of the core reset synchronizer, so the ring domain enters and
leaves reset just after a ring_clk edge, and every ring output changes only
just after a ring_clk edge, in reset and out of it. ring_clk must run while
``ring_rst_n`` is low, or the node never enters reset. The reset clears the
ring node's frame state, request, outcome and output registers. The command,
address and data registers of the handshake and the read data register are
not reset. The core keeps running with its configuration.

The path from the ``ring_rst_n`` pin to the first stage is bounded to 10 ns,
a quarter of the ring period, in constraints/func.sdc. The setup window of
an edge below is the last 10 ns before it, which holds that path and the
first stage's setup time. A fall or a rise outside the window
counts at the first edge after it, and one inside it at that edge or the
next.

If ``ring_rst_n`` falls in time for ring_clk edge j, the first stage of the
synchronizer takes the low level at edge j and the second at edge j+1. Just
after edge j+1 the second stage clears the ring registers through their
reset pins, so the node enters reset at edge j+1, the second edge after the
fall. A fall inside the setup window of an edge can give either that edge or
the next as j, so the entry comes at the second or the third edge after the
fall. Up to edge j the node works as usual. What the cleared registers take
at edge j+1 is cleared within that cycle: ``ring_out_frame`` and
``ring_out_data`` can change just after edge j+1, are low before edge j+2,
and stay low for the rest of the reset.

The recovery check at the reset pins of the ring registers times the path
from the second stage to those pins. The sign-off timing leaves the
clear-to-output arcs of the registers out of its path search, so the
project's ring reset output check (make check-ring-reset-output) times the
whole path from the second stage through the reset pins and those arcs to
``ring_out_frame`` and ``ring_out_data``, against the port budget of the ring
outputs (16 ns outside the block, with the derates and uncertainty of
sign-off). On the final layout the whole path meets that budget at every
corner:

=============================================== ==================================================================
Figure                                          Value
=============================================== ==================================================================
Recovery slack, worst ring register             36.805 ns at ss (``u_ring_node.byte_count[0]``)
Recovery slack, worst ring output register      36.879 ns at ss (``ring_out_frame``)
Last ring output after the ring_clk edge, ss    7.803 ns (``ring_out_frame``)
Output path setup slack at ss, tt and ff        17.563, 20.631 and 21.786 ns
Output path hold slack at ss, tt and ff         3.629, 1.755 and 1.066 ns
=============================================== ==================================================================

The next node therefore takes this node's outputs as usual up to edge j+1
and low from edge j+2 on:

- A frame whose last byte this node samples at edge j or earlier leaves
  whole, as the node forwards it (hop count decremented, and at the
  addressed node the status field written).
- A frame under way at edge j+1 leaves cut after the byte that this node
  sampled at edge j, at a byte boundary, and no node executes it.
- A write or read addressed to this node raises its request at the edge
  after its last byte, at which the node samples ``ring_in_frame`` low. If
  that edge is j or earlier, the request is high for at least one ring_clk
  cycle before the reset clears it, and the core performs the access. The
  reset clears the outcome whether or not the acknowledge came back first
  (Sector logic interface, Outcome and read data). If that
  edge is j+1, the request is cleared within the cycle in which it rose, and
  the core may or may not perform the access. A frame whose last byte comes
  later is not executed. A fetch after the reset returns none in every case,
  so the host sends the access again or confirms it with a read.

At power-up the ring registers are unknown until the reset reaches them, so
``ring_out_frame`` and ``ring_out_data`` are defined only from just after
the second ring_clk edge at which ``ring_rst_n`` is low. The next node must
therefore be held in its own ring reset, or ignore this node, for that long.

``ring_rst_n`` must be low for at least the minimum length (Minimum length).
A shorter pulse is outside this specification. One that spans no edge
outside its setup window can be missed altogether, and one of a few cycles
can release the node before the handshakes are cleared.

After a ring reset the node forwards no byte until it has seen
``ring_in_frame`` low. Its byte counter leaves reset at its saturated value,
nine, and returns to 0 only at an edge with ``ring_in_frame`` low.
``ring_out_frame`` takes ``ring_in_frame`` while the counter is below nine,
and 0 otherwise. A frame that is under way when the node leaves reset is
therefore dropped at that node. No byte of it leaves with ``ring_out_frame``
high, the node does not execute it, and no later node sees any part of it.
``ring_out_data`` still follows the input, which no node reads while
``ring_out_frame`` is low.

If ``ring_rst_n`` rises in time for ring_clk edge k, the first stage of the
synchronizer takes the high level at edge k and the node leaves reset at edge
k+1. A rise inside the setup window of an edge can give either that edge or
the next as k. Edge k+2 is the first at which the node samples
``ring_in_frame``, and up to edge k+1 it holds ``ring_out_frame`` low. Every
byte sampled from edge k+2 on is dropped until the node has sampled
``ring_in_frame`` low at one of these edges. A frame whose hop byte comes at
edge k+3 or later, after a low cycle, passes as usual. One whose hop byte
comes at edge k+2 is dropped even after a low cycle, because that cycle was
sampled in reset.

The same counter bounds every frame. Bytes 0 to 8 of a frame are forwarded,
and from byte 9 on ``ring_out_frame`` is low, so a frame that runs past nine
bytes leaves cut to nine. No node executes a frame of other than eight
bytes, so this changes no outcome. A frame of at most nine bytes that meets
no reset passes every node one ring_clk cycle later, with only the hop count
and the fields of the addressed node changed.

Both resets
~~~~~~~~~~~

The two resets can be asserted together, each for at least its minimum
length, and in any order and offset. Each domain enters and leaves its own
reset as above. Between the domains only the request, the acknowledge and the
core ready bit pass, each through a two-stage synchronizer, and the
crossing into ring_clk is bounded to one core_clk period. Core ready
therefore counts at the first ring_clk edge after it rises, or at the next
where it rises within 9.98 ns of that edge.

The ring reset clears the request at its entry, and the core reset clears
the core side of the handshake and the configuration registers. With both
low, a ring access that the core had taken is cut as by the core reset alone.
A memory write is performed whole or not at all, and a confirmation write in
all four copies or in none. The core takes no request after its reset until
it has seen the request low, so an access cut by both resets is never
performed after them. When both resets have ended:

- A fetch returns none, since the ring reset cleared the outcome.
- The control, status and mask registers hold their reset values, whether
  or not a write to one of them was performed before the core reset.
- A memory word holds the value before the write or the value written.
- The read data register holds the word of the read before, or the word of
  the cut read where the node took its acknowledge before the ring reset
  entry. The core drops the acknowledge at its reset, but the node can still
  see the synchronized acknowledge high for up to two ring_clk edges, and
  the read data register of the core already holds the word read.

With k the ring_clk edge at which the ring reset synchronizer takes the high
level, the node answers a fetch whose hop byte it samples at edge k+3 after
a low cycle sampled at k+2 (Ring reset). The ready synchronizer of the node
is held in the ring reset until edge k+1. With e the first ring_clk edge
from k+2 on at which its first stage takes core ready high, the node takes a
write or read request whose command byte it samples at edge e+2 or later.
The first strobe accepted on the core side is sampled at edge c+2 (Core
reset). Because each synchronizer takes a change inside its window at one of
two edges, edges c, k and e are known only to within one edge where a rise
lies inside the window of the edge before.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least eight ring_clk cycles (320 ns).

For the core reset the binding chain is: up to four core_clk cycles (40 ns)
for the synchronized assertion (the path from the pin is bounded to one
cycle, and the two stages take up to three more), then the ready bit must be
seen low by the two-stage synchronizer in the ring domain, which needs the
low level to span one ring_clk edge with its setup and one more cycle for
the second stage (80 ns), and a full ring cycle for the ring node to drop
its request and record the abort (40 ns). That is 160 ns, and 320 ns leaves
twice that. The chain needs ring_clk as well as core_clk, so both clocks
must run while ``core_rst_n`` is low.

For the ring reset, the domain enters reset at the second or third ring_clk
edge after the fall and leaves it at the second or third edge after the rise
(Ring reset). With the same phase at both ends the two delays
are equal, and a fall or a rise inside a setup window moves one end by an
edge, so a low time of eight cycles holds the ring domain in reset for at
least seven full ring_clk cycles (280 ns) and lets the first stage sample
the low level at least seven times. Within those seven cycles the reset must
clear two handshakes:

- The request, which the reset clears at its entry. The core sees it low
  within four core_clk cycles (40 ns, as for the core reset above) and then
  drops an acknowledge that it had raised. An access that the core took
  before ends within ten cycles of its start (a memory read takes seven
  edges from the accept to the end, and waits at most two more for a free
  edge, Register ring access), and raises no acknowledge once the request
  is low. The core side is idle within about 100 ns of the entry.
- The next node, which must see ``ring_out_frame`` low for at least one
  ring cycle (40 ns) to end a frame cut by the reset.

280 ns covers both with margin. After the release the acknowledge and ready
synchronizers of the ring node, which the reset cleared, refill through both
stages (two ring cycles, 80 ns), and the node refuses requests until the
ready bit has passed, so no request meets an acknowledge left from before
the reset. Each release synchronizer needs two cycles of its own clock.

Test mode
~~~~~~~~~

With ``test_mode`` high, each domain reset comes straight from its port,
which the tester holds inactive, so the synchronizer registers sit on the
scan chains as plain data. ``scan_en`` drives the test enable of every clock
gate.

Floorplan
---------

The block is a rectangle with its long side on the west, where the hit map
arrives. The twelve memories form a stack of two columns and six rows against
the east edge, and a band of standard cells runs the full height of the west
side beside them. Signals route on met1 to met4, and met5 carries only the
power grid. Nothing routes over the macros, whose met1 to met4 are
obstructed.

Outline
~~~~~~~

The core height is set by the memory stack. Six rows of macros 416.54 um
high, five row channels of about 74 um and a 40 um channel above and below
the stack give 6 x 416.54 + 5 x 74 + 2 x 40 = 2,949.24 um. The top edge of a
macro routes cleanly only where it lies 0.8 to 1.5 um above a multiple of
6.9 um, so every top edge is placed 1.1 um above one and the row pitch is
71 x 6.9 = 489.9 um. The row channels are then 73.36 um, the channel below
the stack grows to about 43 um, and the core is 1,085 cell rows high
(2,951.20 um).

A row channel carries the buses of four memory ports into the stack from the
band, about 250 nets. At 60 um its mouth beside the band lacked about 12% of
the horizontal tracks that global routing asked for, and 74 um gives each
mouth two more 6.9 um gcells.

The east block holds two macro columns of 683.1 um, a 60 um channel between
them and a 60 um channel along the east edge, which is 2 x 683.1 + 2 x 60 =
1,486.2 um, or 1,486.7 um after rounding to the site width.

The width W of the west band follows from the first synthesis. Utilization
is the area of all standard cells, every flip-flop counted at its scan size
and tap cells included, over the band area of W x 2,951 um. Taps placed every
14 um in a checkerboard take 0.46 / 28 = 1.6% of the band, so W = A / (2,951
um x (0.55 - 0.016)) for a cell area A. The planned 0.8 to 0.9 mm² of cells
gives W of 520 to 586 um (estimate). With W = 550 um the core is 2,037 by
2,880 um (5.87 mm²) and 1.41 times as tall as it is wide, and a 10 um margin
on every side makes the die about 2,057 by 2,902 um (5.97 mm²), inside the 7
mm² of the die plan. Cells of 0.85 mm² and the macros then fill about 73% of
the core. The floorplan check reports the utilization, the ratio of cell and
macro area to the core area, and the aspect ratio.

The synthesized netlist gives the outline below (floorplan log of the
release run). The core is 1.665 times as tall as it is wide, so the aspect
ratio of about 1.4 is not met at 55% utilization, and the floorplan check
lists it as open.

===================================== ====================================
Item                                  Figure
===================================== ====================================
Cell area A                           449,540 um²
West band width W                     285.66 um
Core                                  1,772.38 x 2,951.20 um
Die                                   1,792.62 x 2,972.96 um (5.33 mm²)
Aspect ratio, core height over width  1.665
===================================== ====================================

The netlist of release 1.0 (A = 449,655 um²) gave the same band width and
outline, and three floorplans with a lower stack were tried on it
(Floorplan attempts for the aspect ratio, Results). The best that routed,
with narrower channels sized by their measured load and the column select
of the read-only window words placed beside their pins, reached 1.606 and
was not taken, for its longer clock tree and its narrower west pin pitch. A
ratio of 1.4 at that band area would leave 46 um for the five row channels
and both margins together, where one channel mouth alone must pass 165 to
220 nets.

The planned size follows from the first synthesis as well. The full
function, with every pivot channel evaluated in each cycle, maps to about
40,000 cells (39,558 with 10,245 registers in release 2.0), and the planned size is
corrected to that from the 80,000 placed instances first estimated. The
sign-off limits plan twice the corrected size, 80,000 cells, and their size
check allows up to 120,000. The die area goal of at most 5.6 mm² was set
from the 5.33 mm² outline of the release 1.0 netlist at 55% starting
utilization, with 5% left for closure.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Region
     - Extent
     - Contents
   * - West band
     - W wide, full height
     - ring node and configuration registers at the north end, input
       registers beside their pins, channel masks, coincidence array in
       channel order (wire section north, strip section south), RoI former
       rows beside their wire channels, ``inner_map`` and ``inner_tile``
       registers and their delay line at the south end
   * - Row channels
     - 73.36 um between rows, 42.3 um above and 42.9 um below the stack
     - capture registers at the memory data pins, address drivers, column
       select, confirmation match, and in the middle channel (rows 2 and 3)
       the sorter with its output registers at the east end
   * - Column channel
     - 60 um between the columns
     - port 1 address drivers of the west column, port 0 address and control
       drivers of the east column
   * - East channel
     - 60 um along the east edge
     - port 1 address drivers of the east column

The channels hold only this memory-side logic. General logic is kept out of
them by soft blockages, to leave the routing at the channel mouths to the
memory buses. Every memory input is driven from a register through at most
one multiplexer and a strong driver placed at the pin.

Memory stack
~~~~~~~~~~~~

Rows are numbered from the north.

===== =========== ==================== ======================
Row   Orientation West column          East column
===== =========== ==================== ======================
0     MX          window map 0         confirmation copy 0
1     MX          window map 1         window map 3
2     MX          window map 2         confirmation copy 1
3     R0          window map 6         confirmation copy 3
4     R0          window map 5         window map 7
5     R0          window map 4         confirmation copy 2
===== =========== ==================== ======================

The window maps sit in the west column, nearest the RoI former, except maps
3 and 7. The maps and confirmation copies of regions 0 to 3 are in the north
half, level with the RoI former rows of half 0, and those of regions 4 to 7
in the south half.

Macros are placed in R0 and MX only, which keeps their met4 pins vertical.
In R0 the data pins of port 0 are on the bottom edge and those of port 1 on
the top edge, with port 0 address and control on the west edge and port 1
address on the east edge. The north rows are mirrored, so both halves turn
the read-only port 1 toward the middle channel, between rows 2 and 3. That
channel carries the least memory wiring and takes the sorter.

Pins
~~~~

===== ================================================================= ======
Edge  Pins                                                              Count
===== ================================================================= ======
West  ``hit_strobe``, ``hit_wire_*``, ``hit_strip_*``                   1,057
North ``ring_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` 54
South ``core_clk``, ``core_rst_n``, ``inner_map``, ``inner_tile``       34
East  ``cand_strobe``, ``cand_first``, ``cand_second``                  49
===== ================================================================= ======

The west pins are on met3, centred on the edge at the pitch derived under
Budgets and ordered by channel from the north. The four wire layers of one
channel sit side by side (l0, l1, l2, pivot), from channel 0 at the north end
to channel 191. Then
comes ``hit_strobe``, and then the three strip layers of each channel in the
same way (l0, l1, pivot), from channel 0 to channel 95 at the south end. A
wire pivot window of 15 channels then spans about 60 neighbouring pins. The
east pins are on met3 at the same pitch, centred on the middle row channel
beside the sorter output registers. The north and south pins are on met2,
spread evenly over the span of the west band.

Clock tree and gating
---------------------

``core_clk`` enters on the south edge. Its tree has a free branch and a gated
branch below the root clock gate ``u_core_gate``. Every clock gate is an
instance of ``sl_clock_gate`` in the RTL, and synthesis infers none. Its test
enable is driven by ``scan_en``, so every gate is open while the chains
shift.
``ring_clk`` enters on the north edge and reaches the ring node through
``sl_clock_mux`` without a gate.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Branch
     - Sinks
     - Gate enable
   * - Free
     - edge-1 valid and strobe spacing, core reset synchronizer, core side of
       the handshake (request synchronizer, acknowledge, request-seen-low
       flag, access-active flag), root gate hold register
     - none
   * - Free, leaf gates
     - hit map, ``inner_map`` and ``inner_tile`` input registers
     - ``hit_strobe`` while the edge-1 valid is low
   * - Gated
     - valid bits from edge 2 on, ``cand_strobe``, counters, configuration
       registers
     - root gate only
   * - Gated, bank gates
     - each datapath register bank
     - the valid bit entering that bank, held for both cycles with two passes
   * - Gated, bank gate
     - output data registers (reset, loaded with zero when no candidate
       enters)
     - the valid bit entering edge 15, or ``cand_strobe``
   * - Gated, memory gates
     - clock pin of each memory
     - a pipeline read or ring access of that memory at the next edge

The enable of the root gate is the edge-1 valid or a hold register on the
free branch. At every edge the hold register is loaded with the valid bits
below the output stage and the handshake busy flag (request seen, acknowledge
high or an access active), so the gate stays open for the edge after each of
them. The edge-1 valid is set at edge 1, so the gate is open for edge 2. The
hold register is set by the core reset, and the gated branch runs while the
core is in reset. ``hit_strobe`` never reaches the root gate, because its input delay counts
from the mean clock arrival at the registers, which lies a whole insertion
delay after the root gate. Only the input leaf gates take it, one level above
their registers.

With the strobe stopped, the pipeline drained and no ring access in progress,
only the free branch of core_clk runs. The standard-cell power in that state
must be at most 15% of that at the sustained load of two crossings per five
cycles.

The core skew must be at most 0.6 ns over every core_clk register clock pin
and both clock pins (``clk0`` and ``clk1``) of every memory, at every
corner. It is the spread of the latest rising arrivals at those pins, timed
on the extracted wires of the corner without the on-chip variation derates,
which are paid in the setup and hold slack instead (``make check-skew``). A
memory clock pin behind its own gate would sit one tree level above the
capture registers beside it, so each memory gate is the same sdlclkp_4 cell
as a bank gate, and the memory clock pins are balanced with the registers.
The free and gated branches are balanced against each other, because the
edge-1 registers on the free branch launch into the gated banks.

The sign-off report gives another figure, ``clock_skew_ns``, which is not
the core skew and has no limit. It is the widest spread of the arrivals at
the register clock pins that one clock reaches, taken for each clock on its
own over every mode and corner, with each arrival midway between its early
and late latency on the sign-off command's own extraction. Memory clock pins
and clock gates are left out. In shift and capture the pins of core_clk
include the 108 registers of the ring domain, which take core_clk through
the clock mux. Release 1.3 read 0.363 ns. Release 2.0 read 0.598 ns, set by
core_clk at ss in shift and capture between ``u_ring_node.outcome[2]``
(earliest, 6.250 ns) and ``u_confirm.dphi_11[10]`` (latest, 6.848 ns), and
0.479 ns without the ring registers. In release 2.1 it is given in the
release table of the README. ``make clock-skew-trace`` recomputes the figure
from any sign-off run and names the two pins, the mode, the corner and the
clock that set it. The core skew differs because it is taken in func mode
on the flow's extraction, with the memory clock pins included.

The layout's tree builder makes the tree on core_clk from the clock cells of
the library alone, sky130_fd_sc_hd__clkbuf_1, 2, 4, 8 and 16 and
sky130_fd_sc_hd__clkinv_1, 2, 4, 8 and 16. Release 2.0 let it take any
buffer or inverter (buf_12, inv_16 and the like). Its skew limit is 0.3 ns
on its own estimate, which leaves half of the core skew to routing and the
other corners, and its sink slew limit is 0.19 ns at ss, where release 2.0
held 0.15 ns. The slew limit is derived from the sign-off limit at tt.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Slew
   * - Sign-off limit at every register clock pin, tt
     - 150 ps
   * - Held to 90% for margin
     - 135 ps
   * - Builder's sink slew limit, ss
     - 0.19 ns
   * - Builder's aim, 4/5 of its limit
     - 152 ps
   * - Routed pin at tt, 0.87 of the builder's estimate at ss
     - 132 ps

The ratio 0.87 comes from release 2.0, whose worst routed register clock pin
read 110 ps at tt where the builder estimated 127 ps at ss. The worst
register clock pin of the 2.1 tree reads 110.5 ps at tt in the sign-off
clocks check of trial b, which holds that tree before the balance (Clock
power of release 2.1, Levers and trials). The memory clock pins
are not register pins and read up to 160 ps at tt in trial b. The project
sets no limit on them, and only the default 0.5 ns of the memory view
applies.

The tree as built has 1,144 cells (347 clkinv_16, 238 clkbuf_16, 218
clkinv_8, 84 clkbuf_8, 70 clkinv_4, 67 clkbuf_1, 65 clkbuf_4, 37 clkbuf_2,
9 clkinv_2 and 9 clkinv_1). A leaf is the buffer or clock
gate that drives register or memory clock pins, and the 603 leaves drive
about 17 pins each. Release 2.0 had 2,032 cells and 1,031 leaves of about
ten pins. At ss on the extracted wires a stage of the builder takes a median
of 0.228 ns (0.071 to 0.570 ns), and each cell sits a median of 55 um from
the cell that drives it, 90% of them within 371 um. These figures come from
the clock stage report (``scripts/clock_stages.tcl``) on the release 2.1
layout.

The clock gates are placed before the tree is built, as in release 2.0: each
bank gate at the centre of its registers, each memory gate on the channel
edge of its memory, and the root gate where the column channel crosses the
middle row channel. The ring clock reaches the ring domain through the clock
mux with no tree of its own.

The builder balances on its own wire estimate, which does not foretell the
routed tree. On the layout of run signoff_final it estimated 0.16 ns of skew,
and the extracted layout spread over 0.74 ns at ss (Clock tree trials for the
core skew, The builder's estimate and the extraction). The tree is therefore
balanced again after routing, on the extracted wires at ss, in two steps,
the gates first and then the leaves. A leaf mean is the mean arrival over
the pins of a leaf, and both steps aim at one target, the latest leaf mean on
the extraction before the balance.

In the first step the latest leaf mean in the tree of each clock gate, the
root gate excepted, is compared with the target. A gate whose latest leaf is
early by at least one cell delay (0.3 ns, an estimate) gets a chain of
sky130_fd_sc_hd__clkbuf_1 cells at its output, one cell for each whole cell
delay, so that it stays short of the target by less than one cell and no
gate becomes the latest. The last cell of the chain is clkbuf_1 to clkbuf_8,
sized by the input capacitance of the gate's loads. On the release 2.1
layout this step added 138 cells below 97 of the 122 gates, at a median of
0.259 ns a cell at ss.

The spread lies between the gates rather than inside their trees, which is
why the gates come first. Gates fed at equal wire length still differ by
their own trees, from one stage below ``u_config.u_control_gate`` with 8
registers to three or four below a coincidence bank of 216 and 13 below
``u_window_lookup.u_best_gate``. On the routed layout of trial b, before the
balance, the leaf means spread over 0.93 ns, while inside the tree of one
gate the spread of the leaf means had a median of 8 ps. A chain at the
output of a gate delays its whole tree with one chain and switches only
while the gate is open. Delay above the gate would switch in every cycle,
and the builder still places such delay on its estimate before routing.

In the second step the leaves take the rest, as in release 2.0. In each
round, a leaf whose pins arrive on average more than 0.3 ns before the
target gets a chain of clkbuf_1 cells at its input, the last one sized up to
clkbuf_8 by the leaf's input load, enough to bring it inside that spread,
and a leaf that its chain has made later than the target loses cells. The
last chain cell drives only the leaf's input, so the slew at the register
pins is that of the leaf as built. The rounds run up to four times. On the
release 2.1 layout the leaves took 231 cells in three rounds, so the balance
holds 369 cells in all, against 1,051 at the leaves in release 2.0.

Both steps place their chains in the gaps of three sites or more that the
decap cells leave, which the narrow clkbuf_1 fits, and cells within 15 um may
move aside for them. Each step and each round is routed incrementally and
extracted again, and the timing repair on the routed database follows. The
0.3 ns spread of the leaf means, with the spread inside a leaf, is a step
toward the limit and not its test. The skew is judged over the pins at every
corner by make check-skew on the extraction of the final layout, and a miss
stays listed in signoff/pending. The chain cells scale across the corners
much as the tree does (clkbuf_1 is 2.7 times slower at ss than at ff, and
the insertion delay of the release 1.0 tree 2.8 times), but the wire in the
difference between two leaves does not, so tt and ff are judged on their own
extraction as well.

Delay built below the gates before routing, the builder's chains moved below
single gates, a double-spacing rule on the clock nets above the leaves and
the root gate at the median of its gates were tried on routed trials from
the release 2.0 placement. Two could not be routed to the end and two took
more power than the tree as built (Clock power of release 2.1, Levers and
trials).

The mean clock arrival at the registers and memory clock pins and the core
skew over them, from make check-skew on the release 2.1 layout, are below.
The skew is within the 0.6 ns limit at every corner, and the paths pass up
to 21 buffer levels.

============ ============ =========
Corner       Mean arrival Skew
============ ============ =========
ss_100C_1v60 6.169 ns     0.325 ns
tt_025C_1v80 3.351 ns     0.236 ns
ff_n40C_1v95 2.208 ns     0.213 ns
============ ============ =========

The clock network takes 16.30 mW at tt on the sustained workload, against
19.32 mW in release 2.0, and misses the goal of 14.5 mW that the sign-off
configuration sets. The goal is listed in signoff/pending. The figures are
the sign-off ``clock_power_mw`` of run release_2_0 and of trial c2, whose
layout is that of release 2.1, split by section with make clock-breakdown.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Section
     - Release 2.0
     - Release 2.1
   * - Trunk, from the pin to the root gate and the free branch
     - 1.51 mW
     - 1.30 mW
   * - Distribution below the root gate to the other gates
     - 5.14 mW
     - 4.51 mW
   * - Trees of the gates on the free branch
     - 1.27 mW
     - 0.91 mW
   * - Trees of the bank gates
     - 11.03 mW
     - 9.25 mW
   * - Trees of the memory gates
     - 0.23 mW
     - 0.21 mW
   * - Ring clock
     - 0.14 mW
     - 0.12 mW
   * - Total
     - 19.32 mW
     - 16.30 mW

The balance cells take 1.02 mW of the 2.1 total, against 2.32 mW in release
2.0. On the sustained workload the root gate is open in 99.8% of the cycles,
59 bank gates and gates on the free branch in about 40%, 24 memory and
capture gates in 11 to 17%, and 38 gates (configuration masks, ring data and
the command register) never. Most of what is left is the distribution, which
switches in every cycle, and the trees of the gates that are open in 40% of
the cycles.

In both test modes the clock mux gives the ring domain core_clk, and the
tree below the mux is built with the rest of core_clk, so shift and capture
are timed on one clock and hold between the domains is repaired with the
other paths. ``ring_clk`` has no gate, because the ring node forwards frames
of other blocks whenever the ring runs. While the chains shift, every gate is
open and the memories are clocked with chip selects that come from shifting
registers, so memory contents are not kept through a scan test and the maps
are loaded again after it.

Power grid
----------

The standard-cell rows are fed by met1 rails. Vertical met4 straps run over
the west band and the channels, and horizontal met5 straps run over the whole
core, the macros included. The met4 straps stop at the macros, whose met4 is
obstructed. The supply pins of each macro (``vccd1`` and ``vssd1``, vertical
met4 stripes along its west and east edges) are joined to the met5 straps by
a via at every crossing.

===== ========== ========= ========= ===================================
Layer Direction  Width     Pitch     Extent
===== ========== ========= ========= ===================================
met1  horizontal 0.48 um   cell rows every standard-cell row
met4  vertical   1.6 um    108.8 um  west band and channels
met5  horizontal 3.2 um    108.8 um  whole core, out to the block edge
===== ========== ========= ========= ===================================

The pitch is that of each supply net. On met4 and met5 the VPWR and VGND
straps alternate, 54.4 um apart.

The block is fed at the west and east ends of its met5 straps, where the
supply ring of the chip meets it, and these ends are the sources for the
static drop analysis. The drop is measured from them, so the drop in the chip
grid up to those points is not part of the block limit. The static drop must
be at most 3% of the supply on each rail, which is 54 mV at tt, with the
power of the sustained workload and each memory at 4 mW.

Test
----

Every register is a scan register. In both test modes the ring domain runs
on core_clk through ``sl_clock_mux``, so a chain can hold registers of either
domain and every chain shifts on the one clock.

============ ===================================================================
Item         Rule
============ ===================================================================
Chains       16, chain *i* from ``scan_in[i]`` to ``scan_out[i]``
Balance      the longest chain at most 10% longer than the shortest
Stitching    by location, after global placement
Shift clock  core_clk at 40 ns
``scan_en``  own buffer tree, to every scan register and clock gate test enable
Chain ends   no chain ends on the first stage of a synchronizer
============ ===================================================================

A chain that ended on the first stage of a synchronizer would load that
stage with the route to a ``scan_out`` pin and shorten its resolution time.
The reset bypass of the test modes is given under Clocks, resets and modes.
Its multiplexer is listed as a test-mode crossing, and the shift simulation
passes both values through every reset synchronizer register. The project's
own checks are that shift simulation through every chain and a four-state
simulation of the routed netlist in which no candidate or ring output is
unknown after reset. The ring inputs are unknown while the ring reset is
held, and the core inputs are 0 during reset. The ring outputs are judged
from half a ring_clk period after the second ring_clk edge of the ring
reset, because the unit-delay cell models clear them 2 ns after that edge,
and the candidate and ring outputs are counted apart.

Budgets
-------

Setup is checked at ss_100C_1v60 and hold at ss, tt and ff_n40C_1v95. The
uncertainty is 0.3 ns for setup and 50 ps for hold in every mode. OCV is 5%
on cells and nets and 10% on the memories, whose timing view is typical only,
and the figures that rest on that view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Budget
     - Derivation
     - Figure
   * - Register to register at ss
     - 9.98 ns less 0.3 ns of uncertainty, less a 5% late derate on the path
     - about 9.2 ns of path delay
   * - Memory read to capture register (estimate)
     - half period of 4.99 ns, less the macro delay after the falling edge
       (0.38 to 0.53 ns in the view, taken as 0.6 ns, plus 10%, so 0.66 ns),
       0.3 ns of uncertainty and about 0.15 ns of setup, less a 5% derate
     - about 3.7 ns of wire and buffer
   * - Memory data output load (estimate)
     - limit of the memory view
     - at most 27.6 fF, so the capture register or one buffer is placed at
       the pin
   * - ``hit_*`` to input register
     - 9.98 - 4.0 - 0.3 ns
     - 5.68 ns
   * - ``inner_*`` to input register
     - 9.98 - 5.0 - 0.3 ns
     - 4.68 ns
   * - Output register to ``cand_*``
     - 9.98 - 4.5 - 0.3 ns
     - 5.18 ns
   * - ``ring_in_*`` and ``ring_out_*``
     - 40 - 16 - 0.3 ns
     - 23.7 ns
   * - Scan ports and ``scan_en`` in the test modes
     - 40 ns less 40% of 40 ns and 0.3 ns
     - 23.7 ns
   * - West pin pitch
     - 2,951 um over 1,057 pins
     - 2.72 um, one pin in four met3 tracks of 0.68 um
   * - Reset low time
     - eight ring_clk cycles, against the 150 ns that the core reset needs
       (Minimum length)
     - 320 ns, 170 ns of margin

IHP reference
-------------

The same RTL is synthesized on IHP SG13G2 as a reference netlist. Only the
wrappers differ.

================== ========================================== =========================================
Wrapper            sky130                                     SG13G2
================== ========================================== =========================================
``sl_sram_512x32`` sky130_sram_2kbyte_1rw1r_32x512_8          RM_IHPSG13_2P_512x32_c2_bm_bist
``sl_clock_gate``  sky130_fd_sc_hd__sdlclkp_4                 sg13g2_slgcp_1
``sl_clock_mux``   sky130_fd_sc_hd__mux2_4                    sg13g2_mux2_2
``sl_sync``        sky130_fd_sc_hd__dfrtp_1                   sg13g2_dfrbpq_1
``sl_reset_sync``  sky130_fd_sc_hd__dfxtp_1,                  sg13g2_dfrbpq_1, sg13g2_tiehi,
                   sky130_fd_sc_hd__mux2_4                    sg13g2_mux2_2
``sl_revision``    sky130_fd_sc_hd__conb_1, one a bit         sg13g2_tiehi or sg13g2_tielo, one a bit
================== ========================================== =========================================

In ``sl_sram_512x32`` port 0 is on port A of the SG13G2 macro and port 1 on
port B, with A_DLY and B_DLY tied high. Port A writes whole words and port B
only reads.

Both resets use the same ``sl_reset_sync``: two flip-flops, ``u_first`` and
``u_second``, sample the reset as data, and the bypass multiplexer
``u_bypass`` takes the port reset in test mode. SG13G2 has no flip-flop
without a reset pin, so its wrapper ties that pin high with sg13g2_tiehi.
The instance names of both kits are the same.

The sky130 ``sl_revision`` gives every bit a conb_1 with both pins, so that
a bit can be rewired in metal (Identifier). The reference is never placed,
so the SG13G2 wrapper takes sg13g2_tiehi for a bit of 1 and sg13g2_tielo for
a bit of 0. Both read the same minor revision.

The SG13G2 macro returns read data within the cycle and the sky130 macro
after the falling edge. Both are captured at the next rising edge, so the two
netlists behave alike cycle by cycle. Neither macro defines the result of a
write and a read of the same memory at the same edge. This is why a ring
access never meets a pipeline read of the same memory (Register ring access),
and the rule keeps the netlists equal where the macros differ.

The reference netlist and the final sky130 netlist run the sustained workload
side by side in the simulator, after the same map contents are loaded
through the ring. A ring run follows, in which the ring reset is released in
each cycle around a frame and asserted at four points of one, with hop
counts 0 and 1. ``cand_strobe``, ``cand_first``, ``cand_second``,
``ring_out_frame`` and ``ring_out_data`` must be equal in every cycle.
``scan_out`` is left out, because only the sky130 netlist has stitched
chains.

RTL freeze
----------

The RTL of release 2.0 is frozen. Release 2.1 changes none of it. Release
2.2 changes the two-pass build only, where the channel masks are applied as
the input registers load (Pipeline); the one-pass netlist is that of
release 2.1. An RTL change needs a reason from a sign-off report, a review
item or a failing test, and the coverage check runs in continuous
integration with the bench, mutant and layout checks. A new minor revision
is made in metal on the layout of the release, with the sources following
it (Sector logic integration, Metal revision).

Release history
---------------

======= ====================== ===============================================================
Release Commit                 Change
======= ====================== ===============================================================
1.0     deedf0c                first sign-off, with the ring reset asserted asynchronously
1.1     f8ab2e6                functional ECO on the layout of 1.0: a node drops a frame under
                               way when it leaves ring reset and cuts a frame to nine bytes
1.2     72d6890                metal-only ECO on the layout of 1.1: the ring reset asserts at a
                               ring_clk edge, its path bounded to 10 ns
1.3     7a9fd7b                layout of 1.2, with testbench runs of both resets together, the
                               ring reset output check and hand-off views from the release's
                               constraints
2.0     851c157                new layout from the sources with the rules of 1.1 to 1.3 in the
                               RTL, and the id register at 0x534C0200 with its minor revision
                               from tie cells
2.1     82341e3                new layout of the 2.0 sources with the clock tree designed for
                               power (Clock tree and gating); RTL and id unchanged
2.2     5bca38a                two-pass build masks the hits as the input registers load;
                               core reset memory check; scan chains and routing layers
                               checked in CI; layout of 2.1
======= ====================== ===============================================================

Releases 1.0 to 1.3 read 0x534C0100 in ``id``, releases 2.0 to 2.2 read
0x534C0200, and each is built and signed off from its own commit with
``make signoff``. The main line builds release 2.2 alone.
