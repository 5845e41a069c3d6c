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

The picture shows the routed block of run signoff-7: the four realignment
buffers on the west edge, the binner and histogram band, the cell store as
four columns of four macros with their pins facing east, and the cluster
lanes and record buffer towards the east edge. The halo pins are the two
groups on the north and south edges, each north pin above the south pin that
the sector above joins to it.

## Status

Release 1.2 carries revision 1 of the block: ECO 1 on the routed layout of
release 1.1 drives bit 126 of the cluster record, the boundary flag, and reads
revision 1 in bits 31:28 of `ID` (*Combahee-CLU interface*, section
Revisions). The ECO adds nine gates on free sites and routes only the 35 nets
they touch; the placement, pins, clock tree and scan chains of release 1.1
stay, and so does its LEF abstract. Its RTL and test changes are patches in
`eco/eco1/` that make applies to a copy, so the frozen RTL and scripts still
rebuild release 1.1, and `make eco1` stops unless the rebuilt base DEF has
release 1.1's checksum. The whole sign-off of ECO 1 with its own
configuration, `signoff/clu_eco1.toml`, ended in SIGNOFF PASS (run signoff-8,
*Run signoff-8: ECO 1*); *ECO 1: boundary flag and revision field* gives the
change cell by cell and its figures against release 1.1. Release 1.2 is commit `3b22b88`. From a clean clone of that commit,
`make signoff` ended in SIGNOFF PASS for both `clu` and `clu_eco1`, with the
project's scripts passing on both final layouts, and
`signoff run signoff/clu_eco1.toml --release` ended in SIGNOFF PASS (run
release-1.2). The clone rebuilt release 1.1's final DEF and ECO 1's byte for
byte; ECO 1's has SHA-256
`65965189792e75c98248d8c3d7a5ca1f0ba278041ee482d4b81e047ebb828329`. To
rebuild 1.2, clone the repository, run `git checkout 3b22b88`, and run
`make signoff` with `build/` empty. Later commits change only documents and
run records.

Release 1.1 is commit `8c522e2`. It recovers the hold-repair area of release
1.0 at its cause: the tree stage stitches the scan chains again along the
clock tree, the macros are clocked from higher branches of the tree, and hold
repair pads only the ends that miss its margin. The function, RTL, die, pins,
macro placement, power grid and constraints are those of release 1.0. From a
clean clone of that commit, `make signoff` and then
`signoff run signoff/clu.toml --release` both ended in SIGNOFF PASS (run
release-1.1), and the project's own scripts pass on the same layout. The
layout is that of run signoff-7, the whole sign-off of commit `b04f02b` that
recorded the figures below; the clone rebuilt its final DEF byte for byte
(SHA-256 `5af23f47836bb6ca385499b1fbc186dc72603979a4f5a51cb283efc4db862d43`).
To rebuild 1.1, clone the repository, run `git checkout 8c522e2`, and run
`make signoff` with `build/` empty. The first release candidate, `d2d588d`,
failed its release run when the sign-off's one-thread timing audit reached
its 60-minute time-out. `8c522e2` adds `patience = 2` to the sign-off
configuration, which doubles the time-outs; its other changes since are
documents, run records, pictures and the run name that `make macro-table`
writes. Later commits leave release 1.1's build as it was and add ECO 1.

Release 1.0 is commit `57c6f1d` (run release-1.0). To rebuild it, clone the
repository, run `git checkout 57c6f1d`, and run `make signoff` with `build/`
empty; its final DEF has SHA-256
`a4ab3d9d418b06bbe132c98678fd8b83dd9760c8d0424076071f022eaaa7554f`. The
repository carries no tags, so each release is named by its commit.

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

## Release 1.2 beside release 1.1

Release 1.1's figures come from run signoff-7, release 1.2's from run
signoff-8, each the whole sign-off of its layout. The targets table below
gives release 1.1's figures, which hold for release 1.2 but where this table
differs.

| Figure | Release 1.1 (signoff-7) | Release 1.2 (signoff-8) | Bound |
|---|---|---|---|
| Setup in `func`, SS / TT / FF | +59.8 / +143.5 / +169.3 ps | +62.1 / +143.5 / +169.3 ps | at least +50 ps at release |
| Hold in `func` and `shift`, SS / TT / FF | +27.7 / +17.2 / +4.9 ps | +27.7 / +17.2 / +4.9 ps | at least +2.0 ps at release |
| Setup in `shift`, SS / TT / FF | +286.4 / +546.2 / +685.8 ps | +286.4 / +546.2 / +685.8 ps | at least 0 |
| Placed instances, cell area | 60,512, 10,637.2 um2 | 60,521, 10,638.2 um2 | |
| Routed wire, vias | 526,329 um, 696,287 | 526,432 um, 696,411 | |
| Power (pessimistic estimate) | 95.675 mW | 95.675 mW | |
| Static IR drop, VDD / VSS | 1.46% / 1.39% | 1.46% / 1.39% | at most 2% |
| Cells added, removed, resized, moved by the ECO | | 9, 0, 0, 0 | 9, 0, 0, 0 |
| Nets routed again by the ECO | | 35 | 35 |
| Worst setup of the cluster outputs, SS / FF (closure report) | +358.3 / +493.6 ps | +273.8 / +440.3 ps, on `cl_data[126]` | |

