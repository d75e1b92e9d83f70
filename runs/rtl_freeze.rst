RTL freeze
==========

The RTL is frozen at commit ``5f7923f``, the last change that the layout
runs called for (the sector's three-stage cell sums, the ``sector_id``
assertion and 38 sector scan chains; Sector timing closure and the frozen
outlines). From here on an RTL change needs a reason from a report, a review
or a failing test, written in its commit message.

The outlines follow from the netlists of the frozen RTL, synthesized at the
slow corner against the function constraints, as the specification derives
them (Floorplan, Partition outlines):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - logic area
     - SLVT
     - outline
   * - ``mic_sector``
     - 53,169
     - 16,421
     - 8,748 um2
     - 8.8%
     - 123.3 x 282.7 um, 13,930 um2 of rows (62.8%)
   * - ``mic_extrap``
     - 9,375
     - 2,900
     - 1,498 um2
     - 6.7%
     - 52.0 x 119.2 um, 2,365 um2 of rows (63.3%)
   * - ``kimberley_mic``
     - 20,248
     - 9,637
     - 3,335 um2
     - 0.3%
     - 605.2 x 352.7 um, 0.2135 mm2

Cell counts include the macros, and the top's leaves out its partitions.
The extrapolation partition's netlist is the same as before the freeze,
since its RTL did not change. Synthesis left a worst slack of -5.2 ps
(sector) and -21.8 ps (extrapolation) at SS with ideal clocks and its own
wire estimate, which placement closed (+19.0 ps and +47.4 ps placed).

The outline is not yet among the locked limits of the sign-off
configuration; it stands in the flow settings and the specification.
