"""Reference model of Inishmore-RA, from fail-stream beats to signature and BIST report packets."""

import argparse
import json
import sys
from dataclasses import dataclass, field

FULL_LINES = 1024
LIST_ENTRIES = 819
MAX_DEPTH = 4

REPAIRED = 0
UNREPAIRABLE = 1
ABORTED = 2

ROW = 0
COLUMN = 1

STATUS_NAMES = {REPAIRED: "repaired", UNREPAIRABLE: "unrepairable", ABORTED: "aborted"}
DIMENSION_NAMES = {ROW: "row", COLUMN: "column"}

OPCODE_GEOMETRY = 1
OPCODE_SETTINGS = 2
OPCODE_BIST_START = 3


def field_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


@dataclass
class Settings:
    rows: int
    columns: int
    spare_rows: int
    spare_columns: int
    depth: int


@dataclass
class Packet:
    site: int
    status: int
    range_flag: bool
    region: int
    spares: list = field(default_factory=list)
    backtracks: int = 0  # not sent, for tests

    def words(self):
        header = self.site << 14
        header |= self.status << 12
        header |= int(self.range_flag) << 11
        header |= (self.region % 32) << 6
        header |= len(self.spares)
        result = [header]
        for dimension, line in self.spares:
            result.append(0x8000 | dimension << 14 | line)
        if len(result) % 2:
            result.append(0)
        return result


@dataclass
class BistReport:
    refused: bool
    flags: tuple = (0, 0, 0, 0)

    def result_words(self):
        first = 3 << 28
        first |= int(self.refused) << 27
        first |= self.flags[1] << 9
        first |= self.flags[0]
        second = self.flags[3] << 9
        second |= self.flags[2]
        return [first, second]


def result_words(link_words):
    # pairs of link words, first word in bits 31:16
    assert len(link_words) % 2 == 0
    return [link_words[index] << 16 | link_words[index + 1] for index in range(0, len(link_words), 2)]


class Region:
    def __init__(self, settings, number):
        self.settings = settings
        self.number = number
        self.range_flag = False
        self.aborted = False
        self.row_counts = {}
        self.column_counts = {}
        self.fail_list = []
        self.assigned = []
        self.assigned_rows = set()
        self.assigned_columns = set()

    # capture

    def take_fail(self, row, column):
        if row >= self.settings.rows or column >= self.settings.columns:
            self.range_flag = True
            return
        if self.aborted:
            return
        if row in self.assigned_rows or column in self.assigned_columns:
            return
        if len(self.fail_list) == LIST_ENTRIES:
            self.aborted = True
            return

        self.row_counts[row] = self.row_counts.get(row, 0) + 1
        self.column_counts[column] = self.column_counts.get(column, 0) + 1
        self.fail_list.append((row, column))

        # row before column
        if self.row_counts[row] > self.settings.spare_columns:
            if not self.assign_must_repair(ROW, row):
                return
        if self.column_counts[column] > self.settings.spare_rows:
            self.assign_must_repair(COLUMN, column)

    def assign_must_repair(self, dimension, line):
        if dimension == ROW:
            if len(self.assigned_rows) == self.settings.spare_rows:
                self.aborted = True
                return False
            self.assigned_rows.add(line)
        else:
            if len(self.assigned_columns) == self.settings.spare_columns:
                self.aborted = True
                return False
            self.assigned_columns.add(line)
        self.assigned.append((dimension, line))
        return True

    # close

    def close(self, site):
        packet = Packet(site=site, status=ABORTED, range_flag=self.range_flag, region=self.number % 32)
        if self.aborted:
            return packet

        remaining = [entry for entry in self.fail_list
                     if entry[0] not in self.assigned_rows and entry[1] not in self.assigned_columns]
        if len(remaining) > 2 * self.settings.spare_rows * self.settings.spare_columns:
            return packet

        allocator = Allocator(remaining,
                              self.settings.spare_rows - len(self.assigned_rows),
                              self.settings.spare_columns - len(self.assigned_columns),
                              self.settings.depth)
        lines = allocator.run()
        packet.backtracks = allocator.backtracks
        if lines is None:
            packet.status = UNREPAIRABLE
            return packet
        packet.status = REPAIRED
        packet.spares = self.assigned + lines
        return packet


