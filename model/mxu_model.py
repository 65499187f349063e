from collections import deque

TILES = 8
ROWS = 8
COLS = 4
PSUM_ROWS = 128
BANK_WORDS = 256
WEIGHT_WORDS = 128
LATENCY = 18
ID_VALUE = 0x4D580100
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

KIND_ACT = 0
KIND_WEIGHT = 1
KIND_DESC = 2
KIND_RESTART = 3

MODE_OFF = 0
MODE_ONCE = 1
MODE_PERSISTENT = 2

TARGET_SUM = 0
TARGET_RESIDUE = 1
TARGET_WEIGHT = 2
TARGET_ADDER = 3


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def residue(value):
    """Residue mod 3 of a value taken as a signed integer (0, 1 or 2)."""
    return value % 3


def lane(word, index):
    return signed(word >> (8 * index), 8)


def pack_lanes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def column_sum(activation_word, weight_words, column):
    return sum(lane(activation_word, r) * lane(weight_words[column], r) for r in range(ROWS))


def predicted_residue(activation_word, weight_words, column):
    total = 0
    for r in range(ROWS):
        total += residue(lane(activation_word, r)) * residue(lane(weight_words[column], r))
    return total % 3


def accumulate(old, column_value):
    """32-bit wrapping add of a 24-bit column sum; returns (new, carry out)."""
    total = (old & MASK32) + (column_value & MASK32)
    return total & MASK32, total >> 32


def adder_check(old, column_value, new, carry):
    """The accumulator's check: new = old + S - k (mod 3) on unsigned 32-bit values."""
    return (new & MASK32) % 3 == ((old & MASK32) + (column_value & MASK32) - carry) % 3


def naive_adder_check(old, column_value, new):
    """Check without the carry term, which raises a false error on a wrap."""
    return residue(signed(new, 32)) == (residue(signed(old, 32)) + residue(column_value)) % 3


def flip_detected(target, value, bit, weight=None):
    """Whether one flipped bit at an injection point is caught by the residues."""
    if target == TARGET_SUM:
        flipped = signed((value & 0xFFFFFF) ^ (1 << bit), 24)
        return residue(flipped) != residue(signed(value, 24))
    if target == TARGET_RESIDUE:
        flipped = value ^ (1 << bit)
        return flipped % 3 != value or flipped == 3
    if target == TARGET_WEIGHT:
        flipped = signed((value & 0xFF) ^ (1 << bit), 8)
        return residue(flipped) != residue(signed(value, 8))
    if target == TARGET_ADDER:
        return ((value & MASK32) ^ (1 << bit)) % 3 != (value & MASK32) % 3
    raise ValueError(target)


def activation_flip_detected(activation, bit, weight):
    """A flipped activation register shows only where its weight is not a multiple of 3."""
    flipped = signed((activation & 0xFF) ^ (1 << bit), 8)
    product_change = (flipped - signed(activation, 8)) * weight
    return product_change % 3 != 0


def fault_outcome(mode, target, replay_limit):
    """Replays and uncorrectable faults caused by one injection on a vector in use."""
    if mode in (MODE_OFF, 3):
        return 0, 0
    if mode == MODE_ONCE:
        return (0, 1) if replay_limit == 0 else (1, 0)
    return replay_limit, 1


def fault_ports(replay_mask, uncorrectable_mask):
    """The four fault outputs in one cycle, from the tiles that start a replay in it
    and the tiles that hold an uncorrectable fault."""
    return {
        "fault_correctable": int(replay_mask & 0xFF != 0),
        "fault_uncorrectable": int(uncorrectable_mask & 0xFF != 0),
        "fault_tile": uncorrectable_mask & 0xFF,
        "fault_replay": replay_mask & 0xFF,
    }


# DESCRIPTORS

