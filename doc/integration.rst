Combahee-CLU integration notes
==============================

The trigger ASIC carries six ``clu`` blocks, one for each 60-degree phi
sector of an endcap, stacked in a column. All six process every event in
lockstep, so the chip must deliver each event's four streams to all six in
the same cycle, and join each block's halo ports to its two neighbours. This
page gives what you need to place and connect the blocks. The ports, registers
and timing of one block are in the *Combahee-CLU interface*.

What the chip must close
------------------------

The block is signed off on its own (the README names the run). Five items
lie outside it, and each rests on a figure or a check of the block:

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Item
     - What you must close
     - Figure or check of the block it rests on
   * - Wrap-around halo link from sector 5 to sector 0 and back
     - Route both directions as section *Wrap-around link* gives, within
       481 ps of wire and repeaters, and time them again on the chip's own
       routed wires.
     - ``make wrap-link`` on the block's hand-off views, and the block's halo
       budgets of 270 ps (transmit) and 330 ps (receive) in its constraints,
       whose slacks are in section *Timing at both corners*
   * - The chip's share of the IR-drop limit
     - Keep the drop from the bumps to the block's M9 straps within what the
       chip's limit leaves after the block's own drop.
     - The block's static drop on its own pins (section *Power*), measured by
       the sign-off with sources 50 um apart on the M9 straps
   * - Clock skew between sectors 5 and 0, and between any two neighbours
     - Balance ``clk`` at the six blocks' clock pins so that the skew between
       two neighbours, and between sectors 5 and 0, fits in the halo slack
       that the block and the link leave.
     - The block's clock insertion delay and skew at both corners (section
       *Timing at both corners*), and the halo slacks of ``make wrap-link``,
       which assume no skew between the blocks
   * - Order of resets and configuration
     - Write the configuration to every block over APB after ``presetn``
       rises and before the first event, and start events only after the
       wait that follows ``rst_n`` (section *Resets and configuration*).
     - The specification's reset rules (*Combahee-CLU interface*, section
       Resets), tested by the ``core_reset`` and ``apb_reset`` runs of the
       bench, by ``make transfer`` and by ``make reset-read``
   * - ``sector_id`` straps
     - Tie ``sector_id`` of each block to its sector number, 0 to 5, and hold
       it while ``clk`` runs.
     - The constraints give ``sector_id`` 111 ps of input delay in both modes,
       and the sign-off lists it as a static input with a reason; it does not
       check that the value holds still

Revision 1
----------

Release 1.2 carries revision 1 of the block, made by ECO 1 on the routed
layout of release 1.1. The die, the LEF abstract, the pins, the clock tree,
the scan chains and the placement of every cell of release 1.1 are unchanged,
so a chip floorplan and clock tree built for release 1.1 take release 1.2 as
it is. The LEF abstract of revision 1 was compared with release 1.1's and is
identical byte for byte (SHA-256 ``24f5e2447701e02dd863af817e5bf97eeaa5b3ffb437e009de3b2c0d8686a3be`` for both). What changes at
the ports:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Port or register
     - Release 1.1 (revision 0)
     - Release 1.2 (revision 1)
   * - ``cl_data[126]``
     - Always 0, driven from a tie cell through the port buffer. The Liberty
       views give the pin no arc.
     - The boundary flag of the record (*Combahee-CLU interface*, section
       Cluster record). The Liberty views give it ``clk`` to output arcs.
       At the smallest input slew and load of the table these are 558 ps
       (rise) and 537 ps (fall) at SS, and 302 ps and 292 ps at FF, against
       435 ps and 433 ps at SS for ``cl_data[117]``.
   * - ``cl_data[127]``
     - Always 0
     - Always 0, as before
   * - ``ID`` bits 31:28
     - Read 0
     - Read 1, the revision
   * - APB input arcs
     - As timed for release 1.1
     - The setup arcs of ``apb_addr[11:6]`` are up to 64 ps longer at SS and
       30 ps at FF, and those of ``apb_write``, ``apb_sel`` and
       ``apb_addr[9]`` up to 19 ps, for the decode of the ID read. The
       ports keep more than 5 ns of slack within their 4 ns budget.
   * - Other arcs
     - As timed for release 1.1
     - Within 0.5 ps of release 1.1's, except ``apb_ready`` (up to 7 ps at SS
       and 17 ps at FF in the table's corners, from one more load on its
       register), ``cl_data[60]`` and ``cl_data[62]`` (up to 2.5 ps, from
       coupling to the new wire of ``cl_data[126]``) and a few APB outputs
       (up to 1.9 ps)

