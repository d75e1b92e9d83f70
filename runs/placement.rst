Placement of every level
========================

Every level was placed at full size on the outlines derived in the
specification (Kimberley-MIC specification, Floorplan). The netlists were
synthesized with the project's synthesis script from the RTL of commit
``8c157d3``, with 34 sector scan chains and 167 at the block pins. The flow
ran at commit ``2c9dd09`` with ``make -j2 flow-ci`` on four threads a run, in
an empty build folder (``FLOW_BUILD``). Timing is at the slow corner with the
function, BIST and shift constraints, 5% derates and the macro's further 10%,
ideal clocks and wires estimated from placement.

Scan chain ends at the top
--------------------------

The previous top placement missed by 17.5 ps on a scan output in function
mode (``u_bist_watch.busy_pin[0]`` to ``scan_out[2]``). On that layout the
floorplan check, which now holds each chain end to the nearest flop of its
clock that ends no other chain, fails 21 of the 23 chains:

.. code-block:: text

   FAIL scan_chain/scan_in[2]: 436 flops, clocks core_clk, ends at scan_out[2],
     first flop 316.9 um from its pin (nearest free 234.0), last 350.2 um (nearest free 238.1)

Chains were then stitched to end at the flop nearest their ``scan_out`` pin
and start at the one nearest ``scan_in``. With the second, timing-driven
placement that followed the stitching, the top became worse:

.. code-block:: text

   u_bist_watch.busy_pin[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)  68.9   68.9
   ...
   rebuffer1775/Y (BUFx2_ASAP7_75t_SL)                         85.1  444.5
                                                                     -95.6   slack (VIOLATED)
   u_bist_watch.busy_pin[4]$_DFF_P_/D                                -64.1   slack (VIOLATED)

The flops nearest the north pins are loosely tied ones, such as the BIST busy
registers. The second placement pulled them towards the pins, over the
sectors, and legalizing dropped them into the 12 um channels
(``busy_pin[0]`` moved from (144.4, 167.7) to (191.8, 159.6) um), which
lengthened both their scan and their function paths. Every ``core_clk`` flop
of the top lies in the strip or in the channels. The nearest lies 98 um from a
north pin and most lie about 300 um away, a length that does not fit the
function-mode output budget of 312 ps. A 300 um scan output path took 446.6 ps
through eleven buffers against the 361 ps available.

Two changes mend this. The chains are now stitched on legal places after one
timing-driven placement, and nothing is placed again after stitching. The
top's own scan outputs pass an AND gate with ``scan_en``, so that outside
shift they hold the RTL's tied 0, and the function and BIST modes carry no
path to them. In shift they keep their budget of 1.8 ns. The partitions need
no gate, because their chain ends lie next to their pins.

.. list-table:: Worst setup slack (ps)
   :header-rows: 1

   * - level
     - mode
     - before (commit ``31d211f``)
     - after
   * - ``kimberley_mic``
     - function, BIST
     - -17.5 (TNS -17.5)
     - +11.0
   * - ``kimberley_mic``
     - shift
     - +75.1
     - +36.6
   * - ``mic_sector``
     - function, BIST
     - +0.2
     - +15.8
   * - ``mic_extrap``
     - function, BIST
     - +67.5
     - +42.5

The partitions were synthesized from newer RTL than before (SRAM input
registers, 34 sector chains), so their change is not the stitching alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - rows filled, synthesized / placed
     - cells placed
     - function
     - BIST
     - shift
   * - ``mic_sector``
     - 63.4% / 75.0%
     - 55,438 and 12 SRAMs
     - +15.8
     - +15.8
     - +158.4
   * - ``mic_extrap``
     - 65.2% / 75.8%
     - 9,734 and 2 SRAMs
     - +42.5
     - +42.5
     - +152.3
   * - ``kimberley_mic``
     - 5.8% / 7.6%
     - 23,541 and 5 partitions
     - +11.0
     - +11.0
     - +36.6

