"""Transaction-level reference model of the Deming-BM packet buffer."""

from collections import deque
from dataclasses import dataclass, field, fields

NUM_PORTS = 2
NUM_CLASSES = 8
NUM_CELLS = 1024
CELL_BYTES = 64
WB_DEPTH = 6
UNKNOWN_LENGTH_CELLS = 144
TRIMMED_IPV4_LENGTH = 50

# register map, byte addresses
REG_ID = 0x000
REG_STATUS = 0x004
REG_LOSSLESS_MASK = 0x010
REG_LOSSLESS_LIMIT = 0x014
REG_LOSSY_LIMIT = 0x018
REG_SHARED_LIMIT = 0x01C
REG_XOFF_THRESH = 0x020
REG_XON_THRESH = 0x024
REG_TRIM_CTRL = 0x030
REG_TRIM_TIMEOUT = 0x034
REG_LOSSLESS_OCC = 0x040
REG_LOSSY_OCC = 0x044
REG_SHARED_OCC = 0x048
REG_DROP_COUNT = 0x050
REG_NOCREDIT_COUNT = 0x054
REG_TRIM_COUNT = 0x058

# The low byte is the revision (release 1.2 reads 0x44424D01).
ID_VALUE = 0x44424D02


# packed formats, first field is the most significant

class Packed:
    """A packed struct, laid out as its SystemVerilog twin with the first field at the top."""

    LAYOUT = ()

    def pack(self):
        value = 0
        for name, width in self.LAYOUT:
            field_value = getattr(self, name)
            assert 0 <= field_value < (1 << width), (name, field_value)
            value = (value << width) | field_value
        return value

    @classmethod
    def unpack(cls, value):
        values = {}
        for name, width in reversed(cls.LAYOUT):
            values[name] = value & ((1 << width) - 1)
            value >>= width
        return cls(**{f.name: values[f.name] for f in fields(cls)})


@dataclass
class IngressMeta(Packed):
    LAYOUT = (("reserved", 24), ("arrival", 13), ("pkt_len", 14), ("last_bytes", 6),
              ("ipv4", 1), ("cls", 3), ("dst", 1), ("eop", 1), ("sop", 1))
    sop: int = 0
    eop: int = 0
    dst: int = 0
    cls: int = 0
    ipv4: int = 0
    last_bytes: int = 0
    pkt_len: int = 0
    arrival: int = 0
    reserved: int = 0


@dataclass
class EgressMeta(Packed):
    LAYOUT = (("reserved", 20), ("arrival", 13), ("in_port", 1), ("lossless", 1),
              ("trimmed", 1), ("seq", 8), ("count", 8), ("last_bytes", 6), ("ipv4", 1),
              ("cls", 3), ("eop", 1), ("sop", 1))
    sop: int = 0
    eop: int = 0
    cls: int = 0
    ipv4: int = 0
    last_bytes: int = 0
    count: int = 0
    seq: int = 0
    trimmed: int = 0
    lossless: int = 0
    in_port: int = 0
    arrival: int = 0
    reserved: int = 0


@dataclass
class Descriptor(Packed):
    LAYOUT = (("next", 10), ("cell1", 10), ("cell2", 10), ("count", 8), ("last_bytes", 6),
              ("cls", 3), ("lossless", 1), ("trimmed", 1), ("in_port", 1), ("ipv4", 1),
              ("arrival", 13))
    next: int = 0
    cell1: int = 0
    cell2: int = 0
    count: int = 0
    last_bytes: int = 0
    cls: int = 0
    lossless: int = 0
    trimmed: int = 0
    in_port: int = 0
    ipv4: int = 0
    arrival: int = 0


# IPv4 header rewrite of a trimmed cell

def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def checksum_update(checksum, old_word, new_word):
    """Incremental header checksum update, HC' = ~(~HC + ~m + m')."""
    total = ones_add(~checksum & 0xFFFF, ~old_word & 0xFFFF)
    total = ones_add(total, new_word)
    return ~total & 0xFFFF


