# Combahee-CLU

Combahee-CLU is the stage-2 cluster builder of an endcap calorimeter trigger
ASIC. One block serves one 60-degree phi sector. It takes each event as four
64-bit stage-1 streams, sums the trigger cells' energies in 256 bins, finds
3x3 local maxima as seeds, agrees boundary seeds with the two neighbouring
sectors over the halo, and sends one 128-bit cluster record per seed at a
fixed latency. The block is laid out flat on ASAP7 at 900 MHz with 16
fakeram7_128x64 cell-store macros and four fakeregfile_64x64 realignment
buffers. The memory release lacks the 256x64 single-port shape, so the
cell store is rebanked onto 128x64 macros (see the *Cell-store bank map*).

![Placed layout of clu](doc/images/clu_placed.png)

The picture shows the placed design of run route-2: the four realignment
buffers on the west edge, the binner and histogram band, the cell store as
four columns of four macros, and the cluster lanes and record buffer to the
east.

## Targets and results

The block is not signed off. Figures come from the runs named in the last
column, on the RTL of commit `846b76f` (the constraints of commit `ddb589a`
for the layout runs).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns, 30 ps setup uncertainty, 5% OCV | placed WNS +50.7 ps (ideal clocks) | route-2, placement stage |
| Event throughput | one event per 384 cycles | 384 cycles (`bench_event_cycles`) | sign-off function run |
| Event latency | fixed, at most 448 cycles | 448 cycles at the reset value (`bench_event_latency_cycles`) | sign-off function run |
| Least latency | 29 + 12 x `SEED_DEPTH` + P | 227 at depth 16, P = 6, met with full seed lists | `test=config` |
| Halo round trip | at most 5 cycles | 4 cycles | `make ring` |
| Size | about 50,000 instances | 53,386 synthesized cells, 57,612 placed (no depth in 16 to 28 reaches 50,000) | route-2, placement stage |
| Starting utilization | 52% | 51.95% | place-5 |
| Outline | east-west 1.6 times north-south | core 225.83 x 141.21 um | place-5 |
| SLVT share | at most 25% of instances | 0% placed | route-2, placement stage |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (M1 holds pins and rails) | flow settings |
| Withdrawn macro shape | none in the built macro list | none, and a reference to it fails to link | `make check-platform` |
| Static IR drop | at most 2% per rail | not measured yet | |
| Hold at FF | 8 ps uncertainty | not measured on a routed design in sign-off yet | |

## Status

Closed:

* the specification (*Combahee-CLU interface*), the plan, the bank map and
  the design-review table;
* the RTL of every unit at full size, with `SEED_DEPTH` set to 16;
* the reference model and the twelve bench runs, all passing, with 100% of
  lines and branches covered and 27 of 30 mutants (19 of 20 in control logic)
  caught;
* the ring testbench of six instances;
* the constraints of `func`, `shift` and the layout flow, passing the early
  sign-off run on the placed design;
* the flow through placement, with scan swap and stitching, the project's
  floorplan, scan, SLVT and platform checks, and the equivalence check of
  the placed netlist against the RTL.

Open:

* clock tree, routing, GDS and the hand-off views are under way and not yet
  signed off;
* no whole sign-off run has been made, so slack after extraction, power, IR
  drop, DRC and LVS are not measured by it;
* design-review findings R7 (halo timing at sign-off and the wrap-around
  link budget) and R8 (overflow counter of the second sector) are open;
* four mutants survive (an owner-test comparator, one seed-list energy bit,
  a clock gate's test enable and the `clk` reset bypass in test mode).

## Test command

```
make ci
```

It synthesizes and places the block, runs the project's layout checks and
the equivalence check, the model's self-test, the bench and the ring
testbench, the sign-off command's function checks (lock, design, bench,
coverage, mutants) and its early constraint check on the placed design.
It takes about 25 minutes on 15 cores.

## Tools

The sign-off command `signoff` judges the block; only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence
tools, their versions and the step each runs are listed in `tools/`
(*Tools of the clu flow*). The flow also uses OpenROAD (pictures),
Verilator, KLayout with its Python module, Python 3 and GNU make, and the
ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | bench, ring testbench and the macro and clock-gate models |
| `model/` | reference model and vector generator |
| `tests/cases/` | generated vectors and the bad inputs of the self-tests |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout stages and the project's checks |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan, bank map, design review |
| `runs/` | run table and records |