These differences come from comparing the Liberty views of both releases pin
by pin, value by value. Inside the block, the cluster port group now has its
worst setup path on ``cl_data[126]``: 273.8 ps of slack at SS and 440.3 ps at
FF in ``func`` (358.3 ps and 493.6 ps on other bits at release 1.1), from
``make closure-report`` on the layout of ECO 1. Release 1.1's figures in the
sections below hold for revision 1 but where this table says otherwise.

Release 1.3
-----------

Release 1.3 is revision 1 laid out anew, with spare cells for fixes in the
metal layers alone (*Combahee-CLU plan*, section Spare cells). The function is
that of release 1.2, and so are the die, the signal pins, the macro
placement, the power grid and the constraints. The LEF abstract of release
1.3 was compared with release 1.2's, built from commit ``3b22b88`` in a
scratch clone, and is identical byte for byte (SHA-256
``24f5e2447701e02dd863af817e5bf97eeaa5b3ffb437e009de3b2c0d8686a3be``, as for
releases 1.1 and 1.2). A chip floorplan built for release 1.1 or 1.2 takes
release 1.3 as it is.

The cells, the clock tree and the wires inside the block are new, so the
timing views change. The Liberty views of both releases were compared pin by
pin: for each pin, the largest change of any delay or constraint arc at the
table's smallest input slew and load, with release 1.2's table interpolated at
release 1.3's break points. Both views have the same 2,598 arcs on the same
pins. Negative figures are faster outputs or easier inputs in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Ports
     - SS, median (range) in ps
     - FF, median (range) in ps
   * - ``cl_data``, ``cl_valid``, clock to output
     - -15.8 (-66.6 to +29.6)
     - -7.8 (-35.1 to +12.5)
   * - ``halo_*_tx_*``, clock to output
     - -12.8 (-35.2 to +1.8)
     - -10.3 (-23.1 to +0.5)
   * - ``halo_*_rx_*``, setup and hold
     - -6.7 (-50.8 to +54.1)
     - -5.4 (-23.5 to +16.9)
   * - ``rx*``, setup and hold
     - +24.2 (-43.2 to +66.6)
     - +8.1 (-14.8 to +27.7)
   * - ``apb_addr``, ``apb_wdata``, ``apb_sel``, ``apb_write``, ``apb_enable``
     - -39.2 (-95.2 to +37.2)
     - -20.9 (-44.0 to +16.5)
   * - ``apb_rdata``, ``apb_ready``, clock to output
     - -8.1 (-22.9 to +5.8)
     - -3.6 (-10.6 to +2.2)
   * - ``scan_in``
     - -10.1 (-164.4 to +106.3)
     - -5.9 (-95.6 to +56.5)
   * - ``scan_out``
     - -25.9 (-102.1 to +32.7)
     - -17.0 (-68.6 to +24.8)

The ``clk`` tree of release 1.3 reaches its registers 12 to 14 ps earlier at
SS than release 1.2's (routed clock report), so most outputs come earlier and
the stream inputs need up to 67 ps more setup or hold at SS within their
600 ps budget. Every port still meets
its budget in the sign-off of release 1.3 (run signoff-9). The wrap-around
halo link, timed by ``make wrap-link`` on release 1.3's views, has +297.9 ps
of setup at SS and +186.2 ps of hold at FF at its worst. The sections below
give release 1.1's timing (run signoff-7), which this table updates for
release 1.3, and the hand-off views of release 1.3 carry its own figures.

Release 1.4
-----------

