.. =============================================================================
.. plan.rst : MTWARA-ACL specification and physical plan
.. =============================================================================

===============================
MTWARA-ACL design specification
===============================

1 Design
========

MTWARA-ACL classifies the ingress traffic of one pipe of a switch ASIC
against ternary rules. Every core cycle it can take a 128-bit key with a
4-bit tag, and exactly 14 cycles later it returns the action index and
priority of the highest-priority matching rule. It is built in ASAP7 for
1.125 GHz at the slow corner (SS, 0.63 V, 100 C) and is held for hold at the
fast corner as well.

The design has two levels. The top ``mtwara_acl`` holds key distribution, a
ternary overflow array in flip-flops, the nine-way priority merge, the
sequence tag check, the update controller and an AXI4-Lite slave. Eight
copies of one hardened partition ``acl_partition`` (``u_part0`` to
``u_part7``) each hold one care mask, 1,024 rule slots in four SRAM ways and
a Bloom filter of the rules that they have spilled to the overflow array.

The planned sizes are given in the table below. The top's cell count is set
by ``OVERFLOW_ENTRIES``, which may lie between 8 and 16.

.. table:: Planned sizes

   ================  =================  ======  ====================
   Level             Cells (estimate)   SRAMs   Cell ceiling
   ================  =================  ======  ====================
   acl_partition     21,000             9       42,000
   mtwara_acl        18,000             0       36,000
   whole design      186,000            72
   ================  =================  ======  ====================

1.1 Overflow sizing
-------------------

``OVERFLOW_ENTRIES`` was set once, after the first synthesis of the top, to
the value that brings the top's own logic nearest its estimate of 18,000
cells. The counts below are of the flow's synthesis (Yosys, ASAP7, slow
corner), without the eight partitions.

.. table:: Top cells against OVERFLOW_ENTRIES

   ===================  ===========  ===================
   OVERFLOW_ENTRIES     Top cells    From the estimate
   ===================  ===========  ===================
   10                   17,249       -4.2%
   11 (set)             17,907       -0.5%
   12 (planned)         18,765       +4.3%
   16                   21,600       +20.0%
   ===================  ===========  ===================

The RTL is frozen from commit 639ddcd, which shares the partition's stage
registers between its channels, the last change that the sign-off reports
called for. After the freeze every RTL change names its reason, which is a
report, a review finding or a failing test. Section 10 lists what is
verified and how.

2 Rules and lookups
===================

2.1 Rule set
------------

A rule belongs to one partition and is a ternary pattern of that
partition's care mask ``M`` and a value ``V``, with a 12-bit priority and a
12-bit action index. A rule is stored as its masked value ``V & M``. Two
rules of one partition never have the same masked value, so an insert of a
masked value that is already present replaces the priority and action of
the stored rule.

A key ``K`` matches a rule of partition ``p`` when ``(K & M[p]) == V & M[p]``.
The compare takes the stored value as written, so a raw entry with a bit set
outside the care mask never matches. The result of a lookup is the matching rule that is first in the order
below, or a miss when no rule matches.

1. A larger priority comes first.
2. At equal priority, the rule of the lower partition number comes first.
3. A partition holds at most one rule that matches a key, because its rules
   share one mask and each masked value is stored once. The result therefore
   depends on the rule set alone and not on where a rule is stored.

A miss returns ``res_hit`` low with zero priority and zero action. A hit with
priority 0 is a hit and wins over every miss.

2.2 Storage
-----------

Each partition stores its rules in a cuckoo hash of two sub-tables with two
ways each, 256 rows deep. Ways 0 and 1 are read at row ``h0`` and ways 2
and 3 at row ``h1``, so every rule has exactly two candidate buckets of two
slots each. A slot is addressed by a 10-bit entry address, ``{way[1:0],
row[7:0]}``.

Each way is one 256x128 SRAM for the masked value and one 256x34 SRAM for
the rest of the entry. The fields of the 34-bit word are listed below.

.. table:: Entry word of the 256x34 SRAM

   =======  ===========================================================
   Bits     Field
   =======  ===========================================================
   11:0     priority (larger wins)
   23:12    action index
   24       valid
   33:25    SEC-DED check bits c0 to c8 (bit 25 is c0)
   =======  ===========================================================

2.3 SEC-DED code
----------------

The code is an extended Hamming (162,153) code over the 153 data bits
``d[152:0] = {entry[24:0], value[127:0]}``. Data bit ``d[i]`` is given the
Hamming position ``p(i)``, the (i+1)-th integer from 3 upwards that is not a
power of two (``p(0) = 3``, ``p(1) = 5``, ``p(2) = 6``, ``p(3) = 7``,
``p(4) = 9`` and so on, up to ``p(152) = 161``). Check bit ``c[j]`` for j
from 0 to 7 is the XOR of every data bit whose position has bit j set.
Check bit ``c[8]`` is the XOR of all 153 data bits and ``c[7:0]``. The
all-zero word is a codeword, so a cleared row reads as an empty,
error-free entry.

The decoder recomputes the checks from the read word and forms the 8-bit
syndrome ``s`` and the overall parity ``q`` of all 162 bits. The cases are
given in the table below.

.. table:: Decoder outcomes

   ======================  ======  ==============================================
   Syndrome and parity     Flag    Action
   ======================  ======  ==============================================
   s = 0, q = 0            none    word used as read
   s = 0, q = 1            corr    c8 was wrong, data used as read
   s a power of 2, q = 1   corr    that check bit was wrong, data used as read
   s = p(i), q = 1         corr    data bit d[i] inverted
   other s, q = 1          uncorr  no correction (s above 161)
   s != 0, q = 0           uncorr  no correction (double error)
   ======================  ======  ==============================================

Every read is corrected before the compare. Readback returns the corrected
word (the one bit in error inverted, check bit or data bit) with its two
flags, and a word flagged uncorrectable as it was read. In the base design
a way flagged uncorrectable still takes part in the compare, and section 9
removes it.

2.4 Hashes
----------

The three hashes are H3 functions of the masked key ``X = K & M``. Output
bit b of a hash is the parity of ``X & C[b]`` for a fixed 128-bit constant
``C[b]``. ``h0`` and ``h1`` are 8 bits each. ``h2`` is 14 bits: the Bloom
block ``h2[5:0]``, the first counter number ``h2[9:6]`` and the second
counter number ``h2[13:10]``. The constants are the same in every
partition and are listed below. They come from a splitmix64 sequence
seeded with ``0x4D54574152412D41``, two words a constant, high word first,
in the order h0 bit 0 to 7, h1 bit 0 to 7, h2 bit 0 to 13.

.. include:: hash_constants.rst

2.5 Bloom filter
----------------

Each partition keeps a blocked counting Bloom filter of the rules that it
has spilled to the overflow array. It has 64 blocks of sixteen 4-bit
counters in one 64x64 two-port SRAM, counter n of a block in bits
``4n+3:4n``. A key is a possible member when counters ``h2[9:6]`` and
``h2[13:10]`` of block ``h2[5:0]`` are both non-zero. When the two counter
numbers are equal the same counter is meant twice, and it is counted once.

