Placed timing of the RTL
========================

The first placement of the RTL missed setup by 6.6 ns at the slow corner. The
L4 decision, the victim compare against the 32 tracker entries and the lines in
L1 to L3, the retry, and the defer and snoop pushes with their wait bits were
all in one core cycle. Ten placed runs (``make place FLOW_DIR=build/flow_rtl
THREADS=4``, slow corner, placement parasitics, ideal clocks, 5% derates) moved
work between stages without moving any edge at the ports. Every run kept all
twelve bench runs passing.

======  ==================================================  =========  ==========
run     change                                              WNS (ns)   TNS (ns)
======  ==================================================  =========  ==========
it0     RTL of commit 3f2b81d                               -6.637     -9187.9
it1     queue slots and tracker fields written early,       -1.376     -313.6
        only valid bits late; fill way and victim a cycle
        ahead; error counts registered
it3     both set views registered and selected at the       -1.416     -82.6
        start of L4; queue pushes added to the pointers
        a cycle later
it4     forward select and issue line duplicated (kept      -0.591     -27.2
        apart); entry count by carry-save reduction
it5     third forward-select copy for the victim line;      -0.479     -4.0
        retry as the last select of the valid bits
it8     set half of the victim compare a cycle ahead;       -0.754     -26.7
        pushes confirmed by the registered outcome
it9     reset term out of the next-cycle way enables        -1.547     -83.4
======  ==================================================  =========  ==========

From it5 on the same chain binds in every run::

    victim tag register -> 32-entry tracker compare -> retry -> tracker valid bits

It moves by up to 0.8 ns between runs together with a changing set of
unrelated paths. The placement stages size no cell for timing, so a weak gate
or register left on a 0.1 to 0.2 pF net costs about 1 ns wherever it lands
(in it9 an inv_1, a nor4_1 and a nand3b_1 each drove about 0.1 pF). From it7
on, the constraints also changed: the bus clocks arrive at the middle of their
range and the rest of the range is uncertainty between them and core_clk, so
it7 to it9 are not directly comparable with it0 to it6.

The target of -0.42 ns (5% of the period) was not reached by the RTL alone:
best -0.479 ns. The RTL of commit 536d7db carries the it9 changes. Its cost is
about 1,700 cells (31,551 without abc buffers against 29,838 for it0), from the
duplicated views, compares and registers.

Not done here: setup repair in the placement stages, hold, and any corner but
the slow one.
