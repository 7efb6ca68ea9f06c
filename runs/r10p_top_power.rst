R10p: the top's power and static drop on r10, with the limits that count the lanes with their own runs
========================================================================================================

The specification's limits for the top changed: ``power.macro_mw`` now names only ``fakeram_256x128``, the
top's template banks, and the lanes count with the power of their own runs. Copied into signoff/, they let
``signoff run signoff/fernbird_dpr.toml --only power,ir`` run on r10's routed top (commit f0a89b8, its
database and views unchanged). The lane is r08's.

::

  FAIL  power        5 of 6 items passed, 488 s
          fail pending/*: nothing fails under the pending row fernbird_dpr:power: remove the row
          note: each dpr_lane counts with the 31.08 mW of its own run
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  OPEN  ir           0 of 2 items passed, 1144 s
          fail drop/VDD: 2.6125 % (at most 2), 16.5 mV at u_tmpl.u_bank0.u_ram (9.44, 165.024)
          fail drop/VSS: 3.0419 % (at most 2), 19.2 mV at u_tmpl.u_bank2.u_ram (9.44, 44.064)
          note: static, with ideal supplies: VDD at the 156 points of power.sources; VSS at the 78 points of power.sources
  figures: power_mw=168.98

The power check passes; its only failing item was the pending row, which is removed. Power and drop rest on
the typical-only SRAM views and are estimates.

The drop map
------------

The largest drop in each 50 um square of the die, from the check's voltage files (mV; x from the west
edge across, y from the south edge down the rows):

::

  VDD   x:   0    50   100   150   200   250   300   350   400   450   500   550   600
  y 200    9.6   8.9   6.0   5.2   3.1   4.0   4.5   4.3   5.5   4.2   3.1   6.0   6.8
  y 150   16.5   9.0   6.8   5.9   4.1   4.6   4.8   4.1   6.0   4.3   4.0   6.2   6.6
  y 100   13.7   8.7  11.9     -     -  12.2     -     -  12.5     -     -  13.3     -
  y  50   11.9   6.9     -     -     -     -     -     -     -     -     -     -     -
  y   0   14.7   7.0   5.0   5.3   4.3   6.0   4.6   3.6   4.4   4.4   4.3   5.6   4.2

  VSS   x:   0    50   100   150   200   250   300   350   400   450   500   550   600
  y 200    7.9   7.4   5.5   4.6   4.3   5.5   4.9   3.5   4.5   4.7   4.8   5.6   4.5
  y 150   16.4   8.8   6.6   5.6   4.6   6.2   5.2   4.3   4.8   5.7   4.6   6.0   4.5
  y 100   14.9   9.5  11.5     -     -  11.8     -     -  12.5     -     -  12.9     -
  y  50   14.6   9.7     -     -     -     -     -     -     -     -     -     -     -
  y   0   19.2  11.0   6.2   5.8   4.2   3.8   4.2   3.9   5.2   4.4   3.0   5.3   5.7

(- : no top cell in that square; the lanes are judged in their own runs.)

The drop is worst in the west column (x below 50 um), which holds the four template banks and the register
port and lies west of the bump map's first column (x = 30.5 um, 13 x 4 bumps centred on the die), and second in
the 10.8 um channels between the lanes (x = 210, 356, 503 um, 12 to 13 mV at mid-height), which take their
current along M7 and M8 from bumps up to 24 um away. The rest of the strips stays under 7 mV. The grid's M8 and
M9 straps were 1.6 um a 12 um pitch, about 13% of each layer a rail, at the 0.401 ohm a square that sign-off
gives M7 to M9.

What changes for the next run (flow/fernbird_dpr/pdn.tcl, flow/fernbird_dpr/bumps.tcl):

- the bump map takes as many bumps at the 48 um pitch as fit with their 16 um pads inside the outline, 14 x 5,
  so that a column sits over the west column and rows along both strips;
- M8 and M9 take the rules' widest straps (2.0 um) at their long-edge spacing (1.0 um), a pair every 6 um,
  about a third of each layer a rail, since neither carries signals.

The summed drop across the levels (scripts/ir_drop.py) is formed once the top passes.
