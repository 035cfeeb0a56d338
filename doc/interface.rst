Sector logic interface
======================

This is what is seen at the ports of ``sector_logic`` and through its
register ring. The function behind it is given in the Sector logic
specification.

Ports
-----

Every data input is captured by a register at the block edge, and every
output comes straight from a register. ``test_mode`` is static and drives the
ring clock mux and the reset bypass directly.

===================== ====== ===== ========= ============================================
Port                  Width  Dir   Clock     Use
===================== ====== ===== ========= ============================================
``core_clk``          1      in              core clock, 9.98 ns
``core_rst_n``        1      in              core reset, active low
``hit_strobe``        1      in    core_clk  a crossing is presented
``hit_wire_l0``       192    in    core_clk  wire triplet layer 0
``hit_wire_l1``       192    in    core_clk  wire triplet layer 1
``hit_wire_l2``       192    in    core_clk  wire triplet layer 2
``hit_wire_pivot``    192    in    core_clk  wire pivot layer
``hit_strip_l0``      96     in    core_clk  strip triplet layer 0
``hit_strip_l1``      96     in    core_clk  strip triplet layer 1
``hit_strip_pivot``   96     in    core_clk  strip pivot layer
``inner_map``         24     in    core_clk  inner-station map of the crossing
``inner_tile``        8      in    core_clk  tile bits of the crossing
``cand_strobe``       1      out   core_clk  result of one crossing
``cand_first``        24     out   core_clk  first candidate word
``cand_second``       24     out   core_clk  second candidate word
``ring_clk``          1      in              ring clock, 40 ns
``ring_rst_n``        1      in              ring reset, active low, sampled on ring_clk
``ring_in_frame``     1      in    ring_clk  frame marker
``ring_in_data``      8      in    ring_clk  frame byte
``ring_out_frame``    1      out   ring_clk  frame marker to the next node
``ring_out_data``     8      out   ring_clk  frame byte to the next node
``scan_en``           1      in    core_clk  scan shift enable
``test_mode``         1      in              static test mode
``scan_in``           16     in    core_clk  scan chain inputs
``scan_out``          16     out   core_clk  scan chain outputs
===================== ====== ===== ========= ============================================

The hit map, ``inner_map`` and ``inner_tile`` are sampled in the cycle in
which ``hit_strobe`` is high. ``scan_out`` is low until the chains are
stitched in the layout. In functional use ``scan_en`` and ``test_mode`` are
low.

Candidate output
----------------

Each accepted crossing gives exactly one cycle with ``cand_strobe`` high, 15
core_clk cycles after the cycle of its ``hit_strobe``. The candidate word is
given in the specification. A word whose valid bit is 0 is all zero, and both
words are zero in every cycle in which ``cand_strobe`` is low.

The output is undefined until the window and confirmation maps are loaded,
because memory contents are not reset.

Register ring
-------------

The register ring carries configuration writes and readback between a host
and a chain of nodes, one node per block. Each node passes every byte on to
the next one ring_clk cycle later, executes the frames addressed to it, and
reaches its core through a four-phase handshake (Sector logic specification,
Register ring access).

Frames
~~~~~~

A frame is eight bytes on ``ring_in_data``, one per ring_clk cycle, with
``ring_in_frame`` high for all eight bytes. Between frames ``ring_in_frame``
is low for at least one cycle. A frame starts where ``ring_in_frame`` rises
after a low cycle, and is executed only when ``ring_in_frame`` falls after
exactly eight bytes.

==== ===================================================
Byte Content
==== ===================================================
0    hop count
1    status (bits 7:4) and command (bits 3:0)
2    address bits 15:8
3    address bits 7:0
4    data bits 31:24
5    data bits 23:16
6    data bits 15:8
7    data bits 7:0
==== ===================================================

