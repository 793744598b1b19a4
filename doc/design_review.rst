Design review
=============

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan and who worked concrete cases through it. Each
fault below was shown with its failing case, and the plan now carries its fix.
No requirement was eased. The test names are the testbench runs of the test
plan (``+test=NAME``) and the runs recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Payload was freed in allocation order. A bearer that is never granted,
       or a lane whose output is stalled, holds the oldest SDU, and ingress
       stops for every bearer once the buffer wraps. Freeing also cost about
       46 cycles an SDU, far below the read rate.
     - high
     - Payload in 256 linked blocks of 128 bytes with a free list. Each SDU's
       chain is freed on its own once its pieces have retired, from a
       32-entry retire table whose entries are checked independently.
     - ``stall`` (one output low for 10,000 cycles, a bearer never granted),
       ``workload`` ingress rate, ``bearers`` (lane 0 held at its share
       while lanes 1 to 3 take grants of 64 other bearers), protocol model
   * - R2
     - A zero-length piece (budget of 8 bytes or less, or a second same-cycle
       grant that finds nothing left) is never read, so its lane never
       retires it and freeing stops for good.
     - high
     - Lanes retire pieces in order and retire a piece without payload too.
       See S2 for the rule that now applies.
     - ``order`` (same-cycle pair, second gets nothing, port then idles),
       protocol model
   * - R3
     - A range ending 1 to H bytes into an SDU gave a segment of header only,
       which is illegal and overran the budget by up to H.
     - high
     - Those bytes become padding, and the next range sends the SDU whole or
       as its first segment with the full header.
     - ``segment`` (range ends at every offset 0 to 8 of the header bytes,
       both SN sizes), protocol model
   * - R4
     - One in-order segmenter waited on a lane whose job table was full, so
       the other lanes starved behind one lane's large grants.
     - high
     - The segmenter serves the lanes' queue heads oldest first and passes
       over a lane without job space. See S1 for the ordering rule.
     - ``stall``, ``backpressure``
   * - R5
     - A core reset alone left stale cursor and ``avail`` values in the
       context SRAM, and at power-up its rows were unknown.
     - high
     - After ``rst_n`` the spine sweeps all 256 rows in 256 cycles with
       grants, ingress and configuration held off. Configuration does not
       survive a core reset.
     - ``resets`` (core reset in mid-traffic, access in the first cycle
       after it and through the sweep), four-state reset simulation
   * - R6
     - A bearer released with SDUs queued, or reconfigured with SDUs queued,
       or written over the ring while held in the bearer table, lost its
       payload for good.
     - high
     - Flush command. LCID and SN size are written only for an empty,
       unpinned bearer (refused otherwise). Configuration goes through the
       bearer table. See S4.
     - ``flush`` (flush with pieces in flight, configure refused and
       accepted)
   * - R7
     - The stock models of three macros OR a write into the old word, and two
       macros ship no model, so the second write of a row is corrupt in
       simulation.
     - medium
     - Behavioural models of our own with a plain overwrite for all five
       types, behind wrappers that hold read data.
     - ``wrap`` (payload wraps twice through all blocks, ninth SDU of a
       bearer reuses slot 0)
   * - R8
     - ``avail`` was credited when ``tlast`` was accepted while refused bank
       writes were still queued, so a lane could read the previous contents.
     - medium
     - Credit and descriptor write happen when the last beat's bank write is
       granted.
     - ``order`` (grant in the cycle of ``tlast`` with ingress refused)
   * - R9
     - The descriptor list was over-subscribed (1.69 accesses a cycle with
       64-byte SDUs), and the staging buffer could not read and write in one
       cycle and was too narrow for framing.
     - high
     - Cursor SDU fields held in the bearer table, retire carries block
       numbers, one write and one read a SDU. Staging buffer written only
       while stalled and read only while draining, framing in flops. The
       64-byte rate is reported as a limit.
     - ``small`` (rate printed), ``backpressure``
   * - R10
     - About 1,230 SRAM input pins at the top each need 50 ps of hold at the
       fast corner, which would take the hold buffers to 10 to 17% of cell
       area.
     - high
     - SRAM clock pins about 40 ps ahead of the neighbouring register
       leaves, inputs registered beside each macro, one write-data register
       for all banks, lane-boundary hold repaired in the lane.
     - hold-buffer share measured in ``make signoff`` M2 on layouts R8 and
       T16 (lane 4.6%, top 4.2% of cell area)
   * - R11
     - The throughput window included ramp and tail, and the IR split of 1%
       in a lane and 2% at the top did not fit the bank power.
     - high, medium
     - Window is the cycles in which all four lanes hold work. IR split 0.5%
       in a lane and 2.5% at the top, bumps at most 50 um apart over the
       banks with several source points a bump.
     - ``workload`` figures, static IR drop at both levels in sign-offs S8
       and U6 (lane 0.31% on each rail, top 1.71% on VDD and 1.55% on VSS)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The R4 rule checked only skipped heads. With P (bearer A) ahead of Q
       (bearer B) in a full lane, and R (bearer B, younger than Q) in another
       lane, R was served first and Q later took bytes from the middle of
       R's range. R then carried a second SO header, 8 bytes over its budget.
     - high
     - Every reservation carries the bearer's reservation number, kept in
       flops beside the grant queue. A head is served only when its number
       is the bearer's next, so ranges follow reservation order and stay
       contiguous.
     - ``order`` (a lane held on one bearer's reservations while another
       lane waits behind a later one), protocol and pipeline models
   * - S2
     - A piece without payload was retired at admission while an earlier
       piece of the same lane was still being read, and the spine, which
       counts retirements in order, freed the earlier piece's blocks.
     - high
     - A lane retires in order, one a cycle, and a piece without payload
       only when every earlier piece has retired.
     - ``order`` (a budget-8 grant behind a 4 KB grant on one lane),
       protocol model
   * - S3
     - A grant resuming inside a long SDU had to walk up to 70 links from the
       SDU's first block before its first bank read, 26 cycles or more
       against the 20-cycle latency.
     - medium
     - The bearer table keeps the cursor's current block, advanced in the
       background through a second link read port after each partial
       segment, and saved in the descriptor's spare bits on eviction.
     - ``segment`` (lone grant resuming 1,300 bytes into a 1,500-byte SDU,
       15 cycles in M3 and S9, fails above 20)
   * - S4
     - A flush ignored a reservation still queued in a stalled lane, which
       later read freed blocks. A bearer held in the bearer table could never
       be reconfigured, because entries leave it only by eviction.
     - high
     - A flush waits until the bearer has no pending reservation and makes
       new grants for it reserve nothing. Configuration updates an empty,
       unpinned entry in place.
     - ``flush`` (flush with reservations in a held lane, then
       reconfiguration without a core reset)
   * - S5
     - ``pdu_pad`` had four bits and the lane knew only L, so a grant larger
       than the queue reported the wrong padding (8 instead of 3,591).
     - medium
     - ``pdu_pad`` is 16 bits and gives the budget minus the grant's bytes.
       The budget travels with the reservation in flops beside the grant
       queue, and the segmenter sends the padding with the last piece.
     - ``segment`` (4,096-byte grant on a 500-byte queue)

