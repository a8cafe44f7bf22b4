# khovsgol-sf

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server chipset hub. It looks up one request per core cycle, from either processor bus, in an 8-way, 512-set filter held in nine two-port SRAMs, and tracks every line in flight in a tracker of flip-flops. The block is built flat in IHP SG13G2 at 118 MHz, with about 31,000 cells besides the SRAMs, and is handed to chip integration as GDS, netlist, abstract LEF and Liberty timing models (the Integration chapter).

<img src="runs/routed.png" alt="Release 1.4, routed" width="450">

## Release 1.4

Release 1.4 is a new full run of the flow from release 1.3's RTL with two faults mended. Releases 1.0 to 1.3 carry both:

- An admitted read could be retried on every round while other reads waited for memory, because the victim compare left out a younger read only when it was short of tracker room with the pending reads' entries alone counted as in use; a read refused for other entries in use, or for snoop-queue or defer-queue room, still held back the older lookup's eviction. A refused read in L2 or L3 is now left out of the victim compare, and a read in L1 no longer holds the victim back: when the victim is evicted, that read, if admitted, gives RETRY in its own L4 and finds the victim's entry when it is repeated. A read three lookups behind an evicting read therefore now gives RETRY where the older read did (Interface, section Decision, step 4).
- A register read made just before a core reset could return 0, because the core reset cleared the read data while the acknowledge could still be passing the port's synchronizer. A core reset now leaves the read data as it is, so such a read returns the value before the reset or, made again after it, the value after it (Interface, section Register port).

The ID register reads version 0x04. The record is runs/release_1_4.rst.

Release 1.4 is not signed off. `make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` on the final database of its run ended SIGNOFF FAIL (runs/signoff_release_1_4.txt): setup -0.099 ns at the slow corner on one endpoint (g_way[7]'s SRAM output A_DOUT[30] to its capture flop g_way[7].u_slice.read_word[30], placed far from the macro), so the release margin of 0.030 ns is missed too, and fsb1_dfr_ready to fsb1_dfr_valid has +0.004 ns; one cell output over its load limit (_41986_/Y, 310.9 fF against 300 fF); and the record check, since runs/signoff.csv still holds release 1.3's figures (power 76.66 mW against 75.09, wire 4.66 m against 4.36 m). Of the project's nine checks, the skew check fails (core_clk skew 0.716 ns with the SRAM clock pins at the slow corner, limit 0.6 ns; g_way[0]'s SRAM leads the registers by -0.031 ns where the others lead by 0.14 to 0.34 ns) and the other eight pass. Each stands in signoff/pending. The hand-off views in views/ are release 1.4's, from that database; release 1.3's signed-off views are in views/release_1_3/.

The run was made from an empty build folder, but not in one piece: the change stages stopped on faults of the incremental global router twice and the last change stage was added, each redoing only the stages from the one changed (runs/release_1_4.rst, section The layout run).

Tests of the mends: tests/cases/victim_refused_other_entries.case in the bench's cases run, and in the registers run a TRACKER_LIMIT read swept over 32 offsets before a core reset. Both fail on release 1.3's RTL and pass on release 1.4's (runs/release_1_4.rst, section Tests of the mends). The reference model and the Murphi pipeline model follow the mended rules (Protocol models).

Open in release 1.4:

- sign-off: the setup miss, the release margin, the one load miss, the record and the skew check above (signoff/pending), and a clean run of `make signoff` in one piece
- a register read whose access a core reset of two to about five core cycles makes again while the port answers the first acknowledge can meet rdata as it is loaded again; this window was found by reasoning, no test reaches it, and release 1.3 had it too (runs/release_1_4.rst)
- the hand-off read-back leaves rst_cfg_n out, since its set_max_delay to the core_clk synchronizer ignores clock latency, and so does not read back its path to its own cfg_clk synchronizer either (Integration, section Hand-off)
- sign-off's drc checks no density and leaves out the kit's extra rules at this size (its own note), and its equiv and rtl checks compare with scan_en at 0 only; scan shift is covered by the project's scan-shift check

