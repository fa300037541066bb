#!/usr/bin/env python3
"""Write the frozen exceptions of the ECO's sign-off configuration from the ECO's cell list."""

import argparse
import re
import sys

BEGIN = "# Exceptions, written by scripts/eco_except.py from the ECO's cell list"
END = "# End of the written exceptions"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="change_cells.txt of the ECO")
    parser.add_argument("--registers", required=True, help="cones of the changed registers")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    args = parser.parse_args()

    # Read the removed cells and the added registers
    removed = []
    added = set()
    with open(args.cells) as cells:
        for line in cells:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "removed":
                removed.append(fields[1])
            elif fields[0] == "added":
                added.add(fields[1])
            elif fields[0] != "rerouted":
                sys.exit(f"eco_except: unreadable line in {args.cells}: {line.strip()}")
    with open(args.registers) as cones:
        text = cones.read()
    block = re.search(r"set cone_registers \{\n(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"eco_except: no register list in {args.registers}")
    registers = [re.match(r"\s*\{\{(\S+)\}", line).group(1).replace("\\", "") for line in block.group(1).splitlines()]
    new_registers = sorted(name for name in registers if name in added)
    if not removed and not new_registers:
        sys.exit("eco_except: the cell list names no removed cell and no new register")

    # Write the block
    lines = [BEGIN, "# Gates of the old cones that drive nothing once the changed registers take their new cones"]
    lines += [f'  "{name}",' for name in sorted(removed)]
    lines += ["# New registers, each a new sink on a leaf of its clock's tree"]
    lines += [f'  "{name}",' for name in new_registers]
    lines.append(END)
    with open(args.config) as config:
        text = config.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"eco_except: no written block in {args.config}")
    updated = pattern.sub(lambda match: "\n".join(lines), text)
    with open(args.config, "w") as config:
        config.write(updated)
    print(f"eco_except: {len(removed)} removed cells and {len(new_registers)} new registers written to {args.config}")


if __name__ == "__main__":
    main()
