"""Figures of the Reims-TTS interface that the model works with."""

CORE_CLOCK_MHZ = 115.0
CORE_PERIOD_NS = 1000.0 / CORE_CLOCK_MHZ

# One RMII byte (four dibits at 50 MHz) lasts 80 ns, which is 9.2 core cycles.
BYTE_TIME_NUMERATOR = 46
BYTE_TIME_DENOMINATOR = 5

TIME_MODULUS = 1 << 32
TIME_MASK = TIME_MODULUS - 1
HALF_RANGE = 1 << 31

# Ring and descriptors
RING_WORDS = 512
DATA_SPAN_LIMIT = 384
CONFIG_WORD_LIMIT = RING_WORDS - DATA_SPAN_LIMIT
DESC_PER_PORT = 2
PORTS = 8

# Frame lengths, DA to FCS
MIN_FRAME = 64
MAX_DATA_FRAME = 1518
MAX_CONFIG_FRAME = 512

# Mover fit check, in core cycles
IFG = 111
START_LATENCY = 40
TX_CLOSE_MARGIN = 10
TX_FIFO_WORDS = 8
FIFO_WRITE_LATENCY = 6

# Receive latency from the last byte of a word at the pads to its bank write.
# The value is the model's estimate, not a limit.
RX_WORD_LATENCY = 12

# Slot table timing: read at t, voted entry usable at t + 2, rewrite at t + 3
VOTE_LATENCY = 2
REWRITE_DELAY = 3
TABLE_ENTRIES = 512

# Configuration engine: cycles from the end of the frame read to the first record
CONFIG_READ_OVERHEAD = 3

# Minimum reset pulse: 32 reference clock cycles
MIN_RESET_CYCLES = 74

# Estimates: cycles after a core reset rises until the receive crossing opens,
# and after a reference reset rises until a new frame is surely received
CROSSING_REOPEN = 16
RX_WAKE_CYCLES = 10

CONFIG_DA = bytes([0x03, 0x52, 0x54, 0x54, 0x53, 0x00])
REPLY_SA = bytes([0x02, 0x52, 0x54, 0x54, 0x53, 0x00])
ETHERTYPE = 0x88B5
REPLY_LENGTH = 132

# Register addresses
CONTROL = 0x0000
CYCLE_LENGTH = 0x0001
TIME_LOAD = 0x0002
PORT_TEST = 0x0003
ALARM_ENABLE = 0x0004
ALARM_CLEAR = 0x0005
COUNTER_CLEAR = 0x0006

REGISTER_NAMES = {
    "CONTROL": CONTROL,
    "CYCLE_LENGTH": CYCLE_LENGTH,
    "TIME_LOAD": TIME_LOAD,
    "PORT_TEST": PORT_TEST,
    "ALARM_ENABLE": ALARM_ENABLE,
    "ALARM_CLEAR": ALARM_CLEAR,
    "COUNTER_CLEAR": COUNTER_CLEAR,
}

CYCLE_LENGTH_RESET = 115000
ALARM_ENABLE_RESET = 0x1FF

RECORD_ENTRY = 1
RECORD_REGISTER = 2

COUNTER_NAMES = ("rx_frames", "rx_errors", "rx_drops", "tx_frames", "tx_aborts")
COUNTER_MAX = 0xFFFF


def byte_cycles(count):
    """Core cycles that `count` RMII bytes take, rounded up."""
    return -(-count * BYTE_TIME_NUMERATOR // BYTE_TIME_DENOMINATOR)


def wire_cycles(length):
    """WIRE(L): preamble, SFD and frame at 9.25 core cycles a byte, rounded up."""
    return -(-(length + 8) * 37 // 4)


def delivered_words(length, config):
    """Words that the receive MAC delivers: none past the frame's length limit."""
    limit = MAX_CONFIG_FRAME if config else MAX_DATA_FRAME
    return min(words_of(length), words_of(limit))


def words_of(length):
    return (length + 3) // 4