def header_checksum(header):
    total = 0
    for offset in range(0, len(header), 2):
        total = ones_add(total, (header[offset] << 8) | header[offset + 1])
    return ~total & 0xFFFF


def trim_rewrite(cell, dscp):
    """Rewrite cell 0 of a trimmed IPv4 packet: DSCP, total length and checksum."""
    data = bytearray(cell)
    checksum = (data[24] << 8) | data[25]

    # DSCP, ECN kept
    old_word = (data[14] << 8) | data[15]
    data[15] = ((dscp & 0x3F) << 2) | (data[15] & 0x03)
    new_word = (data[14] << 8) | data[15]
    checksum = checksum_update(checksum, old_word, new_word)

    # total length of the 64-byte frame
    old_length = (data[16] << 8) | data[17]
    new_length = min(old_length, TRIMMED_IPV4_LENGTH)
    data[16] = new_length >> 8
    data[17] = new_length & 0xFF
    checksum = checksum_update(checksum, old_length, new_length)

    data[24] = checksum >> 8
    data[25] = checksum & 0xFF
    return bytes(data)


# buffer model

@dataclass
class Packet:
    in_port: int
    dst: int
    cls: int
    lossless: bool
    ipv4: int
    arrival: int
    reserved_cells: int = 0
    cells: list = field(default_factory=list)
    last_bytes: int = 0
    trimmed: bool = False
    complete: bool = False


@dataclass
class EgressCell:
    data: bytes
    meta: EgressMeta


