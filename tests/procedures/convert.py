#!/usr/bin/env python3
"""Convert the hand-off test procedures (SVF, AHB-Lite access list) into the vectors that procedure_tb replays."""

import argparse
import math
import re
import sys
from collections import deque

# TAP states as SVF names them, with the next state for TMS 0 and TMS 1
NEXT = {
    "RESET": ("IDLE", "RESET"),
    "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"),
    "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"),
    "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"),
    "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"),
    "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = ("RESET", "IDLE", "DRPAUSE", "IRPAUSE")

# pins that a PIO statement may name, with their bit in the bench's drive or compare vector
PIO_INPUTS = {"rst_n": 0, "ahb_hresetn": 1, "scan_en": 2}
PIO_OUTPUTS = {"out_valid": 0, "out_last": 1, "out_crc_fail": 2, "ahb_hreadyout": 3, "ahb_hresp": 4,
               "ahb_irq": 5, "jtag_tdo_en": 6}
PIO_OUTPUTS.update({f"scan_out[{k}]": 7 + k for k in range(8)})

MBIST_INSTRUCTION = 0b1000
MBIST_BITS = 136
MAX_SCAN_BITS = 1024


class ProcedureError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")


def shortest_path(start, goal):
    """TMS values from start to goal, fewest cycles first."""
    if start == goal:
        return []
    seen = {start: None}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        for tms in (0, 1):
            following = NEXT[state][tms]
            if following not in seen:
                seen[following] = (state, tms)
                if following == goal:
                    path = []
                    while following != start:
                        following, tms = seen[following]
                        path.append(tms)
                    return path[::-1]
                queue.append(following)
    raise ValueError(f"no path from {start} to {goal}")


def svf_statements(text):
    """Yield (line, tokens) per statement, with comments removed and each parenthesised field as one token."""
    line = 1
    start = None
    body = []
    depth = 0
    position = 0
    while position < len(text):
        char = text[position]
        if depth == 0 and (char == "!" or text.startswith("//", position)):
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        if char == "\n":
            line += 1
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth < 0:
                raise ProcedureError(line, "unbalanced ')'")
        if char == ";" and depth == 0:
            statement = "".join(body).strip()
            if statement:
                yield start, tokenize(start, statement)
            body = []
            start = None
        else:
            if start is None and not char.isspace():
                start = line
            body.append(char)
        position += 1
    if "".join(body).strip():
        raise ProcedureError(start, "statement without ';' at the end of the file")


def tokenize(line, statement):
    tokens = []
    for match in re.finditer(r"\(([^()]*)\)|([^\s()]+)", statement):
        if match.group(1) is not None:
            tokens.append("(" + " ".join(match.group(1).split()) + ")")
        else:
            tokens.append(match.group(2).upper())
    if not tokens:
        raise ProcedureError(line, "empty statement")
    return tokens


def hex_field(line, token, length):
    if not (token.startswith("(") and token.endswith(")")):
        raise ProcedureError(line, f"expected a hex field in parentheses, found {token}")
    digits = token[1:-1].replace(" ", "")
    if not re.fullmatch(r"[0-9A-Fa-f]+", digits):
        raise ProcedureError(line, f"not a hex value: {digits}")
    value = int(digits, 16)
    if value >> length:
        raise ProcedureError(line, f"value 0x{digits} does not fit in {length} bits")
    return value


class ScanData:
    """One of SIR, SDR, HIR, TIR, HDR, TDR with the fields that carry over to the next scan of its kind."""

    def __init__(self):
        self.length = 0
        self.tdi = 0
        self.tdo = None
        self.mask = 0
        self.smask = 0

    def update(self, line, tokens, allow_zero):
        if len(tokens) < 2 or not tokens[1].isdigit():
            raise ProcedureError(line, f"{tokens[0]} needs a length")
        length = int(tokens[1])
        if length == 0 and not allow_zero:
            raise ProcedureError(line, f"{tokens[0]} of zero length")
        if length > MAX_SCAN_BITS:
            raise ProcedureError(line, f"{tokens[0]} of {length} bits, the bench takes {MAX_SCAN_BITS} at most")
        fields = {}
        rest = tokens[2:]
        if len(rest) % 2:
            raise ProcedureError(line, f"{tokens[0]}: field without a value")
        for name, value in zip(rest[0::2], rest[1::2]):
            if name not in ("TDI", "TDO", "MASK", "SMASK") or name in fields:
                raise ProcedureError(line, f"{tokens[0]}: unexpected field {name}")
            fields[name] = hex_field(line, value, length)
        same = length == self.length
        if "TDI" in fields:
            self.tdi = fields["TDI"]
        elif not same and length > 0:
            raise ProcedureError(line, f"{tokens[0]}: TDI is needed when the length changes")
        self.mask = fields.get("MASK", self.mask if same else (1 << length) - 1)
        self.smask = fields.get("SMASK", self.smask if same else (1 << length) - 1)
        self.tdo = fields.get("TDO")
        self.length = length


