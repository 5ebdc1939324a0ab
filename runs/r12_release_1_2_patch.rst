Release 1.2 patch
=================

Release 1.2 changes the function in the metal layers of the release 1.1 layout: ``ID`` reads 32'h434D_5002, and ``STATUS`` bit 18, ``WINDOW_FULL_SEEN``, is set in every cycle with ``WINDOW`` − 8 or more batches outstanding and cleared by a read of ``STATUS`` (a set wins) or a core reset. From a clean checkout of commit 1be321b we ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis of the new RTL, ``make release-1.1`` (release 1.1 rebuilt from commit 1a27de1 with eight layout threads, its DEF checked against the pinned hash), ``make patch``, ``make patch-views``, the whole sign-off with ``--record``, then the project's own checks on the patched layout.

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   SIGNOFF PASS cumbres_cmp: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: PASS

The figures below come from this run unless another run is named. Figures marked as estimates rest on the typical corner.

The patch
---------

The start is the release 1.1 layout, rebuilt from commit 1a27de1 to a DEF whose cell area (664,654.64 um2) and wire length (2,752,572 um) equal those that ``runs/signoff.csv`` held for run r10. No DEF of run r10 was kept (the build folder of the release 1.1 runs had since been reused for a trial with larger clock cells), so the hash that ``eco/eco.mk`` pins is that of this rebuild, checked against run r10's recorded figures. Two rebuilds, one of them in this run, gave the same DEF, and two builds of the patch gave the same patched DEF.

``eco/patch.tcl`` applies 61 connections to 16 spare logic cells, one spare flop and the D pins of three answer registers. 43 nets change their pins (16 of them new), and no cell is added, removed, moved or resized. ``eco/route.tcl`` routes those 43 nets alone, with the other 38,050 held as special wires, within Metal1 to Metal4, with no routing or antenna violation left. ``eco/splice.py`` puts their wires into the patched DEF and finds every other net, every cell and the supply grid equal to release 1.1 to the character. ``make patch-selftest`` plants a changed held wire, an unrouted touched net and a moved cell, and the splice stops on each.

