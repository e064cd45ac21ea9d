Bayamo-RS integration notes
===========================

``bayamo_rs`` is one ring stop, placed once for each of the 24 stops of the
chip beside the L2 tile of its cluster. The top level connects its ring output
to the next stop's ring input, its cluster links to the L2 tile, and its
configuration, test, clock and reset pins to the chip's networks. Ports,
fields and registers are defined in the *Bayamo-RS interface specification*,
and the design behind them in the *Bayamo-RS design specification*. These notes
give what the top level must provide.

The block is delivered as GDS, LEF, Liberty views at the slow and fast
corners, a netlist, SPEF and the SDC of each mode (``func`` and ``shift``).


Pins
----

Every ring and cluster pin is on the north edge, because the top routes the
ring through the channel of the cluster L2 tile. Pins alternate between M5
and M7. In ring in and the cluster links each channel runs west to east from
its valid and ready pins through its data bits, lowest first, and ring out
is the mirror image of ring in.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Group
     - Order, west to east
   * - north
     - ring in
     - ``ring_in_req_*``, ``ring_in_rsp_*``, ``ring_in_dat_*``
   * - north
     - cluster links
     - ``clu_out_snp_*``, ``clu_out_cmp_*``, ``clu_out_dat_*``,
       ``clu_in_dat_*``, ``clu_in_rsp_*``, ``clu_in_req_*``
   * - north
     - ring out
     - ``ring_out_dat_*``, ``ring_out_rsp_*``, ``ring_out_req_*``
   * - south
     - resets and clocks
     - ``ring_rst_n``, ``clu_rst_n``, ``cfg_rst_n``, ``ring_clk``,
       ``clu_clk``, ``cfg_clk``
   * - south
     - configuration
     - ``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_rdata``
   * - south
     - test
     - ``scan_en``, ``scan_in``, ``scan_out``

Because ring out mirrors ring in, the wires from one stop's ring out to the
next stop's ring in do not cross when the tiles stand in a row. The north edge
holds 1,428 signal pins and the south edge 106. The supply pins are the
block's M7 straps.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Port
     - Frequency
     - Source
   * - ``ring_clk``
     - 1.0 GHz
     - the ring clock, the same clock that drives the neighbouring stops'
       ring ports
   * - ``clu_clk``
     - up to 1.0 GHz
     - the clock of the L2 tile's link registers
   * - ``cfg_clk``
     - 200 MHz
     - the chip's configuration network

The three clocks are asynchronous to each other, and the block carries its own
crossings. If the L2 tile runs its link on a divided clock, ``clu_clk`` must be
that divided clock, or a clock in phase with it, at the block's boundary, and
not the undivided source. In shift mode the tester drives every clock port at
100 MHz.

Each clock must run while its reset is released, because every reset leaves
through a two-flop synchronizer in its domain.


Resets
------

The three resets are active low and may be asserted at any time, without
regard to the clocks. A port stops offering and accepting in the cycle in
which the reset of its domain is asserted.

Power-up
~~~~~~~~

1. Hold ``ring_rst_n``, ``clu_rst_n`` and ``cfg_rst_n`` low while the clocks
   start, and then for at least 4 cycles of the slowest of the three clocks,
   because every flop but the synchronizers resets on a clock edge.
2. Release ``ring_rst_n``. The stop clears its tags by a walk of 256 ring
   cycles, during which its ring request input is not ready.
3. Release ``clu_rst_n`` at least 4 ``ring_clk`` cycles later. The cluster
   link comes up only after a cluster reset that follows the ring reset, and
   the ring domain must be running to see it. The 4 cycles are two for the
   ring domain's own release synchronizer, one for its first cycle to record
   the cluster reset, and one for the sampling of an asynchronous edge.
4. Release ``cfg_rst_n`` at any time.
5. Configure the stop as described below.
6. The link comes up (STATUS[1]) a few cycles after ``clu_rst_n`` is
   released, while the tag walk may still run, and the cluster request input
   then becomes ready.

Ring reset
~~~~~~~~~~

A ring reset clears the tracker, and with it the transactions that the stop
held as home for other stops, so it is applied to every stop at once. It also
clears the configuration registers. After a ring reset the cluster link stays
down until the cluster has been reset too, because the cleared tags no longer
mirror the L2. The sequence is therefore that of power-up: assert both resets,
release ``ring_rst_n``, release ``clu_rst_n`` at least 4 ``ring_clk`` cycles
later, and configure again.

Cluster reset
~~~~~~~~~~~~~

