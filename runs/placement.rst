Placement of every level
========================

Every level was placed at full size on the outlines derived in the
specification (Kimberley-MIC specification, Floorplan). The netlists were
synthesized with the project's synthesis script from the RTL of commit
``6ff8984``, and the flow ran at commit ``31d211f`` with
``make <level>-place <level>-timing`` on four threads, the two partitions side
by side and then the top on their placed views. Timing is at the slow corner
with the function, BIST and shift constraints, 5% derates and the macro's
further 10%, ideal clocks and wires estimated from placement.

Sector timing repair
--------------------

The first sector run at the derived outline ended at -175 ps. The report
showed a scan flop of the smallest size driving a long wire into the full
adder of the ring total, with slews of 181 and 272 ps:

.. code-block:: text

   u_result.layer_ring[103]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  13.8 fF  181.1  125.6
   _060000_/SN (FAx1_ASAP7_75t_L)                              7.7 fF  272.6  261.2
   -175.0   slack (VIOLATED)

Two causes were found. The scan flops were in the list of cells that repair
may not use, so no SDFH could be sized up. Timing repair also ran before the
first legalization, which then moved cells by up to 19.4 um in rows that
were 81% full, and the repaired paths lost their gain. The scan flops are
now free to size, and timing repair runs on legal places, after which the
second legalization moved no cell. Repair keeps the logic as synthesized,
and the nets into the SRAMs with four loads or fewer stay out of its reach.

.. list-table:: Worst setup slack in function mode (ps)
   :header-rows: 1

   * - level
     - before
     - after
   * - ``mic_sector``
     - -175.0 (TNS -2,009)
     - +0.2 (TNS 0)
   * - ``mic_extrap``
     - +59.8
     - +67.5

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - rows filled, synthesized / placed
     - cells placed
     - function
     - BIST
     - shift
   * - ``mic_sector``
     - 120.5 x 281.5 um
     - 63.1% / 74.8%
     - 56,768 and 12 SRAMs
     - +0.2
     - +0.2
     - +139.1
   * - ``mic_extrap``
     - 51.7 x 118.5 um
     - 62.8% / 73.2%
     - 9,668 and 2 SRAMs
     - +67.5
     - +67.5
     - +235.1
   * - ``kimberley_mic``
     - 593.7 x 351.5 um
     - 5.8% / 7.6%
     - 23,783 and 5 partitions
     - -17.5 (TNS -17.5)
     - -17.5 (TNS -17.5)
     - +75.1

Slacks are the worst setup slack in ps, and TNS is 0 where none is given.
Every level is within the -35 ps target in every mode. The worst sector
paths run from the per-bank word sums into the running totals
(``g_bank[0].u_cells.half_core[19]`` to ``run_core[18]``, +0.2 ps), the worst
extrapolation path from the window centres into the overlap flags
(``u_window.centre_phi[30]`` to ``u_overlap.near[11]``). At the top the only
miss is a scan output in function mode:

.. code-block:: text

   Startpoint: u_bist_watch.busy_pin[0]$_DFF_P_
   Endpoint: scan_out[2] (output port clocked by core_clk)
   ... nine BUFx6f_ASAP7_75t_SL ...
                     -312.0  361.0   output external delay
                             -17.5   slack (VIOLATED)

The last flop of that chain sits in the strip, about 300 um from its pin on
the north edge, and the function-mode budget of the scan outputs (45% of the
period) leaves no time for that wire. It needs a shorter budget or a chain
end near the north edge, not a placement change.

Global routing of the placed designs (M2 to M6 in the partitions, to M7 at
the top) ended without overflow at every level. The router's own estimate
puts 16.9% of the sector above what detailed routing can fill, tightest at
(43.3, 196.1) um beside the pins of bank 9, and 0.8% of the top, tightest in
the strip below the channel between ``u_sector2`` and ``u_sector3``. The estimated congestion of the sector
(``mic_sector_rudy.png``) stays under 60% in the channels. The pictures of
the placed levels are ``mic_sector_placed.png``, ``mic_extrap_placed.png`` and
``kimberley_mic_placed.png``.

Misses and what was not checked
-------------------------------

The floorplan check passes every rule at the top. It fails these at the
partitions:

- Sector scan chains: 14,805 ``core_clk`` flops need 33 chains of at most
  450, and the 29 ``core_clk`` ports of the sector give chains of 511.
  Thirty-four sector chains (one on ``ring_clk``) are needed.
- SRAM inputs: the synthesized netlists already have two or three cells
  between a flop and each SRAM input, because a flop gives only QN (an
  inverter before the OAI22 that forms the BIST mux) and the BIST select and
  data fan out to 128 to 138 mux inputs. After placement, repair has
  buffered those wide nets, so most inputs see four or five cells (sector:
  12 with 2, 103 with 3, 576 with 4, 554 with 5, 411 with more). A copy of
  the BIST select and data register for every few inputs, beside each
  macro, is needed in the RTL.

``signoff run --early`` on the placed DEFs passed the tap rule and the
constraints and exceptions checks of both partitions. Their ``sdc`` item
failed on the sign-off configuration, which declares no modes or port
limits yet. The top's early run could not load the layout, because its
configuration does not yet name the partitions' LEF views.

Hold was not repaired and not judged (ideal clocks, -13 ps at worst). Clock
tree, routing and the partitions' fast-corner views are not part of these
runs.
