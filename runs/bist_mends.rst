BIST status, window and assertion mends
=======================================

Three faults of the Release 1.0 RTL were mended in one change (``4a340fa``),
each with a bench run that fails on the release RTL and passes on the mended
one, and every level was laid out again and signed off in whole runs. The
first layout of the mended RTL failed the sector's static IR drop; the second,
with strap pairs at the SRAM row ends, passed every whole run but missed the
row fill and one SRAM clock lead, which a third layout meets (Row fill and
SRAM clock leads of the mended RTL); main's figures come from that one.

Faults and mends
----------------

STATUS and ``BIST_FAIL`` right after a start. A configuration transfer
samples the core side's status in the cycle before the core side acts on the
command that it carries, and the ring side kept the last copy. After a
``bist_start`` every node therefore read the previous run's done bit and fail
bits until the transfer after the carrying one had returned, about two
transfers later, and a host polling node 0 saw done at once. ``mic_cfg_link``
now takes the command bit that renews status and the status bits it renews.
From the command's write on the ring side until that later transfer has
returned, those bits read 0: done at node 0, done and both fail bits at node
1, done and the twelve fail bits at nodes 2 to 5.

The BIST window after a ring reset. ``mic_top_bist_watch`` closed its window
only after every partition's busy had risen and fallen. A ring reset clears a
start still held in a partition's node, so that partition never ran and the
window stayed open, with every muon dropped, until a core reset or another
broadcast run. The window now closes when the top's configuration is lost
(``cfg_ready`` low, which a ring or core reset alone causes), done stays 0,
and a partition already running keeps the top blocked through its busy.

The merge's result assertion. ``sector_result_expected`` was disabled only
while ``bist_block`` was high, but a sector flushes its lanes and results in
the cycle of its own start strobe and its busy reaches ``bist_block`` three
cycles later. A start written to a sector's node alone, which opens no top
window, fired it. A missing result is now judged six cycles late, and only if
``check_enable`` stayed high throughout. The assertion adds no logic.

Bench
-----

The three runs are listed in every level's bench as one run, ``bist_starts``,
because the sign-off command allows twelve runs. Each also runs alone
(``+test=bist_restart``, ``bist_ring_reset``, ``bist_node_start``), and the
bad cases ``bist_status_stale``, ``bist_window_ring_reset`` and
``bist_node_assertion`` put back one release mend each and must fail as their
``expected.txt`` lists (``make sim-cases``).

.. list-table::
   :header-rows: 1

   * - run
     - release RTL (``c0940c5``)
     - mended RTL
   * - ``bist_restart``: a run with a coupling fault in every macro, then a
       second start and reads of node 0 ``STATUS`` and of every node's
       ``STATUS`` and ``BIST_FAIL`` in the next ring cycles
     - node 0 ``STATUS`` 0x0015 read 87 cycles after the start; ``BIST_FAIL``
       0x0003 (node 1) and 0x0fff (nodes 2 to 5) before the run could set a
       bit
     - pass; done and idle read 3,031 cycles after the second start
   * - ``bist_ring_reset``: full traffic, a broadcast start, a ring reset of
       4 ring cycles 3, 5, 7, 10 and 12 ring cycles after it, then the
       replay, the tables and ``TABLES_LOADED``
     - in 4 of 5 trials 480 of 480 muons without a result and none processed
     - pass; every muon answered in each trial
   * - ``bist_node_start``: full traffic, ``bist_start`` written to nodes 2
       to 5 in turn, four rounds
     - ``sector_result_expected`` failed at 14.28 us in the compiled
       two-state run (the four-state run passes)
     - pass in both runs

Limits of these runs, as written:

- The assertion fault shows only in the compiled two-state run, which samples
  the ``disable iff`` condition. The four-state simulator evaluates it in the
  current cycle, in which ``bist_block`` rises as the first missing result
  arrives, so its bad case runs compiled (``tools/``).
- The ring reset falls at five chosen offsets from the start, not at every
  phase of the two clocks.
- The model accepts either outcome after a ring reset that came before every
  partition could have started, and decides whether a start at one node was
  ignored with 60 cycles of allowance around the end of that partition's
  run. ``BIST_FAIL`` after a start at one node alone is predicted but no run
  reads it, and no run reads node 0's done after an interrupted run.
- The twelve runs take 55 s in Verilator, against the 40 s that the sign-off
  command advises for gate simulation and mutants.

First layout
------------

