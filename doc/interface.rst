.. ============================================================================
.. interface.rst   ports, handshakes, latencies and registers of buddleia_ecc
.. ============================================================================

=====================================
Buddleia-ECC interface specification
=====================================

1 Conventions
=============

``buddleia_ecc`` serves the two subchannels of one DDR5 channel. In port names ``<s>`` is ``a``
or ``b``. Every subchannel port is synchronous to ``clk_core``, and the register port to
``clk_reg``. Every output comes straight from a flip-flop, except ``scan_out``. A transfer on a
valid and ready pair takes place at each rising clock edge at which both are high. An input valid
may fall without a transfer. No ready output depends combinationally on the matching valid input.
Payload outputs are not specified while their valid or enable is low. The symbol layout, the code
and the classes are defined in section 2 of the Buddleia-ECC specification.

A cycle is the clock period that ends with the rising edge at which the inputs driven in it are
sampled. An output given for cycle n changes at the edge that begins it. Every cycle number,
count and latency in this specification is counted in this way.

The external delay of each interface and the time it leaves inside the block are listed below.
Inputs are driven by a BUFx4_ASAP7_75t_L and outputs drive 5 fF.

=========== ======================= ==================== ===================
Ports       Clock                   External delay       Left in the block
=========== ======================= ==================== ===================
``dfi_*``   ``clk_core``, 941 ps    330 ps in and out    611 ps
``sch_*``   ``clk_core``, 941 ps    375 ps in and out    566 ps
``fab_*``   ``clk_core``, 941 ps    470 ps in and out    471 ps
``reg_*``   ``clk_reg``, 10 ns      4.5 ns in and out    5.5 ns
all ports   shift mode, 10 ns       3.0 ns in and out    7.0 ns
=========== ======================= ==================== ===================

2 Ports
=======

2.1 Clocks and resets
---------------------

The clock and reset pins are on the west edge.

=============== ===== ===== ======================================================
Port            Dir   Width Description
=============== ===== ===== ======================================================
``clk_core``    in    1     core clock, 941 ps
``clk_reg``     in    1     register port clock, 10 ns, asynchronous to clk_core
``rst_core_n``  in    1     core reset, active low, asynchronous assertion
``rst_reg_n``   in    1     register port reset, active low, asynchronous assertion
=============== ===== ===== ======================================================

2.2 DFI data
------------

The DFI ports of each subchannel are on the south edge.

=========================== ===== ===== ===================================================
Port                        Dir   Width Description
=========================== ===== ===== ===================================================
``dfi_<s>_rddata``          in    320   eight beats of 40 bits, beat b at [40b+39:40b]
``dfi_<s>_rddata_valid``    in    1     read data valid
``dfi_<s>_wrdata``          out   320   eight beats of 40 bits
``dfi_<s>_wrdata_en``       out   1     write data enable
=========================== ===== ===== ===================================================

2.3 Scheduler commands
----------------------

The scheduler ports of each subchannel are on the west edge.

=========================== ===== ===== ===================================================
Port                        Dir   Width Description
=========================== ===== ===== ===================================================
``sch_<s>_cmd_valid``       in    1     descriptor valid
``sch_<s>_cmd_ready``       out   1     descriptor ready
``sch_<s>_cmd_op``          in    2     0 READ, 1 WRITE, 2 MERGE, 3 reserved
``sch_<s>_cmd_rank``        in    2     rank, A[31:30]
``sch_<s>_cmd_bg``          in    3     bank group, A[29:27]
``sch_<s>_cmd_bank``        in    2     bank, A[26:25]
``sch_<s>_cmd_row``         in    18    row, A[24:7]
``sch_<s>_cmd_col``         in    7     column bits 10:4, A[6:0]
``sch_<s>_cmd_tag``         in    8     tag returned with a READ line
``sch_<s>_cmd_slot``        in    6     write buffer slot of a WRITE or MERGE
``sch_<s>_free_valid``      out   1     one-cycle pulse, slot released
``sch_<s>_free_slot``       out   6     released slot
=========================== ===== ===== ===================================================

2.4 Fabric
----------

The fabric ports of each subchannel are on the north edge.

