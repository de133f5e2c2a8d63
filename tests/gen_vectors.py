#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py   testbench vectors from the reference model
# ============================================================================
#
# Every vector file holds one vector a line as a single hex word for
# $readmemh, fields packed from the most significant end in the order of the
# tables below. Wide values keep bit 0 at the least significant end, so line
# byte j is data[8j+7:8j] and DFI beat b of a half is half[40b+39:40b].
# The header of each file repeats its table with the bit range of every field.

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ecc_model as ecc  # noqa: E402

SEED        = 0x0ECC0001
OUTPUT_DIR  = ROOT / "tests" / "cases"
ALL_ENABLES = (1 << ecc.LINE_BYTES) - 1

# ============================================================================
# Field layouts
# ============================================================================

ENCODE_FIELDS = (
    ("address",       32, "address A[31:0]"),
    ("poison",         4, "1 for a poisoned line, else 0"),
    ("wr_map",        40, "write map, lane n source symbol at [4n+3:4n]"),
    ("data",         512, "line bytes, byte j at [8j+7:8j]"),
    ("dfi_half0",    320, "expected wrdata of half 0 (codewords 0-3)"),
    ("dfi_half1",    320, "expected wrdata of half 1 (codewords 4-7)"),
)

DECODE_FIELDS = (
    ("address",       32, "expected address A[31:0] of the descriptor"),
    ("rd_map",        40, "read map, symbol i lane at [4i+3:4i]"),
    ("dfi_half0",    320, "rddata of half 0 as received"),
    ("dfi_half1",    320, "rddata of half 1 as received"),
    ("class",          4, "line class (0 clean, 1 corrected, 2 uncorrectable, 3 address error)"),
    ("device",         4, "device of a class 1 line, else 0 (not compared)"),
    ("cw_mask",        8, "bit k set when codeword k is not clean"),
    ("data",         512, "line bytes for class 0 and 1, else 0 (not compared)"),
)

MERGE_FIELDS = (
    ("op",             4, "1 WRITE, 2 MERGE"),
    ("address",       32, "address A[31:0] of the descriptor"),
    ("rd_map",        40, "read map"),
    ("wr_map",        40, "write map, the inverse of rd_map"),
    ("read_half0",   320, "MERGE rddata of half 0 as received, zero for WRITE"),
    ("read_half1",   320, "MERGE rddata of half 1 as received, zero for WRITE"),
    ("buffered",     512, "write buffer bytes, byte j at [8j+7:8j]"),
    ("enables",       64, "byte enables, bit j for byte j"),
    ("write_half0",  320, "expected wrdata of half 0"),
    ("write_half1",  320, "expected wrdata of half 1"),
)

# ============================================================================
# Random helpers
# ============================================================================


def random_line(rng):
    return rng.getrandbits(8 * ecc.LINE_BYTES).to_bytes(ecc.LINE_BYTES, "little")


def random_map(rng):
    entries = list(range(ecc.LANES))
    rng.shuffle(entries)
    return ecc.pack_map(entries)


def random_value(rng):
    return rng.randrange(1, 256)


def alternate_map(rng, index):
    return ecc.IDENTITY_MAP if index % 2 == 0 else random_map(rng)


def stored_line(line, address, read_map, poison=False):
    return ecc.encode_line(line, address, ecc.inverse_map(read_map), poison)


def add_errors(halves, read_map, errors):
    """Errors are (codeword, symbol position, value) and land on the lane the read map names."""
    half0, half1 = halves
    for codeword, position, value in errors:
        lane = ecc.map_entry(read_map, position)
        half0, half1 = ecc.inject_error(half0, half1, codeword, lane, value)
    return half0, half1


def single_bit_change(rng, address):
    return address ^ (1 << rng.randrange(ecc.ADDRESS_BITS))


# ============================================================================
# Encode vectors
# ============================================================================


def encode_vector(line, address, write_map, poison):
    half0, half1 = ecc.encode_line(line, address, write_map, poison)
    return {
        "address":   address,
        "poison":    int(poison),
        "wr_map":    write_map,
        "data":      ecc.line_to_int(line),
        "dfi_half0": half0,
        "dfi_half1": half1,
    }


