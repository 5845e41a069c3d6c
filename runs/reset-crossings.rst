Run reset-crossings: counter reads and STATUS across the two resets
===================================================================

Release 1.3 had three faults on the APB side at the resets, and its SLVT
check could not fail. This record gives the causes, the mend and the runs
that show each fault on release 1.3's RTL and its absence on the mended RTL
(commits ``2c0ee25`` to ``28b4f68``).

Causes
------

A counter read cut by a short ``rst_n`` pulse completed without
``apb_slverr``. ``rst_n`` reset the core's request synchronizer and
acknowledge, and the core then answered the APB side's request, still up,
with a snapshot of the cleared counters. An acknowledge low for less than a
``pclk`` period never reached the APB side, so the read returned the new
count (0), and ``counter_data`` could be loaded at the very ``clk`` edge at
which ``apb_rdata`` took it. The APB side learnt of a core reset only from
``core_ready`` falling, through its two-stage synchronizer, and after a
configuration write a transfer taken again after a short reset could raise
``core_ready`` before ``pclk`` ever saw it low.

After ``presetn`` alone, ``u_ready_sync`` read 0 for two ``pclk`` edges,
because the APB reset cleared it, so counter reads were refused and
``STATUS`` bit 1 read 1 though the core had not been reset.

``make check-vt`` read the placed DEF, where placement bars SLVT. SLVT enters
with the repairs of the tree and ECO stages, so it reported 0% whatever the
final layout held.

Mend
----

* ``config_sync`` holds a reset report, set while the synchronized ``rst_n``
  is low and cleared only when the APB side has returned it through
  ``u_taken_sync``. Every core reset is therefore seen on ``pclk``.
* ``counter_sync`` takes no snapshot after a core reset until the report has
  ended and it has seen the request low (``armed``).
* ``apb_regs`` refuses counter reads, ends a waiting read with ``apb_slverr``
  and reads ``STATUS`` bit 1 from ``core_down``, which is ``core_ready`` low or
  the report seen. The report also holds a transfer pending while it lasts,
  in place of the detection of a falling ``core_ready``.
* ``u_ready_sync`` and the new ``u_report_sync`` take no reset from
  ``presetn``.
* ``make check-vt-final`` runs the SLVT check on the final DEF, in
  ``make signoff-scripts``.

The interface gives the edge *p* (the third ``pclk`` edge after ``rst_n``
falls, or the fourth when no ``clk`` edge comes before the first) from which
``STATUS`` bit 1 reads 1, and the only case in which a read cut by ``rst_n``
completes normally: its ``apb_ready`` rises before *p*, and it returns the
count from before the fall. A two-stage synchronizer lets the APB side know of
the fall no earlier, so the window cannot be shorter.

What was run
------------

The mended RTL ran in ``/work/main`` at commit ``28b4f68``. Release 1.3's RTL
ran in a scratch clone of ``13e9ce6``, with the new testbench, its make
targets and the two new vector files copied in. Both used Verilator at
``+period_ns=1.111``.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3's RTL
     - Mended RTL
   * - ``make reset-read``
     - ``RESET READ FAIL``: 1,122 failures of check A, 970 of B, 40 of D,
       none of C or E (with ``+failure_limit=100000``)
     - ``RESET READ PASS``, 41 s
   * - ``make bench``, ``test=apb_reset``
     - ``BENCH FAIL`` at the two counter reads and the ``STATUS`` read after
       ``presetn``
     - passed
   * - ``make bench``, ``test=core_reset``
     - passed
     - passed
   * - ``make bench``, all 12 runs
     - not run
     - 12 passed, 0 failed
   * - ``make reset-read-selftest``
     - not run
     - 6 passed, 0 failed
   * - ``test=core_reset``, ``test=apb_reset`` and ``test=test_mode`` in the
       four-state simulator
     - not run
     - ``BENCH PASS`` each

``make reset-read`` makes 7,242 counter reads cut by ``rst_n`` pulses of 1 to
400 ``clk`` cycles, with falls every third of a ``clk`` period from 10 ns
before the setup edge to 70 ns after it, the ``pclk`` phase moved at every
trial, with and without a configuration write just before the read, and with
``test_mode`` 1 for pulses of 2 cycles or more. On the mended RTL, 2,915 of
them completed normally in the window and 3,547 were refused. *p* was the
fourth edge after 652 of the 8,930 falls. The bench also reads ``STATUS``
across falls (593 reads from *p* on, 240 complete before the fall), makes 100
trials of ``presetn`` alone with reads in the first five ``pclk`` cycles after
it, and 168 of ``rst_n`` pulses around ``presetn`` pulses.

