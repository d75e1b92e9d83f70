SRAM clock leads
================

The flat measurement of the final layouts (Flat measurements, Final layouts)
found two SRAM clock taps of the sector outside the specification's lead of
30 to 40 ps at SS (Clocks and power): bank 9 at 28.4 ps and bank 2 at
40.1 ps, in each of the four sector copies. Both taps are set by the routed
ECO. A change that lets it choose from every LVT drive of the tap buffer and
also size a tap that lies within 1 ps of either edge of the window was run
on a copy of both partitions: every SRAM of the block then leads its input
flops by 33.3 to 37.8 ps, and hold and setup at the SRAM inputs stay met at
SS and FF. The change was first kept as a patch against ``flow/eco.tcl``
and is now part of that script, from the commit that follows the whole
sign-off runs of ``36e6ea4`` and ``c3a8729``.

The runs below took the main build's routed partitions (``11_route``, the
layouts of Sector timing closure) and ran the ECO and final stages on a copy,
with the flow's environment and four threads, from the scripts of
``31f8496`` and, for the figures after, the ECO change below. With the
unchanged scripts the copy gave the main build's final sector report line
for line.

Cause
-----

The ECO sizes a tap anew when routing has moved it out of the window or its
SRAM misses hold, and it keeps the choice nearest 35 ps among those that
meet hold. It chose only from the five sizes that the tree's taps use. On
bank 9's single tap buffer, timed on the routed sector, those sizes gave:

.. code-block:: text

   g_bank[9] tap   BUFx3   BUFx4   BUFx8   BUFx6f  BUFx12f   (LVT)
   lead (ps)       26.4    27.2    44.4    48.2    57.2
   hold at FF      +3.8    +2.1    +10.2   +13.8   +17.2

No size falls inside the window, and the ECO kept ``BUFx4`` at 28.6 ps,
which read 28.4 ps after the ECO's routing. The two sizes between,
``BUFx4f`` and ``BUFx5``, give 37.1 ps.

Bank 2 stood at 39.99 ps in the flow and was left alone. The flat
measurement reads it through the top's tree and counts every register in
the fan-in of the SRAM inputs (166 flops) where the flow counts the 150 of
its traced input cones. Over the twelve banks the two readings differ by up
to 0.8 ps either way, and bank 2 read 40.1 ps.

Change
------

The ECO (``flow/eco.tcl``) now tries every drive of the tap buffers'
function in their own threshold: twelve LVT buffers from ``BUFx2`` to
``BUFx24``. It also sizes anew every tap within 1 ps of either edge of the
window, since the flat reading can differ by that much. RVT and SLVT
buffers also reach the window (bank 9 on the routes: ``BUFx8`` RVT at
31.8 ps, ``BUFx4`` SLVT at 38.0 ps), but were not used, because the
specification keeps clock buffers LVT. No cell was added, and the one cell
in front of every SRAM input is unchanged, as the flow's input check
confirmed at both levels.

Results
-------

The tables give the flow's own lead and the flat one at SS, and the worst
hold at FF over each SRAM's inputs in the sign-off slack check, each as the
figure before and the figure after. The slack check (``signoff run --only
slack``) ran on the new layouts, and the figures before come from the same
check on the main build's partitions. Every tap buffer is LVT.

.. list-table:: Sector SRAMs, before and after
   :header-rows: 1

   * - bank
     - tap buffers after (before, where changed)
     - flow lead (ps)
     - flat lead (ps)
     - hold at FF (ps)
   * - 0
     - ``BUFx8``, ``BUFx4``
     - 34.7, 34.8
     - 34.7, 34.8
     - +5.5, +5.7
   * - 1
     - ``BUFx4f`` (``BUFx8``)
     - 40.0, 35.0
     - 39.3, 34.2
     - +4.8, +5.4
   * - 2
     - ``BUFx10`` (``BUFx12f``)
     - 40.0, 33.6
     - 40.1, 33.7
     - +10.4, +7.2
   * - 3
     - ``BUFx4f`` (``BUFx8``)
     - 40.0, 34.1
     - 39.2, 33.3
     - +10.2, +10.2
   * - 4
     - ``BUFx12f``, ``BUFx12f``
     - 35.2, 35.2
     - 35.6, 35.6
     - +8.1, +8.1
   * - 5
     - ``BUFx12f``, ``BUFx12f``
     - 36.8, 36.8
     - 37.0, 37.0
     - +9.4, +9.4
   * - 6
     - ``BUFx8``, ``BUFx12f``
     - 37.0, 37.0
     - 37.8, 37.8
     - +5.4, +5.4
   * - 7
     - ``BUFx12f``, ``BUFx6f``
     - 35.8, 35.8
     - 35.4, 35.4
     - +6.9, +6.9
   * - 8
     - ``BUFx10``, ``BUFx12f`` (``BUFx12f``, ``BUFx3``)
     - 33.5, 35.2
     - 33.1, 34.7
     - +16.3, +16.0
   * - 9
     - ``BUFx4f`` (``BUFx4``)
     - 28.4, 37.0
     - 28.4, 37.0
     - +3.9, +7.6
   * - 10
     - ``BUFx10`` (``BUFx6f``)
     - 33.0, 33.9
     - 32.8, 33.8
     - +9.7, +8.1
   * - 11
     - ``BUFx12f``, ``BUFx12f``
     - 37.2, 37.2
     - 37.0, 37.1
     - +1.3, +1.3

