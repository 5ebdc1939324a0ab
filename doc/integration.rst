Cumbres-CMP integration notes
=============================

Cumbres-CMP is delivered as hardened blocks: ``cumbres_cmp`` (release 1.2, 100 MHz), from release 2.0 the derivative ``cumbres_cmp_w256`` with a window of 256 batches, and from release 3.0 the speed grade S125, a ``cumbres_cmp`` closed at 125 MHz that takes release 1.2's place (see Speed grade S125, release 3.0), with less power and area from release 3.1 (see Power and area recovery, release 3.1). Releases 3.4, 2.3 and 4.3 mend the faults of the shared RTL and are the cells to use (see Releases 3.4, 2.3 and 4.3). The extender chip places two copies of one GDS. Nothing in the block depends on which copy it is: a copy's ring address is its hop count on the register ring. These notes give what the chip needs to place, power, clock and time the block. The ports and their protocols are in *Cumbres-CMP interface*, and how the block is built is in *Cumbres-CMP specification*.

Releases 3.4, 2.3 and 4.3
-------------------------

These releases mend the match search's reads of periodic data of few byte values, with which releases 3.3, 2.2 and 4.2 coded some such data worse than 4:1 (374 payload bytes for a 1,024-byte frame of period 28 in two byte values). The function at the ports is otherwise that of the release each one replaces, and ``ID`` is unchanged. For the chip:

* ``cumbres_cmp`` release 3.4 is one layout in release 1.2's outline, pins and pin order, signed off at 125 MHz and at 100 MHz. It replaces releases 1.2 and 3.0 to 3.3 without a change of floorplan. Its hand-off views are the grade's (``build/s125/layout/views``), written at the 8 ns constraints, which a 100 MHz chip can read as they are. Sign-off's mean ``core_clk`` arrival is 2.484 / 1.578 / 1.063 ns at slow / typical / fast (release 3.0: 2.469 / 1.577 / 1.071 ns, release 3.3: 2.488 / 1.569 / 1.047 ns), and the port skew at slow 0.205 ns.
* Its LEF has 32 pin partial areas over release 1.2's and 6 values on 4 pins (``core_rst_n``, ``ring_clk``, ``scan_en``, ``scan_in[1]``) over both release 1.2's and release 3.0's, so the chip must rerun its antenna check on those nets.
* ``cumbres_cmp_w256`` release 2.3 keeps release 2.0's outline, pins and flow. Sign-off's mean arrival is 2.443 / 1.560 / 1.059 ns and the port skew at slow 0.239 ns. Its views and release 3.4's pass the library check as one chip library.
* ``cumbres_cmp_p125`` release 4.3 keeps release 4.0's outline, pins and mirrored stack. Sign-off's mean arrival is 2.430 / 1.572 / 1.076 ns (release 4.2: 2.490 / 1.618 / 1.111 ns), and the port skew at slow 0.268 ns, over the bar of 0.25 ns: the compressor's busy register arrives 0.267 ns before the mean, which the chip's budget for the ports must allow.
* Power at full load (``power_mw``, typical, estimates): 41.09 mW for release 3.4 at 100 MHz, 51.29 mW at 125 MHz, 52.89 mW for release 2.3, 57.61 mW for release 4.3.

Releases 3.3, 2.2 and 4.2
-------------------------

These releases also mend the match search's reads after a string of the 22-byte maximum, with which releases 3.2, 2.1 and 4.1 coded some periodic data worse than 4:1 (260 payload bytes for a 1,024-byte frame of period 96). The function at the ports is otherwise that of the release each one replaces, and ``ID`` is unchanged. For the chip:

* ``cumbres_cmp`` release 3.3 is one layout in release 1.2's outline, pins and pin order, signed off at 125 MHz and at 100 MHz. It replaces releases 1.2 and 3.0 to 3.2 without a change of floorplan. Its hand-off views are the grade's (``build/s125/layout/views``), written at the 8 ns constraints, which a 100 MHz chip can read as they are. Sign-off's mean ``core_clk`` arrival is 2.488 / 1.569 / 1.047 ns at slow / typical / fast (release 3.0: 2.469 / 1.577 / 1.071 ns, release 3.2: 2.491 / 1.574 / 1.053 ns), and the port skew at slow 0.173 ns.
* Its LEF has 28 pin partial areas over release 1.2's and two (``ack_valid`` on Metal2 and Metal3) over both release 1.2's and release 3.0's, so the chip must rerun its antenna check on those nets.
* ``cumbres_cmp_w256`` release 2.2 keeps release 2.0's outline, pins and flow. Sign-off's mean arrival is 2.473 / 1.574 / 1.064 ns and the port skew at slow 0.280 ns, over the bar of 0.25 ns: the egress register ``eg_data[28]`` arrives 0.28 ns after the mean, which the chip's budget for the egress ports must allow. Its views and release 3.3's pass the library check as one chip library.
* ``cumbres_cmp_p125`` release 4.2 keeps release 4.0's outline, pins and mirrored stack. Sign-off's mean arrival is 2.490 / 1.618 / 1.111 ns (release 4.1: 2.426 / 1.572 / 1.078 ns), and the port skew at slow 0.205 ns.
* Power at full load (``power_mw``, typical, estimates): 40.83 mW for release 3.3 at 100 MHz, 50.96 mW at 125 MHz, 51.78 mW for release 2.2, 56.92 mW for release 4.2.

Releases 3.2, 2.1 and 4.1
-------------------------

These releases mend two faults that every earlier release carries: a core reset during a register read could make the answer carry the register's reset value, and periodic data could compress at about 2:1. The function at the ports is otherwise that of the release each one replaces, and ``ID`` is unchanged. For the chip:

* ``cumbres_cmp`` release 3.2 is one layout in release 1.2's outline, pins and pin order, signed off at 125 MHz and at 100 MHz. It replaces releases 1.2, 3.0 and 3.1 without a change of floorplan. Its hand-off views are the grade's (``build/s125/layout/views``), written at the 8 ns constraints, which a 100 MHz chip can read as they are. Sign-off's mean ``core_clk`` arrival is 2.491 / 1.574 / 1.053 ns at slow / typical / fast (release 3.1: 2.484 / 1.573 / 1.054 ns), and the port skew at slow 0.231 ns.
* Its LEF has 30 pin partial areas over release 1.2's and three (``ack_data[17]``, ``core_rst_n``, ``scan_in[6]``) over both release 1.2's and release 3.0's, so the chip must rerun its antenna check on those nets.
* ``cumbres_cmp_w256`` release 2.1 keeps release 2.0's outline, pins and flow. Sign-off's mean arrival is 2.469 / 1.571 / 1.061 ns and the port skew 0.192 ns. Its views and release 3.2's pass the library check as one chip library.
* ``cumbres_cmp_p125`` release 4.1 keeps release 4.0's outline, pins and mirrored stack. Sign-off's mean arrival is 2.426 / 1.572 / 1.078 ns (release 4.0: 2.453 / 1.587 / 1.086 ns), and the port skew at slow 0.283 ns, over the bar of 0.25 ns: ``u_replay.u_egress.skid_level[2]`` arrives 0.28 ns before the mean, which the chip's budget for the egress ports must allow.
* Power at full load (``power_mw``, typical, estimates): 40.76 mW for release 3.2 at 100 MHz, 50.88 mW at 125 MHz, 51.69 mW for release 2.1, 56.71 mW for release 4.1.

