"""Host table builder for the group and source tries.

Every change returns the operations that the host performs in order:

    ("write", target, address, data)   one table word
    ("drain",)                         DRAIN_CTRL, then wait for DRAIN_STATUS bit 0
    ("free", target, address, words)   the chunk may be reused from now on
    ("wait_retire",)                   wait for DRAIN_STATUS bit 1 of that drain

A list holds one or two phases. A phase writes new chunks into free words,
ends its writes with the one commit write, and is followed by its drain when
it frees something or must wait for retirement. If the host finds the abort
flag set after a phase, it clears the flag and repeats that phase.
"""

from dataclasses import dataclass, field

TARGET_A = 0
TARGET_B = 1
TARGET_TOP = 2

TOP_WORDS = 4096
BANK_WORDS = 1 << 20
GROUP_MASK = 0x0FFFFFFF
PORTS = 8


class TableError(Exception):
    pass


@dataclass(frozen=True)
class Level:
    name: str
    key: str
    shift: int
    child_target: int
    child_size: int


# depth 3 holds group records, depth 4 is the source root inside a record
# and depth 11 holds entries
LEVELS = (
    Level("top", "group", 12, TARGET_A, 1),
    Level("group 1", "group", 8, TARGET_A, 1),
    Level("group 2", "group", 4, TARGET_A, 1),
    Level("group 3", "group", 0, TARGET_A, 2),
    Level("source root", "source", 28, TARGET_A, 1),
    Level("source 1", "source", 24, TARGET_B, 1),
    Level("source 2", "source", 20, TARGET_B, 1),
    Level("source 3", "source", 16, TARGET_B, 1),
    Level("source 4", "source", 12, TARGET_B, 1),
    Level("source 5", "source", 8, TARGET_B, 1),
    Level("source 6", "source", 4, TARGET_B, 1),
    Level("source 7", "source", 0, TARGET_B, 1),
)
RECORD_DEPTH = 3
ROOT_DEPTH = 4
LAST_DEPTH = len(LEVELS) - 1


def nibbles(group, source):
    """Key nibble tested at each depth."""
    return [((group if level.key == "group" else source) >> level.shift) & 0xF
            for level in LEVELS]


def node_word(bitmap, base):
    return (bitmap << 20) | base


# table objects

@dataclass
class Entry:
    iif: int
    oif: int
    forward: bool = True
    punt_copy: bool = False
    drop: bool = False
    location: tuple = field(default=None, compare=False, repr=False)

    def __post_init__(self):
        if not (0 <= self.iif < PORTS and 0 <= self.oif <= 0xFF):
            raise ValueError("iif is a port number and oif an 8-bit port list")

    def word(self):
        return ((1 << 35) | (self.iif << 32) | (self.oif << 24)
                | (int(self.forward) << 23) | (int(self.punt_copy) << 22)
                | (int(self.drop) << 21))

    def words(self):
        return [self.word()]

    def forwards(self):
        return self.forward and not self.drop


class Node:
    def __init__(self, depth):
        self.depth = depth
        self.children = {}
        self.base = 0
        self.location = None

    @property
    def level(self):
        return LEVELS[self.depth]

    def bitmap(self):
        return sum(1 << nibble for nibble in self.children)

    def word(self):
        return node_word(self.bitmap(), self.base if self.children else 0)

    def words(self):
        return [self.word()]

    def chunk(self):
        """(target, base, words) of the child array, or None."""
        if not self.children:
            return None
        level = self.level
        return (level.child_target, self.base, level.child_size * len(self.children))


class Record:
    def __init__(self):
        self.star = None
        self.root = Node(ROOT_DEPTH)
        self.location = None

    def head_word(self):
        if self.star is None:
            return 0
        return (1 << 20) | self.star.location[1]

    def words(self):
        return [self.head_word(), self.root.word()]

    def empty(self):
        return self.star is None and not self.root.children


def set_location(child, target, address):
    child.location = (target, address)
    if isinstance(child, Record):
        child.root.location = (target, address + 1)


# memory

