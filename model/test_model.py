import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cluster
import gen_cases
import lane
from compiler import Trie, check_limits, compile_lane, group_entries
from gen_cases import BUILDERS, CASES, Case, align_packets, align_rules, beats_of, payload
from lane import field_of

PLAIN_TRAFFIC = (0x01, 0x04, 0x06)


def brute_force(patterns, sets, stream, start):
    # every (id, offset) whose last byte lies at or after start, byte by byte
    set_ids = {tuple(sorted(ids)): number for number, ids in sets.items()}
    found = []
    for end in range(start, len(stream)):
        ended = sorted(pid for text, pid in patterns if stream[max(0, end + 1 - len(text)):end + 1] == text)
        if ended:
            pid = ended[0] if len(ended) == 1 else set_ids[tuple(ended)]
            found.append((pid, end - start))
    return found


def read_hex(path):
    with open(path) as lines:
        values = [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]
    if not values or values[-1] != (1 << 4 * len(f"{values[-1]:x}")) - 1:
        raise ValueError(f"{path} has no sentinel")
    return values[:-1]


def read_patterns(folder):
    groups = {}
    sets = {}
    with open(os.path.join(folder, "patterns.txt")) as lines:
        for line in lines:
            words = line.split()
            if words[0] == "group":
                groups.setdefault(int(words[1]), []).append((bytes.fromhex(words[4]), int(words[3], 16)))
            elif words[0] == "set":
                sets[int(words[1], 16)] = tuple(int(word, 16) for word in words[2:])
    return groups, sets


def packets_of(beats):
    packet = None
    for beat in beats:
        last = beat >> 168 & 1
        user = beat >> 144 & 0xFFFFFF
        keep = beat >> 128 & 0xFFFF
        data = beat & (1 << 128) - 1
        if packet is None:
            packet = [user, b"", []]
        if packet[0] >> 22 & 1:
            if keep == 0xFFFF:
                packet[2].append(data)
        else:
            packet[1] += data.to_bytes(16, "little")[:bin(keep).count("1")]
        if last:
            yield packet
            packet = None


def allowed_ids(pid, rows):
    # a MATCH reports the ID of its row, which may have been rewritten since the load
    allowed = {pid}
    for first, now in rows.values():
        allowed.update(field_of(now, 16 * k, 16) for k in range(4) if field_of(first, 16 * k, 16) == pid)
    return allowed


def check_case(folder, records_override=None):
    # every flow's MATCH records against a byte-by-byte search, per packet
    groups, sets = read_patterns(folder)
    plan = read_hex(os.path.join(folder, "plan.hex"))
    streams = {}
    rows = {}
    mismatches = []
    for step in plan:
        action = step >> 24
        number = step & 0xFFF
        if action in (0x05, 0x0D):
            streams = {}
            continue
        if action not in PLAIN_TRAFFIC:
            continue
        beats = read_hex(os.path.join(folder, f"p{number}.in.hex"))
        records = read_hex(os.path.join(folder, f"p{number}.exp.hex"))
        if records_override is not None:
            records = records_override.get(number, records)
        per_flow = {}
        for value in records:
            record = value & (1 << 64) - 1
            if record >> 60 in (1, 2):
                per_flow.setdefault(field_of(record, 44, 16), [[]])[-1].append(record)
                if record >> 60 == 2:
                    per_flow[field_of(record, 44, 16)].append([])
        for user, data, commands in packets_of(beats):
            if user >> 22 & 1:
                for word in commands:
                    if word >> 124 == 3:
                        row = field_of(word, 92, 7)
                        rows[row] = (rows.get(row, (word & (1 << 64) - 1,))[0], word & (1 << 64) - 1)
                continue
            flow = user & 0xFFFF
            group = user >> 16 & 0x3F
            queue = per_flow.get(flow, [[]])
            seen = queue.pop(0) if queue and queue[0] else []
            ends = [r for r in seen if r >> 60 == 2]
            if len(ends) != 1:
                mismatches.append((number, flow, "no PKT_END"))
                continue
            end = ends[0]
            matches = [(field_of(r, 28, 16), field_of(r, 12, 16)) for r in seen if r >> 60 == 1]
            if not field_of(end, 27, 1):
                streams.pop(flow, None)
                if matches:
                    mismatches.append((number, flow, "MATCH in an uninspected packet"))
                continue
            if field_of(end, 26, 1) or flow not in streams:
                streams[flow] = (group, b"")
            root_group, stream = streams[flow]
            stream += data
            streams[flow] = (root_group, stream)
            expected = brute_force(groups.get(root_group, []), sets, stream, len(stream) - len(data))
            same = len(matches) == len(expected) and all(
                offset == place and pid in allowed_ids(want, rows)
                for (pid, offset), (want, place) in zip(matches, expected))
            if not same or field_of(end, 28, 16) != len(data):
                mismatches.append((number, flow, matches, expected))
    return mismatches


