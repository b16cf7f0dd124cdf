# Tamandua-FBE

Tamandua-FBE is the run-length fail bitmap encoder of the memory-tester
fail-capture ASIC, one per test site. It takes 128-bit column fail beats from
the comparator array at one beat a cycle, turns them into column runs, merges
them into a sorted list of at most 32 runs for each of 1,024 rows in linked
nodes over eight SRAM banks, and streams a row's list to the host on request.
It is one flat hard block, `fbe`, in SystemVerilog, closed on IHP SG13G2 at
150 MHz with the tester line's long-life setup (aging derate, tight transition
limits, double-width clock trunks, halved electromigration limits). Three merge
lanes, 15 SRAM macros. The same sources are also built on a 2:1 outline,
`fbe_2to1`, for a squarer slot beside the comparator bank of the next
fail-capture ASIC (`make ... OUTLINE=2to1`); the 4:1 block stays the product
that the requirements name.

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and
[doc/integration.rst](doc/integration.rst) has the integration notes. The design
review is [doc/design_review.rst](doc/design_review.rst), the protocol models
are described in [doc/protocol_model.rst](doc/protocol_model.rst), and the run
records are in [runs/](runs/index.rst). The placement by unit is in
[doc/place_units.png](doc/place_units.png) and, for the 2:1 outline,
[doc/place_units_2to1.png](doc/place_units_2to1.png).

**Status: release 1.8 is signed off on both outlines, each with three
targets pending.** Release 1.8 changes two cases of the register port, which
the interface note gives (sections Commands and Resets): a second `READOUT`
held behind a readout of a row whose burst is open now makes the block close
that burst, and an access performed again after `rst_n` keeps the fields it
was acknowledged with. Both outlines were laid out again on the flow of commit
509284e: run 057 (4:1) and run 058 (2:1), each `make signoff
SIGNOFF_ARGS=--record`, SIGNOFF PASS with 29 checks and all ten own steps
(`runs/057_058_release_1_8.rst`); fresh clones of 509284e rebuild both routed
DEFs byte for byte. Its tag `v1.8` stands on the commit that adds
`runs/release_1_8.rst`. Both release runs passed (`signoff run ... --release`,
SIGNOFF PASS with 30 checks each, on commit 6c56776), and CI passed on 6c56776
in a fresh clone with an empty HOME in 1,401 s (`runs/ci.rst`). On both outlines the
placed cells (135,390 and 132,084), cell area (2.311 and 2.275 mm2) and power
(60.91 and 61.28 mW) miss the targets of 118,000, 2.16 mm2 and 60.2 mW;
`signoff/pending` holds each with its best figure, what limits it and what was
tried.

Release 1.7 (tag `v1.7`, commit 43c5529; layouts 51df6ff) was release 1.6's
sources and 4:1 layout with the 2:1 derivative added (runs 055 and 056).

Release 1.6 (tag `v1.6`, commit 066c9be; layout 0ea8b1b, sign-off figures
9749a62) was release 1.5's function on an outline redrawn at 63% and 4:1 (run
049).

Release 1.5 (tag `v1.5`, commit ba77577) was a metal-only change of release
1.4 (tag `v1.4`, commit e036068), signed off by run 044. It is rebuilt at its
own commit (794b854 for the layout) with the targets that it names there
(`make gds`, `make metal_eco`, `make views`); its sign-off stands as run 044
and its release runs. At those commits `make signoff` now stops at the
sign-off command's lock check, since the specification's locked limits and
testbench have moved on. Releases 1.3 to 1.0 are tags `v1.3` to `v1.0`
(commits 35905f6, 212365e, a29f796, 40bc172). A clone of `main` may carry no
tags; the commits above stand for them.

## Targets and results

The figures of release 1.8 come from runs 057 and 058
(`runs/057_058_release_1_8.rst`), built at eight threads; release 1.7's 4:1
figures are run 056's, equal to run 049's (commit 51df6ff). The lane count was
decided in run 002.

