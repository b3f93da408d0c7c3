Three faults at the ports of revision 1.1 and their fixes
=========================================================

Three faults of revision 1.1 at the top's ports are fixed in
``fixes/rtl.patch``, which make applies after ``eco/rtl.patch`` to the copy
of the RTL under ``build/revision``. Each has a test in the bench
(``fixes/tb.patch``) that fails on revision 1.1's RTL without the fixes and
passes with them (commit ``d25b09d``).

.. code-block:: sh

   make bench bench-one-lane bench-before-fixes

Faults and fixes
----------------

A register request first sampled just after ``core_rst_n`` fell was
acknowledged with ``reg_rdata`` 0 while the core was still in reset, and
was never executed. The ``cfg_clk`` side of the register bridge learned of
the core reset through a two-flop data synchronizer of ``core_reset_n``,
which is itself one register behind the core reset synchronizer, so for one
core cycle and two to three ``cfg_clk`` cycles after the fall it still saw
the core running. It now takes a reset synchronizer on ``cfg_clk``
(``u_core_running_sync``) that the core reset synchronizer's output clears
at once and two ``cfg_clk`` flops release. The crossing's bound is the one
between the clocks, and the constraints of both modes give it its reason;
sign-off's crossing list names it as a reset crossing.

The result registers took ``core_sync_rst_n``, and ``reg_ack`` and
``reg_rdata`` took ``cfg_sync_rst_n``, as synchronous clears. Both nets are
outputs of reset synchronizers, which fall as soon as the reset pin does,
so a reset could reach some registers of a lane before an edge and others
after it. The result registers now take ``result_reset_n``, a copy of the
synchronized core reset re-timed by one flop beside them, and the whole
``cfg_clk`` side of the bridge takes ``cfg_reset_n``, re-timed the same way.
The lookup valid line took ``core_sync_rst_n`` as well; its clear moves
from stage 2 to stage 3 on ``core_reset_n``, which gives the same line cycle
for cycle. The interface specification now gives the edges: the result due
at the first ``core_clk`` edge that samples the reset still leaves, whole,
and the outputs are 0 from the next edge; ``reg_ack`` and ``reg_rdata``
likewise on ``cfg_clk``.

With one lane the top built its partitions with their default of two lanes
and connected their three event bits to its two, which dropped the scrub
bit, so scrub reads were neither counted nor reported. The six instances now
take the top's ``LANES``. The partition is still hardened once with two
lanes, and synthesis removes the parameter list of two lanes from the
netlist and stops on any other value; with the top's default set to one
lane it stopped with "a partition instance is given set_engine
#(.LANES(32'sh00000001), but the partition is hardened with two lanes".

Tests
-----

``core_reset`` begins with two trials on an idle block: a write of 0x5 to
``ERROR_ACTION`` and then a read of ``ID``, each raised at a ``cfg_clk`` edge
just after ``core_rst_n`` falls for 40 ns. ``reg_ack`` must stay 0 in the
reset and rise within 12 ``cfg_clk`` cycles of the release, and the access
must take effect. Later, with keys on both lanes in every cycle, the core
reset falls a quarter period after an edge; at the next edge each lane must
carry the whole result that the model gives, and every ``res*`` output must
be 0 from the edge after. ``cfg_reset`` holds an acknowledged read of
``ID`` over the edge that samples a register port reset, where ``reg_ack``
and ``reg_rdata`` must keep their values, and both must be 0 from the next
edge. ``scrub_status`` loads set 0, writes leaf 100 with one upset bit and
leaf 200 with two in one codeword, runs one scrub pass with no keys and
expects counts of 1 and 1 and the status words 0x80000064 and 0x800000C8;
``scrub`` ends with the same pass with two lanes, where each lane copy is
counted.

The bench builds with one lane where ``BENCH_ONE_LANE`` is defined (sign-off
refuses a bench that overrides a parameter of the top), and
``make bench-one-lane`` runs ten tests that way. ``updates``, ``errors`` and
``scrub`` are left out there, because they drive or read lane 1's tables.

Results
-------

``make bench-before-fixes`` builds the patched bench on revision 1.1's RTL
without the fixes, with two lanes and with one, and each test of a fix
fails there with its own message:

.. code-block:: text

   core_reset, two lanes: MISMATCH at 65.068 ns, core cycle 94: request raised in the core reset
       acknowledged 15.2 ns after it asserted, before the release
   core_reset, two lanes: MISMATCH at 5079.780 ns, core cycle 7362: lane 0 at the edge that samples
       the core reset: valid 0 hit 0 index 0 action 0 tag 0000, expected the result of key ...
   cfg_reset, two lanes: MISMATCH at 4265.498 ns, core cycle 6182: at the edge that samples the
       register port reset: ack 0 rdata 00000000, expected 1 and 50414331
   scrub_status, one lane: MISMATCH at 46275.929 ns, core cycle 67067: scrub pass: CORRECTED_COUNT 0,
       expected 1

Without the fixes the write then left ``ERROR_ACTION`` at 0xF and the read
of ``ID`` returned 0; at one lane ``FATAL_COUNT`` and both status registers
also read 0, and ``cases`` failed as well, because a row read of lane copy 1
never completed. With the fixes, all twelve runs of the bench pass
(``signoff run --only lock,design,bench,mutants``, 16 of 16 items), all ten
one-lane runs pass, and the write and the read were acknowledged 6 and 7
``cfg_clk`` edges after the release. The mutants of the same run are caught
29 of 30 over all modules and 20 of 20 in control logic; the survivor is
``row_corrector.sv:35`` of a partition's tree corrector, stuck at 0 in
``!uncorrectable``, which needs three upsets in one tree row as before
(``mutants-2.rst``). The draw holds one mutant of the new synchronizer,
``reset_sync.sv:10`` in ``u_register_bridge.u_core_running_sync`` with its
first stage stuck at 0, and ``both_resets`` catches it.

The twelve runs of the bench took 34 to 44 s of processor time together in
eight measurements on the shared machine, against sign-off's aim of 40 s;
the unpatched bench of revision 1.1 took 35 to 38 s beside them. The
``scrub`` run takes about half of it. One check of the bench was dropped: it
took a request raised less than 20 ns after a core reset fell for a fault
of the master, which the specification now calls a new request.

Not run here: gate-level simulation of the one-lane build, and the bench
under the four-state simulator, where the ``scrub`` run stops with "too
many changes in flight for one lookup" on revision 1.1's bench with and
without the fixes, while Verilator passes it.
