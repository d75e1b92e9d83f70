Flat measurements
=================

The sign-off command times each level on its own and the top against the
partitions' timing views. It does not judge timing across the hierarchy, the
clock arrival at the partitions' registers seen from the block pin, or the
cell mix and channels of the whole block. ``make measure`` measures these on
the latest stage of every level, one mode and corner a session on four
threads. ``make flat-timing``, ``make clock-report`` and ``make cell-report``
run each part alone, and every input (stage, netlist, SPEF of each corner and
DEF of each level) can be named on the command line.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - fails where
   * - ``flat-timing``
     - setup at SS and hold at SS and FF of the whole block, with the partitions
       linked as netlists and each level's parasitics read under every copy, in
       the function, BIST and shift modes with the top's constraints and in the
       project's scan capture mode, by level and through the partition ports;
       in capture also the lead that a change of ``scan_en`` needs before the
       next clock edge at the block's pins
     - worst slack is negative, overall or across a partition boundary, or
       the ``scan_en`` lead exceeds 6.2 ns (a tester cycle without a clock
       pulse, Scan capture timing)
   * - ``clock-report``
     - ``core_clk`` arrival at every flop and SRAM clock pin from the block pin,
       at SS, TT and FF in every mode, the port registers of each partition on
       both sides of the port, and the lead of each SRAM clock pin over the
       flops that drive its inputs
     - insertion above 640 ps, skew above 120 ps, a port register more than
       30 ps from its level's mean, or an SRAM lead outside 30 to 40 ps at SS
   * - ``cell-report``
     - SLVT share of each level and of the block with every partition copy,
       utilization of each partition's rows, and the plain channels between
       the partitions at the top, from the DEFs
     - SLVT above 25%, a partition's placed rows above 76%, a channel wider
       than 12 um

Arrivals are taken midway between early and late, as the port budgets count
them. The SRAM lead is counted against the mean of the flops that drive the
SRAM's inputs, as the tree places the tap, and the spread of those flops is
printed beside it. Until a level has its own routed netlist and SPEF, both
are written from its database with wires estimated from placement. Clocks
stay ideal until every level has its tree, and the clock report then fails,
since no arrival can be measured.

Release 1.0 build
-----------------

