#!/usr/bin/env python3
import argparse
import json
import sys
from dataclasses import dataclass, field

SETS = 6
LEAVES = 512
TREE_ROWS = 64
NODES = 8
SEPARATORS = 7
DEPENDENT_ENTRIES = 16
ROW_BITS = 256
PAYLOAD_BITS = 228
DATA_BITS = 57
CODEWORDS = 4
KEY_BITS = 104
DEPENDENT_SET = 7
DEPENDENT_BASE = 3072

MASK32 = 0xFFFFFFFF
DATA_MASK = (1 << DATA_BITS) - 1
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
KEY_MASK = (1 << KEY_BITS) - 1

DATA_POSITIONS = tuple(position for position in range(1, 64) if position & (position - 1))
CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)

# (shift, width) by field code
KEY_FIELDS = ((72, 32), (40, 32), (24, 16), (8, 16), (0, 8))
RULE_FIELDS = ((0, 32), (64, 32), (128, 16), (160, 16), (192, 8))
FIELD_NAMES = ("src", "dst", "sport", "dport", "proto")
PRIORITY_SHIFT = 208
ACTION_SHIFT = 220
VALID_SHIFT = 224

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

# status table codes
TABLE_RULE = 0
TABLE_TREE = 1
TABLE_LEVEL1 = 2
TABLE_LEVEL2 = 3
TABLE_CONFIG = 4
TABLE_DEPENDENT = 5

# register numbers
ID = 0x0000
CAPS = 0x0001
DEFAULT_ACTION = 0x0002
ERROR_ACTION = 0x0003
SCRUB_CONTROL = 0x0004
STATUS = 0x0005
COMMAND_ERROR = 0x0006
CORRECTED_COUNT = 0x0008
FATAL_COUNT = 0x0009
FATAL_STATUS = 0x000A
CORRECTED_STATUS = 0x000B
SCRUB_PASSES = 0x000C
STAGE = 0x0010
COMMAND = 0x0018
INJECT = 0x0019
READBACK = 0x0020
READBACK_STATUS = 0x0028
SET_CONFIG = 0x0040
DEP = 0x0100

ID_VALUE = 0x50414331
COUNTER_MAX = MASK32

# table operations
WRITE_RULE = 0
WRITE_TREE = 1
READ_RULE = 2
READ_TREE = 3
WRITE_LEVEL1 = 4
WRITE_LEVEL2 = 5

DEPENDENT_WIDTHS = {"value": KEY_BITS, "mask": KEY_BITS, "priority": 12, "action": 4, "valid": 1}


class UnspecifiedError(Exception):
    pass


def parity(value):
    return value.bit_count() & 1


def encode_codeword(data):
    word = 0
    syndrome = 0
    for index, position in enumerate(DATA_POSITIONS):
        if data >> index & 1:
            word |= 1 << position
            syndrome ^= position
    for position in CHECK_POSITIONS:
        if syndrome & position:
            word |= 1 << position
    return word | parity(word)


def codeword_data(word):
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        data |= (word >> position & 1) << index
    return data


@dataclass
class CodewordRead:
    outcome: str
    data: int
    position: int | None
    word: int


def decode_codeword(word):
    syndrome = 0
    for position in range(1, 64):
        if word >> position & 1:
            syndrome ^= position
    if parity(word):
        fixed = word ^ (1 << syndrome)
        return CodewordRead(CORRECTED, codeword_data(fixed), syndrome, fixed)
    if syndrome:
        # an uncorrectable codeword passes its raw data bits on
        return CodewordRead(UNCORRECTABLE, codeword_data(word), None, word)
    return CodewordRead(CLEAN, codeword_data(word), None, word)


