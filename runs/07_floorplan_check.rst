=======================
Run 07: floorplan check
=======================

The floorplan check (``flow/check_floorplan.py``) was run on the placed
designs of run 06 and on two copies with one fault each, to see it fail.

==============================================  ==========  =================================
Input                                           Exit code   Failed items
==============================================  ==========  =================================
bma_port, run 06                                0           none
bma_top, run 06                                 0           none
bma_top, buffer 1 of port 0 turned MX           1           macro_orientation, macro_places
bma_port, ch_data[40] moved to the pin of 300   1           channelizer_order
==============================================  ==========  =================================

::

   FAIL macro_orientation: 38 macros, wrong orientation: gen_port[0].gen_buffer[1].u_buffer.u_ram
   FAIL macro_places: macros off their plan: gen_port[0].gen_buffer[1].u_buffer.u_ram
   check_floorplan bma_top: 2 failed

   FAIL channelizer_order: subcarriers out of span or order: [1]
   check_floorplan bma_port: 1 failed

The faulty copies were made by editing the placed DEF in the build folder.
A missing DEF, LEF or chain record is itself a failure of the check.
