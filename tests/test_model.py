# ============================================================================
# test_model.py   Fixed-width projection against the exact model
# ============================================================================

import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from ccu_model import (  # noqa: E402
    BLOCKED, NO_CAMERA, NO_FRAME, Camera, CameraRegisters, DIVERGENCES, RECIP_MARGIN, TILE,
    build_pyramid, primitive_verdict, project_exact, project_fixed, reciprocal, sphere_blocked,
    start_level)
import sphere_cases  # noqa: E402

RANDOM_CASES = 12000
NAMED = set(DIVERGENCES)


def all_cases():
    rng = random.Random(7)
    cases = list(sphere_cases.edge_spheres())
    for _ in range(RANDOM_CASES):
        cases.append((sphere_cases.random_sphere(rng), sphere_cases.random_camera(rng)))
    return cases


def bound_failures(sphere, camera, fault=None):
    """Every way in which the fixed result breaks a named divergence bound."""
    exact = project_exact(sphere, camera)
    fixed = project_fixed(sphere, camera, fault=fault)
    failures = [name for name in fixed.divergences if name not in NAMED]

    if exact.reasons and not fixed.blocked:
        failures.append("clear where the exact model blocks")
    if not exact.reasons and not fixed.blocked:
        hardware = (fixed.x0, fixed.x1, fixed.y0, fixed.y1)
        x0, x1, y0, y1 = exact.tiles
        if not (x0 - 1 <= fixed.x0 <= x0 and x1 <= fixed.x1 <= x1 + 1
                and y0 - 1 <= fixed.y0 <= y0 and y1 <= fixed.y1 <= y1 + 1):
            failures.append(f"rectangle {hardware} against {exact.tiles}")
        for index, edge in enumerate(fixed.edges):
            exact_edge = (exact.u_lo, exact.u_hi, exact.v_lo, exact.v_hi)[index]
            outward = Fraction(edge, 16) - exact_edge
            if index % 2 == 0:
                outward = -outward
            if not 0 <= outward < TILE:
                failures.append(f"edge {index} outward by {float(outward)} px")
    if exact.t is not None and not fixed.early:
        if exact.t > 255:
            if fixed.threshold != 255:
                failures.append(f"threshold {fixed.threshold} above saturation")
        elif not exact.t_ceil - 2 <= fixed.threshold <= exact.t_ceil:
            failures.append(f"threshold {fixed.threshold} for ceil(t) {exact.t_ceil}")
    return failures


# ----------------------------------------------------------------------------
# Divergence bounds
# ----------------------------------------------------------------------------

def test_every_difference_is_named_and_bounded():
    seen = set()
    for sphere, camera in all_cases():
        failures = bound_failures(sphere, camera)
        assert not failures, (sphere, camera, failures)
        seen.update(project_fixed(sphere, camera).divergences)
    assert seen == NAMED


def test_inward_rounding_is_caught():
    caught = [case for case in all_cases()[:3000] if bound_failures(*case, fault="inward")]
    assert len(caught) > 100


def test_missing_saturation_is_caught():
    camera = sphere_cases.NEAR_SATURATION_CAMERA
    assert bound_failures((0, 0, 69, 0), camera, fault="no_saturation")


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

def test_threshold_near_255():
    camera = sphere_cases.NEAR_SATURATION_CAMERA
    wall = build_pyramid([bytes(1280)] * 800, invalid=0)
    for far, expected in ((69, 255), (70, 255), (71, 253), (72, 249)):
        exact = project_exact((0, 0, far, 0), camera)
        fixed = project_fixed((0, 0, far, 0), camera)
        assert not fixed.blocked
        assert fixed.threshold == expected, (far, float(exact.t))
        assert ("D3" in fixed.divergences) == (exact.t > 255)
        rect = (fixed.x0, fixed.x1, fixed.y0, fixed.y1)
        assert sphere_blocked(wall, rect, fixed.threshold)


def test_negative_radius_blocks():
    for r in (-1, -256, -0x8000):
        assert project_exact((0, 0, 1024, r), Camera()).reasons == ["negative_radius"]
        assert project_fixed((0, 0, 1024, r), Camera()).blocked


def test_zero_near_limit():
    camera = Camera(near=0)
    assert project_fixed((0, 0, 0, 0), camera).blocked
    lsb = project_fixed((0, 0, 1, 0), camera)
    assert lsb.blocked and lsb.divergences == ["D4"]
    assert not project_fixed((0, 0, 2, 0), camera).blocked