@dataclass
class Decision:
    line: tuple
    lines: list
    flipped: bool = False


class Allocator:
    def __init__(self, fails, spare_rows, spare_columns, depth):
        self.fails = fails
        self.spare_rows = spare_rows
        self.spare_columns = spare_columns
        self.depth = depth
        self.assigned_rows = set()
        self.assigned_columns = set()
        self.kept = []
        self.stack = []
        self.backtracks = 0

    def remaining(self):
        return [entry for entry in self.fails
                if entry[0] not in self.assigned_rows and entry[1] not in self.assigned_columns]

    def free_rows(self):
        return self.spare_rows - len(self.assigned_rows)

    def free_columns(self):
        return self.spare_columns - len(self.assigned_columns)

    def assign(self, lines):
        for dimension, line in lines:
            if dimension == ROW:
                self.assigned_rows.add(line)
            else:
                self.assigned_columns.add(line)

    def release(self, lines):
        for dimension, line in lines:
            if dimension == ROW:
                self.assigned_rows.discard(line)
            else:
                self.assigned_columns.discard(line)

    def push(self, decision):
        if self.depth == 0:
            self.kept.append(decision)
            return
        self.stack.append(decision)
        if len(self.stack) > self.depth:
            self.kept.append(self.stack.pop(0))

    def run(self):
        # the bound only catches a fault in this model
        for _ in range(1_000_000):
            remaining = self.remaining()
            if not remaining:
                return [line for decision in self.kept + self.stack for line in decision.lines]

            row_counts = {}
            column_counts = {}
            for row, column in remaining:
                row_counts[row] = row_counts.get(row, 0) + 1
                column_counts[column] = column_counts.get(column, 0) + 1
            free_rows = self.free_rows()
            free_columns = self.free_columns()

            # backtrack trigger
            rows_stuck = free_rows == 0 and max(row_counts.values()) > free_columns
            columns_stuck = free_columns == 0 and max(column_counts.values()) > free_rows
            if rows_stuck or columns_stuck:
                if not self.backtrack():
                    return None
                continue

            # finder, exhausted dimension masked, rows win a tie
            row_pick = None
            column_pick = None
            if free_rows > 0:
                row_pick = min(row_counts, key=lambda line: (-row_counts[line], line))
            if free_columns > 0:
                column_pick = min(column_counts, key=lambda line: (-column_counts[line], line))
            if column_pick is None or (row_pick is not None and row_counts[row_pick] >= column_counts[column_pick]):
                line = (ROW, row_pick)
            else:
                line = (COLUMN, column_pick)

            self.assign([line])
            self.push(Decision(line=line, lines=[line]))
        raise RuntimeError("allocation did not end")

    def backtrack(self):
        self.backtracks += 1
        while self.stack:
            decision = self.stack.pop()
            self.release(decision.lines)
            if decision.flipped:
                continue

            # crossing lines of the remaining fails, in first-appearance list order
            dimension, line = decision.line
            crossing = []
            for row, column in self.remaining():
                if dimension == ROW and row == line and (COLUMN, column) not in crossing:
                    crossing.append((COLUMN, column))
                if dimension == COLUMN and column == line and (ROW, row) not in crossing:
                    crossing.append((ROW, row))
            available = self.free_columns() if dimension == ROW else self.free_rows()
            if len(crossing) > available:
                continue

            self.assign(crossing)
            self.stack.append(Decision(line=decision.line, lines=crossing, flipped=True))
            return True
        return False


