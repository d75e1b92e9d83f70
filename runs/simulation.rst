Netlist simulation and coverage
===============================

Every level was simulated at gate level in four states, with the kit's cell
models and without cell timing, and the SRAM macros ran on the project's
``fakeram_256x128`` model. The netlists were written from each level's placed
DEF, which carries the stitched scan chains. The top ran with its partitions
as their own placed netlists, so its chains pass through the partitions'
chains. The scripts are those of commit ``7b9f9fc``, run with ``make -s
scan-sim``, ``make -s xprop-sim`` and ``make -s sim-cases`` on two threads,
after their earlier outputs in ``build/sim`` had been removed. The placed
DEFs were those of the build folder at 16:40 and 16:41, from the RTL of
commit ``4f51951``.

A netlist other than the placed one is given as ``SIM_NETLIST_LEVEL`` (for
example ``SIM_NETLIST_mic_extrap=build/mic_extrap/place/13_final.v``), and
``SIM_BUILD`` keeps its runs apart. The LVT and SLVT cell models are the
kit's RVT models under the other names. The simulator and its options are
given in ``tools/``.

Scan shift
----------

The chains are first traced in the netlist, from each ``scan_out`` bit back
to a ``scan_in`` bit. A chain may pass buffers, inverters, the AND gate that
holds the top's own scan outputs at 0 outside shift, the SI to QN path of
each scan flop and the chains of the partitions. The trace fails when a chain
meets any other cell, an undriven net or a constant, when it enters at
another index than the one it leaves at, when it holds more than 500 flops,
when two chains share a flop or when a scan flop of the level lies on no
chain. It prints every chain's length and whether the chain inverts, and it
writes a table of both for the testbench.

The testbench holds ``test_mode`` and ``scan_en`` high and drives
``core_clk`` and ``ring_clk`` from one 250 MHz clock, as in the shift mode.
It shifts four times as many bits as the longest chain holds: zeros, ones, a
random pattern, then zeros again. Once a chain is full, every bit at its
``scan_out`` is compared with the bit that entered it as many cycles before
as the chain has flops, inverted where the chain inverts. An X at a full
chain's output fails. Every SDFH flop has only its QN output and no chain
passes an inverter, so a chain inverts exactly when it holds an odd number
of flops.

.. list-table:: Scan shift on the placed netlists
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - chain lengths
     - bits compared
     - result
     - simulation
   * - ``mic_sector``
     - 35
     - 15,123
     - 125 to 442
     - 46,757
     - pass
     - 2 s
   * - ``mic_extrap``
     - 8
     - 2,900
     - 234 to 407
     - 10,124
     - pass
     - 1 s
   * - ``kimberley_mic``
     - 171
     - 73,023 (9,631 in the top)
     - 84 to 442
     - 229,305
     - pass
     - 6 s

At the top, chains 0, 23, 24, 31, 66, 101 and 136 carry ``ring_clk``, as the
specification orders them. The six flops of the two reset synchronizers are
the only flops outside the chains.

The routed netlists of both partitions (``13_final.v``, with their fill and
tap cells) were then given in place of the placed ones. Each passed the
shift with the same chain lengths, alone and inside the placed top, and the
reset runs below ended as they did on the placed netlists. No routed netlist
of the top existed yet.

Reset from X
------------

The top and its four sector and one extrapolation netlists start with every
net at X. Both reset pins are low from time 0, ``ring_rst_n`` for 80 ns and
``core_rst_n`` for the cycles given below, with ``test_mode`` and ``scan_en`` low,
every data input at 0 and the ring clock 7.3 ns behind the core clock. The
checks are armed once both resets have passed the synchronizer and the
distribution flops, six edges of each clock after its pin rose (198.3 ns),
and they run for a further 2 us. In that time the ring host reads
``STATUS`` of every node. The following are checked at every edge of the
clock that samples them.

