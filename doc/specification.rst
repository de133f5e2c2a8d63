.. ============================================================================
.. specification.rst   design specification of the chipkill ECC data path
.. ============================================================================

==========================
Buddleia-ECC specification
==========================

1 Design
========

Buddleia-ECC is the chipkill ECC data path of one DDR5 channel. It is hardened as one flat
ASAP7 macro, ``buddleia_ecc``, with a core clock of 1.0625 GHz (941 ps) at the SS corner
(0.63 V, 100 C). The channel has two independent 40-bit subchannels, A and B. Each has ten x4
devices, eight for data and two for check symbols, and moves one 64-byte line every two core
cycles in each direction. That is 34 GB/s a subchannel and 68 GB/s for the channel, above the
64 GB/s of DDR5-8000.

On the read side the block takes DFI read data, corrects each of the eight codewords of a line,
checks that the data belong to the address that the scheduler expected, and returns the line to
the fabric with a poison flag. On the write side it keeps fabric write data and byte enables in a
line buffer, merges a partial line with corrected read data when the scheduler asks for it,
encodes the check symbols and drives DFI write data. A failed device is one symbol error in every
codeword, which the code corrects. This is the chipkill correct property described in "Chipkill
Correct Memory Architecture", section "Chipkill Correct". Per-device counters, thresholds and an
error log let firmware find a failing device, in the manner of section "Detection and Reporting"
of the same document.

The number of decode lanes per subchannel is set by the parameter ``DECODE_LANES`` of
``buddleia_ecc``, which is 4 by default. The two builds are listed below.

======= ================================ ============== =======================
Lanes   Line rate per subchannel         Read latency   Status
======= ================================ ============== =======================
4       one line every 2 cycles          6 cycles       default build
3       one line every 3 cycles          7 cycles       variant, DDR5-5600
======= ================================ ============== =======================

The 3-lane build returns 45,341 MB/s for the channel in the workload run, enough for DDR5-5600
(44,800 MB/s). It passes the same testbench runs with read lines spaced three cycles apart. The
throughput figures bind the 4-lane build only. Write and MERGE latencies are the same in both
builds. The 3-lane build is no smaller (section 10), so the default stays at 4.

The ports, handshakes, latencies at the ports and the register map are given in the interface
specification.

2 Code
======

2.1 Field and symbols
---------------------

Symbols are elements of GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
alpha = 0x02. The powers used by the code are listed below.

======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
i        0    1    2    3    4    5    6    7    8    9    10
alpha^i  01   02   04   08   10   20   40   80   1D   3A   74
======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

A codeword has eleven symbols c0 to c10. Symbols c0 to c7 are data, c8 and c9 are the check
symbols, and c10 is the address symbol, which is never stored. Symbol i (i = 0 to 9) is the
8 bits that device position i drives over a beat pair. A line of 16 beats holds eight codewords,
numbered 0 to 7 in beat order. The two syndromes are::

    S0 = sum over i = 0..10 of c_i
    S1 = sum over i = 0..10 of c_i * alpha^i

2.2 Symbol layout
-----------------

A DFI cycle carries eight beats of 40 bits. Beat b (0 to 7) is bits [40b+39:40b] of
``dfi_<s>_rddata`` or ``dfi_<s>_wrdata``, and DFI lane n (0 to 9) of a beat is bits [4n+3:4n]
of that beat. A line takes two cycles. The first carries beats 0 to 7 (half 0, codewords 0 to
3) and the second beats 8 to 15 (half 1, codewords 4 to 7). Codeword k uses beats 2k and 2k+1,
which are beats 2k' and 2k'+1 of its cycle with k' = k mod 4. Bits 3:0 of a symbol come from
the even beat and bits 7:4 from the odd beat.

Board routing decides which DFI lane carries which device, so each direction has a nibble map.
On reads, symbol position i takes DFI lane ``rd_map[i]``. On writes, DFI lane n carries symbol
position ``wr_map[n]``. A map entry above 9 gives a zero nibble (read) or drives zero on the lane
(write). Both maps reset to identity, and firmware programs them as inverses of each other. A
map write takes effect for lines that reach the map stage after it, so maps are changed only
while the subchannel is idle.

Data symbols are the line bytes. Line byte 8k + i is data symbol i of codeword k (i = 0 to 7).
Half h of the line holds line bytes 32h to 32h+31, and byte j of a fabric data bus (bits
[8j+7:8j]) is line byte 32h + j.

2.3 Check symbols
-----------------

The check symbols are chosen so that both syndromes are zero. With P and Q summed over the data
symbols and the address symbol (i in 0 to 7 and 10)::

    P  = sum of c_i
    Q  = sum of c_i * alpha^i
    c8 = (Q + P * alpha^9) / (alpha^8 + alpha^9)      alpha^8 + alpha^9 = 0x27, 1/0x27 = 0x8A
    c9 = P + c8

The address symbol is the expected address hash byte of the codeword (section 2.4). The write
path uses the hash of the line's own address, and the read path uses the hash of the address at
the head of the expected queue.

2.4 Address hash
----------------

The 32-bit address A is formed from the command fields as
{rank[1:0], bg[2:0], bank[1:0], row[17:0], col[6:0]}, where ``col`` carries column bits 10:4.
The fields occupy A[31:30], A[29:27], A[26:25], A[24:7] and A[6:0]. The hash H[63:0] is the
exclusive OR of column j of a fixed 64 x 32 matrix over every j with A[j] = 1. The address
symbol of codeword k is H[8k+7:8k].

Column j has exactly two bits set::

    bit 8*(j mod 8) + (j div 8)
    bit 8*((j + 1 + (j div 8)) mod 8) + 4 + (j div 8)

The columns are listed below in hexadecimal, H[63] on the left.

===== ================= ================= ================= =================
j     j+0               j+1               j+2               j+3
===== ================= ================= ================= =================
0     0000000000001001  0000000000100100  0000000010010000  0000001001000000
4     0000100100000000  0010010000000000  1001000000000000  0100000000000010
8     0000000000200002  0000000020000200  0000002000020000  0000200002000000
12    0020000200000000  2000020000000000  0002000000000020  0200000000002000
16    0000000040000004  0000004000000400  0000400000040000  0040000004000000
20    4000000400000000  0000040000000040  0004000000004000  0400000000400000
24    0000008000000008  0000800000000800  0080000000080000  8000000008000000
28    0000000800000080  0000080000008000  0008000000800000  0800000080000000
===== ================= ================= ================= =================

The two bits of a column lie in bytes j mod 8 and (j + 1 + j div 8) mod 8, which differ because
1 + j div 8 is 1 to 4. Every single-bit address change therefore alters exactly two address
symbols, one in the low nibble and one in the high nibble. No two columns share a bit, so every
hash bit is one address bit and the hash is wiring only, with each address bit driving exactly
two hash bits. Any address change alters at least one address symbol.

2.5 Classification
------------------

Each codeword is classified from its syndromes.

============= ================================ ==================================
S0            S1                               Codeword class
============= ================================ ==================================
0             0                                clean
not 0         S1 = alpha^j * S0, j in 0 to 9   corrected, device j, c_j ^= S0
not 0         S1 = alpha^10 * S0               address error, not corrected
any other                                      uncorrectable
============= ================================ ==================================

The line class is formed from its eight codewords by the first rule that applies.

1. Any codeword with an address error makes the line ADDRESS ERROR (class 3).
2. Any uncorrectable codeword, or corrected codewords that name two or more different devices,
   make the line UNCORRECTABLE (class 2).
3. Any corrected codeword makes the line CORRECTED (class 1), on the one device named.
4. Otherwise the line is CLEAN (class 0).

A line of class 2 or 3 is poisoned. Its data are not specified. The data of a clean or
corrected line are exact. The rule on two devices is needed because a misdirected read of a
line with a failed device can miscorrect single codewords to other devices (section 2.7).

2.6 Poison
----------

A line written from poisoned read data carries a poison pattern. Codeword k of the line gets the
constant p_k = k + 1 added to both c8 and c9 after encoding. Then S0 = 0 and
S1 = p_k * 0x27, which no device and no address error explains, so the codeword decodes as
uncorrectable. The syndromes of a poisoned codeword are given below.

====== ==== ==== ==== ==== ==== ==== ==== ====
k      0    1    2    3    4    5    6    7
p_k    01   02   03   04   05   06   07   08
S1     27   4E   69   9C   BB   D2   F5   25
====== ==== ==== ==== ==== ==== ==== ==== ====

The constants differ per codeword to keep a poisoned line poisoned after one device fails. With
one constant p in every codeword, a failed device d with the same error value e in all eight
codewords gives the same syndromes everywhere. When e * (alpha^j + alpha^d) = p * 0x27 for some
device j, all eight codewords locate to device j, and the line is returned as corrected with
wrong data. A device that inverts its outputs gives such a constant error value. With one
constant, 90 of the 2,550 pairs of failed device and error value end this way. With distinct
constants, the eight codewords locate to eight different positions or are uncorrectable, so the
line stays in class 2 or 3.

2.7 Limits
----------

The code has distance 3. It corrects one symbol error per codeword and does not correct two.
The address symbol turns a misdirected read, one that returns the data of another address, into
an error at position 10, which is reported and never corrected. Two cases of a failed device are
at the edge of what the code can do.

* A failed device and a misdirected read. In a codeword that has both a device error and an
  address error, the syndromes can never locate to the failed device or to position 10. The
  codeword is either uncorrectable or miscorrects to another device. The line rule then makes
  the line uncorrectable whenever another codeword of the line names the failed device. The
  line escapes only when the failed device happens to return correct data in every other
  codeword. Without the rule, about one such read in 800 would be returned without poison.
* A failed device on a poisoned line. The line is reported as corrected only if the device's
  error value e_k in every codeword k equals p_k * 0x27 / (alpha^j + alpha^d) for one device j.
  A constant error value can never do this, because the constants differ.

Erasure decoding of a known failed device is not provided, because it needs two general GF
multipliers in every lane.

3 Units
=======

Each subchannel is one instance of ``ecc_subchannel`` and holds one copy of every unit except the
register block. The units and their modules are listed below.

=============================== ================================ =====================================
Unit                            Module                           Function
=============================== ================================ =====================================
Nibble map, read                ``ecc_remap``                    10:1 nibble select per symbol position
Decode lanes                    ``ecc_decode_lane`` x LANES      syndromes, locate, correct, classify
Line classification             ``ecc_subchannel``               line class, device, codeword mask
Expected read address queue     ``ecc_expect_queue``             32 descriptors in DFI order
Return FIFO                     ``ecc_return_fifo``              eight half-lines to the fabric
Write buffer                    ``ecc_write_buffer``             three macros, port arbitration
Read-merge path                 ``ecc_merge``                    byte merge of read and buffered data
Encode lanes                    ``ecc_encode_lane`` x 4          check symbols or poison
Nibble map, write               ``ecc_remap``                    symbols onto DFI lanes
Error counters and logs         ``ecc_error_log``                counts, thresholds, log, status
Register block                  ``ecc_regs``                     register decode and configuration
Register port crossing          ``ecc_reg_cdc``                  four-phase handshake across clocks
=============================== ================================ =====================================

Memories, clock gates and synchronizers sit behind small wrappers, which are listed below.

