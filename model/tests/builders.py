"""Packet builders shared by the model tests."""

from dbm_model import CELL_BYTES, IngressMeta, header_checksum


def ipv4_cell(total_length=1000, tos=0x2A, seed=0):
    """Cell 0 of an IPv4 frame with a valid header checksum."""
    data = bytearray((seed + k) & 0xFF for k in range(CELL_BYTES))
    data[12] = 0x08
    data[13] = 0x00
    data[14] = 0x45
    data[15] = tos
    data[16] = total_length >> 8
    data[17] = total_length & 0xFF
    data[24] = 0
    data[25] = 0
    checksum = header_checksum(bytes(data[14:34]))
    data[24] = checksum >> 8
    data[25] = checksum & 0xFF
    return bytes(data)


def packet_cells(cells, seed=0):
    return [bytes((seed * 7 + c * 13 + k) & 0xFF for k in range(CELL_BYTES)) for c in range(cells)]


def send_packet(model, port, dst, cls, cells, pkt_len=None, ipv4=0, arrival=0, data=None):
    """Send one packet with a credit per cell and return the per-cell results."""
    if data is None:
        data = packet_cells(cells, seed=arrival)
    if pkt_len is None:
        pkt_len = cells * CELL_BYTES
    results = []
    for seq, cell in enumerate(data):
        assert model.take_credit(port)
        meta = IngressMeta(sop=int(seq == 0), eop=int(seq == len(data) - 1), dst=dst, cls=cls,
                           ipv4=ipv4, last_bytes=0, pkt_len=pkt_len if seq == 0 else 0,
                           arrival=arrival)
        results.append(model.ingress(port, cell, meta))
    return results
