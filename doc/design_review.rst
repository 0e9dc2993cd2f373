Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it, and a second review worked further cases through it. Rows R1 to R9 are the
first review's findings and rows S1 to S6 the second's, each with the fix now
in the specification and the bench run (``+test=NAME``) or layout run that
covers it. Rows T1 to T6 come from a review of two later changes, the eight-bank
wheel and the compare-and-clear that passes a held operation. The fixes of T1
to T4 are in the RTL, and each of those rows names the bench case or model
test that covers it. T6 is answered in the interface, with a bench case at its
bound, and T5 is answered by the channel fill of a routed layout. Row T7 was
found later with a stress bench of the handle table alone, and its fix is in
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 37 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A cancel issued one cycle after an arm of the same handle read the
       table word before the arm's write-back was queued, so the cancel was
       lost and the timer fired. Handles sharing a word overwrote each other
       the same way.
     - high
     - An operation waits at H0 while another holds its word, from the read
       until the write-back is queued, and takes the newest data from the
       write queue.
     - ``r1_handle_spacing``
   * - R2
     - The scan freed way 0 of slot 10 while handle 1's entry still named it,
       handle 2 took the way, and a cancel of handle 1 then cleared handle 2's
       way, so handle 2 never expired.
     - high
     - The scanner sends a compare-and-clear through the handle table and
       emits and frees the way only on a match. Only the operation that moves
       an entry away from a way clears it, and scanner updates take a table
       cycle by force after 5 cycles.
     - ``r2_scan_races``
   * - R3
     - A far record with deadline 6,000 matched a re-arm as keepalive for
       2,004,848, which has the same deadline bits 13:0, so the stale record
       fired at refill and the live timer was dropped.
     - high
     - A far entry names its bin, with the deadline's offset within the ring
       or as FARX beyond it, and every command rewrites it. A refilled record
       is live only while its handle's entry names that bin, and bins are
       read newest first.
     - ``r3_far_alias``
   * - R4
     - A core reset in the middle of a write burst and an outstanding read
       left the far end running, so the next batch completed the old burst
       and a stale response was taken as new.
     - high
     - The AXI4 far end is reset by the same ``rst_n``, and the integration
       notes require it.
     - ``resets``
   * - R5
     - After a core reset far batches went to the reset value of the host
       base before software had set it, and a later change of the base
       stranded the records already written.
     - high
     - CTRL.enable, 0 after reset, holds ``arm_ready`` low. HOST_BASE and
       BIN_SHIFT take writes only while enable is 0, and get SLVERR otherwise.
     - ``r5_enable``
   * - R6
     - An arm at counter 256c - 1 with a deadline in window c + 1 was staged
       after the tick, when the prefetch of bin c + 1 had already latched its
       counts, so its record was lost or came back 16 ms late.
     - medium
     - The prefetch waits until no operation at H3 holds a far decision made
       before the tick, no record of the bin is queued in the stager, and the
       bin has no drain or write response pending.
     - ``r6_window_edge``. The prefetch start sweep of ``order_rule``
       also runs far re-arms through H3 around the start, which must not
       delay it because they were decided after the tick.
   * - R7
     - With ``exp_ready`` low across a window boundary or a slow host,
       refilled records landed in slots already passed and fired 512 us late,
       and far arms after a long stall wrote into a bin still being read.
     - medium
     - A record whose microsecond has ended leaves at once as late (S2), no
       record targets a bin under prefetch (S3), and the integration notes
       bound the host round trip.
     - ``far_slow_host``
   * - R8
     - A core sized from the cells alone left too little room beside the
       handle-table block, the wheel and the east column, put the north strip
       on the north bank row, and came to 66% once macros were counted.
     - high
     - Utilization counts cells, taps and macros over the core, and the
       outline is derived from the trial synthesis. The bands are drawn from
       the LEF sizes with their fit conditions, and the north strip lies
       above the north bank row.
     - floorplan check in CI (``make check-floorplan``)
   * - R9
     - Hold at the fast corner needs three to five buffers on each driven
       macro input, 3,500 to 5,800 cells for the 1,164 inputs of 15 macros,
       which the estimate left out and which crowd the pin channels.
     - noted
     - Counted in the plan's sizes and channel widths.
     - First layout runs: the clock stage added 5,952 hold cells on the
       previous RTL (run r10) and 6,567 on the frozen RTL (run r11), above
       the estimate, and routing has not yet shown whether the channels hold
       them.
   * - S1
     - An arm with timeout 0 took a way in the last cycle before the tick.
       The scanner's read of that way could reach the bank with the write, so
       the scan read a stale record, the new timer never expired and its
       entry kept naming the way.
     - high
     - The scan of a newly due slot starts 4 cycles after its tick, and an
       insert reaches the request register one cycle after taking its way, so
       the bank sees every such write before the read.
     - ``r2_scan_races``
   * - S2
     - An arm with timeout 0 accepted one cycle before the tick was still in
       the pipeline when the scan found its slot empty, then took a way there
       and expired 512 us late.
     - high
     - The late check is repeated at commit with the live counter, for every
       source, and a record whose microsecond has ended leaves at once as
       late.
     - ``r2_scan_races``
   * - S3
     - With the prefetch of bin 10 unfinished when the counter entered window
       11, a rebinned keepalive went to the farthest bin, 11 + 63, which is
       bin 10 again, so the rebin and the prefetch waited for each other.
     - high
     - The farthest bin is counted from ``pf_w``, the oldest window whose
       prefetch is unfinished, for arms and rebins, so no record targets a
       bin being read and nothing waits for it.
     - ``far_slow_host``
   * - S4
     - An expiry of handle 5 waited in the output queue while the engine
       cancelled and re-armed the handle, then left and was taken as the new
       timer's expiry.
     - high
     - The port ordering rule takes the place of a generation field. Once the
       arm port has accepted a command for a handle, no older record of it
       leaves, and such records are counted in DROPPED.
     - ``order_rule``
   * - S5
     - Connections re-arming 2 ms timers on every acknowledgement appended a
       record per re-arm, so a bin of 2,048 records filled in 2.3 us and far
       arms were held to 0.009 a cycle.
     - high
     - A FAR entry holds the type and the deadline's offset, so a re-arm into
       the bin its entry names rewrites the entry and writes no record. FARX
       re-arms, beyond the ring, still append a record each, so the case is
       partly open, and the interface states the rate.
     - ``far_rearm``. ``full_slot`` re-arms a FAR handle beyond the ring
       with the deadline bits 13:8 of its own bin, which must append and so
       comes back as bin full from a full farthest bin.
   * - S6
     - With arms offered every cycle and refill given priority only near its
       window, the other 15 round trips of a full bin started late and ended
       about 130 us into the window, so its early timers expired late.
     - medium
     - Refill records take the pipeline whenever one is offered, from the
       start of each prefetch. A full bin takes 2,048 of the window's 230,400
       cycles.
     - ``workload``
   * - T1
     - Two records of slot 511 share a table word, and a cancel of an idle
       handle of that word stalls in H2 behind a held arm. The second
       compare-and-clear reads the word as the cancel found it and writes the
       first handle back as NEAR on a freed way, which the next arm takes.
     - high
     - A passing compare-and-clear reads the macro only once no write of its
       word is queued, which gives the held operation's current copy with
       every earlier patch, and a match is patched into the word that the
       held operation writes back. The handle table asserts that the read
       agrees with the copies held in H1 and H2.
     - ``r2_scan_races``, case ``r2_shared_word``. A probe of the RTL saw
       the second pass issue while the arm and the no-change cancel were
       held in H3, and read the current word. The bench fails the case if
       its port timing shows that the race was missed. The held cancel
       writes nothing back. The top asserts that a passing read agrees
       with the copy held in H3 (``a_pass_current_h3``, reached in this run
       and in ``order_refill``).
   * - T2
     - A stale refill of a handle is held while its compare-and-clear passes.
       The plan dropped the matched record, although no command of the handle
       was accepted, so the timer ended with no record.
     - medium
     - Only the port ordering rule removes a record. It sees the commands in
       the skid buffer, I1, H0 to H2 and both H3 entries, and refills and
       reserved commands are not among them, so a held stale refill removes
       nothing.
     - ``order_rule``, case ``order_refill``. A probe of the RTL saw the
       compare-and-clear match while the stale refill was held in H3, and
       the record left with status 00. The refills now come back over the
       AXI4 read channel, where the bench checks that the race is reached.
   * - T3
     - The slot wait compares ``d - 512`` with the cursor without wrapping, so
       read literally the first near arm after a reset waits 2^40 us, and a
       signed repair lets an insert in early at the counter's wrap.
     - medium
     - An insert waits while bit 39 of ``(d - 512 - cursor_time)`` modulo
       2^40 is 0, and an assertion checks every insert against that rule.
     - model test ``test_slot_wait_at_the_counter_wrap`` (the counter cannot
       be written, so no bench run reaches the wrap)
   * - T4
     - Handles h and k are armed into one slot and h is re-armed with the same
       deadline in the same microsecond. With two ways the re-arm finds no free
       way and h leaves as slot full.
     - medium
     - A re-arm whose entry is NEAR in its target slot at commit keeps its
       way and rewrites the record in place, with no allocation and no clear.
       The test is registered a cycle ahead, so the allocation path is
       unchanged.
     - ``slot_full``
   * - T5
     - A bank pair's pin channel must hold its stage registers and hold buffers
       at about 51 to 79% of its rows against 48% for the block, and no budget
       was derived.
     - low
     - No floorplan change. The channels were measured instead, and a
       channel may hold at most 70% of its area in cells, a bar the project
       chose between the block's 48% and the review's estimate. In run r14
       the bank channels held 46 to 48% after placement and 60 to 66% after
       routing, and the table channels 35 to 39% and 38 to 51%, all within
       the bar, and the router ended with no violation. On the final
       layout of run r15, after the ECO and fill, the bank channels held
       59.9 to 66.1% and the table channels 38.3 and 50.9%.
     - ``channel_fill`` in ``make signoff``, which passed in runs r14 and
       r15
   * - T6
     - 600 keepalives due within 100 us come back from one bin, and at most 200
       find a way, so 400 leave as slot full up to 511 us early.
     - low
     - The interface states that at most two live records a microsecond,
       512 a window, are sure to come back on time, and that the rest leave
       as slot full.
     - ``far_rearm``, case ``far_crowded``
   * - T7
     - Ops on one handle-table word, one every four cycles, keep the word
       busy in every cycle. The forced compare-and-clear waited for the word
       to be free, so a compare-and-clear on that word was held back without
       bound where the interface allows 12 cycles, and the scanner could not
       finish its slot, whose records would leave late. With the handle
       table of commit 9d29e76 alone, the first compare-and-clear on such a
       word was still waiting after 199,738 cycles, and mixed traffic held
       others for up to 340 cycles.
     - high
     - The force comes after 5 cycles and no longer waits for the word to be
       free. Ingress then stays off the macro until the compare-and-clear has
       issued, and a queued write of its word drains first (commit fa966e5,
       now on the five-entry write queue of 02bdff9). The plan derives the
       bound in section Scanner lane.
     - ``make table-stress``, which measures the wait at the table's ports
       and sees at most 12 cycles. It fails a copy of the table that forces
       only after 8 cycles, where the wait reaches 14
       (``make table-stress-fails``), and failed the table of 9d29e76 in
       all six runs. The assertion ``a_scan_issue_bound`` checks the bound
       in every bench run.
