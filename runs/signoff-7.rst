Run signoff-7: scan chains stitched by clock-tree leaf
======================================================

This run is the whole sign-off (``signoff run signoff/clu.toml -j 8 --record
--out build/signoff/clu``) of the layout built at commit ``b04f02b``, the
layout of release 1.1. It took 63 minutes, with CI's test command running
beside it for 17 of them, and ended in ``SIGNOFF PASS``: 28 checks passed,
and frozen, antenna, rebuilt, levels, faults and record were not applicable
(record because this run wrote ``runs/signoff.csv``). The
project's scripts (``make signoff-scripts``) ran on the same layout first and
passed, with the equivalence of the final netlist, the scan shift through all
16 chains on the new chain list, and the new leaf-order check.

Synthesis, floorplan and placement gave byte for byte the netlist, the
floorplan DEF and the placed DEF of release 1.0. The layout changes from the
tree stage on:

#. The tree stage stitches the 16 chains again once the trees are built,
   ahead of hold repair (``flow/scan_restitch.tcl``, described in the plan,
   section Scan and test). Each domain's flops follow a depth-first walk of
   its tree, every leaf's flops stand together, and within a leaf the flops
   follow each other by location. The ``clk`` walk is cut into the same 15
   chains of 1,117 or 1,118 flops as before, and the 129 ``pclk`` flops stay
   in chain 15. The ports, the chain lengths, the test-mode and scan-enable
   constraints and the scan-out buffers stay. The stage writes its own chain
   list, which ``make scan-sim`` and ``make check-floorplan-final`` read on
   the final layout.
#. Each macro's clock buffer is a BUFx12f driven one level (cell store) or
   two levels (FIFOs) above the leaf of its nearest register, in place of a
   copy of that leaf's buffer beside it.
#. Hold repair pads only the ends that miss its 5 ps margin. The layout
   tool's own extra padding of ends that meet the margin narrowly is turned
   off; the constraints already carry 8 ps of hold uncertainty.
#. Setup repair aims 40 ps past the limit in place of 10 ps.

The die, outline, pins, macro placement, power grid and constraints are
those of release 1.0 (the floorplan DEF is unchanged), and so are the RTL,
the bench and the sign-off configuration.

Before and after
----------------

Release 1.0 figures come from run release-1.0 (the same layout and figures as
run signoff-6), release 1.1 figures from this run. Hold cells and worst paths
come from ``make closure-report`` on each final layout, the scan figures from
``make check-floorplan-final`` (the leaf-order check, run on the release 1.0
layout with its own chain list for the left column).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (signoff-7)
   * - Hold cells: scan inputs (``shift``), other pins (``func``), both
     - 9,665: 6,105, 3,436, 124
     - 624: 3, 621, 0
   * - Placed cells, cell area, utilization
     - 69,549, 11,329 um\ :sup:`2`, 56.9%
     - 60,512, 10,637 um\ :sup:`2`, 54.8%
   * - Routed wire, vias, wire capacitance
     - 505,130 um, 726,985, 78.8 pF
     - 526,329 um, 696,287, 83.2 pF
   * - Scan links across leaves, flop-to-flop scan wire
     - 11,959 of 16,869, 30,954 um
     - 1,025 of 16,869, 49,292 um
   * - Power: total, logic (sequential and combinational), clock tree and
       gates, macros
     - 95.61, 6.21 (4.49 and 1.71), 3.31, 86.09 mW
     - 95.68, 6.18 (4.50 and 1.68), 3.41, 86.09 mW
   * - Power by kind: internal, switching, leakage
     - 64.21, 3.55, 2.64 mW
     - 64.25, 3.56, 2.66 mW
   * - SLVT share after global routing (``check_vt``)
     - 3.2%
     - 5.9%
   * - Setup, ``func``, SS / TT / FF (sign-off)
     - +62.0 / +138.1 / +164.4 ps
     - +59.8 / +143.5 / +169.3 ps
   * - Hold, ``func``, SS / TT / FF (sign-off)
     - +25.1 / +15.3 / +2.2 ps
     - +27.7 / +17.2 / +4.9 ps
   * - Setup, ``shift``, SS / TT / FF (sign-off)
     - +320.1 / +578.2 / +718.6 ps
     - +286.4 / +546.2 / +685.8 ps
   * - Hold, ``shift``, SS / TT / FF (sign-off)
     - +25.1 / +15.3 / +2.2 ps
     - +27.7 / +17.2 / +4.9 ps
   * - Setup / hold, ``func``, SS (closure report)
     - +51.6 / +24.1 ps
     - +47.2 / +27.3 ps
   * - Setup / hold, ``func``, FF (closure report)
     - +145.3 / +5.0 ps
     - +160.7 / +6.1 ps
   * - Setup / hold, ``shift``, SS (closure report)
     - +310.6 / +24.1 ps
     - +271.5 / +27.3 ps
   * - Setup / hold, ``shift``, FF (closure report)
     - +713.3 / +5.0 ps
     - +672.9 / +6.1 ps
   * - IR drop, VDD / VSS
     - 1.46% / 1.39%
     - 1.46% / 1.39%
   * - Clock: mean arrival at SS / FF, skew, port skew at SS / FF, slew
     - 317.6 / 179.8, 28.2, 19.8 / 10.8, 37.7 ps
     - 319.7 / 180.8, 32.1, 13.8 / 13.8, 37.9 ps
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - Timed and excepted endpoints, exceptions
     - 71,604, 3,988, 12
     - 71,604, 3,988, 12

