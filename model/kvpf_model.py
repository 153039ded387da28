"""KVPF reference model"""

from dataclasses import dataclass, field, replace

TABLE_ENTRIES = 2048
POOL_PAGES = 65536


# Configuration
@dataclass(frozen=True)
class Config:
    pool_size: int = 0x10000
    page_shift: int = 4
    hash_key: int = 0
    hash_fold: int = 1
    bank_time: int = 32
    port_enable: int = 3

    @property
    def hash_register(self):
        return (self.hash_fold << 16) | self.hash_key

    def registers(self):
        """Values of POOL_SIZE, PAGE_SHIFT, HASH, BANK_TIME and PORT_ENABLE."""
        return [self.pool_size, self.page_shift, self.hash_register, self.bank_time, self.port_enable]


RESET_CONFIG = Config()


# Sequence beat
@dataclass(frozen=True)
class Sequence:
    seq_id: int
    ctx_len: int
    bt_base: int
    deadline: int

    def beat(self):
        return (self.seq_id & 0xFFFF) | ((self.ctx_len & 0xFFFFFF) << 16) | ((self.bt_base & 0x7FF) << 40) | ((self.deadline & 0xFFFFFF) << 64)

    def page_count(self, page_shift):
        return ((self.ctx_len >> page_shift) % TABLE_ENTRIES) + 1

    def entries(self, page_shift):
        """Block-table entries of the next step's page set, in stream order."""
        return [(self.bt_base + k) % TABLE_ENTRIES for k in range(self.page_count(page_shift))]


def decode_sequence(beat):
    return Sequence(beat & 0xFFFF, (beat >> 16) & 0xFFFFFF, (beat >> 40) & 0x7FF, (beat >> 64) & 0xFFFFFF)


# Block-table entry and allocator beat
def table_entry(page, share):
    return (page & 0xFFFF) | ((share & 0xFF) << 16)


def alloc_beat(index, entry, write=True):
    return (entry & 0xFFFFFFFF) | ((index & 0x7FF) << 32) | (int(write) << 63)


# Page mapping
def hash_value(page, cfg):
    fold = (page >> 9) & 0x7F if cfg.hash_fold else 0
    return (page & 0x1FF) ^ cfg.hash_key ^ fold


def map_page(page, cfg):
    """Port, pseudo-channel and bank of a page."""
    z = hash_value(page, cfg)
    return z & 1, (z >> 1) & 0xF, (z >> 5) & 0xF


def descriptor(page, pc, bank, seq_id, deadline):
    return (page & 0xFFFF) | ((bank & 0xF) << 16) | ((pc & 0xF) << 20) | ((seq_id & 0xFFFF) << 24) | ((deadline & 0xFFFFFF) << 40)


# SECDED check byte
def _data_positions():
    positions = []
    position = 3
    while len(positions) < 64:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


DATA_POSITIONS = _data_positions()


def check_byte(data):
    check = 0
    for j in range(7):
        parity = 0
        for i, position in enumerate(DATA_POSITIONS):
            if position >> j & 1:
                parity ^= data >> i & 1
        check |= parity << j
    overall = bin(data).count("1") + bin(check).count("1")
    return check | ((overall & 1) << 7)


def issue_word(data):
    return data | (check_byte(data) << 64)


# Step outcome
@dataclass
class StepResult:
    issues: list = field(default_factory=list)  # (port, word) in stream order of first references
    duplicates: int = 0
    dropped: int = 0

    def issued(self, port):
        return sum(1 for issue_port, _ in self.issues if issue_port == port)


@dataclass
class Counters:
    steps: int = 0
    issued0: int = 0
    issued1: int = 0
    duplicates: int = 0
    dropped: int = 0

    def add(self, result):
        self.steps += 1
        self.issued0 += result.issued(0)
        self.issued1 += result.issued(1)
        self.duplicates += result.duplicates
        self.dropped += result.dropped


class FenceError(Exception):
    pass


class Kvpf:
    """The block as seen at its ports, one step at a time.

    Allocator beats are queued until a beat with tlast applies them. A step
    needs an applied tlast since the previous step, and reads the table as
    it stood then. Entries that are undefined after a core reset or BIST
    must be written before a step reads them.
    """

    def __init__(self, cfg=RESET_CONFIG):
        self.cfg = cfg
        self.table = [None] * TABLE_ENTRIES
        self.pending = []
        self.fence_open = False
        self.counters = Counters()

    # Resets and BIST
    def core_reset(self, apb_cfg):
        self.cfg = apb_cfg
        self.table = [None] * TABLE_ENTRIES
        self.pending = []
        self.fence_open = False
        self.counters = Counters()

    def bist(self):
        self.table = [None] * TABLE_ENTRIES
        self.pending = []
        self.fence_open = False

    def commit(self, cfg):
        self.cfg = cfg

    # Allocator stream
    def alloc(self, beat, last):
        self.pending.append(beat)
        if last:
            for data in self.pending:
                if data >> 63 & 1:
                    self.table[(data >> 32) & 0x7FF] = data & 0xFFFFFFFF
            self.pending = []
            self.fence_open = True

    # Sequence stream
    def step(self, sequences):
        if not self.fence_open:
            raise FenceError("a step needs an applied alloc_tlast beat since the previous step")
        cfg = self.cfg
        result = StepResult()
        shared_seen = set()
        for sequence in sequences:
            for entry_index in sequence.entries(cfg.page_shift):
                entry = self.table[entry_index]
                if entry is None:
                    raise FenceError(f"entry {entry_index} is read before the allocator wrote it")
                page = entry & 0xFFFF
                share = (entry >> 16) & 0xFF
                if share >= 2:
                    if page in shared_seen:
                        result.duplicates += 1
                        continue
                    shared_seen.add(page)
                port, pc, bank = map_page(page, cfg)
                if page >= cfg.pool_size or not (cfg.port_enable >> port & 1):
                    result.dropped += 1
                    continue
                word = issue_word(descriptor(page, pc, bank, sequence.seq_id, sequence.deadline))
                result.issues.append((port, word))
        self.fence_open = False
        self.counters.add(result)
        return result
