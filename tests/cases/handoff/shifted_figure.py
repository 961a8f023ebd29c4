#!/usr/bin/env python3
"""Port slack listing with one port check's figure moved."""

import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: shifted_figure.py LISTING OUTPUT PORT CHECK NS")
    source, output, port, check, shift = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
    with open(source) as file:
        lines = file.read().splitlines()

    # Move the figure of the one row
    count = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] == port and fields[2] == check:
            fields[3] = f"{float(fields[3]) + shift:.6f}"
            lines[index] = "\t".join(fields)
            count += 1
    if count != 1:
        sys.exit(f"shifted_figure: {port} {check} found {count} times in {source}")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"shifted_figure: {port} {check} moved by {shift} ns, written to {output}")


if __name__ == "__main__":
    main()
