Combahee-CLU plan
=================

The block ``clu`` is the stage-2 cluster builder of one 60-degree phi sector
of an endcap calorimeter trigger. Six instances stand in a column on the
trigger ASIC, one for each sector, and all six process every event in
lockstep. Each takes an event as four stage-1 streams, sums the energies of
its trigger cells in 256 bins, finds the seeds, agrees the seeds on its two
edges with the neighbouring sectors over the halo, and sends one 128-bit
cluster record per seed at a fixed latency. It is laid out flat on ASAP7 at
900 MHz, with about 57,000 instances and 20 SRAM macros.

What is seen at the ports and in the registers is defined in the
*Combahee-CLU interface*, and this plan does not repeat it.

Units and data flow
-------------------

The data flows from west to east. Memories, clock gates and synchronizers
are reached only through the wrappers in the last row.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Unit
     - Modules
     - Contents
   * - Stream receive
     - ``rx_align`` (x4), ``align_ctrl``
     - Input registers, realignment FIFO of each stream (one
       ``fakeregfile_64x64``), start-of-event window and tag check, aligned
       release of the four streams with the event parity, discard counting
   * - Binner
     - ``binner`` (x4)
     - Cell threshold, stream check, bin decode, energy read-modify-write
       into the stream's 64 bins, slot count, cell-store write, truncation
       count
   * - Histogram
     - ``histogram``
     - 256 live bins of 16-bit saturating energy with the binners' read
       ports, and a snapshot of all 256 bins with the row read port
   * - Cell store
     - ``cell_store``
     - Four banks of two events on 16 ``fakeram7_128x64`` macros, live and
       snapshot slot counts (see *Cell-store bank map*)
   * - Seed finder
     - ``seed_finder``
     - Three-row window over 18 columns, threshold and 3x3 maximum test,
       seed list of ``SEED_DEPTH``
   * - Halo
     - ``halo``
     - Transmit and receive registers at both edges, step check, boundary
       seed arbitration
   * - Cluster engine
     - ``cluster_ctrl``, ``cluster_lane`` (x3), ``cluster_merge``
     - Owner test, three column lanes with multiply-accumulate, merge into
       the record
   * - Output
     - ``cluster_out``
     - Record buffer of ``SEED_DEPTH`` + 2 entries, end-aligned schedule
   * - APB
     - ``apb_regs``, ``config_sync``, ``counter_sync``
     - Registers in ``pclk``, configuration transfer to ``clk``, counters
       in ``clk`` and their snapshot to ``pclk``
   * - Wrappers
     - ``sram_128x64``, ``fifo_ram_64x64``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - ``fakeram7_128x64``, ``fakeregfile_64x64``, ``ICGx1_ASAP7_75t_R``,
       two-stage synchronizer, reset synchronizer

Each stream writes its words into its FIFO as they arrive, and the four FIFOs
are read together once all four hold the start of event with the same tag.
Each released word carries its event's parity, because the first word of the
next event can follow the last word of the current one by a single cycle.
Every later stage picks its half of the histogram and the cell store from
that parity.

Event timeline
--------------

T is the cycle in which the last word of the event is on the pins of the
latest stream. The cycle convention is the one of the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Step
   * - T
     - Last word on the pins
   * - T + 1
     - Last word in the input register, written into the FIFO at the end of
       the cycle
   * - T + 2
     - FIFO read of the last word
   * - T + 3
     - Last word binned into the binner register
   * - T + 4
     - Last histogram update and cell-store write
   * - T + 5
     - Live histogram and slot counts copied to their snapshots, and the
       live copies cleared at the same edge. A cell of the next event that
       lands in this cycle starts a fresh sum.
   * - T + 6 + r
     - Seed finder reads row r (0 to 15) of the snapshot
   * - T + 7 + s
     - Halo word of step s (0 to 18) on the transmit ports
   * - T + 8 + s
     - Neighbour's word of step s in the receive register
   * - T + 9 + r
     - Row r tested, with rows r - 1 to r + 1 of all 18 columns present
   * - T + 10 + r
     - Seed flag of row r on the transmit ports (step r + 3)
   * - T + 13 + r
     - Boundary decision of row r final
   * - T + 28
     - Seed list final
   * - T + 29 + 12i
     - Seed i: owner test into registers (for i > 0 in the last read cycle
       of seed i - 1)
   * - T + 30 + 12i to T + 41 + 12i
     - Seed i: each lane issues its 12 cell-store reads, one a cycle
   * - T + L - n + 1 to T + L
     - The n records leave in list order

