===============================================================================
Troutdale-DCE Specification
===============================================================================

Troutdale-DCE is the drive clone and sector-rebuild engine of an industrial
RAID array controller. It copies a window of up to 256 MB of a failing member
drive to a spare in LBA order before the member fails. A sector that cannot
be read is rebuilt from the peer members and parity, and host writes made
during the clone are mirrored to the spare so that a host write and a clone
write to one LBA never reorder. The engine is one flat block named ``dce`` in
IHP SG13G2, clocked at 125 MHz, with about 32,000 standard cells and fourteen
SRAM macros. Firmware programs it over a 32-bit APB slave at 50 MHz.

The ports and registers, and the outcome of each pair of requests that can
meet on one address or resource, are specified in "Troutdale-DCE Interface".
That document is the reference for verification, and this one does not repeat
its tables.

The main figures of the block are listed below.

=========================  ====================================================
Figure                     Value
=========================  ====================================================
Clocks                     core 125 MHz, APB 50 MHz asynchronous, scan 25 MHz
Sector                     33 beats of 128 bits, 512 data bytes and T10 tuple
Direct path                one sector per 33 cycles (1.94 GB/s of data), at
                           most 8 cycles from last beat in to first beat out
Window                     up to 65,536 chunks of 8 sectors (256 MB)
Buffers                    32 table entries, 15 reorder and 30 stripe sectors
Macros                     12 x 2P 512x32 and 2 x 1P 512x64 (2.108 mm2)
Supply                     1.2 V, five VDD and five VSS taps on TopMetal2
=========================  ====================================================


1 Operation
===============================================================================

1.1 Clone sweep
---------------

Firmware writes the window base LBA (``WINDOW_BASE``, 48 bits), the window
length in 4 KB chunks (``WINDOW_CHUNKS``, 0 to 65,536) and the number of peer
sectors per stripe (``PEERS``, 2 to 15). It then sets ``CTRL.MIRROR`` and
``CTRL.CLONE``. A sector's window offset is its LBA minus the base (19 bits),
and its chunk is the offset divided by 8.

The sweep walks the chunks in ascending order. It reads the chunk's bit in the
clone bitmap and skips the chunk when the bit is set. For each sector of a
chunk that is not skipped it allocates the next in-flight table entry and then
presents a source read request on ``sreq_`` with the sector's LBA. At most one
entry is allocated per cycle, and the sweep stalls while the table is full.
A drive larger than 256 MB is cloned as a series of windows, with MIRROR held
at 1 from the first window until the spare replaces the member.

``CTRL.CLONE`` is a level. Clearing it pauses the sweep while the entries in
flight complete, and setting it again resumes at ``SWEEP_POS``. Setting CLONE
when DONE is 1, or after a write of WINDOW_BASE_LO, WINDOW_BASE_HI or
WINDOW_CHUNKS, restarts the sweep at offset 0 and clears DONE, the progress
register and the counters.

1.2 Source sectors
------------------

The drive port logic returns source sectors in request order, so each
arriving sector belongs to the oldest entry whose source sector has not yet
arrived. Beats are written into a free reorder-queue slot as they arrive, and
the guard is computed over beats 0 to 31 at one beat per cycle. At the last
beat the sector is classed as good when its status is 0, its guard equals the
CRC and its framing is correct. A good sector makes its entry ready for
release. Any other sector has failed. Its reorder slot is freed and the entry
goes to rebuild. The reorder queue holds 15 sectors. While no slot is
free, the first beat of the next sector waits in the two-entry port buffer
and ``src_ready`` falls when the buffer is full.

The guard is the T10-DIF CRC-16 (polynomial 0x8BB7, initial value 0, no
reflection, no final XOR) over the 512 data bytes, most significant bit of
each byte first. Its check value for the ASCII string "123456789" is 0xD0DB.
The same function, computed on 128 bits per cycle, checks the source, peer and
host streams.

1.3 Rebuild
-----------

A failed entry takes one of 30 stripe slots (slots 0 to 14 in bank 0, 15 to
29 in bank 1) and the rebuild unit presents ``rreq_`` with the sector's LBA
and the slot. The entry waits while all slots are in use. The drive port
logic answers with ``PEERS`` peer sectors tagged with the slot. The first is
written into the slot, and each later one is read, XORed with the arriving
beat and written back. After the last peer the entry is ready for release.
A peer with an error status, a bad guard or a framing error makes the entry
unrecoverable, and the remaining peers are still accumulated so that the slot
count stays exact. A stripe slot is freed only after its last peer has
arrived, whatever the state of its entry.

The XOR restores the data and the guard, because the CRC is linear, but not
the tags. A rebuilt sector therefore leaves with its reference tag replaced by
the low 32 bits of its LBA and its application tag replaced by
``REBUILD_APP_TAG``. Reserved bytes 8 to 15 of beat 32 carry the XOR of the
peers. Direct sectors and host sectors leave exactly as received.

1.4 Release
-----------

The release unit takes entries strictly in allocation order, which is LBA
order. While the head entry is ready and not stale it requests the spare
arbiter, unless it is an eighth sector held by the chunk interlock below.
The entry retires in the cycle of its grant, and its sector is read
from its reorder or stripe slot only after that, so no data leaves for an
entry that a host write can still make stale. The arbiter holds up to two
granted sectors in grant order, and the reads of the next sector overlap the
last beats of the current one. A granted sector is never withdrawn. Its
33 beats are offered in order, and ``spw_valid`` falls between them only
when the beat buffer is empty, which happens when host beats arrive with
gaps. An unrecoverable sector is sent with the data as accumulated and
``spw_err`` set on its last beat. A release that has started is not held up
by peers, which wait for the stripe bank's read port. The spare stream is
shared sector by sector, round robin, between the release unit and the host
path.

The eighth sector of a chunk (offset modulo 8 equal to 7) requests the
arbiter only when every earlier eighth sector that was granted has had its
``spw_last`` accepted, and no chunk bit is waiting for the bitmap. The release
unit holds one pending bitmap set, so a chunk's eighth sector waits until the
bit of the chunk before it has been handed to the bitmap. The wait ends in
the second cycle after the earlier eighth sector's ``spw_last`` is accepted,
with the timing of section 5.3. Seven sectors normally stream between two
eighth sectors, far longer than the wait, so the interlock holds an entry
only when sectors 0 to 6 of its chunk were all retired stale. Until its grant
the held entry is an ordinary head entry. A host write can still make it
stale, and it then counts in CNT_HOST_HIT and retires unwritten. While the
release unit is halted for BIST (section 8.2), the entry is not sent.

1.5 Host writes
---------------

Each host write is one whole sector with its LBA on the first beat. While
MIRROR is 1 every host sector is sent to the spare with ``spw_lba`` equal to
``host_lba``, whatever the window, because earlier windows are already on the
spare. While MIRROR is 0 host sectors are accepted and dropped. The host LBA
is converted to a window offset in the north band, with the window registers,
and carried down the east spine to the table. A write inside the window is
checked in one cycle against every valid entry, and a hit marks the entry
stale. A stale entry is not written to the spare, so the older clone data
cannot follow the host data.

A stale entry retires without a spare write, but only once its source sector
has arrived. If its sector failed and the entry was given a stripe slot before
it became stale, the rebuild goes ahead, the entry also waits for its last
peer, and its slot is freed when it retires. A failed entry that is already
stale when the rebuild unit reaches it issues no rebuild. A hit on the head
entry before its grant withdraws its request, and the entry then retires
without a write. A hit in the cycle of the grant is not taken, because the
clone sector then leaves ahead of the host sector.

1.6 Chunk bits and completion
-----------------------------

A chunk's bitmap bit is set when its eighth sector (offset modulo 8 equal to
7) has completed and no earlier sector of the clone is still on the spare
stream. A sector completes when its ``spw_last`` is accepted, or when it is
retired stale. An unrecoverable sector counts as completed, and the error is
counted and reported. The release unit hands the bits to the bitmap one at
a time, through a single pending set. A stale eighth sector therefore retires
only when every granted clone sector has had its ``spw_last`` accepted and no
bit is pending, and it requests its bit as it retires. An eighth sector that
is written waits at the head under the chunk interlock of section 1.4
instead, so no two chunk bits are ever pending together.

DONE is set, while CLONE is 1, when three conditions hold together: the sweep
has passed the last chunk, the table is empty, and no clone sector is on the
spare stream. CLONE then clears itself and ``IRQ_STATUS.DONE`` is set. A
window paused after its last allocation sets DONE when CLONE is set again. The
rule does not depend on how the last chunk ended, so a last chunk that was
skipped by the bitmap, or whose sectors were all retired stale, still ends the
window. A window of 0 chunks is DONE within a few cycles of setting CLONE,
after the start wait of section 1.7.

1.7 Errors and special cases
----------------------------

The engine counts beats itself rather than trusting ``_last``, so that a
short or long sector cannot shift the pairing of answers and requests.
A framed source sector completes the oldest outstanding request as failed,
and a framed peer counts as a peer with error status, so no request is left
without its answer. Orphan source sectors and peers for idle slots are
dropped. The outcome of each case, with its status bit, is listed in
"Troutdale-DCE Interface", section "Framing".