Changes at release 1.2
----------------------

Release 1.2 is a change of function made in the metal layers of the release 1.1 layout. ``ID`` reads 32'h434D_5002, and ``STATUS`` bit 18, ``WINDOW_FULL_SEEN``, shows whether the window held input back since the last read of ``STATUS`` (*Cumbres-CMP interface*, section Registers). For the chip:

* The GDS, the netlist, the SPEF and the Liberty views change. The masks that change are Metal1 to Metal4 and Via1 to Via3; every base layer, Via4, Metal5, TopVia1 and TopMetal1 are those of release 1.1 (run r12).
* The LEF view holds the same pins, shapes, antenna data and obstructions as release 1.1, pin by pin. Only the place of the two supply pins in the file moved, so a chip that keeps the release 1.1 LEF sees no difference. Ports, pins and their order are frozen in sign-off.
* The clock arrivals at the port registers are those of release 1.1 to the picosecond at every corner, and the Liberty arcs of the two pins that the view check times differ by at most 0.1 ps, so the chip's budgets and its clock tree need no change.
* The new register takes the ungated ``core_clk`` and the synchronized core reset, and keeps the scan chain place of the spare flop that it is made from, so the chains keep their lengths.
* The LEF comparison is ``make lef-compare`` (``scripts/lef_compare.py``), which builds the release 1.1 views by the flow's own rule and fails on any difference but the supply pins' place.

Two cells in one chip library
-----------------------------

Release 2.0 adds ``cumbres_cmp_w256``, which holds 256 outstanding batches where ``cumbres_cmp`` holds 128. Both cells are built from the same sources, and the chip can hold both in one library. Its views have the same kinds and rules as the base's (see Hand-off views) and carry the cell name ``cumbres_cmp_w256`` in every view: module, GDS top cell, LEF macro, Liberty cell and library names (``cumbres_cmp_w256_slow`` and so on), and file names. The figures of the base below are those of release 1.2 (runs r12 and r16), and those of the derivative come from its release run r22 (the same DEF as r18).

.. list-table:: What differs
   :header-rows: 1

   * - item
     - ``cumbres_cmp`` (release 1.2)
     - ``cumbres_cmp_w256`` (release 2.0)
   * - die
     - 2,512.80 × 1,685.88 um (4.236 mm2)
     - 2,609.28 × 1,750.14 um (4.567 mm2), 96.48 um wider and 64.26 um taller
   * - ``ID``
     - 32'h434D_5002, window field ``ID[15:12]`` = 4'h5
     - 32'h434D_6002, window field ``ID[15:12]`` = 4'h6
   * - window, outstanding batches
     - 128; input held from 120 (``WINDOW`` − 8)
     - 256; input held from 248
   * - buffer bound
     - the window binds first below 32 words a batch
     - the window binds first below about 15.5 words a batch
   * - ``core_clk`` insertion delay at the port registers, slow, typical, fast
     - 2.437, 1.550, 1.048 ns
     - 2.453, 1.565, 1.063 ns
   * - ``ring_clk`` insertion delay, slow
     - 0.65 ns
     - 0.45 ns
   * - port skew, slow
     - 0.212 ns
     - 0.167 ns
   * - hold margin at fast
     - +0.059 ns
     - +0.087 ns
   * - power at full load (typical, estimate)
     - 49.6 mW, of which 30.0 mW standard cells
     - 52.9 mW, of which 33.4 mW standard cells
   * - standard-cell power when idle (typical, estimate)
     - 1.49 mW, 5.0% of full load
     - 1.46 mW, 4.4% of full load
   * - flops, scan chain lengths
     - 5,485; chains 0 to 6 of 760 or 761
     - 7,027; chains 0 to 6 of 980 or 981
   * - spare cell groups
     - 57
     - 55
   * - TopMetal1 supply pins
     - 33 stripes each for ``VDD`` and ``VSS``
     - 34 ``VDD`` and 35 ``VSS``

What is the same:

* Ports, port names and widths, pin edges and layers, and the pin order along each edge.
* Port budgets in both modes (see Placement and pins), counted from each cell's own insertion delay.
* Clocks (``core_clk`` at 100 MHz, ``ring_clk`` at 25 MHz, both at 25 MHz in shift), modes, resets and their synchronizers, and ``test_mode``.
* Scan: eight chains on the same ports, chains 0 to 6 on ``core_clk`` and chain 7 on ``ring_clk`` with 163 flops. Only the ``core_clk`` chains are longer in the derivative, so a shift takes 981 cycles instead of 761.
* The supply grid: TopMetal1 stripes 4 um wide at 75.6 um for each net over the whole core, fed from the chip's TopMetal2 straps, with the same 3% IR share. The derivative reads 0.06% fed every 150 um (run r22).
* The nine SRAM macros, their places relative to the core's edges, and the kit set-up script.
* Latencies and rates at the ports, as *Cumbres-CMP interface* gives them.

The library check (``make library-check``, ``scripts/library_check.py``) reads the base's release views and the derivative's as one library: modules in the two netlists, cells in the two GDS files, the named blocks of the two LEFs, and the Liberty libraries and cells of each corner. A name defined in both must have the same content. In run r22 the two netlists, LEFs and Libertys share no name. The two GDS files share 494 cells and the database unit (0.001 um), all with equal content: the kit's standard cells and SRAM macros and their sub-cells, and the via cells that the flow writes (``VIA_Via1_XY`` and the other router vias, and the supply grid's ``VIA_via1_2_4000_440_1_10_410_410`` and so on, whose names give their layers and sizes). No cell had to be renamed. ``make library-check-selftest`` plants four clashes in copies of the derivative's views (a supply-grid via cell with one shape moved by 5 nm, the top module, the LEF macro and the slow library each named as the base's), and the check fails on each.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

Metal fill and the kit's density rules belong to the chip's assembly. Neither cell's GDS holds a shape on the kit's filler or no-fill layers, and the LEF obstructions are meant for the chip's router. Both leave room for fill on every layer. ``make metal-coverage`` gives what each layer already draws over the die and in any window of 800 um stepped by 400 um, against the kit's global window of 35% to 60% for each metal (rules M1.j/k to M5.j/k) and 25% to 75% in such a window with fill (M1Fil.h/k and so on). Every metal is below 35% over the die, so the chip's fill must add to it inside the outline too, and none is near the maximum.

.. list-table:: Drawn share of the die and of the emptiest and fullest 800 um window (%), ``make metal-coverage``
   :header-rows: 1

   * - layer
     - base, die
     - base, windows
     - derivative, die
     - derivative, windows
   * - Activ
     - 32.04
     - 28.59 to 35.41
     - 32.38
     - 28.48 to 35.80
   * - GatPoly
     - 24.80
     - 20.46 to 34.24
     - 24.63
     - 20.49 to 34.45
   * - Metal1
     - 25.56
     - 12.52 to 33.13
     - 25.85
     - 12.23 to 33.13
   * - Metal2
     - 17.55
     - 0.96 to 31.22
     - 16.97
     - 0.85 to 31.22
   * - Metal3
     - 20.51
     - 1.25 to 35.56
     - 21.27
     - 1.20 to 35.39
   * - Metal4
     - 20.88
     - 0.67 to 38.32
     - 20.66
     - 0.68 to 38.36
   * - Metal5
     - 11.45
     - 1.05 to 19.88
     - 12.78
     - 1.12 to 19.75
   * - TopMetal1
     - 10.37
     - 10.35 to 10.96
     - 10.44
     - 10.35 to 10.96

