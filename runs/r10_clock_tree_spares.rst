Release 1.1 layout: clock tree rebuilt, spare cells
===================================================

Release 1.0 (runs r08 and r09) clocked its port registers 3.74 ns after the ``core_clk`` pin at slow and 1.59 ns at fast, and its clock network took 13.8 mW of the 51.3 mW over the workload window. This run is the layout of release 1.1, a base-layer respin with the same RTL and the testbench locked at its release 1.0 content. It changes the clock tree and adds spare cells. We rebuilt synthesis, layout and views from a clean checkout of commit 2a4359a with eight layout threads, then ran ``make signoff SIGNOFF_FLAGS=--record`` with eight threads: the whole sign-off run, both modes, every corner, and the project's own checks. The sign-off took 21 minutes and the own checks about 5, and the figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS cumbres_cmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: PASS

What changed
------------

The cause of the release 1.0 insertion delay was measured first, with ``make clock-survey`` on a rebuild of the release 1.0 layout and with the tree stage's own reports, and is written in *Cumbres-CMP specification*, section Clock tree: one trunk tap per group left the tree builder 8 to 22 levels over up to 1.4 mm, and every other group was padded to the slowest. The changes, each in a commit of its own:

* Synthesis gives a clock gate up to eight registers, the fanout limit, where cost and drive had left three to five: 552 gates below the root gates in place of 914, and 4,102 gated bits in place of 4,070.
* The compressor, channel and manager groups get trees of their own, built by script: sinks halved at their medians, trunk-cell nodes four ways, tiles of at most 32 sinks within 150 um, one leaf per eight sinks, registers on no gate matched to a gate and its buffer. Gates move to the middle of their registers. Trunks route on Metal4 and Metal5 with a cell every 700 um. The tree builder builds only the small trees near the root and no longer delays trees for hold.
* The balance pads each node of the group trees once for what all its tiles need, then each tile for the rest; the acknowledgment gate stands at its registers.
* Cells shrink toward the registers (taps ``sg13g2_buf_8``, leaves and buffers behind the gates ``sg13g2_buf_4``), for clock power.
* 57 groups of spare cells, one in each 200 um square with logic (see below).

The steps, each judged at the tree stage on placement estimates by the balance's target at slow, went from 3.71 ns (release 1.0) to 3.11 ns (the builder's settings alone), 3.34 ns (tapped trunks with the builder in each tile), 2.74 ns (four-way nodes, Metal4 and Metal5 trunks), 2.57 ns (own tile trees) and 2.36 ns (gates at their registers). From there on the odd replay banks' macro trunk and their 1.0 ns lead set the target; the specification gives the table.

Before and after
----------------

Arrivals are sign-off's clocks check at the port registers. Levels, cells and wire come from ``make clock-survey`` on the final database (extracted wires), the power by kind from ``make clock-power`` on the sign-off run's power table, and the idle ratio and gated share from ``make power-ratio``. Power figures are estimates at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r08, commit 3ba435c)
     - release 1.1 (r10, commit 2a4359a)
   * - mean clock arrival at the port registers, slow / typical / fast
     - 3.74 / 2.36 / 1.59 ns
     - 2.44 / 1.55 / 1.05 ns
   * - port skew at slow
     - 0.198 ns
     - 0.212 ns
   * - levels from the port to a gate of synthesis, mean, compressor / channel / manager
     - 26.9 / 27.5 / 24.8
     - 13.5 / 12.2 / 13.2
   * - levels to the ungated and acknowledgment registers
     - 38 / 38
     - 21 / 21
   * - clock cells, all
     - 3,139
     - 2,884
   * - trunk and node cells
     - 44 ``sg13g2_buf_16``
     - 117 ``sg13g2_buf_16``, 177 ``sg13g2_buf_8`` taps
   * - tree builder's cells
     - 728 (buffers and inverters of drive 1 to 16)
     - 107
   * - leaves and matching cells
     - none
     - 346 ``sg13g2_buf_4`` leaves, 216 ``sg13g2_buf_1`` and 216 ``sg13g2_buf_4``
   * - gates of synthesis and cluster buffers
     - 921 and 1,126 ``sg13g2_buf_8``
     - 557 and 889 (722 ``sg13g2_buf_4``, 167 ``sg13g2_buf_8``)
   * - padding
     - 317 ``sg13g2_buf_2``
     - 256 (183 ``sg13g2_buf_2``, 73 ``sg13g2_buf_8`` at nodes)
   * - clock wire
     - 232 mm
     - 209 mm
   * - clock network power, workload window
     - 13.80 mW
     - 12.26 mW
   * - block power, workload window
     - 51.31 mW (19.52 in the macros)
     - 49.63 mW (19.51 in the macros)
   * - idle power against full load, flops behind gates
     - 5.5%, 96.2%
     - 4.9%, 96.2%
   * - setup slack, functional, slow
     - +0.488 ns
     - +0.521 ns
   * - hold slack, fast
     - +0.091 ns
     - +0.059 ns
   * - logic cells at synthesis
     - 26,684
     - 26,259
   * - utilization at the floorplan, after routing
     - 52.35%, 54.6%
     - 52.04%, 54.2%
   * - wire length
     - 2.834 m
     - 2.753 m
   * - static IR drop, worst rail
     - 0.05%
     - 0.06%