=========================== ======================================================================
Wrapper                     Contents
=========================== ======================================================================
``ecc_sram_64x256``         one fakeram7_64x256
``ecc_regfile_64x64``       one fakeregfile_64x64, read data the cycle after the read
``ecc_clock_gate``          ICGx1_ASAP7_75t_R, enable on ENA, ``scan_en`` on SE
``ecc_sync``                two flip-flops, cleared by the domain's synchronous reset
``ecc_reset_sync``          reset synchronizer of one domain (section 6.2)
``ecc_reset_mux``           scan bypass of a domain reset, INVx1 and AO22x1 cells (section 6.2)
=========================== ======================================================================

The address hash matrix and the code constants are held once in the RTL package and once in the
reference model. The units have an active-high synchronous reset ``rst`` from their domain's
reset tree, and ``scan_en`` goes to their clock gates.

4 Pipelines
===========

4.1 Read
--------

A READ or MERGE descriptor accepted from the scheduler is pushed onto the expected queue as
{merge, tag, slot, address}. The PHY returns lines in descriptor order, and a line is two
consecutive cycles with ``dfi_<s>_rddata_valid`` high. Cycle 0 is the cycle of half 0. The
stages of the 4-lane build are given below.

====== ================================================ ===================================
Cycle  Half 0 (codewords 0 to 3)                        Half 1 (codewords 4 to 7)
====== ================================================ ===================================
0      DFI input register
1      nibble map, head of the queue popped             DFI input register
2      syndromes                                        nibble map
3      locate                                           syndromes
4      correct and classify                             locate
5      written into the return FIFO                     correct and classify, line class
6      on ``fab_<s>_rd_*`` with ``rd_valid``            written into the return FIFO
7                                                       on ``fab_<s>_rd_*`` with ``rd_last``
====== ================================================ ===================================

Half 0 enters the return FIFO only in cycle 5, when the whole line is classified, because a
misdirected access can show in the address symbol of any codeword and the poison flag travels
with both halves. The requirement allows 7 cycles, so the 4-lane build has one cycle in hand for
a stage that timing may need. With 3 lanes the decode of a line takes three cycles, the read
latency is exactly 7 and no stage can be added. MERGE lines pass through the same stages, are
counted and logged like READ lines, and never enter the return FIFO.

4.2 Return FIFO
---------------

DFI read data cannot be stalled. The return FIFO holds eight half-lines, counting the half on the
fabric port, and admits a line whole or drops it whole. The scheduler is held off while the FIFO
holds two or more halves, so a fabric stall also throttles new reads. The admission and stall
rules at the port are given in the interface specification. A FIFO covering the full read round
trip would need about 18 lines per subchannel, more than a third of the cell budget.

4.3 WRITE and MERGE
-------------------

Both write operations end in the same encode pipeline. X is the cycle in which half 0 is on
``dfi_<s>_wrdata``. A WRITE accepted in cycle t has X = t + 6. A MERGE has X = r + 10, where r is
cycle 0 of its read line, and from X-10 to X-5 the MERGE line passes through the read stages of
section 4.1. The stages are given below.

====== ======== ======== ============================================ ============================
X      WRITE    MERGE    Half 0                                       Half 1
====== ======== ======== ============================================ ============================
X-10            r        read line arrives, DFI slots reserved
X-6    t                 descriptor accepted, DFI slots reserved
X-5    t+1      r+5      WRITE waits, MERGE line class formed
X-4    t+2      r+6      ``u_wbuf_lo`` and ``u_wbuf_mask`` read
X-3    t+3      r+7      merge                                        ``u_wbuf_hi`` read
X-2    t+4      r+8      encode, slot released on ``sch_<s>_free_*``  merge
X-1    t+5      r+9      write map                                    encode
X      t+6      r+10     on ``dfi_<s>_wrdata`` with ``wrdata_en``     write map
X+1    t+7      r+11                                                  on ``dfi_<s>_wrdata``
====== ======== ======== ============================================ ============================

The merge takes each byte from the buffer where its enable is set. Other bytes come from the
corrected read line for a MERGE and are 0x00 for a WRITE. The buffer read is fixed at X-4 for
both operations, so the padding of the MERGE sits before the merge stage. The corrected read
halves of a MERGE pass through a delay line of 256-bit registers, two stages with 4 lanes and one
with 3, and reach the merge in X-3 and X-2. This makes the MERGE latency exactly 10 in every
build. A MERGE whose read line is poisoned (class 2 or 3, or a lone half 0) is written with the
poison pattern. A WRITE is never poisoned.

4.4 Buffer reads, slot release and DFI slots
--------------------------------------------

Each half is read from its own data macro exactly four cycles before its DFI write cycle, so
``u_wbuf_lo`` and ``u_wbuf_hi`` are read in consecutive cycles and never together. The slot is
released with a one-cycle pulse on ``sch_<s>_free_valid`` in X-2, the cycle after the last
buffer read. The block keeps no slot ownership, so two descriptors that name one slot each read
it and each release it.

Each line reserves its DFI write cycles X and X+1 ahead of time, a WRITE in the cycle after its
descriptor and a MERGE in the cycle after half 0 of its read line. Only a WRITE checks the
reservations, because a MERGE reserves before any WRITE that could want the same cycles is
accepted. A WRITE that finds either cycle taken is discarded (interface specification, section
5.3). Lines whose write cycles do not overlap never meet on a macro, so the buffer needs no
arbitration between buffer reads.

5 Memories
==========

Each subchannel holds three macros from the ASAP7 platform. A line buffer slot is split across
the two single-port data macros, and its 64 byte enables are held in the 1R1W register file.

==================== ===================== ================= =================================
Instance             Macro                 Size (um)         Content of a slot
==================== ===================== ================= =================================
``u_wbuf_lo``        fakeram7_64x256       33.25 x 46.8      line bytes 0 to 31
``u_wbuf_hi``        fakeram7_64x256       33.25 x 46.8      line bytes 32 to 63
``u_wbuf_mask``      fakeregfile_64x64     8.36 x 28.0       byte enables of the line
==================== ===================== ================= =================================

A fabric write of half h writes 256 bits into one data macro and the 32 enable bits
[32h+31:32h] through the register file's bit mask. The fabric inputs are registered first. A
buffer read has priority over a fabric write to the same data macro, and a one-half holding
register takes a fabric write whose macro is busy. The holding register can drain and load in
one cycle, so at full rate each data macro sees one read and one write every two cycles. The
register file has a write port of its own and takes the enables straight from the input register,
so the enables of a half can land before its data. The macros are not cleared by reset.

Both macros have a read clock-to-output of 218 ps in their Liberty views. The views are
typical-only (0.7 V, 25 C), so their arcs carry a 10% derate (240 ps), which leaves about 650 ps
of the 941 ps cycle after setup and uncertainty for the logic behind a read. The platform ships
no usable simulation model for either macro, so the project writes both from the LEF pins and
the Liberty timing. Figures that rest on these views are estimates.

6 Clocks and resets
===================

6.1 Clocks
----------

The two clocks are asynchronous to each other.

============ ========= ======================== =========================================
Clock        Period    Uncertainty              Domain
============ ========= ======================== =========================================
``clk_core`` 941 ps    28 ps setup, 8 ps hold   everything except the register port side
``clk_reg``  10 ns     300 ps setup, 8 ps hold  register port handshake and read data
============ ========= ======================== =========================================

Setup is checked at SS with extracted parasitics and 5% OCV, and hold at SS and FF. SLVT cells
are limited to 28% of the cells, and LVT is the default. The only paths between the domains are
synchronizer inputs and the register address, direction, write data and read data, which are
sampled as qualified data behind a synchronized request or acknowledge. The address, direction
and write data hold in ``clk_reg`` behind a clock gate from the edge that raises the request to
the core until the edge after it falls, through a register reset too (section 6.6), and the read
data holds in its ``clk_core`` register until the request is withdrawn.

6.2 Reset synchronizer
----------------------

Each domain has one ``ecc_reset_sync``. Its pin is asserted asynchronously into two flip-flops
with asynchronous reset, which also synchronize the release. Two ordinary flip-flops follow,
and the last one drives the domain's synchronous reset tree. From release 1.5 the register port
crossing has two more such flip-flops, which see both pins low at once (section 6.6). All other
flip-flops have a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous
reset.

The two ordinary flip-flops are there because the assertion is asynchronous too. Without them,
an assertion between clock edges would reach the reset tree unaligned to the clock. Flip-flops
near the root could then enter reset one cycle before those at the far end, and outputs such as
``fab_<s>_rd_valid`` and ``fab_<s>_rd_poison`` could disagree for a cycle. The first ordinary
flip-flop can go metastable on an assertion, and the second resolves it, so the reset tree is
timed as an ordinary path from a flip-flop of its own clock. In ``scan_mode`` the domain reset is
the pin itself. The clock must run while its reset is low.

The scan bypass is a multiplexer built from kit cells behind ``ecc_reset_mux`` (two inverters
and an AO22), as the clock gates are built behind ``ecc_clock_gate``. Synthesis keeps it as
written. Left to itself it mapped the core reset's bypass to an OA222 with the redundant term
(pin or synchronized reset), through which the pin reached the reset tree even with
``scan_mode`` at 0. With the cells kept, ``scan_mode`` at 0 cuts the pin's term, and the pin
reaches its domain only through the synchronizer.

6.3 Core reset
--------------

A core reset alone returns all core state to its reset values. Maps become identity, thresholds
0, counters 0, logs empty and status 0, and queues, FIFOs and reservations empty. Reads and
writes in flight are lost. The write buffer macros keep their contents, which are stale after a
reset, so the fabric writes both halves again before a slot is used.

During the reset every ready, valid and enable output of the subchannels is 0
(``sch_<s>_cmd_ready``, ``sch_<s>_free_valid``, ``fab_<s>_rd_valid``, ``fab_<s>_wr_ready`` and
``dfi_<s>_wrdata_en``), even between the two halves of a line, and DFI read data is ignored.
After it ``fab_<s>_wr_ready`` rises as soon as the synchronized reset ends, while
``sch_<s>_cmd_ready`` stays low through the blackout (section 6.5). The cycle counts are given
in the interface specification.

The register domain is not reset, and ``reg_irq`` falls once the cleared status reaches it. The
outcome for a register access in progress is given in the interface specification, section 7.4.

6.4 Register reset
------------------

A register reset alone clears the ``clk_reg`` side of the register port. ``reg_ack``,
``reg_rdata`` and ``reg_irq`` are 0 while the synchronized reset acts, from the third ``clk_reg``
cycle after ``rst_reg_n`` falls. No new request reaches the core,
so a write attempted during the reset has no effect. A request already passed to the core stays
there with its address, direction and data until the core has served it, and raises no
``reg_ack``. Only a register reset that meets a core reset withdraws it (section 6.6). Core
state, traffic and every subchannel port are untouched. After the release, ``reg_irq`` follows
the core status again once the synchronizer has refilled.

6.5 Post-reset blackout
-----------------------

After a core reset the PHY still returns data for reads issued before it. Matched to the
emptied expected queue, or to new descriptors, that data would be returned under new tags. The
block therefore keeps ``sch_<s>_cmd_ready`` low and drops DFI read data for a blackout of 62
cycles after the synchronized core reset ends. The cycles at the ports are given in the
interface specification, section 7.2. This only works if the PHY returns the first beat of
every read within 64 core cycles of its descriptor, which is an integration rule of the block.

6.6 Register port crossing
--------------------------

