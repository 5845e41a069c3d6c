# Combahee-CLU

Combahee-CLU is the stage-2 cluster builder of an endcap calorimeter trigger
ASIC. One block serves one 60-degree phi sector. It takes each event as four
64-bit stage-1 streams, sums the trigger cells' energies in 256 bins, finds
3x3 local maxima as seeds, agrees boundary seeds with the two neighbouring
sectors over the halo, and sends one 128-bit cluster record per seed at a
fixed latency. The block is laid out flat on ASAP7 at 900 MHz with 16
fakeram7_128x64 cell-store macros and four fakeregfile_64x64 realignment
buffers. The memory release lacks the 256x64 single-port shape, so the cell
store is rebanked onto 128x64 macros (see the *Cell-store bank map*).

![Routed layout of clu](doc/images/clu_routed.png)

The picture shows the routed block of run signoff-6: the four realignment
buffers on the west edge, the binner and histogram band, the cell store as
four columns of four macros with their pins facing east, and the cluster
lanes and record buffer towards the east edge. The halo pins are the two
groups on the north and south edges, each north pin above the south pin that
the sector above joins to it.

## Status

Release 1.0 is commit `57c6f1d` (tag `v1.0`). From a clean clone of that
commit, `make signoff` and then `signoff run signoff/clu.toml --release` both
ended in SIGNOFF PASS (29 checks passed, 5 not applicable), with the die-area
goal and the record check (run release-1.0). The project's own scripts pass
on the same layout. The figures below come from that run, which gave the same
layout and the same figures as run signoff-6, the whole sign-off of commit
`bbef6e5` that recorded them. Later commits change only documents and run
records. To rebuild 1.0, check out `v1.0` and run `make signoff`.

The RTL was frozen at commit `6a31380`. One change has been made since, for
design-review finding R13 (commit `0485364`): inside a sector the seed test
gives a tie to the earlier bin. The die is east-west 1.6 times north-south,
at 52% utilization at the start of placement (derived in the plan, section
Floorplan):

| | Width | Height | Ratio | Area |
|---|---|---|---|---|
| Die | 228.960 um | 143.100 um | 1.600 | 32,764.2 um2 |
| Core | 226.800 um | 140.940 um | 1.609 | 31,965.2 um2 |

The block is one flat level, so its own sign-off times every path, and no
flat-timing script across levels is needed. The halo link from sector 5 round
to sector 0, which no single block contains, is timed by `make wrap-link` on
the block's hand-off views.

## Targets and results

Figures come from run release-1.0 (commit `57c6f1d`, the same figures as run
signoff-6 of commit `bbef6e5`, named in the table), from the project's own
scripts on the same layout (`make signoff-scripts`, with
`make closure-report`), and from the runs named in the last column. The run
record *Run signoff-6* has the worst paths, the exceptions and the hold
cells, and *Run release-1.0* the release.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup in `func` | 1.111 ns at SS 0.63 V 100 C, 30 ps uncertainty, 5% derates | +62.0 ps at SS, +164.4 ps at FF | signoff-6 |
| Hold in `func` | 8 ps uncertainty | +25.1 ps at SS, +2.2 ps at FF | signoff-6 |
| Scan shift, setup in `shift` | 100 MHz | +320.1 ps at SS, +718.6 ps at FF, 16 chains flushed | signoff-6, `make scan-sim` |
| Hold in `shift` | 8 ps uncertainty | +25.1 ps at SS, +2.2 ps at FF | signoff-6 |
| Hold cells | none specified | 9,665: 6,105 on scan inputs (`shift`), 3,436 on other pins (`func`), 124 on both | `make closure-report` on the signoff-6 layout |
| APB | 100 MHz, asynchronous | timed in both modes, crossings bounded and listed | signoff-6 |
| Port delays | streams 600 ps in, clusters 450 ps out, halo 390 ps each way, APB 40% | met; the halo ports within tighter bounds of 270 ps (transmit) and 330 ps (receive) | signoff-6 |
| Event throughput | one event per 384 cycles | 384 cycles | signoff-6 (`bench_event_cycles`) |
| Event latency | fixed, at most 448 cycles | 448 at the reset value, 227 at the least | signoff-6, `test=config` |
| Halo round trip | at most 5 cycles | 4 cycles, with no register on any sector-to-sector link | `make ring`, `make wrap-link` |
| Sector 5 to sector 0 link | one cycle | setup +255.5 ps (SS), hold +185.1 ps (FF), on the specified route | `make wrap-link` on the views of signoff-6 |
| Size | about 50,000 instances | 53,889 synthesized cells, 69,549 placed with taps and repair (no depth from 16 to 28 reaches 50,000) | signoff-6, runs table |
| Outline | 52% at the start, east-west 1.6 times north-south, die at most 32,900 um2 | 51.9% at the start, die 228.960 x 143.100 um (1.600), 32,764 um2; 56.9% routed | signoff-6, `make check-floorplan` |
| SLVT share | at most 25% of instances | 3.2% after global routing | `make check-vt` stage report |
| Static IR drop | at most 2% per rail | 1.46% VDD, 1.39% VSS (pessimistic estimate, below) | signoff-6 |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (M1 holds pins and rails) | signoff-6 (`routing`) |
| Clock tree | skew and insertion measured at both corners | mean arrival 317.6 ps at SS and 179.8 ps at FF, registers reached between 278.8 and 389.2 ps at SS and 161.7 and 225.4 ps at FF; skew 28.2 ps, port skew 19.8 ps (SS) and 10.8 ps (FF), clock slew 37.7 ps | signoff-6, `make closure-report` |
| Power | workload at 900 MHz | 95.6 mW (pessimistic estimate, below) | signoff-6 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, 0 opens and shorts | signoff-6 |
| Withdrawn macro shape | none in the built macro list | none, and a reference to it fails to link | `make check-platform` |
| Verification | bench, coverage, mutants | 12 runs pass, 100% of lines and branches, 96.7% and 100% of mutants caught (one survivor, proved unreachable) | signoff-6, `make owner-depth` |

