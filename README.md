# khovsgol-sf

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server chipset hub. It looks up one request per core cycle, from either processor bus, in an 8-way, 512-set filter held in nine two-port SRAMs, and tracks every line in flight in a tracker of flip-flops. The block is built flat in IHP SG13G2 at 118 MHz, with about 31,000 cells besides the SRAMs.

![Placed block](runs/placed.png)

The block is not signed off. The first full pass from placement to GDS has run once, on an earlier RTL, and its misses are listed in signoff/pending.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput (lookups_per_kcycle) | at least 1000 | 1000 | signoff bench check, commit 828e1f4 |
| request to result (result_latency_cycles) | at most 8 | 6 | signoff bench check, commit 828e1f4 |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 98.5% of branches | signoff coverage check, commit 828e1f4 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff mutants check, commit 828e1f4 |
| cells | about 31,000, at most 62,000 | 32,567 without the buffers of abc, 41,337 in all (TRACKER_ENTRIES 32) | `make synth`, commit 828e1f4 (runs/tracker_entries.rst) |
| outline | 3:2 at 56% starting utilization | core 2251.68 x 1500.66 um at 56.0% | `make floorplan`, commit 828e1f4 |
| placed setup, slow corner with OCV | WNS no worse than -0.42 ns | 0.000 ns, TNS 0 | `make place`, commit 828e1f4 (runs/placement_repair.rst) |
| routed setup, slow corner | 8.47 ns met | -4.795 ns (flow), -6.13 ns (signoff) | first full pass on the RTL after commit bb27975 (runs/first_full_pass.rst) |
| hold, three corners, both modes | met | -0.67 ns at the slow corner (signoff); typical -0.713 ns func, -1.507 ns shift | first full pass; `make check-hold-typical` |
| hold buffers | under 8% of standard-cell area | 1.58% (789 cells) | first full pass; `make check-hold-area` |
| clock skew and insertion | under 0.6 ns, at most 2.7 ns | core_clk 1.52 ns and 3.52 ns at the slow corner | first full pass; `make check-skew` |
| scan shift through every chain | 8 chains shift a pattern | 8 chains of 735 or 736 flops pass | first full pass; `make check-scan-shift` |
| no unknown control output after reset | none | none in 847 samples | `make check-xprop`, commit 828e1f4 RTL |
| static IR drop | at most 3% on each rail | not measured | the power check needs the current RTL's routed netlist |
| DRC and LVS | clean, with no waiver | not run | none yet |
| sign-off | SIGNOFF PASS in both modes | not reached | signoff/pending lists each miss |

Every figure in this table names the run that made it. runs/runs.csv has one row a run and runs/*.rst a record of each run that decided something.

## Closed and open

Closed:

- the specification, the interface, the integration notes and the design review with DR-1 to DR-15 and five further cases (doc/)
- the Murphi models of the message protocol and the lookup pipeline (`make model`), whose four findings are in the specification, the reference model, the RTL and the bench
- the RTL at full size, the reference model and the vector-replay testbench with its twelve runs
- the constraints for func and shift, and the flow through placement at the real clock, with setup met after placement

Open:

- timing after routing: the core_clk tree across the SRAM spine is 1.46 ns skewed and 3.67 ns long, and setup misses by about 5 ns once nets detour around the spine
- hold at the fast and typical corners, antenna repair on the routed database, the min-area patches lost when the database was written after extraction, one supply short, DRC, LVS, power and IR drop
- the full pass on the current RTL; gate-level simulation and RTL equivalence failed only because the routed netlist predates the protocol corrections
- RTL freeze, which waits for the first passing full run

## Tools

| tool | use |
| --- | --- |
| signoff | the project's sign-off command, needed to judge the design: `signoff run signoff/khovsgol_sf.toml`. Only SIGNOFF PASS is signed off |
| yosys | synthesis, with its built-in read_slang front end |
| openroad | floorplan, power grid, placement, scan stitching, clock trees, routing and the project's timing checks |
| klayout | GDS streaming and the layout pictures |
| verilator | the testbench, run by signoff |
| iverilog | the four-state simulation and the scan shift simulation |
| python3 with pytest and docutils | the reference model and its tests, the vector generator, the check scripts and the document check |
| rumur | model checking (Debian package rumur), outside CI |
| make | drives every step |

The IHP SG13G2 PDK is read in place from `$PDK_ROOT/ihp-sg13g2`, and the flow platform from `$FLOW_HOME/platforms/ihp-sg13g2`.

## Running

The test command is `make test`, which `.ci/run` calls after installing pytest and docutils. It checks the documents, runs the model tests, runs `signoff run signoff/khovsgol_sf.toml --only lock,design,bench,coverage,mutants`, runs the flow through placement with its floorplan and scan check (and the check's failing case), and runs `signoff run --early` on the placed database. It took 14 minutes in a fresh clone on this machine.

| command | what it does |
| --- | --- |
| `make test` | the CI checks above |
| `make model` | the Murphi models (about 6 minutes); `make model-faults` shows each check failing on a broken model |
| `make vectors` | drives the scenarios and directed cases through the reference model and writes tb/vectors |
| `make bench` | builds and runs the testbench locally with Verilator |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the flow through placement, each stage from the previous checkpoint |
| `make stitch`, `cts`, `repair`, `global_route`, `detail_route`, `final`, `gds` | the rest of the flow to GDS |
| `make check-hold-typical`, `check-hold-area`, `check-skew`, `check-xprop`, `check-scan-shift` | the project's own checks; `make checks-fail` shows each failing on a bad input |
| `make signoff` | rebuilds from a clean checkout to GDS, runs the full sign-off and the project's checks. It has not yet run whole; the first full pass took about two hours from placement to GDS |

Each flow stage depends on a content stamp of its inputs, so a fresh checkout redoes a stage only when what it reads has changed.

## Repository

| path | content |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, vector generator and the generated vectors |
| tests/ | tests of the reference model, tests/cases/ the scenario and counterexample files, tests/checks/ the bad inputs of the own checks |
| model/ | Python reference model, and the Murphi models in model/murphi/ |
| constraints/ | SDC for the func and shift modes, by clock and interface |
| flow/ | one Yosys or OpenROAD script for each stage, and the floorplan check |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, models, integration notes and design review |
| runs/ | the table of runs, the records and the layout pictures |
| mk/ | make fragments for the bench, models, checks and CI |
| .ci/run | the CI entry point |
