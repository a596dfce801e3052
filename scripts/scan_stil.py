#!/usr/bin/env python3
"""Write the scan protocol of ppmrx in STIL from the chain order view, the RTL's ports and TAP, and the SDCs."""

import argparse
import os
import sys

from scan_stil_read import ReadError, read_ports, read_sdc, read_tap

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# The scan and JTAG ports have 40% of their clock's period outside the block, in every mode's SDC.
PORT_BUDGET = 0.4


def read_chains(path):
    chains = {}
    with open(path) as handle:
        line = handle.readline()
        while line.startswith("#"):
            line = handle.readline()
        header = line.rstrip("\n").split("\t")
        if header != ["chain", "position", "flop", "clock", "lockup"]:
            raise ReadError(f"{path} does not start with the chain order header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, flop, clock, lockup = fields
            cells = chains.setdefault(int(chain), [])
            if int(position) != len(cells):
                raise ReadError(f"{path}:{number}: position {position} of chain {chain} out of order")
            cells.append((flop.replace("\\", ""), clock, lockup))
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise ReadError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for chain, cells in chains.items():
        for index, (_, clock, lockup) in enumerate(cells):
            changes = index + 1 < len(cells) and cells[index + 1][1] != clock
            if changes != (lockup != "-"):
                raise ReadError(f"{path}: chain {chain} position {index}: lockup '{lockup}' where the clock "
                                f"{'changes' if changes else 'stays'}")
    return [chains[chain] for chain in range(len(chains))]


def quoted(name):
    return f'"{name}"'


def time(value):
    return f"'{value:.4f}".rstrip("0").rstrip(".") + "ns'"


def group(names, indent):
    lines = []
    line = []
    for name in names:
        line.append(quoted(name))
        if len(line) == 8:
            lines.append(" + ".join(line))
            line = []
    if line:
        lines.append(" + ".join(line))
    return "'" + (" +\n" + " " * indent).join(lines) + "'"


def settings(values):
    return " ".join(f"{quoted(name)}={value};" for name, value in values.items())


def repeat(text):
    if len(set(text)) == 1:
        return f"\\r{len(text)} {text[0]}"
    return text


def main():
    options = argparse.ArgumentParser(description=__doc__)
    options.add_argument("chains", help="chain order view (chain, position, flop, clock, lockup)")
    options.add_argument("out", help="STIL file to write")
    options.add_argument("--top", default=os.path.join(ROOT, "rtl/ppmrx.sv"))
    options.add_argument("--tap", default=os.path.join(ROOT, "rtl/jtag_tap.sv"))
    options.add_argument("--shift-sdc", default=os.path.join(ROOT, "constraints/shift.sdc"))
    options.add_argument("--capture-sdc", default=os.path.join(ROOT, "constraints/capture.sdc"))
    options.add_argument("--make-target", help="make target to name in the header")
    args = options.parse_args()

    try:
        chains = read_chains(args.chains)
        ports = read_ports(args.top)
        tap = read_tap(args.tap)
        shift_periods, shift_cases = read_sdc(args.shift_sdc)
        capture_periods, capture_cases = read_sdc(args.capture_sdc)
    except (ReadError, OSError) as error:
        print(f"scan_stil: {error}")
        return 1

    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    scan_in = [f"scan_in[{chain}]" for chain in range(len(chains))]
    scan_out = [f"scan_out[{chain}]" for chain in range(len(chains))]
    for name in scan_in + scan_out + ["clk", "hclk", "tck", "scan_en", "trst_n", "jtag_tms", "jtag_tdi", "jtag_tdo",
                                      "jtag_tdo_en"]:
        if name not in inputs + outputs:
            print(f"scan_stil: {args.top} has no port {name}")
            return 1

    # held pins: what both test SDCs hold, and the idle TAP
    held = {port: value for port, value in shift_cases.items() if port != "scan_en"}
    if held != {port: value for port, value in capture_cases.items() if port != "scan_en"}:
        print(f"scan_stil: {args.shift_sdc} and {args.capture_sdc} hold different pins")
        return 1
    if shift_cases.get("scan_en") != 1 or capture_cases.get("scan_en") != 0:
        print("scan_stil: scan_en is not held 1 in shift and 0 in capture by the SDCs")
        return 1
    held.update({"tck": 0, "jtag_tms": 0})

    if shift_periods["clk"] != shift_periods["hclk"]:
        print("scan_stil: clk and hclk have different periods in shift")
        return 1
    shift_period = shift_periods["clk"]
    tck_period = shift_periods["tck"]

    # ports in buses, MSB first
    buses = {}
    for name in inputs + outputs:
        if "[" in name:
            buses.setdefault(name.split("[")[0], []).append(name)

    code = tap["codes"]["SCAN_MODE"]
    length = tap["length"]
    code_bits = [(code >> bit) & 1 for bit in range(length)]
    capture_bits = [(tap["capture"] >> bit) & 1 for bit in range(length)]
    command = f"python3 scripts/scan_stil.py {args.chains} {args.out}"
    if args.make_target:
        command = f"make {args.make_target}, which runs {command}"

    out = []
    write = out.append

    write("STIL 1.0;")
    write(f"// Generated by {command}")
    write("// from the chain order view, rtl/ppmrx.sv, rtl/jtag_tap.sv and the shift and capture SDCs. Do not edit.")
    write("")
    write("Header {")
    write('  Title "ppmrx scan protocol";')
    write(f'  Source "{command}";')
    write(f"  Ann {{* chain order {os.path.basename(args.chains)}: {len(chains)} chains, "
          f"{sum(len(cells) for cells in chains)} scan cells *}}")
    write("}")
    write("")

    # signals
    write("Signals {")
    for name in inputs:
        write(f"  {quoted(name)} In" + (" { ScanIn; }" if name in scan_in else ";"))
    for name in outputs:
        write(f"  {quoted(name)} Out" + (" { ScanOut; }" if name in scan_out else ";"))
    write("}")
    write("")

    write("SignalGroups {")
    write(f"  \"all_inputs\" = {group(inputs, 4)};")
    write(f"  \"all_outputs\" = {group(outputs, 4)};")
    write("  \"all_ports\" = '\"all_inputs\" + \"all_outputs\"';")
    write("  \"_pi\" = '\"all_inputs\"';")
    write("  \"_po\" = '\"all_outputs\"';")
    write(f"  \"_si\" = {group(scan_in, 4)} {{ ScanIn; }}")
    write(f"  \"_so\" = {group(scan_out, 4)} {{ ScanOut; }}")
    write(f"  \"_held\" = {group(sorted(held), 4)};")
    for bus, names in buses.items():
        if bus not in ("scan_in", "scan_out"):
            write(f"  {quoted(bus)} = {group(names, 4)};")
    write("}")
    write("")

    # chains
    write("ScanStructures {")
    for chain, cells in enumerate(chains):
        clocks = []
        for _, clock, _ in cells:
            if clock not in clocks:
                clocks.append(clock)
        write(f"  ScanChain \"chain{chain}\" {{")
        write(f"    ScanLength {len(cells)};")
        write(f"    ScanIn {quoted(scan_in[chain])};")
        write(f"    ScanOut {quoted(scan_out[chain])};")
        write("    ScanEnable \"scan_en\";")
        write(f"    ScanMasterClock {' '.join(quoted(clock) for clock in clocks)};")
        for index, (_, clock, lockup) in enumerate(cells):
            if lockup != "-":
                write(f"    Ann {{* lockup {lockup} between cells {index} ({clock}) and {index + 1} "
                      f"({cells[index + 1][1]}), open while {clock} is low *}}")
        write("    ScanCells")
        for flop, _, _ in cells:
            write(f"      {quoted(flop)}")
        write("    ;")
        write("  }")
    write("}")
    write("")

    # Timing. Inputs change at the start of a cycle and outputs are strobed before the pulse, so that a
    # vector's inputs are taken by its own pulse.
    rise = (1 - PORT_BUDGET) * shift_period
    tck_rise = (1 - PORT_BUDGET) * tck_period
    input_waves = "\"all_inputs\" { 01N { '0ns' D/U/N; } }"
    write("Timing {")
    write("  WaveformTable \"shift\" {")
    write(f"    Period {time(shift_period)};")
    write("    Waveforms {")
    write(f"      {input_waves}")
    write(f"      \"all_outputs\" {{ XHL {{ '0ns' X; {time(shift_period / 2)} X/H/L; }} }}")
    for clock in ("clk", "hclk"):
        write(f"      {quoted(clock)} {{ P {{ '0ns' D; {time(rise)} U; {time(0.95 * shift_period)} D; }} }}")
    write("    }")
    # The pulse is narrower than the SDC's half period, so that the inputs lead it and scan_out is strobed
    # after it by the 60% of the period that the port budgets leave inside the block.
    write(f"    Ann {{* clk and hclk in phase at {shift_period:g} ns as in the shift SDC, inputs {rise:g} ns ahead "
          f"of the pulse, scan_out strobed {shift_period / 2 - rise + shift_period:g} ns after the previous pulse *}}")
    write("  }")
    for clock in ("clk", "hclk"):
        period = capture_periods[clock]
        write(f"  WaveformTable \"capture_{clock}\" {{")
        write(f"    Period {time(period)};")
        write("    Waveforms {")
        write(f"      {input_waves}")
        write("      \"all_outputs\" { X { '0ns' X; } }")
        write(f"      {quoted(clock)} {{ P {{ '0ns' D; {time(0.2 * period)} U; {time(0.7 * period)} D; }} }}")
        write("    }")
        write(f"    Ann {{* at-speed {clock} pulse, {period:g} ns as in the capture SDC *}}")
        write("  }")
    write("  WaveformTable \"tap\" {")
    write(f"    Period {time(tck_period)};")
    write("    Waveforms {")
    write(f"      {input_waves}")
    write(f"      \"all_outputs\" {{ XHL {{ '0ns' X; {time(PORT_BUDGET * tck_period)} X/H/L; }} }}")
    write(f"      \"tck\" {{ P {{ '0ns' D; {time(tck_rise)} U; {time(0.9 * tck_period)} D; }} }}")
    write("    }")
    write("  }")
    write("}")
    write("")

    # procedures
    undriven = f"C {{ \"all_inputs\"={repeat('N' * len(inputs))}; \"all_outputs\"={repeat('X' * len(outputs))}; }}"
    fixed = settings(dict(sorted(held.items())))
    chain_hashes = repeat("#" * len(chains))
    write("Procedures {")
    write("  \"load_unload\" {")
    write("    W \"shift\";")
    write(f"    {undriven}")
    write("    C { \"clk\"=0; \"hclk\"=0; \"scan_en\"=1; }")
    write(f"    F {{ {fixed} }}")
    write("    \"scan_enable\": V { \"scan_en\"=1; \"clk\"=0; \"hclk\"=0; }")
    write(f"    Shift {{ V {{ \"_si\"={chain_hashes}; \"_so\"={chain_hashes}; \"clk\"=P; \"hclk\"=P; }} }}")
    write("  }")

    # clk and hclk are asynchronous in capture, so no procedure pulses both
    pi_hashes = repeat("#" * len(inputs))
    po_hashes = repeat("#" * len(outputs))
    captures = [("capture", None, 0), ("capture_clk", "clk", 1), ("capture_hclk", "hclk", 1),
                ("launch_capture_clk", "clk", 2), ("launch_capture_hclk", "hclk", 2)]
    for name, clock, pulses in captures:
        write(f"  {quoted(name)} {{")
        write("    W \"shift\";")
        write(f"    {undriven}")
        write("    C { \"clk\"=0; \"hclk\"=0; }")
        write(f"    F {{ {fixed} \"scan_en\"=0; }}")
        write(f"    \"forcePI\": V {{ \"_pi\"={pi_hashes}; }}")
        if pulses < 2:
            write(f"    \"measurePO\": V {{ \"_po\"={po_hashes}; }}")
            write(f"    C {{ \"_po\"={repeat('X' * len(outputs))}; }}")
        if clock:
            write(f"    W \"capture_{clock}\";")
        if pulses == 1:
            write(f"    \"capture\": V {{ {quoted(clock)}=P; }}")
        if pulses == 2:
            write(f"    Ann {{* launch and capture {capture_periods[clock]:g} ns apart, inputs held and outputs "
                  f"not strobed *}}")
            write(f"    \"launch\": V {{ {quoted(clock)}=P; }}")
            write(f"    \"capture\": V {{ {quoted(clock)}=P; }}")
        write("  }")
    write("}")
    write("")

    # test_setup: SCAN_MODE through the TAP, which then holds test_mode while tck stays low
    setup = {**held, "trst_n": 0, "jtag_tms": 1, "jtag_tdi": 0, "clk": 0, "hclk": 0, "scan_en": 0}
    code_text = "".join(str(bit) for bit in reversed(code_bits))
    write("MacroDefs {")
    write("  \"test_setup\" {")
    write("    W \"tap\";")
    write(f"    Ann {{* SCAN_MODE 0b{code_text}: {length}-bit instruction register, shifted in least significant "
          f"bit first; Capture-IR gives 0b{''.join(str(bit) for bit in reversed(capture_bits))} *}}")
    write(f"    {undriven}")
    write(f"    C {{ {settings(setup)} }}")
    write("    \"test_logic_reset\": V { \"trst_n\"=0; }")
    write("    \"run_test_idle\": V { \"trst_n\"=1; \"jtag_tms\"=0; \"tck\"=P; }")
    write("    \"select_dr\": V { \"jtag_tms\"=1; \"tck\"=P; }")
    write("    \"select_ir\": V { \"jtag_tms\"=1; \"tck\"=P; }")
    write("    \"capture_ir\": V { \"jtag_tms\"=0; \"tck\"=P; }")
    write("    \"shift_ir\": V { \"jtag_tms\"=0; \"tck\"=P; }")
    # TDO is strobed ahead of the pulse, so each vector sees the captured bit of its own index
    for bit in range(length):
        tms = 1 if bit == length - 1 else 0
        expected = "H" if capture_bits[bit] else "L"
        write(f"    \"ir_bit{bit}\": V {{ \"jtag_tms\"={tms}; \"jtag_tdi\"={code_bits[bit]}; \"tck\"=P; "
              f"\"jtag_tdo\"={expected}; \"jtag_tdo_en\"=H; }}")
    write("    \"update_ir\": V { \"jtag_tms\"=1; \"jtag_tdi\"=0; \"tck\"=P; \"jtag_tdo\"=X; \"jtag_tdo_en\"=L; }")
    write("    \"scan_mode\": V { \"jtag_tms\"=0; \"tck\"=P; }")
    write("    \"tap_idle\": V { \"tck\"=0; }")
    write("  }")
    write("}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"scan_stil: {args.out}: {len(chains)} chains, lengths {' '.join(str(len(cells)) for cells in chains)}, "
          f"SCAN_MODE 0b{code_text}, shift {shift_period:g} ns, capture clk {capture_periods['clk']:g} ns "
          f"hclk {capture_periods['hclk']:g} ns, tck {tck_period:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
