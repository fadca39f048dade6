from aes import SBOX

MASK = 0xFFFFFFFF


def _mulx(value, constant):
    if value & 0x80:
        return ((value << 1) ^ constant) & 0xFF
    return (value << 1) & 0xFF


def _mulx_pow(value, exponent, constant):
    for _ in range(exponent):
        value = _mulx(value, constant)
    return value


def _gf_multiply(a, b, polynomial):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= polynomial
        b >>= 1
    return product


def _gf_power(value, exponent, polynomial):
    result = 1
    while exponent:
        if exponent & 1:
            result = _gf_multiply(result, value, polynomial)
        value = _gf_multiply(value, value, polynomial)
        exponent >>= 1
    return result


def _make_sq():
    # dickson polynomial g49 over GF(2^8) mod x^8+x^6+x^5+x^3+1, then xor 0x25
    table = []
    for x in range(256):
        value = 0
        for exponent in (1, 9, 13, 15, 33, 41, 45, 47, 49):
            value ^= _gf_power(x, exponent, 0x169)
        table.append(value ^ 0x25)
    return bytes(table)


SQ = _make_sq()


def _alpha_word(byte, exponents):
    word = 0
    for exponent in exponents:
        word = (word << 8) | _mulx_pow(byte, exponent, 0xA9)
    return word


MUL_ALPHA = [_alpha_word(b, (23, 245, 48, 239)) for b in range(256)]
DIV_ALPHA = [_alpha_word(b, (16, 39, 6, 64)) for b in range(256)]


def _mix(word, box, constant):
    w0 = box[(word >> 24) & 0xFF]
    w1 = box[(word >> 16) & 0xFF]
    w2 = box[(word >> 8) & 0xFF]
    w3 = box[word & 0xFF]
    r0 = _mulx(w0, constant) ^ w1 ^ w2 ^ _mulx(w3, constant) ^ w3
    r1 = _mulx(w0, constant) ^ w0 ^ _mulx(w1, constant) ^ w2 ^ w3
    r2 = w0 ^ _mulx(w1, constant) ^ w1 ^ _mulx(w2, constant) ^ w3
    r3 = w0 ^ w1 ^ _mulx(w2, constant) ^ w2 ^ _mulx(w3, constant)
    return (r0 << 24) | (r1 << 16) | (r2 << 8) | r3


def s1(word):
    return _mix(word, SBOX, 0x1B)


def s2(word):
    return _mix(word, SQ, 0x69)


class Snow3G:
    def __init__(self, key_words, iv_words):
        # key_words = (k0, k1, k2, k3), iv_words = (iv0, iv1, iv2, iv3)
        k0, k1, k2, k3 = key_words
        iv0, iv1, iv2, iv3 = iv_words
        ones = MASK
        self.s = [
            k0 ^ ones, k1 ^ ones, k2 ^ ones, k3 ^ ones,
            k0, k1, k2, k3,
            k0 ^ ones, k1 ^ ones ^ iv3, k2 ^ ones ^ iv2, k3 ^ ones,
            k0 ^ iv1, k1, k2, k3 ^ iv0,
        ]
        self.r1 = 0
        self.r2 = 0
        self.r3 = 0
        for _ in range(32):
            self._clock_lfsr(self._clock_fsm())
        self._clock_fsm()
        self._clock_lfsr(0)

    def _clock_fsm(self):
        s = self.s
        f = ((s[15] + self.r1) & MASK) ^ self.r2
        r = (self.r2 + (self.r3 ^ s[5])) & MASK
        self.r3 = s2(self.r2)
        self.r2 = s1(self.r1)
        self.r1 = r
        return f

    def _clock_lfsr(self, feedback):
        s = self.s
        v = (((s[0] << 8) & MASK) ^ MUL_ALPHA[s[0] >> 24] ^ s[2]
             ^ (s[11] >> 8) ^ DIV_ALPHA[s[11] & 0xFF] ^ feedback)
        self.s = s[1:] + [v]

    def word(self):
        z = self._clock_fsm() ^ self.s[0]
        self._clock_lfsr(0)
        return z

    def keystream(self, count):
        return [self.word() for _ in range(count)]
