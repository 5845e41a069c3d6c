Run signoff-2: second whole sign-off, after the configuration, constraint and grid fixes
==========================================================================================

This run repeated the whole sign-off (``signoff run signoff/clu.toml -j 12
--record --out build/signoff/clu``) on a layout rebuilt from synthesis with
the changes that signoff-1 called for:

* the sign-off configuration gained the ``[[inserted]]`` scan entry, the
  ``[[allow]]`` entries for the record's constant bits and the ignored APB
  bits, and the ``[[crossing]]`` entries;
* the pclk scan chain's ports count from ``pclk``;
* the reset synchronizer's test bypass is an AND-OR, so the raw reset no
  longer reaches the control flops through logic in function mode;
* the macros got a grid of their own with M5 straps every 1.08 um over their
  M4 supply stripes, joined to the core's M6.

It took 54 minutes, most of it in the ``clocks`` check, and ended in
``SIGNOFF FAIL`` with 26 checks passed and two failed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Checks failed
     - slack, ir, equiv, rtl, structure, crossings, record
     - slack, electrical
   * - Setup slack, func, SS / TT / FF
     - +51.3 / +204.4 / +256.4 ps
     - +63.5 / +185.6 / +244.7 ps
   * - Hold slack, func, SS / TT / FF
     - +27.9 / +13.7 / +3.8 ps
     - +23.0 / +14.9 / +5.7 ps
   * - Setup slack, shift, SS
     - -3,397.7 ps
     - -458.9 ps
   * - IR drop, VDD
     - 2.22%
     - 1.48%
   * - Clock latency, skew, port skew, clock slew
     - 344.6, 31.1, 12.9 ps, 36.4 ps
     - 328.5, 36.4, 10.7 ps, 36.7 ps
   * - Placed cells, utilization
     - 68,598, 56.8%
     - 70,670, 57.0%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20 (12 set aside by rule and redrawn)

Failing items
-------------

::

   FAIL  electrical   11 of 13 items passed, 770 s
         fail slew/func/SS: 2 pins over; worst hold20364/Y 0.3249 ns (at most 0.32), hold20363/Y 0.3238 ns (at most 0.32)
   FAIL  slack        39 of 42 items passed, 781 s
         fail setup/shift/SS: -0.45885 ns (at least 0), sector_id[1] to u_apb_regs.apb_rdata[25]$_DFFE_PP_/D; 3 of 35568 endpoints miss, by 1.363 ns in all

The two slew misses are hold buffers that the last hold repair at global
route added after the last repair of the limits. The flow now repairs the
limits once more after that hold pass.

The shift-mode miss is the static ``sector_id`` read into the ID register on
``pclk``. Its input delay was 10% of the ``clk`` period, which is 1,000 ps in
shift, and the path then met the 1,111 ps bound between the clocks. The
input delay is now a fixed 111 ps in both modes, a tenth of the function
period.

What was not run
----------------

The deck of ASAP7 ran on 69 of the die's 345 windows, as the sign-off
command draws them, and ASAP7 has no LVS deck, so ``lvs`` traced the metal to
the cells' pins without extracting devices. The macros' power and the IR drop
rest on their typical-only Liberty and the specification's assumed macro
power, and are estimates.