.. list-table:: Spare cells used
   :header-rows: 1

   * - group, region
     - cells and new connections
     - inputs cut from the tie cells
   * - 34, middle
     - ``a21oi``: A1, A2 = count bits 6, 5, Y = ``eco_count_6_5_n``; ``nand2``: count bits 4, 3, Y = ``eco_count_4_3_n``; ``nor2``: the two, Y = ``eco_count_6_to_3``
     - A1, A2 of ``a21oi``; A, B of ``nand2`` and ``nor2``
   * - 28, middle
     - ``mux2``: A0 = count bit 8, A1 high, S = count bit 7, X = ``eco_count_8_or_7``; ``a21oi``: A1 = ``eco_count_6_to_3``, A2 high, B1 = ``eco_count_8_or_7``, Y = ``eco_window_room``; ``inv``: A = ``_08367_`` (answer bit 1), Y = ``eco_answer_1_n``; ``nand2``: ``eco_answer_1_n``, ``eco_id_read_n``, Y = ``eco_answer_1``
     - A0, A1, S of ``mux2`` (A1 to the group's tie-high); A1, A2, B1 of ``a21oi``; A of ``inv``; A, B of ``nand2``
   * - 35, middle
     - ``nand2``: ``spare_35_flop_q``, ``eco_status_clear_n``, Y = ``eco_window_full_kept_n``; ``a21oi``: A1 = ``eco_window_room``, A2 = ``eco_window_full_kept_n``, B1 low, Y = ``eco_window_full_seen_next``; flop: D = ``eco_window_full_seen_next``, CLK = ``clknet_leaf_5_clock_ungated``, RESET_B = ``net5686``
     - A, B of ``nand2`` (B stays high); A1, A2 of ``a21oi``; D and RESET_B of the flop
   * - 29, middle
     - ``a21oi``: A1 = ``_08736_`` (read access), A2 = ``_08278_`` (address 8'h04), B1 low, Y = ``eco_status_clear_n``; ``nand2``: ``_08278_``, ``spare_35_flop_q``, Y = ``eco_status_bit_n``; ``nor2``: ``eco_status_bit_n``, ``_08342_`` (write), Y = ``eco_status_bit``; ``mux2``: A0 = ``_08514_`` (answer bit 18), A1 high, S = ``eco_status_bit``, X = ``eco_answer_18``
     - A1, A2 of ``a21oi``; A, B of ``nand2`` and ``nor2``; A0, S of ``mux2``
   * - 24, compressor logic
     - ``nor2``: ``_08281_`` (address bits 7:2 not zero), ``net3616`` (write), Y = ``eco_id_read_0_3``; ``a21oi``: A1 = ``eco_id_read_0_3``, A2 = ``_08276_`` (address bits 1:0 zero), B1 low, Y = ``eco_id_read_n``; ``mux2``: A0 low, A1 = ``_08318_`` (answer bit 0), S = ``eco_id_read_n``, X = ``eco_answer_0``
     - A, B of ``nor2``; A1, A2 of ``a21oi``; A1, S of ``mux2``

The answer registers ``u_ring.u_cross.answer_value_held[0]``, ``[1]`` and ``[18]`` take ``eco_answer_0``, ``eco_answer_1`` and ``eco_answer_18`` on their D pins.

.. list-table:: Spare cells used and left, by region
   :header-rows: 1

   * - region
     - groups
     - used
     - left
   * - compressor logic
     - 17
     - 3 logic cells (group 24)
     - 116 logic cells, 17 flops
   * - compressor channel
     - 5
     - none
     - 35 logic cells, 5 flops
   * - middle and north-east
     - 19
     - 13 logic cells and one flop (groups 28, 29, 34, 35)
     - 120 logic cells, 18 flops
   * - replay channel
     - 16
     - none
     - 112 logic cells, 16 flops
   * - all
     - 57
     - 16 logic cells, one flop
     - 383 logic cells, 56 flops

Tests and equivalence
---------------------

The bench, coverage and mutant checks of this run pass on the new RTL: 16 of 16 bench items (the ``ring`` run with the new cases among them), line and branch coverage above 90% with no line of ``cmp_regfile`` or ``cmp_ring`` left unreached, and 29 of 30 and 19 of 20 mutants caught. Gate simulation runs every bench run, the new cases among them, on the resynthesized netlist and on the patched final netlist (24 of 24).

Sign-off's ``equiv`` proves the patched netlist equal to the resynthesized new RTL, and ``rtl`` compares it with the RTL (6 of 6 items each). While the patch was written, the project's own equivalence flow (``make equiv`` with ``EQUIV_NETLIST`` set to a netlist of the patched DEF) proved a netlist of the same connection table equal to the RTL, with the registers paired freely.

Masks
-----

``make mask-xor`` compares the release 1.1 GDS of this run's rebuild with the patched GDS, layer by layer over the flattened top cell in tiles of 100 um, on four threads, in 13.5 minutes. Every base layer and every mask from Via4 up is equal, and the masks that changed are Metal1 to Metal4 and Via1 to Via3, all within x 1,163 to 1,589 um, y 1,121 to 1,382 um:

.. code-block:: text

   layer    name                old shapes  new shapes      xor um2 xor polys  verdict  held
     1/0    Activ.drawing         14327926    14327926     0.000000         0  same     yes
     5/0    GatPoly.drawing        9262823     9262823     0.000000         0  same     yes
     6/0    Cont.drawing          20641542    20641542     0.000000         0  same     yes
     8/0    Metal1.drawing        20895654    20895691     1.122225        39  changed
    10/0    Metal2.drawing        10160022    10160081   116.424075       204  changed
    14/0    pSD.drawing            2093156     2093156     0.000000         0  same     yes
    19/0    Via1.drawing           7238703     7238716     2.693350       107  changed
    29/0    Via2.drawing           3384566     3384622     7.353000       220  changed
    30/0    Metal3.drawing         3963630     3964016   712.656600       179  changed
    31/0    NWell.drawing          1693697     1693697     0.000000         0  same     yes
    49/0    Via3.drawing           1730247     1730375     5.559400       154  changed
    50/0    Metal4.drawing          338496      338704   375.110000        70  changed
    66/0    Via4.drawing            423880      423880     0.000000         0  same     yes
    67/0    Metal5.drawing           73573       73573     0.000000         0  same     yes
   125/0    TopVia1.drawing          42996       42996     0.000000         0  same     yes
   126/0    TopMetal1.drawing        10881       10881     0.000000         0  same     yes
   34 layers compared, 7 changed
   held: base Via4 Metal5 TopVia1 TopMetal1 (16 layers present)
   verdict: PASS

The pin, label and boundary layers of every metal are unchanged as well (the full table is in ``build/layout_patch/masks.txt``). The self-test copies a GDS twice, moves one cell (the first ``sg13g2_`` cell with Activ and GatPoly shapes, here an ``sg13g2_fill_8``) by 5 um in the second copy, and passes only if the identical copy compares equal everywhere and the moved one fails on base layers. It was run by hand, with the committed script, on the GDS of an earlier trial layout of the same design, and the moved copy failed on Activ, GatPoly, Cont, pSD and NWell, as it must (28 minutes). ``make mask-xor-selftest`` runs it on the release 1.1 GDS, which this run did not do. Sign-off's ``frozen`` check agrees: its base layers, placement and the layers Via4, Metal5, TopVia1 and TopMetal1 show no change.


Timing, clocks and power
------------------------

The whole run took 38 minutes on eight threads. The sign-off's longest checks, DRC and LVS, ended 26 and 27 minutes into it, and the rest went to synthesis, release 1.1's rebuild, the patch, the views and the own checks. Release 1.1's figures are those of run r10.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r10)
     - release 1.2 (r12)
   * - setup slack, functional, slow, OCV
     - +0.521 ns
     - +0.521 ns
   * - hold slack, fast
     - +0.059 ns
     - +0.059 ns
   * - mean clock arrival at the port registers, slow / typical / fast
     - 2.437 / 1.550 / 1.048 ns
     - 2.437 / 1.550 / 1.048 ns
   * - port skew at slow
     - 0.212 ns
     - 0.212 ns
   * - clock slew, typical
     - 74 ps
     - 74 ps
   * - static IR drop, VDD / VSS
     - 0.06%
     - 0.054% / 0.064%
   * - block power, workload window (typical, estimate)
     - 49.63 mW
     - 49.64 mW
   * - idle against full load, flops behind gates (typical, estimate)
     - 4.9%, 96.2% (5,277 of 5,485)
     - 5.0% (1.49 against 30.02 mW), 96.2% (5,276 of 5,485)
   * - wire length
     - 2.7526 m
     - 2.7561 m
   * - standard-cell area
     - 664,655 um2
     - 664,655 um2, no cell added, removed, moved or resized
   * - worst hold into a macro input, slow / fast (clock report)
     - +0.31 / +0.14 ns
     - +0.307 / +0.139 ns

The one gated flop fewer is the spare flop that now takes the ungated clock. Sign-off times 34,921 endpoints (34,917 in r10), 11,896 of them under exceptions (11,890).

The new logic's worst paths, from the flow's own timing of the patched layout on its extracted parasitics (``report_checks`` to each new endpoint, slow corner for setup and fast for hold; the sign-off's worst paths lie elsewhere and did not move):

.. code-block:: text

   endpoint                                     setup, slow      hold, fast
   spare_35_flop/D (WINDOW_FULL_SEEN)           +5.886 (ring)    +0.346
                                                +6.132 (core)
   answer_value_held[18]/D                      +5.884 (ring)    +0.315
   answer_value_held[0]/D                       +5.289 (ring)    +0.565
   answer_value_held[1]/D                       +5.507 (ring)    +0.303
   from spare_35_flop/CLK                       +7.919           +0.224 (scan: mask_from_tail[98]/SCD)

"ring" marks paths from the held request word, timed under the crossing's maximum delay of 10 ns, and "core" paths within ``core_clk``. The worst starts at ``request_addr[1]`` and passes the address decode of 8'h04 into the clear of ``WINDOW_FULL_SEEN``.


What was not run
----------------

* The kit's density rules and extra DRC rules were not run on the patched layout. The main DRC deck ran in sign-off, and the extra rules found no marker on release 1.1 (run r10), whose base layers the patch keeps.
* Sign-off's mutant draw placed two mutants in the changed modules (``cmp_regfile``, ``cmp_ring``), and both were caught, but none in the new logic. Mutants of the new logic were run by hand on copies of the RTL: the flop on the register file's gated clock, a clear that wins over the set and ``ID`` left at 5001 each fail the ``ring`` run; a threshold of ``WINDOW`` − 7 passes the ``ring`` run (its fill stops at 122 to 124, above both thresholds) and fails the ring unit bench. A flop on the replay side's gated clock was tried in a trial copy of the RTL and bench and failed the second read of every case, full_seen_while_gated among them; that copy is not kept.
* The worst paths of the new logic above come from the flow's timing, not from sign-off's reports.
* The LEF view differs from release 1.1's in the order of the supply pins only; its pins, shapes, antenna data and obstructions were compared pin by pin with a short script, which is not part of the project.

