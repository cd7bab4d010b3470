# Cluster intensity extractor

LESCAR-CIE, the cluster intensity extractor with neighbour deconvolution, is one flat ASAP7 block
of a sequencer's image-analysis ASIC, closed at 960 ps.

## Release 1.1

Release 1.1 makes the error counters PROTOCOL_ERRORS and RECORD_ERRORS saturate at 0xFFFF_FFFF
instead of wrapping. Everything else is release 1.0's. It is a functional ECO on release 1.0's
final database: the 64 counter flops' new fan-in cones (282 cells) replace the old ones (220
gates), the new cells are placed with every other cell locked, and only the 415 changed nets are
routed, with every other net keeping its wires
([release 1.1](runs/release_1_1.rst), [release notes](doc/release_notes.rst)).

Release 1.1 is **signed off** at commit **79a8b93**. `make signoff NUM_CORES=8 ROUTE_CORES=12
SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` at 79a8b93, in a fresh clone over a copy of the closure
run's database, gave in one start of 8,194 s `SIGNOFF PASS extractor: 27 passed` for release
1.0 again, with its recorded figures unchanged, and `SIGNOFF PASS extractor_eco: 28 passed` for
release 1.1, with frozen 7 of 7 and the ECO's own goals (282 cells added, 220 removed, 0 moved,
635 nets rerouted), release 1.0's worst setup and hold, and nothing pending. Every own check
passed on both databases, and the counter test on the ECO's netlist. `signoff run
signoff/extractor_eco.toml --release` on that build, in the project at 9b42df6 (documents
changed since 79a8b93), gave `SIGNOFF PASS extractor_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults`, with lock and record 20 of 20.

Release 1.0's RTL and scripts are unchanged, and the ECO's RTL, testbench and model changes are
the patches in `eco/`. The ECO has its own sign-off configuration, `signoff/extractor_eco.toml`,
with the same locked limits, a frozen table (ports, pins, pin order, outline, placement, clock
tree) against release 1.0's final database, and the derived cost as its goals. Its route holds
every net inside the box of the changed nets' cells widened by 2 µm as fixed regular wiring and
the rest as special wiring, and
a window stage stops on any rule marker that the ECO adds between a routed and a held net
([ECO special nets](runs/eco_special_nets.rst)).

## Release 1.0

Release 1.0 is **signed off** at commit **b6c91bc**. Its layout and views are the build of the
closure run: `make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_FLAGS=--record` of commit 834c8a3
(RTL of a23324b) in a fresh clone with an empty build folder, which rebuilt every stage from
synthesis to the routed GDS ([closure run](runs/closure_run.rst)). On that build, at b6c91bc,
`signoff run signoff/extractor.toml --release` (signoff 1.6d, both modes at SS, TT and FF) ended
in `SIGNOFF PASS extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
with nothing pending ([release 1.0](runs/release_1_0.rst)). Copies of the same build passed
again in the make signoff runs of 2562171 and 79a8b93, with the same figures. Releases are named
here by commit.

Not applicable, as signoff gives it: the ASAP7 kit has no antenna rules, no rebuilt view or
hardened block is listed, and no fault is listed. Release 1.0 has nothing frozen. The kit has no
LVS deck, so signoff's LVS traces the GDS's metal to the cells' pins and extracts no devices, and
the SRAM power and timing views are typical only, so power, IR drop and the paths through the
macros are estimates.

## Repeatable builds

On this machine, rebuilds into an empty folder give the closure run's synthesized netlist and
databases byte for byte through the clock tree stage. The clock tree repair stage gave the
closure run's database in a rebuild of 63ca328, and one flop's orientation apart in a rebuild of
d7d67d3 (`u_pass1.stream[367]`, R0 against MY, from the mirroring step: 37,186 instances
mirrored against 37,187). On the closure run's input that stage gave the third build's database
in three runs on 2026-12-26, and the closure run's database byte for byte when glibc's AVX-512
routines (or its FMA and AVX2 ones) were masked with `GLIBC_TUNABLES`. So the stage's result
depends on which of glibc's processor-specific routines the machine selects, which suggests that
the earlier builds ran where the AVX-512 forms were not selected; which routine and which step
was not traced. The flow does not pin the mask yet: that changes the base flow after release,
and release 1.0 would have to be built and signed off again, which did not fit in the time left.
The rebuild of 63ca328 gave a global route equal in every output that
later stages read, though its database differs in 44 bytes; its detailed route was killed by the
out-of-memory killer when an ECO route ran beside it, and the rebuild of d7d67d3 was stopped
during global route to free memory for release 1.1's run. An earlier clean rebuild of 63ca328,
whose build folder and logs are not on this machine, is reported to have met every target with
its own layout from global route on (setup at SS +7.0 ps, hold at FF +8.2 ps). Masking the
processor features by which glibc picks its math code changed neither global placement nor
global route ([repeatable builds](runs/repeatable_builds.rst)).

