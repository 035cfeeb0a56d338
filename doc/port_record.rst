Port record
===========

The sector logic was first built on IHP SG13G2 and is ported to sky130 with
the same RTL. Memories, clock cells, synchronizers and the revision tie
cells sit behind the kit wrappers, so the port replaces the cells inside them, the libraries and the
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
   * - ``sl_reset_sync``
     - two sg13g2_dfrbpq_1, ``u_first`` and ``u_second``, reset pins tied
       high by sg13g2_tiehi ``u_tie``
     - two sky130_fd_sc_hd__dfxtp_1, ``u_first`` and ``u_second``
     - Both resets are sampled as data, so each domain enters and leaves
       reset at an edge of its clock. SG13G2 has no flip-flop without a
       reset pin. The register names are the same in both kits.
   * - Reset bypass
     - sg13g2_mux2_2 ``u_bypass``
     - sky130_fd_sc_hd__mux2_4 ``u_bypass``
     - Selects the port reset in test mode.
   * - ``sl_revision``
     - sg13g2_tiehi ``g_bit[i].g_high.u_tie`` for a bit of 1,
       sg13g2_tielo ``g_bit[i].g_low.u_tie`` for a bit of 0
     - sky130_fd_sc_hd__conb_1 ``g_bit[i].u_tie``, the bit on HI or LO
     - Minor revision of ``id``, one tie cell a bit. The sky130 cell has
       both pins, so a bit can be rewired in metal. The reference is never
       placed and takes the cell of the bit's value.
   * - Clock buffers
     - none
     - the library's clock buffers and inverters, sky130_fd_sc_hd__clkbuf_1
       to clkbuf_16 and sky130_fd_sc_hd__clkinv_1 to clkinv_16, chosen by
       the clock tree builder of the layout, then chains of clkbuf_1 below
       early clock gates and at the inputs of early leaves, each ending in
       clkbuf_1 to clkbuf_8 by its load
     - Synthesis maps no clock buffers. The SG13G2 reference is a
       synthesized netlist without a clock tree, and its clock gates and
       mux are unchanged. Release 2.1 adds no clock cell on either kit. The
       sky130 tree keeps to the clock cells of the library, all of which
       stood in the release 2.0 tree beside plain buffers and inverters. The
       tree builder's estimate misreads the routed skew, so the gates and
       then the leaves are balanced again on the extracted wires (Sector
       logic specification, Clock tree and gating).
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

Wrapper ports
~~~~~~~~~~~~~

These two wrappers have the same ports in both kits. ``sl_reset_sync`` has
no parameters, and both of its instances, ``u_core_reset_sync`` and
``u_ring_reset_sync``, take the one form.

================= ================ ===== ===== ==========================================
Wrapper           Port             Dir   Width Use
================= ================ ===== ===== ==========================================
``sl_reset_sync`` ``clk``          in    1     clock of the domain
``sl_reset_sync`` ``rst_n``        in    1     reset from the port, active low
``sl_reset_sync`` ``test_mode``    in    1     passes ``rst_n`` straight to the output
``sl_reset_sync`` ``rst_n_sync``   out   1     reset of the domain
``sl_revision``   ``MINOR``        param 8     minor revision, 0x00 by default
``sl_revision``   ``minor``        out   8     minor revision to the read logic of ``id``
================= ================ ===== ===== ==========================================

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
``build/layout/final.v``, and ``make signoff`` runs both. The testbench
loads every map word that a crossing can read through the ring, then runs
crossings at two per five cycles and at one every two cycles with ring reads
and a threshold write beside them. Both netlists start from unknown memory
contents. A ring run follows, with a control write at hop counts 0 and 1, in
which the ring reset is released in each of 12 cycles around the frame (24
releases) and asserted at four points of it (8 assertions).

The sky130 cells run as unit-delay functional models. The SG13G2 cell models
have no delays, so their flip-flops are given 1 ns from clock to output by
an SDF file, to keep the gated and free clock branches from racing.

============================================== ==============================
Figure                                         Result
============================================== ==============================
SG13G2 cells (SRAMs included)                  44,212
SG13G2 registers                               10,245
SG13G2 area                                    2.62 mm²
Setup slack at 9.98 ns, slow corner (estimate) +1.63 ns
Map and register writes through the ring       2,521
Crossings                                      1,350
Core cycles and ring cycles compared           155,163 and 38,712
Ring run: core and ring cycles compared        6,609 and 1,649
Mismatches                                     0 in the workload and ring run
Altered netlist, two pT bits exchanged         98 mismatches, run fails
============================================== ==============================

The slack is the synthesis estimate of wires, clock tree and port buffers,
because the reference is never placed. ``make reference_bad`` exchanges
bits 11 and 12 of ``cand_first`` in a copy of the reference netlist and
passes only when the comparison fails on it. Only ``PIVOT_PASSES`` = 1 is
compared, and only functional models are run.
