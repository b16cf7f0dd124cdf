# Tamandua-FBE

Tamandua-FBE is the run-length fail bitmap encoder of the memory-tester
fail-capture ASIC, one per test site. It takes 128-bit column fail beats from
the comparator array at one beat a cycle, turns them into column runs, merges
them into a sorted list of at most 32 runs for each of 1,024 rows in linked
nodes over eight SRAM banks, and streams a row's list to the host on request.
It is one flat hard block, `fbe`, in SystemVerilog, closed on IHP SG13G2 at
150 MHz with the tester line's long-life setup (aging derate, tight transition
limits, double-width clock trunks, halved electromigration limits). Three merge
lanes, 15 SRAM macros.

![Routed layout](doc/layout.png)

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and
[doc/integration.rst](doc/integration.rst) has the integration notes. The design
review is [doc/design_review.rst](doc/design_review.rst), the protocol models
are described in [doc/protocol_model.rst](doc/protocol_model.rst), and the run
records are in [runs/](runs/index.rst). The placement by unit is in
[doc/place_units.png](doc/place_units.png).

**Status: not signed off.** The sign-off command passes (SIGNOFF PASS, run
023): 28 checks, among them slack (+0.135 ns setup, +0.089 ns hold),
electrical, clocks, drc, lvs, ir, equiv, rtl and gatesim, on the layout of
commit 62ff4ae built by `make signoff`. The block is signed off only when such
a run passes and every own check passes. The clock trunk check (exit criterion
2) fails: 33 trunk pieces leave Metal4 and Metal5 (66.5 um) and 9 are under
double width (2.9 um). It stands in `signoff/pending` with its cause, and the
other own checks pass. CI (`.ci/run`) passed 10 of 10 steps in a fresh clone
with an empty HOME in 1,195 s at four threads, on commit 9fdaaff, whose flow is
that of 62ff4ae (`runs/ci.rst`). This is release
1.1, commit a29f796 (tag `v1.1`): the release run (`signoff run
signoff/fbe.toml --release`) passed 29 checks on the same build
(`runs/release_1_1.rst`). Release 1.0 is tag `v1.0`.

## Targets and results

The figures come from run 023 (`runs/023_signoff_1_1.rst`): `make signoff
SIGNOFF_ARGS=--record` on a clone of commit a080dd2 built from an empty folder
and brought to commit 62ff4ae, which changed the ECO stage alone. The lane count
was decided in run 002.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Whole-row rate | at least 995 beats per 1,000 cycles | 998 | 023, 62ff4ae, bench `workload` |
| Short-burst rate per lane | at least 142 | 180 (540 with 3 lanes) | 023, 62ff4ae, bench `short_burst` |
| Lane count | 2 to 6, at least 3 for the whole-row rate | 3 | 002 |
| Latency, input port to the lane's merge port, without contention | at most 8 cycles | at most 7 cycles in every bench run | 018, 3380fc4, latency probe |
| Cells | about 105,000 placed; the specification plans about 140,000 (section Size) | 107,258 synthesized, 141,970 placed | 023, 62ff4ae, sign-off size and a count of the final database |
| Setup, slow, 150 MHz, OCV and aging, both modes | no negative slack | +0.135 ns | 023, 62ff4ae, sign-off slack |
| Hold, slow and fast, both modes | no negative slack | +0.089 ns | 023, 62ff4ae, sign-off slack |
| Insertion delay, clk, every corner | at most 3.0 ns | 2.123 ns at slow, 1.250 ns at typical, 0.805 ns at fast | 023, 62ff4ae, clock tree check |
| Skew, clk, every corner, SRAM pins included | at most 0.6 ns | 0.547 ns at slow, 0.303 ns at typical, 0.195 ns at fast | 023, 62ff4ae, clock tree check |
| Trunks on Metal4 and Metal5 at double width | every trunk net | 33 pieces off Metal4 and Metal5 (66.5 um), 9 under double width (2.9 um), of 1,163 trunk nets | 023, 62ff4ae, trunk check (pending) |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met at every corner and mode | 023, 62ff4ae, sign-off electrical |
| Outline | 4:1, die area 5.80 to 5.96 mm2 | 4853.76 x 1213.38 um, aspect 4.0002, 5.889 mm2 | 023, 62ff4ae, sign-off goals |
| Utilization | 63% | 63.07% | 023, 62ff4ae, sign-off placement and floorplan check |
| Pins | fixed, from the pin plan | 359 pins at their planned places, buses in bit order | 023, 62ff4ae, floorplan check |
| Static IR drop | at most 3% per rail | 0.083% (1.00 mV), fed at the 200 um strap crossings | 023, 62ff4ae, sign-off ir |
| Current density | half the technology LEF's DC limit | every one of 1,630,940 segments and vias within it | 023, 62ff4ae, current check on sign-off's currents |
| Scan | full scan, at most 700 flops a chain | 30 + 1 chains, longest 636, shift simulation passes | 023, 62ff4ae |
| DRC and LVS | clean | clean (macros as black boxes) | 023, 62ff4ae |
| Power | | 72.3 mW on the workload, 17.8 mW of it in the clock | 023, 62ff4ae, sign-off power |

