"""Transaction-level reference model of the tag controller, one request at a time."""

from dataclasses import dataclass, field

# Sizes
NUM_PARTITIONS = 4
NUM_SETS = 512
NUM_WAYS = 4
SET_BITS = 9
TAG_BITS = 22
BUCKET_MASK = 0x7F
FULL_MASK = 0xFF
WORD_MASK = 0xFFFF_FFFF

# Pseudo-channel command ops
OP_RD = 0
OP_WR = 1
OP_MISS = 2
OP_UNC_RD = 3
OP_UNC_WR = 4
OP_EVICT = 5

OP_NAMES = {
    OP_RD: "RD",
    OP_WR: "WR",
    OP_MISS: "MISS",
    OP_UNC_RD: "UNC_RD",
    OP_UNC_WR: "UNC_WR",
    OP_EVICT: "EVICT",
}

# Firmware operation kinds
FW_FLUSH_WAY = 1
FW_INVAL_WAY = 2
FW_QCLEAR = 3
FW_INJECT = 4
FW_FLUSH_ALL = 5

# Error event codes
EVT_TAG_CE = 1
EVT_TAG_UE = 2
EVT_DATA_POISON = 3

# Decode result of a way
CLEAN = "clean"
CORRECTABLE = "correctable"
UNCORRECTABLE = "uncorrectable"


def fabric_address(partition, set_index, tag):
    return (tag << 11) | (set_index << 2) | partition


def split_fabric_address(address):
    partition = address & 0x3
    set_index = (address >> 2) & (NUM_SETS - 1)
    tag = (address >> 11) & ((1 << TAG_BITS) - 1)
    return partition, set_index, tag


def local_line(tag, set_index):
    return (tag << SET_BITS) | set_index


def pseudo_channel(set_index):
    return bin(set_index).count("1") & 1


def bucket_of(set_index):
    return set_index & BUCKET_MASK


def poison_mask(poison, mask):
    return mask & FULL_MASK if poison else 0


class UnpredictableError(Exception):
    pass


# Stored tag way
#
# We keep the content last written and the bits inverted by INJECT since then,
# instead of computing check bits. The decode result follows from the number of
# inverted bits: one is corrected and two are detected, whatever the columns of
# the H matrix are. Three or more depend on the columns, so they are refused.
@dataclass
class Way:
    tag: int = 0
    valid: bool = False
    poison: bool = False
    flips: int = 0

    def decode(self):
        count = bin(self.flips).count("1")
        if count == 0:
            return CLEAN
        if count == 1:
            return CORRECTABLE
        return UNCORRECTABLE

    def usable(self):
        return self.decode() != UNCORRECTABLE


@dataclass
class Record:
    line: int
    mask: int


@dataclass
class QuarantineBucket:
    slots: list = field(default_factory=lambda: [None, None])
    overflow: bool = False


@dataclass
class Command:
    op: int
    line: int
    way: int = 0
    evict: bool = False
    poison: bool = False
    mask: int = 0


@dataclass
class Writeback:
    line: int
    poison: bool
    mask: int


@dataclass
class Response:
    hit: bool
    poison: bool = False
    mask: int = 0


@dataclass
class Event:
    code: int
    line: int
    way: int


@dataclass
class Completion:
    op: int
    set_index: int
    way: int
    tag: int
    known_poison: bool
    known_mask: int
    overwritten: bool = False


@dataclass
class Outcome:
    response: Response | None = None
    commands: list = field(default_factory=list)
    writebacks: list = field(default_factory=list)
    events: list = field(default_factory=list)
    unsettled: list = field(default_factory=list)