The read issued in cycle x reaches the lane input register at the end of
cycle x + 1. Counting the owner-test register, the lane input register, the
product, the accumulator, the record buffer and ``cl_data``, P = 6, so the
least latency is 29 + 12 x ``SEED_DEPTH`` + 6, which is 227 at the built
depth of 16. The owner test has its own register because, done in the read
cycle, it was about 28 gate levels deep and missed the clock by 357 ps at
placement (runs place-1 to place-5).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Scan shift
     - Drives
   * - ``clk``
     - 1111 ps (900 MHz)
     - 10000 ps (100 MHz)
     - Everything but the APB registers
   * - ``pclk``
     - 10000 ps (100 MHz)
     - 10000 ps
     - ``apb_regs`` and the ``pclk`` side of both crossings

The two clocks are asynchronous. Both have 30 ps of setup and 8 ps of hold
uncertainty. Timing is closed at SS, 0.63 V and 100 C with on-chip variation
of 5% early and late on cells and nets, and hold is also checked at FF. Both
macro types have only a typical view, so their cells take a 10% derate each
way.

Clock gates sit on each live histogram bin, the snapshots, each output
record, the seed window and the lane accumulators. Each gate is an
``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with its test enable on
``scan_en``.

Two transfers cross between the clocks:

* the configuration (both thresholds, L and a pending counter clear) goes to
  ``clk`` by a request and acknowledge handshake, with the data held still
  in ``pclk`` registers until the acknowledge returns,
* a counter goes to ``pclk`` as a snapshot that ``clk`` takes on request and
  holds while the acknowledge returns.

A third handshake reports each core reset to the APB side. The report is set
while the synchronized ``rst_n`` is low and cleared only when the APB side has
returned it, so a reset of a single cycle is seen on ``pclk`` too. The APB side
then refuses counter reads, ends a waiting one with ``apb_slverr`` and sends
the configuration again. After a core reset the core answers no counter
request until the report has ended and it has seen the APB side's request
low, so the snapshot never changes under a read that the reset cut. The
configuration handshake, by contrast, still answers a request that was up
across a core reset, because the held set does not change while the request
is up. That lets the core take its configuration four cycles after a long
reset ends, and the report then sends the set once more.

Every request, acknowledge and status bit passes a ``sync_2ff``. Every path
between the clocks therefore ends on a synchronizer's first stage or on held
data. The constraints bound each such path to one ``clk`` period, without
clock latency and with no hold check.

Resets
------

``rst_n`` and ``presetn`` are each asserted asynchronously and released
through a ``reset_sync`` in their own domain, so the domain leaves reset two
edges after the input rises. ``test_mode`` bypasses both synchronizers.
ASAP7's scan flops have no asynchronous reset, so control flops use the
synchronized reset as a synchronous reset. Datapath flops (snapshots, seed
window, record buffer and pipelines) have no reset. The live histogram and
slot counts are cleared by reset through the same path that clears them at
each snapshot.

What each reset alone does at the ports is given in the interface
specification, section *Resets*. In the design, a reset of either domain
makes ``apb_regs`` send the whole configuration again, so both copies agree
from the next event taken. The synchronizers that carry the core's ready flag
and reset report to ``pclk`` take no reset from ``presetn``, because they
carry the core's state, which ``presetn`` leaves alone.

Scan and test
-------------

Every flop except the synchronizer and reset-synchronizer stages is scanned.
Flops are swapped for ``SDFHx1_ASAP7_75t_R`` after the floorplan. Chains 0
to 14 hold the ``clk`` flops in about equal lengths (1,117 or 1,118) and
chain 15 the 129 ``pclk`` flops, so no chain crosses a clock. ``SDFHx1`` has
only an inverted output, so a chain inverts once per flop. ``scan_en`` gets a
buffer tree.

The chains are stitched twice. After the first global placement they run by
location, in strips from west to east, so that placement sees the scan
wires. Once the clock trees are built, the tree stage stitches them again
along the trees, ahead of hold repair:

#. Each domain's flops are put in the order of a depth-first walk of its
   tree from the clock port. At each node the branches follow one another
   nearest first, by the centre of the flops below them, so a leaf follows a
   sibling under the same branch.
