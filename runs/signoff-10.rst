Run signoff-10: the reset mend laid out anew
============================================

This run is the whole sign-off of release 1.4's layout
(``signoff run signoff/clu.toml -j 8 --record --out build/signoff/clu``): the
RTL with the mend of the counter reads and ``STATUS`` at the resets (run
record *Run reset-crossings*), laid out by release 1.3's flow at commit
``8b5300d``. No later commit changes an input of the layout. The run took 44
minutes, beside a CI run on a clean clone, and ended in ``SIGNOFF PASS``: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record were
not applicable (record because this run wrote the ``clu`` rows of
``runs/signoff.csv``). The project's scripts passed on the same layout
(``make signoff-scripts``, beside the sign-off), the SLVT share of the final
layout among them (``make check-vt-final``, new in this release).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  crossings    9 of 9 items passed, 302 s
   PASS  slack        42 of 42 items passed, 571 s
   PASS  gatesim      24 of 24 items passed, 686 s
   PASS  ir           2 of 2 items passed, 862 s
   PASS  drc          3 of 3 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  exceptions   3 of 3 items passed, 2617 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=10983 wire_length_um=5.2932e+05 power_mw=96.434
     setup_slack_ns=0.068486 hold_slack_ns=0.003749 timed_endpoints=71622 ...
   SIGNOFF PASS clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench ran the new vectors of ``test=core_reset`` and ``test=apb_reset``.
Coverage was 100% of lines and branches, and 96.7% of all mutants and 100% of
control mutants were caught. The one survivor is the owner-test comparison
that ``make owner-depth`` proves unreachable. Of the 50 mutants drawn, eleven
fell in ``apb_regs``, ``config_sync`` and ``counter_sync``, two of them on the
mend's new terms (``core_down`` in the refusal of a waiting read and in
``counter_read``), and all eleven were caught. The crossings check took the
reset report and its return as synchronizers, with the reasons of the
configuration.

A first whole sign-off of the same layout ran while the vectors of the two
reset runs were still being rewritten, and also passed with the same
figures. It is not the record, because its bench may have read either set of
vectors.

Before and after release 1.3
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-9)
     - Release 1.4 (signoff-10)
   * - Setup, ``func``, SS / TT / FF
     - +82.1 / +157.1 / +179.7 ps
     - +68.5 / +158.5 / +182.4 ps
   * - Hold, ``func`` and ``shift``, SS / TT / FF
     - +19.3 / +8.5 / +3.2 ps
     - +27.8 / +14.1 / +3.7 ps
   * - Setup, ``shift``, SS / TT / FF
     - +300.6 / +554.3 / +696.6 ps
     - +386.4 / +607.2 / +700.9 ps
   * - Hold cells in ``func`` by cause (not needed, repair margin, port
       least delay, tree spread, macro hold time)
     - 197, 80, 371, 4, 0 (652)
     - 175, 144, 72, 58, 3 (452)
   * - Hold cells on scan inputs (``shift``)
     - 5
     - 12
   * - Global route before detailed routing
     - 12 gcell edges over by one track, each with free tracks
     - 3 gcell edges over by one track, each with free tracks
   * - Routed wire, vias
     - 514,400 um, 695,139
     - 529,320 um, 698,586
   * - Placed instances (taps left out), cell area
     - 62,108, 10,839.5 um\ :sup:`2`, of which 1,543 and 201.0 um\ :sup:`2`
       are spare cells
     - 63,050, 10,982.5 um\ :sup:`2`, of which 1,455 and 190.5 um\ :sup:`2`
       are spare cells
   * - SLVT share of the final layout (``check_vt``)
     - 2.6% (1,585 of 62,108)
     - 6.8% (4,298 of 63,050)
   * - Power, leakage
     - 95.852 mW, 2.62 mW
     - 96.434 mW, 2.69 mW
   * - Static IR drop, VDD / VSS
     - 1.47% / 1.40%
     - 1.45% / 1.38%
   * - ``clk`` mean arrival SS / FF, skew, port skew, clock slew
     - 311.0 / 175.2 ps, 35.7 ps, 23.0 ps, 44.2 ps
     - 338.7 / 191.8 ps, 34.5 ps, 12.7 ps, 43.3 ps
   * - ``clk`` tree at SS, earliest to latest register (routed clock report)
     - 232.1 to 359.3 ps
     - 262.8 to 394.1 ps

