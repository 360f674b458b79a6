import pytest

from dbm_model import (BufferModel, IngressMeta, REG_DROP_COUNT, REG_ID, REG_LOSSLESS_OCC,
                       REG_LOSSY_LIMIT, REG_LOSSY_OCC, REG_NOCREDIT_COUNT, REG_SHARED_LIMIT,
                       REG_SHARED_OCC, REG_STATUS, REG_TRIM_COUNT, REG_TRIM_TIMEOUT)
from builders import send_packet

LOSSY = 5
LOSSLESS = 2


def dropping_model():
    """Lossy and shared limits at 0, so every lossy packet is dropped at its first cell."""
    model = BufferModel()
    model.write_register(REG_SHARED_LIMIT, 0)
    model.write_register(REG_LOSSY_LIMIT, 0)
    return model


def lone_lossy_cell(model, port):
    assert model.take_credit(port)
    return model.ingress(port, bytes(64), IngressMeta(sop=1, eop=1, cls=LOSSY, pkt_len=64))


def cell_without_credit(model, port):
    return model.ingress(port, bytes(64), IngressMeta(sop=1, eop=1, cls=LOSSY, pkt_len=64))


def trimming_model(packets):
    """Packets in a paused lossless queue with timeout 0, one trimmed in each cycle."""
    model = BufferModel()
    model.write_register(REG_TRIM_TIMEOUT, 0)
    for k in range(packets):
        send_packet(model, 0, 1, LOSSLESS, 3, arrival=k)
    model.set_pause(1, LOSSLESS, True)
    return model


def test_id_reads_revision_2():
    assert BufferModel().read_register(REG_ID) == 0x44424D02


def test_write_clears_drop_count():
    model = dropping_model()
    for k in range(3):
        assert send_packet(model, k % 2, 0, LOSSY, 2, arrival=k) == ["dropped"] * 2
    assert model.read_register(REG_DROP_COUNT) == 3
    model.write_register(REG_DROP_COUNT, 0x1234)
    assert model.read_register(REG_DROP_COUNT) == 0
    assert send_packet(model, 1, 1, LOSSY, 1) == ["dropped"]
    assert model.read_register(REG_DROP_COUNT) == 1


def test_write_clears_nocredit_count():
    model = BufferModel()
    assert cell_without_credit(model, 0) == "nocredit"
    assert cell_without_credit(model, 1) == "nocredit"
    assert model.read_register(REG_NOCREDIT_COUNT) == 2
    model.write_register(REG_NOCREDIT_COUNT, 0xFFFFFFFF)
    assert model.read_register(REG_NOCREDIT_COUNT) == 0
    assert cell_without_credit(model, 0) == "nocredit"
    assert model.read_register(REG_NOCREDIT_COUNT) == 1


def test_write_clears_trim_count():
    model = trimming_model(3)
    model.advance(2)
    assert model.read_register(REG_TRIM_COUNT) == 2
    model.write_register(REG_TRIM_COUNT, 0)
    assert model.read_register(REG_TRIM_COUNT) == 0
    model.advance(1)
    assert model.read_register(REG_TRIM_COUNT) == 1


@pytest.mark.parametrize("ports", [(0,), (1,), (0, 1)])
def test_clear_keeps_drops_of_its_cycle(ports):
    model = dropping_model()
    for port in (0, 1, 0):
        assert lone_lossy_cell(model, port) == "dropped"

    # one cycle: the clear, then the first cells of that cycle
    model.write_register(REG_DROP_COUNT, 0)
    for port in ports:
        assert lone_lossy_cell(model, port) == "dropped"
    assert model.read_register(REG_DROP_COUNT) == len(ports)


def test_clear_keeps_cells_without_credit_of_its_cycle():
    model = BufferModel()
    cell_without_credit(model, 1)
    model.write_register(REG_NOCREDIT_COUNT, 0)
    cell_without_credit(model, 0)
    cell_without_credit(model, 1)
    assert model.read_register(REG_NOCREDIT_COUNT) == 2


def test_clear_keeps_a_trim_of_its_cycle():
    model = trimming_model(2)
    model.advance(1)
    model.write_register(REG_TRIM_COUNT, 0)
    model.advance(1)
    assert model.read_register(REG_TRIM_COUNT) == 1


def test_clear_leaves_the_other_counters():
    model = dropping_model()
    lone_lossy_cell(model, 0)
    cell_without_credit(model, 1)
    model.trim_count = 5
    model.write_register(REG_NOCREDIT_COUNT, 0)
    assert model.read_register(REG_DROP_COUNT) == 1
    assert model.read_register(REG_NOCREDIT_COUNT) == 0
    assert model.read_register(REG_TRIM_COUNT) == 5
    model.write_register(REG_TRIM_COUNT, 0)
    model.write_register(REG_DROP_COUNT, 0)
    assert [model.read_register(address) for address in (REG_DROP_COUNT, REG_TRIM_COUNT)] == [0, 0]


@pytest.mark.parametrize("address", [REG_ID, REG_STATUS, REG_LOSSLESS_OCC, REG_LOSSY_OCC,
                                     REG_SHARED_OCC])
def test_other_read_only_registers_refuse_writes(address):
    model = BufferModel()
    before = model.read_register(address)
    with pytest.raises(PermissionError):
        model.write_register(address, 0)
    assert model.read_register(address) == before
