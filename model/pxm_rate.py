#!/usr/bin/env python3
# ============================================================================
# pxm_rate.py : cycle model of the read path and its rate
# ============================================================================

import argparse
import collections
import sys
import time

import numpy as np

import pxm_model as pm

RING_LINES = 8
BANKS = 8
READ_LATENCY = 4            # grant in cycle t, word lands at the end of t+4
FETCH_LATENCY = 3
FETCH_FIFO = 4
LINE_PERIOD = 2356          # 106 MHz over 750 line periods at 60 Hz
SOURCE_BEATS = 960          # 1,920-pixel test-pattern lines

# Frame turnaround bound, in core_clk cycles: the stages of the wait for the
# lines in the interface specification, Section 10.2, one constant a row
WRITER_START = 2            # held src_sof beat
LINE_COUNT = 1              # line count
EXPANDER_STAGES = 5         # expander
FIRST_GRANT = 1             # first grant
GRANT_WAIT = 2              # writer conflicts
PANEL_STAGES = 9            # grant to panel
LAST_GROUP = 3              # last group of the frame (subtracted)


# ----------------------------------------------------------------------------
# Groups of a frame
# ----------------------------------------------------------------------------


def group_requests(descriptor, line, last_pixel, groups):
    """Bank of every (bank, row) request of each group, lowest port first."""
    i = np.arange(4 * groups, dtype=np.int64)
    position = descriptor["start"] + i * descriptor["step"]
    a = np.minimum(position >> 16, last_pixel)
    b = np.minimum(a + 1, last_pixel)
    ring_line = line % RING_LINES
    ports = np.empty((groups, 8), dtype=np.int64)
    ports[:, 0::2] = (a >> 1).reshape(groups, 4)
    ports[:, 1::2] = (b >> 1).reshape(groups, 4)
    banks = (ports + ring_line) % BANKS
    rows = ring_line * 128 + (ports >> 3)
    keys = banks * 1024 + rows

    requests = []
    cache = {}
    for key_row, bank_row in zip(keys.tolist(), banks.tolist()):
        signature = tuple(key_row)
        pairs = cache.get(signature)
        if pairs is None:
            seen = []
            pairs = []
            for key, bank in zip(key_row, bank_row):
                if key not in seen:
                    seen.append(key)
                    pairs.append(bank)
            pairs = tuple(pairs)
            cache[signature] = pairs
        requests.append(pairs)
    return requests


def frame_schedule(rowtable, descriptors, row_groups, panel_rows, frame_lines, last_pixel):
    """Fetch entries of a frame and the expander's items, in order.

    An item is (entry, line, requests, last of entry, frame base, row end).
    Line -1 marks a blank group, requests None an entry that gives no group
    and takes one expander cycle, and row end is the row number on the
    row's last group (else -1).
    """
    entries = []
    items = []
    frame_base = 0
    for row in range(panel_rows):
        first, count, base = pm.unpack_row_entry(rowtable[row])
        frame_base = max(frame_base, base)
        row_entries = list(range(first, first + count)) or [None]
        placed = 0
        for position, index in enumerate(row_entries):
            entry = len(entries)
            entries.append(row)
            last_of_row = position == len(row_entries) - 1
            groups = 0
            descriptor = None
            if index is not None and index < pm.DESCRIPTORS:
                descriptor = pm.unpack_descriptor(descriptors[index])
                groups = min(descriptor["length"], row_groups - placed)
            padding = row_groups - placed - groups if last_of_row else 0
            if groups == 0 and padding == 0:
                items.append((entry, -1, None, True, frame_base, -1))
                continue

            line = -1
            if groups:
                line = base + descriptor["offset"]
                available = (descriptor["offset"] != pm.BLANK_OFFSET
                             and frame_base <= line <= frame_base + pm.WINDOW_LINES - 1
                             and line < frame_lines)
                if available:
                    for requests in group_requests(descriptor, line, last_pixel, groups):
                        items.append((entry, line, requests, False, frame_base))
                else:
                    items.extend([(entry, -1, (), False, frame_base)] * groups)
            items.extend([(entry, -1, (), False, frame_base)] * padding)
            placed += groups + padding
            tail = items[-1]
            items[-1] = (tail[0], tail[1], tail[2], True, tail[4])
        for index in range(len(items) - 1, -1, -1):
            if items[index][2] is not None:
                items[index] = items[index] + (row,)
                break
    items = [item if len(item) == 6 else item + (-1,) for item in items]
    return entries, items


