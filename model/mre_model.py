"""Transaction-level reference model of Umangite-MRE, after the interface page."""

from dataclasses import dataclass, field

PORTS = 64
DOMAINS = 1024
GROUPS = 512
NODES = 2048
WALK_LIMIT = 2048
LINKS = 4

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1

STATUS_DOUBLE_ERROR = 1 << 0
STATUS_WALK_LIMIT = 1 << 1
STATUS_CORRECTED = 1 << 2


def status_dropped(quadrant):
    return 1 << (3 + quadrant)


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def parity(word):
    return bin(word).count("1") & 1


# SEC-DED code

DATA_POSITIONS = [p for p in range(1, 39) if p & (p - 1)]


def check_bits(data):
    check = 0
    for i in range(6):
        bit = 0
        for index, position in enumerate(DATA_POSITIONS):
            if position >> i & 1:
                bit ^= data >> index & 1
        check |= bit << i
    check |= (parity(data) ^ parity(check)) << 6
    return check


def encode(data):
    data &= MASK32
    return check_bits(data) << 32 | data


NO_ERROR, CORRECTED, DOUBLE_ERROR = "none", "corrected", "double"


def decode(word):
    """Return (data, outcome) for a 39-bit stored word."""
    data = word & MASK32
    stored_check = bits(word, 38, 32)
    syndrome = (stored_check ^ check_bits(data)) & 0x3F
    parity_error = parity(word)

    if not parity_error:
        return (data, NO_ERROR) if syndrome == 0 else (data, DOUBLE_ERROR)

    # A syndrome of 0 or a power of two names a check bit, so the data
    # is already right. A syndrome above 38 names no position at all: three
    # or more bits are wrong, and the word is handled as a double error.
    if syndrome > 38:
        return data, DOUBLE_ERROR
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, CORRECTED


# Formats

def egress_word(port, handle, rewrite):
    low = (handle & 0xFFFFF) << 12 | (rewrite & 0xFFF)
    word = (port % 16) << 32 | low
    for i in range(4):
        word |= parity(bits(low, 8 * i + 7, 8 * i)) << (36 + i)
    return word


@dataclass
class Request:
    handle: int
    storm_class: int = 0
    group: bool = False
    domain: int = 0
    group_id: int = 0
    ingress: int = 0
    hash: int = 0
    rewrite: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(handle=bits(word, 19, 0), storm_class=bits(word, 21, 20),
                   group=bool(bits(word, 22, 22)), domain=bits(word, 32, 23),
                   group_id=bits(word, 41, 33), ingress=bits(word, 47, 42),
                   hash=bits(word, 63, 48), rewrite=bits(word, 75, 64))

    def to_word(self):
        return (self.handle | self.storm_class << 20 | int(self.group) << 22
                | self.domain << 23 | self.group_id << 33 | self.ingress << 42
                | self.hash << 48 | self.rewrite << 64)

    @property
    def bucket(self):
        h = self.hash
        return bits(h, 15, 12) ^ bits(h, 11, 8) ^ bits(h, 7, 4) ^ bits(h, 3, 0)


@dataclass(frozen=True)
class Copy:
    port: int
    handle: int
    rewrite: int
    node: int = None

    @property
    def link(self):
        return self.port // 16

    @property
    def word(self):
        return egress_word(self.port, self.handle, self.rewrite)


@dataclass
class Result:
    handle: int
    bitmap_copies: list = field(default_factory=list)
    list_copies: list = field(default_factory=list)
    nodes_read: int = 0

    @property
    def copies(self):
        return self.bitmap_copies + self.list_copies

    @property
    def count(self):
        return len(self.copies)


# Engine

