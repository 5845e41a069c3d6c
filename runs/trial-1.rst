Run trial-1: placement of a trial integration
=============================================

Before the back end was integrated in ``clu.sv``, the six back-end units were
wired into a scratch copy of the top (``edge_energy_first`` and
``edge_energy_last`` from columns 0 and 15 of ``row_energy``), and that copy
was taken through ``make place``. The run served to test the flow on a design
of the planned size and to report the first timing problems early.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-1
   * - Cells after synthesis
     - 58,032, of which 17,937 flops
   * - Cells after placement
     - 62,247
   * - Setup WNS, TNS
     - -334.4 ps, -83.31 ns
   * - Hold WNS
     - +10.8 ps

The worst paths lay in the cluster control (-357 ps on the read issue), the
lanes (-45 ps on the product), the seed finder (-20 ps on the flag logic) and
the merge (-18 ps), and from ``sector_id`` into the seed list (-168 ps). These
were passed on to the RTL and constraint owners.

What the run changed
--------------------

- The list of synchronizer instances named its entries with ``/`` while the
  netlist uses ``.``, so the first try swapped all ten synchronizer flops for
  scan flops. The list now uses the netlist's separator, and the floorplan
  check fails on any scanned synchronizer stage.
- The placer built part of the ``scan_en`` tree from clock inverters
  (CKINVDCx14), which the floorplan check did not follow. The check now
  traces buffers and inverters of both kinds and counts the inversions.

Trial-2: synthesis at high effort
---------------------------------

The same copy was synthesized at high effort in place of medium. The
netlist came out cell for cell the same (58,032 cells, the same area), so
placement gave the same figures. The whole run, from synthesis to the placed timing report, took 110 s. The flow
keeps medium effort.
