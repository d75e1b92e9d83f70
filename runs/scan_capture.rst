Scan capture timing
===================

The sign-off command times the three modes that the requirements name:
function, at-speed memory BIST and scan shift at 250 MHz. Capture, with
``scan_en`` low and ``test_mode`` high, and the switch of ``scan_en`` between
shift and capture were timed by nothing (review R24). The project's flat
timing (Flat measurements) now reads a fourth mode, ``capture``, from
``constraints/kimberley_mic/capture.sdc``: the shift constraints with
``scan_en`` held at 0, so that the functional logic into the flops' D pins
is timed at the tester's 250 MHz with the test controls of shift. In the
same run it measures the lead that a change of ``scan_en`` needs before the
next clock edge at the block's pins to reach every SE pin and scan output.

First run: scan_en inside one tester cycle
------------------------------------------

The first version of the capture constraints left ``scan_en`` free, with the
scan ports' budget of 1.8 ns against each clock's reference register, so
that a change of ``scan_en`` would have to settle within one 4 ns tester
cycle. It ran on the release build of ``b93cc2e`` (Release runs), before the
top's flat hold change, with the scripts of ``d8304de`` and that SDC:

.. code-block:: text

   setup by level, worst of the 8555 worst endpoints (ps):
     kimberley_mic                   -1108.1  scan_en -> scan_out[20]
     kimberley_mic to u_sector0       -243.4  scan_en -> u_sector0/g_bank[0].u_bank.capture_data[18]$_DFF_P_/SE
     kimberley_mic to u_sector2        -65.1  scan_en -> u_sector2/g_bank[0].u_bank.capture_data[18]$_DFF_P_/SE
     kimberley_mic to u_sector3       -307.9  scan_en -> u_sector3/g_bank[0].u_bank.capture_data[18]$_DFF_P_/SE
   FAIL flat_hold/capture/ss: worst -0.5 ps against 0.0 ps

The worst SE path runs from the pin through 33 buffers and inverters, 17 at
the top and 16 in the sector, and arrives 2,327 ps after the pin at SS.
Every mode of the sign-off command and of the flow holds ``scan_en`` by case
analysis, so no mode had timed this net. The scan outputs of the
partitions' chains and of the top's own chains leave through an AND with
``scan_en``, so a change of ``scan_en`` also reaches ``scan_out`` through
that tree. The hold miss is the flat hold miss
of review R25, which that build still had.

Decision
--------

A change of ``scan_en`` cannot settle within one tester cycle with the scan
ports' budget. The test protocol therefore gives ``scan_en`` a tester cycle
without a clock pulse: it changes within 1.8 ns of that cycle's start, and
the next pulse comes 4 ns after the cycle's end, so it may take up to 6.2 ns
(``limit(scan_en_lead)`` in ``flow/measure_limits.tcl``). The pulse before
that cycle lies 4 ns or more before the change, so hold at the SE pins is
not at risk. The chain descriptions (``doc/scan/``) state the protocol. The
capture constraints hold ``scan_en`` at 0 and need no timing exception.

Committed mode
--------------

``make flat-timing`` with the capture mode, on the build of ``d8304de``
made by ``make release`` (Release runs), with the scripts of ``0d1e0bf``:

.. list-table:: Capture mode, flat, build of ``d8304de`` (ps)
   :header-rows: 1

   * - item
     - SS
     - FF
   * - worst setup
     - +209.8 (``u_sector0/ring_rst_q`` into its reset synchronizer, under
       the 693 ps bound between the clocks)
     - not timed (setup at SS only)
   * - worst hold
     - +15.2
     - +3.4
   * - worst hold across a partition boundary
     - +68.6
     - +15.0
   * - ``scan_en`` lead, ``core_clk``
     - 2,828.0 (``scan_out[20]``)
     - 2,282.0 (``scan_out[20]``)
   * - ``scan_en`` lead, ``ring_clk``
     - 2,684.8 (``scan_out[24]``)
     - 2,223.2 (``scan_out[24]``)

Every item passes. A lead of 2,828 ps would not fit the 2,200 ps that one
tester cycle leaves after the 1.8 ns budget; it fits the 6,200 ps of the
protocol. The bad case ``tests/cases/measure_scan_en_bad`` (600 buffers
between ``scan_en`` and one SE pin) fails the lead item alone, with 18.9 ns.

Not covered
-----------

- No capture pattern was simulated: the scan benches shift only.
- Capture is timed only flat at the block; the partitions' own runs have no
  capture mode, and their chain descriptions refer to the block's.
- At-speed (transition) capture at 1.443 GHz is not a mode of this block.
