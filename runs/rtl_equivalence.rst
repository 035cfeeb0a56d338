Release 2.0 RTL against release 1.2
===================================

Release 2.0 folds the ring frame drop and the synchronous ring reset of
release 1.2 into the sources, and its id register takes the minor revision
from the tie cells of ``sl_revision``. Run rtl_equivalence proves that the
release 2.0 RTL equals the RTL of release 1.2 register by register and at
every output, apart from the id term of ``read_value``. ``make
rtl-equivalence`` runs it and writes ``build/rtl_proof/record.txt``, and
``make rtl-equivalence-bad`` is its bad case.

Sides
-----

=========== ================================================================== =====
Side        Sources                                                            Files
=========== ================================================================== =====
release 1.2 ``rtl/`` of commit 7a9fd7b (7a9fd7bd05de29ad...), taken from git   16
            history, with ``eco/ring_frame_drop.patch`` and then
            ``eco/ring_reset_sync.patch`` of that commit applied
release 2.0 ``rtl/`` of the working tree at HEAD febeac0 with no local change, 17
            the file list ``RTL`` of the Makefile (sources SHA-256
            766342a1b5b278fc...)
=========== ================================================================== =====

The patches also change ``tb/`` and ``tests/reference/``, so these folders
are extracted from the commit as well and the patches apply whole. Only
``rtl/`` is read. Where the commit is not in the history of the clone, the
rule stops with the line below (tried with a commit id that the clone
lacks, log ``build/rtl_proof/logs/rtl_equivalence_no_commit.log``)::

    rtl-equivalence: commit 0123456789abcdef of release 1.2 is not in the history of this clone

Method
------

The equivalence checker takes the word-level reference of synthesis as the
golden design only. As a candidate it is refused (exit 3 in a trial by
hand, ``build/rtl_proof/trial_reference_candidate/run.log``). The release
2.0 side is therefore synthesized with the project's synthesis script,
which keeps every register under its RTL name and polarity, and that one
netlist is proved twice with the job of ``make equivalence``: against the
reference of release 2.0 and against the reference of release 1.2. Both proofs are strict and pair the
same registers. A netlist that equals both references at every paired
register and every output makes the two references equal there, which is
the claim.

================================ =============================================
Setting                          Value
================================ =============================================
registers                        paired one to one, strict
clocks                           ``core_clk``, ``ring_clk``
held inputs                      ``scan_en`` = 0
removed output                   ``scan_out``, from both references and the
                                 netlist
glitch and crossing rule         off
threads, budget                  4, 600 s wall for each proof
================================ =============================================

Each proof must exit 0. A difference (1), no answer within the budget (2)
and every other exit fail the target, and the second proof runs whatever the
first gives.

Cut of the id term
------------------

=========== ================================================================
Release     Term of ``read_value`` in ``rtl/sl_config.sv``
=========== ================================================================
1.2         ``({32{select_id}} & BLOCK_ID)``
2.0         ``({32{select_id}} & {BLOCK_CODE, REVISION_MAJOR, revision_minor})``
both copies ``({32{select_id}} & id_word)``
=========== ================================================================

``id_word[31:0]`` is a new input of ``sl_config`` and of ``sector_logic`` in
both copies. The decode of ``select_id``, the read multiplexer and the read
data registers stay in the proof, and only the value of the id word is left
out. The copies are written by sed into ``build/rtl_proof/sides/``, and a
grep for ``id_word`` in each copy stops the rule where a substitution did
not happen. Nothing in ``rtl/`` is changed. With the cut, nothing reads
``revision_minor``, and neither the release 2.0 reference nor the netlist
holds the tie cells of ``sl_revision``.

Register map
------------

============================== ============================================= =======================================
Release 2.0                    Release 1.2                                   Cells (1.2, then 2.0)
============================== ============================================= =======================================
``u_core_reset_sync.u_first``  ``u_core_reset_sync.g_sync_assert.u_first``   dfxtp_1, dfxtp_1
``u_core_reset_sync.u_second`` ``u_core_reset_sync.g_sync_assert.u_second``  dfxtp_1, dfxtp_1
``u_ring_reset_sync.u_first``  ``u_ring_reset_sync.g_async_assert.u_first``  dfrtp_1 with RESET_B tied high, dfxtp_1
``u_ring_reset_sync.u_second`` ``u_ring_reset_sync.g_async_assert.u_second`` dfrtp_1 with RESET_B tied high, dfxtp_1
============================== ============================================= =======================================

