Whole sign-off of the top
=========================

``signoff run signoff/kimberley_mic.toml --record -j 10`` ran on the top's
layout of ``5c0c2fe`` (the scripts of ``11ee363`` with each sector on the
last track before its 12 um channel), assembled from the partitions' final
views and GDS, after both partitions had passed their own whole runs. It
took 153 minutes.

GDS and design rules
--------------------

The first whole run of the top (an earlier layout, before this session's
builds) was stopped after 129 minutes in its DRC, 67 of 432 windows in. Each
window took about 3.5 minutes on one core. The merged GDS held every shape of
every standard cell three times: the partitions' GDS carry the cells they use,
and the stock merge added their copies to the library's. Duplicated shapes
are no new fault, but each window's cut was three times as large (26 MB
against 10 MB now). ``flow/gds_merge.py`` now renames the partitions' copies
and keeps one layout of each cell. The DRC of this run took 54 minutes for
440 windows on ten jobs and passed.

The markers that the deck leaves outside the stock rules (``GCUT.AUX.1``,
``M4.W.5`` and a few others) lie in the 0.6 um margin that each window's cut
carries around it, where a shape of a neighbouring cell is cut off. Sign-off
counts only markers that touch the window, and none of those did.

Result
------

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 154 s
   PASS  bench        14 of 14 items passed, 286 s
   PASS  gatesim      20 of 20 items passed, 332 s
   PASS  mutants      2 of 2 items passed, 1314 s
   PASS  lvs          7 of 7 items passed, 1659 s
   PASS  macros       11 of 11 items passed, 2497 s
   PASS  drc          3 of 3 items passed, 4081 s
   PASS  electrical   19 of 19 items passed, 4493 s
   OPEN  slack        61 of 63 items passed, 4496 s
   PASS  power        4 of 4 items passed, 4789 s
   FAIL  ir           0 of 2 items passed, 7822 s
         fail drop/VDD: 4.0021 % (at most 2), 25.2 mV at u_sector2 (401.145, 197.661)
         fail drop/VSS: 4.2697 % (at most 2), 26.9 mV at u_sector1 (265.881, 197.277)
   PASS  clocks       24 of 24 items passed, 8901 s
   PASS  sdc          30 of 30 items passed, 8903 s
   PASS  routing, constrained, exceptions, levels, goals
   figures: setup_slack_ns=-0.003128 hold_slack_ns=0.006049 power_mw=506.91 cell_area_um2=5875.4
   SIGNOFF FAIL kimberley_mic (not signed off): 27 passed; failed: ir; open: slack

Hold meets at every corner and mode. The static IR drop of the assembled
block is twice the top's 2.0% share; it is the first IR figure of the top,
since no earlier whole run reached it. The top feeds the sectors' M6 pins
through M7 straps of 0.544 um every 10.8 um under an M8 and M9 mesh of
1.6 um every 25 um, with the grid fed at all its top straps (no bump plan is
given), and the worst drop lies at the sectors in the middle of the die. Both
misses stand in the pending list; the IR row was written after the run
had read the list, so the run counts that check as failed rather than open.

The miss is the one that the pending list gives:

.. code-block:: text

   cal_data[511] (input, 380 ps after the reference register, clocked at 489.3 ps)
   input5095/Y  hold7746/Y  hold7747/Y  hold7748/Y  hold7749/Y     1.0740 arrival
   g_quadrant[1].u_stream.cal_word[127]/CLK                       1.1107 (417.7 ps + period)
   setup -0.0031 ns, 6 of 22595 ends, function and BIST mode at SS

The 72 ps between the two clock arrivals in this path do not come from a
misplaced tap. How they arise, and the change that closed the miss, are
described in the next section.

Calorimeter inputs
------------------

