#!/usr/bin/env python3
"""Generate every case folder in tests/cases from the reference model.

The hex files in the case folders are generated output: change this script and run it again instead of editing them.
Seeds are fixed, so every run writes the same bytes.
"""

import random
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parents[1] / "model"))

import teaberry_model as tm
from streams import config_beat, random_rows, random_weights, readback_beat, slice_beats, weight_tile_beats

ROW_TOLERANCE_MAX = (1 << 24) - 1
COLUMN_TOLERANCE_MAX = (1 << 32) - 1
ROW_EXPONENTS = (118, 136)
WEIGHT_EXPONENTS = (120, 134)


class Case:
    def __init__(self, name, seed, row_tolerance=tm.RESET_ROW_TOLERANCE, column_tolerance=tm.RESET_COLUMN_TOLERANCE):
        self.name = name
        self.rng = random.Random(seed)
        self.row_tolerance = row_tolerance
        self.column_tolerance = column_tolerance
        self.configuration = tm.Configuration()
        self.activations = []
        self.weights = []
        self.cycles = 0
        self.tile_count = 0
        self.expected = {}
        self.clean = False
        self.drops = None

    # weight stream

    def packet(self, beat):
        tm.apply_packet(self.configuration, beat[2])
        self.weights.append(beat)

    def configure(self, depth, passes, readback=False, **fields):
        fields.setdefault("row_tolerance", self.row_tolerance)
        fields.setdefault("column_tolerance", self.column_tolerance)
        self.packet(config_beat(depth=depth, passes=passes, apply=True, readback=readback, **fields))

    def arm(self, target, bit, row=0, checksum_row=False, persistent=False, readback=False, **fields):
        self.packet(config_beat(arm=True, readback=readback, inject_target=target, inject_bit=bit, inject_row=row,
                                inject_checksum_row=checksum_row, inject_persistent=persistent, **fields))

    def readback(self):
        self.packet(readback_beat())

    # one tile: weight tiles, then activation slices

    def tile(self, weights=None, slices=None, row_exponents=ROW_EXPONENTS, weight_exponents=WEIGHT_EXPONENTS, weight_lasts=None,
             last_rows=None, inserts=None, expect=None):
        depth = self.configuration.depth
        passes = self.configuration.passes
        number = self.tile_count
        self.tile_count += 1
        armed = self.configuration.armed
        self.configuration.armed = None
        weight_lasts = weight_lasts or {}
        last_rows = last_rows or {}
        inserts = inserts or {}

        for index in range(passes):
            if weights is not None:
                matrix, exponent = weights[index]
            else:
                matrix = random_weights(self.rng)
                exponent = self.rng.randint(*weight_exponents)
                if armed is not None and index == 0:
                    exponent = weight_exponents[1]
            beats = weight_tile_beats(matrix, exponent, weight_lasts.get(index, (0, 0, 1)))
            for position, beat in enumerate(beats):
                for packet in inserts.get((index, position), []):
                    self.packet(packet)
                self.weights.append(beat)

        for index in range(passes):
            if slices is not None:
                rows = slices[index]
            else:
                rows = random_rows(self.rng, depth, *row_exponents)

                # an injected row gets the top exponent so that its error is visible at the tile scale
                if armed is not None and index == 0 and armed.row < depth:
                    rows[armed.row] = (rows[armed.row][0], row_exponents[1])
            self.activations += slice_beats(rows, last_rows.get(index))

        self.cycles += passes * max(depth + 1, 16) + 30
        if expect is not None:
            self.expected[number] = expect
        return number

    def tiles(self, count, **options):
        for _ in range(count):
            self.tile(**options)

    # model run and files

    def run(self):
        outcome = tm.run(self.activations, self.weights)
        if outcome.incomplete or outcome.unused_activation_rows or outcome.partial_weight_beats:
            raise RuntimeError(f"{self.name}: the streams do not form whole tiles")
        return outcome

    def check(self, outcome):
        records = {}
        for record in outcome.faults:
            records.setdefault(record >> 24, []).append(record)
        for tile in outcome.tiles:
            found = records.get(tile.number & 0xFF, [])
            wanted = self.expected.get(tile.number, [])
            if callable(wanted):
                wanted(tile, found)
            elif found != wanted:
                raise RuntimeError(f"{self.name}: tile {tile.number} records {[f'{r:08x}' for r in found]}, "
                                   f"expected {[f'{r:08x}' for r in wanted]}")

    def write(self):
        outcome = self.run()
        self.check(outcome)
        if self.drops is not None and len(outcome.dropped) != self.drops:
            raise RuntimeError(f"{self.name}: {len(outcome.dropped)} read-back requests dropped, expected {self.drops}")
        if self.clean and (outcome.faults or any(user for _, user, _ in outcome.results)):
            raise RuntimeError(f"{self.name}: a sustained case must leave every row unflagged")

        folder = CASES / self.name
        folder.mkdir(exist_ok=True)
        act = [(last << 72) | data for last, data in self.activations]
        wgt = [(user << 129) | (last << 128) | data for user, last, data in self.weights]
        res = [(last << 136) | (user << 128) | data for last, user, data in outcome.results]
        write_hex(folder / "act.hex", act, 19)
        write_hex(folder / "wgt.hex", wgt, 33)
        write_hex(folder / "res.hex", res, 35)
        write_hex(folder / "fault.hex", outcome.faults, 8)
        write_hex(folder / "count.hex", [len(act), len(wgt), len(res), len(outcome.faults)], 8, keep_empty=False)
        return outcome, (len(act), len(wgt), len(res), len(outcome.faults))


def write_hex(path, words, digits, keep_empty=True):
    lines = [f"{word:0{digits}x}" for word in words]
    if not lines and keep_empty:
        lines = ["0" * digits]
    path.write_text("".join(line + "\n" for line in lines))


# expected fault records

def row_record(kind, tile, row, checksum=False, exponent=False):
    return tm.fault_record(kind, tile, row=row, checksum=checksum, exponent=exponent)


def column_record(tile, columns):
    return tm.fault_record(tm.KIND_COLUMN, tile, columns=columns)


