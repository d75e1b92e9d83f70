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

The calorimeter input registers are clocked 72 ps before the register that
the port budget counts from, which takes that much from the 313 ps between the
input delay and the capture edge. At FF the same registers lie later than the
reference, so hold repair put four buffers on each such input for its 0 ps
minimum budget, about 160 ps at SS. The flow's own final timing gave +0.7 ps
on these paths. A fix needs these registers' taps moved towards the
reference, or the hold padding sized against the SS setup slack; neither is
done.
