Bayamo-RS design specification
==============================

Bayamo-RS is one stop of the coherent ring of a 48-core server processor. The
ring has 24 stops and carries traffic in one direction. Each stop serves a
two-core cluster that shares a 256 KB L2, keeps snoop tags that duplicate that
L2, and is home for one twenty-fourth of memory. The stop is one flat block,
``bayamo_rs``, built in ASAP7 with 14 kit memories and about 50,000 synthesized
cells. Its ring clock runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

Every port, field, code and register is defined in the *Bayamo-RS interface
specification*, and this document does not repeat those tables. It explains
how the stop works and why, and derives its sizes and margins.


The ring and the stop
---------------------

The ring carries three channels side by side: requests (64-bit flits),
responses (32 bits) and data (272 bits, half a line each). Each channel is
valid/ready and moves one flit per ring cycle from a stop's ring output to the
next stop's ring input. No stop orders the ring as a whole. Instead every line
has a home stop, computed from its line address, which orders all transactions
on that line. The home function of the interface specification sends eight
consecutive lines to eight consecutive stops and picks one of the three groups
of eight by the rest of the address modulo 3. It also folds L[5:3] into
L[2:0], so that the lines of one home fall on both tag banks (selected by L[0])
and a train of requests to one home does not load a single bank.

A stop contains the following units, each a module of its own:

* the ring ingress, with a port register and a 2-entry skid buffer on each
  channel,
* the request pipeline, which orders requests for the stop's own lines and
  looks up passing snoops,
* the home tracker, ``TRACKER_DEPTH`` entries (planned 32),
* the local request table, 16 entries, one per outstanding cluster request,
* the supplier predictor, 256 two-bit counters in flops,
* the snoop tags (512 sets of 8 ways in two banks, each bank two 256x128
  memories of four ways) with their update queue,
* the record table, 16 slots for snoop outcomes that trail their request,
  and a queue of 16 merged RECs waiting for response slots,
* the command table, 32 entries for snoops and memory commands sent to the
  cluster,
* the response path, the data path and the ring egress,
* the cluster bridge with its crossing FIFOs and synchronizers,
* the configuration port and registers, reset synchronizers and clock gate
  wrappers.

The stop passes one request, one response and one data flit per cycle, and as
home it holds ``TRACKER_DEPTH`` transactions at once.


Transactions
------------

A cluster request becomes a ring transaction with two legs. On the ordering leg
the request travels from its requester to its home, and the stops in between
pass it without a lookup. The home compares it against its tracker and either
orders it or retries it. An ordered request leaves the home on its snoop leg,
makes one full loop of the ring, and is looked up at every stop on the way,
the home last. The home then sends the grant to the requester, the data
follows from a supplier or from the home's memory, and the requester
acknowledges, which frees the tracker entry. Because every snoop belongs to a
transaction that its home has already ordered, a stop may supply data,
invalidate or downgrade at the moment the snoop passes.

A flit that a stop sends to itself (a request for one of its own lines, an
acknowledgement to itself as home) goes once round the ring like any other.
We accepted the extra loop to keep one path for every flit.

Ordering at the home
~~~~~~~~~~~~~~~~~~~~

The home compares each ordering-leg request for its lines against every tracker
entry in stage D, and the outcome for each case is listed in the interface
specification. In short, the first request compared for a free line is ordered
and later ones are retried until that transaction completes. A retried
requester is recorded in the entry's waiting set (one bit per stop) and sends
the request again with its retry count raised. When the transaction completes
and stops are waiting, the entry stays reserved for the first waiting stop
after the last winner, counting upwards modulo 24. Only that stop's next
request for the line can take it, and in stepping B also a request that has
been retried three times (see Stepping B). A full tracker retries without
recording the requester.

Example: three stops race for one line. Line X has home 6, and stops 3, 9 and
15 each send RDX for it.

1. Stop 3's request reaches stage D of stop 6 first. No entry holds X, so it
   is ordered in free entry 2 and leaves on its snoop leg.
2. Stop 9's request arrives five cycles later, finds entry 2 active for X, and
   is retried. Bit 9 of the waiting set is set, and stop 9 sends again with
   retry count 1.
3. Stop 15's request meets the same entry, is retried and sets bit 15.
4. Stop 3 acknowledges. In its completion cycle entry 2 is reserved for the
   first waiting stop after the last winner (3), which is 9, and bit 9 is
   cleared.
5. Stop 15's resend arrives first. The entry is reserved for another stop, so
   it is retried again and stays in the set.
6. Stop 9's resend takes entry 2, and 9 becomes the last winner. When 9
   acknowledges, the entry is reserved for 15, whose next request for X takes
   it whatever its opcode.

Every stop is served, in rotating order after the first, and a waiting stop is
passed over at most once by each other stop.

The snoop leg and its records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each stop on the snoop leg the supplier predictor chooses between holding
the request for the lookup and forwarding it at once. A request whose record
is attached and whose predictor counter is 2 or 3 is held, goes through the
lookup and leaves with its own outcome merged into the attached record. Any
other request is forwarded at once with the record flag cleared, and its
outcome follows as a REC response. There is exactly one outcome record per
transaction. It rides either on the request or behind it, and each stop merges
its own outcome into it.

A trailing record must never wait for its request at the head of a response
input, because responses back up round the ring and the home that would free
the blocked input can no longer send. We avoid this with two rules. A stop
accepts a snoop-leg request only when it can reserve a record table slot for
it, and it sends a REC only after the next stop has accepted the request. An
arriving REC therefore always finds its reserved slot, is matched to it by
requester stop and tag, and is taken at once. Every other response is taken by
the unit that it names (a tracker entry, a table entry or the command table)
without waiting for anything else, so the response channel always drains.

Because the home lets only one snoop leg per line run at a time, records of
different lines are independent, and a forwarded request may overtake a held
one at the egress. The egress has two entries so that a held and a forwarded
request that become ready in one cycle both move on.

When the snoop leg returns to its home, the home looks the line up last. Its
record slot takes the attached record, or waits for the REC, which it matches
by requester stop and tag, and hands the merged record to the tracker entry.
The home then sends the grant given in the interface specification. If no stop
supplied the line, the home sends MEM_RD to its cluster and passes the two
beats to the requester itself.

Writebacks
~~~~~~~~~~

A writeback takes the ordering leg only. The home answers WB_GO, the
requester fetches the line from its cluster's writeback buffer (WBBUF) and
sends both beats to the home with the write flag set, and the home writes them
to memory through its cluster (MEM_WR). The entry is freed when MEM_ACK
returns, so no other transaction on the line can be ordered until memory holds
the new data.

While a writeback waits in the local request table, the cluster's tags already
show the line as invalid. A snoop that passes the stop then hits the pending
writeback in the table and is answered from the writeback buffer, with the
writeback-hit bit set in its record. An RDX or UPG snoop also marks the
writeback stale. A stale writeback carries its stale bit on the next resend,
and the home drops it with WB_DROP. It cannot have been ordered already,
because the snoop that marked it belongs to a transaction that held the line's
tracker entry.

Ordering towards the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stop's tags record its cluster's copies, but the cluster acts on snoops
later, after they cross its FIFO. Three rules keep the cluster's view in order
with the ring's.

* Each cluster UPG, WB and EVICT is checked against the snoop tags,
  including updates still queued, as it enters the local request table. A
  snoop that passes in the three cycles after such a check meets the entry
  already, because the check may have cleared the tag that the snoop reads. A writeback whose line is
  no longer in E or O is finished at once with WB_DONE, and an upgrade whose
  copy is gone is sent as RDX. Without this check, a writeback that waited in
  the cluster request FIFO while another stop took its line would later write
  old data over newer data.
* A hit in S on an RDX or UPG snoop sends INV to the cluster, not only a hit
  in E or O.
* A GRANT is delivered to the cluster only after the cluster has answered
  every snoop sent to it before the grant arrived at the stop. The grant takes
  a snapshot of the snoop count of the command table and waits until that many
  snoops are answered. A WBBUF can wait for a command entry long after its
  WB_GO, so while one waits the grants wait too and take the snapshot again.
  Without this, a core could see a flag written after a line was invalidated
  and still read its stale copy of the line.

Hold, drain and orphans
~~~~~~~~~~~~~~~~~~~~~~~

The hold bit (CTRL[12]) prepares a cluster reset. While it is set, the home
retries every new ordering-leg request for its lines, including writebacks,
and all other work goes on. Snoops and memory commands for transactions ordered
earlier are still sent, so that a writeback accepted just before hold reaches
memory. We keep commands flowing because a writeback that has been ordered has
no store other than the crossing FIFO, which the reset would flush. STATUS
reports drained when hold is set and nothing is owed across the link, which
means that the local request table, the command table and both directions of
the crossing FIFOs are empty and no tracker entry still needs a memory command
or its answer.

A cluster reset without the drain is survived, though the data that the
cluster held is lost. The stop answers NODATA to the requester of every snoop
that still owed data, the requester passes it to the home as NODATA_HOME, and
the home then reads memory and sends the line itself. A
supplier sends a line onto the ring only when both of its beats have crossed,
so a reset loses both beats of a supply or neither, and a requester never
receives three beats. Memory reads that were not answered are sent again when
the link is up. A memory write that was lost sets ERROR[1] at the home, and its
tracker entry completes anyway. The home gives such a write up whole, so once
one beat is lost the other is dropped too when it arrives, even with the link
up again, and the entry sends WR_DONE once both beats have come.

Local requests that were outstanding become orphans. An orphan keeps its ring
tag, so its home can still match it, and is sent again after a retry, because
its home may hold a reservation for it. It absorbs the grant and the data,
writes no tag and sends nothing to the new cluster. If its data came from a
supplier, that data may be the only current copy, so the orphan sends both
beats back to the home with the write flag set and acknowledges with ACK_W.
The home then keeps the tracker entry until the memory write has completed,
and only then can another request for the line be ordered. An orphan writeback
that gets WB_GO has no data to send, so it sets ERROR[1] at its own stop and
answers NODATA_HOME with the writeback-hit bit set, and the home completes the
entry without a flag, as for a stale writeback.

Unexpected messages
~~~~~~~~~~~~~~~~~~~

Each of the four tables below lists every message that a state accepts. A
message that matches an entry in a state that does not expect it, or matches
no entry, sets ERROR[2] and is dropped.

