Bayamo-RS design review
=======================

The plan was reviewed before any design work by independent passes that had
no part in it and worked only from the requirements and the plan. Each pass
worked concrete cases through the design step by step and reported only the
faults that it could show with a failing case. Findings 1 to 13 came from the
first passes and 14 to 19 from a further reading of the plan. Each was fixed in
the specification before the units concerned were built, and later findings
are added as rows at the end. Rows 47 to 50 came from a review of the
specification of stepping B, and rows 43 to 54 all concern stepping B.

Bench runs are named by their ``+test=`` argument. The message model and the
pipeline model are the two protocol models.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Stop R waits for lines X and Y from two suppliers, whose beats arrive
       interleaved (Y0, X0, Y1, X1). With bare data in the crossing FIFO the
       cluster builds one line from Y0 and X0.
     - high
     - Every beat carries its tag, beat number and kind across the boundary.
       The data memories hold the data, and a flop FIFO on the same pointers
       holds the header.
     - ``+test=interleave``, with the cluster clock slower than the ring
       clock
   * - 2
     - Stop E evicts dirty V and refills the way, so its tags miss V. A read
       of V ordered first gets stale memory data, and E's late writeback then
       overwrites newer data.
     - high
     - A snoop that matches a pending writeback in the local request table is
       an owner hit, supplied from the writeback buffer. An exclusive snoop
       also marks the writeback stale, and the home drops it.
     - message model counterexample, ``+test=writeback``
   * - 3
     - S forwards request R while S+1 is not ready, and R's record reaches
       S+1 first and waits at the head of its response input. Responses back
       up round the ring until the home that would free S+1 cannot send.
     - high
     - A stop reserves a record slot when it accepts a snoop-leg request,
       sends a record only after the next stop has accepted the request, and
       matches records by requester stop and tag.
     - pipeline model deadlock check, ``+test=backpressure``
   * - 4
     - About 190 request buffers round the ring face 384 outstanding requests.
       Once every skid buffer is full, every ready is low and nothing moves.
     - high
     - A stop injects on any channel, under any anti-starvation rule, only
       while one entry of that channel's skid buffer stays free.
     - message model deadlock check with a full ring, ``+test=saturate``
       (longest injection wait)
   * - 5
     - Requests ordered back to back at one home all use the bank fixed by
       the home number. Five invalidating hits fill the 4-entry update queue
       with no free bank cycle, so an update is lost.
     - medium
     - The home function folds L[5:3] into L[2:0], so one home's lines use
       both banks. At three queued updates the request input is held for a
       cycle. The worst case, one request every two cycles, is specified.
     - ``+test=lookup``
   * - 6
     - A held request leaves at cycle 6, and a forwarded one a cycle behind
       it cannot pass and leaves 6 cycles after arrival. A one-entry stage E
       also stalls stage D and the tracker loop.
     - medium
     - A forwarded request may overtake a held one, because only one snoop
       leg per line runs. Records are matched by requester stop and tag, and
       stage E has two entries.
     - ``+test=lookup``, assertions of the 4-cycle and 6-cycle bounds
   * - 7
     - The stop hits A in E and snoops its cluster, which is reset before the
       second beat. The requester never acknowledges, and A's tracker entry
       stays busy for ever. Memory commands are lost the same way.
     - high
     - A planned reset follows a drain (hold, then drained). Without it the
       stop answers NODATA for owed snoops, resends unanswered memory reads,
       flags a lost memory write, and every tracker entry completes.
     - ``+test=cluster_reset``, with and without the drain, and an access in the
       first cycle after
   * - 8
     - The cluster reads A with tag 3, is reset and reuses tag 3 for B. A
       kept entry fills B with A's data, and a cleared one never acknowledges,
       which locks A for the whole chip.
     - high
     - Outstanding entries become orphans. They keep their ring tag, finish
       their transaction on the ring, write no tag and return supplied data to
       the home.
     - ``+test=orphan``
   * - 9
     - The cluster holds A dirty in E, and the ring domain alone is reset.
       The tag walk clears A, and another stop's read misses here and gets
       stale memory data.
     - high
     - After a ring reset the cluster link stays down until the cluster
       domain has been reset too.
     - ``+test=ring_reset``, with accesses at both ports in the first cycle
       after
   * - 10
     - The 84 um tag memories, the 28 um FIFO row and a 30 um north band need
       142 um in one column of a 125 um core, and leave 11 um for the tracker.
     - high
     - The die is split by x. The tags stand at x = 0 to 91 um under the ring
       in pins, the FIFO row under the cluster pins, and the tracker and
       tables under the FIFO row.
     - first floorplan run, ``scripts/check_floorplan.py``; it passes on
       run r8
   * - 11
     - The tracker loop is close to the period at the slow corner. One or two
       spare gates and their detour add 65 to 115 ps, which a metal-only
       change cannot win back by resizing.
     - high
     - The base carries a kept OR gate on the reservation check with one
       input tied low, driven in stepping B from an early retry-count decode,
       and closes the loop with at least 30 ps of slack.
     - the routed base's timing report of the tracker loop, then stepping
       B's own sign-off run. In run r8 the worst setup slack anywhere is
       +64.4 ps at SS (whole sign-off), on a path inside the tracker; stepping
       B has not been run
   * - 12
     - A grid node moved off a 16.72 um tag memory leaves its far edge
       16.4 um from the nearest spare group, and abutting memories leave a
       centre line 16.72 um away.
     - medium
     - Spare groups also stand along both long edges of every memory, at
       most 24 um apart, with placeable rows between back-to-back memories.
     - the spare coverage script; in run r8 every core point lies within
       14.7 um of a group
   * - 13
     - Hold buffers at 1,292 memory inputs, a buffer at about 1,400 switching
       ports, shift-mode hold and the clock trees come to 7,200 to 11,100
       cells, against 4,000 planned.
     - medium
     - 9,000 layout cells are budgeted apart from the 50,000 synthesized, the
       outline is sized with them, each FIFO pin edge keeps 4 um of rows, and
       the memory clock pins hang on the register tree.
     - cell counts at synthesis and after routing, in runs/. Run r8 added
       11,613 layout cells (77,094 synthesized, 88,707 routed), above the
       9,000 budgeted, and routed at 53.04% utilization against 52%
   * - 14
     - Cluster A evicts dirty X while its local request table is full, so the
       writeback waits in the cluster request FIFO. B's exclusive snoop takes
       X from A's writeback buffer and finds nothing to mark stale, and A's
       writeback later overwrites B's newer value. An upgrade waiting there
       loses its copy unseen in the same way.
     - high
     - Each cluster request is checked against the tags, queued updates
       included, as it enters the table. A writeback whose line is no longer
       in E or O finishes at once, and an upgrade without a copy is sent as
       RDX.
     - ``+test=writeback``, with the table full and a writeback and an upgrade
       held in the FIFO
   * - 15
     - A holds X in S when B takes X exclusively. The S hit sends nothing to
       A's cluster, and snoops queue behind memory commands, so A can see B's
       later flag through a fill whose completion arrived first and then read
       its stale X.
     - high
     - A hit in S on an RDX or UPG snoop sends INV. A GRANT reaches the
       cluster only after the cluster has answered every snoop sent before
       the grant arrived.
     - ``+test=config``, with a flag and a data line, and the bench's
       check of completion order in every run
   * - 16
     - Data flits carried no source stop, and the tag is a table index that
       every stop uses. Writebacks from stops 3 and 9 with tag 5, homed at
       stop 0, interleave, and the home can write one line's data at the
       other's address or take them for its own fill with tag 5.
     - high
     - Data flits carry the source stop and a write flag. The home matches
       write data by source stop and tag, and a requester matches a fill by
       tag alone.
     - ``+test=interleave``, two writebacks and a fill with one tag
   * - 17
     - P and Q share a set. P's update is queued after Q has read the row and
       written before Q compares, so Q finds no queued update and writes the
       old row back with P valid again. A check of the queue at stage D fails
       too, since P's update is not queued yet.
     - high
     - A written row stays available for matching until every lookup that
       read the memory before the write has passed L2, and L2 takes the
       newest of queued update, written row and memory row.
     - pipeline model (``FIX_TAG_BYPASS``), the tag unit bench
       ``tests/unit/tb_snoop_tags.sv`` with P and Q 1 to 8 cycles apart,
       and ``+test=lookup``
   * - 18
     - After a correct drain at stop H, H still orders new requests for its
       lines. A writeback from stop 7 is ordered, and its beats have only the
       crossing FIFO as a store, which the reset flushes, or they block the
       data ring until the cluster returns.
     - high
     - While hold is set the home retries every new request for its lines.
       Transactions ordered earlier, writebacks included, reach memory before
       drained is reported.
     - ``+test=cluster_reset``, with another stop's writeback ordered just before
       hold
   * - 19
     - An orphan holds the only dirty copy of X, acknowledges, and returns
       the data as a memory write. The acknowledgement can arrive first and
       free the entry, so a third stop reads old memory data and the late
       write can overwrite its newer value. A separate write request would be
       retried for ever against X's busy entry.
     - high
     - The orphan returns the data under the existing tracker entry and
       acknowledges with ACK_W. The home frees the entry only after the
       memory write has completed.
     - ``+test=orphan``, with the orphan supplied by a dirty owner
       and then a read of the line by a third stop
   * - 20
     - A writeback frees its table entry when its beats leave, and the stop
       reuses the tag for another writeback to the same home. The home
       matches the new beats by source stop and tag to the old entry and
       writes one line's data at the other's address.
     - high
     - The requester keeps a writeback's entry, and so its tag, until the
       home's new WR_DONE response, sent after the memory write is done.
     - message model (``FIX_TAG_REUSE``), ``+test=writeback``
   * - 21
     - After an undrained cluster reset the supplier sends NODATA to the
       home, which matches it by requester stop and tag. The requester has
       reused the tag while its last acknowledgement is still on the ring,
       so the home reads memory for the wrong entry.
     - high
     - The supplier sends NODATA to the requester, which passes it to the
       home as NODATA_HOME under the tracker index of its grant.
     - message model (``FIX_NODATA_PATH``), ``+test=cluster_reset``
   * - 22
     - The tracker picks the next free entry a cycle early. Two requests for
       different lines in consecutive cycles both take the entry that the
       first one is allocated in.
     - high
     - The early pick excludes the entry allocated in the same cycle.
     - pipeline model (``FIX_FREE_SEARCH``), ``+test=home`` with six
       adjacent pairs of requests
   * - 23
     - A pending writeback that an exclusive snoop has marked stale still
       matches later snoops, and its stop supplies the line a second time
       from a buffer entry that the cluster has already freed.
     - medium
     - A stale writeback owns nothing, so no snoop matches it.
     - ``+test=workload`` with a second seed (seen there first),
       ``+test=writeback``
   * - 24
     - An upgrade meets a pending writeback of its line at a stop before its
       own requester. The old rule recorded no supply, the upgrade is later
       rewritten to RDX because its copy was lost, and the home reads memory,
       which the stale writeback never updates.
     - high
     - An upgrade that meets a pending writeback is supplied from the
       writeback buffer, and the home grants E with that data.
     - reasoning on the specification; reference model; no bench run drives
       the case yet
   * - 25
     - A stale writeback is dropped while its stop is in the line's waiting
       set. The entry is later reserved for that stop, which never comes
       back, and the line is blocked for good.
     - high
     - WB_DROP takes the stop out of the waiting set and passes a
       reservation for it on.
     - reference model; no bench run drives the case yet
   * - 26
     - A stop is retried in the cycle in which the line's entry completes.
       The completion does not see the new waiting bit, the entry is freed,
       and the retried stop loses its turn.
     - medium
     - The completion waits for a join in the same cycle.
     - ``+test=home`` and ``+test=cluster_reset``
   * - 27
     - A writeback's tracker entry stays busy until its WR_DONE is loaded
       for sending, and WR_DONE has the lowest priority among the home's
       responses. Under response back-pressure it waited 665 cycles, the
       tracker stayed full, and requests that should have been ordered were
       retried, which refilled the response queue ahead of WR_DONE.
     - high
     - fixed: the entry is freed once its WR_DONE is queued in an
       8-entry queue of its own, which goes ahead of the other responses
       when full
     - ``+test=random`` (seed 7) on the RTL as the sign-off's Yosys reads
       it, whose configuration timing leads to this traffic
   * - 28
     - The bench's latency check cannot see the tag update queue, which holds
       the request input for a cycle when it holds three rows. Once the
       WR_DONE queue changed the traffic, ``+test=config`` saw a lookup leave
       one cycle late with its slot free.
     - low (bench)
     - The check takes a request as contended when two tag rows changed in
       the bench's mirror within the 32 cycles before it, since a held
       lookup also delays the requests behind it (``+test=config`` seed 2).
       It excuses at most two of about 9,000 checks in a run. A design that
       holds the input too often right after tag changes is not caught by it.
     - every bench run (the excused count is printed at the end)
   * - 29
     - The bench fixed a snoop-leg request's hold or forward decision with the
       predictor mode of the cycle in which the request was taken. The stop
       decides in stage D, and a request that waited 77 cycles in the input
       buffer behind a stalled output met a mode written in between
       (``+test=random`` seed 8).
     - low (bench)
     - fixed in the bench: a mode change makes every request still in flight
       free to be held or forwarded
     - ``make bench-seeds`` (random seed 8)
   * - 30
     - A writeback's two beats wait in the egress for an empty data slot,
       and the stop sends WB_DONE meanwhile. The specification said WB_DONE
       follows once the beats have left, which the bench read as the ring
       output, so 11 of 200 random runs reported a WB_DONE that no writeback
       owed.
     - low (bench)
     - The specification now says WB_DONE may follow as soon as the stop has
       taken both beats from the cluster, which is all the buffer needs and
       what the design and the reference model do. The bench accepts
       WB_DONE from then on, still checks that both beats reach the home,
       and expects no NODATA_HOME after a cluster reset that follows it.
     - ``+test=random +clu_ns=1.2`` seeds 30, 44, 86 and 100 among others. A
       design that sends WB_DONE on WB_GO fails it.
   * - 31
     - The table frees an entry once its ACK is queued, and the next request
       took the same ring tag and left in the same cycle as that ACK. The
       bench still held the old entry and reported a request sent again
       without a retry, followed by thousands of errors.
     - low (bench)
     - The specification says that a ring tag may leave with a new request
       before the ACK of its last use. The bench keeps a finished entry that
       owes only its ACK apart, and matches that ACK by home, tracker index
       and tag.
     - ``+test=random +clu_ns=1.2`` seed 154
   * - 32
     - A retried UPG took an empty stage D slot while another stop's RDX
       snoop of the line still waited in the input buffer, and so left as
       UPG, as it should. The bench marked the copy lost when it took the
       snoop in and wanted RDX.
     - low (bench)
     - The specification says that a resend already in the pipeline stays
       an UPG, and the rewrite on its own snoop leg covers it. The bench
       accepts an UPG resend only until the snoop that took the copy leaves
       the stop, or until its grant when the stop is its home. A resend that
       enters stage D just behind a held snoop and overtakes it is not
       caught.
     - ``+test=random +clu_ns=1.2`` seed 187. A design that never marks the
       copy lost fails it.
   * - 33
     - A write beat for this home waits at the head of the ring data input
       for its MEM_WR, and the MEM_WR waits behind a MEM_RD for eight free
       command entries. The other entries hold supplied and memory read data
       that cannot be injected while that input is full, so the data channel
       stops for good and WBBUFs and grants wait behind it.
     - high
     - The last command entry is kept for MEM_WR, which waits in a holding
       register of its own. The kept entry frees on MEM_ACK, which does not
       depend on the ring.
     - ``+test=random`` (seeds 40 and 171 hung the stop)
   * - 34
     - A WB_GO reaches the requester while the command table is nearly full,
       and its WBBUF waits about 40 cycles for an entry. A grant that arrives
       meanwhile takes its snapshot of the snoop count without the WBBUF, so
       the GRANT reaches the cluster first.
     - low
     - While a WBBUF waits, the grants wait too and take their snapshot
       again.
     - ``+test=random`` (seeds 1, 26 and 138 at 32 tracker entries)
   * - 35
     - The bench took a lookup's snoop as owed from the cycle in which its
       request was taken at the ring input. A request that the stop held there
       for command table room (75 cycles in one run) had not been looked up,
       and the bench reported a GRANT ahead of its snoop.
     - low (bench)
     - A lookup's snoop is owed from the cycle in which its request leaves
       the ring output, or at the home in which its grant leaves, and the
       specification now says so.
     - every bench run that checks grants
   * - 36
     - The second beat of a memory read leaves the stop in the first cycle of
       a cluster link reset. The command table drops the read's done, the
       tracker entry sends MEM_RD again once the link is up, and the
       requester gets the line a second time, after it may have reused the
       tag.
     - high
     - A beat that has crossed still leaves during a link reset and is
       counted. The read's done is no longer masked by the reset, and it
       cancels the resend that the reset asked for.
     - ``+test=orphan`` (seed 5)
   * - 37
     - With 24 entries the tracker is often full, and the bench's home model
       then misjudged legal answers. It took a retry that met a completion as
       joined although a full tracker may have retried it after the
       completion, freed a reservation given up by WB_DROP at once, left out
       the entries that earlier unanswered requests may have taken, did not
       let another candidate of an open hand-over take the reservation, and
       while the link state was uncertain placed every retry before the
       completion and learned nothing from an order. 14 of 200 random
       seeds and ``+test=ring_reset`` seed 5 failed on correct behaviour.
     - low (bench)
     - Such a retry is kept as an optional joiner, and an entry that only
       optional joiners may hold stays free or reserved until an answer for
       the line or the reuse of its index tells. The interface specification
       now states the completion window and the order of a RETRY against an
       earlier request's answer, and the bench follows it.
     - ``+test=random`` seeds 1 to 200, ``+test=ring_reset`` seeds 2 to 6,
       and a tracker that drops one stop's reservations, which the bench
       still finds
   * - 38
     - A requester frees its ring tag once the ACK of a read is queued. A
       writeback under the same tag can reach the home while that ACK still
       waits on a saturated response ring, and the read's entry still takes
       write data (for an orphan's returned line). The home matched the beats
       by stop and tag and took the highest matching entry, which could be the
       read's. The bench took the first and failed ``+test=random`` seed 145.
     - high
     - fixed: a writeback entry wins over any other entry that matches, in the
       home tracker and in the bench
     - ``make bench-seeds`` and random seed 145; no run yet orders the ACK
       after the beats, so the design side is covered only by reasoning
   * - 39
     - A cluster holds X in E, never writes it and sends EVICT. Its data may
       have come from a dirty supplier's TAKE, which the grant does not
       show, so memory is stale. The EVICT also waits for stage D behind
       the cluster requests ahead of it, and a read that meets the old E tag
       sends SHARE to a cluster that no longer holds X.
     - high
     - The interface specification now allows EVICT only for a line in S,
       and a line in E leaves with WB. No snoop can then ask the cluster for
       an evicted line. The testbench's cluster evicts only S and keeps no
       data of evicted lines, so a supply snoop for a line that it does not
       hold is an error.
     - every bench run with cluster traffic
   * - 40
     - The bench took a line as invalid from the cycle in which the cluster
       sent its EVICT. The stop applied the EVICT about 1,170 cycles later,
       behind requests waiting for table entries, so a lookup in between
       legally sent INV or set the shared bit, and the bench reported it.
     - low (bench)
     - A lookup of a line whose EVICT is pending may find S or I. The record
       shows which where the two differ, an INV that a later GRANT has
       overtaken never comes, and the EVICT counts as applied once a later
       cluster request has left the stop, as the interface specification
       now states. An EVICT of a line that the tags hold in E or O is an
       error.
     - ``+test=random`` seeds 178, 181 and 190, ``+test=writeback`` (three
       snoops that meet a pending EVICT, one at this home), and a stop that
       ignores EVICTs, which the bench still finds
   * - 41
     - The sign-off's gate-level runs start every variable from random values
       or all ones, the bench's own included. An entry that the bench created
       by writing one field of a new associative-array element took the other
       fields from those start values, so a freed line came back reserved for
       a random stop, and every run failed at both netlists.
     - high (bench)
     - Every member of the bench's unpacked structures has an initial value,
       which is what a zero start gave before. ``make bench-seeds`` runs each
       test once from random values as well.
     - ``make bench-seeds`` (the bench before the fix fails ``+test=home``
       there with 11,980 errors)
   * - 42
     - A WB leaves, and an RDX snoop of another stop then marks it stale at
       its own stop, before the home orders it. The home answers WB_GO, the
       requester gives the data up with NODATA_HOME and frees its entry on
       WR_DONE, but never sends WB_DONE, so the cluster's writeback waits for
       good. No run reached the case until the local injection change moved
       the timing.
     - high
     - fixed: a stale writeback that gets WB_GO also queues its WB_DONE,
       after the snoops owed to the cluster, as a dropped one does
     - ``make bench-seeds``, random seed 131 (the cluster's WB of line
       7a14e346 with tag 31 waited for its WB_DONE to the end of the run)
   * - 43
     - Stepping B. A stop's stale writeback gives up the reservation of its
       line's entry, and in the cycles before the entry hands it on, a request
       with a retry count of 3 takes the entry. The tracker entry puts the
       stop whose writeback was dropped back into the waiting set, and the
       entry is held for a stop that has no request for the line until that
       stop asks for it again.
     - high
     - Fixed in the base for its next build. Each tracker entry brings its
       release state out, and the tracker ORs it over the matched entry. A
       kept AND gate (``u_release_hook_and``) feeds the hook's second input
       with that state inverted and the override, which the base ties low.
       The override therefore never takes an entry that is handing on a
       reservation, and the request is retried and joins the set as in the
       base. The release state arrives with the reservation check, so the
       gate is kept in the base rather than built from spare cells, and the
       functional constraints time its tie at 1 so that the base closes the
       path. The spare cells are those of before, with the override at the
       gate's input A, and the ECO script checks the gate by query. The ECO
       ran on the routed base of run r19 (run r19b).
     - ``make model-stepping-b``, check ``stepping_b_one_line`` (passes, and
       fails with ``RELEASE_GATE=false``); ``+test=release_window`` on
       stepping B's RTL, which passes in ``make bench-stepping-b`` and with
       every seed of ``make bench-seeds-stepping-b`` and fails seeds 1 to 4
       with the gate's input B held high; the base unchanged by ``make
       bench``, ``make bench-seeds-sample`` and proofs of the tracker and of
       the synthesized netlist against their earlier RTL (run record g1)
   * - 44
     - Stepping B. The plan held the retry count, the reservation match and
       the order strobe kept by name for the flag. In the routed base of
       commit e09c85d the tracker's retry count register has no load and was
       removed by synthesis, and the order strobe and the reservation match
       are unnamed nets of the flat netlist. Only the hook's OR gate, the two
       ties and the registers keep their names.
     - medium
     - The decode takes the count from the stage D request register
       (``u_req_pipeline.d_flit[12:11]``), which holds the same bits. The
       ECO script finds ``take_reserved`` as the AND gate that the hook
       drives, and the order strobe at the D pin of the ORDERED event
       register. The patched RTL brings the count and ``take_reserved`` out
       as ports, so its registers are those of the base plus the flag, and
       the equivalence proof of stepping B confirms the choice. On the base
       of run r16 the hook meets the match in a NAND2, not the AND2 or OAI21
       of earlier bases, so the script picked the gate whose other inputs
       come from the entries' reserved flags and from none of their reserved
       stop numbers. Synthesis of the two-lane base spread the match over the
       entries and left no such gate, so that base keeps the match on the
       input of a kept AND2 (``u_reserved_match_keep``), and the flag builds
       ``take_reserved`` from it and the release gate's output. The same
       base showed that synthesis may tie the other inputs of the read
       multiplexer's product that the status tie enters to anything, since
       it knows the tie is 0 (run r19: ``ring_rdata[3]`` unequal); the script
       now raises those that a tie holds low.
     - the sign-off of stepping B on the base of run r16 (run b2): its
       equivalence check passed 6 of 6 items, and its rtl check 6 of 6.
       ``make equiv-stepping-b`` proves stepping B's routed netlist equal to
       the patched RTL in 45 s on 4 threads (run e1). ``make
       equiv-stepping-b-fails`` runs the same proof on a copy of that netlist
       whose gate on the flag's D pin is a NOR2 instead of a NAND2. On run
       r18's netlist it found the two not equivalent at ``cfg_rdata[3]``
       (STATUS[3]) with a trace in 370 s and 478 s (two runs on 4 threads),
       and the unchanged netlist was proved equal in 33 s. The earlier proofs
       without a verdict came from the clock tree's copies of clock gates and
       from the flag's spare flop, which no name paired with its register,
       not from scan, lockup latches or spares. On the two-lane base (the
       ECO of commit e30afac) ``make equiv-stepping-b`` proved the netlist
       equal in under a minute, and ``make equiv-stepping-b-fails`` found
       the copy not equivalent at ``cfg_rdata[3]`` with a trace in 284 s.
   * - 45
     - Stepping B. With the hook driven by the retry count alone, a request
       with a count of 3 that meets another stop's reservation while hold is
       set or the link is down is retried without joining the waiting set,
       because a join into a reserved entry requires the hook's output low.
       The base would record it.
     - low
     - The hook is gated by the hold bit and the link, two more spare gates.
     - ``make test-stepping-b``
       (``test_count_three_under_hold_joins_and_reservation_stays``); the
       bench's checker expects the join, and no run is known to reach the
       case
   * - 46
     - Stepping B. Under steady contention every waiting request reaches a
       retry count of 3 within about one transaction and then races for every
       reservation, so rotating priority no longer bounds the wait of a stop
       whose resends keep arriving late.
     - medium
     - None. The plan states it for the forward-progress decision of the
       coherence architects, and the row stays open until then.
     - not checked: the model's progress check shows only that completion
       stays possible
   * - 47
     - Stepping B. The plan's entry table cleared a waiting bit only when a
       reservation was made or a stale WB was dropped, so an override winner
       would stay in the set. With two stops: A wins and B is reserved, A
       asks again with a count of 3 and overrides, B is ordered next, and
       the entry ends reserved for A, which has nothing left to ask. Each
       such line would hold an entry until none is free.
     - high if it held; it does not
     - None needed. Every order in a reserved entry clears the winner's own
       bit in the same write that puts a displaced stop back (the waiting
       set register of ``tracker_entry``), and an order in a free entry
       clears the whole set. The plan's entry table and its Stepping B text
       now say so. The message model clears the bit on an override as well,
       and its invariant that every waiting or reserved stop has a request
       for the line, run with an atomic hand-over, finds no such entry.
     - ``make model-stepping-b``, check ``stepping_b_atomic_release``
       (passes); ``make test-stepping-b``; ``+test=override`` and
       ``+test=home`` on stepping B's RTL
   * - 48
     - Stepping B. For a request with a count of 3 compared just after the
       reserved stop's stale WB, the plan's entry table (the entry is
       DONE and retries it), the Stepping B text (it takes the reservation)
       and the interface's ordering rule (it is retried and joins) gave
       three outcomes.
     - medium
     - Decided from the base RTL. The entry keeps its reservation, marked as
       released, until its waiting set has been unchanged for two cycles,
       which is at least the third cycle after the stale WB's compare. In
       those cycles no request counts as the reserved stop's own, so the
       base retries and records every one, and in stepping B a count of 3
       was then ordered, ended the release and put the dropped stop back.
       The plan's entry table gains the RELEASING state, and the interface's
       ordering rule the stepping B outcome. That failure is row 43, which
       the release gate has since closed.
     - ``+test=release_window`` on stepping B's RTL; ``make
       model-stepping-b``, check ``stepping_b_one_line``
   * - 49
     - Stepping B. The plan said that a request retried for hold or a down
       link leaves the waiting set alone, the interface that it joins, and
       the reason given for gating the hook relied on the first.
     - low
     - Decided from the base RTL, where the join does not depend on hold or
       the link: such a request joins the set of an active entry or of an
       entry reserved for another stop, and only the reserved stop's own
       request is retried without joining. The plan and the interface say
       so, and the gate's reason is restated. The reference model also put
       the reserved stop into its own entry's set under hold (row 51).
     - ``+test=home`` (hold phase) on both RTLs; ``make test-stepping-b``
       (``test_count_three_under_hold_joins_and_reservation_stays``)
   * - 50
     - Stepping B. The spare groups were described as two or three copies of
       0.8 um2 each, while the total of about 120 groups and 100 um2 came
       from one copy a group, so the figures disagreed by two to three
       times.
     - low
     - The plan describes the groups as ``flow/spares.tcl`` builds them: a
       tie and copies of a six-cell set of 0.76 um2, as many copies as 2% of
       the cell area at placement pays for, dealt out over the groups. The
       routed base of commit e09c85d holds 123 groups (71 of three copies,
       52 of two), 246 um2 with the ties, 1.9% of its final cell area. The
       netlist of stepping B is unchanged by this.
     - count of the ``spare_*`` cells in the routed base of commit e09c85d
   * - 51
     - Stepping B review, row 49. The reference model puts the reserved stop
       into its own entry's waiting set when its request is retried for hold
       or a down link. The tracker does not, so after the entry is taken the
       model could reserve it once more for a stop that has been served.
     - low
     - Stepping B's patched model follows the tracker. The base model keeps
       the difference, since the base files stay as frozen.
     - ``make test-stepping-b``
       (``test_count_three_under_hold_joins_and_reservation_stays``)
   * - 52
     - Stepping B bench. In ``+test=override`` with seed 1 the drain after
       the races fails: stop 18's writeback of line 7a135bb6 to the bench's
       home at stop 0 stays open from ring cycle 23,028 on, with stops 20
       and 21 retried behind it. The run holds ACKs for up to 900 cycles,
       and stop 18 had reused tag 0 while the ACK of its read of line
       7a123612, also homed at stop 0, was still held. The bench's model of
       the other homes gave the writeback's beats (cycles 23,046 and 23,047)
       to the first entry of stop 18 and tag 0, which was the read's, and
       that ACK freed them at cycle 23,264. The stop under test is not on
       the beats' path and passed the WB_GO on unchanged.
     - medium (bench)
     - The model of the other homes gives write beats to a writeback entry
       ahead of a read's, as the tracker and the check of this stop's own
       home have done since row 38. The fault was in the base bench, so it
       is fixed there and the stepping B bench patch is made again. An ACK
       that frees an entry holding write beats is now a bench error, which
       reported this case at cycle 23,264 before the fix. The interface
       specification now states the rule. The earlier pass of seed 1 was
       not rerun.
     - ``+test=override`` seed 1 on stepping B's RTL (passes);
       ``make bench-stepping-b`` (19 of 20) and ``make
       bench-seeds-stepping-b`` (113 of 117), where only
       ``+test=release_window`` fails (rows 43 and 54); ``make bench`` (18
       of 18) and ``make bench-seeds`` (109 of 109) on the base
   * - 53
     - Stepping B bench. ``+test=random +seed=28`` fails on stepping B's RTL
       and passes on the base. Stop 17's count-3 request for line 7a15a6b1
       is compared near the completion of stop 18's transaction (cycle
       5,191). The checker takes it as retried before the completion, so
       joined, and reserves the entry for 17. The stop had freed the entry
       and compared it after, with no entry it could take, and later gives
       the entry to another line. The checker's view of the later side leaves
       out that a freed entry is allocated only from the cycle after next.
       The override is not involved, and the base meets the same window
       with other timing.
     - medium (bench)
     - None yet. The seed passes on main after commit c26e176, whose
       changes move the timing, so the window is no longer reached there.
     - ``+test=random +seed=28`` of the stepping B seed sweep on main after
       commit 6955cb3 (failed)
   * - 54
     - Bench. The check of this stop's home takes a later request that it
       sees ordered as proof that every earlier unanswered request for the
       same line was retried. A stale WB is always dropped, and its WB_DROP
       can leave after the later request's snoop leg. In
       ``+test=release_window`` seed 4 on stepping B's RTL, stop 3's stale
       WB of line 7a12179d arrives at cycle 3,902 and stop 9's count-3 read
       at 3,903. The snoop leg leaves at 3,907 and the WB_DROP at 3,908, and
       the check reports a RETRY to the stale WB at 3,907. It then pairs
       stop 3's answers with the wrong lines in every later round.
     - low (bench)
     - fixed in the bench. A WB with the stale bit is left out of that
       inference, because the interface specification drops it with
       WB_DROP whatever else the home does. Seed 4 now fails only as row 43
       predicts (lines still busy after 20,000 cycles), as seeds 1 to 3 do.
     - ``+test=release_window`` seed 4 in ``make bench-seeds-stepping-b``
       (fails for row 43 only)

