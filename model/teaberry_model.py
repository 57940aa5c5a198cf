from dataclasses import dataclass, field

COLUMNS = 4
LANES = 8

FP32_MAX = 0x7F7FFFFF
FP32_SIGN = 0x80000000
FIXED_LIMIT = (1 << 31) - 1
LANE_SUM_BITS = 18

RESET_DEPTH = 256
RESET_PASSES = 1
RESET_ROW_TOLERANCE = 256
RESET_COLUMN_TOLERANCE = 262144
MAX_DEPTH = 256
MAX_PASSES = 64
MAX_TILE_ROWS = 256
COUNT_LIMIT = 255
DESCRIPTOR_SLOTS = 4

TARGET_CHECKSUM_COLUMN = COLUMNS
TARGET_EXPONENT_A = COLUMNS + 1
TARGET_EXPONENT_B = COLUMNS + 2
TARGET_NONE = 7
COLUMN_BITS = 21
EXPONENT_BITS = 10

FLAG_READBACK = 1 << 0
FLAG_OVERFLOW = 1 << 1
FLAG_RECOMPUTED = 1 << 2
FLAG_UNCORRECTABLE = 1 << 3
FLAG_FRAMING = 1 << 4

KIND_CORRECTED = 0
KIND_UNCORRECTABLE = 1
KIND_COLUMN = 2


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# fp32 bit patterns

def fp32_saturated(negative):
    return FP32_MAX | (FP32_SIGN if negative else 0)


def is_saturated(value):
    return value & 0x7FFFFFFF == FP32_MAX


def fp32_decode(value):
    negative = bool(value & FP32_SIGN)
    biased = field_of(value, 23, 8)
    fraction = field_of(value, 0, 23)
    if biased == 0:
        if fraction != 0 or negative:
            raise ValueError(f"fp32 value {value:08x} is outside the block's format")
        return False, 0, 0
    if biased == 255:
        raise ValueError(f"fp32 value {value:08x} is not finite")
    return negative, fraction | (1 << 23), biased


def fp32_round(negative, magnitude, exponent):
    # value is magnitude * 2**exponent, exact and unbounded
    if magnitude == 0:
        return 0

    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift

    biased = exponent + shift + 150
    if biased < 1:
        return 0
    if biased > 254:
        return fp32_saturated(negative)
    sign = FP32_SIGN if negative else 0
    return sign | (biased << 23) | (kept & 0x7FFFFF)


# scaling unit

def scale(integer, exponent_sum):
    if integer == 0:
        return 0
    magnitude = abs(integer)
    lead = magnitude.bit_length() - 1
    if lead > 23:
        raise ValueError(f"column integer {integer} is wider than the scaling unit")
    biased = lead + exponent_sum - 127
    if biased <= 0:
        return 0
    if biased >= 255:
        return fp32_saturated(integer < 0)
    sign = FP32_SIGN if integer < 0 else 0
    fraction = (magnitude << (23 - lead)) & 0x7FFFFF
    return sign | (biased << 23) | fraction


def accumulate(accumulator, value):
    if is_saturated(accumulator):
        return accumulator
    if is_saturated(value):
        return value

    negative_a, significand_a, biased_a = fp32_decode(accumulator)
    negative_v, significand_v, biased_v = fp32_decode(value)
    if significand_a == 0:
        return value
    if significand_v == 0:
        return accumulator

    base = min(biased_a, biased_v)
    term_a = significand_a << (biased_a - base)
    term_v = significand_v << (biased_v - base)
    total = (-term_a if negative_a else term_a) + (-term_v if negative_v else term_v)
    return fp32_round(total < 0, abs(total), base - 150)


# drain fixed point

def to_fixed(value, tile_scale):
    if is_saturated(value):
        raise ValueError("a saturated value has no fixed-point form")
    negative, significand, biased = fp32_decode(value)
    if significand == 0:
        return 0
    shift = biased + 104 - tile_scale
    if shift >= 8:
        magnitude = FIXED_LIMIT
    elif shift >= 0:
        magnitude = significand << shift
    else:
        magnitude = significand >> -shift
    return -magnitude if negative else magnitude


def row_floor(passes, tile_scale, columns=COLUMNS):
    return min(1 << 34, (columns + 1) * passes << max(0, 128 - tile_scale))


def column_floor(depth, passes, tile_scale):
    return min(1 << 40, (depth + 1) * passes << max(0, 128 - tile_scale))


# checksum activation row

