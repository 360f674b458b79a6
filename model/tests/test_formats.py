from dbm_model import Descriptor, EgressMeta, IngressMeta


def test_layouts_are_64_bits():
    for kind in (IngressMeta, EgressMeta, Descriptor):
        assert sum(width for _, width in kind.LAYOUT) == 64


def test_ingress_meta_bit_positions():
    assert IngressMeta(sop=1).pack() == 1
    assert IngressMeta(eop=1).pack() == 1 << 1
    assert IngressMeta(dst=1).pack() == 1 << 2
    assert IngressMeta(cls=7).pack() == 7 << 3
    assert IngressMeta(ipv4=1).pack() == 1 << 6
    assert IngressMeta(last_bytes=63).pack() == 63 << 7
    assert IngressMeta(pkt_len=9216).pack() == 9216 << 13
    assert IngressMeta(arrival=0x1FFF).pack() == 0x1FFF << 27


def test_descriptor_bit_positions():
    assert Descriptor(next=0x3FF).pack() == 0x3FF << 54
    assert Descriptor(cell1=1).pack() == 1 << 44
    assert Descriptor(cell2=1).pack() == 1 << 34
    assert Descriptor(count=255).pack() == 255 << 26
    assert Descriptor(trimmed=1).pack() == 1 << 15
    assert Descriptor(arrival=1).pack() == 1


def test_round_trip():
    meta = EgressMeta(sop=1, eop=0, cls=5, ipv4=1, last_bytes=0, count=144, seq=0,
                      trimmed=0, lossless=1, in_port=1, arrival=4321)
    assert EgressMeta.unpack(meta.pack()) == meta
    descriptor = Descriptor(next=513, cell1=2, cell2=770, count=3, last_bytes=1, cls=6,
                            lossless=1, trimmed=0, in_port=1, ipv4=1, arrival=8191)
    assert Descriptor.unpack(descriptor.pack()) == descriptor
