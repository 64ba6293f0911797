Interface specification
=======================

Snohomish-VBW takes triangle packets from setup, writes the visible samples
of each 8x8-sample tile into a visibility buffer, and bins the visible samples
by material into per-material lists. This page states everything that you can
see at the ports of ``vbw_top`` and of ``vbw_slice``. It is the reference for
the testbench and for the reference model.

Every port is sampled and driven on the rising edge of ``core_clk`` in the
functional modes. A transfer takes place on a rising edge at which both the
valid and the ready of a port are high. Setup may lower ``tri_valid`` or
change ``tri_data`` before the transfer.

Ports of vbw_top
----------------

================  =====  =====  ==============================================
Port              Dir    Width  Description
================  =====  =====  ==============================================
core_clk          in     1      Functional clock, 943 ps
core_rst_n        in     1      Reset, active low, asynchronous to core_clk
tri_valid         in     1      Packet valid
tri_data          in     320    Packet
tri_ready         out    1      Packet ready, from a register
list_valid        out    8      Entry valid, one bit per lane, from registers
list_data         out    768    Entry of lane ``i`` in bits ``96*i+95:96*i``
list_ready        in     8      Entry ready, one bit per lane
test_mode         in     1      Selects the scan clocks, static in every mode
scan_en           in     1      Scan shift enable
scan_clk0..3      in     1      Shift and capture clocks, 5 ns, one per phase
scan_in           in     16     Scan chain inputs, bits 4k to 4k+3 on scan_clk k
scan_out          out    16     Scan chain outputs, bits 4k to 4k+3 on scan_clk k
bist_start        in     1      Memory BIST request, asynchronous
bist_done         out    1      Memory BIST finished, held
bist_fail         out    8      Memory BIST result per counter SRAM, held
================  =====  =====  ==============================================

Packets
-------

A packet is one 320-bit word on ``tri_data``. Bits that this table does not
name are reserved. Setup must drive them to zero and the design ignores them.

=============  =========  ========================================================
Field          Bits       Description
=============  =========  ========================================================
kind           1:0        0 triangle, 1 configuration, 2 flush, 3 frame end
identifier     33:2       Packed instance and triangle identifier
material       41:34      Material
tile x         53:42      Tile column, in tiles
tile y         65:54      Tile row, in tiles
edge 0         125:66     A in 80:66, B in 95:81, C in 125:96 (field offsets 0, 15, 30)
edge 1         185:126    Same layout as edge 0
edge 2         245:186    Same layout as edge 0
Z0             269:246    Depth at sample (0, 0) of the tile, unsigned
dZ/dx          293:270    Depth step per sample in x, modulo 2^24
dZ/dy          317:294    Depth step per sample in y, modulo 2^24
=============  =========  ========================================================

The identifier, material, tile, edge and plane fields are read only from
triangles, and other packets may carry any value in them. A configuration packet carries one field:

=================  =====  ===========  ==========================================
Field              Bits   Reset value  Effect
=================  =====  ===========  ==========================================
depth function     3:2    0 (less)     0 less, 1 less or equal, 2 greater, 3 greater or equal
=================  =====  ===========  ==========================================

A configuration packet takes effect for every triangle that follows it on
the port, in every slice, and for none that precedes it.

Tiles and samples
-----------------

A tile is 8 samples wide and 8 samples tall. Sample ``(x, y)`` of a tile has
``0 <= x, y <= 7`` and the sample index ``8*y + x``. The tile is walked as
four stamps of 4x4 samples in the order (0, 0), (4, 0), (0, 4), (4, 4) of
their first sample. The slice that owns tile ``(tile x, tile y)`` is number
``4*tile_y[0] + tile_x[1:0]``.

Coverage
~~~~~~~~

