#!/usr/bin/env python3
"""Load and unload one pattern through the STIL protocol's test_setup and load_unload on a gate-level ppmrx."""

import argparse
import os
import random
import subprocess
import sys
import time

from scan_stil_read import ReadError, assignments, expand, read_stil, stil_time, unquote

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

INPUT_CODES = {"0": 0, "1": 1, "P": 3}
OUTPUT_CODES = {"X": 0, "L": 1, "H": 2}


class Protocol:
    def __init__(self, path):
        top = read_stil(path)
        self.signals = []
        self.direction = {}
        for statement in top.one("Signals").block:
            name = unquote(statement.words[0])
            self.signals.append(name)
            self.direction[name] = statement.words[1]
        self.groups = {}
        for statement in top.one("SignalGroups").block:
            self.groups[unquote(statement.words[0])] = [unquote(word) for word in
                                                        statement.words[2].strip("'").replace("+", " ").split()]
        self.inputs = [name for name in self.signals if self.direction[name] == "In"]
        self.outputs = [name for name in self.signals if self.direction[name] == "Out"]
        self.chains = []
        for statement in top.one("ScanStructures").find("ScanChain"):
            self.chains.append({
                "name": unquote(statement.words[1]),
                "in": unquote(statement.one("ScanIn").words[1]),
                "out": unquote(statement.one("ScanOut").words[1]),
                "cells": [unquote(word) for word in statement.one("ScanCells").words[1:]],
                "length": int(statement.one("ScanLength").words[1]),
            })
        self.tables = {}
        for name, table in top.one("Timing").named("WaveformTable").items():
            self.tables[name] = self.read_table(name, table)
        self.procedures = {unquote(item.words[0]): item for item in top.one("Procedures").block}
        self.macros = {unquote(item.words[0]): item for item in top.one("MacroDefs").block}

    def members(self, name):
        if name in self.direction:
            return [name]
        return [signal for part in self.groups[name] for signal in self.members(part)]

    # The bench applies a table as: inputs at 0, outputs strobed, then one pulse on the P signals.
    def read_table(self, name, table):
        period = stil_time(table.one("Period").words[1])
        pulses = set()
        strobes = set()
        for entry in table.one("Waveforms").block:
            for wave in entry.block:
                events = [(stil_time(event.words[0]), event.words[1].split("/")) for event in wave.block]
                for index, character in enumerate(wave.words[0]):
                    timeline = [(moment, options[index] if len(options) > 1 else options[0])
                                for moment, options in events]
                    kinds = [kind for _, kind in timeline]
                    if character == "P":
                        if kinds != ["D", "U", "D"] or timeline[0][0] != 0:
                            raise ReadError(f"WaveformTable {name}: pulse {timeline} is not D-U-D from 0")
                        pulses.add((timeline[1][0], timeline[2][0]))
                    elif character in "HL":
                        strobes.add(timeline[-1][0])
                    elif any(moment != 0 for moment, kind in timeline if kind in "DUN"):
                        raise ReadError(f"WaveformTable {name}: drive of '{character}' not at 0 ns")
        if len(pulses) > 1 or len(strobes) > 1:
            raise ReadError(f"WaveformTable {name}: more than one pulse or strobe time")
        rise, fall = pulses.pop() if pulses else (period / 2, period / 2)
        strobe = strobes.pop() if strobes else rise
        if not strobe <= rise <= fall < period:
            raise ReadError(f"WaveformTable {name}: strobe {strobe}, pulse {rise} to {fall} in {period}")
        return {"period": period, "rise": rise, "fall": fall, "strobe": strobe}