def test_image_borders():
    camera = Camera()
    assert project_fixed((-255, 0, 256, 0), camera).x0 == 0
    assert project_fixed((255, 0, 256, 0), camera).x1 == 159
    assert project_fixed((0, -159, 256, 0), camera).y0 == 0
    assert project_fixed((0, 159, 256, 0), camera).y1 == 99
    assert project_fixed((256, 0, 256, 0), camera).blocked
    assert project_fixed((0, 160, 256, 0), camera).blocked

    # An edge exactly on the border is pushed off the image by rounding
    on_border = project_fixed((-256, 0, 256, 0), camera)
    assert not project_exact((-256, 0, 256, 0), camera).reasons
    assert on_border.blocked and on_border.divergences == ["D1"]


# ----------------------------------------------------------------------------
# Start level
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("rect, level", [
    ((0, 15, 0, 3), 0),
    ((15, 16, 0, 0), 2),
    ((0, 15, 1, 4), 0),
    ((0, 15, 0, 4), 3),
    ((0, 31, 4, 7), 2),
    ((0, 63, 8, 15), 3),
    ((0, 64, 0, 0), 4),
    ((0, 159, 0, 63), 4),
    ((0, 159, 15, 64), 5),
    ((0, 159, 0, 99), 5),
])
def test_start_level(rect, level):
    assert start_level(*rect) == level


# ----------------------------------------------------------------------------
# Pyramid and verdicts
# ----------------------------------------------------------------------------

def test_pyramid_and_verdicts():
    rows = [bytearray(1280) for _ in range(800)]
    rows[403][641] = 40
    rows[10][5] = 7
    pyramid = build_pyramid(rows, invalid=7)
    assert pyramid[0][50][80] == 40
    assert pyramid[0][1][0] == 255
    assert pyramid[5][0][0] == 255
    assert pyramid[5][1][2] == 40
    assert [len(level[0]) for level in pyramid] == [160, 80, 40, 20, 10, 5]
    assert [len(level) for level in pyramid] == [100, 50, 25, 13, 7, 4]

    camera = Camera()
    far = (-512, 0, 4 * 256, 64)
    near = (0, 0, 512, 32)
    spheres = [far] * 3 + [near] + [far] * 4
    assert primitive_verdict([far] * 8, camera, pyramid, 0x1234, 0xBEEF) == 0x3400BEEF
    word = primitive_verdict(spheres, camera, pyramid, 3, 0x0042)
    assert word == 0x03000042 | 1 << 16 | 3 << 17
    assert primitive_verdict(spheres, camera, None, 3, 0x0042) == 0x00110042


# ----------------------------------------------------------------------------
# Committed camera
# ----------------------------------------------------------------------------

def pole_pyramid():
    """Disparity 60 at tile columns 127 to 137 over a background of 2."""
    line = bytearray([2]) * 1280
    line[127 * TILE:138 * TILE] = bytes([60]) * (11 * TILE)
    return build_pyramid([line] * 800, invalid=0)


def test_register_reset_answers_no_camera():
    pyramid = pole_pyramid()
    sphere = (256, 0, 512, 26)
    filler = (-256, 64, 512, 13)
    spheres = [filler] * 3 + [sphere] + [filler] * 4
    registers = CameraRegisters()
    registers.write(fx=800 * 16, fy=800 * 16, fb=80 * 16)

    # Power-up: nothing committed yet
    assert registers.status_camera_bit() == 0
    camera, committed = registers.sample()
    assert primitive_verdict(spheres, camera, pyramid, 7, 0x0101, committed) == \
        0x07000101 | BLOCKED | NO_CAMERA
    assert primitive_verdict(spheres, camera, None, 7, 0x0101, committed) == \
        0x00000101 | BLOCKED | NO_FRAME | NO_CAMERA

    # The committed camera sees the pole
    registers.commit()
    assert registers.status_camera_bit() == 4
    camera, committed = registers.sample()
    assert primitive_verdict(spheres, camera, pyramid, 7, 0x0102, committed) == \
        0x07000102 | BLOCKED | 3 << 17

    # The reset values miss it, which a register reset must never give
    assert primitive_verdict(spheres, Camera(), pyramid, 7, 0x0103) == 0x07000103

    registers.register_reset()
    assert registers.status_camera_bit() == 0
    camera, committed = registers.sample()
    assert camera == Camera()
    assert primitive_verdict(spheres, camera, pyramid, 7, 0x0104, committed) == \
        0x07000104 | BLOCKED | NO_CAMERA

    # A core reset alone keeps the committed set
    registers.write(fx=800 * 16, fy=800 * 16, fb=80 * 16)
    registers.commit()
    registers.core_reset()
    camera, committed = registers.sample()
    assert committed and registers.status_camera_bit() == 4
    assert primitive_verdict(spheres, camera, None, 0, 0x0105, committed) == \
        0x00000105 | BLOCKED | NO_FRAME


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def test_reciprocal_bounds_every_mantissa():
    for mantissa in range(1 << 15, 1 << 16):
        q = reciprocal(mantissa)
        assert q * mantissa <= 1 << 29 < (q + RECIP_MARGIN) * mantissa, mantissa
