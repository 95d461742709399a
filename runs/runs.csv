run,date,stage,lanes,cells,area_um2,wns_ps,tns_ps,hold,overflow,drc
001-synth-count,2026-12-22,synthesis,1,21176,7298.9,13,0,not timed,,
001-synth-count,2026-12-22,synthesis,2,32356,8909.5,6,0,not timed,,
002-power-grid,2026-12-22,power grid,2,32356,8909.5,,,,,
003-first-placement,2026-12-22,detailed placement rev A,2,35340,10008.5,75.65,0,not timed,0.0999,not routed
003-first-placement,2026-12-22,detailed placement rev B,2,35340,10008.5,75.65,0,not timed,,not routed
004-clock-trees-and-routing,2026-12-22,routed rev A,2,47955,11173.5,84.5,0,+6.3 FF,0,0
005-core-mesh,2026-12-22,power grid rev A,2,,,,,,,0
006-signoff-reva-revb,2026-12-22,sign-off rev A,2,50088,11360.2,92.4,0,+5.0 FF,0,0
006-signoff-reva-revb,2026-12-22,sign-off rev B,2,48887,11252.8,86.6,0,+5.6 FF,0,0
007-mutant-survivors,2026-12-22,bench and mutants,2,33426,,,,,,
008-outline-and-hold,2026-12-22,sign-off rev A,2,43368,6678.3,143.6,0,+9.2 FF,0,0
008-outline-and-hold,2026-12-22,sign-off rev B (electrical failed),2,43390,6684.4,130.8,0,+5.9 FF,0,0
009-release-1.0,2026-12-22,sign-off rev A,2,43673,6713.9,137.2,0,+9.5 FF,0,0
009-release-1.0,2026-12-22,sign-off rev B,2,44200,6730.3,110.2,0,+9.5 FF,0,0
010-release-1.1-eco,2026-12-22,ECO global route rev A (90 copied cells; dropped),2,43720,,-471.7,,,,not routed
010-release-1.1-eco,2026-12-22,ECO sign-off rev A,2,43676,6714.3,137.2,0,+9.5 FF,0,0
010-release-1.1-eco,2026-12-22,ECO sign-off rev B,2,44203,6730.8,110.0,0,+9.5 FF,0,0
011-speed-grade-1100mhz,2026-12-23,synthesis at 909 ps,2,33425,9086.4,6,0,not timed,,
011-speed-grade-1100mhz,2026-12-23,flow rev B at 909 ps with the released clock trees,2,43156,,34.2,0,+8.5 FF,0,0
011-speed-grade-1100mhz,2026-12-23,sign-off rev B at 909 ps attempt 4 (port skew failed),2,,6618.8,40.3,0,+9.3 FF,0,0
011-speed-grade-1100mhz,2026-12-23,sign-off rev B at 909 ps attempt 6 (port skew failed),2,,6598.3,29.5,0,+10.1 FF,0,0
011-speed-grade-1100mhz,2026-12-23,sign-off rev B at 909 ps (power and IR open),2,40898,6511.0,15.5,0,+8.3 FF,0,0
012-release-1.2,2026-12-23,clean-checkout sign-off rev B at 909 ps (power and IR failed at release),2,40898,6511.0,15.5,0,+8.3 FF,0,0
013-bench-clocks,2026-12-23,bench on RTL at 0.909 ns with hclk 2.5 ns and at 1.0 ns with hclk 2.531 ns (all runs pass),2,,,,,,,
014-speed-grade-signoff,2026-12-23,sign-off rev B at 909 ps with hclk at 2.5 ns (all passed but record),2,40898,6511.0,15.5,0,+8.3 FF,0,0
015-speed-grade-repeatability,2026-12-23,two clean-clone builds of the speed grade (every stage equal to release 1.2),2,40898,6511.0,,,,0,
016-release-1.3,2026-12-23,clean-checkout sign-off rev B at 909 ps (SIGNOFF PASS with --release),2,40898,6511.0,15.5,0,+8.3 FF,0,0
017-next-stepping-base,2026-12-23,sign-off base of rev B at 1.0 ns (SIGNOFF PASS with --record),2,42129,6631.6,135.1,0,+4.8 FF,0,0
017-next-stepping-base,2026-12-23,sign-off base of rev B at 909 ps (SIGNOFF PASS with --record),2,42129,6631.6,44.1,0,+4.8 FF,0,0
018-base-repeatability,2026-12-23,two clean-clone builds of the base (every stage equal to run 017),2,42129,6631.6,,,,0,
019-release-1.4,2026-12-23,clean-checkout sign-off of all seven configurations; base at 909 ps shown (SIGNOFF PASS with --release),2,42129,6631.6,44.1,0,+4.8 FF,0,0
020-quiet-window-eco,2026-12-24,sign-off of the changed base at 909 ps (SIGNOFF PASS with --record; 1.0 ns +107.0 ps),2,42129,6631.6,16.0,0,+4.8 FF,0,0
021-release-1.5,2026-12-24,clean-checkout sign-off of all nine configurations; changed base at 909 ps shown (SIGNOFF PASS with --release),2,42129,6631.6,16.0,0,+4.8 FF,0,0
022-derivative-floorplan,2026-12-24,first synthesis and layout of the derivative to GDS (flow's extraction; no stage added),2,43524,6826.0,130.9,0,+9.0 FF,,0
023-derivative-signoff,2026-12-24,sign-off of the derivative (SIGNOFF PASS with --record),2,43524,6826.0,141.3,0,+10.1 FF,,0
024-release-1.6,2026-12-24,clean-checkout sign-off of all ten configurations; derivative shown (SIGNOFF PASS with --release),2,43524,6826.0,141.3,0,+10.1 FF,,0
025-low-power-window,2026-12-24,power of release 1.6's derivative layout in the workload's measuring window (148.9 mW),2,43524,6826.0,141.3,0,+10.1 FF,,0
026-low-power-placement,2026-12-24,first layouts of the low-power derivative to GDS (flow's extraction; hclk region and clock gate hanging decided),2,43096,6771.4,124.3,0,+1.3 FF,,0
027-low-power-signoff,2026-12-24,sign-off of the low-power derivative (SIGNOFF PASS with --record; 124.8 mW in the window),2,43096,6771.4,128.1,0,+2.9 FF,,0
028-release-1.7,2026-12-24,clean-checkout sign-off of all eleven configurations; low-power derivative shown (SIGNOFF PASS with --release),2,43096,6771.4,128.1,0,+2.9 FF,,0
029-release-1.8-layouts,2026-12-25,every part laid out afresh from its full sources with the slave's mend; revision A shown (flow's extraction),2,42318,6592.0,127.4,0,+9.5 FF,,0
030-release-1.8-signoff,2026-12-25,sign-off of all seven configurations (SIGNOFF PASS with --record); revision A shown,2,42318,6592.0,136.0,0,+9.3 FF,,0
031-release-1.8,2026-12-25,clean-checkout sign-off of all seven configurations; revision A shown (SIGNOFF PASS with --release),2,42318,6592.0,135.9,0,+9.3 FF,,0