``reg_req`` is registered in ``clk_reg`` under the register reset. The ``clk_reg`` side of
``ecc_reg_cdc`` raises its request to the core only after two successive samples of ``reg_req``
high, and never in the register reset. The register reset reaches this logic two ``clk_reg``
edges after ``rst_reg_n`` falls, and the second sample keeps a request made in that time from
leaving. ``ecc_sync`` carries the request into ``clk_core``.

``reg_write``, ``reg_addr`` and ``reg_wdata`` are registered behind a clock gate that is open only
while no request is with the core and ``reg_req`` is high, or the register reset clears them. A
request passed to the core therefore carries the inputs of its own last sample, even when the host
drops it with a register reset and changes them. They hold from the edge that raises the request to
the edge after the request falls, through a register reset too, and the core samples them as
qualified data behind the synchronized request's edge. The core performs the access through
``ecc_regs`` and raises its acknowledge, holding it until the request falls. The error logs
register their read data, because subchannel B lies across the macro columns from the register
block, and ``ecc_regs`` samples it one core cycle after the access. The acknowledge returns through
``ecc_sync``. The ``clk_reg`` side captures the read data, raises ``reg_ack`` and withdraws its
request at the same edge. It holds ``reg_ack`` until ``reg_req`` is sampled low, and starts a new
request to the core only after the synchronized core acknowledge is low.

The request is withdrawn when the acknowledge is captured, not when ``reg_req`` falls, so that a
core reset after the acknowledge does not make the core serve the access again. An acknowledge
cut short by a core reset can still reach ``clk_reg`` up to two ``clk_reg`` periods later and
withdraw the request then. The core therefore starts no access for 63 cycles after its
synchronized reset ends.

A register reset leaves a request that was passed to the core in place, because the core may be
serving it already, or may start it when its 63 cycles end. The core serves it as usual, and its
acknowledge withdraws the request without raising ``reg_ack`` or loading ``reg_rdata``. Only a
register reset that meets a core reset withdraws the request. The OR of the two reset pins
asserts two ``clk_reg`` flip-flops asynchronously, whose release is synchronized as in
``ecc_reset_sync``, so both pins low at once, however briefly, withdraws the request at the next
``clk_reg`` edge and keeps it down until two edges after either pin rises. The core is then in
reset or in its 63 cycles, so it never starts a withdrawn request, and the address and data still
hold until the edge after the request falls. The same rule clears the request flip-flop at
power-up, when both pins are low together (integration datasheet, section 6), because the
asynchronous clear acts on the level of the pins.

All configuration and status registers are in ``clk_core``. ``reg_irq`` is the OR of the enabled
status bits, registered in ``clk_core`` and synchronized into ``clk_reg``.

7 Modes, scan and clock gating
==============================

The block has two modes, which are listed below.

======== ====================== ===================== ==========================================
Mode     ``scan_en``            ``scan_mode``         Clocks and timing
======== ====================== ===================== ==========================================
func     0                      0                     941 ps and 10 ns, all paths timed
shift    1                      1                     both clocks at 100 MHz, scan paths only
======== ====================== ===================== ==========================================

The design is full scan with 32 chains, one for each ``scan_in`` bit. Thirty-one chains are in
``clk_core`` and one is in ``clk_reg``, and no chain crosses a domain. ``scan_out`` is tied to 0
in the RTL, and the chains are stitched in the layout after global placement: each core chain
takes a band of equal flop count, out along its lower half and back along its upper half, and in
each half the flops behind one clock gate follow one another, so that most shift steps stay on
one branch of the clock tree. The reset synchronizers are bypassed by ``scan_mode``.

Clock gates are ICGx1_ASAP7_75t_R cells behind ``ecc_clock_gate``, with the enable on ENA and
``scan_en`` on SE, so every gate is open during shift. The RTL gates wide register banks that
load under an enable, such as queue entries, FIFO entries, held line data and configuration.

The read pipeline is gated as well. The DFI input register loads while read data is valid and
in the cycle after each half 0, the read map register for a valid DFI cycle or the half-1
phase, and each decode stage when the stage before it is valid. In release 1.0 these registers
loaded every cycle, although the DFI carries read data in 41% of the workload's cycles, and
their clock pins drew 6.6 mW of the 30.5 mW of standard-cell power (run r13). Each gate serves
one local group of flip-flops, so that the clock tree can hang it near its registers. The gates
are listed below for one subchannel.

=========================================== ======= =================== =========================
Registers                                   Gates   Flip-flops a gate   Enable
=========================================== ======= =================== =========================
DFI input register, one DFI device each     10      32                  ``dfi_data_load``
Read map register, one codeword each        4       88 to 91            ``map_load``
Decode syndrome stage, one lane each        4       80 to 83            map stage valid
Decode locate stage, one lane each          4       84 to 87            syndrome stage valid
Decode correct stage, one lane each         4       64 to 66            locate stage valid
Command registers                           1       48                  command accepted
Line classification, held and result        2       36 together         batch valid
Error log read data                         1       32                  register access
=========================================== ======= =================== =========================

One gate over a whole bank, as first written, made the tree 74% larger and its skew three times
as large (run r14). Every output keeps its value in every cycle, valid or not. The write path
(merge register, encode lanes and DFI write register, 1,860 flip-flops) stays on the free
clock, because it drives ``dfi_<s>_wrdata`` in every cycle and a gate would change the idle
value. The RTL holds 194 clock gates in all.

8 Floorplan and clocking
========================

8.1 Outline
-----------

The die is a rectangle 1.3 times as wide as tall, sized for 48% utilization of its core, which
lies 2.16 um inside each edge of the die. Utilization is the synthesized standard-cell area, with
every flip-flop counted as a scan flip-flop, plus the macro area, over the core area.
``scripts/outline.py`` computes the outline from a synthesized netlist and writes
``flow/outline.mk``. It rounds the die's height down to whole rows, so that utilization stays at
48% or just above, and its width to the nearest site. The die may not exceed 35,300 um2.

The outline was frozen with the RTL of release 1.0 (commit 44dffc8) and is kept for release
1.1, which must be a drop-in for 1.0. The RTL of release 1.1 is frozen at commit 664f303, which
gates the read pipeline (section 7). Its netlist has 47,247 cells and the same flip-flops, and
fills the kept core to 48.16% on the floorplan of run r22. The first frozen outline (commit
5ef52d6) applied the ratio to the core and added the margins, so its die, 213.516 x 165.240 um,
was only 1.292 times as wide as tall. The outline was derived again for the die from the netlist
of 44dffc8, and is given below.

================================= ==================================== =================
Quantity                          Derivation                           Value
================================= ==================================== =================
Macro area                        4 x 33.25 x 46.8 + 2 x 8.36 x 28     6,693 um2
Standard-cell area                synthesis of 44dffc8                 9,456 um2
Core area at 48%                  (6,693 + 9,456) / 0.48               33,643 um2
Die height                        609 rows of 0.27 um, rounded down    164.430 um
Die width                         1.3 x 164.430, 3,959 sites           213.786 um
Die area                          213.786 x 164.430                    35,153 um2
Die ratio                         213.786 / 164.430                    1.3002
Core                              die less 2.16 um on each side        209.466 x 160.110 um
Utilization                       (6,693 + 9,456) / 33,538             48.15%
Macro column height               2 x 46.8 + 28.0                      121.6 um
Space above the south band        160.1 - 25                           135.1 um
Left above the column             135.1 - 121.6                        13.5 um
Logic width beside the columns    (209.5 - 2 x 33.25) / 2              71.5 um per half
================================= ==================================== =================

The floorplan of run r13 measured 48.19% after the scan swap, and that of r22 48.16%. The
floorplan check holds the die of the outline and of the layout to the ratio, within one site of
width and one row of height.
The macros take 20% of the core, so the standard cells fill about 35% of the rest. The 13.5 um
above the macro columns hold the halos and the north band where it passes over the center.

8.2 Placement
-------------

Subchannel A occupies the west half and B the east half, mirrored about the vertical center
line. The regions follow the data flow from the DFI at the south to the fabric at the north.

========================================= =========================================================
Region                                    Contents
========================================= =========================================================
South band, about 25 um                   DFI pins, DFI input and output registers, nibble maps
Center of the die                         both macro columns back to back, pins facing their half
Beside each macro column                  merge stage, encode lanes, write buffer control
Outer part of each half                   decode lanes, line classification, expected queue
North band                                return FIFO, fabric input and output registers
West edge                                 command, register port, clock and reset pins
East edge                                 scan pins
========================================= =========================================================

Each macro column stands on the south band. A's two fakeram7_64x256 and its register file are
stacked with pins facing west, and B's are mirrored beside them with pins facing east. The
macros obstruct M1 to M4 only, so wires that cross the center, such as B's command and
configuration wires, use M5 to M7. Each macro keeps a channel on its pin side wide enough for the
merge wiring, and halos elsewhere.

Release 1.0 had no placement regions. Its placer put each expected queue in a north corner, away
from the command pins and from the line classification that reads it, and each return FIFO
along the outer edge at mid height, 50 um or more from the fabric pins that it serves (run r13).
The ten worst setup paths ran from ``fab_a_rd_ready`` to the clock gates of A's FIFO entries,
and the two FIFOs carried 18% of the routed wire.

Each expected queue is now held to a 45 x 45 um region on the outer edge of its half, just below
the north band, by an inclusive region (``flow/unit_guides.tcl``) whose members are the queue's
registers and clock gates, found by instance name after the scan swap. Other cells may share the
region, and logic follows its registers by wire length. With the queues held there, the placer
takes each return FIFO to the north corner of its half, by the fabric pins, without a region of
its own. A region for the FIFOs as well, in the north band over the full width of each half
(run r20), lengthened the placed wire by 38% and the routed wire by 69%, and left 5,535 gcell
edges over their adjusted capacity where the fabric write data crosses the FIFO, so the plan's
north band holds the FIFO by the data flow rather than by a region. At global placement on the
same netlist, the FIFO region alone cost 24% of the wire and the queue region alone 7%.

The placed cells of run r22 are shown below by unit, in the same colours for both subchannels
(``make unit-picture``). Logic takes the unit of the registers and macros that it drives, and
cells that layout added are grey.

.. image:: placement_units.png
   :width: 600

The nibble maps fill the south band, the decode lanes stand above them on the outer side of
each half, the expected queues above those, and the return FIFOs in the north corners. The merge
and write logic wraps around the macro columns up to the fabric pins, and the encode lanes sit
beside the columns, next to the write data's way to the south band. The error logs and the
register block lie in the south center below the macro columns rather than on the west edge.
The register port runs at 10 ns, so the longer wires to its pins cost no timing. The legalized
placement of r22 has 665,406 um of half-perimeter wire against 627,343 um in r13, and global
routing ends with 32 gcell edges over their adjusted capacity, each with free tracks (7 in r13).

DFI pins are ordered by nibble lane, so that the 32 bits of one device over a cycle lie
together. Each nibble map is then a crossbar across its half, which makes the center of each
half wire-bound, and no other through-traffic is planned there. Signal routing uses M1 to M7.

8.3 Pins
--------

The pin counts and the average pitch they leave on each edge are derived below.

======= ================================ ====== ========== ============ ===================
Edge    Ports                            Pins   Length     Layer        Tracks per pin
======= ================================ ====== ========== ============ ===================
South   ``dfi_*``                        1,284  209 um     M5, 48 nm    3.4
North   ``fab_*``                        1,130  209 um     M5, 48 nm    3.9
West    ``sch_*``, ``reg_*``, clocks     198    161 um     M4, 48 nm    17
East    ``scan_*``                       66     161 um     M4, 48 nm    51
======= ================================ ====== ========== ============ ===================

