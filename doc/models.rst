Protocol models
===============

The ring protocol and the request pipeline of one stop are checked in Murphi
before their RTL is written. There are two models in ``models/``. The message
model (``ring_messages.m``) follows every request, response, record and data
flit of the ring and the cluster links at the smallest size at which requests
collide. The pipeline model (``stop_pipeline.m``) follows one stop's request
pipeline cycle by cycle, with the tables that it reads and writes. Both are run
by ``make model`` (rules in ``models/model.mk``), which uses rumur, compiles
its C with ``cc -O2 -mcx16`` and runs each check on four threads with a limit
of 300 s. A check fails on a property, a deadlock, a crash or the time limit.

Message model
-------------

The model has three stops on one unidirectional ring. Stop 0 is home for every
line, and its cluster serves memory only. Stops 1 and 2 have clusters that read,
write, upgrade and evict. Every stop has snoop tags, and the requesting stops
have a local request table with one entry (ring tag 0). The home has the
tracker, a memory command queue to its cluster and the waiting set of each
entry. Data values are versions (0 or 1 per line), so a stale read shows up as
a wrong version.

A request works as in the plan:

* The local request table injects the request on the ordering leg. Each ring
  input holds one request flit, and a stop injects only while its own input
  is empty, which is the free-slot rule for a one-entry buffer.
* The home compares the request against the tracker. A busy line is retried
  and the requester joins the waiting set. A free entry is allocated, and a
  full tracker retries. When a transaction completes with stops waiting, the
  entry is reserved for the next waiting stop after the last winner. The retry
  count rides in the request and saturates at 3. With ``STEPPING_B`` a request
  with count 3 takes a reserved entry from the waiting stop.
* The snoop leg visits stops 1 and 2, then the home. Each stop either looks the
  request up before passing it on (held, record attached) or passes it at once
  (forwarded). A forwarded request leaves its record in the stop's record
  table, and the record follows on the response channel once the stop's
  lookup is merged and the request was accepted by the next stop. A stop
  accepts a snoop-leg request only with a free record slot (one per stop).
* Hits in E or O supply data (SHARE or TAKE to the cluster). A miss that finds
  a writeback in the local request table is an owner hit and supplies from the
  writeback buffer, and an exclusive snoop marks that writeback stale.
* The home sends the final response, and memory data where nobody supplied.
  The requester writes its tags, queues the completion to its cluster and
  acknowledges the home.
* A writeback gets WB_GO or, when stale, WB_DROP. Its data goes to the home
  as a write flit and the home writes memory through its cluster.

Cluster resets are modelled in two forms. A drained reset of the home's
cluster sets the hold bit, waits for the drained status and flushes the memory
command queue. A reset of stop 1's cluster without a drain clears its L2, its
writeback buffer and its link queue, turns its table entries into orphans and
answers owed supply snoops with no data. Each reset happens at most once in a
run. Lines whose only dirty copy is lost in an undrained reset are marked, and
data checks skip them from then on.

The model is checked in four configurations, set through its constants.

=======================  ==============================================  ========================
configuration            size                                            progress check
=======================  ==============================================  ========================
messages_one_line        1 line, 1 tracker entry, both cluster resets    liveness (every state can return to idle)
messages_stepping_b      1 line, 1 tracker entry, retry-3 override       liveness
messages_reader_writer   2 lines, 2 entries, stop 1 only reads,          deadlock only
                         stop 2 only writes and evicts
messages_two_lines       2 lines, 2 entries, all operations,             deadlock only
                         searched to a depth of 56 rules
=======================  ==============================================  ========================

The two lanes of stage D change no message and no order of messages on the
ring, so the message model is unchanged. A local operation that joins a ring
request that ends here takes the slot that the request leaves, which the model
already has as a request that ends at a stop followed by an injection into its
empty input. A resend that joins a snoop leg back at its home takes its flit a
cycle before that snoop marks the resend's entry, so it leaves as a resend sent
just ahead of the snoop would, and the rules for marks that come after the
send (rules 2 and 15 below) cover it.