A port budget starts at the reference register's late clock arrival and ends
at the capture register's early one. The two clock paths share the first
thirteen stages of the tree, but no reconvergence credit applies to the
reference pin of an input delay, so the 5% derates act on the whole insertion
at both ends. Of the 71.6 ps in the path above, 65.6 ps come from the derates
(the reference register's late arrival lies 32.9 ps after its midpoint, and the
capture register's early arrival 32.7 ps before its own), 46.3 ps of them on
the shared stages. Midway between early and late, as the budgets count,
``cal_word[127]`` lies 6.0 ps before the reference at SS, 3.3 ps at TT and
1.6 ps at FF. Every calorimeter input register lies within 9.4 ps of the mean
at every corner (table below), so the taps track the reference, and a tap
moved on the tree cannot recover more than those few picoseconds.

Hold at FF is limited by the same derates. On the flow's extracted wires,
timed at FF alone, the capture register's late arrival lies 34.4 ps after the
reference's early one. With the 10 ps hold uncertainty and 6.9 ps of hold
time, the data must take 51 ps, and the port buffer gives 17 ps. Every
calorimeter input therefore needs padding at FF, unless its register were
clocked about 32 ps before the mean at FF, and so about 55 ps at SS, beyond
the specification's 30 ps for port registers. A hold buffer on
these inputs adds about 17 ps at FF and 40 ps at SS. Hold repair after the
tree and after global routing worked on estimated wires and put three to five
buffers on each input. On the routed wires ``cal_data[511]`` kept 32.0 ps of
hold at FF, one buffer more than it needed, and missed setup by 3.1 ps at SS.

The routed ECO stage of the top now takes hold buffers off any input port
whose setup at SS is under ``port_setup_margin`` (10 ps). It takes them one at
a time, the one that gains most first, while the estimated hold at SS and FF
stays at or above the 5 ps hold margin, and then routes the changed nets
again. Before this step the top reads its constraints again on the extracted
wires, as sign-off does. The reference register chosen at the start of the
stage had been picked before any wires were known. On the routed wires it lay
1.1 ps before the mean at SS and 3.1 ps before it at FF, which made the flow's
setup on these paths 2.5 ps better than sign-off's. The step took 297 hold
buffers off 297 calorimeter inputs. The muon inputs keep 101.9 ps of setup
at SS, and the scan inputs carry no padding, so neither group had any removed.
The partitions run neither step. Their ECO stages, rerun from their routed
layouts, gave the same DEF checksums as before.

The stages from the clock tree on were rerun on the top's placed layout of
``5c0c2fe`` with the scripts of this change (four threads, about five
minutes). Up to detailed routing they gave the same DEF checksums as the main
build, so the clock tree is unchanged. ``signoff run --only slack,clocks``
on the result (four jobs, 104 minutes) gave:

.. code-block:: text

   FAIL  slack        63 of 64 items passed, 2281 s
         fail pending/setup/*: nothing fails under the pending row kimberley_mic:slack:setup/*: remove the row
   PASS  clocks       24 of 24 items passed, 6216 s
   figures: period_ns=0.693 setup_slack_ns=0.007252 hold_slack_ns=0.006049
   setup/func/SS  0.0073 ns, cal_data[387] to g_quadrant[1].u_stream.cal_word[3]$_DFF_P_/D

====================================  ======================  ======================
 figure                                whole run               after the change
====================================  ======================  ======================
 setup at SS, function and BIST        -3.1 ps (6 ends)        +7.3 ps
 setup at SS, shift                    +364.9 ps               +364.9 ps
 setup at TT, function and BIST        +97.9 ps                +101.8 ps
 hold at SS, TT and FF, every mode     +15.4, +9.8, +6.0 ps    +15.4, +9.8, +6.0 ps
 calorimeter inputs, hold at FF        +13.5 ps                +6.1 ps
 hold buffers on calorimeter inputs    5,796                   5,499
====================================  ======================  ======================

Port registers against the mean of the top's flops, from the sign-off runs'
own arrivals in function mode (ps). The change left every entry the same to
0.1 ps.

=======  ==============  ==============  ==============  ==============  =========
 corner   calorimeter     muons           results         scan inputs     largest
=======  ==============  ==============  ==============  ==============  =========
 SS       -8.8 to +9.4    -4.7 to +6.6    -5.4 to +6.1    -7.3 to +9.0    9.4
 TT       -6.8 to +7.7    -4.3 to +5.7    -4.7 to +5.2    -5.3 to +7.3    7.7
 FF       -6.6 to +7.1    -4.1 to +5.0    -4.4 to +4.5    -4.6 to +6.7    7.1
=======  ==============  ==============  ==============  ==============  =========

Hold at FF on the inputs that lost a buffer now lies near the top's worst
register path (6.0 ps). The final stage's own report still reads the
constraints before extraction, so on this layout it gives 12.5 ps of setup and
3.5 ps of hold where sign-off gives 7.3 ps and 6.0 ps. Every setup and hold
item is met, and the slack check fails only on the pending row of the setup
miss, which now matches nothing. The slack and clocks checks are the only ones
run on this layout. Design rules, LVS, equivalence, IR drop and gate-level
simulation have not been run on it.

Whole runs of the final build
-----------------------------

The final build put every level in one clean folder at four threads: the
partitions from the scripts of ``36e6ea4`` (their DEFs byte-identical to the
earlier build's, so their layouts are those of the sector's closure) and the
top from those of ``e5e1b26`` (reworked grid, padding trim), unchanged in
``c3a8729``. Each whole run ran from a clean checkout of its commit, one
at a time, partitions first.

.. code-block:: text

   signoff run signoff/mic_extrap.toml --record -j 6    (36e6ea4, 18 minutes)
   SIGNOFF PASS mic_extrap: 28 passed; setup +37.1 ps, hold +6.7 ps, IR 0.51%
   signoff run signoff/mic_sector.toml --record -j 4    (36e6ea4, 87 minutes)
   SIGNOFF PASS mic_sector: 28 passed; setup +12.1 ps, hold +1.3 ps, IR 0.85%

Two earlier sector runs on the same layout ended with the rtl check in
error: the synthesis tool that reads the RTL for it grew past 31 GB and was
stopped by the machine's out-of-memory killer while other checks and
unrelated runs shared the 47 GB. The run above had a 16 GB swap file beside
it and four jobs, and its rtl check passed after 46 minutes. A whole run of
the sector therefore needs most of this machine to itself.

The top's whole run of ``c3a8729`` followed, with ``-j 10``, and took 147
minutes:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants
   PASS  grid         7 of 7 items passed, 914 s
   PASS  lvs          7 of 7 items passed, 1771 s
   PASS  drc          3 of 3 items passed, 3135 s
   PASS  electrical   19 of 19 items passed, 3617 s
   PASS  slack        63 of 63 items passed, 3618 s
   PASS  corners, placement, crossings, clocks, exceptions, constrained, sdc
   PASS  power        4 of 4 items passed, 7008 s
   PASS  macros       11 of 11 items passed, 7079 s
   PASS  ir           2 of 2 items passed, 8118 s
         static, VDD at the 1568 points of power.sources; VSS at the 1344 points
   PASS  routing      6 of 6 items passed, 8780 s
   PASS  levels, goals
   figures: setup_slack_ns=0.006796 hold_slack_ns=0.004332 power_mw=507.32
            cell_area_um2=5978.7 die_area_um2=2.1345e+05
   SIGNOFF PASS kimberley_mic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the two partitions' passes on the same build, every level is signed
off. The IR check, fed at the bumps, read 1.45% on each rail at the
sectors' pins, and ``make ir-sum`` on these runs gives at most 2.307% for
a partition copy and rail (``u_sector2``, ``VSS``) against 3%.

.. list-table::
   :header-rows: 1

   * - top
     - whole run of ``5c0c2fe``
     - whole run of ``c3a8729``
   * - setup at SS
     - -3.1 ps (6 ends)
     - +6.8 ps
   * - hold
     - +6.0 ps
     - +4.3 ps
   * - IR drop, VDD / VSS
     - 4.00% / 4.27% (fed along the M9 straps)
     - 1.45% / 1.45% (fed at the bumps)
   * - cells, area
     - 41,148, 5,875 um2
     - 42,726, 5,979 um2
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The partitions' runs are of ``36e6ea4`` and the top's of ``c3a8729``: the
commits between change only the top's scripts, the top's sign-off
configuration and documents, and the partitions' stages that ran again
rebuilt byte-identical databases, so all three runs judge one build. Not
run on this build: a single clean ``make ci``, and ``--release``.
