Kimberley-MIC integration
=========================

The block is one hard macro, ``kimberley_mic``, of 605.2 x 352.7 um, which
the ASIC places twice, once for each endcap. It contains the four
``mic_sector`` partitions and the ``mic_extrap`` partition, routed and merged
into one GDS. Seen from the chip it has signal pins on its south, west and
north edges, supply pins on M9, and no room for the chip's wires on any
metal layer.

The views below are written by ``make handoff`` from the routed layouts and
compared with them by ``make handoff-check``. Every figure in this note comes
from the release 1.0 build (Release runs, Release 1.0), which ``make
release`` made from an empty folder in a clean checkout of ``d8304de``.
``make handoff handoff-check`` ran on that build from the release commit,
whose layout scripts are those of ``d8304de``. What stays open is listed at
the end.

Views
-----

``make handoff`` synthesizes a clean checkout, builds every level to GDS and
the partitions' views, and gathers the views into ``build/handoff/LEVEL``.
With the layouts in place it takes under three minutes together with the
check, most of it in the sessions that write and time the block's views
(four threads, about 1.2 GB each).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - written from
   * - LEF abstract
     - ``kimberley_mic/kimberley_mic.lef``
     - 0.3 MB
     - the routed top, with the slow Liberty
   * - Liberty, SS, TT, FF
     - ``kimberley_mic/kimberley_mic_{ss,tt,ff}.lib``
     - 5.2 MB each
     - the routed top with its SPEF and the partitions' Liberty of the same
       corner, one corner a session, under the function constraints without
       the port drivers
   * - netlist
     - ``kimberley_mic/kimberley_mic.v``
     - 91 MB
     - the final netlists of the top and both partitions, each module once
   * - GDS
     - ``kimberley_mic/kimberley_mic.gds``
     - 308 MB
     - the merged GDS of the block
   * - SPEF
     - ``LEVEL/LEVEL_{ss,tt,ff}.spef``
     - 71 MB (top), 126 MB (sector), 9.5 MB (extrapolation)
     - each level's extraction. ASAP7 has one set of extraction rules, so
       the three files of a level are the same extraction.
   * - SDC
     - ``LEVEL/{func,bist,shift}.sdc``, ``kimberley_mic/capture.sdc``
     -
     - the constraints of each level and mode, and the block's scan capture
       mode, which the project's flat timing reads
   * - partition views
     - ``mic_sector/``, ``mic_extrap/``
     - 2.6 MB of Liberty a corner (sector)
     - the partitions' own LEF, Liberty at each corner and final netlist

The constraints set their port delays with ``at_mean_arrival`` from the
sign-off command's ``sdc.tcl``. A chip flow without that file must replace
those lines by delays against the mean arrivals under `Clock`_. The
Liberty's ``area`` is the sum of the instances' areas, macros and
partitions included (121,979 um2), not the outline, which the LEF gives.
The Liberty carries no power data.

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, on M5 at the south and
north edges and on M4 at the west edge. Their centres lie 0.012 um past a
multiple of 0.048 um along the edge, in block coordinates. The table below
is written from the routed DEF by ``flow/pin_map.py`` (``make
handoff-pins``). Centres count from the block's south-west corner, along x
on the south and north edges and along y on the west edge.

.. include:: handoff_pins.rst

``mu_data[63:15]`` are unused and ``res_data[63]`` is always 0. ``cal_data``
of quadrant q lies under ``u_sector``\ q, and ``core_clk`` is at the centre
of the south edge.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - use inside the block
     - in the abstract
   * - M1 to M3
     - cell pins and rails (M1, M2), signals (M2, M3)
     - obstruction
   * - M4
     - signals, the west pins
     - pins, obstruction
   * - M5
     - signals, the south and north pins, supply straps (0.12 um every 5.4 um,
       and in the sectors a pair inside each row end beside an SRAM halo)
     - pins, obstruction
   * - M6
     - signals, the top's clock trunk, the partitions' supply pins, supply
       straps (0.288 um every 5.4 um)
     - obstruction
   * - M7
     - the top's signals and clock trunk, the only signal layer over the
       partitions; supply straps of 0.544 um, every 10.8 um over the strip
       and channels and in pairs every 1.848 um over the partitions
     - obstruction
   * - M8
     - supply mesh only, horizontal: 2 um every 6 um over the partitions,
       1.6 um every 25 um over the strip and channels
     - obstruction
   * - M9
     - supply mesh only, vertical, 2 um every 6 um
     - supply pins, obstruction

