Clock trees and routing of the partitions
=========================================

Both partitions were taken from their placed databases through the clock
tree, global and detailed routing, an ECO on the routed design and the final
stage with fill, extraction, SPEF and the GDS. The extrapolation partition
was built with ``make mic_extrap-route mic_extrap-gds mic_extrap-abstract``
at commit ``ba8ba0b``, on the netlist of commit ``4f51951``. The sector was
built from the netlist of commit ``dc50551``, in which the ring node keeps the
sector number in a ``ring_clk`` register of its own. Its stages up to detailed
routing ran under make at ``ba8ba0b``. Its ECO and final stages ran by hand
with the scripts of ``1a5ffd0`` on that routed database, and its GDS and views
by make from the result. Runs used four to six threads. Timing in this
record is at SS with the function constraints unless a corner is named. Hold
is timed at SS and FF in one session, which is sound in the partitions
because they have no generated clocks.

Clock trees
-----------

The trees are built from LVT buffers (``BUFx8`` to ``BUFx24``, ``BUFx24`` at
the root, ``BUFx12f`` at the leaves), with clock wires estimated on M5 and
the skew bounded at 30 ps. ``ring_clk`` has a tree of its own. Every port
gets a buffer before the tree. The first sign-off run of the extrapolation
partition found 19 inputs that met logic with nothing between them and the
pin (``frame``, ``lane_mu_valid``, ``ring_in_data``).

The SRAM clock pins are taken off the clock net before the tree is built and
hung on it afterwards. Each macro gets a buffer beside its clock pin, fed from
a tree net either directly or through a second buffer at that net's sink
nearest the macro. Taps are tried until the macro's clock lies 30 to 40 ps
before the mean of the flops that drive its inputs at SS and its inputs meet
hold at FF. The second condition was added when the first sector run met the
window at SS on taps from the clock port, whose long wires do not scale with
the corner, and missed hold at FF:

.. code-block:: text

   g_bank[3].u_bank.ram_wdata[110]$_DFF_P_/CLK       189.77  (FF)
   g_bank[3].u_bank.u_sram.u_ram/clk                 204.86
   library hold time                                  50.00
   slack (VIOLATED)                                   -9.32

Routing moves the taps by up to 13 ps, so the ECO stage sizes the tap
buffers again on the extracted wires and keeps the choice nearest 35 ps that
meets hold.

.. list-table:: Trees after the final stage (ps at SS, from the core_clk pin)
   :header-rows: 1

   * - level
     - core_clk insertion
     - skew
     - port registers from the mean
     - ring_clk insertion
     - macro taps, early
     - worst hold at macro inputs
   * - ``mic_extrap``
     - 135.7 to 153.0
     - 17.4
     - 10.5
     - 94.2 to 100.5
     - 36.4, 35.1
     - +11.4
   * - ``mic_sector``
     - 296.3 to 341.6
     - 45.2
     - 21.3
     - 112.5 to 118.1
     - 33.3 to 39.6
     - +3.8

The sector's tree is 8 to 10 buffers deep, because 129 clock gates with
subtrees of 40 to 149 flops are balanced against the free branches. Stronger
cells took its latest register from 355 ps to 338 ps after the tree. Routing
raised its skew from 27 ps to 45 ps, and its latest register lies 12 ps
beyond the 330 ps of the specification.

Repair
------

Setup is repaired at SS and hold at SS and FF after the tree and again on
the global routes, each once more where the other took slack. Setup repair
may rebuild logic and swap pins in these stages. With pins kept, as in
placement, the sector ended the tree stage at -57.4 ps in ``core_clk``; with
rebuilt logic the same stage ended at +6.1 ps.

The nets into the SRAM inputs stay kept from repair, and each stage checks
that the cells and flops in front of every macro are those it started with
and that the nets are still kept. The check was seen to fail on a routed
extrapolation database with a buffer put before ``addr_in[0]``:

.. code-block:: text

   macro inputs: bad_buffer is new in front of u_table.g_charge\[0\].u_sram.u_ram
   macro inputs: bad_net into u_table.g_charge\[0\].u_sram.u_ram is open to repair
   Error: bad_cone.tcl, 21 macro inputs: 2 changes in front of the macros

Scan chains pass flops that drive an SRAM input, so the next flop's SI sits
on a kept net that hold repair cannot reach. Such an SI that misses hold
after the tree gets a buffer of its own on the scan branch (none in the
extrapolation partition, 62 in the sector).

