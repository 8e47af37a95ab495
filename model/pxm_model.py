#!/usr/bin/env python3
# ============================================================================
# pxm_model.py : functional reference model of the mapper
# ============================================================================

import argparse
import os
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and register defaults
# ----------------------------------------------------------------------------

ROW_TABLE_ENTRIES = 1024
DESCRIPTORS = 3072
MAX_LINE_PIXELS = 2048
WINDOW_LINES = 7
BLANK_OFFSET = 7

DEFAULT_ROW_GROUPS = 1440
DEFAULT_PANEL_ROWS = 720
DEFAULT_FRAME_LINES = 720

SIGNATURE_MULTIPLIER = 1000003
SIGNATURE_MASK = (1 << 48) - 1

REFERENCE_WIDTH = 1920
REFERENCE_STEP = 21845
CUTOUT_ROWS = 40
CUTOUT_FIRST_GROUP = 600
CUTOUT_END_GROUP = 840
CORNER_RADIUS = 48

# ----------------------------------------------------------------------------
# Table entries
# ----------------------------------------------------------------------------


def pack_row_entry(first, count, base):
    return (first & 0xFFF) | (count & 0xFFF) << 12 | (base & 0x7FF) << 24


def unpack_row_entry(entry):
    return entry & 0xFFF, (entry >> 12) & 0xFFF, (entry >> 24) & 0x7FF


def pack_descriptor(start, step, length, offset, phase, weight):
    return ((start & 0x7FFFFFF)
            | (step & 0x1FFFF) << 27
            | (length & 0x7FF) << 44
            | (offset & 0x7) << 55
            | (phase & 0x3) << 58
            | (weight & 0xF) << 60)


def unpack_descriptor(word):
    phase = (word >> 58) & 0x3
    if phase == 3:
        phase = 0
    return {
        "start": word & 0x7FFFFFF,
        "step": (word >> 27) & 0x1FFFF,
        "length": (word >> 44) & 0x7FF,
        "offset": (word >> 55) & 0x7,
        "phase": phase,
        "weight": (word >> 60) & 0xF,
    }


# ----------------------------------------------------------------------------
# Source frame
# ----------------------------------------------------------------------------


def test_pattern_line(y, width=REFERENCE_WIDTH):
    x = np.arange(width, dtype=np.int64)
    c = np.arange(3, dtype=np.int64)
    value = x[:, None] * 7 + y * 13 + c[None, :] * 101 + ((x ^ y) & 63)[:, None]
    return value % 1024


def test_pattern_frame(lines=DEFAULT_FRAME_LINES, width=REFERENCE_WIDTH):
    return [test_pattern_line(y, width) for y in range(lines)]


class SourceFrame:
    """Complete source lines of one frame, as pixel arrays of shape (n, 3).

    ended_early marks a frame that the next src_sof cut short. Lines past
    the last complete one are then unavailable. Without it, a line that the
    table needs and that is missing means the mapper would wait forever.
    """

    def __init__(self, lines, ended_early=False):
        self.lines = []
        for pixels in lines:
            pixels = np.asarray(pixels, dtype=np.int64).reshape(-1, 3)
            if len(pixels) == 0 or len(pixels) % 2:
                raise ValueError("a source line holds whole beats of two pixels")
            self.lines.append(pixels[:MAX_LINE_PIXELS] & 0x3FF)
        self.ended_early = ended_early


class SourceWait(Exception):
    pass


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------


def run_subpixels(descriptor, pixels, subpixels):
    """Subpixels 0 to subpixels-1 of one run that reads the given line."""
    i = np.arange(subpixels, dtype=np.int64)
    position = descriptor["start"] + i * descriptor["step"]
    last = len(pixels) - 1
    a = np.minimum(position >> 16, last)
    b = np.minimum(a + 1, last)
    component = (descriptor["phase"] + i) % 3
    weight = descriptor["weight"]
    left = pixels[a, component]
    right = pixels[b, component]
    return (left * (16 - weight) + right * weight + 8) >> 4


def pack_groups(subpixels):
    lanes = subpixels.reshape(-1, 4)
    return (lanes[:, 0] | lanes[:, 1] << 10 | lanes[:, 2] << 20 | lanes[:, 3] << 30)


