import numpy as np

from mlse_model import (CHUNKS, FIRST_DECISION_STEP, HIST, LAST_STEP, LEVELS, METRIC_MAX,
                        SQ_W, SYMBOLS_PER_CHUNK, TAPS, WIN_LEN, parse_parameters)


def detect_windows(samples, entries, m):
    """The reference detector run on many windows at once with NumPy.

    samples is an integer array of shape (windows, 160). The result is an
    array of shape (windows, 16) of chunks, equal to detect_window on every
    row. It serves long error-rate runs and is checked against the reference.
    """
    samples = np.asarray(samples, dtype=np.int64)
    windows = samples.shape[0]
    assert samples.shape[1] == WIN_LEN
    prm = parse_parameters(entries)
    taps = np.array(prm.field, dtype=np.int64)
    tap_re = taps[..., 0]
    tap_im = taps[..., 1]
    intensity_q = np.array(prm.intensity, dtype=np.int64)
    top = (1 << SQ_W) - 1
    index = np.arange(LEVELS * m, dtype=np.int64)

    # START STATE
    valid = np.zeros((windows, m), dtype=bool)
    valid[:, 0] = True
    metric = np.zeros((windows, m), dtype=np.int64)
    history = np.zeros((windows, m, HIST), dtype=np.int64)
    state_re = np.full((windows, m), tap_re[1:, 0].sum())
    state_im = np.full((windows, m), tap_im[1:, 0].sum())
    rows = np.arange(windows)[:, None]
    decisions = np.zeros((windows, CHUNKS * SYMBOLS_PER_CHUNK), dtype=np.int64)

    for n in range(WIN_LEN):
        # BRANCH METRICS
        yi = samples[:, n] + prm.offset
        power = np.clip((state_re ** 2 + state_im ** 2 + 128) >> 8, 0, top)
        cross = (state_re[..., None] * tap_re[0] + state_im[..., None] * tap_im[0] + 64) >> 7
        level_i = np.clip(power[..., None] + intensity_q + cross, 0, top)
        error = yi[:, None, None] - level_i
        branch = np.clip((error * error + 8) >> 4, 0, top)
        cand_metric = np.minimum(metric[..., None] + branch, METRIC_MAX).reshape(windows, -1)
        cand_valid = np.repeat(valid, LEVELS, axis=1)

        # SELECTION
        key = ((~cand_valid).astype(np.int64) << 32) | (np.where(cand_valid, cand_metric, 0) << 10) | index
        order = np.argsort(key, axis=1)[:, :m]
        parent = order // LEVELS
        level = order % LEVELS
        chosen_metric = cand_metric[rows, order]
        valid = cand_valid[rows, order]
        metric = np.where(valid, chosen_metric - chosen_metric[:, :1], 0)
        history = np.concatenate([level[..., None], history[rows, parent, :HIST - 1]], axis=2)
        state_re = sum(tap_re[k][history[..., k - 1]] for k in range(1, TAPS))
        state_im = sum(tap_im[k][history[..., k - 1]] for k in range(1, TAPS))

        # DECISIONS
        if FIRST_DECISION_STEP <= n < LAST_STEP:
            decisions[:, n - FIRST_DECISION_STEP] = history[:, 0, HIST - 1]
        elif n == LAST_STEP:
            for j in range(SYMBOLS_PER_CHUNK):
                decisions[:, n - FIRST_DECISION_STEP + j] = history[:, 0, HIST - 1 - j]

    weights = 1 << (2 * np.arange(SYMBOLS_PER_CHUNK))
    return (decisions.reshape(windows, CHUNKS, SYMBOLS_PER_CHUNK) * weights).sum(axis=2)