The macros have typical-only views and no layout, so timing through them,
their power and the IR drop are estimates. The power of 95.6 mW is the bench's
`test=workload` run at the typical corner: internal 64.2 mW, switching
3.6 mW and leakage 2.6 mW from Liberty, with 3.3 mW in the clock tree and
clock gates, plus 25.2 mW that the sign-off adds for the macros (the
specification's assumed 1.2 mW for each `fakeram7_128x64` and 1.5 mW for each
`fakeregfile_64x64`). The sign-off adds those figures on top of the macros'
own typical-only Liberty power (60.9 mW), so the macros' 86.1 mW, the total
and the IR drop computed from it are pessimistic estimates.

## Open items and known weaknesses

These stand open at release 1.0.

* One mutant survives: a comparison of list entry 13 with the first seed in
  the owner test. `make owner-depth` proves that no input reaches it: it walks
  every set of non-touching seeds that can stand between the first seed and
  an entry that shares a bin with it, and the deepest such entry is 9.
* Hold at the fast corner has 2.2 ps to spare, at the write data of a
  cell-store macro, whose 50 ps hold time comes from a typical-only view.
* 6,105 hold cells pad scan links that cross between leaves of the clock
  tree, because the chains are stitched before the tree is built. Only 914 of
  those links would miss hold without them. Stitching by leaf after the tree
  would recover most of that area and leakage.
* No seed-list depth from 16 to 28 reaches the planned 50,000 instances. The
  block is built at depth 16, the nearest, and comes to about 70,000 placed
  instances with taps, clock tree and hold cells.
* Counter saturation is tested on the RTL only (`make saturation` deposits
  the counters through the hierarchy), not on the netlists. Scan capture is
  not simulated, and the scan shift simulation runs without timing.
* The sign-off's `rtl` check rests 36 of 52,672 compare points (the lanes'
  multiplier products) on random cycles rather than a proof.
* `make wrap-link` times the route that the integration notes specify, with
  the platform's wire values and a coupling estimate, not the chip's routed
  wires. The chip's own clock skew between sector 5 and sector 0 comes out of
  its slack.
* The configuration transfer is safe against `presetn` while a `pclk` period
  is longer than four `clk` periods, as the specification states. The
  transfer testbench saw the first failure at three.
* The ECO stage (`make eco`) found nothing to mend on the signed-off layout.
  Its repair path has run only on a deliberately tightened clock (run eco-1).
* The sign-off's own notes: the ASAP7 DRC deck ran on 69 of the die's 345
  windows, and LVS traced metal and vias without extracting devices.

## Test command

```
make ci
```

It synthesizes and places the block, runs the project's layout checks, the
scan shift and four-state reset simulations and the equivalence check, the
model's self-test, the bench and the ring testbench, the counter saturation
bench and the counter checks' self-test, the owner-test depth proof with its
self-test, the configuration-transfer testbench with its self-test, the
sign-off command's function checks (lock, design, bench, coverage, mutants)
and its early constraint check on the placed design. It took 18 minutes on a
clean clone of commit `e9db8e5` on this machine.

`make signoff` builds the block from the checkout to GDS and its hand-off
views (`make handoff`: GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and SDC by mode), runs the project's scripts on the final
layout (including the wrap-around link timing, the view check and the
closure report) and then the whole sign-off. It takes about 80 minutes.

## Hand-off

`make handoff` builds every view from the final database, and
`make handoff-check` reads each one in a fresh session and reports it. The
views are build outputs and are not committed.

| View | Make target | Build path |
|---|---|---|
| GDS | `make final` | `build/clu/final/clu.gds` |
| LEF abstract | `make final` | `build/clu/final/clu.lef` |
| Netlist | `make final` | `build/clu/final/clu.v` |
| DEF | `make final` | `build/clu/final/clu.def` |
| Liberty, SS and FF | `make view-slow`, `make view-fast` | `build/clu/final/clu_slow.lib`, `clu_fast.lib` |
| SPEF, SS and FF | `make view-slow`, `make view-fast` | `build/clu/final/clu_slow.spef`, `clu_fast.spef` |
| SDC, `func` and `shift` | `make sdc-func`, `make sdc-shift` | `build/clu/final/clu_func.sdc`, `clu_shift.sdc` |

The *Combahee-CLU integration notes* open with what the chip must close
outside the block (the wrap-around halo link, the chip's share of the IR-drop
limit, the clock skew between sectors, the order of resets and configuration
and the `sector_id` straps), and give the block's timing at both corners. The
*Cell-store bank map* gives each macro's placed location, orientation and pin
side.

## Tools

The sign-off command `signoff` judges the block, and only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence
tools, their versions and the step each runs are listed in `tools/` (*Tools
of the clu flow*). The flow also uses OpenROAD (pictures), Verilator,
KLayout with its Python module, ImageMagick for the README pictures, Python 3
and GNU make, and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | bench, ring testbench, reset check and the macro and clock-gate models |
| `model/` | reference model and vector generator |
| `tests/` | generated vectors in `tests/cases/` and the self-tests of the project's checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout stages and the project's checks |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan, bank map, design review, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
