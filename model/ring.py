"""Receive ring and frame descriptors of one port."""

from . import constants as c


class Region:
    def __init__(self, start, words, kind, descriptor=None):
        self.start = start
        self.words = words
        self.kind = kind
        self.live = True
        self.descriptor = descriptor


class Descriptor:
    def __init__(self, slot):
        self.slot = slot
        self.valid = False
        self.claimed = False
        self.aged = False
        self.region = None
        self.frame = b""
        self.frame_id = 0
        self.committed_at = -1
        self.freed_at = -1
        self.sequence = 0

    @property
    def length(self):
        return len(self.frame)

    @property
    def start(self):
        return self.region.start if self.region else None


class Ring:
    """Ring of 512 words with head, tail and holes.

    The stored span is counted in words, holes included. It is kept as a
    count rather than derived from the two pointers, because a ring holding
    384 data words and a 128-word configuration frame has head equal to tail.
    """

    def __init__(self, desc_per_port):
        self.head = 0
        self.regions = []
        self.data = [Descriptor(slot) for slot in range(desc_per_port)]
        self.config = Descriptor(desc_per_port)
        self.sequence = 0

    @property
    def tail(self):
        return self.regions[0].start if self.regions else self.head

    def span(self):
        return sum(region.words for region in self.regions)

    def free_data_descriptor(self, now):
        # A descriptor freed in this cycle is not yet free for a commit.
        for descriptor in self.data:
            if not descriptor.valid and descriptor.freed_at != now:
                return descriptor
        return None

    def commit(self, descriptor, kind, frame, now):
        words = c.words_of(len(frame))
        region = Region(self.head, words, kind, descriptor)
        self.regions.append(region)
        self.head = (self.head + words) % c.RING_WORDS
        self.sequence += 1
        descriptor.valid = True
        descriptor.claimed = False
        descriptor.aged = False
        descriptor.region = region
        descriptor.frame = bytes(frame)
        descriptor.frame_id = frame[5] & 0x0F
        descriptor.committed_at = now
        descriptor.sequence = self.sequence
        assert self.span() <= c.RING_WORDS

    def free(self, descriptor, now):
        descriptor.valid = False
        descriptor.claimed = False
        descriptor.aged = False
        descriptor.freed_at = now
        if descriptor.region is not None:
            descriptor.region.live = False
        descriptor.region = None
        while self.regions and not self.regions[0].live:
            self.regions.pop(0)

    def move_head_back(self):
        """Move head back over a freed configuration frame just before it."""
        moved = False
        while self.regions and not self.regions[-1].live and self.regions[-1].kind == "config":
            self.head = self.regions.pop().start
            moved = True
        return moved

    def oldest_claimable(self, source_id, now):
        best = None
        for descriptor in self.data:
            if not descriptor.valid or descriptor.claimed:
                continue
            if descriptor.frame_id != source_id or descriptor.committed_at >= now:
                continue
            if best is None or descriptor.sequence < best.sequence:
                best = descriptor
        return best

    def valid_data(self):
        return [descriptor for descriptor in self.data if descriptor.valid]

    def clear(self):
        self.head = 0
        self.regions = []
        for descriptor in self.data + [self.config]:
            descriptor.valid = False
            descriptor.claimed = False
            descriptor.aged = False
            descriptor.region = None