A cluster reset alone is preceded by a drain, so that no data owed across the
link is lost.

1. Stop the cluster's cores and flush its L2, so that every line in E or O has
   been written back and every line in S evicted.
2. Set CTRL.hold (bit 12). The stop's home now retries every new request for
   its lines, while transactions already ordered go on, writebacks included.
3. Wait until STATUS.drained (bit 0) reads 1.
4. Assert ``clu_rst_n`` for at least 4 cycles of the slower of ``ring_clk``
   and ``clu_clk``, then release it. The stop clears its tags by a walk, during
   which its lookups answer a miss.
5. Wait until STATUS.link_up (bit 1) reads 1, then clear CTRL.hold.

A cluster reset without the drain does not stop the ring. The transactions
that the stop owed still complete, but dirty data that the cluster held is
lost, and a writeback or memory write that the reset loses sets ERROR[1] at
the stop that was reset.

Configuration reset
~~~~~~~~~~~~~~~~~~~

A reset of ``cfg_rst_n`` alone leaves the registers as they are. An access in
flight completes or is dropped, so software repeats it.


Configuration sequence
----------------------

The registers live in the ring domain, so they can be written once
``ring_rst_n`` and ``cfg_rst_n`` have been released.

1. Optionally read PARAMS to learn the tracker depth.
2. Write CTRL with the stop number, the predictor mode, hold 0 and enable 1
   in one access.
3. Clear ERROR by writing ones to its set bits.

Every stop must be configured before any cluster sends a request. A stop with
enable 0 passes every flit on unchanged, so a request for one of its lines
would circle the ring without being ordered.


The cluster tile
----------------

Besides answering every command in the order received, as the interface
specification requires, the L2 tile must behave as follows.

* It takes snoops, completions and data from the stop without waiting to send
  anything to it, because the stop's own progress towards the ring can depend
  on those answers.
* It answers SHARE and TAKE from its writeback buffer when the line has left
  the L2 and its writeback has not yet been finished with WB_DONE.
* It makes a filled line visible to its cores only after the GRANT of its
  request has arrived.
* Before a planned reset it is quiet and flushed, as described under Cluster
  reset.


Port timing
-----------

The external budgets below are counted from the mean arrival of each port's
clock at its port registers, which the block holds within 30 ps of that mean.
Every port of the block goes straight to or from a flop, and the block's own
part of each path is planned at about 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Ports
     - External delay, input and output
     - Left to the top for wire and clock skew
   * - ``ring_in_*``, ``ring_out_*``
     - 450 ps
     - about 350 ps on each link between two stops
   * - ``clu_in_*``, ``clu_out_*``
     - 400 ps
     - about 300 ps on each link to the L2 tile
   * - ``cfg_*``
     - 2.0 ns
     - about 1.8 ns

In shift mode the inputs and outputs have 4.0 ns of a 10 ns period.


Supply and IR drop
------------------

The block's own static drop is held to 3% per rail (18.9 mV at 0.63 V),
measured from its M7 supply pins to every cell and memory pin. At the planned
powers (4 mW for each 256x128 memory, 2 mW for each two-clock memory and an
estimated 20 mW for the cells, 56 mW or 89 mA per rail) the grid is sized for
about 1.6%. The drop of the top's grid down to these pins adds to the block's,
so the top must keep its own share within the chip's limit less the block's
3%.

The M7 straps are 0.544 um wide at 10.8 um pitch for each net. The top must
connect to every strap, and at most every 20 um along its length, which keeps
the drop along one strap to about 1 mV. Fed only at its two ends, a strap would
drop about 45 mV. The cell power is replaced by the figure of the sign-off
power run when it is available.


Scan
----

The block has 12 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, equal in
length within 10%. In shift mode ``scan_en`` is held at 1, every clock port is
driven at 100 MHz and the resets are held high. In functional mode ``scan_en``
must be 0. The ASAP7 scan flop has only a QN output, so every flop inverts the
data it passes on, and a chain with an odd number of flops delivers its input
inverted. Where a chain passes from one clock domain to another it goes
through a lockup latch, which does not invert. The clock gates take their test
enable from ``scan_en``.


Hand-off views
--------------