TopMetal2 is the chip's, and neither cell draws on it. Activ and GatPoly hold the cells' own shapes and the SRAM macros'. The figures are those of the release GDS files of runs r22 and r23. The S125 grade's GDS (run r33, ``make DESIGN=cumbres_cmp_s125 metal-coverage`` in run r35) draws within a point of the base on every layer: over the die Activ 32.17%, GatPoly 24.61%, Metal1 25.82%, Metal2 17.56%, Metal3 21.34%, Metal4 20.71%, Metal5 11.92% and TopMetal1 10.37%, at most 38.36% in an 800 um window (Metal4), with no fill shapes.

Speed grade S125, release 3.0
-----------------------------

Release 3.0 is the speed grade S125: ``cumbres_cmp`` with release 1.2's function and ``ID`` (32'h434D_5002), closed with ``core_clk`` at 8.0 ns (125 MHz) in a new base layer. It is a drop-in for release 1.2: the chip swaps the views and keeps its floorplan. Its views are made by ``make DESIGN=cumbres_cmp_s125 gds views`` in ``build/s125/layout/views``, under release 1.2's names (cell, module, GDS top cell and LEF macro ``cumbres_cmp``, Liberty libraries ``cumbres_cmp_slow`` and so on), so a chip library holds either release 1.2 or the grade, not both. The figures below come from the grade's release run r33 (commit 70a1198); those of release 1.2 from run r12.

.. list-table:: What changes for the chip
   :header-rows: 1

   * - item
     - release 1.2
     - S125
   * - ``core_clk`` in ``func``
     - 10.0 ns (100 MHz)
     - 8.0 ns (125 MHz)
   * - ``in_`` budgets, in and out
     - 4.0 ns
     - 3.2 ns
   * - ``eg_`` and ``ack_`` budgets
     - 5.0 ns in, 5.5 ns out
     - 4.0 ns in, 4.4 ns out
   * - maximum delay of the crossings and the reset release
     - 10 ns
     - 8 ns
   * - ``core_clk`` insertion delay at the port registers, slow, typical, fast
     - 2.437, 1.550, 1.048 ns
     - 2.469, 1.577, 1.071 ns
   * - ``ring_clk`` insertion delay, slow, typical, fast
     - 0.65 ns at slow
     - 0.559, 0.356, 0.245 ns
   * - port skew, slow
     - 0.212 ns
     - 0.207 ns
   * - clock-to-output of ``eg_data[0]`` from the clock edge at ``core_clk``, slow, typical, fast (Liberty view)
     - 3.356, 2.103, 1.391 ns
     - 3.486, 2.168, 1.424 ns
   * - setup slack of ``in_data[0]`` arriving at the pin with the clock edge, slow, typical, fast (Liberty view, at each release's period)
     - 10.957, 10.550, 10.302 ns
     - 9.015, 8.580, 8.320 ns
   * - worst setup slack inside the block, slow
     - +0.521 ns
     - +0.471 ns
   * - hold margin at fast
     - +0.059 ns
     - +0.085 ns
   * - power at full load (typical, estimate)
     - 49.6 mW at 10 ns, of which 30.0 mW standard cells
     - 63.9 mW at 8 ns, of which 39.9 mW standard cells
   * - standard-cell power when idle (typical, estimate)
     - 1.49 mW, 5.0% of full load
     - 1.87 mW, 4.7% of full load
   * - static IR drop, fed every 150 um
     - 0.06%
     - 0.08%
   * - SRAM clock lead over the registers that drive the macros, slow and fast
     - 1.04 to 1.18 ns at slow
     - 1.077 to 1.140 ns at slow, 0.452 to 0.509 ns at fast
   * - flops, scan chain lengths
     - 5,485; chains 0 to 6 of 760 or 761
     - 5,817; chains 0 to 6 of 807 or 808
   * - spare cell groups
     - 57
     - 59
   * - pin antenna partial areas (LEF)
     - as listed in release 1.2's LEF
     - 34 values on 32 pins larger (below); the others equal or smaller

The power at full load rises with the clock: the workload's 8,192 cycles take 65.5 us instead of 81.9 us, and use 4.19 uJ against 4.07 uJ (3% more, sign-off's power check at typical), so the power is 29% higher. The SRAM leads stay at about 1.0 ns at slow, as in release 1.2; the replay banks' capture flops take their clock 0.4 ns after the other registers instead (*Cumbres-CMP specification*, section Clock tree and SRAM clocks at 8 ns). Neither is seen at the ports.

What stays:

* The cell name, ports, port names and widths, pin places, layers and order (frozen against release 1.2's DEF in sign-off), and the outline, 2,512.80 by 1,685.88 um.
* The supply pins: 33 TopMetal1 stripes each for ``VDD`` and ``VSS``, 4 um wide at 75.6 um, fed from the chip's TopMetal2 straps, with the same 3% IR share.
* ``ring_clk`` at 25 MHz and its 18 ns budgets, the shift mode at 25 MHz on both clocks, the resets and their synchronizers, and ``test_mode``.
* Scan: eight chains on the same ports, chains 0 to 6 on ``core_clk`` and chain 7 on ``ring_clk`` with 163 flops. The ``core_clk`` chains are longer, so a shift takes 808 cycles instead of 761.
* Function, ``ID``, registers, latencies in cycles and rates in bytes a cycle (*Cumbres-CMP interface*); sustained input becomes 250 MB/s and replay 1,000 MB/s.
* The nine SRAM macros and their places, and the kit set-up script.

What the chip must do:

* Re-close its paths to the block at 125 MHz with the budgets above, counted from the grade's own insertion delay (2.469 ns at slow, 32 ps later than release 1.2's; 27 and 23 ps later at typical and fast).
* Time the block with the grade's Liberty views, SPEF and SDCs: the clock-to-output arcs are up to 0.13 ns longer than release 1.2's.
* Run its antenna check again on the nets at the pins below, whose partial metal area in the grade's LEF is larger than release 1.2's (``make DESIGN=cumbres_cmp_s125 dropin-lef-compare`` lists them with both values; gate and diffusion areas are the same or larger at every pin). A chip net that passed with release 1.2's LEF by less than these steps can fail.

.. list-table:: Pins whose partial metal area grew (um2, release 1.2 → S125, run r33)
   :header-rows: 1

   * - layer
     - pins
   * - Metal2
     - ``ack_data[17]`` 0.223 → 0.411, ``ack_data[2]``, ``ack_data[3]``, ``in_data[8]``, ``in_data[15]``, ``in_last`` 0.223 → 0.327, ``ack_data[4]`` 0.223 → 0.243, ``in_data[12]`` 0.243 → 0.327, ``ack_valid`` 0.487 → 1.083, ``eg_data[5]`` 0.243 → 0.755, ``eg_last`` 0.747 → 0.839, ``eg_valid`` 0.327 → 0.747, ``in_ready`` 0.327 → 0.663, ``ring_out[2]`` 0.552 → 3.244, ``scan_en`` 1.803 → 3.470, ``scan_in[5]`` 1.117 → 2.994, ``scan_out[3]``, ``scan_out[6]``, ``scan_out[7]`` 2.594 → 2.730, ``test_mode`` 2.994 → 3.090
   * - Metal3
     - ``ack_data[22]`` 1.224 → 2.382, ``ack_data[23]`` 1.036 → 2.382, ``ack_data[31]`` 0.821 → 2.382, ``ack_valid`` 1.202 → 2.382, ``in_last`` 2.055 → 4.206, ``core_clk`` 1.212 → 1.404, ``eg_data[15]`` and ``eg_data[53]`` 2.286 and 2.670 → 2.766, ``eg_data[25]`` and ``eg_data[29]`` 2.382 → 2.574, ``eg_data[28]`` 2.832 → 2.958, ``eg_data[32]`` and ``eg_data[38]`` 2.286 → 2.382
   * - Metal4
     - ``ring_clk`` 10.146 → 24.658