#. Every leaf's flops stand together. Within a leaf the path starts at the
   flop nearest the one before, goes nearest first, and is then shortened by
   reversing sections (2-opt), counting the step to the next leaf.
#. The ``clk`` walk is cut into 15 chains of equal length, as before, and the
   ``pclk`` walk is chain 15. A leaf is split only where a chain ends.
#. The stage writes the chain list, which the scan shift simulation and the
   floorplan and scan check read on the final layout.

The order serves hold. A scan input has an 8 ps hold time at the fast
corner, and two flops on one leaf share their whole clock path, so the
check gets back all its common-path pessimism and the link needs no delay.
Stitched by location, 11,959 of the 16,869 links joined flops on different
leaves. Such a link carries the skew between two leaves and gets back only
the pessimism of the shared part of the tree: release 1.0 had 6,105 hold
cells on scan inputs. Stitched by leaf, 1,025 links leave a leaf, each for
the next leaf of the walk, which mostly shares a branch with it. The cost is scan wire, since
a leaf's flops are spread among those of other leaves: the flop-to-flop scan
wire grew from about 31,000 to about 49,000 um. The figures of each release
are in the README and the run records.

The modes and the constraint file of each are:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - Constraints
   * - ``func``
     - 1111 ps
     - 0
     - 0
     - ``constraints/clu_func.sdc``
   * - ``shift``
     - 10000 ps
     - 1
     - 1
     - ``constraints/clu_shift.sdc``
   * - Layout flow
     - 1111 ps
     - free
     - free
     - ``constraints/clu_flow.sdc``

The layout flow uses one file in which ``scan_en`` and ``test_mode`` are free,
so shift and capture paths are timed at the function clock and get their
hold repaired. Sign-off then times ``func`` and ``shift`` with their own
files. The capture cycle at the shift clock with ``test_mode`` high has no
sign-off mode of its own. The flow file covers it at the function clock.

Floorplan
---------

The die is the block's boundary in the chip's sector column, so it is the
die whose east-west side is 1.6 times its north-south side. The core lies
1.08 um (four rows) inside the die on every side and is sized for 52%
utilization at the start of placement. With the die height H, the margin
m = 1.08 um and the cell area A\ :sub:`cells`, the die height solves

    (1.6 H - 2m) (H - 2m) = (A\ :sub:`cells` + 6,715 um\ :sup:`2`) / 0.52

A\ :sub:`cells` is the area of the standard cells after the flops are mapped
to scan flops, which adds 0.0729 um\ :sup:`2` a flop. The macro area is
16 x 16.72 x 21.6 + 4 x 8.36 x 28.0 = 6,715 um\ :sup:`2`. The flow computes
the outline from the synthesized netlist. It rounds the core's height up to
whole rows of 0.27 um, and then takes the die width as the nearest whole
number of 0.054 um sites to 1.6 H, so the die is 1.6 to 1 to within one site
and one row. The core is then 2m narrower and lower, at a ratio just above
1.6.

With A\ :sub:`cells` = 9,887.5 um\ :sup:`2` (53,909 synthesized cells,
16,885 scan flops), the die is 228.960 by 143.100 um, a ratio of 1.6000 and
32,764 um\ :sup:`2`, under the goal of 32,900 um\ :sup:`2`. The core is
226.800 by 140.940 um (ratio 1.609) at 51.94% at the start of placement.
Up to run signoff-5 the flow made the core 1.6 to 1 and the die 1.589 to 1
(228.204 by 143.640 um).

From release 1.3 the die and the signal pins are frozen at release 1.1's, so
that the chip's sector column and the blocks around it need no change.
Revision 1 synthesizes to 9,911.4 um\ :sup:`2` of cells, for which the
equation gives a die of 229.392 by 143.370 um (one row and eight sites more).
The flow still solves it, and keeps the frozen die as long as that starts
placement within half a point of 52%: revision 1 starts at 52.01%. The pin
placer weighs the netlist, so it moved 331 pins of revision 1 by a few um.
The floorplan therefore puts every signal pin back on its box in a pin table
that ``scripts/pin_table.py`` wrote from release 1.1's floorplan, and stops if
a port is missing from the table or the table names a pin that is no port.

The layout follows the data from west to east:

#. The four FIFOs stand in a column along the west edge, mirrored so that
   their pins face east, each beside its stream's pins, stream 0 northmost.
