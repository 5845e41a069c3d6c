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

The picture shows the routed block of release 1.3 (run signoff-9): the four
realignment buffers on the west edge, the binner and histogram band, the cell
store as four columns of four macros with their pins facing east, and the
cluster lanes and record buffer towards the east edge. The halo pins are the
two groups on the north and south edges, each north pin above the south pin
that the sector above joins to it. The spare cell groups stand as below, one
rectangle for each group, with the macros and pins of the same layout.

![Spare cell groups of clu](doc/images/clu_spares.png)

## Status

Release 1.3 is commit `13e9ce6`. It is revision 1 of the block (the boundary
flag in bit 126 of each cluster record and the revision in bits 31:28 of
`ID`, *Combahee-CLU interface*, section Revisions) laid out anew with 67
groups of spare cells (1,543 cells, 201.0 um2), so that a later fix can be
made in the metal layers alone. The RTL, model, bench and vectors of
revision 1 are now the main sources, and every bench runs on them. The die,
the signal pins, the macro placement, the power grid and the constraints are
release 1.1's, and the LEF abstract is identical to release 1.2's byte for
byte (*Combahee-CLU integration notes*, section Release 1.3). The plan
(section Spare cells) derives the kinds, counts and places of the spares.

The whole sign-off of the layout, with `--record`, ended in SIGNOFF PASS
with 28 checks passed and 6 not applicable, in 56 minutes (run signoff-9,
*Run signoff-9: revision 1 with spare cells*), and the project's scripts
passed on the same layout. From a clean clone of `13e9ce6`
with `build/` empty, `make -j2 signoff` (38 minutes) and then
`signoff run signoff/clu.toml --release` (38 minutes) both ended in SIGNOFF
PASS with 29 checks passed, and the project's scripts passed (run
release-1.3). The clone rebuilt run signoff-9's final DEF byte for byte
(SHA-256 `a3b740d1aa7f01b26d2c48de995a77381e5eda8d4287f9be9bfe56783c8e65ec`).
The commits after `13e9ce6` change only documents and run records.

Earlier releases rebuild from their own commits. Clone the repository, run
`git checkout COMMIT`, and run `make signoff` with `build/` empty:

| Release | Commit | What it is | Final DEF, SHA-256 |
|---|---|---|---|
| 1.3 | `13e9ce6` | revision 1 laid out anew with spare cells | `a3b740d1aa7f01b26d2c48de995a77381e5eda8d4287f9be9bfe56783c8e65ec` |
| 1.2 | `3b22b88` | revision 1 as ECO 1 on release 1.1's routed block (`signoff/clu_eco1.toml`, also signed off by its `make signoff`) | `65965189792e75c98248d8c3d7a5ca1f0ba278041ee482d4b81e047ebb828329` |
| 1.1 | `8c522e2` | revision 0, scan chains restitched along the clock tree | `5af23f47836bb6ca385499b1fbc186dc72603979a4f5a51cb283efc4db862d43` |
| 1.0 | `57c6f1d` | revision 0, first release | `a4ab3d9d418b06bbe132c98678fd8b83dd9760c8d0424076071f022eaaa7554f` |

ECO 1's patches, script and make stages stay in `eco/eco1/` as its record
(*ECO 1: boundary flag and revision field*). They apply to release 1.1's RTL,
so they are no longer part of the main build, `make signoff` or CI; they run
from commit `3b22b88`. The parts that the next ECO reuses, the base checksum
guard (`eco_base_guard` in `flow/flow.mk`), the query procedures and the
incremental route (`flow/eco_query.tcl`), stand in `flow/`. That ECO starts
from release 1.3's final DEF, whose checksum is given above.

The RTL was frozen at commit `6a31380`. Two changes have been made since:
for design-review finding R13 (commit `0485364`), inside a sector the seed
test gives a tie to the earlier bin, and revision 1 (commit `8c18ebd`) adds
the boundary flag and the revision field. The die is east-west 1.6 times
north-south, at 52% utilization at the start of placement (derived in the
plan, section Floorplan). From release 1.3 the die and the signal pins are
kept at release 1.1's, and revision 1 starts placement at 52.01% in them:

| | Width | Height | Ratio | Area |
|---|---|---|---|---|
| Die | 228.960 um | 143.100 um | 1.600 | 32,764.2 um2 |
| Core | 226.800 um | 140.940 um | 1.609 | 31,965.2 um2 |

The block is one flat level, so its own sign-off times every path, and no
flat-timing script across levels is needed. The halo link from sector 5 round
to sector 0, which no single block contains, is timed by `make wrap-link` on
the block's hand-off views.

## Release 1.3 beside release 1.2

Release 1.2's figures come from run signoff-8, release 1.3's from run
signoff-9, each the whole sign-off of its layout. Hold cells come from
`make closure-report` on each layout (release 1.2's are release 1.1's, since
ECO 1 added none).

| Figure | Release 1.2 (signoff-8) | Release 1.3 (signoff-9) |
|---|---|---|
| Setup in `func`, SS / TT / FF | +62.1 / +143.5 / +169.3 ps | +82.1 / +157.1 / +179.7 ps |
| Hold in `func` and `shift`, SS / TT / FF | +27.7 / +17.2 / +4.9 ps | +19.3 / +8.5 / +3.2 ps |
| Setup in `shift`, SS / TT / FF | +286.4 / +546.2 / +685.8 ps | +300.6 / +554.3 / +696.6 ps |
| Hold cells in `func` by cause: not needed, repair margin, port least delay, tree spread, macro hold time | 171, 196, 193, 0, 61 (621) | 197, 80, 371, 4, 0 (652) |
| Global route before detailed routing | 3 gcells over by one track | 12 gcell edges over by one track, each with free tracks beside it |
| Routed wire, vias | 526,432 um, 696,411 | 514,400 um, 695,139 |
| Placed instances, cell area | 60,521, 10,638.2 um2 | 62,108, 10,839.5 um2 (spare cells 1,543 and 201.0 um2 of them) |
| Power (pessimistic estimate), leakage | 95.675 mW, 2.66 mW | 95.85 mW, 2.62 mW |
| Static IR drop, VDD / VSS | 1.46% / 1.39% | 1.47% / 1.40% |
| `clk` tree at SS, earliest to latest register (routed clock report) | 246.0 to 371.6 ps | 232.1 to 359.3 ps |

## Targets and results