Power and area recovery, release 3.1
------------------------------------

Release 3.1 is the S125 grade with less power and less area, the same drop-in as release 3.0. Its views are made as release 3.0's (``make DESIGN=cumbres_cmp_s125 gds views``, under release 1.2's names), so a chip takes them in place of release 3.0's. The figures below come from its sign-off with ``--record`` (run r42) and its release run from a clean checkout (run r43); release 3.0's from run r33.

.. list-table:: What changes for the chip
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.1
   * - power in the sustained workload (sign-off, typical, estimate)
     - 63.88 mW
     - 51.72 mW
   * - power with replays filling the egress while input runs (``make case-power``, typical, estimate)
     - 74.4 mW (86.3 mW with the macros counted from their clock edges)
     - 60.8 mW (73.3 mW)
   * - standard-cell power when idle, share of full load (typical, estimate)
     - 1.87 mW, 4.7%
     - 1.80 mW, 6.1%
   * - flops, and behind gates
     - 5,817, 96.4%
     - 5,501, 96.6%
   * - logic cells (sign-off's count)
     - 28,503
     - 27,369
   * - cell area at the floorplan, utilization
     - 616,470 um2, 53.07%
     - 580,124 um2, 52.19%
   * - worst setup slack inside the block at slow, hold at fast
     - +0.471 ns, +0.085 ns
     - +0.322 ns, +0.084 ns
   * - port skew at slow
     - 0.207 ns
     - 0.163 ns
   * - earliest clock-to-output of the outputs, fast Liberty view
     - 1.255 ns
     - 1.245 ns; single pins moved by −0.25 to +0.20 ns (``eg_data[24]`` 1.532 to 1.279 ns)
   * - clock-to-output of ``eg_data[0]``, slow, typical, fast (Liberty view)
     - 3.486, 2.168, 1.424 ns
     - 3.338, 2.088, 1.379 ns
   * - setup slack of ``in_data[0]`` arriving at the pin with the clock edge, slow, typical, fast
     - 9.015, 8.580, 8.320 ns
     - 8.897, 8.488, 8.252 ns
   * - SRAM leads, slow and fast
     - 1.077 to 1.140 ns, 0.452 to 0.509 ns
     - 1.104 to 1.147 ns, 0.465 to 0.512 ns
   * - static IR drop
     - 0.08%
     - 0.08%
   * - pin antenna partial areas (LEF)
     - 34 values on 32 pins larger than release 1.2's
     - 29 values on 27 pins larger than release 1.2's (below), none larger than both releases'

What stays:

* The cell name, ports, pins, pin places and order and the outline (frozen against release 1.2's DEF in sign-off), and the supply pins: 33 TopMetal1 stripes each for ``VDD`` and ``VSS``.
* The clock arrival. Sign-off's mean ``core_clk`` arrival over every register is 2.484 / 1.573 / 1.054 ns at slow / typical / fast against release 3.0's 2.469 / 1.577 / 1.071 ns (within 20 ps), and the 143 port registers' mean was 2.495 / 1.592 / 1.085 ns against 2.495 / 1.593 / 1.086 ns (run r37, before the port stage, which moves no clock cell and takes off no clock wire; the mean over every register moved by less than 1 ps). ``ring_clk`` arrives at 0.550 / 0.351 / 0.242 ns.
* Hold at fast at least +0.05 ns (+0.084 ns), the port budgets, the crossings, ``ring_clk`` and the shift mode at 25 MHz.
* Scan: eight chains on the same ports, chain 7 on ``ring_clk`` with 163 flops; the ``core_clk`` chains hold 5,338 flops in seven chains, 763 or 762 each, so a shift takes fewer cycles than in release 3.0.
* Function, ``ID`` (32'h434D_5002), registers, latencies in cycles and rates in bytes a cycle: the locked testbench passes on the RTL and both netlists with release 3.0's figures (replay read latency 4 cycles, replay latency 12 cycles, 2.0, 8.0 and 8.0 bytes a cycle).
* The nine SRAM macros and their places, and the kit set-up script.
* The port cells of ``eg_data[30]``, ``eg_data[62]``, ``in_data[15]``, ``in_last``, ``ring_out[2]`` and ``ack_data[22]`` are release 3.0's in master, place and orientation, and ``test_mode``'s cell is release 3.0's master turned over in its place, so that no pin's antenna partial area is larger than both release 1.2's and release 3.0's (``dropin-lef-compare-3.0``).

What the chip must do:

* Take the new Liberty views, SPEF, netlist and GDS. The clock arrival and the port budgets are release 3.0's, but single output pins' clock-to-output moved with the new routing.
* Run its antenna check again on the nets at the pins whose partial areas are larger than release 1.2's (``make DESIGN=cumbres_cmp_s125 dropin-lef-compare``): Metal2 on ``ack_data[2]``, ``[3]``, ``[4]``, ``[17]``, ``ack_valid``, ``eg_last``, ``eg_valid``, ``in_data[8]``, ``[12]``, ``[15]``, ``in_last``, ``in_ready``, ``ring_out[2]``, ``scan_en``, ``scan_in[5]``, ``scan_out[3]``, ``[6]`` and ``[7]``; Metal3 on ``ack_data[22]``, ``[23]``, ``[31]``, ``ack_valid``, ``core_clk``, ``eg_data[15]``, ``[32]``, ``[38]``, ``[53]`` and ``in_last``; Metal4 on ``ring_clk``. None is larger than both release 1.2's and release 3.0's (``dropin-lef-compare-3.0``), so a chip that checked its nets against release 3.0's LEF needs no new check. Gate and diffusion areas are release 1.2's or larger.

The short record: the withdrawn 2048x64 shape is absent from both netlists, the GDS and the platform copy (``make DESIGN=cumbres_cmp_s125 withdrawn-shape``), the replay read latency in the unit bench is 4 cycles and the replay latency in the sustained workload 12 cycles, and idle power is 6.1% of full load with 96.6% of flops behind gates (typical corner, estimate).

Derivative P125, release 4.0
----------------------------

Release 4.0 is ``cumbres_cmp_p125``, release 3.1 laid out again for the chip revision that stacks its two engines in a column along the chip's west side, between the channel adapters and the offload engine. Each engine's slot there is a 2:3 rectangle with the long side north-south, and the cell's die is 1,684.80 by 2,521.26 um (4.248 mm2). ``cumbres_cmp`` keeps release 3.1's landscape outline of 2,512.80 by 1,685.88 um for the chips that use it. The views carry the name ``cumbres_cmp_p125`` in module, GDS top cell, LEF macro, Liberty cell, library names (``cumbres_cmp_p125_slow`` and so on) and file names. They are made by ``make DESIGN=cumbres_cmp_p125 gds views`` in ``build/p125/layout/views``, and ``make DESIGN=cumbres_cmp_p125 views-check`` reads them back. The figures of the derivative come from run r54, sign-off's --record run on the layout of commit 3c9d4ee, and the measurements made on its build (run r53), and those of release 3.1 from runs r42 and r43 (r37 where named).

Pins
~~~~

The pins stand on release 3.1's edges and layers, in its groups, at the channel mouths and macros of the new floorplan. The LEF gives each pin's place. In die coordinates, with the cell unmirrored:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place (um)
     - layer
   * - west
     - ``in_*`` (40)
     - y 2,180 to 2,280
     - Metal3
   * - east
     - ``eg_*`` (68)
     - y 358 to 498
     - Metal3
   * - east
     - ``ack_*`` (34)
     - y 2,249 to 2,381, 4 um apart
     - Metal3
   * - north
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_*``, ``ring_*`` (38)
     - x 1,128 to 1,235, 2.88 um apart
     - Metal2

On the west and east edges each group keeps release 3.1's order from south to north, with the ``eg_`` group south of the ``ack_`` group. On the north edge ``core_clk`` is at the west end, followed eastward by ``scan_out[7]`` to ``[0]``, ``scan_in[7]`` to ``[0]``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in[0]`` to ``[7]`` and ``ring_out[0]`` to ``[7]``. That is release 3.1's order, but for ``core_clk``, which sat between ``core_rst_n`` and ``ring_clk`` at the middle of the edge. The clock root now stands nearest the compressor block and the replay banks' north-west corner, where the block's clock trunks turn.

Two copies in the chip's column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip places the upper copy unmirrored (R0) and the lower copy mirrored north-south (MX). Unmirrored, the lower copy's 38 north pins would face the upper copy's south edge, which the LEF obstructs from Metal1 to TopMetal1, and a slot sized to the die leaves no channel between the copies. Mirrored, the lower copy's north group faces south, out of the column, and its west and east groups stay on their edges with their places mirrored: ``in_`` and ``ack_`` near the copy's south end and ``eg_`` near its north end. ``core_clk`` of each copy stands 1,128 um from the west edge, on the column's north edge for the upper copy and on its south edge for the lower one. Nothing in the block depends on its orientation or on which copy it is.

The views check reads the LEF back as that pair, two copies with no gap and the lower one mirrored, and requires every signal pin of both on the outside of the pair: 180 signal pins a copy, the lower copy's 40 west, 102 east and 38 south, the upper copy's 40 west, 102 east and 38 north, none on the shared edge (PASS, run r54). Its planted case, the lower copy unmirrored, must fail, and so must a LEF without the mirror's leave. The LEF's macro carries ``SYMMETRY X``, which allows the mirrored copy, where release 3.1's LEF has no symmetry statement.

Timing and clocks
~~~~~~~~~~~~~~~~~

Clocks, modes and port budgets are release 3.1's:

.. list-table::
   :header-rows: 1

   * - item
     - release 3.1 and P125
   * - ``core_clk`` in ``func``, ``ring_clk``, both clocks in ``shift``
     - 8.0 ns (125 MHz), 40 ns, 40 ns
   * - ``in_`` budgets, in and out
     - 3.2 ns
   * - ``eg_`` and ``ack_`` budgets
     - 4.0 ns in, 4.4 ns out
   * - ``ring_`` budgets on ``ring_clk``
     - 18 ns in and out
   * - maximum delay of the crossings and the reset release
     - 8 ns

The budgets count from the cell's own insertion delay, and the tree is new, so the chip's clock branch to each copy must be set for this cell's figures, not release 3.1's. Both copies have the same tree.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.1
     - P125
   * - ``core_clk`` insertion delay at the port registers (sign-off's mean of 156), slow, typical, fast
     - 2.484, 1.573, 1.054 ns
     - 2.453, 1.587, 1.086 ns
   * - port skew, slow, typical, fast
     - 0.163, 0.109, 0.095 ns
     - 0.196, 0.132, 0.093 ns
   * - ``ring_clk`` insertion delay, slow, typical, fast
     - 0.550, 0.351, 0.242 ns
     - 0.773, 0.496, 0.345 ns
   * - clock-to-output of ``eg_data[0]`` from the clock edge at ``core_clk``, slow, typical, fast (Liberty view, 20 fF)
     - 3.338, 2.088, 1.379 ns
     - 3.754, 2.327, 1.515 ns
   * - earliest clock-to-output of the outputs, fast Liberty view
     - 1.245 ns (``eg_data[41]``)
     - 1.317 ns (``eg_data[4]``)
   * - setup slack of ``in_data[0]`` arriving at the pin with the clock edge, slow, typical, fast (Liberty view)
     - 8.897, 8.488, 8.252 ns
     - 8.156, 8.096, 8.057 ns
   * - worst setup slack inside the block at slow (recovery, data), hold at fast
     - +0.322 ns, +0.084 ns
     - +0.104 ns, +0.185 ns, +0.079 ns

The Liberty views hold the tree as clock-tree path arcs and need propagated clocks, and the chip derates the clock-to-output arcs as its own cells (late 1.05, early 0.95), as for every release (see Liberty views).

Antenna data, supply and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pin has a new place, so the LEF's antenna data are new at every pin, and the comparisons with release 1.2's and release 3.0's LEF do not apply. The port buffers stand beside their pins as in every release, without release 3.1's sizing to release 1.2's gate areas. The views check counts the areas at ``in_data[0]``, ``ack_data[11]``, ``core_clk`` and ``eg_data[0]`` again from the final netlist and finds the LEF's values (gate areas 0.1807, 0.1807 and 1.4508 um2 on the inputs, diffusion area 0.7086 um2 on ``eg_data[0]``).

The supply pins are TopMetal1 stripes, 4 um wide at 75.6 um for each net, running north-south over the whole core, 22 for each net (374 VDD and 352 VSS feed points where the straps cross them). The chip joins them from TopMetal2 straps of each net running east-west 150 um apart, which must cross every stripe. Sign-off fed the block at those crossings, from feed points written from the final DEF, and reads a worst static drop of 0.13% on VDD and 0.07% on VSS (1.56 and 0.89 mV, at the compressor root buffer) against 0.08% for release 3.1, within the block's share of 3% on each rail.

.. list-table:: Power, typical corner, estimates
   :header-rows: 1

   * - case
     - release 3.1
     - P125
   * - sustained workload, sign-off's ``power_mw`` (bar 58.0 mW)
     - 51.72 mW
     - 57.26 mW (clock network 14.93 mW against 10.33 mW)
   * - replays filling the egress while input runs (``make case-power``)
     - 60.8 mW (73.3 mW with the macros counted from their clock edges)
     - 67.0 mW (79.6 mW)
   * - sustained workload, ``make case-power CASE=workload`` (the power tool in the same script, and with the macros counted from their clock edges)
     - 52.0 mW, 59.5 mW
     - 57.5 mW, 65.0 mW
   * - standard-cell power when idle, share of full load
     - 1.80 mW, 6.1%
     - 2.31 mW, 6.6% (96.6% of flops gated)

The group trees keep release 3.0's clock cells, which hold the clock slew at the flops within 120 ps at typical. Their clock slew at the flops is 82 ps at typical (release 3.1, 130 ps). The clock network draws 4.6 mW more than release 3.1's, more than the 3.0 mW that release 3.1's smaller cells saved, since the portrait tree also carries two more channel trunks, the trunks by area and 46 copies of gates.

What stays and what the chip must do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What stays:

* Function, ``ID`` (32'h434D_5002), registers, latencies in cycles and rates in bytes a cycle (*Cumbres-CMP interface*).
* Ports, port names and widths, pin edges and layers, the groups, and the order along the west and east edges.
* Clocks, modes, resets and their synchronizers, ``test_mode`` and the port budgets above.
* Scan: eight chains on the same ports, chains 0 to 6 on ``core_clk`` and chain 7 on ``ring_clk`` with 163 flops. The layout's stitching gives 5,497 flops, 762 on each of chains 0 to 6 and 163 on chain 7, which the scan flush shifts at 40 ns.
* The nine SRAM macros, now at new places, and the kit set-up script.
* The supply grid's layers, widths and pitches, its feed from TopMetal2, and the 3% IR share.

What the chip must do:

* Place the lower copy of its column mirrored north-south and the upper one unmirrored.
* Set its ``core_clk`` branch to each copy for this cell's insertion delay at each corner.
* Time the block with this cell's Liberty views, SPEF and SDCs.
* Run its antenna check on the net of every pin with this cell's LEF.
* Cross every TopMetal1 stripe of both copies with TopMetal2 straps of its net at most 150 um apart.

The short record (run r54, own checks): the withdrawn 2048x64 shape is absent from the synthesized and final netlists, the GDS and the platform copy (``make DESIGN=cumbres_cmp_p125 withdrawn-shape``); the replay read takes 4 cycles in ``cmp_replay_read_tb`` (at most 4) and the workload's replay latency is 12 cycles (at most 16); idle power is 6.6% of full load with 96.6% of flops behind clock gates (at most 15% and at least 90%).

Hand-off views
--------------

Release 1.2 is the patch of release 1.1 (``make patch``), and ``make patch-views`` rebuilds every view of it from a clean checkout and the installed tools, after rebuilding release 1.1 from its commit and patching it. ``make patch-views-check`` reads each one back as the chip will. They use the rules of ``make views`` and ``make views-check``, which serve the new RTL's own layout in ``build/layout``, the start of the next change of the base layers. The S125 grade's views are made by the same rules from its layout, with ``make DESIGN=cumbres_cmp_s125 gds views``, in ``build/s125/layout/views`` under release 1.2's names, and ``make DESIGN=cumbres_cmp_s125 views-check`` reads them back. The derivative's views are made by the same rules from its own layout, with ``make DESIGN=cumbres_cmp_w256 gds views``, in ``build/w256/layout/views`` under the same names with ``cumbres_cmp_w256`` in place of ``cumbres_cmp``, and ``make DESIGN=cumbres_cmp_w256 views-check`` reads them back. All are keyed on content like the other layout stages, so they rerun only when a view's inputs change. Nothing below is committed, because all of it is generated.

.. list-table::
   :header-rows: 1

   * - view
     - where ``make`` writes it
     - notes
   * - GDS
     - ``build/layout_patch/views/cumbres_cmp.gds``
     - cells, SRAMs and fill merged, pins on their drawing layers with labels
   * - LEF abstract
     - ``build/layout_patch/views/cumbres_cmp.lef``
     - pins on Metal2 (north) and Metal3 (west, east), supply pins on TopMetal1, obstruction up to TopMetal1, antenna data on every signal pin
   * - Liberty
     - ``build/layout_patch/views/cumbres_cmp_{slow,typ,fast}.lib``
     - one session a corner, from an SDC without the driving cells
   * - netlist
     - ``build/layout_patch/views/cumbres_cmp.v``
     - scan-inserted, eight chains, antenna diodes left out
   * - SPEF
     - ``build/layout_patch/views/cumbres_cmp_{slow,typ,fast}.spef``
     - extracted from the final layout, scaled for each corner
   * - SDC for the chip
     - ``build/layout_patch/views/cumbres_cmp_{func,shift}.sdc``
     - one a mode, self-contained, port delays referenced to resolved register pins
   * - SDC for the block
     - ``constraints/cumbres_cmp_func.sdc``, ``constraints/cumbres_cmp_shift.sdc``
     - by mode, each sourcing its files by clock and by edge and the sign-off install's clock-arrival helper
   * - kit set-up
     - ``flow/kit/setup_platform.py``
     - builds the run-time platform copy whose memory list lacks ``RM_IHPSG13_1P_2048x64_c2_bm_bist``

Kit set-up
~~~~~~~~~~

The chip's flow must read the kit from the platform copy that ``flow/kit/setup_platform.py`` builds, or make the same removal itself, so that the withdrawn 2048x64 shape can never be bound. The copy is made with ``python3 flow/kit/setup_platform.py --out DIR`` (``FLOW_HOME`` and ``PDK_ROOT`` set) and checked with ``--check``. It leaves out every file of ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` and fails if any file of the copy still names it. ``make platform`` does both for ``build/platform``.

Antenna data at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's wires into the block's input pins end on gates inside the block, so the chip's antenna check needs those gates' area at each pin. We give the chip this as LEF data rather than diodes at the pins: the block adds no diodes for the chip, and the chip's own check and repair decide where its wires need them.

The views stage writes the data from the final database. For every signal pin it walks the pin's net to the cell pins it reaches and takes their areas from the kit's cell LEFs, under the kit's model (``ANTENNAMODEL OXIDE1``). The areas are given on the block pin's own layer, as the kit gives a cell's on its pin layer.

* ``ANTENNAGATEAREA`` is the sum of the gate areas of every cell input on the net.
* ``ANTENNADIFFAREA`` is the diffusion area of the output's driver. Antenna diodes that the router placed on an input net are left out, because a single-layer model cannot say whether the diode is joined below the chip's layer. The chip therefore sees the bare gate, which errs on the safe side.
* ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` give the area of the net's own wiring on each layer, pin shape and via enclosures included.

A cell pin on the net without antenna data, with a model other than ``OXIDE1`` or with a layer that the technology lacks stops the views stage. The abstract writer's own antenna lines are replaced. Its gate and diffusion sums agree with ours on all 180 signal pins, and its metal areas are smaller because it counts fewer layers. Seven inputs (``ack_data[24]`` to ``ack_data[30]``) reach no cell and carry only their wiring area. Two pins of the release layout read as follows (the same in release 1.1 and 1.2):

.. code-block:: text

   PIN in_data[0]
     DIRECTION INPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
     ANTENNAPARTIALMETALAREA 0.5789 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 5.5500 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
   PIN eg_data[0]
     DIRECTION OUTPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
     ANTENNAPARTIALMETALAREA 2.2527 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 6.6940 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
     ANTENNAPARTIALCUTAREA 0.1083 LAYER Via2 ;
     ANTENNADIFFAREA 0.7086 LAYER Metal3 ;

Which SDC to use
~~~~~~~~~~~~~~~~

The chip times the block with the SDCs of the views folder, one a mode. Each is written from the final timing session, with the mode's SDC read on the final parasitics as sign-off reads it, so every port delay already names the register clock pin that stands for the mean clock arrival. The file sources nothing and needs nothing outside the views. The SDCs in ``constraints/`` are the block's own and serve its synthesis, layout and sign-off. They source the sign-off install's helper, which measures the clock tree of the session they are read in, so they must not be used outside the block's flow.

Liberty views
~~~~~~~~~~~~~

Each Liberty view holds the block's clock tree as clock-tree path arcs, so the chip must time it with propagated clocks. The setup and hold arcs already carry the block's on-chip variation derates. The clock-to-output arcs do not, and the chip must derate the block's cell delays as its own (late 1.05, early 0.95) to match the flat timing.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` (``make patch-views-check`` for the release) runs the checks below, and ``make views-check-selftest`` plants a fault for each one and requires it to fail. The planted faults are a cell LEF without the antenna data of ``sg13g2_buf_1/A``, the same with its layer renamed, a view LEF off by 0.01 um2 at one pin, a LEF with a pin moved off its edge and the supply pins on Metal5, an SDC that sources the helper, an SDC with its reference pins taken out, and the fast Liberty view timed as the slow one.

* Antenna: the areas of ``in_data[0]``, ``ack_data[11]``, ``core_clk`` and ``eg_data[0]`` are counted again from the final netlist and the cell LEFs.
* LEF read-back: a fresh session reads the kit's technology and cell LEFs and the block LEF, makes a test die of 2,912.64 by 1,985.76 um and places the block once at (200, 150). Every port of the netlist must have exactly one pin on its own edge and layer, at its place after the shift. ``VDD`` and ``VSS`` must have TopMetal1 shapes only, and Metal1 to TopMetal1 must be obstructed, TopMetal2 not.
* SDC: a fresh session reads the final netlist, each corner's SPEF and Liberty, and either the view SDC or the mode's own SDC. The worst setup and hold slacks, overall and on the paths from the inputs and to the outputs, must agree within 1 ps. The view must contain no ``source`` and no call of the helper.
* Liberty: at each corner the block is timed once flat and once as its Liberty cell in a wrapper, with ``in_data[0]`` and ``eg_data[0]`` timed from the clock edge at the pin and propagated clocks. The input's setup slack and the output's arrival must agree within 10 ps.

Figures of the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from ``make patch-views`` and ``make patch-views-check`` on the release 1.2 layout of run r12. The records are in ``build/layout_patch/views_check``. Every figure equals that of the release 1.1 layout (run r10).

.. list-table:: Antenna count against the LEF view
   :header-rows: 1

   * - pin
     - cell pin on the net
     - area in the cell LEF (um2)
     - LEF view (um2)
   * - ``in_data[0]``
     - ``sg13g2_buf_1/A``
     - gate 0.1807
     - gate 0.1807
   * - ``ack_data[11]``
     - ``sg13g2_buf_1/A``
     - gate 0.1807
     - gate 0.1807
   * - ``core_clk``
     - ``sg13g2_buf_16/A``
     - gate 1.4508
     - gate 1.4508
   * - ``eg_data[0]``
     - ``sg13g2_buf_1/X``
     - diffusion 0.7086
     - diffusion 0.7086

The LEF read-back passed with 40 pins on the west edge, 102 on the east and 38 on the north, 33 TopMetal1 stripes each for ``VDD`` and ``VSS``, and obstructions on Metal1 to TopMetal1 only.

.. list-table:: Worst slack (ns), view SDC and mode SDC in fresh sessions, and the final timing report
   :header-rows: 1

   * - mode
     - corner
     - setup, view and mode SDC
     - hold, view and mode SDC
     - setup, final timing report
     - hold, final timing report
   * - func
     - slow
     - 0.4498
     - 0.3084
     - 0.45
     - 0.31
   * - func
     - fast
     - 3.5839
     - 0.0882
     - 3.59
     - 0.09
   * - shift
     - slow
     - 3.9437
     - 0.3084
     - not reported
     - not reported
   * - shift
     - fast
     - 7.6694
     - 0.0882
     - not reported
     - not reported

The view and mode SDCs agree to the last digit in both modes. The final timing report times the functional mode only. The sign-off's own timing of the same layout is given under Timing.

.. list-table:: Liberty views against the flat timing (ns)
   :header-rows: 1

   * - corner
     - ``in_data[0]`` setup slack, flat and view
     - ``eg_data[0]`` arrival, flat
     - ``eg_data[0]`` arrival, view
   * - slow
     - 10.9565
     - 3.3558
     - 3.3559
   * - typ
     - 10.5503
     - 2.1024
     - 2.1025
   * - fast
     - 10.3019
     - 1.3908
     - 1.3909

Figures of the derivative's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These come from ``make DESIGN=cumbres_cmp_w256 views views-check`` in the release run r22, with records in ``build/w256/layout/views_check``. The four counted pins have the antenna areas of the base (gate 0.1807, 0.1807 and 1.4508 um2, diffusion 0.7086 um2), and the LEF read-back passed with 40 pins on the west edge, 102 on the east and 38 on the north, 34 ``VDD`` and 35 ``VSS`` stripes on TopMetal1, and obstructions on Metal1 to TopMetal1 only.

.. list-table:: Worst slack (ns) of the derivative, view SDC and mode SDC in fresh sessions (equal to the last digit), and the final timing report
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - setup, final timing report
     - hold, final timing report
   * - func
     - slow
     - 0.4704
     - 0.2784
     - 0.47
     - 0.28
   * - func
     - fast
     - 3.4478
     - 0.0975
     - 3.48
     - 0.10
   * - shift
     - slow
     - 3.8728
     - 0.2783
     - not reported
     - not reported
   * - shift
     - fast
     - 7.5825
     - 0.0975
     - not reported
     - not reported

.. list-table:: Liberty views of the derivative against the flat timing (ns)
   :header-rows: 1

   * - corner
     - ``in_data[0]`` setup slack, flat and view
     - ``eg_data[0]`` arrival, flat
     - ``eg_data[0]`` arrival, view
   * - slow
     - 10.8656 and 10.8657
     - 3.2924
     - 3.2926
   * - typ
     - 10.4354
     - 2.0629
     - 2.0630
   * - fast
     - 10.1992
     - 1.3675
     - 1.3676

Placement and pins
------------------

The base is a rectangle of 2,512.80 by 1,685.88 um and the derivative one of 2,609.28 by 1,750.14 um, each with the long side east-west. It must be placed with the ``in_`` pins toward the channel adapter and the ``eg_`` and ``ack_`` pins toward the offload engine, so the west edge faces the adapter. The pins are in the LEF. ``core_clk`` enters at the middle of the north edge, and the ring, reset and scan pins sit on the north edge beside it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget in ``func``
   * - west
     - ``in_*``
     - 4.0 ns in and out
   * - east
     - ``eg_*``, ``ack_*``
     - 5.0 ns in, 5.5 ns out
   * - north
     - ``ring_*``
     - 18 ns in and out on ``ring_clk``
   * - north
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``test_mode``
     - resets asynchronous, scan ports for shift only

Budgets count from the mean clock arrival at the block's port registers, which is the block's insertion delay. In run r12 (release 1.2, as in release 1.1) that is 2.44 ns after ``core_clk`` at the pin at the slow corner, 1.55 ns at typical and 1.05 ns at fast, with a port skew of 0.212 ns at slow (sign-off clocks check, 157 port registers). ``ring_clk`` arrives 0.65 ns after its pin at slow. The budgets assume that the chip brings ``core_clk`` to the pin early by that insertion delay, as for any hardened block, so that the chip's registers and the block's port registers see the same edge. The port timing in the Liberty views assumes propagated clocks.

What the chip's tree must do for ``core_clk``:

* Arrive at the pin 2.44 ns (slow), 1.55 ns (typical) and 1.05 ns (fast) ahead of the chip's registers that talk to the block's ports, or budget the difference. Release 1.0 needed 3.74, 2.36 and 1.59 ns.
* Track a spread of 1.39 ns between the slow and the fast corner at every port of the block, against 2.15 ns at release 1.0. The insertion delay that the chip's branch and the block's tree do not share is 2.44 ns at slow, so with 5% on-chip variation each way the pessimism on a chip-level path into or out of the block is about 0.24 ns, against 0.37 ns at release 1.0.
* Serve both copies of the block alike: their trees are the same GDS.
* For the derivative, arrive 2.453 ns (slow), 1.565 ns (typical) and 1.063 ns (fast) ahead, with a port skew of 0.167 ns at slow (run r22). The chip's branch to a derivative must be set for its own cell, 16 ps later than the base's at slow.

The Liberty views hold this tree as clock-tree path arcs, one corner a view, each written in a session that loads that corner alone.

Timing
------

The sign-off run r12 times the layout flat at the slow, typical and fast corners in both modes. Its worst functional setup slack is 0.521 ns at slow, and its worst hold slack is 0.059 ns at fast. The derivative's release run r22 gives 0.462 ns and 0.087 ns. The Liberty views carry the setup and hold arcs with the block's on-chip variation derates, but not the clock-to-output arcs, so the chip must derate the block's output arcs as it derates its own cells (late 1.05, early 0.95 on cell delays).

Power
-----

The block's supply pins are its TopMetal1 stripes, 4 um wide at a pitch of 75.6 um per net, running north-south over the whole core. The chip joins them from TopMetal2 straps running east-west, which must cross every TopMetal1 pin. The block was signed off for static drop with each net fed where its TopMetal1 pins cross the chip's TopMetal2 straps of that net every 150 um. The block's share of the chip's drop budget is 3% on each rail, and the chip's own grid must stay within what is left of its budget. Fed at those points, the sign-off run r12 reads a worst static drop of 0.06% on each rail over the workload's activity. TopMetal2 is the chip's: the block draws nothing on it.

Clocks and resets
-----------------

``core_clk`` runs at 100 MHz and ``ring_clk`` at 25 MHz, asynchronous to each other. In scan shift both run at 25 MHz. Each reset is asserted asynchronously and released through a synchronizer of its own domain inside the block, so the chip needs no reset synchronizer of its own. ``test_mode`` bypasses those synchronizers, and must be 0 in functional mode.

Scan
----

Eight chains run through every flop: chains 0 to 6 on ``core_clk`` (760 or 761 flops each), chain 7 on ``ring_clk`` (163 flops), 5,485 flops in all, the 57 spare flops among them (one of which is ``WINDOW_FULL_SEEN`` from release 1.2). ``scan_en`` and ``test_mode`` are both 1 in shift, and both clocks run at 25 MHz. Resets must be held inactive during shift, because ``test_mode`` drives every clear from the reset pins. The chain lengths are in the layout report ``scan_chains.rpt`` of each run.

Spare cells
-----------

The release 1.1 layout holds 57 groups of spare cells for changes in the metal layers alone, one in each 200 um square of the core that holds standard cells, at the median of those cells. Each group is ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2`` and one scan flop ``sg13g2_sdfrbpq_1`` with reset, named ``spare_<group>_<kind>``, with a ``sg13g2_tielo`` and a ``sg13g2_tiehi`` of its own. Inputs are tied (the flop's reset inactive, its scan enable on ``scan_en``), outputs are open, and each flop is in a scan chain and on the gated clock of its region. The layout report ``spares.rpt`` gives every group's place; by region:

.. list-table::
   :header-rows: 1

   * - region (die coordinates, um)
     - groups
     - spans
   * - compressor logic, south of the compressor macros
     - 17
     - x 102 to 1,178, y 720 to 1,267
   * - compressor channel, between the compressor macro rows
     - 5
     - x 62 to 905, y 1,345 to 1,349
   * - middle and north-east: sequencer, packer, replay manager and window, ring slave
     - 19
     - x 1,298 to 2,031, y 871 to 1,620
   * - replay channel, between the bank rows, to the ``eg_`` pins
     - 16
     - x 962 to 2,482, y 371 to 475

In all: 399 logic cells, 57 flops and 114 tie cells. The derivative holds 55 groups by the same rule, listed in its own ``spares.rpt``, and uses none.

Release 1.2 uses 16 logic cells and one flop of five groups, with their tie cells where an input stays tied:

.. list-table::
   :header-rows: 1

   * - region
     - groups used, cells
     - left
   * - compressor logic
     - 24: ``nor2``, ``a21oi``, ``mux2``
     - 116 logic cells, 17 flops
   * - compressor channel
     - none
     - 35 logic cells, 5 flops
   * - middle and north-east
     - 28: ``mux2``, ``a21oi``, ``inv``, ``nand2``; 29: ``a21oi``, ``nand2``, ``nor2``, ``mux2``; 34: ``a21oi``, ``nand2``, ``nor2``; 35: ``nand2``, ``a21oi`` and the flop
     - 120 logic cells, 18 flops
   * - replay channel
     - none
     - 112 logic cells, 16 flops

383 logic cells and 56 flops are left. *Cumbres-CMP specification*, section Spare cells, gives the function of each cell used, and ``eco/patch.tcl`` every connection.

Open items
----------

* The static IR-drop figure assumes feed points where the block's TopMetal1 pins cross the chip's TopMetal2 straps every 150 um. Until the chip fixes its straps this is an assumption.
* Power figures are estimates at the typical corner, on the kit's typical Liberty and functional SRAM models.
* The kit's density rules were not run on either cell: fill and density belong to the chip's assembly (see Metal fill and density). The extra DRC rules were run on the release 1.1 layout (run r10), apart from the release run, and found no marker; they were not run on the release 1.2 patch, whose base layers are those of release 1.1. On the derivative's release layout they found no marker in 862 rules (run r24).
* The SRAM macros are the kit's and are checked as black boxes.
* S125 grade: 34 pin antenna partial areas on 32 pins are larger than release 1.2's (see Speed grade S125, release 3.0). The chip must run its antenna check again on those nets; the block's own attempts to keep every value at or below release 1.2's are in run record r26.
* S125 grade: its power and idle figures are typical-corner estimates, like the other cells'. The kit's extra DRC rules found no marker in 862 rules on its release layout (run r34); density was not run.
* Releases 3.4, 2.3 and 4.3: neither the kit's extra DRC rules nor its density rules were run on their layouts; sign-off ran the main rules. Release 3.4's LEF has the antenna values listed in Releases 3.4, 2.3 and 4.3, and release 4.3's port skew at slow is 0.268 ns, over the bar of 0.25 ns.
* Releases 3.3, 2.2 and 4.2: the kit's extra DRC rules passed on their layouts (runs r86, r85 and r87), and its density rules were not run. Release 3.3's LEF has the antenna values listed in Releases 3.3, 2.2 and 4.2, and release 2.2's port skew at slow is 0.280 ns, over the bar of 0.25 ns.