def needed_tolerances(outcome):
    """Smallest row and column tolerances that every tile without an injection passes, beyond the floors."""
    row_need = 0
    column_need = 0
    for tile in outcome.tiles:
        if tile.injection is not None:
            continue
        row_floor = tm.row_floor(tile.passes, tile.scale)
        for row in tile.rows:
            if row.difference is not None and abs(row.difference) > row_floor:
                row_need = max(row_need, abs(row.difference))
        column_floor = tm.column_floor(tile.depth, tile.passes, tile.scale)
        for difference in tile.column_differences or []:
            if difference is not None and abs(difference) > column_floor:
                column_need = max(column_need, abs(difference))
    return row_need, column_need


def tuned(build):
    """Build a case twice: once to measure the clean differences, then with tolerances above them."""
    probe = build(ROW_TOLERANCE_MAX, COLUMN_TOLERANCE_MAX)
    row_need, column_need = needed_tolerances(probe.run())
    return build(2 * row_need + 16, 2 * column_need + 16)


# sustained workloads

def sustained(name, seed, shapes):
    def build(row_tolerance, column_tolerance):
        case = Case(name, seed, row_tolerance, column_tolerance)
        case.clean = True
        for depth, passes, count in shapes:
            case.configure(depth, passes)
            case.tiles(count)
        return case
    return tuned(build)


def workload():
    return sustained("workload", 1, [(256, 1, 8)])


# passes of 65 cycles, then passes short enough to run at the minimum period, then tiles of D >= 16 that the bench
# feeds slowly, so that the slice and not PMIN starts each last pass
def multipass():
    return sustained("multipass", 2, [(64, 4, 6), (8, 8, 8), (64, 4, 2), (128, 2, 2), (37, 6, 2), (16, 16, 2)])


def small():
    return sustained("small", 3, [(16, 1, 24)])


# configuration bounds

def exact_tile(case, depth, mantissa, row_exponent, weight_exponent, target, bit, row_tolerance, column_tolerance,
               failing):
    """A tile whose only error is one injected bit, with all weights 1 and equal mantissas in every lane.

    The lane sums fit in a mantissa and every row has the tile's exponent sum, so the checks see the injected error
    exactly, as plus or minus 2^bit.
    """
    ones = [[1] * tm.COLUMNS for _ in range(tm.LANES)]
    rows = [([mantissa] * tm.LANES, row_exponent) for _ in range(depth)]
    case.configure(depth, 1, row_tolerance=row_tolerance, column_tolerance=column_tolerance)
    case.arm(row=1, target=target, bit=bit)
    number = case.tile(weights=[(ones, weight_exponent)], slices=[rows])
    if failing == "row":
        case.expected[number] = [row_record(tm.KIND_CORRECTED, number, 1, checksum=True)]
    elif failing == "column":
        case.expected[number] = [column_record(number, 1 << target)]
    else:
        case.expected[number] = []


def quantized_tile(case, offsets, row_tolerance, column_tolerance, expect):
    """A tile of three rows whose checksum row drops one odd lane sum, so that column n differs by exactly offsets[n].

    Every row integer is even and the tile scale is one above the rows' exponent sum, so the data rows convert
    exactly. The checksum column differs by the sum of the offsets.
    """
    weights = [[2 * offset for offset in offsets], [2] * tm.COLUMNS] + [[0] * tm.COLUMNS for _ in range(tm.LANES - 2)]
    lanes = [[1, 100], [0, 100], [0, 0]]
    rows = [(lane + [0] * (tm.LANES - 2), 128) for lane in lanes]
    case.configure(3, 1, row_tolerance=row_tolerance, column_tolerance=column_tolerance)
    return case.tile(weights=[(weights, 128)], slices=[rows], expect=expect)


def floor_tile(case, column_lanes, injected_lane, row_difference, column_difference, row_tolerance, column_tolerance):
    """A tile at 2^-3 below the normal range, with lane n feeding column n alone.

    Row 1 carries an injection of +32 into column 0. Lanes below 8 flush to zero in the data columns, while the
    checksum column or the checksum row still holds them, which moves the differences away from powers of two.
    """
    identity = [[int(k == n) for n in range(tm.COLUMNS)] for k in range(tm.LANES)]
    depth = len(column_lanes)
    rows = [(column_lanes[r] + [0] * (tm.LANES - len(column_lanes[r])), 62) for r in range(depth)]
    rows[1] = (injected_lane + [0] * (tm.LANES - len(injected_lane)), 62)
    case.configure(depth, 1, row_tolerance=row_tolerance, column_tolerance=column_tolerance)
    case.arm(row=1, target=0, bit=5)

    def check(tile, found):
        row_floor = tm.row_floor(tile.passes, tile.scale)
        column_floor = tm.column_floor(tile.depth, tile.passes, tile.scale)
        if tile.rows[1].difference != row_difference or tile.column_differences[0] != column_difference:
            raise RuntimeError(f"bounds: tile {tile.number} differences {tile.rows[1].difference} and "
                               f"{tile.column_differences}")
        wanted = []
        if abs(row_difference) > max(row_tolerance, row_floor):
            wanted = [row_record(tm.KIND_CORRECTED, tile.number, 1, checksum=True)]
        elif abs(column_difference) > max(column_tolerance, column_floor):
            wanted = [column_record(tile.number, 1)]
        if found != wanted:
            raise RuntimeError(f"bounds: tile {tile.number} records {found}, expected {wanted}")
    return case.tile(weights=[(identity, 63)], slices=[rows], expect=check)


