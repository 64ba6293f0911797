top-cts-1: clock trees of the top
=================================

The top's clock runs from ``core_clk`` (or a phase clock in test mode)
through four muxes, one for each phase group, to the group's registers, its
two slices and its share of the counter SRAMs. Three trees were built on the
placed top with the slice views of the slice's clock tree database, each
judged before repair at SS with estimated wires.

The first tree was left to the tree builder, which balanced the slices' pins
by the insertion delay in their views. It inserted 358 delay buffers, put the
top's registers of group 2 at up to 1.48 ns against 0.78 ns at that group's
slice pins, and read hold -288 ps and setup -316 ps.

The second tree clocked each pair of slices from its mux by a buffer of its
own and delayed the group's registers alone. Within a group the registers and
the slices' registers then agreed to 43 to 67 ps, but the groups did not: the
binning and the steering cross groups in every cycle, and group 0's registers
sat at 512 ps against group 1's at 865 ps (hold -158 ps).

::

   CTS: group 0 tree registers at 710.4 ps before leveling
   CTS: group 1 tree registers at 776.4 ps before leveling
   CTS: leveling round 4 added 8 delay buffers toward 831.3 ps
   CTS: group 0 slice registers at 845.0 ps after 15 delay buffers
   CTS: group 1 tree registers at 820.6 ps after 9 delay buffers

The third tree levels all eight branches, each group's registers and its
slices' registers (pin arrival plus the view's mean insertion delay of
292 ps), to the latest mean in rounds of delay buffers at the muxes, and
buffers the long runs from the spine every 60 um. The means came within
25 ps (820 to 845 ps), but the spread inside each group stayed wide: 5% of the
registers before 734 ps and 5% after 898 ps, since the long leaf wires from
the spine to the columns and the gated branches are balanced only coarsely.
After repair the top read -7.5 ps setup and -60.8 ps hold at FF, on a scan
input behind a clock gate (hold repair stopped with RSZ-0064).

===============================  ============  ============  ============
Figure                           first tree    second tree   third tree
===============================  ============  ============  ============
Setup before repair (ps)         -316          -104          -95
Hold before repair (ps)          -288          -196          -141
Latest group mean (ps)           about 1,300   865           845
Setup after repair (ps)          not run       not run       -7.5
Hold after repair (ps)           not run       not run       -60.8
===============================  ============  ============  ============

The insertion of about 830 ps is long for a 943 ps clock, and the spread
inside the groups will show in the sign-off's port skew. A tree that starts
each group's trunk nearer the middle of its sinks, or one trunk for all four
groups ahead of the muxes, is the next step; neither was tried here.
