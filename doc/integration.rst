Pasiphae-ACL integration notes
==============================

``pasiphae_acl`` is a hard block of the switch ASIC, placed four times, once
for each packet pipe. Each copy takes two keys per ``core_clk`` cycle from the
parser beside its west edge and returns two results per cycle on its east
edge, 17 cycles after their keys (the forwarding pipe reserves 22), to the
action stage across the die. A copy holds six partitions ``set_engine`` with
60 SRAM macros, its own clock trees from its two clock pins, its own reset
synchronizers and a power grid up to M9 with its bump sites. It holds 437,223
cells as placed besides the macros, with fill and decap left out
(``targets-7``). It is built on ASAP7 for 1.45 GHz on the long-life views
(*Timing budgets and long-life views*).

These notes are of revision 1.1.3, whose partition and top are both laid out
anew. Measured figures are those of the final layouts, ``set_engine-route-4``
for the partition and ``pasiphae_acl-route-10`` for the top, and each names
its run. The partition's figures come from its whole sign-off run
(``set_engine-signoff-1``), and the top's from its whole sign-off run
(``pasiphae_acl-signoff-7``) and the checks of ``targets-7``. Figures still
marked ``release-1.0`` were measured on release 1.0's layouts, which have
the same outline, pins, grid, bumps and clock root, and have not been
measured again.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (``pasiphae_acl-route-7``)
   * - Die, origin at the south-west corner
     - 623.700 x 358.560 um (223,634 um²)
   * - Partition
     - 200.880 x 146.880 um
   * - Column pitch
     - 211.392 um
   * - Channels between partitions
     - 10.512 um
   * - Spine
     - y = 146.88 to 211.68 um
   * - West channel, where the south pins come in
     - x = 200.880 to 211.392 um, centre line at x = 206.136 um

``u_set_0`` to ``u_set_2`` stand north of the spine in R0 and ``u_set_3`` to
``u_set_5`` south of it in MX, west to east. The block is delivered in R0.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the block
   * - M1, M2
     - Cell rails of both nets over the whole die, M2 signals
   * - M2 to M6
     - Signals of the partitions and the top, the partitions' own supply
       straps on M5 and M6
   * - M7
     - The top's north-south signals over the partitions, and supply straps
   * - M8, M9
     - Supply straps over the whole die, no signals

The chip may route nothing over the block. The block's signals use M2 to M7,
and its grid covers the whole die on M7, M8 and M9, the top of the kit's metal
stack. Above M9 there are only the bump sites, where the chip's bumps land
on the block's M9 straps. Chip wiring runs around each copy and meets it at
its pins.

.. list-table:: Pins (``pasiphae_acl-route-7``)
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layers
   * - ``key0_*``, ``key1_*``
     - west
     - y = 159.872 to 205.728 um
     - M4, M6
   * - ``scan_en``, ``scan_in[7:0]``
     - west
     - y = 148.896 to 209.664 um
     - M4, M6
   * - ``res0_*``, ``res1_*``
     - east
     - y = 159.264 to 189.024 um
     - M4, M6
   * - ``scan_out[7:0]``
     - east
     - y = 148.864 to 209.664 um
     - M4, M6
   * - ``reg_*``, ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``,
       ``scan_in_cfg``, ``scan_out_cfg``
     - south
     - west channel, x = 201.408 to 210.816 um, none within 1.5 um of its
       centre line
     - M3, M5
   * - ``VDD``, ``VSS``
     -
     - M9 straps over the whole die, fed at the bump sites
     - M9

The block has 418 signal ports and 420 pins with the two supplies. The
positions are those of the pin shapes in the block's abstract, along the
edge from the south-west corner. The final layout keeps every pin where the
sixth layout had it.

Power
-----