Every lookup reads the filter through the read port. Writes use the write
port only in an idle slot, in which no lookup reads the SRAM, because a
two-port SRAM returns undefined data when one row is read and written in
the same cycle. The project's model of this SRAM returns X in that case.

2.6 Overflow array
------------------

The top holds ``OVERFLOW_ENTRIES`` ternary entries in flip-flops, 11 as
built (section 1.1). An entry holds valid, owner partition (3 bits), masked value (128
bits), care mask (128 bits, the owner's mask when the entry was written),
priority and action. Entry e matches a key when it is valid, the Bloom
filter of its owner answered yes for that key, and ``(K & care[e]) ==
value[e]``. Among matching entries the overflow result is the one with the
larger priority, then the lower owner, then the lower entry number.

In the lookup path only the 128-bit probe key register is clock-gated, so
the compare toggles only when some Bloom filter answers yes. The slot's
valid, its tag code word and the eight Bloom answers travel beside it in
registers that are not gated, because they must be right in every slot.
The entries themselves change only on commands and are written through
clock gates, two for each entry (pattern and rule). An entry keeps its
pattern as a must-be-one and a must-be-zero bit for each key bit, so the
compare is one gate for each bit. The match of cycle 9 is selected in two
steps, in groups of four in cycle 10 and finally in cycle 11, and cycle 12
aligns it with the partition results. The priority, owner and action of an
entry are read together in cycle 10, so a lookup sees an entry updated in
place either old or new, never mixed.

2.7 Merge
---------

The nine-way merge takes the eight partition results and the overflow
result. Every result carries its hit bit, its priority and its owner (the
partition number, or the overflow entry's owner). The merge orders by hit,
then the larger priority, then the lower owner. On a full tie a partition
result wins over the overflow result, which can only arise from raw writes.

3 Lookup pipeline
=================

The latency is 14 cycles for every lookup. A key on the ports in cycle 1 is
captured by the ingress registers at the end of that cycle, and its result,
written into the output registers at the end of cycle 14, is on the ports in
cycle 15. The stages are listed below, each row naming the register written
at the end of that cycle.

.. table:: Lookup stages

   =====  =========  ============  =====================================================
   Cycle  Level      Stage         Work
   =====  =========  ============  =====================================================
   1      top        ingress       port registers at the west edge, Berger encoding of
                                   the tag, idle-slot detection
   2      top        distribution  register banks in the strip, one per partition
                                   column, update injection in idle slots, sequence
                                   error injection
   3      partition  P0            pin registers
   4      partition  P1            care mask applied, h0, h1 and h2 registered near the
                                   pin edge
   5      partition  P2            address into all nine SRAMs
   6      partition  P3            read data registered in the channel beside each way,
                                   Bloom block registered
   7      partition  P4            syndromes per way, Bloom answer registered at its pin
   8      partition  P5            correction and compare per way, top captures the
                                   Bloom answers and loads the gated probe register
   9      partition  P6            four-way priority select into the output registers,
                                   top compares the overflow entries
   10     top        capture       result registers beside each partition, overflow
                                   match select
   11     top        merge 1       north and south partition of each column merged
   12     top        merge 2       west and east column pairs merged, overflow result
                                   aligned
   13     top        merge 3       final three-way merge and sequence check
   14     top        egress        output registers at the west edge
   =====  =========  ============  =====================================================

The masked key travels with the lookup down the partition's central spine
and into both way channels, because each way is compared beside its own
SRAMs. One set of stage registers in the spine carries the key and the
channels' selection controls from P2 to P4 for both channels. Per way, only
hit, priority and action return to the spine for the lookup. Each channel
also returns the corrected entry of one selected way (162 bits with its two
flags) to the spine one stage after P5, for the insert engine and readback.
The lane that carries the masked key into the channels also carries the
SRAM write data. The top keeps its own 128-bit delay line of the key from
cycle 1 to cycle 8 for the overflow probe.

The four distribution banks hold equal registers, which synthesis would
merge into one bank driving every column across the strip. The top's
synthesis therefore keeps every distribution register, so each column's
partitions are driven from the bank placed beside them.

Within a partition, the way hits are resolved by the larger priority and
then the lower way number. Only one way can hit, except while a rule is
being moved (both copies are equal) or after raw writes.

4 Updates
=========

4.1 Commands
------------

Rules are changed through the AXI4-Lite slave on the control clock.
Software loads staging registers and writes a command. One command runs at
a time. The commands and their outcomes are specified in the interface
specification, section 3. The command itself lives in the core domain. The
update controller copies the staging registers when it takes a command, and
it alone reports busy, the outcome and the command's cycle count.

The update controller uses a lookup slot only when ``key_valid`` was low.
In such an idle slot it can drive a command and the rule value on the key
bus of one partition (cycle 2), or use the overflow probe for its own
search. A partition's insert engine uses the idle slots that reach its pins
with no command. The parser leaves at least one idle cycle in every 16
consecutive cycles, and every bound in this section rests on that.

4.2 Insert
----------

An insert of value ``V`` with priority ``P`` and action ``A`` into partition
``p`` runs as follows. ``X`` is ``V & M[p]``.

1. The controller searches the overflow array for a valid entry owned by
   ``p`` whose masked value equals ``V & care``. A hit updates that entry's
   priority and action in place, and the insert ends as updated.
2. It reserves the lowest free overflow entry, if there is one, and tells
   the partition whether a spill is allowed.
3. The partition reads both buckets of ``X`` (slots ``(0,h0)``, ``(1,h0)``,
   ``(2,h1)`` and ``(3,h1)``) and the Bloom block of ``X`` in the command's
   own slot. A valid slot whose corrected value equals
   ``X`` is rewritten with the new priority and action, even if it is
   flagged uncorrectable, and the insert ends as updated. The lowest such
   way is taken. Otherwise the lowest-numbered free way takes the rule and
   the insert ends as inserted. A free way is one whose valid bit is low and
   which is not flagged uncorrectable.
4. Otherwise the partition walks. Let ``r`` be ``h0(X)[0] XOR h1(X)[0]``. At
   move k (k = 0 to 3) a victim is chosen in the current bucket: the way of
   offset ``r XOR (k mod 2)`` in the bucket if it is eligible, else the
   other way. At move 0 the current bucket is sub-table ``r``'s bucket of
   ``X`` (ways 0 and 1 at ``h0`` when r is 0, ways 2 and 3 at ``h1`` when r
   is 1), and if neither of its ways is eligible, the other bucket of ``X``.
   A way is eligible when it is not flagged uncorrectable and its slot is
   not already on the path. The victim's other bucket is read in the next
   idle slot and becomes the current bucket. If it has a free way, the
   lowest free way ends the path. If neither way of a bucket is eligible,
   the walk fails. The walk also fails after four moves.
5. When the walk ends at a free way, the moves are written from the far end
   back, one write per idle slot, each rule written to its new place before
   its old place is reused, and the new rule last. Every installed rule is
   then in at least one place at every SRAM read. The insert ends as
   inserted.
6. When the walk fails and a spill is allowed, the partition increments the
   new rule's two Bloom counters (read in the command slot, written in an
   idle slot) and only then answers spilled. The controller then writes the
   reserved overflow entry and sets it valid, and the insert ends as
   spilled. Without a reserved entry, or when a counter would pass 15, the
   insert ends as full and nothing changes.

Only reads happen during the walk, so the table does not change between a
read and the writes that follow it. A way whose read was flagged
uncorrectable is never a victim and never rewritten by a move, so check
bits are never computed afresh over a corrupted word.

The worst insert uses one search, five probes and five writes, which is
eleven idle slots. With one idle slot in 16 cycles and a probe round trip
of 8 cycles, the bound is 11 x 16 + 5 x 8 + 16 = 232 cycles plus the
command handshake, against the requirement of 512 cycles from the command
write to done. A spill uses one search, five probes and two Bloom slots.

4.3 Delete
----------

A delete searches the partition first, in the command's own slot. Every
valid slot of either bucket whose corrected value equals ``X`` is cleared
(written with the all-zero word) in one idle slot, and the delete ends as
deleted. Otherwise the controller searches the overflow array. A matching
entry is invalidated, and the partition then decrements the rule's Bloom
counters (read in the command slot, written in an idle slot). A counter at
zero stays at zero. Otherwise the delete ends as not found.

4.4 Other commands
------------------

The care mask of every partition is all ones after ``rst_n``. Read entry
returns the corrected word of one slot and its flags. Write raw
entry writes the value and the 34-bit word exactly as given, check bits
included, and serves error-injection tests. Write care mask is accepted only
while the partition holds no resident rule and the overflow array holds no
entry of that partition; otherwise it is refused. Read partition status
returns the partition's resident rule count and its uncorrectable error
count, which reads zero in the base design and counts as section 9 gives
after the late change.

The resident rule count rises with every insert that ends as inserted and
falls with every delete of a resident rule, never below zero. A delete
lowers the count by one, however many equal slots it clears. Once the count
reaches 2,047 it holds there until ``rst_n``, so it never returns to zero by
overflow. Raw writes do not change it. A partition refuses a care mask write while its count is not
zero, and the controller refuses it while an overflow entry is owned by that
partition. A moved rule is written as it was read after correction, so only
the new rule's check bits are computed.

5 Sequence tag check
====================

The tag is protected on its way through the datapath and checked at the
output, following *Berger codes for array processors* and *Concurrent error
detection by execution-time prediction*. The ingress stage appends a Berger
check symbol, the count of zeros in the 4-bit tag, so the code word is
``{zeros[2:0], tag[3:0]}`` (7 bits). The code word travels with the key
through every partition and through the overflow path.

The sequence checker keeps a prediction: the ingress register's valid and
tag, delayed by 11 registers so that they are present in cycle 13, the
cycle of the check. This is the predicted completion of each lookup in the
sense of the execution-time prediction document. In every slot, each of the
nine sources' valid must equal the predicted valid. In every slot whose
predicted valid is high, each returned code word must be a Berger code word
and equal the code word of the predicted tag. A mismatch raises
``res_seq_error`` with that slot's result and adds one to the error count.
``res_tag`` is the predicted tag.

An error-injection control inverts bit 0 of the travelling code word of the
next valid lookup, at the distribution stage, after the encoder and after
the prediction's tap. That lookup returns its normal result with
``res_seq_error`` high, and the count rises by one.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The clocks and modes are listed below.

.. table:: Clocks

   ===========  ========================================  ==============  ====================
   Name         Source                                    Func mode       Shift mode
   ===========  ========================================  ==============  ====================
   ``clk``      port                                      888.8 ps        10 ns
   ``ctl_clk``  output of clock gate ``u_ctl_clock``,     1,777.6 ps,     as ``clk``, gate
                enabled by ``ctl_clk_en``                 edges 1 2 5     held open by
                                                          of ``clk``      ``scan_en``
   ===========  ========================================  ==============  ====================

The control clock is derived by gating, so both domains hang on one balanced
tree, and every crossing between them is synchronous and timed at one core
period. The port ``ctl_clk_en`` carries the phase of the system's 562.5 MHz
control clock: it is high in the core cycle that ends at each rising edge of
the control clock. It drives the gate's enable directly, without a
register, so that ``ctl_clk`` rises on the same core edges as the AXI
master's clock. Section 6.3 lists the other ports that do not end on a register.

Handshakes between the domains are level-held until acknowledged, because a
one-cycle pulse in ``clk`` can fall between two ``ctl_clk`` edges. A command
is passed as a toggle of a request register in the control domain, answered
by a toggle of an acknowledge register in the core domain. Software sees
busy while the two differ or the controller runs a command.

The flow times both corners in one session, where the timer gives a
generated clock the slow corner's latency up to its source at the fast
corner too. The flow therefore times the control registers on ``clk``
through the gate, with two core cycles between control registers and from
and to the AXI ports, which holds because those registers are clocked only
on ``ctl_clk`` edges two core cycles apart. Sign-off times ``ctl_clk`` as a
generated clock, one corner at a time, with no such exception.

6.2 Resets
----------

Both resets are synchronous and active low, and each is registered once at
the strip's mouth before it is distributed. The behaviour of each is given
below.

``rst_n`` resets the core domain: the partitions, overflow valids, the
update controller and the sequence checker. ``key_valid`` is qualified with
the port's ``rst_n`` at ingress, so keys presented while ``rst_n`` is low
return no result, and a key presented in the first cycle that ``rst_n`` is
high returns its result 14 cycles later. The lookup pipeline's valid
registers are not reset, and they are flushed by the qualified ingress
valid. A lookup accepted before ``rst_n`` falls returns a result, which is
either its correct result or a miss. Such a lookup can reach the overflow
compare up to four cycles after the core reset begins, so the overflow
valids are cleared once the core reset has ended, during the table clear.

The start of the core reset is delayed three cycles behind the mouth
register, and its end is not delayed. The core's reset and clear state reach
the AXI slave through a ``ctl_clk`` register, so the AXI ready outputs fall
at a ``ctl_clk`` edge before any core logic enters reset.

When the core reset ends, every partition clears all its SRAM rows and its
Bloom filter in 256 cycles. The top counts 264 cycles from the end of the
core reset, which covers the partitions' clear and the registers between
them, and ends its own clear state there. Lookups return misses and the Bloom answers are
held low meanwhile. The controller takes no command until the clear ends,
and the AXI ready outputs stay low until then. A command that was accepted
and had not ended when the core reset began ends with the outcome reset,
exactly once, and is never run. After ``rst_n`` the outcome reads reset and
the tables are empty.

``s_axi_aresetn`` resets the AXI slave and the control registers: staging
registers, the injection control and the read and write channels.
Lookups, the tables, the outcome and a running command are untouched.

While either reset or the clear is active, the AXI slave holds its ready
outputs low. The minimum lengths are given below.

.. table:: Minimum reset lengths

   =================  ===================  ===============================================
   Reset              Minimum              Why
   =================  ===================  ===============================================
   ``rst_n``          16 ``clk`` cycles    flushes the 14-stage valid pipeline and covers
                                           the mouth register, the 3-cycle delay and
                                           two ``ctl_clk`` edges
   ``s_axi_aresetn``  4 ``ctl_clk`` edges  covers the mouth register and the slave's
                                           channel registers
   =================  ===================  ===============================================

6.3 Scan and clock gating
-------------------------

The modes are ``func`` and ``shift``. Every flip-flop is a scan flop (ASAP7
SDFH, QN only, so chains invert) with no asynchronous reset. The scan ports
stand in the RTL, with the outputs tied low there. Each partition has two
chains (``scan_in[1:0]``, ``scan_out[1:0]``). The top has four chains of its
own and the sixteen partition chains, on ``scan_in[19:0]`` and
``scan_out[19:0]``. Chain ``4 + 2p + c`` is chain ``c`` of ``u_part<p>``,
and it begins and ends on a top scan flop at the strip's mouth.

The chains are stitched after global placement, by location. The flops of
a level are cut into twice as many bands as it has chains, each band
running away from the pin edge (north in the partition, west at the top).
Chain ``k`` runs out along band ``2k`` and back along band ``2k + 1``, so
both of its ends lie at the pin edge, beside its ports. The mouth flops are
left out of the top's own chains. Their SI is tied to their D, so they pass
a partition chain in both modes. The stitching writes each chain's ports,
length and end flops to a report, which the scan shift simulation reads.

Once the top's tree is built, its own chains are stitched again by clock
leaf. The flops of each leaf net stay together in nearest-neighbour order,
and the leaves follow the same bands, so a chain leaves a leaf net only
once per leaf. Stitched by location alone, most hops ran between the
column taps and the overflow array's gated branches, whose arrivals differ
by up to 20 ps, and nearly every such hop took hold buffers.

Clock gates are behind the wrapper ``acl_clock_gate`` (an ICG cell whose
test pin is ``scan_en``). The SRAMs are behind the ``acl_sram_*``
wrappers. While ``test_mode`` is high the partitions hold every SRAM enable
low, so scan capture leaves the memories unchanged.

``scan_en`` and ``test_mode`` are static test controls, and they reach the
clock gates, the scan flops and the SRAM enables without a register at
either level. A scan flop on their path would take shifted data and toggle
them during shift. They are, with ``ctl_clk_en``, the exceptions to the rule
that every port ends on a register.

7 Floorplan
===========

7.1 Partition
-------------

The partition's outline is derived from 7,352 um2 of SRAM and 3,220 um2 of
cells at a starting utilization of 53%, which gives 19,950 um2. The cell
area is that of the first placement (21,228 cells with scan flops and
taps), which came out 22% above the planned 2,650 um2. A width to height
ratio of 0.6 then gives 109.512 um (2,028 sites) by 182.25 um (675 rows).
Its pin edge is the north edge in its own frame. The columns run from west
to east as listed in the integration notes, section 4.

Rows shorter than 14 um get no well taps, so every channel between two
SRAMs holds at least 14 um of rows beside the 2 um macro halos. The
channels L and R are therefore 18 um wide instead of a bare 12 um, and the
spine gives up the difference. The near ways (0 and 2) are flush with the
pin edge and the far ways (1 and 3) with the south edge, which leaves 14.25
um of rows between them. Shorter row pieces are removed, so no cell can be
placed there.

SRAM pins are M4 bars 24 nm high, and the router finds no access point on a
pin that lies off the M4 tracks (48 nm pitch). Each SRAM is therefore moved
down by less than one track pitch from its planned place until its pins lie
on tracks, which moves the near ways and the Bloom SRAM down by 42 nm.

The partition's clock tree is built on M5 wiring (about 19 ohm/um, against
the platform's 51) from LVT buffers. The SRAM clock pins are taken off the
clock before the tree is built and joined to the nearest register leaf net
afterwards, so each SRAM is clocked with the registers beside it. The
constraints are then read again against the built tree, because the port
delays count from its mean arrival, and setup and hold are repaired at SS
and FF together.

7.2 Top
-------

The partitions form two rows of four with channels of 8.424 um (156
sites, against at most 10 um), the north row (``u_part0`` to ``u_part3``, west to east) placed MX and the south
row (``u_part4`` to ``u_part7``) R0, so one pin order serves both rows. The
strip between the rows is 39.96 um tall (148 rows) and holds all top logic.
It is taller than the planned 30 um so that the 324 ports fit across its
mouth on the west edge, on alternating M4 and M6 tracks, key bit 0
northmost, then the result and control ports. The partition pitch of
117.936 um is a multiple of the site (0.054 um) and of the M5 track pitch
(0.048 um), so the partition pins, which are M5 bars, lie on the top's
tracks. The die is 463.32 um by 404.46 um.

The partition routes on M1 to M6, with power on M1 and M2 rails and M5 and
M6 straps, its M6 straps being its power pins. The top routes signals up to
M7 and carries power on M7, M8 and M9. Power enters through 16 um bump pads
on a 40 um grid for each rail.

The top's clock enters at the middle of the strip's mouth. A buffer there
drives a trunk that runs east on the strip's centre line to the strip's
middle, with a repeater every half column pitch, and splits into a west and
an east half. Each half feeds one buffer at each of its two columns, at the
x of the columns' partition clock pins, so every branch begins behind the
same nine buffers, the same length of wire and the same load. The
trunk and column nets are routed with double spacing from M4 up, which
keeps their coupling low and alike in both halves. Their width stays at
the default, because the kit's width tables allow 24 nm and then only 120
nm and up on M4 and M5. Each column
buffer drives three branches: the north and south partition clock pins, the
column's clock gates (``u_ctl_clock`` among those of the first column) and
the column's registers. The tree builder adds buffers below the register
and gate branches only. Each branch is then delayed at its start until its
mean clock arrival meets that of the latest branch. The gated branches of
a column take most of their delay ahead of the gates, on the column's gate
net, because a gate balanced only behind itself is clocked about 320 ps
before its registers and its enable path loses that time.

A partition branch counts with the mean clock arrival at the partition's
pin registers, because every path through a partition pin starts or ends
on one of them. The partition's flow measures it on the routed partition
for each corner, in a session of its own and with the port driver of the
partition's constraints, and writes it beside the timing model. The
partition branches then set the goal. The model's own clock tree path
spans all registers and was about 50 ps early against the flat timing.
Inside the partition the clock pin sits at the middle of the pin edge, and
the SRAM clock pins hang on the register tree.

The 253 port registers of the ingress, egress, AXI slave, reset and scan
mouth logic are put on free sites in the west 30 um of the strip before
global placement and held there, so that every port meets a register at
the mouth and those registers share one clock arrival.

8 Budgets
=========

The budgets that the sign-off command does not measure are held by the
project's own scripts, as listed below.

.. table:: Project budgets

   ==============================  ================================================
   Budget                          Value
   ==============================  ================================================
   Partition port budget           60% of the period outside, 40% inside, from the
                                   mean clock arrival, each direction
   Static IR drop per rail         1.0% in the partition plus 2.0% at the top
   SLVT cells per level            at most 32%
   Cells                           the estimates of section 1, reported at every
                                   synthesis
   Channels between partitions     at most 10 um
   Partition outline               width to height 0.6, pins on the north edge,
                                   53% utilization at floorplan
   ==============================  ================================================

8.1 Project checks
------------------

The sign-off command judges each level alone. The budgets that span both
levels and the targets that it does not measure are held by the project's
scripts, which ``make signoff`` runs after the command on both levels. Each
script fails when an input is missing or cannot be read, and each is shown
failing on a bad input kept in ``tests/cases`` (``make checks-bad``). They
are listed below.

.. table:: Project checks

   ===============  ==========================================  ==========================
   Make target      Measures                                    Limit
   ===============  ==========================================  ==========================
   flat-timing      setup and hold of the top with all eight    slack not negative
                    partition copies, extracted, in func and
                    shift mode at SS and FF
   ir-sum           partition drop plus top drop, each rail     3.0% of the supply
   clock-report     clock arrival at each partition's pin       44.4 ps around the top's
                    registers, top arrival plus the             mean arrival
                    partition's own insertion
   floorplan-final  SLVT share of logic cells, each level       at most 32%
   scan-shift       every chain at both levels                  section 10.1
   bench-icarus     four-state run after both resets            no unknown control output
   eco-cones        next state of the changed partition's       each proved equal
                    registers that the command's equiv leaves
                    undecided, and of every hash register
   ===============  ==========================================  ==========================

Flat timing reads one corner per session and the top's SDC of the mode.
The clock root inside each partition copy is cut while the SDC measures
the mean clock arrival, so that port budgets count from the top's own
registers, as in sign-off.
Hold inside each partition is reported beside the partition's own figure.

The partition's pin registers are clocked through the top's tree and then
the partition's own, so their flat arrival is held within max(5% of 888.8
ps, 30 ps) = 44.4 ps of the top's mean arrival. This is the window that
each level's port registers keep around their own mean, carried across
the boundary.

