# khovsgol-sf

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server chipset hub. It looks up one request per core cycle, from either processor bus, in an 8-way, 512-set filter held in nine two-port SRAMs, and tracks every line in flight in a tracker of flip-flops. The block is built flat in IHP SG13G2 at 118 MHz, with about 31,000 cells besides the SRAMs.

![Placed block, sixth full pass](runs/placed.png)

![Routed block, sixth full pass with the closing change run twice](runs/routed.png)

The pass of record is the sixth full pass with the closing change run twice (runs/sixth_full_pass.rst, section The closing change run twice: the pass of record). The frozen RTL went from synthesis to the change stage's extraction with the scripts of commit 34bbe1b, and through both closing changes, the final views and the GDS with those of commit fab2c55 (build folder flow9e, eight threads). Its whole sign-off run, with the views in views/ (committed with the run's records in commit 7c0049a) and `--record`, ended SIGNOFF PASS in both modes at the three corners, 30 checks passed and signoff/pending empty: setup +0.0656 ns at the slow corner, hold +0.03225 ns at the worst, die area 3,324,162 um2 within its goal of 3,360,000 um2 (runs/signoff_sixth_pass_close_twice.txt). The figures below that name this pass come from that run and the project's checks on the same database.

The same pass with one closing change (the sixth pass's first sign-off run) ended SIGNOFF FAIL on setup (-0.117 ns on one endpoint) and on 13 buffers over their load limit; the closing change run a second time on its own extraction closed both. The fifth full pass was signed off under the lock of its time but misses the die-area goal of the current lock (3,410,507 um2). The fifth, fourth, third, second and first full passes stay on record for comparison.

RTL freeze: the RTL is frozen at commit e2b3956, whose rtl/ is unchanged in every later commit. Coverage is 99.7% of lines and 98.5% of branches (signoff coverage check at commit 828e1f4, same RTL), against 90%, and runs in CI. A later RTL change needs a reason from a report, a review or a failing test.

## Release 1.0

Release 1.0 is the run of `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` in one piece, in a fresh clone of commit a0f956f with an empty build folder, from 2026-12-22 02:08:00 to 06:24:36 UTC (4 h 16 min 36 s, eight threads for the flow, eight sign-off jobs, return code 0). Sign-off ended SIGNOFF PASS with its release bars: 31 checks passed, lock, rebuilt (5 of 5 views) and record (17 of 17, every figure equal to runs/signoff.csv) among them, and none open; the project's six checks all passed (runs/release_1_0.rst, runs/signoff_release_1_0.txt). The figures are those of the pass of record, the sixth full pass with the closing change run twice (scripts of commits 34bbe1b through the change stage and fab2c55 for the closing changes, final views and GDS; views and records committed in 7c0049a): every database of the run equals that pass's byte for byte, and its GDS differs only in date fields (strmcmp finds no layout difference).

| target | limit | release 1.0 |
| --- | --- | --- |
| throughput, lookups per 1000 cycles | at least 1000 | 1000 |
| request to result | at most 8 cycles | 6 |
| RTL coverage | 90% of lines and of branches | 99.71% of lines, 98.51% of branches |
| mutants caught | at least 85%, 70% in control logic | 29 of 30, 20 of 20 |
| die area | at most 3,360,000 um2 | 3.3242e6 um2 |
| setup at 8.47 ns, slow corner | met, at least +0.030 ns | +0.065604 ns (merged_victim_tag[4] to u_tracker.valid[12]) |
| hold, both modes, three corners | met, at least +0.010 ns | +0.03225 ns at the worst (typical, shift, fsb0_dfr_agent[1]); fast +0.032672 ns; slow +0.11953 ns |
| slew, capacitance, fanout | no pin over | none over in either mode at any corner |
| hold cells | under 8% of standard-cell area | 0.85% (417 cells, 6,809.4 um2) |
| clock skew and insertion | under 0.6 ns, at most 2.7 ns | core_clk 0.486 ns with the SRAM clock pins, insertion 1.978 ns at the slow corner |
| scan shift | every chain shifts | 8 chains of 742 or 743 flops, 0 wrong bits with either clock late |
| no unknown control output after reset | none | none in 847 samples, RTL and netlist |
| static IR drop | at most 3% on each rail | 0.124% on VSS, 0.116% on VDD |
| antenna, routing, DRC, LVS | clean, no waiver | pass (SRAMs as black boxes) |
| hand-off read-back | port slacks within 20 ps | within 1.1 ps, 768 port paths a corner |
| sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS with --release, signoff/pending empty |

Closed in release 1.0: the RTL and its bench, coverage and mutants; synthesis to GDS at full size with setup, hold, electrical, antenna, IR, DRC and LVS met in both modes at three corners; the hold-closure report (runs/hold_closure.rst); the hand-off views committed in views/ and equal to the release's rebuild; the integration notes (doc/integration.rst); the project's own checks.

Open in release 1.0, each left as it stands in the release:

- the Liberty models carry no on-chip variation derate, because write_timing_model sets derates aside: with the block's 5% derates the inputs differ from the block's own timing by up to 0.209 ns in setup at the slow corner (read-back of the release); the chip applies its own derates at the top (doc/integration.rst, section Hand-off)
- the closing change's own view after its buffering round is pessimistic on a split net (-0.068 ns in the view where routing and extraction gave +0.066 ns); the final extraction and sign-off judge the result, so the release's figures are not affected, but the stage can buffer more than needed
- one mutant survives (29 of 30): it forces the corrected-error counter's clock-gate enable to 1, which is functionally equivalent and shows only in power
- sign-off's drc did not check density nor run the kit's extra rules (its note for a release over 10,000 cells), and its equivalence and RTL checks compared with scan_en at 0 only; shift is covered by the project's scan-shift check

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput (lookups_per_kcycle) | at least 1000 | 1000 | signoff bench check, commit 828e1f4 |
| request to result (result_latency_cycles) | at most 8 | 6 | signoff bench check, commit 828e1f4 |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 98.5% of branches | signoff coverage check, commit 828e1f4 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff mutants check, commit 828e1f4 |
| cells | about 31,000, at most 62,000 | 32,567 without the buffers of abc, 41,337 in all (TRACKER_ENTRIES 32) | `make synth`, commit 828e1f4 (runs/tracker_entries.rst) |
| outline | 3:2 at 56% starting utilization | core 2222.40 x 1481.76 um at 56.0%, die 2232.00 x 1489.32 um; 550,451 um2 of cells with shared tie cells and 1,293,683 um2 of macros (fifth pass: core 2251.68 x 1500.66 um, 599,135 um2 of cells with a tie cell for every tied pin) | `make floorplan`, sixth full pass (runs/sixth_full_pass.rst) |
| die area (goal) | at most 3,360,000 um2 | 3,324,162 um2; fifth pass 3,410,507 um2 | signoff goals check, sixth full pass |
| tie cells | shared, within Liberty's fanout | 1,445 in the final netlist (1,326 sg13g2_tiehi, 119 sg13g2_tielo), at most 8 loads each within 50 um (width plus height); fifth pass 6,777 | sixth full pass |
| placed setup, slow corner with OCV | WNS no worse than -0.42 ns | -0.044 ns (loads scaled by 1.12 as sign-off scales them); -0.067 ns in the second full pass, 0.000 ns in the first | third full pass (`make place` stage); runs/placement_repair.rst for the first |
| global route setup, slow corner | reach routing near timing | -0.426 ns after two rounds of repair, each followed by a global routing (-3.259 ns before, -1.949 ns after the first round); third pass -0.765 ns | fourth full pass (runs/fourth_full_pass.rst) |
| routed setup, slow corner | 8.47 ns met, at least +0.030 ns at sign-off | pass of record: signoff +0.0656 ns (merged_victim_tag[4] to u_tracker.valid[12]), the flow's final views +0.066 ns; sixth pass with one closing change: signoff -0.117 ns on 1 of 12,891 endpoints; fifth pass signoff: met, +0.0429 ns at the slow corner in func, 12,890 endpoints; flow extraction with sign-off's scale: +0.043 ns; fourth pass -0.166 ns on 25 endpoints, third pass -0.373 ns | full sign-off runs of the pass of record (runs/sixth_full_pass.rst) and of the fifth pass (runs/fifth_full_pass.rst) |
| hold, three corners, both modes | met, at least +0.010 ns at sign-off | pass of record: signoff +0.03225 ns at the worst (typical, core_clk into fsb0_clk at fsb0_dfr_agent[1]; fast +0.0327 ns at g_way[0].u_sram.bist_write_data[0]), +0.1195 ns at slow, the flow's final views within 2 ps of these, own typical check +0.032 ns in both modes; sixth pass with one closing change: signoff +0.032 ns at the worst (typical in both modes at fsb0_dfr_agent[1], core_clk into fsb0_clk; fast at g_way[0].u_sram.bist_write_data[0] from bist_wdata[0]), +0.118 ns at slow, the flow's final views +0.032 ns at the worst, own typical check +0.032 ns in both modes; fifth pass signoff: met, +0.002 ns at the worst, in shift at the fast corner (cfg_req_level into u_regfile.u_req_sync.stage1); in func +0.011 ns at the fast corner (g_way[0].u_sram.bist_write_data[26] into the g_way[7] SRAM), +0.038 ns at typical, +0.106 ns at slow; own typical check +0.011 ns in func and in shift (g_way[7] B_BIST_DIN[26]); fourth pass -0.005 ns at the fast corner on the input mem_cpl_addr[13], where the flow's view, reading its constraints before the parasitics, read +0.040 ns | full sign-off runs of the pass of record and of the fifth pass; `make check-hold-typical` |
| hold buffers | under 8% of standard-cell area | pass of record 0.85% (417 delay and hold cells, 6,809 um2 of 804,231 um2); sixth pass with one closing change 0.85% (417 delay and hold cells, 6,809 um2 of 803,264 um2; the 355 listed by the stages 0.72%); fifth pass 1.49% (792 delay and hold cells, 12,973 um2; 742 of the 745 cells the stages listed, 1.39%) | pass of record and fifth full pass; `make check-hold-area` |
| clock skew and insertion | under 0.6 ns, at most 2.7 ns | pass of record: core_clk 0.486 ns with the SRAM pins (0.318 without) and insertion 1.978 ns at the slow corner, 0.322 and 0.226 ns at typical and fast, SRAM pins 0.212 ns ahead on average; sixth pass with one closing change: core_clk 0.482 ns with the SRAM pins (0.315 without) and insertion 1.976 ns at the slow corner, 0.319 and 0.224 ns at typical and fast; SRAM pins 0.211 ns ahead on average (g_way[0] 0.011 ns behind, g_way[7] 0.301 ns ahead); fifth pass: core_clk 0.442 ns with the SRAM pins (0.290 without) and insertion 2.000 ns at the slow corner, 0.282 and 0.194 ns at typical and fast; SRAM pins 0.164 ns ahead, short of the plan's 0.25 ns; bus trees 1.03 ns shorter; third pass 0.654 ns and 2.201 ns | pass of record and fifth full pass; `make check-skew` |
| scan shift through every chain | 8 chains shift a pattern | 8 chains of 742 or 743 flops, no wrong bit, with the bus and core clocks offset either way | pass of record and fifth full pass; `make check-scan-shift` |
| no unknown control output after reset | none | none in 847 samples | `make check-xprop` on the frozen RTL |
| antenna | no net over the ratio | none; second pass 1, first pass 38 | full sign-off runs of the pass of record and of the fifth, fourth and third passes |
| static IR drop | at most 3% on each rail | pass of record 0.116% (1.40 mV) on VDD and 0.124% (1.49 mV) on VSS; 0.13% on VDD and VSS in the second pass's run from the routed database | full sign-off runs of the pass of record and of the fifth, fourth, third and second passes |
| DRC and LVS | clean, with no waiver | both pass (the SRAMs are black boxes); density not checked by the run | full sign-off runs of the pass of record and of the fifth, fourth and third passes |
| sign-off | SIGNOFF PASS in both modes | pass of record: SIGNOFF PASS, 30 checks pass, rebuilt among them (5 committed views), signoff/pending empty, runs/signoff.csv written with --record (runs/signoff_sixth_pass_close_twice.txt); sixth pass with one closing change: SIGNOFF FAIL on slack and electrical (setup -0.117 ns on one endpoint, 13 load misses) and on goals' stale pending row, 26 checks pass (runs/signoff_sixth_pass.txt); fifth pass: SIGNOFF PASS: 29 checks pass, none open (the run wrote runs/signoff.csv with --record); in the clean clone's `make signoff` SIGNOFF PASS with record compared (17 of 17) and lock not applicable there. The fourth pass ended OPEN on slack and electrical | full sign-off runs of the pass of record (runs/signoff_sixth_pass_close_twice.txt), of the sixth pass and of the fifth pass (runs/signoff_fifth_pass.txt, runs/signoff_fifth_pass_clean.txt) |

Every figure in this table names the run that made it. runs/runs.csv has one row a run and runs/*.rst a record of each run that decided something.

## Closed and open

Closed:

- the specification, the interface, the integration notes and the design review with DR-1 to DR-15 and five further cases (doc/)
- the Murphi models of the message protocol and the lookup pipeline (`make model`), whose four findings are in the specification, the reference model, the RTL and the bench
- the RTL at full size, the reference model and the vector-replay testbench with its twelve runs
- the constraints for func and shift, and the flow through placement at the real clock, with setup met after placement
- the full pass from synthesis to GDS on the frozen RTL, with the core_clk tree split at the spine and balanced, and the whole sign-off run in both modes (runs/full_pass.rst)
- the second full pass (runs/second_full_pass.rst): the stages after the tree time the three corners in one mode with sign-off's capacitance scale, which mended the hold misses at typical that the per-corner scenes hid; the spine's halves stand 2 um apart, which removed the Metal4 supply short, the LVS merge of VDD and VSS and the NW.b1 marker of the first pass; antennas are repaired after routing (38 nets to 1); the repair at global routing is followed by a second global routing (setup -2.30 ns there, against -7.04 ns after an incremental one)
- the engineering-change stage (`ECO=1`, now the default): with the antenna repair moved into it, it ran through from the second pass's global routing, and its views passed the whole sign-off run but for slack, antenna and electrical (setup -1.100 to -0.678 ns, 41 to 3 slew and 13 to 4 capacitance misses, typical hold in func met; runs/second_full_pass.rst, runs/signoff_second_pass_eco.txt)
- the third full pass (runs/third_full_pass.rst): hold repaired against each corner's own bus-clock offsets, bus registers held before the last global placement, rebuffer chains removed, the late clock gate and the fsb0 root's fanout mended in the tree, SRAM pins and antenna pins buffered in the change stage, slice_id bounded in shift as in func. Sign-off: hold met everywhere, no antenna, slew, capacitance or fanout miss, setup -0.373 ns on 12 endpoints
- the fourth full pass (runs/fourth_full_pass.rst): the two wait-queue clock gates and one SRAM buffer reach earlier tree nets, a second repair round after global routing, the change stage's delay cells beside their loads. Sign-off: setup -0.166 ns, core_clk skew within the limit at every corner (0.445 ns at the slow corner), no antenna miss, drc, lvs, routing and ir pass
- `make signoff` from a clean checkout (commit 7275cd2, the third pass's scripts): the flow to GDS took 3 hours 20 minutes on six threads and gave the third pass's final figures exactly (runs/fourth_full_pass.rst)
- the fifth full pass (runs/fifth_full_pass.rst): the closing change (flow/eco_close.tcl) on the change stage's extracted database, with setup repaired by sizing on the extracted parasitics, SRAM pins near their limits buffered and paths from the inputs held; the closing change and the final views read the constraints after the parasitics, as sign-off does, which showed the hold miss on mem_cpl_addr[13] that the flow had read as met. Sign-off: SIGNOFF PASS, setup +0.043 ns, hold +0.002 ns at the worst
- `make signoff` from a clean checkout of commit a7ce442 (the fourth pass's scripts) to GDS in 2 hours 12 minutes on six threads, with the fourth pass's final figures exactly; the same clone brought to commit 98a4eaf rebuilt only the new stages, the final views and the GDS (52 minutes), with the fifth pass's figures exactly, and at commit 458533e `make signoff` rebuilt nothing and ended SIGNOFF PASS with the project's checks passing (66 minutes; runs/fifth_full_pass.rst)

- the sixth full pass (runs/sixth_full_pass.rst): tie cells shared (1,445 in the final netlist, in place of 6,777), die 3,324,162 um2 within the goal; repair, global routing, the change stage, the closing change and the final views time func and shift at the three corners, each with its own bus-clock offsets, and shift hold went from +0.002 to +0.032 ns; the flow's final figures agree with sign-off's within 5 ps in every mode and corner; no pin over the flow's 1 ns slew target; the own typical-hold check's gap to sign-off (0.048 ns on this pass) traced to the kit's later revision of the cell Liberty, which the own checks now no longer read
- the pass of record (runs/sixth_full_pass.rst, section The closing change run twice): the closing change runs a second time on the first one's routed database and its own extraction (`CLOSE=2`), which took setup from -0.019 to +0.0656 ns and left no load miss; SIGNOFF PASS in both modes at the three corners with signoff/pending empty, the project's checks all pass on it
- the hand-off views of the pass of record committed in views/ (abstract LEF, the three Liberty models, the port timing data sheet) and listed under [[rebuilt]], which passed in its sign-off run; doc/integration.rst gives the port budgets as met from that data sheet
- release 1.0 (section Release 1.0 above, runs/release_1_0.rst): `make signoff` with --release in one piece from a clean checkout of commit a0f956f, SIGNOFF PASS and the project's checks passing, with the pass of record's figures exactly
- the hold-closure report (runs/hold_closure.rst, `make hold-closure`, generated on the pass of record and again on the release 1.0 database, with the same tables) and the hand-off read-back (`make check-handoff-readback`: PASS on the pass of record, every compared port path within 1.1 ps without derates; `make check-handoff-readback-fails` fails on a model without the setup arc of fsb0_req_valid, seen on the sixth pass)

Open:

- the closing change's own view after its buffering round puts a split net's whole extracted wire on the stub between the driver and the new buffer (-0.068 ns in the view at the enable of u_tracker.g_entry[5]'s clock gate, +0.066 ns after routing and extraction in the second change; the stub is 0.8 fF routed). The view is pessimistic there, and the final extraction and sign-off judge; the stage does not yet drop a split net's stale parasitics
- the hold-cell list of a stage that runs again in the same build folder keeps the names of its earlier run (three names in the pass of record's folder, which the hold-area check reports as not found); a build from an empty folder does not have them (release 1.0: 355 of 355 listed found)
- the Liberty models carry no on-chip variation derate (write_timing_model sets them aside): with the block's 5% derates applied to the model's arcs at the top, the inputs differ from the block's own timing by up to 0.209 ns in setup at the slow corner (doc/integration.rst, section Hand-off)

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

The test command is `make test`, which `.ci/run` calls after installing pytest and docutils. It checks the documents, runs the model tests, runs `signoff run signoff/khovsgol_sf.toml --only lock,design,bench,coverage,mutants`, runs the flow through placement with its floorplan and scan check (and the check's failing case), and runs `signoff run --early` on the placed database. It took 14 minutes in a fresh clone on this machine at commit b091ea9 (`make test THREADS=4 SIGNOFF_JOBS=4`, beside a layout run).

| command | what it does |
| --- | --- |
| `make test` | the CI checks above |
| `make model` | the Murphi models (about 6 minutes); `make model-faults` shows each check failing on a broken model |
| `make vectors` | drives the scenarios and directed cases through the reference model and writes tb/vectors |
| `make bench` | builds and runs the testbench locally with Verilator |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the flow through placement, each stage from the previous checkpoint |
| `make stitch`, `cts`, `repair`, `global_route`, `detail_route`, `final`, `gds` | the rest of the flow to GDS; `ECO=1` puts extraction (flow/extract.tcl) and the engineering-change stage `make eco` between routing and the final views, and leaves the antenna repair to that stage; `CLOSE=2` (the default with `ECO=1`) adds the extraction of the change stage's database (flow/extract_eco.tcl), the closing change `make close` (flow/eco_close.tcl), the extraction of its database and the closing change again on that extraction, `make close2`, from which the final views are taken; `CLOSE=1` stops after the first closing change |
| `make handoff` | the views for chip integration in build/flow/handoff/: GDS, DEF, netlist, abstract LEF, and for each corner a Liberty timing model, the SPEF and the SDC of both modes, each timed in a session of its own corner as sign-off times it, the port timing data sheet and a SHA-256 manifest; `make views` copies the LEF, the three Liberty models and the data sheet into views/, which is committed from the pass of record and listed under [[rebuilt]] for sign-off's rebuilt check (six openroad sessions, 3 minutes on the pass of record's database at eight threads) |
| `make check-hold-typical`, `check-hold-area`, `check-skew`, `check-xprop`, `check-scan-shift` | the project's own checks; `make checks-fail` shows each failing on a bad input |
| `make signoff` | rebuilds from a clean checkout to GDS, runs the full sign-off and the project's checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. Run whole in a fresh clone of commit 7275cd2 (the third pass's scripts) with `THREADS=6`, beside other runs on this machine: synthesis to GDS in 3 hours 20 minutes and the whole command in 4 hours 35 minutes (sign-off about 70 minutes on six jobs, the project's checks 5); it gave the third pass's figures exactly, sign-off ended OPEN on slack and the skew check failed, as in the third pass. The fourth pass's stages, run one by one from the third pass's stitched database: the tree 5 minutes (two threads), the repair after it 7, global routing with its two repair rounds 31 (four threads), detailed routing 61, extraction 1, the change stage 33, the final views 2 and the GDS 14 seconds (eight threads, beside the clean rebuild); its sign-off run 70 minutes on eight jobs, most of it in drc, and the project's checks about 10 minutes. A fresh clone of commit a7ce442 (the fourth pass's scripts), `THREADS=6`, went from synthesis to GDS in 2 hours 12 minutes with the fourth pass's figures exactly; brought to commit 98a4eaf, `make gds` there ran only the extraction of the change stage's database, the closing change (48 minutes), the final views and the GDS, 52 minutes, with the fifth pass's figures exactly; at commit 458533e `make signoff` there rebuilt nothing, ran sign-off (SIGNOFF PASS) and the project's checks (all pass) in 66 minutes on six jobs, return code 0. From synthesis the command thus takes about 4 hours 10 minutes on six threads on this machine (2 h 12 min to the fourth pass's GDS, 52 min for the new stages, 66 min of sign-off and checks), run in three parts as the scripts were committed. Release 1.0 ran it in one piece at a single commit (a0f956f), in a fresh clone with an empty build folder, `THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`: 4 hours 16 minutes in all, synthesis to the change stage's extraction 2 h 29 min, the two closing changes 50 and 27 min, final views, GDS and hand-off 9 min, sign-off 17 min, the project's checks 5 min (runs/release_1_0.rst). The fifth pass's closing change took 36 minutes on eight threads, its final views 3, its sign-off run 62 minutes on eight jobs. The sixth pass, `make gds` from an empty build folder on eight threads, ran from synthesis to the change stage's extraction in 2 hours 32 minutes, its closing change 37 minutes (the second run; the first stopped, runs/sixth_full_pass.rst), its final views and GDS 10, and its sign-off run 57 minutes on eight jobs; the pass of record's second closing change took 27 minutes, its final views and GDS 5 and its sign-off run 40 minutes on eight jobs (`SIGNOFF_JOBS`, apart from the flow's `THREADS`); with both modes at three corners the stages after the tree take about 7 minutes to load their six scenes |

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
