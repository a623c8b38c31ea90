#!/usr/bin/env python3
"""Narrows-VDET reference model"""

import argparse
import math
import os
import sys
from collections import namedtuple

import numpy as np

WIDTH = 320
HEIGHT = 200
WORD_PIXELS = 8
PATCH_COLUMNS = 64
PATCH_ROWS = 32
CASCADE_ENTRIES = 512
STAGES_MAX = 63
R_TABLE = (840, 420, 280, 210, 168, 140, 120, 105)
IDLE = 0x400

Regs = namedtuple("Regs", "dark_thresh edge_thresh sym_max cascade_len")
Proposal = namedtuple("Proposal", "frame y x0 w")
Entry = namedtuple("Entry", "last ax ay aw ah bx by bw bh shift t vote_lo vote_hi")
Sweep = namedtuple("Sweep", "edges G D m a N k_star axis half_width sym_score")
Moments = namedtuple("Moments", "S1 S2 mean ex2 var norm")
CascadeResult = namedtuple("CascadeResult", "passed stages trace")
Vote = namedtuple("Vote", "index sa sb f thr vote stage_sum stage_end")
BoxResult = namedtuple("BoxResult", "proposal record sweep moments cascade vehicle complete")


def make_regs(dark_thresh=40, edge_thresh=600, sym_max=0xFFFFF, cascade_len=0):
    # keep only the implemented register bits
    return Regs(dark_thresh & 0xFF, edge_thresh & 0xFFFF, sym_max & 0xFFFFF,
                cascade_len & 0x3FF)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_entry(word):
    return Entry(
        last=(word >> 63) & 1,
        ax=(word >> 58) & 0x1F,
        ay=(word >> 54) & 0xF,
        aw=(word >> 49) & 0x1F,
        ah=(word >> 45) & 0xF,
        bx=(word >> 40) & 0x1F,
        by=(word >> 36) & 0xF,
        bw=(word >> 31) & 0x1F,
        bh=(word >> 27) & 0xF,
        shift=(word >> 25) & 0x3,
        t=signed(word >> 14, 11),
        vote_lo=signed(word >> 7, 7),
        vote_hi=signed(word, 7),
    )


def encode_entry(entry):
    return ((entry.last & 1) << 63 | (entry.ax & 0x1F) << 58 | (entry.ay & 0xF) << 54
            | (entry.aw & 0x1F) << 49 | (entry.ah & 0xF) << 45
            | (entry.bx & 0x1F) << 40 | (entry.by & 0xF) << 36
            | (entry.bw & 0x1F) << 31 | (entry.bh & 0xF) << 27
            | (entry.shift & 0x3) << 25 | (entry.t & 0x7FF) << 14
            | (entry.vote_lo & 0x7F) << 7 | (entry.vote_hi & 0x7F))


# Pixel front end, projection and shadow search

