top-route-18: the slice clock pins' slew, and the leaf chains of the slice trunks
==================================================================================

A ``make signoff`` from a clean checkout of commit 857b93c failed the top's
electrical check on two pins that no pending row covers: the clock pins of
slices 2 and 3, ``slice[2].u_slice/core_clk`` at 429.6 ps and
``slice[3].u_slice/core_clk`` at 420.2 ps of slew at SS against the 320 ps
limit (419.1 and 409.6 ps at TT, 416.2 and 406.6 ps at FF, and the same in
the other modes). On top-eco-1's final the same pins of slices 6 and 7 read
235.5 and 221.4 ps and the others 70 to 92 ps.

The build folder was empty, so both levels were built again from an empty
folder in this run.

Slice
-----

``make gds views LEVEL=vbw_slice`` ran from an empty folder to the slice's
views. Its sign-off did not run in this run.

Top at commit 857b93c's flow (build folder ``vbw_top``)
-------------------------------------------------------

``make place`` and ``make cts LEVEL=vbw_top`` ran from the empty folder
with the flow of commit 857b93c. After the change below, the stages up to
the tree were marked made (``make -t``) so that this folder kept its tree,
and ``make global_route`` ran at four threads and the detailed route and
extraction at five; none of them reads what the change altered. This
folder keeps the parent's slice trunk: one ``BUFx12`` at the midpoint of
each pair's two clock pins, on the slices' edge of the 10 um spine, drives
one net 92 um long to both pins.

- The global route's guides of that net of slices 6 and 7
  (``slice_clock_trunk_3_4_clock``) spanned 221.7 um, and those of the
  trunk net ahead of it (``slice_clock_trunk_3_3_clock``, 68 um of line)
  234.3 um; the guides of slices 2 and 3's net spanned 136.8 um.
- The detailed route ended with 0 violations (6,507 s at five threads,
  beside another route).
- On the route's extraction at SS in the functional mode (a diagnostic
  session outside make, the database and SPEF of ``5_route``), the slices'
  clock pins read 70.8 to 151.0 ps: slices 2 and 3 92.8 and 100.5 ps,
  slices 6 and 7 105.3 and 151.0 ps, with the trunk buffer ahead of
  slices 6 and 7 at 139.8 ps on its input. None was over the limit at this
  stage; the ECO passes did not run on this folder, so where the final of
  commit 857b93c's clean checkout gained the rest of its slew was not
  seen.

Top with the leaf chains (commit 78ab929, build folder ``vbw_top_fix``)
-----------------------------------------------------------------------

The slice trunk now ends on the spine's axis at the midpoint, and each
slice's clock pin has a chain of its own from there, a ``BUFx12`` every
30 um and the last beside the pin. Synthesis, floorplan, grid and
placement are those of the folder above (copied, and marked made); the
tree stage and the global route ran at the Makefile's eight threads.

- Tree stage (736 s): the last leaf buffers stood 2.3 to 2.8 um from their
  pins, and the eight slice pins read 20.2 to 20.5 ps of slew on the
  placement's estimate. The levelling then took four rounds (8 delay
  buffers in the last, towards 779.8 ps). Timing after its repair, on the
  placement's estimate: -26.93 ps setup, -1.51 ps hold.
- Global route (825 s after its steps session of 536 s): -67.91 ps setup,
  -40.87 ps hold, TNS -12,313.03 ps after its repair and the whole route
  again. The guides of the leaf nets to the pins spanned 6.3 to 7.4 um, of
  the leaf nets from the split point 27.4 to 68.4 um, and of the trunk nets
  ahead of the split up to 213.2 um (``slice_clock_trunk_1_4_clock``, about
  72 um of line).
- The detailed route at twelve threads was stopped by the kernel for lack
  of memory after 406 s (24.9 GB resident), while the other folder's route
  ran beside it. It was not started again in this run.

Not done
--------

No top built with the leaf chains has been routed, taken through the ECO
passes or signed off, so the change is not yet shown to remove the two
pins over the limit. The trunk nets ahead of the split point still run
round the crowded spine near the slices' third column (213.2 um of guide
for about 72 um of line), as they did before the change; their inputs were
within the limit on the earlier finals, but nothing bounds them.
