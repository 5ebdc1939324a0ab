Release 1.0
===========

Release 1.0 is the design of commit 17bd1dc. From a clean checkout of that commit, with the layout stages already up to date on the same content, we ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: the sign-off run with the release bars, then the project's own checks. Nothing is on a pending list (``signoff/pending`` and ``tb/pending`` do not exist).

.. code-block:: text

   PASS  record       27 of 27 items passed
   SIGNOFF PASS cumbres_cmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: PASS

The sign-off took 26 minutes and the own checks 12 minutes. As at every release over 10,000 cells, the kit's extra DRC rules were left out of this run. They were run on the same layout in run r08 and found no marker. The release figures equal those of run r08, which ``runs/signoff.csv`` records, and the record check compares them. This record gives three results that the requirements ask for, from the release run's own outputs in ``build/checks``.

Withdrawn shape
---------------

``make withdrawn-shape`` searches four places for ``RM_IHPSG13_1P_2048x64_c2_bm_bist``. In each netlist it counts every instance of a kit memory by its master name and looks for the withdrawn name anywhere in the text. It reads the GDS with KLayout and lists every cell. In the platform copy it reads the memory list and every file's name and bytes.

.. list-table::
   :header-rows: 1

   * - where
     - found
   * - synthesized netlist ``build/synth/cumbres_cmp.v``
     - 4 ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 1 ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 2 ``RM_IHPSG13_2P_512x16_c2_bm_bist``, 2 ``RM_IHPSG13_2P_512x32_c2_bm_bist``; the withdrawn shape absent
   * - final netlist ``6_final.v``
     - the same nine instances; the withdrawn shape absent
   * - final GDS ``6_final.gds``
     - 500 cells under ``cumbres_cmp``, among them the four kit memories above; no cell of the withdrawn shape
   * - platform copy ``build/platform``
     - 13 memories listed; no file names or holds the withdrawn shape

Replay latency
--------------

The replay unit bench (``cmp_replay_read_tb``) counts from the cycle in which the read issue registers a replay's header address to the first cycle in which that header sits in the egress register. It measures 4 cycles, against 4 in *Cumbres-CMP specification*. The top-level bench (``workload`` run) counts from the cycle in which a selective acknowledgment is taken on the ack port, with the egress idle and ``eg_ready`` high, to the cycle in which the header of the batch it marks missing is on ``eg_data``. It measures 12 cycles, against at most 16 in *Cumbres-CMP interface*, section Replay.

Idle and full-load power
------------------------

``make power-ratio`` simulates the ``workload`` run on the final netlist with its SPEF, and computes power over two windows with the kit's typical Liberty (1.20 V, 25 C) and the kit's typical SRAM views. These figures are estimates, because they rest on typical-only views and on the kit's functional SRAM models.

.. list-table::
   :header-rows: 1

   * - window
     - cycles
     - standard cells (mW)
     - macros (mW)
   * - full load, 15,585 to 97,505 ns
     - 8,192
     - 31.68
     - 19.49
   * - idle, 188,540 to 213,540 ns
     - 2,500
     - 1.74
     - 0.004

Idle standard-cell power is 5.5% of full load (limit 15%), and 5,220 of 5,428 flops (96.2%) are behind clock gates (limit 90%). The ungated flops are the ring side (173), the retransmission timer (24) and the synchronizers and wake flops.
