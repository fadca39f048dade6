import aes
import snow3g

NEA0 = 0
NEA1 = 1
NEA2 = 2


def nea2_keystream(key, count, bearer, direction, length):
    round_keys = aes.expand_key(key)
    upper = (count << 32) | (bearer << 27) | (direction << 26)
    stream = bytearray()
    lower = 0
    while len(stream) < length:
        counter = upper.to_bytes(8, "big") + lower.to_bytes(8, "big")
        stream += aes.encrypt_block(round_keys, counter)
        lower = (lower + 1) & 0xFFFFFFFFFFFFFFFF
    return bytes(stream[:length])


def nea1_keystream(key, count, bearer, direction, length):
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(4)]
    tag = (bearer << 27) | (direction << 26)
    # the first key word is k3, and IV3 is COUNT
    generator = snow3g.Snow3G(words[::-1], (tag, count, tag, count))
    stream = bytearray()
    while len(stream) < length:
        stream += generator.word().to_bytes(4, "big")
    return bytes(stream[:length])


def keystream(algorithm, key, count, bearer, direction, length):
    if algorithm == NEA1:
        return nea1_keystream(key, count, bearer, direction, length)
    if algorithm == NEA2:
        return nea2_keystream(key, count, bearer, direction, length)
    return bytes(length)


def apply(algorithm, key, count, bearer, direction, data):
    stream = keystream(algorithm, key, count, bearer, direction, len(data))
    return bytes(a ^ b for a, b in zip(data, stream))
