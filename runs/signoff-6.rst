Run signoff-6: closure on a die of 1.6 to 1
===========================================

This run is the whole sign-off (``signoff run signoff/clu.toml -j 10 --record
--out build/signoff/clu``) of the layout built at commit ``bbef6e5``. The
floorplan now makes the die, not the core, 1.6 to 1 at 52% starting
utilization, so the die is 228.960 by 143.100 um (ratio 1.6000,
32,764 um\ :sup:`2`) in place of 228.204 by 143.640 um (1.589). The layout
stages were run at their fixed count of 8 threads. Two builds at that count,
before and after the constraint comments of commit ``65c8960``, gave the same
final DEF. The project's scripts (``make signoff-scripts``) ran on the same
layout and passed.

It took 54 minutes and ended in ``SIGNOFF PASS``: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record were not applicable
(record because this run wrote ``runs/signoff.csv``). The die-area goal of
32,900 um\ :sup:`2` passed at 32,764 um\ :sup:`2`.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-6
   * - Die, width x height (ratio)
     - 228.204 x 143.640 um (1.589)
     - 228.960 x 143.100 um (1.600)
   * - Die area, core area
     - 32,779 um\ :sup:`2`, 31,981 um\ :sup:`2`
     - 32,764 um\ :sup:`2`, 31,965 um\ :sup:`2`
   * - Setup slack, func, SS / TT / FF
     - +42.6 / +147.7 / +171.3 ps
     - +62.0 / +138.1 / +164.4 ps
   * - Hold slack, func, SS / TT / FF
     - +16.5 / +12.4 / +6.3 ps
     - +25.1 / +15.3 / +2.2 ps
   * - Setup slack, shift, SS / TT / FF
     - +418.6 ps at SS
     - +320.1 / +578.2 / +718.6 ps
   * - Hold slack, shift, SS / TT / FF
     - not recorded
     - +25.1 / +15.3 / +2.2 ps
   * - IR drop, VDD / VSS
     - 1.46% / not recorded
     - 1.46% / 1.39%
   * - Clock latency (mean at SS), skew, port skew, clock slew
     - 323.9, 29.8, 17.9, 39.2 ps
     - 317.6, 28.2, 19.8, 37.7 ps
   * - Synthesized cells, placed cells, cell area, utilization
     - 53,889, 69,936, 11,346 um\ :sup:`2`, 57.0%
     - 53,889, 69,549, 11,329 um\ :sup:`2`, 56.9%
   * - Power, of which macros
     - 95.7 mW, 86.1 mW
     - 95.6 mW, 86.1 mW
   * - Mutants caught, all and control
     - 93.3%, 100%
     - 96.7%, 100%
   * - Timed and excepted endpoints, exceptions
     - 71,604, 3,988, 12
     - 71,604, 3,988, 12

Report lines
------------

::

   PASS  slack        42 of 42 items passed, 737 s
           note: paths that touch fakeram7_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 1648 s
   PASS  exceptions   3 of 3 items passed, 3199 s
   PASS  clocks       16 of 16 items passed, 3200 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   hold/func/FF    0.002226 ns (at least 0), u_binner1.store_data[21]$_DFF_P_/QN to u_cell_store.bank1_event1_half1.u_macro/wd_in[21]
   setup/func/SS   0.061977 ns (at least 0), halo_n_rx_seed to u_halo.north_rx_seed$_DFF_P_/D
   drop/VDD        1.4583 % (at most 2), 10.2 mV at u_rx_align1.u_fifo.u_macro (5.26, 89.52)
   total           95.61 mW on the run test=workload, mode func, corner TT

Worst paths of the routed block
-------------------------------

``make closure-report`` times each mode at each corner in a session with that
corner alone, on the final database and the hand-off SPEF of that corner. The
tables split each path as ``scripts/path_split.py`` reads it. *Launch* and
*capture* are the clock arrivals at the two registers, *macro* is a macro's
clock-to-output delay, *logic* is every other cell's delay (the launching
register's clock-to-output included), *wire* is every net delay, and
*constraint* is the setup or hold time at the end. All values are in ps.

