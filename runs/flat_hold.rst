Flat hold at the top's input ports
==================================

The flat measurements of the release build failed hold at SS in every mode
by 0.5 ps, on the scan input ``scan_in[12]`` into a top flop. The top's own
timing, with the partitions as views, gives the same path 16 to 19 ps of hold.
A change to the top's routed ECO pads such ports against the flat reference
as well. On a copy of the release build it brought every item of the flat
timing to a pass. The change was first kept as a patch against ``flow/eco.tcl``
while the top's whole sign-off run on the new layout was outstanding; it now
stands in ``flow/eco.tcl`` (review R25). The runs below were made with the
patch; the build with the change applied is recorded in Release runs.

Cause
-----

Every port budget counts from the register nearest the mean clock arrival of
all registers (``at_mean_arrival``). At the top with views that mean is the
top's own. Flat, it also counts the 67,658 registers of the partitions, whose
means lie below the top's at SS, so the reference register is clocked earlier
and the minimum input delay of 0 ps starts earlier. The flat path, function
mode at SS:

.. code-block:: text

   u_sector2/g_bank[5].u_bank.capture_data[121]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   412.41
   0.00  412.41 v input external delay
   ...
   8.97  513.12 v g_quadrant[0].u_stream.str_data[412]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   1.18  494.11 ^ g_quadrant[0].u_stream.str_data[412]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   9.49  513.60   library hold time
                          -0.48   slack (VIOLATED)

The top's own reference at SS is ``g_quadrant[2].u_east_link.g_stage[3].word[93]``.
Both references and both means were timed in the flat design (function mode,
every level's SPEF, arrival midway between early and late for the means, early
arrival for the references):

.. list-table:: Top's mean and flat mean, and the two reference registers (ps)
   :header-rows: 1

   * - corner
     - top's mean
     - flat mean
     - difference
     - top's reference, early
     - flat reference, early
     - difference
   * - SS
     - 460.9
     - 446.2
     - 14.7
     - 428.3
     - 412.4
     - 15.9
   * - TT
     - 339.5
     - 335.6
     - 3.8
     - 314.1
     - 311.7
     - 2.4
   * - FF
     - 271.4
     - 274.3
     - -3.0
     - 250.7
     - 255.3
     - -4.6

Flat, the sectors' means are 438.4 to 448.3 ps and the extrapolation
partition's 461.5 ps at SS. At FF the flat reference is later than the top's,
so the flat check is the easier one there.

Change
------

The top's part of the routed ECO computes, for each clock and corner, the
distance from the mean of the top's flops to the mean of every level. A
partition counts with its register count from its own final report, at its pin
arrival plus the middle of its view's earliest and latest sink. The earliest
sink is an SRAM tap, so this mean comes out early and the distance errs
large (22.9 ps at SS against 14.7 ps measured). Each input port path then has
a hold floor of the hold margin plus that distance where it is positive. Ends
under the floor get ``BUFx2_ASAP7_75t_R`` hold buffers in front of the end
pin, one at a time, as long as setup at SS keeps the port setup margin of
10 ps. The padding runs after the port padding trims, inside the incremental
route, so the trims keep their own rule.

.. code-block:: text

   port hold: core_clk at SS, top mean 460.9 ps, flat mean 438.0 ps, offset 22.9 ps
   port hold: core_clk at FF, top mean 271.4 ps, flat mean 271.6 ps, offset -0.3 ps
   port hold: ring_clk at SS, top mean 348.5 ps, flat mean 354.8 ps, offset -6.3 ps
   port hold: ring_clk at FF, top mean 219.5 ps, flat mean 228.2 ps, offset -8.6 ps
   port hold: scan_in[12] to g_quadrant[0].u_stream.str_data[412]$_DFF_P_/SI, 1 buffers, hold 48.2 ps at SS, 28.3 ps at FF, setup 132.1 ps at SS

One port fell under its floor (27.9 ps at SS) and took one buffer.

Results
-------

.. list-table:: Before and after (ps)
   :header-rows: 1

   * - item
     - before
     - after
   * - flat hold at SS, every mode
     - -0.5
     - 15.2
   * - flat hold at FF, every mode
     - 3.4
     - 3.4
   * - flat setup at SS, function and BIST
     - 1.5
     - 1.5
   * - top's final setup at SS
     - 4.5
     - 4.5
   * - top's final hold at SS
     - 11.2
     - 16.1
   * - top's final hold at FF
     - 3.0
     - 3.0
   * - ``scan_in[12]`` hold at SS in the top's final stage
     -
     - 43.1
   * - top's cells
     - 41,639
     - 41,640

The worst flat hold at SS is now inside the sectors. The clock report passes
in every mode and corner.

The runs used a copy of the release build's layouts, with the top's ECO,
final and GDS stages run again (make's ``-o`` held the partitions' ECO
databases as built, since ``flow/eco.tcl`` is an input of their stage too),
and ``make measure`` on the result.

The sign-off command's slack check (``signoff run --only slack,clocks``) ran
on the patched top. It passed 63 of 63 items, with the same worst setup
(+4.0 ps at ``g_quadrant[2].u_stream.cal_word[361]``, SS) and worst hold
(+6.0 ps at ``g_quadrant[1].u_stream.str_data[31]``, FF) as the release
run, so the one buffer moves no worst path. The clocks check of that run
was stopped unfinished for want of time.

Applying the patch reruns the partitions' ECO stage, since ``flow/eco.tcl``
is one of its inputs. With the patch applied to ``69e2c33``, the ECO stages
of both partitions ran again on copies of the release build's layouts
(2.6 minutes) and wrote databases byte-identical to the release build's, so
their final stages, views and GDS did not run again.

Unchecked
---------

The top's final hold at FF, 3.0 ps at
``g_quadrant[2].u_stream.cal_word[26]$_DFF_P_/D``, is under the hold margin of 5 ps before and after this
change. The ECO's own timing gives it 6.2 ps, and the final extraction takes
about 3 ps off. Sign-off reads +6.0 ps as the worst hold of the top. The static IR item of the flat measurements was not run, for
want of a sign-off IR run of this top. The whole sign-off run of the new top
was not made.

Applied
-------

The change stands in ``flow/eco.tcl`` from ``d8304de``, which also takes a
hold buffer out only by its name, so that an empty match can never strip
every buffer. ``make release`` built every level from an empty folder in a
clean checkout of that commit (Release runs, Release 1.0). The partitions'
final DEFs are byte-identical to the release candidate's, and so is the
top's routed database before the ECO. The top's ECO printed the same
offsets and the same one buffer as on the copy:

.. code-block:: text

   eco: routed worst setup -8.912 ps, hold 6.184 ps, 0 macro taps sized anew, 0 scan buffers to move
   eco: worst setup 4.486 ps, hold 6.184 ps without 696 hold buffers on input ports
   port hold: scan_in[12] to g_quadrant[0].u_stream.str_data[412]$_DFF_P_/SI, 1 buffers, hold 48.2 ps at SS, 28.3 ps at FF, setup 132.1 ps at SS
   eco: 1 hold buffers on input ports under their floor

``make measure`` on that build passed every item, with flat hold +15.2 ps at
SS and +3.4 ps at FF in every mode (Flat measurements, Release 1.0 build).
The top's whole sign-off run under the release bars passed on that build,
with the candidate's worst setup (+4.0 ps) and hold (+6.0 ps), and its
clocks check passed 24 of 24 items. The row ``measure/flat_hold/ss`` left
``signoff/pending``.
