Cumbres-CMP integration notes
=============================

Cumbres-CMP is delivered as one hardened block, ``cumbres_cmp``, and the extender chip places two copies of the same GDS. Nothing in the block depends on which copy it is: a copy's ring address is its hop count on the register ring. These notes give what the chip needs to place, power, clock and time the block. The ports and their protocols are in *Cumbres-CMP interface*, and how the block is built is in *Cumbres-CMP specification*.

Hand-off views
--------------

``make views`` rebuilds every view from a clean checkout and the installed tools, after ``make gds``, and ``make views-check`` reads each one back as the chip will. Both are keyed on content like the other layout stages, so they rerun only when a view's inputs change. Nothing below is committed, because all of it is generated.

.. list-table::
   :header-rows: 1

   * - view
     - where ``make`` writes it
     - notes
   * - GDS
     - ``build/layout/views/cumbres_cmp.gds``
     - cells, SRAMs and fill merged, pins on their drawing layers with labels
   * - LEF abstract
     - ``build/layout/views/cumbres_cmp.lef``
     - pins on Metal2 (north) and Metal3 (west, east), supply pins on TopMetal1, obstruction up to TopMetal1, antenna data on every signal pin
   * - Liberty
     - ``build/layout/views/cumbres_cmp_{slow,typ,fast}.lib``
     - one session a corner, from an SDC without the driving cells
   * - netlist
     - ``build/layout/views/cumbres_cmp.v``
     - scan-inserted, eight chains, antenna diodes left out
   * - SPEF
     - ``build/layout/views/cumbres_cmp_{slow,typ,fast}.spef``
     - extracted from the final layout, scaled for each corner
   * - SDC for the chip
     - ``build/layout/views/cumbres_cmp_{func,shift}.sdc``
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

A cell pin on the net without antenna data, with a model other than ``OXIDE1`` or with a layer that the technology lacks stops the views stage. The abstract writer's own antenna lines are replaced. Its gate and diffusion sums agree with ours on all 180 signal pins, and its metal areas are smaller because it counts fewer layers. Seven inputs (``ack_data[24]`` to ``ack_data[30]``) reach no cell and carry only their wiring area. Two pins of the layout of run r08 read as follows:

.. code-block:: text

   PIN in_data[0]
     DIRECTION INPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
     ANTENNAPARTIALMETALAREA 0.5789 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 7.1820 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
   PIN eg_data[0]
     DIRECTION OUTPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
     ANTENNAPARTIALMETALAREA 1.2509 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 2.3820 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
     ANTENNADIFFAREA 0.7086 LAYER Metal3 ;

Which SDC to use
~~~~~~~~~~~~~~~~

The chip times the block with the SDCs of the views folder, one a mode. Each is written from the final timing session, with the mode's SDC read on the final parasitics as sign-off reads it, so every port delay already names the register clock pin that stands for the mean clock arrival. The file sources nothing and needs nothing outside the views. The SDCs in ``constraints/`` are the block's own and serve its synthesis, layout and sign-off. They source the sign-off install's helper, which measures the clock tree of the session they are read in, so they must not be used outside the block's flow.

Liberty views
~~~~~~~~~~~~~

Each Liberty view holds the block's clock tree as clock-tree path arcs, so the chip must time it with propagated clocks. The setup and hold arcs already carry the block's on-chip variation derates. The clock-to-output arcs do not, and the chip must derate the block's cell delays as its own (late 1.05, early 0.95) to match the flat timing.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` runs the checks below, and ``make views-check-selftest`` plants a fault for each one and requires it to fail. The planted faults are a cell LEF without the antenna data of ``sg13g2_buf_1/A``, the same with its layer renamed, a view LEF off by 0.01 um2 at one pin, a LEF with a pin moved off its edge and the supply pins on Metal5, an SDC that sources the helper, an SDC with its reference pins taken out, and the fast Liberty view timed as the slow one.

* Antenna: the areas of ``in_data[0]``, ``ack_data[11]``, ``core_clk`` and ``eg_data[0]`` are counted again from the final netlist and the cell LEFs.
* LEF read-back: a fresh session reads the kit's technology and cell LEFs and the block LEF, makes a test die of 2,912.64 by 1,985.76 um and places the block once at (200, 150). Every port of the netlist must have exactly one pin on its own edge and layer, at its place after the shift. ``VDD`` and ``VSS`` must have TopMetal1 shapes only, and Metal1 to TopMetal1 must be obstructed, TopMetal2 not.
* SDC: a fresh session reads the final netlist, each corner's SPEF and Liberty, and either the view SDC or the mode's own SDC. The worst setup and hold slacks, overall and on the paths from the inputs and to the outputs, must agree within 1 ps. The view must contain no ``source`` and no call of the helper.
* Liberty: at each corner the block is timed once flat and once as its Liberty cell in a wrapper, with ``in_data[0]`` and ``eg_data[0]`` timed from the clock edge at the pin and propagated clocks. The input's setup slack and the output's arrival must agree within 10 ps.