def descriptor(bank, start, length, weight_set, base, first=False, last=False, release=False):
    assert 1 <= length <= 128
    return (1 | (bank & 1) << 1 | (start & 0xFF) << 2 | (length - 1) << 10 | (weight_set & 0x1F) << 17
            | (base & 0x7F) << 22 | int(first) << 29 | int(last) << 30 | int(release) << 31)


def decode_descriptor(word):
    return {
        "valid": word & 1,
        "bank": (word >> 1) & 1,
        "start": (word >> 2) & 0xFF,
        "length": ((word >> 10) & 0x7F) + 1,
        "set": (word >> 17) & 0x1F,
        "base": (word >> 22) & 0x7F,
        "first": (word >> 29) & 1,
        "last": (word >> 30) & 1,
        "release": (word >> 31) & 1,
    }


def inject_word(mode, tile, target, col=0, row=0, bit=0):
    return (mode & 3) | (tile & 7) << 2 | (target & 3) << 5 | (col & 7) << 7 | (row & 7) << 10 | (bit & 31) << 13


# TILE

class Tile:
    """One tile in stream order.

    Activation words hold a queue of values: a fill write to a full word waits
    for the release, so a pass reads the oldest value not yet released.
    From an uncorrectable fault on, the tile drops every beat. FAULT_CLEAR ends
    the fault, but beats are still dropped until a restart beat that arrives
    after the clear.
    """

    def __init__(self, index):
        self.index = index
        self.weights = [None] * WEIGHT_WORDS
        self.activations = [[deque() for _ in range(BANK_WORDS)] for _ in range(2)]
        self.rows = [[0] * COLS for _ in range(PSUM_ROWS)]
        self.pending = deque()
        self.drains = []
        self.committed = 0
        self.replays = 0
        self.uncorrectable = 0
        self.faulted = False
        self.waiting_restart = False
        self.injection = None
        self.replay_limit = 3

    def dropping(self):
        return self.faulted or self.waiting_restart

    def write_word(self, kind, addr, value):
        if self.dropping():
            return
        if kind == KIND_ACT:
            self.activations[(addr >> 8) & 1][addr & 0xFF].append(value & MASK64)
        elif kind == KIND_WEIGHT:
            self.weights[addr & 0x7F] = value & MASK64
        elif kind == KIND_DESC:
            fields = decode_descriptor(value)
            if fields["valid"]:
                weight_set = fields["set"]
                fields["weights"] = list(self.weights[4 * weight_set:4 * weight_set + 4])
                if None in fields["weights"]:
                    raise ValueError(f"tile {self.index}: weight set {weight_set} used before it was filled")
                self.pending.append(fields)
        self.run()

    def run(self):
        while self.pending and not self.dropping():
            fields = self.pending[0]
            bank = self.activations[fields["bank"]]
            words = [(fields["start"] + i) % BANK_WORDS for i in range(fields["length"])]
            if any(not bank[word] for word in words):
                return
            self.pending.popleft()
            self._run_pass(fields, bank, words)

    def _run_pass(self, fields, bank, words):
        for i, word in enumerate(words):
            activation = bank[word][0]
            if self.injection is not None and not self._survives_injection():
                return
            row = (fields["base"] + i) % PSUM_ROWS
            for c in range(COLS):
                value = column_sum(activation, fields["weights"], c)
                if fields["first"]:
                    self.rows[row][c] = value & MASK32
                else:
                    self.rows[row][c] = accumulate(self.rows[row][c], value)[0]
            if fields["release"]:
                bank[word].popleft()
            self.committed += 1
            if fields["last"]:
                self.drains.append((row, list(self.rows[row]), i == fields["length"] - 1))

    def _survives_injection(self):
        mode, target = self.injection
        replays, uncorrectable = fault_outcome(mode, target, self.replay_limit)
        self.replays += replays
        if mode == MODE_ONCE:
            self.injection = None
        if uncorrectable:
            self.uncorrectable += 1
            self.faulted = True
            self.pending.clear()
            for bank in self.activations:
                for queue in bank:
                    queue.clear()
            return False
        return True

    def clear_fault(self):
        if self.faulted:
            self.faulted = False
            self.waiting_restart = True

    def restart(self):
        """A restart beat; returns whether the tile took it."""
        if not self.waiting_restart:
            return False
        self.waiting_restart = False
        self.pending.clear()
        for bank in self.activations:
            for queue in bank:
                queue.clear()
        return True