The abstract blocks M1 to M9 and the threshold layers over the whole
outline, so the chip routes no wire across the block. The top's sign-off
run counts no signal wire on M8 or M9.

Orientations
------------

The abstract declares ``SYMMETRY Y``, so an instance may be placed in R0 or
mirrored about its y axis (MY, ``FN`` in DEF). The two copies can then face
each other across the chip. The timing views serve both, since a mirror
changes no wire length.

.. list-table::
   :header-rows: 1

   * - 
     - R0
     - MY
   * - ``mu_*``, ``res_*``
     - west edge
     - east edge, same y
   * - ``cal_*``, ``core_clk``, ``core_rst_n``
     - south edge, quadrant 0 at the west
     - south edge, quadrant 3 at the west (x = 36.6 to 130.4 um) and
       quadrant 0 at 417.0 to 508.2 um, ``core_clk`` at 302.596 um
   * - ``ring_*``, ``test_*``, ``scan_*``
     - north edge
     - north edge, order reversed
   * - x of the origin
     - a multiple of 0.048 um
     - 0.008 um past a multiple of 0.048 um
   * - y of the origin
     - a multiple of 0.048 um
     - a multiple of 0.048 um
   * - left edges of the M9 straps, block coordinates
     - ``VSS`` 1.08 + 6k um, ``VDD`` 4.08 + 6k um
     - ``VDD`` 1.12 + 6k um, ``VSS`` 4.12 + 6k um

The origin conditions keep every pin on the 0.048 um tracks of M4 and M5 at
the same 0.012 um offset that the block's own top level uses. The die width
of 605.2 um is 0.016 um past a multiple of 0.048 um, which moves the mirrored
pins by 0.004 um unless the origin makes up for it. In a mirrored copy the
track finder and decision block lie to the east, the calorimeter receivers
see the quadrants in reverse order along the south edge, and each rail's M9
straps sit at another phase of the 6 um pitch than in R0, so the chip's
bumps must be placed for each copy. Rotations and the mirror about the x
axis are not declared, because they would turn the calorimeter and clock
pins away from the south.

Timing views
------------

The Liberty views are written in the function mode, one corner a session,
at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Every arc
counts from an ideal edge at the block's clock pin.

- Setup and hold arcs at the inputs include the block's own derate (0.95
  early, 1.05 late) and no clock uncertainty.
- Clock-to-output arcs carry no derate. The chip's own derate applies to
  them as to any cell.
- The load axis of an output starts at the pin's own capacitance, which
  the timer adds to the net's.
- Clock pins carry the minimum period, the minimum pulse width and the
  insertion as minimum and maximum clock tree paths.

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
   * - ``cal_*``, ``mu_valid``, ``mu_data[14:0]``
     - setup and hold to ``core_clk``
   * - ``res_valid``, ``res_data[62:0]``
     - clock to output from ``core_clk``
   * - ``ring_in_*``
     - setup and hold to ``ring_clk``
   * - ``ring_out_*``
     - clock to output from ``ring_clk``
   * - ``scan_in``
     - setup and hold to the chain's clock (176 on ``core_clk``, 7 on
       ``ring_clk``), through the scan inputs of the flops
   * - ``core_rst_n``, ``ring_rst_n``
     - setup to the reset's own clock, no hold
   * - ``scan_out``, ``scan_en``, ``test_mode``, ``mu_data[63:15]``,
       ``res_data[63]``
     - none (held by the mode, unused or constant)