=========================== ===== ===== ===================================================
Port                        Dir   Width Description
=========================== ===== ===== ===================================================
``fab_<s>_rd_valid``        out   1     read return valid
``fab_<s>_rd_ready``        in    1     read return ready
``fab_<s>_rd_data``         out   256   one half-line, byte j at [8j+7:8j]
``fab_<s>_rd_poison``       out   1     line is poisoned, same on both halves
``fab_<s>_rd_tag``          out   8     descriptor tag, same on both halves
``fab_<s>_rd_last``         out   1     high on half 1
``fab_<s>_wr_valid``        in    1     write data valid
``fab_<s>_wr_ready``        out   1     write data ready
``fab_<s>_wr_data``         in    256   one half-line, byte j at [8j+7:8j]
``fab_<s>_wr_be``           in    32    bit j enables byte j
``fab_<s>_wr_slot``         in    6     write buffer slot
``fab_<s>_wr_half``         in    1     0 for line bytes 0 to 31, 1 for bytes 32 to 63
=========================== ===== ===== ===================================================

2.5 Register port and scan
--------------------------

The register port is on the west edge and the scan ports on the east edge.

=============== ===== ===== ============================================================
Port            Dir   Width Description
=============== ===== ===== ============================================================
``reg_req``     in    1     four-phase request
``reg_ack``     out   1     four-phase acknowledge
``reg_write``   in    1     1 for a write
``reg_addr``    in    12    byte address, bits 1:0 ignored
``reg_wdata``   in    32    write data
``reg_rdata``   out   32    read data, valid while reg_ack is high after a read
``reg_irq``     out   1     interrupt, level, active high
``scan_en``     in    1     scan enable, 0 in func mode
``scan_mode``   in    1     scan mode, 0 in func mode
``scan_in``     in    32    one bit per chain
``scan_out``    out   32    one bit per chain, tied to 0 in the RTL
=============== ===== ===== ============================================================

The module header lists the clocks and resets, then subchannel A (``dfi``, ``fab``, ``sch``),
then B, then the register port and the scan ports.

3 Commands
==========

A descriptor is accepted when ``sch_<s>_cmd_valid`` and ``sch_<s>_cmd_ready`` are high at a
rising edge. The operations are listed below.

======= ======== ========================================================================
Op      Name     Effect
======= ======== ========================================================================
0       READ     pushes the expected queue, the line is returned on ``fab_<s>_rd_*``
1       WRITE    reserves DFI write cycles, writes the buffered line, releases the slot
2       MERGE    pushes the expected queue, merges the read line into the buffered line,
                 writes it, releases the slot
3       reserved accepted with no effect
======= ======== ========================================================================

``sch_<s>_cmd_ready`` is low for every op in these cases and high otherwise:

* during a core reset and the blackout after it (section 7.2)
* in exactly the cycles in which the return FIFO holds two or more half-lines
* in exactly the cycles in which 32 READ and MERGE descriptors are outstanding
* in the cycle after a WRITE or reserved op is accepted, when 31 are outstanding in that cycle

A READ or MERGE is outstanding from the cycle after it is accepted through the cycle of its half 0
on the DFI, and read data can be matched to it from the cycle after it is accepted. The
slot of a WRITE or MERGE is released by a one-cycle pulse on ``sch_<s>_free_valid`` with the slot
on ``sch_<s>_free_slot``. The block keeps no slot ownership.

4 Read return
=============

4.1 DFI read data
-----------------

The PHY returns lines in descriptor order. A line is two consecutive cycles with
``dfi_<s>_rddata_valid`` high, half 0 (beats 0 to 7) and then half 1 (beats 8 to 15). Any cycle
with valid high that follows half 0 is half 1. In the 4-lane build lines can follow each other
without a gap. In the 3-lane build the half 0 cycles of two lines must be at least three cycles
apart. The PHY must return the first beat of a read within 64 clk_core cycles of the cycle in
which its descriptor was accepted, and no earlier than the cycle after it.

