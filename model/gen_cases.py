#!/usr/bin/env python3
"""Lebrija-TSI testbench cases."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tsi_model as model  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
PATTERNS = 4
FRAME_CYCLES = 14375
SPARE_WORDS = 16

# Fragment widths of 1, 2, 4 and 8 bits that fill one octet
PARTITIONS = [[8], [4, 4], [4, 2, 2], [2, 2, 4], [2, 4, 2], [2, 2, 2, 2], [4, 2, 1, 1], [1, 1, 2, 4],
              [2, 1, 1, 2, 2], [1, 1, 1, 1, 4], [1, 1, 1, 1, 1, 1, 1, 1], [2, 2, 1, 1, 1, 1]]


def mask_of(widths, start=0):
    mask = 0
    bit = start
    for width in widths:
        mask |= 1 << bit
        bit += width
    return mask


class Case:
    def __init__(self, name, base, seed):
        self.name = name
        self.random = random.Random(seed)
        self.versions = [base]
        self.update = []
        self.timing = None

    def add_version(self, changed):
        self.update = changed.changes_from(self.versions[-1])
        self.versions.append(changed)


def random_fragment(rng, width, banks=range(4), clip_share=0.05):
    """A valid entry for a fragment of this width, to a random slot, inside the octet unless clipped."""
    bank = rng.choice(list(banks))
    if width >= 2 and rng.random() < clip_share:
        offset = rng.randrange(8 - width + 1, 8)
    else:
        offsets = [offset for offset in range(8 - width + 1) if offset // 2 == bank or width > 2]
        offset = rng.choice(offsets or list(range(8 - width + 1)))
    return model.fragment_word(True, rng.randrange(model.SLOTS), offset, rng.randrange(2))


def workload_case():
    case = Case("workload", model.Map(), 1)
    rng = case.random
    table = case.versions[0]
    slots = sorted(rng.sample(range(model.SLOTS), 200))
    entry = 0
    for slot in slots:
        widths = rng.choice(PARTITIONS)
        table.slot_mask[slot] = model.mask_word(mask_of(widths), rng.randrange(256))
        table.slot_pointer[slot] = model.pointer_word(True, entry, rng.randrange(8))
        for width in widths:
            table.fragment[entry] = random_fragment(rng, width)
            entry += 1
    return case


def worst_map(rng, groups):
    """1,536 empty slots, then 512 slots of eight 1-bit fragments into bank 0.

    Slots share groups of eight entries to keep the load short. Each group aims at two or three
    neighbouring bank words, so one word is written again at distances 1, 2 and 3.
    """
    table = model.Map()
    for slot in range(1536, model.SLOTS):
        table.slot_mask[slot] = model.mask_word(0xFF, rng.randrange(256))
        table.slot_pointer[slot] = model.pointer_word(True, 8 * ((slot - 1536) % groups), rng.randrange(8))
    for group in range(groups):
        word = rng.randrange(128)
        for index in range(8):
            destination = ((word + rng.choice([0, 0, 1, 2])) % 128) * 16 + rng.randrange(16)
            table.fragment[8 * group + index] = model.fragment_word(True, destination, rng.randrange(2), rng.randrange(2))
    return table


def worst_case():
    case = Case("worst", None, 2)
    rng = case.random
    groups_of_worst = 64
    case.versions = [worst_map(rng, groups_of_worst)]

    # Oversized map with two slots ahead of the worst map, one of them wrapping at entry 4,095
    oversized = case.versions[0].copy()
    oversized.slot_mask[100] = model.mask_word(0xFF)
    oversized.slot_pointer[100] = model.pointer_word(True, 4092)
    for entry in range(4092, 4096):
        oversized.fragment[entry] = random_fragment(rng, 1)
    oversized.slot_mask[101] = model.mask_word(0x13, 0x5A)
    oversized.slot_pointer[101] = model.pointer_word(True, 3000, 5)
    oversized.fragment[3000] = random_fragment(rng, 1)
    oversized.fragment[3001] = random_fragment(rng, 3)
    oversized.fragment[3002] = model.fragment_word(False, 5, 0)

    # Fill the 511 slots after them, so that fragment 4,097 comes in slot 612 and the worst map is dropped whole
    for slot in range(102, 102 + 511):
        oversized.slot_mask[slot] = model.mask_word(0xFF, slot)
        oversized.slot_pointer[slot] = model.pointer_word(True, 8 * (slot % groups_of_worst), slot)
    case.add_version(oversized)
    return case


def same_word_case():
    """96 front slots of eight 1-bit fragments into three bank-0 words, in fixed distance patterns."""
    case = Case("sameword", model.Map(), 4)
    rng = case.random
    table = case.versions[0]
    patterns = ["AAAAAAAA", "ABABABAB", "ABCABCAB", "ABBAABBA", "AABAACAA", "ABCCBAAB", "AAABBBCC", "ACBACBAA",
                "ABACABAD", "AABBCCAA", "ABCDABCD", "BAAAAAAB", "CABCABCA", "ABBBBBBA", "AAAABCDA", "DCBAABCD"]
    for group, pattern in enumerate(patterns):
        words = {letter: (40 + 3 * group + index) % 128 for index, letter in enumerate("ABCD")}
        for index, letter in enumerate(pattern):
            lane = rng.choice([0, 0, 1, 5, 15])
            destination = words[letter] * 16 + lane
            table.fragment[8 * group + index] = model.fragment_word(True, destination, rng.randrange(2))
    for slot in range(96):
        table.slot_mask[slot] = model.mask_word(0xFF)
        table.slot_pointer[slot] = model.pointer_word(True, 8 * (slot % len(patterns)))

    # Drop input bit 0 of the last slot in a changed map, which moves its last write a cycle earlier
    changed = table.copy()
    changed.slot_mask[95] = model.mask_word(0xFE)
    case.add_version(changed)

    # Irregular bursts at the start of the frame, so that egress reads fall between the writes
    offsets = []
    cycle = 0
    for slot in range(model.SLOTS):
        offsets.append(cycle)
        cycle += 1 + (rng.choice([0, 0, 0, 1, 2]) if slot < 400 else 0)
    case.timing = offsets
    return case


def compact_case():
    """48 slots across the frame into every bank, with some clipped, invalid and odd-width fragments."""
    case = Case("compact", model.Map(), 5)
    rng = case.random
    table = case.versions[0]
    slots = sorted(rng.sample(range(model.SLOTS), 48))
    entry = 2048
    for number, slot in enumerate(slots):
        if number % 6 == 5:
            widths = [3, 5]
        else:
            widths = rng.choice(PARTITIONS)
        start = 1 if number % 8 == 7 else 0
        widths = trim(widths, 8 - start)
        table.slot_mask[slot] = model.mask_word(mask_of(widths, start), rng.randrange(256))
        table.slot_pointer[slot] = model.pointer_word(True, entry, rng.randrange(8))
        for width in widths:
            table.fragment[entry] = random_fragment(rng, width, clip_share=0.2)
            if rng.random() < 0.05:
                table.fragment[entry] &= 0x7FFF
            entry += 1

    # Slots that carry nothing: enable clear, and enable set with a zero mask
    table.slot_mask[slots[0] + 1 if slots[0] + 1 not in slots else 1] = model.mask_word(0xFF)
    spare_slot = next(slot for slot in range(5, 200) if slot not in slots)
    table.slot_pointer[spare_slot] = model.pointer_word(True, 2048)

    # Irregular slot pattern, the same every frame
    offsets = []
    cycle = 0
    while len(offsets) < model.SLOTS:
        burst = rng.randrange(1, 40)
        for _ in range(min(burst, model.SLOTS - len(offsets))):
            offsets.append(cycle)
            cycle += 1
        cycle += rng.randrange(0, 24)
    scale = (FRAME_CYCLES - 100) / cycle
    if scale < 1:
        raise SystemExit("compact: slot pattern is longer than a frame")
    spread = [int(offset * scale) for offset in offsets]
    case.timing = [max(value, previous + 1) for value, previous in zip(spread, [-1] + spread[:-1])]
    return case


def trim(widths, room):
    kept = []
    for width in widths:
        if sum(kept) + width > room:
            width = room - sum(kept)
        if width <= 0:
            break
        kept.append(width)
    return kept


def dense_case():
    """384 slots of eight 1-bit fragments at the end of the frame into bank 0, and a later change of map."""
    case = Case("dense", model.Map(), 8)
    rng = case.random
    table = case.versions[0]
    for slot in range(1664, model.SLOTS):
        table.slot_mask[slot] = model.mask_word(0xFF, rng.randrange(256))
        table.slot_pointer[slot] = model.pointer_word(True, 8 * (slot % 24), rng.randrange(8))
    for entry in range(8 * 24):
        table.fragment[entry] = model.fragment_word(True, rng.randrange(model.SLOTS), rng.randrange(2), rng.randrange(2))

    # Change of map: one slot gets other widths, three entries move, one slot is switched off
    changed = table.copy()
    changed.slot_mask[1700] = model.mask_word(0x55)
    changed.fragment[3] = model.fragment_word(True, 77, 4)
    changed.fragment[17] = model.fragment_word(True, 1234, 7)
    changed.fragment[40] = model.fragment_word(False, 1, 1)
    changed.slot_pointer[2047] = model.pointer_word(False, 8 * (2047 % 24))
    case.add_version(changed)
    return case


def partial_case():
    """A few connections in cleared tables, and a changed map that carries no fragment."""
    case = Case("partial", model.Map(), 10)
    table = case.versions[0]
    table.slot_mask[10] = model.mask_word(0x01)
    table.slot_pointer[10] = model.pointer_word(True, 100)
    table.fragment[100] = model.fragment_word(True, 20, 0)
    table.slot_mask[700] = model.mask_word(0x11)
    table.slot_pointer[700] = model.pointer_word(True, 101)
    table.fragment[101] = model.fragment_word(True, 5, 4)
    table.fragment[102] = model.fragment_word(True, 2040, 0)
    table.slot_mask[1999] = model.mask_word(0x55)
    table.slot_pointer[1999] = model.pointer_word(True, 103)
    table.fragment[103] = model.fragment_word(True, 6, 6)
    table.fragment[104] = model.fragment_word(True, 6, 0)
    table.fragment[105] = model.fragment_word(True, 1500, 3)
    table.fragment[106] = model.fragment_word(True, 2047, 6)

    # Pointer entries with enable clear in the last slot word, which the decoder reads but never scatters
    inert = model.Map()
    for slot in range(2044, model.SLOTS):
        inert.slot_mask[slot] = model.mask_word(0xFF, slot)
        inert.slot_pointer[slot] = model.pointer_word(False, 0x5A0 + slot, slot)
    case.add_version(inert)
    return case


def fragment_window_case():
    """1,536 empty slots, then 512 slots of two 4-bit fragments whose entries all lie in u_fragment_0."""
    case = Case("fragment0", model.Map(), 13)
    rng = case.random
    table = case.versions[0]
    groups = 32

    # Entries 2,048 + 8g to 8g + 3 lie in u_fragment_0 (entry bit 2 clear), two slots to a group
    for slot in range(1536, model.SLOTS):
        index = slot - 1536
        first = 2048 + 8 * ((index // 2) % groups) + 2 * (index % 2)
        table.slot_mask[slot] = model.mask_word(0x11, rng.randrange(256))
        table.slot_pointer[slot] = model.pointer_word(True, first, rng.randrange(8))
    for group in range(groups):
        for lane in range(4):
            table.fragment[2048 + 8 * group + lane] = random_fragment(rng, 4)
    return case


def check_model():
    """Hand-worked outcomes of the partial map, so that a broken model stops the generator."""
    table = partial_case().versions[0]
    frame = [(slot * 37 + 11) % 256 for slot in range(model.SLOTS)]
    result = model.scatter(table, frame)
    octet_10, octet_700, octet_1999 = frame[10], frame[700], frame[1999]
    expected = {
        20: octet_10,
        5: 0x0F | (octet_700 & 0x0F) << 4,
        2040: 0xF0 | octet_700 >> 4,
        6: 0x3C | (octet_1999 >> 2 & 3) | (octet_1999 & 3) << 6,
        1500: 0xE7 | (octet_1999 >> 4 & 3) << 3,
        2047: 0x3F | (octet_1999 >> 6) << 6,
    }
    for slot, octet in expected.items():
        if result.octets[slot] != octet:
            raise SystemExit(f"model check: output slot {slot} is {result.octets[slot]:02x}, expected {octet:02x}")
    if result.fragments != 7 or result.limit_reached:
        raise SystemExit(f"model check: {result.fragments} fragments, limit {result.limit_reached}")
    untouched = [slot for slot in range(model.SLOTS) if slot not in expected and result.octets[slot] != model.IDLE]
    if untouched:
        raise SystemExit(f"model check: output slot {untouched[0]} was written")

    # Same map on a page cleared with 8'hD5, so the unwritten bits carry the code
    coded = model.scatter(table, frame, 0xD5)
    written = model.written_bits(coded)
    expected = {20: (octet_10, 0xFF), 5: (0x05 | (octet_700 & 0x0F) << 4, 0xF0), 2040: (0xD0 | octet_700 >> 4, 0x0F),
                6: (0x14 | (octet_1999 >> 2 & 3) | (octet_1999 & 3) << 6, 0xC3),
                1500: (0xC5 | (octet_1999 >> 4 & 3) << 3, 0x18), 2047: (0x15 | (octet_1999 >> 6) << 6, 0xC0), 7: (0xD5, 0)}
    for slot, (octet, bits) in expected.items():
        if coded.octets[slot] != octet or written[slot] != bits:
            raise SystemExit(f"model check: output slot {slot} is {coded.octets[slot]:02x} with bits {written[slot]:02x} "
                             f"written, expected {octet:02x} and {bits:02x}")

    # Octet table: a write in mid-frame reaches the next frame's copy, a core reset brings back 8'hFF
    register = model.IdleCode()
    egress = model.Egress()
    octets = [egress.octet(0)]
    egress.start_frame(register)
    register.write(0xA5D5)
    octets += [egress.octet(0), register.read()]
    egress.start_frame(register)
    octets += [egress.octet(0), egress.octet(model.SLOTS), egress.octet(6, True, coded.octets)]
    register.reset()
    egress.reset()
    register.write(0x3C)
    octets += [egress.octet(0)]
    if octets != [0xFF, 0xFF, 0xD5, 0xD5, 0xD5, coded.octets[6], 0xFF]:
        raise SystemExit(f"model check: octet table gave {octets}")
    print("model check passed")


def decode_span(table, last_slot):
    """Slots plus extra fragments that the decoder works through up to the last slot that writes a bit."""
    if last_slot < 0:
        return 0xFFFFFFFF
    span = last_slot + 1
    for slot in range(last_slot + 1):
        enable = table.slot_pointer[slot] >> 15 & 1
        mask = table.slot_mask[slot] >> 8
        if enable and mask:
            span += len(model.fragments_of(mask)) - 1
    return span


def slot_fragments(table):
    """Fragment count of each slot, in slot order."""
    counts = []
    for slot in range(model.SLOTS):
        enable = table.slot_pointer[slot] >> 15 & 1
        mask = table.slot_mask[slot] >> 8
        counts.append(len(model.fragments_of(mask)) if enable and mask else 0)
    return counts


def limit_figures(table):
    """Decode span up to fragment 4,097, its fewest cycles from the sync at one slot and one fragment a cycle,
    and the slots from it to the last slot with fragments, all ones for a map within the limit."""
    counts = slot_fragments(table)
    span = 0
    fewest = -1
    count = 0
    for slot, fragments in enumerate(counts):
        span += 1
        for index in range(fragments):
            count += 1
            span += 1 if index else 0
            fewest = max(fewest + 1, slot)
            if count == model.FRAGMENT_LIMIT + 1:
                last = max(number for number in range(model.SLOTS) if counts[number])
                return span, fewest, last - slot
    return 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF


def spare_words(used, count, limit):
    """First entries of four-entry words that no version uses."""
    found = [first for first in range(0, limit, 4) if not any(first + lane in used for lane in range(4))]
    if len(found) < count:
        raise SystemExit("no spare words left")
    return found[:count]


def used_entries(versions):
    used = set()
    for table in versions:
        used |= table.referenced_entries()
        used |= {entry for entry in range(model.ENTRIES) if table.fragment[entry]}
    return used


def used_slots(versions):
    return {slot for table in versions for slot in range(model.SLOTS) if table.slot_mask[slot] or table.slot_pointer[slot]}


def header(kind):
    return f"// Generated by {COMMAND}: {kind}\n"


def write_lines(path, kind, lines):
    path.write_text(header(kind) + "".join(f"{line}\n" for line in lines))


def write_case(case, root):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    frames = [[case.random.randrange(256) for _ in range(model.SLOTS)] for _ in range(PATTERNS)]
    results = [[model.scatter(table, frame) for frame in frames] for table in case.versions]

    loads = case.versions[0].writes()
    write_lines(folder / "map.hex", "map writes, count then {address, data}",
                [f"{len(loads):08x}"] + [f"{address:04x}{data:04x}" for address, data in loads])
    write_lines(folder / "update.hex", "change of map, count then {address, data}",
                [f"{len(case.update):08x}"] + [f"{address:04x}{data:04x}" for address, data in case.update])
    write_lines(folder / "input.hex", f"{PATTERNS} input frames",
                [f"{octet:02x}" for frame in frames for octet in frame])
    write_lines(folder / "expect.hex", f"output frames, {len(case.versions)} maps by {PATTERNS} inputs",
                [f"{octet:02x}" for version in results for result in version for octet in result.octets])
    if case.timing:
        write_lines(folder / "timing.hex", "slot offsets from the frame sync, in clk_core cycles",
                    [f"{offset:04x}" for offset in case.timing])

    info = [(PATTERNS, "input frames"), (len(case.versions), "maps")]
    for number in range(2):
        version = results[min(number, len(results) - 1)][0]
        bank_load = max(sum(1 for write in version.bank_writes if write[0] == bank) for bank in range(4))
        info += [(version.fragments, f"map {number}: fragments"), (int(version.limit_reached), f"map {number}: fragment limit"),
                 (bank_load, f"map {number}: most bit writes into one bank")]
    for first in spare_words(used_entries(case.versions), SPARE_WORDS, model.ENTRIES):
        info.append((first, "spare fragment word"))
    for first in spare_words(used_slots(case.versions), SPARE_WORDS, model.SLOTS):
        info.append((first, "spare slot word"))
    for number in range(2):
        index = min(number, len(results) - 1)
        span = decode_span(case.versions[index], results[index][0].last_write_slot)
        info.append((span, f"map {number}: slots and extra fragments up to the last bit write, all ones for none"))
    figures = [limit_figures(case.versions[min(number, len(case.versions) - 1)]) for number in range(2)]
    texts = ["slots and extra fragments up to fragment 4,097", "fewest cycles from the sync to fragment 4,097",
             "slots from fragment 4,097 to the last slot with fragments"]
    for kind, text in enumerate(texts):
        for number in range(2):
            info.append((figures[number][kind], f"map {number}: {text}, all ones for none"))
    write_lines(folder / "info.hex", "case figures", [f"{value:08x} // {text}" for value, text in info])

    for number, version in enumerate(results):
        bank_load = max(sum(1 for write in version[0].bank_writes if write[0] == bank) for bank in range(4))
        print(f"{case.name}: map {number}: {len(case.versions[number].writes())} entries, {version[0].fragments} fragments, "
              f"limit {int(version[0].limit_reached)}, {bank_load} writes into the busiest bank")
    print(f"{case.name}: {len(loads)} load writes, {len(case.update)} update writes")


def write_written_bits(case, root):
    """Bits that each map of a case writes, for checks with another idle code."""
    folder = root / "idle"
    folder.mkdir(parents=True, exist_ok=True)
    written = [model.written_bits(model.scatter(table, [0] * model.SLOTS)) for table in case.versions]
    write_lines(folder / f"{case.name}.hex", f"bits that the fragments of case {case.name} write, {len(written)} maps",
                [f"{bits:02x}" for version in written for bits in version])


def same_word_distances(case):
    """Counts of bank-0 writes that hit the word written 1, 2 and 3 writes earlier."""
    result = model.scatter(case.versions[0], [0] * model.SLOTS)
    words = [(destination >> 4) for bank, destination, _ in result.bank_writes if bank == 0]
    return {distance: sum(1 for index in range(distance, len(words)) if words[index] == words[index - distance])
            for distance in (1, 2, 3)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder of the cases")
    arguments = parser.parse_args()
    root = Path(arguments.out)
    check_model()
    builders = [workload_case, worst_case, same_word_case, compact_case, dense_case, partial_case,
                fragment_window_case]
    for build in builders:
        case = build()
        write_case(case, root)
        write_written_bits(case, root)
        if case.name == "sameword":
            print(f"sameword: bank-0 writes to the same word at distance 1, 2, 3: {same_word_distances(case)}")
    size = sum(path.stat().st_size for path in root.rglob("*.hex"))
    print(f"cases written to {root}, {size // 1024} KiB in all")


if __name__ == "__main__":
    main()
