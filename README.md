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
records are in [runs/](runs/index.rst).

**Status: not signed off.** The whole sign-off (run 011, commit below) passes
27 checks, among them slack, clocks, rtl, equiv, gatesim, routing, drc and lvs,
and fails electrical on 259 constant reset pins. Its ir check, which first
failed on stale feed points, passed on the regenerated ones. The open items stand in
`signoff/pending`. The RTL is frozen as of this landing: later RTL changes need
a reason from a report, a review or a failing test.

## Targets and results

Figures of the whole sign-off come from run 011 (`runs/011_second_signoff.rst`)
on the layout rebuilt from commit 92dc5ec; flow figures name their run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Whole-row rate | at least 995 beats per 1,000 cycles | 998 | 011, bench `workload` |
| Short-burst rate per lane | at least 142 | 180 (540 with 3 lanes) | 011, bench `short_burst` |
| Lane count | 2 to 6, at least 3 for the whole-row rate | 3 | 002 |
| Cells | about 105,000 placed | 101,616 synthesized, 139,778 placed with tree, repair and scan | 011 |
| Setup, slow, 150 MHz, OCV and aging, both modes | no negative slack | +0.079 ns | 011, sign-off slack |
| Hold, slow and fast, both modes | no negative slack | +0.088 ns | 011, sign-off slack |
| Insertion delay, clk, every corner | at most 3.0 ns | 2.13 ns at slow | 011, clock tree check |
| Skew, clk, every corner, SRAM pins included | at most 0.6 ns | 0.553 ns at slow | 011, clock tree check |
| Trunks on Metal4 and Metal5 at double width | every trunk net | 72 short dips and 5 narrow pieces left | 011, trunk check (pending) |
| Maximum transition | 1.0 ns data, 0.5 ns clock | 259 constant reset pins up to 1.563 ns | 011, sign-off electrical (pending) |
| Outline aspect | 4:1 | 4.03 | 011 |
| Utilization | 63% | 64.9% | 011, sign-off placement |
| Static IR drop | at most 3% per rail | 0.078% (0.94 mV), fed at the 200 um strap crossings | 011, `--only power,ir` after the feed points were regenerated |
| Current density | half the technology LEF's DC limit | every one of 1,611,212 segments and vias within it | 011, `make current_check` on sign-off's currents |
| Scan | full scan, at most 700 flops a chain | 30 + 1 chains, longest 635, flush passes | 002 |
| DRC and LVS | clean | clean (macros as black boxes) | 011 |
| Power | | 60.1 mW on the workload | 011 |

## Open points

- Placed cells stay well over the planned 105,000 at three lanes, the least
  that meets the whole-row rate (design review DR-10). The lane is 23,000
  synthesized cells, and tree, repair, scan and port buffers add 38%.
- 259 reset pins of registers without a reset are tied high through buffers
  that timing repair strung on the tie nets, and exceed the 1.0 ns transition
  limit although the nets are constant.
- The trunk check finds 72 short dips of trunk wires off Metal4 and Metal5 near
  clock gates, and 5 single-width pieces, which the router leaves.
- The eight-cycle latency of the requirements is met to the lane's merge port
  (6 cycles) for an empty or loaded list. For a stored list the beat waits for
  the load, 2N + 1 cycles for N nodes. This reading of the requirement is open
  until the block's owner confirms it (DR-11).
- Flat timing across a hierarchy does not apply: the block is one flat level.
- The hand-off views (LEF abstract, Liberty at the derated corners, SPEF) have
  no make target yet.

## Build and test

    make route gds            # synthesis, layout and GDS
    make clock_checks         # insertion delay, skew and trunks on the routed database
    signoff run signoff/fbe.toml --out build/signoff/fbe   # the whole sign-off
    make check                # the CI test command

`make check` runs the sign-off command's function checks with mutants and
coverage, the flow at full size through detailed routing with its slack and
router gate, the floorplan check and its bad cases, the equivalence check of
the routed netlist, and the early sign-off on the placed database. It closes
with a line `ci: N passed, N failed`. `make model` runs the Murphi protocol
models outside CI.

Tools needed: the `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator and
the IHP SG13G2 kit under `$PDK_ROOT`. `build/` may be a link to a cache
folder.
