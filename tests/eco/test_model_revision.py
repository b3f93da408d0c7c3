import importlib.util
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PATCHED = ROOT / "build" / "revision" / "model" / "pasiphae_model.py"
RELEASED = ROOT / "model" / "pasiphae_model.py"


def load(name, path):
    if not path.is_file():
        pytest.fail(f"{path.relative_to(ROOT)} is missing; make revision-sources builds it", pytrace=False)
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


model = load("pasiphae_model_revision", PATCHED)
released = load("pasiphae_model_release", RELEASED)

# one rule at leaf 511 of each set, hit by the upper half of its own field, and set 5 by the
# middle half of the source address, so that any group of sets can hit one key
FIELDS = (0, 1, 2, 3, 4, 0)
LOW = (0x8000_0000, 0x8000_0000, 0x8000, 0x8000, 0x80, 0x4000_0000)
HIGH = (0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF, 0xFFFF, 0xFF, 0xBFFF_FFFF)
FIELD_MAX = (0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF, 0xFFFF, 0xFF)
ERROR_ACTION = 7
DEFAULT_ACTION = 14


def rule(s, priority):
    low = [0] * 5
    high = list(FIELD_MAX)
    low[FIELDS[s]] = LOW[s]
    high[FIELDS[s]] = HIGH[s]
    return model.Rule(tuple(low), tuple(high), priority, s + 1)


def tables(module, levels):
    instance = module.Model()
    for s, level in enumerate(levels):
        module.load_set(instance, s, FIELDS[s], {511: rule(s, level)})
    instance.write(module.DEFAULT_ACTION, DEFAULT_ACTION)
    instance.write(module.ERROR_ACTION, ERROR_ACTION)
    return instance


def set_priority(instance, module, s, level):
    module.write_rule_row(instance, s, 511, rule(s, level).pack())


# an entry matches the keys whose source address ends in 0xD000 plus its tag (value and
# mask word 2 hold key bits 95:64, so source bits 15:0 are word bits 23:8)
def entry(instance, module, number, tag, priority, action, valid=1):
    base = module.DEP + 16 * number
    instance.write(base + 8, 0)
    instance.write(base + 2, (0xD000 | tag) << 8)
    instance.write(base + 6, 0xFFFF << 8)
    instance.write(base + 8, priority | action << 16 | valid << 24)


def key(group, tag=None, generator=None):
    generator = generator or random.Random(1)
    top = {(0, 0): 0x0000, (1, 0): 0xC000, (0, 1): 0x4000, (1, 1): 0x8000}[group & 1, group >> 5 & 1]
    top += generator.randrange(0x4000)
    low = 0xD000 | tag if tag is not None else generator.randrange(0xD000)
    fields = [top << 16 | low]
    for code in range(1, 5):
        middle = FIELD_MAX[code] // 2 + 1
        upper = group >> code & 1
        fields.append(generator.randrange(middle, FIELD_MAX[code] + 1) if upper else generator.randrange(middle))
    return model.pack_key(*fields)


def groups():
    return [1 << s for s in range(6)] + [1 << s | 1 << t for s in range(6) for t in range(s + 1, 6)] + [0b111111]


def test_caps_gives_revision_1():
    assert model.Model().read(model.CAPS) == 0x102
    assert model.Model(lanes=1).read(model.CAPS) == 0x101
    instance = model.Model()
    instance.write(model.CAPS, 0xFFFF_FFFF)
    assert instance.read(model.CAPS) == 0x102
    assert released.Model().read(released.CAPS) == 2


@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("s", range(6))
def test_dependent_wins_tie_with_each_set(s, lane):
    instance = tables(model, [0x400] * 6)
    entry(instance, model, 9, 9, 0x400, 11)
    assert instance.classify(key(1 << s, 9), lane) == (1, 3072 + 9, 11)
    assert instance.classify(key(1 << s), lane) == (1, 512 * s + 511, s + 1)

    # one step of priority still decides either way
    entry(instance, model, 9, 9, 0x3FF, 11)
    assert instance.classify(key(1 << s, 9), lane) == (1, 512 * s + 511, s + 1)
    entry(instance, model, 9, 9, 0x401, 11)
    assert instance.classify(key(1 << s, 9), lane) == (1, 3072 + 9, 11)