The full two-line configuration has more than 20 million states and does not
finish in five minutes, so it is searched to a depth of 56 rules, about half
again as deep as its longest counterexample (41 rules). The reader-writer
configuration covers the two-line ordering case completely. The progress check
(rumur ``liveness``) is run only on the one-line configurations, because its
proof does not finish at the two-line size.

Pipeline model
--------------

The pipeline model has one stop with the stages I (2-entry skid buffer), D, L1,
L2, E and O, cycle by cycle. Stage D has the two lanes of the plan, one for the
ring request and one for a local operation, and each lane carries its own job
through L1 and L2. Nothing stalls between D and L2. Lines P and Q share one tag
row of bank 0, so every lookup competes with the update queue for that bank.
The tables are:

* the tag memory and a 4-entry update queue, written in a cycle in which stage
  D reads the other bank or nothing. While the queue holds three updates, no
  snoop-leg request and no local operation with a lookup enters stage D.
* the stage E credits, one for each place in E and O. The model's stage E has
  two entries, so there are three credits. A request takes its credit as it
  enters D and frees it in the cycle in which it leaves O. A request retried at
  D, and a checked request that is not sent at L2, give their credit back, and
  it is free a cycle later.
* the home tracker (two entries) with its free entry found a cycle early,
* the local request table's operation register, which offers one tag write,
  resend or new cluster request at a time, and one writeback entry, which
  enters the table at D and gets its check at L2.

The ring requests are ordering-leg requests for this home (P or Q), a
writeback of P for this home, exclusive snoops of P or Q that pass the stop
(held or forwarded) or are back at their home, and a held snoop at its own
requester. The writeback and the snoop back at its home end here, and every
snoop but the one at its own requester reads the tags. The local operations
are the tag write of a fill, a resend, and a cluster writeback or EVICT of P
or Q. Stage D admits them with the RTL's terms (``i_ends``, ``i_reads``,
``join_allowed``, ``local_join``, ``local_alone`` and ``local_first``). A tag
write takes no credit, goes through the lookup port, L1 and L2 like every
lookup and queues its row there. The count of 32 passes is not modelled, so a
waiting operation may go first in any cycle in which a ring request waits.

The model also follows what the cluster holds. P starts in E in the tags and
in the cluster, and Q starts invalid. The fill data of a line reach the
cluster before FILL_DONE, which puts the tag write into the operation register,
so the cluster can issue a writeback or EVICT of the line in between. The home
orders no other transaction of a line before the ACK that follows the tag
write into stage D, so no snoop of the line arrives before that.

Each cycle the environment chooses an arrival, whether the ring output is
ready, one local event and a tracker acknowledgement. The numbers of arrivals,
fills, resends and cluster writebacks or EVICTs bound the search, and the model
is checked in three configurations.

=====================  ========  =====  =======  =====================
check                  arrivals  fills  resends  writebacks and EVICTs
=====================  ========  =====  =======  =====================
stop_pipeline          4         1      1        0
stop_pipeline_evict    3         0      1        1
stop_pipeline_fill     2         1      1        2
=====================  ========  =====  =======  =====================

A run with three arrivals, one fill, one resend and two writebacks or EVICTs
did not finish in 300 s. The first check puts the most ring traffic beside a
tag write and a resend, and the last one is where a fill meets the cluster's
own requests of the same row. We checked with temporary assertions that each
check reaches every join that its operations allow: a tag write beside an
ordering-leg request, the writeback for this home and the held snoop at its
requester, a resend beside both requests that end here, and a writeback or
EVICT beside the writeback for this home. Each check also reaches a local
operation going first, a join refused for want of a credit, a full stage E,
two flits into E in one cycle and a ring request waiting for a credit. The
hold of the update queue is reached in stop_pipeline and stop_pipeline_fill
only.

A request that enters an empty stop is followed as a probe while nothing else
that takes an output place is inside, the update queue does not hold the
input, no local operation goes first and the output stays ready.

Properties
----------

=====================  ==============================================================
model                  property
=====================  ==============================================================
messages (ownership)   At most one L2 holds a line in E, and every other copy has an
                       invalidation queued to its cluster. At most one tag entry per
                       line is E or O, and only S may sit beside an O.
