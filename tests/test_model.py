# Model checks against examples worked by hand from the interface document
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import vc1_vlc_model as model  # noqa: E402


def test_bitplane_example_3x2():
    code = model.plane_code([[1, 0, 0], [0, 0, 0]])
    assert code.lengths[(1, 0)] == 8
    assert code.lengths[(3, 0)] == 7
    assert code.lengths[(5, 0)] == 9
    assert (code.mode, code.invert) == (3, 0)
    assert code.bits == "0" + "11" + model.NORM6_CODES[1]
    assert code.raw_length == 11
    assert not code.raw_shorter


def test_bitplane_example_6x2():
    # one empty tile and one with its first bit set
    code = model.plane_code([[0, 0, 0, 1, 0, 0], [0, 0, 0, 0, 0, 0]])
    assert code.lengths[(1, 0)] == 1 + 2 + 8
    assert code.lengths[(3, 0)] == 1 + 2 + 1 + 4
    assert (code.mode, code.invert) == (3, 0)
    assert code.bits == "0" + "11" + "1" + model.NORM6_CODES[1]


def test_norm6_tile_code_structure():
    codes = model.NORM6_CODES
    assert len(codes) == 64
    assert codes[0] == "1"
    for value in range(1, 64):
        ones = bin(value).count("1")
        if ones == 1:
            assert len(codes[value]) == 4
        else:
            assert 6 <= len(codes[value]) <= 13
    for a in codes:
        for b in codes:
            assert a == b or not b.startswith(a)
    assert sum(2.0 ** -len(code) for code in codes) <= 1.0


def test_norm2_odd_count_sends_first_bit_alone():
    assert model.norm2([1, 1, 0, 0, 1]) == "1" + "100" + "101"


def test_norm6_layouts():
    assert model.norm6_layout(4, 3) == (2, 3, 0, 0)
    assert model.norm6_layout(5, 6) == (2, 3, 1, 0)
    assert model.norm6_layout(6, 3) == (3, 2, 0, 1)
    assert model.norm6_layout(7, 4) == (3, 2, 1, 0)


def test_norm6_tiles_and_leftovers():
    # 4 by 3: two 2x3 tiles, nothing left over
    plane = [
        [1, 0, 0, 1],
        [0, 0, 1, 1],
        [1, 0, 0, 0],
    ]
    assert model.norm6(plane, 4, 3) == model.NORM6_CODES[0b010001] + model.NORM6_CODES[0b001110]
    # 5 by 2: two columns left of one 3x2 tile, then no rows above
    plane = [
        [1, 0, 0, 0, 1],
        [0, 0, 0, 0, 0],
    ]
    assert model.norm6(plane, 5, 2) == model.NORM6_CODES[0b000100] + "110" + "0"


def test_norm6_rows_above_tiles():
    # 3 by 3 (width a multiple of 3): 3x2 tiles below row 0, row 0 row-skipped
    plane = [
        [0, 1, 0],
        [0, 0, 0],
        [0, 0, 0],
    ]
    assert model.norm6(plane, 3, 3) == "1" + "1010"


def test_diff_plane_prediction():
    plane = [
        [1, 1, 0],
        [1, 0, 0],
    ]
    # (0,0) against INVERT; row 0 against the left; column 0 against above;
    # (1,1): left 1, above 1 -> 1; (1,2): left 0, above 0 -> 0
    assert model.diff_plane(plane, 3, 2, 0) == [[1, 0, 1], [0, 1, 0]]
    # (1,1) neighbours equal, so INVERT only changes (0,0)
    assert model.diff_plane(plane, 3, 2, 1) == [[0, 0, 1], [0, 1, 0]]


def test_all_zero_plane_picks_norm6():
    code = model.plane_code([[0] * 4 for _ in range(4)])
    # Norm-2: eight pairs of 00; Norm-6: two empty tiles and column 0 skipped
    assert code.lengths[(1, 0)] == 1 + 2 + 8
    assert code.lengths[(3, 0)] == 1 + 2 + 3
    assert (code.mode, code.invert) == (3, 0)
    assert code.bits == "0" + "11" + "110"