The area came back: 9,041 hold cells fewer, 9,037 placed cells fewer and
691 um\ :sup:`2` less cell area (6.1%). The power did not: the total stayed
within 0.1 mW. Of the hold cells removed, the 6,105 on scan links toggle only
in shift, so the workload never switched them, and a delay cell leaks little.
Against that, the scan links now reach farther, which put 4.4 pF more wire on
nets that switch in ``func``, and setup repair at its 40 ps aim used more
LVT and SLVT cells (leakage +0.02 mW, clock tree and gates +0.09 mW, with the
BUFx12f macro clock buffers). The power figure is the sign-off's workload at
the typical corner, with the macros' assumed power on top; it does not
separate the hold cells' own share.

The sign-off's setup at SS in ``func`` went from +62.0 to +59.8 ps, above
the bar of +50 ps, and its hold at FF from +2.2 to +4.9 ps, above the bar of
+2.0 ps in both modes. Shift setup lost 34 ps at SS on the ``rst_n`` path
through the test-mode bypass, against 10 ns of period.

Scan chains
-----------

Stitched by location, 11,959 of the 16,869 scan links of release 1.0 joined
flops on different leaves of the tree. Such a link carries the skew between
its two leaves, with the 5% derates on the part of the tree they do not
share, and gets back only the common-path pessimism of the part they share
(9.5 ps in the mean, against 26 ps on one leaf, run signoff-6). With an 8 ps
hold time on the scan input, 6,105 hold cells padded those links. Stitched by
leaf, 1,025 links leave a leaf. Each of the 1,030 leaves is entered once in
its domain's walk, which makes 1,028 changes of leaf, and three of the 14
places where a clk chain ends fall between two leaves. The hold cells on scan
inputs fell to 3. The leaf-order check fails on release 1.0's layout with
its own chain list: it finds leaves whose flops stand in 13 separate runs.

The order costs wire. A leaf's flops lie among those of other leaves, so the
flop-to-flop distance of the chains grew from 30,954 to 49,292 um. The walk
already shortens each leaf's path by reversing sections of it and by ending
near the next leaf; nearest-first alone gave about 4,600 um more on the same
placement. The routed wire of the block grew from 505,130 to 526,329 um:
the nets that carry both function and a scan link got longer, and the hold
cells' nets went away.

Hold cells in ``func`` by cause
-------------------------------

