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
016): 28 checks, among them slack (+0.034 ns setup, +0.086 ns hold),
electrical, clocks, drc, lvs, ir, equiv, rtl and gatesim, on the layout of
commit 0a2029e built by `make signoff`. The block is signed off only when such
a run passes and every own check passes, and the clock trunk check (exit
criterion 2) fails; it stands in `signoff/pending` with its figures. A
`make signoff` from a clean clone of commit 2ae3c40 reproduced run 016 exactly.
CI (`.ci/run`) passed 8 of 8 steps in a fresh clone with an empty HOME in
1,557 s at four threads, on commit e9ceae6, before the ECO change of 0a2029e
(`runs/ci.rst`). Release 1.0 is commit 40bc172 (tag `v1.0`): the release run
(`signoff run signoff/fbe.toml --release`) passed 29 checks on the same build
(`runs/release_1_0.rst`).

## Targets and results

All figures come from run 016 (`runs/016_signoff_pass.rst`): `make signoff
SIGNOFF_ARGS=--record` on a clone of commit e9ceae6 built from an empty folder
(run 015) and brought to commit 0a2029e, which changed the ECO stage alone, so
that the target redid the ECO stage and the GDS. The lane count was decided in
run 002.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Whole-row rate | at least 995 beats per 1,000 cycles | 998 | 016, bench `workload` |
| Short-burst rate per lane | at least 142 | 180 (540 with 3 lanes) | 016, bench `short_burst` |
| Lane count | 2 to 6, at least 3 for the whole-row rate | 3 | 002 |
| Cells | about 105,000 placed; the specification plans about 140,000 (section Size) | 107,258 synthesized, 145,581 placed | 016, sign-off size and placement |
| Setup, slow, 150 MHz, OCV and aging, both modes | no negative slack | +0.0336 ns | 016, sign-off slack |
| Hold, slow and fast, both modes | no negative slack | +0.086 ns | 016, sign-off slack |
| Insertion delay, clk, every corner | at most 3.0 ns | 2.046 ns at slow, 1.266 ns at typical, 0.827 ns at fast | 016, clock tree check |
| Skew, clk, every corner, SRAM pins included | at most 0.6 ns | 0.542 ns at slow, 0.328 ns at typical, 0.214 ns at fast | 016, clock tree check |
| Trunks on Metal4 and Metal5 at double width | every trunk net | 148 wires off Metal4 and Metal5 and 47 pieces under double width, one unloaded leaf net without wire | 016, trunk check (pending) |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met at every corner and mode | 016, sign-off electrical |
| Outline | 4:1, die area 5.80 to 5.96 mm2 | 4853.76 x 1213.38 um, aspect 4.0002, 5.889 mm2 | 016, sign-off goals |
| Utilization | 63% | 63.73% | 016, sign-off placement and floorplan check |
| Static IR drop | at most 3% per rail | 0.072% (0.87 mV), fed at the 200 um strap crossings | 016, sign-off ir |
| Current density | half the technology LEF's DC limit | every one of 1,663,593 segments and vias within it | 016, current check on sign-off's currents |
| Scan | full scan, at most 700 flops a chain | 30 + 1 chains, longest 636, shift simulation passes | 016 |
| DRC and LVS | clean | clean (macros as black boxes) | 016 |
| Power | | 73.0 mW on the workload, 18.3 mW of it in the clock | 016, sign-off power |

## Open points

- The clock trunk check (exit criterion 2) fails: 148 trunk wires leave
  Metal4 and Metal5 away from a pin and 47 pieces are under double width, where
  the router detours and tapers and where the ECO's routed repair routes clock
  nets again; one leaf buffer that the ECO's tap sizing left without loads has
  no wire. Padding the trunk cells, routing the trunks above Metal3 and
  rerouting the faulty trunks alone did not remove them (run 012).
- The setup margin at sign-off is +0.034 ns, under the +0.079 ns of run 011.
  The ECO's routed repair stops short of its aim, and sign-off's maximum wire
  capacitance at slow costs long paths up to 0.156 ns against the flow's own
  extraction (runs 013 and 015).
- Power rose from 60.1 mW (run 011) to 73.0 mW, since the merge unit's hold,
  touch and union registers now take every clock edge (run 013). No target
  bounds power.
- Placed cells stay well over the requirement's estimate of 105,000 at three
  lanes, the least that meets the whole-row rate (design review DR-10); the
  specification states the planned size of about 140,000 (section Size).
- The eight-cycle latency of the requirements is met to the lane's merge port
  (6 cycles) for an empty or loaded list. For a stored list the beat waits for
  the load, 2N + 1 cycles for N nodes. This reading of the requirement is open
  until the block's owner confirms it (DR-11).
- The lane testbench (`tests/unit/fbe_lane_tb.sv`) passed 9 of 9 cases after
  each RTL change of run 013 when run by hand, and is not part of CI.
- Mutation testing passes its bar (93% of all mutants and 85% of control
  mutants killed), but five mutants survive (sign-off's mutants notes, run
  016: a reset synchronizer stage, two bank masks, a readout take and a free
  list grant). Tests that kill them are still to be written.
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
`make views_cases` shows that check failing on bad views. `make picture` and
`make unit_picture` regenerate the two pictures in `doc/`.

`make check` runs the sign-off command's function checks with mutants and
coverage, the flow at full size through the ECO stage with its slack and router
gate, the floorplan check and its bad cases, the equivalence check of the
routed netlist, and the early sign-off on the placed database. It closes with a
line `ci: N passed, N failed`. `make model` runs the Murphi protocol models
outside CI.

Tools needed: the `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator and
the IHP SG13G2 kit under `$PDK_ROOT`. `build/` may be a link to a cache
folder.
