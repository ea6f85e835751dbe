"""Code tables and scan orders of the VC-1 entropy encoder.

The structure (entry counts, the first last-coefficient index, DC table size,
the code lengths of the escape mode 3 level size codes and the Norm-6 tile
code's short codes) follows SMPTE 421M. The code values, the split of each group
into runs and levels, and the scan orders are our own, built here
deterministically, because the standard's values are not on hand. The RTL ROM
generators and the reference model both import this module, so the two always
agree.
"""

import math

AC_ENTRIES = [186, 169, 133, 149, 103, 103, 163, 175]
AC_FIRST_LAST = [119, 99, 85, 81, 67, 58, 126, 109]
DC_ENTRIES = 120
DC_ESCAPE = 119
MAX_CODE_LENGTH = 13
ESCAPE_WEIGHT = 0.015
NORM6_SET_CHANCE = 0.2

# escape mode 3 level sizes of each level size table, and their code lengths
ESCAPE_LEVEL_SIZES = [(1, 11), (2, 8)]
ESCAPE_SIZE_LENGTHS = [[3] * 7 + [5] * 4, [1, 2, 3, 4, 5, 6, 6]]


def _split_runs(count, first_share, ratio):
    # levels per run, largest at run 0, one level at least per run; runs stop at 63
    levels = _split_once(count, first_share, ratio)
    while len(levels) > 64:
        first_share *= 1.1
        levels = _split_once(count, first_share, ratio)
    return levels


def _split_once(count, first_share, ratio):
    levels = []
    first = max(1, round(count * first_share))
    remaining = count
    run = 0
    while remaining > 0:
        size = max(1, int(math.floor(first * ratio ** run + 0.5)))
        size = min(size, remaining)
        levels.append(size)
        remaining -= size
        run += 1
    return levels


def _limited_lengths(weights, max_length, min_length=2):
    # Shannon lengths, then lengthen the rarest codes until Kraft's sum fits
    total = sum(weights)
    lengths = []
    for weight in weights:
        length = int(math.ceil(-math.log2(weight / total)))
        lengths.append(min(max(length, min_length), max_length))
    order = sorted(range(len(weights)), key=lambda i: (weights[i], -i))
    while sum(2.0 ** -length for length in lengths) > 1.0:
        for i in order:
            if lengths[i] < max_length:
                lengths[i] += 1
                break
        else:
            raise ValueError("no prefix-free code fits the maximum length")
    # shorten where Kraft's sum leaves room, most frequent first
    for i in reversed(order):
        while lengths[i] > min_length:
            trial = sum(2.0 ** -length for length in lengths) + 2.0 ** -lengths[i]
            if trial <= 1.0:
                lengths[i] -= 1
            else:
                break
    return lengths


def _canonical(lengths):
    # canonical prefix code: shorter codes first, ties by index
    order = sorted(range(len(lengths)), key=lambda i: (lengths[i], i))
    codes = [0] * len(lengths)
    code = 0
    previous = lengths[order[0]]
    for position, i in enumerate(order):
        if position > 0:
            code = (code + 1) << (lengths[i] - previous)
        codes[i] = code
        previous = lengths[i]
    return codes


def _check_prefix_free(codes, lengths):
    words = sorted(format(c, "0%db" % l) for c, l in zip(codes, lengths))
    for a, b in zip(words, words[1:]):
        if b.startswith(a):
            raise ValueError("code %s is a prefix of %s" % (a, b))


def ac_sets():
    """Eight AC coding sets.

    Each is a dict with 'entries', a list of (run, level, last, code, length)
    in table index order without the escape entry, 'escape' as (code, length),
    'first_last' and 'count' (entries including the escape).
    """
    sets = []
    for number, (count, first_last) in enumerate(zip(AC_ENTRIES, AC_FIRST_LAST)):
        intra = number < 4
        pairs = []
        groups = [(0, first_last), (1, count - 1 - first_last)]
        for last, size in groups:
            if last == 0:
                levels = _split_runs(size, 0.22 if intra else 0.16, 0.72)
            else:
                levels = _split_runs(size, 0.10 if intra else 0.07, 0.80)
            for run, most in enumerate(levels):
                for level in range(1, most + 1):
                    pairs.append((run, level, last))
        weights = []
        for run, level, last in pairs:
            weight = 0.55 ** (level - 1) * 0.82 ** run
            if last:
                weight *= 0.35
            weights.append(weight)
        escape_weight = ESCAPE_WEIGHT * sum(weights)
        lengths = _limited_lengths(weights + [escape_weight], MAX_CODE_LENGTH)
        codes = _canonical(lengths)
        _check_prefix_free(codes, lengths)
        entries = [
            (run, level, last, codes[i], lengths[i])
            for i, (run, level, last) in enumerate(pairs)
        ]
        sets.append({
            "entries": entries,
            "escape": (codes[-1], lengths[-1]),
            "first_last": first_last,
            "count": count,
        })
    return sets