The views of both revisions are built by ``make handoff`` after ``make
signoff``, because the parasitics and timing reports are taken from each
revision's sign-off run. The base is read from ``build/pnr`` (``make eco``)
and ``build/signoff/bayamo_rs``, and stepping B from ``build/stepping_b/pnr``
(``make stepping-b``) and ``build/signoff/bayamo_rs_b``. The views land in
``build/handoff/base`` and ``build/handoff/stepping_b`` under the same names,
and are not committed. The set handed over with release 1.0 is the one
built from run r18 of ``runs/runs.rst``, which ran the sign-off of both
revisions from one clean clone. Release 1.1, the two-lane design, has its
views from run r20, which signed both revisions off from one clean clone.
Release 1.2 has its views from runs r21 (the base) and r21b (stepping B),
each from a clean clone, and release 1.3 from run r24, which signed both
revisions off from one clean clone.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Content
     - Source
   * - ``bayamo_rs.gds``
     - layout, standard cells merged in
     - ``final.gds`` of the layout
   * - ``bayamo_rs.lef``
     - abstract with outline, pins and obstructions
     - ``flow/views.tcl``, ``func`` session
   * - ``bayamo_rs_slow.lib``, ``bayamo_rs_fast.lib``
     - timing model at SS and at FF
     - ``flow/views.tcl``, one session per corner
   * - ``bayamo_rs.v``
     - gate netlist
     - ``final.v`` of the layout
   * - ``bayamo_rs_slow.spef``, ``bayamo_rs_fast.spef``
     - parasitics at SS and at FF
     - sign-off run, ``parasitics/``
   * - ``bayamo_rs_func.sdc``, ``bayamo_rs_shift.sdc``
     - constraints of each mode
     - ``flow/views.tcl``, one session per mode
   * - ``timing/MODE/CORNER/``
     - sign-off timing reports at SS, TT and FF
     - sign-off run, ``timing/``
   * - ``base_layer_xor.rpt``
     - base against stepping B, every layer up to M1
     - ``make base-layer-xor``

The models are written from the functional constraints less their
``set_driving_cell`` lines, because a driver on the clock ports would be
counted into each arc. The SDC of a mode is the committed file as resolved on
the layout, so each port budget names the register clock pins that it is
measured from (see Port timing). The memories are empty cells in the GDS,
since the memories of the kit have no layout.

The LEF holds the signal pins described under Pins and the two supply pins
below. All cells and memories are on these two nets, in one voltage domain, and
the top connects to them as described under Supply and IR drop.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Pins
     - Use
     - Shapes and connection inside the block
   * - ``VDD``, ``VSS``
     - power, ground
     - alternate M7 straps over the core, and through M6 and M5 to the cell
       rails and the M4 bars of the memories

What the timing views leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The memories have typical timing views only, which both corners use with a
  10% derate. Every figure on a path that touches a memory is therefore an
  estimate, in the models and in the sign-off reports.
* Each Liberty file is an abstract at a single corner. There is no typical
  model and no model of shift mode, which the top times from the netlist, the
  SPEF and ``bayamo_rs_shift.sdc``.
* A model is written with the derates of the functional constraints in force,
  but exceptions given with ``-to`` or ``-through`` are not carried into it.
  The false path to ``scan_out`` is one, so a model can be tighter than
  sign-off at those ports.
* The kit has one set of wire RC values, so the slow and fast SPEF are the
  same and the corners differ in the cells alone.
* No crosstalk delay or noise analysis was run, for the models or at sign-off.

Stepping B
~~~~~~~~~~

Stepping B connects spare cells by wires above M1 and adds, moves or resizes
no instance. The ports, pins and supply pins are those of the base, and the
layers up to and including M1 are identical (``base_layer_xor.rpt``). The two
LEF files differ only in obstructions where nets were rerouted. The behaviour
is specified in the *Bayamo-RS design specification* (Stepping B) and the
*Bayamo-RS interface specification* (Configuration registers).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Base
     - Stepping B
   * - STATUS[3]
     - reads 0
     - override flag, cleared by a ring reset only
   * - request with a retry count of 3 against a reservation for another stop
     - retried
     - ordered in the entry

No register gives the revision, and in stepping B STATUS[3] reads 0 until the
override has fired, so the registers do not tell the two apart.


Not yet known
-------------

Run r24 of ``runs/runs.rst`` gives a die of 291.60 x 150.12 um and a core
of 287.28 x 145.80 um, which the floorplan sizes from the netlist's area
within the outline band of the sign-off limits (43,250 to 44,300 um2 of
die), so a changed netlist moves them by a few um. The flow writes each chain's length
and inversion to ``build/pnr/2_place.chains``. Pin
positions come from ``flow/pins.tcl`` and change with the outline, so the top
should read them from the block's LEF rather than from this document. The
sign-off's power figure, 134.2 mW at TT in run r24, comes from the workload
run's activity.
