#!/usr/bin/env python3
"""Seeded test vectors of dsd_slice from the reference model.

Each frame is a differentially encoded 16-QAM channel turned into quadrant
metrics. A stand-in for the LDPC decoder closes the loop over the three
passes, and the model gives the expected extrinsics.
"""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

import dsd_model

DEFAULT_SEED = 2718
DEFAULT_GROUPS = 24
DEFAULT_ENGINES = 4
DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

SYMBOLS = dsd_model.SYMBOLS
WORDS = SYMBOLS // 4

# quadrant step of the bit pair, indexed [b0, b1]
STEP_OF_BITS = np.array([[0, 3], [1, 2]])

CONFIDENCE = (6, 14)
AGAINST_FRACTION = 0.04


def uniform(rng, shape):
    count = int(np.prod(shape))
    return np.array([rng.random() for _ in range(count)]).reshape(shape)


def noise(rng, shape):
    # sum of twelve uniforms, added in a fixed order: only exactly rounded
    # operations touch the values, so the metrics do not depend on libm
    draws = uniform(rng, shape + (12,))
    total = draws[..., 0]
    for index in range(1, 12):
        total = total + draws[..., index]
    return total - 6.0


def rotate(x, y, quadrant):
    turns = [(x, y), (-y, x), (-x, -y), (y, -x)]
    rx = np.select([quadrant == q for q in range(4)], [turn[0] for turn in turns])
    ry = np.select([quadrant == q for q in range(4)], [turn[1] for turn in turns])
    return rx, ry


def group_conditions(group, groups):
    # noise rises across the groups and the metric scale follows 1 / sigma^2 up
    # to a cap, so the quiet groups saturate most extrinsics and the noisy ones few
    sigma = 0.08 + 1.2 * group / max(groups - 1, 1)
    scale = min(32.0, 3.0 / (sigma * sigma))
    return sigma, scale


def channel(rng, engines, sigma, scale):
    bits = (uniform(rng, (engines, SYMBOLS, 2)) < 0.5).astype(np.int64)
    step = STEP_OF_BITS[bits[..., 0], bits[..., 1]]
    quadrant = np.cumsum(step, axis=1) % 4

    level = np.where(uniform(rng, (engines, SYMBOLS, 2)) < 0.5, 1.0, 3.0)
    x, y = rotate(level[..., 0], level[..., 1], quadrant)
    x = x + sigma * noise(rng, (engines, SYMBOLS))
    y = y + sigma * noise(rng, (engines, SYMBOLS))

    metrics = np.zeros((engines, SYMBOLS, 4), dtype=np.int64)
    for q in range(4):
        nearest = None
        for px in (1.0, 3.0):
            for py in (1.0, 3.0):
                cx, cy = rotate(np.full(quadrant.shape, px), np.full(quadrant.shape, py), np.full(quadrant.shape, q))
                distance = (x - cx) * (x - cx) + (y - cy) * (y - cy)
                nearest = distance if nearest is None else np.minimum(nearest, distance)
        metrics[..., q] = np.clip(np.floor(255.5 - scale * nearest), 0, 255).astype(np.int64)

    return bits, metrics


def decoder_for(bits, draws):
    """LDPC stand-in: the extrinsic moved toward the true bit, with some posteriors against it."""
    def decoder(index, extrinsic):
        toward = np.where(bits == 1, CONFIDENCE[index], -CONFIDENCE[index])
        posterior = dsd_model.sat6(extrinsic + toward)

        flip, extreme, level = draws[index]
        against = np.where(bits == 1, -1 - np.floor(level * 32), 1 + np.floor(level * 31)).astype(np.int64)
        against = np.where(extreme < 0.5, np.where(bits == 1, -32, 31), against)
        return np.where(flip < AGAINST_FRACTION, against, posterior)

    return decoder


def metric_words(frame):
    lines = []
    for word in range(WORDS):
        value = 0
        for j in range(4):
            for q in range(4):
                value |= int(frame[4 * word + j, q]) << (32 * j + 8 * q)
        lines.append(f"{value:032x}")
    return lines


def llr_beats(llrs):
    """One beat per position from (engines, 256, 2) LLRs."""
    engines = llrs.shape[0]
    lines = []
    for position in range(SYMBOLS):
        value = 0
        for engine in range(engines):
            b0, b1 = (int(v) & 0x3F for v in llrs[engine, position])
            value |= (b0 | b1 << 6) << (12 * engine)
        lines.append(f"{value:0{3 * engines}x}")
    return lines


