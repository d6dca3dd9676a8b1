# ----------------------------------------------------------------------------
# weidenbach_model.py  Bit-exact reference model of the compositor
# ----------------------------------------------------------------------------

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

CHANNELS       = 8
TILE_PIXELS    = 512
TABLES         = 4
TABLE_ENTRIES  = 256
FULL_SCALE     = 65535

MODE_NORMAL    = 0
MODE_MULTIPLY  = 1
MODE_SCREEN    = 2
MODE_DARKEN    = 3
MODE_LIGHTEN   = 4

OVERPRINT_OFF      = 0
OVERPRINT_OPM0     = 1
OVERPRINT_OPM1     = 2
CC_RESERVED        = 15

ACTION_UNTOUCHED     = 0
ACTION_PAINT         = 1
ACTION_KNOCK_OUT     = 2
ACTION_PAINT_NONZERO = 3

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID          = 0x00
REG_CTRL        = 0x01
REG_STATUS      = 0x02
REG_TABLE_SEL   = 0x04
REG_TABLE_DATA0 = 0x08
REG_TABLE_DATA3 = 0x0B
REG_TABLE_CMD   = 0x0C

ID_VALUE        = 0x5743_0100

# The second byte of ID counts all-layer revisions, the low byte metal revisions
REVISION_A      = "A"
REVISION_B      = "B"
REVISION_C      = "C"
ID_VALUES       = {REVISION_A: 0x5743_0100, REVISION_B: 0x5743_0101, REVISION_C: 0x5743_0200}

# Bits 31:16 of ID name the block and with it the lane count, bits 15:0 the
# function revision. The six-lane derivative, weidenbach_cmp_six, is revision C
# with BLEND_CHANNELS = 6 and reads 32'h5736_0200; no other block has fewer
# than eight blending lanes.
BLOCK_IDS       = {CHANNELS: 0x5743, 6: 0x5736}
LANE_REVISIONS  = {CHANNELS: (REVISION_A, REVISION_B, REVISION_C), 6: (REVISION_C,)}

CMD_TABLE_WRITE = 1
CMD_TABLE_READ  = 2

STATUS_CODE_ERROR = 0x1
STATUS_CLEARING   = 0x2

WORD_MASK       = 0xFFFF_FFFF
TABLE_SEL_MASK  = 0x3FF

# ----------------------------------------------------------------------------
# Pixel word fields (low bit, width)
# ----------------------------------------------------------------------------

FIELD_TINTS    = (0, 128)
FIELD_OPACITY  = (128, 16)
FIELD_MODE     = (144, 3)
FIELD_MASK     = (147, 8)
FIELD_CC       = (155, 4)
FIELD_ADDRESS  = (159, 9)
PIXEL_BITS     = 168


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def channel_tint(value128, channel):
    return (value128 >> (16 * channel)) & 0xFFFF


def pack_channels(values):
    word = 0
    for channel, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * channel)
    return word


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def mul(x, y):
    # Plain operators only, so that NumPy uint64 arrays work as well as ints.
    t = x * y + 32768
    return (t + (t >> 16)) >> 16


BLEND_FUNCTIONS = {
    MODE_NORMAL:   lambda s, d: s,
    MODE_MULTIPLY: lambda s, d: s + d - mul(s, d),
    MODE_SCREEN:   lambda s, d: mul(s, d),
    MODE_DARKEN:   lambda s, d: max(s, d),
    MODE_LIGHTEN:  lambda s, d: min(s, d),
}


def blend(mode, s, d):
    if mode not in BLEND_FUNCTIONS:
        raise ValueError(f"blend mode {mode} is not 0..4")
    return BLEND_FUNCTIONS[mode](s, d)


def opacity(a, b, d):
    if b >= d:
        return d + mul(a, b - d)
    return d - mul(a, d - b)


def lane_result(mode, a, s, d, blend=True):
    if not blend:
        return s
    if mode not in BLEND_FUNCTIONS:
        raise ValueError(f"blend mode {mode} is not 0..4")
    return opacity(a, BLEND_FUNCTIONS[mode](s, d), d)


def check_revision(revision):
    if revision not in ID_VALUES:
        raise ValueError(f"revision {revision!r} is not A, B or C")
    return revision