| Target | Specification | Release 1.8, 4:1 (`fbe`) | Release 1.8, 2:1 (`fbe_2to1`) | Release 1.7, 4:1 | Run, commit |
|---|---|---|---|---|---|
| Whole-row rate | at least 995 beats per 1,000 cycles | 998 | 998 | 998 | 057, 058, bench `workload` |
| Short-burst rate per lane | at least 142 | 180 (540 with 3 lanes) | 180 | 180 | 057, 058, bench `short_burst` |
| Lane count | 2 to 6, at least 3 for the whole-row rate | 3 | 3 | 3 | 002 |
| Latency, input port to the lane's merge port, without contention | at most 8 cycles | at most 7 cycles | the same RTL | 7 | 018, 3380fc4, latency probe; in CI |
| Placed cells | at most 118,000 | 135,390 (pending) | 132,084 (pending) | 131,142 | 057, 058, sign-off placement |
| Standard-cell area | at most 2.16e6 um2 | 2.3105e6 um2 (pending) | 2.2748e6 um2 (pending) | 2.2833e6 um2 | 057, 058, sign-off `cell_area_um2` |
| Outline | 63% plus or minus one point; 4:1 at release 1.6's outline, or 2:1 within 1% under 5.90 mm2 | 4805.28 x 1202.04 um, 5.776 mm2, aspect 3.9976, 63.33% | 3388.32 x 1697.22 um, 5.751 mm2, aspect 1.9964, 62.85% | the same die, 62.85% | 057, 058, sign-off goals, floorplan check |
| Power on the workload, typical | at most 60.2 mW | 60.91 mW (pending), 15.31 mW in the clock | 61.28 mW (pending), 15.81 mW in the clock | 60.85 mW | 057, 058, sign-off power |
| Setup, slow, 150 MHz, OCV and aging, both modes | no negative slack | +0.083 ns | +0.089 ns | +0.116 ns | 057, 058, sign-off slack |
| Hold, slow and fast, both modes | no negative slack | +0.126 ns | +0.129 ns | +0.121 ns | 057, 058, sign-off slack |
| Insertion delay, clk, every corner | at most 3.0 ns | 2.443, 1.482, 0.982 ns (slow, typical, fast) | 2.329, 1.422, 0.944 ns | 2.200, 1.360, 0.915 ns | 057, 058, clock tree check |
| Skew, clk, every corner, SRAM pins included | at most 0.6 ns | 0.532, 0.330, 0.227 ns | 0.487, 0.303, 0.211 ns | 0.509, 0.313, 0.213 ns | 057, 058, clock tree check |
| Trunk width, Metal4 and Metal5 | double width (0.4 um) on every trunk net | 1,225 trunk nets, 387,931 um, no piece off the layers or narrow | 1,231 nets, 368,423 um, the same | 1,259 nets, 381,384 um, the same | 057, 058, trunk check |
| Trunk spacing, Metal4 and Metal5 | double spacing (0.42 um) to every other net | 0 violations over 48,579 trunk shapes | 0 over 46,937 | 0 | 057, 058, trunk check |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met at every corner and mode | met | met | 057, 058, sign-off electrical |
| Pins | fixed, from the pin plan | 359 pins at their planned places, buses in bit order | the same plan on the 2:1 stretches | as release 1.8, 4:1 | 057, 058, floorplan check |
| Static IR drop | at most 3% per rail | 0.106% (1.27 mV) | 0.115% (1.38 mV) | 0.076% | 057, 058, sign-off ir |
| Current density | half the technology LEF's DC limit | every one of 1,570,399 segments and vias | every one of 1,536,697 | met | 057, 058, current check on sign-off's currents |
| Scan | full scan, at most 700 flops a chain | 30 + 1 chains, longest 636, shift simulation passes | the same | the same | 057, 058 |
| Spare cells | a cluster within 150 um of the register port's read data registers | a cluster at their centre, 32 clusters | a cluster at their centre, 41 clusters | as release 1.8, 4:1 | 057, 058, placement report |
| DRC and LVS | clean | clean (macros as black boxes) | clean | clean | 057, 058 |
| Four-state reset, views | pass | pass; views 43 of 43 items | pass; 43 of 43 | pass; 43 of 43 | 057, 058 |

Size classes of run 045 (release 1.5's function on release 1.4's flow, before
any recovery), of releases 1.6 and 1.7 on the 4:1 outline, and of both outlines
of release 1.8, from `scripts/cell_breakdown.tcl`; the specification's section
Size says what each class serves:

| Class | Run 045 | Releases 1.6 and 1.7, 4:1 (runs 049, 056) | Release 1.8, 4:1 (run 057) | Release 1.8, 2:1 (run 058) |
|---|---|---|---|---|
| Synthesized cells left after repair | 82,951 | 85,773 | 83,814 | 83,803 |
| Gates rebuilt by setup repair | 8,821 | 3,839 | 9,374 | 7,546 |
| Setup repair buffers and inverters | 22,682 | 23,566 | 21,585 | 22,422 |
| Fanout, transition and capacitance buffers | 5,007 | 2,013 | 4,791 | 2,003 |
| Clock tree buffers | 4,001 | 3,707 | 3,876 | 3,942 |
| Hold buffers | 833 | 927 | 714 | 982 |
| Scan enable tree | 3,310 | 3,262 | 3,394 | 3,295 |
| Hold buffers on scan shift paths | 2,816 | 1,737 | 1,542 | 1,562 |
| Port buffers | 329 | 330 | 323 | 330 |
| Tie cells | 6,034 | 5,250 | 5,233 | 5,255 |
| Spare cells and their ties | 713 | 736 | 736 | 943 |
| Antenna diodes, scan output inverters | 1 | 2 | 8 | 1 |
| Placed cells | 137,498 | 131,142 | 135,390 | 132,084 |