Two changes were tried and taken back. Leaving the old sector's
``sector_id`` crossing (-215 ps, out of any layout's reach) out of setup repair
let hold cells lengthen it to -525 ps, and the following run's tree came out
with 125 ps of skew. Leaving hold out of the global-route stage was not
judged before the sector's netlist changed.

The ECO stage mends hold only where it misses by under 15 ps. On the sector
it first added 3,192 hold cells against a routed miss of -41 ps, and the
incremental route then stood at 52,000 violations after five iterations, so
the run was stopped.

Results
-------

.. list-table:: After each stage (ps; hold is the worse of SS and FF)
   :header-rows: 1

   * - level
     - stage
     - setup WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
   * - ``mic_extrap``
     - placement
     - +34.0
     - 0
     -
     -
     -
     -
   * - ``mic_extrap``
     - clock tree
     - +35.9
     - 0
     - +5.6
     -
     -
     - 10,257
   * - ``mic_extrap``
     - global route
     - +43.7
     - 0
     - +7.8
     - 0
     -
     - 10,585
   * - ``mic_extrap``
     - detailed route
     - +42.6
     - 0
     - +7.7
     -
     - 0
     - 10,585
   * - ``mic_extrap``
     - final
     - +42.7
     - 0
     - +7.7
     -
     - 0
     - 10,585
   * - ``mic_sector``
     - clock tree
     - +1.6
     - 0
     - -56.4
     -
     -
     - 59,450
   * - ``mic_sector``
     - global route
     - -52.1
     - -1,542
     - -44.4
     - 0
     -
     - 60,753
   * - ``mic_sector``
     - detailed route
     - -42.1
     - -908
     - -41.1
     -
     - 0
     - 60,753
   * - ``mic_sector``
     - final
     - -29.3
     - -695
     - -41.4
     -
     - 0
     - 60,754

The sector's hold misses are port inputs, mostly ``str_data_q`` (240 of 303
ends after the tree), whose budgets start at 0 ps from the mean arrival. The
5% derates on a 310 ps tree take about 30 ps of that. Hold repair after the
tree did not finish them; on the previous netlist it noted that the rows
where their cells belong were full. Its setup misses are the bank sums (``half_ring``, ``half_core``,
``run_ring``) and the result sums, through chains of ``FAx1`` cells, where
the routed skew of 45 ps works against them. Global routing left no overflow
at either level, but laypnr reported 20% of the sector's die above what
detailed routing can fill.

Run time
--------

.. list-table:: Wall time of each stage (s)
   :header-rows: 1

   * - level
     - clock tree
     - global route
     - detailed route
     - ECO
     - final
   * - ``mic_extrap``
     - 16
     - 7
     - 7
     - 12
     - 4
   * - ``mic_sector``
     - 393
     - 1,008
     - 111
     - 50
     - 15

The sector's global-route stage ran while the machine carried other
engineers' runs. Its GDS took about 2 minutes and its three views 35 s.

Sign-off
--------

The whole sign-off of the extrapolation partition ran on the layout of
commit ``fd7586d``, which repaired no hold on global routes and otherwise
matches the final flow. It ended ``SIGNOFF PASS`` with 27 checks passed in
28 minutes, and its figures stand in ``runs/signoff.csv``. The layout of
``ba8ba0b``, from which the top's views were written, passed the slack and
electrical checks. The sector has only a slack and electrical run, because
the machine's one slot for whole runs was held by the top's run until the
end of this work.

.. list-table:: Sign-off (ps)
   :header-rows: 1

   * - level, layout
     - checks
     - setup at SS
     - hold, worst corner
     - verdict
   * - ``mic_extrap``, ``fd7586d``
     - whole
     - +51.9
     - +7.8
     - PASS
   * - ``mic_extrap``, ``ba8ba0b``
     - slack, electrical
     - +51.5
     - +5.5
     - both pass
   * - ``mic_sector``, ``1a5ffd0``
     - slack, electrical
     - -15.6
     - -39.6 (SS)
     - both fail

The extrapolation partition's whole run gave a clock latency of 142.7 ps, a
skew of 16.6 ps, ports within 10.0 ps of the mean arrival, 17.9 mW and a
static drop of 0.44%. Its first whole run, on the layout of ``3e5af29``,
failed only the netlist simulation, on an assertion of the top's
configuration link at 0 ns that fired with the synthesized netlist as well,
and the record. The simulation passed once the bench held its assertions
through reset, and the record once the run was recorded.

The sector's slack run reports:

.. code-block:: text

   setup/func/SS  -0.015625 ns, g_bank[3].u_bank.capture_core[6] to g_bank[3].u_cells.half_core[34];
                  30 of 32033 endpoints miss
   hold/func/SS   -0.039572 ns, str_data[72] to str_data_q[72]; 346 of 32031 endpoints miss
   hold/func/FF   -0.033737 ns, g_layer[2]...core_q[15] to u_result.layer_core[56]/SI;
                  1037 of 32031 endpoints miss
   slew/func/SS   36 pins over; worst g_bank[2].u_bank.u_write_gate.u_icg/SE 0.5433 ns (at most 0.32)
   port_buffers   11 ports meet logic with no buffer or pad between: scan_out[10] to scan_out[14] and 6 more

Misses and what was not checked
-------------------------------

- The sector misses setup by 15.6 ps at SS on 30 ends, hold on 346 ends at
  SS and 1,037 at FF (port inputs and scan inputs), the slew limit on 36
  pins (the ``SE`` pins of clock gates and some ``SI`` pins), and has 11
  ``scan_out`` ports without a buffer. Those chains end on flops that drive
  an SRAM input (``scan_out[10]`` on ``g_bank[11].u_bank.ram_wdata[95]``),
  whose kept nets the port buffering leaves alone. Each miss is a row of the
  pending list.
  The hold misses at the ports call for room for hold cells beside the
  south pins.
- The sector's latest register lies 341.6 ps after its clock pin at SS,
  beyond the 330 ps of the specification, and its skew is 45.2 ps.
- The sector had no whole sign-off run, so its DRC, LVS, power, drop,
  netlist simulation and equivalence of the routed netlist are unchecked.
  The extrapolation partition's final layout had no whole run either; the
  layout of ``fd7586d`` did.
- The sector's ECO and final stages ran by hand on the routed database. Its
  placement stages ran again after that route with a settings file that
  differed only by a variable that nothing read and that was then taken out,
  so make will place and route the sector again before its next views.
- Leaving hold out of the global-route stage, which its overstated clock skew
  suggests, was not judged on a full run.
- ASAP7 has no antenna rules, so ``check_antennas`` found nothing and no
  antenna repair ran.
- The SRAMs have no layout, so the GDS holds them as their LEF outlines.
