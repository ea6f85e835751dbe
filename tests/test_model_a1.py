# Model checks of revision A1's status word against the interface document
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import vc1_vlc_model as model  # noqa: E402


def picture_beats(ptype, mbs, **config):
    beats = [(model.CONFIG, 1, model.make_config(ptype=ptype, width=len(mbs), height=1, **config))]
    beats.append((model.HEADER, 1, model.make_header(0x15, 5)))
    for mb, blocks in mbs:
        beats.append((model.MB, 0, mb))
        for n, data in enumerate(model.coef_beats(blocks)):
            beats.append((model.COEF, 1 if n == 47 else 0, data))
    beats.append((model.PICTURE_END, 1, 0))
    return beats


def last_block_mb(first_level, second_level):
    """An inter 8x8 macroblock with two levels at the start of block 5's scan."""
    blocks = [[0] * 64 for _ in range(6)]
    order = model.SCAN_ORDERS[3]
    blocks[5][order[0]] = first_level
    blocks[5][order[1]] = second_level
    return model.make_mb(0x3, 2), blocks


def small_mb():
    blocks = [[0] * 64 for _ in range(6)]
    blocks[0][0] = 1
    blocks[2][9] = -1
    return model.make_mb(0x1, 1), blocks


def coef_modes(picture):
    return [code.mode for mb in picture.mbs for code in mb.codes if code.kind == "coef"]


def statuses(beats, revision):
    streams, pictures = model.expected_streams(beats, revision)
    return [word for word, keep, last in streams[model.TDEST_STATUS]], pictures


def test_one_escape_code_in_the_last_block_sets_bit_60():
    # run 0 level 1 is a table hit, run 0 level 2047 with last needs escape mode 3
    beats = picture_beats(1, [small_mb(), last_block_mb(1, -2047)])
    words, pictures = statuses(beats, "A1")
    assert coef_modes(pictures[0])[-2:] == [0, 3]
    assert coef_modes(pictures[0]).count(3) == 1
    assert model.status_fields(words[0])["esc3_used"] == 1
    a0_words, _ = statuses(beats, "A0")
    assert words[0] == a0_words[0] | 1 << 60


def test_a0_keeps_bit_60_clear():
    beats = picture_beats(1, [last_block_mb(2047, 1)])
    words, pictures = statuses(beats, None)
    assert pictures[0].esc3_used
    assert model.status_fields(words[0])["esc3_used"] == 0


def test_flag_belongs_to_its_picture_only():
    with_escape = picture_beats(1, [small_mb(), last_block_mb(1, 2047)])
    without = picture_beats(2, [small_mb(), small_mb()])
    beats = with_escape + without + without + with_escape + with_escape + without
    words, pictures = statuses(beats, "A1")
    assert [model.status_fields(w)["esc3_used"] for w in words] == [1, 0, 0, 1, 1, 0]
    assert [model.status_fields(w)["tag"] for w in words] == [0, 1, 0, 1, 0, 1]


def test_other_escapes_leave_bit_60_clear():
    # AC set 0 without last: run 0 level 27 is escape mode 1 and run 12 level 3
    # escape mode 2; an intra DC of 200 takes the DC escape
    blocks = [[0] * 64 for _ in range(6)]
    order = model.SCAN_ORDERS[0]
    blocks[0][0] = 200
    blocks[0][order[1]] = 27
    blocks[0][order[2]] = 1
    blocks[1][order[13]] = 3
    blocks[1][order[14]] = 1
    beats = picture_beats(0, [(model.make_mb(0, 0), blocks)], transacfrm2=1)
    words, pictures = statuses(beats, "A1")
    assert coef_modes(pictures[0]) == [1, 0, 2, 0]
    assert model.status_fields(words[0])["esc3_used"] == 0


def test_revision_setting_and_unknown_revision():
    beats = picture_beats(1, [last_block_mb(2047, 2047)])
    saved = model.REVISION
    try:
        model.REVISION = "A1"
        words, _ = statuses(beats, None)
        assert model.status_fields(words[0])["esc3_used"] == 1
        words, _ = statuses(beats, "A0")
        assert model.status_fields(words[0])["esc3_used"] == 0
    finally:
        model.REVISION = saved
    with pytest.raises(ValueError):
        model.expected_streams(beats, "B0")