def checksum_row(rows):
    sums = None
    largest = 0
    for mantissas, exponent in rows:
        if sums is None:
            largest = exponent
            sums = list(mantissas)
        elif exponent > largest:
            sums = [(total >> (exponent - largest)) + lane for total, lane in zip(sums, mantissas)]
            largest = exponent
        else:
            sums = [total + (lane >> (largest - exponent)) for total, lane in zip(sums, mantissas)]
        for total in sums:
            if total != signed(total, LANE_SUM_BITS):
                raise ValueError("lane sum leaves its 18-bit range")

    for shift in range(11):
        quantized = [total >> shift for total in sums]
        if all(-128 <= lane <= 127 for lane in quantized):
            return quantized, largest + shift
    raise ValueError("lane sums do not quantize within a shift of 10")


# processing array

def checksum_weights(weights):
    return [sum(row) for row in weights]


def column_integers(mantissas, weights):
    sums = checksum_weights(weights)
    data = [sum(mantissas[k] * weights[k][n] for k in range(LANES)) for n in range(len(weights[0]))]
    check = sum(mantissas[k] * sums[k] for k in range(LANES))
    return data + [check]


def flip_column_bit(integer, bit):
    return signed((integer & ((1 << COLUMN_BITS) - 1)) ^ (1 << bit), COLUMN_BITS)


# configuration

@dataclass(frozen=True)
class Injection:
    row: int
    checksum_row: bool
    persistent: bool
    target: int
    bit: int


def injection_from_fields(row, checksum_row, persistent, target, bit):
    if target > TARGET_EXPONENT_B:
        return None
    width = COLUMN_BITS if target <= TARGET_CHECKSUM_COLUMN else EXPONENT_BITS
    if bit >= width:
        return None
    return Injection(row, bool(checksum_row), bool(persistent), target, bit)


@dataclass
class Configuration:
    depth: int = RESET_DEPTH
    passes: int = RESET_PASSES
    row_tolerance: int = RESET_ROW_TOLERANCE
    column_tolerance: int = RESET_COLUMN_TOLERANCE
    rejected: int = 0
    dropped: int = 0
    armed: Injection = None

    def readback_word(self):
        word = self.depth
        word |= self.passes << 16
        word |= self.row_tolerance << 32
        word |= self.column_tolerance << 64
        word |= self.rejected << 96
        word |= int(self.armed is not None) << 104
        word |= self.dropped << 112
        return word


def configuration_valid(depth, passes):
    if depth < 1 or depth > MAX_DEPTH:
        return False
    if passes < 1 or passes > MAX_PASSES:
        return False
    return depth * passes <= MAX_TILE_ROWS


def is_readback(data):
    return bool(field_of(data, 25, 1))


def apply_packet(configuration, data, drop=False):
    """Handle one configuration packet and return the read-back word, or None.

    drop says that a read-back request of the packet finds no descriptor slot that can ever free up.
    """
    if field_of(data, 24, 1):
        depth = field_of(data, 0, 9)
        passes = field_of(data, 16, 7)
        if configuration_valid(depth, passes):
            configuration.depth = depth
            configuration.passes = passes
            configuration.row_tolerance = field_of(data, 32, 24)
            configuration.column_tolerance = field_of(data, 64, 32)
        else:
            configuration.rejected = min(COUNT_LIMIT, configuration.rejected + 1)

    # an arm whose target or bit is out of range leaves nothing armed
    if field_of(data, 26, 1):
        configuration.armed = injection_from_fields(
            row=field_of(data, 96, 8),
            checksum_row=field_of(data, 104, 1),
            persistent=field_of(data, 105, 1),
            target=field_of(data, 106, 3),
            bit=field_of(data, 109, 5),
        )

    if not is_readback(data):
        return None
    if drop:
        configuration.dropped = min(COUNT_LIMIT, configuration.dropped + 1)
        return None
    return configuration.readback_word()


# tiles

@dataclass
class RowTrace:
    row: int
    values: list
    difference: int
    overflow: bool
    marked: bool
    recomputed: bool
    uncorrectable: bool


@dataclass
class Tile:
    number: int
    depth: int
    passes: int
    row_tolerance: int
    column_tolerance: int
    injection: Injection
    weights: list = field(default_factory=list)
    slices: list = field(default_factory=list)
    framing: bool = False
    scale: int = 0
    row_limit: int = 0
    column_limit: int = 0
    rows: list = field(default_factory=list)
    column_differences: list = None
    column_checked: bool = False

    def complete(self):
        if len(self.weights) < self.passes:
            return False
        return len(self.slices) == self.passes and len(self.slices[-1]) == self.depth


def injection_here(injection, row, checksum, first_pass, active):
    if injection is None or not first_pass or not active:
        return None
    if checksum:
        return injection if injection.checksum_row else None
    if injection.checksum_row or injection.row != row:
        return None
    return injection


