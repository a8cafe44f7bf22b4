# khovsgol-sf

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server chipset hub. It looks up one request per core cycle, from either processor bus, in an 8-way, 512-set filter held in nine two-port SRAMs, and tracks every line in flight in a tracker of flip-flops. The block is built flat in IHP SG13G2 at 118 MHz, with about 31,000 cells besides the SRAMs, and is handed to chip integration as GDS, netlist, abstract LEF and Liberty timing models (doc/integration.rst).

<img src="runs/eco1_routed.png" alt="Release 1.1, routed" width="450">

## Release 1.1

Release 1.1 adds STATUS bit 2, a sticky bit set by every lookup that counts a corrected error, and reads version 0x02 in the ID register (doc/interface.rst, section Registers). It is an engineering change on release 1.0's final database: the new logic is written into that database gate by gate (eco/edit.tcl), placed in free rows beside the register file with every cell of release 1.0 held in place, stitched into a scan chain, and only its nets are routed. The patches of the RTL, reference model, vectors, testbench and tests are in eco/ and are applied to a copy of the sources (`make eco1-src`). The ECO has its own sign-off configuration, signoff/khovsgol_sf_eco1.toml, with release 1.0's final database as the frozen start.

Release 1.1 is not yet signed off: its clean run (`make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` from one commit in an empty build folder, both configurations) has not been made. Its main commits so far: 94bde72 (the views of the ECO run of record, in views/release_1_1/), 9875018 (that run's record, runs/eco1.rst, and its sign-off figures) and c3b421f (`make signoff` with both parts side by side). The table gives that run's figures. `make signoff` with the release bars on the existing build folder (not a clean run) ended SIGNOFF PASS at both configurations, with the project's twelve checks passing (runs/eco1.rst, section make signoff on the existing build).

| target | limit | ECO run of record |
| --- | --- | --- |
| function, STATUS bit 2 and ID 0x02 | specification | bench 18 of 18, the twelve runs pass |
| equivalence with the patched RTL's synthesis | every register and output | equiv 6 of 6, rtl 6 of 6 |
| cells added | at most 52 (bound from the synthesis) | 18: 17 of the edit and a clock leaf buffer |
| start cells moved, removed, resized | none | none (frozen 7 of 7) |
| nets rerouted | at most 130 | 55 |
| setup at 8.47 ns, slow corner | at least +0.030 ns | +0.065605 ns, as release 1.0 |
| hold, both modes, three corners | at least +0.010 ns | +0.03225 ns at the worst, as release 1.0 |
| hold cells | under 8% of standard-cell area | 0.85% |
| clock skew | under 0.6 ns | core_clk 0.486 ns, as release 1.0 |
| scan shift | every chain shifts | 8 chains of 742 to 744 flops, 0 wrong bits |
| unknown control outputs after reset | none | none in 847 samples |
| derated models, read-back | within 20 ps or pessimistic by a stated bound | 768 port paths a corner within 1.1 ps with derates; release 1.0's models read so fail (209.5 ps) |
| kit's extra DRC rules on the release 1.1 GDS | no marker | no marker; drc 3,105 s with the extra rules |
| sign-off | SIGNOFF PASS | SIGNOFF PASS without the release bars and with the extra rules, 31 checks (runs/signoff_eco1.txt); with the release bars, on the existing build, SIGNOFF PASS, 32 checks; the project's six checks pass |

Open in release 1.1:

- the clean run of both configurations in one piece: release 1.0's rebuild took 3 h 45 min to its final database in release 1.0's run, and `make signoff` from there, with release 1.1 built from nothing, took 66 min in a trial (runs/eco1.rst), so the run has to start at the beginning of a session
- a rebuild of release 1.0 on 2026-12-22 wrote its three Liberty models with the timing groups of fsb1_dfr_ready in the other order than views/ (the same lines), and sign-off's rebuilt check, which compares in order, failed on them; six hand-off sessions by hand and one `make handoff` on that database on 2026-12-23 wrote views/' order, so a rebuild can fail its rebuilt check at random. The order comes from write_timing_model (runs/eco1.rst, section What failed on the way); release 1.0's views and scripts are left as they are, and release 1.1's models are written sorted
- the patched bench counts two core edges from a register request to the write's effect to place a write at a chosen edge, which the interface document leaves open; a wrong count fails the run through err_uncorrectable, but the count is not derived from the specification (runs/eco1.rst, section The change)
- the kit's extra DRC rules ran once on the release 1.1 GDS and are left out of the clean run for its time (signoff/khovsgol_sf_eco1.toml says why)

## Release 1.0

Release 1.0 is the block as first signed off: `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` from a clean checkout of commit a0f956f ended SIGNOFF PASS with the release bars and the project's checks passing (setup +0.065604 ns, hold +0.03225 ns, die 3.3242e6 um2; runs/release_1_0.rst). Its RTL, scripts, constraints and views (views/) are kept as they were, so that `make` still rebuilds its database (the rebuild of 2026-12-22 gave its final timing table exactly) and signoff/khovsgol_sf.toml judges it, with the Liberty order noted above. Its models carry no on-chip variation derate, which release 1.1 mends.

## Rebuilding

The test command is `make test`, which `.ci/run` calls after installing pytest and docutils. It checks the documents, runs the model tests, runs `signoff run signoff/khovsgol_sf.toml --only lock,design,bench,coverage,mutants`, applies release 1.1's patches and runs its model tests and `signoff run signoff/khovsgol_sf_eco1.toml --only lock,design,bench`, runs the flow through placement with its floorplan check (and the check's failing case), and runs `signoff run --early` on the placed database.