9 Late change
=============

The late change removes a way with an uncorrectable error from that
lookup's compare, and counts such errors in each partition. The base design
already computes the uncorrectable flag per way and reserves a 16-bit
counter field in the partition status word, which reads zero.

The change lands as an ECO on the signed-off partition layout. Its outline,
pins, pin order and nine SRAMs are kept, and all eight placements take the
changed partition. The top's RTL does not change, because its controller
already copies bits 31:16 of the status word into PART_STATUS. The top is
reassembled with the changed partition and timed flat. The RTL change names
the late change as its reason.

9.1 Lookups
-----------

In the changed partition a way takes part in a lookup's compare only when
its read is not flagged uncorrectable. The partition's result in each case
is given below.

.. table:: Partition result after the late change

   ===============================================  ===========================================
   Case                                             Partition result
   ===============================================  ===========================================
   No way matches, or only flagged ways match       miss (``rs_hit`` low, zero priority and
                                                    action)
   Two ways match and one of them is flagged        the rule of the way that is not flagged
   A matching way has a single, corrected error     its corrected rule, as in the base design
   A flagged way that is empty or does not match    no effect
   ===============================================  ===========================================

A partition miss takes part in the merge of section 2.7 like any other, so
the overflow result or another partition's result wins, or the lookup
misses. A flagged way is left out whatever it holds, because its valid bit
and value cannot be trusted. A rule whose only stored copy is flagged is
therefore not found by lookups. Read entry finds such slots by their flag.

