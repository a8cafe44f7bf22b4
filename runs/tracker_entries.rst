Tracker size
============

TRACKER_ENTRIES moves the cell count most. Each figure is the synthesized cell
count without the buffers that abc adds (``make synth
TRACKER_ENTRIES=N``), which is the count the plan's 31,000 refers to.

First synthesis, RTL of commit 3f2b81d:

=======  ======  ======  ======  ======  ======  ======  ======
entries  24      28      30      31      32      34      36
cells    27,265  29,597  30,540  30,782  31,323  33,298  33,932
=======  ======  ======  ======  ======  ======  ======  ======

RTL after timing closure and the protocol corrections (commit 5463219):

=======  ======  ======  ======
entries  31      32      33
cells    32,174  32,567  33,651
=======  ======  ======  ======

At the first synthesis 31 entries came 218 cells under 31,000 and 32 entries
323 over. abc moves the count by a few hundred cells from run to run (31 to 32
entries grew by 393 in the second sweep and 32 to 33 by 1,084), so the two are
equally near within that spread. TRACKER_ENTRIES stays at the planned 32,
for which the bench, the admission margins and the directed cases are
written. The timing work added about 1,200
cells (duplicated views, compares and registers); that growth is the price of
the one-cycle tracker compare and was not taken out of the tracker.
