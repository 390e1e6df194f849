# -----------------------------------------------------------------------------
# rndv_model.py : reference model of the engine's observable behaviour
# -----------------------------------------------------------------------------
MASK64 = (1 << 64) - 1
STORE_WORDS = 256
MAX_LEVELS = 4
MAX_READ = 4096
LINE_BYTES = 64

KIND_CONTIGUOUS = 0
KIND_VECTOR = 1
KIND_INDEXED = 2

OP_LOAD = 1
OP_POST = 2
OP_WINDOW = 3

DEFAULT_WINDOW = 0x00010000


# -----------------------------------------------------------------------------
# Remote memory
# -----------------------------------------------------------------------------
def remote_byte(address):
    """Byte held by the sender's buffer at a remote address."""
    return ((address * 0x9E3779B97F4A7C15) & MASK64) >> 56


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# -----------------------------------------------------------------------------
# Descriptor words
# -----------------------------------------------------------------------------
class Level:
    def __init__(self, kind, leaf, count=1, stride=0, block=0, index_base=0):
        self.kind = kind
        self.leaf = leaf
        self.count = count
        self.stride = stride
        self.block = block
        self.index_base = index_base

    def encode(self):
        word = self.kind & 3
        word |= (1 if self.leaf else 0) << 2
        word |= (self.index_base & 0xFF) << 8
        word |= (self.count & 0xFFF) << 16
        word |= (self.stride & 0xFFFFFFFF) << 32
        word |= (self.block & 0x1FFF) << 64
        return word

    @classmethod
    def decode(cls, word):
        return cls(kind=word & 3,
                   leaf=bool((word >> 2) & 1),
                   index_base=(word >> 8) & 0xFF,
                   count=(word >> 16) & 0xFFF,
                   stride=signed(word >> 32, 32),
                   block=(word >> 64) & 0x1FFF)


def index_words(displacements):
    """Pack signed 32-bit displacements four to a 128-bit store word."""
    words = []
    for first in range(0, len(displacements), 4):
        word = 0
        for lane, value in enumerate(displacements[first:first + 4]):
            word |= (value & 0xFFFFFFFF) << (32 * lane)
        words.append(word)
    return words