![Placement by unit](doc/place_units.png)

![Placement by unit, 2:1 derivative](doc/place_units_2to1.png)

Power and size by release, from sign-off's power on the workload (its typical
corner, the testbench's `full_row` activity) and its cell counts:

| Release | Run, commit | Power (mW) | Clock (mW) | Synthesized cells | Placed cells | Cell area (mm2) |
|---|---|---|---|---|---|---|
| 1.1 | 023, 62ff4ae | 72.3 | 17.8 | 107,258 | 141,970 | |
| 1.2 | 028, 3b72ddc | 72.6 | 18.1 | 107,258 | 142,941 | |
| 1.3 | 036, ded84f9 | 60.3 | 14.9 | 101,532 | 131,347 | 2.272 |
| 1.4 | 039, 2fe2199 | 60.3 | 14.9 | 101,532 | 131,344 | 2.272 |
| 1.5 | 044, 794b854 | 60.2 | 14.9 | 101,477 | 131,344 | 2.272 |
| (045) | 045, c4fdb06 | 61.3 | 15.8 | 101,477 | 137,498 | 2.331 |
| 1.6 | 049, 0ea8b1b | 60.85 | 15.50 | 101,477 | 131,142 | 2.283 |
| 1.7, 4:1 | 056, 51df6ff | 60.85 | 15.50 | 101,477 | 131,142 | 2.283 |
| 1.7, 2:1 | 055, 51df6ff | 61.23 | 15.71 | 101,477 | 131,791 | 2.288 |
| 1.8, 4:1 | 057, 509284e | 60.91 | 15.31 | 101,607 | 135,390 | 2.311 |
| 1.8, 2:1 | 058, 509284e | 61.28 | 15.81 | 101,607 | 132,084 | 2.275 |

The 4:1 layout of release 1.8 (run 057, `make picture`):

![Routed layout](doc/layout.png)

The 2:1 derivative's layout of release 1.8 (run 058, `make picture OUTLINE=2to1`):

![Routed layout, 2:1 derivative](doc/layout_2to1.png)

## Open points

- Placed cells (135,390 against at most 118,000), cell area (2.311 against at
  most 2.16 mm2) and power (60.91 against at most 60.2 mW) are pending in
  `signoff/pending`; the best sign-off figures stay release 1.6's (131,142,
  2.283 mm2, 60.85 mW, run 049). Setup repair holds 21,585 buffers and
  inverters and rebuilt 9,374 gates, and fanout repair added 4,791 buffers,
  where the fanout limit of eight and the transition limit need about 13,200
  on the same nets (run 045); every stage's repair takes out and puts back
  thousands of them, whatever stood before it. Release 1.8's 21 registers add
  about 130 synthesized cells; the other 4,100 more than release 1.7 follow its
  new placement, whose crowding lies in lane 0. The recovered classes of
  release 1.6 (shift hold buffers, ties, scan enable timing) hold. The attempts
  on setup repair are in `runs/046_047_recovery_trials.rst`. Cells sized down
  on global routes gave 1.2% less area and 0.11 mW, for 0.055 ns of setup, and
  were not taken (release 1.6). The clock network draws 15.31 mW against
  release 1.5's 14.9 mW.
- The 2:1 derivative misses the same three targets: 132,084 placed cells,
  2.2748 mm2 of cells and 61.28 mW (run 058), under their own keys in
  `signoff/pending`. A denser placement (run 053) saved no cells and lost
  slack, and sizing down on global routes (run 054) changed no cell, unlike
  release 1.6's trial of the same command; that difference was not traced. Two
  layouts of the planned arrangement (runs 051 and 052) differed by 3,400
  placed cells from a directory moved by one row. Its clock network draws 0.50
  mW more than the 4:1 block's on less wire; the cause was not traced.
- Lane 0 of the 4:1 placement is the most crowded part of release 1.8's global
  route. Detailed routing moves trunk pieces there, and the route stage's four
  rounds of mending did not settle it (16, 33, 20 and 12 pieces); the ECO's
  mend cleared the rest. The crowding was not relieved at placement.
