=============================
Run 01 and 02: partition size
=============================

The first synthesis of ``bma_port`` at the RTL default CORR_LEN = 16 gave
148,275 cells, 45,152 flops and 22,382 um2 (synthesis at medium effort, SS
Liberty with LVT first, registers kept by name). That is over the
specification's ceiling of 136,000 cells and 2.2 times the planned 68,000.
Trials at 6, 8 and 10 on the same RTL gave 116,620, 123,443 and 130,039
cells, so about 100,000 cells did not depend on the correlation length.

::

   Note: [FLOW-040] 148275 cells, 45152 of them registers, area 22382.1;
   the clock of 709 ps is missed by 31 ps, at clk_core

The partition RTL was reworked during the same hour. Run 02 repeated the
trials on the RTL of 22:02 UTC and gave the counts in the following table.

==========  ==========  ==========  ========
CORR_LEN    Run 01      Run 02      Flops 02
==========  ==========  ==========  ========
16          148,275     111,129     37,484
14                      104,626     34,636
12                      99,393      31,788
10          130,039     91,734      28,940
8           123,443     84,349      26,092
6           116,620     78,149      23,244
==========  ==========  ==========  ========

Every value is above 68,000 cells, and the nearest is CORR_LEN = 6, which
sets the partition. Each step of 2 in CORR_LEN costs 5,200 to 7,700
cells. SLVT stayed between 6.4% and 9.2% of the cells in every trial,
against the limit of 35%.

The default in ``rtl/port/bma_port.sv`` was still 16 at the time of these
runs, so later runs pass CORR_LEN = 6 on the make command line. The outline
derived from run 02 is given in the floorplan document, section 1.2. The
partition RTL grew to 81,220 cells at CORR_LEN = 6 by run 05, which the
utilization band of the floorplan check still holds.
