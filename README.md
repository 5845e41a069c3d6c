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

The picture shows the routed block of release 1.4 (run signoff-10): the four
realignment buffers on the west edge, the binner and histogram band, the cell
store as four columns of four macros with their pins facing east, and the
cluster lanes and record buffer towards the east edge. The halo pins are the
two groups on the north and south edges, each north pin above the south pin
that the sector above joins to it. The spare cell groups stand as below, one
rectangle for each group, with the macros and pins of the same layout.

![Spare cell groups of clu](doc/images/clu_spares.png)

## Status

Release 1.4 is commit `d54a60a`. It mends the APB side at the resets and is
laid out anew. A counter read cut by `rst_n` now completes with `apb_slverr`
unless its `apb_ready` rises before the `pclk` edge *p* that the interface
gives, and then returns the count from before the fall. Right after `presetn`
alone, counter reads complete and `STATUS` bit 1 reads 0. `STATUS` bit 1 reads
1 from edge *p* after `rst_n` falls (*Combahee-CLU interface*, section
Resets). The core reports each reset to the APB side through a handshake of
its own, and the synchronizers of the core's state take no APB reset
(*Combahee-CLU plan*, section Clocks; *Run reset-crossings*). `make
reset-read` tests all three on the RTL, and fails on release 1.3's. The SLVT
share is now judged on the final layout (`make check-vt-final`). `ID` still
reads revision 1. The die, the signal pins, the macro placement, the power
grid, the spare-cell plan and the constraints are release 1.3's, and the LEF
abstract is identical to release 1.3's byte for byte; the clock tree came out
about 30 ps later, which moves the timing views (*Combahee-CLU integration
notes*, section Release 1.4).

The whole sign-off of the layout, with `--record`, ended in SIGNOFF PASS
with 28 checks passed and 6 not applicable, in 44 minutes (run signoff-10,
*Run signoff-10: the reset mend laid out anew*), and the project's scripts
passed on the same layout. From a clean clone of `d54a60a` with `build/`
empty, `make -j2 signoff` (43 minutes) and then
`signoff run signoff/clu.toml --release` (46 minutes) both ended in SIGNOFF
PASS with 29 checks passed, and the project's scripts passed (run
release-1.4). The clone rebuilt run signoff-10's final DEF byte for byte
(SHA-256 `1194e2ec6c8950458670fd5b5590b897370e6f4c507e842c77e0eaa3577a85cd`).
The commits after `d54a60a` change only documents and run records.

Earlier releases rebuild from their own commits. Clone the repository, run
`git checkout COMMIT`, and run `make signoff` with `build/` empty:

| Release | Commit | What it is | Final DEF, SHA-256 |
|---|---|---|---|
| 1.4 | `d54a60a` | revision 1 with the reset mend, laid out anew | `1194e2ec6c8950458670fd5b5590b897370e6f4c507e842c77e0eaa3577a85cd` |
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
from release 1.4's final DEF, whose checksum is given above.

The RTL was frozen at commit `6a31380`. Three changes have been made since:
for design-review finding R13 (commit `0485364`), inside a sector the seed
test gives a tie to the earlier bin, revision 1 (commit `8c18ebd`) adds the
boundary flag and the revision field, and for findings R17 and R18 (commit
`2c0ee25`) the reset mend changes the APB side's crossings. The die is east-west 1.6 times
north-south, at 52% utilization at the start of placement (derived in the
plan, section Floorplan). From release 1.3 the die and the signal pins are
kept at release 1.1's, and release 1.4 starts placement at 52.08% in them:

| | Width | Height | Ratio | Area |
|---|---|---|---|---|
| Die | 228.960 um | 143.100 um | 1.600 | 32,764.2 um2 |
| Core | 226.800 um | 140.940 um | 1.609 | 31,965.2 um2 |

The block is one flat level, so its own sign-off times every path, and no
flat-timing script across levels is needed. The halo link from sector 5 round
to sector 0, which no single block contains, is timed by `make wrap-link` on
the block's hand-off views.

## Release 1.4 beside release 1.3

