Release runs
============

Release 1.0
-----------

Release 1.0 differs from the candidate below in one change to the top's
routed ECO, which pads input ports against the block's mean clock arrival
as well (Flat hold at the top's input ports, review R25). ``make release``
ran in a clean checkout of ``d8304de``, the commit that applies it, with an
empty build folder and four threads for every layout stage. From the empty
folder to the merged GDS of every level took 17.5 minutes, and every
partition database and DEF is byte-identical to the candidate's. The top's database
is identical up to detailed routing; its ECO added the one hold buffer on
``scan_in[12]`` (41,640 cells against 41,639).

.. list-table::
   :header-rows: 1

   * - level
     - jobs
     - time
     - setup at SS
     - hold
     - IR drop
     - power
     - verdict
   * - ``mic_sector``
     - 4
     - 83 min
     - +12.9 ps
     - +1.3 ps
     - 0.85%
     - 115.2 mW
     - SIGNOFF PASS
   * - ``mic_extrap``
     - 6
     - 16 min
     - +37.1 ps
     - +4.1 ps
     - 0.51%
     - 17.9 mW
     - SIGNOFF PASS
   * - ``kimberley_mic``
     - 10
     - 156 min
     - +4.0 ps
     - +6.0 ps
     - 1.45%
     - 507.2 mW
     - SIGNOFF PASS

.. code-block:: text

   signoff 1.6d: mic_sector (block, asap7); logs in .../signoff/mic_sector
   PASS  slack        54 of 54 items passed, 1780 s
   PASS  ir           2 of 2 items passed, 3391 s
   PASS  mutants      2 of 2 items passed, 4636 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=115.23 ... setup_slack_ns=0.012853 hold_slack_ns=0.001252 ...
   SIGNOFF PASS mic_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: mic_extrap (block, asap7); logs in .../signoff/mic_extrap
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=17.904 ... setup_slack_ns=0.037058 hold_slack_ns=0.00412 ...
   SIGNOFF PASS mic_extrap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: kimberley_mic (block, asap7); logs in .../signoff/kimberley_mic
   PASS  slack        63 of 63 items passed, 4281 s
   PASS  ir           2 of 2 items passed, 8873 s
   PASS  routing      6 of 6 items passed, 9372 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=507.21 ... setup_slack_ns=0.003992 hold_slack_ns=0.006003 ...
   SIGNOFF PASS kimberley_mic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The three runs took 255 minutes, against 300 for the candidate's, with one
clean CI run beside the sector's run for over an hour, and a second beside
the extrapolation partition's run and the first quarter hour of the top's. Every level passed under the release bars, the record
check within 2% of the committed figures at every level, and the top's
levels check on the partitions' runs of the same build. The sector's,
the extrapolation partition's and the top's figures equal the candidate's
to the printed digit: the one buffer moves no worst path of the top.

``make release`` then ran the project's scripts on the same build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``equiv``
     - every level's final netlist equivalent to the RTL
   * - ``measure``
     - every item passed: flat hold +15.2 ps at SS and +3.4 ps at FF in
       every mode, flat setup +1.5 ps at SS, summed IR drop at most 2.306%
       (``u_sector2``, ``VSS``)
   * - ``scan-sim``, ``xprop-sim``
     - scan shift through every chain and the four-state reset runs passed
       at every level
   * - ``scan-description-check``
     - the shift agreed with the description at every level; the top's
       committed description failed the comparison, since it names the
       checksum of the candidate's top DEF, and the one buffer changed the
       DEF (the chains' order is unchanged)
   * - ``mbist-fault``
     - a planted fault set its own macro's bit and no other at every level,
       3,361 cycles to the done status
   * - ``handoff-check``
     - 7,344 arcs at each corner and 2,076 pins compared, 0 failed

``make release`` took 4 hours 41 minutes from the empty folder and ended
with exit status 2, on the top's chain description alone.

What ran again from the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release commit is the one that records this section. After
``d8304de`` it changes no RTL, layout script, flow constraint or sign-off
configuration (``signoff/*.toml``), so its ``make`` rebuilds the same
layouts. It writes the chain descriptions again from this build,
adds the project's scan capture mode (Scan capture timing), CI's
composition and the records, and empties ``signoff/pending``. From its
scripts, on the same build, these ran and passed:

- ``make -k equiv scan-sim xprop-sim scan-description-check mbist-fault``
  (20 minutes, beside the top's run): every level equivalent, every shift
  and reset run passed, the descriptions equal to those written from the
  final netlists and the shift agreeing with them, 3,361 BIST cycles with
  each planted fault on its own bit.
- ``make measure`` into a folder of its own (7.5 minutes, and the summed IR
  drop after the top's run): every item passed, with the capture mode
  (Flat measurements, Release 1.0 build).
- ``make handoff handoff-check`` (2.8 minutes): every view gathered from
  this build, the block's with ``capture.sdc``; the check compared 7,344
  arcs at each corner and 2,076 pins, 0 failed, with the same largest
  differences as on the candidate.

The three whole sign-off runs were run again later from a clean checkout
(Reproduced from a clean checkout).

Reproduced from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` ran again in a clean checkout of ``11f0b89`` with an empty
build folder and a 16 GB swap file beside the sector's run. That commit
follows the release commit ``264ad13`` with changes to four documents only,
so its inputs are those of the release. It started at 07:13 UTC on
2026-12-26 and ended with exit status 0 after 5 hours 15 minutes.

Every level's final DEF is byte-identical to the Release 1.0 build's (sha1
``5d522a70`` sector, ``a43b684e`` extrapolation, ``c285c56b`` top), and the
chain descriptions committed at the release name these checksums. From the
empty folder to the merged GDS of every level took 18.3 minutes.

.. list-table::
   :header-rows: 1

   * - level
     - jobs
     - time
     - setup at SS
     - hold
     - IR drop
     - power
     - verdict
   * - ``mic_sector``
     - 4
     - 102 min
     - +12.9 ps
     - +1.3 ps
     - 0.85%
     - 115.2 mW
     - SIGNOFF PASS
   * - ``mic_extrap``
     - 6
     - 17 min
     - +37.1 ps
     - +4.1 ps
     - 0.51%
     - 17.9 mW
     - SIGNOFF PASS
   * - ``kimberley_mic``
     - 10
     - 163 min
     - +4.0 ps
     - +6.0 ps
     - 1.45%
     - 507.2 mW
     - SIGNOFF PASS

.. code-block:: text

   signoff 1.6d: mic_sector (block, asap7); logs in .../signoff/mic_sector
   PASS  slack        54 of 54 items passed, 2278 s
   PASS  ir           2 of 2 items passed, 3614 s
   PASS  mutants      2 of 2 items passed, 5050 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=115.23 ... setup_slack_ns=0.012853 hold_slack_ns=0.001252 ...
   SIGNOFF PASS mic_sector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: mic_extrap (block, asap7); logs in .../signoff/mic_extrap
   figures: ... power_mw=17.904 ... setup_slack_ns=0.037058 hold_slack_ns=0.00412 ...
   SIGNOFF PASS mic_extrap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: kimberley_mic (block, asap7); logs in .../signoff/kimberley_mic
   PASS  slack        63 of 63 items passed, 4024 s
   PASS  ir           2 of 2 items passed, 8814 s
   PASS  routing      6 of 6 items passed, 9742 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=507.21 ... setup_slack_ns=0.003992 hold_slack_ns=0.006003 ...
   SIGNOFF PASS kimberley_mic: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Each run's report gives 115 figures, and every one equals the Release 1.0
build's except the RTL simulation's run time: setup and hold slack, static
IR drop (0.854%, 0.506% and 1.452%), power, cells, areas and wire length
among them. The sector's run took 102 minutes
against 83, with the machine to itself, and the top's 163 against 156.

The lock item was not applicable in these runs, because the command looks
for the locked limits beside the checkout, and none lie beside one in the
cache folder. ``signoff run signoff/NAME.toml --only lock`` on the same
limits files, from the project's working checkout, passed at every level
(2 of 2 items).

The project's scripts in the same ``make release`` passed: every level's
final netlist equivalent to the RTL, scan shift and the four-state reset
runs, the shift against the committed chain descriptions at every level,
3,361 BIST cycles with each planted fault on its own macro's bit and no
other, and ``handoff-check`` (7,344 arcs at each corner, 2,076 pins, 0
failed). The measurements' reports (flat timing in four modes at SS and
FF, clock reports, cell report, summed IR drop) equal the Release 1.0
build's line for line apart from the tools' run times, so every figure of
Flat measurements, Release 1.0 build, stands for this build as well.

``make handoff`` then gathered every view from this build in 8 seconds.
All 37 files equal the Release 1.0 build's byte for byte, apart from the
three GDS files, whose records differ only in the library and structure
dates.

CI of the release
~~~~~~~~~~~~~~~~~

A clean checkout of ``c87da88`` (empty build and home folders, ``.ci/run``)
passed in 69 minutes beside the sector's run; the routed sign-off checks of
the sector and the top took 19 and 44 minutes of it. With those left to the
whole runs (``d92068a``), a clean CI run passed in 31 minutes beside the
extrapolation partition's and the top's runs: 23 minutes for synthesis, the function checks and the layouts to
GDS, 3 for the routed checks of the extrapolation partition, 5 for
equivalence, the netlist simulations and the bad cases. A clean checkout of
the release commit ``264ad13`` then passed ``.ci/run`` in 29 minutes with
the machine to itself, with the same final slacks (sector +1.5 and +3.4 ps,
extrapolation +32.4 and +6.1 ps, top +4.5 and +3.0 ps, setup and hold).


Release candidate (earlier)
---------------------------

The release candidate is the first build with the routed ECO that sizes
every SRAM clock tap from the full set of LVT tap buffers (SRAM clock
leads). ``make release`` builds every level from a clean checkout and runs
the whole sign-off of each with the release bars (``signoff run
signoff/NAME.toml --release``), partitions first, then the project's own
measurements, the netlist simulations and the hand-off views' check.

Build from an empty folder
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``make release`` ran in a clean checkout of ``b93cc2e`` with an
empty build folder, four threads for every layout stage. Synthesis of the
three levels took 36 s, the partitions reached GDS in 15 minutes side by
side, and the top 7.5 minutes after them: 23 minutes from the empty folder
to the merged GDS.

The synthesized netlists of every level, and the partitions' databases up
to detailed routing, are byte-identical to those of the previous final build
(Whole runs of the final build, in the top's sign-off record). The
partitions' ECO and later stages differ by the new tap sizes. Their timing
views changed with them, so the top was placed and routed anew from its
floorplan on.

Its three sign-off runs stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
since the target asked for ``--release`` and ``--record`` together. The
release target now applies the release bars alone, and its runs compare
their main figures with the committed ``runs/signoff.csv`` (within 2%, and
2% of the period for a slack). ``make release`` then ran again in the same
checkout, moved to ``2f8a906``, whose only change is that target, and with
the same build folder. It rebuilt nothing, since no stage's inputs had
changed, and went straight to the sign-off runs.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - jobs
     - time
     - setup at SS
     - hold
     - IR drop
     - power
     - verdict
   * - ``mic_sector``
     - 4
     - 116 min
     - +12.9 ps
     - +1.3 ps
     - 0.85%
     - 115.2 mW
     - SIGNOFF PASS
   * - ``mic_extrap``
     - 6
     - 17 min
     - +37.1 ps
     - +4.1 ps
     - 0.51%
     - 17.9 mW
     - SIGNOFF PASS
   * - ``kimberley_mic``
     - 10
     - 167 min
     - +4.0 ps
     - +6.0 ps
     - 1.45%
     - 507.2 mW
     - SIGNOFF PASS

.. code-block:: text

   signoff 1.6d: mic_sector (block, asap7); logs in .../signoff/mic_sector
   PASS  record       20 of 20 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 5627 s
   SIGNOFF PASS mic_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: mic_extrap (block, asap7); logs in .../signoff/mic_extrap
   figures: ... setup_slack_ns=0.037058 hold_slack_ns=0.00412 ...
   SIGNOFF PASS mic_extrap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: kimberley_mic (block, asap7); logs in .../signoff/kimberley_mic
   PASS  slack        63 of 63 items passed, 4440 s
   PASS  ir           2 of 2 items passed, 7939 s
   PASS  routing      6 of 6 items passed, 9982 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=507.21 ... setup_slack_ns=0.003992 hold_slack_ns=0.006003 ...
   SIGNOFF PASS kimberley_mic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every level passed under the release bars, with the record check within
2% of the committed figures and the top's levels check on the partitions'
runs of the same build. The top's run took 167 minutes, against 147 for the
previous top, while other work shared part of the machine.

The top, placed anew on the partitions' new views, reads setup +4.0 ps
(+6.8 ps before) and hold +6.0 ps (+4.3 ps), and its cells went from 42,726
to 41,639 in the flow's final report.

The sector's run took 116 minutes against 87 in the previous build's,
because a clean CI run shared the machine for most of it. Its logic check
again held over 31 GB, and a 16 GB swap file stood beside it. The sector's
setup moved from +12.1 to +12.9 ps and the extrapolation partition's hold
from +6.7 to +4.1 ps, both with the new tap sizes, and every main figure
stayed within the record.

Project checks
~~~~~~~~~~~~~~

``make measure`` ran on the same build while the top's sign-off run went on
(6 minutes, four threads). Every SRAM now leads the flops that drive its
inputs by 30 to 40 ps at SS, against eight outside before. The flat
clock figures are 479.5 ps of insertion and 83.7 ps of skew at SS, and
the SLVT share of the block is 10.1%.

Flat hold at SS fails by 0.5 ps, on one path in every mode:

.. code-block:: text

   FAIL flat_hold/func/ss: worst -0.5 ps against 0.0 ps
     kimberley_mic  -0.5  scan_in[12] -> g_quadrant[0].u_stream.str_data[412]$_DFF_P_/SI
   PASS flat_hold/func/ff: worst 3.4 ps against 0.0 ps
   PASS flat_setup/func/ss: worst 1.5 ps against 0.0 ps

The path is the top's own, from the scan input port through three slew
buffers into a stream register's scan input. The top's sign-off times the
same path with 19.0 ps of hold slack at SS. The two differ in the
register that the port budget is referred to. The constraints refer every
input and output delay to the register whose clock arrival is nearest the
mean of all registers. With the partitions as timing views, that mean is
the top's own (460.9 ps at SS). In the flat design it also counts the
partitions' 70,000 registers, whose arrivals lie lower (438 to 448 ps for
the sectors' means), so the reference register is clocked earlier and the
0 ps minimum input delay starts earlier. The top's flow repairs hold against its own reference and does not see
this shift. The
previous top, placed against the earlier partition views, had 4.3 ps on
the same measurement.

A change to the top's routed ECO pads such ports against the block's mean
as well. On a copy of this build it added one buffer and brought flat hold
at SS to +15.2 ps (Flat hold at the top's input ports). It needs the top's
whole run on the new layout and was not applied in this candidate. The miss
stands in ``signoff/pending`` as ``measure/flat_hold/ss``.

After the three runs, ``make release`` went on to the project's scripts on
the same build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``equiv``
     - every level's final netlist equivalent to the RTL
   * - ``measure``
     - flat hold at SS -0.5 ps (above), every other item passed; summed IR
       drop at most 2.306% (``u_sector2``, ``VSS``) against 3%
   * - ``scan-sim``, ``xprop-sim``
     - scan shift through every chain and the four-state reset runs passed
       at every level
   * - ``scan-description-check``
     - failed at every level: the shift agreed with the description written
       from the final netlists, but the committed descriptions named the
       previous layouts, and the top's chains had new orders with its new
       placement
   * - ``mbist-fault``
     - a planted fault set its own macro's bit and no other at every level,
       3,361 cycles to the done status
   * - ``handoff-check``
     - 7,344 arcs at each corner and 2,076 pins compared, 0 failed

``make release`` took 5 hours 9 minutes and ended with exit status 2, on the
flat hold and the chain descriptions. The descriptions were written again
from this build by ``make scan-description`` and committed, and
``make scan-description-check`` then passed at every level (59 s). ``make
handoff handoff-check`` had run on the same build while the top's run went
on (2.8 minutes) and gathered every hand-off view.


CI
~~

A clean checkout of ``2f8a906`` with an empty build folder and an empty home
folder ran ``.ci/run`` (which installs its packages and calls ``make ci``).
It passed in 81 minutes, while the sector's whole sign-off run shared the
machine.
