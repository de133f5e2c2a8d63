# ============================================================================
# test_ecc_model.py   checks of the reference model and vectors
# ============================================================================

import filecmp
import importlib.util
import itertools
import pathlib
import random

import pytest

import ecc_model as ecc

ROOT = pathlib.Path(__file__).resolve().parent.parent
VECTOR_FILES = ("encode.hex", "decode.hex", "merge.hex")


def random_line(rng):
    return rng.getrandbits(512).to_bytes(64, "little")


def random_map(rng):
    entries = list(range(10))
    rng.shuffle(entries)
    return ecc.pack_map(entries)


def not_identity_map(rng):
    while True:
        value = random_map(rng)
        if value != ecc.IDENTITY_MAP:
            return value


def failed_device(codewords, position, value):
    return [[symbol ^ value if i == position else symbol for i, symbol in enumerate(symbols)]
            for symbols in codewords]


# ============================================================================
# Field
# ============================================================================

def test_alpha_powers():
    expected = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1D, 0x3A, 0x74]
    assert [ecc.alpha_power(i) for i in range(11)] == expected
    assert ecc.CHECK_DIVISOR == 0x27
    assert ecc.alpha_power(255) == 1
    assert len({ecc.alpha_power(i) for i in range(255)}) == 255


def test_field_multiply_and_divide():
    for a in range(1, 256):
        inverse = ecc.gf_div(1, a)
        assert ecc.gf_mul(a, inverse) == 1
    rng = random.Random(1)
    for _ in range(2000):
        a, b, c = (rng.randrange(256) for _ in range(3))
        assert ecc.gf_mul(a, b) == ecc.gf_mul(b, a)
        assert ecc.gf_mul(a, b ^ c) == ecc.gf_mul(a, b) ^ ecc.gf_mul(a, c)
    with pytest.raises(ZeroDivisionError):
        ecc.gf_div(5, 0)


# ============================================================================
# Address and hash
# ============================================================================

