r31: every bench run with seeds 1 to 8
======================================

The sign-off command runs each of the eleven bench runs once, in Verilator with its own seed. The
bench had no seed of its own, so runs with other seeds depended on the simulator's option. It now
takes ``+seed=N``, which seeds the random choices of the main sequence and of the clock process, and
without it a run is exactly as before. ``make bench-seeds`` runs all eleven runs with seeds 1 to 8
in the project's simulator, one simulation a run and seed, and writes a line for each into
``build/bench_seeds/summary.txt``. A run passes when the simulator ends cleanly and the bench's last
line is ``BENCH PASS``, and the target fails if any run fails. It was seen to fail on a run name
that the bench does not know (``FAIL nosuchrun seed 1``, ``1 of 2 runs failed``). With ``make -j 2``
the 88 runs took 65 s, since each simulation uses about one and a half cores.

The run was made on commit c3e2e4f, which holds the frozen RTL and the bench with the step of pops
that meet an append (run r32). The read meetings step of the conflict run keeps its limit of 800
cycles, the one that the seed-4 failure of the review of the write stage (W1) was about.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Run
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - workload
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - random
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - mixed
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - lossless
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - lossy
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - trim
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - conflict
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - queue
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - core_reset
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - fabric_reset
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - regs
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

With seeds 2, 3 and 7 the read meetings step met the stall of W1 once, each time with one port
holding all 12 credits and about 650 cells buffered, and the step's check found it to be one that
the credit rule allows and read one packet to let the rest in::

    read meetings: credits stopped at cycle 11953 with 654 cells buffered, MACs holding 0 and 12 credits
    read meetings: 1 packets read to let the rest in

Every seed filled the buffer to exactly 1,024 cells in the conflict run, and the read priority at
a bank alternated (26 to 34 meetings in 64 pairs, and neither port lost more than two more of
them than the other). The
workload run gives 1.960 writes and 1.958 reads a cycle with every seed. With random destinations
writes stay at 1.960 except with seed 6 (1.919), and reads lie between 1.889 and 1.935, which is
stated and not a target. The queue run ends between cycles 58,076 and 58,605, within its watchdog
of 80,000.

The same 88 runs were also made in Verilator, the sign-off command's simulator, with the bench
binary of the sign-off run and ``+seed=N``, which gives other random choices than the project's
simulator. On commit a8955c0 the queue run with seed 3 failed once::

    ERROR cycle 53355: queues of class 4 never answered empty

After the step of refills shared by both ports, egress 0's class 4 still held 42 packets, all of
which left in order and once. The flush that follows asked only 40 times before it failed, a limit
of the bench's own that the specification does not give, since a queue may hold a packet for every
cell. The flush now asks up to 1,025 times (commit c3e2e4f), which changes no cycle of a passing
run, and all 88 runs then passed in Verilator as well. There the read meetings step met the stall
of W1 with seeds 1, 3, 4, 6 and 7, every seed filled the buffer to 1,024 cells, and reads with
random destinations lay between 1.902 and 1.923 a cycle. No run failed in the end and none points
at the RTL, so there is no miss to list.
