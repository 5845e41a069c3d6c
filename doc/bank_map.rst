Cell-store bank map
===================

The cell store keeps the stored cells of two events, the one being binned and
the one being clustered. It has four banks, one for each stream, and each
bank holds 256 words of 64 bits for each event. Every bank-event is split over
two ``fakeram7_128x64`` macros, so the store has 16 macros in all.

Banks and addresses
-------------------

Bank *n* holds the cells of stream *n*, which are the cells of the phi columns
*n*, *n* + 4, *n* + 8 and *n* + 12. Within the bank these are the local
columns 0 to 3, and the phi column of local column *k* is *n* + 4 *k*.

A cell is stored at the 8-bit word address ``{column[1:0], row[3:0],
slot[1:0]}``, where ``column`` is the local column, ``row`` the bin row and
``slot`` the cell's place among the first four cells of its bin. Address bit
7 (``column[1]``) selects the macro, and bits 6:0 address the word inside it.
Macro 0 of a bank-event therefore holds local columns 0 and 1, and macro 1
holds local columns 2 and 3.

The half of the store that an event uses is its event parity. Event *i* after
a reset of ``clk`` uses half *i* mod 2. The binners write the half named by
the parity that travels with each released word, and the cluster lanes read
the half of the event whose histogram snapshot is being clustered.

Instances
---------

The macros are named ``bank{n}_event{e}_half{h}`` inside ``u_cell_store``,
where *e* is the event parity and *h* is address bit 7.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bank
     - Event parity
     - Address bit 7
     - Local columns
     - Phi columns
   * - ``bank0_event0_half0``
     - 0
     - 0
     - 0
     - 0, 1
     - 0, 4
   * - ``bank0_event0_half1``
     - 0
     - 0
     - 1
     - 2, 3
     - 8, 12
   * - ``bank0_event1_half0``
     - 0
     - 1
     - 0
     - 0, 1
     - 0, 4
   * - ``bank0_event1_half1``
     - 0
     - 1
     - 1
     - 2, 3
     - 8, 12
   * - ``bank1_event0_half0``
     - 1
     - 0
     - 0
     - 0, 1
     - 1, 5
   * - ``bank1_event0_half1``
     - 1
     - 0
     - 1
     - 2, 3
     - 9, 13
   * - ``bank1_event1_half0``
     - 1
     - 1
     - 0
     - 0, 1
     - 1, 5
   * - ``bank1_event1_half1``
     - 1
     - 1
     - 1
     - 2, 3
     - 9, 13
   * - ``bank2_event0_half0``
     - 2
     - 0
     - 0
     - 0, 1
     - 2, 6
   * - ``bank2_event0_half1``
     - 2
     - 0
     - 1
     - 2, 3
     - 10, 14
   * - ``bank2_event1_half0``
     - 2
     - 1
     - 0
     - 0, 1
     - 2, 6
   * - ``bank2_event1_half1``
     - 2
     - 1
     - 1
     - 2, 3
     - 10, 14
   * - ``bank3_event0_half0``
     - 3
     - 0
     - 0
     - 0, 1
     - 3, 7
   * - ``bank3_event0_half1``
     - 3
     - 0
     - 1
     - 2, 3
     - 11, 15
   * - ``bank3_event1_half0``
     - 3
     - 1
     - 0
     - 0, 1
     - 3, 7
   * - ``bank3_event1_half1``
     - 3
     - 1
     - 1
     - 2, 3
     - 11, 15

Placed macros
-------------

