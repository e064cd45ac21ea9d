Bayamo-RS interface specification
=================================

Bayamo-RS is one stop of a unidirectional ring of 24 stops. It passes ring
traffic from its ring input to its ring output, serves the two-core cluster
behind it, and is home for one twenty-fourth of memory. This document gives
what is seen at the block's ports and registers, fully enough to build a
testbench from. The design behind it is in ``doc/plan.rst``.

Ports
-----

Every channel is valid/ready. A transfer happens in a cycle in which both
valid and ready are high at the rising edge of the channel's clock. An offered
flit is held, with its payload unchanged, until it is taken. Every ready and
valid output comes from a flop and is forced low while the logic behind the
port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Use
   * - ``ring_clk``, ``clu_clk``, ``cfg_clk``
     - in
     -
     - ring, cluster and configuration clocks, asynchronous to each other
   * - ``ring_rst_n``, ``clu_rst_n``, ``cfg_rst_n``
     - in
     - async
     - active-low resets, one per clock domain
   * - ``ring_in_req_*`` (64 bits)
     - in
     - ring
     - requests from the upstream stop
   * - ``ring_in_rsp_*`` (32 bits)
     - in
     - ring
     - responses from the upstream stop
   * - ``ring_in_dat_*`` (272 bits)
     - in
     - ring
     - data beats from the upstream stop
   * - ``ring_out_req_*``, ``ring_out_rsp_*``, ``ring_out_dat_*``
     - out
     - ring
     - the same three channels to the downstream stop
   * - ``clu_in_req_*`` (46 bits)
     - in
     - cluster
     - cluster requests
   * - ``clu_in_rsp_*`` (24 bits)
     - in
     - cluster
     - cluster responses (snoop answers, fill done, memory write done)
   * - ``clu_in_dat_*`` (264 bits)
     - in
     - cluster
     - data from the cluster (supplied lines, memory read data)
   * - ``clu_out_snp_*`` (46 bits)
     - out
     - cluster
     - snoops and memory commands to the cluster
   * - ``clu_out_cmp_*`` (24 bits)
     - out
     - cluster
     - completions of the cluster's requests
   * - ``clu_out_dat_*`` (264 bits)
     - out
     - cluster
     - data to the cluster (fills, memory write data)
   * - ``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr[7:0]``,
       ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - in/out
     - cfg
     - configuration port, four-phase handshake
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in/out
     - all
     - scan shift; ``scan_en`` is 0 in functional mode

Each channel ``X`` has ``X_valid``, ``X_ready`` and ``X_data``.

Addresses and homes
-------------------

A line address ``L`` is 38 bits (a 44-bit physical address without its six
offset bits). The home stop of a line is

``home(L) = 8 * (L[37:3] mod 3) + (L[2:0] xor L[5:3])``

so every home number lies in 0 to 23. The snoop tags hold 512 sets of 8 ways.
Bank ``L[0]`` and row ``L[8:1]`` select the set, and the tag is ``L[37:9]``.

Line states are I (invalid), S (shared, clean), E (exclusive, clean or
silently dirtied) and O (owned: dirty and possibly shared). A stop's snoop
tags hold the state of its cluster's copy of each line.

Flit formats
------------

