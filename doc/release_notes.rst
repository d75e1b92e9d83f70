Kimberley-MIC release notes
===========================

Release 1.0
-----------

Release 1.0 is the build that ``make release`` made from an empty folder in
a clean checkout of ``d8304de``, with the repository of the commit that
records this note, which changes no RTL, layout script, flow constraint or
sign-off configuration after ``d8304de`` and empties the pending list
(Release runs, Release 1.0). Every level ended SIGNOFF PASS in its whole
sign-off run under the release bars (``signoff run signoff/NAME.toml
--release``), the project's own measurements of that build met every
check, and ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold
     - static IR drop
     - power
   * - ``mic_sector``
     - +12.9 ps
     - +1.3 ps
     - 0.85%
     - 115.2 mW
   * - ``mic_extrap``
     - +37.1 ps
     - +4.1 ps
     - 0.51%
     - 17.9 mW
   * - ``kimberley_mic``
     - +4.0 ps
     - +6.0 ps
     - 1.45%
     - 507.2 mW (block)

Flat across the levels: setup +1.5 ps at SS, hold +15.2 ps at SS and
+3.4 ps at FF in every mode, ``core_clk`` insertion 479.5 ps and skew
83.7 ps at SS, every SRAM 33.3 to 37.8 ps ahead of its input flops, SLVT
10.1% of the block's cells, and a summed static IR drop of at most
2.31% (``u_sector2``, ``VSS``) for any partition copy.

Changes since the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's routed ECO pads each input port whose hold lies under the
  margin plus the distance from the top's mean clock arrival to the
  block's, so that the ports keep their hold margin when the block is timed
  flat. One buffer went on ``scan_in[12]``, and flat hold at SS went from
  -0.5 to +15.2 ps (review R25, Flat hold at the top's input ports). The
  partitions' layouts are byte-identical to the candidate's.
- The project's flat timing reads a scan capture mode (``test_mode`` 1,
  ``scan_en`` 0, 250 MHz) and measures the lead that a change of
  ``scan_en`` needs: 2.83 ns at SS, so the test protocol gives ``scan_en`` a
  tester cycle without a clock pulse. The chain descriptions state it, and
  the block's hand-off carries ``capture.sdc`` (review R24, Scan capture
  timing).
- ``make ci`` judges the routed timing of the sector and the top by the
  flow's final report and leaves their routed sign-off checks to the whole
  runs; a clean CI run of the release commit took 29 minutes.

What release 1.0 contains
~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL of every level, frozen at ``5f7923f``, with its reference model and
  a testbench of eleven runs.
- Constraints for the function, BIST and shift modes of every level, and
  the block's scan capture mode.
- The layout flow of every level from synthesis to the merged GDS, with the
  routed ECO, and the sign-off configurations.
- The hand-off views that ``make handoff`` gathers: GDS, SPEF of every corner
  and SDC of every mode for every level, the partitions' LEF, Liberty and
  final netlists, and the block's own LEF, Liberty at SS, TT and FF and
  hierarchical netlist.
- The integration note (Kimberley-MIC integration), the scan chain
  descriptions in ``doc/scan`` and the memory BIST procedure in the interface
  specification (Memory BIST).

Reproduction
~~~~~~~~~~~~

``make release`` from an empty folder in a clean checkout of ``11f0b89``,
whose inputs are those of the release commit ``264ad13``, ended with exit
status 0 after 5 hours 15 minutes on 2026-12-26. Every level's final DEF
was byte-identical to the release build's, every level passed under the
release bars with the same figures, the project's scripts passed, and
``make handoff`` gathered the same views (Release runs, Reproduced from a
clean checkout).

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

- Not analysed: crosstalk, electromigration, dynamic IR drop, and the SRAM
  macros beyond their one typical view, so figures that rest on them are
  estimates (Kimberley-MIC integration, Not analysed).
- No capture pattern was simulated; capture is timed by the project's flat
  timing only, not by the sign-off command, whose modes are the three that
  the requirements name.
- ``make release`` in the checkout of ``d8304de`` ended with exit status
  2, on one check: the top's committed chain description named the
  checksum of the candidate's top DEF, which the one hold buffer changed.
  The descriptions were written again from this build, and the check, the
  measurements, the netlist simulations and the hand-off views then passed
  from the release commit's scripts on the same build (Release runs).

