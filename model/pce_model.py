#!/usr/bin/env python3
"""Transaction-level reference model of handaxe_pce and the generator of the testbench's case files."""

import argparse
import os
import random
import sys

LINES_PER_PAGE = 128
MAX_SIZE = 11
BANKS = 32
MASK64 = (1 << 64) - 1

KIND_ACT = 0
KIND_PIM = 1
KIND_PRE = 2

STATUS_DONE = 0
STATUS_ABORTED = 1
STATUS_FAULT = 2
STATUS_REJECTED = 3

# offset, name, reset value, bits that read back what was written
REGISTERS = [
    (0x00, "ID", 0x50434501, 0x00000000),
    (0x04, "CONTROL", 0x00000000, 0x00000001),
    (0x0C, "STALE_BIRSP", 0x00000000, 0x00000000),
    (0x10, "TIMING0", 0x180D1A0D, 0xFFFFFFFF),
    (0x14, "TIMING1", 0x00000002, 0x000000FF),
    (0x20, "MISS_PAGE_LO", 0x00000000, 0x00000000),
    (0x24, "MISS_PAGE_HI", 0x00000000, 0x00000000),
    (0x28, "REFILL", 0x00000000, 0x807FFFFF),
]


class Descriptor:
    def __init__(self, operation, size, ident, base, immediate, reserved=0):
        self.operation = operation
        self.size = size
        self.ident = ident
        self.base = base
        self.immediate = immediate
        self.reserved = reserved

    def word(self):
        """The 512-bit descriptor; reserved bits fill every bit that the format does not name."""
        named = ((1 << 8) - 1) | (((1 << 5) - 1) << 8) | (((1 << 16) - 1) << 16)
        named |= ((1 << 46) - 1) << 32
        named |= ((1 << 18) - 1) << 80
        value = self.reserved & ~named & ((1 << 512) - 1)
        value |= (self.operation & 0xFF)
        value |= (self.size & 0x1F) << 8
        value |= (self.ident & 0xFFFF) << 16
        value |= (self.base & ((1 << 46) - 1)) << 32
        value |= (self.immediate & 0x3FFFF) << 80
        return value

    def rejected(self):
        return self.size > MAX_SIZE or self.base % (1 << self.size) != 0

    def pages(self):
        """(page, first column, PIM commands) of every page, in page order."""
        first_page = self.base >> 7
        if self.size >= 7:
            return [(first_page + index, 0, LINES_PER_PAGE) for index in range(1 << (self.size - 7))]
        return [(first_page, self.base & 0x7F, 1 << self.size)]

    def lines(self):
        return range(self.base, self.base + (1 << self.size))


def command_word(kind, bank, row, column=0, operation=0, immediate=0):
    """Command word without the region tag (bits 63:58 are the block's choice)."""
    word = kind << 56
    word |= bank << 51
    word |= row << 33
    if kind == KIND_PIM:
        word |= column << 26
        word |= operation << 18
        word |= immediate
    return word


def initial_data(line):
    return (line * 0x9E3779B97F4A7C15) & MASK64


def pim_effect(operation, immediate):
    """What one PIM command adds to its line in the testbench's data model."""
    return ((operation << 18) | immediate) + 1


class Mapping:
    """The page table that firmware holds: page -> (bank, row) or a fault."""

    def __init__(self):
        self.entries = {}

    def set(self, page, bank, row, fault=False):
        self.entries[page] = (bank, row, fault)

    def lookup(self, page):
        return self.entries[page]


def expand(descriptor, mapping):
    """Status, command count and per-page sequences (bank, command words) of one descriptor."""
    if descriptor.rejected():
        return STATUS_REJECTED, 0, []
    sequences = []
    for page, first_column, count in descriptor.pages():
        bank, row, fault = mapping.lookup(page)
        if fault:
            return STATUS_FAULT, 0, []
        words = [command_word(KIND_ACT, bank, row)]
        for column in range(first_column, first_column + count):
            words.append(command_word(KIND_PIM, bank, row, column, descriptor.operation, descriptor.immediate))
        words.append(command_word(KIND_PRE, bank, row))
        sequences.append((bank, words))
    commands = sum(len(words) for _, words in sequences)
    return STATUS_DONE, commands, sequences


