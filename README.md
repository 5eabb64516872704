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

The design is **not signed off**. The last judged base outline is that
of signoff-4 (flow of commit 3e004ce, repair stage of commit 6d8a649,
runs/signoff.rst, section 7): setup (+0.410 ns) and hold (+0.054 ns)
met in both modes at both corners on the sign-off command's extraction,
port skew, IR drop, LVS, equivalence, the testbench on RTL and gates,
coverage, mutants and utilization (42.6%) pass, and antennas (7 nets),
slew and load (94 and 1 pins), clock slew at tt, and routing and DRC
(1,211 met3 minimum-area shapes, 2 met1 shapes) are missed.

The last run, signoff-6 (section 9), took signoff-5's routed databases
(every stage up to the route as commit 7bc1666 holds it) through a new
repair stage that repairs design rules and antennas on the extracted
wires before it repairs timing (runs/eco.rst). Its shorter outline
(repair stage of commit 8d7cbef) was judged: setup +0.747 ns, hold
+0.037 ns, no antenna net, clock slew within 150 ps at tt, and routing,
DRC, LVS, parasitics and IR drop clean, with 26 slew pins on two long
nets with diodes and 36 SRAM output pins over their load left open.
None of the base outline's seven repair-stage runs in signoff-6 ended
with a database: the first crashed (now fixed), four stopped on the
router's missing access point at one register reset pin (DRT-1231 on
`window_stage_q[0]_reg/RESET_B`), and two retried past that pin but
stayed at 390 and 121 router violations and were stopped. So
signoff-6 has no base final database, no kept-pin comparison and no
`[frozen]` check.

## Targets and results

The figures below come from the runs in `runs/`, named with their
commit. Slack, slew and antenna figures are the sign-off command's, on
its own extraction of the final layout, unless the row says otherwise.
Figures that rest on the SRAMs' typical-only Liberty are estimates.

The table gives each target with the requirement's figure and the
result of the last judged run of each outline: signoff-4 (flow of
commit 3e004ce, repair stage of commit 6d8a649) for the base outline
and signoff-6 (stages up to the route as commit 7bc1666, repair stage
of commit 8d7cbef) for the shorter one.

