# Chimborazo-VSD search decoder

`vsd` is the static-graph Viterbi search decoder of an automotive
voice-command SoC. Each frame it takes 1,024 senone scores from the
acoustic scorer, advances every live token of a 1,024-state HMM network
by one frame with four state-update lanes, prunes the network to a
programmed number of active groups within the beam, and reports the
frame's best word end. It is built in sky130 (`sky130_fd_sc_hd`) on an
83.3 MHz core clock with ten OpenRAM 1RW+1R macros, and is delivered in
two outlines: the base outline and one 2% shorter at the north edge.

![Base outline after detailed route, before its antenna repair](runs/pictures/base-route-7.png)

The design is **not signed off**. The function, its testbench and the
reference model are complete, and the RTL is frozen. The floorplan puts
the logic in a strip between two macro columns; both outlines place,
take their clock trees and global-route without overflow, and the base
outline has been routed on met1 to met4 with no router violation and
streamed to GDS (base-route-7). The whole sign-off run has not been made
on it yet.

## Targets and results

The figures below come from the runs in `runs/`, named with their
commit. Slack is from the flow's own timer with global-route
parasitics, not from the sign-off tool, which has judged the RTL checks
and the early constraint checks only. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, fully active frame | frame_cycles - fanout_entries <= 520 | 747 - 230 = 517 | function-2, 36e4ecb | met (bench) |
| Testbench on RTL | every run passes | 10 of 10 | function-2, 36e4ecb | met |
| Coverage | 90% of lines and branches | passed, in CI | make ci at acea0b7 | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | make ci at acea0b7 | met |
| Size | about 34,000 cells | 32,639 at synthesis | synthesis of 36e4ecb | met |
| Setup, clk 12.0 ns, ss 1.60 V 100 C, 5% OCV, 0.36 ns | WNS >= 0, routed | base routed and extracted by the flow: -0.091 ns func (one path), +0.325 ns shift; short -0.007 ns after global route | base-route-7, 369b66b; short-groute-6, acea0b7 | open |
| Hold, 50 ps, ff | WNS >= 0, routed | +0.036 ns (base, routed and extracted by the flow); +0.055 ns (short, global route) | base-route-7, 369b66b; short-groute-6, acea0b7 | met by the flow, not judged by sign-off |
| aclk matched to clk | mean arrival within 0.25 ns | 4.413 ns against 4.438 ns (slow) | base-cts-4 | met at the tree |
| Utilization, base | 43% | 45.0% routed (37.2% placed) | base-route-7, 369b66b | open (2 points over) |
| Utilization, shorter outline | at most 48% | 47.5% after global route | short-groute-6, acea0b7 | met at global route |
| Global route | no overflow | 0 (base), 0 (short) | base-groute-5, short-groute-6, acea0b7 | met |
| Detailed route | no violation, no antenna violation | base: 0 router markers, 29 nets over the antenna ratio after two diode rounds; shorter outline not finished | base-route-7, 369b66b; short-route-6, acea0b7 | open |
| Port budgets (4.8, 6.0, 13.2 ns) | met | constrained, early checks pass | make ci at acea0b7 | open (not judged) |
| Static IR drop | within 3% per rail | 0.09% VPWR, 0.08% VGND (placement estimate, 4 mW per SRAM) | base-place-4 | open (not judged) |
| Kept-edge pins, shorter outline | west, south, east unchanged | 178 west and 23 south pins kept, no east or north pins; the script fails on a moved pin | base-groute-5 against short-groute-6, acea0b7 | met on the global-route databases, open on the final ones |
| Scan chains | every flop on eight chains, no mixed clocks | 6,919 flops on 8 chains (7 x 974-975 on clk, 95 on aclk); shift simulation passes | netlist of base-groute-5 | met, final netlist not built |
| No unknown control output after reset | four-state simulation | 0 unknown values in 265 cycles | netlist of base-groute-5 | met, final netlist not built |
| Sign-off | SIGNOFF PASS, both outlines | not run past the early checks | | open |

## Closed and open

Closed:

- Specification, interface, integration notes and the review record
  (DR-1 to DR-18, DR-18 being the floorplan change that the trial runs
  called for).
- Reference model with a self-check, and a case generator with ten cases.
- Whole RTL at full size (four lanes, ten SRAM macros), and a testbench of
  ten runs with coverage and mutants at their bars, all in CI.
- RTL freeze at commit 36e4ecb, whose RTL no later commit has changed. A
  later change needs a reason from a report, a review or a failing test.
- One SDC per mode, passing the sign-off tool's early checks.
- Flow scripts from synthesis to GDS driven by make: scan replacement and
  eight chains, floorplan, power grid, placement, clock trees with a
  buffer at each clock pin and `aclk` delay stages matched to `clk`,
  global route with repair in both modes and antenna diodes, detailed
  route, fill, parasitics and stream-out.
- Floorplan at 1,602 x 2,402 um with both outlines globally routed
  without overflow.
- The project's own scripts, each seen to fail on a generated bad input:
  floorplan and utilization check, scan shift simulation through all
  eight chains, four-state reset simulation, clock-tree skew and
  insertion report with the SRAM clock pins counted, and the kept-pin
  comparison of the two outlines.
- CI (`make ci`) took 8 minutes here with the synthesized netlist already
  built; synthesis takes another 80 seconds.

Open:

- The whole sign-off run in both modes on the routed base outline (`make
  signoff`), then the pending list from its misses; the shorter
  outline's route stage; 29 antenna nets and one setup path of -91 ps in
  the base outline. `make signoff` and the hand-off target (`make handoff`)
  have not run yet.
- Utilization of the base outline is 45.0% routed against 43%: the
  antenna diodes and the clock tree's buffers (three for each clock gate)
  raised it after placement. It stands in `signoff/pending` as
  `floorplan-utilization-base`, the one item that the floorplan check
  fails on the routed database.
- The scan enable's buffer tree is built at the start of the global-route
  stage. It belongs right after the chains are stitched in placement,
  where the same unbuffered 7,255-load net made placement's repair take
  17 minutes; moving it changes every later result and awaits a rerun.
- The shorter outline misses setup by 7 ps after global route.
- The hand-off views (LEF, Liberty, SPEF, final netlist) of both outlines,
  and the `[frozen]` table that holds the shorter outline to the base
  netlist in its sign-off run (`-D outline=short`).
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

`make signoff` builds the base outline from the netlist to the GDS and
runs the whole sign-off command and the project's own scripts on the
final database and netlist. `make kept-pins` compares the pins of the two
outlines' final databases. The stages are `make synth floorplan pdn place
cts groute route finish gds`, with `OUTLINE=base` or `OUTLINE=short`;
each runs again when the content of its inputs changes.