class FrontEnd:
    def __init__(self, regs, proj=None):
        self.regs = regs
        self.proj = np.zeros(WIDTH, dtype=np.int64) if proj is None else np.array(proj, dtype=np.int64)
        self.frame = 0
        self.started = False
        self.row = 0
        self.pixels = []
        self.frame_error = False
        self.geometry_errors = 0
        self.prev_dark = np.zeros(WIDTH, dtype=bool)
        self.proposals = []
        self.images = {}
        self.written = {}
        self.first_error = {}

    def push(self, word):
        # take a pixels.hex word, or None or (frame_start, line_start, pixel)
        if word is None:
            return
        if isinstance(word, tuple):
            frame_start, line_start, pixel = int(word[0]), int(word[1]), word[2] & 0xFF
        elif word & IDLE:
            return
        else:
            frame_start = (word >> 9) & 1
            line_start = (word >> 8) & 1
            pixel = word & 0xFF

        if frame_start:
            if self.started:
                self._end_row()
                self._end_frame()
            self._start_frame()
        elif not self.started:
            return
        elif line_start:
            self._end_row()
            self.row += 1
            self.pixels = []

        self.pixels.append(pixel)
        if self.row >= HEIGHT or len(self.pixels) > WIDTH:
            self._error("pixel dropped at row %d column %d" % (self.row, len(self.pixels) - 1))

    def run(self, words):
        for word in words:
            self.push(word)
        self.finish()
        return self

    def finish(self):
        # A row still open at the end of the stream has not ended, so only a
        # complete row is processed.
        if self.started and self.row < HEIGHT and len(self.pixels) >= WIDTH:
            self._process_row(self.pixels[:WIDTH], self.row)
        self.pixels = []

    def _start_frame(self):
        self.started = True
        self.frame += 1
        self.row = 0
        self.pixels = []
        self.frame_error = False
        self.images[self.frame] = np.zeros((HEIGHT, WIDTH), dtype=np.uint8)
        self.written[self.frame] = np.zeros((HEIGHT, WIDTH), dtype=bool)

    def _error(self, reason):
        if not self.frame_error:
            self.frame_error = True
            self.geometry_errors += 1
            self.first_error[self.frame] = reason

    def _end_frame(self):
        if self.row + 1 != HEIGHT:
            self._error("frame ended after %d rows" % (self.row + 1))

    def _end_row(self):
        if self.row >= HEIGHT:
            return
        if len(self.pixels) != WIDTH:
            self._error("row %d ended with %d pixels" % (self.row, len(self.pixels)))
        self._process_row(self.pixels[:WIDTH], self.row)

    def _process_row(self, pixels, y):
        count = len(pixels)
        if count == 0:
            return
        p = np.array(pixels, dtype=np.int64)

        # store complete line-store words only
        words = count // WORD_PIXELS
        self.images[self.frame][y, :count] = p
        self.written[self.frame][y, :words * WORD_PIXELS] = True

        # Column x is updated when pixel x+1 arrives, column 319 with pixel 319.
        updated = WIDTH if count == WIDTH else count - 1
        if updated <= 0:
            self.prev_dark = np.zeros(WIDTH, dtype=bool)
            return

        # gradient and projection update
        g = np.zeros(updated, dtype=np.int64)
        inner = min(updated, WIDTH - 1)
        if inner > 1:
            g[1:inner] = np.abs(p[2:inner + 1] - p[0:inner - 1])

        if y == 0:
            self.proj[:updated] = g
        else:
            old = self.proj[:updated]
            self.proj[:updated] = old - (old >> 3) + g
        proj = self.proj[:updated]

        # shadow search on the updated columns
        dark = p[:updated] < self.regs.dark_thresh
        previous = self.prev_dark if y > 0 else np.zeros(WIDTH, dtype=bool)
        self._search(y, dark, proj, previous)

        current = np.zeros(WIDTH, dtype=bool)
        current[:updated] = dark
        self.prev_dark = current

    def _search(self, y, dark, proj, previous):
        updated = len(dark)
        x = 0
        while x < updated:
            if not dark[x]:
                x += 1
                continue
            xs = x
            while x + 1 < updated and dark[x + 1]:
                x += 1
            xe = x
            x += 1

            # candidate rules and peak windows
            w = xe - xs + 1
            h = w >> 1
            if not 12 <= w <= 64 or y - h + 1 < 0:
                continue
            if previous[xs:xe + 1].any():
                continue
            left = int(proj[max(xs - 2, 0):min(xs + 3, updated)].max())
            right = int(proj[max(xe - 2, 0):min(xe + 3, updated)].max())
            if left >= self.regs.edge_thresh and right >= self.regs.edge_thresh:
                self.proposals.append(Proposal(self.frame, y, xs, w))


# Verification engine

def patch(image, x0, w, y):
    h = w >> 1
    top = y - h + 1
    u = np.arange(PATCH_COLUMNS)
    v = np.arange(PATCH_ROWS)
    columns = x0 + (((2 * u + 1) * w) >> 7)
    rows = top + (((2 * v + 1) * h) >> 6)
    return np.asarray(image, dtype=np.int64)[np.ix_(rows, columns)]