# ORDERING RULES

class StreamRules:
    """The software ordering rules of each tile's word stream; a broken rule raises ValueError."""

    def __init__(self):
        self.full = [[[False] * BANK_WORDS for _ in range(2)] for _ in range(TILES)]
        self.weights = [[False] * WEIGHT_WORDS for _ in range(TILES)]

    def reset(self, tile):
        self.full[tile] = [[False] * BANK_WORDS for _ in range(2)]
        self.weights[tile] = [False] * WEIGHT_WORDS

    def word(self, tile, kind, addr, value):
        if kind == KIND_ACT:
            bank, word = (addr >> 8) & 1, addr & 0xFF
            if self.full[tile][bank][word]:
                raise ValueError(f"rule 2: tile {tile} bank {bank} word {word} written again before its release")
            self.full[tile][bank][word] = True
        elif kind == KIND_WEIGHT:
            self.weights[tile][addr & 0x7F] = True
        elif kind == KIND_DESC:
            fields = decode_descriptor(value)
            if not fields["valid"]:
                return
            if not all(self.weights[tile][4 * fields["set"] + c] for c in range(COLS)):
                raise ValueError(f"rule 3: tile {tile} weight set {fields['set']} named before it is written")
            words = [(fields["start"] + i) % BANK_WORDS for i in range(fields["length"])]
            if not all(self.full[tile][fields["bank"]][word] for word in words):
                raise ValueError(f"rule 1: tile {tile} pass reads a word not written ahead of it")
            if fields["release"]:
                for word in words:
                    self.full[tile][fields["bank"]][word] = False


# CLUSTER

class Cluster:
    """Eight tiles behind the fill port; beats are split into two words."""

    def __init__(self, rules=None):
        self.tiles = [Tile(t) for t in range(TILES)]
        self.fill_count = 0
        self.rules = rules

    def fill(self, dest, kind, addr, data, last=False):
        if last:
            self.fill_count = (self.fill_count + 1) & MASK32
        if kind == KIND_RESTART:
            for t in range(TILES):
                if dest >> t & 1 and self.tiles[t].restart() and self.rules is not None:
                    self.rules.reset(t)
            return
        low = data & MASK64
        high = (data >> 64) & MASK64
        if kind == KIND_ACT:
            bank = addr & 0x100
            addresses = (bank | (addr & 0xFF), bank | ((addr + 1) & 0xFF))
        elif kind == KIND_WEIGHT:
            addresses = (addr & 0x7F, (addr + 1) & 0x7F)
        else:
            addresses = (0, 0)
        for t in range(TILES):
            if dest >> t & 1 and not self.tiles[t].dropping():
                if self.rules is not None:
                    self.rules.word(t, kind, addresses[0], low)
                    self.rules.word(t, kind, addresses[1], high)
                self.tiles[t].write_word(kind, addresses[0], low)
                self.tiles[t].write_word(kind, addresses[1], high)

    def inject(self, word, replay_limit=3):
        mode = word & 3
        tile = self.tiles[(word >> 2) & 7]
        tile.replay_limit = replay_limit
        tile.injection = None if mode in (MODE_OFF, 3) else (mode, (word >> 5) & 3)

    def clear(self, mask):
        for t in range(TILES):
            if mask >> t & 1:
                self.tiles[t].clear_fault()

    def fault_levels(self):
        return sum(1 << t for t, tile in enumerate(self.tiles) if tile.faulted)

    def expected_drains(self):
        return [(t, row, data, last) for t, tile in enumerate(self.tiles) for row, data, last in tile.drains]
