Re-spin of release 2.0
======================

Release 2.0 is laid out from its own sources, with the changes of releases
1.1 and 1.2 in the RTL, the bench of release 1.3 as the design's testbench
and a minor revision that a metal-only change can set. The floorplan, power
grid, scan, clock tree structure and closure settings are those of release
1.0. This record gives the fold of the sources, the proof against release
1.2, the flow change that the new netlist forced, and run signoff_respin,
the first sign-off of the new layout, which wrote runs/signoff.csv. The
release run itself is runs/release_2_0.rst.

Sources
-------

The two patches of release 1.2 (the ring frame drop, then the ring reset
synchronizer) were applied to ``rtl/``, ``tb/`` and ``tests/reference/`` and
the result committed as the design's own files (commit e4a121c). Three
changes then went in on top:

* ``sl_reset_sync`` has the one synchronous-assert form for both resets,
  two flops that sample the raw reset as data. The tied-clear flops of
  release 1.2, kept only so that its metal-only change kept cell names, are
  gone. The instances are ``u_core_reset_sync.u_first``/``u_second`` and
  ``u_ring_reset_sync.u_first``/``u_second``, and the scan shift bench and
  the ring reset output check name them.
* ``id`` reads 0x534C0200: the block code and the major revision come from
  ``sl_pkg``, and the minor revision from ``sl_revision``, one
  sky130_fd_sc_hd__conb_1 a bit with the bit on its LO or HI pin (IHP:
  sg13g2_tielo or sg13g2_tiehi). The cells are instances of the RTL, so
  synthesis keeps them and their outputs reach the read multiplexer as
  signals: in the netlist each bit's LO net feeds one a22oi or similar gate
  beside ``u_config.select_id``.
* ``constraints/func.sdc`` bounds ``ring_rst_n`` to its first stage at
  10 ns, and the crossing entry of ``ring_rst_n`` in
  signoff/sector_logic.toml is a synchroniser.

The ECO stages, patches and configurations of releases 1.1 and 1.2 left the
tree in commit 51e319c.

Proof against release 1.2
-------------------------

``make rtl-equivalence`` (runs/rtl_equivalence.rst) proves one synthesized
netlist of the release 2.0 sources equal to the word-level references of
both the 2.0 RTL and the doubly patched RTL of release 1.2, taken from
commit 7a9fd7b, with the id term made one free input on both sides and the
four synchronizer flops matched by name: 10,368 registers paired, 58
output bits and 708 macro pins compared, 22.8 s. Its bad case, the frame
drop undone, fails at ``ring_out_frame``.

Flow change forced by the new netlist
-------------------------------------

The first placement of the 2.0 netlist held none of the eight
``u_revision`` tie cells. The placement log showed the tie repair inserting
36 LO ties where the second run inserted 28, and the layout tool's own pass
removing 13 tie cells whose loads a neighbour serves (tools/excerpts,
release 2.0). The tie repair had replaced each revision cell by a new one
beside its load, and a merged tie could then serve a revision bit and other
logic at once, so a metal revision could no longer move one bit alone.
flow/place.tcl now sets the eight cells ``dont_touch`` before the tie
repair. The second placement kept them with the load of each bit on its
LO pin and the HI net without a load, and the layout check gained an item
for it (below).

Nothing else in the flow changed. The floorplan check passed on the new
placement as on that of release 1.0 (58.8% of the west band, the aspect
ratio 1.67 open as before), and global routing ended with 0 gcell edges
short of free tracks (GRT-9012 in build/layout/global_route.log), and
detailed routing with 0 violations.

The four-state check's option ``+ring_settle_edges=2``, which release 1.2
passed for its layout, is now the default of ``make check-xprop``, because
the synchronized ring reset clears the ring outputs at the second ring_clk
edge. Without it the check failed on the 2.0 layout with unknown ring
outputs in core cycles 3, 6 and 7, before that edge.

Layout
------

``make final`` at 8 threads took 23.0 minutes from the placement to GDS.
The repair step after routing balanced the core_clk leaves in three rounds
(857, 192 and 2 cells added). The finish step gave 86,212 cells without
fill and decap, 0 antenna violations and 0 router DRC violations.

=============================== =================== ===================
Figure                          Release 1.0         Release 2.0
                                (run release_1_0)   (run signoff_respin)
=============================== =================== ===================
synthesized cells (synth_cells) 39,561              39,546
cells placed, no fill or decap  86,377              86,212
worst setup, func ss            +0.631 ns           +0.410 ns
worst hold, func ff             +0.086 ns           +0.105 ns
shift / capture setup at ss     +14.810 / +12.253   +15.751 / +12.739
core_clk arrival at ss          6.456 ns            6.578 ns
clock pin slew at tt            86 ps               110 ps
balance cells                   916                 1,051
power at tt                     106.90 mW           105.84 mW
static drop on VPWR             0.22%               0.21%
=============================== =================== ===================

The worst setup path at ss is the one of release 1.0, from
``u_config.select_mask`` to the enable of the clock gate ``g_mask[28]``.
The launching register sits at a leaf of the tree and the gate takes its
clock ahead of the leaves, so the 0.12 ns of added leaf insertion comes off
this path (a reading of the two reports, not a separate experiment).

Own checks on the same layout, before the release run: core skew 0.354,
0.241 and 0.185 ns at ss, tt and ff (mean insertion 6.308, 3.434 and
2.259 ns), SRAM input slew 0.153, 0.092 and 0.066 ns, idle power 3.54% of
load, 16 scan chains of 640 or 641 flops with 0 shift mismatches, 0
unknown output cycles of 280 after reset, the ring reset output path at
+17.563, +20.631 and +21.786 ns setup and +3.629, +1.755 and +1.066 ns hold,
and the IHP reference with 0 mismatches. The layout check passed with the
new revision item (8 tie cells, each with its loads on one pin, giving
0x00), and its bad case, which moves bit 0 to the HI pin as a metal
revision would, failed with ``revision tie cells give 0x01, the sources
0x00``.

Sign-off run signoff_respin
---------------------------

``signoff run signoff/sector_logic.toml --record -j 10`` on the layout of
commit e4a121c, with the bench of the working tree, took 38.0 minutes and
ended with::

    SIGNOFF PASS sector_logic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the record check does not apply. The run wrote the
figures of the 2.0 layout into runs/signoff.csv in place of those of
release 1.0, which the record check of later runs bounds to 2%. Its lines
are in runs/excerpts/signoff_respin.txt.

Clock baseline
--------------

``make clock-baseline`` on the report of run signoff_respin and the 2.0
DEF: clock network power 19.32 mW at tt on the sustained workload, 39.8% of
the 48.56 mW of standard-cell power (105.84 mW in all, 57.28 mW of it in the
SRAMs), core_clk insertion 6.578 ns at ss (sign-off's clock arrival
figure), 2,032 buffers and inverters of the tree builder and 1,051 balance
cells. The release run repeats these figures on the layout that it builds.

Not done here
-------------

The bench was being merged while this run was made, so the bench figures
of runs/signoff.csv are renewed by a ``--record --only`` run on the final
bench (runs/bench_merge.rst). The ``clock_skew_ns`` figure of the sign-off
report rose from 0.363 ns (run release_1_3) to 0.598 ns. The sign-off help
does not define its span, and no check limits it, while the own core skew
check over every register and memory clock pin of core_clk gives 0.354 ns
at ss. It was not traced further.