Release 1.3's figures come from run signoff-9, release 1.4's from run
signoff-10, each the whole sign-off of its layout. Hold cells come from
`make closure-report` on each layout, and release 1.3's SLVT share and routed
clock report from a scratch build of its commit, whose final DEF equals its
release's.

| Figure | Release 1.3 (signoff-9) | Release 1.4 (signoff-10) |
|---|---|---|
| Setup in `func`, SS / TT / FF | +82.1 / +157.1 / +179.7 ps | +68.5 / +158.5 / +182.4 ps |
| Hold in `func` and `shift`, SS / TT / FF | +19.3 / +8.5 / +3.2 ps | +27.8 / +14.1 / +3.7 ps |
| Setup in `shift`, SS / TT / FF | +300.6 / +554.3 / +696.6 ps | +386.4 / +607.2 / +700.9 ps |
| Hold cells in `func` by cause: not needed, repair margin, port least delay, tree spread, macro hold time | 197, 80, 371, 4, 0 (652) | 175, 144, 72, 58, 3 (452) |
| Global route before detailed routing | 12 gcell edges over by one track, each with free tracks beside it | 3 gcell edges over by one track, each with free tracks beside it |
| Routed wire, vias | 514,400 um, 695,139 | 529,320 um, 698,586 |
| Placed instances, cell area | 62,108, 10,839.5 um2 (spare cells 1,543 and 201.0 um2 of them) | 63,050, 10,982.5 um2 (spare cells 1,455 and 190.5 um2 of them) |
| SLVT share of the final layout | 2.6% | 6.8% |
| Power (pessimistic estimate), leakage | 95.85 mW, 2.62 mW | 96.43 mW, 2.69 mW |
| Static IR drop, VDD / VSS | 1.47% / 1.40% | 1.45% / 1.38% |
| `clk` tree at SS, earliest to latest register (routed clock report) | 232.1 to 359.3 ps | 262.8 to 394.1 ps |

## Targets and results

Figures come from run signoff-10 (the whole sign-off of the layout built at
commit `8b5300d`), from the project's own scripts on the same layout
(`make signoff-scripts`, with `make closure-report`), and from the runs named
in the last column. The run record *Run signoff-10* sets each figure beside
release 1.3's; *Run signoff-9* and *Run signoff-7* hold the earlier releases'.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup in `func` | 1.111 ns at SS 0.63 V 100 C, 30 ps uncertainty, 5% derates | +68.5 ps at SS, +182.4 ps at FF | signoff-10 |
| Hold in `func` | 8 ps uncertainty | +27.8 ps at SS, +3.7 ps at FF | signoff-10 |
| Scan shift, setup in `shift` | 100 MHz | +386.4 ps at SS, +700.9 ps at FF, 16 chains flushed | signoff-10, `make scan-sim` |
| Hold in `shift` | 8 ps uncertainty | +27.8 ps at SS, +3.7 ps at FF | signoff-10 |
| Scan chains | 16, balanced, one clock each | 15 `clk` chains of 1,117 or 1,118 flops and one `pclk` chain of 129, stitched along the clock tree; the 132 spare flops stand outside them | `make check-floorplan-final`, `make scan-sim` |
| Hold cells | none specified | 464: 12 on scan inputs (`shift`), 452 on other pins (`func`) | `make closure-report` on the signoff-10 layout |
| APB | 100 MHz, asynchronous | timed in both modes, crossings bounded and listed | signoff-10 |
| Port delays | streams 600 ps in, clusters 450 ps out, halo 390 ps each way, APB 40% | met | signoff-10 |
| Event throughput | one event per 384 cycles | 384 cycles | signoff-10 (`bench_event_cycles`) |
| Event latency | fixed, at most 448 cycles | 448 at the reset value | signoff-10 (`bench_event_latency_cycles`) |
| Halo round trip | at most 5 cycles | 4 cycles, with no register on any sector-to-sector link | `make ring`, `make wrap-link` |
| Sector 5 to sector 0 link | one cycle | setup +257.6 ps (SS), hold +189.4 ps (FF), on the specified route | `make wrap-link` on the views of signoff-10 |
| Size | about 50,000 instances | 53,877 synthesized cells, 63,050 placed (taps left out) with tree, repair, hold and 1,455 spare cells (*Combahee-CLU plan*, section Size) | signoff-10, `scripts/instance_count.py` |
| Outline | 52% at the start, east-west 1.6 times north-south, die at most 32,900 um2 | 52.1% at the start, die 228.960 x 143.100 um (1.600), 32,764 um2, release 1.1's die kept | signoff-10, `make check-floorplan` |
| Spare cells | (plan) every register within 25 um of a spare of each kind | 63 groups, 1,455 cells, 190.5 um2 (1.77% of the other standard cells, taps left out); farthest 22.3 um | `make check-floorplan-final` |
| Wire | none specified | 529,320 um routed | signoff-10 |
| SLVT share | at most 25% of instances | 6.8% of the final layout (4,298 of 63,050 cells) | `make check-vt-final` |
| Static IR drop | at most 2% per rail | 1.45% VDD, 1.38% VSS (pessimistic estimate, below) | signoff-10 |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (M1 holds pins and rails) | signoff-10 (`routing`) |
| Clock tree | skew and insertion measured at both corners | mean arrival 338.7 ps at SS and 191.8 ps at FF, registers and macros reached between 262.8 and 394.1 ps at SS and 156.0 and 231.3 ps at FF; skew 34.5 ps, port skew 12.7 ps, clock slew 43.3 ps | signoff-10, `make closure-report` |
| Power | workload at 900 MHz | 96.43 mW (pessimistic estimate, below) | signoff-10 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers (50,254 more lie in the 16 rules that stock blocks break too), 0 router violations, 0 opens and shorts | signoff-10 |
| Withdrawn macro shape | none in the built macro list | none, and a reference to it fails to link | `make check-platform` |
| Verification | bench, coverage, mutants | 12 runs pass, 100% of lines and branches, 96.7% and 100% of mutants caught (one survivor, proved unreachable); the ring, saturation, transfer and reset-read benches pass | signoff-10, `make owner-depth`, `make reset-read`, *Run reset-crossings* |