The tracker checks ACK, ACK_W and NODATA_HOME against the state of the entry
that their index names, and an index beyond the depth matches no entry. The
command table takes a SNOOP_ACK only for an INV, SHARE, TAKE or WBBUF that is
still unanswered, and a MEM_ACK only for a MEM_WR. Any other answer leaves the
snoop count alone, because the grants wait on that count. A
snoop leg that comes back to its home and matches no active entry is flagged
in stage D, and it marks no writeback of the local request table stale and no
upgrade lost. Its tag lookup has already started by then, so stage L2 drops the
outcome: no tag changes, no snoop goes to the cluster and no counter is
trained.


State machines
--------------

Home tracker entry
~~~~~~~~~~~~~~~~~~

An entry holds the line address, opcode, requester stop and tag, the outcome
record, the waiting set, the last winner and a few flags (supplier failed,
beats received, memory write acknowledged). "Busy" below means any state other
than FREE and RESERVED.

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - State
     - Event
     - Action
     - Next state
   * - FREE
     - ordering-leg RDS, RDX or UPG for a line with no entry, hold clear,
       link up, this entry first in the free list
     - record the transaction, send it on its snoop leg with an empty
       attached record
     - SNOOP
   * - FREE
     - ordering-leg WB, not stale, same conditions
     - send WB_GO
     - WB_DATA
   * - busy
     - ordering-leg request for the line, from any stop
     - send RETRY, set the requester's waiting bit
     - unchanged
   * - SNOOP
     - the snoop leg returns to the home
     - home lookup, take the attached record or open the REC match
     - FINAL
   * - SNOOP, FINAL
     - NODATA for this transaction, writeback-hit bit clear
     - set supplier failed
     - unchanged
   * - FINAL
     - own outcome known and the record complete
     - send the grant, and MEM_RD when nothing was supplied or the supplier
       failed
     - WAIT_ACK
   * - WAIT_ACK
     - NODATA, writeback-hit bit clear
     - send MEM_RD
     - WAIT_ACK
   * - WAIT_ACK
     - memory read data from the own cluster
     - send both beats to the requester
     - WAIT_ACK
   * - WAIT_ACK
     - write beat from the requester (an orphan)
     - send MEM_WR on the first beat, and pass each beat to the cluster
       once the MEM_WR has its command entry
     - WAIT_ACK
   * - WAIT_ACK
     - ACK
     -
     - DONE
   * - WAIT_ACK
     - ACK_W
     -
     - WB_DATA (beats missing), WB_MEM (write open) or DONE (write
       acknowledged)
   * - WB_DATA
     - write beat matched by source stop and tag
     - send MEM_WR on the first beat, and pass each beat to the cluster
       once the MEM_WR has its command entry
     - WB_MEM after the second beat
   * - WB_DATA
     - NODATA with writeback hit
     - give the write up without a flag
     - DONE
   * - WB_MEM
     - MEM_ACK, or the write lost in a cluster reset (ERROR[1] set) once
       both of its beats have come
     -
     - DONE
   * - DONE
     - no WB_DROP for the line in this cycle, no join or WB_DROP in the two
       before, waiting set empty
     -
     - FREE
   * - DONE
     - no WB_DROP for the line in this cycle, no join or WB_DROP in the two
       before, waiting set not empty
     - reserve for the first waiting stop after the last winner and clear
       its bit
     - RESERVED
   * - RESERVED
     - ordering-leg request for the line from the reserved stop
     - as in FREE, by opcode, record the last winner and clear its waiting
       bit
     - SNOOP or WB_DATA
   * - RESERVED
     - stale WB for the line from the reserved stop
     - send WB_DROP, clear its waiting bit
     - RELEASING
   * - RESERVED
     - ordering-leg request for the line from another stop
     - send RETRY, set its waiting bit
     - RESERVED
   * - RELEASING
     - ordering-leg request for the line, from any stop
     - send RETRY, set its waiting bit
     - unchanged
   * - RELEASING
     - no WB_DROP for the line in this cycle, no join or WB_DROP in the two
       before, waiting set empty
     -
     - FREE
   * - RELEASING
     - no WB_DROP for the line in this cycle, no join or WB_DROP in the two
       before, waiting set not empty
     - reserve for the first waiting stop after the last winner and clear
       its bit
     - RESERVED

An UPG of this stop's own cluster whose local request table entry is marked
copy lost is recorded as RDX and sent on its snoop leg as RDX, so the home
reads memory or takes the supplier's data and grants GNT_E. At another home
an upgrade is rewritten as its snoop leg passes the requester, but here the
leg ends without passing it. An UPG resend that waited in stage E while
another stop's transaction took the line would otherwise be granted GNT_U
without data. The mark is read in stage D from the table entry that the
request's tag names. It changes only the opcode written into the entry and
onto the leg, so it stays out of the tracker loop.

A stale WB for a line without a reservation for its stop gets WB_DROP and
takes no entry, and only leaves the waiting set. With hold set or the link
down, every other ordering-leg request is retried. One that meets a busy
entry, or an entry reserved for another stop, still joins the waiting set,
while the reserved stop's own request leaves the set as it is, so its
reservation stays. DONE lasts until the line has had no join or WB_DROP for
two cycles and has no WB_DROP in the current one, so that the reservation
cannot go to a stop that a WB_DROP has just taken out of the set. A request
compared in DONE is retried and joins the set, so it is counted in the
reservation that follows.

RELEASING is the entry's RESERVED state with its reservation given up. The
entry hands the reservation on only in a cycle that has no WB_DROP for the
line and whose two previous cycles had no join and no WB_DROP, because the set
and the registered choice of the next stop are written one cycle after each
decision. A WB_DROP counts whether or not its stop was waiting. That is the third cycle after the
stale WB was compared if nothing else arrives for the line, and otherwise the
third cycle after the last join or WB_DROP. The last winner stays the stop last ordered
in the entry. The interface specification gives the window as seen at the
ports.

A writeback's entry, and an orphan's that returned data, leave WB_MEM only
once their WR_DONE is in an 8-entry queue in front of the response output.
The entry is then free while the WR_DONE waits for a response slot, so a
response channel that is slow to drain cannot fill the tracker with finished
writebacks. The response output serves three queues in turn: stage D's
answers, grants and the WR_DONE queue, except that a full WR_DONE queue goes
first. Grants are picked in rotating order of their entries.

Local request table entry
~~~~~~~~~~~~~~~~~~~~~~~~~

The entry index is the ring tag of the request. The entry keeps the cluster
tag, the line, the opcode, the retry count, the grant's tracker index and
record, and the flags copy lost, stale and orphan.

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - State
     - Event
     - Action
     - Next state
   * - FREE
     - RDS, RDX, UPG or WB taken at stage D
     - allocate, keep the cluster tag
     - CHECK
   * - CHECK
     - at L2: RDS or RDX (no row read), UPG with the line in S or O, or WB
       with the line in E or O
     - send the request (a WB also writes its tag to I)
     - ORDER
   * - CHECK
     - row at L2: UPG with the line not in S or O
     - send it as RDX
     - ORDER
   * - CHECK
     - row at L2: WB with the line not in E or O
     - queue the WB_DONE behind earlier snoops
     - FINISH
   * - ORDER
     - RETRY
     - raise the retry count, saturating at 3
     - RESEND
   * - RESEND
     - empty slot at stage D
     - send again, as RDX if copy lost, with the stale bit if stale
     - ORDER
   * - CHECK, ORDER, RESEND
     - another stop's RDX or UPG snoop of the line passes an UPG
     - set copy lost
     - unchanged
   * - CHECK, ORDER, RESEND
     - another stop's snoop of the line passes a WB (in CHECK, only if the
       check finds the line in E or O)
     - WBBUF to the cluster (RDS, RDX), set stale (RDX, UPG)
     - unchanged
   * - ORDER
     - GNT_S, GNT_E or GNT_U for an RDS, RDX or UPG
     - queue the GRANT completion behind earlier snoops
     - GRANTED
   * - ORDER, GRANTED
     - NODATA for an RDS, RDX or UPG
     - send NODATA_HOME with the grant's tracker index once the grant has
       come
     - unchanged
   * - GRANTED
     - fill beat
     - pass it to the cluster as a fill with the cluster tag
     - GRANTED
   * - GRANTED
     - FILL_DONE after the GRANT and both beats have gone
     - queue the tag write at stage D
     - ACKING
   * - ACKING
     - the tag write is taken into stage D
     - send ACK to the home
     - FREE
   * - ORDER
     - WB_GO for a WB
     - WBBUF to the cluster through the command table
     - WB_SEND
   * - WB_SEND
     - both beats have been taken from the cluster
     - queue the WB_DONE behind earlier snoops
     - FINISH
   * - ORDER
     - WB_DROP for a WB
     - queue the WB_DONE behind earlier snoops
     - FINISH
   * - ORDER
     - WB_GO for a stale WB
     - send NODATA_HOME with the writeback-hit bit, queue the WB_DONE
       behind earlier snoops
     - FINISH
   * - FINISH
     - the WB_DONE has been sent to the cluster and, after a WB_GO, the
       WR_DONE has arrived
     -
     - FREE

The WB_DONE waits in its entry until the cluster has answered every snoop
owed before it, so WB_DROP or an early WR_DONE leaves the entry in FINISH. It
becomes free 2 ring cycles after the WB_DONE is sent, and with a cluster that
answers snoops late, new requests take higher entries meanwhile. The interface
specification gives the rule as seen at the ports.

A cluster reset sets the orphan flag in every entry that is not FREE and
drops its queued completions. An orphan then follows the same states with
these differences.

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - State
     - Event
     - Action
     - Next state
   * - GRANTED
     - both beats received (or GNT_U), record not supplied
     - send ACK
     - FREE
   * - GRANTED
     - both beats received, record supplied
     - send both beats to the home with the write flag, then ACK_W
     - FREE when all three have left
   * - CHECK, ORDER, RESEND
     - another stop's snoop of the line passes a WB
     - none, the WB owns no data
     - unchanged
   * - ORDER
     - WB_GO
     - send NODATA_HOME with the writeback-hit bit
     - FREE once WR_DONE has arrived
   * - ORDER
     - WB_DROP
     -
     - FREE
   * - WB_SEND
     - the WBBUF data is lost in the reset
     - send NODATA_HOME
     - FREE once WR_DONE has arrived

Record table slot
~~~~~~~~~~~~~~~~~

