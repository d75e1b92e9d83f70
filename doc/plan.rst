Kimberley-MIC specification
===========================

Kimberley-MIC is the muon-seeded calorimeter isolation and MIP collector of
the Level-1 endcap muon trigger ASIC. In every 25 ns bunch crossing it takes
the endcap calorimeter image and up to 16 standalone muons, and returns one
64-bit result for each muon: the core and isolation-ring energy around the
muon's extrapolated track, summed over six depth layers, and whether the
layer profile fits a minimum-ionizing particle. The ASIC carries two of
these blocks, one for each endcap.

The block is built in ASAP7 at 1.443 GHz as one top level (``kimberley_mic``)
and two kinds of hardened partition: four copies of ``mic_sector``
(``u_sector0`` to ``u_sector3``, one for each phi quadrant) and one
``mic_extrap`` (``u_extrap``). It holds 50 ``fakeram_256x128`` macros,
memory BIST and full scan.

Ports and registers are listed in the interface specification
(Kimberley-MIC interface, in this folder). This document gives the
function, the cycle-level schedule and the physical plan.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - use
   * - ``core_clk``
     - 1.443 GHz (0.693 ns), 36 times the 40.08 MHz crossing clock
     - all data paths, BIST
   * - ``ring_clk``
     - 50 MHz, asynchronous to ``core_clk``
     - register ring

Three modes are timed: ``func``; ``bist``, with both clocks at their
functional periods; and ``shift``, scan shift with both clocks at 4.0 ns
(250 MHz). Setup uncertainty is 20 ps and hold uncertainty 10 ps in every
mode. The project's flat timing of the block also reads ``capture``, the
shift constraints with ``scan_en`` at 0, and the lead that a change of
``scan_en`` needs before the next clock edge; the test protocol gives
``scan_en`` a tester cycle without a clock pulse for each change (design
review R24).

The resets ``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously at
the block pins. Each is synchronized in the top by three flops on its own
clock, which the pin clears at once, and then reaches the flops as a
registered, active-high synchronous reset (``core_rst``, ``ring_rst``)
through two further pipeline flops. The first of these is in the top. The
second stands beside each level's reset pins: a partition registers its
``core_rst`` and ``ring_rst`` ports, and the top's own logic takes its own
copy, so no reset path crosses the strip and each level spreads its reset in
a cycle of its own. Every flop of one clock therefore enters and leaves reset
in the same cycle, in the top and in every partition. Every functional
flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous
one. The reset synchronizers are the only non-scan flops. In ``test_mode``
the synchronizer outputs are replaced by the inverted reset pins, so that
scan controls reset directly.

Reset timing is counted in edges of the reset's own clock. After a fall,
edge 1 is the first edge that samples the pin low. After a rise, edge 1 is
the first edge that samples it high.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - every flop of the clock is in reset
     - from edge 3 after the fall
   * - last edge in reset
     - edge 5 after the rise
   * - first sample taken at the pins (``cal_*``, ``mu_*``, ``ring_in_*``)
     - edge 6 after the rise

Any low pulse holds every flop in reset for at least three edges, because
the synchronizer is cleared asynchronously. The pins must still stay low for
at least 16 ``core_clk`` cycles (``core_rst_n``) and 4 ``ring_clk`` cycles
(``ring_rst_n``, 80 ns), the shortest resets that are verified. The first
ring transaction after ring reset must start at edge 6 or later, because a
data word whose header fell into the reset is taken as a header.

When both resets are applied together, as at power-up, ``core_rst_n`` must
stay low until the ring reset has reached every ring flop, that is at least
6 ``ring_clk`` cycles (120 ns, 174 ``core_clk`` cycles) after ``ring_rst_n``
falls. Until then the ring side of the configuration link holds an unknown
request, and a core side already out of reset would take it as a transfer,
possibly a BIST start. A netlist simulation from unknown flop states with
``core_rst_n`` low for only 16 cycles showed this: the request flops were
cleared 57 ns after the pins fell, and the core side left reset at 14 ns.

What each reset alone does is given under `Resets alone`_.

Crossing frame
--------------

A frame is 36 ``core_clk`` cycles, numbered 0 to 35 (the frame phase). A
free-running frame counter in the top is aligned by the first ``cal_frame``
seen after core reset: the cycle in which ``cal_frame`` is sampled high is
phase 0. Later markers are only checked. A marker at any other phase, or a
phase 0 without a marker, sets the sticky ``frame_error`` bit of the top's
ring node and marks that crossing invalid. The counter is realigned only by
core reset or by the ring command ``realign`` (see `Realignment`_).

Until the first marker after core reset has aligned the counter there is no
frame phase, so muons are ignored: they get no result and set no error. The
crossing that begins with the aligning marker is stored like any later one,
and it is valid when it passes the checks under `Crossing validity`_.

Within a frame, phases 0 to 31 carry the 32 calorimeter beats and phases 0
to 15 the 16 muon slots. A muon sampled at phase p has input slot p. A muon
sampled at phases 16 to 35 is ignored and sets the sticky ``muon_error``
bit.

The write slot ``W`` (0 to 19) counts frames modulo 20 and advances at each
phase 0. The calorimeter data of a frame is stored under its write slot.
Muons belong to the crossing whose calorimeter data arrived ``mu_delay``
frames earlier: a muon in a frame with write slot ``W`` reads slot
``(W - mu_delay) mod 20``. ``mu_delay`` is a ring register with range 1 to
18. A new ``mu_delay`` applies at the first frame boundary at least two
core cycles after it reaches the core side. Since a sector keeps 20 crossings, one slot is always being written and
19 are readable, and no lane can still be reading a slot when it is next
overwritten (a lane ends at most 63 cycles after its frame starts, and the
oldest readable slot is overwritten two frames later, at cycle 72).

Calorimeter input and beat order
--------------------------------

``cal_data[1535:0]`` carries in each beat three 128-bit words for each
quadrant q, at ``cal_data[384q + 128w +: 128]`` for word w (0 to 2). The
beat is accepted in any cycle; ``cal_valid`` low in any of the 32 beat
phases of a frame makes that crossing invalid.

A word holds one layer (0 to 5), one eta parity, and one pair of adjacent
phi columns, with four eta rows of that parity and 16 bits a cell. Bank
number is ``k = 2 * layer + parity``. The cell of eta row ``2r + parity``
(r = 0 to 3) and column ``2p + c`` (c = 0 for the even column, 1 for the odd
one) lies at bits ``[16 * (4c + r) +: 16]`` of the word of column pair p.

