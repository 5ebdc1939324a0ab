Match reads after a string at the maximum, releases 3.3, 2.2 and 4.2
===================================================================

Periodic data of some periods still took more than 256 payload bytes for a 1,024-byte frame after the mends of releases 3.2, 2.1 and 4.1. This record holds the runs that found the cause in the match search, mended it in the RTL that every cell shares, and brought each offered cell to the mend: the grade's layout as release 3.3, also signed off as the base at 100 MHz, release 2.2 of the derivative W256 from release 2.0's commit, and release 4.2 of the derivative P125. The design is in *Cumbres-CMP specification*, sections Match search and Mends of the shared RTL.

Cause and fix
-------------

A string that the step in S4 opens is read at its own distance only from the step after next. The step in between was read for the state before, so it meets the new string only through the look-ahead, which holds no lane when the candidate lies at byte 2 or 3 of its history word. Where a string ended at the 22-byte maximum, the state after the step held no open string (or a one-byte string at a distance below 16), so the next reads went to the hash heads while periodic data went on at the same distance. The string after it then ended at 2 bytes, and a one-byte string or a literal followed. A string of distance 16 or more that ends at the maximum within its frame, with both lanes or on lane 0 alone, now keeps the reads on its distance for the next step (``hold_far`` in ``rtl/cmp_match_decide.sv``).

.. list-table::
   :header-rows: 1

   * - bench or probe, on the base's RTL
     - before the mend (commit 5a605aa)
     - after (commit 265c7e2)
   * - ``cmp_period_ratio_tb``, period 96 (after a reset; with idle cycles; after a frame of the 31-byte pattern)
     - 260 payload bytes (3.94:1) in each
     - 202 bytes (5.07:1)
   * - the same, period 100
     - 275 bytes (3.72:1)
     - 210 bytes (4.88:1)
   * - the same, period 60 of four byte values
     - 432 bytes (2.37:1)
     - 220 bytes (4.65:1)
   * - ``cmp_period_ratio_tb``, all 213 frames
     - 9 failed
     - all pass; largest of the 200 random frames 215 bytes
   * - probe: the bench with 900 random periods from 10 to 100 (base, P125 and W256 RTL alike)
     - 7 of 909 over 256 bytes (up to 275)
     - none; largest 217 bytes
   * - probe: the same with patterns of four byte values
     - 415 of 909 over 256 bytes (up to 683)
     - 243 of 909 (up to 683, period 20); open, see below
   * - probe: the same with patterns of sixteen byte values
     - not run
     - none; largest 219 bytes
   * - ``cmp_compressor_tb``, repeated patterns; all phases
     - 4.22:1; 1.67:1
     - 4.31:1; 1.68:1

The probes are copies of the period bench with another count, range or byte alphabet, run once and not kept. With the lane-0 term of the mend taken out, 24 of the 909 four-value frames that pass with it fail, and 19 that fail with it pass; the period-60 pattern is one that fails without it after a core reset, which the bench now sends. Two faults stand in the fault tables: the hold taken out (the bench fails 9 frames) and its lane-0 term taken out (3 frames).

