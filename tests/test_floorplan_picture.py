import importlib.util
import pathlib
import struct
import subprocess
import sys
import zlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "flow" / "floorplan_picture.py"
PICTURES = ["floorplan_picture_tiny", "floorplan_picture_rectangle", "floorplan_picture_spares"]
BROKEN = ["floorplan_picture_no_diearea", "floorplan_picture_no_components", "floorplan_picture_unknown_master"]


def read_case(name):
    fields = {}
    for line in (CASES / name / "case.txt").read_text().splitlines():
        key, _, value = line.partition("=")
        fields[key] = value
    return fields


def run_case(name, out, *options):
    case = read_case(name)
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / name / "layout.def"),
               "--lef", str(CASES / case["lef"]), "--out", str(out), *options]
    return case, subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)


def picture_module():
    spec = importlib.util.spec_from_file_location("floorplan_picture", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def legend_colours():
    module = picture_module()
    return {name: module.colour(text) for _, members in module.LEGEND for name, text in members}, module.MACRO


# PNG READER
def paeth(left, up, corner):
    estimate = left + up - corner
    distances = [abs(estimate - left), abs(estimate - up), abs(estimate - corner)]
    return (left, up, corner)[distances.index(min(distances))]


def read_png(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n", "PNG signature"
    chunks = []
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        (crc,) = struct.unpack(">I", data[position + 8 + length:position + 12 + length])
        assert crc == zlib.crc32(kind + body), f"CRC of {kind}"
        chunks.append((kind, body))
        position += 12 + length
    assert chunks[0][0] == b"IHDR" and chunks[-1] == (b"IEND", b"")
    width, height, depth, colour_type, compression, filtering, interlace = struct.unpack(">IIBBBBB", chunks[0][1])
    assert (depth, colour_type, compression, filtering, interlace) == (8, 2, 0, 0, 0)
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = 3 * width
    assert len(raw) == height * (stride + 1)
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        assert kind <= 4, f"filter {kind} in row {y}"
        for index in range(stride):
            left = line[index - 3] if index >= 3 else 0
            corner = previous[index - 3] if index >= 3 else 0
            up = previous[index]
            guess = (0, left, up, (left + up) // 2, paeth(left, up, corner))[kind]
            line[index] = (line[index] + guess) & 255
        rows.append(bytes(line))
        previous = line
    return width, height, rows


# CASES
@pytest.mark.parametrize("name", PICTURES)
def test_picture_is_written(name, tmp_path):
    out = tmp_path / "picture.png"
    case, result = run_case(name, out)
    assert result.returncode == 0, result.stdout + result.stderr
    width, height, rows = read_png(out)
    assert f"{width}x{height}" == case["size"]

    colours, macro = legend_colours()
    found = {tuple(row[index:index + 3]) for row in rows for index in range(0, len(row), 3)}
    missing = [name for name, rgb in colours.items() if rgb not in found]
    assert not missing, f"no pixel in the colour of {missing}"
    assert macro in found


def test_picture_is_repeatable(tmp_path):
    first, second = tmp_path / "first.png", tmp_path / "second.png"
    for out in (first, second):
        _, result = run_case("floorplan_picture_tiny", out)
        assert result.returncode == 0, result.stdout + result.stderr
    assert first.read_bytes() == second.read_bytes()


@pytest.mark.parametrize("name", BROKEN)
def test_broken_layout_fails(name, tmp_path):
    out = tmp_path / "picture.png"
    case, result = run_case(name, out)
    assert result.returncode == 1
    assert "floorplan picture: FAIL" in result.stdout
    assert case["expect"] in result.stdout
    assert not out.exists()



# SPARES
def pixels_in(rows, box, inset):
    left, top, right, bottom = box
    return {bytes(rows[y][3 * x:3 * x + 3]) for y in range(top + inset, bottom - inset)
            for x in range(left + inset, right - inset)}


def test_spares_are_marked(tmp_path):
    out = tmp_path / "spares.png"
    case, result = run_case("floorplan_picture_spares", out, "--spares")
    assert result.returncode == 0, result.stdout + result.stderr
    assert case["marks"] in result.stdout
    width, height, rows = read_png(out)
    assert f"{width}x{height}" == case["size"]

    module = picture_module()
    layout = module.read_def(str(CASES / "floorplan_picture_spares" / "layout.def"))
    masters = module.read_lefs([str(CASES / case["lef"])])
    _, _, _, marks = module.draw(layout, masters, module.WIDTH, spares=True)
    spare, white = bytes(module.SPARE), bytes(module.WHITE)
    assert sorted(marks["islands"]) == [1, 2]
    for box in marks["islands"].values():
        assert pixels_in(rows, box, 0) == {spare}
    for box in marks["gates"]:
        assert pixels_in(rows, box, 2) == {white} and spare in pixels_in(rows, box, 0)
    for box in marks["revision"]:
        assert pixels_in(rows, box, 0) == {white}
        left, top, right, bottom = box
        assert bytes(rows[top - 1][3 * left:3 * left + 3]) == spare


def test_layout_without_spares_marks_none(tmp_path):
    out = tmp_path / "spares.png"
    case, result = run_case("floorplan_picture_tiny", out, "--spares")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 spare islands of 0 cells, 0 spare clock gates and 0 revision ties marked" in result.stdout
    width, height, _ = read_png(out)
    assert f"{width}x{height}" == case["size"]
