import sys

import l2dl_model as model

BEFORE, WAITING, DONE = 0, 1, 2

# testbench software, one step a register access
READ_COUNT, READ_STATUS, POLL, CLEAR, CHECK, READ_WRITE_INDEX, WRITE_READ_INDEX, END = range(8)
CLEAR_ROUNDS = 3


# least and most RING_FULL reports that the testbench can count, over every
# order of slot needs and register accesses that the interface allows
class Reports:
    def __init__(self, slots, read_indexes, counts):
        self.slots = list(slots)
        self.read_indexes = tuple(read_indexes)
        self.blocks = len(counts)
        self.counts = [[0] * self.blocks] + [[block[ring - 1] for block in counts] for ring in (1, 2, 3)]

        # slots allocated before each block, the records of a block past the ring's size being dropped
        self.starts = [list(range(self.blocks + 1))]
        for ring in (1, 2, 3):
            starts = [0]
            for count in self.counts[ring]:
                starts.append(starts[-1] + min(count, self.slots[ring]))
            self.starts.append(starts)

    @classmethod
    def of_engine(cls, engine, read_indexes):
        counts = [[sum(1 for record in block["records"] if record.ring == ring) for ring in (1, 2, 3)]
                  for block in engine.blocks]
        return cls([ring.slots for ring in engine.rings], read_indexes, counts)

    def full(self, ring, index, read_index):
        return (index - read_index) & 0xFFFF >= self.slots[ring]

    def first_full(self, ring, block, read_index):
        start = self.starts[ring][block]
        held = (start - read_index) & 0xFFFF
        return start if held >= self.slots[ring] else start + self.slots[ring] - held

    def must_wait(self, ring, block, read_index):
        # a slot that finds the ring held by its own block is an overflow, not a wait
        start = self.starts[ring][block]
        index = self.first_full(ring, block, read_index)
        return index < start + self.counts[ring][block] and index - start < self.slots[ring]

    def first_rings(self, block):
        if block >= self.blocks:
            return (DONE, DONE, DONE)
        return tuple(BEFORE if self.counts[ring][block] else DONE for ring in (1, 2, 3))

    def bounds(self):
        # payload slots taken, payload wait, blocks published, ring states of the next block's
        # records, READ_INDEX values, RING_FULL, software step and its index, WRITE_INDEX values
        # read, and whether BLOCK_COUNT was read at the last block
        start = (0, False, 0, self.first_rings(0), self.read_indexes, False, READ_COUNT, 0, (), False)
        self.results = {}
        limit = sys.getrecursionlimit()
        sys.setrecursionlimit(max(limit, 20000))
        try:
            result = self.explore(start)
        finally:
            sys.setrecursionlimit(limit)
        if result is None:
            raise model.ModelError("the testbench never sees the last block published")
        return result

    def engine_moves(self, taken, payload_wait, block, rings, read_indexes, bit):
        # payload slots in block order
        if taken < self.blocks and not payload_wait:
            if self.full(0, taken, read_indexes[0]):
                yield taken, True, block, rings, read_indexes, True
            else:
                yield taken + 1, False, block, rings, read_indexes, bit

        # records one at a time, a block's after the one before it is published
        if block < self.blocks and WAITING not in rings:
            for ring in (1, 2, 3):
                if rings[ring - 1] == BEFORE:
                    waits = self.must_wait(ring, block, read_indexes[ring])
                    after = rings[:ring - 1] + (WAITING if waits else DONE,) + rings[ring:]
                    yield taken, payload_wait, block, after, read_indexes, bit or waits
            if rings == (DONE, DONE, DONE) and taken > block:
                yield taken, payload_wait, block + 1, self.first_rings(block + 1), read_indexes, bit

    def software_move(self, taken, payload_wait, block, rings, read_indexes, bit, step, index, read, done):
        if step == READ_COUNT:
            return 0, (taken, payload_wait, block, rings, read_indexes, bit, READ_STATUS, 0, (), block == self.blocks)
        if step == READ_STATUS:
            if bit:
                return 1, (taken, payload_wait, block, rings, read_indexes, bit, CLEAR, 0, (), done)
            return 0, (taken, payload_wait, block, rings, read_indexes, bit, END if done else POLL, 0, (), False)
        if step == CLEAR:
            return 0, (taken, payload_wait, block, rings, read_indexes, False, CHECK, index, (), done)
        if step == CHECK:
            if not bit:
                return 0, (taken, payload_wait, block, rings, read_indexes, bit, READ_WRITE_INDEX, 0, (), done)
            if index + 1 < CLEAR_ROUNDS:
                return 0, (taken, payload_wait, block, rings, read_indexes, bit, CLEAR, index + 1, (), done)
            return None
        if step == READ_WRITE_INDEX:
            read = read + (self.starts[len(read)][block] & 0xFFFF,)
            step = WRITE_READ_INDEX if len(read) == 4 else READ_WRITE_INDEX
            return 0, (taken, payload_wait, block, rings, read_indexes, bit, step, 0, read, done)

        # a write of READ_INDEX ends the ring's wait once it frees a slot
        ring, value = index, read[index]
        if ring == 0:
            payload_wait = payload_wait and self.full(0, taken, value)
        elif rings[ring - 1] == WAITING:
            waiting = self.first_full(ring, block, read_indexes[ring])
            if not self.full(ring, waiting, value):
                rings = rings[:ring - 1] + (BEFORE,) + rings[ring:]
        read_indexes = read_indexes[:ring] + (value,) + read_indexes[ring + 1:]
        if ring < 3:
            return 0, (taken, payload_wait, block, rings, read_indexes, bit, WRITE_READ_INDEX, ring + 1, read, done)
        return 0, (taken, payload_wait, block, rings, read_indexes, bit, END if done else READ_COUNT, 0, (), False)

    def explore(self, state):
        if state in self.results:
            return self.results[state]
        step = state[6]
        if step == END:
            return 0, 0

        # software that found nothing to do reads again only after l2dl has moved
        moves = []
        for engine in self.engine_moves(*state[:6]):
            moves.append((0, engine + (READ_COUNT if step == POLL else step,) + state[7:]))
        if step != POLL:
            move = self.software_move(*state)
            if move is not None:
                moves.append(move)
        least = most = None
        for reports, following in moves:
            result = self.explore(following)
            if result is not None:
                least = result[0] + reports if least is None else min(least, result[0] + reports)
                most = result[1] + reports if most is None else max(most, result[1] + reports)
        self.results[state] = None if least is None else (least, most)
        return self.results[state]
