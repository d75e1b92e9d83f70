Kimberley-MIC interface
=======================

This is what is seen at the block's ports and in its ring registers. The
function and cycle schedule behind it are in the Kimberley-MIC
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1.443 GHz
   * - ``core_rst_n``
     - in
     - asynchronous
     - core reset, low active, at least 16 ``core_clk`` cycles; when
       applied with ``ring_rst_n``, low until at least 6 ``ring_clk`` cycles
       (120 ns) after ``ring_rst_n`` falls
   * - ``cal_data[1535:0]``
     - in
     - ``core_clk``
     - one calorimeter beat: word w of quadrant q at ``[384q + 128w +: 128]``
   * - ``cal_valid``
     - in
     - ``core_clk``
     - the beat is valid; must be high at phases 0 to 31
   * - ``cal_frame``
     - in
     - ``core_clk``
     - high with beat 0 of every crossing
   * - ``mu_valid``
     - in
     - ``core_clk``
     - a muon is present; taken at phases 0 to 15 only
   * - ``mu_data[63:0]``
     - in
     - ``core_clk``
     - phi (5:0), eta row (8:6), pT bin (13:9), charge (14); 63:15 unused
   * - ``res_valid``
     - out
     - ``core_clk``
     - a result is present, L = 48 cycles after its muon
   * - ``res_data[63:0]``
     - out
     - ``core_clk``
     - result word
   * - ``ring_clk``
     - in
     -
     - ring clock, 50 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - asynchronous
     - ring reset, low active, at least 4 ``ring_clk`` cycles
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ``ring_clk``
     - ring words from the host
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ``ring_clk``
     - ring words back to the host
   * - ``test_mode``
     - in
     - static
     - scan test; low in function and BIST
   * - ``scan_en``
     - in
     - ``core_clk``, ``ring_clk``
     - scan shift enable
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - ``core_clk``, ``ring_clk``
     - scan chains, inserted after synthesis; ``scan_out`` is 0 in the RTL

