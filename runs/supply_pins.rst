Supply pins and the core margin
===============================

The first outline set the core equal to the die. The power grid then reached
the die edge on every layer, and the DEF of the block listed supply pins on
three layers (count of pin shapes on VDD and VSS)::

    607 LAYER Metal1
     44 LAYER Metal5
    120 LAYER TopMetal2

Metal1 rails and the Metal5 straps of the SRAMs at the outline make pins that
chip integration can't reach, and the plan puts the supply pins on TopMetal2
alone. The core now sits inside the die by ten sites (4.8 um) on the west and
east and by one row (3.78 um) on the south and north. The grid then stops at
the core and only the TopMetal2 straps become pins. Utilization is still
counted over the core.

==========  ============================  =========================
margin      supply pin layers             TopMetal2 pin shapes
==========  ============================  =========================
none        Metal1, Metal5, TopMetal2     120
4.8/3.78    TopMetal2                     40
==========  ============================  =========================
