.. =============================================================================
.. interface.rst : ports, registers and commands of MTWARA-ACL
.. =============================================================================

==================================
MTWARA-ACL interface specification
==================================

1 Ports
=======

1.1 Lookup ports
----------------

The lookup ports run on ``clk``. A key is accepted in every cycle in which
``key_valid`` and ``rst_n`` are both high, with no backpressure. The parser
must leave at least one cycle with ``key_valid`` low in every 16 consecutive
cycles. The ports are listed below.

.. table:: Lookup ports

   ====================  ===  =====  ========================================================
   Port                  Dir  Width  Description
   ====================  ===  =====  ========================================================
   ``key_data``          in   128    key, bit 0 northmost on the west edge
   ``key_valid``         in   1      key present in this cycle
   ``key_tag``           in   4      sequence tag of the key, returned with its result
   ``res_valid``         out  1      result present, exactly 14 cycles after its key
   ``res_hit``           out  1      some rule matched
   ``res_priority``      out  12     priority of the winning rule, zero on a miss
   ``res_action``        out  12     action index of the winning rule, zero on a miss
   ``res_tag``           out  4      the key's tag
   ``res_seq_error``     out  1      the sequence tag check failed in this slot
   ====================  ===  =====  ========================================================

``res_valid`` is high in cycle n + 14 exactly when a key was accepted in
cycle n. ``res_hit``, ``res_priority``, ``res_action`` and ``res_tag`` are
zero in a cycle with ``res_valid`` low. ``res_seq_error`` can be high in a
cycle with ``res_valid`` low, when some source returned a valid result in an
empty slot.

1.2 Control and test ports
--------------------------

The remaining ports are listed below. The AXI4-Lite ports run on
``ctl_clk`` and follow the AXI4-Lite protocol, with no ``PROT`` signals.

.. table:: Control and test ports

   ====================  ===  =====  ========================================================
   Port                  Dir  Width  Description
   ====================  ===  =====  ========================================================
   ``clk``               in   1      core clock, 1.125 GHz
   ``ctl_clk_en``        in   1      high in the core cycle that ends at each rising edge of
                                     the 562.5 MHz control clock
   ``rst_n``             in   1      core reset, synchronous, active low
   ``s_axi_aresetn``     in   1      AXI slave reset, synchronous to ``ctl_clk``, active low
   ``s_axi_awaddr``      in   16     write address (byte address, bits 1:0 ignored)
   ``s_axi_awvalid``     in   1
   ``s_axi_awready``     out  1
   ``s_axi_wdata``       in   32
   ``s_axi_wstrb``       in   4
   ``s_axi_wvalid``      in   1
   ``s_axi_wready``      out  1
   ``s_axi_bresp``       out  2      OKAY (0) or SLVERR (2)
   ``s_axi_bvalid``      out  1
   ``s_axi_bready``      in   1
   ``s_axi_araddr``      in   16     read address (byte address, bits 1:0 ignored)
   ``s_axi_arvalid``     in   1
   ``s_axi_arready``     out  1
   ``s_axi_rdata``       out  32
   ``s_axi_rresp``       out  2      OKAY (0) or SLVERR (2)
   ``s_axi_rvalid``      out  1
   ``s_axi_rready``      in   1
   ``test_mode``         in   1      scan test, holds the SRAM enables low
   ``scan_en``           in   1      scan shift enable, opens every clock gate
   ``scan_in``           in   20     scan chain inputs
   ``scan_out``          out  20     scan chain outputs, low until the chains are stitched
   ====================  ===  =====  ========================================================

The slave takes a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
high and no write response is waiting, and it raises ``s_axi_awready`` and
``s_axi_wready`` together for that one cycle. It takes a read when
``s_axi_arvalid`` is high and no read response is waiting. Reads and writes
are independent. Every ready output is low while ``s_axi_aresetn`` is low,
while the core is in reset and during the table clear that follows. The
ready outputs, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the first
``ctl_clk`` edge that samples ``s_axi_aresetn`` low.

2 Registers
===========

2.1 Register map
----------------

The registers are 32 bits wide at word addresses. A read of an address that
is not listed, or a write to a read-only or unlisted address, is answered
with SLVERR and changes nothing; such a read returns zero. A read of
COMMAND returns zero with OKAY. Byte strobes are honoured on the read-write
registers. The map is given below.