.. list-table:: Signals checked after reset
   :header-rows: 1

   * - signal
     - clock
     - rule
   * - ``res_valid``
     - ``core_clk``
     - never X, ``res_data`` never X while it is high
   * - ``ring_out_valid``
     - ``ring_clk``
     - never X, ``ring_out_data`` never X while it is high
   * - ``scan_out[22:0]`` (the top's own chains)
     - ``core_clk``
     - 0
   * - ``u_extrap``: ``lane_valid``, ``ovl_valid``, ``test_bist_busy``
     - ``core_clk``
     - never X
   * - ``u_sector0`` to ``u_sector3``: ``res_valid``, ``test_bist_busy``
     - ``core_clk``
     - never X
   * - ``ring_out_valid`` of ``u_extrap`` and of each sector
     - ``ring_clk``
     - never X
   * - ``ce_in``, ``we_in`` and the clock of all 50 SRAM macros
     - the macro's clock
     - never X

The first runs held ``core_rst_n`` for its minimum alone (16 cycles), and
the check failed. In every partition ``test_bist_busy`` and the ``ce_in`` and ``we_in`` of
every macro stay X for the whole 2 us, and the ``STATUS`` words come back
with X bits:

.. code-block:: text

   xprop: u_extrap.test_bist_busy unknown in 3543 of 3543 core cycles
   xprop: u_sector0.test_bist_busy unknown in 3543 of 3543 core cycles
   xprop: SRAM ce_in or we_in unknown in 177150 of 177150 macro cycles
   xprop: data unknown in 6 valid words
   ERROR: tb/xprop/kimberley_mic_xprop_tb.sv:245: XPROP FAIL 7 checks

The core side of each configuration link leaves reset at 14.2 ns, while the
ring side's ``request`` flop is cleared only at the third ring edge
(57.3 ns), because the ring reset's own distribution flops start at X. In
between, the core side's synchronizer samples ``request`` as X. The capture
and the BIST start that follow from it are X, and the BIST controller's
``running`` flop keeps that X, since nothing but a start sets or clears it
outside reset. In silicon this is a transfer of an unreset ring snapshot, and
so possibly a BIST run, that nobody requested.

The same run passes when ``core_rst_n`` stays low for 78 ``core_clk`` cycles
(54 ns) or longer, and fails at 77. The specification now requires, with
both resets together, that ``core_rst_n`` stay low for 6 ``ring_clk`` cycles
after ``ring_rst_n`` falls (174 ``core_clk`` cycles), and the first run of
``xprop-sim`` holds it for exactly that time. Both runs, at 174 and at 200
cycles, pass every check of the table (``make xprop-sim`` at commit
``f6cebc6``, 5 and 6 s). The RTL, run once through the same
testbench with both pins at their minimum, passes every check of the table,
because an X condition of an ``if`` takes the ``else`` branch there. That run
fails only on the SRAM wrappers' ``select_copies`` assertion, once in each of
the 50 wrappers at 1.05 ns, while their reset is still X.

The partitions' ``scan_out`` bits leave the top without a gate, and in
function mode each shows the last flop of its chain, which may be a data flop
without reset. They are counted but not judged: 144 of 148 were X at the end
of the minimum run, 138 of the held one.

Failing inputs
--------------

Each check was run on netlists changed by the generators in
``tests/cases/``, and each failed as its ``expected.txt`` gives (``make
sim-cases``). The scan cases change the extrapolation netlist and shift
it against the good netlist's chain table. The reset case runs the top with
the core reset held for 200 cycles, as in the passing run.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - trace
     - simulation
   * - ``scan_broken_chain``
     - SI of the 100th flop of chain 3 tied to 0
     - chain 3 broken after 100 flops
     - chain 3 wrong in 624 of 1223 bits
   * - ``scan_open_chain``
     - SI of the 200th flop of chain 5 left undriven
     - chain 5 broken at a net without driver
     - X at the output of chain 5
   * - ``scan_joined_chains``
     - chain 2 continued into chain 3
     - chain 2 enters at ``scan_in[3]`` with 810 flops, sharing those of chain 3
     - chain 2 wrong in 206 of 1223 bits and X in 404
   * - ``xprop_no_reset``
     - ``running`` of the extrapolation BIST controller holds its own value
     - (none)
     - ``u_extrap.test_bist_busy`` X, and ``ce_in`` and ``we_in`` of its two
       macros

The comparison of a case with its expected outcome was itself seen to fail
while the cases were written, on a line that named a count the trace did not
print. The simulation hook fails with exit code 5 on a missing source.

Coverage
--------

The sign-off command's coverage check ran on the RTL of commit ``4f51951``
with the project's bench at each level (``signoff run signoff/LEVEL.toml
--only coverage -j 2``, one level at a time). Every level passes the 90% bar,
so no further bench was written.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - time
   * - ``mic_sector``
     - 99.66% (588 of 590)
     - 98.65% (219 of 222)
     - 172 s
   * - ``mic_extrap``
     - 99.56% (448 of 450)
     - 98.99% (196 of 198)
     - 168 s
   * - ``kimberley_mic``
     - 99.82% (1088 of 1090)
     - 99.29% (422 of 425)
     - 181 s

The points not reached are the same at every level that holds them:

.. list-table::
   :header-rows: 1

   * - place
     - not reached
   * - ``mic_sram``, the set of ``bist_fail``
     - no BIST compare fails, since no macro returns a wrong word in the bench
   * - ``mic_reset_sync``, the ``test_mode`` arm of the reset select
     - the bench never raises ``test_mode``
   * - ``mic_sector_lanes``, the clamp of ``lane_half_width`` 3 to 2
     - no lane with a half width of 3 reaches a sector in the bench (sector and
       top only)

Run times
---------

.. list-table::
   :header-rows: 1

   * - target
     - time
     - contents
   * - ``scan-sim``
     - 22 s
     - three netlists written from their DEFs, chains traced, three shift runs
   * - ``xprop-sim``
     - 11 s
     - two runs of the top (minimum and held reset)
   * - ``sim-cases``
     - 11 s
     - four bad netlists, three traces and four simulations

Not checked
-----------

The top was simulated only as placed. Capture, that is a clock with
``scan_en`` low between loads, was not simulated, nor was any transition or
at-speed pattern. The reset run
applies both resets together from X only. Core reset alone, ring reset alone
and a reset during traffic were not run on the netlists. Cell timing and
SDF were not used. The synthesized netlists hold no chains and were not
shifted.

Final netlists
--------------

The simulations now write each level's netlist from its final layout
(``13_final.def``), with fill and tap cells left out. On the layouts built
from the scripts of ``11ee363`` they ran with ``make scan-sim``, ``make
xprop-sim`` and ``make sim-cases`` on two threads:

.. list-table:: Scan shift on the final netlists
   :header-rows: 1

   * - level
     - chains
     - scan flops at the level
     - chain lengths
     - bits compared
     - result
   * - ``mic_sector``
     - 38
     - 16,421
     - 127 to 442
     - 50,763
     - pass
   * - ``mic_extrap``
     - 8
     - 2,900
     - 233 to 407
     - 10,124
     - pass
   * - ``kimberley_mic``
     - 183
     - 9,631
     - 84 to 442
     - 245,329
     - pass

The sector's chains pass 1,992 scan buffers, the extrapolation partition's
196. At the top, chains 0, 23, 24, 31, 69, 107 and 145 carry ``ring_clk``.
Both reset runs from X passed (``core_rst_n`` low for 174 and for 200
cycles; 3,543 core and 124 ring cycles checked, 177,150 SRAM samples), and
every bad case ended as its expected list gives.