Ring request, 64 bits
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode: 1 RDS (read shared), 2 RDX (read exclusive), 3 UPG (upgrade
       from S or O to E, no data), 4 WB (write back a line held in E or O)
   * - 59:22
     - line address
   * - 21:17
     - requester stop
   * - 16:13
     - requester tag (the index of the requester's local request table entry)
   * - 12:11
     - retry count, raised by the requester on every resend, saturating at 3
   * - 10
     - leg: 0 ordering (requester to home), 1 snoop (home round the ring to
       the home)
   * - 9
     - record attached: 1 when bits 8:1 hold the outcome record, 0 when the
       record follows on the response channel
   * - 8:1
     - outcome record when bit 9 is 1, otherwise 0
   * - 0
     - stale: set on a WB whose line was taken by another stop's exclusive
       snoop before the WB was ordered

Outcome record, 8 bits
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
   * - 7
     - supplied: a stop sends the line's data to the requester
   * - 6:2
     - supplier stop, valid when bit 7 is 1
   * - 1
     - shared: a stop other than the requester keeps a copy after its snoop
   * - 0
     - writeback hit: the supplier answered from its cluster's writeback
       buffer

Ring response, 32 bits
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode (table below)
   * - 27:23
     - stop: the destination stop, or for REC the requester stop
   * - 22:19
     - requester tag
   * - 18:13
     - home tracker index
   * - 12:5
     - outcome record
   * - 4:0
     - source stop

.. list-table::
   :header-rows: 1
   :widths: 6 12 18 64

   * - Code
     - Name
     - From, to
     - Meaning
   * - 1
     - REC
     - stop, next stops to the home
     - trailing outcome record of a forwarded snoop-leg request, matched by
       requester stop and tag
   * - 2
     - RETRY
     - home, requester
     - the request was dropped; send it again
   * - 3
     - GNT_S
     - home, requester
     - ordered; the line is granted in S; two data beats follow
   * - 4
     - GNT_E
     - home, requester
     - ordered; the line is granted in E; two data beats follow
   * - 5
     - GNT_U
     - home, requester
     - upgrade ordered; the line is granted in E; no data
   * - 6
     - WB_GO
     - home, requester
     - writeback ordered; send the two beats to the home
   * - 7
     - WB_DROP
     - home, requester
     - writeback dropped (stale); nothing is written
   * - 8
     - ACK
     - requester, home
     - the transaction is complete at the requester
   * - 9
     - ACK_W
     - requester, home
     - complete, and the data that an orphan received comes back to the
       home as a memory write under the same tracker entry
   * - 10
     - NODATA
     - supplier, requester
     - the supplier's cluster was reset and the data it owed will not come
   * - 12
     - NODATA_HOME
     - requester, home
     - with record bit 0 clear, a NODATA passed on under the tracker index
       of the grant, so that the home reads memory; with bit 0 set, a
       writeback that cannot send its data
   * - 11
     - WR_DONE
     - home, requester
     - the memory write of a writeback, or of an orphan's returned data, is
       done, or the home gave up the write after a NODATA_HOME; the requester
       may now reuse the tag

In every response the source stop is the sender, and a field that the
opcode does not use is 0. A REC carries only its stop, tag, record and
source. RETRY, WB_GO and WB_DROP carry no record, and RETRY and WB_DROP no
index. A grant carries the final record. ACK, ACK_W and NODATA_HOME carry the
home as stop, the requester tag and the tracker index, and NODATA_HOME also
record bit 0. WR_DONE carries the requester stop, tag and tracker index,
and NODATA the requester stop and tag with an empty record.

Ring data, 272 bits
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 271:16
     - 256 data bits (half a line)
   * - 15:11
     - destination stop
   * - 10:7
     - requester tag
   * - 6
     - beat (0 for bytes 0 to 31, 1 for bytes 32 to 63)
   * - 5:1
     - source stop
   * - 0
     - write: 0 a fill for the requester, 1 write data for the home

The home matches write data by source stop and tag, and the requester matches
a fill by tag alone. Beats of different lines may interleave. A requester may
reuse the tag of a read for a writeback to the same home while the read's ACK
is still on the ring, and the read's entry then still takes write data (for an
orphan's line). The writeback's entry takes the beats in that case.

Cluster request in and snoop out, 46 bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 45:43
     - opcode
   * - 42:5
     - line address
   * - 4:0
     - tag

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Request in
     - Meaning
   * - 1
     - RDS
     - read shared
   * - 2
     - RDX
     - read exclusive
   * - 3
     - UPG
     - upgrade a copy held in S or O
   * - 4
     - WB
     - write back a line held in E or O; the data waits in the
       cluster's writeback buffer under the request's tag
   * - 5
     - EVICT
     - a line held in S left the L2; tag ignored, no completion

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Snoop out
     - Meaning
   * - 1
     - INV
     - invalidate the line; answer with no data
   * - 2
     - SHARE
     - send the line (two beats) and keep it, moving E to O
   * - 3
     - TAKE
     - send the line (two beats) and invalidate it
   * - 4
     - WBBUF
     - send the line (two beats) from the writeback buffer, where the
       cluster finds it by line address
   * - 5
     - MEM_RD
     - memory read of the line (the stop is its home); answer with two data
       beats of kind memory read
   * - 6
     - MEM_WR
     - memory write of the line; its two data beats of kind memory write
       come before or after it on the data channel, paired with it by
       command index; answer MEM_ACK

A cluster answers SHARE and TAKE from its writeback buffer when the line has
left the L2 and its WB is not finished. The tag of a snoop or memory command
is the stop's command index. The cluster
answers every command in the order received: INV, SHARE, TAKE and WBBUF with a
SNOOP_ACK, MEM_WR with a MEM_ACK, and MEM_RD with its two data beats alone.
Its data beats carry the command's tag. A SNOOP_ACK to SHARE, TAKE or WBBUF
has beats 2 and is followed by both beats. The stop takes the beat count from
the command, not from the answer, and never sends a supply snoop for a line
that the cluster has given up, so a SNOOP_ACK without beats to one of these is
a protocol error. Its command entry and the requester would wait for good.

Cluster response in and completion out, 24 bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:21
     - opcode
   * - 20:16
     - tag
   * - 15:13
     - way
   * - 12:11
     - state (0 I, 1 S, 2 E, 3 O)
   * - 10:9
     - count of data beats that follow (0 or 2)
   * - 8:0
     - reserved, 0

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Name
     - Meaning
   * - 1
     - SNOOP_ACK (in)
     - answer to INV, SHARE, TAKE or WBBUF; tag is the command index, beats
       is 2 when data follows
   * - 2
     - FILL_DONE (in)
     - the granted line is in the L2 in the given way and state; tag is the
       request's cluster tag
   * - 3
     - MEM_ACK (in)
     - the memory write with this command index is done
   * - 1
     - GRANT (out)
     - the request with this cluster tag is granted in the given state;
       beats is 2 when fill data follows (way is 0)
   * - 2
     - WB_DONE (out)
     - the writeback with this tag is finished or dropped; the buffer entry
       is free

Cluster data in and data out, 264 bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 263:8
     - 256 data bits
   * - 7:3
     - tag (cluster tag for a fill, command index otherwise)
   * - 2
     - beat
   * - 1:0
     - kind: 0 fill (out), 1 supply (in), 2 memory read (in), 3 memory
       write (out)

Transactions
------------

A cluster request becomes a ring transaction with two legs. On the ordering
leg it travels from its requester to its home. Other stops pass it without a
lookup. The home orders it or retries it. On the snoop leg it makes one full
loop from the home back to the home, and every stop other than the requester
looks it up in its snoop tags, the home last. The home then sends the grant
to the requester, the data follows from a supplier or from memory, and the
requester acknowledges the home, which frees the tracker entry.

An ordering-leg request carries no record (bits 9:1 are 0). The home starts
the snoop leg with the record attached and empty, and keeps every other field.
Every flit that a stop sends to itself (its own home, its own requester)
travels once round the ring like any other flit.

Example: read shared served from memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stop 5 reads line ``0x90`` (home 2) and no other cluster holds it.

1. The cluster sends RDS with tag 9. Stop 5 allocates table entry 3 and sends
   a request (RDS, line 0x90, stop 5, tag 3, retry 0, leg 0).
2. Stops 6 to 23 and 0 to 1 pass it. Home 2 finds no busy entry, allocates
   tracker entry 7 and sends the request on its snoop leg (leg 1, attached,
   empty record).
3. Every stop from 3 round to 1 looks the line up and finds nothing. Home 2
   then looks it up itself, sends MEM_RD to its cluster, and sends GNT_E
   (stop 5, tag 3, index 7, record 0) to stop 5.
4. Memory data returns to home 2, which sends both beats to stop 5 (write 0).
5. Stop 5 passes both beats to its cluster as fill data with tag 9 and the
   completion GRANT (tag 9, state E, beats 2). The cluster answers
   FILL_DONE (tag 9, way 4, state E). Stop 5 writes its tag and sends ACK
   (stop 2, index 7) to the home, which frees entry 7.

Snoop outcome at each stop
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stop that is neither requester nor home of a snoop-leg request, and the home
at the end of the loop, look the line up and act as follows. A hit in a way
whose parity is wrong counts as a miss; it sets the parity error flag, counts
the event and writes the way back as invalid.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 40

   * - Request
     - Own state
     - New state
     - Snoop to cluster
     - Record
   * - RDS
     - I
     - I
     - none
     - unchanged
   * - RDS
     - S
     - S
     - none
     - shared
   * - RDS
     - E or O
     - O
     - SHARE
     - supplied, supplier, shared
   * - RDX
     - S
     - I
     - INV
     - unchanged
   * - RDX
     - E or O
     - I
     - TAKE
     - supplied, supplier
   * - UPG
     - S
     - I
     - INV
     - unchanged
   * - UPG
     - E or O
     - I
     - TAKE
     - supplied, supplier
   * - any
     - I, with a pending WB of the line in the local request table that is
       not stale and not an orphan
     - I
     - WBBUF
     - supplied, supplier, writeback hit; RDX and UPG also mark the
       writeback stale

A snoop-leg request at its own requester is passed without lookup, apart from
the local request table check in the last row. A stale WB owns nothing, and an
orphan's data went with the reset cluster, so no snoop matches either. An UPG
whose copy was lost
after it was sent (an RDX or UPG snoop of another stop invalidated it) is
rewritten to RDX as its own snoop leg passes its requester, so that the stops
after it and the home treat it as RDX. A requester that is the line's home
orders such an UPG as RDX, and its snoop leg leaves as RDX. An owner supplies
on an UPG so that an upgrade whose copy was lost still gets the current data.

Grant at the home
~~~~~~~~~~~~~~~~~

When the home has its own outcome and the whole record, it sends the grant:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Request
     - Record
     - Grant and data
   * - RDS
     - supplied
     - GNT_S; the supplier sends the data
   * - RDS
     - not supplied, shared
     - GNT_S; the home reads memory and sends the data
   * - RDS
     - not supplied, not shared
     - GNT_E; the home reads memory and sends the data
   * - RDX
     - supplied
     - GNT_E; the supplier sends the data
   * - RDX
     - not supplied
     - GNT_E; the home reads memory and sends the data
   * - UPG
     - supplied
     - GNT_E; the supplier sends the data
   * - UPG
     - not supplied
     - GNT_U; no data

A NODATA_HOME for an entry whose grant said supplied makes the home read
memory and send the data itself. The home matches it by its tracker index,
never by requester stop and tag, because a requester may reuse a tag while its
last acknowledgement is still on the ring.

Ordering at the home
~~~~~~~~~~~~~~~~~~~~

The home compares every ordering-leg request for its lines against its
tracker, in the cycle after the previous request was compared.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Tracker state for the line
     - Outcome
   * - WB with the stale bit
     - WB_DROP, no entry; the requester leaves the line's waiting set, and
       a reservation of the line for it passes to the next waiting stop
       after the last stop that was ordered in the entry, or the entry is
       freed
   * - hold bit set, or link down
     - RETRY; the requester joins the waiting set of an active entry of the
       line or of an entry reserved for another stop, and every reservation
       stays
   * - an active entry for the line
     - RETRY; the requester joins the entry's waiting set
   * - an entry reserved for this requester
     - ordered in that entry
   * - an entry reserved for another stop, and in stepping B a retry count
       below 3
     - RETRY; the requester joins the waiting set
   * - stepping B: an entry reserved for another stop, and a retry count of 3
     - ordered in that entry; the stop that it was reserved for joins the
       waiting set again
   * - no entry, and a free entry exists
     - ordered in the lowest entry that was free in the previous cycle
   * - no entry, tracker full
     - RETRY

When a transaction completes and its waiting set is not empty, the entry is
reserved for the first waiting stop after the last winner, counting upwards
modulo 24, and that stop is removed from the set. Its next request for the
line takes the entry, whatever its opcode. A retried requester sends the
request again with its retry count raised. Two requests that meet on one line
are therefore ordered first come, first served at the home, and losers are
served in rotating order of their stop numbers.

In stepping B a request with a retry count of 3 is ordered in an entry
reserved for another stop, by its opcode as in a free entry, and becomes the
last winner. The hold and link rows above come first, so such a request is
retried and joins the set while hold is set or the link is down, and a stale
WB is always dropped. The stop whose reservation was taken is put back into
the waiting set, and the next reservation goes to the first waiting stop after
the new winner. Two requests with a count of 3 are ordered in the order in
which they are compared. The second meets an active entry and is retried.
A reservation that a WB_DROP gives up is not taken in this way until it has
been handed on, which happens within the window stated for WB_DROP below. A
request with a count of 3 compared in that window is retried and joins the
waiting set, as any other request.

WB
~~

An ordered WB gets WB_GO. The requester sends WBBUF to its cluster and the two
beats to the home (write 1). The home sends MEM_WR and the beats to its
cluster, and when MEM_ACK returns it frees the entry and sends WR_DONE to the
requester. The requester sends WB_DONE to its cluster once it has taken both
beats from the cluster, because the buffer entry is then no longer needed. The
beats may still be waiting for an empty slot on the data ring, and a cluster
reset after WB_DONE no longer affects the writeback. The requester keeps its
table entry, and so the ring tag, until WR_DONE, because a reused tag could
otherwise match the old entry's write data at the home. The entry also stays
taken until its WB_DONE has been sent (see "Local requests"). A WB
whose line is no longer in E or O when it enters the local request table is
finished at once with WB_DONE and never leaves the stop. A WB that an
exclusive snoop marked stale after its request left answers WB_GO with
NODATA_HOME (record bit 0 set), and the home frees the entry without a write and sends
WR_DONE.

Local requests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Request
     - Handling at entry to the local request table
   * - RDS, RDX
     - entry allocated; request sent
   * - UPG
     - with the line in S or O, sent as UPG; otherwise sent as RDX
   * - WB
     - with the line in E or O, entry allocated, tag written to I; otherwise
       WB_DONE at once
   * - EVICT
     - tag written to I; no entry, no completion

A line in E leaves the L2 with WB even when the cluster has not written it.
Its data may have come from a dirty supplier, and the grant does not say so,
so memory may be stale. An EVICT is therefore only for a line in S, and no
snoop can ask the cluster to supply a line that it has evicted.

Cluster requests, EVICT included, pass the stop in the order in which the
cluster sent them. An EVICT writes its tag only when it reaches stage D,
behind the requests ahead of it, which may wait for a table entry, and then
only in an empty request slot. This can take more than a thousand ring cycles,
and a lookup in that time may still find the line in S. An RDS then sets the
shared bit, and an RDX or UPG sends INV, which the cluster answers as for any
line that it does not hold. An EVICT has been applied once the ring request of
a later cluster request has left the ring output, or a later WB has been
finished at once with WB_DONE.

A cluster request also comes after every FILL_DONE that the cluster sent
before it, although the two cross in different FIFOs. A request for a line
whose fill has not yet written its tag waits at the entry to the table until
that tag write has entered stage D. The cluster may therefore give a line up
(EVICT from S, WB from E or O) as soon as it has sent the line's FILL_DONE.
Without the wait, a WB that overtook its FILL_DONE would be finished at once
with its data lost, and the tag write would leave a stale E tag behind it.

The cluster may send a request for a line whose WB is still open. The
request's own snoop leg then finds the pending WB at its requester, as in the
last row of the snoop outcome table.

The table allocates its lowest free entry, and the ring tag of a request is
that entry's index. The search runs a cycle ahead, so a request takes the
lowest entry that was free in the cycle before. Every cluster request except
EVICT takes an entry, including a WB that is finished at once, which uses it
for its check. A completion is sent when the table writes it into the
completion crossing FIFO. An entry is free again as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Entry
     - Free again
   * - RDS, RDX or UPG
     - once its ACK is queued for the ring, so a new request with the same
       ring tag may leave the stop in the same cycle as that ACK or ahead of
       it
   * - WB finished at once, or answered with WB_DROP
     - 2 ring cycles after its WB_DONE is sent
   * - WB answered with WB_GO, stale or not
     - 2 ring cycles after its WB_DONE is sent, or 2 after the stop's
       response path takes its WR_DONE (see "Ordering rules where requests
       meet"), whichever is later
   * - orphan
     - at its check if it was not yet sent, on its ACK as above, on WR_DONE
       after an ACK_W or a WB_GO, and at once on WB_DROP. The cluster reset
       dropped its queued completions, so it never waits for a WB_DONE.

The entry holds its WB_DONE while the WB_DONE waits for the cluster to answer
the snoops owed before it (see the completions below), so the entry stays
taken until the WB_DONE is sent, even after WB_DROP or WR_DONE. With a cluster
that answers snoops 100 cycles late, for example, entries 8 to 10 that got
WB_DROP are still taken when the next request arrives, and that request takes
entry 11. A sent WB_DONE needs more than three cluster clock cycles to reach
the completion output, so at every cluster clock of this specification the
entry is free before the cluster can take its WB_DONE. A testbench that sees
only the ports can therefore count the entry as taken until the cluster takes
the WB_DONE, and a new request with the same ring tag may leave the stop
before that. The command index of a snoop or memory command is any free one
of 32, so a testbench must not predict it.

A pending UPG that an RDX or UPG snoop of another stop passes before the UPG
is ordered is sent again as RDX. A resend that was already in the stop's
pipeline when the snoop arrived is still sent as UPG. At another home it
leaves the ring output before the snoop does, and the rewrite on its own snoop
leg covers it. When this stop is the line's home, the order as RDX covers it,
whenever it arrives. Each UPG, WB
and EVICT is checked against the snoop tags as it enters the table, including
updates still queued, and counts as pending for passing snoops from that check
on. A resend that enters stage D together with a snoop of its line carries the
marks of the cycle before, as a resend one cycle earlier would.

A completion, GRANT or WB_DONE, is delivered to the cluster only after the
cluster has answered every snoop that the stop owed before the completion was
queued. The stop owes the snoop of a lookup from the cycle in which the
looked-up request leaves its ring output (as the home, in which the grant of
that transaction leaves), and a WBBUF from the cycle in which its WB_GO is
taken at the ring input. Every snoop owed 8 ring cycles before a grant is
taken at the ring input is therefore answered before that GRANT reaches the
cluster. Note that a request which the stop holds at its ring input, waiting for
room in the command table, has not been looked up, and its snoop may reach the
cluster after a later GRANT. A fill's data beats may reach the cluster before
or after its GRANT. The cluster may hold its completion input not ready for any
time while it answers any number of snoops, and every completion that waited
is delivered once the input is ready again.

Ordering rules where requests meet
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two requests for one line at the home
     - the first compared is ordered, the other retried
   * - retry against a reservation
     - only the reserved stop orders; others are retried and join the set
   * - stepping B: a retry count of 3 against a reservation for another stop
     - ordered; the reserved stop joins the set again
   * - stepping B: two requests with a retry count of 3 for one reserved
       entry
     - the first compared is ordered, the other retried
   * - full tracker
     - retried; no reservation is made
   * - a request for a line whose entry completes, which happens 1 to 8
       ring cycles after the stop's response path takes the ACK or ACK_W
       (up to 16 after the cluster answers the MEM_ACK of a writeback) and
       only in a cycle that compares no stale WB of the line and whose two
       previous cycles had no request for the line compared, and 4 cycles
       after the later of a WB_DROP that gives up a reservation and the last
       RETRY or WB_DROP for the line that follows it has left. The response
       path takes a response in the cycle after the ring input does, or later
       while a through response ahead of it waits for a held response output
     - either order is correct. Compared first, the request is retried and
       joins the waiting set. Compared after, it meets the reserved or free
       entry, and a full tracker retries it without a reservation. In
       stepping B a request with a retry count of 3 compared in the WB_DROP
       window before the hand-over is retried and joins as well, and one
       compared after it takes the entry if it is reserved for another stop
   * - requests for different lines at one home
     - the RETRY of a later request may leave before the snoop leg or
       WB_GO of an earlier one, which may have taken the last free entry
   * - full local request table
     - cluster requests wait in the 32-entry crossing FIFO, and the cluster
       request input closes once that FIFO is full
   * - full record table
     - the ring request input stays not ready
   * - one tag bank used by a train of updates
     - one request every two cycles at worst; none lost
   * - a local and a through request in one cycle
     - the through request goes first, and the local one waits for an empty
       slot, unless 32 requests have passed it
   * - a local and a through response or data beat in one cycle
     - through first, unless 32 flits have passed the local one
   * - forwarded and held requests of different lines
     - the order on the ring output is free
   * - two data beats of different lines
     - free; each beat carries its tag and beat number

Latency and throughput
----------------------

Without contention a snoop-leg request that is forwarded leaves the ring
output 4 ring cycles after it is taken at the ring input, and one held for the
lookup leaves 6 cycles after. An ordering-leg request for another home also
leaves after 4. Snoops and memory commands to the cluster have no fixed
latency. Each ring channel passes one flit per cycle. A stop injects a
local flit only while its input skid buffer of that channel has a free entry,
and normally only into an empty slot. The local sources of a channel take the
slots in turn, and each counts the flits that take a slot ahead of it while it
offers one. A source whose count has reached 32 goes ahead of one through
flit, which waits inside the stop, and the ring input stays open. A flit at
the head of a response source is injected before 40 flits have passed it,
and a data beat before 34, as derived in the *Bayamo-RS design
specification* (section "Local injection"). MAX_WAIT holds the highest count.

The snoop predictor (256 entries of two bits, indexed by
``L[7:0] xor L[15:8]``) holds an attached-record request for the lookup when
its counter is 2 or 3, and forwards it otherwise. A request that arrives with
its record trailing is always forwarded. A lookup that supplies raises the
entry's counter and one that does not lowers it, saturating.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ring alone
     - clears the ring-domain state and registers, flushes the crossing
       FIFOs on both sides, and clears the tags by a walk of 256 rows while
       the ring request input stays not ready; the cluster link stays down
       until the cluster domain is reset too
   * - cluster alone
     - flushes the crossing FIFOs; the stop sends NODATA to the requester
       of every snoop that still owed data, resends unanswered memory reads
       once the link is up, sets the lost-write flag for a lost memory write (its tracker
       entry still completes), and makes the local requests outstanding
       orphans; the tags are cleared by a walk, and lookups meanwhile miss
   * - configuration alone
     - the registers keep their values; the access in flight completes or is
       dropped

A line from the cluster (a supply, a memory read or the stop's own writeback)
leaves the stop whole or not at all. Beat 0 waits in the stop until beat 1 has
crossed, so a cluster reset between the two beats loses both. The requester of
a supply then gets NODATA, a memory read is sent again once the link is up,
and a writeback answers its WB_GO with NODATA_HOME. Once beat 0 has left, beat
1 follows even across the reset, and the home sends no memory command until it
has left. A requester therefore receives every beat of a line exactly once,
and a home never receives half a line as write data. In the other direction, a
memory write that loses a beat in a reset of the home's cluster is given up
whole. The home drops its other beat whenever it arrives, sends no MEM_WR for
it and answers WR_DONE once both beats have arrived. The cluster sends the
beats of a line in order and together, beat 0 first.

A write beat taken at the home's ring data input while its link is down is
dropped, unless it still waits in that input when the link comes up. A memory
write that loses a beat in this way, or in the crossing FIFO, is given up
whole. The home sets ERROR[1] and sends WR_DONE, and the cluster receives
neither beat nor a MEM_WR of that write after the reset, even if the other
beat arrives once the link is up. Either way the cluster receives a memory
write whole or not at all.

A fill whose tag write was still on its way when the cluster was reset writes
no tag, and its ACK is still sent, so the tags after the walk hold nothing of
the old cluster.

An answer that the cluster port took less than one cluster cycle plus seven
ring cycles before the reset may be lost, because it still crosses to the ring
clock when the reset flushes the FIFO. The stop then treats the command as
answered or as lost, and both outcomes are correct. A MEM_ACK taken in that
window, for example, can leave ERROR[1] clear. A beat counts only if its line
leaves the stop, as above.

An orphan WB that gets WB_GO answers NODATA_HOME with record bit 0 set and
sets its own lost memory write flag, and the home frees the entry and answers
WR_DONE.
An orphan keeps its ring tag and is sent again after a retry. It absorbs the
grant and the data, writes no tag and acknowledges the home. Data that it
received from a supplier, and still holds both beats of, goes back to the
home as a memory write, and it then
acknowledges with ACK_W, so that the home frees the entry only after that
memory write is done. The home then sends WR_DONE, and the orphan's entry and
tag are freed. A beat that already reached the cluster before its reset is
lost with it, and the orphan then answers ACK, so memory's value stands.

Before a planned cluster reset, software sets the hold bit, waits for the
drained status bit and then resets the cluster. While hold is set the home
retries every new request for its lines, and all other work goes on,
including the memory commands of entries already ordered.

Configuration registers
-----------------------

The port uses a four-phase handshake on ``cfg_clk``. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` held steady,
waits for ``cfg_ack``, takes ``cfg_rdata``, lowers ``cfg_req`` and waits for
``cfg_ack`` to fall.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Word
     - Name
     - Access
     - Bits
   * - 0x00
     - PARAMS
     - RO
     - [7:0] tracker depth, [15:8] local request table depth, [23:16]
       predictor entries / 8
   * - 0x01
     - CTRL
     - RW
     - [4:0] stop number, [8] enable, [10:9] predictor mode (0 predict, 1
       always forward, 2 always hold, 3 as 0), [12] hold
   * - 0x02
     - STATUS
     - RO
     - [0] drained, [1] link up, [2] tag walk busy, [3] override (stepping
       B; reads 0 in the base)
   * - 0x03
     - ERROR
     - W1C
     - [0] tag parity, [1] lost memory write, [2] unexpected message
   * - 0x04
     - FORWARDED
     - RW
     - snoop-leg requests that the stop looks up as neither requester nor
       home, forwarded at once
   * - 0x05
     - HELD
     - RW
     - snoop-leg requests that the stop looks up as neither requester nor
       home, held for the lookup
   * - 0x06
     - RETRIES
     - RW
     - retries sent by this home
   * - 0x07
     - ORDERED
     - RW
     - transactions ordered by this home
   * - 0x08
     - PARITY
     - RW
     - tag parity errors
   * - 0x09
     - COMMANDS
     - RW
     - snoops and memory commands, counted as each enters the crossing FIFO,
       so commands that a cluster reset flushes are counted too
   * - 0x0A
     - MAX_WAIT
     - RW
     - highest count of flits that passed a waiting local flit; a write clears it

Every register resets to 0 on a ring reset, so the stop number and enable
must be written again after one. A word that the table does not list reads
as 0, and a write to it is ignored. STATUS.drained is 1 when hold is set, the
local request table and the command table are empty, both directions of the
crossing FIFOs are empty, and no tracker entry is active (reserved entries may
remain). STATUS.link_up is 1 when both domains are out of reset and a
cluster reset has followed the last ring reset.
STATUS.override is sticky. It is set one cycle after the home orders a
request in an entry reserved for another stop, which happens only through the
override of stepping B. Only a ring reset clears it. A cluster or
configuration reset leaves it, and a write to STATUS is ignored.

A stop with enable 0 passes every flit on unchanged and takes no cluster
request.
