# Chimborazo-VSD search decoder

`vsd` is the static-graph Viterbi search decoder of an automotive
voice-command SoC. Each frame it takes 1,024 senone scores from the
acoustic scorer, advances every live token of a 1,024-state HMM network
by one frame with four state-update lanes, prunes the network to a
programmed number of active groups within the beam, and reports the
frame's best word end. It is built in sky130 (`sky130_fd_sc_hd`) on an
83.3 MHz core clock with ten OpenRAM 1RW+1R macros, and is delivered in
two outlines: the base outline and one 2% shorter at the north edge.

![Base outline after the repair stage, run signoff-9](runs/pictures/signoff-9-base.png)

The design is **not signed off**. The last judged full run, signoff-9
(runs/signoff.rst, section 12), ran `make signoff` of commit 21dfa66
from an empty build folder. Its base outline passes every check of the
sign-off command but one SRAM output load (`u_net1.u_macro/dout0[28]`,
55.04 fF against 27.56, after the repair stage sized the buffer beside
it): setup +0.982 ns, hold +0.034 ns, antennas, clock slew at tt
(133.0 ps), routing, DRC, LVS, IR drop, port skew, equivalence, the
testbench on RTL and gates, coverage and mutants. The project's clock
(clk spread 0.379 ns), scan shift and four-state scripts pass on it,
and its floorplan check fails on utilization (41.3% against 43% within
one point). Its shorter outline stopped at global route (DPL-0033).
The next run, signoff-10 of commit 4fc5bdf (section 13), took both
outlines through the detailed route, and both repair stages refused
their result, each with one more load violator than on its routed
database. The shorter outline was last judged in signoff-7
(section 10), and the kept-pin comparison last passed on signoff-7's
two final databases.

## Targets and results

The figures below come from the runs in `runs/`, named with their
commit. Slack, slew and antenna figures are the sign-off command's, on
its own extraction of the final layout, unless the row says otherwise.
Figures that rest on the SRAMs' typical-only Liberty are estimates.

The table gives each target with the requirement's figure and the
latest judgement of each outline: signoff-9 (commit 21dfa66) for the
base outline, signoff-7 (stages up to the route as commit 7bc1666 holds
them, repair stage of commit fa438df) for the shorter one.

| Target | Requirement | Base outline (signoff-9) | Shorter outline (signoff-7) | Status |
|---|---|---|---|---|
| Throughput, fully active frame | frame_cycles - fanout_entries <= 520 | 747 - 230 = 517 | same RTL | met |
| Testbench on RTL and gates | every run passes | 14 of 14 on RTL, 20 of 20 on gates | same | met |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | same RTL | met |
| Mutants | bars of the sign-off command | 93.3%, control 100%, 2 survivors listed below | same RTL | met |
| Size | about 34,000 cells | 32,657 at synthesis | 32,629 (earlier netlist) | met |
| Equivalence, netlist to RTL | proved | proved | proved | met |
| Setup, 12.0 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns | slack >= 0 | +0.982 ns | +0.832 ns | met |
| Hold, 50 ps, at ff | slack >= 0 | +0.034 ns | +0.027 ns | met |
| Slew and load | Liberty and SDC limits | 1 SRAM output at 55.04 fF against 27.56 | 36 SRAM outputs over their load | open |
| Clock slew | 150 ps at tt | 133.0 ps | 148.5 ps | met |
| Skew at port registers | 0.5 ns | 0.172 ns | 0.228 ns, 0.138 ns | met |
| Clock skew, all clk sinks (project script) | 0.5 ns, the flow's working limit | 0.379 ns | 0.561 ns | shorter open |
| aclk matched to clk (project script) | mean arrival within 0.3 ns | 0.068 ns | 0.077 ns | met |
| Antennas | no violation | none | 2 nets | shorter open |
| Routing and DRC | clean | clean | clean | met |
| LVS | clean | clean | clean | met |
| Static IR drop | within 3% per rail | 0.17%, 3.1 mV (estimate, 4 mW per SRAM) | 0.17% (estimate) | met |
| Power on the workload | reported | 112.1 mW (estimate) | 111.85 mW (estimate) | reported |
| Utilization | 43% base, at most 48% shorter | 41.3% | 44.8% | base open |
| Kept-edge pins | west, south and east unchanged | 178 west and 23 south pins, no east or north pin | same, compared on signoff-7's two final databases | met |
| Same netlist in both outlines | sign-off `[frozen]` logic | | passes | met |
| Scan chains | every flop on eight chains, shift passes | shift passes on 8 chains | shift passes | met |
| No unknown control output after reset | four-state simulation | 0 unknown values in 265 cycles | passes | met |
| Sign-off | SIGNOFF PASS, both outlines | OPEN (one load pin) | FAIL | open |