# ----------------------------------------------------------------------------
# Cycle loop
# ----------------------------------------------------------------------------


def turnaround_bound(line_beats):
    """First term of the frame turnaround bound (interface specification,
    Section 10.2): last group of a frame to the next frame's first group that
    reads a source line, with the src_sof beat held."""
    return (WRITER_START + line_beats - 1 + LINE_COUNT + EXPANDER_STAGES + FIRST_GRANT + GRANT_WAIT
            + PANEL_STAGES - LAST_GROUP)


def simulate(entries, items, depth, frames, panel_rows, row_groups, frame_lines, first_read=-1):
    """Cycle of the panel transfer of every row's last group, frame by frame,
    and of row 0's first group that reads a source line (item first_read)."""
    never = 1 << 62
    row_done = [[0] * panel_rows for _ in range(frames)]
    read_start = [0] * frames

    # writer, starting at the src_sof beat of the first frame
    source_line = frame_lines
    source_word = 0
    write_bank = -1
    line_written_at = never
    lines_complete = 0
    release_below = 0

    # fetch
    fetch_entry = len(entries)
    fetch_row = -1
    fetch_ready = 0
    arrivals = collections.deque()

    # expander, arbiter, queue and blend
    panel_frame = 0
    item_index = len(items)
    pending = []
    pending_slot = None
    pending_last = False
    queue = collections.deque()
    frame_end = 0
    rows_left = frames * panel_rows

    cycle = 0
    limit = 4 * frames * panel_rows * row_groups + 100000
    while rows_left:
        # writer: a beat accepted now is written in the next cycle
        next_write_bank = -1
        frame_start = False
        line_done = False
        if source_line >= frame_lines:
            if cycle >= frame_end and panel_frame < frames:
                frame_start = True
                next_write_bank = 0
                source_line = 0
                source_word = 1
        elif source_line < release_below + RING_LINES:
            next_write_bank = (source_word + source_line) % BANKS
            source_word += 1
            if source_word == SOURCE_BEATS:
                line_done = True
                source_word = 0
                source_line += 1

        # arbiter: the write first, then the lowest pending port of each bank
        used = 1 << write_bank if write_bank >= 0 else 0
        still = []
        for bank in pending:
            mask = 1 << bank
            if used & mask:
                still.append(bank)
            else:
                used |= mask
        granted_all = not still
        if pending and granted_all:
            pending_slot[0] = cycle + READ_LATENCY + 1
            if pending_last:
                frame_end = cycle + 1
                pending_last = False

        # blend takes a complete head
        retire = bool(queue) and queue[0][0] <= cycle

        # expander offers its next item
        transfer = None
        if item_index < len(items):
            item = items[item_index]
            entry, line, requests = item[0], item[1], item[2]
            arrived = bool(arrivals) and arrivals[0][0] <= cycle
            if arrived and (line < 0 or lines_complete > line):
                if requests is None or (granted_all and len(queue) < depth):
                    transfer = item

        # fetch: row entry, then one descriptor read a cycle by credits
        issue = False
        if fetch_entry < len(entries) and cycle >= fetch_ready:
            if entries[fetch_entry] != fetch_row:
                fetch_row = entries[fetch_entry]
                fetch_ready = cycle + FETCH_LATENCY
            elif len(arrivals) < FETCH_FIFO:
                issue = True

        # end of the cycle
        pending = still
        if retire:
            slot = queue.popleft()
            _, frame_index, row_end = slot[:3]
            if len(slot) > 3:
                read_start[frame_index] = cycle + 1
            if row_end >= 0:
                row_done[frame_index][row_end] = cycle + 1
                rows_left -= 1

        if transfer is not None:
            entry, line, requests, last_of_entry, frame_base, row_end = transfer
            item_index += 1
            final = item_index == len(items)
            if requests is not None:
                release_below = frame_base
                if requests:
                    pending = list(requests)
                    pending_slot = [never, panel_frame - 1, row_end]
                    if item_index - 1 == first_read:
                        pending_slot.append(True)
                    queue.append(pending_slot)
                    pending_last = final
                else:
                    queue.append([cycle + 1, panel_frame - 1, row_end])
                    if final:
                        frame_end = cycle + 1
            elif final:
                frame_end = cycle + 1
            if last_of_entry:
                assert arrivals[0][1] == entry
                arrivals.popleft()

        if issue:
            arrivals.append((cycle + FETCH_LATENCY, fetch_entry))
            fetch_entry += 1

        if line_written_at == cycle:
            lines_complete += 1
            line_written_at = never
        if line_done:
            line_written_at = cycle + 1
        write_bank = next_write_bank

        if frame_start:
            panel_frame += 1
            item_index = 0
            fetch_entry = 0
            fetch_row = -1
            fetch_ready = cycle + 1
            release_below = 0
            lines_complete = 0
            frame_end = never

        cycle += 1
        if cycle > limit:
            raise RuntimeError("no progress at cycle %d" % cycle)
    return row_done, read_start