Figures come from run signoff-9 (the whole sign-off of the layout built at
commit `24e81cc`), from the project's own scripts on the same layout
(`make signoff-scripts`, with `make closure-report`), and from the runs named
in the last column. The run record *Run signoff-9* sets each figure beside
release 1.2's; *Run signoff-7* holds release 1.1's beside release 1.0's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup in `func` | 1.111 ns at SS 0.63 V 100 C, 30 ps uncertainty, 5% derates | +82.1 ps at SS, +179.7 ps at FF | signoff-9 |
| Hold in `func` | 8 ps uncertainty | +19.3 ps at SS, +3.2 ps at FF | signoff-9 |
| Scan shift, setup in `shift` | 100 MHz | +300.6 ps at SS, +696.6 ps at FF, 16 chains flushed | signoff-9, `make scan-sim` |
| Hold in `shift` | 8 ps uncertainty | +19.3 ps at SS, +3.2 ps at FF | signoff-9 |
| Scan chains | 16, balanced, one clock each | 15 `clk` chains of 1,117 or 1,118 flops and one `pclk` chain of 129, stitched along the clock tree; the 136 spare flops stand outside them | `make check-floorplan-final`, `make scan-sim` |
| Hold cells | none specified | 657: 5 on scan inputs (`shift`), 652 on other pins (`func`) | `make closure-report` on the signoff-9 layout |
| APB | 100 MHz, asynchronous | timed in both modes, crossings bounded and listed | signoff-9 |
| Port delays | streams 600 ps in, clusters 450 ps out, halo 390 ps each way, APB 40% | met | signoff-9 |
| Event throughput | one event per 384 cycles | 384 cycles | signoff-9 (`bench_event_cycles`) |
| Event latency | fixed, at most 448 cycles | 448 at the reset value | signoff-9 (`bench_event_latency_cycles`) |
| Halo round trip | at most 5 cycles | 4 cycles, with no register on any sector-to-sector link | `make ring`, `make wrap-link` |
| Sector 5 to sector 0 link | one cycle | setup +297.9 ps (SS), hold +186.2 ps (FF), on the specified route | `make wrap-link` on the views of signoff-9 |
| Size | about 50,000 instances | 53,797 synthesized cells, 62,108 placed with taps, tree, repair and 1,543 spare cells (*Combahee-CLU plan*, section Size) | signoff-9, `scripts/instance_count.py` |
| Outline | 52% at the start, east-west 1.6 times north-south, die at most 32,900 um2 | 52.0% at the start, die 228.960 x 143.100 um (1.600), 32,764 um2, release 1.1's die kept | signoff-9, `make check-floorplan` |
| Spare cells | (plan) every register within 25 um of a spare of each kind | 67 groups, 1,543 cells, 201.0 um2 (1.89% of the other standard cells); farthest 23.5 um | `make check-floorplan-final` |
| Wire | none specified | 514,400 um routed | signoff-9 |
| SLVT share | at most 25% of instances | 3.6% (2.6% in the final layout) after global routing | `make check-vt` stage report |
| Static IR drop | at most 2% per rail | 1.47% VDD, 1.40% VSS (pessimistic estimate, below) | signoff-9 |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (M1 holds pins and rails) | signoff-9 (`routing`) |
| Clock tree | skew and insertion measured at both corners | mean arrival 311.0 ps at SS and 175.2 ps at FF, registers and macros reached between 232.1 and 359.3 ps at SS and 139.5 and 215.3 ps at FF; skew 35.7 ps, port skew 23.0 ps, clock slew 44.2 ps | signoff-9, `make closure-report` |
| Power | workload at 900 MHz | 95.85 mW (pessimistic estimate, below) | signoff-9 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers (49,762 more lie in the 16 rules that stock blocks break too), 0 router violations, 0 opens and shorts | signoff-9 |
| Withdrawn macro shape | none in the built macro list | none, and a reference to it fails to link | `make check-platform` |
| Verification | bench, coverage, mutants | 12 runs pass on revision 1, 100% of lines and branches, 96.7% and 100% of mutants caught (one survivor, proved unreachable); the ring, saturation, transfer and reset benches pass on revision 1 | signoff-9, `make owner-depth`, *Run revision1-bench* |

The macros have typical-only views and no layout, so timing through them,
their power and the IR drop are estimates. The power of 95.85 mW is the
bench's `test=workload` run at the typical corner, with the macros' figure
raised by what the sign-off adds for them (the specification's assumed 1.2 mW
for each `fakeram7_128x64` and 1.5 mW for each `fakeregfile_64x64`) on top of
their own typical-only Liberty power. So the macros' figure, the total and the
IR drop computed from it are pessimistic estimates. The spare cells take
0.146 mW of it, nearly all in the clock pins of the 136 spare flops, and
0.2 uW of leakage at the typical corner.

## Open items and known weaknesses

These stand open at release 1.3.

* One mutant survives: a comparison of list entry 13 with the first seed in
  the owner test. `make owner-depth` proves that no input reaches it: it walks
  every set of non-touching seeds that can stand between the first seed and
  an entry that shares a bin with it, and the deepest such entry is 9.
* The sign-off's mutant draw put no mutant in the boundary or revision logic
  of revision 1. `make revision-selftest` stands in with nine faulted RTL
  copies, all caught by the bench.
* Hold at the fast corner has +3.2 ps to spare in the sign-off. The project's
  closure report, which times the ports against the reference register of
  the constraints on the views' own parasitics, shows -2.1 ps of hold at FF on
  `halo_n_rx_step[2]`, an input with a 0 ps least delay; the sign-off, which
  sets the same port budgets from its own clock arrivals, passes it.
* Of the 652 hold cells in `func`, 197 pad ends that meet hold without them
  on the extracted layout (they come from repair in the tree stage, on
  placement estimates), and 371 the halo and stream inputs against their 0 ps
  least input delay, almost twice release 1.2's 193, because the tree now
  reaches the port registers earlier.
