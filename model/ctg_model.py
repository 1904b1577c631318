#!/usr/bin/env python3
import argparse
import pathlib
import sys
from dataclasses import dataclass, field, replace

import numpy as np

# STREAM GEOMETRY
STRIP_WIDTH = 1024
PIXELS_PER_BEAT = 4
BEATS_PER_ROW = STRIP_WIDTH // PIXELS_PER_BEAT
CYCLES = 5
CHANNELS = 4
VALUE_BITS = 10
VALUE_MAX = (1 << VALUE_BITS) - 1
PIXEL_BITS = CYCLES * CHANNELS * VALUE_BITS
BEAT_BITS = PIXELS_PER_BEAT * PIXEL_BITS
BEAT_DIGITS = BEAT_BITS // 4

# RECORD LAYOUT
X_LSB = 0
Y_LSB = 14
SUM_LSB = 28
SIGNATURE_LSB = 43
PURITY_LSB = 53
MERGES_LSB = 60
EDGE_BIT = 63
POSITION_MASK = (1 << 14) - 1
SUM_MASK = (1 << 15) - 1
SIGNATURE_MASK = (1 << 10) - 1
PURITY_MASK = (1 << 7) - 1
MERGES_MAX = 7

# Record field of the expected line of a strip that sends nothing. No record has x = 16383.
SENDS_NOTHING = (1 << 64) - 1

# THRESHOLD RANGES
INTENSITY_MAX = (1 << 15) - 1
PURITY_MAX = 127
RADIUS_MAX = 32
AGREE_MAX = 5

# Columns whose 3x3 window reaches the strip's left or right column
EDGE_COLUMNS = (0, 1, STRIP_WIDTH - 2, STRIP_WIDTH - 1)


@dataclass(frozen=True)
class Thresholds:
    intensity_min: int = 1024
    purity_min: int = 80
    merge_radius: int = 24
    agree_min: int = 4

    def __post_init__(self):
        limits = (
            (self.intensity_min, INTENSITY_MAX),
            (self.purity_min, PURITY_MAX),
            (self.merge_radius, RADIUS_MAX),
            (self.agree_min, AGREE_MAX),
        )
        for value, limit in limits:
            if not 0 <= value <= limit:
                raise ValueError(f"threshold {value} outside 0 to {limit}")


@dataclass
class Record:
    x: int
    y: int
    sum: int
    signature: int
    purity: int
    merges: int = 0
    edge: int = 0

    def pack(self):
        return (
            (self.x & POSITION_MASK) << X_LSB
            | (self.y & POSITION_MASK) << Y_LSB
            | (self.sum & SUM_MASK) << SUM_LSB
            | (self.signature & SIGNATURE_MASK) << SIGNATURE_LSB
            | (self.purity & PURITY_MASK) << PURITY_LSB
            | (self.merges & MERGES_MAX) << MERGES_LSB
            | (self.edge & 1) << EDGE_BIT
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            x=(word >> X_LSB) & POSITION_MASK,
            y=(word >> Y_LSB) & POSITION_MASK,
            sum=(word >> SUM_LSB) & SUM_MASK,
            signature=(word >> SIGNATURE_LSB) & SIGNATURE_MASK,
            purity=(word >> PURITY_LSB) & PURITY_MASK,
            merges=(word >> MERGES_LSB) & MERGES_MAX,
            edge=(word >> EDGE_BIT) & 1,
        )


@dataclass
class StripResult:
    rows: int
    maxima: list = field(default_factory=list)  # (row, column, qualified)
    candidates: list = field(default_factory=list)  # (row, column, Record) in raster order
    templates: list = field(default_factory=list)
    rejected: int = 0
    merged: int = 0
    edge: int = 0
    silent: bool = False  # no record at all, not even the all-zero one
    waiting: list = field(default_factory=list)  # records held until the next start beat

    def counts(self):
        return {
            "rows": self.rows,
            "candidates": len(self.candidates),
            "rejected": self.rejected,
            "merged": self.merged,
            "edge": self.edge,
            "templates": len(self.templates),
        }

    def template_words(self):
        return sorted(record.pack() for record in self.templates)

    def expected_words(self):
        """Record fields of the strip's lines in templates.hex."""
        return [SENDS_NOTHING] if self.silent else self.template_words()

    def waiting_words(self):
        return sorted(record.pack() for record in self.waiting)


