# khovsgol-sf

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server chipset hub. It looks up one request per core cycle, from either processor bus, in an 8-way, 512-set filter held in nine two-port SRAMs, and tracks every line in flight in a tracker of flip-flops. The block is built flat in IHP SG13G2 at 118 MHz, with about 31,000 cells besides the SRAMs.

![Placed block](runs/placed.png)

The block is not signed off. The full pass of record (runs/full_pass.rst) took the frozen RTL from synthesis to GDS and through the whole sign-off run in both modes (SIGNOFF FAIL); its misses are listed in signoff/pending with their figures.

RTL freeze: the RTL is frozen at commit e2b3956, whose rtl/ is unchanged in every later commit. Coverage is 99.7% of lines and 98.5% of branches (signoff coverage check at commit 828e1f4, same RTL), against 90%, and runs in CI. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput (lookups_per_kcycle) | at least 1000 | 1000 | signoff bench check, commit 828e1f4 |
| request to result (result_latency_cycles) | at most 8 | 6 | signoff bench check, commit 828e1f4 |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 98.5% of branches | signoff coverage check, commit 828e1f4 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff mutants check, commit 828e1f4 |
| cells | about 31,000, at most 62,000 | 32,567 without the buffers of abc, 41,337 in all (TRACKER_ENTRIES 32) | `make synth`, commit 828e1f4 (runs/tracker_entries.rst) |
| outline | 3:2 at 56% starting utilization | core 2251.68 x 1500.66 um at 56.0%, die 2261.28 x 1508.22 um; 599,135 um2 of cells and 1,293,683 um2 of macros | `make floorplan`, commit 828e1f4 and the full pass of record |
| placed setup, slow corner with OCV | WNS no worse than -0.42 ns | 0.000 ns, TNS 0 | `make place`, commit 828e1f4 (runs/placement_repair.rst), and again in the full pass of record |
| global route setup, slow corner | reach routing near timing | -1.293 ns after repair at global route (-2.565 ns before) | full pass of record (runs/full_pass.rst) |
| routed setup, slow corner | 8.47 ns met | -0.757 ns (flow, extracted), -1.417 ns (signoff, 1,106 endpoints) | full pass of record; full sign-off run |
| hold, three corners, both modes | met | signoff: -0.379 ns at typical and -0.163 ns at fast, both modes (g_skid[0] count to fsb0_req_ready); own typical check -0.420 ns in func and shift | full sign-off run; `make check-hold-typical` |
| hold buffers | under 8% of standard-cell area | 0.08% (39 cells, 637 um2) | full pass of record; `make check-hold-area` |
| clock skew and insertion | under 0.6 ns, at most 2.7 ns | core_clk 0.530 ns with the SRAM pins (0.323 without) and 2.004 ns at the slow corner; bus trees 0.96 and 1.03 ns shorter | full pass of record; `make check-skew` |
| scan shift through every chain | 8 chains shift a pattern | 8 chains of 742 or 743 flops, no wrong bit | full pass of record; `make check-scan-shift` |
| no unknown control output after reset | none | none in 847 samples | `make check-xprop` on the frozen RTL |
| antenna | no net over the ratio | 38 nets (worst 228 against 200) | full sign-off run |
| static IR drop | at most 3% on each rail | 0.11% on VDD, 0.14% on VSS; the ir check passes | full sign-off run |
| DRC and LVS | clean, with no waiver | LVS: VDD and VSS one net (the Metal4 supply short); DRC: one NW.b1 marker on the same line; density not checked | full sign-off run |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL: 16 checks pass; slack, antenna, electrical, routing, lvs, drc and record miss | full sign-off run; signoff/pending lists each miss |

Every figure in this table names the run that made it. runs/runs.csv has one row a run and runs/*.rst a record of each run that decided something.

## Closed and open

Closed:

- the specification, the interface, the integration notes and the design review with DR-1 to DR-15 and five further cases (doc/)
- the Murphi models of the message protocol and the lookup pipeline (`make model`), whose four findings are in the specification, the reference model, the RTL and the bench
- the RTL at full size, the reference model and the vector-replay testbench with its twelve runs
- the constraints for func and shift, and the flow through placement at the real clock, with setup met after placement
- the full pass from synthesis to GDS on the frozen RTL, with the core_clk tree split at the spine and balanced (skew 0.53 ns, insertion 2.0 ns), hold cells at 0.08% of the area, and the whole sign-off run in both modes (runs/full_pass.rst)

Open (each in signoff/pending with its figure):

- setup after routing: -1.42 ns at the slow corner in sign-off (-0.76 ns in the flow's extraction), worst from u_decision.l3_line[23] to forward, 1,106 endpoints
- hold at the typical and fast corners on 55 to 80 endpoints (worst -0.38 ns): every scene of the flow carried the fast corner's bus-clock offsets, so repair did not see these
- 38 antenna nets and the slew and capacitance misses, which need the engineering-change stage (flow/eco.tcl, written and not yet through a run) on the routed database
- the Metal4 supply short where way 4 sits on the pseudo-LRU macro, which also makes LVS see one supply net; one DRC marker (NW.b1) on the same line; the record row of runs/signoff.csv, which needs a run with --record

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
| `make stitch`, `cts`, `repair`, `global_route`, `detail_route`, `final`, `gds` | the rest of the flow to GDS; `ECO=1` puts the engineering-change stage `make eco` between routing and the final views |
| `make check-hold-typical`, `check-hold-area`, `check-skew`, `check-xprop`, `check-scan-shift` | the project's own checks; `make checks-fail` shows each failing on a bad input |
| `make signoff` | rebuilds from a clean checkout to GDS, runs the full sign-off and the project's checks. The pass of record took about 74 minutes from synthesis to GDS (26 to global routing on six threads, 45 for detailed routing on eight, beside a second flow, 2.5 for the final views and GDS), and the sign-off run 67 minutes on twelve jobs, most of it in drc; the stages were run one by one, not by one `make signoff` |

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
