Row fill and SRAM clock leads of the mended RTL
===============================================

The strap build of the mended RTL (Second layout in BIST status, window and
assertion mends) missed two figures of the specification that Release 1.0
met: the sector's placed rows were 76.4% full against the bound of 76% (Row
fill), and bank 5 of every sector led its input flops by 28.6 ps against 30
to 40 ps (Clocks and power). This record gives the flow changes that meet
both (``5c761fe``, with ``41f000d``, ``84f4775`` and ``d8cfd00`` after the
first whole runs), the layouts on the way, and the runs of the result, which main's
figures come from. The RTL, its synthesis and the constraints
are those of the strap build.

Causes
------

Row fill. Synthesis of the mended RTL gives 8,796 um2 of logic against 8,748
for the release RTL. Timing-driven global placement keeps its own repairs
(+475.6 um2), and the repair after placement then resized 16,734 cells and
left 10,637.6 um2 of cells in 13,930 um2 of rows. The repair aims at its own
margin and spends the slack beyond it on nothing: the placement ended at
+25.4 ps.

Bank 5's lead. The clock tree stage taps each SRAM clock from the first tree
net, in order of estimated miss, that puts its lead in the window. Bank 5
took a ``BUFx12f`` on ``clknet_5_4_0_core_clk`` at 31.9 ps, the fastest of
the five tap structures on that net. The repairs after the tree took 5 ps of
lead (26.7 ps at the end of the stage), the routes gave back 0.6 ps, and the
routed ECO found no drive of the tap buffer that led by more than 27.3 ps.
The flat measurement read 28.6 ps.

Change
------

- Placement (``flow/detail_place.tcl``): a level that sets
  ``place_area_recovery`` (the sector) has setup repair spend the slack beyond
  its margin on area (``set_opt_config -spend_slack 1``). The same netlist
  and global placement then give 10,560.1 um2 of cells (75.8% of the rows)
  at +12.5 ps; the repair took 2,005 buffers out and put 1,100 in.
- Clock tree (``flow/cts.tcl``): a tap that leads by less than the 35 ps aim
  is kept only where a faster structure on the same net led by more than the
  aim, so that the later stages, which can only size the tap's buffers, have
  lead to give back. Two passes with that rule (windows of 32 to 38 ps and 30
  to 40 ps) come before the two without it. On the new placement it passed
  over one net each for banks 2, 5 and 6.
- Tap sizing (``flow/common.tcl``, ``flow/global_route.tcl``,
  ``flow/eco.tcl``): the ECO's sizing of every tap outside its window, from
  every LVT drive of the buffer function, is a procedure that global routing
  also runs ahead of its repairs.
- Top ECO (``flow/eco.tcl``): the core clock's output budgets are repaired as
  the flat timing counts them, from the mean clock arrival of every level's
  registers at its early arrival (421.9 ps at SS), with the network latency
  in the delay and so without reconvergence credit. The constraints are read
  again before the stage's report.
- Partition ECO (``flow/eco.tcl``, ``41f000d``): a partition takes hold
  buffers off its input ports whose routed setup is under 10 ps, one at a
  time while hold at SS and FF stays at 5 ps or more, as the top already did.
  On the sector it took 40 buffers off scan inputs, each port left with at
  least 12.9 ps of setup and 22 ps of hold at FF.
- Top's final stage (``flow/final.tcl``, ``84f4775``): the top reads its
  constraints again on the extracted wires before its report, as the routed
  ECO and sign-off do, so that its port budgets count from the register
  nearest the mean with wires. Only the report changes.
- Top ECO, input ports (``flow/eco.tcl``, ``d8cfd00``): the hold floor of an
  input port is the hold margin, the estimated distance of the flat mean and
  a guard of 10 ps, and each padding step takes the first of the RVT, LVT and
  SLVT ``BUFx2`` that keeps the port's setup at SS above 10 ps.

Layouts on the way
------------------

Each try laid out the sector from its placement, and the top from its
floorplan, in ``build`` with the flow's four threads. Synthesis, the
extrapolation partition's placement and its clock tree were unchanged (its
``8_detail`` and ``9_cts`` DEFs byte-equal to the strap build's).

