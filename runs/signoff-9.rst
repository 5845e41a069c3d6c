Run signoff-9: revision 1 with spare cells
==========================================

This run is the whole sign-off of release 1.3's layout
(``signoff run signoff/clu.toml -j 8 --record --out build/signoff/clu``): the
RTL, model, bench and vectors of revision 1 as the main sources, laid out by
release 1.1's flow with the spare cell stage added, at commit ``24e81cc``. It
took 56 minutes and ended in ``SIGNOFF PASS``: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record were not applicable (record
because this run wrote the ``clu`` rows of ``runs/signoff.csv``). The project's scripts passed on the same layout
(``make signoff-scripts``, beside the sign-off): the scan shift through all 16
chains, the four-state reset check, the ring testbench, the floorplan, scan
and spare-cell check on the placed and final layouts, equivalence of the final
netlist with the RTL, the wrap-around link, the view check and the closure
report.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  slack        42 of 42 items passed, 773 s
   PASS  ir           2 of 2 items passed, 1430 s
   PASS  gatesim      24 of 24 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 1698 s
   PASS  mutants      2 of 2 items passed, 1774 s
   PASS  exceptions   3 of 3 items passed, 2918 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=10839 wire_length_um=5.144e+05 power_mw=95.852
     setup_slack_ns=0.082146 hold_slack_ns=0.00324 timed_endpoints=71606 ...
   SIGNOFF PASS clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench, coverage, mutants and gate-level runs ran revision 1's bench on
revision 1's RTL, its synthesized netlist and the final netlist. Coverage was
100% of lines and branches, and 96.7% of all mutants and 100% of control
mutants were caught; the one survivor is the owner-test comparison that
``make owner-depth`` proves unreachable.

What changed in the flow
------------------------

The flow is release 1.1's but for the spare cells and three changes that
revision 1 and the spares called for, each found on the way to this run:

* The floorplan solved a die of 229.392 by 143.370 um for revision 1's
  9,911.4 um\ :sup:`2` of cells, one row and eight sites larger than release
  1.1's. It now keeps release 1.1's die (settings ``frozen_die``), which starts
  placement at 52.01%, and stops if a frozen die would start more than half a
  point from 52%.
* The pin placer moved 331 signal pins for revision 1's netlist. The floorplan
  now puts every signal pin back on release 1.1's box from a pin table
  (``flow/pins_release_1_1.txt``, written by ``scripts/pin_table.py`` from
  release 1.1's floorplan DEF). The LEF abstract then came out identical to
  release 1.2's.
* Placement repair rebuffered two chains' scan-out paths with inverters, one
  of them shared with the logic, which stopped the tree stage's restitch. The
  restitch now takes the scan-out pin where the cells to the port invert an
  even number of times, and removes an inverter left without a load.
* The spare flops made the ``clk`` tree slower as sinks of the clock root, so
  the tree stage now hangs them on register leaves after the tree is built
  (section Clock tree).

Clock tree
----------

The tree builder's own figures for ``clk`` at the tree stage, on layouts of
the same RTL, die and pins that differ only in the spare cells. The first two
come from scratch builds of commit ``0ebe117`` with the spare flops, or all
spare cells, left out of the settings; the third from that commit's flow; the
last from this run's.

.. list-table::
   :header-rows: 1

   * - Spare cells at the tree stage
     - Latency (ps)
     - Skew (ps)
   * - None
     - 295.5 to 311.8
     - 16.3
   * - Gates only, no spare flops
     - 301.8 to 320.4
     - 18.6
   * - Gates, and flops on the clock root
     - 326.5 to 346.9
     - 20.3
   * - Gates, and flops hung on register leaves after the tree (this run)
     - 274.7 to 296.7
     - 22.0

Release 1.1's tree stage gave 286.4 to 304.5 ps. With the spare flops on the
root, the flow's routed report gave +51.4 ps of setup at SS on the layout with
the frozen pins, and +34.7 ps on an earlier one with the pins placed anew,
whose worst paths were the ``halo_n_tx`` outputs: the tree reached their
registers 76 ps after the port budgets' reference register. Hung on leaves,
the flops leave the tree to the registers, and the routed layout of this run
came out at +73.4 ps in the flow's report.

Before and after release 1.2
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-8)
     - Release 1.3 (signoff-9)
   * - Setup, ``func``, SS / TT / FF
     - +62.1 / +143.5 / +169.3 ps
     - +82.1 / +157.1 / +179.7 ps
   * - Hold, ``func`` and ``shift``, SS / TT / FF
     - +27.7 / +17.2 / +4.9 ps
     - +19.3 / +8.5 / +3.2 ps
   * - Setup, ``shift``, SS / TT / FF
     - +286.4 / +546.2 / +685.8 ps
     - +300.6 / +554.3 / +696.6 ps
   * - Hold cells in ``func`` by cause (not needed, repair margin, port
       least delay, tree spread, macro hold time)
     - 171, 196, 193, 0, 61 (621)
     - 197, 80, 371, 4, 0 (652)
   * - Hold cells on scan inputs (``shift``)
     - 3
     - 5
   * - Global route before detailed routing
     - 3 gcells over by one track
     - 12 gcell edges over by one track, each with free tracks
   * - Routed wire, vias
     - 526,432 um, 696,411
     - 514,400 um, 695,139
   * - Placed instances (taps left out), cell area
     - 60,521, 10,638.2 um\ :sup:`2`
     - 62,108, 10,839.5 um\ :sup:`2`, of which 1,543 and 201.0 um\ :sup:`2`
       are spare cells
   * - Power, leakage
     - 95.675 mW, 2.66 mW
     - 95.852 mW, 2.62 mW
   * - Static IR drop, VDD / VSS
     - 1.46% / 1.39%
     - 1.47% / 1.40%
   * - ``clk`` mean arrival SS / FF, skew, port skew, clock slew
     - 319.7 / 180.8 ps, 32.1 ps, 13.8 ps, 37.9 ps
     - 311.0 / 175.2 ps, 35.7 ps, 23.0 ps, 44.2 ps
   * - SLVT share after global routing
     - 5.9%
     - 3.6%

