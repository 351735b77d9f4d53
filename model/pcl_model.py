#!/usr/bin/env python3
"""Reference model of the Borage-PCL classifier, from the interface specification."""

import argparse
import os
import random
import re
import sys

ROOT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_rules_count(path=os.path.join(ROOT_DIR, "rtl", "pcl_config.vh")):
    with open(path) as handle:
        match = re.search(r"`define\s+PCL_RULES\s+(\d+)", handle.read())
    if not match:
        raise SystemExit(f"{path}: no PCL_RULES")
    return int(match.group(1))


RULES = read_rules_count()
RULE_SRAMS = RULES // 128
PARTITIONS = 8
LEVELS = 6

MEM_ROOT = 0
MEM_RESULT = 7
MEM_RULE = 8

# SEC-DED code

PAYLOAD_COLUMNS = [v for v in range(128) if bin(v).count("1") % 2 == 1 and bin(v).count("1") >= 3][:57]
STORED_COLUMNS = PAYLOAD_COLUMNS + [1 << c for c in range(7)]
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(STORED_COLUMNS)}
PAYLOAD_MASK = (1 << 57) - 1


def secded_encode(payload):
    assert 0 <= payload <= PAYLOAD_MASK
    check = 0
    for bit, column in enumerate(PAYLOAD_COLUMNS):
        if payload >> bit & 1:
            check ^= column
    return payload | check << 57


def secded_syndrome(word):
    syndrome = 0
    for bit, column in enumerate(STORED_COLUMNS):
        if word >> bit & 1:
            syndrome ^= column
    return syndrome


def secded_decode(word):
    """Return (payload, bad) for a stored 64-bit word."""
    syndrome = secded_syndrome(word)
    if syndrome == 0:
        return word & PAYLOAD_MASK, False
    if bin(syndrome).count("1") % 2 == 1:
        return (word ^ 1 << COLUMN_TO_BIT[syndrome]) & PAYLOAD_MASK, False
    return word & PAYLOAD_MASK, True


# Word formats

def popcount(value):
    return bin(value).count("1")


def root_entry(child=0, has_child=False, result=0, has_result=False):
    return (child & 0xFF) | int(has_child) << 8 | (result & 0xFF) << 9 | int(has_result) << 17


def node_payload(internal, external, child_base, result_base):
    return (internal & 0x7FFF) | (external & 0xFFFF) << 15 | (child_base & 0xFF) << 31 | (result_base & 0xFF) << 39


def node_fields(payload):
    return (payload & 0x7FFF, payload >> 15 & 0xFFFF, payload >> 31 & 0xFF, payload >> 39 & 0xFF)


def header(partition, memory, address, length):
    return (partition & 7) << 28 | (memory & 0xF) << 24 | (address & 0xFF) << 16 | (length & 3) << 14


def parse_header(word):
    return {"taken": word >> 31 & 1, "partition": word >> 28 & 7, "memory": word >> 24 & 0xF,
            "address": word >> 16 & 0xFF, "length": word >> 14 & 3}


def command_legal(word):
    fields = parse_header(word)
    memory, length = fields["memory"], fields["length"]
    if memory >= MEM_RULE + RULE_SRAMS:
        return False
    if memory in (MEM_ROOT, MEM_RESULT):
        return length == 0
    if 1 <= memory <= LEVELS:
        return length in (1, 3)
    return length == 3


class Command:
    """One ring command: a header and its data words."""

    def __init__(self, partition, memory, address, data, note=""):
        self.partition = partition
        self.memory = memory
        self.address = address
        self.data = list(data)
        self.note = note

    @property
    def header(self):
        return header(self.partition, self.memory, self.address, len(self.data) - 1)

    def words(self):
        return [self.header] + self.data

    def __repr__(self):
        return f"Command(p{self.partition} m{self.memory} a{self.address} {[hex(w) for w in self.data]} {self.note})"


def root_command(partition, address, entry):
    return Command(partition, MEM_ROOT, address, [entry])


def result_command(partition, address, label):
    return Command(partition, MEM_RESULT, address, [label & 0xFF])


