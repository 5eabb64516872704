# Chimborazo-VSD search decoder

`vsd` is the static-graph Viterbi search decoder of an automotive
voice-command SoC. Each frame it takes 1,024 senone scores from the
acoustic scorer, advances every live token of a 1,024-state HMM network
by one frame with four state-update lanes, prunes the network to a
programmed number of active groups within the beam, and reports the
frame's best word end. It is built in sky130 (`sky130_fd_sc_hd`) on an
83.3 MHz core clock with ten OpenRAM 1RW+1R macros, and is delivered in
two outlines: the base outline and one 2% shorter at the north edge.

![Base outline after the repair stage, run signoff-12](runs/pictures/signoff-12-base.png)

Both outlines are **signed off**. The full run signoff-12
(runs/signoff.rst, section 15) ran `make signoff` from an empty build
folder in a new checkout, with every stage as commit 0517f61 holds it,
and the sign-off command gave SIGNOFF PASS for `signoff/vsd.toml` and
`signoff/vsd_short.toml`. The project's floorplan, clock, scan shift and
four-state scripts passed on both final databases and netlists, and
the kept-pin comparison passed on the two. The release runs and their
commit are given under "Release 1.0" below.

Release 1.1, the frame-end interrupt built as an ECO on release 1.0's
routed databases, is **signed off**. Run signoff-18, one `make signoff`
from an empty build folder in a new checkout of commit bb9ab87, gave
SIGNOFF PASS for `vsd`, `vsd_short`, `vsd_eco` and `vsd_short_eco`, and
the kept-pin comparison (release 1.0 and ECO'd databases), the frozen
check of the two ECO'd outlines, and the floorplan, clock, scan-shift
and four-state scripts passed. The `--release` runs of the two ECO
configurations then passed on that build folder at commit 61fd78f,
which changed only the README and the run table. See "Release 1.1"
below.

## Targets and results

The figures below come from signoff-12. Slack, slew, skew, IR drop and
power figures are the sign-off command's, on its own extraction of the
final layout, unless the row says otherwise. Figures that rest on the
SRAMs' typical-only Liberty are estimates.

The table gives each target with the requirement's figure and the
result of each outline.

| Target | Requirement | Base outline | Shorter outline | Status |
|---|---|---|---|---|
| Throughput, fully active frame | frame_cycles - fanout_entries <= 520 | 747 - 230 = 517 | same RTL | met |
| Testbench on RTL and gates | every run passes | 14 of 14 on RTL, 20 of 20 on gates | same | met |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | same RTL | met |
| Mutants | bars of the sign-off command | 93.3%, control 100%, 2 survivors listed below | same RTL | met |
| Size | about 34,000 cells | 32,657 at synthesis | same netlist | met |
| Equivalence, netlist to RTL | proved | proved | proved | met |
| Setup, 12.0 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns | slack >= 0 | +0.996 ns | +0.773 ns | met |
| Hold, 50 ps, at ff | slack >= 0 | +0.045 ns | +0.042 ns | met |
| Slew and load | Liberty and SDC limits | no violation | no violation | met |
| Clock slew | 150 ps at tt | 139.6 ps | 138.5 ps | met |
| Skew at port registers | 0.5 ns | 0.120 ns | 0.216 ns | met |
| Clock skew, all clk sinks (project script) | 0.5 ns, the flow's working limit | 0.453 ns | 0.403 ns | met |
| aclk matched to clk (project script) | mean arrival within 0.3 ns | 0.082 ns | 0.173 ns | met |
| Antennas | no violation | none | none | met |
| Routing and DRC | clean | clean | clean | met |
| LVS | clean | clean | clean | met |
| Static IR drop | within 3% per rail | 0.17%, 3.1 mV (estimate, 4 mW per SRAM) | 0.17%, 3.1 mV (estimate) | met |
| Power on the workload | reported | 112.55 mW (estimate) | 113.65 mW (estimate) | reported |
| Utilization (project script, routed) | 43% base, at most 48% shorter | 43.2% | 43.9% | met |
| Die area | at most 3,930,000 um2 | 3,853,275 um2 | 3,774,815 um2 | met |
| Kept-edge pins | west, south and east unchanged | 178 west and 23 south pins, no east or north pin | same, compared on the two final databases | met |
| Same netlist in both outlines | sign-off `[frozen]` ports, logic and pin order | | passes | met |
| Scan chains | every flop on eight chains, shift passes | 6,919 flops, shift passes | shift passes | met |
| No unknown control output after reset | four-state simulation | 0 unknown values in 265 cycles | 0 unknown values | met |
| Sign-off | SIGNOFF PASS, both outlines | PASS | PASS | met |

The pending list (`signoff/pending`) holds no row of release 1.0.
Release 1.0's figures above were given again, value for value, by runs
signoff-15 (commit f02478a), signoff-16 (commit 82298b3),
signoff-17 (commit 0d79d8a) and signoff-18 (commit bb9ab87), each from
an empty build folder.

## Release 1.0

Release 1.0 is the build of signoff-12. `make signoff` ran from an
empty build folder in a new checkout, and every stage ran as commit
0517f61 holds it (the checkout was moved to that commit from 2cd5810
before either repair stage began, by commits that changed only the
repair stage's scripts, the pending list, the run records and the
integration notes). Commit c658c32 then added the abstract and timing
models of that build under `views/` with their `[[rebuilt]]` entries
and the recorded figures in `runs/signoff.csv`, and the release runs
were made at that commit on the same build folder:

| Command | Verdict |
|---|---|
| `signoff run signoff/vsd.toml --release` | SIGNOFF PASS vsd: 31 passed; not applicable: frozen, levels, faults |
| `signoff run signoff/vsd_short.toml --release` | SIGNOFF PASS vsd_short: 32 passed; not applicable: levels, faults |

The whole procedure was then repeated from a new checkout of commit
ef27d56 with an empty build folder, as `make signoff
SIGNOFF_FLAGS=--release` (run signoff-13, runs/signoff.rst, section 16).
It gave the same figures and the same two verdicts, and every project
script and the kept-pin comparison passed.

The hand-off of each outline is built by `make handoff OUTLINE=base` (or
`short`) into `build/vsd/<outline>/views/`: GDS, abstract, timing models
at the slow, typical and fast corners, netlist, parasitics at each
corner, and one stand-alone SDC per mode. doc/integration.rst gives the
outlines, pins, clocks, resets, power hook-up, port budgets and the
read-back of these views.

## Release 1.1

Release 1.1 adds the frame end as a second interrupt source:
`IRQ_STATUS` bit 1, `IRQ_ENABLE` bit 1, and `ID` 0x5653_4402
(specification, section 8; interface, section 2.1). It keeps every
port, pin, the abstract, `FRAMES`, the word-end stream and the
throughput. The released RTL, testbench, model and flow scripts are
those of release 1.0, so `make` still rebuilds release 1.0. The RTL and
testbench change is the patch `eco/release-1.1.patch`, which make
applies to a copy under `build/eco/src`; the copy is synthesized only to
give the equivalence check its reference netlist. The layout change is
the script `eco/eco.tcl`, run on each outline's released
`6_final.odb`. It adds 36 cells, the logic and four buffers on its long
nets, and its own repair buffers and diodes,
stitches the five new scan flip-flops into the chains of their own
clocks without moving a chain end or a scan port, moves no released
cell, reroutes the changed nets, repairs only the new paths, and fails
rather than write a database worse than release 1.0's. The flow's
finish stage, GDS rule, hand-off and judge are reused on its result.

The figures below come from run eco11-7 (runs/release-1.1.rst,
section 8): the ECO of commit c6acea0 on the release 1.0 databases that
run signoff-17 built from an empty build folder at commit 0d79d8a, its
views, and both judges, with the timing models and the empty pending
list of the commit that records it. The steps of `make signoff` were
run one at a time. Run signoff-18, one `make signoff` from an empty
build folder at commit bb9ab87, gave every figure of the table again.
The table gives each target against the result of each ECO'd outline.

| Target | Requirement | Base outline (`vsd_eco`) | Shorter outline (`vsd_short_eco`) | Status |
|---|---|---|---|---|
| Testbench on RTL and gates, patched copy | every run passes | 15 of 15 on RTL, 22 of 22 on gates | same | met |
| Coverage and mutants, patched copy | bars of the sign-off command | 99.1% lines, 97.8% branches; mutants 93.3%, control 100%, the two survivors of release 1.0 and none in the new logic | same RTL | met |
| Equivalence with the resynthesized patched RTL | proved | proved | proved | met |
| Same logic in both ECO'd outlines | `[frozen]` logic, ports and pin order | | passes (`signoff/vsd_eco_outlines.toml --only frozen`) | met |
| Ports, pins, pin order, outline, placement of 1.0 | `[frozen]` | unchanged | unchanged | met |
| No released cell moved | `cells_moved` 0 | 0 | 0 | met |
| Cells added | at most 178 | 49 | 46 | met |
| Nets rerouted | at most 272 | 144 | 143 | met |
| Setup, 12.0 ns, ss, 5% OCV | slack >= 0 | +0.957 ns (1.0: +0.996) | +0.882 ns (1.0: +0.773) | met |
| Hold, ff | slack >= 0 | +0.045 ns (1.0: +0.045) | +0.041 ns (1.0: +0.042) | met |
| Slew, load, antennas | clean | clean | clean | met |
| Routing, DRC, LVS | clean | clean | clean | met |
| Clock slew at tt, skew at port registers | 150 ps, 0.5 ns | 139.6 ps, 0.124 ns | 138.5 ps, 0.214 ns | met |
| Abstract | equal to release 1.0's | equal | equal | met |
| Timing models | committed beside 1.0's | `views/base/release-1.1` | `views/short/release-1.1` | met |
| Throughput | frame_cycles - fanout_entries <= 520 | 747 - 230 = 517 | same RTL | met |
| Static IR drop | within 3% per rail | 0.17% (estimate) | 0.17% (estimate) | met |
| Power on the workload | reported | 112.57 mW (estimate) | 113.68 mW (estimate) | reported |
| Utilization (project script) | 43% base, at most 48% shorter | 43.3% | 44.0% | met |
| Scan shift through every chain, longer chains included | passes | passes (chains 0 and 4 hold 975 and 976, chain 7 98) | passes | met |
| Four-state simulation, release 1.1 testbench | no unknown control output | passes | passes | met |
| Kept-edge pins of the two ECO'd outlines | unchanged | | passes | met |
| Sign-off | SIGNOFF PASS | PASS (eco11-7, signoff-18) | PASS (eco11-7, signoff-18) | met |

The first two attempts at the reroute ceiling, in signoff-14 and after
it, rerouted 461 and 333 nets, because the detailed router's repair
passes and the diode rounds reroute neighbouring nets whose pins did
not change. The third attempt, the held route, routes the changed nets
in a session of its own in which every other routed net is special
wiring that the router keeps (runs/release-1.1.rst, sections 6 and 7).
Its first run, signoff-16, left five met1 faults at new cells placed
under held wires, which the router does not check against each other,
and stopped in the shorter outline. Commit 54376dd releases a held net
whose wire comes within spacing of a new cell, reads the router's
markers after the diode rounds too, and no longer takes the ECO's
diodes for released loads when it places a load buffer. With it,
signoff-17 met the ceiling in both outlines. Its four remaining faults
lay at met1 patches of held nets, which the copy into special wiring
left out, and with commit c6acea0, which adds them, eco11-7 passed.
The release runs were made on signoff-18's build folder at commit
61fd78f (runs/signoff.rst, section 21):

| Command | Verdict |
|---|---|
| `signoff run signoff/vsd_eco.toml --release` | SIGNOFF PASS vsd_eco: 32 passed; not applicable: levels, faults |
| `signoff run signoff/vsd_short_eco.toml --release` | SIGNOFF PASS vsd_short_eco: 32 passed; not applicable: levels, faults |

`make eco-handoff` builds release 1.1's views from the ECO'd
databases, and doc/integration.rst, section 10, gives what the top
must do for release 1.1.

## Closed and open

Closed:

- Specification, interface, integration notes and the review record
  (DR-1 to DR-24).
- Reference model with a self-check, and a case generator with ten cases.
- Whole RTL at full size (four lanes, ten SRAM macros), and a testbench
  with coverage and mutants at their bars, all in CI.
- RTL freeze at commit 36e4ecb, whose RTL no later commit has changed.
  At global route of signoff-4 the AXI input paths kept +0.81 ns (base)
  and +1.05 ns (shorter), so they are not registered beside the pins.
- One SDC per mode, passing the sign-off command's constraint checks.
- Flow scripts from synthesis to GDS driven by make, and `make signoff`
  for both outlines, which signed off both in signoff-12.
- The global-route stage repairs on estimates with the extraction
  corners' layer RC and margins measured against extraction
  (runs/estimates.rst).
- The repair stage on the routed database is incremental: it repairs
  on the extracted wires, gives new and rewired nets an incremental
  global route, keeps every other wire, and fails rather than hand on a
  worse database (runs/eco.rst). Before its timing repair it sizes or
  buffers the drivers of nets within 70% of the slew limit or of their
  pins' load limit, splits tie cells with more than one load, and
  buffers each input that breaks the antenna rule. It routes in a
  session of its own, restarting after a stop on a pin without access
  point (DRT-1231). A net still over its slew or load after the route
  is split by a buffer halfway to its far loads in a last round of its
  own (commit 01ac291), because the incremental global route counts
  routed wires as blockages and lengthened some rerouted nets by up to
  2.15 times (runs/signoff.rst, section 14).
- The antenna scheme: buffers at SRAM inputs driven from beyond 50 um,
  jumpers at global route, diodes only after the detailed route, and a
  buffer at each input that the diodes leave (runs/antenna.rst).
- One scan netlist for both outlines: the shorter outline starts from
  the base outline's stitched netlist and chain order, and registers
  keep their cells (runs/netlist.rst). Chains begin and end on ungated
  flops. The scan enable tree is built right after stitching.
- Buffers beside every SRAM output in both outlines, fixed during
  global placement and free afterwards, and one tie cell beside each
  tie load.
- The floorplan script derives the strip from the expected routed cell
  area, and both outlines share the macro places, so the shorter
  outline moves no macro.
- The project's own scripts, each seen to fail on a generated bad input:
  floorplan and utilization check, scan shift simulation through all
  eight chains, four-state reset simulation, clock-tree skew and
  insertion report with the SRAM clock pins counted, and the kept-pin
  comparison of the two outlines. All pass on signoff-12.
- Hand-off views of both outlines: `make handoff` writes the abstract,
  timing models at three corners (one corner a session, without the
  port driving cell), a stand-alone SDC for each mode with the port
  budgets as figures, and copies of the netlist, parasitics and GDS.
  The abstract and timing models of the release are committed under
  `views/` and held equal to each run's by `[[rebuilt]]`.
  `make handoff-check` reads each view back as the top would, and
  `make pin-table` generates the integration notes' pin table.

- Release 1.1: the frame interrupt specified and reviewed (DR-20 to
  DR-24), the patch with its own testbench runs (`frame_irq`, and the
  reset runs extended), the ECO script on both released databases, both
  ECO'd outlines passing sign-off within the reroute ceiling, in
  eco11-7 and in one `make signoff` from empty with release 1.0
  (signoff-18), both `--release` runs passing, the same logic in both
  ECO'd outlines by the frozen check, the kept-pin comparison and every project script passing on both, the
  abstract kept and release 1.1's timing models committed.

Open, and known weaknesses:

- Each held route releases again every net that an earlier route gave
  new wires, so their slew changes in every check round, and the base
  outline used all three check rounds that the ECO allows in
  signoff-17 and in eco11-7. The new `frame_toggle` flip-flop heads
  chain 0, so each ECO run routes the chain's long scan input net
  again, and its `scan_in[0]` arcs moved by +1.2 ns in signoff-17 and
  -1.2 ns in eco11-7.
- The ECO reroutes the released nets whose pins it changes, among them
  long AXI input nets. In eco11-7's base outline two new inputs took
  antenna buffers (`u_mem_bridge.frame_toggle_reg/SCD`,
  `eco_irq_next/A`), and nine AXI input nets took a buffer in front of
  their new loads after extraction.
- The SRAM read of a token word on the edge on which another item writes
  it (two items on one group nine cycles apart) is avoided by dropping the
  earlier write, which the later item supersedes. The simulation model
  returns the right value either way, so no test can show the hazard
  itself.
- Two mutants survive: a clock gate's clock inverted on one fan-out slot
  register, and the lane read enable held high for slots of other lanes.
  Neither changes a result that the ports show.
- The repair stage's second listing of changed nets on their
  global-route estimates (commit 2cd5810) stopped on EST-0104 and was
  taken out, so nets lengthened by the reroutes are caught only after
  the route, by the last round. The cause of the router's longer path
  on net4881, whose guide was kept, has not been read.
- The route session places the changed cells, takes the wires off their
  nets and routes them globally in the same eight lines for the last
  round and for the late antenna buffers. They are left as they are so
  that the flow stays the one that release 1.0 was built from.
- Every SRAM figure is an estimate, because the macros have a typical
  view only.

## Tools and test command

The project needs the installed sign-off command `signoff`, which judges
what the flow builds, together with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and the sky130A PDK with its SRAM
macros. The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-check; the sign-off command's lock, design,
bench, coverage and mutant checks; the design and bench checks of
release 1.1 on the patched copy (`make eco-function`); a quick placement of the base
outline in a folder of its own (`PLACE_EFFORT=quick`, without the
timing and routability loops and without repair); the sign-off
command's early checks on that placement; and the project's floorplan
check.

`make signoff` builds both outlines from the netlist to the GDS, side by
side at six threads each, builds each outline's hand-off views, then
runs the whole sign-off command on each
(`signoff/vsd.toml` for the base outline, `signoff/vsd_short.toml` for
the shorter one), the project's own scripts on each final database and
netlist, and the comparison of the kept pins, and then runs release
1.1's ECO on both final databases and judges the results in the same way
(`make eco-signoff`, with `signoff/vsd_eco.toml`,
`signoff/vsd_short_eco.toml` and the frozen check of
`signoff/vsd_eco_outlines.toml`). It took three and a half
hours on 15 cores from an empty build folder (signoff-2), and about two
and a quarter hours in signoff-12; signoff-14, with release 1.1's ECO
and its judges, took three and a half hours, and signoff-18, the same
work in one command, about five and three quarter hours. The stages
are `make synth floorplan pdn place cts groute route eco finish gds`,
with `OUTLINE=base` or `OUTLINE=short`; each runs again when the content
of its inputs changes. `make handoff OUTLINE=...` writes the hand-off
views from the final files as they stand, without running a stage
again; `make handoff-check` reads them back as the top would, `make
pin-table` writes the pin table of the integration notes, and `make
release-views` copies the abstract and timing models under `views/`.