Two faults of the PHY are detected. If valid is low in the cycle after half 0, the line is a lone
half 0. It takes class UNCORRECTABLE whatever its codewords show, with bits 7:4 of the codeword
mask set, and DFI_PROTOCOL is set in the same cycle as UNCORRECTABLE. A READ returns it with
poison (half 1 data not specified) and a MERGE writes the poison pattern. Read data that arrives
while the expected queue is empty is dropped as a whole line. Its next cycle is taken as its
half 1 and dropped too, whatever its valid, and the line sets DFI_PROTOCOL once and reaches no
counter or log.

4.2 Fabric handshake
--------------------

READ lines are returned on ``fab_<s>_rd_*`` in descriptor order, half 0 and then half 1. MERGE
lines and dropped lines are skipped. ``fab_<s>_rd_tag`` carries the descriptor tag and
``fab_<s>_rd_poison`` the line poison on both halves, and ``fab_<s>_rd_last`` marks half 1. A
line is poisoned when its class is UNCORRECTABLE or ADDRESS ERROR. The data of a poisoned line is
not specified, and the data of any other line is exact. Once ``fab_<s>_rd_valid`` is high it
stays high with the payload unchanged until the transfer, except in a core reset.

With ``fab_<s>_rd_ready`` high and the return FIFO empty, half 0 is on the port in cycle 6 of
the line and half 1 in cycle 7, where cycle 0 is the cycle of half 0 on the DFI. The 3-lane build
returns half 0 in cycle 7.

4.3 Return FIFO and stalls
--------------------------

The return FIFO holds eight half-lines, counting the half on the fabric port. A line is admitted
whole or dropped whole. It is admitted when the FIFO holds at most six half-lines in the cycle in
which its half 0 enters (cycle 5 of the line, 6 with 3 lanes).

The fabric can stall without loss under one rule. Counting from the last cycle in which
``fab_<s>_rd_valid`` was low, at most five cycles may have ``fab_<s>_rd_valid`` high and
``fab_<s>_rd_ready`` low. At full rate the FIFO holds one half, each stall cycle adds one, and a
line is refused only at seven, so five stall cycles never drop a line. A longer stall may drop
lines. A dropped line is not returned at all, OVERRUN is set, and its tag is stored in
OVERRUN_TAG. Lines are never returned in part or out of order, and wrong data is never returned
without poison.

5 Write path
============

5.1 Fabric write data
---------------------

A fabric write is accepted when ``fab_<s>_wr_valid`` and ``fab_<s>_wr_ready`` are high at a
rising edge. It writes one half of a slot, with bit j of ``fab_<s>_wr_be`` enabling byte j of
that half. A write replaces the data and all 32 enables of that half. ``fab_<s>_wr_ready`` is low
in a core reset. Otherwise it falls only when two accepted writes of the same half
(``fab_<s>_wr_half``) both wait for their data macro. At one write a cycle, with the halves
alternating, against the buffer reads of lines whose DFI write cycles do not collide, it stays
high. Two writes of one half in consecutive cycles can make it fall for a cycle.

A fabric write accepted in cycle c is not seen by a buffer read in cycle c and is seen by buffer
reads in cycle c+3 and later. Reads in cycles c+1 and c+2 may see the old or the new content, and
the enables, which are written first, can be seen up to two cycles before the data. The fabric
writes both halves of a line, with the enables low for untouched bytes, and the scheduler issues
the WRITE or MERGE after both were accepted, in a later cycle. The first buffer read of a line
comes two cycles after its descriptor at the earliest, so a line written before its descriptor
is always seen whole.

5.2 Written line
----------------

Each byte of the written line is the buffered byte where its enable is set. Other bytes are the
corrected read byte for a MERGE and 0x00 for a WRITE. The check symbols are formed with the
line's own address hash. A MERGE whose read line is poisoned (class 2 or 3, or a lone half 0)
is written with the poison pattern, and a WRITE is never poisoned. ``dfi_<s>_wrdata_en`` is high
for half 0 in cycle X and for half 1 in cycle X+1. ``dfi_<s>_wrdata`` is not specified while
``dfi_<s>_wrdata_en`` is low.

5.3 DFI write slots
-------------------

