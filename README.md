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

![Placed layout](doc/layout.png)

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and
[doc/integration.rst](doc/integration.rst) has the integration notes. The design
review is [doc/design_review.rst](doc/design_review.rst) and the run records are
in [runs/](runs/index.rst).

**Status: not signed off.** The block is placed; clock tree, routing and the
whole sign-off run are open (see below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Whole-row rate | at least 995 beats per 1,000 cycles | 998 | bench `workload`, 79f6f27 |
| Short-burst rate per lane | at least 142 | 180 (540 with 3 lanes) | bench `short_burst`, 79f6f27 |
| Lane count | 2 to 6, at least 3 for the whole-row rate | 3 | synthesis, d56aa97 |
| Placed cells | about 105,000 | 126,628 (102,090 synthesized) | runs/002, d56aa97 |
| Setup at slow, 150 MHz, OCV and aging | no negative slack | +0.010 ns at placement, ideal clocks | runs/002, d56aa97 |
| Hold at slow and fast | no negative slack | not yet measured (needs the tree) | |
| Outline aspect | 4:1 | 4.03 (core 4774 x 1183 um) | runs/002, d56aa97 |
| Utilization | 63% | 62.1% at placement | runs/002, d56aa97 |
| Scan chains | full scan, at most 700 flops a chain | 30 + 1 chains, longest 635, flush passes | runs/002, cadff83 |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns | open | |
| Static IR drop | at most 3% per rail | open (0.6% in a placement estimate) | |
| Current density | half the technology LEF's DC limit | open | |
| Sign-off | SIGNOFF PASS at every corner and mode | lock, design, bench and coverage pass; early checks pass on the placed DEF | 79f6f27 |

## Open points

- Placed cells stay 21% over the planned 105,000 at three lanes, the least
  that meets the whole-row rate (design review DR-10). The lane is 23,000
  synthesized cells, and placement adds 24% of buffers.
- The eight-cycle latency of the requirements is met to the lane's merge port
  (6 cycles) for an empty or loaded list. For a stored list the beat waits for
  the load, 2N + 1 cycles for N nodes. This reading of the requirement is open
  until the block's owner confirms it (DR-11).
- Clock tree, routing, GDS and the whole sign-off run are not done yet.

## Build and test

    make synth place          # synthesis and layout to the placed database
    make check                # the CI test command

`make check` runs the sign-off command's function checks, the flow at full
size, the floorplan check and its bad cases, the equivalence check of the last
netlist, and the early sign-off on the placed database. It closes with a line
`ci: N passed, N failed`. `make model` runs the Murphi protocol models outside
CI.

Tools needed: the `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator and
the IHP SG13G2 kit under `$PDK_ROOT`. `build/` may be a link to a cache
folder.
