Design review
=============

Each row below is a case in which the plan of the sector logic failed, or
was found to hold, when worked through step by step. Up to R20-4 the fixes
are part of the Sector logic specification or the Sector logic interface of
release 2.0, and the last column names what covers the case on the release
2.0 sources and layout (a run of the sign-off testbench by its plusargs, an
own make target or a sign-off check), or says that no test does and why. The
rows of the review of release 2.1 give fixes that are part of the documents
of release 2.1 where a document changed, and their last column names a test
or run of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - With the strobe stopped, a ring write opened the root gate through the
       synchronized request, but the acknowledge register sat below that
       gate. When the request fell the enable fell with it, the acknowledge
       never returned low and map loading stopped after the first word. After
       a core reset the flag that records the request seen low was never
       clocked, so the first access hung.
     - The core side of the handshake is on the free branch, and the root
       gate stays open while the handshake is busy on either side
       (Sector logic specification, Clock tree and gating).
     - With the strobe stopped: run ``+test=ring +seed=2`` (back-to-back
       writes and reads), run ``+test=review +seed=7`` (accesses after a
       core reset and after a ring reset), and runs
       ``+test=reset_transfer +seed=6`` and ``+test=readback_reset +seed=10``
       (a ring reset in each ring cycle of a write, a readback and their
       handshakes). Run ``+test=resets +seed=5`` sends a frame in the first
       ring cycle after a ring reset and after both resets, with crossings
       flowing.
   * - DR-2
     - high
     - A bank gated by its own valid bit could not clear that bit. A crossing
       then repeated down the pipeline, ``cand_strobe`` stayed high and the
       root gate never closed. Output data registers without reset kept their
       start value while ``cand_strobe`` was low, and with two passes the
       second half of the pivots was lost.
     - Valid bits, ``cand_strobe`` and the counters are clocked in every
       cycle of the root gate. Each datapath bank is gated by the valid bit
       entering it, held for both cycles with two passes. The output data
       bank is reset, is enabled by the entering valid or ``cand_strobe``,
       and loads zero when nothing enters.
     - Run ``+test=workload +seed=1`` (two crossings per five cycles, then
       one per two), with the candidate check of every run, which requires
       both words to be zero in every cycle without ``cand_strobe``. make
       bench-two-pass at two passes. The sign-off gatesim check runs every
       run on the synthesized and final netlists from three random starts
       and from all ones.
   * - DR-3
     - high
     - ``hit_strobe`` drove the root gate enable. Its 4.0 ns input delay
       counts from the mean clock arrival at the registers, a whole insertion
       delay (2 to 4 ns at ss) after the root gate, which left about 1 ns for
       1.2 to 1.8 ns of buffers, wire and OR gate.
     - The input registers sit on the free branch under leaf gates enabled
       by ``hit_strobe``. The root gate opens from the edge-1 valid in time
       for edge 2, and the latency is unchanged.
     - Sign-off slack in every mode and corner, whose setup checks cover
       ``hit_strobe`` at the input leaf gates and the enable of the root
       gate, and the early sign-off of CI on the placement (make ci-early).
   * - DR-4
     - high
     - The executing node forwarded hop count 0, so every later node also
       executed the frame and a fetch returned the answer of the last node in
       the chain.
     - The executing node forwards hop count 255, and a chain holds at most
       255 nodes.
     - Run ``+test=ring +seed=2`` (frames with hop counts 255 and 1 to 254).
       Every run checks the hop byte of each frame that it sends, 255 after
       hop count 0.
   * - DR-5
     - high
     - The reset synchronizers are on the scan chains. In shift, a 0 passing
       through a synchronizer output cleared the valid and control registers
       on the same chains, and in capture it cleared the state just captured.
     - With ``test_mode`` high each domain reset comes from its port, which
       the tester holds inactive, and the synchronizer registers are plain
       data on the chains. The bypass is listed as a test-mode crossing.
     - make check-scan, whose shift simulation through the 16 chains passes
       both values through each of the four reset synchronizer registers.
   * - DR-6
     - medium
     - A write frame carried its status out with byte 1, but the request rose
       only after byte 7. A core reset in between gave an accepted status and
       then dropped the write, so a map word could stay stale without notice.
     - The status byte says only whether the node took the command, and a
       later fetch returns the outcome. A write cut by a core reset reports
       aborted (R2-3).
     - Run ``+test=reset_transfer +seed=6``: a core reset in each ring cycle
       of a write frame and its handshake, each followed by a fetch.
   * - DR-7
     - medium
     - ``scan_en`` was held static in every mode. The check for unconstrained
       paths fails where an inserted scan enable is held constant, and the
       paths from ``scan_en`` into capture were never timed.
     - ``scan_en`` is left free in capture mode and timed against its port
       budget. ``test_mode`` stays static in every mode.
     - Sign-off constrained and slack checks in capture mode, and the early
       sign-off of CI (make ci-early).
   * - DR-8
     - medium
     - The memory timing view limits the address and mask pins to a 0.04 ns
       transition, which no sky130_fd_sc_hd driver meets through one
       multiplexer at ss. The electrical check fails on all 264 such pins (22
       per macro) and the flow's repair stops. Port 1 address pins also lie
       on three edges of the macro.
     - These pins are macro pin exceptions held to the transition limit of
       the constraints. The flow reads run-time copies of the timing view
       without that limit and of the LEF with antenna gate area added. A
       strong driver is placed at each pin, and the port 1 address register
       is split by edge.
     - Sign-off electrical and antenna checks, and make check-sram-slew
       (R3-3).
   * - DR-9
     - medium
     - With separate north and south bands, the estimated 0.8 mm² of cells
       filled only about 40% of the area outside the macros and channels, so
       55% utilization and a 1.4:1 outline could not both hold.
     - The ring, configuration and inner logic move into the west band. The
       band width follows the first synthesis at 55% and the height follows
       the memory stack (Sector logic specification, Floorplan).
     - make check-floorplan on the placement. It passes the utilization of
       the west band and reports the aspect ratio open, which is listed as
       an open item (floorplan_aspect_ratio).
   * - DR-10
     - medium
     - A memory clock pin behind its own gate sat one tree level above the
       capture registers beside it, 0.34 to 0.48 ns early at ss, which is
       most of the 0.6 ns skew limit.
     - Each memory clock gate is matched in cell and load to a bank gate, and
       the memory clock pins are balanced with the register tree.
     - make check-skew at ss, tt and ff, over every core_clk register clock
       pin and the 24 memory clock pins.
   * - DR-11
     - medium
     - A candidate of pT class 0 kept its valid bit, could be confirmed, and
       then outranked a real candidate, because confirmation is the first
       sorting key.
     - A candidate whose pT class is 0 or below the output threshold is
       dropped at edge 9, before confirmation and sorting.
     - Run ``+test=review +seed=7``: two confirmed candidates of pT class 0
       and an unconfirmed one of class 12 in one crossing, at output
       thresholds 0 and 1.
   * - R2-1
     - high
     - An asynchronous core reset during a memory write could pulse a memory
       clock or change its controls inside the setup window, and so corrupt
       a word without any report.
     - The assertion of the core reset passes through the two-stage
       synchronizer as well as its release, so the domain enters and leaves
       reset at a clock edge. An access latched at an edge completes, and the
       clearing of its controls after that edge is a timed path.
     - Sign-off slack (recovery, removal and the memory pin checks through
       the reset tree), the sign-off crossings check of the reset
       synchronizers, and runs ``+test=resets +seed=5``,
       ``+test=reset_transfer +seed=6`` and
       ``+test=both_resets_transfer +seed=3``.
   * - R2-2
     - high
     - A ring reset during a map readback with the strobe stopped could leave
       the access half done under a closed root gate. The next write was then
       acknowledged falsely.
     - The core keeps an access-active flag on the free branch and includes
       it in the root gate enable. It finishes an access whose request was
       withdrawn, raises no acknowledge for it, and takes no new request
       while one is active.
     - Runs ``+test=review +seed=7`` (six ring resets during readbacks with
       the strobe stopped, each followed by a write whose outcome must be
       done) and ``+test=readback_reset +seed=10`` (a ring reset in each
       ring cycle of a readback), and make bench-gate, which also observes
       the root gate (R3-1).
   * - R2-3
     - medium
     - The fetch status busy meant both an access in progress and an access
       dropped by a core reset.
     - A separate status, aborted (0xC), is held until the next accepted
       command. Busy means only an access in progress.
     - Run ``+test=reset_transfer +seed=6``: a core reset in each ring cycle
       of a write frame and its handshake, then a fetch, which must give
       done or aborted.
   * - R2-4
     - medium
     - A ring reset of one node cut a frame short, and the next node executed
       it with the missing bytes read as zero.
     - ``ring_in_frame`` is high for all eight bytes, with a low cycle
       between frames. A node starts a frame only after a low cycle and
       executes only a frame of exactly eight bytes.
     - Run ``+test=ring +seed=2`` (frames of 1 to 7 and of 9 to 12 bytes,
       none executed), and part ring_reset_assert:12 of run
       ``+test=ring_reset_release:11,ring_reset_assert:12``,
       which cuts frames with a ring reset.
   * - R2-5
     - medium
     - With two passes, a dropped strobe could overwrite the input register
       while it is held for the second pass.
     - No change was needed. The input register gates are enabled by
       ``hit_strobe`` only while the edge-1 valid is low, so a dropped strobe
       never loads them.
     - Run ``+test=overrun +seed=4`` (strobes one cycle apart) on the
       one-pass build, and dropped_strobe:11 on the two-pass build (make
       bench-two-pass, R3-2). dropped_strobe is not a run of the sign-off
       testbench.
   * - R2-6
     - medium
     - Duplicate removal was undefined for three adjacent candidates.
     - The specification defines adjacency with diagonals, the ranking order
       (confirmation, pT class, RoI number) and the rule that only a
       surviving candidate removes a neighbour, and gives an example.
     - Run ``+test=review +seed=7``, with the three-column example of the
       specification.

