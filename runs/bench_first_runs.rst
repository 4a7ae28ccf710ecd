.. ============================================================================
.. bench_first_runs.rst   First runs of the top-level testbench
.. ============================================================================

====================================
Top-level testbench: first runs
====================================

Runs
====

The ten runs of ``tb/sre_tb.sv`` in Verilator at commits c51a7e9 and
8ad8624 (RTL), then ``signoff run signoff/sre_top.toml --only
lock,design,bench`` at commit b993ddd.

Findings and fixes
==================

``resets``: after a lane reset or a loss of lock, every lane that stayed up
reported an elastic overflow. The top stopped popping while it waited for
the lane, the deskew buffers filled and stopped their elastic read sides,
and the elastic buffers overflowed. The top now holds every partition in
flush while a lane is down (commit 72daf78).

``resets``: ``chain_out`` was nonzero during a core reset, which the
interface specification gives as 0. The chain output and capture
registers now reset (commit 72daf78).

``workload``: with one marker slot in 256, more than the host's minimum,
the engine made 995.1 shifts per 1,000 cycles. At the specification's
minimum rates (one marker in 500 slots, one idle in 500 blocks) the bench
measured 995.9, and 497.9 with literal blocks.

``errors``: a skew of depth minus 3 (25 blocks) restored bit-exact with no
event, where the run expected a report and a stopped restore. The
alignment model showed why: the elastic band shifts the measured skew by
up to two blocks, so no threshold can pass 24 blocks in every phase and
reject 25 in every phase. The specification now states the outcome at 25
blocks (bit-exact, or reported and stopped) and that a skew the buffers
cannot hold is always reported; the run checks exactly that.

The figures in the sign-off bench check at commit b993ddd were
``bench_dict_shifts_per_kcycle`` 995.9, ``bench_literal_shifts_per_kcycle``
497.9 and ``bench_drift_blocks`` 201,846.
