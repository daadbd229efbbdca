Cell counts of the first synthesis
==================================

The plan put a partition at 68,000 cells and the top's own logic at 26,000.
Synthesis of the RTL at commit f972fc2 (the synthesis of run 10) gives
103,089 standard cells and 25,114 flops in the partition, and 39,960 standard
cells and 11,814 flops in the top's own logic. That is 52% and 54% over the
plan, and 452,316 standard cells for the whole design with its four
partitions. The flop counts match the 25,000 and 12,000 that the chain plan
was sized for. The counts below are those of the synthesis report by module
(``build/LEVEL/synth/cells_by_module.rpt``), summed over each unit's
submodules, and add up to the totals. The SRAMs (11 a partition, 4 at the top)
and the partitions at the top are not counted as cells.

Partition (``hdrf_quad``):

===============================  ========  =======  =================================
Unit                             Cells     Flops    Of which
===============================  ========  =======  =================================
merge array                      48,780    11,558   4 merge lanes 35,515, output
                                                    packer 7,605, contrast 4,211,
                                                    thresholds 967, own 482
event router                     28,635    6,346    8 motion banks 24,568, 8 event
                                                    queues 3,212, own 855
aligner                          10,052    3,287
receive side (``u_rx_port``)     8,753     2,453    FIFO 4,324, 3 drop counters
                                                    4,135, capture 204, reset
                                                    control and synchronizers 90
dispatch                         2,526     574
status                           1,661     364
band control                     1,529     269
configuration                    567       256
partition's own                  586       7
**total**                        103,089   25,114
===============================  ========  =======  =================================

Top's own logic (``hdrf_top``):

===============================  ========  =======
Unit                             Cells     Flops
===============================  ========  =======
estimators (4)                   19,124    5,752
AXI outputs (4)                  16,820    4,816
register link (``u_core_link``)  1,350     440
core control                     1,107     560
AHB-Lite registers               768       239
reset synchronizer               5         2
top's own                        786       5
**total**                        39,960    11,814
===============================  ========  =======

The merge lanes and the motion banks are most of the partition's excess. Each
motion bank keeps the ``live`` and ``gen`` flags of its 240 words in 480 flops
beside its SRAM (672 flops a bank in all), and each merge lane has about 2,000
flops of pipeline. No cell
was padded or taken out to reach these figures.
