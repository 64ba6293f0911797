Architecture
============

Snohomish-VBW writes the visibility buffer of one shader core and bins its
visible samples by material. It takes triangle packets from setup on a
320-bit port, rasterizes each 8x8-sample tile in one of eight raster slices,
and emits the visible samples as per-material list entries on eight 96-bit
lanes. At frame end it adds the list base of every material.

The design is built in ASAP7 as two levels. ``vbw_slice`` is hardened once
and placed eight times. ``vbw_top`` holds the triangle input and steering,
the material binning with its eight counter SRAMs, the memory BIST and the
test clocking. The functional clock is 943 ps (1.06 GHz) at SS, 0.63 V and
100 C with 5% on-chip variation, and hold is closed at FF as well.

This page is the specification of the structure, the budgets, the clocking
and the floorplan, and it describes the flow that builds both levels. What
you can see at the ports is specified in the *Interface specification*, which
this page refers to by section and does not repeat.

Data flow
---------

Triangles
~~~~~~~~~

A packet enters at the west edge and is registered at the pins. The steering
logic sends a triangle to the slice that owns its tile, number
``{tile_y[0], tile_x[1:0]}``, so that every triangle of a tile meets the same
tile buffer in arrival order. Configuration, flush and frame-end packets are
written into all eight slice queues in the same cycle, so they take effect
between the same triangles in every slice. The top holds one credit per free
queue entry of each slice. A triangle waits in the input register while its
slice has no credit, and any other packet waits until every slice has one.

The port carries at most one packet per cycle, while a triangle keeps its slice busy
for ``TILE_STAMPS`` cycles. In steady state the eight slices together
therefore walk at most ``TILE_STAMPS`` stamps per cycle. All eight walk at
once only in bursts, from the triangles that each one queued while the
others flushed.

A slice keeps two packets in its queue and one in its walker. The walker
takes the head of the queue, which returns that entry's credit, and walks
the tile one 4x4-sample stamp per cycle in a fixed order. For each stamp the
slice tests three edges and interpolates depth at 16 samples, reads the 16
stored depths and valid bits of the stamp's buffer entry, and compares and
writes in the next cycle. A sample that passes writes its depth, identifier
and material (64 bits) and sets its valid bit. The walker takes the next
triangle in the cycle in which it sends the last stamp of the current one,
so triangles follow each other without an idle cycle.

Flushes and records
~~~~~~~~~~~~~~~~~~~

A slice flushes its tile when a triangle arrives for another tile, and on a
flush or frame-end packet. It waits until the last write of its pipeline has
landed, copies the 64 valid bits into a pending register and clears them in
the buffer, and then sends one record per cycle for the lowest pending
sample while it holds a record credit. A flush costs about 5 cycles besides
its records (3 to drain the pipeline, 1 to copy the valid bits and 1 to
finish). After the samples of a frame-end flush the slice sends one
frame-end record, even when the tile held no valid sample.

Material binning
~~~~~~~~~~~~~~~~

The records of all eight slices travel along the spine to the east column.
There each slice has its own lane, which keeps its records in a receive
buffer in arrival order. The oldest record without a grant asks bank
``material[2:0]`` for the next offset of its material, at SRAM address
``material[7:3]``. A bank serves one material per cycle. It grants every lane
that asks for that material in the same cycle (merge) and picks the material
by round-robin priority between the lanes. The bank reads the count, adds the
number of lanes granted and writes the sum back in the next cycle. Each
granted lane keeps the old count and its rank among the merged lanes, adds
them when the entry leaves, and sends the entry with its record on its own
list lane. Lane ``i`` therefore carries only the samples of slice ``i``, in
their flush order.

Frame end
~~~~~~~~~

A frame-end packet closes the port until the frame's end has been listed.
When the oldest record without a grant is the frame-end record in every
lane, every sample of the frame has been counted, and the control logic
starts the prefix pass. The pass reads one counter address of all eight
banks per cycle (materials ``8a`` to ``8a + 7``), writes the counts back as
zero, and sends one base entry on each lane. It reads an address only
while every lane has room for the entries in flight, and its running sum
holds while it waits. After the last address it sends a frame-end entry on
every lane, and the port opens again once every lane has sent it.

Reset and BIST
~~~~~~~~~~~~~~

``core_rst_n`` is synchronized into ``core_clk`` at the top and sent to the
four clock groups and to each slice through registers, because no ASAP7
scan flop has an asynchronous reset. ``tri_ready`` and every ``list_valid``
are gated by the synchronized reset after their registers, so that no port
takes a transfer while the logic behind it is in reset. After reset, and
after the BIST, the top writes zero to the 32 addresses of all eight banks,
because nothing else clears the SRAMs, and ``tri_ready`` stays low until the
clear ends.

The memory BIST tests the eight SRAMs in parallel at ``core_clk`` with a
March C- sequence. It starts only while the unit is idle, owns the SRAM ports
while it runs and leaves its result on ``bist_done`` and ``bist_fail``. The
sections Reset and Memory BIST of the *Interface specification* give the
edge-by-edge behaviour, the minimum reset length and the BIST's length.

Slice pipeline
--------------

Every stage of the slice pipeline adds at most two operands on any path.
The walker keeps the edge and depth values at the stamp origin and steps
them with one adder per stamp, and the triangle constants ``3A``, ``3B`` and
``3 dZ/dx`` are formed when the packet leaves the queue. Stage E then needs
only one add per edge value and per depth. The flop counts below come from
the synthesis of the slice (``make synth LEVEL=vbw_slice`` at commit
72b6233), counted by instance path.

.. list-table::
   :header-rows: 1
   :widths: 8 62 12

   * - Stage
     - Work
     - Flops
   * - Q
     - Reset register at the slice edge. Two-entry queue with the head in a
       fixed register and the tail behind it, ``tri_taken`` register.
     - 640
   * - W
     - Walker state, stamp count, depth function and held tile. Triangle
       constants loaded on take, edge and depth values at the stamp origin.
     - 560
   * - W to E
     - Stage register with the edge and depth values at the first sample of
       the four stamp rows.
     - 642
   * - E
     - 48 edge tests and 16 depth interpolations, each one add of a row
       value and a multiple of the x step.
     - 441
   * - R
     - 4:1 read of the 16 stored depths and valid bits of the stamp's
       entry, registered with the new depths and the coverage.
     - 845
   * - C
     - Depth compare under the depth function, write enables to the 64
       sample clock gates, write of depth, identifier and material, valid
       bit set.
     - 4,160
   * - Flush
     - Pending copy of the valid bits, lowest-sample select register,
       ``smp_valid`` and ``smp_data`` registers, record credit count. In
       each sample lane, a copy of its four pending bits one cycle behind,
       from which the lane offers its lowest pending sample.
     - 224

The 4,160 flops of stage C are the tile buffer. It holds four entries of 16
samples of 64 bits behind 64 sample clock gates, and 64 valid bits that are
not gated. The totals of the slice are given under Sizes.

Two stamps to one buffer entry are at least ``TILE_STAMPS`` cycles apart,
because the walker visits every stamp of a tile once in a fixed order before
it starts the next triangle. Stage C writes in the cycle after stage R reads,
so the next read of that entry already sees the write. Back-to-back
triangles on one tile therefore never stall, and the slice has no forward
path from stage C to stage R.

Binning pipeline
----------------

Each lane and each bank runs on the clock of its phase group. The edges
below count from the edge at which a record enters the slice's output
register.

