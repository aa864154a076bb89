.. ============================================================================
.. interface.rst   Ports, formats and registers of Rancagua-DCR
.. ============================================================================

====================================
Rancagua-DCR interface specification
====================================

1 Design
========

Rancagua-DCR resolves delta-color-compression metadata for the eight texture
units of one graphics cluster. Each texture unit owns one resolver slice. A
slice takes one tap per clock, finds the block's 8-bit metadata code through a
surface table and a metadata cache, and returns one descriptor per tap in tap
order. A cleared block is answered from the clear table. Every other valid
block sends a fetch request to the texture L1 and waits for its completion.
The top level holds the AXI4-Lite register port, the metadata fill arbiter
toward L2, the broadcast of fills and table writes to the slices, and the event
counters.

All ports except the register port are synchronous to ``clk`` (1.0 GHz). The
register port runs on ``axi_clk`` (500 MHz). Every valid/ready port follows the
usual rule: a transfer takes place at a rising edge of its clock at which both
valid and ready are high, and a valid data word must stay unchanged until it is
taken.

2 Block ports
=============

Slice k (k = 0 to 7, north to south) uses bit ``[k]`` of each one-bit signal and
field k of each bus, for example ``tap_data[64*k+63:64*k]``. The block's ports
are listed in the table below.

=================  ====  =====  ========  ===========================================
Port               Dir   Width  Edge      Meaning
=================  ====  =====  ========  ===========================================
``clk``            in    1      north     Core clock, 1.0 GHz
``rst_n``          in    1      north     Core reset, active low
``axi_clk``        in    1      north     Register-port clock, ``clk`` divided by 2
``axi_rst_n``      in    1      north     Register-port reset, active low
``tap_valid``      in    8      west      Tap offered
``tap_ready``      out   8      west      Tap accepted
``tap_data``       in    512    west      Tap, 64 bits a slice (section 3.1)
``desc_valid``     out   8      east      Descriptor offered
``desc_ready``     in    8      east      Descriptor accepted
``desc_data``      out   1280   east      Descriptor, 160 bits a slice (section 3.2)
``l1req_valid``    out   8      east      Fetch request offered
``l1req_ready``    in    8      east      Fetch request accepted
``l1req_data``     out   384    east      Fetch request, 48 bits a slice (section 3.3)
``l1cmp_valid``    in    8      east      Fetch completion
``l1cmp_tag``      in    56     east      Completed fetch tag, 7 bits a slice
``l2req_valid``    out   1      north     Metadata fill request offered
``l2req_ready``    in    1      north     Fill request accepted
``l2req_addr``     out   28     north     Line address
``l2req_id``       out   3      north     Requesting slice
``l2fill_valid``   in    1      north     Fill return offered
``l2fill_ready``   out   1      north     Fill return accepted
``l2fill_id``      in    3      north     Slice that requested the line
``l2fill_addr``    in    28     north     Line address
``l2fill_data``    in    128    north     Line, 16 codes
``s_axi_*``        --    --     north     AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``        in    1      north     Scan shift enable
``scan_in``        in    9      north     Scan chain inputs
``scan_out``       out   9      south     Scan chain outputs
=================  ====  =====  ========  ===========================================

The register port carries ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. It has no protection signals.

Every data and valid input is registered at the port, and every output is
driven straight from a flip-flop. An incoming ready signal drives only the
enable of its port's two-entry output stage.

3 Formats
=========

3.1 Tap
-------

A tap names one block of one surface. Its fields are listed below.

==========  ======  ==============================================
Bits        Field   Meaning
==========  ======  ==============================================
31:0        block   Block index within the surface
36:32       slot    Surface slot, 0 to 31
63:37       tag     Tap tag, returned unchanged in the descriptor
==========  ======  ==============================================

3.2 Descriptor
--------------

Every accepted tap gives exactly one descriptor, in tap order within its
slice. The descriptor fields are listed below.

==========  ========  ======================================================
Bits        Field     Meaning
==========  ========  ======================================================
26:0        tag       Tap tag
28:27       kind      0 clear, 1 constant, 2 compressed, 3 error
31:29       sectors   Sector count minus one (0 for clear and error)
159:32      payload   Depends on the kind, see below
==========  ========  ======================================================

