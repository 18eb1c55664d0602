===============================================================================
Troutdale-DCE Interface
===============================================================================

This document specifies what is seen at the ports and registers of the
Troutdale-DCE clone and rebuild engine, fully enough to verify the block from
it. The operation behind the ports is described in "Troutdale-DCE
Specification", and the interface rules that the drive port logic and the
host stream must keep are in its section 2.


1 Ports
===============================================================================

1.1 Conventions
---------------

Every stream is valid/ready. A transfer happens at a rising edge of ``clk``
at which valid and ready are both 1. Once valid is 1 it stays 1, with data and
side fields unchanged, until the transfer. Ready may change in any cycle,
including in the middle of a sector.

A sector is 33 beats of 128 bits. Byte k of a beat is on bits 8k+7 to 8k.
Beats 0 to 31 hold the 512 data bytes, byte 0 of beat 0 first. Beat 32 holds
the T10 tuple in bytes 0 to 7 and 8 reserved bytes in bytes 8 to 15. The tuple
is big-endian: the guard is bytes 0 and 1, the application tag bytes 2 and 3,
and the reference tag bytes 4 to 7.

The budget column gives the time inside the block at the slow corner,
counted from the mean clock arrival at the registers, with 0.25 ns of setup
uncertainty. The outside delay is the period less the budget and the
uncertainty. Hold is checked with an outside delay of 0 ns and 0.05 ns of
uncertainty. Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF.

1.2 Clocks and resets
---------------------

The clock and reset ports are listed below.

=============  ===  =====  =====  ========  ===================================
Port           Dir  Width  Edge   Budget    Description
=============  ===  =====  =====  ========  ===================================
``clk``        in   1      north  8.0 ns    core clock, 40 ns in shift mode
``rst_n``      in   1      north  async     core reset, active low
``pclk``       in   1      east   20.0 ns   APB clock
``presetn``    in   1      east   async     APB reset, active low
=============  ===  =====  =====  ========  ===================================

1.3 Source sectors in
---------------------

Source sectors arrive in the order of their read requests. The ports are
listed below.

================  ===  =====  =====  =======  =================================
Port              Dir  Width  Edge   Budget   Description
================  ===  =====  =====  =======  =================================
``src_valid``     in   1      south  3.75 ns  beat valid
``src_ready``     out  1      south  3.75 ns  beat accepted
``src_data``      in   128    south  3.75 ns  beat data
``src_last``      in   1      south  3.75 ns  last beat of a sector
``src_status``    in   2      south  3.75 ns  sector status, on the last beat
================  ===  =====  =====  =======  =================================

The status codes are 0 good, 1 read error, 2 timeout and 3 reserved, which
is treated as an error.

1.4 Peer sectors in
-------------------

Peer sectors answer rebuild requests. The ports are listed below.

================  ===  =====  =====  =======  =================================
Port              Dir  Width  Edge   Budget   Description
================  ===  =====  =====  =======  =================================
``peer_valid``    in   1      south  3.75 ns  beat valid
``peer_ready``    out  1      south  3.75 ns  beat accepted
``peer_data``     in   128    south  3.75 ns  beat data
``peer_last``     in   1      south  3.75 ns  last beat of a sector
``peer_slot``     in   5      south  3.75 ns  stripe slot, on the first beat
``peer_status``   in   2      south  3.75 ns  sector status, on the last beat
================  ===  =====  =====  =======  =================================

1.5 Spare writes out
--------------------

Clone, rebuilt and host sectors leave on the spare stream. The ports are
listed below.

================  ===  =====  =====  =======  =================================
Port              Dir  Width  Edge   Budget   Description
================  ===  =====  =====  =======  =================================
``spw_valid``     out  1      south  3.75 ns  beat valid
``spw_ready``     in   1      south  3.75 ns  beat accepted
``spw_data``      out  128    south  3.75 ns  beat data
``spw_last``      out  1      south  3.75 ns  beat 32 of the sector
``spw_lba``       out  48     south  3.75 ns  sector LBA, valid on the first
                                              beat and held on every beat
