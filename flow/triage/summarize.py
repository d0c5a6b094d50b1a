"""Sums up failing setup endpoints by unit and by register bus."""
import argparse
import collections
import re
import sys


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=25)
    arguments = parser.parse_args()

    units = collections.defaultdict(list)
    pairs = collections.defaultdict(list)
    count = 0
    with open(arguments.report) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"unparsed line: {line.strip()}")
            slack = float(fields[0])
            count += 1
            if slack >= 0:
                continue
            start, end = fields[1], fields[2]
            units[end.split(".")[0].split("/")[0]].append(slack)
            pairs[(bus(start), bus(end))].append(slack)
    if count == 0:
        sys.exit("no endpoints in the report")

    print(f"{'unit':24} {'failing':>8} {'worst_ps':>9} {'total_ps':>10}")
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"{unit:24} {len(slacks):8d} {min(slacks):9.1f} {sum(slacks):10.1f}")
    print()
    print(f"{'worst_ps':>9} {'count':>6}  start -> end")
    ranked = sorted(pairs.items(), key=lambda item: min(item[1]))
    for (start, end), slacks in ranked[: arguments.top]:
        print(f"{min(slacks):9.1f} {len(slacks):6d}  {start} -> {end}")


if __name__ == "__main__":
    main()
