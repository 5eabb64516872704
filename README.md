# Chimborazo-VSD search decoder

`vsd` is the static-graph Viterbi search decoder of an automotive
voice-command SoC. Each frame it takes 1,024 senone scores from the
acoustic scorer, advances every live token of a 1,024-state HMM network
by one frame with four state-update lanes, prunes the network to a
programmed number of active groups within the beam, and reports the
frame's best word end. It is built in sky130 (`sky130_fd_sc_hd`) on an
83.3 MHz core clock with ten OpenRAM 1RW+1R macros, and is delivered in
two outlines: the base outline and one 2% shorter at the north edge.

![Base outline of release 1.2, run signoff-20](runs/pictures/signoff-20-base.png)

The current design is release 1.2: the frame interrupt of release 1.1 in
the RTL, four mends of the register bridge, the resets and the word-end
stall, and `scan_en` timed in shift mode (decoder datasheet, section 9),
laid out anew in both outlines. Both outlines pass sign-off: run
signoff-19 laid them out from an empty build folder, run signoff-20
added the clock repair stage on its databases, and the judges at commit
e25a241 gave SIGNOFF PASS for `signoff/vsd.toml` and
`signoff/vsd_short.toml`. The project's floorplan, scan-shift and
four-state scripts and the kept-pin comparison passed on both. The
project's clock script finds the base outline's `clk` spread at 0.503 ns
against the flow's working limit of 0.5 ns, which stands in
`signoff/pending`. One `make signoff` from an empty build folder at a
commit of `main` has not been run for release 1.2 (see "Open").

## Targets and results

The figures below come from runs signoff-19 and signoff-20
(runs/release-1.2.rst), judged at commit e25a241. Slack, slew, skew, IR drop and power
figures are the sign-off command's, on its own extraction of the final
layout, unless the row says otherwise. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

The table gives each target with the requirement's figure and the
result of each outline.

