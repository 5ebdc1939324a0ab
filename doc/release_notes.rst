Cumbres-CMP release notes
=========================

Cumbres-CMP is the compression and replay engine of one channel port of the extender chip, released as hard cells on IHP SG13G2: the base ``cumbres_cmp`` (releases 1.0 to 1.2), the derivative ``cumbres_cmp_w256`` with a window of 256 batches (releases 2.0 to 2.3), the base's speed grade S125 at 125 MHz (releases 3.0 to 3.4, releases 3.2 to 3.4 also signed off as the base at 100 MHz) and ``cumbres_cmp_p125``, the grade laid out again in a portrait outline (releases 4.0 to 4.3). Releases 3.4, 2.3 and 4.3 carry the mends of the shared RTL, the reads of periodic data at the period among them, and are the ones offered; releases 3.3, 2.2 and 4.2 lack that last mend, releases 3.2, 2.1 and 4.1 the hold after a string at the maximum as well, and the earlier releases all of them. Each figure below names the run that made it, and the run records are in ``runs/``.

Releases 3.4, 2.3 and 4.3, match reads at the period
----------------------------------------------------

Releases 3.3, 2.2 and 4.2 still let periodic data of few byte values take more than 256 payload bytes for a 1,024-byte frame: 374 bytes (2.74:1) for a pattern of period 28 in two byte values, 284 (3.61:1) for period 36 in three and 261 (3.92:1) for period 85 in sixteen, in every cell. The step after the one that opened a far string met it only through the look-ahead, the register copy won lane 0's new string on equal and word-cut runs against the distance at which the data goes on, and after any string off the period the reads went back to the heads, which with few byte values seldom point one period back. A period register in the decision loop now holds that distance, copy 0 reads it where no far string is open, copy 1 reads the distance of the step before's far read for the step between, and a read at a sure period wins over the register copy (*Cumbres-CMP specification*, sections Match search and Mends of the shared RTL). They take the place of release 3.3's hold after a string at the maximum, which made the same reads. The three frames take 123, 127 and 196 bytes, and a pattern of period 20 in two byte values 113 (370 before). Each cell was laid out again and signed off (run record r88):

* Release 3.4 is the S125 grade's layout with the mend, in release 1.2's outline, pins and pin order, signed off as the grade at 125 MHz and as the base at 100 MHz. It takes the place of releases 1.2 and 3.0 to 3.3. Its port stage puts back release 3.0's cells on four more pins (``ack_valid``, ``eg_first``, ``eg_valid``, ``scan_in[2]``).
* Release 2.3 is release 2.0's commit with ``designs/cumbres_cmp_w256_2_3.patch`` (release 2.1's mends, the period mend, the period and follow benches and their planted faults, and its record), laid out by release 2.0's flow (``make release-2.3-TARGET``).
* Release 4.3 is the portrait derivative with the mend, in release 4.0's outline and pins.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 3.4 at 100 MHz (r100)
     - 3.4 at 125 MHz (r99)
     - 2.3 (r94)
     - 4.3 (r95)
   * - setup at slow; hold at fast
     - not negative; at least +0.05 ns
     - +1.524; +0.070 ns (3.3: +1.600; +0.055)
     - +0.153; +0.070 ns (3.3: +0.212; +0.055)
     - +0.334; +0.088 ns (2.2: +0.551; +0.100)
     - +0.129; +0.067 ns (4.2: +0.059; +0.066)
   * - utilization at the floorplan; logic cells
     - 52% within half a point; at most 62,000
     - 52.21%; 27,555
     - 52.21%; 27,555 (52.45%; 28,618)
     - 52.04%; 36,163 (52.26%; 35,795)
     - 52.04%; 27,555 (52.28%; 28,618)
   * - ``power_mw`` (typical, estimate); clock network
     - at most 58.0 mW at 125 MHz
     - 41.09 mW (40.83); 8.20 mW
     - 51.29 mW (50.96); 10.22 mW
     - 52.89 mW (51.78); 14.26 mW
     - 57.61 mW (56.92); 15.20 mW
   * - idle to full load, flops behind gates (own check)
     - 15%, 90%
     - 6.3%, 96.6% (6.8%, 96.6%)
     - 6.1%, 96.6% (6.5%, 96.6%)
     - 4.6%, 97.0% (4.5%, 97.0%)
     - 5.7%, 96.6%
   * - register target at slow (tree stage)
     - at most 2.354 ns for 4.3
     - 2.359 ns
     - 2.359 ns (2.369)
     - 2.366 ns (2.360)
     - 2.330 ns (2.341)
   * - sign-off's mean ``core_clk`` arrival, slow / typical / fast
     - at most 2.5 ns at slow
     - 2.484 / 1.578 / 1.063 ns
     - 2.484 / 1.578 / 1.063 ns (2.488 / 1.569 / 1.047)
     - 2.443 / 1.560 / 1.059 ns (2.473 / 1.574 / 1.064)
     - 2.430 / 1.572 / 1.076 ns (2.490 / 1.618 / 1.111)
   * - port skew at slow; clock slew at the flops, typical
     - at most 0.25 ns; at most 120 ps for 4.3
     - 0.205 ns (0.173); 124 ps (114)
     - 0.205 ns (0.173); 124 ps (114)
     - 0.239 ns (**0.280**); 75 ps (71)
     - **0.268 ns** (0.205); 89 ps (83)
   * - static IR drop; DRC and LVS
     - 3%; clean
     - 0.06%; clean, main rules
     - 0.07%; clean, main rules
     - 0.06%; clean, main rules
     - 0.20%; clean, main rules
   * - window peak, replay latency, throughput (locked bench)
     - at least 120 (248 at 256), at most 16 cycles, 2.0/8.0/8.0 bytes a cycle
     - 124, 12, 2.0/8.0/8.0
     - 124, 12, 2.0/8.0/8.0
     - 252, 12, 2.0/8.0/8.0
     - 124, 12, 2.0/8.0/8.0
   * - mutants caught, all and control; planted faults
     - sign-off's bars
     - 26 of 30, 17 of 20; 12 of 12
     - 26 of 30, 17 of 20; 16 of 16
     - 28 of 30, 17 of 20; 13 of 13
     - 26 of 30, 17 of 20; 16 of 16
   * - the unit benches of the mends (``make fault-benches``)
     - pass, and fail on each planted fault
     - pass; periods 96, 100, 60, 28, 36, 85 and 20 in 202, 210, 140, 123, 127, 196 and 113 bytes, the 31-byte pattern in 135, at most 215 bytes over 200 random periods
     - as at 100 MHz
     - pass at ``WINDOW`` 256, the same bytes
     - as the grade

.. image:: figures/p43_layout.png
   :width: 320
   :alt: routed layout of release 4.3 (make DESIGN=cumbres_cmp_p125 picture-final, reduced to 128 colours), the same floorplan as releases 4.0 to 4.2

From clean checkouts the release runs ended in **SIGNOFF PASS cumbres_cmp_s125: 32 passed** (run r105, e4e936b), **SIGNOFF PASS cumbres_cmp: 32 passed** (run r106, e4e936b) and **SIGNOFF PASS cumbres_cmp_p125: 31 passed** (run r108, d302d92), and in release 2.0's commit with the patch of d302d92, **SIGNOFF PASS cumbres_cmp_w256: 30 passed** (run r107, the lock not applicable there, its limits equal to the locked ones). Their first attempts (runs r101 to r104) built the same final DEFs as the record runs byte for byte (md5 6012f523, 69adac37 and 24a92e50), but four sign-offs side by side filled the disk during the fault and mutant checks; the runs r105 to r108 repeated the sign-off in the same clones once space was made, without laying out again, the stages' inputs being unchanged. The own checks pass but for the grade's two LEF comparisons in ``signoff/pending``. The kit's extra DRC rules were not run on these layouts. CI (``.ci/run``) passed all fifteen steps at e4e936b from a clean clone with an empty ``HOME``, in 425 s with ``THREADS=4``. The figures in brackets are the previous release's.

Open on releases 3.4, 2.3 and 4.3:

* Release 4.3's port skew at slow is 0.268 ns against the bar of 0.25 ns (sign-off's own limit, 0.5 ns, passes): the compressor's busy register ``u_compressor.cmp_busy`` takes its clock at 2.163 ns against the port registers' mean of 2.430 ns. One layout was made. Release 2.3's is 0.239 ns, so release 2.2's excess is gone.
* Periodic data of two or three byte values with long periods still misses 4:1: 3 of 909 probe frames of four values (up to 271 bytes) and 10 of 200 frames of 2 to 16 values (up to 408 bytes), all of two or three values, where the heads point one period back at no more than 7% of the positions and the period register has no read to learn the period from (*Cumbres-CMP specification*, Open points).
* Release 3.4's LEF has 32 pin partial areas over release 1.2's and 6 values on 4 pins (``core_rst_n``, ``ring_clk``, ``scan_en`` on Metal1, Via1 and Metal2, ``scan_in[1]``) over both release 1.2's and 3.0's, against 28 and 2 in release 3.3 (``signoff/pending``): this listed item is worse than release 3.3's. The chip must rerun its antenna check on those nets.
* Periodic frames apart, the mend costs a little compression: the compressor bench's random data over four letters codes at 1.61:1 against 1.65:1, and all its phases at 1.67:1 against 1.68:1; text frames take 0.4% less.
* The kit's extra DRC rules and its density rules were not run on the three layouts; fill belongs to the chip.

Releases 3.3, 2.2 and 4.2, match reads at the maximum
-----------------------------------------------------

Releases 3.2, 2.1 and 4.1 still let some periodic data take more than 256 payload bytes for a 1,024-byte frame: 260 bytes (3.94:1) for a pattern of period 96 and 275 bytes (3.72:1) for one of period 100, in every cell. Where a string at the period ended at the 22-byte maximum, the next history reads went to the hash heads while the data went on at the same distance, and the string after it, whose look-ahead held no lane, ended at 2 bytes. A string of distance 16 or more that ends at the maximum now keeps the reads on its distance for the next step (*Cumbres-CMP specification*, sections Match search and Mends of the shared RTL). The two frames take 202 and 210 bytes, and a pattern of period 60 of four byte values 220 bytes (432 before). Each cell was laid out again and signed off (run record r73):