Every snoop-leg request takes a slot, at its home too. At the home the merged
record goes to the tracker entry instead of leaving as a REC. At the requester,
the stop's own outcome is the result of the local request table check.

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - State
     - Event
     - Action
     - Next state
   * - FREE
     - a snoop-leg request is accepted at the ring input
     - reserve the slot for its requester stop and tag
     - RESERVED
   * - RESERVED
     - stage D holds the request for the lookup
     - the record rides on the request
     - FREE
   * - RESERVED
     - stage D forwards the request
     - keep the attached record, if any
     - WAIT
   * - WAIT
     - own outcome from L2
     - merge it
     - WAIT
   * - WAIT
     - REC matched by requester stop and tag
     - merge it
     - WAIT
   * - WAIT
     - the next stop accepts the request
     - note it
     - WAIT
   * - WAIT
     - away from the home, all three have happened (an attached record
       counts as the REC), and the REC queue has room
     - move the merged REC to the REC queue
     - FREE
   * - WAIT
     - at the home, own outcome and the record complete
     - hand the record to the tracker entry
     - FREE

The ring request input is not ready while fewer than two slots are free. We
size the table at 16 slots. A forwarded request's slot lives from acceptance
until its merged REC is complete and the next stop has taken the request,
which without contention is the 6-cycle lookup and a few cycles of REC lag, so
16 slots carry one snoop-leg request per cycle with room to spare.

On a saturated ring a REC gets a response slot only when a response ends at
the stop, so RECs wait in numbers. While they waited in their slots (2.8 to
8.3 of 16 on average in the workload run, seeds 1 to 9), the table ran short
in up to 1,391 of 5,000 cycles, and the refused requests left empty request
slots (review W13). A complete REC therefore moves to the REC queue, a FIFO
of requester stop, tag and record (17 bits an entry), and its slot is freed.
One slot moves per cycle, the first ready one at or after the slot behind the
last one moved, so that no slot is passed over by a train of lower ones
while the queue is full. The queue offers its oldest REC to the response
arbiter.

The depth comes from the slot probe on the workload run, seeds 1 to 9, with
the two lanes of stage D in place. With 32 entries the queue's peak was 9 to
22 RECs and its mean 2.7 to 14.1. With 16 entries it is full in seeds 5, 7
and 9 (1,622, 229 and 215 cycles), and the free slots of the table hold the
ready RECs meanwhile, so the table never runs short for want of queue room.
When the queue is full, ready slots wait in the table as before, so a longer
burst of RECs can again make the table short and hold the ring request input.

The table still runs short in seeds 3 and 6 (1,343 and 509 cycles) for
another reason. There its slots wait for their upstream RECs, 11.6 of 16 on
average in seed 3, because the testbench offers the stop's response input
more than one response per cycle from about cycle 500 on, and the RECs for
this stop wait behind 40 to 110 other responses. Sixteen slots are what the
interface specification gives a stop for trailing records, so the design
cannot absorb that wait (run record w6).

Command table entry
~~~~~~~~~~~~~~~~~~~

The entry index is the tag of the command at the cluster. Commands are issued
in order through the 32x46 snoop FIFO. The two beats of a MEM_WR cross apart
from it, in the ring to cluster data FIFO, and can reach the cluster first.

Entry 31 is kept for MEM_WR, and a MEM_WR waits in a holding register of its
own rather than behind a MEM_RD or WBBUF. The write beat that asks for the
MEM_WR steps aside into a write queue of two beats, so through beats pass it.
A write beat that finds the queue full waits at the head of the ring data
input, data beats queue behind it and the stop cannot inject while that input
is full. Supply and memory read
entries free only when their beats have been injected, so without the kept
entry they could fill the table and no MEM_WR could ever be allocated. The
kept entry frees on MEM_ACK, which does not wait for the ring.

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - State
     - Event
     - Action
     - Next state
   * - FREE
     - a lookup needs INV, SHARE, TAKE or WBBUF, or the home needs MEM_RD or
       MEM_WR
     - write the command into the snoop FIFO
     - ISSUED
   * - FREE
     - cluster reset, a lookup needs SHARE or TAKE
     - send NODATA to the requester
     - FREE
   * - ISSUED
     - SNOOP_ACK
     - release the GRANTs that wait for this entry
     - FREE for INV, otherwise ISSUED
   * - ISSUED
     - SNOOP_ACK taken and both supply beats crossed (SHARE, TAKE, WBBUF)
     - send the pair to the requester, or to the home with the write flag
       for the stop's own WB
     - SENDING
   * - ISSUED
     - both memory read beats
     - send the pair to the requester
     - SENDING
   * - SENDING
     - both beats have left
     -
     - FREE
   * - ISSUED
     - MEM_ACK
     - tell the tracker entry
     - FREE
   * - ISSUED
     - cluster reset, INV
     -
     - FREE
   * - ISSUED
     - cluster reset, SHARE, TAKE or WBBUF
     - send NODATA to the requester (for a WBBUF of the stop's own WB, the
       local request table gives the write up)
     - FREE
   * - ISSUED
     - cluster reset, MEM_RD
     -
     - RELINK
   * - RELINK
     - link up
     - write the command again
     - ISSUED
   * - ISSUED
     - cluster reset, MEM_WR
     - set ERROR[1], tell the tracker entry
     - FREE

The table has 32 entries, the depth of the snoop FIFO and the range of the
5-bit command tag, so a command never waits for a tag when the FIFO has room.


Request pipeline
----------------

The request channel runs through six stages on ``ring_clk``. A forwarded
request goes I, D, E, O and leaves 4 cycles after it was taken. A held request
goes I, D, L1, L2, E, O and leaves after 6.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - I
     - Port register and 2-entry skid buffer on each ring input, so that
       every ready output comes from a flop. The home stop, predictor index,
       tag bank and row are computed, and a record slot is reserved for a
       snoop-leg request.
   * - D
     - Two lanes: the ring request and a local operation. The home tracker
       compares, decides and updates in this one cycle. The local request
       table is compared against the snoop, the predictor is read and chooses
       hold or forward, and the tag row address of the one lane that looks up
       goes to the memory of its bank.
   * - L1
     - The tag memory is read, and its data is captured in flops beside the
       memory pins.
   * - L2
     - 8-way compare and parity, the outcome (new state, cluster command,
       record), the row update queued and the predictor counter updated.
   * - E
     - Egress with two entries. Through traffic goes first.
   * - O
     - Ring output register.

A forwarded request leaves stage D for E at once, while its lookup continues
through L1 and L2 and ends in its record slot. A returning snoop leg at its
home ends at L2 as well. Local operations are the tag writes that follow
FILL_DONE, resends, and new cluster requests (EVICT included), offered in that
order because the first two bring table entries nearer to being freed. A local
request travels the held path, so its L2 result decides what it sends, and a
resend is forwarded from stage D.

Stage D has two lanes, one for the ring request and one for a local
operation, and each lane carries its own job through L1 and L2. The tags still
take one lookup per cycle, so at most one lane looks up. A local operation
takes stage D in one of three ways:

* alone, in a cycle with no ring request,
* alone and ahead of the ring request, after it has been passed over 32 times
  (see local injection below),
* together with the ring request. A tag write joins any ring request that
  does not read the tags (an ordering-leg request, or a snoop leg at its own
  requester). A resend or a new request joins a ring request that ends here,
  which is a snoop leg back at its home or a writeback for this home. A new
  UPG, WB or EVICT reads the tags for its entry check, so it joins only if
  that ring request does not read them.

A new RDS or RDX is sent whatever its entry check finds, so its check reads no
tags. This matters, because most new requests are reads and most ring requests
that end here are snoop legs back at their home, which read the tags.

A ring request that ends here sends nothing on, so a local operation that
joins it fills the output slot that it leaves. A tag write sends nothing, so it
no longer takes a slot of its own. Whether a ring request ends here, and
whether it reads the tags, follows from its leg, opcode, requester and home,
which stage I already has. An ordering-leg request for this home other than a
writeback may be ordered and sent on, so no local operation joins it.

Every lane keeps one output slot per cycle at most. Stage D forwards a ring
request or a resend, never both, because a resend joins only a ring request
that ends here. At L2 a held ring request and a checked local request never
leave together, because a new request joins only a ring request that ends
here and a held request does not. Each request takes a stage E credit as it
enters stage D, except one that ends here, and a local operation that takes a
credit joins only such a request, so at most one credit is taken per cycle. An
ordering-leg request retried by the home gives its credit back in stage D, and
a checked request that is not sent gives its credit back at L2.

We derived the lanes from the causes of empty request slots (run records w2
and w5). With one operation per cycle, every tag write, every request that
ended here and every input bubble after a refusal for record table space left
an output slot empty, and without the refusals the workload run would still
have been bounded at 962. With the local lane and the REC queue (see record
table slot) the workload run reaches 994, and six of seeds 2 to 9 reach 968 to
995. In those seeds the slots left empty are mostly retries of ordering-leg
requests for this home, which no local operation can join. Seeds 3 and 6 stay
at 767 and 921, held by record table space (run record w6).

Stage D classifies the ring request with the enable that stage I saw, so a
request admitted as ending here, without a credit and perhaps with a local
operation beside it, still ends here if the configuration changes in between.

The response and data channels have their own paths. Through flits pass from
the port register to the egress, and each channel has one extra pipeline
register in the middle of the die, because the ring in and ring out pins are
about 200 um apart. Local responses and data enter at the egress into empty
slots.

Local injection
~~~~~~~~~~~~~~~

Through traffic goes first on every channel, and a local flit takes only an
empty slot, and only while one entry of that channel's input skid buffer stays
free, so that a full ring always keeps a free buffer in its loop and can move.
On a saturated ring an empty slot comes only when a flit ends at the stop, so
a local flit could wait for ever. The stop therefore lets a local flit that
has been passed over too often go ahead of one through flit, and shares the
slots among its local sources in turn.

.. list-table::
   :header-rows: 1
   :widths: 12 42 46

   * - Channel
     - Local sources that take turns
     - Order inside a source
   * - request
     - the local request table's operation register (one source)
     - tag writes, then resends, then new requests, each lowest entry first;
       new requests in the order the cluster sent them
   * - response
     - record table (REC), home tracker, local request table (ACK, ACK_W,
       NODATA_HOME), command table (NODATA)
     - RECs oldest first from the REC queue. The home serves its stage D
       answers, grants and WR_DONE queue in turn, except that a full WR_DONE
       queue goes first, and grants go in rotating order of their entries.
       ACKs and NODATA lowest entry first.
   * - data
     - the cluster's beats
     - the order in which they crossed

