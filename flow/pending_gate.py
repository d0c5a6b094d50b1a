"""Runs one of the project's own checks and passes only if every miss it reports is listed.

A miss is a line 'MISS GROUP: text'. signoff/pending lists accepted misses of our own checks
under keys without a colon, such as 'check_floorplan/scan'.
"""
import argparse
import pathlib
import re
import subprocess
import sys


def listed_groups(pending, check):
    groups = set()
    if not pending.exists():
        return groups
    for line in pending.read_text().splitlines():
        key = line.split(maxsplit=1)[0] if line.strip() else ""
        if key.startswith(check + "/") and ":" not in key:
            groups.add(key.split("/", 1)[1])
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="the check's key in signoff/pending")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("pending gate: no command")

    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    misses = re.findall(r"^MISS (\w[\w ]*): (.*)$", result.stdout, re.MULTILINE)
    if result.returncode == 0:
        if misses:
            sys.exit("pending gate: the check passed but printed misses")
        return
    if result.returncode != 1 or not misses:
        sys.exit(f"pending gate: the check could not run or failed otherwise (exit {result.returncode})")

    listed = listed_groups(pathlib.Path(arguments.pending), arguments.check)
    unlisted = [(group, text) for group, text in misses if group not in listed]
    for group, text in unlisted:
        print(f"UNLISTED {arguments.check}/{group}: {text}")
    if unlisted:
        sys.exit(1)
    print(f"pending gate: {len(misses)} misses, all listed in {arguments.pending}")


if __name__ == "__main__":
    main()
