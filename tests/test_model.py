# Reference model tests

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE_FOLDER = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import jericho_model as model  # noqa: E402
import make_cases  # noqa: E402


def read_case(path):
    words = []
    for line in path.read_text().splitlines():
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def join_beats(beats):
    value = 0
    for beat in reversed(beats):
        value = (value << 32) | beat
    return value


def contract_montmul(a, b, modulus, limbs):
    n0 = -pow(modulus, -1, 1 << 16) & 0xFFFF
    total = 0
    for row in range(limbs):
        a_limb = (a >> (16 * row)) & 0xFFFF
        q_limb = ((total + a_limb * b) & 0xFFFF) * n0 & 0xFFFF
        total = (total + a_limb * b + q_limb * modulus) >> 16
    if total >= modulus:
        total -= modulus
    return total


def contract_ladder(modulus, r2, base, exponent, oplen, explen):
    limbs = 64 * oplen
    r0 = contract_montmul(r2, 1, modulus, limbs)
    r1 = contract_montmul(r2, base, modulus, limbs)
    for bit in range(explen - 1, -1, -1):
        if (exponent >> bit) & 1:
            r0 = contract_montmul(r0, r1, modulus, limbs)
            r1 = contract_montmul(r1, r1, modulus, limbs)
        else:
            r1 = contract_montmul(r0, r1, modulus, limbs)
            r0 = contract_montmul(r0, r0, modulus, limbs)
    return contract_montmul(r0, 1, modulus, limbs)


def test_residue_fold_corners():
    assert model.residue(0x00FF) == 0
    assert model.residue(0xFF00) == 0
    assert model.residue(0xFFFF) == 0
    assert model.residue(0x00FE) == 0xFE
    assert model.residue(0x0100) == 1
    assert model.residue(0) == 0


def test_residue_tables_are_canonical():
    for value in range(1 << 18):
        assert model.RESIDUE[value] == value % 255
    assert max(model.RESIDUE16) == 254


def test_n0_prime():
    rng = random.Random(7)
    for _ in range(200):
        modulus = rng.getrandbits(64) | 1
        assert (modulus * model.n0_prime(modulus) + 1) % (1 << 16) == 0


@pytest.mark.parametrize("oplen", [1, 2, 3, 4])
def test_montmul_against_formula(oplen):
    rng = random.Random(oplen)
    limbs = model.limb_count(oplen)
    for _ in range(2):
        modulus, a, _ = model.random_operands(rng, oplen, 1)
        b = model.random_below(rng, modulus)
        r_inverse = pow(1 << (16 * limbs), -1, modulus)
        assert model.montmul(a, b, modulus, limbs) == a * b * r_inverse % modulus


@pytest.mark.parametrize("oplen, explen", [(1, 33), (2, 6), (3, 3), (4, 2)])
def test_exponentiate_against_pow(oplen, explen):
    rng = random.Random(100 * oplen + explen)
    for _ in range(2):
        modulus, base, exponent = model.random_operands(rng, oplen, explen)
        r2 = model.r2_of(modulus, oplen)
        result, error = model.exponentiate(modulus, r2, base, exponent, oplen, explen)
        print(f"oplen {oplen} explen {explen} exponent {exponent:x}")
        assert not error
        assert result == pow(base, exponent, modulus)


@pytest.mark.parametrize("seed", range(6))
def test_unreduced_operands_against_contract(seed):
    rng = random.Random(200 + seed)
    bits = 16 * 64
    modulus = rng.getrandbits(bits - rng.getrandbits(3)) | 1
    r2 = rng.getrandbits(bits)
    base = rng.getrandbits(bits)
    exponent = rng.getrandbits(6)
    expected = contract_ladder(modulus, r2, base, exponent, 1, 6)
    result, error = model.exponentiate(modulus, r2, base, exponent, 1, 6)
    print(f"seed {seed} result {result:x}")
    assert not error
    assert result == expected


def test_small_exponents_and_bases():
    rng = random.Random(11)
    modulus, _, _ = model.random_operands(rng, 1, 1)
    r2 = model.r2_of(modulus, 1)
    for base in (0, 1, 2, modulus - 1):
        for exponent in range(4):
            result, _ = model.exponentiate(modulus, r2, base, exponent, 1, 2)
            assert result == pow(base, exponent, modulus)