def row_runs(rowtable, descriptors, row, row_groups):
    """Runs of one row, cut to row_groups: (descriptor, groups) in order."""
    first, count, base = unpack_row_entry(rowtable[row])
    runs = []
    placed = 0
    for index in range(first, first + count):
        if placed >= row_groups:
            break
        if index >= DESCRIPTORS:
            continue
        descriptor = unpack_descriptor(descriptors[index])
        groups = min(descriptor["length"], row_groups - placed)
        if groups == 0:
            continue
        runs.append((descriptor, groups))
        placed += groups
    return base, runs


def line_available(line, frame_base, frame_lines, source):
    if line < frame_base or line > frame_base + WINDOW_LINES - 1:
        return False
    if line >= frame_lines:
        return False
    if line >= len(source.lines):
        if source.ended_early:
            return False
        raise SourceWait("line %d is needed but never arrives" % line)
    return True


def panel_frame(rowtable, descriptors, source, row_groups=DEFAULT_ROW_GROUPS,
                panel_rows=DEFAULT_PANEL_ROWS, frame_lines=DEFAULT_FRAME_LINES):
    """One panel frame: data (rows x groups, 40-bit), sof and eol flags."""
    row_groups = (row_groups & 0x7FF) or 1
    panel_rows = (panel_rows & 0x3FF) or 1
    frame_lines &= 0x7FF

    data = np.zeros((panel_rows, row_groups), dtype=np.int64)
    frame_base = 0
    for row in range(panel_rows):
        base, runs = row_runs(rowtable, descriptors, row, row_groups)
        frame_base = max(frame_base, base)
        group = 0
        for descriptor, groups in runs:
            line = base + descriptor["offset"]
            if descriptor["offset"] != BLANK_OFFSET and line_available(
                    line, frame_base, frame_lines, source):
                values = run_subpixels(descriptor, source.lines[line], 4 * groups)
                data[row, group:group + groups] = pack_groups(values)
            group += groups

    sof = np.zeros_like(data, dtype=bool)
    eol = np.zeros_like(data, dtype=bool)
    sof[0, 0] = True
    eol[:, -1] = True
    return data, sof, eol


def row_signature(groups):
    signature = 0
    for value in groups.tolist():
        signature = (signature * SIGNATURE_MULTIPLIER + value) & SIGNATURE_MASK
    return signature


# ----------------------------------------------------------------------------
# Reference layout
# ----------------------------------------------------------------------------


def corner_inset(row, rows=DEFAULT_PANEL_ROWS):
    distance = min(row, rows - 1 - row)
    if distance >= CORNER_RADIUS:
        return 0
    return CORNER_RADIUS - _isqrt(CORNER_RADIUS ** 2 - (CORNER_RADIUS - distance) ** 2)


def _isqrt(value):
    root = int(value ** 0.5)
    while root * root > value:
        root -= 1
    while (root + 1) ** 2 <= value:
        root += 1
    return root


def reference_spans(row):
    """(first group, end group, visible) spans of one reference row."""
    inset = corner_inset(row)
    end = DEFAULT_ROW_GROUPS - inset
    spans = []
    if inset:
        spans.append((0, inset, False))
    if row < CUTOUT_ROWS:
        spans.append((inset, CUTOUT_FIRST_GROUP, True))
        spans.append((CUTOUT_FIRST_GROUP, CUTOUT_END_GROUP, False))
        spans.append((CUTOUT_END_GROUP, end, True))
    else:
        spans.append((inset, end, True))
    if inset:
        spans.append((end, DEFAULT_ROW_GROUPS, False))
    return spans


def reference_layout(step=REFERENCE_STEP):
    rowtable = [0] * ROW_TABLE_ENTRIES
    descriptors = [0] * DESCRIPTORS
    index = 0
    for row in range(DEFAULT_PANEL_ROWS):
        first = index
        for first_group, end_group, visible in reference_spans(row):
            length = end_group - first_group
            if visible:
                start = (8 * first_group + 1) * 65536 // 6
                descriptors[index] = pack_descriptor(
                    start, step, length, 0, (4 * first_group) % 3, 8 * (row % 2))
            else:
                descriptors[index] = pack_descriptor(0, 0, length, BLANK_OFFSET, 0, 0)
            index += 1
        rowtable[row] = pack_row_entry(first, index - first, row)
    return rowtable, descriptors, index