# PIXEL FUNCTION

def pixel_features(values):
    """Return sum, signature and purity of every pixel of a (rows, 1024, 5, 4) array."""
    values = np.asarray(values, dtype=np.int64)
    sums = values.sum(axis=(2, 3))

    # np.argmax returns the first of equal values, which is the lower channel
    calls = np.argmax(values, axis=3)
    signatures = np.zeros(sums.shape, dtype=np.int64)
    for cycle in range(CYCLES):
        signatures |= calls[..., cycle] << (2 * cycle)

    ordered = np.sort(values, axis=3)
    largest = ordered[..., 3]
    second = ordered[..., 2]
    total = largest + second
    cycle_purity = np.where(total == 0, 0, (127 * largest) // np.maximum(total, 1))
    purities = cycle_purity.min(axis=2)
    return sums, signatures, purities


# MAXIMA

def find_maxima(sums):
    """Mark every pixel that passes the raster tie rule against zero padding."""
    rows, width = sums.shape
    padded = np.zeros((rows + 2, width + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = sums
    centre = padded[1:-1, 1:-1]

    def neighbour(row_step, column_step):
        return padded[1 + row_step:rows + 1 + row_step, 1 + column_step:width + 1 + column_step]

    earlier = ((-1, -1), (-1, 0), (-1, 1), (0, -1))
    later = ((0, 1), (1, -1), (1, 0), (1, 1))
    mask = np.ones((rows, width), dtype=bool)
    for step in earlier:
        mask &= centre >= neighbour(*step)
    for step in later:
        mask &= centre > neighbour(*step)
    return mask


# SUBPIXEL POSITION

def subpixel_offset(before, peak, after):
    denominator = 2 * peak - before - after
    if denominator == 0:
        return 0
    magnitude = (8 * abs(after - before)) // denominator
    return -magnitude if before > after else magnitude


# MERGE AND SPLIT

@dataclass
class MergeStep:
    """One candidate's view of the records: (index, squared distance, record, holder) for each match.

    holder is the candidate whose fields the record holds. chosen is the record that the
    candidate merged with, or the index of the record that it became.
    """
    candidate: int
    matches: list = field(default_factory=list)
    chosen: int = -1


def agreement(signatures, signature):
    """Number of equal base calls between each of signatures and one signature."""
    difference = np.asarray(signatures, dtype=np.int64) ^ signature
    count = np.zeros(difference.shape, dtype=np.int64)
    for cycle in range(CYCLES):
        count += ((difference >> (2 * cycle)) & 3) == 0
    return count


def merge_records(candidates, thresholds, trace=None):
    """Merge candidates in raster order against every record of the strip.

    With a trace list, one MergeStep per candidate is appended to it.
    """
    records = []
    holders = []
    xs = np.zeros(len(candidates), dtype=np.int64)
    ys = np.zeros(len(candidates), dtype=np.int64)
    signatures = np.zeros(len(candidates), dtype=np.int64)
    radius_squared = thresholds.merge_radius ** 2
    merged = 0

    for candidate in candidates:
        count = len(records)
        dx = xs[:count] - candidate.x
        dy = ys[:count] - candidate.y
        distance = dx * dx + dy * dy
        agree = agreement(signatures[:count], candidate.signature)
        matches = np.nonzero((distance < radius_squared) & (agree >= thresholds.agree_min))[0]
        if trace is not None:
            step = MergeStep(candidate=len(trace))
            step.matches = [
                (int(index), int(distance[index]), replace(records[index]), holders[index]) for index in matches
            ]
            trace.append(step)

        if len(matches) == 0:
            if trace is not None:
                step.chosen = count
            records.append(replace(candidate))
            holders.append(step.candidate if trace is not None else -1)
            xs[count] = candidate.x
            ys[count] = candidate.y
            signatures[count] = candidate.signature
            continue

        order = np.lexsort((xs[matches], ys[matches], distance[matches]))
        index = int(matches[order[0]])
        record = records[index]
        if trace is not None:
            step.chosen = index
        if candidate.sum > record.sum:
            kept = replace(candidate)
            if trace is not None:
                holders[index] = step.candidate
        else:
            kept = replace(record)
        kept.merges = min(record.merges + 1, MERGES_MAX)
        kept.edge = record.edge | candidate.edge
        records[index] = kept
        xs[index] = kept.x
        ys[index] = kept.y
        signatures[index] = kept.signature
        merged += 1

    return records, merged


# STRIP

def run_strip(values, thresholds=Thresholds(), trace=None, judged_rows=None):
    """Templates and counts of one strip of (rows, 1024, 5, 4) pixel values.

    With judged_rows, maxima are taken from that many rows only, and the rows below them
    serve as neighbours.
    """
    values = np.asarray(values, dtype=np.int64)
    rows = values.shape[0]
    if values.shape[1:] != (STRIP_WIDTH, CYCLES, CHANNELS) or not 1 <= rows <= 1024:
        raise ValueError(f"bad strip shape {values.shape}")
    if values.min() < 0 or values.max() > VALUE_MAX:
        raise ValueError("pixel value outside 10 bits")
    if judged_rows is None:
        judged_rows = rows

    sums, signatures, purities = pixel_features(values)
    mask = find_maxima(sums)
    mask[judged_rows:] = False
    padded = np.zeros((rows + 2, STRIP_WIDTH + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = sums
    result = StripResult(rows=judged_rows)

    for row, column in zip(*np.nonzero(mask)):
        row = int(row)
        column = int(column)
        peak = int(sums[row, column])
        qualified = peak >= thresholds.intensity_min and int(purities[row, column]) >= thresholds.purity_min
        result.maxima.append((row, column, qualified))
        if not qualified:
            result.rejected += 1
            continue

        left = int(padded[row + 1, column])
        right = int(padded[row + 1, column + 2])
        up = int(padded[row, column + 1])
        down = int(padded[row + 2, column + 1])
        edge = int(column in EDGE_COLUMNS)
        record = Record(
            x=16 * column + subpixel_offset(left, peak, right),
            y=16 * row + subpixel_offset(up, peak, down),
            sum=peak,
            signature=int(signatures[row, column]),
            purity=int(purities[row, column]),
            edge=edge,
        )
        result.candidates.append((row, column, record))
        result.edge += edge

    records, result.merged = merge_records([record for _, _, record in result.candidates], thresholds, trace)
    result.templates = records
    return result


# STREAM FAULTS

def run_sent_strip(values, thresholds=Thresholds(), cut=None, tlast_flips=(), end_flips=()):
    """Templates and counts of a strip as sent, against the stream rules where asked.

    cut is the number of beats sent before the next start-of-strip beat. The complete rows
    are judged with the beats of the unfinished row below them and zeros for the rest, and
    the unfinished row gives no maximum. A strip cut in its first row sends nothing.
    tlast_flips are beats whose pix_tlast is inverted, which moves ROWS alone. end_flips
    are beats whose pix_tuser[1] is inverted. The strip ends after the first row whose
    last beat carries pix_tuser[1], and the beats after it count only in ROWS. A strip
    with no such row ends at the next start beat.

    When that start beat follows the last beat of a row, the records that a candidate of
    that row became or merged with are listed in waiting: they are held until it arrives.
    """
    values = np.asarray(values, dtype=np.int64)
    rows = values.shape[0]
    sent = rows * BEATS_PER_ROW if cut is None else cut
    if not 0 <= sent <= rows * BEATS_PER_ROW:
        raise ValueError(f"cut at beat {cut} outside a strip of {rows} rows")
    for beat in end_flips:
        if not 0 <= beat < sent:
            raise ValueError(f"pix_tuser[1] flip at beat {beat} is not sent")

    closing = closing_beat(rows, cut, end_flips)
    complete, beats = divmod(sent, BEATS_PER_ROW)
    trace = []
    if closing is not None:
        result = run_strip(values[:closing // BEATS_PER_ROW + 1], thresholds)
    elif complete == 0:
        result = StripResult(rows=0, silent=True)
    elif complete == rows:
        result = run_strip(values, thresholds, trace)
    else:
        judged = np.zeros((complete + 1,) + values.shape[1:], dtype=np.int64)
        judged[:complete] = values[:complete]
        judged[complete, :PIXELS_PER_BEAT * beats] = values[complete, :PIXELS_PER_BEAT * beats]
        result = run_strip(judged, thresholds, trace, judged_rows=complete)
    result.rows = complete

    # records of the last row
    if closing is None and complete > 0 and beats == 0:
        joined = {trace[index].chosen for index, (row, _, _) in enumerate(result.candidates) if row == complete - 1}
        result.waiting = [result.templates[index] for index in sorted(joined)]

    for beat in tlast_flips:
        if not 0 <= beat < sent:
            raise ValueError(f"pix_tlast flip at beat {beat} is not sent")
        result.rows += -1 if beat % BEATS_PER_ROW == BEATS_PER_ROW - 1 else 1
    return result


def closing_beat(rows, cut=None, end_flips=()):
    """The first row end sent with pix_tuser[1], or None for a strip that waits for the next start beat."""
    sent = rows * BEATS_PER_ROW if cut is None else cut
    ends = set(end_flips) ^ ({rows * BEATS_PER_ROW - 1} if cut is None else set())
    row_ends = [beat for beat in ends if beat % BEATS_PER_ROW == BEATS_PER_ROW - 1 and beat < sent]
    return min(row_ends) if row_ends else None


# BEAT ENCODING

def encode_beats(values):
    """Hex lines of every beat of a strip, most significant digit first."""
    values = np.asarray(values, dtype=np.int64)
    rows = values.shape[0]
    fields = values.reshape(rows * BEATS_PER_ROW, PIXELS_PER_BEAT * CYCLES * CHANNELS)
    bits = (fields[:, :, None] >> np.arange(VALUE_BITS)) & 1
    bits = bits.reshape(rows * BEATS_PER_ROW, BEAT_BITS)[:, ::-1].astype(np.uint8)
    packed = np.packbits(bits, axis=1)
    return [line.tobytes().hex() for line in packed]


def decode_beat(word):
    """Values (pixel, cycle, channel) of one 800-bit beat."""
    beat = np.zeros((PIXELS_PER_BEAT, CYCLES, CHANNELS), dtype=np.int64)
    for pixel in range(PIXELS_PER_BEAT):
        bits = word >> (PIXEL_BITS * pixel)
        for cycle in range(CYCLES):
            for channel in range(CHANNELS):
                beat[pixel, cycle, channel] = (bits >> (VALUE_BITS * (CHANNELS * cycle + channel))) & VALUE_MAX
    return beat


# CASE FILES

# Hints to the testbench: idle clocks before a beat, tmpl_tready low once a beat is taken,
# the next strip started in place of a beat, or pix_tlast or pix_tuser[1] inverted on a beat
HINT_KINDS = {"gap": 1, "template_stall": 2, "cut": 3, "tlast": 4, "end": 5}


def pack_strip_word(rows, thresholds):
    return (
        rows << 48
        | thresholds.intensity_min << 32
        | thresholds.purity_min << 24
        | thresholds.merge_radius << 16
        | thresholds.agree_min << 8
    )


def unpack_strip_word(word):
    thresholds = Thresholds(
        intensity_min=(word >> 32) & 0xFFFF,
        purity_min=(word >> 24) & 0xFF,
        merge_radius=(word >> 16) & 0xFF,
        agree_min=(word >> 8) & 0xFF,
    )
    return word >> 48, thresholds


def read_hex(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def load_case(folder):
    """Strips of a case folder as a list of (values, thresholds)."""
    folder = pathlib.Path(folder)
    strips = []
    for word in read_hex(folder / "strips.hex"):
        if word == 0:
            break
        strips.append(unpack_strip_word(word))

    beats = read_hex(folder / "beats.hex")
    expected = sum(rows for rows, _ in strips) * BEATS_PER_ROW
    if len(beats) != expected:
        raise ValueError(f"{folder}: {len(beats)} beats, strips need {expected}")

    loaded = []
    position = 0
    for rows, thresholds in strips:
        values = np.zeros((rows, STRIP_WIDTH, CYCLES, CHANNELS), dtype=np.int64)
        for row in range(rows):
            for group in range(BEATS_PER_ROW):
                values[row, 4 * group:4 * group + 4] = decode_beat(beats[position])
                position += 1
        loaded.append((values, thresholds))
    return loaded


def load_faults(folder, strips):
    """Cut and flips of each strip of a case, from its hints, in beats of the strip."""
    faults = [{"cut": None, "tlast_flips": [], "end_flips": []} for _ in strips]
    last_beats = np.cumsum([values.shape[0] * BEATS_PER_ROW for values, _ in strips])
    for word in read_hex(pathlib.Path(folder) / "hints.hex"):
        if word == 0:
            break
        kind = word >> 56
        beat = (word >> 32) & 0xFFFFFF
        if kind not in (HINT_KINDS["cut"], HINT_KINDS["tlast"], HINT_KINDS["end"]):
            continue
        strip = int(np.searchsorted(last_beats, beat, side="right"))
        if strip >= len(strips):
            raise ValueError(f"{folder}: hint at beat {beat} is past the last strip")
        beat -= int(last_beats[strip]) - strips[strip][0].shape[0] * BEATS_PER_ROW
        if kind == HINT_KINDS["cut"]:
            faults[strip]["cut"] = beat
        elif kind == HINT_KINDS["tlast"]:
            faults[strip]["tlast_flips"].append(beat)
        else:
            faults[strip]["end_flips"].append(beat)
    return faults


def compare_case(folder):
    """Rerun the model on the stimulus files of a case and compare the expected files."""
    folder = pathlib.Path(folder)
    strips = load_case(folder)
    faults = load_faults(folder, strips)
    templates = []
    waiting = []
    counts = []
    for index, (values, thresholds) in enumerate(strips):
        result = run_sent_strip(values, thresholds, **faults[index])
        templates += [index << 64 | word for word in result.expected_words()]
        waiting += [index << 64 | word for word in result.waiting_words()]
        counts += list(result.counts().values())
    templates.append((1 << 80) - 1)
    waiting.append((1 << 80) - 1)

    ok = True
    if read_hex(folder / "templates.hex") != templates:
        print(f"FAIL {folder.name}: templates differ")
        ok = False
    if read_hex(folder / "waiting.hex") != waiting:
        print(f"FAIL {folder.name}: waiting records differ")
        ok = False
    if read_hex(folder / "counts.hex") != counts:
        print(f"FAIL {folder.name}: counts differ")
        ok = False
    if ok:
        print(f"{folder.name}: {len(strips)} strips, {len(templates) - 1} expected lines match")
    return ok


# SELF-CHECK


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def equal(self, name, got, expected):
        if got == expected:
            self.passes += 1
        else:
            self.failures += 1
            print(f"FAIL {name}: got {got}, expected {expected}")


def empty_strip(rows):
    return np.zeros((rows, STRIP_WIDTH, CYCLES, CHANNELS), dtype=np.int64)


def put_level(strip, row, column, level, calls=(0, 1, 2, 3, 0)):
    """One value per cycle, in the called channel, so the sum is five times level."""
    strip[row, column] = 0
    for cycle, channel in enumerate(calls):
        strip[row, column, cycle, channel] = level


def fields(record):
    return (record.x, record.y, record.sum, record.signature, record.purity, record.merges, record.edge)


def check_pixel_function(checker):
    strip = empty_strip(1)
    strip[0, 5] = [[7, 7, 3, 0], [0, 5, 5, 0], [1, 2, 3, 9], [0, 0, 0, 0], [0, 0, 4, 0]]
    strip[0, 7] = [[7, 7, 3, 0], [1, 2, 3, 9], [0, 0, 4, 0], [10, 0, 0, 0], [0, 0, 0, 1]]
    sums, signatures, purities = pixel_features(strip)
    checker.equal("tie sum", int(sums[0, 5]), 46)
    checker.equal("tie signature", int(signatures[0, 5]), 564)
    checker.equal("zero cycle purity", int(purities[0, 5]), 0)
    checker.equal("mixed sum", int(sums[0, 7]), 47)
    checker.equal("mixed signature", int(signatures[0, 7]), 812)
    checker.equal("tie purity", int(purities[0, 7]), 63)
    checker.equal("empty pixel", (int(sums[0, 6]), int(signatures[0, 6]), int(purities[0, 6])), (0, 0, 0))


def check_single_blob(checker):
    strip = empty_strip(5)
    put_level(strip, 2, 10, 20)
    put_level(strip, 2, 9, 8)
    put_level(strip, 2, 11, 12)
    put_level(strip, 1, 10, 4)
    put_level(strip, 3, 10, 10)

    result = run_strip(strip, Thresholds(100, 127, 24, 4))
    checker.equal("blob counts", result.counts(),
                  {"rows": 5, "candidates": 1, "rejected": 0, "merged": 0, "edge": 0, "templates": 1})
    checker.equal("blob record", [fields(record) for record in result.templates],
                  [(161, 33, 100, 228, 127, 0, 0)])
    checker.equal("blob word", result.template_words(), [0x0FE72006400840A1])

    result = run_strip(strip, Thresholds(101, 0, 24, 4))
    checker.equal("blob below intensity", (len(result.candidates), result.rejected), (0, 1))

    strip[2, 10, 2] = 0
    result = run_strip(strip, Thresholds(0, 1, 24, 4))
    checker.equal("blob zero cycle", (len(result.candidates), result.rejected), (0, 1))


def check_radius(checker):
    strip = empty_strip(5)

    # Exactly 2.0 px apart in one column
    for row, level in ((0, 2), (1, 20), (2, 2), (3, 20), (4, 2)):
        put_level(strip, row, 20, level)

    # 31/16 px apart, the lower one brighter
    for row, level in ((0, 6), (1, 20), (2, 6), (3, 21)):
        put_level(strip, row, 100, level)

    result = run_strip(strip, Thresholds(50, 0, 32, 5))
    records = sorted(fields(record) for record in result.templates)
    checker.equal("radius records", records, [
        (320, 16, 100, 228, 127, 0, 0),
        (320, 48, 100, 228, 127, 0, 0),
        (1600, 47, 105, 228, 127, 1, 0),
    ])
    checker.equal("radius counts", result.counts(),
                  {"rows": 5, "candidates": 4, "rejected": 0, "merged": 1, "edge": 0, "templates": 3})

    result = run_strip(strip, Thresholds(50, 0, 31, 5))
    checker.equal("radius 31 keeps apart", result.merged, 0)

    put_level(strip, 3, 100, 20)
    result = run_strip(strip, Thresholds(50, 0, 32, 5))
    kept = [fields(record) for record in result.templates if record.merges]
    checker.equal("equal sums keep the record", kept, [(1600, 16, 100, 228, 127, 1, 0)])

    put_level(strip, 3, 100, 21, calls=(0, 1, 2, 3, 1))
    result = run_strip(strip, Thresholds(50, 0, 32, 5))
    checker.equal("one call differs, agree 5", result.merged, 0)
    result = run_strip(strip, Thresholds(50, 0, 32, 4))
    checker.equal("one call differs, agree 4", result.merged, 1)


def check_merge_choice(checker):
    # The two records call every cycle differently, so they never merge with each other
    def record(x, y, calls, total=50):
        return Record(x=x, y=y, sum=total, signature=sum(call << (2 * cycle) for cycle, call in enumerate(calls)), purity=100)

    first = (0, 0, 0, 0, 0)
    second = (1, 1, 1, 1, 1)
    middle = (0, 0, 1, 1, 2)
    thresholds = Thresholds(0, 0, 32, 2)

    records, merged = merge_records([record(100, 100, first), record(130, 100, second), record(112, 110, middle, 40)], thresholds)
    checker.equal("nearer record", [(item.x, item.merges) for item in records], [(100, 1), (130, 0)])

    records, merged = merge_records([record(130, 100, second), record(100, 100, first), record(115, 110, middle, 40)], thresholds)
    checker.equal("tie to smaller x", [(item.x, item.merges) for item in records], [(130, 0), (100, 1)])

    records, merged = merge_records([record(96, 130, second), record(104, 100, first), record(100, 115, middle, 40)], thresholds)
    checker.equal("tie to smaller y", [(item.y, item.merges) for item in records], [(130, 0), (100, 1)])

    records, merged = merge_records([record(100, 100, first), record(130, 100, second), record(112, 110, middle, 60)], thresholds)
    checker.equal("brighter candidate kept", [fields(item) for item in records][0], (112, 110, 60, 592, 100, 1, 0))
    checker.equal("merge count", merged, 1)

    edge = record(110, 100, first, 40)
    edge.edge = 1
    records, merged = merge_records([record(100, 100, first), edge], thresholds)
    checker.equal("edge flag of the dimmer candidate", [(item.x, item.edge) for item in records], [(100, 1)])

    saturating = [record(100, 100 + step, first, 50 + step) for step in range(9)]
    records, merged = merge_records(saturating, Thresholds(0, 0, 32, 5))
    checker.equal("merges saturate", [(item.y, item.merges) for item in records], [(108, 7)])
    checker.equal("every merge counted", merged, 8)


def check_plateaus(checker):
    strip = empty_strip(5)

    # Square plateau: the last pixel in raster order is the maximum
    for row, column in ((1, 50), (1, 51), (2, 50), (2, 51)):
        put_level(strip, row, column, 20)

    # Plateau with its corner at the top left gives two maxima
    for row, column in ((1, 60), (1, 61), (1, 62), (2, 60), (3, 60)):
        put_level(strip, row, column, 20)

    # Diagonal pairs, equal or with the upper one brighter
    for row, column, level in ((1, 10, 20), (2, 9, 20), (1, 20, 24), (2, 19, 20), (1, 30, 20), (2, 31, 20), (1, 40, 24), (2, 41, 20)):
        put_level(strip, row, column, level)
    mask = find_maxima(pixel_features(strip)[0])
    checker.equal("diagonal maxima", [(int(row), int(column)) for row, column in zip(*np.nonzero(mask[:, :45]))],
                  [(1, 20), (1, 40), (2, 9), (2, 31)])
    strip[:, :45] = 0

    result = run_strip(strip, Thresholds(1, 0, 32, 0))
    checker.equal("plateau maxima", [(row, column) for row, column, _ in result.maxima],
                  [(1, 62), (2, 51), (3, 60)])
    records = sorted((record.x, record.y) for record in result.templates)
    checker.equal("plateau positions", records, [(808, 24), (960, 40), (984, 16)])


def check_edges(checker):
    strip = empty_strip(3)
    for row, column in ((0, 0), (0, 2), (0, 1021), (0, 1023), (2, 1), (2, 4), (2, 1022)):
        put_level(strip, row, column, 20)
    result = run_strip(strip, Thresholds(100, 0, 24, 4))
    flags = [(row, column, record.edge) for row, column, record in result.candidates]
    checker.equal("edge flags", flags, [
        (0, 0, 1), (0, 2, 0), (0, 1021, 0), (0, 1023, 1), (2, 1, 1), (2, 4, 0), (2, 1022, 1),
    ])
    checker.equal("edge counts", result.counts(),
                  {"rows": 3, "candidates": 7, "rejected": 0, "merged": 0, "edge": 4, "templates": 7})

    result = run_strip(empty_strip(2), Thresholds())
    checker.equal("empty strip", result.counts(),
                  {"rows": 2, "candidates": 0, "rejected": 0, "merged": 0, "edge": 0, "templates": 0})


def check_stream_faults(checker):
    # Row 1 holds two maxima. The unfinished row 2 has a brighter pixel under the left one
    # and its beats stop before the right one.
    strip = empty_strip(4)
    put_level(strip, 1, 10, 20)
    put_level(strip, 1, 40, 20)
    put_level(strip, 2, 10, 30)
    put_level(strip, 2, 40, 30)
    whole = run_strip(strip, Thresholds(50, 0, 24, 4))
    checker.equal("uncut maxima", [(row, column) for row, column, _ in whole.maxima], [(2, 10), (2, 40)])

    cut = run_sent_strip(strip, Thresholds(50, 0, 24, 4), cut=2 * BEATS_PER_ROW + 5)
    checker.equal("cut maxima", [(row, column) for row, column, _ in cut.maxima], [(1, 40)])
    checker.equal("cut counts", cut.counts(),
                  {"rows": 2, "candidates": 1, "rejected": 0, "merged": 0, "edge": 0, "templates": 1})

    at_row_end = run_sent_strip(strip, Thresholds(50, 0, 24, 4), cut=2 * BEATS_PER_ROW)
    checker.equal("cut at a row end", [(row, column) for row, column, _ in at_row_end.maxima], [(1, 10), (1, 40)])
    checker.equal("cut in the first row", run_sent_strip(strip, cut=BEATS_PER_ROW - 1).counts(),
                  {"rows": 0, "candidates": 0, "rejected": 0, "merged": 0, "edge": 0, "templates": 0})

    flipped = run_sent_strip(strip, Thresholds(50, 0, 24, 4), tlast_flips=[3, BEATS_PER_ROW - 1, 300])
    checker.equal("tlast flips keep the records", flipped.template_words(), whole.template_words())
    checker.equal("tlast flips move ROWS", flipped.rows, 5)

    # pix_tuser[1] out of place
    checker.equal("end beside a row end", run_sent_strip(strip, Thresholds(50, 0, 24, 4), end_flips=[0, 300]).counts(),
                  whole.counts())
    early = run_sent_strip(strip, Thresholds(50, 0, 24, 4), end_flips=[2 * BEATS_PER_ROW - 1])
    checker.equal("early end maxima", [(row, column) for row, column, _ in early.maxima], [(1, 10), (1, 40)])
    checker.equal("early end counts", early.counts(),
                  {"rows": 4, "candidates": 2, "rejected": 0, "merged": 0, "edge": 0, "templates": 2})
    missing = run_sent_strip(strip, Thresholds(50, 0, 24, 4), end_flips=[4 * BEATS_PER_ROW - 1])
    checker.equal("missing end keeps the records", missing.template_words(), whole.template_words())
    checker.equal("missing end waits", (closing_beat(4, end_flips=[4 * BEATS_PER_ROW - 1]), closing_beat(4)),
                  (None, 4 * BEATS_PER_ROW - 1))
    silent = run_sent_strip(strip, cut=100)
    checker.equal("cut in the first row sends nothing", (silent.silent, silent.expected_words()), (True, [SENDS_NOTHING]))
    checker.equal("empty strip has no expected line", run_strip(empty_strip(2)).expected_words(), [])

    # Without an end beat, the records that the last row joins wait for the next start beat.
    # The candidate at (2, 10) merges with the brighter record of (0, 10), which keeps its y.
    strip = empty_strip(3)
    for row, column, level in ((0, 10, 20), (1, 10, 8), (2, 10, 16), (2, 40, 20), (0, 70, 20)):
        put_level(strip, row, column, level)
    thresholds = Thresholds(50, 0, 32, 4)
    held = run_sent_strip(strip, thresholds, end_flips=[3 * BEATS_PER_ROW - 1])
    checker.equal("missing end holds the last row", [fields(record) for record in held.waiting],
                  [(160, 2, 100, 228, 127, 1, 0), (640, 32, 100, 228, 127, 0, 0)])
    checker.equal("cut after a row end holds that row",
                  [fields(record) for record in run_sent_strip(strip, thresholds, cut=BEATS_PER_ROW).waiting],
                  [(160, 0, 100, 228, 127, 0, 0), (1120, 0, 100, 228, 127, 0, 0)])
    checker.equal("end beat in place holds nothing", run_sent_strip(strip, thresholds).waiting, [])
    checker.equal("cut in mid-row holds nothing", run_sent_strip(strip, thresholds, cut=3 * BEATS_PER_ROW - 1).waiting, [])
    checker.equal("held records are templates", set(held.waiting_words()) <= set(held.template_words()), True)


def check_encoding(checker):
    strip = empty_strip(1)
    strip[0, 0, 0, 0] = 1
    strip[0, 3, 4, 3] = VALUE_MAX
    strip[0, 5, 0, 1] = 0x155
    lines = encode_beats(strip)
    checker.equal("beat count", len(lines), BEATS_PER_ROW)
    checker.equal("beat 0 top", lines[0][:3], "ffc")
    checker.equal("beat 0 bottom", lines[0][-1], "1")
    checker.equal("beat 1 pixel 1", int(lines[1], 16), 0x155 << (PIXEL_BITS + VALUE_BITS))
    checker.equal("beat round trip", decode_beat(int(lines[1], 16))[1, 0, 1], 0x155)
    word = pack_strip_word(5, Thresholds(1024, 80, 24, 4))
    checker.equal("strip word", word, 0x0005040050180400)
    checker.equal("strip word fields", unpack_strip_word(word), (5, Thresholds(1024, 80, 24, 4)))


def check():
    checker = Checker()
    check_pixel_function(checker)
    check_single_blob(checker)
    check_radius(checker)
    check_merge_choice(checker)
    check_plateaus(checker)
    check_edges(checker)
    check_stream_faults(checker)
    check_encoding(checker)
    print(f"{checker.passes} passed, {checker.failures} failed")
    return checker.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the cluster template generator")
    parser.add_argument("--check", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--case", nargs="+", default=[], help="rerun the model on case folders and compare their expected files")
    arguments = parser.parse_args()

    ok = True
    if arguments.check:
        ok &= check()
    for folder in arguments.case:
        ok &= compare_case(folder)
    if not (arguments.check or arguments.case):
        parser.print_help()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
