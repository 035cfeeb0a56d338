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
``ring_rst_n``        1      in              ring reset, active low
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

Frames
~~~~~~

A frame is eight bytes on ``ring_in_data``, one per ring_clk cycle, with
``ring_in_frame`` high for all eight bytes. Between frames ``ring_in_frame``
is low for at least one cycle. A frame starts where ``ring_in_frame`` rises
after a low cycle, and is executed only when ``ring_in_frame`` falls after
exactly eight bytes. A frame that ends early, or runs past eight bytes, is
forwarded as it arrives and never executed. After a ring reset a node waits
for a low cycle before it starts a frame.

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
that receives hop count 0 executes the frame and forwards hop count 255, so
no later node executes it, and a chain holds at most 255 nodes. A node
that executes a frame writes the status field, and for a fetch the four data
bytes. Every other byte passes unchanged.

Commands and status
~~~~~~~~~~~~~~~~~~~

======= ============= =============================================
Command Name          Action
======= ============= =============================================
0x1     write         write the data to the address
0x2     read request  read the address into the read data register
0x3     fetch         return the outcome of the last command, and the read data
======= ============= =============================================

The host sends the status field as 0. For a write or a read request the
executing node sets it to say whether the node took the command. The outcome
comes later, from a fetch.

====== ========== =====================================================
Status Name       Meaning
====== ========== =====================================================
0x1    accepted   the command is taken and will be performed
0x2    refused    an earlier access is still in progress, or the core is in reset; the command is dropped
0x3    unknown    the command code is not 0x1 to 0x3; the frame is ignored
0x8    none       (fetch) no command was accepted since the ring reset
0x9    busy       (fetch) the last accepted command is still in progress
0xA    done       (fetch) the last accepted command was performed
0xB    error      (fetch) the address is not decoded, or a read-only register was written
0xC    aborted    (fetch) a core reset cut the last accepted command; it may or may not have been performed and must be sent again
====== ========== =====================================================

A fetch replaces the data bytes with the read data register, which holds the
data of the last read request that completed. A read that ends in error loads
zero. The register is not reset. The outcome
stays until the next accepted command, and a ring reset sets it to none.

A write or read request is accepted only when no access is in progress on
either side of the handshake and the core is out of reset. It takes effect
when the frame ends. Where the core enters reset between the status byte and
the end of the frame, the command is not performed and the outcome is
aborted.

Address map
~~~~~~~~~~~

=================== ================ ====== =========================================
Address             Name             Access Content
=================== ================ ====== =========================================
0x0000              id               R      0x534C0100
0x0001              control          R/W    output threshold (3:0, reset 1), band threshold (7:4, reset 8), bits 31:8 read 0
0x0002              status           R/W    overrun counter (15:0), crossing counter (31:16); any write clears both
0x0100 to 0x0120    channel masks    R/W    mask word 0 to 32, reset 0
0x1000 to 0x1FFF    window maps      R/W    map m = (address - 0x1000) / 512, word = address mod 512
0x2000 to 0x27FF    confirmation map R/W    write: word = address mod 512, in all four copies; read: copy (address - 0x2000) / 512
=================== ================ ====== =========================================

Every other address gives the outcome error, and so does a write to id.
Reserved bits of control read as 0 and ignore writes.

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
core reset during a ring access                          outcome aborted; the access is performed whole or not at all
core reset between the status byte and the frame end     command not performed, outcome aborted
ring reset during a ring access                          the core finishes the access and sends no acknowledge; the outcome is lost with the ring reset
ring reset of the previous node during a frame           the frame ends early and is not executed
first request after the core reset ends                  performed once the core has seen the request low
first request after the ring reset ends                  accepted once the acknowledge of any earlier access is low
======================================================== =========================================================
