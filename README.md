# Cluster intensity extractor

LESCAR-CIE is the cluster intensity extractor with neighbour deconvolution: one block of a
sequencer's image-analysis ASIC, built flat in ASAP7 at 960 ps (1.042 GHz). It takes a
2,048-pixel strip of one color channel, four 12-bit pixels and one well record every cycle,
samples each nanowell from a 3x3 window with phase-dependent weights, removes the crosstalk of
its six neighbours with two Jacobi passes, and gives one 32-bit intensity per well. It holds
about 69,000 synthesized cells and eight SRAM macros (two pixel line buffers, three record and
three estimate buffers). The design goes from SystemVerilog through our own Yosys and OpenROAD
Tcl flow to GDS.

![Placed extractor: the macro band in the north, the sliced register columns in green](runs/place.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports, streams and
registers are in [doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**: only a `signoff run` that ends in SIGNOFF PASS is. The first
whole run, on the routed GDS of commit ce40a1a (RTL and placement) and 1371347 (back end), ended
in SIGNOFF FAIL with 23 checks passed, among them equivalence, RTL match, crossings, routing,
DRC, LVS, power and IR drop. Open are setup at the slow corner (−143 ps on the pass-1 pair sum),
one hold endpoint at −1.3 ps, 93 slew violations, one clock pin's slew at the typical corner,
and gate-level simulation, which fails because the AHB slave's reset-free address flops can
start in a state that holds HREADYOUT low through the fabric reset. Each stands in
`signoff/pending` with its figure; [runs/signoff.rst](runs/signoff.rst) gives the run. The
project's own checks of the clock tree, slots, outline, SLVT share, scan shift and four-state
reset all pass on that database. The RTL is not frozen: the timing misses call for an RTL
change in the passes and the sampler, and the AHB slave needs the power-up fix.

## Targets and measured results

| target (specification) | measured | run |
|---|---|---|
| four pixels accepted every cycle, no input stall | 4.0 pixels a cycle, 0 stall cycles over three back-to-back frames | bench, workload run |
| core_clk 960 ps, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | −143.0 ps on the routed layout (78 endpoints); −53.9 ps at placement with ideal clocks | [sign-off](runs/signoff.rst), [placement](runs/placement.rst) |
| hold at FF, 8 ps uncertainty | −1.3 ps, one endpoint, in both modes | [sign-off](runs/signoff.rst) |
| insertion delay ≤ 350 ps, skew ≤ 80 ps | 343.9 ps and 73.9 ps at SS, 247.7 ps and 62.4 ps at FF, extracted | [sign-off](runs/signoff.rst) |
| 2:1 outline at 53% starting utilization | core 299.376 × 149.040 µm (2.009), die 303.696 × 153.360 µm, 53.00% | floorplan of ce40a1a |
| SLVT ≤ 25% of cells | 19.0% of 76,648 cells | [sign-off](runs/signoff.rst) |
| signals through M7, M8 and M9 for power | signals M2 to M7 (sign-off routing passes), grid on M1, M2, M5 to M9 | [sign-off](runs/signoff.rst) |
| sliced registers ≤ 2 µm from their slots | 1,536 registers, 0.000 µm after routing | [sign-off](runs/signoff.rst) |
| static IR drop ≤ 3% | VDD 1.75%, VSS 2.61% (estimate: typical-only SRAM models) | [sign-off](runs/signoff.rst) |
| cells (planned 50,000, ceiling 100,000) | 68,982 synthesized at PHASES = 9, 78,060 instances placed with taps | [phases](runs/phases.rst) |
| coverage ≥ 90% of lines and branches | 99.66% and 99.54% | sign-off function group |
| mutants ≥ 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20 | sign-off function group |

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off, which must be installed and is
never wrapped or copied here), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13,
KLayout's Python module (`$PYTHON_EXE`), Python 3.11, ImageMagick for `make picture`, and the
ASAP7 platform under `$FLOW_HOME`. `build/` is the build folder.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, sign-off of the design, testbench, coverage and mutants, the flow through placement, the floorplan check, `signoff --early` on the placed database, and the bad-input tests of the own checks |
| `make place` | synthesis, floorplan, scan-flop swap, slices and placement |
| `make gds` | every stage to the routed, filled GDS |
| `make signoff` | the whole flow, the full `signoff run` and the own checks (hours) |
| `make checks` | the own checks on the final database: clock insertion and skew, slots, outline and SLVT share, scan shift, four-state reset |
| `make cases` | regenerates tests/cases from the reference model |

`NUM_CORES` (default 4) sets the thread count of every stage, and `ROUTE_CORES` (default 12)
that of detailed routing. A stage reruns when the content
of its inputs changes.
