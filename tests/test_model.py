"""Tests of the reference model: hand-written cases, properties of random regions, and a brute-force check."""

import itertools
import json
import pathlib
import random
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.ra_model import (  # noqa: E402
    ABORTED, COLUMN, REPAIRED, ROW, STATUS_NAMES, UNREPAIRABLE,
    Region, Settings, result_words, run_case,
)

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))
DIMENSIONS = {"row": ROW, "column": COLUMN}


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def expand_spares(rules):
    # ["row", 5], ["column", 7], ["rows", 0, 15] or ["columns", 100, 115]
    lines = []
    for rule in rules:
        if rule[0] in DIMENSIONS:
            lines.append((DIMENSIONS[rule[0]], rule[1]))
        else:
            dimension = DIMENSIONS[rule[0].rstrip("s")]
            lines += [(dimension, line) for line in range(rule[1], rule[2] + 1)]
    return lines


def check_packet(expected, packet, where):
    words = packet.words()
    if "words" in expected:
        assert [f"{word:04x}" for word in words] == [f"{number(word):04x}" for word in expected["words"]], where
    if "result" in expected:
        assert result_words(words) == [number(word) for word in expected["result"]], where
    if "status" in expected:
        assert STATUS_NAMES[packet.status] == expected["status"], where
    if "range" in expected:
        assert packet.range_flag == expected["range"], where
    if "region" in expected:
        assert packet.region == expected["region"], where
    if "spares" in expected:
        assert packet.spares == expand_spares(expected["spares"]), where
    if "length" in expected:
        assert len(words) == expected["length"], where
    if "backtracks" in expected:
        assert packet.backtracks == expected["backtracks"], where


# hand-written cases

@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = json.loads(path.read_text())
    subsystem = run_case(case)
    expected_sites = case["expect"].get("sites", {})

    for site_id in range(4):
        packets = subsystem.packets(site_id)
        expected = expected_sites.get(str(site_id), [])
        assert len(packets) == len(expected), f"site {site_id} packet count"
        for index, (want, packet) in enumerate(zip(expected, packets)):
            check_packet(want, packet, f"site {site_id} packet {index}")

    reports = [report.result_words() for report in subsystem.bist_reports]
    want_reports = [[number(word) for word in pair] for pair in case["expect"].get("bist_reports", [])]
    assert reports == want_reports


def test_case_list_is_complete():
    names = {path.stem for path in CASES}
    for name in ["one_cell", "one_row", "one_column", "must_repair", "must_repair_abort", "review_wordlines",
                 "past_bound", "exhausted_masked", "workload_512", "rows_then_column", "backtrack_depth1",
                 "backtrack_depth2", "backtrack_depth3", "backtrack_depth4", "unrepairable", "zero_fails",
                 "out_of_range", "command_mid_region", "repeated_cell", "spares12", "spares12_bound",
                 "list_overflow", "depth_clamp", "bist_run", "bist_refused", "lanes_ignored", "reset", "tie_breaks"]:
        assert name in names


def test_command_line():
    output = subprocess.run([sys.executable, "-m", "model.ra_model", "tests/cases/one_cell.json"],
                            cwd=ROOT, capture_output=True, text=True, check=True).stdout
    assert "site 0 region 0 repaired 1 spares: row 5" in output
    assert "0001 8005" in output
    output = subprocess.run([sys.executable, "model/ra_model.py", "--result", "tests/cases/bist_run.json"],
                            cwd=ROOT, capture_output=True, text=True, check=True).stdout
    assert "00018005" in output
    assert "bist run 30020001 0003feaa" in output


# signature checks

def repair_problems(records, settings, packet):
    """List what is wrong with a packet for the given records (row, column) and settings."""
    problems = []
    words = packet.words()
    if len(words) % 2:
        problems.append("odd packet length")
    if len(words) != 1 + len(packet.spares) + (1 - len(packet.spares) % 2):
        problems.append("pad word missing or extra")
    if len(packet.spares) % 2 == 0 and words[-1] != 0:
        problems.append("pad word not zero")
    if packet.status != REPAIRED:
        if packet.spares:
            problems.append("spare words in a packet that is not repaired")
        return problems

    rows = [line for dimension, line in packet.spares if dimension == ROW]
    columns = [line for dimension, line in packet.spares if dimension == COLUMN]
    if len(rows) > settings.spare_rows:
        problems.append(f"{len(rows)} spare rows of {settings.spare_rows}")
    if len(columns) > settings.spare_columns:
        problems.append(f"{len(columns)} spare columns of {settings.spare_columns}")
    if len(set(rows)) != len(rows) or len(set(columns)) != len(columns):
        problems.append("a line is assigned twice")
    if any(row >= settings.rows for row in rows) or any(column >= settings.columns for column in columns):
        problems.append("a spare outside the geometry")
    for row, column in records:
        if row >= settings.rows or column >= settings.columns:
            continue
        if row not in rows and column not in columns:
            problems.append(f"cell ({row},{column}) not covered")
    return problems


def region_packet(records, settings):
    region = Region(settings, 0)
    for row, column in records:
        region.take_fail(row, column)
    return region.close(0)


def test_coverage_check_rejects_bad_signatures():
    settings = Settings(1024, 1024, 2, 2, 4)
    records = [(2, 2), (3, 2), (1, 1), (4, 3), (0, 0), (2, 0)]
    packet = region_packet(records, settings)
    assert packet.status == REPAIRED
    assert repair_problems(records, settings, packet) == []

    # one spare word lost
    packet.spares = packet.spares[:-1]
    assert repair_problems(records, settings, packet)
    with pytest.raises(AssertionError):
        assert repair_problems(records, settings, packet) == []

    # a column turned into a row, one row too many
    packet.spares = [(ROW, 2), (ROW, 0), (ROW, 1), (ROW, 4)]
    assert any("spare rows" in problem for problem in repair_problems(records, settings, packet))

    # spare words on an aborted region
    packet.status = ABORTED
    assert repair_problems(records, settings, packet) == ["spare words in a packet that is not repaired"]


