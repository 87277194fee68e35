#!/usr/bin/env python3
import argparse
import re
import sys

MARKER = "# the release cells that the patch sweeps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="the ECO's 8_5_cells.tsv")
    parser.add_argument("config", help="the sign-off configuration to rewrite")
    arguments = parser.parse_args()

    removed = []
    with open(arguments.cells) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] not in ("added", "removed", "resized", "moved"):
                sys.exit("write_frozen_except: %s line %d is not a cell row" % (arguments.cells, number))
            if fields[0] == "removed":
                removed.append(fields[1])
    if not removed:
        sys.exit("write_frozen_except: %s lists no removed cell" % arguments.cells)

    with open(arguments.config) as stream:
        lines = stream.read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.strip().startswith(MARKER)]
    if len(starts) != 1:
        sys.exit("write_frozen_except: %s needs exactly one line '%s'" % (arguments.config, MARKER))
    start = starts[0]
    end = start + 1
    while end < len(lines) and not lines[end].rstrip().endswith("]"):
        end += 1
    if end == len(lines) or not re.match(r'^\s*"', lines[start + 1]):
        sys.exit("write_frozen_except: no quoted cell list follows the marker in %s" % arguments.config)

    indent = re.match(r"^\s*", lines[start]).group(0)
    names = ['"%s"' % name for name in sorted(set(removed))]
    rows = [indent + ", ".join(names[index:index + 8]) + "," for index in range(0, len(names), 8)]
    rows[-1] = rows[-1][:-1] + "]"
    lines[start:end + 1] = [lines[start]] + rows
    with open(arguments.config, "w") as stream:
        stream.write("\n".join(lines))
    print("write_frozen_except: %d swept cells written to %s" % (len(names), arguments.config))


if __name__ == "__main__":
    main()
