from dataclasses import dataclass

from fixed import signed

ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_STATUS = 0x03
IRQ_ENABLE = 0x04
FRAME_TIME = 0x05
SFO = 0x06
MAINS = 0x07
DET_CFG = 0x08
MF_THRESH = 0x09
TPL_ADDR = 0x0A
TPL_DATA = 0x0B
AGC_LEVEL = 0x0C
AGC_CTRL = 0x0D
END_OF_LIST = 0xFF

AV = 0
GHN = 1
RATE_BASE = (0x10, 0x20)
SYM_LEN = 0
TX_PAYLOAD = 1
WIN_STEP = 2
RX_HEADER = 3
RX_LEAD = 4
RX_PAYLOAD = 5
DET_LAG = 6
FIR_C01 = 7
TX_HEADER = 11
TX_LEAD = 12

CTRL_DIR_REQ = 1 << 0
CTRL_TPL_SWAP = 1 << 1
CTRL_ABORT = 1 << 2
CTRL_DET_ENABLE = 1 << 3

IRQ_FRAME_DET = 1 << 0
IRQ_RX_OVERFLOW = 1 << 1
IRQ_TPL_WRITE_ERR = 1 << 2
IRQ_GUARD_LATE = 1 << 3
IRQ_TX_UNDERRUN = 1 << 4
IRQ_RX_END = 1 << 5
IRQ_TX_END = 1 << 6

TEMPLATE_WORDS = 512
BANK_WORDS = 256
TEMPLATE_STRIDE = 32

# writable bits of each register
WRITE_MASK = {
    CTRL: 0x0000_0009,
    IRQ_ENABLE: 0x0000_007F,
    DET_CFG: 0xFFFF_FF0F,
    MF_THRESH: 0x0007_FFFF,
    TPL_ADDR: 0x0000_01FF,
    AGC_LEVEL: 0x07FF_07FF,
    AGC_CTRL: 0x013F_FF0F,
}
RATE_WRITE_MASK = (
    0x0000_0FFF,
    0x01FF_0FFF,
    0x0000_FFFF,
    0x000F_0FFF,
    0x000F_0FFF,
    0x0FFF_0FFF,
    0x03FF_07FF,
    0x0FFF_0FFF,
    0x0FFF_0FFF,
    0x0FFF_0FFF,
    0x0FFF_0FFF,
    0x000F_0FFF,
    0x000F_0FFF,
)

RESET = {
    CTRL: 0x0000_0000,
    IRQ_ENABLE: 0,
    DET_CFG: 0x0010_0402,
    MF_THRESH: 0x0000_2000,
    TPL_ADDR: 0,
    AGC_LEVEL: 0x0300_0100,
    AGC_CTRL: 0x0020_1004,
}
RATE_RESET = (
    (3072, 789 | 372 << 16, 176, 1374 | 1 << 16, 567 | 2 << 16, 417, 384 | 384 << 16, 0, 0, 0, 1024 << 16,
     1746 | 1 << 16, 939 | 2 << 16),
    (2048, 384 | 64 << 16, 1024, 448 | 1 << 16, 320 | 2 << 16, 320, 256 | 256 << 16, 0, 0, 0, 1024 << 16,
     512 | 1 << 16, 384 | 2 << 16),
)


@dataclass(frozen=True)
class PrefixSchedule:
    header_prefix: int
    header_count: int
    lead_prefix: int
    lead_count: int
    payload_prefix: int

    def prefix(self, index):
        if index < self.header_count:
            return self.header_prefix
        if index < self.header_count + self.lead_count:
            return self.lead_prefix
        return self.payload_prefix


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def rate_address(rate, offset):
    return RATE_BASE[rate] + offset