Each line reserves its DFI write cycles X and X+1, a WRITE when its descriptor is accepted and a
MERGE when its read line arrives. Only WRITEs can collide, because a MERGE reserves before any
WRITE that could want the same cycles is accepted. A WRITE that finds either cycle reserved
reserves nothing and is discarded whole. Nothing of it is driven, its buffer is not read, its slot
is not released on ``sch_<s>_free_*``, COLLISION is set and the slot is stored in COLLISION_SLOT.
The line that reserved first is driven unchanged. The scheduler learns of the collision through
COLLISION and reclaims the slot. Two WRITEs accepted in consecutive cycles collide, so the
scheduler spaces WRITEs at least two cycles apart.

6 Latencies
===========

The exact latencies are given below. X is the DFI write cycle of half 0.

======================================= ======================= ===========================
Event                                   Reference               Cycle
======================================= ======================= ===========================
READ half 0 on ``fab_<s>_rd_*``         cycle 0 of the line     6 (7 with 3 lanes)
READ half 1 on ``fab_<s>_rd_*``         cycle 0 of the line     7 (8 with 3 lanes)
WRITE half 0, half 1 on DFI             descriptor cycle t      X = t+6, t+7
MERGE half 0, half 1 on DFI             cycle 0 of the line r   X = r+10, r+11
``u_wbuf_lo`` and mask read             X                       X-4
``u_wbuf_hi`` read                      X                       X-3
``sch_<s>_free_valid`` pulse            X                       X-2
======================================= ======================= ===========================

The READ figures assume ``fab_<s>_rd_ready`` high and an empty return FIFO. The WRITE and MERGE
figures hold in every build.

7 Resets
========

7.1 Reset rules
---------------

Each reset is asserted asynchronously and released through a synchronizer. The clock of its
domain must run during the reset, and each reset pin must stay low for at least four cycles of its
clock. From the third cycle after the cycle in which the pin falls, the outputs that sections 7.2
and 7.3 give as 0 during the reset are 0, and from then on no port accepts a transfer until the
logic behind it is out of reset. Before that the ports of the domain work normally, and whatever
the core ports accept then is lost with the rest of the core state.

7.2 Core reset alone
--------------------

A core reset returns all core state and every register to its reset value, and empties queues,
FIFOs and reservations. Reads and writes in flight are lost. The write buffer macros are not
cleared, so the fabric writes both halves of a line again before a WRITE or MERGE names the slot.
The ports behave as below.

=========================== ========================================= ==================================
Port                        During the core reset                     After the core reset
=========================== ========================================= ==================================
``sch_<s>_cmd_ready``       0                                         0 until cycle 66, 1 in cycle 67
``sch_<s>_free_valid``      0                                         normal
``dfi_<s>_wrdata_en``       0, even between the halves of a line      normal
``dfi_<s>_rddata*``         dropped                                   dropped in cycles 0 to 64
``fab_<s>_rd_valid``        0, even between the halves of a line      normal
``fab_<s>_rd_data`` (1)     0                                         held until the first half after it
``fab_<s>_wr_ready``        0                                         1 from cycle 5
``reg_*``                   handshake continues, core side waits      as in section 7.4
``reg_irq``                 falls, the status is cleared              follows the status
=========================== ========================================= ==================================

(1) And likewise ``fab_<s>_rd_tag``, ``fab_<s>_rd_poison`` and ``fab_<s>_rd_last``: no field of a
line that the reset dropped stays on the returned-data outputs.

Cycles after the reset are counted from the first clk_core cycle in which ``rst_core_n`` is
sampled high, as cycle 0. The blackout after the reset exists because the PHY still returns reads
issued before it. DFI read data is dropped without any event during the reset and in cycles 0 to
64 after it, and the PHY round-trip rule of section 4.1 makes sure that every read issued before
the reset has arrived by then. ``reg_irq`` falls within three clk_reg cycles after the core reset
takes effect.

7.3 Register reset alone
------------------------

