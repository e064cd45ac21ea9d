Layout runs
===========

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner (FF) for hold, with the constraints of its commit.
Slack is the worst slack over every path group in ps, from the flow's own
report (``make layout-report``); sign-off's figures are in the run records.
Cells count every standard cell but fill, taps and decap.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 9 9 9 9 7 7 16

   * - Run
     - Source
     - Stage
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Util. %
     - Cells (area um2)
   * - r1
     - working tree, 22:41
     - placed
     - -90 / -26
     - n/a
     - n/a
     - n/a
     - n/a
     - 51.9
     - 93,671 synthesized
   * - r2
     - working tree, 23:14
     - clock tree
     - -83
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 80,878 synthesized
   * - r3
     - working tree, 23:26
     - routed
     - +41.9
     - 0
     - +9.9
     - 0
     - 0
     - 53.2
     - 93,550 (13,675)
   * - r4
     - working tree, 00:16
     - routed, ECO
     - +94.9
     - 0
     - +10.0
     - 0
     - 0
     - 53.2
     - 94,005 (13,770)
   * - r5
     - commit 30a553f
     - routed, ECO, GDS
     - +39.3
     - 0
     - +9.2
     - 0
     - 0
     - 52.9
     - 85,465 (12,539)
   * - r6
     - commit f17dcb5
     - routed, ECO, GDS
     - +88.8
     - 0
     - +10.0
     - 0
     - 0
     - 53.2
     - 99,188 (14,130)
   * - r7
     - commit cc1b0fb
     - routed, ECO, GDS
     - +69.0
     - 0
     - +9.9
     - 0
     - 0
     - 53.0
     - 89,543 (12,982)
   * - r8
     - commit df7c83f
     - routed, ECO, GDS
     - +54.1
     - 0
     - +10.1
     - 0
     - 0
     - 53.0
     - 88,707 (13,048)
   * - r9
     - commit 07f1bd8
     - routed, ECO, GDS
     - +25.7
     - 0
     - +10.5
     - 0
     - 0
     - 52.17
     - 89,480 (13,048)
   * - r10
     - r9, density 0.70
     - routed
     - +35.5
     - 0
     - +9.4
     - 0
     - 0
     - 52.16
     - 89,368 (13,044)
   * - r11
     - r9, density 0.62
     - routed
     - +61.8
     - 0
     - +7.0
     - 0
     - 0
     - 52.10
     - 89,411 (13,020)
   * - r12
     - commit 4eeef5e
     - routed
     - +57.0
     - 0
     - +7.4
     - 0
     - 0
     - 52.16
     - 89,517 (13,046)
   * - r13
     - r12, gates cloned by the tree
     - routed
     - +14.4
     - 0
     - +7.7
     - 0
     - 0
     - 52.40
     - 89,938 (13,143)
   * - r14
     - r12, gates split, as sized
     - routed
     - +65.0
     - 0
     - +3.2
     - 0
     - 0
     - 52.29
     - 89,809 (13,096)
   * - r15
     - commit c98d788
     - routed, ECO, GDS
     - +48.9
     - 0
     - +10.1
     - 0
     - 0
     - 52.21
     - 89,689 (13,064)

Runs r1 to r4 used RTL that was still being written, so their netlists cannot
be rebuilt. They are kept because each decided something about the flow.
Runs r10 to r14 stopped after routing, so their hold is before the ECO's
repair.

r1: placement density
---------------------

The first netlist (93,671 cells, the tracker at 32 entries) placed at -90 ps
with a target density of 0.62 and at -26 ps with 0.80, with no overflow in
either global-route estimate. The flow keeps 0.80. The paths of the two runs
were not compared, so the cause of the difference is not known.

r2: clock gates clocked early
-----------------------------

After the clock tree the tracker's clock-gate enables missed setup by up to
83 ps. The tree clocked the ICG cells about 119 ps ahead of the registers
behind them, so each enable lost that much of its cycle. Cloning the clock
gates halved the gap but made setup worse before repair, so it was left out.
The next run (r3) started from a newer netlist and met timing after the tree,
with the gates still clocked about 64 ps early, which remains a risk on the
tracker's enable paths.

r3: first routed layout
-----------------------

With no overflow and setup within the target at global route, the design was
routed in detail. The router left no violation, and setup improved from
+22 ps at global route to +42 ps after extraction.

r4: hold in shift mode
----------------------

A sign-off run of ``slack,electrical`` on the r3 flow with only the functional
constraints loaded failed hold in shift mode by up to 67 ps on 140 to 211
endpoints, on paths between clocks that shift mode times together. The clock
tree and routing stages now load both modes as four scenes (func and shift,
slow and fast), and the ECO repairs them together. The next sign-off run
passed setup (+96 ps) and hold (+10 ps) in both modes.

r5: tracker depth 24, the first committed layout
------------------------------------------------

Synthesis at depth 32 gave 83,135 cells, and depth 24 gave 73,163, the
nearest the plan's 50,000 that the specification accepts. The flow ran from a
clean worktree of commit 30a553f to GDS in 8 minutes 46 seconds on 8 threads.
Layout added 12,302 cells: port and repair buffers, hold cells and the clock
trees. The north-edge port registers arrive within -5.7 to +8.9 ps of their
clock's mean at the slow corner, and the memories' clock pins within +0.3 to
+9.6 ps.

From ``make layout-report REPORT_STAGE=5_eco``::

   figure setup_worst_slack_slow_ps          39.3
   figure hold_worst_slack_fast_ps           9.2
   figure hold_worst_slack_shift_fast_ps     11.0
   figure global_route_overflow_edges        0
   figure router_drc_markers                 0
   figure cells                              85465
   figure utilization_pct                    52.94
   figure slvt_cells_pct                     0.00


