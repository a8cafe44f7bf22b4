Scan replacement ahead of the supply connections
================================================

The first scan stage ran ``scan_replace`` on the floorplan database after
``global_connect`` had tied the standard cells' VDD and VSS pins, and OpenROAD
stopped at once::

    Signal 11 received
     2# dft::utils::ReplaceCell(odb::dbBlock*, odb::dbInst*, odb::dbMaster*, ...)
     3# dft::ScanReplace::scanReplace(odb::dbBlock*)

The crash comes from ``ReplaceCell`` copying the connections of the supply
pins, which only exist once ``global_connect`` has run. It is the same fault
that the kit's notes give for a built power grid.

The supply rules and ``global_connect`` were moved to the power grid stage, so
the order is now floorplan, scan replacement, power grid. The scan stage also
connects every SCE pin to scan_en and, until the chains are stitched, every
SCD pin to the flop's own Q, so that no scan pin floats.

=====================  ===================  ==================================
run                    supply connections   scan stage
=====================  ===================  ==================================
before                 at the floorplan     signal 11 in ReplaceCell
after                  at the power grid    5671 flops, all sg13g2_sdfrbpq_1
=====================  ===================  ==================================