Taking turns means that the source served last goes to the back: the arbiter
keeps a pointer to the source after the last one served and serves the first
offering source from there. The same rule, over slots or entries, orders the
record slots into the REC queue and the grants.

Each source has its own wait counter. It counts the flits, through or local,
that take a slot ahead of it while it offers one, so a cycle in which the
output is not ready counts nothing. It clears when its flit is taken or when
the source stops offering, for example when a cluster reset flushes the
crossing FIFO. Serving another source never clears it. MAX_WAIT records the
highest count of any source, and the testbench reports it.

Once a source's count reaches 32, that source goes ahead of through traffic
at the merge point: stage E (response, data) or stage D (request) takes the
local flit, and the through flit waits in the middle register or in the input
buffer. The free-entry rule still holds, so the starved flit is taken only
while the input skid buffer keeps its free entry. The input is never closed:
it keeps taking flits as its buffer room allows, and no stop waits for another
stop's input to open.

Until review W1 each channel had one counter that counted every cycle and
cleared whenever any local flit left, RECs always went first, and a starved
flit made the stop take no input on its channel until the flit was injected.
A train of RECs could then hold the home's answers and the table's ACKs back
without bound, the home's answer queue filled and held the request input, and
every starved flit cost several empty output slots while the stop refilled.
Closing the input could also deadlock a ring whose stops all closed at once.

**Bounds.** The bounds are counts of flits that pass a waiting one, the
quantity that MAX_WAIT holds. A response source at 32 is served in its turn
among the starved sources, at most three others ahead of it. In each of those
turns the local flit is taken as soon as stage E has room and the input
buffer has its free entry. A through flit that waits fills that entry at most
once, and the through flit that then goes empties it, so every starved flit
lets at most one more through flit pass. A flit at the head of a response
source is therefore taken once at most 32 + 4 x 1 + 3 = 39 flits have passed
it. A flit with k flits of its own source ahead of it in turn waits for at
most k + 1 such head waits. A REC that finds the REC queue full, with 15
other ready slots ahead of it in turn, enters the queue after at most 16 head
waits and then waits behind at most 15 others, so it lets at most
32 x 39 = 1,248 flits pass. A grant needs at most
TRACKER_DEPTH grant turns of the home, each one of at most three home turns,
plus the 8 WR_DONE of a full queue, so it lets at most
(TRACKER_DEPTH x 3 + 8) x 39 flits pass (3,120 at the built depth of 24,
4,056 at 32). NODATA entries are made only by a cluster reset, at most 31, so
the lowest-first pick among them ends.

The data channel has a single source, so the beat at the head lets at most
32 + 1 flits pass. On the request channel the operation in the register goes
ahead of stage I once its count is 32 and it has a credit and room in the tag
update queue and the command table. A request that passes it while it waits
for that room counts too, so the bound is 32 + 1 passes plus those made while
it waits for room, which depend on the cluster and on the tag banks, not on
the ring.

**No deadlock.** A starved flit takes a slot only when the stage it enters has
room, and the through flit that it passes waits in a buffer of its own stop,
which drains as soon as the output moves. No stop ever waits for another stop
to open its input, so a ring in which every stop starves at once still moves
one flit per stop and cycle. The free-entry rule still gates every injection,
starved ones included, so every loop of the ring keeps a free buffer (review
row 4). The turns change only which local flit takes a slot.

**No order that the protocol needs changes.** The turns and the starved
injection decide only among flits that are already allowed to leave, and
every order that the protocol needs is settled before a flit is allowed:

* A trailing REC enters the REC queue only after the next stop has accepted
  its request, so it still cannot reach a stop ahead of it.
* The home offers a GRANT only after its merged record is complete, and the
  requester hands it to its cluster only after the cluster has answered the
  snoops owed before it. Neither depends on the order of responses at an
  egress.
* Two responses of one transaction are never offered by one stop at the same
  time. A RETRY or WB_GO is the only answer to its request, an ACK follows
  its grant, and a WR_DONE follows MEM_ACK, which follows the beats that
  WB_GO started. Turns can therefore only reorder responses of different
  transactions, which the interface specification leaves free. A supplier's
  NODATA could already leave before its REC when the REC waited for the next
  stop, and the requester keeps it until the grant names the tracker entry.
* A starved local request can now enter stage D ahead of a snoop that already
  waits at stage I. That is the order that a slightly earlier local request
  would have had anyway. An UPG resend that leaves ahead of an RDX or UPG
  snoop of its line is retried or ordered after that snoop's transaction,
  whose home holds the line, and its own snoop leg rewrites it to RDX as it
  passes its requester. When this stop is the line's home, the home orders
  it as RDX.

The tracker loop
~~~~~~~~~~~~~~~~

The loop runs from the tracker state registers through the compare of the
stage D address against every entry, the match reduction, the decision (order,
retry or reservation) and the write of the next state back into the entries.
It must close in one cycle, because the next request, one cycle later, may be
for the same line and must see the entry that this one allocated or the
waiting bit that it set. A two-cycle loop would need a bypass from its second
cycle into its first, which is the same compare on the same path, or would
halve the request rate.

Three measures keep the loop short. The stage D address register is
replicated so that each copy drives at most 8 entries. The free entry for the
next allocation is found a cycle early from the registered state (the lowest
free entry other than the one being allocated), which takes the 32-way
priority encoder out of the loop. An entry freed in one cycle is therefore
first allocated from the cycle after next. The reservation check passes
through the kept OR gate of stepping B, whose cost is already in the base.
The release gate in front of that gate's second input is timed as stepping B
will use it, because the functional constraints time the tie that closes it
in the base at 1 (see Stepping B).

Tag update queue and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag memory has no write mask, so every tag change is a whole row written
back. L2 builds the new row from the row it compared and places it in a
4-entry update queue. The queue writes a bank in a cycle in which stage D does
not read that bank. When it holds three entries, the ring request input is
held for one cycle, which frees a bank cycle. A train of updates to one bank
therefore runs at one request every two cycles, and ordinary traffic, which
spreads over both banks, keeps one request per cycle.

A lookup reads the memory at the end of stage D and compares at L2, two
cycles later, so a row can change between its read and its compare. L2
therefore takes the newest of three versions of its set:

1. the newest queued update for the set,
2. the row written to the memory in the previous cycle, which is kept in a
   register for one cycle after its write,
3. the row read from the memory.

The written-row register covers the case in which an update leaves the queue
between a lookup's read and its compare. For example, P (way 0) and Q (way 5)
share a set. P is in D in cycle 0 and L2 in cycle 2, and its update is queued
in cycle 3. Q is in D in cycle 2 and reads the old row. In cycle 3 P's update
is written. Q reaches L2 in cycle 4, finds no queued update, and would write
the old row back with P still valid. With the register, Q takes P's row from
cycle 3. Checking the queue at stage D would not help, because P's update is
not yet queued in cycle 2.

While a lookup is stalled between its read and its compare (stage E full),
the queue writes neither bank, so the one-cycle register is enough. The stall
adds no updates, because no new lookup enters, and so cannot fill the queue.


Memories
--------

All 14 memories are kit macros behind wrappers with their own behavioural
models. Every signal pin of these macros is on one long edge (the west edge in
R0), so each memory stands in R0 or MY with that edge facing its logic.

.. list-table::
   :header-rows: 1
   :widths: 22 28 18 32

   * - Memories
     - Use
     - Clocks
     - Place
   * - 4 x fakeram_256x128
     - snoop tags, bank L[0], each bank two memories of four ways
     - ring_clk
     - south edge, x = 0 to 91 um, each bank as MY and R0 facing a shared
       channel
   * - 4 x fakeregfile_64x64
     - ring to cluster data (256 bits)
     - write ring_clk, read clu_clk
     - FIFO row under the cluster pins, west half
   * - 4 x fakeregfile_64x64
     - cluster to ring data
     - write clu_clk, read ring_clk
     - FIFO row, east half
   * - 1 x fakeregfile_32x46
     - snoops and memory commands to the cluster
     - write ring_clk, read clu_clk
     - under the west end of the FIFO row
   * - 1 x fakeregfile_32x46
     - cluster requests
     - write clu_clk, read ring_clk
     - under the east end of the FIFO row

The 8 header bits of every data beat (tag, beat, kind) travel in a flop FIFO
beside the data memories, moved by the same pointers, so that interleaved
beats of different lines keep their pairing. The cluster response and
completion channels cross in flop FIFOs. The write mask inputs of the
register files are tied high, since every word is written whole.

The memory views are typical only. Their timing is derated by 10%, and every
figure that rests on them is an estimate.


Clocking
--------

The block has three clocks, all asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Domain
   * - ``ring_clk``
     - 1.0 ns
     - ring ports, request pipeline, tracker, tables, tags, registers
   * - ``clu_clk``
     - 1.0 ns or longer
     - cluster ports and the cluster sides of the crossing FIFOs
   * - ``cfg_clk``
     - 5.0 ns
     - configuration port and its side of the handshake

Every crossing between ring_clk and clu_clk is a FIFO with binary pointers
converted to Gray code and passed through two-flop synchronizers, as in the
dual-clock FIFOs of "Hardware and Applications of AsAP: An Asynchronous Array
of Simple Processors" (section "Architectural details", slide "Inter-processor
Communication"). That design reports no FIFO failures without synchronizer
registers. We keep the two flops anyway, because our clocks may run at any
ratio and the failure rate of a single flop at 1.0 GHz in this kit is not
known to us.

Each FIFO is written in its source domain and read in its destination. The
destination reads an entry no earlier than two of its own edges after the
write pointer that announces it reaches the first synchronizer flop. This
gives the bounds in the table below, which the constraints set with a maximum
delay that ignores clock latency and no hold check.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Path
     - Bound
     - Reason
   * - Gray pointer register to its first synchronizer flop
     - 500 ps
     - The bits of one pointer must arrive within much less than one source
       period (1.0 ns at the fastest), so that the destination samples the old
       or the new code. Half a period leaves room for launch skew and derates.
   * - flop FIFO entry (headers, cluster responses, completions) to its
       destination register
     - 1.0 ns
     - The entry is read at least two destination edges after its pointer
       arrives, so one period of the faster clock is safe.
   * - configuration request and acknowledge to their synchronizers
     - 1.0 ns
     - Four-phase levels, each held until the other side answers.
   * - held configuration address, write data and read data to their
       capture registers
     - 1.0 ns
     - Captured at least two ring (or configuration) edges after the
       synchronized request (or acknowledge) changes.
   * - reset of one domain into the other's synchronizer
     - 1.0 ns
     - Assertion is asynchronous, and release passes two flops.
   * - link state into the cluster domain
     - 1.0 ns
     - A level that changes only at resets, passed through two flops.

