import random

from dbm_model import header_checksum, trim_rewrite
from builders import ipv4_cell


def test_rewrite_keeps_header_valid():
    rng = random.Random(7)
    for trial in range(500):
        length = rng.randrange(20, 9200)
        tos = rng.randrange(256)
        dscp = rng.randrange(64)
        cell = ipv4_cell(total_length=length, tos=tos, seed=trial)
        out = trim_rewrite(cell, dscp)
        assert header_checksum(out[14:34]) == 0
        assert out[15] >> 2 == dscp
        assert out[15] & 3 == tos & 3
        assert (out[16] << 8) | out[17] == min(length, 50)
        untouched = [k for k in range(64) if k not in (15, 16, 17, 24, 25)]
        assert all(out[k] == cell[k] for k in untouched)


def test_rewrite_matches_full_checksum():
    cell = ipv4_cell(total_length=1500, tos=0x68)
    out = bytearray(trim_rewrite(cell, 0x01))
    incremental = (out[24] << 8) | out[25]
    out[24] = 0
    out[25] = 0
    assert incremental == header_checksum(bytes(out[14:34]))


def test_short_frame_keeps_length():
    cell = ipv4_cell(total_length=46, tos=0)
    out = trim_rewrite(cell, 0x01)
    assert (out[16] << 8) | out[17] == 46
    assert header_checksum(out[14:34]) == 0