class CaseFiles(unittest.TestCase):
    def test_every_case_matches_search(self):
        for name in BUILDERS:
            with self.subTest(case=name):
                self.assertEqual(check_case(os.path.join(CASES, name)), [])

    def test_case_check_catches_corrupted_table(self):
        rules, tables = align_rules()
        case = Case("align", False, "")
        case.traffic(case.load(tables), density=False)
        clear_end_vectors(case.model.tables[0])
        records = case.traffic(align_packets(random.Random(32)))
        override = {1: [data << 64 | record for record, data in records]}
        self.assertNotEqual(check_case(os.path.join(CASES, "align"), override), [])


def run_lane(tables, packets, corrupt=None):
    case = Case("scratch", True, "")
    for packet in case.load(tables):
        for beat in beats_of(packet):
            case.model.beat(beat[4], beat[3], beat[1], beat[2])
    if corrupt:
        corrupt(case.model.tables[0])
    output = []
    for packet in packets:
        for beat in beats_of(packet):
            output += case.model.beat(beat[4], beat[3], beat[1], beat[2])
    return output


def count_mismatches(rules, tables, packets, corrupt=None):
    records = iter(run_lane(tables, packets, corrupt))
    streams = {}
    mismatches = 0
    for _, flow, group, data, _ in packets:
        seen = []
        for record, _ in records:
            seen.append(record)
            if record >> 60 == 2:
                break
        streams[flow] = streams.get(flow, b"") + data
        whole = streams[flow]
        expected = brute_force(rules[group], tables.sets, whole, len(whole) - len(data))
        found = [(field_of(r, 28, 16), field_of(r, 12, 16)) for r in seen if r >> 60 == 1]
        mismatches += found != expected
    return mismatches


def clear_end_vectors(lane):
    for bucket in range(512):
        lane.banks[0][bucket] &= ~(0xF << 9 | 0xF << 73)


def random_case(seed):
    # few letters make overlaps, shared prefixes and output sets common
    rng = random.Random(seed)
    alphabet = b"abcdefgh"
    patterns = []
    for _ in range(200):
        text = bytes(rng.choice(alphabet) for _ in range(rng.randint(4, 8)))
        if patterns and rng.random() < 0.5:
            other = rng.choice(patterns)
            text = rng.choice([other[1:], other[:-1], other + text[:2], other[-3:] + text])[:9]
        if len(text) < 4 or text in patterns:
            continue
        trial = [(item, number) for number, item in enumerate(patterns + [text])]
        if not check_limits(group_entries(1, Trie(trial))):
            patterns.append(text)
        if len(patterns) == 10:
            break
    rules = {1: [(text, 0x100 + number) for number, text in enumerate(patterns)]}
    tables = compile_lane(rules, seed)
    packets = []
    for _ in range(80):
        data = b""
        size = rng.randint(0, 30)
        while len(data) < size:
            text = rng.choice(patterns)
            data += rng.choice([text, text[:rng.randint(1, len(text))], text[rng.randint(0, 3):], b"x"])
        packets.append(payload(rng.randint(1, 3), 1, data))
    return rules, tables, packets


class RandomStreams(unittest.TestCase):
    def test_random_streams_match_search(self):
        for seed in range(40):
            self.assertEqual(count_mismatches(*random_case(seed)), 0, f"seed {seed}")

    def test_search_catches_corrupted_table(self):
        made = random_case(0)
        self.assertEqual(count_mismatches(*made), 0)
        self.assertGreater(count_mismatches(*made, corrupt=clear_end_vectors), 0)


