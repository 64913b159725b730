"""Ethernet, configuration and reply frames as byte strings (DA to FCS)."""

import random
import struct

from . import constants as c
from .crc import append_fcs, fcs_ok


def station_address(port, frame_id=0):
    """A locally administered unicast address whose last byte carries the frame identifier."""
    return bytes([0x02, 0x00, 0x5E, 0x10, port & 0xFF, ((port & 0x0F) << 4) | (frame_id & 0x0F)])


def frame_id_of(frame):
    return frame[5] & 0x0F


def is_config(frame):
    return bytes(frame[:6]) == c.CONFIG_DA


def data_frame(length=64, frame_id=0, da=None, sa=None, ethertype=0x0800, seed=0, payload=None):
    """A data frame of `length` bytes including its FCS."""
    if length < 18:
        raise ValueError("frame shorter than its header and FCS")
    if da is None:
        da = station_address(0x40, frame_id)
    else:
        da = bytes(da[:5]) + bytes([(da[5] & 0xF0) | (frame_id & 0x0F)])
    if sa is None:
        sa = station_address(0x20)
    body_length = length - 18
    if payload is None:
        generator = random.Random(seed)
        payload = bytes(generator.getrandbits(8) for _ in range(body_length))
    payload = bytes(payload)[:body_length]
    payload = payload + bytes(body_length - len(payload))
    header = bytes(da) + bytes(sa) + struct.pack(">H", ethertype)
    return append_fcs(header + payload)


def with_bad_fcs(frame):
    frame = bytearray(frame)
    frame[-1] ^= 0xFF
    return bytes(frame)


# Slot-table entries and configuration records

def entry_value(offset, length, source, destinations, frame_id=0, last=False):
    mask = 0
    for port in destinations:
        mask |= 1 << port
    return entry_value_raw(offset, length, source, mask, frame_id, last)


def entry_value_raw(offset, length, source, mask, frame_id=0, last=False):
    value = offset & c.TIME_MASK
    value |= (length & 0xFFFF) << 32
    value |= (source & 0x7) << 48
    value |= (mask & 0xFF) << 51
    value |= (1 if last else 0) << 59
    value |= (frame_id & 0xF) << 60
    return value


def decode_entry(value):
    return {
        "offset": value & c.TIME_MASK,
        "length": (value >> 32) & 0xFFFF,
        "source": (value >> 48) & 0x7,
        "mask": (value >> 51) & 0xFF,
        "last": bool((value >> 59) & 1),
        "frame_id": (value >> 60) & 0xF,
    }


def entry_record(index, value, copy_mask=0):
    word0 = (c.RECORD_ENTRY << 28) | ((copy_mask & 0x7) << 24) | (index & 0xFFFF)
    return struct.pack("<III", word0, value & c.TIME_MASK, (value >> 32) & c.TIME_MASK)


def register_record(address, value):
    word0 = (c.RECORD_REGISTER << 28) | (address & 0xFFFF)
    return struct.pack("<III", word0, value & c.TIME_MASK, (value >> 32) & c.TIME_MASK)


def time_load_value(local_time, next_start):
    return ((next_start & c.TIME_MASK) << 32) | (local_time & c.TIME_MASK)


def config_frame(records, sa=None, reply=False, count=None, length=None):
    """A configuration frame holding `records` (12-byte strings).

    The record count byte defaults to the number of records. The frame is
    padded to 64 bytes, or to `length` when that is given.
    """
    if sa is None:
        sa = station_address(0x30)
    if count is None:
        count = len(records)
    body = c.CONFIG_DA + bytes(sa) + struct.pack(">H", c.ETHERTYPE)
    body += bytes([count & 0xFF, 0x01 if reply else 0x00])
    body += b"".join(records)
    target = max(c.MIN_FRAME, length or 0) - 4
    if len(body) < target:
        body += bytes(target - len(body))
    frame = append_fcs(body)
    if len(frame) > c.MAX_CONFIG_FRAME and length is None:
        raise ValueError("configuration frame over 512 bytes")
    return frame


def parse_config(frame):
    """Records of a configuration frame, as the configuration engine applies them."""
    frame = bytes(frame)
    count = frame[14]
    flags = frame[15]
    usable = max(0, (len(frame) - 20) // 12)
    records = []
    for index in range(min(count, usable)):
        offset = 16 + 12 * index
        word0, word1, word2 = struct.unpack("<III", frame[offset:offset + 12])
        records.append({
            "kind": word0 >> 28,
            "copy_mask": (word0 >> 24) & 0x7,
            "address": word0 & 0xFFFF,
            "data": word1 | (word2 << 32),
        })
    return {"sa": frame[6:12], "reply": bool(flags & 1), "records": records}


# Reply frame

def build_reply(request_sa, words):
    """Reply frame from its 28 status words (w4 to w31)."""
    if len(words) != 28:
        raise ValueError("a reply holds 28 status words")
    body = bytes(request_sa) + c.REPLY_SA + struct.pack(">H", c.ETHERTYPE) + bytes([0x00, 0x80])
    body += b"".join(struct.pack("<I", word & c.TIME_MASK) for word in words)
    frame = append_fcs(body)
    assert len(frame) == c.REPLY_LENGTH
    return frame


def parse_reply(frame):
    frame = bytes(frame)
    if len(frame) != c.REPLY_LENGTH:
        raise ValueError("reply frame of %d bytes" % len(frame))
    if frame[6:12] != c.REPLY_SA or frame[12:16] != bytes([0x88, 0xB5, 0x00, 0x80]):
        raise ValueError("not a reply frame")
    if not fcs_ok(frame):
        raise ValueError("reply frame with a bad FCS")
    words = [struct.unpack("<I", frame[4 * i:4 * i + 4])[0] for i in range(33)]
    ports = []
    for port in range(c.PORTS):
        base = 8 + 3 * port
        ports.append({
            "rx_frames": words[base] & 0xFFFF,
            "rx_errors": words[base] >> 16,
            "rx_drops": words[base + 1] & 0xFFFF,
            "tx_frames": words[base + 1] >> 16,
            "tx_aborts": words[base + 2] & 0xFFFF,
        })
    return {
        "da": frame[0:6],
        "run": words[4] & 1,
        "alarm": (words[4] >> 8) & 0x1FF,
        "local_time": words[5],
        "cycle_length": words[6],
        "vote_repairs": words[7] & 0xFFFF,
        "port_test": (words[7] >> 16) & 0xFF,
        "ports": ports,
    }


# RMII serialisation

def rmii_dibits(frame):
    """Dibits of preamble, SFD and frame, least significant pair first."""
    stream = bytes([0x55] * 7 + [0xD5]) + bytes(frame)
    dibits = []
    for value in stream:
        for shift in range(0, 8, 2):
            dibits.append((value >> shift) & 0x3)
    return dibits


def frame_words(frame):
    """The frame as the bank stores it: little-endian byte lanes, last word zero-filled."""
    frame = bytes(frame)
    padded = frame + bytes(-len(frame) % 4)
    return [struct.unpack("<I", padded[i:i + 4])[0] for i in range(0, len(padded), 4)]