class Allocator:
    """First-fit allocator over one bank; address 0 is never handed out."""

    def __init__(self, words=BANK_WORDS):
        self.extents = [[1, words - 1]]
        self.used = {}

    def allocate(self, words):
        for index, (start, size) in enumerate(self.extents):
            if size >= words:
                if size == words:
                    del self.extents[index]
                else:
                    self.extents[index] = [start + words, size - words]
                self.used[start] = words
                return start
        raise TableError(f"no free chunk of {words} words")

    def release(self, start, words):
        if self.used.pop(start, None) != words:
            raise TableError(f"chunk {start:#x} of {words} words was not allocated")
        index = 0
        while index < len(self.extents) and self.extents[index][0] < start:
            index += 1
        self.extents.insert(index, [start, words])

        # merge with the neighbours
        if index + 1 < len(self.extents) and start + words == self.extents[index + 1][0]:
            self.extents[index][1] += self.extents.pop(index + 1)[1]
        if index > 0 and self.extents[index - 1][0] + self.extents[index - 1][1] == start:
            self.extents[index - 1][1] += self.extents.pop(index)[1]

    def free_words(self):
        return sum(size for _, size in self.extents)


@dataclass
class TableImage:
    top: dict
    bank_a: dict
    bank_b: dict

    def memory(self, target):
        return (self.bank_a, self.bank_b, self.top)[target]


class _Phase:
    def __init__(self, builder):
        self.builder = builder
        self.operations = []
        self.frees = []

    def write(self, target, address, data):
        self.builder.memory[target][address] = data
        self.operations.append(("write", target, address, data))

    def free(self, chunk):
        if chunk is not None:
            self.frees.append(chunk)

    def finish(self, wait_retire=False):
        operations = list(self.operations)
        if self.frees or wait_retire:
            operations.append(("drain",))
        for target, address, words in self.frees:
            operations.append(("free", target, address, words))
            self.builder.allocators[target].release(address, words)
        if wait_retire:
            operations.append(("wait_retire",))
        return operations