def test_dc_codes():
    table = model.DC_TABLES[0]
    assert model.code_dc(0, 0) == table[0]
    assert model.code_dc(0, -5) == table[5] + "1"
    assert model.code_dc(0, 118) == table[118] + "0"
    assert model.code_dc(0, 119) == table[119] + "01110111" + "0"
    assert model.code_dc(0, 200) == table[119] + "11001000" + "0"
    # magnitudes beyond the escape field send its largest value
    assert model.code_dc(0, 256) == table[119] + "1" * 8 + "0"
    assert model.code_dc(1, -2047) == model.DC_TABLES[1][119] + "1" * 8 + "1"


def test_dc_codes_with_low_bits():
    table = model.DC_TABLES[0]
    # PQUANT 1: index (m + 3) >> 2, two low bits of m + 3
    assert model.code_dc(0, 0, 2) == table[0]
    assert [model.code_dc(0, m, 2) for m in (1, 2, 3, 4)] == [
        table[1] + low + "0" for low in ("00", "01", "10", "11")]
    assert model.code_dc(0, -5, 2) == table[2] + "00" + "1"
    assert model.code_dc(0, 472, 2) == table[118] + "11" + "0"
    assert model.code_dc(0, 473, 2) == table[119] + "0111011001" + "0"
    assert model.code_dc(0, -2047, 2) == table[119] + "1" * 10 + "1"
    # PQUANT 2: index (m + 1) >> 1, one low bit of m + 1
    assert model.code_dc(0, 1, 1) == table[1] + "0" + "0"
    assert model.code_dc(0, -2, 1) == table[1] + "1" + "1"
    assert model.code_dc(0, 236, 1) == table[118] + "1" + "0"
    assert model.code_dc(0, 237, 1) == table[119] + "011101101" + "0"
    assert model.code_dc(0, 512, 1) == table[119] + "1" * 9 + "0"


def test_dc_low_bits_by_pquant():
    def low(pquant):
        return model.Config(model.make_config(pquant=pquant)).dc_low
    assert [low(q) for q in (0, 1, 2, 3, 31)] == [2, 2, 1, 0, 0]


def test_run_level_modes():
    cfg = model.Config(model.make_config(esc_level_bits=11, esc_run_code=3))
    ac = model.AC_SETS[0]
    escape = model.EscapeState()
    assert ac.max_level(0, 0) == 26
    code, mode = model.code_run_level(ac, 0, -3, 0, cfg, escape)
    assert (code, mode) == (ac.codes[(0, 0, 3)] + "1", 0)
    # level 27 at run 0: 27 - 26 = 1 is a hit
    code, mode = model.code_run_level(ac, 0, 27, 0, cfg, escape)
    assert (code, mode) == (ac.escape + "1" + ac.codes[(0, 0, 1)] + "0", 1)
    # run 12 level 3: 3 - 1 misses, run 12 - 7 - 1 = 4 holds level 3
    assert ac.max_level(0, 12) == 1 and ac.max_run(0, 3) == 7
    code, mode = model.code_run_level(ac, 12, 3, 0, cfg, escape)
    assert (code, mode) == (ac.escape + "01" + ac.codes[(0, 4, 3)] + "0", 2)
    # level 60 at run 5: mode 3, last first, then on the picture's first use
    # the level size code of 11 (table 0 at pquant 5) and the run size code 11
    code, mode = model.code_run_level(ac, 5, -60, 1, cfg, escape)
    assert mode == 3
    assert code == ac.escape + "00" + "1" + "11111" + "11" + "000101" + "1" + "00000111100"
    assert len(code) == 6 + 2 + 1 + 5 + 2 + 6 + 1 + 11
    code, mode = model.code_run_level(ac, 5, -60, 1, cfg, escape)
    assert code == ac.escape + "00" + "1" + "000101" + "1" + "00000111100"