``make closure-report`` now sorts the hold cells that pad a pin other than a
scan input (``flow/hold_cause.tcl`` at FF with the final SPEF, then
``scripts/hold_cause.py``). Each padded endpoint's hold path is timed, its
hold cells' delay taken out, and the endpoint put in the first class whose
rule it meets. A cell that pads several endpoints counts once. The medians
are in ps at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 cells (endpoints)
     - 1.1 cells (endpoints)
     - 1.1 medians: skew, nominal skew, CRPR, hold, slack without cells
   * - Not needed
     - 2,388 (2,367)
     - 171 (171)
     - 32.1, 4.5, 7.3, 7.1, +7.8
   * - Repair margin
     - 252 (243)
     - 196 (196)
     - 6.1, 7.6, 0.0, 8.0, +2.9
   * - Port least delay
     - 282 (223)
     - 193 (180)
     - 12.5, none, 0.0, 7.0, -3.4
   * - Tree spread
     - 252 (230)
     - 0
     - none
   * - Macro hold time
     - 386 (271)
     - 61 (61)
     - 8.7, -17.0, 11.0, 50.0, -7.8
   * - Short path, on one leaf or across branches
     - 0
     - 0
     - none
   * - Total
     - 3,560 (3,334)
     - 621 (608)
     -

Skew is the capture clock less the launch clock as the hold check takes them
(late capture, early launch, with the derates); the nominal skew is that of
the mid arrivals.

The classes and their causes:

* Not needed: the path meets the 5 ps repair margin even without its cells
  on the extracted layout. These cells come from repair on estimates. At
  release 1.0, 2,325 of the 2,367 endpoints were ``u_histogram`` copies from
  the live to the snapshot registers, between two gated clocks, which at the
  slow corner also meet hold without their cells by 29 ps or more. The layout
  tool's padding of narrowly met ends took 2,890 cells in the global-route
  stage of the first leaf-stitched layout; it is now off, and what is left
  comes from repair in the tree stage on placement estimates.
* Repair margin: the path meets hold without its cells but not the 5 ps
  margin that repair aims for.
* Port least delay: the path starts at a stream or halo input, whose least
  input delay is 0 ps from the mean clock arrival. The receive side carries
  this delay by design (integration notes, section Halo timing); these cells
  stay.
* Tree spread: launch and capture on different branches, with the capture
  clock later than the launch. At release 1.0 these were the cell-store and
  FIFO write data (209 endpoints, capture on a macro clock buffer beside a
  register leaf) and 21 ``u_histogram`` snapshot copies.
* Macro hold time: a macro input, whose 50 ps hold time (typical-only view)
  the data path cannot cover. At release 1.0 the FIFOs' write data made 262
  of the 271 endpoints.

The two macro classes were the tree's doing. Driven from the leaf's own
branch with a copy of its buffer, the cell-store macros were clocked about
8 ps and the FIFOs about 24 ps after the registers that write them at FF,
and 34 to 52 ps with the derates, which the macros' 50 ps hold time then
added to. Moving each macro's buffer one or two levels up the tree, with a
BUFx12f, clocks the macros a little before their writers (17 ps in the
median of what is left) and cut the two classes from 638 cells to 61. Setup
gave nothing away there: the worst setup into a macro at SS went from
+110.1 to +129.7 ps and out of a macro from +172.6 to +243.4 ps. Hold out of
the macros at FF went from +188.1 to +147.5 ps.

Worst paths
-----------

From ``make closure-report`` (each mode and corner in a session of its own
on the hand-off SPEF):

* ``func`` setup at SS, +47.2 ps: ``halo_n_rx_energy[0]`` into
  ``u_halo.north_rx_energy[0]``. The halo receive paths carry the delay
  cells that the 0 ps least input delay needs at FF. The sign-off's worst
  setup path is the same one, at +59.8 ps on its own extraction.
* The worst path between registers at SS is a lane multiplier,
  ``u_cluster_lane0.input_rz[6]`` to ``product_rz_high[19]``, at +94.0 ps
  (+65.6 ps at release 1.0).
* ``func`` hold at FF, +6.1 ps (sign-off +4.9 ps), on the ``u_histogram``
  copies from the live to the snapshot registers, between gated clocks.
* ``shift`` setup at SS, +271.5 ps: ``rst_n`` through the test-mode bypass.