messages (data)        Every fill carries the latest version of its own line. Every
                       memory write carries the latest version of the line it is
                       written to. Every valid L2 copy is current or has an
                       invalidation queued.
messages (order)       No completion reaches a cluster ahead of an earlier
                       invalidation of a line that the cluster still holds stale.
messages (protocol)    Every message finds a state that expects it (assertions on
                       responses, supplies, fills, grants and memory commands).
                       Queues and ring buffers stay within their sizes.
messages (progress)    No state is stuck. In the one-line runs every state can reach
                       a state with no active tracker entry, no table entry and an
                       empty memory queue.
pipeline (ownership)   A snoop at L2 finds E for every line that the cluster holds, and
                       no E for a line that the cluster neither holds nor has a
                       writeback or EVICT of in flight. No tracker entry is allocated
                       twice. An exclusive snoop never leaves a checked, unmarked
                       writeback behind.
pipeline (data)        Every lookup compares at L2 against the newest row. The tag
                       memory plus the queued updates always equals the newest rows.
                       A writeback or EVICT check finds its line in E unless a snoop
                       took it after the cluster sent the request.
pipeline (order)       No writeback or EVICT check passes L2 while a tag write of its
                       line is still to come. Stage D sends at most one lookup per
                       cycle, and L2 queues at most one row update.
pipeline (outputs)     Stage E never takes more flits than it has room for. Stage D
                       never forwards two requests in one cycle, and L2 never sends
                       two held requests in one cycle. The credit count never falls
                       below zero or rises above the places in E and O, and every
                       credit is either free or owed by exactly one request inside
                       the stop or by a return on its way.
pipeline (latency)     A forwarded request leaves within 4 cycles and a held one
                       within 6 without contention.
pipeline (progress)    The update queue never overflows. Every cycle with the output
                       ready and no new input moves something.
=====================  ==============================================================

Each pipeline property was seen to fail once on a changed copy of the model or
with a switch off, for example with a credit taken as always available, a
credit never given back after a retry, a tag write that writes nothing, a
queue of two entries, or a latency bound one cycle lower.

What the models leave out
-------------------------

* Clean evictions of shared lines, and the home's own cluster as a requester.
* More than one local request table entry per stop, so the table is never
  searched for a second free entry.
* Response and data channel capacity. Only the request ring has bounded
  buffers, and it never fills at this size.
* The bit-level formats, the beats of a line, the crossing FIFOs and their
  clocks (a line moves as one data message).
* Cluster resets other than the two named above, a ring reset and the tag walk
  (lookups simply miss after the reset).
* In the pipeline model, the response path and the record table timing, shared
  snoops (downgrades), the second bank's contents, the tag walk and parity
  repairs. Requests carry no contents, so the stale bit and the RDX rewrite of
  a resend, and RDS, RDX and UPG as new requests, are not followed.
* The pipeline model's tags queue an update at the end of L2, a cycle ahead of
  the RTL's L3, so the queue's level is checked a cycle early. At the model's
  sizes no run fills the queue. A run of stop_pipeline_fill without the hold
  (``QUEUE=3 QUEUE_HOLD=4``) also passes, so the hold is reached but its need
  is not shown.
* Stage E has two entries and three credits in the model, against four and
  five in the RTL. The tracker's response queue and the command table always
  have room, so no request waits for them.
* The operation register may offer the waiting operations in any order, and a
  waiting operation may go first in any cycle, which covers the RTL's order
  (tag writes, then resends, then new requests) and its count of 32 passes.
* The two-line configurations have no progress check, and the full one is
  searched to a bounded depth only.

Run figures
-----------

The figures below are from ``make model`` run on 2026-12-21 (UTC) after commit
67b199f, on the build machine (15 cores, 48 GiB) with four threads, while other
jobs ran beside it (load average 5 to 10). The whole target took 11 min 45 s
with compilation, the stepping B checks included. The states are those
explored and the seconds are the wall time of each check. The depth-bounded run
spreads its last level over the threads, so its state count moves by about 1%
from run to run.

=======================  ===========  =======
check                    states       seconds
=======================  ===========  =======
messages_one_line        1,717,899    76
messages_stepping_b      485,925      13
messages_reader_writer   5,596,712    94
messages_two_lines       5,201,160    77
stop_pipeline            1,710,072    104
stop_pipeline_evict      460,105      25
stop_pipeline_fill       862,550      43
=======================  ===========  =======