def generate(seed, groups, engines):
    rng = random.Random(seed)
    metric_lines = []
    posterior_lines = []
    extrinsic_lines = []
    summary = {
        "metric_0": 0, "metric_255": 0, "le_low": [0, 0, 0], "le_high": [0, 0, 0],
        "la_min": 0, "la_max": 0, "la_min_count": 0, "la_max_count": 0,
        "forward_ties": 0, "backward_ties": 0, "bit_errors": [0, 0, 0], "bits": 0,
    }

    for group in range(groups):
        sigma, scale = group_conditions(group, groups)
        bits, metrics = channel(rng, engines, sigma, scale)
        draws = [uniform(rng, (3, engines, SYMBOLS, 2)) for _ in range(2)]

        posteriors = []
        decoder = decoder_for(bits, draws)

        def recording(index, extrinsic):
            posterior = decoder(index, extrinsic)
            posteriors.append(posterior)
            return posterior

        result = dsd_model.run_group(metrics, recording)

        for engine in range(engines):
            metric_lines += metric_words(metrics[engine])
        for posterior in posteriors:
            posterior_lines += llr_beats(posterior)
        for index, outcome in enumerate(result.passes):
            extrinsic_lines += llr_beats(outcome.extrinsic)

            summary["le_low"][index] += int((outcome.extrinsic == -32).sum())
            summary["le_high"][index] += int((outcome.extrinsic == 31).sum())
            summary["forward_ties"] += outcome.forward_ties
            summary["backward_ties"] += outcome.backward_ties
            summary["bit_errors"][index] += int(((outcome.llr > 0) != (bits == 1)).sum())

        priors = np.stack(result.priors[1:])
        summary["metric_0"] += int((metrics == 0).sum())
        summary["metric_255"] += int((metrics == 255).sum())
        summary["la_min"] = min(summary["la_min"], int(priors.min()))
        summary["la_max"] = max(summary["la_max"], int(priors.max()))
        summary["la_min_count"] += int((priors == -63).sum())
        summary["la_max_count"] += int((priors == 63).sum())
        summary["bits"] += bits.size

    return metric_lines, posterior_lines, extrinsic_lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--groups", type=int, default=DEFAULT_GROUPS)
    parser.add_argument("--engines", type=int, default=DEFAULT_ENGINES)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out and write nothing")
    args = parser.parse_args()

    metric_lines, posterior_lines, extrinsic_lines, summary = generate(args.seed, args.groups, args.engines)

    command = f"python3 model/gen_vectors.py --out tests/cases --seed {args.seed}"
    if args.groups != DEFAULT_GROUPS:
        command += f" --groups {args.groups}"
    if args.engines != DEFAULT_ENGINES:
        command += f" --engines {args.engines}"
    title = f"// generated by {command}, do not edit\n"

    files = {
        "vectors.svh": title + f"localparam int VEC_GROUPS = {args.groups};\nlocalparam int VEC_ENGINES = {args.engines};\n",
        "metrics.hex": title + "\n".join(metric_lines) + "\n",
        "posteriors.hex": title + "\n".join(posterior_lines) + "\n",
        "extrinsics.hex": title + "\n".join(extrinsic_lines) + "\n",
    }

    print(f"groups {args.groups}, engines {args.engines}, seed {args.seed}")
    print(f"metrics at 0: {summary['metric_0']}, at 255: {summary['metric_255']}")
    for index in range(dsd_model.PASSES):
        print(f"pass {index}: Le at -32: {summary['le_low'][index]}, at +31: {summary['le_high'][index]}, "
              f"hard-decision errors {summary['bit_errors'][index]} of {summary['bits']}")
    print(f"La from {summary['la_min']} to {summary['la_max']}, "
          f"{summary['la_min_count']} at -63 and {summary['la_max_count']} at +63")
    print(f"ties in the recursions: forward {summary['forward_ties']}, backward {summary['backward_ties']}")

    if args.check:
        stale = []
        for name, text in files.items():
            path = args.out / name
            if not path.is_file() or path.read_text() != text:
                stale.append(str(path))
        for path in stale:
            print(f"differs: {path}", file=sys.stderr)
        return 1 if stale else 0

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (args.out / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
