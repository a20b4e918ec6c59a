Partition placement and clock tree at two ways
==============================================

``make slice-place`` and ``make slice-cts`` after the move to two ways (commit acb2b9f and later flow commits).

The core shrank from 195.6 x 97.7 um to 178.1 x 89.1 um (flow log ``FLW-0010: cells 3448 um2, scan growth 446 um2,
SRAMs 4668 um2``). The western channel is 53.3 um and the eastern one 25.0 um, with 18.5 um of rows above and below
the SRAMs.

=================================== ================ ==================
Figure                              placement        clock tree
=================================== ================ ==================
cells                               25,874           32,247
worst setup slack, SS               -6.5 ps          -1.4 ps
total negative slack, SS            -27.9 ps         -1.4 ps
worst hold slack, SS / FF           not repaired     17.5 / 3.1 ps
insertion delay, SS (flops)         --               256 to 317 ps
skew, SS / FF                       --               69.3 / 45.0 ps
SRAM clock arrival, SS              --               247 to 273 ps
utilization                         54.8%            58.8%
SLVT share                          0.2%             not recorded
=================================== ================ ==================

The insertion delay stays under the partition's 350 ps and the skew under 80 ps at both corners. Slack figures
before routing rest on estimated parasitics and on the SRAM's typical-only view, so they are estimates.
