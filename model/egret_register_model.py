# =============================================================================
# egret_register_model.py
# APB register map and access rules
# =============================================================================

from dataclasses import dataclass

from egret_pin_model import CONFIG_RESET, PINS
from egret_histogram_model import BINS

# =============================================================================
# Address map
# =============================================================================

LANES               = 8

ID                  = 0x000
CONFIG              = 0x004
CONFIG_PENDING      = 0x008
RESET_STATUS        = 0x00C
STATUS_SELECT       = 0x010
LANE_STATUS         = 0x020
ALIGN_CONTROL       = 0x040
ALIGN_STATUS        = 0x044
ALIGN_OFFSET        = 0x048
HIST_CONTROL        = 0x050
HIST_STATUS         = 0x054
HIST_INDEX          = 0x058
HIST_DATA           = 0x05C

CONFIG_MASK         = 0x0033FF77
STATUS_SELECT_MASK  = 0x0000000F
ALIGN_CONTROL_MASK  = 0x00000001
HIST_CONTROL_MASK   = 0x00000001
HIST_INDEX_MASK     = 0x00001FF7
ALIGN_START         = 0x00000002
HIST_CLEAR          = 0x00000002
OFFSET_LOWEST       = -8
OFFSET_HIGHEST      = 7


@dataclass(frozen=True)
class Register:
    name:   str
    access: str
    domain: str


REGISTER_MAP = {
    ID:             Register("ID",             "RO", "pclk"),
    CONFIG:         Register("CONFIG",         "RW", "pclk"),
    CONFIG_PENDING: Register("CONFIG_PENDING", "RO", "pclk"),
    RESET_STATUS:   Register("RESET_STATUS",   "RO", "pclk"),
    STATUS_SELECT:  Register("STATUS_SELECT",  "RW", "pclk"),
    ALIGN_CONTROL:  Register("ALIGN_CONTROL",  "RW", "clk_core"),
    ALIGN_STATUS:   Register("ALIGN_STATUS",   "RO", "clk_core"),
    ALIGN_OFFSET:   Register("ALIGN_OFFSET",   "RO", "clk_core"),
    HIST_CONTROL:   Register("HIST_CONTROL",   "RW", "clk_core"),
    HIST_STATUS:    Register("HIST_STATUS",    "RO", "clk_core"),
    HIST_INDEX:     Register("HIST_INDEX",     "RW", "clk_core"),
    HIST_DATA:      Register("HIST_DATA",      "RO", "clk_core"),
}
for _lane in range(LANES):
    REGISTER_MAP[LANE_STATUS + 4 * _lane] = Register("LANE_STATUS%d" % _lane, "RO", "rclk%d" % _lane)


def identification(depth):
    return 0x45470100 | (depth & 0xFF)


def reset_values(depth):
    """Value each register reads just after every reset has been released."""
    return {
        ID:             identification(depth),
        CONFIG:         CONFIG_RESET,
        CONFIG_PENDING: 0,
        RESET_STATUS:   0,
        STATUS_SELECT:  0,
        ALIGN_CONTROL:  0,
        ALIGN_STATUS:   0,
        ALIGN_OFFSET:   0,
        HIST_CONTROL:   0,
        HIST_STATUS:    1,
        HIST_INDEX:     0,
    }


def hist_index_fields(value):
    return value & 0x7, (value >> 4) & 0xF, (value >> 8) & 0x1F


def offset_field(offset):
    """ALIGN_OFFSET field of one lane: d_L, or the nearer end past -8 or 7."""
    return max(OFFSET_LOWEST, min(OFFSET_HIGHEST, offset)) & 0xF


def pack_offsets(offsets):
    value = 0
    for lane, offset in enumerate(offsets):
        value |= offset_field(offset) << (4 * lane)
    return value


def lane_status_word(phase_code, level_codes):
    return (phase_code & 0x7F) | sum((code & 0x3F) << (8 + 6 * i) for i, code in enumerate(level_codes))


def lane_config_status(packed_config, write_fill):
    return (packed_config & 0x3FFFF) | (write_fill & 0xF) << 24


# =============================================================================
# Register file
# =============================================================================

