#!/usr/bin/env python3
"""Reference model of the bit-depth expansion engine, exact to the bit."""

import argparse
import heapq
import os
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

MAX_WORDS = 960
MAX_OFFSET = 16383
ROUND_SHIFT = 20

REGISTER = {
    "CTRL": 0x000,
    "MIN_SPACING": 0x004,
    "FLATNESS": 0x008,
    "UPDATE": 0x00C,
    "STATUS": 0x010,
    "CORRECTED": 0x014,
    "FRAME": 0x018,
    "PARAM": 0x01C,
}
STAGING_RESET = {"CTRL": 7, "MIN_SPACING": 4, "FLATNESS": 2}

# output codes of a reconstructed sample while CTRL.MAP is applied: 1018 for every component in release 1.2,
# 514 for chroma from release 1.3, 1023 for luma from release 1.5
MAP_MARKER = 1018
CHROMA_MARKER = 514
LUMA_MARKER = 1023


@dataclass(frozen=True)
class Revision:
    name: str
    version: int
    ctrl_mask: int
    chroma_marker: int = MAP_MARKER
    luma_marker: int = MAP_MARKER
    reset_values_sent: bool = False

    @property
    def staging_mask(self):
        return {"CTRL": self.ctrl_mask, "MIN_SPACING": 0x7F, "FLATNESS": 0xF}

    @property
    def markers(self):
        return self.luma_marker, self.chroma_marker


REVISIONS = {
    "1.0": Revision("1.0", 1, 0x7),
    "1.1": Revision("1.1", 1, 0x7),
    "1.2": Revision("1.2", 2, 0xF),
    "1.3": Revision("1.3", 3, 0xF, CHROMA_MARKER),
    "1.5": Revision("1.5", 4, 0xF, CHROMA_MARKER, LUMA_MARKER),
    "1.6": Revision("1.6", 5, 0xF, CHROMA_MARKER, LUMA_MARKER, reset_values_sent=True),
}
DEFAULT_REVISION = "1.1"

# stop kinds of a pair
NONE, SINGLE, OTHER, MISSING = 0, 1, 2, 3

# what a settings transfer loads into the held copy, in rising order of precedence
KEEP, RESET_VALUES, STAGING = 0, 1, 2


@dataclass(frozen=True)
class Settings:
    ctrl: int = 7
    min_spacing: int = 4
    flatness: int = 2

    @property
    def luma_enabled(self):
        return (self.ctrl & 1) == 1 and (self.ctrl & 2) == 2

    @property
    def chroma_enabled(self):
        return (self.ctrl & 1) == 1 and (self.ctrl & 4) == 4

    @property
    def map(self):
        return (self.ctrl & 8) == 8


RESET_SETTINGS = Settings()


def check_unmapped(output, name):
    """Stop on a sample processed with CTRL.MAP clear that leaves at 1023 or above."""
    output = np.asarray(output)
    high = np.flatnonzero(output >= LUMA_MARKER)
    if len(high):
        raise ValueError(f"{name} sample {high[0]} leaves as {int(output[high[0]])} with CTRL.MAP clear, but no "
                         f"processed code exceeds 4 x 255 + 2 = 1022 and {LUMA_MARKER} is the luma marker of "
                         f"the map")


def package_width(path):
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+W\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no 'parameter int W = ...;' line in {path}")
    return int(match.group(1))


def reciprocal(wide_samples):
    # round(2^22 / (5 nw)) with halves rounded up
    return ((1 << 23) + 5 * wide_samples) // (10 * wide_samples)


@dataclass
class Component:
    name: str
    reach: int
    boxes: tuple
    pixels_per_sample: int

    @property
    def wide(self):
        return self.boxes[2]


