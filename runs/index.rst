====
Runs
====

Every run that decided something is listed here, failed ones too. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV derates, the SRAM derates, 35 ps setup uncertainty, scan flops and
clock gates in. Hold is at the fast corner. Slack before the clock tree is with ideal clocks.
Area is standard-cell area without the SRAMs (4 x 702.2 um2).

.. csv-table::
   :file: runs.csv
   :header-rows: 1
