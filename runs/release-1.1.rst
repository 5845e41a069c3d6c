Run release-1.1: release of the block
=====================================

Release 1.1 is commit ``8c522e2``. It has the layout of run signoff-7 (commit
``b04f02b``) and differs from the first release candidate, ``d2d588d``, in
documents, run records and one line of the sign-off configuration:
``patience = 2``, which doubles the sign-off tools' time-outs.

Each candidate was released the same way: a clean clone of the commit with an
empty ``build/`` folder, and two commands in turn from the clone's root.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Time
     - Verdict
   * - ``d2d588d``
     - ``make signoff``
     - 76 min (4,530 s)
     - SIGNOFF PASS: 29 checks passed, 5 not applicable
   * - ``d2d588d``
     - ``signoff run signoff/clu.toml --release --out build/signoff/release``
     - 73 min (4,399 s)
     - SIGNOFF FAIL: the timing audit stopped at its 60-minute time-out, so
       clocks, sdc, constrained and exceptions could not run, and record
       missed the 4 figures they give; 24 checks passed
   * - ``8c522e2``
     - ``make signoff``
     - 89 min (5,340 s)
     - SIGNOFF PASS: 29 checks passed, 5 not applicable
   * - ``8c522e2``
     - ``signoff run signoff/clu.toml --release --out build/signoff/release``
     - 72 min (4,293 s)
     - SIGNOFF PASS with the release bars: 29 checks passed, 5 not applicable

The audit times every constraint of the flat block at SS in ``func`` in one
thread. It took 40 minutes in release 1.0's release run, 49 minutes in run
signoff-7, 54 minutes in the ``make signoff`` of ``d2d588d`` and 59 minutes
in that of ``8c522e2``; in the
release run of ``d2d588d`` it had written about three quarters of its table
when the time-out stopped it. No other run was on the machine for its last
45 minutes. The time-out is the sign-off's own, and ``patience`` in the
configuration is the setting that the sign-off offers for a large design. It
changes no check and no bar.

In the clone of ``d2d588d``, ``make signoff`` built the block from the RTL to
GDS and its hand-off views (about 4 minutes, every stage at its fixed thread
count), ran the project's scripts on the final layout (about 6 minutes), and
then the whole sign-off at 8 jobs (66 minutes, with CI's test command on
another clone running beside it for about 20 of them).

The final DEF of each clone is byte for byte the one of run signoff-7, so the
release rebuilds from its own checkout. Its checksums, for comparing a later
rebuild of ``build/clu/final/clu.def``:

.. list-table::
   :header-rows: 1

   * - Checksum
     - Final DEF of release 1.1
   * - SHA-256
     - ``5af23f47836bb6ca385499b1fbc186dc72603979a4f5a51cb283efc4db862d43``
   * - MD5
     - ``5db8ef4fd461b3c8ae60831c97c772bb``

The SHA-256 is also the one that each sign-off report lists for the DEF among
its inputs. To rebuild release 1.1, clone the repository, run
``git checkout 8c522e2`` and then ``make signoff``, with ``build/`` empty.

The project's scripts all passed: scan shift through all 16 chains on the
tree stage's chain list, the four-state reset check, the ring testbench, the
floorplan and scan check on the placed layout and, with the leaf-order check,
on the final layout, the equivalence of the final netlist with the RTL, the
wrap-around link and its self-test, the hand-off view check (10 views read)
and its self-test, and the closure report with the hold-cause sort.

Report lines
------------