Review of the signed-off layout
-------------------------------

The layout signed off in run signoff_final was reviewed with its
verification, constraints, own checks and documents.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - medium
     - No test reached review case R2-2. Control mutant 91 (the access-active
       term of the handshake busy flag inverted) survived, although R2-2 was
       fixed by that term.
     - A directed run: strobe stopped, root gate closed, a window or
       confirmation readback accepted, the ring reset alone for eight ring
       cycles at each ring-cycle offset of the access, then a write and its
       readback, with every other watched word unchanged. Built with the
       root gate observed, it also checks that no access is left under the
       closed gate, and that check fails on the mutant's change. The sign-off
       bench may not observe the gate, and at the ports the mutant differs
       only inside the three core cycles in which the core may miss a
       request, so mutant 91 still survives the sign-off mutation check.
     - Run ``+test=readback_reset +seed=10``, which does not catch the
       mutant, and make bench-gate with its bad case bench-gate-bad, which
       puts the mutant's change into a copy of the RTL (R20-3).
   * - R3-2
     - medium
     - PIVOT_PASSES = 2, the lowest accepted size, was never simulated, and
       R2-5 was closed without a test at two passes.
     - The testbench takes the pass count as a parameter, and the two-pass
       build runs the workload (latency 16 cycles, interval 2.0), the overrun
       run and the dropped strobe of R2-5. All pass.
     - make bench-two-pass and bench-two-pass-bad, in CI.
   * - R3-3
     - medium
     - The SRAM view is characterized up to a 0.04 ns input transition, and
       ``addr1[7]`` of window map 2 saw 0.85 ns at ss under the design-wide
       1.0 ns limit, so the view's setup and hold said nothing about it.
     - Every SRAM input but the clocks is held to 0.2 ns, which a buf_2
       beside the pin meets at ss, through the run-time view of the SRAM,
       and repaired to it. The worst SRAM input slew is reported at each
       corner (Port record).
     - make check-sram-slew and check-sram-slew-bad.
   * - R3-4
     - medium
     - check-skew took the sign-off extraction if its file was newer than the
       layout and fell back to wires estimated from the placement otherwise,
       so on a fresh checkout it judged a routed tree on estimates.
     - The finish step writes digests that bind the extraction to its
       layout. check-skew times a routed layout only on the extraction whose
       digest matches, and fails where there is none.
     - make check-skew-bad (a layout without a tree, and a routed layout
       without its extraction).
   * - R3-5
     - low
     - The README counted tap cells toward the 80,000 planned instances and
       called the size met.
     - The planned size is corrected to the 40,000 cells that the full
       function synthesizes to (Sector logic specification, Outline), and
       the README gives the size as synthesized cells.
     - Not tested: a figure of the documents. The sign-off size check
       counts the synthesized cells against twice the planned size.
   * - R3-6
     - low
     - The power sources of the sign-off configuration, written from the
       floorplan, were kept as hand-written data.
     - make power-sources writes them from the floorplan's feed points, the
       configuration says so, and check-layout compares the two.
     - make check-layout.