.. list-table::
   :header-rows: 1
   :widths: 8 72

   * - Edge
     - Work
   * - 0
     - Record in the slice output register.
   * - 1
     - Receive register in the east column, after one cycle of spine wire.
       The record moves on into the lane's receive buffer.
   * - 2
     - Request register with the oldest record without a grant and its
       one-hot bank request.
   * - 3
     - Round-robin grant with merge, SRAM read at the same edge.
   * - 4
     - Count plus the number granted written back to the SRAM. Old count
       and rank written into the lane's offset buffer.
   * - 5
     - Offset popped, rank added, entry assembled with its record in the
       lane output register. ``smp_credit`` returned.

Only the bank stages run free. A record stays in its receive buffer until
its entry leaves, and the pop stalls on ``list_ready``, which reaches only
the lane output register and its skid entry. Both load through a data mux
rather than a clock gate, because a gate's enable needs about 110 ps of
setup at the slow corner and the tree puts a gated branch behind the other
port registers. Each lane reserves an entry of
its 4-entry offset buffer at its grant and asks for a grant only while the
buffer has room for every reservation in flight. When the bank reads an
address in the cycle in which it writes the same address, the SRAM returns
the old word, so the bank takes the count from a held copy of the sum
instead.

The prefix pass uses the same stages. It reads address ``a`` of all eight
banks at one edge and writes zero back, holds the eight counts at the next
edge, and registers their prefix sums from a three-level adder tree at the
edge after. It then adds the running sum and writes the base of material
``8a + j`` into the offset buffer of lane ``j`` at the next edge.
The pass reserves those entries at the read, so it can read one address per
cycle, and takes 32 cycles plus 4 of pipeline when no lane is held.

Budgets
-------

Packet credits
~~~~~~~~~~~~~~

When a queue entry moves to the walker, the slice holds the triangle just
taken and the one in the other entry, which is ``2 x TILE_STAMPS`` cycles of
work. The next packet for that entry must arrive within that time
or the slice idles. The loop takes 4 cycles, against 8 at ``TILE_STAMPS`` of
4.

.. list-table::
   :header-rows: 1
   :widths: 10 70

   * - Edge
     - Step
   * - n
     - Entry freed, ``tri_taken`` register set in the slice
   * - n + 1
     - Returned credit registered at the top
   * - n + 2
     - Credit count updated
   * - n + 3
     - Slice valid and broadcast registers loaded
   * - n + 4
     - Entry written again

Record credits
~~~~~~~~~~~~~~

The loop from spending a record credit to spending it again passes eight
registers: the slice's select and output registers, the lane's receive,
request, grant and offset registers and its ``smp_credit`` register, and the
slice's credit input. The slice spends a returning credit in the cycle in
which it arrives, so its credit count adds no register to the loop. A slice
therefore holds eight record credits (``RECEIVE_DEPTH``), and the lane keeps
eight records in its receive register and receive buffer, so that a flush
streams one record per cycle.

Binning latency
~~~~~~~~~~~~~~~

A visible sample becomes a list entry 5 cycles after it leaves its slice
when no other lane holds a sample of the same bank, against the limit of 9
cycles. Contention for a bank adds the cycles in which other materials of
that bank are served first.

Counter SRAM loop
~~~~~~~~~~~~~~~~~

The bank must accept the same material on consecutive cycles, so the read,
add and write of a count close within one cycle. The SRAM's typical model
gives 218 ps of read access and 50 ps of write setup, which the constraints
derate by 10% to 240 ps and 55 ps. That leaves 943 - 28 - 240 - 55 = 620 ps
for the bypass mux, the 24-bit add and the wires. These figures are
estimates, since the SRAM has a typical view only. The bank logic is placed
at the SRAM pins for this reason.

Ports, broadcast and spine
~~~~~~~~~~~~~~~~~~~~~~~~~~

The triangle port has 424 ps outside the block and the list port 472 ps,
which leaves about half a cycle inside. Both are therefore registered at the
pins, and ``list_ready`` reaches only the lane output registers.

The broadcast from the west column to the slices and the spine from each
slice to the east column each get a full cycle, from a register of the top
to a register at the slice pins, with repeaters in the channels. Of that
cycle the slice's constraints give 60% (566 ps) to the top for its
clock-to-output and up to about 400 um of repeated wire, and 40% to the
slice for its input buffer and the wire to its pin register.

Clocks and test modes
---------------------

Phase groups
~~~~~~~~~~~~

The top's flops and slices fall into four phase groups of about equal size.
A clock mux per group, selected by ``test_mode``, feeds the group from
``core_clk`` or from its phase clock ``scan_clk`` k. The select is static in
every mode.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 58

   * - Group
     - Test clock
     - Slices
     - Logic at the top
   * - 0
     - scan_clk0
     - 0 and 1
     - Lanes and banks 0 and 1, binning control, input control, reset
       synchronizer, packet bits 0 to 79
   * - 1
     - scan_clk1
     - 2 and 3
     - Lanes and banks 2 and 3, BIST, packet bits 80 to 159
   * - 2
     - scan_clk2
     - 4 and 5
     - Lanes and banks 4 and 5, packet bits 160 to 239
   * - 3
     - scan_clk3
     - 6 and 7
     - Lanes and banks 6 and 7, packet bits 240 to 317

The input, skid and broadcast registers of the packet are split into the
four bit ranges, one per group, and each slice's credit counter and reset
register sit in its own group. Each group therefore holds two slices and
about a quarter of the top's flops. The scan stitching of the top's
placement (``make place LEVEL=vbw_top`` at commit 72b6233) finds 2,971 flops
in group 0, which holds the 666 of the binning control, and 2,289 to 2,374
in each of groups 1 to 3.

The clock mux is a fixed inverter and ``AO22`` pair behind the
``vbw_clock_mux`` wrapper, so that every clock tree passes one known arc.
The four muxes are stacked at the west edge on the spine axis, next to the
``core_clk`` pin.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 40

   * - Mode
     - Clock of each group
     - Constraints
   * - func
     - ``core_clk``, 943 ps
     - ``vbw_top.func.sdc``, ``vbw_slice.func.sdc``
   * - bist
     - ``core_clk``, 943 ps, BIST running
     - ``vbw_top.bist.sdc``, which reads the functional set
   * - shift
     - ``scan_clk`` k, 5 ns, rising at k x 1.25 ns
     - ``vbw_top.shift.sdc``, ``vbw_slice.shift.sdc``
   * - capture
     - ``scan_clk`` k, 5 ns, one phase pulsing per capture
     - ``vbw_top.capture.sdc``, ``vbw_slice.capture.sdc``

The slice has one clock port. Its functional constraints call the clock
``core_clk``, and its test constraints call it ``scan_clk``.

Shift and capture
~~~~~~~~~~~~~~~~~

In shift the phase clocks rise a quarter period apart, so each edge moves
about a quarter of the flops, because the tester supply limits the peak
shift current. A chain never crosses from one phase group to another,
because a bit that crosses from an earlier phase to a later one moves two
places in one shift cycle.

In capture the test controller pulses one phase clock at a time and holds
the other three low. A path from one group to another is then never
launched and captured by the same pulse, so the capture constraints drop the
hold checks between phases and keep setup over the period. ``scan_en``
changes only in a 5 ns period without clock pulses, after the last phase 3
edge of a shift and before the capture pulse, and the capture constraints
time it from the start of that period.

Scan chains
~~~~~~~~~~~

Every flop is a scan flop. The ASAP7 ``SDFH`` cell has only a ``QN``
output, so each flop of a chain inverts the bit that passes it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 50

   * - Level
     - Chains
     - Structure
   * - vbw_slice
     - 4
     - ``scan_in[j]`` to ``scan_out[j]``, balanced, 1,878 flops each
   * - vbw_top
     - 16
     - Chain 4k + j on ``scan_clk`` k runs through chain j of slice 2k,
       chain j of slice 2k + 1 and then a segment of group k at the top,
       4,328 to 4,499 flops in all (commit 603a3d4)

