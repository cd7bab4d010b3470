# Cluster intensity extractor

LESCAR-CIE, the cluster intensity extractor with neighbour deconvolution, is one flat ASAP7 block
of a sequencer's image-analysis ASIC, closed at 960 ps.

## Release 1.0

Release 1.0 is **signed off** at commit **b6c91bc**. Its layout and views are the build of the
closure run: `make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_FLAGS=--record` of commit 834c8a3
(RTL of a23324b) in a fresh clone with an empty build folder, which rebuilt every stage from
synthesis to the routed GDS ([closure run](runs/closure_run.rst)). The later commits change no
stage's output: the GDS stream got a content stamp, and the GDS streamed again equals the old
one but for its write dates. On that build, at b6c91bc, the release sign-off

    signoff run signoff/extractor.toml --release

(signoff 1.6d, both modes at SS, TT and FF) ended in
`SIGNOFF PASS extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`,
in 2,502 s, with nothing pending, as it had at 17bc678 ([release 1.0](runs/release_1_0.rst)).
Its figures equal the closure run's. The tag `release-1.0` marks the commit that records it,
which changes only documents after b6c91bc. Later commits add a bad-input test of the port
margin report and mend documents. The own checks and `make check-views` passed on the
same build, and the record lists each hand-off view with its size and check. The changes since RTL
freeze are in the [release notes](doc/release_notes.rst).

Not applicable, as signoff gives it: nothing is frozen, the ASAP7 kit has no antenna rules, no
rebuilt view or hardened block is listed, and no fault is listed. The kit has no LVS deck either,
so signoff's LVS traces the GDS's metal to the cells' pins and extracts no devices, and the SRAM
power and timing views are typical only, so power, IR drop and the paths through the macros are
estimates.

Open items, none of which signoff judges:

- CI took 1,381 s, measured under load (`.ci/run` of 411cf36 in a fresh clone with an empty
  HOME, load average 7 to 19), against the 20-minute aim. It took 1,452 s at ef40ab8 on an
  idle machine. Global placement took 839 s of it. Its two timing-driven iterations and its
  grid check take about 760 s of the stage, belong to the frozen flow, and gained little from
  8 threads in place of 4 ([CI time](runs/ci_time.rst)).
- The ECO stage's detailed route reworks the whole layout, about 30 minutes and 38 GB (2,961 s
  for the whole stage in the closure run), although only the repaired nets' wires are removed.
  The installed router routes every net that has a guide, and narrowing the guides left
  violations or saved nothing ([record](runs/eco_incremental.rst)). Holding every other net as
  special wiring routed 205 nets of release 1.0's layout alone in 441 s at 3.8 GB, with 0
  violations and every held net unchanged (`flow/eco_route.tcl`,
  [record](runs/eco_special_nets.rst)), but the ECO stage does not call it yet.
- The placement, clock-tree and global-route stages still read their constraints before any
  parasitics, so their port budgets count from a register picked without wires. The ECO stage,
  which repairs last, and the finish stage read the routed parasitics first.
- The core_clk trunk runs north on M7 and east on M6, as the resistance-aware layer assignment
  put it. The trunk check measures this, but no route guide forces it.
- The testbench's schedule check counts each macro's accesses by row and word, not by step, so a
  read moved within its row would pass it ([record](runs/schedule_check.rst)).

## The block

LESCAR-CIE is the cluster intensity extractor with neighbour deconvolution: one block of a
sequencer's image-analysis ASIC, built flat in ASAP7 at 960 ps (1.042 GHz). It takes a
2,048-pixel strip of one color channel, four 12-bit pixels and one well record every cycle,
samples each nanowell from a 3x3 window with phase-dependent weights, removes the crosstalk of
its six neighbours with two Jacobi passes, and gives one 32-bit intensity per well. At its
smallest phase count, PHASES = 9, it holds 82,447 synthesized cells
([planned size](runs/planned_size.rst)) and eight SRAM macros (two pixel line buffers, three
record and three estimate buffers). The design goes from SystemVerilog through our own Yosys
and OpenROAD Tcl flow to GDS.