# -----------------------------------------------------------------------------
# Descriptor store
# -----------------------------------------------------------------------------
class Store:
    def __init__(self):
        self.words = [None] * STORE_WORDS

    def write(self, address, word):
        self.words[address % STORE_WORDS] = word

    def read(self, address):
        word = self.words[address % STORE_WORDS]
        if word is None:
            raise ValueError("store word %d read before it was loaded" % (address % STORE_WORDS))
        return word

    def load(self, store_address, entries):
        """Apply a LOAD: entry e fills words store_address + 2e and + 2e + 1."""
        for number, entry in enumerate(entries):
            self.write(store_address + 2 * number, entry & ((1 << 128) - 1))
            self.write(store_address + 2 * number + 1, entry >> 128)

    def levels(self, type_address):
        levels = []
        for depth in range(MAX_LEVELS):
            level = Level.decode(self.read(type_address + depth))
            levels.append(level)
            if level.leaf:
                return levels
        raise ValueError("type at %d has no leaf level within four words" % type_address)

    def displacement(self, level, index):
        word = self.read(level.index_base + index // 4)
        return signed(word >> (32 * (index % 4)), 32)


def element_offset(store, level, index):
    if level.kind == KIND_INDEXED:
        return store.displacement(level, index)
    return index * level.stride


# -----------------------------------------------------------------------------
# Walk
# -----------------------------------------------------------------------------
def walk(store, levels, depth, base, first, end):
    """Yield (local address, bytes) runs of elements first..end-1 of a level.

    Runs come in lexicographic order of the level indices. A leaf contiguous
    level gives all of its remaining elements as one run.
    """
    level = levels[depth]
    if level.leaf and level.kind == KIND_CONTIGUOUS:
        if end > first:
            yield ((base + first * level.stride) & MASK64, (end - first) * level.block)
        return
    for index in range(first, end):
        address = (base + element_offset(store, level, index)) & MASK64
        if level.leaf:
            yield (address, level.block)
        else:
            inner = levels[depth + 1]
            yield from walk(store, levels, depth + 1, address, 0, inner.count)


def section_bounds(outer_count, iterators):
    return [(section * outer_count // iterators, (section + 1) * outer_count // iterators)
            for section in range(iterators)]


class Post:
    def __init__(self, slot, peer, type_address, outer_count, element_bytes,
                 local_base, remote_base):
        self.slot = slot
        self.peer = peer
        self.type_address = type_address
        self.outer_count = outer_count
        self.element_bytes = element_bytes
        self.local_base = local_base
        self.remote_base = remote_base

    def command(self):
        word = OP_POST
        word |= (self.slot & 0x3F) << 4
        word |= (self.peer & 0xFF) << 10
        word |= (self.type_address & 0xFF) << 18
        word |= (self.outer_count & 0xFFF) << 32
        word |= (self.element_bytes & 0xFFFFFFFF) << 64
        word |= (self.local_base & MASK64) << 96
        word |= (self.remote_base & MASK64) << 160
        return word


def load_command(store_address, entries, host_address):
    return OP_LOAD | ((store_address & 0xFF) << 18) | ((entries & 0xFF) << 32) \
        | ((host_address & MASK64) << 96)


def window_command(peer, window):
    return OP_WINDOW | ((peer & 0xFF) << 10) | ((window & 0xFFFFFFFF) << 32)


def message_runs(store, post, iterators):
    """Runs of a posted message, one list per section, each run a tuple
    (local address, remote address, bytes) in packed order."""
    levels = store.levels(post.type_address)
    sections = []
    for start, end in section_bounds(post.outer_count, iterators):
        packed = start * post.element_bytes
        runs = []
        if levels[0].leaf and levels[0].kind == KIND_CONTIGUOUS:
            for local, length in walk(store, levels, 0, post.local_base, start, end):
                runs.append((local, (post.remote_base + packed) & MASK64, length))
                packed += length
        else:
            for outer in range(start, end):
                element_start = packed
                for local, length in walk(store, levels, 0, post.local_base, outer, outer + 1):
                    runs.append((local, (post.remote_base + packed) & MASK64, length))
                    packed += length
                if packed - element_start != post.element_bytes:
                    raise ValueError("element %d packs %d bytes, the post says %d"
                                     % (outer, packed - element_start, post.element_bytes))
        sections.append(runs)
    return sections


def host_image(sections):
    """Expected host bytes after the message: {host address: byte}."""
    image = {}
    for runs in sections:
        for local, remote, length in runs:
            for offset in range(length):
                address = (local + offset) & MASK64
                if address in image:
                    raise ValueError("host byte %#x is written twice" % address)
                image[address] = remote_byte((remote + offset) & MASK64)
    return image


# -----------------------------------------------------------------------------
# Reads
# -----------------------------------------------------------------------------
def cut_reads(runs, window):
    """Reads of one section when the window is always `window` at issue
    (every earlier read already released). Each read stays inside one run and
    takes the smallest of 4 KiB, the rest of the run and the window."""
    reads = []
    for local, remote, length in runs:
        done = 0
        while done < length:
            size = min(MAX_READ, length - done, window)
            if size == 0:
                raise ValueError("a zero window never opens without a window write")
            reads.append((local + done, remote + done, size))
            done += size
    return reads


class ReadChecker:
    """Checks issued and released reads against the posted messages and the
    windows of their peers.

    issue() follows one read at readreq, release() the write of its last byte
    to the host. Every read is 1..4096 bytes inside one run, carries the
    alignment of its first host byte, and repeats no byte already read. Reads
    may leave the engine in any order, but by the end every section is read
    exactly once. The bytes outstanding to a peer never exceed its window.
    """

    def __init__(self, windows=None):
        self.windows = dict(windows or {})
        self.outstanding = {}
        self.runs = []
        self.read = set()

    def window(self, peer):
        return self.windows.get(peer, DEFAULT_WINDOW)

    def set_window(self, peer, value):
        """A WINDOW command while the peer has nothing outstanding."""
        if self.outstanding.get(peer, 0):
            raise ValueError("window write with reads outstanding has no exact limit")
        self.windows[peer] = value

    def add_message(self, post, sections):
        for runs in sections:
            for local, remote, length in runs:
                self.runs.append((remote, length, local, post.peer))
        self.runs.sort()

    def issue(self, remote, length, peer, alignment):
        """Checks one read and returns the host address of its first byte."""
        for run_remote, run_bytes, local, owner in self.runs:
            if not run_remote <= remote < run_remote + run_bytes:
                continue
            if owner != peer:
                raise ValueError("read for peer %d belongs to peer %d" % (peer, owner))
            if not 1 <= length <= MAX_READ:
                raise ValueError("read of %d bytes" % length)
            if remote + length > run_remote + run_bytes:
                raise ValueError("read crosses the end of its run")
            first_local = local + remote - run_remote
            if first_local & 63 != alignment:
                raise ValueError("destination alignment %d, expected %d" % (alignment, first_local & 63))
            if any(byte in self.read for byte in range(remote, remote + length)):
                raise ValueError("read at remote %#x repeats bytes already read" % remote)
            self.read.update(range(remote, remote + length))
            self.outstanding[peer] = self.outstanding.get(peer, 0) + length
            if self.outstanding[peer] > self.window(peer):
                raise ValueError("peer %d has %d bytes outstanding over a window of %d"
                                 % (peer, self.outstanding[peer], self.window(peer)))
            return first_local
        raise ValueError("read at remote %#x lies in no run" % remote)

    def release(self, peer, length):
        self.outstanding[peer] -= length

    def finished(self):
        return all(all(byte in self.read for byte in range(remote, remote + length))
                   for remote, length, _, _ in self.runs)


# -----------------------------------------------------------------------------
# Transport and host
# -----------------------------------------------------------------------------
def reply_beats(length, alignment):
    """Beats of a read split at host lines: (offset within the read, bytes)."""
    beats = []
    offset = 0
    size = min(length, LINE_BYTES - alignment)
    while offset < length:
        beats.append((offset, size))
        offset += size
        size = min(LINE_BYTES, length - offset)
    return beats


def host_writes(local, beat_bytes):
    """Host writes of one beat: (line address, first lane, bytes) for each line."""
    writes = []
    lane = local & 63
    first = min(beat_bytes, LINE_BYTES - lane)
    writes.append((local & ~63 & MASK64, lane, first))
    if first < beat_bytes:
        writes.append(((local & ~63) + LINE_BYTES & MASK64, 0, beat_bytes - first))
    return writes