The whole sign-off of this layout (``signoff run``, 96 minutes on 4 cores)
gave 13 checks passed. Among the layout checks placement, grid, routing,
macros, lvs, drc, parasitics, corners and slack passed (setup +50.7 ps,
hold +9.2 ps). Its failures and what followed:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - Sign-off's report
     - Fix
   * - electrical
     - 20 pins over the 0.32 ns slew limit, on the scan enable nets
     - a buffer tree for ``scan_en`` and repair with its case analysis
       lifted (r6)
   * - structure
     - lockup latches and 13 unread cluster inputs not listed
     - listed with their reasons
   * - crossings
     - chain-end flops of one clock driving ``scan_out`` timed on another
     - scan outputs taken as carrying nothing in func mode
   * - rtl
     - 826 registers unlike the RTL, among them PARAMS bits 3 to 5
     - synthesis ran at depth 24 while the RTL's default is 32; both are
       now 32
   * - clocks, sdc, constrained, exceptions
     - the func timing audit stopped after an hour at port 1,449 of 1,534
     - five times the tools' time
   * - bench, coverage, mutants, gatesim, power, ir
     - the bench did not build in the sign-off's Verilator
     - the bench's file list in design.json; the bench now passes
   * - goals, record
     - no workload figures (bench), no recorded run
     - open

r6: scan enable and spares
--------------------------

With ``scan_en`` held by case analysis the timer gives its nets no slew, so
repair left them as chains of buffers up to ten deep, and sign-off found 20
pins over the slew limit. ``flow/scan_enable.tcl`` now removes those buffers
and builds a tree of groups of at most 40 pins by location (585 buffers in
four levels), and the electrical repair and its report run with the case
analysis lifted. Spare cells now take fixed legal sites, since detailed
placement had spread each group by up to 7 um and left a core corner 15.5 um
from the nearest group. The tracker is back at its planned depth of 32, so
synthesis gave 85,834 cells. The flow ran from a clean worktree of commit
f17dcb5 in 8 minutes.

From ``make layout-report REPORT_STAGE=5_eco``::

   figure setup_worst_slack_slow_ps          88.8
   figure hold_worst_slack_fast_ps           10.0
   figure hold_worst_slack_shift_fast_ps     10.0
   figure global_route_overflow_edges        0
   figure router_drc_markers                 0
   figure cells                              99188
   figure utilization_pct                    53.23
   figure slvt_cells_pct                     0.00

The 12 chains hold 1,481 or 1,482 flops each. Port registers arrive within
-7.3 to +12.5 ps of their clock's mean, and the memories' clock pins within
-7.3 to +18.2 ps, at both corners. ``doc/layout.png`` is this run's routed
layout, drawn by ``scripts/layout_picture.tcl`` (``make gds`` writes
``build/pnr/final.png``) and reduced to 700 pixels with 48 colours by
ImageMagick.

Its whole sign-off (``signoff run -j 4``, patience 5) ran on the same
worktree. When this record was written these checks had ended: lock, size,
design, placement, structure, lvs, equiv, crossings, grid, rtl, bench (17 of
17), coverage, parasitics, electrical (13 of 13), slack (42 of 42), corners,
routing and power passed, and ir failed. Setup slack is +89.1 ps in func and
+696.5 ps in shift at SS, and hold +9.7 ps and +9.9 ps at FF::

   FAIL  ir           0 of 2 items passed, 3411 s
           fail drop/VDD: 5.9561 % (at most 3), 41.7 mV at u_clu_bridge.u_req_ram.u_macro (216.502, 125.184)
           fail drop/VSS: 4.4389 % (at most 3), 31.1 mV at u_clu_bridge.u_snp_ram.u_macro (105.64, 124.416)

drc, clocks, sdc, constrained, exceptions, gatesim, mutants, macros and
goals were still running. The mutant check is expected to stop as the
pending list says, and the goals on throughput are open.

The project's own checks on this layout (``make check-floorplan own-checks``)
all pass::

   84 passed, 0 failed
   PASS scan shift: 12 of 12 chains shift, 17778 flops, 1546 cycles at 100 MHz
   PASS reset check: 0 unknown control outputs after reset (RTL and netlist)
   PASS spares: 1.89% of standard-cell area in 122 groups, every core point within 14.8 um, 345 of 345 flops clocked and chained
   PASS threshold share: SLVT 0.0% of cells, limit 28%

r7: tracker depth 24 with the WR_DONE queue
-------------------------------------------

A writeback's tracker entry now frees once its WR_DONE is queued (review row
27). That also cured the three bench runs that had failed at depth 24, so the
tracker is built at 24, the accepted depth nearest 50,000 cells. Synthesis of
commit cc1b0fb gave 77,114 cells, against 85,834 at 32, and layout 89,543. The
flow ran from a clean worktree in 10 minutes 45 seconds on 4 threads::

   figure setup_worst_slack_slow_ps          69.0
   figure hold_worst_slack_fast_ps           9.9
   figure hold_worst_slack_shift_fast_ps     9.9
   figure global_route_overflow_edges        0
   figure router_drc_markers                 0
   figure cells                              89543
   figure utilization_pct                    53.03

Its whole sign-off passed lock, size, design, placement, structure, grid,
crossings, lvs, rtl, power, parasitics, electrical, slack, corners, equiv,
macros, routing, bench and coverage, and ir failed as in r6 (5.96% and
4.49%). drc passed later. While it ran, a seed sweep of the bench showed that
the random run failed for about one seed in five, so the RTL and bench moved
on. Its gate-level runs then failed 20 of 24, every one from random start
values and from all ones::

   FAIL  gatesim      4 of 24 items passed, 6150 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 267 errors,
           after: BENCH ERROR at ring cycle 1120: home answered 2 (1 retry, 2 ordered, 3 WB_GO,
           4 WB_DROP) to op 1 line 007a22facc stop 7 tag 3 ...; allowed 1/1

