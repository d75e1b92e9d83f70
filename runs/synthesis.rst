First synthesis of every level
==============================

All three levels were synthesized at full size from commit ``b6c845e`` with
``make synth`` (four threads, 26 s for the three). Each level ran at the slow
corner against its function constraints, and the top ran with ``mic_sector``
and ``mic_extrap`` as black boxes. The netlist of each level was then timed in
every mode. The same RTL gave the same figures at ``a8aa3ad``. The tools' own
messages of this run are kept in the tools folder (see ``tools/README.rst``).

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - plan
     - flops (``core_clk`` / ``ring_clk``)
     - logic area
     - macro area
     - SLVT
   * - ``mic_sector``
     - 58,484
     - 60,000
     - 12,960 (12,836 / 124)
     - 8,715 um2
     - 16,511 um2 (12)
     - 14.8%
   * - ``mic_extrap``
     - 9,239
     - 35,000
     - 2,738 (2,271 / 467)
     - 1,445 um2
     - 2,752 um2 (2)
     - 4.3%
   * - ``kimberley_mic``
     - 20,088
     - 30,000
     - 9,637 (9,550 / 87)
     - 3,322 um2
     -
     - 0.3%

Cell counts include the macros, and the top's count leaves out its five
partitions. The table of runs gives the total cell area, macros included. Every flop is LVT and SLVT stays well under 25% at every level.
The extrapolation partition came out at a quarter of its planned cells.

Timing
------

The synthesized timing below has ideal clocks, wires estimated from fan-out
and no buffering of wide nets, so it is pessimistic where one flop drives
many loads. Synthesis's own estimate of the layout, which counts the buffers
that placement will add, is given beside it for the function mode. Hold is
not timed at this stage.

.. list-table:: Worst setup slack (ps)
   :header-rows: 1

   * - level
     - func
     - bist
     - shift
     - estimate (func)
   * - ``mic_sector``
     - -226.4
     - -226.4
     - 31.5
     - -15
   * - ``mic_extrap``
     - -77.1
     - -77.1
     - 296.0
     - -6
   * - ``kimberley_mic``
     - 1.5
     - 1.5
     - 387.6
     - 14

The worst paths of each level:

- ``mic_sector`` (func, bist): the 20 worst endpoints start at the strap
  ``sector_id``, which is read straight from the pin in the lane logic and
  reaches ``u_result.layer_band[5]`` after 16 cells
  (``Endpoint u_result.layer_band[5]$_DFF_P_/D, slack -226.4028, from
  sector_id[0]``). Between registers the worst are the layer sums
  (``g_bank[5].u_cells.sum_select[1]`` to
  ``g_layer[2].u_layer.g_context[1].ring_q[20]``, -95.9 ps) and the bank
  address (``g_bank[1].u_bank.head[2]`` to ``u_bank.ram_addr[6]``, -89.8 ps).
  The core reset also reaches ``u_schedule.planned_pair[16]`` from the pin
  (-94.0 ps).
- ``mic_sector`` (shift): ``sector_id[1]`` to
  ``u_config.u_node.reg_addr[3]``, +31.5 ps against the 693 ps crossing
  bound, since the strap is timed on ``core_clk`` and the ring node reads it.
- ``mic_extrap`` (func, bist): the overlap compare, ``u_window.window[27]``
  to ``u_overlap.near[8]``, -77.1 ps. Half of the path is the unbuffered
  fan-out of the window register (15 loads, 189 ps) and of the inverter
  behind it (19 loads, 157 ps), followed by a chain of three full adders.
- ``kimberley_mic`` (func, bist): the reset distribution,
  ``u_core_reset.stage[1]`` to ``u_bist_watch.count[1]``, +1.5 ps.
- In shift, every level's worst path is a crossing or the ring reset under
  the 693 ps bound.

Equivalence
-----------

Both partition netlists were proved equal to their RTL (``make equiv``,
46 s for the two). The reference written from the RTL of each partition holds
constant ``x`` values, which the check takes as don't-cares. ``scan_en`` is held at 0, and pulses
on clocks and resets are not judged, because the partitions have two clocks.
A copy of the ``mic_extrap`` netlist with one AND2 cell changed to OR2 failed
the check (exit 1, with that cell named as the suspect), and a missing
netlist stops the job with exit 5.

Constraints
-----------

``signoff run --early`` passed its ``sdc``, ``constrained`` and
``exceptions`` checks on the synthesized netlist of every level, in all three
modes. It ran with configurations that hold the partitions to the budgets of
the specification (Kimberley-MIC specification, section "Partition port
budgets"), because the levels' own sign-off configurations do not exist yet.
The scan chains are not stitched, so the scan ports were not judged, and the
top had no views of its partitions, so the paths into them were not judged.

Open items
----------

- The scan chain counts of the package are too few for chains of 450 flops:
  ``mic_sector`` needs 30 (29 for ``core_clk`` and 1 for ``ring_clk``)
  against 16, ``mic_extrap`` 8 (6 and 2) against 6, and the top 23 (22 and 1)
  against 22. The list of ``ring_clk`` chains in the top's constraints must
  follow once the counts change.
- ``sector_id`` and ``core_rst`` should be registered beside their pins, as
  every partition port is, and ``sector_id`` decoded once, so that no deep
  logic or wide fan-out follows a pin.
- The partitions' ``ring_rst`` goes from the pin straight into the core
  side's synchronizer without a port register. Its budget was cut to 280 ps so
  that the crossing bound holds.
- The sector's layer sums and bank address, and the extrapolation overlap
  compare, miss by 77 to 96 ps at synthesis. Placement will show how much of
  that the buffering of wide nets recovers.
