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

Runs r1 to r4 used RTL that was still being written, so their netlists cannot
be rebuilt. They are kept because each decided something about the flow.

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

``doc/layout.png`` is this run's routed layout, drawn by
``scripts/layout_picture.tcl`` (``make gds`` writes ``build/pnr/final.png``)
and reduced to 700 pixels with 48 colours by ImageMagick.