The cause was in the bench: a new entry of an associative array of
structures took its other fields from the random start values, so a freed
home line came back reserved for a random stop (review row 41). The bench's
structures now start at zero, and ``make bench-seeds`` runs each test once
from random values.

r8: seed sweep fixes and the new power grid
-------------------------------------------

``make bench-seeds`` runs every test with three more seeds and the random run
with 40. At commit cc1b0fb it passed 64 of 73 runs, and the random run failed
32 of seeds 1 to 200. The causes, each a row of ``doc/design_review.rst``
(28 to 40), were five design faults (a data ring that could stop on write
data waiting for a command entry, a grant that overtook a WBBUF, memory read
beats lost in a link reset, write data matched to a read's entry under a
reused tag, and the EVICT of an E line, now forbidden) and eight checks of the
bench that were stricter than the specification. At commit 57086af the sweep
passes 73 of 73, and the random run passes all of seeds 1 to 200.

The power grid gives the register files M5 straps of their own every 1.08 um
and halves the M7 pitch to 10.8 um (``flow/pdn.tcl``). A sign-off run of
power and ir on a layout with this grid read 1.36% on VDD and 2.02% on VSS,
against 5.96% and 4.44% before. The M7 straps cost 6.5% of that layer's
routing capacity, of which the signal wires use under 10%.

Commit df7c83f, from a clean worktree, 4 threads::

   figure setup_worst_slack_slow_ps          54.1
   figure hold_worst_slack_fast_ps           10.1
   figure hold_worst_slack_shift_fast_ps     10.1
   figure global_route_overflow_edges        0
   figure router_drc_markers                 0
   figure cells                              88707
   figure cell_area_um2                      13048.0
   figure utilization_pct                    53.04
   figure slvt_cells_pct                     0.00

Setup is 15 ps below r7's. The worst path now runs inside the home tracker,
from a waiting-set bit to the registered choice of the next stop, and has not
been looked at further. The die is 285.282 x 144.990 um and the core 280.962
x 140.670 um (39,523 um2). A second build of the same sources in another
worktree gave a byte-identical placed database.

``doc/layout.png`` is this run's routed layout (``make gds`` writes
``build/pnr/final.png``, reduced to 700 pixels with 48 colours by
ImageMagick).

Its whole sign-off (``signoff run -j 4 --record``, patience 5) ran from a
clean worktree at commit 57086af, which builds the same layout as df7c83f
(the content stamps rebuilt nothing). When this record was written these
checks had passed: lock, size, placement, structure, grid, design, lvs,
equiv, crossings, routing, coverage, power, parasitics, electrical, slack,
corners, macros, ir, rtl, bench and drc. Worst slack from its timing reports:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +64.4 ps
     - +31.1 ps
   * - func
     - FF
     - +278.2 ps
     - +9.9 ps
   * - shift
     - SS
     - +700.9 ps
     - +31.1 ps
   * - shift
     - FF
     - +856.6 ps
     - +9.9 ps

The run ended in 2 hours 1 minute::

   PASS  drc          3 of 3 items passed, 6620 s
   PASS  exceptions   3 of 3 items passed, 6893 s
   PASS  constrained  19 of 19 items passed, 6895 s
   PASS  clocks       22 of 22 items passed, 6895 s
   PASS  sdc          22 of 22 items passed, 6898 s
   OPEN  mutants      1 of 2 items passed, 7254 s
   OPEN  goals        1 of 3 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row bayamo_rs:record: remove the row
   SIGNOFF FAIL bayamo_rs (not signed off): 25 passed; failed: gatesim, record; open: mutants, goals

The timing audit passed for the first time (each of its two runs took about
70 minutes). gatesim failed 22 of 24 as in r7, and the mutant check fell
short, both on the bench of this commit. ``runs/signoff.csv`` is this run's
figures as ``signoff run --record`` wrote them, and the pending row for the
record is gone. Its bench is that of commit 57086af, before the fix of review row
41 and the mutant tests, so its gatesim and mutants results will not stand
for the frozen design.

The function group ran again at commit 331f672, with the bench's last changes
(``signoff run --only bench,coverage,mutants,gatesim,power,goals``, 35
minutes)::

   PASS  bench        17 of 17 items passed, 1094 s
   PASS  coverage     3 of 3 items passed, 1262 s
   PASS  gatesim      24 of 24 items passed, 1461 s
   PASS  power        5 of 5 items passed, 1770 s
   PASS  mutants      2 of 2 items passed, 2080 s
   OPEN  goals        1 of 3 items passed, 0 s
           fail bench_req_flits_per_kcycle: 875 (at least 980)
           fail bench_dat_flits_per_kcycle: 965 (at least 980)

Coverage is 98.8% of lines and 97.6% of branches, the mutant check caught 27
of 30 over all modules and 18 of 20 in control logic, and the workload draws
132.1 mW at TT, 102.4 mW of it in the memories.

The project's own checks on this layout (``make check-floorplan own-checks``)
all pass::

   84 passed, 0 failed
   PASS scan shift: 12 of 12 chains shift, 16869 flops, 1470 cycles at 100 MHz
   PASS reset check: 0 unknown control outputs after reset (RTL and netlist)
   PASS spares: 1.88% of standard-cell area in 123 groups, every core point within 14.7 um, 317 of 317 flops clocked and chained
   PASS threshold share: SLVT 0.0% of cells, limit 28%

After three more bench checks (survivors 5, 16 and 104), the function group
ran once more at commit 829b148 (33 minutes)::

   PASS  coverage     3 of 3 items passed, 1256 s
   PASS  bench        17 of 17 items passed, 1277 s
   PASS  gatesim      24 of 24 items passed, 1452 s
   PASS  power        5 of 5 items passed, 1693 s
   PASS  mutants      2 of 2 items passed, 1959 s
   OPEN  goals        1 of 3 items passed, 0 s