The block's constraints bound each reset pin to one core period (693 ps)
of wire, without clock latency and without a hold check, because the resets
are asserted asynchronously and synchronized inside. A Liberty arc cannot
hold that bound, so the views give each reset a plain setup arc against its
clock (-274.6 ps for a rising ``core_rst_n`` at SS). The chip should time
the reset pins as the block's constraints do. Shift timing is not in the
views, and the scan ports are timed in shift with ``shift.sdc``. Capture is
timed flat with ``capture.sdc``, and a change of ``scan_en`` needs up to
2.83 ns at SS to reach every SE pin and scan output, so the test protocol in
the chain descriptions gives it a tester cycle without a clock pulse (Scan
capture timing).

Check of the views
------------------

``make handoff-check`` times the routed top again at each corner in a
session of its own, with its SPEF, the partitions' Liberty and the same
constraints without drivers. Each input is started on an ideal edge of each
clock with zero delay and the uncertainty set to zero, and each output is
timed from the clock pin with the derate off, as the views count them. The
setup figure is the period less the worst slack, the hold figure the
negated worst slack, recovery checks included. The reset pins' path delays
are lifted to compare them as clock checks. Every arc of the view must
match a path of the layout and every path must have its arc.

Setup and hold are read at the zero slews of an undriven port, which are
the first points of the views' tables, so only rounding to 0.01 ps
separates them, and 0.5 ps is allowed. Clock-to-output figures are read at
the constraints' 5 fF between load points that lie as far apart as 0.2 and
5.8 fF, where the delay bends with the output slew, and 2.0 ps is allowed
(0.3% of the period). The LEF's pins must equal the DEF's in name,
direction, use, layer and rectangle, and its size the die.

.. list-table:: Largest difference of the views from the layout (ps)
   :header-rows: 1

   * - corner
     - arcs compared
     - setup
     - hold
     - clock to output, late
     - clock to output, early
   * - SS
     - 7,344
     - +0.006
     - +0.005
     - +1.332
     - -0.587
   * - TT
     - 7,344
     - +0.006
     - +0.005
     - +0.783
     - -0.467
   * - FF
     - 7,344
     - +0.006
     - -0.005
     - +0.626
     - -0.348

The 2,076 pins of the LEF equal the DEF's, and the check ended with
``handoff: 0 failed``. The TT view held against the SS timing fails on
every one of its 7,344 arcs. The timing sessions take about 75 s and 1.2 GB
each. ``make handoff-cases`` runs the check on a copy of the views with the
setup arc of ``cal_data[0]`` 5 ps later, ``mu_valid`` one M4 track higher
and the FF Liberty missing (``tests/cases/handoff_bad``). It failed exactly
on those three, as listed.

Clock
-----

The chip's clock at the block pin reaches the registers and macros of every
level through the top's trunk and the partitions' trees. The figures are
from the flat measurements of the assembled block (Flat measurements, Release
1.0 build).

.. list-table:: ``core_clk`` from the block pin (ps)
   :header-rows: 1

   * - corner
     - largest insertion
     - skew, flat
     - mean arrival at the top's registers
     - clock tree path in the view, min and max
   * - SS
     - 479.5
     - 83.7
     - 460.9
     - 364.6, 465.1
   * - TT
     - 355.1
     - 53.1
     - 339.5
     - 282.6, 347.4
   * - FF
     - 295.4
     - 50.7
     - 271.4
     - 230.9, 291.4

The specification's limits are 640 ps of insertion and 120 ps of skew. The
mean arrival of ``ring_clk`` at the top's registers is 348.5 ps at SS in the
flow's final report. The view's figures are at zero input slew.

Port budgets
------------

The block is timed in sign-off against the specification's port budgets
below.
A budget is the delay outside the block, counted from the mean clock arrival
at the top's registers (under `Clock`_), because the chip's neighbouring
registers are balanced to the same root. The minimum delay is 0 ps on every
port, every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF. Clock uncertainty is 20 ps for setup and 10 ps for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``cal_*``
     - ``core_clk``
     - 380
     -
   * - ``mu_*``
     - ``core_clk``
     - 280
     -
   * - ``res_*``
     - ``core_clk``
     -
     - 300
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 9000 (1800 in shift)
     - 9000 (1800 in shift)
   * - ``scan_*`` of the ``core_clk`` chains
     - ``core_clk``
     - 312 (1800 in shift)
     - 312 (1800 in shift)
   * - ``scan_*`` of the ``ring_clk`` chains (0, 23, 24, 31, 69, 107, 145)
     - ``ring_clk``
     - 9000 (1800 in shift)
     - 9000 (1800 in shift)