## Targets and results

Figures come from run signoff-7 (the whole sign-off of the layout built at
commit `b04f02b`, named in the table), from the project's own scripts on the
same layout (`make signoff-scripts`, with `make closure-report`), and from the
runs named in the last column. The run record *Run signoff-7* sets each
figure beside release 1.0's and sorts the hold cells by cause; *Run
signoff-6* and *Run release-1.0* hold release 1.0's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup in `func` | 1.111 ns at SS 0.63 V 100 C, 30 ps uncertainty, 5% derates | +59.8 ps at SS, +169.3 ps at FF (release 1.0: +62.0, +164.4) | signoff-7 |
| Hold in `func` | 8 ps uncertainty | +27.7 ps at SS, +4.9 ps at FF (release 1.0: +25.1, +2.2) | signoff-7 |
| Scan shift, setup in `shift` | 100 MHz | +286.4 ps at SS, +685.8 ps at FF, 16 chains flushed | signoff-7, `make scan-sim` |
| Hold in `shift` | 8 ps uncertainty | +27.7 ps at SS, +4.9 ps at FF | signoff-7 |
| Scan chains | 16, balanced, one clock each | 15 `clk` chains of 1,117 or 1,118 flops and one `pclk` chain of 129, stitched along the clock tree: 1,025 of 16,869 links leave a leaf (11,959 at release 1.0) | `make check-floorplan-final` |
| Hold cells | none specified | 624: 3 on scan inputs (`shift`), 621 on other pins (`func`), none on both (release 1.0: 9,665, of them 6,105, 3,436 and 124) | `make closure-report` on the signoff-7 layout |
| APB | 100 MHz, asynchronous | timed in both modes, crossings bounded and listed | signoff-7 |
| Port delays | streams 600 ps in, clusters 450 ps out, halo 390 ps each way, APB 40% | met; the halo ports within tighter bounds of 270 ps (transmit) and 330 ps (receive) | signoff-7 |
| Event throughput | one event per 384 cycles | 384 cycles | signoff-7 (`bench_event_cycles`) |
| Event latency | fixed, at most 448 cycles | 448 at the reset value, 227 at the least | signoff-7, `test=config` |
| Halo round trip | at most 5 cycles | 4 cycles, with no register on any sector-to-sector link | `make ring`, `make wrap-link` |
| Sector 5 to sector 0 link | one cycle | setup +250.1 ps (SS), hold +179.0 ps (FF), on the specified route | `make wrap-link` on the views of signoff-7 |
| Size | about 50,000 instances | 53,889 synthesized cells, 60,512 placed with taps, tree and repair (69,549 at release 1.0; no depth from 16 to 28 reaches 50,000) | signoff-7, runs table |
| Outline | 52% at the start, east-west 1.6 times north-south, die at most 32,900 um2 | 51.9% at the start, die 228.960 x 143.100 um (1.600), 32,764 um2; cell area 10,637 um2, 54.8% routed (56.9% at release 1.0) | signoff-7, `make check-floorplan` |
| Wire | none specified | 526,329 um routed, of it 49,292 um between consecutive scan flops (release 1.0: 505,130 and 30,954 um) | signoff-7, `make check-floorplan-final` |
| SLVT share | at most 25% of instances | 5.9% after global routing | `make check-vt` stage report |
| Static IR drop | at most 2% per rail | 1.46% VDD, 1.39% VSS (pessimistic estimate, below) | signoff-7 |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (M1 holds pins and rails) | signoff-7 (`routing`) |
| Clock tree | skew and insertion measured at both corners | mean arrival 319.7 ps at SS and 180.8 ps at FF, registers and macros reached between 246.0 and 371.6 ps at SS and 146.4 and 224.2 ps at FF; skew 32.1 ps, port skew 13.8 ps (SS) and 13.8 ps (FF), clock slew 37.9 ps | signoff-7, `make closure-report` |
| Power | workload at 900 MHz | 95.7 mW (pessimistic estimate, below; release 1.0: 95.6 mW) | signoff-7 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, 0 opens and shorts | signoff-7 |
| Withdrawn macro shape | none in the built macro list | none, and a reference to it fails to link | `make check-platform` |
| Verification | bench, coverage, mutants | 12 runs pass, 100% of lines and branches, 96.7% and 100% of mutants caught (one survivor, proved unreachable) | signoff-7, `make owner-depth` |