Within a quadrant, column pairs are numbered 0 to 7 (global pair 8q + p).
The beat order puts one word of the west edge pairs (0 and 1) and one of the
east edge pairs (6 and 7) into each of beats 0 to 23, so that the edge links
carry exactly one word a cycle without buffering:

.. list-table:: Beat order (b: beat, w: word, all bank numbers modulo 12)
   :header-rows: 1

   * - beats
     - word 0
     - word 1
     - word 2
   * - 0 to 23
     - bank b, pair b div 12 (west edge)
     - bank b + 6, pair 6 + b div 12 (east edge)
     - bank b + 3, pair 2 + b div 12
   * - 24 to 31
     - bank b + 1, pair 4 + (b - 24) div 4
     - bank b + 5, pair 4 + (b - 24) div 4
     - bank b + 9, pair 4 + (b - 24) div 4

Each bank receives exactly 8 own words a crossing, one for each pair.

Stream, edge links and the write table
--------------------------------------

Under each sector the top builds a 640-bit stream of five 128-bit words:
the three own words of a beat (stream words 0 to 2), the east edge word of
the west neighbour (word 3) and the west edge word of the east neighbour
(word 4). Quadrant 3 and quadrant 0 are neighbours across the phi wrap.
Every edge link, wrap links included, is pipelined to the same depth, so the
neighbour words of beat b reach the stream together with the own words of
beat b + 4. ``frame`` is high at the sector port in the stream cycle that
carries the own words of beat 0; stream cycles are numbered t = 0 to 35 from
it, and ``str_slot`` gives the write slot of the frame being streamed.

A sector stores 24 local columns, global phi ``16q - 4`` to ``16q + 19``
modulo 64, as 12 local pairs: local pairs 0 and 1 are the west neighbour's
pairs 6 and 7, local pairs 2 to 9 are the quadrant's own pairs 0 to 7, and
local pairs 10 and 11 are the east neighbour's pairs 0 and 1. A bank word's
address is ``slot * 12 + local pair``; addresses 240 to 255 are unused in
function and tested by BIST.

The write table below is the same in every sector. No bank is written twice
in a cycle, and an assertion in every bank checks it.

.. list-table:: Write table (t: stream cycle, bank numbers modulo 12)
   :header-rows: 1

   * - stream word
     - cycles
     - bank
     - local pair
   * - 0 (own)
     - 0 to 23
     - t
     - 2 + t div 12
   * - 1 (own)
     - 0 to 23
     - t + 6
     - 8 + t div 12
   * - 2 (own)
     - 0 to 23
     - t + 3
     - 4 + t div 12
   * - 0, 1, 2 (own)
     - 24 to 31
     - t + 1, t + 5, t + 9
     - 6 + (t - 24) div 4
   * - 3 (west neighbour)
     - 4 to 27
     - t + 2
     - (t - 4) div 12
   * - 4 (east neighbour)
     - 4 to 27
     - t + 8
     - 10 + (t - 4) div 12

Each bank is written in exactly 12 cycles of the 36, once for each local
pair, leaving 24 read cycles. The write cycles of bank k are:

.. list-table::
   :header-rows: 1

   * - bank
     - write cycles
   * - 0
     - 0 4 6 9 10 12 16 18 21 22 27 31
   * - 1
     - 1 5 7 10 11 13 17 19 22 23 24 28
   * - 2
     - 2 6 8 11 12 14 18 20 23 24 25 29
   * - 3
     - 0 3 7 9 12 13 15 19 21 25 26 30
   * - 4
     - 1 4 8 10 13 14 16 20 22 26 27 31
   * - 5
     - 2 5 9 11 14 15 17 21 23 24 27 28
   * - 6
     - 0 3 4 6 10 12 15 16 18 22 25 29
   * - 7
     - 1 4 5 7 11 13 16 17 19 23 26 30
   * - 8
     - 2 5 6 8 12 14 17 18 20 24 27 31
   * - 9
     - 3 6 7 9 13 15 18 19 21 24 25 28
   * - 10
     - 4 7 8 10 14 16 19 20 22 25 26 29
   * - 11
     - 5 8 9 11 15 17 20 21 23 26 27 30

Crossing validity
-----------------

The top keeps a valid bit for each of the 20 slots. A slot's bit is cleared
at phase 0 of the frame that writes it, and set at the end of that frame
only if the counter was aligned, ``cal_valid`` was high in all 32 beats and
the marker was on time (high at phase 0 and low at phases 1 to 35). Core
reset, realignment and BIST clear all 20 bits.

The ring bit ``tables_loaded`` (extrapolation node) is set by the host after
loading the tables. Ring reset and BIST clear it, and a write of 1 is refused
while ``load_error`` is set. Like the other settings it takes effect at a
frame boundary of ``u_extrap``, but a boundary that finds a table write still
waiting for its SRAM keeps the old value, so that every entry sent before
the bit is in place.

A muon whose crossing slot is invalid, or that arrives while
``tables_loaded`` is 0, gets a result with the no-data flag set.

Muons and lanes
---------------

``mu_data`` holds the muon's phi column (bits 5:0, 0 to 63), eta row (8:6),
pT bin (13:9) and charge (14). Bits 63:15 are not used. The quadrant is
``phi div 16``, never the slot. The lane is the muon's rank among the
muons of that quadrant in the crossing, in arrival order, from 0. A rank of
``LANES`` or more gives a result with the not-processed flag set and no
lane. ``LANES`` is a package constant (planned 4, range 1 to 4). The track
finder may send a crossing's muons in any slots and any order.

A lane takes one muon a crossing. Because the muon of slot 15 is still being
summed when the same lane's muon of the next crossing arrives (21 cycles
later), each lane keeps two contexts, chosen by crossing parity. The crossing
parity is 0 after core reset and toggles at every frame, so the first
crossing after reset has parity 1.

Extrapolation
-------------

The extrapolation table has 512 entries in two SRAMs, one for each charge,
addressed by ``{pT bin, eta row}``. The SRAM read data is captured in the
read cycle. An entry holds:

