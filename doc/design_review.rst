===============================================================================
Troutdale-DCE Design Review
===============================================================================

The plan of the Troutdale-DCE clone and rebuild engine was reviewed against
its requirements before design work began, by working concrete cases through
it step by step and recomputing its budgets. Later changes to the
architecture, and the faults that the protocol models found, were reviewed in
the same way. Every fault below has been fixed in "Troutdale-DCE
Specification" and "Troutdale-DCE Interface", or has a stated reason for no
fix. The findings of section 3 were raised as proposals, and section 3.3
gives what was done with each. Where the RTL does not yet follow the fix,
the row says so.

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
     - The window registers are writable only while no clone work is in
       flight, and after a start the sweep allocates its first entry only
       when the host transport holds no write converted before the start.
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
       accepted and dropped, and completes its entry as a failed read, so
       that the entry is rebuilt if ``bist_mode`` falls before the drain
       ends.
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

3 Two-stage signature read
===============================================================================

Commit ``5d665f7`` gathers the BIST signatures in two register stages. One
registered 4:1 mux per group of collars and a registered 32-bit signature word
are loaded by a read of BIST_SIG, and the register file answers that read two
core cycles later than any other register while the APB bridge holds the
access. The change was made for a setup miss of 1.702 ns at the slow corner on
the combinational signature mux between ``bus_addr`` and ``bus_rdata``. This
review was made from the requirements, "Troutdale-DCE Specification" and
"Troutdale-DCE Interface" alone. The RTL, the testbench, the flow and the run
records were not read. Sections cited without a title are those of
"Troutdale-DCE Specification".

3.1 Areas without a fault
-------------------------

No fault was found in the APB protocol. The two extra cycles are wait states
with ``apb_ready`` low, which the protocol allows and the interface declares.
Two core cycles are 16 ns, less than one 20 ns pclk period, so the
acknowledge reaches its synchronizer at most one pclk edge later, and the
figure of section 6.2 (up to one more pclk cycle) holds. The requirements
state no APB latency.

No fault was found in the register map or the read semantics. BIST_SIG words 0
to 15 lie at 0x080 to 0x0BC, so address bits 3:2 select the word of a group
and bits 5:4 the group, and the four groups match the macro numbering of
"Troutdale-DCE Interface", section "Access rules". The group words are loaded
at the edge that ends the access cycle, the same edge at which any other
register is read, so the value returned is that of the access cycle. The
answer at the third edge agrees in sections 6.2 and 9.2 and in sections 3.1
and 4.4 of the interface. The bridge makes one access at a time, so no other
access, BIST_START included, can fall inside the two extra cycles.

The BIST sequence and its run time are not changed. The stages are loaded
only by a read and do not touch the March elements, the drain, the compare or
the path to the fail bits. Row S6 below predates the change.

No functional fault was found in reset behaviour. A core reset inside the two
extra cycles completes the access with ``apb_slverr`` by section 7.1, and the
internal reset lasts at least two core edges, as long as the stage pipeline.
A ``presetn`` alone discards the response by section 7.2, and no new access
can be made within the two cycles, because ``presetn`` releases through two
pclk edges. The missing tests are row S2.

No fault was found in test access. The new flops take their data from the
collar signature registers and the register bus, which are scan flops, so no
unknown value reaches a chain in capture, and in shift mode the APB domain
runs on ``clk``, so the paths from the held address are timed as same-clock
paths at 40 ns. The flop count is row S4.

The latency and throughput figures of the requirements are not affected. The
change touches no stream, table, guard or release path, so the 8-cycle bound,
one sector per 33 cycles, the one-cycle table loop and the 128-bit guard check
stand as before.

3.2 Findings
------------

The findings are listed below as raised, with the fixes proposed against
the specification as read. Section 3.3 gives their status.