Resets
------

The shortest low pulse of each reset pin is given in the interface
specification (Kimberley-MIC interface, Ports). When both resets are applied
together, as at power-up, ``core_rst_n`` must stay low until at least 6
``ring_clk`` cycles (120 ns, 174 ``core_clk`` cycles) after ``ring_rst_n``
falls. Otherwise the core side can capture a configuration transfer that the
ring reset has not yet cleared, possibly a BIST start or a table write
(Kimberley-MIC specification, Clocks, modes and resets).

Power
-----

Power is the sign-off figure at SS over the steady window of the sustained
workload (10,553.7 to 13,048.5 ns, 16 results a crossing). Each partition
counts with the power of its own whole run.

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - each (mW)
     - in the block (mW)
   * - ``mic_sector``
     - 4
     - 115.2
     - 460.9
   * - ``mic_extrap``
     - 1
     - 17.9
     - 17.9
   * - ``kimberley_mic`` own cells
     - 1
     - 28.4
     - 28.4
   * - block
     -
     -
     - 507.2

The block draws 805 mA from each rail at 0.63 V, and the ASIC's two copies
1,014.4 mW. Glitch power is left out, because the activity comes from a run
without cell delays.

Static IR drop and supply pins
------------------------------

The block is fed at the chip's bumps. The IR figures assume each rail's
bumps on a 50 um grid, ``VDD`` at (10 + 50i, 25 + 50j) um and ``VSS`` at
(35 + 50i, 50 + 50j) um in block coordinates of R0, each a 16 um pad over the
M9 straps of its rail, as the specification's supply grid section derives.
Bumps moved by up to 30 um in x or 25 um in y changed the top's drop by
at most 0.08 points in that derivation. The chip's bumps of each rail must
lie on this block's M9 straps of that rail, on a grid no coarser than
50 um.

.. list-table:: Static IR drop at SS (% of 0.63 V)
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - limit
   * - ``mic_sector``
     - 0.82
     - 0.85
     - 1.0
   * - ``mic_extrap``
     - 0.51
     - 0.44
     - 1.0
   * - ``kimberley_mic``, to the partitions' pins
     - 1.45
     - 1.45
     - 2.0
   * - worst sum for one partition copy
     - 2.27
     - 2.31
     - 3.0

The figures come from the release runs of each level, and the sums from
``make ir-sum`` on them (worst at ``u_sector2``). Each rail has 100 or 101 straps on M9, 2 um wide
on a 6 um pitch, from y = 1.071 to 351.549 um (left edges under
`Orientations`_).

Not analysed
------------

- Crosstalk. The SPEF's coupling capacitance is timed as capacitance to
  ground.
- Electromigration. The ASAP7 technology LEF has no current limits.
- The SRAM macros beyond their one typical view, to which sign-off adds a
  10% derate. Figures that rest on them are estimates.
- Dynamic IR drop, and the static drop under the chip's real bumps.
- Shift timing in the views, and the block under the chip's own SDC.
- Antenna rules, which the kit does not have.

Open
----

Every level passed its whole sign-off run under the release bars on the
build of this note, and the project's flat measurements of it met every
check. These stay open (the README's Status):

- What is listed under `Not analysed`_.
- No capture pattern was simulated, and capture is timed by the project's
  flat timing only.

Sources
-------

.. list-table::
   :header-rows: 1

   * - figures
     - run
   * - views, check, sizes and times
     - ``make handoff handoff-check`` on the release 1.0 build
   * - pin map
     - ``make handoff-pins`` on the release 1.0 build, which wrote the
       committed table again unchanged
   * - clock insertion, skew and mean arrivals
     - ``make measure`` on the release 1.0 build (Flat measurements, Release
       1.0 build)
   * - power and IR drop of every level
     - the release 1.0 runs of every level (Release runs, Release 1.0)