def patch_coordinates(x0, w, y):
    h = w >> 1
    top = y - h + 1
    columns = [x0 + (((2 * u + 1) * w) >> 7) for u in range(PATCH_COLUMNS)]
    rows = [top + (((2 * v + 1) * h) >> 6) for v in range(PATCH_ROWS)]
    return rows, columns


def edge_rows(q):
    q = np.asarray(q, dtype=np.int64)
    edges = np.zeros_like(q)
    edges[:, 1:PATCH_COLUMNS - 1] = np.abs(q[:, 2:] - q[:, :-2])
    return edges


def sweep(q):
    edges = edge_rows(q)

    # pad so that every c - d and c + d is a valid index
    pad = 32
    padded = np.zeros((PATCH_ROWS, PATCH_COLUMNS + 2 * pad), dtype=np.int64)
    padded[:, pad:pad + PATCH_COLUMNS] = edges
    centre = 16 + np.arange(32)

    per_offset = np.zeros((32, 32), dtype=np.int64)
    for d in range(1, 33):
        diff = np.abs(padded[:, pad + centre - d] - padded[:, pad + centre + d])
        per_offset[d - 1] = diff.sum(axis=0)

    G = per_offset.reshape(8, 4, 32).sum(axis=1).T
    D = np.cumsum(G, axis=1)
    m = D.min(axis=0)
    a = D.argmin(axis=0)
    N = m * np.array(R_TABLE, dtype=np.int64)
    k_star = int(N.argmin())
    return Sweep(edges, G, D, m, a, N, k_star, int(a[k_star]), k_star, int(N[k_star]) >> 8)


def binned(q):
    q = np.asarray(q, dtype=np.int64)
    return (q[0::2, 0::2] + q[0::2, 1::2] + q[1::2, 0::2] + q[1::2, 1::2]) >> 3


def integral(q):
    # indexed [j, i]: row j 0..15, column i 0..31
    return np.cumsum(np.cumsum(binned(q), axis=0), axis=1) & 0xFFFF


def moments(q):
    q = np.asarray(q, dtype=np.int64)
    s1 = int(q.sum())
    s2 = int((q * q).sum())
    mean = s1 >> 11
    ex2 = s2 >> 11
    var = ex2 - mean * mean
    return Moments(s1, s2, mean, ex2, var, max(math.isqrt(var * 256), 1))


def norm(q):
    return moments(q).norm


def corner(ii, i, j):
    if i < 0 or j < 0:
        return 0
    return int(ii[j, i])


def rect_sum(ii, x, y, width_minus_1, height_minus_1):
    x1 = min(x + width_minus_1, 31)
    y1 = min(y + height_minus_1, 15)
    total = corner(ii, x1, y1) - corner(ii, x - 1, y1) - corner(ii, x1, y - 1) + corner(ii, x - 1, y - 1)
    return total & 0xFFFF


def cascade_length(register):
    return min(register & 0x3FF, CASCADE_ENTRIES)


def cascade(ii, norm_value, entries, cascade_len, trace=False):
    length = cascade_length(cascade_len)
    votes = [] if trace else None
    stage_sum = 0
    stages = 0
    for index in range(length):
        entry = entries[index]
        if not isinstance(entry, Entry):
            entry = decode_entry(entry)
        sa = rect_sum(ii, entry.ax, entry.ay, entry.aw, entry.ah)
        sb = rect_sum(ii, entry.bx, entry.by, entry.bw, entry.bh)
        f = signed(sa - (sb << entry.shift), 21)
        thr = signed((entry.t * norm_value) >> 2, 21)
        vote = entry.vote_lo if f < thr else entry.vote_hi
        stage_sum = signed(stage_sum + vote, 16)
        stage_end = bool(entry.last) or index == length - 1
        if trace:
            votes.append(Vote(index, sa, sb, f, thr, vote, stage_sum, stage_end))
        if stage_end:
            if stage_sum < 0:
                return CascadeResult(False, stages, votes)
            stages = min(stages + 1, STAGES_MAX)
            stage_sum = 0
    return CascadeResult(True, stages, votes)


