"""Reference model of vc1_vlc: q_ input beats to the expected f_ words of each TDEST."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import vlc_tables  # noqa: E402

CONFIG = 0
HEADER = 1
PLANE_MARK = 2
MB = 3
COEF = 4
PICTURE_END = 5

TDEST_HEADER = 0
TDEST_DATA = 1
TDEST_STATUS = 2

# Revision A1 adds esc3_used (status bit 60). Functions that take a revision
# use REVISION when none is given.
REVISIONS = ("A0", "A1")
REVISION = "A0"

IMODE_CODES = ["0000", "10", "001", "11", "0001", "010", "011"]
MODE_NAMES = ["raw", "norm2", "diff2", "norm6", "diff6", "rowskip", "colskip"]


def bits(value, length):
    if length <= 0:
        return ""
    return format(value & ((1 << length) - 1), "0%db" % length)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def saturate(level):
    return max(-2047, min(2047, level))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# tables

class AcSet:
    def __init__(self, table):
        self.codes = {}
        self.maxlevel = {}
        self.maxrun = {}
        for run, level, last, code, length in table["entries"]:
            self.codes[(last, run, level)] = bits(code, length)
            key = (last, run)
            self.maxlevel[key] = max(self.maxlevel.get(key, 0), level)
            key = (last, level)
            self.maxrun[key] = max(self.maxrun.get(key, -1), run)
        code, length = table["escape"]
        self.escape = bits(code, length)

    def max_level(self, last, run):
        return self.maxlevel.get((last, run), 0)

    def max_run(self, last, level):
        return self.maxrun.get((last, level), -1)

    def hit(self, last, run, level):
        return 1 <= level <= self.max_level(last, run)


AC_SETS = [AcSet(table) for table in vlc_tables.ac_sets()]
DC_TABLES = [[bits(code, length) for code, length in table] for table in vlc_tables.dc_tables()]
ESCAPE_SIZE_CODES = [{size: bits(code, length) for size, (code, length) in table.items()}
                     for table in vlc_tables.escape_size_tables()]
NORM6_CODES = [bits(code, length) for code, length in vlc_tables.norm6_table()]
SCAN_ORDERS = vlc_tables.scan_orders()


# configuration

class Config:
    def __init__(self, data):
        self.raw = data
        self.ptype = field(data, 1, 0)
        self.pqindex = field(data, 6, 2)
        self.transacfrm = min(field(data, 8, 7), 2)
        self.transacfrm2 = min(field(data, 10, 9), 2)
        self.transdctab = field(data, 11, 11)
        self.width = field(data, 18, 12) or 128
        self.height = field(data, 25, 19) or 128
        self.plane_enable = field(data, 29, 26)
        self.esc_run_code = field(data, 35, 34)
        self.esc_run_bits = self.esc_run_code + 3
        self.pquant = max(field(data, 40, 36), 1)
        self.dquant = field(data, 41, 41)
        self.dc_low = dc_low_bits(self.pquant)
        self.esc_size_table = 0 if self.pquant < 8 or self.dquant else 1
        self.esc_level_bits = vlc_tables.escape_level_size(self.esc_size_table,
                                                           field(data, 33, 30))
        self.esc_size_code = ESCAPE_SIZE_CODES[self.esc_size_table][self.esc_level_bits]
        intra_selector = self.transacfrm2 if self.all_intra else self.transacfrm
        self.intra_set = self._set(intra_selector, intra=True)
        self.inter_set = self._set(self.transacfrm, intra=False)

    def _set(self, selector, intra):
        if selector == 0:
            pair = 3 if self.pqindex <= 8 else 1
        elif selector == 1:
            pair = 0
        else:
            pair = 2
        return 2 * pair if intra else 2 * pair + 1

    def block_set(self, intra, block):
        # chroma blocks of intra macroblocks take the inter-class set
        return self.intra_set if intra and block < 4 else self.inter_set

    @property
    def all_intra(self):
        return self.ptype in (0, 3)

    def describe(self):
        return ("ptype %d pqindex %d pquant %d sets %d/%d dctab %d size %dx%d planes %x esc %d/%d"
                % (self.ptype, self.pqindex, self.pquant, self.intra_set, self.inter_set,
                   self.transdctab, self.width, self.height, self.plane_enable,
                   self.esc_level_bits, self.esc_run_code))


def make_config(ptype=0, pqindex=5, transacfrm=0, transacfrm2=0, transdctab=0, width=1,
                height=1, plane_enable=0, esc_level_bits=11, esc_run_code=3, pquant=5,
                dquant=0, reserved=0):
    data = (ptype & 3) | (pqindex & 31) << 2 | (transacfrm & 3) << 7
    data |= (transacfrm2 & 3) << 9 | (transdctab & 1) << 11 | (width & 127) << 12
    data |= (height & 127) << 19 | (plane_enable & 15) << 26 | (esc_level_bits & 15) << 30
    data |= (esc_run_code & 3) << 34 | (pquant & 31) << 36 | (dquant & 1) << 41
    data |= (reserved & ((1 << 86) - 1)) << 42
    return data


def make_header(codeword, length, reserved=0):
    return (codeword & ((1 << 64) - 1)) | (length & 127) << 64 | (reserved & ((1 << 57) - 1)) << 71


def make_mark(plane, reserved=0):
    return (plane & 3) | (reserved & ((1 << 126) - 1)) << 2


def make_mb(codeword, length, intra=0, ttype=(0,) * 6, scan_class=(0,) * 6, flags=0, mquant=0,
            reserved=0):
    data = (codeword & ((1 << 64) - 1)) | (length & 127) << 64 | (intra & 1) << 71
    for block in range(6):
        data |= (ttype[block] & 3) << (72 + 2 * block)
        data |= (scan_class[block] & 3) << (84 + 2 * block)
    data |= (flags & 15) << 96 | (mquant & 31) << 100 | (reserved & ((1 << 23) - 1)) << 105
    return data


def make_coef_row(levels):
    data = 0
    for column, level in enumerate(levels):
        data |= (level & 0xFFFF) << (16 * column)
    return data


def coef_beats(blocks):
    """48 COEF beat data words from six blocks of 64 levels (position 8r + c)."""
    beats = []
    for block in blocks:
        for row in range(8):
            beats.append(make_coef_row(block[8 * row:8 * row + 8]))
    return beats


# run-level and DC codes

class EscapeState:
    def __init__(self):
        self.used = False


def code_run_level(ac, run, level, last, cfg, escape):
    """Code of one (run, level, last) triple: (bit string, mode 0 hit / 1 / 2 / 3)."""
    m = abs(level)
    s = "1" if level < 0 else "0"
    if ac.hit(last, run, m):
        return ac.codes[(last, run, m)] + s, 0
    delta = m - ac.max_level(last, run)
    if ac.hit(last, run, delta):
        return ac.escape + "1" + ac.codes[(last, run, delta)] + s, 1
    shorter = run - ac.max_run(last, m) - 1
    if shorter >= 0 and ac.hit(last, shorter, m):
        return ac.escape + "01" + ac.codes[(last, shorter, m)] + s, 2
    code = ac.escape + "00" + str(last)
    if not escape.used:
        code += cfg.esc_size_code + bits(cfg.esc_run_code, 2)
        escape.used = True
    code += bits(run, cfg.esc_run_bits) + s + bits(m, cfg.esc_level_bits)
    return code, 3


def dc_low_bits(quantizer):
    """Low bits of the DC code at a quantizer: 2 at 1, 1 at 2, else 0."""
    return {1: 2, 2: 1}.get(quantizer, 0)


def code_dc(table, level, low=0):
    """DC code with `low` low bits (dc_low_bits of the macroblock's quantizer)."""
    m = abs(level)
    biased = m + (1 << low) - 1
    index = biased >> low
    if index < vlc_tables.DC_ESCAPE:
        code = DC_TABLES[table][index]
        if m:
            code += bits(biased, low)
    else:
        size = 8 + low
        code = DC_TABLES[table][vlc_tables.DC_ESCAPE] + bits(min(m, (1 << size) - 1), size)
    if level != 0:
        code += "1" if level < 0 else "0"
    return code


def sub_blocks(order_number):
    order = SCAN_ORDERS[order_number]
    if order_number <= 2:
        return [order[1:]]
    if order_number == 3:
        return [order]
    if order_number in (4, 5):
        return [order[:32], order[32:]]
    return [order[16 * k:16 * k + 16] for k in range(4)]


def run_level_items(levels, positions):
    items = []
    run = 0
    for position in positions:
        level = levels[position]
        if level == 0:
            run += 1
            continue
        items.append([run, level, 0])
        run = 0
    if items:
        items[-1][2] = 1
    return items


class Code:
    """One coded item, kept for debugging views."""

    def __init__(self, kind, code, block=None, run=None, level=None, last=None, mode=None):
        self.kind = kind
        self.code = code
        self.block = block
        self.run = run
        self.level = level
        self.last = last
        self.mode = mode

    def __repr__(self):
        if self.kind == "coef":
            return "coef(b%d run %d level %d last %d mode %d: %s)" % (
                self.block, self.run, self.level, self.last, self.mode, self.code)
        if self.kind == "dc":
            return "dc(b%d level %d: %s)" % (self.block, self.level, self.code)
        return "hdr(%s)" % self.code


class Macroblock:
    def __init__(self, beat, coefs):
        self.beat = beat
        self.header_length = min(field(beat, 70, 64), 64)
        self.header_bits = bits(field(beat, 63, 0), self.header_length)
        self.intra_bit = field(beat, 71, 71)
        self.ttype = [field(beat, 73 + 2 * b, 72 + 2 * b) for b in range(6)]
        self.scan_class = [field(beat, 85 + 2 * b, 84 + 2 * b) for b in range(6)]
        self.flags = field(beat, 99, 96)
        self.mquant = max(field(beat, 104, 100), 1)
        self.blocks = []
        for block in range(6):
            levels = []
            for row in range(8):
                data = coefs[8 * block + row]
                levels.extend(saturate(signed16(data >> (16 * c))) for c in range(8))
            self.blocks.append(levels)
        self.codes = []
        self.bits = ""


def code_macroblock(mb, cfg, escape):
    intra = cfg.all_intra or mb.intra_bit == 1
    # the DC code follows the macroblock's quantizer: MQUANT with DQUANT in
    # use, else PQUANT
    dc_low = dc_low_bits(mb.mquant) if cfg.dquant else cfg.dc_low
    codes = [Code("hdr", mb.header_bits)]
    for block, levels in enumerate(mb.blocks):
        if intra:
            table = 2 * cfg.transdctab + (1 if block >= 4 else 0)
            codes.append(Code("dc", code_dc(table, levels[0], dc_low), block=block,
                              level=levels[0]))
            scan = mb.scan_class[block]
            order = 0 if scan == 3 else scan
        else:
            order = 3 + mb.ttype[block]
        ac = AC_SETS[cfg.block_set(intra, block)]
        for positions in sub_blocks(order):
            for run, level, last in run_level_items(levels, positions):
                code, mode = code_run_level(ac, run, level, last, cfg, escape)
                codes.append(Code("coef", code, block, run, level, last, mode))
    mb.intra = intra
    mb.codes = codes
    mb.bits = "".join(code.code for code in codes)
    return mb.bits


# bitplane coding

def norm2(flat):
    out = []
    start = 0
    if len(flat) % 2:
        out.append(str(flat[0]))
        start = 1
    pair_codes = {(0, 0): "0", (1, 0): "100", (0, 1): "101", (1, 1): "11"}
    for k in range(start, len(flat), 2):
        out.append(pair_codes[(flat[k], flat[k + 1])])
    return "".join(out)


def row_skip(plane, rows, columns):
    out = []
    for i in rows:
        row = [plane[i][j] for j in columns]
        if any(row):
            out.append("1" + "".join(map(str, row)))
        else:
            out.append("0")
    return "".join(out)


def col_skip(plane, rows, columns):
    out = []
    for j in columns:
        column = [plane[i][j] for i in rows]
        if any(column):
            out.append("1" + "".join(map(str, column)))
        else:
            out.append("0")
    return "".join(out)


def norm6_layout(width, height):
    """(tile width, tile height, first tiled column, first tiled row)."""
    if height % 3 == 0 and width % 3 != 0:
        return 2, 3, width % 2, 0
    return 3, 2, width % 3, height % 2


def norm6_values(plane, width, height):
    """Tile values in sending order, the tile's bits in raster order from bit 0."""
    tile_width, tile_height, column0, row0 = norm6_layout(width, height)
    values = []
    for tile_row in range(row0, height, tile_height):
        for tile_column in range(column0, width, tile_width):
            value = 0
            position = 0
            for i in range(tile_row, tile_row + tile_height):
                for j in range(tile_column, tile_column + tile_width):
                    value |= plane[i][j] << position
                    position += 1
            values.append(value)
    return values


def norm6(plane, width, height):
    _, _, column0, row0 = norm6_layout(width, height)
    out = [NORM6_CODES[value] for value in norm6_values(plane, width, height)]
    out.append(col_skip(plane, range(height), range(column0)))
    # a row above the tiles sends its 0 even when no column is tiled
    out.append(row_skip(plane, range(row0), range(column0, width)))
    return "".join(out)


def diff_plane(plane, width, height, invert):
    diff = []
    for i in range(height):
        row = []
        for j in range(width):
            if i == 0 and j == 0:
                pred = invert
            elif i == 0:
                pred = plane[i][j - 1]
            elif j == 0:
                pred = plane[i - 1][j]
            elif plane[i][j - 1] == plane[i - 1][j]:
                pred = plane[i][j - 1]
            else:
                pred = invert
            row.append(plane[i][j] ^ pred)
        diff.append(row)
    return diff


def mode_data(plane, width, height, mode, invert):
    if mode in (2, 4):
        source = diff_plane(plane, width, height, invert)
    elif invert:
        source = [[1 - bit for bit in row] for row in plane]
    else:
        source = plane
    if mode in (1, 2):
        return norm2([bit for row in source for bit in row])
    if mode in (3, 4):
        return norm6(source, width, height)
    if mode == 5:
        return row_skip(source, range(height), range(width))
    return col_skip(source, range(height), range(width))


class PlaneCode:
    def __init__(self, plane, width, height):
        self.plane = plane
        self.lengths = {}
        best = None
        for mode in range(1, 7):
            for invert in (0, 1):
                data = mode_data(plane, width, height, mode, invert)
                total = 1 + len(IMODE_CODES[mode]) + len(data)
                self.lengths[(mode, invert)] = total
                if best is None or total < best[0]:
                    best = (total, mode, invert, data)
        total, self.mode, self.invert, data = best
        self.bits = str(self.invert) + IMODE_CODES[self.mode] + data
        self.raw_length = 5 + width * height
        self.raw_shorter = self.raw_length < len(self.bits)

    def __repr__(self):
        return "plane(%s inv %d, %d bits, raw %d)" % (
            MODE_NAMES[self.mode], self.invert, len(self.bits), self.raw_length)


def plane_code(rows):
    return PlaneCode(rows, len(rows[0]), len(rows))


# pictures and streams

def check_revision(revision):
    revision = REVISION if revision is None else revision
    if revision not in REVISIONS:
        raise ValueError("unknown revision %r" % (revision,))
    return revision


class Picture:
    def __init__(self, config_beat, revision=None):
        self.cfg = Config(config_beat)
        self.revision = check_revision(revision)
        self.header = []
        self.mbs = []
        self.tag = 0
        self.planes = {}
        self.header_bits = ""
        self.data_bits = ""
        self.esc3_used = False
        self.status = 0

    def code(self):
        cfg = self.cfg
        escape = EscapeState()
        self.data_bits = "".join(code_macroblock(mb, cfg, escape) for mb in self.mbs)
        self.planes = {}
        for p in range(4):
            if cfg.plane_enable >> p & 1:
                rows = []
                for i in range(cfg.height):
                    row = self.mbs[i * cfg.width:(i + 1) * cfg.width]
                    rows.append([mb.flags >> p & 1 for mb in row])
                self.planes[p] = plane_code(rows)
        parts = []
        for kind, data in self.header:
            if kind == HEADER:
                length = min(field(data, 70, 64), 64)
                parts.append(bits(field(data, 63, 0), length))
            elif kind == PLANE_MARK and field(data, 1, 0) in self.planes:
                parts.append(self.planes[field(data, 1, 0)].bits)
        self.header_bits = "".join(parts)
        modes = 0
        raw = 0
        for p, code in self.planes.items():
            modes |= code.mode << (3 * p)
            raw |= (1 if code.raw_shorter else 0) << p
        status = len(self.data_bits) & ((1 << 28) - 1)
        status |= (len(self.header_bits) & 0xFFFF) << 28
        status |= modes << 44 | raw << 56 | self.tag << 61 | cfg.ptype << 62
        self.esc3_used = any(code.kind == "coef" and code.mode == 3
                             for mb in self.mbs for code in mb.codes)
        if self.revision == "A1" and self.esc3_used:
            status |= 1 << 60
        self.status = status

    def mb_bit_strings(self):
        return [mb.bits for mb in self.mbs]


def parse_pictures(beats, revision=None):
    """Split (kind, last, data) beats into pictures; reserved kinds are dropped."""
    revision = check_revision(revision)
    pictures = []
    beats = [b for b in beats if b[0] <= PICTURE_END]
    k = 0
    while k < len(beats):
        kind, last, data = beats[k]
        if kind != CONFIG:
            raise ValueError("beat %d: expected CONFIG, got kind %d" % (k, kind))
        picture = Picture(data, revision)
        k += 1
        while True:
            kind, last, data = beats[k]
            if kind not in (HEADER, PLANE_MARK):
                raise ValueError("beat %d: expected a header beat" % k)
            picture.header.append((kind, data))
            k += 1
            if last:
                break
        if len(picture.header) > 8:
            raise ValueError("header packet longer than 8 beats")
        for _ in range(picture.cfg.width * picture.cfg.height):
            kind, last, data = beats[k]
            if kind != MB:
                raise ValueError("beat %d: expected MB" % k)
            coefs = [beats[k + 1 + n][2] for n in range(48)]
            if any(beats[k + 1 + n][0] != COEF for n in range(48)):
                raise ValueError("beat %d: MB without 48 COEF beats" % k)
            picture.mbs.append(Macroblock(data, coefs))
            k += 49
        if beats[k][0] != PICTURE_END:
            raise ValueError("beat %d: expected PICTURE_END" % k)
        k += 1
        picture.tag = len(pictures) & 1
        picture.code()
        pictures.append(picture)
    return pictures


def segment_words(bit_string):
    """(data, keep, last) words of one segment; none for zero bits."""
    words = []
    for start in range(0, len(bit_string), 64):
        chunk = bit_string[start:start + 64]
        data = 0
        for k, bit in enumerate(chunk):
            if bit == "1":
                data |= 1 << (8 * (k // 8) + 7 - k % 8)
        last = start + 64 >= len(bit_string)
        keep = (1 << ((len(chunk) + 7) // 8)) - 1 if last else 0xFF
        words.append((data, keep, 1 if last else 0))
    return words


def streams_of(pictures):
    streams = {TDEST_HEADER: [], TDEST_DATA: [], TDEST_STATUS: []}
    for picture in pictures:
        streams[TDEST_HEADER].extend(segment_words(picture.header_bits))
        streams[TDEST_DATA].extend(segment_words(picture.data_bits))
        streams[TDEST_STATUS].append((picture.status, 0xFF, 1))
    return streams


def expected_streams(beats, revision=None):
    """Expected words per TDEST for a beat list sent after a core reset."""
    pictures = parse_pictures(beats, revision)
    return streams_of(pictures), pictures


def status_fields(word):
    return {
        "data_bits": field(word, 27, 0),
        "header_bits": field(word, 43, 28),
        "plane_mode": [field(word, 46 + 3 * p, 44 + 3 * p) for p in range(4)],
        "raw_shorter": field(word, 59, 56),
        "esc3_used": field(word, 60, 60),
        "tag": field(word, 61, 61),
        "ptype": field(word, 63, 62),
    }


def describe(pictures):
    lines = []
    for number, picture in enumerate(pictures):
        lines.append("picture %d tag %d: %s" % (number, picture.tag, picture.cfg.describe()))
        lines.append("  header %d bits, data %d bits, status %016x"
                     % (len(picture.header_bits), len(picture.data_bits), picture.status))
        for p, code in sorted(picture.planes.items()):
            lines.append("  plane %d: %r" % (p, code))
        for index, mb in enumerate(picture.mbs):
            kind = "intra" if mb.intra else "inter"
            lines.append("  mb %d (%s): %d bits" % (index, kind, len(mb.bits)))
    return "\n".join(lines)


if __name__ == "__main__":
    print(vlc_tables.summary())