.. list-table::
   :header-rows: 1
   :widths: 5 50 8 37

   * - No.
     - Finding
     - Severity
     - Proposed fix
   * - S1
     - Section 9.2 states only that every path of the read is register to
       register, and sections 10.2 and 13 give the stages no place and no
       budget, although the requirements ask for the main margins to be
       derived. By the one wire figure of the specification (section 13.4,
       under 3 ns per 0.8 mm at slow), the hop between the stripe bank 0
       collars and the east spine, 1.45 to 2.14 mm by section 10.2, takes 5.5
       to 8.0 ns before any vertical run, against about 7.1 ns left after
       uncertainty, clock to output and setup. The address bits and load
       enable travel the same distance to the group words, in bist mode too.
       The old path of about 9.4 ns would fit in two halves, but the split
       depends on a placement that is not stated, so the documents do not
       show that the 1.702 ns miss is closed.
     - medium
     - Place the group words and the signature word in section 10.2 and give
       each stage, the address and load enable paths included, a budget in
       section 13 at slow in func and bist mode. Add a stage if a hop does not
       fit, with the answer time updated. State that the stages take their
       address from a core-domain register, or list those paths under the 8 ns
       crossing bound and the CDC check. State that the two-cycle exception of
       section 9.2 ends at the fail bits only, so that it cannot cover the
       group words.
   * - S2
     - "Troutdale-DCE Interface", sections 3.1 and 4.4, state that a BIST_SIG
       read is answered exactly three core cycles after it is made and returns
       the signatures of its access cycle. Section 15 names no run that checks
       either, nor a core or APB reset inside those cycles. A read after a
       run, when the signatures are static, also passes with the group words
       loaded one or two edges late. The requirements ask for each reset alone
       in mid-traffic, an access in the first cycle after it, and a BIST pass
       by simulation on the final netlist, which now reads through the stages.
     - medium
     - Add to ``test=bist`` reads of every BIST_SIG word during a run and
       after it, compared with the reference model's signature of the access
       cycle, with the answer edge checked. Add to ``test=reset`` a
       ``rst_n`` and a ``presetn`` inside the two extra cycles, each followed
       by an access in the first cycle after it. Add mutants that load the
       group words one edge late and that swap address bits 3:2 and 5:4, and
       run ``test=bist`` on the final netlist.
   * - S3
     - "Troutdale-DCE Interface", section 3.1, answers reads of BIST_SIG
       after three core cycles and an unaligned address with ``apb_slverr``
       and read data 0, but does not say when an unaligned read inside 0x080
       to 0x0BF is answered, nor whether it loads the stages. If the error is
       answered after one cycle while the stages run, a second response two
       cycles later could change the held read data of an error access. The
       interface must be complete enough to verify from.
     - low
     - State that only an aligned read of 0x080 to 0x0BC loads the stages and
       is answered after three cycles, and that an unaligned read in that
       range is answered after one cycle with ``apb_slverr`` and read data 0.
   * - S4
     - Section 9.1 gives 8,376 flops, 1,047 per chain and a 42 us load, and
       section 10.1 gives 41,082 cells, 8,382 flops and 0.827 mm2 for the
       frozen RTL, which section 15.1 now places at ``5d665f7``. The change
       adds at least 160 flops (four 32-bit group words and the signature
       word), the two flop counts already differ by 6, and neither names its
       run. The coverage figure of section 15 is given at commit ``b83804a``,
       and nothing shows that this commit contains ``5d665f7``. The
       requirements ask documents to say what was run.
     - low
     - Restate the flop, cell and area figures and the chain length from a
       synthesis of ``5d665f7`` with its run named (about 8,540 flops, 1,068
       per chain and 42.7 us per load if nothing else changed). Repeat the
       coverage run on ``5d665f7``, or state that ``b83804a`` holds the same
       RTL.
   * - S5
     - Section 15.1 gives the 1.702 ns miss as that of "the release build's
       sign-off" without naming the run, and gives no slack of the read paths
       after the change in func or bist mode. The documents cannot show
       whether ``5d665f7`` met its purpose.
     - low
     - Name the sign-off run that gave the miss, and add the slack of the
       read paths after the change with its run, or state that no run after
       the change exists yet.
   * - S6
     - Older than the change. Section 8.3 states that DONE rises 5,132 core
       cycles after the start, but its parts (one clear cycle, 5,120 March
       operations, 8 drain cycles, one compare and one report cycle) add to
       5,131. The bench needs the exact figure.
     - low
     - Name the edges at which the count starts and ends (for example with
       the access cycle of BIST_START counted as the first), or correct the
       figure to 5,131.

The two-stage read keeps the read semantics, the APB protocol and every figure
of the requirements, but its timing budget and its tests are not yet specified
(S1 and S2), and the other findings are of low severity.