def encode_vectors(rng):
    groups = []
    ones = bytes([0xFF] * ecc.LINE_BYTES)
    zeros = bytes(ecc.LINE_BYTES)
    ramp = bytes(range(ecc.LINE_BYTES))

    fixed = [
        encode_vector(zeros, 0x00000000, ecc.IDENTITY_MAP, False),
        encode_vector(ones, 0xFFFFFFFF, ecc.IDENTITY_MAP, False),
        encode_vector(zeros, 0xFFFFFFFF, ecc.IDENTITY_MAP, False),
        encode_vector(ones, 0x00000000, ecc.IDENTITY_MAP, False),
        encode_vector(zeros, 0x00000000, ecc.IDENTITY_MAP, True),
        encode_vector(ones, 0xFFFFFFFF, ecc.IDENTITY_MAP, True),
        encode_vector(ramp, ecc.pack_address(1, 2, 3, 0x12345, 0x56), ecc.IDENTITY_MAP, False),
        encode_vector(ramp, ecc.pack_address(1, 2, 3, 0x12345, 0x56), 0x0123456789, False),
    ]
    groups.append(("fixed lines, identity and reversed maps", fixed))

    groups.append(("random lines, identity map", [
        encode_vector(random_line(rng), rng.getrandbits(32), ecc.IDENTITY_MAP, index % 4 == 3)
        for index in range(16)]))

    groups.append(("random lines, permuted maps", [
        encode_vector(random_line(rng), rng.getrandbits(32), random_map(rng), index % 4 == 3)
        for index in range(36)]))

    unused = []
    for index in range(4):
        entries = [ecc.map_entry(random_map(rng), n) for n in range(ecc.LANES)]
        entries[rng.randrange(ecc.LANES)] = 0xA + index
        unused.append(encode_vector(random_line(rng), rng.getrandbits(32), ecc.pack_map(entries), index == 3))
    groups.append(("write map with a lane above 9 (driven zero)", unused))

    return groups


# ============================================================================
# Decode vectors
# ============================================================================


def decode_vector(address, read_map, halves):
    result = ecc.decode_line(halves[0], halves[1], address, read_map)
    exact = result.line_class in (ecc.CLEAN, ecc.CORRECTED)
    vector = {
        "address":   address,
        "rd_map":    read_map,
        "dfi_half0": halves[0],
        "dfi_half1": halves[1],
        "class":     result.line_class,
        "device":    result.device if result.line_class == ecc.CORRECTED else 0,
        "cw_mask":   result.codeword_mask,
        "data":      ecc.line_to_int(result.data) if exact else 0,
    }
    return vector, result


def double_error_outcome(rng, wanted):
    """Search for a double symbol error in one codeword whose codeword class is wanted."""
    while True:
        first, second = rng.sample(range(ecc.STORED_SYMBOLS), 2)
        values = (random_value(rng), random_value(rng))
        status, device = ecc.locate(values[0] ^ values[1],
                                    ecc.gf_mul(values[0], ecc.alpha_power(first))
                                    ^ ecc.gf_mul(values[1], ecc.alpha_power(second)))
        if status == wanted:
            return [(first, values[0]), (second, values[1])], device


