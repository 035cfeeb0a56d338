Clock tree trials for the core skew
===================================

The signed-off layout (run signoff_final, commit 2c8fda0) misses the 0.6 ns
core skew at ss by 0.14 ns. Three trees were built from its placed database
to see whether the tree builder's own settings could close that, and judged
at the tree stage by the builder's report: the tree's depth, its insertion
delay and the spread that its timer gives over all ways and edges with the
derates (CTS-0928). That spread was 638 ps for the signed-off tree, whose
routed and extracted skew at ss was 741 ps, so it ranks trees before routing.

===================================================== ====== ============== ========
Tree                                                  Levels Latency (ns)   Spread
===================================================== ====== ============== ========
signed-off: skew limit 0.3 ns, sink slew 0.15 ns      26     4.94 to 5.08   638 ps
skew limit 0.2 ns, sink slew 0.10 ns                  41     6.30 to 6.44   777 ps
clkbuf_8 and clkbuf_16 only                           27     7.10 to 7.29   911 ps
sink clusters of 40 and 120 um                        23     5.00 to 5.17   670 ps
===================================================== ====== ============== ========

Every trial made the tree longer or its spread wider, so none went on to
routing and the signed-off settings stay. The spread follows the insertion
delay, at about 13 to 14% of it, which points at the depth of the gated
branch (root gate, distribution to 110 bank gates and 12 memory gates across
the die, then the bank trees) rather than at the balance of the leaves. A
shallower gated branch, with the bank gates fed from a few trunk taps placed
by hand, is the next step, and was not tried. The skew stays open in
signoff/pending.