``make synth`` and the layout of every level ran from an empty build folder
in a clean checkout of ``4a340fa``, four threads a stage, in 14 minutes to the
merged GDS of every level. Each level's final stage reports (function mode,
SS and FF):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - setup
     - hold
     - Release 1.0 (cells, setup, hold)
   * - ``mic_sector``
     - 70,130
     - 11,622.6 um2
     - +2.2 ps
     - +2.0 ps
     - 68,128, +1.5 ps, +3.4 ps
   * - ``mic_extrap``
     - 10,738
     - 1,857.8 um2
     - +28.5 ps
     - +5.8 ps
     - 10,725, +32.4 ps, +6.1 ps
   * - ``kimberley_mic``
     - 43,434
     - 6,057.5 um2
     - +8.6 ps
     - +5.4 ps
     - 41,640, +4.5 ps, +3.0 ps

The sector's netlist moved more than its RTL. Synthesis gives 53,374 cells and
8,796 um2 of logic against 53,169 and 8,748 for the release RTL, with the
layer sums' adders mapped to other cells (fewer ``FAx1`` in SLVT, more
``FAx1``, ``XOR2x2`` and ``MAJx2`` in LVT and RVT) and a worst synthesized
slack of +13.2 ps against -5.2 ps. Placement repair then resized 9,654 cells
and left the rows 76.4% full against the 76% bound (Row fill), and the
sector's SLVT share rose from 11.0% to 17.7% of its cells.

Whole sign-off runs of the first layout
---------------------------------------

``signoff run signoff/NAME.toml --record`` ran for each level in turn from a
clean checkout of ``f0940ca`` (the mended RTL, its bench and the chain
descriptions of this layout) on that build, with the jobs of ``make
signoff``.

.. code-block:: text

   SIGNOFF FAIL mic_sector (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           1 of 2 items passed, 3307 s
           fail drop/VSS: 1.2378 % (at most 1), 7.8 mV at macro_clock12360 (42.336, 192.78)
   SIGNOFF PASS mic_extrap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL kimberley_mic (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  levels       1 of 2 items passed, 0 s
           fail mic_sector: build/signoff/mic_sector/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - level
     - time
     - setup at SS
     - hold
     - IR drop (VDD, VSS)
     - power
     - mutants (all, control)
     - verdict
   * - ``mic_sector``
     - 84 min
     - +11.8 ps
     - +1.3 ps
     - 0.96%, 1.24%
     - 116.4 mW
     - 100%, 95%
     - SIGNOFF FAIL (ir)
   * - ``mic_extrap``
     - 14 min
     - +31.4 ps
     - +4.3 ps
     - 0.36%, 0.45%
     - 18.0 mW
     - 96.7%, 85%
     - SIGNOFF PASS
   * - ``kimberley_mic``
     - 131 min
     - +2.5 ps
     - +3.8 ps
     - 1.46%, 1.47%
     - 512.3 mW
     - 96.7%, 95%
     - SIGNOFF FAIL (levels)

Line and branch coverage: sector 100% and 99.1%, extrapolation 100% and
99.5%, top 100% and 99.5%. The top's one failure is its levels check, which
reads the sector's run. Gate simulation of every bench run, the new one included, passed at
every level.

The sector's drop. Both rails peak at one spot: ``clkbuf_3_0_0_core_clk``
drops 6.05 mV on VDD and ``macro_clock12360`` 7.8 mV on VSS, at x = 41.1 to
42.3 um, y = 192.2 to 192.8 um. Within 2.4 by 1.6 um at the end of that row
stand seven clock drivers and 16 repair buffers. Four are tree buffers
(``clkbuf_2_1_0`` and ``clkbuf_3_0_0`` of the upper levels, a ``BUFx8`` of
level 2 and a leaf buffer), and three drive SRAM clocks (bank 5's own
``BUFx12f`` and the far tap buffers of banks 4 and 9). The rows end at
x = 42.9 um, at the 2 um halo of bank 5, whose clock pin sits at its top left
corner there. The M1 and M2 rails of these rows run from x = 20.7 to 42.9 um, so
the M5 pair at x = 44.6 and 44.8 um, in the halo, does not reach them, and
the whole cluster is fed through the rails from the pair at x = 39.2 and
39.4 um. The Release 1.0 sector, laid out again from
``c0940c5`` to the same DEF (sha1 ``5d522a70``), has only bank 5's own clock
buffer in that place, so the cluster comes from where the new placement put
the upper tree levels and the far taps. No single offset of the M5 straps
(pitch 5.4 um) puts a pair inside every row end beside the SRAM halos (x =
20.7, 42.9, 80.4 and 102.6 um), so a grid fix needs straps of their own
there. The same tap is the one that the routed ECO could not bring into its
window: bank 5 leads its input flops by 25.1 ps
(25.8 ps flat) against the planned 30 to 40 ps, in every sector copy. Both
remained open on this layout; the second layout below feeds every such row
end from a strap pair of its own.

Project scripts on the first layout
-----------------------------------

- ``make -k equiv scan-sim xprop-sim scan-description-check mbist-fault``:
  every level's final netlist equivalent to the RTL, scan shift and the
  four-state reset runs passed, the shift agreed with the new chain
  descriptions at every level, and BIST took 3,361 cycles with each planted
  fault on its own macro's bit and no other.
- ``make measure``: flat setup +2.2 ps at SS, flat hold +15.8 ps at SS and
  +2.0 ps at FF in every mode, insertion 477.4 ps, skew 88.8 ps, port
  registers within 21.4 ps of their level's mean, SLVT 15.7% of the block's
  cells, channels 11.96 to 11.98 um. Failed: ``sram_lead`` (bank 5 of each
  sector, above) and ``utilization/mic_sector`` (76.4%). The summed drop of a partition copy and the top
  (``make ir-sum``) is at most 2.70% (``u_sector2``, VSS) against 3%.
- ``make handoff handoff-check``: every view gathered, 7,344 arcs at each
  corner and 2,076 pins compared, 0 failed.

Second layout: strap pairs at the SRAM row ends
-----------------------------------------------

The sector's drop was mended in its grid (``a29f56d``). ``row_end_straps.tcl``
adds a VDD and VSS pair on M5 just inside every row end beside an SRAM halo,
at x = 20.92, 42.418, 80.57 and 102.068 um, each copied with its vias from the
nearest regular pair of the same channel. It runs at the start of global
routing, so placement and the clock tree stay as they were: the sector's
``8_detail`` and ``9_cts`` DEFs came out byte-equal to the first layout's
(sha256 ``9db57cd4`` and ``e07c5d8d``), and the extrapolation partition,
which sets no pairs, came out equal to its first layout's DEF (sha256
``8dedc182``). An earlier try that added the pairs in the grid stage moved
placement, and the clock tree stage then found no tap for bank 7 in its
window (the routed stage was not reached).

Before the layout ran, the flow's own grid analysis (``analyze_power_grid``,
activity 0.2 at every input, fed at every M6 pin) on the first layout's
routed sector with the pairs added read 0.62% on VSS and 0.66% on VDD at the
spot that sign-off had reported, against 1.95% and 1.66% without them.