The mutant check caught 29 of 30 and 18 of 20, coverage is 98.8% of lines
and 97.4% of branches, and every bench figure equals the one recorded in
``runs/signoff.csv``.

w1: local injection and a balanced workload
-------------------------------------------

The throughput goals (``signoff/pending``) were missed in ``+test=workload``
with 875, 999 and 965 request, response and data flits per 1,000 cycles, and
review W1 named one cause. RECs always went first at the response egress and
the one 32-cycle wait counter restarted at every local response, so a train
of RECs held the home's answers and the table's ACKs back. The home's answer
queue then filled and held the request input. The fix (commit c45f79b, plan
section "Local injection") lets the response sources take turns, rotates
RECs and grants, gives every local source a counter of the flits that pass
it, and lets a source passed 32 times go ahead of one through flit. The
review of the plan (``doc/design_review.rst``, L1 to L10) showed that the
old way of closing the input could deadlock the ring, so the input now stays
open. A stale writeback that got WB_GO never sent WB_DONE (review row 42);
the new timing reached that case in random seed 131 for the first time.

The workload was changed in one way. Fills that end at this stop outnumbered
the beats that it sent about two to one, because the other stops asked its
cluster for lines no more often than for any other, while the cluster under
test keeps its 16 table entries busy. On a uniform ring each stop sends about
what ends there, so while the stop has sent fewer beats than ended there, the
other stops now ask it for lines that its cluster holds in E or O. Every ring
input is still offered in every cycle and every output is ready. With the
design of commit c45f79b and seeds 2 to 9, the old workload sent 0.42 to 0.72
beats for each beat that ended at the stop (lowest figures 746, 980 and 932),
and the new one 0.53 to 1.0 (lowest 693, 988 and 961). The data channel is
still short, because the cluster often holds no line in E or O. Lowering the cluster's request rate (60% down to 3%) or raising this home's
share of lines (4% up to 24%) was tried on the bench and balanced neither the
request nor the data channel over seeds 2 to 9, so neither was kept. At a
cluster request rate of 30% seed 7 failed a home-model check (a stale WB
answered RETRY where WB_DROP was expected), which was not examined.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - req
     - rsp
     - dat
   * - ``+test=workload``, before (commit e09c85d)
     - 875
     - 999
     - 965
   * - ``+test=workload``, after (seed 1)
     - 843
     - 991
     - 962
   * - seed 2 (``make workload-seeds``)
     - 828
     - 988
     - 962
   * - seed 3
     - 940
     - 996
     - 979
   * - seed 4
     - 964
     - 993
     - 983
   * - seed 5
     - 693
     - 998
     - 961
   * - seed 6
     - 926
     - 990
     - 967
   * - seed 7
     - 958
     - 995
     - 986
   * - seed 8
     - 844
     - 992
     - 961
   * - seed 9
     - 867
     - 991
     - 964
   * - lowest of the eight
     - 693
     - 988
     - 961

Before the change the request figure ranged from 702 to 933 over seeds 1 to
7 (review W1). The response channel now meets the goal on every seed, and the
request and data channels do not. The workload run's own notes::

   BENCH NOTE req: 4047 flits in, 953 cycles refused by the stop, 0 cycles with nothing offered, 336 own flits out
   BENCH NOTE req: 171 flits ended here, 336 own flits sent
   BENCH NOTE dat: 370 flits ended here, 220 own flits sent

The request input is now refused mostly while the 16-slot record table is
full. A temporary counter in the testbench (not committed) found the table
full in 979 of the 1,406 refused cycles of seed 4 at the design of commit
c45f79b, and starved local operations went ahead of a through request only
22 times. A slot lives until its own REC has left, which needs the upstream
REC, the lookup, and a response slot shared with the other sources. The
cluster also sends about twice as many requests as end here, and each request
that ends here and each tag write takes a stage D cycle that sends nothing,
so the request channel cannot reach 980 while this stop's own traffic is that
high. Giving RECs the first turn again, with the counters as the only bound
on the other sources, was tried on the bench (lowest request figure 797 over
seeds 1 to 9) and not kept.

Checks after the change: ``make bench`` 12 of 12, ``make bench-seeds`` with
the random run over seeds 1 to 200 245 of 245 (at commit c45f79b, and again
with this workload), and ``make model`` (all five models pass, 17 to 191 s
each; they do not model the egress arbitration). ``+test=saturate`` reports
MAX_WAIT 33 under saturation, within the bound of 39 passing flits, and 0
after an output was blocked. That last check was seen to fail (MAX_WAIT 9)
on a copy of the design whose response counters count every cycle. No ring of several stops is simulated or
model-checked, so review L1 rests on reasoning.

w3: the writeback stream after the W1 merge
-------------------------------------------

The merge of the local injection change (W1) with the fixes of W2 to W11
(commit c26e176) failed one run of ``make bench``, the same from random start
values::

   BENCH ERROR at ring cycle 4822: no GRANT reached the cluster in window 3 of the writeback stream

``+test=writeback_stream`` was written for review W2, where grants wait while
a WBBUF waits for a command entry. A trace showed that no grant for this stop
existed in window 3 (ring cycles 3,822 to 4,822). None was taken at the ring
input and none left this home, and the grants that did arrive reached the
cluster within 130 cycles. The stop's table resent four requests over and
over. Two were for lines homed here, and a probe of the tracker in a copy of
the testbench (not committed) found all 24 entries busy at every sample from
cycle 1,000 to 8,750 and 86 of the stop's own requests retried with no entry
free. The RDX of line 7a188d9e was retried 25 times and ordered at cycle
11,231. The other two were for contended lines of the bench's homes 7 and 8,
which serve waiting stops in turn (line 7a132c5c was granted to this stop
3,440 cycles after its first send). With every one of its 32 tags waiting for
a read, the cluster sent no writeback at all, so the run put no WBBUF on the
command table.

