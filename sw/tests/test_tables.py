import random

import pytest

from mfib import refmodel, tables
from mfib.tables import TARGET_A, TARGET_B, TARGET_TOP, TableBuilder, TableError


def ip(text):
    parts = [int(p) for p in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


GROUP = ip("239.1.1.1")
SOURCE = ip("10.1.2.3")


def lookup(image, port, source, group):
    return refmodel.lookup(refmodel.Tables(image.top, image.bank_a, image.bank_b),
                           port, source, group)


def copy_image(image):
    return tables.TableImage(dict(image.top), dict(image.bank_a), dict(image.bank_b))


def phases(operations):
    """Split a list into (writes, the operations that follow them)."""
    result = []
    for operation in operations:
        if operation[0] == "write":
            if not result or result[-1][1]:
                result.append(([], []))
            result[-1][0].append(operation)
        else:
            assert result, f"{operation} before any write"
            result[-1][1].append(operation)
    return result


def apply_checked(image, operations):
    """Apply a change to image, checking the commit rules at every phase."""
    image = copy_image(image)
    for writes, after in phases(operations):
        live = tables.reachable_words(image)

        # only the last write of a phase may touch a word that lookups reach
        for _, target, address, _ in writes[:-1]:
            assert target != TARGET_TOP, "top-level word written before the commit"
            assert (target, address) not in live, \
                f"word {target}:{address:#x} reachable before the commit was written"
        _, target, address, _ = writes[-1]
        assert target == TARGET_TOP or (target, address) in live, "commit to an unreachable word"

        for _, target, address, data in writes:
            image.memory(target)[address] = data
        now_live = tables.reachable_words(image)
        assert (TARGET_A, 0) not in now_live and (TARGET_B, 0) not in now_live

        drained = False
        for operation in after:
            if operation[0] == "drain":
                drained = True
            elif operation[0] == "free":
                assert drained, "free before the drain"
                _, target, address, words = operation
                for word in range(address, address + words):
                    assert (target, word) in live, "freed a word that was not in use"
                    assert (target, word) not in now_live, "freed a word still reachable"
            elif operation[0] == "wait_retire":
                assert drained, "retirement wait without a drain"
            else:
                raise AssertionError(f"unknown operation {operation}")
    return image


class Checked:
    """A builder whose every change is checked against the commit rules."""

    def __init__(self):
        self.builder = TableBuilder()
        self.image = self.builder.image()
        self.log = []

    def __getattr__(self, name):
        method = getattr(self.builder, name)

        def call(*args, **kwargs):
            operations = method(*args, **kwargs)
            self.image = apply_checked(self.image, operations)
            assert self.image == self.builder.image(), "shadow image differs from the writes"
            self.log.append((name, operations))
            return operations
        return call

    def lookup(self, port, source, group):
        return lookup(self.image, port, source, group)


def commits(operations):
    return [writes[-1] for writes, _ in phases(operations)]


# change kinds

def test_add_sg_new_group_commits_top_level_word():
    tables_ = Checked()
    operations = tables_.add_sg(GROUP, SOURCE, 2, 0x81)
    assert len(commits(operations)) == 1
    assert operations[-1][:3] == ("write", TARGET_TOP, (GROUP & 0x0FFFFFFF) >> 16)
    assert not [op for op in operations if op[0] != "write"], "nothing to free or wait for"
    result = tables_.lookup(2, SOURCE, GROUP)
    assert (result.kind, result.star, result.oif) == ("FWD", False, 0x81)


def test_add_sg_existing_group_commits_inside_source_trie():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 2, 0x81)
    operations = tables_.add_sg(GROUP, SOURCE + 1, 3, 0x42)
    assert len(commits(operations)) == 1
    target, address = commits(operations)[0][1:3]
    assert target == TARGET_B, "the S[3:0] node is the deepest shared node"
    assert ("drain",) in operations
    assert tables_.lookup(3, SOURCE + 1, GROUP).oif == 0x42
    assert tables_.lookup(2, SOURCE, GROUP).oif == 0x81


def test_change_sg_same_iif_is_one_write_in_place():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 2, 0x81)
    entry_address = tables_.lookup(2, SOURCE, GROUP).entry_address
    operations = tables_.change_sg(GROUP, SOURCE, 2, 0x11, punt_copy=True)
    assert operations == [("write", TARGET_B, entry_address,
                           tables.Entry(2, 0x11, punt_copy=True).word())]
    result = tables_.lookup(2, SOURCE, GROUP)
    assert (result.oif, result.punt_copy) == (0x11, True)


