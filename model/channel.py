import argparse
from dataclasses import dataclass

import numpy as np

from mlse_batch import detect_windows
from mlse_model import FIELD_W, LEVELS, TAPS, WIN_LEN, pack_parameters, unpack_chunks

# LINK CONSTANTS
BAUD = 26.5625e9
WAVELENGTH = 1550e-9
DISPERSION = 17e-6            # s/m^2, standard single-mode fibre at 1550 nm
LIGHT = 299792458.0
BETA2 = -DISPERSION * WAVELENGTH ** 2 / (2 * np.pi * LIGHT)

OVERSAMPLE = 32
SPAN = 256                    # symbols in the pulse simulation grid
PRE_TAPS = 4                  # simulated taps ahead of the cursor
POST_TAPS = 6                 # simulated taps beyond the detector's last tap
RESIDUAL = 0.1                # field left outside the six taps by the equalizer


@dataclass(frozen=True)
class Link:
    length_km: float
    alpha: float              # linewidth enhancement, transient chirp
    adiabatic_ghz: float      # adiabatic frequency step from level 0 to level 3
    extinction_db: float
    timing: float             # cursor sampling instant from the pulse centre, symbols
    offset: int               # YOFF
    top: float                # steady level-3 intensity in sample steps before the offset
    noise: float              # rms additive noise in sample steps
    bandwidth: float = 0.75   # field pulse -3 dB bandwidth over the baud rate

    def describe(self):
        return (f"{self.length_km:g} km, alpha {self.alpha:g}, adiabatic {self.adiabatic_ghz:g} GHz,"
                f" ER {self.extinction_db:g} dB, timing {self.timing:+.3f}, YOFF {self.offset},"
                f" noise {self.noise:g}")


# Links of parameter sets 0 to 14. The timing of each link comes from a
# sweep of the sampling instant (--sweep). The scale then puts 1 in 10^4
# noiseless samples above 127, with YOFF at the mean intensity for the
# sets centred on zero. Sets 0 to 2 carry the test streams, so their noise
# is set for a symbol error rate between 1e-3 and 1e-2 at M = 4.
LINKS = [
    Link(20, 2.0, 3.0, 6.0, -0.8125, 110, 196, 5.0),
    Link(30, 1.5, 3.0, 7.0, -1.2500, -4, 113, 3.0),
    Link(40, 2.5, 3.0, 6.0, -1.1250, 97, 181, 3.0),
    Link(20, 1.0, 2.0, 7.0, -0.8125, 0, 119, 2.0),
    Link(25, 2.0, 2.0, 6.0, -1.1875, 102, 176, 4.0),
    Link(25, 3.0, 4.0, 6.0, -1.1250, 0, 80, 2.0),
    Link(30, 2.5, 3.0, 6.0, -1.2500, 98, 178, 4.0),
    Link(30, 1.0, 5.0, 6.0, -1.1250, 16, 137, 2.0),
    Link(35, 1.5, 3.0, 7.0, -1.1875, 0, 111, 2.0),
    Link(35, 2.0, 2.0, 6.0, -1.3125, 108, 186, 4.0),
    Link(40, 1.5, 3.0, 7.0, -1.3125, 0, 104, 2.0),
    Link(40, 2.0, 4.0, 6.0, -1.3125, 91, 160, 4.0),
    Link(20, 3.0, 4.0, 6.0, -0.8125, 8, 103, 2.0),
    Link(30, 2.0, 3.0, 8.0, -1.2500, 86, 170, 4.0),
    Link(40, 2.0, 3.0, 5.0, -1.3750, 0, 93, 2.0),
]


