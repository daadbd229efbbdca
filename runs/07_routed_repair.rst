Run 07: repair on the routed top
================================

The top routed in run 08 without violations but missed setup by 5.5 ps at two
ends, on the AXI ``tready`` inputs, where 330 ps of the period stand outside:

::

   -5.5 ps  axis2_tready -> u_axis2.u_fifo.read_ptr[0]   3 levels, 7 buffers
   -0.2 ps  axis2_tready -> u_axis2.u_fifo.count[2]      5 levels, 6 buffers

The routing stage now reads the extracted wires, repairs setup and hold once as
an ECO between ``global_route -start_incremental`` and ``-end_incremental``,
routes the changed nets again and extracts once more. It adds under a minute a
level. On the partition it gave the same figures as the layout tool's own
routed repair (run 09), and on the top 8.8 ps more setup.

====================  =========  =========  =========
Routed (ps)           Run 08     Run 09     Run 10
====================  =========  =========  =========
Top setup             -5.5       2.8        11.6
Top hold              6.7        10.1       10.0
Partition setup       7.1        7.1        7.1
Partition hold        0.9        10.0       10.0
Router violations     0          0          0
====================  =========  =========  =========

Run 10's worst paths after routing:

::

   partition   7.1  rx_data[5] -> u_rx_port.u_capture.capture_fall[5]   10 hold buffers
              16.7  u_merge_array.g_lane[3].u_lane.r1_gain[0][2] -> g_pixel[0].u_blend.s2_gain_part[0][15]   14 levels
   top        11.6  u_axis2.u_fifo.read_ptr[0] -> u_axis2.tdata[40]   6 levels
              13.1  axis1_tready -> u_axis1.u_fifo.count[1]

Sign-off's own checks of the routed layouts are in record 08.
