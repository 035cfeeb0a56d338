Floorplan attempts for the aspect ratio
=======================================

The signed-off core is 1,772 x 2,951 um, 1.67 times as tall as it is wide,
against the 1.4:1 of the specification (Sector logic specification, section
Floorplan). The height is the six-row SRAM stack with its channels, and the
band width follows from 55% starting utilization, so only a lower stack can
move the ratio without emptying the band. Three floorplans were tried for a
lower stack. Each was run from the floorplan to global routing on the
synthesized netlist of commit ecdcad3 with four threads, and judged at the
whole global route that follows the repair rounds. The unchanged work tree was
run the same way as the baseline. The router's and tree builder's own lines
for these runs are kept with the tools' log excerpts.

Baseline
--------

The baseline routed with no gcell edge short of tracks, and almost all of its
crowding was in the band: of the 39,700 violations that the router foresaw
for a first detailed routing, 38,300 lay west of the stack. The channels
themselves are nearly empty, because the soft blockages over them keep out
every cell that the scripts or the repairs do not put there. The column
select, confirmation match and ring readback are therefore placed in the
band, and every read word crosses a channel mouth from its capture
registers.

The nets from the band into each gap of the stack were counted on the placed
design (a pin in the band and a cell or bottom-edge pin in the gap):

=============================== ======== ========== ==========
Gap, south to north             Baseline Attempt A  Attempt C
=============================== ======== ========== ==========
south margin                    76       75         65
rows 4 and 5                    195      184        164
rows 3 and 4                    162      193        193
rows 2 and 3                    221      219        167
rows 1 and 2                    173      170        129
rows 0 and 1                    166      178        177
north margin                    82       66         58
=============================== ======== ========== ==========

About three fifths of a row channel's nets are read words (64 to 91 window
map bits and 26 to 72 confirmation bits in attempt A), and the write data bus
adds some tens where port 0 faces lie. The counts moved by up to 50 nets
between placements for reasons that were not traced (rows 2 and 3 above), so
they guide the sizes and do not fix them.

Attempt A: buses re-planned, 60 um channels
-------------------------------------------

Every other row was mirrored (rows 1, 3 and 5), so that port 0 faces meet in
three channels, where one branch of the write data reaches four memories, and
both stack margins face port 1. The candidate pins moved beside the channel
between rows 3 and 4, which faces only read ports. The row channels went from
73.36 to 59.56 um (69 steps of 6.9 um) and the margins from 40 to 30 um. The
core then falls below the 2,872 um that 1,057 west pins need at 2.72 um, so
the pin pitch is now the widest whole number of met3 tracks that the height
allows, 2.04 um::

    outline: cells 449655 um2, band 294.40 um, core 1781.12 x 2864.16 um, die 1801.36 x 2885.92 um
    west pins: pitch 2.04 um, span 2154.2 um

The first whole route left two gcell edges short at the band edge just below
the mouth of the channel between rows 2 and 3. Setup at func ss read -3.97 ns
on the SRAM read into ``u_window_map[4].word_a[0]``, a path that met by
3.2 ns on the placement estimate; its route was not examined. After the
repair rounds the whole route still left one edge short, by one track, 82 um
into the channel between rows 3 and 4, and the step stopped. The shared
write data took 15 to 20 nets off each memory row, but the port 0 channels
still carry all 32 bits of four words, and 60 um holds about 200 nets at a
mouth where 170 to 220 arrive.

Attempt B: memory side logic in the column channel
--------------------------------------------------

The cells of ``u_window_lookup``, ``u_confirm`` and ``u_sorter`` and the
unnamed cells that serve only them (73,220 um², 5,740 cells, without the
capture registers and clock gates) were fenced into the column channel. The
channel grew by a 49.2 um strip for them at 55%, the band shrank to 252.5 um,
and the row channels went to 45.76 um with A's bus plan::

    outline: cells 449655 um2, memory side 73220 um2, band 252.54 um, logic strip 49.22 um, core 1788.48 x 2796.16 um, die 1808.72 x 2817.92 um

The first whole route left 35,623 gcell edges short, with demand up to five
times the tracks in the row channels just west of the column channel. The
column channel can be reached from the band only through the row channels,
so the west half of each row channel carried the west column's words and
every net between the band and the new logic, 40 to 42 wires where a gcell
edge has 22 to 24 tracks. None of the 2,375 cells that drive clock nets
stood inside the fence, and the tree's skew was 644 ps. The floorplan check
failed as well, on one ``u_config`` register placed in the column channel.
The attempt was dropped.

Attempt C: column select at the pins, channels sized by their load
------------------------------------------------------------------

A showed that port 0 words can't be reduced in the stack: every bit of them
also feeds the ring readback. Port 1 window words can, since the column
select of ``pt_b`` needs only the word, eight decoded column lines of its
region and the thresholds. The cells that only one word reaches were fenced
beside the capture registers of the eight port 1 window words (272 cells),
with the fence boxes cut out of the channel blockages. Each remaining word
leaves as 8 to 11 nets and needs 21 to 24 others, of which the thresholds
are shared by every word in a channel. On A's bus plan the channels were
then sized from A's counts, and the margins, which now face port 1 only, went
to 20 um.

The first run, with 59.56, 52.66, 66.46, 52.66 and 59.56 um from the north,
routed clean at the first whole route but left 546 gcell edges short after
the repair rounds. They lay at the mouths of the channels between rows 3 and
4 (52.66 um with the candidate bus), 4 and 5, and 0 and 1 (59.56 um each).
Its tree had 1.19 ns of skew and 280 ps of slew at registers. The regions
had been opened to other cells after placement, yet none of the 2,172 cells
that drive clock nets stood inside them.

