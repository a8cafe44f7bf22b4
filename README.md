# khovsgol-sf

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server chipset hub. It looks up one request per core cycle, from either processor bus, in an 8-way, 512-set filter held in nine two-port SRAMs, and tracks every line in flight in a tracker of flip-flops. The block is built flat in IHP SG13G2 at 118 MHz, with about 31,000 cells besides the SRAMs, and is handed to chip integration as GDS, netlist, abstract LEF and Liberty timing models (the Integration chapter).

<img src="runs/routed.png" alt="Release 1.6, routed" width="450">

## Release 1.6

Release 1.6 is a new full run of the flow from release 1.5's RTL, with antenna diodes at the SRAMs; its function is release 1.5's and its ID register reads version 0x05 as before. The SRAMs' LEF states the gate and the wire inside each input only as areas, and check_antennas, which sign-off's antenna check runs, sees no more of a block than that, so routes into and out of the SRAMs could break the cumulative antenna ratio of 200 where that check passed them. The flow now puts an sg13g2_antennanp beside every signal input of each SRAM and beside every standard-cell input on a net that an SRAM drives, before the first global routing, and again wherever a later repair or change moves such a pin to a new net (flow/macro_diodes.tcl; Integration, section Antennas). The record is runs/release_1_6.rst.

Release 1.6 is signed off: `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` at commit 282e1bc on its run's final database ended SIGNOFF PASS, with the project's twelve checks passing (runs/signoff_release_1_6.txt). Setup is +0.092 ns and hold +0.030 ns, against release margins of 0.030 and 0.010 ns, core_clk skew is 0.463 ns with the SRAM clock pins at the slow corner, and power is 74.8 mW. The run started from an empty build folder; its global routing stage was started four times while the diode placement was settled, and the content stamps of every stage equal those of the committed flow (runs/release_1_6.rst, section The layout run).

Two project checks judge the antennas at the SRAMs, both in `make signoff`:

- `make check-antenna-gds` runs a run-time copy of the kit's antenna deck over the whole GDS with the SRAMs, in which a driver or a diode protects a gate only from the metal that joins it. On a rebuild of release 1.5 (commit c7c15f6, same thread count) it fails with four SRAM inputs over 220, at 268, 244 and 224 (g_way[5]) and 236 (g_way[1]), and seven from 206 to 214 (runs/antenna_gds_release_1_5.txt). On release 1.6's GDS it passes: no gate over 220, eight from 200 to 204. Its failing case in `make test` is a three-gate GDS (tests/checks/antenna_gds_fault.py).
- `make check-macro-diodes` fails when an SRAM input has no diode on its net within 80 um or a standard-cell input that an SRAM drives none within 20 um. On release 1.6's final database it passes: 2,680 SRAM inputs with a diode within 70.7 um and 272 cell inputs within 19.6 um. Its failing case (`make check-macro-diodes-fails`) removes or moves three diodes.

Open in release 1.6:

- sign-off's antenna check cannot see the antennas at the SRAMs; the row 'antenna-gds' in signoff/pending says so, and check-antenna-gds stands in for it
- a cumulative metal ratio from 200 to 220 is listed by check-antenna-gds as standing, as 'signoff help closing' (section ihp-sg13g2) allows, and is not a failure: in release 1.6 two gates inside g_way[4]'s SRAM at 204 (under its pins A_BIST_DIN[7] and B_BIST_DIN[7]), two inside the PLRU SRAM at 202 (under A_ADDR[2]) and four of the sg13g2_xnor2_1 _37837_ at 200 (runs/release_1_6.rst, section The antennas at the SRAMs)
- the hand-off read-back leaves rst_cfg_n out, since its set_max_delay to the core_clk synchronizer ignores clock latency, and so does not read back its path to its own cfg_clk synchronizer either (Integration, section Hand-off)
- sign-off's drc checks no density and leaves out the kit's extra rules at this size (its own note), and its equiv and rtl checks compare with scan_en at 0 only; scan shift is covered by the project's scan-shift check

## Earlier releases