.. table:: Register map

   =======  ================  ====  ======================================================
   Address  Name              Type  Fields
   =======  ================  ====  ======================================================
   0x0000   ID                RO    0x4D41_0001
   0x0004   CONFIG            RO    [7:0] ``OVERFLOW_ENTRIES``, [11:8] partitions (8)
   0x0008   STATUS            RO    [0] busy, [7:4] outcome, [11:8] last command code
   0x000C   CYCLES            RO    [15:0] cycles of the last command, saturating
   0x0010   CONTROL           RW    [0] inject: write 1 to arm a tag-check injection
   0x0014   SEQ_ERRORS        RO    [15:0] sequence errors since ``rst_n``, saturating
   0x0020   KEY0              RW    staging value or mask, bits 31:0
   0x0024   KEY1              RW    staging value or mask, bits 63:32
   0x0028   KEY2              RW    staging value or mask, bits 95:64
   0x002C   KEY3              RW    staging value or mask, bits 127:96
   0x0030   RULE              RW    [11:0] priority, [23:12] action
   0x0034   TARGET            RW    [2:0] partition, [17:8] entry address {way, row}
   0x0038   RAW_LO            RW    entry word bits 31:0 for write raw entry
   0x003C   RAW_HI            RW    [1:0] entry word bits 33:32
   0x0040   COMMAND           WO    [3:0] command code, acted on when byte 0 is strobed
   0x0050   READ_VALUE0       RO    read entry: corrected value bits 31:0
   0x0054   READ_VALUE1       RO    read entry: corrected value bits 63:32
   0x0058   READ_VALUE2       RO    read entry: corrected value bits 95:64
   0x005C   READ_VALUE3       RO    read entry: corrected value bits 127:96
   0x0060   READ_WORD         RO    read entry: corrected entry word bits 31:0
   0x0064   READ_FLAGS        RO    [1:0] entry word bits 33:32, [8] correctable,
                                    [9] uncorrectable
   0x0068   PART_STATUS       RO    read partition status: [10:0] resident rules,
                                    holding at 2,047 until ``rst_n``, [31:16]
                                    uncorrectable errors (section 4.3)
   =======  ================  ====  ======================================================

Bits outside the listed fields read as zero, and writes to them are ignored.
Every register resets to zero, except that STATUS reads outcome reset after
``rst_n``, with busy and the last command code zero. ``s_axi_aresetn`` resets CONTROL and the staging registers
(0x0020 to 0x003C). ``rst_n`` resets STATUS, CYCLES, SEQ_ERRORS and the read
result registers (0x0050 to 0x0068).

CONTROL bit 0 reads 1 from the write that arms it until the injection is
made, and then reads 0. The injection is made on the first valid lookup
that the ingress registers capture at or after the edge that takes the
CONTROL write. ``s_axi_aresetn`` disarms it.

2.2 Commands
------------

A write to COMMAND starts a command when busy is low, and is answered with
SLVERR, changing nothing, when busy is high. A COMMAND write without byte 0
strobed is answered OKAY and starts nothing. Busy rises at the write's
acceptance and falls when the outcome is written. While busy is high, the
outcome field holds the previous command's outcome and the code field the
running command's code. CYCLES counts core cycles
from the acceptance edge of the COMMAND write to the edge at which busy
falls. The controller copies KEY0 to KEY3, RULE, TARGET, RAW_LO and RAW_HI
when it takes the command, so they may be rewritten while it runs. The
commands are listed below.

.. table:: Commands

   ====  =================  ===========================================  =========================
   Code  Command            Uses                                         Outcomes
   ====  =================  ===========================================  =========================
   1     insert             KEY (rule value), RULE, TARGET partition     inserted, updated,
                                                                         spilled, full
   2     delete             KEY (rule value), TARGET partition           deleted, not found
   3     read entry         TARGET partition and entry address           done
   4     write raw entry    KEY (stored value as given), RAW_LO,         done
                            RAW_HI, TARGET partition and entry address
   5     write care mask    KEY (mask), TARGET partition                 done, refused
   6     read partition     TARGET partition                             done
         status
   ====  =================  ===========================================  =========================

Any other code ends at once with the outcome bad command, one core cycle
after its write is taken, with CYCLES 1. The outcome codes
in STATUS[7:4] are listed below.