.. list-table:: Table entry (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``6L+2 : 6L``
     - phi bend offset of layer L, two's complement; values below -2 or
       above 2 are taken as -2 and 2
   * - ``6L+5 : 6L+3``
     - eta offset of layer L, two's complement (-4 to 3)
   * - 37:36
     - core half-width h: 0 (1x1), 1 (3x3), 2 (5x5); 3 is taken as 2
   * - 53:38
     - MIP band low (energy of a layer's core, unsigned)
   * - 69:54
     - MIP band high
   * - 127:70
     - not used

For layer L the window centre is phi column ``pc = (phi + bend) mod 64``
and eta row ``ec = eta + eta offset`` (-4 to 10). The window is the 5 by 5
cells within two rows and two columns of the centre. Rows outside 0 to 7
read as zero. Bends are limited to two columns, so every window lies inside
the sector's 24 stored columns.

Overlap
-------

Two muons of one crossing overlap when, on any layer, their window centres
are at most 4 rows apart in eta and at most 4 columns apart in phi, with
the phi distance taken modulo 64 (so phi 63 and phi 1 are 2 apart). Each
overlapping pair sets the overlap flag of both muons, whatever their slot
order. Muons with the no-data flag take no part. Muons flagged
not-processed take part, because their energy still lies in the windows. The flags of one crossing
are complete by cycle 30 of its frame, before its first result leaves at
cycle 48, and two sets are kept, because the next crossing's comparisons
start while the last results of one crossing are still leaving.

Sector reads and sums
---------------------

A lane needs, on each of the 12 banks, the three column pairs that hold its
window's five columns: for window start column ``a = local pc - 2`` these
are pairs ``a div 2`` to ``a div 2 + 2``. Each bank grants its read cycles
(those not in its write table) to waiting reads, oldest lane first, and a
lane's three reads of one bank go in pair order. The read data, the bank
select and the window select are captured in the read cycle, in flops beside
the macro pins. With four muons of one quadrant in consecutive slots the
last read of the last lane is issued at most 18 cycles after that lane's
first request, at any frame phase.

For each layer the core sum is the energy of the cells within h rows and h
columns of the centre, and the ring sum is the rest of the 5 by 5 window.
A layer passes the band when ``band low <= core sum <= band high``. The MIP
pass bit is set when at least ``mip_min_layers`` layers pass. The muon is
isolated when its ring total is at most ``iso_threshold``. Each lane
captures ``mip_min_layers`` and ``iso_threshold`` when its muon starts and
uses that copy until its result is complete.

The core and ring totals are 24-bit sums over the six layers. The largest
possible total is 6 x 25 x 65,535 = 9,830,250, below 2^24, so the totals are
saturating by definition but can never reach saturation.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - core total
   * - 47:24
     - ring total
   * - 48
     - MIP pass
   * - 54:49
     - band pass of layers 0 to 5
   * - 55
     - isolated
   * - 56
     - overlap
   * - 57
     - not processed
   * - 58
     - no data
   * - 62:59
     - input slot
   * - 63
     - 0

When not-processed or no-data is set, bits 56:0 other than those two flags
are zero. Per-layer sums are not returned.

Latency
-------

Cycles are counted by the rising edge at which a register samples the data.
A muon sampled at the pins at edge n has its result sampled by the receiver
at edge n + L, with L = 48, for every muon: ``res_valid`` and ``res_data``
are loaded into the result pin register at edge n + 47. The port therefore
carries at most one result a cycle. The schedule between partitions is
fixed:

.. list-table::
   :header-rows: 1

   * - register
     - sampling edge
   * - top muon pin register
     - n
   * - top lookup register (crossing slot, validity, flags)
     - n + 1
   * - ``u_extrap`` input port register (``lane_mu_*``)
     - n + 2
   * - top lane bus register under sector q (``u_extrap`` output, E = 6)
     - n + 8 + q
   * - sector q input port register (``lane_*``)
     - n + 9 + q
   * - top result bus register under sector q (sector output, S = 36 - 2q)
     - n + 45 - q
   * - result bus register under sector 0
     - n + 45
   * - merge register
     - n + 46
   * - result pin register
     - n + 47
   * - receiver
     - n + 48

E and S count the edges from a partition's input port register to the top
register that samples its output port, so they equal the partition's
register stages on that path. The lane bus adds q hops eastwards and the
result bus q hops westwards, and every sector's S makes the sum the same.
Each sector holds a result until its release edge.

The worst case inside a sector is four muons of one quadrant in consecutive
slots in the densest write cycles. Its stages are: input port register 1,
context set-up 1, read waits and reads up to 18 more (the last read of the
last lane), read address register 1, macro 1, capture 1, cell sums 3 (pairs,
read sum, running sum), bank totals 1, layer totals and band test 2, output
register 1: 30, against the 30 of sector 3. The count was taken over all 36 frame phases and agrees
with an exhaustive model of the arbiter.

Latency budget: top input 2, extrapolation 6, lane bus 1 to 4, sector 30 to
36 including read waits and hold, result bus 1 to 4, merge and output 2:
48 against the limit of 54.

Register ring and configuration
-------------------------------

The ring is a 16-bit word loop on ``ring_clk``: top node, ``u_extrap``,
``u_sector0`` to ``u_sector3``, top node again (output side), ``ring_out``.
Each node registers every word it passes, one ring cycle a node. A
transaction is two consecutive valid words, a header and a data word. The
header holds read (bit 15), node (14:12; 0 top, 1 extrapolation, 2 to 5
sectors 0 to 3, 7 every node for writes) and register address (11:0). A
write sets the register; a read makes the addressed node replace the data
word with the register value. The top node answers a read on its input side,
as the data word enters the ring. The register map is in the interface
specification.

The ring registers are the only master copy of the configuration. Each node
sends its configuration to the core side by a four-phase request and
acknowledge with held data, repeated continuously, and the core side sends
its status back with the acknowledge. A transfer starts every 6 ``ring_clk``
cycles (120 ns), and the core side captures it at the third ``core_clk``
edge after the request rises. A register holds a new value one ring edge after its node
has sampled the data word, and node i (0 for the top up to 5 for
``u_sector3``) samples it i ring edges after the top node. The first
transfer that starts after the register has changed carries the value, so
it reaches the core side at most 6 ring cycles and 3 core cycles after the
register changed.

Each partition applies a received configuration at its next frame boundary,
the cycle in which its own frame input marks phase 0. A new value is used
for every muon of the first crossing whose frame starts at the partition
after the value has reached its core side, and for every later crossing.
Muons of earlier crossings keep the values that their lanes captured at
their start. The slowest case is a write to ``u_sector3``: five ring edges
to reach the node, one to write the register, up to six to the next
transfer, three core cycles to capture it and up to 36 to the frame
boundary, about 267 ns in all. A value is therefore in use in every partition at
most 14 ring cycles (280 ns) after the top node has sampled its data word.
``STATUS`` and ``ERROR`` come back with the acknowledge, so when read through
the ring ``STATUS`` can lag the core side by up to two transfers (240 ns).
``ERROR`` can lag by up to three (360 ns), because an error event is gathered
until the next capture and sent with the capture after it. A transfer samples
the status one cycle before the core side acts on the command it carries, so
a node reads its ``bist_done`` bit and ``BIST_FAIL`` as 0 from the write of
``bist_start`` until the transfer after the one that carried it has
returned.

The core side holds ``cfg_ready`` low after core reset, and while the
synchronized ring reset is high, until the first complete transfer after
both have ended. Results carry the not-processed flag while ``cfg_ready`` is
low in any partition. This is the replay of the configuration after either
reset. ``u_extrap`` sets ``cfg_ready`` with the capture of that transfer, and
the top and the sectors set it at their next frame boundary. After a ring
reset the first transfer starts at the first ring edge out of reset, and
after a core reset alone it is captured at most 6 ring cycles and 3 core
cycles after the reset has left the flops. With markers on time the boundary
follows within 36 core cycles, so every partition has set ``cfg_ready`` again
at most 8 ring cycles (160 ns) after the later reset pin rises. After a core
reset the boundary of the top and the sectors also needs the first marker,
which aligns the counter.

One-shot commands (BIST start, realign, a table write) ride on the same
transfer. Each is held in the transfer until its acknowledge, so it acts
exactly once, or twice if core reset falls between its action and its
acknowledge, which repeats an identical action. A second write of the same
``COMMAND`` bit before the acknowledge of the transfer that carries the first
merges with it, so two realigns written back to back act once.

Table writes: the host writes the eight data registers, then
``table_write`` with the entry index. The node copies the data and index
into the transfer and keeps ``STATUS`` bit 4 set until a transfer has
carried them. The core side writes the entry into its SRAM in the first
cycle without a lookup, before the acknowledge returns, so the entry is in
the table once bit 4 reads 0. A write that meets a BIST run is discarded
instead, without an error, and tables are written after the run. Lookups
occupy at most the 16 phases 0 to 15 of a frame, so the write follows the
capture of the transfer by at most 19 core cycles, while the ring side,
whose two synchronizer flops take the acknowledge on ``ring_clk``, sees it no
earlier than about 26 core cycles after that capture. A core reset that falls between capture
and write also clears the acknowledge before the ring side has seen it, so
the ring side goes on requesting and the core side takes the same transfer
again after the reset. This margin rests on the ratio of the two clocks, and
it is gone for a ``core_clk`` period above about 0.95 ns. A ``table_write``
that finds the core side in reset is held, and the entry is written after
the reset. A ``table_write`` while another is still pending is dropped and
sets the sticky ``load_error``. A table write during traffic is allowed: a
lookup of the same entry in the same cycle reads the old entry, and a lookup
in a later cycle reads the new one.

Realignment
-----------

The ``realign`` command stops new lanes from starting: muons after it get
the not-processed flag. Once no muon is in flight, the next ``cal_frame``
sets phase 0, the 20 valid bits are cleared, and lanes start again with the
muons of the frame that this marker begins. That frame's crossing is stored
and can be valid, while the other 19 slots stay invalid until they are
written again.

A muon holds realignment off for the 48 cycles after its lookup unless the
top has flagged it (not-processed, or no-data for an invalid crossing). Flags
added after the top's lookup, such as those of ``u_extrap`` for a rank of
``LANES`` or more or ``tables_loaded`` at 0, do not release it.
The first marker after the lanes drain realigns the counter even when it is
on time. A muon sampled with that marker belongs to the new frame: it is not
flagged not-processed, and it gets no-data because the valid bits were just
cleared.

BIST
----

Each partition has one BIST controller on ``core_clk`` that runs March C-
(10N, 2,560 cycles for 256 words) on all its macros at once, started by the
broadcast ring command ``bist_start``. Address, data and compare registers
sit beside each macro. A sticky fail bit per macro and a done bit are ring
registers. The BIST mux is the one added gate on each macro input, inside
the SRAM wrapper; macro outputs are not gated.

``bist_start`` is meant to be written to node 7, so that every partition
starts. Each partition starts when its own transfer brings the command. The
top opens its BIST window when the command reaches the top's core side, and
closes it once at least 200 cycles have passed and every partition's busy
signal has risen and fallen, or when the synchronized ring reset arrives. A start written to node 0 alone therefore keeps
the window open until core reset, ring reset or a completed broadcast start. A start
written to one partition's node (1 to 5) runs that partition alone, and while
it runs the top ignores muons and holds the valid bits clear for every
quadrant, as in its window. A start at node 1 also clears ``tables_loaded``.
While the window is open:

- muons are ignored, so they give no result and no flag, although a muon at
  phases 16 to 35 still sets ``muon_error``;
- the 20 crossing valid bits are held clear, and every crossing whose frame
  overlaps the window is stored invalid.

BIST also clears ``tables_loaded``, in the ring node when the command is
written and in ``u_extrap`` when its run starts. Muons after the window
therefore get no-data until the tables have been reloaded, ``tables_loaded``
has been set again and their crossing has been stored after the window. A
muon whose sector enters BIST before its result is released gets no result.
A start while a run is busy is ignored. A table write that reaches the
extrapolation core during BIST is discarded, and ``bist_start`` drops one
still waiting. The test data are all-zero and all-one words, so faults
between bits of one word are not covered. March C- takes 2,560 operations
and a partition's run 2,571 cycles from its start to done.

The budget is counted from the top node sampling the command's data word.
The command reaches the core side of ``u_sector3``, the last partition, at
most 12 ring cycles and 3 core cycles (350 core cycles) later. That
partition's run then takes 2,571 cycles to done, and its busy signal reaches
the top's core side a few cycles after. The whole run therefore ends, with
the top's done on the core side, within 3,000 core cycles, against the limit
of 6,000. The ring shows that done within the ``STATUS`` lag.

Scan
----

Full scan uses ``SDFHx*`` flops in chains of at most 450 (limit 500), one
clock domain a chain, stitched by location after global placement. Chains
enter and leave each partition only at its own scan ports on its north
edge. The scan, clock-gate test and BIST ports stand in the RTL, tied off,
and are listed as inserted. ``scan_en`` has a buffer tree. Clock gates are
``ICGx*`` cells behind a wrapper, with SE driven by ``scan_en``. Where a
flop drives a net kept for an SRAM input, the next flop of its chain takes
its scan input through a buffer of its own, since hold repair may not touch
the kept net.

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core reset alone
     - Frame counter unaligned, valid bits, lanes, results in flight, BIST
       and the core side's configuration cleared; muons in flight get no
       result. The ring keeps its registers and answers. After the reset,
       muons get no-data until a crossing is completely stored, and
       not-processed until the configuration replay. Table and memory
       contents survive.
   * - ring reset alone
     - Ring registers return to their defaults and ``tables_loaded`` is
       cleared. The core keeps running. Muons in flight when ``ring_rst_n``
       falls, or sampled up to 4 ring cycles after the fall, may or may not
       carry not-processed. Every later muon carries it until the replay of
       the default configuration. A BIST start that a node still holds is
       dropped, while a partition whose run has begun finishes it. The top's
       BIST window closes when the synchronized ring reset arrives, the top
       ignores muons while any partition is still busy, and the top's done
       bit reads 0 until a later start's run has ended. Where node 0 itself
       still held the start, done keeps its earlier value, so BIST is started
       again after a ring reset during a run.
   * - both
     - both of the above.

No port accepts a transfer while the logic behind it is in reset: muons and
calorimeter beats are ignored during core reset, ring words during ring
reset.

Floorplan
---------

The outline is 605.2 by 352.7 um, long edge south, and follows from the
partition outlines derived below. Origins are at the south-west die corner.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - size
     - contents
   * - top strip
     - y = 5 to 53 um, full width
     - 583.7 x 48 um
     - calorimeter pin registers, stream builders, edge links, lane bus,
       result bus, merge, muon and result registers at the west end
   * - ``u_extrap``
     - x = 5, y = 58
     - 52.0 x 119.2 um
     - two macros facing a logic channel, logic band below them
   * - top north-west
     - above ``u_extrap``
     - 52.0 x 175.5 um
     - ring node, reset synchronizers, test control
   * - ``u_sector0`` to ``u_sector3``
     - x = 69.0, 204.2, 339.5, 474.8; y = 58
     - 123.3 x 282.7 um each, 12 um channels
     - three rows of four macros

A sector row holds two layers: [even bank, MY] [channel] [odd bank, R0]
[even bank, MY] [channel] [odd bank, R0]. Each layer's two banks face one
logic channel of 26.2 um, and the middle pair is back to back. Bank k lies
in row k div 4 (row 0 at the south) and column k mod 4. The rows are 2.5 um
apart and 3 um from the north edge, and the outer macros are 2 um from the
west and east edges. A band of 22.7 um at the sector's south edge holds the
stream and lane registers, the cross-layer sums and the results. Macro pins
are on the left edge in M4, so only R0 and MY are used.

In ``u_extrap`` both macros lie 3 um below the north edge, charge 0 (MY) at
the west and charge 1 (R0) at the east, facing a channel of 14.6 um. The
band of 32.2 um below them holds the lookup, window and overlap logic.

Every macro and partition has a halo of 2 um without rows. Macro y
coordinates are multiples of 0.048 um, so that the M4 pins sit on tracks.
Partition origins lie on the same 0.048 um pitch, and each sector starts on
the last track that keeps the channel to its west within 12 um.

Pins lie on these edges and layers. North and south pins are on M5, west
and east pins on M4.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - ports
   * - ``mic_sector``
     - south
     - ``core_clk`` (at the centre), ``core_rst``, ``sector_id``,
       ``frame``, ``str_*``, ``lane_*``, ``res_*``, ``test_bist_busy``
   * - ``mic_sector``
     - west, y = 1.5 to 19 um
     - ``ring_clk``, ``ring_rst``, ``ring_in_*``
   * - ``mic_sector``
     - east, y = 1.5 to 19 um
     - ``ring_out_*``
   * - ``mic_sector``
     - north
     - ``scan_*`` in index order from west to east, ``test_mode``
   * - ``mic_extrap``
     - south
     - ``core_clk`` (at the centre), ``core_rst``, ``frame``,
       ``lane_mu_*``, ``lane_*``, ``ovl_*``
   * - ``mic_extrap``
     - west, y = 1.5 to 28 um
     - ``ring_clk``, ``ring_rst``, ``ring_in_*``
   * - ``mic_extrap``
     - east, y = 1.5 to 28 um
     - ``ring_out_*``
   * - ``mic_extrap``
     - north
     - ``scan_*`` in index order from west to east, ``test_*``
   * - ``kimberley_mic``
     - south
     - ``core_clk`` (at the centre), ``cal_data[384q +: 384]`` under
       ``u_sector``\ q, ``cal_valid``, ``cal_frame`` and ``core_rst_n``
       within 40 um of the centre
   * - ``kimberley_mic``
     - west, y = 5 to 53 um
     - ``mu_*``, ``res_*``
   * - ``kimberley_mic``
     - north
     - ``ring_*``, ``test_*``, ``scan_*`` (the top's own chains in index
       order from west to east)

Routing layers: partitions M1 to M6, with power pins on M6; the top to M7
(over partitions, M7 only) with its mesh on M8 and M9.

A partition's grid has VDD and VSS rails on M1 and M2 along the rows, pairs
of 0.12 um straps on M5 every 5.4 um, and the 0.288 um M6 straps that carry
its pins. The rows stop at each SRAM's halo, and in the sector, where the
SRAM clock buffers and the buffers on the SRAM inputs gather at those row
ends, a further M5 pair stands just inside every row end beside a halo.
Without it those cells draw along up to 3.55 um of rail from a single pair.

Partition outlines
~~~~~~~~~~~~~~~~~~

Partition utilization is 63% of the area left after macros and halos,
counted as the area of the placement rows once they are cut at the halos.
The outlines keep the shapes above. The core sits 1.08 um inside the die,
and the outer macros are 2 um from the die edge, so no rows lie beside
them. With macro width w = 16.72 um, macro height h = 84 um, channel c and
band b, a sector measures

.. code-block:: text

   W = 4 + 4w + 2c
   H = b + 3h + 8

and its rows lie in the band and the two channels:

.. code-block:: text

   A = (W - 2.16)(b - 3.08) + 2(c - 4)(H - b + 0.92)

The extrapolation partition has one channel and one macro row:

.. code-block:: text

   W = 4 + 2w + c
   H = b + h + 3
   A = (W - 2.16)(b - 3.08) + (c - 4)(H - b + 0.92)

The first outlines (a sector of 140 x 290 um with c = 34.6 um and b = 30 um,
and 75 x 170 um with c = 37.6 um and b = 83 um for ``u_extrap``) leave
19,615 um2 and 8,750 um2 of rows. Channel and band are
scaled by one factor, so that the shape stays, until the synthesized cells
fill 63% of A. The cell areas are those of the netlists synthesized from
the frozen RTL, with scan flops not yet swapped in.

.. list-table::
   :header-rows: 1

   * - partition
     - cell area
     - scale
     - c
     - b
     - outline
     - rows
     - utilization
   * - ``mic_sector``
     - 8,748 um2
     - 0.757
     - 26.2 um
     - 22.7 um
     - 123.3 x 282.7 um
     - 13,930 um2
     - 62.8%
   * - ``mic_extrap``
     - 1,498 um2
     - 0.388
     - 14.6 um
     - 32.2 um
     - 52.0 x 119.2 um
     - 2,365 um2
     - 63.3%

The rows in the table are those that the floorplan makes. They end on the
site grid, so they come to about 0.3% less than A.

The top follows. Its width is 5 + 52.0 + 12 + 4 x 123.3 + 3 x 12 + 7 =
605.2 um, and its height 5 + 48 + 5 + 282.7 + 12 = 352.7 um, which makes a
die of 0.2135 mm2. The strip keeps
its 48 um, which the routing of its buses sets, not its cell area.

The outline's aspect ratio is therefore 1.72:1, against the rough 2:1 of the
requirements. The width is set by the row of four sectors and ``u_extrap``
with the 12 um channels between them, and the height by one sector above the
48 um strip. Both follow from partitions sized at 63% utilization. A 2:1 die
of this height would be 705 um wide and leave about 100 um of the row empty,
and one of this width would be 50 um lower than a sector and the strip need.

Cell counts
~~~~~~~~~~~

The requirements estimate 60,000 cells for a sector, 35,000 for ``u_extrap``
and 30,000 for the top's own logic, about 305,000 as placed with ``LANES`` at
4. The counts as built are given below as standard cells without fill and
taps, with the 50 macros apart, and the block counts every sector copy.
Synthesized counts are those of the netlists of the frozen RTL (``5f7923f``).
Placed and routed counts are from the cell report (``make cell-report``) on
the layouts of commit ``26863ef``, placed after detailed placement and routed
in the final layout.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed
     - routed
   * - ``mic_sector``, each
     - 60,000
     - 53,157
     - 60,479
     - 68,130
   * - ``mic_extrap``
     - 35,000
     - 9,373
     - 9,978
     - 10,725
   * - ``kimberley_mic``, own logic
     - 30,000
     - 20,243
     - 22,879
     - 40,978
   * - block
     - 305,000
     - 242,244
     - 274,773
     - 324,223

A sector synthesizes to 11% below its estimate and is placed at it. Flops
are 31% of its cells (16,421): four lanes with two contexts each, three
stages of cell sums, and the read data, bank select and window select
registers beside each of the twelve macros, which fill the 38 scan chains.
Placement adds 1,992 scan buffers on kept SRAM input nets, a ``scan_en`` tree
of 856 buffers and 4,748 repair cells, 3,330 of them on nets of 16 loads or
more. The widest are the lane launch registers, each of which drives about
545 loads across the partition. After placement come 5,201 hold cells, 795
clock buffers and 909 port buffers.

``u_extrap`` comes to about a quarter of its estimate because it handles one
muon a cycle, in slot order. One port register feeds one table lookup a
cycle and one window calculation, and the overlap test compares each
arriving muon with the up to 15 stored muons of its crossing (16 x 6
distance tests) rather than all 120 pairs at once.

The top's own logic is mostly pipelines: the 1,536-bit calorimeter pin
register, the four 640-bit stream builders, the edge links, all pipelined to
one depth, and the lane and result buses. Its 9,637 flops come with 9,479
inverters, because the plain flop has only an inverted output and synthesis
keeps the polarity of every register. After routing the top holds 9,542 hold
cells, 5,868 of them behind the block's input pins (5,796 on ``cal_data``),
and 7,638 repair cells, 4,579 of them on nets of fewer than 16 loads that run
60 um or more.

The block is therefore 274,773 cells as placed, 10% below the estimate
because of ``u_extrap``, and 324,223 routed, 6% above it mostly by the
30,797 hold cells. These counts replace the estimate as the block's size.

Row fill
~~~~~~~~

After synthesis the rows of a partition are filled further by scan and
placement repair, and after placement by the clock tree, port buffers and
hold cells. The cell report splits the fill by the names that synthesis and
each stage of the flow give to cells. A scan flop counts as synthesized
logic at the area of the plain flop of its size, and its extra area
(0.073 um2 at sizes 1 to 3) is counted as scan. Tap cells are left out of
the fill. The table gives points of the rows from the cell report on the
layouts of commit ``5c761fe``.

.. list-table::
   :header-rows: 1

   * - kind
     - sector placed
     - sector routed
     - ``u_extrap`` placed
     - ``u_extrap`` routed
   * - synthesized logic
     - 62.78
     - 62.35
     - 63.56
     - 63.33
   * - scan flops, extra area
     - 8.60
     - 8.60
     - 8.95
     - 8.95
   * - scan buffers on kept SRAM input nets
     - 1.04
     - 1.05
     - 0.60
     - 0.60
   * - ``scan_en`` tree
     - 0.56
     - 0.62
     - 0.56
     - 0.56
   * - repair buffers and remapped logic
     - 2.58
     - 3.65
     - 1.01
     - 1.00
   * - port buffers
     - 0.00
     - 0.52
     - 0.00
     - 0.79
   * - hold cells
     - 0.00
     - 3.70
     - 0.00
     - 1.21
   * - clock buffers and gates
     - 0.24
     - 1.94
     - 0.23
     - 2.17
   * - row fill
     - 75.81
     - 82.42
     - 74.91
     - 78.61
   * - tap cells, left out
     - 0.87
     - 0.87
     - 1.13
     - 1.13

Scan costs either partition about 10 points whatever the placement. The
scan flops take 8.6 and 9.0 points, set by the flop count, and the scan
buffers and the ``scan_en`` tree 1.6 and 1.2 more. Placement repair adds 2.6
and 1.0 points. A placed partition must stay at or below 76% of its rows,
which is the outline's 63% with 10 points for scan and 3 for placement
repair. The sector's setup repair after placement spends the slack beyond
its own margin on area (``place_area_recovery`` in its settings): it takes
buffers out and sizes cells down where timing allows. The bound keeps room
for the cells that follow placement, another 6.6 points in a sector and 3.7
in ``u_extrap``, and for the router. Routed, the partitions fill 82.4% and
78.6% of their rows and route with no violations. Beyond placement,
routability is judged by the router's results, not by a fill bound.

Two kinds of cell have a cause that the flow could remove. The chains are
stitched by location before the clock tree is built, and 8,852 of a
sector's 16,386 scan links between flops therefore join flops on different
clock nets. Those links carry 3,639 hold cells (2.05 points routed), while
the 7,534 links within one clock net carry 2. A chain reordered after the
tree to take the flops of one clock net at a time would cross between the
sector's 568 clock nets about 600 times. At the same rate that saves about
3,400 hold cells, or 1.9 points of the routed sector and 0.8 of
``u_extrap``, and leaves the placed fill as it is. Of the placed repair
cells, only those on nets from the partition's pins (0.04 points of a
sector) stand on wires that placement could have kept short, since every
port is registered beside its pin. The long nets of fewer than 16 loads
(0.51 points) mostly run between the band and the macro rows, where the
floorplan puts their ends, and the wide nets (1.91 points) follow from their
fan-out. The other hold cells stand behind the input ports, whose budgets
have a minimum delay of 0 ps (1.47 points), and on functional paths (about
0.2 points), and stay.

Clocks and power
----------------

``core_clk`` enters at the centre of the south edge. The top builds a
balanced trunk to each partition's clock pin at the centre of its south
edge. Insertion budget: 250 ps to a partition pin and 330 ps inside, 580 ps
in all against the limit of 640 ps, with skew within 100 ps flat against
120 ps. Port registers in every partition are clocked within 30 ps of the
level's mean arrival. Macro clock pins hang on the register tree at taps
30 to 40 ps earlier than the flops that drive their inputs, which meets the
macro's 50 ps input hold without delay cells. No cell other than the BIST
mux may stand between a macro input and its driving flop.

Static IR drop is 3% per rail in all: 1.0% inside a partition and 2.0% in
the top, with 3 mW for every macro. The two shares add at the supply pins of
each partition copy, and ``make ir-sum`` checks that sum for every copy and
rail from the whole sign-off runs. The grid that holds the top's share is
given under `Supply grid`_.

Timing sign-off is SS (0.63 V, 100 C) with 5% OCV for setup and hold, and
FF for hold. The macros have only a typical view, so their arcs carry a
further 10% derate; figures that rest on them are estimates. SLVT is at
most 25% of cells, with LVT named first so that flops and clock buffers are
LVT.

Supply grid
~~~~~~~~~~~

The block is fed at the ASIC's bumps. Each rail has 16 um pads on a 50 um
grid in x and y, and the two rails are staggered by half a pitch in both
directions. In the block's coordinates the VDD bumps lie at (10 + 50i,
25 + 50j) um and the VSS bumps at (35 + 50i, 50 + 50j) um, every pad wholly on
the die, which gives 84 VDD and 72 VSS bumps. Chip integration must keep this
pitch, stagger and pad size. The phase of the bump grid is free within what
was tried: estimates with the bumps moved together in x by -10 to 30 um, or in
y by -25 to 15 um, gave 1.37% to 1.51% at the partitions' pins. Sign-off
models each bump as the points of its rail's M9 straps that lie wholly under
its pad, one point for every strap width along the pad. The sign-off
configuration lists them, as written by ``flow/bump_sources.py`` from the
top's layout.