Review of parked bearers
------------------------

The bearer table's parking slots (plan, Parked bearers) were reviewed in the
same way, on paper, by a reader who had only the requirements, the
architecture and the plan. Faults P2 and P4 describe behaviour that the RTL
already had and the plan's text left out, so only their text changed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - With 256 reservations of one bearer outstanding, the eight-bit
       counters of a parking slot read equal, so the refilled bearer would
       look idle and its queued reservations would never be served.
     - high
     - An entry whose counters are equal in their low eight bits is never
       parked. The entries keep nine bits.
     - None. The bench cannot queue 256 reservations of one bearer behind a
       held head. Open.
   * - P2
     - A grant's fill and the segmenter's fill for one parked bearer, or a
       configure command during a fill, could install a bearer twice or with
       another bearer's counters.
     - medium
     - No change. The fill engine runs one fill at a time and every
       requester looks the bearer up again each cycle, so the second request
       hits the installed entry. A configure waits for the same engine.
       ``abt`` asserts that no bearer is installed twice.
     - ``bearers`` (release of the held lane), assertion
   * - P3
     - The plan said a held lane could hold eighteen bearers while others go
       on. With eighteen, every entry and both slots belong to it, and the
       next miss of another bearer holds every grant port.
     - medium
     - Fixed by the lane share (plan, Lane share): a lane's port waits once
       the lane would pass its share, so a held lane stops at about ten
       bearers and the others go on.
     - ``held`` (lane 0 offered grants for 45 bearers), ``share`` model
   * - P4
     - The plan's text made a grant's fill of a parked bearer wait for a free
       slot, which no event would free.
     - low
     - No change to the RTL, where every fill of a parked bearer empties its
       own slot first. The plan's text is corrected.
     - ``bearers``
   * - P5
     - A slot left valid across a core reset would give a bearer counters of
       reservations that the reset discarded.
     - low
     - The slots' valid bits are cleared by ``rst_n`` with the entries.
     - ``resets`` (core reset in mid-traffic)
   * - P6
     - Found by the pipeline model after the review. With every entry pinned
       by a flush that waits for reservations behind a parked bearer's head,
       the segmenter's fill for that bearer finds no victim and the table
       stops for good.
     - medium
     - Fixed. A waiting flush is a flag of the bearer, not a pin, and an
       entry that only reservations hold parks with its flag. The old size
       bar no longer applies.
     - ``pipeline`` model runs pass, and ``flush_pins`` (the old rule) still
       deadlocks. ``flush_held`` (fifteen flushes behind a held lane).