Every byte passes through one ring_clk register, so ``ring_out_frame`` and
``ring_out_data`` follow the input one cycle later. A node that receives a
hop count other than 0 forwards it less one, so 255 leaves as 254. The node
that receives hop count 0 is the addressed node. It forwards hop count 255,
so no later node executes the frame, and a chain holds at most 255 nodes.
As the bytes pass, the addressed node writes the status field, and for a
fetch the four data bytes. Every other byte passes unchanged.

The addressed node writes these fields before it knows how long the frame
is. A frame that ends early, or runs past eight bytes, therefore leaves with
its hop count changed and, at the addressed node, its status field (and the
data bytes of a fetch) written, but it is never executed and the outcome
does not change. A status of accepted in such a frame has no effect.

A node forwards at most nine bytes of a frame. From the tenth byte on
``ring_out_frame`` is low, so a frame that runs past nine bytes leaves cut
to nine, and no node executes it.

A ring reset asserts at a ring_clk edge (Sector logic specification, Ring
reset). If ``ring_rst_n`` falls in time for edge j, the node works as usual
up to edge j and enters reset at edge j+1, the second edge after the fall,
or the third where the fall lies within 10 ns before an edge (the setup
window, which holds the bounded path from the pin).
``ring_out_frame`` and ``ring_out_data`` change only just after a ring_clk
edge, and the next node takes them low from edge j+2 on. A frame whose last
byte the node samples at edge j or earlier leaves whole. A frame under way
at edge j+1 leaves cut after the byte sampled at edge j, so the next node
sees it end early at a byte boundary and does not execute it. A write or
read to the node is performed if its request rose at or before edge j, may
be if it rose at edge j+1, and is not if it rose later, and a fetch after
the reset returns none in each case. ring_clk must run while ``ring_rst_n``
is low, and a pulse shorter than 320 ns is outside the specification.

After a ring reset a node forwards nothing until it has seen
``ring_in_frame`` low. A frame that is already under way when the node
leaves reset is dropped there: ``ring_out_frame`` stays low for all of its
bytes, the node does not execute it, and no later node sees any part of it.
The node leaves reset at the second ring_clk edge after ``ring_rst_n``
rises and samples the line from the third, or one edge later where the rise
falls inside the setup window of an edge (Sector logic specification, Ring
reset). A frame whose hop byte is the first byte sampled is dropped as well,
because the low cycle before it was sampled in reset. A frame passes when
``ring_in_frame`` is low at the fourth ring_clk edge after ``ring_rst_n``
rises and the hop byte comes later.

Commands and status
~~~~~~~~~~~~~~~~~~~

======= ============= =============================================
Command Name          Action
======= ============= =============================================
0x1     write         write the data to the address
0x2     read request  read the address into the read data register
0x3     fetch         return the outcome of the last command, and the read data
======= ============= =============================================

The host sends the status field as 0. The addressed node sets it for every
command code. For a write or a read request it says whether the node took
the command, and for a fetch it carries the outcome. The outcome of a write
or a read request comes later, from a fetch. A fetch ignores its address
bytes.

====== ========== =========== =====================================================
Status Name       Frame       Meaning
====== ========== =========== =====================================================
0x1    accepted   write, read the node took the command; it is performed if the frame ends after exactly eight bytes with the core out of reset
0x2    refused    write, read an earlier access is still in progress, or the core is in reset; the command is dropped
0x3    unknown    any other   the command code is not 0x1 to 0x3; the frame is ignored
0x8    none       fetch       no command was accepted since the ring reset
0x9    busy       fetch       the last accepted command is still in progress
0xA    done       fetch       the last accepted command was performed
0xB    error      fetch       the address is not decoded, or a read-only register was written
0xC    aborted    fetch       a core reset cut the last accepted command; it may or may not have been performed and must be sent again
====== ========== =========== =====================================================

A write or read request is taken when the node's own request is low, the
synchronized acknowledge of the previous access is low, and the core is out
of reset as the synchronized ready bit shows. Otherwise it is refused. The
node does not see the core's access-active flag, so after a ring reset it
can take a request while the core still finishes a withdrawn access. The
core then starts the new access once the old one is done.