At SS a sector draws 115.2 mW in its own run (183 mA a rail at 0.63 V),
``u_extrap`` 17.9 mW (28 mA) and the top's own cells 28.1 mW (45 mA), which
makes 805 mA a rail. The sign-off solver draws a partition's current at the
middle of each of its supply pins rather than along them. Each of a sector's
52 VDD pins (0.288 um on M6, 5.4 um apart) thus takes about 3.5 mA at one
point 61.6 um from the sector's west edge, and the top has to bring the
current to that line in every partition.

.. list-table:: Supply grid of the top (widths, spacings and pitches in um; pitch for each rail)
   :header-rows: 1

   * - layer
     - over the partitions
     - over the strip and channels
     - vias to the layer below
   * - M9
     - 2.0, spaced 1.0, pitch 6.0
     - the same
     - V8 at a 0.114 um cut pitch, 17 x 18 cuts at a 2.0 um M8
   * - M8
     - 2.0, spaced 1.0, pitch 6.0
     - 1.6, spaced 1.6, pitch 25.0
     - V7, 26 x 7 cuts at a 2.0 um M8, 21 x 7 at 1.6 um
   * - M7
     - pairs of 0.544, spaced 0.072, pitch 1.848, one pair astride the
       middle of the pins
     - 0.544, spaced 0.544, pitch 10.8
     - V6 at a 0.34 x 0.08 um cut pitch, 2 x 3 cuts at a 0.288 um M6