.. list-table:: Grid above the cells
   :header-rows: 1

   * - Layer
     - Straps
     - Pitch of a VDD and VSS pair
   * - M7
     - 0.544 um, 0.256 um apart, north-south, with a pair on each
       partition's centre line and on each channel's, and a strap of each
       net within 1.6 um of the west and the east edge
     - column pitch / 19, 11.126 um
   * - M8
     - 1.8 um, 1.2 um apart, east-west
     - 6.0 um
   * - M9
     - 1.8 um, 1.136 um apart, north-south
     - column pitch / 36, 5.872 um
   * - Bumps
     - 16 um pads, VDD and VSS on a checkerboard, VDD where column plus
       row, counted from 0 at the south-west corner, is even
     - 24 x 14 cells of 25.988 x 25.611 um, 168 per net

Sign-off feeds each net with an ideal supply at the M9 points under its bump
sites, 4,088 points for VDD and 4,032 for VSS. The grid script writes them to
``signoff/pasiphae_acl.bumps.toml``, which is the bump map that the chip's
bumps must follow.

Currents are the workload's power from sign-off's power check (bench run
``test=workload``, mode ``func``, TT) over VDD = 0.7 V, and flow in each
rail.

.. list-table:: Currents (``pasiphae_acl-signoff-7``)
   :header-rows: 1

   * - Part
     - Power
     - Current in each rail
   * - Block
     - 600.8 mW
     - 858.2 mA, 5.11 mA a bump on average over 168 bumps
   * - Each partition
     - 92.0 mW
     - 131.4 mA over 34 M6 supply pins
   * - The top's own logic
     - 48.7 mW
     - 69.5 mA
   * - Four copies
     - 2,403.0 mW
     - 3.43 A

The activity comes from a run without cell delays, so glitch power is left
out, and the SRAM power is that of the macro models (see Estimates and open
items).

The static drop limit of 2% a rail is divided between the levels, whose
drops add. Sign-off measures each level's drop from ideal supplies, the
partition's at its M6 pins and the top's at the bump sites.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Partition
     - 0.6%
     - 0.193% (1.35 mV)
     - 0.179% (1.25 mV)
     - ``set_engine-signoff-1``
   * - Top
     - 1.4%
     - 1.273% (8.91 mV at ``u_set_2``)
     - 1.294% (9.06 mV at ``u_set_0``)
     - ``pasiphae_acl-signoff-7``
   * - Both added
     - 2%
     - 1.466%
     - 1.473%
     -

The top meets its share on both rails. The worst places are the partitions'
feed points, in ``u_set_2`` on VDD and in ``u_set_0`` at x = 100.4 um,
y = 284.3 um on VSS, and no cell connection of the top lies over 1.4%. At the
west end of the spine the sixth layout read 2.89% (20.2 mV) on VSS among the
key input registers and their hold buffers, where the first M7 strap of VSS
stood 11.8 um in from the edge (``pasiphae_acl-signoff-4``). The grid since
has a VSS strap at x = 0.7 um beside the VDD strap at 1.5 um, and on release
1.0's final layout the worst VSS drop there was 1.021% (7.14 mV at
``hold57211``, x = 6.7 um, y = 190.1 um, ``release-1.0``).

The shares take the whole 2% from the bump site to the cell, so by
allocation the chip's bumps, package and any grid above M9 get none of it
and count against the chip's own supply budget. Where the chip must hold 2%
from its own supply instead, its grid above the bumps may add at most what
the block leaves, 0.534% (3.7 mV) on VDD and 0.527% (3.7 mV) on VSS on the
final layouts (``targets-7``).

Clocks
------

Each clock pin drives one root buffer at the south end of the west channel,
where the block's own tree starts. The chip delivers each clock to its pin
as a single sink and does not balance into the block. In mode ``func`` the
two clocks are asynchronous, and in mode ``shift`` both come from the tester.