Release 1.4 mends the APB side at the resets and is laid out anew from its
RTL. The die, the signal pins, the macro placement, the power grid and the
spare-cell plan are release 1.3's, and the LEF abstract is identical to
release 1.3's byte for byte (SHA-256
``24f5e2447701e02dd863af817e5bf97eeaa5b3ffb437e009de3b2c0d8686a3be``), so a
chip floorplan built for release 1.1 or later takes release 1.4 as it is.
``ID`` still reads revision 1, so software cannot tell release 1.4 from
releases 1.2 and 1.3. What changes at the APB port (*Combahee-CLU
interface*, section Resets):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Releases 1.0 to 1.3
     - Release 1.4
   * - Counter read in progress when ``rst_n`` falls
     - Can complete with ``apb_slverr`` 0 and a count taken after the reset,
       or take ``counter_data`` while it changes
     - Completes with ``apb_slverr`` unless ``apb_ready`` rises before edge
       *p*, and then returns the count from before the fall
   * - Access in the first ``pclk`` cycles after ``presetn`` rises, with
       ``rst_n`` high
     - Counter reads are refused and ``STATUS`` bit 1 reads 1 for up to
       three ``pclk`` cycles
     - Counter reads complete normally, and ``STATUS`` bit 1 reads 0
   * - ``STATUS`` bit 1 after ``rst_n`` falls
     - Reads 1 from about the third ``pclk`` edge
     - Reads 1 from edge *p*

The clock tree, the cells and the wires inside the block are new. The tree
builder made a deeper ``clk`` tree than for release 1.3 (1,472 buffers in up
to 10 levels, against 1,104 in up to 8), and its insertion at SS, as the
Liberty view's clock-tree-path arcs give it at the smallest input slew, is
222.9 to 310.2 ps, against 193.9 to 279.5 ps. The outputs therefore come
about 30 ps later, and the stream inputs need less setup and hold. Put that
insertion into the chip's clock tree in place of release 1.3's. The views of
both releases compare as follows (``make liberty-delta``, which gives, for
each pin, the largest change of any delay or constraint arc at the table's
smallest input slew and load, and the median and range over each group).
Both views have the same 2,598 arcs on the same pins, and negative figures are
faster outputs or easier inputs in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Ports
     - SS, median (range) in ps
     - FF, median (range) in ps
   * - ``cl_data``, ``cl_valid``, clock to output
     - +32.5 (-8.3 to +78.6)
     - +17.0 (-1.6 to +37.4)
   * - ``halo_*_tx_*``, clock to output
     - +43.5 (+13.8 to +55.9)
     - +25.5 (+8.8 to +36.0)
   * - ``halo_*_rx_*``, setup and hold
     - +35.5 (+13.0 to +66.3)
     - +21.0 (-17.5 to +30.4)
   * - ``rx*``, setup and hold
     - -41.1 (-95.6 to +53.5)
     - -21.1 (-43.2 to +28.0)
   * - ``apb_addr``, ``apb_wdata``, ``apb_sel``, ``apb_write``, ``apb_enable``
     - +38.1 (-31.7 to +158.5)
     - +16.5 (-11.8 to +72.3)
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``, clock to output
     - +30.8 (+13.1 to +103.6)
     - +13.2 (+5.2 to +46.8)
   * - ``scan_in``, ``scan_en``
     - +18.4 (-143.9 to +66.2)
     - +7.4 (-80.0 to +31.9)
   * - ``scan_out``
     - -4.0 (-99.4 to +90.0)
     - +6.0 (-64.3 to +53.3)

The halo paths between abutted blocks launch and capture on the same later
tree, so they keep their budgets. The wrap-around link, timed by ``make
wrap-link`` on release 1.4's views, has +257.6 ps of setup at SS and
+189.4 ps of hold at FF at its worst (+297.9 ps and +186.2 ps for release
1.3). The tables of the sections below give release 1.1's timing, which the
Release 1.3 table and this one update, and the hand-off views of release 1.4
carry its own figures.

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

