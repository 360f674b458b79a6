#!/usr/bin/env python3
"""Closed-loop cycle model of the cell path, from which WB_DEPTH is chosen."""

import argparse
import collections
import random
from fractions import Fraction
from multiprocessing import Pool

# 400GbE at 65-byte frames: 50 cells in 51 cycles. Kept as a fraction so that pacing
# never drifts from line rate.
LINE_RATE = Fraction(50, 51)
NUM_BANKS = 4
BANK_CELLS = 256
STARVATION_LIMIT = 16
LINK_LATENCY = 3
CREDITS_PER_PORT_SHARE = 2

# Pre-allocated free indices a bank advertises. The bank moves one index a cycle
# from its bitmap into the queue, and steering and credits count queued indices.
ALLOC_DEPTH = 6

# Cycles from the last cell write to the scheduler seeing the packet: write done,
# write tracker, append, registered queue status.
APPEND_LATENCY = 4

# Cycles from the scheduler transfer to the first grant: request register, head
# cache, candidate.
POP_LATENCY = 3

# The engine takes a request while it holds at most this many cells not yet granted.
ENGINE_LOOKAHEAD = 3

# Cells of line time the scheduler may bank (the egress MAC's FIFO). Time lost
# beyond this is lost for good.
EGRESS_FIFO = 4


class Packet:
    __slots__ = ("dst", "cells", "banks", "written", "done_at")

    def __init__(self, dst, cells):
        self.dst = dst
        self.cells = cells
        self.banks = []
        self.written = 0
        self.done_at = None


