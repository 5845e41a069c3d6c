Run signoff-8: ECO 1
====================

This run is the whole sign-off of ECO 1
(``signoff run signoff/clu_eco1.toml -j 8 --record --out
build/signoff/clu_eco1``), on the layout that ``make eco1`` built from
release 1.1's routed database, with the configuration and ECO script of
commit ``b3772e8``. It took 74 minutes and ended in ``SIGNOFF PASS``: 29
checks passed, and antenna, rebuilt, levels, faults and record were not
applicable (record because this run wrote the ``clu_eco1`` rows of
``runs/signoff.csv``). The project's scripts on the same layout
(``make eco1-scripts``) had passed before it: the scan shift through all 16
chains, the four-state reset check on the patched RTL, the floorplan, scan
and leaf-order check, equivalence with the patched RTL, the wrap-around link
on the ECO's views, the view check and the closure report.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 598 s
   PASS  slack        42 of 42 items passed, 636 s
   PASS  bench        16 of 16 items passed, 1012 s
   PASS  gatesim      24 of 24 items passed, 1799 s
   PASS  mutants      2 of 2 items passed, 2320 s
   PASS  exceptions   3 of 3 items passed, 4411 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... cell_area_um2=10638 wire_length_um=5.2643e+05 power_mw=95.675
     setup_slack_ns=0.062142 hold_slack_ns=0.004876 timed_endpoints=71606 ...
   SIGNOFF PASS clu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked ones (event cycles, latency, die area) and ECO 1's
own: ``cells_moved`` 0 (at most 0), ``cells_added`` 9 (at most 9),
``cells_removed`` and ``cells_resized`` 0 (at most 0), ``nets_rerouted`` 35
(at most 35), setup +62.1 ps (at least +50) and hold +4.9 ps (at least
+2.0). The bounds are derived in *ECO 1: boundary flag and revision field*,
which also sets every figure beside release 1.1's.

The bench, coverage, mutants and gate-level runs ran the patched bench on the
patched RTL, on the patched RTL's synthesized netlist and on the ECO's final
netlist. Coverage stayed at 100% of lines and branches, and 96.7% of all
mutants and 100% of control mutants were caught, as at release 1.1.

The timing audit (clocks, sdc, constrained and exceptions), which runs in
one thread, ended 73.5 minutes after the run started, within its time-out of
120 minutes (twice the default, from ``patience = 2``). On release 1.1's
layout it ended after 49 to 59 minutes, with less running beside it; here
the project's scripts and a bench ran on the machine for part of the time.
