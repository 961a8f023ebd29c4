#!/usr/bin/env python3
"""Liberty view with one output made late."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: late_output.py LIBERTY OUTPUT PIN NS")
    source, output, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as file:
        text = file.read()

    # Find the pin's group
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"late_output: no pin {pin} in {source}")
    end = text.find("\n    pin(", start + 1)
    group = text[start:end]

    # Delay every clock-to-output value of the pin
    def later(match):
        values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    changed, count = re.subn(r'(cell_(?:rise|fall)\([^)]*\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', later, group)
    if count == 0:
        sys.exit(f"late_output: {pin} has no clock-to-output table")
    with open(output, "w") as file:
        file.write(text[:start] + changed + text[end:])
    print(f"late_output: {pin} {shift} ns late in {count} tables, written to {output}")


if __name__ == "__main__":
    main()