Placement stitches the chains by location. It orders each chain by nearest
neighbour from its head, and a step to a flop on another clock net counts
10 um longer, so that a chain stays within one clock gate's branch as long as
it can. Neighbours on one branch share their last clock buffers, so their
short ``QN`` to ``SI`` paths need no hold buffers after the tree (see Clock
trees). No chain ends on the first stage of a synchronizer. The floorplan
check holds every chain to one clock root.

Clock gates
~~~~~~~~~~~

Clock gates are ASAP7 ``ICG`` cells behind the ``vbw_clock_gate`` wrapper,
with their test enable on ``scan_en``. The tile buffer has one gate per
buffer sample, 64 per slice, each in front of the 64 data flops of its
sample. Pipeline registers are gated by their valid bits, except the lane
output registers and skid entries (see Binning pipeline). Every flop that the
reset clears sits outside the clock gates, so the valid bits of the buffer,
the queue and every stage are clocked directly.

Clock trees
~~~~~~~~~~~

The clock tree stage (``make cts``) builds the trees of a level, reads the
constraints again, so that the port budgets count from the tree's mean
arrival, and then repairs setup at the slow corner and hold at the slow and
fast corners. Hold is repaired with a margin of 8 ps, because hold inside a
block reads a few ps worse in flat timing than in the block alone. The scan
enable is left free during the repair, so that the chains' hold is repaired
with the functional paths. From this stage on, repair may use SLVT cells,
whose share a check of the flow bounds (see Checks).

Both levels estimate the clock wires on M5, where the trees run (19 ohm/um,
against 51 ohm/um in the platform's clock estimate), and route clock nets on
M4 and above. The tree buffers are LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``,
with sinks clustered in groups of up to 20 within 40 um.

In the slice, one tree runs from ``core_clk`` through the clock gates to
every register, and the tree builder balances the gated trees with the
ungated registers. The gated trees' roots get no double spacing, because it
crowded the lane columns and global routing gave it up net by net. The order
of the scan chains sets much of the slice's hold repair, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 14

   * - Scan chain order
     - Hold endpoints after the tree
     - Hold buffers
     - Commit
   * - Nearest neighbour
     - 3,412
     - 2,881
     - eabf7c1
   * - Within a clock gate's branch
     - 1,168
     - 1,801
     - eabf7c1

At the top, each phase group has its own tree from its clock mux, which
carries ``core_clk`` in the functional modes and ``scan_clk`` k in the test
modes. The four muxes sit in the west column on the spine axis, while each
group has about 250 registers in the west column and 2,000 or more in the
east column, 400 um away. A tree rooted at the sinks' centroid, as the tree
builder grows it, hung the west registers on leaf wires of up to 350 um,
which took 250 to 400 ps each (top-route-3). The binning and the steering
cross groups in every cycle, and the slices' registers lie a whole slice
tree behind their clock pins. The stage therefore builds the top's trees in
these steps.

#. Take the clock pins of the eight SRAMs off their nets, so that the tree
   builder does not give them a tree of their own for macros, which would
   arrive far from the registers.
#. Give each group's mux three branches of ``BUFx12`` buffers
   (``cts_trunks.tcl``): a west tap beside the mux for the group's
   west-column sinks; an east trunk along the spine with a buffer every
   80 um, ending at the centroid of the group's east-column sinks; and a
   slice trunk along the spine's axis to the midpoint of its two slices'
   clock pins, headed by the slice buffer. From the slice trunk's last
   buffer a leaf chain of its own runs to each slice's clock pin, with a
   buffer every 30 um along the axis and the last beside the pin, so that
   no clock net runs along the slices' edges, where the spine's tracks carry
   the access wires of the slices' pins, and none spans the 92 um between a
   pair's pins; the two chains of a pair have the same length. A register
   in the spine between the slices gets a tap of its own on the nearest
   trunk net.
#. Grow a tree from each tap and from each clock gate behind them (151
   nets), without the slices' insertion delay and with a buffer every 60 um
   on long runs.
#. At the slow corner with estimated wires, bring each group's west tap and
   spine taps level with its east registers by ``BUFx12`` delay buffers
   ahead of the earlier branch (``cts_trunk_balance.tcl``).
#. Give each leaf whose registers arrive more than 20 ps before the mean of
   all the top's registers a chain of ``BUFx2`` delay buffers ahead of its
   driver (``cts_leaf_balance.tcl``). Without it the ungated leaves arrived
   about 100 ps before the gated ones.
#. Measure the mean arrival at each group's registers, and at its slices'
   registers as the arrival at the slice's clock pin plus the slice view's
   mean insertion delay, which is midway between its earliest and its latest
   register. Add ``BUFx12`` delay buffers at the mux output, ahead of the
   group's branches or ahead of its slice trunk, until every branch reaches
   the latest mean, in up to four rounds.
#. Hang each SRAM clock pin on the nearest leaf of its own clock's tree
   that drives registers, and then give it a ``BUFx8`` of its own beside the
   pin, fed from the input of that leaf's buffer (``cts_ram_clocks.tcl``):
   the pin takes 25 fF, twice a leaf's registers, and those leaves reached
   160 ps of clock slew at TT, against 60 ps (top-cts-2).
#. Bring the port registers (those on the paths of ``tri_*`` and
   ``list_*``) near the mean clock arrival at the top's registers, which
   the port budgets count from and which the sign-off holds each of them to
   within 47 ps (5% of the period). A clock gate whose port registers arrive
   more than 20 ps after the mean takes its clock from one tree buffer
   higher up, in up to two rounds. Port registers more than 20 ps before the
   mean then get a chain of ``BUFx4`` delay buffers on their clock pins, one
   chain for the early registers of a leaf net, long enough for its earliest
   register to reach the mean. A register that its shared chain leaves more
   than 20 ps late moves up the chain, and the two steps repeat in up to
   four passes. The chains were ``BUFx2`` until top-route-4; their last
   buffers, which drive a leaf's early registers, were among the clock pins
   over the slew limit (top-cts-2). The same balance runs again at global
   routing, on the routed clock wires (below).
#. Repair setup and hold as in the slice.

.. list-table::
   :header-rows: 1
   :widths: 36 44 12

   * - Top tree
     - Arrival at the slow corner, timing before repair
     - Commit
   * - Balanced against the slices' insertion delay, 358 delay buffers
     - Top registers up to 1.48 ns, slices' pins at 0.78 ns, hold -288 ps
       and setup -316 ps before repair
     - 83f3eea
   * - Slices on a buffer of their own, each group's tree balanced alone
     - Group 0's registers at 512 ps, group 1's at 865 ps, hold -158 ps
     - 72b6233
   * - Delay chains at each mux
     - Every group's registers and every slice's registers within 25 ps of
       the latest mean, 820 to 845 ps
     - 72b6233
   * - Trees rooted at each group's sinks' centroid (top-route-3)
     - Port registers 904 to 1,102 ps against a mean of 933 ps; routed,
       733 to 1,389 ps, with leaf wires of 250 to 400 ps
     - d972335
   * - Trunks and taps, without the leaf balance (top-cts-2)
     - Port registers 766 to 799 ps against a mean of 780 ps; ungated
       leaves at 691 ps against 796 ps behind gates
     - this change
   * - With the leaf balance (top-cts-2, the built tree)
     - Port registers 770 to 843 ps against a mean of 800 ps; hold at
       global route before repair -36.3 ps, against -83.6 ps on an earlier
       tree without it
     - this change