def check_reference_layout(rowtable, descriptors, used):
    """Faults of the reference layout as text, empty when it is correct."""
    faults = []
    if used != 992:
        faults.append("%d descriptors, 992 expected" % used)
    for row in range(DEFAULT_PANEL_ROWS):
        first, count, base = unpack_row_entry(rowtable[row])
        if base != row:
            faults.append("row %d: base %d" % (row, base))
        spans = reference_spans(row)
        if count != len(spans):
            faults.append("row %d: %d runs, %d expected" % (row, count, len(spans)))
            continue
        group = 0
        for index, (first_group, end_group, visible) in zip(range(first, first + count), spans):
            descriptor = unpack_descriptor(descriptors[index])
            if group != first_group or descriptor["length"] != end_group - first_group:
                faults.append("row %d descriptor %d: groups %d+%d, expected %d+%d" % (
                    row, index, group, descriptor["length"], first_group, end_group - first_group))
            group += descriptor["length"]
            if not visible:
                if descriptor["offset"] != BLANK_OFFSET:
                    faults.append("row %d descriptor %d: corner or cut-out not blank" % (row, index))
                continue
            if descriptor["offset"] != 0 or descriptor["weight"] != 8 * (row % 2):
                faults.append("row %d descriptor %d: offset or weight" % (row, index))
            subpixel = np.arange(4 * first_group, 4 * end_group, dtype=np.int64)
            i = subpixel - 4 * first_group
            pixel = (descriptor["start"] + i * descriptor["step"]) >> 16
            component = (descriptor["phase"] + i) % 3
            wrong = np.nonzero((pixel != subpixel // 3) | (component != subpixel % 3))[0]
            if len(wrong):
                s = int(subpixel[wrong[0]])
                faults.append("row %d subpixel %d: pixel %d component %d, expected %d %d" % (
                    row, s, int(pixel[wrong[0]]), int(component[wrong[0]]), s // 3, s % 3))
        if group != DEFAULT_ROW_GROUPS:
            faults.append("row %d: %d groups" % (row, group))
    return faults


def check_reference_output(data):
    """Compare even rows (weight 0) of the panel output with the 1:1 picture."""
    faults = []
    for row in range(0, DEFAULT_PANEL_ROWS, 2):
        pixels = test_pattern_line(row)
        subpixel = np.arange(4 * DEFAULT_ROW_GROUPS)
        expected = pixels[subpixel // 3, subpixel % 3]
        for first_group, end_group, visible in reference_spans(row):
            span = slice(4 * first_group, 4 * end_group)
            if not visible:
                expected[span] = 0
        if not np.array_equal(pack_groups(expected), data[row]):
            faults.append("row %d: panel output differs from the 1:1 picture" % row)
    return faults


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_cases(directory, step=REFERENCE_STEP):
    rowtable, descriptors, used = reference_layout(step)
    faults = check_reference_layout(rowtable, descriptors, used)
    source = SourceFrame(test_pattern_frame())
    data, _, _ = panel_frame(rowtable, descriptors, source)
    faults += check_reference_output(data)
    if faults:
        return faults

    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "rowtable.hex"), rowtable, 16)
    write_hex(os.path.join(directory, "descriptors.hex"), descriptors, 16)
    write_hex(os.path.join(directory, "row_signature.hex"),
              [row_signature(data[row]) for row in range(len(data))], 12)
    return []


def main():
    parser = argparse.ArgumentParser(description="pxm functional reference model")
    parser.add_argument("command", choices=["cases", "check"])
    parser.add_argument("--out", default="tests/cases/reference_layout")
    parser.add_argument("--step", type=int, default=REFERENCE_STEP,
                        help="step of the visible runs (default %(default)s)")
    arguments = parser.parse_args()

    if arguments.command == "cases":
        faults = write_cases(arguments.out, arguments.step)
    else:
        rowtable, descriptors, used = reference_layout(arguments.step)
        faults = check_reference_layout(rowtable, descriptors, used)
        source = SourceFrame(test_pattern_frame())
        data, _, _ = panel_frame(rowtable, descriptors, source)
        faults += check_reference_output(data)

    for fault in faults[:20]:
        print("FAULT", fault)
    if faults:
        print("MODEL FAIL: %d faults" % len(faults))
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
