# Chimborazo-VSD search decoder

`vsd` is the static-graph Viterbi search decoder of an automotive
voice-command SoC. Each frame it takes 1,024 senone scores from the
acoustic scorer, advances every live token of a 1,024-state HMM network
by one frame with four state-update lanes, prunes the network to a
programmed number of active groups within the beam, and reports the
frame's best word end. It is built in sky130 (`sky130_fd_sc_hd`) on an
83.3 MHz core clock with ten OpenRAM 1RW+1R macros, and is delivered in
two outlines: the base outline and one 2% shorter at the north edge.

![Placed base outline](runs/pictures/base-place-1.png)

The design is **not signed off**. The register-transfer function, its
testbench and the reference model are complete; the physical flow
reaches placement and global routing, and clock tree, detailed routing
and the whole sign-off run are still to come.

## Targets and results

The figures below come from the runs in `runs/`, named in the last
column with their commit. None of them is a sign-off figure: the sign-off
tool has judged the RTL checks and the early constraint checks only.

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, fully active frame | frame_cycles - fanout_entries <= 520 | 747 - 230 = 517 | function-2, 36e4ecb | met (bench) |
| Testbench on RTL | every run passes | 10 of 10 | function-2, 36e4ecb | met |
| Coverage | 90% lines and branches | passed | function-2, 36e4ecb | met |
| Mutants | 26 of 30, control 14 of 20 | 28 of 30, 20 of 20 | function-2, 36e4ecb | met |
| Size | about 34,000 cells | 32,639 with the SRAMs | synthesis of 36e4ecb (runs/synthesis.rst) | met |
| Setup, clk 12.0 ns, ss 1.60 V 100 C, 5% OCV, 0.36 ns | WNS >= 0 after routing | +0.704 ns placed and -3.37 ns after global route (base); +0.136 ns placed and -1.86 ns after global route (short) | base-place-1, base-groute-1, short-place-4, short-groute-4, 0e9bb4f | open |
| Hold, 50 ps, ff | WNS >= 0 | +0.132 ns placed, ideal clocks (base) | base-place-1, 0e9bb4f | open (no clock tree yet) |
| Port budgets (4.8, 6.0, 13.2 ns) | constrained and met | constrained; the early run passes lock, sdc, constrained, exceptions and taps | short-place-4, 0e9bb4f | open (slack not judged) |
| Utilization, base | 43% | 19.8% placed | base-place-1, 0e9bb4f | open |
| Utilization, shorter outline | at most 48% | 20.7% placed | short-place-4, 0e9bb4f | met at placement |
| Static IR drop | within 3% per rail | 0.08% VPWR, 0.07% VGND (estimate at placement, 4 mW per SRAM) | base-place-1, 0e9bb4f | open (not judged by sign-off) |
| Global route | no overflow | 68 (base), 1,484 (short) | base-groute-1, short-groute-4, 0e9bb4f | open |
| Kept-edge pins, shorter outline | unchanged west, south, east | pins placed by one script for both outlines; comparison script not written | | open |
| Sign-off | SIGNOFF PASS, both outlines | not run past the early checks | | open |

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes and the plan's review record with DR-1 to DR-17.
- Reference model with a self-check, and a case generator with ten cases.
- Whole RTL at full size (four lanes, ten SRAM macros), all units.
- Testbench of ten runs, passing on the RTL under the sign-off tool, with
  coverage and mutants at their bars.
- One SDC per mode, passing the sign-off tool's early checks on a placed
  database.
- Flow scripts for synthesis, scan replacement and stitching into eight
  chains, floorplan, power grid, placement and global routing, driven by
  make. Their results are open below.
- The SRAM read of a token word on the edge on which another item
  writes it (two items on one group nine cycles apart) is avoided by
  dropping the earlier write, which the later item supersedes. The
  simulation model returns the right value either way, so no test can
  show the hazard itself.

Open, each with its figure above and its cause in `runs/`:

- Global routing: 68 overflows in the base outline and 1,484 in the
  shorter one, over the left macro column beside the strip's crowded
  middle.
- Timing: the flow repairs no setup path yet, and global-route detours add
  up to 4 ns of wire delay on some nets.
- Floorplan: utilization is far under 43% because the die was grown to cut
  global-route overflow over the macros; the next floorplan must bring the
  east column's logic nearer to it at the size that 43% gives.
- Clock tree, detailed routing, antenna repair, GDS, the hand-off views
  (LEF, Liberty, SPEF, final netlist), the kept-edge pin comparison, the
  scan shift simulation and the four-state reset simulation.
- A whole sign-off run in both modes and outlines.
