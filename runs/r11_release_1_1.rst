Release 1.1
===========

Release 1.1 is the design of commit f1a5138: the RTL and testbench of release 1.0, with the clock tree rebuilt and spare cells in the layout (run r10). From a clean checkout of that commit we rebuilt synthesis, layout and views with eight layout threads and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: the sign-off run with the release bars, then the project's own checks. Nothing is on a pending list (``signoff/pending`` and ``tb/pending`` do not exist; the testbench equals its locked copy).

.. code-block:: text

   PASS  record       27 of 27 items passed
   SIGNOFF PASS cumbres_cmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: PASS

The sign-off took 25 minutes. As at every release over 10,000 cells, the kit's extra DRC rules were left out of this run. They were run on the same layout (run r10, commit 2a4359a) through ``signoff/cumbres_cmp_extra.toml`` as ``signoff run signoff/cumbres_cmp_extra.toml --only drc -j 4``, with the main decks and the extra decks, in 49 minutes, and found no marker (density not checked). The layout is that of run r10 (the final DEF is the same byte for byte): the release figures equal those of run r10, which ``runs/signoff.csv`` records, and the record check compares them. ``make views-check`` passed on the release layout. This record gives three results that the requirements ask for, from the release run's own outputs in ``build/checks``.

Withdrawn shape
---------------

``make withdrawn-shape`` searches four places for ``RM_IHPSG13_1P_2048x64_c2_bm_bist``: each netlist by master name and by text, the GDS by its cells (read with KLayout), and the platform copy by its memory list and by every file's name and bytes.

.. list-table::
   :header-rows: 1

   * - where
     - found
   * - synthesized netlist ``build/synth/cumbres_cmp.v``
     - 4 ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 1 ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 2 ``RM_IHPSG13_2P_512x16_c2_bm_bist``, 2 ``RM_IHPSG13_2P_512x32_c2_bm_bist``; the withdrawn shape absent
   * - final netlist ``6_final.v``
     - the same nine instances; the withdrawn shape absent
   * - final GDS ``6_final.gds``
     - 497 cells under ``cumbres_cmp``, among them the four kit memories above; no cell of the withdrawn shape
   * - platform copy ``build/platform``
     - 13 memories listed; no file names or holds the withdrawn shape

Replay latency
--------------

The replay unit bench (``cmp_replay_read_tb``) counts from the cycle in which the read issue registers a replay's header address to the first cycle in which that header sits in the egress register. It measures 4 cycles, against 4 in *Cumbres-CMP specification*. The top-level bench (``workload`` run) counts from the cycle in which a selective acknowledgment is taken on the ack port, with the egress idle and ``eg_ready`` high, to the cycle in which the header of the batch it marks missing is on ``eg_data``. It measures 12 cycles, against at most 16 in *Cumbres-CMP interface*, section Replay. Both equal release 1.0, as the RTL is the same.

Idle and full-load power
------------------------

``make power-ratio`` simulates the ``workload`` run on the final netlist with its SPEF, and computes power over two windows with the kit's typical Liberty (1.20 V, 25 C) and the kit's typical SRAM views. These figures are estimates, because they rest on typical-only views and on the kit's functional SRAM models.

.. list-table::
   :header-rows: 1

   * - window
     - cycles
     - standard cells (mW), of it the clock network
     - macros (mW)
   * - full load, 15,585 to 97,505 ns
     - 8,192
     - 30.01, 12.46
     - 19.49
   * - idle, 188,540 to 213,540 ns
     - 2,500
     - 1.48, 0.67
     - 0.004

Idle standard-cell power is 4.9% of full load (limit 15%; 5.5% at release 1.0), and 5,277 of 5,485 flops (96.2%) are behind clock gates (limit 90%). The ungated flops are the ring side (173), the retransmission timer (24) and the synchronizers and wake flops. The spare flops are behind the root gates of their regions.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r09)
     - release 1.1 (this run)
   * - mean clock arrival at the port registers, slow / typical / fast
     - 3.74 / 2.36 / 1.59 ns
     - 2.44 / 1.55 / 1.05 ns
   * - port skew at slow
     - 0.198 ns
     - 0.212 ns
   * - setup slack at slow, hold slack at fast
     - +0.488 ns, +0.091 ns
     - +0.521 ns, +0.059 ns
   * - clock network power, block power (workload window, typical, estimate)
     - 13.80 mW, 51.31 mW
     - 12.26 mW, 49.63 mW
   * - spare cells
     - none
     - 57 groups
   * - logic cells at synthesis
     - 26,684
     - 26,259

Left open: the kit's density rules were not run; the power figures are estimates; two mutants are argued equivalent rather than caught (run r07); the insertion delay meets the release's 2.5 ns but not the plan's 1.6 to 1.9 ns.