Each block holds its own part of a halo path within a fixed budget, counted
from the mean clock arrival at its registers: 270 ps from the clock to a
``halo_*_tx_*`` pin, and 330 ps from a ``halo_*_rx_*`` pin to its register. A
register drives every transmit pin, and every receive pin goes straight into a
register. The block's constraints set the halo delays to 1111 - 270 - 30 =
811 ps on the outputs and 1111 - 330 - 30 = 751 ps on the inputs. Between two
sectors the cycle then divides as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Sending block, clock to pin
     - 270 ps
   * - Wire between the two blocks and clock skew between them
     - 481 ps
   * - Receiving block, pin to register
     - 330 ps
   * - Uncertainty
     - 30 ps

Every north halo pin of a block stands at the same x as the south pin that
the block above joins to it (``halo_n_tx_*`` over ``halo_s_rx_*`` and
``halo_n_rx_*`` over ``halo_s_tx_*``), all on M5. Abutted blocks therefore
connect pin to pin across the shared edge, and no two nets meet there. The
481 ps then covers only the skew of ``clk`` between the two blocks.

Wrap-around link
----------------

The halo link from sector 5 back to sector 0 has no abutment. Its wires leave
the north edge of sector 5, run down beside the column and enter the south
edge of sector 0, and the link from sector 0 to sector 5 runs the same way in
the other direction. Each direction carries the 26 halo bits (``valid``,
``step``, ``energy``, ``seed`` and ``sector``) and must close in one ``clk``
cycle. The link has no register, because a register would shift the ``step``
field against the halo protocol. The halo round trip therefore stays at 4
cycles, within the limit of 5.

The cycle is shared as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Sending block, from the mean clock arrival to its transmit pin
     - 270 ps
   * - Wire and repeaters, from the transmit pin to the receive pin
     - 481 ps
   * - Receiving block, from its receive pin to the register
     - 330 ps
   * - Uncertainty
     - 30 ps
   * - Cycle
     - 1111 ps

The block's constraints hold its own two parts to 270 and 330 ps, so the wire
may take the remaining 481 ps.

Route each bit on tracks of its own as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Length of one bit
   * - From the pin to its track, at each end
     - M5
     - 1.1 to 14.2 um
   * - Above sector 5 or below sector 0, from the pin to the west channel
     - M6
     - 60 to 97 um
   * - West of the column, six block heights
     - M7
     - 864 to 890 um
   * - Whole wire
     -
     - 987 to 1,110 um

Use every fourth M6 and M7 track, 0.256 um apart. The first track lies
1.08 um above sector 5 and 1.08 um below sector 0, and 2.16 um west of the
column. The bits from sector 5 to sector 0 take the inner tracks and the
bits from sector 0 to sector 5 the outer ones, so that the two directions
never cross on one layer. The wires need a channel about 16 um wide west of
the column, and the repeaters need rows beside them. The route is kept in
``tests/cases/wrap/route.json``, and the pin positions are read from the
block's abstract, so the lengths above follow the abstract in use.

Put a ``BUFx12f_ASAP7_75t_L`` 0.54 um from every transmit pin, which holds the
block's load at about 2.5 fF (its constraints assume 4 fF), and then one every
150 um along the wire. That makes 7 or 8 repeaters for each bit and 390 in
all. On M7 the platform gives 12.5 ohm and 0.147 fF per um, so 1,050 um of
bare wire would take about 770 ps. Over 150 um the wire has about 1.9 kohm,
five times the drive resistance of BUFx12f at the slow corner (about
0.39 kohm), so a stronger buffer gains little, and BUFx16f and BUFx24 have
more internal delay at the same input capacitance (2.3 fF). With these values
the best spacing of BUFx12f lies near 200 um, and near 150 um if the
capacitance is 1.5 times higher. Timed with the check, BUFx12f in LVT came out
ahead of BUFx8, BUFx16f and BUFx24 in LVT and of BUFx12f in RVT, and its worst
setup slack changed by less than 15 ps between 125 and 200 um. The spacing of
150 um keeps the link near its best if the coupling turns out higher than
assumed.