def formula_column(j):
    first = 8 * (j % 8) + j // 8
    second = 8 * ((j + 1 + j // 8) % 8) + 4 + j // 8
    return (1 << first) | (1 << second)


def test_hash_columns_follow_formula():
    assert len(ecc.HASH_COLUMNS) == 32
    assert list(ecc.HASH_COLUMNS) == [formula_column(j) for j in range(32)]


def test_hash_full_column_rank():
    pivots = {}
    for column in ecc.HASH_COLUMNS:
        while column:
            top = column.bit_length() - 1
            if top not in pivots:
                pivots[top] = column
                break
            column ^= pivots[top]
        assert column, "a column is a sum of earlier columns"
    assert len(pivots) == 32


def test_hash_columns_touch_two_bytes():
    for column in ecc.HASH_COLUMNS:
        assert bin(column).count("1") == 2
        touched = {k for k in range(8) if (column >> (8 * k)) & 0xFF}
        assert len(touched) == 2


def test_address_hash_is_linear():
    rng = random.Random(2)
    assert ecc.address_hash(0) == 0
    for _ in range(200):
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        assert ecc.address_hash(a ^ b) == ecc.address_hash(a) ^ ecc.address_hash(b)
    with pytest.raises(ValueError):
        ecc.address_hash(1 << 32)


def test_address_packing():
    assert ecc.pack_address(3, 0, 0, 0, 0) == 0xC0000000
    assert ecc.pack_address(0, 7, 0, 0, 0) == 0x38000000
    assert ecc.pack_address(0, 0, 3, 0, 0) == 0x06000000
    assert ecc.pack_address(0, 0, 0, 0x3FFFF, 0) == 0x01FFFF80
    assert ecc.pack_address(0, 0, 0, 0, 0x7F) == 0x0000007F
    assert ecc.pack_address(3, 7, 3, 0x3FFFF, 0x7F) == 0xFFFFFFFF

    fields = {"rank": 2, "bank_group": 5, "bank": 1, "row": 0x2468A, "column": 0x35}
    assert ecc.unpack_address(ecc.pack_address(**fields)) == fields

    with pytest.raises(ValueError):
        ecc.pack_address(0, 8, 0, 0, 0)
    with pytest.raises(ValueError):
        ecc.pack_address(0, 0, 0, 1 << 18, 0)


# ============================================================================
# Codeword
# ============================================================================

def test_encoded_codeword_has_zero_syndromes():
    rng = random.Random(3)
    for _ in range(2000):
        data = [rng.randrange(256) for _ in range(8)]
        address_symbol = rng.randrange(256)
        symbols = ecc.encode_codeword(data, address_symbol)
        assert symbols[:8] == data
        assert ecc.syndromes(symbols, address_symbol) == (0, 0)


def test_poison_constants_give_distinct_s1():
    seen = set()
    for k in range(8):
        symbols = ecc.encode_codeword([0x5A] * 8, 0x33, ecc.poison_constant(k))
        s0, s1 = ecc.syndromes(symbols, 0x33)
        assert s0 == 0
        assert s1 == ecc.gf_mul(k + 1, 0x27)
        assert ecc.locate(s0, s1) == (ecc.UNCORRECTABLE, None)
        seen.add(s1)
    assert len(seen) == 8


def test_locate_table():
    assert ecc.locate(0, 0) == (ecc.CLEAN, None)
    assert ecc.locate(0, 7) == (ecc.UNCORRECTABLE, None)
    assert ecc.locate(7, 0) == (ecc.UNCORRECTABLE, None)
    for s0 in (1, 0x80, 0xFF):
        for j in range(10):
            assert ecc.locate(s0, ecc.gf_mul(s0, ecc.alpha_power(j))) == (ecc.CORRECTED, j)
        assert ecc.locate(s0, ecc.gf_mul(s0, ecc.alpha_power(10))) == (ecc.ADDRESS_ERROR, None)
        for j in range(11, 255):
            assert ecc.locate(s0, ecc.gf_mul(s0, ecc.alpha_power(j))) == (ecc.UNCORRECTABLE, None)


def test_line_class_precedence():
    def result(status, device=None):
        return ecc.CodewordResult(status, device, ())

    clean = result(ecc.CLEAN)
    fixed3 = result(ecc.CORRECTED, 3)
    fixed5 = result(ecc.CORRECTED, 5)
    broken = result(ecc.UNCORRECTABLE)
    moved = result(ecc.ADDRESS_ERROR)

    assert ecc.classify_line([clean] * 8) == (ecc.CLEAN, None)
    assert ecc.classify_line([clean] * 7 + [fixed3]) == (ecc.CORRECTED, 3)
    assert ecc.classify_line([fixed3] * 8) == (ecc.CORRECTED, 3)
    assert ecc.classify_line([fixed3] + [clean] * 6 + [fixed5]) == (ecc.UNCORRECTABLE, None)
    assert ecc.classify_line([fixed3] * 7 + [broken]) == (ecc.UNCORRECTABLE, None)
    assert ecc.classify_line([broken] * 7 + [moved]) == (ecc.ADDRESS_ERROR, None)
    assert ecc.classify_line([fixed3, fixed5] + [clean] * 5 + [moved]) == (ecc.ADDRESS_ERROR, None)


# ============================================================================
# Line round trip and bit layout
# ============================================================================

def test_round_trip_with_map_pairs():
    rng = random.Random(4)
    for _ in range(300):
        line = random_line(rng)
        address = rng.getrandbits(32)
        read_map = not_identity_map(rng)
        write_map = ecc.inverse_map(read_map)
        half0, half1 = ecc.encode_line(line, address, write_map)
        assert half0 < (1 << 320) and half1 < (1 << 320)

        result = ecc.decode_line(half0, half1, address, read_map)
        assert result.line_class == ecc.CLEAN
        assert result.codeword_classes == (ecc.CLEAN,) * 8
        assert result.codeword_mask == 0
        assert result.device is None
        assert result.data == line


def test_identity_map_bit_layout():
    line = bytes(range(64))
    address = 0x12345678
    codewords = ecc.encode_symbols(line, address)
    half0, half1 = ecc.encode_line(line, address)
    for k in range(8):
        half = (half0, half1)[k // 4]
        for lane in range(10):
            low_beat = (half >> (40 * (2 * (k % 4)))) & ((1 << 40) - 1)
            high_beat = (half >> (40 * (2 * (k % 4) + 1))) & ((1 << 40) - 1)
            symbol = ((low_beat >> (4 * lane)) & 0xF) | (((high_beat >> (4 * lane)) & 0xF) << 4)
            assert symbol == codewords[k][lane]


def test_inverse_map_rejects_non_permutation():
    with pytest.raises(ValueError):
        ecc.inverse_map(0x9876543211)
    assert ecc.inverse_map(ecc.IDENTITY_MAP) == ecc.IDENTITY_MAP


def test_read_map_above_nine_gives_zero_nibble():
    rng = random.Random(6)
    line = random_line(rng)
    address = rng.getrandbits(32)
    halves = ecc.encode_line(line, address)
    reference = ecc.dfi_to_symbols(*halves)
    for position in range(10):
        for unused in range(10, 16):
            entries = list(range(10))
            entries[position] = unused
            codewords = ecc.dfi_to_symbols(*halves, ecc.pack_map(entries))
            for k in range(8):
                assert codewords[k][position] == 0
                assert [s for i, s in enumerate(codewords[k]) if i != position] == \
                       [s for i, s in enumerate(reference[k]) if i != position]


def test_write_map_above_nine_drives_zero():
    line = bytes([0xFF] * 64)
    reference = ecc.encode_line(line, 0xFFFFFFFF)
    for lane in range(10):
        entries = list(range(10))
        entries[lane] = 0xA + lane % 6
        half0, half1 = ecc.encode_line(line, 0xFFFFFFFF, ecc.pack_map(entries))
        lane_mask = sum(0xF << (40 * beat + 4 * lane) for beat in range(8))
        for half, full in zip((half0, half1), reference):
            assert half & lane_mask == 0
            assert half & ~lane_mask == full & ~lane_mask


# ============================================================================
# Device errors
# ============================================================================

def test_single_device_error_every_position_and_value():
    rng = random.Random(7)
    for position in range(10):
        for value in range(1, 256):
            line = random_line(rng)
            address = rng.getrandbits(32)
            read_map = not_identity_map(rng)
            halves = ecc.encode_line(line, address, ecc.inverse_map(read_map))
            lane = ecc.map_entry(read_map, position)

            codeword = rng.randrange(8)
            one = ecc.inject_error(*halves, codeword, lane, value)
            result = ecc.decode_line(*one, address, read_map)
            assert (result.line_class, result.device) == (ecc.CORRECTED, position)
            assert result.codeword_mask == 1 << codeword
            assert result.data == line

            every = halves
            for k in range(8):
                every = ecc.inject_error(*every, k, lane, value)
            result = ecc.decode_line(*every, address, read_map)
            assert (result.line_class, result.device) == (ecc.CORRECTED, position)
            assert result.codeword_mask == 0xFF
            assert result.data == line


def test_one_device_with_values_differing_by_codeword():
    rng = random.Random(8)
    for _ in range(500):
        line = random_line(rng)
        address = rng.getrandbits(32)
        position = rng.randrange(10)
        codewords = ecc.encode_symbols(line, address)
        mask = 0
        for k in range(8):
            if rng.randrange(2):
                codewords[k][position] ^= rng.randrange(1, 256)
                mask |= 1 << k
        result = ecc.decode_symbols(codewords, address)
        assert result.codeword_mask == mask
        assert result.line_class == (ecc.CORRECTED if mask else ecc.CLEAN)
        assert result.data == line


def test_two_devices_in_different_codewords_are_uncorrectable():
    rng = random.Random(9)
    line = random_line(rng)
    address = rng.getrandbits(32)
    for first, second in itertools.permutations(range(10), 2):
        codewords = ecc.encode_symbols(line, address)
        codewords[0][first] ^= rng.randrange(1, 256)
        codewords[5][second] ^= rng.randrange(1, 256)
        result = ecc.decode_symbols(codewords, address)
        assert result.codeword_classes[0] == ecc.CORRECTED
        assert result.codeword_classes[5] == ecc.CORRECTED
        assert result.line_class == ecc.UNCORRECTABLE
        assert result.codeword_mask == 0x21


def test_double_error_in_one_codeword_is_never_clean():
    outcomes = {ecc.CORRECTED: 0, ecc.UNCORRECTABLE: 0, ecc.ADDRESS_ERROR: 0}
    data = [0x11 * i for i in range(8)]
    symbols = ecc.encode_codeword(data, 0x9C)
    for first, second in itertools.combinations(range(10), 2):
        for value0 in range(1, 256, 7):
            for value1 in range(1, 256, 5):
                damaged = list(symbols)
                damaged[first] ^= value0
                damaged[second] ^= value1
                result = ecc.decode_codeword(damaged, 0x9C)
                assert result.status != ecc.CLEAN
                if result.status == ecc.CORRECTED:
                    assert result.device not in (first, second)
                outcomes[result.status] += 1
    assert all(outcomes.values()), outcomes


def test_failed_device_with_second_error_is_never_corrected():
    rng = random.Random(10)
    line = random_line(rng)
    address = rng.getrandbits(32)
    clean = ecc.encode_symbols(line, address)
    caught_by_line_rule = 0
    for failed in range(10):
        for second in range(10):
            if second == failed:
                continue
            for _ in range(40):
                value = rng.randrange(1, 256)
                codewords = failed_device(clean, failed, value)
                codeword = rng.randrange(8)
                codewords[codeword][second] ^= rng.randrange(1, 256)
                result = ecc.decode_symbols(codewords, address)
                assert result.line_class in (ecc.UNCORRECTABLE, ecc.ADDRESS_ERROR)
                if result.codeword_classes[codeword] == ecc.CORRECTED:
                    assert result.line_class == ecc.UNCORRECTABLE
                    caught_by_line_rule += 1
    assert caught_by_line_rule > 0


# ============================================================================
# Address errors
# ============================================================================

def test_every_single_bit_address_change_is_an_address_error():
    rng = random.Random(11)
    for _ in range(30):
        line = random_line(rng)
        address = rng.getrandbits(32)
        read_map = random_map(rng)
        halves = ecc.encode_line(line, address, ecc.inverse_map(read_map))
        for bit in range(32):
            wrong = address ^ (1 << bit)
            result = ecc.decode_line(*halves, wrong, read_map)
            assert result.line_class == ecc.ADDRESS_ERROR
            assert ecc.CORRECTED not in result.codeword_classes
            changed = ecc.address_hash(address) ^ ecc.address_hash(wrong)
            expected_mask = sum(1 << k for k in range(8) if (changed >> (8 * k)) & 0xFF)
            assert bin(expected_mask).count("1") == 2
            assert result.codeword_mask == expected_mask


def test_multi_bit_address_change_is_an_address_error():
    rng = random.Random(12)
    for _ in range(2000):
        line = random_line(rng)
        address = rng.getrandbits(32)
        wrong = address ^ rng.randrange(1, 1 << 32)
        codewords = ecc.encode_symbols(line, address)
        result = ecc.decode_symbols(codewords, wrong)
        assert result.line_class == ecc.ADDRESS_ERROR
        assert ecc.CORRECTED not in result.codeword_classes


def test_failed_device_with_misdirected_read_is_never_corrected():
    rng = random.Random(13)
    line = random_line(rng)
    address = rng.getrandbits(32)
    clean = ecc.encode_symbols(line, address)
    miscorrected = 0
    for position in range(10):
        for value in range(1, 256):
            codewords = failed_device(clean, position, value)
            for bit in range(32):
                result = ecc.decode_symbols(codewords, address ^ (1 << bit))
                assert result.line_class in (ecc.UNCORRECTABLE, ecc.ADDRESS_ERROR)
                if result.codeword_classes.count(ecc.CORRECTED) > 6:
                    miscorrected += 1
    assert miscorrected > 0


# ============================================================================
# Poison
# ============================================================================

def test_poisoned_line_is_uncorrectable():
    rng = random.Random(14)
    for _ in range(200):
        line = random_line(rng)
        address = rng.getrandbits(32)
        read_map = random_map(rng)
        halves = ecc.encode_line(line, address, ecc.inverse_map(read_map), poison=True)
        result = ecc.decode_line(*halves, address, read_map)
        assert result.line_class == ecc.UNCORRECTABLE
        assert result.codeword_classes == (ecc.UNCORRECTABLE,) * 8
        assert result.codeword_mask == 0xFF
        assert result.poisoned


def test_poisoned_line_with_failed_device_is_never_corrected():
    rng = random.Random(15)
    line = random_line(rng)
    address = rng.getrandbits(32)
    poisoned = ecc.encode_symbols(line, address, poison=True)
    for position in range(10):
        for value in range(1, 256):
            result = ecc.decode_symbols(failed_device(poisoned, position, value), address)
            assert result.line_class in (ecc.UNCORRECTABLE, ecc.ADDRESS_ERROR)


# ============================================================================
# Merge and write data
# ============================================================================

def test_merge_bytes():
    buffered = bytes(range(64))
    read = bytes([0xEE] * 64)
    enables = 0x00000000FFFF00F0
    written = ecc.merge_bytes(buffered, enables)
    merged = ecc.merge_bytes(buffered, enables, read)
    for j in range(64):
        enabled = (enables >> j) & 1
        assert written[j] == (buffered[j] if enabled else 0x00)
        assert merged[j] == (buffered[j] if enabled else 0xEE)


def test_write_line_poisons_only_a_merge_of_a_poisoned_read():
    rng = random.Random(16)
    address = rng.getrandbits(32)
    buffered = random_line(rng)
    enables = rng.getrandbits(64)
    read_map = random_map(rng)
    write_map = ecc.inverse_map(read_map)

    halves = ecc.write_line(ecc.OP_WRITE, address, buffered, enables, write_map)
    result = ecc.decode_line(*halves, address, read_map)
    assert result.line_class == ecc.CLEAN
    assert result.data == ecc.merge_bytes(buffered, enables)

    stored = random_line(rng)
    read = ecc.decode_line(*ecc.encode_line(stored, address, write_map), address, read_map)
    halves = ecc.write_line(ecc.OP_MERGE, address, buffered, enables, write_map, read)
    result = ecc.decode_line(*halves, address, read_map)
    assert result.line_class == ecc.CLEAN
    assert result.data == ecc.merge_bytes(buffered, enables, stored)

    for wrong in (ecc.encode_line(stored, address, write_map, poison=True),
                  ecc.encode_line(stored, address ^ 0x80, write_map)):
        read = ecc.decode_line(*wrong, address, read_map)
        assert read.poisoned
        halves = ecc.write_line(ecc.OP_MERGE, address, buffered, enables, write_map, read)
        assert ecc.decode_line(*halves, address, read_map).line_class == ecc.UNCORRECTABLE

    with pytest.raises(ValueError):
        ecc.write_line(ecc.OP_READ, address, buffered, enables, write_map)


# ============================================================================
# Vector files
# ============================================================================

def load_generator():
    spec = importlib.util.spec_from_file_location("gen_vectors", ROOT / "tests" / "gen_vectors.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_committed_vectors_match_generator(tmp_path):
    load_generator().generate(tmp_path)
    for name in VECTOR_FILES:
        committed = ROOT / "tests" / "cases" / name
        assert committed.exists(), f"{committed} is missing"
        assert filecmp.cmp(committed, tmp_path / name, shallow=False), \
            f"{name} differs from the generator output; rerun tests/gen_vectors.py"


def test_decode_vectors_agree_with_model():
    generator = load_generator()
    fields = generator.DECODE_FIELDS
    lines = (ROOT / "tests" / "cases" / "decode.hex").read_text().splitlines()
    vectors = [line for line in lines if not line.startswith("//")]
    assert len(vectors) >= 150
    for text in vectors:
        word = int(text, 16)
        assert len(text) * 4 == sum(bits for _, bits, _ in fields)
        values = {}
        shift = len(text) * 4
        for name, bits, _ in fields:
            shift -= bits
            values[name] = (word >> shift) & ((1 << bits) - 1)
        result = ecc.decode_line(values["dfi_half0"], values["dfi_half1"], values["address"], values["rd_map"])
        assert values["class"] == result.line_class
        assert values["cw_mask"] == result.codeword_mask
        if result.line_class in (ecc.CLEAN, ecc.CORRECTED):
            assert values["data"] == ecc.line_to_int(result.data)
        if result.line_class == ecc.CORRECTED:
            assert values["device"] == result.device