Figures of the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from ``make views`` and ``make views-check`` on the layout of run r08, built from a clean checkout of commit 3ba435c. The records are in ``build/layout/views_check``.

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
     - 0.4474
     - 0.2544
     - 0.45
     - 0.25
   * - func
     - fast
     - 3.4971
     - 0.0972
     - 3.50
     - 0.10
   * - shift
     - slow
     - 2.9746
     - 0.2542
     - not reported
     - not reported
   * - shift
     - fast
     - 7.2630
     - 0.0972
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
     - 12.0415
     - 5.0839
     - 5.0842
   * - typ
     - 11.2095
     - 3.1653
     - 3.1656
   * - fast
     - 10.7504
     - 2.0944
     - 2.0946

Placement and pins
------------------

The block is a rectangle of 2,512.80 by 1,685.88 um with the long side east-west. It must be placed with the ``in_`` pins toward the channel adapter and the ``eg_`` and ``ack_`` pins toward the offload engine, so the west edge faces the adapter. The pins are in the LEF. ``core_clk`` enters at the middle of the north edge, and the ring, reset and scan pins sit on the north edge beside it.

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

Budgets count from the mean clock arrival at the block's port registers, which is the block's insertion delay. In run r08 that is 3.74 ns after ``core_clk`` at the pin at the slow corner, 2.36 ns at typical and 1.59 ns at fast, with a port skew of 0.20 ns at slow (sign-off clocks check, 155 port registers). ``ring_clk`` arrives 0.46 ns after its pin at slow. The budgets assume that the chip brings ``core_clk`` to the pin early by that insertion delay, as for any hardened block, so that the chip's registers and the block's port registers see the same edge. The port timing in the Liberty views assumes propagated clocks.

Timing
------

The sign-off run r08 times the layout flat at the slow, typical and fast corners in both modes. Its worst functional setup slack is +0.488 ns at slow, and its worst hold slack is +0.091 ns at fast. The Liberty views carry the setup and hold arcs with the block's on-chip variation derates, but not the clock-to-output arcs, so the chip must derate the block's output arcs as it derates its own cells (late 1.05, early 0.95 on cell delays).

Power
-----

The block's supply pins are its TopMetal1 stripes, 4 um wide at a pitch of 75.6 um per net, running north-south over the whole core. The chip joins them from TopMetal2 straps running east-west, which must cross every TopMetal1 pin. The block was signed off for static drop with each net fed where its TopMetal1 pins cross the chip's TopMetal2 straps of that net every 150 um. The block's share of the chip's drop budget is 3% on each rail, and the chip's own grid must stay within what is left of its budget. Fed at those points, the sign-off run r08 reads a worst static drop of 0.05% on each rail over the workload's activity. TopMetal2 is the chip's: the block draws nothing on it.

Clocks and resets
-----------------

``core_clk`` runs at 100 MHz and ``ring_clk`` at 25 MHz, asynchronous to each other. In scan shift both run at 25 MHz. Each reset is asserted asynchronously and released through a synchronizer of its own domain inside the block, so the chip needs no reset synchronizer of its own. ``test_mode`` bypasses those synchronizers, and must be 0 in functional mode.

Scan
----

Eight chains run through every flop: chains 0 to 6 on ``core_clk`` (752 flops each, and 753 on chain 6), chain 7 on ``ring_clk`` (163 flops), 5,428 flops in all in run r08. ``scan_en`` and ``test_mode`` are both 1 in shift, and both clocks run at 25 MHz. Resets must be held inactive during shift, because ``test_mode`` drives every clear from the reset pins. The chain lengths are in the layout report ``scan_chains.rpt`` of each run.

Open items
----------

* The static IR-drop figure assumes feed points where the block's TopMetal1 pins cross the chip's TopMetal2 straps every 150 um. Until the chip fixes its straps this is an assumption.
* Power figures are estimates at the typical corner, on the kit's typical Liberty and functional SRAM models.
* The kit's density rules were not run. The extra DRC rules were run once on the layout of run r08, apart from the release run.
* The SRAM macros are the kit's and are checked as black boxes.
