#!/usr/bin/env python3
"""Narrows-VDET test-case generator"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vdet_model as vm  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

DARK_THRESH = 48
EDGE_THRESH = 500
ROAD = 104
SHADOW = 24
OUTLINE = 52
RIM = 232

CASCADE_SEED = 512
STAGE_COUNT = 24
SYM_PERCENTILE = 70


# Scene painting

def road(rng):
    rows = np.arange(vm.HEIGHT)[:, None]
    image = ROAD + (rows * 8) // vm.HEIGHT + rng.integers(-3, 4, size=(vm.HEIGHT, vm.WIDTH))
    return image.astype(np.int64)


def body_texture(rng, rows, w, symmetric=True, clutter=False):
    base = int(rng.integers(150, 215))
    half = (w + 1) // 2
    left = base + rng.integers(-5, 6, size=(rows, half))

    # rear window, lights and bumper
    window_top = max(1, rows // 5)
    window_bottom = max(window_top + 1, rows // 2)
    inset = max(2, w // 6)
    left[window_top:window_bottom, inset:] = int(rng.integers(78, 110)) + rng.integers(-4, 5, size=(window_bottom - window_top, half - inset))
    if rows > 5 and w >= 16:
        light = (rows * 2) // 3
        left[light:light + 2, 2:2 + max(2, w // 8)] = int(rng.integers(236, 256))
    left[-2:, :] = max(base - 50, 70)

    # mirror the left half so the body is symmetric about its centre
    body = np.concatenate([left, left[:, :w - half][:, ::-1]], axis=1)
    if not symmetric:
        body[:, half:] += rng.integers(-12, 13, size=(rows, w - half))
    if clutter:
        for _ in range(int(rng.integers(2, 5))):
            x = int(rng.integers(2, max(3, w // 2)))
            y = int(rng.integers(0, max(1, rows - 2)))
            body[y:y + int(rng.integers(2, 5)), x:x + int(rng.integers(2, max(3, w // 3)))] = int(rng.integers(64, 256))
    return np.clip(body, 64, 255)


def paint_vehicle(image, rng, xs, w, y_shadow, body_rows, shadow_rows=3, symmetric=True,
                  clutter=False, left_edge=True, right_edge=True, outline=OUTLINE):
    top = y_shadow - body_rows
    body = body_texture(rng, body_rows, w, symmetric, clutter)

    # strong outline and rim at each side
    rim = RIM + rng.integers(-8, 9, size=body_rows)
    edge = outline + rng.integers(0, 7, size=body_rows)
    if left_edge:
        body[:, 0] = edge
        body[:, 1] = rim
    else:
        fade(body, ROAD)
    if right_edge:
        body[:, -1] = edge
        body[:, -2] = rim
    else:
        flipped = body[:, ::-1].copy()
        fade(flipped, ROAD)
        body[:, :] = flipped[:, ::-1]

    visible = max(0, -top)
    image[max(top, 0):y_shadow, xs:xs + w] = body[visible:]
    paint_shadow(image, rng, xs, w, y_shadow, shadow_rows)


def paint_mirror_vehicle(image, rng, xs, y_shadow, body_rows, shadow_rows=3):
    # A 64-column box samples every image column and row exactly once, so the
    # body can be drawn as the patch itself. It is mirrored about patch column
    # centre for offsets 5 to reach and random elsewhere, which makes the
    # sweep prefer a half-width above 0.
    centre = int(rng.integers(22, 42))
    reach = int(rng.integers(8, 31))
    columns = int(rng.integers(70, 190)) + rng.integers(-40, 41, size=64)
    body = columns[None, :] + rng.integers(-6, 7, size=(body_rows, 64))
    for d in range(5, reach + 1):
        if centre - d >= 0 and centre + d <= 62:
            body[:, centre + d] = body[:, centre - d]
    body = np.clip(body, 64, 200)

    # outline and rim at both sides, road in the last column
    body[:, 0] = body[:, 62] = OUTLINE + rng.integers(0, 7, size=body_rows)
    body[:, 1] = body[:, 61] = RIM + rng.integers(-8, 9, size=body_rows)
    body[:, 63] = ROAD

    top = y_shadow - body_rows
    visible = max(0, -top)
    image[max(top, 0):y_shadow, xs:xs + 64] = body[visible:]
    paint_shadow(image, rng, xs, 64, y_shadow, shadow_rows)


def paint_any(image, rng, xs, w, y_shadow, body_rows, shadow_rows=3, **options):
    if w == 64:
        paint_mirror_vehicle(image, rng, xs, y_shadow, body_rows, shadow_rows)
    else:
        paint_vehicle(image, rng, xs, w, y_shadow, body_rows, shadow_rows, **options)


def fade(body, level):
    # ramp the left third from the road level, which keeps that side below EDGE_THRESH
    span = max(body.shape[1] // 3, 4)
    weights = np.arange(span) / span
    body[:, :span] = np.round(level + (body[:, span:span + 1] - level) * weights).astype(np.int64)


def paint_shadow(image, rng, xs, w, y_shadow, rows):
    rows = min(rows, vm.HEIGHT - y_shadow)
    image[y_shadow:y_shadow + rows, xs:xs + w] = SHADOW + rng.integers(-12, 12, size=(rows, w))


class Placer:
    def __init__(self):
        self.taken = np.zeros((vm.HEIGHT, vm.WIDTH), dtype=bool)

    def free(self, x0, x1, y0, y1):
        x0, y0 = max(x0, 0), max(y0, 0)
        return not self.taken[y0:y1 + 1, x0:x1 + 1].any()

    def take(self, x0, x1, y0, y1):
        self.taken[max(y0, 0):y1 + 1, max(x0, 0):x1 + 1] = True


def first_free(placer, rng, w, y_range, above, below):
    # topmost free slot, then the first free column from a random start
    start = int(rng.integers(3, vm.WIDTH - w - 3))
    columns = list(range(start, vm.WIDTH - w - 3)) + list(range(3, start))
    for y in range(y_range[0], y_range[1] + 1):
        for xs in columns:
            if placer.free(xs - 5, xs + w + 4, y - above, y + below):
                return y, xs
    return None


def place_vehicles(image, rng, placer, widths, style=None, y_range=(0, 196), tries=4000, packed=False):
    boxes = []
    for w in widths:
        h = w >> 1
        for _ in range(tries):
            body_rows = max(h + int(rng.integers(3, 8)), 10)
            shadow_rows = int(rng.integers(2, 5))
            low = max(y_range[0], body_rows)
            if low > y_range[1]:
                continue
            if packed:
                slot = first_free(placer, rng, w, (low, y_range[1]), body_rows + 2, shadow_rows + 9)
                if slot is None:
                    continue
                y, xs = slot
            else:
                y = int(rng.integers(low, y_range[1] + 1))
                xs = int(rng.integers(3, vm.WIDTH - w - 3))
            area = (xs - 5, xs + w + 4, y - body_rows - 2, y + shadow_rows + 9)
            if placer.free(*area):
                placer.take(*area)
                options = style(rng) if style else {}
                paint_any(image, rng, xs, w, y, body_rows, shadow_rows, **options)
                boxes.append((y, xs, w))
                break
        else:
            raise RuntimeError("no room for a vehicle of width %d" % w)
    return boxes


def mixed_style(rng):
    draw = rng.random()
    if draw < 0.55:
        return {}
    if draw < 0.8:
        return {"clutter": True}
    return {"symmetric": False, "clutter": True}


def place_distractors(image, rng, placer, kinds, y_range=(20, 189), packed=False):
    for kind in kinds:
        for _ in range(4000):
            y = int(rng.integers(y_range[0], y_range[1] + 1))
            if kind == "stain":
                w = int(rng.integers(16, 40))
            elif kind == "narrow":
                w = int(rng.integers(6, 12))
            elif kind == "truck":
                w = int(rng.integers(66, 80))
            else:
                w = int(rng.integers(14, 40))
            xs = int(rng.integers(3, vm.WIDTH - w - 3))
            body_rows = 12
            if packed:
                slot = first_free(placer, rng, w, (max(y_range[0], body_rows), y_range[1]), body_rows + 2, 12)
                if slot is None:
                    continue
                y, xs = slot
            area = (xs - 5, xs + w + 4, y - body_rows - 2, y + 12)
            if y - body_rows < 0 or not placer.free(*area):
                continue
            placer.take(*area)
            if kind == "stain":
                paint_shadow(image, rng, xs, w, y, 3)
            elif kind == "half":
                paint_vehicle(image, rng, xs, w, y, body_rows, right_edge=bool(rng.integers(2)),
                              left_edge=False)
            else:
                paint_vehicle(image, rng, xs, w, y, body_rows)
            break


# Pixel stream

def frame_rows(image, frame_flags=0x300):
    rows = []
    for y in range(image.shape[0]):
        flags = frame_flags if y == 0 else 0x100
        rows.append((flags, [int(value) for value in image[y]]))
    return rows


def stream(rows, row_gap=0, idle_rate=0.0, rng=None):
    words = []
    for flags, pixels in rows:
        for index, pixel in enumerate(pixels):
            if idle_rate and rng.random() < idle_rate:
                words.append(vm.IDLE)
            words.append((flags if index == 0 else 0) | (pixel & 0xFF))
        words.extend([vm.IDLE] * row_gap)
    return words


def idle(count):
    return [vm.IDLE] * count


# Cases
#
# A frame costs the testbench about 2.2 ms of simulated time, so every scene
# but the edges case keeps its vehicles in the top rows and its frames stop
# a few rows below the last shadow. A frame that stops early and is followed
# by a frame start counts as a geometry error.

def case_frames(rng):
    words = idle(16)
    intended = []
    for frame in range(2):
        image = road(rng)
        placer = Placer()
        widths = [12, 14, 16, 19, 22, 26, 31, 37, 44, 52, 58, 64] if frame == 0 else \
                 [12, 13, 17, 21, 24, 28, 34, 40, 47, 55, 63, 64]
        rng.shuffle(widths)
        wide = [w for w in widths if w >= 40]
        narrow = [w for w in widths if w < 40]
        boxes = place_vehicles(image, rng, placer, sorted(wide, reverse=True) + narrow, mixed_style,
                               (12, FRAMES_ROWS - 6), packed=True)
        place_distractors(image, rng, placer, ["stain", "narrow", "truck", "half"], (14, FRAMES_ROWS - 6),
                          packed=True)
        intended += [(frame + 1, y, x0, w) for y, x0, w in boxes]
        words += stream(frame_rows(image, 0x300 if frame == 0 else 0x200)[:FRAMES_ROWS], row_gap=4)
        words += idle(64 if frame == 0 else 32)
    return words, intended


def case_workload(rng):
    image = road(rng)
    intended = []

    # lanes of narrow vehicles stacked from top to bottom
    lanes = []
    x = 3
    while True:
        w = int(rng.integers(12, 19))
        if x + w > vm.WIDTH - 3:
            break
        lanes.append((x, w))
        x += w + int(rng.integers(3, 5))

    for xs, w in lanes:
        period = int(rng.integers(3, 6))
        y = int(rng.integers(2, 2 + period))
        top = 0
        shadow_rows = []
        while y < vm.HEIGHT:
            shadow_rows.append(y)
            y += period + int(rng.integers(0, 2))
        for y_shadow in shadow_rows:
            rows = y_shadow - top
            if rows > 0:
                options = mixed_style(rng)
                body = body_texture(rng, rows, w, options.get("symmetric", True), options.get("clutter", False))
                body[:, 0] = body[:, -1] = OUTLINE + rng.integers(0, 7, size=rows)
                body[:, 1] = body[:, -2] = RIM + rng.integers(-8, 9, size=rows)
                image[top:y_shadow, xs:xs + w] = body
            paint_shadow(image, rng, xs, w, y_shadow, 1)
            top = y_shadow + 1
            if y_shadow - (w >> 1) + 1 >= 0 and y_shadow < WORKLOAD_ROWS:
                intended.append((1, y_shadow, xs, w))
        if top < vm.HEIGHT:
            rows = vm.HEIGHT - top
            body = body_texture(rng, rows, w)
            body[:, 0] = body[:, -1] = OUTLINE
            body[:, 1] = body[:, -2] = RIM
            image[top:, xs:xs + w] = body

    intended.sort(key=lambda box: (box[1], box[2]))
    words = idle(16) + stream(frame_rows(image, 0x300)[:WORKLOAD_ROWS]) + idle(16)
    return words, intended


def case_edges(rng):
    intended = []

    # frame 1: box with its top at row 0, one too close to the top, box at row 199
    first = road(rng)
    placer = Placer()
    paint_vehicle(first, rng, 20, 20, 9, 9, 3)
    placer.take(15, 45, 0, 20)
    paint_vehicle(first, rng, 60, 12, 5, 5, 3)
    placer.take(55, 77, 0, 16)
    paint_vehicle(first, rng, 100, 30, 13, 13, 3)
    placer.take(95, 135, 0, 24)
    paint_vehicle(first, rng, 150, 16, 6, 6, 3)
    placer.take(145, 171, 0, 16)
    paint_vehicle(first, rng, 200, 40, 199, 24, 1)
    placer.take(195, 245, 170, 199)
    paint_vehicle(first, rng, 262, 24, 199, 16, 1, clutter=True)
    placer.take(257, 291, 178, 199)
    intended += [(1, 9, 20, 20), (1, 5, 60, 12), (1, 199, 200, 40), (1, 199, 262, 24)]
    intended += [(1, y, x0, w) for y, x0, w in place_vehicles(first, rng, placer, [18, 33], mixed_style, (24, 40))]

    # frame 2: long row, missing line start and short row, then it stops early
    second = road(rng)
    paint_vehicle(second, rng, 30, 24, 16, 13, 3)
    paint_vehicle(second, rng, 120, 36, 24, 22, 3)
    paint_vehicle(second, rng, 200, 20, 36, 14, 3)
    paint_vehicle(second, rng, 263, 32, 46, 18, 1)
    paint_vehicle(second, rng, 60, 28, 44, 18, 3)
    rows = frame_rows(second, 0x200)[:EDGES_ROWS]
    rows[20] = (rows[20][0], rows[20][1] + [int(v) for v in rng.integers(0, 256, size=12)])
    rows[30] = (0, rows[30][1])
    rows[46] = (rows[46][0], rows[46][1][:296])
    # rows after the missing line start arrive one row early
    intended += [(2, 16, 30, 24), (2, 24, 120, 36), (2, 35, 200, 20), (2, 43, 60, 28), (2, 45, 263, 32)]

    # frame 3 holds a single row
    third = road(rng)

    words = [0x100 | 17, 3, 250, vm.IDLE, 0x100 | 9] + idle(8)
    words += stream(frame_rows(first, 0x300)) + stream(rows) + idle(40)
    words += stream(frame_rows(third, 0x300)[:1]) + idle(8)
    return words, intended


def case_contention(rng):
    intended = []
    words = idle(16)
    frames = [
        [(38, [12, 30, 22, 64, 18, 26]), (68, [40, 24, 32, 16, 48, 20, 12]), (84, [16] * 8), (100, [20] * 10)],
        [(38, [64, 64, 64, 64]), (66, [28, 14, 36, 22, 44, 12])],
    ]
    for frame, groups in enumerate(frames):
        image = road(rng)
        for y, widths in groups:
            gap = (vm.WIDTH - 6 - sum(widths)) // len(widths)
            x = 3 + gap // 2
            for w in widths:
                paint_any(image, rng, x, w, y, max((w >> 1) + 4, 10), 2, **mixed_style(rng))
                intended.append((frame + 1, y, x, w))
                x += w + gap
        rows = frame_rows(image)[:groups[-1][0] + 4]
        if frame == 0:
            words += stream(rows, idle_rate=0.02, rng=rng) + idle(64)
        else:
            words += stream(rows) + idle(16)
    return words, intended


def case_proj_init(rng):
    intended = []

    # frame 1: a box near the top and vehicles, then strong edges in its last 30 rows with no shadow below
    first = road(rng)
    paint_vehicle(first, rng, 100, 24, 11, 11, 3)
    intended.append((1, 11, 100, 24))
    placer = Placer()
    placer.take(90, 130, 0, 20)
    boxes = place_vehicles(first, rng, placer, [48, 36, 20], None, (26, 60), packed=True)
    intended += [(1, y, x0, w) for y, x0, w in boxes]
    first_rows = max(y for y, _, _ in boxes) + 36
    columns = [(20, 12), (70, 13), (120, 12), (180, 14), (240, 12), (280, 13)]
    for xs, w in columns:
        paint_vehicle(first, rng, xs, w, first_rows, 30, 0, outline=16)

    # frame 2: dark runs under the old edges near the top, real vehicles lower down
    second = road(rng)
    for xs, w in columns:
        y = (w >> 1) - 1
        paint_shadow(second, rng, xs, w, y, 2)
    placer = Placer()
    placer.take(0, 319, 0, 12)
    boxes = place_vehicles(second, rng, placer, [44, 28, 22, 16], None, (26, 80), packed=True)
    intended += [(2, y, x0, w) for y, x0, w in boxes]
    second_rows = max(y for y, _, _ in boxes) + 4

    # frame 2 as rows that continue frame 1 must propose every dark run under the old edges
    carried = stream(frame_rows(first)[:first_rows]) + stream([(0x100, row) for _, row in frame_rows(second)[:8]])
    regs = vm.make_regs(dark_thresh=DARK_THRESH, edge_thresh=EDGE_THRESH)
    proposed = {(p.x0, p.w) for p in vm.FrontEnd(regs).run(carried).proposals if p.y >= first_rows}
    if not all(column in proposed for column in columns):
        raise RuntimeError("a carried-over projection would not propose every dark run of frame 2")

    words = idle(16) + stream(frame_rows(first)[:first_rows]) + idle(64) \
        + stream(frame_rows(second)[:second_rows]) + idle(16)
    return words, intended


def case_small(rng, frames, widths):
    intended = []
    words = idle(16)
    for frame in range(frames):
        image = road(rng)
        placer = Placer()
        boxes = place_vehicles(image, rng, placer, sorted(widths[frame], reverse=True), mixed_style, (10, 120),
                               packed=True)
        intended += [(frame + 1, y, x0, w) for y, x0, w in boxes]
        rows = max(y for y, _, _ in boxes) + 4
        words += stream(frame_rows(image)[:rows], row_gap=2) + idle(64)
    return words, intended


def texture(rng, rows, low, high):
    return rng.integers(low, high + 1, size=(rows, vm.WIDTH)).astype(np.int64)


def case_line_wrap(rng):
    # bring the line counter to 65,515 with rows of one pixel, which no box can use
    words = idle(16)
    for frame in range(WRAP_FRAMES):
        lines = vm.HEIGHT if frame < WRAP_FRAMES - 1 else WRAP_LINES - (WRAP_FRAMES - 1) * vm.HEIGHT
        words += [0x200 | WRAP_PIXEL] + [0x100 | WRAP_PIXEL] * (lines - 1)

    # vehicles whose rows lie on both sides of line 65,536
    image = texture(rng, WRAP_ROWS, 60, 255)
    boxes = [(14, 130, 24), (30, 200, 48), (36, 30, 64)]
    for y, x0, w in boxes:
        paint_any(image, rng, x0, w, y, (w >> 1) + 2, 3)
    frame = WRAP_FRAMES + 1
    words += stream(frame_rows(image, 0x200)) + [0x200 | WRAP_PIXEL] + idle(16)
    return words, [(frame, y, x0, w) for y, x0, w in boxes]


def case_busy_idle(rng):
    # one dark run a row from row 8, never below a dark column of the row above
    image = texture(rng, IDLE_ROWS, 60, 255)
    intended = []
    previous = (0, 0)
    for y in range(8, IDLE_ROWS):
        w = int(rng.integers(12, 42))
        while True:
            x0 = int(rng.integers(4, vm.WIDTH - w - 4))
            if x0 + w < previous[0] or x0 > previous[1]:
                break
        image[y, x0:x0 + w] = IDLE_DARK
        previous = (x0, x0 + w - 1)
        if y - (w >> 1) + 1 >= 0:
            intended.append((1, y, x0, w))
    return idle(16) + stream(frame_rows(image)) + idle(16), intended


def case_short_rows(rng):
    # eight runs on each of three rows at the bottom of a whole frame
    image = texture(rng, vm.HEIGHT, 150, 255)
    intended = []
    for y in SHORT_SHADOWS:
        for x0 in range(2, 108, 15):
            w = int(rng.integers(12, 15))
            image[y - 1, x0:x0 + w] = 255
            image[y, x0:x0 + w] = SHORT_DARK
            intended.append((1, y, x0, w))

    # the next frame at once, in rows of 8 to 24 pixels
    rows = [(0x200 if y == 0 else 0x100, [int(v) for v in rng.integers(150, 256, size=int(rng.integers(8, 25)))])
            for y in range(vm.HEIGHT)]
    return idle(16) + stream(frame_rows(image)) + stream(rows) + idle(16), intended


def case_held_frame(rng):
    # one run a row from row 30, never under a dark column of the row above
    image = texture(rng, vm.HEIGHT, 150, 255)
    intended = []
    previous = (0, -1)
    for y in range(HELD_FIRST_ROW, vm.HEIGHT):
        low = HELD_EVEN_X0 if y % 2 == 0 else HELD_ODD_X0
        while True:
            x0 = int(rng.integers(low, low + 40))
            w = int(rng.integers(40, 60))
            if x0 + w <= previous[0] or x0 > previous[1]:
                break
        image[y - 1, x0:x0 + w] = 255
        image[y, x0:x0 + w] = SHORT_DARK
        previous = (x0, x0 + w - 1)
        intended.append((1, y, x0, w))
    return idle(16) + stream(frame_rows(image)) + idle(16), intended


def short_gap_frames(rng):
    first = texture(rng, vm.HEIGHT, 60, 255)
    first[GAP_FIRST_ROW - 1, GAP_FIRST_X0:GAP_FIRST_X0 + 12] = 255
    first[GAP_FIRST_ROW, GAP_FIRST_X0:GAP_FIRST_X0 + 12] = SHORT_DARK
    third = texture(rng, vm.HEIGHT, 60, 255)
    boxes = []
    for index, x0 in enumerate(range(4, vm.WIDTH - 16, 35)):
        w = 12 + 2 * (index % 3)
        y = (w >> 1) - 1
        third[y - 1, x0:x0 + w] = 255
        third[y, x0:x0 + w] = SHORT_DARK
        boxes.append((3, y, x0, w))
    return first, third, boxes


def case_short_gap(rng):
    first, third, boxes = short_gap_frames(rng)

    # one-pixel rows between two whole frames, with no idle cycle
    gap = [0x200 | 200] + [0x100 | 200] * GAP_LINES
    words = idle(16) + stream(frame_rows(first)) + gap + stream(frame_rows(third, 0x200)) + idle(16)
    return words, [(1, GAP_FIRST_ROW, GAP_FIRST_X0, 12)] + boxes


def check_short_gap():
    # Row 0 of frame 3 takes the slot of frame 1's row 199. A box of frame 3 that read frame 1's row
    # there must give another record, or the case could not tell the two apart.
    regs = vm.make_regs(**OWN_REGISTERS["short_gap"][2])
    first, third, boxes = short_gap_frames(np.random.default_rng(OWN_REGISTERS["short_gap"][0]))
    mixed = third.copy()
    mixed[0] = first[vm.HEIGHT - 1]
    for box in boxes:
        own = vm.evaluate_box(third, vm.Proposal(*box), [], regs).record
        other = vm.evaluate_box(mixed, vm.Proposal(*box), [], regs).record
        if own == other:
            raise SystemExit("gen_cases: box %s of short_gap reads the same from frame 1's row 199" % (box,))


# rows streamed of each shortened frame
FRAMES_ROWS = 78
WORKLOAD_ROWS = 72
EDGES_ROWS = 50

CASES = {
    "frames": (101, case_frames, 512),
    "workload": (202, case_workload, 512),
    "edges": (303, case_edges, 0x3FF),
    "contention": (404, case_contention, 128),
    "proj_init": (505, case_proj_init, 64),
    "cascade": (606, lambda rng: case_small(rng, 1, [[20, 44, 14, 30, 60, 24]]), 100),
    "resets": (707, lambda rng: case_small(rng, 2, [[16, 36, 52, 24, 12, 64], [40, 20, 28, 64, 18]]), 64),
    "long_stage": (808, lambda rng: case_small(rng, 1, [[20, 14, 26, 16, 30, 12, 24, 18, 22, 28]]), None),
}

# cases with a cascade of their own, which are left out of the tuning
OWN_CASCADE = ("long_stage",)
LONG_STAGE = 300

# line counter wrap: 327 frames of 200 one-pixel lines and one of 115, then a frame of 40 rows
WRAP_LINES = 65515
WRAP_FRAMES = 328
WRAP_ROWS = 40
WRAP_PIXEL = 200

IDLE_ROWS = 40
IDLE_DARK = 25

SHORT_SHADOWS = (195, 197, 199)
SHORT_DARK = 30

HELD_FIRST_ROW = 30
HELD_EVEN_X0 = 20
HELD_ODD_X0 = 100

GAP_FIRST_ROW = 199
GAP_FIRST_X0 = 150
GAP_LINES = 46

# cases with registers of their own and the shared cascade, left out of the tuning
OWN_REGISTERS = {
    "line_wrap": (909, case_line_wrap, dict(dark_thresh=40, edge_thresh=150, sym_max=0xFFFFF, cascade_len=0)),
    "busy_idle": (1010, case_busy_idle, dict(dark_thresh=40, edge_thresh=100, sym_max=0xFFFFF, cascade_len=0)),
    "short_rows": (1111, case_short_rows, dict(dark_thresh=40, edge_thresh=100, sym_max=0xFFFFF, cascade_len=0)),
    "held_frame": (1212, case_held_frame,
                   dict(dark_thresh=40, edge_thresh=100, sym_max=0xFFFFF, cascade_len=0)),
    "short_gap": (1313, case_short_gap, dict(dark_thresh=40, edge_thresh=100, sym_max=0xFFFFF, cascade_len=0)),
}


# Cascade

def features(boxes):
    """Padded integral images and norms of the tuning boxes."""
    padded = np.zeros((len(boxes), 17, 33), dtype=np.int64)
    norms = np.zeros(len(boxes), dtype=np.int64)
    for index, q in enumerate(boxes):
        padded[index, 1:, 1:] = vm.integral(q)
        norms[index] = vm.norm(q)
    return padded, norms


def rect_sums(padded, x, y, width_minus_1, height_minus_1):
    x1 = min(x + width_minus_1, 31)
    y1 = min(y + height_minus_1, 15)
    return (padded[:, y1 + 1, x1 + 1] - padded[:, y, x1 + 1]
            - padded[:, y1 + 1, x] + padded[:, y, x]) & 0xFFFF


def random_entry(rng, padded, norms):
    kind = rng.random()
    if kind < 0.5:
        # two halves of one region, B weighted twice
        x = int(rng.integers(0, 30))
        y = int(rng.integers(0, 14))
        width = int(rng.integers(2, 33 - x)) & ~1 or 2
        height = int(rng.integers(2, 17 - y))
        a = (x, y, width - 1, height - 1)
        if rng.random() < 0.5:
            b = (x, y, width // 2 - 1, height - 1)
        else:
            b = (x, y, width - 1, max(height // 2, 1) - 1)
        shift = 1
    elif kind < 0.97:
        # free rectangles, some reaching past column 31 or row 15
        a = (int(rng.integers(0, 32)), int(rng.integers(0, 16)), int(rng.integers(0, 32)), int(rng.integers(0, 16)))
        b = (int(rng.integers(0, 32)), int(rng.integers(0, 16)), int(rng.integers(0, 32)), int(rng.integers(0, 16)))
        shift = int(rng.integers(0, 4))
    else:
        # equal rectangles give f = 0 against thr = 0, which takes vote_hi
        a = b = (int(rng.integers(0, 32)), int(rng.integers(0, 16)), int(rng.integers(0, 32)), int(rng.integers(0, 16)))
        shift = 0

    f = rect_sums(padded, *a) - (rect_sums(padded, *b) << shift)
    if a == b:
        t = 0
    else:
        ratio = (4 * f) / norms
        t = int(np.clip(np.round(np.quantile(ratio, rng.uniform(0.15, 0.85))), -1024, 1023))
    thr = (t * norms) >> 2
    vote_lo = int(rng.integers(-24, 25))
    vote_hi = int(rng.integers(-24, 25))
    entry = vm.Entry(0, a[0], a[1], a[2], a[3], b[0], b[1], b[2], b[3], shift, t, vote_lo, vote_hi)
    return entry, f < thr


def stage_pass_target(stage):
    return 0.90 if stage < 4 else 0.98


def weighted_quantile(values, weights, fraction):
    order = np.argsort(values, kind="stable")
    cumulative = np.cumsum(weights[order])
    index = int(np.searchsorted(cumulative, fraction * cumulative[-1]))
    return values[order][min(index, len(values) - 1)]


def build_cascade(rng, boxes, weights):
    padded, norms = features(boxes)

    # split 512 entries into stages, short stages first
    sizes = [int(rng.integers(8, 13)) for _ in range(4)]
    remaining = vm.CASCADE_ENTRIES - sum(sizes)
    later = STAGE_COUNT - len(sizes)
    cuts = np.sort(rng.choice(np.arange(1, remaining), size=later - 1, replace=False))
    sizes += list(np.diff(np.concatenate([[0], cuts, [remaining]])).astype(int))

    entries = []
    alive = np.ones(len(boxes), dtype=bool)
    for stage, size in enumerate(sizes):
        stage_entries = []
        sums = np.zeros(len(boxes), dtype=np.int64)
        for _ in range(size):
            entry, below = random_entry(rng, padded, norms)
            stage_entries.append(entry)
            sums += np.where(below, entry.vote_lo, entry.vote_hi)

        # shift every vote of the stage so that the target share of survivors passes
        wanted = stage_pass_target(stage)
        bias_total = 0
        if alive.any():
            bias_total = -int(weighted_quantile(sums[alive], weights[alive], 1.0 - wanted))
        shares = [bias_total // size + (1 if index < bias_total % size else 0) for index in range(size)]
        tuned = []
        for index, (entry, share) in enumerate(zip(stage_entries, shares)):
            entry = entry._replace(vote_lo=int(np.clip(entry.vote_lo + share, -64, 63)),
                                   vote_hi=int(np.clip(entry.vote_hi + share, -64, 63)),
                                   last=int(index == size - 1))
            tuned.append(entry)
        entries += tuned

        sums = np.zeros(len(boxes), dtype=np.int64)
        for entry in tuned:
            f = rect_sums(padded, entry.ax, entry.ay, entry.aw, entry.ah) \
                - (rect_sums(padded, entry.bx, entry.by, entry.bw, entry.bh) << entry.shift)
            sums += np.where(f < (entry.t * norms) >> 2, entry.vote_lo, entry.vote_hi)
        alive &= sums >= 0

    assert len(entries) == vm.CASCADE_ENTRIES
    return entries


def long_stage_cascade(patches, entries):
    """One stage of LONG_STAGE equal entries and a stage of one entry ahead of the shared cascade,
    and the length to use."""
    padded, norms = features(patches)

    # compare the right half with the left, threshold at the 30th percentile
    a = (16, 0, 15, 15)
    b = (0, 0, 15, 15)
    f = rect_sums(padded, *a) - rect_sums(padded, *b)
    t = int(np.round(np.quantile(4 * f / norms, 0.3)))
    below = f < (t * norms) >> 2
    if below.all() or not below.any():
        raise SystemExit("gen_cases: the long stage does not split the boxes")
    head = [vm.Entry(int(index == LONG_STAGE - 1), *a, *b, 0, t, -64, 63) for index in range(LONG_STAGE)]
    head.append(vm.Entry(1, *a, *b, 0, t, 0, 0))
    cascade = head + list(entries[:vm.CASCADE_ENTRIES - len(head)])

    # Bit 14 of the stage sums +18900 and -19200 differs from their sign bit.
    for total in (LONG_STAGE * 63, LONG_STAGE * -64):
        if (total >> 14) & 1 == (total >> 15) & 1 or abs(total) >= 1 << 15:
            raise SystemExit("gen_cases: the long stage sum %d does not reach past 2^14" % total)

    # shortest length whose last stage passes two boxes and rejects two
    integrals = [vm.integral(q) for q in patches]
    norm_values = [vm.norm(q) for q in patches]
    for length in range(len(head) + 1, vm.CASCADE_ENTRIES + 1):
        stage_count = sum(e.last for e in cascade[:length - 1]) + 1
        results = [vm.cascade(ii, n, cascade, length) for ii, n in zip(integrals, norm_values)]
        passed = sum(r.passed for r in results)
        last_rejected = sum(not r.passed and r.stages == stage_count - 1 for r in results)
        if passed >= 2 and last_rejected >= 2:
            return cascade, length
    raise SystemExit("gen_cases: no length of the long-stage cascade ends with passes and rejections")


# Output

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def histogram_text(results):
    histogram = vm.stage_histogram(results)
    passed = ", ".join("%d:%d" % (key, histogram[key]) for key in sorted(histogram) if key >= 0)
    rejected = ", ".join("%d:%d" % (-1 - key, histogram[key]) for key in sorted(histogram) if key < 0)
    return "passed all (stages:count) %s | rejected after (stages:count) %s" % (passed or "-", rejected or "-")


README_HEAD = """\
.. Generated by model/gen_cases.py. Edit the generator, not this file.

