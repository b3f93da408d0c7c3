Pasiphae-ACL implementation plan
================================

Pasiphae-ACL is a two-lane range classifier for a switch ASIC, built on ASAP7
for a core clock of 1.45 GHz at the long-life grade. The top level
``pasiphae_acl`` holds six instances of one hardened partition ``set_engine``
(``u_set_0`` to ``u_set_5``), each with ten SRAM macros, and its own logic:
key ingress, the dependent match array, the result merge, the update and scrub
engine and the register bridge. What is seen at the ports and registers is in
``interface.rst``.

The RTL is frozen at commit ``3b288fe``. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and level
     - ``pasiphae_acl``
   * - Partition module and level
     - ``set_engine``, placed as ``u_set_0`` to ``u_set_5``
   * - Clocks
     - ``core_clk`` (689.6 ps), ``cfg_clk`` (5 ns)
   * - Modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``LANES``, lookup lanes, 1 to 2, built at 2

The top passes its ``LANES`` to the six partitions, which otherwise use the
same RTL with no parameter override. The set number of a partition is known
only to the top, which adds it to the index.

Size
----

The first estimate was 46,000 cells per partition and 29,000 of the top's
own, about 305,000 as placed in all. ``LANES`` stands at 2, the top of its
range, and the design is neither padded nor cut, so the sizes below are
those of the design itself.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - As placed and routed
   * - ``set_engine``, each copy
     - 30,414 cells, 6,777 of them registers
     - 56,851: 49,791 logic, 612 clock tree, 2,817 hold buffers, 3,631 taps
   * - ``pasiphae_acl``, own cells
     - 38,523
     - 87,528: 75,594 logic, 621 clock tree, 3,657 hold buffers, 7,656 taps
   * - Whole die
     - 221,007
     - 428,634 with the 60 macros, fill and decap left out

The estimate came before the first synthesis. The partition's logic came out
at two thirds of it. The top's own logic came out larger, because the
dependent array holds its 16 entries and their key copies in flops and every
column holds a register of each key lane (R5 in ``design_review.rst``). Both
levels nearly double from synthesis to routing: scan, the repeaters of the
spine's and the channels' long wires, the timing repairs, the clock trees and
the hold buffers, and the taps every 25 um of each row. The counts as placed
are those of ``make targets-cells`` on ``set_engine-route-3`` and
``pasiphae_acl-route-7`` (``runs/targets-4.rst``).

Top pipeline
------------

Edges are counted from the input register, which samples the key at edge 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work registered at that edge
   * - 0
     - Key, valid and tag in the input registers at the west end of the spine
   * - 1
     - Column-0 key register, feeding ``u_set_0`` and ``u_set_3``
   * - 2, 3
     - Column-1 and column-2 key registers, each one edge after the last
   * - 2 to 11
     - Partition edges 0 to 9 for column 0 (one edge later per column)
   * - 12
     - Column-0 merge: the dependent result with the results of sets 0 and 3
   * - 13
     - Column-1 hop register taking the running best, and the local best of
       sets 1 and 4
   * - 14
     - Column-1 merge, and the local best of sets 2 and 5
   * - 15
     - Column-2 hop register taking the running best
   * - 16
     - Column-2 merge
   * - 17
     - Output registers at the east end: default action on a miss, error
       action on an error

The key to result latency is 17 cycles against the limit of 22. A column
pitch is about 213 um of spine, which leaves no time for the compare in the
same cycle, so the running best crosses each cut of the spine into a hop
register and is merged one edge later. Each partition's result is first
reduced to the local best of its column's two sets. The keys reach column *c*
one edge after column *c* − 1 while the running best takes two edges per
column, so the local best of column *c* is held for *c* cycles and meets the
running best on the edge of its merge. One key bus and one result bus per
lane cross each cut of the spine.

The dependent array stands between columns 0 and 1, about 140 to 290 um east
of the input registers. The key takes a register of its own on the way at
edge 1 and is copied again beside the array at edge 2, once for each group of
four entries. The match compares 13-bit slices of every entry at edge 3 and
joins them at edge 4. The highest priority is selected from edge 6 to edge
11, with a register after each of the first two levels, because those levels
gather candidates from the whole array. Entry writes and the read address
from the update engine are registered once more inside the array. The tag and valid travel in a delay line
whose last three stages are column registers, and the default and error
actions reach the output registers through one register per column.

Partition pipeline
------------------