Commands keep the base behaviour. The insert engine's search and walk and
the delete see the ungated hit and the flag as before. An insert updates
in place, and a delete clears, only a valid slot whose value as read equals
the command's masked value (sections 4.2 and 4.3), whether it is flagged
or not. A flagged way still counts as occupied, is never a victim and is
never rewritten by a move. Gating the search as well would let a reinsert
place a second copy beside the flagged one, the case S4 that the plan
review closed (section 2). Taking a flagged way as free would let an insert
overwrite a slot whose contents are unknown.

Software can recover a flagged rule by inserting it again or by deleting
it only when the double error leaves the slot's valid bit and value as read
intact. The insert then rewrites the slot with the command's value and
fresh check bits and ends as updated, and the delete clears it and lowers
the resident rule count by one. A double error that reaches the valid bit
or the value leaves a slot that no command finds by value. The outcomes
for such a slot are given below.

.. table:: Flagged slot whose valid bit or value reads wrong

   ===============================  =========================================================
   Action                           Outcome
   ===============================  =========================================================
   Insert of the rule again         handled as a new rule (section 4.2), so it ends inserted
                                    in another slot with the resident count one higher, or
                                    spilled, or full
   Delete of the rule               clears only the copy that a reinsert placed, or the
                                    overflow entry, and otherwise ends as not found
   Lookups                          the slot stays occupied and adds one to the error count
                                    at every lookup that reads its row in that way
   Write raw of the all-zero value  clears the slot, which then reads empty and unflagged
   and word                         because the all-zero word is a codeword
   ===============================  =========================================================

