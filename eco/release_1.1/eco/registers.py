#!/usr/bin/env python3
import argparse
import re
import sys


def registers(path):
    """Flip-flops and clock gates of each module of a synthesized netlist."""
    found = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            start = re.match(r"module\s+(\S+?)\s*\(", line)
            if start:
                module = start.group(1).lstrip("\\")
                found.setdefault(module, set())
                continue
            cell = re.match(r"\s+((?:DFF|SDF|ICG)\w+)\s+(\S+)\s+\(", line)
            if cell and module:
                found[module].add(cell.group(2).lstrip("\\"))
    if not found:
        sys.exit(f"registers: no module in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Registers added and removed between two synthesized netlists.")
    parser.add_argument("released")
    parser.add_argument("patched")
    arguments = parser.parse_args()

    released = registers(arguments.released)
    patched = registers(arguments.patched)
    for module in sorted(set(released) | set(patched)):
        before = released.get(module, set())
        after = patched.get(module, set())
        for name in sorted(after - before):
            print(f"added    {module}  {name}")
        for name in sorted(before - after):
            print(f"removed  {module}  {name}")
    total_before = sum(len(names) for names in released.values())
    total_after = sum(len(names) for names in patched.values())
    print(f"registers: {total_before} in the released netlist, {total_after} in the patched one, by module")


if __name__ == "__main__":
    main()
