Run place-1: first placement of the integrated RTL
==================================================

This run took the checkout's RTL, with the back end integrated in ``clu.sv``,
through synthesis, floorplan and placement (``make place``), then the project
checks (``make check-floorplan check-vt equivalence image``). It fixes the
floorplan and the flow settings as the baseline for later runs. All figures
below are from this run. Clocks are ideal and the func constraints are read at
the slow corner (SS, 0.63 V, 100 C).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 53,407, of which 16,737 flops and 20 macros
   * - Cells after placement (no taps, no macros)
     - 57,632 (RVT 49,912, LVT 7,720, SLVT 0)
   * - Cell area after placement
     - 10,137.9 um2
   * - Core
     - 225.40 x 140.94 um
   * - Utilization at the start
     - 51.97% (cells after the scan swap and macros over the core)
   * - Utilization after placement
     - 54% (cells, taps and macros over the core)
   * - Setup WNS, TNS, failing endpoints
     - -410.0 ps, -52.76 ns, 388
   * - Hold WNS
     - +11.2 ps
   * - Scan chains
     - 15 clk chains of 1,106 or 1,107 flops, one pclk chain of 129
   * - Run time on 8 threads
     - synthesis 21 s, floorplan 4 s, placement 36 s, timing report 2 s

The outline follows from the synthesized netlist: 9,793.9 um2 of cells after
the scan swap (16,723 flops take SDFHx1, 0.0729 um2 larger than DFFHQNx1, and
the 10 synchronizer flops stay plain) plus 6,714.8 um2 of macros, over 0.52,
at 1.6 to 1.

Failing endpoints by unit
-------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing
     - Worst (ps)
     - Path
   * - ``u_cluster_ctrl``
     - 10
     - -410.0
     - ``seed_index`` to ``issue_truncated``, ``issue_valid`` and ``cs_rd_en``, about 28 levels
   * - ``u_seed_finder``
     - 370
     - -172.3
     - ``sector_id`` (444 ps input delay) through the boundary decision into ``entry_energy``
   * - ``u_cluster_merge``
     - 5
     - -43.9
     - lane ``product_energy`` to ``energy_sum``
   * - ``u_cluster_lane2``, ``u_cluster_lane1``
     - 3
     - -37.1
     - ``input_phi`` to ``product_phi_high``

The first two groups are set by the RTL and the constraints, not by the
layout, and they hold WNS far from the plan's -56 ps at placement. They were
reported to the RTL and constraint owners with the paths. The merge and lane
paths are single-stage arithmetic that placement cannot shorten.

Regions
-------

The per-region density comes from ``make check-floorplan``:

.. list-table::
   :header-rows: 1

   * - Zone
     - x (um)
     - Cell density
   * - FIFO column
     - 1.1 to 9.4
     - 13.8%
   * - Binner band
     - 9.4 to 89.2
     - 44.0%
   * - Cell store with its channels
     - 89.2 to 188.1
     - 45.0%
   * - East zone
     - 188.1 to 226.5
     - 30.2%

The histogram (19,346 cells) sits in the binner band at x = 80 um, the halo at
x = 88 um between the north and south halo ports, and the lanes, merge and output buffer in the
east zone. The seed finder (10,826 cells) is centred at (123, 39) um, south of
the cell store, between the histogram and the cluster control, and not on the
east side of the binner band as the plan has it. No fence holds it there.

Routing probe
-------------

A global route of the placed design on M2 to M7, run by hand outside the flow,
used 20.9% of the routing resources (M6 the most, at 32.4%) and ended with 3
tracks of overflow on 3 gcell edges, with none above 100% of what detailed
routing can fill. The floorplan is kept. The probe also showed that the flow
constraints time ``test_mode`` to ``apb_ready`` at -3,033 ps, since the bound
on ``test_mode`` meets the 4 ns output delay of the APB. That was reported to
the constraint owner.