The payload of a clear descriptor is the 128-bit clear color. The payload of a
constant or compressed descriptor holds the fetch tag in descriptor bits 38:32
and zero elsewhere. The payload of an error descriptor holds the cause in
descriptor bits 33:32 (1 surface entry not valid, 2 reserved code) and zero
elsewhere.

3.3 Fetch request and completion
--------------------------------

A fetch request asks the texture L1 for the sectors of one block. Its fields
are listed below.

==========  ========  ======================================================
Bits        Field     Meaning
==========  ========  ======================================================
6:0         tag       Fetch tag, the ROB entry of the tap
9:7         sectors   Sector count minus one
10          constant  1 for a constant block (one sector)
15:11       slot      Surface slot
47:16       block     Block index
==========  ========  ======================================================

The texture L1 must answer every accepted request with exactly one completion
(``l1cmp_valid`` high for one cycle with ``l1cmp_tag`` equal to the request's
tag). Completions may come in any order and at any rate. The earliest is
sampled at the edge after the one that accepted the request.

The taps of a slice take ROB entries in turn: the first tap after a core reset
takes entry 0, the next entry 1, and so on, wrapping after entry
``ROB_DEPTH`` - 1. Clear and error taps take entries as well. A fetch tag is
reused only after the descriptor that carried it has been accepted on
``desc_``. The filter must therefore accept a constant or compressed
descriptor only once it has taken the data of that fetch tag, or can no longer
lose it.

3.4 Code address and metadata line
----------------------------------

The code address of a tap is the surface's metadata base plus the block index,
modulo 2^32. Its bits divide as follows: tag 31:10, set 9:4 and code offset
3:0. A metadata line holds 16 codes (128 bits). The code at offset n is bits
8n+7 to 8n of the line. The line address is bits 31:4 of the code address.

3.5 Code map
------------

Every one of the 256 codes has exactly one outcome, as listed below.

=============  ==========  ================================================
Code           Kind        Descriptor
=============  ==========  ================================================
0x00 to 0x3F   clear       Clear color of table entry ``code[5:0]``
0x40           constant    One sector, fetched
0x41 to 0x7F   error       Cause 2 (reserved code), no fetch
0x80 to 0x87   compressed  ``code[2:0]`` + 1 sectors, fetched
0x88 to 0xFE   error       Cause 2 (reserved code), no fetch
0xFF           compressed  Eight sectors (uncompressed block), fetched
=============  ==========  ================================================

A tap whose surface entry is not valid gives an error descriptor with cause 1.
It makes no lookup and no fetch.

4 Metadata fill port
====================

A slice that misses in its metadata cache sends one fill request, which leaves
the block on ``l2req_`` with the slice number as ``l2req_id``. Requests are
granted round robin from the slice after the last one granted, and up to three
granted requests wait in grant order while ``l2req_ready`` is low. Each slice
has at most one request outstanding.

L2 must answer every request with exactly one fill return carrying the same id
and address. Returns may come in any order across slices. ``l2fill_ready`` is
high whenever the core domain is out of reset. A return is installed only if
its slice is still waiting for that line. Any other return is dropped and
counted in the slice's FILL_DROP counter.

The L2's port logic for this block must be reset with ``rst_n``, and its
reset must cancel every outstanding fill of this block, including one held at
``l2fill_``. ``l2fill_valid`` may fall without a transfer while ``rst_n`` is
low, which is the only exception to the valid/ready rule. A fill that was
requested before a core reset could otherwise meet a new miss on the same line
and install codes that software has since rewritten. ``rst_n`` must stay low
for at least 8 ``clk`` cycles.

5 Throughput and latency
========================

5.1 Rate
--------

Each slice accepts one tap per clock and releases one descriptor per clock
while every tap hits or finds its surface entry not valid, ``desc_ready`` is
high and ``l1req_ready`` is high. With fetched blocks the rate also depends on
the L1 round trip R, counted in clock edges from the edge that takes the
request on ``l1req_`` to the edge that samples its completion. The rate of one
tap per clock holds while

    R <= ROB_DEPTH - 9   (R <= 23 with the 32 entries built)

and falls when R is larger. The bound follows from the entry's life, which
is R + 8 cycles from its allocation at the tap's first surface read to the
acceptance of its descriptor.

5.2 Latency
-----------