def bounds():
    case = Case("bounds", 4)
    case.readback()
    case.tile()

    # the last row of every largest shape is recomputed through all of its passes
    for depth, passes in [(1, 1), (256, 1), (4, 64), (128, 2), (64, 4), (32, 8), (16, 16), (8, 32)]:
        case.configure(depth, passes, readback=True)
        injection = dict(row=depth - 1, target=passes % 5, bit=20)
        case.arm(**injection)
        case.tile(expect=expect_injection(case, injection))

    # Odd depths near 256 rows fill a half to its last word, with the macro alternating across slice boundaries. Each
    # tile runs beside a full tile in the other half, so a row written past its own half would corrupt that tile.
    odd_shapes = [(5, 51, dict(row=4, target=2, bit=20)), (7, 36, None), (5, 51, None), (256, 1, None),
                  (7, 36, dict(row=0, target=4, bit=20)), (5, 51, None), (7, 36, None)]
    for depth, passes, injection in odd_shapes:
        case.configure(depth, passes)
        if injection is None:
            case.tile()
        else:
            case.arm(**injection)
            case.tile(expect=expect_injection(case, injection))

    case.configure(4, 1, readback=True)
    case.tile()
    for depth, passes in [(0, 1), (257, 1), (511, 1), (4, 0), (4, 65), (2, 127), (129, 2), (86, 3)]:
        case.configure(depth, passes, readback=True)
        case.tile()

    # a rejected apply still arms and reads back
    case.configure(0, 0, readback=True, arm=True, inject_row=1, inject_target=0, inject_bit=20)
    number = case.tile()
    case.expected[number] = [row_record(tm.KIND_CORRECTED, number, 1, checksum=True)]
    case.readback()
    case.tile()

    for depth in range(1, 8):
        case.configure(depth, 4, readback=True)
        case.tiles(2)
    for depth in (1, 8):
        for passes in (2, 3):
            case.configure(depth, passes, readback=True)
            case.tiles(2)

    # an error of exactly the tolerance passes, and fails once the tolerance is one less
    for bit in (6, 11):
        limit = 1 << bit
        for row_tolerance, column_tolerance in [(limit, limit), (limit - 1, limit), (limit, limit - 1)]:
            failing = "row" if row_tolerance < limit else "column" if column_tolerance < limit else None
            for target in range(tm.TARGET_CHECKSUM_COLUMN + 1):
                for sign in (1, -1):
                    exact_tile(case, 4, sign, 128, 128, target, bit, row_tolerance, column_tolerance, failing)

    # every bit of the configured tolerances, against errors of either sign no larger than the tolerance
    for bit in range(3, 24):
        for target in (0, tm.TARGET_CHECKSUM_COLUMN):
            exact_tile(case, 4, 0, 128, 128, target, min(bit, 20), 1 << bit, (1 << 32) - 1, None)
    for bit in range(3, 32):
        for sign in (1, -1):
            quantized_tile(case, [sign] * tm.COLUMNS, 0, 1 << bit, [])

    # below 2^-126 the floors win over smaller configured tolerances, in both halves
    for depth, mantissa, target, bit, row_tolerance, failing in [(7, 1, 1, 4, 16, None), (3, 1, 2, 4, 16, "column"),
                                                                  (4, 2, 0, 3, 0, None), (4, 2, 0, 4, 0, "row")]:
        for sign in (1, -1):
            exact_tile(case, depth, sign * mantissa, 63, 64, target, bit, row_tolerance, 0, failing)

    # errors of exactly the floor and one beyond it, with a row floor of 5 x 8 and a column floor of (D + 1) x 8
    for arguments in [([[0], [0], [0], [0]], [20, -3, -3, -2], 40, 32, 0, 1 << 20),
                      ([[0], [0], [0], [0]], [20, -3, -3, -3], 41, 0, 0, 1 << 20),
                      ([[3], [0], [-3]], [20], 32, 32, 4096, 0),
                      ([[3], [0], [-4]], [20], 32, 33, 4096, 0)]:
        for _ in range(2):
            floor_tile(case, *arguments)
    return case


# configuration changes between tiles of one activation half

def config_change():
    groups = [
        ((64, 4), (4, 2), dict(row=1, target=2, bit=20)),
        ((32, 8), (8, 1), dict(row=2, target=4, bit=20)),
        ((16, 4), (2, 3), dict(row=1, target=tm.TARGET_EXPONENT_A, bit=1)),
        ((128, 2), (4, 4), dict(row=2, target=1, bit=20, persistent=True)),
        ((64, 4), (64, 2), dict(row=1, target=tm.TARGET_EXPONENT_B, bit=7)),
        ((256, 1), (64, 4), dict(row=3, target=0, bit=20)),
    ]

    def build(row_tolerance, column_tolerance):
        case = Case("config_change", 5, row_tolerance, column_tolerance)
        for (depth, passes), (next_depth, next_passes), injection in groups:
            case.configure(depth, passes)
            case.arm(**injection)
            case.tile(expect=expect_injection(case, injection))
            case.configure(next_depth, next_passes)
            case.tiles(2)
        return case
    return tuned(build)


def expect_injection(case, injection):
    """A check that an injected tile reported what its target must cause."""
    target = injection["target"]
    persistent = injection.get("persistent", False)
    on_checksum_row = injection.get("checksum_row", False)
    name = case.name

    def check(tile, found):
        kinds = [record & 3 for record in found]
        if on_checksum_row:
            columns = 0x1F if target >= tm.TARGET_EXPONENT_A else 1 << target
            wanted = [column_record(tile.number, columns)]
            if found != wanted:
                raise RuntimeError(f"{name}: tile {tile.number} checksum row injection gave {found}")
            return
        row = injection["row"]
        kind = tm.KIND_UNCORRECTABLE if persistent else tm.KIND_CORRECTED
        if not kinds or kinds[0] != kind or (found[0] >> 16) & 0xFF != row:
            raise RuntimeError(f"{name}: tile {tile.number} injection on row {row} gave {found}")
        exponent = bool(found[0] & 8)
        if exponent != (target >= tm.TARGET_EXPONENT_A):
            raise RuntimeError(f"{name}: tile {tile.number} exponent bit wrong in {found[0]:08x}")
        if len(found) > 1 and (not persistent or kinds[1:] != [tm.KIND_COLUMN]):
            raise RuntimeError(f"{name}: tile {tile.number} unexpected records {found}")
        if persistent and target <= tm.TARGET_CHECKSUM_COLUMN and len(found) != 2:
            raise RuntimeError(f"{name}: tile {tile.number} persistent injection missed the column check")
    return check


# result backpressure over mixed sizes