class Case:
    """One run's descriptors, firmware page table and changes to it, with the expected results."""

    def __init__(self, name, command):
        self.name = name
        self.command = command
        self.mapping = Mapping()
        self.descriptors = []
        self.translated_with = []
        self.remaps = []
        self.first_mapping = {}
        self.notes = {}

    def map_page(self, page, bank, row, fault=False):
        self.mapping.set(page, bank, row, fault)
        self.first_mapping.setdefault(page, (bank, row, fault))

    def add(self, descriptor, mapping=None):
        """Queue a descriptor; mapping is the table that its translation sees (default: the current one)."""
        self.descriptors.append(descriptor)
        self.translated_with.append(mapping or self.mapping)
        return len(self.descriptors) - 1

    def remap(self, before, page, bank, row, fault=False):
        """Firmware changes a page's mapping before descriptor 'before' is submitted."""
        self.remaps.append((before, page, bank, row, fault))
        updated = Mapping()
        updated.entries = dict(self.mapping.entries)
        updated.set(page, bank, row, fault)
        self.mapping = updated

    def results(self):
        """Expected completions, per-bank command lists in allocation order and final line data."""
        completions = []
        per_bank = [[] for _ in range(BANKS)]
        data = {}
        for index, descriptor in enumerate(self.descriptors):
            status, commands, sequences = expand(descriptor, self.translated_with[index])
            completions.append((index, descriptor.ident, status, commands))
            for bank, words in sequences:
                per_bank[bank].append((index, words))
            if status == STATUS_DONE:
                for line in descriptor.lines():
                    effect = pim_effect(descriptor.operation, descriptor.immediate)
                    data[line] = (data.get(line, initial_data(line)) + effect) & MASK64
        return completions, per_bank, data

    def write(self, folder):
        completions, per_bank, data = self.results()
        lines = ["// Generated by '%s'; do not edit." % self.command]
        lines.append("case %s" % self.name)
        for key, value in sorted(self.notes.items()):
            lines.append("note %s %x" % (key, value))
        for page, (bank, row, fault) in sorted(self.first_mapping.items()):
            lines.append("page %x %d %x %d" % (page, bank, row, int(fault)))
        for before, page, bank, row, fault in self.remaps:
            lines.append("remap %d %x %d %x %d" % (before, page, bank, row, int(fault)))
        for index, descriptor in enumerate(self.descriptors):
            lines.append("desc %d %0128x" % (index, descriptor.word()))
        for index, ident, status, commands in completions:
            descriptor = self.descriptors[index]
            lines.append("expect %d %x %d %d %x %d" % (index, ident, status, commands, descriptor.base,
                                                         descriptor.size))
        for bank in range(BANKS):
            for index, words in per_bank[bank]:
                lines.append("seq %d %d %d" % (bank, index, len(words)))
                for word in words:
                    lines.append("cmd %016x" % word)
        for line in sorted(data):
            lines.append("mem %x %016x" % (line, data[line]))
        for offset, name, reset, writable in REGISTERS:
            lines.append("reg %x %08x %08x" % (offset, reset, writable))
        lines.append("end")
        path = os.path.join(folder, self.name + ".case")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path


# Page layout of every case
#   pages 0x1000 up: regions, rows below 0x20000
#   pages 0x2000 to 0x27FF: the translation run's fill of the whole cache
#   pages 0x8000 up: free lines for conflict-free host reads (never in a region)
REGION_PAGE = 0x1000
FILL_PAGE = 0x2000
FREE_PAGE = 0x8000


class Builder:
    """Hands out unique ids, immediates and rows so every command names its descriptor."""

    def __init__(self, case, seed):
        self.case = case
        self.random = random.Random(seed)
        self.next_ident = 0x100
        self.next_immediate = 0x01000
        self.used_rows = set()
        self.case.notes["free_page"] = FREE_PAGE

    def row(self):
        while True:
            row = self.random.randrange(1, 0x20000)
            if row not in self.used_rows:
                self.used_rows.add(row)
                return row

    def map_page(self, page, bank, fault=False):
        self.case.map_page(page, bank, self.row(), fault)

    def fixed_row(self, row):
        if row in self.used_rows:
            raise ValueError("row %x is already used" % row)
        self.used_rows.add(row)
        return row

    def map_fixed(self, page, bank, row):
        self.case.map_page(page, bank, self.fixed_row(row))

    def remap_fixed(self, before, page, bank, row):
        self.case.remap(before, page, bank, self.fixed_row(row))

    def descriptor(self, base, size, operation=None, reserved=0, mapping=None):
        if operation is None:
            operation = self.random.randrange(256)
        descriptor = Descriptor(operation, size, self.next_ident, base, self.next_immediate, reserved)
        self.next_ident += 1
        self.next_immediate += 1
        return self.case.add(descriptor, mapping)


def page_line(page, column=0):
    return (page << 7) | column


