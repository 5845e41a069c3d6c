Run signoff-3: whole sign-off passes
====================================

This run repeated the whole sign-off (``signoff run signoff/clu.toml -j 10
--record --out build/signoff/clu``) on a layout rebuilt from synthesis after
the two fixes that signoff-2 called for:

* the limits are repaired once more after the last hold pass at global
  route, so no hold buffer drives past the 0.32 ns slew limit;
* ``sector_id`` has a fixed input delay of 111 ps in both modes, so its read
  into the ``pclk`` ID register stays within the bound between the clocks in
  shift mode as well.

It took 56 minutes and ended in ``SIGNOFF PASS``: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record were not applicable
(record because this run wrote ``runs/signoff.csv``). The project's own
scripts (``make signoff-scripts``) passed on the same layout: the scan shift
through all 16 chains, the four-state reset check, the ring testbench, the
floorplan and scan check, the SLVT share and the equivalence of the final
netlist with the RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Checks failed
     - slack, electrical
     - none
   * - Setup slack, func, SS / TT / FF
     - +63.5 / +185.6 / +244.7 ps
     - +46.9 / +193.8 / +249.5 ps
   * - Hold slack, func, SS / TT / FF
     - +23.0 / +14.9 / +5.7 ps
     - +27.3 / +16.6 / +6.9 ps
   * - Setup slack, shift, SS
     - -458.9 ps
     - +295.5 ps
   * - Slew misses
     - 2 (0.325 ns against 0.32 ns)
     - 0
   * - IR drop, VDD
     - 1.48%
     - 1.48%
   * - Clock latency, skew, port skew, clock slew
     - 328.5, 36.4, 10.7 ps, 36.7 ps
     - 322.0, 30.8, 19.0 ps, 34.4 ps
   * - Placed cells, cell area, utilization
     - 70,670, 11,372 um2, 57.0%
     - 69,972, 11,306 um2, 56.8%
   * - Power, of which macros
     - 95.7 mW, 86.1 mW
     - 95.9 mW, 86.1 mW

Report lines
------------

::

   PASS  electrical   13 of 13 items passed, 821 s
   PASS  slack        42 of 42 items passed, 826 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  clocks       16 of 16 items passed, 3355 s
   SIGNOFF PASS clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What was not run
----------------

The ASAP7 deck ran on 69 of the die's 345 windows, as the sign-off command
draws them. ASAP7 has no LVS deck, so ``lvs`` traced the metal and vias to the
cells' pins and extracted no devices. The macros have typical-only views and
no layout, so timing through them, their power and the IR drop are
estimates.
