from dbm_model import BufferModel, IngressMeta
from builders import send_packet


def test_credit_share_per_port():
    model = BufferModel()
    taken = sum(model.take_credit(0) for _ in range(20))
    assert taken == 12
    assert model.take_credit(1)


def test_cell_without_credit_is_counted():
    model = BufferModel()
    result = model.ingress(0, bytes(64), IngressMeta(sop=1, eop=1))
    assert result == "nocredit"
    assert model.read_register(0x054) == 1
    assert model.free_cells == 1024


def test_credits_held_back_when_cells_run_out():
    model = BufferModel()
    model.write_register(0x010, 0xFF)
    for k in range(64):
        send_packet(model, k % 2, k % 2, k % 8, 16, arrival=k)
    assert model.free_cells == 0
    assert not model.take_credit(0)
    assert not model.take_credit(1)
    model.dequeue(0, 0)
    assert model.take_credit(1)


def test_credits_never_exceed_free_cells():
    model = BufferModel()
    model.write_register(0x010, 0xFF)
    for k in range(63):
        send_packet(model, 0, 0, k % 8, 16, arrival=k)
    send_packet(model, 0, 0, 0, 13, arrival=63)
    assert model.free_cells == 3
    granted = sum(model.take_credit(port) for port in (0, 1, 0, 1, 0))
    assert granted == 3