def workload(command):
    case = Case("workload", command)
    build = Builder(case, 1)
    for bank in range(BANKS):
        build.map_page(REGION_PAGE + bank, bank)
    for bank in range(BANKS):
        build.descriptor(page_line(REGION_PAGE + bank), 7)
    return case


def conflict(command):
    """DR-1 and DR-2: regions on the same lines, one after another, under a stream of reads."""
    case = Case("conflict", command)
    build = Builder(case, 2)
    build.map_page(REGION_PAGE, 3)
    build.map_page(REGION_PAGE + 1, 17)
    for _ in range(40):
        build.descriptor(page_line(REGION_PAGE, 0x20), 4)
    build.descriptor(page_line(REGION_PAGE + 1), 7)
    build.descriptor(page_line(REGION_PAGE + 1, 0x40), 6)
    # 42: a read held on it is released under a conflict-free read every cycle
    build.map_page(REGION_PAGE + 2, 9)
    build.descriptor(page_line(REGION_PAGE + 2, 0x18), 3)
    return case


def ordering(command):
    """DR-3, DR-4, DR-5 and review cases 1 and 2."""
    case = Case("ordering", command)
    build = Builder(case, 3)
    build.map_page(REGION_PAGE, 3)
    build.map_page(REGION_PAGE + 1, 3)
    build.map_page(REGION_PAGE + 2, 9)
    build.map_page(REGION_PAGE + 3, 9)
    build.descriptor(page_line(REGION_PAGE), 6)
    build.descriptor(page_line(REGION_PAGE), 7)
    build.descriptor(page_line(REGION_PAGE + 2), 7)
    build.descriptor(page_line(REGION_PAGE + 2, 0x10), 4)
    build.descriptor(page_line(REGION_PAGE), 8)
    for _ in range(6):
        build.descriptor(page_line(REGION_PAGE + 2), 7)
    build.descriptor(page_line(REGION_PAGE + 1, 0x7F), 0)
    return case


def reset_case(name, seed, command, extras=()):
    """Descriptors for the reset runs: small regions over 8 banks, reused through the run."""
    case = Case(name, command)
    build = Builder(case, seed)
    for index in range(16):
        build.map_page(REGION_PAGE + index, (index * 5) % BANKS)
    for round_index in range(12):
        for index in range(8):
            page = REGION_PAGE + (round_index * 3 + index) % 16
            size = build.random.choice([0, 3, 5, 7])
            column = build.random.randrange(0, 128 >> size) << size if size < 7 else 0
            build.descriptor(page_line(page, column), size)
    for extra in extras:
        extra(build)
    return case


def reset_sweep(command):
    case = Case("reset_sweep", command)
    build = Builder(case, 7)
    for index in range(16):
        build.map_page(REGION_PAGE + index, (index * 7 + 1) % BANKS)
    for index in range(160):
        page = REGION_PAGE + index % 16
        size = build.random.choice([2, 4, 6])
        column = build.random.randrange(0, 128 >> size) << size
        build.descriptor(page_line(page, column), size)
    return case


