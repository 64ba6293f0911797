Integration notes
=================

Every shader core of the chip carries one ``vbw_top``. You place it as a
hard block of its own, with eight instances of the hardened ``vbw_slice``
inside. This page gives what you need to connect it: clocks, reset, test and
BIST sequencing, port budgets, power, the views and the floorplan facts. The
*Interface specification* states the behaviour at the ports, and the
*Architecture* page derives the sizes and budgets that this page quotes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 18

   * - Clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - Clock tree of the shader core
     - 943 ps
     - func, bist
   * - ``scan_clk0`` to ``scan_clk3``
     - Test controller of the chip, asynchronous to ``core_clk``
     - 5 ns
     - shift, capture

``test_mode`` selects the clock of the four phase groups at four clock muxes
inside the block. It is static in every mode and changes only while every
clock is stopped. With ``test_mode`` at 0 the phase clocks are not used, and
with ``test_mode`` at 1 ``core_clk`` is not used. The clock muxes sit at the
west edge next to the ``core_clk`` pin, and the phase clock pins are at the
south-west corner close to them. Behind the muxes, the flow levels the four
groups' trees and the slices' trees to one mean arrival, as the section
Clock trees of the *Architecture* page describes.

The insertion delay of ``core_clk`` from its pin to the top's registers is
792.2 ps on average at SS (648.8 to 864.6 ps) and 479.0 ps at FF (397.7 to
515.4 ps) on the final of run top-eco-1, with wire parasitics estimated from
placement (``make layout_figures LEVEL=vbw_top``). On its extracted wires
sign-off reads the port registers' mean at 792.9 ps at SS, 601.3 ps at TT
and 491.5 ps at FF. Balance the chip's tree against the port registers'
mean.

Phase clocks
~~~~~~~~~~~~

Phase k clocks slices 2k and 2k + 1 and about a quarter of the top's flops,
and its chains are ``scan_in`` and ``scan_out`` bits 4k to 4k + 3.

In shift, phase k rises at k x 1.25 ns in each 5 ns period, so only a quarter
of the block's flops switch at one edge, and the peak shift current is about
a quarter of what a common edge would draw. The shift constraints assume
exactly these edges, so keep the four phases a quarter period apart.

In capture, pulse exactly one phase clock per capture and hold the other
three low. Two phases never pulse together, because the functional paths
between the groups are not timed for hold across phases. A pattern that
needs captures in several groups pulses their clocks one after another.

Reset
-----

``core_rst_n`` comes from the chip's reset controller, active low and
asynchronous to ``core_clk``. Two flops synchronize it inside the block, and
registers carry it to the four groups and to each slice, where it acts as a
synchronous reset. ``core_clk`` must run throughout the reset, because no
flop of the block has an asynchronous reset. Hold ``core_rst_n`` low for at
least the minimum length that the section Reset of the *Interface
specification* gives. After the reset the block clears its counter SRAMs
before it raises ``tri_ready``, and the same section gives the first edge at
which a packet can be transferred.

In ``test_mode`` the reset bypasses the synchronizer, so that the tester owns
the reset edge. It then reaches the flops through the registers of each
group on the phase clocks.

Test sequencing
---------------

The test controller drives ``test_mode``, ``scan_en``, the phase clocks and
the chain ports. A scan test runs as follows.

#. Stop every clock, then set ``test_mode`` to 1.
#. Reset the block, as after every change of ``test_mode``. The reset then
   reaches the flops through registers on the phase clocks, so hold
   ``core_rst_n`` low with ``scan_en`` at 0 and pulse each phase clock, one
   at a time, for the minimum reset length.
#. Set ``scan_en`` to 1 in a period without clock pulses and shift with the
   staggered phase clocks.
#. After the last phase 3 edge of the shift, leave a 5 ns period without
   clock pulses and change ``scan_en`` to 0 within it.
#. Pulse one phase clock to capture.
#. Leave another 5 ns period without pulses, change ``scan_en`` to 1 within
   it, and shift the result out while the next pattern shifts in.
#. To leave test mode, stop every clock, set ``test_mode`` to 0 and reset
   the block with ``core_clk`` running.

