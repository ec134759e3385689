# Nueces-MJU

Nueces-MJU is the composite-key merge-join unit of the analytics accelerator.
It takes two relations as 512-bit AXI4-Stream row streams sorted on the same
key of up to six columns, normalizes each key into a 48-byte byte-comparable
string, merges the two streams, and sends the row-ID pairs of their inner
equi-join on a 64-bit AXI4-Stream. Configuration and counters sit on the
accelerator's 16-bit register ring. The block is one flat ASAP7 design with
20 SRAM macros, built for 850 MHz at SS (0.63 V, 100 C).

![Placed layout](runs/layout_placed.png)

The design is **not signed off**. Revision A has reached placement, and
revision B has not started. What is open is listed below and in
`signoff/pending` and `tb/pending`.

## Targets and results

Each figure names the run that produced it (see `runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 850 MHz (1.176 ns), WNS at least 0 | +50.6 ps after detailed placement (ideal clocks, estimate) | r04, 9a98acb |
| Macro input transition | 90 ps (for revision B) | 0 of 2,366 inputs above 90 ps | r04, 9a98acb |
| SLVT share | at most 25% of cells | 12.8% after placement | r04, 9a98acb |
| Hold at FF | WNS at least 0 | -12 ps before the clock tree | r03, d5526d5 |
| Rows advanced per cycle (distinct prefixes) | at least 1.0 | 1.000 | r02, `test=workload`, 7ecc628 |
| Pairs per cycle | at least 1.0 | 1.000 | r02, `test=workload`, 7ecc628 |
| Tie resolution | at most 5 cycles | 3 | r02, `test=workload`, 7ecc628 |
| Cells | about 50,000 (ceiling 100,000) | 72,547 at synthesis, LANES 3 | r01, 8ac966f |
| Utilization at floorplan | 54% | 54.0% | r03, d5526d5 |
| Outline | rectangle, 1.3:1 | 197.1 x 151.2 um core, 1.304:1 | r03, d5526d5 |
| Scan chains | 16 (15 clk, 1 ring_clk) | 16, 853 or 854 flops on clk, 324 on ring_clk | r03, d5526d5 |
| Testbench runs on RTL | all pass | 11 of 11 | r02, 7ecc628 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 control | r02, 494e90d |
| Line and branch coverage | 90% | 99.8% lines, 99.3% branches | r02, 494e90d |

Not measured yet: setup and hold after the clock tree, insertion delay,
transition after routing, hold-buffer area, SLVT share, IR drop, DRC, LVS and
every revision B figure.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mju` |
| `sim/` | simulation models of the three SRAM macros, with their LEF pins |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model of the normalizer and the join, with its tests |
| `tests/` | four-state check bench; `tests/cases/` holds generated model cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages from floorplan to placement |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, layout picture and report excerpts |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3.11 and KLayout, and the
sign-off command `signoff`, which is the project's sign-off and is not part
of this repository.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the model's unit tests, the four-state check, the flow through global
placement with its own checks, `signoff run --early` on the placed database
and the floorplan and scan check.

Other targets: `make synth`, `make floorplan`, `make scan`, `make place`
(each stage saves its database in `build/mju/` and reruns only when the
content of its inputs changes), and `make signoff` (the full flow and sign-off,
which does not yet reach routing).

## Status

Closed: the specification, the interface and the design review table in
`doc/`; the reference model; the full RTL with all 20 macros; the testbench,
whose eleven runs pass on the RTL with the three throughput figures met;
mutants and coverage above their bars; the four-state check; the flow from
synthesis through detailed placement on the designed floorplan, with 16
scan chains, at a worst setup slack of +50.6 ps at SS after detailed
placement (run r04).

Open: the clock tree, routing, GDS, every sign-off check that needs a routed
database, power and IR drop, the scan shift simulation, insertion delay,
hold-buffer area, SLVT share and revision B. Each is a row of
`signoff/pending`. The cell count is 72,547 at synthesis, about 45% above
the planned 50,000, because of the cursor's head queues and the normalizer
pipelines (run r01). Four surviving mutants are listed in run r02 as
weaknesses of the testbench. The RTL is not frozen.

Beside the `signoff` command, the project's own checks cover what it does
not measure: `flow/check.tcl` (constraints, macros and supplies of a
placed database in both modes), `scripts/check_floorplan.py` (floorplan and
scan targets) and `scripts/four_state.sh` (no unknown control output after
reset).