def test_delete_sg_frees_branch_after_drain():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 2, 0x81)
    tables_.add_sg(GROUP, ip("10.9.2.3"), 2, 0x81)
    operations = tables_.delete_sg(GROUP, ip("10.9.2.3"))
    assert len(commits(operations)) == 1
    freed = [op for op in operations if op[0] == "free"]
    # the paths split at S[19:16]: four one-word chunks below it and its old
    # two-word array
    assert sorted(op[3] for op in freed) == [1, 1, 1, 1, 2]
    assert {op[1] for op in freed} == {TARGET_B}
    assert tables_.lookup(2, ip("10.9.2.3"), GROUP).kind == "NO_ROUTE"
    assert tables_.lookup(2, SOURCE, GROUP).kind == "FWD"


def test_star_add_change_delete():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 2, 0x81)

    operations = tables_.add_star(GROUP, 2, 0x0C)
    assert len(commits(operations)) == 1
    assert commits(operations)[0][1] == TARGET_A, "record word 0 is the commit"
    result = tables_.lookup(2, ip("10.7.7.7"), GROUP)
    assert (result.kind, result.star, result.oif) == ("FWD", True, 0x0C)

    operations = tables_.change_star(GROUP, 2, 0x30)
    assert len(operations) == 1
    assert tables_.lookup(2, ip("10.7.7.7"), GROUP).oif == 0x30

    operations = tables_.delete_star(GROUP)
    assert [op[0] for op in operations] == ["write", "drain", "free"]
    assert tables_.lookup(2, ip("10.7.7.7"), GROUP).kind == "NO_ROUTE"
    assert tables_.lookup(2, SOURCE, GROUP).kind == "FWD"


def test_star_only_group_added_and_deleted():
    tables_ = Checked()
    tables_.add_star(GROUP, 4, 0x01)
    assert tables_.lookup(4, SOURCE, GROUP).star
    tables_.delete_star(GROUP)
    assert tables_.lookup(4, SOURCE, GROUP).kind == "NO_ROUTE"
    assert tables_.builder.entries() == {}


def test_group_add_and_delete():
    tables_ = Checked()
    tables_.add_sg(ip("239.1.2.1"), SOURCE, 1, 0x02)
    operations = tables_.add_group(GROUP)
    assert len(commits(operations)) == 1
    result = tables_.lookup(1, SOURCE, GROUP)
    assert result.kind == "NO_ROUTE" and result.reads_a == 5, "empty record is read"

    tables_.add_sg(GROUP, SOURCE, 1, 0x02)
    tables_.add_star(GROUP, 1, 0x04)
    operations = tables_.delete_group(GROUP)
    assert len(commits(operations)) == 1
    assert tables_.lookup(1, SOURCE, GROUP).kind == "NO_ROUTE"
    assert tables_.lookup(1, SOURCE, ip("239.1.2.1")).kind == "FWD"
    assert (GROUP & 0x0FFFFFFF, SOURCE) not in tables_.builder.entries()


def test_last_entry_removes_group_and_memory():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 1, 0x02)
    tables_.add_sg(ip("239.200.1.1"), SOURCE, 1, 0x02)
    tables_.delete_sg(GROUP, SOURCE)
    tables_.delete_sg(ip("239.200.1.1"), SOURCE)
    assert tables_.builder.records == {}
    for target in (TARGET_A, TARGET_B):
        assert tables_.builder.allocators[target].free_words() == tables.BANK_WORDS - 1
    assert all(word == 0 for word in tables_.image.top.values())


# incoming-port moves

def test_move_sg_iif_uses_drop_and_retirement_wait():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 5, 0x81)
    operations = tables_.move_sg_iif(GROUP, SOURCE, 2)
    assert [op[0] for op in operations] == ["write", "drain", "wait_retire", "write"]
    first = refmodel.decode_entry(operations[0][3])
    assert (first["iif"], first["drop"]) == (2, True)
    assert operations[0][1:3] == operations[3][1:3], "both commits are the entry word"
    assert tables_.lookup(2, SOURCE, GROUP).kind == "FWD"
    assert tables_.lookup(5, SOURCE, GROUP).kind == "RPF_FAIL"


def test_move_star_iif():
    tables_ = Checked()
    tables_.add_star(GROUP, 5, 0x81)
    operations = tables_.move_star_iif(GROUP, 3)
    assert [op[0] for op in operations] == ["write", "drain", "wait_retire", "write"]
    assert tables_.lookup(3, SOURCE, GROUP).kind == "FWD"


