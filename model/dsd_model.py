"""Bit-exact reference model of dsd_slice.

Arrays of one frame have the shape (256, ...) and arrays of a group of
frames have the shape (frames, 256, ...). Metrics are (..., 256, 4) with
quadrant q on the last axis, and LLRs are (..., 256, 2) with bits b0 and
b1 on the last axis.
"""

from dataclasses import dataclass

import numpy as np

SYMBOLS = 256
WINDOW = 16
WINDOWS = SYMBOLS // WINDOW
STATES = 4
PASSES = 3

FORWARD_SPAN = 381
BACKWARD_SPAN = 126
CANDIDATE_SPAN = 507

CHECK_BOUNDS = True


class BoundError(AssertionError):
    pass


def bound(condition, message):
    if CHECK_BOUNDS and not np.all(condition):
        raise BoundError(message)


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap10(value):
    return wrap(value, 10)


def fits(value, bits):
    half = 1 << (bits - 1)
    return (value >= -half) & (value < half)


def sat6(value):
    return np.clip(value, -32, 31)


# gray map of the step d = (s' - s) mod 4, indexed [s, s']
STEP = (np.arange(STATES)[None, :] - np.arange(STATES)[:, None]) % STATES
BIT0 = np.array([0, 1, 1, 0])[STEP]
BIT1 = np.array([0, 0, 1, 1])[STEP]

LOWER = np.tril(np.ones((STATES, STATES), dtype=bool), -1)


def branch_metrics(metrics, la0, la1):
    """gamma[..., s, s'] of one symbol, or of every symbol of a frame."""
    metrics = np.asarray(metrics, dtype=np.int64)
    la0 = np.asarray(la0, dtype=np.int64)[..., None, None]
    la1 = np.asarray(la1, dtype=np.int64)[..., None, None]
    return metrics[..., None, :] + BIT0 * la0 + BIT1 * la1


def ge10(a, b):
    return wrap10(a - b) >= 0


def select(candidates):
    """Largest of four 10-bit candidates on the last axis.

    Returns the value, the index of the winner and whether another
    candidate had the same value. A tie goes to the lower index.
    """
    at_least = ge10(candidates[..., :, None], candidates[..., None, :])
    above = ~np.swapaxes(at_least, -1, -2)
    wins = np.where(LOWER, above, at_least).all(axis=-1)
    bound(wins.sum(axis=-1) == 1, "maximum selection is not one-hot")

    index = wins.argmax(axis=-1)
    value = np.take_along_axis(candidates, index[..., None], axis=-1)[..., 0]
    tie = (wrap10(candidates - value[..., None]) == 0).sum(axis=-1) > 1
    return value, index, tie


def forward_step(alpha, gamma):
    """alpha_{k+1}(s') and the chosen predecessor s of every s'."""
    candidates = wrap10(np.asarray(alpha)[..., None, :] + np.swapaxes(gamma, -1, -2))
    return select(candidates)


def backward_step(beta, gamma):
    """beta_k(s) from beta_{k+1} and the chosen successor s' of every s."""
    candidates = wrap10(gamma + np.asarray(beta)[..., None, :])
    return select(candidates)


def normalize(metric):
    return wrap10(metric - metric[..., :1])


def boundary_of(beta):
    value = normalize(beta)[..., 1:]
    bound(fits(value, 8), "normalized boundary exceeds 8 bits")
    return wrap(value, 8)


def start_vector(boundary, window):
    """Start of the backward recursion of a window (beta of symbol 16w + 16)."""
    if boundary is None or window == WINDOWS - 1:
        return np.zeros(STATES, dtype=np.int64)
    stored = np.asarray(boundary[..., window, :], dtype=np.int64)
    return np.concatenate([np.zeros_like(stored[..., :1]), stored], axis=-1)


def add12(a, b):
    total = np.asarray(a, dtype=np.int64) + b
    bound(fits(total, 12), "LLR sum exceeds 12 bits")
    return wrap(total, 12)


def sub12(a, b):
    total = np.asarray(a, dtype=np.int64) - b
    bound(fits(total, 12), "LLR difference exceeds 12 bits")
    return wrap(total, 12)


def prior(posterior, previous):
    """La = posterior - extrinsic of the previous pass."""
    posterior = np.asarray(posterior, dtype=np.int64)
    previous = np.asarray(previous, dtype=np.int64)
    bound(fits(posterior, 6), "posterior exceeds 6 bits")
    bound(fits(previous, 6), "extrinsic exceeds 6 bits")
    return posterior - previous


def forward(metrics, priors):
    """alpha_0 .. alpha_256 of every frame, and the count of tied selections."""
    frames = metrics.shape[0]
    alpha = np.zeros((frames, STATES), dtype=np.int64)
    exact = alpha.copy()
    trace = np.zeros((frames, SYMBOLS + 1, STATES), dtype=np.int64)
    ties = 0

    for k in range(SYMBOLS):
        gamma = branch_metrics(metrics[:, k], priors[:, k, 0], priors[:, k, 1])
        alpha, _, tie = forward_step(alpha, gamma)
        ties += int(tie.sum())
        trace[:, k + 1] = alpha

        # unwrapped copy, only to prove the modular comparison exact
        if CHECK_BOUNDS:
            candidates = exact[:, None, :] + np.swapaxes(gamma, -1, -2)
            bound(np.ptp(candidates, axis=-1) <= CANDIDATE_SPAN, f"forward candidates of symbol {k} span more than {CANDIDATE_SPAN}")
            exact = candidates.max(axis=-1)
            bound(wrap10(exact) == alpha, f"forward metric of symbol {k + 1} differs from the unwrapped maximum")
            bound(np.ptp(exact, axis=-1) <= FORWARD_SPAN, f"forward metrics of symbol {k + 1} span more than {FORWARD_SPAN}")

    return trace, ties


