Port record
===========

The sector logic was first built on IHP SG13G2 and is ported to sky130 with
the same RTL. Memories, clock cells and synchronizers sit behind the kit
wrappers, so the port replaces the cells inside them, the libraries and the
constraints that name cells. The SG13G2 netlist is kept as a reference and
runs beside the sky130 netlist in the simulator, as given in the Sector logic
specification, section IHP reference.

Cells and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Item
     - SG13G2
     - sky130
     - Reason and difference
   * - ``sl_sram_512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - The 512 x 32 two-port macro of each kit. Port 0 (read and write) is on
       port A and on the 1rw port, port 1 (read only) on port B and on the
       read-only port. Writes are whole words, so the SG13G2 bit mask and the
       sky130 byte mask are tied to all ones. A_DLY and B_DLY are tied high as
       the SG13G2 macro requires, and its BIST inputs are held off.
   * - Memory read
     - data after the rising edge, 6.6 ns later at slow_1p08V_125C
     - data after the falling edge, 0.38 to 0.53 ns later in the typical view
     - Both kits capture the word in registers at the next rising edge, so the
       pipeline is cycle-identical. On sky130 the read has half a period, which
       is why the capture registers are placed at the data pins.
   * - ``sl_clock_gate``
     - sg13g2_slgcp_1
     - sky130_fd_sc_hd__sdlclkp_4
     - Latch-based gate with a test enable, 123 in the netlist. SG13G2 has
       this gate in one size only.
   * - ``sl_clock_mux``
     - sg13g2_mux2_2
     - sky130_fd_sc_hd__mux2_4
     - Ring clock mux. Both cells name the select pin S.
   * - ``sl_sync``
     - sg13g2_dfrbpq_1
     - sky130_fd_sc_hd__dfrtp_1
     - Two flip-flops with an active-low reset in each kit.
   * - ``sl_reset_sync``, core
     - sg13g2_dfrbpq_1, reset pin tied high by sg13g2_tiehi
     - sky130_fd_sc_hd__dfxtp_1
     - The core reset is sampled as data. SG13G2 has no flip-flop without a
       reset pin.
   * - ``sl_reset_sync``, ring
     - sg13g2_dfrbpq_1, reset pin tied high by sg13g2_tiehi (releases 1.0
       and 1.1: D tied high)
     - sky130_fd_sc_hd__dfrtp_1, reset pin tied high by
       sky130_fd_sc_hd__conb_1 (releases 1.0 and 1.1: D tied high)
     - From release 1.2 the ring reset is sampled as data, as the core reset
       is, and both kits tie the reset pins. The sky130 form keeps the reset
       flip-flops and tie cell of the routed layout under their block name
       ``g_async_assert`` (parameter ``TIED_RESET_PINS``), while SG13G2 uses
       its synchronous-assertion form ``g_sync_assert``, so register names
       differ between the kits in this block only.
   * - Reset bypass
     - sg13g2_mux2_2
     - sky130_fd_sc_hd__mux2_4
     - Selects the port reset in test mode.
   * - Clock buffers
     - none
     - chosen by the clock tree builder of the layout, then chains of
       sky130_fd_sc_hd__clkbuf_1 at the inputs of early leaves, each ending
       in clkbuf_1 to clkbuf_8 by the load of the leaf
     - Synthesis maps no clock buffers. The SG13G2 reference is a
       synthesized netlist without a clock tree. The sky130 tree builder's
       estimate misread the routed skew at ss by more than the limit, so the
       leaves are balanced again on the extracted wires (Sector logic
       specification, Clock tree and gating).
   * - Other registers
     - sg13g2_dfrbpq_1
     - sky130_fd_sc_hd__dfxtp_1 and sky130_fd_sc_hd__dfrtp_1
     - Mapped by synthesis. A register without reset has its reset pin tied
       inactive on SG13G2.
   * - Registers that reset to one
     - sg13g2_dfrbpq_1 holding the complement
     - sky130_fd_sc_hd__dfstp_1 and sky130_fd_sc_hd__dfstp_4
     - SG13G2 has no flip-flop with a set pin apart from its scan flip-flop.
       The eight registers (two threshold bits, the crossing number, the root
       gate hold, two frame count bits and one outcome bit) keep their names
       but not their polarity.
   * - Scan
     - none
     - scan flip-flops and 16 chains, inserted in the layout
     - ``scan_out`` is low in the reference and is not compared.
   * - Two-input AND of the smallest drive
     - sg13g2_and2_1 as synthesis maps it
     - sky130_fd_sc_hd__and2_1 in place of every sky130_fd_sc_hd__and2_0
     - The and2_0 layout breaks the kit's npc.2 spacing beside most of its
       neighbours (20 markers in the first full sign-off run). The layout
       swaps it before placement and keeps it out of every repair.
   * - Strobe input buffer
     - none (not placed)
     - sky130_fd_sc_hd__buf_4 behind ``hit_strobe``
     - ``hit_strobe`` reaches gate enables and logic rather than a register,
       so it gets an input buffer that later repairs keep.
   * - Cell and technology views of the layout
     - not placed
     - the flow platform's sky130_fd_sc_hd LEF views
     - The kit's own cell LEF gives the antenna diode's pin a gate area, which
       hides long met4 runs into small gates from the router's antenna check
       (22 nets in the first full sign-off run). Sign-off reads the platform's
       views, and so does the layout.