.. table:: Outcomes

   ====  =============  ==============================================================
   Code  Outcome        Meaning
   ====  =============  ==============================================================
   0     none           never reported after a reset (STATUS reads reset instead)
   1     inserted       the rule was placed in the partition's table
   2     updated        a stored rule with the same masked value took the new
                        priority and action, in the table or the overflow array
   3     spilled        the rule was placed in the overflow array
   4     full           no place was found; nothing changed
   5     deleted        the rule was removed from the table or the overflow array
   6     not found      no stored rule had that masked value; nothing changed
   7     done           read entry, write raw entry, write care mask or read status
                        completed
   8     refused        write care mask while the partition or the overflow array
                        holds a rule of that partition; nothing changed
   9     reset          ``rst_n`` ended the command, or ``rst_n`` came since the last
                        command
   10    bad command    unknown command code; nothing changed
   ====  =============  ==============================================================

Each accepted command gets exactly one outcome. A command that ``rst_n``
ends is never run, in part or in full, after the reset.

3 Where requests meet
=====================

The outcome of requests that meet on one address or resource is given
below.

.. table:: Meeting requests

   ============================================  =========================================================
   Case                                          Outcome
   ============================================  =========================================================
   Lookup against an insert, move, delete or     A lookup of the rule that the command changes sees
   spill of the same rule                        either the old or the new rule, and which one is free
                                                 while busy is high. A lookup accepted after busy falls
                                                 (as seen on the AXI port) sees the new rule. Every other
                                                 installed rule is found by every lookup, also while it
                                                 is moved.
   Lookup against a write raw entry or a write   As above for the slot that is written. A raw write may
   care mask                                     create a second copy of a rule, and the result then
                                                 follows section 2.7 of the specification.
   Bloom read against a Bloom write              Never in one cycle: writes use only idle slots.
   Command write while busy                      SLVERR; the running command and the staging copies are
                                                 unchanged.
   Staging register write while busy             Accepted; the running command uses its own copies.
   ``rst_n`` during a command                    The command ends as reset and is not run again. The
                                                 tables are cleared.
   ``rst_n`` in the cycle of a COMMAND write's   The command is accepted or not as the AXI handshake
   handshake, or in any cycle of the transfer    says. An accepted command ends as reset, exactly once.
   of that command to the core
   ``s_axi_aresetn`` during a command            The command runs to its end and writes its outcome.
                                                 Staging registers and CONTROL are cleared.
   ``s_axi_aresetn`` in the cycle of a COMMAND   A write accepted before the reset's mouth register acts
   write's handshake                             is taken by the core and runs to its end. A write not
                                                 accepted has no effect.
   AXI read and write of one register in the     The read returns the value from before the write.
   same cycle
   Lookup that reads an uncorrectable way        After the late change each flagged way that the
   against a read partition status               lookup reads is counted by one read of its partition
                                                 only, this one or the next. Section 4.3 gives the
                                                 cycle that divides them. A flagged way is returned by
                                                 exactly one status read, unless the count stands at
                                                 0xFFFF or ``rst_n`` comes first.
   Write to CONTROL while an injection is armed  The injection stays armed once; one error results.
   Two writes in a row to COMMAND                The second is answered SLVERR while the first is busy.
   ============================================  =========================================================

4 Partition interface
=====================

4.1 Ports
---------

Every partition input is registered at its pin and every output is driven
from a register. The ports are listed below in their order along the pin
edge.

.. table:: Partition ports

   ================  ===  =====  =============================================================
   Port              Dir  Width  Description
   ================  ===  =====  =============================================================
   ``kb_valid``      in   1      lookup in this slot
   ``kb_data``       in   128    key, or the rule value or mask of a command
   ``kb_tag``        in   7      tag code word; bits 1:0 carry entry word bits 33:32 of a raw
                                 write
   ``up_valid``      in   1      command in this slot
   ``up_op``         in   4      command code (table below)
   ``up_addr``       in   10     entry address {way, row}
   ``up_data``       in   32     command data
   ``rs_valid``      out  1      result of a lookup (P6 register)
   ``rs_hit``        out  1
   ``rs_priority``   out  12
   ``rs_action``     out  12
   ``rs_tag``        out  7      the lookup's code word
   ``rs_bloom_hit``  out  1      Bloom answer of the lookup (P4 register), two cycles ahead
                                 of its result
   ``ur_valid``      out  1      response beat
   ``ur_status``     out  4      outcome code, on every beat of a response
   ``ur_data``       out  32     response data
   ``clk``           in   1
   ``rst_n``         in   1      partition reset, synchronous, active low
   ``scan_en``       in   1
   ``test_mode``     in   1
   ``scan_in``       in   2
   ``scan_out``      out  2
   ================  ===  =====  =============================================================