class Registers:
    """Register file as the sample-domain units see it.

    Template loads finish at once here. The receive model times them itself."""

    def __init__(self, rate, template_words=None):
        self.rate = rate
        self.values = dict(RESET)
        for copy in (AV, GHN):
            for offset, value in enumerate(RATE_RESET[copy]):
                self.values[rate_address(copy, offset)] = value
        self.template = list(template_words) if template_words else [0] * TEMPLATE_WORDS
        self.template_bank = 0
        self.swap_pending = False
        self.irq = 0

    def write(self, address, data):
        """Apply a host write. Returns the events it causes for the receive model."""
        events = []
        data &= 0xFFFF_FFFF
        if address == CTRL:
            self.values[CTRL] = data & WRITE_MASK[CTRL]
            if data & CTRL_TPL_SWAP:
                self.swap_pending = True
                events.append('swap')
            if data & CTRL_ABORT:
                events.append('abort')
        elif address == IRQ_STATUS:
            self.irq &= ~data
        elif address == TPL_DATA:
            word = self.values[TPL_ADDR]
            if word // BANK_WORDS == self.template_bank:
                self.irq |= IRQ_TPL_WRITE_ERR
            else:
                self.template[word] = data
            self.values[TPL_ADDR] = (word + 1) % TEMPLATE_WORDS
        elif address in WRITE_MASK:
            self.values[address] = data & WRITE_MASK[address]
        else:
            for copy in (AV, GHN):
                offset = address - RATE_BASE[copy]
                if 0 <= offset < len(RATE_WRITE_MASK):
                    self.values[address] = data & RATE_WRITE_MASK[offset]
                    if copy == self.rate:
                        events.append(('rate', offset))
        return events

    def apply_setup(self, writes):
        """Writes before traffic, with every requested load finished before the next write."""
        for address, data in writes:
            for event in self.write(address, data):
                if event == 'swap':
                    self.start_load()

    def start_load(self):
        if self.swap_pending:
            self.template_bank ^= 1
            self.swap_pending = False

    def rate_value(self, offset):
        return self.values[rate_address(self.rate, offset)]

    def symbol_length(self):
        return field(self.rate_value(SYM_LEN), 0, 12)

    def tx_overlap(self):
        return field(self.rate_value(TX_PAYLOAD), 16, 9)

    def tx_schedule(self):
        header = self.rate_value(TX_HEADER)
        lead = self.rate_value(TX_LEAD)
        return PrefixSchedule(field(header, 0, 12), field(header, 16, 4), field(lead, 0, 12), field(lead, 16, 4),
                              field(self.rate_value(TX_PAYLOAD), 0, 12))

    def window_step(self):
        return field(self.rate_value(WIN_STEP), 0, 16)

    def rx_schedule(self, offset):
        value = self.rate_value(offset)
        width = 12 if offset == RX_PAYLOAD else 4
        return field(value, 0, 12), field(value, 16, width)

    def det_lag(self):
        value = self.rate_value(DET_LAG)
        return field(value, 0, 11), field(value, 16, 10)

    def fir_coefficients(self):
        coefficients = []
        for pair in range(4):
            value = self.rate_value(FIR_C01 + pair)
            coefficients.append(signed(field(value, 0, 12), 12))
            coefficients.append(signed(field(value, 16, 12), 12))
        return coefficients

    def det_config(self):
        value = self.values[DET_CFG]
        return field(value, 0, 4), field(value, 8, 8), field(value, 16, 16)

    def mf_threshold(self):
        return field(self.values[MF_THRESH], 0, 19)

    def agc_config(self):
        level = self.values[AGC_LEVEL]
        control = self.values[AGC_CTRL]
        return {
            'low': field(level, 0, 11),
            'high': field(level, 16, 11),
            'shift': field(control, 0, 4),
            'holdoff': field(control, 8, 8),
            'init_gain': field(control, 16, 6),
            'freeze': field(control, 24, 1),
        }

    def direction(self):
        return self.values[CTRL] & CTRL_DIR_REQ

    def det_enable(self):
        return bool(self.values[CTRL] & CTRL_DET_ENABLE)

    def template_taps(self, bank, eighth, taps):
        words = self.template[BANK_WORDS * bank + TEMPLATE_STRIDE * eighth:][:taps // 8]
        return [signed(field(word, 4 * i, 4), 4) for word in words for i in range(8)]


def pack_template(taps):
    words = []
    for start in range(0, len(taps), 8):
        word = 0
        for i, tap in enumerate(taps[start:start + 8]):
            word |= (tap & 0xF) << (4 * i)
        words.append(word)
    return words
