run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
01,synthesis (STAGE_DEPTH 8),,,,,,701534,42291,01-first-synthesis.rst
01,synthesis (STAGE_DEPTH 4),,,,,,667892,40959,01-first-synthesis.rst
02,floorplan (Metal5 over cells),failed,,,,,,,02-power-grid.rst
03,global placement,-0.015,-0.031,not run,,,781304,,03-first-placement.rst
03,placement,0.032,0.000,not run,1996 (trial before the tree),not run,775123,42455,03-first-placement.rst
04,fault tests,,,,,,,,04-flow-faults.rst
05,global route trial before the tree (channels open),,,,2923,,,,05-channel-cells.rst
05,global route trial before the tree (channel cells fixed),,,,0,,,,05-channel-cells.rst
06,clock tree and hold repair (slow setup; hold fast and slow),0.004,0.000,0.100,,,929044,48525,06-clock-tree.rst
07,global route with repair (slow),-0.054,-0.083,-0.001,0,,,,07-first-route.rst
07,detailed route and extraction (slow nominal RC),-1.354,-17.225,-0.061,0,0,932114,49012,07-first-route.rst
08,sign-off (slow max RC; worst hold over modes and corners),-2.185,-66.740,-0.161,0,0,932114,49012,08-first-signoff.rst
09,ECO on extracted parasitics (sign-off timing only; slow max RC),-0.473,-9.852,-0.232,0,0,,,09-eco-extracted.rst
10,placement of commit bc2ceba (clean checkout),-0.026,-0.035,not run,,,,44283,10-placement-current-rtl.rst
11,ECO on extracted parasitics; timing/clocks/electrical sign-off (RTL 215368b),-1.255,-14.900,-0.052,0,0 (router),,,11-reset-trees-and-route.rst
12,sign-off without ECO (clean clone; slow max RC; worst hold over modes and corners),-1.187,-49.780,-0.093,0,0,937584,49404,12-clean-signoff-routed.rst
13,sign-off after both ECO rounds (clean clone; slow max RC; worst hold over modes and corners),-0.687,-6.090,-0.090,0,0,942661,49738,13-eco-signoff.rst
14,full sign-off of the frame engine rework with calibrated wires (clean clone; slow max RC; worst hold over modes and corners),0.247,0.000,-0.020,0,0,975284,51464,14-frame-engine-release.rst
15,full sign-off after the shift-mode hold round (stages to 5_4_hold from record 14),0.247,0.000,0.030,0,0,975528,51479,15-shift-hold-round.rst
16,full sign-off after the clk_core delay-buffer trim (stages to 5_5_shift from records 14 and 15),0.314,0.000,0.039,0,0,974959,51468,16-clock-delay-trim.rst
17,clean-checkout make signoff of 0a68c5a (all four ECO rounds; figures equal record 16's),0.314,0.000,0.039,0,0,974959,51468,17-clean-release.rst
18,clean-checkout make signoff of 49bc845 with the across-macro leaf step; signoff --record again from 5f4be57 on the same build,0.319,0.000,0.024,0,0,975322,51476,18-clock-leaves-across-macros.rst
19,clean-checkout make signoff of c39a38d (crossing holds; SIGNOFF PASS; own clock check misses scan_clk skew in shift at slow by 2 ps),0.131,0.000,0.050,0,0,983183,52068,19-crossing-holds.rst
20,assembled: record 19 build to 5_5_shift then make final of e8fcfca (SRAM clock-pin buffers and scan clock delay in the clock round); sign-off cut off by a machine shutdown before drc and the verdict; figures lost with the build,,,,,,,,20-scan-clock-delay.rst
21,clean-checkout make signoff of ab53947 (scan clock delay and SRAM clock-pin buffers in the clock round; SIGNOFF PASS; every own check passes),0.131,0.000,0.050,0,0,983285,52072,21-clean-release.rst
22,make final of 6767e8f from a clean clone; stopped in 5_1_grt (GRT-0116 after removing 204 chained rebuffer cells),-1.041,-186.471,-0.233,0,,,,22-frozen-outline-route-stop.rst
24,make signoff of c81e1d1 on a clean make final of 528d844 (frozen RTL and outline; pin order; SIGNOFF OPEN: slew at two SRAM inputs pending; own checks pass),0.152,0.000,0.039,0,0,984983,51845,24-frozen-rtl-signoff.rst
25,clean-checkout make signoff RELEASE=1 of 05338c2 (release 1.0; fifth ECO round for SRAM input slew; SIGNOFF PASS with --release; own checks and view read-backs pass),0.153,0.000,0.039,0,0,985092,51849,25-release-1.0.rst
26,functional ECO of release 1.1 on a copy of record 25's build: 8_2_setup after repair on extracted wires (stopped at DRT-0352 before saving; 8_1_patch added 2074 cells and removed 78),-3.331,-17.316,,,0,,53845,26-release-1.1-scheduler-rule.rst
27,functional ECO of release 1.1 on a copy of record 25's build (parallel rotations; cones cut at release nets; global placement of the new cells): make eco then signoff --record (30 passed; gatesim passed in a second --only run after the scan-mode bound; views' netlist read-back failed on the new output names),0.038,0.000,0.039,,0,1001286,53081,27-release-1.1-eco.rst
28,functional ECO of the 1.1 token rule on a copy of record 25's build: 8_5 check after an 8_2 repair by sizing only (buffering stopped at RSZ-0074); not closed (8_1_patch added 1420 cells and removed 43; DRC 0),-0.380,-1.308,0.039,,0,,,28-token-wait.rst
28,clean-checkout make signoff VERSION=1.1 RELEASE=1 of e8ea0c4 (release procedure on the first form of the 1.1 rule; 1.0 rebuilt byte-equal to record 25; ECO equal to record 27; SIGNOFF PASS with --release; not a release because of the token gap),0.038,0.000,0.039,,0,1001300,53081,28-token-wait.rst
29,functional ECO of the 1.1 token rule (second form) on a copy of record 25's build with slow release nets split in 8_2 and sizing only; make signoff VERSION=1.1 with the build files held old: SIGNOFF PASS (31 passed) with own checks and view read-backs; not a release candidate (SYNC class gap),0.061,0.000,0.039,,0,1002786,53235,29-sync-class.rst
29,functional ECO of the 1.1 third form (SYNC class between frames) on a copy of record 25's build (rebuffer chains bypassed; slow release nets split; setup margin 0.1 ns); make signoff VERSION=1.1 with the build files held old: SIGNOFF PASS (31 passed); own checks clocks scan four-state divider pass; stamp check and views not ended; not a release (throughput misses at seeds 11 to 30),0.049,0.000,0.039,,0,1002977,53265,29-sync-class.rst
30,functional ECO of the 1.1 fourth form (engine shows a thread only accepted picks) on a copy of record 25's build (65536 signature patterns; new scan links under 0.03 ns delayed); make signoff VERSION=1.1 with the build files held old: SIGNOFF PASS (31 passed); every own check and view read-back passed; not a release (release run not made),0.110,0.000,0.039,,0,1004100,,30-fourth-form.rst
31,release 1.1: clean-checkout make signoff VERSION=1.1 RELEASE=1 THREADS=8 of 1c5cd61 from an empty build (release 1.0 flow then the ECO of the fourth form); SIGNOFF PASS with the release bars (32 passed); every own check and view read-back passed,0.110,0.000,0.039,,0,1004073,53406,31-release-1.1.rst