``make signoff`` of ``d2d588d``::

   PASS  power        4 of 4 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 1506 s
   PASS  drc          3 of 3 items passed, 1762 s
   PASS  mutants      2 of 2 items passed, 1850 s
   PASS  clocks       16 of 16 items passed, 3969 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=10637 wire_length_um=5.2633e+05 power_mw=95.675 period_ns=1.111 setup_slack_ns=0.059848 hold_slack_ns=0.004876 ...
   SIGNOFF PASS clu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` of ``d2d588d``::

   ERROR sdc          0 of 1 items passed, 4372 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR clocks       0 of 1 items passed, 4372 s
   FAIL  record       12 of 13 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL clu (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` of ``8c522e2``::

   PASS  slack        42 of 42 items passed, 1132 s
   PASS  power        4 of 4 items passed, 1492 s
   PASS  ir           2 of 2 items passed, 1938 s
   PASS  drc          3 of 3 items passed, 2385 s
   PASS  mutants      2 of 2 items passed, 2456 s
   PASS  clocks       16 of 16 items passed, 4672 s
   figures: ... cell_area_um2=10637 wire_length_um=5.2633e+05 power_mw=95.675 period_ns=1.111 setup_slack_ns=0.059848 hold_slack_ns=0.004876 ...
   SIGNOFF PASS clu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` of ``8c522e2``::

   PASS  mutants      2 of 2 items passed, 572 s
   PASS  slack        42 of 42 items passed, 812 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  power        4 of 4 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  clocks       16 of 16 items passed, 4270 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.059848 hold_slack_ns=0.004876 ... power_mw=95.675 ...
   SIGNOFF PASS clu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts, in the clone of ``d2d588d``::

   scan: 16 chains passed, 0 failed, 0 chain list errors, 3 s
   XCHECK PASS
   ring: 1 passed, 0 failed
   check_floorplan: 0 of 8 checks failed
   pass  scan leaf order        1030 leaves, 1025 of 16869 links across leaves, flop-to-flop scan wire 49292 um
   check_floorplan: 0 of 9 checks failed
   equivalence: exit 0 (0 equal, 1 not equal, 2 no answer, 3 to 5 refused or not run)
   wrap: PASS
   wrap: self-test passed, the route of bare wire fails on setup slack
   views: PASS, 10 views of clu read
   views selftest: PASS, 0 misses
   hold_cause: 621 hold cells, as many as the header's function and both cells

Figures against the README
--------------------------

Every figure of the sign-off's report of ``make signoff`` equals that of run
signoff-7, which the README gave before the release, except the bench's
simulation time and the check times. The ``record`` check compared 17
figures with ``runs/signoff.csv`` and passed.

What is closed and open at 1.1
------------------------------

Closed: every check of the sign-off passes, with the release bars, and the
project's scripts pass on the same layout. The scan chains are stitched by
clock-tree leaf, with 3 hold cells on scan inputs (6,105 at 1.0) and 60,512
placed instances (69,549), within the targets of 1,000 and 64,500. The
function-mode hold cells are sorted by cause in *Run signoff-7*, and the
classes that the tree caused (tree spread and macro hold time, 638 cells at
1.0) are down to 61. Setup in ``func`` at SS is +59.8 ps and hold at FF
+4.9 ps in both modes, above the bars of +50 ps and +2.0 ps.

Open, as the README lists them:

* Power did not fall with the hold cells (95.7 mW against 95.6 mW). The
  longer scan links and the faster cells of setup repair took back what the
  cells had cost.
* 171 function-mode hold cells pad ends that meet hold without them on the
  extracted layout; they come from repair on placement estimates.
* One mutant survives, at ``g_owner[13].above_first`` in
  ``rtl/cluster_ctrl.sv``. ``make owner-depth`` proves that no input reaches
  it.
* Counter saturation is tested on the RTL only, scan capture is not
  simulated, and the scan shift runs without timing.
* Timing through the macros, their power and the IR drop rest on
  typical-only macro views, and the power adds the specification's assumed
  macro power on top of the views' own, so it is a pessimistic estimate.
* The sign-off's own notes: the DRC deck ran on 69 of the die's 345 windows
  with 49,551 markers in 16 rules that stock blocks break not judged, LVS
  traced metal and vias without extracting devices, and 37 of 52,672 compare
  points of the ``rtl`` check rest on random cycles.
* The wrap-around link is timed on the specified route, not on the chip's
  wires.

What was not run
----------------

Neither run was given ``--seed``, and in each the DRC deck ran on 69 of the
die's 345 windows. CI's test command (``make ci``) ran on a clean clone of
``27caac9``, whose tree differs from the release only in documents, run
records, pictures and the run name that ``make macro-table`` writes, in 21
minutes beside the release's sign-off.
