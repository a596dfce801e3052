#!/usr/bin/env python3
"""Hold the STIL scan protocol of ppmrx to the chain order, the RTL's TAP, the SDCs and the shift simulation."""

import argparse
import importlib.util
import os
import re
import sys

from scan_stil_read import ReadError, assignments, expand, read_ports, read_sdc, read_stil, read_tap, stil_time, unquote

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def load_chains_module(path):
    spec = importlib.util.spec_from_file_location("shift_chains", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# clocks in chain order, and the lockup latches with the position of the flop before each
def read_clocks_and_lockups(path):
    clocks = {}
    lockups = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 5:
            raise ReadError(f"{path}: row {number} has {len(row)} fields, 5 expected")
        chain, position, _, clock, lockup = row
        if clock not in clocks.setdefault(int(chain), []):
            clocks[int(chain)].append(clock)
        if lockup != "-":
            lockups.setdefault(int(chain), []).append((lockup, int(position)))
    return clocks, lockups


# signal groups, resolved down to signals
def group_members(groups, name, signals):
    if name in signals:
        return [name]
    if name not in groups:
        raise ReadError(f"no signal or group {name}")
    members = []
    for part in groups[name]:
        members.extend(group_members(groups, part, signals))
    return members


def waveform_events(table, signal, groups, signals):
    """Events of each waveform character of one signal in a WaveformTable: {char: [(time, event)]}."""
    waves = {}
    for entry in table.one("Waveforms").block:
        if signal not in group_members(groups, unquote(entry.words[0]), signals):
            continue
        for wave in entry.block:
            characters = wave.words[0]
            for index, character in enumerate(characters):
                events = []
                for event in wave.block:
                    if len(event.words) != 2:
                        raise ReadError(f"line {event.line}: cannot read the event '{' '.join(event.words)}'")
                    options = event.words[1].split("/")
                    events.append((stil_time(event.words[0]), options[index] if len(options) > 1 else options[0]))
                waves[character] = events
    return waves


class TapModel:
    """IEEE 1149.1 controller with the instruction register of the block's TAP."""

    NEXT = {
        "TEST_LOGIC_RESET": ("RUN_TEST_IDLE", "TEST_LOGIC_RESET"),
        "RUN_TEST_IDLE": ("RUN_TEST_IDLE", "SELECT_DR"),
        "SELECT_DR": ("CAPTURE_DR", "SELECT_IR"),
        "CAPTURE_DR": ("SHIFT_DR", "EXIT1_DR"),
        "SHIFT_DR": ("SHIFT_DR", "EXIT1_DR"),
        "EXIT1_DR": ("PAUSE_DR", "UPDATE_DR"),
        "PAUSE_DR": ("PAUSE_DR", "EXIT2_DR"),
        "EXIT2_DR": ("SHIFT_DR", "UPDATE_DR"),
        "UPDATE_DR": ("RUN_TEST_IDLE", "SELECT_DR"),
        "SELECT_IR": ("CAPTURE_IR", "TEST_LOGIC_RESET"),
        "CAPTURE_IR": ("SHIFT_IR", "EXIT1_IR"),
        "SHIFT_IR": ("SHIFT_IR", "EXIT1_IR"),
        "EXIT1_IR": ("PAUSE_IR", "UPDATE_IR"),
        "PAUSE_IR": ("PAUSE_IR", "EXIT2_IR"),
        "EXIT2_IR": ("SHIFT_IR", "UPDATE_IR"),
        "UPDATE_IR": ("RUN_TEST_IDLE", "SELECT_DR"),
    }

    def __init__(self, tap):
        self.length = tap["length"]
        self.capture = tap["capture"]
        self.reset_value = tap["codes"]["IDCODE"]
        self.reset()

    def reset(self):
        self.state = "TEST_LOGIC_RESET"
        self.shift = 0
        self.instruction = self.reset_value
        self.tdo = 0
        self.tdo_enable = 0

    def rise(self, tms, tdi):
        if self.state == "TEST_LOGIC_RESET":
            self.instruction = self.reset_value
        elif self.state == "CAPTURE_IR":
            self.shift = self.capture
        elif self.state == "SHIFT_IR":
            self.shift = (self.shift >> 1) | (tdi << (self.length - 1))
        elif self.state == "UPDATE_IR":
            self.instruction = self.shift
        self.state = self.NEXT[self.state][tms]

    def fall(self):
        self.tdo = self.shift & 1 if self.state == "SHIFT_IR" else None
        self.tdo_enable = int(self.state in ("SHIFT_IR", "SHIFT_DR"))


def main():
    options = argparse.ArgumentParser(description=__doc__)
    options.add_argument("stil")
    options.add_argument("chains", help="chain order view (chain, position, flop, clock, lockup)")
    options.add_argument("--shift-include", help="chains.svh of a shift simulation run, whose lengths must agree")
    options.add_argument("--top", default=os.path.join(ROOT, "rtl/ppmrx.sv"))
    options.add_argument("--tap", default=os.path.join(ROOT, "rtl/jtag_tap.sv"))
    options.add_argument("--interface", default=os.path.join(ROOT, "doc/interface.rst"))
    options.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    options.add_argument("--shift-bench", default=os.path.join(ROOT, "tests/shift"))
    args = options.parse_args()

    try:
        top = read_stil(args.stil)
        ports = read_ports(args.top)
        tap = read_tap(args.tap)
        sdc = {mode: read_sdc(os.path.join(args.constraints, f"{mode}.sdc")) for mode in ("shift", "capture", "jtag")}
        with open(os.path.join(args.constraints, "common.sdc")) as handle:
            common = handle.read()
        with open(args.stil) as handle:
            head = [handle.readline() for _ in range(3)]
        with open(os.path.join(args.shift_bench, "shift_tb.sv")) as handle:
            bench = handle.read()
        with open(args.interface) as handle:
            interface = handle.read()
        shift_chains = load_chains_module(os.path.join(args.shift_bench, "chains.py"))
        order = shift_chains.read_chain_order(args.chains)
        clocks, lockups = read_clocks_and_lockups(args.chains)
    except (ReadError, OSError, ValueError) as error:
        print(f"STIL CHECK FAIL: cannot run: {error}")
        return 2
    except Exception as error:
        print(f"STIL CHECK FAIL: cannot run: {type(error).__name__}: {error}")
        return 2

    try:
        check(args, top, ports, tap, sdc, common, head, bench, interface, shift_chains, order, clocks, lockups)
    except OSError as error:
        fail(f"cannot run: {error}")
    except (ReadError, KeyError, ValueError, IndexError, TypeError) as error:
        fail(f"the STIL cannot be read: {type(error).__name__}: {error}")

    if failures:
        print(f"STIL CHECK FAIL: {len(failures)} findings in {args.stil}")
        return 1
    print(f"STIL CHECK PASS: {args.stil}")
    return 0


def check(args, top, ports, tap, sdc, common, head, bench, interface, shift_chains, order, clocks, lockups):
    statements = top.block

    # file and header
    if not statements or statements[0].words != ["STIL", "1.0"]:
        fail("the file does not begin with 'STIL 1.0;'")
    if not head[1].startswith("// Generated by"):
        fail("the second line does not say that the file is generated, and by what command")
    header = top.one("Header")
    source = header.find("Source")
    if not source or "scan_stil.py" not in unquote(source[0].words[1]):
        fail("the Header has no Source naming the generating command")

    # signals against the RTL's ports
    signals = {}
    for statement in top.one("Signals").block:
        name = unquote(statement.words[0])
        attributes = [item.keyword for item in statement.block or []]
        signals[name] = (statement.words[1], attributes)
    expected = {name: "In" if direction == "input" else "Out" for name, direction in ports}
    for name in sorted(set(expected) - set(signals)):
        fail(f"port {name} is not among the Signals")
    for name in sorted(set(signals) - set(expected)):
        fail(f"signal {name} is no port of {args.top}")
    for name in sorted(set(expected) & set(signals)):
        if signals[name][0] != expected[name]:
            fail(f"signal {name} is {signals[name][0]}, the port is {expected[name]}")

    groups = {}
    group_attributes = {}
    for statement in top.one("SignalGroups").block:
        name = unquote(statement.words[0])
        if statement.words[1] != "=":
            raise ReadError(f"line {statement.line}: cannot read the group {name}")
        groups[name] = re.findall(r'"([^"]+)"', statement.words[2])
        group_attributes[name] = [item.keyword for item in statement.block or []]
    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    if sorted(group_members(groups, "all_inputs", signals)) != sorted(inputs):
        fail("group all_inputs is not every input port")
    if sorted(group_members(groups, "all_outputs", signals)) != sorted(outputs):
        fail("group all_outputs is not every output port")
    print(f"signals: {len(signals)} ({len(inputs)} in, {len(outputs)} out) against {len(ports)} port bits of "
          f"{os.path.relpath(args.top)}")

    # chains against the chain order view, as the shift simulation reads it
    chains = top.one("ScanStructures").find("ScanChain")
    if len(chains) != shift_chains.CHAINS or len(order) != shift_chains.CHAINS:
        fail(f"{len(chains)} ScanChains, {len(order)} chains in the chain order view, "
             f"{shift_chains.CHAINS} in the shift simulation")
    scan_in_group = group_members(groups, "_si", signals)
    scan_out_group = group_members(groups, "_so", signals)
    if group_attributes.get("_si") != ["ScanIn"] or group_attributes.get("_so") != ["ScanOut"]:
        fail("groups _si and _so do not carry ScanIn and ScanOut")
    shift_lengths = None
    if args.shift_include:
        with open(args.shift_include) as handle:
            found = re.search(r"CHAIN_LENGTH\s*\[\d+\]\s*=\s*'\{([0-9,\s]+)\}", handle.read())
        if not found:
            raise ReadError(f"no CHAIN_LENGTH in {args.shift_include}")
        shift_lengths = [int(value) for value in found.group(1).split(",")]
    for index, statement in enumerate(chains):
        chain = int(re.fullmatch(r"chain(\d+)", unquote(statement.words[1])).group(1))
        if chain != index:
            fail(f"ScanChain {index} is named chain{chain}")
        label = f"chain{chain}"
        scan_in = unquote(statement.one("ScanIn").words[1])
        scan_out = unquote(statement.one("ScanOut").words[1])
        length = int(statement.one("ScanLength").words[1])
        cells = [unquote(word) for word in statement.one("ScanCells").words[1:]]
        masters = [unquote(word) for word in statement.one("ScanMasterClock").words[1:]]
        enable = unquote(statement.one("ScanEnable").words[1])
        if scan_in != f"scan_in[{chain}]" or "ScanIn" not in signals.get(scan_in, ("", []))[1]:
            fail(f"{label} ScanIn is {scan_in}, scan_in[{chain}] with the ScanIn attribute expected")
        if scan_out != f"scan_out[{chain}]" or "ScanOut" not in signals.get(scan_out, ("", []))[1]:
            fail(f"{label} ScanOut is {scan_out}, scan_out[{chain}] with the ScanOut attribute expected")
        if scan_in_group[chain] != scan_in or scan_out_group[chain] != scan_out:
            fail(f"{label}: _si and _so give {scan_in_group[chain]} and {scan_out_group[chain]} at its position, "
                 f"the ScanChain {scan_in} and {scan_out}")
        if enable != "scan_en":
            fail(f"{label} ScanEnable is {enable}")
        if chain >= len(order):
            continue
        if length != len(order[chain]):
            fail(f"{label} ScanLength is {length}, the chain order view has {len(order[chain])} cells")
        if len(cells) != length:
            fail(f"{label} lists {len(cells)} ScanCells against a ScanLength of {length}")
        moved = sum(1 for ours, theirs in zip(cells, order[chain]) if ours != theirs)
        if moved:
            first = next(position for position, (ours, theirs) in enumerate(zip(cells, order[chain])) if ours != theirs)
            fail(f"{label}: {moved} ScanCells differ from the chain order view, the first at position {first}")
        if shift_lengths is not None and (chain >= len(shift_lengths) or shift_lengths[chain] != length):
            fail(f"{label} ScanLength is {length}, the shift simulation ran with "
                 f"{shift_lengths[chain] if chain < len(shift_lengths) else 'no length'}")
        if masters != clocks[chain]:
            fail(f"{label} ScanMasterClock is {' '.join(masters)}, the chain order view has {' '.join(clocks[chain])}")
        noted = []
        for note in statement.find("Ann"):
            found = re.match(r"lockup (\S+) between cells (\d+) \((\w+)\) and (\d+) \((\w+)\)", note.words[1])
            if found:
                noted.append((found.group(1), int(found.group(2))))
        if noted != lockups.get(chain, []):
            fail(f"{label}: lockup latches noted {noted}, the chain order view has {lockups.get(chain, [])}")
    lengths = [len(names) for names in order]
    print(f"chains: {len(chains)}, lengths {' '.join(map(str, lengths))} in {args.chains}, "
          f"lockups {sum(len(items) for items in lockups.values())}; shift simulation lengths "
          + (" ".join(map(str, shift_lengths)) + f" in {args.shift_include}" if shift_lengths is not None
             else "not compared (no --shift-include)"))

    # clocks against the SDCs and the shift bench
    tables = top.one("Timing").named("WaveformTable")
    shift_periods, shift_cases = sdc["shift"]
    capture_periods, capture_cases = sdc["capture"]
    tck_periods = {sdc[mode][0]["tck"] for mode in sdc}
    half_periods = re.search(r"always\s+#([0-9.]+)\s+begin\s+clk\s*=\s*~clk;\s*hclk\s*=\s*~hclk;", bench)
    tck_half = re.search(r"always\s+#([0-9.]+)\s+tck\s*=\s*~tck;", bench)
    if not half_periods or not tck_half:
        raise ReadError("cannot find the clock generators of shift_tb.sv")
    wanted = {
        "shift": [shift_periods["clk"], shift_periods["hclk"], 2 * float(half_periods.group(1))],
        "capture_clk": [capture_periods["clk"]],
        "capture_hclk": [capture_periods["hclk"]],
        "tap": sorted(tck_periods) + [2 * float(tck_half.group(1))],
    }
    for name, periods in wanted.items():
        if name not in tables:
            fail(f"no WaveformTable {name}")
            continue
        period = stil_time(tables[name].one("Period").words[1])
        if any(abs(period - value) > 1e-6 for value in periods):
            fail(f"WaveformTable {name} has a period of {period:g} ns, the SDCs and the shift bench use "
                 f"{', '.join(f'{value:g}' for value in periods)}")

    def pulse(table, clock):
        events = waveform_events(tables[table], clock, groups, signals).get("P")
        if not events or [event for _, event in events] != ["D", "U", "D"]:
            fail(f"{clock} has no return-to-zero pulse P in WaveformTable {table}")
            return None
        times = [time for time, _ in events]
        if not times[0] <= times[1] < times[2] < stil_time(tables[table].one("Period").words[1]):
            fail(f"the {clock} pulse of WaveformTable {table} does not fit in its period")
        return times

    def strobe(table, signal):
        events = waveform_events(tables[table], signal, groups, signals).get("H")
        return events[-1][0] if events else None

    budget = re.search(r"set scan_budget \[expr \{([0-9.]+) \*", common)
    jtag_budget = re.search(r"set jtag_budget \[expr \{([0-9.]+) \*", common)
    if not budget or not jtag_budget:
        raise ReadError("cannot find the scan and JTAG port budgets in common.sdc")
    if "shift" in tables:
        period = shift_periods["clk"]
        clk_pulse = pulse("shift", "clk")
        hclk_pulse = pulse("shift", "hclk")
        if clk_pulse and hclk_pulse and clk_pulse != hclk_pulse:
            fail(f"clk and hclk are not in phase in WaveformTable shift ({clk_pulse} and {hclk_pulse})")
        inside = (1 - float(budget.group(1))) * period
        applied = max(time for time, _ in waveform_events(tables["shift"], "scan_in[0]", groups, signals)["0"])
        sampled = strobe("shift", "scan_out[0]")
        if clk_pulse and clk_pulse[1] - applied < inside - 1e-6:
            fail(f"scan_in leads the shift pulse by {clk_pulse[1] - applied:g} ns, the shift SDC leaves {inside:g} ns")
        if clk_pulse and (sampled is None or not clk_pulse[1] - period + inside <= sampled < clk_pulse[1]):
            fail(f"scan_out is strobed at {sampled} ns, outside {clk_pulse[1] - period + inside:g} to "
                 f"{clk_pulse[1]:g} ns that the shift SDC allows")
    for clock in ("clk", "hclk"):
        table = f"capture_{clock}"
        if table in tables:
            times = pulse(table, clock)
            if times and abs((times[2] - times[1]) - capture_periods[clock] / 2) > 1e-6:
                fail(f"the {clock} pulse of {table} is {times[2] - times[1]:g} ns high, the capture SDC has half "
                     f"of {capture_periods[clock]:g} ns")
    if "tap" in tables:
        period = min(tck_periods)
        tck_pulse = pulse("tap", "tck")
        inside = (1 - float(jtag_budget.group(1))) * period
        applied = max(time for time, _ in waveform_events(tables["tap"], "jtag_tms", groups, signals)["0"])
        sampled = strobe("tap", "jtag_tdo")
        if tck_pulse and tck_pulse[1] - applied < inside - 1e-6:
            fail(f"jtag_tms leads tck by {tck_pulse[1] - applied:g} ns, the SDCs leave {inside:g} ns")
        # TDO is launched on the falling edge, half a period before the rising edge that its budget counts from
        if tck_pulse and (sampled is None or not tck_pulse[2] - period + inside - period / 2 <= sampled < tck_pulse[2]):
            fail(f"jtag_tdo is strobed at {sampled} ns, outside what the JTAG budget allows")
    print(f"clocks: shift {shift_periods['clk']:g} ns (clk and hclk), capture clk {capture_periods['clk']:g} ns and "
          f"hclk {capture_periods['hclk']:g} ns, tck {min(tck_periods):g} ns, against the SDCs and shift_tb.sv")

    # held pins and scan_en in every procedure, against the test modes' SDCs
    procedures = {unquote(statement.words[0]): statement for statement in top.one("Procedures").block}
    mode_of = {"load_unload": ("shift", shift_cases)}
    for name in procedures:
        if name.startswith("capture") or name.startswith("launch_capture"):
            mode_of[name] = ("capture", capture_cases)
    if "load_unload" not in procedures or len(mode_of) < 2:
        fail("no load_unload or capture procedure")
    for name, (mode, cases) in mode_of.items():
        if name not in procedures:
            continue
        fixed = {}
        for statement in procedures[name].find("F"):
            fixed.update(assignments(statement))
        # values before the first vector that takes pattern data, with the fixed ones on top
        state = {}
        for statement in procedures[name].block:
            if statement.keyword == "Shift":
                break
            if statement.keyword in ("C", "V"):
                for target, data in assignments(statement).items():
                    for signal, value in zip(group_members(groups, target, signals), expand(data)):
                        if value != "#":
                            state[signal] = value
        state.update(fixed)
        for port, value in cases.items():
            if port == "scan_en":
                if state.get(port) != str(value):
                    fail(f"procedure {name} sets scan_en to {state.get(port)}, the {mode} SDC holds it at {value}")
            elif fixed.get(port) != str(value):
                fail(f"procedure {name} does not hold {port} at {value} as the {mode} SDC does")
        if fixed.get("tck") != "0":
            fail(f"procedure {name} does not hold tck low, so the TAP could leave SCAN_MODE")
    load = procedures.get("load_unload")
    if load is not None:
        shift = load.one("Shift")
        vector = assignments(shift.one("V"))
        if vector.get("clk") != "P" or vector.get("hclk") != "P":
            fail("the Shift vector of load_unload does not pulse both clk and hclk")
        if expand(vector.get("_si", "")) != "#" * len(chains) or expand(vector.get("_so", "")) != "#" * len(chains):
            fail("the Shift vector of load_unload does not take one bit per chain on _si and _so")
    for name, procedure in procedures.items():
        pulsed = set()
        for statement in procedure.block:
            if statement.keyword == "V":
                pulsed |= {target for target, data in assignments(statement).items() if data == "P"}
        if name != "load_unload" and {"clk", "hclk"} <= pulsed:
            fail(f"procedure {name} pulses both clk and hclk, which are asynchronous in capture")
    print(f"held pins: {', '.join(f'{port} {value}' for port, value in sorted(shift_cases.items()))} in load_unload, "
          f"and the capture SDC's in {len(mode_of) - 1} capture procedures")

    # bench: same instruction, and the resets and scan_en set as the protocol sets them
    bench_code = re.search(r"localparam\s+logic\s+\[\d+:0\]\s+SCAN_MODE\s*=\s*\d+'b([01]+)", bench)
    if not bench_code or int(bench_code.group(1), 2) != tap["codes"]["SCAN_MODE"]:
        fail(f"shift_tb.sv loads SCAN_MODE as {bench_code.group(1) if bench_code else 'nothing'}, "
             f"the TAP's code is {tap['codes']['SCAN_MODE']:b}")
    entry = bench.find("load_instruction(SCAN_MODE")
    body = bench[entry:bench.find("shift_all();", entry)]
    before = bench[bench.find("initial begin"):entry]
    if entry < 0 or not body:
        raise ReadError("cannot find the load of SCAN_MODE and the shift in shift_tb.sv")
    for port in ("trst_n", "rst_n", "ahb_hresetn"):
        if not re.search(rf"\b{port}\s*=\s*1'b1", before) or re.search(rf"\b{port}\s*=\s*1'b0", body):
            fail(f"shift_tb.sv does not hold {port} high from SCAN_MODE through the shift")
    if not re.search(r"\bscan_en\s*=\s*1'b1", body):
        fail("shift_tb.sv does not set scan_en before the shift")
    documented = re.search(r"0b([01]+)\s*\n\s*- ``SCAN_MODE``", interface)
    if not documented or int(documented.group(1), 2) != tap["codes"]["SCAN_MODE"]:
        fail("the interface specification does not give the TAP's SCAN_MODE code")

    # test_setup: run its vectors through a model of the TAP
    macros = {unquote(statement.words[0]): statement for statement in top.one("MacroDefs").block}
    if "test_setup" not in macros:
        fail("no test_setup macro")
        return
    model = TapModel(tap)
    state = {}
    strobes = 0
    for statement in macros["test_setup"].block:
        if statement.keyword not in ("C", "F", "V"):
            continue
        for target, data in assignments(statement).items():
            for signal, value in zip(group_members(groups, target, signals), expand(data)):
                state[signal] = value
        if statement.keyword != "V":
            continue
        for signal, value in (("jtag_tdo", model.tdo), ("jtag_tdo_en", model.tdo_enable)):
            expected_value = state.get(signal, "X")
            if expected_value in "HL":
                strobes += 1
                if value != (1 if expected_value == "H" else 0):
                    fail(f"test_setup line {statement.line}: {signal} strobed {expected_value}, the TAP gives {value}")
        if state.get("trst_n") == "0":
            model.reset()
            continue
        if state.get("tck") == "P":
            model.rise(int(state["jtag_tms"]), int(state["jtag_tdi"]))
            model.fall()
    final = {port: state.get(port) for port in ("trst_n", "rst_n", "ahb_hresetn", "tck")}
    if model.instruction != tap["codes"]["SCAN_MODE"] or model.state != "RUN_TEST_IDLE":
        fail(f"test_setup leaves the TAP in {model.state} with instruction {model.instruction:0{tap['length']}b}, "
             f"SCAN_MODE {tap['codes']['SCAN_MODE']:0{tap['length']}b} in RUN_TEST_IDLE expected")
    if final != {"trst_n": "1", "rst_n": "1", "ahb_hresetn": "1", "tck": "0"}:
        fail(f"test_setup ends with {final}, the resets high and tck low expected")
    print(f"test_setup: TAP in {model.state} with instruction {model.instruction:0{tap['length']}b} "
          f"(SCAN_MODE in {os.path.relpath(args.tap)}), {strobes} TDO strobes agree with Capture-IR")


if __name__ == "__main__":
    sys.exit(main())