``spw_err``       out  1      south  3.75 ns  sector failed, valid on the last
                                              beat only, 0 on other beats
================  ===  =====  =====  =======  =================================

Every spare sector has exactly 33 beats. ``spw_err`` is 1 on the last beat of
an unrecoverable rebuilt sector and of a host sector with a bad guard or a
framing error.

1.6 Requests out
----------------

Each source read request asks for one sector, and each rebuild request asks
for ``PEERS`` peer sectors tagged with its slot. The ports are listed below.

================  ===  =====  =====  =======  =================================
Port              Dir  Width  Edge   Budget   Description
================  ===  =====  =====  =======  =================================
``sreq_valid``    out  1      south  3.75 ns  source read request valid
``sreq_ready``    in   1      south  3.75 ns  request accepted
``sreq_lba``      out  48     south  3.75 ns  sector LBA
``rreq_valid``    out  1      south  3.75 ns  rebuild request valid
``rreq_ready``    in   1      south  3.75 ns  request accepted
``rreq_lba``      out  48     south  3.75 ns  sector LBA
``rreq_slot``     out  5      south  3.75 ns  stripe slot, 0 to 29
================  ===  =====  =====  =======  =================================

1.7 Host writes in
------------------

Host writes arrive on the north edge, one whole sector each. The ports are
listed below.

================  ===  =====  =====  =======  =================================
Port              Dir  Width  Edge   Budget   Description
================  ===  =====  =====  =======  =================================
``host_valid``    in   1      north  4.55 ns  beat valid
``host_ready``    out  1      north  4.55 ns  beat accepted
``host_data``     in   128    north  4.55 ns  beat data
``host_last``     in   1      north  4.55 ns  last beat of a sector
``host_lba``      in   48     north  4.55 ns  sector LBA, on the first beat
================  ===  =====  =====  =======  =================================

1.8 APB slave
-------------

The APB slave follows the APB protocol with wait states and error response,
in the pclk domain. The ports are listed below.

================  ===  =====  =====  ========  ================================
Port              Dir  Width  Edge   Budget    Description
================  ===  =====  =====  ========  ================================
``apb_sel``       in   1      east   10.75 ns  slave select
``apb_enable``    in   1      east   10.75 ns  access phase
``apb_write``     in   1      east   10.75 ns  1 write, 0 read
``apb_addr``      in   12     east   10.75 ns  byte address, word aligned
``apb_wdata``     in   32     east   10.75 ns  write data
``apb_rdata``     out  32     east   10.75 ns  read data, 0 on an error
``apb_ready``     out  1      east   10.75 ns  access complete
``apb_slverr``    out  1      east   10.75 ns  access failed, with ready
================  ===  =====  =====  ========  ================================

1.9 Status and test
-------------------

The status outputs are registered in the core domain. The test inputs are
static in function, except ``bist_mode``, which is synchronized. The ports are
listed below.

===================  ===  =====  ====  ========  ==============================
Port                 Dir  Width  Edge  Budget    Description
===================  ===  =====  ====  ========  ==============================
``stat_irq``         out  1      east  4.15 ns   any enabled IRQ_STATUS bit
``stat_busy``        out  1      east  4.15 ns   STATUS.BUSY
``stat_done``        out  1      east  4.15 ns   STATUS.DONE
``stat_error``       out  1      east  4.15 ns   any sticky error bit
``stat_bist_done``   out  1      east  4.15 ns   BIST_STATUS.DONE
``stat_bist_fail``   out  1      east  4.15 ns   BIST_STATUS.FAIL
``test_mode``        in   1      east  static    scan mode
``test_se``          in   1      east  29.75 ns  scan shift enable (shift mode)
``bist_mode``        in   1      east  async     BIST mode request
``scan_in``          in   8      east  29.75 ns  chain inputs (shift mode)
``scan_out``         out  8      east  29.75 ns  chain outputs (shift mode)
===================  ===  =====  ====  ========  ==============================

