"""Lebrija-TSI reference model."""

SLOTS = 2048
ENTRIES = 4096
FRAGMENT_LIMIT = 4096
IDLE = 0xFF

SLOT_MASK_BASE = 0x0000
SLOT_POINTER_BASE = 0x0800
FRAGMENT_BASE = 0x1000
IDLE_CODE = 0x2006


def mask_word(mask, reserved=0):
    return (mask & 0xFF) << 8 | (reserved & 0xFF)


def pointer_word(enable, pointer, reserved=0):
    return (1 if enable else 0) << 15 | (pointer & 0xFFF) << 3 | (reserved & 0x7)


def fragment_word(valid, destination, offset, reserved=0):
    return (1 if valid else 0) << 15 | (destination & 0x7FF) << 4 | (offset & 0x7) << 1 | (reserved & 0x1)


def fragments_of(mask):
    """(lowest input bit, width) of each fragment that a boundary mask defines, lowest first."""
    starts = [bit for bit in range(8) if mask >> bit & 1]
    ends = [start - 1 for start in starts[1:]] + [7]
    return [(start, end - start + 1) for start, end in zip(starts, ends)]


class Map:
    """Slot table and fragment table as the ring sees them, 16 bits an entry."""

    def __init__(self):
        self.slot_mask = [0] * SLOTS
        self.slot_pointer = [0] * SLOTS
        self.fragment = [0] * ENTRIES

    def copy(self):
        other = Map()
        other.slot_mask = list(self.slot_mask)
        other.slot_pointer = list(self.slot_pointer)
        other.fragment = list(self.fragment)
        return other

    def write(self, address, data):
        if address < SLOT_POINTER_BASE:
            self.slot_mask[address] = data
        elif address < FRAGMENT_BASE:
            self.slot_pointer[address - SLOT_POINTER_BASE] = data
        elif address < FRAGMENT_BASE + ENTRIES:
            self.fragment[address - FRAGMENT_BASE] = data

    def writes(self):
        """Ring writes that load this map into cleared tables."""
        listed = []
        for slot in range(SLOTS):
            if self.slot_mask[slot]:
                listed.append((SLOT_MASK_BASE + slot, self.slot_mask[slot]))
            if self.slot_pointer[slot]:
                listed.append((SLOT_POINTER_BASE + slot, self.slot_pointer[slot]))
        for entry in range(ENTRIES):
            if self.fragment[entry]:
                listed.append((FRAGMENT_BASE + entry, self.fragment[entry]))
        return listed

    def changes_from(self, older):
        """Ring writes that turn older into this map."""
        return [(address, data) for address, data in self.as_words() if older.read(address) != data]

    def as_words(self):
        for slot in range(SLOTS):
            yield SLOT_MASK_BASE + slot, self.slot_mask[slot]
            yield SLOT_POINTER_BASE + slot, self.slot_pointer[slot]
        for entry in range(ENTRIES):
            yield FRAGMENT_BASE + entry, self.fragment[entry]

    def read(self, address):
        if address < SLOT_POINTER_BASE:
            return self.slot_mask[address]
        if address < FRAGMENT_BASE:
            return self.slot_pointer[address - SLOT_POINTER_BASE]
        if address < FRAGMENT_BASE + ENTRIES:
            return self.fragment[address - FRAGMENT_BASE]
        return 0

    def referenced_entries(self):
        """Fragment entries that an enabled slot points at."""
        used = set()
        for slot in range(SLOTS):
            enable = self.slot_pointer[slot] >> 15 & 1
            pointer = self.slot_pointer[slot] >> 3 & 0xFFF
            if enable:
                for index in range(len(fragments_of(self.slot_mask[slot] >> 8))):
                    used.add((pointer + index) % ENTRIES)
        return used


class Scatter:
    """Outcome of scattering one input frame."""

    def __init__(self, octets, fragments, limit_reached, bank_writes, last_write_slot):
        self.octets = octets
        self.fragments = fragments
        self.limit_reached = limit_reached
        self.bank_writes = bank_writes
        self.last_write_slot = last_write_slot


def scatter(table, frame, cleared=IDLE):
    """Output octets of one input frame (2,048 octets) under a map, on a page cleared with a code."""
    output = [cleared] * SLOTS
    count = 0
    limit_reached = False
    bank_writes = []
    last_write_slot = -1
    for slot in range(SLOTS):
        enable = table.slot_pointer[slot] >> 15 & 1
        pointer = table.slot_pointer[slot] >> 3 & 0xFFF
        mask = table.slot_mask[slot] >> 8
        if not enable or not mask:
            continue
        for index, (low, width) in enumerate(fragments_of(mask)):
            count += 1
            if count > FRAGMENT_LIMIT:
                limit_reached = True
                continue
            entry = table.fragment[(pointer + index) % ENTRIES]
            if not entry >> 15 & 1:
                continue
            destination = entry >> 4 & 0x7FF
            offset = entry >> 1 & 0x7
            for bit in range(width):
                target = offset + bit
                if target > 7:
                    break
                value = frame[slot] >> (low + bit) & 1
                output[destination] = output[destination] & ~(1 << target) | value << target
                bank_writes.append((target // 2, destination, target))
                last_write_slot = slot
    return Scatter(output, count, limit_reached, bank_writes, last_write_slot)



def written_bits(result):
    """Bits of each output slot that the fragments of a scatter write."""
    written = [0] * SLOTS
    for _, destination, target in result.bank_writes:
        written[destination] |= 1 << target
    return written


class IdleCode:
    """IDLE_CODE register: the code in bits 7:0, bits 15:8 read as 0, set to 8'hFF by the core reset.

    A table clear leaves it as it is.
    """

    def __init__(self):
        self.code = IDLE

    def reset(self):
        self.code = IDLE

    def write(self, data):
        self.code = data & 0xFF

    def read(self):
        return self.code


class Egress:
    """Output octets of release 1.2, with the frame copy of IDLE_CODE.

    The copy is taken at the start of each output frame and holds 8'hFF from the core reset until
    the first one. A page is cleared with the copy of the frame that sends it, and scattered and
    sent two frames later, so the bits that no fragment writes carry the copy of that earlier frame.
    """

    def __init__(self):
        self.copy = IDLE
        self.started = False

    def reset(self):
        self.copy = IDLE
        self.started = False

    def start_frame(self, register):
        self.copy = register.read()
        self.started = True
        return self.copy

    def octet(self, slot, sent=False, page=None):
        """Octet of one output slot. page holds the sent page's octets, from scatter() with the copy
        that cleared it. sent is False for a frame whose source frame was not good, not scattered or
        overrun, with scatter disabled or with a table clear running."""
        if not self.started:
            return IDLE
        if not sent or slot >= SLOTS:
            return self.copy
        return page[slot]
