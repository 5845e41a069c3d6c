Run signoff-1: first whole sign-off of the routed block
=======================================================

This is the first whole sign-off of ``clu``, run on the layout of route-5 in
``build/clu`` (``signoff run signoff/clu.toml -j 8 --out build/signoff/full``).
It took 43 min 55 s and ended in ``SIGNOFF FAIL``. The report is
``build/signoff/full/report.json``. The layout itself passes the layout groups
(``placement``, ``grid``, ``macros``, ``routing``, ``drc``, ``lvs``),
``electrical``, ``clocks`` and function-mode timing at every corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS, TT and FF
     - +51.3 ps, +204.4 ps, +256.4 ps
   * - Hold slack, func, SS, TT and FF
     - +27.9 ps, +13.7 ps, +3.8 ps
   * - Clock latency, skew, port skew, clock slew
     - 344.6 ps, 31.1 ps, 12.9 ps, 36.4 ps
   * - Placed cells, cell area, utilization
     - 68,598, 11,282.8 um2, 56.8%
   * - Die
     - 228.204 x 143.640 um
   * - Wire length, vias, router violations
     - 512,105 um, 716,466, 0
   * - DRC markers judged (stock markers not judged)
     - 0 (45,080)
   * - Power
     - 95.8 mW, of which 86.1 mW macros
   * - IR drop on VDD
     - 2.22% (15.5 mV)

Failing checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - Cause and owner
   * - ``slack``
     - ``setup/shift`` -3.398 ns at SS (``scan_in[15]`` to ``u_apb_regs.apb_rdata[31]``/SI), ``output_setup/shift`` -3.164 ns at SS (``u_apb_regs.counter_busy``/QN to ``scan_out[15]``), also at TT and FF
     - Chain 15 holds the ``pclk`` flops, but its ports are budgeted on ``clk``, so they meet the 1,111 ps bound between the clocks. Constraints.
   * - ``ir``
     - ``drop/VDD`` 2.22% against 2%, 15.5 mV at the FIFO of stream 1 (5.26, 89.52) um
     - The worst point is on a FIFO macro at the west edge of the core, with the 1.5 mW assumed for each FIFO. The power grid was not changed in these runs and the cause was not traced further. Power grid of the floorplan.
   * - ``equiv``, ``rtl``
     - 16 of 231 outputs (``scan_out[*]``) and 16,885 of 16,899 registers differ from the synthesized netlist and from the RTL
     - The scan chains are stitched in layout, and the configuration has no ``[[inserted]]`` entry that holds ``scan_en`` at 0 and names the scan ports. Sign-off configuration.
   * - ``structure``
     - ``cl_data[126]`` and ``cl_data[127]`` constant, 18 unread inputs such as ``apb_addr[0]``, ``apb_addr[1]`` and ``apb_wdata[16]``
     - The specification makes these bits zero or unused, and they are not listed under ``[[allow]]``. Sign-off configuration.
   * - ``crossings``
     - ``unlisted/func``, 1,975 crossings with no ``[[crossing]]`` entry, such as ``presetn`` to ``u_reset_sync_pclk.stages[1]`` and ``sector_id[2]`` to ``u_apb_regs.apb_rdata[26]``
     - The configuration lists no crossing. Sign-off configuration.
   * - ``record``
     - ``runs/signoff.csv`` has no row for ``clu``
     - No run was made with ``--record``.

What was not run
----------------

The flow's equivalence check of the final netlist (``make
equivalence-final``) was run on the same layout and returned exit 0. A second
whole sign-off after changes was not run.

Weaknesses
----------

- Function-mode hold at the fast corner has 3.8 ps to spare.
- The Liberty views are written from constraints without input drivers. In
  those sessions hold at the ports misses by up to 23.9 ps (slow) and 28.7 ps
  (fast), so a chip-level driver faster than BUFx2 can break hold at the
  inputs.
- The flow's own routed report and sign-off agree on setup at SS within
  12 ps (+39.7 ps against +51.3 ps) and on hold at FF within 1 ps.