# ----------------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------------


def row_rates(row_done, read_start, row_groups, read_groups):
    """Rate of every row after the first one of each frame; rate of row 0
    from its first group that reads a source line (read_groups groups to
    its end); and the turnaround from each frame's last group to the next
    frame's first reading group."""
    subpixels = 4 * row_groups
    inner = []
    first = []
    turnaround = []
    for frame, done in enumerate(row_done):
        inner += [subpixels / (done[row] - done[row - 1]) for row in range(1, len(done))]
        first.append(4 * read_groups / (done[0] - read_start[frame] + 1))
        if frame:
            turnaround.append(read_start[frame] - row_done[frame - 1][-1])
    return inner, first, turnaround


def main():
    parser = argparse.ArgumentParser(description="pxm read-path rate model")
    parser.add_argument("--depth", type=int, nargs="+", default=[12, 16, 24])
    parser.add_argument("--frames", type=int, default=2)
    arguments = parser.parse_args()

    rowtable, descriptors, used = pm.reference_layout()
    rows = pm.DEFAULT_PANEL_ROWS
    groups = pm.DEFAULT_ROW_GROUPS
    entries, items = frame_schedule(rowtable, descriptors, groups, rows,
                                    pm.DEFAULT_FRAME_LINES, 2 * SOURCE_BEATS - 1)
    row_zero = [index for index, item in enumerate(items) if entries[item[0]] == 0 and item[2] is not None]
    first_read = next(index for index in row_zero if items[index][2])
    read_groups = len(row_zero) - row_zero.index(first_read)
    bound = turnaround_bound(SOURCE_BEATS)

    print("%-6s %7s %7s %7s %7s %7s %9s %7s %10s %8s" % (
        "depth", "min", "p1", "median", "max", "margin", "worst row", "row 0", "turnaround", "seconds"))
    worst = None
    late = False
    for depth in arguments.depth:
        begin = time.time()
        row_done, read_start = simulate(entries, items, depth, arguments.frames, rows, groups,
                                        pm.DEFAULT_FRAME_LINES, first_read)
        inner, first, turnaround = row_rates(row_done, read_start, groups, read_groups)
        rates = np.array(inner)
        lowest = int(np.argmin(rates))
        print("%-6d %7.3f %7.3f %7.3f %7.3f %6.1f%% %9d %7.3f %10s %8.1f" % (
            depth, rates.min(), np.percentile(rates, 1), np.median(rates), rates.max(),
            100 * (rates.min() / 3.0 - 1), lowest % (rows - 1) + 1, min(first),
            "%d" % max(turnaround) if turnaround else "-", time.time() - begin))
        rates = np.append(rates, first)
        late |= bool(turnaround) and max(turnaround) > bound
        histogram, edges = np.histogram(rates, bins=[0, 3.0, 3.65, 3.7, 3.75, 3.8, 3.9, 4.001])
        print("       rows by rate: " + "  ".join(
            "%.2f-%.2f: %d" % (low, min(high, 4.0), count)
            for low, high, count in zip(edges[:-1], edges[1:], histogram) if count))
        worst = rates.min() if worst is None else min(worst, rates.min())
    print("row 0 counts %d groups from group %d, its first that reads a source line"
          % (read_groups, groups - read_groups))
    print("frame turnaround bound for %d-beat lines: %d + %d + %d + %d + %d + %d + %d - %d = %d cycles"
          " (%.1f%% of a %d-cycle line period)" % (
              SOURCE_BEATS, WRITER_START, SOURCE_BEATS - 1, LINE_COUNT, EXPANDER_STAGES, FIRST_GRANT,
              GRANT_WAIT, PANEL_STAGES, LAST_GROUP, bound, 100.0 * bound / LINE_PERIOD, LINE_PERIOD))
    return 0 if worst >= 3.0 and not late else 1


if __name__ == "__main__":
    sys.exit(main())