Faults found in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults of the release RTL were found after the release and are mended
on main, with no new release yet (BIST status, window and assertion mends):

- Right after a ``bist_start``, ``STATUS`` bit 0 and ``BIST_FAIL`` of every
  node still show the previous run for about two transfers, so a host that
  polls node 0 sees done at once and can write its tables while the new run
  overwrites them.
- A ring reset a few ring cycles after a broadcast start can leave the top's
  BIST window open for good: no result is returned until another broadcast
  run or a core reset.
- A start written to one sector's node alone can fire the design assertion
  ``sector_result_expected``; the results at the port are as specified.

With release 1.0, poll no earlier than 400 ns after the start (three
transfers), follow a ring reset that comes within 3,000 core cycles of a
start by a core reset, and start BIST at node 7.

Release 1.0 candidate (earlier)
-------------------------------

The candidate for release 1.0 is the build that ``make release`` made from
an empty folder in a clean checkout of ``b93cc2e`` and judged from
``2f8a906``, whose only change is the release target (Release runs). It is
not released, because the flat timing of the whole block misses hold at SS
by 0.5 ps on one input port (review R25). That miss stands in
``signoff/pending`` as ``measure/flat_hold/ss``, and no fix has been tried
on a layout, so the requirements do not let it stand in a release.

Every level ended SIGNOFF PASS in its whole sign-off run under the release
bars. Of the project's own checks, only the flat hold above still fails.
The scan chain descriptions in ``doc/scan`` were written again from the
candidate's layouts, since the top's chains follow its new placement.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold
     - static IR drop
     - power
   * - ``mic_sector``
     - +12.9 ps
     - +1.3 ps
     - 0.85%
     - 115.2 mW
   * - ``mic_extrap``
     - +37.1 ps
     - +4.1 ps
     - 0.51%
     - 17.9 mW
   * - ``kimberley_mic``
     - +4.0 ps
     - +6.0 ps
     - 1.45%
     - 507.2 mW (block)

What the candidate contained
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL of every level, frozen at ``5f7923f``, with its reference model and
  a testbench of eleven runs.
- Constraints for the function, BIST and shift modes of every level.
- The layout flow of every level from synthesis to the merged GDS, with the
  routed ECO, and the sign-off configurations.
- The hand-off views that ``make handoff`` gathers: GDS, SPEF of every corner
  and SDC of every mode for every level, the partitions' LEF, Liberty and
  final netlists, and the block's own LEF, Liberty at SS, TT and FF and
  hierarchical netlist.
- The integration note (Kimberley-MIC integration), the scan chain
  descriptions in ``doc/scan`` and the memory BIST procedure in the interface
  specification (Memory BIST).

Changes since the previous signed-off build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO of both partitions chooses the SRAM clock tap buffers from
every LVT drive, and sizes anew a tap within 1 ps of either edge of the 30
to 40 ps lead window. Every SRAM now leads its input flops by 33.3 to
37.8 ps at SS, flat (review R22). The partitions' timing views changed with
it, so the top was placed and routed anew from its floorplan. Its setup
margin across the partition boundaries fell from +40.0 to +4.6 ps at SS.

``make signoff`` takes the sign-off command's jobs per level, four for the
sector, whose logic check holds over 31 GB. ``make release`` runs it with
the release bars, under which every level's main figures must also lie
within 2% of ``runs/signoff.csv``.

Open in the candidate
~~~~~~~~~~~~~~~~~~~~~

- Flat hold at SS is -0.5 ps from ``scan_in[12]`` into a stream register
  (review R25). The top's sign-off reads +19.0 ps on the same path, against
  a different reference register.
- Scan capture (``scan_en`` low with ``test_mode`` high) is not a timed mode,
  and the switching of ``scan_en`` is not timed, so a capture pattern's
  timing is not signed off (review R24).
- Not analysed: crosstalk, electromigration, dynamic IR drop, and the SRAM
  macros beyond their one typical view, so figures that rest on them are
  estimates (Kimberley-MIC integration, Not analysed).
- A clean ``make ci`` took 81 minutes with a whole sign-off run sharing the
  machine, against the 30 aimed at.