The ECO of the extrapolation partition changes too. Its first SRAM was
already sized anew on the routes (40.3 ps) and now takes two ``BUFx12``,
and its second, at 39.3 ps, lies within 1 ps of the edge.

.. list-table:: Extrapolation SRAMs, before and after
   :header-rows: 1

   * - SRAM
     - tap buffers after (before)
     - flow lead (ps)
     - flat lead (ps)
     - hold at FF (ps)
   * - ``g_charge[0]``
     - ``BUFx12``, ``BUFx12`` (``BUFx8``, ``BUFx6f``)
     - 34.3, 34.7
     - 33.6, 35.1
     - +8.4, +5.9
   * - ``g_charge[1]``
     - ``BUFx10``, ``BUFx12`` (``BUFx8``, ``BUFx12f``)
     - 39.3, 34.8
     - 38.5, 35.3
     - +6.7, +4.1

.. list-table:: Levels, before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - sector, flow's final setup at SS and hold
     - +1.5 ps, +3.6 ps
     - +1.5 ps, +3.4 ps
   * - sector, sign-off slack check, every mode and corner
     - setup +12.1 ps, hold +1.3 ps
     - setup +12.9 ps, hold +1.3 ps
   * - sector, worst setup at an SRAM input at SS (sign-off)
     - +250.1 ps
     - +256.1 ps
   * - extrapolation, flow's final setup and hold
     - +32.4 ps, +7.7 ps
     - +32.4 ps, +6.1 ps
   * - extrapolation, sign-off slack check
     - setup +37.1 ps, hold +6.7 ps
     - setup +37.1 ps, hold +4.1 ps
   * - flat setup at SS, hold at FF, every mode
     - +1.5 ps, +3.6 ps
     - +1.5 ps, +3.4 ps
   * - flat hold at FF across a partition boundary
     - +16.4 ps
     - +15.5 ps
   * - SRAM leads at SS, flat
     - 28.4 to 40.1 ps, 8 of 50 outside
     - 33.3 to 37.8 ps, none outside
   * - router violations, antenna faults after the ECO
     - 0, 0
     - 0, 0
   * - sector ECO run time
     - 40 s
     - 174 s

The flat figures come from ``make measure`` with both new partitions named
as its netlist, SPEF and DEF inputs, against the main build's top. It passed
every item. Hold at FF in the flow's own timing ranges from +5.3 to +18.4 ps
at the sector's SRAM inputs and from +6.1 to +6.6 ps at the extrapolation
partition's.

The worst sign-off hold stays at bank 11's write enable (+1.3 ps), which the
change does not touch. Sign-off reads less hold at the SRAM inputs than the
flow's own timing, which gives +6.4 ps on the same pin. The ECO decides on
the flow's timing, so its choices keep less margin in sign-off than it
reports.

Not checked
-----------

- Whole sign-off runs of either partition on the new layouts. Only the slack
  check ran.
- The top on the partitions' new views. The top was not rebuilt, and the
  flat run used the main build's top.
- Equivalence of the new final netlists, GDS, DRC and LVS. The change sizes
  clock buffers and adds no cell.
- The leads at TT and FF, which the measurement prints and does not judge
  (14.6 to 26.8 ps at FF in the sector, flow).

In the release build
--------------------

The change is in ``flow/eco.tcl`` from ``1fd4b00`` on, and the release build
(Release runs) made both partitions with it from an empty folder. Their
layouts up to detailed routing are byte-identical to the main build's, and
the ECO chose the same tap buffers as on the copies above: the flat leads at
SS of ``make measure`` on the release build equal the table's figures after
(33.3 to 37.8 ps in the sectors, 35.1 and 35.3 ps in the extrapolation
partition), and no SRAM lies outside 30 to 40 ps. Both partitions passed
their whole sign-off under the release bars, the sector with hold +1.3 ps
and the extrapolation partition with +4.1 ps. The top was placed and routed
anew on the partitions' new views. Of the items above, equivalence, GDS,
DRC and LVS of the new layouts ran inside those whole runs.
