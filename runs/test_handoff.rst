Test hand-off: scan chains and memory BIST faults
=================================================

The scan chain descriptions in ``doc/scan`` and the memory BIST fault runs
were made from the final layouts of the build of commit ``26863ef``. The
netlists were written from these DEF files by ``tb/scan/netlist.tcl``, as
``make scan-sim`` writes them, and simulated with the kit's cell models and
the project's ``fakeram_256x128`` model, without cell timing and from X.

.. list-table:: Layouts
   :header-rows: 1

   * - DEF
     - sha1
   * - ``build/kimberley_mic/place/13_final.def``
     - ``b7e79669ac579d632498942fdc074cafb39510c4``
   * - ``build/mic_sector/place/13_final.def``
     - ``857259595738d712536aaab4a9866c7e980732e0``
   * - ``build/mic_extrap/place/13_final.def``
     - ``6c4ffcbd17edf4aa6a9ca41a3a8d04e877b923f5``

Scan chain descriptions
-----------------------

``make SIM_BUILD=build/dev_scan scan-description`` traced the chains of
each level with the same tracer as the scan shift and wrote one description
a level. The top's description follows every chain through the partitions,
so it names each flop by its full path in the assembled block. The chain's
clock is traced from each flop's clock pin to a block pin, and the
description is refused when a chain holds two clocks or a clock other than
the one that the level's shift constraints give it.

``make -j3 SIM_BUILD=build/dev_scan scan-description-check`` then wrote the
descriptions again and compared them with the committed files, and ran each
level's scan testbench with a shifter driven by the committed description
alone. It loads zeros, ones and two random patterns, compares the state of
every flop after each load through its hierarchical name, and compares every
bit at ``scan_out`` once the chain is full. All three levels took 74 s
together.

.. list-table:: Shift against the committed descriptions
   :header-rows: 1

   * - level
     - chains
     - flops
     - lengths
     - ``ring_clk`` chains
     - flop states compared
     - result
   * - ``mic_sector``
     - 38
     - 16,421
     - 127 to 442
     - 0
     - 65,684
     - pass, files equal
   * - ``mic_extrap``
     - 8
     - 2,900
     - 233 to 407
     - 0, 1
     - 11,600
     - pass, files equal
   * - ``kimberley_mic``
     - 183
     - 78,215
     - 84 to 442
     - 0, 23, 24, 31, 69, 107, 145
     - 312,860
     - pass, files equal

``make scan-description-cases`` ran the check on three bad inputs, each as
its ``expected.txt`` says. With two neighbouring flops of extrapolation chain
4 exchanged, the tracer and the existing shift both pass, because length and
polarity are unchanged, and the check fails on positions 194 and 195. With
the SI of a flop of chain 6 tied high, all three fail. A description that
puts chain 0 on ``core_clk`` passes the shift and fails the comparison. The
existing ``scan_*`` cases and ``make scan-sim`` still pass with the tracer's
new per-flop record.

Memory BIST faults
------------------

The SRAM model now takes ``+sram_fault=PATH[,PATH...]``, which keeps its
coupling fault to the macros named, and the bench's ``mbist`` run takes
``+mbist_expect_fail=NODE:MASK[,...]`` for its faulty run. The reference
model takes its ``BIST_FAIL`` prediction from the same plusarg. Without the
plusargs the faulty run plants the fault in every macro as before, and
passed on the RTL in both simulators.

``make SIM_BUILD=build/dev_mbist mbist-fault-LEVEL`` was run with
``MBIST_RTL`` set to the RTL of ``26863ef``, from which the netlists come,
and ``MBIST_BENCH`` set to copies of the bench (sha1 ``e9d7bb4c``) and the
reference model with its ``BIST_FAIL`` change (sha1 ``5a3edaa1``), with the
SRAM model of sha1 ``20f38830``. Each partition level ran its netlist inside
the RTL of the rest, and the top ran its own netlist with all five partition
netlists.

.. list-table:: Fault runs (BIST_FAIL of nodes 1 to 5; node 0 read 0 in every run)
   :header-rows: 1

   * - run
     - macros with the fault
     - read
     - cycles to done read
     - result
     - time
   * - RTL
     - ``u_sector1`` bank 5, ``u_extrap`` charge 1
     - 0x0002, 0, 0x0020, 0, 0
     - 3,361
     - pass
     - 19 s
   * - ``mic_sector``
     - ``u_sector0`` bank 0, ``u_sector3`` bank 11
     - 0, 0x0001, 0, 0, 0x0800
     - 3,361
     - pass
     - 23 s
   * - ``mic_extrap``
     - ``u_extrap`` charge 0
     - 0x0001, 0, 0, 0, 0
     - 3,361
     - pass
     - 19 s
   * - ``kimberley_mic``
     - ``u_sector1`` bank 5, ``u_extrap`` charge 1
     - 0x0002, 0, 0x0020, 0, 0
     - 3,361
     - pass
     - 60 s

The cycle count is taken from the bench's first, fault-free run, from the
start header to the answer of the first ``STATUS`` read of node 0 that shows
done. It is 3,361 core cycles at every level, against the specification's
limit of 6,000. The bad case ``mbist_wrong_mask`` (``make
mbist-fault-cases``) judges the RTL run against 0x0040 for node 3 and fails
with ``node 3 BIST_FAIL 0x0020 after the faulty run, expected 0x0040``, as
expected.

The bench of ``26863ef`` itself fails its ``mbist`` run in this simulator,
on the RTL of ``26863ef``, with 16 result mismatches after the first run.
The bench used here, which moves a ring edge that would fall on a core edge
by 100 ps, passed.

Not run
-------

- The fault runs of the netlists in the other simulator, which the sign-off
  gate-level check uses. The RTL fault run, a wrong mask and the default run
  passed or failed there as in this simulator.
- The fault runs on the RTL after ``26863ef``, whose netlists do not exist.
- Capture: no pattern was captured, and the chains' clocks are checked by
  the trace and the comparison only, since the scan testbench drives both
  clocks from one source. Capture timing and the switch of ``scan_en`` are
  measured by the project's flat timing only (Scan capture timing), not by
  the sign-off command.
- March C- finds no fault between bits of one word, and only the coupling
  fault of the SRAM model was planted.
