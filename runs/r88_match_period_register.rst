Match reads at the period of periodic data, releases 3.4, 2.3 and 4.3
=====================================================================

Periodic data of few byte values still took more than 256 payload bytes for a 1,024-byte frame after releases 3.3, 2.2 and 4.2, against *Cumbres-CMP interface*'s 4:1 for any data with a period of 100 bytes or less. This record holds the runs that traced the causes, mended them in the RTL that every cell shares, and brought each offered cell to the mend: the grade's layout as release 3.4, also signed off as the base at 100 MHz, release 2.3 of the derivative W256 from release 2.0's commit, and release 4.3 of the derivative P125. The design is in *Cumbres-CMP specification*, sections Match search and Mends of the shared RTL.

Causes and mend
---------------

Three patterns of periods 28 (two byte values), 36 (three) and 85 (sixteen) took 374, 284 and 261 payload bytes in every configuration. A trace of the decision loop (``rtl/cmp_match_decide.sv``) at the step in S4 showed three causes:

* The step after the one that opens a far string was read for the state before, so it met the string only through the look-ahead. In the period-85 frame a string at 85 opened with its candidate at byte 1 of its word ended at 3 bytes, and (85,3) and a literal then repeated.
* The register copy won lane 0's new string on an equal run, and on runs that the end of the history word cut, against the distance at which the data goes on.
* After a string from the register copy or from a head off the period, the reads went back to the heads, which with few byte values point one period back only by chance (the last insert of every three-byte text lies within the period).

The mend (commits 82aa308, 8705a34 and b5531f3) keeps the reads on the period:

* A period register in the decision loop holds a far distance: that of a string of distance 16 or more that reaches 8 bytes (sure at once), or, while it is empty and the open string is below 16, that of a far copy 1 read whose word meets lanes 1 to 3. A copy 0 read there that meets lanes 0 and 1 and every other lane of its word makes it sure, and one that misses lane 0 or lane 1 within the frame empties it.
* A step that does not continue a far string reads the register's distance with copy 0, in place of lane 0's head.
* Copy 1 of such a step reads the distance of copy 0's read in the step before, in place of lane 1's head, where that read was a far head candidate or at the period and its word ends at byte 1 or 2 of the step before's lanes. Copy 1 also compares lane 0 where its word holds that byte.
* A copy 0 read at a sure period that meets every lane of its word wins lane 0's new string over the register copy.
* A one-byte string of lane 1 whose lane 2 a history copy read at its distance and found different is not followed, so the reads of the step after next stay on the heads.
* The hold after a string at the 22-byte maximum (releases 3.3, 2.2 and 4.2) is removed: the period register and copy 1's read make the same reads there, and every probe frame took the same payload with and without it.