def record(frame, y, x0, w, vehicle, cascade_pass, stages, axis, half_width, sym_score):
    return ((frame & 0xF) << 60 | (y & 0xFF) << 52 | (x0 & 0x1FF) << 43 | (w & 0x7F) << 36
            | (vehicle & 1) << 35 | (cascade_pass & 1) << 34 | (stages & 0x3F) << 28
            | (axis & 0x1F) << 23 | (half_width & 0x7) << 20 | (sym_score & 0xFFFFF))


def decode_record(word):
    return dict(frame=(word >> 60) & 0xF, y=(word >> 52) & 0xFF, x0=(word >> 43) & 0x1FF,
                w=(word >> 36) & 0x7F, vehicle=(word >> 35) & 1, cascade_pass=(word >> 34) & 1,
                stages=(word >> 28) & 0x3F, axis=(word >> 23) & 0x1F,
                half_width=(word >> 20) & 0x7, sym_score=word & 0xFFFFF)


def evaluate_box(image, proposal, entries, regs, written=None, trace=False):
    frame, y, x0, w = proposal
    q = patch(image, x0, w, y)
    complete = True
    if written is not None:
        rows, columns = patch_coordinates(x0, w, y)
        complete = bool(np.asarray(written)[np.ix_(rows, columns)].all())
    swept = sweep(q)
    ii = integral(q)
    stats = moments(q)
    result = cascade(ii, stats.norm, entries, regs.cascade_len, trace)
    vehicle = result.passed and swept.sym_score <= regs.sym_max
    word = record(frame, y, x0, w, int(vehicle), int(result.passed), result.stages,
                  swept.axis, swept.half_width, swept.sym_score)
    return BoxResult(proposal, word, swept, stats, result, vehicle, complete)


# STATUS.boxes lost

LOST_EVENTS = ("core_reset", "axi_reset", "take", "handshake", "drop")

LostResult = namedtuple("LostResult", "reads lost")


def boxes_lost(events, lost=0):
    # Events of one cycle act in the order of LOST_EVENTS, so a drop in the
    # cycle that takes a read's value is left out of the value and kept after
    # the read's clear. The interface allows either outcome, and this is the RTL's.
    for cycle, name in events:
        if name not in LOST_EVENTS:
            raise ValueError("unknown boxes-lost event %r at cycle %d" % (name, cycle))
    ordered = sorted(events, key=lambda event: (event[0], LOST_EVENTS.index(event[1])))

    reads = []
    waiting = None
    after = 0
    for cycle, name in ordered:
        if name == "core_reset":
            lost = 0
            after = 0
        elif name == "axi_reset":
            waiting = None
        elif name == "take":
            if waiting is not None:
                raise ValueError("STATUS read taken at cycle %d while another waits for its handshake" % cycle)
            waiting = lost
            after = 0
            reads.append(lost)
        elif name == "handshake":
            if waiting is None:
                raise ValueError("R handshake at cycle %d without a STATUS read waiting" % cycle)
            if waiting:
                lost = after
            waiting = None
        else:
            lost = 1
            after = 1
    return LostResult(reads, lost)


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(case_dir):
    regs = make_regs(*read_hex(os.path.join(case_dir, "regs.hex"))[:4])
    entries = [decode_entry(word) for word in read_hex(os.path.join(case_dir, "cascade.hex"))]
    if len(entries) != CASCADE_ENTRIES:
        raise ValueError("cascade.hex holds %d entries, not %d" % (len(entries), CASCADE_ENTRIES))
    words = read_hex(os.path.join(case_dir, "pixels.hex"))
    return regs, entries, words


def run_stream(words, regs, entries, proj=None):
    front = FrontEnd(regs, proj).run(words)
    results = [evaluate_box(front.images[p.frame], p, entries, regs, front.written[p.frame])
               for p in front.proposals]
    return front, results


def counts(front):
    return [front.frame, len(front.proposals), front.geometry_errors]


def stage_histogram(results):
    histogram = {}
    for result in results:
        key = result.cascade.stages if result.cascade.passed else -1 - result.cascade.stages
        histogram[key] = histogram.get(key, 0) + 1
    return histogram