A host sector with a framing error or a bad guard is still checked against
the table and written to the spare with ``spw_err`` set on its last beat, and
the drive port logic records the spare LBA as unreadable. The table hit
stands, because the source drive already holds the same host data, so a
re-read could only return it again.

A head entry that has been unretired for at least ``WATCHDOG`` cycles sets a
sticky error and the error interrupt, once per head entry. The count starts at
the edge at which the entry becomes head, and STATUS.ERR_WATCHDOG is set
WATCHDOG + 2 cycles later, ``stat_error`` one cycle after it.

A host write converted with the old window registers must not be checked
against entries of a new window, because its offset would then match a
sector of the next window at another LBA and cancel it. The window registers
are writable only while no clone work is in flight ("Troutdale-DCE
Interface", section "Access rules"), so host writes can be in the transport
while firmware programs the next window. After a start the sweep allocates its
first entry only when the transport holds no write that was converted before
the start. It waits five cycles, longer than the three transport stages of
section 6.3.


2 Interface rules
===============================================================================

The ordering of clone data, rebuilt data and host data on the spare rests on
the rules below. The drive port logic and the host stream must keep them, and
the bench and the protocol models assume them.

1. The drive port logic returns source sectors in the order of their
   ``sreq_`` requests, one sector per request.
2. It serves ``rreq_`` and ``peer_`` whatever the state of ``src_``. A blocked
   source stream never holds back a rebuild.
3. It returns exactly ``PEERS`` peer sectors per ``rreq_`` request, tagged
   with the request's slot. Peers of different requests may interleave only at
   sector boundaries.
4. It delivers no answer after ``rst_n`` to a request made before it. The same
   holds across an entry into BIST mode, which the engine delays until every
   request has been answered (section 8.2).
5. The host stream presents a write only after the drive port logic has
   queued that write to the source drive.
6. The source drive executes a read that was queued after a write to the same
   LBA with the written data.
7. The drive port logic commits a spare sector only after its ``spw_last``,
   and treats it as failed when ``spw_err`` is 1 on that beat.
8. Every producer abandons a sector cut by ``rst_n`` and starts its next
   sector at beat 0 after the reset.
9. Stripe consistency against writes to the other members is the array
   controller's own (stripe lock) and outside this block.

Rules 5 and 6 give the ordering argument. An entry is allocated before its
source read is presented. A host write is checked only after it was queued at
the drive, so it either finds the older clone read in the table, or the read
was queued after the write and returns the written data. An entry allocated
in the cycle of the check is not hit, for the same reason.


3 Units
===============================================================================

Each unit is one module in one file. The units are listed below.

======================  =======================================================
Module                  Function
======================  =======================================================
``dce_sweep``           window walk, bitmap read, allocation, ``sreq_`` port,
                        DONE, BIST drain
``dce_table``           in-flight entries, host check, all entry updates in
                        one cycle
``dce_src_ingress``,    port buffers, framing, guard check (``dce_crc16``),
``dce_peer_ingress``,   reorder write, peer accumulation, host offset and
``dce_host_ingress``    transport
``dce_rebuild``         30 stripe slots, peer counts, ``rreq_`` port
``dce_stripe_bank``,    four 2P macros each, accumulate and release reads,
``dce_reorder``         slot list of the reorder queue
``dce_release``,        in-order retire, slot read-out, tuple rewrite, chunk
``dce_spare_arb``       bits, watchdog, spare stream round robin
``dce_bitmap``          two 1P macros, sweep reads, sets, register access,
                        clear
``dce_apb_bridge``,     APB slave and crossing, registers, counters and
``dce_regs``            interrupts
``dce_mbist``,          March C- sequencer, signature compare and read,
``dce_mbist_collar``    per-macro BIST drive and signature register
wrappers                ``dce_sram_2p``, ``dce_sram_1p``, ``dce_clock_gate``,
                        ``dce_clock_mux``, ``dce_sync``, ``dce_reset_sync``
======================  =======================================================

3.1 In-flight table
-------------------

The table holds ``TABLE_DEPTH`` entries (32). Each entry holds its window
offset, a state, a stale bit, an error bit, its reorder slot and its stripe
slot. Entries are allocated at the tail and retired at the head, and two
further pointers follow them in order: the source pointer names the entry that
the next source sector belongs to, and the rebuild pointer names the next
arrived entry to be passed to the rebuild unit. The entry states are listed
below.

==============  ==============================================================
State           Meaning
==============  ==============================================================
WAIT_SRC        allocated, source sector not yet arrived
DIRECT          source sector good, ready for release from the reorder queue
FAILED          source sector failed, waiting for a stripe slot
REBUILDING      stripe slot assigned, rebuild request presented or pending
REBUILT         last peer arrived, ready for release from the stripe slot
CANCELLED       failed and stale before a stripe slot, retires unwritten
==============  ==============================================================

Allocation, source arrival, slot assignment, rebuild completion, host hit and
retire can all reach one entry in one cycle. Allocation overrides any other
event on its entry, a retire overrides a host hit on the same entry, and the
stale bit is independent of the state. The full list of outcomes is in
"Troutdale-DCE Interface", section "Concurrent requests".


4 Memories
===============================================================================

4.1 Macros and addressing
-------------------------

The fourteen macros are used as listed below. Macros 0 to 11 are
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um) and macros 12 and 13
are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um).

=============  ==========  ====================================================
Store          Macros      Addressing
=============  ==========  ====================================================
Stripe bank 0  0 to 3      slice s holds data bits 32s+31 to 32s, slot k
                           (0 to 14) at words 33k to 33k+32
Stripe bank 1  4 to 7      as bank 0, for slots 15 to 29
Reorder queue  8 to 11     as bank 0, slot k (0 to 14)
Clone bitmap   12 and 13   chunk c at macro 12+c[15], word c[14:6], bit c[5:0]
=============  ==========  ====================================================

Each of the 2P macros reads on port A and writes on port B, in function and
in BIST alike. Words 495 to 511 are unused. The 1P bitmap macros write single
bits through the bit mask, so a chunk bit is set without a read.

4.2 Access rules
----------------

The RTL never reads and writes one address of a 2P macro in one cycle. On a
stripe bank, port A is shared by the accumulate read and the release read. The
release read wins the port in every cycle in which it reads, and the peer beat
waits, so a started release is not held up by peers. The accumulate pipeline
reads on port A, XORs the arriving beat and writes the result on port B. An
entry becomes ready only after the last write of its last peer, so a release
does not read a word that is still being written, and after a short peer the
peer stream pauses until its writes have landed. In the reorder queue the
ingress writes on port B and the release reads on port A, always in different
slots.

The bitmap arbiter grants one access per cycle, with the priority clear, then
release set, then register access, then sweep read. Requests are held until
they are granted. A clear writes zero to all 512 words of both macros in
parallel.

4.3 Read path
-------------

At the slow corner the macros' clock to output is 6.56 to 6.70 ns, so each
read output goes straight into a capture flop beside its pins, inside the
wrapper. Driven address, data and mask inputs have negative setup but 0.3 to
1.38 ns of hold, and each gets one delay cell (section 13.3). Unused inputs
are tied, and ``*_DLY`` is tied to 1 as the macro datasheet requires.


5 Pipeline and latency
===============================================================================

5.1 Direct path
---------------

The direct path streams one sector every 33 cycles with no bubble between
sectors. The reorder queue writes on port B while the release reads another
slot on port A, each stream carries one beat per cycle, the next sector is
granted in the cycle in which its predecessor issues its last read, and the
sweep allocates an entry as often as every second cycle, far more than one
per 33 cycles. The one exception is an eighth sector held by the chunk
interlock of section 1.4, which follows the previous eighth sector after the
gap given in section 5.3.

The latency of a good sector is counted from the clock edge at which its last
source beat is transferred (edge 0) to the edge at which its first spare beat
is transferred, with ``spw_ready`` at 1 and no contention. The stages are
listed below.

=====  ===================  ===================================================
Edge   Stage                Action
=====  ===================  ===================================================
0      port register        last beat and status captured at the south pins
1      guard                CRC of beats 0 to 31 compared with the tuple,
                            framing and status checked
2      table update         entry state DIRECT
3      grant                head ready and not stale, granted and retired,
                            beat-0 address registered for port A
4      macro read           reorder macros clocked with the beat-0 address
5      capture              read data in the wrapper's capture flop
6      spare register       ``spw_valid`` and beat 0 on the south pins
7      transfer             first spare beat accepted
=====  ===================  ===================================================

The bound is therefore 7 cycles, one below the required 8. The grant is
made combinationally from the table's registered head state, and the read
data bypass the release unit's beat buffer when it is empty, so neither adds
a stage. The workload run of the bench measures 7 cycles and 33 cycles per
sector on the RTL.

5.2 Rebuilt and host sectors
----------------------------

A rebuilt sector takes the same stages from the last peer's last beat, plus
the stages of the accumulate pipeline (read, XOR and write) and the
completion register before the entry is ready, 11 cycles in all. Its first
stripe bank read is issued in the cycle of its grant, like a direct
sector's reorder read. The release read takes port A of the bank before an
accumulate read, which waits one cycle. A host sector goes to the
spare after the host transport and the table check (section 6.3) and needs no
macro.

5.3 Chunk interlock
-------------------