def translation(command):
    """Misses, refills, faults, XLAT_FLUSH, rejected sizes and review case 3."""
    case = Case("translation", command)
    build = Builder(case, 8)
    for index in range(16):
        build.map_page(REGION_PAGE + index, index)
    build.map_page(REGION_PAGE + 0x20, 20)
    build.map_page(REGION_PAGE + 0x21, 21, fault=True)
    build.map_page(REGION_PAGE + 0x22, 22)

    # 0: whole 16-page region, translated and held before its BIRsp
    build.descriptor(page_line(REGION_PAGE), 11)
    # the same pages remapped and flushed: 1 sees the new table, 0 keeps the old one
    for index in range(16):
        case.remap(1, REGION_PAGE + index, 16 + index, build.row())
    build.descriptor(page_line(REGION_PAGE), 11)
    # 2: fault on the second page of a two-page region
    build.descriptor(page_line(REGION_PAGE + 0x20), 8)
    # 3 to 6: rejected: k of 12 and 26, bases not aligned
    build.descriptor(page_line(REGION_PAGE + 0x40), 12)
    build.descriptor(0, 26)
    build.descriptor(page_line(REGION_PAGE + 0x22, 1), 1)
    build.descriptor(page_line(REGION_PAGE + 0x22, 0x40), 7)
    # 7: hit after a remap without a flush keeps the cached mapping
    build.descriptor(page_line(REGION_PAGE + 0x22, 0x10), 3)
    cached = case.mapping
    case.remap(8, REGION_PAGE + 0x22, 23, build.row())
    build.descriptor(page_line(REGION_PAGE + 0x22, 0x18), 3, mapping=cached)
    # 9: after XLAT_FLUSH the new mapping
    build.descriptor(page_line(REGION_PAGE + 0x22, 0x20), 3)
    # 10: k = 11 at the top of the allowed size with reserved bits set
    reserved = (1 << 511) | (0xABCD << 100) | (0x3 << 78) | (0x7 << 13)
    build.descriptor(page_line(REGION_PAGE + 0x30), 11, reserved=reserved)
    for index in range(16):
        build.map_page(REGION_PAGE + 0x30 + index, (index * 3) % BANKS)

    # One set filled: five pages with set index 0x50, rows that differ in bit 12 and around it
    pages = [REGION_PAGE + 0x50 + (way << 8) for way in range(5)]
    first_rows = [0x01A5C, 0x02B6D, 0x04C7E, 0x09D8F, 0x0E0F1]
    for way, page in enumerate(pages):
        build.map_fixed(page, 24 + way, first_rows[way])
    # 11 to 14: four misses fill the set; 15 to 18: four hits; 19: a fifth page evicts one
    for way in range(4):
        build.descriptor(page_line(pages[way], 0x10 * way), 2)
    for way in range(4):
        build.descriptor(page_line(pages[way], 0x40 + 0x8 * way), 3)
    build.descriptor(page_line(pages[4], 0x20), 1)
    # 20 to 24: after XLAT_FLUSH and a new table every page misses and takes the new mapping
    for way, page in enumerate(pages):
        build.remap_fixed(20, page, 19 + way, first_rows[way] ^ 0x1000 ^ (0x111 << way))
    for way, page in enumerate(pages):
        build.descriptor(page_line(page, 0x60 + way), 0)
    # 25 to 29: XLAT_FLUSH, a third table and a core reset; a flushed mapping never comes back
    for way, page in enumerate(pages):
        build.remap_fixed(25, page, 8 + way, first_rows[way] ^ 0x3000 ^ (0x222 << way))
    for way, page in enumerate(pages):
        build.descriptor(page_line(page, 0x70 + 2 * way), 1)
    # 30 to 34: a fourth table with no flush, then a core reset, which empties the cache; the pages go in reverse
    # order, so the four that the set holds are looked up before any refill could evict one
    for way, page in enumerate(pages):
        build.remap_fixed(30, page, 2 + way, first_rows[way] ^ 0x5000 ^ (0x333 << way))
    for way in reversed(range(5)):
        build.descriptor(page_line(pages[way], 0x78 + way), 0)

    # 35 on: every way of every set, in four passes of 128 descriptors: fill, hit, after XLAT_FLUSH and after a core
    # reset. Regions of 16 pages whose last page faults fill each set whose index does not end in 0xF, with no command;
    # single-line regions fill the others.
    for page in range(FILL_PAGE, FILL_PAGE + 0x400):
        build.map_page(page, page % BANKS, fault=(page & 0xF) == 0xF)
    singles = [FILL_PAGE + 0x400 + (way << 8) + (index << 4) + 0xF for way in range(4) for index in range(16)]
    for page in singles:
        build.map_page(page, page % BANKS)
    for _ in range(4):
        for first in range(FILL_PAGE, FILL_PAGE + 0x400, 16):
            build.descriptor(page_line(first), 11)
        for index, page in enumerate(singles):
            build.descriptor(page_line(page, index), 0)
    return case


def registers(command):
    case = Case("registers", command)
    build = Builder(case, 9)
    build.map_page(REGION_PAGE, 5)
    build.descriptor(page_line(REGION_PAGE), 5)
    build.descriptor(page_line(REGION_PAGE, 0x40), 5)
    # 2: its BIRsp is sent twice; 3: a region after the test-mode segment
    build.descriptor(page_line(REGION_PAGE, 0x20), 4)
    build.descriptor(page_line(REGION_PAGE, 0x60), 3)
    early_regions(build)
    return case


def random_mix(seed, command):
    case = Case("random_%d" % seed, command)
    build = Builder(case, 100 + seed)
    pages = 24
    for index in range(pages):
        build.map_page(REGION_PAGE + index, build.random.randrange(BANKS), fault=(build.random.random() < 0.04))
    for _ in range(90):
        choice = build.random.random()
        page = REGION_PAGE + build.random.randrange(pages)
        if choice < 0.05:
            build.descriptor(page_line(page, 1), build.random.choice([2, 5, 9]))
        elif choice < 0.08:
            build.descriptor(page_line(page), build.random.randrange(12, 32))
        elif choice < 0.16:
            size = build.random.choice([8, 9])
            first = REGION_PAGE + (build.random.randrange(pages) & ~((1 << (size - 7)) - 1))
            build.descriptor(page_line(first), size,
                             reserved=build.random.getrandbits(512))
        else:
            size = build.random.choice([0, 1, 2, 3, 4, 5, 6, 7])
            column = build.random.randrange(0, 128 >> size) << size if size < 7 else 0
            build.descriptor(page_line(page, column), size, reserved=build.random.getrandbits(512))
    return case