In shift mode every timed port has an outside delay of 10 ns against the
40 ns scan clock. Outside shift mode the scan ports keep the drive-side
budget of 3.75 ns.


2 Stream rules
===============================================================================

2.1 Framing
-----------

The engine counts beats. A ``_last`` before beat 32 (early) or no ``_last``
on beat 32 (late) is a framing error, and the beat counter restarts after
every ``_last``. The outcome of each stream error is listed below, with the
sticky STATUS bit that it sets.

==================================  =========================================  ==================
Case                                Outcome                                    STATUS bit
==================================  =========================================  ==================
``src_`` early or late              oldest outstanding request completes as    ERR_FRAME_SRC
                                    failed and goes to rebuild, late beats
                                    accepted and dropped up to ``src_last``
``peer_`` early or late             counts as a peer with error status for     ERR_FRAME_PEER
                                    its slot, late beats dropped
``host_`` early                     spare sector padded with zero data to 33   ERR_FRAME_HOST
                                    beats, ``spw_err`` 1
``host_`` late                      spare sector ends at beat 32, host beats   ERR_FRAME_HOST
                                    dropped to ``host_last``, ``spw_err`` 1
host guard bad                      sent to the spare with ``spw_err`` 1,      ERR_HOST_GUARD
                                    table hit kept
source sector with no request       accepted and dropped                       ERR_SRC_ORPHAN
peer for an idle slot or slot >=30  accepted and dropped                       ERR_PEER_IDLE
peer status, guard or framing bad   entry unrecoverable, remaining peers       ERR_UNRECOVERABLE
                                    accumulated, sent with ``spw_err`` 1       (at release)
==================================  =========================================  ==================

ERR_FRAME_HOST is set for every host sector with a framing error, also when
MIRROR is 0 drops it. ERR_HOST_GUARD is set only for a correctly framed host
sector that is sent to the spare. After an early ``peer_last`` the engine
takes no peer beat from its port buffer for four cycles, and the port accepts
at most two beats in that time. A source sector that is good has status 0, a
guard equal to the CRC of its data and correct framing. A source sector that
fails in any other way goes to rebuild and sets no STATUS bit of its own.

2.2 Spare sector contents
-------------------------

The contents of a spare sector depend on its origin, as listed below.

===============  ======================  ============  ============  ==============
Origin           Beats 0 to 31           Guard         App tag       Ref tag
===============  ======================  ============  ============  ==============
Direct           as received             as received   as received   as received
Rebuilt          XOR of the peers        XOR of peers  REBUILD       LBA[31:0]
                                                       _APP_TAG
Unrecoverable    XOR as accumulated      not defined   not defined   not defined
Host             as received             as received   as received   as received
===============  ======================  ============  ============  ==============

Reserved bytes 8 to 15 of beat 32 carry the XOR of the peers in a rebuilt
sector and are passed through otherwise. ``spw_lba`` is the clone LBA
(``WINDOW_BASE`` plus the offset) or ``host_lba``.


3 Registers
===============================================================================

3.1 Access rules
----------------

Registers are 32 bits wide at word-aligned byte addresses and live in the core
domain. An unmapped or unaligned address gets ``apb_slverr`` with read data 0.
A write to a read-only register gets ``apb_slverr`` and has no effect. An
idle-only write gets ``apb_slverr`` and has no effect while clone work is in
flight, that is while CLONE is 1, the table is not empty, a release sector is
in the release unit, granted or on the spare stream, a bitmap clear runs or
BIST runs. Host sectors, mirrored or dropped, never refuse an idle-only write.
Unused bits read 0 and ignore writes. Every access is answered one core cycle
after it is made, except bitmap accesses, which wait for the bitmap (section
3.5), and aligned reads of BIST_SIG (0x080 to 0x0BC), which are answered
exactly three core cycles after they are made. Only such a read loads the two
register stages of the signature read ("Troutdale-DCE Specification", section
"Memory BIST"). An unaligned read inside 0x080 to 0x0BF is answered once, one
core cycle after it is made, with ``apb_slverr`` and read data 0. It does not
load the stages, so no second response follows it. The register map is listed
below.

