Mutant survivors on the frozen RTL
==================================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and counts one as caught when some run of
``kimberley_mic_tb`` fails or hangs with it. The top draws over the whole
design, and each partition draws over its own RTL while the same top-level
bench runs with the partition inside the top (all four sectors, or
``u_extrap``).

The RTL is that of commit ``c3c2193`` in both columns below. The top and
sector runs met exactly the recorded mutants. The extrapolation run drew one
mutant differently: the table data bit 101 mutant (recorded number 32) was
not drawn, a mutant of ``write_data`` in the extrapolation registers took its
place and was caught by ``lanes``, and several numbers moved. The numbers
below are the recorded ones.

The before counts are those of the recorded sign-off runs, whose rtl, tb and
model inputs have the checksums of the files at ``c3c2193``. They were read,
not run again. The after counts come from runs of the lock, design, bench and
mutant checks alone on commit ``f4beed8``.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before, ``c3c2193``
     - after, ``f4beed8``
   * - ``kimberley_mic``, all modules
     - 28 of 30, 1 equivalent
     - 29 of 30, 1 equivalent
   * - ``kimberley_mic``, control logic
     - 19 of 20, 4 equivalent
     - 19 of 20, 4 equivalent
   * - ``mic_sector``, all modules
     - 28 of 30
     - 30 of 30
   * - ``mic_sector``, control logic
     - 18 of 20, 3 equivalent, 1 set aside
     - 19 of 20, 3 equivalent, 1 set aside
   * - ``mic_extrap``, all modules
     - 26 of 30, 2 equivalent, 1 set aside
     - 29 of 30, 2 equivalent, 1 set aside
   * - ``mic_extrap``, control logic
     - 17 of 20, 1 equivalent
     - 17 of 20, 1 equivalent

The bars are 85% (all modules) and 70% (control logic). After the changes
the levels stand at 96.7% and 95% (top), 100% and 95% (sector), and 96.7%
and 85% (extrapolation). The survivors left are 22 and 96 at the top, 100 in
the sector, and 23, 90, 93 and 103 in the extrapolation partition.

Every run of the bench passes on the RTL at ``f4beed8`` in the top's
``bench`` and ``coverage`` checks, with 16 results per crossing, a latency of
48 cycles and ``mbist_cycles`` 3,361 as before. Line coverage rose from 99.8%
to 100% and branch coverage from 99.3% to 99.5%. The ten runs simulate 122 us
together (118 us before), and ``rtl_simulation_s`` reads 35.2 s. No new check
fails on the RTL, so no miss is listed.

Checks added
------------

.. list-table::
   :header-rows: 1

   * - check
     - run
     - rule
   * - faulty March C- run
     - ``mbist``
     - After the fault-free run, a broadcast ``bist_start`` is sent with a
       coupling fault armed in every macro model. Every ``BIST_FAIL`` bit must
       then read 1 (0x0fff in a sector, 0x0003 in the extrapolation node, 0
       in the top) and every node done and idle.
   * - no macro write before the aligning marker
     - all runs
     - From six cycles into a core reset until the bench drives the next
       ``cal_frame``, no macro may see ``ce_in`` and ``we_in`` together.
       Applied at power-up and at every reset of ``core_reset_mid_traffic``.
   * - whole table entry at the macro pins
     - every table write
     - Each ``TABLE_WRITE`` must put the full 128-bit entry, unused bits
       included, on some macro's data pins before ``STATUS`` bit 4 reads 0.
       ``traffic_writes`` also writes the complement of the unused bits
       (127:80) into both charges, so every data pin of the table carries
       both values.
   * - ``cfg_ready`` after ring reset
     - ``ring_reset``
     - A ``STATUS`` read that a sector node samples by ring edge 12 after
       the ring reset pin rises must read bit 2 low.

The fault model is an idempotent coupling fault: a bit that rises in word 2
sets the same bit of word 5. March C- finds it in its ascending read-0,
write-1 element, because word 2 is written before word 5 is read. A run whose
elements all descend, or whose address counter starts each element at 4,
reads word 5 before word 2 is written in every element and misses it. The
fault is off unless the bench arms it, and the model's write and read
behaviour is otherwise unchanged.

The macro-write rule follows from two statements of the specification.
Until the first marker after core reset there is no frame phase, and
calorimeter data are stored only under the write slot of a frame, so the
beats before that marker are not stored. Table and memory contents survive a
core reset. A held table write is the only legal write in that window, and
the bench sends none there outside the long reset of ``both_resets``, which
carries no bar.

The ``cfg_ready`` bound is taken from the register ring section. A node leaves
ring reset at edge 6 after the rise, the first transfer after the reset
returns ``cfg_ready`` low, and the next transfer starts 6 ring cycles later,
so no status with ``cfg_ready`` high can reach a node before edge 12. The
bench computes the edge at which a node samples a read from the edge at
which it sent the data word and the node's place on the ring.

Survivors
---------

Before the full checks, each caught mutant was run alone in the runs named
in the table, on a bench built against the recorded mutated netlist of its
draw. Every one of these runs failed with its mutant, and the same runs pass
on the RTL in the bench check.

