from dbm_model import BufferModel
from builders import packet_cells, send_packet


def test_dequeue_returns_cells_in_order():
    model = BufferModel()
    data = packet_cells(5, seed=3)
    send_packet(model, 0, 1, 6, 5, data=data, arrival=77)
    cells = model.dequeue(1, 6)
    assert [c.data for c in cells] == data
    assert [c.meta.seq for c in cells] == [0, 1, 2, 3, 4]
    assert [c.meta.sop for c in cells] == [1, 0, 0, 0, 0]
    assert [c.meta.eop for c in cells] == [0, 0, 0, 0, 1]
    assert all(c.meta.count == 5 and c.meta.arrival == 77 and c.meta.in_port == 0 for c in cells)
    assert model.lossy_occ == 0
    assert model.free_cells == 1024


def test_empty_queue_answers_empty():
    model = BufferModel()
    assert model.dequeue(0, 0) == []
    send_packet(model, 1, 0, 0, 1)
    assert len(model.dequeue(0, 0)) == 1
    assert model.dequeue(0, 0) == []


def test_packets_of_one_port_leave_in_arrival_order():
    model = BufferModel()
    for k in range(6):
        send_packet(model, 0, 1, 4, 1 + k % 3, arrival=k)
    order = [model.dequeue(1, 4)[0].meta.arrival for _ in range(6)]
    assert order == list(range(6))


def test_queue_status():
    model = BufferModel()
    send_packet(model, 0, 1, 2, 1)
    send_packet(model, 1, 0, 7, 1)
    assert model.queue_nonempty() == (1 << 10) | (1 << 7)
    model.dequeue(1, 2)
    assert model.queue_nonempty() == 1 << 7


def test_release_names_the_ingress_port():
    model = BufferModel()
    send_packet(model, 1, 0, 1, 3)
    send_packet(model, 0, 0, 1, 2)
    assert model.pc_occ[1][1] == 3 and model.pc_occ[0][1] == 2
    model.dequeue(0, 1)
    assert model.pc_occ[1][1] == 0 and model.pc_occ[0][1] == 2