def decode_vectors(rng):
    groups = []

    def case(address, read_map, line, written=None, poison=False, errors=()):
        halves = stored_line(line, address if written is None else written, read_map, poison)
        return decode_vector(address, read_map, add_errors(halves, read_map, errors))[0]

    # clean lines
    zeros = bytes(ecc.LINE_BYTES)
    ones = bytes([0xFF] * ecc.LINE_BYTES)
    clean = [
        case(0x00000000, ecc.IDENTITY_MAP, zeros),
        case(0xFFFFFFFF, ecc.IDENTITY_MAP, ones),
    ]
    clean += [case(rng.getrandbits(32), alternate_map(rng, index), random_line(rng)) for index in range(10)]
    groups.append(("clean lines", clean))

    # failed device, one value in all eight codewords
    failed = []
    for position in range(ecc.STORED_SYMBOLS):
        for index in range(2):
            value = random_value(rng)
            errors = [(k, position, value) for k in range(ecc.CODEWORDS)]
            failed.append(case(rng.getrandbits(32), alternate_map(rng, index), random_line(rng), errors=errors))
    groups.append(("failed device, same value in every codeword", failed))

    # one device, errors in some codewords
    partial = []
    for position in range(ecc.STORED_SYMBOLS):
        for index in range(2):
            codewords = rng.sample(range(ecc.CODEWORDS), rng.randrange(1, ecc.CODEWORDS))
            errors = [(k, position, random_value(rng)) for k in sorted(codewords)]
            partial.append(case(rng.getrandbits(32), alternate_map(rng, index + 1), random_line(rng),
                                errors=errors))
    groups.append(("one device, values differing by codeword", partial))

    # misdirected reads
    single = []
    for bit in range(ecc.ADDRESS_BITS):
        address = rng.getrandbits(32)
        single.append(case(address, alternate_map(rng, bit), random_line(rng), written=address ^ (1 << bit)))
    groups.append(("single-bit address change, every bit", single))

    multi = []
    for index in range(6):
        address = rng.getrandbits(32)
        written = address ^ (rng.getrandbits(32) | (1 << index))
        multi.append(case(address, alternate_map(rng, index), random_line(rng), written=written))
    groups.append(("multi-bit address change", multi))

    # two symbol errors in one codeword
    double = []
    for wanted in (ecc.UNCORRECTABLE, ecc.CORRECTED, ecc.ADDRESS_ERROR):
        for index in range(7 if wanted != ecc.ADDRESS_ERROR else 6):
            pair, _ = double_error_outcome(rng, wanted)
            codeword = rng.randrange(ecc.CODEWORDS)
            errors = [(codeword, position, value) for position, value in pair]
            double.append(case(rng.getrandbits(32), alternate_map(rng, index), random_line(rng), errors=errors))
    groups.append(("two symbol errors in one codeword (uncorrectable, miscorrected, located to 10)", double))

    equal = []
    for index in range(6):
        first, second = rng.sample(range(ecc.STORED_SYMBOLS), 2)
        value = random_value(rng)
        codeword = rng.randrange(ecc.CODEWORDS)
        errors = [(codeword, first, value), (codeword, second, value)]
        equal.append(case(rng.getrandbits(32), alternate_map(rng, index), random_line(rng), errors=errors))
    groups.append(("one value on two devices of one codeword (S0 zero)", equal))

    beside = []
    for index in range(8):
        position = rng.randrange(ecc.STORED_SYMBOLS)
        codewords = rng.sample(range(ecc.CODEWORDS), 3)
        pair, _ = double_error_outcome(rng, ecc.UNCORRECTABLE)
        errors = [(k, position, random_value(rng)) for k in codewords[:2]]
        errors += [(codewords[2], symbol, value) for symbol, value in pair]
        beside.append(case(rng.getrandbits(32), alternate_map(rng, index), random_line(rng), errors=errors))
    groups.append(("corrected device beside an uncorrectable codeword", beside))

    # two devices in different codewords
    two_devices = []
    for index in range(10):
        first, second = rng.sample(range(ecc.STORED_SYMBOLS), 2)
        codewords = rng.sample(range(ecc.CODEWORDS), 2)
        errors = [(codewords[0], first, random_value(rng)), (codewords[1], second, random_value(rng))]
        two_devices.append(case(rng.getrandbits(32), alternate_map(rng, index), random_line(rng), errors=errors))
    groups.append(("two devices corrected in different codewords", two_devices))

    # failed device and a miscorrected double error
    hidden = []
    for index in range(10):
        failed_position = index
        while True:
            pair, device = double_error_outcome(rng, ecc.CORRECTED)
            if pair[0][0] == failed_position and device != failed_position:
                break
        codeword = rng.randrange(ecc.CODEWORDS)
        errors = [(k, failed_position, pair[0][1]) for k in range(ecc.CODEWORDS)]
        errors.append((codeword, pair[1][0], pair[1][1]))
        hidden.append(case(rng.getrandbits(32), alternate_map(rng, index), random_line(rng), errors=errors))
    groups.append(("failed device with a second device miscorrecting one codeword", hidden))

    # failed device and misdirected read
    misdirected = []
    for index in range(20):
        position = index % ecc.STORED_SYMBOLS
        value = random_value(rng)
        address = rng.getrandbits(32)
        errors = [(k, position, value) for k in range(ecc.CODEWORDS)]
        misdirected.append(case(address, alternate_map(rng, index), random_line(rng),
                                written=single_bit_change(rng, address), errors=errors))
    groups.append(("failed device with a single-bit address change", misdirected))

    # poison
    poison = [case(rng.getrandbits(32), alternate_map(rng, index), random_line(rng), poison=True)
              for index in range(10)]
    groups.append(("poisoned lines", poison))

    poison_failed = []
    for index in range(10):
        value = random_value(rng)
        errors = [(k, index, value) for k in range(ecc.CODEWORDS)]
        poison_failed.append(case(rng.getrandbits(32), alternate_map(rng, index), random_line(rng),
                                  poison=True, errors=errors))
    groups.append(("poisoned lines with a failed device", poison_failed))

    poison_address = []
    for index in range(6):
        address = rng.getrandbits(32)
        poison_address.append(case(address, alternate_map(rng, index), random_line(rng),
                                   written=single_bit_change(rng, address), poison=True))
    groups.append(("poisoned lines read at a single-bit address change", poison_address))

    # address error ahead of other classes
    precedence = []
    for index in range(6):
        address = rng.getrandbits(32)
        written = single_bit_change(rng, address)
        differing = ecc.address_hash(address) ^ ecc.address_hash(written)
        intact = [k for k in range(ecc.CODEWORDS) if (differing >> (8 * k)) & 0xFF == 0]
        errors = [(rng.choice(intact), rng.randrange(ecc.STORED_SYMBOLS), random_value(rng))]
        if index % 2:
            pair, _ = double_error_outcome(rng, ecc.UNCORRECTABLE)
            codeword = rng.choice([k for k in intact if k != errors[0][0]])
            errors += [(codeword, position, value) for position, value in pair]
        precedence.append(case(address, alternate_map(rng, index), random_line(rng), written=written,
                               errors=errors))
    groups.append(("address error with device errors in other codewords", precedence))

    # read map with a symbol above 9
    unused = []
    for index, unused_lane in enumerate((0xA, 0xC, 0xE, 0xF)):
        permutation = random_map(rng) if index else ecc.IDENTITY_MAP
        position = (3 * index + 2) % ecc.STORED_SYMBOLS
        entries = [ecc.map_entry(permutation, i) for i in range(ecc.LANES)]
        entries[position] = unused_lane
        address = rng.getrandbits(32)
        halves = ecc.encode_line(random_line(rng), address, ecc.inverse_map(permutation))
        unused.append(decode_vector(address, ecc.pack_map(entries), halves)[0])
    groups.append(("read map with a symbol above 9 (zero nibble)", unused))

    return groups