.. list-table:: What the chip delivers at the pins
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``cfg_clk``
   * - Period, mode ``func``
     - 689.6 ps (1.45 GHz)
     - 5 ns (200 MHz), asynchronous to ``core_clk``
   * - Period, mode ``shift``
     - 10 ns
     - 10 ns, in phase with ``core_clk``
   * - Duty cycle
     - 50%, with 208.5 ps of pulse-width slack at SS
     - 50%
   * - Uncertainty in the block's timing, setup and hold
     - 20 ps, 8 ps
     - 20 ps, 8 ps
   * - Load of the pin at SS
     - 1.9 to 2.4 fF
     - 5.0 to 5.5 fF
   * - Transition at the pin, 40 ps at most
     - as from a ``BUFx4_ASAP7_75t_R``, 17 to 19 ps at SS
     - as from a ``BUFx4_ASAP7_75t_R``, 29 to 31 ps at SS

The uncertainty must cover the jitter of the chip's source and tree, because
the block's timing has no other allowance for it. The pin figures are from
sign-off's path reports of the release run (``release-1.0``).

.. list-table:: Insertion delay in ps, mean (range) (``pasiphae_acl-signoff-7``)
   :header-rows: 1

   * - Corner
     - ``core_clk``, over 11,122 registers
     - ``cfg_clk``, over 94 registers
   * - SS
     - 451.9 (441.5 to 457.8)
     - 195.8 (195.5 to 196.2)
   * - TT
     - 344.6 (337.3 to 349.9)
     - 149.0 (148.7 to 149.5)
   * - FF
     - 296.5 (289.9 to 301.8)
     - 127.3 (126.8 to 127.7)

The registers are the top's own, with the partitions and macros left out.
Each register's arrival is taken midway between its early and late arrival,
as sign-off measures it.

The port budgets count from the mean clock arrival at the top's own
registers. The SDC picks, in each session and at each corner, the register
whose arrival is nearest that mean, and the delays of every port count from
its clock. A chip register whose clock arrives at the same moment as that
reference sees the budgets below unchanged. Skew between them adds to one
side of a budget and takes the same from the other, so the chip's tree
balances the parser's and the action stage's registers to the reference
arrival, which means driving the block's pin earlier than those registers by
the table's mean.

The sessions differ in their parasitics, so they read the mean differently.

.. list-table:: Reference arrival in ps
   :header-rows: 1

   * - Session
     - ``core_clk`` at SS
     - ``core_clk`` at FF
     - ``cfg_clk`` at SS
     - ``cfg_clk`` at FF
   * - Sign-off, its own extraction (``pasiphae_acl-signoff-7``)
     - 451.9, ``lookup_tag[5][24]``
     - 296.5
     - 195.8
     - 127.3
   * - Flat timing, the layout's extraction (``targets-7``)
     - 446.9, ``ingress_valid[1]`` at 402.0 early and 491.8 late
     - 291.5, ``column_key_tuple[0][125]`` at 272.0 early and 311.0 late
     - 190.4
     - 122.9

The budgets are signed off against sign-off's reference, and the margins in
Port budgets are sign-off's. Flat timing reads the ``core_clk`` mean 5.0 ps
earlier at SS and at FF, and a chip-level session that times the block flat
from the hand-off netlist and parasitics reads the flat figures. The
partitions' clock pins are fed by buffer chains of their own, and the top's
register tree is delayed so that its registers meet the partitions'
registers on average (*Pasiphae-ACL implementation plan*, Clock tree).

Timing
------

Sign-off's worst slack of the whole block, with the partitions timed from
their views:

.. list-table:: Worst slack in ps (``pasiphae_acl-signoff-7``)
   :header-rows: 1

   * - Mode, corner
     - Setup and recovery
     - Hold
   * - ``func`` SS
     - +15.3 (``column_rst_n[1]`` to ``u_set_4/rst_n``)
     - +29.6
   * - ``func`` TT
     - +171.4
     - +18.7
   * - ``func`` FF
     - +209.7
     - +9.3 (``key0_tuple[15]`` to ``ingress_tuple[15]``)
   * - ``shift`` SS
     - +275.6 (recovery at ``cfg_rst_n``)
     - +29.6
   * - ``shift`` TT
     - +418.6
     - +18.7
   * - ``shift`` FF
     - +486.5
     - +9.3