def test_escape_fields_cut_and_sizes_clamped():
    cfg = model.Config(model.make_config(esc_level_bits=0, esc_run_code=0))
    assert cfg.esc_level_bits == 1 and cfg.esc_run_bits == 3
    cfg = model.Config(model.make_config(esc_level_bits=14, esc_run_code=1))
    assert cfg.esc_level_bits == 11
    # table 1 (pquant 8 and up without dquant) takes sizes 2 to 8
    cfg = model.Config(model.make_config(esc_level_bits=1, pquant=8))
    assert (cfg.esc_size_table, cfg.esc_level_bits) == (1, 2)
    cfg = model.Config(model.make_config(esc_level_bits=11, pquant=31))
    assert (cfg.esc_size_table, cfg.esc_level_bits) == (1, 8)
    cfg = model.Config(model.make_config(esc_level_bits=11, pquant=31, dquant=1))
    assert (cfg.esc_size_table, cfg.esc_level_bits) == (0, 11)
    cfg = model.Config(model.make_config(esc_level_bits=1, pquant=0))
    assert (cfg.esc_size_table, cfg.esc_level_bits) == (0, 1)
    cfg = model.Config(model.make_config(esc_level_bits=3, esc_run_code=0))
    ac = model.AC_SETS[0]
    escape = model.EscapeState()
    escape.used = True
    # run 45 cut to 3 bits (101), level 100 cut to 3 bits (100)
    code, mode = model.code_run_level(ac, 45, 100, 0, cfg, escape)
    assert mode == 3
    assert code == ac.escape + "00" + "0" + "101" + "0" + "100"


def test_escape_size_codes():
    # table 0: 3 bits for sizes 1 to 7, one 3-bit value and 2 more bits for 8 to 11
    table = model.ESCAPE_SIZE_CODES[0]
    assert sorted(table) == list(range(1, 12))
    assert [len(table[size]) for size in range(1, 12)] == [3] * 7 + [5] * 4
    assert len({table[size][:3] for size in range(8, 12)}) == 1
    assert table[8][:3] not in [table[size] for size in range(1, 8)]
    # table 1: a unary code of sizes 2 to 8
    table = model.ESCAPE_SIZE_CODES[1]
    assert [table[size] for size in range(2, 9)] == [
        "0", "10", "110", "1110", "11110", "111110", "111111"]


def test_first_escape_mode3_with_table_1():
    cfg = model.Config(model.make_config(esc_level_bits=5, esc_run_code=1, pquant=12))
    ac = model.AC_SETS[3]
    escape = model.EscapeState()
    code, mode = model.code_run_level(ac, 0, 1500, 1, cfg, escape)
    assert mode == 3
    # 1500 cut to 5 bits is 11100
    assert code == ac.escape + "00" + "1" + "1110" + "01" + "0000" + "0" + "11100"


def test_coding_set_selection():
    def sets(**kw):
        cfg = model.Config(model.make_config(**kw))
        return cfg.intra_set, cfg.inter_set
    assert sets(pqindex=8) == (6, 7)
    assert sets(pqindex=9) == (2, 3)
    assert sets(pqindex=31, transacfrm=1, transacfrm2=1) == (0, 1)
    assert sets(transacfrm=2, transacfrm2=2) == (4, 5)
    assert sets(transacfrm=3, transacfrm2=3) == (4, 5)
    assert sets(pqindex=4, transacfrm=1, transacfrm2=0) == (6, 1)
    # P and B pictures select the intra set by transacfrm as well
    assert sets(ptype=1, pqindex=4, transacfrm=1, transacfrm2=0) == (0, 1)
    assert sets(ptype=2, transacfrm=2, transacfrm2=1) == (4, 5)
    assert sets(ptype=3, transacfrm=2, transacfrm2=1) == (0, 5)
    # chroma blocks of intra macroblocks take the inter set
    cfg = model.Config(model.make_config(transacfrm=2, transacfrm2=1))
    assert [cfg.block_set(True, b) for b in range(6)] == [0, 0, 0, 0, 5, 5]
    assert [cfg.block_set(False, b) for b in range(6)] == [5] * 6