def covered_decode_vectors(rng):
    groups = decode_vectors(rng)
    vectors = [vector for _, members in groups for vector in members]
    classes = {vector["class"] for vector in vectors}
    devices = {vector["device"] for vector in vectors if vector["class"] == ecc.CORRECTED}
    if classes != {ecc.CLEAN, ecc.CORRECTED, ecc.UNCORRECTABLE, ecc.ADDRESS_ERROR}:
        raise RuntimeError(f"decode vectors cover classes {sorted(classes)} only")
    if devices != set(range(ecc.STORED_SYMBOLS)):
        raise RuntimeError(f"corrected decode vectors cover devices {sorted(devices)} only")
    return groups


# ============================================================================
# Merge vectors
# ============================================================================


def merge_vector(rng, op, read_map, read_class=None, read_errors=(), misdirected=False, poison=False,
                 enables=None):
    address = rng.getrandbits(32)
    write_map = ecc.inverse_map(read_map)
    buffered = random_line(rng)
    if enables is None:
        enables = rng.getrandbits(64)

    read_halves = (0, 0)
    read_result = None
    if op == ecc.OP_MERGE:
        written = single_bit_change(rng, address) if misdirected else address
        read_halves = add_errors(stored_line(random_line(rng), written, read_map, poison), read_map, read_errors)
        read_result = ecc.decode_line(read_halves[0], read_halves[1], address, read_map)
        if read_result.line_class != read_class:
            raise RuntimeError(f"MERGE read line is class {read_result.line_class}, not {read_class}")
        if read_result.poisoned and enables != ALL_ENABLES:
            raise RuntimeError("a poisoned MERGE is exact only with every byte enabled")

    half0, half1 = ecc.write_line(op, address, buffered, enables, write_map, read_result)
    return {
        "op":          op,
        "address":     address,
        "rd_map":      read_map,
        "wr_map":      write_map,
        "read_half0":  read_halves[0],
        "read_half1":  read_halves[1],
        "buffered":    ecc.line_to_int(buffered),
        "enables":     enables,
        "write_half0": half0,
        "write_half1": half1,
    }