M8 and M9 carry only power. Each takes the widest strap that the kit allows,
2.0 um (the M8 maximum and the deck's M9 width rule), at the 1.0 um spacing
that long straps of that width need, with VDD and VSS alternating, so each
rail has a third of the layer. M9 covers the whole die, so that every pad
lies over two or three straps of its rail whatever the phase of the bumps.
M8 carries the current across to the middle of each partition, up to 25 um
from the nearest column of bumps, and over the partitions it is as dense as
M9. Over the strip and the channels M8 keeps the sparse straps, because the
full M8 over the top's M7 wires cost 0.56 ps on the worst routed path (one
routed layout extracted with and without it). Its offset keeps one pair at
the top of the strip, just below the partitions. M7 may be at most 0.544 um
wide, so over a partition it is a row of pairs, and the pair astride the
pins' middle leaves 0.308 um of M6 to the point where the solver draws the
current. The 0.688 um between pairs leaves eight M7 tracks for the top.
Over the strip and the channels M7 keeps its 10.8 um pitch and the tracks of
the top's own M7 wires. The V6 array at a crossing is fixed by the deck's
cut pitch at 1.37 ohm, the largest single resistance on the way. In the
sign-off run below a bump carried 9.6 mA (VDD) and 11.2 mA (VSS) on average,
and the largest currents in one piece were 4.6 mA in an M9 strap, 4.1 mA in
M8, 2.3 mA in M7, 0.8 mA in a V8 array, 1.4 mA in a V7 array and 3.1 mA in the
V6 array beside a pin's middle.

