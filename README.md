# Chimborazo-VSD search decoder

`vsd` is the static-graph Viterbi search decoder of an automotive
voice-command SoC. Each frame it takes 1,024 senone scores from the
acoustic scorer, advances every live token of a 1,024-state HMM network
by one frame with four state-update lanes, prunes the network to a
programmed number of active groups within the beam, and reports the
frame's best word end. It is built in sky130 (`sky130_fd_sc_hd`) on an
83.3 MHz core clock with ten OpenRAM 1RW+1R macros, and is delivered in
two outlines: the base outline and one 2% shorter at the north edge.

![Shorter outline after detailed route, run short-route-8](runs/pictures/short-route-8.png)

The design is **not signed off**. Both outlines are built by `make
signoff` from an empty build folder to the GDS and judged by the
sign-off command. The last whole run (signoff-3, commit 69b27fb) passes
DRC, LVS, equivalence, the power grid, IR drop, power, the testbench on
RTL and gates, coverage and mutants in both outlines, and misses setup
(-2.0 ns), slew and load, antennas, clock slew and utilization in both,
port skew in
the base outline and the netlist freeze in the shorter one. Its repair
stage on the routed database cut the slew misses and the base outline's
antenna nets, but made setup worse than the routed database before it
(signoff-2: -0.091 ns base, -1.359 ns shorter). The flow changes made
after that run (balanced clock gates, chain ends on ungated flops,
repair after the antenna diodes, commit c26fc1e) have been judged up to
global route only.

## Targets and results

The figures below come from the runs in `runs/`, named with their
commit. Slack, slew and antenna figures are the sign-off command's, on
its own extraction of the final layout, unless the row says otherwise.
Figures that rest on the SRAMs' typical-only Liberty are estimates.

The table gives each target with the requirement's figure and the
result of the last whole run of each outline, signoff-3 at commit
69b27fb, unless the row names another run.

| Target | Requirement | Base outline | Shorter outline | Run | Status |
|---|---|---|---|---|---|
| Throughput, fully active frame | frame_cycles - fanout_entries <= 520 | 747 - 230 = 517 | same RTL | signoff-3 | met |
| Testbench on RTL and gates | every run passes | 14 of 14 on RTL, 20 of 20 on gates | same | signoff-3 | met |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | same RTL | signoff-3 | met |
| Mutants | bars of the sign-off command | 93.3%, control 100% | same RTL | signoff-3 | met |
| Size | about 34,000 cells | 32,629 at synthesis | same netlist | signoff-3 | met |
| Equivalence, netlist to RTL | proved | proved | proved | signoff-3 | met |
| Setup, 12.0 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns | slack >= 0 | -2.017 ns, 47 endpoints (-0.091 ns before the repair stage, signoff-2) | -2.000 ns, 47 endpoints (-1.359 ns, signoff-2) | signoff-3 | open |
| Hold, 50 ps, at ff | slack >= 0 | +0.029 ns | +0.046 ns | signoff-3 | met |
| Slew and load | Liberty and SDC limits | 271 pins over 1.5 ns at ss, 18 over their load | 205 and 70 | signoff-3 | open |
| Clock slew | 150 ps at tt | 269 ps, 39 pins | 339 ps, 61 pins | signoff-3 | open |
| Skew at port registers | 0.5 ns | 0.576 ns, a chain end behind a clock gate | met | signoff-3 | open |
| Clock skew, all clk sinks (project script) | 0.5 ns, the flow's working limit | 1.315 ns (0.558 ns at the tree stage with balanced gates, base-cts-9) | 1.468 ns | signoff-3 | open |
| aclk matched to clk (project script) | mean arrival within 0.3 ns | -0.165 ns | -0.086 ns | signoff-3 | met |
| Antennas | no violation | 2 nets | 97 nets | signoff-3 | open |
| DRC and LVS | clean | clean | clean | signoff-3 | met |
| Static IR drop | within 3% per rail | 0.17% (estimate, 4 mW per SRAM) | 0.17% | signoff-3 | met |
| Power on the workload | reported | 112.2 mW (estimate) | 111.6 mW | signoff-3 | reported |
| Utilization | 43% base, at most 48% shorter | 45.2% | 48.1% | signoff-3 | open |
| Kept-edge pins | west, south and east unchanged | 178 west and 23 south pins kept, no east or north pin | | signoff-3 | met |
| Same netlist in both outlines | sign-off `[frozen]` logic | | 6,450 registers differ (scan order, register sizes) | signoff-3 | open |
| Scan chains | every flop on eight chains, shift passes | 6,919 flops on 8 chains, shift passes | same | signoff-3 | met |
| No unknown control output after reset | four-state simulation | 0 unknown values in 265 cycles | same | signoff-3 | met |
| Sign-off | SIGNOFF PASS, both outlines | FAIL | FAIL | signoff-3 | open |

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
- One SDC per mode, passing the sign-off command's constraint checks.
- Flow scripts from synthesis to GDS driven by make, with a repair stage
  on the routed database, and `make signoff` for both outlines. Its run
  from an empty build folder at commit 97a8ef9 (signoff-2) repeated the
  base outline's earlier result figure for figure; a second run at
  69b27fb added the repair stage (signoff-3).