Edges are counted from the partition's input register. Each lane has its own
pipeline. Levels 1 and 2 are flops shared by both lanes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work registered at that edge
   * - 0
     - Key and valid at the partition boundary
   * - 1
     - Field select, level-1 compare and parity, giving *c1*
   * - 2
     - Level-2 node select: 224 separator bits and 7 parity bits out of 1,792
   * - 3
     - Level-2 compare and parity, giving *c2*; tree address register
   * - 4
     - Tree SRAM samples the address
   * - 5
     - Tree row read, syndromes of its four codewords
   * - 6
     - Correction and level-3 compare, giving *c3*; rule address register
   * - 7
     - Rule SRAM bank samples the address
   * - 8
     - Rule row read from both halves of the bank, syndromes
   * - 9
     - Correction, five range compares, hit, priority, action, leaf and error
       at the partition output registers

The address registers at edges 3 and 6 spend two cycles of the latency
budget, so that each SRAM is driven straight from a register and
the rule row is corrected and compared within two periods of its read.

A table operation takes a macro's slot in the address register's cycle: the
address register's input selects the lookup when the lookup is valid and reads
that macro, and the operation otherwise.

Partition interface
-------------------

All partition signals are in the ``core_clk`` domain, registered on both sides
of the boundary unless stated. Vectors are packed with lane 0 in the low bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered in the top
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains, stitched after synthesis (``scan_out`` is 0 in the RTL)
   * - ``key_valid``
     - in
     - LANES
     - Key present
   * - ``key_tuple``
     - in
     - 104 × LANES
     - Key
   * - ``res_hit``
     - out
     - LANES
     - Candidate hits (0 when the lookup gives an error)
   * - ``res_error``
     - out
     - LANES
     - Error candidate
   * - ``res_leaf``
     - out
     - 9 × LANES
     - Leaf of a hit, 0 otherwise
   * - ``res_priority``
     - out
     - 12 × LANES
     - Priority of a hit, 0 otherwise
   * - ``res_action``
     - out
     - 4 × LANES
     - Action of a hit, 0 otherwise
   * - ``config_write``
     - in
     - 1
     - One-cycle strobe: store ``config_select``, ``config_enable``
   * - ``config_select``
     - in
     - 3
     - Field code
   * - ``config_enable``
     - in
     - 1
     - Set enable
   * - ``config_flip``
     - in
     - 1
     - With ``config_write``: invert the stored parity bit
   * - ``cmd_valid``
     - in
     - 1
     - One-cycle strobe: a table command for this partition
   * - ``cmd_op``
     - in
     - 3
     - Operation code as in ``COMMAND``
   * - ``cmd_row``
     - in
     - 9
     - Row, leaf or separator number as in ``COMMAND``
   * - ``cmd_lane``
     - in
     - 1
     - Lane copy for row reads
   * - ``cmd_flip_a``, ``cmd_flip_b``
     - in
     - 9 each
     - [8] enable, [7:0] row bit position, as in ``INJECT``
   * - ``cmd_data``
     - in
     - 228
     - Payload (separator writes use bits 31:0)
   * - ``cmd_done``
     - out
     - 1
     - One-cycle pulse when the command is done
   * - ``read_valid``
     - out
     - 1
     - One of eight beats of a row read
   * - ``read_word``
     - out
     - 32
     - Row bits 32 × *w* + 31 to 32 × *w* on beat *w*; 0 when not valid
   * - ``scrub_valid``
     - in
     - 1
     - One-cycle strobe: scrub a row on every lane copy
   * - ``scrub_tree``
     - in
     - 1
     - 1 for a tree row, 0 for a rule leaf
   * - ``scrub_row``
     - in
     - 9
     - Row or leaf
   * - ``scrub_done``
     - out
     - 1
     - One-cycle pulse when the scrub row is done
   * - ``event_corrected``
     - out
     - LANES + 1
     - Lookup of lane *k* had a corrected row (bit *k*); scrub read of one
       copy was corrected (bit LANES)
   * - ``event_fatal``
     - out
     - LANES + 1
     - Lookup of lane *k* gave an error candidate; scrub read of one copy was
       uncorrectable
   * - ``event_table``
     - out
     - 3
     - Table code of the reported event, as in ``FATAL_STATUS``
   * - ``event_lane``
     - out
     - 1
     - Lane of the reported event
   * - ``event_row``
     - out
     - 9
     - Row of the reported event

