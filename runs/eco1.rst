ECO 1: boundary flag and revision field
=======================================

ECO 1 makes revision 1 of the block on the routed layout of release 1.1
(commit ``8c522e2``). It drives bit 126 of the cluster record, the boundary
flag, and reads revision 1 in bits 31:28 of ``ID`` (*Combahee-CLU interface*,
sections Cluster record, APB registers and Revisions). The frozen design's
RTL, bench and scripts stay as they are, so ``make`` still rebuilds release
1.1 byte for byte. The change lives in ``eco/eco1/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``, ``model.patch``, ``bench.patch``
     - The RTL, reference model and testbench changes, which ``make eco1-src``
       applies to a copy in ``build/clu_eco1/src``
   * - ``eco1.tcl``
     - The ECO on the routed database (``make eco1``)
   * - ``layout.mk``, ``eco1.mk``
     - The make stages, the base guard, the checks on the ECO's layout and
       the bench runs of the patched copy
   * - ``design.json``
     - The design description of the patched copy, which
       ``signoff/clu_eco1.toml`` names

Both functions are combinational at registers that exist, the record and
valid registers at the cluster output and the input of the APB read-data
register, so the ECO adds no register, and the clock tree and the 16 scan
chains stay as in release 1.1. It adds cells on the base layers, so it is an
all-layer ECO with the placement frozen, not a metal-only one. Release 1.1
has no spare cells.

Base guard
----------

``make eco1`` first rebuilds release 1.1 (``make final``) and checks that
its final DEF has release 1.1's SHA-256,
``5af23f47836bb6ca385499b1fbc186dc72603979a4f5a51cb283efc4db862d43``. If the
sums differ, it prints both and stops before the ECO runs. The ECO then reads
release 1.1's final database (``build/clu/final/clu.odb``).

Netlist change
--------------

The script finds every object by query. It walks back from the ports
``cl_data[117:114]`` and ``cl_valid`` through their port buffers and
inverters to the registers, and takes the register's QN net and the
inverter's output, which carry each value's complement and value. It walks
back from ``cl_data[126]`` to its port buffer and checks that a tie cell
drives it. It takes the APB inputs after their input buffers, the
``ready`` and ``counter_busy`` registers' QN nets, the next-value net on the
D pin of the ``apb_rdata[28]`` register, and the APB reset from the one gate
that the second synchronizer stage feeds. Each step stops with an error if
the structure is not the expected one.

