Equivalence of the placed netlists
==================================

The last netlist of every level was proved equal to its RTL with
``make equiv``. At commit ``fef49be`` the last stage of the layout flow is
detailed placement, so the netlist of each level was written from its
``8_detail`` database, with the scan chains stitched. Tap, filler and decap
cells have no timing view and carry no logic, so they were left out of the
written netlist. The databases had been placed from the netlists synthesized
from the RTL of that commit. Each check ran on two threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - boxes
     - points compared
     - check (s)
     - make (s)
     - peak memory (MB)
     - result
   * - ``mic_extrap``
     - 9,848
     - 2,900
     - 2 SRAMs
     - 490
     - 4.7
     - 7.3
     - 520
     - equivalent
   * - ``mic_sector``
     - 55,194
     - 15,123
     - 12 SRAMs
     - 2,131
     - 26.3
     - 29.4
     - 1,427
     - equivalent
   * - ``kimberley_mic``
     - 23,488
     - 9,637
     - 4 ``mic_sector``, 1 ``mic_extrap``
     - 3,660
     - 7.6
     - 10.4
     - 629
     - equivalent

The make time also covers writing the netlist from the database and the
reference from the RTL.

What the proof assumes
----------------------

Both clocks (``core_clk`` and ``ring_clk``) are listed. ``scan_en`` is held at
0, so the scan multiplexers of the stitched flops select their function input.
Registers are not paired one to one, and the reference may power up in any
state that serves, so a netlist that acts as some power-up state of the RTL
passes. The reference written from the RTL holds one constant ``x`` at each
level, which the check takes as a don't-care. The same jobs with the ``x``
treated as free also ended equivalent at all three levels, so no result rests
on the don't-care.

The partitions' chains end at their ``scan_out`` ports without a gate, while
the RTL ties these ports low. They are therefore left out of both sides at
the partition levels. At the top every ``scan_out`` bit is compared. The
top's own chains end in AND gates with ``scan_en``, which give the RTL's 0
while ``scan_en`` is 0, and the partitions' bits are wired from the box pins
in both designs.

The partitions are black boxes at the top, compared at their pins. Their
contents are covered by their own proofs, but the views that the top is
placed against were not compared with the partitions' netlists.

What is unchecked
-----------------

- Glitches on clocks and resets, and crossings between ``core_clk`` and
  ``ring_clk``, because the check runs with its pulse rule off, which it needs
  with two clocks.
- Scan shift, because ``scan_en`` is held at 0. The chains are traced and
  measured by the floorplan check.
- The value of the partitions' ``scan_out`` ports outside shift. In the layout
  they carry the last flop of each chain, where the RTL holds 0.
- Power and ground connections, which the written netlist leaves out.
- The clock tree and routing stages, which do not exist yet. ``make equiv``
  takes the latest stage that the flow has written, so it will check them
  once they run.

The check fails on bad input
----------------------------

``make equiv-cases`` changes the first AND2 cell of the placed
``mic_extrap`` netlist into an OR2 cell and passes only when the check
reports the copy as not equivalent. On this netlist the cell was ``_10784_``,
and the check named ``ovl_flags[8]`` as a differing output after 25 s.

A stale netlist failed too. The first run took the ``mic_extrap`` database
that had been placed before the partitions began to register ``core_rst``
and ``ring_rst`` beside their pins. It was found not equivalent to the new
RTL, with the two new reset registers of the reference left without a
partner. The netlist written after the level was placed again passed.

A level with no placed or routed database stops ``make equiv`` with an error
before any check starts.