Lines from release 1.3's RTL, one for each kind of failure:

::

   RESET READ FAIL A at 19988.275 ns: trial 119, counter 0x124, rst_n low 1 clk cycles, falling 29.663 ns after the setup edge, apb_ready rose at pclk edge 3 after the fall, p is edge 4: expected rdata 0xfa0e611a slverr 0, got rdata 0x00000000 slverr 0
   RESET READ FAIL B at 19964.115 ns: trial 119, counter_data changed from 0xfa0e611a to 0x00000000 while counter_request 1, acknowledge 0, acknowledge first stage 1, synchronized acknowledge 0
   RESET READ FAIL A at 50530.286 ns: trial 272, counter 0x108, rst_n low 1 clk cycles, falling 0.332 ns after the setup edge, apb_ready rose at pclk edge 5 after the fall, p is edge 3: expected rdata 0x00000000 slverr 1, got rdata 0x00000000 slverr 0
   RESET READ FAIL D at 2167193.983 ns: trial 8930, presetn low 30 clk cycles, setup in pclk cycle 1 after presetn rises: read of 0x100 expected rdata 0xd8370cff slverr 0, got rdata 0x00000000 slverr 1
   RESET READ FAIL D at 2167344.654 ns: trial 8931, presetn low 30 clk cycles, setup in pclk cycle 1 after presetn rises: STATUS expected bit 1 at 0 and slverr 0, got rdata 0x00000003 slverr 0
   BENCH FAIL cycle 3677: APB read 0x100 expected rdata 0x00000004 (mask 0xffffffff) slverr 0 got rdata 0x00000000 slverr 1

The first kind is the snapshot taken after the reset. The third is the reset
seen late: after a configuration write, the transfer taken again after the
pulse raised ``core_ready`` before ``pclk`` saw it fall, and the read
completed at the fifth edge. Check C does not fail on release 1.3's RTL,
because ``core_ready`` was cleared at the same ``clk`` edge as the new report
is set and reaches ``STATUS`` through the same kind of synchronizer, so bit 1
read 1 from *p* there too, except where the core had its configuration again
before *p*, which the interface leaves free. Check E guards the resend of the
configuration, which release 1.3 also made.

Strict read across the reset
----------------------------

The read of ``DISCARDS`` that crosses the 200-cycle ``rst_n`` of
``test=core_reset`` now expects ``apb_slverr`` 1 and 0. The generator works
out from the bench's clock edges that its setup begins at ``pclk`` rise 140,
before the fall at 1,431,524 ps, and that its ``apb_ready`` can rise at rise
145 at the earliest, which is *p* (no ``clk`` edge lies between the fall and
rise 142), and it refuses the read otherwise. Release 1.3's RTL also ends
this read with ``apb_slverr``, because the reset is long and no acknowledge
was up when it fell, so the read is strict but does not by itself show the
fault. ``make reset-read`` does.

Checks seen to fail
-------------------

``make reset-read-selftest`` runs the bench on six RTL copies with one line
changed, and each fails with the message that its case names: the snapshot
taken without ``armed`` (checks A and B), ``core_down`` without the report
(check A, the read never ends), ``u_ready_sync`` reset by ``presetn`` again
(check D), ``STATUS`` bit 1 one edge late (check C), and ``config_pending``
reset to 0 (check E).

Two faults were tried and are not caught, because the design answers them
twice. An acknowledge raised after the reset for the request that was up
(``acknowledge <= request_sync``) never completes a read, since the report
reaches the APB side no later, ``core_down`` takes priority there, and the
snapshot still waits for ``armed``. ``u_report_sync`` reset by ``presetn``
only delays ``STATUS`` bit 1 inside the cycles that the interface leaves
free. Neither is in the self-test.

Not checked
-----------

The bench does not check the interface's other bounds: at most four wait
cycles for a counter read, ``STATUS`` bit 0 clear 10 ``pclk`` periods after
the last write, and the end of the wait after ``presetn``. Those were measured
once in a scratch simulation, not in a committed test. The reads are judged
in Verilator only, on the RTL, because the bench sets the counters through the
hierarchy, and ``make reset-read`` was not run in the four-state simulator.