4.2 Partition commands
----------------------

The top sends a command with ``up_valid`` high for one cycle, in a slot with
``kb_valid`` low, and sends no other command until the response has ended.
The two partitions of a column share ``kb_*``, ``up_op``, ``up_addr`` and
``up_data``, and each has its own ``up_valid``. A response ends when
``ur_valid`` falls, so a response is one or more consecutive cycles with
``ur_valid`` high. The partition's commands are listed below. The outcome
codes are those of section 2.2.

.. table:: Partition commands

   ====  ==============  ===================================================  ====================================
   Code  Command         Data                                                 Response beats
   ====  ==============  ===================================================  ====================================
   1     insert          ``kb_data`` value, ``up_data[11:0]`` priority,       one beat; spilled adds four beats
                         ``up_data[23:12]`` action, ``up_data[24]`` spill     with the care mask, words 0 to 3
                         allowed
   2     delete          ``kb_data`` value                                    one beat: deleted or not found
   3     read entry      ``up_addr``                                          six beats: value words 0 to 3,
                                                                              entry word bits 31:0, then bits
                                                                              33:32 in [1:0] with correctable
                                                                              in [8] and uncorrectable in [9]
   4     write raw       ``up_addr``, ``kb_data`` value, ``up_data`` entry    one beat: done
                         word bits 31:0, ``kb_tag[1:0]`` bits 33:32
   5     write mask      ``kb_data`` mask                                     one beat: done or refused
   6     status          none                                                 one beat: ``ur_data`` is the
                                                                              partition status word
                                                                              (section 4.3)
   7     Bloom           ``kb_data`` value                                    one beat: done
         decrement
   ====  ==============  ===================================================  ====================================

The partition uses every later slot that reaches its pins with both
``kb_valid`` and ``up_valid`` low for its own probes and writes. A command
that needs no slot of its own beyond the command slot (read entry, write
raw, write mask, status) answers within 12 cycles.

4.3 Partition status word
-------------------------

The status command returns the partition status word on ``ur_data``, and
the top copies it into PART_STATUS. Its fields are listed below, for the
base design and after the late change of the specification, section 9.

.. table:: Partition status word

   =====  ======================  ===================================================
   Bits   Base design             After the late change
   =====  ======================  ===================================================
   10:0   resident rules,         resident rules, holding at 2,047
          holding at 2,047        until ``rst_n``
          until ``rst_n``
   15:11  zero                    zero
   31:16  zero                    uncorrectable error count: the way reads flagged
                                  uncorrectable in lookups since the last status
                                  command or ``rst_n``, 0 to 4 for each lookup,
                                  holding at 0xFFFF
   =====  ======================  ===================================================

After the late change each lookup adds the number of its four ways that
are flagged uncorrectable, valid or not, matching or not. An addition that
would pass 0xFFFF leaves 0xFFFF. At the edge at which the status word is
captured for ``ur_data`` the counter is loaded with the increment of that
edge (0 to 4), also from 0xFFFF, and ``rst_n`` clears it. No other command
and no AXI access changes it. The count is undefined after ``test_mode``
has been high, until the next ``rst_n``. The cycles at the partition pins
are given below for a status command with ``up_valid`` high in cycle m and
a lookup that reads flagged ways, with ``kb_valid`` high in cycle n.

.. table:: Count and status read at the partition pins

   ==================  ==============================================================
   Event               Cycle
   ==================  ==============================================================
   Status word         captured at the end of cycle m + 2, on ``ur_data`` with
                       ``ur_valid`` high in cycle m + 3
   Lookup increment    written at the end of cycle n + 6, with the lookup's result
                       registers (``rs_valid`` high in cycle n + 7)
   Lookup n <= m - 5   included in the word
   Lookup n = m - 4    not included, and the count holds that lookup's increment
                       after the read, also when it stood at 0xFFFF
   Lookup n >= m - 3   counted toward the next status command
   ==================  ==============================================================

Lookups during the table clear that follows ``rst_n`` are never counted. A
lookup that reaches the pins up to the first cycle of ``rst_n`` low is
removed from the count only by the reset of the counter, so ``rst_n`` must
stay low for at least 6 cycles at the pins. The top's minimum ``rst_n``
gives 14, as the specification shows in section 9.2.

The partition's lookup results, latency and ports are those of the base
design. Only the result of a lookup whose matching way is flagged changes,
as the specification gives in section 9.1.