Outcome and read data
~~~~~~~~~~~~~~~~~~~~~

The outcome is a 4-bit register of the ring node, returned in the status
field of every fetch.

========================================================== ===========
Event                                                      Outcome
========================================================== ===========
ring reset                                                 none
end of an accepted write or read frame, core out of reset  busy
end of an accepted write or read frame, core in reset      aborted
acknowledge from the core, no error                        done
acknowledge from the core, error                           error
core reset seen while the request is high                  aborted
========================================================== ===========

The outcome of a finished access stays until the next accepted frame ends.
A refused or unknown command, a fetch, and an accepted frame that is not
executed leave it unchanged.

A fetch replaces the data bytes with the read data register, byte 4 taking
bits 31:24. The register is loaded when a read request is acknowledged, with
the word read, or with zero where the read ends in error. A write, a read
that is aborted and a read withdrawn by a ring reset leave it unchanged, so
while a read is busy a fetch returns the data of the read before it. The
node writes the status byte from the outcome and the data bytes from the
register as they pass, so where the read is acknowledged while a fetch
passes, that fetch reads busy and its data bytes hold the new word from the
byte at which the register loaded on. A fetch that returns done or error
always carries the word of that read. The register is not reset.

Address map
~~~~~~~~~~~

The address is 16 bits and every register and memory word is 32 bits.

=================== ================ ========== ========== ====================================
Address             Name             Access     Reset      Content
=================== ================ ========== ========== ====================================
0x0000              id               R          0x534C0200 block code and revision, see Identifier
0x0001              control          R/W        0x00000081 output and band thresholds
0x0002              status           R/W        0x00000000 crossing and overrun counters
0x0100 to 0x0120    channel masks    R/W        0x00000000 mask words 0 to 32
0x1000 to 0x1FFF    window maps      R/W        not reset  map m = (address - 0x1000) / 512, word = address mod 512
0x2000 to 0x27FF    confirmation map R/W        not reset  see Confirmation map
=================== ================ ========== ========== ====================================

Every other address gives the outcome error, and so does a write to id. A
write that ends in error changes nothing, and a read that ends in error
loads zero into the read data register. A core reset returns every
register to its reset value and keeps the memory contents. A ring reset changes none
of them.

Identifier
^^^^^^^^^^

===== ============== ====== ====== ==================================================
Bits  Field          Access Value  Use
===== ============== ====== ====== ==================================================
7:0   minor revision R      0x00   metal revision of the layout, one tie cell a bit
15:8  major revision R      0x02   release of the RTL and its layout
31:16 block code     R      0x534C sector logic, "SL" in ASCII
===== ============== ====== ====== ==================================================

The value is fixed and no reset changes it. A metal revision of the layout
can give the minor revision a new value, while the block code and the major
revision stay (Sector logic integration, Metal revision).

Control
^^^^^^^

===== ================ ====== ===== ==========================================================
Bits  Field            Access Reset Use
===== ================ ====== ===== ==========================================================
3:0   output threshold R/W    1     a candidate whose pT class is 0 or below this value is dropped
7:4   band threshold   R/W    8     the pT band is 1 where the pT class is at or above this value
31:8  reserved         R      0     read as 0, writes ignored
===== ================ ====== ===== ==========================================================

Status
^^^^^^

====== ================ ================ ===== ==========================================================
Bits   Field            Access           Reset Use
====== ================ ================ ===== ==========================================================
15:0   overrun counter  R, write clears  0     strobes dropped one cycle after an accepted strobe, saturating at 0xFFFF
31:16  crossing counter R, write clears  0     accepted crossings, wrapping at 16 bits
====== ================ ================ ===== ==========================================================

Any write to status clears both counters, whatever the data. An event in
the cycle of the write is not counted. A read returns both counters as they
stood at one core_clk edge while the read is performed.