The partition alone meets setup by 21.5 ps at SS and hold by 9.2 ps at FF
in mode ``func`` (``set_engine-signoff-1``). Flat timing of the top with the
six partition netlists and the layout's extraction meets setup by 16.1 ps at
SS (in ``u_set_4``) and hold by 9.2 ps at FF (in every partition copy) in
mode ``func``, and setup by 271.5 ps at SS and hold by 9.2 ps at FF in mode
``shift``, with no failing endpoint (``targets-7``). The core reset
synchronizer's output reaches the register bridge's ``cfg_clk`` reset
synchronizer with 636.4 ps of recovery slack at SS against its bound of one
core period.

Port budgets
------------

Every input is driven as by a ``BUFx4_ASAP7_75t_R`` and every output carries
4 fF, with 70 ps the largest transition on any data pin. Delays count from
the reference arrival of the port's clock. The margins are sign-off's worst
setup slack at SS and hold slack at FF in mode ``func``
(``pasiphae_acl-signoff-7``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ps)
     - Output delay, min and max (ps)
     - Setup margin at SS
     - Hold margin at FF
   * - ``key*_valid``, ``key*_tuple``, ``key*_tag``
     - ``core_clk``
     - 0, 250
     -
     - +79.9 ps (``key1_valid``)
     - +9.3 ps (``key0_tuple[15]``)
   * - ``res*_valid``, ``res*_hit``, ``res*_index``, ``res*_action``,
       ``res*_tag``
     - ``core_clk``
     -
     - 0, 345
     - +136.3 ps (``res0_tag[10]``)
     - +46.0 ps (``res1_index[6]``)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 0, 2250
     -
     - +1,798.3 ps
     - +166.7 ps
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 0, 2250
     - +1,972.8 ps
     - +219.4 ps
   * - ``scan_in``
     - ``core_clk``
     - 0, 250
     -
     - +101.7 ps
     - +18.0 ps
   * - ``scan_en``
     - ``core_clk``
     - 0, 250
     -
     - not timed
     - not timed
   * - ``scan_out``
     - ``core_clk``
     -
     - 0, 345
     - +88.6 ps (``scan_out[0]``)
     - +59.4 ps
   * - ``scan_in_cfg``, ``scan_out_cfg``
     - ``cfg_clk``
     - 0, 250
     - 0, 345
     - over 3.9 ns
     - +159.7 ps
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - 689.6 at most to the synchronizers, hold not checked
     -
     - recovery +309.3 ps and +275.6 ps
     -

The scan ports keep these budgets in mode ``shift``. ``scan_en`` is a
constant in each mode, 0 in ``func`` and 1 in ``shift``, so sign-off times
no path from it.
The partitions' own budgets (240 ps in, 300 ps out) are internal to the
block (*Timing budgets and long-life views*, Partition port budgets).

The parser must present a key, its valid and its tag on each lane from
registers on ``core_clk``, so that every bit reaches its pin at most 250 ps
after the reference edge at SS and changes no earlier than that edge at FF,
and must drive each pin as strongly as a ``BUFx4_ASAP7_75t_R``. The key
inputs' hold margin is small, so a parser clock that arrives ahead of the
reference must be covered by the parser's own shortest path. Keys are taken
on both lanes in every cycle with no back-pressure, and each gives exactly
one result (*Pasiphae-ACL interface specification*, Lookup). The parser must
also leave free slots for table work (see Updates and scrub).

The action stage must take two results in every cycle, since the block holds
none back. Its path from each pin, wire, buffers and its register's setup
together, may take 345 ps to the next edge at the reference, and the path's
shortest delay must cover its register's hold time. Each pin drives at most
4 fF, so the chip's first buffer stands next to the pin.
Bit 12 of ``res*_index`` is always 0, because the highest index is 3087.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous in
assertion, and each is released inside the block by a reset synchronizer of
its own domain, so the chip may release them at any time against either
clock. Each must be held low for at least 40 ns, and they may overlap in
either order. A core reset alone clears the core domain and drops lookups in
flight while the register port keeps its phase. A ``cfg_rst_n`` pulse alone
clears the port's handshake and leaves lookups and tables untouched. The
exact outcome of each, what the register master must do with ``reg_req``
during a ``cfg_rst_n`` pulse and the edge from which the port samples a
request after each are given in *Pasiphae-ACL interface specification*,
sections Resets and Register port.

