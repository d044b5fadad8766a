#!/usr/bin/env python3
# Test case writer

import math
import random
import sys
from collections import namedtuple
from pathlib import Path

import dcf_model as model

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"

# A grid is a mapping to quantize, or a list of node rows as they are loaded
Case = namedtuple("Case", "name width height frames seed left right disparity slant clamps_all_edges summary "
                          "random_pixels", defaults=(False,))


def homography(cx, cy, angle=0.0, scale_x=1.0, scale_y=1.0, shift_x=0.0, shift_y=0.0, tilt_x=0.0, tilt_y=0.0):
    """Return a map from a rectified point to its raw point, in pixels."""
    cos_a, sin_a = math.cos(angle), math.sin(angle)

    def mapping(x, y):
        u, v = x - cx, y - cy
        w = 1.0 + tilt_x * u + tilt_y * v
        raw_u = (scale_x * cos_a * u - scale_y * sin_a * v) / w
        raw_v = (scale_x * sin_a * u + scale_y * cos_a * v) / w
        return cx + shift_x + raw_u, cy + shift_y + raw_v

    return mapping


def with_drift(mapping, profile):
    """Add a vertical offset that is linear between nodes (profile in rows at x = 64i)."""

    def drifted(x, y):
        raw_x, raw_y = mapping(x, y)
        i = min(int(x // 64), len(profile) - 2)
        fraction = x / 64 - i
        return raw_x, raw_y + profile[i] + (profile[i + 1] - profile[i]) * fraction

    return drifted


def grid_nodes(mapping, width, height):
    """Quantize a mapping to node offsets in 1/16 pixel.

    Nodes outside the frame repeat the last node in use, so they keep every rule.
    """
    last_i = width // 64
    last_j = (height - 1) // 64 + 1
    nodes = []
    for j in range(model.NODE_ROWS):
        row = []
        for i in range(model.NODE_COLUMNS):
            x, y = 64 * min(i, last_i), 64 * min(j, last_j)
            raw_x, raw_y = mapping(x, y)
            row.append((math.floor((raw_x - x) * 16 + 0.5), math.floor((raw_y - y) * 16 + 0.5)))
        nodes.append(row)
    return nodes


def fixed_nodes(rows):
    """Return a grid from node rows given as (dx, dy) lists of 21 columns, the last row repeated below."""
    nodes = []
    for j in range(model.NODE_ROWS):
        dx, dy = rows[min(j, len(rows) - 1)]
        nodes.append(list(zip(dx, dy)))
    return nodes


def edge_nodes(dx, dy_first, dy_rest):
    """Return a grid with one dx everywhere and dy_first at node column 0, dy_rest elsewhere."""
    return fixed_nodes([([dx] * model.NODE_COLUMNS, [dy_first] + [dy_rest] * (model.NODE_COLUMNS - 1))])


def node_offset(nodes, x, y):
    """Return the node offset at a rectified point in pixels, bilinear between nodes."""
    x = model.clamp(x, 0.0, 64.0 * (model.NODE_COLUMNS - 1))
    y = model.clamp(y, 0.0, 64.0 * (model.NODE_ROWS - 1))
    i = min(int(x // 64), model.NODE_COLUMNS - 2)
    j = min(int(y // 64), model.NODE_ROWS - 2)
    fx, fy = x / 64 - i, y / 64 - j
    result = []
    for axis in (0, 1):
        top = nodes[j][i][axis] * (1 - fx) + nodes[j][i + 1][axis] * fx
        bottom = nodes[j + 1][i][axis] * (1 - fx) + nodes[j + 1][i + 1][axis] * fx
        result.append((top * (1 - fy) + bottom * fy) / 16)
    return result


def rectified_point(nodes, column, row):
    """Invert the node grid by fixed-point iteration (its slope stays well below 1)."""
    x, y = float(column), float(row)
    for _ in range(10):
        dx, dy = node_offset(nodes, x, y)
        x, y = column - dx, row - dy
    return x, y


def make_scene(seed):
    """Return a textured scene of rectified coordinates: sums of gratings."""
    rng = random.Random(seed)
    gratings = []
    for _ in range(4):
        period = rng.uniform(6.0, 40.0)
        angle = rng.uniform(0.0, math.pi)
        gratings.append((rng.uniform(18.0, 40.0),
                         2 * math.pi * math.cos(angle) / period,
                         2 * math.pi * math.sin(angle) / period,
                         rng.uniform(0.0, 2 * math.pi)))

    def scene(x, y):
        return 128.0 + sum(a * math.sin(kx * x + ky * y + p) for a, kx, ky, p in gratings)

    return scene


def raw_frame(case, nodes, scene, camera, frame):
    """Render one raw frame that the grid maps back onto the scene, plus noise."""
    rng = random.Random(case.seed * 1000 + frame * 10 + camera)
    motion = 5.3 * frame
    image = []
    for row in range(case.height):
        pixels = []
        for column in range(case.width):
            x, y = rectified_point(nodes, column, row)
            if camera:
                x += case.disparity + case.slant * x
            value = scene(x + motion, y) + rng.uniform(-4.0, 4.0)
            pixels.append(model.clamp(math.floor(value + 0.5), 0, 255))
        image.append(pixels)
    return image


def random_frame(case, camera, frame):
    """Return one raw frame of uniform random pixels."""
    rng = random.Random(case.seed * 1000 + frame * 10 + camera)
    return [[rng.randrange(256) for _ in range(case.width)] for _ in range(case.height)]


def clamp_counts(nodes, width, height):
    """Count rectified pixels whose raw position clamps at each edge."""
    counts = {"left": 0, "right": 0, "top": 0, "bottom": 0}
    for y in range(height):
        big_dx, big_dy = model.row_nodes(nodes, y)
        for x in range(width):
            xq, yq = model.position(big_dx, big_dy, x, y)
            counts["left"] += xq < 0
            counts["right"] += xq > (width - 1) * 16
            counts["top"] += yq < 0
            counts["bottom"] += yq > (height - 1) * 16
    return counts


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(case, root):
    print(f"{case.name}: {case.width}x{case.height}, {case.frames} frame(s)", flush=True)

    # Check both grids before anything is written
    grids = []
    for side, grid in (("left", case.left), ("right", case.right)):
        nodes = grid if isinstance(grid, list) else grid_nodes(grid, case.width, case.height)
        violations = model.check_grid(nodes, case.height)
        if violations:
            first = violations[0]
            sys.exit(f"{case.name}: {side} grid breaks {len(violations)} rule(s), first {first.rule} "
                     f"at row {first.row} interval {first.interval} (value {first.value})")
        counts = clamp_counts(nodes, case.width, case.height)
        if case.clamps_all_edges and not all(counts.values()):
            sys.exit(f"{case.name}: {side} grid does not clamp at every edge {counts}")
        print(f"  {side} grid legal, clamped pixels {counts}", flush=True)
        grids.append(nodes)

    # Render and rectify every frame
    raw = ([], [])
    rect = ([], [])
    for frame in range(case.frames):
        scene = make_scene(case.seed * 100 + frame)
        for camera, nodes in enumerate(grids):
            if case.random_pixels:
                image = random_frame(case, camera, frame)
            else:
                image = raw_frame(case, nodes, scene, camera, frame)
            raw[camera].extend(model.pack_beats(image))
            for row in model.rectify(nodes, image, case.width, case.height):
                rect[camera].extend(row)
        print(f"  frame {frame} rendered and rectified", flush=True)

    # Write the case folder
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "meta.hex", (case.width, case.height, case.frames), 4)
    for camera, side in enumerate("lr"):
        write_hex(folder / f"grid_{side}.hex", model.encode_table(grids[camera]), 16)
        write_hex(folder / f"raw_{side}.hex", raw[camera], 8)
        write_hex(folder / f"rect_{side}.hex", rect[camera], 2)
    print(f"  written to {folder}", flush=True)


ZERO_GRID = fixed_nodes([([0] * model.NODE_COLUMNS, [0] * model.NODE_COLUMNS)])

# Node rows 0 and 1 (dx, dy) of a grid whose row 0 clamps 45 pixels at the left edge
RUN128_ROWS = [
    ([-377, -858, -1370, -1771, -2283, -2283, -2147, -2147, -2595, -2595, -2595, -2211, -2723, -2502, -3014, -3380,
      -3472, -3398, -3266, -3752, -3752],
     [9, 31, 45, 47, 33, 54, 64, 64, 48, 64, 36, 52, 45, 64, 64, 50, 49, 26, 2, -5, 33]),
    ([-300, -178, 206, 444, 828, 316, 316, -196, -708, -708, -324, -106, -409, -34, -384, -846, -1234, -1338, -1850,
      -2327, -2030],
     [-11, 7, -30, -49, -64, -64, -64, -63, -63, -21, -20, -14, -44, -25, -32, -11, -12, -15, -20, 0, 44]),
]

CASES = [
    Case("short64", 64, 16, 3, 1,
         homography(32, 8, angle=0.010, scale_x=1.01, scale_y=1.01, shift_x=1.3, shift_y=0.4),
         homography(32, 8, angle=-0.008, scale_x=0.995, scale_y=0.995, shift_x=-0.7, shift_y=-0.3),
         7, 0.0, False, "mild rotation and scale, vertical offsets under one row"),
    Case("edge128", 128, 20, 2, 2,
         homography(64, 10, angle=0.035, scale_x=1.30, scale_y=1.02),
         homography(64, 10, angle=-0.030, scale_x=1.25, scale_y=0.98, shift_x=1.5, shift_y=0.5),
         5, 0.0, True, "horizontal scale up to 1.3 and rotation up to 2 degrees, clamping at all four edges"),
    Case("drift256", 256, 16, 2, 3,
         with_drift(homography(128, 8, angle=0.002), [1.5, -0.625, 1.5, -0.625, 1.5]),
         with_drift(homography(128, 8, scale_x=1.01, shift_x=0.8),
                    [-2.0625, 0.0625, -1.875, 0.25, -1.6875]),
         11, 0.02, False, "vertical drift of one row per 30 columns, right camera at raw y = 10.0625 "
                          "on row 10 (x = 64), then falling 0.03 row per column"),
    Case("tall64", 64, 80, 1, 4,
         homography(32, 40, angle=-0.012, scale_x=0.97, scale_y=1.03, shift_x=0.6, shift_y=-0.4, tilt_y=0.0005),
         homography(32, 40, angle=0.010, scale_x=1.03, scale_y=0.97, shift_x=-1.1, shift_y=0.9, tilt_x=0.0002),
         9, 0.0, False, "80 rows (more than the 12 resident, and past the node row at y = 64), "
                        "vertical scale and perspective, so the offsets change along y"),
    Case("work1280", 1280, 16, 1, 5,
         homography(640, 400, angle=0.0025, scale_x=1.004, scale_y=1.004, shift_x=-3.2, shift_y=1.6,
                    tilt_x=1.5e-6),
         homography(640, 400, angle=-0.0018, scale_x=0.997, scale_y=0.997, shift_x=2.5, shift_y=-0.9,
                    tilt_x=-1e-6, tilt_y=2e-6),
         23, 0.01, False, "full-width rows of a 1280x800 stereo grid, the sustained workload"),
    Case("clamp_run64", 64, 16, 1, 1235323, edge_nodes(-576, 17, 15), ZERO_GRID, 0, 0.0, False,
         "left grid dx = -576, dy = 17 then 15: x = 0 to 35 clamp to raw column 0, and 52 positions of a row "
         "read its segment (L(51, 0) = 129, beat y = 0, g = 0, x = 51, lane 0 = 29)", True),
    Case("clamp_run64_right", 64, 16, 1, 2, ZERO_GRID, edge_nodes(-576, 17, 15), 0, 0.0, False,
         "the grid of clamp_run64 on the right camera", True),
    Case("clamp_run128", 128, 18, 1, 3, fixed_nodes(RUN128_ROWS), ZERO_GRID, 0, 0.0, False,
         "left grid whose row 0 clamps 45 pixels at a step near 0.5, then rises", True),
    Case("clamp_rows64", 64, 16, 1, 3327, edge_nodes(-448, -17, 25), ZERO_GRID, 0, 0.0, False,
         "left grid dx = -448, dy = -17 then 25: x = 0 to 27 of row 2 read raw rows 0 to 3 of column 0 "
         "(beat y = 2, g = 0, x = 27, lane 0 = 8)", True),
    Case("clamp_rows64_falling", 64, 16, 1, 5, edge_nodes(-448, 17, -25), ZERO_GRID, 0, 0.0, False,
         "as clamp_rows64 with y falling (dy = 17 then -25)", True),
    Case("clamp_rows64_edge_right", 64, 16, 1, 6, ZERO_GRID, edge_nodes(448, -24, 18), 0, 0.0, False,
         "right grid dx = 448, dy = -24 then 18: x = 36 to 63 clamp to raw column 63 while y rises", True),
    Case("clamp_rows64_edge_falling", 64, 16, 1, 7, edge_nodes(448, 24, -18), ZERO_GRID, 0, 0.0, False,
         "left grid dx = 448, dy = 24 then -18: x = 36 to 63 clamp to raw column 63 while y falls", True),
    Case("plan_queue64", 64, 16, 1, 8, ZERO_GRID, edge_nodes(100, 24, 24), 0, 0.0, False,
         "right grid dx = 100, dy = 24: sweep 3 of a row reads segments 0 and 1, and sweeps 4 to 7 take one "
         "position each, so five plans wait for a staging slot while sweep 3 holds its first pixel (beat y = 1, "
         "g = 3, x = 57 reads raw rows 2 and 3 of column 16)", True),
]

README = """\
Test cases
==========

Every file in this folder is generated by ``model/make_cases.py`` from the
reference model, with fixed seeds, so the output is the same on every run.
Regenerate the cases from the repository root with::

    python3 model/make_cases.py

The script refuses to write a case whose grid breaks a calibration rule.
Raw frames show a synthetic scene of gratings plus noise, rendered through the
inverse of each camera's grid, and the right camera sees the scene shifted by
the stated disparity, so most costs stay below saturation. The clamp cases
hold uniform random pixels instead, and their grids are given as node values,
with zeros on the other camera.

.. list-table::
   :header-rows: 1

   * - case
     - size
     - frames
     - disparity
     - grid
{rows}
"""


def disparity_range(case):
    if case.random_pixels:
        return "none (random pixels)"
    if not case.slant:
        return f"{case.disparity} px"
    return f"{case.disparity} to {round(case.disparity + case.slant * (case.width - 1))} px"


def main():
    for case in CASES:
        write_case(case, CASES_DIR)
    rows = "".join(f"   * - {case.name}\n     - {case.width} x {case.height}\n     - {case.frames}\n"
                   f"     - {disparity_range(case)}\n"
                   f"     - {case.summary}\n" for case in CASES)
    (CASES_DIR / "README.rst").write_text(README.format(rows=rows.rstrip("\n")))
    print(f"README written, {len(CASES)} cases", flush=True)


if __name__ == "__main__":
    main()