Weaknesses found after the freeze
---------------------------------

These were found by reasoning or by probing the design while the rows above
were fixed. Each now has a directed bench run, named in the last column, that
was run on the design as it stood at the freeze. Where that run failed, the
failing case is given, the design was fixed at its cause, and the rule went
into the interface specification and, where it models the case, the
reference model. The freeze note of the plan lists the RTL changes. W10,
W11, W14 and W15 were found by these runs, W16 by longer seed runs,
W17 in the team's simulator, W18 to W23 with the repairs of release 1.1
and W24 to W26 with those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 32 30

   * - No.
     - Case
     - Outcome, fix or reason
     - Covered by
   * - W1
     - RECs always go first at the response egress, and the 32-cycle wait
       counter restarts at every local response, so a steady train of RECs
       can hold a home answer or a table ACK back without bound. The home's
       answer queue then fills and stalls the request input, or no table
       entry frees. The workload's throughput swings with the seed for this
       reason (request channel 702 to 933 flits per 1,000 cycles over seeds
       1 to 7).
     - fixed (see the specification, section "Local injection", and the
       review of that change below). The response sources take turns, RECs
       and grants rotate, every source counts the flits that pass it, and a
       source passed 32 times goes ahead of one through flit while the input
       stays open. The first version of the change failed 5 of the 245 runs
       of ``make bench-seeds``. Random seed 36 came from a WR_DONE queue that
       no longer went first when full, which the home model's completion
       window relies on, and the runs that hung (``+test=saturate`` seed 2,
       random seed 26) waited for a WB_DONE (row 42). Random seeds 67 and
       132 were not examined before that version was replaced, and pass
       with the final one. Still lowest entry first, and not bounded by these
       rules: the local table's ACKs and its tag writes, resends and new
       requests. Covered by ``+test=workload``, ``+test=saturate`` (MAX_WAIT),
       ``make bench-seeds`` and the random run over seeds 1 to 200. The
       response channel now meets its goal on every seed, while the request
       and data goals are still missed for other causes (``make
       workload-seeds``, run record w1).
     - ``+test=workload``, ``+test=saturate``, ``make bench-seeds``,
       ``make workload-seeds``
   * - W2
     - A grant waits while a WBBUF waits for a command entry (row 34). A
       steady stream of writebacks could hold grants back for a long time.
     - design unchanged, covered by hand only (open). The cluster reads lines
       exclusive and writes them back while its snoop answers come 100
       cycles late. The longest wait from the grant at the ring input to the
       cluster was 128 cycles (seed 1), and 130 after the merge with the W1
       change, against a bound of 1,500 that the run checks. After that
       merge the run failed at ring cycle 4,822 because no GRANT reached the
       cluster in window 3, although none was owed then. This home's tracker
       held all 24 entries and retried the stop's own requests for want of a
       free entry (W14), and the bench's other homes served its requests for
       contended lines in turn with several other stops. The specification
       bounds neither wait, so a window of 1,000 cycles now needs a GRANT
       only when one was owed at its start, and grants still owed at each
       window's end are held to the bound as well (run record w3). The run
       now reports its WBBUF commands. Seed 1 sent one on the W2 branch and
       none after the merge, because every cluster tag waited for a retried
       read and no writeback could start. Seeds 2 to 4 and the run from
       random start values sent none either. With a tenth of the other
       stops' lines homed here (``+env_home_percent=10``) the stream is real,
       with 50 to 61 WBBUFs, a grant owed in every window and the longest
       wait 267 to 421 cycles on seeds 1 to 4. Seeds 1, 3 and 4 pass, and
       seed 2 fails on W15, so that variant is not yet in the sweep. Seed 2
       of the default run, which failed on the W2 branch (W10), passes after
       the merge because its timing moved.
     - ``+test=writeback_stream``, by hand with ``+env_home_percent=10``
   * - W3
     - The grant-ordering counters are 6 bits and compared modulo 64. The
       cluster held its completion input while it answered 40 INVs, and
       three grants whose count had been met fell out of the window and
       never reached the cluster.
     - fixed: a completion whose count is met moves its snapshot to the
       answer count in every cycle that it waits
     - ``+test=grant_count``
   * - W4
     - The cluster sent the first beat of the stop's own writeback and was
       reset before the second. The beat went to the home as write data and
       the writeback then answered NODATA_HOME, so the home saw half a line.
     - fixed with W5: a line from the cluster leaves whole or not at all,
       and a writeback with no beat out gives its data up with NODATA_HOME
     - ``+test=reset_beats``
   * - W5
     - A cluster reset between the two beats of a supply gave the requester
       beat 0 and then NODATA, and the home's memory data after it. Between
       the beats of a memory read, the read was sent again and the
       requester got beat 0 twice.
     - fixed: beat 0 waits in the data path until beat 1 has been captured,
       and while the link is down a beat 0 that has not left is dropped with
       its beat 1. A supply whose beat 0 has left owes no NODATA.
     - ``+test=reset_beats``
   * - W6
     - The ring data output was stopped while the cluster supplied lines and
       stayed stopped across a cluster reset until memory reads at this home
       had taken command indexes again. Beats from before the reset were
       counted for the new commands, and requesters got lines that were not
       theirs.
     - fixed: a beat 1 whose beat 0 has left still leaves after a link
       reset, keeps its command index out of use and holds the home's memory
       commands and an orphan writeback's give-up until it has left
     - ``+test=reset_backpressure``
   * - W7, W8
     - FILL_DONE and EVICT or WB cross the link in different FIFOs. With
       FILL_DONE behind a burst of snoop answers, a WB sent as soon as
       FILL_DONE was taken reached stage D first, was finished at once with
       its data lost, and the tag write left a stale E tag. A later SHARE of
       the line went to a cluster that held nothing, which with a cluster
       that answers SNOOP_ACK without beats leaves the requester waiting for
       good.
     - fixed: a cluster request for a line whose entry waits for FILL_DONE
       or its tag write stays in the holding register until the tag write
       has been taken. The interface specification orders the two and
       requires beats on every answer to a supply snoop.
     - ``+test=fill_evict`` (cluster clock 0.5 ns)
   * - W9
     - The bench's pending-EVICT window: an RDX or UPG that meets a pending
       EVICT gives the same record either way, so an INV left out with no
       later GRANT went unchecked, and an EVICT with no later cluster
       request stayed pending to the end of the run.
     - fixed in the bench: when an EVICT or an optional INV is still open
       after the drain, every run sends one more cluster request, after
       which none may remain. The workload run reaches this with two EVICTs.
     - every bench run
   * - W10
     - ``+test=writeback_stream +seed=2``, with half the lines homed here
       and the tracker full. A stale WB from the reserved stop 4 was
       dropped, and the home passed the reservation to stop 3, the next
       waiting stop after stop 1, which was ordered last. The bench counted
       from stop 4 and expected stop 6. The design before the W2 to W9
       changes does the same.
     - the specification did not say where the count starts. It now counts
       from the last stop that was ordered, as the design does, and the
       bench follows. The run still fails later (ring cycle 12,649) on the
       tracker index that the bench expects for another line, which is
       open.
     - ``+test=writeback_stream`` seed 2 (failed on the W2 branch, passes
       after the merge with W1 without reaching the case)
   * - W11
     - A fill's tag write was in stage D, L1 or L2 when the cluster was
       reset. Its row update was queued after the walk had begun and written
       once it ended, so the tags showed the line for a cluster that held
       nothing, and a later RDX sent TAKE to it (3 of 16 reset offsets).
     - fixed: an operation that was in the pipeline when a walk began
       queues no update. Dropping every update during the walk was tried
       first and lost tag writes of fills that the reopened link allowed
       before the walk ended (``+test=ring_reset``, ``+test=cluster_reset``).
     - ``+test=reset_tag_write``
   * - W12
     - The clock tree script splits each tracker owner gate (55 registers)
       into three copies by location, so the waiting set and ``next_stop``
       of one entry can sit under different copies. The worst path of the
       block, from a waiting bit to ``next_stop``, then has -10.8 ps of skew
       against -5.2 ps with one gate, about 6 ps of its +48.9 ps (run r15).
     - open (layout). The split is kept because it takes the owner gates
       from 55.7 to 35.7 ps ahead of their registers.
     - run r15, clock tree and timing reports
   * - W13
     - The stop takes every passing REC off the ring and later sends its
       merged REC into a new response slot. On a saturated ring that slot
       comes only from a response that ends at the stop, so record slots
       wait for it (3.9 of 16 on average in the workload run), the table
       runs short of space in 844 of 5,000 cycles, and each request refused
       for it leaves an empty request slot that no local operation fills
       (492 of the 757 empty slots, run record w2).
     - fixed for the response-slot wait, open for a second cause. A complete
       REC now moves to a 16-entry REC queue and frees its slot, and stage D
       has a local lane that fills the slots that tag writes and requests
       ending here left empty (commit 3307453, run record w6): the workload
       run reaches 994 and six of seeds 2 to 9 reach 968 to 995. In seeds 3
       and 6 (767 and 921) the slots wait for their upstream RECs, which the
       testbench queues behind a response backlog of 40 to 109, and 16 slots
       for trailing records are what the specification allows, so the
       table still runs short there. Earlier attempts (a REC merged in
       flight, responses in turn, a starved flit going ahead) are in run
       records w1 and w2; the REC merged in flight was tried again on the
       current testbench and lowered seed 1 to 788, because its upstream
       RECs then waited longer (10.7 slots on average)
     - ``make workload-seeds``, run records w2, w5 and w6 (slot probe)
   * - W14
     - A request that meets a full tracker is retried without a reservation,
       so under steady traffic to one home it can lose the race for a freed
       entry for any time. In ``+test=writeback_stream`` the tracker stayed
       at 24 entries, and this stop's RDX of line 7a188d9e, homed here, was
       retried 25 times from ring cycle 2,073, each time with no entry free, and
       was ordered at 11,231.
     - open. The specification retries on a full tracker without a bound,
       and the forward-progress override of stepping B covers reservations
       only. Bounding it needs an architecture change and its own review.
     - none checks a bound. ``+test=writeback_stream`` shows the case.
   * - W15
     - ``+test=writeback_stream +env_home_percent=10 +seed=2`` reports four
       requests that took a table entry above a lower one that was free
       (from ring cycle 6,575, entry 11 while entries 8 to 10 had been free
       for 55 to 84 cycles before the request was handed over). The
       interface specification said that the table allocates its lowest free
       entry and frees a writeback's entry on WR_DONE, and the plan's entry
       states freed it on WB_DROP. Seeds 8, 10 and 20 of the same run failed
       in the same way (seeds 1 to 20 were run), and so did
       ``+test=cluster_reset +seed=144``. On the RTL of commit a956eae the
       locked bench fails seeds 2, 3, 5, 8, 9, 10, 13, 15, 16 and 18 of that
       run and ``+test=cluster_reset +clu_ns=1.3 +seed=7`` in the same way,
       and ``+test=cluster_reset +seed=144`` passes.
     - closed (specification). The design's behaviour is the specified one.
       The allocation takes the lowest entry whose state is FREE, and an
       entry that got WB_DROP, or WR_DONE before its WB_DONE had left, stays
       in FINISH until that WB_DONE has been sent to the cluster. The WB_DONE
       waits in the entry for the answers to earlier snoops, which this run's
       cluster sends 100 cycles late. In seed 2, entries 8 to 10 got WB_DROP
       at cycles 6,475 to 6,504 and sent WB_DONE at 6,581 to 6,606, so the
       request took entry 11 at 6,570. In every report of seeds 2, 8, 10 and
       20 the lower entries were held in this way for 71 to 113 cycles. The
       hold came with commit f05017e, which made WB_DONE wait for snoop
       answers without a change to the specification. The interface
       specification (section "Local requests") now gives when each kind of
       entry is free again, with its cycle offsets, and the plan's entry
       states have FINISH. Neither model frees an entry before its WB_DONE
       is queued, which agrees with the rule, and neither compares table
       entries with the design in a committed run. The
       testbench still frees the entry on WB_DROP or WR_DONE in its
       lowest-free check. It is to count the entry as taken until its
       WB_DONE reaches the cluster, and that change follows as a bench item,
       because the testbench is held as released.
       A design change was tried first. It kept a waiting WB_DONE in a
       register beside its entry and freed the entry on WR_DONE or WB_DROP,
       because the allocation alone cannot be changed while the WB_DONE is
       kept in the entry itself. It passed seeds 1 to 20 of this run, but
       over seeds 1 to 400 of ``+test=cluster_reset`` on the RTL of that
       time it failed 13 against the design's 6, and three of its failures (seeds 86, 91 and 356) were
       of kinds that the design did not show there. Seed 86 sent WBBUF to
       the reset cluster for an orphaned writeback, logic that the trial
       does not change. It was therefore not merged.
     - the same run, seeds 1 to 20, and ``+test=cluster_reset +clu_ns=1.3
       +seed=7``, once the bench item is in (they fail on the locked bench)
   * - W16
     - Seeds beyond the sweep fail on the re-frozen design with the locked
       testbench: ``+test=writeback_stream`` 7 of seeds 1 to 100 (the home
       answered an order where a retry was expected, or tracker entry
       errors), ``+test=cluster_reset +clu_ns=1.3`` 18 of seeds 1 to 400
       (12 with the home retrying where an order was expected, the link-down
       case of W15's trial, the others with a WR_DONE for no finished memory
       write or a ring request with no cluster request behind it), and
       ``+test=writeback_stream +env_home_percent=10`` seeds 35, 45, 57 and
       199 besides W15 (a latency of 5 where 4 was expected, a tracker
       lowest-free error, a request forwarded where it should be held).
     - open. Found while W15 was examined; the causes were not examined,
       and it is not known which are design faults and which are testbench
       checks stricter than the specification. Every run of ``make
       bench-seeds`` passes.
     - the runs named, with those seeds (fail)
   * - W17
     - The team's simulator (``tools/README.rst``) no longer builds the
       testbench as released, and on a scratch copy that it builds, the
       workload run with seed 1 gives 825 request flits per 1,000 cycles
       against 994 in the sign-off's simulator (Verilator), with 993 and 989
       on the other channels. Request figures for seeds 1 to 9 are 825, 995,
       982, 994, 995, 783, 990, 995 and 991 there, against 994, 995, 767,
       994, 968, 921, 993, 995 and 990. The simulators differ in timing from
       the first configuration access, because Verilator lets a register see
       a nonblocking assignment that the configuration driver made on the
       same clock edge, which the standard does not. Every bench run passes
       in both.
     - open. The 980 goal of the workload run is met in the sign-off's
       simulator only, and in neither for every seed. Seed 1 in the team's
       simulator loses its slots to the refusal of W13, as seeds 3 and 6 do
       in Verilator. From about ring cycle 2,300 the record table holds 11
       to 16 slots that wait for upstream RECs behind a testbench response
       queue of up to 148, the ring request input is refused, and 387 of the
       872 empty stage D slots are such refusal bubbles (slot probe). The
       stop never refuses a response. Before that the request output had no
       empty slot. A further 318 empty slots came in the cycle after a
       local request was taken, because the table's operation register
       cannot reload in that cycle (398 of 1,162 in Verilator's seed 3).
       The specification does not require every empty slot to be used, so
       that reload is a throughput weakness, and removing it was not tried.
       The bench's "owed" count of 29 since cycle 366 counts requests
       waiting in the cluster crossing and is above zero in every workload
       run, the passing ones included. The testbench is held as released,
       so its fix for the team's simulator is a bench item.
     - ``+test=workload`` with seeds 1 to 9, in both simulators, on the
       scratch copy
   * - W18
     - The ring side of each crossing FIFO is still opened and closed by
       the asynchronous link reset (``ring_open``), so a response offered
       in the cycle in which a cluster reset is asserted can reach some
       registers of the response path and the command queue and not others.
     - open. The repair of R6 kept the asynchronous form at the ports, as
       the plan allows for port gating. Taking ``ring_open`` from its flop
       alone would remove the case. Found by reasoning.
     - no run
   * - W19
     - A cluster reset seen in the very cycle in which a supply snoop
       reaches stage L2 is not tested, and a supply snoop registered in the
       last cycle of a link reset would be allocated after the reset and
       sent to the new cluster.
     - open. The testbench's ring model cannot take the miss that the stop
       then rightly answers. The second case needs a lookup that hits
       during the walk, which the tags do not give, so it is taken as
       unreachable. Found by reasoning.
     - ``+test=reset_supply`` covers resets 1 to 4 cycles after stage L2
   * - W20
     - The local request table accepts any grant for a waiting read (a
       GNT_U for an RDS, for example).
     - open. The plan's tables do not separate the grant kinds, and an UPG
       rewritten to RDX on its way is legally granted as RDX.
     - no run
   * - W21
     - A NODATA_HOME for a read still on its snoop leg is accepted with no
       effect, where the plan's table sets the supplier failed.
     - open. It cannot arrive there in a legal sequence.
     - no run
   * - W22
     - The stray-leg gate of R8 brings the tracker compare of stage D, in
       structure, to the opcode bits of the local resend bypass and so to
       the request input's admission. Logically the opcode of a resend does
       not reach the admission, and a resend in the cycle after a stray leg
       cannot be timed from the ports, so it is not tested.
     - open. The layout's timing includes the path (run r21).
     - no run for the resend
   * - W23
     - The checks added for R8 are exercised by block benches only. The
       top-level testbench sends no unexpected message, so mutants of those
       checks can survive the sign-off's draw.
     - open
     - ``make unit`` (block benches)
   * - W24
     - The run for R10 sends a SNOOP_ACK to a free index and to a MEM_RD, a
       MEM_ACK to an INV and a SNOOP_ACK to a MEM_WR. A second SNOOP_ACK to
       a SHARE or TAKE that is answered but still sending its beats is not
       sent, since its window cannot be timed from the ports.
     - open. The same check refuses it (the entry is marked answered).
     - ``+test=stray_answer`` for the other cases
   * - W25
     - The run for R11 holds a resend of the UPG. A first UPG held in
       stage E past the other stop's grant takes the same path in the RTL
       but is not built at the top level, and the protocol models do not
       include the home's rewrite of its own upgrade.
     - open
     - ``+test=upgrade_home``; the pipeline block bench sends own orders
       at the home
   * - W26
     - The fault cases of ``make unit-fails`` and of the reset check are
       applied with fuzz, so a stale patch can still apply, and the fault
       targets accept any failure of their bench rather than the cases
       that the fault should break.
     - open. The patches now apply exactly, and the failing cases were
       compared by hand with those of the commit that wrote them.
     - the fault targets

Review of the local injection change
------------------------------------

The plan of the W1 fix (commit d40814f) was reviewed from the specification,
the interface specification and the requirements alone. Rows 4, 7 and 8 and
a note on fill beats that reach a requester before its grant concern the
design outside the change and stay with the open weaknesses above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - Every stop starves at once and closes its input. Each stop's output
       then waits for the next stop's input, no flit moves, and no counter
       ever clears, so the ring deadlocks.
     - high
     - fixed: the input is never closed. A source passed 32 times goes
       ahead of one through flit, which waits in the stop's own middle
       register or input buffer, and only while the free-entry rule allows
     - reasoning in the specification. No model has a ring of stops, so
       the case is not model-checked; the bench drives one stop
   * - L2
     - The counter counted cycles with the output not ready, so back-pressure
       set starvation at every stop upstream, and MAX_WAIT could not check a
       bound stated in ready cycles.
     - medium
     - fixed: a counter counts only flits that take a slot ahead of its
       source, and MAX_WAIT holds that count
     - ``+test=saturate``: MAX_WAIT must stay at most 2 while an output is
       blocked (the counter of every cycle gave 32 there)
   * - L3
     - A cluster reset flushes a starved source's flit, its counter stays at
       32, and the stop never takes a ring request again.
     - high
     - fixed: a counter clears as soon as its source stops offering, and no
       counter closes an input any longer
     - ``+test=cluster_reset`` and ``+test=orphan`` in ``make bench-seeds``
   * - L4
     - A write beat for this home waits for its MEM_WR while the link is down
       and holds the data input for the whole reset.
     - medium
     - not part of this change. The data path drops a write beat for this
       home while the link is down and counts the write as lost
     - open weaknesses
   * - L5
     - An orphan's returned beats are a data source with no counter.
     - medium
     - no change: the data path rewrites an orphan's beats in stage R and
       sends them down the through path, so they go ahead of local beats
     - ``+test=orphan``
   * - L6
     - ACKs rotating over entries: an entry that is free once its ACK is
       queued could queue a second ACK before the first leaves, and lose it
       or send it with the new use's home and index.
     - medium
     - not built: ACKs stay lowest entry first, and an entry leaves FINISH
       only once the egress has taken its ACK, so it never holds two. The
       lowest-first order is not bounded by the new rules (W1)
     - reasoning on the local table
   * - L7
     - FILL_DONE and EVICT cross in different FIFOs, so "tag writes go
       first" cannot keep an EVICT behind the tag write of its line.
     - medium
     - not part of this change (W7)
     - open weaknesses
   * - L8
     - An entry with its tag write queued is orphaned by a cluster reset. The
       write either lands after the walk or never sends its ACK.
     - medium
     - not part of this change
     - open weaknesses
   * - L9
     - The request bound of 32 + 4 cycles left out the tag writes and the
       credits.
     - low
     - fixed in the text: the bound is now counted in passing requests,
       32 + 1 plus those that pass while the operation waits for room in the
       update queue or the command table
     - ``+test=saturate`` reports MAX_WAIT, and checks it at 32 or 33 for
       cluster requests on a saturated request input
   * - L10
     - The grant bound used depth 24 only.
     - low
     - fixed in the text: (TRACKER_DEPTH x 3 + 8) x 39 passing flits
     - reasoning

Review of the two-lane stage D
------------------------------

The plan of the local lane in stage D and of the REC queue (commits 791befe,
2f5bf58 and e9acee4) was reviewed by a pass that had not seen them, from the
requirements, the changed part of the specification and the RTL. It worked
the cases of a lookup of a set whose write is queued, a full update queue, both
lanes on one bank, a fill's tag write against an EVICT, a reset of each clock
domain alone and the first access after it, and then the credits, the marks of
a resend, the wait counter, the REC queue, W14 and the stepping B decode. It
read the RTL named in each row and ran the bench, scratch directed tests in a
copy of the testbench and the workload seeds. It did not read the command
table, the cluster bridge, the data path or the constraints, and ran neither
the models nor synthesis.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - A WB's entry check is in stage D in cycle c and clears the tag at L2.
       A snoop of the line in stage D in c+1 to c+3 misses the tag through
       the bypass and finds no pending writeback, which counted only from
       SEND. In a scratch directed test (commit 2f5bf58 and the base d0f8029
       alike) an RDX three cycles after the check got record 00, its
       requester was granted memory data, and the WB later overwrote it. A
       UPG in its check misses upgrade_lost the same way (by reading). Older
       than the lanes.
     - high
     - fixed in commit 5a4f1cf: WB and UPG entries count for the snoop
       compare from the check on, and a WB still in its check gives the hit
       at L2 only if the check found the line owned
     - ``make unit-window`` (238 cases; ``make unit-window-fails`` fails on the
       fix reverted); the locked bench
       holds snoops of a line while a cluster request for it is in flight,
       so it cannot reach the window
   * - V2
     - Both lanes want the one lookup port.
     - none
     - the join requires that at most one of the pair reads the tags, the
       starved local operation goes alone, and every update comes from the
       lane that looked up
     - ``+test=lookup``, the seed sweep, the unit bench of the request
       pipeline
   * - V3
     - Stage I and stage D classified a request from the live enable. An
       enable flip between them could leak a stage E credit (0 to 1), or
       drop the ring flit beside a joined resend and free a credit never
       taken (1 to 0). A stop number write could let both lanes look up in
       one cycle.
     - medium
     - fixed for enable in commit 5a4f1cf: stage D uses the enable that
       stage I saw. A stop number written under traffic is left open; the
       configuration changes it only while the stop is disabled
     - ``make unit-window`` (enable flips at every request class)
   * - V4
     - A full update queue under saturation.
     - none
     - every reading operation waits for queue room, so a cycle with the
       queue high admits no lookup and the next one pops; the base's
       argument for four entries holds. Measured peak 3 entries. A resend
       or a read that needs no room cannot use an idle stage D while a ring
       request waits at stage I for room (slots only)
     - ``+test=lookup``, the probe's queue occupancy (run record w6)
   * - V5
     - A fill's tag write against an EVICT or WB of the line (W7, W8) and
       against a snoop of the line.
     - none
     - operations still leave the operation register one at a time, so the
       earliest later operation of the line is in stage D five cycles after
       the tag write and finds the queued row; the protocol sends no snoop
       of the line that close. The table's ACKING row said the ACK waits for
       L2, but it leaves when the tag write is taken (text corrected)
     - ``+test=fill_evict``
   * - V6
     - A reset of each clock domain alone with writes queued or a local
       operation in the lane, and the first access after each reset.
     - none
     - the ring reset clears both lanes and the credits; a cluster reset's
       walk drops the updates of operations in flight; the configuration
       reset does not touch the lanes
     - ``+test=ring_reset``, ``cluster_reset``, ``orphan``,
       ``reset_tag_write``, ``reset_beats``, ``reset_backpressure``
   * - V7
     - Credits with requests that end here taken without one.
     - none
     - at most one of a pair takes a credit, the counter falls only when a
       credit is taken, and every consumed request that took one returns it
     - ``+test=backpressure``, ``+test=saturate``
   * - V8
     - A resend joins a snoop leg of its own line back at its home.
     - low
     - the resend leaves with the marks of the cycle before and the entry
       takes the snoop's marks a cycle later, which is the order of a resend
       one cycle earlier; a WB is then retried or dropped, a UPG resent as
       RDX. The specification's wording was adjusted
     - the seed sweep
   * - V9
     - A stop that is home of its own line: its UPG's snoop leg ends at the
       home and is never rewritten to RDX, so an UPG resend that waited in
       the stalled request egress while another stop's RDX took the line
       leaves after that grant and is granted GNT_U without data. In
       stepping B the other stop's writeback can reach memory meanwhile, and
       the cluster ends in E without valid data.
     - high
     - fixed: the home orders an UPG of its own cluster whose table entry is
       marked copy lost as RDX, in the tracker entry and on the snoop leg.
       Not in the protocol models
     - ``+test=upgrade_home``, and ``make unit`` (own orders in the
       pipeline bench)
   * - V10
     - The local operation's wait counter.
     - none
     - a join is a take, not a pass; the bound of 32 + 1 holds
     - ``+test=saturate``
   * - V11
     - The REC queue: order, full queue, and the plan's figures.
     - medium
     - the queue is correct. W13's refusals remain in seeds whose RECs
       trail behind the testbench's response backlog, a cause the queue
       does not touch; the plan's figures were re-measured (run record w6)
     - ``make workload-seeds``
   * - V12
     - The testbench flags a FILL_DONE taken in the cycle that a ring reset
       begins (``+test=ring_reset`` at commit 791befe). It recurs on the
       re-frozen design: ``+test=ring_reset`` with seeds 1 to 300 at cluster
       periods of 1.0, 0.7, 1.3 and 1.6 ns failed 30 of the 1,200 runs (9,
       13, 8 and 0), each at ring cycle 1524, one of them on a WB_DONE in
       the same way. Seeds 1 to 20 and every committed run pass.
     - low
     - testbench, open: it clears its table before it handles the cluster
       events of that cycle. The specification allows the transfer. A
       scratch copy that handles the pending events first passed all 1,200
       runs, ``make bench`` and ``make bench-seeds-sample``. The bench is
       held as released. No sign-off run fails on it, so it has no row in
       ``signoff/pending``
     - ``+test=ring_reset`` with seeds 1 to 300 (30 fail)
   * - V13
     - The plan's figures for the lanes did not match a run record.
     - medium
     - corrected from run record w6
     - ``make workload-seeds``
   * - V14
     - W14, a full tracker retries without bound.
     - medium
     - not bounded by this change, which leaves the tracker alone; W14
       stays open
     - none checks a bound
   * - V15
     - The change alters the frozen base, so stepping B's spare-cell table,
       ECO placement and proofs belong to the old base.
     - medium
     - stepping B is rebuilt on the new routed base
     - stepping B's sign-off and ``make equiv-stepping-b``
   * - V16
     - Sentences of the specification that no longer matched (the CHECK row
       for RDS and RDX, the entry check in the interface specification).
     - low
     - corrected
     - reading
   * - V17
     - Found by the block bench of the request pipeline, older than the
       lanes. A snoop leg back at its home with its record attached matches
       no tracker entry (stage D raises ERROR[2]), and the record table
       offers a final record in the cycle that the leg reaches L2. The
       pipeline gave the tracker the leg's index (0) and record and held the
       table's back, so entry 0 took a record that was not its own.
     - low
     - fixed: only a leg that matched an entry takes the final record port
     - ``make unit`` (``+test=unexpected_home`` of the pipeline bench)

Review of the release gate
--------------------------

The base change for review row 43 (the release state on a kept AND gate in
front of the hook, the tie timed at 1) and the later ECO changes (the kept
reservation match, the count decode as an AO22, the status read fix) were
reviewed by a pass that had not seen them, from the specification, the RTL,
the RTL patch, the constraints and the ECO script. It ran the stepping B
bench runs ``release_window`` (seeds 1 to 3) and ``override``, the model
check ``stepping_b_one_line`` with and without the gate, a scratch block
bench of the patched tracker (15 cases, the flag's set condition as the RTL
and as the ECO build it) and a timing test of the constraint. It found the
base's order unchanged with the tie low, the override closed in every cycle
of the window, and the ECO's flag equal to the RTL's. It did not run the
sign-off, the layout or the proofs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The interface specification ended the WB_DROP window 4 cycles after
       the WB_DROP left, but each join restarts the count, so a count-3
       request 8 cycles after it could still be retried.
     - medium
     - corrected: the window ends 4 cycles after the later of the WB_DROP and
       the last RETRY for the line that follows it
     - ``make unit`` (``unit-tracker`` and ``unit-tracker-stepping-b``, windows
       stretched by joins)
   * - G2
     - If the tie's pin names in ``constraints/func.sdc`` stopped matching,
       ``set_case_analysis`` would quietly do nothing and the release path
       would go untimed in the base.
     - low
     - fixed: the constraint check reads the SDC of both modes on the placed
       design and fails on a search that matches nothing, ``-quiet`` or not,
       on a constraint given an empty list and on any warning of the read.
       The names match in synthesis, layout and sign-off (run g2: +75.6 ps on
       the path).
     - ``make check-constraints`` and ``make check-constraints-fails`` (the
       tie's pin names misspelt), both in CI's layout line; run g2
   * - G3
     - The status read fix raises every input that a tie holds low in the
       tie's product of the read multiplexer. That is right for AND-OR
       cells only, and on an OR-AND cell it could raise an input that must
       stay low.
     - low
     - fixed: the fix acts only where the product is an AND-OR cell (AO or
       AOI), names each pin that it raises in the ECO log, and stops before
       any edit on any other kind of cell
     - ``make stepping-b-status-fails`` (the product swapped for its OR-AND
       twin on a copy of the base); the sign-off's equiv and rtl checks,
       ``make equiv-stepping-b``
   * - G4
     - Only the first cycle of the release window is reached by a committed
       run; the hand-over cycle, the cycle after it, a window stretched by
       joins and hold over the window are reached only by the scratch bench.
     - low
     - fixed by a block bench of the tracker with the stop's reservation
       hook, on the base RTL and on stepping B's patched copy. It reaches
       the hand-over cycle, the cycle after it, windows stretched by joins
       two cycles apart and in every cycle, another stale WB in the window,
       and hold or a down link over the whole window. In each it checks the
       outcome of every compare, the answers, and the entry with its
       waiting set, last winner and reservation. With the release gate's
       input B held high on stepping B's RTL it fails 6 cases that pass
       without the fault, the hand-over cycle with a count of 3 among them.
       The bench's first version also found row G6.
     - ``make unit`` (``unit-tracker``, ``unit-tracker-stepping-b``) and
       ``make unit-tracker-fails``
   * - G5
     - Stale sentences (the proof called open, the ECO called not run, the
       decode's spares and wire, two loads where there are three, a model
       figure from before the gate).
     - low
     - corrected
     - reading
   * - G6
     - The plan's entry table handed a released reservation on after two
       cycles with the waiting set unchanged, but the RTL restarts that count
       on every WB_DROP for the line, also of a stop that is not waiting.
       The tracker bench, written from the table, failed its case of a
       second stale WB in the window on both RTLs (hand-over one cycle later
       than the table gave).
     - low
     - corrected in the plan (specification): the count restarts on every
       join and WB_DROP for the line. The RTL is frozen, the hand-over comes
       at most one cycle later for each stale WB of the line, and the
       interface specification's window allows either order there. The
       bench follows the corrected table.
     - ``make unit`` (the case of a stale WB of a stop that is not waiting)

Defects of release 1.1
----------------------

These cases were found on release 1.1 with the ring driven around one stop,
each in a legal sequence of the interface specification or with a message
that the stop must reject. Each was mended at its cause and has a run that
failed on the release's RTL and passes now.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A stale WB compared in the cycle in which its line's entry completes,
       or in the cycle in which a released reservation is handed on, left
       the entry reserved for the stop that the WB_DROP had just taken out
       of the waiting set, and every later request for the line was retried.
     - high
     - fixed: completion and the hand-over also wait out a WB_DROP of the
       same cycle
     - ``make unit-tracker`` and ``unit-tracker-stepping-b`` (stale WB one
       cycle before, in, and after the completion and the hand-over cycle)
   * - R2
     - A SHARE or TAKE looked up as a cluster reset began was dropped while
       its record already said supplied, so the requester got a grant and
       no data and the home kept the entry.
     - high
     - fixed: the command table keeps the snoop and owes NODATA for it
     - ``+test=reset_supply`` in ``make bench``
   * - R3
     - An orphan WB answered a passing snoop, and the stop sent WBBUF to the
       new cluster.
     - high
     - fixed: a snoop misses an orphan WB, as it misses a stale one
     - ``make unit-local-table`` (orphan writeback)
   * - R4
     - A memory write that lost a beat in the home's cluster reset was given
       up and then reopened by its other beat or its ACK_W, so a MEM_WR with
       one beat or none reached the new cluster and the line stayed busy.
     - high
     - fixed: a given-up write stays closed, its later beats are dropped,
       and WR_DONE waits until both beats have come
     - ``make unit-home-data`` and ``unit-home-data-stepping-b``
       (``write_reset``, also at a 20 ns cluster clock)
   * - R5
     - A memory read whose beat 1 left after a cluster reset was sent again,
       and the requester got the line twice.
     - high
     - fixed: memory commands wait one more cycle after a carried beat
       leaves, until its done notice has reached the entry
     - ``make unit-home-data`` (``read_carried``)
   * - R6
     - The ring logic used the link reset's asynchronous assertion as data,
       so registers could see it in different cycles (a skipped tag walk, a
       lost NODATA).
     - medium
     - fixed: the ring logic takes the link reset through two ring_clk
       flops, and the crossing entry for resets names only the reset
       synchronizers. The sign-off's crossing check does not follow a reset
       synchronizer's clear to its output, so it passes before and after.
     - ``make unit-link-reset`` (ten reset offsets across a ring period)
   * - R7
     - Each writeback to the home stopped the ring data channel for about
       six cycles (878 to 885 beats per 1,000 cycles with one writeback
       every 45 to 70 cycles).
     - medium
     - fixed: write beats step aside into a two-beat write queue (996 beats
       in and 1,000 out)
     - ``make unit-home-data`` (``writeback_rate``, fails below 980)
   * - R8
     - Messages that no state expects were acted on or not reported: an ACK
       to a free entry or one in SNOOP or WB_DATA, a NODATA_HOME to a free
       entry, a FILL_DONE that matches no request, WB_GO, WB_DROP or
       WR_DONE to a read, and a snoop leg back at its home with no
       transaction, which sent TAKE or SHARE, trained the predictor and
       marked a pending WB stale.
     - medium
     - fixed: each state takes only the messages of the plan's tables, and
       any other sets ERROR[2] and changes nothing
     - ``make unit-unexpected``, ``unit-local-table``, ``unit-pipeline``
       (``+test=unexpected_home``)
   * - R9
     - The Gray pointers into their first synchronizer flop were bounded at
       1000 ps against the plan's 500 ps.
     - low
     - fixed in the constraints
     - the sign-off's timing checks

Defects of release 1.2
----------------------

These were found on release 1.2 in the same way, with the ring driven around
one stop. Each was mended at its cause and has a bench run that failed on the
release's RTL, on both revisions, and passes now.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R10
     - A SNOOP_ACK that matched no waiting command was flagged but still
       counted as a snoop answer, so later grants and WB_DONEs passed the
       snoops that they had to wait for. A MEM_ACK to a snoop and a
       SNOOP_ACK to a memory command were also taken, which freed the entry
       and left the snoop count behind for good or the tracker without its
       MEM_ACK.
     - high
     - fixed: an answer counts only when its entry waits for that kind of
       answer, and any other sets ERROR[2] and changes nothing
     - ``+test=stray_answer``
   * - R11
     - An UPG resend of a stop that is home of its own line, held in stage E
       while another stop's RDX took the line, was ordered as UPG and
       granted without data (row V9).
     - high
     - fixed: the home orders its own cluster's UPG that lost its copy as
       RDX
     - ``+test=upgrade_home``

Surviving mutants
-----------------

The mutants are drawn again for each RTL, so their numbers differ between
runs. On the RTL of release 1.2 (run r21, and the function group run on the
same RTL before it) the mutant check passes with 28 of 30 caught over all
modules and 17 of 20 in control logic, and five survivors: 8 and 92 with the
changes of the rows below, 14 and 99, which are the earlier 15 and 100 with
the same changes, and 102, which is new. Stepping B's draw (run r21b) has
the same five and 110, the earlier 109 (16 of 20 caught in control logic).
On the two-lane RTL (commit 742a7ed
and run r19) the survivors were 8, 15, 92, 99 and 109. The rows below first
give the survivors of those draws, then the earlier ones that a bench run
now catches.

The mutant check of run f1 (the function group of the sign-off at commit
34f630c, on the layout of run r16) caught 90% of the mutants over all
modules and 85% of those in control logic, above both bars. Six survived it.
Two of them, 25 and 92 of that draw, fail a bench run of the sign-off since
run m1, which caught 28 of 30 mutants over all modules (93%) and 18 of 20 in
control logic (90%) with the same draw.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Test that fails on it, or why none can
   * - 8
     - the ring side's link reset synchronizer is never reset
     - the ring side sees a cluster reset at the next ring clock edge
       instead of at once, so it may take one more answer or beat that
       crossed just before the reset. That shift is within the crossing
       uncertainty that any asynchronous cluster clock gives, and the
       interface specification allows both outcomes, so no top-level run
       can fail on it. The plan asserts every reset asynchronously, and
       ``make unit-link-reset`` checks that rule: 10 ps after each cluster
       reset both sides' link resets must be low. With the synchronizer's
       output left out of its reset the bench fails at every offset.
   * - 15 (14 in the release 1.2 draw)
     - in the response arbiter's pick, the search for an offering source at
       or after the turn taken as successful whenever the record table
       (source 0) offers
     - none can. When no source at or after the turn offers, the mutant
       takes the search's default, source 0, and the design takes the
       lowest offering source, which is also source 0 because the record
       table offers. No output changes. ``make mutant-proofs`` applies the
       change to a copy of ``response_arbiter`` as the patch
       ``tests/cases/mutant_15.patch`` and proves the copy against the
       committed module with Yosys (``equiv_make`` on the ports and
       register outputs, ``equiv_simple``, ``equiv_induct``). Run at commit
       bd7094a, it proved all 120 ``$equiv`` cells of the outputs and
       registers, with none unproven. Matched on every internal name as
       well, the same proof leaves only ``above_any`` unproven.
       ``make mutant-proofs-fails`` proves an arbiter that always picks
       source 0 in the same way, and passed because that proof failed with
       36 cells unproven. The sign-off's proof does not settle the mutant on
       the full design in its time, so it stays a survivor.
   * - 25
     - the request channel's wait counter of the local operation is held in
       reset while the ring runs, so that operation never goes ahead of a
       through request
     - ``+test=saturate`` now offers only passing requests at the request
       input, one a cycle, and sends four cluster requests. Each must leave,
       with MAX_WAIT at 32 or 33. With the mutant none leaves in 2000
       cycles, and run m1 catches it there.
   * - 92
     - the local table's pending writeback flag of entry 1 taken as set in
       every phase, so a finished writeback's entry still claims the line
     - ``+test=writeback`` now snoops four lines after their writebacks
       (table entries 0 to 3) have finished. The stop holds no copy, so
       every snoop must miss. With the mutant the snoop of the line in
       entry 1 is answered from the writeback buffer (merged record 89 and
       a WBBUF command for a line in no buffer entry), and run m1 catches
       it there.
   * - 92 (two-lane draw)
     - in ``local_reads`` of the request pipeline, ``ROP_RDS`` taken as 0,
       so a new RDS reads the tags for its entry check
     - the check of an RDS ignores what the tags hold, so the only change
       is that a new RDS no longer joins a snoop leg back at its home that
       reads the tags, and waits for the next empty slot. The testbench sees
       only the timing of its requests, which the specification leaves free,
       so no top-level run fails. The block bench of the request pipeline
       checks each join: ``make unit-mutant-92`` applies the change as
       ``tests/cases/mutant_92_local_lookup.patch`` and passes because the
       bench fails on it ("new request joins: lookup 1, expected 0"). The
       testbench is held as released, so no top-level test was added. A
       scratch copy of the testbench with a phase in ``+test=lookup`` (a
       snoop leg homed here held back while a cluster RDS waits behind
       through traffic) saw the RDS leave 7 cycles after the leg in every
       round on the design, 6 on the held path plus one cycle behind a
       through request, and 23 to 26 cycles after it with the mutant, which
       it failed in all 21 runs tried. The copy passed ``make bench`` and
       ``make bench-seeds-sample``. The join rule that the phase checks is
       the plan's, since the interface specification leaves the request's
       timing free.
   * - 100 (99 in the two-lane and release 1.2 draws)
     - the memory command pick of the home tracker always finds a read
       pending
     - the only change is that a memory read of tracker entry 0 that
       becomes pending after a cycle with no command pending leaves one
       cycle earlier. The interface specification states that memory
       commands have no fixed latency, so the mutant is correct behaviour.
   * - 102 (release 1.2 draw)
     - the data path's hold on memory commands lasts one cycle past every
       beat that the stop sends, not only past a beat 1 carried across a
       cluster reset
     - the only change is that memory commands wait while the stop sends
       beats onto the ring and one cycle after the last. Those beats answer
       commands already sent, so the wait ends, and memory commands have no
       fixed latency, so the mutant is correct behaviour.
       ``make unit-home-data`` (``read_carried``) checks the hold where it
       matters, after a carried beat.
   * - 109 (110 in stepping B's release 1.2 draw)
     - the RETRY case of the local table's retry count taken for every
       response
     - the count is read only when the entry sends again, which it does only
       after a RETRY. Every other response leads the entry to a phase that
       ends with the entry freed, and a new request clears the count, so no
       output can change. This was mutant 108 before the RTL changes.
