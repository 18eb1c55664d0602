===============================================================================
Troutdale-DCE Design Review
===============================================================================

The plan of the Troutdale-DCE clone and rebuild engine was reviewed against
its requirements before design work began, by working concrete cases through
it step by step and recomputing its budgets. Later changes to the
architecture, and the faults that the protocol models found, were reviewed in
the same way. Every fault below has been fixed in "Troutdale-DCE
Specification" and "Troutdale-DCE Interface", or has a stated reason for no
fix. Where the RTL does not yet follow the fix, the row says so.

1 Findings
===============================================================================

The findings are listed below, each with the test or sign-off run that covers
it. Bench runs are named by their plusargs. A run marked planned does not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - A drive larger than 256 MB is cloned one window at a time. A host
       write to an LBA of a finished window, or one made while the clone was
       paused, was dropped, and the spare kept the old data without an error.
     - high
     - MIRROR is a control bit of its own. While it is 1 every host write goes
       to the spare, and only writes inside the window are checked against the
       table.
     - ``test=host`` (MIRROR 0 and 1, an earlier window, a pause)
   * - R2
     - A host write made an entry stale while its source read was still
       outstanding. The entry retired, its index was reused, and the old
       sector then arrived and was matched by order to the younger entry, so
       it reached the spare under a wrong LBA.
     - high
     - A stale entry retires only after its source sector has arrived and, if
       the sector failed and its rebuild was requested, after its last peer.
     - ``test=host`` (hits on entries whose reads are outstanding, slow
       drive); model runs messages and pipeline, mutant
       stale-before-source
   * - R3
     - RAID 5 with four peers of Type 1 protection. The XOR of four equal
       reference tags is 0, so every rebuilt sector left with a reference tag
       of 0.
     - high
     - A rebuilt sector leaves with its reference tag set to the low 32 bits
       of its LBA and its application tag set to REBUILD_APP_TAG. The guard
       stays the XOR, which is correct because the CRC is linear.
     - ``test=rebuild`` (2, 4, 5 and 15 peers, reference tag across the
       32-bit carry, whole tuple checked)
   * - R4
     - The head entry was read ahead and offered while ``spw_ready`` was low,
       and a host write to its LBA hit in that time. Either an offered sector
       had to be withdrawn, or the old data followed the host data when the
       host was granted first.
     - medium
     - No sector is read before its grant. The head entry requests the spare
       stream while it is ready and not stale, and retires in the cycle of its
       grant. A hit before the grant withdraws the request, and ``spw_valid``
       holds to the last beat once a sector is offered.
     - ``test=host`` (a host write to the head's LBA in every cycle up to
       its grant, ``spw_ready`` low); model mutants hit-keeps-offer and
       host-request-early
   * - R5
     - The head failed, fifteen good sectors filled the reorder queue and
       ``src_ready`` fell. A drive port logic that served the rebuild request
       behind the blocked source reads never sent the peers.
     - medium
     - Interface rule: the drive port logic serves ``rreq_`` and ``peer_``
       whatever the state of ``src_``.
     - ``test=rebuild`` (reorder queue full behind a failed head, source
       stream blocked); model run messages-deep, mutant
       rebuild-behind-source
   * - R6
     - A source sector ended with ``src_last`` at beat 20 and was dropped. The
       next sector was taken as its answer and the rest of the window was
       written one LBA low. A short peer left its slot short of its count and
       the head stuck until reset.
     - high
     - The engine counts beats. A framing error on ``src_`` completes the
       oldest request as failed, and one on ``peer_`` counts as a peer with
       error status. The beat counter restarts after every ``_last``.
     - ``test=framing`` (short and long sectors on ``src_``, ``peer_`` and
       ``host_``)
   * - R7
     - ``rst_n`` asserted after a sector's first beat had left with
       ``spw_ready`` low. Its chunk bit was already set, so after the reset
       the sweep skipped a chunk that was never written in full. Answers to
       requests made before the reset arrived after it and were paired with
       new entries.
     - high
     - The chunk bit and DONE are set only after the ``spw_last`` of the
       chunk's last sector is accepted. Interface rule: no answer is delivered
       after ``rst_n`` to a request made before it. A core reset aborts the
       clone.
     - ``test=reset`` (core reset in a spare sector and in traffic, a
       transfer in the first cycle after it)
   * - R8
     - ``presetn`` alone after an odd number of accesses flipped the request
       toggle, and the core repeated a write-1-to-clear of IRQ_STATUS, losing
       an interrupt. With a four-phase handshake a late acknowledge completed
       the first access after the reset with old data.
     - high
     - Each reset is synchronized into the other domain and resets that
       domain's half of the bridge. After either reset ``apb_ready`` stays low
       until request and acknowledge are both low.
     - ``test=reset`` (APB reset alone after odd and even access counts,
       core reset in an access, an access in the first cycle after each);
       ``make test-apb`` (60 cuts by each reset at sweeping clock phases,
       no access lost, repeated or created)
   * - R9
     - ``bist_mode`` rose at beat 10 of a spare sector and beat 12 of a source
       sector. The spare side waited for a ``spw_last`` that never came, and
       beat 13 was later taken as a first beat. Separately, the macro switches
       to BIST_CLK under BIST_EN while its Liberty times DOUT from CLK.
     - medium
     - ``bist_mode`` takes effect only with every stream between sectors, and
       then discards the clone state with a sticky status bit. BIST_START is
       refused outside BIST mode. CLK and BIST_CLK are one net in each
       wrapper.
     - ``test=bist`` (``bist_mode`` raised in a sector on each stream);
       sign-off timing in bist mode
   * - R10
     - Macro read path at the slow corner: 8.0 - 0.25 - 6.70 x 1.05 = 0.72 ns,
       less 0.23 ns for the X-bounding mux and 0.32 ns for the flop's setup,
       left 0.16 ns. The OCV of unshared clock paths, about 0.24 ns with the
       macros on a tree of their own, made it -0.08 ns.
     - medium
     - Each macro's clock pins are taken one buffer level, about 0.3 ns,
       ahead of its capture flops' leaves, so only one buffer level is
       unshared.
     - sign-off setup at the slow corner, macro read path class
   * - R11
     - The plan read the macro input setup as 0.31 to 1.05 ns. Those pins have
       negative setup but 0.3 to 1.38 ns of hold at the slow corner, so a
       driven input clocked with its macro missed hold by about 0.7 ns and
       needed about 2,200 unplanned delay cells.
     - medium
     - Figures corrected. With the macro advance, one delay cell per driven
       input is enough, about 1,100 cells budgeted in the channels. Unused
       inputs are tied.
     - sign-off hold at the slow and fast corners; cell count after repair
   * - R12
     - Skew counted at clock-gate pins spent about 0.3 ns of the 0.6 ns on the
       gates' own delay and left no room for the macro advance. A gate loaded
       directly with its flops was near the 150 ps clock slew limit.
     - medium
     - Skew is measured at register and macro clock pins only, 0.3 ns among
       registers and about 0.3 ns of planned macro advance. Gates sit at the
       root of their group with the tree buffered below.
     - ``make check-clock`` (insertion at slow, skew at every corner, gates
       left out); sign-off clock slew
   * - R13
     - One peer stream keeps only one stripe bank busy in a cycle, so the
       peak window drew about 59 mW of macro power at typical, against about
       137 mW with every macro active. A grid sized on the window gave 19 mV
       of drop, but 31 mV (2.6%) at the required basis.
     - medium
     - Sign-off adds macro power to bring every macro to a read and a write
       every cycle. The straps are sized for that ("Troutdale-DCE
       Specification", section "Power grid").
     - sign-off IR drop at the peak window with the added macro power;
       ``make check-em`` on the same currents
   * - L1
     - The last chunk of a window was skipped by the bitmap, or its last
       sector was made stale by a host write. No ``spw_last`` of an eighth
       sector was ever accepted for it, so DONE was never set.
     - high
     - DONE is set when the sweep has passed the last chunk, the table is
       empty and no clone sector is on the spare stream, however the last
       chunk ended. A window of 0 chunks is DONE at once.
     - ``test=window`` (last chunk skipped, last sector stale, empty
       window)
   * - L2
     - After a BIST run, answers to source and rebuild requests made before
       ``bist_mode`` rose arrived and were matched to entries of the next
       clone.
     - high
     - On a rising ``bist_mode`` the engine stops issuing requests and keeps
       accepting ``src_`` and ``peer_`` until every request has been answered,
       and only then discards the clone state.
     - ``test=bist`` (``bist_mode`` raised with source and rebuild requests
       outstanding, clone after BIST)
   * - L3
     - A host write was converted to a window offset with the old window
       registers and was still in transport when a new window started. It
       matched a new entry with the same offset at another LBA and made it
       stale, so that sector of the next window was never written.
     - high
     - The window registers are writable only while idle, and after a start
       the sweep allocates its first entry only when the host transport holds
       no write converted before the start.
     - ``test=window`` (window change while host writes wait); model
       mutant old-window-check
   * - L4
     - A host sector arrived with a bad guard, and no outcome was defined: it
       could be written as good, dropped, or leave the table entry unmarked.
     - medium
     - The sector is checked against the table as any host write and is sent
       to the spare with ``spw_err`` set on its last beat. ERR_HOST_GUARD is
       set. The drive port logic records the LBA as unreadable.
     - ``test=framing`` (host framing and bad guard)
   * - L5
     - Scan capture (``test_mode`` 1, ``test_se`` 0) was timed in no mode:
       the func and bist SDCs hold ``test_mode`` at 0, and the shift SDC held
       ``test_se`` at 1.
     - medium
     - The shift SDC leaves ``test_se`` free, so capture paths are timed
       there at the 40 ns scan clock together with the shift paths.
     - sign-off timing in shift mode; ``make check-scan`` (a pattern
       shifted through every chain of the netlist)
   * - L6
     - The eighth sector of a chunk was retired stale while the seventh was
       still on the spare stream. The chunk bit was set at once, and a core
       reset before the seventh's ``spw_last`` left a chunk marked done that
       was never written in full.
     - high
     - A chunk bit is set only when no earlier clone sector is still on the
       spare stream, so a stale eighth sector waits for the ``spw_last`` of
       the sector before it.
     - planned: bench core reset during the spare sector before a stale
       eighth sector
   * - L7
     - Found by the message model. A host sector accepted before a core
       reset, but not yet on the spare, was lost. For an LBA of an earlier
       window the spare kept old data, because only the current window is
       cloned again.
     - medium
     - No fix in the engine, since a reset must stop every stream at once.
       Firmware starts the clone of the drive again from its first window
       after a core reset or a BIST run, with MIRROR at 1 throughout. The
       BIST drain itself sends every host sector already accepted.
     - model mutant reset-resumes-window; planned: bench core reset with a
       host sector in flight and a re-clone from the first window
   * - L8
     - ``bist_mode`` rose while CLONE was 1. The drain discarded the engine's
       state but left CTRL.CLONE set, so the engine stayed busy, BIST_START
       was refused, and the sweep started the window again when
       ``bist_mode`` fell.
     - medium
     - The drain clears CLONE together with the clone state, and CLONE
       stays 0 while the engine is held for BIST.
     - ``test=bist`` (``bist_mode`` raised while the clone runs, BIST
       started without clearing CLONE)
   * - M1
     - Found by the message model. ``bist_mode`` rose with fifteen good
       sectors holding every reorder slot and source reads outstanding. The
       release unit was halted and freed no slot, the next source sector
       waited for a slot, and the drain never ended, so BIST_READY never
       rose.
     - high
     - During the drain a source sector that finds no free reorder slot is
       accepted and dropped, since its entry is about to be discarded.
     - model mutant drain-needs-slot; planned: bench run raising
       ``bist_mode`` with the reorder queue full and reads outstanding
   * - M2
     - Found while the message model was written. During the drain the
       arbiter kept the release unit's round-robin turn, so a host sector
       already accepted was never granted and the drain never ended.
     - medium
     - While the release unit is halted the arbiter grants every host
       request. The arbiter picks the host whenever the release unit does
       not request.
     - ``test=bist`` (``bist_mode`` raised in a host sector)
   * - M3
     - Checked by the pipeline model. A stale entry retiring in the cycle
       in which a read-out ends would free two slots in one cycle through a
       single release port, and one slot would be lost.
     - medium
     - A stale entry retires only in a cycle in which the release unit frees
       no slot.
     - model mutant two-frees; planned: bench stale retire in the cycle a
       stripe read-out ends, then sixteen more sectors with spare stalls

2 Results for R1 to R13
===============================================================================

The results below are those of signoff-05 in the run records, the full
sign-off run of ``make signoff`` on the frozen RTL (commit ``5c4e1d1``,
built at ``53469f5``), and of the own checks on the same layout. The bench
runs named here, ``test=latency`` among them, passed there on the RTL and,
under ``gatesim``, on the synthesised and the final netlist. The protocol
models were not run again for this table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - No.
     - Test or run
     - Result
   * - R1
     - ``test=host``
     - pass (bench, gatesim)
   * - R2
     - ``test=host``; model runs and mutant stale-before-source
     - pass (bench, gatesim); models and mutant as last run with
       ``make model`` and ``make model-mutant`` (commit 2162968)
   * - R3
     - ``test=rebuild``
     - pass (bench, gatesim)
   * - R4
     - ``test=host``; model mutants hit-keeps-offer, host-request-early
     - pass (bench, gatesim); model mutants caught when last run (commit
       2162968)
   * - R5
     - ``test=rebuild``; model run messages-deep, mutant rebuild-behind-source
     - pass (bench, gatesim); model mutant caught when last run (commit
       2162968)
   * - R6
     - ``test=framing``
     - pass (bench, gatesim)
   * - R7
     - ``test=reset``
     - pass (bench, gatesim)
   * - R8
     - ``test=reset``; ``make test-apb``
     - pass (bench, gatesim; ``make test-apb`` in CI)
   * - R9
     - ``test=bist``; sign-off timing in bist mode
     - bench and gatesim pass; timing in bist mode misses setup by
       -1.702 ns at slow in signoff-05 (the register read decode, as in
       func); bist hold passes. Listed in ``signoff/pending``
   * - R10
     - sign-off setup at slow, macro read path class
     - the macro read paths pass: the worst, ``u_bitmap.g_macro[0]``'s
       A_DOUT[34] to its capture flop, has +0.117 ns at slow in func in
       signoff-05 (sign-off's endpoint table). Setup misses elsewhere by
       -1.702 ns (29 endpoints: 12 at ``u_regs.bus_rdata``, 16 at
       ``u_peer_ingress.crc``, one clock gate enable), listed in
       ``signoff/pending``
   * - R11
     - sign-off hold at slow and fast; cell count after repair
     - func and bist hold pass in signoff-05; shift misses by -0.324 ns at
       slow (5 endpoints) and -0.234 ns at fast (85), at the APB bridge's
       request synchronizer. The ECO added 32 hold buffers on the routed
       database (runs/backend-12-release-build.rst); the flow's hold buffers
       before it were not counted. Listed in ``signoff/pending``
   * - R12
     - ``make check-clock``; sign-off clock slew
     - miss: clk skew 1.081 ns at slow and 0.679 ns at typical in
       signoff-05 (0.495 ns at fast passes), insertion 3.103 ns against
       3.0; pclk passes; clock pin slew 816 ps at typical on 94 pins.
       Listed in ``signoff/pending``
   * - R13
     - sign-off IR drop at the peak window with the added macro power;
       ``make check-em``
     - miss: drop 1.649% on VSS against 1.6% in signoff-05 (VDD passes);
       EM over on the Metal1 rails (1.691 and 1.187 of the limit) and one
       Metal5 VSS segment (2.777). Listed in ``signoff/pending``
