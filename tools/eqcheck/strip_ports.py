#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise SystemExit(f"{args.netlist}: module {args.top} not found")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            raise SystemExit(f"{args.netlist}: {port} is no port of {args.top}")
        ports.remove(port)
        body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"wire\1{port};", body)
        if count != 1:
            raise SystemExit(f"{args.netlist}: no single output declaration of {port}")

    new_header = f"module {args.top}({', '.join(ports)});"
    Path(args.output).write_text(text[:header.start()] + new_header + body + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