class SvfConverter:
    def __init__(self, tck_ns):
        self.tck_ns = tck_ns
        self.state = "RESET"
        self.trst_on = False
        self.end_ir = "IDLE"
        self.end_dr = "IDLE"
        self.run_state = "IDLE"
        self.pio_map = None
        self.instruction = None
        self.scans = {name: ScanData() for name in ("SIR", "SDR", "HIR", "TIR", "HDR", "TDR")}
        self.vectors = []
        self.cycles = 0
        self.compared = 0

    def cycle(self, line, tms, tdi=0, tdo=0, mask=0, pio=None):
        if self.trst_on and not (self.state == "RESET" and tms == 1):
            raise ProcedureError(line, "TAP moved while TRST is on")
        enable = 1 if self.state in ("DRSHIFT", "IRSHIFT") else 0
        if pio is None:
            self.vectors.append(f"C {tms} {tdi} {tdo} {mask} {enable} {line}")
        else:
            self.vectors.append(f"P {pio} {tms} {line}")
        self.state = NEXT[self.state][tms]
        self.cycles += 1
        self.compared += mask

    def move(self, line, goal):
        for tms in shortest_path(self.state, goal):
            self.cycle(line, tms)

    def stable_state(self, line, name):
        if name not in STABLE:
            raise ProcedureError(line, f"{name} is not a stable state")
        return name

    def scan(self, line, kind, tokens):
        self.scans[kind].update(line, tokens, allow_zero=False)
        register = "IR" if kind == "SIR" else "DR"
        header = self.scans["HIR" if register == "IR" else "HDR"]
        trailer = self.scans["TIR" if register == "IR" else "TDR"]

        # header shifted first, so it lands in the devices nearest TDO
        bits = []
        for part in (header, self.scans[kind], trailer):
            compare = part.tdo is not None
            for i in range(part.length):
                bits.append(((part.tdi >> i) & 1,
                             (part.tdo >> i) & 1 if compare else 0,
                             (part.mask >> i) & 1 if compare else 0))

        self.move(line, "DRCAPTURE" if register == "DR" else "IRCAPTURE")
        self.cycle(line, 0)
        data = self.scans[kind]
        label = "I" if register == "IR" else "D"
        if register == "DR" and self.instruction == MBIST_INSTRUCTION and data.length == MBIST_BITS:
            label = "M"
        self.vectors.append(f"S {label} {len(bits)} {header.length} {data.length} {line}")
        for i, (tdi, tdo, mask) in enumerate(bits):
            self.cycle(line, 1 if i == len(bits) - 1 else 0, tdi, tdo, mask)
        self.vectors.append(f"E {line}")
        if register == "IR":
            self.instruction = data.tdi
        self.move(line, self.end_ir if register == "IR" else self.end_dr)

    def runtest(self, line, tokens):
        rest = tokens[1:]
        if rest and rest[0] in NEXT:
            self.run_state = self.stable_state(line, rest.pop(0))
        count = 0
        min_time = 0.0
        max_time = None
        end_state = self.run_state
        while rest:
            word = rest.pop(0)
            if word == "ENDSTATE" and rest:
                end_state = self.stable_state(line, rest.pop(0))
            elif word == "MAXIMUM" and len(rest) >= 2 and rest[1] == "SEC":
                try:
                    max_time = float(rest[0])
                except ValueError:
                    raise ProcedureError(line, f"RUNTEST: {rest[0]} is not a number") from None
                rest = rest[2:]
            elif rest and rest[0] in ("TCK", "SCK", "SEC"):
                unit = rest.pop(0)
                try:
                    number = float(word)
                except ValueError:
                    raise ProcedureError(line, f"RUNTEST: {word} is not a number") from None
                if unit == "SCK":
                    raise ProcedureError(line, "RUNTEST on SCK: the bench counts tck only")
                if unit == "TCK":
                    count = int(number)
                else:
                    min_time = number
            else:
                raise ProcedureError(line, f"RUNTEST: unexpected {word}")
        cycles = max(count, math.ceil(min_time * 1e9 / self.tck_ns - 1e-9))
        if cycles == 0:
            raise ProcedureError(line, "RUNTEST without a count or a time")
        if max_time is not None and cycles * self.tck_ns * 1e-9 > max_time:
            raise ProcedureError(line, f"RUNTEST: {cycles} tck cycles of the bench exceed the maximum of {max_time} s")
        self.move(line, self.run_state)
        for _ in range(cycles):
            self.cycle(line, 1 if self.run_state == "RESET" else 0)
        self.move(line, end_state)

    def pio(self, line, vector):
        if self.pio_map is None:
            raise ProcedureError(line, "PIO before PIOMAP")
        if len(vector) != len(self.pio_map):
            raise ProcedureError(line, f"PIO has {len(vector)} columns, PIOMAP {len(self.pio_map)}")
        drive_mask = drive = expect_mask = expect = 0
        for (direction, name), char in zip(self.pio_map, vector):
            if direction == "IN":
                if char not in "HL":
                    raise ProcedureError(line, f"PIO column {name} is an input and takes H or L, not {char}")
                drive_mask |= 1 << PIO_INPUTS[name]
                drive |= (char == "H") << PIO_INPUTS[name]
            else:
                if char not in "UDX":
                    raise ProcedureError(line, f"PIO column {name} is an output and takes U, D or X, not {char}")
                if char != "X":
                    expect_mask |= 1 << PIO_OUTPUTS[name]
                    expect |= (char == "U") << PIO_OUTPUTS[name]
        if self.state not in STABLE:
            raise ProcedureError(line, f"PIO in TAP state {self.state}")
        self.cycle(line, 1 if self.state == "RESET" else 0,
                   pio=f"{drive_mask:x} {drive:x} {expect_mask:x} {expect:x}")

    def statement(self, line, tokens):
        command = tokens[0]
        if command in ("SIR", "SDR"):
            self.scan(line, command, tokens)
        elif command in ("HIR", "TIR", "HDR", "TDR"):
            self.scans[command].update(line, tokens, allow_zero=True)
        elif command in ("ENDIR", "ENDDR"):
            if len(tokens) != 2:
                raise ProcedureError(line, f"{command} needs one state")
            state = self.stable_state(line, tokens[1])
            if command == "ENDIR":
                self.end_ir = state
            else:
                self.end_dr = state
        elif command == "STATE":
            path = tokens[1:]
            if not path or any(name not in NEXT for name in path):
                raise ProcedureError(line, "STATE needs TAP state names")
            self.stable_state(line, path[-1])
            if len(path) == 1:
                self.move(line, path[0])
            else:
                for name in path:
                    if name not in NEXT[self.state]:
                        raise ProcedureError(line, f"STATE: {name} does not follow {self.state}")
                    self.cycle(line, NEXT[self.state].index(name))
        elif command == "RUNTEST":
            self.runtest(line, tokens)
        elif command == "TRST":
            if len(tokens) != 2 or tokens[1] not in ("ON", "OFF", "ABSENT"):
                raise ProcedureError(line, "TRST takes ON, OFF or ABSENT here")
            if tokens[1] == "ON":
                self.vectors.append(f"T 0 {line}")
                self.trst_on = True
                self.state = "RESET"
            elif tokens[1] == "OFF":
                self.vectors.append(f"T 1 {line}")
                self.trst_on = False
        elif command == "FREQUENCY":
            if len(tokens) == 3 and tokens[2] == "HZ":
                if float(tokens[1]) * self.tck_ns * 1e-9 < 1 - 1e-9:
                    raise ProcedureError(line, f"FREQUENCY {tokens[1]} Hz is below the bench's tck")
            elif len(tokens) != 1:
                raise ProcedureError(line, "FREQUENCY takes a value in HZ")
        elif command == "PIOMAP":
            self.pio_map = pio_map(line, tokens)
        elif command == "PIO":
            if len(tokens) != 2 or not tokens[1].startswith("("):
                raise ProcedureError(line, "PIO needs one vector in parentheses")
            self.pio(line, tokens[1][1:-1].replace(" ", "").upper())
        else:
            raise ProcedureError(line, f"{command} is not supported by this player")