class Window:
    def __init__(self, width):
        if width not in (24, 32, 40, 48):
            raise ValueError(f"window width {width} is not 24, 32, 40 or 48")
        self.width = width
        self.spacing_middle = (3 * width) // 8
        self.spacing_wide = (3 * width) // 4
        self.box_pixels = (width // 4, width // 2, width)
        self.luma = Component("luma", width // 2, (width // 4, width // 2, width), 1)
        self.chroma = Component("chroma", width // 4, (width // 8, width // 4, width // 2), 2)

    def reconstruct(self, component, centre, column_sum, missing, flat, enabled, min_spacing, stats, marked=False,
                    marker=MAP_MARKER):
        """Output samples (10 bits) and corrected flags of one component of one line."""
        count = len(centre)
        reach = component.reach
        pad = reach + component.wide + 2
        size = count + 2 * pad
        index = pad + np.arange(count)

        # padded centre line
        samples = np.zeros(size, dtype=np.int64)
        samples[pad:pad + count] = centre
        absent = np.ones(size, dtype=bool)
        absent[pad:pad + count] = False

        # pair kinds, pair j joins samples j and j+1
        difference = np.abs(samples[1:] - samples[:-1])
        kind = np.where(difference == 0, NONE, np.where(difference == 1, SINGLE, OTHER))
        kind = np.where(absent[1:] | absent[:-1], MISSING, kind)
        stop = kind != NONE

        # left search over pairs i-1 .. i-R
        left_pairs = index[:, None] - np.arange(1, reach + 1)[None, :]
        left_stop = stop[left_pairs]
        left_found = left_stop.any(axis=1)
        left_first = left_stop.argmax(axis=1)
        left_distance = np.where(left_found, left_first + 1, reach)
        left_kind = np.where(left_found, kind[left_pairs[np.arange(count), left_first]], NONE)

        # right search over pairs i .. i+R-1
        right_pairs = index[:, None] + np.arange(0, reach)[None, :]
        right_stop = stop[right_pairs]
        right_found = right_stop.any(axis=1)
        right_first = right_stop.argmax(axis=1)
        right_distance = np.where(right_found, right_first, reach)
        right_kind = np.where(right_found, kind[right_pairs[np.arange(count), right_first]], NONE)

        # candidate test
        spacing = (left_distance + right_distance) * component.pixels_per_sample
        bad_kind = (left_kind >= OTHER) | (right_kind >= OTHER)
        no_stop = (left_kind == NONE) & (right_kind == NONE)
        short = spacing < min_spacing
        candidate = enabled & ~bad_kind & ~no_stop & ~short

        # box choice in samples
        choice = np.where(spacing < self.spacing_middle, 0, np.where(spacing < self.spacing_wide, 1, 2))
        box_samples = np.array([b // component.pixels_per_sample for b in self.box_pixels])[choice]
        start = index - box_samples // 2

        # sliding sums as prefix sums over the padded columns
        sums = np.zeros(size, dtype=np.int64)
        sums[pad:pad + count] = column_sum
        blocked_missing = np.ones(size, dtype=np.int64)
        blocked_missing[pad:pad + count] = missing
        blocked_flat = np.zeros(size, dtype=np.int64)
        blocked_flat[pad:pad + count] = flat & ~missing
        prefix_sum = np.concatenate(([0], np.cumsum(sums)))
        prefix_missing = np.concatenate(([0], np.cumsum(blocked_missing)))
        prefix_flat = np.concatenate(([0], np.cumsum(blocked_flat)))
        box_sum = prefix_sum[start + box_samples] - prefix_sum[start]
        box_missing = prefix_missing[start + box_samples] - prefix_missing[start]
        box_flat = prefix_flat[start + box_samples] - prefix_flat[start]
        corrected = candidate & (box_missing == 0) & (box_flat == 0)

        # average and clamp
        wide_sum = box_sum * (component.wide // box_samples)
        average = (wide_sum * reciprocal(component.wide) + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT
        original = 4 * np.asarray(centre, dtype=np.int64)
        clamped = np.minimum(np.maximum(average, original - 2), original + 2)
        output = np.where(corrected, marker if marked else clamped, original)
        if not marked:
            check_unmapped(output, component.name)

        # outcome counts
        if stats is not None:
            name = component.name
            passed = ~corrected
            reasons = [
                ("disabled", ~np.full(count, enabled)),
                ("missing stop", (left_kind == MISSING) | (right_kind == MISSING)),
                ("other stop", bad_kind),
                ("no stop", no_stop),
                ("spacing below minimum", short),
                ("box holds missing", box_missing > 0),
                ("box holds flatness block", box_flat > 0),
            ]
            remaining = passed.copy()
            for reason, mask in reasons:
                hit = remaining & mask
                stats[f"{name} pass: {reason}"] += int(hit.sum())
                remaining &= ~hit
            for box in range(3):
                stats[f"{name} box {self.box_pixels[box]}"] += int((corrected & (choice == box)).sum())
            stats[f"{name} clamp low"] += int((corrected & (average < original - 2)).sum())
            stats[f"{name} clamp high"] += int((corrected & (average > original + 2)).sum())
            stats[f"{name} one side none"] += int((corrected & ((left_kind == NONE) | (right_kind == NONE))).sum())
            if marked:
                stats[f"{name} marker"] += int(corrected.sum())
                stats[f"{name} marker over clamp {marker}"] += int((corrected & (clamped == marker)).sum())
        return output, corrected


def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    y0 = words & 0xFF
    cb = (words >> 8) & 0xFF
    y1 = (words >> 16) & 0xFF
    cr = (words >> 24) & 0xFF
    luma = np.empty(2 * len(words), dtype=np.int64)
    luma[0::2] = y0
    luma[1::2] = y1
    return {"luma": luma, "cb": cb, "cr": cr}


def process_line(window, settings, centre_words, neighbours, stats=None, markers=(MAP_MARKER, MAP_MARKER)):
    """Output words and corrected-pixel count of one centre line.

    neighbours holds the words of lines c-2, c-1, c+1 and c+2, or None for a
    line whose samples are all missing. markers holds the luma and chroma
    codes of a reconstructed sample under CTRL.MAP.
    """
    centre = unpack(centre_words)
    others = [None if n is None else unpack(n) for n in neighbours]
    results = {}
    for key, component, enabled, marker in (("luma", window.luma, settings.luma_enabled, markers[0]),
                                            ("cb", window.chroma, settings.chroma_enabled, markers[1]),
                                            ("cr", window.chroma, settings.chroma_enabled, markers[1])):
        samples = centre[key]
        count = len(samples)
        column_sum = samples.copy()
        missing = np.zeros(count, dtype=bool)
        flat = np.zeros(count, dtype=bool)
        for other in others:
            if other is None:
                missing[:] = True
                continue
            values = np.zeros(count, dtype=np.int64)
            present = np.arange(count) < len(other[key])
            length = min(count, len(other[key]))
            values[:length] = other[key][:length]
            column_sum += np.where(present, values, 0)
            missing |= ~present
            flat |= present & (np.abs(values - samples) > settings.flatness)
        results[key] = window.reconstruct(component, samples, column_sum, missing, flat,
                                          enabled, settings.min_spacing, stats, settings.map, marker)
    luma, luma_corrected = results["luma"]
    cb, cb_corrected = results["cb"]
    cr, cr_corrected = results["cr"]
    words = (cr << 30) | (luma[1::2] << 20) | (cb << 10) | luma[0::2]
    chroma_corrected = cb_corrected | cr_corrected
    even = luma_corrected[0::2] | chroma_corrected
    odd = luma_corrected[1::2] | chroma_corrected
    pixels = even.astype(int) + odd.astype(int)
    if stats is not None:
        stats["words"] += len(words)
        stats["corrected pixels"] += int(pixels.sum())
    return words, int(pixels.sum())


def marker_pixels(words, markers=(MAP_MARKER, MAP_MARKER)):
    """Pixels that own a sample at its marker code; with CTRL.MAP applied, the corrected pixels of the words."""
    words = np.asarray(words, dtype=np.int64)
    codes = (markers[0], markers[1], markers[0], markers[1])
    y0, cb, y1, cr = ((words >> shift) & 0x3FF == code for shift, code in zip((0, 10, 20, 30), codes))
    chroma = cb | cr
    return int((y0 | chroma).sum() + (y1 | chroma).sum())


def marker_samples(words, markers=(MAP_MARKER, MAP_MARKER)):
    """Luma, Cb and Cr samples of the words at their marker code."""
    words = np.asarray(words, dtype=np.int64)
    luma = int(((words & 0x3FF) == markers[0]).sum() + (((words >> 20) & 0x3FF) == markers[0]).sum())
    return luma, int((((words >> 10) & 0x3FF) == markers[1]).sum()), int((((words >> 30) & 0x3FF) == markers[1]).sum())


# Stimulus records

@dataclass
class Record:
    kind: str
    args: tuple
    time: int = 0


def parse_records(lines):
    records = []
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        tokens = line.split(" ")
        kind = tokens[0]
        try:
            if kind == "W":
                args = (int(tokens[1]),)
            elif kind == "I":
                args = (int(tokens[1], 16), int(tokens[2], 16), int(tokens[3], 16), int(tokens[4], 16), int(tokens[5]))
            elif kind == "AW":
                args = (int(tokens[1], 16), int(tokens[2], 16))
            elif kind == "AR":
                expect = None if tokens[2] == "?" else int(tokens[2], 16)
                args = (int(tokens[1], 16), expect, int(tokens[3], 16))
            elif kind == "AE":
                args = (int(tokens[1], 16),)
            elif kind in ("RP", "RA"):
                args = (int(tokens[1]),)
            elif kind == "END":
                args = ()
            else:
                raise ValueError(f"unknown record {kind}")
        except (IndexError, ValueError) as error:
            raise ValueError(f"line {number}: {line!r}: {error}") from None
        records.append(Record(kind, args))
    return records


# Timing corners. Corner 'apb_early' runs every APB-side event at its earliest
# time and every pixel-to-APB crossing at its latest, 'apb_late' the reverse.
# All times are in clk_pix cycles.

@dataclass(frozen=True)
class Corner:
    name: str
    pclk: float
    access_start: float
    access_length: float
    settings_crossing: float
    transfer_open: float
    resend_delay: float
    report_delay: float
    ready_fall_delay: float
    ready_rise_delay: float
    line_accept_delay: int
    report_latch: int


CORNERS = (
    Corner("apb_early", pclk=1.5, access_start=0.0, access_length=3.0, settings_crossing=2.0,
           transfer_open=12.0, resend_delay=5.0, report_delay=140.0,
           ready_fall_delay=8.0, ready_rise_delay=14.0, line_accept_delay=1, report_latch=30),
    Corner("apb_late", pclk=1.7, access_start=1.7, access_length=6.1, settings_crossing=80.0,
           transfer_open=160.0, resend_delay=20.0, report_delay=0.0,
           ready_fall_delay=0.0, ready_rise_delay=2.0, line_accept_delay=4, report_latch=0),
)


@dataclass
class Line:
    index: int
    edge: int
    vsync: int
    words: np.ndarray
    offset: int
    raw_count: int
    frame: object = None
    frame_start: bool = False

    @property
    def active(self):
        return self.raw_count > 0


@dataclass
class Frame:
    ident: int
    start_line: int
    output_start: object = None
    lines: list = field(default_factory=list)
    settings: Settings = None
    corrected: object = 0
    overlong: bool = False
    offset_error: bool = False
    reference_offset: object = None
    other: object = None
    reconstructed: Counter = field(default_factory=Counter)


@dataclass
class Report:
    sequence: int
    frame: int
    corrected: object
    overlong: bool
    offset_error: bool
    time: float


class Video:
    """Per-cycle input arrays and the events of a record list."""

    def __init__(self, records):
        runs = [r for r in records if r.kind == "I"]
        lengths = np.array([r.args[4] for r in runs], dtype=np.int64)
        self.cycles = int(lengths.sum())
        self.hsync = np.repeat(np.array([r.args[0] for r in runs], dtype=np.int8), lengths)
        self.vsync = np.repeat(np.array([r.args[1] for r in runs], dtype=np.int8), lengths)
        self.de = np.repeat(np.array([r.args[2] for r in runs], dtype=np.int8), lengths)
        self.data = np.repeat(np.array([r.args[3] for r in runs], dtype=np.int64), lengths)
        self.pixel_resets = []
        self.apb = []
        self.width = None
        time = 0
        for record in records:
            record.time = time
            if record.kind == "I":
                time += record.args[4]
            elif record.kind == "RP":
                self.pixel_resets.append((time, record.args[0]))
            elif record.kind in ("AW", "AR", "AE", "RA"):
                self.apb.append(record)
            elif record.kind == "W":
                self.width = record.args[0]
        previous = np.concatenate(([0], self.hsync[:-1]))
        self.edges = np.flatnonzero((self.hsync == 1) & (previous == 0))


class Model:
    def __init__(self, records, width=None, revision=DEFAULT_REVISION):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}; known: {', '.join(REVISIONS)}")
        self.revision = REVISIONS[revision]
        self.records = records
        self.video = Video(records)
        self.width = width if width is not None else self.video.width
        if self.video.width is not None and width is not None and self.video.width != width:
            raise ValueError(f"stimulus is for W = {self.video.width}, model runs W = {width}")
        self.window = Window(self.width)
        self.line_cache = {}

    # line records and frames

    def build_lines(self, corner):
        video = self.video
        edges = list(video.edges)
        resets = sorted(video.pixel_resets)
        lines = []
        frames = []
        accept = 0
        previous_vsync = None
        frame = None
        reset_index = 0
        for index, edge in enumerate(edges):
            while reset_index < len(resets) and resets[reset_index][0] <= edge:
                start, length = resets[reset_index]
                accept = start + length + corner.line_accept_delay
                previous_vsync = None
                frame = None
                reset_index += 1
            end = edges[index + 1] if index + 1 < len(edges) else video.cycles
            enable = np.flatnonzero(video.de[edge:end] == 1)
            if len(enable) and enable[-1] - enable[0] + 1 != len(enable):
                raise ValueError(f"line at cycle {edge} has more than one data enable pulse")

            # data enable already high at the hsync leading edge makes a blank line
            if len(enable) and enable[0] == 0:
                enable = enable[:0]
            raw_count = len(enable)
            offset = int(enable[0]) if raw_count else 0
            if offset > MAX_OFFSET:
                raise ValueError(f"line at cycle {edge} raises data enable {offset} clocks after its hsync leading "
                                 f"edge, over the largest offset of {MAX_OFFSET}")
            words = video.data[edge + enable[:MAX_WORDS]] if raw_count else np.zeros(0, dtype=np.int64)
            line = Line(index, int(edge), int(video.vsync[edge]), words, offset, raw_count)
            if edge >= accept:
                if line.vsync == 1 and previous_vsync == 0:
                    frame = Frame(len(frames), index)
                    frames.append(frame)
                    line.frame_start = True
                previous_vsync = line.vsync
                line.frame = frame
                if frame is not None:
                    frame.lines.append(index)
            lines.append(line)
        return lines, frames

    def reset_between(self, start, stop):
        return any(start <= r < stop for r, _ in self.video.pixel_resets)

    # APB side

    def apb_schedule(self, corner):
        """Execution time of every APB record, and the APB reset windows."""
        busy = 0.0
        resets = []
        times = []
        for record in self.video.apb:
            if record.kind == "RA":
                start = record.time + corner.access_start
                resets.append((start, start + record.args[0] * corner.pclk))
        for record in self.video.apb:
            if record.kind == "RA":
                continue
            start = max(record.time + corner.access_start, busy)
            moved = True
            while moved:
                moved = False
                for low, high in resets:
                    if low < start + corner.access_length and start < high:
                        start = high + corner.access_start
                        moved = True
            times.append((record, start))
            busy = start + corner.access_length
        return times, resets

    def apb_run(self, corner, reports):
        """Settings sent to the pixel domain and the value of every read."""
        times, resets = self.apb_schedule(corner)
        events = []
        sequence = 0

        def push(time, priority, kind, payload=None):
            nonlocal sequence
            heapq.heappush(events, (time, priority, sequence, kind, payload))
            sequence += 1

        for low, high in resets:
            push(low, 0, "ra_start")
            push(high, 1, "ra_end")
        for start, length in self.video.pixel_resets:
            push(start + length + corner.resend_delay, 2, "resend")
        for report in reports:
            push(report.time, 3, "report", report)
        for record, start in times:
            push(start, 4, "access", record)

        staging = dict(STAGING_RESET)
        held = RESET_SETTINGS
        report_registers = {"corrected": 0, "frame": 0, "overlong": 0, "offset": 0, "reported": 0}
        in_reset = False
        open_until = -1.0
        waiting = None
        sends = []
        reads = []

        def staged():
            return Settings(staging["CTRL"], staging["MIN_SPACING"], staging["FLATNESS"])

        def serve(time, load):
            nonlocal held, open_until, waiting
            if time < open_until:
                if waiting is None:
                    waiting = load
                    push(open_until, 1, "close")
                else:
                    waiting = max(waiting, load)
                return
            if load == STAGING:
                held = staged()
            elif load == RESET_VALUES:
                held = RESET_SETTINGS
            sends.append((time + corner.settings_crossing, held))
            open_until = time + corner.transfer_open

        def pixel_ready(time):
            for start, length in self.video.pixel_resets:
                if start + corner.ready_fall_delay <= time < start + length + corner.ready_rise_delay:
                    return 0
            return 1

        while events:
            time, _, _, kind, payload = heapq.heappop(events)
            if kind == "ra_start":
                in_reset = True
                staging = dict(STAGING_RESET)
                for name in report_registers:
                    report_registers[name] = 0
                waiting = None
            elif kind == "ra_end":
                # Up to release 1.5 the send after an APB reset reloads the held copy from the staging registers
                # when it starts, which picks up a staging write made while a cut transfer closes. From 1.6 it
                # carries the reset values unless an UPDATE comes first.
                in_reset = False
                serve(time, RESET_VALUES if self.revision.reset_values_sent else STAGING)
            elif kind == "close":
                if waiting is not None and time >= open_until:
                    load = waiting
                    waiting = None
                    serve(time, load)
            elif kind == "resend":
                # the release of an APB reset sends a set of its own
                if not in_reset:
                    serve(time, KEEP)
            elif kind == "report":
                if in_reset:
                    push(max(high for low, high in resets if low <= time < high), 2, "report", payload)
                    continue
                report_registers.update(corrected=payload.corrected, frame=payload.sequence & 0xFFFF,
                                        overlong=int(payload.overlong), offset=int(payload.offset_error),
                                        reported=1)
            elif kind == "access":
                record = payload
                address = record.args[0] & 0xFFC
                name = next((n for n, a in REGISTER.items() if a == address), None)
                if record.kind == "AW":
                    data = record.args[1]
                    if name in staging:
                        staging[name] = data & self.revision.staging_mask[name]
                    elif name == "UPDATE" and data & 1:
                        serve(time, STAGING)
                elif record.kind == "AR":
                    if name in staging:
                        value = staging[name]
                    elif name == "UPDATE":
                        value = int(time < open_until or waiting is not None)
                    elif name == "STATUS":
                        value = (pixel_ready(time) | report_registers["overlong"] << 1
                                 | report_registers["offset"] << 2 | report_registers["reported"] << 3)
                    elif name == "CORRECTED":
                        value = report_registers["corrected"]
                    elif name == "FRAME":
                        value = report_registers["frame"]
                    elif name == "PARAM":
                        value = self.width | self.revision.version << 8
                    else:
                        raise ValueError(f"AR to unmapped address {record.args[0]:03x}; use AE")
                    reads.append((record, value, time))
                elif record.kind == "AE":
                    if name is not None:
                        raise ValueError(f"AE to mapped address {record.args[0]:03x}")
        return sends, reads

    # pixel domain

    def frame_settings(self, corner, frames, sends):
        arrivals = [(-1.0, RESET_SETTINGS)]
        resets = self.video.pixel_resets
        for time, settings in sends:
            for start, length in resets:
                if start <= time < start + length + 3:
                    time = start + length + 3
            arrivals.append((time, settings))
        for start, _ in resets:
            arrivals.append((start, RESET_SETTINGS))
        arrivals.sort(key=lambda a: a[0])
        for frame in frames:
            if frame.output_start is None:
                continue
            chosen = RESET_SETTINGS
            for time, settings in arrivals:
                if time <= frame.output_start - 1:
                    chosen = settings
            frame.settings = chosen

    def compute_line(self, lines, centre, settings, stats):
        line = lines[centre]
        present = []
        for k in (centre - 2, centre - 1, centre + 1, centre + 2):
            usable = 0 <= k < len(lines)
            if usable:
                other = lines[k]
                usable = other.frame is not None and other.frame is line.frame and other.active
            present.append(usable)
        key = (centre, settings, tuple(present))
        if key in self.line_cache:
            words, pixels, line_stats = self.line_cache[key]
        else:
            neighbours = [lines[k].words if usable else None
                          for k, usable in zip((centre - 2, centre - 1, centre + 1, centre + 2), present)]
            line_stats = Counter()
            words, pixels = process_line(self.window, settings, line.words, neighbours, line_stats,
                                         self.revision.markers)
            self.line_cache[key] = (words, pixels, line_stats)
        if stats is not None:
            stats.update(line_stats)
        return words, pixels

    def run_corner(self, corner, with_stats=False):
        lines, frames = self.build_lines(corner)
        edges = [line.edge for line in lines]

        # output frame starts
        for frame in frames:
            start = frame.start_line
            if start + 2 < len(lines) and not self.reset_between(edges[start], edges[start + 2] + 1):
                frame.output_start = edges[start + 2]

        # lines whose replay starts, and undefined lines of a broken offset
        replayed = []
        broken = set()
        for line in lines:
            frame = line.frame
            if frame is None or not line.active:
                continue
            if frame.reference_offset is None:
                frame.reference_offset = line.offset
            if line.offset != frame.reference_offset:
                frame.offset_error = True
                broken.add(line.index)
            if line.raw_count > MAX_WORDS:
                frame.overlong = True
            c = line.index
            if c + 2 < len(lines) and not self.reset_between(edges[c], edges[c + 2] + 1):
                replayed.append(c)
        undefined = set()
        for b in broken:
            undefined.update(range(b - 2, b + 5))

        # settings per frame, from the APB side
        sends, _ = self.apb_run(corner, [])
        self.frame_settings(corner, frames, sends)

        # output lines
        stats = Counter() if with_stats else None
        output = {}
        for c in replayed:
            frame = lines[c].frame
            line_stats = Counter()
            words, pixels = self.compute_line(lines, c, frame.settings, line_stats)
            if stats is not None:
                stats.update(line_stats)
            for name in ("luma", "chroma"):
                frame.reconstructed[name] += sum(line_stats[f"{name} box {b}"] for b in self.window.box_pixels)
            if c in undefined:
                frame.corrected = None
            elif frame.corrected is not None:
                frame.corrected += pixels
            output[c] = (words, c in undefined)

        # reports at output vsync rising edges, K (at most 30) clocks after the output frame starts
        timeline = [(frame.output_start + corner.report_latch, 1, frame)
                    for frame in frames if frame.output_start is not None]
        timeline += [(start, 0, None) for start, _ in self.video.pixel_resets]
        timeline.sort(key=lambda t: (t[0], t[1]))
        counting = None
        sequence = 0
        reports = []
        for time, _, frame in timeline:
            if frame is None:
                counting = None
                sequence = 0
                continue
            if counting is not None:
                sequence += 1
                reports.append(Report(sequence, counting.ident, counting.corrected, counting.overlong,
                                      counting.offset_error, time + corner.report_delay))
            counting = frame

        # register reads
        _, reads = self.apb_run(corner, reports)

        # expected output stream
        events = [(edges[c + 2], 1, c) for c in replayed]
        events += [(start, 0, None) for start, _ in self.video.pixel_resets]
        events.sort(key=lambda e: (e[0], e[1]))
        stream = []
        current_frame = None
        for time, _, c in events:
            if c is None:
                stream.append(("S",))
                current_frame = None
                continue
            frame = lines[c].frame
            if frame is not current_frame:
                counts = [len(lines[k].words) for k in frame.lines if k in output]
                stream.append(("F", counts, frame.ident))
                current_frame = frame
            words, unknown = output[c]
            stream.append(("L", c, words, unknown))
        return {
            "stream": stream,
            "reads": [value for _, value, _ in reads],
            "read_records": [r for r, _, _ in reads],
            "read_times": [t for _, _, t in reads],
            "reports": reports,
            "frames": frames,
            "lines": lines,
            "stats": stats,
        }

    def run(self, either_frames=()):
        """Both corners; raises AmbiguityError if an expectation depends on a clock phase.

        The frames that start on the input lines in either_frames may take the set of either corner. Their
        output words that differ between the corners are left undefined, and their reports may differ.
        """
        results = [self.run_corner(corner, with_stats=(i == 0)) for i, corner in enumerate(CORNERS)]
        first, second = results
        if either_frames:
            merge_corners(first, second, set(either_frames))
        text = [stream_text(r["stream"]) for r in results]
        if text[0] != text[1]:
            for index, (a, b) in enumerate(zip(text[0], text[1])):
                if a != b:
                    raise AmbiguityError(f"output differs between timing corners at .out record {index}: {a} / {b}")
            raise AmbiguityError("output length differs between timing corners")
        for record, a, b, ta, tb in zip(first["read_records"], first["reads"], second["reads"],
                                                 first["read_times"], second["read_times"]):
            mask = record.args[2]
            if a is None or b is None:
                if mask:
                    raise AmbiguityError(f"read of {record.args[0]:03x} at cycle {record.time} "
                                         f"returns an undefined count")
                continue
            if (a & mask) != (b & mask):
                raise AmbiguityError(f"read of {record.args[0]:03x} at cycle {record.time} is {a:x} or {b:x} "
                                     f"depending on clock phase (at {ta:.0f} / {tb:.0f})")
        for ra, rb in zip(first["reports"], second["reports"]):
            if ra.sequence != rb.sequence:
                raise AmbiguityError("frame reports differ between timing corners")
            if ra.corrected != rb.corrected and first["frames"][ra.frame].start_line not in either_frames:
                raise AmbiguityError("frame reports differ between timing corners")
        return first


def merge_corners(first, second, either_frames):
    """Undefined words where a frame of either_frames differs between the corners, in both results."""
    if len(first["stream"]) != len(second["stream"]) or len(first["frames"]) != len(second["frames"]):
        raise AmbiguityError("output length differs between timing corners")
    for a, b in zip(first["frames"], second["frames"]):
        if a.start_line != b.start_line:
            raise AmbiguityError("frames differ between timing corners")
        if a.start_line in either_frames:
            a.other = b
    for index, (a, b) in enumerate(zip(first["stream"], second["stream"])):
        if a[0] != "L" or b[0] != "L" or a[1] != b[1]:
            continue
        _, c, words_a, unknown_a = a
        words_b, unknown_b = b[2], b[3]
        if first["lines"][c].frame.start_line not in either_frames or len(words_a) != len(words_b):
            continue
        unknown = np.asarray(unknown_a) | np.asarray(unknown_b) | (np.asarray(words_a) != np.asarray(words_b))
        if unknown.all() or not unknown.any():
            unknown = bool(unknown.all())
        first["stream"][index] = ("L", c, words_a, unknown)
        second["stream"][index] = ("L", c, words_a, unknown)


def line_text(words, unknown):
    """O records, with X records over undefined words; unknown is one flag or one for each word."""
    if np.ndim(unknown) == 0:
        return [f"X {len(words)}"] if unknown else [f"O {int(w):010x}" for w in words]
    out = []
    run = 0
    for word, undefined in zip(words, unknown):
        if undefined:
            run += 1
            continue
        if run:
            out.append(f"X {run}")
            run = 0
        out.append(f"O {int(word):010x}")
    if run:
        out.append(f"X {run}")
    return out


class AmbiguityError(Exception):
    pass


def stream_text(stream):
    out = []
    for item in stream:
        if item[0] == "S":
            out.append("S")
        elif item[0] == "F":
            out.append("F " + " ".join([f"{len(item[1]):x}"] + [f"{n:x}" for n in item[1]]))
        else:
            _, c, words, unknown = item
            out.extend(line_text(words, unknown))
    return out


def fill_reads(records, result):
    """Write the model's read values into the AR records (masked)."""
    values = dict((id(r), v) for r, v in zip(result["read_records"], result["reads"]))
    for record in records:
        if record.kind == "AR":
            address, _, mask = record.args
            value = values[id(record)]
            record.args = (address, 0 if value is None else value & mask, mask)


# self-test

def luma_words(luma, chroma=None):
    luma = np.asarray(luma, dtype=np.int64)
    count = len(luma) // 2
    chroma = np.full(count, 128, dtype=np.int64) if chroma is None else np.asarray(chroma, dtype=np.int64)
    return luma[0::2] | chroma << 8 | luma[1::2] << 16 | chroma << 24


def scalar_line(width, settings, centre_words, neighbours, markers=(MAP_MARKER, MAP_MARKER)):
    """Sample-by-sample form of process_line, written separately for the self-test."""

    def components(words):
        if words is None:
            return None
        words = [int(w) for w in words]
        luma = []
        for w in words:
            luma += [w & 0xFF, (w >> 16) & 0xFF]
        return {"luma": luma, "cb": [(w >> 8) & 0xFF for w in words], "cr": [(w >> 24) & 0xFF for w in words]}

    centre = components(centre_words)
    others = [components(n) for n in neighbours]
    outputs = {}
    flags = {}
    for key in ("luma", "cb", "cr"):
        luma = key == "luma"
        reach = width // 2 if luma else width // 4
        per = 1 if luma else 2
        enabled = settings.luma_enabled if luma else settings.chroma_enabled
        s = centre[key]
        count = len(s)

        def present(j):
            return 0 <= j < count

        def column(j):
            total = s[j]
            blocked = False
            for other in others:
                if other is None or j >= len(other[key]):
                    blocked = True
                    continue
                total += other[key][j]
                if abs(other[key][j] - s[j]) > settings.flatness:
                    blocked = True
            return total, blocked

        def pair_kind(j):
            if not present(j) or not present(j + 1):
                return MISSING
            difference = abs(s[j] - s[j + 1])
            return NONE if difference == 0 else SINGLE if difference == 1 else OTHER

        out = []
        done = []
        for i in range(count):
            dl, left = reach, NONE
            for d in range(1, reach + 1):
                if pair_kind(i - d) != NONE:
                    dl, left = d, pair_kind(i - d)
                    break
            dr, right = reach, NONE
            for d in range(0, reach):
                if pair_kind(i + d) != NONE:
                    dr, right = d, pair_kind(i + d)
                    break
            pixels = (dl + dr) * per
            good = (enabled and left not in (MISSING, OTHER) and right not in (MISSING, OTHER)
                    and not (left == NONE and right == NONE) and pixels >= settings.min_spacing)
            value = 4 * s[i]
            if good:
                box = width // 4 if pixels < 3 * width // 8 else width // 2 if pixels < 3 * width // 4 else width
                n = box // per
                wide = width // per
                first = i - n // 2
                if all(present(j) and not column(j)[1] for j in range(first, first + n)):
                    box_sum = sum(column(j)[0] for j in range(first, first + n))
                    scale = (1 << 22) / (5 * wide)
                    factor = int(scale) + (1 if scale - int(scale) >= 0.5 else 0)
                    average = (box_sum * (wide // n) * factor + (1 << 19)) >> 20
                    value = min(max(average, 4 * s[i] - 2), 4 * s[i] + 2)
                    if settings.map:
                        value = markers[0] if luma else markers[1]
                else:
                    good = False
            out.append(value)
            done.append(good)
        outputs[key] = out
        flags[key] = done
    words = []
    pixels = 0
    for x in range(len(centre["cb"])):
        words.append(outputs["cr"][x] << 30 | outputs["luma"][2 * x + 1] << 20 | outputs["cb"][x] << 10
                     | outputs["luma"][2 * x])
        chroma = flags["cb"][x] or flags["cr"][x]
        pixels += int(flags["luma"][2 * x] or chroma) + int(flags["luma"][2 * x + 1] or chroma)
    return words, pixels


def random_line(random, count):
    """Words of a line of bands, steps, flat runs and noise, for the self-test."""
    planes = []
    for samples in (2 * count, count, count, count):
        value = int(random.integers(20, 230))
        plane = []
        while len(plane) < samples:
            run = int(random.integers(1, 30))
            plane += [value] * run
            value = int(np.clip(value + random.choice([-1, 1, 1, -1, 1, -1, 0, 2, -3, 9]), 0, 255))
        planes.append(np.array(plane[:samples], dtype=np.int64))
    luma, blue, red, _ = planes
    return luma[0::2] | blue << 8 | luma[1::2] << 16 | red << 24


def self_test():
    window = Window(32)

    # reciprocals
    assert reciprocal(32) == 26214 and reciprocal(16) == 52429
    for width in (24, 40, 48):
        for wide in (width, width // 2):
            exact = (1 << 22) / (5 * wide)
            assert reciprocal(wide) == int(exact + 0.5), (width, wide)

    # flat box gives exactly four times the sample, for every value and box
    for value in range(256):
        for wide, n in ((32, 8), (32, 16), (32, 32), (16, 4), (16, 8), (16, 16)):
            wide_sum = 5 * value * n * (wide // n)
            assert (wide_sum * reciprocal(wide) + (1 << 19)) >> 20 == 4 * value, (value, wide, n)

    # ramp of 20-pixel bands, W = 32 (specification example)
    luma = 100 + np.arange(320) // 20
    words = luma_words(luma)
    stats = Counter()
    out, _ = process_line(window, RESET_SETTINGS, words, [words] * 4, stats)
    out_luma = np.empty(320, dtype=np.int64)
    out_luma[0::2] = out & 0x3FF
    out_luma[1::2] = (out >> 20) & 0x3FF
    # sample 6 pixels right of the step at 160: i = 165, band 108 starts at 160
    i = 165
    assert luma[i] == 108 and luma[i - 6] == 107
    # dl = 6, dr = 14, L = 20: middle box of 16 covers 157..172, three samples of 107
    box = np.arange(i - 8, i + 8)
    assert (luma[box] == 107).sum() == 3
    wide_sum = 5 * int(luma[box].sum()) * 2
    assert wide_sum == 10 * (16 * 108 - 3)
    assert (wide_sum * 26214 + (1 << 19)) >> 20 == 431
    assert out_luma[i] == 431
    # band start: dl = 1, dr = 19, box 16 covers 8 below and 8 in band, average 4v - 2
    assert out_luma[160] == 430
    # flat chroma passes through, and every luma sample of the line with a full band was corrected
    assert ((out >> 10) & 0x3FF == 512).all()
    assert stats["luma box 16"] > 0 and stats["luma box 8"] == 0 and stats["luma box 32"] == 0

    # line ends: searches that meet the line's end pass through
    assert out_luma[0] == 400 and out_luma[15] == 400
    assert stats["luma pass: missing stop"] > 0

    # spacing below the minimum passes through, MIN_SPACING 0 lets band 2 through
    luma = 50 + np.arange(128) // 2
    words = luma_words(luma)
    out, _ = process_line(window, RESET_SETTINGS, words, [words] * 4)
    assert (out[16:48] & 0x3FF == 4 * luma[32:96:2]).all()
    out, pixels = process_line(window, Settings(7, 0, 2), words, [words] * 4)
    assert pixels > 0

    # step of two is another kind and passes through
    luma = np.where(np.arange(128) < 64, 80, 82)
    words = luma_words(luma)
    out, pixels = process_line(window, RESET_SETTINGS, words, [words] * 4)
    assert pixels == 0 and (out & 0x3FF == 4 * luma[0::2]).all()

    # clamp: the four neighbours are two above the centre, within the flatness threshold
    luma = 60 + np.arange(256) // 24
    words = luma_words(luma)
    above = luma_words(luma + 2)
    out, _ = process_line(window, RESET_SETTINGS, words, [above] * 4)
    i = 100
    assert (out[i // 2] & 0x3FF) == 4 * luma[i] + 2
    # flatness 1 blocks every column, so nothing is corrected
    out, pixels = process_line(window, Settings(7, 4, 1), words, [above] * 4)
    assert pixels == 0

    # a missing neighbour line blocks every column
    luma = 100 + np.arange(320) // 20
    words = luma_words(luma)
    out, pixels = process_line(window, RESET_SETTINGS, words, [words, words, words, None])
    assert pixels == 0

    # chroma: ramp of 10-sample bands (20 pixels), spacing 20 takes the 16-pixel box of 8 samples
    chroma = 120 + np.arange(160) // 10
    words = luma_words(np.full(320, 90), chroma)
    out, pixels = process_line(window, RESET_SETTINGS, words, [words] * 4)
    cb = (out >> 10) & 0x3FF
    j = 83
    assert chroma[j] == 128 and chroma[j - 4] == 127
    # box 79..86 holds one sample of 127, so Sw = 5 * (8 * 128 - 1) * 2 and A = 511.5 rounded up
    wide_sum = 5 * (8 * 128 - 1) * 2
    assert cb[j] == (wide_sum * 52429 + (1 << 19)) >> 20 == 512
    # each word with corrected chroma counts two pixels
    assert pixels % 2 == 0 and pixels > 0

    # corrected pixels: luma alone gives one pixel per corrected sample
    luma = 100 + np.arange(320) // 20
    words = luma_words(luma)
    out, pixels = process_line(window, Settings(3, 4, 2), words, [words] * 4)
    stats = Counter()
    process_line(window, Settings(3, 4, 2), words, [words] * 4, stats)
    assert pixels == stats["luma box 16"] + stats["luma box 32"] + stats["luma box 8"]

    # disabled components leave as four times the sample
    out, pixels = process_line(window, Settings(6, 4, 2), words, [words] * 4)
    assert pixels == 0 and (out & 0x3FF == 4 * luma[0::2]).all()

    # correction map: reconstructed samples take the marker, every other sample and the count stay
    words = luma_words(100 + np.arange(320) // 20, 120 + np.arange(160) // 10)
    for ctrl in (7, 3, 5, 6, 1):
        plain, plain_pixels = process_line(window, Settings(ctrl, 4, 2), words, [words] * 4)
        marked, marked_pixels = process_line(window, Settings(ctrl | 8, 4, 2), words, [words] * 4)
        assert marked_pixels == plain_pixels == marker_pixels(marked), ctrl
        assert marker_pixels(plain) == 0
        for shift in (0, 10, 20, 30):
            before = (plain >> shift) & 0x3FF
            after = (marked >> shift) & 0x3FF
            assert ((after == before) | (after == MAP_MARKER)).all() and (after[before % 4 != 0] == MAP_MARKER).all()
        assert ((ctrl & 1) == 1 and ctrl != 1) == (plain_pixels > 0), ctrl

        # release 1.3: the same words with every chroma marker at 514
        chroma_marked, chroma_pixels = process_line(window, Settings(ctrl | 8, 4, 2), words, [words] * 4,
                                                    markers=REVISIONS["1.3"].markers)
        expected = marked.copy()
        for shift in (10, 30):
            expected += np.where((marked >> shift) & 0x3FF == MAP_MARKER, CHROMA_MARKER - MAP_MARKER, 0) << shift
        assert (chroma_marked == expected).all() and chroma_pixels == plain_pixels, ctrl
        assert chroma_pixels == marker_pixels(chroma_marked, REVISIONS["1.3"].markers), ctrl
        luma, blue, red = marker_samples(chroma_marked, REVISIONS["1.3"].markers)
        assert (luma, blue, red) == marker_samples(marked), ctrl
        assert (blue > 0 and red > 0) == ((ctrl & 5) == 5), ctrl

        # release 1.5: the words of release 1.3 with every luma marker at 1023
        white_marked, white_pixels = process_line(window, Settings(ctrl | 8, 4, 2), words, [words] * 4,
                                                  markers=REVISIONS["1.5"].markers)
        expected = chroma_marked.copy()
        for shift in (0, 20):
            expected += np.where((chroma_marked >> shift) & 0x3FF == MAP_MARKER, LUMA_MARKER - MAP_MARKER, 0) << shift
        assert (white_marked == expected).all() and white_pixels == plain_pixels, ctrl
        assert white_pixels == marker_pixels(white_marked, REVISIONS["1.5"].markers), ctrl
        assert marker_samples(white_marked, REVISIONS["1.5"].markers) == (luma, blue, red), ctrl
        assert (luma > 0) == ((ctrl & 3) == 3), ctrl

    # near white the clamped output can itself be the marker code, 4 x 254 + 2
    luma = 255 - (np.arange(320) // 20) % 2
    words = luma_words(luma, np.full(160, 255))
    plain, plain_pixels = process_line(window, RESET_SETTINGS, words, [words] * 4)
    marked, marked_pixels = process_line(window, Settings(15, 4, 2), words, [words] * 4)
    assert (plain & 0x3FF == MAP_MARKER).any() and marked_pixels == plain_pixels == marker_pixels(marked) > 0

    # from release 1.5 near white the luma marker is 1023, which no sample reaches without the map
    markers = REVISIONS["1.5"].markers
    white_marked, white_pixels = process_line(window, Settings(15, 4, 2), words, [words] * 4, markers=markers)
    assert white_pixels == plain_pixels == marker_pixels(white_marked, markers)
    for shift in (0, 20):
        before = (plain >> shift) & 0x3FF
        after = (white_marked >> shift) & 0x3FF
        assert before.max() <= 1022 and (before == 1020).any() and (after == 1020).any()
        assert ((after == LUMA_MARKER) == ((marked >> shift) & 0x3FF == MAP_MARKER)).all()
        assert (after[after != LUMA_MARKER] % 4 == 0).all()

    # a sample that leaves at 1023 with the map clear stops the model
    for output in (np.array([1016, 1020, 1022, 1023]), np.array([1024])):
        try:
            check_unmapped(output, "luma")
        except ValueError as error:
            assert "with CTRL.MAP clear" in str(error)
        else:
            raise AssertionError(f"{output} passed the unmapped check")
    check_unmapped(np.array([0, 514, 1018, 1022]), "luma")
    try:
        window.reconstruct(window.luma, np.full(64, 256), np.full(64, 5 * 256), np.zeros(64, dtype=bool),
                           np.zeros(64, dtype=bool), True, 4, None)
    except ValueError as error:
        assert "luma sample 0 leaves as 1024" in str(error), error
    else:
        raise AssertionError("a sample of 256 passed the unmapped check")

    # from release 1.3 the chroma marker 514 is a clamped output too, 4 x 128 + 2 or 4 x 129 - 2
    markers = REVISIONS["1.3"].markers
    words = luma_words(np.full(320, 90), 128 + (np.arange(160) // 10) % 2)
    plain, plain_pixels = process_line(window, RESET_SETTINGS, words, [words] * 4, markers=markers)
    marked, marked_pixels = process_line(window, Settings(15, 4, 2), words, [words] * 4, markers=markers)
    assert ((plain >> 10) & 0x3FF == CHROMA_MARKER).any() and ((plain >> 30) & 0x3FF == CHROMA_MARKER).any()
    assert marked_pixels == plain_pixels == marker_pixels(marked, markers) > 0
    assert not ((marked >> 10) & 0x3FF == MAP_MARKER).any() and not ((marked >> 30) & 0x3FF == MAP_MARKER).any()

    # vector and sample-by-sample forms agree on random lines, widths and settings
    random = np.random.default_rng(7)
    corrected = 0
    for trial in range(200):
        width = (24, 32, 40, 48)[trial % 4]
        count = int(random.integers(40, 120))
        centre = random_line(random, count)
        neighbours = []
        for _ in range(4):
            choice = random.integers(12)
            if choice == 0:
                neighbours.append(None)
            elif choice == 1:
                neighbours.append(random_line(random, int(random.integers(5, count + 5))))
            elif choice == 2:
                neighbours.append(centre[:int(random.integers(count // 2, count + 1))])
            else:
                step = np.where(random.random(count) < 0.8, 0, int(random.integers(1, 4)))
                planes = [np.minimum(((centre >> shift) & 0xFF) + step, 255) for shift in (0, 8, 16, 24)]
                neighbours.append(planes[0] | planes[1] << 8 | planes[2] << 16 | planes[3] << 24)
        settings = Settings(int(random.choice([7, 7, 3, 5, 6])), int(random.choice([0, 2, 4, 8, 12, 20, 40])),
                            int(random.integers(0, 4)))
        if trial % 3 == 0:
            settings = Settings(settings.ctrl | 8, settings.min_spacing, settings.flatness)
        markers = REVISIONS["1.3" if trial % 6 == 3 else "1.5" if trial % 12 == 0 else "1.2"].markers
        vector_words, vector_pixels = process_line(Window(width), settings, centre, neighbours, markers=markers)
        scalar_words, scalar_pixels = scalar_line(width, settings, centre, neighbours, markers)
        assert [int(w) for w in vector_words] == scalar_words, (trial, width)
        assert vector_pixels == scalar_pixels, (trial, width)
        corrected += scalar_pixels
    assert corrected > 1500, corrected

    # frame machinery: first and last two lines of a frame pass through
    period = 200
    image = [luma_words(100 + (np.arange(320) + 7 * y) // 20) for y in range(6)]
    frame = [(1, None)] + [(0, None)] * 2 + [(0, image[y]) for y in range(6)]
    schedule = [(1, None)] + [(0, None)] * 2 + frame + frame + frame + [(1, None)] + [(0, None)] * 3

    def frame_records(third_ctrl):
        records = [Record("W", (32,)), Record("RP", (17,)), Record("I", (0, 0, 0, 0, 40))]
        for number, (vsync, data) in enumerate(schedule):
            records.append(Record("I", (1, vsync, 0, 0, 4)))
            records.append(Record("I", (0, vsync, 0, 0, 16)))
            used = 20
            if data is not None:
                for word in data:
                    records.append(Record("I", (0, vsync, 1, int(word), 1)))
                used += len(data)
            records.append(Record("I", (0, vsync, 0, 0, period - used)))

            # settings for the third frame, written in the middle of the second
            if number == 17:
                records.append(Record("AW", (0x000, third_ctrl)))
                records.append(Record("AW", (0x00C, 0x1)))
                records.append(Record("AR", (0x000, None, 0xFFFFFFFF)))
                records.append(Record("AR", (0x01C, None, 0xFFFFFFFF)))

            # reports of the first and second frames, in the middle of the next one
            if number in (17, 26):
                records.append(Record("AR", (0x014, None, 0xFFFFFFFF)))
                records.append(Record("AR", (0x018, None, 0xFFFF)))
        records.append(Record("END", ()))
        return records

    records = frame_records(0x6)
    result = Model(records, 32).run()
    text = stream_text(result["stream"])
    assert text[0] == "S" and text[1] == "F 6 a0 a0 a0 a0 a0 a0"
    words_out = [int(t[2:], 16) for t in text if t.startswith("O ")]
    assert len(words_out) == 3 * 6 * 160
    for y in (0, 1, 4, 5):
        assert all((words_out[y * 160 + x] & 0x3FF) == 4 * (int(image[y][x]) & 0xFF) for x in range(160))
    assert any((words_out[2 * 160 + x] & 0x3FF) != 4 * (int(image[2][x]) & 0xFF) for x in range(160))
    assert words_out[:960] == words_out[960:1920]

    # CTRL 6 clears ENABLE, so the third frame passes through and counts nothing
    def times_four(word):
        return sum(4 * ((int(word) >> (8 * k)) & 0xFF) << (10 * k) for k in range(4))

    assert words_out[1920:] == [times_four(image[k // 160][k % 160]) for k in range(960)]
    reports = [(r.sequence, r.corrected) for r in result["reports"]]
    assert reports[0][0] == 1 and reports[1][0] == 2 and reports[2] == (3, 0) and reports[0][1] == reports[1][1] > 0
    assert result["reads"] == [6, 0x120, reports[0][1], 1, reports[1][1], 2]

    # CTRL 15 applies the map to the third frame from release 1.2 on; before it, bit 3 is not stored
    result = Model(frame_records(0xF), 32).run()
    assert result["reads"][:2] == [7, 0x120]
    result = Model(frame_records(0xF), 32, revision="1.2").run()
    assert result["reads"][:2] == [15, 0x220]
    marked = [int(t[2:], 16) for t in stream_text(result["stream"]) if t.startswith("O ")][1920:]
    assert words_out[:960] != marked and words_out[960:1920] == [
        int(t[2:], 16) for t in stream_text(result["stream"]) if t.startswith("O ")][960:1920]
    for plain, mark in zip(words_out[:960], marked):
        for k in range(4):
            before = (plain >> (10 * k)) & 0x3FF
            after = (mark >> (10 * k)) & 0x3FF
            assert after == before or after == MAP_MARKER
            assert before % 4 == 0 or after == MAP_MARKER
    assert [(r.sequence, r.corrected) for r in result["reports"]][2] == (3, reports[0][1]) == (3, marker_pixels(marked))

    # release 1.3 reads version 3; the chroma of these frames is flat, so the words are those of release 1.2
    later = Model(frame_records(0xF), 32, revision="1.3").run()
    assert later["reads"][:2] == [15, 0x320] and later["reads"][2:] == result["reads"][2:]
    assert stream_text(later["stream"]) == stream_text(result["stream"])

    # release 1.5 reads version 4 and marks luma at 1023, and every other word and read stays
    latest = Model(frame_records(0xF), 32, revision="1.5").run()
    assert latest["reads"][:2] == [15, 0x420] and latest["reads"][2:] == result["reads"][2:]
    latest_words = [int(t[2:], 16) for t in stream_text(latest["stream"]) if t.startswith("O ")]
    assert latest_words[:1920] == words_out[:1920] and len(latest_words) == len(words_out)
    for mark, white_mark in zip(marked, latest_words[1920:]):
        for k in range(4):
            before = (mark >> (10 * k)) & 0x3FF
            after = (white_mark >> (10 * k)) & 0x3FF
            assert after == (LUMA_MARKER if k in (0, 2) and before == MAP_MARKER else before)
    assert any((w & 0x3FF) == LUMA_MARKER for w in latest_words[1920:])

    # a line whose data enable is high at its hsync leading edge is blank
    records = [Record("W", (32,)), Record("RP", (17,)), Record("I", (0, 0, 0, 0, 40))]
    for first in (20, 0, 20):
        for clock in range(100):
            enable = int(first <= clock < first + 40)
            records.append(Record("I", (int(clock < 4), 0, enable, 0x01020304 * enable, 1)))
    records.append(Record("END", ()))
    lines, _ = Model(records, 32).build_lines(CORNERS[0])
    assert [line.raw_count for line in lines] == [40, 0, 40] and lines[0].offset == 20

    # data enable offsets are recorded exactly up to the largest one, and a later data enable stops the model
    def offset_records(offsets):
        records = [Record("W", (32,)), Record("RP", (17,)), Record("I", (0, 0, 0, 0, 40))]
        for offset in offsets:
            records += [Record("I", (1, 0, 0, 0, 4)), Record("I", (0, 0, 0, 0, offset - 4)),
                        Record("I", (0, 0, 1, 0x01020304, 20)), Record("I", (0, 0, 0, 0, 40))]
        return records + [Record("END", ())]

    offsets = [5, 4095, 4096, 4100, 4300, 8191, 12288, MAX_OFFSET]
    lines, _ = Model(offset_records(offsets), 32).build_lines(CORNERS[0])
    assert [line.offset for line in lines] == offsets and all(line.raw_count == 20 for line in lines)
    try:
        Model(offset_records([MAX_OFFSET + 1]), 32).build_lines(CORNERS[0])
    except ValueError as error:
        assert "over the largest offset" in str(error), error
    else:
        raise AssertionError(f"an offset of {MAX_OFFSET + 1} passed")

    # Release 1.6 sends the reset values after an APB reset. A staging write in the first access after it stays
    # staged, also when the reset cut an open transfer, which is still open at the release in the late corner.
    # Release 1.5 sends the staging registers once that transfer closes, and an UPDATE sends them in both.
    def reset_records(cut, update):
        records = [Record("W", (32,)), Record("RP", (17,)), Record("I", (0, 0, 0, 0, 400))]
        if cut:
            records += [Record("AW", (0x000, 0x5)), Record("AW", (0x00C, 0x1))]
        records += [Record("I", (0, 0, 0, 0, 14)), Record("RA", (8,)), Record("AW", (0x000, 0x1))]
        if update:
            records.append(Record("AW", (0x00C, 0x1)))
        records += [Record("AR", (0x000, None, 0xFFFFFFFF)), Record("AR", (0x01C, None, 0xFFFFFFFF)),
                    Record("I", (0, 0, 0, 0, 600)), Record("END", ())]
        return records

    staged_one = Settings(1, 4, 2)
    for revision in ("1.5", "1.6"):
        for cut in (False, True):
            for update in (False, True):
                for corner in CORNERS:
                    sends, reads = Model(reset_records(cut, update), 32, revision).apb_run(corner, [])
                    after = [settings for time, settings in sends if time > 414]
                    if update:
                        expected = staged_one
                    elif cut and revision == "1.5" and corner.name == "apb_late":
                        expected = staged_one
                    else:
                        expected = RESET_SETTINGS
                    assert after and after[-1] == expected, (revision, cut, update, corner.name, sends)
                    version = REVISIONS[revision].version
                    assert [value for _, value, _ in reads] == [1, 32 | version << 8], (revision, reads)
    assert REVISIONS["1.6"].version == 5 and REVISIONS["1.6"].markers == REVISIONS["1.5"].markers
    print("model self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stimulus", nargs="?", help="a case's .in file; the expected .out goes to stdout")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--width", type=int, help="window width, default from the stimulus")
    parser.add_argument("--revision", choices=list(REVISIONS), default=DEFAULT_REVISION,
                        help=f"release whose registers and output the model follows (default {DEFAULT_REVISION})")
    parser.add_argument("--either", type=lambda text: [int(n) for n in text.split(",")], default=(),
                        metavar="LINE,...", help="input lines (hsync leading edges from 0) that start a frame "
                                                 "which may take the set of either timing corner")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        return 0
    if not arguments.stimulus:
        parser.error("give a stimulus file or --self-test")
    records = parse_records(Path(arguments.stimulus).read_text().splitlines())
    model = Model(records, arguments.width, arguments.revision)
    result = model.run(arguments.either)
    for line in stream_text(result["stream"]):
        print(line)
    failures = 0
    for record, value in zip(result["read_records"], result["reads"]):
        address, expect, mask = record.args
        if expect is not None and value is not None and (value & mask) != expect:
            print(f"# read {address:03x} at cycle {record.time}: stimulus expects {expect:x}, "
                  f"model gives {value & mask:x}", file=sys.stderr)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