The timing of both levels after the tree and after routing is recorded in
``runs/``.

Floorplan
---------

Slice
~~~~~

The slice stands upright with a height-to-width ratio of 1.4 at 54%
utilization once routed. The floorplan script takes the cell area of the
synthesized netlist after the scan flops are inserted, adds the share that
the later stages add to it (clock tree, hold, port and repair buffers and
resizing: 9.8% on slice-route-4, whose core had been sized for the scan
netlist alone and which ended at 59.28%), divides it by the utilization and
solves for the outline with a 1.35 um core margin. The floorplan and the
placement of the slice (``make place LEVEL=vbw_slice``, run slice-route-5)
give these sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Quantity
     - Value
   * - Cell area with scan flops
     - 4,703.6 um2
   * - The same grown by 9.8%
     - 5,164.5 um2
   * - Core area at 54%
     - 9,563.9 um2
   * - Core
     - 82.296 x 116.370 um, 49.1% used by the scan netlist
   * - Die
     - 84.996 x 119.070 um (1.401:1), against about 78 x 109 um in the
       plan
   * - Placed cell area
     - 49.7% of the core, with 403 port buffers, the placement's repair
       buffers and 1,511 tap and end cells (0.5%)

All slice pins are on the spine edge, the north edge in the slice's own
frame. They lie on M5 at a pitch of two tracks (0.096 um), in three groups
from west to east, with 2 um between groups and the tracks of the M5 supply
straps skipped.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 20

   * - Group
     - Ports
     - Pins
     - x (um)
   * - Triangle
     - ``tri_valid``, ``tri_taken``, ``tri_data``
     - 322
     - 6.3 to 39.9
   * - Control
     - ``scan_in``, ``rst``, ``core_clk``, ``scan_en``, ``scan_out``
     - 11
     - 42.0 to 42.9
   * - Sample
     - ``smp_valid``, ``smp_credit``, ``smp_data``
     - 73
     - 45.2 to 52.6

Placement puts a buffer at every port but the clock, because the sign-off
command wants a buffer at every port that switches. In the slice these are
326 inputs and 77 outputs. The port buffering skips inputs under case
analysis, so the functional case analysis of the test inputs is lifted while
it runs.

The tile buffer and its compare logic are placed by region guides as 16
sample columns along the south edge, one per buffer lane, each 4.59 um wide
and 63.18 um tall. The queue, the walker and the flush output registers sit
in an 8.91 um band along the pin edge, and the stamp datapath fills the
middle at 48% density (slice-route-5; 4.32 x 67.23 um columns, a 9.18 um
band and 64% in the smaller core of slice-route-4). The columns are sized for a density of 0.56 and the
band for 0.52, because the clock and hold buffers of the tree stage join the
region of their neighbours. At 0.60, the first clock tree took the columns
to 70% and the band to 77%, while the middle stayed at 58%. With the present
sizes they reached 62% and 60% (commit eabf7c1).

The regions are exclusive and cover every row but the 0.54 um gaps between
the columns, so the global placer puts the buffers of its timing-driven
repair, which join no group, at the west edge: all 736 of slice-route-5's
went to its 10 um there. Each new cell joins the group of most of its
neighbours, and one that lies outside that group's region then moves to the
centre of the cells that it connects to before the legalizer finishes. Until
slice-route-5 the legalizer took them from the west edge into the middle
region's south-west corner, where 290 of slice-route-4's 506 piled up; with
the larger core of slice-route-5, 468 of 736 did, and its global route ended
100 rounds with 1,359 overflow there. With the move, 85 stay in that corner
(those whose neighbours are there), the legalized HPWL fell from
181,961 um to 164,280 um, the global route needed one extra round and the
detailed route ended with 198,440 um of wire (257,244 um on slice-route-4).

M6 over the slices
~~~~~~~~~~~~~~~~~~

The slice routes on M1 to M6 and keeps a third of its M6 tracks free for the
top. M6 is horizontal with a 64 nm pitch. The slice's M6 supply straps lie on
a 5.4 um pitch, so its 116.37 um core holds 21 pitches. Each pitch holds one
free stripe and one strap pair half a pitch apart. A stripe is a third of the
die height over 21, rounded up to whole tracks, which gives 30 tracks
(1.920 um). The 21 stripes keep 630 M6 tracks free over each slice, 33.9% of
its height (slice-route-5).

The stripes carry the top's buses between the columns and the slice pins.
These are the packet broadcast (320 wires common to all slices, plus
``tri_valid``, ``tri_taken`` and ``rst`` of each slice) and the records
(``smp_valid``, ``smp_data`` and ``smp_credit``, 73 wires a slice). The
heaviest cut lies between the third and the fourth slice column, where the
broadcast still runs east and the records of six slices run east, about 760
wires. The two slice rows offer 1,260 free M6 tracks at that cut, and the
spine channel adds about 360 horizontal tracks on M4 and M6.

Top
~~~

The top is a 2:1 rectangle. The slices stand upright in two rows of four.
The north row is mirrored (MX), so both rows face a horizontal spine channel
between them, where the slice pins are. A west column holds the triangle
input and steering at the ``tri_*`` pins. An east column holds the receive
registers, the crossbar, the eight SRAMs, the bank logic at their pins and
the lane outputs at the ``list_*`` pins. ``core_clk`` enters at the west edge
on the spine axis, and the test pins are on the south edge.

The height is set by the slice rows, so the outline follows from the slice.
The floorplan of the top (``make floorplan LEVEL=vbw_top``, run top-route-13,
with the views of the slice of slice-route-5) gives these sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Quantity
     - Value
   * - Core height
     - 2 x 119.070 slice + 9.990 spine + 2 x 2.700 margin = 253.530 um
   * - Die
     - 511.38 x 255.69 um, with a 1.08 um core margin, against about
       470 x 235 um in the plan, since the slice's core is sized for its
       routed cells
   * - Slice array
     - 4 x 84.996 slice + 3 x 6.804 channel = 360.396 um
   * - Columns
     - 509.22 core width - 360.396 array = 148.824 um
   * - West column
     - 20.034 um
   * - East column
     - 128.790 um

The channels between slices are 6.804 um wide in the floorplan, which steps
the slice columns by whole M5 strap pitches, and 6.78 to 6.83 um as placed,
because the placer puts each slice on the routing grid of its pins (5.4 um
and 5.37 to 5.42 um on the smaller slice of top-route-11). The spine is 37 rows (9.99 um). Both are within the limit of
10 um, and the channels hold only repeaters. The columns divide the spare
width in proportion to their cell area (475 um2 west and 6,043 um2 east in
top-route-13), with a floor of 20 um for the west column, which holds the packet registers
and the clock muxes. The floor applies, and the west column then widens
until the middle channel is centred on an M5 strap pair, which the M7 pair
straddles, so that the repeaters in every channel reach both supplies. The
east column has far more room than the binning logic needs, and the spare
area takes decap and lets the crossbar spread.

The eight SRAMs (6.08 x 16.8 um) stand in one column 20 um from the east
edge of the core with their pins to the west, one every 31.69 um (the core
height over 8), which leaves 14.9 um between them (top-route-13). Spreading
them over the whole height keeps their 16 mW off one or two bumps. The bank
logic sits in the 102.7 um between the slice array and the SRAM pins, and each lane's
output logic sits between its SRAM and its pins.