Every miss stands in `signoff/pending` with its figure.

## Closed and open

Closed:

- Specification, interface, integration notes and the review record
  (DR-1 to DR-19).
- Reference model with a self-check, and a case generator with ten cases.
- Whole RTL at full size (four lanes, ten SRAM macros), and a testbench
  with coverage and mutants at their bars, all in CI.
- RTL freeze at commit 36e4ecb, whose RTL no later commit has changed. A
  later change needs a reason from a report, a review or a failing test.
  At global route of signoff-4 the AXI input paths kept +0.81 ns (base)
  and +1.05 ns (shorter), so they are not registered beside the pins.
- One SDC per mode, passing the sign-off command's constraint checks.
- Flow scripts from synthesis to GDS driven by make, and `make signoff`
  for both outlines.
- Setup, hold, slew, antennas, clock slew at tt, routing, DRC, LVS, IR
  drop and port skew of the base outline at sign-off, and the project's
  clk spread (0.379 ns), in the full run signoff-9. The
  global-route stage repairs on estimates with the extraction corners'
  layer RC and margins measured against extraction (runs/estimates.rst).
- The repair stage on the routed database is incremental: it repairs
  on the extracted wires, gives new and rewired nets an incremental
  global route, keeps every other wire, and fails rather than hand on a
  worse database (runs/eco.rst). On signoff-4's base outline it changed
  14 nets and cut the antenna nets from 26 to 7. Before its timing
  repair it sizes the drivers of nets within 70% of the slew limit,
  splits tie cells with more than one load, and buffers each input that
  breaks the antenna rule. It routes in a session of its own, and a
  route that stops on a pin without access point (DRT-1231) starts
  again in a new session with that pin's net unrouted, which took the
  base outline past its reset pin in signoff-7. Its figures count
  unrouted nets. It writes its result before its closing extraction.
- The antenna scheme: buffers at SRAM inputs driven from beyond 50 um,
  jumpers at global route, diodes only after the detailed route
  (runs/antenna.rst), 4,021 diodes in the base outline against 8,925.
- One scan netlist for both outlines: the shorter outline starts from
  the base outline's stitched netlist and chain order, and registers
  keep their cells (runs/netlist.rst). Chains begin and end on ungated
  flops, and port skew passes.
- The scan enable tree is built right after stitching.
- The project's own scripts, each seen to fail on a generated bad input:
  floorplan and utilization check, scan shift simulation through all
  eight chains, four-state reset simulation, clock-tree skew and
  insertion report with the SRAM clock pins counted, and the kept-pin
  comparison of the two outlines. On signoff-9's base outline all but
  the floorplan check (utilization) pass; on signoff-7's databases the kept-pin comparison
  passed and the shorter outline's clock report failed.
- Setup, hold, slew, clock slew, routing, DRC, LVS, utilization and the
  `[frozen]` comparison of the shorter outline at sign-off (signoff-7),
  and the kept-pin comparison of the two final databases.
- Synthesis makes a tie cell for each constant net (commit 4ae2c8d),
  and placement splits the rest, so that each tie load has a cell of
  its own beside it (commit 5b06088), in signoff-9 and signoff-10.
