#!/usr/bin/env python3
"""Copy a SPEF file with the coupling capacitance of the named nets left out, for the timing ECO's hold bound.

The ECO times the nets that may get a hold cell once more without their coupling capacitance
(flow/eco_hold_bound.tcl, ECO_HOLD_BOUND=1). In the copy every capacitor between two nodes is left out of
the sections of the named nets, and each such net's total is lowered by it. Every other line is copied as
it is, so the other nets keep their extraction, coupling to the named nets included.

usage: eco_spef_nets.py SPEF NETS OUT

NETS holds one net name per line, as OpenROAD names it. A listed net that the SPEF lacks is printed as
'MISSING name'. Exits 1 if a net section can't be parsed.
"""
import re
import sys

INDEX = re.compile(r"\*\d+")


def plain(name):
    """A SPEF name without its escapes, as OpenROAD prints it."""
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    spef_path, nets_path, out_path = argv[1:]
    with open(nets_path) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    name_map = {}
    found = set()
    nets_seen = 0
    in_map = False
    net = None
    with open(spef_path) as spef, open(out_path, "w") as out:
        for line in spef:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "*NAME_MAP":
                in_map = True
            elif in_map and INDEX.fullmatch(word):
                name_map[word] = line.split(None, 1)[1].strip()
            elif word.startswith("*") and word != "*NAME_MAP":
                in_map = False
            if word == "*D_NET":
                nets_seen += 1
                if net is not None:
                    print(f"eco_spef_nets: net {net['name']} has no *END", file=sys.stderr)
                    return 1
                fields = line.split()
                if len(fields) < 3:
                    print(f"eco_spef_nets: unreadable line: {line.strip()}", file=sys.stderr)
                    return 1
                name = plain(name_map.get(fields[1], fields[1]))
                if name in wanted:
                    net = {"name": name, "lines": [line], "dropped": 0.0, "cap": False}
                    continue
            if net is None:
                out.write(line)
                continue
            if word == "*CAP":
                net["cap"] = True
            elif word.startswith("*"):
                net["cap"] = False
            elif net["cap"] and word:
                fields = line.split()
                if len(fields) == 4:
                    net["dropped"] += float(fields[3])
                    continue
                if len(fields) != 3:
                    print(f"eco_spef_nets: unreadable capacitor: {line.strip()}", file=sys.stderr)
                    return 1
            net["lines"].append(line)
            if word == "*END":
                first = net["lines"][0].split()
                total = max(float(first[2]) - net["dropped"], 0.0)
                out.write(f"*D_NET {first[1]} {total:.6g}\n")
                out.writelines(net["lines"][1:])
                found.add(net["name"])
                net = None
    if nets_seen == 0 or net is not None:
        print("eco_spef_nets: the SPEF has no net section, or its last net has no *END", file=sys.stderr)
        return 1
    for name in sorted(wanted - found):
        print(f"MISSING {name}")
    print(f"eco_spef_nets: {len(found)} of {len(wanted)} nets uncoupled, {nets_seen} nets copied")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
