"""Ethernet CRC-32 and FCS helpers."""

import zlib


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def fcs_bytes(data):
    # The FCS goes on the wire least significant byte first, so the stored
    # frame carries the CRC in little-endian order.
    return crc32(data).to_bytes(4, "little")


def append_fcs(data):
    return bytes(data) + fcs_bytes(data)


def fcs_ok(frame):
    frame = bytes(frame)
    if len(frame) < 4:
        return False
    return fcs_bytes(frame[:-4]) == frame[-4:]