The five worst setup paths in ``func`` at SS are all ``halo_n_tx_*`` outputs
of ``u_halo``. Their budget is 811 ps of output delay, counted from the mean
clock arrival (capture 291.4 ps):

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Launch
     - Macro
     - Logic
     - Wire
   * - +51.6
     - ``u_halo.halo_n_tx_step[1]`` to ``halo_n_tx_step[1]``
     - 341.9
     - 0
     - 173.4
     - 9.6
   * - +54.0
     - ``u_halo.halo_n_tx_valid`` to ``halo_n_tx_valid``
     - 342.4
     - 0
     - 166.1
     - 14.0
   * - +54.2
     - ``u_halo.halo_n_tx_step[3]`` to ``halo_n_tx_step[3]``
     - 342.0
     - 0
     - 171.6
     - 8.9
   * - +56.1
     - ``u_halo.halo_n_tx_sector[1]`` to ``halo_n_tx_sector[1]``
     - 341.7
     - 0
     - 163.9
     - 14.9
   * - +56.6
     - ``u_halo.halo_n_tx_step[4]`` to ``halo_n_tx_step[4]``
     - 342.1
     - 0
     - 163.1
     - 14.8

The worst path between registers in ``func`` at SS has +65.6 ps, in
``u_cluster_lane0``, from ``input_rz[5]`` to ``product_rz_high[18]``: 954.3 ps
of logic (the multiplier), 3.4 ps of wire, a launch at 341.0 ps and a capture
at 289.8 ps. The next ones are the histogram's add from
``u_binner2.bin_index[4]`` (+67.6 ps, launch 354.3 ps, capture 294.3 ps).

The worst hold paths at FF are the same in ``func`` and ``shift``, because a
hold check does not depend on the period:

.. list-table::
   :header-rows: 1

   * - Slack
     - Unit, start, end
     - Launch
     - Capture
     - Logic
     - Wire
     - Hold time
   * - +5.0
     - ``u_cell_store``, ``u_binner1.store_data[21]`` to
       ``bank1_event1_half1`` ``wd_in[21]``
     - 174.0
     - 206.0
     - 60.8
     - 26.7
     - 50.0 (macro)
   * - +5.0
     - ``u_counter_sync``, ``scan_in[7]`` to ``counter_data[31]`` ``SI``
     - 13.8 (port)
     - 195.0
     - 25.5
     - 9.4
     - 4.0
   * - +5.2
     - ``u_halo``, ``scan_in[4]`` to ``south_rx_energy[15]`` ``SI``
     - 16.6 (port)
     - 200.1
     - 25.5
     - 11.9
     - 4.0

The worst ``shift`` setup path at SS has +310.6 ps: ``rst_n`` through the
test-mode bypass to ``u_cluster_out.record_data[84]``, 692.5 ps of logic and
42.6 ps of wire against the 1111 ps bound of the reset.

The setup margin sits at the halo transmit pins. Their registers are clocked
50 ps after the mean arrival that the budget counts from, and each output
passes an inverter (the scan flop has only QN), two to three repair buffers
and the port buffer, 90 to 100 ps after the register. The next step would
take the 26 ``halo_*_tx_*`` registers onto an early leaf of the tree, worth up
to 50 ps. Inside the block the worst paths lose 51 to 60 ps to skew: the
``clk`` tree reaches the registers between 278.8 and 389.2 ps at SS, and the
multiplier and histogram paths launch late and capture early. A tree built
with a tighter bound over those branches, or useful skew on the lanes'
product registers, would gain that. Hold at FF is held by the macros' 50 ps
hold time, from the macros' typical-only view, with the macro clock buffer
putting each macro 32 ps after the register that writes it.

Exceptions
----------

``make closure-report`` runs ``flow/exception_report.tcl`` in each mode. It
finds the endpoints of the paths that each exception takes, and the registers
that those paths start and end on. The constraints have eight exceptions,
written once for both modes:

