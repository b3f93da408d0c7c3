First bench and mutant run of pasiphae_acl
==========================================

The bench, its design description and the first mutant draw were run by the
sign-off command from a clean checkout of commit ``76e9a0d``, as ``make check``
runs them:

.. code-block:: sh

   signoff run signoff/pasiphae_acl.toml -j 4 --only lock,design,bench,mutants --out build/signoff/pasiphae_acl-bench

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 70 s
   FAIL  mutants      1 of 2 items passed, 1624 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)
   figures: bench_lookups_per_cycle=2 bench_latency_cycles=15

The control draw passed with 14 of 20 caught (70%, at least 70). An earlier
run of the same check, on commit ``c5a0fbb``, stopped before any mutant: with
no mutant on, run ``test=errors`` failed on the RTL as Yosys reads it, because
a dependent-entry write through a variable entry index and a variable word
slice in one assignment was dropped there. Commit ``a6c4367`` gave each entry
its own registers with fixed slices, and every run then passed on both
readings.

Survivors
---------

Eleven mutants of the general draw survived. Eight of them sit in one
partition instance or lane that no error run exercises, for example:

.. code-block:: text

   rtl/lookup_lane.sv:548: 'reset_n && s8_valid && !s8_reserved' stuck at 0, in u_set_2.lane_slice[1].u_lane.event_corrected
   rtl/codeword_corrector.sv:25: ... parity stuck at 0 in '!parity', in u_set_3.u_executor.u_check_corrector ... uncorrectable
   rtl/table_executor.sv:116: bit 5 of a constant inverted in 'command_flip_b[7:0] == position', in u_set_2.u_executor.flip_mask
   rtl/set_engine.sv:242: '!found && lane_corrected[lane]' stuck at 0, in u_set_5.report_row

The error and scrub runs inject upsets into sets 0 and 4 and mostly lane 0,
so a mutant in the same logic of another set or lane is never seen. The
other three are a level-2 parity bit of set 0, the first stage of the
register port's reset synchronizer stuck at 1, and the write decode of one
dependent value word; they have not been analysed yet. The fix for the first
group is in the bench, not the design: the error and scrub runs must inject
into every set and lane. Until the survivors are answered by better tests,
the general draw is listed in ``signoff/pending``.

Second draw
-----------

The error and scrub runs were then extended to inject into every set on both
lanes and to match every dependent entry (commit ``93b7c6a``). The same check
from a clean checkout gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 72 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The control draw still passed with 14 of 20. Seven survivors remain, among
them one rule-macro address bit of set 2, one scrub row bit, one flip
position, a level-2 parity bit and the first stage of the ``cfg_clk`` reset
synchronizer; each needs a directed test, and the draw stays listed in
``signoff/pending``.