An eighth sector held by the chunk interlock is granted two cycles after the
earlier eighth sector completes. For a direct sector the stages are counted
from the clock edge at which the earlier eighth sector's ``spw_last`` is
transferred (edge 0), with ``spw_ready`` at 1 and no host sector granted in
between. They are listed below.

=====  ===================  ===================================================
Edge   Stage                Action
=====  ===================  ===================================================
0      sent                 last beat of the earlier eighth sector accepted,
                            bitmap set requested
1      bitmap set           chunk bit handed to the bitmap, interlock released
2      grant                held entry granted and retired, beat-0 address
                            registered for port A
3      macro read           reorder macros clocked with the beat-0 address
4      capture              read data in the wrapper's capture flop
5      spare register       ``spw_valid`` and beat 0 on the south pins
6      transfer             first spare beat accepted
=====  ===================  ===================================================

``spw_valid`` is therefore 0 for the five cycles between the two sectors. A
host write whose check cycle ends at edge 1 or earlier finds the held entry
and makes it stale. One checked in the grant cycle does not hit, as for any
head entry.


6 Clocking
===============================================================================

6.1 Clocks
----------

The block has two clocks, asynchronous to each other. ``clk`` runs at 8.0 ns
in the func and bist modes and at 40.0 ns in shift mode, and clocks all
core flop and macro, and in shift mode the APB domain too. ``pclk`` runs at
20.0 ns and clocks only the pclk half of the APB bridge.

The core clock is the 1:4 user clock of the DDR3-1000 cache controller,
shared so that the engine reaches the cache without a crossing.

6.2 APB crossing
----------------

The only crossing is the APB bridge, which uses a four-phase handshake. The
pclk half holds the address, write data and direction of an access and raises
a request. The request passes into the core domain through a two-flop
synchronizer, the register access is made on the core's register bus, and the
read data and error are held while an acknowledge passes back through a
two-flop synchronizer. The pclk half then completes the access with
``apb_ready``, drops the request, and starts the next access only when
request and acknowledge are both low. The held data are stable for at least
two destination cycles before they are sampled, so they need no
synchronizer. The bridge forwards an access in its setup phase, and
``apb_ready`` comes 5 to 8 pclk cycles after the setup phase, up to 11 for the
bitmap data registers outside a clear and up to 9 for the BIST signature
registers, which are answered two core cycles late (section 9.2). A bitmap
access during BITMAP_CLEAR waits for the clear, up to 512 core cycles.

The crossing paths are bounded with ``set_max_delay`` 8 ns and
``-ignore_clock_latency``, and their hold checks are false paths.

6.3 Host transport
------------------

The host pins are on the north edge and the table is in the south band. The
host path is pipelined as listed below.

=====  ======================  ================================================
Stage  Place                   Action
=====  ======================  ================================================
port   north pins              two-entry port buffer, framing, beat count
0      north band              guard step, LBA less ``WINDOW_BASE``
1      east spine              compare with ``WINDOW_CHUNKS``, offset
2      south band              table check from this register, beat buffer
=====  ======================  ================================================

The transport carries the beats and the converted offset together. The first
beat of a host sector reaches the beat buffer at the edge that ends its
check, and the sector requests the spare arbiter only after that, so each
host sector leaves after its check.


7 Resets
===============================================================================

7.1 Core reset
--------------

``rst_n`` asserts asynchronously and releases through ``dce_reset_sync`` two
core cycles after it rises. While it is active each stream ready and each
request valid is 0, ``spw_valid`` is 0, and an APB access completes at once
with ``apb_slverr`` at 1 and read data 0. A core reset aborts the clone. The
table, the slots, the counters and all registers return to their reset
values. The bitmap contents are kept, and firmware must clear them with
BITMAP_CLEAR before the next clone. A spare sector cut off by the reset has no
``spw_last``, so its chunk bit was never set and rule 7 of section 2 keeps the
partial sector from being committed. Rule 4 keeps answers to old requests from
being matched to new entries.

A host sector accepted before the reset but not yet on the spare is lost.
Its LBA may lie in an earlier window, which the next clone does not cover,
so firmware starts the clone of the drive again from its first window after
a core reset, with MIRROR at 1 throughout.

For APB the core counts as in reset from the first pclk edge after ``rst_n``
falls, however short the pulse, until the release has passed the synchronizer
into the pclk domain, 2 core edges and 2 to 3 pclk edges after ``rst_n``
rises. An access that starts in that time completes at once with
``apb_slverr`` and is not made. An access waiting for the core when the reset
asserts completes with ``apb_slverr``, and its request stays up until the core
half answers it after the reset. The core half does not make a request that
was already up when it came out of reset, and answers it with an error. An
access that the core had taken before the reset may have been made. Only the
bitmap keeps its contents across the reset, and bitmap word writes are
idempotent, so firmware repeats a failed access.

7.2 APB reset
-------------

``presetn`` asserts asynchronously and releases through a synchronizer two
pclk cycles after it rises. While it is active the clone goes on and
``apb_ready`` is 0. The core half drops its acknowledge and discards the
response of an access in progress. An access that the core half had already
taken is made at most once, and none is repeated or created. After the
reset the pclk half treats the acknowledge as busy until it has seen it low
for two pclk edges, so ``apb_ready`` stays low for at least 4 pclk edges
after ``presetn`` rises.

7.3 First access after reset
----------------------------

The synchronized core reset releases at the second rising edge of ``clk``
after ``rst_n`` rises, and the stream readies and the request ports are
registered, so they rise at the next edge. A transfer offered while the
reset is still active is held by its producer and is accepted, once, at the
first edge at which its ready is 1.

An APB access started in the first pclk cycle after ``presetn`` rises is held
by wait states until the request and the acknowledge of the bridge are both
low, and is then made once. An access started in the first pclk cycle after
``rst_n`` rises still sees the core in reset (section 7.1) and completes at
once with ``apb_slverr`` without being made, and firmware repeats it.


8 Modes
===============================================================================

8.1 Mode list
-------------

The block has the modes listed below, each with an SDC of its own.

=======  ===========  ===========  =========  =================================
Mode     test_mode    test_se      bist_mode  Clocks
=======  ===========  ===========  =========  =================================
func     0            0            0          clk 8 ns, pclk 20 ns
bist     0            0            1          clk 8 ns, pclk 20 ns
shift    1            free         free       clk 40 ns, also for the APB
                                              domain
=======  ===========  ===========  =========  =================================

Scan capture (``test_mode`` 1, ``test_se`` 0) is timed in the shift SDC,
which leaves ``test_se`` free, so the capture paths are timed at the 40 ns
scan clock together with the shift paths. No capture path is left untimed.

8.2 Entry into BIST mode
------------------------

``bist_mode`` is synchronized into the core domain. When it rises, the sweep
stops allocating and the rebuild unit stops presenting new ``rreq_`` requests,
a request already presented being completed. The release unit requests no new
grant, and the host stream stops at its next sector boundary. The engine keeps
accepting ``src_`` and ``peer_`` until every source and rebuild request has
been answered. A source sector that finds no free reorder slot during the
drain is accepted and dropped, because the release unit no longer frees slots.
It completes its entry as a failed read, so the next sector is matched to the
next entry. Sectors already granted the spare stream finish, and while the
release unit is halted the arbiter grants every host request, so host sectors
already accepted, including one whose first beat is taken as ``bist_mode``
rises, are still sent and no host write is lost. The drain ends only when
every port (``src_``, ``peer_`` and ``host_``) is closed at a sector boundary
and every buffer is empty, so no beat is transferred in the cycle in which the
clone state is discarded. The clone state is then discarded as by ``rst_n``:
table, slots, sweep position and CLONE. The configuration registers are kept,
and so are the counters and PROGRESS. After BIST, firmware writes the window
registers again before it sets CLONE, which makes that start a restart and
clears the counters and PROGRESS (section 1.1). ``STATUS.ERR_BIST_ABORT`` is
set if the engine was busy, and ``STATUS.BIST_READY`` is set. From then on all
readies and request valids are 0 until ``bist_mode`` falls.

If ``bist_mode`` falls before BIST_READY, the drain stops and the clone goes
on. An entry whose source sector was dropped in the drain is rebuilt from the
peers, so every spare sector carries the data of its own LBA. If it falls in
the cycle in which the clone state is discarded, the discard stands and CLONE
reads 0 as at BIST entry, but BIST_READY is not set.

The drain is what keeps an answer to an old request from being matched to a
new entry after BIST, because the drive port logic may still answer requests
presented before ``bist_mode`` rose.

8.3 BIST run and exit
---------------------

BIST_START is accepted only while BIST_READY is 1 and BUSY is 0, and is
refused with ``apb_slverr`` otherwise. A run is counted in core clock edges
from the edge that ends the access cycle of the BIST_START write (edge 0).
The events of a run are listed below.

======  =====================================================================
Edge    Event
======  =====================================================================
0       BIST_START write made, start pulse registered
1       sequencer leaves idle, BIST_STATUS.RUNNING rises, clear cycle
2       first March operation
5,122   drain of the last reads (8 cycles)
5,130   compare cycle
5,131   fail bits loaded, report cycle
5,132   BIST_STATUS.DONE set and FAIL loaded, RUNNING falls
5,133   ``stat_bist_done`` and ``stat_bist_fail`` follow, IRQ_STATUS.BIST_DONE
        set
======  =====================================================================

