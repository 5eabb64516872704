# Chimborazo-VSD search decoder

`vsd` is the static-graph Viterbi search decoder of an automotive
voice-command SoC. Each frame it takes 1,024 senone scores from the
acoustic scorer, advances every live token of a 1,024-state HMM network
by one frame with four state-update lanes, prunes the network to a
programmed number of active groups within the beam, and reports the
frame's best word end. It is built in sky130 (`sky130_fd_sc_hd`) on an
83.3 MHz core clock with ten OpenRAM 1RW+1R macros, and is delivered in
two outlines: the base outline and one 2% shorter at the north edge.

![Base outline after the repair stage, run signoff-4](runs/pictures/signoff-4-base.png)

The design is **not signed off**. The last whole run, signoff-4, built
both outlines from an empty build folder with the flow of commit
3e004ce and the repair stage of commit 6d8a649 (runs/signoff.rst,
section 7). The sign-off command judged the base outline: setup
(+0.410 ns) and hold (+0.054 ns) are met in both modes at both corners
on its own extraction, as are port skew, IR drop, LVS, equivalence, the
testbench on RTL and gates, coverage, mutants and utilization (42.6%).
It misses antennas (7 nets), slew and load (94 and 1 pins), clock slew
at tt (350 ps, aclk leaves), and routing and DRC (1,211 met3 shapes
under the minimum area, whose router patches the repair stage's closing
extraction dropped, and 2 met1 shapes). The shorter outline's repair
stage stopped in its detailed route, so that outline was not judged,
and its figures below are those of signoff-3. Fixes for the repair
stage, the designed clock tree and a strip sized for it are committed
(commits 5b80b92 to 7bc1666) and were built in run signoff-5, which
is recorded in runs/signoff.rst, section 8. On the route's
extraction the base outline had +0.481 ns setup, 42.2% utilization and
no slew or load violator, and the shorter outline +0.742 ns and 44.5%.
The repair stage then refused its base result, whose antenna diodes
brought 70 slew violators (antenna nets 39 to 2, setup +0.498 ns), and
stopped on congested guides in the shorter outline, so signoff-5 has
no final database.

## Targets and results

The figures below come from the runs in `runs/`, named with their
commit. Slack, slew and antenna figures are the sign-off command's, on
its own extraction of the final layout, unless the row says otherwise.
Figures that rest on the SRAMs' typical-only Liberty are estimates.

The table gives each target with the requirement's figure and the
result of the last judged run of each outline: signoff-4 (flow of
commit 3e004ce, repair stage of commit 6d8a649) for the base outline
and signoff-3 (commit 69b27fb) for the shorter one.