* No metal-only ECO has yet used the spare cells, so their reach and kinds
  are a plan, derived in the plan and checked on the layout, not a tried fix.
  The spare flops stand outside the scan chains, so a fix that uses one is not
  tested by scan unless it also links the flop into a chain.
* The floorplan check's self-test moves the group nearest a fixed point, so
  on another layout that case may not strand a register; it would then show
  as a miss, not a pass.
* No seed-list depth from 16 to 28 reaches the planned 50,000 instances. The
  block is built at depth 16, the nearest, and comes to 62,108 placed
  instances with taps, clock tree, hold and spare cells.
* Counter saturation is tested on the RTL only (`make saturation` deposits
  the counters through the hierarchy), not on the netlists. Scan capture is
  not simulated, and the scan shift simulation runs without timing.
* The sign-off's `rtl` check rests 37 of 52,672 compare points (the lanes' multiplier products) on random cycles rather
  than a proof.
* `make wrap-link` times the route that the integration notes specify, with
  the platform's wire values and a coupling estimate, not the chip's routed
  wires. The chip's own clock skew between sector 5 and sector 0 comes out of
  its slack.
* The configuration transfer is safe against `presetn` while a `pclk` period
  is longer than four `clk` periods, as the specification states. The
  transfer testbench saw the first failure at three.
* The sign-off's own notes: the ASAP7 DRC deck ran on 69 of the die's 345 windows, and LVS traced metal and vias without extracting devices.
* The sign-off's one-thread timing audit took 48.6 minutes in run
  signoff-9 and 33.5 and 38.1 minutes in the release runs, against a
  time-out of 180 minutes (`patience = 3`).
* `make ci` takes 22 minutes on a quiet machine, against the 20 minutes
  aimed at. The bench's revision 1 checks on faulted RTL copies
  (`make revision-selftest`) added about four and a half minutes of it, and
  ECO 1's checks, which left it, about two.

The `test=test_mode` run of the bench, which failed under the project's
four-state simulator at release 1.2, was a bench fault: the bench set both
resets low in their declarations, which gives no falling edge, so the reset
synchronizers stayed unknown. The bench now drives them low at time 0, and
the run passes in both simulators (*Run test-mode*).

## Test command

```
make ci
```

It synthesizes and places the block with its spare cells and builds its clock
tree, runs the project's layout checks (the floorplan, scan and spare-cell
check with its self-test, and the leaf-order check of the tree stage's scan
chains with its self-test), the scan shift and four-state reset simulations
with their self-tests, the equivalence check and the hold-cause classifier's
self-test, the model's self-test, the bench and the ring testbench, the
counter saturation bench and the counter checks' self-test, the bench's
revision 1 checks on faulted RTL copies (`make revision-selftest`), the
owner-test depth proof with its self-test, the configuration-transfer
testbench with its self-test, the sign-off command's function checks (lock,
design, bench, coverage, mutants) and its early constraint check on the
placed design. It took 22.0 minutes on a clean clone of commit `9d9fe55` with nothing
else running on the machine, 23.6 minutes on a clean clone of `265939f`
beside a whole sign-off and the project's scripts, and 25.8 minutes on a
clone of `43bc586` beside a timing audit and then a release build.

`make signoff` builds the block from the checkout to GDS and its hand-off
views (`make handoff`: GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and SDC by mode), then runs the project's scripts on the final
layout (`make signoff-scripts`, including the wrap-around link timing, the
view check and the closure report) and the whole sign-off with
`signoff/clu.toml` (`make signoff-clu`). `make -j2 signoff` runs those two
side by side, and took 38 minutes for release 1.3 with `build/` empty.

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

These are release 1.3's views, of revision 1. Its LEF abstract is identical
to those of releases 1.1 and 1.2; the *Combahee-CLU integration notes*
(sections Revision 1 and Release 1.3) list what changes at the ports.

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
| `flow/`, `scripts/` | layout stages, the spare cell stage, the frozen pin table and the project's checks |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration and the locked limits (`clu_eco1.toml` is ECO 1's, run from commit `3b22b88`) |
| `doc/` | specification, plan, bank map, design review, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `eco/` | ECO 1's record: its patches, its script on release 1.1's routed database and its make stages, which run from commit `3b22b88` |
