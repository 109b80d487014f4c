import math

WINDOW_LENGTH = 512
WINDOW_WORDS = 128
FFT_TWIDDLES = 64
POST_TWIDDLES = 64

CM_WINDOW_BASE = 0x00
CM_TWIDDLE_BASE = 0x80
CM_POST_BASE = 0xC0


def q15(value):
    return max(-32768, min(32767, math.floor(value * 32768.0 + 0.5)))


def pack(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def low(word):
    value = word & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def high(word):
    return low(word >> 16)


def window():
    return [q15(math.sin(math.pi * (n + 0.5) / WINDOW_LENGTH)) for n in range(256)]


def window_words():
    w = window()
    return [pack(w[i], w[255 - i]) for i in range(WINDOW_WORDS)]


def fft_twiddle_words():
    words = []
    for k in range(FFT_TWIDDLES):
        angle = 2.0 * math.pi * k / 128.0
        words.append(pack(q15(math.cos(angle)), q15(-math.sin(angle))))
    return words


def post_twiddle_words():
    words = []
    for i in range(POST_TWIDDLES):
        angle = math.pi * (i + 1) / 256.0
        words.append(pack(q15(math.sin(angle)), q15(math.cos(angle))))
    return words


def coefficient_memory():
    return window_words() + fft_twiddle_words() + post_twiddle_words()