* Release 3.3 is the S125 grade's layout with the mend, in release 1.2's outline, pins and pin order, signed off as the grade at 125 MHz and as the base at 100 MHz. It takes the place of releases 1.2 and 3.0 to 3.2.
* Release 2.2 is release 2.0's commit with ``designs/cumbres_cmp_w256_2_2.patch`` (release 2.1's patch and the mend, the period bench with the new patterns, the two new planted faults and its record), laid out by release 2.0's flow (``make release-2.2-TARGET``).
* Release 4.2 is the portrait derivative with the mend, in release 4.0's outline and pins.

The layouts take two changes of the flow. The sizing stage after routing repairs paths that its reroute takes under the setup floor: in the portrait derivative's first layout the history address path fell from 0.21 ns in the sizing's estimate to 0.02 ns. A gate's clusters of registers are cut along both sides of their box: in that layout one cluster of 134 by 397 um gave its registers 132 ps of clock slew at typical, over the derivative's 120 ps, and the second layout has 83 ps.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 3.3 at 100 MHz (r80)
     - 3.3 at 125 MHz (r77)
     - 2.2 (r75)
     - 4.2 (r79)
   * - setup at slow; hold at fast
     - not negative; at least +0.05 ns
     - +1.600; +0.055 ns (3.2: +1.855; +0.092)
     - +0.212; +0.055 ns (3.2: +0.160; +0.092)
     - +0.551; +0.100 ns (2.1: +0.498; +0.082)
     - +0.059; +0.066 ns (4.1: +0.056; +0.102)
   * - utilization at the floorplan; logic cells
     - 52% within half a point; at most 62,000
     - 52.45%; 28,618
     - 52.45%; 28,618 (52.19%; 27,433)
     - 52.26%; 35,795 (52.24%; 35,807)
     - 52.28%; 28,618 (52.02%; 27,433)
   * - ``power_mw`` (typical, estimate); clock network
     - at most 58.0 mW at 125 MHz
     - 40.83 mW; 8.11 mW
     - 50.96 mW (50.88); 10.11 mW
     - 51.78 mW (51.69); 13.26 mW
     - 56.92 mW (56.71); 14.75 mW
   * - idle to full load, flops behind gates (own check)
     - 15%, 90%
     - 6.8%, 96.6%
     - 6.5%, 96.6%
     - 4.5%, 97.0%
     - 6.3%, 96.6%
   * - register target at slow (tree stage)
     - at most 2.354 ns for 4.2
     - 2.369 ns
     - 2.369 ns (2.368)
     - 2.360 ns
     - 2.341 ns (2.313)
   * - sign-off's mean ``core_clk`` arrival, slow / typical / fast
     - at most 2.5 ns at slow
     - 2.488 / 1.569 / 1.047 ns
     - 2.488 / 1.569 / 1.047 ns (2.491 / 1.574 / 1.053)
     - 2.473 / 1.574 / 1.064 ns
     - 2.490 / 1.618 / 1.111 ns (2.426 / 1.572 / 1.078)
   * - port skew at slow; clock slew at the flops, typical
     - at most 0.25 ns; at most 120 ps for 4.2
     - 0.173 ns; 114 ps
     - 0.173 ns (0.231); 114 ps (109)
     - **0.280 ns** (0.192); 71 ps (79)
     - 0.205 ns (**0.283**); 83 ps (90)
   * - static IR drop; DRC and LVS
     - 3%; clean
     - 0.05%; clean, main rules and extra rules (r86)
     - 0.06%; clean, main rules and extra rules (r86)
     - 0.07%; clean, main rules and extra rules (r85)
     - 0.16%; clean, main rules and extra rules (r87)
   * - window peak, replay latency, throughput (locked bench)
     - at least 120 (248 at 256), at most 16 cycles, 2.0/8.0/8.0 bytes a cycle
     - 124, 12, 2.0/8.0/8.0
     - 124, 12, 2.0/8.0/8.0
     - 252, 12, 2.0/8.0/8.0
     - 124, 12, 2.0/8.0/8.0
   * - mutants caught, all and control; planted faults
     - sign-off's bars
     - 26 of 30, 18 of 20; 10 of 10
     - 26 of 30, 18 of 20; 14 of 14
     - 28 of 30, 18 of 20; 11 of 11 (run alone)
     - 26 of 30, 18 of 20; 14 of 14
   * - the unit benches of the mends (``make fault-benches``)
     - pass, and fail on each planted fault
     - pass; periods 96, 100 and 60 in 202, 210 and 220 bytes, the 31-byte pattern in 135, at most 215 bytes over 200 random periods
     - as at 100 MHz
     - pass at ``WINDOW`` 256, the same bytes
     - as the grade

.. image:: figures/p42_layout.png
   :width: 320
   :alt: routed layout of release 4.2 (make DESIGN=cumbres_cmp_p125 picture-final, reduced to 128 colours), the same floorplan as releases 4.0 and 4.1

From clean checkouts of 3f2f44d the release runs ended in **SIGNOFF PASS cumbres_cmp_s125: 32 passed** (run r81), **SIGNOFF PASS cumbres_cmp: 32 passed** (run r84) and **SIGNOFF PASS cumbres_cmp_p125: 31 passed** (run r83), and from a clean checkout of 35472e8, in release 2.0's commit with the patch, **SIGNOFF PASS cumbres_cmp_w256: 30 passed** (run r82, the lock not applicable there, its limits equal to the locked ones). Runs r81 and r83 made the final DEFs of the record runs byte for byte (md5 74122a0a and 9b8bff62). The own checks pass but for the grade's two LEF comparisons in ``signoff/pending``. The kit's extra DRC rules passed on each layout in a run of their own: release 2.2 (run r85, 2,752 s), release 3.3 (run r86, 4,355 s) and release 4.2 (run r87, 3,777 s), each 3 of 3 items; density was not checked. CI (``.ci/run``) passed all fifteen steps at 3f2f44d from a clean clone with an empty ``HOME``, in 440 s with ``THREADS=4``. The figures in brackets are the previous release's.

Open on releases 3.3, 2.2 and 4.2:

* Release 2.2's port skew at slow is 0.280 ns against the bar of 0.25 ns (sign-off's own limit, 0.5 ns, passes): the egress register ``eg_data[28]`` stands 430 um from its clock gate, in a cluster of its own behind a buffer, and arrives 0.28 ns after the port registers' mean. In a second layout (run r76) it hung on the gate driver's net without that buffer, and its clock slew at typical rose to 180 ps, over sign-off's 150 ps. Not adopted; two layouts were made.
* Periodic data of few byte values still misses 4:1. In a probe of 909 frames whose patterns use four byte values, 243 take more than 256 payload bytes (up to 683), 415 before the mend; none of the probe's frames of random bytes or of sixteen values does, but other patterns of sixteen values do, such as one of period 85 that takes 261 bytes (mended in releases 3.4, 2.3 and 4.3). In the frame that the probe traced, a string from the register copy, at least as long as the run read at the period, takes the step, and the reads then leave the period. A trial that preferred the followed distance on such ties made a period-21 frame of random bytes take 653 bytes and was not adopted (run record r73).
* Release 3.3's LEF has 28 pin partial areas over release 1.2's and two (``ack_valid`` on Metal2 and Metal3) over both release 1.2's and release 3.0's (``signoff/pending``).
* Release 3.3's mean ``core_clk`` arrival is 19 ps later than release 3.0's at slow and 24 ps earlier at fast, against the 20 ps that release 3.1 kept. A chip balanced to release 3.0 must allow for it.
* The kit's density rules were run on none of the three layouts; fill belongs to the chip.

Releases 3.2, 2.1 and 4.1, the mended RTL
-----------------------------------------

Two faults stood in the RTL that every cell shared, from release 1.2 on. A core reset could rewrite the held answer word of a register read whose answer toggle was still crossing to the ring side, so a read of ``BATCH_LIMIT`` could be answered with its reset value. Periodic data could lock the match search into strings of 3 and 4 bytes at the period and twice the period, so a 1,024-byte frame of a 31-byte pattern took 503 payload bytes against at most 256. The answer word now has a clock gate of its own that only an access opens, and the match search reads a new string at its own distance from the step after next (*Cumbres-CMP specification*, section Mends of the shared RTL). Each cell was laid out again and signed off (run record r58):

* Release 3.2 is the S125 grade's layout with the mends, in release 1.2's outline, pins and pin order. It is signed off as the grade at 125 MHz (``signoff/cumbres_cmp_s125.toml``) and as the base at 100 MHz (``signoff/cumbres_cmp.toml``, the base's constraints and limits on the same layout), so it takes the place of releases 1.2, 3.0 and 3.1.
* Release 2.1 is release 2.0's commit with ``designs/cumbres_cmp_w256_2_1.patch`` (the mends, the three unit benches and their planted faults, its record and a library check against release 3.2's base views), laid out by release 2.0's flow (``make release-2.1-TARGET``). With the shared RTL of this checkout the derivative fills 52.96% of its frozen outline.
* Release 4.1 is the portrait derivative with the mends, in release 4.0's outline and pins.