def faulty_scan(fault):
    # the scanning step with one rule of the specification broken
    def scan(tables, context, payload_bytes):
        records = []
        stream = context.kept + payload_bytes
        base = len(context.kept)
        position = 0
        context.kept = b""
        while position < len(stream):
            valid = min(4, len(stream) - position)
            data = stream[position:position + valid]
            root = context.state == context.root
            context.steps += 1
            word = tables.probe(context.state, root, data, valid)
            if word is None and valid == 4 and not root:
                context.retries += 1
                word = tables.probe(context.root, True, data, valid)
            if word is None:
                context.state = context.root
                if valid < 4:
                    if fault != "tail dropped":
                        context.kept = data
                    break
                position += 4
                continue
            care = field_of(word, 24, 4)
            ends = field_of(word, 9, 4)
            row = tables.pattern[field_of(word, 2, 7)]
            for k in range(4):
                if ends >> k & 1:
                    records.append(lane.match_record(context.flow, field_of(row, 16 * k, 16), position + k - base))
            context.state = field_of(word, 13, 11)
            used = 4 if care >> 3 & 1 or fault == "short hit consumes four" else care.bit_length()
            if used < 4:
                context.partial += 1
            position += used
        records.append(lane.pkt_end_record(context.flow, len(payload_bytes), True, context.restart))
        context.restart = False
        return records
    return scan


def probe_without_root_bit(self, state, root, data, valid):
    # every slot's root bit is made equal to the probe's, so only the other fields compare
    saved = self.banks
    force = (1 << 62 | 1 << 126) if root else 0
    self.banks = [[bucket & ~(1 << 62 | 1 << 126) | force for bucket in bank] for bank in saved]
    try:
        return original_probe(self, state, root, data, valid)
    finally:
        self.banks = saved


original_probe = lane.LaneTables.probe


def probe_with_one_mask(self, state, root, data, valid):
    # bank B hashes the bytes that bank A hashes
    saved = self.hmask
    self.hmask = saved & 0xFFFFFFFF | (saved & 0xFFFFFFFF) << 32
    try:
        return original_probe(self, state, root, data, valid)
    finally:
        self.hmask = saved


original_beat = cluster.Cluster.beat


def beat_discarding_to_last(self, data, keep, last, user):
    # the rule of the plan before the first-beat flag: drop through the next tlast
    if self.discard:
        self.discard = not last
        return []
    return original_beat(self, data, keep, last, user)


class Sizing(unittest.TestCase):
    def test_contexts_follow_the_package(self):
        self.assertEqual(cluster.CONTEXTS, cluster.package_value("NUM_CONTEXTS"))

    def test_unreadable_package_stops_the_model(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "pme_pkg.sv")
            with open(path, "w") as out:
                out.write("package pme_pkg;\n  localparam int NUM_CONTEXTS = SIX;\nendpackage\n")
            with self.assertRaises(SystemExit):
                cluster.package_value("NUM_CONTEXTS", path)
            with self.assertRaises(SystemExit):
                cluster.package_value("NUM_CONTEXTS", os.path.join(folder, "missing.sv"))


class CasesCatchFaults(unittest.TestCase):
    def records_with(self, builder, scan=None, probe=None, beat=None):
        saved = cluster.scan, lane.LaneTables.probe, cluster.Cluster.beat
        cluster.scan = scan or saved[0]
        lane.LaneTables.probe = probe or saved[1]
        cluster.Cluster.beat = beat or saved[2]
        try:
            case = builder()[0]
        finally:
            cluster.scan, lane.LaneTables.probe, cluster.Cluster.beat = saved
        return [records for _, _, records, _ in case.files]

    def assert_caught(self, builder, **fault):
        good = self.records_with(builder)
        self.assertTrue(good == self.records_with(builder, scan=faulty_scan(None)), "copy of the step differs")
        self.assertTrue(good != self.records_with(builder, **fault), "fault not caught")

    def test_align_catches_dropped_tail(self):
        self.assert_caught(gen_cases.case_align, scan=faulty_scan("tail dropped"))

    def test_midtuple_catches_full_consumption(self):
        self.assert_caught(gen_cases.case_lane_midtuple, scan=faulty_scan("short hit consumes four"))

    def test_collide_catches_missing_root_bit(self):
        self.assert_caught(gen_cases.case_collide, probe=probe_without_root_bit)

    def test_collide_catches_shared_byte_mask(self):
        self.assert_caught(gen_cases.case_collide, probe=probe_with_one_mask)

    def test_reset_core_catches_discard_to_last(self):
        self.assert_caught(gen_cases.case_reset_core, beat=beat_discarding_to_last)


if __name__ == "__main__":
    unittest.main()
