Flow checks on bad inputs
=========================

Each check that the flow adds was run once on a copy of the scripts with one
fault planted, from the same synthesized netlist, to show that it stops the
run. Every run below exited with status 1.

=====================================  ================================================================================
planted fault                          the run's own line
=====================================  ================================================================================
mem_cpl_* renamed in memory.sdc        ``[ERROR FLW-0001] constraints/func.sdc: [WARNING STA-0366] port 'mem_cpl_data*' not found.``
err_uncorrectable output delay gone    ``[ERROR FLW-0002] check_setup found unconstrained or unclocked logic``
way 6 placed R90                       ``[ERROR FLW-0017] g_way\[6\].u_sram.u_macro is turned R90``
pseudo-LRU SRAM placed on way 5        ``[ERROR MPL-0041] Couldn't place u_plru_sram.u_macro. Found overlap with other macros``
VSS! left out of the supply rules      ``[ERROR FLW-0003] 9 supply pins are unconnected, first g_way\[0\].u_sram.u_macro/VSS!``
=====================================  ================================================================================

The missing output delay was reported by ``check_setup`` first, as
``Warning: There is 1 unconstrained endpoint.`` with err_uncorrectable below
it. The overlap is refused by ``place_macro`` before the flow's own test of
overlaps is reached. The floorplan check script was also given the placed DEF
with the pseudo-LRU SRAM turned to E, which ``make check-floorplan-fails``
repeats::

    FAIL  u_plru_sram.u_macro orientation E, one of N, FS, FN and S

The script has also caught a real fault. On a later state of the RTL,
``repair_design`` in global placement sized two scan flops up, and the check
of the placed design failed::

    FAIL  5797 flops, all sg13g2_sdfrbpq_1 (2 not, first g_way\[0\].u_sram.bist_write_data\[24\]$_DFF_P_)

The placed DEF held 5,795 sg13g2_sdfrbpq_1 and 2 sg13g2_sdfrbpq_2. The flow's
list of cells that repair may not use now holds every other flop, so a flop
with a heavy load is buffered instead.

The flow does not stitch the chains yet. To exercise the script's chain
tracing, a copy of the placed database was stitched into eight chains in
instance order, with a buffer to each scan_out. The script passed it (chain
lengths 705 to 709) and failed a second copy in which one flop was left off
chain 3::

    FAIL  5667 of 5668 scan flops on a chain