Every check above passed. That run was made before the release gate of
stepping B was merged, so its stepping_b_one_line failed as then described
(at 97,200 states). ``make model`` on the merged sources (commit e3f3b60,
2026-12-21, four threads, 12 minutes in all) passed every check, the stepping
B checks included: stepping_b_one_line 495,564 states in 12 s,
stepping_b_atomic_release 486,040 in 10 s, stepping_b_without_override
79,355 in 2 s and stepping_b_resets 13,633,552 in 140 s, and the base checks
within a few percent of the figures above.

Before the two lanes the pipeline model was one check of 3,495,654 states with
four arrivals and a fill. The local lane, the credits and the cluster's own
requests make every state larger and the search wider, so the runs are now
smaller and split over three checks.

Findings and decisions
----------------------

Each counterexample below is kept in the model behind a switch constant. To see
it, set the switch to false, for example::

   sh models/run_model.sh cex models/ring_messages.m stuck LINES=1 TRACKER=1 FIX_STALE_WB=false

The trace is in ``build/models/cex.log``. The two-line runs also need
``MODEL_PROGRESS=0`` in the environment. Every switch below was seen to fail
within about a minute, and the latency bounds were seen to fail when set one cycle
lower. Each counterexample has a directed test description in ``tests/cases``.
The pipeline model was written with the RTL's admission and hold rules, and its
last three switches turn one rule off each. The traces of a multi-threaded run
change from run to run, so a switch can show its fault through another pair
of operations than the one that its test description gives.

=================  ============================================  =====================================
switch             run with                                      test description
=================  ============================================  =====================================
FIX_WB_OWNER       LINES=1 TRACKER=1                             model_cex_wb_owner_hit.txt
FIX_STALE_WB       LINES=1 TRACKER=1                             model_cex_stale_writeback.txt
FIX_STALE_GO       LINES=1 TRACKER=1                             model_cex_stale_after_send.txt
FIX_ENTRY_CHECK    LINES=1 TRACKER=1                             model_cex_entry_check.txt
FIX_S_INV          LINES=1 TRACKER=1                             model_cex_shared_invalidate.txt
FIX_CMP_ORDER      READER_WRITER=true, MODEL_PROGRESS=0          model_cex_completion_order.txt
FIX_DATA_SOURCE    MODEL_PROGRESS=0                              model_cex_write_source.txt
FIX_TAG_REUSE      MODEL_PROGRESS=0                              model_cex_tag_reuse.txt
FIX_NODATA_PATH    ORPHAN_RESET=true, MODEL_PROGRESS=0           model_cex_nodata_path.txt
FIX_HOLD_RETRY     LINES=1 TRACKER=1 DRAIN_RESET=true            model_cex_hold_writeback.txt
FIX_ORPHAN_WB      LINES=1 TRACKER=1 ORPHAN_RESET=true           model_cex_orphan_write.txt
FIX_TAG_BYPASS     stop_pipeline.m, deadlock ``off``             model_cex_tag_bypass.txt
FIX_FREE_SEARCH    stop_pipeline.m, deadlock ``off``             model_cex_free_search.txt
FIX_JOIN_LOOKUP    stop_pipeline.m, deadlock ``off``             model_cex_join_lookup.txt
FIX_JOIN_ENDS      stop_pipeline.m, deadlock ``off``             model_cex_join_ends.txt
FIX_FILL_HOLD      stop_pipeline.m, deadlock ``off``,            model_cex_fill_order.txt
                   ARRIVALS=2 EVICTIONS=2
=================  ============================================  =====================================

The rules that the specification and the RTL must follow:

1. A snoop that misses in the tags but matches a pending writeback in the local
   request table is an owner hit and is supplied from the writeback buffer. An
   exclusive snoop also marks that writeback stale, and the home drops a
   writeback that arrives stale (WB_DROP) without a memory write.
2. A writeback that is marked stale after its request left answers the home's
   WB_GO with a no-data response, and the home frees the entry without a write.
