# ============================================================================
# srs_model.py : bit-exact reference model of Macaw-SRS
# ============================================================================

import re
from pathlib import Path

CANDIDATES = 64
BLOCK      = 8
GROUPS     = 16
MAX_TILES  = 8
DY_RANGE   = (-8, 8)
DX_RANGE   = (-64, 63)

# Padding of a clamped row, wide enough for dx + k + j at any E up to 5
ROW_PAD    = 80

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "srs_pkg.sv"


# ============================================================================
# Sizes and offset tables
# ============================================================================

def package_engines(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+ENGINES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no ENGINES in {path}")
    return int(match.group(1))


def pass_count(engines):
    return -(-CANDIDATES // engines)


def default_offsets(engines):
    passes = pass_count(engines)
    half = (passes + 1) // 2
    return [(-8 if p < half else 8, -16 + engines * (p % half)) for p in range(passes)]


def offset_word(dy, dx):
    return ((dx & 0x7F) << 8) | (dy & 0x1F)


def offset_fields(word):
    dy = word & 0x1F
    dx = (word >> 8) & 0x7F
    dy = dy - 32 if dy & 0x10 else dy
    dx = dx - 128 if dx & 0x40 else dx
    return dy, dx


def offset_in_range(dy, dx):
    return DY_RANGE[0] <= dy <= DY_RANGE[1] and DX_RANGE[0] <= dx <= DX_RANGE[1]


class Config:
    """Swath width and offset table as held in one swath queue entry."""

    def __init__(self, width, offsets):
        if width not in (512, 1024):
            raise ValueError(f"width {width}")
        for dy, dx in offsets:
            if not offset_in_range(dy, dx):
                raise ValueError(f"offset ({dy}, {dx}) out of range")
        self.width = width
        self.offsets = list(offsets)

    @property
    def tiles(self):
        return self.width // 128

    def control_word(self):
        return 1 if self.width == 512 else 0

    def offset_words(self):
        return [offset_word(dy, dx) for dy, dx in self.offsets]

    def __eq__(self, other):
        return self.width == other.width and self.offsets == other.offsets

    def __repr__(self):
        return f"Config({self.width}, {self.offsets})"


def default_config(engines):
    return Config(1024, default_offsets(engines))


# ============================================================================
# Block search
# ============================================================================

class Swath:
    """Pixels of one swath, rows top first, with edge clamping."""

    def __init__(self, config, rows):
        width = config.width
        if not rows or len(rows) % BLOCK:
            raise ValueError(f"swath of {len(rows)} rows")
        for row in rows:
            if len(row) != width:
                raise ValueError("row width differs from the configuration")
        self.config = config
        self.rows = [list(row) for row in rows]
        self.width = width
        self.height = len(rows)
        self.padded = [[row[0]] * ROW_PAD + list(row) + [row[-1]] * ROW_PAD for row in rows]

    @property
    def block_rows(self):
        return self.height // BLOCK

    def pixel(self, x, y):
        x = min(max(x, 0), self.width - 1)
        y = min(max(y, 0), self.height - 1)
        return self.rows[y][x]

    def segment(self, x, y, length=BLOCK):
        row = self.padded[min(max(y, 0), self.height - 1)]
        return row[x + ROW_PAD:x + ROW_PAD + length]


class BlockResult:
    def __init__(self, test, patches, scores, winners, residual):
        self.test = test
        self.patches = patches
        self.scores = scores
        self.winners = winners
        self.residual = residual


def search_block(swath, engines, block_row, block_column):
    """Scores every candidate of one test block and forms its residual."""
    config = swath.config
    xt = BLOCK * block_column
    y0 = BLOCK * block_row
    test = [swath.segment(xt, y0 + i) for i in range(BLOCK)]

    # Candidate scores
    scores = []
    patches = {}
    for p, (dy, dx) in enumerate(config.offsets):
        rows = [swath.segment(xt + dx, y0 + dy + i, BLOCK + engines - 1) for i in range(BLOCK)]
        for k in range(engines):
            c = p * engines + k
            if c >= CANDIDATES:
                break
            patch = [row[k:k + BLOCK] for row in rows]
            ssd = 0
            for test_row, patch_row in zip(test, patch):
                ssd += sum((a - b) * (a - b) for a, b in zip(test_row, patch_row))
            scores.append((ssd, c))
            patches[c] = patch

    # Best four, ties to the lower candidate
    winners = sorted(scores)[:4]
    residual = block_residual(test, [patches[c] for _, c in winners])
    return BlockResult(test, patches, scores, winners, residual)


def block_residual(test, selected):
    residual = []
    for i in range(BLOCK):
        line = []
        for j in range(BLOCK):
            total = sum(patch[i][j] for patch in selected)
            line.append(test[i][j] - (total + 2) // 4)
        residual.append(line)
    return residual


# ============================================================================
# Residual stream
# ============================================================================

def pack_residuals(values):
    word = 0
    for j, value in enumerate(values):
        if not -255 <= value <= 255:
            raise ValueError(f"residual {value} out of range")
        word |= (value & 0x1FF) << (9 * j)
    return word


def unpack_residuals(word):
    values = []
    for j in range(BLOCK):
        value = (word >> (9 * j)) & 0x1FF
        values.append(value - 512 if value & 0x100 else value)
    return values


class Beat:
    def __init__(self, data, user, last):
        self.data = data
        self.user = user
        self.last = last

    def __eq__(self, other):
        return (self.data, self.user, self.last) == (other.data, other.user, other.last)

    def __repr__(self):
        return f"Beat({self.data:#x}, user={self.user}, last={self.last})"


def swath_results(swath, engines):
    """Block results indexed [block_row][block_column]."""
    columns = swath.width // BLOCK
    return [[search_block(swath, engines, r, b) for b in range(columns)]
            for r in range(swath.block_rows)]


def swath_beats(swath, engines, results=None):
    """Residual beats of a swath in stream order."""
    if results is None:
        results = swath_results(swath, engines)
    tiles = swath.config.tiles
    beats = []
    for r in range(swath.block_rows):
        for g in range(GROUPS):
            for i in range(BLOCK):
                for t in range(tiles):
                    block = results[r][g * tiles + t]
                    beats.append(Beat(pack_residuals(block.residual[i]), 0, 0))
    beats[0].user = 1
    beats[-1].last = 1
    return beats


# ============================================================================
# Pixel input and framing
# ============================================================================

FLAG_DROP     = 1 << 8
FLAG_USER_ERR = 1 << 9
FLAG_LAST_ERR = 1 << 10


def pack_pixels(pixels):
    word = 0
    for i, value in enumerate(pixels):
        word |= (value & 0xFF) << (8 * i)
    return word


def unpack_pixels(word):
    return [(word >> (8 * i)) & 0xFF for i in range(4)]


def swath_input(rows):
    """Input beats (data, user, last) of a well-formed swath."""
    beats = []
    for row in rows:
        for n in range(0, len(row), 4):
            beats.append([pack_pixels(row[n:n + 4]), 0, 0])
    beats[0][1] = 1
    beats[-1][2] = 1
    return beats


class Ingest:
    """Framing of the pixel input, one beat at a time.

    A swath opens at a beat with tuser while idle and takes the configuration
    then in the clk-domain copy. It closes at tlast on the last beat of a block
    row. The model keeps the sticky STATUS flags.
    """

    def __init__(self):
        self.flags = 0
        self.config = None
        self.pixels = None

    @property
    def open(self):
        return self.config is not None

    def beat(self, data, user, last, config):
        """Takes one accepted beat and returns a closed Swath or None."""
        if not self.open:
            if not user:
                self.flags |= FLAG_DROP
                return None
            self.config = config
            self.pixels = []
        elif user:
            self.flags |= FLAG_USER_ERR

        self.pixels.extend(unpack_pixels(data))
        block_row_pixels = BLOCK * self.config.width
        if last:
            if len(self.pixels) % block_row_pixels:
                self.flags |= FLAG_LAST_ERR
            else:
                width = self.config.width
                rows = [self.pixels[n:n + width] for n in range(0, len(self.pixels), width)]
                swath = Swath(self.config, rows)
                self.config = None
                self.pixels = None
                return swath
        return None

    def clear(self):
        self.flags = 0

    def reset(self):
        self.config = None
        self.pixels = None