def backpressure():
    sizes = [(256, 1), (1, 8), (16, 4), (100, 2), (7, 3), (64, 1), (2, 8), (200, 1), (32, 8), (1, 1), (48, 5),
             (9, 2), (128, 2), (3, 7), (20, 6)]
    injections = {
        1: dict(row=0, target=3, bit=20),
        3: dict(row=57, target=0, bit=20, persistent=True),
        6: dict(row=1, target=tm.TARGET_EXPONENT_B, bit=3),
        8: dict(row=31, target=tm.TARGET_EXPONENT_A, bit=2),
        10: dict(row=0, checksum_row=True, target=2, bit=20),
        12: dict(row=127, target=4, bit=20),
    }

    def build(row_tolerance, column_tolerance):
        case = Case("backpressure", 6, row_tolerance, column_tolerance)
        for index, (depth, passes) in enumerate(sizes):
            case.configure(depth, passes)
            expect = None
            if index in injections:
                case.arm(**injections[index])
                expect = expect_injection(case, injections[index])
            if index % 5 == 4:
                case.readback()
            case.tile(expect=expect)
        return case
    return tuned(build)


# core reset

def reset_core_pre():
    def build(row_tolerance, column_tolerance):
        case = Case("reset_core_pre", 7, row_tolerance, column_tolerance)
        case.configure(32, 2)

        # two dropped requests, so that the read-back after the reset shows the count cleared
        case.tile(inserts={(0, 1): flood(3), (1, 2): flood(2)})
        case.drops = 2
        case.tiles(2)
        injection = dict(row=5, target=1, bit=20)
        case.arm(**injection)
        case.tile(expect=expect_injection(case, injection))
        case.readback()
        case.configure(8, 4)
        case.tiles(4)

        # The reset comes while the record of row 100 waits at the fault port. The row's recompute is then the last
        # row issued, because three read-back requests fill the descriptor table and hold back the next tile.
        case.configure(256, 1)
        injection = dict(row=100, target=tm.TARGET_EXPONENT_B, bit=4, persistent=True)
        case.arm(**injection)
        case.tile(expect=expect_injection(case, injection))
        for _ in range(3):
            case.readback()
        case.configure(8, 2)
        case.tiles(2)
        return case
    return tuned(build)


def reset_core_post():
    case = Case("reset_core_post", 8)
    case.readback()
    case.tiles(2)

    case.configure(16, 2, readback=True)
    case.tiles(2)
    injection = dict(row=3, target=0, bit=20)
    case.arm(**injection)
    case.tile(expect=expect_injection(case, injection))
    case.tiles(2)
    return case


# safety reset

def reset_safety():
    injections = [
        dict(row=2, target=0, bit=20),
        dict(row=9, target=3, bit=20, persistent=True),
        dict(row=0, checksum_row=True, target=1, bit=20),
        dict(row=30, target=tm.TARGET_EXPONENT_B, bit=5),
        dict(row=17, target=2, bit=20, persistent=True),
        dict(row=0, checksum_row=True, target=tm.TARGET_EXPONENT_A, bit=0),
        dict(row=4, target=4, bit=20),
        dict(row=21, target=1, bit=20, persistent=True),
        dict(row=0, checksum_row=True, target=4, bit=20),
        dict(row=11, target=tm.TARGET_EXPONENT_A, bit=1, persistent=True),
    ]

    def build(row_tolerance, column_tolerance):
        case = Case("reset_safety", 9, row_tolerance, column_tolerance)
        case.configure(32, 2)
        case.tile()
        for injection in injections:
            case.arm(**injection)
            case.tile(expect=expect_injection(case, injection))
        case.tiles(2)
        return case
    return tuned(build)


# every self-test injection