Each layer's share of the drop at the worst partition pin is the change of
that drop with the layer's resistance, times the resistance. The shares add
up to the drop. They were taken with the sign-off solver and the kit's
resistances on the grid before placement, with the partitions' power. The
last run of the old grid (M7 at 10.8 um over the partitions, M8 and M9 of
1.6 um at 25 um) fed each rail along the whole length of its M9 straps.

.. list-table:: Drop at the worst partition pin by layer (% of 0.63 V, VDD / VSS)
   :header-rows: 1

   * - layer
     - old grid, fed along the M9 straps
     - this grid, fed at the bumps
   * - M9
     - 0.00 / 0.00
     - 0.06 / 0.08
   * - V8
     - 0.04 / 0.04
     - 0.05 / 0.05
   * - M8
     - 0.77 / 0.79
     - 0.65 / 0.64
   * - V7
     - 0.05 / 0.04
     - 0.05 / 0.05
   * - M7
     - 0.60 / 0.62
     - 0.09 / 0.09
   * - V6
     - 0.23 / 0.20
     - 0.20 / 0.21
   * - M6 of the partition pins
     - 2.30 / 2.58
     - 0.34 / 0.33
   * - total
     - 4.00 / 4.27
     - 1.44 / 1.44

The sign-off IR check, run alone on a top routed with this grid (the flow of
commit ``e080142`` with the M8 offset above), gave 1.45% on VDD (9.13 mV at
``u_sector0``) and 1.45% on VSS (9.15 mV at ``u_sector2``), and 0.99% and
1.26% at the top's own cells. With the sector's own 0.82% and 0.85% and
``u_extrap``'s 0.51% and 0.44%, the sums for each partition copy reach at
most 2.31% (``u_sector2``, VSS) against 3%.

