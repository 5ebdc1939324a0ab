Base release sign-off beside the derivative
===========================================

The derivative changes files that the base also reads: the RTL (defines for the window and the top name, the window's slot lookups under a ``generate``), the make files, the flow scripts, the sign-off configuration (split into a file for each design and a shared one, and the faults of the release 1.2 logic) and the benches. Release 1.2 must still pass its release sign-off with nothing open, so we ran ``make THREADS=7 signoff SIGNOFF_FLAGS=--release`` from clean checkouts: run r15 at commit 8b7c275, the commit of the derivative's first pass, and run r16 at commit 94eaf4e.

Run r15
-------

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  faults       5 of 5 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_window_peak_batches
   SIGNOFF FAIL cumbres_cmp (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels
   own-checks: PASS

Every check but ``record`` passed. The bench's new figure ``window_peak_batches`` (the base's is 124) had no row in ``runs/signoff.csv``. We wrote it with ``signoff run signoff/cumbres_cmp.toml --only bench --record``, which left every other base row as it was (commit 94eaf4e). The rebuilt release 1.1 DEF matched its pinned hash, and the patched layout is that of run r12.

Run r16
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  frozen       12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS cumbres_cmp: 32 passed; not applicable: rebuilt, levels
   own-checks: PASS

The run took 36 minutes. Release 1.1 was rebuilt from commit 1a27de1 to its pinned DEF hash, and the patch made the patched DEF of run r12 byte for byte (sha256 ad161afe…), so the layout is release 1.2's. Nothing is on a pending list, and ``signoff lock`` passes. The figures equal run r12's: setup +0.521 ns at slow, hold +0.059 ns at fast, port skew 0.212 ns, insertion 2.437 ns at slow, static IR drop 0.06%, 49.64 mW, 26,271 logic cells in the new RTL's synthesis. Compared with release 1.2's own run r13, ``faults`` now has five entries to judge (it was not applicable), and ``record`` compares 28 figures, ``window_peak_batches`` among them.

Checks of release 1.2 run once as committed
-------------------------------------------

* ``make mask-xor-selftest`` on the rebuilt release 1.1 GDS (``build/release_1_1``), with ``scripts/gds_xor.py`` as committed in 9136878 and unchanged since: the identical copy compared equal on all 34 layers in 951 s on four threads, and the copy with one ``sg13g2_fill_8`` moved by 5 um failed on five held layers (29 minutes in all).

  .. code-block:: text

     gds_xor: selftest: identical copy, 34 layers compared, 0 changed, time 951.4 s (reading and counting 5.6 s), 4 threads, tiles of 100 um, peak memory 0.77 GB
     gds_xor: selftest: moved cell with --held base, 5 held layers differ:
     gds_xor: selftest passed

* ``make lef-compare`` (release 1.1's LEF made by the flow's views rule from the rebuilt layout, against the patch's LEF): ``verdict: PASS (0 differences, 1 allowed)``, the allowed item being the supply pins' place in the pin order (VDD at 181 in release 1.1 and 1 in release 1.2, VSS at 182 and 2). Both have 182 pins, 246 pin shapes, 1,137 antenna values and obstructions on six layers. Without ``--allow supply-order`` the same pair fails with one difference, and ``make lef-compare-selftest`` catches all 16 planted cases.
* ``eco/patch.tcl`` with its new column of RTL signals makes the patched DEF of release 1.2 to the byte (sha256 bb61806e… for both the old and the new script), and a copy with one net changed gives another hash.
