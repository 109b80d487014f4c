from .tables import pack, low, high

LARGE_THRESHOLD = 11264

MODE_BUTTERFLY = 0
MODE_PRE = 1
MODE_POST = 2


def product(b, w, mode):
    br, bi = b
    wr, wi = w
    p1 = br * wr
    p2 = bi * wi
    p3 = br * wi
    p4 = bi * wr
    if mode == MODE_BUTTERFLY:
        sum_re = p1 - p2
        sum_im = p3 + p4
    elif mode == MODE_PRE:
        sum_re = p1 + p2
        sum_im = p4 - p3
    else:
        sum_re = p1 + p2
        sum_im = p3 - p4
    return ((sum_re + (1 << 14)) >> 15, (sum_im + (1 << 14)) >> 15)


def finish(value, scale):
    shifted = (value + scale) >> scale
    saturated = shifted > 32767 or shifted < -32768
    large = abs(shifted) >= LARGE_THRESHOLD
    return max(-32768, min(32767, shifted)), large, saturated


def butterfly(a, b, w, scale, mode=MODE_BUTTERFLY):
    """One butterfly step: x = a + b w and y = a - b w, then the optional
    division by 2 and saturation. In the twiddle modes a is zero and only x is
    used. Returns x, y and the flags (large, saturated)."""
    t = product(b, w, mode)
    xr, lxr, sxr = finish(a[0] + t[0], scale)
    xi, lxi, sxi = finish(a[1] + t[1], scale)
    yr, lyr, syr = finish(a[0] - t[0], scale)
    yi, lyi, syi = finish(a[1] - t[1], scale)
    large = lxr or lxi
    saturated = sxr or sxi
    if mode == MODE_BUTTERFLY:
        large = large or lyr or lyi
        saturated = saturated or syr or syi
    return (xr, xi), (yr, yi), (large, saturated)


def complex_of(word):
    return (low(word), high(word))


def word_of(value):
    return pack(value[0], value[1])


def vbfly(a_word, b_word, w_word, scale):
    """VBFLY on one lane pair, words in the register layout."""
    x, y, (large, saturated) = butterfly(complex_of(a_word), complex_of(b_word),
                                         complex_of(w_word), scale)
    return word_of(x), word_of(y), int(large) | (int(saturated) << 1)