Test cases
==========

Each folder holds one case of the top-level testbench. The pixel stream
starts right after the reset that precedes it, and the records come from the
reference model (``model/vdet_model.py``) in proposal order. The testbench
matches records by frame, y, x0 and w, because the order between engines is
not fixed. You can regenerate the cases and check them against a fresh run
of the model with these commands::

    python3 model/gen_cases.py
    python3 model/vdet_model.py --quiet tests/cases/*/

Files
-----

Every line of a ``.hex`` file is one value in hexadecimal.

=============  ==============================================================
file           contents
=============  ==============================================================
pixels.hex     one line per ``pix_clk`` cycle, 3 digits. 400 is an idle
               cycle. Otherwise bit 9 is ``pix_frame_start``, bit 8
               ``pix_line_start`` and bits 7:0 ``pix_data``.
cascade.hex    512 cascade entries of 16 digits, entry 0 first
regs.hex       DARK_THRESH, EDGE_THRESH, SYM_MAX and CASCADE_LEN, 8 digits
expected.hex   one 64-bit record per proposed box, 16 digits
counts.hex     frame starts, proposed boxes and frames with a geometry
               error, 8 digits
=============  ==============================================================

Scenes and registers
--------------------

The scenes are a grey road with mild noise and vehicles painted as
rectangles. Each vehicle has a dark outline and a bright rim at both sides,
which build up the column edge projection, and a dark shadow band directly
under it in the same columns, so the first row of the shadow proposes the
box. Vehicles 64 columns wide are drawn in patch coordinates with a partly
mirrored body, which gives half-widths above 0.

Every case except long_stage holds the same cascade of %(stages)d stages over
512 entries. Its thresholds and votes are tuned on the boxes of the other
cases, so that a share of the boxes passes every stage and the others are
rejected early or late. The registers are the same in every case except
``CASCADE_LEN``, apart from line_wrap, busy_idle, short_rows, held_frame and
short_gap, which give their own below:

=============  ========
register       value
=============  ========
DARK_THRESH    %(dark)d
EDGE_THRESH    %(edge)d
SYM_MAX        %(sym)d
=============  ========

Summary
-------

============  ======  =========  =========  =======  ============  ===========
case          frames  proposals  geometry   vehicle  cascade pass  CASCADE_LEN
                                 errors
============  ======  =========  =========  =======  ============  ===========
%(table)s
============  ======  =========  =========  =======  ============  ===========

Cases
-----
"""

DESCRIPTIONS = {
    "frames": """\
Two frames with 12 vehicles each, of widths 12 to 64, a mix of symmetric
bodies and bodies with asymmetric clutter, so some records have the vehicle
bit set and some do not. Each frame also contains runs that must not propose
a box: a dark stain without edges, a run narrower than 12 columns, a truck
shadow wider than 64 columns and a vehicle with a weak side. The vehicles are
packed into the top rows and each frame stops after 78 rows, so frame 1
counts as a geometry error. The first frame start carries the line-start bit
as well, the second does not. Rows are followed by 4 idle cycles. Used by the
frames run.""",
    "workload": """\
The sustained workload. Narrow vehicles (12 to 18 columns) stacked in lanes
from the top, each with a one-row shadow every 3 to 6 rows, give over 200
boxes in the 72 rows that are streamed, with no two runs of adjacent rows in
one lane. Pixels arrive on every cycle. The box queue stays full, so the
testbench expects drops, and a share of the boxes passes every stage. Used by
the workload and backpressure runs.""",
    "edges": """\
Frame geometry and borders. A few pixels come before the first frame start
and are ignored. Frame 1 is complete. It has boxes whose top row is row 0,
runs one row too high to be proposed, and two boxes on shadow row 199, and it
is followed back to back by frame 2. Frame 2 contains a long row of 332
pixels (row 20), a missing line start (row 30, so every later row arrives one
row early) and a short row of 296 pixels whose last run is closed by the end
of the row (row 45 as received), and it stops after 50 rows. Frame 3 holds a
single row, so a geometry error is counted for frame 2 alone.
``CASCADE_LEN`` is 1023, which acts as 512. Used by the edges and reset_min
runs.""",
    "contention": """\
Rows of 4 to 10 vehicles that share one shadow row, so their boxes are
dispatched together and read the same line-store banks while the packer
writes. One group has eight boxes of the same width, so all of them read the
same lines. The first frame has about 2% idle cycles among its pixels. Each
frame stops 4 rows below its last group. Used by the contention run.""",
    "proj_init": """\
Frame 1 ends with strong vertical edges in its last 30 rows and has no
shadow below them. Frame 2 has dark runs under the same columns in its first
rows, placed at the highest row that may propose. The generator checks that
the same rows streamed as a continuation of frame 1 would propose every one
of them, and none of them appears in ``expected.hex``. Frame 1 also has a box
near the top, which must not depend on the power-up contents of the
projection memory. Used by the proj_init run.""",
    "cascade": """\
One frame with six vehicles, used while the cascade is rewritten and
reloaded. ``CASCADE_LEN`` is 100, and the generator checks that entry 99
has no last bit, so the last stage ends there without it. Used by the
cascade_write and axi_reset_toggle runs.""",
    "resets": """\
Two short frames with six and five vehicles, used by the resets, enable and
axi runs, which replay them around each reset.""",
    "long_stage": """\
One frame with ten narrow vehicles in its top 25 rows and a cascade of its
own. Its first stage holds 300 equal entries that compare the right half of
the patch with the left and vote -64 or +63, so the boxes below the
threshold end the stage at -19200 and are rejected, and the others reach
+18900. Both sums lie beyond 2^14, so every bit of the stage sum counts. The
second stage is a single entry that votes 0, which a rejected box must never
reach, because its decision would follow one cycle after the rejection. The
shared cascade follows from its entry 0, and ``CASCADE_LEN`` is the shortest
that passes two boxes and rejects two in the last stage. Used by the
cascade_write run.""",
    "line_wrap": """\
The line counter across 65,536. The stream first brings the counter to
65,515 with 328 frames of lines of one pixel (327 frames of 200 lines and
one of 115), which are legal frames with geometry errors and propose
nothing. A frame of 40 rows of texture (60 to 255) follows at once, with
three vehicles. The rows of the w 24 box (shadow row 14) come before line
65,536, and those of the w 48 box (shadow row 30) and the w 64 box (shadow
row 36) lie on both sides of it. A frame start closes that frame. Pixels
arrive on every cycle. ``DARK_THRESH`` is 40, ``EDGE_THRESH`` 150,
``SYM_MAX`` 0xFFFFF and ``CASCADE_LEN`` 0. Used by the second part of the
proj_init run.""",
    "busy_idle": """\
One frame of 40 rows of texture (60 to 255) with a dark run (value 25) 12
to 41 columns wide on every row from row 8, each under columns that are not
dark. With detection on, 29 of the runs would propose a box, and
``expected.hex`` holds their records. ``DARK_THRESH`` is 40,
``EDGE_THRESH`` 100, ``SYM_MAX`` 0xFFFFF and ``CASCADE_LEN`` 0. Used by the
second part of the cascade_write run, which streams it with detection off.""",
    "short_rows": """\
Frame 1 has 200 whole rows of texture (150 to 255). Rows 195, 197 and 199
each hold eight dark runs (value 30) 12 to 14 columns wide at x0 = 2, 17,
32, ..., 107, under pixels of 255, which give 24 boxes. Frame 2 follows at
once with 200 rows of 8 to 24 pixels and no idle cycle, so its lines pass
while the last boxes of frame 1 are still read. It proposes nothing.
``DARK_THRESH`` is 40, ``EDGE_THRESH`` 100, ``SYM_MAX`` 0xFFFFF and
``CASCADE_LEN`` 0. Used by the second part of the edges run, which allows
the last boxes to go stale.""",
    "held_frame": """\
One whole frame of texture (150 to 255) with pixels on every cycle and no
idle cycle between rows. Every row from row 30 holds one dark run (value 30)
40 to 59 columns wide, under pixels of 255, at x0 = 20 to 59 on even rows
and 100 to 139 on odd rows. No run lies under a dark column of the row
above, so each of the 170 runs proposes a box. ``DARK_THRESH`` is 40,
``EDGE_THRESH`` 100, ``SYM_MAX`` 0xFFFFF and ``CASCADE_LEN`` 0. Used by the
second part of the backpressure run, which holds ``res_ready`` low until
row 150 starts.""",
    "short_gap": """\
Frame 1 is a whole frame of texture (60 to 255) with one dark run (value 30,
under pixels of 255) of 12 columns at x0 = 150 on row 199. Frame 2 follows
at once with a frame start and 46 line starts, each a row of one pixel, so
row 0 of frame 3 takes the slot of frame 1's row 199. Frame 3 is a whole
frame of texture with nine runs at x0 = 4, 39, 74, ..., 284, of 12, 14 and
16 columns in turn on rows 5, 6 and 7, so every box starts at row 0. The
generator checks that each box of frame 3 would give another record if its
row 0 held frame 1's row 199. ``DARK_THRESH`` is 40, ``EDGE_THRESH`` 100,
``SYM_MAX`` 0xFFFFF and ``CASCADE_LEN`` 0. Used by the second part of the
contention run.""",
}


def scan_scene(name, words, intended, regs):
    front = vm.FrontEnd(regs).run(words)
    proposed = [tuple(p) for p in front.proposals]
    missing = [box for box in intended if box not in proposed]
    extra = [box for box in proposed if box not in intended]
    print("scene %-10s %6d cycles, %3d frames, %4d proposals (%d intended, %d missing, %d extra)"
          % (name, len(words), front.frame, len(proposed), len(intended), len(missing), len(extra)))
    for box in missing:
        print("  missing %s" % (box,))
    for box in extra:
        print("  extra %s" % (box,))
    if missing or extra:
        raise SystemExit("gen_cases: scene %s does not propose the intended boxes" % name)
    return front


def write_case(out_dir, name, words, regs, entries, rows):
    front, results = vm.run_stream(words, regs, entries)
    failures = 0
    incomplete = [r.proposal for r in results if not r.complete]
    if incomplete:
        print("  case %s: boxes sample unwritten words: %s" % (name, incomplete))
        failures += 1

    case_dir = os.path.join(out_dir, name)
    os.makedirs(case_dir, exist_ok=True)
    write_hex(os.path.join(case_dir, "pixels.hex"), words, 3)
    write_hex(os.path.join(case_dir, "cascade.hex"), [vm.encode_entry(e) for e in entries], 16)
    write_hex(os.path.join(case_dir, "regs.hex"), regs, 8)
    write_hex(os.path.join(case_dir, "expected.hex"), [r.record for r in results], 8 * 2)
    write_hex(os.path.join(case_dir, "counts.hex"), vm.counts(front), 8)

    vehicles = sum(1 for r in results if r.vehicle)
    passes = sum(1 for r in results if r.cascade.passed)
    print("case %-10s frames=%d proposals=%d geometry_errors=%d vehicle=%d cascade_pass=%d"
          % (name, front.frame, len(results), front.geometry_errors, vehicles, passes))
    print("  %s" % histogram_text(results))
    rows.append("%-12s  %6d  %9d  %9d  %7d  %12d  %11d"
                % (name, front.frame, len(results), front.geometry_errors, vehicles, passes,
                   regs.cascade_len))
    return failures


def generate(out_dir, only=None):
    regs_base = dict(dark_thresh=DARK_THRESH, edge_thresh=EDGE_THRESH, sym_max=0xFFFFF)
    scan_regs = vm.make_regs(cascade_len=0, **regs_base)

    # scenes and proposals
    scenes = {}
    for name, (seed, builder, cascade_len) in CASES.items():
        rng = np.random.default_rng(seed)
        words, intended = builder(rng)
        front = scan_scene(name, words, intended, scan_regs)
        scenes[name] = (words, intended, front, cascade_len)

    # cascade and SYM_MAX from the tuning scenes
    # The workload has ten times the boxes of all other scenes together, so
    # both groups get half of the weight to keep the other cases mixed too.
    patches = []
    symmetry = []
    group = []
    for name, scene in scenes.items():
        if name in OWN_CASCADE:
            continue
        front = scene[2]
        for p in front.proposals:
            q = vm.patch(front.images[p.frame], p.x0, p.w, p.y)
            patches.append(q)
            symmetry.append(vm.sweep(q).sym_score)
            group.append(name == "workload")
    group = np.array(group)
    weights = np.where(group, 0.5 / group.sum(), 0.5 / (~group).sum())
    print("tuning cascade on %d boxes of all scenes" % len(patches))
    entries = build_cascade(np.random.default_rng(CASCADE_SEED), patches, weights)
    sym_max = int(weighted_quantile(np.array(symmetry), weights, SYM_PERCENTILE / 100))
    print("  SYM_MAX %d" % sym_max)

    # The cascade case must end its last stage on an entry without the last bit
    cascade_len = CASES["cascade"][2]
    if entries[cascade_len - 1].last:
        raise SystemExit("gen_cases: entry %d of the cascade ends a stage" % (cascade_len - 1))

    # own cascade of the long-stage case
    cascades = {name: entries for name in scenes}
    words, intended, front, _ = scenes["long_stage"]
    patches = [vm.patch(front.images[p.frame], p.x0, p.w, p.y) for p in front.proposals]
    cascades["long_stage"], length = long_stage_cascade(patches, entries)
    scenes["long_stage"] = (words, intended, front, length)
    print("  long_stage: %d entries in stage 1, CASCADE_LEN %d" % (LONG_STAGE, length))

    # records
    rows = []
    failures = 0
    for name, (words, intended, front, cascade_len) in scenes.items():
        if only and name not in only:
            continue
        regs = vm.make_regs(dark_thresh=DARK_THRESH, edge_thresh=EDGE_THRESH, sym_max=sym_max,
                            cascade_len=cascade_len)
        failures += write_case(out_dir, name, words, regs, cascades[name], rows)

    # cases with registers of their own
    for name, (seed, builder, settings) in OWN_REGISTERS.items():
        if only and name not in only:
            continue
        words, intended = builder(np.random.default_rng(seed))
        regs = vm.make_regs(**settings)
        scan_scene(name, words, intended, regs)
        if name == "short_gap":
            check_short_gap()
        failures += write_case(out_dir, name, words, regs, entries, rows)

    if not only:
        stages = sum(e.last for e in entries)
        text = README_HEAD % dict(stages=stages, dark=DARK_THRESH, edge=EDGE_THRESH, sym=sym_max,
                                  table="\n".join(rows))
        for name in list(CASES) + list(OWN_REGISTERS):
            text += "\n%s\n%s\n\n%s\n" % (name, "~" * len(name), DESCRIPTIONS[name])
        with open(os.path.join(out_dir, "README.rst"), "w") as handle:
            handle.write(text)
    return failures


def main():
    parser = argparse.ArgumentParser(description="write the Narrows-VDET test cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="folder of the cases")
    parser.add_argument("--only", nargs="*", help="write only these cases (README.rst is left alone)")
    args = parser.parse_args()
    return 1 if generate(args.out, args.only) else 0


if __name__ == "__main__":
    sys.exit(main())