Latency is counted in clock edges, from the edge that takes the tap to the
edge after which its descriptor is first offered on ``desc_``. The values
below hold for a metadata hit without contention (the port and pipeline
empty ahead of the tap, ``desc_ready`` high, and the L1 taking the request at
once and completing with R = 1).

==========================================  =======
Case                                        Latency
==========================================  =======
Clear                                       7
Error (surface not valid or reserved code)  7
Constant or compressed, R = 1               9
Constant or compressed, round trip R        8 + R
==========================================  =======

A surface-table write that reaches the slice while a tap waits for its
surface read delays that tap by one cycle. A CLEAR write or an invalidate
adds no cycle to a tap that hits.

6 Register port
===============

6.1 Access rules
----------------

The register port handles one access at a time. A write is taken once both
its address and its data have arrived, in either order. A read and a write
that wait together are served in either order. Every register is 32 bits wide
and is written whole: a write whose ``s_axi_wstrb`` is not 0xF changes nothing
and answers SLVERR.

The responses are listed below.

======================================================  ========
Access                                                  Response
======================================================  ========
Read or write of a listed register, as allowed          OKAY
Read of a write-only register (reads zero)              OKAY
Write of a read-only register (changes nothing)         SLVERR
Address not listed                                      SLVERR
Any access while the core domain is in reset            SLVERR
======================================================  ========

6.2 Register map
----------------

Addresses are byte addresses. Bits that the map does not name are ignored on
write. The registers are listed below.

==========================  =======  ====  ============================================
Address                     Name     Type  Function
==========================  =======  ====  ============================================
0x000                       ID       RO    0x4443_5201
0x008                       CONTROL  WO    Bit 0 invalidate, bit 1 clear counters,
                                           bits 7:4 error-injection way mask
0x010, 0x014, 0x018, 0x01C  DATA0-3  RW    Staging words, DATA0 holds bits 31:0
0x020                       SURFACE  WO    Bits 4:0 slot, bit 8 valid
0x024                       CLEAR    WO    Bits 5:0 clear-table index
0x100 + 0x20*k + 4*e        COUNT    RO    Event counter e of slice k
==========================  =======  ====  ============================================

A write to SURFACE writes the entry of the slot in every slice: its metadata
base is DATA0, bits 13:0 of DATA1 are stored as reserved bits, and bit 8 of the
written value sets or clears the entry's valid flag. A write to CLEAR writes
the 128-bit color DATA3:DATA0 (DATA0 in bits 31:0) into the entry of every
slice.

A write to CONTROL with bit 0 set invalidates every line of every slice's
metadata cache and loads the error-injection mask from bits 7:4. While bit w of
the mask is set, every line that a fill installs into way w is written with
check bit 0 inverted, so that its next lookup fails the check. A write with
bit 1 set clears every event counter before its response is sent. Both bits
may be set together.

The response to a SURFACE, CLEAR or invalidating CONTROL write is sent once the
change has reached every slice. Taps accepted after that response see the
change.

6.3 Event counters
------------------

Each slice has five 32-bit counters, which wrap. Counter e of slice k is listed
below.

====  ===========  ======================================================
e     Name         Counts
====  ===========  ======================================================
0     HIT          Lookups that hit
1     MISS         Lookups that missed (one fill request each)
2     CMP_ERROR    Completions whose tag names no entry waiting for one
3     TAG_ERROR    Lookups in which a valid way failed its tag check
4     FILL_DROP    Fill returns for the slice that no miss was waiting for
====  ===========  ======================================================

Every tap makes at most one lookup, so a replayed tap is not counted twice. A
tap whose surface entry is not valid makes none. An event is counted at most
16 ``clk`` cycles after the edge at which it happens.

7 Tag word and check code
=========================

Each way of a set keeps a 28-bit tag word: the 22-bit tag in bits 21:0 and six
check bits in bits 27:22. Check bits 0 to 4 are each the parity of the tag
bits selected by a mask, and check bit 5 is the parity of all 22 tag bits and
check bits 0 to 4. The masks are listed below.

=========  ==========
Check bit  Tag mask
=========  ==========
0          0x2A_AD5B
1          0x33_366D
2          0x03_C78E
3          0x3C_07F0
4          0x3F_F800
=========  ==========

