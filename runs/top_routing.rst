Clock tree and routing of the top
=================================

The top was taken from its placed database through the clock tree, global
and detailed routing, the ECO on the routed design, the final stage and the
GDS, with ``make`` on four threads in a build folder of its own
(``FLOW_BUILD``). The top's netlist is the one synthesized before synthesis
aimed inside the core clock (commit ``ba6ae33``). The partitions enter as their LEF and Liberty views and their
GDS, copied into that build folder. The extrapolation partition's views are
those of its routed layout. No routed view of the sector existed during these
runs, so the sector's views and GDS come from a routing of the sector in the
top's own build folder, by the same flow scripts and netlist. Timing is at SS
with the function constraints unless a corner is named.

Clock tree
----------

The partitions' clock pins stay on the clock nets while the tree is built.
Each partition's view carries the insertion inside it as
``min_clock_tree_path`` (its earliest sink, an SRAM tap) and
``max_clock_tree_path`` (its latest flop), and the tree builder hangs each
pin early by that insertion. It balances a pin to the middle of the two,
however, so that the partitions' flops came out 30 to 75 ps after the top's
own flops. Each stage now balances the latest flop of every partition (pin
arrival plus the view's latest sink) to 0 to 20 ps after the mean of the
top's flops. Branches that feed only the top's flops get one ``BUFx6f`` each
round until no partition is late, and a partition that is then early gets a
buffer in front of its pin.

.. code-block:: text

   partition balance: round 0, latest flop from the top's mean: u_extrap +37.8, u_sector0 +48.1, u_sector1 +31.6, u_sector2 +38.5, u_sector3 +55.9
   partition balance: round 3, latest flop from the top's mean: u_extrap -7.1, u_sector0 +1.7, u_sector1 -14.9, u_sector2 -8.6, u_sector3 +8.5
   partition balance: round 5, latest flop from the top's mean: u_extrap +7.9, u_sector0 +1.7, u_sector1 +14.5, u_sector2 +5.8, u_sector3 +8.5

Three top branches took three buffers each, the extrapolation partition and
``u_sector2`` one in front of their pins, and ``u_sector1`` two. The trunk to the
partition pins is routed on M6 and M7 (``set_routing_layers -clock``), and
the leaves on the signal layers. ``ring_clk`` has its own tree, balanced by
the builder alone. On the first views the tree alone left a sector's BIST
busy output into the top at -46.8 ps after the tree. With the balance the
worst path after the tree was a scan input at -4.1 ps.

.. list-table:: Clock pins after the final stage (ps at SS, flat = pin + the view's insertion)
   :header-rows: 1

   * - sinks
     - core_clk pin
     - flat, earliest to latest
     - ring_clk pin
   * - top flops
     - 454.1 to 472.6 (mean 462.9)
     -
     - 349.0 to 361.5
   * - ``u_extrap``
     - 333.8
     - 423.5 to 475.2
     - 272.9
   * - ``u_sector0``
     - 124.7
     - 384.7 to 466.9
     - 242.7
   * - ``u_sector1``
     - 141.3
     - 400.4 to 482.6
     - 237.8
   * - ``u_sector2``
     - 133.1
     - 392.2 to 474.4
     - 243.7
   * - ``u_sector3``
     - 133.3
     - 393.2 to 475.4
     - 250.5

Flat timing of the linked netlists with every level's SPEF (the clock report
of the flat measurements) gives the tree through both levels:

.. list-table:: core_clk through both levels, function mode (ps)
   :header-rows: 1

   * - corner
     - largest insertion (limit 640)
     - skew, SRAMs included (limit 120)
     - skew of the flops
     - flop means, top and partitions
   * - SS
     - 474.9
     - 87.7
     - 61.6
     - 432.3 to 462.9
   * - FF
     - 297.1
     - 60.1
     - 39.1
     - 270.5 to 278.2

The sectors' mean flop lies 15 to 31 ps before the top's at SS, because a
sector's flops spread over 46 ps below its latest one. Port registers of
both levels lie within 14 ps of their own level's mean, and every SRAM
leads the flops that drive it by 30 to 40 ps.

Partition pins on the routing grid
----------------------------------

The first detailed routing stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_extrap/ring_out_valid (mic_extrap).
   3912 pins have none ... 3912 pins of blocks lie on no track of their layer

The partition origins of the floorplan (x = 5.0 and 68.7 um, y = 58.0 um)
are not multiples of the 0.048 um pitch of M4 and M5, so no partition pin
lay on a top track. The origins are now rounded to that pitch (4.992,
68.688, 201.216, 333.696 and 466.224 um, y = 57.984 um), which moves no
partition by more than 24 nm, and the top was placed again. Detailed
routing then ended with no violation.

Global route
------------

Global routing ends with no overflow. The strip is the crowded part, in a
band of about 10 um under the partitions' south edges, where the stream,
lane and result buses reach the partition pins. The router puts its
tightest area there:

.. code-block:: text

   [INFO GRT-9011] Tightest area (479.9, 54.7) (482.2, 57.0) um: 117% of what
   detailed routing can fill; 1.5% of the die is above 100%.

.. list-table:: Global route, usage by layer
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - usage
     - 7.7%
     - 4.6%
     - 11.4%
     - 2.9%
     - 11.1%
     - 2.2%

``kimberley_mic_congestion.png`` shows the congestion of the same placement
(the viewer's own global route, drawn by ``flow/congestion_image.tcl``). The
partitions show as full because M2 to M6 are blocked over them. Detailed
routing cleared the band without a violation.

Repair
------

The hold repair of the port inputs is the largest share of the added cells.
The calorimeter inputs have a minimum delay of 0 ps from the mean clock
arrival, and the 5% derates on a tree of about 300 ps at FF take 30 ps of
it, so each of the 1,536 ``cal_data`` inputs needs about five buffers (8,075
hold buffers after the tree). Global routing added 7,194 buffers on nets into
or over the partitions for their slew, and the ECO 2,510 hold buffers.

Results
-------

.. list-table:: Top after each stage (ps at SS, hold over SS and FF)
   :header-rows: 1

   * - stage
     - worst setup
     - TNS
     - worst hold
     - overflow, DRC
     - cells
     - time
   * - placement (ideal clocks)
     - +34.1
     - 0
     -
     -
     - 22,779
     - 51 s
   * - clock tree
     - +0.1
     - 0
     - +5.1
     -
     - 33,524
     - 54 s
   * - global route, before repair
     - -56.5
     - -1,878.5
     - +2.0
     - 0
     - 33,524
     -
   * - global route
     - -2.4
     - -3.9
     - -4.7
     - 0
     - 40,672
     - 53 s
   * - detailed route
     - +7.1
     - 0
     - -5.0
     - 0
     - 40,672
     - 51 s
   * - ECO
     - +1.6
     - 0
     - +5.5
     - 0
     - 43,182
     - 36 s
   * - final
     - +1.6
     - 0
     - +5.5
     - 0
     - 43,182
     - 26 s

Cells exclude taps and fill, and the cell area is 6,042 um2 after the final
stage. The GDS merge with KLayout took 89 s. Slack in this table is the
flow's, by the partitions' views.

The picture of the routed top is ``kimberley_mic_routed.png``.

Sign-off
--------

A run of the slack and electrical checks on the first routed top (both
partitions' views then from routings in the top's build folder) failed only
on figures that the sector's view brings:

.. code-block:: text

   fail slew/func/TT: 8 pins over; worst u_sector2/scan_out[0] 0.6059 ns (at most 0.32)
   fail setup/func/SS: -0.001147 ns (at least 0), scan_in[121] to u_sector2/scan_in[20]
   fail min_period/func/SS: -0.13335 ns (at least 0), u_sector0/core_clk
   figures: period_ns=0.693 setup_slack_ns=-0.001147 hold_slack_ns=0.001678

The sector's ``scan_out[0]`` is driven from inside the sector with a slew of
0.6 ns into a single buffer at the top, and the minimum period is the
sector's own worst internal path (its routing then ended at -133 ps). The
scan input misses by 1.1 ps against a setup of 58.7 ps that the sector's
view puts on ``scan_in``, behind one port buffer at the top. That run took
37 min, about 4 min for each of the nine timing sessions.

The whole run on the layout of the tables above was stopped after 129 min,
with its design rule check at 99 of 432 windows. The checks that had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - lock, size, structure, design, equiv, rtl
     - pass
     - 0 to 316 s
   * - bench, coverage, gatesim, mutants
     - pass
     - 456 to 1,970 s
   * - lvs
     - pass
     - 2,987 s
   * - crossings
     - pass
     - 4,327 s
   * - grid
     - pass
     - 5,067 s
   * - power
     - pass
     - 5,592 s
   * - parasitics, corners
     - pass
     - 6,088 s
   * - electrical
     - fail, 9 of 19 items
     - 6,087 s
   * - slack
     - fail, 61 of 63 items
     - 6,090 s
   * - antenna
     - not applicable (the kit has no antenna rules)
     -

Setup and hold now pass in every mode and corner. The slack check fails only
on the sector's minimum period, as before. The electrical check fails on
three counts:

.. code-block:: text

   fail slew/func/SS: 34 pins over; worst u_lane_bus.bus_band_high[53]$_DFF_P_/SE 0.3333 ns (at most 0.32)
   fail slew/func/TT: 8 pins over; worst u_sector3/scan_out[0] 0.6064 ns (at most 0.32)
   fail port_buffers: 140 ports meet logic with no buffer or pad between: scan_out[100], ...

The first is the top's ``scan_en`` tree, whose last nets reach 333 ps of
slew at SS, 13 ps over the limit, where the flow's own estimate saw none.
The third is 140 of the 171 ``scan_out`` pins, each driven directly by an
``AND2x2`` gate of the netlist (``scan_out[100]`` by ``_20675_``). The port
buffers of the clock tree stage went on 81 outputs and left these out, for a
reason not yet found. Each needs a buffer between the gate and the port.

The design rule check runs on 432 windows of the merged GDS, about one
window a minute on three threads. The first 67 windows, all in the strip,
hold 89,105 markers, most of them on vias that the deck wants exactly as
wide as the wire they land on:

.. code-block:: text

   45039 V5.M6.AUX.2   V5 must exactly be the same width as M6 ...
   10224 V4.M5.AUX.2
    7491 V7.M8.AUX.2
    6922 LIG.S.4-5
    5105 V2.M3.AUX.2
    3162 M4.S.5

One marker of the first kind lies at (155.52, 43.968) um on a signal net
(``net3492``, a buffer chain that global routing added), at a ``VIA56``
where an M6 segment of 1.25 um ends. The wire and the via are both 32 nm
across in the DEF, so the cause is not yet found. The routed extrapolation
partition, with the same router and vias, passes this deck.

Misses and what was not checked
-------------------------------

- DRC fails on the top's own routing in the strip (89,105 markers in 67 of
  432 windows when this was written). The router's own check found no
  violation, so the cause lies between the router's rules and the deck's via
  rules and is not yet known.
- The sector views are not those of the partition's routing, which had not
  written its views during these runs. The tree balance, the flat clock
  figures and the timing must be taken again on the routed sector's views,
  and the top is placed again for that, because the views are inputs of its
  floorplan.
- The sector's ``scan_out[0]`` slew (0.61 ns against 0.32 ns), its minimum
  period (-133 ps) and its ``scan_in`` setup come from the sector's view and
  are mended inside the sector.
- The ``scan_en`` tree misses the slew limit at SS on 34 pins by up to
  13 ps, and the 140 gated ``scan_out`` pins have no port buffer. Both are
  the top's own, and neither is mended in this layout.
- Routing, clocks, sdc, constrained, exceptions, drc, levels and the record
  of the whole run did not report before it was stopped, so they are
  unchecked on this layout. The levels check needs a whole
  run of each partition on the same GDS, and none exists for the sector.
- Hold is timed at SS and FF in one session by the flow. Only the sign-off
  run times each corner alone.
- The flat clock figures come from the flat measurement scripts on the
  function mode only, at SS and FF.