The layouts also take two changes of the flow. The group trees hang a part on the nearest of its node and the points above it, which brought the grade's register target from 2.422 to 2.368 ns and the portrait derivative's from 2.410 to 2.313 ns at slow. The stages on the routed layout count the reset's recovery, and the sizing after routing mends limits and recovery that its reroute breaks: the portrait derivative's recovery into the replay window had fallen to −0.12 ns there.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 3.2 at 100 MHz (r66)
     - 3.2 at 125 MHz (r65)
     - 2.1 (r63)
     - 4.1 (r67)
   * - setup at slow; hold at fast
     - not negative; at least +0.05 ns
     - +1.855; +0.092 ns
     - +0.160; +0.092 ns (release 3.1: +0.322; +0.084)
     - +0.498; +0.082 ns (2.0: +0.462; +0.087)
     - +0.056; +0.102 ns (4.0: +0.104; +0.079)
   * - utilization at the floorplan; logic cells
     - 52% within half a point; at most 62,000
     - 52.19%; 27,433
     - 52.19%; 27,433 (27,369)
     - 52.24%; 35,807 (35,819)
     - 52.02%; 27,433
   * - ``power_mw`` (typical, estimate); clock network
     - at most 58.0 mW at 125 MHz
     - 40.76 mW; 8.14 mW
     - 50.88 mW (51.72); 10.14 mW
     - 51.69 mW (52.91); 13.05 mW
     - 56.71 mW (57.26); 14.70 mW
   * - idle to full load, flops behind gates (own check)
     - 15%, 90%
     - 6.7%, 96.6%
     - 6.4%, 96.6%
     - 4.8%, 97.0%
     - 5.5%, 96.6%
   * - register target at slow (tree stage)
     - at most 2.354 ns for 4.1
     - 2.368 ns
     - 2.368 ns (2.354)
     - 2.359 ns
     - 2.313 ns (2.352)
   * - sign-off's mean ``core_clk`` arrival, slow / typical / fast
     - at most 2.5 ns at slow
     - 2.491 / 1.574 / 1.053 ns
     - 2.491 / 1.574 / 1.053 ns (2.484 / 1.573 / 1.054)
     - 2.469 / 1.571 / 1.061 ns
     - 2.426 / 1.572 / 1.078 ns
   * - port skew at slow; clock slew at the flops, typical
     - at most 0.25 ns; at most 120 ps for 4.1
     - 0.231 ns; 109 ps
     - 0.231 ns (0.163); 109 ps (130)
     - 0.192 ns; 79 ps
     - **0.283 ns** (0.196); 90 ps (82)
   * - static IR drop; DRC and LVS
     - 3%; clean
     - 0.05%; clean, main rules
     - 0.06%; clean, main rules
     - 0.05%; clean, main rules
     - 0.14%; clean, main rules
   * - window peak, replay latency, throughput (locked bench)
     - at least 120 (248 at 256), at most 16 cycles, 2.0/8.0/8.0 bytes a cycle
     - 124, 12, 2.0/8.0/8.0
     - 124, 12, 2.0/8.0/8.0
     - 252, 12, 2.0/8.0/8.0
     - 124, 12, 2.0/8.0/8.0
   * - mutants caught, all and control; planted faults
     - sign-off's bars
     - 26 of 30, 18 of 20; 8 of 8
     - 26 of 30, 18 of 20; 12 of 12
     - 28 of 30, 18 of 20; 8 of 8
     - 26 of 30, 18 of 20; 12 of 12
   * - the unit benches of the mends (``make fault-benches``)
     - pass, and fail on each planted fault
     - pass; the 31-byte pattern in 135 bytes (7.59:1), at most 232 bytes over 200 random periods
     - as at 100 MHz
     - pass at ``WINDOW`` 256
     - as the grade

.. image:: figures/p41_layout.png
   :width: 320
   :alt: routed layout of release 4.1 (make DESIGN=cumbres_cmp_p125 picture-final, reduced to 128 colours), the same floorplan as release 4.0

From clean checkouts of 756a1ff the release runs ended in **SIGNOFF PASS cumbres_cmp_s125: 32 passed** (run r69), **SIGNOFF PASS cumbres_cmp: 32 passed** (run r70), **SIGNOFF PASS cumbres_cmp_p125: 31 passed** (run r71) and, in release 2.0's commit with the patch, **SIGNOFF PASS cumbres_cmp_w256: 30 passed** (run r68, the lock not applicable there, its limits equal to the locked ones). Runs r69 and r71 made the final DEFs of the record runs byte for byte. The own checks pass but for the grade's two LEF comparisons in ``signoff/pending``. The figures in brackets are the previous release's.

Open on releases 3.2, 2.1 and 4.1:

* Release 4.1's port skew at slow is 0.283 ns against the bar of 0.25 ns (sign-off's own limit, 0.5 ns, passes): ``u_replay.u_egress.skid_level[2]`` arrives 0.28 ns before the port registers' mean. One layout was made.
* Release 3.2's LEF has 30 pin partial areas over release 1.2's and three (``ack_data[17]``, ``core_rst_n``, ``scan_in[6]``) over both release 1.2's and release 3.0's (``signoff/pending``). Putting two of those cells back at release 3.0's places stopped on an overlap (run r64).
* Release 3.2's mean ``core_clk`` arrival at slow is 7 ps later than release 3.1's and 22 ps later than release 3.0's, 2 ps beyond the 20 ps that release 3.1 kept to release 3.0. A chip balanced to release 3.0 must allow for it.
* The kit's extra DRC rules were run on none of the three layouts.
* The lockstep run of ``cmp_compressor`` against its release 3.0 form (``make unit-lockstep-cmp_compressor``) no longer applies, since the match search's mend changes the compressor's output. The copy-1 read enable rests on the locked bench and the unit benches.

Release 4.0
-----------

Release 4.0 is ``cumbres_cmp_p125``, release 3.1's netlist laid out again in a portrait outline (2:3, the long side north-south) for the chip revision that stacks its two engines in a column on the chip's west side. The RTL, function, ``ID``, clocks, modes, port names and budgets are release 3.1's, and the floorplan, power grid feed and clock tree are new (``make DESIGN=cumbres_cmp_p125 ...``, build folder ``build/p125``). The runs are in run record r47 and the design in *Cumbres-CMP specification*, section Derivative P125, portrait outline.

.. image:: figures/p125_layout.png
   :width: 320
   :alt: routed layout of release 4.0: replay banks in one column on the east edge, compressor block at the north-west

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, run r54 unless named (release 3.1, run r42)
   * - core clock at slow, setup slack
     - 8.0 ns, not negative
     - +0.104 ns on the reset recovery, +0.185 ns on data (+0.322)
   * - hold at fast
     - at least +0.05 ns
     - +0.079 ns (+0.084)
   * - die area, aspect, utilization at the floorplan
     - 4.20 to 4.30 mm2; 2:3 within 1%; 52% within half a point
     - 4.248 mm2, 1,684.80 by 2,521.26 um; 0.6682 (0.24% over); 52.02% (own clock report)
   * - register target; mean arrival at the port registers, slow / typical / fast; port skew at slow
     - at most 2.354 ns; at most 2.5 ns; at most 0.25 ns
     - 2.352 ns (tree stage); 2.453 / 1.587 / 1.086 ns (2.484 / 1.573 / 1.054); 0.196 ns (0.163)
   * - SRAM lead at slow; capture lag; hold into every macro input at slow and fast
     - about 1.0 ns, banks 0 and 1 about 0.6 ns; about 0.4 ns, banks 0 and 1 about 0.8 ns; positive
     - 1.091 to 1.193 ns, banks 0 and 1 0.672 and 0.674 ns; as set; at least +0.350 and +0.117 ns (own clock report)
   * - clock slew at the flops, typical
     - at most 120 ps
     - 82 ps (130)
   * - power at full load, sign-off ``power_mw`` (typical, 8 ns workload, estimate)
     - at most 58.0 mW (locked goal)
     - **57.26 mW** (51.72); clock network 14.93 mW (10.33)
   * - idle to full-load standard-cell power, flops behind gates (typical, estimate)
     - 15%, 90%
     - 6.6% (2.31 against 34.76 mW), 96.6% (5,310 of 5,497)
   * - port budgets and crossings
     - met
     - met (sign-off ``slack``, ``constrained``, ``crossings``)
   * - static IR drop; DRC and LVS
     - 3%; clean
     - 0.13% VDD, 0.07% VSS; clean (main rules r54 and r55, extra rules r56; density not run)
   * - window peak, replay latency, replay read latency, throughput
     - at least 120, at most 16 cycles, 4 cycles, 2.0/8.0/8.0 bytes a cycle
     - 124, 12, 4, 2.0/8.0/8.0 (locked bench at 8 ns)
   * - mutants caught, all and control
     - sign-off's bars
     - 27 of 30, 18 of 20 (sign-off ``faults``, 9 of 9)
   * - sustained window and the second case with the macros counted from their clock edges (``make case-power``, typical, estimates)
     - none
     - workload 65.0 mW (release 3.1, 59.5; release 3.0, about 71.1); second case 79.6 mW (73.3)
   * - logic cells
     - 62,000 at most; as release 3.1
     - 27,369 (27,369)

Open on release 4.0:

* The trunk to replay banks 0 and 1 is 2.78 mm from the replay root buffer to their clock pins, against the plan's 2.75 mm, since the root stands 36 um east of the ``core_clk`` pin and the replay root buffer 24 um east of it. It was built once; with the fallback lead of 0.6 ns the trunk no longer sets the register target.
* ``power_mw`` is 0.74 mW under the bar. The portrait clock network draws 4.6 mW more than release 3.1's, above the 3.0 mW estimated for release 3.0's clock cells.
* The worst setup path is the reset recovery from the core reset synchronizer into the replay window's flops, +0.104 ns at slow.
* The floorplan leaves about 0.8 mm2 at the south-west of the core nearly empty, since 52% utilization in a 2:3 core holds more area than the west band's logic needs.
* Sign-off's power tool takes a macro's enables as independent, as for release 3.1.

CI of release 4.0: at commit a4c412e, ``.ci/run`` from a clean clone with an empty ``HOME`` passed all fourteen steps in 868 s with ``THREADS=4``, among them the portrait derivative's floorplan check (157 s) and the global route of its placement (19 s). At 326ae66 it had passed 13 of 14 in 822 s: the model tests' check that every design file is tested found the portrait derivative's design file missing, and a4c412e adds it.

