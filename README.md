# Chimborazo-VSD search decoder

`vsd` is the static-graph Viterbi search decoder of an automotive
voice-command SoC. Each frame it takes 1,024 senone scores from the
acoustic scorer, advances every live token of a 1,024-state HMM network
by one frame with four state-update lanes, prunes the network to a
programmed number of active groups within the beam, and reports the
frame's best word end. It is built in sky130 (`sky130_fd_sc_hd`) on an
83.3 MHz core clock with ten OpenRAM 1RW+1R macros, and is delivered in
two outlines: the base outline and one 2% shorter at the north edge.

![Base outline of release 1.2, run signoff-21](runs/pictures/signoff-21-base.png)

The current design is release 1.2 (decoder datasheet, section 9).
Release 1.2 is not signed off, because its shorter outline is not.
The flow's mirroring of cells had chosen differently from run to run,
so a `make signoff` of commit 6a166eb on another host (run signoff-22)
built another layout than run signoff-21 and failed the `rebuilt` and
`record` checks (runs/release-1.2.rst, section 9). Since commits
8455890 and 7624700 the mirroring runs in a session of its own. Run
signoff-23, one `make signoff` of the fixed flow from an empty build
folder in a clean checkout that holds signoff-21's views and record,
built signoff-21's base layout again, with hand-off views equal byte
for byte, and its judges gave SIGNOFF PASS for `signoff/vsd.toml`,
`rebuilt` and `record` included. The fixed flow builds another layout
of the shorter outline, and its repair stage failed in the last round:
after splitting three nets over their slew or load, the detailed router
refused the incremental global route (`DRT-0352`, input route guides
congested). The shorter outline of the fixed flow therefore has no
final database, and that stop, with the outline's `rebuilt` and
`record`, stands in `signoff/pending`.

## Targets and results

