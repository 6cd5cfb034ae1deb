# ============================================================================
# test_model.py : self-tests of the reference model on small cases
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import srs_model as m

ENGINES = 4


def flat_rows(width, values):
    return [[value] * width for value in values]


def table(first, rest, engines=ENGINES):
    return first + [rest] * (m.pass_count(engines) - len(first))


# ============================================================================
# Offset tables
# ============================================================================

def test_default_table_e4():
    offsets = m.default_offsets(4)
    assert len(offsets) == 16
    assert offsets[0] == (-8, -16)
    assert offsets[7] == (-8, 12)
    assert offsets[8] == (8, -16)
    assert offsets[15] == (8, 12)


def test_default_table_e3_e5():
    offsets = m.default_offsets(3)
    assert len(offsets) == 22
    assert offsets[10] == (-8, 14)
    assert offsets[11] == (8, -16)
    offsets = m.default_offsets(5)
    assert len(offsets) == 13
    assert offsets[6] == (-8, 14)
    assert offsets[7] == (8, -16)


def test_offset_word():
    assert m.offset_word(-8, -64) == 0x4018
    assert m.offset_word(8, 63) == 0x3F08
    assert m.offset_fields(0x4018) == (-8, -64)
    assert m.offset_fields(0x3F08) == (8, 63)


# ============================================================================
# Clamping, ties and residuals
# ============================================================================

def test_clamped_segment():
    config = m.Config(1024, m.default_offsets(ENGINES))
    rows = [[(x + 3 * y) % 256 for x in range(1024)] for y in range(8)]
    swath = m.Swath(config, rows)
    assert swath.segment(-3, -5) == [0, 0, 0, 0, 1, 2, 3, 4]
    assert swath.segment(1020, 9) == [(x + 21) % 256 for x in (1020, 1021, 1022, 1023, 1023, 1023, 1023, 1023)]
    assert swath.pixel(-70, 3) == 9
    assert swath.pixel(2000, 100) == (1023 + 21) % 256


def test_clamped_winner_left_edge():
    # Columns 0 to 7 hold 50 and the rest 100. Pass 0 reads far left of the
    # swath, so clamping gives four exact copies of the test block.
    rows = [[50 if x < 8 else 100 for x in range(1024)] for _ in range(8)]
    config = m.Config(1024, table([(0, -64)], (8, 20)))
    swath = m.Swath(config, rows)
    result = m.search_block(swath, ENGINES, 0, 0)
    assert result.winners == [(0, 0), (0, 1), (0, 2), (0, 3)]
    assert result.residual == [[0] * 8] * 8

    # The other passes read 100 and score 64 * 50^2
    assert dict((c, s) for s, c in result.scores)[4] == 64 * 2500


def test_tie_to_lower_candidate():
    # Rows 20, 10 x 6, 31. Offsets dy = +1 and dy = -1 score the same
    # (8 * (100 + 441)) with different pixels, so the lower pass wins.
    rows = flat_rows(1024, [20, 10, 10, 10, 10, 10, 10, 31])
    config = m.Config(1024, table([(1, 0), (-1, 0)], (-8, 0)))
    swath = m.Swath(config, rows)
    result = m.search_block(swath, ENGINES, 0, 5)
    assert [c for _, c in result.winners] == [0, 1, 2, 3]
    assert [s for s, _ in result.winners] == [4328] * 4
    assert [row[0] for row in result.residual] == [10, 0, 0, 0, 0, 0, -21, 0]

    config = m.Config(1024, table([(-1, 0), (1, 0)], (-8, 0)))
    result = m.search_block(m.Swath(config, rows), ENGINES, 0, 5)
    assert [row[0] for row in result.residual] == [0, -10, 0, 0, 0, 0, 0, 21]


