#!/usr/bin/env python3
# ==================================================================
# gen_fp_vectors.py : adder lane and BF16 rounding test vectors
# ==================================================================

import argparse
import pathlib

import numpy as np

SEED = 20240601
RANDOM_LANE = 20000
RANDOM_ROUND = 5000

QUIET_NAN_32 = 0x7FC00000
QUIET_NAN_16 = 0x7FC0


# ------------------------------------------------------------------
# references
# ------------------------------------------------------------------

def fp32_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def fp32_value(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def is_nan32(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def lane_expected(addend, total):
    with np.errstate(all="ignore"):
        result = fp32_bits(fp32_value(addend << 16) + fp32_value(total))
    if is_nan32(result):
        return QUIET_NAN_32
    return result


def bf16_as_float(bits):
    return float(fp32_value(bits << 16))


def round_expected(value):
    """Nearest BF16 by comparing exact float64 distances, ties to the even code."""
    if is_nan32(value):
        return QUIET_NAN_16
    sign = value & 0x80000000
    magnitude = value & 0x7FFFFFFF
    below = magnitude >> 16
    exact = float(fp32_value(magnitude))
    if exact == bf16_as_float(below):
        return (sign >> 16) | below
    above = below + 1
    # Above the largest finite code, the next step is the one that infinity replaces.
    value_above = 2.0 ** 128 if above == 0x7F80 else bf16_as_float(above)
    distance_below = exact - bf16_as_float(below)
    distance_above = value_above - exact
    if distance_below < distance_above:
        chosen = below
    elif distance_above < distance_below:
        chosen = above
    else:
        chosen = below if below % 2 == 0 else above
    return (sign >> 16) | chosen


# ------------------------------------------------------------------
# operand classes
# ------------------------------------------------------------------

def special_fp32():
    values = [
        0x00000000, 0x80000000,
        0x00000001, 0x80000001, 0x00000002, 0x007FFFFF, 0x807FFFFF, 0x00400000,
        0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
        0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000, 0xC0000000,
        0x7F7FFFFF, 0xFF7FFFFF, 0x7F7F0000, 0x7F000000, 0xFF000000,
        0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FFFFFFF, 0x7FA00000,
        0x33800000, 0x34000000, 0x4B800000, 0xCB800000, 0x01000000, 0x00010000,
    ]
    return values


def special_bf16():
    values = [
        0x0000, 0x8000,
        0x0001, 0x8001, 0x007F, 0x807F, 0x0040,
        0x0080, 0x8080, 0x0081,
        0x3F80, 0xBF80, 0x3F81, 0x3F7F, 0x4000, 0xC000,
        0x7F7F, 0xFF7F, 0x7F00, 0xFF00,
        0x7F80, 0xFF80,
        0x7FC0, 0xFFC0, 0x7F81, 0xFF81, 0x7FFF,
        0x3380, 0x3400, 0x4B80, 0xCB80, 0x0100,
    ]
    return values


def lane_cases(rng):
    cases = []

    # every special pair
    for addend in special_bf16():
        for total in special_fp32():
            cases.append((addend, total))

    # exact cancellation of both orders and signs
    for _ in range(500):
        addend = int(rng.integers(0, 0x7F80))
        total = (addend << 16) ^ 0x80000000
        cases.append((addend, total))
        cases.append((addend ^ 0x8000, addend << 16))

    # near cancellation, one unit of the sum apart
    for _ in range(1000):
        addend = int(rng.integers(0, 0x7F80))
        step = int(rng.integers(-3, 4))
        total = ((addend << 16) + step) & 0x7FFFFFFF
        if (total >> 23) == 0xFF:
            continue
        cases.append((addend ^ 0x8000, total))

    # exponents close together, where normalisation and rounding are busiest
    for _ in range(4000):
        exponent = int(rng.integers(0, 256))
        offset = int(rng.integers(-26, 27))
        sum_exponent = min(max(exponent + offset, 0), 254)
        addend = (int(rng.integers(0, 2)) << 15) | (min(exponent, 254) << 7) | int(rng.integers(0, 128))
        total = (int(rng.integers(0, 2)) << 31) | (sum_exponent << 23) | int(rng.integers(0, 1 << 23))
        cases.append((addend, total))

    # ties for rounding: sum bits below the addend's scale set to exactly half a unit
    for _ in range(1000):
        exponent = int(rng.integers(1, 240))
        shift = int(rng.integers(1, 9))
        addend = (int(rng.integers(0, 2)) << 15) | ((exponent + 24) << 7) | int(rng.integers(0, 128))
        total = (int(rng.integers(0, 2)) << 31) | (exponent << 23) | (int(rng.integers(0, 1 << 23)) >> shift << shift)
        cases.append((addend, total))

    # subnormal operands and results
    for _ in range(1500):
        addend = (int(rng.integers(0, 2)) << 15) | int(rng.integers(0, 0x100))
        total = (int(rng.integers(0, 2)) << 31) | int(rng.integers(0, 0x01000000))
        cases.append((addend, total))

    # overflow to infinity
    for _ in range(500):
        sign = int(rng.integers(0, 2))
        addend = (sign << 15) | (0xFE << 7) | int(rng.integers(0, 128))
        total = (sign << 31) | (int(rng.integers(0xF0, 0xFF)) << 23) | int(rng.integers(0, 1 << 23))
        cases.append((addend, total))

    # uniform random bit patterns
    for _ in range(RANDOM_LANE):
        cases.append((int(rng.integers(0, 1 << 16)), int(rng.integers(0, 1 << 32))))

    return cases


def round_cases(rng):
    cases = list(special_fp32())
    for low in (0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFF):
        for high in (0x0000, 0x0001, 0x007F, 0x0080, 0x3F80, 0x3F81, 0x7F7F, 0x7F7E, 0x7F80, 0x7FC0):
            for sign in (0x0000, 0x8000):
                cases.append(((sign | high) << 16) | low)
    for _ in range(RANDOM_ROUND):
        cases.append(int(rng.integers(0, 1 << 32)))
    for _ in range(RANDOM_ROUND):
        cases.append((int(rng.integers(0, 1 << 16)) << 16) | 0x8000)
    return cases


# ------------------------------------------------------------------
# output
# ------------------------------------------------------------------

def write(path, header, lines):
    with open(path, "w") as handle:
        handle.write(f"// Generated by tests/unit/gen_fp_vectors.py. {header}\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[1] / "cases"))
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    rng = np.random.default_rng(SEED)

    lane_lines = [f"{a:04X}_{b:08X}_{lane_expected(a, b):08X}" for a, b in lane_cases(rng)]
    write(out / "fp_lane_vectors.hex", "Columns: BF16 addend, FP32 sum, expected FP32.", lane_lines)

    round_lines = [f"{v:08X}_{round_expected(v):04X}" for v in round_cases(rng)]
    write(out / "round_bf16_vectors.hex", "Columns: FP32 value, expected BF16.", round_lines)

    print(f"fp_lane_vectors {len(lane_lines)} round_bf16_vectors {len(round_lines)}")


if __name__ == "__main__":
    main()