Release 1.2's clock and SLVT figures are release 1.1's (run signoff-7), since
ECO 1 left the tree and the cells as they were. Setup gained from the earlier
tree, and the hold cells on the stream and halo inputs almost doubled for the
same reason: these inputs have a 0 ps least delay against a reference
register, and their registers are now reached earlier. Routed wire fell by
12,032 um, and the setup repair used fewer SLVT cells, so leakage fell by
0.04 mW. The spare cells take 0.146 mW of the power (the sign-off's
``instances.tsv``), nearly all of it the internal power of the 136 spare
flops, whose clock pins toggle with their leaves; their leakage is 0.2 uW at
the typical corner, where the sign-off computes power. The power rose by
0.18 mW in all.

Spare cells
-----------

``make check-floorplan-final`` on this layout::

   pass  spares: counts         67 groups (1 with pclk flops), 1543 cells, 201.0 um2
   pass  spares: tied inputs    3758 inputs on 67 tie nets
   pass  spares: open outputs   1476 outputs, 0 loaded
   pass  spares: clocks         134 flops on clk, 2 on pclk
   pass  spares: reach          16899 registers (137 on pclk), worst 23.52 um (OAI21x1 from u_histogram.gen_snapshot[6].gen_column[6].energy[12]$_DFF_P_), bound 25.0 um
   pass  spares: scan           136 spare flops, 0 in the chain list

Of the register endpoints, 96.3% have at least 140 ps of setup slack at SS in
``func`` (``setup_share_func_slow.rpt`` of ``make closure-report``), the slack
that a fix with one spare gate at the 25 um bound needs (*Combahee-CLU plan*,
section Spare cells).

What failed or went unchecked
-----------------------------

* Three flow runs came before this one, all with the spare flops on the
  clock root: with the solved die (pins placed anew), with the frozen die
  (pins placed anew), and with the frozen die and pins. Their routed setup at
  SS in the flow's report was +71.5, +34.7 and +51.4 ps. Only these flow
  figures of them are quoted here; none was signed off.
* The closure report shows -2.1 ps of hold at FF on ``halo_n_rx_step[2]``
  against the reference register of the constraints, on the views' own
  parasitics. The sign-off's hold on the same layout is +3.2 ps at worst.
* The timing audit took 48.6 minutes of its 180-minute time-out.
