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

Survivors left
--------------

Three top survivors have no test from the specification:

* ``row_corrector.sv:35`` in ``u_set_2`` reports a tree row as corrected
  while another codeword of it is uncorrectable. That takes three upsets in
  one row, and ``INJECT`` flips two bits of a freshly encoded row; a scrub
  never writes back an uncorrectable row.
* ``reset_sync.sv:10`` holds the first stage of the ``cfg_clk`` reset
  synchronizer at 1, so the first access after ``cfg_rst_n`` rises is
  acknowledged one ``cfg_clk`` cycle sooner. The specification bounds the
  acknowledge time only from above.
* ``table_executor.sv:307`` in ``u_set_4`` reads scrub copy 0 once more,
  clean, before copy 1. The specification gives the scrub's row interval as
  a lower bound and allows a copy to be read again, so only the pass time
  changes.
