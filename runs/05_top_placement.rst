Top level placement
===================

``make top-place`` with the four partitions from the abstract of the placed partition (LEF and Liberty written
one corner per session), at the commit that moved to 48 table rows.

The floorplan script derived the outline from the abstract (flow log ``FLW-0051``)::

    partition 180.252 x 91.260 um, channels 11.988 um, band 59.40 um (57.42 needed), die 759.564 x 156.060 um
    home pins 365 over 35.0 um, SRAMs at x = 343.494 and 399.330 um, 16.32 um of band above them

=================================== ==================
Figure                              placement
=================================== ==================
top cells (own logic)               28,850
worst setup slack, SS               -34.7 ps
total negative slack, SS            -37.4 ps
scan chains                         20 (16 in the partitions, 4 in the top, one on axi_clk)
decision register to home port      479 ps of slack
=================================== ==================

The timing uses the partition's Liberty view from its placed database, which is an estimate of the routed block.
Four reset synchroniser flops have no scan twin (no ASAP7 scan flop has an asynchronous reset) and stay off the
chains.