def format_result(result):
    p = result.proposal
    return ("F%-2d y=%3d x0=%3d w=%2d  vehicle=%d pass=%d stages=%2d axis=%2d hw=%d sym=%6d  %016x"
            % (p.frame, p.y, p.x0, p.w, result.vehicle, result.cascade.passed,
               result.cascade.stages, result.sweep.axis, result.sweep.half_width,
               result.sweep.sym_score, result.record))


def check_case(case_dir, quiet=False):
    regs, entries, words = read_case(case_dir)
    print("case %s: %d stream cycles, DARK_THRESH=%d EDGE_THRESH=%d SYM_MAX=%d CASCADE_LEN=%d"
          % (case_dir, len(words), regs.dark_thresh, regs.edge_thresh, regs.sym_max, regs.cascade_len))
    front, results = run_stream(words, regs, entries)
    if not quiet:
        for result in results:
            print("  " + format_result(result))
    for frame, reason in sorted(front.first_error.items()):
        print("  geometry error in frame %d: %s" % (frame, reason))

    failures = 0
    for result in results:
        if not result.complete:
            print("  WARNING box %s samples a line-store word that was never written" % (result.proposal,))

    # compare with the stored files
    expected_path = os.path.join(case_dir, "expected.hex")
    counts_path = os.path.join(case_dir, "counts.hex")
    for path in (expected_path, counts_path):
        if not os.path.exists(path):
            print("  MISSING %s" % path)
            failures += 1
    if os.path.exists(expected_path):
        expected = read_hex(expected_path)
        fresh = [result.record for result in results]
        if len(expected) != len(fresh):
            print("  MISMATCH expected.hex holds %d records, the model gives %d" % (len(expected), len(fresh)))
            failures += 1
        for index, (old, new) in enumerate(zip(expected, fresh)):
            if old != new:
                print("  MISMATCH record %d: expected.hex %016x, model %016x" % (index, old, new))
                failures += 1
    if os.path.exists(counts_path):
        stored = read_hex(counts_path)
        if stored != counts(front):
            print("  MISMATCH counts.hex %s, model %s" % (stored, counts(front)))
            failures += 1

    passing = sum(1 for result in results if result.vehicle)
    print("  frames=%d proposals=%d geometry_errors=%d vehicle=%d cascade_pass=%d"
          % (front.frame, len(front.proposals), front.geometry_errors, passing,
             sum(1 for result in results if result.cascade.passed)))
    print("  %s" % ("PASS" if failures == 0 else "FAIL (%d differences)" % failures))
    return failures


# Single-box dump

def read_image(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] in (b"P5", b"P2"):
        fields = []
        position = 2
        while len(fields) < 3:
            while data[position:position + 1].isspace():
                position += 1
            if data[position:position + 1] == b"#":
                while data[position:position + 1] not in (b"\n", b""):
                    position += 1
                continue
            start = position
            while not data[position:position + 1].isspace():
                position += 1
            fields.append(int(data[start:position]))
        width, height, _ = fields
        if data[:2] == b"P5":
            pixels = np.frombuffer(data[position + 1:position + 1 + width * height], dtype=np.uint8)
        else:
            pixels = np.array(data[position:].split(), dtype=np.int64)[:width * height]
        return pixels.reshape(height, width).astype(np.int64)

    # hex text, one image row a line, two digits a pixel with optional spaces
    rows = []
    for line in data.decode().splitlines():
        digits = "".join(line.split())
        if digits:
            rows.append([int(digits[i:i + 2], 16) for i in range(0, len(digits), 2)])
    return np.array(rows, dtype=np.int64)


def write_pgm(path, image):
    image = np.asarray(image, dtype=np.uint8)
    with open(path, "wb") as handle:
        handle.write(b"P5\n%d %d\n255\n" % (image.shape[1], image.shape[0]))
        handle.write(image.tobytes())


