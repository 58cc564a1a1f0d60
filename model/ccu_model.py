# ============================================================================
# ccu_model.py   Reference model of projection and verdicts
# ============================================================================

from __future__ import annotations

from dataclasses import dataclass, field
from fractions import Fraction
from math import ceil, floor
from typing import NamedTuple, Optional, Sequence

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

IMAGE_WIDTH = 1280
IMAGE_HEIGHT = 800
TILE = 8
TILE_COLS = 160
TILE_ROWS = 100
LEVEL_COUNT = 6

# Fixed-point scales of the sphere and camera fields
SPHERE_ONE = 256
CAMERA_ONE = 16

# Datapath widths
SEED_INDEX_BITS = 7
RECIP_MARGIN = 2
EDGE_LIMIT = (1 << 17) - 1


class Sphere(NamedTuple):
    x: int
    y: int
    z: int
    r: int


class Camera(NamedTuple):
    fx: int = 0x2800
    fy: int = 0x2800
    cx: int = 0x2800
    cy: int = 0x1900
    fb: int = 0x0400
    near: int = 0x0040


def _signed16(value: int) -> int:
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def _sphere(sphere) -> Sphere:
    return Sphere(*(_signed16(v) for v in sphere))


def _camera(camera) -> Camera:
    return Camera(*(v & 0xFFFF for v in camera))


# ----------------------------------------------------------------------------
# Exact model
# ----------------------------------------------------------------------------

@dataclass
class ExactResult:
    reasons: list
    near_depth: int = 0
    u_lo: Optional[Fraction] = None
    u_hi: Optional[Fraction] = None
    v_lo: Optional[Fraction] = None
    v_hi: Optional[Fraction] = None
    tiles: Optional[tuple] = None
    t: Optional[Fraction] = None
    t_ceil: Optional[int] = None

    @property
    def blocked_early(self) -> bool:
        return bool(self.reasons)


def project_exact(sphere, camera) -> ExactResult:
    s = _sphere(sphere)
    cam = _camera(camera)
    result = ExactResult(reasons=[], near_depth=s.z - s.r)

    if s.r < 0:
        result.reasons.append("negative_radius")
        return result
    if s.z - s.r <= max(cam.near, 1):
        result.reasons.append("too_near")
        return result

    x = Fraction(s.x, SPHERE_ONE)
    y = Fraction(s.y, SPHERE_ONE)
    z = Fraction(s.z, SPHERE_ONE)
    r = Fraction(s.r, SPHERE_ONE)
    fx = Fraction(cam.fx, CAMERA_ONE)
    fy = Fraction(cam.fy, CAMERA_ONE)
    cx = Fraction(cam.cx, CAMERA_ONE)
    cy = Fraction(cam.cy, CAMERA_ONE)
    fb = Fraction(cam.fb, CAMERA_ONE)
    near_depth = z - r
    far_depth = z + r

    result.u_lo = cx + fx * (x - r) / (near_depth if x - r < 0 else far_depth)
    result.u_hi = cx + fx * (x + r) / (near_depth if x + r > 0 else far_depth)
    result.v_lo = cy + fy * (y - r) / (near_depth if y - r < 0 else far_depth)
    result.v_hi = cy + fy * (y + r) / (near_depth if y + r > 0 else far_depth)
    result.t = fb / far_depth
    result.t_ceil = ceil(result.t)

    if (result.u_lo < 0 or result.u_hi >= IMAGE_WIDTH
            or result.v_lo < 0 or result.v_hi >= IMAGE_HEIGHT):
        result.reasons.append("off_image")
        return result

    result.tiles = (floor(result.u_lo / TILE), floor(result.u_hi / TILE),
                    floor(result.v_lo / TILE), floor(result.v_hi / TILE))
    return result


# ----------------------------------------------------------------------------
# Start level
# ----------------------------------------------------------------------------

def start_level(x0: int, x1: int, y0: int, y1: int) -> int:
    # Differences wrap at the port widths, as the hardware forms them
    if x0 >> 4 == x1 >> 4 and (y1 - y0) & 0x7F <= 3:
        return 0
    if x0 >> 4 == x1 >> 4 and ((y1 >> 1) - (y0 >> 1)) & 0x3F <= 1:
        return 1
    if x0 >> 5 == x1 >> 5 and y0 >> 2 == y1 >> 2:
        return 2
    if x0 >> 6 == x1 >> 6 and y0 >> 3 == y1 >> 3:
        return 3
    if ((y1 >> 4) - (y0 >> 4)) & 0x7 <= 3:
        return 4
    return 5


# ----------------------------------------------------------------------------
# Fixed-width model of the projection pipeline
# ----------------------------------------------------------------------------

DIVERGENCES = {
    "D1": "rectangle rounding, each edge outside the exact one by under a tile",
    "D2": "threshold rounding, ceil(t) - 2 <= T <= ceil(t)",
    "D3": "threshold saturation at 255",
    "D4": "a near limit of 0 acts as 2^-8 m",
}