Raw writes do not change the resident rule count (section 4.4), so after
the slot is cleared the count stays one above the rules that the table
holds. The partition refuses write care mask while the count is not zero,
and ``rst_n`` brings it back to zero. A delete that clears table slots
lowers the count by one (section 4.4), whatever wrote them, so deletes of
rules written raw also lower it.

9.2 Uncorrectable error count
-----------------------------

Each partition counts the flagged way reads of its lookups. Every counted
lookup adds the number of its four ways whose read is flagged
uncorrectable, from 0 to 4. The rules and their reasons are given below.

.. table:: Uncorrectable error count

   ===========  ========================================  ========================================
   Item         Rule                                      Reason
   ===========  ========================================  ========================================
   Increment    the number of the lookup's four ways      each partition counts such errors, and
                that are flagged, 0 to 4                  each flagged way read is one error that
                                                          a lookup met
   Ways         any flagged way of the lookup, valid or   the flag alone means that the lookup
                not, matching or not. A corrected single  lost a way, while a corrected way
                error adds nothing.                       still takes part
   Qualifier    the P5 lookup valid ``lookup_pipe[3]``    lookups during the table clear read no
                of the partition, which is qualified      way, and one valid serves both the
                with the table clear at P0 and also       result and the count
                gates ``rs_hit``
   Slots        lookups only. The insert engine's probes  read entry returns the flag itself
                in idle slots, the search of insert,      (READ_FLAGS[9]), and a walk reads a
                delete and Bloom decrement in the         bucket up to five times, which would
                command slot, and read entry are not      tie the count to command traffic
                counted.
   Width        16 bits, status word bits 31:16, read     the field that the base design reserves
                as PART_STATUS[31:16]
   Saturation   an addition that would pass 0xFFFF        a wrapped count would understate errors
                leaves 0xFFFF, which holds until
                cleared
   Clear        the partition status command returns      the customary read-to-clear error
                the count, and the counter then holds     counter, which needs no new command and
                the increment of that same cycle (0 to    no change at the top or the pins, and
                4), also from 0xFFFF. No other command    lets a saturated count recover without
                or register access touches it.            ``rst_n``, which clears the tables
   Reset        partition ``rst_n`` clears it,            as the resident rule count
                ``s_axi_aresetn`` does not
   Test mode    undefined after ``test_mode`` has been    scan shift loads the counter flops, and
                high, until the next ``rst_n``            the SRAM enables are held low, so the
                                                          flags are not defined
   ===========  ========================================  ========================================

