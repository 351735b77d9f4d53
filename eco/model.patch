diff -ruN a/model/pcl_model.py b/model/pcl_model.py
--- a/model/pcl_model.py
+++ b/model/pcl_model.py
@@ -244,14 +244,32 @@
     return [key >> 32 * i & 0xFFFFFFFF for i in range(PARTITIONS)]
 
 
-def classify(images, key, traces=None):
+# Key parity
+
+def key_parity(key):
+    """The parity byte of a good key: bit i is the even parity of field i."""
+    return sum((popcount(field) & 1) << i for i, field in enumerate(key_fields(key)))
+
+
+def parity_faults(key, parity):
+    """Mask of the fields whose 32 bits and parity bit do not XOR to 0."""
+    return key_parity(key) ^ parity
+
+
+def classify(images, key, traces=None, parity=None):
+    """Result of a key; a key given without its parity carries good parity.
+
+    Every field is looked up whatever its parity, and a bad field then ends
+    the key as an uncorrectable node error does.
+    """
     vectors, errors = [], []
     for i, field in enumerate(key_fields(key)):
         trace = [] if traces is None else traces[i]
         vector, error, _ = lookup_field(images[i], field, trace)
         vectors.append(vector)
         errors.append(error)
-    return merge(vectors, errors)
+    bad_parity = parity is not None and parity_faults(key, parity) != 0
+    return merge(vectors, errors + [bad_parity])
 
 
 # Rule sets
@@ -299,8 +317,10 @@
             table[prefix] = vector
         return table
 
-    def classify(self, key):
+    def classify(self, key, parity=None):
         """Brute force: lowest rule whose eight prefixes all match."""
+        if parity is not None and parity_faults(key, parity):
+            return 0, 1, 0
         fields = key_fields(key)
         for index in sorted(self.rules):
             if all(prefix_matches(p, f) for p, f in zip(self.rules[index], fields)):
@@ -606,8 +626,8 @@
         self.ruleset = ruleset
         return plan
 
-    def classify(self, key, traces=None):
-        return classify(self.images, key, traces)
+    def classify(self, key, traces=None, parity=None):
+        return classify(self.images, key, traces, parity)
 
 
 # Random rule sets
@@ -665,19 +685,81 @@
         assert secded_decode(word ^ 1 << first ^ 1 << second)[1]
 
 
+def check_parity():
+    assert key_parity(0x00000001) == 0x01 and key_parity(0x00000003) == 0
+    rng = random.Random(11)
+    for _ in range(200):
+        key = rng.getrandbits(256)
+        parity = key_parity(key)
+        for i, field in enumerate(key_fields(key)):
+            assert (popcount(field) + (parity >> i & 1)) % 2 == 0
+            assert parity_faults(key, parity ^ 1 << i) == 1 << i
+            assert parity_faults(key ^ 1 << 32 * i + rng.randrange(32), parity) == 1 << i
+        faults = rng.randrange(1, 256)
+        assert parity_faults(key, parity ^ faults) == faults
+
+
+def parity_mismatches(seed, classifier, ruleset, rng, key):
+    """A good parity byte leaves the result alone, and any bad field gives the error result."""
+    failures = 0
+    parity = key_parity(key)
+    if classifier.classify(key, parity=parity) != ruleset.classify(key, parity=parity):
+        failures += 1
+        print(f"seed {seed}: key {key:064x} changed by its good parity")
+    field = rng.randrange(PARTITIONS)
+    bad = [(key, parity ^ rng.randrange(1, 256)), (key, parity ^ 1 << field),
+           (key ^ 1 << 32 * field + rng.randrange(32), parity)]
+    for bad_key, bad_parity in bad:
+        for name, result in (("merge", classifier.classify(bad_key, parity=bad_parity)),
+                             ("brute", ruleset.classify(bad_key, parity=bad_parity))):
+            if result != (0, 1, 0):
+                failures += 1
+                print(f"seed {seed}: key {bad_key:064x} parity {bad_parity:02x} {name} {result}")
+    return failures
+
+
+def node_error_mismatches(seed, classifier, rng, keys):
+    """A double-bit error in a node that a key reads gives the error result, with good
+    parity or bad, and the other keys keep theirs."""
+    failures = 0
+    partition = rng.randrange(PARTITIONS)
+    traces = []
+    for key in keys:
+        traces.append([])
+        lookup_field(classifier.images[partition], key_fields(key)[partition], traces[-1])
+    nodes = sorted({read for trace in traces for read in trace if 1 <= read[0] <= LEVELS})
+    if not nodes:
+        return 0
+    level, address = rng.choice(nodes)
+    images = [image.copy() for image in classifier.images]
+    first, second = rng.sample(range(64), 2)
+    images[partition].memories[level][address] ^= 1 << first | 1 << second
+    for key, trace in zip(keys, traces):
+        parity = key_parity(key)
+        expected = (0, 1, 0) if (level, address) in trace else classifier.classify(key)
+        results = [classify(images, key, parity=parity), classify(images, key, parity=parity ^ 1 << partition)]
+        if results != [expected, (0, 1, 0)]:
+            failures += 1
+            print(f"seed {seed}: key {key:064x} with a node error gave {results}")
+    return failures
+
+
 def self_check(seeds, keys_per_table):
     check_secded()