def id_value(revision=REVISION_A, blend_channels=CHANNELS):
    check_revision(revision)
    if revision not in LANE_REVISIONS.get(blend_channels, ()):
        raise ValueError(f"no block of revision {revision} has {blend_channels} blending lanes")
    return BLOCK_IDS[blend_channels] << 16 | ID_VALUES[revision] & 0xFFFF


def channel_action(overprint, named, conversion=0, revision=REVISION_A):
    check_revision(revision)

    # Revision B paints a converted spot of state 2 as state 1, so the
    # nonzero test is left to objects without conversion. Revision C keeps
    # revision B's rule.
    if revision in (REVISION_B, REVISION_C) and overprint == OVERPRINT_OPM1 and conversion != 0:
        overprint = OVERPRINT_OPM0

    if overprint == OVERPRINT_OFF:
        return ACTION_PAINT if named else ACTION_KNOCK_OUT
    if overprint == OVERPRINT_OPM0:
        return ACTION_PAINT if named else ACTION_UNTOUCHED
    if overprint == OVERPRINT_OPM1:
        return ACTION_PAINT_NONZERO if named else ACTION_UNTOUCHED
    raise ValueError(f"overprint state {overprint} is not 0..2")


# ----------------------------------------------------------------------------
# Pixel word
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Pixel:
    tints: tuple
    opacity: int
    mode: int
    mask: int
    conversion: int
    overprint: int
    address: int
    reserved: bool


def decode_pixel(word):
    if not 0 <= word < (1 << PIXEL_BITS):
        raise ValueError("pixel word is not 168 bits")

    tints = tuple(channel_tint(field(word, *FIELD_TINTS), c) for c in range(CHANNELS))
    mode_code = field(word, *FIELD_MODE)
    cc = field(word, *FIELD_CC)

    # A reserved mode or colour-control code replaces both fields, whichever
    # was reserved, so such a pixel is Normal, unconverted and overprint off.
    reserved = mode_code > MODE_LIGHTEN or cc == CC_RESERVED
    if reserved:
        mode, conversion, overprint = MODE_NORMAL, 0, OVERPRINT_OFF
    else:
        mode = mode_code
        conversion, overprint = divmod(cc, 3)

    return Pixel(
        tints=tints,
        opacity=field(word, *FIELD_OPACITY),
        mode=mode,
        mask=field(word, *FIELD_MASK),
        conversion=conversion,
        overprint=overprint,
        address=field(word, *FIELD_ADDRESS),
        reserved=reserved,
    )


def pixel_word(tints=(0,) * CHANNELS, opacity=0, mode=MODE_NORMAL, mask=0,
               conversion=0, overprint=OVERPRINT_OFF, cc=None, address=0):
    if len(tints) != CHANNELS or any(not 0 <= t <= 0xFFFF for t in tints):
        raise ValueError("tints must be eight 16-bit values")
    if cc is None:
        if not 0 <= conversion <= TABLES or not 0 <= overprint <= OVERPRINT_OPM1:
            raise ValueError("conversion is 0..4 and overprint 0..2")
        cc = 3 * conversion + overprint
    checks = ((opacity, FIELD_OPACITY), (mode, FIELD_MODE), (mask, FIELD_MASK),
              (cc, FIELD_CC), (address, FIELD_ADDRESS))
    for value, (_, width) in checks:
        if not 0 <= value < (1 << width):
            raise ValueError(f"field value {value} does not fit {width} bits")

    return (pack_channels(tints)
            | opacity << FIELD_OPACITY[0]
            | mode    << FIELD_MODE[0]
            | mask    << FIELD_MASK[0]
            | cc      << FIELD_CC[0]
            | address << FIELD_ADDRESS[0])


# ----------------------------------------------------------------------------
# Compositor
# ----------------------------------------------------------------------------

