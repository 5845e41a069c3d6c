Runs cts-1 to route-2: clock tree, routing and the first hand-off
==================================================================

These runs took the layout from placement through the new stages: the clock
trees with timing repair at both corners (``make cts``), global route with
repair on its estimates (``make global-route``), detailed route with fill and
extracted timing (``make route``), and the final layout with its hand-off views
(``make handoff``). All ran on 8 threads from the checkout's RTL with the
back end's registered owner test. The development runs went to a scratch
output folder and the last one to ``build/clu``, where it gave the same
figures. Setup is read at the slow corner (SS libraries) and hold at the fast
one (FF libraries), on the function constraints unless a line says otherwise.

Results of route-2
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Routed, extracted
   * - Setup WNS, slow corner
     - +50.7 ps (ideal clocks)
     - +93.6 ps
   * - Setup WNS, fast corner
     - not timed
     - +249.9 ps
   * - Hold WNS, slow and fast corner
     - +11.5 ps (slow, ideal clocks)
     - +18.1 ps and +2.3 ps
   * - Failing endpoints, setup and hold
     - 0 and 0
     - 0 and 0
   * - Cells (no taps, fill or macros)
     - 57,612
     - 66,695
   * - Cell area
     - 10,213.3 um2
     - 11,030.6 um2
   * - SLVT share
     - 0%
     - 5.6%
   * - Router violations
     - 
     - 0
   * - Global route overflow
     - 
     - none (32 gcell edges over the adjusted capacity, all with free tracks)

The worst setup paths after routing start at the halo inputs
(``halo_n_rx_step[3]`` to ``u_halo.north_rx_step[3]``). One net breaks its
slew limit by 0.44 ps (the output of a hold buffer, 320.44 ps against 320 ps),
which the routed stages do not repair yet.

Clock trees
-----------

The table is ``clocks.rpt`` of the routed report. Latencies carry the 5%
derates, so the earliest and latest at one corner include the derate spread.
The skew column is the timer's worst setup skew with reconvergence credit and
without the uncertainty, and for ``clk`` it is set by the clock gates, whose
clock pins sit higher in the tree than the registers they feed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk``
     - slow
     - 292.5
     - 393.9
     - 193.8
   * - ``pclk``
     - slow
     - 101.7
     - 119.3
     - 6.0
   * - ``clk``
     - fast
     - 173.0
     - 232.0
     - 111.9
   * - ``pclk``
     - fast
     - 54.3
     - 64.2
     - 3.6

The tree builder reported 299.9 to 317.0 ps of latency for the 16,762 sinks of
``clk`` (17.1 ps of skew, largest register slew 54.5 ps) and 78.2 to 78.8 ps
for the 137 sinks of ``pclk``, both at the slow corner before repair.

Run times
---------

Synthesis 19 s, floorplan 3 s, placement 29 s, clock tree and repair 46 s,
global route and repair 24 s, detailed route and fill 33 s, routed timing 16 s,
final stage 7 s, GDS merge 25 s, each corner's views 22 to 23 s, each mode's
constraints 6 s (the stamps of ``build/clu``). ``make handoff`` from synthesis
took 5 min 14 s.

What the runs changed
---------------------

cts-1 to cts-2, macro clocks
   The 24 macro clock pins are taken off their net before the tree and put
   back after it. In cts-1 they were hung on the leaf net of the nearest
   register. Each pin loads a leaf as much as about twenty flops, and the
   registers on those leaves came late: the latest ``clk`` register arrived
   at 421 ps at the slow corner after repair, against 386 ps in cts-2. In
   cts-2 each macro gets a leaf buffer of its own, of the same cell as the
   register leaf beside it and driven from the same branch.

cts-1 to cts-2, hold repair
   cts-1 repaired hold to a 10 ps margin with the HB delay cells barred and
   inserted 9,732 hold buffers in the tree stage. cts-2 repairs to 5 ps with
   the HB cells free and inserted 6,367. Most hold ends at the fast corner are
   scan inputs (4,511 of 5,574 ends under 10 ps in a probe after the tree),
   where each flop's QN drives the next SI with no logic between.

route-0, no access to the macro pins
   Detailed routing stopped at its start (DRT-0073): 2,416 macro pins had no
   access point, all pins of the 16 cell-store macros and of three of the four
   FIFOs. The macro origins were snapped to the rows (0.27 um) but not to the
   M4 tracks (0.048 um pitch) on which the pins lie, and only the FIFO whose
   row happened to meet the tracks could be reached. The floorplan now puts
   macro origins on every eighth row from the fourth above the core edge,
   where both grids meet (every 2.16 um).

route-1, spacing at the stacked macros
   With the pins on tracks, routing ended with 12 M4 spacing violations after
   17 rounds, one at each joint between two abutted macros of a cell-store
   column, where a wire to the pin at the top of the lower macro meets the
   obstruction of the upper one. The floorplan now leaves one step of the
   macro grid (2.16 um) between the macros of a column.

route-2
   The route closed with no violation, and this run was repeated in
   ``build/clu`` for the sign-off runs.

Not run or open
---------------

- The equivalence check was not run on the routed netlist.
- Timing repair after routing (a routed ECO stage) does not exist yet. The
  final stage reads the database named by ``FINAL_SOURCE_DB``, so such a
  stage can be put between routing and the final stage.
- ``make check-floorplan`` now fails its macro check: each cell-store column
  is 0.54 um off the core's centre line, exactly the check's tolerance of two
  rows, and rounding puts it over. With the macros on a 2.16 um grid and this
  core height, 0.54 um is the nearest a column can come. The check's
  tolerance has to allow half a grid step (1.08 um).
- The flow constraints still time ``test_mode`` to ``apb_ready`` at -3,010 ps,
  so the stage figures of the tree and global route, which use them, are set
  by that path. It was reported to the constraint owner.
