Release 1.2
===========

Release 1.2 is the design of commit 50be5e4: the RTL with ``ID`` at 32'h434D_5002 and ``STATUS`` bit 18 ``WINDOW_FULL_SEEN``, and the layout made from the release 1.1 layout in the metal layers alone (run r12). From a clean checkout of that commit we ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis, release 1.1 rebuilt from commit 1a27de1 and checked against its pinned DEF hash, the patch, the views, the sign-off run with the release bars, then the project's own checks. Nothing is on a pending list (``signoff/pending`` and ``tb/pending`` do not exist), and ``signoff lock`` passes.

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS cumbres_cmp: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: PASS

The whole run took 35 minutes. The rebuilt release 1.1 DEF and the patched DEF are those of run r12 byte for byte, so the release figures are those of run r12, which ``runs/signoff.csv`` records and the record check compares. ``make patch-views-check`` then passed on the release views (antenna count, LEF read-back, SDC against the mode SDC in both modes, Liberty against flat timing at three corners). As at every release over 10,000 cells, the kit's extra DRC rules were left out, and they were not run on the patch in a run of their own either. The density rules were not run.

CI (``.ci/run``, the README's test command ``make ci``) passed on commit 50be5e4 from a clean clone with an empty home folder, in a fresh build folder: 6 passed, 0 failed, in 9.8 minutes.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r11)
     - release 1.2 (this run)
   * - function
     - ``ID`` 32'h434D_5001
     - ``ID`` 32'h434D_5002, ``STATUS`` bit 18 ``WINDOW_FULL_SEEN``
   * - masks changed against release 1.1
     - none (the start)
     - Metal1 to Metal4, Via1 to Via3 (r12)
   * - spare cells
     - 57 groups, 399 logic cells and 57 flops free
     - 16 logic cells and one flop used, 383 and 56 free
   * - setup slack at slow, hold slack at fast
     - +0.521 ns, +0.059 ns
     - +0.521 ns, +0.059 ns
   * - mean clock arrival at the port registers, slow / typical / fast
     - 2.437 / 1.550 / 1.048 ns
     - 2.437 / 1.550 / 1.048 ns
   * - block power, workload window (typical, estimate)
     - 49.63 mW
     - 49.64 mW
   * - idle against full load, flops behind gates (typical, estimate)
     - 4.9%, 96.2%
     - 5.0%, 96.2%

Left open: the kit's density rules were not run, and its extra rules not on the patch; the power figures are estimates; two mutants are argued equivalent rather than caught (run r07); the insertion delay meets the release's 2.5 ns but not the plan's 1.6 to 1.9 ns; the new RTL's own layout builds but is not signed off.