Own checks of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result, run r54
   * - scan flush, four-state run, power ratio, withdrawn shape, bench figures
     - PASS: 5,497 flops through eight chains at 40 ns (762 on each ``core_clk`` chain, 163 on ``ring_clk``); no control output unknown after reset on the RTL and the netlist; idle 6.6% of full load, 96.6% of flops gated; the withdrawn shape absent; replay read 4 cycles, replay latency 12 cycles
   * - clock report: utilization, die aspect, clock arrival by group, leads and hold into every SRAM input (``clock-report-selftest`` fails on a 3:2 die and on 53%)
     - PASS: 52.02%, 0.6682; hold into every macro input at least +0.350 ns at slow and +0.117 ns at fast
   * - hand-off views read back (``make DESIGN=cumbres_cmp_p125 views-check``), with two copies in a column, the lower mirrored (``views-check-selftest`` fails on the lower copy unmirrored)
     - PASS: LEF read-back, the pair's 2 x 180 pins all on its outline, SDC per mode, Liberty at slow, typical and fast against flat timing within 0.1 ps
   * - floorplan and scan (``make DESIGN=cumbres_cmp_p125 check-floorplan``, portrait style, 16 planted faults)
     - PASS (CI)
   * - global route of the placement (``make DESIGN=cumbres_cmp_p125 placed-route``, fails on overflow)
     - PASS: no overflow (CI)

Release 3.1, power and area recovery
------------------------------------

Release 3.1 is the S125 grade with register and macro enables, a clock tree of smaller cells at release 3.0's arrival, a sizing stage after routing, the port cells of seven pins put back at release 3.0's places, and area recovered in synthesis and in the macros' tie cells, as the same drop-in as release 3.0 (*Cumbres-CMP specification*, section Power and area recovery, release 3.1). From a clean checkout of commit f3662b9, ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release THREADS=8 LAYOUT_THREADS=8`` built releases 1.2 and 3.0 from their commits, made the layout, its views and their read-back, and ended in **SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels** (run r43, 57 minutes, record in ``runs/r36_power_area_recovery.rst``). Its figures equal those that run r42 recorded. One own check fails, and it stands in ``signoff/pending``: the LEF comparison with release 1.2 (29 pin antenna partial areas larger; 34 at release 3.0). The new comparison with release 3.0's LEF passes. The kit's extra DRC rules passed on r42's layout (run r44). Commits after f3662b9 add documents only, and change nothing that the layout, sign-off or the own checks read; the commit titled "Release 3.1" is the release.