Edge ``k`` has the value ``E = A*x + B*y + C`` at sample ``(x, y)``, with A
and B as 15-bit and C as 30-bit two's complement integers. A sample is
covered when all three edge values are zero or more. The design applies no
tie rule of its own. Setup applies the top-left rule by subtracting one from
C of every edge that is not a top or left edge, so that a sample on an edge
shared by two triangles is covered by exactly one of them. C is in sample
units from the tile's origin, and setup may clamp it to the 30-bit range,
because only its sign within the tile matters.

Depth
~~~~~

The depth of sample ``(x, y)`` is ``(Z0 + dZdx*x + dZdy*y) mod 2^24``. For a
covered sample the plane's true depth lies in 0 to 2^24 - 1, so the modulo
result is exact, however steep the triangle is.

A covered sample passes the depth test when its buffer position holds no
valid sample, or when the new depth compares true against the stored depth
under the depth function in force. Depths compare as unsigned integers. A
sample that passes replaces the stored depth, identifier and material and
marks the position valid. Under ``less`` the earlier of two triangles at
equal depth is kept, and under ``less or equal`` the later one.

Slices
------

Each slice keeps one tile at a time. Triangles, configuration packets,
flushes and frame ends reach every slice in port order. A slice flushes its
tile in three cases:

* a triangle arrives for a tile other than the one that the slice holds,
* a flush packet arrives,
* a frame-end packet arrives.

A flush lists every valid sample of the tile, in increasing sample index,
and then leaves the slice with no valid sample. A slice that holds no valid
sample lists nothing. After the flush of a frame-end packet the slice sends a
frame-end record.

Setup must send every packet of a tile before any packet of another tile of
the same slice, within a frame. If it sends a tile again after the tile was
flushed, the slice starts that tile from an empty buffer, and every sample
that passes is listed again, with new offsets. For example, triangle T1 at
depth 100 on tile (0, 0), then T1 on tile (4, 0), then T2 at depth 500 on
tile (0, 0), all on slice 0 under ``less``, lists every covered sample of
(0, 0) twice: once with T1's identifier and once with T2's.

List entries
------------

Each lane carries 96-bit list entries.

==========  ======  ==============================================================
Field       Bits    Description
==========  ======  ==============================================================
kind        1:0     0 sample, 1 base, 2 frame end
material    9:2     Material
offset      33:10   Sample: position in its material's list. Base: the list's base.
                    Frame end: the frame's total
tile x      45:34   Sample only, else 0
tile y      57:46   Sample only, else 0
sample      63:58   Sample index, sample only, else 0
identifier  95:64   Sample only, else 0
==========  ======  ==============================================================

Lane ``i`` carries the sample entries of slice ``i`` only, in the order in
which the slice flushed them, so the entries of one tile appear in
increasing sample index.

Offsets
~~~~~~~

Within a frame, the sample entries of one material receive the offsets 0, 1,
2 and so on, each offset once. The order in which the lanes receive them
follows the order in which their samples are counted:

* Samples of one lane receive increasing offsets in their lane order.
* Samples of one material counted in the same cycle receive consecutive
  offsets in increasing lane order.
* Which of two lanes is counted first, when they hold samples of the same
  material and do not meet in one cycle, is free. A verifier must accept any
  interleaving that keeps the two rules above.

The counting cycle is not visible at the ports of ``vbw_top``, where these
rules show as each lane's increasing offsets and each offset given once.
Entries that leave two lanes on one edge need not have been counted in one
cycle.

Samples of different materials never affect each other's offsets. Materials
that share a counter SRAM (the same ``material[2:0]``) can delay each other,
and the bank serves them in round-robin order of their lanes, which changes
timing only.

Frame end
~~~~~~~~~

A frame-end packet is accepted like any other packet, and ``tri_ready``
then stays low until the frame's end has been listed. Once every slice has
flushed, each lane ``j`` carries 32 base entries, for materials ``j``,
``8+j``, ``16+j`` and so on up to ``248+j``, in that order, and then one
frame-end entry. The base of material ``m`` is the sum of the counts of all
materials below ``m`` in the frame. Base entries of materials with no sample
are sent too. The frame-end entry has a material of zero. Each lane's base entries follow every sample entry of the
frame on that lane. The counts then restart from zero for the next frame.
The next packet can be transferred at the fourth edge after the edge that
transfers the last frame-end entry.

