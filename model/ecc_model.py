# ============================================================================
# ecc_model.py   reference model of the chipkill code and data path
# ============================================================================

from typing import NamedTuple, Optional, Sequence

# ============================================================================
# Galois field GF(2^8)
# ============================================================================

FIELD_POLYNOMIAL = 0x11D
ALPHA            = 0x02


def _build_field_tables():
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLYNOMIAL
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = _build_field_tables()


def gf_mul(a: int, b: int) -> int:
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a: int, b: int) -> int:
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[LOG[a] + 255 - LOG[b]]


def alpha_power(power: int) -> int:
    return EXP[power % 255]


# ============================================================================
# Code constants
# ============================================================================

DATA_SYMBOLS     = 8
STORED_SYMBOLS   = 10
ADDRESS_POSITION = 10
CODEWORDS        = 8
LINE_BYTES       = 64
CHECK_DIVISOR    = alpha_power(8) ^ alpha_power(9)

# Row i multiplies a symbol by alpha^i, for positions 0..10.
_TIMES_ALPHA = [[gf_mul(symbol, alpha_power(i)) for symbol in range(256)]
                for i in range(ADDRESS_POSITION + 1)]

# Codeword and line classes share one numbering
CLEAN         = 0
CORRECTED     = 1
UNCORRECTABLE = 2
ADDRESS_ERROR = 3

# Scheduler command codes
OP_READ  = 0
OP_WRITE = 1
OP_MERGE = 2


def poison_constant(codeword: int) -> int:
    return codeword + 1


# ============================================================================
# Address packing and hash
# ============================================================================

ADDRESS_BITS = 32

# Column j of M, bits 8*(j mod 8) + (j div 8) and 8*((j + 1 + (j div 8)) mod 8) + 4 + (j div 8)
HASH_COLUMNS = (
    0x0000000000001001, 0x0000000000100100, 0x0000000010010000, 0x0000001001000000,
    0x0000100100000000, 0x0010010000000000, 0x1001000000000000, 0x0100000000000010,
    0x0000000000200002, 0x0000000020000200, 0x0000002000020000, 0x0000200002000000,
    0x0020000200000000, 0x2000020000000000, 0x0002000000000020, 0x0200000000002000,
    0x0000000040000004, 0x0000004000000400, 0x0000400000040000, 0x0040000004000000,
    0x4000000400000000, 0x0000040000000040, 0x0004000000004000, 0x0400000000400000,
    0x0000008000000008, 0x0000800000000800, 0x0080000000080000, 0x8000000008000000,
    0x0000000800000080, 0x0000080000008000, 0x0008000000800000, 0x0800000080000000,
)

# Field name, width, least significant bit of A
ADDRESS_FIELDS = (
    ("rank",       2, 30),
    ("bank_group", 3, 27),
    ("bank",       2, 25),
    ("row",       18,  7),
    ("column",     7,  0),
)


def pack_address(rank: int, bank_group: int, bank: int, row: int, column: int) -> int:
    values = {"rank": rank, "bank_group": bank_group, "bank": bank, "row": row, "column": column}
    address = 0
    for name, width, low in ADDRESS_FIELDS:
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} {value} does not fit in {width} bits")
        address |= value << low
    return address


def unpack_address(address: int) -> dict:
    return {name: (address >> low) & ((1 << width) - 1) for name, width, low in ADDRESS_FIELDS}


def address_hash(address: int) -> int:
    if not 0 <= address < (1 << ADDRESS_BITS):
        raise ValueError(f"address {address:#x} is not a 32-bit value")
    result = 0
    for j, column in enumerate(HASH_COLUMNS):
        if (address >> j) & 1:
            result ^= column
    return result


def address_symbols(address: int) -> list:
    hashed = address_hash(address)
    return [(hashed >> (8 * k)) & 0xFF for k in range(CODEWORDS)]


# ============================================================================
# Codeword encode and decode
# ============================================================================

class CodewordResult(NamedTuple):
    status: int               # CLEAN, CORRECTED, UNCORRECTABLE or ADDRESS_ERROR
    device: Optional[int]     # located position for CORRECTED, else None
    symbols: tuple            # ten stored symbols after correction


