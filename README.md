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

The picture shows the routed block of run signoff-3: the four realignment
buffers on the west edge, the binner and histogram band, the cell store as
four columns of four macros with their pins facing east, and the cluster
lanes and record buffer towards the east edge.

## Status

The block is signed off: the whole sign-off of run signoff-3 ended in
SIGNOFF PASS (28 checks passed, 6 not applicable), and the project's own
scripts pass on the same layout.

The RTL is frozen at commit `6a31380`. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit. At
the 52% starting utilization and the 1.6 aspect ratio the outline is:

| | Width | Height | Area |
|---|---|---|---|
| Die | 228.204 um | 143.640 um | 32,779.2 um2 |
| Core | 226.044 um | 141.480 um | 31,980.7 um2 |

The block is one flat level, so its own sign-off times every path, and no
flat-timing script across levels is needed.

## Targets and results

Figures come from run signoff-3 (the whole sign-off of commit `bdc56d8`),
from the project's own scripts on the same layout, and from the runs named in
the last column.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV | 1.111 ns, 30 ps setup uncertainty, 5% derates | setup slack +46.9 ps (func, SS) | signoff-3 |
| Hold, also at FF | 8 ps uncertainty | hold slack +6.9 ps (func, FF), +27.3 ps (SS) | signoff-3 |
| Scan shift | 100 MHz | setup +295.5 ps (shift, SS), 16 chains flushed | signoff-3, `make scan-sim` |
| APB | 100 MHz, asynchronous | timed in both modes, crossings bounded and listed | signoff-3 |
| Event throughput | one event per 384 cycles | 384 cycles | signoff-3 (`bench_event_cycles`) |
| Event latency | fixed, at most 448 cycles | 448 at the reset value, 227 at the least | signoff-3, `test=config` |
| Halo round trip | at most 5 cycles | 4 cycles | `make ring` |
| Size | about 50,000 instances | 53,872 synthesized cells, 69,972 placed with taps and repair (no depth from 16 to 28 reaches 50,000) | signoff-3, runs table |
| Starting utilization | 52% | 51.9% at placement, 56.8% routed | `make check-floorplan`, signoff-3 |
| Outline | east-west 1.6 times north-south | core 226.044 x 141.480 um | signoff-3 |
| SLVT share | at most 25% of instances | 2.7% routed | `make check-vt` on the routed stage |
| Static IR drop | at most 2% per rail | 1.48% | signoff-3 |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (M1 holds pins and rails) | signoff-3 (`routing`) |
| Clock | skew and insertion measured at both corners | latency 322.0 ps, skew 30.8 ps, port skew 19.0 ps, clock slew 34.4 ps | signoff-3 |
| Power | workload at 900 MHz | 95.9 mW, of which 86.1 mW macros (estimate) | signoff-3 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, 0 opens and shorts | signoff-3 |
| Withdrawn macro shape | none in the built macro list | none, and a reference to it fails to link | `make check-platform` |
| Verification | bench, coverage, mutants | 12 runs pass, 100% of lines and branches, 100% and 100% of mutants caught | signoff-3 |

The macros have typical-only views and no layout, so timing through them,
their power and the IR drop are estimates.

## Open items and known weaknesses

* Design-review finding R8 is only partly covered: the bench reads the
  keeper's `SEED_OVERFLOWS`, not the other sector's.
* No seed-list depth from 16 to 28 reaches the planned 50,000 instances. The
  block is built at depth 16, the nearest, and comes to about 70,000 placed
  instances with taps, clock tree and hold buffers.
* Hold at the fast corner has only a few picoseconds to spare, and about
  8,000 hold buffers sit mostly on scan paths.
* The bench does not test counter saturation, an increment in the cycle of a
  counter clear, or scan shift. The scan shift simulation runs without
  timing. A second draw of mutants (`--seed 2`) leaves three survivors: a
  carried bit of the cell word that no output shows, the reset of the
  counter request synchronizer, and one list-energy bit.
* The link from sector 5 back to sector 0 is an integration item (see the
  *Combahee-CLU integration notes*).
* There is no ECO stage yet: the last violations were mended in the flow.

## Test command

```
make ci
```

It synthesizes and places the block, runs the project's layout checks, the
scan shift and four-state reset simulations and the equivalence check, the
model's self-test, the bench and the ring testbench, the sign-off command's
function checks (lock, design, bench, coverage, mutants) and its early
constraint check on the placed design. It took 22 minutes on this machine.

`make signoff` builds the block from the checkout to GDS and its hand-off
views (`make handoff`: GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and SDC by mode), runs the project's scripts on the final
layout and then the whole sign-off. It takes about an hour.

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