3. A cluster request is checked against the snoop tags, queued updates
   included, as it enters the local request table. A writeback whose line is no
   longer E or O is marked stale, and an upgrade whose line is no longer S or O
   is marked lost and sent as RDX. In the pipeline the request enters the table
   at stage D and takes its check at L2 from the newest row, in order with the
   snoops around it.
4. An exclusive snoop that hits S sends an invalidation to the cluster, like
   E and O hits do.
5. A stop delivers completions and snoops to its cluster in the order in which
   it queued them. A completion waits until the cluster has acknowledged every
   snoop queued before it.
6. The home matches write data by source stop and tag (DAT_SRC, DAT_TAG) and
   only when the write flag (DAT_WRITE) is set.
7. A stop keeps the local request table entry of a writeback, and so its ring
   tag, until the home answers that the memory write is done. The same holds
   for an orphan that returns data and for a writeback answered with no data.
   This needs a response code for the write-done answer (for example
   ``POP_WR_DONE = 4'hB``), sent after the memory acknowledgement.
8. A stop that cannot supply owed data after an undrained cluster reset sends
   the no-data response to the requester, not to the home. The requester passes
   it to the home under the tracker index of its final response, and the home
   then reads memory. The home cannot match it by requester and tag, because
   the requester may reuse its tag while its previous acknowledgement is still
   on the ring.
9. While the hold bit is set the home retries every new request, writebacks
   included, and keeps sending the memory reads and writes of the entries it
   has already accepted. The status bit reports drained only when no tracker
   entry is active (reserved entries may remain) and the memory command FIFO
   is empty. Stopping the memory commands of accepted entries would hold the
   tracker busy for ever, so the drain would never end.
10. An orphan that receives data from an E or O supplier on an exclusive grant
    answers ACK_W and returns the data under the same tracker entry. The home
    frees the entry only after the memory write is acknowledged.
11. A lookup that has read the tag memory takes every later write to its row
    until it has compared at L2, and L2 takes the newest queued row over it. A
    check of the queue at L2 alone misses a row written while the lookup was in
    L1.
12. An update enters the queue at the end of L2 and is written at the earliest
    in the next cycle. While the queue holds three updates, no request moves
    from I to D and no local request merges into D, so that D leaves a bank
    free. Fills wait while the queue holds three.
13. The free entry that the tracker finds a cycle early must exclude the entry
    allocated in that same cycle, otherwise two back-to-back requests for
    different lines share one entry.
14. A request whose record trails stays forwarded for the rest of its loop, and
    every later stop merges into the trailing record. There is exactly one
    record per transaction.
15. A pending upgrade that loses its copy, before or after it is sent, is
    rewritten to RDX when it is sent again or when its own snoop passes its
    stop. An E or O owner answers an upgrade's snoop by supplying data, so the
    upgrade gets the current copy whenever an owner exists.
16. A supply snoop that is still queued to a cluster when it is reset without a
    drain is answered with no data. Dirty data that was only in the L2, the
    writeback buffer or a queued completion of that cluster is lost and the
    line's memory value stands.
17. A local operation with a lookup (a tag write or a new request) joins a
    ring request in stage D only when the ring request reads no tags, so the
    tags take one lookup per cycle and L2 queues at most one row update.
18. A local operation that takes a stage E credit (a resend or a new request)
    joins only a ring request that ends here, a snoop leg back at its home or
    a writeback for this home. Such a request takes no credit and sends
    nothing on, so the pair takes one credit, stage D forwards one request at
    most and L2 sends one held request at most in a cycle.
19. A cluster writeback or EVICT of a line whose fill still waits for FILL_DONE
    or for its tag write to be taken stays in the holding register (review
    rows W7 and W8). Both then travel the local lane in order, so the tag
    write reaches L2 ahead of the check.

Stepping B
----------

Stepping B's override is checked on a patched copy of the message model
(``eco/model_stepping_b.patch``), which ``make model`` builds under
``build/stepping_b`` and runs after applying the patch, next to the base
checks. The patch turns ``STEPPING_B`` on and changes the model in three
places:

* A request with a retry count of 3 that meets an entry reserved for another
  stop is ordered in it. The displaced stop is put back into the waiting set
  and the winner's stop counts as the last winner. A stale writeback never
  overrides, and while hold is set the request is retried and joins the set.
* With ``RELEASE_WINDOW`` (on by default), a reservation that a WB_DROP gives
  up is not handed on at once. The entry passes through a releasing state,
  and a separate rule hands the reservation on, as the tracker does over a few
  cycles. With ``RELEASE_GATE`` (on by default) a request with a count of 3
  that meets the entry in that state is retried and joins the set, as the
  tracker's release gate makes it. With ``RELEASE_GATE=false`` it takes the
  entry like any override.
* A new invariant requires that every stop in a waiting set, and the stop of
  every reservation, has a request for the line in its local request table.

The two requesting stops retry against each other on one line, so every
override, every displacement and every tie between two requests with a count
of 3 is reached. Ownership, data and order are the base model's properties,
and deadlock is checked by rumur's deadlock detection and by the progress
check where it finishes.

=============================  ==========================================  ======================
check                          size and switches                           progress check
=============================  ==========================================  ======================
stepping_b_one_line            1 line, 1 entry, hand-over in two steps,    liveness
                               release gate
stepping_b_atomic_release      the same with ``RELEASE_WINDOW=false``      liveness
stepping_b_without_override    the same with ``STEPPING_B=false``          liveness
stepping_b_resets              1 line, 1 entry, atomic hand-over, both     deadlock only
                               cluster resets
=============================  ==========================================  ======================

The figures are from ``MODEL_THREADS=3 make model-stepping-b`` run on the
patch of commit cb3616c on the build machine with three threads. The
whole target took 4 min 17 s with compilation.

=============================  ===========  =======  ======================================
check                          states       seconds  result
=============================  ===========  =======  ======================================
stepping_b_one_line            495,564      13       passes
stepping_b_atomic_release      486,040      13       passes
stepping_b_without_override    79,355       2        passes
stepping_b_resets              13,633,552   179      passes, deadlock only
=============================  ===========  =======  ======================================

The same one-line check with ``RELEASE_GATE=false`` fails its invariant that
every waiting stop has a request for the line, after 80,152 states and 52
rules::

   sh models/run_model.sh stepping_b_release_ungated build/stepping_b/models/ring_messages.m stuck LINES=1 TRACKER=1 RELEASE_GATE=false

The counterexample (in ``build/models/stepping_b_release_ungated.log``) runs as
follows. Stop 1 holds X and evicts it while stop 2's RDX holds X's entry, so
stop 1's writeback is retried and joins the waiting set, and stop 2's snoop
marks it stale. When stop 2 completes, the entry is reserved for stop 1, whose
stale writeback is then dropped. Before the entry hands that reservation on,
stop 2's own writeback of X reaches a retry count of 3, takes the entry and
puts stop 1 back into the waiting set. Stop 1 frees its table entry on the
WB_DROP, and from then on the entry is held for a stop that has no request
for the line. The same run without the override passes, and so does the run
with an atomic hand-over, so the case needs both. In the tracker the window is
a few cycles, so the override has to come from a request whose count is
already 3, while the model lets the window last as long as it likes. The case
is described in ``tests/cases/model_cex_release_window.txt``.

The bench drives the same case on stepping B's RTL with
``+test=release_window``, which launches a read with a retry count of 3 one
cycle behind the stale writeback. The read must be retried and join, and the
line must be free at the end. On a copy of the RTL with the release gate's
input B held high, the run fails with seeds 1 to 4.

What the stepping B checks leave out:

* The STATUS[3] flag. It only observes the order decision, and the testbench
  checks it.
* Bounded waiting. The progress check shows that every state can still reach
  idle, not that a given stop is served within a bound, so the loss of the
  bound under steady contention that the plan describes is not checked.
* Two lines and two entries with the override, and so the interplay of
  overrides with free-entry allocation and a full tracker.
* The link going down, and the hold bit outside the drained reset.
* The last winner after a WB_DROP. The model rotates from the dropping stop,
  and the tracker from the last stop that was ordered.
* The progress check with both cluster resets, which does not finish in
  300 s, and a stop with more than one request.