def dc_tables():
    """Four DC tables of 120 (code, length) pairs; entry 119 is the escape.

    Table 2 * transdctab + chroma: low motion luma, low motion chroma,
    high motion luma, high motion chroma.
    """
    tables = []
    for number in range(4):
        decay = [0.78, 0.72, 0.86, 0.80][number]
        weights = [decay ** magnitude for magnitude in range(DC_ESCAPE)]
        weights.append(0.02 * sum(weights))
        lengths = _limited_lengths(weights, MAX_CODE_LENGTH)
        codes = _canonical(lengths)
        _check_prefix_free(codes, lengths)
        tables.append(list(zip(codes, lengths)))
    return tables


def escape_size_tables():
    """Two escape mode 3 level size codes, each a dict {size: (code, length)}.

    Table 0 serves pictures with PQUANT below 8 or DQUANT in use. It codes sizes
    1 to 7 in 3 bits and 8 to 11 in 5, as a 3-bit code of which one value is
    followed by 2 more bits. Table 1 serves the other pictures and codes sizes
    2 to 8 as a unary code: size s in s - 1 bits, and size 8 in 6 bits like 7.
    """
    tables = []
    for (low, high), lengths in zip(ESCAPE_LEVEL_SIZES, ESCAPE_SIZE_LENGTHS):
        sizes = range(low, high + 1)
        assert len(sizes) == len(lengths)
        codes = _canonical(lengths)
        _check_prefix_free(codes, lengths)
        tables.append({size: (code, length) for size, code, length in zip(sizes, codes, lengths)})
    return tables


def escape_level_size(table, field):
    """The level size that the esc_level_bits field gives under a size table."""
    low, high = ESCAPE_LEVEL_SIZES[table]
    return min(max(field, low), high)


def norm6_table():
    """The Norm-6 tile code: 64 (code, length) pairs indexed by the tile value.

    As in SMPTE 421M, value 0 is the 1-bit code 1 and the six values with one set
    bit take 4 bits. The other 57 values share the last eighth of the code space,
    6 to 13 bits long by their weights when each bit is set at NORM6_SET_CHANCE.
    """
    ones = [bin(value).count("1") for value in range(64)]
    others = [value for value in range(64) if ones[value] > 1]
    weights = [NORM6_SET_CHANCE ** ones[value] * (1 - NORM6_SET_CHANCE) ** (6 - ones[value])
               for value in others]
    lengths = [1 if ones[value] == 0 else 4 for value in range(64)]
    # the others as a code of 3 to 10 bits behind a 3-bit prefix
    for value, length in zip(others, _limited_lengths(weights, MAX_CODE_LENGTH - 3, 3)):
        lengths[value] = length + 3
    # the canonical code gives value 0 the code 0; its complement gives it 1
    codes = [code ^ ((1 << length) - 1) for code, length in zip(_canonical(lengths), lengths)]
    _check_prefix_free(codes, lengths)
    assert codes[0] == 1 and lengths[0] == 1
    assert min(lengths[value] for value in others) >= 6
    return list(zip(codes, lengths))


def _zigzag(rows, columns, row0=0, column0=0, alternate=True, bias=(1, 1)):
    cells = []
    for r in range(rows):
        for c in range(columns):
            cells.append((r, c))

    def key(cell):
        r, c = cell
        diagonal = bias[0] * r + bias[1] * c
        if alternate and diagonal % 2 == 0:
            return (diagonal, -r)
        return (diagonal, r)

    cells.sort(key=key)
    return [8 * (row0 + r) + (column0 + c) for r, c in cells]


def scan_orders():
    """Seven scan orders, each a list of 64 block positions (8 * row + column)."""
    orders = []
    orders.append(_zigzag(8, 8))
    orders.append(_zigzag(8, 8, bias=(2, 1)))
    orders.append(_zigzag(8, 8, bias=(1, 2)))
    orders.append(_zigzag(8, 8, alternate=False))
    orders.append(_zigzag(4, 8) + _zigzag(4, 8, row0=4))
    orders.append(_zigzag(8, 4) + _zigzag(8, 4, column0=4))
    orders.append(
        _zigzag(4, 4) + _zigzag(4, 4, column0=4)
        + _zigzag(4, 4, row0=4) + _zigzag(4, 4, row0=4, column0=4)
    )
    for order in orders:
        assert sorted(order) == list(range(64))
    assert orders[0][0] == 0
    return orders


def summary():
    lines = []
    for number, table in enumerate(ac_sets()):
        entries = table["entries"]
        longest = max(length for _, _, _, _, length in entries)
        runs = [max(run for run, _, last, _, _ in entries if last == g) + 1 for g in (0, 1)]
        lines.append(
            "AC set %d: %d entries, runs %d and %d, longest code %d, escape %d bits"
            % (number, table["count"], runs[0], runs[1], longest, table["escape"][1])
        )
    for number, table in enumerate(dc_tables()):
        lines.append(
            "DC table %d: longest code %d, escape %d bits"
            % (number, max(length for _, length in table), table[DC_ESCAPE][1])
        )
    for number, table in enumerate(escape_size_tables()):
        lines.append(
            "level size table %d: sizes %d to %d, codes %s"
            % (number, min(table), max(table),
               " ".join(format(code, "0%db" % length) for code, length in table.values()))
        )
    lengths = [length for _, length in norm6_table()]
    lines.append("Norm-6 tile code: %d to %d bits" % (min(lengths), max(lengths)))
    return "\n".join(lines)


if __name__ == "__main__":
    print(summary())