The configuration port registers ``cfg_req``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` on cfg_clk. The ring side synchronizes the request level,
captures address and data on its rising edge (the host holds them steady),
performs the access on the ring-domain registers, places the read data in a
register and raises its acknowledge level. The configuration side synchronizes
the acknowledge, captures the read data and drives ``cfg_ack`` and
``cfg_rdata`` from flops. The host then lowers ``cfg_req`` and waits for
``cfg_ack`` to fall. One access takes about five cfg_clk cycles.

Clock gates are ICGx1 cells behind a wrapper, with their test enable on
``scan_en``. They gate the tracker entries, the local request table entries
and the predictor in groups of 8 entries.


Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each domain that it clears. All other flops reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset.
Every valid and ready output is gated by its domain's synchronized reset,
whose assertion is asynchronous, so that a port stops offering and accepting
in the cycle in which its reset is asserted. A crossing FIFO is flushed on
both sides when either side is reset, and no port accepts a transfer while the
logic behind it, or the far side of its FIFO, is in reset.

A cluster reset does not clear the ring domain, so the ring logic (tag walk,
command table, local request table, data path and tracker) takes the link
reset through two more ``ring_clk`` flops, assertion included, and every
register sees its first cycle together. Only the ring side's FIFO pointers
and port gates take the link reset at once. For two ring cycles the FIFOs are
therefore flushed while the ring logic still sees the link up. Responses and
data from the cluster stop at once, and a command or beat that the ring side
offers then is not taken or is flushed, so the ring logic treats it as lost
when it sees the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset alone
     - Effect
     - Reason
   * - ring
     - Clears all ring-domain state and the registers (stop number 0, enable
       0), flushes the crossing FIFOs, and clears the tags by a walk of 256
       rows with both banks written together while the ring request input
       stays not ready. The cluster link stays down until the cluster domain
       has been reset too.
     - The cleared tags no longer mirror the L2, so the cluster must lose its
       lines as well before it may take part again. The transactions that the
       stop held as home are lost, so a ring reset is meant for every stop at
       once.
   * - cluster
     - Flushes the crossing FIFOs, answers NODATA for owed snoops, resends
       unanswered memory reads once the link is up, sets ERROR[1] for a lost
       memory write, makes outstanding local requests orphans, and clears the
       tags by a walk during which lookups answer a miss. The link comes up
       a few cycles after the release, while the walk may still run.
     - Every transaction that the ring is owed still completes, so the rest
       of the chip carries on. The walk may use only the bank that stage D
       leaves free, so it takes 256 to 512 cycles.
   * - configuration
     - The registers keep their values. An access in flight completes or is
       dropped.
     - The registers live in the ring domain. Only the handshake side on
       cfg_clk is reset, and the ring side sees the request fall.

The link is up when both domains are out of reset and a cluster reset has
followed the last ring reset. It may come up while a tag walk still runs,
because lookups meanwhile answer a miss, tag writes wait in the update queue
until the walk ends, and a reset cluster holds no line. While it is down the
cluster request input is not ready and the home retries every request for its
lines.


Floorplan
---------

Outline and split
~~~~~~~~~~~~~~~~~

The core is 287.28 x 145.80 um (1.97:1) with the origin at its south west
corner, inside a die of 291.60 x 150.12 um (43,775 um2), as derived under
Core area below. Every ring and cluster pin is on the north edge, and
the configuration, test, clock and reset pins are on the south edge.

The tag memories are 84 um tall. Stacked under the north band (about 35 um)
and the FIFO row (28 um), they would need 147 um in one column of a 125 um
core, so the die is split by x instead.

* Tag column, x = 0 to 95 um. The four tag memories stand at the south edge
  (y = 0 to 84 um). Each bank is an MY memory and an R0 memory facing a 10 um
  channel that holds the capture flops, compare and update queue. The two
  banks stand back to back with 4 um of placeable rows between them. The north
  band above them (y = 86 to 140 um) holds the ring input registers, the skid
  buffers and stage D, under the ring in pins.
* FIFO row, x = 95 to 218 um, y = 101 to 130 um, under the cluster pins. The
  eight 64x64 memories stand as four pairs (MY then R0) with their pins facing
  an 8 um channel, which gives each pin edge at least 4 um of rows for its
  hold buffers. Ring to cluster pairs are on the west side and cluster to ring
  pairs on the east side, with 2 um of rows between back-to-back pairs. The
  32x46 memories stand under the two ends of the row. The cluster port
  registers take the 12 um band above the row.
* Under the FIFO row, beside the tag channels, are the home tracker, the local
  request table, the predictor and the command table. The configuration logic
  sits in the south middle.
* East part, x = 218 to 286 um, under the ring out pins, holds the egress, the
  response and data paths and the output registers.

Pins
~~~~

The north edge carries, west to east, the ring inputs (request, response,
data), the cluster links (snoop out, completion out, data out, data in,
response in, request in) and the ring outputs (request, response, data). The
ring in and ring out groups keep the same channel order, so the wires between
neighbouring stops run parallel. Pins alternate between M5 and M7 and are
spread evenly over their group's span: ring in over x = 1 to 99 um (0.26 um per
pin), cluster links over 99 to 210 um (0.16 um) and ring out over 210 to
290 um (0.21 um), in die coordinates. At 0.16 um, alternate pins on one layer
are 0.33 um apart, which is five M7 or six M5 tracks. The pin script keeps M7 pins clear of the
supply straps.

The south edge carries, west to east from x = 100 um, the resets, the three
clocks, the configuration port and the scan ports. The ring and cluster clock
pins sit at x = 145 and 155 um so that each tree starts near the middle of its
sinks.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails on every row, M5 straps (0.12 um wide, 5.4 um
pitch) and M6 straps (0.288 um, 5.4 um) over the whole core, and M7 straps
(0.544 um, 10.8 um pitch) that are the block's supply pins. The memories'
supply pins are M4 bars across the macro. Each register file also gets M5
straps of its own every 1.08 um, joined to its bars and to M6, and a tag
memory takes three core M5 straps of each net. The grid is sized for 3%
static drop per rail (18.9 mV at 0.63 V).

The sign-off loads each register file with its Liberty power plus the planned
2 mW, 7.5 mW in all, or 10.7 mA per rail. A 32x46 draws that over 6 x 17 um,
which makes it the densest load. Over the core's M5 alone its current would
cross one thin strap of each net and then up to 10 um of M6, about 42 mV. With
its own straps the path from the nearest M7 strap is about 12 mV:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the path over a 32x46 memory
     - Drop
   * - M4 bars to the own M5 straps, with their vias
     - 3 mV
   * - M5 straps to the M6 straps every 5.4 um, with their vias
     - 2 mV
   * - M6 to M7 over 5.4 um, with the vias
     - 7 mV

The logic around it adds about 5 mV. The sign-off's static analysis, fed over
the M7 pins, read 1.36% on VDD and 2.02% on VSS on the first layout with this
grid (``runs/runs.rst``, r8).
The M7 straps cost 6.5% of that layer's routing capacity, where the signal
wires use under 10%, so the denser straps went to M7 rather than to M6, the
busiest signal layer. The M7 straps carry no lateral drop in the block's own
check, because the check feeds the net over the pins. Their drop along their
length belongs to the top (see the integration notes).

Spare groups
~~~~~~~~~~~~

A spare group holds a tie cell and copies of one set of spares: a scan flop,
a NAND2, a NOR2, two inverters and an AO22 (the kit has no multiplexer), with
every input on the tie. One copy is 0.76 um2. Groups are
placed after global placement on a grid of at most 21 um, so that any point is
within 21 x 0.707 = 14.8 um of a node. Nodes that fall on a memory move off it,
and groups are also placed along both long edges of every memory, at most
24 um apart. The middle of a 16.72 um tag memory is then at most
sqrt(8.36^2 + 12^2) = 14.6 um from a group. The number of copies is set by
area, 2% of the cell area at global placement (``SPARE_AREA_PCT``), and the
copies are dealt out over the groups, so some groups hold one more than
others. In the routed base of commit e09c85d there are 123 groups, 71 with
three copies and 52 with two, 317 copies in all. With their ties they take
246 um2, which is 1.9% of the 13,048 um2 of cells in the final layout, since
the clock trees and repair add cells after the spares are sized. The spare
flops are clocked by the domain around them and sit on the scan chains. The
project's own script measures the coverage, memories included.

Scan and clock trees
~~~~~~~~~~~~~~~~~~~~

Scan flops are swapped in after the floorplan, and 12 chains are stitched by
location after global placement, equal in length within 10%. A chain that
passes from one clock domain to another does so through a lockup latch. The
ASAP7 scan flop (SDFHx1) has only a QN output, so the data inverts at every
flop, and the shift check predicts each chain's output from its length. In
shift mode every clock port runs at 100 MHz and ``scan_en`` is held at 1.
``scan_en`` gets a buffer tree of its own.

Each clock has its own tree from its south pin. The port registers on the
north edge must arrive within 30 ps of their clock's mean arrival, because the
port budgets are counted from that mean. The memories' clock pins hang on the
register tree, not on a separate branch, so that the hold requirement at their
inputs (50 ps at every corner) needs only a few buffers per pin.

A clock gate is clocked earlier than its registers by its own delay and by
any buffers under it, and its enable loses that time. The tracker's owner
gates drive 55 registers each and got a level of buffers, which put them
56 ps ahead. Before the tree is built, every gate of more than 24 registers
is split into copies of at most 24, each beside its registers, and after it
every gate takes LVT like the tree's buffers. The tracker's gates then run
about 30 to 40 ps ahead of their registers (``runs/runs.rst``, r13 to r15).


Stepping B
----------

Stepping B is the metal-only respin of the signed-off base. At the home, a
request that has been retried three times takes an entry that is reserved for
another stop, and a sticky status bit records that this happened. Only spare
cells and the wires above M1 change. One spare gate and its detour on the
tracker loop would cost 60 to 100 ps that a metal-only change cannot win back
by resizing, so the base already carries the hooks:

* The reservation check of the order decision passes through a kept OR gate
  (``u_reservation_hook_or``). Its output is the tracker's
  ``may_take_reserved``.
* The second input of that OR gate comes from a kept AND gate, the release
  gate (``u_release_hook_and``). Its input A is tied low
  (``u_reservation_hook_tie``) and is where the override enters. Its input B
  is low while the matched tracker entry hands on a reservation that a
  WB_DROP gave up (the tracker's ``match_releasing``, inverted). That state
  arrives with the reservation check, so a spare gate on it would sit on the
  tracker loop.
* The read multiplexer input of STATUS[3] is a kept tie
  (``u_status_reserved_tie``).
* Each tracker entry already puts the stop whose reservation another stop
  takes back into its waiting set, and records the taker as last winner. The
  base never uses this, because there only the reserved stop can order in a
  reserved entry. As on every order in a reserved entry, the winner's own
  waiting bit is cleared in the same write, so a stop that wins by the
  override is not reserved for again unless it retries once more.

Retry override
~~~~~~~~~~~~~~

In stepping B an ordering-leg request whose header carries a retry count of 3
is ordered in an entry that is reserved for another stop, provided the hold
bit is clear and the link is up. It is ordered exactly as the reserved stop's
request would have been (by its opcode, SNOOP or WB_DATA), and it becomes the
entry's last winner. The override acts only on a reservation, so the rest of
the order decision is the base's:

* An active entry retries every request for its line, whatever its retry
  count, so a line still has at most one transaction.
* A request for a line with no entry takes the lowest free entry, and a full
  tracker retries it without recording it.
* A stale WB is dropped with WB_DROP and never takes an entry. Only the
  reserved stop's own stale WB gives its reservation up, because the entry
  releases on its own reservation match and not on the hook, so a stale WB
  from another stop with a count of 3 only leaves the waiting set.
* A reservation that a WB_DROP gave up is not taken while the entry hands it
  on (RELEASING in the entry table). A request with a count of 3 that meets
  the entry then is retried and joins the set as in the base, and the
  hand-over counts it (see Forward progress).
* While hold is set or the link is down, a request with a count of 3 is
  retried and joins the waiting set like any other, and every reservation
  stays. This is why the hook is gated by hold and the link as well as by the
  count. A request joins a reserved entry's waiting set only while the hook's
  output is low, which in the base is true of every stop but the reserved
  one. Without the gate a request with a count of 3 would raise the hook and
  be retried without joining, as only the reserved stop's own request is.

The stop whose reservation was taken (the displaced stop) goes back into the
entry's waiting set. Its next request meets the winner's active entry and is
retried, and when the winner's transaction completes, the entry is reserved
for the first waiting stop after the winner, counting upwards modulo 24, as in
the base. A displaced stop therefore keeps its place in the set but not its
turn.

Two requests with a count of 3 never reach an entry in the same cycle, because
stage D compares one request per cycle. The first one compared takes the
reservation. The second meets an active entry, is retried and joins the set.
Among requests with a count of 3 the order is first come, first served at
stage D, and rotating priority decides only between requests with lower
counts and at each completion.

Example: continuing the race for line X at home 6, entry 2 completes for
stop 3 and is reserved for stop 9. Stop 15 has been retried three times and
its resend reaches stage D before stop 9's. In the base it would be retried.
In stepping B it is ordered in entry 2, bit 9 is set again in the waiting set
and 15 becomes the last winner. Stop 9's resend then meets the active entry
and is retried. When 15 acknowledges, the entry is reserved for the first
waiting stop after 15, counting 16 to 23 and then 0, which is stop 9.

Forward progress
~~~~~~~~~~~~~~~~

In the base a waiting stop is passed over at most once by each other stop, but
only because the reserved stop comes back for its reservation. A reservation
for a stop that never sends the line's request again holds the entry and
retries every other request for the line for good. That happens when the
reserved stop loses its requests, for example in a ring reset of that stop
alone. With the override, every other request for the line takes the entry
after its third retry, so a reservation can delay a line by three retries at
most and never stop it.

The override cannot deadlock the home, because it only turns a RETRY into an
order in an entry that holds no transaction. It takes nothing that a
transaction needs, and every rule that frees an entry or passes a reservation
on is the base's. It never starts a second transaction on a line, so
ownership, data and the order of completions towards the cluster follow from
the base's arguments. The message model checks this with two stops that
retry against each other (``doc/models.rst``).

The override gives up two things, and the forward-progress approval has to
accept or reject them.

* The bound on waiting. A waiting request is retried about once per ring
  loop, and a transaction lasts two to three loops, so under steady
  contention every waiting request reaches a count of 3 within about one
  transaction and then races for each reservation. A stop whose resends keep
  arriving after another's can lose every race, so its wait has no bound.
* Freeing the entry of a stop that never returns. A displaced stop goes back
  into the waiting set, so the entry is reserved for it again whenever it is
  first after the winner, and is freed only when that stop sends a request for
  the line.

A reservation that a WB_DROP gives up is a different case, which the release
gate closes. The entry stays RELEASING for at least three cycles after the
stale WB was compared (see the entry table), and in those cycles the stop
whose writeback was dropped is still the entry's reserved stop. Without the
gate, a request with a count of 3 that meets the entry then would be ordered
like any override, end the release and put that stop back into the waiting
set, although it no longer has a request for the line. The entry would then
stay held for a stop that may never return, which is the failure of review
row 25 without the blocked line (review row 43). With the gate, the request
is retried and joins the set, the entry hands the reservation on to the first
waiting stop after the last winner, and if that is another stop, the
request's next resend takes it by the override. Such a request is retried
once more, and every stop in the waiting set still has a request for the line.

The other way to close the case would order the request but leave the dropped
stop out of the set. That needs a change to the put-back rule inside every
entry, which the base could equal only given that one entry at most matches a
line, so no proof of the base's logic before and after would cover it. The
override would also act where no stop holds a reservation, which is more than
it is for. The message model checks the rule with and without the gate
(``doc/models.rst``), and the bench drives the case on the patched RTL
(``+test=release_window``).

Override flag
~~~~~~~~~~~~~

STATUS[3] (override) is set one cycle after the home orders a request in an
entry reserved for another stop, which only the override can do. It is
cleared by a ring reset alone. A cluster or configuration reset leaves it, and
software cannot clear it, since STATUS is read-only and a write decode of its
address would take more gates than a spare group holds. Software reads it as
"the override has fired at this home since the last ring reset".

The flag's set condition is the order strobe ``d_ordered`` together with the
tracker's ``take_reserved`` (a reserved entry matches and
``may_take_reserved`` is high) and not ``reserved_for_this_requester``. With
the requester's own reservation ruled out, ``take_reserved`` can only come from
the override, and ``d_ordered`` then shows that hold and the link allowed the
order and that the request was not a stale WB.

The spare flop has no reset and only a QN output, so it holds the inverted
flag. Its QN drives the read multiplexer input directly, and the synchronized
ring reset enters through the NAND2 at its D input, which loads a 1 (flag 0)
in every cycle of the reset. The flop stays on its scan chain.

Spare-cell netlist
~~~~~~~~~~~~~~~~~~

The retry count is taken from the stage D request register of the request
pipeline (``u_req_pipeline.d_flit[12:11]``). The tracker loads its own copy,
``d_retry_count``, from the same flit in every cycle, but that copy has no
load in the base and synthesis removed it. Both are loaded in every cycle from
the flit that may enter stage D, so they always hold the same count.

Every scan flop of the kit has only a QN output, and synthesis keeps each
register in its own polarity, so a QN pin carries the inverted register. The
ECO script rebuilds ``link_ok`` and the synchronized ring reset from such
pins, because neither has a true-polarity net that reaches the spare groups,
and takes the order strobe from the D pin of the ORDERED counter's event
register in ``u_cfg_regs``. That pin carries ``d_ordered`` gated by the ring
reset, which the flag's own reset gate makes redundant.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 36 22

   * - Net
     - Cell
     - Spare
     - Inputs
     - Load
   * - ``retry_three_n``
     - AO22
     - ``spare_72_2_5``
     - A1 and A2 ``d_flit[12]`` QN, B1 and B2 ``d_flit[11]`` QN
     - ``override_enable``
   * - ``link_ok``
     - NOR2
     - ``spare_84_0_2``
     - ``link_up`` QN, ``u_link_rst_sync.q`` QN (link reset of the ring logic)
     - ``override_blocked``
   * - ``override_blocked``
     - NAND2
     - ``spare_89_0_1``
     - ``hold`` QN (CTRL[12]), ``link_ok``
     - ``override_enable``
   * - ``override_enable``
     - NOR2
     - ``spare_95_0_2``
     - ``retry_three_n``, ``override_blocked``
     - input A of ``u_release_hook_and``, in place of the tie
   * - ``take_reserved_n``
     - NAND2
     - ``spare_95_0_1``
     - the reservation match (input A of ``u_reserved_match_keep``), the
       release gate's output (input B of the hook)
     - ``reserved_other``
   * - ``reserved_other``
     - NOR2
     - ``spare_95_1_2``
     - ``take_reserved_n``, ``reserved_for_this_requester`` (input A of
       the hook)
     - AO22
   * - ``override_next``
     - AO22
     - ``spare_89_0_5``
     - A1 and A2 ``override_flag``, B1 the order strobe, B2
       ``reserved_other``
     - NAND2
   * - ``ring_reset_n``
     - INV
     - ``spare_83_0_3``
     - ``u_ring_reset_sync`` output QN
     - NAND2
   * - ``override_flag_d``
     - NAND2
     - ``spare_82_0_1``
     - ``ring_reset_n``, ``override_next``
     - D of the flop
   * - ``override_flag``
     - SDFHx1, ``ring_clk``
     - ``spare_82_0_0``
     - D ``override_flag_d``
     - QN to STATUS[3], in place of the tie, and to the AO22
   * - ``status_one``
     - INV
     - ``spare_75_2_4``
     - its group's tie
     - the inputs of the read multiplexer's STATUS[3] product that
       synthesis tied low

That is eleven cells: three NOR2, three NAND2, two inverters, two AO22 and a
scan flop. The count decode is one AO22 used as an OR of the two inverted count
bits. A NOR2 and an inverter in its place, as in the first version of the
script, made the path from the stage D register through the hook 51 ps too
slow for the flag and the tracker entries at sign-off, since the stage D
register lies about 150 um from the hook and each of the two x1 cells drove
half of that wire. The script gives each cell the free spare of its kind nearest the
cells it connects to, so the names above are those of the run on the routed
base of the two-lane pipeline (run r19) and follow the base's placement. The
cells come from seven spare groups between the hook, the stage D register
and the status multiplexer. Both ties stay in place, unconnected, and the
flop stays on its scan chain.

With the requester's own reservation ruled out, the hook is open only through
the release gate, so ``take_reserved`` AND NOT ``reserved_for_this_requester``
equals the reservation match AND the release gate's output AND NOT
``reserved_for_this_requester``, which the NAND2 and the NOR2 build. Synthesis
of the two-lane base spread the reservation match over the entries' own order
logic and left no gate where the hook meets it, so the base holds the match on
one net with a kept gate, ``u_reserved_match_keep`` (an AND2 with one input
tied high and no load).

The patched RTL (``eco/rtl_stepping_b.patch``) states the same logic, gate for
gate where polarity matters. It keeps the flag in a register of the top
level, ``override_flag_n``, which holds the complement of the flag exactly as
the spare flop does, with no reset of its own and with D equal to
NOT(``ring_rst_sync_n`` AND (flag OR (``d_ordered`` AND ``reserved_other``))).
STATUS[3] reads its inverse. The request pipeline brings ``d_flit[12:11]`` out
as ``d_flit_retry_count``, and the tracker brings ``take_reserved`` out, so
that no register is added or duplicated. The flag is the only register that
the layout names differently (after its spare), so the equivalence check of
stepping B has to pair it with the spare flop by its next-state function,
while every other register keeps its name. The sign-off's equivalence and
rtl checks and the project's own proof settle it (review row 44, run r19b).

The decode reaches input A of the release gate from the stage D register,
about 150 um away, through the AO22 (``spare_72``) and the NOR2
(``spare_95``), before the reservation check reaches the hook, so the tracker
loop keeps its length. The release state reaches the
gate's input B with the reservation check and goes on through the hook's
input B. That path is in the base and is timed there with the tie at 1, so
stepping B adds no cell to it. The loop nets gain three loads
(``reserved_for_this_requester``, the reservation match and the release
gate's output), which the 30 ps kept
for stepping B covers. The order strobe is taken behind the gate that already
feeds the ORDERED event register, off the loop. The flag's new path starts
late in the loop and ends at one flop after the AO22 and the NAND2.

Synthesis knew the status tie to be 0, so it was free to tie the other
inputs of the read multiplexer's product that the tie enters to anything. In
the two-lane base it tied one of them low, and the flag would never have
reached STATUS[3]: the sign-off's equivalence check of run r19 found
``ring_rdata[3]`` unequal to the patched RTL. The script therefore finds,
before any edit, the inputs of that product that a tie cell holds low, and
drives them from a spare inverter whose input stays on its group's tie.

``d_ordered`` is not kept by name in the base and exists only as an unnamed
net of the flattened netlist. The ECO script finds the reservation match at
the kept gate's input and the order strobe at the D pin of
``u_cfg_regs.events[3]``, and the equivalence proof against the patched RTL
confirms both. Before any edit the script also checks the release gate by
query: the hook's tie must load input A of ``u_release_hook_and`` alone, and
input B must read the release register of every tracker entry and none of
their reserved stop numbers.


Sizes and margins
-----------------

Pin count
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Group
     - Per channel
     - Channels
     - Pins
   * - ring in (request 64, response 32, data 272, each with valid and ready)
     - 66, 34, 274
     - 3
     - 374
   * - cluster in (request 46, response 24, data 264)
     - 48, 26, 266
     - 3
     - 340
   * - cluster out (snoop 46, completion 24, data 264)
     - 48, 26, 266
     - 3
     - 340
   * - ring out
     - 66, 34, 274
     - 3
     - 374
   * - north edge
     -
     -
     - 1,428
   * - configuration (req, ack, write, 8 address, 32 write data, 32 read
       data)
     -
     -
     - 75
   * - scan (scan_en, 12 in, 12 out), clocks 3, resets 3
     -
     -
     - 31
   * - south edge
     -
     -
     - 106

The north edge carries 1,428 signal pins, 5.0 per um of a 288 um usable edge.

Core area
~~~~~~~~~

The core is sized so that standard cells, taps and memories fill 52% of the
routed layout. The floorplan script takes the synthesized netlist's own area,
with scan flops counted in place of the plain flops they replace, and adds
what the later stages are known to add:

* spare groups, 2% of the cell area,
* the cells that layout adds, 7.3% of the synthesized cell area,
* the well taps, 0.56% of the core.

The last two were measured on run r8 (``runs/runs.rst``), which routed the
netlist of the first freeze. Layout added 11,613 cells there, of 1,119 um2, and 245 um2 of
that was spares. The other 874 um2 is 7.3% of the synthesized 11,929 um2. We
plan by area, not by a count of buffers, because the added cells are of mixed
sizes. Most of them are small, so r8 averaged 0.082 um2 a cell against the
0.073 um2 of the BUFx2 that the first plan assumed. The area also scales with
the netlist, so the same settings hold when the RTL changes a little. For the
netlist of release 1.3 this gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - synthesized cells, 79,696, scan flops counted
     - 12,652 um2
   * - spare groups, 2%
     - 253 um2
   * - layout additions, 7.3%
     - 924 um2
   * - 4 x 256x128 memories, 16.72 x 84 um
     - 5,618 um2
   * - 8 x 64x64 memories, 8.36 x 28 um
     - 1,873 um2
   * - 2 x 32x46 memories, 6.08 x 16.8 um
     - 204 um2
   * - total
     - 21,524 um2
   * - core at 52% less the taps' 0.56%
     - 41,625 um2, 288.5 x 144.3 um at 2:1
   * - core, height on whole strap pitches of 5.4 um, width on 2.16 um
     - 287.28 x 145.80 um, 41,885 um2
   * - die with 2.16 um margins
     - 291.60 x 150.12 um, 43,775 um2

The height is a whole pitch of the M5 and M6 straps, which is also whole
sites and rows, and the width a whole step of 2.16 um like the margins, so
the utilization lands within 0.2 point of the aim. The die must also stay in
the outline band of the sign-off limits, 43,250 to 44,300 um2, and the
floorplan script holds the width between the band's two ends (285.12 and
289.44 um at this height), so a netlist that needs a die outside the band
fails the floorplan check on its utilization. The routed layout of run r24
filled 52.43% of this core. At the first freeze (77,094 cells) the same rule
gave a core of 286.2 x 140.4 um and a die of 42,044 um2, and run r9 filled
52.17% of it. The project's own check holds the routed layout within 1 point
of 52%.

The core is also no smaller than the floorplan needs. The tag column needs
84 um of memory, about 35 um of north band and a few um of halo, about
123 um, and the widths of the tag column, the FIFO row and the east part add
up to about 250 um. The first plan, before any synthesis, assumed 0.08 um2 a
cell and came to a core of 219 x 110 um, which is too short for the tags.
Synthesis gave 0.15 um2 a cell, and the area now sets the outline.

Layout cells
~~~~~~~~~~~~

The plan budgeted 9,000 cells for layout. Run r9 added the following to the
frozen netlist of 77,094 cells (about 900 synthesized buffers were removed by
placement, so the routed count is 89,480):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Planned cells
     - Cells in r9
     - Area in r9
   * - repair buffers on long and late nets
     - 1,000
     - 4,332
     - 345 um2
   * - hold delay cells and buffers, memory inputs and shift mode
     - 5,000
     - 3,689
     - 224 um2
   * - spare groups
     -
     - 2,032
     - 247 um2
   * - a buffer at every switching port
     - 1,500
     - 1,225
     - 91 um2
   * - scan enable tree
     -
     - 564
     - 47 um2
   * - clock trees
     - 1,500
     - 440
     - 84 um2
   * - logic remapped or copied by repair
     -
     - 1,004
     - 75 um2
   * - resizing of synthesized cells
     -
     -
     - 88 um2

The 1,292 driven memory inputs are 138 on each tag memory, 78 on each 64x64
and 58 on each 32x46 (write masks tied). Repair buffers are four times the
plan, and spares come as 2,032 small cells. The clock trees are smaller than
planned because most leaves drive 20 to 40 flops.

Tracker loop
~~~~~~~~~~~~

The loop has 1000 ps, less 30 ps of setup uncertainty and 30 ps kept as slack
for stepping B, so 940 ps for the path. The table is the budget at the slow
corner for 32 entries. The placed run replaces it with measured figures.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Budget
   * - clock to Q of the replicated address and entry registers
     - 60 ps
   * - address fanout, 8 entries per copy
     - 50 ps
   * - 38-bit compare in each entry
     - 170 ps
   * - match with busy and reservation state
     - 40 ps
   * - reduction over 32 entries
     - 140 ps
   * - decision, including the kept OR gate
     - 120 ps
   * - next state and write enables to 32 entries
     - 170 ps
   * - wires
     - 80 ps
   * - setup
     - 40 ps
   * - 5% derate
     - 45 ps
   * - total
     - 915 ps

The budget leaves 25 ps beyond the 30 ps reserve. The loop may use SLVT cells,
within the limit of 28% of all cells. At 48 entries the loop is
about 25 ps longer and uses that margin up, which is one reason why 48 is the
largest depth accepted.

Tracker depth
~~~~~~~~~~~~~

The plan estimated 230 cells per tracker entry. Synthesis gives about 820 at
depth 32 and 660 at depth 24, because each entry holds about 130 flops, every
one with the inverter that the kit's QN-only flops need, and its own compare
and reservation logic. Depth 24 gives about 76,000 cells against 86,000 at 32,
both far above the planned 50,000, so the block is built at 24, the accepted
depth nearest that count. Three bench runs had failed at 24 until the
writeback entry was freed as soon as its WR_DONE was queued (review row 27),
and all of them pass at 24 since. The 6-bit tracker
index covers every accepted depth, and PARAMS reports the depth in use.

Cells by unit
~~~~~~~~~~~~~

The plan gave figures only for the whole block, 50,000 cells with about
13,000 flops, which is 3.85 cells a flop, and for the tracker, 230 cells an
entry. Synthesis of commit 7fa9d33, the RTL signed off in run r16, gives
79,992 cells with 16,628 flops at depth 24, 4.81 cells a flop. The table
counts each unit's cells by instance path, as the synthesis report
``counts.txt`` does. Synthesis optimises across module boundaries, and 9,626
cells come out of that without a unit's name. Each of them is counted with the
unit whose cells share most of its nets (``scripts/unit_cells.py``). The
count includes the 14 memory macros, four in the snoop tags and ten in the
cluster bridge, which the 79,978 synthesized cells recorded for run r16 leave
out. The plan's column is each unit's flops at the plan's 3.85 cells a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 38

   * - Unit
     - Flops
     - Plan
     - Cells
     - Cells a flop
     - Why the cells differ from the plan
   * - home tracker
     - 3,546
     - 13,652
     - 21,489
     - 6.1
     - The plan's 230 cells an entry gives 5,520. The tracker holds about 148 flops an entry, and each entry has its own 38-bit compare, reservation state and the rotating pick of the next waiting stop among 24.
   * - cluster bridge
     - 2,803
     - 10,792
     - 9,966
     - 3.6
     - Mostly flop FIFOs (data headers, responses, completions) and Gray pointers, which need little logic a flop.
   * - local request table
     - 1,774
     - 6,830
     - 10,832
     - 6.1
     - Every one of 16 entries compares its line with each passing snoop and with the cluster request in the holding register, which waits while an entry for its line still expects FILL_DONE or its tag write (W7, W8). The pick of the next request selects whole flits.
   * - snoop tags
     - 1,755
     - 6,757
     - 8,191
     - 4.7
     - The capture flops of eight ways with their compare and parity, and the update queue, whose entries are compared with every lookup.
   * - command table
     - 1,496
     - 5,760
     - 7,255
     - 4.8
     - 32 entries with a free search and the snoop count that grants wait for.
   * - ring egress
     - 1,308
     - 5,036
     - 5,963
     - 4.6
     - Three queues and the choice between through and local flits on each channel, 64 to 272 bits wide.
   * - data path
     - 1,380
     - 5,313
     - 5,397
     - 3.9
     - As planned.
   * - predictor
     - 523
     - 2,014
     - 2,305
     - 4.4
     - The 512 counter bits with their update in groups of eight.
   * - record table
     - 482
     - 1,856
     - 2,368
     - 4.9
     - 16 slots matched by requester stop and tag.
   * - ring ingress
     - 755
     - 2,907
     - 2,353
     - 3.1
     - Port registers and skid buffers, mostly flops.
   * - configuration registers and port
     - 354
     - 1,363
     - 2,373
     - 6.7
     - Counters with their adders, and the read multiplexer.
   * - request pipeline, response path and arbiter, resets and hooks
     - 452
     - 1,740
     - 1,500
     - 3.3
     - Mostly flops. The response arbiter adds 66 flops and 383 cells, because since the local injection change it counts the flits that pass each of its four sources.
   * - total
     - 16,628
     - 64,018
     - 79,992
     - 4.81
     -

Two causes run through every unit. The flops are 28% more than the plan's
13,000, because the units hold wider state than the plan counted, the tracker
alone about 148 flops an entry. That accounts for 50,000 to about 64,000
cells. The other 16,000 come from units with more logic a flop than the plan
assumed, most of them from the tracker (7,800), the local request table
(4,000), the command table (1,500) and the snoop tags (1,400), which all
compare a line or a tag in every entry. In every unit, the flop that
synthesis uses, DFFHQN (the one with a scan twin), has only a QN output, so
13,196 flops drive their loads through an inverter, 16.5% of all cells.

Port paths
~~~~~~~~~~

The external delays count from the mean arrival of the port's clock at its
port registers, which arrive within 30 ps of that mean.

.. list-table::
   :header-rows: 1
   :widths: 28 16 22 34

   * - Ports
     - External
     - Left in the block
     - Planned use
   * - ring inputs and outputs
     - 450 ps
     - 490 ps
     - pin to flop or flop to pin, under 40 um and one buffer, about 100 ps
   * - cluster inputs and outputs
     - 400 ps
     - 540 ps
     - the same, about 100 ps
   * - configuration
     - 2.0 ns
     - 2.94 ns
     - port registers beside the south pins

The figure left in the block is the period less the external delay, the 30 ps
setup uncertainty and the 30 ps of port register skew, and it includes clock
to Q or setup. Every port goes straight to or from a flop, so these paths are
short, and the buffer at each port counts among the layout cells.

Hold
~~~~

Hold uncertainty is 10 ps. The memory inputs need 50 ps of hold at every
corner, which the buffers counted above provide. In shift mode the chains
carry their own hold buffers, and a lockup latch at each change of clock
domain absorbs the skew between the trees.


Protocol model findings
-----------------------

The two Murphi models, what each checks and what each leaves out are
described in ``doc/models.rst``, with the rules they led to and the switch
that shows each counterexample again. The rules changed the protocol in four
places, all now in the interface specification. A writeback keeps its table
entry and tag until the home's WR_DONE, since a reused tag could match the
old entry's write data at the home. A supplier whose cluster was reset sends
NODATA to the requester, which passes it to the home under the tracker index
of its grant, since the home cannot tell two uses of one tag apart. An owner
supplies data on an upgrade, and an upgrade whose copy was lost is rewritten
to RDX as its snoop leg passes its requester. The tracker's early pick of a
free entry leaves out the entry allocated in the same cycle.

RTL freeze
----------

The RTL is frozen again at the sources of commit 78950ee, the two-lane
request pipeline. Run record w5 showed that with one operation per cycle in
stage D the workload run was bounded at 962 even without the refusals of
review W13, so the request goal needed a second operation per cycle and
slots freed of their wait for response slots. The changes of that freeze are
the last rows of the table below (W13 with V1, V3 and V17, and row 43 with
the reservation match kept for stepping B), and run r19 is the sign-off of
the frozen sources. The rules of the first freeze stay in force from here.

The first freeze was at the sources of commit e6fbdf4, which the commit that
declares the freeze leaves unchanged. With the bench of commit 829b148 the 12
bench runs, the 85 runs of the seed sweep and the random run with seeds 1 to
200 pass, the bench covers 98.8% of lines and 97.4% of branches, and the
mutant check catches 29 of 30 mutants over all modules and 18 of 20 in
control logic. The gate-level runs pass on the synthesized and on the final
netlist.

From here on every RTL change names, in its commit message and in
``doc/design_review.rst``, the sign-off report, review finding or failing
test that called for it. Open at the freeze are the throughput goal on the
request and data channels (``signoff/pending``), the weaknesses W1 to W9 of
the review, and the three mutants that survive (listed there too). A change
for any of them counts as such a change.

Changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Review row
     - Module
     - Change
   * - W1, row 42
     - ``response_arbiter``, ``ring_egress``, ``req_pipeline``,
       ``record_table``, ``home_tracker``, ``local_req_table``,
       ``ring_ingress``, ``stop_control``, ``bayamo_rs``
     - Local injection, for review W1 and the throughput goals in
       ``signoff/pending``: the response sources take turns, RECs and
       grants rotate, each local source counts the flits that pass it, and a
       source passed 32 times goes ahead of one through flit instead of
       closing the input. A stale writeback that gets WB_GO sends its WB_DONE
       (row 42, from random seed 131 of ``make bench-seeds``).
   * - W7, W8
     - ``local_req_table``
     - A cluster request for a line whose entry waits for its FILL_DONE or
       its tag write stays in the holding register until the tag write has
       been taken, so an EVICT or WB sent right after a fill sees the new tag
       (``+test=fill_evict``).
   * - W3
     - ``local_req_table``
     - A completion whose snoop count is met keeps its snapshot equal to the
       answer count while it waits for the completion port, so answers that
       run more than 32 ahead cannot wrap the 6-bit compare
       (``+test=grant_count``).
   * - W4, W5, W6
     - ``data_path``, ``cmd_table``, ``local_req_table``, ``home_tracker``
     - Beat 0 from the cluster waits in stage C until beat 1 is captured, and
       a link reset drops a beat 0 that has not left together with its beat
       1. A supply whose beat 0 has left owes no NODATA. A beat 1 still
       waiting after a link reset keeps its command index out of use, holds
       the home's memory commands and delays an orphan writeback's give-up
       until it has left (``+test=reset_beats``,
       ``+test=reset_backpressure``).
   * - W11
     - ``snoop_tags``
     - An operation that was in stage D, L1 or L2 when a tag walk began
       queues no row update, so the tag write of a fill cannot land after
       the walk of a cluster reset (``+test=reset_tag_write``).
   * - 43
     - ``tracker_entry``, ``home_tracker``, ``bayamo_rs``, ``eco_and2``
       (new)
     - For the next build of the base, which stepping B is then made on: each
       entry brings its release state out, the tracker ORs it over the
       matched entry, and a kept AND gate, closed by the hook's tie, passes
       its inverse to the hook's second input. The base orders as before
       (the tracker proved equal to its old version apart from the new
       output, and the synthesized netlist proved equal to the old RTL). The
       functional constraints time the tie at 1.
   * - W13, V1, V3, V17
     - ``req_pipeline``, ``record_table``, ``local_req_table``
     - The second freeze (run records w5 and w6). Stage D gains a local lane
       beside the ring lane: a tag write joins a ring request that reads no
       tags, and a resend or a new request joins a ring request that ends
       here; requests that end here take no stage E credit, and stage D
       classifies with the enable that stage I saw (V3). A new RDS or RDX
       checks its entry without reading the tags. A complete REC moves to a
       16-entry REC queue and frees its slot. Snoops meet a WB or UPG from
       its entry check on (V1), and a snoop leg that matched no tracker
       entry leaves the final record port to the record table (V17).
   * - 43
     - ``home_tracker``, ``bayamo_rs``
     - The tracker brings the reservation match out to a kept AND2 with no
       load, so that stepping B's flag finds it on one net after synthesis
       spread it over the entries.
   * - 44 to 53
     - none
     - Stepping B changes no frozen source. Its RTL, bench and
       reference-model changes are patches in ``eco/`` that make applies to
       a copy (``make stepping-b-sources``), called for by the metal-only
       respin of the requirements.