Constraints
-----------

The functional constraints are written for sky130. The reference synthesis
reads a copy that a script makes at build time, with the changes below.
Clocks, port delays, crossing bounds, uncertainty, the 5% derate on cells and
nets, the output load and the transition limit are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - Constraint
     - sky130
     - SG13G2 reference
     - Reason
   * - Library corner
     - ss_100C_1v60, typical SRAM view
     - slow_1p08V_125C for cells and SRAM
     - The slow corner of each kit.
   * - ``set_driving_cell`` on ``core_clk`` and ``ring_clk``
     - sky130_fd_sc_hd__clkbuf_8
     - sg13g2_buf_8
     - SG13G2 has no separate clock buffer, and buf_8 is its buffer of the
       same strength.
   * - ``set_driving_cell`` on the other inputs
     - sky130_fd_sc_hd__buf_2
     - sg13g2_buf_2
     - The same size from the kit's own library.
   * - SRAM derate
     - 10% early and late on the macro
     - none beyond the 5% on cells
     - The 10% stands for the typical-only sky130 view. The SG13G2 macro has
       a slow view.
   * - SRAM input transition
     - 0.2 ns on every SRAM input but the clocks, in the run-time view
     - the macro's own view
     - The sky130 view is characterized up to 0.04 ns and gives that as the
       limit on the address and mask pins, which no cell meets. Beyond its
       tables the view's setup, hold and delay are extrapolated, so the
       inputs are held to 0.2 ns, which a buf_2 beside the pin meets at ss
       (0.13 ns with 40 um of wire). OpenSTA takes no transition limit on
       pins from the SDC, so the limit is written into the run-time copy of
       the view, and the design-wide 1.0 ns of the constraints stays for the
       other nets. make check-sram-slew reports the worst SRAM input at each
       corner.

Reference results
-----------------

``make reference_synth`` builds the reference netlist and ``make reference``
runs the comparison. The sky130 side is the routed netlist,
``build/layout/final.v``. The figures below are those of run release_1_0,
the ``make signoff`` of release 1.0 (commit deedf0c), which runs both. The
testbench loads every map word that a crossing can read through the ring,
then runs crossings at two per five cycles and at one every two cycles with
ring reads and a threshold write beside them. Both netlists start from
unknown memory contents.

The sky130 cells run as unit-delay functional models. The SG13G2 cell models
have no delays, so their flip-flops are given 1 ns from clock to output by
an SDF file, to keep the gated and free clock branches from racing.

============================================== ==========================
Figure                                         Result
============================================== ==========================
SG13G2 cells (SRAMs included)                  44,205
SG13G2 registers                               10,245
SG13G2 area                                    2.62 mm²
Setup slack at 9.98 ns, slow corner (estimate) +1.15 ns
Map and register writes through the ring       2,521
Crossings                                      1,350
Core cycles and ring cycles compared           155,163 and 38,712
Mismatches                                     0
Altered netlist, two pT bits exchanged         98 mismatches, run fails
============================================== ==========================

The slack is the synthesis estimate of wires, clock tree and port buffers,
because the reference is never placed. Its latest path runs from the output
threshold register to the confirmation address. ``make reference_bad``
exchanges bits 11 and 12 of ``cand_first`` in a copy of the reference netlist
and passes only when the comparison fails on it. Only ``PIVOT_PASSES`` = 1
was compared, and only functional models were run.

Release 1.1
-----------

The functional ECO of release 1.1 changes the next state of the ring node's
frame register only. It substitutes no memory, clock gate or clock buffer,
adds no register and changes no constraint, so the substitutions and
constraints above stand for both releases. The reference netlist is
synthesized again from the patched RTL (``make eco-reference``), and the
comparison adds a ring run in which the ring reset is released in each
cycle of a frame, with hop counts 0 and 1. The figures are those of the own
checks run beside run signoff_eco, on the ECO layout of commit 5912665.

============================================== ==========================
Figure                                         Result
============================================== ==========================
SG13G2 cells (SRAMs included)                  44,271
Setup slack at 9.98 ns, slow corner (estimate) +1.84 ns
Core cycles and ring cycles compared           155,163 and 38,712
Ring run: releases, core and ring cycles       24, 5,126 and 1,279
Mismatches                                     0
Release 1.0 sky130 netlist in the ring run     72 mismatches on ``ring_out_frame``
============================================== ==========================

The last row compares the synthesized netlist of the release 1.0 RTL with
the reference of the patched RTL, and was run by hand, not by a make target.