The specification retries a request that meets a full tracker without a
reservation and bounds no wait for an order. Its grant bound (section "Local
injection") starts once the home has the grant ready. The window check was
therefore stricter than the specification, and the design is unchanged. A
window now needs a GRANT only when one was owed at its start, every grant
still owed at a window's end is held to the 1,500-cycle bound, and a stream
with no grant fails. The W2 branch had passed the same run with three to
eight grants a window, so the merge only moved a thin margin. The unbounded
retry is listed as review W14.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``+test=writeback_stream``, seed 1
     - W2 branch (commit 3a4fbc1)
     - merge (commit c26e176)
   * - grants a window after the first
     - 3, 6, 7, 3, 4, 8, 4
     - 4, 3, 0, 3, 4, 1, 2
   * - longest grant wait, ring input to cluster
     - 128 cycles
     - 130 cycles
   * - requests ordered and retried at this home
     - 764 and 7,180
     - 792 and 6,327
   * - WBBUF commands to the cluster in the run
     - 1
     - 0

Both new checks were seen to fail on a copy of the bench that holds the
cluster's completion input from window 2 (three grants waited 1,633 to 1,970
cycles, and window 3 had no GRANT with one owed). After the change ``make
bench BENCH_JOBS=4`` passed 18 of 18, and ``make bench-seeds BENCH_JOBS=4``
passed 109 of 109 and, with the random run over seeds 1 to 200, 269 of 269.
No seed of
``+test=writeback_stream`` (1 to 4, and random start values) sent a WBBUF to
the cluster, so review W2 itself is not exercised by the sign-off run, and
the seed 2 failure of review W10 is no longer reached. Both stay open.

With a tenth of the other stops' lines homed here instead of half
(``+env_home_percent=10``, run by hand) the tracker has room, the cluster's
reads are granted and its writebacks follow:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - seed
     - grants in the stream
     - WBBUFs
     - windows owed
     - longest wait
     - result
   * - 1
     - 276
     - 50
     - 8 of 8
     - 340 cycles
     - pass
   * - 2
     - 340
     - 50
     - 8 of 8
     - 294 cycles
     - 4 errors (W15)
   * - 3
     - 286
     - 61
     - 8 of 8
     - 267 cycles
     - pass
   * - 4
     - 323
     - 61
     - 8 of 8
     - 421 cycles
     - pass

Seed 2 reports table entries taken above a lower free one::

   BENCH ERROR at ring cycle 6575: table entry 11 taken while 3 lower entries were free: 8 (free since 6474) 9 (free since 6503) 10 (free since 6502); request handed over at 6558: op 2 line 007a12b5cb stop 21 tag 11 retry 0 leg 0 att 0 rec 00 stale 0

That was not examined (review W15), so the variant stays out of the sweep
until it is understood.

r9: outline from the measured layout additions
----------------------------------------------

Run r8 routed at 53.04% because the floorplan planned 9,000 layout cells of
BUFx2 area, while layout added 11,613 cells, and because the taps were not
planned at all. The floorplan now plans the additions as 7.3% of the
synthesized cell area and the taps as 0.56% of the core, both measured on r8
(``doc/plan.rst``, Core area), and both sides of the core are whole 5.4 um
pitches of the M5 and M6 straps. Every layout stage now runs on 4 threads,
the detailed router included, where it had its own 8.

With the frozen netlist (77,094 cells) the core is 286.2 x 140.4 um and the
die 290.52 x 144.72 um (42,044 um2, within the goal of 41,700 to
42,700 um2). The flow ran from a clean build folder in 5 minutes, and the
routed layout came to 52.17%::

   pass  routed utilization 52.17% (52% +- 1), core 40182 um2
   layout added 10368 cells of 872 um2 beside the spares, 7.3% of the synthesized 11929 um2,
   and the taps take 0.55% of the core

The same layout cut 10.8 um short at the north (``make
check-utilization-fails``) fails at 56.51%. Setup at SS fell to +25.7 ps,
on a path of the command table's free search (``u_cmd_table.used[26]`` to
``kind[25][0]``), with the density still at 0.80.

r10 to r12: placement density
-----------------------------

Run r1 kept 0.80 over 0.62 without reading the paths. On r9's layout the
cells take about 40% of the rows beside the memories, so a target of 0.80
packs them into half of the core. r9's placed layout showed it: the middle
third of the core held cells on 62% of its rows and the east third, under
the ring out pins, on 26%. The worst paths at global route were the snoop
tags' compare (wire 113 ps), the tracker's free search (wire 127 ps at 2.5
times the direct distance) and, just behind them, the tag parity bits into
the outcome records of the tracker entries, a 190 um wire of 250 ps from the
tag channel to the tracker east of the FIFO row.

We compared three densities from the same floorplan: 0.80 as before, 0.62 as
r1 had tried, and 0.70 between them. Congestion is the share of the M2 to M7
tracks that the global routes take in each 10 um square, worked out from the
router's guides; "die above 100%" is the router's own figure.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13

   * - Figure
     - r9, 0.80
     - r10, 0.70
     - r11, 0.62
     - r12, 0.62 and room
   * - setup after placement
     - +47.1 ps
     - +58.7 ps
     - +63.2 ps
     - +60.5 ps
   * - setup at global route
     - +23.6 ps
     - -11.5 ps
     - +48.7 ps
     - +19.9 ps
   * - setup after routing
     - +25.7 ps
     - +35.5 ps
     - +61.8 ps
     - +57.0 ps
   * - wire length at global route
     - 754,422 um
     - 772,847 um
     - 804,251 um
     - 798,859 um
   * - busiest square, tracks used
     - 87%
     - 77%
     - 70%
     - 73%
   * - tracker squares, mean and most
     - 47%, 74%
     - 44%, 77%
     - 38%, 63%
     - 38%, 63%
   * - configuration register squares
     - 47%, 87%
     - 36%, 73%
     - 35%, 70%
     - 32%, 73%
   * - die above 100% (router)
     - 1.9%
     - 1.5%
     - 1.5%
     - 1.4%

