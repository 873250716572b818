# ============================================================================
# test_generate.py  Committed test cases and their file format
# ============================================================================

import re
from collections import Counter
from pathlib import Path

import pytest

from model.axi import INCR, SLVERR, Window, read_burst
from model.generate import CASES, CASES_DIR, README, write_cases
from model.huffman import CodeTable
from model.image import Flash, line_halves, line_response
from model.record import Fault, is_raw


def differences(expected: Path, actual: Path) -> list[str]:
    expected_files = {path.relative_to(expected) for path in expected.rglob("*") if path.is_file()}
    actual_files = {path.relative_to(actual) for path in actual.rglob("*") if path.is_file()}
    found = [f"only generated: {path}" for path in sorted(expected_files - actual_files)]
    found += [f"only committed: {path}" for path in sorted(actual_files - expected_files)]
    found += [f"differs: {path}" for path in sorted(expected_files & actual_files)
              if (expected / path).read_bytes() != (actual / path).read_bytes()]
    return found


def read_lines(path: Path) -> list[str]:
    return path.read_text().splitlines()


def load_case(folder: Path):
    """Flash, code table and parameters read back from the case files."""
    flash = Flash()
    address = None
    for line in read_lines(folder / "flash.memh"):
        if line.startswith("@"):
            address = int(line[1:], 16)
        else:
            flash.write(address, bytes([int(line, 16)]))
            address += 1
    code = read_lines(folder / "code.memh")
    params = [int(line, 16) for line in read_lines(folder / "params.memh")]
    counts = [int(line, 16) for line in code[:12]]
    symbols = [int(line, 16) for line in code[12:12 + params[2]]]
    return flash, CodeTable(counts, symbols), params


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    return out, write_cases(out)


# ----------------------------------------------------------------------------
# Committed cases equal the generator's output
# ----------------------------------------------------------------------------

def test_committed_cases_match_the_generator(generated):
    # The range invalidation case has a generator of its own.
    out, _ = generated
    assert sorted(path.name for path in CASES_DIR.iterdir()) == sorted(CASES + ("eco",))
    assert [found for name in CASES for found in differences(out / name, CASES_DIR / name)] == []


def test_comparison_sees_a_changed_byte(generated, tmp_path):
    out, _ = generated
    copy = tmp_path / "copy"
    for path in out.rglob("*"):
        if path.is_file():
            target = copy / path.relative_to(out)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_bytes(path.read_bytes())
    assert differences(out, copy) == []
    window = copy / "program" / "window.memh"
    text = window.read_text()
    window.write_text(("ff" if text[:2] != "ff" else "00") + text[2:])
    (copy / "corrupt" / "extra").write_text("x")
    assert differences(out, copy) == ["only committed: corrupt/extra", "differs: program/window.memh"]


# ----------------------------------------------------------------------------
# File format
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", CASES)
def test_file_format(name):
    folder = CASES_DIR / name
    assert sorted(path.name for path in folder.iterdir()) == sorted(
        ["flash.memh", "window.memh", "lines.memh", "code.memh", "params.memh", "README"])
    assert (folder / "README").read_text() == README

    params = read_lines(folder / "params.memh")
    assert [len(line) for line in params] == [7, 8, 3]
    size = int(params[1], 16)

    code = read_lines(folder / "code.memh")
    assert len(code) == 268
    assert all(re.fullmatch(r"[0-9a-f]{3}", line) for line in code[:12])
    assert all(re.fullmatch(r"[0-9a-f]{2}", line) for line in code[12:])
    assert sum(int(line, 16) for line in code[:12]) == int(params[2], 16)
    assert all(line == "00" for line in code[12 + int(params[2], 16):])

    window = read_lines(folder / "window.memh")
    assert len(window) == size and all(re.fullmatch(r"[0-9a-f]{2}", line) for line in window)
    lines = read_lines(folder / "lines.memh")
    assert len(lines) == size // 32 and set(lines) <= {"00", "02", "20", "22"}

    flash = read_lines(folder / "flash.memh")
    assert (folder / "flash.memh").stat().st_size < 1_000_000
    addresses = [int(line[1:], 16) for line in flash if line.startswith("@")]
    assert addresses == sorted(addresses) and addresses[0] < 1 << 20
    assert all(re.fullmatch(r"@[0-9a-f]{8}|[0-9a-f]{2}", line) for line in flash)


@pytest.mark.parametrize("name", CASES)
def test_files_agree_with_each_other(name):
    # Decode every line from the flash and code files alone.
    folder = CASES_DIR / name
    flash, table, params = load_case(folder)
    table_base, size, _ = params
    assert flash.top() <= 1 << 20
    window = bytes(int(line, 16) for line in read_lines(folder / "window.memh"))
    lines = [int(line, 16) for line in read_lines(folder / "lines.memh")]
    for line in range(size // 32):
        halves = line_halves(flash, table_base, table, 32 * line)
        for h in range(2):
            expected = window[32 * line + 16 * h:32 * line + 16 * (h + 1)]
            if lines[line] >> 4 * h & 0xF == 0:
                assert halves[h] == expected
            else:
                assert isinstance(halves[h], Fault) and expected == bytes(16)
    assert line_response(flash, table_base, table, size) is Fault.ENTRY_LENGTH

    # a burst across the end of the covered window
    beats = read_burst(Window(window, [flag == 0 for flag in lines]), size - 16, 1, 4, INCR)
    assert beats[1].rresp == SLVERR


# ----------------------------------------------------------------------------
# Case contents
# ----------------------------------------------------------------------------

def test_program_case_mostly_coded(generated):
    case = generated[1]["program"]
    assert case.image.window_size == 64 * 1024
    assert not any(isinstance(half, Fault) for halves in case.responses for half in halves)
    records = [content for plan in case.image.plans for content in plan.contents]
    raw = sum(map(is_raw, records)) / len(records)
    assert 0.01 < raw < 0.25


def test_corrupt_case_size_and_faults(generated):
    case = generated[1]["corrupt"]
    assert case.image.window_size == 16 * 1024
    faults = {half for halves in case.responses for half in halves if isinstance(half, Fault)}
    assert faults == set(Fault)


def test_corrupt_case_fails_each_half_alone(generated):
    out, cases = generated
    lines = Counter(read_lines(out / "corrupt" / "lines.memh"))
    assert lines["02"] >= 3 and lines["20"] >= 3 and lines["22"] > 0

    # the good half of such a line keeps its plain bytes
    case = cases["corrupt"]
    window = read_lines(out / "corrupt" / "window.memh")
    for line, halves in enumerate(case.responses):
        failed = [isinstance(half, Fault) for half in halves]
        if failed.count(True) == 1:
            good = failed.index(False)
            start = 32 * line + 16 * good
            assert bytes(int(value, 16) for value in window[start:start + 16]) == halves[good]
            assert halves[good] == case.window[start:start + 16]


def test_lengths_case_uses_every_length(generated):
    case = generated[1]["lengths"]
    table = case.image.table
    assert all(table.counts[length] > 0 for length in range(1, 13))
    records = [content for plan in case.image.plans for content in plan.contents]
    assert any(len(record) == 33 and not is_raw(record) for record in records)
    assert any(is_raw(record) for record in records)