Review of the clock structure
-----------------------------

The clock section of the specification was changed to balance the tree after
routing, and it was reviewed against the requirements alone. The first review
stopped before its report was complete, and its one finding stands as C-1. A
second review gave the rest.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C-1
     - high
     - The section gave the clock gates no test enable, so in shift a gate
       closed by its scanned enable would skip edges and break every chain
       through the gated branch.
     - The gates' test enable is ``scan_en`` (the wrapper's sdlclkp has
       SCE), which the Test section gave and the clock section now states.
     - make check-scan (shift simulation of the 16 chains).
   * - C-2
     - high
     - The balance stopped on leaf means within 0.3 ns, while the limit is
       over pins, and the section did not say whether the 5% derates count.
       With the derates on 4.4 ns of unshared path, 0.3 ns of leaf spread
       becomes about 0.8 ns.
     - The skew is defined as the spread of the latest arrivals at the pins
       on the extracted wires without derates, which the timing slack pays
       for. The leaf spread is a step, and the skew is judged over the pins
       at every corner.
     - make check-skew; sign-off slack in every mode and corner.
   * - C-3
     - medium
     - Balance at ss was assumed to hold at tt and ff, but the wire part of
       the difference between two leaves does not scale with the cells.
     - tt and ff are judged on their own extraction.
     - make check-skew at tt and ff.
   * - C-4
     - medium
     - The rounds had no exit rule, and a chain far from its leaf could
       slow the edge at the leaf.
     - At most four rounds, then the skew is judged and a miss listed. The
       chain cells go within 15 um of the leaf, and the last drives only the
       leaf's input, so the register pins see the leaf's own edge.
     - make check-skew; sign-off clocks and electrical checks.
   * - C-5
     - medium
     - The clock of the ring domain in shift was not given, and a ring
       register launching into a core register could miss hold.
     - In test modes the mux gives the ring domain core_clk, and the tree
       below the mux is built and repaired with the rest of core_clk.
     - Sign-off slack in the shift and capture modes; make check-scan.
   * - C-6
     - low
     - ``ring_clk`` has no gate, against clock gating throughout.
     - No change: the ring node forwards the frames of other blocks whenever
       the ring runs. The reason is now in the section.
     - Run ``+test=ring +seed=2`` (frames for later nodes forwarded).
   * - C-7
     - low
     - In shift every gate is open, so the memories are clocked with chip
       selects from shifting registers and their words are overwritten.
     - No change: memory contents are not kept through a scan test, and the
       maps are loaded again after it (section and integration notes).
     - Not tested: no simulation runs a scan test with the memories. The
       reload is a step for the integrator (Sector logic integration, Scan
       and test).
   * - C-8
     - low
     - A memory gate could not be matched in load to a bank gate, and only
       one memory clock pin was named.
     - The memory gates are the same cell as the bank gates, both clock pins
       of every memory are sinks, and the balance treats them as leaves.
     - make check-skew (24 memory clock pins counted).
   * - C-9
     - low
     - "Later than the latest leaf" could never hold.
     - The target is the latest leaf mean of the first round.
     - Not tested as a rule. The log of the repair step after routing
       gives the target of each round, and make check-skew judges the skew
       that results.