def node_command(partition, level, address, payload, mask=None, spare_bits=0):
    data = [payload & 0xFFFFFFFF, (payload >> 32 & 0x1FFFFFF) | (spare_bits & 0x7F) << 25]
    if mask is not None:
        data += [mask & 0xFFFFFFFF, mask >> 32 & 0xFFFFFFFF]
    return Command(partition, level, address, data)


def rule_commands(partition, address, vector):
    return [Command(partition, MEM_RULE + j, address,
                    [vector >> (128 * j + 32 * w) & 0xFFFFFFFF for w in range(4)])
            for j in range(RULE_SRAMS)]


# Partition memories

class PartitionImage:
    """Contents of the twelve memories of one partition; None is never written."""

    def __init__(self):
        self.memories = {code: [None] * 256 for code in range(MEM_RULE + RULE_SRAMS)}

    def copy(self):
        other = PartitionImage()
        other.memories = {code: list(words) for code, words in self.memories.items()}
        return other

    def write(self, command):
        """Apply a legal command as the partition's write port does."""
        memory, data = command.memory, command.data
        if memory in (MEM_ROOT, MEM_RESULT):
            value = data[0]
        elif memory <= LEVELS:
            payload = data[0] | (data[1] & 0x1FFFFFF) << 32
            value = secded_encode(payload)
            if len(data) == 4:
                value ^= data[2] | data[3] << 32
        else:
            value = sum(word << 32 * w for w, word in enumerate(data))
        self.memories[memory][command.address] = value

    def read(self, memory, address, trace):
        trace.append((memory, address))
        value = self.memories[memory][address]
        if value is None:
            raise LookupError(f"lookup reads unwritten word m{memory} a{address}")
        return value

    def rule_vector(self, address, trace):
        vector = 0
        for j in range(RULE_SRAMS):
            vector |= self.read(MEM_RULE + j, address, trace) << 128 * j
        return vector


def lookup_field(image, field, trace=None):
    """The per-field walk of the specification: (vector, error, depth)."""
    if trace is None:
        trace = []
    root = image.read(MEM_ROOT, field >> 24, trace)
    found = bool(root >> 17 & 1)
    best = root >> 9 & 0xFF
    active = bool(root >> 8 & 1)
    address = root & 0xFF
    error = False
    depth = 0
    for level in range(1, LEVELS + 1):
        if not active:
            break
        depth = level
        payload, bad = secded_decode(image.read(level, address, trace))
        if bad:
            error = True
            break
        internal, external, child_base, result_base = node_fields(payload)
        nibble = field >> (24 - 4 * level) & 0xF
        for length in (3, 2, 1, 0):
            index = (1 << length) - 1 + (nibble >> (4 - length))
            if internal >> index & 1:
                found = True
                best = (result_base + popcount(internal & ((1 << index) - 1))) & 0xFF
                break
        below = popcount(external & ((1 << nibble) - 1))
        if level == LEVELS:
            if external >> nibble & 1:
                found = True
                best = (result_base + popcount(internal) + below) & 0xFF
        elif external >> nibble & 1:
            address = (child_base + below) & 0xFF
        else:
            active = False
    if error:
        return 0, True, depth
    if not found:
        return 0, False, depth
    label = image.read(MEM_RESULT, best, trace) & 0xFF
    return image.rule_vector(label, trace), False, depth


def merge(vectors, errors):
    """Top merge: (hit, error, rule)."""
    if any(errors):
        return 0, 1, 0
    combined = (1 << RULES) - 1
    for vector in vectors:
        combined &= vector
    if combined == 0:
        return 0, 0, 0
    return 1, 0, (combined & -combined).bit_length() - 1


def key_fields(key):
    return [key >> 32 * i & 0xFFFFFFFF for i in range(PARTITIONS)]


def classify(images, key, traces=None):
    vectors, errors = [], []
    for i, field in enumerate(key_fields(key)):
        trace = [] if traces is None else traces[i]
        vector, error, _ = lookup_field(images[i], field, trace)
        vectors.append(vector)
        errors.append(error)
    return merge(vectors, errors)


# Rule sets

def prefix_matches(prefix, field):
    if prefix is None:
        return False
    value, length = prefix
    return length == 0 or field >> (32 - length) == value >> (32 - length)


def normalize(prefix):
    if prefix is None:
        return None
    value, length = prefix
    mask = ((1 << length) - 1) << (32 - length) if length else 0
    return value & mask, length