========  ==================  ===========  ===========  =======================
Address   Name                Access       Reset        Fields
========  ==================  ===========  ===========  =======================
0x000     CTRL                rw           0x0          section 3.2
0x004     STATUS              ro, w1c      0x0          section 3.3
0x008     IRQ_ENABLE          rw           0x0          [0] DONE, [1] ERROR,
                                                        [2] BIST_DONE
0x00C     IRQ_STATUS          w1c          0x0          as IRQ_ENABLE
0x010     WINDOW_BASE_LO      rw, idle     0x0          [31:0] LBA[31:0]
0x014     WINDOW_BASE_HI      rw, idle     0x0          [15:0] LBA[47:32]
0x018     WINDOW_CHUNKS       rw, idle     0x0          [16:0] 0 to 65,536
0x01C     PEERS               rw, idle     0x2          [3:0] 2 to 15
0x020     REBUILD_APP_TAG     rw           0x0          [15:0]
0x024     WATCHDOG            rw           0x0          [31:0] cycles, 0 off
0x028     SWEEP_POS           ro           0x0          [19:0] next offset to
                                                        allocate
0x02C     PROGRESS            ro           0x0          [19:0] entries retired
0x030     CNT_DIRECT          ro           0x0          direct sectors sent
0x034     CNT_REBUILT         ro           0x0          rebuilt sectors sent
                                                        without ``spw_err``
0x038     CNT_UNRECOVERABLE   ro           0x0          sent with ``spw_err``
                                                        from rebuild
0x03C     CNT_HOST            ro           0x0          host sectors sent
0x040     CNT_HOST_HIT        ro           0x0          entries made stale
0x044     CNT_SKIPPED         ro           0x0          chunks skipped
0x050     BITMAP_INDEX        rw           0x0          [9:0] word, chunk[15:6]
0x054     BITMAP_DATA_LO      rw           0x0          bits 31:0
0x058     BITMAP_DATA_HI      rw, idle     0x0          bits 63:32
0x060     BIST_STATUS         ro           0x0          section 3.4
0x080     BIST_SIG_0 to 11    ro           0x0          32-bit signatures,
to 0x0AC                                                macros 0 to 11
0x0B0     BIST_SIG_12_LO      ro           0x0          macro 12, bits 31:0
0x0B4     BIST_SIG_12_HI      ro           0x0          macro 12, bits 63:32
0x0B8     BIST_SIG_13_LO      ro           0x0          macro 13, bits 31:0
0x0BC     BIST_SIG_13_HI      ro           0x0          macro 13, bits 63:32
0x0FC     ID                  ro           0xDCE00020   [31:8] 0xDCE000,
                                                        [7:0] TABLE_DEPTH
========  ==================  ===========  ===========  =======================

A write of WINDOW_CHUNKS whose 32-bit value is above 65,536, or of PEERS whose
value is outside 2 to 15, gets ``apb_slverr`` and has no effect. The counters
are 32 bits, wrap, and are cleared by a core reset and by a restart of the
window, as is PROGRESS. PROGRESS counts retired entries, stale ones included,
so a finished window reads 8 times the chunks that were not skipped.

The macros are numbered as follows: 0 to 3 are stripe bank 0, slices 0 to 3
(slice s holds data bits 32s+31 to 32s), 4 to 7 are stripe bank 1, 8 to 11
the reorder queue and 12 and 13 the bitmap.

3.2 CTRL
--------

The CTRL fields are listed below.

=====  ============  =========================================================
Bit    Field         Function
=====  ============  =========================================================
0      MIRROR        1: every host sector goes to the spare, and those inside
                     the window are checked against the table
1      CLONE         1 runs the sweep, 0 pauses it. Cleared by the engine when
                     DONE is set. 0 to 1 restarts at offset 0 when DONE is 1
                     or WINDOW_BASE_LO, WINDOW_BASE_HI or WINDOW_CHUNKS was
                     written, else resumes
2      BITMAP_CLEAR  write 1 to clear both bitmap macros, idle-only, reads 1
                     while the clear runs (512 cycles)