Review of the ring reset rule
-----------------------------

Release 1.1 changed what a ring node forwards after its ring reset (Sector
logic specification, Ring reset). The changed section was reviewed against
the requirements alone, by working resets released in each cycle of a
frame, frames of 1 to 12 bytes, neighbouring nodes and a core reset at the
same time through it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - F-1
     - high
     - The ring reset clears ``ring_out_frame`` and ``ring_out_data`` at
       once, along paths of different delay. An assertion close to the edge
       at which the next node samples byte 7 of a write can leave that node
       with the frame bit high and some data bits already cleared. It sees
       eight bytes and executes the write with a wrong last byte, and a
       fetch reports done.
     - Closed in release 1.2. The ring reset asserts through its two-stage
       synchronizer at a ring_clk edge, as the core reset does, so the ring
       outputs change only just after an edge and a frame leaves whole or
       cut at a byte boundary (Sector logic specification, Ring reset).
       Release 1.1 kept the hazard of release 1.0 and asked the host to
       assert ``ring_rst_n`` only while no frame passed the node.
     - Part ring_reset_assert:12 of run
       ``+test=ring_reset_release:11,ring_reset_assert:12``:
       the reset asserted 17.5 ns after, 0.3 ns before and 0.2 ns after the
       edge of each byte of a write to this node and of a frame beyond it.
       make bench-netlist runs it on the routed netlist. It fails where the
       ring reset skips its synchronizer (make bench-ring-reset-bad on the
       RTL, bench-netlist-bad on the netlist). make reference adds eight
       such assertions on the IHP reference.
   * - F-2
     - medium
     - "Loaded with ``ring_in_frame`` only while the counter is below nine"
       reads as a load enable, under which ``ring_out_frame`` would stay
       high across the low cycle after a nine-byte frame and merge it with
       the next one.
     - The section says that ``ring_out_frame`` takes ``ring_in_frame``
       while the counter is below nine and 0 otherwise, which is what the
       RTL does.
     - Run ``+test=ring +seed=2``: frames of 1 to 12 bytes, each followed by
       a fetch and a readback, with ``ring_out_frame`` checked in every
       cycle.
   * - F-3
     - medium
     - The interface and the integration notes counted from the rise of
       ``ring_rst_n``. A rise inside the setup window of an edge moves the
       release by one edge, and a frame that the notes promised to pass
       was dropped.
     - Both count in edges from k and say that k can move by one. The
       start-up step asks for ``ring_in_frame`` low at each node for the
       first four edges after the rise, to have no frame dropped.
     - Part ring_reset_release:11 of run
       ``+test=ring_reset_release:11,ring_reset_assert:12``,
       which sweeps the hop byte from edge k-8 to k+4 and checks every byte
       that leaves. make bench-netlist runs it on the routed netlist.
   * - F-4
     - low
     - A frame whose hop byte is sampled at edge k+2 is dropped although a
       low cycle came before it, since that cycle was sampled in reset. The
       interface spoke only of frames under way at the release.
     - The specification and the interface name this case.
     - Part ring_reset_release:11 of run
       ``+test=ring_reset_release:11,ring_reset_assert:12``, hop byte at k+2.
   * - F-5
     - low
     - A frame of ten or more bytes that meets no reset leaves each node cut
       to nine bytes, where release 1.0 forwarded all of it.
     - No change. The cut comes from the byte counter that the rule uses,
       so it needs no register of its own, and no node executes a frame of
       other than eight bytes. The interface states the cut.
     - Run ``+test=ring +seed=2``, frames of 10 to 12 bytes.
   * - F-6
     - low
     - During the synchronizer delay after a core reset asserts, the ring
       node can still accept a request, although the core is in reset.
     - No change. The interface defines acceptance by the synchronized ready
       bit, and a request caught in that window ends with the outcome
       aborted, as in release 1.0.
     - Runs ``+test=resets +seed=5`` and ``+test=reset_transfer +seed=6``.

Checks that held in this review: the synchronizer timing (release at k+1,
first sample at k+2, earliest forwarded hop byte at k+3), a release before
the hop byte, at it and in each later byte, frames addressed to this node
and beyond it, frames of one to nine bytes, back-to-back frames with one
low cycle, a reset of the previous node that cuts a frame, neighbouring
nodes released one or two edges apart, a core reset at the same time, and
the reset length of 320 ns.

Review of the synchronized ring reset
-------------------------------------