From the third cycle after the cycle in which ``rst_reg_n`` falls (section 7.1) until the
synchronized reset ends, ``reg_ack``, ``reg_rdata`` and ``reg_irq`` are 0. No new request reaches
the core, so a write attempted during the reset has no effect. A request already passed to the core
is served as section 7.4 gives. Core state, the subchannel ports and all traffic are untouched.
After the release, ``reg_irq`` follows the core status again from cycle 6, where cycle 0 is the
first clk_reg cycle in which ``rst_reg_n`` is sampled high. A ``reg_req`` that is high then starts
a new access.

7.4 Reset during a handshake
----------------------------

The outcome of a reset in the middle of each handshake is given below.

=========================== =========== ==============================================================
Handshake                   Reset       Outcome
=========================== =========== ==============================================================
Register port               core        A request that the core had not served when the reset
                                        came is served once after it. A request whose acknowledge
                                        reaches ``clk_reg`` just before or during the reset ends
                                        with ``reg_ack`` as usual, and a write it made is lost to
                                        the reset. A request whose acknowledge had not reached
                                        ``clk_reg`` when the reset came can be served once before
                                        and once after it. Every register is idempotent, so the
                                        state is then that of one access after the reset. These
                                        outcomes hold for a clk_reg period below about 28 ns.
Register port               register    ``reg_ack`` falls with the synchronized reset, even with
                                        ``reg_req`` high. A request raised as ``rst_reg_n`` falls
                                        never reaches the core. A request that had already been
                                        passed to the core is served there, also while the core
                                        waits after a core reset, so a write takes effect without
                                        ``reg_ack``. The block holds its address, direction and
                                        data until then. A register reset that meets a core reset
                                        withdraws the request at the next ``clk_reg`` edge
                                        instead, and it is not served. The two meet when
                                        ``rst_core_n`` and ``rst_reg_n`` are low at the same time,
                                        however briefly. Pins that change within a few hundred ps
                                        of each other may or may not meet. After the release a new access
                                        starts only once the request left with the core has been
                                        served and the core's acknowledge has fallen.
Command port                core        Descriptors accepted before the reset are lost. Their read
                                        data is discarded in the blackout, no WRITE is driven and no
                                        slot is released, so the scheduler treats every slot as
                                        free.
Fabric read                 core        ``fab_<s>_rd_valid`` falls without a transfer. Lines not
                                        fully transferred are lost, and the fabric discards a line
                                        of which only half 0 was transferred.
Fabric write                core        ``fab_<s>_wr_ready`` falls. A write accepted just before the
                                        reset may or may not reach the buffer.
DFI write                   core        ``dfi_<s>_wrdata_en`` falls, possibly after half 0 only. The
                                        content of that line in memory is not specified.
DFI read                    core        Read data is ignored in the reset and the blackout, without
                                        any event.
Any subchannel port         register    No effect.
=========================== =========== ==============================================================

Releases 1.1 to 1.4 withdraw a request that was passed to the core at every register reset. A
register reset in the 63 core cycles after a core reset therefore loses a request that waited
through the core reset, and one that comes as those cycles end can make the core sample the
address, direction and data while the register reset clears them.

8 Register port
===============

8.1 Handshake
-------------