1. Area recovery and the tap rule alone. At global routing, setup repair
   reached +5.1 ps and was then taken back by the repair itself because it
   cost hold slack: bank 5's SRAM inputs missed hold by 22.1 ps in the
   global-route estimate, where its tap led by only 27.6 ps, and no repair
   may mend them but the clock. The stage ended at -75.1 ps, the routes read
   -81.6 ps and the ECO ended at -28.7 ps, with every lead in the window
   (31.6 to 38.8 ps). Stopped after the sector's final stage.
2. Tap sizing at global routing too. Six taps were sized anew there, four of
   them into the window; no size brought banks 4 and 5 in, in the estimate
   (33.4 ps with hold -13.6 ps, 27.8 ps with -21.7 ps), and they read 35.7
   and 36.1 ps once routed. Global routing kept its setup repair (+0.3 ps).
   The routes read -22.0 ps on the paths from the scan inputs to their
   chains' first flops (``scan_in[7]`` through six hold buffers, with 45 ps
   of hold left at FF), and the ECO resized 111 cells to reach +2.4 ps, with
   hold +5.0 ps and every lead at 31.2 to 37.6 ps. This is the final sector.
3. The top on the new views ended at +0.9 ps in its own report, but the flat
   timing read -11.0 ps at ``res_data[44]``. The top counts that port's budget
   from its own register nearest the mean (441.5 ps early), whose clock path
   shares 23.2 ps of reconvergence pessimism with the port's register; flat,
   it counts from a register near the mean of every level (436 ps early) that
   shares almost none. Raising the output delays by the distance of the two
   means (21.3 ps) left -3.3 ps flat at ``res_data[61]``. Counting them from
   the flat mean at its early arrival, as above, had the ECO repair 62
   endpoints to at least +1.8 ps, and the flat timing then passed.
4. The sector's whole sign-off run of ``15be069`` failed its slack check by
   0.9 ps at SS, on three paths from scan inputs to their chains' first flops
   (``scan_in[26]`` through seven hold buffers), where the flow's final stage
   read +2.4 ps: sign-off counts the port budgets from the register nearest
   the mean of its own extraction. The run was stopped at that result, after
   27 minutes. With the partition ECO above the sector ends at +5.3 ps and
   +5.0 ps, and the top was laid out again on its new views.
5. The top's final stage then read hold -0.8 ps at FF on ``cal_data`` inputs,
   against +4.8 ps in its ECO, because it chose the port budgets' register
   before any wires were known; the change to the final stage above reads
   +5.7 ps and +4.8 ps.
6. The top's whole sign-off run of ``da8b1cf`` failed its slack check on one
   endpoint: hold -1.1 ps at FF from ``cal_data[68]``, in every mode. Reading
   the layout flat, sign-off counted the input budgets from a register 10.7
   ps before the top's mean arrival at FF, where the ECO's estimate of the
   flat mean lay 0.8 ps before it. The run was stopped at that result, after
   54 minutes. A 10 ps guard on the floor alone left 48 calorimeter inputs
   under it, since one more RVT buffer took their setup under 10 ps; with the
   faster thresholds the ECO added 318 hold buffers on input ports, and one
   port stays 0.3 ps under its floor (``cal_data[243]``, 14.7 ps at FF).

Final layouts
-------------

Flow reports of the final stage (function mode, SS for setup, SS and FF for
hold), from ``d8cfd00``:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - setup
     - hold
     - SRAM leads in the flow
   * - ``mic_sector``
     - 69,802
     - 11,480.6 um2
     - +5.3 ps
     - +5.0 ps
     - 31.2 to 37.6 ps
   * - ``mic_extrap``
     - 10,711
     - 1,859.4 um2
     - +30.9 ps
     - +5.8 ps
     - 36.6 and 35.1 ps
   * - ``kimberley_mic``
     - 43,155
     - 6,084.2 um2
     - +5.7 ps
     - +4.8 ps
     - none of its own

No level has a router violation. The extrapolation partition's taps were
sized at global routing (42.4 and 39.3 ps there, 35.0 ps after), so its
routes changed too.