Scan
----

The block has eight ``core_clk`` chains and one ``cfg_clk`` chain. Each
``core_clk`` chain starts among the top's own flops beside its row's first
partition, runs through one chain of each of the three partitions of its row,
west to east, and ends among the top's flops at the east end. The ten stages
of the top's five synchronizers are on no chain. A chain that is listed as
inverting gives the complement of the bit shifted in.

.. list-table:: Chains of the final netlists
   :header-rows: 1

   * - Chain
     - Ports
     - Through
     - Flops (the top's own)
     - Inverting
   * - 0 to 3
     - ``scan_in[k]`` to ``scan_out[k]``
     - chain *k* of ``u_set_0``, ``u_set_1``, ``u_set_2``
     - 6,501 (1,419), 6,501 (1,419), 6,501 (1,419), 6,507 (1,422)
     - every chain
   * - 4 to 7
     - ``scan_in[k]`` to ``scan_out[k]``
     - chain *k* − 4 of ``u_set_3``, ``u_set_4``, ``u_set_5``
     - 6,441 (1,359), 6,441 (1,359), 6,441 (1,359), 6,447 (1,362)
     - every chain
   * - ``cfg_clk``
     - ``scan_in_cfg`` to ``scan_out_cfg``
     - the register bridge's ``cfg_clk`` side and ``cfg_reset_n``
     - 88
     - no

The chains were traced on the final netlists of ``pasiphae_acl-route-10`` and
``set_engine-route-4`` by the chain trace of the scan shift check
(``scripts/scan_chains.py``), and the shift simulation moved a pattern
through all nine chains with no wrong bit (``targets-7``). Each partition
chain holds 1,694 flops, and 1,695 in chain 3, which inverts. The top holds
11,206 scan flops of its own.

The chains shift with ``scan_en`` at 1, which also opens the clock gates, and
both clocks at 10 ns (100 MHz). A load of the longest chain takes 6,507
cycles, 65.1 us, with the unload of the pattern before in the same shift,
and the ``cfg_clk`` chain shifts its 88 flops within that time. A test of
1,000 patterns shifts for about 65 ms. ``scan_en`` is held at 0 in
functional mode.

Updates and scrub
-----------------

Lookups never wait for table work, so table commands and scrub use only the
SRAM slots that lookups leave free (*Pasiphae-ACL interface specification*,
Table commands and Scrub). A row operation takes one slot on each lane copy
that it touches. A rule row gets a slot in a cycle in which the lane has no
key or its key reads the other rule bank, and a tree row only in a cycle
without a key on that lane. A set executes one operation at a time, writes
both lane copies together and scrubs them in turn, and one key-free cycle
serves all six sets. Separator, configuration and dependent-entry writes take
no slot.

Each lane must therefore be given, every second, at least as many free slots
as there are row writes plus 576 times the scrub passes, plus one for each
corrected copy that scrub writes back. Tree-row writes and 64 of the slots of
every pass must be cycles with no key on that lane.

The bench runs ``test=updates`` and ``test=scrub`` measure the cases below
(``mutants-2``). The bench of both levels in the release run reads the
same 44, 13,870 and 12,174 cycles (``release-1.0``). On revisions 1.1.2 and
1.1.3 the top's bench reads 51, 14,101 and 12,174 (``pasiphae_acl-signoff-6``,
``pasiphae_acl-signoff-7``), the
first one cycle of ``cfg_clk`` longer because each register access takes
one more; the loaded pass moves by some hundreds of cycles with where the
random keys fall against it, 13,782 to 14,348 over the seeds and revisions
run.

