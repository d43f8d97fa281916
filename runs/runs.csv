run,date,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
01_pdn_channels,2026-12-21,1b11caa,floorplan (PDN-0179),,,,,,,
02_sram_liberty,2026-12-21,2276a0c+rtl,place resize (RSZ-0169),,,,,,,24611
03_first_placement,2026-12-21,2276a0c+rtl,detailed placement,-5.00,-801.99,,,,607606,35229
04_pin_registers,2026-12-21,f8c36e2,detailed placement,-5.60,-999.04,-0.66,,,613637,35125
05_not_timing_driven,2026-12-21,f8c36e2,detailed placement,-5.27,-848.43,-0.66,,,613521,35101
05_timing_driven,2026-12-21,f8c36e2,detailed placement,0.97,0.00,-0.72,,,589981,33490
06_ci_timing_driven,2026-12-21,2425022,detailed placement,0.97,0.00,-0.72,874,,589981,33490
07_ci_final,2026-12-21,53cf2be,detailed placement (global route checked),0.97,0.00,-0.71,452,,589493,33474
08_mouth_registers,2026-12-21,53cf2be+variant,detailed placement (global route checked),0.75,0.00,-0.72,1732,,589315,33431
09_clock_tree,2026-12-21,c786ee1,clock tree (cts_dev copy of run 07's placement),0.04,0.00,0.05,,,693892,36469
10_global_route_ties,2026-12-21,de8ef2c,global route (cts_dev),0.13,0.00,0.05,0,,696056,36704
11_route_signoff,2026-12-21,de8ef2c,GDS and full sign-off (cts_dev),0.42,0.00,-0.21,0,,696372,36762
12_eco,2026-12-21,eba9c35,timing ECO on the routed database and full sign-off (eco),0.43,0.00,-0.06,0,,705274,37300
13_rebuild,2026-12-21,6eaa6c4,"GDS (base from synthesis, no ECO; sign-off without lock/drc/lvs/ir)",0.77,0.00,-0.136,0,,,
14_estimate_signoff,2026-12-21,98333fd,two ECO rounds and a whole sign-off run (base_eco2),0.74,0.00,0.083,0,0 (main deck; extra parts 0 and 4 timed out),701331,37029
15_sized,2026-12-21,413ca28,sized outline to GDS with two ECO rounds; whole sign-off run and release run SIGNOFF PASS (sized_eco2),0.12,0.00,0.062,0,0 (release run: main deck; extra rules left out over 10000 cells),721197,37970
16_reduced,2026-12-21,413ca28,reduced outline to GDS with two ECO rounds; layout checks of sign-off (reduced_eco2),0.65,0.00,0.038,0,not run,706526,37368
17_clean_signoff,2026-12-21,da02390 and 22243c7,make signoff of the sized outline from a clean checkout; ECO rounds rerun with setup repaired before the clock split; whole and release runs (sized_eco2),0.36,0.00,0.062,0,0 (main deck and five extra parts; the latch-up part timed out at 180 min),721291,37974
18_reduced_eco,2026-12-21,cd06736,reduced outline as an ECO on run 17's database; release run (reduced),0.33,0.00,0.062,0,0 (main deck at the release run; extra rules left out),722097,38106
19_release,2026-12-22,8472e8a (whole and release runs at 13f0931),make signoff of both outlines from a clean checkout; whole runs side by side; release runs of both configurations (sized_eco2 and reduced),0.36 / 0.33,0.00,0.062,0,0 (main deck and four extra parts; the latch-up part and on the sized outline the front-end part stopped at 180 min; own latch-up check 0),721291 / 722097,37974 / 38106
20_power_breakdown,2026-12-22,13f0931 (breakdown scripts at the commit of this row),power breakdown of release 1.0 rebuilt (sized_eco2): sign-off power check 70.45 mW,,,,,,,
21_drc_alone,2026-12-22,13f0931 (configuration signoff/lvd_drc.toml at patience 1.85),sign-off DRC alone on release 1.0's sized GDS; latch-up and general front-end parts not finished after 304 min alone (time-out 333 min at the session's end),,,,,0 (main deck and extra parts 1 2 3 5),,
22_power_flow,2026-12-22,5a60691,power changes to GDS (sized before the ECO rounds); own power estimate 42.5 mW against 70.0 for release 1.0 by the same method,,,,0,,661630,36703
23_release,2026-12-23,1a675d8 (clock ECO and release runs at 2fcbdf9),make signoff of release 1.1 from a clean checkout to the views; clock ECO on both outlines (sized_eco3 and reduced_eco); release runs of both SIGNOFF PASS; whole runs not run,0.349 / 0.343,0.00,0.033,0,0 (main deck; own latch-up check 0),671484 / 673110,37302 / 37503
24_whole,2026-12-23,8a86c28 (run 23's databases),"whole sign-off runs of release 1.1, both SIGNOFF OPEN: only the DRC's latch-up part at its time-out (tool: rows)",0.349 / 0.343,0.00,0.033,0,"0 (main deck and extra parts 1, 2, 3, 5; general front and latch-up parts unfinished)",671484 / 673110,37302 / 37503
25_chain,2026-12-23,8a86c28,"make signoff in one piece from a clean checkout, through the clock ECO: every variant's DEF and GDS the same as run 23's; own checks, views and whole runs not reached",0.349 / 0.343,0.00,0.033,0,,671484 / 673110,37302 / 37503
26_excess,2026-12-23,"edcaa7a (ECO), a0fd4a5 (release runs)","excess ECO (release 1.2) on run 25's sized_eco3 and reduced_eco: 54 cells added on each, none moved; release runs SIGNOFF FAIL on mutants alone (25 of 30, tool: rows), every other check passed; release 1.1's release runs PASS on run 25's databases; whole runs not completed",0.339 / 0.339,0.00,0.033,0,0 (main deck),672730 / 674340,37359 / 37558
27_crossing,2026-12-24,7c00512 (ECO); 3f3c845 (release runs),release 1.2 with the crossing mends as one ECO on both outlines of release 1.1 rebuilt from 6fdd00b; release runs SIGNOFF FAIL on mutants alone (tool: rows),0.341 / 0.338,0.00,0.033,0,0 (main deck; own latch-up check 0),678803 / 680413,37558 / 37756