Release 1.2 made the ring reset assert at a ring_clk edge. The changed
sections of the specification (Ring reset, Minimum length and the wrapper
table), the interface (the ring reset paragraph and Where requests meet),
the integration notes (Resets) and the new constraint were reviewed against
the requirements alone, by working the reset through at three phases of the
ring_clk period, in each byte of a write to the node and of a frame beyond
it, during the core handshake, with a core reset, with ring_clk stopped,
with short pulses and with neighbouring nodes reset one or two edges apart.
The rows give the state after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R12-1
     - high
     - The integration notes asked the host to confirm only a write that
       did not come back. A write whose last byte the node samples at edge
       j-1 or j comes back whole and is performed, or may be, while a
       later fetch cannot report it.
     - The documents state that a ring reset clears the outcome, so a fetch
       after it returns none, and the host sends every access whose fetch
       returns none again or confirms a write with a read. The interface
       table gives the outcome for each request edge.
     - Part ring_reset_assert:12 of run
       ``+test=ring_reset_release:11,ring_reset_assert:12``,
       which fetches after every reset and expects none, and checks the
       register against the request edge.
   * - R12-2
     - medium
     - The path from ``ring_rst_n`` to the first stage was bounded to a
       whole ring period, so a rise or a fall could count one edge later
       than the documents said, and a frame that the start-up step promised
       to pass could be dropped. The core reset's assertion was given as
       three core_clk cycles, without the pin's one-cycle bound.
     - The path is bounded to 10 ns (``constraints/func.sdc``), and the
       setup window is defined as the last 10 ns before an edge,
       which holds that path. The core reset's assertion is counted as four
       cycles, and the minimum length derivation redone.
     - Sign-off slack and constrained checks on ``constraints/func.sdc``,
       where a ``set_max_delay`` of 10 ns alone times the path. In make
       check-handoff-constraints-bad the hand-off check fails on views
       written with the bound at 40 ns.
   * - R12-3
     - medium
     - The specification said that the path from the second stage through
       the reset pins to ``ring_out_*`` is timed as an output path. The
       timing tools leave clear-to-output arcs out of the path search, so
       it is not.
     - The specification now says that the recovery check times the path to
       the reset pins and that the clear-to-output delay of the registers
       adds under 1 ns, and gives the figures.
     - Sign-off recovery and removal slack, and make
       check-ring-reset-output, which times the path from the second stage
       through the reset pins and clear-to-output arcs to ``ring_out_*`` at
       ss, tt and ff, with the timer's preset and clear arcs enabled,
       against the 16 ns output budget. In its bad case
       check-ring-reset-output-bad it fails with a budget of 39 ns. The edge
       check of every run on the RTL, and of make bench-netlist on the
       routed netlist with unit-delay cell models, requires the outputs to
       change within 2 ns of an edge.
   * - R12-4
     - medium
     - Where requests meet had no row for a core reset and a ring reset
       together during a ring access.
     - Row added: the access is performed whole or not at all, and a fetch
       after both returns none. Release 1.3 adds the registers after both
       resets, the read data register, and the first edges at which each
       port takes a transfer again (Sector logic specification, Both
       resets).
     - Run ``+test=both_resets_transfer +seed=3``: 106 cases of both resets
       held for exactly 320 ns, at power-up and in each ring_clk cycle of a
       write frame, a read frame and its fetch and each core_clk cycle of
       the handshakes after them, with a strobe and a request at the first
       accepting edges. The sign-off build starts it from zero. make
       bench-both-resets runs it from a random two-state start of every
       register, and make bench-netlist on the routed netlist.
   * - R12-5
     - medium
     - The minimum length derivation gave no bound for an access in
       progress, counted the refill of the ready bit, which comes after the
       release, and said that either release synchronizer needs two ring
       cycles.
     - The derivation bounds an access by ten core_clk cycles (seven edges
       of a memory read and two for a free edge), moves the refill to the
       release, and gives each release synchronizer two cycles of its own
       clock.
     - Part ring_reset_assert:12 of run
       ``+test=ring_reset_release:11,ring_reset_assert:12``
       holds each reset for exactly 320 ns, also during the handshake of a
       write, and run ``+test=both_resets_transfer +seed=3`` holds both
       resets for exactly 320 ns in each core_clk cycle of the handshakes.
   * - R12-6
     - medium
     - A reset pulse shorter than 320 ns had no defined outcome. With the
       synchronized assertion a pulse within one setup window can be missed
       altogether.
     - The specification and the integration notes state that such a pulse
       is outside the specification and what it can do.
     - Not tested: the testbench holds every reset for at least 320 ns.
   * - R12-7
     - medium
     - The reset table asked only for core_clk during a core reset, but the
       ready bit reaches the ring node on ring_clk, and with ring_clk
       stopped a request cut by the core reset is never withdrawn.
     - The table and the specification ask for both clocks during a core
       reset.
     - Not tested: the testbench keeps both clocks running through every
       core reset after start-up. Between two parts of a run the ring clock
       stops with no access in flight, and it starts again early in the
       power-up reset of the next part.
   * - R12-8
     - low
     - Wording disagreed: the acknowledge "dropped" against "not sent", the
       request edge named "where it took the reset", "whole and unchanged"
       for a frame whose hop count changes, "status" against "outcome", and
       "its registers" for the cleared registers only.
     - Each wording is corrected.
     - Not tested: a change of wording only.
   * - R12-9
     - low
     - The integration notes asked the host to resend a frame that does not
       come back, with no time after which a frame counts as lost.
     - The notes give it: one ring_clk cycle per node and nine more.
     - Not tested as a rule for the host. Every run checks that the node
       forwards a frame one ring_clk cycle later.