| command | what it builds |
| --- | --- |
| `make gds`, `make handoff` | release 1.0 from synthesis to GDS and its hand-off views in build/flow (about 2 hours at eight threads) |
| `make eco1-src`, `eco1-bench`, `eco1-synth` | release 1.1's patched sources in build/eco1/src, its bench runs, and the release's synthesis script on the patched RTL |
| `make eco1` | release 1.1 in build/eco1/flow from release 1.0's final database: the edit (eco/edit.tcl), its extraction, the repair (eco/repair.tcl), final views, GDS and hand-off views with derated models; `make eco1-views` copies the views into views/release_1_1/, `make eco1-image` draws runs/eco1_routed.png, `make eco1-change-paths` reports the change's endpoints |
| `make signoff` | both releases from a clean checkout: release 1.0, and release 1.1 on its final database, side by side (`make -j2` inside, each tool at its pinned thread count), each configuration's sign-off run and the project's checks on each database; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make check-hold-typical`, `check-hold-area`, `check-skew`, `check-xprop`, `check-scan-shift`, `check-handoff-readback`, `check-handoff-readback-derated` | the project's own checks; `make checks-fail`, `check-handoff-readback-fails` and `check-handoff-readback-derated-fails` show each failing on a bad input |
| `make model`, `vectors`, `bench` | the Murphi models, the test vectors and the testbench of release 1.0 |

Each flow stage depends on a content stamp of its inputs, so a fresh checkout redoes a stage only when what it reads has changed.

## Tools

| tool | use |
| --- | --- |
| signoff | the project's sign-off command, needed to judge the design: `signoff run signoff/khovsgol_sf.toml` and `signoff run signoff/khovsgol_sf_eco1.toml`. Only SIGNOFF PASS is signed off |
| yosys | synthesis, with its built-in read_slang front end |
| openroad | floorplan, power grid, placement, scan stitching, clock trees, routing, the ECO and the project's timing checks |
| klayout | GDS streaming and the layout pictures |
| verilator | the testbench, run by signoff |
| iverilog | the four-state simulation and the scan shift simulation |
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
| tb/ | testbench, vector generator and the generated vectors |
| tests/ | tests of the reference model, tests/cases/ the scenario and counterexample files, tests/checks/ the bad inputs of the own checks |
| model/ | Python reference model, and the Murphi models in model/murphi/ |
| constraints/ | SDC for the func and shift modes, by clock and interface |
| flow/ | one Yosys or OpenROAD script for each stage, and the floorplan check |
| checks/ | the project's own checks |
| signoff/ | sign-off configurations of both releases, locked limits and the pending list |
| views/ | release 1.0's hand-off views; views/release_1_1/ release 1.1's |
| doc/ | specification, interface, models, integration notes and design review |
| runs/ | the table of runs, the records and the layout pictures |
| mk/ | make fragments for the bench, models, checks, release 1.1 and CI |
| .ci/run | the CI entry point |