The register port uses a four-phase handshake in ``clk_reg``.

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
   keeps them stable while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` is valid
   while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host raises the next request only after ``reg_ack`` is low.

``reg_ack`` never falls before ``reg_req`` except in a register reset. With both domains out of
reset and clk_reg at 10 ns, ``reg_ack`` is first sampled high at the sixth rising clk_reg edge
after the edge at which ``reg_req`` is first sampled high, or, after a register reset, at the tenth
edge after the one at which ``rst_reg_n`` is first sampled high, if that is later. A request that a
register reset left with the core (section 7.4) is served first and can make it later still. The
block reads or writes the register in one clk_core cycle after the edge at which ``reg_req`` is
first sampled high and before the edge at which ``reg_ack`` is first sampled high. After a write,
``reg_rdata`` holds the value of the register from before the write for the subchannel registers at
offsets 0x14 and above, and from after the write for all other registers. An access is served only
while the core is out of reset. A request pending during a core reset is served after it, and one
that a register reset leaves with the core is served during or after that reset (section 7.4).

8.2 Interrupt
-------------

``reg_irq`` is high while any bit of IRQ_STATUS is set together with the same bit of IRQ_ENABLE.
It is formed in ``clk_core``, synchronized into ``clk_reg``, and follows a change of the status or
enable within two clk_core cycles and three clk_reg cycles. The status takes each event in the
cycle below, the same in both builds except where noted.

============================================ ============================== ==================
Event                                        Reference                      In IRQ_STATUS from
============================================ ============================== ==================
Events of a line                             cycle 0 of the line            8 (9 with 3 lanes)
DFI_PROTOCOL, read data with the queue empty first cycle of that data       4
COLLISION                                    cycle t of the discarded WRITE t+4
============================================ ============================== ==================

9 Register map
==============

9.1 Access rules
----------------

Registers are 32 bits wide at byte addresses, and all of them are held in ``clk_core``. Bits
outside the listed fields read 0 and ignore writes. Addresses not listed read 0 and ignore
writes, and writes to RO registers are ignored. No register has a read side effect. RW registers
store the written value, and a write of 1 to a W1C bit clears it. Counters saturate at 0xFFFF.

9.2 Global registers
--------------------

The global registers are listed below.

========= ============== ======== ============ ============================================
Address   Name           Access   Reset        Fields
========= ============== ======== ============ ============================================
0x000     ID             RO       0x000ECC01   identification
0x004     IRQ_STATUS     W1C      0            [5:0] events of A, [13:8] events of B
0x008     IRQ_ENABLE     RW       0            [5:0] A, [13:8] B, as IRQ_STATUS
========= ============== ======== ============ ============================================

The event bits of each subchannel are set by the block and stay set until cleared.

===== ================= ======================================================================
Bit   Event             Set by
===== ================= ======================================================================
0     THRESHOLD         a CORRECTED line that brings DEV_COUNT[d] to a nonzero THRESHOLD
1     UNCORRECTABLE     a line of class 2, a lone half 0 included
2     ADDRESS_ERROR     a line of class 3
3     OVERRUN           a line dropped by the return FIFO
4     COLLISION         a line discarded on a DFI write slot collision
5     DFI_PROTOCOL      a lone half 0, or read data while the expected queue is empty
===== ================= ======================================================================

9.3 Subchannel registers
------------------------

The registers of each subchannel are at base 0x100 for A and 0x200 for B. Their offsets are
listed below.

========== ================= ======== ============ =============================================
Offset     Name              Access   Reset        Fields
========== ================= ======== ============ =============================================
0x00       RD_MAP0           RW       0x76543210   [4i+3:4i] lane of symbol i, i = 0 to 7
0x04       RD_MAP1           RW       0x00000098   [3:0] lane of symbol 8, [7:4] of symbol 9
0x08       WR_MAP0           RW       0x76543210   [4n+3:4n] symbol on lane n, n = 0 to 7
0x0C       WR_MAP1           RW       0x00000098   [3:0] symbol on lane 8, [7:4] on lane 9
0x10       THRESHOLD         RW       0            [15:0] corrected lines per device, 0 off
0x14       THRESHOLD_HIT     RO       0            [9:0] one bit per device, below
0x18       UNCORR_COUNT      RW       0            [15:0] lines of class 2
0x1C       ADDR_ERR_COUNT    RW       0            [15:0] lines of class 3
0x20       LOG_STATUS        RW       0            first logged line, fields below
0x24       LOG_ADDRESS       RO       0            A[31:0] of the logged line
0x28       OVERRUN_TAG       RO       0            [7:0] tag of the last dropped line
0x2C       COLLISION_SLOT    RO       0            [5:0] slot of the last discarded line
0x40+4d    DEV_COUNT[d]      RW       0            [15:0] CORRECTED lines on device d (0 to 9)
========== ================= ======== ============ =============================================

A map entry above 9 selects a zero nibble on reads and drives zero on the lane on writes. A map
write takes effect for lines that reach the map stage after it, so maps are changed only while
the subchannel is idle. Bit d of THRESHOLD_HIT is 1 while THRESHOLD is nonzero and DEV_COUNT[d]
is at least THRESHOLD. It is registered and follows the counters and THRESHOLD one core cycle
later.

9.4 Counters and log
--------------------

Counters count lines, not codewords. Every decoded line reaches the counters and the log: READ
lines, MERGE lines and lines dropped by the return FIFO alike. A line of class 1 increments
DEV_COUNT of its device, and when the new value equals a nonzero THRESHOLD the THRESHOLD event is
set. With THRESHOLD at 0xFFFF, each further line on a saturated device sets the event again. A
write of a counter or of THRESHOLD never sets the THRESHOLD event. A line of class 2 (a lone
half 0 included) increments UNCORR_COUNT and sets UNCORRECTABLE, and a line of class 3
increments ADDR_ERR_COUNT and sets ADDRESS_ERROR.

The log captures the first line of class 1, 2 or 3 while its valid bit is 0, and holds it until
LOG_STATUS is written. A further line of class 1, 2 or 3 that arrives while valid is 1 is not
logged, and sets overflow instead. The fields of LOG_STATUS are listed below.

========== ================ =============================================================
Bits       Field            Content
========== ================ =============================================================
0          valid            1 while a line is logged, cleared by any write to LOG_STATUS
2:1        class            line class, 1 to 3
6:3        device           device of a class 1 line
15:8       codeword mask    bit k set when codeword k is not clean
23:16      tag              descriptor tag
24         merge            1 for a MERGE line
25         overflow         1 when a line of class 1 to 3 was not logged because valid was
                            1, cleared by any write to LOG_STATUS
========== ================ =============================================================

Bits 25:1 and LOG_ADDRESS are read-only. A write to LOG_STATUS clears valid and overflow, so
afterwards LOG_STATUS still shows the fields of the last logged line with both bits 0. For class 2
and 3 the device field is 0.

A write to LOG_STATUS returns the value from before the write (section 8.1). Firmware that reads
the log and then clears it therefore learns of a line that arrived in between from the value
that its clearing write returns, either as the logged line or as overflow. A line that arrives in
the cycle of the write is logged after it (section 10). Release 1.1 reads bit 25 as 0.

10 Requests that meet
=====================

The outcome of requests that meet on one address or resource is given below.

=============================================== ==============================================================
Case                                            Outcome
=============================================== ==============================================================
Fabric write to slot s accepted in cycle c,     Old content in cycle c, new content from c+3, either in
WRITE or MERGE read of s                        between (section 5.1).
Two fabric writes to one half of a slot         Applied in acceptance order. The later replaces the data and
                                                the enables of that half.
Two descriptors naming one slot                 Each reads the slot and each releases it, so two pulses on
                                                ``sch_<s>_free_*`` carry the same slot. No error is reported.
MERGE and WRITE on adjacent DFI slots           Both are driven unchanged, and ``dfi_<s>_wrdata_en`` stays
(X differs by exactly 2)                        high for four cycles.
Two lines on overlapping DFI slots              The line that reserved first is driven, and the later, always
(X differs by 1 or is equal)                    a WRITE, is discarded with COLLISION (section 5.3).
Register write and a counter update             The write wins for that counter only, and the increment is
in one cycle                                    lost. The line's UNCORRECTABLE or ADDRESS_ERROR event is still
                                                set, and no THRESHOLD event is set.
Write to LOG_STATUS and a line of class 1 to 3  The line is logged. Afterwards valid is 1 with that line's
in one cycle                                    fields, and overflow is 0. In release 1.1 the write won, and
                                                the line was lost.
W1C of an IRQ_STATUS bit and an event on it     The bit stays set.
in one cycle
THRESHOLD write and an increment in one cycle   The increment is compared with the old THRESHOLD.
Map write while lines are in flight             Lines in the map stage in the cycle of the write may use the
                                                old or the new map.
Descriptor accepted in the cycle of its half 0  The queue is still empty, so the line is dropped with
                                                DFI_PROTOCOL (section 4.1).
Push and pop of the expected queue in one cycle Both take place.
Several overruns or collisions                  OVERRUN_TAG and COLLISION_SLOT keep the latest. The event
                                                bit is set once.
Events of both subchannels in one cycle         Both are set.
=============================================== ==============================================================
