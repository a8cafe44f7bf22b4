# khovsgol-sf

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server chipset hub. It looks up one request per core cycle, from either processor bus, in an 8-way, 512-set filter held in nine two-port SRAMs, and tracks every line in flight in a tracker of flip-flops. The block is built flat in IHP SG13G2 at 118 MHz, with about 31,000 cells besides the SRAMs, and is handed to chip integration as GDS, netlist, abstract LEF and Liberty timing models (the Integration chapter).

<img src="runs/routed.png" alt="Release 1.3, routed" width="450">

## Release 1.3

Release 1.3 is a new full run of the flow from the RTL of release 1.1 with three faults mended. Releases 1.0, 1.1 and 1.2 carry all three:

- TRACKER_LIMIT 2 or 3 refused every read for ever once both buses held a reservation, and 0 or 1 admitted no read. A limit below 2 now acts as 2, and a claim larger than the limit is met by an empty tracker (Interface, sections Admission and Registers).
- Three reads that an agent repeats at once could retry each other for ever, because a younger read refused in L1 still held back the victim of an older lookup. A younger read that fails the tracker test in L1 even with only the pending reads' entries counted as in use is now left out of the victim compare (Interface, section Decision).
- At power-up the core could leave reset before the register port and write TRACKER_LIMIT or WAY_ENABLE with the port's power-up values. The core now holds the register handshake while it is in reset, while rst_cfg_n is low and until the port's own reset has ended (Interface, section Register port).

The ID register reads version 0x03. Release 1.1's patches of the RTL, bench, model, vectors and tests are folded into the sources, so rtl/ holds release 1.3's RTL and `make signoff` builds and signs off release 1.3 alone. `make handoff` writes the models from the clock pins with the block's derates, as release 1.2's were. The record is runs/release_1_3.rst.

Release 1.3 is signed off: `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` on the final database of the sixth full run (runs/release_1_3.rst) ended SIGNOFF PASS, 32 checks passed, frozen and levels not applicable, with the record check passing against runs/signoff.csv, and the project's nine checks passed on the same database (runs/signoff_release_1_3.txt). Sign-off's figures of that run: setup slack +0.060 ns and hold slack +0.030 ns, 75.09 mW, 815,132 um2 of cells, 4.36 m of wire, 11 timing exceptions. The views in views/ are release 1.3's (`make views`), and the picture above is runs/routed.png.

The run was not one piece from an empty build folder: the sixth run went up to its change stage in one `make signoff` from a fresh clone of a39907e, and each later stage was run again on the same build folder in clones of later commits, which changed only the change stage (b62ff89) and the closing change (57a2625); every stage hangs on a content stamp of its inputs, so a stage whose inputs had not changed was not redone. runs/release_1_3.rst has the stages, their times and their slacks.

Tests of the mends: tests/cases/tracker_limit_low_both_reserved.case and tests/cases/victim_refused_younger_read.case in the bench's cases run, and a four-state power-up bench with the resets released in the worst order (`make check-powerup` on the RTL, `make check-powerup-netlist` on the synthesized and final netlists). The two cases and the power-up bench on the RTL fail on release 1.1's RTL, and both power-up targets have a failing case on a copy whose hold follows the core reset alone. The Murphi pipeline model follows the new victim compare (Protocol models).

Open in release 1.3:

- a clean run of `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` in one piece from a fresh clone in an empty build folder; `make final` from an empty folder at 142e4b0 gave the same final netlist and DEF as the signed-off build (runs/release_1_3.rst, section Clean run), but its GDS, hand-off and sign-off were not run
- the victim compare still counts a younger read that is short of tracker room only because of entries other than the pending reads'; it holds the victim back until those entries retire, on completions and snoop dones that the hub owes (runs/release_1_3.rst)
- the hand-off read-back leaves rst_cfg_n out, since its set_max_delay to the core_clk synchronizer ignores clock latency, and so does not read back its path to its own cfg_clk synchronizer either (Integration, section Hand-off)
- sign-off's drc checks no density and leaves out the kit's extra rules at this size (its own note), and its equiv and rtl checks compare with scan_en at 0 only; scan shift is covered by the project's scan-shift check

## Earlier releases