class BufferModel:
    """Cells and packets as the ports see them, one transfer at a time.

    The model has no cycle timing. An admitted packet is appended when its last
    cell arrives, a credit comes back as soon as its cell is taken, and trimming
    runs from advance(), which stands for cycles of the core clock.
    """

    def __init__(self, wb_depth=WB_DEPTH):
        self.wb_depth = wb_depth
        self.reset()

    def reset(self):
        self.lossless_mask = 0x0F
        self.lossless_limit = 384
        self.lossy_limit = 384
        self.shared_limit = 128
        self.xoff_thresh = 40
        self.xon_thresh = 24
        self.trim_enable = 1
        self.trim_class = 7
        self.trim_dscp = 0x01
        self.trim_timeout = 1000

        self.lossless_occ = 0
        self.lossy_occ = 0
        self.pc_occ = [[0] * NUM_CLASSES for _ in range(NUM_PORTS)]
        self.xoff = [[False] * NUM_CLASSES for _ in range(NUM_PORTS)]
        self.drop_count = 0
        self.nocredit_count = 0
        self.trim_count = 0

        self.free_cells = NUM_CELLS
        self.credits = [0] * NUM_PORTS
        self.current = [None] * NUM_PORTS
        self.dropping = [False] * NUM_PORTS
        self.queues = [[deque() for _ in range(NUM_CLASSES)] for _ in range(NUM_PORTS)]
        self.pause = [[False] * NUM_CLASSES for _ in range(NUM_PORTS)]
        self.pause_timer = [[0] * NUM_CLASSES for _ in range(NUM_PORTS)]

    # registers

    def shared_occ(self):
        return max(0, self.lossless_occ - self.lossless_limit) \
            + max(0, self.lossy_occ - self.lossy_limit)

    def read_register(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_STATUS: 1,
            REG_LOSSLESS_MASK: self.lossless_mask,
            REG_LOSSLESS_LIMIT: self.lossless_limit,
            REG_LOSSY_LIMIT: self.lossy_limit,
            REG_SHARED_LIMIT: self.shared_limit,
            REG_XOFF_THRESH: self.xoff_thresh,
            REG_XON_THRESH: self.xon_thresh,
            REG_TRIM_CTRL: self.trim_enable | (self.trim_class << 4) | (self.trim_dscp << 8),
            REG_TRIM_TIMEOUT: self.trim_timeout,
            REG_LOSSLESS_OCC: self.lossless_occ,
            REG_LOSSY_OCC: self.lossy_occ,
            REG_SHARED_OCC: self.shared_occ(),
            REG_DROP_COUNT: self.drop_count & 0xFFFFFFFF,
            REG_NOCREDIT_COUNT: self.nocredit_count & 0xFFFFFFFF,
            REG_TRIM_COUNT: self.trim_count & 0xFFFFFFFF,
        }
        if address not in values:
            raise KeyError(f"unmapped register {address:#05x}")
        return values[address]

    def write_register(self, address, value):
        """A write to a counter clears it, whatever the value.

        The events of the clear's own cycle still count, so a clear is applied ahead of the
        calls that stand for its cycle and the counter then holds those events alone.
        """
        if address == REG_LOSSLESS_MASK:
            self.lossless_mask = value & 0xFF
        elif address == REG_LOSSLESS_LIMIT:
            self.lossless_limit = value & 0x7FF
        elif address == REG_LOSSY_LIMIT:
            self.lossy_limit = value & 0x7FF
        elif address == REG_SHARED_LIMIT:
            self.shared_limit = value & 0x7FF
        elif address == REG_XOFF_THRESH:
            self.xoff_thresh = value & 0x7FF
        elif address == REG_XON_THRESH:
            self.xon_thresh = value & 0x7FF
        elif address == REG_TRIM_CTRL:
            self.trim_enable = value & 1
            self.trim_class = (value >> 4) & 7
            self.trim_dscp = (value >> 8) & 0x3F
        elif address == REG_TRIM_TIMEOUT:
            self.trim_timeout = value & 0xFFFF
        elif address == REG_DROP_COUNT:
            self.drop_count = 0
        elif address == REG_NOCREDIT_COUNT:
            self.nocredit_count = 0
        elif address == REG_TRIM_COUNT:
            self.trim_count = 0
        else:
            self.read_register(address)
            raise PermissionError(f"register {address:#05x} is read-only")

    # credits

    def credits_outstanding(self):
        return sum(self.credits)

    def credit_available(self, port):
        """A credit needs a usable entry beyond those already promised."""
        usable = min(4 * self.wb_depth, self.free_cells)
        return self.credits[port] < 2 * self.wb_depth and usable > self.credits_outstanding()

    def take_credit(self, port):
        if not self.credit_available(port):
            return False
        self.credits[port] += 1
        return True

    # admission

    def is_lossless(self, cls):
        return bool((self.lossless_mask >> cls) & 1)

    def lossless_pool_full(self):
        lossy_borrow = max(0, self.lossy_occ - self.lossy_limit)
        return self.lossless_occ >= self.lossless_limit + self.shared_limit - lossy_borrow

    def update_xoff(self):
        pool_full = self.lossless_pool_full()
        for port in range(NUM_PORTS):
            for cls in range(NUM_CLASSES):
                occupancy = self.pc_occ[port][cls]
                if not self.is_lossless(cls):
                    self.xoff[port][cls] = False
                elif occupancy >= self.xoff_thresh or (pool_full and occupancy > 0):
                    self.xoff[port][cls] = True
                elif occupancy < self.xon_thresh and not pool_full:
                    self.xoff[port][cls] = False

    def xoff_mask(self, port):
        return sum(1 << cls for cls in range(NUM_CLASSES) if self.xoff[port][cls])

    def reservation(self, pkt_len):
        if pkt_len == 0:
            return UNKNOWN_LENGTH_CELLS
        return max(1, -(-pkt_len // CELL_BYTES))

    def ingress(self, port, data, meta):
        """Take one ingress cell. Returns 'admitted', 'dropped' or 'nocredit'."""
        if self.credits[port] == 0:
            self.nocredit_count += 1
            return "nocredit"
        self.credits[port] -= 1

        if meta.sop:
            lossless = self.is_lossless(meta.cls)
            packet = Packet(port, meta.dst, meta.cls, lossless, meta.ipv4, meta.arrival)
            self.dropping[port] = False
            if not lossless:
                reserve = self.reservation(meta.pkt_len)
                lossless_over = max(0, self.lossless_occ - self.lossless_limit)
                lossy_over = max(0, self.lossy_occ + reserve - self.lossy_limit)
                if lossless_over + lossy_over > self.shared_limit:
                    self.dropping[port] = True
                    self.drop_count += 1
                else:
                    packet.reserved_cells = reserve
                    self.lossy_occ += reserve
            self.current[port] = packet

        packet = self.current[port]
        if packet is None:
            raise ValueError("cell without a start of packet")
        if self.dropping[port]:
            if meta.eop:
                self.current[port] = None
            return "dropped"

        # charge the cell
        if self.free_cells == 0:
            raise RuntimeError("credit given without a free cell")
        self.free_cells -= 1
        if packet.lossless:
            self.lossless_occ += 1
            self.pc_occ[port][packet.cls] += 1
        elif len(packet.cells) >= packet.reserved_cells:
            self.lossy_occ += 1
        packet.cells.append(bytes(data))

        if meta.eop:
            packet.last_bytes = meta.last_bytes
            packet.complete = True
            if not packet.lossless and len(packet.cells) < packet.reserved_cells:
                self.lossy_occ -= packet.reserved_cells - len(packet.cells)
            self.queues[packet.dst][packet.cls].append(packet)
            self.current[port] = None
        self.update_xoff()
        return "admitted"

    # dequeue

    def queue_nonempty(self):
        mask = 0
        for port in range(NUM_PORTS):
            for cls in range(NUM_CLASSES):
                if self.queues[port][cls]:
                    mask |= 1 << (8 * port + cls)
        return mask

    def dequeue(self, port, cls):
        """Take the head packet of queue {port, cls}. An empty queue gives []."""
        queue = self.queues[port][cls]
        if not queue:
            return []
        packet = queue.popleft()
        count = len(packet.cells)
        out = []
        for seq, data in enumerate(packet.cells):
            if seq == 0 and packet.trimmed and packet.ipv4:
                data = trim_rewrite(data, self.trim_dscp)
            meta = EgressMeta(
                sop=int(seq == 0), eop=int(seq == count - 1), cls=packet.cls,
                ipv4=packet.ipv4, last_bytes=packet.last_bytes if seq == count - 1 else 0,
                count=count, seq=seq, trimmed=int(packet.trimmed),
                lossless=int(packet.lossless), in_port=packet.in_port,
                arrival=packet.arrival)
            out.append(EgressCell(data, meta))
            self.release_cell(packet)
        self.update_xoff()
        return out

    def release_cell(self, packet):
        self.free_cells += 1
        if packet.lossless:
            self.lossless_occ -= 1
            self.pc_occ[packet.in_port][packet.cls] -= 1
        else:
            self.lossy_occ -= 1

    # trim

    def set_pause(self, port, cls, paused):
        self.pause[port][cls] = paused

    def advance(self, cycles=1):
        """Run the pause timers for some cycles and trim at the timeout."""
        for _ in range(cycles):
            for port in range(NUM_PORTS):
                for cls in range(NUM_CLASSES):
                    self.step_timer(port, cls)

    def step_timer(self, port, cls):
        queue = self.queues[port][cls]
        running = self.trim_enable and self.is_lossless(cls) and self.pause[port][cls] and queue
        if not running:
            self.pause_timer[port][cls] = 0
            return
        if self.pause_timer[port][cls] < self.trim_timeout:
            self.pause_timer[port][cls] += 1
            return
        self.trim_head(port, cls)

    def trim_head(self, port, cls):
        """Trim the head packet: keep cell 0, free the rest, requeue to the trim class."""
        packet = self.queues[port][cls].popleft()
        count = len(packet.cells)
        self.free_cells += count - 1
        # the packet releases the pool it was charged to, which the mask may have changed since
        if packet.lossless:
            self.lossless_occ -= count
            self.pc_occ[packet.in_port][packet.cls] -= count
        else:
            self.lossy_occ -= count
        self.lossy_occ += 1
        packet.cells = packet.cells[:1]
        if count > 1:
            packet.last_bytes = 0
        packet.trimmed = True
        packet.lossless = False
        packet.cls = self.trim_class
        self.queues[port][self.trim_class].append(packet)
        self.trim_count += 1
        self.update_xoff()