So synthesis through the clock tree repeats exactly, a rebuild's layout may differ from the
clock tree repair on, and the routed figures of a rebuild hold only within the sign-off limits.
Release 1.1 therefore starts from the closure run's database, copied into its build folder, and
not from a rebuild: its make signoff did not run from an empty build folder, and no second full
build of one commit was finished.

## Open items

None of these is judged by signoff.

- Release 1.1's `make signoff` ran over a copy of the closure run's database, not from an
  empty build folder, and no second full build was finished (see above). The next step is to
  pin the AVX-512 mask for every tool in the Makefile and its stamps, rebuild from an empty
  folder and compare every stage with the closure run's.
- CI took 1,625 s (`.ci/run` of 67134a0 in a fresh clone with an empty HOME, with no other
  job of the project running), against the 20-minute aim, 1,425 s at ca1c3d9 and 1,381 s at
  411cf36 under load, and 1,452 s at ef40ab8 on an idle machine. Global placement took 1,034 s
  at 67134a0 and 839 s at 411cf36. Its two timing-driven iterations and its grid check
  belong to the frozen flow and gained little from 8 threads ([CI time](runs/ci_time.rst)). CI
  now also runs release 1.1's function checks, beside the flow.
- The ECO's route reads a DEF in which every net outside the box of the changed nets' cells
  widened by 2 µm is special wiring.
  Its global router sees none of the held wiring, so it plans the routed nets on an empty die,
  held clock nets outside that box lose their spacing rule in that session, and the router
  checks no corner spacing against special wiring. The window stage checks the change's box
  only, and blocks only on markers that name a routed net and a held net, so a new wire's
  marker against a cell or a blockage is left to sign-off; signoff's routing and DRC checks
  judge the whole layout
  ([ECO special nets](runs/eco_special_nets.rst)).
- The ECO route took 58 minutes at 18 GB in two passes in the make signoff of 79a8b93, against
  49 minutes and 37.7 GB for release 1.0's whole-layout ECO stage in the closure run; the first
  two router iterations among the fixed
  neighbours took about 19 of each pass's 29 minutes. It needed a second pass, because a held
  net's M2 wire shorted a new net and had to be routed again. Which
  held nets a route must move is found by the first pass, not before it.
- The frozen check's exceptions name the 220 removed gates one by one, as synthesized for
  release 1.0. The ECO stage stops if it removes any other set.
- Sign-off's mutants on the patched RTL (30 of 30, 20 of 20) drew none in the new counter logic,
  and its bench cannot reach a saturated counter, so its coverage of the patched RTL (99.32% of
  lines, 99.09% of branches) leaves the saturating branch out. The saturation is checked by the
  own counter test only.
- Release 1.0's timing ECO stage still reworks the whole layout in its detailed route (2,961 s
  and 37.7 GB in the closure run). It was left as released.
- The placement, clock-tree and global-route stages still read their constraints before any
  parasitics, so their port budgets count from a register picked without wires.
- The core_clk trunk runs north on M7 and east on M6, as the resistance-aware layer assignment
  put it. The trunk check measures this, but no route guide forces it.
- The testbench's schedule check counts each macro's accesses by row and word, not by step
  ([record](runs/schedule_check.rst)).
- The comment above the bridge request flop in `rtl/ahb_slave.sv` says that port_block drops
  the request one edge before the logic reset. The flop samples port_block, so the request
  falls at the same edge as the logic reset (specification, Reset lengths). The RTL is frozen
  for release 1.1, so the comment is to be corrected with the next RTL change that is laid out.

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

Release 1.0's figures come from its [release runs](runs/release_1_0.rst) on the closure run's
build and were given again by the make signoff runs of 2562171 and 79a8b93. Release 1.1's come
from the make signoff of 79a8b93, its sign-off run and own checks ([release 1.1](runs/release_1_1.rst)). The tap
count was read in the third pass and is set by the floorplan.

