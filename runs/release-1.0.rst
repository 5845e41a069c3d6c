Run release-1.0: release of the block
=====================================

Release 1.0 is commit ``57c6f1d``. The run started from a clean clone of that
commit with an empty ``build/`` folder and ran two commands in turn, each
from the clone's root:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make signoff``
     - 67 min (4,040 s)
     - SIGNOFF PASS: 29 checks passed, 5 not applicable
   * - ``signoff run signoff/clu.toml --release --out build/signoff/release``
     - 49 min (2,944 s)
     - SIGNOFF PASS with the release bars: 29 checks passed, 5 not applicable

``make signoff`` built the block from the RTL to GDS and its hand-off views
(about 5 minutes, every stage at its fixed thread count), ran the project's
scripts on the final layout (about 3 minutes), and then the whole sign-off at
8 jobs (59 minutes). The final DEF of the clone is byte for byte the one of
run signoff-6, so the release rebuilds from its own checkout. Its checksums,
for comparing a later rebuild of ``build/clu/final/clu.def``:

.. list-table::
   :header-rows: 1

   * - Checksum
     - Final DEF of release 1.0
   * - SHA-256
     - ``a4ab3d9d418b06bbe132c98678fd8b83dd9760c8d0424076071f022eaaa7554f``
   * - MD5
     - ``0f9d941422e2d0366a06f2cc6730d2ae``

They were taken after the release (``sha256sum`` and ``md5sum``) from the
clone's own build folder, which was kept, and the build of run signoff-6
gives the same. To rebuild release 1.0, clone the repository, run
``git checkout 57c6f1d`` and then ``make signoff``, with ``build/`` empty.
The repository carries no tags, so name the release by its commit.

The project's scripts all passed: scan shift through all 16 chains, the
four-state reset check, the ring testbench, the floorplan and scan check
(die 228.960 by 143.100 um, ratio 1.6000), the equivalence of the final
netlist with the RTL, the wrap-around link and its self-test, the hand-off
view check (10 views read) and its self-test, and the closure report.

Report lines
------------

``make signoff``::

   PASS  slack        42 of 42 items passed, 697 s
   PASS  power        4 of 4 items passed, 1384 s
   PASS  ir           2 of 2 items passed, 1715 s
   PASS  drc          3 of 3 items passed, 2137 s
   PASS  mutants      2 of 2 items passed, 2234 s
   PASS  clocks       16 of 16 items passed, 3545 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release``::

   PASS  slack        42 of 42 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 575 s
   PASS  power        4 of 4 items passed, 1180 s
   PASS  drc          3 of 3 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1399 s
   PASS  clocks       16 of 16 items passed, 2922 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.061977 hold_slack_ns=0.002226 ... die_area_um2=32764 ... power_mw=95.606
   SIGNOFF PASS clu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts::

   scan: 16 chains passed, 0 failed, 0 chain list errors, 3 s
   XCHECK PASS
   ring: 1 passed, 0 failed
   check_floorplan: 0 of 8 checks failed
   equivalence: exit 0 (0 equal, 1 not equal, 2 no answer, 3 to 5 refused or not run)
   wrap: PASS
   wrap: self-test passed, the route of bare wire fails on setup slack
   views: PASS, 10 views of clu read
   views selftest: PASS, 0 misses

Figures against the README
--------------------------

Every figure of the sign-off's report of ``make signoff`` equals that of run
signoff-6, which the README gave before the release, except the bench's
simulation time. The closure report's port, clock, hold-cell, Liberty and
exception tables are the same files as for signoff-6. The ``record`` check
compared 17 figures with ``runs/signoff.csv`` and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (signoff-6)
     - release-1.0
   * - Setup slack, func, SS / FF
     - +62.0 / +164.4 ps
     - +62.0 / +164.4 ps
   * - Hold slack, func, SS / FF
     - +25.1 / +2.2 ps
     - +25.1 / +2.2 ps
   * - Setup slack, shift, SS / FF
     - +320.1 / +718.6 ps
     - +320.1 / +718.6 ps
   * - Die, ratio, area
     - 228.960 x 143.100 um, 1.600, 32,764 um\ :sup:`2`
     - the same
   * - Placed cells, cell area
     - 69,549, 11,329 um\ :sup:`2`
     - the same
   * - IR drop, VDD / VSS
     - 1.46% / 1.39%
     - the same
   * - Power
     - 95.6 mW
     - 95.6 mW
   * - Clock latency, skew, port skew, slew
     - 317.6, 28.2, 19.8, 37.7 ps
     - the same
   * - Mutants caught, all and control
     - 96.7%, 100%
     - the same
   * - Wrap-around link, setup and hold
     - +255.5 ps, +185.1 ps
     - the same

What is closed and open at 1.0
------------------------------

Closed: every check of the sign-off passes, with the release bars, and the
project's scripts pass on the same layout. The die is 1.6 to 1 within the
area goal, and the owner-test survivor has a proof.

Open, as the README lists them:

* One mutant survives, at ``g_owner[13].above_first`` in
  ``rtl/cluster_ctrl.sv``. ``make owner-depth`` proves that no input reaches
  it.
* Counter saturation is tested on the RTL only, scan capture is not
  simulated, and the scan shift runs without timing.
* Hold at FF has 2.2 ps to spare, at a cell-store macro's write data.
* Timing through the macros, their power and the IR drop rest on
  typical-only macro views, and the power adds the specification's assumed
  macro power on top of the views' own, so it is a pessimistic estimate.
* The sign-off's own notes: the DRC deck ran on 69 of the die's 345 windows
  with 49,404 markers in 16 rules that stock blocks break not judged, LVS
  traced metal and vias without extracting devices, and 36 of 52,672 compare
  points of the ``rtl`` check rest on random cycles.
* The wrap-around link is timed on the specified route, not on the chip's
  wires.

What was not run
----------------

Neither run was given ``--seed``, and in each the DRC deck ran on 69 of the
die's 345 windows. The release run's figures equal those of ``make signoff``. CI's test command (``make ci``) ran on a
clean clone of ``e9db8e5``, whose tree differs from the release only in the
README.