At 0.62 the tracker spreads east into the empty part, the record wires from
the tags shorten, and the global routes use 7% more wire but crowd no square
beyond 73%. The one square that the router finds fullest in all four runs is
the pin channel at the east end of the FIFO row (202, 110 um), where it
reports 121% of what detailed routing can fill, and which the router cleared
each time. The single setup figure at global route swings by 30 ps between
runs (r10's -11.5 ps was one tag parity path with a 2.8 times detour), about
the spread that the placer's seed gives, so we judged by all three stages.
0.62 leads at each.

Stepping B must reach the tracker's order decision and the status read
multiplexer with spare cells and metal alone. r12 adds a free site either
side of the cells of the configuration registers, the three hook cells and
the tracker's shared stage D logic (3,905 cells, ``flow/place.tcl``). Their
local placement density fell to 33% (45% at 0.62 without the room, 49% at
0.80), and their squares'
tracks to 32% on average. Setup after routing stayed within the seed spread
(+57.0 ps). The flow keeps 0.62 with that room.

r13 and r14: clock gates
------------------------

Run r2 found the tracker's clock gates clocked well ahead of their registers,
so that their enables lose that time. On r12 after routing the gates ran
ahead of their own registers by these amounts at SS (mean arrival of the
registers behind each gate less that of the gate):

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Gates
     - Registers
     - Ahead, mean and most
     - Buffers under the gate
     - Worst enable slack
   * - tracker owner (24)
     - 55
     - 55.7 ps, 62.4 ps
     - 6 each
     - +205.3 ps
   * - tracker line (24)
     - 38
     - 40.2 ps, 51.4 ps
     - none
     - +212.7 ps
   * - tracker request (24)
     - 13
     - 36.7 ps, 50.6 ps
     - none
     - +156.9 ps
   * - tracker transaction (24)
     - 21
     - 28.7 ps, 37.6 ps
     - none
     - +96.9 ps
   * - predictor (32)
     - 16
     - 34.7 ps
     - none
     - +373.0 ps

The tree builder counts a gate's own delay, and any buffers that it puts
under the gate, ahead of the gate, and reports the earliest gate as skew
(``CTS-0927``, 80.9 ps before the last register). The cause is the load:
the owner gates drive 55 registers, and the tree put a level of six buffers
under each. The worst enable path runs from the record table's
``upstream_done`` into a transaction gate, launched at 243.3 ps and checked
at the gate at 185.6 ps, with 85.6 ps of the gate's own setup time. It keeps
+96.9 ps, so the enables are not what limits the block after routing.
Neither is the tracker path of r8 (waiting set to ``next_stop``), which is
logic within one owner gate (751 ps of cells, 33 ps of wire, 5 ps of skew)
and held +52.7 ps at global route in r12.

r13 let the tree builder clone every gate (``-clone_clock_gates``, 261
copies). The gates then drove 9 registers on average and ran 30.7 ps ahead
(38.3 ps at most), but the enables drove three times the load, the tree's
latency rose to 247 to 270 ps and its spread to 55 ps, and setup after
routing fell to +14.4 ps, on a data path from ``u_data_path.r_flit`` into
the ingress buffer with 26 ps of skew. r2 had seen the same.

r14 splits only the gates of more than 24 registers, in ``flow/cts.tcl``
before the tree is built: each copy takes the registers nearest each other
along x and stands at their centre, with the gate's own clock, enable and
test enable (72 copies, for the owner and line gates). No gate then has
buffers under it. The owner gates' lead fell from 55.7 to 40.3 ps (62.4 to
47.1 ps at most), the earliest gate stood 65.9 ps before the last register
(from 80.9), and setup after routing rose to +65.0 ps. The tree picked RVT
for most of the gates it sized, which made the transaction gates 9 ps slower
than the LVT ones of r12 (37.9 ps ahead), so the flow swaps every gate to
LVT after the tree is built, as its buffers are.

The clock gate figures, each after routing at SS, with r12's placement:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r12, as before
     - r13, cloned by the tree
     - r15, split and LVT
   * - gates
     - 128
     - 389
     - 200
   * - gates ahead of their registers, mean
     - 38.9 ps
     - 30.7 ps (at the tree)
     - 35.5 ps
   * - gates ahead, most
     - 62.4 ps
     - 38.3 ps (at the tree)
     - 47.3 ps
   * - owner gates ahead, mean
     - 55.7 ps
     -
     - 35.7 ps
   * - earliest gate before the last register (tree builder)
     - 80.9 ps
     - 51.0 ps
     - 65.9 ps
   * - worst enable slack
     - +96.9 ps
     -
     - +111.8 ps
   * - setup after routing
     - +57.0 ps
     - +14.4 ps
     - +49.0 ps

The enables gained 15 ps and the gates' lead fell by a quarter. Setup after
routing is 8 ps below r12's. Its worst path is again the tracker's waiting
set to ``next_stop``, whose ends the split put under two copies of one
owner gate (below).

r15: the layout of commit c98d788
---------------------------------

The flow of commit c98d788 (outline from the measured additions, density
0.62 with room for stepping B, split clock gates) ran from a clean build
folder in 6 minutes 5 seconds on 4 threads. Its placement and tree are
identical to those of r12 and r14's LVT variant, which ran from the same
settings in other folders. From ``make layout-report REPORT_STAGE=5_eco``::

   figure setup_worst_slack_slow_ps          48.9
   figure hold_worst_slack_fast_ps           10.1
   figure setup_worst_slack_shift_slow_ps    759.8
   figure hold_worst_slack_shift_fast_ps     10.1
   figure global_route_overflow_edges        0
   figure router_drc_markers                 0
   figure cells                              89689
   figure cell_area_um2                      13064.2
   figure utilization_pct                    52.21
   figure slvt_cells_pct                     0.00