def run(depth, loop, pattern, cells=2, warmup=50000, window=150000, seed=1,
        alloc_depth=ALLOC_DEPTH, far_stage=False):
    """Run one case and return its figures over the measured window.

    With far_stage, cells for banks 2 and 3 pass one more register on their
    way from steering to the bank, so their credit loop is a cycle longer."""
    rng = random.Random(seed)

    # ingress side
    offered = [0, 0]
    backlog = [0, 0]
    sent = [0, 0]
    credit_arrivals = [collections.deque(), collections.deque()]
    mac_credits = [0, 0]
    claims = [0, 0]
    ingress_reg = [None, None]
    write_regs = []
    stage_regs = []
    open_packets = [collections.deque(), collections.deque()]
    credit_priority = 0

    # banks
    buffers = [collections.deque() for _ in range(NUM_BANKS)]
    queued = [alloc_depth] * NUM_BANKS
    free_cells = [BANK_CELLS - alloc_depth] * NUM_BANKS
    issue = [None] * NUM_BANKS

    # egress side, an engine entry is [bank, earliest grant cycle, link follower]
    queues = [collections.deque(), collections.deque()]
    allowance = [0, 0]
    engine_cells = [collections.deque(), collections.deque()]
    engine_pending = [0, 0]
    pops = collections.deque()
    read_priority = 0

    writes = 0
    reads = 0
    spills = 0
    steered = 0
    wait_total = 0
    worst_wait = 0
    conflicts = 0
    blocked = 0
    empty_idle = 0
    stored = 0
    fill_start = 0
    backlog_start = 0

    for cycle in range(warmup + window):
        measuring = cycle >= warmup
        if cycle == warmup:
            fill_start = stored
            backlog_start = backlog[0] + backlog[1]

        # banks: reads first, otherwise the oldest buffered cell
        read_busy = [issue[b] is not None for b in range(NUM_BANKS)]
        registered_fill = [len(buffers[b]) for b in range(NUM_BANKS)]
        for b in range(NUM_BANKS):
            if issue[b] is not None:
                free_cells[b] += 1
                stored -= 1
                reads += measuring
                issue[b] = None
            elif buffers[b]:
                captured, packet = buffers[b].popleft()
                packet.written += 1
                if packet.written == packet.cells:
                    packet.done_at = cycle
                if measuring:
                    writes += 1
                    wait_total += cycle - captured
                    worst_wait = max(worst_wait, cycle - captured)

        # a write that would reach the limit next cycle blocks reads now
        block = [bool(buffers[b]) and cycle + 1 - buffers[b][0][0] >= STARVATION_LIMIT
                 for b in range(NUM_BANKS)]

        # appends, in arrival order per ingress port
        for port in range(2):
            waiting = open_packets[port]
            while waiting and waiting[0].done_at is not None \
                    and cycle >= waiting[0].done_at + APPEND_LATENCY:
                packet = waiting.popleft()
                queues[packet.dst].append(packet)

        # scheduler paced at line rate
        for egress in range(2):
            allowance[egress] = min(allowance[egress] + LINE_RATE, EGRESS_FIFO)
            if not queues[egress]:
                if allowance[egress] >= EGRESS_FIFO and measuring:
                    empty_idle += 1
                continue
            packet = queues[egress][0]
            if allowance[egress] >= packet.cells and engine_pending[egress] <= ENGINE_LOOKAHEAD:
                queues[egress].popleft()
                allowance[egress] -= packet.cells
                engine_pending[egress] += packet.cells
                pops.append((cycle + POP_LATENCY, egress, packet))
        while pops and pops[0][0] <= cycle:
            _, egress, packet = pops.popleft()
            entries = [[bank, 0, None] for bank in packet.banks]
            for seq in range(3, len(entries)):
                entries[seq - 3][2] = entries[seq]
            engine_cells[egress].extend(entries)

        # read grants in order, priority alternates on a conflict
        wants = [None, None]
        for egress in range(2):
            if engine_cells[egress]:
                entry = engine_cells[egress][0]
                if entry[1] <= cycle:
                    wants[egress] = entry[0]
        if wants[0] is not None and wants[0] == wants[1] and not block[wants[0]]:
            wants[read_priority ^ 1] = None
            read_priority ^= 1
            conflicts += measuring
        for egress in range(2):
            b = wants[egress]
            if b is None:
                continue
            if block[b]:
                blocked += measuring
                continue
            issue[b] = egress
            entry = engine_cells[egress].popleft()
            engine_pending[egress] -= 1
            if entry[2] is not None:
                entry[2][1] = cycle + LINK_LATENCY

        # bank capture, the far banks' cells from the stage
        captured_now = [0] * NUM_BANKS
        arriving = stage_regs + [(b, packet) for b, packet in write_regs if not (far_stage and b >= 2)]
        stage_regs = [(b, packet) for b, packet in write_regs if far_stage and b >= 2]
        for b, packet in arriving:
            buffers[b].append((cycle, packet))
            captured_now[b] += 1
        write_regs = []

        # steering sees the registered fill plus the cells on their way
        in_flight = list(captured_now)
        for b, _ in stage_regs:
            in_flight[b] += 1
        port_regs = [0, 0]
        for port in range(2):
            packet = ingress_reg[port]
            if packet is None:
                continue
            home = (2 * packet.dst, 2 * packet.dst + 1)
            other = (2 - 2 * packet.dst, 3 - 2 * packet.dst)
            chosen = None
            for group in (home, other):
                best = None
                for b in group:
                    fill = registered_fill[b] + in_flight[b]
                    if fill >= depth or queued[b] == 0:
                        continue
                    key = (read_busy[b], fill, b)
                    if best is None or key < best:
                        best = key
                if best is not None:
                    chosen = best[2]
                    break
            if chosen is None:
                raise RuntimeError("admitted cell found no usable entry")
            if measuring:
                steered += 1
                spills += chosen not in home
            in_flight[chosen] += 1
            queued[chosen] -= 1
            stored += 1
            packet.banks.append(chosen)
            write_regs.append((chosen, packet))
            port_regs[port] += 1
            claims[port] -= 1
            ingress_reg[port] = None

        # MAC: cells arrive at line rate and leave on a credit
        for port in range(2):
            offered[port] += LINE_RATE
            if offered[port] >= 1:
                offered[port] -= 1
                backlog[port] += 1
            arrivals = credit_arrivals[port]
            while arrivals and arrivals[0] <= cycle:
                arrivals.popleft()
                mac_credits[port] += 1
            if mac_credits[port] > 0 and backlog[port] > 0:
                backlog[port] -= 1
                mac_credits[port] -= 1
                if sent[port] % cells == 0:
                    if pattern == "even":
                        dst = (sent[port] // cells + port) % 2
                    else:
                        dst = rng.randrange(2)
                    open_packets[port].append(Packet(dst, cells))
                sent[port] += 1
                ingress_reg[port] = open_packets[port][-1]

        # Credits: usable entries against credits out and cells in flight. A
        # credit decided now reaches the bank as a captured cell loop - 1 cycles
        # after the write that freed its entry.
        usable = 0
        for b in range(NUM_BANKS):
            steered_now = in_flight[b] - captured_now[b]
            usable += min(depth - len(buffers[b]) - steered_now, queued[b])
        for offset in range(2):
            port = (credit_priority + offset) % 2
            share = CREDITS_PER_PORT_SHARE * depth
            if claims[0] + claims[1] < usable and claims[port] + port_regs[port] < share:
                claims[port] += 1
                credit_arrivals[port].append(cycle + loop - 3)
        credit_priority ^= 1

        # index queues refill from the bitmap
        for b in range(NUM_BANKS):
            if queued[b] < alloc_depth and free_cells[b] > 0:
                queued[b] += 1
                free_cells[b] -= 1

    return {
        "depth": depth,
        "loop": loop,
        "far_stage": far_stage,
        "pattern": pattern,
        "writes": writes / window,
        "reads": reads / window,
        "spill": spills / max(steered, 1),
        "mean_wait": wait_total / max(writes, 1),
        "worst_wait": worst_wait,
        "conflicts": conflicts / window,
        "blocked": blocked / window,
        "empty_idle": empty_idle / window,
        "fill_end": stored,
        "fill_growth": (stored - fill_start) / window,
        "backlog_growth": (backlog[0] + backlog[1] - backlog_start) / window,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--warmup", type=int, default=50000)
    parser.add_argument("--window", type=int, default=150000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", type=int, default=2, help="cells per packet")
    parser.add_argument("--alloc-depth", type=int, default=ALLOC_DEPTH,
                        help="pre-allocated indices a bank")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    # The RTL's loop is the 6-cycle one here, and its write stage for banks 2 and 3 makes theirs 7.
    loops = ((5, False), (6, False), (6, True))
    cases = [(depth, loop, pattern, args.cells, args.warmup, args.window, args.seed, args.alloc_depth,
              far_stage)
             for pattern in ("even", "random")
             for loop, far_stage in loops
             for depth in range(2, 7)]
    with Pool(args.jobs) as pool:
        results = pool.starmap(run, cases)

    print(f"{args.cells}-cell packets, {LINE_RATE} cells/cycle per ingress port and scheduler, "
          f"{args.alloc_depth} pre-allocated indices a bank, "
          f"window {args.window} cycles after {args.warmup}, seed {args.seed}")
    print()
    header = ("destinations", "loop", "WB_DEPTH", "writes/cycle", "reads/cycle",
              "spilled", "mean wait", "worst wait", "fill at end")
    print("  ".join(f"{h:>12}" for h in header))
    for r in results:
        loop = f"{r['loop']}/{r['loop'] + 1}" if r["far_stage"] else r["loop"]
        row = (r["pattern"], loop, r["depth"], f"{r['writes']:.4f}", f"{r['reads']:.4f}",
               f"{100 * r['spill']:.1f}%", f"{r['mean_wait']:.2f}", r["worst_wait"], r["fill_end"])
        print("  ".join(f"{v:>12}" for v in row))


if __name__ == "__main__":
    main()