- Buffers beside every SRAM output in both outlines, fixed during
  global placement and free afterwards (commits 21dfa66 and f4d2d59):
  466 in each outline, at most 50.5 um from their pins, and both
  outlines through global route and the detailed route in signoff-10.
- Hand-off views: `make handoff` writes the abstract, timing models at
  three corners (one corner a session, without the port driving cell),
  a stand-alone SDC for each mode with the port budgets as figures, and
  copies of the netlist, parasitics and GDS. `make handoff-check` reads
  each view back as the top would, and `make pin-table` generates the
  integration notes' pin table. Both ran on signoff-4's base outline
  (base-handoff-5).

Open, in the order they are to be worked:

- The repair stage's antenna buffers after the diode rounds (commit
  db2d3b6): in signoff-10 they left a register of the shorter outline
  at 0.64 pF and 9.3 ns of slew, and four antenna nets in the base
  outline, so both repair stages refused their result. The register's
  net had 0.055 pF before the reroute that followed the buffers and
  0.624 pF after it, so that reroute's guide and wires are to be read.
- A load margin for the repair stage's design-rule list, measured as
  its slew margin was: a net at 0.20 pF or just under before the diode
  rounds ended at 0.21 pF (place5208/X, signoff-10).
- The SRAM output load of the base outline (55.04 fF in signoff-9),
  since commit 4fc5bdf buffered at the SRAM output buffer's output
  instead of sized. No routed database with that change is judged.
- The base outline's utilization, 41.3% in signoff-9 against 43%
  within one point. Commit b9c4ce6 gives the base outline the shorter
  outline's band rows and macro places and sizes the strip from that
  run's area (expected 42.9%); no full run has taken it.
- The shorter outline of a full run: its judgement, the `[frozen]`
  check and the kept-pin comparison of one run's two final databases,
  and its antennas, SRAM outputs and clk spread, which signoff-7 missed
  (2 nets, 36 pins, 0.561 ns) and which the SRAM output buffers and
  the new tree are to mend.
- Committed views under `views/` with `[[rebuilt]]` entries and the
  release, both from a whole run of both outlines that passes. The
  integration notes still quote signoff-4's hand-off run and the
  earlier floorplan, in which the base outline had more band rows and
  its upper macro rows lay further north.
- The SRAM read of a token word on the edge on which another item writes
  it (two items on one group nine cycles apart) is avoided by dropping the
  earlier write, which the later item supersedes. The simulation model
  returns the right value either way, so no test can show the hazard
  itself.
- Two mutants survive: a clock gate's clock inverted on one fan-out slot
  register, and the lane read enable held high for slots of other lanes.
  Neither changes a result that the ports show.

## Tools and test command

The project needs the installed sign-off command `signoff`, which judges
what the flow builds, together with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and the sky130A PDK with its SRAM
macros. The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-check; the sign-off command's lock, design,
bench, coverage and mutant checks; a quick placement of the base
outline in a folder of its own (`PLACE_EFFORT=quick`, without the
timing and routability loops and without repair); the sign-off
command's early checks on that placement; and the project's floorplan
check.

`make signoff` builds both outlines from the netlist to the GDS, side by
side at six threads each, builds each outline's hand-off views, then
runs the whole sign-off command on each
(`signoff/vsd.toml` for the base outline, `signoff/vsd_short.toml` for
the shorter one), the project's own scripts on each final database and
netlist, and the comparison of the kept pins. It took three and a half
hours on 15 cores from an empty build folder (signoff-2). The stages
are `make synth floorplan pdn place cts groute route eco finish gds`,
with `OUTLINE=base` or `OUTLINE=short`; each runs again when the content
of its inputs changes. `make handoff OUTLINE=...` writes the hand-off
views from the final files as they stand, without running a stage
again; `make handoff-check` reads them back as the top would, `make
pin-table` writes the pin table of the integration notes, and `make
release-views` copies the abstract and timing models under `views/`.
