#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

FLAVOURS = ["LVT", "RVT", "SLVT"]  # the first gives taps, ties and clock buffers
CORNERS = {"slow": "WC", "fast": "BC", "typical": "TC"}
CLOCK_BUFFER_DRIVES = range(4, 13)
SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")


def platform_variables(platform):
    """The platform's make variables, as its own config.mk sets them for our flavours."""
    names = ["DONT_USE_CELLS", "FILL_CELLS", "TAP_CELL_NAME", "TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT",
             "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"] + [f"{corner}_NLDM_LIB_FILES" for corner in CORNERS.values()]
    text = f"PLATFORM_DIR = {platform}\nASAP7_USE_VT = {' '.join(FLAVOURS)}\ninclude $(PLATFORM_DIR)/config.mk\n"
    text += "print:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    with tempfile.NamedTemporaryFile("w", suffix=".mk") as script:
        script.write(text)
        script.flush()
        # The kit's make file reads the environment, which a calling make may have filled.
        clean = {name: os.environ[name] for name in ("PATH", "HOME") if name in os.environ}
        result = subprocess.run(["make", "-s", "-f", script.name, "print"], capture_output=True, text=True, check=True, env=clean)
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in names if not values.get(name, "").strip()]
    if missing:
        sys.exit(f"platform.py: the platform sets no {', '.join(missing)}")
    return {name: values[name].split() for name in names}


def groups(text, keyword):
    """(name, body) of each 'keyword (name) { ... }' group at any depth, braces matched."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, at = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        yield match.group(1), text[match.end():at - 1]


def attribute(body, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else None


def read_cells(paths):
    """{cell: {"pins": {pin: (direction, function)}, "flop": (clocked_on, outputs, asynchronous) or None}}."""
    cells = {}
    for path in paths:
        raw = Path(path).read_bytes()
        text = (gzip.decompress(raw) if raw[:2] == b"\x1f\x8b" else raw).decode(errors="replace")
        for name, body in groups(text, "cell"):
            pins = {pin: (attribute(pin_body, "direction"), attribute(pin_body, "function"))
                    for pin, pin_body in groups(body, "pin")}
            flop = None
            for _, ff_body in groups(body, "ff"):
                outputs = tuple(sorted(pin for pin, (direction, _) in pins.items() if direction == "output"))
                asynchronous = bool(attribute(ff_body, "clear") or attribute(ff_body, "preset"))
                flop = (attribute(ff_body, "clocked_on"), outputs, asynchronous)
            cells[name] = {"pins": pins, "flop": flop}
    return cells


def lef_classes(paths):
    classes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, kind in re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([^;]+);", text, re.M):
            classes[name] = kind.split()
    return classes


def base(cell):
    return SUFFIX.sub("", cell)


def is_scan(cell):
    return any(pin in cell["pins"] for pin in ("SI", "SE"))


def patterns(names):
    """One pattern for each base name, so that the list holds for every flavour."""
    return sorted({base(name) + "_ASAP7_75t_*" for name in names})


def relative(paths, platform):
    return [str(path).replace(str(platform), "$(FLOW_HOME)/platforms/asap7") for path in paths]


def main():
    parser = argparse.ArgumentParser(description="Write the technology set-up from the installed ASAP7 platform.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="flow/platform.mk")
    arguments = parser.parse_args()
    platform = Path(arguments.platform)
    values = platform_variables(platform)

    libraries = {role: values[f"{corner}_NLDM_LIB_FILES"] for role, corner in CORNERS.items()}
    for path in sum(libraries.values(), []):
        if not Path(path).exists():
            sys.exit(f"platform.py: {path} is missing")
    cells = read_cells(libraries["slow"])
    classes = lef_classes(values["SC_LEF"] + values["ADDITIONAL_LEFS"])
    primary = "_ASAP7_75t_" + FLAVOURS[0][:-2]

    # HOLD CELLS
    hold = sorted(name for name in cells if re.match(r"HB\d+xp\d+_", name))

    # FLOPS WITHOUT A SCAN TWIN
    scan_shapes = {(flop[0], flop[1]) for cell in cells.values() if (flop := cell["flop"]) and is_scan(cell) and not flop[2]}
    no_twin = sorted(name for name, cell in cells.items()
                     if (flop := cell["flop"]) and not is_scan(cell) and (flop[2] or (flop[0], flop[1]) not in scan_shapes))
    scan_flops = sorted(name for name, cell in cells.items() if cell["flop"] and is_scan(cell))

    # DON'T USE
    # The platform bars its smallest drives for congestion, and its scan flops and clock gates
    # for its own synthesis. The layout keeps the congestion bar but sizes scan flops and
    # clock gates, and repairs hold with the delay cells.
    stock = [pattern for pattern in values["DONT_USE_CELLS"] if not pattern.startswith(("SDF", "ICG"))]
    congested = [name for name in cells if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in stock)]
    layout_dont_use = patterns([name for name in congested + no_twin if name not in hold])
    synthesis_dont_use = patterns(congested + no_twin + scan_flops + hold)

    # CLOCK TREE BUFFERS
    clock_buffers = sorted((name for name, cell in cells.items() if name.endswith(primary)
                            and (drive := re.match(r"BUFx(\d+)f?_", name)) and int(drive.group(1)) in CLOCK_BUFFER_DRIVES
                            and name not in congested), key=lambda name: (int(re.search(r"x(\d+)", name).group(1)), name))

    # TIE, TAP AND FILL CELLS
    ties = {}
    for name, cell in cells.items():
        if name.endswith(primary) and not any(direction == "input" for direction, _ in cell["pins"].values()):
            for pin, (direction, function) in cell["pins"].items():
                if direction == "output" and function in ("0", "1"):
                    ties[function] = f"{name} {pin}"
    taps = [name for name in values["TAP_CELL_NAME"] if classes.get(name, [""])[-1] == "WELLTAP"]
    fill = [name for name in values["FILL_CELLS"] if classes.get(name, [""])[-1] == "SPACER"]
    if len(ties) != 2 or not taps or not fill or not clock_buffers or not hold:
        sys.exit("platform.py: the kit lacks a tie, tap, fill, clock buffer or hold cell")

    lines = [
        f"# Generated by flow/platform.py from {relative([platform], platform)[0]}; run 'make platform' to renew.",
        "",
        "# CORNERS",
        f"export ASAP7_USE_VT = {' '.join(FLAVOURS)}",
        "export CORNER = WC",
        "export CORNERS = slow fast",
    ]
    for role in CORNERS:
        lines.append(f"export {role.upper()}_LIB_FILES = " + " \\\n  ".join(relative(libraries[role], platform)))
    lines.append("CELL_LEF_FILES = " + " \\\n  ".join(relative(values["TECH_LEF"] + values["SC_LEF"] + values["ADDITIONAL_LEFS"], platform)))
    lines += [
        "",
        "# CELLS",
        "DONT_USE_CELLS = " + " \\\n  ".join(layout_dont_use),
        "SYNTH_DONT_USE_CELLS = " + " \\\n  ".join(synthesis_dont_use),
        "export CTS_BUF_LIST = " + " ".join(clock_buffers),
        "export HOLD_CELLS = " + " ".join(hold),
        "export HOLD_BUF_CELL = " + hold[0],
        "export TIEHI_CELL_AND_PORT = " + ties["1"],
        "export TIELO_CELL_AND_PORT = " + ties["0"],
        "export TAP_CELL_NAME = " + taps[0],
        "export FILL_CELLS = " + " ".join(fill),
        "",
    ]
    Path(arguments.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
