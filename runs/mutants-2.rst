Bench answers to surviving mutants
==================================

After ``coverage-1`` five mutants survived at the top and three at the
partition. Each got a check from the specification where the specification
fixes the behaviour that the mutant changes.

Tests added
-----------

* ``test=scrub`` (commit ``0c1f38b``): set 2's leaves 250 to 505 hold an
  uncorrectable pair with flip A at each row bit and flip B four bits on, so
  both flip comparators of set 2 are met at every position, and the fatal
  count per pass is checked. Under full traffic each set takes a command
  while the next set's command of another operation follows on the shared
  bus, and the rows are read back once the lanes are idle. Single upsets
  land in all four codewords of each set.
* ``test=errors``: in every set a rule at the top priority is written with
  adjacent upsets in the overall parity bits of all four codewords, and keys
  at both bounds of each field and just outside them must give the stored
  rule.
* ``test=core_reset``: a level-1 separator write held behind a stalled scrub
  row with an injected parity error is dropped by the core reset, so no
  lookup of that set may report an error afterwards.
* ``test=scrub``, with the scrub rate that ``interface.rst`` now states under
  Scrub: after a core reset set 4 takes a single upset in leaves 0 to 27, and
  the pass with idle lanes that follows must be counted in ``SCRUB_PASSES``
  within 576 × 21 core cycles, plus 2 for each of the 56 copies written back
  (12,208), of the acknowledge of the enabling write. The read that decides
  starts only once the bound has passed. This catches
  ``table_executor.sv:307`` in ``u_set_4``, whose extra read of copy 0 adds 5
  cycles to each of these rows. The number of rows is set by the reference
  model, which holds at most 60 table changes in flight.

Results
-------

Both levels' ``--only lock,design,bench,coverage,mutants,gatesim`` on the
bench as committed with this record, against the layouts of
``pasiphae_acl-route-5`` and ``set_engine-route-1``:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all
     - In control logic
     - Before (``coverage-1``)
   * - ``pasiphae_acl``
     - 28 of 30
     - 19 of 20
     - 27 of 30, 18 of 20
   * - ``set_engine``
     - 30 of 30 (one set aside by rule)
     - 20 of 20 (one proved equivalent)
     - 29 of 30 on commit ``0c1f38b``, 19 of 20

.. code-block:: text

   pasiphae_acl: PASS bench 16 of 16, coverage 6 of 6, gatesim 24 of 24, mutants 2 of 2
   set_engine:   PASS bench 15 of 15, coverage 4 of 4, gatesim 24 of 24, mutants 2 of 2

The twelve runs took 31.4 s together in a run of the mutant check alone,
under the 40 s that sign-off advises; the figure moves by several seconds
with the machine's load.

Scrub bound
-----------

``--only lock,design,bench,mutants`` at both levels on the bench with the
scrub bound:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all
     - In control logic
     - Before
   * - ``pasiphae_acl``
     - 28 of 30
     - 20 of 20
     - 28 of 30, 19 of 20
   * - ``set_engine``
     - 30 of 30 (one set aside by rule)
     - 20 of 20 (one proved equivalent)
     - the same

.. code-block:: text

   108,control,caught,test=scrub,"rtl/table_executor.sv:307: 'pending_left == '0' stuck at 0, in the logic of u_set_4.u_executor.copy"
   scrub pass with idle lanes: counted 12189 to 12261 core cycles after the enabling write, bound 12208
   MISMATCH at 190590.625 ns, core cycle 276218: no scrub pass counted 12261 core cycles after the enabling write

On the unmutated RTL the same pass is counted 12,102 to 12,174 cycles after
the acknowledge, inside the bound. The runs also print the slot figures for
integration:

.. code-block:: text

   FIGURE rule_write_other_bank_cycles 44
   FIGURE tree_write_free_slots 2
   scrub at two keys per cycle: no row done and every set's command still held 2326 core cycles after enabling
   FIGURE scrub_pass_load75_cycles 13870
   FIGURE scrub_pass_idle_cycles 12174

The scrub run grew from 169 to 191 us of simulated time. The twelve runs took
49.6 s together in the top's run and 35.8 s in the partition's, against
33.4 s for the bench before the change in a run of the bench alone, on a
machine that other jobs kept loaded throughout. Run one after another, the
old and new benches took 29.7 and 30.1 s, then 41.4 and 47.3 s, so the load
moves the figure far more than the new runs do.

Survivors left
--------------

Two top survivors remain, with no test from the specification:

* ``row_corrector.sv:35`` in ``u_set_2`` reports a tree row as corrected
  while another codeword of it is uncorrectable. That takes three upsets in
  one row, one in a codeword and two in another. Every row write
  encodes its payload afresh and ``INJECT`` inverts at most two stored bits
  of it, a scrub writes back only a corrected row, and the bench may not
  reach into the SRAM models, so no stimulus at the ports builds such a row.
* ``reset_sync.sv:10`` holds the first stage of the ``cfg_clk`` reset
  synchronizer at 1, so the first access after ``cfg_rst_n`` rises is
  acknowledged one ``cfg_clk`` cycle sooner. The specification bounds the
  acknowledge time only from above and lets that access start in the first
  ``cfg_clk`` cycle after the reset, which the design and the mutant both
  serve. The reset still asserts at once, so the lost stage shows only as
  less settling time for a metastable release, which no simulation sees.