The check reads the resistance and capacitance of each layer from the
platform's ``setRC.tcl`` when it runs. The coupling comes from the platform's
extraction rules at the 0.224 um between neighbouring wires, in the context
of layers below and above that gives the most (setup) or the least (hold)
capacitance. For setup both neighbours switch against the wire (Miller factor
2), which gives 0.148 fF/um on M7 and 0.143 fF/um on M6, and the wires take
the larger of that and the ``setRC.tcl`` value (0.148 and 0.176 fF/um). For
hold both neighbours switch with the wire (Miller factor 0), and the wires
take 0.018 fF/um on M7 and 0.016 fF/um on M6. The M5 stubs keep the
``setRC.tcl`` values. On every second track the coupling would raise M7 to
0.216 fF/um and the longest wire to 543 ps, over its budget, so keep the bus
on every fourth track. The resistance is the same at both corners, because
``setRC.tcl`` gives one value for each layer.

Run ``make wrap-link`` to time the link on the block's hand-off views. It
builds a top with sector 5 and sector 0 as cells of the block's Liberty view
and the repeater chains of both directions, writes the wires as RC sections of
at most 10 um with their vias, and times setup at the slow corner and hold at
the fast corner, each in a session of its own. The check fails on negative
slack, on a receive pin without a timed path, on a slew or load violation, and
on a missing view or report, and it writes its report to
``build/wrap/link/wrap_link.rpt``. It reads the views in ``build/clu/final``
and stops if they are missing (``make handoff`` writes them). ``WRAP_LEF``,
``WRAP_SLOW_VIEW`` and ``WRAP_FAST_VIEW`` name other views.
``make wrap-link-selftest`` runs the same check on a route with no repeater
after the one at the transmit pin, and passes only when the check fails on its
setup slack.

``clk`` is created at the top's port and reaches both blocks without a tree,
so the clock latency of each block comes from its view. The clock is
propagated all the same, because with an ideal clock the timer takes the
views' own clock latency out of their arcs, which overstated the setup slack
here by 76 ps and the hold slack by 46 ps. Keep it propagated when you time
the link yourself. The uncertainty (30 ps for setup, 8 ps for hold) and the 5%
derates on cells and nets are those of the block's constraints. The views'
clock-to-pin arcs carry no derate, while their setup and hold tables carry the
block's own, so these derates give the block's flat timing back. This was
compared once, on the views of a layout built just before the halo pins were
paired, with the block's own timing of the same layout, and every halo pin
agreed within 0.4 ps at both corners. The comparison is not repeated by
``make wrap-link``.

On the hand-off views of the layout of run signoff-7 (``make wrap-link``)
the check gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Direction
     - Worst slack
     - Wire delay
   * - Setup, slow corner
     - Sector 5 to sector 0
     - +302.1 ps
     - 411.1 ps at most
   * - Setup, slow corner
     - Sector 0 to sector 5
     - +250.1 ps
     - 467.6 ps at most
   * - Hold, fast corner
     - Sector 5 to sector 0
     - +179.0 ps
     - 110.9 ps at least
   * - Hold, fast corner
     - Sector 0 to sector 5
     - +189.9 ps
     - 132.0 ps at least

The wire delay runs from a transmit pin to its receive pin, with the 5%
derate, and its longest stays within the 481 ps. The slack is larger than the
13 ps left of that budget because both blocks take less than their own parts
on these views. Both blocks get ``clk`` at the same time and with no slew
here, so the chip's clock skew between sector 5 and sector 0, and the clock's
slew at their pins, come out of these slacks. The block's own sign-off does
not check the link. Note that the check times the route as described here, not
the chip's routed wires, which must be timed again once the chip is laid out.

Streams, clusters and APB
-------------------------

The streams take 600 ps of input delay, counted from the mean clock arrival
at the block's registers, which leaves 481 ps inside the block less the 5%
derate. The clusters take 450 ps of output delay. The APB ports take 40% of
the 10 ns ``pclk`` period each way. The block's hand-off views (LEF, Liberty
at the slow and fast corners, SPEF and SDC by mode) are built by
``make handoff``.

