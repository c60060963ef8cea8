import os
import re

from lane import LaneTables, Context, scan, pkt_end_record, field_of, REC_READ

OP_NOP = 0
OP_STAGE = 1
OP_BANK_WRITE = 2
OP_PATTERN_WRITE = 3
OP_HASH_WRITE = 4
OP_HMASK_WRITE = 5
OP_GROUP_WRITE = 6
OP_INSPECT = 7
OP_BANK_READ = 8
OP_PATTERN_READ = 9
OP_HASH_READ = 10
OP_HMASK_READ = 11
OP_GROUP_READ = 12
OP_STATUS_READ = 13
LANE_OPS = {1, 2, 3, 4, 5, 8, 9, 10, 11}
TOP_LANE = 0xF
STATUS_DONE = 0
STATUS_REFUSED = 1
STATUS_BAD_OPCODE = 2
LANES = 4
PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "pme_pkg.sv")


def package_value(name, path=PACKAGE):
    # the model takes its sizing from the RTL package, so both follow one number
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise SystemExit(f"{path}: {error.strerror}, so {name} is unknown")
    found = re.findall(rf"^\s*localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise SystemExit(f"{path}: no single 'localparam int {name} = N;' to read")
    return int(found[0])


CONTEXTS = package_value("NUM_CONTEXTS")


def read_header(op, lane, status, tag, address):
    return REC_READ << 60 | op << 56 | lane << 52 | status << 48 | tag << 32 | (address & 0xFFF) << 20


def command(op, lanes=0, tag=0, address=0, data=0):
    return op << 124 | lanes << 120 | tag << 104 | (address & 0xFFF) << 92 | data


class Binding:
    def __init__(self, lane, index):
        self.lane = lane
        self.index = index
        self.context = None
        self.used = 0


class Cluster:
    # every method returns (record, read data) pairs in the order they are made
    def __init__(self, lane_mode=False):
        self.lane_mode = lane_mode
        self.tables = [LaneTables() for _ in range(LANES)]
        self.steps = 0
        self.retries = 0
        self.partial = 0
        self.core_reset()
        self.lanes_up()

    # resets and power; lanes_on is low while pwr_off_ack is high
    def core_reset(self):
        # a lane case has no group table, so group g starts with root g
        self.groups = list(range(64)) if self.lane_mode else [0] * 64
        self.inspect = False
        self.lanes_on = self.lane_mode
        self.isolated = False
        self.accepted = 0
        self.clock = 0
        self.packet = None
        self.discard = True
        self.off_pending = False
        self.lanes_reset()

    def lanes_reset(self):
        for tables in self.tables:
            tables.clear()
        self.unbind()

    def unbind(self):
        self.bindings = [Binding(lane, index) for lane in range(LANES) for index in range(CONTEXTS)]
        self.flows = {}

    def power_off(self):
        # the lanes come back with empty tables, so the rise of pwr_off_ack clears inspect
        if self.lanes_on:
            self.inspect = False
        self.lanes_on = False
        self.lanes_reset()

    def isolate(self, on):
        self.isolated = on

    def power_on(self):
        self.lanes_reset()
        self.lanes_up()

    def lanes_up(self):
        # pwr_off_ack has fallen after a power-up
        self.lanes_on = True

    def request_off(self):
        # takes effect at the next packet boundary
        if self.packet is None:
            self.power_off()
        else:
            self.off_pending = True

    # ingress
    def beat(self, data, keep, last, user):
        records = []
        if self.discard:
            if not user >> 23 & 1:
                return records
            self.discard = False
        if self.packet is None:
            self.packet = (user, [])
        self.packet[1].append((data, keep))
        if last:
            user, beats = self.packet
            self.packet = None
            if user >> 22 & 1:
                for data, keep in beats:
                    if keep == 0xFFFF:
                        records += self.command(data)
            else:
                payload = b"".join(data.to_bytes(16, "little")[:bin(keep).count("1")] for data, keep in beats)
                records += self.payload(field_of(user, 0, 16), field_of(user, 16, 6), payload)
            if self.off_pending:
                self.off_pending = False
                self.power_off()
        return records

    def payload(self, flow, group, data):
        self.accepted += 1
        self.clock += 1
        if not (self.inspect or self.lane_mode) or not self.lanes_on:
            return [(pkt_end_record(flow, len(data), False, False), 0)]
        binding = self.bind(flow, group)
        binding.used = self.clock
        context = binding.context
        before = (context.steps, context.retries, context.partial)
        records = scan(self.tables[binding.lane], context, data)
        self.steps += context.steps - before[0]
        self.retries += context.retries - before[1]
        self.partial += context.partial - before[2]
        return [(record, 0) for record in records]

    def bind(self, flow, group):
        if flow in self.flows:
            return self.flows[flow]
        lanes = [0] if self.lane_mode else range(LANES)
        free = [b for b in self.bindings if b.context is None and b.lane in lanes]
        if free:
            count = [sum(1 for b in self.bindings if b.lane == lane and b.context) for lane in range(LANES)]
            binding = min(free, key=lambda b: (count[b.lane], b.lane, b.index))
        else:
            if self.lane_mode:
                raise ValueError("a lane case has more flows than contexts")
            binding = min((b for b in self.bindings), key=lambda b: b.used)
            del self.flows[binding.context.flow]
        root = self.groups[group]
        binding.context = Context(flow, root)
        self.flows[flow] = binding
        return binding

    # configuration
    def command(self, beat):
        op = field_of(beat, 124, 4)
        mask = field_of(beat, 120, 4)
        tag = field_of(beat, 104, 16)
        address = field_of(beat, 92, 12)
        data = field_of(beat, 0, 64)
        records = []
        if op in LANE_OPS:
            for lane in range(LANES):
                if not mask >> lane & 1:
                    continue
                if not self.lanes_on:
                    records.append((read_header(op, lane, STATUS_REFUSED, tag, address), 0))
                    continue
                value = self.lane_command(self.tables[lane], op, address, data)
                if value is not None:
                    records.append((read_header(op, lane, STATUS_DONE, tag, address), value))
        elif op == OP_GROUP_WRITE:
            self.groups[address & 0x3F] = data & 0x7FF
        elif op == OP_INSPECT:
            # packets that pass uninspected are part of their flows' streams, so no flow keeps
            # its state across them: clearing the enable drops every binding
            self.inspect = bool(data & 1)
            if not self.inspect:
                self.unbind()
        elif op == OP_GROUP_READ:
            records.append((read_header(op, TOP_LANE, STATUS_DONE, tag, address), self.groups[address & 0x3F]))
        elif op == OP_STATUS_READ:
            records.append((read_header(op, TOP_LANE, STATUS_DONE, tag, address), self.status()))
        elif op in (14, 15):
            records.append((read_header(op, TOP_LANE, STATUS_BAD_OPCODE, tag, address), 0))
        return records

    def lane_command(self, tables, op, address, data):
        bank = address >> 9 & 1
        bucket = address & 0x1FF
        if op == OP_STAGE:
            tables.staged = data
        elif op == OP_BANK_WRITE:
            tables.banks[bank][bucket] = data << 64 | tables.staged
        elif op == OP_PATTERN_WRITE:
            tables.pattern[address & 0x7F] = data
        elif op == OP_HASH_WRITE:
            if address & 0xF < 9:
                tables.matrix[address >> 4 & 1][address & 0xF] = data & 0xFFFFFFFF
        elif op == OP_HMASK_WRITE:
            tables.hmask = data
        elif op == OP_BANK_READ:
            return field_of(tables.banks[bank][bucket], 64 * (address >> 10 & 1), 64)
        elif op == OP_PATTERN_READ:
            return tables.pattern[address & 0x7F]
        elif op == OP_HASH_READ:
            return tables.matrix[address >> 4 & 1][address & 0xF] if address & 0xF < 9 else 0
        elif op == OP_HMASK_READ:
            return tables.hmask
        return None

    def status(self):
        word = (0xF if self.lanes_on else 0)
        word |= int(self.lanes_on) << 4
        word |= int(self.inspect) << 5
        word |= int(not self.lanes_on) << 6
        word |= int(self.isolated) << 7
        return word | (self.accepted & 0xFFFFFFFF) << 32