def models(command):
    """Counterexamples of the protocol models replayed at the ports."""
    case = Case("models", command)
    build = Builder(case, 11)
    for index, bank in enumerate([2, 2, 4, 5, 6, 7, 8, 9]):
        build.map_page(REGION_PAGE + index, bank)
    # 0 to 7: DR-1, one small region retired under reads, again and again
    for _ in range(8):
        build.descriptor(page_line(REGION_PAGE + 2, 0x10), 3)
    # 8, 9: review case 1, a warm-up of the page, then the region
    build.descriptor(page_line(REGION_PAGE + 3), 0)
    build.descriptor(page_line(REGION_PAGE + 3, 0x20), 5)
    # 10: review case 2, a region on bank 2 row of page 0, reads of page 1 in the same bank
    build.descriptor(page_line(REGION_PAGE), 7)
    # 11: DR-5
    build.descriptor(page_line(REGION_PAGE + 4), 6)
    # 12, 13: two regions over one line, snooped in reverse order
    build.descriptor(page_line(REGION_PAGE + 5, 0x40), 4)
    build.descriptor(page_line(REGION_PAGE + 5, 0x40), 5)
    # 14, 15: DR-6, a snoop open across a core reset, then the entry's next region
    build.descriptor(page_line(REGION_PAGE + 6), 3)
    build.descriptor(page_line(REGION_PAGE + 6, 0x20), 3)
    # 16, 17: review case 5, regions after a core reset and a cfg reset
    build.descriptor(page_line(REGION_PAGE + 6, 0x40), 3)
    build.descriptor(page_line(REGION_PAGE + 7), 3)
    return case


def generation_regions(build):
    """The generation bit after core and cfg resets that overlap, on banks 4 and 12, which the reset runs leave free."""
    case = build.case
    page = REGION_PAGE + 0x40
    build.map_page(page, 4)
    build.map_page(page + 1, 12)
    # a region after all three resets, 24 regions whose snoops stay unanswered across the next resets, then one
    # region after each of four more combinations
    case.notes["generation_first"] = len(case.descriptors)
    build.descriptor(page_line(page, 0x40), 3)
    for index in range(24):
        build.descriptor(page_line(page + 1, 4 * index), 2)
    for index in range(4):
        build.descriptor(page_line(page, 8 * index), 3)


def timer_regions(build):
    """Two regions of four lines on bank 14 after each combination of resets."""
    case = build.case
    page = REGION_PAGE + 0x42
    build.map_page(page, 14)
    case.notes["timers_first"] = len(case.descriptors)
    for index in range(12):
        build.descriptor(page_line(page, 4 * index), 2)


def early_regions(build):
    """Regions whose BIRsp is taken before their BISnp, or at its edge, on bank 10."""
    case = build.case
    page = REGION_PAGE + 0x40
    build.map_page(page, 10)
    # the first brings the page into the cache, the second is answered at the edge of its BISnp, the next eight
    # have k from 0 to 7, and the last eight are allocated together behind one held BISnp
    case.notes["early_first"] = len(case.descriptors)
    build.descriptor(page_line(page, 0x7F), 0)
    build.descriptor(page_line(page, 0x40), 3)
    for size in range(8):
        build.descriptor(page_line(page), size)
    for index in range(8):
        build.descriptor(page_line(page, 0x48 + 4 * index), 2)


def all_cases(command):
    return [workload(command), conflict(command), ordering(command), reset_case("reset_core", 4, command),
            reset_case("reset_mc", 5, command),
            reset_case("reset_cfg", 6, command, (generation_regions, timer_regions)), reset_sweep(command),
            translation(command), registers(command), random_mix(1, command), random_mix(2, command),
            models(command)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="where the case files go (tests/cases)")
    parser.add_argument("--random", type=int, nargs="*", metavar="SEED",
                        help="write only random mixes with these seeds")
    arguments = parser.parse_args()
    command = "python3 model/pce_model.py " + " ".join(sys.argv[1:])
    os.makedirs(arguments.folder, exist_ok=True)
    cases = all_cases(command) if arguments.random is None else [random_mix(seed, command) for seed in arguments.random]
    for case in cases:
        print(case.write(arguments.folder))


if __name__ == "__main__":
    sys.exit(main())