The checker has no register map, so the four cell instances are renamed in
the copy of the netlist that the release 1.2 proof reads
(``scripts/rename_cells.py``, which stops unless each name is exactly one
cell instance). The references keep their names. A trial with the netlist
not renamed also passed against release 1.2, with the same 10,368 pairs
(``build/rtl_proof/trial_no_map/run.log``). The checker therefore pairs
these flops without the map as well, and the map makes the pairing explicit
without deciding the result.

Results
-------

Run on a clean build folder, log ``build/rtl_proof/logs/rtl_equivalence.log``:

================ ==== ========== ========== ====== ===== ======= ======= ======
Netlist against  Exit Registers  Unpaired   Output Macro Compare Checker Step
                      paired     (ref, net) bits   pins  points  (s)     (s)
================ ==== ========== ========== ====== ===== ======= ======= ======
release 2.0      0    10,368     4, 0       58     708   1,161   2.4     4
release 1.2      0    10,368     4, 0       58     708   1,163   3.4     5
================ ==== ========== ========== ====== ===== ======= ======= ======

Synthesis of the release 2.0 side took 13 s on 4 threads, and the whole
target 22.8 s. The make output ends with::

    equivalence: PASS, build/rtl_proof/proof/synthesis/sector_logic.v equals the RTL register by register (3 s)
    equivalence: PASS, build/rtl_proof/proof/sector_logic_1_2.v equals the RTL register by register (4 s)
    result: PASS

The four unpaired registers of each reference are ``best_position[0]`` and
``second_position[0]`` of ``u_roi_former.g_half[0].g_group[0]`` and
``u_roi_former.g_half[1].g_group[0]``, which synthesis removed as unread
(``build/rtl_proof/proof/synthesis/registers.tsv``). Release 1.2 has two
compare points more than release 2.0, which matches the RESET_B pins of its
two dfrtp_1 flops.

Bad case
--------

``make rtl-equivalence-bad`` copies the release 2.0 side, undoes the frame
drop in ``sl_ring_node`` (``ring_out_frame <= ring_in_frame;`` in place of
``ring_in_frame & (byte_count != PAST_END)``), synthesizes that copy and
runs the same proof. It passes only where the netlist still equals its own
bad RTL (exit 0), the proof against release 1.2 ends in a difference
(exit 1) and the report names ``ring_out_frame``.

============================== ======= ===== ===================== ========= ================================================
Case                           Exit,   Exit, First difference      1.2 proof Log
                               own RTL 1.2                         (s)
============================== ======= ===== ===================== ========= ================================================
frame drop undone              0       1     ``ring_out_frame``,   8         ``build/rtl_proof/logs/rtl_equivalence_bad.log``
(``rtl-equivalence-bad``)                    frame 2
ring reset synchronizer on     0       1     ``ring_out_data[1]``, 44        ``build/rtl_proof/logs/trial_reset.log``
``core_rst_n`` (trial by hand)               frame 1
============================== ======= ===== ===================== ========= ================================================

The whole bad target took 22.2 s and ended with::

    equivalence: FAIL, build/rtl_proof/proof_bad/sector_logic_1_2.v differs from the RTL (7 s), see build/rtl_proof/proof_bad/release_1_2/run.log
    rtl-equivalence failed at ring_out_frame on the release 2.0 copy without the frame drop, as it must

The trial moved the ``rst_n`` connection of ``u_ring_reset_sync`` in
``sector_logic.sv`` to ``core_rst_n``. That pin feeds the first stage and
the test mode bypass, and the report points at the bypass multiplexer
``u_ring_reset_sync.u_bypass``. The trial is not a make target.

Not covered
-----------

The proof leaves out the following:

* the value of the id word, that is ``BLOCK_CODE``, ``REVISION_MAJOR``
  (0x01 in release 1.2, 0x02 in release 2.0) and the eight tie cells of
  ``sl_revision``
* scan, because ``scan_en`` is held at 0 and ``scan_out`` is removed
* glitches on clocks and resets, and the crossings between ``core_clk`` and
  ``ring_clk``
* the four unread registers of ``sl_roi_former`` named above
* the contents of the twelve memories, which are compared at their pins
* the IHP wrappers in ``rtl/ihp/``, which the patches of release 1.2 also
  change, and every ``PIVOT_PASSES`` other than 1
* timing and the layouts of either release

The release 2.0 RTL is never the candidate of the checker itself. The claim
rests on the two proofs reading the same netlist, apart from the four
renamed instances.