DONE therefore rises 5,132 core cycles (41 us) after edge 0: the start
cycle, the clear cycle, 5,120 March operations, 8 drain cycles, the compare
cycle and the report cycle. If ``bist_mode`` falls during a run, the run
stops with BIST_STATUS.DONE at 0.

When ``bist_mode`` falls the engine is idle with CLONE at 0, and the sweep
runs again only after a new write of CLONE from 0 to 1. The BIST results
stay readable until the next BIST_START or core reset. BIST
overwrites the bitmap, so firmware clears it with BITMAP_CLEAR and starts the
clone of the drive again from the first window, with MIRROR at 1, as after a
core reset (section 7.1).


9 Test
===============================================================================

9.1 Scan
--------

Scan is full. Every flop in the core and APB domains is a scan flop, stitched
into 8 chains whose lengths differ by at most one, ordered by clock group
after placement. The synthesis of the frozen RTL (``5d665f7``) in signoff-06
has 8,544 flops, so a chain holds 1,068, and a load at 25 MHz takes 42.7 us.
The scan shift check of signoff-06 found 8 chains of 1,068 in the final
netlist. ``scan_in[7:0]`` and ``scan_out[7:0]`` are ports of the RTL, and
``test_se`` is the shift enable and the test enable of all clock gates. In
``test_mode`` the APB domain is clocked from ``clk`` through
``dce_clock_mux``, and the reset synchronizers are bypassed so that the tester
controls both resets directly.

A flop's clock group is its clock tile together with its clock gate, or with
none where ``clk`` reaches it ungated, because after the tree stage the
registers of one group hang below one copy of their gate in their tile
(section 12.1). The chains visit the tiles in a serpentine and keep each
group together, and the order is then cut into the 8 chains. A link from
one group to the next has the register skew of section 12.2 against it, so
it drives the SCD pin through one delay cell (``sg13g2_dlygate4sd3_1``).
The hold budget of such a link at the fast corner (1.32 V, -40 C) is given
below with the smallest figures of the Liberty tables.

=====================================  ==========
Term                                   Fast
=====================================  ==========
Launching flop, CLK to Q               0.118 ns
Delay cell, A to X                     0.240 ns
Both at the early derate of 0.95       0.340 ns
SCD hold time                          -0.090 ns
Hold uncertainty                       0.050 ns
Register skew                          0.300 ns
Left for clock derate                  0.080 ns
=====================================  ==========

Without the cell a link covers 0.15 ns of skew, half of the budget. The
0.08 ns left covers the 5% clock derate on up to 0.8 ns of clock path below
the two registers' common point on each side. At the slow corner the cell
adds 0.54 to 0.90 ns to a path that shift times at 40 ns, and the worst
shift setup path is the bound on the resets (+2.914 ns in signoff-12), not
a chain link. On the placement of backend-23-scan-groups the chains hold 685
groups and 683 delay cells (11,153 um2, 0.2% of the core). On its parasitic
estimate with ideal clocks a link behind a delay cell holds at the fast
corner with at least 0.408 ns, and a link inside a group with 0.169 ns.

The macros are the only sources of unknown values in scan capture. They are
bounded with bypass logic, as described in "Built-In Self-Test", section
"Typical X-bounding techniques". In ``test_mode`` the macros' MEN and
BIST_MEN are forced low, and each capture flop takes the macro's write data
instead of its read data. The capture flops are therefore observable and
controllable, and no X reaches a chain.

9.2 Memory BIST
---------------

``dce_mbist`` runs March C- on all fourteen macros in lock step through their
BIST pins at 125 MHz. The elements are w0 ascending, r0 w1 ascending, r1 w0
ascending, r0 w1 descending, r1 w0 descending and r0. That is 10 operations
per word and 5,120 cycles for 512 words. Each macro's CLK and BIST_CLK pins
are one net in its wrapper, because the macro switches its clock with BIST_EN
while its Liberty times DOUT from CLK alone.

Each collar compresses its macro's read data into a multiple-input signature
register as wide as the word, 32 or 64 bits. It is a modular LFSR, as in
"Built-In Self-Test", section "Modular LFSR", with one parallel input per
stage, and starts from 0. Only the captured data of BIST reads enter it, so
no unknown value reaches it. Its feedback is a primitive polynomial of its
width, so that the register without input runs through the longest period,
as described in "Built-In Self-Test", section "LFSR: primitive polynomial".
The table of primitive polynomials in that section ends at degree 30, and no
trinomial of a degree divisible by 8 is primitive, so the pentanomials with
the lowest middle terms are used: x^32 + x^7 + x^6 + x^2 + 1 and
x^64 + x^4 + x^3 + x + 1. A project test shows that both are primitive.

The fault-free signatures are constants of the design, 0x3D3C2E73 for the
32-bit macros and 0x520752071446069D for the bitmap macros, generated by a
model script into a package. A macro whose signature differs from its
constant sets its fail bit. The result is held in BIST_STATUS, the signature
registers, ``stat_bist_done`` and ``stat_bist_fail``.

The fail bits load the compare only in the compare cycle. The last read
reaches its signature four cycles after it is issued, and the drain lasts
eight, so the signatures are held for four cycles before the
load. The timing constraints therefore give the path from the signature
registers to the fail bits two cycles, and the BIST fault bench checks at
every load that no signature changed in the cycle before. The exception
ends at the fail bits. It covers the paths from the 512 collar signature
flops (twelve registers of 32 bits and two of 64) to the 14 fail bits
(``u_mbist.macro_fail``) and no others, in the func and bist modes, and
the shift mode has no such exception. The group words, the signature word
and the read data below are therefore timed in one cycle.

Firmware reads the signatures as BIST_SIG words. The 384 signature bits of
the two-port macros come from collars spread over the macro rows, so the read
is gathered in two register stages and the register file reads a registered
word. The collars form four groups of four words, as they are wired: stripe
bank 0 (words 0 to 3), stripe bank 1 (4 to 7), the reorder queue (8 to 11)
and the low and high halves of the two bitmap signatures (12 to 15). The
stages of a read are listed below, by clock edge after the access cycle.

====  ==============  =========================================================
Edge  Register        Content
====  ==============  =========================================================
1     group words     one word of each group, selected by address bits 3:2
2     signature word  one group word, selected by address bits 5:4
3     read data       the signature word, with the response to the bridge
====  ==============  =========================================================

The group words take the signatures of the access cycle, so the read has the
ordering of any other register read and only its answer is two cycles later.
The stages are loaded only by an aligned read of BIST_SIG. The decode of
that read in the access cycle opens the clock gate of the group words for
edge 1, and the same decode registered opens the gate of the signature word
for edge 2.
Both stages take their address from ``bus_addr`` of the bridge's core half,
a core-domain register that is loaded when the core accepts the access and
held until the response. Their address paths are therefore one-cycle paths
of ``clk`` and no crossing, because the crossing ends at ``bus_addr``
(section 6.2). Every path of the read is register to register, and the path
from the register bus to the read data holds only the address decode. The
placement of the stages is given in section 10.2 and their budgets in
section 13.5.


10 Floorplan
===============================================================================

10.1 Core size
--------------

The outline is a 3:2 rectangle at 53% starting utilization of standard cells
and macros over the core. The fourteen macros take
12 x 150,650 + 2 x 150,102 = 2,108,006 um2. The synthesis of the frozen RTL
(``5d665f7``) in signoff-06 gives 0.839 mm2 of standard cells (41,401 cells,
of which 8,544 flops counted as their scan twins, with the 8,436 synthesis
buffers left out because the floorplan removes them), so a core at 53% takes

    (2.108 + 0.839) / 0.53 = 5.56 mm2.

The core is a 3:2 rectangle of 2,886.24 x 1,924.02 um, in whole rows
(3.78 um) and whole sites (0.48 um), which is 5.553 mm2. It holds the
synthesis of signoff-06 at 53.1%. The die adds a margin of 10.08 um on each
side in x and 11.34 um in y. The outline is fixed at these figures from the
RTL freeze on:

=========  ==============================  ===============
Outline    Extent (um)                     Area (um2)
=========  ==============================  ===============
Die        0, 0 to 2,906.40, 1,946.70      5,657,889
Core       10.08, 11.34 to 2,896.32,       5,553,183
           1,935.36
=========  ==============================  ===============

A later change in synthesis moves the utilization, which the flow reports
before the floorplan, and not the die. The core is not lower than the
1,520 um of the macro rows, channels and north band plus the 280 um least
south band.

10.2 Macro rows
---------------

Each of the four 2P rows holds one 32-bit slice of the three banks, so the
slice datapaths stay local and only addresses and controls are broadcast. The
columns are stripe bank 0, stripe bank 1 and the reorder queue, from west to
east, with 40 um between columns. Macros are placed unrotated (R0 or MX), with
their pins facing the channel between a pair of rows. The bands are listed
below, from south to north.

==================  ============  =============================================
Band                Height (um)   Content
==================  ============  =============================================
South band          380           stream ports, guard checks, table, release,
                                  spare arbiter, rebuild
Row 1, MX           220           slice 0 macros, pins up
Channel 1           130           capture flops and slice logic of rows 1 and 2
Row 2, R0           220           slice 1 macros, pins down
Gap                 40            routing
Row 3, MX           220           slice 2 macros, pins up
Channel 2           130           capture flops and slice logic of rows 3 and 4
Row 4, R0           220           slice 3 macros, pins down
North band          150           host ports, host guard, offset conversion,
                                  bitmap logic
