# Ludlow-DPD

Ludlow-DPD is the dual-input Doherty digital predistorter of one transmit chain. It
takes the transmit stream from crest-factor reduction, splits it into a carrier drive
and a peaking drive, predistorts both with a memory polynomial indexed by the signal
envelope, and adapts the coefficients by LMS from the combined feedback of the
observation receiver. The block is hardened as one flat ASAP7 macro, `ludlow_dpd`, at
1228.8 MHz with six SRAM macros, and the transmitter chip places eight copies.

![Routed layout](runs/r06_final.png)

The design is described in the *Ludlow-DPD specification*, its ports and registers in
*Ludlow-DPD interface*, the chip team's view in *Ludlow-DPD integration notes*, the
protocol checks in *Ludlow-DPD protocol models* and the review findings in
*Ludlow-DPD design review*, all under `doc/`. The runs are recorded in `runs/`.

## Status

The block is **not signed off**. The RTL, testbench, protocol models, constraints
and the whole flow to GDS exist, and the first full `signoff` run (r06) ended with
SIGNOFF FAIL on setup and hold slack, clock-pin slew, one signal slew, DRC markers in
the power grid's via arrays, and the missing figure record. With every miss listed
with its figure and cause in `signoff/pending` and the figures recorded in
`runs/signoff.csv`, the same run gives SIGNOFF OPEN. The ECO stage is written, but
its detailed route breaks, so the final views come from the routed database.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack >= 0 | -21.4 ps at 14 endpoints, TNS -166 ps (open) | r06 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +1.5 ps at SS, -6.5 ps at FF on scan-in and core-to-AXI paths (open) | r06 |
| Port budgets (tx 285 ps, fb 410 ps, drives 325 ps, AXI 900 ps) | met | constrained at the mean clock arrival; sdc and constrained pass; the ports are not among the failing paths | r06 |
| Latency, both outputs | <= 17 cycles, equal | 12 and 12 | testbench workload run, r06 |
| Forward throughput | 1 sample per cycle | 1.0 | testbench workload run, r06 |
| Engine cycles per captured sample | <= 2M+3 = 7 | 7.0 | testbench workload run, r06 |
| Memory depth M | 2 or 3, nearest 50,000 placed cells | M = 2, 52,947 placed cells after routing (M = 3 synthesizes 55,778) | r02, r06 |
| SLVT share | <= 25% of cells | 3.08% | r06 |
| Starting utilization | 54% | 54.19% | r03 floorplan |
| Outline | 2:1, long west to east | core 232.200 x 116.100 um, die 240.840 x 120.420 um | r03 floorplan |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7 (M1 pins and rails only), grid on M1, M2, M8, M9 | r06 |
| Static IR drop | <= 3% per rail | 1.49% (estimate, typical-only SRAM views) | r06 |
| Slice registers | <= 2 um from site after routing | 1.35 um, none over | r06 |
| Clock-pin slew at TT | <= 60 ps | 114.9 ps at 22 of 5,655 pins (open) | r06 |
| DRC | no marker beyond a stock block's | 23,386 markers in five rules, all in the grid's stacked vias (open) | r06 |

The r06 figures come from the RTL of commit 6b275cd, whose synthesized netlist is
byte for byte that of commit 3f5abc0 (assertions added). The testbench figures hold
at every commit since 73a395d.

## Open work

- Move the parasitic extraction from the ECO stage to the end of the route stage,
  because extraction rewrites the routed wires that the ECO's incremental route
  keeps (r06). Then handle the pins left without access (DRT-1231) and let the ECO
  repair the 14 setup and 27 hold endpoints.
- Split the three slow clock leaf nets on routed estimates and rebuild from the
  clock tree.
- Give the grid's stacked-via connects a cut pitch and rebuild from the floorplan.
- LEF and Liberty views of the block have no target yet.

## Tools

The project needs the machine's `signoff` command (the sign-off checker, read
`signoff help`), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model` only, Debian's rumur.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: synthesis, floorplan, placement, the own floorplan, SLVT and utilization checks, `signoff --early` on the placed database, then `signoff run --only lock,design,bench,coverage,mutants` |
| `make report image` | the flow through repair, with the timing summary and a picture |
| `make cells` | synthesis at M = 2 and M = 3 |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS and the full `signoff` run |

`.ci/run` installs what it needs and runs `make ci`. Build products go to `build/`.