.. list-table::
   :header-rows: 1

   * - Traffic and operation
     - Result
   * - Rule-row write, two keys per cycle, keys reading the other bank
     - needs no key-free cycle, done within 51 core cycles including the
       ``STATUS`` read
   * - Tree-row write, two keys per cycle
     - needs one key-free cycle on each lane
   * - Scrub, two keys per cycle on both lanes
     - completes no row, and a command waits behind the scrub row of its
       set
   * - Scrub pass, 25% of slots free
     - 13,798 to 13,870 core cycles, about 9.6 us
   * - Scrub pass, idle lanes, 56 copies written back
     - 12,102 to 12,174 core cycles, against the stated bound of 12,208

With idle lanes and no corrected row, a pass takes at most 12,096 core
cycles (8.34 us) by the bound that the specification states for intervals
of 19 or less. ``SCRUB_CONTROL`` holds each row for at least *interval* + 1
cycles, so at the largest interval, 65,535, a pass takes at least 26 ms.
The free-slot rate is small against the key rate, and it is the wait for a
slot that sets how soon a command is done.

Views
-----

The chip takes the block's GDS, its abstract, its routed netlist, its
timing views and parasitics at SS, TT and FF, and the SDC of modes ``func``
and ``shift``. ``make handoff`` collects both levels' views under
``build/handoff/`` and writes ``MANIFEST.txt``, which gives the commit, each
file's sha256 and the verdict of each level's last whole sign-off
(``tools/README.rst``, Hand-off). The SDC reads the corner's long-life
settings, which the set-up script derives from the kit, and the reference
procedure of the sign-off installation, so a chip-level session needs both.

The abstract is 623.7 x 358.56 um with 420 pins (``make views-pasiphae_acl``
on ``pasiphae_acl-route-10``). It blocks M1 to M7 whole
and gives the M8 and M9 straps as obstructions on their drawn shapes. The
supply pins are the pieces of M9 strap under the bumps, 511 for VDD and 504
for VSS under 168 bumps each, and every sign-off source point lies on one.

The timing views are of mode ``func``. Against each level's own timing on
the final layouts (``make check-arcs`` on ``set_engine-route-4`` and
``pasiphae_acl-route-10``), setup and hold at the key, register and scan
inputs agree within 0.1 ps, and the late clock to output within 1%. At FF
the views' early clock to output is 4.9 to 5.0 ps (partition) and 5.5 to
10.9 ps (top) earlier than the level's own timing, most at the results
(``res0_tag[10]``), which is pessimistic for hold at the chip's receiving
registers and stays listed in ``signoff/pending``. The earlier layouts gave
the same picture (``views-1``, ``release-1.0``). Exceptions with ``-to`` are
left out of the top's views, so a view may be tighter than the top's own
timing there. Mode ``shift`` is handed off as resolved SDC only.

Revisions
---------