- The project's own scripts, each seen to fail on a generated bad input:
  floorplan and utilization check, scan shift simulation through all
  eight chains, four-state reset simulation, clock-tree skew and
  insertion report with the SRAM clock pins counted, and the kept-pin
  comparison of the two outlines. On signoff-3's databases the scan
  shift, four-state and kept-pin scripts pass; the clock report fails on
  both outlines and the floorplan check on the shorter one's
  utilization, each listed in `signoff/pending`.
- Hand-off views of both outlines from signoff-3's databases: `make
  handoff` wrote the abstract, the timing models at three corners, one
  corner a session and without the port driving cell, and copies of
  the netlist, parasitics, SDC and GDS.

Open, in the order they are to be worked:

- The repair stage (`make eco`) times the nets that it creates on
  placement estimates, which are short for the long nets from the west
  pins, so its wire buffers (clkbuf_1) cost 2 ns of setup once routed.
  It also routes every signal net again, since keeping the untouched
  nets' wires stopped the router on diagonal steps (DRT-1010), and in
  the shorter outline the reroute left 97 antenna nets whose diodes
  found no room. It needs global-route estimates for its new nets, a
  second repair on a new extraction, and the cause of the diagonal
  steps.
- The clock tree. The tree builder balances the clock gates' pins, not
  the registers behind them. The clock stage now inserts delay cells at
  early gates and SRAM clock pins, which took the clk spread at the tree
  stage from 1.32 to 0.56 ns (base-cts-9); a few gates stay late, and
  the aclk leaves and SRAM pins still break the clock slew limit.
- Chain ends on gated flops (port skew 0.576 ns): chains now begin and
  end on ungated flops (base-place-9), not yet routed.
- The shorter outline's netlist must be the base outline's (DR-19): it is
  to take the base chain order and leave register sizes alone.
- Utilization is 45.2% in the base outline against 43%, and 48.1% in the
  shorter one against at most 48%: 8,925 antenna diodes (22,334 um2) and
  1,515 clkbuf_16 in the tree (37,911 um2) came after placement at
  37.2%.
- The scan enable's buffer tree is built in the global-route stage
  instead of right after the chains are stitched.
- The SRAM read of a token word on the edge on which another item writes
  it (two items on one group nine cycles apart) is avoided by dropping the
  earlier write, which the later item supersedes. The simulation model
  returns the right value either way, so no test can show the hazard
  itself.
- Two mutants survive: a clock gate's clock inverted on one fan-out slot
  register, and the lane read enable held high for slots of other lanes.
  Neither changes a result that the ports show.
- The hand-off SDC sources the sign-off command's clock-arrival procedures
  (`/opt/signoff/sdc.tcl`) for its port budgets, so the top must have it
  or replace those lines with the figures that the views give.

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
side at six threads each, then runs the whole sign-off command on each
(`signoff/vsd.toml` for the base outline, `signoff/vsd_short.toml` for
the shorter one), the project's own scripts on each final database and
netlist, and the comparison of the kept pins. It took three and a half
hours on 15 cores from an empty build folder (signoff-2). The stages
are `make synth floorplan pdn place cts groute route eco finish gds`,
with `OUTLINE=base` or `OUTLINE=short`; each runs again when the content
of its inputs changes. `make handoff
OUTLINE=...` writes the abstract, a timing model for each corner, and
copies of the netlist, parasitics, SDC and GDS.