The reported event is the first fatal one in the order lane 0, lane 1,
scrub, and with no fatal event the first corrected one in the same order.
Lookup events are given with the result at edge 9. The partition holds one
command in its own buffer, copied from the top at ``cmd_valid``. The top
tracks each set's busy state itself: it sets it when it sends a command and
clears it at ``cmd_done``, and never sends a command to a set that is busy.
A scrub row is taken only when no command is held; a command that arrives
during a scrub row waits for it. A scrub of a disabled set is done at once
without reading.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``cfg_clk``
     - Notes
   * - ``func``
     - 689.6 ps
     - 5 ns
     - Asynchronous to each other, ``scan_en`` is 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` is 1, each chain on one clock

Each reset is synchronized in its own domain by a reset synchronizer behind a
wrapper. Every other flop has a synchronous reset or none, because the ASAP7
scan flops have no asynchronous reset. A synchronizer's output falls as soon
as its reset pin does, so it is first re-timed by one register on its own
clock (``core_reset_n``, ``cfg_reset_n``), and the other registers take their
reset from that copy or from a later one. The result output registers take
a copy of their own (``result_reset_n``), placed beside them at the east
edge, and the register port's ``reg_ack`` and ``reg_rdata`` take
``cfg_reset_n``, so each of them loads either its whole new value or 0 at an
edge. The partitions receive the core reset from a further register in the
top (``column_rst_n``). The lookup valid line is held clear from its third
stage by ``core_reset_n``, and its first two stages have no reset.

The register bridge keeps a four-phase handshake between its ``cfg_clk``
side and its ``core_clk`` side, each with a two-flop synchronizer. Its
``cfg_clk`` state machine takes ``cfg_reset_n``, so it enters and leaves
reset one ``cfg_clk`` cycle after the ``cfg_clk`` reset synchronizer. That
side learns of the core reset through a reset synchronizer of its own on
``cfg_clk``, which the output of the core reset synchronizer clears at once.
That output falls at any point of a ``cfg_clk`` period, so it is re-timed by
one register (``running_sample``) beside one that samples ``reg_req``
(``request_sample``), and the state machine acts on the two samples a cycle
later. A request is thus judged by the edge that sampled it. The bridge then
drops its request, completes or holds its acknowledge, and takes no new
request until the core domain has left reset, as ``interface.rst`` states.

Floorplan
---------

The partition is 200.88 x 146.88 um, placed in R0 with its pins on the south
edge. Each lane's four rule macros stand along the north edge, lane 0 in the
west half, with the two halves of each bank facing each other across a shared
pin channel. The tree macros stand in the south-west and south-east corners,
pins facing inward, and the pins lie on the south edge between them.

The outline is sized for the specification's 66% utilization at RTL freeze.
The cells, taps and macros of the frozen netlist fill 19,370 um2 at the
floorplan, which needs a core of at least 29,349 um2. The outline's width
steps by 0.432 um, a multiple of the site width and of the M4 and M5 pitches,
and its height by 2.16 um, a multiple of the row height and the M4 pitch, on
which the rule banks stand. The width gives way, because only the four pin
channels have width to spare: at 203.04 um they were 17.12 um wide, against
the 16 um that 14 um of rows and the macro halos need. One height step would
instead take 2.16 um from every column of logic and already passes the target
(66.24%). At 200.88 um the floorplan reads 65.96%, the channels are 16.58 um,
and one width step less would read 66.11%. Placement and repair add about 5
points (71.34% placed, 73.08% routed, ``set_engine-route-4``).

The top is 623.7 x 358.6 um. ``u_set_0`` to ``u_set_2`` stand north of a
64.8 um spine in R0 and ``u_set_3`` to ``u_set_5`` south of it in MX, with
10.51 um channels. The spine is sized from the nets that cross it, which is
taller than the first estimate of 40 um, and the die is 1.74:1. Keys enter on
the west edge and results leave on the east edge, both at the spine. The
update engine starts the command bus and ends the read return at column 0, so
the register port, ``core_clk`` and ``core_rst_n`` come up the west channel.
The derivations are in ``plan_floorplan.rst`` (spine, bumps and power grid)
and ``plan_budgets.rst`` (partition port budgets).

Clock tree
----------

``core_clk`` enters the partition on its south edge and is buffered to
every register and clock gate by one tree, with at most 20 ps of skew and
clock-pin slews within the 40 ps limit. Every net from the root down to the
last buffer ahead of the leaf clusters is a trunk, routed on M5 and M6 alone.
The trunks carry a rule of twice the width and spacing, but the kit's width
tables for M5 and M6 hold no width of twice the default, so the router draws
them at the default width (``runs/set_engine-trunk-1.rst``). The nine clock gates are sized up to
``ICGx2`` so that their outputs meet the slew limit.

Every pin on a clock path, the tree's own buffers included, stays within the
SDC's 40 ps clock-path limit, and not only the registers' clock pins, whose
slew is all that the tree builder aims at. At the end of each level's layout
a repair stage on the routed database has OpenROAD extract the routes with
the kit's rules and the platform's via resistance, as sign-off's parasitics
are made, lets the static timer read the slews, and edits the tree where a
pin comes within 1 ps of the limit: a buffer whose own slew decides it is
sized up; where the wire decides it, the tree buffer at the wire's end
moves 30% of the way toward its driver if its own loads read 25 ps or
less, which keeps the length of wire in the tree and so its delay, and any
other load gets a repeater halfway along. In the partition the roots of two
gated trees fed buffers 65 and 68 um away, whose inputs read 39.1 and
42.4 ps at SS with loads of their own at 21 ps; moved, they left the
slowest pin on a clock path at 38.4 ps, and the view's late insertion delay
moved from 217.1 to 218.0 ps (``set_engine-route-4``). A repeater there
would have delayed the registers behind it and raised that delay to
233.3 ps, which the top then matches by delaying its own registers. At the
top two long wires of the ``cfg_clk`` tree, into buffers whose own loads
read 29 and 40 ps, got repeaters (``pasiphae_acl-route-10``). A trunk net
that the stage's routing takes off the trunk layers is routed again without
the spacing rule. The project's slew check reads every pin of both levels
in both modes at each corner (``make targets-slew``).

The SRAM clock pins are not sinks of that tree. Each macro is fed by a short
chain of buffers from a trunk net whose arrival puts its clock pin a planned
advance ahead of the mean register arrival. A register launches the address,
write enable and write data straight into the macro, so the macro's hold of
50 ps is met only if its clock comes early enough. The advance is derived at FF,
where hold is checked, and set in the tree at SS, where the tree's delay is
about 1.6 times that at FF (mean register arrival 227 ps at SS, 142 ps at
FF).

.. list-table:: SRAM clock advance
   :header-rows: 1

   * - Term
     - Time (ps)
   * - SRAM hold time, every input pin (typical view, not derated)
     - 50
   * - Hold uncertainty
     - 8
   * - Skew allowed between a launching register and the macro at FF
     - 10
   * - Less the fastest launch: scan flop clock to output at FF, early derate
     - −30
   * - Advance needed at FF
     - 38
   * - Advance set at SS (38 × 1.6)
     - 60

The advance costs no path its margin. A read launched at the macro's early
clock has 218 × 1.177 = 257 ps of clock to output at SS and gains the advance
on its way to the syndrome registers, which had 19 ps of slack with ideal
clocks at placement. On the input side the register's clock to output (about
90 ps at SS), the macro's 50 ps setup and the 20 ps uncertainty leave over
500 ps of the period.

The advance is realized from the trunk nets that lie within 160 um of each
macro, two macros at most to a net, so the achieved figure varies from macro
to macro. In the routed partition it is −8.2 to 93.0 ps at SS and −5.5 to
57.6 ps at FF. Inputs of the macros whose advance came out short are covered
by hold buffers, which the hold repair adds with an 8 ps margin.

At the top, ``core_clk`` and ``cfg_clk`` come up the west channel from the
south edge, buffered on the channel's rows, and each gets a tree with its
trunks on M6 and M7 under the same rule, which M7's width table does not
allow either. The partitions' clock
pins are not sinks of the ``core_clk`` tree. The tree builder balanced each
partition by an insertion delay between the early and the late one of its
timing view, which left the partitions' registers about 110 ps behind the
top's at SS. Each partition is fed instead by a chain of buffers of its own
from the root's output, a buffer every 50 um along the middle of the spine,
and the top's register tree is delayed behind the root by as many buffers as
bring the mean arrival of its registers to that of the partitions' registers
(the pin arrival plus the view's late insertion delay of about 225 ps at
SS).

.. list-table:: Top clock arrival at SS (``pasiphae_acl-route-1``)
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - Top registers, mean
     - 429
   * - Partition clock pins, by column
     - 167 to 262
   * - Partition registers, pin plus insertion delay, mean
     - 438

Scan
----

Every flop but the stages of the synchronizers and reset synchronizers is a
scan flop. The partition has four chains on ``core_clk``, which the top
strings through the three partitions of each row, so the top's ports
``scan_in[7:0]`` and ``scan_out[7:0]`` carry eight ``core_clk`` chains. The
top's own ``core_clk`` flops are threaded into these chains beside each
partition: into the stretch of spine ahead of a partition's chain input, and
after the last partition of a row, so that a top flop drives every chain
output and no link runs further than about one column. The ``cfg_clk`` flops
of the register bridge form a ninth chain on ports of their own,
``scan_in_cfg`` and ``scan_out_cfg``, which the layout adds. The ASAP7 scan
flop has only an inverted output, so a chain inverts once for each of its
flops.

.. list-table:: Chains (``pasiphae_acl-route-1``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Shift time at 100 MHz
   * - 8, through three partitions
     - ``core_clk``
     - about 6,500 (3 x 1,694 in the partitions, about 1,400 in the top)
     - 65 us
   * - 1
     - ``cfg_clk``
     - 85
     - 0.9 us

The chain count is set by the partition's four chains and the two rows of
partitions, which keeps the top's port count at 18. At the 10 ns shift clock
of mode ``shift`` a load and unload of the longest chain takes 65 us, so a
test of 1,000 patterns shifts for about 65 ms. Shift paths are timed in mode
``shift`` and get their hold repair with the enable left free in the layout.
