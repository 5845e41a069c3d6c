Runs place-3 to place-5: RTL and constraint updates
===================================================

These runs repeated ``make place`` and ``make checks`` as the RTL and the
constraints changed after place-1. The flow and its settings were the same in
all three. Each run started from synthesis, because the flow's content stamps
saw the new sources.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
     - place-5
   * - Change against the run before
     - ``sector_id`` input delay from 444 to 0 ps
     - cluster control, merge and output RTL
     - next revision of the constraints
   * - Setup WNS
     - -371.3 ps
     - -64.4 ps
     - -68.5 ps
   * - Setup TNS
     - -3.45 ns
     - -0.34 ns
     - -0.25 ns
   * - Failing endpoints
     - 20
     - 9
     - 8
   * - Hold WNS
     - +10.9 ps
     - +11.8 ps
     - +11.3 ps
   * - Cells after placement
     - 57,173
     - 57,244
     - 57,259

In place-3 the 370 failing endpoints of the seed finder were gone, and the
cluster control (-371 ps), merge (-51 ps) and lanes (-45 ps) were left. In
place-4 and place-5 only the cluster control fails, on ``busy`` to
``seed_used[*]``, a priority chain of about 24 gates over the seed list. It
was reported to the RTL owner. Merge, lanes and seed finder meet at placement.

Place-5 in detail
-----------------

Synthesis gave 53,386 cells with 16,883 flops. The outline came out at
225.83 x 141.21 um, for 9,852.5 um2 of cells after the scan swap and
6,714.8 um2 of macros, a utilization of 51.95% at the start and 53% after
placement. The 15 clk chains hold 1,116 flops each and the pclk chain 129.
All project checks passed (``make checks``), the equivalence check among them,
and the SLVT share is 0%.

The worst path is 12.5 ps short of the plan's target of -56 ps at placement.
The flow has no step at placement that could gain it without SLVT cells,
which are kept for timing repair after the clock tree.

Setup repair probe
------------------

To see what the later timing repair has to do, the placed database of place-5
was given a setup repair by hand, outside the flow, with SLVT cells barred as
in placement. It met setup with 51.7 ps to spare and no failing endpoint, in
8.5 s, for 0.2% more cell area. It resized 12,060 cells (7,836 of them from
RVT to LVT), removed 1,267 buffers and inserted 583. The flow keeps the plan's
placement steps without this repair, so that its placement figure goes on
showing the state of the RTL. The repair belongs to the stage after the clock
tree.

Size by SEED_DEPTH
------------------

Place-1 to place-5 were built with the RTL default of ``SEED_DEPTH``, which
reads 16 in ``clu.sv``. Trial-1 was built at 24, and its seed finder had
12,865 cells against 10,872 in place-1, so place-1 was built at 16 as well.
To size the choices, the RTL of place-5 was synthesized again with the depth
given as a parameter, at 16 and at 20, by hand with the flow's synthesis
script and settings:

.. list-table::
   :header-rows: 1

   * - ``SEED_DEPTH``
     - Cells after synthesis
     - Flops
   * - 16
     - 53,375
     - 16,899
   * - 20
     - 55,730
     - 17,503

The flow's own synthesis of place-5, with the default, gave 53,386 cells and
16,883 flops, a little off the run with the parameter given. Each step of
``SEED_DEPTH`` costs about 590 cells. The least allowed depth, 16, gives the
count nearest 50,000.
