Design review
=============

The table lists faults found in the plan by working concrete cases through it
against the requirements: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Cases B1 to B5 were found later in the same way, and B6 in a layout run. Each
row gives the failing case found in the plan, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case in the plan
     - Severity
     - Fix
     - Test or run
   * - R1
     - Both lanes carry a key every cycle, so no SRAM slot is ever free. A
       committed rule row is never written, ``reg_ack`` stays low and every
       later access waits behind it. Scrub stops.
     - High
     - Table commands and row reads are posted. The port acknowledges once
       the command is held for its set, and a busy bit shows completion. A
       slot is counted at each macro's own stage, and a lookup that reads
       the other rule bank leaves a slot. The integration notes give the
       idle rate that updates and scrub need.
     - Bench run ``test=updates``: rows committed under full traffic in
       the bank that no lookup reads and in the one that every lookup
       reads, a tree row waiting for a slot, and a set disabled, rewritten
       and enabled again under full traffic
   * - R2
     - A register transfer held on the core side for an unbounded time
       completes after a ``cfg_rst_n`` pulse and acknowledges a later
       request that it never executed.
     - High
     - Every access completes in a bounded number of core cycles. Either
       reset clears the handshake, and the minimum reset length of 40 ns is
       derived from that bound and the synchronizers.
     - Bench runs ``test=core_reset``, ``test=cfg_reset`` and
       ``test=both_resets``: each reset alone in mid-traffic and in each
       cycle of a transfer, both together, and an access in the first cycle
       after each reset; ``test=random`` from a random start
   * - R3
     - An upset in a level-2 separator sends keys one node too low and they
       miss with the default action. Nothing is counted and scrub never
       reads flops, so the fault stays. A flipped mask bit in a dependent
       entry widens it.
     - Medium
     - One parity bit per separator and per field of each dependent entry,
       checked on every lookup. A parity error gives the counted error
       result, which wins the merge.
     - Bench run ``test=errors``: parity injected into a separator and a
       dependent entry through ``INJECT``
   * - R4
     - Padding a partly filled set with all-ones separators sends a key whose
       field is all ones to an invalid padding leaf, so the last real rule
       misses.
     - Medium
     - Real rules stand at leaves 512 − *n* to 511, and padding below them
       has lower bound 0 and an invalid row.
     - Bench run ``test=padding`` and the model's cases
       (``tests/cases``): all-ones and all-zeros fields against a partly
       filled set and an empty set
   * - R5
     - Per-partition key copies driven from the west end need about 1,215
       east-west nets beside column 0, over the spine's capacity, and the
       copy for ``u_set_2`` spends most of a period in wire.
     - High
     - One key bus per lane with a register at each column, and a running
       best result moving east with a register per column. The spine is
       sized from the nets that cross it.
     - Top layout runs ``pasiphae_acl-route-1`` to ``-route-6``: the
       spine stages meet timing after routing, and flat timing across the
       hierarchy meets in both modes (``targets-4``). Global route reported
       620 congested places with a via stack from every rail to M7 under
       every strap (``-route-4``), 42 with the rails joined to M3 shunts and
       the shunts to M7 through M4 ties (``-route-5``), 27 on the 66%
       outline with setup repaired against mode func's constants
       (``-route-6``), 102 on release 1.0's final layout (``-route-7``),
       239 on revision 1.1.2's (``-route-9``) and 84 on revision 1.1.3's
       (``-route-10``), each a
       few tracks over its capacity less the 25% reserve and none over its
       tracks, which detailed routing finishes with no violation. They are
       the spine's own east-west wiring and stay open in
       ``signoff/pending``
   * - R6
     - The planned partition cell area gives 69.6% utilization on a
       29,400 um² partition, over the 66% at RTL freeze.
     - Medium
     - The partition is sized from the frozen netlist for 66%, the narrowest
       outline on its 0.432 um grid at or under it.
     - The utilization checks of ``make check`` and ``make targets``, which
       fail a floorplan over 66% or one whose outline one step narrower
       would still meet it (65.26% on the first outline, ``targets-1``):
       65.96% at the floorplan (``set_engine-route-2``, ``targets-4``)
   * - B1
     - A core reset alone, after a commit was acknowledged and while the
       master holds ``reg_req`` at 1, clears the bridge, which then takes the
       held request as a new one and commits again from cleared staging
       registers.
     - High
     - The register port keeps its phase across a core reset. An unfinished
       access is acknowledged with read data 0 and never executed after the
       reset, and the core side waits for the request to fall before taking
       another.
     - Bench run ``test=cases``: a core reset while ``reg_req`` stays high
       after an acknowledged commit
   * - B2
     - Inserting a rule into a live set moves its neighbour to another leaf.
       Either write order lets keys reach a leaf that no longer holds their
       rule, and a lookup that read the old tree row can read a rewritten
       rule row.
     - High
     - The specification gives the write order for insertion and removal. A
       tree row or separator write reports done only after every lookup that
       read the old contents has passed its rule read.
     - Bench run ``test=cases``: a live set changed in that order under
       traffic, with every result checked
   * - B3
     - Clock cells at SS get only the 5% OCV derate, not the 7% aging, so a
       launch clock path reads about 11 ps optimistic over 150 ps.
     - Medium
     - At SS the late derate of 1.1235 applies to clock cells as well as data
       cells.
     - The set-up script and the SDC derates, read by the sign-off ``sdc``
       check
   * - B4
     - An upset in a set's field code or enable bit makes the set walk the
       wrong field or stop matching, silently. A dependent parity error has
       no defined result, and checking only matching entries hides an error
       that stops a match.
     - Medium
     - The set configuration carries parity, and a parity error there, or
       in any dependent entry whether valid or matching or not, gives the
       counted error result for every lookup.
     - Bench run ``test=errors``: configuration parity and a dependent parity
       error on an entry that does not match
   * - B5
     - A second command to a busy set, after the first was acknowledged as
       queued, has no defined outcome, and shared staging registers could
       mix two rows into one with valid ECC.
     - Medium
     - Each set holds its command and a copy of the payload. A command to a
       busy set is acknowledged, refused with a sticky error bit, and leaves
       the pending command unchanged.
     - Bench run ``test=cases``: a second command to a busy set
   * - B6
     - The plan routes every clock trunk at twice the width and spacing on
       its two layers, but the kit's width tables for M5 to M7 hold no such
       width. The router draws the trunks at the default width and, where
       the upper layer is full beside a clock gate's pin, leaves trunk wire
       on M3 and M4 (0.24 um on ``set_engine-route-1``).
     - Low
     - None taken. Without the rule the trunks stayed on their layers at
       every router seed tried, but the rebuilt tree missed the 40 ps clock
       transition limit at one buffer by 0.77 ps. The plan states that the
       trunks are default-width wire.
     - The trunk check of ``make targets`` on both levels: 100% on
       ``set_engine-route-2`` and ``pasiphae_acl-route-6`` (``targets-4``),
       with the trials in ``set_engine-trunk-1``