def encode_codeword(data: Sequence[int], address_symbol: int, poison: int = 0) -> list:
    parity = address_symbol
    weighted = _TIMES_ALPHA[ADDRESS_POSITION][address_symbol]
    for i in range(DATA_SYMBOLS):
        parity ^= data[i]
        weighted ^= _TIMES_ALPHA[i][data[i]]

    check8 = gf_div(weighted ^ _TIMES_ALPHA[9][parity], CHECK_DIVISOR)
    check9 = parity ^ check8

    return list(data[:DATA_SYMBOLS]) + [check8 ^ poison, check9 ^ poison]


def syndromes(symbols: Sequence[int], address_symbol: int) -> tuple:
    s0 = address_symbol
    s1 = _TIMES_ALPHA[ADDRESS_POSITION][address_symbol]
    for i in range(STORED_SYMBOLS):
        s0 ^= symbols[i]
        s1 ^= _TIMES_ALPHA[i][symbols[i]]
    return s0, s1


def locate(s0: int, s1: int) -> tuple:
    if s0 == 0 and s1 == 0:
        return CLEAN, None
    if s0 == 0 or s1 == 0:
        return UNCORRECTABLE, None

    position = (LOG[s1] - LOG[s0]) % 255
    if position < STORED_SYMBOLS:
        return CORRECTED, position
    if position == ADDRESS_POSITION:
        return ADDRESS_ERROR, None
    return UNCORRECTABLE, None


def decode_codeword(symbols: Sequence[int], address_symbol: int) -> CodewordResult:
    s0, s1 = syndromes(symbols, address_symbol)
    status, device = locate(s0, s1)
    corrected = list(symbols[:STORED_SYMBOLS])
    if status == CORRECTED:
        corrected[device] ^= s0
    return CodewordResult(status, device, tuple(corrected))


# ============================================================================
# Line encode, decode and classification
# ============================================================================

class LineResult(NamedTuple):
    data: bytes               # 64 line bytes, exact for CLEAN and CORRECTED lines only
    codeword_classes: tuple   # class of codewords 0..7
    line_class: int
    device: Optional[int]     # the one device of a CORRECTED line, else None
    codeword_mask: int        # bit k set when codeword k is not clean

    @property
    def poisoned(self) -> bool:
        return self.line_class in (UNCORRECTABLE, ADDRESS_ERROR)


def _check_line(line) -> bytes:
    line = bytes(line)
    if len(line) != LINE_BYTES:
        raise ValueError(f"a line holds {LINE_BYTES} bytes, got {len(line)}")
    return line


def encode_symbols(line, address: int, poison: bool = False) -> list:
    line = _check_line(line)
    hashed = address_symbols(address)
    codewords = []
    for k in range(CODEWORDS):
        constant = poison_constant(k) if poison else 0
        data = line[DATA_SYMBOLS * k:DATA_SYMBOLS * (k + 1)]
        codewords.append(encode_codeword(data, hashed[k], constant))
    return codewords


def classify_line(results: Sequence[CodewordResult]) -> tuple:
    statuses = [result.status for result in results]
    devices = {result.device for result in results if result.status == CORRECTED}

    if ADDRESS_ERROR in statuses:
        return ADDRESS_ERROR, None
    if UNCORRECTABLE in statuses or len(devices) > 1:
        return UNCORRECTABLE, None
    if devices:
        return CORRECTED, devices.pop()
    return CLEAN, None


def decode_symbols(codewords: Sequence[Sequence[int]], address: int) -> LineResult:
    hashed = address_symbols(address)
    results = [decode_codeword(codewords[k], hashed[k]) for k in range(CODEWORDS)]
    line_class, device = classify_line(results)

    data = bytearray()
    mask = 0
    for k, result in enumerate(results):
        data += bytes(result.symbols[:DATA_SYMBOLS])
        if result.status != CLEAN:
            mask |= 1 << k

    classes = tuple(result.status for result in results)
    return LineResult(bytes(data), classes, line_class, device, mask)


# ============================================================================
# Nibble maps and DFI bit layout
# ============================================================================

BEAT_BITS      = 40
LANE_BITS      = 4
LANES          = 10
BEATS_PER_HALF = 8
HALF_BITS      = BEAT_BITS * BEATS_PER_HALF
MAP_BITS       = 40
IDENTITY_MAP   = 0x9876543210


def map_entry(map_value: int, index: int) -> int:
    return (map_value >> (LANE_BITS * index)) & 0xF


