"""CRC, frame builders and the reply layout."""

import struct
import zlib

from model import constants as c
from model.crc import append_fcs, crc32, fcs_bytes, fcs_ok
from model.frames import (build_reply, config_frame, data_frame, decode_entry, entry_record,
                          entry_value, frame_id_of, frame_words, parse_config, parse_reply,
                          register_record, rmii_dibits, time_load_value, with_bad_fcs)


def test_crc_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_fcs_is_sent_least_significant_byte_first():
    body = bytes(range(60))
    frame = append_fcs(body)
    assert frame[-4:] == struct.pack("<I", zlib.crc32(body))
    assert fcs_ok(frame)
    assert not fcs_ok(with_bad_fcs(frame))
    # Over a good frame with its FCS the CRC leaves the IEEE residue.
    assert crc32(frame) == 0x2144DF1C


def test_data_frame_layout():
    frame = data_frame(64, frame_id=9, seed=3)
    assert len(frame) == 64
    assert frame_id_of(frame) == 9
    assert frame[12:14] == b"\x08\x00"
    assert fcs_ok(frame)
    assert data_frame(1518, 1)[-4:] == fcs_bytes(data_frame(1518, 1)[:-4])


def test_bank_words_use_little_endian_lanes():
    frame = bytes([0x11, 0x22, 0x33, 0x44, 0x55])
    assert frame_words(frame) == [0x44332211, 0x00000055]


def test_rmii_dibits_least_significant_first():
    dibits = rmii_dibits(b"\xC6")
    assert dibits[:4] == [1, 1, 1, 1]
    assert dibits[28:32] == [1, 1, 1, 3]
    assert dibits[32:] == [2, 1, 0, 3]


def test_entry_fields_round_trip():
    value = entry_value(0x89ABCDEF, 700, 5, [0, 3, 7], frame_id=12, last=True)
    fields = decode_entry(value)
    assert fields == {"offset": 0x89ABCDEF, "length": 700, "source": 5, "mask": 0x89,
                      "last": True, "frame_id": 12}
    assert value >> 60 == 12 and (value >> 59) & 1 == 1


def test_configuration_records():
    records = [entry_record(511, entry_value(1, 2, 3, [4]), copy_mask=0b100),
               register_record(c.TIME_LOAD, time_load_value(0x1234, 0xFFFF0000)),
               entry_record(600, 0)]
    frame = config_frame(records, reply=True)
    assert frame[:6] == c.CONFIG_DA
    assert frame[12:16] == bytes([0x88, 0xB5, 3, 1])
    assert len(frame) == 64
    word0 = struct.unpack("<I", frame[16:20])[0]
    assert word0 == 0x1400_01FF
    parsed = parse_config(frame)
    assert parsed["reply"]
    assert [record["kind"] for record in parsed["records"]] == [1, 2, 1]
    assert parsed["records"][1]["data"] == 0xFFFF0000_00001234
    assert parsed["records"][2]["address"] == 600


def test_record_count_limited_by_frame_length():
    records = [register_record(c.PORT_TEST, n) for n in range(5)]
    frame = config_frame(records, count=9)
    assert len(parse_config(frame)["records"]) == 5
    short = config_frame(records[:3], count=200)
    # 64 bytes hold floor((64 - 20) / 12) = 3 records
    assert len(parse_config(short)["records"]) == 3


def test_reply_layout_and_fcs():
    words = [0] * 28
    words[0] = 1 | (0x105 << 8)
    words[1] = 0xDEADBEEF
    words[2] = 115000
    words[3] = 7 | (0xA5 << 16)
    words[4 + 3 * 6] = 0xFFFF | (3 << 16)
    words[4 + 3 * 6 + 1] = 2 | (0xFFFF << 16)
    words[4 + 3 * 6 + 2] = 4
    request_sa = bytes([0x02, 0, 0x5E, 0x10, 0x30, 0x05])
    reply = build_reply(request_sa, words)
    assert len(reply) == 132
    assert reply[:6] == request_sa
    assert reply[6:12] == bytes([0x02, 0x52, 0x54, 0x54, 0x53, 0x00])
    assert reply[12:16] == bytes([0x88, 0xB5, 0x00, 0x80])
    assert reply[128:] == struct.pack("<I", zlib.crc32(reply[:128]))
    assert struct.unpack("<I", reply[20:24])[0] == 0xDEADBEEF
    status = parse_reply(reply)
    assert status["run"] == 1 and status["alarm"] == 0x105
    assert status["vote_repairs"] == 7 and status["port_test"] == 0xA5
    assert status["ports"][6] == {"rx_frames": 0xFFFF, "rx_errors": 3, "rx_drops": 2,
                                  "tx_frames": 0xFFFF, "tx_aborts": 4}