This section is generated. It was written by ``scripts/macro_table.py`` from
the final layout of run signoff-7, and ``make macro-table`` writes it again
from the current final layout. The location is the lower-left corner of the
placed macro, and the pin side is the die edge that the macro's signal pins
face after its orientation.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - x (um)
     - y (um)
     - Orientation
     - Pin side
     - Role
   * - ``u_cell_store.bank0_event0_half0.u_macro``
     - ``fakeram7_128x64``
     - 90.342
     - 97.200
     - FN
     - east
     - bank 0, event 0, half 0
   * - ``u_cell_store.bank0_event0_half1.u_macro``
     - ``fakeram7_128x64``
     - 90.342
     - 73.440
     - FN
     - east
     - bank 0, event 0, half 1
   * - ``u_cell_store.bank0_event1_half0.u_macro``
     - ``fakeram7_128x64``
     - 90.342
     - 49.680
     - FN
     - east
     - bank 0, event 1, half 0
   * - ``u_cell_store.bank0_event1_half1.u_macro``
     - ``fakeram7_128x64``
     - 90.342
     - 25.920
     - FN
     - east
     - bank 0, event 1, half 1
   * - ``u_cell_store.bank1_event0_half0.u_macro``
     - ``fakeram7_128x64``
     - 115.074
     - 97.200
     - FN
     - east
     - bank 1, event 0, half 0
   * - ``u_cell_store.bank1_event0_half1.u_macro``
     - ``fakeram7_128x64``
     - 115.074
     - 73.440
     - FN
     - east
     - bank 1, event 0, half 1
   * - ``u_cell_store.bank1_event1_half0.u_macro``
     - ``fakeram7_128x64``
     - 115.074
     - 49.680
     - FN
     - east
     - bank 1, event 1, half 0
   * - ``u_cell_store.bank1_event1_half1.u_macro``
     - ``fakeram7_128x64``
     - 115.074
     - 25.920
     - FN
     - east
     - bank 1, event 1, half 1
   * - ``u_cell_store.bank2_event0_half0.u_macro``
     - ``fakeram7_128x64``
     - 139.806
     - 97.200
     - FN
     - east
     - bank 2, event 0, half 0
   * - ``u_cell_store.bank2_event0_half1.u_macro``
     - ``fakeram7_128x64``
     - 139.806
     - 73.440
     - FN
     - east
     - bank 2, event 0, half 1
   * - ``u_cell_store.bank2_event1_half0.u_macro``
     - ``fakeram7_128x64``
     - 139.806
     - 49.680
     - FN
     - east
     - bank 2, event 1, half 0
   * - ``u_cell_store.bank2_event1_half1.u_macro``
     - ``fakeram7_128x64``
     - 139.806
     - 25.920
     - FN
     - east
     - bank 2, event 1, half 1
   * - ``u_cell_store.bank3_event0_half0.u_macro``
     - ``fakeram7_128x64``
     - 164.538
     - 97.200
     - FN
     - east
     - bank 3, event 0, half 0
   * - ``u_cell_store.bank3_event0_half1.u_macro``
     - ``fakeram7_128x64``
     - 164.538
     - 73.440
     - FN
     - east
     - bank 3, event 0, half 1
   * - ``u_cell_store.bank3_event1_half0.u_macro``
     - ``fakeram7_128x64``
     - 164.538
     - 49.680
     - FN
     - east
     - bank 3, event 1, half 0
   * - ``u_cell_store.bank3_event1_half1.u_macro``
     - ``fakeram7_128x64``
     - 164.538
     - 25.920
     - FN
     - east
     - bank 3, event 1, half 1
   * - ``u_rx_align0.u_fifo.u_macro``
     - ``fakeregfile_64x64``
     - 1.080
     - 110.160
     - FN
     - east
     - realignment FIFO, stream 0
   * - ``u_rx_align1.u_fifo.u_macro``
     - ``fakeregfile_64x64``
     - 1.080
     - 75.600
     - FN
     - east
     - realignment FIFO, stream 1
   * - ``u_rx_align2.u_fifo.u_macro``
     - ``fakeregfile_64x64``
     - 1.080
     - 38.880
     - FN
     - east
     - realignment FIFO, stream 2
   * - ``u_rx_align3.u_fifo.u_macro``
     - ``fakeregfile_64x64``
     - 1.080
     - 4.320
     - FN
     - east
     - realignment FIFO, stream 3

Reads for a seed
----------------

A seed in phi column *c* is clustered by three lanes. The left lane reads
bank (*c* - 1) mod 4, the centre lane bank *c* mod 4 and the right lane bank
(*c* + 1) mod 4. Each lane reads one phi column of the window, in rows
*r* - 1 to *r* + 1 and slots 0 to 3, so a seed takes 12 read cycles. Those
12 reads share the column and so hit one macro of the bank. A window column
outside 0 to 15 is not read.

A read takes one cycle from the registered address to the lane's input
register. The path is:

#. the address register in the back end drives the bank's macros,
#. the addressed macro answers 218 ps after its clock (240 ps with the 10%
   derate that a typical-only view takes),
#. the macro select, registered inside the cell store, picks one of the
   bank's four macro outputs,
#. the bank-to-lane select picks the lane's bank,
#. the data crosses up to 100 um of wire to the lane input register.

This comes to about 450 ps of the 1025 ps that a cycle leaves after
uncertainty and derate. Only a macro that a read or a write addresses has
``ce_in`` high, and the others hold their outputs.

Writes
------

Each binner writes its own bank, at most once a cycle, into the half of the
word's event. The write goes to the macro named by address bit 7, and a fifth
and later cell of a bin is not written. Event *N*'s half is last read in cycle
T + 29 + 12 x ``SEED_DEPTH`` of that event (T + 221 at the built depth of 16,
and T + 365 at depth 28), and event *N* + 2 writes it from T + 389 at the earliest, so no
macro is read and written in the same cycle.