.. image:: figures/s31_layout.png
   :width: 480
   :alt: routed layout of release 3.1: macro places as releases 1.2 and 3.0

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, run r42 unless named (release 3.0, run r33)
   * - power at full load, sign-off ``power_mw`` (typical, 8 ns workload, estimate)
     - at most 58.0 mW (a goal of the grade's sign-off configuration)
     - **51.72 mW** (63.88)
   * - utilization at the floorplan (own clock report)
     - 52% within 0.5 points
     - **52.19%** (53.07%)
   * - core clock at slow, setup slack
     - 8.0 ns, not negative
     - +0.322 ns (+0.471); +1.967 typical, +2.611 fast
   * - hold at fast
     - at least +0.05 ns
     - +0.084 ns (+0.085)
   * - mean ``core_clk`` arrival, slow / typical / fast
     - within 20 ps of release 3.0's
     - 2.484 / 1.573 / 1.054 ns (2.469 / 1.577 / 1.071)
   * - port skew at slow
     - at most 0.25 ns
     - 0.163 ns (0.207)
   * - SRAM lead at slow; hold into every macro input at slow and fast
     - about 1.0 ns; positive
     - 1.104 to 1.147 ns; at least +0.378 and +0.156 ns (own clock report)
   * - idle to full-load standard-cell power, flops behind gates (typical, estimate)
     - 15%, 90%
     - 6.1% (1.80 against 29.26 mW), 96.6% (5,314 of 5,501)
   * - port budgets, crossings, frozen ports, pins, pin order and outline against release 1.2
     - met, no change
     - met, no change (sign-off ``slack``, ``constrained``, ``crossings``, ``frozen``)
   * - static IR drop; DRC and LVS
     - 3%; clean
     - 0.08%; clean (main rules r42 and r43, extra rules r44; density not run)
   * - window peak, replay latency, replay read latency, throughput
     - at least 120, at most 16 cycles, 4 cycles, 2.0/8.0/8.0 bytes a cycle
     - 124, 12, 4, 2.0/8.0/8.0 (locked bench at 8 ns)
   * - mutants caught, all and control
     - sign-off's bars
     - 27 of 30, 18 of 20; each new survivor fails a unit bench (sign-off ``faults``, 9 of 9)
   * - LEF against release 1.2's
     - no antenna partial area larger
     - 29 larger: **open**, in ``signoff/pending``
   * - LEF against release 3.0's (``make DESIGN=cumbres_cmp_s125 dropin-lef-compare-3.0``)
     - no partial metal or cut area larger than the larger of release 1.2's and 3.0's; no gate or diffusion area smaller than release 1.2's
     - none larger, 29 within the bound; gate and diffusion areas kept
   * - power with replays filling the egress while input runs (``make case-power``, typical, estimate)
     - none
     - 60.76 mW (74.42), runs r36 and r45
   * - logic cells
     - 62,000 at most
     - 27,369 (28,503)

Open on release 3.1:

* ``dropin-lef-compare``: 29 antenna partial areas larger than release 1.2's (34 at release 3.0), after the three attempts of release 3.0. None is larger than release 3.0's, so a chip that checked its nets against release 3.0 needs no new antenna check; one that starts from release 1.2's LEF must rerun it on those nets (*Cumbres-CMP integration notes*, section Power and area recovery, release 3.1).
* The read enable of history copy 1 is not proved against release 3.0: the checker compares the whole compressor with its macros' pins as outputs, and with a budget of two hours it finds the intended difference at copy 1's read and macro enables (run r46), so it cannot state equality at the ports. ``make unit-lockstep-cmp_compressor`` (the compressor beside its release 3.0 form, every port in every cycle), the locked bench and two unit benches cover it. The other changed units are proved equal to release 3.0's (``make unit-equiv-NAME``).
* Sign-off's power tool takes a macro's enables as independent and undercounts reads: counted from the clock edges, release 3.0's sustained window is about 71.1 mW and release 3.1's second case 73.3 mW. The 58 mW target is read in the tool's terms for both releases.
* Single outputs' clock-to-output moved with the new routing (−0.25 to +0.20 ns in the fast view); the earliest is 1.245 ns against 1.255 ns.
* The clock wire grew by 9% (236,548 against 217,017 um), and the clock slew at the flops is 130 ps at typical, 20 ps under sign-off's limit (71 ps at release 3.0).
* Hold at fast is +0.084 ns, on a scan input whose wire the port stage routed again (+0.092 ns before that stage); the flow's extraction reads that path 17 ps better than sign-off.

CI of release 3.1: at commit a29f021, ``.ci/run`` from a clean clone with an empty ``HOME`` passed all twelve steps in 1,165 s with ``THREADS=2`` on this machine while a release run shared it, bounded by the derivative's bench lane (1,163 s), and in 603 s on the project's CI. At commit 29ee8e2, with every figure of release 3.1 in its documents, it passed all twelve steps in 658 s with ``THREADS=4`` from a clean clone with an empty ``HOME`` on this machine.

Own checks of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result, run r43 unless named
   * - scan flush, four-state run, power ratio, withdrawn shape, bench figures
     - PASS: 5,501 flops through eight chains at 40 ns (762 or 763 on ``core_clk``, 163 on ``ring_clk``); no control output unknown after reset on the RTL and the netlist; idle 6.1% of full load, 96.6% of flops gated; the withdrawn shape absent from both netlists, the GDS and the platform copy; replay read latency 4 cycles, replay latency 12 cycles, 2.000 and 8.000 bytes a cycle
   * - clock report: utilization, clock arrival by group, leads and hold into every SRAM input
     - PASS: 52.19% at the floorplan; leads 1.104 to 1.147 ns at slow and 0.465 to 0.512 ns at fast, hold into every macro input at least +0.378 ns at slow and +0.156 ns at fast
   * - LEF against release 1.2's (``dropin-lef-compare``)
     - FAIL: 29 antenna partial areas larger, listed in ``signoff/pending``
   * - LEF against release 3.0's, pin by pin and layer by layer (``make DESIGN=cumbres_cmp_s125 dropin-lef-compare-3.0``, ``dropin-lef-compare-3.0-selftest``)
     - PASS: no value larger than both releases', 29 within the bound (8 values on 7 pins larger in the first layout, run r37, before the port stage); the self-test fails on a planted larger value at a pin that release 3.0 already lists, a planted smaller gate area, a dropped pin and a missing release 3.0 LEF, as it must
   * - hand-off views read back (``make DESIGN=cumbres_cmp_s125 views-check``)
     - PASS: LEF read-back, SDC per mode, Liberty at slow, typical and fast against flat timing within 0.2 ps, each corner's view written in a session of its own
   * - second power case (``make DESIGN=cumbres_cmp_s125 case-power``, ``case-power-selftest``)
     - a figure, not a pass: 60.76 mW on release 3.1's layout and 74.42 mW on release 3.0's (typical, estimates, runs r36 and r45); the self-test fails on a failing bench and on a log without its window
   * - changed units against release 3.0 (``make unit-equiv-NAME``)
     - equal: ``cmp_replay_manager`` (the window inside), ``cmp_ring``, ``cmp_rtx_timer``, ``cmp_packer``, ``cmp_framer``; ``cmp_compressor`` fails, on the intended difference at copy 1's ``A_REN`` and ``A_MEN`` (run r46, two hours), so its ports are not proved equal
   * - the compressor in step with its release 3.0 form (``make unit-lockstep-cmp_compressor``, ``unit-lockstep-selftest``)
     - PASS: every port equal in every cycle over three seeds, continuations at all four byte offsets; the self-test's continuation that never reads copy 1 is found different, as it must
   * - counter saturation (``tb/unit/cmp_counters_saturation_tb.sv``, a row of sign-off's fault table)
     - passes on the RTL and fails on surviving mutant 20 (sign-off ``faults``, 9 of 9)

Release 3.0, speed grade S125
-----------------------------

Release 3.0 is rebuilt from its commit (section Release history). The S125 grade (``make DESIGN=cumbres_cmp_s125 ...``, build folder ``build/s125``) is the base at 125 MHz in a new base layer, a drop-in for release 1.2: the same cell ``cumbres_cmp``, ports, pin places and order, outline, TopMetal1 supply pins, function and ``ID``. From a clean checkout of commit 70a1198, ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release THREADS=10 LAYOUT_THREADS=10`` made the layout, its views and their read-back, and ended in **SIGNOFF PASS cumbres_cmp_s125: 32 passed; not applicable: rebuilt, levels** (run r33, 44 minutes, record in ``runs/r26_speed_grade_s125.rst``). Its figures equal those that run r31 recorded. Two own checks fail, and both stand in ``signoff/pending``: the LEF comparison with release 1.2 (34 pin antenna partial areas larger) and the clock report's 52% utilization target (53.07% in the fixed outline). The kit's extra DRC rules found no marker in 862 rules on r33's layout (run r34). Commits after 70a1198 add measurements and documents, and change nothing that the layout or sign-off reads.

.. image:: figures/s125_layout.png
   :width: 480
   :alt: routed layout of the S125 grade: macro places as release 1.2

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, run r33 unless named
   * - core clock at slow, 1.08 V, 125 C, 5% OCV, setup slack
     - 8.0 ns (125 MHz), not negative
     - +0.471 ns (+1.970 typical, +2.603 fast)
   * - hold at fast
     - at least +0.05 ns
     - +0.085 ns (+0.307 slow)
   * - ring clock and scan shift
     - 40 ns
     - met; shift setup +3.006 ns, hold +0.085 ns
   * - mean clock arrival at the port registers, slow
     - at most 2.5 ns
     - 2.469 ns (1.577 typical, 1.071 fast)
   * - port skew at slow
     - at most 0.25 ns
     - 0.207 ns
   * - port budgets: ``in_``; ``eg_`` and ``ack_``; ``ring_``; crossings
     - 3.2 ns; 4.0 ns in and 4.4 ns out; 18 ns; 8 ns
     - met (sign-off ``slack``, ``constrained``, ``crossings``)
   * - frozen ports, pins, pin order, outline against release 1.2
     - no change
     - no change (sign-off ``frozen``)
   * - placed slack at slow before the tree
     - at least −0.4 ns, no global-route overflow
     - +0.088 ns, no overflow (r28)
   * - SRAM clock lead; hold into every macro input
     - about 1.0 ns; positive at slow and fast
     - 1.077 to 1.140 ns at slow; at least +0.310 ns at slow and +0.158 ns at fast (own clock report)
   * - idle to full-load standard-cell power, flops behind gates (8 ns workload, typical, estimate)
     - 15%, 90%
     - 4.7% (1.87 against 39.92 mW), 96.4% (5,608 of 5,817)
   * - power at full load, typical, 8 ns workload (estimate)
     - none
     - 63.88 mW (release 1.2 at 10 ns: 49.64 mW)
   * - static IR drop on each rail
     - 3%
     - 0.08%
   * - DRC and LVS
     - clean
     - clean (main rules in r33, extra rules in r34; density not run)
   * - window peak, replay latency, replay read latency, throughput
     - at least 120, at most 16 cycles, 4 cycles, 2.0/8.0/8.0 bytes a cycle
     - 124, 12, 4, 2.0/8.0/8.0 (bench at 8 ns)
   * - mutants caught by the locked bench, all and control
     - sign-off's bars
     - 28 of 30, 18 of 20; the two new survivors fail the new unit benches (sign-off ``faults``, 8 of 8)
   * - LEF against release 1.2's
     - equal but for obstructions
     - 34 antenna partial areas on 32 pins larger: **open**, in ``signoff/pending``
   * - utilization at the floorplan
     - 52% (own clock report)
     - 53.07%: **open**, in ``signoff/pending``
   * - logic cells
     - 62,000 at most
     - 28,503 (release 1.2: 26,271)

Open on the grade at release 3.0:

* ``dropin-lef-compare`` fails: 34 antenna partial areas on 32 pins are larger than release 1.2's, on Metal2 and Metal3 by at most 2.69 um2 and on ``ring_clk``'s Metal4 by 14.5 um2. Gate and diffusion areas are equal or larger at every pin. Three attempts on the trial layout gave 309 larger values as placed, 31 with each port buffer beside its pin and sized (adopted), and 28 with release 1.2's buffer places copied (not adopted: six pins worse that were not, and the layout tied to release 1.2's DEF). The chip must rerun its antenna check on those nets; *Cumbres-CMP integration notes*, section Speed grade S125, release 3.0, lists them.
* ``clock-report`` fails on the floorplan utilization, 53.07% against 52% within half a point (closed in release 3.1 by recovered area, 52.19%). The grade keeps release 1.2's outline, sized at the base's RTL freeze, and has 8.5% more logic cells; the plan states that utilization rises with them. The rest of the report (arrivals, leads, hold into the macros) passes.
* Sign-off's ``rtl`` check rests 30 of 19,568 compare points (``crc_state`` bits) on random cycles; ``make unit-equiv-cmp_crc64`` proves the matrix CRC equal to release 2.0's serial one. The replay side's changes are not proved: ``make unit-equiv-cmp_replay`` ended inconclusive after its search's share of the hour (run r35), so they rest on the lockstep run against the code before, the replay unit benches and the locked bench.
* With the grade's RTL, the derivative's netlist fills 53.52% of its frozen outline, so ``make DESIGN=cumbres_cmp_w256`` from release 3.0 on is not release 2.0. Release 2.0 is rebuilt from its commit (section Release history).

At release 3.0 the CI steps ran one after another and took 28 minutes. The two benches with coverage and mutants took about three quarters of the serial time (828 and 971 of 2,466 s at ``THREADS=2``, commit c45bc77). From release 3.1 the steps run in three lanes, and each of those two benches takes a lane of its own.

Own checks of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result, run r33 unless named
   * - scan flush, four-state run, power ratio, withdrawn shape, bench figures
     - PASS: 5,817 flops through eight chains at 40 ns (807 or 808 on ``core_clk``, 163 on ``ring_clk``); no control output unknown after reset on the RTL and the netlist; idle 4.7% of full load, 96.4% of flops gated, from the 8 ns workload; the withdrawn shape absent from both netlists, the GDS and the platform copy; replay read latency 4 cycles, replay latency 12 cycles, 2.000 and 8.000 bytes a cycle
   * - clock report: utilization, clock arrival by group, leads and hold into every SRAM input
     - FAIL on utilization only (53.07% against 52%), listed in ``signoff/pending``; leads 1.077 to 1.140 ns at slow and 0.452 to 0.509 ns at fast, hold into every macro input at least +0.310 ns at slow and +0.158 ns at fast
   * - the grade's LEF against release 1.2's (``make DESIGN=cumbres_cmp_s125 dropin-lef-compare``, ``dropin-lef-compare-selftest``)
     - FAIL: 34 antenna partial areas on 32 pins larger, listed in ``signoff/pending``; pins, shapes, order and gate and diffusion areas as release 1.2's
   * - hand-off views read back (``make DESIGN=cumbres_cmp_s125 views-check``)
     - PASS: pin antenna data, LEF placed in a test die (40 pins west, 102 east, 38 north, 33 stripes each for ``VDD`` and ``VSS``), SDC per mode, Liberty at slow, typical and fast against flat timing within 0.5 ps
   * - units rewritten for timing against release 2.0 (``make unit-equiv-NAME``, ``make unit-equiv-selftest``)
     - equal: ``cmp_crc64``, ``cmp_packer``, ``cmp_match_near`` and the whole ``cmp_compressor`` from reset, at their ports and macro pins; the planted polynomial bit is found different (run r35). ``cmp_replay`` undecided (inconclusive at 2,437 s, no relation between the registers found), which is no pass
   * - metal coverage (``make DESIGN=cumbres_cmp_s125 metal-coverage``)
     - a figure for the chip's fill: Metal1 to Metal5 draw 11.9 to 25.8% of the die, at most 38.4% in an 800 um window; no fill shapes (run r35)

Release 2.0, derivative W256
----------------------------

The figures of releases 2.0 and 1.2 below come from clean checkouts of commit 55513ae: the derivative's release sign-off (run r22) and the base's (run r23), both ending in **SIGNOFF PASS** with nothing open. The base's own figures are those of release 1.2 (run r12), which run r23 repeats exactly, and the kit's extra DRC rules on the derivative come from run r24 on run r22's layout. CI (``.ci/run``, ``make ci``) passed all ten steps at commit 55513ae from a clean clone with an empty ``HOME``. The grade's RTL changes are shared, so from release 3.0 on ``make`` of the base and of the derivative builds the grade's RTL at 100 MHz, and releases 1.2 and 2.0 are rebuilt and signed off again from their commits (section Release history).

``cumbres_cmp_w256`` holds 256 outstanding batches where the base holds 128, for channel programs of short chained frames, and keeps the base's ports, clocks, modes, pins and nine macros. Its RTL is frozen (commit 5b66969, with one later change of the top's module name for the mutant build, commit bfd27af), and its outline is 2,609.28 by 1,750.14 um (4.567 mm2), 3:2 at 52% of its netlist at the freeze, a goal of its limits. Release 2.0 is signed off: from a clean checkout of commit 55513ae, ``make DESIGN=cumbres_cmp_w256 signoff SIGNOFF_FLAGS=--release`` made and read back its views and ended with nothing open in **SIGNOFF PASS** (``SIGNOFF PASS cumbres_cmp_w256: 31 passed; not applicable: frozen, rebuilt, levels``), with every own check passing, the library check among them (run r22, record in ``runs/r22_release_2_0.rst``). The kit's extra DRC rules found no marker in 862 rules on its layout (run r24). The first release run, r18 at commit 4c637e2, passed sign-off with the same DEF, but the library check failed there: the own checks' layout folder, exported to the base's rebuild, sent that rebuild into the derivative's folder. Commit 55513ae starts each design's build with a clean environment.