Partition port budgets
----------------------

Every partition port is registered beside its pin, and the top drives or
samples it from a flop within 150 um. A port's budget is the delay outside
the partition, counted from the mean clock arrival at the partition's
registers. The minimum delay is 0 ps on every port. The parts of a port path
at the slow corner, read from the LVT Liberty and the platform's wire values,
are:

.. list-table::
   :header-rows: 1

   * - part
     - delay
   * - clock to output of a ``DFFHQNx1`` flop
     - 63 ps
   * - ``BUFx4`` driving 150 um of M4 or M5 (28 fF)
     - 72 ps
   * - 150 um of wire (3.0 kohm and 28 fF, half their product)
     - 43 ps
   * - setup of the receiving flop
     - 16 ps

An input therefore spends about 178 ps outside the partition, or 187 ps with
the 5% derate. The port registers of each level are clocked within 30 ps of
their own mean, and both levels are balanced to one root, so up to 60 ps more
can lie between the top's flop and the partition's. The 247 ps that result
are rounded up to 280 ps (40% of the period), which leaves the partition
393 ps (693 - 20 - 280) for its input buffer and the setup of its port
register. Outputs get the same 280 ps. The top needs about 125 ps of it for
the wire, the setup and the clock offset, and the partition has 393 ps for
about 140 ps of clock to output and a buffer that drives the wire.