A way hits when its valid bit is set, its stored tag equals the code
address's tag and its stored check bits equal those computed from its stored
tag. A way that fails the check is treated as a miss on that way. Only valid
ways are checked.

8 Where requests meet
=====================

The outcome for each case in which two requests meet on one address or
resource is listed below. "Either" means that each tap sees the old or the new
state as a whole, never a mix. A tap sees each write at its own step: a
SURFACE write at its surface read, an invalidate at its lookup and a CLEAR
write at its clear-table read, which for a miss comes after the fill.

=================================================  ===================================================
Case                                               Outcome
=================================================  ===================================================
SURFACE write and a tap in flight                  Either. A tap that is replayed after a miss reads
                                                   the entry again.
CLEAR write and a tap reading the same entry       New color when both happen in the same cycle,
                                                   otherwise either
Invalidate while a miss is outstanding             The fill serves the waiting tap and is not
                                                   installed
Fill return and a tap on the same line             Only the waiting tap takes the fill's code. Later
                                                   taps look the line up again.
Two misses in different slices on one line         Each slice requests and installs its own copy
Completion for an entry not waiting                Dropped and counted in CMP_ERROR.
                                                   This includes an entry that is allocated but not
                                                   yet written, which it is for a completion sampled
                                                   before the sixth edge after the edge that takes
                                                   its tap.
Completion for a tag at or above ``ROB_DEPTH``     Dropped and counted in CMP_ERROR
Fill return for a slice not waiting for it         Dropped and counted in FILL_DROP
CONTROL write clearing counters during traffic     Events before the write may or may not be counted
=================================================  ===================================================

9 Resets
========

9.1 Core reset
--------------

``rst_n`` is asserted asynchronously and must stay low for at least 8
``clk`` cycles. Every flip-flop of the core domain enters reset within four
``clk`` edges after ``rst_n`` falls, so ``clk`` must run while ``rst_n`` is
low. Until then the ports keep working, and a transfer that they take in those
edges is either completed or lost in the reset. The reset empties the ROBs, the replay and request queues, the miss
state, the arbiter and the broadcast, clears the cache valid bits, the
surface valid flags, the staging registers and the event counters, and
restarts the ROB entries at 0. It also clears the error-injection mask, the
pseudo-LRU state and the previous-fill state. The clear table, the tag macros
and the line arrays keep their contents, but every line is invalid. Software
must write the surface entries again after a core reset, and must repeat a
SURFACE or CLEAR write that answered SLVERR because of a core reset, since such
a write may have reached only some of the slices.

While the core domain is in reset, ``tap_ready``, ``desc_valid``,
``l1req_valid``, ``l2req_valid`` and ``l2fill_ready`` are low and completions
on ``l1cmp_`` are dropped. ``tap_ready`` and ``l2fill_ready`` first rise
after the fifth ``clk`` edge that follows the rise of ``rst_n`` (the sixth if
the synchronizer's first stage goes metastable). The other ports resume
within 16 ``clk`` cycles. A fill return taken in the first eight cycles
after the top's core reset ends meets no waiting slice, and is dropped and
counted in FILL_DROP. The texture L1 must be reset with ``rst_n``, since a
completion for a request issued before the reset would mark a new entry done.
An access on the register port during a core reset answers SLVERR. So may an
access whose first valid is sampled within 8 ``axi_clk`` cycles after
``rst_n`` rises. Later accesses are served.

9.2 Register-port reset
-----------------------

``axi_rst_n`` resets the AXI4-Lite engine alone. It is asserted
asynchronously. From the first ``axi_clk`` edge after ``axi_rst_n`` falls,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and no response is given for
an access that was open at the fall. The engine enters reset within four
``axi_clk`` edges after the fall. Until then ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` keep working, and a transfer that
they take in those edges is served after the reset. While the engine is in
reset, all five are low. They resume within 8 ``axi_clk`` cycles after
``axi_rst_n`` rises. An access that had already passed to the core domain
completes there, and its response is dropped. The next access after the reset
gets its own response.

10 Clocks
=========

``axi_clk`` is ``clk`` divided by two outside the block and delivered
synchronous to it. Every rising edge of ``axi_clk`` must arrive at the block's
pin within 20 ps of a rising edge of ``clk``. In scan shift both clocks run at
100 MHz with ``scan_en`` high.