The capture constraints time ``scan_en`` from the start of the pulse-free
period, so ``scan_en`` may arrive up to 2.0 ns after that start.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 50

   * - Chain
     - Clock
     - Path
   * - 4k + j
     - ``scan_clk`` k
     - ``scan_in[4k+j]``, chain j of slice 2k, chain j of slice 2k + 1, a
       segment of group k at the top, ``scan_out[4k+j]``

Each slice chain holds a quarter of the slice's flops, 1,878, so a chain of
the top holds 3,756 slice flops and a segment of the top, 4,328 to 4,499
flops in all (commit 603a3d4). Every scan flop has only an inverting
output, so each flop of a chain inverts the bit that passes it. The final
netlist gives the order of every chain, which your pattern generator needs
for the inversions, and the flow's report ``reports/scan_chains.txt`` in the
level's build folder gives each chain's length and its first and last flop.

Memory BIST
-----------

The BIST tests the eight counter SRAMs at ``core_clk`` in the functional
clock setup. Run it as follows.

#. Bring the block to idle, as the section Memory BIST of the *Interface
   specification* defines it.
#. Raise ``bist_start``. It is asynchronous and synchronized inside the
   block, and its rising edge is the request. Keep it high until
   ``bist_done`` rises, then lower it.
#. Wait for ``bist_done``. ``tri_ready`` stays low from the start of the
   BIST until the counters are cleared again.
#. Read ``bist_fail``, one bit per SRAM. Both outputs hold their values
   until the next BIST or reset, so you can read them without a clock.

A request during a frame is held until the block is idle. The length of the
BIST and the first transfer after it are given in the section Memory BIST
of the *Interface specification*.

Port budgets
------------

The synchronous budgets below are the time outside the block, counted from
the mean arrival of the clock at the block's own registers. The asynchronous
inputs and the BIST status outputs have no clock, and a bound of 2.0 ns on
their wire inside the block takes the place of a budget. Inputs are assumed
to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to drive 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 16

   * - Ports
     - Modes
     - Clock
     - Budget
   * - ``tri_valid``, ``tri_data``, ``tri_ready``
     - func, bist
     - ``core_clk``
     - 424 ps
   * - ``list_valid``, ``list_data``, ``list_ready``
     - func, bist
     - ``core_clk``
     - 472 ps
   * - ``core_rst_n``, ``bist_start``
     - func, bist
     - none
     - 2.0 ns inside, pin to synchronizer
   * - ``bist_done``, ``bist_fail``
     - func, bist
     - none
     - 2.0 ns inside, register to pin
   * - ``scan_in``, ``scan_out`` bits 4k to 4k + 3
     - shift, capture
     - ``scan_clk`` k
     - 2.0 ns
   * - ``scan_en`` and every functional port
     - capture
     - each phase clock
     - 2.0 ns
   * - ``test_mode``
     - all
     - none
     - static

Every minimum delay outside the block is 0. The asynchronous inputs and the
BIST status outputs have no hold check. In shift the functional ports are
bounded by 2.0 ns in the same way, and in the functional modes so are the
chain ports. The constraint files source ``sdc.tcl`` of the installed
sign-off command for the mean clock arrival, so your chip-level timing setup
needs that file as well.

Views
-----

Each level is built by make into its own folder under ``build/``, named
after the level. Build the slice first, since the top reads its views and
its layout: ``make gds views LEVEL=vbw_slice`` and then
``make gds views LEVEL=vbw_top``, which is what ``make signoff`` runs. You
take the following from ``build/vbw_top/``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 46

   * - View
     - Target
     - Files
   * - Layout
     - ``gds``
     - ``6_final.gds``, with the slices' layout merged in
   * - Netlist
     - ``finish``
     - ``6_final.v``, without filler, decap and tap cells. The slices are
       instances of ``vbw_slice``, whose netlist is
       ``build/vbw_slice/6_final.v``
   * - Parasitics
     - ``finish``
     - ``6_final.spef``, and ``build/vbw_slice/6_final.spef`` for the slices
   * - Database and DEF
     - ``finish``
     - ``6_final.odb``, ``6_final.def``
   * - Abstract and timing
     - ``views``
     - ``views/vbw_top.lef``, ``views/vbw_top_slow.lib``, ``_fast.lib`` and
       ``_typical.lib``