def merge_vectors(rng):
    groups = []
    fixed_enables = (0, ALL_ENABLES, 0x00000000FFFFFFFF, 0x5555555555555555)

    writes = [merge_vector(rng, ecc.OP_WRITE, alternate_map(rng, index), enables=enables)
              for index, enables in enumerate(fixed_enables)]
    writes += [merge_vector(rng, ecc.OP_WRITE, alternate_map(rng, index)) for index in range(8)]
    groups.append(("WRITE", writes))

    clean = [merge_vector(rng, ecc.OP_MERGE, alternate_map(rng, index), ecc.CLEAN, enables=enables)
             for index, enables in enumerate(fixed_enables)]
    clean += [merge_vector(rng, ecc.OP_MERGE, alternate_map(rng, index), ecc.CLEAN) for index in range(12)]
    groups.append(("MERGE of a clean read line", clean))

    corrected = []
    for index in range(12):
        position = index % ecc.STORED_SYMBOLS
        codewords = range(ecc.CODEWORDS) if index % 2 else [rng.randrange(ecc.CODEWORDS)]
        errors = [(k, position, random_value(rng)) for k in codewords]
        corrected.append(merge_vector(rng, ecc.OP_MERGE, alternate_map(rng, index), ecc.CORRECTED,
                                      read_errors=errors))
    groups.append(("MERGE of a corrected read line", corrected))

    poisoned = []
    for index in range(8):
        kind = index % 4
        errors = []
        if kind == 2:
            pair, _ = double_error_outcome(rng, ecc.UNCORRECTABLE)
            errors = [(rng.randrange(ecc.CODEWORDS), position, value) for position, value in pair]
        read_class = ecc.ADDRESS_ERROR if kind == 1 else ecc.UNCORRECTABLE
        poisoned.append(merge_vector(rng, ecc.OP_MERGE, alternate_map(rng, index), read_class,
                                     read_errors=errors, misdirected=kind == 1, poison=kind in (0, 3),
                                     enables=ALL_ENABLES))
    groups.append(("MERGE of a poisoned read line, every byte enabled", poisoned))

    return groups


# ============================================================================
# File output
# ============================================================================


def format_vector(fields, vector):
    digits = []
    for name, bits, _ in fields:
        value = vector[name]
        if not 0 <= value < (1 << bits):
            raise ValueError(f"field {name} value {value:#x} does not fit in {bits} bits")
        digits.append(f"{value:0{bits // 4}x}")
    return "".join(digits)


def render(file_name, title, seed, fields, groups):
    width = sum(bits for _, bits, _ in fields)
    count = sum(len(members) for _, members in groups)

    lines = [
        "// " + "=" * 76,
        f"// {file_name}   {title}",
        "// " + "=" * 76,
        f"// Generated by tests/gen_vectors.py with seed {seed:#010x}. Do not edit.",
        f"// {count} vectors, one a line, each a {width}-bit word of {width // 4} hex digits.",
        "// Fields from the most significant end:",
        "//   field          bits   word bits       meaning",
    ]
    high = width - 1
    for name, bits, meaning in fields:
        span = f"[{high}:{high - bits + 1}]"
        lines.append(f"//   {name:<13}{bits:>5}   {span:<15} {meaning}")
        high -= bits

    lines.append("// Vector groups:")
    first = 0
    for name, members in groups:
        lines.append(f"//   {first:>4} to {first + len(members) - 1:>4}   {name}")
        first += len(members)

    for _, members in groups:
        lines += [format_vector(fields, vector) for vector in members]
    return "\n".join(lines) + "\n"


def generate(output_dir):
    output_dir = pathlib.Path(output_dir)
    output_dir.mkdir(parents=True, exist_ok=True)

    # One seed per file, so that a change to one set leaves the others as they are
    files = {
        "encode.hex": ("line encode vectors", SEED, ENCODE_FIELDS, encode_vectors),
        "decode.hex": ("read line decode vectors", SEED + 1, DECODE_FIELDS, covered_decode_vectors),
        "merge.hex":  ("WRITE and MERGE write data vectors", SEED + 2, MERGE_FIELDS, merge_vectors),
    }
    written = []
    for file_name, (title, seed, fields, build) in files.items():
        path = output_dir / file_name
        path.write_text(render(file_name, title, seed, fields, build(random.Random(seed))))
        written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--out", default=str(OUTPUT_DIR), help="output folder (default tests/cases)")
    arguments = parser.parse_args()
    for path in generate(arguments.out):
        print(path)


if __name__ == "__main__":
    main()
