Scan chains stitched after placement
====================================

The stitch stage reads the placed database and joins the 5,882 scan flops of
the working-tree RTL into eight chains. Flops are grouped by the clock port
behind their clock pin, through clock gates and buffers::

    [INFO FLW-0041] core_clk: 5631 flops
    [INFO FLW-0041] cfg_clk: 41 flops
    [INFO FLW-0041] fsb0_clk: 105 flops
    [INFO FLW-0041] fsb1_clk: 105 flops

The core_clk flops are ordered along horizontal bands 40 um high, in
alternate directions, and cut into eight pieces. Each small domain is put in
the middle of the chain that passes nearest to its flops, so that every chain
starts and ends on core_clk, the clock of the scan ports. A lockup latch
(sg13g2_dllrq_1, RESET_B tied high, gate on the launching flop's clock) sits
on every hop between domains::

    [INFO FLW-0044] chain 2: lockup from core_clk to fsb0_clk after g_queue\[0\].u_defer.waiting\[3\]\[18\]$_DFF_P_
    [INFO FLW-0044] chain 2: lockup from fsb0_clk to fsb1_clk after g_skid\[0\].u_skid.incoming\[37\]$_DFFE_PP_
    [INFO FLW-0044] chain 2: lockup from fsb1_clk to core_clk after g_queue\[1\].u_snoop.snp_done_seen$_SDFF_PP0_
    [INFO FLW-0044] chain 7: lockup from core_clk to cfg_clk after g_way\[2\].u_slice.history1\[5\]$_DFF_P_
    [INFO FLW-0044] chain 7: lockup from cfg_clk to core_clk after reg_rdata\[5\]$_SDFFE_PN0P_
    [INFO FLW-0048] 5 lockup latches

The first version only kept synchronizer stages off the chain ends. On the
placed design the cfg_clk group then ended on
``u_reg_cfg.u_reset_sync.stage1``, so the first stage of a synchronizer fed a
lockup latch as well as its second stage. Every run of flops in one domain
now ends on a plain flop, which moved the hop to ``reg_rdata[5]``.

scan_out was tied low by a tielo cell. The stitch removes it and drives each
scan_out and each first scan input through an sg13g2_buf_2 at the port. The
floorplan check then traced every chain from its scan_in to its scan_out::

    ok    chain 0 runs from scan_in[0] to scan_out[0] through 735 flops
    ...
    ok    5882 of 5882 scan flops on a chain
    ok    chain lengths 735 to 736

Chains have not been shifted in simulation yet.