| Target | Requirement | Base outline (signoff-4) | Shorter outline (signoff-3) | Status |
|---|---|---|---|---|
| Throughput, fully active frame | frame_cycles - fanout_entries <= 520 | 747 - 230 = 517 | same RTL | met |
| Testbench on RTL and gates | every run passes | 14 of 14 on RTL, 20 of 20 on gates | same | met |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | same RTL | met |
| Mutants | bars of the sign-off command | 93.3%, control 100%, 2 survivors listed below | same RTL | met |
| Size | about 34,000 cells | 32,629 at synthesis, 31,019 counted by sign-off | same netlist | met |
| Equivalence, netlist to RTL | proved | proved | proved | met |
| Setup, 12.0 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns | slack >= 0 | +0.410 ns | -2.000 ns (-0.075 ns on the flow's extraction of signoff-4's routed database) | base met |
| Hold, 50 ps, at ff | slack >= 0 | +0.054 ns | +0.046 ns | met |
| Slew and load | Liberty and SDC limits | 94 pins over 1.5 ns at ss, 1 over its load | 205 and 70 | open |
| Clock slew | 150 ps at tt | 350 ps, 55 pins (aclk leaves) | 339 ps, 61 pins | open |
| Skew at port registers | 0.5 ns | met | met | met |
| Clock skew, all clk sinks (project script) | 0.5 ns, the flow's working limit | 0.956 ns (0.475 ns at global route with the designed tree, base-groute-18) | 1.468 ns | open |
| aclk matched to clk (project script) | mean arrival within 0.3 ns | 0.750 ns late (0.105 ns, base-groute-18) | 0.086 ns | open |
| Antennas | no violation | 7 nets (4,021 diodes, 8,925 in signoff-3) | 97 nets | open |
| Routing and DRC | clean | 1,211 met3 minimum-area shapes, 2 met1 shapes | clean | open |
| LVS | clean | clean | clean | met |
| Static IR drop | within 3% per rail | 0.17%, 3.1 mV (estimate, 4 mW per SRAM) | 0.17% | met |
| Power on the workload | reported | 112.75 mW (estimate) | 111.6 mW | reported |
| Utilization | 43% base, at most 48% shorter | 42.6% | 48.1% (44.8% at signoff-4's route stage) | base met |
| Kept-edge pins | west, south and east unchanged | 178 west and 23 south pins, no east or north pin | kept in signoff-3 | open for signoff-4 |
| Same netlist in both outlines | sign-off `[frozen]` logic | | 6,450 registers differed; now one scan netlist, not yet judged | open |
| Scan chains | every flop on eight chains, shift passes | 6,919 flops on 8 chains, shift passes | same | met |
| No unknown control output after reset | four-state simulation | 0 unknown values in 265 cycles | same | met |
| Sign-off | SIGNOFF PASS, both outlines | FAIL | FAIL | open |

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
- Setup and hold of the base outline at sign-off (signoff-4). The
  global-route stage repairs on estimates with the extraction corners'
  layer RC and margins measured against extraction (runs/estimates.rst).
- The repair stage on the routed database is incremental: it repairs
  on the extracted wires, gives new and rewired nets an incremental
  global route, keeps every other wire, and fails rather than hand on a
  worse database (runs/eco.rst). On signoff-4's base outline it changed
  14 nets and cut the antenna nets from 26 to 7.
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
  comparison of the two outlines. On signoff-4's base databases the
  floorplan check, scan shift and four-state scripts pass and the clock
  report fails.
- Hand-off views: `make handoff` writes the abstract, timing models at
  three corners (one corner a session, without the port driving cell),
  a stand-alone SDC for each mode with the port budgets as figures, and
  copies of the netlist, parasitics and GDS. `make handoff-check` reads
  each view back as the top would, and `make pin-table` generates the
  integration notes' pin table. Both ran on signoff-4's base outline
  (base-handoff-5).

Open, in the order they are to be worked:

- The repair stage of the shorter outline in signoff-4: after a
  resizer crash on a buffer removal (fixed in commit 6d8a649), its
  detailed route stopped on register RESET_B pins without an access
  point (DRT-1231), a new one after each of three retries (the retry
  is taken out again, commit 32476cf). Its second repair had
  resized 263 cells chasing a -6 ns slack from two repeaters that the
  first repair put on an SRAM output net on placement estimates, one
  270 um east and one 443 um west of the pin. The stage no longer
  repairs design rules (commit 7bc1666), and a rerun on a copy
  (short-eco-11) changed only 15 nets, yet its route stopped on the
  same reset pins: what blocks their access on that database is still
  to be found. In signoff-5 the shorter outline's repair stage stopped
  on congested guides (DRT-0352) after its first antenna round placed
  327 diodes.
- The router's patches: the stage now writes its result before the
  closing extraction (commit 0f18245), not yet run through sign-off.
  The two met1 shapes at (817.2, 1959.6) um are not yet diagnosed.
- Slew on long routed nets: SRAM input buffers' inputs with their
  diodes, the reset pins' nets and the scan enable tree (94 pins in
  signoff-4; none in signoff-5's routed base outline, 33 slew and 36
  load pins in its shorter one, on the flow's extraction). The
  repair stage no longer repairs design rules on placement estimates
  (commit 7bc1666), and in signoff-5 the diodes of its own antenna
  rounds brought 70 slew violators to the base outline, so its check
  refused the result. A repair that sizes drivers on the extracted
  wires after the antenna rounds is still to be written; the reset
  synchronizers' D pins hang on one tie cell with 33 loads.
- The clock tree. The designed tree (commit 5b80b92) met clock slew,
  spread and the aclk match at global route (base-groute-18). It was
  routed in signoff-5 (aclk 0.07 ns before clk at the tree stage), and
  is not yet judged.
- Utilization: the strip is now sized for the designed tree's area and
  the shorter outline's north channel, for 42.3% expected in the base
  outline (die 1,600.70 x 2,401.76 um); signoff-5 routed it at 42.2%.
- Committed views under `views/` with `[[rebuilt]]` entries, the
  release, and `runs/signoff.csv` from a whole run of both outlines.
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