The top sends the status command only for the read partition status
command of software, so no count is cleared unseen. An AXI read of
PART_STATUS returns the word of the last read partition status command of
any partition and clears nothing.

Lookups that meet the table clear after ``rst_n`` are never counted,
because their P5 lookup valid is low. A lookup already in flight when
``rst_n`` arrives has passed that qualifier, and only the reset of the
counter removes it. At the partition pins the last such lookup has
``kb_valid`` high in the first cycle of ``rst_n`` low, and its increment is
written at the end of the sixth cycle, so ``rst_n`` must be low for at
least 6 cycles at the pins. A shorter one leaves the increments of the
lookups of its last cycles in the count. At the top, ingress drops keys
from the first cycle of ``rst_n`` low, and the partitions' ``rst_n`` falls
four cycles after the port and stays low for two cycles fewer than the
port. A port ``rst_n`` of 5 cycles or more therefore leaves no lookup in
the count, and the top's minimum of 16 cycles (section 6.2) gives 14 cycles
at the partition pins. A port ``rst_n`` shorter than 3 cycles does not
reset the core, and the count then keeps every lookup.

A status read and an increment meet when the increment is written at the
clock edge that captures the status word, which is the case for a lookup
that reached the partition pins four cycles before the status command. The
read then returns the count without that lookup, and the counter holds that
lookup's increment afterwards, also when it stood at 0xFFFF. Each flagged
way read is therefore returned by exactly one status read, unless the count
has reached 0xFFFF, where it holds, or ``rst_n`` comes first. The interface
specification, section 4.3, gives the cycles at the partition pins.

9.3 Pipeline
------------

The flag gates the way's hit in P6, cycle 9 of section 3. Each way's P5
registers hold its hit and its uncorrectable flag, both written at the end
of cycle 8. In P6 each way's hit enters the four-way priority select only
while its flag is low. The increment is the number of set flags among the
four, forced to zero while the P5 lookup valid is low. It is added to the
count with saturation, and the counter is written at the end of cycle 9,
at the edge that writes the partition's result registers. The latency
stays 14 cycles, and the result registers, the pins and their order, the
outline and the SRAMs do not change.

The gate stands after the P5 registers for two reasons. The P5 hit
register also feeds the insert engine's search, which keeps the ungated
hit. In P6 the gate lies on the hit inputs of the select, beside its
12-bit priority compares rather than behind them, while the correction
and the 128-bit compare of P5, the path from the SRAM data, stay as signed
off.

The 16 counter flops are scan flops. They are inserted as one run into the
partition chain whose band holds them, so that chain grows by 16 flops and
the stitch report is written again.

9.4 ECO size targets
--------------------

The ECO starts from the signed-off partition layout. Its sign-off
configuration keeps the ports, pins, pin order, outline and placement (no
start cell moved or removed, the SRAMs included), allows resized cells,
and sets goals on the cells added and the nets rerouted, derived below
for one partition. The first three rows come from a synthesis of the
added logic alone (Yosys, the kit's RVT cells at the slow corner, flops as
DFFHQN), and the last two are estimates. The nets of a row are the outputs
of its new cells and the nets already in the layout that gain or lose a
load.

.. table:: Added cells and rerouted nets per partition

   ===============================================  =====  =====  ======================================
   Item                                             Cells  Nets   Nets counted
   ===============================================  =====  =====  ======================================
   Hit gates, one AND and one inverter per way      8      16     8 new, 4 hit and 4 flag nets
   16-bit counter, 0 to 4 addend, saturation,       98     99     98 new, the P5 lookup valid
   clear
   Status word bits 31:16                           16     32     16 new, 16 present data inputs of
                                                                  ``ur_data``
   Clear and select decode                          4      6      4 new, 2 present decode nets
   Hold, fanout and clock allowance                 24     30     24 new, reset, scan enable, two clock
                                                                  leaves, the chain splice, one spare
   Sum                                              150    183
   Goal                                             160    200
   ===============================================  =====  =====  ======================================