Release 1.3's SLVT share and routed clock report come from a scratch build of
commit ``13e9ce6``, whose final DEF equals release 1.3's byte for byte
(SHA-256 ``a3b740d1…65ec``). The other release 1.3 figures are run
signoff-9's.

Clock tree
----------

The mend adds four ``clk`` registers (the report, the two stages of its
return synchronizer and ``armed``). On ``pclk`` it removes one register and
adds three, two of them synchronizer stages outside the chains, so the
``pclk`` chain keeps 129 flops. Placement came out differently all the same: the flow's
placement report gave +18.9 ps of setup against +39.5 ps for release 1.3, on
the cluster lanes' multiplier paths in both. On that placement the tree
builder made a deeper ``clk`` tree:

.. list-table::
   :header-rows: 1

   * - Tree builder's figures for ``clk``
     - Release 1.3
     - Release 1.4
   * - Sinks
     - 16,762
     - 16,766
   * - Buffers, of them leaf buffers
     - 1,104, 871
     - 1,472, 1,087
   * - Levels
     - 6 to 8
     - 7 to 10
   * - Latency, skew
     - 274.7 to 296.7 ps, 22.0 ps
     - 304.5 to 322.7 ps, 18.3 ps
   * - Tree wire
     - 48,092 um
     - 50,931 um

The leaves drive fewer registers each (most of them 16 to 23, against 29 to
33), which the builder chooses where the slew aim of 60 ps binds. This run
does not show why it bound more often here. The tree reaches the registers
about 30 ps later, which moves every port arc of the views by about as much
(*Combahee-CLU integration notes*, section Release 1.4). Setup at SS fell by
13.6 ps. Its worst path is the halo input ``halo_n_rx_step[2]``, and this run
does not separate the tree's share of the loss from the placement's. The hold
cells on the 0 ps least-delay inputs fell from 371 to 72 as the port skew fell
from 23.0 to 12.7 ps, while the cell-store macros, reached through leaf
buffers of their own, now need 58 cells for tree spread. Clock power is
3.97 mW of the total.

Spare cells
-----------

The spare plan placed 63 groups, four fewer than in release 1.3, because the
west-to-east sweep places a group only where a register lies beyond the
planning reach of the groups already placed. ``make check-floorplan-final``
on this layout::

   pass  spares: counts         63 groups (3 with pclk flops), 1455 cells, 190.5 um2
   pass  spares: tied inputs    3546 inputs on 63 tie nets
   pass  spares: open outputs   1392 outputs, 0 loaded
   pass  spares: clocks         126 flops on clk, 6 on pclk
   pass  spares: reach          16905 registers (139 on pclk), worst 22.30 um (NOR3x1 from u_histogram.gen_live[108].energy[6]$_DFF_P_), bound 25.0 um
   pass  spares: scan           132 spare flops, 0 in the chain list

The spares are 1.77% of the 10,792.0 um\ :sup:`2` of the other standard
cells, taps left out as the sign-off counts them (1.74% with the taps, as
``scripts/instance_count.py`` gives it). Of the register endpoints, 99.8% have at
least 140 ps of setup slack at SS in ``func`` (``setup_share_func_slow.rpt``
of ``make closure-report``), against 96.3% in release 1.3.

What failed or went unchecked
-----------------------------

* The cause of the deeper tree was not found. No tree setting was changed to
  recover it, and release 1.3's tree was not tried on this netlist.
* The SLVT share rose from 2.6% to 6.8%, since the repairs after the tree
  met the later tree with faster cells. It stays far under the 25% bar.
* The timing audit took 43.6 minutes of its 180-minute time-out, beside a CI
  run.
