slice-route-3: second ECO pass and sign-off of the slice
========================================================

The slice's last whole run (slice-route-2) missed one limit: 20 scan enable
pins in lane 13 at up to 0.342 ns against the 0.32 ns slew limit, on a net
driven by ``wire2981`` (``BUFx16f``), a buffer that the ECO itself had
inserted. The ECO times its new nets by estimate, so it had not seen the
routed wire of that net. The flow's own extraction of the final database
reads the same 0.342 ns as the sign-off (``report_check_types -max_slew``
at the fast corner on ``6_final.spef``).

The ECO now runs twice. The first pass reads the extraction of the routed
database as before (``5_eco``). The second pass (``5_eco_2``) reads the
extraction of the first pass's result, so that it times the first pass's new
wires as routed, and repairs what they left. Nothing upstream of the first
pass was rebuilt: the stages from synthesis to ``5_eco`` were taken as they
were, since a fresh synthesis of the current RTL maps the same registers
(the assertion-only change adds no cell; the two netlists differ only in
how the combinational cells were mapped).

::

   ECO: timing before repair
   worst slack max 16.06
   worst slack min 6.95
   ECO: 20 pins over their slew limit
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   ECO: 5 cells are new or changed; took the wires off 8 nets, and 11 nets go to the router
   ECO: detailed route left 0 violations

``signoff run signoff/vbw_slice.toml --record`` then read:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   SIGNOFF PASS vbw_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

(A first run before the pending row for the slew was taken out failed only
on that row: the command fails a pending row that nothing fails under.)

==========================  ===============  ===============
Figure                      slice-route-2    slice-route-3
==========================  ===============  ===============
Verdict                     OPEN             PASS
Pins over the slew limit    20               0
Setup, worst (ps)           +3.7             +0.04
Hold, worst (ps)            +6.9             +6.9
Static IR drop              0.31%            0.31%
Power (mW)                  3.33             3.33
Cell area (um2)             5,123            5,124
Utilization                 59.1%            59.1%
Clock skew, port skew (ps)  81, 46           81, 46
==========================  ===============  ===============

The setup slack is now 0.04 ps at SS in the functional mode, with no
margin left. The ECO's own timer reads 16 ps on the same database, so its
25 ps setup margin was not enough to hold a margin at sign-off here. The
layout_figures script still fails the slice's utilization (59.1% against
54%), which stays pending as before.
