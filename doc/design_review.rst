Kimberley-MIC design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it: areas and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards. Each finding below has a failing case, a fix in the specification,
and the test or run that covers it. A row is closed when every run in its
coverage column has been made and passed, and open while one is still to
come. The runs and the commits they were made on are listed under
`Runs behind the status`_.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Quadrant and lane taken from the arrival slot: two quadrant-2 muons
       (phi 35 and 40) in slots 0 and 1 reached sectors 0 and 1, which do
       not store those columns, and the results were wrong without a flag.
     - high
     - Quadrant from phi, lane from the rank within the quadrant in arrival
       order, rank of ``LANES`` or more flagged not-processed; lanes start on
       arrival and banks grant reads oldest first.
     - bench run ``lanes`` (random slot order, four muons of one quadrant in
       consecutive slots in the densest write cycles, a fifth muon) passes;
       ``workload`` gives a latency of 48 cycles for every muon
     - closed
   * - R2
     - Edge columns across the phi wrap arrived two cycles after the other
       neighbour's words, giving up to 9 words a cycle into a 5-word stream
       and an unproven write table for sectors 0 and 3.
     - high
     - Word-serial edge links in both directions between all neighbours,
       the wrap included, pipelined to one depth; a beat order that puts one
       word of each edge pair into beats 0 to 23; one write table for every
       sector.
     - bank-access assertion in every sector and bench run ``edges`` (windows
       at phi 0 to 3 and 60 to 63) pass; the top's global route has no
       overflow (Clock tree and routing of the top)
     - closed
   * - R3
     - Twelve per-layer sums need about 255 bits against a 64-bit result
       port.
     - high
     - Result word with core and ring totals over the layers, MIP pass, six
       band bits, isolation, overlap, not-processed, no-data and input slot.
     - the model compares every field in every bench run, and ``edges``
       checks the largest totals; both pass
     - closed
   * - R4
     - Partition pins on M6 (horizontal) cannot sit on the north or south
       edge, where about 850 pins of each sector lie.
     - high
     - North and south pins on M5, west and east pins on M4 or M6, at every
       level.
     - floorplan check of every placed level (pin sides and layers) passes;
       every level is placed
     - closed
   * - R5
     - A flop and the BIST mux give 57 to 60 ps of hold at FF into a macro
       that needs 75 ps, and hold buffers would break the one-gate rule.
     - high
     - Macro clock pins tapped 30 to 40 ps earlier than the flops that drive
       their inputs; macro inputs kept out of hold repair.
     - floorplan check and the flow's check at every stage count one cell
       (the BIST mux) on every macro input; the routed ECO sizes the clock
       taps and that one cell, and the whole sign-off of both partitions
       meets hold at FF (sector +1.3 ps on an SRAM write enable,
       extrapolation +6.7 ps) (Sector timing closure and the frozen
       outlines)
     - closed
   * - R6
     - An early or missing ``cal_frame`` restarted the frame count, lost
       words and moved lane reads onto write cycles.
     - high
     - Free-running counter aligned once after reset; later markers only
       checked (``frame_error``, crossing invalid); realignment only by
       reset or ring command.
     - bench run ``markers`` and the bank-access assertion pass
     - closed
   * - R7
     - After core reset or BIST the store and tables held stale or cleared
       data and results looked valid.
     - high
     - Valid bit for each of the 20 slots, ``tables_loaded`` ring bit; invalid
       data gives no-data and zero sums.
     - bench runs ``no_data`` and ``mbist`` pass; the four-state reset
       simulation of the netlists passes at the reset lengths of the
       specification, and the netlist runs of the bench from random flop
       states pass in the whole sign-off of both partitions
     - closed
   * - R8
     - A reset of one domain left the core's copy of the configuration
       different from the ring's.
     - high
     - Ring registers are the only master copy, sent continuously to the
       core; not-processed until the replay after either reset; new values
       at a frame boundary.
     - bench runs ``core_reset``, ``ring_reset`` and ``both_resets``
       pass
     - closed
   * - R9
     - One broadcast BIST register cannot reach 12 macros in a cycle.
     - medium
     - Address, data and compare registers in each SRAM wrapper.
     - routed timing in ``bist`` mode and the ``mbist`` run on the netlists
       pass in the whole sign-off of both partitions
     - closed
   * - R10
     - The strip carries about 960 of 1,700 M4 and M6 tracks at its middle
       cut.
     - medium
     - 48 um strip, word-serial edge traffic.
     - top global route with no overflow, its congestion picture in
       ``runs/``, and detailed routing without router violations (Clock tree
       and routing of the top)
     - closed
   * - R11
     - The top's M8 cannot reach the partitions' M6 pins while M7 carries
       signals.
     - medium
     - M7 straps over the partitions join M8 to the partitions' M6 pins.
     - the grid check passes at the top's whole sign-off runs; with the
       reworked grid of R19 the sign-off IR check gives 1.45% on each rail
       at the sectors' supply pins against the top's 2.0%
     - closed
   * - R12
     - Windows leaving the stored columns, eta rows outside 0 to 7, overlap
       across the wrap, and overlap flags of one crossing still needed when
       the next crossing's comparisons begin.
     - medium
     - Bends limited to two columns, rows outside 0 to 7 read as zero, phi
       distance modulo 64, two sets of overlap flags.
     - bench run ``edges`` passes
     - closed
   * - R13
     - RVT flops and clock buffers give about 370 ps inside a sector against
       330 ps, and the port-register window on ASAP7 is 30 ps.
     - medium
     - LVT first for flops and clock buffers; port registers within 30 ps
       of the mean.
     - the flat clock report gives at most 475 ps of insertion and 88 ps of
       skew at SS in function mode, and port registers within 21 ps of their
       level's mean; the sign-off clocks check passed in both partitions
       (sector port registers within 14.6 ps of the mean at SS) and at the
       top's whole run
     - closed
   * - R14
     - Overlap flagged only on the later muon of a pair: muon A in slot 0 and
       B in slot 15 overlap, and only B was flagged, so A's ring sum held B's
       energy but read as clean, and swapping the slots swapped the flags.
     - high
     - Every overlapping pair flags both muons; the flags of a crossing are
       complete before its first result leaves, and two sets are kept.
     - bench run ``edges`` (pairs in both slot orders) passes
     - closed
   * - R15
     - Core reset during a table load: entries sent while the core side was
       in reset were lost, and the host still set ``tables_loaded``.
     - high
     - A table write while the previous one is pending (also in core reset)
       is dropped and sets ``load_error``; ``tables_loaded`` refuses 1 while
       ``load_error`` is set.
     - bench run ``both_resets`` (three writes in a long core reset)
       passes
     - closed
   * - R16
     - The realign command waited for every lane to be idle at a frame
       boundary, which never happens at 16 muons a crossing.
     - high
     - On the command, new muons get not-processed; the counter realigns at
       the first marker after the lanes drain.
     - bench run ``markers`` (realign under full traffic) passes
     - closed
   * - R17
     - A threshold changed at a frame boundary judged one crossing's muons by
       two settings, since lanes of the old frame were still running.
     - medium
     - New values apply to muons that start after the boundary; each lane
       captures its thresholds at its start.
     - bench run ``traffic_writes`` passes with an exact model: each muon is
       checked against the setting that applies at its start, across twelve
       threshold swings, and the run fails on a copy of the RTL that applies
       a new setting to lanes already running (case ``r17_running_lanes``)
     - closed
   * - R18
     - A table write that the extrapolation partition's core side has taken
       but not yet written into its SRAM is cleared by a core reset, while
       the ring side has already counted it as delivered: the entry is lost
       without ``load_error``. Found by reading ``mic_extrap_table`` and
       ``mic_extrap_regs``.
     - none at the specified clocks
     - No change to the frozen RTL. Lookups occupy at most phases 0 to 15,
       so the SRAM write follows the capture by at most 19 core cycles, and
       the ring side sees the acknowledge no earlier than about 26 cycles
       after it; a core reset in between clears the acknowledge, and the
       transfer is taken again after the reset. The specification states
       this margin, which is gone above a ``core_clk`` period of about
       0.95 ns.
     - bench run ``table_reset`` (seven writes under full lookup traffic,
       each followed by a core reset in the window) passes on the frozen
       RTL; the same run at a 1.45 ns period loses entries (case
       ``r18_table_reset``), which shows that the run would see the fault
     - closed
   * - R19
     - The top's IR check fed each rail over the whole length of its M9
       straps, not at the chip's bumps, and the grid over the partitions
       (M7 straps of 0.544 um every 10.8 um, M8 and M9 of 1.6 um every
       25 um) was not sized from the current that four sectors of 115 mW
       draw: 4.00% (VDD) and 4.27% (VSS) at the sectors' supply pins against
       the top's 2.0%.
     - high
     - The check is fed at the bumps of the specification (each rail on a
       50 um grid, each bump as the points of its straps under a 16 um pad,
       ``flow/bump_sources.py``). Over each partition the top lays M7 pairs
       on a 1.848 um pitch, straddling the middle of every partition supply
       pin, under M8 at 2 um on a 6 um pitch; M9 is 2 um on a 6 um pitch.
     - sign-off IR run (``--only ir``) on the top of ``e5e1b26``'s scripts,
       whose DEF is the final one: 1.45% on ``VDD`` and on ``VSS`` at the
       sectors' pins, the top's own rows at 0.99% and 1.26%; ``make ir-sum``
       gives at most 2.31% for a partition copy against 3%
     - closed
   * - R20
     - Hold repair on estimated wires put three to five buffers on each
       calorimeter input for its 0 ps minimum budget. A buffer gives about
       17 ps at FF and costs about 40 ps at SS, and ``cal_data[511]`` ended
       one buffer over: setup -3.1 ps at SS.
     - medium
     - The routed ECO of the top reads the constraints again on the
       extracted wires and takes hold buffers off any input port whose setup
       at SS is under 10 ps, one at a time, while hold at SS and FF stays at
       5 ps or more.
     - sign-off slack and clocks checks of the top's whole run of
       ``c3a8729``: setup +6.8 ps and hold +4.3 ps over every mode and
       corner, port registers within 30 ps of the mean; SIGNOFF PASS
     - closed
   * - R21
     - A placed partition was bounded at 75% of its rows, but scan alone
       adds about ten points to the 63% of the outline, and the sector
       placed at 75.5%. The mended RTL's synthesis then gave 48 um2 more
       logic, and the sector placed at 76.4%.
     - low
     - The specification's bound is 76% (63% at freeze, 10 for scan, 3 for
       placement repair), with the fill split by kind of cell; routability
       beyond placement is judged by the router. The sector's setup repair
       after placement spends the slack beyond its margin on area.
     - floorplan check and cell report (``make cell-report``) on the layouts
       of ``5c761fe``: sector 75.8% placed, 82.4% routed, extrapolation
       74.9% and 78.6%, no router violation
     - closed
   * - R22
     - SRAM clock taps of the sector lay outside the 30 to 40 ps lead: bank 9
       at 28.4 ps and bank 2 at 40.1 ps, since the routed ECO chose among
       only the tree's five tap sizes, and later bank 5 at 28.6 ps, whose tap
       sat on its net's fastest structure, so that no size could give back
       the lead that the repairs and routes took.
     - low
     - The routed ECO, and global routing ahead of its repairs, try every
       LVT drive of the tap buffer and size anew a tap within 1 ps of either
       edge of the window. The clock tree keeps a tap that leads by less than
       35 ps only where a faster structure on its net leads by more.
     - ``make measure`` on the layouts of ``5c761fe``: every SRAM leads its
       input flops by 31.4 to 37.4 ps flat at SS, and hold at the SRAM inputs
       holds at SS and FF in the flow and the flat timing
     - closed
   * - R23
     - The block's Liberty cannot carry the reset pins' bound, a
       ``set_max_delay`` that ignores clock latency, so the views give a
       plain setup arc (-274.6 ps for a rising ``core_rst_n`` at SS) that a
       chip timer would report.
     - low
     - The integration note states the bound that the chip must apply to
       ``core_rst_n`` and ``ring_rst_n``; the views' check lifts those
       exceptions to compare and says so.
     - ``make handoff-check`` on the routed top
     - closed
   * - R24
     - The scan description gives shift only. Capture (``scan_en`` 0 with
       ``test_mode`` 1) is not among the timed modes, and the switch of
       ``scan_en`` is not timed, so a capture pattern's timing is not signed
       off.
     - medium
     - The project's flat timing reads a capture mode
       (``constraints/kimberley_mic/capture.sdc``) and measures the lead
       that a change of ``scan_en`` needs before the next clock edge. That
       lead is 2.83 ns at SS, more than one tester cycle leaves after the
       scan ports' 1.8 ns, so the test protocol in the chain descriptions
       gives ``scan_en`` a tester cycle without a clock pulse (6.2 ns).
     - flat timing, capture mode, on the build of ``d8304de`` (Scan capture
       timing): setup +209.8 ps at SS, hold +15.2 ps at SS and +3.4 ps at
       FF, ``scan_en`` lead 2,828 ps against 6,200 ps; no capture pattern
       simulated
     - closed
   * - R25
     - The port budgets are referred to the register nearest the mean clock
       arrival. The top's flow and sign-off take the mean of the top's own
       registers (460.9 ps at SS), and the block seen flat takes all of
       them, the partitions' included, whose arrivals lie lower. On the
       release build the flat reference is clocked earlier, and
       ``scan_in[12]`` misses flat hold at SS by 0.5 ps, where the top's
       sign-off reads +19.0 ps on the same path.
     - low
     - The top's routed ECO pads every input port whose hold is under the
       margin plus the distance from the top's mean to the block's
       (``flow/eco.tcl``, port hold floors).
     - ``make measure`` on the release candidate's build (Release runs):
       flat hold at SS -0.5 ps, at FF +3.4 ps; with the change, on the build
       of ``d8304de`` made by ``make release`` (Release runs, Release 1.0):
       +15.2 ps at SS and +3.4 ps at FF in every mode, one buffer added, and
       the top's whole sign-off run under the release bars
     - closed