class Engine:
    def __init__(self):
        # The tables power up unknown and no reset clears them. We start
        # them at zero, so every test must write what its requests read.
        self.flood = [0] * DOMAINS
        self.group_bitmap = [0] * GROUPS
        self.group_record = [0] * GROUPS
        self.nodes = [0] * NODES
        self.isolation = [0] * PORTS
        self.lag_map = [0] * PORTS
        self.designated = [0] * 16
        self.held_low = 0
        self.in_apb_reset = False
        self.core_reset(True)
        self.core_reset(False)

    # Resets

    def core_reset(self, asserted):
        self.in_core_reset = asserted
        if asserted:
            self.storm = [0] * 4
            self.status = 0
            self.drops = [0] * LINKS
            self.flip_data = 0
            self.flip_check = 0

    def apb_reset(self, asserted):
        self.in_apb_reset = asserted

    # Node writes, policer and drop counters

    def write_node(self, address, data):
        word = encode(data) ^ (self.flip_check << 32 | self.flip_data)
        self.nodes[address] = word

    def policer(self, pol_data):
        if self.in_core_reset:
            return
        self.storm[bits(pol_data, 65, 64)] = pol_data & MASK64

    def count_drop(self, quadrant):
        self.drops[quadrant] = min(self.drops[quadrant] + 1, 0xFFFF)
        self.status |= status_dropped(quadrant)

    # Replication

    def lag_of(self, port):
        entry = self.lag_map[port]
        return entry & 0x1F if entry & 0x20 else None

    def prune_mask(self, ingress):
        mask = 1 << ingress
        lag = self.lag_of(ingress)
        if lag is not None:
            for port in range(PORTS):
                if self.lag_of(port) == lag:
                    mask |= 1 << port
        return mask

    def lag_pick(self, lag, bucket):
        for port in range(PORTS):
            if self.lag_of(port) == lag and self.designated[bucket] >> port & 1:
                return port
        return None

    def masked_bitmap(self, request, bitmap):
        return (bitmap & ~self.storm[request.storm_class] & self.isolation[request.ingress]
                & ~self.prune_mask(request.ingress)
                & self.designated[request.bucket]) & MASK64

    def request(self, request):
        """Replicate one request, or return None when it is not accepted."""
        if isinstance(request, int):
            request = Request.from_word(request)
        if self.in_core_reset:
            return None
        result = Result(request.handle)

        if request.group:
            record = self.group_record[request.group_id]
            bitmap = self.group_bitmap[request.group_id] if record >> 12 & 1 else 0
        else:
            record = 0
            bitmap = self.flood[request.domain]

        copies = self.masked_bitmap(request, bitmap)
        for port in range(PORTS):
            if copies >> port & 1:
                result.bitmap_copies.append(Copy(port, request.handle, request.rewrite))

        if record >> 11 & 1:
            self.walk(request, bits(record, 10, 0), result)
        return result

    def walk(self, request, address, result):
        while True:
            result.nodes_read += 1
            data, outcome = decode(self.nodes[address])
            if outcome == DOUBLE_ERROR:
                self.status |= STATUS_DOUBLE_ERROR
                return
            if outcome == CORRECTED:
                self.status |= STATUS_CORRECTED

            target = bits(data, 18, 12)
            if target & 0x40:
                port = self.lag_pick(target & 0x1F, request.bucket)
            else:
                port = target & 0x3F
            if port is not None:
                result.list_copies.append(
                    Copy(port, request.handle, bits(data, 30, 19), node=address))

            # A list of exactly 2,048 nodes ends on its last bit and is
            # not reported as over the limit.
            if data >> 11 & 1:
                return
            if result.nodes_read == WALK_LIMIT:
                self.status |= STATUS_WALK_LIMIT
                return
            address = bits(data, 10, 0)

    # APB slave

    WIDE_TABLES = (
        (0x0000, DOMAINS, "flood"),
        (0x2000, GROUPS, "group_bitmap"),
        (0x3800, PORTS, "isolation"),
        (0x3B00, 16, "designated"),
        (0x3B80, 4, "storm"),
    )

    def decode_address(self, address):
        """Return (kind, table, index, half) for a mapped address, else None."""
        address &= 0xFFFC
        for base, entries, table in self.WIDE_TABLES:
            if base <= address < base + 8 * entries:
                offset = address - base
                return "wide", table, offset // 8, offset // 4 & 1
        if 0x3000 <= address < 0x3000 + 4 * GROUPS:
            return "word", "group_record", (address - 0x3000) // 4, 0
        if 0x3A00 <= address < 0x3A00 + 4 * PORTS:
            return "word", "lag_map", (address - 0x3A00) // 4, 0
        if 0x4000 <= address < 0x4000 + 4 * NODES:
            return "node", "nodes", (address - 0x4000) // 4, 0
        if address == 0x3C00:
            return "status", None, 0, 0
        if 0x3C10 <= address < 0x3C10 + 4 * LINKS:
            return "drops", None, (address - 0x3C10) // 4, 0
        if address == 0x3C20:
            return "flip_data", None, 0, 0
        if address == 0x3C24:
            return "flip_check", None, 0, 0
        return None

    def apb_blocked(self, address):
        return self.in_apb_reset or self.in_core_reset or self.decode_address(address) is None

    def apb_write(self, address, data, drops=()):
        """Return PSLVERR. drops names the quadrants that drop a copy in the
        core cycle in which the write takes effect."""
        error = self.apb_blocked(address)
        if not error:
            self.store(address, data & MASK32)

        # A drop of the same cycle wins over the clear of its flag
        if not self.in_core_reset:
            for quadrant in drops:
                self.count_drop(quadrant)
        return error

    def store(self, address, data):
        kind, table, index, half = self.decode_address(address)

        if table == "storm":
            pass
        elif kind == "wide":
            if half == 0:
                self.held_low = data
            else:
                getattr(self, table)[index] = data << 32 | self.held_low
        elif kind == "word":
            getattr(self, table)[index] = data & 0x3F if table == "lag_map" else data
        elif kind == "node":
            self.write_node(index, data)
        elif kind == "status":
            self.status &= ~data
        elif kind == "drops":
            self.drops[index] = 0
        elif kind == "flip_data":
            self.flip_data = data
        elif kind == "flip_check":
            self.flip_check = data & 0x7F

    def apb_read(self, address):
        """Return (prdata, PSLVERR)."""
        if self.apb_blocked(address):
            return 0, True
        kind, table, index, half = self.decode_address(address)

        if kind == "wide":
            value = getattr(self, table)[index] >> (32 * half) & MASK32
        elif kind == "word":
            value = getattr(self, table)[index]
        elif kind == "node":
            value = self.nodes[index] & MASK32
        elif kind == "status":
            value = self.status
        elif kind == "drops":
            value = self.drops[index]
        elif kind == "flip_data":
            value = self.flip_data
        else:
            value = self.flip_check
        return value, False