#. The binners, the histogram and its snapshot fill a band about 80 um wide
   east of the FIFOs, in stream order from north to south. The seed finder
   and the halo logic sit on the east side of this band, with the
   ``halo_n`` ports on the north edge above them and the ``halo_s`` ports
   below them.
#. The cell store is four columns of four macros between x = 95 and 195 um,
   one column for each bank, about 86 um tall and centred north to south.
   The macros are mirrored so their pins face east into an 8 um channel that
   holds the bank's address, write data and select logic. Each macro input
   has room for about five hold buffers.
#. The lanes and the merge stage sit east of the macro columns, and the
   record buffer and the ``cl_*`` output registers stand along the east edge
   in a zone about 40 um wide.
#. APB, scan, clocks, resets and ``sector_id`` enter on the south edge east
   of the ``halo_s`` ports, with the APB registers beside them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``rx0_*`` to ``rx3_*``
   * - East
     - ``cl_valid``, ``cl_data``
   * - North
     - ``halo_n_tx_*``, ``halo_n_rx_*``
   * - South
     - ``halo_s_tx_*``, ``halo_s_rx_*``, then ``apb_*``, ``scan_*``,
       ``test_mode``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,
       ``sector_id``

Spare cells
-----------

Release 1.3 and later carry spare cells, so that a fix found after the base
layers are made can be wired in the metal layers alone. The cells stand in
groups. Each group is a small set of the gates that a fix is likely to need,
its own tie cell, and two spare flops.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells in a group
     - Typical use
   * - ``TIELOx1``
     - 1
     - holds every input of the group low
   * - ``INVx2``
     - 2
     - inversion, or the select of a multiplexer
   * - ``BUFx2``, ``BUFx4f``
     - 1 each
     - a repeater or a stronger driver on a moved load
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - general two-input logic
   * - ``NOR3x1``, ``AND4x1``, ``OR4x1``, ``OR2x2``, ``OA21x2``
     - 1 each
     - address decodes, enables and qualifiers (the kinds of ECO 1)
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - gated selects and enables
   * - ``AO22x1``
     - 1
     - a two-input multiplexer, with a spare inverter on its select, since
       the library has no multiplexer cell
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - comparisons, parity and count corrections
   * - ``SDFHx1`` on ``clk``
     - 2
     - a new register stage or flag
   * - ``SDFHx1`` on ``pclk``
     - 2, in groups beside ``pclk`` registers only
     - a new APB register bit

Every cell is RVT, the library's main flavor, because a change of Vt is a
change of the base layers. A group is 23 cells and 2.989 um\ :sup:`2`, or 25
cells and 3.718 um\ :sup:`2` with the ``pclk`` flops.

Reach
~~~~~

A spare gate that joins a path adds its own delay and a detour of wire. With
the spare at distance d from the register that the fix serves, the detour is
at most 2d beyond the path's own route. At the slow corner an x1 gate charges
about 6.4 ps for each fF of load (``NAND2x1``, rising output), and a signal
wire on M2 to M4 carries about 0.17 fF/um, so the detour costs about 1.1 ps
for each um, and the wire's own resistance adds under 3 ps at 30 um. One
``AND4x1``, the slowest of the group's logic gates, takes about 45 ps at the
slow corner with one gate as its load. A bound of 25 um (Manhattan) from every
register to a spare of each kind therefore costs a fix at most 45 + 2 x 25 x
1.1 = 100 ps, 9% of the 1,111 ps cycle. With the 40 ps that setup repair aims
past the limit, such a fix fits every path with at least 140 ps of setup
slack at the slow corner, which holds for SLACK_SHARE of the register
endpoints of the block in run RUN_NAME.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

Fixes are most likely where the function is still settling and where the
block meets the chip: the cluster lanes and merge, the record output
(``u_cluster_out`` and the ``cl_*`` ports), the seed finder, the halo
arbitration and its ports (``u_halo``), the APB registers and the binners.
The placement stage therefore puts one group at the centre of the registers
of each of these 12 units, and gives their registers a planning reach of
18 um, so that they have groups closer than the bound. The registers of the
histogram, the cell-store ports, the receive path and the synchronizers get a
planning reach of 22 um. The stage then sweeps from west to east: it takes the
westmost register without a group within its planning reach, and adds a
group at the centre of the uncovered registers within that reach of it. The
3 um between the planning reaches and the bound leave room for the spread of
a group (about 3 um by 1.4 um) and for legalization. Each ``pclk`` register
without a ``pclk`` flop within its reach gives its nearest group the two
``pclk`` flops. All locations come from queries of the placed registers and
of the rows, so they follow the placement when the RTL changes.

