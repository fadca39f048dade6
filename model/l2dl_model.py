from dataclasses import dataclass

import nea

BEAT_BYTES = 16
BLOCK_BEATS = 512
BLOCK_BYTES = 8192
BEARERS = 8
KEY_SLOTS = 2

RING_PAYLOAD = 0
RING_MAC = 1
RING_RLC = 2
RING_PDCP = 3
RINGS = 4
SLOT_BYTES = (BLOCK_BYTES, 16, 16, 16)
SIZE_LIMIT = (8, 12, 12, 12)
BASE_MASK = (0xFFFFF000, 0xFFFFFFF0, 0xFFFFFFF0, 0xFFFFFFF0)

KIND_MAC = 1
KIND_RLC = 2
KIND_PDCP = 3

ST_BLOCK_DONE = 1 << 0
ST_OVERSIZE = 1 << 1
ST_AXI_ERROR = 1 << 2
ST_RING_FULL = 1 << 3
ST_HDR_ERROR = 1 << 4
ST_RING_OVERFLOW = 1 << 5

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_BLOCK_COUNT = 0x010
REG_KEY_STATUS = 0x014
REG_RING_BASE = 0x040
REG_BEARER_BASE = 0x100
REG_KEY_BASE = 0x200
ID_VALUE = 0x4C324400


def ring_base(ring):
    return REG_RING_BASE + 16 * ring


def ring_size(ring):
    return REG_RING_BASE + 16 * ring + 4


def ring_write_index(ring):
    return REG_RING_BASE + 16 * ring + 8


def ring_read_index(ring):
    return REG_RING_BASE + 16 * ring + 12


def bearer_cfg(bearer):
    return REG_BEARER_BASE + 16 * bearer


def bearer_rx_deliv(bearer):
    return REG_BEARER_BASE + 16 * bearer + 4


def key_word(slot, word):
    return REG_KEY_BASE + 16 * slot + 4 * word


# fixed MAC CE payload sizes
FIXED_CE_SIZE = {47: 2, 48: 2, 51: 2, 52: 2, 49: 3, 56: 1, 58: 1, 61: 1, 57: 4, 59: 0, 60: 0, 62: 6}
VARIABLE_CE = (50, 53, 54, 55)
RESERVED_LCID = range(33, 47)
PADDING_LCID = 63


@dataclass
class Context:
    lcid: int = 0
    enable: bool = False
    rlc_am: bool = False
    rlc_sn_long: bool = False
    pdcp_sn_long: bool = False
    sdap: bool = False
    alg: int = 0
    key_slot: int = 0
    bearer: int = 0
    direction: int = 0
    rx_deliv: int = 0

    @classmethod
    def from_registers(cls, cfg, rx_deliv):
        return cls(
            lcid=cfg & 0x3F,
            enable=bool(cfg >> 6 & 1),
            rlc_am=bool(cfg >> 8 & 1),
            rlc_sn_long=bool(cfg >> 9 & 1),
            pdcp_sn_long=bool(cfg >> 10 & 1),
            sdap=bool(cfg >> 11 & 1),
            alg=cfg >> 12 & 3,
            key_slot=cfg >> 14 & 1,
            bearer=cfg >> 16 & 0x1F,
            direction=cfg >> 21 & 1,
            rx_deliv=rx_deliv,
        )

    def cfg(self):
        return (self.lcid
                | int(self.enable) << 6
                | int(self.rlc_am) << 8
                | int(self.rlc_sn_long) << 9
                | int(self.pdcp_sn_long) << 10
                | int(self.sdap) << 11
                | self.alg << 12
                | self.key_slot << 14
                | self.bearer << 16
                | self.direction << 21)

    @property
    def pdcp_sn_bits(self):
        return 18 if self.pdcp_sn_long else 12

    @property
    def pdcp_header(self):
        return 3 if self.pdcp_sn_long else 2


def count_from_sn(received_sn, rx_deliv, sn_bits):
    window = 1 << (sn_bits - 1)
    hfn_mask = (1 << (32 - sn_bits)) - 1
    deliv_sn = rx_deliv & ((1 << sn_bits) - 1)
    deliv_hfn = rx_deliv >> sn_bits
    if received_sn < deliv_sn - window:
        hfn = (deliv_hfn + 1) & hfn_mask
    elif received_sn >= deliv_sn + window:
        hfn = (deliv_hfn - 1) & hfn_mask
    else:
        hfn = deliv_hfn
    return (hfn << sn_bits) | received_sn