Checks that held in this review: entry at the second edge after a fall far
from an edge or just after one, and at the second or third inside a setup
window, with the next node taking low outputs from edge j+2; a frame whose
last byte is sampled at edge j or earlier leaving whole; later frames
reaching the next node short and not executed; a reset in the low cycle
after a frame leaving that frame whole; the runt request at edge j+1 into a
two-stage synchronizer, with either outcome documented; the release timing
of release 1.1 (first sample at k+2, a hop byte at k+3 after a low cycle
passing); eight cycles giving at least seven low samples and 280 ns in
reset; the core reset chain under half of 320 ns; the hold of the next node
at edge j+1; and neighbouring nodes reset one or two edges apart.

Findings of release 1.3
-----------------------

Release 1.3 added tests and checks on the design of release 1.2. Writing
them and running them on the RTL and on the routed netlist brought up the
rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R13-1
     - medium
     - The timing models of the release 1.2 views were written from
       ``constraints/func.sdc``, whose ring reset bound is 40 ns, while the
       layout was signed off with the 10 ns of its own constraints.
     - The views are written from the constraints that the sign-off
       configuration reads, with a record of each file and its digest. The
       model writer leaves ``set_max_delay`` out, so the bound reaches the
       integrator through the func SDC view (Sector logic integration,
       Hand-off views).
     - make check-handoff with its bad cases check-handoff-bad and
       check-handoff-constraints-bad. In the second the check fails on views
       written from constraints that bound ``ring_rst_n`` at 40 ns, as those
       of release 1.0 did.
   * - R13-2
     - low
     - The ring output edge check of release 1.2 skipped unknown values, so
       an unknown ring output after the reset went unseen.
     - An unknown ring output is a fault once the reset has reached the
       ring registers. The data bytes of a fetch before the first read are
       still skipped on a netlist, because the read data register is not
       reset.
     - The ring output check of every run. It can see an unknown value
       only in the four-state runs on the routed netlist (make bench-netlist
       and the workload run of make check-idle), since the sign-off
       testbench runs in two states. make check-xprop also judges the ring
       outputs for unknown values after the reset.
   * - R13-3
     - low
     - The check that the ring outputs are low just after the second edge
       of a ring reset sampled them at exactly 2 ns, the instant at which
       the unit-delay cell models of the routed netlist clear them, so the
       ring reset runs failed on that netlist in a race.
     - The check samples 1 ps after its window.
     - make bench-netlist, which runs ring_reset_assert:12,
       ring_reset_release:11, resets:5 and both_resets_transfer:3 on the
       routed netlist.

Findings of release 2.0
-----------------------

Release 2.0 was laid out again from sources that hold the ring reset changes
of releases 1.1 and 1.2, and its testbench took in every earlier run. The
re-spin brought up the rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R20-1
     - medium
     - The first placement of the 2.0 netlist held none of the eight
       revision tie cells of ``u_revision``. The tie repair of the layout
       tool had put a new tie cell beside each load and removed ties whose
       loads a neighbour could serve, so one tie could drive a revision bit
       and other logic at once, and a metal revision could no longer move
       one bit alone.
     - The placement sets the eight cells ``dont_touch`` before the tie
       repair. The second placement kept each with its load on the LO pin
       and the HI net without a load (Re-spin of release 2.0, Flow change
       forced by the new netlist), and the layout check gained an item for
       the revision cells.
     - make check-layout, which requires each of the eight cells in place,
       its loads on one pin and the minor revision of the sources, and
       check-layout-bad, which moves bit 0 to its cell's HI pin, where the
       check must fail on the value. The bad case plants no missing cell,
       and no item checks that a revision cell drives only the read
       multiplexer.
   * - R20-2
     - low
     - A plain Verilator build of the release 1.3 testbench did not end.
       Every test was called from one ``initial`` block, so all fourteen
       were inlined into one C++ coroutine of 17.6 MB, which the compiler
       had not finished after 35 minutes at its default optimization. The
       sign-off command compiles such a function without optimization, so
       only the plain build was affected.
     - Each test runs in a process of its own, which waits until the run
       names it. The largest coroutine is 2.5 MB (run review), and the
       plain build ends in 365 s (Bench of release 2.0, Build time).
     - Not tested: the plain build was run once by hand, and no target
       repeats it. The sign-off bench check builds the testbench with its
       own flags.
   * - R20-3
     - medium
     - Control mutant 91 (``active`` inverted in the handshake busy flag)
       still survives the sign-off mutant check. Run readback_reset gained
       the closest test at the ports: a readback withdrawn by a ring reset
       5 to 9 ring cycles after its status byte, then a control write whose
       request rises at edge j of a second ring reset. The mutant performs
       that write, as the design does.
     - No change. A read withdrawn by such a reset leaves at most one gated
       edge, which the synchronized request of the next write covers, so no
       sequence at the ports tells the mutant from the design. It stays a
       survivor for the reason of R3-1 (Bench of release 2.0, Control
       mutant 91).
     - make bench-gate-bad, which puts the mutant's change into a copy of
       the RTL and requires the root gate probe of make bench-gate to fail
       on it. No run of the sign-off testbench catches the mutant.
   * - R20-4
     - low
     - The four-state check failed on the 2.0 layout with unknown ring
       outputs in core cycles 3, 6 and 7. The synchronized ring reset
       clears the ring output registers only just after the second
       ring_clk edge of the reset, and the check judged them before that
       edge.
     - The check judges the ring outputs from the second ring_clk edge
       after the reset (``+ring_settle_edges=2``, which release 1.2 passed
       for its layout, is now its default), and the candidate outputs as
       before (Re-spin of release 2.0, Flow change forced by the new
       netlist).
     - make check-xprop on the routed netlist. Its bad case check-xprop-bad
       leaves a candidate register without reset, so no bad case plants a
       ring output that stays unknown after the second edge.

