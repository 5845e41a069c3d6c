Run test-mode: the bench's test_mode run in four states
========================================================

The bench's ``test=test_mode`` run holds ``test_mode`` at 1, so both resets
reach the registers without their synchronizers, and releases ``rst_n`` and
``presetn`` together in cycle 8. Its first APB access polls ``STATUS``
(0x014) from cycle 10 until bits 1:0 read 0, with a deadline of cycle 400.
The run passed in Verilator and failed in the four-state simulator, on
revision 1 and on release 1.1's RTL and bench (commit ``8c522e2``). The cause
lies in the bench, and the bench now drives both resets low with a falling
edge at time 0.

What was run
------------

The failing run was repeated in the four-state simulator on copies of the
RTL and bench of both revisions, with a signal dump of the first 40 ns. All
twelve bench runs were then run in both simulators before and after the
change, and in Verilator the ``test_mode`` run also from all-ones and random
starting values of the registers (``--x-initial unique``,
``+verilator+rand+reset+1`` and ``+2``, with seeds 1 to 6). ``make bench`` and
``make saturation`` ran on the changed bench with their own build folder.

The failure, as the bench printed it on revision 1 (release 1.1 gave the
same lines):

::

   cycle 8: rst_n 1
   cycle 8: presetn 1
   BENCH FAIL cycle 409: APB read 0x014 not complete by cycle 400
   BENCH FAIL cycle 428: cycle 427 halo_n_tx expected 0000000 got 20xxxx5

Trace
-----

The dump of revision 1 before the change, in ps, where ``stages`` is the
synchronizer of ``presetn`` (``u_reset_sync_pclk``) and ``ready`` and
``config_pending`` are registers of ``u_apb_regs``:

::

       time pclk presetn test_mode stages rst_pclk_n ready config_pending apb_sel apb_enable apb_ready
          0    0       0         1     xx          x     x              x       0          0         x
       8315    1       0         1     00          0     x              x       0          0         0
       9444    1       1         1     00          1     x              x       0          0         x
      18345    1       1         1     01          1     x              x       0          0         x
      23360    0       1         1     01          1     x              x       1          0         x
      28375    1       1         1     11          1     x              x       1          0         x
      33390    0       1         1     11          1     x              x       1          1         x

The same lines after the change:

::

       time pclk presetn test_mode stages rst_pclk_n ready config_pending apb_sel apb_enable apb_ready
          0    0       0         1     00          0     x              x       0          0         0
       8315    1       0         1     00          0     0              1       0          0         0
       9444    1       1         1     00          1     0              1       0          0         0
      18345    1       1         1     01          1     0              0       0          0         0
      23360    0       1         1     01          1     0              0       1          0         0
      28375    1       1         1     11          1     1              0       1          0         1

Cause
-----

The bench gave ``rst_n`` and ``presetn`` the value 0 in their declarations.
Such a value is set before any process starts and makes no event, so the
synchronizer's asynchronous clear (``negedge rst_in_n``) never ran, and its
stages stayed unknown until they were cleared at the first ``pclk`` rising
edge, at 8,315 ps in clk cycle 7. That is the only ``pclk`` edge while
``presetn`` is low, because ``presetn`` rises at 9,444 ps and the next edge
comes at 18,345 ps. With ``test_mode`` at 1 the APB side's reset is
``rst_pclk_n = stages[1] | (test_mode & presetn)``, which is x | 0, unknown,
just before that edge. The APB registers reset synchronously, so at that edge
they took neither branch for certain, and ``ready``, ``config_pending`` and
``config_request`` stayed unknown for the rest of the run. ``apb_ready`` is
``ready & rst_pclk_n``, so the bench's test ``apb_ready === 1'b1`` never held
and the poll of 0x014 ran out at its deadline. No configuration reached the
core either, and the halo outputs carried unknown energies from cycle 427.

The RTL is right in hardware, where a flop's clear is a level and the stages
are 0 while ``presetn`` is low. Verilator starts every variable at 0, so the
stages were 0 there by chance. From all-ones or random starting values
Verilator fails the unchanged run as well. Its first failure was ``cycle 810
halo_n_tx expected 20006d5 got 2000005`` from all ones and from four of the
random seeds, and the ``STATUS`` poll missing its deadline (cycle 418) from
the fifth.

Fix
---

The bench now declares both resets at 1 and sets them to 0 at time 0 with a
nonblocking write. The write lands after every process has started and waits
on its event control, so each synchronizer sees the falling edge and clears
its stages at time 0, as the hardware does. The release cycles of the vectors
are unchanged, and so is every run's result in Verilator from its default
start.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Four-state, ``test=test_mode``, revision 1
     - fails, APB read 0x014 not complete by cycle 400, 20 failures
     - passes, ``STATUS`` reads 0 in cycle 66, 17 APB accesses
   * - Four-state, ``test=test_mode``, release 1.1
     - fails, same first lines
     - not run
   * - Four-state, the other eleven runs, revision 1
     - pass
     - pass
   * - Verilator, ``make bench`` (twelve runs)
     - 12 passed
     - 12 passed
   * - Verilator, ``test=test_mode`` from all ones, seeds 1 to 3
     - 3 fail
     - 3 pass
   * - Verilator, ``test=test_mode`` from random values, seeds 1 to 6
     - 5 fail, 1 passes
     - 6 pass
   * - Verilator, ``make saturation``
     - not run
     - passes

Not checked
-----------

The sign-off was not run, so its bench runs on the netlists, from its own
random and all-ones starts, were not repeated here. The changed bench was not
run on release 1.1's RTL. Verilator's lint of the bench, with the options of
``make bench-lint``, gives two more warnings than before (INITIALDLY on the two
nonblocking writes, which are intended).