.. list-table::
   :header-rows: 1

   * - Exception
     - ``func``
     - ``shift``
     - Ends on
   * - ``set_max_delay 1111`` from ``clk`` to ``pclk``
     - 35
     - 35
     - the first stages of three acknowledge and ready synchronizers, and
       ``u_apb_regs.apb_rdata`` (32), which reads the held counter snapshot
       and ``sector_id``
   * - ``set_false_path -hold`` from ``clk`` to ``pclk``
     - 35
     - 35
     - as above
   * - ``set_max_delay 1111`` from ``pclk`` to ``clk``
     - 77
     - 77
     - the first stages of two request synchronizers, the held configuration
       (42), the held clear (1) and the counter capture selected by the held
       ``counter_select`` (32)
   * - ``set_false_path -hold`` from ``pclk`` to ``clk``
     - 77
     - 77
     - as above
   * - ``set_max_delay 1111`` from ``rst_n``
     - 3
     - 1,673
     - in ``func`` the two reset-synchronizer stages and the bypass gate; in
       ``shift`` the reset logic of 109 clk registers and buses through the
       bypass
   * - ``set_false_path -hold`` from ``rst_n``
     - 3
     - 1,673
     - as above
   * - ``set_max_delay 10000`` from ``presetn``
     - 3
     - 91
     - in ``func`` as for ``rst_n``; in ``shift`` 20 pclk registers and
       buses and ``apb_ready``
   * - ``set_false_path -hold`` from ``presetn``
     - 3
     - 91
     - as above

The endpoints add up to 236 in ``func`` and 3,752 in ``shift``, 3,988 in all,
which is the sign-off's count of excepted endpoints. Two reasons covered less
than their exceptions took. The clock-crossing bound also takes the APB read
of the ``sector_id`` straps, and in ``shift`` the reset bounds take the
registers' reset logic through the bypass, not only the synchronizers. Commit
``65c8960`` rewrote both reasons with the counts of each mode, and the
specification now has the tester hold both resets high while the chains
shift. No exception was narrowed, because each covers only paths that its
reason now names. The layout did not change.

Hold cells
----------

The final layout holds 9,665 hold cells (7,035 BUFx2, 2,275 HB2xp67,
208 HB4xp67 and 147 HB3xp67). ``make closure-report`` follows each chain of
them to the pins it pads:

.. list-table::
   :header-rows: 1

   * - Pads
     - Timed in
     - Cells
   * - A scan input (``SI``)
     - ``shift``
     - 6,105
   * - A data, macro or output pin
     - ``func``
     - 3,436
   * - Both
     - both
     - 124

The hold path into each of the 16,885 scan inputs, at FF in ``shift``, splits
as follows (means, in ps):

.. list-table::
   :header-rows: 1

   * - Links
     - Count
     - Skew less CRPR
     - CRPR
     - SI hold time
     - Clock to QN
     - Hold cells
     - Slack
   * - Launch and capture on one leaf
     - 5,732
     - 1.4
     - -26.0
     - 5.6
     - 43.8
     - 0
     - +28.9
   * - On two leaves, padded
     - 6,001
     - 19.2
     - -9.5
     - 8.4
     - 39.4
     - 18.9
     - +22.9
   * - All
     - 16,885
     - 10.8
     - -16.8
     - 6.5
     - 42.0
     - 6.7
     - +23.6

The cause is the stitch order against the tree's leaves. The chains are
stitched by location after global placement, before the tree exists, and
11,153 of the 16,885 links join registers on different leaves. On one leaf a
link shares all but the last buffer with its neighbour, the pessimism removal
returns 26 ps, and no link needs a cell. On two leaves only 9.5 ps come back,
the capture clock is 19 ps late, and with the 8 ps uncertainty and the SI
hold time of 8 ps the clock-to-QN of 39 ps leaves about 4 ps on average. The
SI hold time itself is small. The repair pads these links to its 5 ps margin
at estimated parasitics, and with the layout tool's own allowance for
coupling. On the extracted layout only 914 of the 6,001 padded links would
miss hold without their cells, and 3,327 would fall under 5 ps. No hold check
fails, so no fix was made here. Stitching the chains again by leaf after the
tree is built would free most of the 6,105 shift cells (about
6,100 x 0.087 um\ :sup:`2` for BUFx2, and their leakage), and is left as area
and power to recover later.