def mac_descriptor(subheader_offset, payload_offset, length, lcid, f, bearer=None, error=False):
    value = (subheader_offset & 0x1FFF) | (payload_offset & 0x1FFF) << 13 | (length & 0x1FFF) << 26
    value |= (lcid & 0x3F) << 39 | (f & 1) << 45
    if bearer is not None:
        value |= 1 << 46 | (bearer & 7) << 47
    return value | int(error) << 50


def rlc_descriptor(offset, length, bearer, si, dc, sn, so):
    return ((offset & 0x1FFF) | (length & 0x1FFF) << 13 | (bearer & 7) << 26 | (si & 3) << 29
            | (dc & 1) << 31 | (sn & 0x3FFFF) << 32 | (so & 0x3FFF) << 50)


def pdcp_descriptor(offset, length, bearer, dc, sdap, deciphered, count):
    return ((offset & 0x1FFF) | (length & 0x1FFF) << 13 | (bearer & 7) << 26 | (dc & 1) << 29
            | int(sdap) << 30 | int(deciphered) << 31 | (count & 0xFFFFFFFF) << 32)


def record_bytes(descriptor, next_address, sequence, kind):
    return (descriptor.to_bytes(8, "little") + next_address.to_bytes(4, "little")
            + (sequence & 0xFFFF).to_bytes(2, "little") + bytes((kind, 0)))


def parse_rlc(context, pdu):
    # bytes past the PDU end read as 0
    data = bytes(pdu[:5]).ljust(5, b"\0")
    if context.rlc_am:
        if data[0] >> 7 == 0:
            return 0, 0, 0, 0, len(pdu)
        si = data[0] >> 4 & 3
        if context.rlc_sn_long:
            header = 3
            sn = (data[0] & 3) << 16 | data[1] << 8 | data[2]
        else:
            header = 2
            sn = (data[0] & 0xF) << 8 | data[1]
    else:
        si = data[0] >> 6
        if si == 0:
            return 0, 1, 0, 0, 1
        if context.rlc_sn_long:
            header = 2
            sn = (data[0] & 0xF) << 8 | data[1]
        else:
            header = 1
            sn = data[0] & 0x3F
    so = 0
    if si >= 2:
        so = data[header] << 8 | data[header + 1]
        header += 2
    return si, 1, sn, so, header


def blocks_from_beats(beats):
    blocks = []
    current = bytearray()
    count = 0
    discarding = False
    for data, keep, last in beats:
        if discarding:
            if last:
                discarding = False
            continue
        if last:
            current += data[:bin(keep & 0xFFFF).count("1")]
            blocks.append((bytes(current), False))
            current = bytearray()
            count = 0
            continue
        current += data
        count += 1
        if count == BLOCK_BEATS:
            blocks.append((bytes(current), True))
            current = bytearray()
            count = 0
            discarding = True
    return blocks


