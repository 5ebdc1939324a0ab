W256 derivative, first full pass
================================

Run r14 is the first full pass of ``cumbres_cmp_w256`` through synthesis, layout and the whole sign-off, from a clean checkout of commit 8b7c275 with ``make DESIGN=cumbres_cmp_w256 THREADS=7 LAYOUT_THREADS=8 signoff SIGNOFF_FLAGS=--record``. Run r17 repeated it from a clean checkout of commit 94eaf4e without ``--record``, after the own checks' simulations were given the bench's defines. Both took about 40 minutes, of which the layout took under 4.

Synthesis and outline
---------------------

The derivative's first synthesis, with the release 1.2 RTL at ``WINDOW`` = 256, had 38,585 cells, 36,504 of them logic cells, and 6,972 flops. The frozen RTL, with the window's slot lookups of Timing at 256 slots (*Cumbres-CMP specification*), has 37,884 cells and 35,819 logic cells. The base has 26,271 logic cells and 5,429 flops. The outline is sized from the frozen netlist at 52% (*Cumbres-CMP specification*, Cell count and outline):

.. code-block:: text

   floorplan: 37884 cells (6972 flops) of 639552 um2, 101200 um2 more with scan flops, macros 1583537 um2
   floorplan: core 2589.12 x 1727.46 um at 51.97% utilization, die 2609.28 x 1750.14 um

Placement
---------

Placed timing, slow corner, scan flops and clock gates in, 5% OCV and 0.3 ns of uncertainty, ideal clocks, before timing repair:

.. list-table::
   :header-rows: 1

   * - placement
     - worst slack
     - total negative slack
     - worst paths
   * - base, same flow
     - −0.70 ns
     - −10.7 ns
     - ``u_sequencer.batch_open`` to ``crc_state`` (32 endpoints)
   * - derivative, release 1.2 RTL at 256
     - −0.88 ns
     - −41.5 ns
     - the CRC step (−0.88), ``u_ack_in.ack_seq`` to ``u_manager.next_acked`` (−0.67), ``u_window.tail`` to ``u_window.missing`` (−0.62, 192 endpoints)
   * - derivative, frozen RTL
     - −0.53 ns
     - −7.9 ns
     - the CRC step (−0.53, 29 endpoints), ``u_read_issue.current_seq`` to ``u_manager.entry_seq`` (−0.20, 16 endpoints)

.. figure:: ../doc/figures/w256_placement.png
   :width: 100%

   ``cumbres_cmp_w256`` after detailed placement (``make DESIGN=cumbres_cmp_w256 picture``).

The window's 2,841 named cells sit north of banks 2 and 3, from x 1,720 to 2,336 um and y 1,009 to 1,527 um (10th to 90th percentile), about 270 um west of the ``ack_`` pins and 90 um below the descriptor macro. The base's 1,304 sit at x 1,878 to 2,347 and y 1,074 to 1,399 um. The placement check passes at 53.5% with the replay channel 25.2% full.

Global route
------------

.. code-block:: text

   Total          3894853        570351           14.64%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1771.2, 619.2) (1800.0, 648.0) um: 122% of what detailed routing can fill; 1.4% of the die is above 100%.

No overflow, against 11.4% of the resources in use in the base. The tightest gcell is in the 20 um gap between banks 2 and 3, where the manager's nets go down into the replay channel. The open tool's heat map of its own global route of ``4_cts.def`` (``make DESIGN=cumbres_cmp_w256 congestion-picture``) shows the window cluster, the replay channel and the compressor channel's mouth as the fullest areas.

.. figure:: ../doc/figures/w256_congestion.png
   :width: 100%

   Routing congestion after the tree, from the open tool's global route (colour relative).

Routed timing
-------------

The flow's final report gave +0.470 ns of setup at slow and +0.100 ns of hold at fast, and detailed routing ended with no violation. Sign-off's worst paths:

.. code-block:: text

   setup, func, slow:  0.4619  u_replay.u_ack_in.ack_seq[3]  ->  u_replay.u_manager.u_window.missing[105]
                       0.6526  u_replay.u_manager.u_window.tail[7]  ->  u_replay.u_manager.entry_seq[0][7]
                       0.7159  u_replay.u_manager.entry_seq[1][7]  ->  u_replay.u_manager.entry_seq[1][0]
   hold, func, fast:   0.0874  u_compressor.u_match.s1_read[1]  ->  u_compressor.u_match.s2_head[8]
                       0.0945  spare_35_flop  ->  u_replay.u_egress.skid_word[2][62]

The three worst setup paths are the window's at 256 slots (the selective acknowledgment's marks, the tail into the descriptor entries), all with more than 0.45 ns to spare.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS cumbres_cmp_w256: 30 passed; not applicable: frozen, rebuilt, levels, record

``frozen`` has no start for a first layout, ``rebuilt`` and ``levels`` have nothing to judge, and ``record`` wrote the derivative's figures to ``runs/signoff.csv``. No item failed, so there is no pending row. The goal ``bench_window_peak_batches`` read 252 against at least 248. The mutant draw caught 29 of 30 and 19 of 20, and the survivors are the two argued equivalent in run r07.

The project's own checks failed in r14 in three of six: the four-state check, the power ratio and the figures check stopped on compile errors, because their simulations took the design's defines but not the bench's, and the bench instantiated its default top ``cumbres_cmp``. This is a fault of the project's make rules, not of the design. With the bench's defines passed to the simulator (commits 9e71491 and 4670d08) all six pass.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - scan flush
     - PASS, 7,027 flops through eight chains at 40 ns
   * - four-state run after reset
     - PASS on the RTL and the synthesized netlist
   * - idle power ratio, flops behind gates (typical, estimate)
     - PASS, idle 4.4% of full load, 97.0% of 7,027 flops gated
   * - withdrawn shape
     - PASS
   * - bench figures
     - PASS
   * - clock report
     - PASS

Run r17
-------

From a clean checkout of commit 94eaf4e, ``make DESIGN=cumbres_cmp_w256 THREADS=7 LAYOUT_THREADS=8 signoff`` made the same final DEF (sha256 6bad5207…, as in r14 and in the working build), and the record check compared its figures with r14's:

.. code-block:: text

   PASS  record       28 of 28 items passed
   SIGNOFF PASS cumbres_cmp_w256: 31 passed; not applicable: frozen, rebuilt, levels
   scan_flush: PASS, 7027 flops shifted through 8 chains at 40 ns
   power_ratio: PASS, idle 4.4% of full load, 97.0% of flops gated
   own-checks: PASS

.. figure:: ../doc/figures/w256_layout.png
   :width: 100%

   The routed derivative (``make DESIGN=cumbres_cmp_w256 picture-final``, run r17).

The pictures in ``doc/figures`` (``w256_placement.png``, ``w256_layout.png``, ``w256_congestion.png``) were drawn from run r17's build by ``make DESIGN=cumbres_cmp_w256 picture picture-final congestion-picture``.

Against the base's release bars
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - derivative (r14)
   * - mean clock arrival at the port registers, slow / typical / fast
     - at most 2.5 ns at slow
     - 2.453 / 1.565 / 1.063 ns
   * - port skew
     - at most 0.25 ns
     - 0.167 ns
   * - hold slack at fast
     - at least +0.05 ns
     - +0.087 ns
   * - idle against full load (r17)
     - at most 15%
     - 4.4% (estimate)
   * - flops behind clock gates (r17)
     - at least 90%
     - 97.0%
   * - setup slack at slow
     - not negative
     - +0.462 ns
   * - static IR drop
     - 3%
     - 0.06%
   * - power, workload window (typical, estimate)
     - 
     - 52.91 mW (base 49.64)

Not run: the kit's extra DRC rules and density rules, and the hand-off views and their checks.