The allowance of 24 cells holds a hold buffer on each of the 16 new scan
hops, where a flop drives the next one directly, and eight more cells for
the reset and scan enable branches and the clock leaves that take the new
flops. The counter takes 11 cells more than a count of one per lookup
would (87), for the sum of the four flags and the carry chain of a 3-bit
addend in place of an incrementer. The sum still fits under the goals,
which are kept, and it leaves about 7% on cells and 9% on nets. At most 160
cells are added (0.7% of the signed-off partition's 23,039 cells and taps),
and at most 200 nets are rerouted. Setup and hold keep the limits of the
partition's sign-off.

10 Verification
===============

A SystemVerilog reference model of the rule set and the commands comes
before the RTL and is the testbench's scoreboard. The self-checking
top-level testbench is written from this specification and the interface
specification. It tests every partition where it stands, in all eight
places. Its workload run sends keys in 15 of every 16 cycles with
inserts in the idle slots and prints ``FIGURE lookup_rate_pct``, ``FIGURE
latency_cycles`` and ``FIGURE insert_cycles``.

The partition's single-error correction is checked at every one of the
162 codeword positions in each of the four ways of one row pair. A lookup
checks each data-bit correction, and readback of the word checks the
check-bit corrections. The cuckoo walk is checked with both ways of the
new rule's first bucket flagged uncorrectable, for both values of ``r``,
so that move 0 falls back to the other bucket, where the preferred way is
uncorrectable and the way beside it must be the victim.

Some partition behaviour cannot be seen at the top's ports. A Bloom
counter never passes the number of overflow entries (11), so counter
saturation and the choice of counter do not show there, and Bloom false
positives are masked by the overflow array's full key compare. The
partition therefore has a testbench of its own, which is the bench of its
sign-off configuration. It drives one partition at its own ports as the
top does, against a model of its table and Bloom filter, and checks every
result, every response beat and ``rs_bloom_hit`` exactly. Its runs are
listed below.

.. table:: Partition testbench runs

   ===============  ==============================================================
   Run              Content
   ===============  ==============================================================
   workload         Keys in 15 of every 16 slots and commands only in the
                    sixteenth, as the top sends them, over inserts with walks
                    and spills, deletes, updates and reads. Its activity gives
                    the partition's power.
   table            Inserts, updates, walks, spills, deletes and masks. The way
                    that move 0 prefers is flagged uncorrectable in each of the
                    four ways in turn. Rows 0 and 255 are written before a reset
                    and read after it, with the all-ones mask.
   Bloom            One rule is spilled until its counters reach 15, so that the
                    sixteenth spill ends as full, and is brought back to zero.
                    Each counter number is spilled alone as first and as second
                    counter. Keys one bit away from spilled rules are looked up.
   errors           Every single error and a double error on each data position,
                    in every way.
   random start     The table run from random register and memory contents.
   ===============  ==============================================================

At a release the sign-off command counts only a design's own bench, so the
partition's mutant draw and coverage rest on this testbench alone. The top
holds commands until the partitions' clear has ended and sends none while
a response is in progress, and no lookup result is defined while
``test_mode`` is high, so none of these is tested at the partition.

10.1 Scan shift and four-state runs
-----------------------------------

The sign-off command does not trace scan chains, so every chain is flushed
in a gate-level simulation of each level's final netlist. The simulation is
four-state, in Icarus, with the platform's cell models and the project's
SRAM models. LVT and SLVT cells use the RVT models. Flop outputs are given
10 ps of delay, because the clock tree has none in simulation. ``scan_en``
and ``test_mode`` are held high, ``clk`` runs at the 10 ns shift period,
and every other input takes new random values in each cycle. Each chain
shifts its own random pattern, 256 bits longer than the longest chain.

The chains and their lengths are taken from each level's stitch report. At
the top, a partition chain is one mouth flop, the partition chain and a
second mouth flop long. Before simulating, the number of scan flops in each
netlist must equal the number that its chains hold. The top is simulated
with the partition netlist in all eight places, in three runs that each
keep some partitions active. The pass conditions are listed below.

.. table:: Scan shift pass conditions

   ==============  ================================================================
   Item            Condition
   ==============  ================================================================
   Chain output    equal to the chain's input delayed by exactly its length in
                   cycles, or to its inverse, in every compared cycle
   Unknown values  no X or Z on ``scan_out`` after the chain is flushed
   Coverage        every chain of the report compared
   ==============  ================================================================

A chain may be true or inverted, because each SDFH flop inverts. The check
must fail when one scan input is moved to another chain, when one flop is
bypassed, and when one scan input is left undriven.

The four-state Icarus run checks that no control output is unknown after
both resets. It must fail on a copy of the RTL in which the AXI write
response register has no reset.

10.2 Late change
----------------

The reference models of both benches take the gated compare and the count
of section 9, and the benches check the changed partition against them.
The model's count of a partition is the saturating count over each
interval between its status reads. It is the number of flagged way reads
of the lookups whose increments fall in the interval, with the boundary of
the interface specification, section 4.3, or 0xFFFF when that number
passes 0xFFFF. Checks of the base behaviour (a flagged way that still
hits, a count field that reads zero) follow the changed rule.

The partition bench's error run writes double errors by raw write into
each of the four ways and checks that a rule whose only copy is flagged
misses, that of two copies of one value with different actions, made by
raw writes, the unflagged one is returned, and that a rule with a single
error still hits. After each step a status read must return the number of
flagged way reads since the last read, for lookups with one, two, three
and four flagged ways, and nothing for corrected errors. Searches, walks
beside a flagged way and read entry of flagged slots must leave the count
as it was.

More than 65,535 flagged way reads between two status commands must read
0xFFFF. This is driven twice, with 65,540 lookups of a row with one
flagged way, and with 16,384 lookups of a row pair whose four ways are
flagged, where the last addition would take the count from 65,532 past
0xFFFF. A later read must return only the way reads since that read. A
read straight after ``rst_n`` must return zero, also when lookups of a
flagged row reach the pins in each of the six cycles up to the first cycle
of a 6-cycle ``rst_n``. The meeting case is driven with lookups of a row
pair with two flagged ways at the pins five, four and three cycles before
a status command, from a count of zero and again from 0xFFFF. The read
must return the earlier count plus 2 (0xFFFF when saturated), and the next
read, with no lookup between, must return 4.

The outcomes of section 9.1 for a slot whose valid bit reads wrong are
checked on the only copy of a resident rule. A reinsert must end as
inserted in another slot with the resident count one higher, and a delete
must clear that copy alone. After a write raw of the all-zero word, read
entry must show the slot empty and unflagged, lookups of its row must add
nothing, and write care mask must be refused until ``rst_n``.

The top bench's error run flags rules in all four way numbers of at least
three partitions, with the same key matching a lower-priority rule of
another partition, an overflow entry, or nothing, and checks that the
result falls to that rule, to the overflow entry or to a miss. It reads
PART_STATUS twice after each status command, and both reads must return
the same word, which must equal the model's count for that partition and
interval. The run also drives more than 65,535 flagged way reads in one
partition between two status commands, which must read 0xFFFF. The
partition bench counts in the partition's mutant draw, which then includes
the gates and the counter. Because that draw holds few mutants of the new
logic, ``make eco-mutants`` also runs the patched partition bench on 16
hand-made mutants of the select gates, the count, its saturation, its
clear on read and its reset (``tests/cases/eco_mutants.ini``), and fails
unless every one is caught. The changed layout then takes the sign-off
command with the goals of section 9.4, the scan shift with the longer
chain at both levels, and flat timing of the top with eight changed
copies.

Every register that the change leaves alone keeps the base synthesis's
cone in the changed layout, while the sign-off command compares that
layout with a new synthesis of the patched RTL. The two syntheses
associate the XOR trees of the hashes and of the SEC-DED syndromes
differently, and the command's equiv leaves those registers undecided.
``make eco-cones`` proves them instead. Both netlists are cut at register
outputs, macro outputs and ports, ``scan_en`` is held low, and each
register's next state is built as a BDD in both and compared. The leaves
are ordered by a depth-first walk of the cone, which keeps each key bit
beside its care-mask bit. The check covers the registers that the
command's last run lists as undecided and every bit of ``h2_p1``,
``bloom_row_p1``, ``row_east_p1`` and ``row_west_p1``, and each must be
proved equal. It must fail when one XOR gate of ``h2_p1[3]`` reads a key
bit from outside its cone (``make eco-cones-bad``).

11 Speed grade at 1.2 GHz
=========================

Release 1.1 adds a speed grade that runs ``clk`` at 833.3 ps (1.2 GHz) and
``ctl_clk`` at 1,666.6 ps. Its function is release 1.0 with the late
change, built as a new implementation from the patched RTL. It keeps
release 1.0's partition outline, pins and pin orders, SRAM and partition
placement, channels, power grid and bumps, so that its partition views can
replace the base partition's in the same top floorplan. Every other target
of the specification holds unchanged, and the estimated SRAM power rises
with the clock to 6.4, 2.14 and 1.6 mW. The sign-off names are
``acl_partition_1200`` and ``mtwara_acl_1200``.

The grade's sources are the base sources with the late change's patches
and then the grade's own (``grade/*.patch``) applied, in a copy of their
own, so that release 1.0 and its late change rebuild unchanged. Its
constraints set the period and read release 1.0's files, and its flow
settings include release 1.0's and override the clock and the repair
margins. ``make signoff-1200`` builds and judges both levels, and ``make
views-1200`` writes their hand-off views.

11.1 Budgets
------------

The grade keeps the absolute port budgets and the uncertainties, and the
partition pin budget stays 60% outside and 40% inside. The budgets of both
releases are listed below in ps. An inside figure is the period less the
outside delay and the setup uncertainty.

.. table:: Budgets of release 1.0 and of the grade

   ==========================================  ========  ========  ========
   Item                                        888.8     833.3     Change
   ==========================================  ========  ========  ========
   ``clk`` period                              888.8     833.3     -55.5
   ``ctl_clk`` period                          1,777.6   1,666.6   -111.0
   Setup uncertainty                           27        27        0
   Hold uncertainty                            8         8         0
   Partition pins, outside (60%)               533.3     500.0     -33.3
   Partition pins, inside less uncertainty     328.5     306.3     -22.2
   ``key_*`` and ``ctl_clk_en``, inside        506.8     451.3     -55.5
   ``res_*``, inside                           461.8     406.3     -55.5
   ``s_axi_*``, inside                         770.6     659.6     -111.0
   Pin and port registers around the mean      44.4      41.7      -2.7
   ==========================================  ========  ========  ========

A path inside one level loses 55.5 ps, an AXI4-Lite path 111.0 ps, and a
path across the partition pins 22.2 ps inside the partition, 33.3 ps at
the top and 55.5 ps when timed flat.

11.2 Classes of the release 1.0 layouts
---------------------------------------

Run 39's routed layouts were timed at SS with the grade's constraints,
the partition alone, the top alone on the partition's timing view, and
flat with all eight copies (``scripts/grade_classes.tcl``). A class is a
pair of start and end points with bus, generate and copy indices
collapsed. Every class with an endpoint under +30 ps that misses at 833.3
ps is listed below. The same sessions at 888.8 ps give release 1.0's
figures (+23.5, +18.6 and +1.5 ps, and +36.5 ps flat through the partition
pins). Hold does not depend on the period and keeps release 1.0's +5.1 ps
or more.

.. table:: Classes that miss at 833.3 ps (run 39's layouts)

   =========  =====================================================  ====  ====  ======  =====  ======  =======
   Level      Class                                                  Ends  Miss  Slack   Cells  Launch  Capture
   =========  =====================================================  ====  ====  ======  =====  ======  =======
   partition  ``u_way0.hit`` to ``rs_priority[*]`` (changed)         12    12    -36.9   14     315.3   276.4
   partition  ``up_op_p0[*]`` to ``row_east_p1[*]``                  8     7     -32.0   14     314.4   273.8
   partition  ``up_op_p0[*]`` to ``row_west_p1[*]``, ``h2_p1[*]``    16    12    -23.7   14     314.4   270.5
   partition  ``u_way0.hit`` to ``rs_action[*]`` (changed)           6     2     -21.7   14     315.3   274.1
   partition  ``up_op_p0``, ``up_valid_p0``, ``clearing`` and        56    21    -15.7   13     314.5   273.8
              ``u_engine.state`` to the hash rows
   top        ``u_ingress.valid`` to ``column[*]...kb_data[*]``      74    30    -54.0   8      638.2   518.4
   top        ``s_axi_araddr[*]`` to ``u_axi_slave.s_axi_rdata[*]``  32    27    -51.1   10     641.9   561.2
   top        ``u_overflow.probe_key[*]`` to ``match[*]``            5     1     -40.0   13     625.9   562.0
   top        ``command_op[*]`` to ``column[*]...up_data[*]``        15    6     -23.7   9      636.9   518.6
   top        ``u_ingress.valid`` to ``column[*]...kb_tag[*]``       5     2     -21.5   10     638.2   518.0
   top        ``inject_armed`` (``ctl_clk``) to ``kb_tag[*]``        2     1     -17.8   8      647.2   518.0
   top        ``s_axi_araddr[*]`` to ``s_axi_rresp[*]``              1     1     -15.1   9      641.9   558.1
   top        ``write_entry`` to the pattern clock gates             10    4     -8.6    4      645.0   380.1
   top        ``key_tag[*]`` to ``u_ingress.code[*]``                3     1     -6.3    11     633.0   552.1
   flat       ``partition_scan_in[*]`` to ``u_part7/...SI``          2     1     -19.7   6      634.2   462.3
   =========  =====================================================  ====  ====  ======  =====  ======  =======

Slacks, launch and capture clock arrivals are in ps, and Cells counts the
data path. The flat design repeats the two levels' classes in every copy.
The only flat class that the levels do not show is the scan hop into the
eastern partitions, which the top alone times at +67.4 ps on the
partition's view. The view leaves out the partition's share of the
crossing net, whose first buffer inside sees a slew of 478 ps. The Bloom
answers and the update responses keep more than +30 ps flat.

11.3 Means
----------

The means were taken in the order synthesis at 833.3 ps, a larger LVT and
SLVT share within 32% per level, copies of high-fanout registers,
placement and the clock tree. The RTL changes only where the reading shows
that a class cannot close otherwise. The means chosen per class are listed
below.

.. table:: Means per class

   ====================================  ==============================================================
   Class                                 Means
   ====================================  ==============================================================
   Partition, hit to the select          Synthesis of the patched RTL at 833.3 ps folds the late
                                         change's gates into the four-way select, which the ECO had
                                         added as a NAND2x1 and an inverter (148 ps).
   Partition, command to the hash rows   Synthesis and repair at 833.3 ps, which size the two BUFx10
                                         stages of the ``up_op_p0`` decode and the RVT gates of the
                                         XOR tree.
   Top, ingress valid to the banks       A copy of the valid register, ``select_key``, drives only the
                                         key bus multiplexer (section 11.4). Repair aims 40 ps above
                                         zero, because release 1.0's top lost 46 ps from the tree to
                                         the routed layout.
   Top, AXI4-Lite read address           Repair at 833.3 ps, which times these paths over two core
                                         cycles, of the four decode stages (356 ps, 70 loads). A
                                         register behind ``s_axi_araddr`` stays in reserve, since it
                                         would change the port's behaviour.
   Top, overflow probe to match          Repair at 833.3 ps of the match tree's four RVT cells.
   Top, command and injection to banks   As the ingress valid class, with the bank clocks.
   Flat, scan hop into a partition       Repair at 833.3 ps of the crossing net's driver at the top,
                                         judged by flat timing with all eight copies, and an ECO round
                                         on the routed top where it still misses.
   ====================================  ==============================================================

11.4 Key bus select
-------------------

Each column's distribution bank loads either the key or, in an idle slot,
the command value. The four banks' multiplexers have the same inputs, and
synthesis merges them into one, whose 128 outputs run east to all four
banks. In release 1.0 the ingress valid register selects it and also
drives 140 other loads along the strip, through a tree of 8 buffers and
512 um of wire (230 ps). The grade's patch ``grade/key_select.patch``
adds ``select_key``, a register that loads the same value as
``u_ingress.valid`` and selects only the key bus multiplexer, so that it
is placed beside it. Synthesis keeps it apart from ``valid``. The
latency, the ports and the behaviour of every bank are those of release
1.0, and the locked benches pass on the patched RTL at 833.3 ps.

A copy of valid for each column was tried first (run 47). The four
multiplexers then had different selects and were no longer merged, so the
key and the command value, 256 bits, ran the length of the strip to four
multiplexers beside the banks. Global routing of the top was still
removing overflow after 30 extra iterations, where release 1.0's had
needed 10.
