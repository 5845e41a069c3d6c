Design review
=============

The plan of the block was reviewed before any design work, by working
concrete cases through it: event timelines, limits, errors and mode changes,
and the timing, area and floorplan budgets. Each fault found has a failing
case, and the plan was corrected for every one. A second review of the plan,
made after the first layout, gave R13 to R16, and R17 and R18 are faults of
the reset crossings found in the RTL of release 1.3. The table keeps the
result.

A row stays open until the test or run that covers it exists and has passed
on the current design. When you change the architecture, review the change the
same way and add its findings here. Bench runs are named as the testbench's
plusargs name them (``test=config``), and the ring testbench is the one that
joins six instances.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At depth 24 with 24 seeds, the least latency was taken as
       30 + 12 x 24 = 318. The last cell-store read lands at T + 318 and
       five register stages follow it, so the last cluster left at T + 322,
       four cycles after its due cycle.
     - serious
     - The least latency is 29 + 12 x ``SEED_DEPTH`` + P, with P = 6 the
       registers from the owner test to ``cl_data``. A write
       of ``LATENCY`` outside that value to 448 completes with
       ``apb_slverr`` and changes nothing.
     - ``test=config``: two events with full seed lists at the least L, and
       writes of the least L - 1 and of 449 that must be refused.
     - closed
   * - R2
     - With frames back to back, the first word of event N + 1 reached the
       histogram at T + 5 while the halves swapped at T + 6. Up to 12 of
       its cells were added into event N's bins and gave N a false seed.
     - serious
     - The event parity travels with every released word. The live
       histogram and slot counts are copied to their snapshots at T + 5,
       and the live copies are cleared in the same cycle.
     - ``test=back_to_back``: the next event's first cells fall in the seed
       bins of the current one, and every record is checked against the
       model.
     - closed
   * - R3
     - The seed window and the halo columns were one cycle apart. Row q was
       tested when halo row q + 1 arrived, but the local window then held
       rows q to q + 2, so an edge bin of 800 in row q beside one of 900 in
       row q - 1 became a false seed.
     - serious
     - One more local row register before the window, so local and halo
       rows r - 1 to r + 1 meet at T + 9 + r.
     - ``test=halo_s0`` and ``test=halo_s5``: higher edge bins one row away
       from candidate seeds in columns 0 and 15, against the model.
     - closed
   * - R4
     - The seed flags of rows 13 to 15 were sent on halo words of rows 16
       to 18, which a 4-bit row field cannot carry. The receiver dropped
       them, a tie across the boundary gave two clusters, and the halo error
       counters rose on clean events.
     - serious
     - The halo word carries ``step[4:0]``, with energies on steps 0 to 15
       and the flag of row s - 3 on steps 3 to 18, and the receiver checks
       the step.
     - The ring testbench (``make ring``): six instances with equal boundary
       seeds on every boundary at rows 0, 13, 14 and 15, every record of
       every sector checked, halo error counters at zero. ``test=halo_s0``
       and ``test=halo_s5`` cover the 5 to 0 wrap from each side.
     - closed
   * - R5
     - A configuration write that took effect at the next start of event
       changed an event in flight. A new seed threshold applied to an event
       already binned, and a smaller L moved the previous event's due
       cycles into the past.
     - serious
     - The core copies the configuration into a per-event set when the
       event is taken, and the event uses that set to its last record.
     - ``test=config``: thresholds and L changed between events while events
       flow, every record and its cycle checked against the model.
     - closed
   * - R6
     - ``rst_n`` alone reset the core's copy of L to 448 while APB still
       read back the written value, and nothing sent it again. ``presetn``
       alone gave the opposite split.
     - serious
     - The whole configuration is sent to the core after either reset.
       Counter reads complete with ``apb_slverr`` while ``rst_n`` is low.
     - ``test=core_reset`` and ``test=apb_reset``: each reset alone in mid-
       traffic, read-back and checked events after it, a counter read cut by
       ``rst_n`` that must end with ``apb_slverr``, and a configuration read,
       two counter reads and a ``STATUS`` read as the first access after
       ``presetn`` rises. ``test=test_mode`` repeats both with the
       synchronizers bypassed.
     - closed
   * - R7
     - The halo budgets spent the cycle twice between abutted instances.
       Each block could use 691 ps on its side of a 390 ps port delay, so
       two compliant blocks could need 1,200 ps where 1,081 ps are left.
     - serious
     - The block's own part of each halo path is bounded in its
       constraints, with registers at the pins. R14 tightened the bounds
       to 270 ps on transmit and 330 ps on receive.
     - The sign-off timing of the halo ports in ``func`` at both corners.
     - closed: the halo ports meet in ``func`` at SS, TT and FF in the
       whole sign-off runs
   * - R8
     - A boundary seed shared with a neighbour was dropped by both sectors
       when its keeper's list was full, and seeds waiting for arbitration
       held list places, so seeds that would have fitted overflowed.
     - serious
     - Arbitration comes before listing. A shared seed that its keeper
       cannot list is lost and counted in the keeper's ``SEED_OVERFLOWS``.
     - ``test=limits``: seed-list overflow with a shared boundary seed at the
       end of the list, the keeper's ``SEED_OVERFLOWS`` checked. The ring
       testbench (``make ring``): sectors 1 and 0 with full lists that end in
       the seed they share with sectors 2 and 5, which hold exactly
       ``SEED_DEPTH`` seeds of their own, and ``SEED_OVERFLOWS`` of all four
       read after that event against the model. ``make counters-selftest``
       shows the read of sector 2 failing on an RTL copy that counts a seed
       dropped in arbitration as an overflow.
     - closed
   * - R9
     - A stream missing from one event made its sector release 47 cycles
       late and out of step with its neighbours. ``rst_n`` released between
       two streams' starts of event gave a partial event.
     - serious
     - Such an event is discarded whole, with no clusters, halo ``valid``
       held low and ``DISCARDS`` counted. Starts of event are ignored after
       ``rst_n`` until the core has its configuration (see R15).
     - ``test=skew`` (skew of 48 and 49 cycles, a missing stream, tag
       mismatches) and ``test=core_reset`` (starts of event missed after
       ``rst_n``), each checking the events that follow.
     - closed
   * - R10
     - The outline was sized from plain flops before the scan swap, which
       adds 0.0729 um2 a flop, so placement started at 56% rather than 52%.
     - serious
     - The outline is sized from the area of the scan-mapped cells.
     - ``make check-floorplan`` in CI reports the utilization of the placed
       design (51.95% at the start in run place-5).
     - closed
   * - R11
     - A 60 um west band needed 64% or more for the histogram alone, while
       the east zone stood near 30%.
     - serious
     - The cell store stands at x = 95 to 195 um, which leaves an 80 um
       band for the binners and histogram and a 40 um east zone.
     - The placed layout picture and the per-region density report of ``make
       check-floorplan``, in the record of run place-1.
     - closed
   * - R12
     - Storage and its access logic alone came to about 40,400 instances,
       so the block would reach 57,000 to 67,000, and depth 16 would still
       miss 50,000.
     - serious
     - The live histogram has only the binners' read ports and the snapshot
       only the row read port, datapath flops have no reset, and
       ``SEED_DEPTH`` is set from the first synthesis.
     - The cell counts of the first synthesis (trial-1, depth 24) and of the
       runs with the depth set (depth-20, place-5), in the runs table.
     - closed
   * - R13
     - Two equal neighbouring bins inside a sector were both seeds. With
       (5, 5) and (5, 6) at 100 and 10 around them, the first seed took
       the second one's bin and the second sent a false record of 30. A
       flat 5x5 area of 65535 gave 25 seeds and filled the list.
     - serious
     - Inside a sector a bin must be strictly above the neighbours before
       it in row-major order and at or above those after it. Halo columns
       keep the at-or-above test, and the boundary arbitration settles
       their ties.
     - The model's hand-computed cases and the last events of
       ``test=limits``: equal pairs in every direction inside the sector, at
       its edges and across them, and flat areas, every record checked
       against the model. Each single flip between >= and > in the seed
       test makes the run fail.
     - closed
   * - R14
     - The link from sector 5 round to sector 0 runs about 1,050 um beside
       the column but had only 1111 - 30 - 390 - 390 = 301 ps. A register
       on it would raise the round trip to 6 cycles and shift ``step``, so
       every word would read as an error.
     - serious
     - The halo budgets are 270 ps on transmit and 330 ps on receive from
       the mean clock arrival, which leaves 481 ps for the wire. The
       integration notes give the route on M6 and M7 with repeaters, and a
       script times it on the block's timing views.
     - The sign-off timing of the halo ports, and ``make wrap-link``: both
       directions of the link at SS (setup) and FF (hold) on the hand-off
       views.
     - closed
   * - R15
     - After ``rst_n`` alone, an event starting five cycles after the
       release could be taken before the configuration had crossed from
       ``pclk``, and run with reset thresholds and L = 448 while the APB
       registers held other values. Two statements of the plan disagreed on
       whether such an event is taken.
     - serious
     - The RTL already ignored starts of event until the core had received
       the configuration after the reset, and the core's configuration has
       no reset of its own. The specification now states this as the one
       rule, with its earliest and latest end.
     - The last events of ``test=core_reset``: L = 330 and both thresholds
       written long before;
       a long reset with starts five cycles after the release, taken with
       that set; short resets with starts three cycles after the release,
       ignored, and with starts at the longest wait, taken with that set.
       The model's test shows the generator refusing starts inside the wait
       that the specification leaves open.
     - closed
   * - R16
     - ``presetn`` during a configuration transfer reset the held data while
       the core might be sampling it. A latency of 330 turning into 448 bit
       by bit could be read as 320, below the least latency.
     - serious
     - The RTL already kept the transfer data in registers that
       ``presetn`` does not reset, loaded again no earlier than the second
       ``pclk`` edge after ``presetn`` falls. The core end is idle by then
       for any ``pclk`` period over four ``clk`` periods, which the
       specification now states.
     - ``make transfer``: ``presetn`` at every cycle of a transfer, with a
       check that the held data never change while the core's request
       synchronizer, capture or acknowledge is active. ``make
       transfer-selftest`` shows the check firing at a ``pclk`` period of
       three ``clk`` periods.
     - closed
   * - R17
     - A short ``rst_n`` pulse during a counter read: the core answered the
       APB side's request, still up after the reset, with a snapshot of the
       cleared counters, and an acknowledge low for less than a ``pclk``
       period went unseen. The read returned 0 without ``apb_slverr``, and
       ``counter_data`` could change at the edge where ``apb_rdata`` took it.
       The APB side saw a reset only as ``core_ready`` falling, which a
       transfer taken again after a short reset could hide.
     - serious
     - The core reports each reset through a handshake that the APB side must
       return, and after a reset takes no snapshot until the report has ended
       and it has seen the request low. A read cut by ``rst_n`` completes
       normally only when ``apb_ready`` rises before edge *p*, with the count
       from before the fall (*Combahee-CLU interface*, section Resets).
     - ``make reset-read``: 7,242 counter reads cut by ``rst_n`` pulses of 1
       to 400 cycles, falls every third of a ``clk`` period across the read,
       with and without ``test_mode``, judged against edge *p*, with a check
       that ``counter_data`` never changes while the APB side can sample it,
       and ``STATUS`` bit 1 read from *p* on. ``make reset-read-selftest``
       shows each check failing on its one-line RTL fault.
     - closed
   * - R18
     - ``presetn`` alone reset the synchronizer that carries ``core_ready`` to
       ``pclk``. For two ``pclk`` edges after the APB side left its reset,
       counter reads were refused and ``STATUS`` bit 1 read 1, though the
       core was never reset.
     - serious
     - The synchronizers of the core's ready flag and reset report take no
       reset from ``presetn``. The configuration is still sent again after
       ``presetn``, and after ``rst_n`` pulses inside or around it.
     - ``test=apb_reset``: a counter read and a ``STATUS`` read as the first
       access after ``presetn`` rises. ``make reset-read``: ``presetn`` alone
       for 30 to 100 cycles with reads in the first five ``pclk`` cycles after
       it, and ``rst_n`` pulses around ``presetn`` pulses followed by the
       core's configuration and a counter read.
     - closed

Counter checks
--------------

The counters at a clear and at their largest value were not part of either
review. Their behaviour is given in the interface description (*Counters* and
*Requests that meet*) and is checked as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Covered by
     - Status
   * - An increment counted in the clear cycle is lost, one counted in the
       next cycle is kept
     - ``test=config``: four clears timed to the cycle, in which every counter
       counts in the clear cycle and others count one or two cycles before or
       after it, with all ten counters read after each. ``make
       counters-selftest`` shows the run failing on an RTL copy whose clear
       keeps the increment of the clear cycle.
     - closed
   * - A counter stops at 0xFFFFFFFF, also when one increment passes it, and
       a clear sets it to 0
     - ``make saturation``: the bench in a wrapper that deposits each counter
       0 to 4 below 0xFFFFFFFF through the hierarchy, then traffic past the
       largest value of every counter, all ten read as 0xFFFFFFFF, a clear,
       all ten read as 0, and counting from 0 again. ``make
       counters-selftest`` shows the run failing on an RTL copy whose
       counters wrap.
     - closed on the RTL. The deposit has no counterpart in a netlist, so the
       gate-level runs of the sign-off do not check saturation