Review of release 2.1
---------------------

Release 2.1 rebuilds the clock network of the sector logic for power and
keeps the RTL of release 2.0. Rows CP-1 to CP-5 come from the review of the
clock power plan, and rows F20-1 to F20-4 from the review of release 2.0.
The layout figures are those of trial c2, whose final layout the release
build gives byte for byte (Clock power of release 2.1, Result).

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - CP-1
     - high
     - The plan set the minor revision to 0x01. The locked model returns
       0x534C0200 for ``id``, so every read of ``id`` in the sign-off bench,
       the gate-level simulation, the mutant runs and the IHP reference
       would have failed.
     - Release 2.1 keeps ``id`` at 0x534C0200, and its RTL is that of
       release 2.0 (Sector logic specification, Identifier).
     - The sign-off bench and gatesim checks, and the IHP reference run
       (make reference).
   * - CP-2
     - high
     - Gates fed at equal wire length still differ by their own trees: one
       stage below ``u_config.u_control_gate`` with 8 registers, three or
       four below a coincidence bank of 216 and 13 below
       ``u_window_lookup.u_best_gate``. They would arrive 0.5 to 1.4 ns
       apart at ss against the 0.6 ns limit, and delay added above a gate
       switches in every cycle.
     - The builder still balances the gates in the tree. After routing each
       early gate gets a chain at its output, and the leaves take the rest
       (Sector logic specification, Clock tree and gating). Delay built below
       the gates before routing (trial A) and the builder's chains moved
       below their gates (trial D) were tried and lost (Clock power of
       release 2.1, Levers and trials).
     - make check-skew at ss, tt and ff on the release 2.1 layout (0.325,
       0.236 and 0.213 ns in trial c2).
   * - CP-3
     - high
     - The balance chains are added only after routing, so a figure taken at
       the tree stage leaves out the balance cells that a change calls for.
       The trials of release 1.0 ranked the root gate at the centre of its
       sinks better at the tree stage and worse once routed.
     - Every lever is judged on a routed trial with the balance and the
       extraction after routing, by the sign-off ``clock_power_mw``, the
       skew at every corner and the count of balance cells (Clock power of
       release 2.1, Levers and trials).
     - The record Clock power of release 2.1. Trial G repeated the release
       1.0 result, with the root gate at the median of its gates worse once
       routed (16.84 mW).
   * - CP-4
     - medium
     - The distribution above the bank gates never stops at the sustained
       load (295 nets, 33 mm of wire and 128 delay cells in release 2.0,
       about 4.3 mW in the plan's estimate), and copies of a gate add to it.
       New gates for lightly loaded groups found only two counters.
     - A gate is split only where a routed trial shows a net gain, and new
       gates were dropped as a lever. No gate was split, because no split
       was tried. make clock-breakdown gives the distribution 5.14 mW in
       release 2.0 and 4.51 mW in release 2.1, and the trial with the root
       gate at the median of its gates showed that a shorter distribution
       wire came with more delay cells in it.
     - Not tested. The record Clock power of release 2.1 holds no split
       trial.
   * - CP-5
     - medium
     - Reaching the power target lowers ``power_mw`` by about 4.6%, past
       the 2% that the sign-off record check allows, so the release run
       would fail that check.
     - A sign-off run of the 2.1 layout with ``--record`` (signoff_2_1) is
       committed before the release run.
     - The record check of the release run.
   * - F20-1
     - medium
     - The sign-off figure ``clock_skew_ns`` rose to 0.598 ns in release 2.0
       from 0.363 ns in release 1.3, no document gave its span, and make
       check-skew gave 0.354 ns at ss beside it. It was not traced.
     - make clock-skew-trace recomputes the figure from a sign-off run and
       names the two pins, the mode, the corner and the clock that set it.
       In release 2.0 it is core_clk at ss in shift and capture, from
       ``u_ring_node.outcome[2]`` (6.250 ns), a ring register on core_clk
       through the clock mux, to ``u_confirm.dphi_11[10]`` (6.848 ns), and
       0.479 ns without the ring registers. The specification defines it
       beside the core skew and applies no limit to it (Sector logic
       specification, Clock tree and gating).
     - make clock-skew-trace on runs signoff_2_1 and release_2_1 (0.420
       ns, core registers in every mode), and clock-skew-trace-bad, which
       must fail on the figure moved by 2 ps and on the rows of the pins
       within 10 ps of its early end dropped.
   * - F20-2
     - low
     - The four-state check held the ring inputs at 0 during the ring reset,
       so a ring output register without reset loaded a known idle byte at
       the first edge and passed. Its one bad case planted an unreset
       ``cand_first`` register, so the judging of the ring outputs had
       never been seen to fail.
     - The ring inputs are unknown while the ring reset is held, the core
       and ring outputs are counted apart, and the ring outputs are judged
       from half a ring_clk period after the second edge, since the
       unit-delay clear lands 2 ns after it (Sector logic specification,
       Test). A lost reset on ``ring_out_frame`` is still not seen, because
       its D input is 0 while ``byte_count`` is held, and the core inputs
       are still held at 0 during reset.
     - make check-xprop on the routed netlist, and check-xprop-ring-bad, an
       unreset ``ring_out_data[0]`` register in the routed netlist, which
       fails on the ring outputs alone. The old bench passed it.
   * - F20-3
     - low
     - No item of the layout check required a revision tie cell to drive
       the read multiplexer alone (R20-1).
     - The revision item traces the pins of each revision tie cell through
       combinational cells and requires that the one endpoint be the D pin
       of its own ``id`` bit of ``u_config.core_read_data``.
     - make check-layout, and check-layout-bad, whose copy also hangs the D
       pin of a hit map register on revision bit 1, which the check must
       name.
   * - F20-4
     - low
     - CI took 32.8 minutes alone on a clean clone of release 2.0, against
       an aim of 30 minutes, with every step in one sequence.
     - The steps run in two lanes side by side (make ci-lanes), the layout
       lane on 8 cores and the function lane on the rest, each with its own
       log. Every step still runs once, and a failed or unrun step fails CI.
     - A timed CI run of release 2.1, whose time the README gives.

Review of release 2.2
---------------------

Release 2.2 changes the two-pass build and the project's checks, and keeps
the one-pass netlist and layout of release 2.1 byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R22-1
     - medium
     - With two pivot passes the second half of the pivots read the held
       input registers one edge after the first, each half through the live
       channel masks. A mask write at edge 2 of a crossing gave its first
       half the old word and its second half the new one, so strip pivot 40
       counted and strip pivot 56, masked by the same word, did not. The
       one-pass build reads every mask at edge 2 and was not affected, and
       no other configuration value is read at more than one edge.
     - With two passes the masks are applied as the input registers load at
       edge 1, so both halves read one mask value. The latency of 16 cycles
       and the interval of 2 cycles are unchanged, the two-pass build
       synthesizes to 31,608 cells against 31,465 (39,558 at one pass), and
       the one-pass netlist is the same file as in release 2.1.
     - Test mask_race of the testbench in make bench-two-pass, and
       bench-mask-race-bad, which must fail on a copy that masks behind the
       input registers again.
   * - R22-2
     - medium
     - The core reset's clearing of the memory controls was described as a
       timed path, but sign-off leaves clear arcs out of its path search and
       no check timed it. Timed through the clear arcs, setup at ss misses
       by up to 6.135 ns at 131 of 156 memory inputs and gate enables.
     - make check-core-reset-memory times the paths at ss, tt and ff for
       setup and hold. Hold is met at every corner and setup at tt and ff.
       The miss at ss stays listed (core_reset_memory_setup_ss) with its
       figure, and the specification and interface state its effect.
       Clearing the memory controls through timed paths changes the
       netlist and is not part of this release.
     - make check-core-reset-memory, and check-core-reset-memory-bad, which
       must fail at tt with a 9 ns clear arc on the select register of
       window map 0.
   * - R22-3
     - low
     - CI traced no scan chain and read no layer of a routed wire, and the
       floorplan check took the signal layers from the flow's own settings,
       so a change of the stitching or of the routing layers passed CI.
     - The targets of the floorplan, scan and layout checks stand in
       scripts/targets.tcl, which the flow never reads. CI traces the 16
       chains on the placed design (make check-chains), the layout check
       requires every signal wire on met1 to met4, and the floorplan check
       compares the flow's signal layers with the target.
     - make check-chains-bad (a chain that skips a flop, and 60 flops moved
       from chain 1 to chain 0), check-layout-bad (a wire on met5) and
       check-floorplan-bad (settings with met5), all in CI.
   * - R22-4
     - low
     - The interface said that a busy fetch returns the read data of the
       read before it, but a read acknowledged while the fetch passes loads
       its word into the data bytes from that byte on. The number of the
       first crossing after a core reset, the bounds on a fetch and a new
       request after a frame, whether ring_clk may stop, and the edge at
       which a status read takes the counters were not given.
     - The interface and the specification give each (Sector logic
       interface, Outcome and read data, Sequences and Status; Sector logic
       specification, Crossings and Clocks, resets and modes).
     - Documents only.
