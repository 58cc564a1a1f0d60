# ============================================================================
# test_projection.py   Projection RTL against the fixed-width model
# ============================================================================

import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from ccu_model import project_fixed  # noqa: E402
import sphere_cases  # noqa: E402

BUILD = ROOT / "build" / "projection"
SOURCES = [
    ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv",
    ROOT / "rtl" / "ccu_clock_gate.sv",
    ROOT / "rtl" / "ccu_projection_pipe.sv",
    ROOT / "rtl" / "ccu_projection_reciprocal.sv",
    ROOT / "rtl" / "ccu_projection_edge.sv",
    ROOT / "rtl" / "ccu_projection.sv",
    ROOT / "tests" / "projection_tb.sv",
]
RANDOM_GROUPS = 2500
GROUP = 8


def vector_line(sphere, camera, camera_set, prim, index):
    result = project_fixed(sphere, camera)
    fields = [(v & 0xFFFF, 16) for v in sphere]
    fields += [(v, 16) for v in camera]
    fields += [(camera_set, 1), (prim, 2), (index, 3)]
    fields += [(int(result.blocked), 1), (result.level, 3), (result.x0, 8),
               (result.x1, 8), (result.y0, 7), (result.y1, 7),
               (result.threshold, 8)]
    word = 0
    position = 0
    for value, width in fields:
        word |= value << position
        position += width
    return f"{word:052x}"


def write_vectors(path: Path) -> int:
    rng = random.Random(2026)
    groups = []
    cases = sphere_cases.edge_spheres()
    for sphere, camera in cases:
        if groups and groups[-1][0] == camera and len(groups[-1][1]) < GROUP:
            groups[-1][1].append(sphere)
        else:
            groups.append((camera, [sphere]))
    for _ in range(RANDOM_GROUPS):
        camera = sphere_cases.random_camera(rng)
        groups.append((camera, [sphere_cases.random_sphere(rng) for _ in range(GROUP)]))

    lines = []
    for number, (camera, spheres) in enumerate(groups):
        camera_set = rng.randrange(2) if number % 5 else number & 1
        for index, sphere in enumerate(spheres):
            lines.append(vector_line(sphere, camera, camera_set, number & 3, index))
    path.write_text("\n".join(lines) + "\n")
    return len(lines)


@pytest.fixture(scope="module")
def simulator():
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not on PATH")
    BUILD.mkdir(parents=True, exist_ok=True)
    command = [verilator, "--binary", "--timing", "-j", "2", "-Wno-fatal",
               "--top-module", "projection_tb", "-Mdir", str(BUILD / "obj"),
               "-o", "projection_tb"] + [str(source) for source in SOURCES]
    build = subprocess.run(command, capture_output=True, text=True)
    (BUILD / "build.log").write_text(build.stdout + build.stderr)
    assert build.returncode == 0, build.stderr[-3000:]
    return BUILD / "obj" / "projection_tb"


def run(binary: Path, vectors: Path, count: int, seed: int, ready: int):
    result = subprocess.run(
        [str(binary), f"+vectors={vectors}", f"+count={count}",
         f"+seed={seed}", f"+ready={ready}"],
        capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_projection_matches_model(simulator):
    vectors = BUILD / "vectors.hex"
    count = write_vectors(vectors)
    for seed, ready in ((1, 70), (2, 30), (3, 100)):
        code, log = run(simulator, vectors, count, seed, ready)
        (BUILD / f"run_{seed}.log").write_text(log)
        assert code == 0 and "PASS" in log, log[-3000:]


def test_projection_catches_a_wrong_vector(simulator):
    vectors = BUILD / "vectors.hex"
    if not vectors.exists():
        write_vectors(vectors)
    lines = vectors.read_text().split()
    word = int(lines[777], 16) ^ (1 << 200)
    lines[777] = f"{word:052x}"
    broken = BUILD / "vectors_broken.hex"
    broken.write_text("\n".join(lines) + "\n")
    code, log = run(simulator, broken, len(lines), 1, 70)
    (BUILD / "run_broken.log").write_text(log)
    assert code != 0 and "MISMATCH vector 777" in log, log[-3000:]
