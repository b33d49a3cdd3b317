# Jericho-PKE reference model

import argparse
import random

LIMB_BITS = 16
LIMB_MASK = (1 << LIMB_BITS) - 1
LIMBS_PER_OPLEN = 64
ELEMENT_COUNTS = (3, 4, 5)


class CheckMismatch(Exception):
    pass


def residue(value):
    while value > 0xFF:
        total = 0
        while value:
            total += value & 0xFF
            value >>= 8
        value = total
    if value == 0xFF:
        return 0
    return value


# Build residue tables for limbs and 18-bit carries
RESIDUE16 = [residue(value) for value in range(1 << 16)]
RESIDUE = [RESIDUE16[RESIDUE16[value & LIMB_MASK] + (value >> 16)] for value in range(1 << 18)]


def to_limbs(value, count):
    return [(value >> (LIMB_BITS * index)) & LIMB_MASK for index in range(count)]


def from_limbs(limbs):
    value = 0
    for limb in reversed(limbs):
        value = (value << LIMB_BITS) | limb
    return value


def limb_count(oplen):
    return LIMBS_PER_OPLEN * oplen


def n0_prime(modulus):
    return -pow(modulus & LIMB_MASK, -1, 1 << LIMB_BITS) & LIMB_MASK


def montmul(a, b, modulus, limbs, inject=None):
    n0 = n0_prime(modulus)
    a_limbs = to_limbs(a, limbs)
    b_limbs = to_limbs(b, limbs) + [0]
    n_limbs = to_limbs(modulus, limbs) + [0]
    b_residues = [RESIDUE[limb] for limb in b_limbs]
    n_residues = [RESIDUE[limb] for limb in n_limbs]
    t_limbs = [0] * (limbs + 1)

    # Run one row per multiplier limb
    for row, a_limb in enumerate(a_limbs):
        q_limb = ((t_limbs[0] + a_limb * b_limbs[0]) & LIMB_MASK) * n0 & LIMB_MASK
        a_residue = RESIDUE[a_limb]
        q_residue = RESIDUE[q_limb]
        inject_step = inject[1] if inject is not None and inject[0] == row else -1
        carry = 0
        carry_residue = 0
        new_limbs = []
        steps = zip(t_limbs, b_limbs, n_limbs, b_residues, n_residues)
        for step, (t_limb, b_limb, n_limb, b_residue, n_residue) in enumerate(steps):
            total = t_limb + a_limb * b_limb + q_limb * n_limb + carry

            # Flip one sum bit on request
            if step == inject_step:
                total ^= 1 << inject[2]

            low = total & LIMB_MASK
            carry = total >> LIMB_BITS

            # Check the step mod 255
            expected = a_residue * b_residue + q_residue * n_residue + RESIDUE[t_limb] + carry_residue
            carry_residue = RESIDUE[carry]
            if (expected - RESIDUE[low] - carry_residue) % 255:
                raise CheckMismatch(f"residue mismatch at row {row} step {step}")

            new_limbs.append(low)
        if new_limbs[0]:
            raise CheckMismatch(f"nonzero step-0 limb at row {row}")
        t_limbs = new_limbs[1:] + [carry]

    return final_subtract(t_limbs, n_limbs, limbs)


def final_subtract(t_limbs, n_limbs, limbs):
    borrow = 0
    difference = []

    # Subtract N limb by limb and check each limb mod 255
    for t_limb, n_limb in zip(t_limbs, n_limbs):
        value = t_limb - n_limb - borrow
        borrow_out = 1 if value < 0 else 0
        limb = value & LIMB_MASK
        if (RESIDUE[t_limb] - RESIDUE[n_limb] - borrow - RESIDUE[limb] + borrow_out) % 255:
            raise CheckMismatch("residue mismatch in the final subtraction")
        difference.append(limb)
        borrow = borrow_out

    # Keep T when the final borrow shows T < N
    selected = t_limbs if borrow else difference
    if selected[limbs]:
        raise CheckMismatch("result wider than the operand length")
    return from_limbs(selected[:limbs])


def exponentiate(modulus, r2, base, exponent, oplen, explen):
    limbs = limb_count(oplen)
    if modulus & 1 == 0:
        return 0, True

    # Enter the Montgomery domain
    r0 = montmul(r2, 1, modulus, limbs)
    r1 = montmul(r2, base, modulus, limbs)

    # Walk the ladder from bit E-1 down
    for bit in range(explen - 1, -1, -1):
        if (exponent >> bit) & 1:
            r0 = montmul(r0, r1, modulus, limbs)
            r1 = montmul(r1, r1, modulus, limbs)
        else:
            r1 = montmul(r0, r1, modulus, limbs)
            r0 = montmul(r0, r0, modulus, limbs)

    # Leave the Montgomery domain
    return montmul(r0, 1, modulus, limbs), False


def streamed_beats(result_beats, fault_beat=None):
    # Zero every beat from a stream fault on, keeping the count
    if fault_beat is None:
        return list(result_beats)
    return [beat if index < fault_beat else 0 for index, beat in enumerate(result_beats)]


def multiply_cycles(oplen, elements):
    limbs = limb_count(oplen)
    passes = -(-limbs // elements)
    return passes * pass_interval(oplen) + limbs // 2 + 12 * elements + 40


def pass_interval(oplen):
    return limb_count(oplen) + 6


def job_cycles(oplen, explen, elements, replays=0):
    limbs = limb_count(oplen)
    clean = (2 * explen + 3) * multiply_cycles(oplen, elements) + limbs // 2 + 64
    return clean + replays * 2 * pass_interval(oplen)


def random_below(rng, limit):
    while True:
        value = rng.getrandbits(limit.bit_length())
        if value < limit:
            return value


def random_operands(rng, oplen, explen):
    bits = LIMB_BITS * limb_count(oplen)
    modulus = rng.getrandbits(bits) | (1 << (bits - 1)) | 1
    base = random_below(rng, modulus)
    exponent = rng.getrandbits(explen) | (1 << (explen - 1))
    return modulus, base, exponent


def r2_of(modulus, oplen):
    return pow(2, 2 * LIMB_BITS * limb_count(oplen), modulus)


def main():
    parser = argparse.ArgumentParser(description="Jericho-PKE exponentiation and cycle count")
    parser.add_argument("--oplen", type=int, default=1, choices=range(1, 5))
    parser.add_argument("--explen", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--modulus", type=lambda text: int(text, 16))
    parser.add_argument("--base", type=lambda text: int(text, 16))
    parser.add_argument("--exponent", type=lambda text: int(text, 16))
    options = parser.parse_args()
    if not 1 <= options.explen <= 4096:
        parser.error("--explen must be 1 to 4096")

    # Draw operands, then apply any given on the command line
    modulus, base, exponent = random_operands(random.Random(options.seed), options.oplen, options.explen)
    if options.modulus is not None:
        modulus = options.modulus
    if options.base is not None:
        base = options.base
    if options.exponent is not None:
        exponent = options.exponent
    r2 = r2_of(modulus, options.oplen) if modulus else 0

    result, error = exponentiate(modulus, r2, base, exponent, options.oplen, options.explen)
    print(f"modulus  {modulus:x}")
    print(f"r2       {r2:x}")
    print(f"base     {base:x}")
    print(f"exponent {exponent:x}")
    print(f"result   {result:x}")
    print(f"error    {int(error)}")
    for elements in ELEMENT_COUNTS:
        print(f"cycles NE={elements} {job_cycles(options.oplen, options.explen, elements)}")


if __name__ == "__main__":
    main()
