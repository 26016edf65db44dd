import numpy as np

import bre_model as bm

PILOT_SEED = 20250
PILOT_LENGTH = 1024
PILOT_BINS = 127
FULL_SCALE = 2047


# PILOT

def pilot_coefficients():
    """Tone amplitudes of the pilot, on bins k / 1024 for |k| <= 127 (|f| < 1/8)."""
    rng = np.random.default_rng(PILOT_SEED)
    bins = np.arange(-PILOT_BINS, PILOT_BINS + 1)
    coefficients = rng.standard_normal(bins.size) + 1j * rng.standard_normal(bins.size)
    times = np.arange(PILOT_LENGTH)

    # Clip each component to its rms and project back onto the band, many times over. This
    # lowers the peak-to-average ratio, so an overdriven burst can reach the T wrap.
    for _ in range(200):
        wave = tones(coefficients, bins, times)
        level = np.sqrt(np.mean(np.abs(wave) ** 2) / 2)
        wave = np.clip(wave.real, -level, level) + 1j * np.clip(wave.imag, -level, level)
        spectrum = np.fft.fft(wave) / PILOT_LENGTH
        coefficients = spectrum[bins % PILOT_LENGTH]
    return bins, coefficients


def tones(coefficients, bins, times, order=0):
    rates = 2j * np.pi * bins / PILOT_LENGTH
    return (coefficients[None, :] * rates[None, :] ** order * np.exp(np.outer(times, rates))).sum(axis=1)


class Pilot:
    def __init__(self):
        self.bins, coefficients = pilot_coefficients()
        times = np.arange(PILOT_LENGTH)
        waves = [tones(coefficients, self.bins, times, order) for order in range(3)]
        peak = max(np.max(np.abs(np.r_[wave.real, wave.imag])) for wave in waves)
        self.coefficients = coefficients * (127.0 / peak)
        self.replicas = [quantize(tones(self.coefficients, self.bins, times, order), 8)
                         for order in range(3)]

    def wave(self, times):
        """Pilot at real times, zero outside [0, 1024)."""
        times = np.asarray(times, dtype=float)
        inside = (times >= 0) & (times < PILOT_LENGTH)
        return np.where(inside, tones(self.coefficients, self.bins, times), 0)

    def spectrum(self):
        samples = np.array([complex(re, im) for re, im in self.replicas[0][:128]])
        raw = np.fft.fft(samples)
        scale = 16000.0 / np.max(np.abs(raw))
        spectrum = quantize(raw * scale, 16)
        assert max(re * re + im * im for re, im in spectrum) < 1 << 28
        return spectrum

    def memories(self):
        return bm.Memories(bm.replica_words(self.replicas[0]), bm.replica_words(self.replicas[1]),
                           bm.replica_words(self.replicas[2]), bm.ref_words(self.spectrum()))

    def peak_component(self):
        wave = self.wave(np.arange(PILOT_LENGTH))
        return float(np.max(np.abs(np.r_[wave.real, wave.imag])))


def quantize(values, bits):
    high = (1 << (bits - 1)) - 1
    re = np.clip(np.floor(np.real(values) + 0.5), -high - 1, high).astype(int)
    im = np.clip(np.floor(np.imag(values) + 0.5), -high - 1, high).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


# BURSTS

def burst(pilot, delay, freq, phase, level_db, snr_db, rng, length=1024):
    """Received burst: level in dB against a pilot peak component at 2047, SNR per sample."""
    times = np.arange(length)
    amplitude = FULL_SCALE / pilot.peak_component() * 10 ** (level_db / 20)
    wave = amplitude * pilot.wave(times - delay) * np.exp(2j * np.pi * (freq * times + phase))
    if snr_db is not None:
        signal_power = amplitude ** 2 * np.mean(np.abs(pilot.wave(np.arange(1024))) ** 2)
        sigma = np.sqrt(signal_power * 10 ** (-snr_db / 10) / 2)
        wave = wave + sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return quantize(wave, 12)


def noise_burst(sigma, rng, length=1024):
    wave = sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return quantize(wave, 12)