Runs behind the status
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - design
     - result
   * - the ten bench runs (``workload``, ``mbist``, ``lanes``, ``edges``,
       ``markers``, ``core_reset``, ``ring_reset``, ``both_resets``,
       ``traffic_writes``, ``no_data``), default seeds, RTL simulation with
       assertions enabled
     - RTL at ``fef49be``
     - all pass, no mismatch; 16.00 results a crossing and a latency of 48
       cycles in ``workload``
   * - bank-access assertion (one write a bank a cycle, no write beside a
       read, reads only for started lanes)
     - the same runs
     - holds; a copy of the RTL whose schedule writes every word at stream
       cycle 1 stops ``edges`` at the assertion
   * - placement of every level with the floorplan check (Placement of every
       level)
     - ``2c9dd09``
     - placed setup slack +15.8 ps (sector), +42.5 ps (extrapolation) and
       +11.0 ps (top) in function and BIST mode; misses in chain length,
       row fill and macro input cells
   * - equivalence of the placed netlists with the RTL (Equivalence of the
       placed netlists)
     - ``fef49be``
     - every level equivalent, with crossings, glitches and scan shift
       unchecked

   * - whole sign-off of each partition (Sector timing closure and the
       frozen outlines)
     - ``11ee363``
     - SIGNOFF PASS for the sector and the extrapolation partition

Clock trees and routing of every level have run since the placement rows
(Clock trees and routing of the partitions, Clock tree and routing of the
top). The top's whole run has passed its clocks and grid checks and missed
its IR drop.