Row 5, R0           191           bitmap macros 12 and 13, pins down
==================  ============  =============================================

The rows are placed from the north edge down, and the south band takes the
rest of the height, at least 280 um and about 380 um in the present core. The
three macro columns start at the west edge of the core and end 2.14 mm from
it. The east spine beyond them, about 0.72 mm wide, carries APB, registers,
BIST control, status and the host transport to the south band. The bitmap
macros sit at the north-west corner, 40 um apart, and end 1.61 mm from the
west edge. Every macro has a 20 um halo without cells, so the 40 um gaps
between columns carry only wires through all rows, and each 130 um channel
keeps 90 um of rows for the capture flops, the slice logic and the delay cells
of the macro inputs.

The registers of the signature read (section 9.2) are placed by the placer
and not by the floorplan. Their positions in the final database of
signoff-06 are listed below, in um from the lower-left corner of the die,
as the centre of each group of flops and its extent.

==============================  =====  ============  ==============  ==============
Registers                       Flops  Centre x, y   Extent in x     Extent in y
==============================  =====  ============  ==============  ==============
collars, stripe bank 0          128    1,257, 1,002  954 to 1,535    671 to 1,329
collars, stripe bank 1          128    1,378, 1,006  1,121 to 1,626  675 to 1,340
collars, reorder queue          128    1,865, 1,005  1,637 to 2,134  675 to 1,333
collars, bitmap                 128    1,398, 1,661  1,117 to 1,687  1,624 to 1,707
group word 0, words 0 to 3      32     1,606, 1,356  1,306 to 1,956  1,276 to 1,624
group word 1, words 4 to 7      32     1,620, 1,384  1,411 to 1,866  1,276 to 1,631
group word 2, words 8 to 11     32     1,850, 1,302  1,610 to 2,138  1,283 to 1,321
group word 3, words 12 to 15    32     1,544, 1,636  1,359 to 1,709  1,616 to 1,673
group word clock gate           1      1,730, 1,344
signature word                  32     1,935, 1,628  1,767 to 2,117  1,616 to 1,639
signature word clock gate       1      1,949, 1,624
read data (``bus_rdata``)       32     2,010, 1,652  1,894 to 2,214  1,631 to 1,676
register bus ``bus_addr``       12     2,403, 843    2,316 to 2,461  750 to 943
==============================  =====  ============  ==============  ==============

The collars of slices 0 and 1 lie in channel 1 and those of slices 2 and 3
in channel 2. The placer has drawn them east, so that those of stripe
bank 0 lie under the stripe bank 1 column, and the bitmap collars lie in
the north band. The group words lie in channel 2 and the north band, 1.31
to 2.14 mm from the west edge, around the gap between the stripe bank 1 and
reorder columns. The signature word and the read data lie in the north band
at the east end of the reorder column. The register bus of the APB bridge
lies in the east spine level with row 2, 1.3 to 1.7 mm from the stages at
the longest (section 13.5), so the address and load-enable paths are the
longest paths of the read.

10.3 Pins
---------

The pins are placed by interface, as listed below.

=========  =====  =============================================================
Edge       Pins   Interfaces
=========  =====  =============================================================
South      556    ``peer_`` under the stripe columns, ``src_``, ``sreq_`` and
                  ``rreq_`` under the reorder-queue column, ``spw_`` east of it
North      181    ``clk`` and ``rst_n`` on TopMetal1 beside the supply pair
                  at the centre of the edge, ``host_`` east of the bitmap row
East       108    APB, ``pclk`` and ``presetn`` in the upper half, status,
                  test and scan in the lower half
=========  =====  =============================================================

Signals route on Metal2 to TopMetal1, and Metal1 is used inside the cells and
for the rails. TopMetal2 carries power only.

10.4 Supply taps
----------------

The chip grid feeds the block through ten TopMetal2 pins at fixed points on
the die edge. Each is a 30 um square, and its centre is given
below as a fraction of the die width from the west edge.

======  =================  =================
Edge    VDD                VSS
======  =================  =================
North   1/6, 1/2, 5/6      1/3, 2/3
South   1/3, 2/3           1/6, 1/2, 5/6
======  =================  =================


11 Power grid
===============================================================================

11.1 Basis
----------

The grid is sized at 1.25 times the peak workload. The peak is the second
phase of the bench's workload run, in which every source sector fails, peers
and host writes are offered one beat per cycle and the spare is always
ready. One peer stream keeps only one stripe bank busy in a cycle, so
sign-off adds power to bring every macro to a read and a write every cycle
(about 137 mW of macros at typical, against about 59 mW simulated). With an
estimated 45 mW of logic and clock, the peak is about 0.18 W, and the supply
current at 1.25 times that is 0.19 A per net at 1.2 V. This figure is an
estimate until the signed-off power replaces it.

The static drop limit is 2% per rail at 1.25 times the peak, 24 mV. Because
drop is linear in current, that is 1.6% at the peak itself, the figure that
the sign-off limit states. The EM limit is 60% of the technology LEF's
DCCURRENTDENSITY at the same currents. The limits per layer follow.

============  ================  =============  ================================
Layer         LEF DC limit      Derated (60%)  Use
============  ================  =============  ================================
TopMetal2     16 mA/um          9.6 mA/um      straps east to west, taps
TopVia2       10 mA per cut     6 mA per cut   TopMetal2 to TopMetal1
TopMetal1     15 mA/um          9.0 mA/um      straps north to south
TopVia1       1.4 mA per cut    0.84 mA        TopMetal1 to Metal5
Metal5        2 mA/um           1.2 mA/um      straps over macro supply pins
Via4          0.4 mA per cut    0.24 mA        Metal5 to macro Metal4 pins
Metal1        1 mA/um           0.6 mA/um      row rails
============  ================  =============  ================================

11.2 Strap widths
-----------------

Current enters only at the taps on the north and south edges, so TopMetal1
carries it north to south and TopMetal2 spreads it east to west. The drop is
shared out as 16 mV for the two top layers and 8 mV for Metal5, the vias and
the rails. A uniform sheet of the two top layers, fed at the five taps of one
net and loaded with 0.19 A, needs about 6% of each layer per net to stay
within 16 mV. The grid is therefore built for each net as follows:

- TopMetal1 straps 14 um wide, north to south, one VDD and VSS pair 2 um
  apart at each twelfth of the die width (242.2 um), so that a pair
  lies under each tap,
- TopMetal2 straps 14 um wide, east to west, one VDD and VSS pair 5 um
  apart over each macro row and in each band and channel between the rows
  (the kit's recommended rule TM2.bR asks 5 um beside a TopMetal2 line
  wider than 5 um over a parallel run of more than 50 um; TopMetal1 has no
  such rule),
- Metal5 straps 4 um wide at a 24 um pitch over each macro, crossing its
  Metal4 supply pins and joined to the TopMetal1 straps above,
- Metal1 rails along the standard-cell rows, joined to the TopMetal1 feed
  straps described below.

Each tap is joined by a row of TopVia2 cuts to the TopMetal1 strap of its own
net beneath it, so the current of a tap enters one whole 14 um strap. A
resistor model of these straps gives the results listed below, for the
estimated current and for a third more.

==================  ==========  ================  ================  ===========
Current per net     Top drop    Largest tap       TopMetal1 strap   TopMetal2
(1.25 x peak)                                                       strap
==================  ==========  ================  ================  ===========
0.19 A              14.9 mV     41.5 mA           3.0 mA/um         1.1 mA/um
0.25 A              19.6 mV     54.6 mA           3.9 mA/um         1.4 mA/um
==================  ==========  ================  ================  ===========

The straps stay below a third of their derated EM limit, and the drop is set
by resistance. Below the top layers, a macro draws about 10 mA per net. About
five Metal5 straps of each net cross it, each fed from the three TopMetal1
straps above, so no Metal5 segment carries more than about 1.5 mA against
3.6 mA allowed, and the Via4 cuts on the Metal4 pins number several hundred
against 42 needed. Metal5 adds about 2 mV, and the rails and via stacks of
the standard cells about 1 mV, so the estimated total is 18 mV against
24 mV. The grid holds the limit up to a peak of about 0.24 W.

The release build's sign-off measured 261.2 mW at the peak window, above the
0.24 W that this grid was first sized for, and found the rails and one
Metal5 landing over their EM limit. Both sat beside main straps that carry a
tap's current. There the rails, joined to the strap by a stack at every row,
ran in parallel with TopMetal2 and carried the strap's current sideways,
and each stack was as wide as its strap, a wall of vias on Metal2 to Metal5.
The grid below TopMetal1 is therefore built as follows:

- the main TopMetal1 straps serve the taps, TopMetal2 and the macros' Metal5
  straps, and have no stacks to the rails,
