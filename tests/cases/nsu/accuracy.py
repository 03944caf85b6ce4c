#!/usr/bin/env python3
import importlib
import math
import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

SNAPSHOTS = 2000
DELTA = 256
SEEDS = 4
STEERING = numpy.array([1, 1j, -1, -1j])


def clip(value):
    return max(-8, min(7, int(round(value))))


def snapshot(rng, jammer):
    if not jammer:
        return [(clip(rng.gauss(0, 3)), clip(rng.gauss(0, 3))) for _ in range(4)]
    angle = rng.random() * 2 * math.pi
    base = 5 * complex(math.cos(angle), math.sin(angle))
    return [(clip((base * s).real + rng.gauss(0, 0.7)), clip((base * s).imag + rng.gauss(0, 0.7))) for s in STEERING]


def depth(weights):
    # jammer power at the output against the matched gain, beamformer sum conj(w_a) x_a
    w = numpy.asarray(weights)
    return 10 * math.log10(abs(numpy.vdot(w, STEERING)) ** 2 / (numpy.vdot(w, w).real * 4))


def run(module, jammer, forget, seed):
    rng = random.Random(seed)
    steer = module.NullSteer(DELTA)
    covariance = (DELTA / 32) ** 2 * numpy.eye(4, dtype=complex)
    decay = 1 - 2.0 ** -forget
    for _ in range(SNAPSHOTS):
        samples = snapshot(rng, jammer)
        steer.absorb(samples, forget)
        x = numpy.array([complex(i, q) for i, q in samples])
        covariance = decay ** 2 * covariance + numpy.outer(x, x.conj())
    fixed = numpy.array([complex(i, q) / 4096 for i, q in steer.solve()])
    exact = numpy.linalg.solve(covariance, numpy.eye(4)[0])
    exact = exact / exact[0]
    return depth(fixed), depth(exact), numpy.max(numpy.abs(fixed - exact))


def main():
    module = importlib.import_module(sys.argv[1] if len(sys.argv) > 1 else "model.nsu")
    for jammer, forgets in ((True, (4, 6, 8, 10, 12)), (False, (4, 8, 12))):
        for forget in forgets:
            rows = [run(module, jammer, forget, seed) for seed in range(SEEDS)]
            model_depth = 10 * math.log10(numpy.mean([10 ** (row[0] / 10) for row in rows]))
            float_depth = 10 * math.log10(numpy.mean([10 ** (row[1] / 10) for row in rows]))
            error = max(row[2] for row in rows)
            label = "jammer" if jammer else "noise"
            print(f"{label} f={forget:2d} model {model_depth:6.1f} dB float {float_depth:6.1f} dB weight error {error:.3f}")


if __name__ == "__main__":
    main()