## Open points

- The clock trunk check (exit criterion 2) fails with 33 off-layer and 9
  narrow pieces (run 023). Most lie where lane 1's gated trees meet near the
  south edge of the band (`doc/trunk_place.png`), because the registers of 61
  clock gates spread over 400 um from their centre (design review R3-4). Three
  structures were tried (runs 017 to 023): clock gate copies broke the clock
  slew limit, a planned spine with taps lost 0.46 ns of setup and tripled the
  trunk faults, and the kept changes (gates at their registers, trunks routed
  alone and then held, root buffers at the clock pins) took the count from 494
  and 51 pieces in run 016 to 33 and 9. Clustering each gate's registers at
  placement is the next step.
- The trunk check now counts each piece beyond the 5 um pin reach. Before, a
  piece that touched the reach was exempt over its whole length, so run 016's
  148 and 47 pieces were an undercount (494 and 51 by the same count).
- The flow times its routed scenes with sign-off's capacitance spread, and came
  within 0.010 ns of sign-off's setup in run 023. On the same SPEF the flow's
  timer reads long wire-bound paths up to 0.2 ns slower and long-wire slew up to
  1.77 times lower than sign-off's (`tools/README.rst`); the ECO keeps 45% of the
  slew limit in hand for the second.
- Power is 72.3 mW, with the merge unit's hold, touch and union registers on
  every clock edge (run 013). No target bounds power.
- Placed cells stay well over the requirement's estimate of 105,000 at three
  lanes, the least that meets the whole-row rate (design review DR-10); the
  specification states the planned size of about 140,000 (section Size).
- The eight-cycle latency of the requirements is read as a bound on the
  pipeline from the input port to the lane's merge port, for an empty or already
  loaded list, since a list load alone takes two cycles a node (specification,
  section Latency). A probe bound into the top-level testbench checks every beat
  without contention in every run (`make latency_sim`, in CI); the largest figure
  is 7 cycles (run 018). DR-11 is closed.
- Mutation testing catches 29 of 30 mutants over all modules and 17 of 20 in
  control logic (run 018). Four survive with their reasons in run 018: three
  change only the order in which lanes sharing a bank or the free list are
  served, which the interface note leaves free, and one cannot reach the ports
  in functional use.
- The lane testbench runs in CI (`make lane_sim`, 9 of 9 cases).
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Build and test

    make signoff              # every stage to GDS, the sign-off command, then the own checks
    make views                # hand-off views into build/fbe/views, and their check
    make check                # the CI test command

`make signoff` builds synthesis, floorplan, scan, power grid, placement, clock
tree, global and detailed routing, the ECO stage and the GDS, checks that the
committed feed points match the grid, runs `signoff run signoff/fbe.toml`, and
then the project's own checks: the clock tree (insertion delay and skew at every
corner, SRAM clock pins included), the trunks, current density at half the
technology LEF's DC limits, floorplan and scan, the scan shift simulation
through every chain, the four-state reset simulation, and the views. It prints
one line a step and fails when any step fails; `SIGNOFF_ARGS=--record` records
`runs/signoff.csv`. Single stages are `make synth`, `floorplan`, `scan`, `pdn`,
`place`, `cts`, `grt`, `route`, `eco` and `gds`, and each reruns only when the
content of its inputs changes.

`make views` writes the GDS, the netlist with and without supply pins, the LEF
abstract, SPEF at each corner, the resolved SDC of each mode at each corner and
a Liberty model at the slow, fast and typical corners (typical is not signed
off) into `build/fbe/views/`, then checks them against the routed database;
`make views_cases` shows that check failing on bad views. `make picture`,
`make unit_picture` and `make trunk_picture` regenerate the three pictures in
`doc/`.

`make check` runs the sign-off command's function checks with mutants and
coverage, the lane testbench (`make lane_sim`), the latency probe (`make
latency_sim`), the flow at full size through the ECO stage with its slack and
router gate, the floorplan check and its bad cases, the equivalence check of the
routed netlist, and the early sign-off on the placed database. It closes with a
line `ci: N passed, N failed`. `make model` runs the Murphi protocol models
outside CI.

Tools needed: the `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator and
the IHP SG13G2 kit under `$PDK_ROOT`. `build/` may be a link to a cache
folder.
