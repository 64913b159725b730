"""Reference model of the Reims-TTS switch."""

from . import constants
from .crc import append_fcs, crc32, fcs_ok
from .frames import (config_frame, data_frame, entry_record, entry_value, parse_reply,
                     register_record, time_load_value)
from .switch import Switch

__all__ = [
    "Switch", "constants", "crc32", "fcs_ok", "append_fcs", "config_frame", "data_frame",
    "entry_record", "entry_value", "parse_reply", "register_record", "time_load_value",
]