On the new routes the sector's ECO reached -0.06 ps and its final stage read
-0.2 ps at SS, which ``make measure`` repeated as the block's flat setup. The
ECO stage now repairs a level whose routed setup is under 2 ps to a 2 ps
margin (``a984848``); the sector's ECO then reached +2.97 ps. The top's
stages after its floorplan did not rerun on the sector's new views, because
only the first stage summed them. The top's databases were removed and it was
laid out again from its second stage on the new views, and every stage now
sums the views (``b186720``).

Final stage of each level (function mode, SS and FF):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - setup
     - hold
   * - ``mic_sector``
     - 70,263
     - 11,612.8 um2
     - +2.9 ps
     - +2.0 ps
   * - ``mic_extrap``
     - 10,738
     - 1,857.8 um2
     - +28.5 ps
     - +5.8 ps
   * - ``kimberley_mic``
     - 40,585
     - 5,861.5 um2
     - +2.1 ps
     - +6.8 ps

No level has a router violation. Placement is that of the first layout, so the
sector's rows stay 76.4% full. Bank 5's clock tap is the one of the first
layout too, and the routed ECO again found no drive of its buffer that brings
it into the window: bank 5 of every sector leads its input flops by 28.6 ps
flat at SS (least 24.4, most 39.7 ps over its 166 flops), against 25.8 ps on
the first layout. Its buffer hangs on a tree net at the row end beside the
bank; a tap on another net needs the clock tree stage again, which moves
placement.

Whole sign-off runs of the second layout
----------------------------------------

``signoff run signoff/NAME.toml --record`` ran for each level in turn on that
build, the sector from a clean checkout of ``676d69d`` and the other two from
one of ``b186720``, with the jobs of ``make signoff``. The sign-off inputs of
both commits equal main's.