The macros have typical-only views and no layout, so timing through them,
their power and the IR drop are estimates. The power of 96.43 mW is the
bench's `test=workload` run at the typical corner, with the macros' figure
raised by what the sign-off adds for them (the specification's assumed 1.2 mW
for each `fakeram7_128x64` and 1.5 mW for each `fakeregfile_64x64`) on top of
their own typical-only Liberty power. So the macros' figure, the total and the
IR drop computed from it are pessimistic estimates. The spare cells take
0.138 mW of it, nearly all in the clock pins of the 132 spare flops, and
0.2 uW of leakage at the typical corner (the sign-off's power by instance).

## Open items and known weaknesses

These stand open at release 1.4.

* The tree builder made a deeper `clk` tree for release 1.4's placement than
  for release 1.3's (1,472 buffers in up to 10 levels, against 1,104 in up
  to 8), which reaches the registers about 30 ps later. Its cause was not
  found, and no tree setting was changed for it (*Run signoff-10*). Setup at
  SS fell from +82.1 to +68.5 ps, the SLVT share of the final layout rose from
  2.6% to 6.8%, and the timing views' port arcs moved by about 30 ps, which a
  chip clock tree balanced to release 1.3 must take up.
* `ID` still reads revision 1, so software cannot tell release 1.4 from
  releases 1.2 and 1.3, which differ from it at the resets.
* `make reset-read` judges the reads in Verilator, on the RTL only, because
  it sets the counters through the hierarchy. It does not check the
  interface's other bounds (at most four wait cycles for a counter read,
  `STATUS` bit 0 clear 10 `pclk` periods after the last write, the end of the
  wait after `presetn`), which were measured once in a scratch simulation and
  are in no committed test.
* Two one-line faults of the mend are caught by no check, because the design
  answers each of them twice: an acknowledge raised for a request that was up
  across a core reset, and the report synchronizer reset by `presetn`. They
  are left out of `make reset-read-selftest` (*Run reset-crossings*).
* The strict read across the long reset of `test=core_reset` also passes on
  release 1.3's RTL; `make reset-read` and the new reads of `test=apb_reset`
  are the tests that fail there.
