Cases for the surviving mutants
===============================

A mutants-only sign-off run on commit 2ca515c left four survivors within the bars. We added two directed cases to the top-level testbench, which catch two of them, and found the other two unable to change any output. Both runs below are ``signoff run ... --only`` runs with the mutants check, the second one through ``make bench-quality`` on commit 5446d84.

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - 2ca515c
     - 5446d84
   * - 9
     - ``cmp_replay_thermo.sv:17``, ``~value[k-1]`` stuck at 1 in level 7 of the tail's decode (``u_window.u_from_tail``)
     - survived
     - caught by ``test=timer``
   * - 33
     - ``cmp_sram_2p_512x16.sv:15``, ``rd_en`` of ``u_head1`` inverted at the macro's ``A_MEN``
     - survived
     - caught by ``test=frames``
   * - 27
     - ``cumbres_cmp.sv:110``, ``rst_core_n`` stuck at 0 in the enable of ``u_gate_cmp``
     - survived
     - survived, equivalent (below)
   * - 102
     - ``cmp_framer.sv:256``, bit 0 of ``chain_hold - 2'd1`` stuck at 1
     - survived
     - survived, equivalent (below)

.. code-block:: text

   2ca515c  all 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   5446d84  all 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   5446d84  coverage lines 99.522 %, branches 99.327 %

Each case was first run against the mutant bench that sign-off built for 2ca515c, rebuilt with the new testbench and the run's own mutated netlist, with ``+signoff_mutant=N`` selecting the mutant. With no mutant selected all twelve runs pass.

Tail decode in the upper half of the window
-------------------------------------------

The mutant acts only while the tail's slot is 64 or above. The upper-half cases of the ``wrap`` run work through acknowledgments with the timer at its longest interval, and the ``timer`` run kept its batches in the lower slots. The ``timer`` run now aligns the next batch to slot 100 and loses the last batch there. *Cumbres-CMP interface*, section Replay, requires a lost last batch to be resent within one interval. With the mutant the timer expires again and again but resends nothing:

.. code-block:: text

   ERROR 137060.0 ns: batch 100 was not replayed within 1512 cycles
   ERROR 177060.0 ns: drain timed out: 2245 of 2345 bytes decoded, tail 100, next 101, delivered to 100
   ERROR 182478.3 ns: CNT_TIMEOUTS read 11, expected 1

Head bank 1
-----------

With ``A_MEN`` inverted the bank never reads, and its lookups return a stale word. That costs only compression, and the floor frames of the ``frames`` run still reached 4:1 through bank 0. The run now ends with three 1,024-byte frames that repeat with periods of 16, 38 and 100 bytes, whose bytes are chosen so that the hash at every position selects bank 1. *Cumbres-CMP interface*, section LZS stream, requires at least 4:1 for data that repeats with a period of 100 bytes or less over a frame of 1,024 bytes, so each payload must stay at or below 256 bytes.

.. list-table::
   :header-rows: 1

   * - period
     - payload on the RTL
     - payload with mutant 33
   * - 16
     - 120 bytes
     - 1,155 bytes
   * - 38
     - 142 bytes
     - 1,155 bytes
   * - 100
     - 209 bytes
     - 1,155 bytes

The bytes are built from the hash of the RTL (bank bit ``s[q][6] ^ s[q+1][3] ^ s[q+2][0]``), which the documents do not give. If the hash changes, the frames still check the floor but no longer steer every lookup to bank 1.

Mutant 27 is equivalent
-----------------------

``cmp_busy`` is set to 1 by the asynchronous reset of the same net, ``rst_core_n``, and stays 1 while that reset is low. Whenever the term ``!rst_core_n`` is 1, ``cmp_busy`` is 1 too, so the enable of ``u_gate_cmp`` is the same in every state that a reset has reached. The only state that differs is one where ``rst_core_n`` is low from the start and ``cmp_busy`` starts at 0. The mutant runs start with every flop at 1, and the testbench asserts ``core_rst_n`` after time zero. We also ran ``core_reset`` from zero and ``frames`` from four random starts with this mutant, and all passed. The term stays as a guard for simulations where the reset makes no edge (see *Cumbres-CMP specification*, section Resets).

Mutant 102 is equivalent
------------------------

``chain_hold`` is read only as ``chain_hold != 2'd2``. A chain end loads 2, and the mutant then counts 2, 1, 1 and stays at 1 where the RTL goes on to 0. Both 0 and 1 give the same ``in_ready``, the counter never reaches 3 after reset, and the next chain end loads 2 again in both. No input sequence can therefore change ``in_ready`` or any other output.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - run
     - simulation of the twelve runs
     - ``frames``
     - ``timer``
   * - ``make bench`` on 2ca515c
     - 3.46 s
     - 385 us simulated
     - 122 us simulated
   * - ``make bench`` on 5446d84
     - 2.36 s
     - 403 us simulated
     - 144 us simulated

The first figure was taken while other jobs loaded the machine, so the simulated times show the cost better. Both stay far below the 40 s that sign-off allows.

Not checked
-----------

The two equivalences are argued by hand. The sign-off's own proof gave no answer on them within its time, so they remain survivors in its count. Gate-level simulation and the rest of the sign-off were not run on 5446d84.