## Earlier releases

- Release 1.3 (runs/release_1_3.rst) mended three faults of release 1.1's RTL by a new full run and was signed off at commit 55ff4d2, where `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` builds it (views/release_1_3/, runs/routed_release_1_3.png). Its ID reads version 0x03.

Releases 1.0 to 1.2 are rebuilt at commit fdae1eb, where `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` rebuilds release 1.0 from its RTL, release 1.1 on its final database and release 1.2 on release 1.1's, and signs off the three configurations. At this commit their scripts and patches stay in the tree for reference and are outside the build and CI: eco/ (release 1.1's patches, edit and repair scripts and eco/eco1.mk), eco2/ (release 1.2's recovery and limit stages and eco2/eco2.mk), and the configurations signoff/khovsgol_sf_eco1.toml and signoff/khovsgol_sf_eco2.toml.

- Release 1.2 (runs/eco2.rst, runs/release_1_2.rst) is a power recovery on release 1.1's database, 74.118 mW against 74.353, with models written from the clock pins (views/release_1_2/). Its clean run of 703f7a4 ended SIGNOFF PASS at releases 1.0 and 1.1 and failed release 1.2's record check only, because that commit did not yet hold its recorded figures; run again with them, release 1.2's configuration ended SIGNOFF PASS.
- Release 1.1 (runs/eco1.rst, runs/release_1_1.rst) added STATUS bit 2 and ID version 0x02 as an engineering change on release 1.0's database; the clean run of 5a75ff7 ended SIGNOFF PASS at both configurations (views/release_1_1/). Its models count an sg13g2_buf_2 on each clock pin into every arc (Integration, section Earlier releases).
- Release 1.0 (runs/release_1_0.rst) is the block as first signed off, from a clean checkout of a0f956f. Its models carry no on-chip variation derate.

## Rebuilding

The test command is `make test`, which `.ci/run` calls after installing pytest and docutils. It checks the documents, runs the model tests, runs `signoff run signoff/khovsgol_sf.toml --only lock,design,bench,coverage,mutants`, runs the clock-gate check and the power-up bench each with its failing case (and the failing case of the power-up bench on a synthesized netlist), runs the flow through placement with its floorplan check and the check's failing case, and runs `signoff run --early` on the placed database.

| command | what it builds |
| --- | --- |
| `make gds`, `make handoff` | release 1.4 from synthesis to GDS in build/flow, and its hand-off views from the clock pins with derated models |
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
| rtl/ | SystemVerilog RTL of release 1.4, one module per file |
| tb/ | testbench, vector generator, the generated vectors and the power-up bench |
| tests/ | tests of the reference model, tests/cases/ the scenario and counterexample files, tests/checks/ the bad inputs of the own checks |
| model/ | Python reference model, and the Murphi models in model/murphi/ |
| constraints/ | SDC for the func and shift modes, by clock and interface |
| flow/ | one Yosys or OpenROAD script for each stage, and the floorplan check |
| checks/ | the project's own checks, and in checks/faults/ the patches of their failing cases |
| signoff/ | the sign-off configuration, locked limits and the pending list; the configurations of releases 1.1 and 1.2 |
| views/ | release 1.4's hand-off views from `make views`; views/release_1_1/, views/release_1_2/ and views/release_1_3/ those handed over with releases 1.1 to 1.3 |
| eco/, eco2/ | the engineering changes of releases 1.1 and 1.2, which run at commit fdae1eb |
| doc/ | specification, interface, models, integration notes and design review |
| runs/ | the table of runs, the records and the layout pictures |
| mk/ | make fragments for the bench, models, checks, the hand-off from the pins, the power breakdown, the clock-drive probe and CI |
| .ci/run | the CI entry point |
