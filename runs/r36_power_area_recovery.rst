Power and area recovery, release 3.1
====================================

Release 3.1 is the S125 grade with less power and less area, the same drop-in as release 3.0. This record holds the trials that judged each lever before the full layout, the first layout's sign-off, release run and extra DRC rules (runs r37 to r40), the port stage that closed the LEF comparison with release 3.0 on it (run r41), and the sign-off of the layout with that stage, its release run from a clean checkout, the kit's extra DRC rules on it and the measurements made on it (runs r42 to r45), whose figures are release 3.1's. The changes and their reasons are in *Cumbres-CMP specification*, section Power and area recovery, release 3.1; release 3.0's figures are those of run record r26 (run r33).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - r36
     - 33091d3 and later, in working trees
     - ``signoff run signoff/cumbres_cmp_s125.toml --only power`` with a folder of its own, on release 3.0's layout and on trial layouts; ``make DESIGN=cumbres_cmp_s125 case-power`` on release 3.0's layout (rebuilt from 33091d3 into a folder of its own, the same DEF) and on release 3.1's; synthesis and floorplan trials of each RTL change
     - release 3.0's layout 63.88 mW; the new clock tree alone on release 3.0's netlist (trial t8) 60.84 mW; the sizing stage alone on release 3.0's layout 63.80 mW; three working layouts of release 3.1 at 51.66, 51.75 and 51.73 mW (below); the second case 74.42 mW (3.0) and 60.76 mW (3.1)
   * - r37
     - a29f021 (layout inputs as at bc8fe91; the record written at a29f021)
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--record THREADS=8 LAYOUT_THREADS=8`` in the working tree
     - SIGNOFF PASS (31 passed; not applicable: rebuilt, levels, record), power_mw 51.73, setup +0.322 ns, hold +0.092 ns; own checks FAIL in ``dropin-lef-compare`` and ``dropin-lef-compare-3.0``, the two rows of ``signoff/pending``
   * - r38
     - a29f021
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release THREADS=8 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - **SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels**; the same DEF as r37, byte for byte; own checks FAIL in the same two rows; 55 minutes with the rebuilds of releases 1.2 and 3.0
   * - r39
     - a29f021
     - ``signoff run signoff/cumbres_cmp_s125_extra.toml --only drc -j 3`` with a folder of its own, on r37's layout
     - drc PASS, 3 of 3 items, 67 minutes (``SIGNOFF PARTIAL``, as ``--only`` gives)
   * - r40
     - a29f021
     - ``make DESIGN=cumbres_cmp_s125 final-timing picture-final congestion-picture clock-survey`` on r37's build, and ``clock-survey`` with ``SURVEY_ODB`` set to release 3.0's rebuilt layout; ``scripts/unit_area.py`` on both floorplan DEFs
     - the clock tree figures and the area by unit of *Cumbres-CMP specification*, section Power and area recovery, release 3.1
   * - r41
     - fd7c632 and the port stage in a working tree
     - the port stage on a copy of r37's build, six trials (below)
     - ``dropin-lef-compare-3.0`` from 8 differences to none; committed as 61a1ce5
   * - r42
     - f3662b9 (layout inputs as at 61a1ce5; the record written at f3662b9)
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--record THREADS=8 LAYOUT_THREADS=8`` on r37's build, which the sizing stage, the port stage and the final stages redid
     - SIGNOFF PASS (31 passed; not applicable: rebuilt, levels, record), power_mw 51.72, setup +0.322 ns, hold +0.084 ns; own checks FAIL in ``dropin-lef-compare`` alone (29 values), the one row of ``signoff/pending``; the DEF equals trial t6's
   * - r43
     - f3662b9
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release THREADS=8 LAYOUT_THREADS=8`` from a new clone into an empty build folder
     - **SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels**; the same DEF as r42, byte for byte; own checks FAIL in ``dropin-lef-compare`` alone, the one row of ``signoff/pending``; 57 minutes with the rebuilds of releases 1.2 and 3.0
   * - r44
     - f3662b9
     - ``signoff run signoff/cumbres_cmp_s125_extra.toml --only drc -j 3`` with a folder of its own, on r42's layout
     - drc PASS, 3 of 3 items, 69 minutes (``SIGNOFF PARTIAL``, as ``--only`` gives)
   * - r45
     - f3662b9
     - ``make DESIGN=cumbres_cmp_s125 final-timing picture-final clock-survey`` on r42's build
     - the worst paths by class, the layout picture and the clock wire below
   * - r46
     - f3662b9 (the RTL of the release)
     - ``make unit-equiv-cmp_compressor EQUIV_WALL_S=7200 THREADS=8`` (the whole compressor against release 3.0's, macro pins compared as outputs)
     - NOT-EQUIVALENT after 1 h 23 min, at ``u_match.u_hist1.u_macro.A_REN`` (391 points differ, ``A_MEN`` among them): the change of copy 1's read enable itself, which a port-level claim would need the macro pins left out to state; the lockstep bench covers the ports

Port stage, runs r41
--------------------

Trials of the port stage (*Cumbres-CMP specification*, section Power and area recovery, release 3.1, Port cells at release 3.0's places) on r37's routed database, in a working tree with a copy of r37's build, each judged by the flow's extraction and by ``make DESIGN=cumbres_cmp_s125 views dropin-lef-compare-3.0``:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - LEF against release 3.0
     - setup slow, hold fast (flow), ns
   * - t1
     - release 3.0's master, place and orientation for the cells of all seven pins; the wires within 1 um of each pin-to-cell path routed again
     - 1 difference: ``scan_en``'s Metal2 4.026 um2 against the bound of 3.470, since the sg13g2_buf_8 on its net, covered by ``test_mode``'s cell, moved down a row
     - +0.260, +0.060
   * - t2
     - a covered cell slides along its row first
     - 1 difference: ``scan_en`` 3.764 um2, its cell slid into another port's buffer and moved off the row again
     - +0.260, +0.060
   * - t3
     - ``test_mode``'s cell turned over in its own place, not moved
     - none (29 within the bound)
     - +0.260, +0.060 (``in_last`` → ``word_last`` +0.064, the new sg13g2_buf_2 faster than the sg13g2_buf_1)
   * - t4
     - hold repaired on the extracted wires to the stage's start (+0.090 ns) with the tool's hold repair
     - none
     - +0.260, +0.120, but 1,059 hold buffers inserted: not adopted
   * - t5
     - one sg13g2_buf_1 ahead of each register input whose hold fell (one)
     - none; against release 1.2, 29 larger values in place of 33
     - +0.260, +0.100
   * - t6
     - t5 with the slack and limit checks shared with the sizing stage in ``flow/routed_checks.tcl``
     - the same DEF as t5, byte for byte, with the sizing stage run again
     - +0.260, +0.100

A table line with an unknown orientation stops the stage (``port_places: cannot read the line``), as it must.

Working layouts of r36
----------------------

Each was a full layout of the release 3.1 RTL of its day, judged by sign-off's power, slack and clock steps alone:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - power, mW
     - setup slow, hold fast, ns
     - mean ``core_clk`` arrival slow / typical / fast, ns
     - port skew, ns
   * - first
     - the enables, the window's masks, the new tree
     - 51.66
     - +0.191, +0.081
     - 2.468 / 1.564 / 1.047
     - 0.203
   * - second
     - tie cells shared by the macros' tied pins; port tiles keep release 3.0's cells, and the port registers held to release 3.0's per edge
     - 51.75
     - +0.241, +0.072
     - 2.460 / 1.559 / 1.046
     - 0.232
   * - third (r37)
     - the other groups aim 22 ps after the target
     - 51.73
     - +0.322, +0.092
     - 2.483 / 1.573 / 1.054
     - 0.163

Against release 3.0's 2.469 / 1.577 / 1.071 ns, the first two came 24 and 25 ps early at fast, outside the 20 ps of review row P3; the third is within 14, 4 and 17 ps.

Before and after
----------------

Release 3.0 from run r33, release 3.1 from run r42 (the power groups by ``scripts/power_groups.py`` on its power table), the clock tree figures from runs r40 and r45.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - power at full load, sign-off (typical, estimate)
     - 63.88 mW
     - 51.72 mW
   * - history copies (copy 1, copy 0)
     - 17.24 mW (9.78, 7.45)
     - 15.65 mW (8.19, 7.45)
   * - head banks; replay banks and descriptor
     - 6.03 mW; 1.12 mW
     - 6.03 mW; 1.12 mW
   * - flops, power and count
     - 18.18 mW, 5,817
     - 12.75 mW, 5,501
   * - of which the replay manager's; the match search's; the ring counters'
     - 2.93; 7.85; 0.63 mW
     - 0.19; 7.04; 0.07 mW
   * - clock cells, power and count
     - 15.35 mW, 2,896
     - 10.33 mW, 2,827
   * - clock cells by role: padding; nodes and taps; tile leaves; leaf chains of registers on no gate; gates
     - 1.51 (230); 3.70 (244); 2.21 (352); 2.23 (450); 1.63 (569) mW (cells)
     - 0.70 (351); 2.18 (232); 1.62 (244); 0.87 (198); 1.73 (652) mW (cells)
   * - clock gates of synthesis at the registers (survey)
     - 566
     - 649
   * - clock wire (survey, routed)
     - 217,017 um
     - 236,554 um (r40), 236,548 um (r45)
   * - clock slew at the flops, typical (sign-off, at most 150 ps)
     - 71 ps
     - 130 ps
   * - logic; data buffers and inverters
     - 2.75; 3.24 mW
     - 2.63; 3.22 mW
   * - flops behind gates (``power-ratio``)
     - 96.4% (5,608 of 5,817)
     - 96.6% (5,314 of 5,501)
   * - idle standard-cell power, share of full load (typical, estimate)
     - 1.87 of 39.92 mW, 4.7%
     - 1.80 of 29.26 mW, 6.1%
   * - synthesized standard-cell area
     - 519,592 um²
     - 498,389 um²
   * - cell area and utilization at the floorplan
     - 616,470 um², 53.07%
     - 580,124 um², 52.19%
   * - cell area and utilization after routing (sign-off)
     - 702,815 um², 55.15%
     - 663,918 um², 54.2%
   * - logic cells (sign-off)
     - 28,503
     - 27,369
   * - mean ``core_clk`` arrival, slow / typical / fast
     - 2.469 / 1.577 / 1.071 ns
     - 2.484 / 1.573 / 1.054 ns
   * - 143 port registers' mean arrival, slow / typical / fast
     - 2.495 / 1.593 / 1.086 ns
     - 2.495 / 1.592 / 1.085 ns (run r37; the port stage moves no clock cell and takes off no clock wire)
   * - port skew at slow
     - 0.207 ns
     - 0.163 ns
   * - setup slack at slow / typical / fast
     - +0.471 / +1.970 / +2.603 ns
     - +0.322 / +1.967 / +2.611 ns
   * - hold slack at fast / typical / slow
     - +0.085 / +0.168 / +0.307 ns
     - +0.084 / +0.164 / +0.241 ns
   * - routed wire length
     - 2.995 × 10⁶ um
     - 3.016 × 10⁶ um
   * - static IR drop
     - 0.08%
     - 0.08% (0.96 mV)

The clock wire grew by 9%, against the plan's aim of shorter clock wire: the gates of the new enables (83 more at the registers) each open a branch of their own, and the pads now stand ahead of the cell that drives a node or a tile, on a wire of their own. The clock power fell by the capacitance of the cells (1,229 smaller) and of the flops kept still, not by wire. The clock slew at the flops rose from 71 to 130 ps at typical with the smaller cells (132 ps in run r37), 20 ps under sign-off's limit of 150 ps: a later change of the tree has little room there.

Sign-off of the first layout, runs r37 to r39
---------------------------------------------

The first layout, without the port stage, signed off with ``--record`` (run r37) and again from a clean clone of a29f021 (run r38: SIGNOFF PASS cumbres_cmp_s125, 32 passed, not applicable rebuilt and levels, its DEF equal to r37's byte for byte, 55 minutes with the rebuilds of releases 1.2 and 3.0). Its power_mw was 51.73 mW, setup +0.322 ns at slow and hold +0.092 ns at fast. Its own checks failed on both LEF comparisons: 33 values larger than release 1.2's, and 8 values on 7 pins larger than both releases':

.. code-block:: text

   differs: pin test_mode: ANTENNAPARTIALCUTAREA on Via2: absent in old, absent in bound, 0.0722 in new, larger than old and bound
   differs: pin test_mode: ANTENNAPARTIALMETALAREA on Metal3: absent in old, absent in bound, 0.636 in new, larger than old and bound
   verdict: FAIL (8 differences, 25 within bound)

(the other six: Metal2 on ``eg_data[30]``, ``in_data[15]``, ``in_last`` and ``ring_out[2]`` by at most 0.10 um², Metal3 on ``ack_data[22]`` and ``eg_data[62]`` by at most 0.29 um².) Read from both DEFs, the port cells and their wires had moved with the new placement: the detailed placer flipped the buffers of ``eg_data[30]`` and ``ring_out[2]`` and moved those of ``eg_data[62]`` and ``test_mode`` by 1.92 and 0.96 um, ``in_last``'s buffer was a sg13g2_buf_1 3.84 um nearer the pin in place of a sg13g2_buf_2, ``ack_data[22]``'s pin drove a hold buffer at the input buffer's place, flipped, and ``in_data[15]``'s buffer stood where it stood while the router jogged on Metal3 round a hold buffer's net that ran 1.1 mm along that track. The port stage (run r41) puts those cells back and routes the wires near them again.

The comparison's self-test (``make DESIGN=cumbres_cmp_s125 dropin-lef-compare-3.0-selftest``), run again on r37's build after r38, failed: it planted its faults into copies of the grade's own LEF, and its cases that must pass then failed on the 8 values above. From commit 867da50 it plants them into copies of release 3.0's LEF, which passes by construction, and passes its 9 cases, each planted fault failing as it must. The check itself is unchanged. The kit's extra DRC rules passed on r37's layout (run r39, 3 of 3 items, 67 minutes).

Sign-off, run r43
-----------------

The clean clone of f3662b9 built release 1.2 (release 1.1 from its commit, then the patch) and release 3.0 (from its commit) for the frozen check and both LEF comparisons, synthesized the grade, laid it out with the port stage, made its views and read them back, and ran the whole sign-off with ``--release`` and then the own checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  slack        39 of 39 items passed, 332 s
   PASS  frozen       4 of 4 items passed, 359 s
   PASS  clocks       16 of 16 items passed, 924 s
   PASS  power        4 of 4 items passed, 1099 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 1709 s
   PASS  lvs          13 of 13 items passed, 1718 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 272 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels
   own-checks: FAIL: dropin-lef-compare

``record`` compares the run's figures with those that run r42 wrote with ``--record`` (``runs/signoff.csv``), and all 28 are equal. The goals include ``power_mw`` at most 58.0 (51.72). Sign-off's notes that bear on the release:

* ``rtl``: 31 of 18,632 compare points rest on 20,000 random cycles, not a proof: ``crc_state`` bits of the sequencer, as in release 3.0.
* ``mutants``: 27 of 30 caught (2 others proved equivalent), 18 of 20 in control logic. The survivors are 9 (the window tail decode's level-7 term stuck at 1, which ``cmp_window_tail_tb`` fails on), 20 (bit 8 of a saturated counter stuck at 0), 27 (argued equivalent in run r07), 93 (a lane-0 take term stuck at 0, which ``cmp_match_bound_tb`` fails on) and 104 (argued equivalent in run r07). Mutant 20 is new in release 3.1: the locked bench never drives a counter to its limit. ``cmp_counters_saturation_tb`` does, and the fault table names it for that mutant; ``faults`` passes 9 of 9.
* ``power``: activity from a run without cell delays, so glitch power is left out; window 12,476 to 78,012 ns, as in release 3.0.
* ``drc``: the main rules, with the SRAMs as black boxes; the extra rules are r44's, and density was not checked.
* ``clocks``: clock slew at the flops 130.43 ps at typical (at most 150), at ``u_compressor.u_match.u_decide.insert_position[15]``.


Worst paths, from sign-off's timing (``scripts/worst_paths.py --count 3`` on r42's folder):

.. code-block:: text

   func slow_1p08V_125C setup
        0.322  core_clk  u_replay.u_manager.u_window.next_low_one[9]  ->  u_replay.u_manager.entry_seq[0][1]
        0.323  core_clk  u_replay.u_manager.u_window.next_low_one[9]  ->  u_replay.u_manager.entry_seq[1][1]
        0.339  core_clk  u_compressor.u_framer.step_bytes[11]  ->  u_compressor.u_match.u_head0.u_macro
   func fast_1p32V_m40C hold
        0.084  core_clk  scan_in[4]  ->  u_replay.u_manager.sent_end[10]
        0.094  ring_clk  ring_in[0]  ->  u_ring.u_slave.entry_byte[0]
        0.094  core_clk  in_last  ->  u_compressor.u_framer.word_last
   shift slow_1p08V_125C setup
        1.669  path delay  core_rst_n  ->  u_replay.u_bank_io.word_capture[45]
   shift fast_1p32V_m40C hold
        0.084  core_clk  scan_in[4]  ->  u_replay.u_manager.sent_end[10]

(cell suffixes of the register names left out.) The worst setup path is the window's search for the next missing batch (``next_low_one``) into the scheduler's sequence numbers; release 3.0's worst, ``oldest`` → ``next_acked_read``, is no longer among the first three. The worst hold path is a scan input whose wire the port stage routed again (+0.092 ns before it, at ``ring_in[0]``), and ``in_last`` → ``word_last`` is at +0.094 ns with the stage's hold buffer. By unit and path class (``make final-timing``, r45, the flow's own extraction, worst setup +0.259 ns where sign-off reads +0.322 ns):

.. code-block:: text

   unit                     endpoints    worst
   u_replay                       707   +0.259
   u_compressor                   561   +0.284
   (port)                          72   +0.419
   u_sequencer                     65   +0.550
   u_ring                         167   +0.720
     worst  ends  class
    +0.259     4  u_replay.u_manager.u_window.next_low_one[*] -> u_replay.u_manager.entry_seq[*][*]
    +0.280     5  u_replay.u_read_issue.next_valid -> u_replay.u_manager.u_window.tail[*]
    +0.284     2  u_compressor.u_framer.step_bytes[*] -> u_compressor.u_match.u_head0.u_macro

Hold at fast under +0.2 ns in the same run, by class: ``ring_in`` into the ring's slave +0.095 ns (8 ends), the manager's descriptor write data +0.097, a match insert flag +0.099, ``scan_in`` into ``sent_end`` +0.101 (sign-off reads +0.084 there), the write buffer's entries +0.105 (110 ends).

Own checks, run r43
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-flush``
     - PASS: 5,501 flops shifted through 8 chains at 40 ns (chains 0 to 6 of 762 or 763 flops on ``core_clk``, chain 7 of 163 on ``ring_clk``)
   * - ``xcheck``
     - PASS: no control output unknown after reset on the RTL and the netlist
   * - ``power-ratio``
     - PASS: idle 6.1% of full load (1.80 against 29.26 mW of standard cells, typical, estimate), 96.6% of flops gated (5,314 of 5,501); of the 187 ungated, 153 are the ring slave's (``u_ring.u_slave``)
   * - ``withdrawn-shape``
     - PASS: absent from the synthesized and final netlists, the GDS and the platform copy
   * - ``figures``
     - PASS: replay read latency 4 cycles, 8.000 bytes a cycle across three-word batches, input 2.000 and replay 8.000 bytes a cycle, replay latency 12 cycles
   * - ``clock-report``
     - PASS: utilization at the floorplan 52.19% (29,012 cells, 580,124 um²; 9 macros 1,583,536 um²; core 4,145,759 um²; target 52.0% within 0.5 points); SRAM leads 1.104 to 1.147 ns at slow and 0.465 to 0.512 ns at fast, hold into every macro input at least +0.378 ns at slow and +0.156 ns at fast
   * - ``dropin-lef-compare``
     - FAIL, listed in ``signoff/pending``: 29 antenna partial areas larger than release 1.2's (33 in the first layout, 34 in release 3.0); 464 differences allowed
   * - ``dropin-lef-compare-3.0``
     - PASS: no value larger than the larger of release 1.2's and 3.0's, 29 within that bound; gate and diffusion areas release 1.2's or larger
   * - ``views-check`` (part of the sign-off target)
     - PASS: LEF read-back, SDC per mode, Liberty at three corners against flat timing within 0.2 ps (``in_data[0]`` slack 8.897, 8.488 and 8.252 ns, ``eg_data[0]`` out arrival 3.338, 2.088 and 1.379 ns at slow, typical and fast), each corner's view written in a session of its own from the mode SDC without ``set_driving_cell``


Second power case (review row P1), runs r36 and r45
---------------------------------------------------

``make DESIGN=cumbres_cmp_s125 case-power`` runs ``tb/cmp_replay_load_tb.sv`` on the routed netlist, with input at two bytes a cycle while replays fill the egress (one word a cycle: 0.776 replay and 0.224 first words), and gives the power of its own 16,384-cycle window at typical with the layout's SPEF:

.. code-block:: text

   release 3.1         mW               with the macros from their clock events
   history copies      15.629   25.7%           16.605
   head banks           6.081   10.0%            8.028
   replay banks         4.907    8.1%           14.519
   flops               15.280   25.1%
   clock               12.092   19.9%
   logic                6.767   11.1%
   total               60.757                   73.337

(r45, on r42's layout; on r37's, in run r36, 60.765 and 73.344 mW.) Release 3.0's layout, by the same script: 74.42 mW, and 86.29 mW with the macros from their clock events. Both are estimates. The same script on the locked bench's sustained window of release 3.0's layout gives 64.28 mW against sign-off's 63.88 mW.

Extra DRC rules, run r44
------------------------

On r42's GDS, with a folder of its own (run r39 on the first layout passed in the same way, 4,023 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4140 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, ... (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL cumbres_cmp_s125_extra (not signed off): 1 passed; not run: lock, design, ...

Density belongs to the chip's fill, as for the other cells (*Cumbres-CMP integration notes*, section Metal fill and density).

Layout
------

.. image:: ../doc/figures/s31_layout.png
   :width: 480
   :alt: routed layout of release 3.1

The macro places are release 3.0's (and 1.2's): the head and history macros north-west, the replay banks south-east in two rows, the descriptor macro north-east. The south-west quadrant holds no cells; no placed trial of another macro place was made, so it stays free. The picture is made by ``make DESIGN=cumbres_cmp_s125 picture-final`` on r42's build (r45) and copied to ``doc/figures``; at this scale it looks as r37's did.
