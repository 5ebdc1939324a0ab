Release 2.0 sign-off
====================

Release 2.0 is the derivative ``cumbres_cmp_w256`` (``WINDOW`` 256, ``ID`` 32'h434D_6002) as a cell of its own beside release 1.2. This record holds its release sign-off from a clean checkout, the base's release sign-off at the same commit, the kit's extra DRC rules on the derivative's routed layout, and the checks of both cells as one chip library. Every run was made with ``THREADS=6`` from a new clone into an empty build folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - r18
     - 4c637e2
     - ``make DESIGN=cumbres_cmp_w256 signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS (31 passed); own checks FAIL in the library check, a fault of the make rules (below)
   * - r19
     - 4c637e2
     - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS (32 passed), own checks PASS, 38 minutes
   * - r20
     - 4c637e2
     - ``signoff run signoff/cumbres_cmp_w256_extra.toml --only drc -j 4`` on a working build with the DEF of r17 and r18
     - drc PASS; its folder was lost with the machine before its markers were read, so r24 repeats it
   * - r21
     - 5203e1e
     - ``make DESIGN=cumbres_cmp_w256 mutant-equiv-candidate_carry mutant-equiv-selftest``, and the same for the base
     - equivalent; control found different at ``ack_ready``; its logs were lost with the machine, so r25 repeats the derivative's
   * - r22
     - 55513ae
     - ``make DESIGN=cumbres_cmp_w256 signoff SIGNOFF_FLAGS=--release``
     - **SIGNOFF PASS** (31 passed), own checks PASS, 47 minutes
   * - r23
     - 55513ae
     - ``make signoff SIGNOFF_FLAGS=--release``
     - **SIGNOFF PASS** (32 passed), own checks PASS, 37 minutes
   * - r24
     - 55513ae
     - ``signoff run signoff/cumbres_cmp_w256_extra.toml --only drc -j 3 --out`` (a folder of its own) on run r22's layout
     - drc PASS: 862 rules, no marker, 79 minutes
   * - r25
     - 55513ae
     - ``make DESIGN=cumbres_cmp_w256 picture-final metal-coverage mutant-equiv-candidate_carry mutant-equiv-selftest``, then ``make library-check-selftest`` and ``make DESIGN=cumbres_cmp_w256 views-check-selftest``, on run r22's build; ``make metal-coverage`` on run r23's
     - all passed: the mutant equivalent, the control different, each self-test failing on its planted faults

The derivative, run r22
-----------------------

Synthesis made 37,893 cells, 6,972 of them registers; the floorplan read 37,884 cells and 35,819 logic cells, as at the RTL freeze, and sized nothing: it takes the frozen outline, 2,609.28 by 1,750.14 um, at 51.97%. The layout took under seven minutes and made the final DEF of runs r14, r17 and r18 (sha256 6bad5207…). The sign-off target made the hand-off views, read them back, and ran the whole sign-off and the own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 376 s
   PASS  bench        16 of 16 items passed, 509 s
   PASS  clocks       16 of 16 items passed, 777 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 170 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS cumbres_cmp_w256: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: PASS

``frozen`` has no earlier layout of this cell to hold, and ``rebuilt`` and ``levels`` have no view to judge. No check failed, so there is no pending row, and ``signoff lock`` passes. The goals read a die of 4,566,605 um2 against 4,565,600 to 4,567,600, and a window peak of 252 batches against at least 248. Mutants: 29 of 30 and 19 of 20 caught, the survivors being the two argued equivalent in run r07. Coverage: 99.527% of lines and 99.339% of branches.

Worst paths, from sign-off's timing of the functional mode:

.. code-block:: text

   setup, slow:  0.461946  u_replay.u_ack_in.ack_seq[3]  ->  u_replay.u_manager.u_window.missing[105]
                 0.652602  u_replay.u_manager.u_window.tail[7]  ->  u_replay.u_manager.entry_seq[0][7]
                 0.660995  u_replay.u_manager.u_window.tail[7]  ->  u_replay.u_manager.entry_seq[1][7]
   hold, fast:   0.087367  u_compressor.u_match.s1_read[1]  ->  u_compressor.u_match.s2_head[8] (SCD)
                 0.094540  spare_35_flop  ->  u_replay.u_egress.skid_word[2][62] (SCD)
                 0.096737  u_compressor.u_framer.queue_frame_end[8]  ->  u_compressor.u_match.s2_insert_row[6] (SCD)

Setup at typical is +3.051 ns and at fast +3.531 ns; hold at slow is +0.308 ns. Shift mode: setup +3.800 ns at slow, hold +0.087 ns at fast.

Clock figures (sign-off ``clocks``, functional mode):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``core_clk`` mean arrival at the 157 port registers
     - 2.453 ns
     - 1.565 ns
     - 1.063 ns
   * - ``core_clk`` port skew
     - 0.167 ns
     - 0.103 ns
     - 0.061 ns
   * - ``ring_clk`` mean arrival at its 18 port registers, skew
     - 0.450 ns, 0.003 ns
     - 0.287 ns, 0.002 ns
     - 0.197 ns, 0.002 ns

7,040 clock pins; the largest clock slew at a register is 74.6 ps at typical (limit 150). Clock power is 14.16 mW of 52.91 mW at full load (typical corner, estimate). Static IR drop is 0.050% on VDD and 0.059% on VSS. DRC ran the kit's 590 main rules with no marker, and LVS compared 202,813 instances, 50,498 nets and 182 ports with no fault.

Hand-off views and their read-back (``views`` and ``views-check`` in the sign-off target):

.. code-block:: text

   pin_antenna_count: PASS, 4 pins
   signal pins by edge: west 40 east 102 north 38 south 0
   supply stripes on TopMetal1: 34 VDD, 35 VSS
   lef read-back: PASS
   mode func:  slow setup 0.4704 hold 0.2784, fast setup 3.4478 hold 0.0975 (view SDC = mode SDC)
   mode shift: slow setup 3.8728 hold 0.2783, fast setup 7.5825 hold 0.0975 (view SDC = mode SDC)
   sdc func: PASS
   sdc shift: PASS
   Liberty view against the flat timing of its corner
   corner figure            flat     model model-flat
   slow   in_slack       10.8656   10.8657     0.0001
   slow   out_arrival     3.2924    3.2926     0.0002
   typ    in_slack       10.4354   10.4354     0.0000
   typ    out_arrival     2.0629    2.0630     0.0001
   fast   in_slack       10.1992   10.1992     0.0000
   fast   out_arrival     1.3675    1.3676     0.0001
   liberty: PASS

Each Liberty view is written in a session of its own with one corner loaded, so the fast view carries the fast corner's clock-to-output (1.37 ns against 3.29 ns at slow).

Own checks and the release record:

.. code-block:: text

   scan_flush: PASS, 7027 flops shifted through 8 chains at 40 ns
   xcheck: PASS, no control output unknown after reset on the RTL and the netlist
   load       15585.0    97505.0    33.4447 mW of standard cells
   idle      188540.0   213540.0     1.4641 mW
   idle_power_ratio 0.0438 (limit 0.15)
   gated_flop_share 0.9703 (6818 of 7027 flops, limit 0.9)
   absent  synthesized netlist, final netlist, GDS (498 cells under cumbres_cmp_w256), platform (13 memories)
   withdrawn_shape: PASS
   replay_read  replay_read_latency_cycles           4  <= 4     pass
   replay_read  replay_short_bytes_per_cycle     8.000  >= 8.0   pass
   workload     input_bytes_per_cycle            2.000  >= 2.0   pass
   workload     replay_bytes_per_cycle           8.000  >= 8.0   pass
   workload     replay_latency_cycles               12  <= 16    pass
   figures: PASS
   clock_report: PASS
   library check: PASS

The release record of the derivative: the withdrawn 2048x64 shape is absent from the synthesized and final netlists and the GDS (``make DESIGN=cumbres_cmp_w256 withdrawn-shape``); the replay read latency measured by the replay read bench is 4 cycles; the idle standard-cell power is 4.4% of the full load of the sustained workload (1.46 against 33.44 mW, typical corner, estimate), with 97.0% of the flops behind clock gates.

The library check rebuilt release 1.1 from its commit to its pinned DEF hash, patched it to release 1.2 and made its views, then read both cells' views as one library:

.. code-block:: text

   One library: build/layout_patch/views/cumbres_cmp and build/w256/layout/views/cumbres_cmp_w256
   kind         base  derivative  shared  same  different
   netlist         1       1       0       0       0
   GDS           498     499     495     495       0
   LEF             1       1       0       0       0
   Liberty         6       6       0       0       0
   library check: PASS

The 495 shared GDS names are 494 cells (the kit's standard cells and SRAM macros with their sub-cells, and the via cells that the flow writes) and the database unit; each is equal in both files. Each file holds a few cells that the other does not: the base a router via ``VIA_Via4_YX_s`` and ``sg13g2_and4_2``, the derivative ``sg13g2_inv_16``, ``sg13g2_or3_2`` and ``sg13g2_or4_2``, besides each top cell (read with KLayout from the two GDS files of run r22's build).

Run r18 and the fault that it found
-----------------------------------

Run r18, at commit 4c637e2, made the same DEF and passed sign-off with the same figures as r22, but the library check failed: the own checks pass ``LAYOUT_WORK`` to their sub-makes, and the make that rebuilt the base's release 1.1 for the check inherited it and built into the derivative's layout folder. The check then had no base views to read. Commit 55513ae starts each design's make in the library check without the calling make's layout variables, and run r22 passes from a clean checkout. The library check's own self-test could not have shown this, since it plants clashes in views that are already built.

The base, run r23
-----------------

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 333 s
   PASS  lvs          13 of 13 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS cumbres_cmp: 32 passed; not applicable: rebuilt, levels
   own-checks: PASS

Release 1.1 was rebuilt from commit 1a27de1 to its pinned DEF hash (sha256 18ea449f…), and the patch made run r12's patched DEF byte for byte (sha256 ad161afe…), as in runs r16 and r19. The figures are release 1.2's: setup +0.521 ns at slow, hold +0.059 ns at fast, port skew 0.212 ns, insertion 2.437 ns at slow.

Extra DRC rules on the derivative, run r24
------------------------------------------

From run r22's folder, ``signoff run signoff/cumbres_cmp_w256_extra.toml --only drc -j 3`` with a folder of its own took 79 minutes and read the final GDS of run r22 (the DEF of runs r14, r17 and r18):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4764 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL cumbres_cmp_w256_extra (not signed off): 1 passed; not run: lock, design, ...

The deck ran 862 rules, the 590 main rules and the extra ones, and wrote no marker: each of the six parts of the extra rule set reports 0 errors, the longest in 2,946 s. ``PARTIAL`` is the verdict of a run limited to one check; the release verdict is run r22's. The SRAM macros are the kit's and are read as black boxes, and density is left to the chip's fill.

Mutants at the ports, pictures, coverage of metal and self-tests, run r25
-------------------------------------------------------------------------

On run r22's build, after the run: ``make DESIGN=cumbres_cmp_w256 mutant-equiv-candidate_carry`` compared the RTL with the oldest-missing search's wrap carry dropped (``tb/mutants/candidate_carry.patch``) against the derivative's synthesized netlist and found them equivalent at the ports, with the registers free and ``scan_en`` held at 0, in about 30 seconds. ``make DESIGN=cumbres_cmp_w256 mutant-equiv-selftest`` ran the control mutant, which drops ``ack_ready`` after each acknowledgment, and found it different at ``ack_ready``, as it must (3 minutes). The base's pair was run in r21 and is run by CI.

``make library-check-selftest`` planted four clashes in copies of the derivative's views, and the check failed on each:

.. code-block:: text

   a supply-grid via cell with one shape moved by 5 nm: fails as it must (GDS cell VIA_via1_2_4000_440_1_10_410_410)
   the top module named as the other cell's: fails as it must (netlist module cumbres_cmp)
   the LEF macro named as the other cell's: fails as it must (LEF macro cumbres_cmp)
   the slow library named as the other cell's: fails as it must (Liberty library cumbres_cmp_slow)
   library check self-test: PASS

``make DESIGN=cumbres_cmp_w256 views-check-selftest`` failed as it must on each planted fault in the derivative's views: an antenna model missing, an unknown antenna layer, a pin's antenna area off by 0.01 um2, a pin that touches no edge in the LEF read-back, an SDC that is not self-contained, an SDC whose port delays lose their ``-reference_pin`` (its input slacks then differ from the mode SDC's), and the fast Liberty view timed in place of the slow one against the slow corner's flat timing.

Metal coverage of run r23's GDS (the base's release 1.2) and run r22's (the derivative):

.. code-block:: text

   Drawn coverage of cumbres_cmp, die 2512.80 x 1685.88 um, 15 windows of 800 um stepped by 400 um
   layer         die %  window min %  window max %
   Activ         32.04         28.59         35.41
   GatPoly       24.80         20.46         34.24
   Metal1        25.56         12.52         33.13
   Metal2        17.55          0.96         31.22
   Metal3        20.51          1.25         35.56
   Metal4        20.88          0.67         38.32
   Metal5        11.45          1.05         19.88
   TopMetal1     10.37         10.35         10.96
   TopMetal2      none          none          none

   Drawn coverage of cumbres_cmp_w256, die 2609.28 x 1750.14 um, 15 windows of 800 um stepped by 400 um
   layer         die %  window min %  window max %
   Activ         32.38         28.48         35.80
   GatPoly       24.63         20.49         34.45
   Metal1        25.85         12.23         33.13
   Metal2        16.97          0.85         31.22
   Metal3        21.27          1.20         35.39
   Metal4        20.66          0.68         38.36
   Metal5        12.78          1.12         19.75
   TopMetal1     10.44         10.35         10.96
   TopMetal2      none          none          none

Neither GDS holds a shape on the kit's filler or no-fill layers. The layout picture ``doc/figures/w256_layout.png`` drawn from run r22's build with ``make DESIGN=cumbres_cmp_w256 picture-final`` is equal byte for byte to the one drawn from run r17's, as the DEF is the same.

Not run
-------

* The kit's density rules, on either cell: fill and density belong to the chip's assembly (*Cumbres-CMP integration notes*, Metal fill and density).
* The kit's extra DRC rules on the release 1.2 patch; they found no marker on release 1.1 (run r10), whose base layers the patch keeps.
* The base's mutant equivalence was run in r21, whose log is lost, and is run again by CI; it was not repeated in this record.