def inject():
    positions = ["first", "middle", "last", "checksum"]
    exponent_bits = [0, 1, 2, 3, 4, 5]
    depth = 8

    def build(row_tolerance, column_tolerance):
        case = Case("inject", 10, row_tolerance, column_tolerance)
        options = dict(row_exponents=(126, 128), weight_exponents=(126, 128))

        # Eight row records fill the fault queue while the port is not ready, and the column records behind them
        # wait at the drain. Every column of those tiles fails.
        case.configure(depth, 1)
        for row in range(8):
            injection = dict(row=row, target=row % 5, bit=20)
            case.arm(**injection)
            case.tile(expect=expect_injection(case, injection), **options)
        for _ in range(3):
            quantized_tile(case, [20] * tm.COLUMNS, row_tolerance, 0,
                           lambda tile, found: check_records(tile, found, [column_record(tile.number, 0x1F)]))

        count = 0
        for passes in (1, 2):
            case.configure(depth, passes)
            for target in range(7):
                for persistent in (False, True):
                    for position in positions:
                        row = {"first": 0, "middle": depth // 2, "last": depth - 1, "checksum": 3}[position]
                        if target >= tm.TARGET_EXPONENT_A:
                            bit = exponent_bits[count % len(exponent_bits)]
                            if target == tm.TARGET_EXPONENT_B:
                                bit += 4
                        else:
                            bit = 20
                        count += 1
                        injection = dict(row=row, target=target, bit=bit, persistent=persistent,
                                         checksum_row=position == "checksum")
                        case.arm(**injection)
                        case.tile(expect=expect_injection(case, injection), **options)
                        case.tile(**options)

        # back-to-back tiles, each issued while the next one's injection is already in the descriptor table
        case.configure(depth, 1)
        for target in [1, tm.TARGET_EXPONENT_B, 2, tm.TARGET_EXPONENT_A, tm.TARGET_EXPONENT_B, tm.TARGET_EXPONENT_A, 4,
                       0]:
            injection = dict(row=depth - 2, target=target, bit=20 if target <= tm.TARGET_CHECKSUM_COLUMN else 3)
            case.arm(**injection)
            case.tile(expect=expect_injection(case, injection), **options)

        # a low bit stays below the row tolerance and leaves unflagged
        case.configure(depth, 1)
        case.arm(row=depth // 2, target=1, bit=0)
        case.tile(**options)
        case.tile(**options)

        # arms that take nothing
        for fields in [dict(target=tm.TARGET_NONE, bit=3), dict(target=2, bit=21), dict(target=tm.TARGET_EXPONENT_A,
                                                                                      bit=10)]:
            case.arm(row=1, **fields)
            case.arm(row=1, readback=True, **fields)
            case.tile(**options)
        case.arm(row=depth, target=0, bit=20, readback=True)
        case.tile(**options)
        case.readback()
        case.tile(**options)
        return case
    return tuned(build)


# ends of the exponent range

def range_case():
    def build(row_tolerance, column_tolerance):
        case = Case("range", 11, row_tolerance, column_tolerance)
        rng = case.rng
        lane = [1, 0, 0, 0, 0, 0, 0, 0]

        # data columns flush while the checksum column does not
        full = [[127] * 4 for _ in range(8)]
        case.configure(4, 1)
        case.tile(weights=[(full, 56)], slices=[[([127] * 8, 55), ([127] * 8, 55), ([126] * 8, 56), ([100] * 8, 55)]],
                  expect=[])
        case.configure(16, 2)
        case.tile(row_exponents=(54, 58), weight_exponents=(54, 58), expect=[])
        mixed = [([rng.randint(100, 127) for _ in range(8)], 55 + index % 3) for index in range(16)]
        case.tile(weights=[(full, 56), (full, 57)], slices=[mixed, mixed], expect=[])

        # Checksum columns that saturate: the row is recomputed and leaves with the overflow flag, and only the
        # checksum column misses the column check. A transient bit on such a row changes its first result, which the
        # saturated recompute cannot confirm, so the row is uncorrectable.
        even = [[100] * 4 for _ in range(8)]
        rows = [([rng.randint(-20, 20) for _ in range(8)], 182) for _ in range(8)]
        rows[3] = ([100] * 8, 182)
        rows[6] = ([-100] * 8, 182)
        case.configure(8, 1)
        case.arm(row=3, target=0, bit=20)
        number = case.tile(weights=[(even, 182)], slices=[rows])
        case.expected[number] = [row_record(tm.KIND_UNCORRECTABLE, number, 3, checksum=True)]
        case.arm(row=5, target=2, bit=14)
        case.tile(weights=[(even, 182)], slices=[rows], expect=lambda tile, found: expect_row_only(tile, found, 5))

        # an exponent mark still fails an overflowed row, once or twice
        for persistent in (False, True):
            injection = dict(row=3, target=tm.TARGET_EXPONENT_B, bit=2, persistent=persistent)
            case.arm(**injection)
            case.tile(weights=[(even, 182)], slices=[rows], expect=expect_injection(case, injection))

        # Every data column holds 2^127 exactly, and only the checksum column saturates (2^129). The recompute gives
        # the same row, which leaves flagged as overflowed and recomputed, with no record.
        lowest = [[-128] * 4 for _ in range(8)]
        case.configure(1, 1)
        case.tile(weights=[(lowest, 182)], slices=[[([-128] * 8, 182)]], expect=expect_checksum_overflow)

        # rows at the top of the range whose checksum row saturates in the checksum column and, by the injection, in
        # column 3: the other columns are still checked
        case.configure(2, 1)
        case.arm(checksum_row=True, target=3, bit=20)
        case.tile(weights=[(even, 200)], slices=[[([100] * 8, 163), ([100] * 8, 163)]], expect=[])

        # an injection that hides a saturated checksum column fails the first check, and the recompute overflows, so
        # the two results differ and the row is uncorrectable
        sixtyfour = [[64] * 4 for _ in range(8)]
        case.configure(2, 1, row_tolerance=4096)
        case.arm(row=1, target=tm.TARGET_CHECKSUM_COLUMN, bit=17)
        number = case.tile(weights=[(sixtyfour, 182)], slices=[[([10] * 8, 184), ([64] * 8, 184)]])
        case.expected[number] = [row_record(tm.KIND_UNCORRECTABLE, number, 1, checksum=True)]

        # exponents 0 and 255
        case.configure(8, 1)
        case.tile(row_exponents=(0, 0), weight_exponents=(0, 0), expect=[])
        case.tile(row_exponents=(255, 255), weight_exponents=(0, 0), expect=[])
        case.tile(row_exponents=(0, 0), weight_exponents=(255, 255), expect=[])
        case.tile(row_exponents=(255, 255), weight_exponents=(255, 255), expect=[])
        case.tile(row_exponents=(0, 255), weight_exponents=(0, 255))
        case.tile(slices=[[([127] * 8, 255)] * 8], weight_exponents=(255, 255), expect=[])
        case.tile(slices=[[([rng.randint(90, 127) for _ in range(8)], 255) for _ in range(8)]],
                  weight_exponents=(0, 10), expect=[])

        # accumulation that flushes, saturates, or keeps a saturated value
        first = [[3, -3, 1, 0]] + [[0] * 4 for _ in range(7)]
        second = [[-1, 1, 0, 2]] + [[0] * 4 for _ in range(7)]
        alternating = [[127, -127, 127, -127] for _ in range(8)]
        negated = [[-127, 127, -127, 127] for _ in range(8)]
        case.configure(1, 2)
        case.tile(weights=[(first, 0), (second, 1)], slices=[[(lane, 127)], [(lane, 127)]], expect=[])
        case.tile(weights=[(alternating, 201)] * 2, slices=[[([127] * 8, 164)]] * 2, expect=[])

        # passes whose exponent sums differ by 128 or more, so that the smaller value is lost in rounding
        ones = [[1] * 4 for _ in range(8)]
        for low, high in [(70, 140), (70, 134)]:
            for exponents in [(low, high), (high, low)]:
                case.tile(weights=[(ones, exponent) for exponent in exponents],
                          slices=[[(lane, exponent)] for exponent in exponents], expect=[])
        case.configure(1, 3)
        case.tile(weights=[(alternating, 255), (negated, 120), (negated, 120)], slices=[[([127] * 8, 164)]] * 3,
                  expect=[])
        case.configure(4, 3)
        case.tile(row_exponents=(100, 180), weight_exponents=(100, 180))
        return case
    return tuned(build)


def check_records(tile, found, wanted):
    if found != wanted:
        raise RuntimeError(f"tile {tile.number} records {[f'{r:08x}' for r in found]}, "
                           f"expected {[f'{r:08x}' for r in wanted]}")


def expect_checksum_overflow(tile, found):
    row = tile.rows[0]
    top = 0x7F000000
    values = [top] * tm.COLUMNS + [tm.FP32_MAX]
    checked = tile.column_differences == [0] * tm.COLUMNS + [None]
    if row.values != values or not row.overflow or not row.recomputed or found or not checked:
        raise RuntimeError(f"tile {tile.number} values {[f'{v:08x}' for v in row.values]}, overflow {row.overflow}, "
                           f"recomputed {row.recomputed}, records {found}, columns {tile.column_differences}")


def expect_row_only(tile, found, row):
    if found != [row_record(tm.KIND_CORRECTED, tile.number, row, checksum=True)]:
        raise RuntimeError(f"range: tile {tile.number} gave {found}")


# values that saturate, from an injection or from the data

def saturate():
    hundred = [[100] * tm.COLUMNS for _ in range(tm.LANES)]
    lowest = [[-128] * tm.COLUMNS for _ in range(tm.LANES)]

    def build(row_tolerance, column_tolerance):
        case = Case("saturate", 16, row_tolerance, column_tolerance)
        rng = case.rng

        # Every y(n) is 8 x 40 x 100 = 32000 at E = 363. Bit 20 of column 0 makes it 32000 - 2^20, which saturates;
        # the recompute gives the clean row and the column check still runs.
        case.configure(1, 1, row_tolerance=256, column_tolerance=0)
        case.arm(row=0, target=0, bit=20)
        case.tile(weights=[(hundred, 236)], slices=[[([40] * 8, 127)]],
                  expect=expect_saturation(row_records=[(tm.KIND_CORRECTED, 0)], recomputed={0}))

        # A persistent bit gives the same saturated row twice, which cannot be told from a true overflow.
        case.arm(row=0, target=0, bit=20, persistent=True)
        case.tile(weights=[(hundred, 236)], slices=[[([40] * 8, 127)]],
                  expect=expect_saturation(recomputed={0}, overflowed={0}, skipped={0}))

        # Bit 20 is the sign of a column integer, so at E = 363 it saturates every column. Each injected tile follows
        # a clean copy of itself, which sets the tolerances.
        depth = 8
        case.configure(depth, 1)
        for target, row, persistent in [(0, 0, False), (1, 3, False), (2, 7, False), (3, 5, False), (4, 2, False),
                                        (4, 6, True), (2, 1, True)]:
            weights = [([[rng.randint(-24, 24) for _ in range(tm.COLUMNS)] for _ in range(tm.LANES)], 236)]
            rows = [([rng.randint(-64, 64) for _ in range(tm.LANES)], rng.randint(124, 127)) for _ in range(depth)]
            rows[row] = (rows[row][0], 127)
            case.tile(weights=weights, slices=[rows], expect=expect_saturation())
            case.arm(row=row, target=target, bit=20, persistent=persistent)
            if persistent:
                expect = expect_saturation(recomputed={row}, overflowed={row}, skipped={target})
            else:
                expect = expect_saturation(row_records=[(tm.KIND_CORRECTED, row)], recomputed={row})
            case.tile(weights=weights, slices=[rows], expect=expect)

        # Every data column holds 2^127 exactly, and only the checksum column saturates (2^129).
        case.configure(1, 1)
        case.tile(weights=[(lowest, 182)], slices=[[([-128] * 8, 182)]], expect=expect_checksum_overflow)

        # Rows of all -128 or all 127 saturate only their checksum columns, and the data columns' column check still
        # finds an injection into the checksum row. Bit 20 of column 1 saturates that column of the checksum row, which
        # then misses the check.
        rows = [([-128] * 8, 182), ([127] * 8, 182)]
        rows += [([rng.randint(-20, 20) for _ in range(tm.LANES)], 182) for _ in range(2)]
        case.configure(4, 1, column_tolerance=0)
        case.tile(weights=[(lowest, 182)], slices=[rows],
                  expect=expect_saturation(recomputed={0, 1}, overflowed={0, 1}, skipped={tm.COLUMNS}))
        for target in range(tm.COLUMNS):
            case.arm(checksum_row=True, target=target, bit=17)
            case.tile(weights=[(lowest, 182)], slices=[[rows[1], rows[2], rows[0], rows[3]]],
                      expect=expect_saturation(column_failures=1 << target, recomputed={0, 2}, overflowed={0, 2},
                                               skipped={tm.COLUMNS}))
        case.arm(checksum_row=True, target=1, bit=20)
        case.tile(weights=[(lowest, 182)], slices=[rows],
                  expect=expect_saturation(recomputed={0, 1}, overflowed={0, 1}, skipped={1, tm.COLUMNS}))
        return case
    return tuned(build)


def expect_saturation(row_records=(), column_failures=0, recomputed=(), overflowed=(), skipped=()):
    """A check of a tile's records, which rows were recomputed and left overflowed, and which columns the column check
    left out. Row records are (kind, row) pairs, each with the checksum bit set.
    """
    def check(tile, found):
        wanted = [row_record(kind, tile.number, row, checksum=True) for kind, row in row_records]
        if column_failures:
            wanted.append(column_record(tile.number, column_failures))
        check_records(tile, found, wanted)
        for trace in tile.rows:
            if trace.recomputed != (trace.row in recomputed) or trace.overflow != (trace.row in overflowed):
                raise RuntimeError(f"saturate: tile {tile.number} row {trace.row} recomputed {trace.recomputed}, "
                                   f"overflow {trace.overflow}")
        missed = {n for n, difference in enumerate(tile.column_differences) if difference is None}
        if missed != set(skipped) or not tile.column_checked:
            raise RuntimeError(f"saturate: tile {tile.number} column differences {tile.column_differences}")
    return check


# rows that truly overflow, whose two results differ only in the sign of a saturated checksum value

def overflow_sign():
    lowest = [[-128] * tm.COLUMNS for _ in range(tm.LANES)]
    zero = [[0] * tm.COLUMNS for _ in range(tm.LANES)]
    case = Case("overflow_sign", 17)

    # Every y(n) is 8 x 16384 = 2^17 and y(4) is 2^19, and every column saturates. Bit 20 is the sign of the checksum
    # column's integer, so the first result's checksum value is -MAX and the recompute's +MAX. At T = 372 the
    # checksum column's k keeps the sign, and from T = 382 up it is 0 for both.
    for exponent, scale in [(186, 372), (195, 390)]:
        case.configure(1, 1, row_tolerance=256, column_tolerance=0)
        case.arm(row=0, target=tm.TARGET_CHECKSUM_COLUMN, bit=20)
        case.tile(weights=[(lowest, exponent)], slices=[[([-128] * 8, exponent)]],
                  expect=expect_overflow(scale, values=[tm.FP32_MAX] * tm.COLUMNS, uncorrectable=True))

    # the other way round: every value -MAX, and the injection makes the first checksum value +MAX
    case.configure(1, 1, row_tolerance=256, column_tolerance=0)
    case.arm(row=0, target=tm.TARGET_CHECKSUM_COLUMN, bit=20)
    case.tile(weights=[(lowest, 195)], slices=[[([127] * 8, 195)]],
              expect=expect_overflow(390, values=[tm.FP32_MAX | tm.FP32_SIGN] * tm.COLUMNS, uncorrectable=True))

    # four passes, the last three adding zero, on a row of a four-row tile
    rows = [([-128] * 8, 195)] * 4
    case.configure(4, 4, row_tolerance=256, column_tolerance=0)
    case.arm(row=2, target=tm.TARGET_CHECKSUM_COLUMN, bit=20)
    case.tile(weights=[(lowest, 195)] + [(zero, 195)] * 3, slices=[rows] * 4,
              expect=expect_overflow(392, uncorrectable_rows={2}, rows=4))

    # The same result twice is a true overflow, with the sign changed by a persistent injection or with none.
    for persistent in (True, False):
        case.configure(1, 1, row_tolerance=256, column_tolerance=0)
        if persistent:
            case.arm(row=0, target=tm.TARGET_CHECKSUM_COLUMN, bit=20, persistent=True)
        case.tile(weights=[(lowest, 195)], slices=[[([-128] * 8, 195)]],
                  expect=expect_overflow(390, values=[tm.FP32_MAX] * tm.COLUMNS, uncorrectable=False))
    return case


def expect_overflow(scale, values=None, uncorrectable=False, uncorrectable_rows=None, rows=1):
    """A check of a tile at scale T whose rows all saturate every column: the rows named leave uncorrectable with an
    uncorrectable record carrying the checksum bit, the others as true overflows without a record, and the column
    check has no column left.
    """
    if uncorrectable_rows is None:
        uncorrectable_rows = {0} if uncorrectable else set()

    def check(tile, found):
        wanted = [row_record(tm.KIND_UNCORRECTABLE, tile.number, row, checksum=True) for row in sorted(uncorrectable_rows)]
        check_records(tile, found, wanted)
        if tile.scale != scale or len(tile.rows) != rows or tile.column_checked:
            raise RuntimeError(f"overflow_sign: tile {tile.number} scale {tile.scale}, {len(tile.rows)} rows, "
                               f"column check {tile.column_checked}")
        for trace in tile.rows:
            wrong_values = values is not None and trace.values[:tm.COLUMNS] != values
            if (not trace.overflow or not trace.recomputed or trace.uncorrectable != (trace.row in uncorrectable_rows)
                    or wrong_values):
                raise RuntimeError(f"overflow_sign: tile {tile.number} row {trace.row} values "
                                   f"{[f'{v:08x}' for v in trace.values]}, overflow {trace.overflow}, "
                                   f"recomputed {trace.recomputed}, uncorrectable {trace.uncorrectable}")
    return check


# framing errors

def malformed():
    def build(row_tolerance, column_tolerance):
        case = Case("malformed", 12, row_tolerance, column_tolerance)
        case.configure(4, 1)
        case.tile()
        case.tile(weight_lasts={0: (1, 0, 1)})
        case.tile()
        case.tile(weight_lasts={0: (0, 1, 1)})
        case.tile(weight_lasts={0: (0, 0, 0)})
        case.tile(weight_lasts={0: (1, 1, 1)})
        case.tile()
        case.tile(last_rows={0: {1}})
        case.tile(last_rows={0: set()})
        case.tile(last_rows={0: {0, 3}})
        case.tile()

        case.configure(4, 2)
        case.tile(weight_lasts={1: (0, 0, 0)})
        case.tile(last_rows={1: {2, 3}})
        case.tile()

        # packets inside a weight tile belong to the next tile
        case.tile(inserts={(0, 1): [config_beat(depth=8, passes=1, apply=True, readback=True,
                                                row_tolerance=row_tolerance, column_tolerance=column_tolerance)]})
        injection = dict(row=2, target=1, bit=20)
        case.tile(inserts={(0, 2): [config_beat(arm=True, inject_row=2, inject_target=1, inject_bit=20, last=1)]})
        case.tile(expect=expect_injection(case, injection))
        case.configure(6, 3)
        case.tile(inserts={(1, 0): [config_beat(depth=2, passes=2, apply=True, row_tolerance=row_tolerance,
                                                column_tolerance=column_tolerance, last=1), readback_beat()]})
        case.tile()
        case.tile(weight_lasts={0: (0, 1, 0)})
        case.tile()
        return case
    return tuned(build)


# random traffic

def random_case():
    def build(row_tolerance, column_tolerance):
        case = Case("random", 13, row_tolerance, column_tolerance)
        rng = case.rng
        for _ in range(20):
            choice = rng.random()
            if choice < 0.45:
                passes = rng.choice([1, 1, 2, 3, 4, 8, 16])
                depth = rng.randint(1, 256 // passes)
                case.configure(depth, passes, readback=rng.random() < 0.3)
            elif choice < 0.55:
                case.configure(rng.choice([0, 257, 300, 40]), rng.choice([0, 7, 65, 100]), readback=True)
            if rng.random() < 0.35:
                target = rng.randint(0, 7)
                bit = rng.randint(0, 22) if target <= tm.TARGET_CHECKSUM_COLUMN else rng.randint(0, 11)
                if target <= tm.TARGET_CHECKSUM_COLUMN and bit <= 20:
                    bit = max(bit, 17)
                case.arm(row=rng.randint(0, case.configuration.depth), target=target, bit=bit,
                         checksum_row=rng.random() < 0.25, persistent=rng.random() < 0.4, readback=rng.random() < 0.5)
            if rng.random() < 0.2:
                case.readback()
            case.tile(expect=lambda tile, found: None)
        return case
    return tuned(build)


# read-back requests while a tile takes its weight tiles

def flood(count):
    return [readback_beat()] * count


def readback_flood():
    def build(row_tolerance, column_tolerance):
        case = Case("readback_flood", 14, row_tolerance, column_tolerance)
        drops = 0

        # P = 1: after the first beat, ahead of the last, and on both sides of the middle one
        case.configure(8, 1)
        case.tile(inserts={(0, 1): flood(4)})
        case.tile(inserts={(0, 2): flood(8)})
        case.tile(inserts={(0, 1): flood(2), (0, 2): flood(2)})
        drops += 1 + 5 + 1

        # requests after a tile's last beat or ahead of its first wait for a slot
        case.tile(inserts={(0, 2): flood(3)})
        for _ in range(4):
            case.readback()
        case.tile(inserts={(0, 1): flood(4)})
        drops += 1

        # P > 1: after the first beat of the first weight tile, ahead of the last beat of the last, and between
        # weight tiles
        case.configure(8, 4)
        case.tile(inserts={(0, 1): flood(4)})
        case.tile(inserts={(3, 2): flood(6)})
        case.tile(inserts={(0, 1): flood(1), (1, 0): flood(1), (2, 0): flood(1), (3, 1): flood(1), (3, 2): flood(1)})
        drops += 1 + 3 + 2
        for _ in range(5):
            case.readback()
        case.tile(inserts={(0, 1): flood(3)})

        # across tile boundaries, with no packet between the last beat of one tile and the first of the next
        case.configure(4, 2)
        case.tile(inserts={(1, 2): flood(4)})
        case.tile(inserts={(0, 1): flood(5)})
        case.configure(6, 1)
        case.tile(inserts={(0, 2): flood(4)})
        case.tile(inserts={(0, 1): flood(4)})
        drops += 1 + 2 + 1 + 1

        # a dropped request still applies, arms and counts a rejection
        case.configure(8, 1)
        change = config_beat(depth=4, passes=2, apply=True, readback=True, row_tolerance=row_tolerance,
                             column_tolerance=column_tolerance, arm=True, inject_row=2, inject_target=1, inject_bit=20)
        rejected = config_beat(depth=0, passes=3, apply=True, readback=True)
        case.tile(inserts={(0, 1): flood(3) + [change, rejected]})
        injection = dict(row=2, target=1, bit=20)
        case.tile(expect=expect_injection(case, injection))
        case.readback()
        drops += 2

        # largest tiles
        case.configure(4, 64)
        case.tile(inserts={(0, 1): flood(2), (31, 0): flood(1), (63, 2): flood(2)})
        case.configure(256, 1)
        case.tile(inserts={(0, 1): flood(4)})
        case.configure(16, 16)
        case.tile(inserts={(15, 1): flood(8)})
        drops += 2 + 1 + 5

        # the count saturates
        case.configure(2, 1)
        case.tile(inserts={(0, 2): flood(3 + tm.COUNT_LIMIT)})
        case.readback()
        case.tile(inserts={(0, 1): flood(6)})
        case.readback()
        drops += tm.COUNT_LIMIT + 3

        case.drops = drops
        return case
    return tuned(build)


# random packets, dense in read-back requests and arms, between and inside the weight tiles of random tiles

def random_packet(case, rng):
    choice = rng.random()
    readback = choice < 0.85
    if choice < 0.55:
        return readback_beat()
    if choice < 0.8:
        target = rng.randint(0, 7)
        bit = rng.randint(17, 20) if target <= tm.TARGET_CHECKSUM_COLUMN else rng.randint(0, 10)
        return config_beat(arm=True, readback=readback, inject_row=rng.randint(0, 16), inject_target=target,
                           inject_bit=bit, inject_checksum_row=rng.random() < 0.2,
                           inject_persistent=rng.random() < 0.3)
    if choice < 0.95:
        passes = rng.choice([1, 1, 2, 4, 8])
        depth = rng.randint(1, 32 // passes)
        return config_beat(depth=depth, passes=passes, apply=True, readback=readback,
                           row_tolerance=case.row_tolerance, column_tolerance=case.column_tolerance)
    return config_beat(depth=rng.choice([0, 300]), passes=rng.choice([0, 1, 65]), apply=True, readback=readback)


def random_readback():
    shapes = [(1, 1), (3, 1), (8, 1), (16, 1), (40, 1), (4, 2), (5, 3), (2, 8), (16, 4), (256, 1), (4, 64), (16, 16)]

    def build(row_tolerance, column_tolerance):
        case = Case("random_readback", 15, row_tolerance, column_tolerance)
        rng = case.rng
        for _ in range(48):
            if rng.random() < 0.3:
                depth, passes = rng.choice(shapes)
                case.configure(depth, passes, readback=rng.random() < 0.5)
            for _ in range(rng.choice([0, 0, 1, 2, 4])):
                case.packet(random_packet(case, rng))

            # up to ten packets inside the tile, never ahead of its first beat
            passes = case.configuration.passes
            inserts = {}
            for _ in range(rng.randint(0, 10)):
                place = (rng.randrange(passes), rng.randint(0, 2))
                if place != (0, 0):
                    inserts.setdefault(place, []).append(random_packet(case, rng))
            case.tile(inserts=inserts, expect=lambda tile, found: None)

        # the longest holds of tile flow: 64 passes and a recompute of the last row, behind which the next tile's
        # pass of 257 cycles may be in flight
        for _ in range(2):
            case.configure(4, 64)
            injection = dict(row=3, target=1, bit=20, persistent=True)
            case.arm(**injection)
            case.tile(expect=expect_injection(case, injection))
            case.configure(256, 1)
            case.tile(inserts={(0, 1): flood(4)})
        return case
    return tuned(build)


def main():
    builders = [workload, multipass, small, bounds, config_change, backpressure, reset_core_pre, reset_core_post,
                reset_safety, inject, range_case, saturate, overflow_sign, malformed, random_case, readback_flood, random_readback]
    print(f"{'case':16} {'act':>6} {'wgt':>6} {'res':>6} {'fault':>6} {'tiles':>6} {'cycles':>7}")
    for builder in builders:
        case = builder()
        outcome, counts = case.write()
        print(f"{case.name:16} {counts[0]:6} {counts[1]:6} {counts[2]:6} {counts[3]:6} {len(outcome.tiles):6} "
              f"{case.cycles:7}")


if __name__ == "__main__":
    main()