The global routes use 14.8% of the tracks and 797,808 um of wire, with
1.2% of the die above what detailed routing can fill, all of it at the FIFO
row's east pin channel, which the router cleared. North port registers
arrive within -3.8 to +21.7 ps of their clock's mean at SS, and the memory
clock pins within -2.1 to +18.6 ps. The project's own checks::

   pass  routed utilization 52.21% (52% +- 1), core 40182 um2
   layout added 10571 cells of 888 um2 beside the spares, 7.4% of the synthesized 11929 um2,
   and the taps take 0.55% of the core
   84 passed, 0 failed  (check-floorplan)
   PASS spares: 1.89% of standard-cell area in 124 groups, every core point within 14.7 um, 319 of 319 flops clocked and chained
   PASS threshold share: SLVT 0.0% of cells, limit 28%

``signoff run signoff/bayamo_rs.toml --only slack,electrical -j 4 --out
build/signoff/slack`` on this layout (9 minutes 20 seconds)::

   PASS  electrical   13 of 13 items passed, 557 s
   PASS  slack        42 of 42 items passed, 558 s
   figures: period_ns=1 setup_slack_ns=0.058515 hold_slack_ns=0.009978

Worst slack from its reports and from the flow's:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup, sign-off
     - Hold, sign-off
     - Setup, flow
     - Hold, flow
   * - func
     - SS
     - +58.5 ps
     - +29.4 ps
     - +48.9 ps
     - +29.9 ps
   * - func
     - FF
     - +275.1 ps
     - +10.0 ps
     - +274.8 ps
     - +10.1 ps
   * - shift
     - SS
     - +764.6 ps
     - +29.4 ps
     - +759.8 ps
     - +29.9 ps
   * - shift
     - FF
     - +887.4 ps
     - +10.0 ps
     - +885.5 ps
     - +10.1 ps

The worst path of each group in func mode, from the flow's report after the
ECO (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Group
     - Slack
     - Path
     - What was done
   * - ring_clk
     - +48.9 ps
     - tracker entry 7, ``waiting[23]`` to ``next_stop[0]``, 751 ps of
       cells (the rotating pick over 24 waiting bits) and 33 ps of wire
     - Nothing more. Its two ends now sit under two copies of the entry's
       owner gate, whose skew on it is -10.8 ps against -5.2 ps at global
       route in r12, so the split cost it about 6 ps. Its logic is the RTL's,
       which is frozen. Sign-off finds it at +59.2 ps, just behind a ring
       data input (``ring_in_dat_valid`` to the ingress buffer, +58.5 ps).
   * - ring_clk, hold
     - +10.1 ps
     - ``u_data_path.r_flit[9]`` to ``u_local_req_table.ack_pending[10]``
     - Hold cells from the ECO's repair, to the 10 ps of hold uncertainty.
   * - clock gating
     - +111.8 ps
     - record table to a tracker transaction gate's enable
     - Gates split and given LVT (r14, r15), +96.9 ps before.
   * - clu_clk
     - +158.2 ps
     - cluster link reset to ``clu_in_rsp_ready``
     - None needed.
   * - clu_clk, hold
     - +10.6 ps
     - FIFO write pointer to a header entry
     - Hold cells, as above.
   * - cfg_clk
     - +162.6 ps
     - lockup latch to ``cfg_ack``
     - None needed.
   * - cfg_clk, hold
     - +10.6 ps
     - ``cfg_wdata[9]`` to its capture register
     - Hold cells, as above.
   * - crossings (max delay)
     - +275.7 ps
     - held configuration address to a counter, within its 1 ns bound
     - None needed.
   * - asynchronous
     - +759.8 ps
     - ``ring_rst_n`` to the link reset synchronizer
     - None needed.

The split clock gates are new cells with the inputs of the gate they copy,
added with the tree, after the placed netlist that ``make equiv`` proves.
Sign-off's proof of the final layout's netlist covers them (``signoff run
--only equiv -j 4 --out build/signoff/equiv``, 64 s)::

   PASS  equiv        6 of 6 items passed, 64 s

The die is 290.52 x 144.72 um (42,044 um2), inside the locked goal. Not run
on this layout: the rest of the sign-off (among them drc, lvs, ir, clocks and
the timing audit, and the function group) and the scan shift and reset
simulations. ``doc/layout.png`` is this run's routed layout (``make gds``
writes ``build/pnr/final.png``, reduced to 700 pixels with 48 colours by
ImageMagick).

w2: where the empty request and data slots come from
-----------------------------------------------------

Run record w1 left the request and data goals missed. To find out why output
slots stay empty, the Verilator build of the testbench now reads the stop's
stage D, stage E and record table (commit 9ea0c90, compiled in only with
``BENCH_PROBES``, so the netlist runs are unchanged). Every stage D cycle that
sends nothing is counted by its cause, and their sum agrees with the empty
output slots that the ring side counts at the ports (758 and 757 in seed 1),
because stage E holds no backlog at a full output. The workload run,
seed 1, with the design of commit c45f79b and the bench of commit 3fab93e::

   BENCH NOTE req causes: 758 stage D slots sent nothing in 5000 cycles (4069 sent, 173 held or checked and sent later)
   BENCH NOTE req cause    199  input bubble after a refusal for record table space, cluster request waits for a table entry
   BENCH NOTE req cause    293  input bubble after a refusal for record table space, local operation register reloading
   BENCH NOTE req cause     21  ordering-leg request ended here (retry or writeback)
   BENCH NOTE req cause     82  snoop-leg request back at its home
   BENCH NOTE req cause    152  tag write
   BENCH NOTE req cause     11  local request dropped after its check
   BENCH NOTE req: record table short of space in 844 cycles; slot-cycles by what the slot waits for:
   BENCH NOTE record slots   4621  (mean 0.9)  before its stage D decision
   BENCH NOTE record slots  30980  (mean 6.1)  its upstream REC
   BENCH NOTE record slots  19639  (mean 3.9)  a response slot for its REC
   BENCH NOTE dat causes: 178 stage E cycles took no flit, 322 beats ended at the stop, 2370 cycles a local beat waited
   BENCH NOTE dat cause    173  no through flit and no local flit