def test_move_of_dropping_entry_needs_no_wait():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 5, 0x81, drop=True)
    assert [op[0] for op in tables_.move_sg_iif(GROUP, SOURCE, 2)] == ["write"]


def test_add_sg_under_star_of_other_port_waits_for_retirement():
    # the case of DR-10: (*,G) from port 5, new (S,G) from port 2
    tables_ = Checked()
    tables_.add_star(GROUP, 5, 0x80)
    before = tables_.image
    operations = tables_.add_sg(GROUP, SOURCE, 2, 0x80)
    assert len(commits(operations)) == 2
    first_writes, first_after = phases(operations)[0]
    assert first_after[0] == ("drain",) and first_after[-1] == ("wait_retire",)

    # between the two commits every frame of (S,G) is dropped
    between = apply_checked(before, first_writes)
    assert lookup(between, 2, SOURCE, GROUP).kind == "ENTRY_DROP"
    assert lookup(between, 5, SOURCE, GROUP).kind == "ENTRY_DROP"
    assert tables_.lookup(2, SOURCE, GROUP).kind == "FWD"
    assert tables_.lookup(5, ip("10.7.7.7"), GROUP).star


def test_delete_sg_falling_back_to_star_of_other_port():
    tables_ = Checked()
    tables_.add_star(GROUP, 5, 0x80)
    tables_.add_sg(GROUP, SOURCE, 2, 0x80)
    operations = tables_.delete_sg(GROUP, SOURCE)
    assert len(commits(operations)) == 2
    assert operations.index(("wait_retire",)) < [i for i, op in enumerate(operations)
                                                 if op[0] == "write"][-1]
    assert tables_.lookup(5, SOURCE, GROUP).star


def test_change_sg_iif_is_a_move():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 5, 0x81)
    assert ("wait_retire",) in tables_.change_sg(GROUP, SOURCE, 6, 0x81)


# layout

def test_adjacent_groups_get_two_word_records():
    # DR-8: 239.1.1.1 and 239.1.1.2 under one G[3:0] node
    tables_ = Checked()
    tables_.add_sg(ip("239.1.1.1"), SOURCE, 1, 0x10)
    tables_.add_sg(ip("239.1.1.2"), SOURCE, 2, 0x20)
    tables_.add_star(ip("239.1.1.3"), 3, 0x30)
    first = tables_.lookup(1, SOURCE, ip("239.1.1.1"))
    second = tables_.lookup(2, SOURCE, ip("239.1.1.2"))
    third = tables_.lookup(3, SOURCE, ip("239.1.1.3"))
    assert (first.kind, first.oif) == ("FWD", 0x10)
    assert (second.kind, second.oif) == ("FWD", 0x20)
    assert (third.kind, third.star, third.oif) == ("FWD", True, 0x30)
    records = [result.addresses_a[3] for result in (first, second, third)]
    assert records[1] == records[0] + 2 and records[2] == records[1] + 2


def test_freed_memory_is_reused():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 1, 0x10)
    tables_.add_sg(GROUP, ip("10.200.0.1"), 1, 0x10)
    freed = {(op[1], op[2]) for op in tables_.delete_sg(GROUP, ip("10.200.0.1"))
             if op[0] == "free"}
    written = {(op[1], op[2]) for op in tables_.add_sg(GROUP, ip("10.201.0.1"), 1, 0x10)
               if op[0] == "write"}
    assert freed & written


def test_null_address_never_allocated():
    allocator = tables.Allocator(words=16)
    addresses = [allocator.allocate(3) for _ in range(5)]
    assert 0 not in addresses and sorted(addresses) == [1, 4, 7, 10, 13]
    with pytest.raises(TableError):
        allocator.allocate(1)
    allocator.release(4, 3)
    allocator.release(7, 3)
    assert allocator.allocate(6) == 4
    with pytest.raises(TableError):
        allocator.release(4, 2)


def test_worst_case_reads_per_bank():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 2, 0x81)
    tables_.add_star(GROUP, 2, 0x81)
    full = tables_.lookup(2, SOURCE, GROUP)
    assert (full.reads_a, full.reads_b) == (6, 7)
    for shift in range(0, 32, 4):
        miss = tables_.lookup(2, SOURCE ^ (1 << shift), GROUP)
        assert miss.star and miss.reads_a <= 6 and miss.reads_b <= 7
    assert tables_.lookup(2, SOURCE ^ (1 << 28), GROUP).reads_a == 5
    assert tables_.lookup(2, SOURCE ^ 1, GROUP).reads_b == 7