Overflow
~~~~~~~~

A material's count is 24 bits and wraps. Its 2^24-th sample in one frame
therefore receives offset 0 again, and setup must send fewer samples of one
material in one frame. The running sum of the counts has 25 bits and
saturates: a base or a frame total of 2^24 or more is sent as 2^24 - 1
(0xFFFFFF), which marks it as out of range.

Flow control
~~~~~~~~~~~~

While ``list_valid[i]`` is high and ``list_ready[i]`` is low, lane ``i``
holds its entry unchanged. ``list_ready`` may stay low for any number of
cycles. A lane that is held back stalls its own slice's flush and, once that
slice's queue is full, the port, and at a frame end the base entries of every
lane. The port stalls because packets leave it in order, so the next packet
for that slice waits in the input register and ``tri_ready`` stays low for
every slice until the lane is ready again. The base entries stall because the
pass that computes them reads a counter address only while every lane has
room for its entry.
No entry is lost or repeated.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With every lane ready, each lane carries one entry per cycle. A visible
sample becomes a list entry at most 9 cycles after it leaves its slice, when
no other lane holds a sample of the same counter SRAM. Each slice walks one
stamp per cycle between flushes. The port takes at most one packet per cycle:
one triangle per cycle while each triangle's slice has a free queue entry,
while a configuration, flush or frame-end packet waits until every slice has
one. The eight slices together therefore walk at most four stamps per cycle
in steady state, and all eight walk at once only from their queued
triangles.

Reset
-----

``core_rst_n`` is asynchronous and is synchronized into ``core_clk`` by two
flops. It must stay low for at least 8 rising edges of ``core_clk``. The
synchronized reset falls at the second rising edge that samples
``core_rst_n`` low. Right after that edge ``tri_ready`` and every
``list_valid`` are low, so the last transfer that can take place is at that
edge. Packets and entries transferred up to and including that edge are
discarded by the reset. The reset clears every queue, tile buffer,
pipeline, credit and lane within the next three edges.

Number the rising edges of ``core_clk`` from edge 0, the first at which
``core_rst_n`` is sampled high after the reset. The internal reset ends at
edge 2. The top then writes zero to all 32 addresses of the eight counter
SRAMs, and ``tri_ready`` rises after edge 37, so the first packet can be
transferred at edge 38. ``list_valid`` stays low until the first entry.

In ``test_mode`` the reset bypasses the synchronizer.

Memory BIST
-----------

``bist_start`` is asynchronous and is synchronized into ``core_clk`` by two
flops. A rising edge of the synchronized ``bist_start`` requests the BIST.
The request is held until the unit is idle, which it is when no packet has
been accepted since the end of reset or since the frame-end entries of the
last frame were sent on every lane, and the counters are not being cleared.
Further rises while a request is held add nothing, and any number of rises
during a BIST request one more, which starts after the first. A reset drops a
held request and stops a running BIST, and ``bist_start`` held high through a
reset requests nothing until it falls and rises again. A rise first sampled
before edge 2 after a reset (numbered as in the section Reset) requests
nothing either.

Number the edges from edge 0, the first at which an idle unit samples
``bist_start`` high. ``tri_ready`` is low from edge 5, so the last transfer
can take place at edge 4. The BIST starts at edge 6, ``bist_done`` rises at
edge 774, and the first packet can be transferred at edge 811. A packet
transferred at edge 4 or earlier makes the unit busy again, and the request
is held until it is idle. A request held through the counter clear starts the
BIST at edge 36 after a reset, or 35 edges after ``bist_done`` rises, and
``tri_ready`` stays low until the clear after that BIST.

