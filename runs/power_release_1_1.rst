Release 1.1: power by group, at load and at idle
================================================

Release 1.1's final database (build/eco1/flow/final.odb) draws 74.353 mW in
sign-off's power run, in the functional mode at the typical corner with the
workload's activity. The figures below split that power, and the power of the
same database at idle, into the groups that a power-recovery change would
work on. Both come from OpenSTA with the extracted parasitics of the typical
corner (final.typical.spef) and the functional constraints with propagated
clocks.

Runs
----

=========  ===============================================================
breakdown  source
=========  ===============================================================
load       sign-off's instance table and figures of release 1.1
           (build/signoff/eco1/power/instances.tsv, report.json), read by
           ``make power-groups-load``
idle       ``make power-idle``: the final netlist in Icarus with the kit's
           cell and SRAM models, all four clocks at their periods (bus clocks
           0.9 ns after core_clk, the typical mean of their offset), scan and
           BIST off, resets released, the initialization sweep finished
           (both request-ready outputs high at core cycle 531), then 32
           cycles more and a VCD of 1,000 core cycles in which no port
           transfers anything; the analysis in flow/power_idle.tcl, read by
           ``make power-groups-idle``
=========  ===============================================================

The idle analysis annotated 156,347 of 156,347 pins from the VCD. On the
2,236 register clock pins that a clock reaches without a gate, OpenSTA uses
the clock's own activity, which read_vcd checks against the VCD's period;
the 3,729 behind clock gates take the VCD's. The real-valued variables of the
SRAM models are removed from the VCD first, because OpenSTA's reader takes an
identifier after a real value for a timestamp (it stopped with ``stoll``).

The 999 clock buffers ahead of every clock gate toggle with the clock alone,
so the two sessions must agree on them: 15.174 mW in sign-off's table and
15.177 mW in the idle run (-0.02%). The groups also reproduce sign-off's own
figures (clock 18.220, sequential 17.266, combinational 8.005, macro 30.862
mW) to the reported digit.

Groups
------

Clock buffers and inverters are those found from each clock port through
buffers, inverters and clock gates to the clock pins of registers and SRAMs.
Hold and delay cells are every instance in the flow's hold-cell list, every
name matching hold[0-9]+ and every sg13g2_dlygate* instance (419 cells, 355
of them in the list). The register clock pins are the part of register power
due to the clock alone. At idle the data is static, so a register's internal
power is its clock-pin power. At load a free-running register takes its own
idle value, and one behind a clock gate takes the median idle value of
free-running registers of its master, capped at its own internal power at
load, which is an upper bound. SRAM figures rest on the kit's Liberty
characterisation of the macros and are estimates.

=============================  ======  ========  ====  ========  ====
group                          cells   load mW   %     idle mW   %
=============================  ======  ========  ====  ========  ====
SRAM macros (estimate)         9       30.862    41.5  0.003     0.0
clock buffers and inverters    2,277   17.999    24.2  15.178    57.2
clock gates                    103     0.221     0.3   0.183     0.7
register clock pins            5,947   16.209    21.8  11.154    42.0
registers, rest                5,947   1.057     1.4   0.004     0.0
combinational logic            34,723  7.938     10.7  0.005     0.0
hold and delay cells           419     0.066     0.1   0.000     0.0
tie, antenna and filler cells  90,593  0.000     0.0   0.000     0.0
total                                  74.353    100   26.527    100
=============================  ======  ========  ====  ========  ====

Leakage is 0.014 mW of the total in both runs. At load the register clock
pins split into 11.053 mW for the free-running registers and 5.156 mW (the
upper bound) for those behind gates.

========  =========  =====  =====  =====  ========
clock     registers  gated  %      gates  buffers
========  =========  =====  =====  =====  ========
core_clk  5,693      3,729  65.5   103    2,186
fsb0_clk  106        0      0      0      34
fsb1_clk  106        0      0      0      31
cfg_clk   42         0      0      0      26
========  =========  =====  =====  =====  ========

Where the power can be recovered
--------------------------------

At idle every milliwatt is clock: the tree (15.18 mW) and the clock pins of
the 2,236 registers that no gate stops (11.15 mW). The SRAMs draw leakage
only, since their enables are low and the kit's Liberty gives no clock power
then. The free-running registers are mostly lookup pipeline state: the way
slices' read, history and merge registers (907 registers, 4.63 mW), the
tracker (311, 1.59 mW), the decision stage (181, 0.92 mW), forward_words
(176, 0.90 mW), the queues and the skid buffers. Gating them on their
pipeline valid is an RTL change, and it saves little at load, where a lookup
enters every cycle. Stopping core_clk to whole branches while the block is
idle would take most of the tree as well.

The tree is built of sg13g2_buf_16: 1,468 of its 2,277 cells carry 16.05 of
its 18.00 mW at load. At idle the 502 free-running buf_16 draw 16.9 uW of
internal power each against 2.2 to 2.3 uW for an sg13g2_buf_2 or buf_4 of the
same tree, and 284 of them are leaf buffers driving at most eight registers.
Smaller leaf buffers are the largest change that needs no RTL, but they move
the clock arrivals, so skew and hold must be closed again.

The SRAMs are 41.5% of the load power. Every way is read at each lookup
(ways 1 to 7 at 3.08 to 3.50 mW each, way 0 at 6.10 mW with the fills), which
only an RTL change to the lookup could reduce.

Combinational logic is 7.94 mW, of which buffers from synthesis and repair
carry 5.38 mW (sg13g2_buf_1 2.17, buf_8 1.41, buf_2 1.00, buf_4 0.72). The 991
combinational cells of drive 4 and up with at most two loads draw 1.43 mW,
the first candidates for downsizing where their paths have slack. Hold and
delay cells draw 0.066 mW and leakage 0.014 mW, and neither is worth a change.

Not checked
-----------

The workload's activity was not simulated here: the load figures are
sign-off's. The gated registers' clock-pin power at load is a bound, not a
measurement. Glitches are not counted in either run, since both simulations
have no cell delays. Release 1.0's database gives 26.499 mW at idle in the
same run (``make power-idle POWER_FLOW=build/flow``).