On the layout of release 1.4 the stage places 63 groups: 12 at the unit
centres and 51 from the sweep, three of them with ``pclk`` flops. That is
1,455 cells and 190.5 um\ :sup:`2`, 1.77% of the 10,792.0 um\ :sup:`2` of the
other standard cells (function, port buffers, repair and hold cells and clock
tree, taps left out, as the sign-off counts them) in run signoff-10. The
figure follows from the bound: 63 groups is what covers every register, and a
group holds one set of each kind. The farthest register from a spare of some
kind is 22.3 um away on the placed and final layouts.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Each group has one ``TIELOx1`` that drives every input of its gates and the
D, SI and SE pins of its flops (56 pins), on a net of its own
(``spare_g``\ *NN*\ ``_low``). A fix frees an input by cutting its wire to
that net in metal. Every output is left unconnected. The gates, the tie cells
and the tie nets are marked dont-touch, so that repair neither sizes nor
removes them. The flops are left free, because the tree builder stops on a
dont-touch sink.

The spare flops are on the clock trees, so a fix that uses one needs no
change to the tree. They join their clock root at placement, are taken off it
while the tree is built, and are then hung on the leaf net of the nearest
register of the same root. As sinks of the root they made the ``clk`` tree
about 25 ps slower, because they are spread over the whole core: on release
1.3's layout its latency at the tree stage was 326.5 to 346.9 ps, against
301.8 to 320.4 ps with the spare gates alone, and 274.7 to 296.7 ps with the
flops hung on register leaves (run signoff-9, section Clock tree). A leaf then drives one or two more clock
pins, which the timer sees.