Channel masks
^^^^^^^^^^^^^

Mask word *w* (address 0x0100 + *w*) holds mask bits 32w to 32w+31, bit 0
of the word being bit 32w. A channel whose mask bit is 1 reads as empty.
Every layer starts on a word boundary, so channel *n* of a layer is bit
*n* mod 32 of the layer's first word plus *n* / 32 (integer division).

=================== ============ ==========
Layer               Mask bits    Mask words
=================== ============ ==========
``hit_wire_l0``     0 to 191     0 to 5
``hit_wire_l1``     192 to 383   6 to 11
``hit_wire_l2``     384 to 575   12 to 17
``hit_wire_pivot``  576 to 767   18 to 23
``hit_strip_l0``    768 to 863   24 to 26
``hit_strip_l1``    864 to 959   27 to 29
``hit_strip_pivot`` 960 to 1055  30 to 32
=================== ============ ==========

Window maps
^^^^^^^^^^^

Window map *m* serves region *m* and lies at 0x1000 + 512m. The pipeline
reads word slot x 16 + (dR + 7) of it, with slot 0 to 18 in regions 0 to 3
and 0 to 17 in regions 4 to 7, and dR from -7 to +7. Each word holds eight
4-bit pT classes, column *j* in bits 4j+3 to 4j, and a candidate takes the
class of column dphi + 4. pT class 0 means no window match.

===== ====== ==============
Bits  Column dphi
===== ====== ==============
3:0   0      never selected
7:4   1      -3
11:8  2      -2
15:12 3      -1
19:16 4      0
23:20 5      +1
27:24 6      +2
31:28 7      +3
===== ====== ==============

Words whose address mod 16 is 15, and words from 304 (regions 0 to 3) or 288
(regions 4 to 7) upward, are never read by the pipeline.

Confirmation map
^^^^^^^^^^^^^^^^

The confirmation map is held in four identical copies. A write to 0x2000 +
512c + *a* writes word *a* of all four copies at the same edge, whatever
*c* is. A read of the same address returns word *a* of copy *c*, so each
copy can be read back on its own. The pipeline reads word region x 64 +
slot x 2 + band.

===== ============ ========================================================
Bits  Field        Use
===== ============ ========================================================
23:0  inner window bit *n* is matched against ``inner_map[n]``; inner confirmed when any pair is set
31:24 tile mask    bit 24 + *n* is matched against ``inner_tile[n]``; tile confirmed when any pair is set
===== ============ ========================================================

Words region x 64 + 38 to region x 64 + 63 (regions 0 to 3) and region x 64
+ 36 to region x 64 + 63 (regions 4 to 7) are never read by the pipeline.

Sequences
~~~~~~~~~

A write is sent as one write frame and confirmed with fetches.

#. The host sends a write frame with the node's hop count, command 0x1, the
   address and the data.
#. When the frame returns, its status field is accepted or refused. A
   refused write was dropped and is sent again.
#. The host sends fetch frames until the outcome is no longer busy. Done
   means the word was written, and error that the address is not decoded or
   is id. Aborted means that a core reset cut the write, which is then sent
   again. None means that a ring reset came after the write was accepted.
   Whether it was performed is then unknown, and it is sent again.

A read request follows the same steps with command 0x2. When the outcome is
done, the data bytes of the same fetch hold the word read. When it is error,
they hold zero.

The frame's end starts the access. The core performs it a few core_clk
cycles later, after the request has passed its synchronizer, and the
acknowledge returns through the ring node's synchronizer. A fetch sent
directly behind the frame can therefore still find it busy, and a second
request sent directly behind the first can be refused.

Both waits are bounded. Let edge f be the ring_clk edge at which the node
samples the last byte of an accepted write or read frame, with the core out
of reset. A fetch whose command byte the node samples at edge f+9 or later
returns the final outcome, and a write or read request whose command byte it
samples at edge f+12 or later is taken. The bounds follow from the
synchronizers and the access time:

#. The node raises the request at edge f+1.
#. The request reaches the core's synchronizer within one core_clk cycle
   (the bound on the crossing). Its first stage takes it at the first or
   second core_clk edge after that, the second stage one edge later, and the
   core accepts the request at the next edge, within five cycles.
#. The access ends, and the acknowledge rises, within ten cycles of the
   accept (Sector logic specification, Minimum length).
#. The acknowledge reaches the node's synchronizer within one more cycle,
   16 core_clk cycles (160 ns) after edge f+1, plus the difference between
   the insertion delays of the two clocks (under 10 ns). Its first stage
   takes it by edge f+6 and its second by f+7. The node records the outcome
   and drops the request by edge f+8, and a fetch whose command byte is
   sampled from f+9 on returns it.
#. The core sees the request low within four core_clk cycles and drops the
   acknowledge at the next edge. The low level reaches the node's
   synchronizer within 60 ns of edge f+8, plus the same difference, well
   ahead of edge f+10. The two stages take it by edges f+10 and f+11, and
   a request is taken from edge f+12.

Writes can be streamed. The host sends each write once it has seen the
previous one accepted, and resends refused ones. A fetch at the end returns
the outcome of the last accepted write only, so an error or abort of an
earlier one is not reported.

Where requests meet
-------------------

======================================================== =========================================================
Case                                                     Outcome
======================================================== =========================================================
``hit_strobe`` one cycle after an accepted strobe        dropped, never loaded, counted in the overrun counter
``hit_strobe`` two or more cycles after an accepted one  accepted
``hit_strobe`` while the core is in reset                 ignored and not counted
status write at the edge of a counted strobe             the write wins and both counters read 0
ring access and pipeline read of the same memory         never at the same edge; the ring access waits for a free edge
ring write and a crossing in flight that reads that word order free: the crossing sees the old or the new word
mask or threshold write and a crossing in flight         order free: the crossing sees the old or the new value
confirmation write                                       all four copies at the same edge
write or read request while an access is in progress     refused, not performed, outcome unchanged
write or read request while the core is in reset         refused, not performed, outcome unchanged
fetch while an access is in progress                     busy, with the read data of the read before it, or from some byte on the word of a read that is acknowledged while the fetch passes
fetch while the core is in reset                         returns the outcome; an access cut by the reset reads aborted
accepted frame that ends early or runs past eight bytes  not performed, outcome unchanged
core reset during a ring access                          outcome aborted; the access is performed whole or not at all, except at the slow corner, where a map write can go to a wrong address (Sector logic specification, Core reset)
core reset between the status byte and the frame end     command not performed, outcome aborted
ring reset during a ring access                          the core finishes the access and sends no acknowledge; the outcome is lost with the ring reset
ring reset during a write or read frame to this node     performed if the node raised the request at or before edge j, at which the first stage took the low level; may be performed if at edge j+1; not performed later; a fetch after the reset returns none
ring reset during a frame that passes the node           whole if its last byte was sampled at edge j or earlier; otherwise cut at a byte boundary and not executed
ring reset of the previous node during a frame           the frame ends early at a byte boundary and is not executed
core and ring reset together during a ring access        performed whole or not at all; a fetch after both returns none; control, status and masks at reset; read data of the read before, or of the cut read if its acknowledge was taken
frame under way when a node leaves its ring reset        dropped at that node: no byte leaves with ``ring_out_frame`` high and no node executes it
frame that runs past nine bytes                          cut to nine bytes at the first node, and never executed
first request after the core reset ends                  performed once the core has seen the request low
first request after the ring reset ends                  accepted once the acknowledge of any earlier access is low
first request after both resets end                      accepted from the command byte at edge e+2 (Sector logic specification, Both resets)
first ``hit_strobe`` after the core reset ends           accepted if sampled at edge c+2 or later; earlier ones ignored and not counted
======================================================== =========================================================