![Routed extractor: the macro band in the north, the sliced register columns in green](runs/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports, streams and
registers are in [doc/interface.rst](doc/interface.rst), the notes for the chip top in
[doc/integration.rst](doc/integration.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit a23324b. Its synthesized cells take 9,560.5 µm² and the macros'
outlines 15,401.4 µm². At 53% starting utilization and 2:1 this gives a core of
307.152 × 153.360 µm (ratio 2.003) in a die of 311.472 × 157.680 µm, at 52.99%. A later RTL
change needs a reason from a report, a review finding or a failing test.

## Targets and measured results

Every figure below comes from the [release 1.0](runs/release_1_0.rst) runs on the closure run's
build: the release sign-off of b6c91bc, and `make checks` of 433df7b on the same build. Each
equals the closure run's. The tap count was read in the third pass and is set by the floorplan.

| target (specification) | measured | run |
|---|---|---|
| four pixels accepted every cycle, no input stall | 4.0 pixels a cycle, 0 stall cycles over three back-to-back frames | release sign-off (goals) |
| core_clk 960 ps, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | +7.4 ps (u_pass2.well[0] to u_pass2.stream[352]), extracted | release sign-off; `make port-margins` gives the same from the views |
| fabric_clk 2.5 ns asynchronous, scan shift 100 MHz | met in both modes at SS, TT and FF, every one of the 8,275 registers clocked in the shift mode | release sign-off, `make checks` |
| hold at FF, 8 ps uncertainty | +6.0 ps (u_pass1.pair_sum[55] to u_pass1.stream[617]), both modes | release sign-off |
| insertion delay ≤ 350 ps, skew ≤ 80 ps | 321.8 ps and 43.2 ps at SS, 229.3 ps and 36.7 ps at FF, over 8,197 clock pins in both modes | `make checks` (the own clock check) |
| 2:1 outline at 53% starting utilization | core 307.152 × 153.360 µm (2.003), die 311.472 × 157.680 µm (49,112.9 µm², the limits' goal), 52.99% | release sign-off (goals), `make checks` |
| SLVT ≤ 25% of cells | 9.54% of 91,933 placed cells | `make checks` (the own area check) |
| signals through M7, M8 and M9 for power | signals M2 to M7, none above; grid on M1, M2, M5 to M9 | release sign-off |
| sliced registers ≤ 2 µm from their slots | 1,536 registers, 0.000 µm after routing | `make checks` (the own slot check) |
| static IR drop ≤ 3% | VDD 1.16%, VSS 1.50% (estimate: typical-only SRAM models) | release sign-off |
| cells (planned 71,116 + 1,259 a phase synthesized, ceiling 100,000) | 82,447 synthesized at PHASES = 9, 91,933 placed with the clock tree and repair, and 5,192 tap cells besides | [planned size](runs/planned_size.rst), release sign-off; taps from the third pass |
| coverage ≥ 90% of lines and branches | 99.66% and 99.54% | release sign-off |
| mutants ≥ 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | release sign-off, [schedule check](runs/schedule_check.rst) |

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off, which must be installed and is
never wrapped or copied here), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13,
KLayout's Python module (`$PYTHON_EXE`), Python 3.11, ImageMagick for `make picture`, and the
ASAP7 platform under `$FLOW_HOME`. `build/` is the build folder: make it a link to a folder
outside the checkout (for example `ln -s /var/cache/extractor-build build`) to keep a build
across checkouts. A stage is redone only when its inputs' content changes, so a fresh checkout
over a built folder reruns no stage; only the pictures, the views' copy of the slice script and
CI's stitched copy of the global placement go by dates. A folder built before the GDS stream
had its stamp streams the GDS once more.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, sign-off of the design, testbench, coverage and mutants, the model tests and the same sign-off without coverage on release 1.1's patched copy, the flow through global placement, the floorplan check, `signoff --early` on the globally placed database, and the bad-input tests of the own checks |
| `make gpl` | synthesis, floorplan, scan-flop swap, slices and global placement, where CI's flow stops |
| `make place` | the same, then timing repair and legal placement |
| `make gds` | every stage to the routed, filled GDS, with the ECO on the routed database (`make eco`) |
| `make views` | the hand-off views in build/views: GDS, abstract LEF, SS and FF timing models of both modes, netlist, SPEF, both modes' constraints, slice script and slots |
| `make check-views`, `make port-margins` | the views held to the layout, and the block timed flat from its views with every port bus's margin |
| `make picture`, `make picture-routed` | the placed and routed pictures in runs/ |
| `make signoff` | the whole flow, the full `signoff run`, the own checks and their bad-input tests (hours) |
| `make checks` | the own checks on the final database: clock insertion and skew in both modes, slots, outline and SLVT share, scan shift, four-state reset, the hand-off views and the clock trunk's layers |
| `make check-tests-final` | the bad-input tests of the clock, views and trunk checks and of the port margin report |
| `make cases` | regenerates tests/cases from the reference model |

`NUM_CORES` (default 4) sets the thread count of every stage, and `ROUTE_CORES` (default 12)
that of detailed routing. `make ci` runs the flow at `NUM_CORES=8`, as release 1.0 was built,
and the function checks of both releases on the other 7 cores. A stage reruns when the content
of its inputs changes. In the closure run, with `NUM_CORES=8`, `make gds` took 3 hours
17 minutes, most of it in the two detailed routes, with a peak of 38 GB in the ECO stage, and
the whole `signoff run` took another 47 minutes at `-j 8` ([record](runs/closure_run.rst)).