def pack_map(entries: Sequence[int]) -> int:
    if len(entries) != LANES:
        raise ValueError(f"a map has {LANES} entries, got {len(entries)}")
    value = 0
    for index, entry in enumerate(entries):
        if not 0 <= entry <= 0xF:
            raise ValueError(f"map entry {entry} does not fit in 4 bits")
        value |= entry << (LANE_BITS * index)
    return value


def inverse_map(map_value: int) -> int:
    entries = [map_entry(map_value, index) for index in range(LANES)]
    if sorted(entries) != list(range(LANES)):
        raise ValueError(f"map {map_value:#012x} is not a permutation of 0..9")
    inverse = [0] * LANES
    for index, entry in enumerate(entries):
        inverse[entry] = index
    return pack_map(inverse)


def _nibble_offset(codeword: int, lane: int, high: bool) -> int:
    beat = 2 * (codeword % 4) + (1 if high else 0)
    return BEAT_BITS * beat + LANE_BITS * lane


def symbols_to_dfi(codewords: Sequence[Sequence[int]], write_map: int = IDENTITY_MAP) -> tuple:
    halves = [0, 0]
    for k in range(CODEWORDS):
        for lane in range(LANES):
            position = map_entry(write_map, lane)
            if position >= STORED_SYMBOLS:
                continue
            symbol = codewords[k][position]
            halves[k // 4] |= (symbol & 0xF) << _nibble_offset(k, lane, False)
            halves[k // 4] |= (symbol >> 4) << _nibble_offset(k, lane, True)
    return halves[0], halves[1]


def dfi_to_symbols(half0: int, half1: int, read_map: int = IDENTITY_MAP) -> list:
    halves = (half0, half1)
    codewords = []
    for k in range(CODEWORDS):
        symbols = []
        for position in range(STORED_SYMBOLS):
            lane = map_entry(read_map, position)
            if lane >= LANES:
                symbols.append(0)
                continue
            low = (halves[k // 4] >> _nibble_offset(k, lane, False)) & 0xF
            high = (halves[k // 4] >> _nibble_offset(k, lane, True)) & 0xF
            symbols.append(low | (high << 4))
        codewords.append(symbols)
    return codewords


def inject_error(half0: int, half1: int, codeword: int, lane: int, value: int) -> tuple:
    """XOR an 8-bit error value onto one DFI lane of one codeword."""
    halves = [half0, half1]
    halves[codeword // 4] ^= (value & 0xF) << _nibble_offset(codeword, lane, False)
    halves[codeword // 4] ^= ((value >> 4) & 0xF) << _nibble_offset(codeword, lane, True)
    return halves[0], halves[1]


def encode_line(line, address: int, write_map: int = IDENTITY_MAP, poison: bool = False) -> tuple:
    return symbols_to_dfi(encode_symbols(line, address, poison), write_map)


def decode_line(half0: int, half1: int, address: int, read_map: int = IDENTITY_MAP) -> LineResult:
    return decode_symbols(dfi_to_symbols(half0, half1, read_map), address)


# ============================================================================
# Write data merge
# ============================================================================

def merge_bytes(buffered, enables: int, read_data=None) -> bytes:
    """Enabled bytes come from the buffer, the others from read_data, or 0x00 without it."""
    buffered = _check_line(buffered)
    fill = _check_line(read_data) if read_data is not None else bytes(LINE_BYTES)
    return bytes(buffered[j] if (enables >> j) & 1 else fill[j] for j in range(LINE_BYTES))


def write_line(op: int, address: int, buffered, enables: int, write_map: int = IDENTITY_MAP,
               read_result: Optional[LineResult] = None) -> tuple:
    if op == OP_WRITE:
        return encode_line(merge_bytes(buffered, enables), address, write_map)

    if op == OP_MERGE:
        if read_result is None:
            raise ValueError("a MERGE needs the decoded read line")
        data = merge_bytes(buffered, enables, read_result.data)
        return encode_line(data, address, write_map, read_result.poisoned)

    raise ValueError(f"op {op} writes nothing")


# ============================================================================
# Wide value helpers
# ============================================================================

def line_to_int(line) -> int:
    return int.from_bytes(_check_line(line), "little")


def int_to_line(value: int) -> bytes:
    return value.to_bytes(LINE_BYTES, "little")
