Speed grade S125, release 3.0
=============================

The S125 grade is the base design (``WINDOW`` 128, release 1.2's function and ``ID``) closed with ``core_clk`` at 8.0 ns in a new base layer, as a drop-in for release 1.2. This record holds the trial of release 2.0's RTL at 8 ns, the runs that closed the grade, its release sign-off from a clean checkout, the kit's extra DRC rules on that layout, and the measurements made on the release run's build. The RTL changes and their reasons are in *Cumbres-CMP specification*, section Speed grade S125.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - r26
     - b53f4c1
     - ``make DESIGN=cumbres_cmp_s125 placed-timing``, then the stock flow on to the global route
     - release 2.0's RTL at 8 ns: 182 failing endpoints at placement, worst −1.354 ns; −0.390 ns and 7 tracks of overflow at the global route
   * - r27
     - 16cf5f4 and later
     - the trial through routing, views and ``make DESIGN=cumbres_cmp_s125 dropin-lef-compare``
     - the congestion map that kept the macro places; the LEF comparison with release 1.2 failed with 566 differences
   * - r28
     - 82956ae and later (the grade's RTL)
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--record``, ``THREADS=10 LAYOUT_THREADS=10``, in a working tree
     - placement +0.088 ns, no overflow; SIGNOFF PASS (30 passed), setup +0.606 ns, hold +0.090 ns; port skew 0.2508 ns, over the release bar of 0.25 ns
   * - r31
     - 4e759b4 (record written at 3e7f0c8)
     - the same, with no scan chain ending on a capture flop
     - SIGNOFF PASS (30 passed; not applicable: lock, rebuilt, levels, record), setup +0.471 ns, hold +0.085 ns, port skew 0.207 ns; own checks FAIL in ``clock-report`` and ``dropin-lef-compare``
   * - r32
     - 3e7f0c8
     - the kit's extra DRC rules on r31's layout
     - no result: the session ended before it finished, and its folder was lost with the machine
   * - r33
     - 70a1198
     - ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release THREADS=10 LAYOUT_THREADS=10`` from a new clone into an empty build folder
     - **SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels**; own checks FAIL in ``clock-report`` and ``dropin-lef-compare``, the two rows of ``signoff/pending``; 44 minutes with the rebuild of release 1.2
   * - r34
     - 70a1198
     - ``signoff run signoff/cumbres_cmp_s125_extra.toml --only drc -j 3 --out build/s125/signoff/extra_drc`` on r33's layout
     - drc PASS: 862 rules, no marker, 62 minutes (``SIGNOFF PARTIAL``, as ``--only`` gives)
   * - r35
     - e91a652 (flow files copied into r33's clone); 527fef3 in the working checkout
     - ``make DESIGN=cumbres_cmp_s125 final-timing picture picture-final congestion-picture metal-coverage`` on r33's build; ``make DESIGN=cumbres_cmp_s125 unit-equiv-NAME`` for the changed units and ``unit-equiv-selftest``
     - the tables and pictures below; the CRC, packer, near compare and whole compressor proved equal to release 2.0's, the replay side undecided

Runs r29 and r30 were working layouts of this job whose logs did not survive the change of machine; they decided nothing that this record relies on.

Before and after
----------------

Setup slack at slow (ns) of the path classes that the plan names, and of the others that the trial found. The 10 ns column is release 2.0's sign-off timing as *Cumbres-CMP architecture plan*, section Speed grade S125, gives it (the derivative; the base shares every unit but the window). The placement columns are ``make placed-timing`` (estimated wires, ideal clocks, the macros' lead of 1.0 ns as ideal latency). The routed column is ``make final-timing`` on r33's layout (the flow's final extraction, propagated clocks), whose worst path reads +0.448 ns where sign-off reads +0.471 ns.

.. list-table::
   :header-rows: 1

   * - class
     - 10 ns, release 2.0
     - 8 ns, placed, r26 (release 2.0's RTL)
     - 8 ns, placed, r28 (the grade's RTL)
     - 8 ns, routed, r33
   * - window acknowledgment, ``ack_seq`` → ``next_acked``, window
     - +0.52 (base), +0.46 (at 256)
     - −0.277
     - +1.922
     - +1.121 from ``ack_seq``; the worst class of the layout, ``oldest`` → ``next_acked_read``, +0.448
   * - window ``tail`` → ``missing``, ``tail``
     - not given
     - +0.059, −0.051
     - +2.382, +0.924
     - +1.436, +0.711
   * - history enables from the captured head word, ``s2_head`` → history read enable
     - +1.44
     - +0.118
     - +1.105
     - +1.690
   * - CRC state from the queue read, ``batch_open`` → ``crc_state``
     - +1.52
     - −1.354
     - +0.500
     - +0.879
   * - packer queue, ``batch_bits`` → ``queue_data``, ``partial``, ``cmp_busy``
     - +1.57
     - −0.738
     - +0.485
     - +1.248
   * - near-distance compare, ``s3_lane``/``s3_bytes`` → ``near0_distance``, ``near1_distance``
     - +1.63
     - −0.545
     - +1.147
     - +1.078
   * - replay bank capture, bank → ``word_capture``
     - +1.82
     - not judged before the tree (+0.032 with the lead as ideal latency)
     - not judged before the tree
     - +1.067, with the capture tiles 0.4 ns after the common target; the stage after them, ``word_capture`` → egress, has more than 2.0 ns
   * - clock gates' enables
     - not given
     - not judged before the tree
     - not judged before the tree
     - +1.187 (``in_valid`` → the compressor's gate)

By unit, routed (r33, ``make final-timing``): ``u_replay`` +0.448 ns, ``u_sequencer`` +0.879, ``u_compressor`` +0.896, ``u_ring`` +0.907, the ports +0.913; 1,196 endpoints under +2.0 ns, none under 0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 10 ns (r12)
     - S125, 8 ns (r33)
   * - setup slack at slow, sign-off
     - +0.521 ns
     - +0.471 ns
   * - hold slack at fast, sign-off
     - +0.059 ns
     - +0.085 ns
   * - logic cells (synthesis)
     - 26,271
     - 28,503
   * - flops in the scan chains
     - 5,485
     - 5,817
   * - utilization at the floorplan, after routing
     - 52.04%, 54.2%
     - 53.07%, 55.15%
   * - mean clock arrival at the port registers, slow, typical, fast
     - 2.437, 1.550, 1.048 ns
     - 2.469, 1.577, 1.071 ns
   * - port skew at slow
     - 0.212 ns
     - 0.207 ns
   * - power at full load, sign-off (typical, estimate)
     - 49.6 mW
     - 63.88 mW: clock 15.34, sequential 18.16, combinational 5.99, macros 24.39
   * - standard cells at full load and idle, ``power-ratio`` (typical, estimate)
     - 30.02 and 1.49 mW, 5.0%
     - 39.92 and 1.87 mW, 4.7%
   * - flops behind clock gates
     - 96.2%
     - 96.4% (5,608 of 5,817)
   * - static IR drop
     - 0.06%
     - 0.08% (1.0 mV)

Sign-off, run r33
-----------------

The clean clone of 70a1198 built release 1.2 (release 1.1 from its commit, then the patch, for sign-off's frozen check and the LEF comparison), synthesized the grade, laid it out, made its views and read them back, and ran the whole sign-off with ``--release`` and then the own checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 163 s
   PASS  slack        39 of 39 items passed, 222 s
   PASS  clocks       16 of 16 items passed, 349 s
   PASS  frozen       4 of 4 items passed, 361 s
   PASS  mutants      2 of 2 items passed, 1014 s
   PASS  rtl          7 of 7 items passed, 1282 s
   PASS  lvs          13 of 13 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 250 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels
   own-checks: FAIL: clock-report dropin-lef-compare

``record`` compares the run's figures with those that run r31 wrote with ``--record`` (``runs/signoff.csv``), and all 28 are equal. ``frozen`` holds ports, pins, pin order and outline against release 1.2's DEF. The goals read a window peak of 124 batches (at least 120) and a replay latency of 12 cycles (at most 16). Sign-off's notes that bear on the grade:

* ``rtl``: 30 of 19,568 compare points rest on 20,000 random cycles, not a proof: ``crc_state`` bits of the sequencer, whose CRC is now a matrix of XOR trees.
* ``mutants``: 28 of 30 caught, 18 of 20 in control logic, within the bars. The survivors are 8 (the window tail decode's level-7 term stuck at 1) and 92 (the lane-0 take term stuck at 0), which the locked bench misses, and 27 and 104, argued equivalent in run r07. The fault table (``signoff/cumbres_cmp_s125_faults.toml``) names a unit bench that fails on each of 8 and 92: ``cmp_window_tail_tb`` and ``cmp_match_bound_tb``; ``faults`` passes 8 of 8.
* ``drc``: the main rules, with the SRAMs as black boxes; the extra rules are r34's, and density was not checked.

Worst paths, from sign-off's timing (``scripts/worst_paths.py``):

.. code-block:: text

   func, slow, setup:  0.471  u_replay.u_manager.oldest  ->  u_replay.u_manager.next_acked_read
                       0.783  u_replay.u_manager.u_window.tail[0]  ->  u_replay.u_wake.rep_wake
                       0.784  u_replay.u_manager.u_window.tail[2]  ->  u_replay.u_manager.u_window.tail[4]
   func, fast, hold:   0.085  ring_in[5]  ->  u_ring.u_slave.entry_byte[5]
                       0.086  ring_in[6]  ->  u_ring.u_slave.entry_byte[6]
                       0.088  ring_in[3]  ->  u_ring.u_slave.entry_byte[3]
   shift, slow, setup: 3.006  core_rst_n  ->  u_replay.u_write_buffer.entry_data[1][36] (path delay)

Setup at typical is +1.970 ns and at fast +2.603 ns; hold at slow is +0.307 ns and at typical +0.168 ns. The worst setup path is the replay manager's read of the acknowledged bit of the batch handed over next: ``oldest`` picks one of the two scheduler entries, whose slot selects one of the window's 128 bits. The worst hold paths are the ring's inputs at the low end of their 18 ns budget.

Clock tree and SRAM clocks (review row G1)
------------------------------------------

Sign-off's clocks check: mean ``core_clk`` arrival at the port registers 2.469 ns at slow (bar 2.5 ns), 1.577 ns at typical, 1.071 ns at fast; ``ring_clk`` 0.559, 0.356 and 0.245 ns; port skew 0.207 ns (bar 0.25 ns); clock slew 71 ps. The own clock report on the same layout:

.. code-block:: text

   slow corner, macro inputs (lead is the mean clock of the launching flops less the macro clock)
   macro                                     lead ns  timed  tied  hold slack  worst pin
   u_compressor.u_match.u_head0.u_macro        1.140     38   142       0.919  B_DIN[0]
   u_compressor.u_match.u_hist0.u_macro        1.077     86   222       1.011  B_DIN[9]
   u_replay.u_bank0.u_macro                    1.117     77   207       0.965  A_DIN[46]
   u_replay.u_bank3.u_macro                    1.077     77   207       1.032  A_DIN[28]
   u_replay.u_desc.g_256.u_macro               1.104     43   109       0.310  A_DIN[22]
   fast corner, macro inputs
   u_compressor.u_match.u_head0.u_macro        0.509     38   142       0.432  B_DIN[0]
   u_replay.u_bank3.u_macro                    0.452     77   207       0.433  A_DIN[28]
   u_replay.u_desc.g_256.u_macro               0.505     43   109       0.158  A_DIN[22]

(five of the nine macros of each corner shown; the leads of all nine lie between 1.077 and 1.140 ns at slow and 0.452 and 0.509 ns at fast, and hold into every macro input is at least +0.310 ns at slow and +0.158 ns at fast.)

The replay capture flops (``u_replay.u_bank_io.word_capture``, 256) take their clock on tiles of their own, padded 0.4 ns after the common target: the report's ``replay_channel`` branch reaches 2.909 ns at slow, where the other branches end by 2.53 ns. Their setup from the banks at slow is +1.067 ns and their worst hold at fast +0.161 ns (a scan path; the bank data paths have more than +0.2 ns), from ``make final-timing``.

Own checks, run r33
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-flush``
     - PASS: 5,817 flops shifted through 8 chains at 40 ns (chains 0 to 6 of 807 or 808 flops on ``core_clk``, chain 7 of 163 on ``ring_clk``)
   * - ``xcheck``
     - PASS: no control output unknown after reset on the RTL and the netlist
   * - ``power-ratio``
     - PASS: idle 4.7% of full load (1.87 against 39.92 mW of standard cells, typical, estimate), 96.4% of flops gated, windows at the bench's 8 ns
   * - ``withdrawn-shape``
     - PASS: absent from the synthesized and final netlists, the GDS and the platform copy
   * - ``figures``
     - PASS: replay read latency 4 cycles, 8.000 bytes a cycle across three-word batches, input 2.000 and replay 8.000 bytes a cycle, replay latency 12 cycles
   * - ``clock-report``
     - FAIL, listed in ``signoff/pending``: utilization at the floorplan 53.07% against the check's 52.0% within 0.5 points. Arrivals, leads and hold into every macro input are as above
   * - ``dropin-lef-compare``
     - FAIL, listed in ``signoff/pending``: 34 antenna partial areas on 32 pins larger than release 1.2's; 456 differences allowed (the supply pins' place, obstructions, and partial areas that shrank)
   * - ``views-check`` (part of the sign-off target)
     - PASS: pin antenna data of four pins against the cell LEFs, LEF read-back (40 pins west, 102 east, 38 north, 33 ``VDD`` and 33 ``VSS`` stripes on TopMetal1), SDC per mode equal to the mode SDC, Liberty at three corners against flat timing within 0.5 ps

Of the 34 partial areas that grew, 33 are on Metal2 and Metal3 of 31 pins, by 0.02 to 2.69 um2 (the largest steps: ``ring_out[2]`` on Metal2, 0.55 to 3.24 um2, and ``in_last`` on Metal3, 2.05 to 4.21 um2), and one is ``ring_clk`` on Metal4, 10.15 to 24.66 um2, where the pin feeds the clock tree's root. The full list is in *Cumbres-CMP integration notes*, section Speed grade S125. Three attempts were made on the trial layout: as placed, 309 values grew on 144 pins; with each port buffer beside its pin and sized to release 1.2's gate or diffusion area (adopted), 31 on 28 pins; with release 1.2's buffer places copied, 28 on 23 pins, with six pins worse that were not before and the layout tied to release 1.2's DEF (not adopted). What is left comes from where the router climbs layers at the pin and from buffers one site off release 1.2's.

The utilization at the floorplan follows from the drop-in: the grade keeps release 1.2's outline, which was sized at the base's RTL freeze, and its netlist has 8.5% more logic cells (the replay window's stored masks and the packer's parallel outcomes), so the share rises as the plan states. The check's 52% target fits an outline sized from its own netlist.

Units against release 2.0, run r35
----------------------------------

Each unit that the grade rewrote was checked against its own files at release 2.0's commit (8233c27), the earlier files as the reference and the current ones synthesized (``make unit-equiv-NAME``, ``tools/unit_equiv.mk``):

.. list-table::
   :header-rows: 1

   * - unit
     - verdict
   * - ``cmp_crc64`` (combinational)
     - equal
   * - ``cmp_packer``, ``cmp_match_near``
     - equal from reset
   * - ``cmp_compressor``, the whole group with the match unit and its head and history macros at their pins
     - equal from reset, 51 s
   * - ``cmp_match`` alone
     - different at ``u_hist1.u_macro.A_ADDR`` with free inputs: the lane-1 continuation address is formed as ``{position[10:1], 1}`` minus the distance, which takes the lane-0 position as even. With that one line written as ``position + 1`` minus the distance, the unit is equal, and inside the compressor, whose framer gives even positions only, the proof holds
   * - ``cmp_replay_window``, ``cmp_replay_manager`` alone
     - not comparable or different with free inputs: the window's ports changed (``commit_newest`` for ``commit_distance``, the hand slot for the watched slot), and the manager differs at ``hand_replay`` with free inputs; whether the replay side can give it those inputs is what the next row leaves undecided
   * - ``cmp_replay``, the whole replay side
     - **inconclusive**: the search for a relation between the registers used up its share of the hour at 2,437 s; its random runs found no difference at a port. No pass

``make unit-equiv-selftest`` changes one bit of the CRC polynomial, and the check finds it different, as it must. The replay side's changes thus rest on the lockstep run against the code before (about 350,000 cycles through the replay unit benches at both windows), those benches and the locked bench at 8 ns, not on a proof.

Extra DRC rules, run r34
------------------------

The kit's extra rules, run apart as a release over 10,000 cells needs, on r33's GDS with a folder of its own:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3734 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, ... (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL cumbres_cmp_s125_extra (not signed off): 1 passed; not run: lock, design, ...

The deck ran 862 rules and wrote no marker; the GDS holds every shape and cell of the database. Density belongs to the chip's fill, as for the other cells (*Cumbres-CMP integration notes*, section Metal fill and density).

Layout
------

.. image:: ../doc/figures/s125_layout.png
   :width: 480
   :alt: routed layout of the S125 grade

The macro places are release 1.2's: the head and history macros north-west, the replay banks south-east in two rows, the descriptor macro north-east. The south-west quadrant holds no cells, as in both released layouts; the congestion map of the clocked placement (``doc/figures/s125_congestion.png``) is hot in the replay manager's window logic north of the banks and in the two channels, not near it. The pictures are made by ``make DESIGN=cumbres_cmp_s125 picture-final congestion-picture`` and copied to ``doc/figures``.
