Sector timing closure and the frozen outlines
=============================================

The routed sector of the CI build of ``91ff85e`` missed setup at SS by 27.5 ps
and hold at FF by 2.6 ps in the sign-off slack check. This record covers the
RTL, constraint and flow changes that closed both, the outlines derived from
the netlists of the frozen RTL, and the layouts of every level that followed.
The layouts were built with ``make`` on four threads (``PNR_THREADS = 4``)
from the scripts of ``11ee363``; the extrapolation partition's stages were
rebuilt and compared by the DEF checksums that the router writes, which
stayed the same. Timing is at SS with the function constraints unless a
corner is named.

Setup in the bank sums
----------------------

Every failing end lay in bank 2, and every bank was within 40 ps of failing
on the same two stages: the masked four-term column adds from the capture
registers, and the three-term running sum.

.. code-block:: text

   g_bank[2].u_bank.capture_core[1]  ->  g_bank[2].u_cells.half_core[8]     -0.0275
   g_bank[2].u_cells.half_ring[19]   ->  g_bank[2].u_cells.run_ring[19]     -0.0194
   capture_core[1] QN: fanout 17, 0.131 ns slew, 111 ps clock to output

The capture flops sit behind the capture clock gate, about 35 ps later than
the flops of the sums, and each mask bit loaded seventeen gates. The cell sums
now take three stages instead of two: masked pairs, the sum of the read's
eight cells, and the running sum (``mic_sector_cells``). A bank total comes
one cycle later. The sector's worst case is then 30 stages against the 30 of
sector 3, and the bench gives the same 48-cycle latency for every muon at the
sector and the top. The sector has 1,296 more flops and 38 scan chains of at
most 442 flops, since 35 would hold 479 each.

The strapped ``sector_id`` pins had a ``core_clk`` budget of 280 ps. Hold
repair padded the shared input for the ``core_clk`` register, and the
``ring_clk`` register behind the same pin then missed the crossing bound
(-0.17 ps in shift, and -82 ps in the flow's global-route repair, which held
the repair's worst end). They are now bounded like an asynchronous input,
with an assertion that they never switch.

Hold at FF
----------

The two failing ends were scan inputs hung directly on nets kept for SRAM
inputs, which hold repair may not touch. Stitching now gives such a scan input
a buffer of its own (1,992 in a sector, 196 in the extrapolation partition).
The first whole run then found one of them with 0.45 ns of input slew against
0.32 ns, because it stood at the next flop of its chain. The routed ECO now
moves a scan buffer whose input slew passes 80% of the limit beside the kept
net's driver (one buffer in the sector, none in the extrapolation partition).

With setup closed, the sign-off slack check of the routed sector still missed
hold at FF on three macro inputs:

.. code-block:: text

   g_bank[7].u_bank.ram_we      -> g_bank[7].u_bank.u_sram.u_ram/we_in   -0.0038  (FF)
   g_bank[7].u_bank.u_sram.bist_ce  -> ... u_ram/ce_in                     -0.0016
   g_bank[11].u_bank.u_sram.bist_ce -> ... u_ram/ce_in                     -0.0006

Resizing the clock tap of bank 7 reached at best -2.2 ps in the flow. After
the taps are sized, the ECO now tries every drive and threshold of the one
cell in front of each macro input that meets hold by less than the flow's
5 ps margin, and keeps the choice that reaches the margin with the most setup
slack. It changed seven cells in the sector, bank 7's write enable from
``OAI22x1_ASAP7_75t_R`` (-2.2 ps) to ``OAI22xp33_ASAP7_75t_SL`` (+8.2 ps).

Results
-------

.. list-table:: Sector, before and after
   :header-rows: 1

   * - figure
     - CI build of ``91ff85e``
     - build of ``11ee363``
   * - synthesized flops, chains
     - 15,125, 35 of at most 442
     - 16,421, 38 of at most 442
   * - placed setup (flow)
     - +21.9 ps
     - +19.0 ps
   * - global route setup and hold (flow)
     - -45.6 ps, -10.8 ps
     - +7.6 ps, +4.8 ps
   * - final setup and hold (flow)
     - -48.5 ps, -0.3 ps
     - +1.5 ps, +3.6 ps
   * - overflow after global route
     - 5 gcell edges
     - 1 gcell edge
   * - router violations
     - 0
     - 0
   * - sign-off setup, every mode and corner
     - -27.5 ps (18 ends)
     - +12.1 ps
   * - sign-off hold, every mode and corner
     - -2.6 ps (2 ends)
     - +1.3 ps (FF, bank 11 write enable)

Outlines
--------

The outlines were derived again from the netlists of the frozen RTL, as the
specification gives (Floorplan, Partition outlines): a sector of 123.3 x
282.7 um with 13,930 um2 of rows for 8,748 um2 of cells (62.8%), the
extrapolation partition 52.0 x 119.2 um with 2,365 um2 of rows for 1,498 um2
(63.3%), and a die of 605.2 x 352.7 um. The floorplan check of the placed
partitions then gives:

.. code-block:: text

   mic_sector  PASS outline_utilization: 8748 um2 of cells in 13930 um2 of rows, 0.628 against 0.63
   mic_sector  FAIL placed_utilization: 10519 um2 of cells in 13930 um2 of rows, 0.755 against at most 0.75
   mic_extrap  PASS outline_utilization: 1498 um2 of cells in 2365 um2 of rows, 0.633 against 0.63
   mic_extrap  PASS placed_utilization: 1759 um2 of cells in 2365 um2 of rows, 0.744 against at most 0.75

The sector's placed rows stay 0.5 points over the bound, which stands in the
pending list.

Whole sign-off runs
-------------------

``signoff run signoff/mic_sector.toml --record -j 8`` ran on the sector's
layout of ``11ee363``. A first run, on the layout before the scan-buffer move,
was stopped after 31 minutes: its electrical check had failed on the one slow
scan buffer, and its rtl check had stopped at the 15-minute time-out while
reading the RTL. The configuration now sets ``patience = 3``. The second run
took 66 minutes and passed. Lines from its output and report, shortened:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1327 s
   PASS  electrical   19 of 19 items passed, 1317 s
   PASS  rtl          6 of 6 items passed, 2641 s
   PASS  drc          3 of 3 items passed, 2690 s
   PASS  clocks       port_skew/func/SS/core_clk 0.0146 ns (at most 0.0347), 0 of 887 port registers over
   PASS  ir           drop/VDD 0.82 % (at most 1), drop/VSS 0.85 %
   PASS  mutants      28 of 30 caught (all), 18 of 20 (control)
   PASS  coverage     lines 99.7 %, branches 98.7 %
   figures: setup_slack_ns=0.012097 hold_slack_ns=0.001265 power_mw=115.23 cell_area_um2=11349
   SIGNOFF PASS mic_sector: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The deck ran on 76 of the die's 377 windows, where 47,831 markers lie in the
12 rules that stock blocks break too. The timing of the SRAM paths rests on
the macro's typical view and is an estimate.

The extrapolation partition's whole run on its layout of the same scripts
(``--record -j 6``, 18 minutes) passed every check too: setup +37.1 ps, hold
+6.7 ps, IR drop 0.51% (VDD) and 0.44% (VSS), mutants 26 of 30 and 17 of 20.
Both runs are in ``runs/signoff.csv``.

Not checked here: the flat timing of the assembled block on these layouts
(Flat measurements) and the top's whole run (Whole sign-off of the top).
