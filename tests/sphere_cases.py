# ============================================================================
# sphere_cases.py   Spheres and cameras for the projection tests
# ============================================================================

import random

from ccu_model import Camera

DEFAULT_CAMERA = Camera()
# Threshold near 255: fb of 70 px*m
NEAR_SATURATION_CAMERA = Camera(fb=70 * 16)


def random_camera(rng: random.Random) -> Camera:
    if rng.random() < 0.15:
        return Camera(*(rng.randrange(0x10000) for _ in range(6)))
    return Camera(
        fx=rng.randrange(150 * 16, 2000 * 16),
        fy=rng.randrange(150 * 16, 2000 * 16),
        cx=rng.randrange(500 * 16, 780 * 16),
        cy=rng.randrange(300 * 16, 500 * 16),
        fb=rng.randrange(10 * 16, 300 * 16),
        near=rng.choice((0, 0, rng.randrange(0, 256))),
    )


def random_sphere(rng: random.Random) -> tuple:
    if rng.random() < 0.15:
        return tuple(rng.randrange(-0x8000, 0x8000) for _ in range(4))
    z = rng.randrange(-256, 20 * 256)
    r = rng.randrange(-8, 2 * 256) if rng.random() < 0.95 else rng.randrange(-0x8000, 0)
    reach = max(z, 256)
    x = rng.randrange(-reach, reach)
    y = rng.randrange(-reach, reach)
    return (x, y, z, r)


def edge_spheres() -> list:
    """Pairs of (sphere, camera) at the limits that the specification names."""
    cases = []

    # Near limit, and a near limit of 0
    for near in (0, 1, 64, 300):
        camera = DEFAULT_CAMERA._replace(near=near)
        for r in (0, 3, 40):
            for depth in range(near - 2, near + 3):
                cases.append(((0, 0, depth + r, r), camera))

    # Threshold near 255, z + r across fb/255
    for far in range(60, 82):
        for r in (0, 4, 16):
            cases.append(((0, 0, far - r, r), NEAR_SATURATION_CAMERA))
            cases.append(((0, 0, far - r, r), NEAR_SATURATION_CAMERA._replace(near=0)))

    # Negative radius
    for r in (-1, -2, -256, -0x8000):
        cases.append(((0, 0, 1024, r), DEFAULT_CAMERA))

    # Edges across each image border and tile boundary, at 1 m and 2 m
    for z in (256, 512):
        for r in (0, 1, 7, 32):
            scale = z // 256
            for x in range(-256 * scale - 24, -256 * scale + 25):
                cases.append(((x - r if x < 0 else x, 0, z, r), DEFAULT_CAMERA))
                cases.append(((-x, 0, z, r), DEFAULT_CAMERA))
            for y in range(-160 * scale - 24, -160 * scale + 25):
                cases.append(((0, y, z, r), DEFAULT_CAMERA))
                cases.append(((0, -y, z, r), DEFAULT_CAMERA))
    return cases