3      BIST_START    write 1 to start BIST, ``apb_slverr`` unless
                     STATUS.BIST_READY is 1 and BUSY is 0, reads 0
=====  ============  =========================================================

3.3 STATUS
----------

The STATUS fields are listed below. Bits 8 to 16 are sticky and cleared by
writing 1. A write of 1 to a bit that is set again in the same cycle leaves
it set.

=====  ==================  ====================================================
Bit    Field               Set by
=====  ==================  ====================================================
0      BUSY                clone work in flight (section 3.1), or a mirrored
                           host sector from its first beat leaving the port
                           buffer until its last beat is taken on the spare
                           stream. Host sectors dropped with MIRROR 0 never
                           set it
1      DONE                end of window, cleared by a restart
2      BIST_READY          engine drained in BIST mode
8      ERR_SRC_ORPHAN      source sector with no request outstanding
9      ERR_PEER_IDLE       peer for an idle slot or slot 30 or 31
10     ERR_FRAME_SRC       framing error on ``src_``
11     ERR_FRAME_PEER      framing error on ``peer_``
12     ERR_FRAME_HOST      framing error on ``host_``
13     ERR_HOST_GUARD      host sector with a bad guard
14     ERR_UNRECOVERABLE   unrecoverable sector sent with ``spw_err``
15     ERR_WATCHDOG        head entry unretired for at least WATCHDOG cycles
16     ERR_BIST_ABORT      ``bist_mode`` rose while busy
=====  ==================  ====================================================

IRQ_STATUS.DONE is set with DONE, IRQ_STATUS.ERROR when any sticky error bit
goes from 0 to 1, and IRQ_STATUS.BIST_DONE when BIST_STATUS.DONE is set. The
status pins are registered, one core cycle after the register bits they
follow. STATUS writes never get an error, and only bits 16 to 8 act.
``stat_irq`` is 1 while any IRQ_STATUS bit is set whose IRQ_ENABLE bit is set.

3.4 BIST_STATUS
---------------

The BIST_STATUS fields are listed below. A BIST_START clears DONE, FAIL and
the fail bits and starts the run.

=======  =========  ===========================================================
Bit      Field      Function
=======  =========  ===========================================================
0        DONE       run complete
1        FAIL       any macro's signature differs from its constant
2        RUNNING    run in progress
3        READY      same as STATUS.BIST_READY
29:16    MACRO      one fail bit per macro, bit 16 + i for macro i
=======  =========  ===========================================================

3.5 Bitmap access
-----------------

Firmware reads a bitmap word by writing BITMAP_INDEX and then reading
BITMAP_DATA_LO and BITMAP_DATA_HI, each of which reads the word at the time
of its own access. It writes a word by writing BITMAP_DATA_LO, which stages
the low half, and then BITMAP_DATA_HI, which writes both halves to the word
named by BITMAP_INDEX. The write of BITMAP_DATA_HI is idle-only. Bit j of
word w is chunk 64w + j.


4 Concurrent requests
===============================================================================

This section gives the outcome wherever two requests can meet on one entry,
address or resource, and states where the order is free.

4.1 Host write against a table entry
------------------------------------

A host write is checked in one cycle (the check cycle) against every valid
entry whose offset equals its own. At most one valid entry has a given
offset. The entry state seen is the one held at the start of the check
cycle, and events on the entry in that cycle are applied at the same edge as
the stale mark. The outcomes are listed below.

=====================================  ========================================
Entry state or event in check cycle    Outcome
=====================================  ========================================
no entry with the offset               no hit, host sector sent
allocated in the check cycle           no hit. The source read is presented
                                       later and returns the host data
WAIT_SRC, ``sreq_`` not yet accepted   stale. The request stays presented,
                                       and its answer is matched and dropped
WAIT_SRC, ``sreq_`` accepted           stale, retires unwritten at the head
                                       once its sector has arrived
source last beat in the check cycle    stale and arrived, retires unwritten
FAILED, no stripe slot yet             stale, no rebuild request (CANCELLED),
                                       retires unwritten