Five builds of the block exist. Release 1.0 (commit ``76688ce``) and
release 1.1 (commit ``19f5f50``, an ECO of the top on release 1.0's layout)
have three faults at the ports that revision 1.1.1 (commit ``7e19f38``)
fixes. Revision 1.1.1's register bridge can hang the register port when a
core reset falls near a ``cfg_clk`` edge, which revision 1.1.2 (commit
``6a80be8``) mends (*Pasiphae-ACL interface specification*, Resets and Error
status). Revision 1.1.3, described by these notes, has revision 1.1.2's RTL
with both levels laid out anew, every pin on a clock path held to the SDC's
40 ps clock-path limit; the layouts of the earlier four were not read
against that limit. The outline, supply grid, bumps, clocks and port
budgets are the same in all five, and the pins follow the same pin plan. The
partition ``set_engine`` and its views are release 1.0's in the first four
and laid out anew in revision 1.1.3.

.. list-table:: Differences at the ports and registers
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
     - Revision 1.1.1
     - Revision 1.1.2
   * - Result when a set's hit and a hit of the dependent array have equal
       priority
     - The set's hit
     - The dependent array's hit
     - The dependent array's hit
     - The dependent array's hit
   * - ``CAPS`` as read, two lanes
     - 0x2
     - 0x102
     - 0x102
     - 0x102
   * - A register request first sampled just after ``core_rst_n`` falls
     - acknowledged with 0 in the reset, and lost
     - acknowledged with 0 in the reset, and lost
     - held, then executed and acknowledged within 12 ``cfg_clk`` cycles of
       the release
     - held, then executed and acknowledged within 12 ``cfg_clk`` cycles of
       the release
   * - A register access when ``core_rst_n`` falls near a ``cfg_clk`` edge
     - as in the row above
     - as in the row above
     - can hang, leave ``reg_ack`` at 1 or return part of a read value
     - acknowledged in the reset or held, as the edge that sampled it
       decides, with whole values
   * - Lane outputs and ``reg_ack``, ``reg_rdata`` at the edge that samples
       a reset
     - may load part of a result
     - may load part of a result
     - the whole result or 0
     - the whole result or 0
   * - Scrub events with one lane
     - lost
     - lost
     - counted and reported
     - counted and reported

Revision 1.1.3 behaves as revision 1.1.2 in every row. An access of
revision 1.1.2 takes one ``cfg_clk`` cycle more than one of revision 1.1.1:
6 to 7 cycles from ``reg_req`` to ``reg_ack`` on an idle
block in the register bridge's skew test, against 6 (``bridge-1``). Between
hits of two sets with equal priority, the lower index wins in all five.
Software tells release 1.0 from the others by ``CAPS[15:8]``, and cannot tell
the later four apart.

``make handoff`` writes the views of revision 1.1.3's top to
``build/handoff/pasiphae_acl/`` and the partition's to
``build/handoff/set_engine/``. ``MANIFEST.txt`` gives each file's revision
(1.1.3) and the verdict of the last whole sign-off run of its configuration.
The views of the earlier builds are built at their commits.

Estimates and open items
------------------------

* The SRAM macros have typical views only. They carry 10% variation with the
  aging on top (1.177 late and 0.90 early at SS, 1.10 and 0.864 at FF), so
  every path through a macro is an estimate. The macros' power (68.7 mW of
  each partition's 91.8 mW, ``release-1.0``) is that of the models, and so
  are the currents and the drop above.
* The kit has no layout for the macros. The GDS holds them as empty cells,
  and LVS took them as black boxes at their LEF pins, so the chip's DRC and
  LVS must be run with the real SRAM layouts merged in.
* Sign-off's DRC deck runs on a random draw of its 10 um windows. The
  partition passed on 63 of its 315 windows in the release run
  (``release-1.0``) and on a second draw of 63 with ``--seed 2`` on the
  same layout. Neither draw covers the macro pin column where the top's
  run 8 found 28 markers of the M4 minimum spacing rule (``M4.S.2``) on the
  sixth layout, at x = 167.1 um, y = 68.6 to 87 um in the partition's frame
  (``pasiphae_acl-signoff-4``). The final partition has no supply via within
  40 nm of a macro's signal pins (``set_engine-route-3``, and ``-route-4``
  by the same grid script). The release run's draw of the top holds 454 of
  its 2,268 windows, among them the three
  places of those markers in ``u_set_0``, ``u_set_2`` and ``u_set_5``, and
  the top passed on them (``release-1.0``). A second draw of the top with
  ``--seed 2`` on release 1.0's final layout passed on 454 windows, none of
  them at those places. Revision 1.1.2's top passed on the first draw of
  454 windows and on a second with ``--seed 2``
  (``pasiphae_acl-signoff-6``). Revision 1.1.3's partition and top, laid
  out anew, passed on one draw each, 63 and 454 windows
  (``set_engine-signoff-1``, ``pasiphae_acl-signoff-7``). The other windows
  have not been checked.
* The kit has no antenna rules, so no antenna check was made.