| target (specification) | release 1.0 | release 1.1 | run |
|---|---|---|---|
| four pixels accepted every cycle, no input stall | 4.0 pixels a cycle, 0 stall cycles over three back-to-back frames | the same | sign-off (goals) |
| core_clk 960 ps, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | +7.4 ps (u_pass2.well[0] to u_pass2.stream[352]), extracted | +7.4 ps, the same path | sign-off |
| fabric_clk 2.5 ns asynchronous, scan shift 100 MHz | met in both modes at SS, TT and FF, all 8,275 registers clocked in the shift mode | the same | sign-off, own clock check |
| hold at FF, 8 ps uncertainty | +6.0 ps (u_pass1.pair_sum[55] to u_pass1.stream[617]), both modes | +6.0 ps, the same path | sign-off |
| insertion delay ≤ 350 ps, skew ≤ 80 ps | 321.8 and 43.2 ps at SS, 229.3 and 36.7 ps at FF, 8,197 clock pins | the same | own clock check |
| 2:1 outline at 53% starting utilization | core 307.152 × 153.360 µm (2.003), die 311.472 × 157.680 µm (49,112.9 µm²), 52.99% | the same outline, frozen | sign-off (goals, frozen), own area check |
| SLVT ≤ 25% of cells | 9.54% of 91,933 placed cells | 9.55% of 91,995 | own area check |
| signals through M7, M8 and M9 for power | signals M2 to M7, none above; grid on M1, M2, M5 to M9 | the same | sign-off |
| sliced registers ≤ 2 µm from their slots | 1,536 registers, 0.000 µm after routing | the same | own slot check |
| static IR drop ≤ 3% | VDD 1.16%, VSS 1.50% (estimate: typical-only SRAM models) | 1.50% at worst (estimate) | sign-off |
| routing and DRC clean | 0 violations, 0 markers | 0 violations, 0 markers | sign-off |
| cells (planned 71,116 + 1,259 a phase synthesized, ceiling 100,000) | 82,447 synthesized at PHASES = 9, 91,933 placed, 5,192 taps besides | 282 added, 220 removed, 0 moved | [planned size](runs/planned_size.rst), sign-off |
| coverage ≥ 90% of lines and branches | 99.66% and 99.54% | 99.32% and 99.09% (patched RTL) | sign-off |
| mutants ≥ 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 (none in the new logic) | sign-off |
| error counters saturate | wrap (release 1.0's behaviour) | 63 of 63 checks on the patched RTL and the final netlist | counter saturation test |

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
| `make ci` | the test command of CI: model tests, sign-off of the design, testbench, coverage and mutants, the model tests, the same sign-off without coverage and the counter tests on release 1.1's patched copy, the flow through global placement, the floorplan check, `signoff --early` on the globally placed database, and the bad-input tests of the own checks |
| `make gpl` | synthesis, floorplan, scan-flop swap, slices and global placement, where CI's flow stops |
| `make place` | the same, then timing repair and legal placement |
| `make gds` | every stage to release 1.0's routed, filled GDS, with its timing ECO on the routed database |
| `make eco` | release 1.0's layout, then release 1.1's: the patched copy (`make eco-src`), its synthesis (`make eco-synth`), the cone copy (`make eco-cones`), the route of the changed nets (`make eco-route`), their native write, the window check (`make eco-window`), fill and GDS, in build/eco/flow |
| `make eco-views`, `make eco-checks` | release 1.1's hand-off views in build/eco/views, and the own checks on its database |
| `make eco-counter-test`, `make eco-counter-test-bad` | the counter saturation test on the patched RTL, and on `NETLIST=` if given; the second must fail on release 1.0 |
| `make views` | the hand-off views in build/views: GDS, abstract LEF, SS and FF timing models of both modes, netlist, SPEF, both modes' constraints, slice script and slots |
| `make check-views`, `make port-margins` | the views held to the layout, and the block timed flat from its views with every port bus's margin |
| `make picture`, `make picture-routed` | the placed and routed pictures in runs/ |
| `make signoff` | both releases' layouts, the full `signoff run` of each configuration, the own checks of both, their bad-input tests and the counter test on release 1.1's netlist (hours) |
| `make checks` | the own checks on the final database: clock insertion and skew in both modes, slots, outline and SLVT share, scan shift, four-state reset, the hand-off views and the clock trunk's layers |
| `make check-tests-final` | the bad-input tests of the clock, views and trunk checks and of the port margin report |
| `make cases` | regenerates tests/cases from the reference model |

`NUM_CORES` (default 4) sets the thread count of every stage, and `ROUTE_CORES` (default 12)
that of detailed routing. `make ci` runs the flow at `NUM_CORES=8`, as release 1.0 was built,
and the function checks of both releases on the other 7 cores. A stage reruns when the content
of its inputs changes. In the closure run, with `NUM_CORES=8`, `make gds` took 3 hours
17 minutes, most of it in the two detailed routes, with a peak of 38 GB in the ECO stage, and
the whole `signoff run` took another 47 minutes at `-j 8` ([record](runs/closure_run.rst)).
`SIGNOFF_CORES` (default 6) sets the threads of each of the two sign-off runs in `make signoff`.
Over release 1.0's built database, the make signoff of 79a8b93 took 8,194 s, an hour of it in
the ECO route's two passes.