.. image:: figures/w256_layout.png
   :width: 480
   :alt: routed layout of release 2.0, the derivative W256, drawn from run r22's build

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - outstanding batches with acknowledgments held back
     - at least 248 (``WINDOW`` − 8)
     - 252
     - bench ``wrap``, r22
   * - outline
     - die area 4,565,600 to 4,567,600 um2
     - 4,566,605 um2 (2,609.28 by 1,750.14 um)
     - sign-off ``goals``, r22
   * - core clock at slow, setup slack
     - not negative
     - +0.462 ns
     - sign-off r22
   * - hold at fast
     - at least +0.05 ns
     - +0.087 ns
     - sign-off r22
   * - clock insertion delay, mean at the port registers
     - at most 2.5 ns at slow
     - 2.453 ns slow, 1.565 typical, 1.063 fast
     - sign-off r22
   * - port skew
     - at most 0.25 ns
     - 0.167 ns
     - sign-off r22
   * - idle to full-load power, flops behind gates
     - 15%, 90%
     - 4.4% (estimate, typical corner), 97.0% (6,818 of 7,027)
     - ``make DESIGN=cumbres_cmp_w256 power-ratio``, r22
   * - static IR drop, DRC, LVS
     - 3%, clean, clean
     - 0.06%, clean (590 main rules in r22; 862 rules with the extra ones in r24, no marker), clean
     - sign-off r22
   * - replay read latency
     - 4 cycles
     - 4
     - unit bench ``cmp_replay_read_tb``, r22
   * - withdrawn 2048x64 shape
     - absent from netlists and GDS
     - absent
     - ``make DESIGN=cumbres_cmp_w256 withdrawn-shape``, r22
   * - hand-off views read back
     - as the base's
     - PASS
     - ``make DESIGN=cumbres_cmp_w256 views-check``, r22
   * - both cells in one library
     - no name with two meanings
     - PASS: 494 GDS cells and the database unit shared, all equal; no module, LEF block or Liberty name shared
     - ``make library-check``, r22
   * - logic cells
     - 62,000 at most
     - 35,819 (36,504 at the first synthesis)
     - synthesis, r22
   * - sustained input, replay rate, replay across three-word batches
     - 2.0, 8.0 and 8.0 bytes a cycle
     - 2.0, 8.0, 8.0
     - bench, r22

Own checks of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result, run r22 unless named
   * - scan flush, four-state run, power ratio, withdrawn shape, bench figures, clock report
     - PASS, as for the base: 7,027 flops through eight chains at 40 ns; no control output unknown after reset on the RTL and the netlist; idle 4.4% of full load (1.46 against 33.44 mW of standard cells, typical corner, estimate), 97.0% of flops gated; the withdrawn shape absent; replay read latency 4 cycles, replay latency 12 cycles
   * - hand-off views read back (``make DESIGN=cumbres_cmp_w256 views-check``)
     - PASS: pin antenna data, LEF placed in a test die, SDC per mode, Liberty at slow, typical and fast against flat timing
   * - both cells in one library (``make library-check``, ``make library-check-selftest``)
     - PASS: the base's release 1.2 views and the derivative's share 494 GDS cells and the database unit, each equal; no module, LEF block or Liberty cell is shared. The self-test fails on a moved supply-grid via, a shared top module, a shared LEF macro and a shared Liberty library name, as it must
   * - metal coverage (``make metal-coverage``)
     - a figure for the chip's fill, not a pass: Metal1 to Metal5 draw 12.8 to 25.9% of the die, at most 38.4% in an 800 um window; no fill shapes
   * - mutants proved at the ports (``make mutant-equiv-candidate_carry``, ``make mutant-equiv-selftest``)
     - the oldest-missing search's dropped wrap carry is equivalent at the ports to the synthesized netlist; the control mutant is found different at ``ack_ready``, as it must (run r25)

Release 1.2, base
-----------------

Release 1.2 is signed off: from a clean checkout of commit 50be5e4, ``make signoff SIGNOFF_FLAGS=--release`` ends in **SIGNOFF PASS** (31 passed) with nothing open, and every one of the project's own checks passes (run r13, record in ``runs/r13_release_1_2.rst``). The layout was built and signed off by run r12 from a clean checkout of commit 1be321b (record in ``runs/r12_release_1_2_patch.rst``), and r13 rebuilt it to the same DEF. Release 1.2 is a change of function made in the metal layers of the release 1.1 layout: ``ID`` reads 32'h434D_5002, and ``STATUS`` bit 18, ``WINDOW_FULL_SEEN``, shows whether the window held input back since the last read. Sixteen spare logic cells and one spare flop carry it, and only Metal1 to Metal4 and Via1 to Via3 change. The table gives the targets against the results of run r12. The new RTL's own layout is placed in CI and builds to GDS with ``make gds``, but it is not signed off: it is the start of the next change of the base layers. At release 2.0 the base's ``make signoff SIGNOFF_FLAGS=--release`` passes again from a clean checkout of commit 55513ae with nothing open (``SIGNOFF PASS cumbres_cmp: 32 passed; not applicable: rebuilt, levels``), own checks PASS, the patched DEF equal to run r12's (run r23, record in ``runs/r22_release_2_0.rst``). It had passed at commits 94eaf4e (run r16) and 4c637e2 (run r19) too.

.. image:: figures/layout.png
   :width: 480
   :alt: routed layout of release 1.2: compressor macros north-west, replay banks south-east, descriptor macro north-east

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - masks changed from release 1.1
     - Metal1 to Metal4 and Via1 to Via3 at most
     - Metal1 to Metal4 and Via1 to Via3; every base layer, Via4, Metal5, TopVia1 and TopMetal1 equal
     - GDS XOR and sign-off ``frozen``, r12
   * - cells added, removed, moved or resized
     - none
     - none; 16 spare logic cells and one spare flop reconnected, 43 nets routed again
     - sign-off ``frozen``, r12
   * - core clock at slow, 1.08 V, 125 C, 5% OCV
     - 100 MHz, setup slack not negative
     - +0.521 ns
     - sign-off r12
   * - hold at slow and fast
     - not negative; at least +0.05 ns at fast for the chip's flat timing
     - +0.059 ns
     - sign-off r12
   * - ring clock, asynchronous
     - 25 MHz
     - met
     - sign-off r12
   * - scan shift mode
     - 25 MHz
     - met, eight chains
     - sign-off r12
   * - clock insertion delay, mean at the port registers
     - at most 2.5 ns at slow; within 20 ps of release 1.1 at each corner
     - 2.437 ns slow, 1.550 typical, 1.048 fast (release 1.1: the same)
     - sign-off r12
   * - port budgets and port skew
     - as specified, skew at most 0.25 ns
     - met, 0.212 ns
     - sign-off r12
   * - static IR drop on each rail
     - 3%
     - 0.06%
     - sign-off r12
   * - signal layers, grid layers
     - Metal1 to Metal5, Metal5 and TopMetal1
     - met
     - sign-off r12
   * - DRC and LVS
     - clean
     - clean; density and extra rules not run on this layout
     - sign-off r12
   * - outline
     - frozen, 2,512.80 by 1,685.88 um
     - 4.236 mm2
     - sign-off r12
   * - sustained input
     - 2.0 bytes a cycle
     - 2.0
     - bench ``workload``, r12
   * - replay rate
     - 8.0 bytes a cycle
     - 8.0
     - bench ``workload``, r12
   * - replay across three-word batches
     - 8.0 bytes a cycle
     - 8.0
     - bench ``replay_short``, r12
   * - replay read latency
     - 4 cycles
     - 4
     - unit bench ``cmp_replay_read_tb``, r12
   * - selective acknowledgment to replay header
     - 16 cycles
     - 12
     - bench ``workload``, r12
   * - idle to full-load standard-cell power
     - 15%
     - 5.0% (estimate, typical corner)
     - ``make power-ratio``, r12
   * - flops behind clock gates
     - 90%
     - 96.2% (5,276 of 5,485)
     - ``make power-ratio``, r12
   * - withdrawn 2048x64 shape
     - absent from netlists and GDS
     - absent
     - ``make withdrawn-shape``, r12
   * - logic cells
     - about 31,000 (limit 62,000)
     - 26,271 in the new RTL's synthesis; the layout keeps release 1.1's cells
     - synthesis, r12

Own checks of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result, run r12 (release 1.2 patch)
   * - scan flush through every chain at 25 MHz
     - PASS: 5,485 flops, the spare flops among them, in eight chains (760 or 761 on ``core_clk``, 163 on ``ring_clk``), shifted at 40 ns
   * - four-state run, no unknown control output after reset
     - PASS on the RTL and the synthesized netlist
   * - idle to full-load power, flops behind gates
     - PASS: idle 5.0% of full load (1.49 against 30.02 mW of standard cells), 96.2% of flops gated; typical corner, estimate
   * - withdrawn shape absent
     - PASS: absent from the synthesized and final netlists, the GDS and the platform copy
   * - bench figures against targets
     - PASS: input 2.000 and replay 8.000 bytes a cycle, replay latency 12 cycles, replay read latency 4 cycles, 8.000 bytes a cycle across three-word batches in the unit bench
   * - utilization, clock latency and hold into every SRAM input
     - PASS: 52.04% at the floorplan; clock mean over all flops 2.51 ns at slow and 1.12 ns at fast, macro clocks 1.04 to 1.18 ns ahead of their launching registers at slow; worst hold into a macro input +0.31 ns at slow, +0.14 ns at fast
   * - hand-off views read back (``make patch-views-check``)
     - PASS: pin antenna data against the cell LEFs, LEF placed in a test die, self-contained SDC against the mode SDC, Liberty against flat timing
   * - patch splice against planted faults (``make patch-selftest``)
     - PASS: stops on a held net's wire changed, a touched net left unrouted and a cell moved
   * - masks changed, layer-by-layer GDS XOR against release 1.1 (``make mask-xor``, ``make mask-xor-selftest``)
     - PASS: Metal1 to Metal4 and Via1 to Via3 changed, every other layer equal; the self-test, run as committed on release 1.1's GDS, fails on a copy with one cell moved, as it must (see ``runs/r15_base_release_at_w256.rst``)
   * - the patch's LEF against release 1.1's (``make lef-compare``, ``make lef-compare-selftest``)
     - PASS: 0 differences, the supply pins' place in the pin order allowed; the self-test catches 16 planted cases (see ``runs/r15_base_release_at_w256.rst``)

Release history
---------------