class Runner:
    """Expands procedures into vectors: (table, {signal: character}, label)."""

    def __init__(self, protocol, rng):
        self.protocol = protocol
        self.rng = rng
        self.state = {}
        self.table = None
        self.vectors = []

    def assign(self, statement, data):
        for target, value in assignments(statement).items():
            signals = self.protocol.members(target)
            characters = expand(value)
            if len(characters) != len(signals):
                raise ReadError(f"line {statement.line}: {len(characters)} values for {len(signals)} signals")
            for signal, character in zip(signals, characters):
                if character == "#":
                    character = data[signal].pop(0)
                self.state[signal] = character

    def run(self, procedure, data, label):
        for statement in procedure.block:
            keyword = statement.keyword
            if keyword == "W":
                self.table = unquote(statement.words[1])
            elif keyword in ("C", "F"):
                self.assign(statement, data)
            elif keyword == "V":
                self.assign(statement, data)
                self.emit(f"{label} {unquote(statement.words[0]) if statement.words[0] != 'V' else ''}".strip())
            elif keyword == "Shift":
                vector = statement.one("V")
                shift = 0
                while any(data[signal] for signal in self.protocol.members("_si") + self.protocol.members("_so")):
                    self.assign(vector, data)
                    self.emit(f"{label} shift {shift}")
                    shift += 1
            elif keyword != "Ann":
                raise ReadError(f"line {statement.line}: the bench does not run {keyword}")

    def emit(self, label):
        values = {}
        for signal in self.protocol.inputs:
            character = self.state.get(signal, "N")
            values[signal] = str(self.rng.randint(0, 1)) if character == "N" else character
        for signal in self.protocol.outputs:
            values[signal] = self.state.get(signal, "X")
        self.vectors.append((self.table, values, label))