class Partition:
    def __init__(self, index):
        self.index = index
        self.rows = {}
        self.dirty = {}
        self.pointer = 0
        self.records = {}
        self.quarantine = {}
        self.pending = []

    # Tag store
    def row(self, set_index):
        if set_index not in self.rows:
            self.rows[set_index] = [Way() for _ in range(NUM_WAYS)]
        return self.rows[set_index]

    def dirty_bits(self, set_index):
        if set_index not in self.dirty:
            self.dirty[set_index] = [False] * NUM_WAYS
        return self.dirty[set_index]

    def holds(self, set_index, tag):
        return any(
            way.usable() and way.valid and way.tag == tag
            for way in self.row(set_index)
        )

    # Poison-pending records
    def record_of(self, set_index, line):
        record = self.records.get(bucket_of(set_index))
        if record is not None and record.line == line:
            return record
        return None

    def known_mask(self, set_index, line):
        record = self.record_of(set_index, line)
        return record.mask if record is not None else FULL_MASK

    def insert_record(self, set_index, line, mask):
        bucket = bucket_of(set_index)
        record = self.records.get(bucket)
        if record is None:
            self.records[bucket] = Record(line, mask)
        elif record.line == line:
            record.mask = mask

    def clear_record(self, set_index, line):
        if self.record_of(set_index, line) is not None:
            del self.records[bucket_of(set_index)]

    # Completion tracker
    def mark_overwritten(self, set_index, way_index):
        for completion in self.pending:
            if completion.set_index == set_index and completion.way == way_index:
                completion.overwritten = True

    # Quarantine table
    def is_quarantined(self, set_index):
        entry = self.quarantine.get(bucket_of(set_index))
        if entry is None:
            return False
        return entry.overflow or set_index in entry.slots

    def quarantine_set(self, set_index):
        entry = self.quarantine.setdefault(bucket_of(set_index), QuarantineBucket())
        if entry.overflow or set_index in entry.slots:
            return
        if None in entry.slots:
            entry.slots[entry.slots.index(None)] = set_index
        else:
            entry.overflow = True

    def clear_quarantine(self, set_index):
        self.quarantine.pop(bucket_of(set_index), None)

    # Lookup
    def lookup(self, set_index, tag, outcome):
        row = self.row(set_index)
        hit_way = None
        uncorrectable = False
        for way_index, way in enumerate(row):
            result = way.decode()
            if result == UNCORRECTABLE:
                uncorrectable = True
                outcome.events.append(Event(EVT_TAG_UE, local_line(0, set_index), way_index))
                continue
            if result == CORRECTABLE:
                way.flips = 0
                outcome.events.append(Event(EVT_TAG_CE, local_line(way.tag, set_index), way_index))
            if hit_way is None and way.valid and way.tag == tag:
                hit_way = way_index
        if uncorrectable:
            self.quarantine_set(set_index)
        return hit_way, uncorrectable

    def choose_victim(self, set_index):
        row = self.row(set_index)
        for way_index, way in enumerate(row):
            if way.usable() and not way.valid:
                return way_index
        for step in range(NUM_WAYS):
            way_index = (self.pointer + step) % NUM_WAYS
            if row[way_index].usable() and row[way_index].valid:
                self.pointer = (way_index + 1) % NUM_WAYS
                return way_index
        return None

    def evict(self, set_index, way_index, outcome):
        way = self.row(set_index)[way_index]
        dirty = self.dirty_bits(set_index)
        if not way.valid:
            return False
        line = local_line(way.tag, set_index)
        if dirty[way_index]:
            mask = self.known_mask(set_index, line) if way.poison else 0
            outcome.writebacks.append(Writeback(line, way.poison, mask))
            dirty[way_index] = False
            return True
        if way.poison:
            self.clear_record(set_index, line)
        return False

    # Verdict
    def verdict(self, set_index, tag, write, poison, mask, outcome):
        line = local_line(tag, set_index)
        row = self.row(set_index)
        hit_way, uncorrectable = self.lookup(set_index, tag, outcome)

        # Hits
        if hit_way is not None and write:
            row[hit_way].poison = poison
            self.dirty_bits(set_index)[hit_way] = True
            self.mark_overwritten(set_index, hit_way)
            if poison:
                self.insert_record(set_index, line, mask)
            else:
                self.clear_record(set_index, line)
            outcome.commands.append(Command(OP_WR, line, hit_way, poison=poison, mask=mask))
            outcome.response = Response(hit=True)
            return None

        if hit_way is not None:
            way = row[hit_way]
            known_mask = self.known_mask(set_index, line) if way.poison else 0
            outcome.commands.append(Command(OP_RD, line, hit_way))
            return Completion(OP_RD, set_index, hit_way, tag, way.poison, known_mask)

        # Misses
        if uncorrectable:
            known_poison, known_mask = True, FULL_MASK
        else:
            record = self.record_of(set_index, line)
            known_poison = record is not None
            known_mask = record.mask if record is not None else 0

        victim = None
        if not self.is_quarantined(set_index):
            victim = self.choose_victim(set_index)

        # A write replaces the line: own poison beside a UE way, and DDR5 now holds it
        if victim is None and write:
            self.clear_record(set_index, line)
            outcome.commands.append(Command(OP_UNC_WR, line, 0, poison=poison, mask=mask))
            outcome.response = Response(hit=False)
            return None

        if victim is None:
            outcome.commands.append(Command(OP_UNC_RD, line, 0))
            return Completion(OP_UNC_RD, set_index, None, tag, known_poison, known_mask)

        evict = self.evict(set_index, victim, outcome)
        self.mark_overwritten(set_index, victim)
        if write:
            row[victim] = Way(tag=tag, valid=True, poison=poison)
            self.dirty_bits(set_index)[victim] = True
            if poison:
                self.insert_record(set_index, line, mask)
            else:
                self.clear_record(set_index, line)
            outcome.commands.append(
                Command(OP_WR, line, victim, evict=evict, poison=poison, mask=mask)
            )
            outcome.response = Response(hit=False)
            return None

        row[victim] = Way(tag=tag, valid=True, poison=known_poison)
        self.dirty_bits(set_index)[victim] = False
        outcome.commands.append(Command(OP_MISS, line, victim, evict=evict))
        return Completion(OP_MISS, set_index, victim, tag, known_poison, known_mask)

    # Poison update from a completion with new poison, judged at its own verdict
    def poison_update(self, completion, mask, outcome, lines_in_flight):
        set_index = completion.set_index
        line = local_line(completion.tag, set_index)
        if completion.op in (OP_RD, OP_MISS) and not completion.overwritten:
            way = self.row(set_index)[completion.way]
            if way.usable() and way.valid and way.tag == completion.tag:
                way.poison = True
                record = self.records.get(bucket_of(set_index))
                if record is not None and record.line != line and record.line in lines_in_flight:
                    outcome.unsettled.append(
                        "poison update races the writeback report of the record's line"
                    )
                self.insert_record(set_index, line, mask)
        self.quarantine_set(set_index)
        way_index = completion.way if completion.way is not None else 0
        outcome.events.append(Event(EVT_DATA_POISON, line, way_index))

    # A dirty line that a flush left in the cache keeps its record
    def writeback_reported(self, writeback):
        set_index = writeback.line & (NUM_SETS - 1)
        tag = writeback.line >> SET_BITS
        if not self.holds(set_index, tag):
            self.clear_record(set_index, writeback.line)

    # Firmware operations
    def correctable_beside(self, set_index, way_index):
        return any(
            index != way_index and way.decode() == CORRECTABLE
            for index, way in enumerate(self.row(set_index))
        )

    def scrub_row(self, set_index, outcome, keep=None):
        for way_index, way in enumerate(self.row(set_index)):
            if way_index != keep and way.decode() == CORRECTABLE:
                way.flips = 0
                outcome.events.append(Event(EVT_TAG_CE, local_line(way.tag, set_index), way_index))

    def flush_way(self, set_index, way_index, invalidate, outcome):
        row = self.row(set_index)
        way = row[way_index]
        dirty = self.dirty_bits(set_index)
        result = way.decode()

        # A dirty uncorrectable way holds a line that nothing can name, so it
        # stays, and every later miss in the set is answered poisoned
        if result == UNCORRECTABLE:
            if invalidate and not dirty[way_index]:
                row[way_index] = Way()
                self.scrub_row(set_index, outcome)
            elif invalidate:
                self.scrub_row(set_index, outcome)
            return

        # The row is written when the named way changes or is corrected
        if result == CORRECTABLE or (invalidate and way.valid):
            self.scrub_row(set_index, outcome)

        if not way.valid:
            return

        line = local_line(way.tag, set_index)
        was_dirty = dirty[way_index]
        if was_dirty:
            mask = self.known_mask(set_index, line) if way.poison else 0
            outcome.commands.append(Command(OP_EVICT, line, way_index, evict=True))
            outcome.writebacks.append(Writeback(line, way.poison, mask))
            dirty[way_index] = False

        if invalidate:
            if way.poison and not was_dirty:
                self.clear_record(set_index, line)
            row[way_index] = Way()

    # The named way keeps its raw word, so its inversions add up
    def inject(self, set_index, way_index, flip, outcome):
        way = self.row(set_index)[way_index]
        flips = way.flips ^ (flip & WORD_MASK)
        if bin(flips).count("1") > 2:
            raise UnpredictableError(
                f"set {set_index} way {way_index}: more than two inverted bits"
            )
        self.scrub_row(set_index, outcome, keep=way_index)
        way.flips = flips


