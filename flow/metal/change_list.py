#!/usr/bin/env python3
"""Reads a metal-only change list and writes its edits, one a line, for the routing session."""
import argparse
import re
import sys

# disconnect INSTANCE/PIN
# connect INSTANCE/PIN net NET
# connect INSTANCE/PIN driver INSTANCE/PIN
PIN = r"(\S+)/([^/\s]+)"
DISCONNECT = re.compile(rf"^disconnect\s+{PIN}$")
CONNECT_NET = re.compile(rf"^connect\s+{PIN}\s+net\s+(\S+)$")
CONNECT_DRIVER = re.compile(rf"^connect\s+{PIN}\s+driver\s+{PIN}$")


class ChangeError(Exception):
    pass


def read_changes(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ChangeError(f"{path}: {error}")
    edits = []
    state = {}
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        if match := DISCONNECT.match(line):
            instance, pin = match.groups()
            edit = ("disconnect", instance, pin, "", "")
        elif match := CONNECT_NET.match(line):
            instance, pin, net = match.groups()
            edit = ("connect_net", instance, pin, net, "")
        elif match := CONNECT_DRIVER.match(line):
            instance, pin, driver, driver_pin = match.groups()
            if (driver, driver_pin) == (instance, pin):
                raise ChangeError(f"{where}: {instance}/{pin} drives itself")
            edit = ("connect_driver", instance, pin, driver, driver_pin)
        else:
            raise ChangeError(f"{where}: unparsed line: {raw!r}")

        # Each pin is disconnected before it is connected, and at most once each way
        key = (instance, pin)
        history = state.setdefault(key, [])
        if edit[0] in history or (edit[0].startswith("connect") and any(h.startswith("connect") for h in history)):
            raise ChangeError(f"{where}: {instance}/{pin} is changed twice the same way")
        if edit[0] == "disconnect" and history:
            raise ChangeError(f"{where}: {instance}/{pin} is disconnected after it was connected")
        history.append(edit[0])
        edits.append((number, *edit))
    if not edits:
        raise ChangeError(f"{path}: no change")
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="the change list")
    parser.add_argument("--edits", required=True, help="the edits written for the routing session")
    args = parser.parse_args()
    try:
        edits = read_changes(args.changes)
    except ChangeError as error:
        print(f"change list: FAIL {error}")
        return 1
    with open(args.edits, "w") as handle:
        for edit in edits:
            handle.write("\t".join(str(field) for field in edit) + "\n")
    counts = {kind: sum(1 for edit in edits if edit[1] == kind) for kind in ("disconnect", "connect_net", "connect_driver")}
    print(f"change list: {len(edits)} edits ({counts['disconnect']} disconnect, "
          f"{counts['connect_net'] + counts['connect_driver']} connect) from {args.changes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