The macros have typical-only views and no layout, so timing through them,
their power and the IR drop are estimates. The power of 95.7 mW is the bench's
`test=workload` run at the typical corner: internal 64.3 mW, switching
3.6 mW and leakage 2.7 mW from Liberty. By part, the logic takes 6.2 mW
(4.5 sequential, 1.7 combinational), the clock tree and clock gates 3.4 mW and
the macros 86.1 mW, of which 25.2 mW is what the sign-off adds for them (the
specification's assumed 1.2 mW for each `fakeram7_128x64` and 1.5 mW for each
`fakeregfile_64x64`) on top of their own typical-only Liberty power. So the
macros' figure, the total and the IR drop computed from it are pessimistic
estimates. Release 1.1 recovered the hold cells' area, not their power: the
scan links' cells toggle only in shift, and the longer scan links and the
setup repair's faster cells took back the rest (*Run signoff-7*).

## Open items and known weaknesses

These stand open at release 1.2. All but the last two held at release 1.1
too.

* One mutant survives: a comparison of list entry 13 with the first seed in
  the owner test. `make owner-depth` proves that no input reaches it: it walks
  every set of non-touching seeds that can stand between the first seed and
  an entry that shares a bin with it, and the deepest such entry is 9.
* Hold at the fast corner has 4.9 ps to spare, on the `u_histogram` copies
  from the live to the snapshot registers between two gated clocks.
* Of the 621 hold cells in `func`, 171 pad ends that meet hold without them
  on the extracted layout. They come from repair in the tree stage, on
  placement estimates. 61 pad macro write data against the macros' 50 ps
  hold time, from a typical-only view, and 193 the halo and stream inputs
  against their 0 ps least input delay, as planned.
* The chains stitched by leaf cost wire: 49,292 um between consecutive scan
  flops against 30,954 um, and 21,000 um more routed wire in all. Power did
  not fall with the hold cells (95.7 mW against 95.6 mW).
* The first flop of a chain now lies where the tree walk starts, not beside
  its `scan_in` port, so the scan inputs use 407 ps of the cycle inside the
  block in `func` (272 ps at release 1.0), within their 40% budget.
* No seed-list depth from 16 to 28 reaches the planned 50,000 instances. The
  block is built at depth 16, the nearest, and comes to 60,512 placed
  instances with taps, clock tree and hold cells.
* Counter saturation is tested on the RTL only (`make saturation` deposits
  the counters through the hierarchy), not on the netlists. Scan capture is
  not simulated, and the scan shift simulation runs without timing.
* The sign-off's `rtl` check rests 37 of 52,672 compare points (the lanes'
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
* Under the project's simulator the bench's `test=test_mode` run fails on
  both revisions: an APB read of address 0x014 does not complete by cycle
  400. The run passes in Verilator, where the sign-off and `make bench` run
  the bench, and the cause has not been found.
* The ring, saturation and transfer benches run on release 1.1's RTL only,
  not on the patched RTL of ECO 1. The ring testbench's vectors expect
  revision 0.
* The sign-off's one-thread timing audit took 73.5 of its 120 minutes on
  ECO 1's layout in run signoff-8 and 81 to 88 minutes in the runs of
  release 1.2 (the longest with CI running beside it), against 49 to 59 on
  release 1.1's layout in its own runs.

## Test command

```
make ci
```

It synthesizes and places the block and builds its clock tree, runs the
project's layout checks (with the leaf-order check of the tree stage's scan
chains and its self-test), the scan shift and four-state reset simulations,
the equivalence check and the hold-cause classifier's self-test, the
model's self-test, the bench and the ring testbench, the counter saturation
bench and the counter checks' self-test, the owner-test depth proof with its
self-test, the configuration-transfer testbench with its self-test, the
sign-off command's function checks (lock, design, bench, coverage, mutants)
and its early constraint check on the placed design. It took 30 minutes on a
clean clone of commit `3b22b88` on this machine, beside the release build of
that commit (`make signoff`), and 17 minutes on a clean clone of `b04f02b`
beside a sign-off run.

The function checks of ECO 1 run in it too: the patched model's tests, the
cross check that each bench fails on the other revision at the expected
fields (with its self-test), and the sign-off's lock, design and bench
checks of `signoff/clu_eco1.toml` on the patched copy (`make eco1-function`).
They add about 2 minutes.

`make signoff` builds release 1.1 from the checkout to GDS and its hand-off
views (`make handoff`: GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and SDC by mode), runs the project's scripts on the final
layout (including the wrap-around link timing, the view check and the
closure report) and then the whole sign-off with `signoff/clu.toml`. It then
builds ECO 1 on that routed database (`make eco1`, behind the checksum
guard), runs the project's scripts on its layout (`make eco1-scripts`) and
the whole sign-off with `signoff/clu_eco1.toml`. It takes about three hours.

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

These are release 1.1's views. `make eco1` builds the same views of
revision 1 in `build/clu_eco1/final/`, with the same file names. Its LEF
abstract is identical to release 1.1's; the *Combahee-CLU integration
notes* (section Revision 1) list what changes at the ports.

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
| `tests/` | generated vectors in `tests/cases/` (those of revision 1 in `tests/cases/eco1/`) and the self-tests of the project's checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout stages and the project's checks |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan, bank map, design review, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `eco/` | ECO 1: its patches, its script on the routed database and its make stages |