The two flops of the reset synchronizer sit in the spine, on its axis at
about x = 332 um (top-route-13; 319 um in the narrower top of top-route-11).
That point leaves the most time to the ports that the
synchronized reset gates in the cycle after it leaves the synchronizer:
``tri_ready`` at the west edge with 491 ps inside its budget and every
``list_valid`` at the east edge with 443 ps. The input from ``core_rst_n``
has a 2 ns bound, which the wire meets with room to spare.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 50

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 324
     - ``core_clk`` and ``core_rst_n`` on the spine axis, the 322 pins of
       ``tri_valid``, ``tri_data`` and ``tri_ready`` on both sides of them
   * - East
     - M4
     - 784
     - 98 per lane (``list_valid``, 96 bits of ``list_data``,
       ``list_ready``), each lane level with its SRAM
   * - South
     - M5
     - 48
     - ``test_mode``, ``scan_en`` and ``scan_clk0`` to ``scan_clk3`` at the
       south-west corner, the 32 chain ports below the slice columns that
       they enter, the 10 BIST ports below the east column

The north edge has no pins. Placement buffers every port of the top but
``core_clk`` (``make place LEVEL=vbw_top`` at commit 72b6233). The phase
clock ports are no clocks in the functional constraints that placement
reads, so each of them gets a buffer ahead of its mux.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 34 34

   * - Layer
     - vbw_slice
     - vbw_top
   * - M1, M2
     - Cell rails
     - Cell rails in the columns
   * - M5
     - Straps 0.12 um, pitch 5.4 um
     - Straps 0.12 um, pitch 5.4 um, and pitch 1.08 um over the SRAMs to
       reach their M4 rails
   * - M6
     - Strap pairs 0.288 um, pitch 5.4 um, between the free stripes. These
       are the slice's supply pins
     - Straps 0.288 um, pitch 5.4 um in the columns
   * - M7
     - none
     - Straps 0.544 um, pitch 5.4 um, over the whole top, down to the
       slices' M6 pins
   * - M8, M9
     - none
     - Straps 1.6 um, pitch 8 um, power only. M9 holds the supply pins under
       the bumps

VDD and VSS bumps each lie on a 50 um array, VSS offset by 25 um in both
directions. The array is aligned so that the SRAM column lies midway between
a VDD and a VSS bump column, and each bump feeds the analysis as points on
the M9 straps under its 16 um pad.

IR drop
~~~~~~~

The static drop from the bumps must stay within 3% of the supply per rail at
1.25 times the peak functional power. The drops of the two levels add, so
the limit is divided into 2.5% for the top and 0.5% for a slice. Since the drop
scales with the power, the limits at the measured peak power are 2.0%
(12.6 mV) for the top and 0.4% (2.5 mV) for the slice. A slice's own grid is
short and dense, so it needs little of the limit. Each SRAM counts 2 mW in
all, an estimate: the kit's Liberty of the SRAM model states placeholder
clock pin energy and leakage, so the flow and sign-off read a copy of it
without power, which make writes at build time, and add the 2 mW.

Sign-off takes the functional power from the peak phase of the testbench's
workload run, whose start and end the run prints. In each round of that
phase all eight slices walk two fully covered triangles from their queues,
eight cycles with every slice writing a stamp, and then flush their tiles
onto all eight lanes for 64 cycles while the port queues the next tile. The
depth slope makes the low depth bits of each stamp's first sample alternate
between adjacent bits from stamp to stamp, and the identifiers alternate
from triangle to triangle. The slice's figure is that of slice 0 in this
phase. The top is fed at the points of its two bump arrays that the grid
stage writes (``signoff/vbw_top.bumps.toml``), as the shift figure is. In staggered shift at 200 MHz,
the flow's shift IR check holds the drop to the top's and the slice's shares
of the limit at the power of the simulated shift.

Implementation flow
-------------------

Stages
~~~~~~

Both levels run through the same stages, driven by make with ``LEVEL`` set
to ``vbw_slice`` or ``vbw_top``. Each stage runs its tool in a session of its
own, with four threads unless ``THREADS`` is set on the make command line
(runs repeat exactly only at one thread count). It reads the output of the stage before and
writes its own into ``build/LEVEL/``, with its log in ``logs/`` and its
reports in ``reports/``. The common scripts are in ``flow/common/``, and a
level's own steps, such as its outline, pins, regions and clock steps, are in
``flow/LEVEL/``. The settings are in ``settings.tcl`` of both folders,
arranged by stage. The top reads the slice's views from
``build/vbw_slice/views/``, so you build the slice first.

Synthesis maps constants to tie cells with Yosys ``hilomap``. The slice
keeps one tie cell for each constant of a module. The top gives each load a
tie cell of its own (``tie_singleton`` 0), which placement puts beside it:
with one for each constant, a ``TIEHI`` drove 368 SRAM pins and a
``TIELO`` 592 buffers across the die, and the ECO's ``repair_tie_fanout``
of top-route-4 left its 976 new cells unplaced.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 34

   * - Stage
     - Target
     - Script
     - Writes
   * - Synthesis
     - ``synth``
     - ``synth.tcl``
     - ``1_synth.v``
   * - Floorplan
     - ``floorplan``
     - ``floorplan.tcl``
     - ``2_floorplan.odb``
   * - Power grid
     - ``pdn``
     - ``pdn.tcl``
     - ``2_pdn.odb``
   * - Placement
     - ``place``
     - ``place.tcl``
     - ``3_place.odb``, ``3_place.def``, and ``3_place.modes`` once every
       mode is checked
   * - Clock tree
     - ``cts``
     - ``cts.tcl``
     - ``4_cts_tree.odb`` with the tree before repair, ``4_cts.odb``
   * - Global routing
     - ``global_route``
     - ``global_route.tcl``
     - ``5_global_route.odb``, ``5_global_route.guide``
   * - Detailed routing
     - ``route``
     - ``detail_route.tcl``
     - ``5_route.odb``
   * - Extraction
     - ``eco``
     - ``extract.tcl``
     - ``5_route.spef``
   * - Route check
     - ``eco``
     - ``check_route.tcl``
     - ``reports/5_route_check.rpt``, ``reports/5_eco_check.rpt``
   * - ECO
     - ``eco``
     - ``eco.tcl``
     - ``5_eco.odb``
   * - Second ECO pass
     - ``eco``
     - ``extract.tcl``, ``eco.tcl``
     - ``5_eco.spef``, ``5_eco_2.odb``
   * - Third ECO pass (top)
     - ``eco``
     - ``check_route.tcl``, ``extract.tcl``, ``eco.tcl``, ``eco_swap.tcl``
     - ``reports/5_eco_2_check.rpt``, ``5_eco_2.spef``, ``5_eco_3.odb``
   * - Finishing
     - ``finish``
     - ``finish.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
   * - Layout
     - ``gds``
     - KLayout ``def2stream.py``
     - ``6_final.gds``
   * - Views
     - ``views``
     - ``abstract.tcl``, ``timing_model.tcl``
     - ``views/LEVEL.lef``, ``views/LEVEL_slow.lib``, ``_fast.lib`` and
       ``_typical.lib``

The clock tree, routing, ECO and finishing stages read the slow and the fast
corner in one session. Placement stitches the scan chains, buffers the ports
and repairs with LVT cells alone. The clock tree stage is described under
Clock trees.

Between the port buffers and the repair, the top's placement runs its own
step (``place_broadcast_repeaters.tcl``). Each of the steering unit's 318
broadcast bits gets one ``BUFx4`` in the spine at every slice column, which
drives that column's north and south ``tri_data`` pins and the next
column's repeater, so that the bit takes one track along the spine. The
buffers that the timing-driven placement had put on those nets are taken
off first, and the repairs keep off the repeaters and the nets that they
drive. Left to the repair, a bit reached its slices through a tree of up to
seven buffers spread over the spine and the slice columns, whose routes
wandered over both slice rows: on the rebuilt top of top-route-14 the
whole route after the global routing repair read -481.95 ps setup, with
367 ps of wire delay on one net of bit 236. With the repeaters the same
stage read -65.95 ps, the first global route's wire fell from 930,326 um to
831,293 um, and the worst paths moved to the ``list_ready`` ports
(top-route-15).

