# khovsgol-sf

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server chipset hub. It looks up one request per core cycle, from either processor bus, in an 8-way, 512-set filter held in nine two-port SRAMs, and tracks every line in flight in a tracker of flip-flops. The block is built flat in IHP SG13G2 at 118 MHz, with about 31,000 cells besides the SRAMs, and is handed to chip integration as GDS, netlist, abstract LEF and Liberty timing models (doc/integration.rst).

<img src="runs/eco2_routed.png" alt="Release 1.2, routed" width="450">

## Release 1.2, in progress

Release 1.2 is a power recovery on release 1.1's final database: the same function, placement, pins, outline and clock trees, with hold and delay cells that no hold check needs taken out and logic cells with slack to spare given a smaller drive (eco2/recover.tcl, `make eco2`). Its models are written from the clock pins (`make handoff-pins`), so that they no longer count the boundary's sg13g2_buf_2 into every clock arc, and its read-back times the block from its pins and fails on release 1.1's models. A clock-gate check of the project's own (`make check-clock-gates`) catches the corrected-error counter's gate held open, the mutant that sign-off's bench cannot see, and is a [[fault]] of release 1.2's configuration, signoff/khovsgol_sf_eco2.toml. The interface document now gives the core edge at which a register write takes effect (section Register port).

Release 1.2's recovery run of record is signed off on its own (SIGNOFF PASS, 32 checks, runs/signoff_eco2.txt; runs/eco2.rst): 74.118 mW against release 1.1's 74.353 (goal at most 74.25), standard-cell area 788,809 um2 against 805,844, 206 hold and delay cells removed, 2,041 cells resized, none moved, setup +0.0447 ns and hold +0.0311 ns. Nearly all of the power sits in the SRAMs, the clock trees and the registers' clock pins, which an in-place change may not touch (runs/power_release_1_1.rst). The kit's extra DRC rules ran once on its GDS: 862 rules, no marker, 1,274 s (runs/drc_extra_rules.rst). Open: the clean run of the three configurations, and the RTL savings for a later derivative (gating the defer queues' wait sets, which open on every retirement, and the free-running lookup pipeline registers; smaller clock-tree leaf buffers).

## Release 1.1

Release 1.1 adds STATUS bit 2, a sticky bit set by every lookup that counts a corrected error, and reads version 0x02 in the ID register (doc/interface.rst, section Registers). It is an engineering change on release 1.0's final database: the new logic is written into that database gate by gate (eco/edit.tcl), placed in free rows beside the register file with every cell of release 1.0 held in place, stitched into a scan chain, and only its nets are routed. The patches of the RTL, reference model, vectors, testbench and tests are in eco/ and are applied to a copy of the sources (`make eco1-src`). The ECO has its own sign-off configuration, signoff/khovsgol_sf_eco1.toml, with release 1.0's final database as the frozen start.

Release 1.1 is signed off: `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` from a fresh clone of commit 5a75ff7, in an empty build folder, rebuilt release 1.0, ran the ECO on its final database and ended SIGNOFF PASS at both configurations with the release bars, the project's six checks passing on each database, in 2 h 21 min on 2026-12-23 (runs/release_1_1.rst, runs/signoff_release_1_1.txt). Its views are those in views/release_1_1/, which the run rebuilt byte for byte. Its main commits: 94bde72 (the views), 9875018 (the ECO run of record, runs/eco1.rst), c3b421f (`make signoff` with both parts) and 5a75ff7 (the commit of the clean run). The commits after it add records, documents and a probe, and change nothing that the run builds. The table gives the clean run's figures.

| target | limit | release 1.1 clean run |
| --- | --- | --- |
| function, STATUS bit 2 and ID 0x02 | specification | bench 18 of 18 |
| equivalence with the patched RTL's synthesis | every register and output | equiv 6 of 6, rtl 6 of 6 |
| cells added | at most 52 (bound from the synthesis) | 18 |
| start cells moved, removed, resized | none | none (frozen 7 of 7) |
| nets rerouted | at most 130 | 55 |
| setup at 8.47 ns, slow corner | at least +0.030 ns | +0.065605 ns |
| hold, both modes, three corners | at least +0.010 ns | +0.03225 ns |
| hold cells | under 8% of standard-cell area | 0.85% |
| clock skew, core_clk, slow corner | under 0.6 ns | 0.486 ns |
| scan shift | every chain shifts | 0 wrong bits in 8 chains |
| unknown control outputs after reset | none | none in 847 samples |
| derated models, read-back | within 20 ps or pessimistic by a stated bound | within 1.1 ps (clock pins as in Open) |
| kit's extra DRC rules on the release 1.1 GDS | no marker | no marker (ECO run of record, runs/signoff_eco1.txt) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks |

Closed in release 1.1: STATUS bit 2 and ID version 0x02 as an ECO with its own sign-off; Liberty models that carry the block's on-chip variation derates, with a read-back that runs with derates on and fails on release 1.0's models; the kit's extra DRC rules run on the release 1.1 GDS; the clean run of both configurations.

Open in release 1.1:

- the models of releases 1.0 and 1.1 count an sg13g2_buf_2 on each clock pin into every arc (the boundary constraints drive every input from one), so at a chip that drives the clock pins from its tree the hold of paths from the block's outputs and the setup of paths into its inputs are optimistic by up to 30.9 ps at the fast corner and 84.2 ps at the slow (core_clk). doc/integration.rst, section Clock pins in the models, gives the chip the amount for each clock (runs/clock_drive_probe.txt). Release 1.2's models are written from the pins
- the kit's extra DRC rules ran once on the release 1.1 GDS and are left out of the clean run for its time (signoff/khovsgol_sf_eco1.toml says why)
- a rebuild of release 1.0 once wrote its Liberty models with the timing groups of fsb1_dfr_ready in the other order than views/, so that sign-off's rebuilt check, which compares in order, failed (runs/eco1.rst, section What failed on the way). The clean run wrote views/' order. Release 1.0's views and scripts are left as they are; release 1.1's models are written sorted
- the patched bench counts two core edges from a register request to the write's effect, which the interface document left open; it now states the count (section Register port)

## Release 1.0

Release 1.0 is the block as first signed off: `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` from a clean checkout of commit a0f956f ended SIGNOFF PASS with the release bars and the project's checks passing (setup +0.065604 ns, hold +0.03225 ns, die 3.3242e6 um2; runs/release_1_0.rst). Its RTL, scripts, constraints and views (views/) are kept as they were, so that `make` still rebuilds its database and signoff/khovsgol_sf.toml judges it. The release 1.1 clean run rebuilt it with the same final timing, views equal to views/ and SIGNOFF PASS, with the Liberty order noted above. Its models carry no on-chip variation derate, which release 1.1 mends.

## Rebuilding

The test command is `make test`, which `.ci/run` calls after installing pytest and docutils. It checks the documents, runs the model tests, runs `signoff run signoff/khovsgol_sf.toml --only lock,design,bench,coverage,mutants`, applies release 1.1's patches and runs its model tests and `signoff run signoff/khovsgol_sf_eco1.toml --only lock,design,bench`, runs `signoff run signoff/khovsgol_sf_eco2.toml --only lock,design` and the clock-gate check with its failing case, runs the flow through placement with its floorplan check (and the check's failing case), and runs `signoff run --early` on the placed database.