| Target | Requirement | Base outline | Shorter outline | Status |
|---|---|---|---|---|
| Throughput, fully active frame | frame_cycles - fanout_entries <= 520 | 747 - 230 = 517 | same RTL | met |
| Testbench on RTL and gates | every run passes | 15 of 15 on RTL, 22 of 22 on gates | same | met |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | same RTL | met |
| Mutants | bars of the sign-off command | 93.3%, control 100%, 2 survivors listed below | same RTL | met |
| Size | about 34,000 cells | 32,533 at synthesis | same netlist | met |
| Equivalence, netlist to RTL | proved | proved | proved | met |
| Setup, 12.0 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns | slack >= 0 | +1.225 ns | +0.946 ns | met |
| Setup and recovery in shift mode, 40 ns | slack >= 0 | +0.683 ns (reset bound) | +1.008 ns | met |
| `scan_en` in shift mode (flow's extraction) | 6.0 ns budget | +28.68 ns setup, +0.414 ns hold | +28.81 ns, +0.414 ns | met |
| Hold, 50 ps, at ff | slack >= 0 | +0.048 ns | +0.050 ns | met |
| Slew and load | Liberty and SDC limits | no violation | no violation | met |
| Clock slew | 150 ps at tt | 140.0 ps | 137.5 ps | met |
| Skew at port registers | 0.5 ns | 0.130 ns | 0.127 ns | met |
| Clock skew, all clk sinks (project script) | 0.5 ns, the flow's working limit | 0.503 ns | 0.466 ns | **base missed** |
| aclk matched to clk (project script) | mean arrival within 0.3 ns | 0.033 ns | 0.010 ns | met |
| Antennas | no violation | none | none | met |
| Routing and DRC | clean | clean | clean | met |
| LVS | clean | clean | clean | met |
| Static IR drop | within 3% per rail | 0.17%, 3.1 mV (estimate, 4 mW per SRAM) | 0.17%, 3.1 mV (estimate) | met |
| Power on the workload | reported | 113.08 mW (estimate) | 111.84 mW (estimate) | reported |
| Utilization (project script, routed) | 43% base, at most 48% shorter | 43.3% | 43.7% | met |
| Die area | at most 3,930,000 um2 | 3,853,275 um2 | 3,774,815 um2 | met |
| Kept-edge pins | west, south and east unchanged | 178 west and 23 south pins, no east or north pin | same, compared on the two final databases | met |
| Same netlist in both outlines | sign-off `[frozen]` ports, logic and pin order | | passes | met |
| Scan chains | every flop on eight chains, shift passes | 6,925 flops, shift passes | shift passes | met |
| No unknown control output after reset | four-state simulation | 0 unknown values in 265 cycles | 0 unknown values | met |
| Sign-off | SIGNOFF PASS, both outlines | PASS | PASS | met |

## Release 1.2

Release 1.2 changes the RTL, one constraint and the build:

- The next score load waits only for the word end of the frame two
  before it, so a slow word-end consumer stalls the scorer no earlier
  than the datasheet allows (section 3.3).
- A write acts at its AXI handshake, in the bridge and in the interrupt
  registers, so a write that `aresetn` withdraws before its handshake
  has no effect, and `irq` follows the bits one `aclk` cycle later. A
  bridge access to a `clk` register or window answers one `aclk` cycle
  later than in release 1.1.
- An access that `rst_n` meets before its response is performed again
  after the reset, with its response after it.
- Every flag that crosses between the clocks is one flip-flop and the
  registers that it qualifies have no reset, so a reset near an edge
  can no longer load part of the bridge's request.
- The shift mode leaves `scan_en` free, so its enable tree is timed at
  the shift period against its 6.0 ns budget.
- The frame interrupt stands in the RTL and testbench, so both outlines
  are laid out from the netlist by the same flow as release 1.0.

Each RTL change has a test that failed before it: the `control`,
`reset_bus`, `frame_irq` and `reset_core` runs of the bench, and
`make reset-split`, a project script that forces a reset onto part of
the bridge's request, which the sign-off bench may not do because it
reaches inside the design. The `ID` stays 0x5653_4402.

The layouts of signoff-19 ran from an empty build folder in a new
checkout of c2f43ee, a commit outside `main` whose RTL, constraints,
flow scripts, sign-off configurations and views equal those of dde370c.
The base outline then missed the clock slew at the typical corner (152.5
ps at the 12 loads of one leaf clkbuf_8), so commit ca7fd00 added the
clock repair stage, which resized that leaf in place and routed its two
nets again (signoff-20). Every later step, from the stage through the
finish stage, the GDS, the views (committed as 54c65de) and the judges
at e25a241, ran in the same build folder, and make found every earlier
stage up to date by its content stamps. The abstracts of both outlines
keep release 1.0's pins, shapes and obstructions; the timing models
moved and are committed under `views/` (integration notes, section 10).

## Earlier releases

Release 1.0 is the build of run signoff-12 at commit 0517f61, with its
views committed by c658c32 and its `--release` runs passing there
(runs/signoff.rst, sections 15 and 16). Release 1.1 added the frame end
as a second interrupt source, built as an ECO on release 1.0's routed
databases: the patch `eco/release-1.1.patch`, the script `eco/eco.tcl`
and the sign-off configurations `eco/vsd_eco.toml`,
`eco/vsd_short_eco.toml` and `eco/vsd_eco_outlines.toml`. Its run
eco11-7 and the one `make signoff` from empty of run signoff-18 gave
SIGNOFF PASS for both ECO'd outlines (runs/release-1.1.rst). Release
1.2 no longer needs the ECO, so `eco/` stays in the tree outside make
and CI. It runs at commit 04e3a4b, where `make eco-signoff` builds and
judges it and release 1.1's timing models stand under
`views/*/release-1.1`.

## Closed and open

Closed:

- Specification, interface, integration notes and the review record
  (DR-1 to DR-29).
- Reference model with a self-check, and a case generator with ten cases.
- Whole RTL at full size (four lanes, ten SRAM macros), and a testbench
  with coverage and mutants at their bars, all in CI.
- RTL freeze at commit 36e4ecb. The changes since, release 1.1's frame
  interrupt and release 1.2's mends, are listed with their reasons in
  the datasheet, section 9. At global route of signoff-4 the AXI input
  paths kept +0.81 ns (base) and +1.05 ns (shorter), so they are not
  registered beside the pins.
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
  comparison of the two outlines, and the reset split check on the
  RTL. All pass on signoff-12, and on signoff-20 all but the clock
  script on the base outline.
- Hand-off views of both outlines: `make handoff` writes the abstract,
  timing models at three corners (one corner a session, without the
  port driving cell), a stand-alone SDC for each mode with the port
  budgets as figures, and copies of the netlist, parasitics and GDS.
  The abstract and timing models of the release are committed under
  `views/` and held equal to each run's by `[[rebuilt]]`.
  `make handoff-check` reads each view back as the top would, and
  `make pin-table` generates the integration notes' pin table.

- Release 1.1: the frame interrupt, signed off as an ECO on release
  1.0 (eco11-7 and signoff-18); the ECO stays in `eco/` and runs at
  commit 04e3a4b.
- Release 1.2: the frame interrupt in the RTL; the word-end stall, the
  write at its handshake, the access met by `rst_n` and the crossing
  registers mended, each with a test that failed before; `scan_en`
  timed in shift mode; both outlines laid out anew in signoff-19, with
  the clock repair stage of signoff-20, both passing sign-off at
  e25a241; `make reset-split` in CI.

Open, and known weaknesses:

- The project's clock script finds the base outline's `clk` spread
  over all sinks at 0.503 ns at the slow corner against the flow's
  working limit of 0.5 ns (`signoff/pending`). The sign-off command's
  skew at port registers is 0.130 ns against 0.5 ns. No repair has been
  tried yet.
- The clock repair stage mends a leaf after the route, not its cause.
  The clock tree stage groups a leaf's sinks within a reach of 100 um
  of its driver, and the base outline's leaf of
  `u_fanout_unit.g_exit[3].entry_clk` ended with 12 flip-flops over
  105 by 68 um, at 152.5 ps at the typical corner before the repair.
  A leaf without free sites beside it would stay over the limit, and
  only the sign-off check would report it.
- `flow/clock_repair.tcl` writes again two small steps of the repair
  stage, the count of router markers and the choice of a stronger
  cell, because `flow/eco.tcl` runs its steps when it is sourced.
- Release 1.2's layouts ran from empty at c2f43ee, whose stage inputs
  equal those of dde370c, its clock repair stage at ca7fd00 and its
  judges at e25a241. One `make signoff` from an empty build folder at a
  commit of `main`, the `--release` runs, and the read-back of the base
  outline's views after the clock repair, are still to be run.
- The response valid flag of a bridge access samples the `clk`
  domain's synchronised reset directly, so that an access that `rst_n`
  meets before its response is not answered. That one flip-flop can
  settle late when `rst_n` falls just before an `aclk` edge. An address
  ready can still rise at the first `clk` edge after `rst_n` is
  asserted, because the choice sees the reset only through registers;
  that access waits and is performed after the reset (datasheet 3.4).
- On the mended RTL the request's address registers have no reset, so
  the reset split check's forced address bit stands for a flop that
  the reset no longer reaches. There the check shows that no request
  rises at an edge that the reset has reached.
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
bench, coverage and mutant checks; the reset split check on the RTL
(`make reset-split`); a quick placement of the base
outline in a folder of its own (`PLACE_EFFORT=quick`, without the
timing and routability loops and without repair); the sign-off
command's early checks on that placement; and the project's floorplan
check.

`make signoff` builds both outlines from the netlist to the GDS, side by
side at six threads each, builds each outline's hand-off views, then
runs the whole sign-off command on each
(`signoff/vsd.toml` for the base outline, `signoff/vsd_short.toml` for
the shorter one), the project's own scripts on each final database and
netlist, and the comparison of the kept pins. In signoff-19 the two
layouts took about three hours on 15 cores from an empty build folder,
and the judges about a quarter of an hour. The stages
are `make synth floorplan pdn place cts groute route eco clock finish
gds`,
with `OUTLINE=base` or `OUTLINE=short`; each runs again when the content
of its inputs changes. `make handoff OUTLINE=...` writes the hand-off
views from the final files as they stand, without running a stage
again; `make handoff-check` reads them back as the top would, `make
pin-table` writes the pin table of the integration notes, and `make
release-views` copies the abstract and timing models under `views/`.
