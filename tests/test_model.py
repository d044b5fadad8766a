# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import dcf_model as model  # noqa: E402
import make_cases  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent / "cases"


def uniform_nodes(dx=0, dy=0):
    return [[(dx, dy)] * model.NODE_COLUMNS for _ in range(model.NODE_ROWS)]


def random_image(width, height, seed):
    rng = random.Random(seed)
    return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]


def test_table_layout():
    """Node (1, 0) sits in the high half of word 0, node (20, 13) in the low half of word 153."""
    nodes = uniform_nodes()
    nodes[0] = list(nodes[0])
    nodes[13] = list(nodes[13])
    nodes[0][1] = (-1, 2)
    nodes[13][20] = (5, -6)
    words = model.encode_table(nodes)
    assert len(words) == 256
    assert words[0] == 0x0002FFFF_00000000
    assert words[153] == 0x00000000_FFFA0005
    assert sum(1 for word in words if word) == 2
    assert model.decode_table(words) == nodes


def test_identity_grid():
    """All offsets 0: XQ = 16x, YQ = 16y, so rect equals raw at 64x16."""
    raw = random_image(64, 16, 1)
    assert model.rectify(uniform_nodes(), raw, 64, 16) == raw


def test_half_pixel_shift():
    """dx = +8 (0.5 px): XQ = 16x + 8, pixel = (P(x) + P(x+1) + 1) >> 1; x = 63 clamps to P(63)."""
    raw = random_image(64, 16, 2)
    rect = model.rectify(uniform_nodes(dx=8), raw, 64, 16)
    for y in range(16):
        for x in range(63):
            assert rect[y][x] == (raw[y][x] + raw[y][x + 1] + 1) >> 1
        assert rect[y][63] == raw[y][63]
    assert model.bilinear([[10, 21]], 8, 0) == 16