3.3 Status
----------

The status of the findings after the revision of "Troutdale-DCE
Specification" and "Troutdale-DCE Interface" and of the testbench is
listed below. Figures come from signoff-06, the sign-off of the build at
``4e8b095``, whose RTL is that of ``5d665f7``.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - No.
     - Status
   * - S1
     - Partly fixed. Section 10.2 gives the placed positions of the collar
       signatures, the four group words, the signature word, their clock
       gates, the read data and ``bus_addr``. Section 13.5 gives every path
       of the read, the address and load-enable paths included, with its
       longest hop, the wire that the hop takes by section 13.4 and its slack
       at slow in func and bist mode. Section 9.2 states that the stages take
       their address from ``bus_addr``, a core-domain register, so those
       paths are no crossing, and that the two-cycle exception runs only from
       the 512 collar signature flops to the 14 fail bits. Open: the address
       path to the signature word misses by 0.026 ns in signoff-06
       (``bus_addr[4]`` to ``sig_word[22]``), and no stage has been added.
   * - S2
     - Fixed in the testbench. ``test=bist`` checks 218 BIST_SIG reads, 146
       of them during March runs, against the bench's own signature model
       at the access cycle, and the answer edge with pclk stretched round
       each timed access. ``test=reset`` cuts a read with ``presetn`` and
       with ``rst_n`` in each of its two extra cycles, and checks the first
       access after each release. ``make test-bist-read-negative`` builds
       six broken copies of the RTL (group words one edge late, with and
       without the answer kept, the whole read one edge late, address bits
       3:2 and 5:4 swapped, the answer one cycle early or late), and each
       fails its check. Three of them passed the bench before. The
       sign-off command's own mutants were not changed, and ``test=bist``
       on the final netlist is run by its gatesim check.
   * - S3
     - Fixed in "Troutdale-DCE Interface", section 3.1, as the RTL
       behaves. Only an aligned read of 0x080 to 0x0BC loads the stages and
       is answered after three cycles. An unaligned read in 0x080 to 0x0BF is answered once,
       after one cycle, with ``apb_slverr`` and read data 0, and loads
       nothing.
   * - S4
     - Fixed. Sections 9.1 and 10.1 give the synthesis of ``5d665f7`` in
       signoff-06: 41,401 cells, 8,544 flops and 0.839 mm2 (53.1% of the
       fixed core), 1,068 flops per chain and 42.7 us per load. The scan
       shift check of signoff-06 found 8 chains of 1,068. Section 15 gives
       the coverage check of signoff-06 (1,392 lines and 551 branches).
       ``b83804a`` does not contain ``5d665f7``, so its figure is no longer
       quoted.
   * - S5
     - Fixed in section 15.1. The 1.702 ns miss was that of signoff-05 on
       ``5c4e1d1``. In signoff-06 the read data have 0.009 ns of slack at
       slow in func and bist mode, the group words 0.135 ns and the
       signature word -0.026 ns (section 13.5).
   * - S6
     - Fixed in section 8.3. The count starts at the edge that ends the
       access cycle of the BIST_START write (edge 0), and DONE rises at edge
       5,132, as the RTL gives. The parts now include the start cycle in
       which the sequencer leaves idle: 1 + 1 + 5,120 + 8 + 1 + 1 = 5,132.
       The testbench of signoff-06 checks no exact count.

4 Clock tree structure
===============================================================================

Section 12 of "Troutdale-DCE Specification" gives the clock tree a new
structure. An H-tree of equal paths runs from the clock pin to one tap in each
tile of 180.4 x 240.5 um, every clock gate is copied into each tile that holds
its registers, every root is padded to the mean of the latest root, and each
SRAM is clocked 0.3 ns ahead of its capture flops. This review was made from
the requirements and that specification alone, section 12 together with the
memories, test, floorplan, power grid and timing budgets of sections 4, 9,
10, 11 and 13, and the earlier findings of this document. The flow scripts
and run records were not read. Sections cited
without a title are those of "Troutdale-DCE Specification", and positions are
in um from the lower-left corner of the core unless the die is named. Loads
that the specification does not give are estimates and are marked so. They
are about 0.2 fF/um and 0.3 ohm/um at slow for double-width Metal4 and Metal5,
and 8.5 fF for a buf_8 input, half the 17 fF of a buf_16 in section 11.3.