| command | what it builds |
| --- | --- |
| `make gds`, `make handoff` | release 1.0 from synthesis to GDS and its hand-off views in build/flow (about 2 hours at eight threads) |
| `make eco1-src`, `eco1-bench`, `eco1-synth` | release 1.1's patched sources in build/eco1/src, its bench runs, and the release's synthesis script on the patched RTL |
| `make eco1` | release 1.1 in build/eco1/flow from release 1.0's final database: the edit (eco/edit.tcl), its extraction, the repair (eco/repair.tcl), final views, GDS and hand-off views with derated models; `make eco1-views` copies the views into views/release_1_1/, `make eco1-image` draws runs/eco1_routed.png, `make eco1-change-paths` reports the change's endpoints |
| `make eco2` | release 1.2 in build/eco2/flow from release 1.1's final database: the recovery (eco2/recover.tcl), its extraction, release 1.1's repair script, the limit stage (eco2/limits.tcl) on the repaired extraction, final views, GDS and the hand-off from the clock pins; `make eco2-views` copies the views into views/release_1_2/ |
| `make signoff` | the three releases from a clean checkout: release 1.0, release 1.1 on its final database and release 1.2 on release 1.1's, side by side where they can be (`make -j3` inside, each tool at its pinned thread count), each configuration's sign-off run and the project's checks on each database; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make power-idle`, `power-groups` | release 1.1's power at idle from the project's own activity run, and power by group at load (sign-off's table) and at idle |
| `make check-clock-gates`, `check-handoff-readback-pins`, `check-handoff-pin-drives` | release 1.2's own checks; each has a `-fails` target that shows it failing on a bad input |
| `make check-hold-typical`, `check-hold-area`, `check-skew`, `check-xprop`, `check-scan-shift`, `check-handoff-readback`, `check-handoff-readback-derated` | the project's own checks; `make checks-fail`, `check-handoff-readback-fails` and `check-handoff-readback-derated-fails` show each failing on a bad input |
| `make probe-clock-drive` | each corner's model of a final database (PROBE_FLOW, release 1.1's by default) written with and without the driving cell on the clock ports, and the difference by clock and kind of arc (runs/clock_drive_probe.txt) |
| `make model`, `vectors`, `bench` | the Murphi models, the test vectors and the testbench of release 1.0 |