def write_bench(protocol, vectors, checks, folder):
    tables = sorted(protocol.tables)
    inputs = protocol.inputs
    outputs = protocol.outputs
    width = 2 + 2 * len(inputs) + 2 * len(outputs)
    with open(os.path.join(folder, "vectors.hex"), "w") as handle:
        for table, values, _ in vectors:
            word = tables.index(table)
            for index, signal in enumerate(inputs):
                word |= INPUT_CODES[values[signal]] << (2 + 2 * index)
            for index, signal in enumerate(outputs):
                word |= OUTPUT_CODES[values[signal]] << (2 + 2 * len(inputs) + 2 * index)
            handle.write(f"{word:0{(width + 3) // 4}x}\n")
    with open(os.path.join(folder, "labels.txt"), "w") as handle:
        for index, (_, _, label) in enumerate(vectors):
            handle.write(f"{index} {label}\n")

    # port buses MSB first, as the Signals list them
    ports = {}
    for signal in inputs + outputs:
        bus, index = ("drive", inputs.index(signal)) if signal in inputs else ("sense", outputs.index(signal))
        ports.setdefault(signal.split("[")[0], []).append(f"{bus}[{index}]")
    connections = ",\n    ".join(f".{port} ({bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'})"
                                   for port, bits in ports.items())

    lines = []
    add = lines.append
    add("// Generated by scripts/scan_stil_bench.py from the STIL scan protocol")
    add("`timescale 1ns/1ps")
    add("")
    add("module stil_tb;")
    add("")
    add(f"  localparam int INPUTS = {len(inputs)};")
    add(f"  localparam int OUTPUTS = {len(outputs)};")
    add(f"  localparam int VECTORS = {len(vectors)};")
    add(f"  localparam int WIDTH = {width};")
    add(f"  localparam int CHECK_CELLS_AFTER = {checks['after']};")
    for key in ("period", "rise", "fall", "strobe"):
        values = ", ".join(f"{protocol.tables[table][key]:.4f}" for table in tables)
        add(f"  real {key.upper()} [{len(tables)}] = '{{{values}}};")
    names = ", ".join(f'"{name}"' for name in outputs)
    add(f"  string OUTPUT_NAME [OUTPUTS] = '{{{names}}};")
    add("")
    add("  logic [INPUTS-1:0] drive = '0;")
    add("  wire [OUTPUTS-1:0] sense;")
    add("  logic [WIDTH-1:0] vectors [VECTORS];")
    add("")
    add("  ppmrx dut (")
    add(f"    {connections}")
    add("  );")
    add("")
    add("  int strobes = 0;")
    add("  int mismatches = 0;")
    add("  int cells = 0;")
    add("  int cell_mismatches = 0;")
    add("")
    add("  task automatic check_cell(input bit value, input bit expected, input string name);")
    add("    cells++;")
    add("    if (value !== expected) begin")
    add("      cell_mismatches++;")
    add("      if (cell_mismatches <= 20)")
    add("        $display(\"FAIL cell %s holds %b after the load, %b expected\", name, value, expected);")
    add("    end")
    add("  endtask")
    add("")
    add("  task automatic check_cells();")
    for name, expected in checks["cells"]:
        add(f"    check_cell(dut.\\{name} .Q, 1'b{expected}, \"{name}\");")
    add("  endtask")
    add("")
    add("  initial begin")
    add("    logic [WIDTH-1:0] vector;")
    add("    logic [INPUTS-1:0] level;")
    add("    logic [INPUTS-1:0] pulse;")
    add("    int table_index;")
    add("    logic [1:0] code;")
    add("    $readmemh(\"vectors.hex\", vectors);")
    add("    for (int index = 0; index < VECTORS; index++) begin")
    add("      vector = vectors[index];")
    add("      table_index = int'(vector[1:0]);")
    add("      for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin")
    add("        level[bit_index] = vector[2 + 2 * bit_index +: 2] == 2'd1;")
    add("        pulse[bit_index] = vector[2 + 2 * bit_index +: 2] == 2'd3;")
    add("      end")
    add("      drive = level;")
    add("      #(STROBE[table_index]);")
    add("      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin")
    add("        code = vector[2 + 2 * INPUTS + 2 * bit_index +: 2];")
    add("        if (code != 2'd0) begin")
    add("          strobes++;")
    add("          if (sense[bit_index] !== (code == 2'd2)) begin")
    add("            mismatches++;")
    add("            if (mismatches <= 20)")
    add("              $display(\"FAIL vector %0d: %s is %b, %s expected\", index, OUTPUT_NAME[bit_index],")
    add("                       sense[bit_index], code == 2'd2 ? \"H\" : \"L\");")
    add("          end")
    add("        end")
    add("      end")
    add("      #(RISE[table_index] - STROBE[table_index]);")
    add("      drive = level | pulse;")
    add("      #(FALL[table_index] - RISE[table_index]);")
    add("      drive = level;")
    add("      #(PERIOD[table_index] - FALL[table_index]);")
    add("      if (index == CHECK_CELLS_AFTER)")
    add("        check_cells();")
    add("    end")
    add("    $display(\"vectors %0d, strobes %0d with %0d wrong, cells %0d with %0d wrong\", VECTORS, strobes,")
    add("             mismatches, cells, cell_mismatches);")
    add("    if (mismatches == 0 && cell_mismatches == 0 && strobes > 0 && cells > 0)")
    add("      $display(\"STIL BENCH PASS\");")
    add("    else")
    add("      $display(\"STIL BENCH FAIL\");")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(os.path.join(folder, "stil_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# build and run, with the cell models of the shift simulation
def build_and_run(args, started):
    liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = os.path.join(args.out, "sg13g2_stdcell_typ.v")
    models = [cells, os.path.join(ROOT, "tests/shift/sg13g2_slgcp_1.v"),
              os.path.join(ROOT, "tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"),
              os.path.join(ROOT, "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv")]
    for path in [args.netlist, liberty] + models[1:]:
        if not os.path.isfile(path):
            print(f"STIL RUN FAIL: no file {path}")
            return 2
    if not os.path.isfile(cells):
        result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                                 f"write_verilog -noattr {cells}"], capture_output=True, text=True)
        if result.returncode != 0:
            print(f"STIL RUN FAIL: yosys could not read {liberty}")
            return 2
    build_log = os.path.join(args.out, "build.log")
    with open(build_log, "w") as handle:
        result = subprocess.run(["verilator", "--binary", "--timing", "-j", "1", "--threads", "1", "-CFLAGS", "-O0",
                                 "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
                                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "stil_tb",
                                 "-Mdir", os.path.join(args.out, "obj"), "-o", "stil_sim",
                                 os.path.join(args.out, "stil_tb.sv"), args.netlist] + models,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        print(f"STIL RUN FAIL: Verilator build failed ({build_log})")
        return 2
    built = time.time()
    run_log = os.path.join(args.out, "run.log")
    with open(run_log, "w") as handle:
        subprocess.run([os.path.join(args.out, "obj", "stil_sim"), "+verilator+rand+reset+2", "+verilator+seed+7",
                        "+verilator+error+limit+1000000"],
                       cwd=args.out, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(run_log) as handle:
        log = handle.read().splitlines()
    for line in log:
        if line.startswith(("FAIL", "vectors", "STIL BENCH")):
            print(line)
    # in shift the macros' control pins follow the scan data, which the SRAM models report
    reports = sum(1 for line in log if "A_BIST_EN changed" in line)
    if reports:
        print(f"note: the SRAM models saw A_BIST_EN change without idle edges {reports} times")
    print(f"runtime: {built - started:.0f} s to build, {time.time() - built:.0f} s to run")
    if "STIL BENCH PASS" not in log:
        print(f"STIL RUN FAIL: {run_log}")
        return 1
    print("STIL RUN PASS: test_setup and one load and unload through load_unload")
    return 0


def main():
    options = argparse.ArgumentParser(description=__doc__)
    options.add_argument("stil")
    options.add_argument("netlist")
    options.add_argument("--out", default=os.path.join(ROOT, "build/stil/bench"))
    options.add_argument("--seed", type=int, default=7)
    options.add_argument("--cell-samples", type=int, default=48, help="cells peeked per chain after the load")
    options.add_argument("--write-only", action="store_true", help="write the bench and vectors, build nothing")
    args = options.parse_args()
    args.out = os.path.abspath(args.out)
    started = time.time()
    rng = random.Random(args.seed)

    try:
        protocol = Protocol(args.stil)
        runner = Runner(protocol, rng)
        runner.run(protocol.macros["test_setup"], {}, "test_setup")

        # pattern: every cell gets a random bit; the shorter chains take their pad bits first
        longest = max(chain["length"] for chain in protocol.chains)
        pattern = [[rng.randint(0, 1) for _ in chain["cells"]] for chain in protocol.chains]
        load = {}
        unload = {}
        for chain, bits in zip(protocol.chains, pattern):
            pad = longest - chain["length"]
            load[chain["in"]] = ["0"] * pad + [str(bit) for bit in reversed(bits)]
            unload[chain["out"]] = ["HL"[bit == 0] for bit in reversed(bits)] + ["X"] * pad
        first = {**load, **{chain["out"]: ["X"] * longest for chain in protocol.chains}}
        runner.run(protocol.procedures["load_unload"], first, "load")
        loaded = len(runner.vectors) - 1
        second = {**{chain["in"]: [str(rng.randint(0, 1)) for _ in range(longest)] for chain in protocol.chains},
                  **unload}
        runner.run(protocol.procedures["load_unload"], second, "unload")
    except (ReadError, KeyError, IndexError) as error:
        print(f"STIL RUN FAIL: {type(error).__name__}: {error}")
        return 2

    # cells peeked after the load: both ends, the cells beside a change of clock, and an even spread
    samples = []
    for chain, bits in zip(protocol.chains, pattern):
        length = chain["length"]
        positions = {0, 1, length - 2, length - 1}
        positions |= {round(index * (length - 1) / (args.cell_samples - 1)) for index in range(args.cell_samples)}
        samples.extend((chain["cells"][position], bits[position]) for position in sorted(positions))

    os.makedirs(args.out, exist_ok=True)
    write_bench(protocol, runner.vectors, {"after": loaded, "cells": samples}, args.out)
    print(f"stil bench: {len(runner.vectors)} vectors ({loaded + 1} through the load), {len(samples)} cells peeked, "
          f"written to {args.out}")

    if args.write_only:
        return 0

    try:
        return build_and_run(args, started)
    except (OSError, subprocess.SubprocessError) as error:
        print(f"STIL RUN FAIL: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