8.4 Clock distribution
----------------------

The ``clk_core`` tree is rooted near the die center. Its sinks are clock gates and flip-flops,
and the six macros hang on the same tree as the registers rather than on a tree of their own,
each behind a buffer of at least BUFx8. Port registers must arrive within 5% of the period
(47 ps) of the mean insertion delay, so that the port budgets hold at every pin. The clock slew
at a register may reach 60 ps at the typical corner. The tree builder aims its leaves below that
and spans each leaf over at most 25 um, because a leaf of 40 return FIFO flip-flops over 39 x 16
um read 72.6 ps (run r16). The ``clk_reg`` domain holds only the register port side.

The tree of run r22 is given below (``make clock-report``: late arrivals at the registers with
the final parasitics, from a BUFx4_ASAP7_75t_L driving the pin). The tree builder takes its
buffers from the SLVT library, so the tree is shorter than in release 1.0, whose buffers were
RVT.

========== ======= ============ ============ ============ =====================================
Clock      Corner  Mean, r13    Mean, r22    Spread, r22  Port registers off the mean, r22
========== ======= ============ ============ ============ =====================================
clk_core   SS      401.0 ps     276.0 ps     50.6 ps      at most 21.9 ps
clk_core   FF      216.7 ps     171.8 ps     32.4 ps      at most 13.1 ps
clk_reg    SS      177.8 ps     120.4 ps     2.9 ps       at most 1.6 ps
clk_reg    FF      90.6 ps      70.9 ps      5.4 ps       at most 3.1 ps
========== ======= ============ ============ ============ =====================================


9 Power and IR drop
===================

The grid has followpins on M1 and M2, straps on M5 and M6, and a mesh on M8 (horizontal) and M9
(vertical). The M9 straps are the block's supply pins. M6 joins M8 through stacked vias in M7,
which otherwise carries signals. Over each macro a macro grid lays a pair of M5 straps every
1.08 um, joined down to every M4 supply pin of the macro and up to the M6 straps.

Static IR drop must stay within 3% of the supply on VDD and on VSS. It is judged at the corner of
the power analysis, the typical one (0.7 V), where 3% is 21 mV. The block is flat, so the whole
limit applies to its own grid, measured from the M9 pins. The chip grid above has its own share.
The macro power used for the analysis is an estimate: each macro draws the figure below on top of
the internal power that its Liberty view gives at the workload's activity.

===================== ======== ========== ==================== ==============================
Macro                 Count    Stated     Stated, total        With Liberty power, run r22
===================== ======== ========== ==================== ==============================
fakeram7_64x256       4        4 mW       16 mW                7.0 to 7.1 mW each
fakeregfile_64x64     2        1.5 mW     3 mW                 7.4 mW each
===================== ======== ========== ==================== ==============================

The macros draw about 43 mW of the block's 63.5 mW in run r22, in the center columns, and the
standard cells 20.6 mW, against 30.5 mW in release 1.0 (run r13). Release 1.1 must keep the
cell power at or below 27.4 mW, 10% under 1.0's; the macros' share rests on their typical views
and the stated figures and is recorded beside it without a bound. Standard-cell power comes from
the activity of the workload run, in which the DFI carries read data in 41% of the cycles. The
register files draw the most current for their size, and the worst drop lies on them: 2.00% on
VDD and 2.66% on VSS in run r22 (1.99% and 2.65% in r13).

The cell power of the two runs is split below by the sign-off's groups (mW).

=========================== ========== ==========
Group                       r13        r22
=========================== ========== ==========
Sequential                  15.14      9.70
Combinational               10.84      7.35
Clock network               4.51       3.55
Leakage, cells and macros   0.82       0.86
=========================== ========== ==========

Gating the read pipeline (section 7) cuts the registers' clock-pin power and the switching of
their idle data and logic, which the workload drives with random data between reads. The clock
tree draws less, although it has more buffers, because the gated leaves rest while their data
is idle.

10 Size
=======

The planned size of release 1.0 was about 48,000 synthesized cells and 65,000 placed cells, plus
the six macros. The first estimate, about 52,000 placed cells, rested on 34,000 synthesized cells
and 30 to 40% growth in layout. The first full synthesis gave 48,745 cells, and
``DECODE_LANES = 4`` is fixed by the throughput target, so the plan followed the synthesized
block. Release 1.1 must place at most 58,300 cells without taps (``placed_cells``), 5% under
1.0's 61,287, and the plan is that of run r22: about 47,000 synthesized and 57,000 placed cells
without taps and macros. The size limit of the sign-off (104,000 cells, of which the synthesized
netlist may reach 1.5 times) is a ceiling, set at twice the estimate because synthesis settings
alone move the count by half. It does not state the planned size.

The synthesized netlists of the two frozen RTLs hold the cells below (cells, area in um2).

=================================== ================== ==================
Kind                                44dffc8 (1.0)      664f303 (1.1)
=================================== ================== ==================
Flip-flops                          16,381 (4,777)     16,381 (4,777)
Clock gates                         134 (35)           194 (51)
Buffers and inverters               8,923 (395)        8,460 (375)
Other logic                         22,231 (3,054)     22,173 (3,052)
Tie cells                           33 (1)             33 (1)
Macros                              6 (6,693)          6 (6,693)
Total                               47,708 (14,955)    47,247 (14,949)
=================================== ================== ==================

Layout adds taps, port buffers, repair, the clock tree and hold cells. The next table counts the
placed cells by kind at each saved stage (``make size-report``), for run r13 and, after the
slash, run r22. Logic is the synthesized netlist's own cells, and repair is the buffers and
rebuilt gates of design and setup repair. Filler and decap cells are not counted.

================= =============== ====== ==== ============ ============ ============ ============ ===============
Stage             Logic           Taps   Ties Clock        Ports        Repair       Hold         Placed
================= =============== ====== ==== ============ ============ ============ ============ ===============
Synthesized       47,708/47,247   0      0    0            0            0            0            47,708/47,247
Floorplan         47,672/47,212   3,668  38   0            0            41/16        2/1          51,421/50,935
Placement         47,543/47,199   3,668  4    0            2,669/2,674  5,359/1,930  0            59,243/55,475
Clock tree        47,364/47,111   3,668  4    750/1,521    2,669/2,674  4,867/3,733  3,056/1,723  62,378/60,434
Global route      47,362/47,111   3,668  4    750/1,521    2,669/2,674  4,907/3,736  4,727/1,951  64,087/60,665
Detailed route    47,362/47,111   3,668  4    750/1,521    2,669/2,674  4,907/3,736  4,727/1,951  64,087/60,665
ECO               47,362/47,111   3,668  4    750/1,521    2,670/2,674  4,907/3,736  5,600/1,979  64,961/60,693
================= =============== ====== ==== ============ ============ ============ ============ ===============

Every signal port gets a buffer, which stands at its pin. In r13 timing-driven placement added
5,359 repair buffers, mostly fan-out trees inside one unit, and most of them stayed to the end.
In r22 the placer only weights nets by slack (``GPL_KEEP_OVERFLOW`` at 0), and the resize step
and the tree stage buffer what slew and setup need. The tree has 1,521 buffers against 750: its
leaves span at most 25 um, to keep the return FIFOs' clock slew under the sign-off's 60 ps, and
the 60 local clock gates of the read pipeline each carry a small subtree. Hold cells fall from
5,600 to 1,979. The final layout of r22 holds 47,247 + 13,582 - 136 = 60,693 placed cells.
Without the taps and the six macros, the sign-off counts 57,019 (``placed_cells``).

Hold repair pads paths whose launch and capture clocks arrive far apart. Each hold cell is
counted once, by the first class below that its chain of delay cells and buffers reaches, in
run r13 (release 1.0) and run r22.

============================================ ========== ==========
Endpoint class                               r13        r22
============================================ ========== ==========
Scan inputs (SI of a scan flip-flop)         1,160      98
Memory inputs                                963        586
Port registers (from an input, to an output) 3,025      1,270
Register to register                         452        25
All                                          5,600      1,979
============================================ ========== ==========

An input's budget counts from the clock's arrival at a reference register near the mean of the
tree (``at_mean_arrival``), so the insertion delay itself cancels. A port register's hold path
must cover its own late clock arrival less the reference register's early arrival, the library
hold time and the 8 ps uncertainty, less its own input path, and the 6 ps margin on top.
``make port-hold`` splits every hold path from a data input of ``clk_core`` in this way, one
corner a session with the hand-off parasitics. The medians at FF are given below (ps).

=================================================== ================ ================
Part of the hold path, FF                           r13              r22
=================================================== ================ ================
Clock difference, capture late less reference early 32.2             23.8
Library hold time                                   6.3              5.6
Uncertainty                                         8.0              8.0
Input path without hold cells                       34.2             19.7
Hold cells                                          48.8             26.6
Slack                                               40.4             10.6
Paths more than 20 ps over the margin               1,386 of 1,386   103 of 1,408
=================================================== ================ ================

The clock difference is the early and late derates of 5% on the two clock paths, about a tenth
of the tree's latency, and the skew between the two registers. In r13 the median path needed
about 18 ps of hold cells with the margin and got 49 ps. The tree stage padded in whole delay
cells and kept some slack in hand, and global routing padded 1,671 more cells on an estimate
that read these paths worse than the extraction did. Release 1.1 pads hold behind the tree and
in the ECO stage only, and keeps nothing in hand at ends that meet the margin. In r22 the median
path needs about 24 ps with the margin and gets 27 ps, 4.6 ps over the margin. Its input buffer
stands at the pin, so the input path before the hold cells is shorter than in r13, and its tree
of SLVT buffers is 125 ps shorter at SS and 45 ps at FF (mean arrival at the registers). The
report picks its reference register as the router reads the constraints, which is not the
sign-off's register, and reads the least slack at FF as -0.1 ps. The sign-off timing finds no
hold miss in r22.

The memories need about 50 ps of hold at every input.

The synthesized netlist of release 1.0 was larger than the first estimate. The cells of one
subchannel, synthesized alone in both builds of the first RTL, are listed below.

=================================================== ============ ============
Unit                                                4 lanes      3 lanes
=================================================== ============ ============
Nibble maps, read and write                         4,156        4,179
Decode lanes and line classification                3,591        2,788
Expected queue                                      2,828        2,820
Return FIFO                                         4,115        3,954
Write buffer, write schedule, merge, encode lanes   4,125        4,155
Error counters and log                              1,938        1,948
Pipeline registers and MERGE delay line             3,869        4,732
Clock gates and macros                              67           67
Total                                               24,689       24,643
=================================================== ============ ============

Three parts make up most of the gap. Each nibble map is a crossbar of 320 ten-to-one nibble
selects (about 2,080 cells), and the two maps of a subchannel are its largest unit. The return
FIFO keeps eight half-lines of 266 bits in flip-flops, about twice the size estimated for it.
With 4 lanes the MERGE delay line holds two corrected half-lines in front of the merge stage,
512 flip-flops a subchannel. The 3-lane build drops one decode lane but needs registers to assemble codewords
over three cycles, so it is no smaller, and ``DECODE_LANES`` stays 4.

11 Verification
===============

