Netlist checks on the routed partition and top
==============================================

Three checks run on the last netlist of each level, as make targets of
``tools/netlist_checks.mk``:

* ``scan-shift-LEVEL`` traces every scan chain from its scan input
  (``scripts/scan_chains.py``), takes the expected flop counts from the
  layout's chain report, and simulates mode ``shift`` (``scan_en`` at 1, 10 ns
  clocks) from an unknown start. Each chain takes twice its length in
  pseudo-random bits, its output must stay unknown for exactly its length in
  edges and then give the bits, inverted where the chain has an odd number of
  inverting stages.
* ``reset-sim-LEVEL`` simulates the netlist in four states from X with the
  kit's cell models and no timing, holds every reset low for 40 ns with the
  clocks at their functional periods and ``scan_en`` at 0, and checks that no
  control output bit is X or Z in the 200 core cycles after the resets end.
* ``equiv-final-LEVEL`` proves the netlist equal to the RTL with ``scan_en``
  held at 0 and the scan outputs taken off both designs. Only a proof passes.

Each check has a bad case (``scan-shift-bad``, ``reset-sim-bad``,
``equiv-final-bad``) on a faulty copy of the partition's netlist that
``scripts/netlist_copy.py`` makes from ``tests/cases/netlist/faults.json``,
and the scan shift has one on the top's netlist too. ``make netlist-checks``
ran all of them in 3 min 51 s.
The runs below use the scripts of commit ``3415797`` (the top's with the
time-out of the next commit) and four threads. The times of the bad cases
leave out the good run that each one starts with.

Partition
---------

The netlist is ``build/pnr/set_engine/final.v`` as the routing stage wrote it
at 03:23: 52,343 cells besides 3,631 taps, 6,777 scan flops and ten macros.
The chain report is the placement log (``scan: chain N has M flops``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - Chain trace
     - 4 chains of 1,694, 1,694, 1,694 and 1,695 flops, all as reported,
       with chain 3 inverting and every scan flop on a chain
     - 3.5 s
   * - Scan shift
     - 3,390 edges, 0 wrong bits and no early bit on any chain
     - 6.1 s with the trace
   * - Reset
     - 13 control output bits, all X at the start, all known for 200 cycles
     - 2.9 s
   * - Equivalence
     - Equivalent, 10 boxes compared at their pins
     - 12.8 s

The same three passed on the routing stage's previous ``final.v`` (03:01,
52,755 cells) and on the netlist of the placed database, the equivalence of
the latter in 9.1 s.

::

   chain 3: 1695 flops, inverting, 1696 bits compared, 0 wrong, 0 known too early
   PASS scan shift: 4 chains, 3390 edges
   PASS reset: 13 control output bits known for 200 cycles of core_clk after 40.0 ns of reset
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Fault in the copy
     - Outcome
     - Time
   * - Scan
     - Chain 0: the flops at positions 100 and 900 take each other's scan
       input. Chain 2: the flop at position 800 has no scan input.
     - The trace gives 4 faults (chain 0 of 894 flops, chain 2 of 800, 1,694
       flops on no chain). The shift fails chain 0 with 866 wrong bits and
       800 early ones, and chain 2 with all 1,695 bits wrong.
     - 12 s
   * - Reset
     - The resets of ``cmd_done``'s register and of the registers one stage
       before it are removed (6 of those 12 had one).
     - ``cmd_done``, ``read_valid``, ``scrub_done``, ``event_corrected[2]``
       and ``event_fatal[2]`` stay X from the first cycle after the reset.
     - 4 s
   * - Scan, top
     - Chain 5: the top flops at positions 200 and 1,000 take each other's
       scan input. Chain 3: the top flop at position 40 has no scan input.
     - The trace gives 4 faults (chain 3 of 40 flops, chain 5 of 5,591
       against 6,391, 2,132 flops on no chain). The shift fails chain 3 with
       every bit wrong, and chain 5 with 3,124 wrong bits and 800 early ones.
     - 23 s
   * - Equivalence
     - The AND2 ahead of ``cmd_done``'s register becomes an OR2.
     - Not equivalent (exit 1).
     - 116 s

Removing only the reset of the register that drives a control output left
every output known, for each of ``cmd_done``, ``scrub_done``,
``read_valid``, ``res_hit[0]``, ``res_error[0]`` and ``event_corrected[0]``,
because the register's D input comes from registers that are reset
themselves. The reset case therefore removes the resets one register stage
further back.

Top
---

The netlist is ``build/pnr/pasiphae_acl/final.v`` as the top's routing stage
wrote it at 03:21, from the synthesis of 03:10: 82,241 cells besides 3,389
taps, 10,807 scan flops and the six partition instances, which are simulated
from the partition's ``final.v``. The chain report gives each core chain's
own flops (``scan: scan_in[0] heads its chain with 1371 top flops``), so the
expected length adds the three partition chains that follow.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - Chain trace
     - 8 core chains of 6,390 to 6,457 flops (1,308 to 1,372 of the top's
       own, as reported, then three partition chains each) and the
       ``cfg_clk`` chain of 85, every scan flop on a chain
     - 6.2 s
   * - Scan shift
     - 12,914 edges, 0 wrong bits and no early bit on any of the 9 chains
     - 25.4 s with the partition's check and the trace
   * - Reset
     - 5 control output bits, all X at the start, all known for 200 cycles
     - 5.5 s
   * - Equivalence
     - Equivalent, 6 boxes, two clocks with the control rule off
     - 17.0 s

The first equivalence run of a stitched top failed at the partitions'
``scan_in`` pins: the RTL feeds them from the top's scan ports and the
stitching from the top's last flop of each strip. With ``scan_en`` at 0 they
reach only the SI pins of the partition's scan flops, so the check ties them
to 0 in both designs, and the partition's own check covers its inside. The
top's ``scan_in_cfg`` and ``scan_out_cfg``, which only the layout has, are
taken off the netlist copy as well.

Before the top's final netlist existed, the checks were tried on a
placement of the RTL of commit ``14d8aa1`` with the top's stitching, made in
``build/netlist/pasiphae_acl/layout`` and not a project run. All three
passed there (scan shift of 12,718 edges in 29 s, equivalence in 16.5 s). The
reset run also passed on ``build/synth/pasiphae_acl/synth.v`` of the evening
before, with the partition's ``final.v``, in 4.0 s. The top's placement of
that evening, from that synthesis, was not equivalent to the RTL of
``14d8aa1`` (998 points differ, 606 registers without a partner), and
neither was the synthesized netlist itself, so the difference came from RTL
changes after that synthesis and not from the layout.

Not run yet
-----------

* Bad cases of the reset run and the equivalence check at the top level.
* Each reset alone, and resets from a random start state. Both runs here hold
  all resets together from an X start.
* A full ``make check`` from a clean checkout. The runs here took the
  layouts' netlists as they stood (``make -o`` on both ``final.v`` and both
  synthesized netlists), because the working tree held newer edits that
  would have rebuilt them.
