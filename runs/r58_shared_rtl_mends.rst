Mends of the shared RTL, releases 3.2, 2.1 and 4.1
==================================================

Two faults stood in the RTL that every cell shares, from release 1.2 on. A core reset could rewrite the held answer word of a register read whose answer toggle was still crossing to the ring side, and periodic data locked the match search into strings of 3 and 4 bytes. This record holds the runs that brought each offered cell to the mends: the grade's layout as release 3.2, also signed off as the base at 100 MHz, release 2.1 of the derivative W256 from release 2.0's commit, and release 4.1 of the portrait derivative. The design is in *Cumbres-CMP specification*, section Mends of the shared RTL.

Cause and fix
-------------

* Held answer word. The access gate opens while the core reset is asserted, so that the register file is cleared, and the held answer word loaded at every edge of it. During a reset it took the reset value of the register that the pending request addressed. The word now has a gate of its own, enabled by ``access_valid`` alone. A first form put an enable on the word, which synthesis turned into four gates behind the access gate. In the portrait derivative that raised the access gate's tree to 3.06 ns before balancing, against 2.32 ns in release 4.0 (run r59).
* Match search. The S2 read followed the match state registered before the step in S4, so a new string had no read at its own distance for two steps and ended at its look-ahead. The S2 read now follows the loop's next state.

.. list-table::
   :header-rows: 1

   * - bench, on the base's RTL
     - before the mends (commit 0e6ccb1)
     - after (commit a52c1fc)
   * - ``cmp_ring_reset_answer_tb``, 80 reset delays
     - 18 answers ``B1 00 02`` with 32'h0000_0400, for delays of 160 to 228 ns
     - 40 not-ready, 40 with 32'h0000_02B8
   * - ``cmp_period_ratio_tb``, the 31-byte pattern
     - 503 payload bytes (2.04:1)
     - 135 bytes (7.59:1)
   * - ``cmp_period_ratio_tb``, 200 random periods from 19 to 100
     - 3 frames over 256 bytes (513 to 532)
     - largest 232 bytes