def test_exponent_bits_above_explen_ignored():
    rng = random.Random(12)
    modulus, base, exponent = model.random_operands(rng, 1, 5)
    r2 = model.r2_of(modulus, 1)
    result, _ = model.exponentiate(modulus, r2, base, exponent | 0xFFE0, 1, 5)
    assert result == pow(base, exponent, modulus)


def test_even_modulus():
    rng = random.Random(13)
    modulus, base, exponent = model.random_operands(rng, 1, 8)
    modulus &= ~1
    result, error = model.exponentiate(modulus, model.r2_of(modulus, 1), base, exponent, 1, 8)
    assert error
    assert result == 0


def test_cycle_formula_examples():
    assert model.multiply_cycles(2, 4) == 4440
    assert model.multiply_cycles(1, 4) == 1240
    assert model.job_cycles(1, 8, 4) == 23656
    assert model.job_cycles(1, 8, 4, replays=1) == 23656 + 2 * (64 + 6)
    assert model.multiply_cycles(3, 5) == 39 * 198 + 96 + 100
    assert model.multiply_cycles(4, 3) == 86 * 262 + 128 + 76


@pytest.mark.parametrize("row, step, bit", [(0, 0, 0), (0, 64, 0), (5, 17, 9), (63, 40, 17)])
def test_residue_check_fires_on_flipped_sum(row, step, bit):
    rng = random.Random(14)
    modulus, a, _ = model.random_operands(rng, 1, 1)
    b = model.random_below(rng, modulus)
    model.montmul(a, b, modulus, 64)
    with pytest.raises(model.CheckMismatch):
        model.montmul(a, b, modulus, 64, inject=(row, step, bit))


def test_command_line():
    command = [sys.executable, str(ROOT / "model" / "jericho_model.py"), "--oplen", "2", "--explen", "8", "--seed", "1"]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    print(output)
    assert "cycles NE=4 84488" in output
    assert "error    0" in output


@pytest.mark.parametrize("name", [case[0] for case in make_cases.CASES])
def test_case_file_contents(name):
    words = read_case(CASE_FOLDER / f"{name}.hex")
    oplen = words[1]
    explen = words[2]
    limbs = model.limb_count(oplen)
    exponent_beats = -(-explen // 32)
    assert words[0] == 0x4A500001
    assert words[3] == 3 * limbs // 2 + exponent_beats
    assert words[4] == limbs // 2
    assert words[5:8] == [model.job_cycles(oplen, explen, elements) for elements in (3, 4, 5)]
    assert words[9:16] == [0] * 7
    assert len(words) == 16 + words[3] + words[4]

    # Split the operand and result beats
    beats = words[16:]
    half = limbs // 2
    modulus = join_beats(beats[0:half])
    r2 = join_beats(beats[half:2 * half])
    base = join_beats(beats[2 * half:3 * half])
    exponent = join_beats(beats[3 * half:3 * half + exponent_beats]) & ((1 << explen) - 1)
    result = join_beats(beats[3 * half + exponent_beats:])

    # Check the operands and the expected result
    assert modulus >> (16 * limbs - 1) == 1
    assert r2 == pow(2, 32 * limbs, modulus)
    assert base < modulus
    if words[8] & 1:
        assert modulus & 1 == 0
        assert result == 0
    else:
        assert words[8] == 0
        assert modulus & 1 == 1
        assert result == pow(base, exponent, modulus)


def test_committed_cases_match_generator(tmp_path):
    command = [sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path)]
    subprocess.run(command, check=True)
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASE_FOLDER.iterdir() if path.suffix in (".hex", ".txt"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_text() == (CASE_FOLDER / name).read_text(), name


def test_stream_fault_keeps_beat_count():
    beats = list(range(1, 33))
    streamed = model.streamed_beats(beats, fault_beat=20)
    assert len(streamed) == 32
    assert streamed[:20] == beats[:20]
    assert streamed[20:] == [0] * 12
    assert model.streamed_beats(beats) == beats