The second run takes the regions down after placement and widens the three
loaded channels to 66.46 um::

    outline: cells 449655 um2, band 294.86 um, core 1781.58 x 2861.44 um, die 1801.82 x 2883.20 um
    column select: 272 cells fenced beside 8 words
    timing repair round 1: 22 slew and load violations on the new routes
    timing repair round 2: 2 slew and load violations on the new routes
    limit repair round 1: 0 slew and load violations on the new routes
    slack func_ss    setup  -0.072 hold   0.359
    slack func_ff    setup   3.636 hold   0.069

It routed with no gcell edge short, before and after the repairs. The
router's estimate for a first detailed routing fell from 39,700 to 24,684
violations, and the wires are 8% shorter. The one setup miss, -0.072 ns
into ``u_window_lookup.ring_read_data[18]``, is on the ring readback. The
repair on the routed database, which mended the same kind of path on the
signed-off layout, was not run here.

Results
-------

Figures come from the floorplan, tree and global-route logs and from the
floorplan check on each placed design. Slacks in brackets are from the first
whole route, where the step stopped before the last one.

=========================== ============== ============== ============== ============== ==============
Figure                      Baseline       A              B              C, first run   C, second run
=========================== ============== ============== ============== ============== ==============
Core (um)                   1,772 x 2,951  1,781 x 2,864  1,788 x 2,796  1,784 x 2,834  1,782 x 2,861
Aspect ratio                1.665          1.608          1.563          1.588          1.606
Die (um)                    1,793 x 2,973  1,801 x 2,886  1,809 x 2,818  1,805 x 2,856  1,802 x 2,883
Die area (mm²)              5.329          5.199          5.097          5.154          5.195
Row channels (um)           5 x 73.36      5 x 59.56      5 x 45.76      59.56 to 66.46 52.66 to 66.46
Margins (um)                42.9, 42.3     36.0, 31.1     36.0, 32.1     22.2, 21.9     22.2, 21.5
West band utilization       58.6%          58.1%          57.2%          58.2%          58.0%
Clock latency (ns)          4.94 to 5.08   4.81 to 4.93   4.98 to 5.62   4.58 to 5.77   5.53 to 5.71
Tree skew (ps)              137            122            644            1,190          185
Timer spread (ps)           638            609            1,175          1,707          748
Edges short, last route     0              1              35,623 (first) 546            0
Setup, func ss (ns)         +0.689         (-3.968)       not reached    (-1.464)       -0.072
Hold, func ff (ns)          +0.052         (-0.104)       not reached    (-0.071)       +0.069
Wire length (m)             4.867          not written    not written    not written    4.466
=========================== ============== ============== ============== ============== ==============

Every floorplan starts at 55% of the band, taps included, and the band figure
above is the floorplan check's after placement. B's strip in the column
channel held its cells at 34%. The margins are south, then north. All dies
are inside the 5.6 mm² goal.

The second run of C is the best of the three. It is 0.06 lower in aspect
ratio and 2.5% smaller in die area than the baseline, and it routes. Its
settings are the row channels of 66.46, 52.66, 66.46, 66.46 and 66.46 um from
the north, 20 um margins, rows 1, 3 and 5 mirrored, the candidate pins beside
the channel between rows 3 and 4, and the column select of the port 1 window
words fenced at their pins during placement. The check targets are unchanged.

What limits the ratio
---------------------

The stack is 6 x 416.54 = 2,499 um of macro, 85% of the signed-off core
height and 87% of attempt C's. At this band
area a ratio of 1.4 needs a core about 2,546 um high, which leaves 46 um for
five row channels and two margins together, against 362 um in C and 452 um
signed off. Even with every gap at the 22 um of these margins, which hold a
row of capture registers, their halo and the leaf buffers, the ratio would be
1.47.
What sets the channels is the mouth. Every net between the band and the stack
crosses it, a 6.9 um gcell edge there takes about 25 horizontal wires, and a
channel that carries all bits of four port 0 words takes 165 to 220 nets. Only
a lower macro or fewer rows would reach 1.4, and three columns of four rows
give about 0.74 by the same derivation, with the short edge on the west.

Open points
-----------

- C's tree is 0.6 ns longer than the baseline's and its timer spread is 748
  against 638 ps, which would widen the core skew miss at ss. The latest
  sinks are the clk0 pins of window maps 2, 5 and 6 and the port 1 capture
  registers of confirmation copy 2 in the south margin. The cause was not
  found.
- Detailed routing, the repair on the routed database, extraction, sign-off
  and the own checks other than the floorplan check were not run on any
  attempt. The floorplan check passes on C, and fails on its bad case as it
  must.
- The specification (sections Floorplan and Budgets), the feed points of the
  sign-off configuration and the pending note of the aspect ratio still
  describe the signed-off floorplan.
- Each attempt was placed once with the fixed seed.

Outcome
-------

Attempt C is the best outline that routed, and it was not taken into the
layout. It gains 0.06 in aspect ratio and leaves 1.4 as far out of reach as
before, while its tree comes out 0.6 ns longer with a wider spread, against a
core skew that already misses at ss, and its setup at global route misses by
0.072 ns where the baseline had 0.689 ns to spare. It also moves the west
pins to a 2.04 um pitch, under the 2.72 um from which the hit map budget of
the specification is derived. The signed-off floorplan stays, and the
aspect ratio remains a listed miss with C's 1.606 as the best figure. The
changes of attempt C to the layout scripts are kept beside this record in
floorplan_attempt_c.patch (against commit ecdcad3), so that the run can be
repeated.
