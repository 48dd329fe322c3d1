# Ludlow-DPD

Ludlow-DPD is the dual-input Doherty digital predistorter of one transmit chain. It
takes the transmit stream from crest-factor reduction, splits it into a carrier drive
and a peaking drive, predistorts both with a memory polynomial indexed by the signal
envelope, and adapts the coefficients by LMS from the combined feedback of the
observation receiver. The block is hardened as one flat ASAP7 macro, `ludlow_dpd`, at
1228.8 MHz with six SRAM macros, and the transmitter chip places eight copies.

![Routed layout](runs/r08_final.png)

The design is described in the *Ludlow-DPD specification*, its ports and registers in
*Ludlow-DPD interface*, the chip team's view in *Ludlow-DPD integration notes*, the
protocol checks in *Ludlow-DPD protocol models* and the review findings in
*Ludlow-DPD design review*, all under `doc/`. The runs are recorded in `runs/`.

## Status

The block is **signed off**. `make signoff` from a clean checkout of commit 056bcfd
(run r09) rebuilt every stage to GDS, the ECO and the hand-off views, passed every own
script (scan shift, four-state reset on the synthesized and final netlists, SLVT
share, slice report) and wrote the clock report, and `signoff run` ended with
**SIGNOFF PASS**:
29 checks passed, and frozen, antenna, rebuilt, levels and faults had nothing to
judge. `signoff/pending` is empty. r09 repeated r08 exactly, whose record in `runs/`
gives the figures. The later commits add `make views-check` and documents, and leave
every stage of the flow as it was. Since r09 the clock report also fails on the two
clock rules that `signoff` does not measure here (the `axi_clk` mean within 30 ps of
the `core_clk` mean at every corner, and the SRAM clocks at least 40 ps ahead of the
`core_clk` mean at the fast corner), and `make signoff` runs it with the other own
scripts; on r09's database it passed at WC, TC and BC, and it failed on a copy with one
SRAM clock moved onto a register leaf (`make clocks-late-sram`). A third clean-checkout
`make signoff`, of commit b1cdb02 with that recipe (r10), passed every own script,
the clock rules included, and ended with SIGNOFF PASS with the same figures. One own
check outside `make signoff` fails: `make views-check` (see Open work).

The RTL is frozen at commit 3f5abc0 (*Ludlow-DPD specification*, section RTL freeze):
47,388 synthesized cells in 6,524.7 um² of cell area, 7,724.6 um² of macros, and a
2:1 outline at 54.19% starting utilization, with a core of 232.200 x 116.100 um and a
die of 240.840 x 120.420 um. A later RTL change needs a reason from a report, a review
row or a failing test. The block is flat, so `signoff` times it as one netlist and
its timing is already the flat timing of the block; there is no hierarchy script.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack >= 0 | +3.4 ps, TNS 0 | r08, r09 sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +6.6 ps at SS, +3.6 ps at FF (func); +2.9 ps at SS (scan shift) | r08, r09 sign-off |
| Port budgets (tx 285 ps, fb 410 ps, drives 325 ps, AXI 900 ps) | met | constrained at the mean clock arrival; sdc, constrained and slack pass; port registers within 22.2 ps of the core_clk mean (limit 40.7 ps) | r08, r09 sign-off |
| Latency, both outputs | <= 17 cycles, equal | 12 and 12 | testbench workload run, r08 |
| Forward throughput | 1 sample per cycle | 1.0 | testbench workload run, r08 |
| Engine cycles per captured sample | <= 2M+3 = 7 | 7.0 | testbench workload run, r08 |
| Memory depth M | 2 or 3, nearest 50,000 placed cells | M = 2, 53,164 placed cells after the ECO (M = 3 synthesizes 55,778) | r02, r08 |
| SLVT share | <= 25% of cells | 3.19% | r08, own check |
| Starting utilization | 54% | 54.19% | r08 floorplan, own check |
| Outline | 2:1, long west to east | core 232.200 x 116.100 um, die 240.840 x 120.420 um | r08 floorplan, own check |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7 (M1 pins and rails only), grid on M1, M2, M8, M9 | r08, r09 sign-off |
| Static IR drop | <= 3% per rail | 2.10% VDD, 1.28% VSS (estimate, typical-only SRAM views) | r08, r09 sign-off |
| Slice registers | <= 2 um from site after routing | 1.350 um, none over | r08, own slice report |
| Clock-pin slew at TT | <= 60 ps | 26.0 ps | r08, r09 sign-off |
| axi_clk to core_clk mean (R7) | within 30 ps at every corner | +11.0 / +1.9 / -5.1 ps at WC / TC / BC | r08, own clock report |
| SRAM clock lead at the fast corner | >= 40 ps ahead of the core_clk mean | 51.7 to 57.2 ps (estimate) | r08, own clock report |
| DRC | no marker beyond a stock block's | 0 (52,765 markers in 20 rules that stock blocks break too) | r08, r09 sign-off |
| Scan shift, eight chains | every chain flushes | 793 x 7 and 104 flops flushed | r08, own script |
| Four-state reset simulation | no unknown control output | passes on the synthesized and the final netlist | r08, own script |

The figures come from the RTL of commit 3f5abc0, whose synthesized netlist is byte
for byte that of commit 6b275cd, and from the flow of commit 43b902d, rebuilt from a
clean checkout in r08 and again, with the same result, in r09. Power (63.7 mW on the workload), the drop and every path through
an SRAM rest on the typical-only SRAM views and are estimates.

## Open work

- The margins are thin: setup +3.4 ps at SS, and hold +2.9 ps at SS in scan shift
  and +3.6 ps at FF (r08).
- Power, the static drop, the SRAM clock lead and every path through an SRAM rest on
  the typical-only SRAM views and are estimates. Against the single earliest register
  the SRAM clock leads by 35.4 to 41.0 ps at the fast corner, below the 40 ps that the
  plan sets against the mean.
- `make views-check` fails at all three corners: the Liberty views' single
  clock-to-output arcs put the earliest output change up to 20.6 ps late at SS
  (optimistic for hold at the chip) and the latest up to 11.7 ps early; the inputs'
  arcs agree within 1.4 ps (*Ludlow-DPD integration notes*, section Hand-off views).
  The views' arcs through the SRAMs are estimates.
- Mutant 95 (the engine's `delta_issue` stuck at 1) survives: it changes only the
  multipliers' power, no port shows it, and its proof did not finish.
- Review rows I1 and I2 stand as specified behaviour at the interface, not as RTL
  changes (*Ludlow-DPD design review*).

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
| `make views` | the hand-off views in `build/ludlow_dpd/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make views-check` | each Liberty view against the flat timing of the final database at its corner (fails today, see Open work) |
| `make signoff` | every stage to GDS, the views, the own scan shift, reset, SLVT, slice and clock scripts, and the full `signoff` run |

`.ci/run` installs what it needs and runs `make ci`. Build products go to `build/`.