class TableBuilder:
    def __init__(self):
        self.memory = {TARGET_A: {}, TARGET_B: {}, TARGET_TOP: {}}
        self.allocators = {TARGET_A: Allocator(), TARGET_B: Allocator()}
        self.top_nodes = {}
        self.records = {}
        self.sources = {}

    # shadow image, as the memories hold it after every list so far

    @property
    def top(self):
        return self.memory[TARGET_TOP]

    @property
    def bank_a(self):
        return self.memory[TARGET_A]

    @property
    def bank_b(self):
        return self.memory[TARGET_B]

    # the builder's own view of the tries

    def _top(self, group):
        index = group >> 16
        if index not in self.top_nodes:
            node = Node(0)
            node.location = (TARGET_TOP, index)
            self.top_nodes[index] = node
        return self.top_nodes[index]

    def _path(self, group, source):
        """Nodes from the top level down, as far as the key's path exists."""
        keys = nibbles(group, source)
        path = [self._top(group)]
        while path[-1].depth < LAST_DEPTH:
            node = path[-1]
            child = node.children.get(keys[node.depth])
            if child is None:
                break
            path.append(child.root if isinstance(child, Record) else child)
        return path, keys

    def entries(self):
        """Expected entries: (G, S) for (S,G) and (G, None) for (*,G)."""
        table = dict(self.sources)
        for group, record in self.records.items():
            if record.star is not None:
                table[(group, None)] = record.star
        return table

    def image(self):
        return TableImage(
            top={index: self.memory[TARGET_TOP].get(index, 0) for index in range(TOP_WORDS)},
            bank_a=dict(self.memory[TARGET_A]),
            bank_b=dict(self.memory[TARGET_B]))

    def export(self):
        """Writes that load the whole image, top level first, for a testbench."""
        image = self.image()
        return [("write", target, address, memory[address])
                for target, memory in ((TARGET_TOP, image.top), (TARGET_A, image.bank_a),
                                       (TARGET_B, image.bank_b))
                for address in sorted(memory)]

    # chunk building

    def _write_chunk(self, phase, node):
        if not node.children:
            node.base = 0
            return
        level = node.level
        node.base = self.allocators[level.child_target].allocate(
            level.child_size * len(node.children))
        for rank, nibble in enumerate(sorted(node.children)):
            child = node.children[nibble]
            address = node.base + rank * level.child_size
            set_location(child, level.child_target, address)
            for offset, word in enumerate(child.words()):
                phase.write(level.child_target, address + offset, word)

    def _place_star(self, phase, record, entry):
        address = self.allocators[TARGET_B].allocate(1)
        entry.location = (TARGET_B, address)
        phase.write(TARGET_B, address, entry.word())
        record.star = entry

    def _place(self, phase, child):
        """Write every chunk below a new child, deepest first."""
        if isinstance(child, Record):
            self._place(phase, child.root)
        elif isinstance(child, Node):
            for grandchild in child.children.values():
                self._place(phase, grandchild)
            self._write_chunk(phase, child)

    def _commit(self, phase, node):
        phase.write(*node.location, node.word())

    def _attach(self, phase, parent, nibble, child):
        """Build child in free words, then commit parent with it."""
        self._place(phase, child)
        old = parent.chunk()
        parent.children[nibble] = child
        self._write_chunk(phase, parent)
        self._commit(phase, parent)
        phase.free(old)

    def _free_subtree(self, phase, child):
        if isinstance(child, Record):
            if child.star is not None:
                phase.free((TARGET_B, child.star.location[1], 1))
            self._free_subtree(phase, child.root)
        elif isinstance(child, Node):
            for grandchild in child.children.values():
                self._free_subtree(phase, grandchild)
            phase.free(child.chunk())

    def _detach(self, phase, path, keys, depth):
        """Remove the child below depth of the path, with every node left empty.

        Returns the depth of the node that was committed.
        """
        while depth > 0:
            node = path[depth]
            if len(node.children) > 1:
                break
            if node.depth == ROOT_DEPTH:
                record = path[RECORD_DEPTH].children[keys[RECORD_DEPTH]]
                if record.star is not None:
                    break
            depth -= 1
        parent = path[depth]
        old = parent.chunk()
        removed = parent.children.pop(keys[depth])
        self._free_subtree(phase, removed)
        self._write_chunk(phase, parent)
        self._commit(phase, parent)
        phase.free(old)
        return depth

    def _new_branch(self, keys, depth, leaf, record=None):
        """The child to hang below the node at depth, down to leaf."""
        if depth == LAST_DEPTH:
            return leaf
        if depth == RECORD_DEPTH:
            record = record or Record()
            if leaf is not None:
                record.root.children[keys[ROOT_DEPTH]] = self._new_branch(keys, ROOT_DEPTH, leaf)
            return record
        node = Node(depth + 1)
        node.children[keys[depth + 1]] = self._new_branch(keys, depth + 1, leaf, record)
        return node

    def _star_of(self, group):
        record = self.records.get(group)
        return None if record is None else record.star

    # phases

    def _insert_source(self, phase, group, source, entry):
        path, keys = self._path(group, source)
        parent = path[-1]
        record = None
        if parent.depth <= RECORD_DEPTH:
            record = Record()
            self.records[group] = record
        self._attach(phase, parent, keys[parent.depth],
                     self._new_branch(keys, parent.depth, entry, record))
        self.sources[(group, source)] = entry

    def _remove_source(self, phase, group, source):
        path, keys = self._path(group, source)
        del self.sources[(group, source)]
        if self._detach(phase, path, keys, LAST_DEPTH) < ROOT_DEPTH:
            del self.records[group]

    def _rewrite_entry(self, phase, entry, new):
        entry.iif, entry.oif = new.iif, new.oif
        entry.forward, entry.punt_copy, entry.drop = new.forward, new.punt_copy, new.drop
        phase.write(*entry.location, entry.word())

    def _change_in_place(self, entry, new):
        """One commit, or two around a retirement drain if the port moves."""
        operations = []
        if entry.forwards() and new.forwards() and entry.iif != new.iif:
            phase = _Phase(self)
            self._rewrite_entry(phase, entry, Entry(new.iif, new.oif, new.forward,
                                                    new.punt_copy, drop=True))
            operations += phase.finish(wait_retire=True)
        phase = _Phase(self)
        self._rewrite_entry(phase, entry, new)
        return operations + phase.finish()

    # changes

    def add_sg(self, group, source, iif, oif, forward=True, punt_copy=False, drop=False):
        group &= GROUP_MASK
        new = Entry(iif, oif, forward, punt_copy, drop)
        if (group, source) in self.sources:
            return self._change_in_place(self.sources[(group, source)], new)

        # frames of S leave the (*,G) entry for this one
        star = self._star_of(group)
        moving = star is not None and star.forwards() and new.forwards() and star.iif != new.iif
        phase = _Phase(self)
        if moving:
            entry = Entry(iif, oif, forward, punt_copy, drop=True)
            self._insert_source(phase, group, source, entry)
            return phase.finish(wait_retire=True) + self._change_in_place(entry, new)
        self._insert_source(phase, group, source, new)
        return phase.finish()

    def change_sg(self, group, source, iif, oif, forward=True, punt_copy=False, drop=False):
        group &= GROUP_MASK
        if (group, source) not in self.sources:
            raise TableError(f"no (S,G) entry for S {source:#x} G {group:#x}")
        return self._change_in_place(self.sources[(group, source)],
                                     Entry(iif, oif, forward, punt_copy, drop))

    def move_sg_iif(self, group, source, iif):
        group &= GROUP_MASK
        if (group, source) not in self.sources:
            raise TableError(f"no (S,G) entry for S {source:#x} G {group:#x}")
        entry = self.sources[(group, source)]
        return self._change_in_place(entry, Entry(iif, entry.oif, entry.forward,
                                                  entry.punt_copy, entry.drop))

    def delete_sg(self, group, source):
        group &= GROUP_MASK
        if (group, source) not in self.sources:
            raise TableError(f"no (S,G) entry for S {source:#x} G {group:#x}")
        entry = self.sources[(group, source)]

        # frames of S fall back to the (*,G) entry
        operations = []
        star = self._star_of(group)
        if star is not None and star.forwards() and entry.forwards() and star.iif != entry.iif:
            phase = _Phase(self)
            self._rewrite_entry(phase, entry, Entry(entry.iif, entry.oif, entry.forward,
                                                    entry.punt_copy, drop=True))
            operations += phase.finish(wait_retire=True)
        phase = _Phase(self)
        self._remove_source(phase, group, source)
        return operations + phase.finish()

    def add_star(self, group, iif, oif, forward=True, punt_copy=False, drop=False):
        group &= GROUP_MASK
        new = Entry(iif, oif, forward, punt_copy, drop)
        record = self.records.get(group)
        if record is not None and record.star is not None:
            return self._change_in_place(record.star, new)
        phase = _Phase(self)
        if record is None:
            path, keys = self._path(group, 0)
            record = Record()
            self._place_star(phase, record, new)
            self.records[group] = record
            parent = path[-1]
            self._attach(phase, parent, keys[parent.depth],
                         self._new_branch(keys, parent.depth, None, record))
        else:
            self._place_star(phase, record, new)
            phase.write(*record.location, record.head_word())
        return phase.finish()

    def change_star(self, group, iif, oif, forward=True, punt_copy=False, drop=False):
        group &= GROUP_MASK
        star = self._star_of(group)
        if star is None:
            raise TableError(f"no (*,G) entry for G {group:#x}")
        return self._change_in_place(star, Entry(iif, oif, forward, punt_copy, drop))

    def move_star_iif(self, group, iif):
        group &= GROUP_MASK
        star = self._star_of(group)
        if star is None:
            raise TableError(f"no (*,G) entry for G {group:#x}")
        return self._change_in_place(star, Entry(iif, star.oif, star.forward,
                                                 star.punt_copy, star.drop))

    def delete_star(self, group):
        group &= GROUP_MASK
        record = self.records.get(group)
        if record is None or record.star is None:
            raise TableError(f"no (*,G) entry for G {group:#x}")
        if not record.root.children:
            return self.delete_group(group)
        phase = _Phase(self)
        phase.free((TARGET_B, record.star.location[1], 1))
        record.star = None
        phase.write(*record.location, record.head_word())
        return phase.finish()

    def add_group(self, group):
        """An empty group record; its lookups find no route."""
        group &= GROUP_MASK
        if group in self.records:
            return []
        path, keys = self._path(group, 0)
        record = Record()
        self.records[group] = record
        phase = _Phase(self)
        parent = path[-1]
        self._attach(phase, parent, keys[parent.depth],
                     self._new_branch(keys, parent.depth, None, record))
        return phase.finish()

    def delete_group(self, group):
        """Remove the group with its (*,G) entry and every (S,G) entry."""
        group &= GROUP_MASK
        if group not in self.records:
            raise TableError(f"no group G {group:#x}")
        path, keys = self._path(group, 0)
        phase = _Phase(self)
        self._detach(phase, path, keys, RECORD_DEPTH)
        del self.records[group]
        for key in [key for key in self.sources if key[0] == group]:
            del self.sources[key]
        return phase.finish()


def reachable_words(image):
    """Every (target, address) that a lookup can read in image."""
    found = set()

    def visit_node(word, depth):
        bitmap = word >> 20 & 0xFFFF
        base = word & (BANK_WORDS - 1)
        level = LEVELS[depth]
        memory = image.memory(level.child_target)
        for rank in range(bin(bitmap).count("1")):
            address = base + rank * level.child_size
            for offset in range(level.child_size):
                found.add((level.child_target, address + offset))
            if depth == RECORD_DEPTH:
                head, root = memory[address], memory[address + 1]
                if head >> 20 & 1:
                    found.add((TARGET_B, head & (BANK_WORDS - 1)))
                visit_node(root, ROOT_DEPTH)
            elif depth < LAST_DEPTH:
                visit_node(memory[address], depth + 1)

    for index, word in image.top.items():
        visit_node(word, 0)
    return found