def test_segment_words_byte_order():
    words = model.segment_words("101100001111")
    assert words == [(0xF0B0, 0x03, 1)]
    words = model.segment_words("1" + "0" * 63 + "1")
    assert words == [(0x80, 0xFF, 0), (0x80, 0x01, 1)]
    assert model.segment_words("") == []


def one_picture(ptype, mb_beats, header, plane_enable=0, width=1, height=1, **kw):
    beats = [(model.CONFIG, 1, model.make_config(ptype=ptype, width=width, height=height,
                                                 plane_enable=plane_enable, **kw))]
    for n, (kind, data) in enumerate(header):
        beats.append((kind, 1 if n == len(header) - 1 else 0, data))
    for mb, blocks in mb_beats:
        beats.append((model.MB, 0, mb))
        for n, data in enumerate(model.coef_beats(blocks)):
            beats.append((model.COEF, 1 if n == 47 else 0, data))
    beats.append((model.PICTURE_END, 1, 0))
    return beats


def test_intra_macroblock_bits():
    blocks = [[0] * 64 for _ in range(6)]
    blocks[0][0] = 3
    blocks[0][1] = -1
    blocks[4][0] = -200
    mb = model.make_mb(0b101, 3)
    beats = one_picture(0, [(mb, blocks)], [(model.HEADER, model.make_header(0x3, 2))],
                        transdctab=1, pqindex=20)
    streams, pictures = model.expected_streams(beats)
    picture = pictures[0]
    ac = model.AC_SETS[2]
    luma = model.DC_TABLES[2]
    chroma = model.DC_TABLES[3]
    # scan entry 1 of order 0 is position 1 or 8; position 1 is row 0 column 1
    order = model.SCAN_ORDERS[0]
    run = order[1:].index(1)
    expected = "101"
    expected += luma[3] + "0" + ac.codes[(1, run, 1)] + "1"
    expected += luma[0] * 3
    expected += chroma[119] + format(200, "08b") + "1"
    expected += chroma[0]
    assert picture.data_bits == expected
    assert picture.header_bits == "11"
    fields = model.status_fields(streams[model.TDEST_STATUS][0][0])
    assert fields["data_bits"] == len(expected)
    assert fields["header_bits"] == 2
    assert fields["tag"] == 0 and fields["ptype"] == 0


def test_inter_sub_blocks_and_empty_segments():
    blocks = [[0] * 64 for _ in range(6)]
    # 4x4 transform in block 2: a level only in the bottom right sub-block
    blocks[2][8 * 7 + 7] = 1
    mb = model.make_mb(0, 0, intra=0, ttype=(0, 0, 3, 0, 0, 0))
    beats = one_picture(1, [(mb, blocks)], [(model.HEADER, model.make_header(0, 0))])
    streams, pictures = model.expected_streams(beats)
    ac = model.AC_SETS[7]
    bottom_right = model.SCAN_ORDERS[6][48:]
    run = bottom_right.index(63)
    assert pictures[0].data_bits == ac.codes[(1, run, 1)] + "0"
    assert streams[model.TDEST_HEADER] == []
    # an all-zero inter macroblock with an empty header codeword sends no data word
    beats = one_picture(2, [(mb, [[0] * 64 for _ in range(6)])], [(model.HEADER, 0)])
    streams, pictures = model.expected_streams(beats)
    assert streams[model.TDEST_DATA] == []
    assert len(streams[model.TDEST_STATUS]) == 1