.. list-table::
   :header-rows: 1

   * - bench or probe, on the base's RTL
     - before (3f020e8)
     - after (8705a34's RTL)
   * - ``cmp_period_ratio_tb``, periods 28, 36 and 85 (after a reset; with idle cycles; after a frame of the 31-byte pattern)
     - 374, 284 and 261 bytes in each
     - 123, 127 and 196 bytes
   * - the same, period 20 of two byte values (added for sign-off's surviving mutant 99)
     - 370 bytes
     - 113 bytes (370 with the mutant)
   * - the same, periods 96, 100 and 60
     - 202, 210 and 220 bytes
     - 202, 210 and 140 bytes
   * - ``cmp_period_ratio_tb``, all 229 frames
     - 12 failed
     - all pass; largest of the 200 random frames 215 bytes
   * - ``cmp_match_follow_tb`` (new), the repeat's first string
     - 22 bytes
     - 22 bytes (4 with the S2 reads on the registered match state)
   * - probe: 909 frames of random bytes, periods 10 to 100
     - none over 256 bytes; largest 217
     - none; largest 217
   * - probe: the same with four byte values
     - 243 of 909 over 256 bytes (up to 683)
     - 3 of 909 (up to 271)
   * - probe: the same with sixteen byte values
     - none; largest 219
     - none; largest 213
   * - probe: 200 frames of periods 10 to 100 and 2 to 16 byte values, a quarter after a core reset, idle cycles in every other frame
     - 33 over 256 bytes (up to 547)
     - 10 (up to 408), every one of two or three values
   * - probe: 120 such frames in one stream, idle cycles in every other frame
     - 12 (up to 523)
     - 4 (up to 417)
   * - probe: 40 frames of 1,024 bytes of the specification's text
     - 34,085 payload bytes
     - 33,947 bytes
   * - ``cmp_compressor_tb``: random over four letters; repeated patterns; all phases
     - 1.65:1; 4.31:1; 1.68:1
     - 1.61:1; 4.38:1; 1.67:1

The probes are copies of the period bench, or a bench that reads frames from files, run once and not kept. In the ten frames of the 200-frame probe that still fail, the heads point one period back at no more than 7% of the positions (at none in six of them).

Trials not adopted, each on the probe sets above:

* Copy 1 read the period register in place of lane 1's head: 5 of 100 random-byte frames failed (up to 690 bytes), with a stale distance held across frames.
* Copy 1 read the distance of any far read of the step before, continuation reads too: the text frames grew by 4%.
* Copy 0 stepped through the distances 16 to 100 while the register was empty: 38 of 200 few-value frames and 22 of 100 random-byte frames failed, and the text frames grew by 21%. Taken only where lane 0 had no far candidate, 13 of 200 few-value frames failed and the text frames grew by 3.6%; only there and while the open string was below 16, 11 of 200 failed and the text frames grew by 1.2%, against 14 of 200 without the scan in that configuration.
* Copy 1 read for a lane-1 candidate of the step before as well: ``cmp_match_bound_tb`` lost its lane-1 hit at 2,042, whose head that read took. It is not kept.
* The register also written from copy 0 reads whose word meets all four lanes: the text frames grew by 0.05% and the few-value frames by 0.04%, with the same failures. It is not kept.

Layouts and sign-off
--------------------

The grade's first layout of the new netlist had 10 pin antenna values over both release 1.2's and 3.0's and 33 over release 1.2's. The port stage now puts back release 3.0's cells on ``ack_valid``, ``eg_first``, ``eg_valid`` and ``scan_in[2]`` (``flow/port_places_3_0.tsv``), which leaves 6 and 32. ``core_rst_n``'s cell at release 3.0's place overlaps the cell that ``test_mode``'s row keeps, as in release 3.2; ``ring_clk`` and ``scan_en`` reach no single port cell. Release 3.3 had 2 and 28: this listed item is worse than release 3.3's (``signoff/pending``).

The derivative P125's layouts of two intermediate netlists stopped in the route stage's global route: after the tree, 221 tracks of overflow at the west mouth of the north replay channel, where 924 nets must cross the channel's edge and the router counts 794 tracks. The placements themselves routed without overflow, and the channel held the same cells as release 4.2's. The layout of the adopted netlist routed. Its port skew at slow is 0.268 ns, over the project's bar of 0.25 ns: ``u_compressor.cmp_busy`` takes its clock at 2.163 ns against the port registers' mean of 2.430 ns (one layout, open). Release 2.3's is 0.239 ns, within the bar that release 2.2 missed (0.280 ns).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - r88
     - working trees on 3f020e8
     - ``cmp_period_ratio_tb``, ``cmp_match_follow_tb``, ``cmp_match_bound_tb``, ``cmp_hash_rows_tb``, ``cmp_compressor_tb`` and the probes, before and after
     - see the tables above
   * - r89
     - working trees of two intermediate netlists
     - ``make DESIGN=cumbres_cmp_p125 gds views LAYOUT_THREADS=8``
     - stopped in the route stage's global route (overflow 377 and 409 at the end; 875 and 924 nets across the north channel's edge against 794 tracks); ``placed-route`` of the second placement: no overflow
   * - r90
     - 82aa308
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--record THREADS=4`` and ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on the grade's layout of 82aa308
     - **SIGNOFF FAIL** on mutants alone at both (25 of 30 caught, at least 26): survivor 8 in the register copy's term of the rule that stops following a one-byte string, which steers no read and was taken out (8705a34); faults 15 of 15; grade setup +0.240, hold +0.092 ns, 51.53 mW
   * - r91
     - 82aa308
     - ``make release-2.3-signoff SIGNOFF_FLAGS=--record THREADS=4``
     - **SIGNOFF FAIL** on electrical: ``eg_data[48]``'s port buffer (``sg13g2_buf_1``, 550 um of wire from its pin) drives 321.7 fF, over 300 fF; not kept, the netlist changed
   * - r92
     - working tree of 8705a34
     - ``make bench-quality THREADS=4``
     - mutants 26 of 30 and 17 of 20; survivor 99 (control) inverts the sure period's precedence, and the period bench's period-20 pattern now fails on it (370 bytes)
   * - r93
     - layout at 8705a34, record at b5531f3
     - ``make DESIGN=cumbres_cmp_s125 gds views LAYOUT_THREADS=8``, then ``signoff SIGNOFF_FLAGS=--record``
     - **SIGNOFF PASS cumbres_cmp_s125: 31 passed**; setup +0.153, hold +0.070 ns, 51.29 mW, port skew 0.204 ns, clock slew 124 ps; own checks failed ``dropin-lef-compare`` (33) and ``dropin-lef-compare-3.0`` (10); final DEF md5 4657a328, not kept
   * - r94
     - 8705a34 with release 2.3's patch of that commit
     - ``make release-2.3-signoff SIGNOFF_FLAGS=--record THREADS=4``
     - **SIGNOFF PASS cumbres_cmp_w256: 29 passed; not applicable: lock, frozen, rebuilt, levels, record**; setup +0.334, hold +0.088 ns, 52.89 mW, port skew 0.239 ns, clock slew 75 ps; own checks PASS; final DEF md5 69adac37; its record stands in release 2.3's patch
   * - r95
     - 8705a34's RTL, record at b5531f3
     - ``make DESIGN=cumbres_cmp_p125 gds views LAYOUT_THREADS=8``, then ``signoff SIGNOFF_FLAGS=--record``
     - **SIGNOFF PASS cumbres_cmp_p125: 30 passed; not applicable: frozen, rebuilt, levels, record**; setup +0.129, hold +0.067 ns, 57.61 mW, **port skew 0.268 ns** (``u_compressor.cmp_busy`` at 2.163 ns against the mean of 2.430 ns), clock slew 89 ps, register target 2.330 ns; own checks PASS; final DEF md5 24a92e50
   * - r96
     - b5531f3
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on r93's layout
     - stopped by hand when r97 changed the layout under it
   * - r97
     - working tree of b5531f3
     - the grade's port stage with release 3.0's cells on five more pins
     - stopped: ``core_rst_n``'s cell overlaps the cell that ``test_mode``'s row keeps (DPL-0033)
   * - r98
     - working tree of efcbdf2
     - the grade's port stage with four more pins
     - setup +0.150, hold +0.090 ns in the stage's report; LEF 6 values over both release 1.2's and 3.0's, 32 over release 1.2's; final DEF md5 6012f523 (adopted)
   * - r99
     - efcbdf2
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--record THREADS=4`` on r98's layout
     - **SIGNOFF PASS cumbres_cmp_s125: 31 passed; not applicable: rebuilt, levels, record**; setup +0.153, hold +0.070 ns, 51.29 mW, port skew 0.205 ns, clock slew 124 ps; own checks failed only ``dropin-lef-compare`` (32) and ``dropin-lef-compare-3.0`` (6), both in ``signoff/pending``
   * - r100
     - efcbdf2
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on r98's layout
     - **SIGNOFF PASS cumbres_cmp: 31 passed; not applicable: rebuilt, levels, record**; setup +1.524, hold +0.070 ns, 41.09 mW; faults 12 of 12; own checks PASS
   * - r101
     - e4e936b
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release THREADS=4 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - the same final DEF as r98 (md5 6012f523); **SIGNOFF FAIL** on faults alone, 0 of 16: the disk was full when the fault check copied the project ("No space left on device"), with four release runs side by side
   * - r102
     - e4e936b
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=4 LAYOUT_THREADS=8`` from another new clone
     - stopped in sign-off by the full disk
   * - r103
     - d302d92
     - ``make DESIGN=cumbres_cmp_s125 views`` then ``make release-2.3-signoff SIGNOFF_FLAGS=--release THREADS=4`` from a new clone
     - the same final DEF as r94 (md5 69adac37); **SIGNOFF FAIL** on mutants and faults, both from the full disk
   * - r104
     - d302d92
     - ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--release THREADS=4 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - the same final DEF as r95 (md5 24a92e50); stopped in sign-off by the full disk
   * - r105
     - e4e936b
     - r101's command again in r101's clone, after the earlier builds on the disk were removed (the layout stages were not redone, their inputs being unchanged)
     - **SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels** (record compared with r99's); faults 16 of 16, mutants 26 of 30 and 17 of 20; own checks failed only the two in ``signoff/pending`` (32 and 6 differences)
   * - r106
     - e4e936b
     - r102's command again in r102's clone
     - **SIGNOFF PASS cumbres_cmp: 32 passed; not applicable: rebuilt, levels** (record compared with r100's); faults 12 of 12; own checks PASS
   * - r107
     - d302d92
     - in r103's clone, the command that ``make release-2.3-signoff`` runs in the extracted tree after laying it out: ``make -C build/release_2_3 DESIGN=cumbres_cmp_w256 THREADS=4 LIBRARY_BASE_VIEWS=.../build/s125/layout/views signoff SIGNOFF_FLAGS=--release``, on r103's extracted tree and layout
     - **SIGNOFF PASS cumbres_cmp_w256: 30 passed; not applicable: lock, frozen, rebuilt, levels** (record compared with r94's); faults 13 of 13; own checks PASS, the library check against release 3.4's views among them
   * - r108
     - d302d92
     - r104's command again in r104's clone
     - **SIGNOFF PASS cumbres_cmp_p125: 31 passed; not applicable: frozen, rebuilt, levels** (record compared with r95's); faults 16 of 16; own checks PASS

Release runs
------------

The verdict lines of the release runs, from their logs:

.. code-block:: text

   r105 PASS  faults       16 of 16 items passed, 144 s
        SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels
        verdict: FAIL (32 differences, 460 allowed)
        verdict: FAIL (6 differences, 26 within bound)
        own-checks: FAIL: dropin-lef-compare dropin-lef-compare-3.0
   r106 PASS  faults       12 of 12 items passed, 144 s
        SIGNOFF PASS cumbres_cmp: 32 passed; not applicable: rebuilt, levels
        own-checks: PASS
   r107 PASS  faults       13 of 13 items passed, 146 s
        SIGNOFF PASS cumbres_cmp_w256: 30 passed; not applicable: lock, frozen, rebuilt, levels
        library check: PASS
        own-checks: PASS
   r108 PASS  faults       16 of 16 items passed, 140 s
        SIGNOFF PASS cumbres_cmp_p125: 31 passed; not applicable: frozen, rebuilt, levels
        own-checks: PASS