Layouts built on the way
------------------------

Three layouts were built to the final stage before this one, each in about
4 minutes and each judged by the project's closure report (setup at SS, hold
at FF, ``func``) before any sign-off. Between leaf-1 and leaf-2, two other
paths within a leaf were tried on the tree stage alone: ending each leaf's
path on the flop nearest the next leaf's centre, which lengthened the scan
wire, and the 2-opt path with its onward step that was kept (scan wire about
4,600 um shorter than nearest-first, measured on the tree stage's DEF).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Hold cells (scan inputs)
     - Cells in the routed database
     - Setup / hold
     - Outcome
   * - leaf-1
     - chains stitched by leaf, nearest first within a leaf
     - 4,371 (25)
     - 64,151
     - +41.0 / +3.8 ps
     - the global-route stage padded 2,981 narrowly met ends; routed wire
       522,227 um
   * - leaf-2
     - as leaf-1, with the 2-opt leaf path, the macro buffers moved up the
       tree and hold repair on misses only
     - 874 (3)
     - 60,798
     - +51.2 / +4.7 ps; sign-off's slack check alone gave +60.3 / +3.8 ps
     - the final netlist was not equivalent to the RTL (``apb_rdata``): the
       stage had moved the input of a scan-out buffer that also drove the
       old last flop's logic. Fixed in commit ``50035ca``.
   * - leaf-3
     - as leaf-2, with the fix
     - 751 (3)
     - 60,677
     - +25.4 / +6.6 ps
     - the lane multipliers came out 25 ps short of the bar of +50 ps
   * - leaf-4 (this run)
     - as leaf-3, setup repair aimed at 40 ps
     - 624 (3)
     - 60,249
     - +47.2 / +6.1 ps
     - kept

In leaf-3 the global-route stage started from +5.3 ps on its estimates, where
release 1.0 had started from +42.6 ps: the lanes' launch flops now drive
scan links to flops farther away. Aimed at 40 ps, the stage reaches +54.8 ps,
the lanes come to +94 ps, and the worst setup path is a halo receive path.

Report lines
------------

::

   PASS  slack        42 of 42 items passed, 813 s
   PASS  power        4 of 4 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 1658 s
   PASS  mutants      2 of 2 items passed, 1793 s
   PASS  ir           2 of 2 items passed, 1887 s
   PASS  clocks       16 of 16 items passed, 3760 s
   figures: ... cell_area_um2=10637 wire_length_um=5.2633e+05 power_mw=95.675 period_ns=1.111 setup_slack_ns=0.059848 hold_slack_ns=0.004876 ...
   SIGNOFF PASS clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's scripts, before it::

   scan: 16 chains passed, 0 failed, 0 chain list errors, 4 s
   XCHECK PASS
   ring: 1 passed, 0 failed
   check_floorplan: 0 of 8 checks failed             (placed layout, placement's chain list)
   pass  scan leaf order        1030 leaves, 1025 of 16869 links across leaves, flop-to-flop scan wire 49292 um
   check_floorplan: 0 of 9 checks failed             (final layout, tree stage's chain list)
   equivalence: exit 0 (0 equal, 1 not equal, 2 no answer, 3 to 5 refused or not run)
   wrap: PASS
   wrap: self-test passed, the route of bare wire fails on setup slack
   views: PASS, 10 views of clu read
   hold_cause: 621 hold cells, as many as the header's function and both cells

What was not run
----------------

The run was given no ``--seed``, and the DRC deck ran on 69 of the die's 345
windows, as the sign-off command chooses, with 49,551 markers in the 16
rules that stock blocks break not judged. The ``rtl`` check rests 37 of
52,672 compare points (the lanes' multiplier products) on random cycles. The hold-cause sort rests on
the slack less the cells' delay; taking single cells out in a scratch
session, with placement estimates, gave a real slack higher than that
estimate by about 1 ps in the median for the first two classes and by 11 ps
for the macro class, so the macro class overstates the cells it needs. No
ECO removed cells to confirm it on extracted wires.
