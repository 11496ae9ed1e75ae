#!/usr/bin/env python3
# ============================================================================
#  cell_flavours.py    LVT and SLVT wrappers around the kit's RVT cell models
# ============================================================================

import re
import sys

HEADER = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;")
DECLARATION = re.compile(r"^\s*(input|output|inout)\b[^;]*;")


def cells(paths):
    for path in paths:
        with open(path) as source:
            lines = source.read().splitlines()
        for index, line in enumerate(lines):
            match = HEADER.match(line)
            if not match:
                continue
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            declarations = []
            for following in lines[index + 1:]:
                if DECLARATION.match(following):
                    declarations.append(following.strip())
                elif following.strip():
                    break
            yield match.group(1), ports, declarations


def main():
    print("`timescale 1ns/10ps")
    seen = set()
    for name, ports, declarations in cells(sys.argv[1:]):
        if name in seen:
            continue
        seen.add(name)
        connections = ", ".join(f".{port}({port})" for port in ports)
        for flavour in ("L", "SL"):
            print(f"\nmodule {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
            for declaration in declarations:
                print(f"  {declaration}")
            if ports:
                print(f"  {name}_ASAP7_75t_R model ({connections});")
            else:
                print(f"  {name}_ASAP7_75t_R model ();")
            print("endmodule")


if __name__ == "__main__":
    main()