def test_export_loads_the_same_tables():
    tables_ = Checked()
    tables_.add_sg(GROUP, SOURCE, 2, 0x81)
    tables_.add_star(ip("239.5.6.7"), 3, 0x03)
    loaded = refmodel.Tables()
    for _, target, address, data in tables_.builder.export():
        loaded.write(target, address, data)
    assert len(loaded.top) == tables.TOP_WORDS
    for key in ((2, SOURCE, GROUP), (3, SOURCE, ip("239.5.6.7"))):
        assert refmodel.lookup(loaded, *key) == tables_.lookup(*key)


def test_bad_requests_raise():
    builder = TableBuilder()
    with pytest.raises(TableError):
        builder.delete_sg(GROUP, SOURCE)
    with pytest.raises(TableError):
        builder.change_star(GROUP, 1, 1)
    with pytest.raises(TableError):
        builder.delete_group(GROUP)
    with pytest.raises(ValueError):
        builder.add_sg(GROUP, SOURCE, 8, 0x01)


# random sequences

def expected_result(expected, port, source, group):
    group &= 0x0FFFFFFF
    entry = expected.get((group, source)) or expected.get((group, None))
    if entry is None:
        return ("NO_ROUTE", None, None)
    if entry.drop:
        kind = "ENTRY_DROP"
    elif entry.iif != port:
        kind = "RPF_FAIL"
    else:
        kind = "FWD"
    return (kind, (group, source) not in expected, entry.oif)


@pytest.mark.parametrize("seed", range(6))
def test_random_changes_match_expected_entries(seed):
    rng = random.Random(seed)
    groups = [0xE0000000 | rng.choice((0x0010000, 0x0020000, 0x1230000))
              | rng.choice((0x1000, 0x2000)) | rng.choice((0x100, 0x300)) | rng.choice((0x10, 0x70))
              | nibble for nibble in range(4)]
    groups = sorted(set(groups))
    sources = sorted({rng.choice((0x0A000000, 0x0A010000, 0xC0A80000))
                      | rng.choice((0x0100, 0x0200)) | rng.randrange(4) for _ in range(12)})
    tables_ = Checked()
    expected = {}

    def random_entry():
        return tables.Entry(rng.randrange(8), rng.randrange(256), rng.random() < 0.8,
                            rng.random() < 0.2, rng.random() < 0.1)

    def fields(entry):
        return (entry.iif, entry.oif, entry.forward, entry.punt_copy, entry.drop)

    for _ in range(120):
        group = rng.choice(groups)
        g = group & 0x0FFFFFFF
        source = rng.choice(sources)
        roll = rng.random()
        if roll < 0.35:
            entry = random_entry()
            tables_.add_sg(group, source, *fields(entry))
            expected[(g, source)] = entry
        elif roll < 0.55 and (g, source) in expected:
            tables_.delete_sg(group, source)
            del expected[(g, source)]
        elif roll < 0.65:
            entry = random_entry()
            tables_.add_star(group, *fields(entry))
            expected[(g, None)] = entry
        elif roll < 0.72 and (g, None) in expected:
            tables_.delete_star(group)
            del expected[(g, None)]
        elif roll < 0.8 and (g, source) in expected:
            iif = rng.randrange(8)
            tables_.move_sg_iif(group, source, iif)
            expected[(g, source)].iif = iif
        elif roll < 0.85 and (g, None) in expected:
            iif = rng.randrange(8)
            tables_.move_star_iif(group, iif)
            expected[(g, None)].iif = iif
        elif roll < 0.9 and any(key[0] == g for key in expected):
            tables_.delete_group(group)
            expected = {key: value for key, value in expected.items() if key[0] != g}

        assert tables_.builder.entries() == expected
        for check_group in groups:
            for check_source in sources + [0x0B000000]:
                port = rng.randrange(8)
                result = tables_.lookup(port, check_source, check_group)
                kind, star, oif = expected_result(expected, port, check_source, check_group)
                assert result.kind == kind
                if kind != "NO_ROUTE":
                    assert (result.star, result.oif) == (star, oif)
                assert result.reads_a <= 6 and result.reads_b <= 7

    # empty the tables and check that every word came back
    for group, source in list(expected):
        if source is None:
            tables_.delete_star(group)
        else:
            tables_.delete_sg(group, source)
        del expected[(group, source)]
    assert tables_.builder.entries() == {}
    for target in (TARGET_A, TARGET_B):
        assert tables_.builder.allocators[target].free_words() == tables.BANK_WORDS - 1
