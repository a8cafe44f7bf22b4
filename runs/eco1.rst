Release 1.1: the engineering change
===================================

Release 1.1 adds STATUS bit 2 (corrected error seen) and sets the ID version
to 0x02, as the interface document gives them (section Registers). The change
is made on release 1.0's final database as an engineering change, so that
placement, the clock trees, the pins and the hand-off of release 1.0 are kept.

The change
----------

eco/rtl.patch changes sf_regfile.sv only: one register (corrected_seen, set by
``|corrected_count``, cleared by a write of 1 to STATUS bit 2 and by core
reset, set first), the STATUS read value and the ID constant. The reference
model, the vector generator, the testbench, the model tests and one scenario
file get patches of their own in eco/. ``make eco1-src`` applies all of them
to a copy in build/eco1/src, with a design.json that names the copy's files.

Synthesis of the patch
----------------------

``make eco1-synth`` runs the release's own synthesis script on the patched
copy. eco/synth_delta.py compares the two netlists (release build/flow/synth.v,
patched build/eco1/flow/synth.v):

.. code-block:: text

   cells: release 41337, patched 41403, +66
   registers: release 5950, patched 5951; added u_regfile.corrected_seen; removed none
   register                          release cone  patched cone
   u_regfile.corrected_seen                     0            45
       patched cone: 1 sg13g2_a21oi_1, 1 sg13g2_and4_2, 11 sg13g2_buf_1, 1 sg13g2_buf_16,
       6 sg13g2_buf_2, 5 sg13g2_buf_4, 4 sg13g2_buf_8, 4 sg13g2_inv_1, 2 sg13g2_inv_4,
       4 sg13g2_nand2_1, 1 sg13g2_nand2_2, 2 sg13g2_nand3_1, 1 sg13g2_nand3b_1,
       1 sg13g2_nor2_1, 1 sg13g2_nor3_2
   core_rdata[0]                              192           179
   core_rdata[1]                              190           180
   core_rdata[2]                              187           180
   cells in the cones of these registers: release 218, patched 227

The new register's cone starts at the address, write-enable and write-data
holding registers of the register port, the handshake flops, the core reset
synchronizer, the decision stage's corrected_found_q[3:0] and the merged
update_valid register (g_queue[0].u_defer.commit, equal to it in both
netlists). It holds 19 logic cells and 26 buffers. The read-data registers
core_rdata[2:0] keep their starts but for corrected_seen on bit 2. No other
register's next state changes, so the edit touches only these four data
inputs.

Bounds for the frozen check
---------------------------

The bounds were set from the synthesis above before the ECO ran, and stand as
goals of the ECO's sign-off configuration.

=================  =====  =======================================================
figure             bound  derivation
=================  =====  =======================================================
cells_moved        0      every start cell is locked while new cells are placed
cells_removed      0      the patch removes no logic; release 1.0's read-data
                          logic stays and the difference is added ahead of it
cells_added        52     logic: 19 cells of the new register's cone and the
                          9 by which the read-data cones grow, 28; the flop and
                          a tie cell, 2; hold: six new or changed hold
                          endpoints (the flop's data and scan inputs, the next
                          flop's scan input, three read-data inputs) with at
                          most two delay cells each, 12; antenna diodes, 10
cells_resized      10     setup is sized only on endpoints below 0.05 ns, which
                          release 1.0 does not have; the four changed
                          endpoints' paths at most
nets_rerouted      130    about 41 nets of the edit (18 new, 16 source copies,
                          three old read-data inputs, the clock leaf, the tie,
                          scan enable and the previous scan output) and 24 for
                          twelve hold cells, doubled for neighbours that the
                          detailed router moves
=================  =====  =======================================================

The edit
--------

eco/edit.tcl writes the change into release 1.0's final database gate by
gate from the patched RTL, since no tool computes a functional patch. It
takes each source from the register's own net or a buffered copy of it with
room under the fanout limit of 8, nearest the read-data registers. Release
1.0's read-data logic stays as it is. The difference goes ahead of each
read-data register's data input (bit 0 and bit 1 for the version, bit 2 for
the new STATUS bit), so that only the new bit's register gets a cone of its
own:

=========================  ===================================================
cells                      function
=========================  ===================================================
2 nor3, and2, nand3b,      address decode of word 0 (ID) and word 5 (STATUS)
nor2b
or4, nand3b, nand2, nor2   a counted corrected error (update_valid and any
                           corrected_found_q bit), a write of 1 to STATUS bit 2
nor2b, a21o, and2          next state: set wins over the clear, core reset
                           clears
nor2b, a21o, and3, or2     read data bits 0 to 2
sg13g2_sdfrbpq_1           u_regfile.corrected_seen, reset pin on a shared
                           tie-high net, clock on an ungated core_clk leaf
=========================  ===================================================

The new register is a scan flop stitched into the chain after the core_clk
flop nearest the edit whose output feeds exactly one scan input. The hold of
the new paths is repaired before routing, on release 1.0's extraction for the
nets that were there and on placement estimates for the new ones. The new
cells are then placed legally with every start cell locked, the nets of new
cells lose their wires, and the router routes them.