The change, cell by cell (``build/clu_eco1/eco1/reports/changes.rpt``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Inputs
     - Output, load
   * - ``eco1_column_15_and``
     - AND4x1, added
     - ``record_data[117:114]`` (values)
     - column is 15, to the boundary gate
   * - ``eco1_column_0_and``
     - AND4x1, added
     - ``record_data[117:114]`` (complements, the QN nets)
     - column is 0, to the boundary gate
   * - ``eco1_boundary_gate``
     - OA21x2, added
     - the two column terms, ``cl_valid``
     - ``eco1_boundary``, to the port buffer of ``cl_data[126]``
   * - ``eco1_address_2_5_or``
     - OR4x1, added
     - ``apb_addr[5:2]``
     - to the ID address gate
   * - ``eco1_address_6_9_or``
     - OR4x1, added
     - ``apb_addr[9:6]``
     - to the ID address gate
   * - ``eco1_address_10_11_or``
     - OR4x1, added
     - ``apb_addr[11:10]``, ``apb_write``, the APB reset (high while
       asserted)
     - to the ID address gate
   * - ``eco1_id_address_nor``
     - NOR3x1, added
     - the three OR terms
     - word address 0, no write, not in reset
   * - ``eco1_id_read_and``
     - AND4x1, added
     - that term, ``apb_sel``, not ``ready``, not ``counter_busy``
     - an ID read being launched
   * - ``eco1_rdata_28_or``
     - OR2x2, added
     - the old next value of ``apb_rdata[28]``, the ID read
     - the new next value, to the register's D pin
   * - ``_13688_``
     - BUFx2, port buffer of ``cl_data[126]``, rewired
     - ``eco1_boundary`` in place of the tie net
     - unchanged
   * - ``u_apb_regs.apb_rdata[28]``
     - SDFHx1, rewired
     - D from ``eco1_rdata_28_next``
     - unchanged

No cell was removed or resized. The tie cell that drove ``cl_data[126]``
stays, because it still drives ``cl_data[127]``. The old next value of
``apb_rdata[28]`` is 0 whenever a register read is launched, since no
register but ``ID`` has bit 28 and ``ID`` had 0 there, so an OR of the ID
read into it gives revision 1 on an ID read and leaves every other case as
it was. The port buffer of ``cl_data[126]`` carries dont-touch from the main
flow, which the script lifts for the one move and sets again.

Each cell is placed on the free sites nearest the mean place of the cells
and pins it connects, new ones included, found by 20 rounds of averaging. The
fillers under it are taken out and the sites that they leave over are filled
again, so 37 fillers were removed and 5 added. No start cell moved. The nine
gates lie 0.1 to 1.1 um from their targets. The pictures show them with only
their nets' wires: the boundary gates beside the output registers near the
east edge, and the revision gates beside the APB input buffers at the south
edge.

.. image:: ../doc/images/eco1_boundary.png
   :width: 45%

.. image:: ../doc/images/eco1_revision.png
   :width: 45%

Routing
-------

The script took up the routed block's global routes
(``global_route -start_incremental``), destroyed the wires of the 35 nets
that gained or lost a pin, and routed them again
(``global_route -end_incremental``, then ``detailed_route``). The router
ended with no violation and ``check_antennas`` with no fault. The
whole ECO stage took about 20 s. A DEF comparison net by net found the
wiring of every other net unchanged, and the sign-off's frozen check counts
35 nets rerouted. The nets are the nine new ones and these 26:

* the values and complements of ``record_data[117:114]``, and ``cl_valid``
  (9);
* the tie net, which lost the port buffer of ``cl_data[126]`` (1);
* ``apb_addr[11:2]``, ``apb_write`` and ``apb_sel`` after their input
  buffers, the QN nets of ``ready`` and ``counter_busy``, and the APB reset
  (15);
* the old next value of ``apb_rdata[28]``, which now drives the OR gate in
  place of the register (1).

Bounds of the targets
---------------------

``signoff/clu_eco1.toml`` bounds the ECO's changes from the patch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
     - Run signoff-8
   * - ``cells_added``
     - 9
     - The boundary flag needs two four-input terms and their OR with
       ``cl_valid`` (3 cells). The ID read needs 12 inputs at 0 (three OR4 and
       a NOR3), three launch terms with it (an AND4) and its OR into the old
       next value (an OR2), 6 cells. Fillers are not counted.
     - 9
   * - ``cells_removed``
     - 0
     - The tie cell still drives ``cl_data[127]``.
     - 0
   * - ``cells_resized``
     - 0
     - Every new path meets setup and hold by more than 40 ps, so nothing
       needs sizing.
     - 0
   * - ``cells_moved``
     - 0
     - The placement is frozen.
     - 0
   * - ``nets_rerouted``
     - 35
     - The 9 new nets and the 26 nets that gain or lose a pin.
     - 35

The ``[frozen]`` table keeps the ports, pins, pin order, outline, clock tree
and placement, with release 1.1's final DEF as its start. It needs no
``except`` entry. The check does not count the fillers under the new gates as
placed cells, and no cell is replaced.

Timing of the new paths
-----------------------

``make eco1-paths`` times the paths through each new gate in each mode at
each corner, in a session of its own on the hand-off SPEF of that corner. The
worst of each group (ps):

.. list-table::
   :header-rows: 1

   * - Gates, endpoint
     - ``func`` SS setup / hold
     - ``func`` FF setup / hold
     - ``shift`` SS setup / hold
     - ``shift`` FF setup / hold
   * - Boundary flag, ``cl_data[126]``
     - +273.8 / +182.3
     - +440.3 / +82.5
     - +9,162.8 / +182.3
     - +9,329.3 / +82.5
   * - Revision, D of ``apb_rdata[28]``
     - +878.3 / +109.3
     - +1,001.5 / +47.4
     - +878.3 / +109.3
     - +1,001.5 / +47.4

The setup figure of the revision gates is the bound between the ``clk`` and
``pclk`` domains that also covers the APB read (+878.3 ps at SS), and their
own ``pclk`` paths from the APB inputs have more than 5.6 ns. With 0 ps of
least input delay, the hold of the APB inputs through the revision gates is
the nearest figure, +47.4 ps at FF, so no hold cell was needed. The ECO stage
also times these paths on its own extraction, with the flow's constraints and
both corners in one session, and stops on a negative slack; those figures are
in its report and are not the ones above.

Before and after
----------------

Release 1.1 figures come from its sign-off (run signoff-7, the same layout
and figures as run release-1.1), ECO 1's from run signoff-8, the whole
sign-off of ``signoff/clu_eco1.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1 (signoff-8)
   * - Setup, ``func``, SS / TT / FF
     - +59.8 / +143.5 / +169.3 ps
     - +62.1 / +143.5 / +169.3 ps
   * - Hold, ``func``, SS / TT / FF
     - +27.7 / +17.2 / +4.9 ps
     - +27.7 / +17.2 / +4.9 ps
   * - Setup, ``shift``, SS / TT / FF
     - +286.4 / +546.2 / +685.8 ps
     - +286.4 / +546.2 / +685.8 ps
   * - Hold, ``shift``, SS / TT / FF
     - +27.7 / +17.2 / +4.9 ps
     - +27.7 / +17.2 / +4.9 ps
   * - Placed instances, cell area, utilization
     - 60,512, 10,637.2 um\ :sup:`2`, 54.76%
     - 60,521, 10,638.2 um\ :sup:`2`, 54.76%
   * - Routed wire, vias, wire capacitance
     - 526,329 um, 696,287, 83.25 pF
     - 526,432 um, 696,411, 83.26 pF
   * - Power: total, logic, clock tree and gates, macros
     - 95.675, 6.181, 3.405, 86.089 mW
     - 95.675, 6.181, 3.405, 86.089 mW
   * - IR drop, VDD / VSS
     - 1.46% / 1.39%
     - 1.46% / 1.39%
   * - Timed endpoints, excepted endpoints
     - 71,604, 3,988
     - 71,606, 3,988

The worst setup path at SS is the same halo receive path in both. It gained
2.3 ps, and the worst output path (``halo_n_tx_step[3]``) lost 2.3 ps, the
same amount in the other direction. No cell or wire on either path changed,
which points to the clock arrival that the sign-off counts the port budgets
from; ``cl_data[126]`` became a timed output with registers behind it. The
power changed by less than 0.01 mW, since the new gates switch only with the
record's column bits, the valid flag and the APB accesses. The placed-instance
count is nine higher, and the wire 103 um longer. The longest new wire is the
run of about 31 um from the boundary gate beside the output registers to the
port buffer of ``cl_data[126]``.

Function
--------

The specification, model and bench were changed first. The patched bench
checks bit 126 of every record against the patched model's vectors
(``tests/cases/eco1``, written by the patched generator, ``make
eco1-vectors``), checks that ``cl_data`` is 0 whenever ``cl_valid`` is 0, and
reads ``ID`` with revision 1. Every one of its twelve runs has records with
the flag set and clear, from 10 of 96 (``test=test_mode``) to 106 of 1,195
(``test=limits``), so no new case was needed. ``make eco1-cross`` shows each
bench failing on the other revision, at the expected fields only (run
``test=halo_s0``). The patched bench on release 1.1's RTL::

  patched_bench cycle 1238: record bit 126 expected 1 got 0
  patched_bench cycle 1239: record bit 126 expected 1 got 0
  patched_bench ID read 0x000: bits 31:28 expected 1 got 0
  patched_bench: failed as expected (20 failures: 19 at boundary, 1 at revision)

The frozen bench on the patched RTL::

  frozen_bench cycle 1238: record bit 126 expected 0 got 1
  frozen_bench cycle 1239: record bit 126 expected 0 got 1
  frozen_bench ID read 0x000: bits 31:28 expected 0 got 1
  frozen_bench: failed as expected (20 failures: 19 at boundary, 1 at revision)

``make eco1-cross-selftest`` shows the field check refusing each bench given
the other revision's vectors. The patched bench also failed on an RTL copy
whose flag was not gated by ``cl_valid`` (cycle 3, bit 126 high while
``cl_valid`` is 0); that copy is not kept. The model's new unit test failed
on three wrong rules (column 16 for 15, the flag on bit 127, the row for the
column) and on revision 0.

Equivalence (``make eco1-equivalence``) proved the ECO's final netlist equal
to the patched RTL, and the sign-off's ``equiv`` check proved it equal to the
patched RTL synthesized by the frozen synthesis script (``make
eco1-synth``), which is its ``files.synth``. The scan shift flushed all 16
chains of the ECO's final netlist with the tree stage's chain list of release
1.1, and the four-state reset check passed on the patched RTL.

Not run or left open
--------------------

* The ring, saturation and transfer benches were not run on the patched RTL.
  The ring testbench's vectors carry revision 0 expectations.
* Under the project's simulator, the bench's ``test=test_mode`` run fails on
  both revisions (an APB read of 0x014 does not complete by cycle 400). It
  passes in Verilator, where the sign-off runs the bench. This predates
  ECO 1 and is listed in the README.
* The standing items of release 1.1 hold for revision 1 unchanged.
