Tracker ways from the synthesis counts
======================================

The flow's synthesis script (flow/synth.tcl, commit acb2b9f) was run on ``link_slice`` with ``WAYS`` set to 2, 3
and 4 through read_slang's parameter override, SRAMs as black boxes.

====== ============ =============== ====================
WAYS   cells        cell area um2   lines a link
====== ============ =============== ====================
2      24,933       3,332           128
3      31,167       4,148           192
4      36,386       4,914           256
====== ============ =============== ====================

The plan is 22,000 cells a partition, so we set ``WAYS`` to 2, the nearest. The bench then found the design's
way count from its behaviour (two) and drained a full tracker of 128 lines in 78 cycles. At two ways the queue holds
the lines of four full slices, so the third-failure wait of the plan no longer happens. Not checked: timing at three
ways.