def test_tie_at_priority_zero_and_top():
    for level in (0, 0xFFF):
        instance = tables(model, [level] * 6)
        entry(instance, model, 15, 3, level, 12)
        assert instance.classify(key(0b100001, 3), 1) == (1, 3072 + 15, 12)


def test_sets_keep_lower_index_and_entries_lower_number():
    instance = tables(model, [0x200] * 6)
    entry(instance, model, 6, 2, 0x200, 9)
    entry(instance, model, 3, 2, 0x200, 10)
    for group in groups():
        lowest = (group & -group).bit_length() - 1
        assert instance.classify(key(group), 0) == (1, 512 * lowest + 511, lowest + 1)
        assert instance.classify(key(group, 2), 1) == (1, 3072 + 3, 10)


def test_two_levels_across_sets_and_entries():
    instance = tables(model, [0x100, 0x100, 0x100, 0x101, 0x101, 0x101])
    entry(instance, model, 2, 2, 0x100, 9)
    entry(instance, model, 8, 8, 0x101, 10)
    assert instance.classify(key(0b001001, 2), 0) == (1, 1536 + 511, 4)
    assert instance.classify(key(0b001001, 8), 0) == (1, 3072 + 8, 10)
    assert instance.classify(key(0b000011, 2), 1) == (1, 3072 + 2, 9)
    assert instance.classify(key(0b110000), 1) == (1, 2048 + 511, 5)


def test_error_still_wins_a_tie():
    instance = tables(model, [0x300] * 6)
    entry(instance, model, 2, 2, 0x300, 9)
    for s in range(6):
        instance.write(model.INJECT, 1 << 8)
        instance.write(model.SET_CONFIG + s, FIELDS[s] | 1 << 4)
        for group in (1 << (s + 1) % 6, 0b111111, 0):
            assert instance.classify(key(group, 2), 0) == (1, 512 * s, ERROR_ACTION)
        instance.write(model.SET_CONFIG + s, FIELDS[s] | 1 << 4)
        assert instance.classify(key(0b111111, 2), 0) == (1, 3072 + 2, 9)

    # the dependent array's error loses only to a set's
    instance.write(model.INJECT, 1 << 8)
    instance.write(model.DEP + 16 * 12 + 5, 0)
    assert instance.classify(key(0b000011, 2), 1) == (1, 3072, ERROR_ACTION)
    instance.write(model.INJECT, 1 << 8)
    instance.write(model.SET_CONFIG + 4, FIELDS[4] | 1 << 4)
    assert instance.classify(key(0b000011, 2), 1) == (1, 2048, ERROR_ACTION)


def test_miss_unchanged():
    instance = tables(model, [0x300] * 6)
    entry(instance, model, 2, 2, 0x300, 9)
    assert instance.classify(key(0), 0) == (0, 0, DEFAULT_ACTION)


# the revisions differ exactly where a dependent hit ties the best set hit
def test_revisions_differ_only_on_dependent_ties():
    generator = random.Random(23)
    levels = [generator.randrange(4) for _ in range(6)]
    old = tables(released, levels)
    new = tables(model, levels)
    for instance, module in ((old, released), (new, model)):
        for number in range(8):
            entry(instance, module, number, number % 4, number % 5, 8 + number % 8)
    differ = 0
    for _ in range(2000):
        group = generator.randrange(64)
        tag = generator.choice([None, 0, 1, 2, 3])
        probe = key(group, tag, generator)
        before = old.classify(probe, 0)
        after = new.classify(probe, 0)
        set_levels = [levels[s] for s in range(6) if group >> s & 1]
        entry_levels = [number % 5 for number in range(8) if tag is not None and number % 4 == tag]
        tie = bool(set_levels and entry_levels) and max(entry_levels) == max(set_levels)
        if tie:
            first = min(number for number in range(8) if number % 4 == tag and number % 5 == max(entry_levels))
            assert before[1] < 3072
            assert after == (1, 3072 + first, 8 + first % 8)
            differ += 1
        else:
            assert after == before
    assert differ > 50
