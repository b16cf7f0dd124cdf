Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner in the functional mode with the long-life derates, on ideal clocks
at placement and on the built tree after it. Hold is the worse of the slow and
fast corners. Overflow is the global placer's final overflow at placement,
and from the route runs on the tracks by which the final global route exceeds
the adjusted capacity of its gcell edges (every such edge still had free
tracks). Area is the placed standard-cell area without macros and fill.

====  ==========================  =========  ========  =========  ========  ========  ===  ==========  ===================================
Run   Netlist                     Stage      WNS (ns)  TNS (ns)   Hold      Overflow  DRC  Area (mm2)  Record
====  ==========================  =========  ========  =========  ========  ========  ===  ==========  ===================================
001   four lanes, 125,859 cells   placement  -0.359    -17.5      n/a       0.099     n/a  2.755       ``001_four_lanes.rst``
002   three lanes, 102,090 cells  placement  +0.010    0.000      n/a       0.099     n/a  2.218       ``002_three_lanes.rst``
003   run 002, first tree         route      +0.051    0.000      +0.033    11,888    0    2.345       ``003_first_route.rst``
004   run 002, no last gasp       route      -0.075    -0.308     +0.025    17,306    0    2.338       ``004_trunk_detours.rst``
005   run 004, routed ECO         route      -0.088    -0.417     +0.114    15,087    0    2.359       ``005_routed_eco.rst``
006   run 002, trunks first       route      +0.043    0.000      +0.113    13,890    0    2.354       ``006_trunks_first.rst``
007   run 002, SRAMs off tree     tree       -2.325    -968.7     +0.060    n/a       n/a  n/a         ``007_sram_pins_off_tree.rst``
008   run 002, tap pads           route      -0.014    -0.088     +0.113    8,135     0    2.332       ``008_tap_pads.rst``
009a  run 002, make               route      +0.051    0.000      +0.113    14,610    0    n/a         ``009_make_run.rst``
009b  run 009a, pads tried        route      +0.051    0.000      +0.113    14,610    0    2.357       ``009_make_run.rst``
010   run 006, whole sign-off     sign-off   -0.055    n/a        +0.074    n/a       0    2.354       ``010_first_signoff.rst``
011   rebuilt from current RTL    sign-off   +0.079    0.000      +0.088    n/a       0    2.356       ``011_second_signoff.rst``
012   run 011, fixed outline      sign-off   -0.085    n/a        +0.097    0.0996    0    2.353       ``012_outline_ties_eco.rst``
013   merge unit ungated          sign-off   +0.008    0.000      +0.065    0.0986    n/a  2.404       ``013_merge_clocks.rst``
014   merge unit ungated          sign-off   +0.008    0.000      +0.065    0.0986    3    2.404       ``014_first_make_signoff.rst``
015   SRAM pins tied alone        sign-off   -0.016    -0.025     +0.090    0.0986    0    2.404       ``015_clean_signoff.rst``
016   ECO aim 0.2 ns beyond       sign-off   +0.034    0.000      +0.086    0.0986    0    2.405       ``016_signoff_pass.rst``
017   gates at their registers    tree       +0.178    0.000      +0.100    n/a       n/a  n/a         ``017_clock_structure.rst``
018   RTL of run 016, mutants     bench      n/a       n/a        n/a       n/a       n/a  n/a         ``018_mutants.rst``
019   fixed pins, trunks held     sign-off   +0.097    0.000      +0.080    n/a       0    2.387       ``019_trunk_hold.rst``
020   run 019, trunks alone       trunks     n/a       n/a        n/a       n/a       0    n/a         ``019_trunk_hold.rst``
021   root buffers at the pins    sign-off   +0.127    0.000      +0.090    n/a       0    2.364       ``021_scan_enable_slew.rst``
022   run 021, scan enable fixed  sign-off   n/a       n/a        n/a       n/a       n/a  n/a         ``023_signoff_1_1.rst``
023   release 1.1                 sign-off   +0.135    0.000      +0.089    n/a       0    2.367       ``023_signoff_1_1.rst``
024   release 1.1 rebuilt         trunks     n/a       n/a        n/a       n/a       0    n/a         ``024_trunk_causes.rst``
025   trunk pass trials, slew     trunks     n/a       n/a        n/a       n/a       0    n/a         ``024_trunk_causes.rst``
026   trunks alone, run 024 tree  ECO        -0.004    -0.004     +0.109    n/a       0    n/a         ``024_trunk_causes.rst``
027   LEF via resistance          sign-off   +0.192    0.000      +0.139    n/a       0    n/a         ``024_trunk_causes.rst``
028   release 1.2                 sign-off   +0.180    0.000      +0.125    n/a       0    2.395       ``028_signoff_1_2.rst``
029   merge stages gated          sign-off   +0.063    0.000      +0.128    n/a       n/a  n/a         ``029_merge_gating.rst``
030   run 029, platform views     ECO        +0.080    0.000      +0.132    n/a       0    n/a         ``029_merge_gating.rst``
031   run 030, clean clone        sign-off   +0.079    0.000      +0.123    n/a       0    2.297       ``031_signoff_1_3.rst``
032   run 031, smaller outline    sign-off   +0.108    0.000      +0.116    n/a       0    2.277       ``031_signoff_1_3.rst``
033   run 032, tap drivers        ECO        +0.125    0.000      +0.117    n/a       0    n/a         ``033_tap_drivers.rst``
034   run 033, clean clone        sign-off   +0.110    0.000      +0.116    n/a       0    2.272       ``034_antenna_sram.rst``
035   run 034, SRAM gate layer    ECO        +0.125    0.000      +0.117    n/a       0    n/a         ``034_antenna_sram.rst``
036   release 1.3                 sign-off   +0.110    0.000      +0.116    n/a       0    2.272       ``036_signoff_1_3.rst``
037   run 036, rerun by step      ECO        +0.125    0.000      +0.117    n/a       0    n/a         ``037_trunk_spacing.rst``
038   run 036, trunk clearance    ECO        +0.119    0.000      +0.117    n/a       0    n/a         ``037_trunk_spacing.rst``
039   release 1.4                 sign-off   +0.106    0.000      +0.116    n/a       0    2.272       ``039_signoff_1_4.rst``
040   release 1.5 metal change    sign-off   n/a       n/a        n/a       n/a       n/a  2.272       ``040_041_metal_eco.rst``
041   run 040, port margin        sign-off   n/a       n/a        n/a       n/a       0    2.272       ``040_041_metal_eco.rst``
042   run 041, clean clone        sign-off   +0.010    0.000      +0.116    n/a       0    2.272       ``042_043_eco_slew.rst``
043   run 042, spaced branches    ECO        +0.106    0.000      +0.116    n/a       n/a  2.272       ``042_043_eco_slew.rst``
044   release 1.5                 sign-off   +0.106    0.000      +0.116    n/a       0    2.272       ``044_signoff_1_5.rst``
045   folded sources, 101,477     sign-off   -0.190    -0.635     +0.123    n/a       0    2.331       ``045_folded_sources.rst``
046   run 045, first outline      ECO        +0.109    0.000      +0.324    6,636     n/a  2.301       ``046_047_recovery_trials.rst``
047   run 046, leaf window        ECO        +0.060    0.000      +0.313    3,651     n/a  2.270       ``046_047_recovery_trials.rst``
048   release 1.6, first build    ECO        +0.053    0.000      +0.348    n/a       n/a  2.273       ``048_stitch_fault.rst``
049   release 1.6                 sign-off   +0.116    0.000      +0.121    4,683     0    2.283       ``049_signoff_1_6.rst``
050   run 049, SRAM reads         sign-off   +0.116    n/a        n/a       n/a       n/a  n/a         ``050_sram_period.rst``
051   2:1, first layout           sign-off   +0.152    0.000      +0.136    1,923     0    2.325       ``051_054_outline_2to1.rst``
052   2:1, check review mended    sign-off   +0.110    0.000      +0.125    5,773     0    2.288       ``051_054_outline_2to1.rst``
053   run 052, density 0.72       grt        +0.047    0.000      n/a       3,342     n/a  n/a         ``051_054_outline_2to1.rst``
054   run 052, power sizing       grt        +0.237    0.000      n/a       5,773     n/a  n/a         ``051_054_outline_2to1.rst``
055   release 1.7, 2:1            sign-off   +0.110    0.000      +0.125    5,773     0    2.288       ``055_056_release_1_7.rst``
056   release 1.7, 4:1            sign-off   +0.116    0.000      +0.121    4,683     0    2.283       ``055_056_release_1_7.rst``
057   release 1.8, 4:1            sign-off   +0.083    0.000      +0.126    3,543     0    2.311       ``057_058_release_1_8.rst``
058   release 1.8, 2:1            sign-off   +0.089    0.000      +0.129    6,070     0    2.275       ``057_058_release_1_8.rst``
====  ==========================  =========  ========  =========  ========  ========  ===  ==========  ===================================