| Target | Requirement | Base outline (signoff-4) | Shorter outline (signoff-6) | Status |
|---|---|---|---|---|
| Throughput, fully active frame | frame_cycles - fanout_entries <= 520 | 747 - 230 = 517 | same RTL | met |
| Testbench on RTL and gates | every run passes | 14 of 14 on RTL, 20 of 20 on gates | same | met |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | same RTL | met |
| Mutants | bars of the sign-off command | 93.3%, control 100%, 2 survivors listed below | same RTL | met |
| Size | about 34,000 cells | 32,629 at synthesis, 31,019 counted by sign-off | same netlist | met |
| Equivalence, netlist to RTL | proved | proved | proved | met |
| Setup, 12.0 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns | slack >= 0 | +0.410 ns | +0.747 ns | met |
| Hold, 50 ps, at ff | slack >= 0 | +0.054 ns | +0.037 ns | met |
| Slew and load | Liberty and SDC limits | 94 pins over 1.5 ns at ss, 1 over its load | 26 pins over 1.5 ns, 36 SRAM outputs over their load | open |
| Clock slew | 150 ps at tt | 350 ps, 55 pins (aclk leaves) | within 150 ps | shorter met |
| Skew at port registers | 0.5 ns | met | 0.268 ns | met |
| Clock skew, all clk sinks (project script) | 0.5 ns, the flow's working limit | 0.956 ns (0.643 ns on signoff-5's routed database) | 0.619 ns | open |
| aclk matched to clk (project script) | mean arrival within 0.3 ns | 0.750 ns late (0.016 ns on signoff-5's routed database) | 0.062 ns | shorter met |
| Antennas | no violation | 7 nets (4,021 diodes, 8,925 in signoff-3) | none | shorter met |
| Routing and DRC | clean | 1,211 met3 minimum-area shapes, 2 met1 shapes | clean | shorter met |
| LVS | clean | clean | clean | met |
| Static IR drop | within 3% per rail | 0.17%, 3.1 mV (estimate, 4 mW per SRAM) | 0.17%, 3.1 mV (estimate) | met |
| Power on the workload | reported | 112.75 mW (estimate) | 111.85 mW (estimate) | reported |
| Utilization | 43% base, at most 48% shorter | 42.6% | 44.7% | met |
| Kept-edge pins | west, south and east unchanged | 178 west and 23 south pins, no east or north pin | not compared in signoff-6 (no base final database) | open |
| Same netlist in both outlines | sign-off `[frozen]` logic | | one scan netlist, registers keep their cells; not judged in signoff-6 | open |
| Scan chains | every flop on eight chains, shift passes | 6,919 flops on 8 chains, shift passes | shift passes | met |
| No unknown control output after reset | four-state simulation | 0 unknown values in 265 cycles | passes | met |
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
  14 nets and cut the antenna nets from 26 to 7. Before its timing
  repair it now sizes the drivers of nets within 80% of the slew limit,
  splits the two tie cells of synthesis into one a load, and buffers
  each input that breaks the antenna rule, which took the shorter
  outline of signoff-6 from 33 slew pins and 37 antenna nets to 26 and
  none. It writes its result before its closing extraction, and the
  shorter outline's DRC then passed.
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
  comparison of the two outlines. On signoff-4's base databases and on
  signoff-6's shorter one the floorplan check, scan shift and
  four-state scripts pass and the clock report fails.
- Setup, hold, antennas, clock slew, routing, DRC, LVS and utilization
  of the shorter outline at sign-off (signoff-6).
- Hand-off views: `make handoff` writes the abstract, timing models at
  three corners (one corner a session, without the port driving cell),
  a stand-alone SDC for each mode with the port budgets as figures, and
  copies of the netlist, parasitics and GDS. `make handoff-check` reads
  each view back as the top would, and `make pin-table` generates the
  integration notes' pin table. Both ran on signoff-4's base outline
  (base-handoff-5).

Open, in the order they are to be worked:

- The base outline's repair stage (runs/eco.rst). Its route stops on
  a register reset pin without an access point
  (`window_stage_q[0]_reg/RESET_B`, DRT-1231) on a reset net that the
  stage does not change, in its first route or its first antenna
  round. Retries in the same session with that cell's nets rerouted
  stayed at 390 and 121 violations, and marking the untouched reset
  nets as fixed did not keep the router off them. A retry from a new
  session on a database written before the route is not yet tried. The route stage reaches that pin; what pulls its net back into
  the incremental route is still to be found. Until then the base
  outline has no final database newer than signoff-4's.
- Slew and load of the shorter outline: 26 slew pins on two long nets
  whose diodes and new routes from the stage's antenna rounds raised
  them (one was 4 ps inside the sizing margin before the stage), and
  36 SRAM outputs over their load, whose capture registers sit away
  from the pins in the full band rows. A buffer at such a pin landed
  33 to 235 um away, so those registers must be placed at the pins.
- The clock spread over every clk sink: 0.619 ns in the shorter
  outline's final database and 0.643 ns on the base outline's routed
  one, against the flow's 0.5 ns. aclk is matched to clk in both.
- The stage's own figures have no count of open nets, which let a
  result with 22 open tie nets through (short-eco-16). The tie cells
  come from synthesis one for each value; the stage splits them, and
  synthesis is the place to do it in the next full run.
- The base outline's two met1 shapes at (817.2, 1959.6) um of
  signoff-4 are not diagnosed.
- Committed views under `views/` with `[[rebuilt]]` entries, the
  kept-pin comparison and `[frozen]` check on two final databases of
  one run, the release, and `runs/signoff.csv` from a whole run of both
  outlines.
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