Sign-off's mutant draw on the mended RTL left lane 0's hash bit 1 stuck at 1 alive (survivor 19 at the grade, 20 at release 2.1), since the locked bench's repeat figure no longer depends on it. ``cmp_hash_rows_tb`` fails on it (no string for either planted repeat) and passes on the RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - r58
     - working tree on 0e6ccb1
     - ``make DESIGN=cumbres_cmp_s125 gds``, then ``final-timing``, with the enable form of the answer word and with its own gate
     - setup +0.180 and +0.190 ns at slow (the new worst class ``s4_history`` to ``s3_read0_mask``, +0.184 ns); register target 2.359 and 2.422 ns against release 3.1's 2.354
   * - r59
     - working tree on 0e6ccb1
     - ``make DESIGN=cumbres_cmp_p125 gds``, enable form and own gate
     - register target 3.063 ns (the access gate's tree) and 2.410 ns; routed, setup +0.22 ns at slow; port registers 2.578 and 2.587 ns at slow west and east in the own clock report, against 2.459 and 2.528 ns for release 4.0's layout rebuilt here
   * - r60
     - working trees on a52c1fc
     - tree trials, ``make DESIGN=cumbres_cmp_s125 gds`` and ``make DESIGN=cumbres_cmp_p125 gds`` (below)
     - see the table of tree trials
   * - r61
     - working tree on 30d013d
     - ``make DESIGN=cumbres_cmp_s125 signoff`` on the trial with anchors and the first fanout count
     - **SIGNOFF PASS cumbres_cmp_s125: 32 passed**; own checks failed ``dropin-lef-compare`` (30 pin values over release 1.2's) and ``dropin-lef-compare-3.0`` (``core_rst_n`` and ``scan_in[6]``)
   * - r62
     - working tree on 30d013d
     - ``signoff run signoff/cumbres_cmp.toml`` on r61's layout, the base at 100 MHz
     - 31 passed, record failed (the figures were release 1.2's)
   * - r63
     - working tree on 30d013d
     - ``make release-2.1-signoff SIGNOFF_FLAGS=--record``
     - **SIGNOFF PASS cumbres_cmp_w256: 29 passed**; library check failed, since the extracted commit could not rebuild release 1.1 from git; with release 3.2's base views it passes
   * - r64
     - working tree on 30d013d
     - the port stage with ``core_rst_n`` and ``scan_in[6]`` put back at release 3.0's places
     - stopped: release 3.0's cell of ``core_rst_n`` overlaps the cell that ``test_mode``'s row keeps (DPL-0033); not adopted
   * - r65
     - working tree (layout scripts as in 1484453)
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--record THREADS=4 LAYOUT_THREADS=8``
     - **SIGNOFF PASS cumbres_cmp_s125: 31 passed; not applicable: rebuilt, levels, record**; final DEF md5 e193a118; own checks failed only ``dropin-lef-compare`` (30 values) and ``dropin-lef-compare-3.0`` (three pins), both in ``signoff/pending``
   * - r66
     - working tree (layout scripts as in 1484453)
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=4 LAYOUT_THREADS=8``, the base at 100 MHz on r65's layout (rebuilt to the same DEF)
     - **SIGNOFF PASS cumbres_cmp: 31 passed; not applicable: rebuilt, levels, record**; own checks PASS
   * - r67
     - working tree (layout scripts as in 1484453)
     - ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--record THREADS=4 LAYOUT_THREADS=8``
     - **SIGNOFF PASS cumbres_cmp_p125: 30 passed; not applicable: frozen, rebuilt, levels, record**; own checks PASS; port skew 0.283 ns against the project's bar of 0.25 ns. A first sign-off of this layout before the recovery repair failed ``slack`` on the reset's recovery (−0.098 ns, three window flops)
   * - r68
     - 756a1ff
     - ``make release-2.1-signoff SIGNOFF_FLAGS=--release THREADS=4``
     - **SIGNOFF PASS cumbres_cmp_w256: 30 passed; not applicable: lock, frozen, rebuilt, levels** (record compared with r63's); own checks PASS, the library check against release 3.2's views among them. The lock is not applicable because the extracted commit has no locked limits beside it
   * - r69
     - 756a1ff
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release THREADS=4 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - **SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels** (record compared with r65's); the same final DEF as r65 (md5 e193a118); own checks failed only the two listed in ``signoff/pending`` (30 and 3 differences), the others pass
   * - r70
     - 756a1ff
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=4 LAYOUT_THREADS=8`` in the same clone after r69
     - **SIGNOFF PASS cumbres_cmp: 32 passed; not applicable: rebuilt, levels** (record 28 of 28, compared with r66's); own checks PASS
   * - r71
     - 756a1ff
     - ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--release THREADS=4 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - **SIGNOFF PASS cumbres_cmp_p125: 31 passed; not applicable: frozen, rebuilt, levels** (record compared with r67's); the same final DEF as r67 (md5 c7524444); own checks PASS
   * - r72
     - the patch of the commit titled "Releases 3.2, 2.1 and 4.1"
     - ``signoff run signoff/cumbres_cmp_w256.toml --only faults`` in release 2.0's commit with the patch, after r68's draw left survivor 109 (node 45 of the first-stop search's level 2, left half stuck at 0), which ``cmp_replay_first_tb`` fails on (17 errors)
     - faults PASS, 9 of 9 (``SIGNOFF PARTIAL``, as ``--only`` gives); the patch then carries the mutant ``tb/mutants/replay_first_node_stuck.patch`` and its row in the derivative's fault table

Tree trials, run r60
--------------------

.. list-table::
   :header-rows: 1

   * - tree
     - grade, register target at slow
     - derivative P125, register target at slow, and what followed
   * - release 4.0's tree
     - 2.422 ns (a gate's tile at the end of a 0.8 mm detour)
     - 2.410 ns (a 3-pin tile whose node stands 355 um south of it); routed
   * - compressor tap as the first node
     - 2.368 ns
     - not built
   * - part on its node or the incoming net, no fanout count
     - 2.399 ns, the sizing stage stopped on fanout 9
     - 2.313 ns; routed
   * - also on the points above, fanout counted twice
     - 2.396 ns, signed off in r61
     - 2.285 ns; global route failed in the manager's region
   * - incoming net only, fanout counted twice
     - not built
     - 2.262 ns; the sizing stage ended at −0.13 ns after its reroute
   * - tiles only on the incoming net
     - not built
     - 2.419 and 2.430 ns
   * - nodes at the sink nearest the median
     - 2.369 ns
     - 2.472 ns; the node still moved 355 um in legalization
   * - adopted: anchors outside the portrait outline, fanout counted once
     - 2.368 ns (the odd banks' trunk plus the lead)
     - 2.313 ns; the sizing stage found two nets at 0.339 and 0.318 pF after its reroute and, with the repair of limits on the routed wire, ended at +0.20 ns

What failed or went unchecked
-----------------------------

* The port stage cannot put ``core_rst_n`` and ``scan_in[6]`` back at release 3.0's places, so the grade's LEF has two partial areas over both earlier releases' (``signoff/pending``).
* The trials were judged at the tree stage and by the flow's own timing. Only the adopted trees were signed off.