def test_plane_marks_and_status():
    flags = [1, 0, 0, 2, 3, 0]
    mbs = []
    for f in flags:
        mbs.append((model.make_mb(0, 1, flags=f), [[0] * 64 for _ in range(6)]))
    header = [
        (model.HEADER, model.make_header(0b1, 1)),
        (model.PLANE_MARK, model.make_mark(0)),
        (model.PLANE_MARK, model.make_mark(2)),
        (model.HEADER, model.make_header(0xFFFF, 4)),
        (model.PLANE_MARK, model.make_mark(0)),
    ]
    # planes 0 and 1 enabled; plane 1 has no mark, plane 2 is marked but disabled
    beats = one_picture(1, mbs, header, plane_enable=0b0011, width=3, height=2)
    streams, pictures = model.expected_streams(beats)
    picture = pictures[0]
    plane0 = picture.planes[0]
    assert plane0.plane == [[1, 0, 0], [0, 1, 0]]
    assert picture.header_bits == "1" + plane0.bits + "1111" + plane0.bits
    fields = model.status_fields(picture.status)
    assert fields["plane_mode"][0] == plane0.mode
    assert fields["plane_mode"][1] == picture.planes[1].mode
    assert fields["plane_mode"][2] == 0
    assert fields["header_bits"] == len(picture.header_bits)


def test_tags_alternate_and_reserved_kinds_dropped():
    blocks = [[0] * 64 for _ in range(6)]
    header = [(model.HEADER, model.make_header(1, 70))]
    one = one_picture(3, [(model.make_mb(0, 0), blocks)], header)
    beats = one + [(9, 1, 12345)] + one + one
    streams, pictures = model.expected_streams(beats)
    assert [p.tag for p in pictures] == [0, 1, 0]
    assert pictures[0].header_bits == "0" * 63 + "1"
    assert [model.status_fields(w[0])["ptype"] for w in streams[model.TDEST_STATUS]] == [3, 3, 3]


def test_norm6_two_by_three_tiles_with_left_column():
    plane = [
        [1, 0, 1, 0, 0],
        [0, 0, 0, 0, 0],
        [1, 1, 0, 0, 1],
    ]
    # 2x3 tiles over columns 1 to 4, then column 0 column-skipped
    assert model.norm6(plane, 5, 3) == (model.NORM6_CODES[0b010010] + model.NORM6_CODES[0b100000]
                                        + "1101")


def test_norm6_row_above_with_no_tiled_column():
    # 1 by 1: column 0 is left of the (empty) tiles, row 0 is above them
    assert model.norm6([[1]], 1, 1) == "11" + "0"
    assert model.norm6([[0]], 1, 1) == "0" + "0"


def test_dc_follows_mquant_with_dquant():
    # P picture at pquant 5 with DQUANT in use: an intra macroblock at MQUANT 2
    # codes a DC level of 7 as entry (7 + 1) >> 1 = 4, low bit 0, sign 0
    blocks = [[0] * 64 for _ in range(6)]
    blocks[0][0] = 7
    table = model.DC_TABLES[0]
    for dquant, expected in ((1, table[4] + "0" + "0"), (0, table[7] + "0")):
        mb = (model.make_mb(0, 0, 1, mquant=2), blocks)
        beats = one_picture(1, [mb], [(model.HEADER, model.make_header(0, 0))], pquant=5,
                            dquant=dquant)
        streams, pictures = model.expected_streams(beats)
        codes = pictures[0].mbs[0].codes
        assert codes[1].kind == "dc"
        assert codes[1].code == expected
    # MQUANT 0 is taken as 1
    mb = model.Macroblock(model.make_mb(0, 0, 1, mquant=0), [0] * 48)
    assert mb.mquant == 1


def test_width_and_height_zero_mean_128():
    cfg = model.Config(model.make_config(width=128, height=128))
    assert (cfg.width, cfg.height) == (128, 128)


def test_plane_code_over_16383_bits():
    # a 128 by 64 plane of (r + c) mod 2: Diff-6 takes 17,607 bits (1,223
    # modulo 16,384), Diff-2 with INVERT 1 is the shortest
    plane = [[(i + j) % 2 for j in range(128)] for i in range(64)]
    code = model.plane_code(plane)
    assert code.lengths[(4, 0)] == code.lengths[(4, 1)] == 17607
    assert code.lengths[(2, 0)] == 8197
    assert (code.mode, code.invert) == (2, 1)
    assert len(code.bits) == 8196
