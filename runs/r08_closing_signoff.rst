Closing sign-off on the changed replay scheduler
================================================

The replay scheduler was changed after the RTL freeze, because batches shorter than five words left gaps on the egress (review row C1). The manager now keeps two descriptor entries and picks whenever one is free. We rebuilt synthesis, layout and views from a clean checkout of commit 3ba435c with eight layout threads (``make gds views``), then ran ``make signoff SIGNOFF_FLAGS=--record`` with eight threads: the whole sign-off run, both modes, every corner, and the project's own checks. The sign-off took 26 minutes, and its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants       2 of 2 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals         5 of 5 items passed
   SIGNOFF PASS cumbres_cmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: PASS

Two layout faults came up on the way, on the first layouts of the changed design.

* The floorplan still sized the outline from the netlist. The 217 cells of the second entry widened the die to 2,514.72 um, and an earlier whole run failed the locked goal on ``die_area_um2`` (4.2395 mm2 against at most 4.237 mm2). The floorplan now takes the frozen outline and stops if the netlist is over the planned utilization by more than a point. At the frozen outline the utilization is 52.35% at the floorplan.
* After the route repair, the router took a hold-buffer net from an input buffer at the west edge 2,575 um round for a 285 um span, and a register net in the compressor 2,204 um. Together they broke the slew limit twice and the capacitance limit twice. The route repair now extracts the layout once more and buffers the nets over a limit (3 buffers, 3 cells resized, 11 nets routed again). On the release layout the first round left no violation, so the second round did nothing.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r05 (commit f05c6f9)
     - r08 (commit 3ba435c)
   * - replay across three-word batches
     - 4.881 bytes a cycle (the new bench on the RTL of commit 2ca515c)
     - 8.000 bytes a cycle
   * - cells at synthesis, logic cells
     - 27,920, 26,467
     - 28,033, 26,684
   * - setup slack, functional, slow
     - +0.785 ns
     - +0.488 ns
   * - hold slack, fast
     - +0.065 ns
     - +0.091 ns
   * - port skew on ``core_clk``, slow
     - 0.29 ns
     - 0.198 ns
   * - mean clock arrival at the port registers, slow and fast
     - 3.54 ns at slow
     - 3.74 ns and 1.59 ns
   * - utilization at the floorplan, after routing
     - 52.26%, 54.5%
     - 52.35%, 54.6%
   * - wire length
     - 2.832 m
     - 2.834 m
   * - static IR drop, worst rail
     - 0.05%
     - 0.05%
   * - power over the workload window, typical (estimate)
     - 51.2 mW
     - 51.3 mW, 19.5 mW of it in the macros
   * - mutants caught, all modules and control logic
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20

Worst paths
-----------

From the sign-off's timing reports (``scripts/worst_paths.py``):

.. code-block:: text

   func slow_1p08V_125C setup
        0.488  core_clk   u_replay.u_manager.oldest  ->  u_replay.u_manager.next_acked
        0.918  core_clk   u_replay.u_manager.u_window.tail[4]  ->  u_replay.u_wake.rep_wake
        1.075  core_clk   u_replay.u_ack_in.ack_seq[2]  ->  u_replay.u_manager.u_window.missing[66]
        1.082  core_clk   in_valid  ->  u_gate_cmp.u_cell
        1.108  core_clk   u_replay.u_manager.u_window.tail[4]  ->  u_replay.u_manager.u_window.missing[103]
   func fast_1p32V_m40C hold
        0.091  core_clk   u_compressor.u_match.s2_insert_row[6]  ->  u_compressor.u_match.s3_insert_row[6]
        0.091  core_clk   u_sequencer.queue_data[3][19]  ->  u_compressor.u_packer.queue_data[12]
        0.091  core_clk   u_compressor.u_match.s2_insert_row[7]  ->  u_compressor.u_match.s3_insert_row[7]
        0.094  core_clk   u_compressor.u_match.s4_insert_row[8]  ->  u_compressor.u_match.s2_insert_row[10]
        0.096  core_clk   u_sequencer.queue_data[1][21]  ->  u_sequencer.queue_data[3][24]
   shift slow_1p08V_125C setup
        3.038  path delay core_rst_n  ->  u_replay.u_egress.eg_data[53]
   shift fast_1p32V_m40C hold
        0.091  core_clk   u_compressor.u_match.s2_insert_row[6]  ->  u_compressor.u_match.s3_insert_row[6]

The worst setup path is new. The older-entry pointer selects the slot to be handed over, which feeds the window's 128-way lookup of acknowledged bits and the registered ``next_acked``. The next ones are the known window paths: the tail's decode into the wake flop and into the missing bits, the acknowledgment's masks into the missing bits, and ``in_valid`` into the compressor gate within its port budget. The worst hold paths are register-to-register transfers with little or no logic between them (pipeline copies of the insert row, and scan neighbours), held by the hold buffers at the fast corner. In shift the worst setup is the reset pin's maximum delay into the egress register, and the worst hold is the same path as in the functional mode.

Extra DRC rules
---------------

The kit's extra rules were run once on this layout, through the second configuration ``signoff/cumbres_cmp_extra.toml`` (the block's configuration with ``extra_rules = true``), as ``signoff run signoff/cumbres_cmp_extra.toml --only drc -j 4``. It ran the main decks and six extra decks in 56 minutes and found no marker. The same run on the layout before the scheduler change (commit 2ca515c) had also found none.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3333 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
         note: density was not checked

Not run or not judged
---------------------

The density rules, the inside of the kit's SRAMs (black boxes), glitch power, and scan shift beyond timing (the chains are flushed by the own check). Power figures rest on the typical corner and are estimates. Two mutants survive and are argued equivalent in run r07. The pipeline model leaves out one fetch stage and the rate, which rest on the testbench.
