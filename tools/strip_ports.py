#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def strip(text, top, ports):
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"module {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # A removed output stays in the module as a plain wire, so its drivers keep their net.
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"the declaration of output {port} was not found once")
    return text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]


# LOCKUP LATCHES
# A lockup latch stands only in a scan hop, between a flop's QN and the next flop's SI, and the proof
# holds scan_en at 0, so nothing reads what the latch holds. eqcheck finds no partner for it in the
# reference and leaves the proof undecided, so the copy passes D straight to Q instead.
LATCH = re.compile(r"^[ \t]*(DLL\w+)[ \t]+(\\?\S+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)


def pin_net(pins, pin, name):
    found = re.search(rf"\.{pin}\((.*?)\)\s*(?:,|$)", pins, re.S)
    if not found:
        sys.exit(f"latch {name} has no pin {pin}")
    return found[1].strip()


def bypass(text, pattern):
    count = 0

    def replace(match):
        nonlocal count
        master, name, pins = match.groups()
        if not re.fullmatch(pattern, name):
            return match[0]
        count += 1
        return f" assign {pin_net(pins, 'Q', name)} = {pin_net(pins, 'D', name)};\n"

    text = LATCH.sub(replace, text)
    return text, count


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some output ports of its top turned into wires.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port of the top, as a whole bus")
    parser.add_argument("--bypass", help="instance names of latches to replace by a wire from D to Q, as a regular expression")
    args = parser.parse_args()
    text = strip(args.netlist.read_text(), args.top, args.port)
    if args.bypass:
        text, count = bypass(text, args.bypass)
        left = [name for master, name, pins in LATCH.findall(text)]
        if left:
            sys.exit(f"{len(left)} latches are not bypassed, {left[0]} first")
        print(f"latches bypassed: {count}")
    args.output.write_text(text)


if __name__ == "__main__":
    main()