- feed pairs of 2 um straps 2 um apart drop to the rails, six to each main
  period (40.37 um apart, and 20.18 um from a main pair's centre), through
  stacks at most four cuts wide whose Metal2 to Metal5 landings lie on the
  routing grid,
- the feeds are cut over the macros, so they keep no TopMetal1 there and take
  no current through the macros' Metal5 straps,
- one TopMetal2 pair lies over each macro row and one in each band and
  channel between the rows (two in the south band), so that every feed
  segment meets TopMetal2 between the macros.

A rail then carries only the current of its own cells to the stacks on
either side, at most 20.2 um away. The worst rail in the release build
carried 0.36 mA (0.45 mA at 1.25 times) over runs of up to 60 um, which
bounds the current along a rail at 7.4 uA/um at 1.25 times the peak, even
though most of that figure was the sideways current. Over 20.2 um that is
0.15 mA, 57% of a rail's derated 0.26 mA (0.44 um at 0.6 mA/um). The stack
has four Via1 to Via4 cuts of 0.24 mA each and at least one TopVia1 cut of
0.84 mA. A feed carries the current of a strip 40 um wide for up to half the
distance between TopMetal2 pairs, far below the 18 mA allowed on 2 um of
TopMetal1. The sign-off IR and EM run on the routed block is the figure of
record.

11.3 Clock trunks
-----------------

Clock trunk nets above the leaf buffers are routed at twice the minimum width
for the 15-year lifetime, 0.40 um on Metal5 and 3.28 um on TopMetal1. A
non-default rule of double width, at the layer's own spacing, is assigned to
the trunk nets, since the clock tree tool's own root rule doubles only the
spacing.

The width rule holds up to the pins. A cell pin cannot take a wire of double
width, so the detailed router enters each pin of a rule net at the default
width inside a taper box: the box of the pin's access points grown by three
Metal1 pitches (1.26 um) on every side and out to the next lines of the
routing grid (0.48 um in x, 0.42 um in y), on Metal1 and Metal2. The grid
step by which the wire leaves the box is drawn at the same width. A stub
inside the box carries the current of its own pin only. The largest trunk
sink is an sg13g2_buf_16 input of 17 fF, which draws 2.6 uA on average at
1.2 V and 125 MHz, while a trunk net drives eight such inputs and its wire,
about 0.3 pF in all. The stub therefore carries about a twentieth of the
trunk's current on half its width, a tenth of the trunk's current density.
A narrow segment is accepted only where the taper boxes of the net's own pins
cover it from end to end, and every other segment of a trunk net must have
the rule's width.


12 Clock tree
===============================================================================

12.1 Structure
--------------

The clock tree is built by script from the floorplan and the placed sinks,
in three parts: a top tree of equal paths from the clock pin to one tap per
tile of sinks, a local tree of two levels below every root at a tap, and
delay at each root that brings every local tree to one latency.

The core is halved seven times across its longer side, x first, into 16
columns and 8 rows of tiles of 180.4 x 240.5 um. The top tree is an H-tree
over these halvings. A sg13g2_buf_16 beside the clock pin at the centre of
the north edge drives the trunk to the centre of the core, where the H-tree
starts. Each node of the H-tree stands at the centre of its region, and its
two branches run to the centres of the two halves. Buffers stand at the
root and at the first, second and fourth levels, and the third, fifth and
sixth levels only join wires, as listed below.

=====  ===============  =================  ==============
Level  Branch (um)      Cell at the node   Nodes in all
=====  ===============  =================  ==============
0      721.6 in x       sg13g2_buf_16      1
1      481.0 in y       sg13g2_buf_16      2
2      360.8 in x       sg13g2_buf_16      4
3      240.5 in y       junction           8
4      180.4 in x       sg13g2_buf_16      16
5      120.3 in y       junction           32
6      90.2 in x        junction           64
7      (tap)            sg13g2_buf_16      128
=====  ===============  =================  ==============

Every path from the pin to a tap thus passes the same six sg13g2_buf_16 and
the same branch lengths. A tile without sinks gets no tap, and a node with
no tap below it is left out. The tap stands at the centre of its tile's
sinks rather than at the tile's centre, so the last branch differs from its
nominal length by that offset. The nodes are placed at their computed points
before any other clock cell, and the legalizer moves those that fall on a
macro or its halo to the nearest row.

Each tile with sinks has these roots on its tap:

- a sg13g2_buf_8 for the tile's ungated registers,
- one copy of each clock gate that has registers in the tile, on the gate's
  own enable and test-enable nets, so that no gated group is wider than a
  tile,
- the clock buffer (sg13g2_buf_8) of every SRAM whose capture flops lie
  mostly in the tile, placed at the SRAM's clock pins.

A tap with more than 8 roots drives them through sg13g2_buf_16 splitters of
at most 8 roots each. Below every register root the sinks are clustered by
location into leaves of at most 8 (the Liberty fanout limit) and the leaves
into groups of at most 8, each with a sg13g2_buf_8 at its centre, so every
register is exactly two buffers below its root, up to 512 registers a root.

The APB clock has the same local structure below the clock mux: a root
buffer for the bridge's twelve ungated registers and its two gates, each
placed at the centre of its registers. In test mode the mux takes clk from
the net of the core tree whose arrival, with the APB subtree, comes nearest
the core registers' mean.

Clock nets route on Metal4 to TopMetal1. Every clock net that feeds another
clock cell is routed at twice the minimum width (the trunk rule), so the
vertical branches cross the macro rows on TopMetal1 and the horizontal ones
run in the channels and bands on Metal4 and Metal5.

12.2 Insertion and skew
-----------------------

Insertion delay is at most 3.0 ns at the slow corner from the clock pin to
every register and macro clock pin, and the chip balances this tree against
its neighbours on the same root. Skew is measured over the same pins at every
corner and is at most 0.6 ns. It is budgeted as 0.3 ns among the registers
and 0.3 ns of planned macro advance, which takes each SRAM's clock pins
0.3 ns ahead of the mean arrival at its capture flops. Skew at the
clock-gate pins is not counted, because the gates' own delay would spend
half of the budget.

The latency is set by the pads. Each root gets a chain of sg13g2_buf_2 at
its input, the last one sized among sg13g2_buf_1 to sg13g2_buf_8, so that
the mean arrival at its registers meets the latest root's mean before any
pad, and each SRAM's buffer is padded to its capture flops' mean less the
advance. A pad adds about 0.10 ns at slow, and the sizing of the last one
leaves each root within about 0.06 ns of its target.

The budget at the slow corner is derived below from the stage delays of the
structure, taken from its tree stage on signoff-12's placement (the flow's
placement estimate of the wires, backend-24 run record).

======================================  ============  ====================
Part                                    Delay (ns)    Spread (ns)
======================================  ============  ====================
Pin buffer and trunk to the centre      0.20          none, shared
Levels 0, 1, 2 and 4                    1.22 to 1.39  0.17, branch loads
Tap                                     0.14 to 0.26  0.11, tap loads
Splitter, where a tap has more than 8   0.11 to 0.15  removed by the pads
Root (gate or buffer)                   0.11 to 0.45  removed by the pads
Two local levels                        about 0.36    0.14 in a root
Pads to the latest root                 0 to 0.68     0.06 left
======================================  ============  ====================

The tap inputs spread over 0.17 ns and the tap outputs over 0.28 ns, not the
0.1 ns aimed at. Branches without taps are left out and so load their
parents unequally, nodes that fall on macros are moved, and each tap drives
its own number of roots. The pads take that spread out at the cost of more
pads and a longer path that the registers of two tiles do not share. The
latest root before pads arrives at 2.68 ns, which sets the insertion delay
at about 2.7 ns at slow to the root means and 2.75 ns to the latest
register. The register skew is the spread inside a root (up to 0.14 ns)
with the pads' 0.06 ns on either side, 0.26 ns, within the 0.3 ns budget,
and with the advance the skew is about 0.56 ns at slow. These limits are
judged on arrivals without the 5% on-chip variation of sign-off's timing,
which sign-off applies to every path that the tree does not share. Every
cell of the tree is a buffer except the gates, so the spread shrinks with
the delays at the typical and fast corners.

A gate copy is clocked at its tap, one root and two local levels (about
0.6 ns at slow) before its registers, and its enable now reaches every copy
of the gate. This costs the enable paths that time, which the previous tree
partly hid by clocking the launching registers early, and it is the
structure's main cost (section 12.3).

Registers on port paths are held within 300 ps of the mean clock arrival, so
that the port budgets of section 13.1 hold at all ports.

12.3 As built
-------------

flow/clock_tiles.tcl holds the tiles and the H-tree's nodes, and
flow/cts_top_tree.tcl, run before the stock tree stage with
``CTS_TILE_TREE = 1``, takes the SRAM clock pins off the clock, builds the
top tree, copies the gates, places the roots and builds the local trees. The
tree builder then has nothing left to build and is not run.
flow/cts_tile_balance.tcl pads the roots once the constraints are read on
the built tree.

