Run place-2: seed finder fenced into the binner band
====================================================

The plan puts the seed finder on the east side of the binner band, next to
the halo logic and below the halo ports. In place-1 the placer put it south of
the cell store instead (centre at x = 123 um). This run repeated place-1 from
the same floorplan, with the 10,872 seed-finder cells held by an inclusive
region from x = 48 to 89 um over the full height, to see what the plan's
position costs. The region was added by hand in a scratch copy of the
placement script, and the flow was not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Setup WNS
     - -410.0 ps
     - -535.0 ps
   * - Setup TNS
     - -52.76 ns
     - -19.33 ns
   * - Failing endpoints
     - 388
     - 406
   * - Worst ``u_cluster_ctrl``
     - -410.0 ps
     - -535.0 ps
   * - Worst ``u_halo``
     - met
     - -285.0 ps
   * - Worst ``u_seed_finder``
     - -172.3 ps
     - -243.2 ps
   * - Seed finder centre
     - (123, 39) um
     - (71, 64) um
   * - Histogram centre
     - (80, 88) um
     - (105, 79) um
   * - Cell density, binner band and cell store
     - 44.0% and 45.0%
     - 38.0% and 53.1%

The seed finder moved where the plan has it, but it pushed the histogram east
into the cell-store zone, pulled the cluster control west after it, and made
the worst path 125 ps longer. The lower TNS comes from the ``sector_id`` group,
whose paths into the seed list got shorter.

Decision
--------

The flow places the seed finder freely, as in place-1. The fence is to be
judged again once the cluster-control path and the ``sector_id`` paths have
been changed, since those two groups decide both runs today.