- The trunk mend and the ECO's trunk spacing round route trunks again round
  what detailed routing left; the spacing round is needed because the router
  keeps only the layer's own spacing at a trunk's corner. A layout whose
  spacing rounds do not reach zero fails the trunk check.
- The reference model does not predict a close made by a held `READOUT`; the
  framing run's dedicated case tells the model where it falls. A probe counted
  no such close in the twelve bench runs and ten more random seeds. Other
  weaknesses of the new cases: a `CLOSE` wrongly performed again after `rst_n`
  falls in the sweep with no burst open and cannot be seen; the `READOUT`
  forms across `rst_n` hold the first stream until the reset, so a readout that
  has finished streaming before it is not covered; the bound of 40 `cfg_clk`
  cycles for the second acknowledge comes from the lane turn, not from a rule
  of the interface note; and no case stops the beats just before the second
  `READOUT`, where the 64-cycle wait adds up to about 21 `cfg_clk` cycles.
- The unit benches of the control and front units (`tests/unit`) are in no
  make target. The control bench's port-reset case fails on the `STATUS` value
  that it expects at the end (it reads 0x0000_0422), on release 1.7's RTL as on
  release 1.8's; the cause was not traced. The front bench passes.
- The derivative's farthest pointer hop (banks 3 to 4 and 7 to 0) runs up to
  4.37 mm, beyond the plan's 4 mm (design review OV-1). It is judged by
  sign-off's slack, whose worst path is an SRAM read; no table of the hop
  slacks by bank pair was made.
- CI checks the derivative only to placement (see Build and test).
- Tie nets of the derivative exceed the 160 um span after legalization in the
  buffer SRAMs' channels (largest 399 um in run 058), as on the 4:1 block;
  sign-off's DRC judged the routes.
- The folded sources on release 1.4's flow did not close (run 045): a gated
  clock trunk broke the antenna rule on Metal4 and the ECO's bridges could not
  cure it, and its routing rounds lost setup and slew. The ECO now frees such a
  net for a diode from its second round.
- The first release build (run 048) failed sign-off's equivalence and gate
  simulation: the chain stitch after the tree had moved logic on a shared
  buffer with the scan output. The stitch now moves only the buffers that serve
  the scan output alone; a comparison of the flops driving each gate before and
  after the stitch, made outside the flow, found 18 gates changed on run 048's
  placement and none on the fixed stitch, and sign-off's equivalence passed on
  run 049. No check in the flow makes that comparison.
- Shift links between clock leaves fall from about 13,300 to 6,800. Grouping
  whole leaves cut them to 4,200 but tripled the links' wire (run 046).
- Tie nets can exceed the 160 um span after placement moves their
  registers (largest span 252 um in run 057); the span is no electrical limit, and
  sign-off's DRC judged the routes.
- The scan enable's switch has 11.8 ns at placement; later stages hold it by
  case analysis, as sign-off does, so no stage after placement times it.
- The entry-28 `node_take` mutant of the readout buffer survives the
  second-run case, which catches the entry-29 copy (`make bench_sim_cases`):
  entry 28 takes a node's second run only after a node holding one run, and a
  lane writes every list two runs a node with only its last node holding one,
  so no input through the ports reaches it (a probe counted 16,300 node takes,
  none at an odd run count). `make second_run_28` fails for that reason. This
  is reasoning and a probe, not a proof.