The findings are listed below. The severity is error where a target or budget
fails on the specification's own figures, weakness where a figure or rule is
missing or leaves no margin, and note otherwise. A run marked planned does not
exist yet for this structure.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - C1
     - Tap spread. Section 12.2 puts the 0.28 ns at the taps down to pruned
       branches and moved nodes, but its own table splits it into 0.17 ns at
       the levels and 0.11 ns in the taps' own delay (0.15 to 0.26 ns), which
       follows the number of roots on a tap. Tile rows 3 and 4 (y 721.5 to
       1,202.5) hold only macro rows 2 and 3 and their halos across the macro
       columns, so the six level-4 buffers at y 721.5 and 1,202.5 west of
       x 2,156 drive 4 taps on 962 um of branch instead of 8 taps on 1,563 um,
       about 0.26 against 0.45 pF (estimate). The level-0 node (1,443.1,
       962.0) and the west level-1 node (721.6, 962.0) lie in halo and move
       about 240 um into a channel, and the west level-2 nodes (721.6, 481.0
       and 1,443.0) about 110 um. Such a move adds a few ps of RC on
       double-width Metal4 or Metal5, under 1 ps on TopMetal1, and at most
       about 0.05 pF to its driver. A tap 45 to 70 um from its tile centre, as
       in every tile whose sinks lie in one channel or band, adds about 1 ps.
       The latest root hangs below a full level-4 buffer and sets the latency,
       so the spread costs pads and unshared clock path rather than latency.
       The pads are set at one corner, and no figure shows what they leave at
       typical and fast.
     - weakness
     - State the spread at the tap inputs and at the tap outputs apart, with
       the split above. Put a dummy tap load (one buf_16 input) at each pruned
       tap position below a level-4 buffer that keeps some taps, about 24 in
       the macro columns, and give 0.1 ns at the tap inputs as the target,
       which the moves and offsets above allow. Leave the taps' own delay to
       the pads, or equalize the tap loads if 0.1 ns is wanted at the tap
       outputs. Replace the statement that the spread costs latency by the
       pads it costs. State the corner at which the pads are set and the skew
       expected at typical and fast.
     - backend-24 (tree stage on signoff-12's placement, the flow's
       estimate): tap inputs 1.44 to 1.66 ns, outputs 1.57 to 1.85 ns;
       section 12.2 now gives both spreads and what the pads cost. Dummy
       tap loads not tried
   * - C2
     - Insertion at slow. The stage table sums to 0.20 + 1.39 + 0.26 + 0.15 +
       0.45 + 0.24 = 2.69 ns for the latest root and to 1.92 ns for the
       earliest, so the pads reach about 0.77 ns, not 0.7 ns. The 2.68 ns is a
       root's mean. Its latest register lies up to 0.14 ns later, and a padded
       root may end 0.06 ns above its target, so the latest register pin is at
       2.82 to 2.88 ns, 0.12 to 0.18 ns under the cap on placement-estimated
       wires. Splitters cover 64 roots at the fan-out limit of 8. A tap with
       more roots needs a second splitter level that section 12.1 does not
       describe, and 0.11 to 0.15 ns more on the latest root takes it to 2.97
       to 3.03 ns. The local figures (0.24 ns, and 0.14 ns within a root) and
       the root delay (up to 0.45 ns) are not tied to a root size. The largest
       root, 512 registers in eight groups across a tile, may exceed them,
       most of all below a gate (C8).
     - weakness
     - Quote insertion at the latest register pin with the pad tolerance, and
       correct the pad range. Bound a tap to 64 roots, or describe the second
       splitter level and budget it. Give the root and local delays of the
       largest root below a buffer and below a gate. State the margin kept for
       routing, at least 0.1 ns, and check it after global route.
     - backend-24: latest root 2.68 ns before pads, section 12.2 now
       quotes the latest register; on the platform's placement estimate of
       ``make check-clock`` the latest register reads 3.38 ns (signoff-12's
       tree 3.63 ns there, 2.76 ns routed)
   * - C3
     - Derate. The requirements give insertion, skew and the other targets at
       slow with 5% OCV, and section 12.2 counts no derate. With the late
       derate on the whole path, the latest register pin at 2.82 to 2.88 ns
       moves to 2.96 to 3.02 ns. A register and a macro pin that share only
       the level-0 buffer have about 2.15 ns and 1.85 ns of tree below it, so
       the derates add 0.05 x 4.0 = 0.20 ns and the skew of 0.56 ns becomes
       about 0.76 ns. A port register within 0.20 ns of the mean moves a
       further 0.135 ns (5% of 2.7 ns) against the 300 ps rule on which
       section 13.1 rests.
     - weakness
     - State whether insertion, skew and the port-register rule are counted
       with or without the derate, as the sign-off limits count them, and
       budget them in that form. With the derate, insertion and skew both fail
       as the structure stands, and section 12 needs a shorter tree or a
       smaller advance.
     - section 12.2 now states that insertion and skew are judged on
       arrivals without the derate, as ``make check-clock`` measures them;
       derated paths are sign-off's. Not run with the derate
   * - C4
     - Macro read path. Section 13.2 counts one unshared buffer level
       (0.06 ns), as finding R10 arranged it. In section 12 the SRAM buffer is
       a root of its own, with its own pads, on the tap of the tile holding
       most of its capture flops, so even in that tile the pads, the root and
       the two local levels of the flops are unshared. A 2P macro is 685 um
       wide, nearly four tiles, so capture flops beside pins spread along its
       edge share only the level-4 buffer (about 0.1 ns of derate). Bitmap
       macro 13 (x 824 to 1,609) straddles the level-0 split at x 1,443, so
       capture flops beside its pins east of the split share only the level-0
       buffer with the macro, 0.05 x (2.15 + 1.85) = 0.20 ns. The advance is 0.3 ns from the
       capture flops' mean less up to 0.06 ns of pad tolerance, and one flop
       may lie 0.13 to 0.20 ns before that mean within the register skew. The
       margin is then 0.165 + 0.24 - (0.13 to 0.20) - 0.20 = 0.005 to
       0.075 ns, against about 0.4 ns in section 13.2. Macro 12 (x 0 to 784)
       straddles the level-2 split at x 722 and keeps about 0.07 to 0.14 ns.
     - error
     - Take each SRAM's clock from the root of its capture flops, as R10
       intended. The capture flops of a macro hang on one root, whatever tiles
       they lie in, and the macro's buffer is fed from that root's output, so
       the two local levels (about 0.24 ns at slow) are the advance and the
       only unshared path (about 0.02 ns of derate), and the advance follows
       the corner. Otherwise restate section 13.2 with the derate from the
       real common point and the earliest capture flop, and keep the capture
       flops of every macro inside one level-4 region.
     - planned: routed sign-off setup at slow in func and bist mode on the
       read paths of macros 12 and 13; tree-stage report of the common point
       of each macro and its capture flops
   * - C5
     - Skew count at slow. The latest register lies at the target plus
       0.06 ns of pad tolerance plus its place in its root's 0.14 ns spread,
       0.07 ns above the root's mean if the spread is even and up to 0.14 ns
       if not. The earliest macro pin lies 0.3 ns and up to 0.06 ns before its
       capture flops' mean, which is itself within about 0.03 ns of the
       target. The skew is then 0.55 to 0.62 ns, so the 0.56 ns of section
       12.2 leaves 0.04 ns or less. The pads are set on placement-estimated
       wires, and no step balances the tree again after routing.
     - weakness
     - Budget the skew with the pad tolerance and a one-sided root spread.
       With the advance taken from the capture root (C4) it is about 0.24 ns
       and the skew about 0.5 ns. Otherwise set the pads to within 0.03 ns,
       since a smaller advance would break the read path. Pad again after
       global route, or state the margin that routing may use.
     - backend-24, ``make check-clock`` on the tree stage: clk skew
       0.703, 0.542 and 0.435 ns at slow, typical and fast (signoff-12's
       tree 1.287, 1.125, 1.013); after global route in the same record
   * - C6
     - Macro inputs. The advance costs the address, data and mask inputs
       0.3 ns of setup, and they also carry the delay cells of section 13.3
       (0.6 to 0.8 ns each at slow, two where the wire is short). Section 13
       budgets only their hold. The port A address registered at the grant
       (section 5.1) serves the macros of all four rows. From a register in
       the south band to a row 4 macro the common point is the level-1
       buffer, with about 1.8 ns and 1.5 ns of tree below it, so hold needs a
       further 0.05 x 3.3 = 0.17 ns, about 0.95 ns in all against the 0.78 ns
       that one delay cell was budgeted for, and setup loses 0.47 ns before
       the delay cells.
     - weakness
     - Add to section 13.3 the setup budget of the macro inputs with the
       advance, the delay cells and the longest broadcast, and count the
       derate from the real common point in the hold figure. Recount the
       delay cells, or place the address registers of each row in its channel
       on the tap of its macros.
     - planned: routed sign-off setup and hold at slow and fast on the macro
       input pins; delay cell count after hold repair
   * - C7
     - Clock-gate enables. A gate copy is clocked at the target less the two
       local levels and its own delay, 2.68 - 0.24 - (0.11 to 0.45) = 1.99 to
       2.33 ns at slow, so its enable has 0.35 to 0.69 ns less than a register
       path, besides the gate's setup (0.22 ns in section 13.5) and the derate
       to a launching register in another tile. The enable net now reaches
       every copy. The registers of the group-word gate (sections 9.2 and
       10.2) span x 1,296 to 2,128 and y 1,265 to 1,662, tiles 7 to 11 of
       rows 5 and 6, so it has up to ten copies, above the fan-out limit of 8.
       The farthest copy, near die (1,360, 1,650), lies about 1.85 mm from
       ``bus_addr`` at die (2,403, 843), against 1.17 mm for the present gate
       at die (1,730, 1,344). The later gate clock gives back 0.66 to
       1.02 ns, but the extra 0.68 mm takes 2.55 ns by the wire figure of
       section 13.4, so the path from ``bus_addr[8]`` (0.402 ns in signoff-06)
       misses by about 1.1 to 1.5 ns.
     - error
     - Budget the enable paths in section 13 with the gate clock at the tap
       (the target less 0.24 ns and the gate's delay) and the gate's setup.
       Copy a gate only into tiles within a stated distance of its enable
       source, or keep one gate for a group whose enable slack allows no
       copies and drive its tiles' local trees from it with the skew counted.
       Buffer an enable net that reaches more than 8 copies, and give the
       gates of the signature read their budget again in section 13.5.
     - backend-24 confirms it: the enables of gate copies and the
       registers behind them are the worst endpoints, setup -3.463 ns before
       the tree stage's repair and -2.221 ns after it, against -1.968 and
       -0.720 ns with the previous tree. The structure stays out of the
       release flow until the enables are budgeted (section 12.3)
   * - C8
     - Fan-out and slew below the roots. A gate copy is the root of its group
       and drives up to eight group buffers spread over its tile, about 70 fF
       of pins and roughly 0.1 pF of double-width net over some 0.5 mm
       (estimates), from the output of sg13g2_slgcp_1, an _1 cell. Finding
       R12 already found a gate near the 150 ps limit when it drove only its
       flops. The 150 ps limit at typical is stated in neither the
       requirements nor the specification, so nothing says whether gate
       outputs and buffer inputs are held to it.
     - weakness
     - Follow every gate copy by an sg13g2_buf_8 beside it that drives the
       groups, so that the gate drives one input and the root's delay no
       longer depends on the size of its group, and add the stage to the
       table of section 12.2. State the clock slew limit, its corner and the
       pins it covers, with the largest load of each stage.
     - planned: sign-off slew at typical on the gate outputs and the group
       buffer inputs; tree-stage estimate
   * - C9
     - Scan links across the splits of the top tree. Section 9.1 leaves
       0.08 ns at fast for the derate on up to 0.8 ns of clock path below the
       common point of two registers. The serpentine crosses the level-0
       split (x 1,443) in every tile row, and the level-1 and level-2 splits
       between rows and halves. Below the level-0 buffer the latest root has
       about 2.15 ns at slow, pads included, and about 0.95 ns at fast at the
       ratio of the delay cell of section 9.1 (0.240 against 0.54 ns), so the
       derate takes 0.095 ns. The link holds only while the register skew at
       fast stays under 0.285 ns, and section 12.2 gives no figure at fast.
       Shift setup at 40 ns is not at risk.
     - weakness
     - Give the register skew at fast and the unshared depth of the longest
       link in section 9.1, and derive the link budget from them. At about
       half the slow skew the link keeps about 0.17 ns.
     - planned: routed sign-off hold at fast in shift mode, links across the
       level-0 split first
   * - C10
     - APB clock in test mode. The mux takes clk from an existing net of the
       core tree chosen by its arrival, so the APB registers miss the mean by
       up to half the step between candidate nets, and the mux input then
       loads a net whose roots were already padded. Neither is bounded, and
       the APB registers are outside the register skew of section 12.2. In
       shift mode the paths between the halves of the bridge are same-clock
       paths, the synchronizer inputs among them with no logic, and such a
       path covers only 0.15 ns of skew at fast (section 9.1).
     - weakness
     - Feed the mux's test input from a root of its own on the tap of the
       bridge's tile, padded as any other root so that the APB registers meet
       the mean within 0.06 ns, and attach it before the pads are set. Count
       the APB registers in the skew of shift mode.
     - planned: sign-off hold at fast in shift mode on the bridge's
       synchronizers; ``make check-clock`` in shift mode with the APB
       registers
   * - C11
     - Clock power. Section 12 gives no count of clock cells. The chains of
       backend-23 hold 685 clock groups (section 9.1), one root each. By the
       stage table a root needs 0 to 0.77 ns of pads, about four buf_2 if the
       need is spread evenly, so about 2,700 pads, and every root adds at
       least a group and a leaf buffer to the 1,068 leaves that 8,544 flops
       need. The pads and the gate copies stand ahead of the gating, so they
       switch every cycle. At about 10 fF switched per pad (estimate) the pads
       alone take about 5 mW at 1.2 V and 125 MHz, on a peak that section
       11.2 gives as 261.2 mW, above the 0.24 W for which the top of the grid
       was sized.
     - weakness
     - State the number of taps, splitters, roots, gate copies, group and
       leaf buffers and pads, with their power at the peak, and add it to the
       basis of section 11.1. Pad each tap once for what all its roots lack,
       and each root only for its difference on the tap, and balance the top
       tree (C1), which removes most of the pads.
     - planned: clock cell count from the tree stage; sign-off power and IR
       drop at the peak window
   * - C12
     - Placement of the top tree. The clock pin at the centre of the north
       edge (die x 1,453) lies over bitmap macro 13, whose halo reaches the
       core edge, so the pin buffer cannot stand beside the pin. The nearest
       rows lie about 190 um east or 240 um south. The two level-1 vertical
       branches (die x 731.6 and 2,174.8) fall inside the TopMetal1 main
       power pairs at die x 726.6 and 2,179.8, which are 30 um wide, and the
       trunk runs along the centre pair. The level-2 horizontals at y 481 and
       1,443, the level-4 horizontals at 1,202.5 and the level-6 horizontals
       at 1,803.8 lie over macro rows, while section 12.1 runs horizontals in
       the channels and bands. Section 11.3 gives no double width for Metal4.
     - note
     - Say where the pin buffer stands and that the chip drives the wire to
       it. Offset the vertical branches and the trunk by about 20 um from the
       main pairs. State whether horizontals over macros run on Metal5
       between the macro straps or jog into a channel, and add Metal4 at
       0.40 um to section 11.3. The delay of these changes is a few ps (C1).
     - planned: tree-stage report of the top-tree buffers against their
       computed points; global route of the clock nets
   * - C13
     - EM on the trunk. The longest unbuffered trunk nets are the level-2
       nets (1,684 um to 4 loads) and the level-4 nets (1,563 um to 8 loads).
       A full level-4 net is about 0.45 pF (estimate), more than the 0.3 pF
       of section 11.3. Its average current is 0.45 pF x 1.2 V x 125 MHz =
       68 uA, 14% of the 0.48 mA derated limit of a 0.40 um Metal5 wire, and a
       taper stub carries about a 26th of it.
     - note
     - No fault. Correct the load in section 11.3 to the largest trunk net.
     - ``make check-trunk`` (width); no other run needed

The levels of the top tree stay within the fan-out limit, and the trunk
widths and their EM hold. The macro read path (C4) and the clock-gate enables
(C7) fail on the specification's own figures, and the insertion and skew
budgets leave no stated margin (C2, C3 and C5). The trial of the backend-24
run record showed C7 at once and halved the skew; the structure is kept as
an off-by-default setting of the flow until C4 and C7 have fixes, and the
other findings are open with it.