class Site:
    def __init__(self, site_id, spares, packets):
        self.site_id = site_id
        self.spares = spares
        self.settings = Settings(FULL_LINES, FULL_LINES, spares, spares, MAX_DEPTH)
        self.region = None
        self.regions_opened = 0
        self.packets = packets

    def take_command(self, word):
        opcode = field_of(word, 31, 28)
        if opcode == OPCODE_GEOMETRY:
            self.settings.rows = field_of(word, 19, 10) + 1
            self.settings.columns = field_of(word, 9, 0) + 1
        elif opcode == OPCODE_SETTINGS:
            self.settings.depth = min(field_of(word, 14, 12), MAX_DEPTH)
            self.settings.spare_rows = min(field_of(word, 9, 5), self.spares)
            self.settings.spare_columns = min(field_of(word, 4, 0), self.spares)

    def take_record(self, word):
        valid = field_of(word, 31, 31)
        last = field_of(word, 30, 30)
        if not valid and not last:
            return

        # settings latch when a region opens
        if self.region is None:
            latched = Settings(**vars(self.settings))
            self.region = Region(latched, self.regions_opened)
            self.regions_opened += 1

        if valid:
            self.region.take_fail(field_of(word, 29, 20), field_of(word, 19, 10))
        if last:
            self.packets.append(self.region.close(self.site_id))
            self.region = None


class Subsystem:
    def __init__(self, spares=16):
        if not 12 <= spares <= 16:
            raise ValueError("SPARES must be 12 to 16")
        self.spares = spares
        self.sent = [[], [], [], []]
        self.bist_reports = []
        self.reset()

    def reset(self):
        # packets of closed regions count as sent, so a stream must let them leave before it resets
        self.sites = [Site(site_id, self.spares, self.sent[site_id]) for site_id in range(4)]

    def take_beat(self, header, lanes, bist_flags=(0, 0, 0, 0)):
        if header:
            for site, word in zip(self.sites, lanes):
                if site.site_id == 0 and field_of(word, 31, 28) == OPCODE_BIST_START:
                    self.start_bist(bist_flags)
                    continue
                site.take_command(word)
        else:
            for site, word in zip(self.sites, lanes):
                site.take_record(word)

    def start_bist(self, flags):
        if any(site.region is not None for site in self.sites):
            self.bist_reports.append(BistReport(refused=True))
        else:
            self.bist_reports.append(BistReport(refused=False, flags=tuple(flags)))

    def packets(self, site_id):
        return self.sent[site_id]

    def link_words(self, site_id):
        return [word for packet in self.packets(site_id) for word in packet.words()]

    def result_words(self, site_id):
        return result_words(self.link_words(site_id))


# case files

def as_number(value):
    if isinstance(value, str):
        return int(value, 0)
    return value


def record_word(row, column, last=False):
    return 1 << 31 | int(last) << 30 | row << 20 | column << 10


def expand_item(item):
    """Turn one case item into (is_command, word) pairs.

    Items are [row, column], [row, column, "last"], "last", {"block": {...}}, {"staircase": {...}},
    {"geometry": [rows, columns]}, {"settings": {...}}, {"command": word} and {"record": word}.
    """
    if item == "last":
        return [(False, 1 << 30)]
    if isinstance(item, list):
        return [(False, record_word(item[0], item[1], len(item) > 2 and item[2] == "last"))]
    if "block" in item:
        block = item["block"]
        first_row, last_row = block["rows"]
        first_column, last_column = block["columns"]
        rows = range(first_row, last_row + 1)
        columns = range(first_column, last_column + 1)
        if block.get("order", "rows") == "rows":
            cells = [(row, column) for row in rows for column in columns]
        else:
            cells = [(row, column) for column in columns for row in rows]
        return [(False, record_word(row, column)) for row, column in cells]
    if "staircase" in item:
        # line i of the range fails on width lines of the other dimension, from first + width * i
        stair = item["staircase"]
        width = stair["width"]
        words = []
        if "rows" in stair:
            first_row, last_row = stair["rows"]
            for index, row in enumerate(range(first_row, last_row + 1)):
                start = stair["first_column"] + width * index
                words += [(False, record_word(row, column)) for column in range(start, start + width)]
        else:
            first_column, last_column = stair["columns"]
            for index, column in enumerate(range(first_column, last_column + 1)):
                start = stair["first_row"] + width * index
                words += [(False, record_word(row, column)) for row in range(start, start + width)]
        return words
    if "geometry" in item:
        rows, columns = item["geometry"]
        return [(True, OPCODE_GEOMETRY << 28 | (rows - 1) << 10 | (columns - 1))]
    if "settings" in item:
        settings = item["settings"]
        word = OPCODE_SETTINGS << 28
        word |= settings["depth"] << 12
        word |= settings["spare_rows"] << 5
        word |= settings["spare_columns"]
        return [(True, word)]
    if "command" in item:
        return [(True, as_number(item["command"]))]
    if "record" in item:
        return [(False, as_number(item["record"]))]
    raise ValueError(f"unknown case item {item!r}")