class RegisterModel:
    """Register state as seen from APB; the far domains are stubbed by callables.

    lane_status(lane, select) and hist_data(lane, pin, bin) supply the values
    that live in the lanes and the histogram SRAMs.
    """

    def __init__(self, depth, lane_status=None, hist_data=None):
        self.depth = depth
        self.lane_status = lane_status or (lambda lane, select: 0)
        self.hist_data = hist_data or (lambda lane, pin, bin_index: 0)
        self.lane_in_reset = [False] * LANES
        self.core_in_reset = False
        self.events = []
        self.apb_reset()
        self.core_reset()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def apb_reset(self):
        self.config = CONFIG_RESET
        self.config_pending = 0
        self.status_select = 0

    def core_reset(self):
        self.align_control = 0
        self.align_status = 0
        self.align_offset = 0
        self.hist_control = 0
        self.hist_index = 0
        self.hist_clear_running = True

    def set_core_reset(self, asserted):
        self.core_in_reset = asserted
        if asserted:
            self.core_reset()

    def set_lane_reset(self, lane, asserted):
        self.lane_in_reset[lane] = asserted

    # -------------------------------------------------------------------------
    # Access
    # -------------------------------------------------------------------------

    def _domain_in_reset(self, register, address):
        if register.domain == "clk_core":
            return self.core_in_reset
        if register.domain.startswith("rclk"):
            return self.lane_in_reset[(address - LANE_STATUS) // 4]
        return False

    def read(self, address):
        """Returns (prdata, pslverr)."""
        register = REGISTER_MAP.get(address)
        if register is None or self._domain_in_reset(register, address):
            return 0, True
        if address == ID:
            return identification(self.depth), False
        if address == CONFIG:
            return self.config, False
        if address == CONFIG_PENDING:
            return self.config_pending & 0xFF, False
        if address == RESET_STATUS:
            lanes = sum(int(flag) << lane for lane, flag in enumerate(self.lane_in_reset))
            return lanes | int(self.core_in_reset) << 8, False
        if address == STATUS_SELECT:
            return self.status_select, False
        if LANE_STATUS <= address < LANE_STATUS + 4 * LANES:
            lane = (address - LANE_STATUS) // 4
            return self.lane_status(lane, self.status_select) & 0xFFFFFFFF, False
        if address == ALIGN_CONTROL:
            return self.align_control, False
        if address == ALIGN_STATUS:
            return self.align_status, False
        if address == ALIGN_OFFSET:
            return self.align_offset, False
        if address == HIST_CONTROL:
            return self.hist_control, False
        if address == HIST_STATUS:
            return int(self.hist_clear_running), False
        if address == HIST_INDEX:
            return self.hist_index, False
        lane, pin, bin_index = hist_index_fields(self.hist_index)
        if pin >= PINS or bin_index >= BINS:
            return 0, True
        if self.hist_clear_running:
            # the read completes after the clear
            self.hist_clear_running = False
            return 0, False
        return self.hist_data(lane, pin, bin_index) & 0xFFFFFFFF, False

    def write(self, address, data, strobe=0xF):
        """Returns pslverr; a refused write changes nothing."""
        register = REGISTER_MAP.get(address)
        if register is None or register.access != "RW" or strobe != 0xF:
            return True
        if self._domain_in_reset(register, address):
            return True
        data &= 0xFFFFFFFF
        if address == CONFIG:
            self.config = data & CONFIG_MASK
            self.config_pending = 0xFF
            self.events.append(("config", self.config))
        elif address == STATUS_SELECT:
            self.status_select = data & STATUS_SELECT_MASK
        elif address == ALIGN_CONTROL:
            self.align_control = data & ALIGN_CONTROL_MASK
            if data & ALIGN_START:
                self.events.append(("align_start", None))
        elif address == HIST_CONTROL:
            self.hist_control = data & HIST_CONTROL_MASK
            if data & HIST_CLEAR:
                self.hist_clear_running = True
                self.events.append(("hist_clear", None))
        elif address == HIST_INDEX:
            self.hist_index = data & HIST_INDEX_MASK
        return False