The spare flops are not in the scan chains. The chains keep their lengths
(1,117 or 1,118 for ``clk`` and 129 for ``pclk``) and their leaf order, the
tester's patterns do not change, and the scan shift simulation flushes
exactly the function's 16,887 scan flops. A spare flop in shift mode loads
its tied D input and holds 0. A fix that makes a spare flop part of the
function can also link it into a chain in metal (its SI from a chain's flop,
its output to the next flop's SI), at the cost of one more cycle in that
chain.

The floorplan and scan check holds the placed spares to this plan: the count
of each kind in each group, every input on its own group's tie, no load on
any output, each spare flop on the clock that its name gives, no spare flop
in a chain, and the 25 um bound from every register to a spare of each kind
(and to a ``pclk`` spare flop from every ``pclk`` register). The spare cells
are not part of the planned size (section Size) and do not move the seed-list
depth.

Power grid
----------

Signals route on M2 to M7 (M1 holds the cells' pins and rails), and M8 and
M9 carry only power. The grid has M1 and M2 rails, straps on M5 (5.4 um
pitch), M6 (5.4 um) and M7 (10.8 um), and an M8 and M9 mesh of 1.6 um straps
21.6 um apart. Each macro has a grid of its own, with M5 straps every 1.08 um
over its M4 supply stripes, joined to the core's M6. Without it, the register
files on the west edge dropped 2.22% of VDD (run signoff-1), because their
supply stripes met only one or two core straps. The chip feeds the block at
bump sites on its M9 straps, assumed 50 um apart for each rail. The static
drop may be at most 2% on each rail.

The plan's power estimate is 25.2 mW for the macros (1.2 mW for each of the
16 ``fakeram7_128x64`` and 1.5 mW for each of the 4 ``fakeregfile_64x64``)
and about 30 mW for the logic at 900 MHz. The sign-off adds those macro
figures to the macros' own Liberty power, which gave 86 mW of macro power
and 95.7 mW in all on the workload (run signoff-2).

Timing budgets
--------------

The port budgets count from the mean clock arrival at the registers. All
figures are at SS, 0.63 V and 100 C.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Stream pin to input register
     - 1111 - 600 - 30 = 481 ps, less the 5% derate
   * - Output register to cluster pin
     - 1111 - 450 - 30 = 631 ps
   * - Halo register to pin
     - 270 ps. Registers stand at the pins, and the constraints set the
       halo output delay to 1111 - 270 - 30 = 811 ps.
   * - Halo pin to register
     - 330 ps, with the input delay at 1111 - 330 - 30 = 751 ps. The
       receive side is the longer one because the 0 ps least input delay
       needs about 50 ps of path at FF, which costs about 200 ps at SS.
   * - Cell-store read
     - About 450 ps of 1025 ps: 240 ps of access (218 ps and the 10% derate
       of a typical-only view), the macro select, the bank select and up to
       100 um of wire
   * - APB, each way
     - 10000 - 4000 - 30 = 5970 ps
   * - Scan ports, each way
     - 60% of the ``clk`` period less 30 ps, since the scan ports take 40%
       of the period outside
   * - ``sector_id`` to its registers
     - 90% of the ``clk`` period less 30 ps. The strap is tied at chip level
       and is timed only to keep its paths bounded.
   * - ``rst_n`` and ``presetn``
     - No input delay. Each is bounded by 1111 ps (``rst_n``) or 10000 ps
       (``presetn``) from the pin, with no hold check.

Both halo budgets lie within the 390 ps that the neighbour's port delay
allows, and together they leave 1111 - 30 - 270 - 330 = 481 ps for the wire
between two sectors. Abutted sectors need almost none of it. The link from
sector 5 round to sector 0 is not abutted and runs about 1,050 um beside the
column. With repeaters on M7 its wire takes at most 468 ps at SS (``make
wrap-link`` on the layout of run signoff-7), and the *Combahee-CLU
integration notes* give its route and timing.

Drivers and loads
-----------------

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R`` of the
SS library, a driver weaker than the chip will use. The output loads are the
wire to the next cell plus that cell's input (about 0.5 fF), with
0.173 fF/um of wire from the platform's average signal layer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Wire assumed
     - Load
   * - ``halo_*`` (abutted neighbour)
     - 20 um
     - 4 fF
   * - ``rx*``, ``cl_*`` (die edge)
     - 100 um
     - 18 fF
   * - Ports on the south edge
     - 50 um
     - 10 fF

Size
----

The plan's count of flops at depth 24 is:

.. list-table::
   :header-rows: 1

   * - Structure
     - Flops
   * - Histogram, live and snapshot
     - 8,192
   * - Slot counts, live and snapshot
     - 1,536
   * - Record buffer, 26 entries
     - 3,328
   * - Seed window, delay row and list
     - 1,700
   * - Receive, binner pipelines, store ports, lanes, APB
     - about 4,000

With about 28,000 logic cells and 300 clock gates and repair buffers, the
block comes to about 50,000 instances. The largest logic items are the
histogram read ports (about 5,500 cells), the live histogram's clear
(4,096), the record read multiplexer (2,300), nine multipliers, 128
comparators and the slot counters. Each step of ``SEED_DEPTH`` moves about
400 cells. These figures are the plan's estimate and rest on no run.

Synthesis maps to RVT and LVT cells. Timing repair alone may use SLVT, and a
project script (``make check-vt-final``) holds SLVT under 25% of the final
layout's instances.

The placed block of release 1.4 (run signoff-10) holds these instances, as
``scripts/instance_count.py`` sorts them by name on the final DEF. The spare
cells (section Spare cells) stand apart from the rest and are not part of the
planned size.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Area (um\ :sup:`2`)
   * - Function (synthesized cells, resized in place)
     - 53,592
     - 9,913.7
   * - Port buffers
     - 636
     - 46.4
   * - Repair buffers and rebuilt logic
     - 5,403
     - 476.3
   * - Hold cells
     - 464
     - 34.4
   * - Clock tree
     - 1,500
     - 321.2
   * - Taps and row ends
     - 5,221
     - 152.2
   * - Spare cells
     - 1,455
     - 190.5

Seed-list depth
---------------

``SEED_DEPTH`` may be set from 16 to 28. It is set from the cell count of
the first synthesis of the full RTL, to the value that comes nearest 50,000
instances. No depth in the range reaches it:

.. list-table::
   :header-rows: 1

   * - ``SEED_DEPTH``
     - Synthesized cells
     - Run
   * - 24
     - 58,032
     - trial-1
   * - 20
     - 55,730
     - depth-20
   * - 16
     - 53,386
     - place-5

Each step of depth moves about 590 cells, not the plan's 400. The block is
built at depth 16, the count nearest 50,000, and the plan's size is
corrected to about 57,000 placed instances (57,259 in run place-5). The
largest items above the plan's estimate are the histogram (22,700 cells, of
which about 4,100 are inverters behind the flops' inverted outputs) and the
seed finder's list and comparators. No function was cut or added to reach
a size.