The figures below come from run signoff-21 (runs/release-1.2.rst,
section 8): layouts from an empty build folder at commit 6b0864b, judges
at commit b164212. Run signoff-23 of the fixed flow gave the same base
outline and figures. The shorter outline's figures are those of the
committed views, whose layout the fixed flow no longer builds. Slack,
slew, skew, IR drop and power figures are the sign-off command's, on
its own extraction of the final layout, unless the row says otherwise.
Figures that rest on the SRAMs' typical-only Liberty are estimates.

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
| Setup, 12.0 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns | slack >= 0 | +1.377 ns | +0.931 ns | met |
| Setup and recovery in shift mode, 40 ns | slack >= 0 | +0.659 ns (reset bound) | +0.922 ns | met |
| `scan_en` in shift mode (flow's extraction) | 6.0 ns budget | +28.651 ns setup, +0.442 ns hold | +28.439 ns, +0.345 ns | met |
| Hold, 50 ps, at ff | slack >= 0 | +0.036 ns | +0.040 ns | met |
| Slew and load | Liberty and SDC limits | no violation | no violation | met |
| Clock slew | 150 ps at tt | 137.5 ps | 136.0 ps | met |
| Skew at port registers | 0.5 ns | 0.115 ns | 0.126 ns | met |
| Clock skew, all clk sinks (project script) | 0.5 ns, the flow's working limit | 0.496 ns | 0.409 ns | met |
| aclk matched to clk (project script) | mean arrival within 0.3 ns | 0.048 ns | 0.000 ns | met |
| Antennas | no violation | none | none | met |
| Routing and DRC | clean | clean | clean | met |
| LVS | clean | clean | clean | met |
| Static IR drop | within 3% per rail | 0.17%, 3.1 mV (estimate, 4 mW per SRAM) | 0.17%, 3.1 mV (estimate) | met |
| Power on the workload | reported | 113.02 mW (estimate) | 111.77 mW (estimate) | reported |
| Utilization (project script, routed) | 43% base, at most 48% shorter | 43.3% | 43.6% | met |
| Die area | at most 3,930,000 um2 | 3,853,275 um2 | 3,774,815 um2 | met |
| Kept-edge pins | west, south and east unchanged | 178 west and 23 south pins, no east or north pin | same, compared on the two final databases | met |
| Same netlist in both outlines | sign-off `[frozen]` ports, logic and pin order | | passes | met |
| Scan chains | every flop on eight chains, shift passes | 6,925 flops, shift passes | shift passes | met |
| No unknown control output after reset | four-state simulation | 0 unknown values in 265 cycles | 0 unknown values | met |
| Sign-off | SIGNOFF PASS, both outlines | PASS in signoff-23 (fixed flow, from empty) | PASS in signoff-21; in signoff-23 the repair stage stopped (`DRT-0352`), so no final database | not met |
| Release bars | `signoff run --release`, both outlines | PASS at 884af44; not run since | open, with `rebuilt` and `record` pending | not met |
| One layout from a clean checkout on any host | `make signoff` repeats | placement and clock tree: `make repeat-check` passes; signoff-23 rebuilt signoff-21's views | not shown | open |

## Release 1.2

Release 1.2 changes the RTL, one constraint and the build against
release 1.1:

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
- The frame interrupt stands in the RTL and testbench, and both
  outlines are laid out from the netlist by the flow, with a clock
  repair stage on the routed database.

Each RTL change has a test that failed before it: the `control`,
`reset_bus`, `frame_irq` and `reset_core` runs of the bench, and
`make reset-split`, a project script that forces a reset onto part of
the bridge's request, which the sign-off bench may not do because it
reaches inside the design. The `ID` stays 0x5653_4402. The abstracts
keep release 1.0's pins, shapes and obstructions, and the timing
models under `views/` are those of run signoff-21 (integration notes,
section 10).

Release 1.0 is the build of run signoff-12 at commit 0517f61
(runs/signoff.rst). Release 1.1 added the frame end as a second
interrupt source as an ECO on release 1.0's routed databases
(runs/release-1.1.rst). Release 1.2 no longer needs that ECO, so
`eco/` stays in the tree outside make and CI. It runs at commit
04e3a4b, where `make eco-signoff` builds and judges it and release
1.1's timing models stand under `views/*/release-1.1`.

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
  for both outlines.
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
  own (commit 01ac291), which runs again with the net unrouted if it
  stops on such a pin (commit 4f35921, not yet met by a run), because the incremental global route counts
  routed wires as blockages and lengthened some rerouted nets by up to
  2.15 times (runs/signoff.rst, section 14).
- The clock tree is balanced at its gates, SRAM leaves and register
  leaves, with late points moved up a level (runs/clock.rst,
  runs/release-1.2.rst, section 8), and a clock repair stage on the
  routed database resizes a clock driver whose clock pins read over
  140 ps at the typical corner.
- The placement and clock tree stages mirror cells in a session of
  their own on the written legalized database (commits 8455890 and
  7624700), because in the stage's own session the mirroring chose
  differently from run to run and so from host to host
  (runs/release-1.2.rst, section 9). `make repeat-check` builds both
  stages again in three processes, one as make runs it, one on 4
  processors with a longer environment and one with FMA and AVX2
  masked from the C library, and fails unless each layout equals the
  flow's as DEF.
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
  insertion report with the SRAM clock pins counted, the kept-pin
  comparison of the two outlines, and the reset split check on the RTL.
- Hand-off views of both outlines: `make handoff` writes the abstract,
  timing models at three corners (one corner a session, without the
  port driving cell), a stand-alone SDC for each mode with the port
  budgets as figures, and copies of the netlist, parasitics and GDS.
  The abstract and timing models of the release are committed under
  `views/` and held equal to each run's by `[[rebuilt]]`.
  `make handoff-check` reads each view back as the top would, and
  `make pin-table` generates the integration notes' pin table.

Open, and known weaknesses:

- The base outline's `clk` spread meets the flow's working limit by
  4 ps. Its late end is the fanout unit's gated trees, which come about
  0.3 ns later once routed than the clock tree stage estimates. Its
  early end is the registers of 14 clock gates below one tree delay
  buffer, which came 0.22 to 0.24 ns earlier when the clock repair
  stage resized that buffer. Without the resize the spread was 0.430
  ns.
- The balance step hangs a late point on the net above it without a
  buffer of its own and reads no slew after the move. In the base
  outline one tree delay buffer took ten clock gates and a buffer over
  620 um and gave 339 ps at the typical corner at their clock pins,
  until the clock repair stage resized it (209 ps, within the gates'
  Liberty limit; the sign-off command's clock slew counts the
  flip-flops' clock pins).
- The clock repair stage reads every pin named CLK, clock gates'
  included, resizes a tree buffer as it does a leaf, and reads no
  arrival or hold slack afterwards. The resize above set the base
  outline's worst hold path (+0.036 ns at sign-off, +0.048 ns on the
  repair stage's last extraction), which starts at a register of one
  of those gates (runs/release-1.2.rst, section 8.5).
- The fixed flow's shorter outline stops in the repair stage. In
  signoff-23 its first route try left 24 slew violators and one load
  violator, the last round split `net_dout0[46]`, `frames[0]` and
  `net5172`, and the detailed route of that round stopped on
  `DRT-0352` (input route guides congested) after the incremental
  global route, which allows congestion. The cause has not been read.
  Once the outline routes, its timing models and record must be
  committed, and a `make signoff` from an empty build folder at that
  commit is still needed, because the models can be committed only
  after their layout.
- The last round's rerun after a stop on a pin without access point
  (commit 4f35921) has not been met by a run, since no route of
  signoff-23 stopped on such a pin.
- `make repeat-check` holds only the placement and clock tree stages
  to one result. The stages after them were compared between processes
  only in a few cases: two global routes of one clock tree gave equal
  DEFs and guides, signoff-23 rebuilt signoff-21's base views byte for
  byte from an empty build folder, and the repair stage repeated byte for byte
  on signoff-22's host.
- The clock tree stage writes databases that differ from process to
  process in the order of internal lists, 3,250 to 1,193,625 bytes in
  three builds of one placement, while their DEFs are equal. Where that
  order comes from has not been read.
- The clock spread, clock slew and hold figures in these items are
  signoff-21's, which signoff-23 gave again in the base outline. The
  fixed flow's shorter outline has no final database to measure.
- The clock repair stage mends a leaf after the route, not its cause.
  The clock tree stage groups a leaf's sinks within a reach of 100 um
  of its driver, and the base outline's leaf of
  `u_fanout_unit.g_exit[3].entry_clk` ends with 12 flip-flops over 105
  by 68 um, at 152.0 ps at the typical corner before the repair in
  signoff-21. A leaf without free sites beside it would stay over the
  limit, and only the sign-off check would report it.
- `flow/clock_repair.tcl` writes again two small steps of the repair
  stage, the count of router markers and the choice of a stronger
  cell, because `flow/eco.tcl` runs its steps when it is sourced.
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
netlist, and the comparison of the kept pins. From an empty build
folder the two layouts took 2 h 40 min on 15 cores in signoff-21, and
the judges about a quarter of an hour. The stages are `make synth floorplan pdn place cts
groute route eco clock finish gds`, with `OUTLINE=base` or
`OUTLINE=short`; each runs again when the content of its inputs
changes. `make handoff OUTLINE=...` writes the hand-off views from the
final files as they stand, without running a stage again; `make
handoff-check` reads them back as the top would, `make repeat-check`
builds the placement and clock tree stages again in three processes
and compares them with the flow's (about 20 minutes), `make pin-table`
writes the pin table of the integration notes, and `make release-views`
copies the abstract and timing models under `views/`, where the
sign-off command compares them with the views that each run builds.