def convert_svf(path, tck_ns):
    text = open(path).read()
    converter = SvfConverter(tck_ns)
    line = 0
    for line, tokens in svf_statements(text):
        converter.statement(line, tokens)
    if converter.cycles == 0:
        raise ProcedureError(line, "no tck cycle in the file")
    if converter.trst_on:
        raise ProcedureError(line, "file ends with TRST on")
    return converter.vectors, f"{converter.cycles} tck cycles, {converter.compared} TDO bits compared"


def pio_map(line, tokens):
    if len(tokens) != 2 or not tokens[1].startswith("("):
        raise ProcedureError(line, "PIOMAP needs one list in parentheses")
    words = tokens[1][1:-1].split()
    if len(words) % 2 or not words:
        raise ProcedureError(line, "PIOMAP needs pairs of direction and name")
    mapping = []
    for direction, name in zip(words[0::2], words[1::2]):
        direction = direction.upper()
        if direction == "IN" and name in PIO_INPUTS or direction == "OUT" and name in PIO_OUTPUTS:
            mapping.append((direction, name))
        else:
            raise ProcedureError(line, f"PIOMAP: {direction} {name} is not a pin that the bench drives or reads")
    return mapping


AHB_LINE = re.compile(r"(write|read|poll)\s+(0x[0-9A-Fa-f]{1,3})\s+(0x[0-9A-Fa-f]{8})\s+(0x[0-9A-Fa-f]{8})"
                      r"(?:\s+(\d+)us)?")


