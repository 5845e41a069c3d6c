Run revision1-bench: the benches on revision 1
===============================================

The main RTL carries revision 1 from commit ``8c18ebd``: bit 126 of a cluster
record flags a seed in column 0 or 15 while ``cl_valid`` is 1, ``cl_data`` is
0 while ``cl_valid`` is 0, and ``ID`` bits 31:28 read 1. The reference model,
the bench and the vectors now carry revision 1 too. The model's and the
bench's changes are those of ECO 1's model and bench patches, applied to the
main tree, with the bench reading ``tests/cases`` again. ``make vectors``
wrote every file of ``tests/cases/*.hex``, the ring and saturation runs
included, so each one expects revision 1. The twelve bench runs came out equal
line for line to ECO 1's copy in ``tests/cases/eco1``, apart from the
generator's command on the first line, and that copy was removed.

The bench keeps ECO 1's checks: bit 126 of every record against the vectors,
bit 126 of the vectors against the seed column, every bit of ``cl_data`` while
``cl_valid`` is 0, the ID revision, and a count of the boundary records of
each run. The ring testbench compares whole records as before and now prints
the same count. ``make revision-selftest`` is new. It runs the bench's
``test=halo_s0`` on nine RTL copies with the boundary or revision logic
changed, and each must fail with the message that its case names.

What was run
------------

Every target ran on commit ``5e7087c``, one after the other, with
``TB_BUILD=build/revision1/final_tb``, ``TB_THREADS=3``,
``XCHECK_OUT=build/revision1/final_xcheck`` and ``SIM_CHECK_THREADS=3``. The
function sign-off ran after them, ``make signoff-function SIGNOFF_JOBS=4``
into ``build/signoff/function``. The checkout held uncommitted changes to the
layout flow, its checks and the plan, which none of these targets reads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result line
     - Time
   * - ``make model-test``
     - ``Ran 40 tests``, ``OK``
     - 2 s
   * - ``make bench``
     - ``12 passed, 0 failed``
     - 36 s
   * - ``make ring``
     - ``ring: 1 passed, 0 failed``, ``FIGURE halo_round_trip_cycles 4``
     - 94 s
   * - ``make saturation``
     - ``saturation: 1 passed, 0 failed``, 10 counter deposits
     - 30 s
   * - ``make counters-selftest``
     - ``counters-selftest: 3 passed, 0 failed``
     - 147 s
   * - ``make revision-selftest``
     - ``revision-selftest: 9 passed, 0 failed``
     - 267 s
   * - ``make transfer``
     - ``transfer: 1 passed, 0 failed``, 164 trials
     - 24 s
   * - ``make transfer-selftest``
     - ``transfer-selftest: 2 passed, 0 failed``
     - 1 s
   * - ``make xcheck``
     - ``XCHECK PASS``, 0 control and 0 data outputs seen unknown
     - 0 s
   * - ``make xcheck-selftest``
     - ``pass  the APB ready register without its reset``
     - 1 s
   * - ``make owner-depth``
     - ``PASS no entry from 10 on shares a bin with the first seed (deepest 9)``
     - 20 s
   * - ``make owner-depth-selftest``
     - ``claim 9 refused with a placement``
     - 17 s
   * - ``signoff lock``
     - ``LOCK PASS``, 0 of 28 locked files missing or changed
     - 1 s
   * - ``make signoff-function SIGNOFF_JOBS=4``
     - lock, design, bench (12 runs), coverage and mutants PASS, ``SIGNOFF PARTIAL``
     - 383 s

Boundary records
----------------

Each run prints ``boundary records: N of M``, the records with bit 126 set
among the records sent.

.. list-table::
   :header-rows: 1

   * - Run
     - Boundary records
     - Records
   * - ``test=workload``
     - 13
     - 256
   * - ``test=random,seed=1``
     - 23
     - 150
   * - ``test=random,seed=2``
     - 14
     - 125
   * - ``test=limits``
     - 106
     - 1,195
   * - ``test=skew``
     - 14
     - 83
   * - ``test=halo_s0``
     - 21
     - 98
   * - ``test=halo_s5``
     - 11
     - 87
   * - ``test=config``
     - 15
     - 139
   * - ``test=core_reset``
     - 11
     - 136
   * - ``test=apb_reset``
     - 13
     - 64
   * - ``test=back_to_back``
     - 12
     - 46
   * - ``test=test_mode``
     - 10
     - 96
   * - ring, all six sectors
     - 73
     - 544
   * - saturation
     - 0
     - 34

Every bench run and the ring run has records with the bit set and clear. The
saturation run has no boundary record, so it checks bit 126 only at 0.

Checks seen to fail
-------------------

``make revision-selftest`` gave these first failures, shortened to the case and
the bench's message:

::

   no boundary bit at seed column 0:      cycle 1238 record bit 126 (boundary) expected 1 got 0, seed column 0
   seed column 1 in place of 0:           cycle 1238 record bit 126 (boundary) expected 1 got 0, seed column 0
   seed column 14 in place of 15:         cycle 1239 record bit 126 (boundary) expected 1 got 0, seed column 15
   no boundary bit at seed column 15:     cycle 1239 record bit 126 (boundary) expected 1 got 0, seed column 15
   the boundary bit on bit 127:           cycle 1238 cl_valid/cl_data expected 1/5040...0384 got 1/9040...0384
   not gated by cl_valid:                 cycle 3 cl_data bit 126 is 1 while cl_valid is 0
   ID reading revision 0:                 APB read 0x000 ID bits 31:28 (revision) expected 1 got 0
   bit 126 zero as in revision 0:         cycle 1238 record bit 126 (boundary) expected 1 got 0, seed column 0
   ID bit 31 stuck at 1:                  APB read 0x000 ID bits 31:28 (revision) expected 1 got 9

The bench's checks of its own vectors were seen to fail once, by hand, not by
a make target: the bench of commit ``f5192f2``, which has the same checks as
``5e7087c``, ran ``test=halo_s0`` on
release 1.1's vectors (``git show 8c522e2:tests/cases/halo_s0.hex``) with
``+verilator+error+limit+1000``. Its first lines were:

::

   BENCH FAIL cycle 104: vectors expect ID revision 0, the bench checks revision 1
   BENCH FAIL cycle 129: APB read 0x000 ID bits 31:28 (revision) expected 0 got 1
   BENCH FAIL cycle 1239: cycle 1238 record of the vectors has bit 126 0 at seed column 0

Mutants
-------

The sign-off's mutant check passed on both bars, as at release 1.1:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - All modules
     - 29 of 30 (96.7%), one survivor, and number 12 (a clock gate's test pin) set aside by rule and redrawn
     - at least 85%
   * - Control logic
     - 20 of 20 (100%)
     - at least 70%

Coverage was 100% of 679 lines and of 230 branches. The survivor is the one
of the earlier releases:

::

   survivor 0 (all): rtl/cluster_ctrl.sv:89: 'energy[4*group +: 4] > other[4*group +: 4]' stuck at 0
   in 'group_equal[3] && group_equal[2] && group_above[1]', in the logic of u_cluster_ctrl.g_owner[13].above_first

It compares list entry 13 with the first seed in the owner test, and
``make owner-depth`` shows that no input reaches it, since the deepest list
entry that can share a bin with the first seed is 9. No test was added for it.

None of the 50 drawn mutants lies in the boundary logic of the record output
or in the ID value and its revision field, so none of them survived there
either. The draw therefore says nothing about that logic, and
``make revision-selftest`` stands in with its nine faults, all caught. No
other draw (``--seed``) was run.

The lock
--------

``signoff lock`` passes on the main sources, whose RTL is exactly release
1.1's with ECO 1's RTL patch applied, and fails on a clone of commit
``3b22b88``, whose ``rtl/`` is still release 1.1's:

::

   fail files: 3 of 28 locked files are missing or changed: rtl/apb_regs.sv, rtl/clu_pkg.sv, rtl/cluster_out.sv
   LOCK FAIL

Not run and open
----------------

* The sign-off ran only its lock, design, bench, coverage and mutants
  checks. The bench did not run on a netlist of revision 1 (``gatesim``),
  and no whole sign-off, layout or flow step was run.
* The benches ran in Verilator only. The bench's ``test=test_mode`` run was
  not run in the four-state simulator here (*Run test-mode* gives that run).
* The checks of the vectors (bit 126 against the seed column, the ID
  revision) have no make target that sees them fail. ``make
  revision-selftest`` joined ``make ci`` after this run.
* The ring testbench names no field in its failures and does not check its
  vectors' bit 126 against the seed column. A wrong bit 126 still fails its
  comparison of the whole record.
* The four-state reset check reads ``cl_data`` for unknown bits only. That a
  record is 0 while ``cl_valid`` is 0 is checked by the bench alone.
* ECO 1's make file (``eco/eco1/eco1.mk``) still names ``tests/cases/eco1``
  for ``make eco1-vectors``, ``eco1-bench`` and ``eco1-cross-selftest``. The
  main Makefile no longer includes it.