The structure is not yet the release flow's. On signoff-12's placement,
timed on its global routes, it took the clk skew of the own clock check
from 0.99 to 0.59 ns at slow, 0.63 to 0.38 ns at typical and 0.45 to
0.26 ns at fast, and the pclk skew from 0.69 to 0.22 ns at slow, with the
latest register at 2.48 ns. Setup on the same routes fell from -0.28 to
-0.43 ns (-2.22 against -0.72 ns after the tree stage), on the gate enables
above, and the 0.007 ns left at slow is no margin (backend-24 run
record). The release flow still builds
the tree with the tree builder from the north clock pin: repeaters stand
about 500 um apart, leaf clusters hold at most 8 sinks and 60 um, and each
gated group has its own subtree below its gate. After that tree is built,
loads beyond the fanout limit are split behind new buffers, and late
subtrees skip the builder's delay buffers: the builder pads every branch to
its slowest branch before the flow moves each gate's first buffer beside
the gate, which makes the large gated groups, and so that target, faster.
A subtree whose registers all lie after the median arrival plus 0.15 ns,
and would stay no earlier than the median less 0.2 ns, takes its clock from
the net above its driver, within the fanout limit (flow/cts_trim.tcl).
Leaf buffers at either end of the spread are then moved to other taps of
their own tree where timing shows the spread narrows, and the SRAM clock
pins are joined one buffer level ahead of their capture flops. Clock nets route on Metal4 to
TopMetal1 at twice minimum width above the leaf buffers in both trees.

13 Timing budgets
===============================================================================

13.1 Ports
----------

The port budgets count from the mean clock arrival at the registers. With the
8.0 ns period and 0.25 ns of setup uncertainty, the time left inside the
block is listed below.

===========================  =========  =========  ============================
Interface                    Outside    Inside     Rule
===========================  =========  =========  ============================
Drive-side streams and       4.0 ns     3.75 ns    port flop at the pin
requests
Host stream                  3.2 ns     4.55 ns    port flop at the pin
Status outputs               3.6 ns     4.15 ns    output flop at the pin
APB (20.0 ns)                9.0 ns     10.75 ns   pclk flops in the east spine
Scan ports, shift (40.0 ns)  10.0 ns    29.75 ns   chain ends near the pins
===========================  =========  =========  ============================

Every stream port is registered next to its pin, in the two-entry port
buffers of the ingress units and the output registers of the request ports
and the spare arbiter, so a port path is one wire and at most a few gates.

13.2 Macro read path
--------------------

The macro read path is the tightest class. At the slow corner it leaves

    8.0 - 0.25 - 6.70 x 1.05 = 0.72 ns

for the X-bounding mux (0.23 ns) and the capture flop's setup (0.32 ns),
0.16 ns before clock effects. The 0.3 ns macro advance adds to that, and the
OCV of the unshared clock path, one buffer level, takes about 0.06 ns, which
leaves about 0.4 ns.

13.3 Hold
---------

The driven macro inputs need 0.3 to 1.38 ns of hold at the slow corner. With
0.05 ns of uncertainty, the 0.3 ns macro advance and a launching flop's clock
to output of about 0.35 ns, at most 0.78 ns remains to be made up, which one
delay cell (``sg13g2_dlygate4sd3_1``, 0.6 to 0.8 ns at slow) covers together
with the wire. Repair adds a second cell where the wire is short. About 1,100
such cells are budgeted in the channels. Input ports have an outside delay of
0 ns for hold, and their port flops lie within 300 ps of the mean arrival, so
a port needs at most one delay cell. Hold elsewhere needs the 0.05 ns
uncertainty and is repaired at the fast corner.

Sign-off must leave at least +0.05 ns of hold at the fast corner in every
mode, because two builds of the same content do not end alike. signoff-12
closed with +0.037 ns there. The second build of release 1.0's content, with
the same flow, constraints and RTL on a second machine of the same kind,
failed with -0.011 ns at a scan input of the release buffers
(``u_release.g_fifo[0].data_q[111]``). The two builds are identical through
global route and part at the detailed route, so the margin is their spread
of 0.048 ns, rounded up. The ECO repairs hold to a higher figure of its own,
derived in section 13.6.

13.4 Table loop and host transport
----------------------------------

The table's match-and-allocate loop is budgeted at 6 ns after synthesis, so
that its slack stays above 5% of the period once wires are placed. The host
path runs from the north-east pins through the north band and down the east
spine to the south band, about 1.5 mm. One register stage per 0.8 mm keeps
each stage under 3 ns of wire and repeaters at slow, which gives the two
spine stages of section 6.3. The APB crossing is bounded at 8 ns (section
6.2).

13.5 Signature read
-------------------

Every stage of the signature read (section 9.2) is a path of one core cycle
and has 7.75 ns at slow after the setup uncertainty. A flop's clock to
output and setup take about 0.9 ns and a 4:1 mux two gates, about 0.5 ns,
which leaves about 6.3 ns, or 1.7 mm of wire by the figure of section 13.4
(3 ns per 0.8 mm, 3.75 ns/mm). The address comes from ``bus_addr`` of the
bridge's core half and the load enable from the decode of the access on
that register bus, so both start in the east spine (section 10.2).

The clock takes part of this time. The stage registers sit behind clock
gates of their own. On the worst paths of signoff-06 at slow, with the
early and late derates, the group words capture at 1.86 to 1.87 ns, the
signature word at 2.14 ns and the read data at 2.01 ns, while the collar
launches at 2.54 ns and ``bus_addr`` at 2.49 to 2.51 ns. The collar path
therefore loses 0.69 ns to the clock and the address paths 0.35 to
0.64 ns. The group words' gate takes its enable at its own clock pin, at
1.14 ns, and needs it 0.22 ns before that edge, so the load enable loses
1.1 to 1.4 ns.

The paths of the read are listed below, each with its longest placed hop
(Manhattan distance between cell centres in the final database of
signoff-06), the wire that this hop takes at 3.75 ns/mm, and the slack of
its worst path in the sign-off timing of signoff-06 at slow. The slack is
the same in func and bist mode, because ``bist_mode`` enters the logic only
through its synchronizer.

==================================  =======  ======  =========  ===========================
Path                                Hop      Wire    Slack      Worst path (signoff-06)
==================================  =======  ======  =========  ===========================
collar to group word                1.39 mm  5.2 ns  3.145 ns   reorder slice 0 collar to
                                                                ``group_word[80]``
group word to signature word        1.01 mm  3.8 ns  3.034 ns   ``group_word[114]`` to
                                                                ``sig_word[18]``
signature word to read data         0.24 mm  0.9 ns  5.829 ns   ``sig_word[26]`` to
                                                                ``bus_rdata[26]``
address bits 3:2 to group words     1.73 mm  6.5 ns  0.135 ns   ``bus_addr[3]`` to
                                                                ``group_word[11]``
address bits 5:4 to signature word  1.34 mm  5.0 ns  -0.026 ns  ``bus_addr[4]`` to
                                                                ``sig_word[22]``
address to read data                1.47 mm  5.5 ns  0.009 ns   ``bus_addr[3]`` through the
                                                                decode of the other
                                                                registers to
                                                                ``bus_rdata[18]``
load enable to group word gate      1.31 mm  4.9 ns  0.228 ns   ``u_release.set_req``
                                                                through the write checks,
                                                                0.402 ns from
                                                                ``bus_addr[8]``
load enable to load register        1.12 mm  4.2 ns  1.441 ns   ``bus_wdata[5]`` through the
                                                                write checks to
                                                                ``signature_wait[0]``
load register to word gate          0.26 mm  1.0 ns  6.237 ns   ``signature_wait[0]``
answer to read data                 0.37 mm  1.4 ns  2.825 ns   ``signature_wait[1]`` to
                                                                ``bus_rdata[20]``
==================================  =======  ======  =========  ===========================

Synthesis merges ``u_mbist.word_load`` with ``u_regs.signature_wait[0]``,
the load register, since both register the same decode. The worst
load-enable paths start at the release unit's bitmap set request and at the
write data, which reach the decode only through the checks of writes. A
read does not use those checks, but the paths are timed as they stand.

The three data stages fit with 3.0 ns or more, although the worst collar
flop drives 451 fF with 2.05 ns of clock to output. The address and
load-enable paths keep the distance that the combinational read had, from
the spine to channel 2 and the north band. The address path to the
signature word misses by 0.026 ns and is one of the 18 setup misses of
signoff-06. Its last mux gate, an ``sg13g2_nand2_1`` in channel 2, drives
the 0.3 mm to ``sig_word[22]`` in the north band in 1.9 ns. By the wire
figure alone the 1.73 mm hop to the group words would not fit either, and
its buffered route leaves 0.135 ns. These paths are timed in one cycle
although ``bus_addr`` is held for the whole access, because no exception is
declared for them. The read data now meet timing (0.009 ns, against
-1.702 ns in signoff-05), but the read is not shown to fit until the
address path to the signature word passes.

13.6 Closure margins
--------------------

Sign-off must also leave at least +0.02 ns of setup at the slow corner in
every mode, the setup spread of the same two builds. The ECO works on its
own timing, which reads above sign-off's, so its margins exceed sign-off's
by the difference that signoff-12 showed endpoint by endpoint. The ECO's
extraction after its last route reads the worst endpoints as sign-off does
(setup +0.050 ns at the same clock gate enable, hold +0.040 ns against
+0.037 ns at the same bitmap macro input). Over the endpoints that sign-off
finds within 0.1 ns, it reads up to 0.075 ns more setup, at SRAM read paths
of stripe bank 0, and up to 0.056 ns more hold, at scan inputs of the
release and host buffers. In the paths compared, the difference lies in
clock nets that carry the name of an instance (``clock_split_*``,
``clock_spread_*``, ``clock_advance_*``), whose wires the ECO's timing does
not read back from its extraction. The final database renames these nets
for sign-off, and the ECO now renames them before it extracts as well. The
margins below keep the difference measured on signoff-12 until a build with
the renaming measures it again.