@dataclass
class FixedResult:
    blocked: bool
    level: int
    x0: int
    x1: int
    y0: int
    y1: int
    threshold: int
    edges: tuple
    early: bool
    divergences: list = field(default_factory=list)

    def outputs(self) -> tuple:
        return (int(self.blocked), self.level, self.x0, self.x1,
                self.y0, self.y1, self.threshold)


def _normalize16(value: int) -> tuple:
    exponent = max(value.bit_length() - 1, 0)
    return (value << (15 - exponent)) & 0xFFFF, exponent


def _seed(index: int) -> int:
    # 256/m at the middle of the interval, rounded to 8 bits
    divisor = 257 + 2 * index
    return (131072 + divisor) // (2 * divisor)


SEEDS = tuple(_seed(index) for index in range(1 << SEED_INDEX_BITS))


def _signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def reciprocal(mantissa: int) -> int:
    """Lower bound of 2^29/mantissa for a mantissa in [2^15, 2^16).

    A table seed and one Newton step give Q with Q <= 2^29/M < Q + 2.
    """
    seed = SEEDS[(mantissa >> 8) & 0x7F]
    error = _signed(~((mantissa * seed) >> 6), 11)
    return ((seed << 6) + ((seed * error) >> 11)) & 0x7FFF


def _edge(coord: int, radius: int, low: bool, focal: int, centre: int,
          near_q: int, near_e: int, far_q: int, far_e: int,
          fault: Optional[str]) -> int:
    offset = coord - radius if low else coord + radius
    negative = offset < 0
    up = negative if low else offset > 0
    if fault == "inward":
        up = not up
    magnitude = abs(offset) & 0xFFFF

    product = focal * magnitude
    shift = 32 - product.bit_length()
    normal = ((product << shift) >> 16) & 0xFFFF

    q = near_q if up else far_q
    e = near_e if up else far_e
    scaled = (normal + up) * (q + RECIP_MARGIN * up)
    exponent = shift + e - 14

    if exponent < 0:
        saturated = True
        shifted = 0
    else:
        shifted = (scaled >> 12) >> exponent
        saturated = shifted >= 1 << 17
    mag = EDGE_LIMIT if saturated else (shifted & 0x1FFFF) + up

    return centre - mag if negative else centre + mag


def _threshold(fb: int, far_q: int, far_e: int) -> int:
    product = fb * far_q
    shift = 10 + far_e
    whole = product >> shift
    sticky = int(product & ((1 << shift) - 1) != 0)
    return 255 if whole >= 255 else whole + sticky


def project_fixed(sphere, camera, fault: Optional[str] = None) -> FixedResult:
    """Bit-accurate model of ccu_projection.

    A fault names a deliberate error for the tests (``inward`` rounds every
    edge the wrong way, ``no_saturation`` drops the threshold clamp).
    """
    s = _sphere(sphere)
    cam = _camera(camera)

    near_depth = s.z - s.r
    far_depth = s.z + s.r
    early = s.r < 0 or near_depth <= max(cam.near, 1)

    near_m, near_e = _normalize16(near_depth & 0xFFFF)
    far_m, far_e = _normalize16(far_depth & 0xFFFF)
    near_q = reciprocal(near_m)
    far_q = reciprocal(far_m)

    recip = (near_q, near_e, far_q, far_e)
    u_lo = _edge(s.x, s.r, True, cam.fx, cam.cx, *recip, fault)
    u_hi = _edge(s.x, s.r, False, cam.fx, cam.cx, *recip, fault)
    v_lo = _edge(s.y, s.r, True, cam.fy, cam.cy, *recip, fault)
    v_hi = _edge(s.y, s.r, False, cam.fy, cam.cy, *recip, fault)

    threshold = _threshold(cam.fb, far_q, far_e)
    if fault == "no_saturation":
        threshold = (cam.fb * far_q) >> (10 + far_e) & 0xFF

    off_image = (u_lo < 0 or u_hi >= IMAGE_WIDTH * CAMERA_ONE
                 or v_lo < 0 or v_hi >= IMAGE_HEIGHT * CAMERA_ONE)
    x0 = (u_lo >> 7) & 0xFF
    x1 = (u_hi >> 7) & 0xFF
    y0 = (v_lo >> 7) & 0x7F
    y1 = (v_hi >> 7) & 0x7F

    result = FixedResult(
        blocked=early or off_image,
        level=start_level(x0, x1, y0, y1),
        x0=x0, x1=x1, y0=y0, y1=y1,
        threshold=threshold,
        edges=(u_lo, u_hi, v_lo, v_hi),
        early=early,
    )
    result.divergences = divergences(project_exact(s, cam), result, cam)
    return result


# ----------------------------------------------------------------------------
# Divergences
# ----------------------------------------------------------------------------