Run ``make handoff-check`` to read every view as you would, each in a fresh
session: the LEF over the platform's technology and cell LEFs, each Liberty
view alone, the netlist linked to the cell and macro Liberty, each SPEF and
each mode's SDC on that netlist, all in the layout tool, and the GDS
in KLayout. It prints one line for each view as it goes. It fails on a view
that is missing or does not read, on an abstract or GDS whose outline is not
the die, on a fast view with the arcs of the slow one, on a constraint that
matches no object, and on a driver with a load that its SPEF leaves without
parasitics. A driver without a load (an unused macro data bit or adder carry)
has no wire, so its SPEF does not annotate it. The check reads the views in
``build/clu/final`` and does not build them.

The Liberty views have no arc on ``cl_data[127]``, which is always 0 (nor on
``cl_data[126]`` in release 1.1), nor on the inputs that no logic uses (``apb_addr[1:0]`` and ``apb_wdata[31:16]``)
or that the functional mode holds constant (``scan_en`` and ``test_mode``).

Timing at both corners
----------------------

These figures come from ``make closure-report`` on the final layout of run
signoff-7, the layout of release 1.1, with each mode and corner timed in a
session of its own on the hand-off SPEF of that corner. The budget is the
external delay that the block's constraints give a port group. The block's
own part is what the block uses of the rest of the cycle at SS in ``func``:
the period less the 30 ps setup uncertainty, the budget and the slack. The
halo budgets are those of section *Halo timing*, and the scan ports take 40%
of the ``clk`` period (444 ps in ``func``, 4,000 ps in ``shift``). The resets
have no budget. They are bounded by 1,111 ps (``rst_n``) and 10,000 ps
(``presetn``) from the port, and have no hold check. All values are in ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget
     - Own part
     - Setup ``func`` SS / FF
     - Setup ``shift`` SS / FF
     - Hold SS / FF (both modes)
   * - Streams ``rx*``
     - 600
     - 283.8
     - +197.2 / +359.9
     - +9,086.2 / +9,248.9
     - +54.4 / +8.2
   * - Clusters ``cl_*``
     - 450
     - 272.7
     - +358.3 / +493.6
     - +9,247.3 / +9,382.6
     - +110.9 / +48.5
   * - Halo receive ``halo_*_rx_*``
     - 751
     - 282.8 of 330
     - +47.2 / +201.2
     - +8,936.2 / +9,090.2
     - +51.5 / +9.7
   * - Halo transmit ``halo_*_tx_*``
     - 811
     - 195.9 of 270
     - +74.1 / +160.7
     - +8,963.1 / +9,049.7
     - +45.9 / +26.3
   * - APB inputs
     - 4,000 (``pclk``)
     - 885.8
     - +5,084.2 / +5,553.9
     - +5,084.2 / +5,553.9
     - +84.0 / +35.3
   * - APB outputs
     - 4,000 (``pclk``)
     - 283.8
     - +5,686.2 / +5,836.6
     - +5,682.1 / +5,836.6
     - +140.4 / +62.2
   * - Scan inputs
     - 444 / 4,000
     - 407.0
     - +229.6 / +440.6
     - +5,563.0 / +5,774.0
     - +54.1 / +10.6
   * - Scan outputs
     - 444 / 4,000
     - 409.1
     - +227.5 / +419.6
     - +5,560.9 / +5,753.0
     - +202.2 / +98.6
   * - ``sector_id``
     - 111
     - under the 1,111 ps crossing bound
     - +461.2 / +720.1
     - +461.2 / +720.1
     - +72.8 / +17.1
   * - ``rst_n``
     - bound 1,111
     - 101.0 (``func``), 825.6 (``shift``)
     - +1,010.0 / +1,065.6
     - +271.5 / +672.9
     - none
   * - ``presetn``
     - bound 10,000
     - 94.5 (``func``), 317.9 (``shift``)
     - +9,905.5 / +9,959.2
     - +5,682.1 / +5,854.2
     - none

The worst paths between registers and macros inside the block:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
   * - ``func`` SS
     - +94.0, ``u_cluster_lane0`` multiplier
     - +27.3, within ``u_rx_align0``
   * - ``func`` FF
     - +534.6, as at SS
     - +6.1, live to snapshot energy in ``u_histogram``
   * - ``shift`` SS
     - +471.8, ``counter_select`` to ``u_counter_sync`` (``pclk`` to
       ``clk`` bound)
     - +27.3, as in ``func``
   * - ``shift`` FF
     - +798.8, as at SS
     - +6.1, as in ``func``

