"""Twiddle factors of the FFT-256 and the inverse FFT-64, and the RTL tables made from them."""
import math


def twiddle(block, exponent):
    """Return (c, s), the Q1.14 cosine and sine of 2*pi*exponent/block."""
    angle = 2.0 * math.pi * exponent / block
    c = math.floor(math.cos(angle) * 16384 + 0.5)
    s = math.floor(math.sin(angle) * 16384 + 0.5)
    return c, s


def exponent(block, index):
    """Twiddle exponent of array index `index` after a stage pair of block size `block`."""
    k1 = (index >> (block.bit_length() - 2)) & 1
    k2 = (index >> (block.bit_length() - 3)) & 1
    n3 = index % (block // 4)
    return n3 * (k1 + 2 * k2)
