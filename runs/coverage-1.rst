First code coverage run at both levels
======================================

Code coverage of the bench was measured by the sign-off command at both
levels, first on the bench and RTL as they stood and then with the exclusions
below. ``make coverage`` runs the pair and fails when either fails:

.. code-block:: sh

   signoff run signoff/set_engine.toml -j 4 --only coverage --out build/cov/set_engine
   signoff run signoff/pasiphae_acl.toml -j 4 --only coverage --out build/cov/top

Both levels run all twelve bench runs and count a module's instances as one.
The partition level counts the modules under ``dut.u_set_0``. Every line and
branch that an input within the specification can reach was already reached
before any change, so the coverage figures gained nothing from new tests.
The bench changes that followed answer mutants that the pipelined top brought
back (see below).

Results
-------

The first run is on commit ``81a15ea``. The second is on commit ``122a025``,
which carries the exclusions, the bench changes and the pipelined top with
its 17-cycle latency. The pipelining added 68 lines at the top, in the result
merge and the dependent array.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``set_engine``
     - 98.62% (358 of 363)
     - 98.70% (152 of 154)
     - 99.44% (358 of 360)
     - 99.35% (152 of 153)
   * - ``pasiphae_acl``
     - 99.19% (985 of 993)
     - 98.25% (337 of 343)
     - 99.81% (1059 of 1061)
     - 99.14% (345 of 348)

.. code-block:: text

   PASS  coverage     6 of 6 items passed, 148 s
           note: 9 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 489 points left out, in register_bridge: ...
           note: 1 of 489 points left out, in table_executor: ...
           note: 1 of 489 points left out, in dependent_match: ...

Exclusions
----------

Each exclusion is a ``[[coverage.exclude]]`` at the end of the level's
configuration and leaves out one branch point.

.. list-table::
   :header-rows: 1

   * - Module and point
     - Reason
   * - ``register_bridge``, ``default`` of the ``cfg_clk`` state case
     - Both state registers leave reset through their reset arm, and every
       arm assigns a listed state. ``cfg_state`` uses three of its four codes
       and ``core_state`` all four, so neither default arm is entered.
   * - ``table_executor``, ``default`` of the operation case (both levels)
     - The update engine sends a command to a set only for a read or a store,
       operations 0 to 5. Reserved operations 6 and 7 finish in the update
       engine and never reach ``cmd_op``.
   * - ``dependent_match``, ``default`` of the word case of an entry write
     - The update engine raises ``dependent_write`` only for words 0 to 8, so
       an entry is never written with words 9 to 15.

The register run still writes ``COMMAND`` with operations 6 and 7 and checks
that they take no busy bit and set no error, so the reserved operations are
tested where they are handled.

What stays uncovered
--------------------

Three points stay uncovered and are not excluded:

* ``table_executor`` line 286, the ``default`` of the state case. The state
  register has nine of sixteen codes in use and every arm assigns a listed
  state, so it can't be entered. An exclusion matches by text, and
  ``default:`` also matches the reachable default arms of the operand and row
  register cases in the same module, so this point is left counted.
* ``register_bridge`` line 133, the core side staying in ``CORE_WAIT_LOW``
  while the synchronized request is high. The cfg side lowers its request
  flag as soon as its synchronized copy of the core reset falls, and the core
  side sees the flag low at most about 17 ns after the core reset asserts.
  The core side leaves reset at least 40 ns after the assertion, and the cfg
  side raises no new request until it sees the core running again. Only a
  core reset shorter than the specified minimum reaches this arm, so no test
  written from the specification does.
* ``update_engine`` line 473, the saturation of ``CORRECTED_COUNT``,
  ``FATAL_COUNT`` and ``SCRUB_PASSES``. A count reaches 2\ :sup:`32` only
  after at least 2\ :sup:`29` core cycles (eight events a cycle at most,
  from two lookups and six scrub reads), about 0.37 s of core time against
  the bench's longest run of 160 us.

Mutants
-------

With the bench unchanged, the mutant check on the pipelined top (commit
``1bb8e1e``) failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1369 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The draw was the same as on commit ``81a15ea``, where 26 were caught. Two
mutants that the bench had caught by chance survived with the new latency,
which shifts every random choice, and a third had survived before:

* ``set_engine.sv:242``, a lane's corrected row left out of the status in
  ``u_set_5``. The error run met each corrected row on both lanes, and when
  lane 1 reached the row first the lane 0 path was never reported.
* ``dependent_match.sv:107``, the action parity of entry 3 not updated by a
  word 8 write. Every action that entry 3 was given had even parity, like the
  reset value.
* ``pasiphae_acl.sv:577``, set 3 taking column 2's scrub row, two cycles
  late. The set then scrubs the previous row at each step and never reads
  leaf 511, but no corrected row stood there.

The error run now repeats each set's corrected rule row and tree row burst
on one lane alone, lane 0 for one and lane 1 for the other. The padding run
rewrites every dependent entry's action with its top bit inverted, so each
entry holds actions of both parities with its results checked. The scrub run
stops scrub after the traffic phase, upsets leaf 511 of every set, and starts
it again, so a pass must correct 36 rows. The runs take about 6 us more of
simulated time (errors 142 us, scrub 160 us, padding 12 us). On a clean copy
of commit ``3e1509d`` with these changes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 1086 s

with 27 of 30 and 18 of 20 caught. The same check on commit ``122a025``, run
as ``make bench`` runs it (``--only lock,design,bench,mutants``), gave the
same figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 1053 s

Five survivors remain, and no test from the specification reaches them:

* ``table_executor.sv:116`` compares flip position B with one position whose
  bit 5 is inverted, in ``u_set_2``. Only an injection at exactly that
  position or its partner shows it, and the error run would have to write
  set 2 once for each of 256 positions.
* ``row_corrector.sv:35`` reports a tree row as corrected even when another
  codeword is uncorrectable. That needs three upsets in one row, and
  ``INJECT`` gives two.
* ``reset_sync.sv:10`` holds the first stage of the ``cfg_clk`` reset
  synchronizer at 1, so the register port leaves reset one cycle early,
  which the specification allows.
* ``table_executor.sv:85`` reloads the command buffer of ``u_set_4`` from the
  shared command bus in every cycle. The bus changes only with the next
  command, which is at least one register access, tens of core cycles, away,
  and the set has used its buffer by then.
* ``table_executor.sv:307`` keeps the scrub copy at 0 after a write-back, so
  copy 0 is read once more, clean, before copy 1. Only the pass time changes.

Run time
--------

Under the load of other jobs on the build machine the bench check reported its runs at
42 to 43 s in all on the pipelined top before the bench changes, over the
40 s that sign-off advises, and gave no such note on the two runs above.
The simulated time of all twelve runs is about 450 us, so the wall time
rests mainly on the machine's load.