def backward(metrics, priors, starts):
    """beta_{k+1} as used by symbol k, beta_{16w} of every window, and the count of tied selections.

    The windows are independent, so they run side by side on an extra axis.
    """
    frames = metrics.shape[0]
    metrics = metrics.reshape(frames, WINDOWS, WINDOW, STATES)
    priors = priors.reshape(frames, WINDOWS, WINDOW, 2)
    following = np.zeros((frames, WINDOWS, WINDOW, STATES), dtype=np.int64)
    beta = wrap10(starts)
    exact = beta.copy()
    bound(np.ptp(exact, axis=-1) <= BACKWARD_SPAN, f"start vector spans more than {BACKWARD_SPAN}")
    ties = 0

    for j in range(WINDOW - 1, -1, -1):
        following[:, :, j] = beta
        gamma = branch_metrics(metrics[:, :, j], priors[:, :, j, 0], priors[:, :, j, 1])
        beta, _, tie = backward_step(beta, gamma)
        ties += int(tie.sum())

        if CHECK_BOUNDS:
            candidates = gamma + exact[..., None, :]
            bound(np.ptp(candidates, axis=-1) <= CANDIDATE_SPAN, f"backward candidates at window offset {j} span more than {CANDIDATE_SPAN}")
            exact = candidates.max(axis=-1)
            bound(wrap10(exact) == beta, f"backward metric at window offset {j} differs from the unwrapped maximum")
            bound(np.ptp(exact, axis=-1) <= BACKWARD_SPAN, f"backward metrics at window offset {j} span more than {BACKWARD_SPAN}")

    return following.reshape(frames, SYMBOLS, STATES), beta, ties


def llr(alpha, gamma, beta):
    """Max-log LLR of b0 and b1 from alpha_k, gamma_k and beta_{k+1}."""
    total = add12(add12(normalize(alpha)[..., :, None], gamma), normalize(beta)[..., None, :])
    bits = []
    for bit in (BIT0, BIT1):
        one = np.where(bit == 1, total, -4096).max(axis=(-2, -1))
        zero = np.where(bit == 0, total, -4096).max(axis=(-2, -1))
        bits.append(sub12(one, zero))
    return np.stack(bits, axis=-1)


@dataclass
class PassResult:
    extrinsic: np.ndarray
    boundary: np.ndarray
    llr: np.ndarray
    alpha: np.ndarray
    beta: np.ndarray
    forward_ties: int
    backward_ties: int


def _as_frames(array, dims):
    array = np.asarray(array, dtype=np.int64)
    if array.ndim == dims:
        return array[None], True
    return array, False


def run_pass(metrics, priors=None, boundary=None, store=True):
    """One pass over one frame or a group of frames.

    priors defaults to zero and boundary (frames, 16, 3) to None, which
    starts every window from zero as in the first pass. Entry w of a
    boundary starts window w, and entry 15 is never used. With store set,
    the result holds the boundary that this pass leaves for the next one.
    """
    metrics, single = _as_frames(metrics, 2)
    frames = metrics.shape[0]
    bound((metrics >= 0) & (metrics <= 255), "metric outside 0..255")

    if priors is None:
        priors = np.zeros((frames, SYMBOLS, 2), dtype=np.int64)
    else:
        priors, _ = _as_frames(priors, 2)
        priors = np.broadcast_to(priors, (frames, SYMBOLS, 2))
    bound(np.abs(priors) <= 63, "prior outside -63..63")

    if boundary is not None:
        boundary, _ = _as_frames(boundary, 2)
        boundary = np.broadcast_to(boundary, (frames, WINDOWS, STATES - 1))
        bound(fits(boundary, 8), "stored boundary exceeds 8 bits")

    starts = np.stack([np.broadcast_to(start_vector(boundary, window), (frames, STATES)) for window in range(WINDOWS)], axis=1)
    alpha, forward_ties = forward(metrics, priors)
    beta, first, backward_ties = backward(metrics, priors, starts)

    gamma = branch_metrics(metrics, priors[..., 0], priors[..., 1])
    full = llr(alpha[:, :SYMBOLS], gamma, beta)
    extrinsic = sat6(sub12(full, priors))

    stored = None
    if store:
        stored = np.zeros((frames, WINDOWS, STATES - 1), dtype=np.int64)
        for window in range(1, WINDOWS):
            stored[:, window - 1] = boundary_of(first[:, window])

    if single:
        return PassResult(extrinsic[0], None if stored is None else stored[0], full[0], alpha[0], beta[0], forward_ties, backward_ties)
    return PassResult(extrinsic, stored, full, alpha, beta, forward_ties, backward_ties)


@dataclass
class GroupResult:
    passes: list
    priors: list

    @property
    def extrinsic(self):
        return np.stack([result.extrinsic for result in self.passes])


def run_group(metrics, posteriors):
    """Three passes of one frame or a group, in closed loop with the LDPC decoder.

    posteriors is either the pair of posterior frames returned after
    passes 0 and 1, or a function (pass, extrinsic) that returns the
    posterior frame for the extrinsics of that pass.
    """
    if callable(posteriors):
        source = posteriors
    else:
        source = lambda index, extrinsic: posteriors[index]

    passes = []
    priors = []
    extrinsic = None
    boundary = None
    for index in range(PASSES):
        if index == 0:
            la = np.zeros(np.shape(metrics)[:-1] + (2,), dtype=np.int64)
        else:
            la = prior(source(index - 1, extrinsic), extrinsic)
        result = run_pass(metrics, la, boundary, store=index < PASSES - 1)
        passes.append(result)
        priors.append(la)
        extrinsic = result.extrinsic
        boundary = result.boundary

    return GroupResult(passes, priors)