- Sign-off's mutant draw holds none of the `ERROR` and `ID` logic; `make
  eco_mutants` (in CI) shows nine faults of it each failing a bench case.
- The SRAM LEFs declare the inputs' gate areas at Metal3, and sign-off counts
  them from Metal2 (run 034); the layout reads copies with the gate areas at
  Metal2.
- The registers of 61 clock gates spread over 400 um from their centre
  (design review R3-4); their gated trees cross in lane 1 on the trunk layers.
- The ECO keeps 10% of the slew limit in hand, since sign-off's slew on the
  3,000 worst data pins of release 1.1 was at most 1.055 times the flow's (run
  025).
- The eight-cycle latency of the requirements is read as a bound on the
  pipeline from the input port to the lane's merge port (specification,
  section Latency); a probe bound into the top-level testbench checks every
  beat without contention (`make latency_sim`, in CI), largest 7 cycles (run
  018).
- The lane testbench runs in CI (`make lane_sim`, 9 of 9 cases).
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Build and test

    make signoff              # every stage to GDS, the sign-off command, the own checks
    make views                # hand-off views into build/fbe/views, and their check
    make check                # the CI test command

    make signoff OUTLINE=2to1 # the same for the 2:1 derivative, into build/fbe_2to1

`OUTLINE` (4to1 by default, or 2to1) names the outline of every target. Each
outline has its own build folder and stamps (`build/fbe`, `build/fbe_2to1`),
sign-off configuration (`signoff/fbe.toml`, `signoff/fbe_2to1.toml`), sign-off
output and step log folders, feed points (`signoff/fbe_power.toml`,
`signoff/fbe_2to1_power.toml`), pin table (`doc/pin_table.rst`,
`doc/pin_table_2to1.rst`), pictures and verification folder, and its settings
in `flow/outline_4to1.tcl` or `flow/outline_2to1.tcl`. No output of one
outline is read by the other's checks. Two outlines are never built in one
checkout at once.

`make signoff` builds the database (synthesis, floorplan, scan, power grid,
placement, clock tree, global and detailed routing, the ECO stage and the
GDS), checks that the committed feed points match the grid, runs `signoff run
signoff/fbe.toml`, and then the project's own checks on the same build: the
clock tree (insertion delay and skew at every corner, SRAM clock pins
included), the trunks, current density at half the technology LEF's DC
limits, floorplan and scan, the scan shift simulation through every chain,
the four-state reset simulation, and the views. It prints one line a step and
fails when any step fails; `SIGNOFF_ARGS=--record` records `runs/signoff.csv`.
Single stages are `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`grt`, `route`, `eco` and `gds`, and each reruns only when the content of its
inputs changes.

`make size_classes` measures what each class of added cells serves on the
routed database (setup repair by net with its figures without the repair
buffers, the fanout and transition floor, ties, the scan enable tree with its
case analysis lifted, shift hold buffers by clock arrival, rebuilt gates and
removed synthesis buffers); `make size_classes_cases` shows it refusing a
missing database.

`make eco_bench_cases` runs the error cases alone on the RTL and on a copy in
which the error flag ignores dropped bursts, where the dropped-burst case must
fail, and `make eco_mutants` nine faults of the `ERROR` and `ID` logic, each of
which must fail a case; sign-off's mutant draw holds none of that logic.

`make power_slow` runs sign-off's power check alone at the slow corner on the
build that `make signoff` makes (`signoff/fbe_slow_power.toml`, 4:1 only).

`make sram_period` times every SRAM's read into its capture registers on the
routed database at the slow corner with sign-off's extraction, and gives the
periods at which the reads reach zero slack with the present SRAM clock leads
and with all the lead that the skew limit leaves (run 050).

`make trunk_survey` lists every piece that the trunk check counts at the
trunk pass, after detailed routing and after the ECO, with its net, nearest pin
and the shapes in its way (run 024), and then traces the trunk check's spacing
violations through the databases that the route and ECO stages write after
each step (detailed routing, the mend of moved trunks, the tap pass, repair,
the routed repair and the antenna rounds; run 037). `make clock_cases` shows
the clock tree check and the trunk check failing on edited databases, a signal
0.3 um beside a trunk among them.

`make views` writes the GDS, the netlist with and without supply pins, the LEF
abstract, SPEF at each corner, the resolved SDC of each mode at each corner and
a Liberty model at the slow, fast and typical corners (typical is not signed
off) into `build/fbe/views/`, then checks them against the routed database;
`make views_cases` shows that check failing on bad views. `make picture`,
`make unit_picture` and `make trunk_picture` regenerate the pictures in
`doc/`; `doc/eco_place.png` is release 1.5's change, drawn at its commit.

`make check` runs the sign-off command's function checks with mutants and
coverage, the lane testbench (`make lane_sim`), the latency probe (`make
latency_sim`), the 4:1 flow at full size through the ECO stage with its slack
and router gate, the floorplan check and its bad cases, the equivalence check
of the routed netlist, the early sign-off on the placed database, and, beside
them, the error and ID cases with their mutants (`make eco_bench_cases`) and
the 2:1 derivative's synthesis, floorplan and placement, its floorplan check
on the placed database (`make floorplan_check_placed OUTLINE=2to1`, which
leaves utilization to the routed check), its bad floorplan cases and its early
sign-off. It closes with a line `ci: N passed, N failed`. `make model` runs
the Murphi protocol models outside CI.

CI leaves out of the derivative everything after placement: the clock tree,
routing, the ECO and GDS, the sign-off command's full run, utilization on the
routed cells, the clock tree, trunk and current density checks, the shift and
reset simulations of its routed netlist, its equivalence check and its views.
`make signoff OUTLINE=2to1` runs them all. Its function is the 4:1 block's,
which CI checks.

Tools needed: the `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator and
the IHP SG13G2 kit under `$PDK_ROOT`. `build/` may be a link to a cache
folder.