class Compositor:
    def __init__(self, blend_channels=8, revision=REVISION_A):
        if not 6 <= blend_channels <= CHANNELS:
            raise ValueError("blend_channels is 6..8")
        self.blend_channels = blend_channels
        self.revision = check_revision(revision)
        self.planes = [[0] * TILE_PIXELS for _ in range(CHANNELS)]
        self.tables = [[0] * TABLE_ENTRIES for _ in range(TABLES)]
        self.ctrl_enable = 0
        self.code_error = 0

        # The model clears the planes at once, so CLEARING reads 0 unless a
        # testbench sets it. TABLE_SEL and TABLE_DATA have no reset value in
        # the hardware and start at zero here.
        self.clearing = 0
        self.table_sel = 0
        self.table_data = [0] * 4

    # Pixel path

    def source_tints(self, pixel):
        if pixel.conversion == 0:
            return pixel.tints
        entry = self.tables[pixel.conversion - 1][pixel.tints[0] >> 8]
        return tuple(channel_tint(entry, c) for c in range(CHANNELS))

    def pixel(self, word):
        pixel = decode_pixel(word)
        if pixel.reserved:
            self.code_error = 1

        sources = self.source_tints(pixel)
        written = []
        for c in range(CHANNELS):
            s = sources[c]
            d = self.planes[c][pixel.address]
            action = channel_action(pixel.overprint, bool(pixel.mask >> c & 1),
                                    pixel.conversion, self.revision)
            if action == ACTION_PAINT_NONZERO:
                action = ACTION_UNTOUCHED if s == 0 else ACTION_PAINT

            if action == ACTION_UNTOUCHED:
                written.append(None)
                continue
            if action == ACTION_KNOCK_OUT:
                value = 0
            else:
                value = lane_result(pixel.mode, pixel.opacity, s, d,
                                    blend=c < self.blend_channels)
            self.planes[c][pixel.address] = value
            written.append(value)
        return written

    def flush(self):
        beats = [pack_channels(self.planes[c][i] for c in range(CHANNELS))
                 for i in range(TILE_PIXELS)]
        self.planes = [[0] * TILE_PIXELS for _ in range(CHANNELS)]
        return beats

    # Resets

    def reset_core(self):
        self.planes = [[0] * TILE_PIXELS for _ in range(CHANNELS)]
        self.ctrl_enable = 0
        self.code_error = 0

    def reset_reg(self):
        # TABLE_SEL and TABLE_DATA are not reset and the core is untouched,
        # so a register reset changes no state of the model.
        pass

    # Tint tables

    def table_write(self, table, entry, value):
        if not 0 <= value < (1 << 128):
            raise ValueError("table entry is 128 bits")
        self.tables[table][entry] = value

    def table_read(self, table, entry):
        return self.tables[table][entry]

    # Register port

    def write_reg(self, addr, data):
        if not 0 <= addr < 64:
            raise ValueError("register address is 6 bits")
        data &= WORD_MASK

        if addr == REG_CTRL:
            self.ctrl_enable = data & 1
        elif addr == REG_STATUS:
            if data & STATUS_CODE_ERROR:
                self.code_error = 0
        elif addr == REG_TABLE_SEL:
            self.table_sel = data & TABLE_SEL_MASK
        elif REG_TABLE_DATA0 <= addr <= REG_TABLE_DATA3:
            self.table_data[addr - REG_TABLE_DATA0] = data
        elif addr == REG_TABLE_CMD:
            table, entry = self.table_sel >> 8, self.table_sel & 0xFF
            if data == CMD_TABLE_WRITE:
                value = sum(w << (32 * k) for k, w in enumerate(self.table_data))
                self.table_write(table, entry, value)
            elif data == CMD_TABLE_READ:
                value = self.table_read(table, entry)
                self.table_data = [(value >> (32 * k)) & WORD_MASK for k in range(4)]

    def read_reg(self, addr):
        if not 0 <= addr < 64:
            raise ValueError("register address is 6 bits")

        if addr == REG_ID:
            return id_value(self.revision, self.blend_channels)
        if addr == REG_CTRL:
            return self.ctrl_enable
        if addr == REG_STATUS:
            return (self.code_error * STATUS_CODE_ERROR) | (self.clearing * STATUS_CLEARING)
        if addr == REG_TABLE_SEL:
            return self.table_sel
        if REG_TABLE_DATA0 <= addr <= REG_TABLE_DATA3:
            return self.table_data[addr - REG_TABLE_DATA0]
        return 0
