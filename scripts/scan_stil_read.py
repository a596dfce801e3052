"""Readers shared by the scan protocol scripts: STIL, the top-level ports, the TAP, the SDC clocks."""

import re


class ReadError(Exception):
    pass


# STIL

STIL_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<symbol>[{};=:])
  | (?P<word>[^\s{};="':]+)
""", re.X | re.S)


class Statement:
    """One STIL statement: its words up to ';' or '{', and the statements of its block if it has one."""

    def __init__(self, words, line):
        self.words = words
        self.line = line
        self.block = None

    @property
    def keyword(self):
        # a label ("name": V {...}) is not the keyword
        if len(self.words) > 2 and self.words[1] == ":":
            return self.words[2]
        return self.words[0] if self.words else ""

    def find(self, keyword):
        return [statement for statement in self.block or [] if statement.keyword == keyword]

    def one(self, keyword):
        found = self.find(keyword)
        if len(found) != 1:
            raise ReadError(f"line {self.line}: {len(found)} {keyword} statements in {self.keyword}, one expected")
        return found[0]

    def named(self, keyword):
        return {unquote(statement.words[1]): statement for statement in self.find(keyword) if len(statement.words) > 1}


def unquote(word):
    if len(word) >= 2 and word[0] == word[-1] and word[0] in "\"'":
        return word[1:-1]
    return word


def parse_stil(text):
    position = 0
    line = 1
    top = Statement(["file"], 1)
    top.block = []
    stack = [top]
    words = []
    start_line = 1
    while position < len(text):
        match = STIL_TOKEN.match(text, position)
        if not match:
            raise ReadError(f"line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "string", "expression") or (kind == "symbol" and value in "=:"):
            if not words:
                start_line = line
            words.append(value)
        elif kind == "annotation":
            if words != ["Ann"]:
                raise ReadError(f"line {line}: annotation without its Ann keyword")
            stack[-1].block.append(Statement(["Ann", value[2:-2].strip()], start_line))
            words = []
        elif value == ";":
            if not words:
                raise ReadError(f"line {line}: empty statement")
            stack[-1].block.append(Statement(words, start_line))
            words = []
        elif value == "{":
            statement = Statement(words, start_line if words else line)
            statement.block = []
            stack[-1].block.append(statement)
            stack.append(statement)
            words = []
        elif value == "}":
            if words:
                raise ReadError(f"line {line}: statement '{' '.join(words)}' not ended before '}}'")
            if len(stack) == 1:
                raise ReadError(f"line {line}: '}}' without a block")
            stack.pop()
        line += value.count("\n")
        position = match.end()
    if words or len(stack) != 1:
        raise ReadError("the file ends inside a statement or a block")
    return top


def read_stil(path):
    with open(path) as handle:
        return parse_stil(handle.read())


# Assignments of a V, C or F block ("clk"=P; "_si"=########;), by signal or group name
def assignments(statement):
    values = {}
    for item in statement.block or []:
        if len(item.words) < 3 or item.words[1] != "=":
            raise ReadError(f"line {item.line}: '{' '.join(item.words)}' is not an assignment")
        values[unquote(item.words[0])] = "".join(item.words[2:])
    return values


# \r8 N -> NNNNNNNN
def expand(data):
    return re.sub(r"\\r(\d+)\s*(\S)", lambda match: match.group(2) * int(match.group(1)), data)


def stil_time(text):
    match = re.fullmatch(r"\s*([0-9.]+)\s*(ps|ns|us)?\s*", unquote(text))
    if not match:
        raise ReadError(f"cannot read the time {text}")
    scale = {"ps": 0.001, "ns": 1.0, "us": 1000.0, None: 1.0}[match.group(2)]
    return float(match.group(1)) * scale


# Verilog sources

def read_ports(path, top="ppmrx"):
    """Port bits of the top module in declaration order: list of (name, direction), buses MSB first."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"\bmodule\s+" + top + r"\b.*?\((.*?)\);", text, flags=re.S)
    if not header:
        raise ReadError(f"no port list of module {top} in {path}")
    bits = []
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not match:
            raise ReadError(f"cannot read the port declaration '{declaration.strip()}' in {path}")
        direction, high, low, name = match.groups()
        if high is None:
            bits.append((name, direction))
        else:
            step = -1 if int(high) >= int(low) else 1
            bits.extend((f"{name}[{bit}]", direction) for bit in range(int(high), int(low) + step, step))
    return bits


def read_tap(path):
    """Instruction codes, instruction register length and Capture-IR value of the TAP."""
    with open(path) as handle:
        text = handle.read()
    codes = {name: (int(width), int(value, 2)) for name, width, value in
             re.findall(r"localparam\s+logic\s+\[\d+:0\]\s+(\w+)\s*=\s*(\d+)'b([01]+)\s*;", text)}
    register = re.search(r"logic\s+\[(\d+):0\]\s+ir_shift\s*;", text)
    capture = re.search(r"CAPTURE_IR\s*:\s*begin\s*ir_shift\s*<=\s*(\d+)'b([01]+)\s*;", text)
    if not register or not capture or "SCAN_MODE" not in codes:
        raise ReadError(f"cannot find SCAN_MODE, the instruction register or its Capture-IR value in {path}")
    length = int(register.group(1)) + 1
    for name, (width, _) in codes.items():
        if width != length:
            raise ReadError(f"{name} in {path} is {width} bits, the instruction register {length}")
    return {
        "length": length,
        "codes": {name: value for name, (_, value) in codes.items()},
        "capture": int(capture.group(2), 2),
    }


# SDC

def read_sdc(path):
    """Clock periods and the ports under case analysis of one mode's SDC."""
    with open(path) as handle:
        text = handle.read()
    periods = {name: float(period) for name, period in
               re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)", text)}
    cases = {}
    for value, ports in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        for port in ports.split():
            cases[port] = int(value)
    if not periods:
        raise ReadError(f"no create_clock in {path}")
    return periods, cases