- Release 1.5 (runs/release_1_5.rst) mended a fault of the register port by a new full run and was signed off at commit c7c15f6, where `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` builds it (views/release_1_5/, runs/routed_release_1_5.png). It carries the antenna faults at the SRAMs that release 1.6 mends, as do releases 1.0 to 1.4, whose layouts had no diodes at the SRAMs either and were not measured on their GDS. Its ID reads version 0x05, as release 1.6's does.
- Release 1.4 (runs/release_1_4.rst) mended the victim compare and the read data at a core reset by a new full run, and was not signed off (runs/signoff_release_1_4.txt: setup, release margin, one load miss, record, and the project's skew check). It carries the register fault that release 1.5 mends. Its views and picture are in views/release_1_4/ and runs/routed_release_1_4.png, and commit 270d606 builds it. Its ID reads version 0x04.
- Release 1.3 (runs/release_1_3.rst) mended three faults of release 1.1's RTL by a new full run and was signed off at commit 55ff4d2, where `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` builds it (views/release_1_3/, runs/routed_release_1_3.png). Its ID reads version 0x03.

Releases 1.0 to 1.2 are rebuilt at commit fdae1eb, where `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` rebuilds release 1.0 from its RTL, release 1.1 on its final database and release 1.2 on release 1.1's, and signs off the three configurations. At this commit their scripts and patches stay in the tree for reference and are outside the build and CI: eco/ (release 1.1's patches, edit and repair scripts and eco/eco1.mk), eco2/ (release 1.2's recovery and limit stages and eco2/eco2.mk), and the configurations signoff/khovsgol_sf_eco1.toml and signoff/khovsgol_sf_eco2.toml.

- Release 1.2 (runs/eco2.rst, runs/release_1_2.rst) is a power recovery on release 1.1's database, 74.118 mW against 74.353, with models written from the clock pins (views/release_1_2/). Its clean run of 703f7a4 ended SIGNOFF PASS at releases 1.0 and 1.1 and failed release 1.2's record check only, because that commit did not yet hold its recorded figures; run again with them, release 1.2's configuration ended SIGNOFF PASS.
- Release 1.1 (runs/eco1.rst, runs/release_1_1.rst) added STATUS bit 2 and ID version 0x02 as an engineering change on release 1.0's database; the clean run of 5a75ff7 ended SIGNOFF PASS at both configurations (views/release_1_1/). Its models count an sg13g2_buf_2 on each clock pin into every arc (Integration, section Earlier releases).
- Release 1.0 (runs/release_1_0.rst) is the block as first signed off, from a clean checkout of a0f956f. Its models carry no on-chip variation derate.

## Rebuilding

The test command is `make test`, which `.ci/run` calls after installing pytest and docutils. It checks the documents, runs the model tests, runs `signoff run signoff/khovsgol_sf.toml --only lock,design,bench,coverage,mutants`, runs the clock-gate check, the register-crossing check and the power-up bench each with its failing case (and the failing case of the power-up bench on a synthesized netlist), runs the GDS antenna check's failing case on a three-gate GDS, runs the flow through placement with its floorplan check and the check's failing case, and runs `signoff run --early` on the placed database.

| command | what it builds |
| --- | --- |
| `make gds`, `make handoff` | release 1.6 from synthesis to GDS in build/flow, and its hand-off views from the clock pins with derated models |
| `make views`, `make routed_image` | the hand-off views copied into views/, and runs/routed.png |
| `make signoff` | the full run from a clean checkout, the sign-off run of signoff/khovsgol_sf.toml and the project's checks on the final database, whichever fails; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make check-hold-typical`, `check-hold-area`, `check-skew`, `check-xprop`, `check-scan-shift`, `check-handoff-readback-pins`, `check-clock-gates`, `check-register-crossing`, `check-powerup`, `check-powerup-netlist`, `check-macro-diodes`, `check-antenna-gds` | the project's own checks, which `make signoff` runs; `make checks-fail` (with `check-macro-diodes-fails` and `check-antenna-gds-fails`), `check-clock-gates-fails`, `check-register-crossing-fails`, `check-powerup-fails` and `check-powerup-netlist-fails` show them failing on a bad input |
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
| klayout | GDS streaming, the layout pictures, and the GDS antenna check with a run-time copy of the kit's antenna deck |
| verilator | the testbench, run by signoff, the clock-gate check and the register-crossing check |
| iverilog (version 13 or later) | the four-state simulations (power-up, x-propagation), the scan shift simulation and the idle activity run |
| python3 with pytest, docutils and the klayout module | the reference model and its tests, the vector generator, the check scripts, the document check, and the three-gate GDS of the antenna check's failing case |
| patch | applies the failing cases' patches to a copy of the RTL |
| rumur | model checking (Debian package rumur), outside CI |
| make | drives every step |

The IHP SG13G2 PDK is read in place from `$PDK_ROOT/ihp-sg13g2`, and the flow platform from `$FLOW_HOME/platforms/ihp-sg13g2`.

## Repository

| path | content |
| --- | --- |
| rtl/ | SystemVerilog RTL of releases 1.5 and 1.6, one module per file |
| tb/ | testbench, vector generator, the generated vectors and the power-up bench |
| tests/ | tests of the reference model, tests/cases/ the scenario and counterexample files, tests/checks/ the bad inputs of the own checks |
| model/ | Python reference model, and the Murphi models in model/murphi/ |
| constraints/ | SDC for the func and shift modes, by clock and interface |
| flow/ | one Yosys or OpenROAD script for each stage, and the floorplan check |
| checks/ | the project's own checks, and in checks/faults/ the patches of their failing cases |
| signoff/ | the sign-off configuration, locked limits and the pending list; the configurations of releases 1.1 and 1.2 |
| views/ | release 1.6's hand-off views from `make views`; views/release_1_1/ to views/release_1_5/ those of releases 1.1 to 1.5 |
| eco/, eco2/ | the engineering changes of releases 1.1 and 1.2, which run at commit fdae1eb |
| doc/ | specification, interface, models, integration notes and design review |
| runs/ | the table of runs, the records and the layout pictures |
| mk/ | make fragments for the bench, models, checks, the hand-off from the pins, the power breakdown, the clock-drive probe and CI |
| .ci/run | the CI entry point |