def issue_row(mantissas, activation_exponent, weights, weight_exponent, injection):
    integers = column_integers(mantissas, weights)
    exponent_a = activation_exponent + weight_exponent
    exponent_b = exponent_a
    if injection is not None:
        if injection.target <= TARGET_CHECKSUM_COLUMN:
            integers[injection.target] = flip_column_bit(integers[injection.target], injection.bit)
        elif injection.target == TARGET_EXPONENT_A:
            exponent_a ^= 1 << injection.bit
        else:
            exponent_b ^= 1 << injection.bit
    values = [scale(integer, exponent_a) for integer in integers]
    return values, exponent_a != exponent_b


def run_passes(tile, row, checksum, injected):
    values = None
    marked = False
    for number, (weights, weight_exponent) in enumerate(tile.weights[:tile.passes]):
        if checksum:
            mantissas, activation_exponent = checksum_row(tile.slices[number])
        else:
            mantissas, activation_exponent = tile.slices[number][row]
        injection = injection_here(tile.injection, row, checksum, number == 0, injected)
        pass_values, mismatch = issue_row(mantissas, activation_exponent, weights, weight_exponent, injection)
        marked = marked or mismatch
        if values is None:
            values = pass_values
        else:
            values = [accumulate(old, new) for old, new in zip(values, pass_values)]
    return values, marked


def tile_scale(tile):
    scales = []
    for number, (weights, weight_exponent) in enumerate(tile.weights[:tile.passes]):
        scales.append(checksum_row(tile.slices[number])[1] + weight_exponent)
    return max(scales)


def row_difference(values, scale_exponent):
    data = sum(to_fixed(value, scale_exponent) for value in values[:-1])
    return data - to_fixed(values[-1], scale_exponent)


def check_row(values, marked, tile):
    overflow = any(is_saturated(value) for value in values)
    difference = None if overflow else row_difference(values, tile.scale)
    sum_failed = difference is not None and abs(difference) > tile.row_limit
    return overflow, difference, sum_failed, marked or overflow or sum_failed


def same_result(first, second, tile_scale):
    """True when a recompute repeats the first result, its checksum column compared at the check's resolution."""
    if first[:COLUMNS] != second[:COLUMNS]:
        return False
    check_first = first[COLUMNS]
    check_second = second[COLUMNS]
    if is_saturated(check_first) or is_saturated(check_second):
        return check_first == check_second
    return to_fixed(check_first, tile_scale) == to_fixed(check_second, tile_scale)


def recheck_row(first, values, marked, tile):
    overflow, _, _, failed = check_row(values, marked, tile)
    if overflow:
        failed = marked or not same_result(first, values, tile.scale)
    return overflow, failed


def fault_record(kind, tile_number, row=0, checksum=False, exponent=False, columns=0):
    record = kind
    record |= int(checksum) << 2
    record |= int(exponent) << 3
    record |= columns << 4
    record |= row << 16
    record |= (tile_number & 0xFF) << 24
    return record


def result_word(values):
    word = 0
    for n, value in enumerate(values[:COLUMNS]):
        word |= value << (32 * n)
    return word


def drain(tile):
    """Return the result beats and fault records of one complete tile."""
    tile.scale = tile_scale(tile)
    tile.row_limit = max(tile.row_tolerance, row_floor(tile.passes, tile.scale))
    tile.column_limit = max(tile.column_tolerance, column_floor(tile.depth, tile.passes, tile.scale))

    beats = []
    records = []
    column_sums = [0] * (COLUMNS + 1)
    skipped = [False] * (COLUMNS + 1)

    for row in range(tile.depth):
        values, marked = run_passes(tile, row, checksum=False, injected=True)
        overflow, difference, sum_failed, failed = check_row(values, marked, tile)
        trace = RowTrace(row, values, difference, overflow, marked, False, False)

        # A row that saturates is recomputed too. The same saturated result again, with no exponent mark, is a true
        # overflow and leaves without a record.
        if failed:
            persistent = tile.injection is not None and tile.injection.persistent
            values, marked_again = run_passes(tile, row, checksum=False, injected=persistent)
            overflow_again, failed_again = recheck_row(trace.values, values, marked_again, tile)
            quiet = overflow and not marked and overflow_again and not failed_again
            if not quiet:
                kind = KIND_UNCORRECTABLE if failed_again else KIND_CORRECTED
                records.append(fault_record(kind, tile.number, row=row, checksum=sum_failed or overflow,
                                            exponent=marked))
            trace.values = values
            trace.overflow = overflow_again
            trace.recomputed = True
            trace.uncorrectable = failed_again

        # a saturated value drops its column from the column check
        for n, value in enumerate(values):
            if is_saturated(value):
                skipped[n] = True
            else:
                column_sums[n] += to_fixed(value, tile.scale)

        user = 0
        if trace.overflow:
            user |= FLAG_OVERFLOW
        if trace.recomputed:
            user |= FLAG_RECOMPUTED
        if trace.uncorrectable:
            user |= FLAG_UNCORRECTABLE
        if tile.framing:
            user |= FLAG_FRAMING
        beats.append((int(row == tile.depth - 1), user, result_word(values)))
        tile.rows.append(trace)

    # column check
    checksum_values, checksum_marked = run_passes(tile, 0, checksum=True, injected=True)
    all_columns = (1 << (COLUMNS + 1)) - 1
    if checksum_marked:
        records.append(fault_record(KIND_COLUMN, tile.number, columns=all_columns))
        return beats, records

    for n, value in enumerate(checksum_values):
        if is_saturated(value):
            skipped[n] = True
    tile.column_differences = [
        None if skipped[n] else total - to_fixed(value, tile.scale)
        for n, (total, value) in enumerate(zip(column_sums, checksum_values))
    ]
    tile.column_checked = not all(skipped)
    failed_columns = 0
    for n, difference in enumerate(tile.column_differences):
        if difference is not None and abs(difference) > tile.column_limit:
            failed_columns |= 1 << n
    if failed_columns:
        records.append(fault_record(KIND_COLUMN, tile.number, columns=failed_columns))

    return beats, records