def interleave(words):
    row = 0
    for bit in range(ROW_BITS):
        row |= (words[bit % CODEWORDS] >> (bit // CODEWORDS) & 1) << bit
    return row


def deinterleave(row):
    words = [0] * CODEWORDS
    for bit in range(ROW_BITS):
        words[bit % CODEWORDS] |= (row >> bit & 1) << (bit // CODEWORDS)
    return words


def encode_row(payload):
    words = [encode_codeword(payload >> (DATA_BITS * j) & DATA_MASK) for j in range(CODEWORDS)]
    return interleave(words)


@dataclass
class RowRead:
    outcome: str
    payload: int
    row: int
    codewords: list


def decode_row(row):
    reads = [decode_codeword(word) for word in deinterleave(row)]
    outcomes = [read.outcome for read in reads]
    if UNCORRECTABLE in outcomes:
        outcome = UNCORRECTABLE
    elif CORRECTED in outcomes:
        outcome = CORRECTED
    else:
        outcome = CLEAN
    payload = 0
    for j, read in enumerate(reads):
        payload |= read.data << (DATA_BITS * j)
    return RowRead(outcome, payload, interleave([read.word for read in reads]), reads)


def key_field(key, code):
    shift, width = KEY_FIELDS[code]
    return key >> shift & ((1 << width) - 1)


def pack_key(src=0, dst=0, sport=0, dport=0, proto=0):
    key = 0
    for code, value in enumerate((src, dst, sport, dport, proto)):
        shift, width = KEY_FIELDS[code]
        key |= (value & ((1 << width) - 1)) << shift
    return key


@dataclass
class Rule:
    low: tuple = (0, 0, 0, 0, 0)
    high: tuple = (MASK32, MASK32, 0xFFFF, 0xFFFF, 0xFF)
    priority: int = 0
    action: int = 0
    valid: int = 1

    def pack(self):
        payload = 0
        for code, (shift, width) in enumerate(RULE_FIELDS):
            payload |= self.low[code] << shift
            payload |= self.high[code] << (shift + width)
        payload |= self.priority << PRIORITY_SHIFT
        payload |= self.action << ACTION_SHIFT
        payload |= self.valid << VALID_SHIFT
        return payload

    @classmethod
    def unpack(cls, payload):
        low = []
        high = []
        for shift, width in RULE_FIELDS:
            mask = (1 << width) - 1
            low.append(payload >> shift & mask)
            high.append(payload >> (shift + width) & mask)
        return cls(tuple(low), tuple(high), payload >> PRIORITY_SHIFT & 0xFFF,
                   payload >> ACTION_SHIFT & 0xF, payload >> VALID_SHIFT & 1)

    def matches(self, key):
        if not self.valid:
            return False
        return all(self.low[code] <= key_field(key, code) <= self.high[code] for code in range(5))


def pack_tree_row(separators):
    payload = 0
    for k, value in enumerate(separators):
        payload |= (value & MASK32) << (32 * k)
    return payload


def unpack_tree_row(payload):
    return [payload >> (32 * k) & MASK32 for k in range(SEPARATORS)]


def derive_separators(bounds):
    level1 = [bounds[64 * (k + 1)] for k in range(SEPARATORS)]
    level2 = [[bounds[64 * m + 8 * (k + 1)] for k in range(SEPARATORS)] for m in range(NODES)]
    tree = [[bounds[8 * r + k + 1] for k in range(SEPARATORS)] for r in range(TREE_ROWS)]
    return level1, level2, tree


@dataclass
class Command:
    operation: int
    row: int
    lane: int
    payload: int
    flips: tuple


class SetState:
    def __init__(self, lanes):
        self.field_code = 0
        self.enable = 0
        self.config_parity = 0
        self.level1 = [[0, 0] for _ in range(SEPARATORS)]
        self.level2 = [[[0, 0] for _ in range(SEPARATORS)] for _ in range(NODES)]
        self.tree_rows = [[0] * TREE_ROWS for _ in range(lanes)]
        self.rule_rows = [[0] * LEAVES for _ in range(lanes)]
        self.pending = None

    def reset(self):
        self.field_code = 0
        self.enable = 0
        self.config_parity = 0
        self.pending = None

    def config_error(self):
        return parity(self.field_code) ^ self.enable ^ self.config_parity


@dataclass
class SetCandidate:
    error: bool = False
    hit: bool = False
    leaf: int = 0
    priority: int = 0
    action: int = 0
    fatal: list = field(default_factory=list)
    corrected: list = field(default_factory=list)


@dataclass
class DependentCandidate:
    error: bool = False
    hit: bool = False
    entry: int = 0
    priority: int = 0
    action: int = 0


@dataclass
class Result:
    hit: int
    index: int
    action: int
    error: bool = False
    corrected: bool = False

    def fields(self):
        return self.hit, self.index, self.action


def status_word(set_number, table, lane, row):
    return 1 << 31 | set_number << 24 | table << 20 | lane << 16 | row


class Model:
    def __init__(self, lanes=2):
        if lanes not in (1, 2):
            raise ValueError("lanes must be 1 or 2")
        self.lanes = lanes
        self.sets = [SetState(lanes) for _ in range(SETS)]
        self.reset()

    # core reset
    def reset(self):
        for state in self.sets:
            state.reset()
        self.dependent = [self._empty_entry() for _ in range(DEPENDENT_ENTRIES)]
        self.default_action = 0
        self.error_action = 0xF
        self.scrub_control = 0
        self.command_error = 0
        self.corrected_count = 0
        self.fatal_count = 0
        self.fatal_status = 0
        self.corrected_status = 0
        self.scrub_passes = 0
        self.stage = [0] * 8
        self.inject = 0
        self.readback = [0] * 8
        self.readback_done = 0

    @staticmethod
    def _empty_entry():
        return {name: [0, 0] for name in DEPENDENT_WIDTHS}

    # register reads
    def read(self, address):
        address &= 0xFFFF
        if address == ID:
            return ID_VALUE
        if address == CAPS:
            return self.lanes
        if address == DEFAULT_ACTION:
            return self.default_action
        if address == ERROR_ACTION:
            return self.error_action
        if address == SCRUB_CONTROL:
            return self.scrub_control
        if address == STATUS:
            busy = sum(1 << s for s, state in enumerate(self.sets) if state.pending)
            return busy | self._read_in_flight() << 8
        if address == COMMAND_ERROR:
            return self.command_error
        if address == CORRECTED_COUNT:
            return self.corrected_count
        if address == FATAL_COUNT:
            return self.fatal_count
        if address == FATAL_STATUS:
            return self.fatal_status
        if address == CORRECTED_STATUS:
            return self.corrected_status
        if address == SCRUB_PASSES:
            return self.scrub_passes
        if STAGE <= address < STAGE + 8:
            return self.stage[address - STAGE]
        if address == INJECT:
            return self.inject
        if READBACK <= address < READBACK + 8:
            return self.readback[address - READBACK]
        if address == READBACK_STATUS:
            return self.readback_done
        if SET_CONFIG <= address < SET_CONFIG + SETS:
            state = self.sets[address - SET_CONFIG]
            return state.field_code | state.enable << 4
        if DEP <= address < DEP + 16 * DEPENDENT_ENTRIES:
            return self._read_dependent((address - DEP) // 16, (address - DEP) % 16)
        return 0

    def _read_dependent(self, entry, word):
        fields = self.dependent[entry]
        if word < 4:
            return fields["value"][0] >> (32 * word) & MASK32
        if word < 8:
            return fields["mask"][0] >> (32 * (word - 4)) & MASK32
        if word == 8:
            return fields["priority"][0] | fields["action"][0] << 16 | fields["valid"][0] << 24
        return 0

    # register writes
    def write(self, address, data):
        address &= 0xFFFF
        data &= MASK32
        if address == DEFAULT_ACTION:
            self.default_action = data & 0xF
        elif address == ERROR_ACTION:
            self.error_action = data & 0xF
        elif address == SCRUB_CONTROL:
            self.scrub_control = data & 0xFFFF0001
        elif address == COMMAND_ERROR:
            self.command_error &= ~data & 0x3
        elif address == CORRECTED_COUNT:
            self.corrected_count = 0
        elif address == FATAL_COUNT:
            self.fatal_count = 0
        elif address == FATAL_STATUS:
            self.fatal_status = 0
        elif address == CORRECTED_STATUS:
            self.corrected_status = 0
        elif address == SCRUB_PASSES:
            self.scrub_passes = 0
        elif STAGE <= address < STAGE + 8:
            self.stage[address - STAGE] = data & (0xF if address == STAGE + 7 else MASK32)
        elif address == COMMAND:
            self._commit(data)
        elif address == INJECT:
            self.inject = data & 0x01FF01FF
        elif SET_CONFIG <= address < SET_CONFIG + SETS:
            state = self.sets[address - SET_CONFIG]
            state.field_code = data & 0x7
            state.enable = data >> 4 & 1
            state.config_parity = parity(state.field_code) ^ state.enable ^ self._take_inject()[0]
        elif DEP <= address < DEP + 16 * DEPENDENT_ENTRIES:
            self._write_dependent((address - DEP) // 16, (address - DEP) % 16, data)

    def _take_inject(self):
        flip_a = self.inject >> 8 & 1
        flip_b = self.inject >> 24 & 1
        flips = (self.inject & 0xFF if flip_a else None, self.inject >> 16 & 0xFF if flip_b else None)
        self.inject &= ~(1 << 8 | 1 << 24)
        return flip_a, flips

    def _write_dependent(self, entry, word, data):
        fields = self.dependent[entry]
        if word < 8:
            name = "value" if word < 4 else "mask"
            shift = 32 * (word % 4)
            width = 8 if word % 4 == 3 else 32
            mask = ((1 << width) - 1) << shift
            value = fields[name][0] & ~mask | (data << shift) & mask
            updates = {name: value}
        elif word == 8:
            updates = {"priority": data & 0xFFF, "action": data >> 16 & 0xF, "valid": data >> 24 & 1}
        else:
            return
        flip = self._take_inject()[0]
        for name, value in updates.items():
            fields[name] = [value, parity(value) ^ flip]

    def _read_in_flight(self):
        return int(any(state.pending and state.pending.operation in (READ_RULE, READ_TREE)
                       for state in self.sets))

    # table commands
    def _commit(self, data):
        operation = data & 0x7
        set_number = data >> 4 & 0x7
        lane = data >> 8 & 1
        row = data >> 16 & 0x1FF
        if set_number >= SETS:
            return
        state = self.sets[set_number]
        is_read = operation in (READ_RULE, READ_TREE)
        refused = False
        if state.pending:
            self.command_error |= 1
            refused = True
        if is_read and self._read_in_flight():
            self.command_error |= 2
            refused = True
        if refused or operation > WRITE_LEVEL2:
            return
        self._check_row(operation, row, lane)
        payload = 0
        for word, value in enumerate(self.stage):
            payload |= value << (32 * word)
        flips = (None, None)
        if is_read:
            self.readback_done = 0
        else:
            flips = self._take_inject()[1]
        state.pending = Command(operation, row, lane, payload, flips)

    def _check_row(self, operation, row, lane):
        if operation in (WRITE_TREE, READ_TREE) and row >= TREE_ROWS:
            raise UnspecifiedError(f"tree row {row} is out of range")
        if operation == WRITE_LEVEL1 and row >= SEPARATORS:
            raise UnspecifiedError(f"level-1 separator {row} is out of range")
        if operation == WRITE_LEVEL2 and (row >= 8 * NODES or row % 8 == SEPARATORS):
            raise UnspecifiedError(f"level-2 separator row {row} is out of range")
        if operation in (READ_RULE, READ_TREE) and lane >= self.lanes:
            raise UnspecifiedError(f"lane copy {lane} does not exist")

    def complete_commands(self):
        for state in self.sets:
            command = state.pending
            if command is None:
                continue
            state.pending = None
            flip_mask = 0
            for position in command.flips:
                if position is not None:
                    flip_mask |= 1 << position
            parity_flip = int(command.flips[0] is not None)
            if command.operation == WRITE_RULE:
                for copy in state.rule_rows:
                    copy[command.row] = encode_row(command.payload & PAYLOAD_MASK) ^ flip_mask
            elif command.operation == WRITE_TREE:
                for copy in state.tree_rows:
                    copy[command.row] = encode_row(command.payload & PAYLOAD_MASK) ^ flip_mask
            elif command.operation in (READ_RULE, READ_TREE):
                rows = state.rule_rows if command.operation == READ_RULE else state.tree_rows
                row = rows[command.lane][command.row]
                self.readback = [row >> (32 * word) & MASK32 for word in range(8)]
                self.readback_done = 1
            elif command.operation == WRITE_LEVEL1:
                value = command.payload & MASK32
                state.level1[command.row] = [value, parity(value) ^ parity_flip]
            elif command.operation == WRITE_LEVEL2:
                value = command.payload & MASK32
                state.level2[command.row // 8][command.row % 8] = [value, parity(value) ^ parity_flip]

    # lookup
    def _set_lookup(self, set_number, key, lane):
        state = self.sets[set_number]
        candidate = SetCandidate()
        if state.config_error():
            candidate.fatal.append((TABLE_CONFIG, 0))
        if not state.enable:
            candidate.error = bool(candidate.fatal)
            return candidate
        if state.field_code > 4:
            # a reserved field code selects no field, so the walk and its row reads are not modelled
            if not candidate.fatal:
                candidate.fatal.append((TABLE_CONFIG, 0))
            candidate.error = True
            return candidate
        value = key_field(key, state.field_code)

        if any(parity(separator) != bit for separator, bit in state.level1):
            candidate.fatal.append((TABLE_LEVEL1, 0))
        c1 = sum(separator <= value for separator, _ in state.level1)

        node = state.level2[c1]
        if any(parity(separator) != bit for separator, bit in node):
            candidate.fatal.append((TABLE_LEVEL2, c1))
        c2 = sum(separator <= value for separator, _ in node)

        tree_row = 8 * c1 + c2
        tree = decode_row(state.tree_rows[lane][tree_row])
        if tree.outcome == UNCORRECTABLE:
            candidate.fatal.append((TABLE_TREE, tree_row))
        elif tree.outcome == CORRECTED:
            candidate.corrected.append((TABLE_TREE, tree_row))
        c3 = sum(separator <= value for separator in unpack_tree_row(tree.payload))

        leaf = 64 * c1 + 8 * c2 + c3
        rule_read = decode_row(state.rule_rows[lane][leaf])
        if rule_read.outcome == UNCORRECTABLE:
            candidate.fatal.append((TABLE_RULE, leaf))
        elif rule_read.outcome == CORRECTED:
            candidate.corrected.append((TABLE_RULE, leaf))
        rule = Rule.unpack(rule_read.payload)

        candidate.error = bool(candidate.fatal)
        if not candidate.error and rule.matches(key):
            candidate.hit = True
            candidate.leaf = leaf
            candidate.priority = rule.priority
            candidate.action = rule.action
        return candidate

    def _dependent_lookup(self, key):
        candidate = DependentCandidate()
        for entry, fields in enumerate(self.dependent):
            if any(parity(value) != bit for value, bit in fields.values()):
                candidate.error = True
            mask = fields["mask"][0]
            if not fields["valid"][0] or key & mask != fields["value"][0] & mask:
                continue
            if not candidate.hit or fields["priority"][0] > candidate.priority:
                candidate.hit = True
                candidate.entry = entry
                candidate.priority = fields["priority"][0]
                candidate.action = fields["action"][0]
        return candidate

    def _merge(self, candidates, dependent):
        errors = [512 * s for s, candidate in enumerate(candidates) if candidate.error]
        if dependent.error:
            errors.append(DEPENDENT_BASE)
        if errors:
            return Result(1, min(errors), self.error_action, error=True)
        hits = [(candidate.priority, 512 * s + candidate.leaf, candidate.action)
                for s, candidate in enumerate(candidates) if candidate.hit]
        if dependent.hit:
            hits.append((dependent.priority, DEPENDENT_BASE + dependent.entry, dependent.action))
        if not hits:
            return Result(0, 0, self.default_action)
        _, index, action = max(hits, key=lambda hit: (hit[0], -hit[1]))
        return Result(1, index, action)

    def cycle(self, keys):
        keys = list(keys) + [None] * (self.lanes - len(keys))
        if len(keys) > self.lanes:
            raise ValueError(f"{len(keys)} keys for {self.lanes} lanes")
        results = []
        events = [[] for _ in range(SETS)]
        dependent_errors = []
        for lane, key in enumerate(keys):
            if key is None:
                results.append(None)
                continue
            key &= KEY_MASK
            candidates = [self._set_lookup(s, key, lane) for s in range(SETS)]
            dependent = self._dependent_lookup(key)
            result = self._merge(candidates, dependent)
            result.corrected = any(candidate.corrected for candidate in candidates)
            if result.corrected:
                self.corrected_count = min(self.corrected_count + 1, COUNTER_MAX)
            if result.error:
                self.fatal_count = min(self.fatal_count + 1, COUNTER_MAX)
            for s, candidate in enumerate(candidates):
                events[s].append((lane, candidate))
            if dependent.error:
                dependent_errors.append(lane)
            results.append(result)

        # one reported event per set, fatal before corrected, lowest set first
        for s in range(SETS):
            fatal = [(lane, candidate.fatal[0]) for lane, candidate in events[s] if candidate.fatal]
            corrected = [(lane, candidate.corrected[0]) for lane, candidate in events[s] if candidate.corrected]
            if fatal:
                lane, (table, row) = fatal[0]
                self._note_fatal(status_word(s, table, lane, row))
            elif corrected:
                lane, (table, row) = corrected[0]
                self._note_corrected(status_word(s, table, lane, row))
        for lane in dependent_errors:
            self._note_fatal(status_word(DEPENDENT_SET, TABLE_DEPENDENT, lane, 0))
        return results

    def classify(self, key_tuple, lane):
        keys = [None] * self.lanes
        keys[lane] = key_tuple
        return self.cycle(keys)[lane].fields()

    def _note_fatal(self, word):
        if not self.fatal_status:
            self.fatal_status = word

    def _note_corrected(self, word):
        if not self.corrected_status:
            self.corrected_status = word

    # scrub
    def scrub_row(self, tree, row):
        table = TABLE_TREE if tree else TABLE_RULE
        for copy in range(self.lanes):
            for s, state in enumerate(self.sets):
                if not state.enable:
                    continue
                rows = state.tree_rows if tree else state.rule_rows
                read = decode_row(rows[copy][row])
                if read.outcome == CORRECTED:
                    rows[copy][row] = read.row
                    self.corrected_count = min(self.corrected_count + 1, COUNTER_MAX)
                    self._note_corrected(status_word(s, table, copy, row))
                elif read.outcome == UNCORRECTABLE:
                    self.fatal_count = min(self.fatal_count + 1, COUNTER_MAX)
                    self._note_fatal(status_word(s, table, copy, row))

    def scrub_pass(self):
        for row in range(TREE_ROWS):
            self.scrub_row(True, row)
        for leaf in range(LEAVES):
            self.scrub_row(False, leaf)
        self.scrub_passes = min(self.scrub_passes + 1, COUNTER_MAX)


def command_word(operation, set_number, row=0, lane=0):
    return operation | set_number << 4 | lane << 8 | row << 16


def stage_payload(model, payload):
    for word in range(8):
        model.write(STAGE + word, payload >> (32 * word) & MASK32)


def write_rule_row(model, set_number, leaf, payload):
    stage_payload(model, payload)
    model.write(COMMAND, command_word(WRITE_RULE, set_number, leaf))
    model.complete_commands()


def write_tree_row(model, set_number, row, separators):
    stage_payload(model, pack_tree_row(separators))
    model.write(COMMAND, command_word(WRITE_TREE, set_number, row))
    model.complete_commands()


def write_separator(model, set_number, level, row, value):
    model.write(STAGE, value)
    operation = WRITE_LEVEL1 if level == 1 else WRITE_LEVEL2
    model.write(COMMAND, command_word(operation, set_number, row))
    model.complete_commands()


def load_set(model, set_number, field_code, rules, enable=True):
    model.write(SET_CONFIG + set_number, field_code)
    bounds = [0] * LEAVES
    for leaf in range(LEAVES):
        rule = rules.get(leaf, Rule(valid=0, low=(0,) * 5, high=(0,) * 5))
        if leaf in rules:
            bounds[leaf] = rule.low[field_code]
        write_rule_row(model, set_number, leaf, rule.pack())
    level1, level2, tree = derive_separators(bounds)
    for row, separators in enumerate(tree):
        write_tree_row(model, set_number, row, separators)
    for node, separators in enumerate(level2):
        for k, value in enumerate(separators):
            write_separator(model, set_number, 2, 8 * node + k, value)
    for k, value in enumerate(level1):
        write_separator(model, set_number, 1, k, value)
    model.write(SET_CONFIG + set_number, field_code | int(enable) << 4)
    return level1, level2, tree


# json cases
def number(value):
    if isinstance(value, bool):
        return int(value)
    if isinstance(value, int):
        return value
    if isinstance(value, str):
        if value.count(".") == 3:
            octets = [int(octet) for octet in value.split(".")]
            return octets[0] << 24 | octets[1] << 16 | octets[2] << 8 | octets[3]
        return int(value.replace("_", ""), 0)
    raise ValueError(f"not a number: {value!r}")


def parse_key(description):
    if description is None:
        return None
    if not isinstance(description, dict):
        return number(description)
    unknown = set(description) - set(FIELD_NAMES)
    if unknown:
        raise ValueError(f"unknown key fields {sorted(unknown)}")
    return pack_key(**{name: number(value) for name, value in description.items()})


def parse_rule(description):
    low = list(Rule().low)
    high = list(Rule().high)
    for code, name in enumerate(FIELD_NAMES):
        if name in description:
            low[code], high[code] = (number(bound) for bound in description[name])
    return Rule(tuple(low), tuple(high), number(description.get("priority", 0)),
                number(description.get("action", 0)), number(description.get("valid", 1)))


def nonzero_nodes(nodes):
    return {str(index): values for index, values in enumerate(nodes) if any(values)}


def arm_inject(model, step):
    inject = step.get("inject")
    if inject is None:
        return
    word = 0
    if "a" in inject:
        word |= 1 << 8 | number(inject["a"])
    if "b" in inject:
        word |= 1 << 24 | number(inject["b"]) << 16
    model.write(INJECT, word)


def run_step(model, step):
    action = step["do"]
    if action == "encode":
        return {"codeword": encode_codeword(number(step["data"]))}
    if action == "decode":
        read = decode_codeword(number(step["codeword"]))
        return {"outcome": read.outcome, "data": read.data, "position": read.position}
    if action == "encode_row":
        return {"row": encode_row(number(step["payload"]))}
    if action == "decode_row":
        read = decode_row(number(step["row"]))
        return {"outcome": read.outcome, "payload": read.payload,
                "codewords": [word.outcome for word in read.codewords]}
    if action == "write":
        model.write(number(step["address"]), number(step["data"]))
        return {}
    if action == "read":
        return {"data": model.read(number(step["address"]))}
    if action == "complete":
        model.complete_commands()
        return {}
    if action == "reset":
        model.reset()
        return {}
    if action == "config":
        arm_inject(model, step)
        code = number(step["field"])
        model.write(SET_CONFIG + number(step["set"]), code | number(step.get("enable", 1)) << 4)
        return {}
    if action == "rule":
        arm_inject(model, step)
        write_rule_row(model, number(step["set"]), number(step["leaf"]), parse_rule(step["rule"]).pack())
        return {}
    if action == "tree_row":
        arm_inject(model, step)
        separators = [number(value) for value in step["separators"]]
        write_tree_row(model, number(step["set"]), number(step["row"]), separators)
        return {}
    if action == "separator":
        arm_inject(model, step)
        level = number(step["level"])
        row = number(step["separator"])
        if level == 2:
            row += 8 * number(step["node"])
        write_separator(model, number(step["set"]), level, row, number(step["value"]))
        return {}
    if action == "load_set":
        rules = {number(rule["leaf"]): parse_rule(rule) for rule in step.get("rules", [])}
        level1, level2, tree = load_set(model, number(step["set"]), number(step["field"]), rules,
                                        bool(step.get("enable", True)))
        return {"level1": level1, "level2": nonzero_nodes(level2), "tree_rows": nonzero_nodes(tree)}
    if action == "dependent":
        entry = number(step["entry"])
        value = parse_key(step.get("value", 0))
        mask = parse_key(step.get("mask", 0))
        words = [value >> (32 * word) & MASK32 for word in range(4)]
        words += [mask >> (32 * word) & MASK32 for word in range(4)]
        words.append(number(step.get("priority", 0)) | number(step.get("action", 0)) << 16
                     | number(step.get("valid", 1)) << 24)
        for word, data in enumerate(words):
            if word == number(step.get("inject_word", 0)):
                arm_inject(model, step)
            model.write(DEP + 16 * entry + word, data)
        return {}
    if action == "key":
        result = model.classify(parse_key(step["key"]), number(step.get("lane", 0)))
        return dict(zip(("hit", "index", "action"), result))
    if action == "cycle":
        results = model.cycle([parse_key(key) for key in step["keys"]])
        return {"results": [None if result is None else dict(zip(("hit", "index", "action"), result.fields()))
                            for result in results]}
    if action == "scrub_pass":
        model.scrub_pass()
        return {}
    if action == "scrub_row":
        model.scrub_row(bool(step["tree"]), number(step["row"]))
        return {}
    raise ValueError(f"unknown step {action!r}")


def run_case(case):
    model = Model(number(case.get("lanes", 2)))
    return [(step, run_step(model, step)) for step in case["steps"]]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Classify the keys of a JSON case file")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args(argv)
    for path in arguments.cases:
        with open(path) as handle:
            case = json.load(handle)
        for number_of_step, (step, observed) in enumerate(run_case(case)):
            if step["do"] == "key":
                print(f"{path}:{number_of_step} lane {step.get('lane', 0)} "
                      f"hit {observed['hit']} index {observed['index']} action {observed['action']}")
            elif step["do"] == "cycle":
                for lane, result in enumerate(observed["results"]):
                    if result is not None:
                        print(f"{path}:{number_of_step} lane {lane} "
                              f"hit {result['hit']} index {result['index']} action {result['action']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
