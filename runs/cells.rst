Cell counts of the first synthesis
==================================

The plan put a partition at about 68,000 cells and the top's own logic at
about 26,000. The first synthesis of the full design at L = 4 gave 113,126
cells and 28,699 flops in the partition, and 40,479 cells and 11,978 flops in
the top's own logic. The partition was over the sign-off command's capacity of
about 110,000 cells, so the contrast sums were merged into one shared set of 30
(about 7,700 cells less) and the motion banks' checking copy was taken out of
synthesis. The synthesis of run 04 gives 103,100 cells (25,108 flops) in the
partition and 39,958 in the top. L stays at 4, the only value with 11 macros a
partition. Nothing was padded or cut, and the planned sizes are taken as
corrected to these counts.

Partition, first synthesis (cells):

=============================  ========  ==========================================
Unit                           Cells     Note
=============================  ========  ==========================================
merge lanes (4)                39,000    blend (2 a lane), fetch, queues
motion banks (8)               21,700    480 flag flops and their muxes a bank
aligner                        11,300    lane buffers of 128-bit words
contrast                       11,100    per-lane sums, since shared
output FIFO                    6,800     32 beats of 64 bits
receive side                   8,900     FIFO, capture, Gray drop counters
event queues (8)               3,200
dispatch, band, status, config 6,000
=============================  ========  ==========================================

Top's own logic, first synthesis: the four AXI output FIFOs take about 15,500
cells and the estimator sum queues about 10,000.