# random regions

def random_region(generator, spares):
    rows = generator.choice([1024, generator.randint(4, 64)])
    columns = generator.choice([1024, generator.randint(4, 64)])
    if generator.random() < 0.5:
        # few spares on a small window, where the allocator backtracks
        settings = Settings(rows, columns, generator.randint(1, 3), generator.randint(1, 3), generator.randint(0, 4))
        window_rows = generator.randint(3, 7)
        window_columns = generator.randint(3, 7)
        count = generator.randint(3, 10)
    else:
        settings = Settings(rows, columns,
                            generator.randint(0, spares), generator.randint(0, spares), generator.randint(0, 4))
        window_rows = generator.randint(2, min(rows, 40) + 4)
        window_columns = generator.randint(2, min(columns, 40) + 4)
        count = generator.choice([0, 1, 3, 8, 20, 60, 200])
    records = [(generator.randrange(window_rows), generator.randrange(window_columns)) for _ in range(count)]
    return settings, records


def region_items(settings, records):
    items = [{"geometry": [settings.rows, settings.columns]},
             {"settings": {"spare_rows": settings.spare_rows, "spare_columns": settings.spare_columns,
                           "depth": settings.depth}}]
    items += [[row, column] for row, column in records]
    items.append("last")
    return items


@pytest.mark.parametrize("spares", [16, 12])
@pytest.mark.parametrize("seed", range(6))
def test_random_regions(seed, spares):
    generator = random.Random(seed * 100 + spares)
    for _ in range(60):
        settings, records = random_region(generator, spares)
        site_id = generator.randrange(4)
        case = {"spares": spares, "sites": {str(site_id): region_items(settings, records)}}
        packets = run_case(case).packets(site_id)
        assert len(packets) == 1
        packet = packets[0]
        words = packet.words()

        assert words[0] >> 14 == site_id
        assert (words[0] >> 12) & 3 == packet.status
        assert (words[0] & 0x3f) == len(packet.spares) <= 2 * spares
        out_of_range = any(row >= settings.rows or column >= settings.columns for row, column in records)
        assert packet.range_flag == out_of_range
        for word in words[1:1 + len(packet.spares)]:
            assert word & 0xbc00 == 0x8000
        assert repair_problems(records, settings, packet) == []
        if packet.status in (ABORTED, UNREPAIRABLE):
            assert packet.spares == []
            assert len(words) == 2

        # deterministic, and the same on every site
        again = run_case(case).packets(site_id)[0]
        assert again.words() == words
        other = (site_id + 1) % 4
        moved = run_case({"spares": spares, "sites": {str(other): region_items(settings, records)}})
        assert [word for word in moved.packets(other)[0].words()] == [words[0] & 0x3fff | other << 14] + words[1:]


def test_regions_in_sequence_keep_their_own_settings():
    generator = random.Random(7)
    items = []
    expected = []
    for _ in range(40):
        settings, records = random_region(generator, 16)
        items += region_items(settings, records)
        expected.append(region_packet(records, settings).words())
    packets = run_case({"sites": {"2": items}}).packets(2)
    for number_of_region, (packet, words) in enumerate(zip(packets, expected)):
        header = words[0] | 2 << 14 | (number_of_region % 32) << 6
        assert packet.words() == [header] + words[1:]


# brute force on small regions

def repairs_exist(records, spare_rows, spare_columns):
    rows_with_fails = sorted({row for row, _ in records})
    for used in range(min(spare_rows, len(rows_with_fails)) + 1):
        for rows in itertools.combinations(rows_with_fails, used):
            columns = {column for row, column in records if row not in rows}
            if len(columns) <= spare_columns:
                return True
    return False


@pytest.mark.parametrize("seed", range(4))
def test_brute_force_small_regions(seed):
    generator = random.Random(1000 + seed)
    missed = 0
    for _ in range(1500):
        spare_rows = generator.randint(1, 3)
        spare_columns = generator.randint(1, 3)
        depth = generator.randint(0, 4)
        size = generator.randint(2, 6)
        count = generator.randint(1, 9)
        records = [(generator.randrange(size), generator.randrange(size)) for _ in range(count)]
        distinct = len(set(records)) == len(records)
        settings = Settings(1024, 1024, spare_rows, spare_columns, depth)
        packet = region_packet(records, settings)
        exists = repairs_exist(records, spare_rows, spare_columns)

        assert repair_problems(records, settings, packet) == []
        if packet.status == REPAIRED:
            assert exists
        if packet.status == ABORTED and distinct:
            # must-repair lines are in every repair and 2RC bounds what the spares can cover
            assert not exists
        if packet.status == UNREPAIRABLE and exists:
            missed += 1

    # bounded backtracking is allowed to miss repairs, but not most of them
    assert missed < 150


def test_repairs_after_backtracking_are_valid():
    generator = random.Random(4242)
    found = 0
    for _ in range(20000):
        spare_rows = generator.randint(2, 3)
        spare_columns = generator.randint(2, 3)
        size = generator.randint(4, 7)
        records = [(generator.randrange(size), generator.randrange(size)) for _ in range(generator.randint(5, 10))]
        settings = Settings(1024, 1024, spare_rows, spare_columns, 4)
        packet = region_packet(records, settings)
        if packet.status == REPAIRED and packet.backtracks:
            found += 1
            assert repair_problems(records, settings, packet) == []
    assert found >= 20