def dump_box(image, proposal, entries, regs, out=sys.stdout):
    result = evaluate_box(image, proposal, entries, regs, trace=True)
    frame, y, x0, w = proposal
    h = w >> 1
    rows, columns = patch_coordinates(x0, w, y)
    q = patch(image, x0, w, y)
    swept = result.sweep
    stats = result.moments

    def say(text=""):
        print(text, file=out)

    def table(name, array):
        say(name)
        for index, row in enumerate(np.asarray(array)):
            say("  %2d: %s" % (index, " ".join("%d" % value for value in row)))

    say("box frame=%d y=%d x0=%d w=%d h=%d ytop=%d" % (frame, y, x0, w, h, y - h + 1))
    say("patch columns: %s" % " ".join(map(str, columns)))
    say("patch rows: %s" % " ".join(map(str, rows)))
    table("patch q[v][u] (v = row)", q)
    table("edge rows E[v][u]", swept.edges)
    table("G[a][g] (a = axis)", swept.G)
    table("D[a][k]", swept.D)
    say("per k: m, a(k), N")
    for k in range(8):
        say("  k=%d m=%d a=%d N=%d" % (k, swept.m[k], swept.a[k], swept.N[k]))
    say("k*=%d axis=%d half_width=%d sym_score=%d (SYM_MAX %d)"
        % (swept.k_star, swept.axis, swept.half_width, swept.sym_score, regs.sym_max))
    table("binned b[j][i] (j = row)", binned(q))
    table("integral II[j][i]", integral(q))
    say("S1=%d S2=%d mean=%d ex2=%d var=%d norm=%d"
        % (stats.S1, stats.S2, stats.mean, stats.ex2, stats.var, stats.norm))
    say("cascade (CASCADE_LEN %d): entry SA SB f thr vote stage_sum" % regs.cascade_len)
    for vote in result.cascade.trace:
        say("  %3d %5d %5d %8d %8d %4d %6d%s" % (vote.index, vote.sa, vote.sb, vote.f, vote.thr,
                                                vote.vote, vote.stage_sum,
                                                "  end of stage" if vote.stage_end else ""))
    say("cascade_pass=%d stages=%d vehicle=%d" % (result.cascade.passed, result.cascade.stages,
                                                  result.vehicle))
    say("record %016x" % result.record)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Narrows-VDET reference model")
    parser.add_argument("case_dir", nargs="*", help="case folders to run and check")
    parser.add_argument("--box", nargs=4, metavar=("SOURCE", "X0", "W", "Y"),
                        help="dump one box; SOURCE is a case folder or a frame image (PGM or hex rows)")
    parser.add_argument("--frame", type=int, default=1, help="frame F of the case for --box")
    parser.add_argument("--cascade", help="cascade.hex for --box with an image file")
    parser.add_argument("--regs", help="regs.hex for --box with an image file")
    parser.add_argument("--dump-frames", metavar="DIR", help="write each frame of the case as F.pgm")
    parser.add_argument("--quiet", action="store_true", help="print only the summary of each case")
    args = parser.parse_args(argv)

    if args.box:
        source, x0, w, y = args.box[0], int(args.box[1]), int(args.box[2]), int(args.box[3])
        regs = make_regs()
        entries = [decode_entry(0)] * CASCADE_ENTRIES
        if os.path.isdir(source):
            regs, entries, words = read_case(source)
            front = FrontEnd(regs).run(words)
            image = front.images[args.frame]
        else:
            image = read_image(source)
        if args.regs:
            regs = make_regs(*read_hex(args.regs)[:4])
        if args.cascade:
            entries = [decode_entry(word) for word in read_hex(args.cascade)]
        dump_box(image, Proposal(args.frame, y, x0, w), entries, regs)
        return 0

    if not args.case_dir:
        parser.error("give a case folder or --box")

    failures = 0
    for case_dir in args.case_dir:
        if not os.path.isdir(case_dir):
            print("%s: not a case folder" % case_dir)
            failures += 1
            continue
        if args.dump_frames:
            regs, entries, words = read_case(case_dir)
            front = FrontEnd(regs).run(words)
            os.makedirs(args.dump_frames, exist_ok=True)
            for frame, image in front.images.items():
                write_pgm(os.path.join(args.dump_frames, "%d.pgm" % frame), image)
            print("wrote %d frames to %s" % (len(front.images), args.dump_frames))
        failures += check_case(case_dir, args.quiet)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
