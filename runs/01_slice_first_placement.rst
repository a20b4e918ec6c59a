Partition, first placement at four ways
=======================================

Run of ``make slice-place`` at commit 7b0ca12 (four tracker ways), SS corner, scan flops and clock gates in,
estimated parasitics, 5% derates, 30 ps setup uncertainty.

The first synthesis used Yosys's default delay mapping. It left the 64-bit priority encoder that picks a free
writeback buffer entry as a chain of 31 gates, and placed timing showed it::

    slack (VIOLATED)                -286 ps   u_writeback free entry select -> decision register

We put two rounds of ABC restructuring (``&st &syn2 &if -g -K 6 &synch2 &nf``) ahead of the mapping in
flow/synth.tcl. The encoder became a tree, for 24% more cells and 5% more area.

================================ ================ ================
Figure                           default mapping  restructured
================================ ================ ================
cells after synthesis            29,715           36,372
worst setup slack at placement   -286 ps          -3.0 ps
total negative slack             not recorded     -11.5 ps
core                             --               195.6 x 97.7 um
utilization                      --               55.1%
================================ ================ ================

The cell count was 1.65 times the planned 22,000, which led to the choice of two ways (see 02_tracker_ways.rst).
Hold was not repaired in this run.
