from dbm_model import BufferModel, IngressMeta
from builders import send_packet

LOSSLESS = 0
LOSSY = 5


def test_lossless_never_dropped():
    model = BufferModel()
    for k in range(60):
        assert send_packet(model, 0, 0, LOSSLESS, 10, arrival=k) == ["admitted"] * 10
    assert model.lossless_occ == 600
    assert model.drop_count == 0


def test_lossy_reserves_whole_packet():
    model = BufferModel()
    assert model.take_credit(0)
    model.ingress(0, bytes(64), IngressMeta(sop=1, dst=0, cls=LOSSY, pkt_len=1000))
    assert model.lossy_occ == 16
    assert model.take_credit(0)
    model.ingress(0, bytes(64), IngressMeta(eop=1, dst=0, cls=LOSSY))
    assert model.lossy_occ == 2


def test_unknown_length_reserves_jumbo():
    model = BufferModel()
    assert model.take_credit(1)
    model.ingress(1, bytes(64), IngressMeta(sop=1, dst=1, cls=LOSSY, pkt_len=0))
    assert model.lossy_occ == 144


def test_cells_beyond_reservation_are_charged():
    model = BufferModel()
    results = send_packet(model, 0, 0, LOSSY, 5, pkt_len=64)
    assert results == ["admitted"] * 5
    assert model.lossy_occ == 5


def test_jumbo_lossy_never_takes_headroom():
    model = BufferModel()
    limit = model.lossy_limit + model.shared_limit
    admitted = 0
    for k in range(6):
        results = send_packet(model, k % 2, 0, LOSSY, 144, pkt_len=0, arrival=k)
        if results[0] == "admitted":
            admitted += 1
        assert model.lossy_occ <= limit
    assert admitted == 3
    assert model.drop_count == 3
    assert model.lossy_occ == 3 * 144


def test_dropped_packet_drops_every_cell():
    model = BufferModel()
    model.write_register(0x01C, 0)
    model.write_register(0x018, 10)
    assert send_packet(model, 0, 1, LOSSY, 8) == ["admitted"] * 8
    assert send_packet(model, 0, 1, LOSSY, 4) == ["dropped"] * 4
    assert model.lossy_occ == 8
    assert model.free_cells == 1024 - 8


def test_port_order_within_a_cycle():
    model = BufferModel()
    model.write_register(0x01C, 0)
    model.write_register(0x018, 16)
    assert model.take_credit(0) and model.take_credit(1)
    first = model.ingress(0, bytes(64), IngressMeta(sop=1, cls=LOSSY, pkt_len=640))
    second = model.ingress(1, bytes(64), IngressMeta(sop=1, cls=LOSSY, pkt_len=640))
    assert (first, second) == ("admitted", "dropped")


def test_xoff_hysteresis():
    model = BufferModel()
    send_packet(model, 1, 0, 2, 39)
    assert model.xoff_mask(1) == 0
    send_packet(model, 1, 0, 2, 1, arrival=1)
    assert model.xoff_mask(1) == 1 << 2
    assert model.xoff_mask(0) == 0
    model.dequeue(0, 2)
    assert model.pc_occ[1][2] == 1
    assert model.xoff_mask(1) == 0


def test_xoff_holds_between_thresholds():
    model = BufferModel()
    for k in range(40):
        send_packet(model, 0, 1, 3, 1, arrival=k)
    assert model.xoff_mask(0) == 1 << 3
    for _ in range(16):
        model.dequeue(1, 3)
    assert model.pc_occ[0][3] == 24
    assert model.xoff_mask(0) == 1 << 3
    model.dequeue(1, 3)
    assert model.xoff_mask(0) == 0


def test_xoff_when_pools_are_used():
    model = BufferModel()
    model.write_register(0x020, 2000)
    for k in range(30):
        send_packet(model, k % 2, 0, k % 4, 17, arrival=k)
    assert model.lossless_occ == 510
    assert model.xoff_mask(0) == 0
    send_packet(model, 0, 0, 1, 2, arrival=99)
    assert model.lossless_occ == 512
    assert model.xoff_mask(0) == 0x07
    assert model.xoff_mask(1) == 0x0A
