=====================================
r07: global route of r06, congestion
=====================================

Global routing of r06 (M2 to M7, adjustments 0.45 on M2, 0.30 on M3, 0.20 on M4 and M5, 0.15 on M6
and M7) did not converge. After 50 extra iterations the router began dropping the clock nets'
non-default rules one at a time and started its iterations again, so we stopped it after an hour.

A global route of the same database with ``-allow_congestion`` and no extra iterations gave::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2        297132   168236   56.62%     19 /  2 / 16271
  M3        518196   290555   56.07%      1 / 13 / 12031
  M4        430911   170522   39.57%     13 /  1 /  7946
  M5        450298   152188   33.80%      1 /  7 /  5607
  M6        351613    70572   20.07%      9 /  1 /  6423
  M7        356244    73413   20.61%      1 /  6 /  3023
  Total    2404394   925486   38.49%     44 / 30 / 51301

Binning the 9,289 congestion markers by position shows where the demand is. Nearly all lie between
y = 140 and 200 um, across the whole width of the column::

  y (um)   markers
  120-140        4
  140-160     3553
  160-180     4725
  180-200     1007

That band holds the operand muxes and operand registers of both lanes, where every chain stage
meets every operand. The placement picture shows the same thing from the other side: the control
band at the top of the column is nearly empty. Placement ran at a target density of 0.62 on a core
sized for 48%, so the placer packed the execution band tightly and left the rest.

The r02 placement (hierarchical netlist, 16% more cell area and so a larger core, same density)
routed globally with no overflow in five minutes, which fits this reading.

The next run lowers the placement density to 0.52, close to the starting utilization, so the cells
spread over the whole column, and keeps the routing settings.