+    check_parity()
     failures = 0
     for seed in seeds:
         rng = random.Random(seed)
         ruleset = random_ruleset(rng, rng.choice([8, 32, 64]), deep=rng.random() < 0.3)
         classifier = Classifier(ruleset, start=rng.choice([0, 0, 200, 250]))
         field_tables = [ruleset.field_prefixes(i) for i in range(PARTITIONS)]
+        keys = []
         for _ in range(keys_per_table):
             if rng.random() < 0.5:
                 key = key_from_rule(rng, ruleset, rng.choice(list(ruleset.rules)))
             else:
                 key = rng.getrandbits(256)
+            keys.append(key)
             for i, field in enumerate(key_fields(key)):
                 walked, error, _ = lookup_field(classifier.images[i], field)
                 expected = longest_prefix_vector(field_tables[i], field)
@@ -688,6 +770,13 @@
                 failures += 1
                 print(f"seed {seed}: key {key:064x} merge {classifier.classify(key)} brute {ruleset.classify(key)}")
 
+        # Key parity, and a node error under keys with either parity, on a fifth of the keys.
+        # These draw from a stream of their own, so the update below sees the tables it did.
+        parity_rng = random.Random(-seed)
+        for key in keys[::5]:
+            failures += parity_mismatches(seed, classifier, ruleset, parity_rng, key)
+        failures += node_error_mismatches(seed, classifier, parity_rng, keys[::5])
+
         # An update keeps every key on the old or the new answer and ends on the new one
         new_rules = ruleset.copy()
         index = rng.choice(list(new_rules.rules))
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,7 +9,7 @@
 from pcl_model import (
     LEVELS, MEM_RESULT, MEM_ROOT, MEM_RULE, PARTITIONS, ROOT_DIR, RULE_SRAMS, RULES,
     Classifier, Command, PartitionImage, RuleSet, classify, command_legal, internal_bit, key_fields,
-    key_from_rule, lookup_field, node_command, prefix_matches, random_ruleset, result_command,
+    key_from_rule, key_parity, lookup_field, node_command, prefix_matches, random_ruleset, result_command,
     root_command, root_entry, rule_commands, secded_decode, secded_encode,
 )
 
@@ -45,13 +45,20 @@
     write_lines(name, lines, 42)
 
 
+def key_line(group, key, results):
+    results = list(results) + [results[-1]] * (4 - len(results))
+    return f"{group:02x}{key:064x}" + "".join(f"{result_word(r):04x}" for r in results)
+
+
 def write_keys(name, entries):
     """Each line: group, key, expected result in table states 0 to 3."""
-    lines = []
-    for group, key, results in entries:
-        results = list(results) + [results[-1]] * (4 - len(results))
-        lines.append(f"{group:02x}{key:064x}" + "".join(f"{result_word(r):04x}" for r in results))
-    write_lines(name, lines, 82)
+    write_lines(name, [key_line(*entry) for entry in entries], 82)
+
+
+def write_parity_keys(name, entries):
+    """Each line: the mask of parity bits sent inverted, then as in write_keys."""
+    lines = [f"{faults:02x}" + key_line(group, key, results) for faults, group, key, results in entries]
+    write_lines(name, lines, 84)
 
 
 def write_rules(name, ruleset):
@@ -705,6 +712,118 @@
     write_keys("writes_keys.mem", entries)
 
 