In a frame of four byte values that the probe traced (period 53), the strings at the period still end at 22 bytes, but the next step opens a string of 3 bytes from the register copy, whose run is at least the copy's at the period, and the reads then leave the period. Preferring the followed distance on such ties brought the four-value failures to 6 of 909, but made a period-21 frame of random bytes take 653 bytes (strings of 3 bytes and a literal at distance 21, throughout). Neither is adopted.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - r73
     - working trees on 5a605aa
     - ``make -f tools/unit.mk unit-cmp_period_ratio_tb`` before and after the mend, the probes above, ``cmp_compressor_tb``
     - see the table above
   * - r74
     - working tree on 265c7e2
     - ``make DESIGN=cumbres_cmp_s125 gds``, ``make release-2.2-gds``, ``make DESIGN=cumbres_cmp_p125 gds`` (``LAYOUT_THREADS=8``, release 2.2 at 4)
     - grade +0.200 / +0.100 ns at slow / fast in the flow's final report; release 2.2 +0.470 / +0.090 ns; P125 stopped in the sizing stage at +0.02 ns (the history address from ``s4_history``), then +0.200 / +0.080 ns with the stage's setup round (9 nets routed again)
   * - r75
     - working trees on 265c7e2
     - ``make ... signoff SIGNOFF_FLAGS=--record`` on r74's three layouts
     - each **SIGNOFF FAIL** on the fault check alone, whose text for the lane-0 fault was printed with a pass too (grade 30 passed, release 2.2 28, P125 29). Grade: setup +0.241, hold +0.082 ns, 50.97 mW, port skew 0.182 ns, clock slew 125 ps; LEF 27 pin values over release 1.2's, three over both release 1.2's and 3.0's (``ack_valid`` on Metal2 and Metal3, ``eg_valid`` on Metal2). Release 2.2: +0.551, +0.100 ns, 51.78 mW, **port skew 0.280 ns** (``eg_data[28]``, 430 um from its gate, in a cluster of its own behind a buffer). P125: +0.120, +0.088 ns, 56.67 mW, port skew 0.217 ns, **clock slew 132 ps** (``u_read_issue.next_replay``, a cluster of 134 by 397 um). With the fault text mended the fault check passes alone: 14 of 14 at the grade and at P125, 11 of 11 at release 2.2
   * - r76
     - working trees on 265c7e2 with the flow changes that 16f0a32 commits, before the sizing stage's rounds were put in one procedure
     - the three layouts again, with a gate's clusters cut along both sides (grade, P125) and, in release 2.2's flow, a lone register of a cluster apart on the gate driver's net
     - grade +0.250 / +0.100 ns; P125 +0.150 / +0.070 ns (the setup round not needed), register targets 2.369 and 2.341 ns; release 2.2 +0.530 / +0.100 ns, ``eg_data[28]`` on the driver's net
   * - r77
     - as r76
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--record THREADS=4 LAYOUT_THREADS=8`` on r76's grade
     - **SIGNOFF PASS cumbres_cmp_s125: 31 passed; not applicable: rebuilt, levels, record**; setup +0.212, hold +0.055 ns, 50.96 mW, port skew 0.173 ns, clock slew 114 ps; final DEF md5 74122a0a; own checks failed only ``dropin-lef-compare`` (28 values) and ``dropin-lef-compare-3.0`` (``ack_valid`` on Metal2 and Metal3), both in ``signoff/pending``
   * - r78
     - the extracted release 2.2 with the lone-register change
     - ``make DESIGN=cumbres_cmp_w256 signoff SIGNOFF_FLAGS=--record`` in ``build/release_2_2`` on r76's derivative
     - stopped by hand once ``clocks`` had failed: clock slew at typical 179.83 ps on ``eg_data[28]`` and one more pin, over 150 ps; release 2.2 keeps r74's layout, whose record is r75's
   * - r79
     - as r76
     - ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--record THREADS=4 LAYOUT_THREADS=8`` on r76's P125
     - **SIGNOFF PASS cumbres_cmp_p125: 30 passed; not applicable: frozen, rebuilt, levels, record**; setup +0.059, hold +0.066 ns, 56.92 mW, port skew 0.205 ns, clock slew 83 ps; own checks PASS
   * - r80
     - working tree, flow as committed in 16f0a32
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=4 LAYOUT_THREADS=8``, the base at 100 MHz on r77's layout (the same DEF)
     - **SIGNOFF PASS cumbres_cmp: 31 passed; not applicable: rebuilt, levels, record**; setup +1.600, hold +0.055 ns, 40.83 mW; own checks PASS
   * - r81
     - 3f2f44d
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release THREADS=4 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - **SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels** (record compared with r77's); the same final DEF as r77 (md5 74122a0a); own checks failed only the two listed in ``signoff/pending`` (28 and 2 differences), the others pass
   * - r82
     - 35472e8
     - ``make release-2.2-signoff SIGNOFF_FLAGS=--release THREADS=4`` from a new clone, after ``make DESIGN=cumbres_cmp_s125 views`` there (the same DEF as r77's, md5 74122a0a)
     - **SIGNOFF PASS cumbres_cmp_w256: 30 passed; not applicable: lock, frozen, rebuilt, levels** (record compared with r75's, the same figures); own checks PASS, the library check against release 3.3's views among them. The lock is not applicable because the extracted commit has no locked limits beside it
   * - r83
     - 3f2f44d
     - ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--release THREADS=4 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - **SIGNOFF PASS cumbres_cmp_p125: 31 passed; not applicable: frozen, rebuilt, levels** (record compared with r79's); the same final DEF as r79 (md5 9b8bff62); own checks PASS
   * - r84
     - 3f2f44d
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=4 LAYOUT_THREADS=8`` in r81's clone after r81
     - **SIGNOFF PASS cumbres_cmp: 32 passed; not applicable: rebuilt, levels** (record compared with r80's); faults 10 of 10; own checks PASS
   * - r85
     - 35472e8
     - ``signoff run signoff/cumbres_cmp_w256_extra.toml --only drc -j 3`` with a folder of its own, in r82's build of release 2.2
     - drc PASS, 3 of 3 items, 2,752 s (``SIGNOFF PARTIAL``, as ``--only`` gives)
   * - r86
     - 3f2f44d
     - ``signoff run signoff/cumbres_cmp_s125_extra.toml --only drc -j 2`` with a folder of its own, on r77's layout (the same DEF as r81's)
     - drc PASS, 3 of 3 items, 4,355 s
   * - r87
     - 3f2f44d
     - ``signoff run signoff/cumbres_cmp_p125_extra.toml --only drc -j 2`` with a folder of its own, on r79's layout (the same DEF as r83's)
     - drc PASS, 3 of 3 items, 3,777 s

Release runs
------------

The verdict lines of the release runs, from their logs:

.. code-block:: text

   r82  PASS  clocks       16 of 16 items passed, 751 s
        SIGNOFF PASS cumbres_cmp_w256: 30 passed; not applicable: lock, frozen, rebuilt, levels
        library check: PASS
        own-checks: PASS
   r81  PASS  faults       14 of 14 items passed, 172 s
        SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels
        verdict: FAIL (28 differences, 457 allowed)
        verdict: FAIL (2 differences, 26 within bound)
        own-checks: FAIL: dropin-lef-compare dropin-lef-compare-3.0
   r83  PASS  faults       14 of 14 items passed, 187 s
        SIGNOFF PASS cumbres_cmp_p125: 31 passed; not applicable: frozen, rebuilt, levels
        own-checks: PASS
   r84  PASS  faults       10 of 10 items passed, 164 s
        SIGNOFF PASS cumbres_cmp: 32 passed; not applicable: rebuilt, levels
        own-checks: PASS
   r85  PASS  drc          3 of 3 items passed, 2752 s
   r86  PASS  drc          3 of 3 items passed, 4355 s
   r87  PASS  drc          3 of 3 items passed, 3777 s
                note: density was not checked

What failed or went unchecked
-----------------------------

* Release 2.2's port skew at slow, 0.280 ns, stays over the project's bar of 0.25 ns; the one change tried (r76, r78) broke sign-off's clock slew limit.
* The probes of run r73 are not kept as benches; the period bench holds the three fixed patterns. A fault that takes out only the lane-0 term of the hold is caught by the period-60 pattern alone.
* Periodic patterns of four byte values still miss 4:1 in 243 of 909 probe frames.
* The kit's density rules were not run; its extra DRC rules passed on all three layouts (r85 to r87).
