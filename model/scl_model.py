# Jericho-SCL reference model

import numpy as np

NUM_LAYERS = 4
UNITY = 128
FILTER_ROUND = 64
BLEND_ROUND = 127

# register map
CTRL = 0x000
STATUS = 0x004
IRQ_ENABLE = 0x008
ACTIVE = 0x00C
FRAME_SIZE = 0x010
BACKGROUND = 0x014
BLEND_ORDER = 0x018
LAYER_BASE = 0x100
LAYER_STRIDE = 0x20
LAYER_CTRL = 0x00
WIN_POS = 0x04
WIN_SIZE = 0x08
SRC_SIZE = 0x0C
HSTEP = 0x10
VSTEP = 0x14
HOFFSET = 0x18
SRCX0 = 0x1C
COEF_BASE = 0x800
COEF_END = 0xC00

FRAME_MASKS = {FRAME_SIZE: 0x0FFF07FF, BACKGROUND: 0x00FFFFFF, BLEND_ORDER: 0xFF}
LAYER_MASKS = {
    LAYER_CTRL: 0xF,
    WIN_POS: 0x0FFF07FF,
    WIN_SIZE: 0x0FFF07FF,
    SRC_SIZE: 0x1FFF0FFF,
    HSTEP: 0x3FFFF,
    VSTEP: 0x3FFFF,
    HOFFSET: 0xFFF,
    SRCX0: 0xFFF,
}
BLEND_ORDER_RESET = 0xE4

# status bits
OVERRUN = 1 << 0
CORE_RESET = 1 << 9
STATUS_MASK = 0x3FF

# vertical modes
VMODE_BYPASS = 0
VMODE_BILINEAR = 1
VMODE_FOUR_TAP = 2


def layer_register(layer, offset):
    return LAYER_BASE + LAYER_STRIDE * layer + offset


def dropped_bit(layer):
    return 1 << (1 + layer)


def length_error_bit(layer):
    return 1 << (5 + layer)


def coefficient_word(layer, vertical, phase):
    return (layer << 5) | (int(vertical) << 4) | phase


def byte_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def signed9(value):
    value &= 0x1FF
    return value - 0x200 if value & 0x100 else value


def pack_coefficients(c0, c1, c2, c3):
    word = 0
    for k, c in enumerate((c0, c1, c2, c3)):
        word |= (c & 0x1FF) << (9 * k)
    return word


def unpack_coefficients(word):
    return tuple(signed9(word >> (9 * k)) for k in range(4))


def bilinear_table():
    return np.array([(0, UNITY - 8 * p, 8 * p, 0) for p in range(16)], dtype=np.int64)