class RuleSet:
    """Rules as {index: [8 prefixes]}; a prefix is (value, length) or None for never."""

    def __init__(self, rules=None):
        self.rules = {}
        for index, fields in (rules or {}).items():
            self.add(index, fields)

    def add(self, index, fields):
        assert 0 <= index < RULES and len(fields) == PARTITIONS
        self.rules[index] = [normalize(p) for p in fields]

    def copy(self):
        return RuleSet({i: list(f) for i, f in self.rules.items()})

    def field_prefixes(self, field):
        """Distinct prefixes of one field with the vector of the rules that cover each."""
        prefixes = {p[field] for p in self.rules.values() if p[field] is not None}
        table = {}
        for prefix in prefixes:
            vector = 0
            for index, fields in self.rules.items():
                other = fields[field]
                if other is not None and other[1] <= prefix[1] and prefix_matches(other, prefix[0]):
                    vector |= 1 << index
            table[prefix] = vector
        return table

    def classify(self, key):
        """Brute force: lowest rule whose eight prefixes all match."""
        fields = key_fields(key)
        for index in sorted(self.rules):
            if all(prefix_matches(p, f) for p, f in zip(self.rules[index], fields)):
                return 1, 0, index
        return 0, 0, 0


def longest_prefix_vector(prefixes, field):
    best = None
    for prefix in prefixes:
        if prefix_matches(prefix, field) and (best is None or prefix[1] > best[1]):
            best = prefix
    return 0 if best is None else prefixes[best]


# Trie of one field

class Node:
    """Tree-bitmap node at a level, named by the first 4 * level + 4 bits of the field."""

    def __init__(self, level, path):
        self.level = level
        self.path = path
        self.internal = 0
        self.external = 0
        self.labels = {}

    def result_order(self):
        """Prefixes in result-array order: internal bits, then /32 by nibble."""
        order = []
        for bit in range(15):
            if self.internal >> bit & 1:
                order.append(("internal", bit))
        if self.level == LEVELS:
            for nibble in range(16):
                if self.external >> nibble & 1:
                    order.append(("external", nibble))
        return order


def internal_bit(length, value):
    return (1 << length) - 1 + value


