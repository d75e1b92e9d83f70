Mutant check of the top-level bench
===================================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and counts one as caught when some run of
``kimberley_mic_tb`` fails or hangs with it. Both draws use the default seed
and depend only on the RTL text, so the runs below met the same mutants.
Each run took the lock, design, bench and mutant checks alone, on the RTL of
commit ``534dd0a``, which the later commits leave unchanged.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - survivors
   * - before, commit ``534dd0a``
     - 27 of 30 (90.0%), 1 equivalent
     - 19 of 20 (95%), 4 equivalent, 1 set aside
     - 10, 13, 22, 93
   * - BIST and entry changes, commit ``d2144e0``
     - 28 of 30 (93.3%), 1 equivalent
     - 20 of 20 (100%), 4 equivalent, 1 set aside
     - 13, 22
   * - after, commit ``29b26f6``
     - 28 of 30 (93.3%), 1 equivalent
     - 20 of 20 (100%), 4 equivalent, 1 set aside
     - 13, 22

The bars are 85% and 70%. Commit ``29b26f6`` also holds core reset, when
both resets start together, until six ring cycles after the ring pin fell, as
the specification now requires. With the changed bench every run still
passes on the RTL, and no run fails as a listed miss.

Survivors and the tests added
-----------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect at the ports
     - test
   * - 10
     - ``core_strobe`` of ``u_sector3``'s configuration link stuck at 1
     - In a sector the strobe only qualifies the BIST start bit, which the
       core side then sees for a whole transfer. A start that reaches the
       sector while its run is busy starts a second run when the first one
       ends, instead of being ignored.
     - ``mbist`` writes ``bist_start`` to node 5 exactly 84 ring cycles (14
       transfers) after the broadcast start, so that it reaches sector 3
       about five ring cycles before its 89-cycle run ends. Every node must
       then read done and not busy, the top included.
   * - 93
     - the ``second`` flag of ``u_sector2``'s BIST controller inverted
       outside the start branch
     - Every March element but the first and last skips its reads and
       writes one word a cycle, so the run ends about 1,000 cycles early and
       still passes. Run alone, node 4 read done 2,049 cycles after the
       command.
     - ``mbist`` polls the STATUS of nodes 1 to 5 in turn until no run can
       have ended and fails when a node reads done less than 2,571 cycles
       after the command was sent. It also requires every partition to read
       busy once and the top to read done within 3,000 cycles plus the
       status lag.
   * - 13
     - reset value of ``u_sector0``'s stream cycle counter 3 instead of 35
     - Not observable, see below.
     - none
   * - 22
     - ``test_mode`` stuck at 1 in the top's clock-gate test enable
     - Not observable, see below.
     - none

Two mutants of the same draw, 1 (bit 17 of a layer's ring sum in
``u_sector1`` stuck at 0) and 17 (bend ``3'b101`` of layer 4 left
unclamped), survived a run earlier in the day on older RTL. The run before
the changes caught them with stimulus that was not aimed at them, and the
bench now reaches them by construction. Every group of eight table entries has
each bend beyond two columns (``3'b100``, ``3'b101``, ``3'b011``) once in
every layer and each half width twice, and ``edges`` sends 32 crossings of
full-scale energies instead of 12, so that each lane context meets more sums
with their high bits set.

Before the full check, each of the four mutants was also run alone on a
bench built against the check's mutated netlist: ``mbist`` caught 10 and 93,
``edges`` caught 1, and ``lanes``, ``edges`` and ``workload`` caught 17.

Mutants not observable at the ports
-----------------------------------

Mutant 13 starts the sector's stream cycle counter at 3 after core reset, so
the sector writes stream cycles 3 to 31 of a frame that never began. These
writes go to the slot held in the sector's slot register, which is the slot
being written when the reset came. Core reset clears all 20 valid bits, and
a slot is set valid only at the end of a frame with its marker on time and
every beat valid. Such a frame writes every word of the slot (each bank takes
all 12 local pairs), so the stray words are overwritten before any muon can
read them. The first marker after the reset restarts the counter at 0, and no
lane reads a bank before a crossing is valid again, so no read meets a stray
write. The frame schedule after core reset and after realignment is checked
with exact result timing by ``core_reset``, ``both_resets``, ``no_data`` and
``markers``, and these runs pass with the mutant.

Mutant 22 holds open the clock gates of the top's edge links. Each link stage
is clocked only in the 24 cycles in which it carries an edge beat, and the
enables of the four stages follow one another by one cycle, so a word that
enters in an edge beat leaves exactly four cycles later whether the gates
close or not. With the gates open the stages also shift the words of beats 24
to 35, but a sector writes its neighbour words only in stream cycles 4 to 27,
which carry beats 0 to 23. The gate enable thus saves power and changes no
result, register or error bit.

Bench time
----------

The ten runs simulate about 118 us together, 1 us more than before. The
simulation time that the check reports (``rtl_simulation_s``) follows the
machine's load more than the bench:

.. list-table::
   :header-rows: 1

   * - bench
     - check
     - load average
     - simulation (s)
   * - ``534dd0a``
     - bench
     - not recorded
     - 36.9
   * - ``d2144e0``
     - bench
     - 46
     - 39.0
   * - ``d2144e0``
     - mutants
     - 44
     - 39.6
   * - ``29b26f6``
     - bench
     - 8
     - 31.5
   * - ``29b26f6``
     - mutants
     - 9
     - 26.7

The longer core reset of ``both_resets`` overlaps the ring reset and its
replay, so that run still ends at 19 us.