class HbmModel:
    def __init__(self):
        self.stored = {}
        self.armed = {}

    def write(self, partition, set_index, way, poison, mask):
        key = (partition, pseudo_channel(set_index), set_index, way)
        self.stored[key] = (poison, poison_mask(poison, mask))

    # Old line of a way, read out for its writeback
    def read_out(self, partition, set_index, way):
        key = (partition, pseudo_channel(set_index), set_index, way)
        return self.stored.get(key, (False, 0))

    def read(self, partition, set_index, way, line):
        key = (partition, pseudo_channel(set_index), set_index, way)
        poison, mask = self.stored.get(key, (False, 0))
        error = self.armed.pop((partition, line), None)
        if error is not None:
            poison = True
            mask |= error
        return poison, mask

    def arm_error(self, partition, line, mask):
        self.armed[(partition, line)] = mask & FULL_MASK


class DdrModel:
    def __init__(self):
        self.stored = {}

    def write(self, partition, line, poison, mask):
        self.stored[(partition, line)] = (poison, poison_mask(poison, mask))

    def read(self, partition, line):
        return self.stored.get((partition, line), (False, 0))


class TagModel:
    def __init__(self):
        self.partitions = [Partition(index) for index in range(NUM_PARTITIONS)]
        self.hbm = HbmModel()
        self.ddr = DdrModel()

    # Memory preloads
    def preload_ddr(self, address, poison, mask):
        partition, set_index, tag = split_fabric_address(address)
        self.ddr.write(partition, local_line(tag, set_index), bool(poison), mask)

    def arm_hbm_error(self, address, mask):
        partition, set_index, tag = split_fabric_address(address)
        self.hbm.arm_error(partition, local_line(tag, set_index), mask)

    # Requests
    def request(self, address, write, poison=False, mask=0):
        partition_index, set_index, tag = split_fabric_address(address)
        partition = self.partitions[partition_index]
        poison = bool(poison) and bool(write)
        mask = poison_mask(poison, mask)
        outcome = Outcome()

        completion = partition.verdict(set_index, tag, bool(write), poison, mask, outcome)
        read_out = self.run_commands(partition_index, outcome)
        if completion is not None:
            partition.pending.append(completion)
            self.complete(partition, completion, outcome)
            partition.pending.remove(completion)
        self.report_writebacks(partition, outcome, read_out)
        return outcome

    def firmware(self, kind, partition_index, set_index=0, way=0, flip=0):
        partition = self.partitions[partition_index]
        outcome = Outcome()

        # We scrub the other ways whenever the row is written, but whether a
        # firmware op on one way does so (a FLUSH_WAY that changes nothing may
        # not write the row at all) is not pinned down. FLUSH_ALL names every
        # way in turn, so it ends the same either way.
        if kind in (FW_FLUSH_WAY, FW_INVAL_WAY, FW_INJECT):
            if partition.correctable_beside(set_index, way):
                outcome.unsettled.append(
                    "firmware operation beside a single-bit error in another way"
                )

        if kind == FW_FLUSH_WAY:
            partition.flush_way(set_index, way, False, outcome)
        elif kind == FW_INVAL_WAY:
            partition.flush_way(set_index, way, True, outcome)
        elif kind == FW_QCLEAR:
            partition.clear_quarantine(set_index)
        elif kind == FW_INJECT:
            partition.inject(set_index, way, flip, outcome)
        elif kind == FW_FLUSH_ALL:
            for flush_set in sorted(partition.rows):
                for flush_way in range(NUM_WAYS):
                    partition.flush_way(flush_set, flush_way, False, outcome)
        else:
            raise ValueError(f"unknown firmware operation {kind}")
        read_out = self.run_commands(partition_index, outcome)
        self.report_writebacks(partition, outcome, read_out)
        return outcome

    # Memory side
    # An evicting command reads the old line out before it writes the way
    def run_commands(self, partition_index, outcome):
        read_out = []
        for command in outcome.commands:
            set_index = command.line & (NUM_SETS - 1)
            if command.evict:
                read_out.append(self.hbm.read_out(partition_index, set_index, command.way))
            if command.op == OP_WR:
                self.hbm.write(partition_index, set_index, command.way, command.poison, command.mask)
            elif command.op == OP_UNC_WR:
                self.ddr.write(partition_index, command.line, command.poison, command.mask)
        return read_out

    def complete(self, partition, completion, outcome):
        line = local_line(completion.tag, completion.set_index)
        if completion.op == OP_RD:
            returned = self.hbm.read(partition.index, completion.set_index, completion.way, line)
        else:
            returned = self.ddr.read(partition.index, line)
        if completion.op == OP_MISS:
            self.hbm.write(partition.index, completion.set_index, completion.way, *returned)

        returned_poison, returned_mask = returned
        poison = completion.known_poison or returned_poison
        mask = poison_mask(poison, completion.known_mask | returned_mask)
        outcome.response = Response(hit=completion.op == OP_RD, poison=poison, mask=mask)

        # Poison the partition already knew is answered but not acted on
        new_chunks = returned_mask & ~completion.known_mask
        if returned_poison and (not completion.known_poison or new_chunks):
            lines_in_flight = {writeback.line for writeback in outcome.writebacks}
            partition.poison_update(completion, mask, outcome, lines_in_flight)

    # DDR5 takes the writeback's poison ORed with that of the data read out
    def report_writebacks(self, partition, outcome, read_out):
        assert len(read_out) == len(outcome.writebacks)
        for writeback, (data_poison, data_mask) in zip(outcome.writebacks, read_out):
            poison = writeback.poison or data_poison
            mask = poison_mask(writeback.poison, writeback.mask) | data_mask
            self.ddr.write(partition.index, writeback.line, poison, mask)
            partition.writeback_reported(writeback)