class FieldTrie:
    def __init__(self, prefixes):
        self.prefixes = dict(prefixes)
        self.root_prefix = [None] * 256
        self.nodes = {}
        for (value, length), vector in sorted(self.prefixes.items(), key=lambda item: item[0][1]):
            if length < 8:
                count = 1 << (8 - length)
                start = value >> 24
                for byte in range(start, start + count):
                    self.root_prefix[byte] = (value, length)
                continue
            level = min((length - 4) // 4, LEVELS)
            node = self.node(level, value >> (32 - (4 * level + 4)))
            relative = length - (4 * level + 4)
            if relative == 4:
                nibble = value & 0xF
                node.external |= 1 << nibble
                node.labels[("external", nibble)] = vector
            else:
                bits = value >> (32 - length) & ((1 << relative) - 1) if relative else 0
                bit = internal_bit(relative, bits)
                node.internal |= 1 << bit
                node.labels[("internal", bit)] = vector
        for level in range(LEVELS, 1, -1):
            for path in [p for (k, p) in self.nodes if k == level]:
                parent = self.node(level - 1, path >> 4)
                parent.external |= 1 << (path & 0xF)

    def node(self, level, path):
        key = (level, path)
        if key not in self.nodes:
            self.nodes[key] = Node(level, path)
        for upper in range(level - 1, 0, -1):
            upper_key = (upper, path >> 4 * (level - upper))
            if upper_key not in self.nodes:
                self.nodes[upper_key] = Node(upper, upper_key[1])
        return self.nodes[key]

    def children(self, node):
        if node.level == LEVELS:
            return []
        return [self.nodes[(node.level + 1, node.path << 4 | n)]
                for n in range(16) if node.external >> n & 1]


# Encoding of one partition

class Allocator:
    def __init__(self, used=(), start=0):
        self.used = set(used)
        self.start = start

    def take(self, size, what):
        if size == 0:
            return 0
        for offset in range(256):
            base = (self.start + offset) & 0xFF
            block = [(base + i) & 0xFF for i in range(size)]
            if not self.used.intersection(block):
                self.used.update(block)
                return base
        raise ValueError(f"{what}: no room for {size} words")


class FieldLayout:
    """Addresses chosen for one partition's trie, and the words that go there."""

    def __init__(self):
        self.rule_address = {}
        self.root_result = {}
        self.node_address = {}
        self.node_child_base = {}
        self.node_result_base = {}
        self.node_payload = {}
        self.root_words = [None] * 256
        self.result_words = {}
        self.rule_words = {}

    def used(self):
        return {
            MEM_RESULT: set(self.result_words),
            "rule": set(self.rule_words),
            **{level: {a for (k, _), a in self.node_address.items() if k == level} for level in range(1, LEVELS + 1)},
        }


def encode_field(partition, trie, old=None, old_trie=None, start=0, spare_bits=None):
    """Lay out one trie and give (layout, fresh commands, in-place commands).

    With an old layout, words that are unchanged stay where they are, changed
    nodes under a changed ancestor and new result blocks go to free addresses,
    and only the topmost changed words are rewritten in place. Fresh commands
    come in child-before-parent order and must all be written before the
    in-place ones.
    """
    layout = FieldLayout()
    used = old.used() if old else {}
    rule_alloc = Allocator(used.get("rule", ()), start)
    result_alloc = Allocator(used.get(MEM_RESULT, ()), start)
    node_alloc = {level: Allocator(used.get(level, ()), start) for level in range(1, LEVELS + 1)}
    fresh, in_place = [], []

    # Rule vectors
    vectors = sorted(set(trie.prefixes.values()))
    for vector in vectors:
        if old and vector in old.rule_address:
            address = old.rule_address[vector]
        else:
            address = rule_alloc.take(1, "rule vectors")
            fresh += rule_commands(partition, address, vector)
        layout.rule_address[vector] = address
        layout.rule_words[address] = vector

    # Root prefixes, one result entry each
    for prefix in sorted({p for p in trie.root_prefix if p is not None}):
        label = layout.rule_address[trie.prefixes[prefix]]
        if old and prefix in old.root_result and old.result_words[old.root_result[prefix]] == label:
            address = old.root_result[prefix]
        else:
            address = result_alloc.take(1, "result array")
            fresh.append(result_command(partition, address, label))
        layout.root_result[prefix] = address
        layout.result_words[address] = label

    def labels_of(node):
        return [layout.rule_address[node.labels[item]] for item in node.result_order()]

    def same_content(node):
        key = (node.level, node.path)
        if not old or key not in old.node_address:
            return False
        old_node = old_trie.nodes[key]
        if (old_node.internal, old_node.external) != (node.internal, node.external):
            return False
        old_labels = [old.result_words[(old.node_result_base[key] + i) & 0xFF]
                      for i in range(len(old_node.result_order()))]
        return old_labels == labels_of(node)

    same_subtree = {}

    def subtree_same(node):
        key = (node.level, node.path)
        if key not in same_subtree:
            same_subtree[key] = same_content(node) and all(subtree_same(c) for c in trie.children(node))
        return same_subtree[key]

    def place(node, address, mode):
        """Place a node. keep: at its old address under unchanged ancestors, so it may be
        rewritten in place. copy: at its old address in a kept child block. fresh: new."""
        key = (node.level, node.path)
        layout.node_address[key] = address
        children = trie.children(node)
        order = node.result_order()

        # Results
        if same_content(node):
            result_base = old.node_result_base[key]
            for i in range(len(order)):
                layout.result_words[(result_base + i) & 0xFF] = old.result_words[(result_base + i) & 0xFF]
        else:
            result_base = result_alloc.take(len(order), "result array")
            for i, label in enumerate(labels_of(node)):
                layout.result_words[(result_base + i) & 0xFF] = label
                fresh.append(result_command(partition, (result_base + i) & 0xFF, label))

        # Children
        had_children = old and key in old.node_address and old_trie.nodes[key].external == node.external
        if children and mode == "keep" and same_content(node):
            child_base = old.node_child_base[key]
            for i, child in enumerate(children):
                place(child, (child_base + i) & 0xFF, "keep")
        elif children and had_children and all(subtree_same(c) for c in children):
            child_base = old.node_child_base[key]
            for i, child in enumerate(children):
                place(child, (child_base + i) & 0xFF, "copy")
        elif children:
            child_base = node_alloc[node.level + 1].take(len(children), f"level {node.level + 1}")
            for i, child in enumerate(children):
                place(child, (child_base + i) & 0xFF, "fresh")
        else:
            child_base = 0

        payload = node_payload(node.internal, node.external, child_base, result_base)
        layout.node_child_base[key] = child_base
        layout.node_result_base[key] = result_base
        layout.node_payload[key] = payload
        spare = 0 if spare_bits is None else spare_bits(node)
        command = node_command(partition, node.level, address, payload, spare_bits=spare)
        if mode == "keep":
            if not (old and old.node_payload.get(key) == payload and old.node_address[key] == address):
                in_place.append(command)
        elif mode == "copy":
            if old.node_address.get(key) != address:
                fresh.append(command)
        else:
            fresh.append(command)

    # Level-1 nodes, then root entries
    level_one = [trie.nodes[(1, path)] for path in sorted(p for (k, p) in trie.nodes if k == 1)]
    for node in level_one:
        key = (1, node.path)
        if old and key in old.node_address:
            place(node, old.node_address[key], "keep")
        else:
            place(node, node_alloc[1].take(1, "level 1"), "fresh")

    for byte in range(256):
        prefix = trie.root_prefix[byte]
        child = layout.node_address.get((1, byte))
        entry = root_entry(child or 0, child is not None,
                           layout.root_result[prefix] if prefix else 0, prefix is not None)
        layout.root_words[byte] = entry
        if not old or old.root_words[byte] != entry:
            (in_place if old else fresh).append(root_command(partition, byte, entry))

    # Children before parents: deepest level first, then result and rule words ahead of nodes
    def rank(command):
        if command.memory >= MEM_RULE:
            return 0
        if command.memory == MEM_RESULT:
            return 1
        if 1 <= command.memory <= LEVELS:
            return 2 + LEVELS - command.memory
        return 2 + LEVELS
    fresh.sort(key=rank)
    in_place.sort(key=rank)
    return layout, fresh, in_place


class Classifier:
    """The eight partitions of one rule set: tries, layouts and memory images."""

    def __init__(self, ruleset, start=0, spare_bits=None):
        self.ruleset = ruleset
        self.tries = [FieldTrie(ruleset.field_prefixes(i)) for i in range(PARTITIONS)]
        self.layouts = []
        self.commands = []
        self.images = [PartitionImage() for _ in range(PARTITIONS)]
        for i in range(PARTITIONS):
            layout, fresh, _ = encode_field(i, self.tries[i], start=start, spare_bits=spare_bits)
            self.layouts.append(layout)
            self.commands.append(fresh)
            for command in fresh:
                self.images[i].write(command)

    def update(self, ruleset, apply=True):
        """Move to a new rule set: (fresh commands, in-place commands) per partition."""
        plan = []
        for i in range(PARTITIONS):
            trie = FieldTrie(ruleset.field_prefixes(i))
            layout, fresh, in_place = encode_field(i, trie, old=self.layouts[i], old_trie=self.tries[i])
            plan.append((fresh, in_place))
            self.tries[i] = trie
            self.layouts[i] = layout
            if apply:
                for command in fresh + in_place:
                    self.images[i].write(command)
        self.ruleset = ruleset
        return plan

    def classify(self, key, traces=None):
        return classify(self.images, key, traces)


# Random rule sets

def random_prefix(rng, lengths, base=None):
    length = rng.choice(lengths)
    if base is not None and base[1] <= length and rng.random() < 0.6:
        value = base[0] | rng.getrandbits(32) & ((1 << (32 - base[1])) - 1 if base[1] < 32 else 0)
    else:
        value = rng.getrandbits(32)
    return normalize((value, length))


def random_ruleset(rng, count, deep=False, wildcard=0.3, lengths=None):
    ruleset = RuleSet()
    indices = rng.sample(range(RULES), count)
    pools = [[] for _ in range(PARTITIONS)]
    if lengths is None:
        lengths = list(range(28, 33)) if deep else [1, 4, 7, 8, 9, 12, 15, 16, 19, 20, 24, 27, 28, 30, 31, 32]
    for index in indices:
        fields = []
        for i in range(PARTITIONS):
            if not deep and rng.random() < wildcard:
                fields.append((0, 0))
                continue
            base = rng.choice(pools[i]) if pools[i] and rng.random() < 0.5 else None
            prefix = random_prefix(rng, lengths, base)
            pools[i].append(prefix)
            fields.append(prefix)
        ruleset.add(index, fields)
    return ruleset


def key_from_rule(rng, ruleset, index):
    key = 0
    for i, prefix in enumerate(ruleset.rules[index]):
        value, length = prefix if prefix else (rng.getrandbits(32), 0)
        low = (1 << (32 - length)) - 1 if length < 32 else 0
        key |= (value | rng.getrandbits(32) & low) << 32 * i
    return key


# Self-check

def check_secded():
    assert len(set(STORED_COLUMNS)) == 64 and PAYLOAD_COLUMNS[:3] == [7, 11, 13] and PAYLOAD_COLUMNS[56] == 127
    rng = random.Random(7)
    for _ in range(200):
        payload = rng.getrandbits(57)
        word = secded_encode(payload)
        assert secded_decode(word) == (payload, False)
        for bit in range(64):
            assert secded_decode(word ^ 1 << bit) == (payload, False)
        first, second = rng.sample(range(64), 2)
        assert secded_decode(word ^ 1 << first ^ 1 << second)[1]


def self_check(seeds, keys_per_table):
    check_secded()
    failures = 0
    for seed in seeds:
        rng = random.Random(seed)
        ruleset = random_ruleset(rng, rng.choice([8, 32, 64]), deep=rng.random() < 0.3)
        classifier = Classifier(ruleset, start=rng.choice([0, 0, 200, 250]))
        field_tables = [ruleset.field_prefixes(i) for i in range(PARTITIONS)]
        for _ in range(keys_per_table):
            if rng.random() < 0.5:
                key = key_from_rule(rng, ruleset, rng.choice(list(ruleset.rules)))
            else:
                key = rng.getrandbits(256)
            for i, field in enumerate(key_fields(key)):
                walked, error, _ = lookup_field(classifier.images[i], field)
                expected = longest_prefix_vector(field_tables[i], field)
                if error or walked != expected:
                    failures += 1
                    print(f"seed {seed}: field {i} value {field:08x} walk {walked:x} lpm {expected:x}")
            if classifier.classify(key) != ruleset.classify(key):
                failures += 1
                print(f"seed {seed}: key {key:064x} merge {classifier.classify(key)} brute {ruleset.classify(key)}")

        # An update keeps every key on the old or the new answer and ends on the new one
        new_rules = ruleset.copy()
        index = rng.choice(list(new_rules.rules))
        field = rng.randrange(PARTITIONS)
        new_rules.rules[index][field] = random_prefix(rng, [20, 24, 28, 32])
        plan = classifier.update(new_rules, apply=False)
        probe = [key_from_rule(rng, new_rules, index) if rng.random() < 0.5 else rng.getrandbits(256)
                 for _ in range(keys_per_table // 4)]
        for i, (fresh, _) in enumerate(plan):
            for command in fresh:
                classifier.images[i].write(command)
        for key in probe:
            if classifier.classify(key) != ruleset.classify(key):
                failures += 1
                print(f"seed {seed}: fresh words of the update are visible to key {key:064x}")
        for i, (_, in_place) in enumerate(plan):
            for command in in_place:
                classifier.images[i].write(command)
        for key in probe:
            if classifier.classify(key) != new_rules.classify(key):
                failures += 1
                print(f"seed {seed}: after update key {key:064x}")
    print(f"self-check: {len(seeds)} tables, {failures} mismatches")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="mode", required=True)
    check = sub.add_parser("selfcheck", help="encoded walk against brute force")
    check.add_argument("--seeds", type=int, default=20)
    check.add_argument("--keys", type=int, default=400)
    show = sub.add_parser("secded", help="print the SEC-DED columns")
    args = parser.parse_args()
    if args.mode == "selfcheck":
        sys.exit(0 if self_check(range(1, args.seeds + 1), args.keys) else 1)
    if args.mode == "secded":
        for bit, column in enumerate(STORED_COLUMNS):
            print(f"{bit:2d} {column:07b}")


if __name__ == "__main__":
    main()
