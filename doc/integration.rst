Combahee-CLU integration notes
==============================

The trigger ASIC carries six ``clu`` blocks, one for each 60-degree phi
sector of an endcap, stacked in a column. All six process every event in
lockstep, so the chip must deliver each event's four streams to all six in
the same cycle, and join each block's halo ports to its two neighbours. This
page gives what you need to place and connect the blocks. The ports, registers
and timing of one block are in the *Combahee-CLU interface*.

Placement in the column
-----------------------

Each block is a rectangle with its streams on the west edge, its clusters on
the east edge, the north halo ports on the north edge and the south halo
ports, APB, scan, clocks, resets and ``sector_id`` on the south edge. Stack
the blocks so that sector *k* + 1 sits directly north of sector *k*. The
north halo pins of one block then face the south halo pins of the block
above it. Sector 0 is at the bottom and sector 5 at the top.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Connection
   * - ``halo_n_tx_*`` of sector *k*
     - ``halo_s_rx_*`` of sector (*k* + 1) mod 6
   * - ``halo_s_tx_*`` of sector *k*
     - ``halo_n_rx_*`` of sector (*k* + 5) mod 6
   * - ``sector_id``
     - tied to *k* in each block
   * - ``rxN_*``
     - the same deserializer outputs to all six blocks, with the latest
       stream of an event arriving in the same cycle at every block
   * - ``clk``, ``rst_n``
     - one core clock and reset for all six, balanced between the blocks
   * - ``pclk``, ``presetn``, ``apb_*``
     - one APB segment for each block, or a decoder in front of the six
   * - ``scan_*``, ``test_mode``
     - the chip's scan controller, 16 chains for each block

Halo timing
-----------

Each block holds its own part of a halo path to 390 ps: a register drives
every ``halo_*_tx_*`` pin, and every ``halo_*_rx_*`` pin goes straight into a
register. The block's constraints set the halo delays to 1111 - 390 - 30 =
691 ps, so the block itself is timed as if the neighbour took all the rest.
Between two abutted blocks the cycle then divides as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Sending block, clock to pin
     - 390 ps
   * - Receiving block, pin to register
     - 390 ps
   * - Uncertainty
     - 30 ps
   * - Wire between the two blocks and clock skew between them
     - 301 ps

Abutted pins need only a short wire, so the 301 ps covers the skew of
``clk`` between two neighbouring blocks. Keep that skew well under 300 ps.

The link from sector 5 back to sector 0 is not abutted. It runs the height
of the column, about 6 x 144 um, on the chip's own wiring. It has the same
301 ps, which must cover the repeated wire and the clock skew between the top
and bottom blocks. If the chip's timing cannot meet that, a register stage on
the link would break the block's step timing, so the link must be routed on
upper layers with repeaters, and the clock tree must balance the two ends.
This budget is an integration item and is not checked by the block's own
sign-off.

Streams, clusters and APB
-------------------------

The streams take 600 ps of input delay, counted from the mean clock arrival
at the block's registers, which leaves 481 ps inside the block less the 5%
derate. The clusters take 450 ps of output delay. The APB ports take 40% of
the 10 ns ``pclk`` period each way. The block's hand-off views (LEF, Liberty
at the slow and fast corners, SPEF and SDC by mode) are built by
``make handoff``.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide and 21.6 um apart for
each rail. The chip feeds them at bump sites assumed 50 um apart. The static
drop limit of 2% of the supply applies to each rail of the block as measured
on its own pins. The chip's own drop from the bumps to those straps comes on
top, so the chip must budget the two together within its own limit.

Resets and configuration
------------------------

Release ``rst_n`` and ``presetn`` in any order. After ``rst_n`` rises, each
block takes its first event once it has received its configuration over its
own APB port (the *Combahee-CLU interface*, section Resets). Write the same
thresholds and latency into all six blocks before the first event, because a
boundary decision in each pair of sectors assumes both use the same data.
