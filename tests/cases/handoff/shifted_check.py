#!/usr/bin/env python3
"""Liberty view with one input's setup or hold check moved."""

import re
import sys


def main():
    if len(sys.argv) != 6 or sys.argv[4] not in ("setup", "hold"):
        sys.exit("usage: shifted_check.py LIBERTY OUTPUT PIN setup|hold NS")
    source, output, pin, check, shift = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
    with open(source) as file:
        text = file.read()

    # Find the pin's group
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"shifted_check: no pin {pin} in {source}")
    end = text.find("\n    pin(", start + 1)
    group = text[start:end]

    # Move every constraint value of the pin's check
    def moved(match):
        values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    count = 0
    parts = re.split(r"(?=\n      timing\(\) \{)", group)
    for index, part in enumerate(parts):
        if f"timing_type : {check}_" not in part:
            continue
        parts[index], found = re.subn(r'((?:rise|fall)_constraint\([^)]*\) \{\s*(?:index_\d\("[^"]*"\);\s*)*)values\("([^"]*)"\)',
                                      moved, part)
        count += found
    if count == 0:
        sys.exit(f"shifted_check: {pin} has no {check} constraint")
    with open(output, "w") as file:
        file.write(text[:start] + "".join(parts) + text[end:])
    print(f"shifted_check: {pin} {check} constraint moved by {shift} ns in {count} tables, written to {output}")


if __name__ == "__main__":
    main()