``make measure`` ran with the scripts of ``d16b5d2`` on the build that
``make release`` made from an empty folder in a clean checkout of
``d8304de`` (Release runs, Release 1.0), into a folder of its own, while
the top's whole sign-off run went on. The flat timing, clock and cell
reports took 7.5 minutes on four threads and passed every item; the summed
IR drop ran after the top's run (below). The layouts are those of the
release candidate's build below but for the top's ECO, which adds one hold
buffer on ``scan_in[12]`` (Flat hold at the top's input ports).

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
     - limit
   * - insertion, block pin to the latest flop or SRAM
     - 479.5 ps
     - 355.1 ps
     - 295.4 ps
     - 640 ps
   * - skew, every flop and SRAM
     - 83.7 ps
     - 53.1 ps
     - 50.7 ps
     - 120 ps
   * - port registers from their level's mean, worst
     - 13.4 ps
     - 
     - 
     - 30 ps
   * - flat setup, function and BIST (shift, capture)
     - +1.5 ps (+209.8 ps, +209.8 ps)
     - 
     - 
     - 0
   * - flat hold, every mode
     - +15.2 ps
     - 
     - +3.4 ps
     - 0
   * - across a partition boundary, setup and hold
     - +4.6 ps, +64.2 ps (shift) to +68.6 ps
     - 
     - hold +15.0 ps
     - 0
   * - ``scan_en`` lead in capture, ``core_clk`` and ``ring_clk``
     - 2,828.0 ps, 2,684.8 ps
     - 
     - 2,282.0 ps, 2,223.2 ps
     - 6,200 ps
   * - SRAM leads over their input flops
     - 33.3 to 37.8 ps, none outside
     - 
     - 
     - 30 to 40 ps

Flat hold at SS went from -0.5 to +15.2 ps with the one buffer, and every
other timing and clock figure is the candidate's. The cell report gives
SLVT at 11.0% of the sector's cells, 0.8% of the extrapolation partition's,
6.5% of the top's 41,653 and 10.1% of the block's 324,898 cells, and the
rows and channels of the candidate. The capture mode is new in this build
(Scan capture timing).

Release candidate's build (earlier)
-----------------------------------

``make measure`` ran on the release build (Release runs), made from an empty
folder by ``make release`` in a clean checkout of ``b93cc2e``, whose layout
scripts equal those of ``2f8a906``. It took 6.2 minutes on four threads and
passed every item except flat hold at SS, by 0.5 ps on one path, and the
summed IR drop, which read the top's sign-off IR report before that run had
written it. At the end of ``make release`` it ran again and passed, at most
2.306% for a partition copy and rail (``u_sector2``, ``VSS``).

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
     - limit
   * - insertion, block pin to the latest flop or SRAM
     - 479.5 ps
     - 355.1 ps
     - 295.4 ps
     - 640 ps
   * - skew, every flop and SRAM
     - 83.7 ps
     - 53.1 ps
     - 50.7 ps
     - 120 ps
   * - port registers from their level's mean, worst
     - 13.4 ps
     - 
     - 
     - 30 ps
   * - flat setup, function and BIST (shift)
     - +1.5 ps (+209.8 ps)
     - 
     - 
     - 0
   * - flat hold, every mode
     - -0.5 ps (miss)
     - 
     - +3.4 ps
     - 0
   * - across a partition boundary, setup and hold
     - +4.6 ps, +64.2 ps
     - 
     - hold +15.0 ps
     - 0
   * - SRAM leads over their input flops
     - 33.3 to 37.8 ps, none outside
     - 
     - 
     - 30 to 40 ps

The hold miss is the top's own path from ``scan_in[12]`` into
``g_quadrant[0].u_stream.str_data[412]``, in every mode. The top's sign-off
reads +19.0 ps on it, because there the port budget is referred to a
register near the mean of the top's own registers, and flat to one near
the mean of all registers, which the partitions' earlier arrivals pull
down (Release runs, review R25). The cell report gives SLVT at 11.0% of
the sector's cells, 0.8% of the extrapolation partition's, 6.5% of the
top's and 10.1% of the block's 324,897 cells, with rows and channels as in
the previous build. Setup across a partition boundary fell from +40.0 to
+4.6 ps at SS with the top placed anew, and stays inside the partitions'
own worst.

Previous final build
--------------------

``make flat-timing clock-report cell-report`` ran on the layouts that the
whole sign-off runs of ``36e6ea4`` and ``c3a8729`` judge: the partitions from the scripts
of ``36e6ea4`` (DEF checksums equal to those of ``26863ef``'s build) and the
top from the scripts of ``c3a8729``, built in a clean folder at four
threads. It took 5.6 minutes and passed every item except the SRAM leads.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
     - limit
   * - insertion, block pin to the latest flop or SRAM
     - 478.5 ps
     - 354.3 ps
     - 293.2 ps
     - 640 ps
   * - skew, every flop and SRAM
     - 81.6 ps
     - 53.3 ps
     - 50.5 ps
     - 120 ps
   * - port registers from their level's mean, worst
     - 17.2 ps
     - 
     - 
     - 30 ps
   * - flat setup, function and BIST (shift)
     - +1.5 ps (+209.8 ps)
     - 
     - 
     - 0
   * - flat hold, every mode
     - +4.3 ps
     - 
     - +3.6 ps
     - 0
   * - across a partition boundary, setup and hold
     - +40.0 ps, +70.8 ps
     - 
     - hold +15.6 ps
     - 0
   * - SRAM leads over their input flops
     - 28.4 to 40.1 ps, 8 of 50 outside (miss)
     - 
     - 
     - 30 to 40 ps

The cell report gives SLVT at 11.0% of the sector's cells, 0.8% of the
extrapolation partition's, 8.9% of the top's and 10.4% of the block's
325,984 cells; placed rows at 75.5% (sector) and 74.4% (extrapolation)
against 76%, and 81.5% and 78.2% in the final layouts; channels of 11.96 to
11.98 um. The SRAM leads are those of the earlier layouts below, since the
partitions did not change; runs/sram_leads.rst has the ECO change that
brings them inside and was not applied. The worst port register is the
top's ``g_quadrant[1].u_stream.str_data[631]``, 17.2 ps before the top's
mean, where the earlier top had 13.5 ps.

Earlier layouts
---------------

The sections below measured earlier builds and are kept for the record.

Layouts measured
----------------

Every level was measured at its final stage (``13_final``), with the
netlist and SPEF that the flow writes there, from a complete build of the
three levels (``FLOW_BUILD=build/top_dev``, ``MEASURE_BUILD`` of its own).
Clocks are propagated. The extraction rules of ASAP7 are the same at every
corner, so each level's three SPEF files are one extraction.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - written
   * - ``mic_sector``
     - ``13_final``
     - 16:55
   * - ``mic_extrap``
     - ``13_final``
     - 16:57
   * - ``kimberley_mic``
     - ``13_final``
     - 17:03

An earlier run of the main build had the partitions routed under the placed
top, with the top's wires estimated from placement and ideal clocks. It gave
-119.5 ps of setup at SS and showed the mechanics only, since ideal clocks
take away the SRAMs' early taps.

Flat timing
-----------

.. list-table:: Worst slack (ps), all five partition copies linked
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup across a boundary
     - hold
     - hold across a boundary
   * - func, bist
     - SS
     - -133.4
     - -27.0
     - +3.4
     - +47.8
   * - func, bist
     - FF
     -
     -
     - -7.9
     - +15.6
   * - shift
     - SS
     - +162.6
     - +1546.3
     - +3.4
     - +47.8
   * - shift
     - FF
     -
     -
     - -7.9
     - +15.6

The worst setup path lies inside every sector (``u_result.total_ring[23]`` to
``u_result.res_data[55]``), and the worst hold path too
(``g_bank[3].u_bank.ram_wdata[111]`` to a scan input at FF). Both equal the
sector's own final report at SS and FF, -133.4 ps and -7.9 ps, so the flat
run adds no miss inside the partitions.

Across the boundaries, setup misses only on the sectors' scan outputs in the
function and BIST modes. Those chains leave the sector at its north pins and
reach the block's ``scan_out`` pins with no register in between:

.. code-block:: text

   u_sector0 output  -27.0  u_sector0/g_layer[4].u_layer.g_context[5].g_bank[1].ring_q[19]$_DFF_P_/QN -> scan_out[47]
   u_sector1 output  -26.6  u_sector1/g_layer[4].u_layer.g_context[6].g_bank[0].ring_q[10]$_DFF_P_/QN -> scan_out[72]
   u_sector3 output  -25.5  u_sector3/g_layer[4].u_layer.g_context[6].g_bank[1].ring_q[19]$_DFF_P_/QN -> scan_out[148]
   u_sector2 output   +4.6  u_sector2/g_layer[5].u_layer.g_context[7].g_bank[1].ring_q[16]$_DFF_P_/QN -> scan_out[128]

Every other port of the partitions meets setup and hold, with the least
setup margin on the sectors' scan inputs (+25.0 ps to ``u_sector3``) and the
least hold margin on ``scan_in[156]`` into ``u_sector3`` (+15.6 ps at FF).
The sector's own report shows -218.0 ps on its ring inputs, which carry a
budget of 9 ns. Flat, with the neighbouring ring node as the real driver, no
such path is among the misses.

The scripts were also checked against a level's own timing. Run on the
sector routed at 16:38 alone, flat timing gave the flow's ``core_clk`` slack
at SS, -114.7 ps for setup and +19.6 ps for hold. Run on the extrapolation
partition routed at 16:25 alone, the clock report gave the flow's figures:
flops from 138.3 to 153.0 ps, a mean of 144.4 ps and SRAM clock pins at 108.5
and 108.4 ps.

Clock tree
----------

.. list-table:: ``core_clk`` from the block pin (ps), the same in every mode
   :header-rows: 1

   * - corner
     - largest insertion
     - skew, all sinks
     - skew, flops
     - worst port register offset
   * - SS
     - 498.3
     - 88.2
     - 62.0
     - 13.6
   * - TT
     - 376.6
     - 69.0
     - 45.5
     - 10.0
   * - FF
     - 312.6
     - 65.0
     - 43.9
     - 9.1

At SS the 72,024 sinks arrive between 410.1 ps (an SRAM of ``u_sector1``)
and 498.3 ps (a flop of ``u_sector2``). The level means are 486.7 ps in the
top, 483.6 ps in ``u_extrap`` and 455.2 to 471.0 ps in the sectors. The
partitions' port registers lie within 13.6 ps of their own mean and the top's
registers on the same ports within 4.1 ps of the top's. Every SRAM leads the
mean of its input flops by 30.8 to 39.0 ps at SS, so all 50 meet the planned
30 to 40 ps. Single flops lie from 24.2 to 48.6 ps behind their SRAM's tap.
The leads shrink to 23.8 to 30.7 ps at TT and 19.2 to 27.4 ps at FF, which
are printed and not judged.

Cells and channels
------------------

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells
     - SLVT
     - utilization
   * - ``mic_sector``
     - 4
     - 62,390
     - 12.7%
     - 81.5%
   * - ``mic_extrap``
     - 1
     - 10,443
     - 1.4%
     - 79.6%
   * - ``kimberley_mic``
     - 1
     - 44,289
     - 8.1%
     - 11.1%
   * - block
     -
     - 304,292
     - 11.7%
     -

Both partitions are above the 75% of the plan, 18.5 and 16.6 points over the
63% at which their outlines were drawn, with the tree, repair and routing
cells counted. Filler, tap and decap cells are left out.

.. list-table:: Channels at the top (um)
   :header-rows: 1

   * - between
     - width
   * - ``u_extrap`` and ``u_sector0``
     - 12.00
   * - ``u_sector0`` and ``u_sector1``
     - 12.03
   * - ``u_sector1`` and ``u_sector2``
     - 11.98
   * - ``u_sector2`` and ``u_sector3``
     - 12.03

The top's placement puts the partition origins on the 0.048 um track pitch,
which widens two channels to 12.03 um, and the report fails them against
12 um.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - time
   * - flat timing, one mode and corner, 305,000 cells
     - 25 to 29 s
   * - clock report, one mode and corner
     - 23 to 28 s
   * - cell report
     - 2 s
   * - ``make measure``, 16 sessions one after the other
     - 398 s

Bad cases
---------

``make measure-cases`` generates a small layout for each case, runs the
script on it and requires exit status 1 with exactly the listed failures.

.. list-table::
   :header-rows: 1

   * - case
     - script
     - input
     - failures
   * - ``measure_flat_bad``
     - flat timing
     - a partition whose port register hangs on 50 clock buffers and feeds
       40 data buffers to a flop at the root
     - setup, hold, hold across the boundary
   * - ``measure_flat_missing``
     - flat timing
     - the same, with the partition's SPEF missing
     - input
   * - ``measure_clock_bad``
     - clock report
     - the same layout, with an SRAM at the root fed by the late flop
     - insertion 1427 ps, skew, port registers 724 ps from their mean, SRAM
       lead
   * - ``measure_cells_bad``
     - cell report
     - two partition copies 20 um apart, half of their cells SLVT, more
       cell area than rows
     - SLVT of the partition and the block, utilization, channel

Not checked
-----------

- The main build, whose top had no tree when these runs were made. Its flat
  timing ran with ideal clocks, and its clock report failed for that reason.
- Crosstalk, and the SRAMs beyond their typical view with the further
  derate.
- Paths that no SDC of the top's modes times, such as the partitions' own
  exceptions. The partitions' constraints carry none beyond the clock
  crossings and derates that the top's constraints repeat.
- The endpoints by level list only the 5,000 worst of each path group. The
  worst path through each partition's ports is searched separately.

Final layouts of the previous build
-----------------------------------

``make -k measure`` ran on the main build after the sector's closure, with
every level at its final stage and its own netlist and SPEF (the layouts of
Sector timing closure and the frozen outlines, from the scripts of
``11ee363``; the top rebuilt on the partitions' final views with the
scripts of ``5c0c2fe``). It took 7.5 minutes and failed on the SRAM leads
and on the partitions' final row fill:

.. list-table:: Flat timing, all five partition copies linked (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup across a boundary
     - hold
     - hold across a boundary
   * - func, bist
     - SS
     - +1.5
     - +34.2
     - +15.2
     - +67.6
   * - func, bist
     - FF
     -
     -
     - +3.6
     - +16.4
   * - shift
     - SS
     - +209.8
     - +1579.6
     - +15.2
     - +62.0
   * - shift
     - FF
     -
     -
     - +3.6
     - +16.4

.. list-table:: Clocks and cells
   :header-rows: 1

   * - measure
     - result
     - limit
   * - largest insertion from the block pin (SS, TT, FF)
     - 464.6, 352.6, 294.8 ps
     - 640 ps
   * - skew, flat (SS, TT, FF)
     - 76.7, 57.5, 56.8 ps
     - 120 ps
   * - port registers from their level's mean, both sides of every port
     - -9.0 to +13.5 ps
     - 30 ps
   * - SRAM lead over its input flops at SS
     - 28.4 to 40.1 ps; bank 9 of every sector at 28.4 and bank 2 at 40.1
     - 30 to 40 ps (plan)
   * - SLVT share (sector, extrapolation, top, block)
     - 11.0%, 0.8%, 5.9%, 10.0%
     - 25%
   * - final row fill (sector, extrapolation)
     - 81.5%, 78.2%
     - 75%
   * - channels between partitions
     - 11.96 to 11.98 um
     - 12 um

The flat setup and hold equal the sector's own final report, so the flat run
adds no miss. The SRAM leads are the routed ECO's choice of tap buffers,
which keeps hold at the macro inputs first; bank 9's nearest choice that met
hold was 28.6 ps in the flow, and bank 2's 40.0 ps reads 40.1 ps flat. Both
partitions meet hold at their SRAM inputs in sign-off. The row fill is the
fill after clock tree, repair and ECO, which the floorplan check does not
judge; placed, the rows were 75.5% and 74.4% full.
