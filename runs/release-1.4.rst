Run release-1.4: the reset mend laid out anew
=============================================

Release 1.4 is commit ``d54a60a``. It carries revision 1 of the block with
the mend of the counter reads and ``STATUS`` at the resets (*Run
reset-crossings*), with the layout and figures of run signoff-10. It was
released from a clean clone of the commit with an empty ``build/`` folder,
with two commands in turn from the clone's root.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make -j2 signoff``
     - 43 min (2,568 s)
     - SIGNOFF PASS (29 checks passed, the record check among them, and 5
       not applicable), and the project's scripts passed
   * - ``signoff run signoff/clu.toml -j 8 --release --out build/signoff/release``
     - 46 min (2,747 s)
     - SIGNOFF PASS with the release bars: 29 checks passed, 5 not
       applicable, every recorded figure within its bound

``make -j2 signoff`` built the block from the RTL to GDS and its views, then
ran the project's scripts on the final layout beside the whole sign-off with
``signoff/clu.toml``. The scripts were the scan shift through all 16 chains,
the four-state reset check, the ring testbench, the floorplan, scan and
spare-cell check on the placed and final layouts, the SLVT share of the placed
and final layouts (6.8% in the final one), equivalence of the final netlist
with the RTL, the wrap-around link with its self-test, the view check with its
self-test and the closure report. The sign-off's one-thread timing audit ended
40.5 minutes after that sign-off started, and 45.5 minutes after the release
run started, both within the 180-minute time-out. Nothing else ran on the
machine during either command but the writing of documents.

The final DEF of the clone is byte for byte that of run signoff-10, and its
LEF abstract that of release 1.3. Their checksums, for comparing a later
rebuild:

.. list-table::
   :header-rows: 1

   * - Build path
     - SHA-256
     - MD5
   * - ``build/clu/final/clu.def``
     - ``1194e2ec6c8950458670fd5b5590b897370e6f4c507e842c77e0eaa3577a85cd``
     - ``b6ff0885868bb38b6e96ee699810a347``
   * - ``build/clu/final/clu.lef``
     - ``24f5e2447701e02dd863af817e5bf97eeaa5b3ffb437e009de3b2c0d8686a3be``
     -

Both runs' record checks compared their 17 figures with the ``clu`` rows of
``runs/signoff.csv``, which run signoff-10 wrote, and found each within its
bound. The commits after ``d54a60a`` change only documents and run records.