# FIELD RESPONSE
def level_pulses(link):
    """Received field of one symbol of each level on the fine grid, and its time axis."""
    t = (np.arange(SPAN * OVERSAMPLE) - SPAN * OVERSAMPLE // 2) / OVERSAMPLE

    # Driver and laser response as a Gaussian filter on a one-symbol pulse.
    sigma = np.sqrt(np.log(2)) / (2 * np.pi * link.bandwidth)
    gauss = np.exp(-t ** 2 / (2 * sigma ** 2))
    pulse = np.convolve((np.abs(t) < 0.5).astype(float), gauss / gauss.sum(), mode="same")

    # Levels are equally spaced in power. Transient chirp integrates to a
    # phase of alpha/2 ln P per level, adiabatic chirp is a frequency per level.
    ratio = 10 ** (-link.extinction_db / 10)
    power = np.linspace(ratio, 1.0, LEVELS)
    phase = link.alpha / 2 * np.log(power / power.mean())
    freq = link.adiabatic_ghz * 1e9 * (power - power.mean()) / (power[-1] - power[0])

    omega = 2 * np.pi * np.fft.fftfreq(t.size, 1 / (BAUD * OVERSAMPLE))
    fibre = np.exp(-0.5j * BETA2 * link.length_km * 1e3 * omega ** 2)
    pulses = []
    for l in range(LEVELS):
        field = np.sqrt(power[l]) * pulse * np.exp(1j * (phase[l] + 2 * np.pi * freq[l] * t / BAUD))
        pulses.append(np.fft.ifft(np.fft.fft(field) * fibre))
    return np.array(pulses), t


def symbol_taps(link, timing=None):
    """Field taps h[l][j] at symbol spacing, detector tap k = j - PRE_TAPS."""
    pulses, t = level_pulses(link)
    timing = link.timing if timing is None else timing
    first = int(round((timing - t[0]) * OVERSAMPLE))
    taps = pulses[:, first + OVERSAMPLE * np.arange(-PRE_TAPS, TAPS + POST_TAPS)]
    outside = np.ones(taps.shape[1], dtype=bool)
    outside[PRE_TAPS:PRE_TAPS + TAPS] = False
    taps[:, outside] *= RESIDUAL
    return taps


# DETECTOR SCALE
def gain(link, taps):
    """Sample steps per unit of squared field, set by a steady top level."""
    return link.top / abs(taps[-1].sum()) ** 2


def table(link, taps=None):
    """F[k][l] = (re, im) scaled so that |E|^2 / 256 is in sample steps."""
    taps = symbol_taps(link) if taps is None else taps
    window = taps[:, PRE_TAPS:PRE_TAPS + TAPS] * np.sqrt(256 * gain(link, taps))
    field = [[(int(round(window[l, k].real)), int(round(window[l, k].imag))) for l in range(LEVELS)]
             for k in range(TAPS)]
    limit = 1 << (FIELD_W - 1)
    assert all(-limit <= part < limit for row in field for pair in row for part in pair)
    return field


def spare_bits(index):
    """Filler for the bits and entries the detector ignores, zero in set 0."""
    if index == 0:
        return (0, 0, 0, 0, 0)
    rng = np.random.default_rng(1000 + index)
    return (int(rng.integers(1 << 8)), int(rng.integers(1 << 10)),
            *(int(value) for value in rng.integers(1 << 20, size=3)))


def entries(index):
    link = LINKS[index]
    return pack_parameters(table(link), link.offset, spare_bits(index))


# RECEIVED SAMPLES
def received(link, symbols, rng, taps=None):
    """8-bit samples of a cyclic symbol stream, sample n belonging to symbol n."""
    taps = symbol_taps(link) if taps is None else taps
    field = sum(np.roll(taps[symbols, j], j - PRE_TAPS) for j in range(taps.shape[1]))
    intensity = gain(link, taps) * np.abs(field) ** 2 + link.noise * rng.standard_normal(len(symbols))
    return np.clip(np.round(intensity - link.offset), -128, 127).astype(np.int64)


def stream(link, windows, seed, taps=None):
    """Symbols and samples of consecutive overlapping windows.

    Window w covers stream symbols 128w to 128w + 159. The stream is
    cyclic with a margin, so the first window has a random past.
    """
    rng = np.random.default_rng(seed)
    length = windows * 128 + WIN_LEN + 64
    symbols = rng.integers(0, LEVELS, length)
    samples = received(link, symbols, rng, taps)
    index = 32 + 128 * np.arange(windows)[:, None] + np.arange(WIN_LEN)
    return symbols[index], samples[index]


# REFERENCE RECEIVER
def slicer_errors(symbols, samples):
    """Symbol errors of the best threshold slicer, with genie thresholds.

    Every delay of the main tap (0 to 5) is tried, the thresholds lie
    midway between the mean samples of adjacent levels, and the delay with
    fewest errors over the decided symbols is kept.
    """
    best = None
    for delay in range(TAPS):
        truth = symbols[:, 16:144 - delay].ravel()
        seen = samples[:, 16 + delay:144].ravel()
        means = [seen[truth == l].mean() for l in range(LEVELS)]
        order = np.argsort(means)
        edges = [(means[order[i]] + means[order[i + 1]]) / 2 for i in range(LEVELS - 1)]
        decided = order[np.searchsorted(edges, seen)]
        errors = int(np.count_nonzero(decided != truth))
        rate = errors / truth.size
        if best is None or rate < best[0]:
            best = (rate, delay, errors, truth.size)
    return best


def symbol_error_rate(symbols, samples, entries, m):
    decided = np.array([unpack_chunks(row) for row in detect_windows(samples, entries, m)])
    return np.mean(decided != symbols[:, 16:144])


def sweep(index, windows, m):
    link = LINKS[index]
    print(link.describe())
    for step in range(-2 * OVERSAMPLE, OVERSAMPLE // 2 + 1, 2):
        timing = step / OVERSAMPLE
        taps = symbol_taps(link, timing)
        prm = pack_parameters(table(link, taps), link.offset)
        symbols, samples = stream(link, windows, 7, taps)
        rate = symbol_error_rate(symbols, samples, prm, m)
        print(f"  timing {timing:+.3f}  SER {rate:.5f}  slicer {slicer_errors(symbols, samples)[0]:.5f}")


def rates(windows):
    print(f"symbol error rate over {windows} windows")
    print("set" + "".join(f"      M={m}" for m in range(2, 7)) + "   slicer")
    for index in range(3):
        symbols, samples = stream(LINKS[index], windows, 200 + index)
        row = [symbol_error_rate(symbols, samples, entries(index), m) for m in range(2, 7)]
        row.append(slicer_errors(symbols, samples)[0])
        print(f"{index:3d}" + "".join(f"  {rate:.2e}" for rate in row), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Channel tables and timing sweep.")
    parser.add_argument("--sweep", type=int, metavar="SET", help="sweep the timing of one set")
    parser.add_argument("--rates", action="store_true", help="error rates of sets 0 to 2 on long streams")
    parser.add_argument("--windows", type=int, default=40)
    parser.add_argument("--m", type=int, default=4)
    args = parser.parse_args()
    if args.sweep is not None:
        sweep(args.sweep, args.windows, args.m)
        return
    if args.rates:
        rates(args.windows)
        return
    for index, link in enumerate(LINKS):
        field = np.array(table(link))
        print(f"set {index:2d}: {link.describe()}, |F| max {np.abs(field).max()}")


if __name__ == "__main__":
    main()