def split_argb(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([(words >> shift) & 0xFF for shift in (24, 16, 8, 0)], axis=-1)


def join_rgb(channels):
    channels = np.asarray(channels, dtype=np.int64)
    return (channels[..., 0] << 16) | (channels[..., 1] << 8) | channels[..., 2]


def clamp(value, low, high):
    return max(low, min(high, value))


# filters

def source_position(index, step, offset=0, first=0):
    # Position of output sample index in units of 2^-17, signed.
    return (2 * (index + offset) + 1) * step - (1 << 16) - first * (1 << 17)


def position_split(position):
    return position >> 17, (position >> 13) & 0xF


def apply_filter(taps, weights):
    # taps (n, 4, channels), weights (n, 4): four-tap sum, rounded and clamped per channel
    total = np.einsum("ntc,nt->nc", np.asarray(taps, dtype=np.int64), np.asarray(weights, dtype=np.int64))
    return np.clip((total + FILTER_ROUND) >> 7, 0, 255)


def horizontal_pass(pixels, width, hstep, hoffset, srcx0, table):
    # pixels (sw, 4) ARGB channels, table (16, 4) coefficients by phase
    source_width = len(pixels)
    x = np.arange(width, dtype=np.int64)
    index, phase = position_split(source_position(x, hstep, hoffset, srcx0))
    taps = np.clip(index[:, None] + np.arange(-1, 3)[None, :], 0, source_width - 1)
    return apply_filter(pixels[taps], np.asarray(table)[phase])


def vertical_pass(rows, coefficients):
    # rows: four horizontally scaled rows (width, 4), coefficients: one phase word
    taps = np.stack(rows, axis=1)
    weights = np.broadcast_to(np.asarray(coefficients, dtype=np.int64), (taps.shape[0], 4))
    return apply_filter(taps, weights)


def blend(destination, source):
    # destination (n, 3) RGB, source (n, 4) ARGB
    alpha = source[:, :1]
    return (source[:, 1:] * alpha + destination * (255 - alpha) + BLEND_ROUND) // 255


# configuration

class LayerSetting:
    def __init__(self, registers=None, frame_width=0):
        registers = registers or {}
        control = registers.get(LAYER_CTRL, 0)
        self.enable = control & 1
        self.hmode = control >> 1 & 1
        self.vmode = min(control >> 2 & 3, VMODE_FOUR_TAP)
        position = registers.get(WIN_POS, 0)
        self.x0 = position & 0x7FF
        self.y0 = position >> 16 & 0xFFF
        size = registers.get(WIN_SIZE, 0)
        self.width = size & 0x7FF
        self.height = size >> 16 & 0xFFF
        source = registers.get(SRC_SIZE, 0)
        self.source_width = source & 0xFFF
        self.source_height = source >> 16 & 0x1FFF
        self.hstep = registers.get(HSTEP, 0)
        self.vstep = registers.get(VSTEP, 0)
        self.hoffset = registers.get(HOFFSET, 0)
        self.srcx0 = registers.get(SRCX0, 0)
        self.eff_width = 0 if self.x0 >= frame_width else min(self.width, frame_width - self.x0)

    def shown(self):
        return bool(self.enable) and self.eff_width > 0

    def banks_needed(self):
        return {VMODE_BYPASS: 0, VMODE_BILINEAR: 1, VMODE_FOUR_TAP: 3}[self.vmode]


class FrameSetting:
    def __init__(self, registers=None):
        registers = registers or {}
        size = registers.get(FRAME_SIZE, 0)
        self.width = size & 0x7FF
        self.height = size >> 16 & 0xFFF
        self.background = registers.get(BACKGROUND, 0)
        self.blend_order = registers.get(BLEND_ORDER, 0)


class Window:
    def __init__(self, layer, setting, frame_height):
        self.layer = layer
        self.setting = setting
        self.state = "idle"
        self.banks = []
        self.last_line = min(setting.y0 + setting.height, frame_height) - 1

    def has_row(self, line):
        return self.state == "open" and self.setting.y0 <= line < self.setting.y0 + self.setting.height


# block

class ScalerBlock:
    def __init__(self, images=None, num_banks=7):
        self.num_banks = num_banks
        self.images = [None] * NUM_LAYERS
        for layer, image in enumerate(images or []):
            if image is not None and image.size:
                self.images[layer] = split_argb(image)
        self.coefficients = [None] * 128
        self.reset_apb()
        self.reset_core()

        # both domains leave power-on reset together, so no core reset is reported
        self.status = 0

    # APB side

    def reset_apb(self):
        self.working = {FRAME_SIZE: 0, BACKGROUND: 0, BLEND_ORDER: BLEND_ORDER_RESET}
        for layer in range(NUM_LAYERS):
            for offset in LAYER_MASKS:
                self.working[layer_register(layer, offset)] = 0
        self.pending = False
        self.status = 0
        self.irq_enable = 0
        self.staging = (0, 0)

    def register_mask(self, address):
        if address in FRAME_MASKS:
            return FRAME_MASKS[address]
        if LAYER_BASE <= address < LAYER_BASE + NUM_LAYERS * LAYER_STRIDE:
            return LAYER_MASKS[address & (LAYER_STRIDE - 1)]
        return None

    def coefficient_write_allowed(self, layer):
        working_enable = self.working[layer_register(layer, LAYER_CTRL)] & 1
        return not working_enable and not self.active_layers[layer].enable

    def apb_write(self, address, data, strobe=0xF):
        """Write one register and return pslverr."""
        if address & 3:
            return 0
        lanes = byte_mask(strobe)

        # coefficient window
        if COEF_BASE <= address < COEF_END:
            word = (address - COEF_BASE) >> 3
            if not self.coefficient_write_allowed(word >> 5):
                return 1
            low, high = data & 0x1FF, data >> 16 & 0x1FF
            if address & 4:
                self.coefficients[word] = self.staging[0] | self.staging[1] << 9 | low << 18 | high << 27
            else:
                self.staging = (low, high)
            return 0

        # working registers
        mask = self.register_mask(address)
        if mask is not None:
            if self.pending:
                return 1
            merged = (self.working[address] & ~lanes) | (data & lanes)
            self.working[address] = merged & mask
            return 0

        # control and status
        if address == CTRL:
            if lanes & data & 1:
                self.pending = True
        elif address == STATUS:
            self.status &= ~(data & lanes & STATUS_MASK)
        elif address == IRQ_ENABLE:
            self.irq_enable = ((self.irq_enable & ~lanes) | (data & lanes)) & STATUS_MASK
        return 0

    def apb_read(self, address):
        if address & 3:
            return 0
        if address == CTRL:
            return int(self.pending)
        if address == STATUS:
            return self.status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == ACTIVE:
            return sum(setting.enable << layer for layer, setting in enumerate(self.active_layers))
        if self.register_mask(address) is not None:
            return self.working[address]
        return 0

    def irq(self):
        return int(bool(self.status & self.irq_enable))

    # core side

    def reset_core(self):
        self.active_frame = FrameSetting()
        self.active_layers = [LayerSetting() for _ in range(NUM_LAYERS)]
        self.begin_frame_state()
        self.status |= CORE_RESET

    def begin_frame_state(self):
        self.lines_composed = 0
        self.free_banks = list(range(self.num_banks))
        self.windows = [Window(layer, s, self.active_frame.height) for layer, s in enumerate(self.active_layers)]
        self.row_cache = {}
        self.fetch_faults = {}

    def load_shadow(self):
        self.active_frame = FrameSetting(self.working)
        self.active_layers = []
        for layer in range(NUM_LAYERS):
            registers = {offset: self.working[layer_register(layer, offset)] for offset in LAYER_MASKS}
            self.active_layers.append(LayerSetting(registers, self.active_frame.width))

    def frame_start(self, take_commit=True):
        """Frame start: close windows, load a pending commit, start fills of windows with y0 < 2."""
        if self.frame_has_lines() and self.lines_composed < self.active_frame.height:
            self.status |= OVERRUN

        if self.pending and take_commit:
            self.load_shadow()
            self.pending = False

        self.begin_frame_state()
        if self.frame_has_lines():
            for window in self.windows:
                if window.setting.y0 < 2:
                    self.start_fill(window)

    def set_fetch_fault(self, layer, row, kind, beats):
        """Answer every request of layer for row with a short line of beats beats, or a long one."""
        self.fetch_faults[(layer, row)] = (kind, beats)

    def frame_has_lines(self):
        return self.active_frame.width > 0 and self.active_frame.height > 0

    def line_active(self):
        return self.frame_has_lines() and self.lines_composed < self.active_frame.height

    def sync_line(self, early=False):
        """One accepted sync_line: returns the composed line as RGB words, or None if ignored.

        early marks a pulse that arrived during the previous line and was held."""
        if early and self.line_active():
            self.status |= OVERRUN
        if not self.line_active():
            return None
        line = self.compose_line(self.lines_composed)
        self.lines_composed += 1
        return line

    def dropped_sync_line(self):
        # The held line is already counted in lines_composed here.
        if self.frame_has_lines() and self.lines_composed <= self.active_frame.height:
            self.status |= OVERRUN

    # windows and banks

    def start_fill(self, window):
        setting = window.setting
        if not setting.shown() or setting.y0 - 2 >= self.active_frame.height:
            return
        needed = setting.banks_needed()
        if needed > len(self.free_banks):
            window.state = "dropped"
            self.status |= dropped_bit(window.layer)
            return
        window.banks = self.free_banks[:needed]
        self.free_banks = self.free_banks[needed:]
        window.state = "open"

        # fill rows are fetched now, whether or not the first row is ever composed
        if setting.vmode != VMODE_BYPASS:
            iy, _ = position_split(source_position(0, setting.vstep))
            last = iy + 1 if setting.vmode == VMODE_FOUR_TAP else iy
            for row in range(0, clamp(last, 0, setting.source_height - 1) + 1):
                self.scaled_row(window.layer, row)

    def close_window(self, window):
        window.state = "closed"
        self.free_banks = sorted(self.free_banks + window.banks)
        window.banks = []

    # layer rows

    def fetch_row(self, layer, row):
        image = self.images[layer]
        setting = self.active_layers[layer]
        if image is None or image.shape[1] != setting.source_width or row >= image.shape[0]:
            raise ValueError(f"layer {layer}: source row {row} does not match the configured source size")
        pixels = image[row]
        fault = self.fetch_faults.get((layer, row))
        if fault is None:
            return pixels
        self.status |= length_error_bit(layer)
        kind, beats = fault
        if kind == "long":
            return pixels
        received = pixels[: 4 * beats]
        padding = np.repeat(received[-1:], len(pixels) - len(received), axis=0)
        return np.concatenate([received, padding])

    def horizontal_table(self, layer):
        setting = self.active_layers[layer]
        if setting.hmode:
            return bilinear_table()
        return np.array([self.phase_coefficients(layer, False, p) for p in range(16)], dtype=np.int64)

    def phase_coefficients(self, layer, vertical, phase):
        word = self.coefficients[coefficient_word(layer, vertical, phase)]
        if word is None:
            raise ValueError(f"layer {layer}: coefficient word for phase {phase} was never written")
        return unpack_coefficients(word)

    def scaled_row(self, layer, row):
        key = (layer, row)
        if key not in self.row_cache:
            setting = self.active_layers[layer]
            pixels = self.fetch_row(layer, row)
            self.row_cache[key] = horizontal_pass(pixels, setting.eff_width, setting.hstep, setting.hoffset,
                                                  setting.srcx0, self.horizontal_table(layer))
        return self.row_cache[key]

    def layer_row(self, layer, r):
        setting = self.active_layers[layer]
        last = setting.source_height - 1
        if setting.vmode == VMODE_BYPASS:
            return self.scaled_row(layer, min(r, last))

        iy, phase = position_split(source_position(r, setting.vstep))
        if setting.vmode == VMODE_BILINEAR:
            weight = 8 * phase
            upper = self.scaled_row(layer, clamp(iy, 0, last))
            lower = self.scaled_row(layer, clamp(iy + 1, 0, last))
            return vertical_pass([upper, upper, lower, lower], (0, UNITY - weight, weight, 0))

        rows = [self.scaled_row(layer, clamp(iy + k, 0, last)) for k in range(-1, 3)]
        return vertical_pass(rows, self.phase_coefficients(layer, True, phase))

    # line composition

    def compose_line(self, line):
        frame = self.active_frame

        # fills two lines ahead of y0, in layer order
        for window in self.windows:
            if window.setting.y0 >= 2 and window.setting.y0 - 2 == line:
                self.start_fill(window)

        # scaled rows of the layers present in this line
        rows = {}
        for window in self.windows:
            if window.has_row(line):
                rows[window.layer] = self.layer_row(window.layer, line - window.setting.y0)

        # blend bottom to top over the background
        background = [frame.background >> 16 & 0xFF, frame.background >> 8 & 0xFF, frame.background & 0xFF]
        output = np.tile(np.array(background, dtype=np.int64), (frame.width, 1))
        for level in range(NUM_LAYERS):
            layer = frame.blend_order >> (2 * level) & 3
            if layer in rows:
                setting = self.active_layers[layer]
                span = slice(setting.x0, setting.x0 + setting.eff_width)
                output[span] = blend(output[span], rows[layer])

        # windows whose last row was this line
        for window in self.windows:
            if window.state == "open" and window.last_line == line:
                self.close_window(window)

        return [int(word) for word in join_rgb(output)]
