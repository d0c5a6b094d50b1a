import os
import pathlib
import re
import signal
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
MACRO_MODELS = sorted((ROOT / "models").glob("fakeram7_*.sv"))

KIT_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_SEQUENTIAL_FILE = KIT_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_LOGIC_FILES = [KIT_SEQUENTIAL_FILE] + [KIT_MODELS / name for name in (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v")]
KIT_PHYSICAL_FILE = KIT_MODELS / "empty.v"
CELL_NAME = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s", re.MULTILINE)


class SetupError(Exception):
    pass


def require(paths):
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise SetupError(f"missing file {path}")


# KIT CELL MODELS
# The kit models the RVT cells only. LVT and SLVT cells of the same function are
# given as wrappers around them, written into the run folder.
def kit_ports(paths):
    ports = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.DOTALL):
            names = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.MULTILINE):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            if any(name not in directions for name in names):
                raise SetupError(f"cannot read the ports of {match.group(1)} in {path}")
            ports[match.group(1)] = [(name, directions[name]) for name in names]
    return ports


def netlist_sources(netlist, folder):
    used = set(CELL_NAME.findall(netlist.read_text()))
    files = list(KIT_LOGIC_FILES)
    if any(base.startswith(("TAPCELL", "FILLER", "DECAP")) for base, _ in used):
        files.append(KIT_PHYSICAL_FILE)
    require(files)
    ports = kit_ports(files)

    lines = []
    for base, flavour in sorted(used):
        model = f"{base}_ASAP7_75t_R"
        if model not in ports:
            raise SetupError(f"the kit has no model {model} for the netlist's {base}_ASAP7_75t_{flavour}")
        if flavour == "R":
            continue
        names = [name for name, _ in ports[model]]
        lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(names)});")
        for name, direction in ports[model]:
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"  {model} u_cell ({connections});")
        lines.append("endmodule")
    wrappers = folder / "flavour_cells.v"
    wrappers.write_text("\n".join(lines) + "\n")
    return [netlist] + files + [wrappers] + MACRO_MODELS


# SIMULATION
# The exit code is None when the run was stopped at its time limit
def simulate(sources, top, folder, threads, timeout, netlist, plusargs=()):
    require(sources)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(str(path) for path in sources) + "\n")
    options = ["-nospecify"] if netlist else []
    command = ["poppy", "sim", *options, "--threads", str(threads), "-f", str(file_list), "--top", top, *plusargs]
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    log = folder / "sim.log"
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                return process.wait(timeout=timeout), log
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return None, log
    except OSError as error:
        raise SetupError(f"cannot start the simulator: {error.strerror}")


def judge(returncode, log, pass_line, timeout):
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:20]:
        print(f"  {line}")
    if returncode is None:
        return False, f"the simulator did not finish in {timeout} s"
    if returncode != 0:
        if not errors:
            for line in lines[-10:]:
                print(f"  {line}")
        return False, f"the simulator exited with {returncode}"
    if errors or pass_line not in lines:
        return False, f"no line '{pass_line}' in the log"
    return True, pass_line


def read_case(folder):
    fields = {}
    for line in (pathlib.Path(folder) / "case.txt").read_text().splitlines():
        key, separator, value = line.partition("=")
        if separator:
            fields[key] = value
    for key in ("args", "expect"):
        if key not in fields:
            raise SetupError(f"{folder}/case.txt has no {key}=")
    return fields


# A bad case passes only when its run fails with the expected message, a good one (exit=0) when it passes
def judge_case(passed, reason, log, case, label):
    expect = case["expect"]
    if case.get("exit") == "0":
        if not passed or expect not in log.read_text(errors="replace"):
            print(f"{label}: FAIL the case should pass with '{expect}' ({reason})")
            return 1
        print(f"{label}: PASS the case passed as expected")
        return 0
    if passed:
        print(f"{label}: FAIL the case passed, but should fail with '{expect}'")
        return 1
    if not log.is_file() or expect not in log.read_text(errors="replace"):
        print(f"{label}: FAIL the case failed ({reason}) without '{expect}'")
        return 1
    print(f"{label}: PASS the case failed as expected: {expect}")
    return 0