Tags are not kept in every clone, so each release is named by its commit.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - runs
     - what changed
     - how to build it
   * - 1.0
     - c4e4e2f (sign-off on 17bd1dc)
     - r08 layout, r09 release sign-off
     - first release
     - ``git checkout c4e4e2f``, then ``make LAYOUT_THREADS=8 gds views``
   * - 1.1
     - 1a27de1 (sign-off on f1a5138)
     - r10 layout, r11 release sign-off
     - clock tree rebuilt (insertion delay 3.74 to 2.44 ns at slow, clock power 13.8 to 12.26 mW), synthesis gates of eight registers, 57 groups of spare cells; same RTL and testbench
     - ``make release-1.1`` in this checkout (builds commit 1a27de1 in ``build/release_1_1`` and checks its DEF's hash), or ``git checkout 1a27de1`` and ``make LAYOUT_THREADS=8 gds views``
   * - 1.2
     - the commit titled "Release 1.2", whose parent is 50be5e4 (sign-off on 50be5e4)
     - r12 patch and sign-off, r13 release sign-off
     - metal-only change on the release 1.1 layout: ``ID`` 32'h434D_5002, ``STATUS`` bit 18 ``WINDOW_FULL_SEEN``; 16 spare logic cells and one spare flop used, Metal1 to Metal4 and Via1 to Via3 changed
     - ``make release-1.2`` (``make patch patch-views``) in this checkout builds it and its views in ``build/layout_patch`` (release 1.1 first, from its commit); to sign it off again, ``git checkout 6d8de03`` (the commit titled "Release 1.2") and ``make signoff SIGNOFF_FLAGS=--release``, since the RTL of this checkout is the grade's
   * - 2.0
     - the commit titled "Release 2.0" (sign-off on 55513ae; the commits between them change documents only)
     - r22 release sign-off of the derivative, r23 of the base, r24 extra DRC rules
     - the derivative ``cumbres_cmp_w256`` as a cell of its own beside release 1.2: ``WINDOW`` 256, ``ID`` 32'h434D_6002, die 2,609.28 by 1,750.14 um, its hand-off views; the base unchanged
     - ``git checkout 8233c27``, then ``make DESIGN=cumbres_cmp_w256 gds views``, or ``make DESIGN=cumbres_cmp_w256 signoff SIGNOFF_FLAGS=--release`` to sign it off again; in this checkout, ``make release-2.0-TARGET`` makes TARGET of the derivative from that commit in ``build/release_2_0``; the base as for 1.2
   * - 3.0
     - the commit titled "Release 3.0" (sign-off on 70a1198; the later commits add measurements and documents)
     - r33 release sign-off from a clean checkout, r34 extra DRC rules (record ``runs/r26_speed_grade_s125.rst``)
     - the speed grade S125: release 1.2's cell at 125 MHz in a new base layer, a drop-in with the same ports, pins, outline, function and ``ID``; RTL timing fixes without a stage (CRC in matrix form, the packer's limit compare, the near compare, the history enables, the window's acknowledgment masks), capture flops beside their macro pins, the replay capture flops clocked 0.4 ns after the common target, port buffers beside their pins; two items open in ``signoff/pending``
     - ``make release-3.0-TARGET`` in this checkout makes TARGET of the grade from commit 33091d3 (the commit titled "Release 3.0") in ``build/release_3_0``, ``gds views`` for its views; to sign it off again, ``git checkout 33091d3`` and ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release`` (builds release 1.2 first, for the frozen check)
   * - 3.1
     - the commit titled "Release 3.1" (sign-off on f3662b9; the later commits add documents)
     - r42 record, r43 release sign-off from a clean checkout, r44 extra DRC rules (record ``runs/r36_power_area_recovery.rst``; r37 to r39 on the first layout, without the port stage)
     - power and area recovery of the S125 grade, the same drop-in: register and macro enables in the replay window, ring counters, timer, packer, framer and match search (history copy 1 read only when its word is needed), the window's masks decoded in place, a clock tree of smaller cells with the pads ahead of the drivers and the port registers held to release 3.0's arrival, a power sizing stage after routing, the port cells of seven pins put back at release 3.0's places, synthesis at high effort, the macros' tied pins sharing tie cells; 51.72 mW, 52.19% at the floorplan; one item open in ``signoff/pending``
     - ``git checkout d7f6bb3`` (the commit titled "Release 3.1"), then ``make DESIGN=cumbres_cmp_s125 gds views``, or ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release`` to sign it off again (builds release 1.2 and release 3.0 first, for the frozen check and both LEF comparisons)
   * - 4.0
     - the commit titled "Release 4.0" (sign-off on e63b3a1; the later commits add documents, the model tests' list of design files and the congestion picture's choice of stage, none of which a layout or sign-off stage reads)
     - r54 record, r55 release sign-off from a clean checkout, r56 extra DRC rules (record ``runs/r47_portrait_p125.rst``; r47 to r51 floorplan and tree trials, r50 the first full layout)
     - the portrait derivative ``cumbres_cmp_p125``: release 3.1's netlist under the cell's name, a 2:3 outline with the replay banks in one column, placement regions, a tree with trunks by area, copies of gates, a second root buffer and the fallback lead for banks 0 and 1, release 3.0's clock cells, ``SYMMETRY X`` in the LEF
     - ``git checkout 2a95d8f`` (the commit titled "Release 4.0"), then ``make DESIGN=cumbres_cmp_p125 gds views``, or ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--release THREADS=8 LAYOUT_THREADS=8``
   * - 3.2
     - the commit titled "Releases 3.2, 2.1 and 4.1" (sign-off on 756a1ff; the later commits add documents)
     - r65 record at 125 MHz, r66 record at 100 MHz, r69 and r70 release sign-offs from a clean checkout (record ``runs/r58_shared_rtl_mends.rst``)
     - the mends of the shared RTL (the answer word's own clock gate, the match search's read of a new string), the group trees' parts on the nearest point, the reset's recovery counted and mended after routing; one layout signed off as the grade at 125 MHz and as the base at 100 MHz, a drop-in for releases 1.2, 3.0 and 3.1; 50.88 mW at 125 MHz
     - ``git checkout 5a605aa`` (the commit titled "Releases 3.2, 2.1 and 4.1"), then ``make DESIGN=cumbres_cmp_s125 gds views``; ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release`` and ``make signoff SIGNOFF_FLAGS=--release``
   * - 2.1
     - as 3.2
     - r63 record, r68 release sign-off (record ``runs/r58_shared_rtl_mends.rst``)
     - release 2.0's commit with ``designs/cumbres_cmp_w256_2_1.patch``: the mends, their unit benches and planted faults, a library check against release 3.2's base views; release 2.0's outline and layout flow; 51.69 mW
     - ``make release-2.1-TARGET`` in ``build/release_2_1``, outside CI; ``make release-2.1-signoff SIGNOFF_FLAGS=--release`` after the base's views, which are release 3.2's at 5a605aa
   * - 4.1
     - as 3.2
     - r67 record, r71 release sign-off (record ``runs/r58_shared_rtl_mends.rst``)
     - the mends in the portrait derivative, with the same tree and sizing changes; release 4.0's outline and pins; 56.71 mW; port skew 0.283 ns, open
     - ``git checkout 5a605aa``, then ``make DESIGN=cumbres_cmp_p125 gds views``; ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--release``
   * - 3.3
     - the commit titled "Releases 3.3, 2.2 and 4.2" (sign-off on 3f2f44d, and for release 2.2 on 35472e8, whose patch 3f2f44d holds unchanged; the later commits add documents)
     - r77 record at 125 MHz, r80 record at 100 MHz, r81 and r84 release sign-offs from a clean checkout (record ``runs/r73_match_reads_at_maximum.rst``)
     - the match search's reads held after a string at the maximum, the sizing stage's setup round after its reroute, a gate's clusters cut along both sides; one layout signed off as the grade at 125 MHz and as the base at 100 MHz, a drop-in for releases 1.2 and 3.0 to 3.2; 50.96 mW at 125 MHz
     - ``make DESIGN=cumbres_cmp_s125 gds views``; ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release`` and ``make signoff SIGNOFF_FLAGS=--release``
   * - 2.2
     - as 3.3
     - r75 record, r82 release sign-off (record ``runs/r73_match_reads_at_maximum.rst``)
     - release 2.0's commit with ``designs/cumbres_cmp_w256_2_2.patch``: release 2.1's patch and the mend, the period bench's new patterns, two new planted faults, a library check against release 3.3's base views; release 2.0's outline and layout flow; 51.78 mW; port skew 0.280 ns, open
     - ``make release-2.2-TARGET`` in ``build/release_2_2``; ``make release-2.2-signoff SIGNOFF_FLAGS=--release`` after release 3.3's views
   * - 4.2
     - as 3.3
     - r79 record, r83 release sign-off (record ``runs/r73_match_reads_at_maximum.rst``)
     - the mend in the portrait derivative, with the same flow changes; release 4.0's outline and pins; 56.92 mW; port skew 0.205 ns and clock slew 83 ps, within the bars
     - ``make DESIGN=cumbres_cmp_p125 gds views``; ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--release``
   * - 3.4
     - the commit titled "Releases 3.4, 2.3 and 4.3" (sign-off on e4e936b, releases 2.3 and 4.3 on d302d92, to which e4e936b adds only the grade's and the base's records; the later commits add documents, run records, the picture, a comment of the port table and the pending rows)
     - r99 record at 125 MHz, r100 record at 100 MHz, r105 and r106 release sign-offs from a clean checkout (record ``runs/r88_match_period_register.rst``)
     - the match search's period register, copy 1's read for the step between and the sure period's precedence, in place of the hold after a string at the maximum; release 3.0's cells put back on four more pins; one layout signed off as the grade at 125 MHz and as the base at 100 MHz
     - ``make DESIGN=cumbres_cmp_s125 gds views``; ``make DESIGN=cumbres_cmp_s125 signoff SIGNOFF_FLAGS=--release`` and ``make signoff SIGNOFF_FLAGS=--release``
   * - 2.3
     - as 3.4
     - r94 record, r107 release sign-off (record ``runs/r88_match_period_register.rst``)
     - release 2.0's commit with ``designs/cumbres_cmp_w256_2_3.patch``: release 2.1's patch and the period mend, the period and follow benches, their planted faults, a library check against release 3.4's base views; release 2.0's outline and layout flow; 52.89 mW; port skew 0.239 ns
     - ``make release-2.3-TARGET`` in ``build/release_2_3``; ``make release-2.3-signoff SIGNOFF_FLAGS=--release`` after release 3.4's views
   * - 4.3
     - as 3.4
     - r95 record, r108 release sign-off (record ``runs/r88_match_period_register.rst``)
     - the mend in the portrait derivative; release 4.0's outline and pins; 57.61 mW; port skew 0.268 ns, open
     - ``make DESIGN=cumbres_cmp_p125 gds views``; ``make DESIGN=cumbres_cmp_p125 signoff SIGNOFF_FLAGS=--release``

Open items of the released cells
--------------------------------

* Release 4.3: the port skew at slow is 0.268 ns against the bar of 0.25 ns (see section Releases 3.4, 2.3 and 4.3).
* Periodic data of two or three byte values with long periods: 3 of 909 probe frames of four byte values and 10 of 200 of 2 to 16 values take more than 256 payload bytes (see section Releases 3.4, 2.3 and 4.3).
* Release 3.4: the LEF antenna partial areas against release 1.2's (32) and against both release 1.2's and release 3.0's (6 values on 4 pins, against 2 in release 3.3), in ``signoff/pending``; the copy-1 read enable proved by no checker, and the compressor's lockstep run against release 3.0's form no longer applicable after the match search's mends.
* The kit's extra DRC rules were not run on releases 3.4, 2.3 and 4.3 (they passed on releases 3.3, 2.2 and 4.2, runs r86, r85 and r87); sign-off itself runs the main DRC rules, as a release over 10,000 cells does.
* Metal fill and density belong to the chip's assembly. No released cell holds fill, and the kit's density rules were run on none of them; ``make metal-coverage`` gives the figures that the chip's fill starts from (see *Cumbres-CMP integration notes*, section Metal fill and density).
* Weaknesses of the bench, listed in *Cumbres-CMP specification*, Open points: a dropped wrap carry in the oldest-missing search is seen by no bench run and only by RTL assertions, though it is proved equivalent at the ports; the top-level bench does not see a commit one cycle late after an acknowledgment (the replay read bench does); the window peak alone does not see an early stop (the window threshold check does); the locked bench does not see lane 0's hash bit 1 stuck at 1 (``cmp_hash_rows_tb`` does).
* The power figures rest on the kit's typical Liberty and on the kit's functional SRAM models, so they are estimates, and sign-off's power tool takes a macro's enables as independent.
* Two mutants survive and are argued equivalent in run r07 (the compressor gate's reset term and the low bit of the chain-end spacing counter).
* ``WINDOW_FULL_SEEN`` is set from ``WINDOW`` − 8 outstanding batches, not at ``WINDOW`` as the change was first asked: the window never holds ``WINDOW`` batches (see *Cumbres-CMP specification*, section Changes from the architecture plan).
* The clock insertion delay meets the release target of 2.5 ns but not the plan's estimate of 1.6 to 1.9 ns: the odd replay banks' clock trunk and the 1.0 ns lead that their address inputs need set it (see *Cumbres-CMP specification*, section Changes from the architecture plan).
* Releases 3.3, 2.2 and 4.2 carry the fault of the match reads of periodic data of few byte values, releases 3.2, 2.1 and 4.1 that fault and the one of the match reads after a string at the maximum, and releases 1.2, 2.0, 3.0, 3.1 and 4.0 those two and the two that releases 3.2, 2.1 and 4.1 mend. None of them is offered.

Outlines
--------

The derivative's outline is frozen with its RTL at 2,609.28 by 1,750.14 um (core 2,589.12 by 1,727.46 um, 51.97% at the floorplan), in ``designs/cumbres_cmp_w256.mk``. The base's outline is frozen with the RTL: die 2,512.80 by 1,685.88 um (4.236 mm2), core 2,492.64 by 1,663.20 um, 52.04% utilization at the floorplan and 54.2% after routing (r10, unchanged by the patch). The floorplan takes this outline as given. From freeze on, an RTL change needs a reason from a report, a review or a failing test, written in its commit. Three have been made since: to the replay scheduler (review row C1), the change of function of release 1.2 (``ID`` and ``WINDOW_FULL_SEEN``, review rows E1 to E5), made in metal on the release 1.1 layout, the mends of releases 3.2, 2.1 and 4.1 (the held answer word, the match search's reads) the mend of releases 3.3, 2.2 and 4.2 (the reads after a string at the maximum) and that of releases 3.4, 2.3 and 4.3 (the reads at the period), each with a unit bench that fails without it. Release 3.4 fills 52.21% of the base's outline at the floorplan, release 2.3 52.04% of the derivative's and release 4.3 52.04% of the portrait outline.

Make targets
------------

Besides building and signing off each cell, the make rules hold the project's own checks, pictures and the rebuilds of earlier releases. A target runs for another cell with ``DESIGN`` set, in that cell's own build folder.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make DESIGN=cumbres_cmp_s125 TARGET``
     - any target for the S125 grade, in ``build/s125``: ``signoff`` (with ``SIGNOFF_FLAGS=--release`` from a clean checkout), ``gds views views-check``, ``placed-timing`` and ``final-timing`` (slack by unit and path class at placement and on the routed layout), ``dropin-lef-compare`` and ``dropin-lef-compare-3.0``, ``case-power`` (the power of ``tb/cmp_replay_load_tb.sv``'s window on a routed netlist, ``CASE_NETLIST`` and ``CASE_SPEF``), ``picture-final`` and ``congestion-picture``, ``metal-coverage``; ``SYNTH_EFFORT`` in ``designs/cumbres_cmp_s125.mk`` sets the synthesis effort (high), and ``PORT_PLACES`` there names the table of the port stage (``flow/port_places_3_0.tsv``, rows read from release 3.0's DEF with ``scripts/port_places.py``)
   * - ``make release-1.2``, ``make release-2.0-TARGET``, ``make release-2.1-TARGET``, ``make release-2.2-TARGET``, ``make release-2.3-TARGET``, ``make release-3.0-TARGET``
     - release 1.2 with its views in ``build/layout_patch`` (the grade's frozen check and LEF comparisons read them); TARGET of release 2.0's derivative, built from its commit in ``build/release_2_0``; TARGET of release 2.1, 2.2 or 2.3, release 2.0's commit with ``designs/cumbres_cmp_w256_2_1.patch``, ``designs/cumbres_cmp_w256_2_2.patch`` or ``designs/cumbres_cmp_w256_2_3.patch``, in ``build/release_2_1``, ``build/release_2_2`` or ``build/release_2_3`` (releases 2.1 and 2.2 outside CI); TARGET of release 3.0's grade, built from its commit in ``build/release_3_0`` (``views`` for the LEF comparison with release 3.0)
   * - ``make fault-benches``
     - the unit benches of the held answer word across a core reset, of periodic data in the match search, of a repeat that the reads following the decision loop carry, and of repeats across the lanes' hash rows, at the design's defines (``DESIGN=...``)
   * - ``make unit-equiv-NAME``, ``make unit-equiv-selftest``, ``make unit-lockstep-NAME``, ``make unit-lockstep-selftest``
     - a changed unit proved equal at its ports to its form at release 3.0 (``UNIT_EQUIV_BASE=$(RELEASE_2_0)`` for the grade's rewrites against release 2.0); the self-test's changed CRC polynomial bit must be found different. The lockstep run simulates a unit beside its release 3.0 form and compares every port in every cycle (``cmp_compressor``, which the match search's mend of release 3.2 makes differ, so it applies up to release 3.1); its self-test's planted fault must be found
   * - ``make DESIGN=cumbres_cmp_w256 TARGET``
     - any target below for the derivative, in ``build/w256`` (``make DESIGN=cumbres_cmp_w256 signoff`` for its whole sign-off and own checks; ``picture``, ``picture-final`` and ``congestion-picture`` for its pictures)
   * - ``make synth count``
     - synthesis and the logic-cell count
   * - ``make release-1.1``
     - release 1.1 rebuilt from its commit in ``build/release_1_1``, its DEF checked against the pinned hash
   * - ``make patch patch-views``
     - the release 1.2 patch of release 1.1 in ``build/layout_patch``, then its LEF, Liberty, SPEF, netlist, SDC and GDS
   * - ``make signoff``
     - the whole sign-off run of the base at 100 MHz on the grade's layout (release 3.2) and the project's own checks (``SIGNOFF_FLAGS=--record`` or ``--release`` passes options on)
   * - ``make patch-views-check``, ``make patch-selftest``, ``make mask-xor``, ``make patch-picture``
     - reads the release views back as the chip will; plants faults in the splice; lists the masks changed against release 1.1; draws release 1.2's layout picture
   * - ``make lef-compare``, ``make lef-compare-selftest``
     - the patch's LEF against release 1.1's, and the comparison's own self-test
   * - ``make gds views``, ``make views-check``
     - the shared RTL's layout at 10 ns in the base's own flow and its views, which no release uses
   * - ``make clock-survey``, ``make clock-power``
     - the clock tree by branch at three corners, and the clock network's power by kind after a sign-off run
   * - ``make DESIGN=cumbres_cmp_w256 gds views views-check``
     - the derivative's layout, its hand-off views with the cell ``cumbres_cmp_w256``, and their read-back
   * - ``make library-check``, ``make library-check-selftest``
     - both designs' views built, then read together as one chip library; the check's self-test on planted clashes
   * - ``make metal-coverage``
     - the share of the die and of every 800 um window that each layer of the signed-off GDS draws
   * - ``make mutant-equiv-NAME``, ``make mutant-equiv-selftest``
     - the RTL with the mutant ``tb/mutants/NAME.patch`` against the synthesized netlist by equivalence at the ports; the control mutant that must be found different
   * - ``make model``
     - the two replay-protocol models (needs the Debian package rumur)