def beats_from_block(block):
    beats = []
    for start in range(0, max(len(block), 1), BEAT_BYTES):
        chunk = block[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(block)
        keep = (1 << len(chunk)) - 1 if last else 0xFFFF
        beats.append((chunk.ljust(BEAT_BYTES, b"\0"), keep, last))
    return beats


class ModelError(Exception):
    pass


class Memory:
    def __init__(self, size):
        self.data = bytearray(size)

    def write(self, address, payload):
        if address < 0 or address + len(payload) > len(self.data):
            raise ModelError(f"write outside memory at 0x{address:x}")
        self.data[address:address + len(payload)] = payload


class Ring:
    def __init__(self, number):
        self.number = number
        self.base = 0
        self.size_field = 0
        self.write_index = 0
        self.read_index = 0
        self.allocated = 0

    @property
    def slots(self):
        return 1 << min(self.size_field, SIZE_LIMIT[self.number])

    def full(self):
        return (self.allocated - self.read_index) & 0xFFFF >= self.slots

    def address(self, index):
        slot = index % self.slots
        return (self.base & BASE_MASK[self.number]) + slot * SLOT_BYTES[self.number]


@dataclass
class Record:
    ring: int
    descriptor: int
    list_name: tuple
    address: int = None


class L2dl:
    # software frees every ring after each publish (consume="publish") or only
    # when the engine waits on a full ring (consume="ring_full")

    def __init__(self, memory_size=0x40000, consume="publish"):
        self.memory = Memory(memory_size)
        self.consume = consume
        self.blocks = []
        self.reset()

    def reset(self):
        # core reset, memory kept
        self.ctrl = 0
        self.status = 0
        self.irq_enable = 0
        self.block_count = 0
        self.ring_full_waits = 0
        self.rings = [Ring(r) for r in range(RINGS)]
        self.cfg = [0] * BEARERS
        self.rx_deliv = [0] * BEARERS
        # loaded keys and staging registers
        self.keys = [bytearray(16) for _ in range(KEY_SLOTS)]
        self.key_staging = [bytearray(16) for _ in range(KEY_SLOTS)]

    # registers

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.ctrl = value & 1
        elif address == REG_STATUS:
            self.status &= ~value & 0x3F
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0x3F
        elif REG_RING_BASE <= address < REG_RING_BASE + 16 * RINGS:
            ring = self.rings[(address - REG_RING_BASE) // 16]
            field = address & 0xF
            if field == 0:
                ring.base = value
            elif field == 4:
                ring.size_field = value & 0xF
            elif field == 0xC:
                ring.read_index = value & 0xFFFF
        elif REG_BEARER_BASE <= address < REG_BEARER_BASE + 16 * BEARERS:
            bearer = (address - REG_BEARER_BASE) // 16
            field = address & 0xF
            if field == 0:
                self.cfg[bearer] = value & 0x3F7F7F
            elif field == 4:
                self.rx_deliv[bearer] = value
        elif REG_KEY_BASE <= address < REG_KEY_BASE + 16 * KEY_SLOTS:
            slot = (address - REG_KEY_BASE) // 16
            word = (address & 0xF) // 4
            self.key_staging[slot][4 * word:4 * word + 4] = value.to_bytes(4, "big")
            if word == 3:
                self.keys[slot] = bytearray(self.key_staging[slot])

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            return self.status
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_BLOCK_COUNT:
            return self.block_count
        if address == REG_KEY_STATUS:
            # loads take place between blocks, so none waits
            return 0
        if REG_RING_BASE <= address < REG_RING_BASE + 16 * RINGS:
            ring = self.rings[(address - REG_RING_BASE) // 16]
            return {0: ring.base, 4: ring.size_field, 8: ring.write_index, 0xC: ring.read_index}.get(address & 0xF, 0)
        if REG_BEARER_BASE <= address < REG_BEARER_BASE + 16 * BEARERS:
            bearer = (address - REG_BEARER_BASE) // 16
            return {0: self.cfg[bearer], 4: self.rx_deliv[bearer]}.get(address & 0xF, 0)
        return 0

    def contexts(self):
        return [Context.from_registers(self.cfg[b], self.rx_deliv[b]) for b in range(BEARERS)]

    # software side

    def free_slots(self):
        for ring in self.rings:
            ring.read_index = ring.write_index

    def publish(self):
        for ring in self.rings:
            ring.write_index = ring.allocated & 0xFFFF
        self.block_count = (self.block_count + 1) & 0xFFFF
        self.status |= ST_BLOCK_DONE
        if self.consume == "publish":
            self.free_slots()

    def wait_for_slot(self, ring):
        self.status |= ST_RING_FULL
        self.ring_full_waits += 1
        self.free_slots()
        if ring.full():
            raise ModelError(f"ring {ring.number} stays full")

    # stream

    def receive(self, beats):
        for block, oversize in blocks_from_beats(beats):
            self.process_block(block, oversize)

    def process_block(self, block, oversize=False):
        if oversize:
            self.status |= ST_OVERSIZE
        payload_ring = self.rings[RING_PAYLOAD]
        if payload_ring.full():
            self.wait_for_slot(payload_ring)
        sequence = payload_ring.allocated & 0xFFFF
        slot_address = payload_ring.address(payload_ring.allocated)
        payload_ring.allocated = (payload_ring.allocated + 1) & 0xFFFF

        records, image, error = walk_block(block, self.contexts(), self.keys)
        if error:
            self.status |= ST_HDR_ERROR

        self.memory.write(slot_address, image)
        self.write_records(records, sequence)
        self.blocks.append({"sequence": sequence, "records": records, "image": image})
        self.publish()

    def write_records(self, records, sequence):
        block_start = [ring.allocated for ring in self.rings]
        last_address = {}
        closed = set()
        kinds = {RING_MAC: KIND_MAC, RING_RLC: KIND_RLC, RING_PDCP: KIND_PDCP}
        for record in records:
            ring = self.rings[record.ring]
            if ring.full() and (ring.allocated - block_start[record.ring]) & 0xFFFF < ring.slots:
                self.wait_for_slot(ring)
            if ring.full():
                # every full slot is held by this block, so nothing can be freed
                self.status |= ST_RING_OVERFLOW
                closed.add(record.list_name)
                continue
            if record.list_name in closed:
                raise ModelError("record after a dropped record of its list")
            record.address = ring.address(ring.allocated)
            ring.allocated = (ring.allocated + 1) & 0xFFFF
            self.memory.write(record.address, record_bytes(record.descriptor, 0, sequence, kinds[record.ring]))
            previous = last_address.get(record.list_name)
            if previous is not None:
                self.memory.write(previous + 8, record.address.to_bytes(4, "little"))
            last_address[record.list_name] = record.address


def walk_block(block, contexts, keys):
    size = len(block)
    image = bytearray(block)
    records = []
    error = False
    offset = 0

    while offset < size:
        first = block[offset]
        f = first >> 6 & 1
        lcid = first & 0x3F
        if lcid == PADDING_LCID:
            break
        if lcid in RESERVED_LCID:
            error = True
            break

        # subheader and payload length
        if lcid in FIXED_CE_SIZE:
            header = 1
            length = FIXED_CE_SIZE[lcid]
        else:
            header = 3 if f else 2
            if offset + header > size:
                remaining = max(size - offset - header, 0)
                records.append(Record(RING_MAC, mac_descriptor(offset, offset + header, remaining, lcid, f, error=True), ("mac",)))
                error = True
                break
            length = block[offset + 1] << 8 | block[offset + 2] if f else block[offset + 1]
        payload = offset + header
        if payload + length > size:
            records.append(Record(RING_MAC, mac_descriptor(offset, payload, size - payload, lcid, f, error=True), ("mac",)))
            error = True
            break

        # bearer match, lowest context first
        match = None
        if 1 <= lcid <= 32:
            for number, context in enumerate(contexts):
                if context.enable and context.lcid == lcid:
                    match = number
                    break
        records.append(Record(RING_MAC, mac_descriptor(offset, payload, length, lcid, f, match), ("mac",)))
        if match is not None:
            walk_rlc(records, image, block[payload:payload + length], payload, match, contexts[match], keys)
        offset = payload + length

    return records, bytes(image), error


def walk_rlc(records, image, pdu, offset, number, context, keys):
    si, dc, sn, so, rlc_header = parse_rlc(context, pdu)
    records.append(Record(RING_RLC, rlc_descriptor(offset, len(pdu), number, si, dc, sn, so), ("rlc", number)))
    if dc != 1 or si != 0 or len(pdu) < rlc_header:
        return

    pdcp = pdu[rlc_header:]
    pdcp_offset = offset + rlc_header
    pdcp_dc = pdcp[0] >> 7 if pdcp else 0
    count = 0
    deciphered = False
    header = context.pdcp_header
    if pdcp_dc == 1 and len(pdcp) >= header:
        if context.pdcp_sn_long:
            sn = (pdcp[0] & 3) << 16 | pdcp[1] << 8 | pdcp[2]
        else:
            sn = (pdcp[0] & 0xF) << 8 | pdcp[1]
        count = count_from_sn(sn, context.rx_deliv, context.pdcp_sn_bits)
        start = header + int(context.sdap)
        if context.alg in (nea.NEA1, nea.NEA2) and len(pdcp) > start:
            key = bytes(keys[context.key_slot])
            plain = nea.apply(context.alg, key, count, context.bearer, context.direction, pdcp[start:])
            image[pdcp_offset + start:pdcp_offset + len(pdcp)] = plain
            deciphered = True
    sdap = context.sdap and pdcp_dc == 1
    records.append(Record(RING_PDCP, pdcp_descriptor(pdcp_offset, len(pdcp), number, pdcp_dc, sdap, deciphered, count),
                          ("pdcp", number)))
