Run 04: setup repair on the legal placement
===========================================

In run 01 every failing partition path started at one counter bit of merge
lane 1's input FIFO, and only lane 1 failed. The paths have 4 to 12 logic
levels, well within the 16 that the RTL is built for, but lane 1's logic was
spread over 130 um of height and the worst path went up and down it twice:

::

   -69.3  u_merge_array.g_lane[1].u_lane.u_in_fifo.count[1] -> reserved[3]      9 levels, 3 buffers
   -65.1  u_merge_array.g_lane[1].u_lane.u_in_fifo.count[1] -> r1_excess[0][4]  12 levels, 3 buffers
          cells at y = 182, 190, 235, 137, 190, 232 um; two inverters of 8 and 17 loads

   lane   cells   y span (10th to 90th percentile)
   0      9196    133 to 245 um
   1      8956     84 to 210 um

The placer sizes and buffers only while it spreads, before legalization and
before the chains are stitched. We added one ``repair_timing -setup`` after
legalization, then legalized again. It took 6 s and 31 um2.

==================  ===========  ===========
Partition, place    Run 01       Run 04
==================  ===========  ===========
WNS                 -69.3 ps     28.6 ps
TNS                 -2167.3 ps   0
Failing ends        81           0
Area                24,544 um2   24,575 um2
LVT / RVT / SLVT    --           32.9 / 62.8 / 4.3 %
==================  ===========  ===========

The same step took the top from 63.2 to 51.8 ps at run 04, within the spread of
one placement to the next. The floorplan check then failed on one chain,
since the repair had put a ``CKINVDCx20`` pair on ``scan_in[8]`` and the check
followed only BUF and INV cells. It now follows the clock inverters too.