Each flow stage depends on a content stamp of its inputs, so a fresh checkout redoes a stage only when what it reads has changed.

## Tools

| tool | use |
| --- | --- |
| signoff | the project's sign-off command, needed to judge the design: `signoff run signoff/khovsgol_sf.toml`, `signoff/khovsgol_sf_eco1.toml` and `signoff/khovsgol_sf_eco2.toml`. Only SIGNOFF PASS is signed off |
| yosys | synthesis, with its built-in read_slang front end |
| openroad | floorplan, power grid, placement, scan stitching, clock trees, routing, the ECO and the project's timing checks |
| klayout | GDS streaming and the layout pictures |
| verilator | the testbench, run by signoff, and the clock-gate check |
| iverilog | the four-state simulation, the scan shift simulation and the idle activity run |
| python3 with pytest and docutils | the reference model and its tests, the vector generator, the check scripts and the document check |
| patch | applies release 1.1's patches to a copy of the sources |
| rumur | model checking (Debian package rumur), outside CI |
| make | drives every step |

The IHP SG13G2 PDK is read in place from `$PDK_ROOT/ihp-sg13g2`, and the flow platform from `$FLOW_HOME/platforms/ihp-sg13g2`.

## Repository

| path | content |
| --- | --- |
| rtl/ | SystemVerilog RTL of release 1.0, one module per file |
| eco/ | release 1.1: patches of the RTL, model, vectors, bench and tests, the edit and repair scripts, the synthesis comparison |
| eco2/ | release 1.2: the power recovery script |
| tb/ | testbench, vector generator and the generated vectors |
| tests/ | tests of the reference model, tests/cases/ the scenario and counterexample files, tests/checks/ the bad inputs of the own checks |
| model/ | Python reference model, and the Murphi models in model/murphi/ |
| constraints/ | SDC for the func and shift modes, by clock and interface |
| flow/ | one Yosys or OpenROAD script for each stage, and the floorplan check |
| checks/ | the project's own checks |
| signoff/ | sign-off configurations of the three releases, locked limits and the pending list |
| views/ | release 1.0's hand-off views; views/release_1_1/ release 1.1's |
| doc/ | specification, interface, models, integration notes and design review |
| runs/ | the table of runs, the records and the layout pictures |
| mk/ | make fragments for the bench, models, checks, releases 1.1 and 1.2, the hand-off from the pins, the power breakdown, the clock-drive probe and CI |
| .ci/run | the CI entry point |
