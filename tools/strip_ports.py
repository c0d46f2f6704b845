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


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some output ports of its top turned into wires.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port of the top, as a whole bus")
    args = parser.parse_args()
    args.output.write_text(strip(args.netlist.read_text(), args.top, args.port))


if __name__ == "__main__":
    main()