.. code-block:: text

   SIGNOFF PASS mic_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 3291 s
           drop/VDD: 0.41937 % (at most 1), 2.64 mV at clkbuf_leaf_23_core_clk (90.18, 272.43)
           drop/VSS: 0.45603 % (at most 1), 2.87 mV at clkbuf_leaf_149_core_clk (86.022, 51.84)
   SIGNOFF PASS mic_extrap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kimberley_mic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  levels       2 of 2 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - level
     - time
     - setup at SS
     - hold
     - IR drop (VDD, VSS)
     - power
     - mutants (all, control)
     - verdict
   * - ``mic_sector``
     - 89 min
     - +12.0 ps
     - +1.6 ps
     - 0.42%, 0.46%
     - 116.5 mW
     - 100%, 95%
     - SIGNOFF PASS
   * - ``mic_extrap``
     - 15 min
     - +31.4 ps
     - +4.3 ps
     - 0.36%, 0.45%
     - 18.0 mW
     - 96.7%, 85%
     - SIGNOFF PASS
   * - ``kimberley_mic``
     - 125 min
     - +13.3 ps
     - +3.4 ps
     - 1.46%, 1.47%
     - 512.2 mW
     - 96.7%, 95%
     - SIGNOFF PASS

The sector's drop now peaks at ``clkbuf_leaf_149_core_clk`` (VSS, 2.87 mV at
86.0, 51.8 um) and ``clkbuf_leaf_23_core_clk`` (VDD, 2.64 mV at 90.2,
272.4 um), leaf buffers inside the east channel; at the row end beside bank 5
that failed before, ``clkbuf_leaf_9_core_clk`` reads 0.41% on each rail.
Line and branch coverage: sector 100% and 99.1%, extrapolation 100% and
99.5%, top 100% and 99.5%. Gate simulation of every bench run passed at every
level. The extrapolation partition's DEF is the first layout's, and its run
gives the same figures as on that layout.

Project scripts on the second layout
------------------------------------

- ``make -k equiv scan-sim xprop-sim scan-description-check mbist-fault`` on
  the layout of ``a29f56d`` (before the ECO margin) passed: every level's
  final netlist equivalent to the RTL, scan shift and the four-state reset
  runs, the shift against the chain descriptions, and BIST with each planted
  fault on its own macro's bit. After the ECO margin and the top's new layout,
  the checks that read those netlists ran again:equivalence, scan shift and
  four-state reset, the shift against the chain descriptions (the sector's and
  the top's written again) and BIST with planted faults, 3,361 cycles, all
  passed.
- ``make measure``: flat setup +2.9 ps at SS, flat hold +13.4 ps at SS and
  +2.0 ps at FF in every mode, insertion 479.6 ps, skew 84.6 ps, port
  registers within 19.4 ps of their level's mean, SLVT 16.6% of the block's
  cells (sector 18.4%, top 7.9%), channels 11.96 to 11.98 um. Failed:
  ``sram_lead`` (bank 5 of each sector at 28.6 ps) and
  ``utilization/mic_sector`` (76.4%). The summed drop of a partition copy and the top
  (``make ir-sum``) is at most 1.92% (``u_sector2``, VSS) against 3%.
- ``make handoff handoff-check``: every view gathered, 7,344 arcs at each
  corner and 2,076 pins compared, 0 failed.

Runs that stopped on the way
----------------------------

- The first whole run of the sector stopped at its design check, since the
  three new runs made fourteen bench runs against the command's twelve. They
  were joined into ``bist_starts`` (``f0940ca``) and every run started again.
- The first clean CI run of the mended RTL failed at the sector's floorplan
  rule ``placed_utilization`` (76.4% against 76%), which now stands in the
  pending list.
- The second failed at the bad case ``scan_joined_chains``: in the new
  extrapolation layout chain 3 begins at ``test_bist_busy$_SDFF_PP0_``, a
  legal plain name that the netlist writes escaped, and the netlist editor
  looked only for the plain form. It now tries both. The case
  ``scan_description_swap`` still failed as intended, with its swapped flops
  at positions 201 and 202 of chain 4, and its listed line now names 202.
- The first whole run of the sector on the strap build (from ``4738006``)
  was stopped after about ten minutes, when ``make measure`` read the block's flat
  setup at -0.2 ps; the ECO margin followed.
- The second (from ``a984848``) passed both drops in its ir check but failed
  that check on the pending row ``mic_sector:ir:drop/VSS``, under which
  nothing failed any more. It was stopped there, that row and the top's
  ``levels`` row were taken out (``676d69d``), and the run started again.
- A clean CI run of ``b186720`` was stopped after four minutes, when it and
  the sector's whole run filled the memory and 7 GB of swap; it ran again
  beside the extrapolation partition's and the top's runs and passed in 30
  minutes.