Slacks are the worst setup slack in ps, and TNS is 0 in every mode. Cells
exclude taps. The worst paths are ``g_bank[2].u_cells.half_core[16]`` in the
sector, ``u_overlap.near[78]`` in the extrapolation partition and
``u_bist_watch.busy_pin[1]`` at the top. In shift the worst ends are the
``ring_rst`` inputs of the partitions' core-side synchronizers.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - ``ring_clk`` chains
     - ``core_clk`` chains
     - last ``core_clk`` flop to its ``scan_out`` pin
   * - ``mic_sector``
     - 1 of 124
     - 33 of 454 to 456
     - 1.8 to 22.0 um
   * - ``mic_extrap``
     - 2 of 233 and 234
     - 6 of 404 to 407
     - 1.7 to 19.1 um
   * - ``kimberley_mic``
     - 1 of 84
     - 22 of 433 to 436
     - 97.6 to 329.3 um

The sector's ``ring_clk`` chain starts and ends about 340 um from its pins,
because its flops sit at the west edge beside the ring pins. Its ports keep
half the ring period.

The partitions' timing views were written at SS, TT and FF, each in a session
of its own. The pictures of the placed levels are ``mic_sector_placed.png``,
``mic_extrap_placed.png`` and ``kimberley_mic_placed.png``, and the estimated
congestion of the sector is ``mic_sector_rudy.png``.

Early sign-off
--------------

The layout part of each level's sign-off configuration names the placed DEF,
the three modes, the partition port budgets of the specification (Partition
port budgets), scan as inserted with ``scan_en`` at 0, every crossing and
reset pin with its scheme, and at the top the partitions' LEF and Liberty
views. The early run gave these results on the placed DEFs:

.. list-table::
   :header-rows: 1

   * - level
     - lock, taps, sdc, constrained, exceptions
     - verdict
     - time
   * - ``mic_sector``
     - all pass
     - SIGNOFF PARTIAL
     - 8 min 44 s
   * - ``mic_extrap``
     - all pass
     - SIGNOFF PARTIAL
     - 1 min 40 s
   * - ``kimberley_mic``
     - all pass
     - SIGNOFF PARTIAL
     - 3 min 6 s

No early item needed a pending row. The top's configuration does not yet
include its layout part, because the design description does not list
``mic_sector`` and ``mic_extrap`` as macros, so the design check fails with
it. ``flow-ci`` therefore reads a copy of each configuration with the layout
part added. The crossings and structure checks, run alone on the placed
layouts, pass at every level. Resets are checked as resets in the function and
BIST modes only, since the test bypass drives them from the pins in shift.

Run time
--------

``make -j2 flow-ci`` took 10 min 3 s, and no process used more than 1.0 GB.
The partitions were placed side by side (51 s for the sector and 13 s for
the extrapolation partition, with 21 s more for the sector's timing and views),
then the top (38 s). The sector's early run, 8 min 44 s, is most of it. Synthesis is
not part of the target.

Misses and what was not checked
-------------------------------

The floorplan check fails these rules, each listed in the pending list:

- Sector scan chains: the sector has 14,997 ``core_clk`` flops (the count of
  14,805 came from an older synthesis report), which need 34 chains of at
  most 450. Its 33 ``core_clk`` chains hold 454 to 456 flops, so the package
  needs 35 sector chains.
- Placed rows: 75.0% in the sector (75.04%) and 75.8% in the extrapolation
  partition, against at most 75%. The extrapolation netlist has grown to
  65.2% of its rows before placement, against the 63% that set its outline.
- SRAM inputs: most macro inputs still see two or more cells after their
  flops (sector: 90 with one, 1,499 with two, 59 with three and 8 with four;
  extrapolation partition: 36 with one, 224 with two and 16 with three).

The clean-folder run was made in a second checkout of the same commit, where
the lock check had nothing to compare and gave N/A. In the project folder it
passes. Hold was not repaired and not judged (ideal clocks, -11.6 ps at
worst). Clock tree, routing, global-route overflow and the scan chains'
shift behaviour in simulation are not part of these runs.
