bench-1: first testbench run on the whole RTL
=============================================

The nine runs of the top-level testbench were built by the sign-off command
(``signoff run signoff/zsr_top.toml --only lock,design,bench``) on the RTL of
commit ``a7f67ee`` with the testbench of ``dc62f97``. Eight passed. The
``apb`` run failed::

    fail run/test=apb: BENCH FAIL read of unmapped address 10c ends without PSLVERR

The top passes the whole window 0x100 to 0x1FC to the stream unit, so that a
new stream register needs no top change, while the interface listed every
free word as unmapped. The interface was changed to give the window to the
stream unit (free words read 0 without an error) and the testbench checks
that now.

The workload run measured the throughput of the first RTL::

    figures: bench_save_cycles_per_tile=64.14 bench_reload_cycles_per_tile=73.43
    bench_save_cycles_per_tile_concurrent=68.67 bench_reload_cycles_per_tile_concurrent=81.33
    bench_release_latency_cycles=16 bench_release_latency_dense_cycles=40

Both throughput goals (64 cycles a tile) were missed. ``bench-2`` records the
causes and the fixes.