The sign-off's own figures for the same layout (run signoff-7) are
setup +59.8 ps at SS and hold +4.9 ps at FF, both in ``func``. It extracts
the layout itself, and its worst setup path is a halo receive path.

The chip's ``clk`` tree must balance the blocks against their insertion
delay. Measured from the ``clk`` pin through the driving buffer that the
block's constraints assume there, ``clk`` reaches the block's registers and
macros at the following times, and ``pclk`` its own registers:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Earliest
     - Latest
     - Mean (sign-off)
     - Skew, port skew (sign-off)
   * - ``clk``, SS
     - 246.0
     - 371.6
     - 319.7
     - 32.1, 13.8
   * - ``clk``, FF
     - 146.4
     - 224.2
     - 180.8
     - not given, 13.8
   * - ``pclk``, SS
     - 107.6
     - 125.4
     - 120.7
     - not given, 0.6
   * - ``pclk``, FF
     - 56.3
     - 66.4
     - 60.7
     - not given, 0.7

The driving buffer adds about 40 ps at SS and 17 ps at FF to these times.
The port skew is the spread of the registers at the ports around the mean.
Sector-to-sector halo paths run between port registers, so the chip's skew
between two blocks adds to that spread.

The Liberty views give each port's timing from the ``clk`` or ``pclk`` pin.
For a few ports the table sets the views' values (at 0 ps clock slew, with the
constraints' load on outputs) beside the block's own report at the same corner
(setup and hold of an input as the period less the uncertainty, the input
delay and the slack, and the arrival at an output):

.. list-table::
   :header-rows: 1

   * - Port, arc
     - View SS
     - Block SS
     - View FF
     - Block FF
   * - ``rx0_data[0]`` setup
     - -147.8
     - -167.5
     - -98.9
     - -112.1
   * - ``rx0_data[0]`` hold
     - 218.4
     - 269.7
     - 139.3
     - 166.0
   * - ``halo_s_rx_valid`` setup
     - -102.8
     - -148.1
     - -77.4
     - -98.7
   * - ``halo_n_rx_valid`` setup
     - -114.5
     - -158.7
     - -81.7
     - -102.5
   * - ``cl_data[0]`` clock to output, late
     - 458.1
     - 545.5
     - 244.6
     - 283.8
   * - ``halo_n_tx_valid`` clock to output, late
     - 425.1
     - 511.1
     - 253.0
     - 292.4
   * - ``halo_s_tx_valid`` clock to output, late
     - 405.9
     - 490.6
     - 228.0
     - 266.6
   * - ``apb_rdata[0]`` clock to output, late
     - 238.7
     - 324.3
     - 116.4
     - 152.5

The views leave out the clock pin's driving buffer and the 5% derates, and the
block's report has both, so the block's values are later by the buffer's delay
and the derate. A chip that times the views adds its own clock driver and
derates, as ``make wrap-link`` does. Paths through the macros rest on their
typical-only views at both corners, under the 10% derate of the constraints.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide and 21.6 um apart for
each rail. The chip feeds them at bump sites assumed 50 um apart. The static
drop limit of 2% of the supply applies to each rail of the block as measured
on its own pins. The chip's own drop from the bumps to those straps comes on
top, so the chip must budget the two together within its own limit. The block's
own static drop is 1.46% on VDD and 1.39% on VSS (run signoff-7), at 95.7 mW
on the bench's workload. That power counts the macros' typical-only Liberty
power and the specification's assumed macro power on top of it, so both
figures are pessimistic estimates.

Resets and configuration
------------------------

Release ``rst_n`` and ``presetn`` in any order. After ``rst_n`` rises, each
block takes its first event once it has received its configuration over its
own APB port (the *Combahee-CLU interface*, section Resets). Write the same
thresholds and latency into all six blocks before the first event, because a
boundary decision in each pair of sectors assumes both use the same data.