The ring ports keep 45% of the ring period in each direction, as at the block
pins, because neighbouring ring nodes are joined by a short wire through the
top. The ring reset is the exception. It is also sampled by the core side's
synchronizer in the configuration link, and that crossing is bounded to one
core period from the pin, which a 9 ns budget would exceed. It therefore keeps
the 280 ps of a neighbouring flop, as the core reset does.

Scan ports run from the block's north pins to the partitions' north pins
without a register. Their budget is the block's own scan budget plus 60 ps for
the top's buffer and up to 130 um of wire (``u_extrap``'s scan pins lie about
130 um below the north edge), rounded up.

``sector_id`` is tied at the top and never switches, which an assertion in
the sector checks. It has no clock and no budget. Its paths are bounded to
400 ps from the pin, as an asynchronous input is, with no hold check, so that
hold padding for its ``core_clk`` register cannot delay its ``ring_clk``
register. ``test_mode`` and ``scan_en`` are held by case analysis in every
signed-off mode and have no budget; ``scan_en`` is free only in the flat
timing's capture lead.

.. list-table:: Partition port budgets (ps; shift in parentheses where it differs)
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``core_rst``, ``frame``, ``str_*``, ``lane_*`` inputs, ``lane_mu_*``
     - ``core_clk``
     - 280
     -
   * - ``res_*``, ``lane_*`` outputs, ``ovl_*``, ``test_bist_busy``
     - ``core_clk``
     -
     - 280
   * - ``ring_rst``
     - ``ring_clk``
     - 280
     -
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 9000 (1800)
     - 9000 (1800)
   * - ``scan_in``, ``scan_out`` of ``ring_clk`` chains
     - ``ring_clk``
     - 10000 (2000)
     - 10000 (2000)
   * - ``scan_in``, ``scan_out`` of ``core_clk`` chains
     - ``core_clk``
     - 380 (2000)
     - 380 (2000)

Every input is driven by ``BUFx4_ASAP7_75t_R``, as at the block pins, and
every output drives 30 fF (150 um of wire at 0.19 fF/um and one input pin).

Each scan chain holds one clock. The ``ring_clk`` flops of a level fill its
lowest-numbered chains: one chain in each sector and in the top, and two in
``u_extrap``, whose 467 ring flops do not fit one chain of 450. At the block
pins the top's own chains come first, then those of ``u_extrap`` and of the
sectors in order, so chains 0, 23, 24, 31, 69, 107 and 145 of the 183 carry
``ring_clk``.
The constraints of every level assume this order.

The chain counts follow from the synthesized flops. A sector holds 16,294
``core_clk`` scan flops, which fill 37 chains of 440 to 442, so with its
ring chain it has 38 (``SECTOR_CHAINS``). Thirty-six chains of the same
flops would hold 452 or 453 each, above the 450 of the plan.