On the request channel two thirds of the empty slots are input bubbles. The
record table runs short of space (fewer than two free slots) in about one
cycle in six, the request input is then refused, and the bubble reaches stage
D when no local operation is ready to fill it, because the cluster's next
request waits for a free table entry or the operation register is still
reloading after the last one. Of the 11.1 slots in use on average, 6.1 wait
for the upstream REC and 3.9 for a response slot for their own REC. The
second wait is the design's. The stop takes every passing REC off the ring
and sends its merged REC into a new slot, which on a saturated ring comes
only from a response that ends at the stop, shared in turn with the home's
answers and the ACKs (review W13). In seed 4, the lowest (762), this wait is
larger: 8.6 slots wait for a response slot, the table is short of space in
1,294 cycles, and 820 of the 1,186 empty slots are bubbles after its
refusals. The rest are slots that stage D spends on
flits that end here and on tag writes, 266 of 5,000. These alone would hold
the channel near 947 with no refusal at all, so the request goal also needs
stage D to let a local operation use the cycle of a request that ends here.

The data channel's empty slots are all beats that ended at the stop with no
local beat to send: 322 beats ended and 190 were sent. That is the imbalance
already named in w1, because the cluster seldom holds a line in E or O for
the other stops to ask for. The workload is therefore not balanced on the
data channel (cause a), and the bench has no fix for it yet.

The response channel's balance was checked as well. Responses that end here
and those that the stop sends agree within 2% (2,491 and 2,441 in seed 1).
The balance rule counted an incoming REC as ended here and the stop's own
REC as sent, but while the stop held the merged REC it was not counted as
owed, so the bench held back answers to the stop as if the REC's slot had
been paid back. Commit 3fab93e counts it. A merging REC is then neutral, as
on a uniform ring where the other stops of the bench merge in place. The
change moved seed 1 from 843 to 848 and the lowest request figure of seeds 2
to 9 from 693 to 762, but their mean fell from 878 to 828, so the request
figure still swings with the seed by more than any change measured here.

The request channel is not balanced either (185 request flits ended here and
331 were sent in seed 1), because the cluster sends about 2.5 times the
requests of an average stop. Lowering its request rate was tried once more
on seeds 1 and 5 (60% down to 2%) with a temporary plusarg: fewer local
requests leave more of the same bubbles unfilled, and the request figure fell
to 443 at 2%, so the rate was kept. The empty request slots therefore come
from the design (cause b), not from the balance of the workload.

A design change was tried and not kept (``doc/design_review.rst``, W13). A
REC whose slot already holds its own outcome and the next stop's acceptance
takes the merged record on in its own ring slot, and the slot is freed. It
raised seed 1 to 923, 995 and 970, and ``make bench`` passed 12 of 12, but
``make bench-seeds`` with the random run over seeds 1 to 200 failed 2 of 245:
random seed 10 (the home answered RETRY to line 007a12d590 where the model
allowed only an order, then gave its tracker entry away twice) and random
seed 158 (traffic did not drain in 30,000 cycles). In seed 10 the stop is the
home of that line. Stop 1's RDX was retried at cycle 1753 while stop 4's
transaction held the entry, the entry was freed at 1868 with stop 1 marked
waiting, and stop 1's next three tries were still retried, so the line's
reservation for its waiting requester looks lost. It was not traced further,
seed 158 was not examined, and the change needs that work before it can
land.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Seed
     - w1, commit 546f09b (req / rsp / dat)
     - this record, commit 3fab93e
     - REC merged in flight (not kept)
   * - 1 (the workload run)
     - 843 / 991 / 962
     - 848 / 990 / 964
     - 923 / 995 / 970
   * - 2
     - 828 / 988 / 962
     - 820 / 986 / 959
     - 949 / 993 / 978
   * - 3
     - 940 / 996 / 979
     - 963 / 990 / 988
     - 942 / 989 / 986
   * - 4
     - 964 / 993 / 983
     - 762 / 997 / 964
     - 972 / 990 / 986
   * - 5
     - 693 / 998 / 961
     - 784 / 997 / 966
     - 916 / 993 / 970
   * - 6
     - 926 / 990 / 967
     - 793 / 987 / 959
     - 812 / 984 / 969
   * - 7
     - 958 / 995 / 986
     - 790 / 997 / 969
     - 756 / 990 / 974
   * - 8
     - 844 / 992 / 961
     - 933 / 996 / 979
     - 974 / 992 / 988
   * - 9
     - 867 / 991 / 964
     - 776 / 989 / 970
     - 966 / 995 / 987
   * - lowest of 2 to 9
     - 693 / 988 / 961
     - 762 / 986 / 959
     - 756 / 984 / 969

Checks at commit 3fab93e: ``make bench`` 12 of 12, ``make bench-seeds
BENCH_JOBS=4`` with the random run over seeds 1 to 200 245 of 245, and ``make
workload-seeds`` (table above, below 980 on the request and data channels).
The cause counts were not checked against a design with a known fault, and
the REC merged in flight ran only the checks named above. The model check was
not run, since neither the models nor the design changed.