Clock network power by kind of cell (``make clock-power``, mW over the workload window, typical, estimate):

.. code-block:: text

   kind | cells | internal mW | switching mW | total mW
   trunk | 294 | 2.67 | 1.01 | 3.68
   leaf | 346 | 1.12 | 0.59 | 1.71
   match | 432 | 0.93 | 0.70 | 1.62
   tree | 107 | 0.45 | 0.25 | 0.70
   gate | 557 | 1.13 | 0.15 | 1.28
   root_gate | 3 | 0.01 | 0.00 | 0.01
   cluster | 889 | 0.86 | 1.05 | 1.91
   pad | 256 | 0.75 | 0.60 | 1.35
   flop | 5485 | 12.57 | 0.79 | 13.37
   clock network without the flops | 2884 | | | 12.26

The release 1.0 tree spent 6.50 mW in the tree builder's 728 cells, 3.31 mW in the cluster buffers and 2.57 mW in the gates. A first cut of the new tree, with ``sg13g2_buf_16`` taps and ``sg13g2_buf_8`` leaves, matching and cluster buffers, took 15.9 mW, more than release 1.0; the smaller cells brought it down without moving the port registers' arrival by more than 10 ps.

Spare cells
-----------

57 groups: 17 in the compressor logic south of the compressor macros, 5 in the compressor channel, 19 in the middle and north-east (sequencer, packer, manager and window, ring slave) and 16 in the replay channel to the ``eg_`` pins. Each is seven logic cells, a scan flop with reset and two tie cells; their places are in the layout report ``spares.rpt``. A first version placed the groups at the centres of the squares, which left the replay channel without spares because those centres fall on the banks; groups now stand at the median of each square's cells. The spare flops lengthen the chains to 760 or 761 flops. Equivalence of the placed netlist with the RTL, scan shift, gate simulation and LVS passed with them in (this run, and ``make equiv-placed``).

Worst paths
-----------

From the sign-off's timing reports (``scripts/worst_paths.py``):

.. code-block:: text

   func slow_1p08V_125C setup
     0.521  core_clk  u_replay.u_ack_in.ack_seq[6]  ->  u_replay.u_manager.next_acked
     1.026  core_clk  u_replay.u_read_issue.commit  ->  u_replay.u_manager.entry_seq[0][1]
     1.031  core_clk  u_replay.u_read_issue.commit  ->  u_replay.u_manager.entry_seq[1][1]
     1.139  core_clk  u_replay.u_manager.u_window.tail[3]  ->  u_replay.u_manager.u_window.missing[12]
     1.156  core_clk  u_replay.u_manager.u_window.tail[3]  ->  u_replay.u_manager.u_window.missing[33]
   func fast_1p32V_m40C hold
     0.059  core_clk  scan_in[1]  ->  spare_10_flop
     0.086  ring_clk  ring_in[0]  ->  u_ring.u_slave.entry_byte[0]
     0.094  ring_clk  ring_in[3]  ->  u_ring.u_slave.entry_byte[3]
     0.099  core_clk  u_compressor.u_match.s4_insert_row[13]  ->  u_compressor.u_match.u_decide.insert_row[13]
     0.099  core_clk  u_compressor.u_match.s4_insert_row[14]  ->  u_compressor.u_match.u_decide.insert_row[10]
   shift slow_1p08V_125C setup
     3.972  path delay  core_rst_n  ->  u_replay.u_egress.eg_data[48]
   shift fast_1p32V_m40C hold
     0.059  core_clk  scan_in[1]  ->  spare_10_flop

The worst setup path is the one of release 1.0 in another form: a bit of the registered acknowledgment into the window's 128-way lookup and the registered ``next_acked``, now from the acknowledgment register, whose gate and registers sit by the manager, with +0.521 ns. The next ones are the known paths from the read issue into the scheduler entries and from the tail into the missing bits. The worst hold path is the scan input into the first flop of chain 1, which is a spare flop in the compressor channel, at +0.059 ns at fast in both modes; it meets the release's bar of +0.05 ns. The next ones are the ring inputs into the ring slave and pipeline copies of the insert row, held by the hold buffers at the fast corner. In shift the worst setup is the reset pin's maximum delay into the egress register.

Not run or not judged
---------------------

The density rules, the inside of the kit's SRAMs (black boxes), glitch power, and scan shift beyond timing (the chains are flushed by the own check). The kit's extra DRC rules were left out of this run, as at every release over 10,000 cells, and run on the same layout in a run of their own (``signoff run signoff/cumbres_cmp_extra.toml --only drc -j 4``): PASS, no marker, 49 minutes, density not checked. Power figures rest on the typical corner and are estimates. Two mutants survive and are argued equivalent in run r07. The clock tree survey and the clock power by kind are measurements, not checks.