Review of the lane share and the parked flush
---------------------------------------------

The lane share and the parked flush (plan, Parked bearers and Ordering and
ownership rules, with the interface note's Grant ports and Outcomes where
requests meet) were reviewed on paper in the same way, against the plan and
the interface note alone. We recomputed the counting first, and it holds
for the rules as written.

- The table has 18 places. With *G* = 2 the four guarantees take 8 units of
  the 17, so the pool holds 9 and one lane can reach 11 holdings.
- A grant under its guarantee sees at most 15 + 1 = 16 places in use, and a
  borrowing grant a sum of at most 16. With two grants in flight, both
  counted as new holdings, at most 15 places are in use.
- A grant's fill at 16 places in use, with one entry pinned by an SDU, finds
  a free or idle entry, or an empty slot and at least 11 entries with places
  that stand at no queue head.
- The segmenter's fill of a parked head empties its own slot, and only three
  other heads, one SDU and the pinned partner of a stalled grant pair stand
  among the 16 entries.

Entries pinned by a walk or by a grant in the lookup and loop stages are not
in the plan's count. They end on their own, so they can delay a fill but not
stop it. The faults below lie around the count.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The unit list still pins an entry with a flush pending (plan, The
       spine units, ``abt``), while the rules make a waiting flush a flag
       that parks. Read as the unit list, the P6 case stays reachable.
       Lanes 1 to 3 are held with five holdings each and lane 0 holds two
       (sum 17), so 17 places are in use. Lane 0's head bearer and one
       bearer of a held lane are parked. The 16 entries are then the 3 held
       heads, 12 bearers that wait on a flush (11 of the held lanes' and
       lane 0's second) and one entry pinned by an SDU that waits for a
       free block. Lane 0's fill for its head finds no victim, and lane 0
       stops for good. With one held lane this cannot happen, because that
       lane holds at most 11 places. Read as the rules, nothing pins a flush
       once it runs, and a flushing entry with no reservations left is idle,
       so a plain eviction can drop its flag.
     - medium
     - Plan text only. The RTL already pins an entry with its flush flag
       against a plain eviction and parks it only while reservations with
       data hold it. The unit list and the rules now say the same, and a
       flush that can run pins its entry. Covered by ``make model`` at
       b1caa66 (``flush_pins`` fails as it must) and ``flush`` in the
       spine_fix regression (4 of 4).
     - Pipeline model with the flag parked (the P6 trace must pass),
       ``flush`` (flush of a held lane's bearer, parked and refilled)
   * - S2
     - The interface note's rotation takes the first two ports with a
       pending grant, but the share can refuse a grant that its port has
       already accepted, since grants in the port registers are not counted.
       Lanes 0 to 3 hold 2, 1, 2 and 9 bearers (sum 15), and lane 3 is
       held. In cycle *t* ports 0 and 1 accept grants A and B for bearer X,
       and the arbiter takes a grant of lane 3, which borrows. At *t* + 1
       the pointer is 0 and the sum 16. The interface gives X's first range
       to A, but port 0 is refused and B is reserved first.
     - medium
     - Interface note only (Grant ports). A held-back port is passed over
       as if it had no grant, and ranges follow the order of reservation.
       We kept the RTL, because counting the grants in the port registers
       would charge up to eight skid entries to the pool of 17, and the
       order changes only how the bearer's bytes split between the two
       grants. ``held`` and ``flush_held`` hold lane 0 at its share and
       pass at seeds 1 to 16 on RTL 3c4b073.
     - None of its own. ``held`` and ``bearers`` hold port 0 back with
       accepted grants, but of bearers that no other port is granted, and
       the checker accepts either reservation order. The share model has no
       reservation order between lanes. Open.
   * - S3
     - A read command of a parked bearer shows the written-back row, but
       the flush flag now lives only in the slot. A bearer whose flush waits
       behind the held lane and whose entry has been parked reads
       ``BEARER[10]`` (flush pending) as 0. The interface note does not say
       what ``BEARER[9]`` shows for a parked bearer.
     - low
     - RTL and interface note. A read of a parked bearer takes bit 10 from
       the slot's flag and sets bit 9 (3c4b073). In the spine_fix
       regression ``flush_held`` reads its waiting flushes with bit 10 set,
       but no run checks that a read bearer was parked.
     - None of its own. ``bearers`` and ``flush_held`` read bit 10 of
       flushes that wait behind a held lane, but no run checks that the
       bearer read was parked or checks bit 9. Open.
   * - S4
     - A lane count has two writers, the loop stage and the segmenter, and
       the plan gives no rule for both in one cycle. If the count is raised
       in the loop's write-back of the entry, as ``avail`` is, a grant of X
       on port 0 in the loop stage in the cycle in which the segmenter
       serves lane 0's head of X leaves the count one too high. X then stays
       a holding of lane 0 for good, and each such event takes a unit from
       the lane. A lost raise leaves the count one low, and the sum can pass
       17. The mask still equals the nonzero counts, so the stated assertion
       does not see the drift.
     - medium
     - None needed in RTL. Both writers change the count in place, so no
       forwarding is needed, and the fill engine counts as the place while
       it carries a slot's counts. The assertion is per place (its counts
       add up to its unserved reservations), so it sees a lost or doubled
       raise or lower but not a count moved to the wrong lane. No per-lane
       check was added, and the case above was not run on a bad RTL.
     - The assertion in every bench run, and the pipeline model with lane
       counts. No run sets up the case, and none is known to reach it.
   * - S5
     - The plan gives no size for the change. The text it replaces put the
       top's synthesis at 54,443 cells against its bar of 54,000 for the
       parked flag alone. The share adds 504 count bits (18 places, four
       lanes, seven bits), four 18-input population counts, the in-flight
       terms and the sum and compare on top of that flag, and the Sizes
       table still shows the spine before parking (53,692 cells).
     - medium
     - Sizes gives the spine at 56,715 cells from the spine synthesis of
       b820c88 (53,871 before), 5% over the planned 54,000 and within the
       sign-off bar of 162,000.
     - Spine synthesis run

We worked these cases without finding a fault:

- A held lane with 64 reservations over up to 64 bearers stops at 11
  places, and its port's ready stays low beyond that.
- A bearer shared between the held lane and others is one place counted in
  each lane, so the places in use fall below the sum.
- A grant of a bearer whose SDU is still arriving hits the pinned entry and
  adds a place there, and the SDU pin stays the one entry without a place.
- A dozen flushes waiting behind the held lane with both slots full park
  with their flags (given S1), and a parked head's fill still finds a
  victim.
- A configure command on a parked bearer is refused, because it has
  reservations pending.
- A core reset during a fill or a park clears the slots, the counts and the
  grant queues together. A ring reset does not touch them.
- 256 outstanding reservations of one bearer need every grant queue full of
  that bearer, so it stands at every head and is not parked anyway.
- Two grants a cycle for one bearer make two units, both within the room
  that the check leaves for two takes.
- The check is registered and feeds the arbiter's select, not the
  reservation loop. It holds if the grants taken in the cycle in which it
  is computed count as being in the lookup stage. If every borrowing check
  keeps room for two takes, a lone borrower stops at 10 holdings, which is
  within the plan's bound.
- With one held lane, a flush or configure command that needs a fill at 17
  places waits until an unheld lane serves a head, and nothing stops that
  lane.
- In normal traffic the four lanes share about 15 units after the room for
  two takes. A unit turns over in about eight cycles from take to serve, so
  the share allows about 0.45 grant a lane a cycle, near the arbiter's own
  0.5, and limits the rate only for grants under about two beats, which the
  descriptor list already bounds. This is an estimate, since the plan does
  not define the mixed workload.

We ran no model, bench or synthesis for this review, and did not estimate
the check's timing beyond its place in the pipeline.

Review of the revision at RTL freeze
------------------------------------

The plan's revision at RTL freeze (sizes, outline, isolation of a held
lane) was reviewed on paper in the same way. The lane share and the parked
flush were designed from these rows, and their own review is the section
above.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - Lane 0 is held. Bearer X is granted on port 0 (reservation *n*) and
       on port 1 (*n* + 1). Lane 1's head waits for *n*, which never leaves
       lane 0, so lane 1 stops and port 1 fills. Isolation cannot hold for
       a bearer that the held lane holds.
     - high
     - Isolation is claimed only for bearers that the held lane does not
       hold. The wait behind a shared bearer is a stated outcome of the
       interface note.
     - ``held``: a shared bearer's grant on lane 1 waits and is served after
       the release, while lanes without shared bearers keep taking grants.
   * - V2
     - A share checked only when a grant arrives: a bearer pinned by an SDU
       in flight is granted on the held lane and becomes the held lane's
       alone at the SDU's last beat. After eighteen such bearers every fill
       finds no victim.
     - high
     - Each holding counts against every lane with an unserved reservation
       of the bearer, through per-lane counts in each entry and slot, kept
       whenever a holding changes.
     - ``held`` (grants accepted while their SDU is still arriving),
       ``share`` model, count assertions in ``abt``.
   * - V3
     - A held lane's unserved range keeps its bearer's descriptor slots and
       blocks. At seven SDUs of one bearer, or with no free block,
       ``sdu_tready`` falls for every bearer.
     - high
     - Stated outcomes of the interface note. The isolation claim covers
       the bearer table only.
     - ``held``: ingress stops with all 256 blocks in use, and behind a
       bearer with seven SDUs after at most two beats of its eighth.
   * - V4
     - Fourteen flushes waiting behind a held lane at its share take
       fourteen entries, and with both slots full no victim remains. The
       share alone does not cure the flush deadlock.
     - medium
     - The flush deadlock is fixed at its cause (P6), and a flushing entry
       counts against every lane that holds its reservations.
     - ``pipeline`` model runs pass with the negative runs failing;
       ``flush_held``.
   * - V5
     - The revision called the ``cells`` settings ceilings, but the sign-off
       size bar is 1.5 times the setting.
     - medium
     - The settings are 29,000 and 108,000 and the bars 43,500 and 162,000
       synthesized cells.
     - Sign-off size check at both levels.
