top-sram-power: the counter SRAMs counted at 2 mW each on top-route-17's final
===============================================================================

The top's power and static IR again on the final database of top-route-17,
functional and in shift, with each counter SRAM counted at the 2 mW that the
requirements set, in place of the 7.83 mW that sign-off had counted. No
layout changed.

Change
------

The kit's Liberty of ``fakeregfile_32x46`` states 1.345 pJ on each edge of
``rclk`` and ``wclk`` at any slew and 128.9 uW of leakage, placeholder
figures of a generated model: 5.83 mW at 1.06 GHz. Sign-off adds the
locked ``power.macro_mw`` of 2.0 mW to an instance's Liberty power, so each
SRAM counted 7.83 mW. Make now writes a copy of that Liberty without its
power groups and leakage (``build/macro_views/fakeregfile_32x46.lib``, by
``scripts/liberty_without_power.py``), which every session of the top and
the top's sign-off read (``lib`` of the SRAM's ``[[macro]]`` entry). Its
pins, bus types and 13 timing groups are those of the kit's file. The shift
IR script and the flow's placement IR study give each SRAM the top's
``ram_power_mw`` of 2.0 mW, and stop if the SRAM's view carries power of
its own. ``make test-sram-view`` checks the written view, and
``make test-sram-view-fails`` that the script refuses a file whose groups do
not close; the view check fails on the kit's own file.

Two synthesis runs of the top with identical inputs gave netlists that
differ in the names of 5,306 lines among the eight banks, with the same
count of every cell; a run with the view without power differs from
top-route-17's netlist in the same way. The flow's stages read no power,
so the top's databases of top-route-17 were kept (``make -t``).

Functional power and IR
-----------------------

``signoff run signoff/vbw_top.toml -D top_build=build/vbw_top_r17 --only
parasitics,slack,power,ir -j 8 --out build/signoff/top_r17_power``, the
study folder holding top-route-17's build::

  PASS  parasitics   3 of 3 items passed, 317 s
  OPEN  slack        65 of 72 items passed, 319 s
  PASS  power        3 of 3 items passed, 368 s
  FAIL  ir           2 of 3 items passed, 714 s
        fail pending/*: nothing fails under the pending row vbw_top:ir: remove the row

  power   total 58.39 mW on the run test=workload, mode func, corner TT,
          from 5918.41 to 6580.15 ns of the run (the peak phase)
  drop/VDD  1.2801 % (at most 2), 8.96 mV at ram_clock_buffer_2 (481.734, 24.03)
  drop/VSS  0.98786 % (at most 2), 6.92 mV at u_binning/g_bank[0].u_bank.u_ram.u_ram (487.258, 16.176)

The power check's instance table (``power/instances.tsv``) gives each SRAM
0 internal and 0 leakage power, and 1.3 to 3.9 uW of switching power, that
of the nets that its outputs drive::

  instance                                  internal  switching  leakage
  u_binning/g_bank[0].u_bank.u_ram.u_ram    0         3.05 uW    0
  u_binning/g_bank[1].u_bank.u_ram.u_ram    0         2.10 uW    0
  u_binning/g_bank[2].u_bank.u_ram.u_ram    0         1.69 uW    0
  u_binning/g_bank[3].u_bank.u_ram.u_ram    0         1.33 uW    0
  u_binning/g_bank[4].u_bank.u_ram.u_ram    0         1.74 uW    0
  u_binning/g_bank[5].u_bank.u_ram.u_ram    0         1.33 uW    0
  u_binning/g_bank[6].u_bank.u_ram.u_ram    0         1.76 uW    0
  u_binning/g_bank[7].u_bank.u_ram.u_ram    0         3.94 uW    0

so each counts 2.0 mW with ``power.macro_mw``: the check's macro power of
39.98 mW is the eight slices' 2.995 mW each from their own run, 16.0 mW in
the SRAMs and 17 uW on the SRAMs' output nets. The IR check failed before
this change: on top-route-16's routed database it read 2.27% VDD and 3.51%
VSS at 104.8 mW, 62.6 mW of it in the SRAMs. It now fails only on the
pending row ``vbw_top:ir``, which was removed. The slack check read the
same figures as the timing run on this final before the change (-27.24 ps
setup on ``tri_ready``, -38.42 ps hold at FF), so the view without power
times the SRAM as the kit's file does.

Shift IR
--------

``make scan_shift_vcd_top SCAN_TOP_DB=build/vbw_top_r17_final/6_final.odb``
(a copy of top-route-17's final) wrote the shift VCD: SCAN_SIM PASS in
471 s. ``make shift_ir LEVEL=vbw_top
SHIFT_ODB_vbw_top=build/vbw_top_r17_final/6_final.odb
SHIFT_SPEF_vbw_top=build/signoff/top_r17_power/parasitics/TT.spef`` ran
the slice first, then the top, both on sign-off's extracted parasitics::

  vbw_slice: power in shift 10.103 mW
  VDD worst drop 0.91 mV, 0.144% of 0.63 V, within the limit of 0.5%
  VSS worst drop 1.00 mV, 0.159% of 0.63 V, within the limit of 0.5%
  SHIFT_IR PASS

  vbw_top: each slice 10.103 mW from its shift run, each SRAM 2.000 mW
  power in shift 117.542 mW, of which 96.827 mW in hardened blocks and SRAMs
  VDD worst drop 5.70 mV, 0.904% of 0.63 V, within the limit of 2.5%, at wire11895 (249.48, 1.35)
  VSS worst drop 6.17 mV, 0.979% of 0.63 V, within the limit of 2.5%, at broadcast_repeater_120911800 (220.131, 127.98)
  SHIFT_IR PASS

The top-route-11 figure, 0.917% VDD and 0.663% VSS at 111.6 mW, counted the
SRAMs at their Liberty power at the shift clock, and the script's default
then read wires estimated from placement.

Not run
-------

The whole sign-off of the top on this final.
