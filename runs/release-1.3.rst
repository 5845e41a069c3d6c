Run release-1.3: revision 1 with spare cells
============================================

Release 1.3 is commit ``13e9ce6``. It carries revision 1 of the block laid
out anew with spare cells, with the layout and figures of run signoff-9. It
was released from a clean clone of the commit with an empty ``build/`` folder,
with two commands in turn from the clone's root.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make -j2 signoff``
     - 38 min (2,297 s)
     - SIGNOFF PASS (29 checks passed, the record check among them, and 5
       not applicable), and the project's scripts passed
   * - ``signoff run signoff/clu.toml -j 8 --release --out build/signoff/release``
     - 38 min (2,309 s)
     - SIGNOFF PASS with the release bars: 29 checks passed, 5 not
       applicable, every recorded figure within its bound

``make -j2 signoff`` built the block from the RTL to GDS and its views, then
ran the project's scripts on the final layout beside the whole sign-off with
``signoff/clu.toml``. The scripts were the scan shift through all 16 chains,
the four-state reset check, the ring testbench, the floorplan, scan and
spare-cell check on the placed and final layouts, the SLVT share,
equivalence of the final netlist with the RTL, the wrap-around link with its
self-test, the view check with its self-test and the closure report.
The sign-off's one-thread timing audit ended 33.5 minutes after that
sign-off started, and 38.1 minutes after the release run started, both
within the 180-minute time-out. CI's test command ran on another clone during
the first five minutes of ``make -j2 signoff``, and nothing else ran during
the rest of it or during the release run.

The final DEF of the clone is byte for byte that of run signoff-9. Its
checksums, for comparing a later rebuild:

.. list-table::
   :header-rows: 1

   * - Build path
     - SHA-256
     - MD5
   * - ``build/clu/final/clu.def``
     - ``a3b740d1aa7f01b26d2c48de995a77381e5eda8d4287f9be9bfe56783c8e65ec``
     - ``2f917b730e1e57da92df0b1a8f6e215f``

Both runs' record checks compared their 17 figures with the ``clu`` rows of
``runs/signoff.csv``, which run signoff-9 wrote, and found each within its
bound. The project's closure report on the clone's layout gave the same worst
slacks as on run signoff-9's (setup +73.4 ps at SS and +156.3 ps at FF in
``func``, and the -2.1 ps of hold at FF on ``halo_n_rx_step[2]`` that the
README lists). The commits after ``13e9ce6`` change only documents and run records.