stripe slot assigned in the check      stale, the rebuild goes ahead, retires
cycle, or REBUILDING                   unwritten after the last peer, slot
                                       freed at its retire
last peer in the check cycle           stale and REBUILT, retires unwritten,
                                       slot freed at its retire
DIRECT or REBUILT, not at the head     stale, retires unwritten, slot freed at
                                       its retire
head, requesting the spare arbiter     stale, request withdrawn from the next
                                       cycle, retires unwritten
head, eighth sector held by the chunk  stale, never granted, retires unwritten
interlock                              after the earlier eighth sector's
                                       ``spw_last`` and its chunk bit
head, granted in the check cycle       no hit, the clone sector leaves first
                                       and the host sector follows it
retired                                no hit, host sector follows the clone
                                       sector
already stale                          no change, not counted again
=====================================  ========================================

A hit increments CNT_HOST_HIT. A stale entry retires in a cycle in which the
release unit frees no slot of its own. The eighth sector of a chunk waits at
the head without requesting the arbiter until the ``spw_last`` of the
previous eighth sector has been accepted and that chunk's bit has been handed
to the bitmap ("Troutdale-DCE Specification", sections "Release" and "Chunk
interlock"). It waits there only when sectors 0 to 6 of its chunk were
retired stale, and a host write to it in that time is a hit. In every case
the host sector goes to the spare after the check, so for each LBA the last
sector on the spare is the host data or data read after the host write.

A host write outside the window is not checked and is sent while MIRROR is 1.
While MIRROR is 0 host sectors are accepted, dropped and not checked. A host
write converted with the window registers held before a start is never
checked against an entry of the new window ("Troutdale-DCE Specification",
section "Errors and special cases").

4.2 Stripe bank
---------------

Peers and the release unit meet on a stripe bank's port A. The outcomes are
listed below.

========================================  =====================================
Requests in one cycle                     Outcome
========================================  =====================================
release read and accumulate read, one     release read wins, the peer beat
bank                                      waits a cycle
first peer write and release read         both go ahead, on ports B and A, in
                                          different slots
accumulate write and release read         both go ahead, in different slots
release on one bank, peers on the other   both go ahead
peer for a slot whose count is complete   dropped as a peer for an idle slot
accumulate read of a word whose write     never in one cycle. After a short
is still in the pipeline                  peer the engine takes no peer beat
                                          until its writes have landed
                                          (section 2.1)
========================================  =====================================

A slot is ready for release only after the last write of its last peer, and
is freed after the release has read beat 32, or at its last peer when the
entry is stale. A slot is never reused before it is freed.

4.3 Bitmap
----------

Every bitmap request is held until granted, one per cycle, with the priority
clear, release set, register access, sweep read. The outcomes are listed
below.

======================================  =======================================
Requests on one word                    Outcome
======================================  =======================================
release set and sweep read              set first, the read sees the bit. The
                                        sweep never reads a chunk behind it, so
                                        the order is free for its decisions
release set and APB read                set first, the read returns the bit set
APB write and set or sweep read         cannot meet, the write is idle-only
clear and any other request             clear first, over all 512 words. A
                                        sweep or APB read waits for its end and
                                        returns 0
APB write during a clear                ``apb_slverr``, no effect (idle-only)
======================================  =======================================

4.4 APB against the engine
--------------------------

Register accesses are made in the core domain in one cycle, against the
engine's events of that cycle. A BIST_SIG read also returns the signatures of
that cycle, although it is answered later (section 3.1). The outcomes are
listed below.

======================================  =======================================
Case                                    Outcome
======================================  =======================================
window or PEERS write while clone work  ``apb_slverr``, no effect
is in flight (section 3.1)
CLONE 1 to 0 while running              sweep stops allocating, entries in
                                        flight complete, BUSY stays 1 until
                                        the table is empty and the last
                                        clone sector has been sent
CLONE 0 to 1                            restart or resume (section 3.2)
MIRROR written mid host sector          the sector keeps the value sampled
                                        when its first beat leaves the port
                                        buffer
REBUILD_APP_TAG written mid release     beat 32 carries the value held when
                                        it is loaded into the spare register
WATCHDOG written                        compared from the next cycle, the
                                        count of the head entry continues. A
                                        value at or below the count sets
                                        ERR_WATCHDOG two cycles after the
                                        write
w1c of a sticky bit set in the same     bit stays set, IRQ_STATUS.ERROR set
cycle                                   only if the bit was 0 before
CTRL write in the cycle DONE clears     the write wins, and a write of
CLONE                                   CLONE 1 restarts the window
CTRL write with BITMAP_CLEAR while      ``apb_slverr``, the whole write has no
clone work is in flight, or BIST_START  effect
refused
counter read and its event in one       order free, the read returns either
cycle                                   value and no event is lost
counter clear at restart and an event   the counter is cleared and the event
                                        is not counted
BIST_START while not BIST_READY, or     ``apb_slverr``, no effect
while BIST runs
======================================  =======================================

4.5 Resets
----------

The outcome of each reset alone, in mid traffic, is listed below.

======================================  =======================================
Case                                    Outcome
======================================  =======================================
``rst_n`` in mid traffic                all readies and request valids 0,
                                        ``spw_valid`` 0 at once. Clone
                                        aborted, table, slots, counters and
                                        registers reset, bitmap kept
``rst_n`` during a spare sector         sector cut without ``spw_last``, not
                                        committed, chunk bit not set
``rst_n`` during an APB access          access completes with ``apb_slverr``,
                                        read data 0. A write may or may not
                                        have been made
APB access while ``rst_n`` active       completes at once with ``apb_slverr``,
                                        not made. An access sees the reset
                                        from the first pclk edge after
                                        ``rst_n`` falls
``presetn`` in mid access               clone goes on. The access is made at
                                        most once, and no access is created or
                                        repeated
APB access while ``presetn`` active     ``apb_ready`` 0
======================================  =======================================

4.6 First access after reset
----------------------------

The first access after each reset is served as listed below.

======================================  =======================================
Case                                    Outcome
======================================  =======================================
stream transfer offered as ``rst_n``    held by its producer, accepted once
rises                                   at the first edge at which its ready
                                        is 1
APB access in the first pclk cycle      held with wait states until request
after ``presetn`` rises                 and acknowledge are both low, then
                                        made once
APB access starting within 2 core       ``apb_slverr`` at once, not made, as
edges and 2 to 3 pclk edges after       while the reset is active
``rst_n`` rises
APB access after that                   made once
======================================  =======================================

The internal release of ``rst_n`` follows its rising edge by two core edges,
and that of ``presetn`` by two pclk edges.

4.7 BIST mode changes
---------------------

The effect of ``bist_mode`` is listed below. It is sampled through a two-flop
synchronizer.

======================================  =======================================
Case                                    Outcome
======================================  =======================================
rises while idle                        BIST_READY after the synchronizer, no
                                        abort bit
rises mid sector on ``src_`` or         sector completes, requests already
``peer_``                               presented are answered, then the clone
                                        state is discarded
rises mid sector on ``spw_``            sector completes, no new one starts
rises mid sector on ``host_``, or as    host sector completes and is sent
a host sector's first beat is taken     before BIST_READY, the stream stops
                                        at the boundary
rises while busy                        ERR_BIST_ABORT and IRQ_STATUS.ERROR
                                        set when drained
falls before BIST_READY                 the drain stops and the clone goes
                                        on. A source sector dropped in the
                                        drain goes to rebuild, no abort bit
falls in the cycle that discards the    the clone state is discarded and CLONE
clone state                             reads 0 as at BIST entry, BIST_READY
                                        is not set
while 1 and drained                     every ready and request valid 0.
                                        A CTRL write sets MIRROR, CLONE
                                        stays 0
falls after a run                       engine idle, CLONE 0, BIST results
                                        kept, bitmap to be cleared
falls during a run                      run stops, BIST_STATUS.DONE 0
======================================  =======================================
