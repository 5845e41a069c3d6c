#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import json
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

CHAIN_COUNT = 16
PCLK_CHAIN = 15
HALF_PERIOD_NS = 5
PCLK_OFFSET_NS = 2
WINDOW = 256
VT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
SAMPLE = re.compile(r"^SAMPLE (clk|pclk) (\d+) ([01xzXZ]+)$")


def read_chains(path):
    chains = {chain: [] for chain in range(CHAIN_COUNT)}
    clocks = {}
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            errors.append(f"chain list line {number} is not 'chain position clock instance': {line}")
            continue
        chain, position, clock, instance = int(words[0]), int(words[1]), words[2], words[3]
        if chain not in chains:
            errors.append(f"chain list line {number}: no chain {chain}")
            continue
        chains[chain].append((position, instance))
        clocks.setdefault(chain, set()).add(clock)
    for chain, members in chains.items():
        expected_clock = "pclk" if chain == PCLK_CHAIN else "clk"
        if not members:
            errors.append(f"chain {chain} has no flops in the chain list")
            continue
        if clocks[chain] != {expected_clock}:
            errors.append(f"chain {chain} is listed on {', '.join(sorted(clocks[chain]))}, expected {expected_clock}")
        positions = sorted(position for position, _ in members)
        if positions != list(range(len(members))):
            errors.append(f"chain {chain}: positions are not 0 to {len(members) - 1} without gaps")
    return chains, errors


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"scan: no module {top} in {path}")
    body = module.group(0)
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    scan_flops = set()
    for name in re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s+\\?(\S+?)\s*\(", body, re.M):
        scan_flops.add(name)
    return ports, scan_flops


def compare_flops(chains, scan_flops, spare_prefix):
    listed = {}
    errors = []
    spares = {name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)}
    scan_flops = scan_flops - spares
    for chain, members in chains.items():
        for _, instance in members:
            if instance in listed:
                errors.append(f"{instance} is listed in chains {listed[instance]} and {chain}")
            listed[instance] = chain
    for instance in sorted(spares & set(listed))[:10]:
        errors.append(f"spare flop {instance} is in chain {listed[instance]}")
    missing = sorted(scan_flops - set(listed))
    unknown = sorted(set(listed) - scan_flops - spares)
    for instance in missing[:10]:
        errors.append(f"scan flop {instance} of the netlist is not in the chain list")
    for instance in unknown[:10]:
        errors.append(f"{instance} of the chain list is no scan flop of the netlist")
    if len(missing) > 10 or len(unknown) > 10:
        errors.append(f"{len(missing)} flops missing from the list, {len(unknown)} unknown in all")
    return errors


def make_patterns(cycles):
    patterns = []
    for chain in range(CHAIN_COUNT):
        draw = random.Random(1000 + chain)
        start = [index % 2 for index in range(16)] + [1] * 12 + [0] * 12
        bits = start + [draw.getrandbits(1) for _ in range(cycles - len(start))]
        patterns.append("".join(str(bit) for bit in bits[:cycles]))
    return patterns


def copy_models(kit_dir, project_models, out_dir):
    project_modules = set()
    for path in project_models:
        project_modules.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    files = []
    out_dir.mkdir(parents=True, exist_ok=True)
    for source in sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")):
        text = source.read_text()

        # Drop the kit's module where the project has its own model
        for name in project_modules:
            text = re.sub(rf"^module\s+{re.escape(name)}\b.*?^endmodule\s*$", "", text, flags=re.S | re.M)

        # Give each threshold voltage its own copy of the cells
        for suffix in VT_SUFFIXES:
            target = out_dir / f"{source.stem}{suffix.replace('_ASAP7_75t', '')}.v"
            target.write_text(text.replace("_ASAP7_75t_R", suffix))
            files.append(target)
    if not files:
        sys.exit(f"scan: no cell models in {kit_dir}")
    return files


