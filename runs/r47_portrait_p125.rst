Derivative P125, portrait outline, release 4.0
==============================================

Release 4.0 is release 3.1's netlist laid out again in a portrait outline of 1,684.80 x 2,521.26 um (2:3, 51.96% at the floorplan), built with ``make DESIGN=cumbres_cmp_p125`` in build/p125. This record holds the floorplan trials judged at placement and global route (runs r47 and r48), the trees built on them (runs r49 and r51), the first full layout (run r50), the layout that was signed off (run r53) and its sign-off. The reasons for each choice are in *Cumbres-CMP specification*, section Derivative P125, portrait outline.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - r47
     - 2cace16 and the portrait scripts in a working tree
     - ``make DESIGN=cumbres_cmp_p125 place placed-timing picture``, ``make DESIGN=cumbres_cmp_p125 cts``, and the congestion picture's global route on the placement
     - no placement regions: placed setup -1.773 ns before repair and +0.419 ns after; the replay window in the north-east corner, the congestion map's hot spot; the grade's tree gives a register target of 2.601 ns
   * - r48
     - working tree on 2cace16
     - the same with the manager and ring regions (committed in 4e321be), and two other manager regions in folders of their own (t2, t3); ``make placed-route``
     - regions: -1.977 ns before repair, +0.209 ns after, no overflow, 5.53 m of wire; t2 (half the region's height): -0.168 ns after repair, the decision loop pulled south; t3 (an L round the column's north-west corner): 2,331 tracks of overflow
   * - r49
     - working tree on 2cace16
     - ``make DESIGN=cumbres_cmp_p125 cts`` on r48's placement, five tree variants
     - register target 3.108, 2.515, 2.447, 2.398 and 2.340 ns at slow (below)
   * - r50
     - 4e321be
     - ``make DESIGN=cumbres_cmp_p125 gds THREADS=4 LAYOUT_THREADS=8``
     - routed, setup +0.070 ns at slow after the route stage's repair; the sizing stage stopped at -0.26 ns with five limit violations (below)
   * - r51
     - working tree on 4e321be
     - placements and trees with the ring strip and the descriptor's capture flops out of the manager's region, in folders of their own (t5, t6, t7)
     - register target 2.608 (t5), 2.394 (t6) and 2.352 ns (t7) at slow
   * - r52
     - working tree on 4e321be
     - ``make DESIGN=cumbres_cmp_s125 gds THREADS=4 LAYOUT_THREADS=8 LAYOUT_WORK=...`` into an empty folder, with the shared floorplan and tree scripts changed
     - release 3.1's final DEF, byte for byte (md5 52b9e0b0)
   * - r53
     - 3c9d4ee
     - ``make DESIGN=cumbres_cmp_p125 gds THREADS=4 LAYOUT_THREADS=8``, then ``placed-route``, ``placed-timing`` with and without repair, ``picture``, ``final-timing``, ``picture-final``, ``clock-survey``, ``case-power`` with ``CASE=workload`` and the second case
     - placed setup −2.036 ns before repair and −0.034 ns after, no overflow; register target 2.352 ns; routed setup +0.300 ns before the sizing stage and +0.210 ns after, hold +0.100 ns (the flow's extraction)
   * - r54
     - 3c9d4ee (the record written at e63b3a1)
     - ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--record THREADS=8 LAYOUT_THREADS=8`` on r53's build
     - **SIGNOFF PASS cumbres_cmp_p125: 30 passed; not applicable: frozen, rebuilt, levels, record**; own checks PASS
   * - r55
     - e63b3a1
     - ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--release THREADS=8 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - **SIGNOFF PASS cumbres_cmp_p125: 31 passed; not applicable: frozen, rebuilt, levels** (record 28 of 28); the same DEF as r53, byte for byte; own checks PASS; 56 minutes
   * - r56
     - 3c9d4ee
     - ``signoff run signoff/cumbres_cmp_p125_extra.toml --only drc -j 3`` with a folder of its own, on r53's layout
     - drc PASS, 3 of 3 items, 65 minutes (``SIGNOFF PARTIAL``, as ``--only`` gives; macros are the kit's black boxes, density not checked)
   * - r57
     - 326ae66
     - ``make DESIGN=cumbres_cmp_s125 release-1.2 gds THREADS=4 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - release 3.1's final DEF, byte for byte (md5 52b9e0b0), with the shared scripts as released in 4.0

Floorplan at placement, runs r47 and r48
----------------------------------------

The first placement had the plan's macros and pins and no placement regions. Before repair its worst paths were long wires behind drive-1 cells, which the tree stage's repair buffers:

.. list-table:: r47, setup at slow at placement, before and after repair
   :header-rows: 1

   * - class (start → end)
     - before repair
     - after repair
   * - ``u_bank_io.word_bank`` → ``u_egress.eg_data`` (bank select, 4:1 mux, farthest bank)
     - −1.773 ns
     - above +0.419 ns
   * - ``u_framer.word_count`` → ``u_counters.value`` (ring counters)
     - −0.798 ns
     - above +0.419 ns
   * - ``u_bank_io.word_bank`` → ``u_egress.skid_word``
     - −0.541 ns
     - above +0.419 ns
   * - ``u_window.range_in_range`` → ``u_manager.entry_seq``
     - −0.241 ns
     - above +0.419 ns

The worst path before repair drove 0.188 pF from an ``sg13g2_a22oi_1`` of the replay mux (2.43 ns of slew). After repair one endpoint stayed under +0.5 ns, at +0.419 ns. The replay window (1,364 cells) stood in the corner north of the column, which the congestion picture shows as its hot spot (doc/figures/p125_r47_congestion.png), and the ring unit stood 1.3 mm from the clock root, in the middle of the west band, so its gates' trees set the register target at 2.601 ns.

With the manager's region west of the column's north pair (480 um wide, 50% density) and the ring unit's region in the corner, the window moved into its region and the ring unit under its pins. Before repair the worst class is now the manager's own ``sent_end`` to the window's ``tail`` (−1.977 ns, the region is 0.8 mm from the descriptor), and after repair the worst endpoint is +0.209 ns. The global route at the route stage's adjustment has no overflow. Two other regions were worse: half the height (t2) pulled the decision loop south of the compressor block (−0.168 ns after repair, ``s4_history`` to ``u_decide.same0``), and an L round the column's north-west corner (t3) gave 2,331 tracks of overflow, with the sequencer and packer pushed south of the write buffer.

Tree, runs r49 and r51
----------------------

.. list-table:: register target at slow, ns (the latest group before padding)
   :header-rows: 1

   * - run
     - tree
     - target
     - latest group
   * - r47
     - the grade's tree
     - 2.601
     - the ring unit's gates, 1.3 mm from the root
   * - r49
     - the grade's tree on r48's placement
     - 3.108
     - compressor tiles south of the compressor block, five node levels deep
   * - r49
     - trunks by area (each replay channel, north of the column, the rest), the trunk's end as the first node
     - 2.515
     - south channel tiles whose gates' registers stand in both channels
   * - r49
     - and gates copied for the north channel
     - 2.447
     - south channel tiles of gates with registers in the channel and west of the column
   * - r49
     - and gates copied for every area of the column (33 copies); parts over 0.5 mm halved twice
     - 2.398
     - the trunk to banks 0 and 1 (1.398 ns, plus the lead of 1.0 ns)
   * - r49
     - and trunk repeaters 1,000 um apart
     - 2.340
     - the same trunk, 1.332 ns
   * - r51 t5
     - the final floorplan, the root buffers held to eight loads (three manager trunks)
     - 2.608
     - manager tiles four node levels deep
   * - r51 t6
     - a second root buffer on each root gate for the register trees
     - 2.394
     - the trunk to banks 0 and 1, 1.394 ns (the root gate drives two buffers)
   * - r51 t7
     - and the plan's fallback for banks 0 and 1: lead 0.6 ns, capture lag 0.8 ns
     - 2.352
     - a compressor tile west of the column

Run r50 routed the 2.340 ns tree of run r49 and showed two faults. The root buffers drove 12 and 10 trunks, over the fanout limit of 8, and the descriptor's read data ran about 1 mm to the scheduler's capture flops in the manager's region (0.05 pF behind the macro's output, 5.59 ns from the macro's clock at slow, setup +0.07 ns after the route stage's repair). The ring unit's region, the whole corner, also kept other cells out, so the descriptor's output buffers stood far from its pins, over the macro pins' capacitance limit. The sizing stage then stopped at −0.26 ns. Run r51 therefore keeps the descriptor's capture flops (``entry_start``, ``entry_words``, ``rel_addr``) out of the manager's region, narrows the ring unit's region to a 180 um strip at the corner's west side, and holds each root buffer to eight loads. The trees with three manager trunks were too deep (t5), a second root buffer put the trunk to banks 0 and 1 back on the target (t6), and the fallback took it off (t7).

Layout and sign-off, runs r53 and r54
-------------------------------------

Run r53 is the layout that was signed off. The placement and its global route are those of trial t5 (the same DEF), and the tree is trial t7's (register target 2.352 ns at slow). The route stage's repair left setup at +0.300 ns at slow on the flow's extraction and no limit violations, and the sizing stage resized 1,320 cells for +0.210 ns.

.. code-block:: text

   SIGNOFF PASS cumbres_cmp_p125: 30 passed; not applicable: frozen, rebuilt, levels, record
   slack recovery/func/slow  0.104 ns  u_rst_core.stage[1] to u_window.newest[21][0]/RESET_B
   slack setup/func/slow     0.185 ns  u_window.next_low_one[10] to u_manager.entry_seq[0][4]
   slack hold/func/fast      0.079 ns  u_packer.config_close_at[13] to u_packer.batch_close_at[13]/SCD
   clocks port_skew/func/slow/core_clk  0.196 ns, mean 2.453; 0 of 156 port registers over
   clocks slew/func/typ      81.8 ps (at most 150); 0 of 5497 pins over
   power total               57.26 mW, workload window, typical
   ir drop/VDD               0.130 % (at most 3), VSS 0.074 %
   own-checks: PASS

.. list-table:: worst setup paths by class at slow, the flow's final extraction (``make final-timing``, run r53)
   :header-rows: 1

   * - class (start → end)
     - worst
     - ends
   * - ``u_rst_core.stage`` → ``u_window.newest`` (reset recovery)
     - +0.142 ns
     - 177
   * - ``u_window.next_low_one`` → ``u_manager.entry_seq``
     - +0.210 ns
     - 2
   * - ``u_window.set_high_one`` → ``u_manager.entry_seq``
     - +0.236 ns
     - 7
   * - ``u_manager.entry_seq`` → ``u_manager.entry_stage``
     - +0.261 ns
     - 4
   * - ``u_ack_in.ack_seq`` → ``u_window.taken``
     - +0.264 ns
     - 95

Sign-off reads the reset recovery 38 ps worse than the flow, at +0.104 ns. The window's flops stand 2.2 mm of wire from the core reset synchronizer at the root, and the reset net is buffered across the west band. Hold at fast is +0.079 ns on the packer's scan inputs and +0.101 ns in the flow. The macros' inputs hold at +0.117 ns or more at fast and +0.350 ns or more at slow (own clock report), banks 0 and 1 on their delay cells with a lead of 0.24 ns at fast.

The comparison with release 3.1 is in *Cumbres-CMP specification*, section Derivative P125, portrait outline, Results of the derivative. The layout picture is doc/figures/p125_layout.png, the placement doc/figures/p125_placement.png , the congestion maps of the first placement and of the final one doc/figures/p125_r47_congestion.png and doc/figures/p125_congestion.png (a global route at an adjustment of 0.3, harsher than the route stage's). The congestion maps are ``flow/congestion_picture.tcl`` on each run's placement, as ``make DESIGN=cumbres_cmp_p125 congestion-picture CONGESTION_STAGE=3_place`` runs it, and all four pictures are reduced to 128 colours with ImageMagick's ``convert`` for the repository.

Release run and checks of the shared scripts, runs r55 to r57
------------------------------------------------------------

From a clean clone of e63b3a1, the release run (r55) laid the derivative out again, made run r53's final DEF byte for byte, and ended in SIGNOFF PASS with 31 passed, the record compared in 28 of 28 items, and the own checks passing. The kit's extra DRC rules pass on r53's layout (r56). The floorplan, tree, view and check scripts that the grade shares with the derivative changed for it, so the grade was laid out again from a clean clone of 326ae66 (r57), and its final DEF is release 3.1's.

Not run: the kit's density rules (fill belongs to the chip), and no clock-tree survey of branches by name for the portrait macro trunks (``scripts/clock_tree_survey.tcl`` counts them under ``other``).