The hold repair also estimates the nets that it makes from their places. In
the second and third ECO rounds of signoff-12 it ended at +0.100 ns, and the
extraction after the route read +0.047 and +0.040 ns. The setup sizing
ended the third round at +0.056 ns, and the extraction read +0.050 ns. The
margins are derived below, with each sum rounded up.

======================================================  ==========  ==========
Term                                                    Setup,      Hold,
                                                        slow        fast
======================================================  ==========  ==========
Worst slack, signoff-12                                 +0.050 ns   +0.037 ns
Worst slack, second build of release 1.0's content      +0.069 ns   -0.011 ns
Sign-off margin                                         0.02 ns     0.05 ns
ECO extraction over sign-off, endpoints within 0.1 ns   0.075 ns    0.056 ns
Target on the ECO's extraction after its route          0.10 ns     0.11 ns
Repair estimate above that extraction                   0.006 ns    0.060 ns
ECO repair margin                                       0.11 ns     0.17 ns
======================================================  ==========  ==========

The repair margins are the flow's ``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN``. A release build must meet both sign-off margins in every
mode, and the project's own margin check reads them from the sign-off report.

The paths that only shift uses (the SRAM bypass muxes, the scan links and the
inputs of the synchronizers) are absent from the flow's constraints, which
hold ``test_mode`` and ``test_se`` at 0. Each ECO round times them in shift
mode on its extraction, where no repair estimate applies, and puts delay
cells on those pins until they reach the hold target on that extraction,
0.11 ns (``ECO_SHIFT_HOLD_MARGIN``).

In shift the APB inputs are timed against ``clk`` at its mean arrival, and
the bridge's request registers take ``clk`` through the test clock mux and
the bridge's hold gate, about 0.3 ns later. Their port feeds the D pin
directly, so these paths have no shift-only pin, and the function repair
times them against ``pclk``. A fifth ECO round, after the four above, also
puts delay cells on the D pins of these registers. The functional path from
the same port keeps the APB budget of 9 ns of the 20 ns ``pclk`` period. A
delay cell (``sg13g2_dlygate4sd3_1``) takes 0.54 to 0.71 ns at slow on a light
load by its Liberty tables, so the four that a pin may get add under 3 ns.


14 Protocol models
===============================================================================

The ordering of the table, release and host paths is model-checked with
Murphi (``rumur``, C built with ``-O2 -mcx16``) by ``make model``, outside CI.
Each model is run at the smallest size at which requests collide, and each
run must finish within five minutes. ``make model-mutant`` runs faulty
variants, each of which must give a counterexample.

The message model covers the streams, the drive port logic of section 2,
host writes, windows, a core reset and a BIST entry. Any message that a
state does not expect (an orphan source sector, a peer for an idle or reused
slot, a last peer for an entry that is not waiting, an answer after the
drain) is an error. The pipeline model follows the table, the rebuild unit,
the release unit, the spare arbiter and the host transport cycle by cycle,
with the same-cycle order of "Troutdale-DCE Interface", section "Host write
against a table entry", and with no stall or bypass beyond this
specification. Both check slot ownership, the data that ends on the spare
(with ghost LBAs and version numbers), the order of spare writes for each
LBA, deadlock and progress. The runs are listed below.

==============  ==========================================  ========  =======
Run             Size                                        States    Time
==============  ==========================================  ========  =======
messages        2 entries, windows of 2 and 1 sectors, 1    978,708   19 s
                reorder and 1 stripe slot, 2 peers, 2 host
                writes, 1 reset, 1 BIST entry
messages-deep   3 entries, one window of 3 sectors          3.08 M    78 s
pipeline        2 entries, 2 LBAs, 1 reorder and 1 stripe   41,666    16 s
                slot, 2 peers, 2 host writes
pipeline-deep   3 entries, 3 LBAs                           321,290   162 s
==============  ==========================================  ========  =======

The message model leaves out the bitmap, chunk bits, counters, beats, guards,
framing, the stripe bank's port conflict, MIRROR at 0 and APB. The pipeline
model leaves out beats (a sector is a first and a last event), guards,
framing, chunk bits, the port conflict, resets, BIST, window changes and the
beat credits, and holds ``rreq_ready`` at 1.

What the models found is listed in "Troutdale-DCE Design Review" (rows L7
and M1 to M3), each with the bench run that repeats its counterexample. The
firmware rule of section 7.1, that the clone restarts from the first window
after a core reset, was decided while the models were written.


15 Verification
===============================================================================

The self-checking testbench is written from this specification and
"Troutdale-DCE Interface" and checks each spare sector against the
reference model, by LBA, order, data, tuple and ``spw_err``. Its runs
(``test=workload``, ``rebuild``, ``framing``, ``host``, ``window``,
``reset``, ``bist``, ``regs``, ``random`` and ``latency``) are mapped to
the cases they cover in "Troutdale-DCE Design Review".

The latency run lets one sector in at a time, with the spare stream idle,
and holds each direct sector to the seven stages of section 5.1 and each
rebuilt sector, from its last peer's last beat, to those stages plus the
accumulate and completion stages of section 5.2 (11 cycles).

The workload run prints the figures that the sign-off holds to this
specification: ``direct_cycles_per_sector`` (at most 33.0) and
``direct_latency_cycles`` (at most 8) from phase 1, with the spare always
ready and the latency measured as in section 5.1, and ``peak_start_ns`` and
``peak_end_ns``, the power window of phase 2. Some runs use a pclk period of
20.13 or 20.17 ns to sweep the phase between the clocks.

Coverage is counted over all runs together. They reach every line and every
branch of the RTL except the four cases excluded below, 1,392 lines and 551
branches in all, in the coverage check of signoff-06. That run was built
at commit ``4e8b095``, whose RTL and testbench are those of ``5d665f7``.
The window run clones the two chunks on either side of the boundary between
the bitmap macros (chunks 32,767 and 32,768, after 32,767 preset chunks), so
that the sweep reads chunk bits from both macros and the release sets them
in both. The framing run repeats the host framing
errors with ``spw_ready`` at 20%, so that the zero padding of an early sector
waits for space in the host beat buffer.

The branches that no run reaches are excluded in ``signoff/dce.toml``, each
with its reason. They are listed below.

==================  ==========================  ===============================
Module              Branch                      Reason
==================  ==========================  ===============================
``dce_reset_sync``  reset bypass                selected only by ``test_mode``,
                                                which every run holds at 0, as
                                                in function and BIST
``dce_sram_1p``     write data taken by the     X-bounding of section 9.1,
                    capture flop                selected only by ``test_mode``
``dce_sram_2p``     as ``dce_sram_1p``          as ``dce_sram_1p``
``dce_release``     head age held at its        reached after 2^32 - 1 cycles
                    maximum                     with one entry at the head,
                                                over 34 s at 125 MHz
``dce_sweep``       start or window load in     needs ``CLONE`` cleared and a
                    the cycle a bitmap read     second register write within
                    returns                     the 4 cycles of the read, and
                                                the APB crossing spaces
                                                register writes at least 20
                                                core cycles apart
==================  ==========================  ===============================

Scan shift is checked on the netlist by ``make check-scan``, with
``test_mode`` at 1 and both resets high. Scan capture is not simulated, so no
simulation checks the X-bounding of the capture flops.

The project's own checks cover what the sign-off command does not measure.
They are listed below.

===========================  ====================================================
Target                       Check
===========================  ====================================================
``make check-scan``          a pattern shifted through each of the 8 chains of the
                             netlist
``make check-four-state``    no control output unknown after reset (Icarus)
``make check-clock``         insertion at most 3.0 ns at slow, skew at most 0.6 ns
                             at every corner, over register and macro clock pins
``make check-em``            supply wires and vias within 60% of the LEF DC limit
                             at the currents of the IR run
``make check-trunk``         clock trunk nets at twice minimum width
``make check-margins``       sign-off's worst setup at slow and hold at fast, in
                             every mode, against the margins of section 13.6
``make test-crc``            CRC-16 check value and random beats against a
                             byte-serial reference
``make test-primitive``      both signature polynomials primitive
``make test-bist-fault``     March C- with injected faults sets exactly the faulty
                             macro's fail bit
``make test-apb``            register map, and each reset alone at sweeping phases
``make model``               the protocol models of section 14
===========================  ====================================================

15.1 RTL freeze
---------------

The RTL was first frozen at commit ``2d40cf5``, once the first full pass
through the back end had been made on it. One change followed, with its
reason in the commit: ``5c4e1d1`` issues a rebuilt sector's first stripe
bank read in the cycle of its grant, as a direct sector's reorder read is,
after ``test=latency`` measured 12 cycles against the 11 of section 5.2.
``5d665f7`` registers the BIST signature read in two stages (section 9.2),
after signoff-05, the sign-off of the release build of ``5c4e1d1``, missed
setup by 1.702 ns at slow in func and bist mode on the combinational
signature mux between ``bus_addr`` and ``bus_rdata`` (``bus_addr[3]`` to
``bus_rdata[18]``). In signoff-06, the first sign-off of ``5d665f7``, the
read data have 0.009 ns of slack at slow in both modes, the group words
0.135 ns and the signature word -0.026 ns (section 13.5). The RTL is frozen
at ``5d665f7``. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.