# streams

def decode_activation(data):
    mantissas = [signed(field_of(data, 8 * lane, 8), 8) for lane in range(LANES)]
    return mantissas, field_of(data, 64, 8)


def decode_weight_beats(beats):
    weights = [[0] * COLUMNS for _ in range(LANES)]
    for half in range(2):
        for k in range(4):
            for n in range(COLUMNS):
                weights[4 * half + k][n] = signed(field_of(beats[half], 32 * k + 8 * n, 8), 8)
    return weights, field_of(beats[2], 0, 8)


@dataclass
class Outcome:
    results: list
    faults: list
    tiles: list
    incomplete: bool
    unused_activation_rows: int
    partial_weight_beats: int
    dropped: list


def taking_weights(tile):
    """True from the first beat of the tile's first weight tile to the last beat of its last."""
    return tile is not None and len(tile.weights) < tile.passes


def run(activation_beats, weight_beats):
    """Run both input streams through the block, from reset.

    activation_beats holds (tlast, tdata) pairs, weight_beats (tuser, tlast, tdata) triples. Outcome.dropped lists the
    positions in weight_beats of the read-back requests that were dropped.
    """
    configuration = Configuration()
    entries = []
    tiles = []
    current = None
    pending = []
    beat_number = 0
    requests = 0
    dropped = []

    for position, (user, last, data) in enumerate(weight_beats):
        if user:
            # Once three requests of the open tile hold the other descriptor slots, only that tile's drain could free
            # one, so its later requests are dropped.
            drop = False
            if is_readback(data) and taking_weights(current):
                drop = requests >= DESCRIPTOR_SLOTS - 1
                requests += 1
            if drop:
                dropped.append(position)
            word = apply_packet(configuration, data, drop)
            if word is not None:
                entries.append(("readback", word))
            continue

        if beat_number == 0 and (current is None or len(current.weights) == current.passes):
            requests = 0
            current = Tile(
                number=len(tiles),
                depth=configuration.depth,
                passes=configuration.passes,
                row_tolerance=configuration.row_tolerance,
                column_tolerance=configuration.column_tolerance,
                injection=configuration.armed,
            )
            configuration.armed = None
            tiles.append(current)
            entries.append(("tile", current))

        if bool(last) != (beat_number == 2):
            current.framing = True
        pending.append(data)
        beat_number = (beat_number + 1) % 3
        if beat_number == 0:
            current.weights.append(decode_weight_beats(pending))
            pending = []

    # activation rows fill the tiles in order, counted against each tile's own depth
    rows = iter(activation_beats)
    unused = len(activation_beats)
    for tile in tiles:
        for _ in range(tile.passes):
            slice_rows = []
            tile.slices.append(slice_rows)
            for index in range(tile.depth):
                beat = next(rows, None)
                if beat is None:
                    break
                unused -= 1
                last, data = beat
                if bool(last) != (index == tile.depth - 1):
                    tile.framing = True
                slice_rows.append(decode_activation(data))
            if len(slice_rows) < tile.depth:
                break
        if not tile.complete():
            break

    # output stops at the first tile that can never finish
    results = []
    faults = []
    incomplete = False
    for kind, entry in entries:
        if kind == "readback":
            results.append((1, FLAG_READBACK, entry))
            continue
        if not entry.complete():
            incomplete = True
            break
        beats, records = drain(entry)
        results.extend(beats)
        faults.extend(records)

    return Outcome(results, faults, tiles, incomplete, unused, len(pending), dropped)