def write_testbench(path, top, ports, cycles, patterns, header):
    drive = {"clk": "clk", "pclk": "pclk", "rst_n": "1'b1", "presetn": "1'b1", "scan_en": "1'b1",
             "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for direction, name, width in ports:
        if name in drive:
            connections.append(f"    .{name}({drive[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    missing = [name for name in drive if name not in {port[1] for port in ports}]
    if missing:
        sys.exit(f"scan: the netlist has no port {', '.join(missing)}")
    pattern_lines = ",\n".join(f"    {cycles}'b{pattern[::-1]}" for pattern in patterns)
    lines = [
        f"// {header}",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam logic [CYCLES-1:0] PATTERNS [{CHAIN_COUNT}] = '{{",
        pattern_lines,
        "  };",
        "",
        "  logic clk = 1'b0;",
        "  logic pclk = 1'b0;",
        f"  logic [{CHAIN_COUNT - 1}:0] scan_in;",
        f"  wire [{CHAIN_COUNT - 1}:0] scan_out;",
        "  int clk_cycle = 1;",
        "  int pclk_cycle = 1;",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Run both clocks at 100 MHz, pclk out of phase",
        f"  always #{HALF_PERIOD_NS} clk = ~clk;",
        "",
        "  initial begin",
        f"    #{PCLK_OFFSET_NS};",
        f"    forever #{HALF_PERIOD_NS} pclk = ~pclk;",
        "  end",
        "",
        "  // Apply the first bit of each chain",
        "  initial begin",
        f"    for (int chain = 0; chain < {CHAIN_COUNT}; chain++) begin",
        "      scan_in[chain] = PATTERNS[chain][0];",
        "    end",
        "  end",
        "",
        "  // Sample the outputs and apply the next bit on the falling edge",
        "  always @(negedge clk) begin",
        "    if (clk_cycle <= CYCLES) begin",
        f"      $display(\"SAMPLE clk %0d %b\", clk_cycle, scan_out[{PCLK_CHAIN - 1}:0]);",
        f"      for (int chain = 0; chain < {PCLK_CHAIN}; chain++) begin",
        "        scan_in[chain] <= clk_cycle < CYCLES ? PATTERNS[chain][clk_cycle] : 1'b0;",
        "      end",
        "      if (clk_cycle % 200 == 0) begin",
        "        $display(\"scan: %0d of %0d clk cycles\", clk_cycle, CYCLES);",
        "      end",
        "      clk_cycle++;",
        "    end",
        "  end",
        "",
        "  always @(negedge pclk) begin",
        "    if (pclk_cycle <= CYCLES) begin",
        f"      $display(\"SAMPLE pclk %0d %b\", pclk_cycle, scan_out[{PCLK_CHAIN}]);",
        f"      scan_in[{PCLK_CHAIN}] <= pclk_cycle < CYCLES ? PATTERNS[{PCLK_CHAIN}][pclk_cycle] : 1'b0;",
        "      pclk_cycle++;",
        "    end",
        "  end",
        "",
        "  // Stop once both clocks have shifted every bit",
        "  initial begin",
        f"    #({2 * HALF_PERIOD_NS} * (CYCLES + 2) + {PCLK_OFFSET_NS});",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def inverted(bits):
    return bits.translate(str.maketrans("01", "10"))


def judge_chain(chain, length, samples, patterns, clock, clock_of):
    """Judge one chain from its output after each edge, samples[n] after edge n."""
    cycles = len(samples) - 1
    parity = length % 2
    expected = patterns[chain] if parity == 0 else inverted(patterns[chain])
    observed = "".join(samples[length:])
    wanted = expected[: cycles - length + 1]
    polarity = "inverted" if parity else "not inverted"
    if observed == wanted:
        return True, f"chain {chain}: {length} {clock} flops, pattern arrives after {length} cycles, {polarity}"

    # Name the fault from the last window of samples
    tail = "".join(samples[cycles - WINDOW + 1:])
    first = next(index for index, (got, want) in enumerate(zip(observed, wanted)) if got != want) + length
    detail = f"first mismatch after edge {first}: {samples[first]} where {expected[first - length]} was due"
    if set(tail) <= set("xXzZ"):
        return False, f"chain {chain}: BROKEN, scan_out[{chain}] stays unknown ({detail})"
    if len(set(tail)) == 1:
        return False, f"chain {chain}: BROKEN, scan_out[{chain}] is stuck at {tail[0]} ({detail})"
    for source, pattern in enumerate(patterns):
        if clock_of(source) != clock:
            continue
        for flip in (0, 1):
            candidate = inverted(pattern) if flip else pattern
            for delay in range(0, cycles - WINDOW + 2):
                start = cycles - WINDOW + 1 - delay
                if candidate[start:start + WINDOW] != tail:
                    continue
                found = "inverted" if flip else "not inverted"
                if source != chain:
                    return False, (f"chain {chain}: CROSSED, scan_out[{chain}] carries the pattern of scan_in[{source}] "
                                   f"after {delay} cycles, {found} ({detail})")
                if delay != length:
                    return False, (f"chain {chain}: WRONG LENGTH, pattern arrives after {delay} cycles, {found}, "
                                   f"where the chain list gives {length} flops ({detail})")
                return False, (f"chain {chain}: UNEXPECTED INVERSION, pattern arrives after {length} cycles {found}, "
                               f"where {length} inverting flops leave it {polarity} ({detail})")
    return False, f"chain {chain}: BROKEN, the pattern of scan_in[{chain}] is not found at scan_out[{chain}] ({detail})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="clu")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--models", nargs="+", required=True, help="project models of macros and special cells")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} in it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--results", help="JSON file of the chain results")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare flops, which stay out of the chains")
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for required in [args.netlist, args.chains, args.kit_models, *args.models]:
        if not Path(required).exists():
            sys.exit(f"scan: FAIL, missing input {required}")

    # Read the chain list and the netlist
    chains, errors = read_chains(args.chains)
    ports, scan_flops = read_netlist(args.netlist, args.top)
    errors += compare_flops(chains, scan_flops, args.spare_prefix)
    lengths = {chain: len(members) for chain, members in chains.items()}
    for error in errors:
        print(f"scan: FAIL {error}")
    spares = sum(1 for name in scan_flops if args.spare_prefix and name.startswith(args.spare_prefix))
    print(f"scan: {len(scan_flops)} scan flops in the netlist, {spares} of them spare flops outside the chains, "
          f"{sum(lengths.values())} in the chain list")

    # Write the testbench and the file list
    cycles = max(lengths.values()) + WINDOW + 64
    patterns = make_patterns(cycles)
    models = copy_models(args.kit_models, args.models, work / "models")
    testbench = work / "scan_shift_tb.sv"
    header = f"Generated by scripts/scan_shift.py from {args.netlist} and {args.chains}"
    write_testbench(testbench, args.top, ports, cycles, patterns, header)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in [*models, *args.models, args.netlist, testbench]) + "\n")
    print(f"scan: testbench {testbench}, {cycles} cycles a clock")

    # Run the simulator
    command = args.simulator.format(top="scan_shift_tb", files=shlex.quote(str(file_list)))
    log_path = work / "simulation.log"
    print(f"scan: {command}", flush=True)
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               errors="replace", start_new_session=True)
    timer = threading.Timer(args.timeout, os.killpg, (process.pid, signal.SIGKILL))
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
    status = process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        print(f"scan: FAIL, the simulation did not end within {args.timeout} s, see {log_path}")
        return 1
    simulated = time.monotonic() - started
    print(f"scan: simulation ended with exit {status} after {simulated:.0f} s, log {log_path}")

    # Collect the samples of each clock
    samples = {"clk": {}, "pclk": {}}
    finished = False
    for line in log_path.read_text(errors="replace").splitlines():
        match = SAMPLE.match(line)
        if match:
            samples[match.group(1)][int(match.group(2))] = match.group(3).lower()
        elif line.strip() == "SCAN DONE":
            finished = True
    if status != 0 or not finished:
        print("\n".join(log_path.read_text(errors="replace").splitlines()[-20:]))
        print(f"scan: FAIL, the simulation {'exited with ' + str(status) if status else 'stopped early'}")
        return 1
    widths = {"clk": PCLK_CHAIN, "pclk": 1}
    for clock, values in samples.items():
        if sorted(values) != list(range(1, cycles + 1)):
            print(f"scan: FAIL, {clock} samples are missing in {log_path}")
            return 1
        if any(len(value) != widths[clock] for value in values.values()):
            print(f"scan: FAIL, {clock} samples are not {widths[clock]} bits wide in {log_path}")
            return 1

    # Judge each chain in its own clock domain
    def clock_of(chain):
        return "pclk" if chain == PCLK_CHAIN else "clk"

    results = {}
    for chain in range(CHAIN_COUNT):
        clock = clock_of(chain)
        if clock == "pclk":
            outputs = [None] + [samples["pclk"][cycle] for cycle in range(1, cycles + 1)]
        else:
            outputs = [None] + [samples["clk"][cycle][PCLK_CHAIN - 1 - chain] for cycle in range(1, cycles + 1)]
        if lengths[chain] == 0:
            passed, message = False, f"chain {chain}: BROKEN, no flops in the chain list"
        else:
            passed, message = judge_chain(chain, lengths[chain], outputs, patterns, clock, clock_of)
        results[chain] = {"passed": passed, "length": lengths[chain], "message": message}
        print(f"{'pass' if passed else 'FAIL'}  {message}")

    failed = [chain for chain, result in results.items() if not result["passed"]]
    if args.results:
        Path(args.results).write_text(json.dumps({"errors": errors, "chains": results}, indent=2) + "\n")
    elapsed = time.monotonic() - started
    print(f"scan: {CHAIN_COUNT - len(failed)} chains passed, {len(failed)} failed, "
          f"{len(errors)} chain list errors, {elapsed:.0f} s")
    return 1 if failed or errors else 0


if __name__ == "__main__":
    sys.exit(main())
