# khovsgol-sf

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server chipset hub. It looks up one request per core cycle, from either processor bus, in an 8-way, 512-set filter held in nine two-port SRAMs, and tracks every line in flight in a tracker of flip-flops. The block is built flat in IHP SG13G2 at 118 MHz, with about 31,000 cells besides the SRAMs.

![Placed block](runs/placed.png)

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup, func mode | 8.47 ns on core_clk and the bus clocks, 40 ns on cfg_clk, slow corner with 5% OCV | not yet measured | none |
| setup, shift mode | 40 ns test clock | not yet measured | none |
| hold | met at the slow, typical and fast corners, both modes | not yet measured | none |
| throughput (lookups_per_kcycle) | at least 1000 | not yet measured | none |
| request to result (result_latency_cycles) | at most 8 cycles, 6 by design | not yet measured | none |
| cells | about 31,000 planned, at most 62,000 | not yet measured | none |
| outline | 3:2 at 56% utilization | not yet measured | none |
| clock skew and insertion delay | under 0.6 ns, at most 2.7 ns | not yet measured | none |
| static IR drop | at most 3% on each rail | not yet measured | none |
| hold buffers | under 8% of standard-cell area | not yet measured | none |
| DRC and LVS | clean, with no waiver | not yet measured | none |
| sign-off | SIGNOFF PASS in both modes | not yet run | none |

Every figure in this table names the run in runs/ that produced it.

## Closed and open

Closed:

- the specification, the interface, the integration notes and the design review (doc/)
- every design review finding, each fixed in the specification and tied to a test or run
- the sign-off limits (signoff/khovsgol_sf.limits.toml)

Open:

- every target in the table above, none of which has been measured yet
- the cell area, and with it the outline and TRACKER_ENTRIES, which are set from the first synthesis
- the sign-off itself, since the block is not signed off

## Tools

| tool | use |
| --- | --- |
| signoff | the sign-off command, `signoff run signoff/khovsgol_sf.toml`. Only SIGNOFF PASS is signed off |
| yosys | synthesis, with its built-in read_slang front end |
| openroad | floorplan, power grid, placement, clock tree, routing and ECO scripts |
| verilator | the testbench |
| iverilog | the four-state simulation after reset |
| python3 | the reference model, the vector generator and the project's scripts |
| rumur | model checking of the message protocol and the lookup pipeline (Debian package rumur) |
| make | drives every step |

The IHP SG13G2 PDK is read in place from `$PDK_ROOT/ihp-sg13g2`, and the flow platform from `$FLOW_HOME/platforms/ihp-sg13g2`.

## Running

| command | what it does |
| --- | --- |
| `bash .ci/run` | the CI checks: the sign-off lock, design and bench checks, the flow through global placement, early sign-off and the floorplan check |
| `make model` | runs the Murphi models (outside CI) |
| `make vectors` | drives the scenario files through the reference model and writes the bench vectors |
| `make bench` | builds and runs the testbench |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | the flow, one stage at a time, each from the previous stage's checkpoint |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs sign-off and the project's own scripts, which takes hours |

## Repository

| path | content |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench and the vector generator |
| tests/ | tests of the reference model |
| tests/cases/ | scenario files written for the project |
| tests/fixtures/ | files taken from elsewhere |
| model/ | Python reference model, and the Murphi models in model/murphi/ |
| constraints/ | SDC for the func and shift modes |
| flow/ | Tcl scripts, one for each stage of the flow, and the project's checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs and a record of each run that decided something |
| .ci/run | the CI entry point |