Result word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - core total over six layers
   * - 47:24
     - ring total over six layers
   * - 48
     - MIP pass: at least ``mip_min_layers`` layers in the band
   * - 54:49
     - band pass of layers 0 to 5
   * - 55
     - isolated: ring total at most ``iso_threshold``
   * - 56
     - overlap with another muon of the crossing
   * - 57
     - not processed
   * - 58
     - no data
   * - 62:59
     - input slot (the muon's frame phase)
   * - 63
     - 0

With not-processed or no-data set, every other field but the input slot is
zero. Not-processed is set for a rank of ``LANES`` or more in its quadrant,
while the configuration replay after a reset is not complete in any
partition, and while a realignment is pending. No-data is set when the
muon's crossing is not validly stored or ``tables_loaded`` is 0. Both may be
set together.

Register ring
-------------

A transaction is two consecutive valid words on ``ring_in``: a header and a
data word. Each node registers every word that passes it (one ``ring_clk``
cycle a node), so a transaction returns on ``ring_out`` seven cycles after
it entered. Gaps between valid words are allowed; a node counts valid words
from ring reset to tell headers from data. After ring reset the first word
taken is the one sampled at the sixth ``ring_clk`` edge after ``ring_rst_n``
rises (Kimberley-MIC specification, Clocks, modes and resets).

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 15
     - 1 read, 0 write
   * - 14:12
     - node: 0 top, 1 extrapolation, 2 to 5 sectors 0 to 3, 7 every node
       (writes only)
   * - 11:0
     - register address

A write sets the addressed register of the node, or of every node for node
7. A read makes the addressed node replace the data word with the register's
value; a read of node 7 returns the data word unchanged. Unmapped addresses
read as 0 and ignore writes, and writes to read-only registers are ignored.
Bits outside a register's fields are ignored on write and read as 0.

.. list-table:: Registers of every node
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``NODE_ID``
     - ro
     - node number
     - bits 2:0 node number
   * - 0x001
     - ``COMMAND``
     - wo
     - 0
     - bit 0 ``bist_start``; bit 1 ``realign`` (top only); reads 0
   * - 0x002
     - ``STATUS``
     - ro
     - 0
     - bit 0 ``bist_done`` (set when the last run ended, reads 0 from the
       write of the next start to the node), bit 1 ``bist_busy``, bit 2
       ``cfg_ready``, bits 15:4 as below
   * - 0x003
     - ``BIST_FAIL``
     - ro
     - 0
     - one sticky fail bit a macro, reads 0 from the write of the next
       start to the node: bank k in a
       sector (11:0), charge c in the extrapolation node (1:0), 0 in the top
   * - 0x004
     - ``ERROR``
     - ro, write 1 to clear
     - 0
     - sticky error bits, as below; a write of 1 clears the events that
       have reached the ring side, and an event up to three transfers older
       than the clear can still set the bit after it

.. list-table:: Top node (0)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x010
     - ``MU_DELAY``
     - rw
     - 1
     - bits 4:0, frames between a crossing's calorimeter data and its muons,
       1 to 18; other values of bits 4:0 are ignored and the register keeps
       its value
   * - 0x002
     - ``STATUS``
     - ro
     -
     - bit 0 every partition done since the last start, bit 1 any
       partition busy, bit 4 frame counter aligned, bit 5 realignment
       pending
   * - 0x004
     - ``ERROR``
     -
     -
     - bit 0 ``frame_error`` (marker early, late or missing, or
       ``cal_valid`` low in a beat), bit 1 ``muon_error`` (``mu_valid`` at
       phases 16 to 35)

.. list-table:: Extrapolation node (1)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x020 to 0x027
     - ``TABLE_DATA0`` to ``TABLE_DATA7``
     - rw
     - 0
     - entry bits ``16i+15 : 16i``
   * - 0x028
     - ``TABLE_WRITE``
     - wo
     - 0
     - bits 8:0 entry index ``{charge, pT bin, eta row}``; writes the
       entry held in the data registers; reads 0
   * - 0x029
     - ``TABLES_LOADED``
     - rw
     - 0
     - bit 0; a write of 1 is refused while ``load_error`` is set; cleared by
       ring reset and by ``bist_start``
   * - 0x002
     - ``STATUS``
     - ro
     -
     - bit 4 table write pending, from ``TABLE_WRITE`` until a transfer has
       carried the entry to the core side, which has then written it, or
       discarded it without an error if it met a BIST run (tables are
       written after the run)
   * - 0x004
     - ``ERROR``
     -
     -
     - bit 0 ``load_error``: a table write was dropped

.. list-table:: Sector nodes (2 to 5)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x030
     - ``ISO_THRESHOLD_LO``
     - rw
     - 0x0400
     - bits 15:0 of ``iso_threshold``
   * - 0x031
     - ``ISO_THRESHOLD_HI``
     - rw
     - 0x00
     - bits 7:0: bits 23:16 of ``iso_threshold``
   * - 0x032
     - ``MIP_MIN_LAYERS``
     - rw
     - 4
     - bits 2:0; 7 means that no muon passes
   * - 0x004
     - ``ERROR``
     - ro
     - 0
     - no error bits; reads 0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table write and a lookup of the same entry in one cycle
     - the lookup reads the old entry; the write follows in the next cycle
       without a lookup, and later lookups read the new entry
   * - ``table_write`` while the core side is in reset and no write is
       pending
     - held; the entry is written after the reset
   * - ``table_write`` while the previous one is pending, also during core
       reset
     - the new one is dropped and ``load_error`` is set; ``TABLES_LOADED``
       then refuses 1 until ``load_error`` is cleared and a write of 1 is
       repeated
   * - bank write and a lane read in one cycle
     - cannot happen: reads use only the cycles that the write table leaves
   * - ``bist_start`` during traffic
     - muons in the top's BIST window are ignored (no result); results of
       muons already in flight may be lost; crossings that overlap the
       window are invalid, and ``tables_loaded`` is cleared
   * - ring write of a configuration register during traffic
     - applied in every partition at the first frame boundary after it
       reaches the core side, at most 14 ``ring_clk`` cycles (280 ns) after
       the top node samples the data word; lanes started earlier keep the
       values they captured at their start
   * - ``realign`` during traffic
     - muons after the command get not-processed until the lanes drain and
       the next marker sets phase 0; then the valid bits are cleared
   * - a marker early, late or missing
     - ``frame_error`` is set and the crossing being written is invalid; the
       frame counter keeps its phase
   * - core reset during traffic
     - results in flight are lost; see the specification for the state after
       it
   * - ring reset during traffic
     - results carry not-processed until the default configuration has been
       replayed
   * - ring reset while a table write is pending (``STATUS`` bit 4 of node 1)
     - the entry may or may not be written, and bit 4 is cleared, so the
       entry must be written again
   * - ring reset between a ``realign`` write and the acknowledge of the
       transfer that carries it
     - the realignment may happen or be lost
   * - ring reset after a ``bist_start``
     - a partition whose run has begun finishes it, and a start that a node
       still holds is dropped; the top ignores muons while any partition is
       busy, and node 0 reads done 0 until a later start's run has ended;
       where node 0 itself still held the start, done keeps its earlier value,
       so BIST is started again after a ring reset during a run

Memory BIST
-----------

Memory BIST runs March C- on all 50 ``fakeram_256x128`` macros at once, one
controller in each partition, with both clocks at their functional periods,
``test_mode`` and ``scan_en`` low. A broadcast ring write starts every
partition, the top's ``STATUS`` shows when all of them have finished, and the
``BIST_FAIL`` register of each partition's node holds one sticky bit per
macro. The test data are all-zero and all-one words, so faults between bits
of one word are not found.

.. list-table:: Procedure
   :header-rows: 1

   * - step
     - ring transaction
     - header, data
     - condition
   * - start
     - write node 7, ``COMMAND`` (0x001), bit 0 ``bist_start``
     - 0x7001, 0x0001
     - no run busy, or the start is ignored
   * - poll
     - read node 0, ``STATUS`` (0x002)
     - 0x8002, any
     - repeat until bit 0 is 1 and bit 1 is 0
   * - results
     - read nodes 1 to 5, ``BIST_FAIL`` (0x003)
     - 0x9003, 0xA003, 0xB003, 0xC003, 0xD003
     - a set bit is a failing macro, as below

The partitions start as the command passes their nodes, the last about 115
core cycles after the first, and each run takes 2,571 core cycles from its
start to done.
The specification bounds the whole run to 3,000 core cycles, from the top
node sampling the command's data word to the top's done on the core side,
which the ring shows within the ``STATUS`` lag. Its limit is 6,000, so a run
that has not reported done 6,000 core cycles (4.2 us, 208 ring cycles) after
the start header has failed. With ``STATUS`` of node 0 read in every other
transaction, the bench first saw done 3,361 core cycles after the start
header entered ``ring_in``, on the RTL and on the final netlists of every
level of commit ``26863ef``.

``bist_done`` and the fail bits read 0 from the write of the next start until
that run sets them, and the fail bits are set during the run, so they are
read only once done is seen. Every
node's own ``STATUS`` also shows ``bist_done`` (bit 0) and ``bist_busy``
(bit 1) for its partition. Node 0 reads 0 in ``BIST_FAIL``.

.. list-table:: Fail bits of ``BIST_FAIL`` (0x003)
   :header-rows: 1

   * - node
     - bits
     - macro of bit i
   * - 1
     - 1:0
     - ``u_extrap/u_table.g_charge[i].u_sram.u_ram``, the table of muon
       charge i
   * - 2
     - 11:0
     - ``u_sector0/g_bank[i].u_bank.u_sram.u_ram``
   * - 3
     - 11:0
     - ``u_sector1/g_bank[i].u_bank.u_sram.u_ram``
   * - 4
     - 11:0
     - ``u_sector2/g_bank[i].u_bank.u_sram.u_ram``
   * - 5
     - 11:0
     - ``u_sector3/g_bank[i].u_bank.u_sram.u_ram``

Instances are named as in the final netlists, where each partition is flat
and ``/`` divides the top from the partition. Bank i of a sector holds
calorimeter layer i div 2 and eta parity i mod 2.

A run overwrites every word of every macro. Afterwards the extrapolation
tables must be written again and ``TABLES_LOADED`` set, and every crossing
stored before the end of the run is invalid, as the specification's BIST
section describes.