def test_residual_by_hand():
    # Test block 200 at column 256, zeros elsewhere except columns 192 to 202.
    # Pass 0 wins, and pixel j sums columns 192+j to 195+j: for j = 0 that is
    # 7 + 6 + 6 + 6 = 25, so R = floor(27 / 4) = 6 and D = 194.
    rows = [[0] * 1024 for _ in range(8)]
    for row in rows:
        row[192:203] = [7, 6, 6, 6, 5, 9, 9, 9, 8, 8, 8]
        row[256:264] = [200] * 8
    config = m.Config(1024, table([(0, -64)], (0, 40)))
    result = m.search_block(m.Swath(config, rows), ENGINES, 0, 32)
    assert sorted(c for _, c in result.winners) == [0, 1, 2, 3]
    assert result.residual[0] == [194, 194, 193, 193, 192, 191, 191, 192]
    assert result.residual[7] == result.residual[0]


def test_flat_image():
    rows = flat_rows(512, [0] * 8)
    config = m.Config(512, m.default_offsets(ENGINES))
    swath = m.Swath(config, rows)
    result = m.search_block(swath, ENGINES, 0, 0)
    assert result.residual == [[0] * 8] * 8


def test_extreme_residuals():
    # A block of 0 in an image of 255 has only candidates of 255, and the
    # inverse image gives the opposite extreme.
    rows = [[255] * 1024 for _ in range(24)]
    for row in rows[8:16]:
        row[64:72] = [0] * 8
    swath = m.Swath(m.Config(1024, m.default_offsets(ENGINES)), rows)
    assert m.search_block(swath, ENGINES, 1, 8).residual[3] == [-255] * 8
    rows = [[255 - value for value in row] for row in rows]
    swath = m.Swath(m.Config(1024, m.default_offsets(ENGINES)), rows)
    assert m.search_block(swath, ENGINES, 1, 8).residual[3] == [255] * 8


def test_disabled_candidates():
    # At E = 3 candidates 64 and 65 of the last pass never count. Pass 21 at
    # dx = -1 would hold the test block itself as candidate 64.
    rows = [[(7 * x + 13 * y) % 256 for x in range(1024)] for y in range(16)]
    offsets = [(8, 30)] * 21 + [(0, -1)]
    swath = m.Swath(m.Config(1024, offsets), rows)
    result = m.search_block(swath, 3, 1, 20)
    numbers = [c for _, c in result.scores]
    assert numbers == list(range(64))
    assert all(c < 64 for _, c in result.winners)


# ============================================================================
# Stream order and framing
# ============================================================================

def test_residual_packing():
    values = [-255, 255, -1, 0, 1, 17, -128, 100]
    word = m.pack_residuals(values)
    assert word & 0x1FF == 0x101
    assert (word >> 18) & 0x1FF == 0x1FF
    assert m.unpack_residuals(word) == values


def test_stream_order_512():
    rows = [[(x // 8) % 256 for x in range(512)] for _ in range(8)]
    swath = m.Swath(m.Config(512, m.default_offsets(ENGINES)), rows)
    results = m.swath_results(swath, ENGINES)
    beats = m.swath_beats(swath, ENGINES, results)
    assert len(beats) == 16 * 32
    assert beats[0].user == 1 and beats[0].last == 0
    assert beats[-1].last == 1 and beats[-1].user == 0

    # Beat 4i+t of group g carries row i of block column 4g+t
    g, i, t = 5, 6, 3
    expected = m.pack_residuals(results[0][4 * g + t].residual[i])
    assert beats[32 * g + 4 * i + t].data == expected


def test_framing():
    config = m.Config(512, m.default_offsets(ENGINES))
    ingest = m.Ingest()
    assert ingest.beat(0x01020304, 0, 0, config) is None
    assert ingest.flags == m.FLAG_DROP

    beats = m.swath_input([[y] * 512 for y in range(8)])
    beats[40][1] = 1
    beats[127][2] = 1
    swaths = [ingest.beat(data, user, last, config) for data, user, last in beats]
    assert ingest.flags == m.FLAG_DROP | m.FLAG_USER_ERR | m.FLAG_LAST_ERR
    assert all(s is None for s in swaths[:-1])
    assert swaths[-1].height == 8
    assert swaths[-1].rows[3][0] == 3


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failed else 0)