A Python reference model of the code, the maps and the classification comes before the RTL. The
self-checking testbench is written from this specification and the interface specification, not
from the RTL. The runs are listed below, and all of them pass on the RTL in both builds.

============= ===================================================================================
Run           What it checks
============= ===================================================================================
model tests   encode and decode over every device and error value, poison, hash, line rule
workload      full-rate reads and writes on both subchannels, throughput and latency figures
errors        device errors, failed devices, misdirected reads, poison, lone and unexpected read
              data, counters and log
merges        MERGE latency on every line, MERGE and WRITE on adjacent and colliding slots
stalls        fabric stalls inside the stall rule (no loss) and beyond it (overrun)
resets        each reset alone in mid-traffic, access in the first cycle after each reset
registers     every register, access types, reset values, register writes against updates
vectors       encode, decode and merge vectors of the reference model through the block
mixed         random traffic of every op with fabric stalls inside the rule, two seeds
============= ===================================================================================

The workload run prints the figures below, which the sign-off limits bind. The throughput
figures count payload bytes (64 a line) for both subchannels over a steady-state window of whole
lines of at least 10,000 cycles.

================================== =========================================== ================ =========
Figure line                        Meaning                                     Limit            Result
================================== =========================================== ================ =========
``FIGURE read_mbps N``             bytes returned to the fabric per us         at least 68,000  68,012
``FIGURE write_mbps N``            bytes sent on DFI write data per us         at least 68,000  68,012
``FIGURE read_latency_cycles N``   largest count, first DFI beat to return     at most 7        6
``FIGURE merge_latency_cycles N``  largest count, first read beat to write      10               10
================================== =========================================== ================ =========

The sign-off command also plants mutants in the RTL and runs the bench against each. On the
bench of run r12 it caught 29 of 30 over all logic and 19 of 20 in the control logic. The
surviving control mutant took the reset out of the enable of the return FIFO's output clock gate,
so that the returned-data outputs kept the fields of the last half through a core reset. The
interface now states that these outputs read 0 in a core reset, and the resets run checks it.
On the RTL of release 1.0 the mutants run then caught 29 of 30 and 20 of 20. The one survivor
inverted the reset value of ``delay1_valid_q`` in the MERGE delay line, which only opens the
clock of a data register that every MERGE loads again before it is read, so it is equivalent to
the design. On the RTL of release 1.1 the draw changed, and the recorded run of r22 caught 30 of
30 and 20 of 20. Two further control mutants were proved equivalent and replaced, and one, which
only holds the DFI register's new gate open in every cycle, was set aside by the sign-off's rule
for power-saving enables.

The bench runs reach 99.68% of the RTL's lines (616 of 618) and 95.92% of its branches (235 of
245) in the recorded run of r22, as the sign-off command measures them. ``make toggle-coverage``
builds the bench with toggle counters and runs every bench run. It counts a named bit of the RTL
as covered once it has both risen and fallen, and 25,479 of 25,602 bits (99.5%) are. The bits
left are the scan ports, which do not move in functional mode, the constant bits of the ID
register and of unused status bits, and a few that never change (the constant upper bits of each
encode lane's poison pattern, the upper batch bit and mask bits of the line classification,
which has two batches in the 4-lane build, and the top bit of the return FIFO's count, which
never reaches 8).

The 3-lane build gives 45,341, 68,012, 7 and 10. On the routed netlist of run r22 a scan shift
simulation through every chain (32 chains, 16,377 flip-flops) and a four-state simulation in
which no control output may be unknown after reset both pass. The sign-off command also runs the
bench on the synthesized and the routed netlist from random starts.

12 Release 1.2
==============

12.1 Change
-----------

Release 1.2 changes the error log of both subchannels and nothing else. LOG_STATUS bit 25
(overflow) is set when a line of class 1, 2 or 3 reaches a log that already holds one, in a
cycle with no write to LOG_STATUS, and that line is not logged. A write to LOG_STATUS clears it
with valid. A line that reaches the log in the cycle of such a write is logged, where release
1.1 lost it. The interface specification (sections 9.4 and 10) gives the register behaviour, and
no port, latency, counter, event or interrupt changes.

The change goes in as an ECO on the routed database of release 1.1, so that the parent keeps the
1.1 abstract. The frozen RTL, testbench and layout scripts stay as they are, and ``make eco``
still rebuilds the 1.1 database with a final DEF equal to run r22's. The RTL change, the bench's
model of the log and the bench's new tests are patches in ``eco/``, which ``make eco-sources``
applies, in that order, to a copy of the frozen files under ``build/log_overflow/src``. The patched
RTL is synthesized by the frozen script, and the sign-off configuration
``signoff/buddleia_ecc_log_overflow.toml`` names the patched copies.