.. list-table:: ``kimberley_mic``
   :header-rows: 1

   * - mutant
     - change
     - effect
     - outcome
   * - 13
     - ``u_sector0``'s stream cycle counter reset to 3 instead of 35
     - After core reset the sector writes stream cycles 3 to 31 into the
       slot of its stale slot register until a marker restarts the counter
       (126 macro writes after power-up, 18 to 38 after a reset in
       traffic). The slot is invalid until a whole frame rewrites it, so no
       result changes.
     - caught by the macro-write rule (``workload``, ``core_reset``,
       ``both_resets``, ``no_data``)
   * - 22
     - ``test_mode`` stuck at 1 in the top's clock-gate test enable
     - The edge-link stages are clocked in every cycle. A sector takes
       neighbour words only in stream cycles 4 to 27, which the gated
       stages carry unchanged, so only power changes.
     - none possible, no specified effect
   * - 96 (control)
     - ``bist_ce`` of bank 0 in ``u_sector0`` held high out of reset
     - The select passes ``bist_ce`` only in BIST mode, so the macro is also
       read in the idle cycles of a run (start and drain), with write
       enable low. No read check captures those cycles.
     - none possible, no specified effect

.. list-table:: ``mic_sector``
   :header-rows: 1

   * - mutant
     - change
     - effect
     - outcome
   * - 0
     - BIST address counter of bank 5 cleared to 4 instead of 0
     - Each element runs addresses 4 to 255, then 0 to 3, and descending
       elements do not reverse that order. A fault-free macro still passes.
     - caught by the faulty run (``mbist``, ``BIST_FAIL`` 0x0fdf)
   * - 4
     - ``ring_stat`` bit 7 of the configuration link stuck at 0
     - ``BIST_FAIL`` bit 7 (bank 7) always reads 0.
     - caught by the faulty run (``mbist``, 0x0f7f)
   * - 98 (control)
     - first flop of the ring reset synchronizer in the configuration link
       stuck at 0
     - The core side never sees the ring reset, so ``cfg_ready`` stays
       high through it and the first transfer after it reports ready. The
       results are unchanged because the other partitions still flag them
       not-processed.
     - caught by the ``cfg_ready`` bound (``ring_reset``, read at edge 11)
   * - 100 (control)
     - BIST write enable of bank 7 stuck at 1 at the macro
     - Every BIST access also writes. In a read the written word is the
       test data of that operation, which March C- sets to the value it
       expects, so a good word is rewritten unchanged and a bad one is found
       by the compare of that same read.
     - none possible, no specified effect

.. list-table:: ``mic_extrap``
   :header-rows: 1

   * - mutant
     - change
     - effect
     - outcome
   * - 4
     - read check pipeline of the charge 0 macro never reaches its last
       stage
     - The fail bit of charge 0 is never set.
     - caught by the faulty run (``mbist``, ``BIST_FAIL`` 0x0002)
   * - 23
     - bit 5 of the overlap unit's first-muon mask stuck at 0
     - The mask is loaded only with ``frame``, and the top registers
       ``frame`` from a boundary together with ``phase[3:0]``, which is 0 at
       every boundary. The slot at that stage is therefore always 0.
     - none possible, equivalent in the top
   * - 31 (32 in the after run)
     - ``element == 3'd4`` stuck at 1 in the BIST controller's op
     - Every element descends. A fault-free macro still passes.
     - caught by the faulty run (``mbist``, ``BIST_FAIL`` 0x0000)
   * - 32
     - table data bit 101 of the charge 1 macro stuck at 0
     - Bit 101 is unused, so only the macro contents change.
     - caught by the whole-entry rule (``traffic_writes``, run alone at
       ``f4beed8``, as the after run did not draw it)
   * - 90 (control)
     - ``lane_parity`` inverted in its hold branch
     - The lane bus parity toggles in cycles without a lane muon. Sectors
       and the merge read it only with ``lane_valid``, which is loaded in
       the same cycle as the parity.
     - none possible, no effect at the block ports
   * - 93 (control)
     - core reset dropped from ``lane_parity``
     - The parity keeps its value over core reset instead of clearing, and
       it is read only with ``lane_valid``.
     - none possible, no effect at the block ports
   * - 103 (control)
     - ``write_pending`` of the extrapolation ring node set, not cleared,
       after a data word
     - After a data word the next valid word is always a header, which
       loads ``write_pending`` again before any data word can use it.
     - none possible, equivalent

Mutants 90 and 93 change ``u_extrap``'s lane bus outputs in cycles where
``lane_valid`` is low, which counts in the partition's own check. The top
bench cannot see that bus, and no block output depends on it.

Netlist runs
------------

The partitions' netlist simulations were run with the new bench at
``f4beed8`` (lock, design, bench and gatesim checks alone). Each runs the
ten runs on the synthesized and on the final netlist of the partition inside
the RTL top, from random starts of flops and memories and from all ones.

.. list-table::
   :header-rows: 1

   * - level
     - runs passed
     - check time (s)
   * - ``mic_extrap``
     - 20 of 20
     - 293
   * - ``mic_sector``
     - 20 of 20
     - 590

In the ``mic_extrap`` run the ten RTL runs took 41 s together, just over the
40 s that the check advises, against 35.2 s in the top's bench check, so the
bench time depends on the machine's load. The top's netlist simulation
with the new checks (``signoff run signoff/kimberley_mic.toml --only gatesim
-j 8`` on its final layout) passed every run too, 20 of 20 in 212 s. The
recorded sign-off folders were left as they were.
