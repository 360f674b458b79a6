from dbm_model import BufferModel, header_checksum
from builders import ipv4_cell, packet_cells, send_packet


def paused_model(cells=4, ipv4=0):
    model = BufferModel()
    model.write_register(0x034, 100)
    data = packet_cells(cells)
    if ipv4:
        data[0] = ipv4_cell(total_length=cells * 64 - 18)
    send_packet(model, 0, 1, 2, cells, ipv4=ipv4, data=data, arrival=5)
    model.set_pause(1, 2, True)
    return model, data


def test_trim_waits_for_the_timeout():
    model, _ = paused_model()
    model.advance(100)
    assert model.trim_count == 0
    model.advance(1)
    assert model.trim_count == 1


def test_trimmed_packet_moves_to_trim_class():
    model, data = paused_model(cells=4)
    model.advance(101)
    assert model.dequeue(1, 2) == []
    assert model.lossless_occ == 0 and model.pc_occ[0][2] == 0
    assert model.lossy_occ == 1
    assert model.free_cells == 1023
    cells = model.dequeue(1, 7)
    assert len(cells) == 1
    meta = cells[0].meta
    assert (meta.sop, meta.eop, meta.count, meta.trimmed, meta.lossless, meta.cls) == (1, 1, 1, 1, 0, 7)
    assert cells[0].data == data[0]
    assert model.lossy_occ == 0 and model.free_cells == 1024


def test_trimmed_ipv4_cell_is_rewritten():
    model, data = paused_model(cells=3, ipv4=1)
    model.write_register(0x030, 1 | (6 << 4) | (0x2E << 8))
    model.advance(101)
    out = model.dequeue(1, 6)[0].data
    assert out[15] >> 2 == 0x2E
    assert (out[16] << 8) | out[17] == 50
    assert header_checksum(out[14:34]) == 0


def test_pause_release_resets_the_timer():
    model, _ = paused_model()
    model.advance(80)
    model.set_pause(1, 2, False)
    model.advance(1)
    model.set_pause(1, 2, True)
    model.advance(100)
    assert model.trim_count == 0
    model.advance(1)
    assert model.trim_count == 1


def test_trim_takes_head_packets_while_paused():
    model, _ = paused_model()
    send_packet(model, 1, 1, 2, 2, arrival=6)
    model.advance(101)
    assert model.trim_count == 1
    model.advance(1)
    assert model.trim_count == 2
    arrivals = [model.dequeue(1, 7)[0].meta.arrival for _ in range(2)]
    assert arrivals == [5, 6]


def test_lossy_class_is_never_trimmed():
    model = BufferModel()
    send_packet(model, 0, 0, 5, 3)
    model.set_pause(0, 5, True)
    model.advance(2000)
    assert model.trim_count == 0


def test_trim_disabled():
    model, _ = paused_model()
    model.write_register(0x030, 0x170)
    model.advance(500)
    assert model.trim_count == 0


def test_trim_of_a_packet_charged_lossy_releases_the_lossy_pool():
    model = BufferModel()
    model.write_register(0x034, 5)
    for arrival in range(4):
        send_packet(model, 0, 0, 5, 6, arrival=arrival)
    assert model.lossy_occ == 24

    # class 5 turns lossless while its packets are queued
    model.write_register(0x010, 0x2F)
    model.set_pause(0, 5, True)
    model.advance(400)
    assert model.trim_count == 4
    assert model.lossless_occ == 0 and model.pc_occ[0][5] == 0
    assert model.lossy_occ == 4

    for _ in range(4):
        assert len(model.dequeue(0, 7)) == 1
    assert model.lossy_occ == 0 and model.lossless_occ == 0
    assert model.free_cells == 1024