def divergences(exact: ExactResult, fixed: FixedResult, camera) -> list:
    """Name each divergence by which the fixed result differs from the exact.

    A difference that no named divergence explains is returned as
    ``unexplained``, and one that clears an exact block as ``unsafe``.
    """
    cam = _camera(camera)
    names = []

    if exact.blocked_early and "off_image" not in exact.reasons:
        if not fixed.blocked:
            names.append("unsafe")
        # Only a depth of exactly one LSB is blocked by the raised limit
        if "too_near" in exact.reasons and cam.near == 0 and exact.near_depth == 1:
            names.append("D4")
        return names

    if fixed.early:
        return ["unexplained"]
    if exact.blocked_early and not fixed.blocked:
        names.append("unsafe")

    scale = Fraction(1, CAMERA_ONE)
    hardware = [Fraction(edge) * scale for edge in fixed.edges]
    exact_edges = (exact.u_lo, exact.u_hi, exact.v_lo, exact.v_hi)
    limit = EDGE_LIMIT * scale
    rectangle_differs = False
    for index, (hw, ex) in enumerate(zip(hardware, exact_edges)):
        outward = ex - hw if index % 2 == 0 else hw - ex
        centre = Fraction(cam.cx if index < 2 else cam.cy, CAMERA_ONE)
        saturated = abs(hw - centre) == limit
        if saturated and fixed.blocked:
            continue
        if outward < 0 or outward >= TILE:
            names.append("unexplained")

    if fixed.blocked and not exact.blocked_early:
        rectangle_differs = True
    if not fixed.blocked and exact.tiles != (fixed.x0, fixed.x1, fixed.y0, fixed.y1):
        rectangle_differs = True
    if rectangle_differs:
        names.append("D1")

    if fixed.threshold != exact.t_ceil:
        if exact.t > 255 and fixed.threshold == 255:
            names.append("D3")
        elif exact.t_ceil - 2 <= fixed.threshold <= exact.t_ceil:
            names.append("D2")
        else:
            names.append("unexplained")
    return names


# ----------------------------------------------------------------------------
# Pyramid and verdicts
# ----------------------------------------------------------------------------

def build_pyramid(frame_pixels: Sequence[bytes], invalid: int) -> list:
    """Levels 0 to 5 as lists of rows, invalid pixels as 255."""
    table = bytes(255 if value == invalid else value for value in range(256))
    base = []
    for tile_row in range(TILE_ROWS):
        maxima = bytearray(TILE_COLS)
        for line in frame_pixels[tile_row * TILE:(tile_row + 1) * TILE]:
            pixels = bytes(line).translate(table)
            for col in range(TILE_COLS):
                value = max(pixels[col * TILE:(col + 1) * TILE])
                if value > maxima[col]:
                    maxima[col] = value
        base.append(list(maxima))

    pyramid = [base]
    for _ in range(1, LEVEL_COUNT):
        below = pyramid[-1]
        rows = (len(below) + 1) // 2
        cols = (len(below[0]) + 1) // 2
        level = []
        for row in range(rows):
            entries = []
            for col in range(cols):
                value = 0
                for j in (2 * row, 2 * row + 1):
                    for i in (2 * col, 2 * col + 1):
                        if j < len(below) and i < len(below[0]):
                            value = max(value, below[j][i])
                entries.append(value)
            level.append(entries)
        pyramid.append(level)
    return pyramid


def sphere_blocked(pyramid, rect, threshold: int) -> bool:
    x0, x1, y0, y1 = rect
    base = pyramid[0]
    return any(base[row][col] >= threshold
               for row in range(y0, y1 + 1)
               for col in range(x0, x1 + 1))


BLOCKED = 1 << 16
NO_FRAME = 1 << 20
NO_CAMERA = 1 << 21


def primitive_verdict(spheres, camera, pyramid, frame_number: int,
                      ident: int, camera_committed: bool = True) -> int:
    """Verdict word of one primitive.

    A primitive without a committed camera is blocked at index 0 whatever
    its spheres, and keeps its no-frame bit and frame number.
    """
    word = ident & 0xFFFF
    if pyramid is None:
        word |= BLOCKED | NO_FRAME
    else:
        word |= (frame_number & 0xFF) << 24
    if not camera_committed:
        return word | BLOCKED | NO_CAMERA
    if pyramid is None:
        return word
    for index, sphere in enumerate(spheres):
        projected = project_fixed(sphere, camera)
        rect = (projected.x0, projected.x1, projected.y0, projected.y1)
        if projected.blocked or sphere_blocked(pyramid, rect, projected.threshold):
            return word | BLOCKED | index << 17
    return word


# ----------------------------------------------------------------------------
# Committed camera
# ----------------------------------------------------------------------------

@dataclass
class CameraRegisters:
    """Staging and committed camera sets and the camera-committed bit."""
    staging: Camera = Camera()
    committed: Camera = Camera()
    camera_committed: bool = False

    def write(self, **fields) -> None:
        self.staging = self.staging._replace(**fields)

    def commit(self) -> None:
        self.committed = self.staging
        self.camera_committed = True

    def register_reset(self) -> None:
        self.staging = Camera()
        self.committed = Camera()
        self.camera_committed = False

    def core_reset(self) -> None:
        """A core reset alone leaves the registers and the committed set."""

    def status_camera_bit(self) -> int:
        return int(self.camera_committed) << 2

    def sample(self) -> tuple:
        """What a primitive takes with its first beat."""
        return self.committed, self.camera_committed