The counter SRAMs' cells are empty in the layout, because the kit's view of
``fakeregfile_32x46`` has no layout, so your layout checks must treat them
as black boxes.

``make views`` writes the abstract and one Liberty view per corner from the
final database and its SPEF, each corner in a session of its own, with the
constraints of ``constraints/LEVEL.views.sdc``. The Liberty views carry the
clock as built, without source latency, as clock tree paths, and are written
without a driving cell, derate or uncertainty, so you add your own as for
any cell and propagate the clock to read the block's insertion delay. The
abstract of the top keeps the obstructions that the writer draws, since its
pins lie on several edges. ``make check_views LEVEL=...`` reads the views
back: the abstract and each Liberty view must have the ports of the database
that they were written from, and the worst setup and hold slack from each
input bus and to each output bus must equal that database's, timed with its
SPEF, within 10 ps at each corner, with the clock ideal at the port and
propagated inside. The input arcs agree exactly. The writer gives each
output one arc with its latest clock-to-output delay, so the views read the
early paths of an output as late as its latest one: on the views of the
top's final of run top-eco-1, 240 ps later than the gates on
``tri_ready`` and 189 ps on ``list_valid`` at SS, and up to 15 ps on the
slice's outputs. Time hold at the block's outputs from its
netlist and SPEF, not from the Liberty views.

The constraints are in the repository, one file per mode. Each reads
``vbw_top.ports.tcl`` for the drivers, loads and derates of the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26

   * - Mode
     - File
     - Clocks
   * - func
     - ``constraints/vbw_top.func.sdc``
     - ``core_clk``
   * - bist
     - ``constraints/vbw_top.bist.sdc``, which reads the functional set
     - ``core_clk``
   * - shift
     - ``constraints/vbw_top.shift.sdc``
     - ``scan_clk0`` to ``scan_clk3``
   * - capture
     - ``constraints/vbw_top.capture.sdc``
     - ``scan_clk0`` to ``scan_clk3``

The timing of the routed block and the sign-off runs are recorded in
``runs/``.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.63 V at the slow corner.
Its supply pins are the straps of its M9 grid, 1.6 um wide on an 8 um pitch,
so that two straps of each net lie under every bump pad.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Item
     - Value
   * - Bump arrays
     - ``VDD`` and ``VSS`` each on a 50 um array, ``VSS`` offset by 25 um in
       both directions
   * - Bump pads
     - 16 um, fed as points on the M9 straps under each pad
   * - Alignment
     - The SRAM column of the east edge midway between a ``VDD`` and a
       ``VSS`` bump column, the arrays centred on the block's height
   * - Bumps over the block
     - 50 ``VDD`` and 40 ``VSS`` on the outline below, fed as 400 and 320
       points (``signoff/vbw_top.bumps.toml``, which ``make pdn
       LEVEL=vbw_top`` writes)
   * - Static drop within the block
     - 2.0% at the top and 0.4% in a slice, at the measured peak power
   * - Counter SRAMs
     - 2 mW each in all, an estimate; the placeholder power of the kit's
       Liberty for the model is left out

The drop limits are the block's part of 3% per rail at 1.25 times the peak
functional power, measured from the bumps. The drop in the package and in
the chip's supply above the bumps is outside this limit.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Item
     - Value
   * - Outline
     - 490.86 x 245.43 um (2:1), derived from the outline of the slice
       (``make floorplan LEVEL=vbw_top``, commit 72b6233)
   * - West edge
     - ``core_clk`` and ``core_rst_n`` on the spine axis, ``tri_valid``,
       ``tri_data`` and ``tri_ready`` on both sides, on M4
   * - East edge
     - ``list_valid``, ``list_data`` and ``list_ready``, each lane's 98
       pins level with its SRAM, on M4
   * - South edge
     - ``test_mode``, ``scan_en`` and the phase clocks at the west corner,
       the chain ports, the BIST ports at the east end, on M5
   * - North edge
     - no pins
   * - Signal layers
     - M1 to M7
   * - Power layers
     - M8 and M9 carry power alone

The block uses every layer up to M9, so no chip-level signal crosses it.
The triangle budget assumes that setup sits beside the west edge. The list
budget leaves the lanes 472 ps to reach the write combiner across the core.