Global routing uses M2 to M6 in the slice and M2 to M7 at the top, with
clock nets from M4 up. It repairs setup and hold on the routed estimate and
routes the changed nets again (an incremental route), unless the level sets
``grt_repair`` to 0, which leaves repair to the ECO, or ``grt_reroute``, which
routes every net again after the repair. The top routed incrementally until
top-route-13: its whole route again after the repair moved the wires that the
repair had timed (top-route-4), and on the rebuilt top of top-route-5 the
incremental route read -19.1 ps setup where the whole route read -109.9 ps.
But the incremental route inside the setup repair stopped with GRT-0228 (an
edge usage below zero) in make's sessions of top-route-6 and top-route-13,
so the top now routes every net again after its repair (``grt_reroute``).
Its hold repair runs on the placement's wire estimate
(``grt_hold_estimate``), since on the global route's it made no step in 48
minutes on top-route-13. The first route takes up to 40 congestion rounds
(``grt_congestion_iterations``): with the slew limit on the slices' inputs
from placement on, 10 left 48 overflow in the spine, and 14 cleared it
(top-route-13). Each call of
``global_route`` sets the router's congestion options anew, so the
incremental route's calls repeat the level's: allowed congestion
(``grt_allow_congestion``), the congestion iterations
(``grt_congestion_iterations``) and the critical nets (``grt_critical_nets``,
``-critical_nets_percentage``). Without them the router allowed no
congestion inside the repair, and each hold buffer that left overflow made it
rip up and reroute every net through the overflowing cells: the top's hold
repair of top-route-6 took 30 minutes for 3 buffers. Ahead of the repair the
top runs the port register balance of the tree step again on the routed clock
wires (``grt_port_registers.tcl``), whose arrivals differ from the tree's
estimate by about 60 ps on average and 18 ps in spread (top-cts-2). That
step runs in a session of its own (``4_cts_steps.odb``), since its netlist
edits left the routed estimate inconsistent for the repair in the same
session (EST-0104, top-route-5). Its new delay buffers are legalized with
the repair's cells.

The functional mode drops the hold check of ``core_rst_n`` and
``bist_start``, which enter through synchronizers, while capture mode times
them against each phase clock's mean arrival; the flow's repairs run in the
functional mode, so none saw the -96.2 ps of ``bist_start`` in capture
(top-route-4). At global routing and in the ECO the top therefore times
their hold from the functional clock's mean arrival less 60 ps
(``test_hold_inputs``, ``test_hold_margin``), so that the repair covers it.

The top reads the slice by a routing view, ``route_views/vbw_slice.route.lef``
in its build folder, which is the slice's abstract without its obstructions.
It stays out of the folder of the DEF, because KLayout reads every LEF
beside the DEF that it streams. The floorplan draws the
abstract's obstruction rectangles over each slice as routing blockages of
the top (``block_obstructions.tcl``). Both routers keep out of them as they
would out of the abstract's, but the global router counts a block's own
obstructions coarsely. Over a slice it left 3 of the 9 M6 tracks of a global
cell in the keep-out stripes, and none where M6 is obstructed, because it
also took tracks from M6 wherever the slice obstructs M5 below it. The
stripes then held about 7 of their 30 tracks, and the top overflowed along
the spine (top-route-2). With the blockages drawn by the top, the stripes
keep their tracks and the same netlist routed globally without overflow.
Detailed routing then left no violation (top-route-3). The power grid stage covers each slice on M1 to M6 while
``pdngen`` runs, since the core straps would otherwise enter the stripes,
and removes the covers again. The grid then matches the one built over the
abstract's obstructions, except for one rail via stack at the spine's west
end. The top's global routing also takes M8 at no capacity, which it needed
while it read the abstract's obstructions. No guide uses M8. Detailed routing first fills the rows, decap
first and in every flavor, because a gap takes the filler of its
neighbours' implant, so that the router sees the final cells. It writes its
database and its marker report. Markers that it leaves go to the ECO, which
routes their nets again and fails if its own route leaves any
(``route_markers_to_eco``): the slice's route of slice-route-4 kept one M3
spacing marker from its 17th pass until it was stopped in its 41st, with
passes of up to 20 minutes, so the slice's route stops after 20 passes
(``drt_end_iteration``).

Extraction runs in a session of its own, because extraction drops the
router's patches from the wires. The first ECO on the routed slice extracted
in the same session as its repair and left 1.3 million router markers
(commit 72b6233). The ECO reads ``5_route.spef`` at both corners and leaves
the design as it is when setup holds with no margin and hold with 5 ps and
the detailed route left no marker. Otherwise it removes the filler, repairs setup and hold at both corners, and
locks every unchanged cell while it legalizes, so that only new and changed
cells move. It then takes the wires off every net whose pins changed or
moved, and off the nets named in the input route's markers, routes those
nets again, fills the rows and fails if the router leaves a violation. The ECO then runs a second time on the extraction of its
own result (``5_eco.spef``), because it times the nets that it buffered by
estimate and not as routed. On the slice the first pass left one such net
with 20 pins over the slew limit, which the second pass cleared
(slice-route-3).

