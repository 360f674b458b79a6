r02: first synthesis and placement of the top
=============================================

The top synthesized to 49,949 cells with 10,997 registers against a ceiling of 45,000 logic cells
(1.5 times the specification's 30,000). The ingress unit held 5,589 registers and about 19,300
cells, the queue manager 2,839 registers and about 20,700 cells. Most of the excess was hold
multiplexers on load-enabled registers (8,600 AO32 cells) and the inverter behind each QN-only
flop. After placement, without timing repair, the worst paths were::

    u_regs.u_file.cfg_trim_dscp      ->  u_bank3 cfg_trim_dscp         -155 ps
    u_ingress.u_steer.wr0_data       ->  u_bank3 wr0_data              -148 ps
    u_ingress.u_steer.wr0_en[3]      ->  u_ingress.u_track*            -147 ps
    u_read.u_deq1.current_valid      ->  u_read.u_arb.rd_rewrite       -144 ps
    u_qmgr head slot                 ->  descriptor SRAM read address  -108 ps

Fixes: the tracker slots, head-cache slots and other wide enabled registers went behind clock
gates, the write-data register is stored inverted so that the QN inversions cancel, the tracker
takes only registered inputs, the dequeue engines compute their per-cell flags a cycle early so
that only the grant and the returned link arrive late, and the refill arbitration starts from
registered requests. The top then synthesized to 42,413 cells with the old ingress unit and to
35,530 with all changes (run r06), and placed at +31.2 ps.
