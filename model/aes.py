def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    # multiplicative inverse followed by the affine map of FIPS-197 section 5.1.1
    inverse = [0] * 256
    for x in range(1, 256):
        for y in range(1, 256):
            if _multiply(x, y) == 1:
                inverse[x] = y
                break
    sbox = []
    for x in range(256):
        b = inverse[x]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    return bytes(sbox)


SBOX = _make_sbox()


def expand_key(key):
    if len(key) != 16:
        raise ValueError("AES-128 key must be 16 bytes")
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _add_round_key(state, round_key):
    for i in range(16):
        state[i] ^= round_key[i]


def _sub_bytes(state):
    for i in range(16):
        state[i] = SBOX[state[i]]


def _shift_rows(state):
    # state byte 4c + r holds row r of column c
    for row in range(1, 4):
        rotated = [state[4 * ((column + row) % 4) + row] for column in range(4)]
        for column in range(4):
            state[4 * column + row] = rotated[column]


def _mix_columns(state):
    for column in range(4):
        a = state[4 * column:4 * column + 4]
        state[4 * column + 0] = _xtime(a[0]) ^ _xtime(a[1]) ^ a[1] ^ a[2] ^ a[3]
        state[4 * column + 1] = a[0] ^ _xtime(a[1]) ^ _xtime(a[2]) ^ a[2] ^ a[3]
        state[4 * column + 2] = a[0] ^ a[1] ^ _xtime(a[2]) ^ _xtime(a[3]) ^ a[3]
        state[4 * column + 3] = _xtime(a[0]) ^ a[0] ^ a[1] ^ a[2] ^ _xtime(a[3])


def encrypt_block(round_keys, block):
    state = list(block)
    _add_round_key(state, round_keys[0])
    for round_number in range(1, 10):
        _sub_bytes(state)
        _shift_rows(state)
        _mix_columns(state)
        _add_round_key(state, round_keys[round_number])
    _sub_bytes(state)
    _shift_rows(state)
    _add_round_key(state, round_keys[10])
    return bytes(state)


def encrypt(key, block):
    return encrypt_block(expand_key(key), block)