The ECO times the nets that it makes or changes by their placement
(``est::set_parasitics_src placement``), while the others keep their
extracted wires: with no estimate source it timed new nets by wire-load
models (EST-0027), and on the top of top-route-6 it inserted 564 hold
buffers while its worst endpoint stayed where it was. Its slew repair runs with
the test ports' case analysis lifted, since sign-off times slew in every
mode and the input buffer of ``test_mode`` drove the clock muxes' selects
with 2.10 ns of slew at SS on the routed top (top-route-7); after that
change its sign-off found none there (top-route-8). Nets whose far loads still come within a tenth of the slew
limit get a buffer at the centre of those loads' pins, when the loads lie
within 40 um of each other (``eco_far_load_span``): the top's 320
``slice_data`` bits reach six slices each, their buffers stood at one point
in the spine, and that ECO's route left 951 markers there and read
-317.2 ps (top-route-7). The endpoints that the
hold repair leaves short (RSZ-0064) get delay buffers on their own data pin,
one a round, while their setup slack at the slow corner keeps 100 ps
(``eco_hold_chains``, ``eco_hold_chain_buffer``). The ECO's incremental
global route repeats the level's congestion options, as at global routing:
without its congestion iterations the router ran its default of 50, and the
top's ECO route of top-route-6 had not ended after 100 minutes. The ECO's
steps ahead of the repair (``eco_pre_scripts``) run on the extracted wires
once the incremental route has started, so that it takes up the nets they
change; the first pass runs ``eco_pre_scripts``. The slice has none. The top's shifts the clock branches of its port
registers (``eco_port_branches.tcl``): the trunk balance levels the west
taps and the east trunks at the slow corner on estimated wires, and on the
routed top the west taps' port registers lay up to 56.2 ps early at FF and
group 2's east trunk up to 71.7 ps late at SS against a window of 47.15 ps
(top-route-7). The step measures every register's arrival at both corners
as the port budgets do and gives each branch the count of trunk buffers,
one more ahead of its head or one fewer of its own delay chain, that keeps
its port registers nearest the mean at both corners. On top-route-6's route
it added two ahead of each west tap and of group 3's east trunk and took
one off the east trunks of groups 1 and 2, and sign-off read the port
registers within 42.6 ps of the mean (top-route-8).
The ECO's detailed route keeps the input's wires and routes the nets that
lost theirs, but each pass walks the whole die (top-route-8: 10,207 markers
after a first pass of about 30 minutes, none after the tenth, 58 minutes at
12 threads). That route left one M7 short between two nets that it did not
count, which sign-off's routing and LVS checks reported (top-route-8). The
router's checker, run on the written database in a session of its own
(``check_route.tcl``, make's ``reports/5_eco_check.rpt``), found it: over
the whole top at once it grew past 47 GB and was killed, so it runs in
tiles of 60 um, and its report keeps the shorts alone, since the bare
checker also reports markers at the edges of its own tiles that sign-off's
routing check leaves out (662 others on that top). Each ECO pass routes the
nets on its input's shorts again, with those on the router's markers. The
top runs the second pass (``eco_second_pass`` 1), on the extraction of the
first, which read -53.17 ps setup where the first's estimate had +19.27 ps
(top-route-8).

The second pass runs its own steps (``eco_second_pre_scripts``). The top's
gives every clock port a trunk buffer as its one load
(``eco_clock_ports.tcl``): the placement buffers every port but the
functional clock with ``BUFx2``, so ``core_clk`` drove the clock muxes
from its pin, which sign-off's electrical check fails, and each scan
clock's ``BUFx2`` drove about 20 fF of wire with 139 ps of slew, so that
the capture and shift trees arrived about 110 ps after the functional tree
and their early and late arrivals lay 17 ps further apart under the
derates (top-route-8). The slew repair runs again after the far-load
buffers, whose input wires read up to 0.81 ns at SS in sign-off
(top-route-8). The far-load step finds its nets under a slew limit on the
whole design, which also binds the slices' input pins, whose own limit is
far higher; the step raises it to 1 us after its report, since OpenSTA
cannot take it off. Left at the step's 288 ps, the second repair put 635
buffers on 359 nets, many of them broadcast bits in the spine, and the
second pass's route ended with 502 markers there (top-route-9); put back
to 320 ps, a dry run still found 316 violations on the slices' pins. With the
limit raised, the second pass changed 198 cells, routed 409 nets to 0
markers in 45 minutes, and its partial sign-off passed routing, LVS and
clocks, with hold missed only by 2.0 ps in capture at FF (top-route-9). The ECO times
the functional mode alone, and sign-off's capture mode read hold on the
``list_ready`` ports 12 to 19 ps worse than the functional mode on the same
paths. The data input ports' endpoints whose worst hold path starts at such
a port therefore keep 15 ps of hold (``eco_port_hold_margin``,
``eco_port_hold_ports``) by delay buffers on their data pins, where they
keep 60 ps of setup at SS.

The second pass also splits the binning unit's wide enables
(``eco_split_loads.tcl``). A lane's skid entry enable reaches up to 97
loads from one buffer. The loads lie within about 15 x 9 um, but the
routed net is a long chain, and lane 1's read 85 ps of wire delay and
257 ps of slew at its far loads at SS (top-route-9). The repair times a
net that it changes from its placement, which read +39.44 ps on that path
where the extraction read -53.44 ps. The step therefore works on the
extracted wires before any repair. Each net with at least 32 loads, one of
them with less than 50 ps of setup at SS, gets a ``BUFx8`` for each group
of at most 24 loads, and the pass then reached -3.24 ps (top-route-10).

The top runs a third pass (``5_eco_3``, the Makefile's ``ECO_FINAL``) on the
extraction of the second and on its whole-die route check, which makes none
of the first two passes' repairs. Its level step (``eco_slew_repeaters.tcl``)
puts a repeater halfway between the driver and each input of the level's
cells over 0.9 of the 320 ps slew limit whose driver is under it: the
far-load buffers of the second pass sat about 107 um along the spine from
their drivers, whose routes ran up to 330 um around the spine's crowding,
and read up to 386 ps with 22 to 32 ps at the driver (top-route-10). The
pass then swaps threshold voltages (``eco_swap.tcl``): a cell's R, L and SL
variants share their outline, pins and obstructions and differ only in their
implant layer, so a swap keeps the cell's place and wires, and the pass
counts a swapped cell as unchanged. Drivers over 0.9 of the limit get a
faster variant; cells on the data input ports' hold paths short of 20 ps
get a slower one where setup keeps 30 ps; an endpoint still short gets a
delay buffer on the input of its hold path nearest to it whose net keeps
20 ps of setup, where its setup paths have left the hold path; and cells on
setup paths short of 10 ps get a faster variant, the capture register
among them, where hold keeps 15 ps. Each swap stands only where the setup
and hold slack through the cell and through its inputs' drivers keep their
value or the margins; the session's worst slack is not read, since after
one swap it read -992 ps where no such path was found, and kept that value
once the swap was undone. On top-route-10's final the pass added 15
repeaters and 108 delay buffers, swapped 433 cells, routed 239 nets to 0
markers in 38 minutes, and its finishing read +8.11 ps setup and +5.13 ps
hold with no pin over the slew limit (top-route-11).
The slices' input pins are left as they are in that pass. The steering
unit's broadcast bits reach three or four facing slice pairs 86.6 um apart
along the 9.9 um spine, whose routes climb to the free M6 stripes over the
slices and back, and the far pins read up to 1.22 ns at SS, which the
slice's view does not limit. Repeater chains on those 313 nets in the third
pass (523 ``BUFx4``, one wherever the next slice pair lay over 120 um from
the chain's last driver) left no slice input over 288 ps by placement
estimate, but the incremental route found no room for the 1,075 nets that
they made, the detailed route left 1,607 markers over slice columns 2 and 3
and the finishing read -279.90 ps, with repeater inputs up to 1.23 ns
(top-route-12). Such repeaters need the global router to plan the spine
with them, from placement on.

A fourth pass (``5_eco_4``, now the top's ``ECO_FINAL``) works on the
extraction of the third and runs the repairs of the first two after steps
of its own, for what sign-off found on the final of top-route-17. The cells
after the start of the worst path to ``tri_ready`` that lie farther from
the port than the start move beside it (``eco_detours.tcl``): the reset
synchronizer's output buffer and inverter had been placed 62 and 127 um
east of it, towards the ``list_valid`` loads. Inputs of broadcast repeaters
over 0.9 of the slew limit get a repeater halfway from their driver, kept
like the broadcast repeaters, and a net that a slice output drives over it
gets a buffer beside that pin (``eco_kept_slew.tcl``). Clock sinks over
60 ps at SS that lie over 40 um from their driver get a buffer at their
centre (``eco_clock_slew.tcl``), since the slew ratio between SS and TT
depends on the wire's share. The pass also times the scan inputs' hold as
the other test-mode inputs', which only the test modes time otherwise, and
keeps 15 ps on ``scan_en``'s paths. On top-route-17's final it moved 2
cells, added 14 kept repeaters, one output buffer, one clock buffer, 4
setup buffers, 37 hold buffers and 85 delay buffers, routed 283 nets to 0
violations, and the top signed off (top-eco-1).

The ECO adds no buffer on the slices' clock pins: each has the last
buffer of its leaf chain beside it from the tree step, which the levelling
of the slice branches counts. Each SRAM clock pin keeps the ``BUFx8`` of
its own that the tree step gives it (``cts_ram_clocks.tcl``,
``macro_clock_buffers.tcl``).

Finishing writes the database and the DEF before it extracts, for the same
reason, and the netlist without filler, decap and tap cells. It then writes
the SPEF and reports the timing at both corners. The layout is streamed by
KLayout from the routed DEF, with the layouts of the kit's LVT, RVT and SLVT
cells and, at the top, the slice's GDS. The counter SRAM's kit view has no
layout, so its cell stays empty in the stream.

The views are written from the final database and its SPEF. A view
written from a stage before routing (``VIEWS_SOURCE``) times the clock wires
on the tree's layer, as the tree step does. The slice's
abstract obstructs every routing layer of the level except the M6 stripes
and the band of the pin layer at the pins. The top's abstract keeps the
obstructions that OpenROAD writes, since its pins lie on three edges and no
parent routes over it. Each Liberty view is written in a session
of its own, one corner each, with the clock as built, no source latency and
no driving cell. ``vbw_slice.views.sdc`` holds the clock alone, so that the
parent adds its own drivers, derates and uncertainty, as for any cell.
``vbw_top.views.sdc`` adds the case analysis that selects ``core_clk`` at the
clock muxes.

Checks
~~~~~~

Besides the sign-off command, the flow has checks of its own. Each check has
a target that plants a fault and expects it to be rejected, named after the
check with ``_fails`` added.

.. list-table::
   :header-rows: 1
   :widths: 22 40 34

   * - Target
     - Check
     - Planted fault
   * - ``check_floorplan``
     - Outline, utilization, keep-outs, pins, macros, channels, routing
       layers and scan chains of the placed database
     - A pin side that the floorplan does not have
   * - ``slvt_share``
     - SLVT share of a database, at most 28%
     - A third of the cells swapped to SLVT
   * - ``layout_figures``
     - Utilization, cell area, insertion delay and skew at both corners
     - A database without a tree, and clock goals of 1 ps
   * - ``flat_timing``
     - Timing of the top with the slices' gates, every mode at both corners
     - A missing SPEF, a SPEF cut after its first net, and negative slack
   * - ``scan_sim``
     - Shift, capture and shift again through every chain of both levels
     - A swapped scan input, and clock gates that ignore their enable
   * - ``shift_ir``
     - Static drop in staggered shift, from the scan simulation's shift
       dump
     - A limit of 0.01%, and a missing dump
   * - ``four_state``
     - Four-state reset of the whole RTL
     - A frame-wait flop without reset
   * - ``bist_netlist``
     - BIST run of the bench on the netlists of both levels
     - A stuck bit in the SRAM of bank 5
   * - ``test-bist``
     - BIST unit test: every March C- write's address and word and every
       read's address against the interface specification, the length, and
       ``bist_fail`` with a stuck SRAM bit at each value
     - The even write data bits inverted (``test-bist-fails``), which the
       top bench's mutant draw lets survive

``make signoff`` builds both levels to GDS, with the slice's views, runs the
sign-off command on each level and then every check above but
``check_floorplan`` on the final databases. The results of the routed levels
and of the sign-off runs are recorded in ``runs/``.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Quantity
     - Planned
     - Built
     - Run
   * - Slice cells
     - about 28,000
     - 28,017
     - ``make synth LEVEL=vbw_slice``, commit 72b6233
   * - Slice flops
     - 4,160 buffer, about 2,300 pipeline
     - 4,160 buffer, 3,352 pipeline
     - ``make synth LEVEL=vbw_slice``, commit 72b6233, counted by instance
       path
   * - Top cells, slices and SRAMs excluded
     - about 20,000
     - 35,585
     - ``make synth LEVEL=vbw_top``, commit 72b6233
   * - Top flops
     - about 8,000
     - 8,834 binning, 1,095 input, steering, reset and BIST
     - ``make synth LEVEL=vbw_top``, commit 72b6233, counted by instance
       path

The top is nearly twice its planned size. Most of it lies in the eight
lanes, whose receive registers and buffers, offset buffers, output registers
and skid entries hold 7,040 flops. The same synthesis runs give the slice 91
clock gates and the top 159. The top also holds the eight counter SRAMs
(``fakeregfile_32x46``, two-port, 32 words of 46 bits).

``TILE_STAMPS`` is 4, so a tile is 2x2 stamps (8x8 samples) and the buffer
has four entries. A trial synthesis of the slice RTL gave 23,900 cells at 4
against 17,700 at 2, and 4 came nearer the planned 28,000 cells.

Changes from the plan
---------------------

The RTL departs from the plan as it was reviewed in the points below. The
sections above describe the design as built.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Point
     - Plan
     - Design and reason
   * - Slice pipeline flops
     - about 2,300
     - More, as Sizes shows. Every stage adds at most two operands on any
       path, so the triangle constants are tripled when the packet leaves
       the queue and the row values of each stamp pass through a stage
       register of their own.
   * - Edge and depth fields
     - C 32 bits, slopes 22 bits
     - C is 30 bits and the slopes are 24 bits, evaluated modulo 2^24. A
       22-bit slope cannot carry a steep triangle (case S1 of the *Design
       review*).
   * - Port gating at reset
     - ``tri_ready`` and ``list_valid`` ANDed with the raw ``core_rst_n``
     - Both are gated by the synchronized reset and timed as ordinary
       ``core_clk`` outputs, because the raw reset changes them inside the
       setup window of the neighbours' flops (case S2).
   * - Capture pulses
     - All four phase clocks rising at 0
     - One phase clock pulses per capture and the other three stay low,
       because four chip-level clocks cannot be held within the hold
       uncertainty of each other while functional paths cross the groups
       (case S3).
   * - Lane stages
     - Offset returned at stage 5, entry assembled at stage 6, output
       register at stage 7
     - Stages 5 and 6 merged into the pop into the output register, which
       saves about 1,500 flops over the eight lanes. The latency is 5
       cycles.
   * - Receive buffer
     - not sized
     - Eight records per lane (``RECEIVE_DEPTH``), one per register on the
       record credit loop.
   * - Control across the die
     - One cycle from the east column to the west one
     - ``frame_done``, ``counters_ready`` and the BIST hold are registered
       in each column, and the port and the BIST meet by a handshake. The
       first transfer after reset moved to edge 38 and the BIST starts five
       edges after its request. On a stand-in slice view, the top's placed
       setup went from -505.8 ps to +19.3 ps with the synchronizer held in
       the spine (commit b17f8e2).
   * - Lane output registers
     - Pipeline registers gated by their valid bits
     - The lane output register and skid entry load through a data mux. A
       clock gate on them put ``list_ready`` on a gate enable with 110 ps of
       setup, behind a tree branch that arrived up to 160 ps after the other
       port registers, and the clock tree step that moved the gate up the
       tree left the enable path 104 ps short at the slow corner
       (top-route-3). The mux costs about 2,500 cells at synthesis.
   * - Counter loop
     - Read, add and write in consecutive cycles
     - The count is written back two edges after the read, and reads in the
       next two cycles take it from the bank. Nothing follows the SRAM read
       in the same cycle.
   * - Flush select
     - One 64:1 select of the tile's samples
     - Each sample lane offers its lowest pending sample, so about 720
       wires leave the sixteen columns instead of about 2,620. The column
       regions then route with no overflow (runs slice-place-1 and
       slice-place-2).

These changes were checked by the testbench, the binning unit test and the
placement runs named in the run records. They have not had a review by
reviewers outside the work, as the plan had.

RTL freeze
----------

The RTL is frozen at commit d972335, the last commit that changed ``rtl/``.
Both levels were built from it to GDS: the slice signed off on it (run
slice-route-4), and the top's misses stand in ``signoff/pending`` as layout and
timing items, none of which asks for an RTL change. From the freeze on, a
change to ``rtl/`` names the report, the review finding or the failing test
that asks for it, in its commit message and in the run record of the build that
takes it up.