@pytest.mark.parametrize("dx, dy", [(-32, 0), (32, 0), (0, -32), (0, 32)])
def test_clamp_at_edge(dx, dy):
    """Offsets of 2 px (32/16) clamp the first or last three columns or rows of a 64x16 frame."""
    raw = random_image(64, 16, 3)
    rect = model.rectify(uniform_nodes(dx, dy), raw, 64, 16)
    for y in range(16):
        for x in range(64):
            source_x = model.clamp(x + dx // 16, 0, 63)
            source_y = model.clamp(y + dy // 16, 0, 15)
            assert rect[y][x] == raw[source_y][source_x]
    if dx < 0:
        assert [row[0] for row in rect] == [row[0] for row in raw] == [row[2] for row in rect]
    if dx > 0:
        assert [row[61] for row in rect] == [row[63] for row in raw]
    if dy < 0:
        assert rect[0] == rect[1] == rect[2] == raw[0]
    if dy > 0:
        assert rect[13] == rect[14] == rect[15] == raw[15]


def test_corner_clamp():
    """dx = dy = +2000 (125 px): every pixel of a 64x16 frame is raw (15, 63)."""
    raw = random_image(64, 16, 4)
    rect = model.rectify(uniform_nodes(2000, 2000), raw, 64, 16)
    assert all(pixel == raw[15][63] for row in rect for pixel in row)


def test_round_half_up():
    """Q.16 to Q.4: 2047 -> 0, 2048 -> 1, 6144 -> 2, -2048 -> 0, -2049 -> -1, -6144 -> -1, -6145 -> -2."""
    cases = {2047: 0, 2048: 1, 6143: 1, 6144: 2, -2048: 0, -2049: -1, -6144: -1, -6145: -2}
    for value, expected in cases.items():
        assert model.round_q4(value) == expected


@pytest.mark.parametrize("offset, expected", [(1, 1), (-1, 0)])
def test_round_half_up_in_grid(offset, expected):
    """Node rows 0 and 1 at 0 and +-1/16: row 32 has DX = DY = +-32, XF = 65536x +- 2048, XQ = 16x + 1 or 16x."""
    nodes = uniform_nodes()
    nodes[1] = [(offset, offset)] * model.NODE_COLUMNS
    big_dx, big_dy = model.row_nodes(nodes, 32)
    assert big_dx == big_dy == [32 * offset] * model.NODE_COLUMNS
    for x in (0, 1, 63, 64, 100):
        assert model.position(big_dx, big_dy, x, 32) == (16 * x + expected, 16 * 32 + expected)


def test_incremental_walk():
    """XF += 65536 + DX[i+1] - DX[i] per pixel equals the closed form on 1280 columns of rows 0, 37, 799."""
    rng = random.Random(5)
    nodes = [[(rng.randint(-100, 100), rng.randint(-60, 60)) for _ in range(21)] for _ in range(14)]
    for y in (0, 37, 799):
        big_dx, big_dy = model.row_nodes(nodes, y)
        xf = big_dx[0] * 64
        yf = y * 65536 + big_dy[0] * 64
        for x in range(1280):
            assert model.position(big_dx, big_dy, x, y) == (model.round_q4(xf), model.round_q4(yf))
            i = x >> 6
            xf += 65536 + big_dx[i + 1] - big_dx[i]
            yf += big_dy[i + 1] - big_dy[i]


def test_masked_right_neighbour():
    """ax = 0 at x0 = W-1 = 63, ay = 4: (12*200 + 4*100) * 16 = 44800 -> 175; column 64 is never read."""
    raw = [[0] * 64 for _ in range(16)]
    raw[5][63] = 200
    raw[6][63] = 100
    assert model.bilinear(raw, 63 * 16, 5 * 16 + 4) == 175


def test_masked_bottom_neighbour():
    """ay = 0 at y0 = H-1 = 15, ax = 8: (8*10 + 8*21) * 16 = 3968 -> 16; row 16 is never read."""
    raw = [[0] * 64 for _ in range(16)]
    raw[15][20] = 10
    raw[15][21] = 21
    assert model.bilinear(raw, 20 * 16 + 8, 15 * 16) == 16
    assert model.bilinear(raw, 63 * 16, 15 * 16) == raw[15][63]


def cost_images():
    """L = 30 everywhere, R(u) = 60 + u % 100, so cost(x, d) = min(30 + (x - d) % 100, 63)."""
    left = [[30] * 192 for _ in range(2)]
    right = [[60 + u % 100 for u in range(192)] for _ in range(2)]
    return left, right


def test_cost_stream_taps16():
    """TAPS 16, 192x2: 8 groups, 3072 beats; x < d gives 63; 32 -> 62, 33 -> 63, 34 -> 64 saturates to 63."""
    left, right = cost_images()
    beats = model.cost_stream(left, right, 16)
    assert len(beats) == 2 * 8 * 192
    assert beats[0] == model.Beat(0, 0, 1, 0, [30] + [63] * 15)
    assert beats[191].tlast == 1 and beats[191].tuser == 0
    assert (beats[192].row, beats[192].group, beats[192].tuser) == (0, 1, 1)
    assert beats[8 * 192] == model.Beat(1, 0, 1, 0, [30] + [63] * 15)

    # Check lanes near x = d
    assert beats[5].costs == [35, 34, 33, 32, 31, 30] + [63] * 10
    assert [beats[x].costs[0] for x in (32, 33, 34, 99)] == [62, 63, 63, 63]

    # Check the top group at x = 120: d = 112..127, u = 8..-7
    beat = beats[7 * 192 + 120]
    assert beat.group == 7
    assert beat.costs == [38, 37, 36, 35, 34, 33, 32, 31, 30] + [63] * 7


def test_cost_stream_taps12():
    """TAPS 12, 192x2: 11 groups, 4224 beats; group 10 lanes 8..11 (d = 128..131) give 63 where x >= d."""
    left, right = cost_images()
    beats = model.cost_stream(left, right, 12)
    assert model.group_count(12) == 11
    assert len(beats) == 2 * 11 * 192
    beat = beats[10 * 192 + 130]
    assert (beat.row, beat.group, beat.tuser, beat.tlast) == (0, 10, 0, 0)
    assert beat.costs == [40, 39, 38, 37, 36, 35, 34, 33, 63, 63, 63, 63]
    assert beats[10 * 192 + 191].tlast == 1
    assert beats[11 * 192].row == 1


def test_rules_accept_limits():
    """dy = 64 (4 rows), dx step 384 (1.375 px) and -512 (0.5 px), dy step 42: no violation."""
    assert model.check_grid(uniform_nodes(dy=64), 16) == []
    assert model.check_grid(uniform_nodes(dy=-64), 16) == []
    for step in (384, -512):
        nodes = [[(step if i >= 6 else 0, 0) for i in range(21)] for _ in range(14)]
        assert model.check_grid(nodes, 16) == []
    nodes = [[(0, 21 if i >= 7 else -21) for i in range(21)] for _ in range(14)]
    assert model.check_grid(nodes, 16) == []


def test_rule_dy_range():
    """dy = 65 (DY = 4160 > 4096) everywhere: 21 violations in each of 16 rows."""
    violations = model.check_grid(uniform_nodes(dy=65), 16)
    assert len(violations) == 21 * 16
    assert {(v.rule, v.value) for v in violations} == {("dy_range", 4160)}


@pytest.mark.parametrize("step, value", [(385, 24640), (-513, -32832)])
def test_rule_x_step(step, value):
    """dx steps 385 and -513 between nodes 5 and 6 give dDX = 24640 and -32832 in every row."""
    nodes = [[(step if i >= 6 else 0, 0) for i in range(21)] for _ in range(14)]
    violations = model.check_grid(nodes, 16)
    assert violations == [model.Violation(y, 5, "x_step", value) for y in range(16)]


@pytest.mark.parametrize("dx_step, legal", [(0, False), (8, False), (9, True)])
def test_rule_y_slope(dx_step, legal):
    """dy step 43 (24*2752 = 66048) fails against 65536 + dDX for dDX = 0 and 512, passes at 576."""
    nodes = [[(dx_step if i >= 7 else 0, 22 if i >= 7 else -21) for i in range(21)] for _ in range(14)]
    violations = model.check_grid(nodes, 16)
    expected = [] if legal else [model.Violation(y, 6, "y_slope", 2752) for y in range(16)]
    assert violations == expected


def test_rule_rows_interpolated():
    """Node rows 0 and 1 at dy = 0 and 80: DY = 80y passes 4096 at row 52, so H = 52 is legal and 53 not."""
    nodes = uniform_nodes()
    nodes[1] = [(0, 80)] * model.NODE_COLUMNS
    assert model.check_grid(nodes, 52) == []
    violations = model.check_grid(nodes, 53)
    assert {(v.row, v.rule, v.value) for v in violations} == {(52, "dy_range", 4160)}


def test_case_writer_refuses_bad_grid(tmp_path):
    """A left grid with horizontal scale 1.5 (dDX = 32768 > 24576) is refused and nothing is written."""
    bad = make_cases.Case("bad", 64, 16, 1, 9, make_cases.homography(32, 8, scale_x=1.5),
                          make_cases.homography(32, 8), 7, 0.0, False, "")
    with pytest.raises(SystemExit) as refusal:
        make_cases.write_case(bad, tmp_path)
    assert "x_step" in str(refusal.value.code)
    assert not (tmp_path / "bad").exists()


def test_case_writer_refuses_missing_clamp(tmp_path):
    """An identity grid marked to clamp at every edge is refused, since it clamps nowhere."""
    flat = make_cases.Case("flat", 64, 16, 1, 9, make_cases.homography(32, 8),
                           make_cases.homography(32, 8), 7, 0.0, True, "")
    with pytest.raises(SystemExit):
        make_cases.write_case(flat, tmp_path)
    assert not (tmp_path / "flat").exists()


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


@pytest.mark.parametrize("name", [case.name for case in make_cases.CASES])
def test_case_files(name):
    """Case files have the line counts of the test case format, legal grids, and rect = model(raw)."""
    folder = CASES_DIR / name
    width, height, frames = read_hex(folder / "meta.hex")
    pixels = width * height
    for side in "lr":
        words = read_hex(folder / f"grid_{side}.hex")
        raw = read_hex(folder / f"raw_{side}.hex")
        rect = read_hex(folder / f"rect_{side}.hex")
        assert (len(words), len(raw), len(rect)) == (256, frames * pixels // 4, frames * pixels)
        nodes = model.decode_table(words)
        assert model.check_grid(nodes, height) == []
        for frame in range(frames):
            image = model.unpack_beats(raw[frame * pixels // 4:(frame + 1) * pixels // 4], width, height)
            expected = [pixel for row in model.rectify(nodes, image, width, height) for pixel in row]
            assert rect[frame * pixels:(frame + 1) * pixels] == expected


# Positions that the generator holds ahead of issue
LEAD = 48


def case_grid(name, camera):
    folder = CASES_DIR / name
    width, height, _ = read_hex(folder / "meta.hex")
    nodes = model.decode_table(read_hex(folder / f"grid_{'lr'[camera]}.hex"))
    return nodes, width, height


def clamped_run(nodes, width, height, y):
    """Return the clamped positions (x, XQ, YQ) of row y, all at the left or all at the right edge."""
    big_dx, big_dy = model.row_nodes(nodes, y)
    run = []
    for x in range(width):
        xq, yq = model.position(big_dx, big_dy, x, y)
        if xq < 0 or xq > (width - 1) * 16:
            run.append((x, xq, model.clamp(yq, 0, (height - 1) * 16)))
    return run


def segment_readers(nodes, width, height, y, segment):
    """Count the positions of row y that read a column of a 16-column segment (columns x0 and x0 + 1)."""
    big_dx, big_dy = model.row_nodes(nodes, y)
    count = 0
    for x in range(width):
        xq, _ = model.position(big_dx, big_dy, x, y)
        x0 = model.clamp(xq, 0, (width - 1) * 16) >> 4
        count += segment in (x0 >> 4, min(x0 + 1, width - 1) >> 4)
    return count


def column_rows(nodes, width, height, y, column):
    """Return the raw rows of one column that the positions of row y read with a weight above zero."""
    big_dx, big_dy = model.row_nodes(nodes, y)
    rows = set()
    for x in range(width):
        xq, yq = model.position(big_dx, big_dy, x, y)
        xq = model.clamp(xq, 0, (width - 1) * 16)
        yq = model.clamp(yq, 0, (height - 1) * 16)
        if column == xq >> 4 or (column == (xq >> 4) + 1 and xq & 15):
            rows |= {yq >> 4, (yq >> 4) + 1} if yq & 15 else {yq >> 4}
    return rows


@pytest.mark.parametrize("name, camera, length", [("clamp_run64", 0, 36), ("clamp_run64_right", 1, 36),
                                                  ("clamp_run128", 0, 45)])
def test_clamped_run_outlasts_lead(name, camera, length):
    """Row 0 clamps 36 or 45 pixels to raw column 0, so more positions than the lead holds read segment 0, and no
    column needs more than three raw rows."""
    nodes, width, height = case_grid(name, camera)
    run = clamped_run(nodes, width, height, 0)
    assert [x for x, _, _ in run] == list(range(length))
    readers = segment_readers(nodes, width, height, 0, 0)
    print(f"{name}: {length} clamped pixels, {readers} positions read segment 0")
    assert readers > LEAD
    for y in range(height):
        for column in range(width):
            rows = column_rows(nodes, width, height, y, column)
            assert not rows or max(rows) - min(rows) <= 2


@pytest.mark.parametrize("name, camera, edge, slope", [("clamp_rows64", 0, "left", 1),
                                                      ("clamp_rows64_falling", 0, "left", -1),
                                                      ("clamp_rows64_edge_right", 1, "right", 1),
                                                      ("clamp_rows64_edge_falling", 0, "right", -1)])
def test_clamped_run_needs_four_rows(name, camera, edge, slope):
    """A row clamps 28 pixels to one raw column while y rises or falls, and its readers need four raw rows of it."""
    nodes, width, height = case_grid(name, camera)
    column = 0 if edge == "left" else width - 1
    found = []
    for y in range(height):
        run = clamped_run(nodes, width, height, y)
        assert len(run) in (0, 28)
        assert {xq < 0 for _, xq, _ in run} <= {edge == "left"}
        rows = column_rows(nodes, width, height, y, column)
        if run and max(rows) - min(rows) == 3 and (run[-1][2] - run[0][2]) * slope > 0:
            found.append(y)
    print(f"{name}: rows {found} need four raw rows of column {column}")
    assert found


def test_clamp_cases_report_values():
    """L(51, 0) of clamp_run64 is XQ = 240, YQ = 15 (rows 0 and 1 of column 15, weights 1 and 15), 129, lane 0 of
    beat (0, 0, 51) is 29; lane 0 of beat (2, 0, 27) of clamp_rows64 is 8."""
    nodes, width, height = case_grid("clamp_run64", 0)
    big_dx, big_dy = model.row_nodes(nodes, 0)
    assert model.position(big_dx, big_dy, 51, 0) == (240, 15)
    raw = model.unpack_beats(read_hex(CASES_DIR / "clamp_run64" / "raw_l.hex"), width, height)
    assert (raw[0][15] + 15 * raw[1][15] + 8) >> 4 == 129
    for name, y, x, value in (("clamp_run64", 0, 51, 29), ("clamp_rows64", 2, 27, 8)):
        left = read_hex(CASES_DIR / name / "rect_l.hex")
        right = read_hex(CASES_DIR / name / "rect_r.hex")
        rows = [(left[r * 64:(r + 1) * 64], right[r * 64:(r + 1) * 64]) for r in range(16)]
        beats = model.cost_stream([row[0] for row in rows], [row[1] for row in rows], 16)
        beat = beats[y * 8 * 64 + x]
        assert (beat.row, beat.group, beat.costs[0]) == (y, 0, value)


def test_plan_queue_case():
    """Sweep 3 (u = 0 to 15) of every row of plan_queue64 reads segments 0 and 1, while sweeps 4 to 7 hold u = 0
    alone; beat (1, 3, 57) is u = 9 at XQ = 244, YQ = 40, which reads raw rows 2 and 3 of column 16."""
    nodes, width, height = case_grid("plan_queue64", 1)
    assert width - 1 < 16 * 4
    for y in range(height):
        big_dx, big_dy = model.row_nodes(nodes, y)
        segments = {model.clamp(model.position(big_dx, big_dy, u, y)[0], 0, (width - 1) * 16) >> 8 for u in range(16)}
        assert segments == {0, 1}
    big_dx, big_dy = model.row_nodes(nodes, 1)
    xq, yq = model.position(big_dx, big_dy, 9, 1)
    assert (xq, yq) == (244, 40)
    assert (xq >> 4, xq & 15, yq >> 4, yq & 15) == (15, 4, 2, 8)