Owner-test survivor
-------------------

``make owner-depth`` (``tests/owner_depth.py``) replaces the random
placements of run signoff-5 with a proof. An entry's comparison with the
first seed is used only when entry 0 is tested, and it can change an output
only when the entry's window shares a bin of the sector with the first seed's
window, so within two rows and two columns of it. Under the tie rule no two
seeds of a sector touch, halo seeds never enter the list, and boundary
arbitration only removes entries, so the index of such an entry is one plus
the size of a set of non-touching seeds between the two in row-major order.
The script walks every such set for every first seed and every entry that
shares a bin with it, 14,231,370 placements in about 15 s. The deepest
reachable index is 9, for example with the first seed at (0, 0) and entry 9
at (2, 2), so entries 10 to 15 never share a bin with the first seed, and the
mutant at ``g_owner[13].above_first`` cannot be caught by any input. ``make
owner-depth-selftest`` shows the script refusing the claim "none from 9 on"
with that placement. The survivor stays listed, now with a proof that it is
equivalent.

Counters where requests meet
----------------------------

The specification (*Combahee-CLU interface*, sections Counters and Requests
that meet) now gives each counter's counting cycle and the clear cycle. An
increment counted in the clear cycle is lost, one in the next cycle is kept,
and a counter stops at 0xFFFFFFFF. ``test=config`` times four clears to the
cycle, with every counter counting in the clear cycle and others one or two
cycles around it, and reads all ten counters after each. ``make saturation``
deposits every counter 0 to 4 below its largest value in a wrapper of the
bench, counts past it, reads 0xFFFFFFFF, clears and reads 0; it runs on the
RTL only, because a netlist has no counterpart of the deposit. The ring
testbench reads ``SEED_OVERFLOWS`` of the two keepers and of the two other
sectors, which closes design-review finding R8. ``make counters-selftest``
shows each of the three checks failing on an RTL copy with one fault.

Power
-----

The power check reads the bench's ``test=workload`` run at the typical
corner, 95.6 mW in all. By kind: internal 64.2 mW, switching 3.6 mW and
leakage 2.6 mW from Liberty, and 25.2 mW that the sign-off adds for the
macros (1.2 mW for each of the 16 ``fakeram7_128x64`` and 1.5 mW for each of
the 4 ``fakeregfile_64x64``, the specification's assumed figures). By part:
macros 86.1 mW (60.9 mW of their own typical-only Liberty power, mostly
internal, plus the 25.2 mW), clock tree and clock gates 3.3 mW, registers
4.5 mW and other logic 1.7 mW. The sign-off adds the assumed figures on top
of the macros' own Liberty power rather than in place of it, and the macros'
views are typical only, so the macro power, the total and the IR drop that
is computed from it are pessimistic estimates.

What was not run
----------------

The ASAP7 deck ran on 69 of the die's 345 windows, as the sign-off command
draws them, and 49,404 markers in 16 rules that stock blocks break too were
not judged. ASAP7 has no LVS deck, so ``lvs`` traced the metal and vias to the
cells' pins and extracted no devices. The macros have typical-only views and
no layout, so timing through them, their power and the IR drop are
estimates. The ``rtl`` check rests 36 of 52,672 compare points (the lanes'
multiplier products) on 20,000 random cycles rather than a proof. The
wrap-around link is timed by the project's ``make wrap-link`` on the hand-off
views, not by the sign-off command: setup +271.2 and +255.5 ps at SS, hold
+185.1 and +193.5 ps at FF, longest wire 467.3 ps of 481. Scan capture is not
simulated, and the scan shift simulation runs without timing.

Hold at FF has 2.2 ps left in the sign-off (5.0 ps in the project's own
report of the same path, which extracts the layout itself). It fell from
6.3 ps with the new floorplan, and it sits on the macros' 50 ps hold time.
No check fails, so the layout was kept.
