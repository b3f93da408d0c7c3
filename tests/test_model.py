import json
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pasiphae_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_FILES = sorted(CASES.glob("*.json"))
BAD_FILES = sorted((CASES / "bad").glob("*.json"))


def expected(value):
    if isinstance(value, dict):
        return {name: expected(item) for name, item in value.items()}
    if isinstance(value, list):
        return [expected(item) for item in value]
    if isinstance(value, str):
        try:
            return model.number(value)
        except ValueError:
            return value
    return value


def check_case(path):
    with open(path) as handle:
        case = json.load(handle)
    checked = 0
    for number, (step, observed) in enumerate(model.run_case(case)):
        if "expect" not in step:
            continue
        for name, value in step["expect"].items():
            if name not in observed:
                raise AssertionError(f"{path.name} step {number}: no observed field {name!r}")
            if observed[name] != expected(value):
                raise AssertionError(f"{path.name} step {number} ({step['do']}): {name} is "
                                     f"{observed[name]!r}, expected {expected(value)!r}")
            checked += 1
    return checked


def test_case_files_present():
    assert len(CASE_FILES) >= 10
    assert BAD_FILES


@pytest.mark.parametrize("path", CASE_FILES, ids=[path.stem for path in CASE_FILES])
def test_case(path):
    assert check_case(path) > 0


@pytest.mark.parametrize("path", BAD_FILES, ids=[path.stem for path in BAD_FILES])
def test_wrong_expectation_is_caught(path):
    with pytest.raises(AssertionError):
        check_case(path)


# every single-bit error in a random codeword
def test_single_errors_every_position():
    generator = random.Random(7)
    for _ in range(20):
        data = generator.getrandbits(model.DATA_BITS)
        word = model.encode_codeword(data)
        assert model.decode_codeword(word).outcome == model.CLEAN
        for position in range(64):
            read = model.decode_codeword(word ^ 1 << position)
            assert (read.outcome, read.position, read.data) == (model.CORRECTED, position, data)


def test_double_errors_never_corrected():
    generator = random.Random(11)
    data = generator.getrandbits(model.DATA_BITS)
    word = model.encode_codeword(data)
    for first in range(64):
        for second in range(first + 1, 64):
            assert model.decode_codeword(word ^ 1 << first ^ 1 << second).outcome == model.UNCORRECTABLE


def test_adjacent_row_upsets_up_to_four_bits():
    generator = random.Random(13)
    payload = generator.getrandbits(model.PAYLOAD_BITS)
    row = model.encode_row(payload)
    for width in range(1, 5):
        for start in range(model.ROW_BITS - width + 1):
            read = model.decode_row(row ^ ((1 << width) - 1) << start)
            assert (read.outcome, read.payload, read.row) == (model.CORRECTED, payload, row)


# the walk reaches the highest leaf whose lower bound is at most the key
def test_walk_against_highest_bound():
    generator = random.Random(17)
    for count in (0, 1, 63, 64, 65, 200, 511, 512):
        lows = sorted(generator.randrange(1 << 16) for _ in range(count))
        bounds = [0] * (model.LEAVES - count) + lows
        rules = {model.LEAVES - count + i: model.Rule(low=(0, 0, 0, low, 0), priority=1, action=1)
                 for i, low in enumerate(lows)}
        level1, level2, tree = model.derive_separators(bounds)
        for value in [0, 0xFFFF] + lows + [generator.randrange(1 << 16) for _ in range(50)]:
            c1 = sum(separator <= value for separator in level1)
            c2 = sum(separator <= value for separator in level2[c1])
            c3 = sum(separator <= value for separator in tree[8 * c1 + c2])
            leaf = 64 * c1 + 8 * c2 + c3
            assert leaf == max((index for index, bound in enumerate(bounds) if bound <= value), default=0)
        instance = model.Model()
        model.load_set(instance, 0, 3, rules)
        for value in [0, 0xFFFF] + lows[:20]:
            hit, index, _ = instance.classify(model.pack_key(dport=value), 1)
            reachable = [leaf for leaf in rules if bounds[leaf] <= value]
            assert (hit, index) == ((1, max(reachable)) if reachable else (0, 0))


def test_single_lane_build():
    instance = model.Model(lanes=1)
    assert instance.read(model.CAPS) == 1
    with pytest.raises(model.UnspecifiedError):
        instance.write(model.COMMAND, model.command_word(model.READ_RULE, 0, 0, lane=1))


def test_out_of_range_rows_are_unspecified():
    instance = model.Model()
    with pytest.raises(model.UnspecifiedError):
        instance.write(model.COMMAND, model.command_word(model.WRITE_TREE, 0, 64))
    with pytest.raises(model.UnspecifiedError):
        instance.write(model.COMMAND, model.command_word(model.WRITE_LEVEL2, 0, 8 * 2 + 7))


def test_command_line():
    output = subprocess.run([sys.executable, str(ROOT / "model" / "pasiphae_model.py"),
                             str(CASES / "set_small.json")],
                            capture_output=True, text=True, check=True).stdout
    assert "lane 0 hit 1 index 1533 action 1" in output
    assert "lane 1 hit 1 index 1535 action 3" in output