Releases 1.0 to 1.2 are rebuilt at commit fdae1eb, where `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` rebuilds release 1.0 from its RTL, release 1.1 on its final database and release 1.2 on release 1.1's, and signs off the three configurations. At this commit their scripts and patches stay in the tree for reference and are outside the build and CI: eco/ (release 1.1's patches, edit and repair scripts and eco/eco1.mk), eco2/ (release 1.2's recovery and limit stages and eco2/eco2.mk), and the configurations signoff/khovsgol_sf_eco1.toml and signoff/khovsgol_sf_eco2.toml.

- Release 1.2 (runs/eco2.rst, runs/release_1_2.rst) is a power recovery on release 1.1's database, 74.118 mW against 74.353, with models written from the clock pins (views/release_1_2/). Its clean run of 703f7a4 ended SIGNOFF PASS at releases 1.0 and 1.1 and failed release 1.2's record check only, because that commit did not yet hold its recorded figures; run again with them, release 1.2's configuration ended SIGNOFF PASS.
- Release 1.1 (runs/eco1.rst, runs/release_1_1.rst) added STATUS bit 2 and ID version 0x02 as an engineering change on release 1.0's database; the clean run of 5a75ff7 ended SIGNOFF PASS at both configurations (views/release_1_1/). Its models count an sg13g2_buf_2 on each clock pin into every arc (Integration, section Earlier releases).
- Release 1.0 (runs/release_1_0.rst) is the block as first signed off, from a clean checkout of a0f956f. Its models carry no on-chip variation derate.

## Rebuilding

The test command is `make test`, which `.ci/run` calls after installing pytest and docutils. It checks the documents, runs the model tests, runs `signoff run signoff/khovsgol_sf.toml --only lock,design,bench,coverage,mutants`, runs the clock-gate check and the power-up bench each with its failing case (and the failing case of the power-up bench on a synthesized netlist), runs the flow through placement with its floorplan check and the check's failing case, and runs `signoff run --early` on the placed database.

| command | what it builds |
| --- | --- |
| `make gds`, `make handoff` | release 1.3 from synthesis to GDS in build/flow, and its hand-off views from the clock pins with derated models |
| `make views`, `make routed_image` | the hand-off views copied into views/, and runs/routed.png |
| `make signoff` | the full run from a clean checkout, the sign-off run of signoff/khovsgol_sf.toml and the project's checks on the final database, whichever fails; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make check-hold-typical`, `check-hold-area`, `check-skew`, `check-xprop`, `check-scan-shift`, `check-handoff-readback-pins`, `check-clock-gates`, `check-powerup`, `check-powerup-netlist` | the project's own checks, which `make signoff` runs; `make checks-fail`, `check-clock-gates-fails`, `check-powerup-fails` and `check-powerup-netlist-fails` show them failing on a bad input |
| `make check-handoff-pin-drives` | the drives and loads of the hand-off SDC |
| `make power-idle`, `power-groups` | power at idle from the project's own activity run, and power by group at load (sign-off's table) and at idle, of FLOW_DIR's final database |
| `make model`, `model-faults` | the Murphi models and their failing variants (rumur, outside CI) |
| `make vectors`, `bench` | the test vectors from the reference model, and the testbench on the RTL |

Each flow stage depends on a content stamp of its inputs, so a fresh checkout redoes a stage only when what it reads has changed.

## Tools

| tool | use |
| --- | --- |
| signoff | the project's sign-off command, needed to judge the design: `signoff run signoff/khovsgol_sf.toml`. Only SIGNOFF PASS is signed off |
| yosys | synthesis, with its built-in read_slang front end |
| openroad | floorplan, power grid, placement, scan stitching, clock trees, routing, the closing changes and the project's timing checks |
| klayout | GDS streaming and the layout pictures |
| verilator | the testbench, run by signoff, and the clock-gate check |
| iverilog (version 13 or later) | the four-state simulations (power-up, x-propagation), the scan shift simulation and the idle activity run |
| python3 with pytest and docutils | the reference model and its tests, the vector generator, the check scripts and the document check |
| patch | applies the failing cases' patches to a copy of the RTL |
| rumur | model checking (Debian package rumur), outside CI |
| make | drives every step |

The IHP SG13G2 PDK is read in place from `$PDK_ROOT/ihp-sg13g2`, and the flow platform from `$FLOW_HOME/platforms/ihp-sg13g2`.

## Repository

| path | content |
| --- | --- |
| rtl/ | SystemVerilog RTL of release 1.3, one module per file |
| tb/ | testbench, vector generator, the generated vectors and the power-up bench |
| tests/ | tests of the reference model, tests/cases/ the scenario and counterexample files, tests/checks/ the bad inputs of the own checks |
| model/ | Python reference model, and the Murphi models in model/murphi/ |
| constraints/ | SDC for the func and shift modes, by clock and interface |
| flow/ | one Yosys or OpenROAD script for each stage, and the floorplan check |
| checks/ | the project's own checks, and in checks/faults/ the patches of their failing cases |
| signoff/ | the sign-off configuration, locked limits and the pending list; the configurations of releases 1.1 and 1.2 |
| views/ | release 1.3's hand-off views from `make views`; views/release_1_1/ and views/release_1_2/ those handed over with releases 1.1 and 1.2 |
| eco/, eco2/ | the engineering changes of releases 1.1 and 1.2, which run at commit fdae1eb |
| doc/ | specification, interface, models, integration notes and design review |
| runs/ | the table of runs, the records and the layout pictures |
| mk/ | make fragments for the bench, models, checks, the hand-off from the pins, the power breakdown, the clock-drive probe and CI |
| .ci/run | the CI entry point |
