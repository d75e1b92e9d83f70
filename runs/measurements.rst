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
       the function, BIST and shift modes with the top's constraints, by level
       and through the partition ports
     - worst slack is negative, overall or across a partition boundary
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
     - SLVT above 25%, a partition above 75% of its rows, a channel wider
       than 12 um

Arrivals are taken midway between early and late, as the port budgets count
them. The SRAM lead is counted against the mean of the flops that drive the
SRAM's inputs, as the tree places the tap, and the spread of those flops is
printed beside it. Until a level has its own routed netlist and SPEF, both
are written from its database with wires estimated from placement. Clocks
stay ideal until every level has its tree, and the clock report then fails,
since no arrival can be measured.

Layouts measured
----------------

The partitions were routed and the top was placed, so the flat runs below
mix stages. The top's wires are estimated from placement and its clocks are
ideal, which also makes the partitions' clocks ideal in the flat run.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - written
     - parasitics
   * - ``mic_sector``
     - ``13_final``
     - 16:53
     - routed SPEF
   * - ``mic_extrap``
     - ``13_final``
     - 16:41
     - routed SPEF
   * - ``kimberley_mic``
     - ``8_detail``
     - 16:55
     - estimated from placement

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
     - -119.5
     - +19.8
     - -4.3
     - +74.1
   * - func, bist
     - FF
     -
     -
     - -9.4
     - +34.9
   * - shift
     - SS
     - +158.0
     - +1619.0
     - -4.3
     - +74.1
   * - shift
     - FF
     -
     -
     - -9.4
     - +34.9

The worst setup path lies inside each sector (``u_result.layer_ring`` to
``u_result.total_ring``), and the worst hold path at the top's muon pins
(``mu_data[8]`` at FF). With ideal clocks the SRAMs lose the early taps that
their input flops were placed against, so the hold misses into the SRAM
inputs (``u_extrap/u_table.g_charge[1].u_sram.u_ram/we_in``, -7.9 ps at FF)
are not the routed partitions' own. These figures prove the mechanics and
do not judge the layout.

The worst paths through the partition ports at SS in function mode start in
the top's stream registers:

.. code-block:: text

   u_sector0 input    33.7  g_quadrant[0].u_stream.str_data[466]$_DFF_P_/QN -> u_sector0/str_data_q[466]$_DFF_P_/D
   u_sector3 input    19.8  g_quadrant[3].u_stream.str_data[569]$_DFF_P_/QN -> u_sector3/str_data_q[569]$_DFF_P_/D
   u_extrap input     54.9  scan_in[26] -> u_extrap/u_table.g_charge[0].u_sram.count[4]$_SDFFE_PP0P_/SI

The scripts were checked against a level's own timing. Run on the sector
routed at 16:38 alone, with its SPEF and propagated clocks, flat timing gave
the same ``core_clk`` slack as the flow's final report at SS, -114.7 ps for
setup and +19.6 ps for hold. Run on the extrapolation partition routed at
16:25 alone, the clock report gave the flow's figures: flops from 138.3 to 153.0 ps, a mean of
144.4 ps and SRAM clock pins at 108.5 and 108.4 ps. The SRAM leads there are
34.9 and 35.0 ps, with input flops from 32.9 to 40.9 ps behind the tap.

Clock tree
----------

The top has no tree yet, so every one of the nine runs fails with
``clock_tree/MODE/CORNER: the layouts have no clock tree``. The insertion,
skew, port register and SRAM figures of the whole block are not measured.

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
     - 22,755
     - 0.9%
     - 7.5%
   * - block
     -
     - 282,758
     - 11.3%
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

The top's latest placement puts the partition origins on the 0.048 um
track pitch, which widens two channels to 12.03 um, and the report fails
them against 12 um.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - time
   * - flat timing, one mode and corner
     - 11 to 15 s
   * - clock report, one mode and corner, ending at the missing tree
     - 5 to 8 s
   * - cell report
     - 2 s
   * - ``make measure``
     - 149 s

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

- The clock tree of the whole block, until the top has its tree.
- Flat timing with every level routed. The top's wires are an estimate and
  all clocks are ideal.
- Crosstalk, and the timing of the partitions' SRAMs beyond their typical
  view with the further derate.
- Paths that no SDC of the top's modes times, such as the partitions' own
  exceptions. The partitions' constraints carry none beyond the clock
  crossings and derates that the top's constraints repeat.
