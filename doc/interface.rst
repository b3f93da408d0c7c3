Pasiphae-ACL interface specification
=====================================

Pasiphae-ACL classifies two packet keys per core clock cycle against an
access-control list and returns, for each key, the highest-priority matching
rule, its index and its 4-bit action. The list is held as six sets of up to
512 rules, one set in each partition ``u_set_0`` to ``u_set_5``, and up to 16
dependent rules in a ternary match array in the top level. Software loads and
maintains the tables through a four-phase register port on its own clock.

This document states what is seen at the ports and in the registers, exactly
enough to build a testbench and a reference model from it. The pipeline,
floorplan and clocking are in the plan (``plan.rst``).

Two revisions are described. Revision 1.1 differs from 1.0 only in the
choice between hits of equal priority (rule 2 under *Lookup*) and in the
``CAPS`` register, whose revision field tells them apart. Everything else
applies to both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.45 GHz (689.6 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``key0_valid``, ``key1_valid``
     - in
     - 1
     - core
     - A key is present on lane 0 or lane 1
   * - ``key0_tuple``, ``key1_tuple``
     - in
     - 104
     - core
     - IPv4 five-tuple, layout below
   * - ``key0_tag``, ``key1_tag``
     - in
     - 16
     - core
     - Returned unchanged with the result
   * - ``res0_valid``, ``res1_valid``
     - out
     - 1
     - core
     - A result is present
   * - ``res0_hit``, ``res1_hit``
     - out
     - 1
     - core
     - A rule matched, or an error result
   * - ``res0_index``, ``res1_index``
     - out
     - 13
     - core
     - Index of the winning rule
   * - ``res0_action``, ``res1_action``
     - out
     - 4
     - core
     - Action of the winning rule, the default action on a miss, or the
       error action
   * - ``res0_tag``, ``res1_tag``
     - out
     - 16
     - core
     - The key's tag
   * - ``reg_req``
     - in
     - 1
     - cfg
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - cfg
     - Register number (each register is 32 bits wide)
   * - ``reg_wdata``
     - in
     - 32
     - cfg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - cfg
     - Four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - cfg
     - Read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Scan chains, shifted on ``core_clk`` in mode ``shift``
   * - ``scan_in_cfg``, ``scan_out_cfg``
     - in, out
     - 1
     -
     - Scan chain of the ``cfg_clk`` flops, shifted on ``cfg_clk`` in mode
       ``shift``; added by the layout, not in the RTL

All core-domain inputs are sampled on the rising edge of ``core_clk`` and all
core-domain outputs change only after it. The register port inputs are sampled
on the rising edge of ``cfg_clk``, and ``reg_ack`` and ``reg_rdata`` are driven
from registers clocked by ``cfg_clk``. While ``res*_valid`` is 0, the lane's
``hit``, ``index``, ``action`` and ``tag`` outputs are 0. A block built with
one lane (``CAPS`` bits [1:0] at 1) ignores ``key1_*`` and ``COMMAND`` bit 8,
and holds ``res1_*`` at 0.

Key layout
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``key*_tuple``
     - Field
     - Field code
   * - 103:72
     - Source address
     - 0
   * - 71:40
     - Destination address
     - 1
   * - 39:24
     - Source port
     - 2
   * - 23:8
     - Destination port
     - 3
   * - 7:0
     - Protocol
     - 4

Lookup
------

Each key with ``key*_valid`` at 1 gives exactly one result on the result lane
of the same number, 17 core clock cycles later: a key sampled at rising edge
*n* gives ``res*_valid`` at 1 after rising edge *n* + 17. Results leave in key
order, and both lanes run the same table contents. Two keys per cycle are
accepted in every cycle, and updates, scrub and register accesses never stall
a lookup.

A lookup produces three kinds of candidates: one from each enabled set, and
one from the dependent array. The result is chosen among them as follows.

1. An error candidate wins over every other. Among several error candidates
   the lowest index wins.
2. Otherwise the hit with the highest priority wins. Priorities are unsigned
   12-bit numbers and a larger number wins. On equal priority, revision 1.0
   takes the lower index, so a set's hit wins over the dependent array's.
   Revision 1.1 takes a hit of the dependent array over a hit of any set, and
   among the sets the lower index.
3. With no hit and no error, the result is a miss: ``hit`` is 0, ``index`` is
   0 and ``action`` is the ``DEFAULT_ACTION`` register.

.. list-table:: Result fields
   :header-rows: 1

   * - Winner
     - ``hit``
     - ``index``
     - ``action``
   * - Rule at leaf *l* of set *s*
     - 1
     - 512 × *s* + *l*
     - The rule's action
   * - Dependent entry *e*
     - 1
     - 3072 + *e*
     - The entry's action
   * - Error in set *s*
     - 1
     - 512 × *s*
     - ``ERROR_ACTION``
   * - Error in the dependent array
     - 1
     - 3072
     - ``ERROR_ACTION``
   * - Miss
     - 0
     - 0
     - ``DEFAULT_ACTION``

``DEFAULT_ACTION`` and ``ERROR_ACTION`` are copied east along the spine, so a
write to either takes effect for results that leave four or more core cycles
after the register changes in the core domain.

Set lookup
~~~~~~~~~~

A set holds up to 512 rules that are pairwise disjoint in one field, the
set's selected field. The rules stand at leaves 0 to 511 in ascending order of
their lower bound on that field. A set of *n* rules uses leaves 512 − *n* to
511. Leaves below them are padding, with lower bound 0 and an invalid row, so
a key whose field is all ones still reaches the last real rule, and an empty
set always misses.

The tree has three levels of 8-way nodes with seven 32-bit separators each.
The selected field is zero-extended to 32 bits (value *v*). The child of a
node is the number of its separators that are less than or equal to *v*
(0 to 7).

* Level 1 is one node, giving *c1*.
* Level 2 has eight nodes. Node *c1* gives *c2*.
* Level 3 has 64 nodes, one tree row each. Row 8 × *c1* + *c2* gives *c3*.
* The candidate is leaf *l* = 64 × *c1* + 8 × *c2* + *c3*.

Software derives the separators from the lower bounds *L(l)*: separator *k*
of the level-1 node is *L*(64 × (*k* + 1)), separator *k* of level-2 node *m*
is *L*(64 × *m* + 8 × (*k* + 1)), and separator *k* of tree row *r* is
*L*(8 × *r* + *k* + 1). With non-decreasing bounds this reaches the highest
leaf whose lower bound is at most *v*. The hardware only counts; it never
checks that separators are sorted.

The candidate's rule row is read and corrected. The candidate hits when the
row's valid bit is 1 and, for each of the five fields, low bound ≤ key field
≤ high bound (unsigned). The set gives an error candidate in these cases:

* the set's configuration has a parity error, or the set is enabled with a
  reserved field code (5 to 7); this applies whether the set is enabled or
  not;
* the set is enabled, and a separator that the lookup compared in level 1 or
  in level-2 node *c1* has a parity error (all seven separators of each node
  read are checked);
* the set is enabled, and the tree row or the rule row read has an
  uncorrectable error in any of its four codewords.

A disabled set reads no SRAM, never hits, and gives an error candidate only
for a configuration parity error.

Dependent array
~~~~~~~~~~~~~~~

Entry *e* (0 to 15) holds a 104-bit value, a 104-bit mask, a 12-bit priority,
a 4-bit action and a valid bit, each field with its own even parity bit. The
entry matches a key when it is valid and ``(key & mask) == (value & mask)``.
Among matching entries, the highest priority wins and, on equal priority, the
lower entry number.

A parity error in any field of any entry, valid or not, matching or not,
makes the dependent array give an error candidate for every lookup while the
error stays. The match reads the value, mask and valid bit three edges after
the key, the priority and action six edges after it, and the error state
eight or nine edges after it. A lookup whose key arrives in the nine core cycles before a ``DEP`` write
reaches the entry may therefore see each of these before or after the write,
a key that arrives later sees only the new entry, and a write never gives an
error that neither state has.

Table formats
-------------

Every SRAM row has 256 bits and carries 228 payload bits *p* in four
bit-interleaved codewords, so any upset of up to four adjacent bits is
corrected.

Rule row payload
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Field
   * - 31:0, 63:32
     - Source address low bound, high bound
   * - 95:64, 127:96
     - Destination address low bound, high bound
   * - 143:128, 159:144
     - Source port low bound, high bound
   * - 175:160, 191:176
     - Destination port low bound, high bound
   * - 199:192, 207:200
     - Protocol low bound, high bound
   * - 219:208
     - Priority
   * - 223:220
     - Action
   * - 224
     - Valid
   * - 227:225
     - Reserved, written as 0 and ignored

Tree row payload
~~~~~~~~~~~~~~~~

Separator *k* (0 to 6) is payload bits 32 × *k* + 31 to 32 × *k*. Bits 227 to
224 are reserved, written as 0 and ignored.

Codeword layout
~~~~~~~~~~~~~~~

Codeword *j* (0 to 3) carries payload bits 57 × *j* + 56 to 57 × *j* as its
data bits *d*\ [56:0]. It is a (64,57) extended Hamming code with bits
*c*\ [63:0]:

* *c*\ [0] is the overall parity: the XOR of *c*\ [63:1].
* Positions 1, 2, 4, 8, 16 and 32 are check bits. Check bit *c*\ [2\ :sup:`m`]
  is the XOR of every other *c*\ [*k*] (1 ≤ *k* ≤ 63) whose position *k* has
  bit *m* set.
* The other 57 positions hold *d*\ [0] to *d*\ [56] in ascending order of
  position (*d*\ [0] at 3, *d*\ [1] at 5, *d*\ [2] at 6, *d*\ [3] at 7,
  *d*\ [4] at 9 and so on).

Row bit *i* (0 to 255) holds bit *i* div 4 of codeword *i* mod 4.

On a read the syndrome *s* is the XOR of the positions *k* (1 to 63) of all
bits that are 1, and *P* is the XOR of all 64 bits.

.. list-table::
   :header-rows: 1

   * - *s*
     - *P*
     - Outcome
   * - 0
     - 0
     - Clean
   * - any
     - 1
     - Single error at position *s* (the overall parity bit when *s* is 0),
       corrected
   * - not 0
     - 0
     - Uncorrectable

A row is corrected when at least one codeword was corrected and none was
uncorrectable, and uncorrectable when any codeword was.

Partition rows and copies
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has its own copy of the tree rows and of the rule rows. A rule
row's leaf *l* lies in bank *l* mod 2 at bank row *l* div 2. Writes go to
every copy. A row read for software, and the error status, name the lane copy.

Registers
---------

All registers are 32 bits wide and addressed by register number. Bits not
listed read as 0 and are ignored on write. An address that is not listed reads
as 0 and ignores writes. Every access completes within a bounded time; none
waits for an SRAM slot.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x50414331
     - Identification
   * - 0x0001
     - ``CAPS``
     - RO
     - 2 in revision 1.0, 0x102 in revision 1.1
     - [1:0] number of lanes; [15:8] revision, 0 for 1.0 and 1 for 1.1
   * - 0x0002
     - ``DEFAULT_ACTION``
     - RW
     - 0
     - [3:0] action on a miss
   * - 0x0003
     - ``ERROR_ACTION``
     - RW
     - 0xF
     - [3:0] action of an error result
   * - 0x0004
     - ``SCRUB_CONTROL``
     - RW
     - 0
     - [0] enable, [31:16] interval
   * - 0x0005
     - ``STATUS``
     - RO
     - 0
     - [5:0] table command busy, one bit per set; [8] row read in flight.
       After a row read, bit 8 falls and ``READBACK_STATUS`` bit 0 is set
       one core cycle before the set's busy bit falls, so one read can show
       the set busy with bit 8 at 0.
   * - 0x0006
     - ``COMMAND_ERROR``
     - RW1C
     - 0
     - [0] a command was refused because its set was busy; [1] a row read
       was refused because another was in flight
   * - 0x0008
     - ``CORRECTED_COUNT``
     - RO, write clears
     - 0
     - Corrected rows, saturating at 0xFFFFFFFF
   * - 0x0009
     - ``FATAL_COUNT``
     - RO, write clears
     - 0
     - Error results and uncorrectable scrub reads, saturating
   * - 0x000A
     - ``FATAL_STATUS``
     - RO, write clears
     - 0
     - First error since the last clear, format below
   * - 0x000B
     - ``CORRECTED_STATUS``
     - RO, write clears
     - 0
     - First corrected row since the last clear, format below
   * - 0x000C
     - ``SCRUB_PASSES``
     - RO, write clears
     - 0
     - Completed scrub passes, saturating
   * - 0x0010 to 0x0017
     - ``STAGE0`` to ``STAGE7``
     - RW
     - 0
     - Staged row payload, ``STAGE``\ *w* holds payload bits 32 × *w* + 31
       to 32 × *w* (``STAGE7`` bits [3:0] only)
   * - 0x0018
     - ``COMMAND``
     - WO
     -
     - A write commits a table command, format below. A read returns 0.
   * - 0x0019
     - ``INJECT``
     - RW
     - 0
     - Error injection for the next write, format below
   * - 0x0020 to 0x0027
     - ``READBACK0`` to ``READBACK7``
     - RO
     - 0
     - The 256 stored bits of the last row read, ``READBACK``\ *w* holding
       row bits 32 × *w* + 31 to 32 × *w*
   * - 0x0028
     - ``READBACK_STATUS``
     - RO
     - 0
     - [0] the last row read has completed
   * - 0x0040 + *s*
     - ``SET_CONFIG``\ *s*
     - RW
     - 0
     - Set *s* (0 to 5): [2:0] field code, [4] enable
   * - 0x0100 + 16 × *e* + *w*
     - ``DEP``\ *e*
     - RW
     - 0
     - Dependent entry *e*, word *w*, format below

Table commands
~~~~~~~~~~~~~~

.. list-table:: ``COMMAND`` fields
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - Operation, table below
   * - 6:4
     - Set (0 to 5; 6 and 7 are ignored)
   * - 8
     - Lane copy, for row reads
   * - 24:16
     - Row: leaf 0 to 511 for rule rows, 0 to 63 for tree rows; separator
       *k* (0 to 6) for level 1; 8 × *m* + *k* for separator *k* of level-2
       node *m*. Other rows (a tree row above 63, separator index 7) are
       forbidden.

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Operation
     - Data
     - Done when
   * - 0
     - Write rule row
     - ``STAGE0`` to ``STAGE7``, encoded at the write
     - Every copy is written
   * - 1
     - Write tree row
     - ``STAGE0`` to ``STAGE7``, encoded at the write
     - Every copy is written, and every lookup that read the old row has
       passed its rule read
   * - 2
     - Read rule row
     -
     - ``READBACK`` holds the row of the named lane copy
   * - 3
     - Read tree row
     -
     - As for code 2
   * - 4
     - Write level-1 separator
     - ``STAGE0``
     - Every lookup that compared the old separator has passed its rule read
   * - 5
     - Write level-2 separator
     - ``STAGE0``
     - As for code 4
   * - 6, 7
     - Reserved
     -
     - At once, with no effect and no busy bit; refused like any command
       while the set is busy

Commands are posted. The write to ``COMMAND`` is acknowledged once the
command and a copy of the staged payload are held for the set, so software
may restage at once. The set's ``STATUS`` busy bit is 1 from the commit until
the command is done, and for a row read as ``STATUS`` states. A set executes
one table operation at a time, its own commands in the order committed and
scrub operations in between.

A command to a set whose busy bit is 1 is acknowledged, refused and has no
effect: ``COMMAND_ERROR`` bit 0 is set, and the pending command is unchanged.
A row read while another row read is in flight in any set is refused the same
way and sets bit 1. A row read to a busy set is refused with bit 0 only, even
while another read is in flight. A command to set 6 or 7 has no effect. A row
read clears ``READBACK_STATUS`` bit 0 when committed and sets it when done.

A row operation uses an SRAM slot of each copy that it touches, taken only
when no lookup reads that macro in that cycle: a lane without a key, a lookup
that reads the other rule bank, or a disabled set. At two keys per cycle a
tree row write therefore waits for a cycle without a key on each lane, and a
rule row write for a key on each lane that reads the other bank. Separator
writes take no slot and change both lanes at once. Each operation is atomic
for a lookup: a lookup sees a row or a separator wholly old or wholly new.
The two lane copies of a row may be written in different cycles, so for a
few cycles the two lanes may give different results.

Changing a live set
~~~~~~~~~~~~~~~~~~~

A lookup walks levels 1 and 2, the tree row and the rule row in successive
cycles, so a change that spans several rows or levels is seen in parts.
Software changes a live set in an order in which every intermediate state
classifies every key correctly, and waits for each command's busy bit to
clear before the next command that depends on it.

Inserting a rule that moves others to lower leaves is done by writing each
moved rule at its new leaf before the separators that route keys to it, and
only then overwriting its old leaf. For example, with rule A (10 to 19) at
leaf 510 and rule B (30 to 39) at leaf 511, inserting C (20 to 29) is: write
A at leaf 509, write the tree row so that keys from 10 reach leaf 509 and keys
from 20 reach leaf 510, then write C at leaf 510. Removal runs in the reverse
order. Where no such order exists, software disables the set, rewrites it and
enables it again, and its rules do not hit in between.

Error injection
~~~~~~~~~~~~~~~

.. list-table:: ``INJECT`` fields
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Position A
   * - 8
     - Enable A
   * - 23:16
     - Position B
   * - 24
     - Enable B

The enables apply to the next write that stores table or configuration
state, and then clear. On a rule or tree row write, stored row bit A and row
bit B are inverted in every copy after encoding. Where A and B name the same
row bit, that bit is inverted once. On a separator write, ``SET_CONFIG`` write
or ``DEP`` write, enable A inverts the stored parity bit of the written
separator, configuration or field, and enable B has no effect. ``DEP`` word 8
holds three fields, and there enable A inverts the priority field's parity
bit. Every ``DEP`` write recomputes the parity of the field it writes, so it
also clears an error injected there earlier.

Error status
~~~~~~~~~~~~

.. list-table:: ``FATAL_STATUS`` and ``CORRECTED_STATUS``
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Valid
   * - 26:24
     - Set, or 7 for the dependent array
   * - 22:20
     - Table: 0 rule row, 1 tree row, 2 level-1 node, 3 level-2 node, 4 set
       configuration, 5 dependent array
   * - 16
     - Lane copy (rows) or lane of the lookup
   * - 8:0
     - Leaf for a rule row, tree row number, level-2 node number, or 0

A lookup for which any set corrected a row adds 1 to ``CORRECTED_COUNT``,
whatever the number of rows and sets. A lookup with an error result adds 1 to
``FATAL_COUNT``, whatever the number of error candidates. A scrub read of
one copy adds 1 to ``CORRECTED_COUNT`` when the row was corrected, and 1 to
``FATAL_COUNT`` when it was uncorrectable. Where several events arrive in one
cycle, the counts add them all.

Each status register holds the first event that arrives while it is empty.
Keys reach each column of sets one cycle after the last, so the events of one
lookup arrive over three cycles. The events of a key sampled at edge *n* are
in the status from edge *n* + 16 for sets 0 and 3 and the dependent array,
from *n* + 17 for sets 1 and 4, and from *n* + 18 for sets 2 and 5. They are
in the counters from edge *n* + 22. The status takes one event by these
rules:

* Among events that arrive in one cycle, it takes the lowest set, lane 0
  before lane 1 before scrub, and the dependent array last.
* Within one set, it takes the first in the order set configuration,
  level 1, level 2, tree row, rule row.
* Between the sets that scrub one row, the order of their events is free.

For example, a key that meets configuration parity errors in sets 1 and 3
leaves set 3 in ``FATAL_STATUS``, and an error of the dependent array met by
the same key is named ahead of one in set 1, 2, 4 or 5. A set that reports
an error in a cycle reports no corrected row in that cycle, so a corrected
row that comes with an error from the same set is counted but does not reach
``CORRECTED_STATUS``.

Scrub
~~~~~

With ``SCRUB_CONTROL`` bit 0 at 1, the scrub engine reads every row of every
enabled set in turn: tree rows 0 to 63, then rule leaves 0 to 511, on each
lane copy. A corrected row is written back corrected, in the same operation,
so a scrub write-back never overwrites a newer command. An uncorrectable row
is counted and left as it is. The engine starts the next row when every set
has finished the current one and at least *interval* + 1 core cycles have
passed since it started the current one. ``SCRUB_PASSES`` counts completed
passes over the 576 rows. The engine keeps its place while bit 0 is 0 and
resumes with the next row when it is set again. After the core reset the
first pass starts at tree row 0.

Scrub uses only free SRAM slots. A row reads each lane copy once, and a
corrected copy takes one more slot for its write-back. With no key on either
lane and no table command, a row takes at most max(*interval* + 2, 21) core
cycles from its start to the start of the next, and 2 more for each copy
that a set writes back in it. A pass is therefore counted in
``SCRUB_PASSES`` at most 576 × max(*interval* + 2, 21) core cycles after the
write that sets bit 0 is acknowledged, plus 2 cycles for each copy written
back. A pass with no corrected row and an interval of 19 or less takes at
most 12,096 core cycles (8.34 µs).

Under traffic each read and write-back waits for a free slot of its macro, so
a pass needs at least 64 cycles without a key and 512 further free rule-bank
slots on each lane. While both lanes carry a key in every cycle no tree row
can be read, so no pass completes and a command waits behind the scrub row
of its set.

Configuration
~~~~~~~~~~~~~

A write to ``SET_CONFIG``\ *s* takes effect for both lanes of set *s* at once,
and never waits for or refuses against a pending table command. A lookup sees
a set's configuration wholly old or wholly new. The stored value carries one
even parity bit over the field code and the enable. A read returns the value
last written. Before enabling a set, software writes all of its separators
and rows, because these have no reset.

Dependent entry *e* words: *w* = 0 to 3 hold value bits 32 × *w* + 31 to
32 × *w* (word 3 bits [7:0]), *w* = 4 to 7 hold the mask the same way, and
*w* = 8 holds [11:0] priority, [19:16] action and [24] valid. Words 9 to 15
read as 0. Each write updates one field's bits and that field's parity.
Software clears the valid bit before changing the other fields of a valid
entry.

Register port
-------------

The port is a four-phase handshake. The master holds ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable and raises ``reg_req``. The block raises
``reg_ack`` when the access has completed, with ``reg_rdata`` valid for a
read. The master then lowers ``reg_req``, and the block lowers ``reg_ack``.
The master raises ``reg_req`` again only after ``reg_ack`` is 0. For a write,
``reg_rdata`` is 0.

An access takes at most 12 ``cfg_clk`` cycles from ``reg_req`` to
``reg_ack`` and at most 6 from the fall of ``reg_req`` to the fall of
``reg_ack``, because the core side executes every access in a fixed number of
core cycles. A request raised during the core reset is acknowledged at most
12 ``cfg_clk`` cycles after ``core_rst_n`` rises.

Resets
------

Each reset is asynchronous in assertion and must be held low for at least
40 ns. This covers the synchronizers of both clocks (three ``cfg_clk``
cycles, 15 ns), the registered reset distribution to the partitions and the
drop of a pending request before the core side leaves reset. Both clocks
must run while either reset is held, because every register but the
synchronizers is cleared synchronously and the 40 ns are counted in edges of
both clocks. Both resets may be asserted together, in either order and with
any overlap.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - All core-domain registers return to their reset values: the
       registers above, the counters, every set disabled with its
       configuration cleared, every dependent entry cleared, every pending
       command and scrub row dropped. SRAM rows and tree separators keep
       their contents, and each lane copy of a row that a dropped command
       was writing holds the old row or the new row wholly. Keys are ignored
       until the reset ends. The result due at the first ``core_clk`` edge
       that samples the reset still leaves there, whole. That edge is the
       first or the second after ``core_rst_n`` falls. From the next edge on,
       ``res*_valid`` and every lane output are 0 until results of keys
       sampled after the release leave, so the other lookups in flight give
       no result. At every edge a lane's outputs carry either a whole result
       or 0.
   * - ``core_rst_n`` low, register port
     - The register port keeps its phase. An access that was acknowledged
       stays acknowledged until ``reg_req`` falls. A request sampled at a
       ``cfg_clk`` edge before ``core_rst_n`` falls and not yet acknowledged
       is acknowledged by the second ``cfg_clk`` edge after the fall, with
       ``reg_rdata`` 0, or with the value read where the read completed in
       the core domain before the reset. It may or may not have taken effect
       before the reset, and never takes effect after it. A request first
       sampled at the first ``cfg_clk`` edge after the fall or later is held
       until the core domain has left reset, and is then executed and
       acknowledged. A fall within a flop's setup time of an edge may count
       as before or after that edge, and either outcome is whole.
   * - ``cfg_rst_n`` low
     - ``reg_ack`` and ``reg_rdata`` can still change at the first
       ``cfg_clk`` edge that samples the reset, which is the first or the
       second edge after ``cfg_rst_n`` falls, and are 0 from the next
       ``cfg_clk`` edge on. An access in flight takes effect at most once,
       and its acknowledge is lost. The master must hold ``reg_req`` low
       during the reset from the ``cfg_clk`` edge after the one that samples
       it; a request seen after the reset ends is a new access. The core
       domain, its tables and lookups are not affected.

The master may raise ``reg_req`` in the first ``cfg_clk`` cycle after either
reset ends. The port first samples a request at the third ``cfg_clk`` edge
after ``cfg_rst_n`` rises, or the fourth where the rise comes within a flop's
recovery time of the first edge, and at the third or fourth ``cfg_clk`` edge
after ``core_rst_n`` rises. A request raised earlier is first sampled at that
edge. A key may be presented in the first ``core_clk`` cycle after the core
reset ends, and gives a normal result.