* One mutant survives: a comparison of list entry 13 with the first seed in
  the owner test. `make owner-depth` proves that no input reaches it: it walks
  every set of non-touching seeds that can stand between the first seed and
  an entry that shares a bin with it, and the deepest such entry is 9.
* The sign-off's mutant draw put no mutant in the boundary or revision logic
  of revision 1. `make revision-selftest` stands in with nine faulted RTL
  copies, all caught by the bench.
* Hold at the fast corner has +3.7 ps to spare in the sign-off, and the
  closure report gives +4.1 ps on the views' own parasitics.
* Of the 452 hold cells in `func`, 175 pad ends that meet hold without them
  on the extracted layout (they come from repair in the tree stage, on
  placement estimates), and 58 are on the cell-store macros' inputs, whose
  leaf buffers the deeper tree reaches later than the binners' registers.
* No metal-only ECO has yet used the spare cells, so their reach and kinds
  are a plan, derived in the plan and checked on the layout, not a tried fix.
  The spare flops stand outside the scan chains, so a fix that uses one is not
  tested by scan unless it also links the flop into a chain.
* The floorplan check's self-test moves the group nearest a fixed point, so
  on another layout that case may not strand a register; it would then show
  as a miss, not a pass.
* No seed-list depth from 16 to 28 reaches the planned 50,000 instances. The
  block is built at depth 16, the nearest, and comes to 63,050 placed
  instances with clock tree, repair, hold and spare cells.
* Counter saturation is tested on the RTL only (`make saturation` deposits
  the counters through the hierarchy), not on the netlists. Scan capture is
  not simulated, and the scan shift simulation runs without timing.
* The sign-off's `rtl` check rests 37 of 52,690 compare points (the lanes'
  multiplier products) on random cycles rather than a proof.
* `make wrap-link` times the route that the integration notes specify, with
  the platform's wire values and a coupling estimate, not the chip's routed
  wires. The chip's own clock skew between sector 5 and sector 0 comes out of
  its slack.
* The configuration transfer is safe against `presetn` while a `pclk` period
  is longer than four `clk` periods, as the specification states. The
  transfer testbench saw the first failure at three.
* The sign-off's own notes: the ASAP7 DRC deck ran on 69 of the die's 345
  windows, and LVS traced metal and vias without extracting devices.
* The sign-off's one-thread timing audit took 43.6 minutes in run
  signoff-10, beside a CI run, and 40.5 and 45.5 minutes in the release runs,
  against a time-out of 180 minutes (`patience = 3`).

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
testbench with its self-test, the counter-read and `STATUS` testbench across
both resets with its self-test (`make reset-read`, `make reset-read-selftest`),
the sign-off command's function checks (lock, design, bench, coverage,
mutants) and its early constraint check on the placed design. It took 17.7
minutes on a clean clone of commit `6269e1d` with nothing else running on the
machine, and 17.0 minutes on a clean clone of `83780a4` beside the whole
sign-off of run signoff-10 and the project's scripts.

`make signoff` builds the block from the checkout to GDS and its hand-off
views (`make handoff`: GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and SDC by mode), then runs the project's scripts on the final
layout (`make signoff-scripts`, including the wrap-around link timing, the
view check and the closure report) and the whole sign-off with
`signoff/clu.toml` (`make signoff-clu`). `make -j2 signoff` runs those two
side by side, and took 43 minutes for release 1.4 with `build/` empty.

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

These are release 1.4's views, of revision 1. Its LEF abstract is identical
to those of releases 1.1 to 1.3; the *Combahee-CLU integration notes*
(sections Revision 1, Release 1.3 and Release 1.4) list what changes at the
ports.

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
| `tb/` | bench, ring testbench, reset checks and the macro and clock-gate models |
| `model/` | reference model and vector generator |
| `tests/` | generated vectors in `tests/cases/` and the self-tests of the project's checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout stages, the spare cell stage, the frozen pin table and the project's checks |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration and the locked limits (`clu_eco1.toml` is ECO 1's, run from commit `3b22b88`) |
| `doc/` | specification, plan, bank map, design review, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `eco/` | ECO 1's record: its patches, its script on release 1.1's routed database and its make stages, which run from commit `3b22b88` |