Project scripts on the final layouts:

- ``make flat-timing clock-report cell-report``: flat setup +1.4 ps at SS
  (inside sectors 0 and 3, ``sector_id_q`` to bank 6's ``head_base``), flat
  hold +13.6 ps at SS and +4.8 ps at FF in every mode, scan capture setup
  +322.7 ps, ``scan_en`` settled in 3.38 ns at SS; insertion 497.0 ps and
  skew 75.1 ps at SS; port registers within 12.5 ps of their level's mean;
  every SRAM leads its input flops by 31.4 to 37.4 ps on the mean, flat at SS
  (bank 7 of each sector lowest); placed rows 75.8% (sector) and 74.9%
  (extrapolation), 82.4% and 78.6% routed; SLVT 9.5% of the sector's cells,
  0.3% of the extrapolation partition's, 7.8% of the top's and 9.0% of the
  block's; channels 11.96 to 11.98 um.
- ``make mic_sector-check mic_extrap-check``: every floorplan and scan rule
  passed, ``placed_utilization`` at 0.758 and 0.749.
- ``make -k equiv scan-description-check xprop-sim scan-sim mbist-fault``:
  every level's final netlist equivalent to the RTL, the shift agreed with the
  new chain descriptions (``1116bf0`` and ``9668223``) at every level, the four-state reset
  run passed, and BIST took 3,361 cycles with each planted fault on its own
  macro's bit and no other.
- ``make handoff handoff-check``: every view gathered, 7,344 arcs at each
  corner and 2,076 pins compared, 0 failed.

Whole sign-off runs
-------------------

``signoff run signoff/NAME.toml --record`` ran for each level in turn from a
checkout of the commit named, on the build of these layouts, with 4 jobs for
the sector, 6 for the extrapolation partition and 10 for the top.

.. code-block:: text

   SIGNOFF PASS mic_extrap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mic_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kimberley_mic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - time
     - setup at SS
     - hold
     - IR drop (VDD, VSS)
     - power
     - mutants (all, control)
   * - ``mic_extrap``
     - ``15be069``
     - 14 min
     - +36.2 ps
     - +4.4 ps
     - 0.45%, 0.51%
     - 18.0 mW
     - 96.7%, 85%
   * - ``mic_sector``
     - ``1116bf0``
     - 72 min
     - +8.5 ps
     - +0.9 ps
     - 0.52%, 0.50%
     - 115.3 mW
     - 100%, 95%
   * - ``kimberley_mic``
     - ``d8cfd00``
     - 80 min
     - +2.7 ps
     - +4.8 ps
     - 1.45%, 1.45%
     - 508.3 mW (block)
     - 96.7%, 95%

Line and branch coverage: sector 100% and 99.1%, extrapolation 100% and
99.5%, top 100% and 99.5%. The top's levels check read both partitions' runs
as PASS on the same files. ``make ir-sum`` on these runs gives at most 1.96%
for a partition copy and rail (``u_sector0``, ``VDD``) against 3%. The
extrapolation partition's run is on the layout of
``5c761fe``, which the later flow changes leave byte-equal (its routed ECO
run again in a copy gave the same DEF).

Three runs were stopped. The sector's run of ``15be069`` failed its slack
check (Layouts on the way, 4), and so did the top's run of ``da8b1cf``
(Layouts on the way, 6), whose other checks had passed up to then. A run of ``41f000d`` was stopped after ten minutes,
because a make for the project's checks, after the change to the final stage,
ran the partitions' final stage again and wrote their DEF, parasitics and GDS
anew while that run read them. The extrapolation partition's DEF came out
byte-equal to the one that its run had signed off, and its GDS differed in
its timestamps alone. The sector was run again from ``1116bf0`` on
the files as they then stood. The extrapolation partition's GDS was put back
to the bytes that its run had signed off by setting its timestamps back to the
time of the first write (12:02:57; sha256 ``579e65e7``), and every one of the
43 inputs that its report lists matched the files again.

Scripts out of use
------------------

None. The row-end strap pairs, the routed ECO and its port hold padding run on
these layouts as part of the flow.