``tri_ready`` stays low from the start until the counters have been cleared
again. The BIST tests
the eight counter SRAMs in parallel with a March C- sequence (up write 0,
up read 0 write 1, up read 1 write 0, down read 0 write 1, down read 1
write 0, down read 0) over all 32 words, once with an all-zero background
and once with a checkerboard background (0x2AAAAAAAAAAA on even words and
0x155555555555 on odd words, 0 and 1 standing for the background and its
inverse). Each word takes a read cycle and a write cycle, so the BIST takes
768 cycles from its start to the edge at which ``bist_done`` rises. Then
``bist_fail[b]`` is high for each SRAM ``b`` that returned a wrong word.
Both hold their values until the next BIST starts or a reset, which clears
both to zero. The top then
clears the counters, and the first packet can be transferred 37 edges after
``bist_done`` rises.

Test modes
----------

============  =========  =======  ==================================================
Mode          test_mode  scan_en  Clocks
============  =========  =======  ==================================================
func          0          0        core_clk
bist          0          0        core_clk, BIST running
shift         1          1        scan_clk0 to scan_clk3, phase k rising at k x 1.25 ns
capture       1          0        one of scan_clk0 to scan_clk3 pulses, the others stay low
============  =========  =======  ==================================================

``test_mode`` selects, for each of the four phase groups, ``scan_clk`` k in
place of ``core_clk``. It changes only while every clock is stopped and the
unit is then reset. ``scan_en`` changes only in a 5 ns period without clock
pulses, after the last phase 3 edge of a shift and before the capture pulse.
In capture, the test controller pulses one phase clock at a time and holds
the other three low, so that a path between two phase groups never captures
data that was launched by the same pulse. Every flop is a scan flop whose
output is inverted, so a chain inverts every bit that passes a flop.

Where requests meet
-------------------

====================================================  ================================================
Case                                                   Outcome
====================================================  ================================================
Several lanes with one material in one cycle          One count, consecutive offsets in lane order
One material on consecutive cycles                    Counted back to back, offsets continue
Different materials of one counter SRAM               One material per cycle, round-robin between lanes
Configuration between triangles                       Applies to the triangles after it, in every slice
Frame end while slices still hold samples             Bases follow every sample of the frame
Frame end with a lane held by list_ready              The pass waits, no base entry is lost
Tile sent again after its flush                       Listed again from an empty buffer
Count or frame total past 2^24 - 1                    Count wraps, base and total saturate
Reset in mid-transfer                                 Transfers before the internal reset are discarded
BIST request during a frame                           Held until the unit is idle
test_mode change                                      Only with clocks stopped, followed by a reset
====================================================  ================================================

Slice ports
-----------

The slice is hardened once and placed eight times. Its ports are driven and
sampled at registers on both sides.

============  ===  =====  ==========================================================
Port          Dir  Width  Description
============  ===  =====  ==========================================================
core_clk      in   1      Clock, named scan_clk in the test modes
rst           in   1      Synchronous reset, active high, from a register at the top
tri_valid     in   1      Packet for this slice, one cycle, written into its queue
tri_data      in   320    Packet, shared by all eight slices
tri_taken     out  1      One cycle per queue entry freed, returns one packet credit
smp_valid     out  1      Record valid, sent only with a record credit
smp_data      out  71     Record
smp_credit    in   1      One cycle per receive buffer entry freed at the top
scan_en       in   1      Scan shift enable, test enable of the clock gates
scan_in       in   4      Scan chain inputs
scan_out      out  4      Scan chain outputs
============  ===  =====  ==========================================================

After reset the top holds two packet credits for each slice and the slice
holds eight record credits, one for each entry of its receive buffer at the top.

============  ======  =========================================
Field         Bits    Description
============  ======  =========================================
kind          0       0 sample, 1 frame end
material      8:1     Material
identifier    40:9    Identifier
tile x        52:41   Tile column
tile y        64:53   Tile row
sample        70:65   Sample index
============  ======  =========================================

A frame-end record has every field but its kind at zero. It follows the
slice's last sample of the frame on its lane and takes no count.
