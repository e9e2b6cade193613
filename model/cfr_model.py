"""Hoatzin-CFR reference model."""
from dataclasses import dataclass

from gen_rsqrt_table import rsqrt_table

ANTENNAS = 16
TAPS = 16
FILTER_DELAY = 7
RSQRT = rsqrt_table()


# Rounding and saturation

def rnd(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat16(value):
    return max(-32768, min(32767, value))


# Multiply-accumulate

def mac_forward(row, samples):
    real = 0
    imag = 0
    for (weight_i, weight_q), (sample_i, sample_q) in zip(row, samples):
        real += sample_i * weight_i - sample_q * weight_q
        imag += sample_i * weight_q + sample_q * weight_i
    return sat16(rnd(real, 9)), sat16(rnd(imag, 9))


def mac_conjugate(column, errors):
    real = 0
    imag = 0
    for (weight_i, weight_q), (error_i, error_q) in zip(column, errors):
        real += error_i * weight_i + error_q * weight_q
        imag += error_q * weight_i - error_i * weight_q
    return sat16(rnd(real, 9)), sat16(rnd(imag, 9))


# Clip and bound

def clz32(value):
    return 32 - value.bit_length()


def scale_factor(power, limit, bound):
    if power <= limit * limit:
        return 65536 if bound else 0

    # normalize by an even shift and look up 1/sqrt of the leading bits
    shift = clz32(power) // 2
    index = (power << (2 * shift)) >> 24
    product = limit * RSQRT[index]
    gain = min(65535, (product * (1 << shift) + (1 << 14)) >> 15)

    return gain if bound else 65536 - gain


def clip_bound(sample, limit, bound):
    sample_i, sample_q = sample
    power = sample_i * sample_i + sample_q * sample_q
    factor = scale_factor(power, limit, bound)
    return sat16(rnd(sample_i * factor, 16)), sat16(rnd(sample_q * factor, 16))


def clip(sample, threshold):
    return clip_bound(sample, threshold, False)


def bound(sample, limit):
    return clip_bound(sample, limit, True)


def subtract(left, right):
    return sat16(left[0] - right[0]), sat16(left[1] - right[1])


# One vector, two iterations

def iterate(matrix, samples, threshold, limit):
    beams = [mac_forward(matrix[t], samples) for t in range(ANTENNAS)]
    errors = [clip(beam, threshold) for beam in beams]
    columns = [[matrix[b][t] for b in range(ANTENNAS)] for t in range(ANTENNAS)]
    projected = [mac_conjugate(columns[t], errors) for t in range(ANTENNAS)]
    return [bound(subtract(samples[t], projected[t]), limit) for t in range(ANTENNAS)]


def vector_correction(matrix, samples, threshold, limit):
    first = iterate(matrix, samples, threshold, limit)
    second = iterate(matrix, first, threshold, limit)
    return [subtract(samples[t], second[t]) for t in range(ANTENNAS)]


# Filter with the burst window cut

def window_mask(bits):
    valid = [False] * TAPS
    valid[FILTER_DELAY] = True
    for k in range(FILTER_DELAY - 1, -1, -1):
        valid[k] = valid[k + 1] and bits[k] == bits[k + 1]
    for k in range(FILTER_DELAY + 1, TAPS):
        valid[k] = valid[k - 1] and bits[k] == bits[k - 1]
    return valid


def filter_sample(history, bits, coefficients):
    valid = window_mask(bits)
    taps = [history[k] if valid[k] else (0, 0) for k in range(TAPS)]
    acc_i = 0
    acc_q = 0
    for j in range(TAPS // 2):
        acc_i += coefficients[j] * (taps[j][0] + taps[TAPS - 1 - j][0])
        acc_q += coefficients[j] * (taps[j][1] + taps[TAPS - 1 - j][1])
    return sat16(rnd(acc_i, 15)), sat16(rnd(acc_q, 15))


# Stream of launched vectors

@dataclass
class Job:
    samples: list
    matrix: list
    threshold: int
    limit: int
    coefficients: list


class Engine:
    """Launch by launch, as the tiles and the delay line see the stream."""

    def __init__(self):
        zero = [(0, 0)] * ANTENNAS
        self.history = [zero] * TAPS
        self.bits = [0] * TAPS
        self.jobs = [None] * TAPS

    def launch(self, job, bit):
        if job is None:
            correction = [(0, 0)] * ANTENNAS
        else:
            correction = vector_correction(job.matrix, job.samples, job.threshold, job.limit)

        # shift the history
        self.history = [correction] + self.history[:-1]
        self.bits = [bit] + self.bits[:-1]
        self.jobs = [job] + self.jobs[:-1]

        # serve the vector seven launches back
        served = self.jobs[FILTER_DELAY]
        if served is None:
            return None
        output = []
        for t in range(ANTENNAS):
            column = [self.history[k][t] for k in range(TAPS)]
            filtered = filter_sample(column, self.bits, served.coefficients)
            output.append(subtract(served.samples[t], filtered))
        return output


def burst_outputs(bursts):
    """Outputs of a sequence of bursts, each a list of jobs, after a compute reset.

    Every burst is followed by seven zero fill vectors. Fewer fills before a
    restart give the same outputs, because the window cut removes the next
    burst and a fill only adds a zero correction.
    """
    engine = Engine()
    bit = 0
    outputs = []
    for burst in bursts:
        if not burst:
            continue
        bit ^= 1
        for job in burst:
            result = engine.launch(job, bit)
            if result is not None:
                outputs.append(result)
        for _ in range(FILTER_DELAY):
            result = engine.launch(None, bit)
            if result is not None:
                outputs.append(result)
    return outputs


# Packing

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_sample(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_vector(samples):
    word = 0
    for a, sample in enumerate(samples):
        word |= pack_sample(sample) << (32 * a)
    return word


def pack_weight(weight):
    return ((weight[1] & 0x3FF) << 10) | (weight[0] & 0x3FF)


def store_word(matrix, diagonal):
    # lane c of diagonal j holds W[(c + j) mod 16][c]
    word = 0
    for c in range(ANTENNAS):
        word |= pack_weight(matrix[(c + diagonal) % ANTENNAS][c]) << (20 * c)
    return word