def convert_ahb(path):
    vectors = []
    accesses = 0
    for number, text in enumerate(open(path), start=1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        match = AHB_LINE.fullmatch(text)
        if not match:
            raise ProcedureError(number, f"not an access: {text}")
        operation, address, value, mask, limit = match.groups()
        address = int(address, 16)
        value = int(value, 16)
        mask = int(mask, 16)
        if address % 4:
            raise ProcedureError(number, f"address 0x{address:03x} is not a word address")
        if operation == "write":
            if mask != 0xFFFFFFFF or limit:
                raise ProcedureError(number, "a write takes the whole word (mask 0xFFFFFFFF) and no limit")
            vectors.append(f"W {address:x} {value:x} {number}")
        elif operation == "read":
            if limit:
                raise ProcedureError(number, "a read takes no limit")
            if value & ~mask:
                raise ProcedureError(number, "expected value has bits outside the mask")
            vectors.append(f"R {address:x} {value:x} {mask:x} {number}")
        else:
            if not limit or int(limit) == 0:
                raise ProcedureError(number, "a poll needs a limit in us")
            if value & ~mask:
                raise ProcedureError(number, "expected value has bits outside the mask")
            vectors.append(f"L {address:x} {value:x} {mask:x} {int(limit) * 1000} {number}")
        accesses += 1
    if not accesses:
        raise ProcedureError(0, "no access in the file")
    return vectors, f"{accesses} accesses"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("svf", "ahb"))
    parser.add_argument("procedure")
    parser.add_argument("vectors")
    parser.add_argument("--tck-ns", type=float, default=50.0, help="tck period of the bench")
    args = parser.parse_args()
    try:
        if args.kind == "svf":
            vectors, summary = convert_svf(args.procedure, args.tck_ns)
        else:
            vectors, summary = convert_ahb(args.procedure)
    except (ProcedureError, OSError, ValueError) as error:
        print(f"{args.procedure}: {error}")
        return 1
    with open(args.vectors, "w") as out:
        out.write(f"# generated by tests/procedures/convert.py {args.kind} {args.procedure}\n")
        for vector in vectors:
            out.write(vector + "\n")
        out.write("END\n")
    print(f"{args.procedure}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