12.2 Netlist edit
-----------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` searches for one. It simulates
the 1.1 netlist and the patched RTL's netlist on the same 524,288 random patterns, with the
registers, memory outputs and input ports as shared variables paired by name, and compares the
data pins of every register, clock gate and memory. A changed register of the two logs marks its
fan-in cone as the search area. Each net of that cone is tried as a cut point, together with
every net of the same or the opposite function. Where one function of the patterns fixes every
register that the cut reaches and breaks none, the cut is kept, and its net is driven by the
cheapest net of the patched netlist that has that function. The gates behind that net are copied
down to nets that the 1.1 netlist already carries. Gates left without loads are removed, and the
edited netlist is simulated against the patched one at every endpoint of the block before the
edit list is written. The search is confined to the error logs' registers. Elsewhere the
patched netlist is taken as a reference of function only, since the synthesis, though
deterministic, regroups logic far from a change.

12.3 Layout
-----------

``make log-eco`` runs the edit on the final database of the eco variant (run r22) in the steps
below, and writes the log_overflow variant. Steps 1 to 5 are ``flow/log_eco_edit.tcl``, steps 6
and 7 ``flow/log_eco_route.tcl``, and the repair of steps 5 and 7 ``flow/log_eco_repair.tcl``.

==== ============================================================================================
Step Action
==== ============================================================================================
1    The edit list is applied by name: new gates, the new registers as scan flip-flops, moved
     pins and removed gates.
2    Each new register goes on the clock-tree leaf of a register of its log's clock-gate branch,
     and into its chain between two registers of that branch, so that no hop crosses gates.
3    The new cells start at the mean of the cells that they connect to and are legalized with
     every start cell locked.
4    The wires of every net whose pins changed are destroyed, and those nets are routed
     globally, incrementally.
5    The paths through every changed pin are timed at every corner, the changed nets on
     placement estimates and all others on the start layout's extracted wires, and repaired where
     they miss the flow's margins, in up to three rounds.
6    Detailed routing runs incrementally. A pin with no access point (DRT-1231) destroys the wires
     of the net that the router names, and routing runs again.
7    The paths through every changed pin are timed again on extracted wires. A miss starts
     another round: repair, legalization, new wires for the nets that the repair changed, and
     detailed routing, up to three rounds; then the free sites are filled.
==== ============================================================================================

A repair acts only on the endpoints of changed paths that miss a margin (5 ps of setup, 6 ps of
hold), and never over the whole block:

- A setup miss resizes cells of its worst path, the ECO's own cells first and then start cells,
  neither registers nor clock cells: a faster flavour of the same size, or a larger drive of the
  same function where the larger cell fits the free sites beside it with its origin kept. A size
  is kept only where it raises the endpoint's setup slack and leaves the hold slack through the
  cell at the margin or where it was.
- A hold miss puts hold cells in front of the endpoint's pin, up to three, each the smallest that
  brings the endpoint to its margin, or else the largest that keeps the endpoint's setup slack at
  its margin or where it was. The hold cells are placed by the pin and legalized with every start
  cell and every earlier cell of the ECO locked.
- The ECO stops with an error if a path still misses after three rounds at either stage, or if a
  corner has no path through the changed pins.

Each candidate size is timed at every corner and tested for free sites against the cells of its
row, so a repair over hundreds of endpoints takes minutes: a trial at 100 ps of setup margin
made 564 resizes in three rounds and stopped after 4.5 minutes. A first version of the free-site
test read every cell of the block for each candidate, and the same trial still ran after 9
minutes in its second round.

Estimates of the routed nets read some 40 ps worse on the changed paths than their extracted
wires, and would have resized start cells that routing did not need, so step 5 times the
unchanged nets and the nets of resized cells on the start layout's SPEF. Timing comes after
step 4's global route, since the router reads the timing session's parasitics and routes
otherwise.

In runs r23 and r24 the changed paths kept at least 22 ps of setup at SS and 23 ps of hold at
FF on estimates, and 30 ps and 23 ps on extracted wires, so no round was needed and no cell was
resized; the scripts of commit f2092a3 had the check of step 7 without the repair, and the
present scripts rebuild r24's final DEF unchanged. ``make log-eco-repair-test`` tries the
rounds on margins raised to 35 ps of setup and 30 ps of hold, at the edit step and at the route
step, and sees 60 ps of setup stop the ECO after three rounds
(``runs/r25_log_eco_repair_test.rst``). The hand-off scan order
inserts each new register after its neighbour, which lengthens chains 4 and 8 by one flip-flop
each.

12.4 Verification
-----------------

The bench patch replaces the bench's model of each log by the set of states that the allowed
orders of lines and register accesses give, since the bench sees only the ports and section 8.1
of the interface specification does not fix the core cycle in which a write lands. Every read of
LOG_STATUS and LOG_ADDRESS, and the value that each write to LOG_STATUS returns, must match one
state of the set, which the match then narrows. The new run ``log`` holds the directed tests
below, and every run of section 11 passes on the patched RTL.

============== ==================================================================================
Test           What it checks
============== ==================================================================================
race           one line of class 1 to 3 for each write to LOG_STATUS on each subchannel, its
               arrival stepped over every core cycle from the write's request to its acknowledge,
               half of the writes finding a line held; each line must show in the value that the
               write returns (as the logged line or as overflow) or in LOG_STATUS after it
overflow       a second line of each class while valid is 1 sets overflow, and a write clears it
               with valid
resets         each reset alone in mid-traffic, with a log access in the first cycle after it
============== ==================================================================================

The race test prints ``FIGURE log_race_lines N``, the number of lines that arrived between a
write's request and its acknowledge (262 over 264 writes). On the RTL of release 1.1 it fails at
the first line that meets a write (``line of tag 24 lost``), and it fails on each of seven bugs
planted in the patched log (overflow never set, never cleared, kept by a capture that meets a
write, set by clean lines, without reset, and the write winning always or only over a held
line). On the patched copy the sign-off command's function group passes: bench, coverage (99.68%
of lines and 95.93% of branches), mutants (30 of 30, and 20 of 20 in the control logic; one lands
in the new capture condition, and only the log run catches it), and the bench on the
synthesized and on the ECO's routed netlist from random starts. The scan shift through every
chain (16,379 flip-flops) and the four-state reset check pass on the ECO's netlist.


13 Release 1.3: the 1,100 MHz grade
====================================

13.1 Grade
----------

The grade runs ``clk_core`` at 909 ps (1.1001 GHz) for DDR5-8800 channels, where one line a
subchannel every two cycles gives 70,407 MB/s against a required 70,400 MB/s, so no line may be
lost in the bench's window. It carries the function of release 1.2 and takes release 1.1's
place in the parent: the same die, pins, ports, memories, modes and latencies (6 cycles for a
read and 10 for a partial write). Its RTL and bench are the patched copies of section 12
(``make eco-sources``), and every bench run is made at 909 ps. The grade has its own design file
(``design_1100.json``), functional and layout constraints
(``constraints/buddleia_ecc_1100_func.sdc`` and ``_flow.sdc``), sign-off configuration
(``signoff/buddleia_ecc_1100.toml``) and limits. Scan shift, the clk_reg domain and every port
budget stay as in the base, in absolute time, so the constraints differ from the base's only in
the period and in the three max-delay bounds of the crossings and reset pins, which follow it.
The scan ports keep the base's 282 ps in functional mode, where scan_en holds them off the
registers.

The memories' power estimates scale with the clock to 4.15 and 1.56 mW. The grade's own targets
are release 1.1's bound on cell power (27.4 mW at the workload run, now at 909 ps) and at most
59,870 placed cells, 5% over release 1.1's 57,019, which caps the repair cells that the faster
clock needs. The sign-off command's frozen check holds the grade's pins, pin order, outline and
ports to release 1.1's final DEF (run r22).

13.2 Timing budget
------------------

The grade runs ``clk_core`` at 909 ps, 32 ps shorter than the 941 ps of releases 1.1 and 1.2.
Its functional constraints change only the period and the three max-delay bounds of the
crossings and reset pins, which follow the period. The setup uncertainty of 28 ps, the derates
(5% early and late on cells and nets, 10% on the memories), the flow's margins of 5 ps setup and
6 ps hold, and every port budget stay as they are, in absolute time. The 32 ps are therefore
taken from path slack. A path from register to register loses 3.4% of its cycle. A port path
loses the full 32 ps from the part of the cycle inside the block, because the parent's side of
its budget does not shrink. The fabric ports keep 470 ps outside, so the logic behind them has
439 ps instead of 471 ps, 7% less. Hold checks do not involve the period, so hold slack is the
same at both periods. The bound on the port registers' clock arrival, 5% of the period, falls to
45 ps, and r22 keeps them within 21.9 ps of the mean at SS (section 8.4).

``make budget`` re-times the routed layouts of release 1.1 (run r22) and release 1.2 (run r24)
at both periods, one corner a session, with each layout's hand-off parasitics. It lists every
endpoint within 120 ps of setup at SS and within 30 ps of hold at FF, and groups the endpoints
by unit (the instance prefix, such as ``u_sub_a.u_return_fifo``) and by kind. The kinds are
internal (register to register), input (from an input port), output (to an output port) and
memory (from or to a memory pin). Subchannels A and B form one class, at the worse of the two.
The hold figures and the plan take the error log from r24, whose logic the ECO of release 1.2
changed and the grade's RTL keeps, and the other classes from r22.

The classes with an endpoint within 120 ps of setup at 941 ps are listed below, with the worst
setup slack at SS and the worst hold slack at FF (ps). ``u_sub_[ab]`` alone stands for the
subchannel's own registers, here the command ready register and the read nibble map.

============================= ========= ======== ======== ======== ======== ==========
Class                         Kind      r22 941  r22 909  r24 941  r24 909  Hold, FF
============================= ========= ======== ======== ======== ======== ==========
``u_sub_[ab]``                input     41.1     9.2      41.2     9.2      6.3
``u_sub_[ab].u_error_log``    internal  44.9     12.8     44.8     12.8     8.8
``u_sub_[ab].g_encode``       internal  53.3     21.3     53.4     21.4     7.1
``u_sub_[ab].u_return_fifo``  input     61.1     29.1     61.1     29.1     8.4
``u_sub_[ab].u_write_buffer`` input     92.8     60.8     92.8     60.8     7.4
``u_sub_[ab].g_four_lanes``   internal  94.1     62.1     94.1     62.1     5.4
``u_sub_[ab]``                internal  110.2    78.2     110.2    78.2     5.9
``u_sub_[ab].u_return_fifo``  output    115.2    83.2     115.2    83.2     over 30
============================= ========= ======== ======== ======== ======== ==========

The route step of the ECO had read the log's changed paths at +30.8 ps (run r24), which would
be about -1.2 ps at 909 ps, on the timing of its own session. With the hand-off parasitics the
log's worst endpoint reads +44.8 ps at 941 ps and +12.8 ps at 909 ps. No endpoint of either layout misses setup at 909 ps or falls below the 5 ps margin. Every class
loses the 32 ps, and outside the error log the worst figures of r24 lie within 0.6 ps of r22's.
The endpoints within 120 ps grow from 136 to 304 in r22 (305 in r24). No path from a memory
output comes within 120 ps at either period. The worst hold slack at FF is 4.1 ps, at the data
inputs of subchannel B's ``u_wbuf_hi``, and 12 endpoints lie below the 6 ps hold margin in both
layouts, as at 941 ps. These are the router's figures. The sign-off timing of run r23, an
earlier build of the same ECO, reads each internal and input class above as well or better at
941 ps, the command ready register by 10.9 ps (52.1 ps), so the table errs on the safe side.

The classes within 25 ps of the setup margin at 909 ps are planned as below. Cell delay makes
up 96% or more of their worst paths in r22 (``make worst-paths``), so placement would gain
little.

============================== ======== ======== ================================================
Class                          Kind     909 ps   Plan
============================== ======== ======== ================================================
``u_sub_[ab]``                 input    9.2      ``sch_<s>_cmd_valid`` to the command ready
                                                 register through ten cells, five of them LVT.
                                                 Repair by sizing in the grade's layout if it
                                                 falls below the margin.
``u_sub_[ab].u_error_log``     internal 12.8     Device counters to the event register, 19
                                                 cells. The grade synthesizes release 1.2's RTL
                                                 at 909 ps, and the flow's repair sizes what
                                                 remains.
``u_sub_[ab].g_encode``        internal 21.3     Merge register to the check symbols of an
                                                 encode lane. Nothing needed.
``u_sub_[ab].u_return_fifo``   input    29.1     ``fab_<s>_rd_ready`` to the FIFO's clock-gate
                                                 enables and store count. Nothing needed while
                                                 the FIFO stays in the north corners by the
                                                 fabric pins (section 8.2).
============================== ======== ======== ================================================

Hold needs no plan of its own. The grade's layout repairs it to the 6 ps margin as release 1.1
does.

13.3 Layout
-----------

The grade's flow is release 1.1's, run in a build folder and flow variants of its own
(``make grade-place``, ``make grade-eco``, and so on for any target; the stages land in
``build/flow_1100``, in the variants ``1100`` and ``1100_eco``). Synthesis builds the patched RTL
against the grade's layout constraints. The die, pins, macro places, expected-queue regions,
supply grid and clock plan are release 1.1's, and the grade changes two settings, both in files
of its own so that the base's stages keep their inputs.

The tree builder is given the SLVT buffer library. Left to choose, it took the RVT buffers for
the grade's netlist, and the tree came out at 382 to 431 ps of insertion against 249 to 288 ps
in release 1.1 (run g01). The port budgets count from the mean arrival, so a longer tree takes
its length from every input path, and the layout constraints' paths from the scan controls to
the register port's clock gates missed by 101 ps behind the tree. With the SLVT library the
tree is 239 to 278 ps (run g02), as in release 1.1.

Each mask register file is narrower than the memories above and below it, which leaves a pocket
on its pin side that opens only toward the outer edge of the die. In run g02 the placer put the
error logs in the two mouths, and global routing ended with 46 gcell edges over their adjusted
capacity, 27 of them at the mouths, against 27 in run r22 (32 after its first global route).
Holding the error logs to the south band, where release 1.1 had them, raised the count to 65 and
the routed wire by 5% (run g03), since their logic followed them. A partial placement blockage
of 40% density over each mouth, 14 um wide and 3 um clear of the macros, brings the count to 12
after the first global route and 2 at the end (run g04). Setup at SS on the global routes is
then -11.2 ps at one input path (``fab_b_wr_half``), within 5% of the period, and the routed
layout meets it without further change.

13.4 Runs
---------

The grade's runs are numbered g01 onward. Each row gives the functional setup slack at SS and
the hold slack at FF read by ``make grade-timing`` at global routing (estimated wires), the
gcell edges over their adjusted capacity after the first global route and at the end of the
stage's repair, and the placed cells without taps at that stage. Run r22 is given for
comparison. The log of g01's last global route was overwritten by g02's.

======  ============================================  ========  ========  ========  ======
Run     Change                                        WNS, SS   Hold, FF  Edges     Cells
======  ============================================  ========  ========  ========  ======
r22     release 1.1 at 941 ps                         +27.0 ps  --        32, 27    56,991
g01     the grade's first flow                        +3.0 ps   --        43, --    57,961
g02     SLVT tree library                             +22.2 ps  --        47, 46    56,776
g03     error logs held to the south band             +12.9 ps  --        69, 65    57,656
g04     pocket mouths capped at 40% density           -11.2 ps  -7.2 ps   12, 2     57,728
======  ============================================  ========  ========  ========  ======

13.5 Result
-----------

Run g04 is the grade's layout. The recorded sign-off run of release 1.3 on it, in a clean
checkout that rebuilt g04's final DEF unchanged, passes every check (29 passed), and the
figures below come from it. Setup and hold are the worst of both modes at every corner. The
release record gives the verdicts of the release run.

=============================== ==================== ==================== ====================
Figure                          Required             r22 (1.1, 941 ps)    g04 (1.3, 909 ps)
=============================== ==================== ==================== ====================
Setup, func, SS                 slack >= 0           +44.9 ps             +29.4 ps
Hold, FF                        slack >= 0           +4.2 ps              +4.3 ps
Read and write throughput       70,400 MB/s          68,012 MB/s          70,407 MB/s
Read, partial-write latency     7, 10 cycles         6, 10                6, 10
Placed cells, no taps           at most 59,870       57,019               57,816
Cell power, TT, workload        at most 27.4 mW      20.61 mW             21.33 mW
Memory power, TT, workload      recorded             42.94 mW             44.48 mW
Static drop, VDD, VSS           at most 3%           2.00%, 2.66%         2.06%, 2.74%
Port registers off the mean     at most 45 ps        21.9 ps              22.6 ps
Clock slew at registers, TT     at most 60 ps        25.4 ps              24.9 ps
SLVT share                      at most 28%          6.41%                5.86%
Routed wire                     --                   740,849 um           753,033 um
=============================== ==================== ==================== ====================

The command-ready input path and the error log, the two classes nearest the margin in the
budget, keep 29.4 ps and more of setup after the flow's repair. The grade adds 797 placed cells
to release 1.1's, most of them repair and hold cells, and 0.72 mW of cell power, in proportion
to the clock.

14 Release 1.4: an ECO-ready layout of the grade
================================================

14.1 Purpose
------------

The parent chip takes the block as a hard macro, and a fix after its tapeout may change metal
only. Release 1.4 is a new layout of the 1,100 MHz grade that allows this. Its function, clock,
die, pins, ports, memories, modes and latencies are release 1.3's, and its RTL, bench and limits
are the grade's (section 13). Two things differ. Synthesis keeps the boundaries of the units, so
that a changed unit can be built again without redrawing the others, and spare cell groups are
placed through the core, so that a logic change can be wired from cells that are already there.
The layout itself stays flat. It is built by ``make spare-eco`` into ``build/flow_1100_spare``
(variants ``1100_spare`` and ``1100_spare_eco``), from the grade's floorplan and settings, with
``flow/config_1100_spare.mk``.

14.2 Unit-kept synthesis
------------------------

``tools/synth_units.tcl`` keeps the units listed below. Each is built once with the ports of its
text, and nothing passes its boundary, neither logic nor a constant. Register names are kept, and
made-up names rest on what a gate computes, so that a change renames only what it changes. The
layout reads the flat netlist, whose names begin with each unit's path, and a netlist with the
units kept is written beside it for comparison.

=============================== ============================== =========
Unit                            Module                         Instances
=============================== ============================== =========
Nibble maps                     ``ecc_remap``                  4
Decode lanes                    ``ecc_decode_lane``            8
Line class                      ``ecc_line_class``             2
Encode lanes                    ``ecc_encode_lane``            8
Error log                       ``ecc_error_log``              2
Registers                       ``ecc_regs``                   1
Register port clock crossing    ``ecc_reg_cdc``                1
Subchannel's own logic          ``ecc_subchannel``             2
=============================== ============================== =========

The subchannel's own logic holds the merge, the write schedule, the write buffer, the expected
queue and the return FIFO. With those five kept as well (runs s01 to s04), the netlist had
50,617 cells against 47,622 for the flat synthesis of release 1.3, and the layout went over its
placed-cell goal (section 14.5). The eight units that remain are the ones that the decode and
encode paths and the logic most likely to change need. The base synthesis of the kept units
(``make spare-borders``) writes the times at their ports to ``tools/synth_borders.txt``, and
every later synthesis reads them, so that a unit is not built again because its neighbours' port
times moved.

Two settings differ from the flat synthesis. The functional mode holds ``scan_mode`` at 0 for
synthesis (``constraints/buddleia_ecc_units_synth.sdc``). With it free, the reset bypass put
the kept units' reset ports six to eight nanoseconds late, every unit was built for a clock that
it could not meet, and synthesis missed the clock by 402 ps. Synthesis also runs at high effort,
which saves 702 cells against medium effort. At medium effort the boundaries cost 2,385 cells,
most of them inverters at the kept ports. The cost
against release 1.3's flat synthesis follows, by unit, from ``make unit-cost``. In the flat
netlist a logic cell counts to the unit of the registers that it drives, so the nibble maps,
which have no registers, count to the subchannel there.

================  =========  ==========  ==========  ==========  ==========  ========  ========
Unit              Instances  Kept cells  Kept um2    Flat cells  Flat um2    Cells     um2
================  =========  ==========  ==========  ==========  ==========  ========  ========
Nibble maps       4          7,040       909.8       0           0.0         +7,040    +909.8
Decode lanes      8          6,856       1,235.6     6,875       1,238.9     -19       -3.4
Line class        2          302         46.7        181         38.4        +121      +8.3
Encode lanes      8          3,816       665.4       4,030       706.5       -214      -41.1
Error log         2          3,976       578.2       4,036       578.6       -60       -0.3
Registers         1          1,049       164.4       801         151.9       +248      +12.5
Clock crossing    1          523         91.7        490         89.1        +33       +2.6
Subchannel logic  2          25,682      5,797.0     29,963      6,609.1     -4,281    -812.1
Top level         --         55          5.2         1,240       57.0        -1,185    -51.8
Total             --         49,299      9,494.0     47,616      9,469.5     +1,683    +24.5
================  =========  ==========  ==========  ==========  ==========  ========  ========

The flat netlist's top level holds 1,219 made-up cells that reach no register. The six macros
(6,692.6 um2) are the same in both and are left out.

The kept boundaries cost 1,683 cells and 24.5 um2, 0.07% of the core, which the floorplan check
allows (the starting utilization stays within 1% of 48%). Constants that the subchannel drives
into kept ports need tie cells of their own, and the layout holds 91 of them against release
1.3's 4. The worst paths across a kept boundary, by synthesis's estimate, are these:

============== ================================================ =================================== ======== ====== ======
Module         From                                             To                                  Arrival  Needed Slack
============== ================================================ =================================== ======== ====== ======
buddleia_ecc   ``rst_reg_n``                                    ``u_reg_cdc/rst_reg``               8940.6   8886.2 -54.4
buddleia_ecc   ``u_core_reset_sync.reset_align[1]$_DFF_P_/QN``  ``u_sub_a/rst``                     164.7    120.9  -43.7
ecc_subchannel ``g_encode[0].u_lane/codeword[0]``               ``u_write_map/source[0]``           220.7    210.5  -10.1
ecc_subchannel ``threshold[0]``                                 ``u_error_log/threshold[0]``        191.7    183.0  -8.7
buddleia_ecc   ``u_sub_a/sch_free_valid``                       ``sch_a_free_valid``                449.0    443.3  -5.7
ecc_subchannel ``u_error_log/reg_rdata[1]``                     ``log_rdata[1]``                    192.9    190.4  -2.5
ecc_reg_cdc    ``scan_en``                                      ``u_request_gate.u_icg/SE``         909.9    910.8  0.9
ecc_error_log  ``reg_write``                                    ``g_dev[5].u_gate.u_icg/ENA``       731.5    732.6  1.2
ecc_regs       ``access_addr[8]``                               ``a_log_write``                     351.8    352.9  1.2
ecc_regs       ``access_addr[5]``                               ``access_rdata[0]$_SDFFE_PP0P_/D``  861.2    862.4  1.2
============== ================================================ =================================== ======== ====== ======

Times are in ps, on synthesis's estimate with ideal clocks. The two reset paths run through the
reset nets, whose buffer trees synthesis leaves to the layout. The layout meets every one of
these paths at sign-off.

14.3 Spare cells
----------------

The error log ECO of release 1.2 added 25 cells and removed 16. The added ones were 8 inverters,
2 flip-flops and 15 gates (AO21, AO221, AO32, OA21, OA211, OAI22, AOI21, NAND2, AND2 and OR2),
11 to 14 a subchannel. Late changes are most likely in the error log, its counters and
thresholds, the register port, and the command and queue control. The plan (``flow/spare_cells.txt``)
therefore gives every group 16 gates and 2 flip-flops.

============== ======================== ============ =========
Kind           Cell                     Per group    Total
============== ======================== ============ =========
Inverter       ``INVx2_ASAP7_75t_R``    2            120
Buffer         ``BUFx2_ASAP7_75t_R``    1            60
NAND, NOR      ``NAND2x1``, ``NOR2x1``  1 each       120
AND, OR        ``AND2x2``, ``OR2x2``    1 each       120
AOI21, OAI21   ``AOI21x1``, ``OAI21x1`` 1 each       120
AOI22, OAI22   ``AOI22x1``, ``OAI22x1`` 1 each       120
AO21           ``AO21x1_ASAP7_75t_R``   1            60
Multiplexer    ``AO22x1_ASAP7_75t_R``   2            120
XOR, XNOR      ``XOR2x1``, ``XNOR2x1``  1 each       120
Flip-flop      ``SDFHx1_ASAP7_75t_R``   2            120
Tie            ``TIELOx1_ASAP7_75t_R``  1            60
Register flop  ``SDFHx1_ASAP7_75t_R``   2, group 00  2
============== ======================== ============ =========

The register flip-flops hang on ``clk_reg``. The kit has no multiplexer cell, so an AO22 with a
spare inverter on one select input stands in for one. Every spare is RVT, as most of the design's flip-flops and the ECO's gates are. The
groups add 1,142 cells and 152.9 um2 after the floorplan.

Distance
~~~~~~~~

A spare that is taken into use adds two wires to its path, one to the spare and one back. On the
signal layers (0.173 fF and 0.032 kOhm per um) an x1 RVT gate at SS adds about 6.5 ps per fF of
load and an x2 driver about 3.2 ps, so the two wires of length L add about 1.67 L + 0.0056 L^2 ps.
At 25 um that is 45 ps, 5% of the 909 ps period. Every free placement site outside the macros
and their halos must therefore lie within 25 um, in Manhattan distance, of a spare of every kind
that all groups hold. A distance to a row would not do, since groups in one column would serve
every row. With 56 groups the placement script found a site 25.1 um from the nearest spare of
one kind, and with 60 groups the final layout has every site within 24.06 um of each kind.

Flip-flops
~~~~~~~~~~

The spare flip-flops are scan flip-flops of the design's own kind (``SDFHx1``, with no reset).
They are stitched into the chains by place like every other flip-flop, with D on the group's tie
net, so that a metal-only ECO reconnects only D and QN and the chains keep their order and
length. A flip-flop taken into use keeps its place in the chain, and its QN drives both the new
logic and the next stage. A synchronous reset is built from spare gates. The flip-flops hang on
the ``clk_core`` net ahead of every clock gate, so that each is clocked on every cycle: an enable
is built as a multiplexer around it, which serves gated and free-running registers alike, while
a flip-flop behind one clock gate would serve only that gate's registers. The two flip-flops of
group 00, beside the register port, hang on ``clk_reg`` and join its chain. The flip-flops are
not ``dont_touch``, because the tree builder stops on such a sink.

Gates
~~~~~

Every input of a spare gate is on its group's tie net, and its output stays open. The gates and
the tie cells are ``dont_touch``, and so is the tie net. No gate is on a chain or on the clock
tree.

Places
~~~~~~

``flow/spare_cells.tcl`` runs after the first global placement, before the chains are stitched.
It takes the mean place of the register port's registers, of each error log and of each expected
queue, and ``scripts/spare_places.py`` puts groups 00 to 04 there. The other groups are spread
over the free sites: each new group goes to the site farthest from every group, and then each
group moves to the middle of the sites nearest to it, in the rotated axes x + y and x - y, until
nothing moves. Six starts are tried. The groups keep 4 um clear of the macros' halos and of the
pocket mouths' blockages, and out of the soft channels beside the macro columns, because the
wires into the pockets and along the columns pass there (runs s06 to s08). Each group is packed
into four abutting rows at the free sites nearest its place, as FIRM cells. Packing can push a
kind a few um beyond its group's place, so the starts are packed in the order of their farthest
site from a group, and the first whose spares lie within the plan's distance of every sampled
free site for every kind is kept. The script fails if none does. Layouts s10 and c03 keep the
first start. Layout c02, an earlier form of release 1.5, took the second, because its first left
a site 26.3 um from an AND2.

``make spare-check`` reads the final DEF and checks the count by kind and by group, that every
gate input is tied and every gate output open, that every spare flip-flop's D is tied and its
stage on a chain, its clock on ``clk_core`` (``clk_reg`` for the register flip-flops), the
largest distance from every free site to a spare of each kind, and that no spare gate is on a
chain or on the clock tree. ``make spare-check-mutants`` shows it failing on the final DEF with
group 05 deleted (its count and the distance, 31.8 um) and with a spare gate's output connected.

14.4 Metal-only ECO on this base
--------------------------------

A late fix is synthesized from the changed RTL by ``tools/synth_units.tcl``, which reads the
base's border times. The changed unit's new netlist is mapped onto the spares: each new gate takes
the nearest unused spare of its kind, and each new register the nearest spare flip-flop of its
clock, with gates that the change no longer needs left in place and disconnected. The ECO then
reconnects pins only: spare inputs leave the tie net for their logic nets, spare outputs and the
changed loads join, and removed logic is cut from its nets. The touched nets are rerouted
incrementally (global route with ``-start_incremental``, the wires of each touched net destroyed,
``-end_incremental``, detailed route), as the ECO steps of release 1.2 do. Its sign-off
configuration takes this layout's final DEF as ``[frozen]`` start and keeps ``base_layers``
besides the pins, pin order, outline and ports. The script comes with the first such ECO.

A full synthesis of a changed error log does not leave the other units' netlists as they were,
which such an ECO would need (section 14.6).

14.5 Runs
---------

The runs are numbered s01 onward and built by ``make spare-grt`` and ``make spare-eco``. Each row
gives the gcell edges over their adjusted capacity after the first global route and at the end
of the stage, the setup slack at SS after the stage's repair on estimated wires, and the placed
cells without taps and macros, at global routing for s03 to s07 and in the final layout for s09
and s10. Runs s01 to s04 keep all thirteen units, and s05 on the eight above. The records are in
the runs folder.

======  ==============================================  ========  ========  ==================
Run     Change                                          Edges     WNS, SS   Cells
======  ==============================================  ========  ========  ==================
g04     release 1.3                                     12, 2     +17.2 ps  57,816, final
s01     thirteen kept units, 56 spare groups            19, 11    +34.3 ps  --
s02     queue region of registers and clock gates only  17, 14    +22.9 ps  --
s03     groups 4 um clear of the macro halos            16, 9     +21.9 ps  61,418, global rt
s04     mouth caps extended or raised (reverted)        23, 12    --        --
s05     eight kept units                                4, 2      +36.0 ps  61,247, global rt
s06     high effort                                     14, 13    +41.9 ps  60,866, global rt
s07     groups clear of the mouths and channels         6, 1      +34.6 ps  60,708, global rt
s08     channels open to the groups                     13, 7     +26.6 ps  --
s09     60 groups of four rows, out of the channels     5, 4      +27.5 ps  61,069, final
s10     no split of tie nets at the floorplan           7, 4      +33.5 ps  60,689, final
======  ==============================================  ========  ========  ==================

The kept units cost the layout two things. Five of them were folded into the subchannel's own
logic to bring the cells under the goal (runs s03 and s05), and the spare groups must stay out of
the places where wires crowd: groups in the 3 um gaps beside the pocket mouths stood in the worst
gcells of s06, and groups in the soft channels beside the macro columns raised the first route's
count from 6 to 13 (s07 and s08). Run s07 kept the groups 4 um clear of the channels, which left
the channels' far sites 37 um from a spare, and the final check failed there. Runs s09 and s10
differ only in the tie nets of the kept ports: s10 leaves them whole at the floorplan, and
placement's repair splits them again (91 tie cells against 93). Its placement came out
otherwise, with 159 fewer clock buffers and 318 fewer hold cells, and it ends 323 cells under the
goal where s09 ended 57 over. The count thus moves by a few hundred cells between runs that
differ in little, and s10's margin is of that size.

14.6 Result
-----------

Run s10 is the layout of release 1.4. Its whole sign-off run at commit 7f1019a passes every check
(29 passed), and the figures below come from it, the clock from ``make spare-clock-report`` and
the spare figures from ``make spare-check``. Setup and hold are the worst of both modes at every
corner.

=============================== ==================== ==================== ====================
Figure                          Required             g04 (1.3)            s10 (1.4)
=============================== ==================== ==================== ====================
Setup, func, SS                 slack >= 0           +29.4 ps             +55.6 ps
Hold, FF                        slack >= 0           +4.3 ps              +4.4 ps
Read and write throughput       70,400 MB/s          70,407 MB/s          70,407 MB/s
Read, partial-write latency     7, 10 cycles         6, 10                6, 10
Placed cells, no taps           at most 61,012       57,816               60,689
Spare cells, groups             1,142 in 60          --                   1,142 in 60
Farthest free site to a spare   at most 25 um        --                   24.06 um
Cell power, TT, workload        at most 27.4 mW      21.33 mW             21.28 mW
Memory power, TT, workload      recorded             44.48 mW             44.48 mW
Static drop, VDD, VSS           at most 3%           2.06%, 2.74%         2.06%, 2.74%
Port registers off the mean     at most 45 ps        --                   23.0 ps
Clock slew at registers, TT     at most 60 ps        24.9 ps              25.6 ps
SLVT share                      at most 28%          5.86%                8.46%
Starting utilization            48%, within 1%       48.21%               48.29%
Routed wire                     --                   753,033 um           736,973 um
=============================== ==================== ==================== ====================

The goal on placed cells is the grade's 59,870 and the 1,142 planned spare cells. The port-register
figure is the sign-off command's clocks check at SS; release 1.3's record gives the project's
clock report instead (22.6 ps), which reads 25.6 ps on s10. The spare flip-flops are stitched into
the chains, which hold 16,501 flip-flops, and the project's scan shift, four-state reset,
equivalence, floorplan and SLVT checks pass on the final layout.

``make synth-perturb`` fails. Each of its four cases changes the error log's logic, and the
synthesis of each, which reads the base's border times, leaves the netlists of the other kept
units byte for byte as they were, the encode lanes among them. But it builds the subchannel's own
logic anew (105 to 130 cells added, 118 to 138 removed and 940 to 1,874 changed), and changes one
or two cells of the top level, and in three cases the cones of 16 of the 640 encoder registers,
which reach into the subchannel's logic, change with it. The build cache's report names the
cause: a kept module is built again when the netlist of a module inside it changes, and the
subchannel holds the error log. A rename alone leaves it as it was. A fix in the error log thus
needs an ECO netlist that takes the subchannel's and the top's cells from the base and only the
error log's from the new synthesis, which the first ECO's script must do. ``make synth-perturb-flat`` shows the flat
synthesis failing the same comparison in 23 units.

15 Release 1.5: the register port crossing mended
=================================================

15.1 Change
-----------

Release 1.5 changes the register port crossing and nothing else. Up to release 1.4 a register
reset cleared the request to the core and the address, direction and data registers at once.
A register reset in the 63 cycles after a core reset therefore lost a request that had waited
through the core reset, and one that came as those cycles ended could make the core sample the
address and data while they were cleared. The address, direction and data were also loaded at
every edge, so a request that the host dropped with a register reset just after raising it went
to the core with the inputs that the host drove after the drop. Release 1.5 loads them only while
``reg_req`` is high, keeps a request passed to the core, with its address, direction and data,
until the core has served it, and withdraws it only when the register reset meets a core reset
(section 6.6). The crossing gains three flip-flops, the two stages that see both reset pins low
at once and the flag that keeps ``reg_ack`` down for a request left by a register reset, and the
address, direction and data registers are clocked through a clock gate.
``eco/reg_cdc.patch`` applies the change to release 1.4's patched RTL, and
``eco/reg_cdc_bench.patch`` adds the testbench run ``reset_wait``. ``make cdc-sources`` writes
both into ``build/reg_cdc/src``, which ``design_1100_cdc.json`` names. Ports, registers,
latencies and every other behaviour are release 1.4's.

15.2 Verification
-----------------

The run ``reset_wait`` raises a write of THRESHOLD of A during a core reset of 90 cycles and holds
it. The register reset falls 0.4 ns after ``rst_core_n`` rises and then every half ``clk_reg``
period up to 90.4 ns, across the 63-cycle wait and three periods past it, for four to six
``clk_reg`` cycles, and the host drops ``reg_req`` and changes the other port inputs with it. After
each case every register is read and compared with the bench's model, in which only the write has
taken effect. Two further cases start the register reset 85 and 45 ns before the core reset ends,
and there the request must be withdrawn and THRESHOLD keep its reset value. Two more put a core
reset of five or six core cycles between two ``clk_reg`` edges inside the register reset, where the
request must be withdrawn too. A last part raises the write and drops it with a register reset 0.5
to 39.25 ns later, in steps of 1.25 ns, once with the core settled and once in its wait after a
short core reset, and turns the port to a write of another value to THRESHOLD of A or of B as the
reset falls. The write may be lost or served, but only as raised, and THRESHOLD of B must keep its
reset value. On release 1.4's RTL the run fails in 12 of the 19 served cases of the first part
(those up to 55 ns), with THRESHOLD at 0, and in 17 of the 64 cases of the last part, which write
the values driven after the drop. On release 1.5's RTL it passes in both builds. The design
review's section 4 gives the forms of the change that each part was written against. The bench's
register monitor fails the run if ``reg_ack`` rises without a request.

On release 1.5's RTL the sign-off run of layout c03 caught 30 of 30 mutants and 20 of 20 in the
control logic, with one further control mutant proved equivalent. The bench runs reach 99.69% of
the lines (633 of 635) and 95.29% of the branches (243 of 255). The branches that the crossing
adds to the uncovered ones are the closed arms of the address registers' enable, which their
clock gate makes unreachable, as for the other registers behind a clock gate of the crossing.

15.3 Layout
-----------

The layout is built on release 1.4's plan by ``make cdc-eco`` into ``build/flow_1100_cdc``
(variants ``1100_cdc`` and ``1100_cdc_eco``), with release 1.4's flow settings, spare plan and
synthesis script, which reads release 1.4's border times. That synthesis leaves every kept unit but
the crossing byte for byte as release 1.4's netlist has it, and changes one cell of the top level
(a flip-flop of the core reset synchronizer, from SLVT to LVT) besides the new connections of the
two reset pins. The crossing grows from 523 to 543 cells (154 added, 134 removed, 142 changed). A
metal-only ECO on layout s10 was not made, because the crossing's registers of address, direction
and data need a clock gate, which no spare group holds, and a multiplexer built from spare gates
for each of their 45 bits would take the AO22 cells of 23 groups. The layout is run c03, whose
record is in the runs folder with those of c01 and c02, the layouts of the change's earlier forms.

15.4 Result
-----------

The whole sign-off run of layout c03 passes every check (30 passed, its faults check among them),
and the figures below come from it, the clock from ``make cdc-clock-report`` and the spare figures
from ``make cdc-spare-check``. Setup and hold are the worst of both modes at every corner.

=============================== ==================== ==================== ====================
Figure                          Required             s10 (1.4)            c03 (1.5)
=============================== ==================== ==================== ====================
Setup, func, SS                 slack >= 0           +55.6 ps             +29.2 ps
Hold, FF                        slack >= 0           +4.4 ps              +3.6 ps
Read and write throughput       70,400 MB/s          70,407 MB/s          70,407 MB/s
Read, partial-write latency     7, 10 cycles         6, 10                6, 10
Placed cells, no taps           at most 61,012       60,689               60,927
Farthest free site to a spare   at most 25 um        24.06 um             22.30 um
Cell power, TT, workload        at most 27.4 mW      21.28 mW             21.31 mW
Memory power, TT, workload      recorded             44.48 mW             44.48 mW
Static drop, VDD, VSS           at most 3%           2.06%, 2.74%         2.06%, 2.74%
Port registers off the mean     at most 45 ps        23.0 ps              22.7 ps
Clock slew at registers, TT     at most 60 ps        25.6 ps              24.4 ps
SLVT share                      at most 28%          8.46%                6.94%
Starting utilization            48%, within 1%       48.29%               48.30%
Routed wire                     --                   736,973 um           730,840 um
=============================== ==================== ==================== ====================

The chains hold 16,502 flip-flops, one more than release 1.4's, and the project's scan shift,
four-state reset, equivalence, floorplan and SLVT checks pass on the final layout. The layout
keeps 85 cells under its placed-cell goal, against 323 for s10, and 16 gcell edges stayed over
their adjusted capacity at global routing, each with free tracks, against 4.

