import unittest

import aes
import gen_cases
import l2dl_model as model
import nea
import ring_full
import snow3g


def words(text):
    text = text.replace(" ", "")
    return [int(text[i:i + 8], 16) for i in range(0, len(text), 8)]


def masked(data, bits):
    # the last byte of a vector keeps only its leading bits
    data = bytearray(data[:(bits + 7) // 8])
    if bits % 8:
        data[-1] &= 0xFF << (8 - bits % 8) & 0xFF
    return bytes(data)


class AesTest(unittest.TestCase):
    def test_fips197_c1(self):
        # FIPS-197, Appendix C.1, AES-128 (Nk=4, Nr=10)
        key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
        plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
        expected = bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a")
        self.assertEqual(aes.encrypt(key, plaintext), expected)


class Snow3gTest(unittest.TestCase):
    # Specification of the 3GPP Confidentiality and Integrity Algorithms UEA2 & UIA2,
    # Document 4: SNOW 3G Design Conformance Test Data, section 2.
    # Key words are listed k0 to k3 and IV words IV0 to IV3.

    def test_set_1(self):
        generator = snow3g.Snow3G(words("2BD6459F 82C5B300 952C4910 4881FF48"),
                                  words("EA024714 AD5C4D84 DF1F9B25 1C0BF45F"))
        self.assertEqual(generator.keystream(2), words("ABEE9704 7AC31373"))

    def test_set_4(self):
        generator = snow3g.Snow3G(words("0DED7263 109CF92E 3352255A 140E0F76"),
                                  words("6B68079A 41A7C4C9 1BEFD79F 7FDCC233"))
        stream = generator.keystream(2500)
        self.assertEqual(stream[:2], words("D712C05C A937C2A6"))
        self.assertEqual(stream[2499], 0x9C0DB3AA)


class Eea1Test(unittest.TestCase):
    def test_set_1(self):
        # TS 33.401 Annex C.1, 128-EEA1 test set 1
        key = bytes.fromhex("d3c5d592327fb11c4035c6680af8c6d1")
        plaintext = bytes.fromhex("981ba6824c1bfb1ab485472029b71d80"
                                  "8ce33e2cc3c0b5fc1f3de8a6dc66b1f0")
        expected = bytes.fromhex("5d5bfe75eb04f68ce0a12377ea00b37d"
                                 "47c6a0ba06309155086a859c4341b378")
        result = nea.apply(nea.NEA1, key, 0x398A59B4, 0x15, 1, plaintext)
        self.assertEqual(masked(result, 253), expected)


class Eea2Test(unittest.TestCase):
    def test_set_1(self):
        # TS 33.401 Annex C.1, 128-EEA2 test set 1
        key = bytes.fromhex("d3c5d592327fb11c4035c6680af8c6d1")
        plaintext = bytes.fromhex("981ba6824c1bfb1ab485472029b71d80"
                                  "8ce33e2cc3c0b5fc1f3de8a6dc66b1f0")
        expected = bytes.fromhex("e9fed8a63d155304d71df20bf3e82214"
                                 "b20ed7dad2f233dc3c22d7bdeeed8e78")
        result = nea.apply(nea.NEA2, key, 0x398A59B4, 0x15, 1, plaintext)
        self.assertEqual(masked(result, 253), expected)

    def test_set_3(self):
        # TS 33.401 Annex C.1, 128-EEA2 test set 3
        key = bytes.fromhex("0a8b6bd8d9b08b08d64e32d1817777fb")
        plaintext = bytes.fromhex("fd40a41d370a1f65745095687d47ba1d"
                                  "36d2349e23f644392c8ea9c49d40c132"
                                  "71aff264d0f248")
        expected = bytes.fromhex("75750d37b4bba2a4dedb34235bd68c66"
                                 "45acdaaca48138a3b0c471e2a7041a57"
                                 "6423d2927287f0")
        result = nea.apply(nea.NEA2, key, 0x544D49CD, 0x04, 0, plaintext)
        self.assertEqual(masked(result, 310), expected)


class CountTest(unittest.TestCase):
    def test_12_bit_lower_edge(self):
        rx_deliv = 5 << 12 | 3000
        self.assertEqual(model.count_from_sn(951, rx_deliv, 12), 6 << 12 | 951)
        self.assertEqual(model.count_from_sn(952, rx_deliv, 12), 5 << 12 | 952)

    def test_12_bit_upper_edge(self):
        rx_deliv = 5 << 12 | 1000
        self.assertEqual(model.count_from_sn(3047, rx_deliv, 12), 5 << 12 | 3047)
        self.assertEqual(model.count_from_sn(3048, rx_deliv, 12), 4 << 12 | 3048)

    def test_hfn_wrap(self):
        self.assertEqual(model.count_from_sn(3048, 1000, 12), 0xFFFFFBE8)
        self.assertEqual(model.count_from_sn(100, 0xFFFFF000 | 3000, 12), 100)
        self.assertEqual(model.count_from_sn(0x3FFFF, 0x00000005, 18), 0xFFFFFFFF)

    def test_18_bit_edges(self):
        rx_deliv = 7 << 18 | 5
        self.assertEqual(model.count_from_sn(0x20004, rx_deliv, 18), 0x1E0004)
        self.assertEqual(model.count_from_sn(0x20005, rx_deliv, 18), 0x1A0005)


class ShortRlcTest(unittest.TestCase):
    # SI, D/C, SN, SO and header length, bytes past the PDU end read as 0

    def test_am_18_bit(self):
        context = model.Context(rlc_am=True, rlc_sn_long=True)
        self.assertEqual(model.parse_rlc(context, bytes((0x83,))), (0, 1, 0x30000, 0, 3))
        self.assertEqual(model.parse_rlc(context, bytes((0xC1, 0x5A))), (0, 1, 0x15A00, 0, 3))
        self.assertEqual(model.parse_rlc(context, bytes((0xA2, 0x34, 0x56, 0x3C))), (2, 1, 0x23456, 0x3C00, 5))
        self.assertEqual(model.parse_rlc(context, bytes((0xB1, 0x02, 0x03))), (3, 1, 0x10203, 0, 5))

    def test_am_12_bit(self):
        context = model.Context(rlc_am=True)
        self.assertEqual(model.parse_rlc(context, bytes((0x9A,))), (1, 1, 0xA00, 0, 2))
        self.assertEqual(model.parse_rlc(context, bytes((0xE4, 0x56, 0x07))), (2, 1, 0x456, 0x0700, 4))

    def test_um_12_bit(self):
        context = model.Context(rlc_sn_long=True)
        self.assertEqual(model.parse_rlc(context, bytes((0x8A,))), (2, 1, 0xA00, 0, 4))
        self.assertEqual(model.parse_rlc(context, bytes((0xC5, 0x21, 0x2B))), (3, 1, 0x521, 0x2B00, 4))
        self.assertEqual(model.parse_rlc(context, bytes((0x45,))), (1, 1, 0x500, 0, 2))

    def test_um_6_bit(self):
        context = model.Context()
        self.assertEqual(model.parse_rlc(context, bytes((0x95,))), (2, 1, 0x15, 0, 3))
        self.assertEqual(model.parse_rlc(context, bytes((0xD5, 0x3F))), (3, 1, 0x15, 0x3F00, 3))

    def test_empty(self):
        # an empty AM PDU reads as a control PDU, an empty UM PDU as SI = 00
        self.assertEqual(model.parse_rlc(model.Context(rlc_am=True, rlc_sn_long=True), b"")[:4], (0, 0, 0, 0))
        self.assertEqual(model.parse_rlc(model.Context(rlc_sn_long=True), b""), (0, 1, 0, 0, 1))

    def test_control_pdu(self):
        context = model.Context(rlc_am=True)
        self.assertEqual(model.parse_rlc(context, bytes((0x0F,)))[:4], (0, 0, 0, 0))


class BlockTest(unittest.TestCase):
    def setUp(self):
        self.engine = model.L2dl(memory_size=0x10000)
        self.configure()
        self.key = bytes(range(0xA0, 0xB0))
        for word in range(4):
            self.engine.write_register(model.key_word(1, word), int.from_bytes(self.key[4 * word:4 * word + 4], "big"))

    def configure(self):
        setup = [
            (model.ring_base(0), 0x0000), (model.ring_size(0), 1),
            (model.ring_base(1), 0x4000), (model.ring_size(1), 4),
            (model.ring_base(2), 0x5000), (model.ring_size(2), 4),
            (model.ring_base(3), 0x6000), (model.ring_size(3), 4),
            # bearer 0 on LCID 4, AM with 12-bit RLC and PDCP SNs, NEA0
            (model.bearer_cfg(0), 0x0000_0144), (model.bearer_rx_deliv(0), 0x1050),
            # bearer 1 on LCID 5, UM 6-bit and PDCP 18-bit SN, NEA2 with key 1, BEARER 3, DIRECTION 1
            (model.bearer_cfg(1), 0x0023_6445), (model.bearer_rx_deliv(1), 0),
            # bearer 2 repeats LCID 4 and must never match
            (model.bearer_cfg(2), 0x0000_0144),
        ]
        for address, value in setup:
            self.engine.write_register(address, value)

    def record(self, address):
        data = self.engine.memory.data[address:address + 16]
        return (int.from_bytes(data[0:8], "little"), int.from_bytes(data[8:12], "little"),
                int.from_bytes(data[12:14], "little"), data[14], data[15])

    def test_context_fields(self):
        contexts = self.engine.contexts()
        self.assertEqual((contexts[0].lcid, contexts[0].rlc_am, contexts[0].pdcp_sn_long), (4, True, False))
        self.assertEqual((contexts[1].alg, contexts[1].key_slot, contexts[1].bearer, contexts[1].direction), (2, 1, 3, 1))
        self.assertFalse(contexts[1].rlc_am)

    def test_hand_block(self):
        block = bytes.fromhex(
            "3e010203040506"                # MAC CE LCID 62, 6 bytes
            "0408" "8123" "8045" "aabbccdd"  # LCID 4, AM SN 0x123, PDCP SN 0x045
            "450004" "aa0010" "77"          # LCID 5 F=1, UM segment SI=10 SN 0x2A SO 0x10
            "3b"                            # MAC CE LCID 59, no payload
            "3f000000")                     # padding
        self.engine.receive(model.beats_from_block(block))

        self.assertEqual(self.engine.read_register(model.ring_write_index(1)), 4)
        self.assertEqual(self.engine.read_register(model.ring_write_index(2)), 2)
        self.assertEqual(self.engine.read_register(model.ring_write_index(3)), 1)
        self.assertEqual(self.engine.read_register(model.REG_BLOCK_COUNT), 1)
        self.assertEqual(self.engine.status, model.ST_BLOCK_DONE)

        mac = [self.record(0x4000 + 16 * i) for i in range(4)]
        self.assertEqual(mac[0], (0x0000_1F00_1800_2000, 0x4010, 0, 1, 0))
        self.assertEqual(mac[1], (0x0000_4200_2001_2007, 0x4020, 0, 1, 0))
        self.assertEqual(mac[2], (0x0000_E280_1002_8011, 0x4030, 0, 1, 0))
        self.assertEqual(mac[3], (0x0000_1D80_0003_2018, 0, 0, 1, 0))

        self.assertEqual(self.record(0x5000), (0x0000_0123_8001_0009, 0, 0, 2, 0))
        self.assertEqual(self.record(0x5010), (0x0040_002A_C400_8014, 0, 0, 2, 0))
        self.assertEqual(self.record(0x6000), (0x0000_1045_2000_C00B, 0, 0, 3, 0))
        self.assertEqual(bytes(self.engine.memory.data[0:len(block)]), block)

    def test_deciphered_pdu(self):
        # UM SI=00 on bearer 1 with PDCP SN 0x00010 and 20 ciphered bytes
        plain = bytes(range(20))
        count = 0x10
        cipher = nea.apply(nea.NEA2, self.key, count, 3, 1, plain)
        rlc = bytes((0x00, 0x80, 0x00, 0x10)) + cipher
        block = bytes((0x05, len(rlc))) + rlc
        self.engine.receive(model.beats_from_block(block))

        descriptor = self.record(0x6000)[0]
        self.assertEqual(descriptor, model.pdcp_descriptor(3, 23, 1, 1, False, True, count))
        self.assertEqual(descriptor >> 31 & 1, 1)
        self.assertEqual(bytes(self.engine.memory.data[6:26]), plain)

    def pdu_image(self, key, count=0x10):
        # plain text recovered, deciphered bit
        plain = bytes(range(40, 60))
        cipher = nea.apply(nea.NEA2, key, count, 3, 1, plain)
        rlc = bytes((0x00, 0x80 | count >> 16 & 3, count >> 8 & 0xFF, count & 0xFF)) + cipher
        self.engine.receive(model.beats_from_block(bytes((0x05, len(rlc))) + rlc))
        result = self.engine.blocks[-1]
        pdcp = [record.descriptor for record in result["records"] if record.ring == model.RING_PDCP]
        return result["image"][6:] == plain, pdcp[0] >> 31 & 1

    def write_key_words(self, slot, key, words):
        for word in words:
            self.engine.write_register(model.key_word(slot, word), int.from_bytes(key[4 * word:4 * word + 4], "big"))

    def test_key_loads_at_word_3(self):
        other = bytes(range(0x10, 0x20))
        third = bytes(range(0x60, 0x70))
        # words 0 to 2 alone
        self.write_key_words(1, other, (0, 1, 2))
        self.assertEqual(self.pdu_image(self.key), (True, 1))
        self.assertFalse(self.pdu_image(other)[0])
        # word 3
        self.write_key_words(1, other, (3,))
        self.assertEqual(self.pdu_image(other), (True, 1))
        self.assertFalse(self.pdu_image(self.key)[0])
        # staged words kept
        mixed = other[:12] + third[12:]
        self.write_key_words(1, third, (3,))
        self.assertEqual(self.pdu_image(mixed), (True, 1))
        # slots apart
        self.write_key_words(0, third, (0, 1, 2, 3))
        self.assertEqual(self.pdu_image(mixed), (True, 1))
        self.assertEqual(self.engine.read_register(model.REG_KEY_STATUS), 0)

    def test_reset_clears_keys(self):
        self.write_key_words(1, bytes(range(0x10, 0x20)), (0, 1, 2))
        self.engine.reset()
        self.assertEqual(self.engine.read_register(model.bearer_cfg(1)), 0)
        self.assertEqual(self.engine.keys, [bytearray(16)] * model.KEY_SLOTS)
        self.assertEqual(self.engine.key_staging, [bytearray(16)] * model.KEY_SLOTS)
        # staged zeros after reset
        self.configure()
        key = bytes(12) + bytes((1, 2, 3, 4))
        self.write_key_words(1, key, (3,))
        self.assertEqual(self.pdu_image(key), (True, 1))

    def test_short_pdcp_data_pdu(self):
        # one byte of an 18-bit PDCP header
        block = bytes((0x05, 2, 0x00, 0x80)) + bytes((0x05, 1, 0x00))
        self.engine.receive(model.beats_from_block(block))
        self.assertEqual(self.record(0x6000)[0], model.pdcp_descriptor(3, 1, 1, 1, False, False, 0))
        # empty PDCP PDU
        self.assertEqual(self.record(0x6010)[0], model.pdcp_descriptor(7, 0, 1, 0, False, False, 0))
        self.assertEqual(bytes(self.engine.memory.data[0:len(block)]), block)
        self.assertEqual(self.engine.status, model.ST_BLOCK_DONE)

    def test_short_rlc_pdus(self):
        # AM 12-bit SN cut after its first byte, UM 6-bit segment cut in its SO
        block = bytes((0x04, 1, 0x8F)) + bytes((0x05, 2, 0xC7, 0x25))
        self.engine.receive(model.beats_from_block(block))
        self.assertEqual(self.record(0x5000)[0], model.rlc_descriptor(2, 1, 0, 0, 1, 0xF00, 0))
        self.assertEqual(self.record(0x5010)[0], model.rlc_descriptor(5, 2, 1, 3, 1, 0x07, 0x2500))
        self.assertEqual(self.engine.read_register(model.ring_write_index(3)), 0)
        self.assertEqual(bytes(self.engine.memory.data[0:len(block)]), block)

    def test_length_past_end_on_bearer(self):
        # ciphered bearer, L of 1,500 past the block end
        head = bytes((0x00, 0x80, 0x00, 0x10)) + bytes(30)
        block = bytes((0x45, 0x05, 0xDC)) + head
        self.engine.receive(model.beats_from_block(block))
        self.assertEqual(self.record(0x4000)[0], model.mac_descriptor(0, 3, len(head), 5, 1, error=True))
        self.assertEqual(self.engine.read_register(model.ring_write_index(2)), 0)
        self.assertEqual(self.engine.read_register(model.ring_write_index(3)), 0)
        self.assertTrue(self.engine.status & model.ST_HDR_ERROR)
        self.assertEqual(bytes(self.engine.memory.data[0:len(block)]), block)

    def test_link_and_overflow(self):
        # 20 one-byte CEs fill a 16-slot MAC ring and the last four are dropped
        block = bytes([0x38, 0x00] * 20)
        self.engine.receive(model.beats_from_block(block))
        self.assertEqual(self.engine.read_register(model.ring_write_index(1)), 16)
        self.assertTrue(self.engine.status & model.ST_RING_OVERFLOW)
        self.assertEqual(self.record(0x4000 + 16 * 14)[1], 0x4000 + 16 * 15)
        self.assertEqual(self.record(0x4000 + 16 * 15)[1], 0)

    def test_ring_full_wait(self):
        self.engine.consume = "ring_full"
        block = bytes([0x38, 0x00] * 10)
        self.engine.receive(model.beats_from_block(block) * 2)
        self.assertEqual(self.engine.read_register(model.ring_write_index(1)), 20)
        self.assertTrue(self.engine.status & model.ST_RING_FULL)
        self.assertFalse(self.engine.status & model.ST_RING_OVERFLOW)
        self.assertEqual(self.record(0x4000 + 16 * 3)[2], 1)
        self.assertEqual(self.record(0x4000 + 16 * 4)[2], 0)

    def test_record_ring_size_clip(self):
        # SIZE 15 on the MAC ring is taken as 12, so the block overflows after 4,096 records
        engine = model.L2dl(memory_size=0x20000)
        engine.write_register(model.ring_base(1), 0x10000)
        engine.write_register(model.ring_size(1), 15)
        engine.receive(model.beats_from_block(bytes([0x3B] * 4100)))
        self.assertEqual(engine.read_register(model.ring_size(1)), 15)
        self.assertEqual(engine.read_register(model.ring_write_index(1)), 4096)
        self.assertTrue(engine.status & model.ST_RING_OVERFLOW)

    def test_stream_split(self):
        beats = [(bytes(16), 0xFFFF, False)] * 515 + [(bytes(16), 0x0007, True)]
        beats += [(bytes(range(16)), 0xFFFF, False), (bytes(range(16)), 0x0000, True)]
        blocks = model.blocks_from_beats(beats)
        self.assertEqual([(len(data), oversize) for data, oversize in blocks], [(8192, True), (16, False)])


class RingFullReportsTest(unittest.TestCase):
    # record rings of 4 slots, and MAC, RLC and PDCP records a block
    def reports(self, counts, payload_slots=8):
        return ring_full.Reports([payload_slots, 4, 4, 4], (0, 0, 0, 0), counts).bounds()

    def test_two_rings_full_together(self):
        # freed at once, the MAC and RLC rings need one report. Freed one at a time, the RLC
        # record can find its ring still full after the MAC ring's READ_INDEX is written
        self.assertEqual(self.reports([(3, 3, 0), (3, 3, 0)]), (1, 2))

    def test_overflow_is_no_wait(self):
        self.assertEqual(self.reports([(6, 0, 0)]), (0, 0))

    def test_payload_wait(self):
        # a wait served before block 0 is published is never reported again, so the run
        # ends only where block 0 is published first
        self.assertEqual(self.reports([(0, 0, 0), (0, 0, 0)], payload_slots=1), (1, 1))

    def test_least_is_model_waits(self):
        # the model frees every ring at once at each wait
        for name, make in gen_cases.CASES.items():
            case = make()
            if case.consume != "ring_full":
                continue
            engine, _ = case.run()
            reports = ring_full.Reports.of_engine(engine, case.read_indexes or (0,) * model.RINGS)
            self.assertEqual(reports.bounds()[0], engine.ring_full_waits, name)


if __name__ == "__main__":
    unittest.main()
