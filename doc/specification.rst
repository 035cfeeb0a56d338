Sector logic specification
==========================

The sector logic block takes the hit map of one thin-gap chamber sector for
each bunch crossing and returns the two best muon candidates of that
crossing. It is one flat level, ``sector_logic``, built on sky130_fd_sc_hd
with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros, and the same RTL is
synthesized on IHP SG13G2 as a reference. Only the wrappers around memories,
clock cells and synchronizers differ between the two kits.

Ports, registers and the register ring are given in the interface
description (Sector logic interface). This document gives the function, the
pipeline, the clocks and resets, and the physical plan.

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
of the core reset, modulo 4, starting at 0.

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
15   output registers drive ``cand_strobe``, ``cand_first``, ``cand_second`` ``sl_sorter``
==== ================================================================ ====================

The latency is 15 cycles, against 16 allowed. With ``PIVOT_PASSES`` = 2 the
pivots are evaluated in two halves at edges 2 and 3 from the held input
register, every later edge moves by one, and the latency is 16 against 17
allowed. No memory read has a second stage.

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

=========== ========================== ==================================
Clock       Period                     Notes
=========== ========================== ==================================
core_clk    9.98 ns (func), 40 ns (test) 2.5 times the 40.08 MHz crossing clock
ring_clk    40 ns                      asynchronous to core_clk
=========== ========================== ==================================

=========== ============ ========= =================================
Mode        ``scan_en``  ``test_mode`` core_clk
=========== ============ ========= =================================
func        0            0         9.98 ns
shift       1            1         40 ns
capture     free         1         40 ns
=========== ============ ========= =================================

In both test modes the clock mux behind ``sl_clock_mux`` puts the ring
domain on core_clk, so every scan chain shifts on one clock.

Core reset
~~~~~~~~~~

``core_rst_n`` is active low. Its assertion and its release both pass through
a two-stage synchronizer on core_clk, so the core domain enters and leaves
reset at a core_clk edge. An asynchronous assertion would clear the memory
control registers and the memory clock gate enables at an arbitrary time
during a ring write, and a memory could then see a short clock pulse or a
control change inside its setup window. With the assertion synchronized, an
access that a memory latched at an edge completes, and the clearing of its
controls after that edge is a timed path. core_clk must run while
``core_rst_n`` is low.

A core reset clears the valid and control registers of the pipeline, the
configuration registers, the counters and the core side of the handshake.
Memory contents are kept. The ring keeps forwarding frames, and the ring
node refuses every request while the core is in reset. An access that a core
reset cuts is reported as aborted at the next fetch.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is active low, asserted asynchronously and released through a
two-stage synchronizer on ring_clk. It clears the ring node's frame state,
request, status and output registers, so ``ring_out_frame`` and
``ring_out_data`` are low at once. The command, address and data registers of
the handshake and the read data register are not reset. The core keeps
running with its configuration.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least eight ring_clk cycles (320 ns).

For the core reset the binding chain is: up to three core_clk cycles (30 ns)
for the synchronized assertion, then the ready bit must be seen low by the
two-stage synchronizer in the ring domain, which needs the low level to span
one ring_clk edge with its setup and one more cycle for the second stage
(80 ns), and a full ring cycle for the ring node to drop its request and
record the abort (40 ns). That is 150 ns, and 320 ns leaves over twice that.

For the ring reset, the core must see the request low through its
two-stage synchronizer (up to three core_clk cycles, 30 ns) and the next node must see ``ring_out_frame``
low for at least one ring cycle (40 ns). 320 ns covers both with margin, and
covers the release synchronizer of either domain (two ring cycles, 80 ns).

Test mode
~~~~~~~~~

With ``test_mode`` high, each domain reset comes straight from its port,
which the tester holds inactive, so the synchronizer registers sit on the
scan chains as plain data. ``scan_en`` drives the test enable of every clock
gate.