+def parity_cases(rng, classifier):
+    """Keys with bad parity in one field and in several, beside and together with node errors.
+
+    Group 1 sweeps every field alone, with a parity bit or a data bit inverted and
+    the sent parity bit at 0 and at 1, then several fields at once, each bad key
+    next to good ones. Group 2 has a double-bit error in a west and an east
+    partition (table state 1) and mixes keys that read them with keys of bad
+    parity. Group 3 has bad keys alone, whose result needs no table.
+    """
+    pool = mixed_pool(rng, classifier, 400)
+    hits = [k for k in pool if classifier.classify(k)[0]]
+    clean = classifier.images
+
+    def good_key():
+        return rng.choice(hits) if rng.random() < 0.6 else rng.getrandbits(256)
+
+    def spoil(key, fields):
+        """Invert a parity bit or a data bit in each field given: (key, faults)."""
+        faults = 0
+        for field in fields:
+            if rng.random() < 0.5:
+                key ^= 1 << 32 * field + rng.randrange(32)
+            faults |= 1 << field
+        return key, faults
+
+    def entry(group, key, faults, states):
+        parity = key_parity(key) ^ faults
+        return faults, group, key, [classify(images, key, parity=parity) for images in states]
+
+    # Every field alone, then two to eight fields, in back-to-back pairs and runs
+    sweep = []
+    for field in range(PARTITIONS):
+        for flip_data in (False, True):
+            for sent in (0, 1):
+                key = good_key()
+                while (key_parity(key) >> field & 1) != (sent if flip_data else 1 - sent):
+                    key = good_key()
+                sweep.append((key, 0))
+                bad = key ^ 1 << 32 * field + rng.randrange(32) if flip_data else key
+                sweep.append((bad, 1 << field))
+                assert (key_parity(bad) ^ 1 << field) >> field & 1 == sent
+    for count in range(2, PARTITIONS + 1):
+        for _ in range(3):
+            run = [spoil(good_key(), rng.sample(range(PARTITIONS), count)) for _ in range(rng.randint(1, 3))]
+            sweep += run + [(good_key(), 0)]
+    for _ in range(48):
+        key = rng.getrandbits(256)
+        sweep.append(spoil(key, [f for f in range(PARTITIONS) if rng.random() < 0.2]))
+    entries = [entry(1, key, faults, [clean]) for key, faults in sweep]
+
+    # A double-bit error in each half of the merge, beside and inside keys of bad parity
+    west, east = rng.choice([0, 1, 4, 5]), rng.choice([2, 3, 6, 7])
+    injected = [image.copy() for image in clean]
+    commands, readers = [], []
+    for partition in (west, east):
+        # A node that several hit keys read, so that the error turns hits into errors
+        reading = {}
+        for key in hits:
+            for node in trace_of(clean[partition], key_fields(key)[partition]):
+                if 1 <= node[0] <= LEVELS:
+                    reading.setdefault(node, []).append(key)
+        level, address = rng.choice(sorted(node for node, keys in reading.items() if len(keys) >= 3))
+        mask = sum(1 << b for b in rng.sample(range(64), 2))
+        stored = clean[partition].memories[level][address]
+        payload, _ = secded_decode(stored)
+        commands.append((1, node_command(partition, level, address, payload, mask=mask)))
+        commands.append((2, node_command(partition, level, address, payload)))
+        injected[partition].memories[level][address] = stored ^ mask
+        readers.append((partition, reading[(level, address)]))
+
+    def node_key(which):
+        key = rng.choice(readers[which[0]][1])
+        for partition, keys in [readers[n] for n in which[1:]]:
+            key = with_field(key, partition, key_fields(rng.choice(keys))[partition])
+        assert classify(injected, key) == (0, 1, 0)
+        return key
+
+    def plain_key():
+        while True:
+            key = rng.choice(hits)
+            if classify(injected, key) == classify(clean, key):
+                return key
+
+    kinds = ["node", "parity", "both", "good", "node", "node", "parity", "parity", "good", "both", "both", "good"]
+    for step in range(72):
+        kind = kinds[step % len(kinds)]
+        which = [[0], [1], [0, 1]][step % 3]
+        key = node_key(which) if kind in ("node", "both") else plain_key()
+        faults = 0
+        if kind in ("parity", "both"):
+            key, faults = spoil(key, rng.sample(range(PARTITIONS), rng.choice([1, 1, 2, 3])))
+        entries.append(entry(2, key, faults, [clean, injected]))
+
+    # Bad keys alone: every field with each sent parity bit, then several fields
+    for field in range(PARTITIONS):
+        for sent in (0, 1):
+            key = rng.getrandbits(256)
+            faults = 1 << field
+            if (key_parity(key) ^ faults) >> field & 1 != sent:
+                key ^= 1 << 32 * field + rng.randrange(32)
+            entries.append(entry(3, key, faults, [clean]))
+    for _ in range(8):
+        key, faults = spoil(rng.getrandbits(256), rng.sample(range(PARTITIONS), rng.randint(2, 8)))
+        entries.append(entry(3, key, faults, [clean]))
+    assert all(e[3] == [(0, 1, 0)] for e in entries if e[1] == 3)
+
+    write_commands("parity_commands.mem", commands)
+    write_parity_keys("parity_keys.mem", entries)
+    bad = sum(1 for e in entries if e[0])
+    print(f"parity: {len(entries)} keys, {bad} with bad parity, nodes at partitions {west} and {east}")
+
+
 def report(name, classifier, keys):
     depth = [0] * (LEVELS + 1)
     hits = errors = 0
@@ -749,6 +868,9 @@
     ring_reset_cases(rng, classifier)
     writes_cases(rng, classifier)
 
+    # The parity cases draw from a stream of their own, so the files above stay as they were
+    parity_cases(random.Random(args.seed + 1), classifier)
+
 
 if __name__ == "__main__":
     main()