def beats_from_sites(site_items):
    """Pack per-site streams into beats, keeping each site's order.

    A configuration beat goes out whenever some site's next word is a command, carrying every site whose next
    word is a command. Otherwise a record beat carries each site's next record.
    """
    queues = []
    for site_id in range(4):
        words = []
        for item in site_items.get(str(site_id), []):
            words += expand_item(item)
        queues.append(words)

    beats = []
    positions = [0, 0, 0, 0]
    while any(positions[site_id] < len(queues[site_id]) for site_id in range(4)):
        pending = [queues[site_id][positions[site_id]] if positions[site_id] < len(queues[site_id]) else None
                   for site_id in range(4)]
        header = any(next_word is not None and next_word[0] for next_word in pending)
        lanes = []
        for site_id, next_word in enumerate(pending):
            if next_word is not None and next_word[0] == header:
                lanes.append(next_word[1])
                positions[site_id] += 1
            else:
                lanes.append(0)
        beats.append({"header": int(header), "lanes": lanes})
    return beats


def run_case(case):
    """Run a case and return the subsystem. Beats come from case["stream"], or from case["sites"] alone."""
    subsystem = Subsystem(case.get("spares", 16))
    stream = case.get("stream", [{"sites": case.get("sites", {})}])
    for segment in stream:
        if "sites" in segment:
            for beat in beats_from_sites(segment["sites"]):
                subsystem.take_beat(beat["header"], beat["lanes"])
        elif "bist_start" in segment:
            flags = [as_number(flag) for flag in segment["bist_start"].get("flags", [0, 0, 0, 0])]
            subsystem.take_beat(1, [OPCODE_BIST_START << 28, 0, 0, 0], flags)
        elif "beats" in segment:
            for beat in segment["beats"]:
                flags = [as_number(flag) for flag in beat.get("bist_flags", [0, 0, 0, 0])]
                subsystem.take_beat(beat["header"], [as_number(lane) for lane in beat["lanes"]], flags)
        elif "reset" in segment:
            subsystem.reset()
        else:
            raise ValueError(f"unknown case segment {segment!r}")
    return subsystem


def describe(packet):
    spares = " ".join(f"{DIMENSION_NAMES[dimension]} {line}" for dimension, line in packet.spares)
    range_text = " range" if packet.range_flag else ""
    return f"region {packet.region} {STATUS_NAMES[packet.status]}{range_text} {len(packet.spares)} spares: {spares}"


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Print the packets of an Inishmore-RA case file.")
    parser.add_argument("case", help="case file (JSON)")
    parser.add_argument("--result", action="store_true", help="print 32-bit result words instead of link words")
    options = parser.parse_args(arguments)

    with open(options.case) as handle:
        case = json.load(handle)
    subsystem = run_case(case)

    for site_id in range(4):
        for packet in subsystem.packets(site_id):
            print(f"site {site_id} {describe(packet)}")
            words = packet.words()
            if options.result:
                print("  " + " ".join(f"{word:08x}" for word in result_words(words)))
            else:
                print("  " + " ".join(f"{word:04x}" for word in words))
    for report in subsystem.bist_reports:
        state = "refused" if report.refused else "run"
        print(f"bist {state} " + " ".join(f"{word:08x}" for word in report.result_words()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
