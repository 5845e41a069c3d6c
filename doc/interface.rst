Combahee-CLU interface
======================

The block is the stage-2 cluster builder of one 60-degree phi sector. It takes
an event as four stage-1 streams, sorts its trigger cells into 256 bins, finds
seeds, agrees boundary seeds with the two neighbouring sectors over the halo,
and sends one 128-bit cluster record per seed at a fixed latency. This page
gives everything that is seen at the ports and in the registers of revision 1
of the block, and *Revisions* lists where revision 0 differs. All times are in
cycles of ``clk`` unless a unit is given.

Cycle convention
----------------

Cycle *c* is the time from rising edge *c* of ``clk`` to rising edge *c* + 1.
An input value "in cycle *c*" is the value that the block samples at edge
*c* + 1. An output value "in cycle *c*" is the value that the block drives
after edge *c* and that a receiver samples at edge *c* + 1. Every output
leaves a register of the block, so an output in cycle *c* depends only on
inputs in cycles before *c*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 900 MHz (1.111 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``sector_id``
     - in
     - 3
     - static
     - This block's sector number, 0 to 5, tied at chip level
   * - ``rxN_valid``
     - in
     - 1
     - ``clk``
     - Stream N (0 to 3) carries a trigger cell in this cycle
   * - ``rxN_soe``
     - in
     - 1
     - ``clk``
     - First cycle of an event frame on stream N
   * - ``rxN_bx``
     - in
     - 12
     - ``clk``
     - Bunch-crossing tag of the frame, read in the ``rxN_soe`` cycle
   * - ``rxN_data``
     - in
     - 64
     - ``clk``
     - Trigger cell word, read when ``rxN_valid`` is 1
   * - ``cl_valid``
     - out
     - 1
     - ``clk``
     - ``cl_data`` holds a cluster record
   * - ``cl_data``
     - out
     - 128
     - ``clk``
     - Cluster record
   * - ``halo_n_tx_*``
     - out
     - 26
     - ``clk``
     - Halo word to the north neighbour: ``valid``, ``step[4:0]``,
       ``energy[15:0]``, ``seed``, ``sector[2:0]``
   * - ``halo_n_rx_*``
     - in
     - 26
     - ``clk``
     - Halo word from the north neighbour, same fields
   * - ``halo_s_tx_*``
     - out
     - 26
     - ``clk``
     - Halo word to the south neighbour, same fields
   * - ``halo_s_rx_*``
     - in
     - 26
     - ``clk``
     - Halo word from the south neighbour, same fields
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB controls
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits 1:0 are ignored
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_ready`` in a read access
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - Access completes in this cycle
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - Access completes with an error
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in function. Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - Scan chain outputs, 0 until the chains are stitched

The halo ports are named ``halo_n_tx_valid``, ``halo_n_tx_step``,
``halo_n_tx_energy``, ``halo_n_tx_seed``, ``halo_n_tx_sector`` and alike for
``halo_n_rx``, ``halo_s_tx`` and ``halo_s_rx``. At chip level
``halo_n_tx_*`` of sector *k* drives ``halo_s_rx_*`` of sector
(*k* + 1) mod 6, and ``halo_s_tx_*`` of sector *k* drives ``halo_n_rx_*`` of
sector (*k* + 5) mod 6.

Sizing parameter
----------------

``SEED_DEPTH`` is the length of the seed list and so the largest number of
clusters in one event. The RTL default is the value that the block is built
with. ``LATENCY_MIN`` follows from it:

``LATENCY_MIN = 29 + 12 x SEED_DEPTH + P``, with ``P = 6``

where ``P`` counts the registers that the last seed of a full list passes
after its reads are scheduled: the owner-test register ahead of the reads,
the lane input register, the product, the accumulator, the record buffer and
``cl_data``. The block is built with ``SEED_DEPTH = 16``, which gives a least
latency of 227.

Trigger cell word
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``energy``
     - Cell energy, unsigned
   * - 23:16
     - ``rz``
     - r/z position in the sector. Bits 23:20 are the bin row (0 to 15)
   * - 31:24
     - ``phi``
     - phi position in the sector. Bits 31:28 are the bin column (0 to 15)
   * - 37:32
     - ``layer``
     - Layer number
   * - 63:38
     - 
     - Carried into the cell store unchanged and not used

Stream N carries the bin columns N, N + 4, N + 8 and N + 12, so a cell on
stream N has ``phi[5:4]`` (word bits 29:28) equal to N. A cell on the wrong
stream is dropped and counted in ``CELL_ERRORS``, whatever its energy. The
cells of a discarded event's frames count in no counter.

Event framing and release
-------------------------

An event occupies a frame of exactly 384 cycles on each stream. The frame
starts in the cycle in which ``rxN_soe`` is 1, and ``rxN_bx`` in that cycle
is the event's tag. ``rxN_valid`` marks the frame cycles that carry a cell
(the ``soe`` cycle can carry one too). Words outside a frame are ignored. The
next start of event on a stream comes 384 cycles after the previous one at
the earliest, and the source must keep to that.

The four streams of one event may be skewed. The block takes an event when
all four streams show a start of event with the same tag and the latest of
them comes at most 48 cycles after the earliest. The first start of event
opens a window. The window fails, and the event is discarded, when

* a stream shows a start of event whose tag differs from the tag that opened
  the window,
* a stream shows a second start of event in the window, or
* 48 cycles have passed since the opening one and a stream is still missing
  (a start of event exactly 48 cycles after the opening one still counts).

A discarded event adds one to ``DISCARDS``, sends no clusters, and holds the
halo ``valid`` outputs low. Starts of event in the cycle of the failure are
dropped with it. A start of event after a failure opens a new window.

T is the cycle in which the last word of the taken event (frame cycle 383)
is on the pins of the latest stream. Every later step of the event is timed
from T. Events are numbered in the order they are taken, from 0 after each
reset of ``clk``, and event *i* uses cell-store half *i* mod 2.

Binning
-------

A cell of a taken event is used when ``rxN_valid`` is 1 in a frame cycle,
``phi[5:4]`` equals N, and ``energy`` is at or above the event's cell
threshold. Its bin is (row ``rz[7:4]``, column ``phi[7:4]``).

Each used cell adds its energy to the bin's 16-bit sum, which saturates at
65535. The first four cells of a bin in an event go into the bin's four
slots of the cell store, in arrival order. A fifth and later cell is dropped
from the store and counted in ``TRUNCATIONS_N`` of its stream, and the bin is
marked truncated. Its energy still enters the bin's sum.

Two cells of one bin in consecutive cycles are both added and both stored in
arrival order. The first cell of the next event, which can arrive one cycle
after the last cell of the current one, starts a new sum and never enters the
current event's bins.

Seeds
-----

Columns -1 and 16 are the neighbours' edge columns: column -1 is the south
neighbour's column 15, and column 16 is the north neighbour's column 0, as
received over the halo. Rows -1 and 16 read as energy 0.

A bin in rows 0 to 15 and columns 0 to 15 is a seed when its energy is at or
above the event's seed threshold and passes the comparison with each of its
eight neighbours:

* strictly above the three neighbours in the row before it (row -1 included)
  and the neighbour before it in its own row, where these lie in columns 0
  to 15,
* at or above the neighbour after it in its own row, the three neighbours in
  the row after it (row 16 included), and every neighbour in column -1 or 16.

Inside a sector the earlier bin in row-major order therefore wins a tie, so a
flat area of equal bins gives one seed, at its first bin. A tie with a halo
column is left to the boundary arbitration below. A bin of energy 0 is never a
seed, because it cannot be strictly above the row before it.

A boundary seed is a seed in column 0 or column 15. A boundary seed in column
0 at row *r* meets the south neighbour's seeds in its column 15 at rows
*r* - 1, *r* and *r* + 1. The seed is dropped when one of those has a higher
energy, or the same energy and a lower sector number (the ``sector`` field of
the received halo words). Column 15 is handled alike with the north
neighbour's column 0. Both sectors see the same energies and flags, so they
reach the same decision.

The kept seeds are listed in row-major order (row 0 column 0 first). Seeds
beyond ``SEED_DEPTH`` are dropped and counted in ``SEED_OVERFLOWS``, so a
shared seed whose keeper has a full list is lost.

Clusters
--------

Each listed seed at (row *r*, column *c*) gives one cluster over its window
of nine bins, rows *r* - 1 to *r* + 1 and columns *c* - 1 to *c* + 1. A bin of
the window outside rows 0 to 15 or columns 0 to 15 is not read and sets the
clipped flag. The cells of such a bin in column -1 or 16 are in a record of
the neighbour only if a seed that the neighbour lists owns them. The far side
of a boundary cluster, including the bin of a twin seed that arbitration
dropped, can therefore be in no record of either sector.

The seed owns a bin of its window unless another listed seed whose window
holds that bin has a higher energy, or the same energy and an earlier place
in the list. The energy of a seed is its bin's sum. The cluster sums every
stored cell (at most four) of each bin that it owns:

* the energy sum, Σ ``energy``
* the energy-weighted r/z sum, Σ ``energy`` x ``rz``
* the energy-weighted phi sum, Σ ``energy`` x ``phi``
* the energy-weighted layer sum, Σ ``energy`` x ``layer``
* the count of cells summed.

The truncated flag is set when a bin that the seed owns was truncated.

Cluster record
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Width
   * - 21:0
     - Energy sum
     - 22
   * - 51:22
     - Energy-weighted r/z sum
     - 30
   * - 81:52
     - Energy-weighted phi sum
     - 30
   * - 109:82
     - Energy-weighted layer sum
     - 28
   * - 113:110
     - Seed row
     - 4
   * - 117:114
     - Seed column
     - 4
   * - 123:118
     - Cell count, 0 to 36
     - 6
   * - 124
     - Clipped
     - 1
   * - 125
     - Truncated
     - 1
   * - 126
     - Boundary
     - 1
   * - 127
     - Zero
     - 1

No sum can overflow its field: 36 cells of energy 65535 and positions of 255
need 22 and 30 bits.

The boundary bit is 1 in a record whose seed column is 0 or 15 and 0 in every
other record. The stage after the block merges the clusters that a sector
boundary splits, and it selects its candidates by this bit alone.

Output timing
-------------

An event with *n* listed seeds sends *n* records, one per cycle in list
order, with ``cl_valid`` 1 in cycles T + L - *n* + 1 to T + L, where L is the
event's latency setting. An event with no seed sends nothing. ``cl_valid``
is 0 in every other cycle, and every bit of ``cl_data`` is then 0, the
boundary bit included. Records of the next event never leave before the last
record of the current one.

Events can be taken back to back, one every 384 cycles.

Halo protocol
-------------

Each block sends one halo word to each neighbour in every cycle. For a taken
event the words of steps 0 to 18 are sent in cycles T + 7 + *s*, with
``valid`` 1, ``step`` = *s* and ``sector`` = ``sector_id``:

.. list-table::
   :header-rows: 1

   * - Step *s*
     - ``energy``
     - ``seed``
   * - 0 to 2
     - Energy of the edge bin in row *s*
     - 0
   * - 3 to 15
     - Energy of the edge bin in row *s*
     - Seed flag of the edge bin in row *s* - 3
   * - 16 to 18
     - 0
     - Seed flag of the edge bin in row *s* - 3

The edge bin is column 15 in the words to the north and column 0 in the words
to the south. The seed flag is the flag before boundary arbitration and
before the depth limit. In every other cycle, and for a discarded event, all
fields are 0.

The block reads its received words in the same cycles, T + 7 + *s*. A word
is good when ``valid`` is 1 and ``step`` equals *s*. A word that is not good
is read as energy 0 and no seed, and adds one to the ``HALO_N_ERRORS`` or
``HALO_S_ERRORS`` counter of its side. A neighbour that discarded the event
therefore counts 19 errors on each side that faces it. Received words
outside the 19 steps of a taken event are ignored.

The halo round trip, from the cycle in which the block tests a row for seeds
(T + 9 + *r*) to the cycle in which the row's boundary decision is final
(T + 13 + *r*), is 4 cycles.

APB registers
-------------

The APB port follows APB3. An access has a setup cycle (``apb_sel`` 1,
``apb_enable`` 0) and one or more access cycles (``apb_sel`` 1,
``apb_enable`` 1) and ends in the cycle in which ``apb_ready`` is 1. Accesses
to configuration and identification registers end in their first access
cycle. Every other access, refused ones included, also ends in its first
access cycle, and a counter read has at most four wait cycles (for the cycles
after ``presetn`` rises, see *Resets*). Counter reads wait for the counter's
snapshot from the ``clk`` domain. ``apb_slverr`` is 1 with ``apb_ready`` for a refused access, which
changes nothing and reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits and meaning
   * - 0x000
     - ``ID``
     - R
     - 
     - 7:0 ``SEED_DEPTH``, 17:8 ``LATENCY_MIN``, 26:24 ``sector_id``,
       31:28 revision of the block (1)
   * - 0x004
     - ``CELL_THRESHOLD``
     - RW
     - 0x0004
     - 15:0 cell threshold
   * - 0x008
     - ``SEED_THRESHOLD``
     - RW
     - 0x0040
     - 15:0 seed threshold
   * - 0x00C
     - ``LATENCY``
     - RW
     - 448
     - 9:0 event latency L. A write outside ``LATENCY_MIN`` to 448 is refused
   * - 0x010
     - ``CONTROL``
     - W
     - 
     - Writing 1 to bit 0 clears every counter. Reads 0
   * - 0x014
     - ``STATUS``
     - R
     - 
     - 0 a configuration transfer to the core is pending, 1 the core is in
       reset
   * - 0x100
     - ``EVENTS``
     - R
     - 0
     - Events taken
   * - 0x104
     - ``DISCARDS``
     - R
     - 0
     - Events discarded
   * - 0x108 to 0x114
     - ``TRUNCATIONS_0`` to ``_3``
     - R
     - 0
     - Cells of stream 0 to 3 dropped from a full bin
   * - 0x118
     - ``SEED_OVERFLOWS``
     - R
     - 0
     - Kept seeds dropped beyond ``SEED_DEPTH``
   * - 0x11C
     - ``HALO_N_ERRORS``
     - R
     - 0
     - Received north halo words that were not good
   * - 0x120
     - ``HALO_S_ERRORS``
     - R
     - 0
     - Received south halo words that were not good
   * - 0x124
     - ``CELL_ERRORS``
     - R
     - 0
     - Cells dropped because they came on the wrong stream

Bits not listed read 0 and are ignored on write. An access to any other
address, a write to a read-only register and a read of ``CONTROL`` are
refused. The counters are described under *Counters*.

Configuration
-------------

``CELL_THRESHOLD``, ``SEED_THRESHOLD`` and ``LATENCY`` are held in the
``pclk`` domain. A write completes at once and marks the configuration for
transfer. The whole configuration (both thresholds, L and any pending counter
clear) is then sent to the core, and ``STATUS`` bit 0 stays 1 until the core
has taken it. A ``STATUS`` read that begins 10 ``pclk`` periods or more after
the last write, with no reset since, reads bit 0 as 0. Writes made during a
transfer are sent by the next one.

The core copies its configuration into a per-event set when an event is
taken, and the event uses that set from binning to its last record. A
configuration that has reached the core (``STATUS`` bit 0 read as 0) applies
to every event taken after that. An event taken while a transfer is pending
uses either the old or the new set, never a mix.

A counter clear reaches the core with the transfer. Its timing is given under
*Counters*.

Counters
--------

Each counter adds what it counts in one cycle, its counting cycle, so the new
value is held from the next cycle. One increment can be larger than 1:
``CELL_ERRORS`` counts up to four cells in a cycle, and ``SEED_OVERFLOWS``
counts every kept seed of a row that finds no place in the list.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counting cycle
   * - ``EVENTS``
     - *t* + 2, where *t* is the cycle of the start of event that completes
       the window
   * - ``DISCARDS``
     - *f* + 2, where *f* is the cycle in which the window fails (the
       opening cycle + 48 for a missing stream)
   * - ``TRUNCATIONS_0`` to ``_3``
     - T - 378 + *k* for the cell in frame cycle *k*
   * - ``CELL_ERRORS``
     - T - 379 + *k* for the cells in frame cycle *k*
   * - ``SEED_OVERFLOWS``
     - T + 14 + *r* for the seeds of row *r*
   * - ``HALO_N_ERRORS``, ``HALO_S_ERRORS``
     - T + 10 + *s* for the received word of step *s*

Frame cycle *k* (0 to 383) of stream N is *k* cycles after its ``rxN_soe``
cycle. The cells of frame cycle *k* of all four streams are counted in the
same cycle, however the streams are skewed.

Counters are 32 bits wide and stop at 0xFFFFFFFF. An increment that would
pass that value leaves the counter at 0xFFFFFFFF, whatever its size, and so
does every later increment until the counters are cleared.

Writing 1 to ``CONTROL`` bit 0 clears every counter in one cycle, the clear
cycle. When ``STATUS`` bit 0 has been read as 0 since the last reset of
either clock domain and the
last write to a configuration register or to ``CONTROL``, the write raises the
transfer at the first ``pclk`` rising edge after the one at which the write
completes, and the clear cycle is the third ``clk`` cycle that begins after
that edge. A ``clk`` edge that coincides with the ``pclk`` edge may count as
before it or after it. A write made while a transfer is pending or under way
clears the counters with the next transfer, whose clear cycle begins at most
10 ``pclk`` periods after the write completes.

Requests that meet
------------------

Counting and clearing meet when an increment's counting cycle is the clear
cycle. The increment is lost, whatever its size, and the counter holds 0 after
the clear cycle. Increments counted before the clear cycle are cleared with the
rest, and the first increment that the counter keeps is the one counted in the
cycle after the clear cycle, so a single increment there makes the counter
read 1. A counter that has stopped at 0xFFFFFFFF is cleared to 0 like any
other.

A counter read and an increment or a clear can meet in any cycle while the
read waits for its snapshot. The order is free: the read returns the value
that the counter holds in one of the cycles of its wait, which are the ``clk``
cycles from the end of the read's setup cycle to the end of the access cycle
in which ``apb_ready`` is 1. You therefore read a
counter for a definite value only while it does not move.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain, so the block leaves reset two edges of its
clock after the reset input rises. ``test_mode`` = 1 bypasses the
synchronizers. Each reset then acts only at a rising edge of its own clock, so
hold it low across at least one.

While ``rst_n`` is low, and until the core has received the configuration
after it:

* the streams are ignored, and no event window is opened,
* ``cl_valid`` and both halo ``valid`` outputs are 0, and events in flight
  are lost,
* configuration writes complete into the APB registers and are held,
* counter reads complete with ``apb_slverr``, and ``STATUS`` bit 1 reads 1.

The outputs take these values from the cycle after the one in which ``rst_n``
falls, and from then every bit of ``cl_data`` and every field of both halo
outputs is 0 too.

After ``rst_n`` falls, the core ignores every start of event until it has
received the whole configuration from the APB side again. The first event
taken after a reset of ``clk`` is the first whose start-of-event words all
arrive after that, and it uses the configuration held in the APB registers.
A frame whose start was ignored has no start of event, so when other streams'
starts are seen, their window fails and the event is discarded and counted.
Counters restart from 0.

Let *r* be the first cycle in which ``rst_n`` is 1 again. The wait ends in
cycle *r* + 4 at the earliest (*r* + 2 with ``test_mode`` = 1), and at the
latest in the later of that cycle and 5 ``pclk`` periods plus 4 ``clk``
cycles after ``rst_n`` falls, which is 49 ``clk`` cycles at 900 and 100 MHz.
When ``rst_n`` has been low for at least 100 cycles with ``presetn`` high,
the transfer has already been raised, and the first start of event seen is
in cycle *r* + 4 (*r* + 2 with ``test_mode`` = 1). While ``presetn`` is low,
the wait goes on until the APB side has left its reset. It then ends at the
latest in the later of cycle *r* + 4 and 4 ``pclk`` periods plus 4 ``clk``
cycles after ``presetn`` rises.

While ``presetn`` is low, ``apb_ready`` is 0 and no access completes. After it
rises the APB registers hold their reset values, and the whole set is sent to
the core, so both copies agree from the next event taken. The core's events
in flight are not disturbed, and the counters keep their values. ``STATUS``
bit 1 and the refusal of counter reads follow the core alone, so ``presetn``
changes neither. A transfer under way when ``presetn`` falls is
cut off, and the core then holds either its previous set or the transferred
one, never a mix, because the transfer data stand in registers that
``presetn`` does not reset, and the next transfer loads them at the second
``pclk`` edge after ``presetn`` falls at the earliest. By then the core has
finished any capture of the previous request, as long as a ``pclk`` period is
longer than four ``clk`` periods. An access that starts in the first cycle after
``presetn`` rises waits until the synchronized reset is released, and then
completes normally.

Let *p* be the third rising edge of ``pclk`` after ``rst_n`` falls, or the
fourth when no rising edge of ``clk`` comes between the fall and the first of
them. ``STATUS`` bit 1 reads 1 in every read whose first access cycle begins
at *p* or later, until the core has received the configuration. A counter read
in progress when ``rst_n`` falls completes with ``apb_slverr`` and reads 0.
The only exception is a read whose ``apb_ready`` rises at an edge before *p*,
which completes normally and returns the count from before the fall. A
response already on the bus when ``rst_n`` falls does not change.

Test
----

With ``test_mode`` = 1 and ``scan_en`` = 1 the block shifts its scan chains:
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the ``clk`` flops and
chain 15 the ``pclk`` flops. Scan flops invert, so a chain's output is its
input delayed by the chain length and inverted once per flop whose output
is the inverted one. The synchronizer and reset-synchronizer stages are not
scanned. Hold ``rst_n`` and ``presetn`` high while the chains shift, because
``test_mode`` passes both resets straight to the registers.

Revisions
---------

This page describes release 1.4, which carries revision 1 of the block, as
releases 1.2 and 1.3 do. Revision 0 is the block of releases 1.0 and 1.1.
Revision 1 adds the boundary bit of the cluster record and the revision field
of ``ID``, as the table gives. In both revisions every bit of ``cl_data`` is 0
while ``cl_valid`` is 0. Every release before 1.4 differs from this page at
the resets as the *Combahee-CLU integration notes* give in section Release
1.4, and in nothing else beyond the table.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID`` bits 31:28
     - ``cl_data`` bit 126
   * - 0
     - 0
     - 0 in every cycle
   * - 1
     - 1
     - Boundary bit, as given under *Cluster record*
