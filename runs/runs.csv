run,date,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,utilization_pct,cells,notes
base-1,2026-12-20,uncommitted; RTL of 16:37,3_5 detailed placement,106.7,0,-10.6,not routed,not routed,39147,49.9,50064,first synthesis 52649 cells; func mode WNS 117.3; hold before the clock tree
base-2,2026-12-20,uncommitted; RTL of 17:12,3_5 detailed placement,108.5,0,-10.3,not routed,not routed,38607,50.5,49640,func mode WNS 128.8; tap estimate and reset delays corrected
base-3,2026-12-20,uncommitted; RTL of 17:31,3_5 detailed placement (reused),108.5,0,-10.3,not routed,not routed,38607,50.5,49640,make ci-flow: floorplan rerun came out byte-identical so placement was kept; checks 5 min
base-4,2026-12-20,uncommitted; RTL of 17:31,3_5 detailed placement,105.8,0,-10.2,not routed,not routed,38607,50.5,49686,east cell strip removed; func mode WNS 138.1; floorplan and placement 7.5 min; checks 3.2 min
base-5,2026-12-20,uncommitted; RTL of 17:31,3_5 detailed placement,105.8,0,-10.2,not routed,not routed,38607,50.5,49686,make ci-flow from synthesis in 12 min 22 s; all flow checks pass; signoff --early PARTIAL with 5 of 5 passed
base-6,2026-12-20,uncommitted; RTL of 17:31,3_5 detailed placement,107.2,0,-10.4,not routed,not routed,38607,50.5,49686,chains end on reset-cleared flops; four-state check and scan flush pass on the placed database; make ci-flow 9 min 26 s from floorplan
base-7,2026-12-20,uncommitted; RTL of 17:31,4 clock tree,-78.5,-24408.6,-20.2,not routed,not routed,38607,53.8,63646,func WNS +99.6 TNS 0 (slow); func hold +5.7 slow and -20.2 fast; flow-SDC WNS on ring scan enables only; 11498 hold buffers; core_clk insertion 373 ps and port skew 77.5 ps at slow (clock report FAIL)
base-8,2026-12-20,uncommitted; RTL of 17:31,5_1 global route (detailed route stopped),50.3,0,-44.5,0,2043 after second pass,38607,53.8,63646,functional-mode figures with global-route parasitics; hold -44.5 fast at heap level-6 register file inputs with repair at global route skipped; detailed route 18482 then 2043 violations and stopped at its third pass for time; no final database or GDS
base-9,2026-12-20,commit 30020e5,5_1 global route (detailed route stopped),32.5,0,7.9,0,not routed,38607,52.2,55809,second clock tree: 7 taps and SLVT clock cells; insertion mean 277 max 312 ps and port skew 33.2 ps at slow; 3453 + 412 hold buffers; SLVT 8.2%; func figures with global-route parasitics; stopped because trunk buffers shared names with their nets (netlist unreadable)
base-10,2026-12-20,commit 4a36c43,5_2 detailed route (stopped in its fourth pass),32.5,0,7.9,0,1154 after third pass,38607,52.2,55809,base-9 with trunk buffers renamed and supplies connected after repair; same tree and global route as base-9; sign-off probes on its global route found the re-encoded state machines and constant register bits (rtl check) and listed the crossings; stopped for run base-11 on the frozen RTL
base-11,2026-12-21,RTL f3f7bce; flow 9bee5e0,6 final and GDS; whole sign-off run,104.3,0,-2.4,0,0,38607,52.3,56352,frozen RTL with -nofsm; insertion mean 279 max 311 ps and port skew 47.1 ps (placement estimate) or 298 / 66.1 ps (routed SPEF); 3717 + 475 hold buffers; detailed route clean in 5 passes; sign-off: setup +104.3 ps; open: IR 4.50% at the heap register files; hold -2.4 ps FF (1 endpoint); clock slew 127 ps at TT on macro-loaded leaves; 44 data slews; scan_out[7] unbuffered
base-11-eco,2026-12-21,commit 1a42072,ECO detailed route (stopped after its first pass),not timed,not timed,not timed,0,11679 after first pass,38607,not measured,not measured,flow/eco.tcl on base-11: scan_out[7] buffer; 9 macro clock buffers; 34 slew and 72 hold buffers; first try stopped on DRT-1231 at a neighbour pin; second rerouted 9736 nets and was stopped after its first pass
base-12,2026-12-21,RTL f3f7bce; flow of this commit,6 final and GDS; whole sign-off run,167.3,0,4.4,0,0,38607,52.6,57625,grid with M7 over the register-file column (IR 1.96% / 1.50%); own macro clock buffers (clock slew 52.1 ps); port registers on centre taps (routed insertion 285.1 ps and port skew 35.8 ps); SLEW_MARGIN 15 and hold margin 15 ps after global route (2817 + 2471 hold buffers); scan_out buffered; sign-off: all pass but electrical (60 SE pins of one scan-enable net at 502 ps)
base-12-eco,2026-12-21,commit 1924a3a,ECO detailed route (stopped twice),not timed,not timed,not timed,0,442 then 338 then 3717 at 40% of the third pass,38607,not measured,not measured,flow/eco.tcl on base-12 with unchanged cells locked: 11 slew buffers on 6 nets and 17 nets rerouted; no hold repair needed; stopped in its third pass and again after its first; not signed off
multihost-1,2026-12-21,patches of commit 1924a3a on RTL f3f7bce; flow of commit 1774ecb,6 final and GDS; whole sign-off run,91.6,0,-1.3,0,0,38607,55.2,64639,multi-host revision in the base outline and pins: 59243 cells at synthesis and 53458 by sign-off count; 2872 + 2561 hold buffers; DRT clean in 7 passes; frozen pins and outline pass against base-12; IR 1.96% / 1.50%; open: hold -1.3 ps (one scan hop); clock slew 84.4 ps on 11 heap stage-5 pins and insertion 341.7 ps; 50 SE slews; crossings (alias now listed); mutants 25/30 before two new checks
base-13,2026-12-21,RTL f3f7bce; flow d65917e,6 final and GDS; whole sign-off run,157.1,0,5.0,0,0,38607,52.7,57670,scan enable rebuilt by location (10149 loads in 577 clusters; worst SE slew 63 ps estimated); 24 clock buffers moved to their loads' side of a macro and 18 added; 2699 + 2232 hold buffers; GRT no overflow; DRT clean in 7 passes (68 min); sign-off: every check passes once the electrical row left pending; release run not completed before the machine was replaced
base-14,2026-12-21,RTL f3f7bce; flow d65917e,6 final and GDS; whole sign-off run,157.1,0,5.0,0,0,38607,52.7,57670,base-13's inputs rebuilt from an empty build folder on a new machine by make gds and make signoff-one; same hold buffers (2699 + 2232); GRT 14.62% no overflow; DRT clean in 7 passes (118 min on this machine); own scripts pass; SIGNOFF PASS with all 20 recorded figures equal to base-13's
multihost-2,2026-12-21,patches of commit 1924a3a on RTL f3f7bce; flow d65917e,6 final and GDS; whole sign-off run and release run,50.7,0,7.8,0,0,38607,55.4,64947,revision from an empty build folder beside base-14: scan enable by location (11064 loads); 24 clock buffers moved and 20 added; 2892 + 2355 hold buffers; GRT 16.47% no overflow; DRT clean in 7 passes (159 min); all sign-off checks pass (make signoff-one failed only on three stale pending rows); frozen pins and outline pass against base-14; clock slew 26.5 ps; worst data slew 319.9 ps; own insertion 309.3 ps on 91 heap registers misses 300 ps
multihost-3,2026-12-22,patches of commit d2d1c3b on RTL f3f7bce; flow 93adc7e,6 final and GDS; whole sign-off run,66.8,0,6.5,0,0,38607,55.8,66407,revision settings: 345 flop outputs buffered; chains walked tap by tap with 237 lockup latches; sinks and gates kept on their side of wall macros (12 gates copied); 3883 + 2328 hold buffers; GRT 16.76% no overflow; DRT clean in 7 passes (151 min; 27.2 GB); sign-off fails electrical only (335.8 ps on one latched hop; scan_in[7] unbuffered); own insertion 304.1 ps misses 300 ps; port skew 35.1 ps; worst scan hop hold +11.4 ps FF
multihost-3-eco,2026-12-22,commit 8b40a9b,ECO detailed route (stopped in its first pass),not timed,not timed,not timed,0,3872 at half of the first pass,38607,not measured,not measured,flow/eco.tcl on multihost-3: scan_in[7] port buffer; 3 slew buffers and 1 resize; 1 hold buffer; 11 nets unrouted; first start killed by the memory limit beside two sign-off runs; second start lost a pin access (DRT-1231) then rerouted widely and was stopped 13 min into the retry
base-15,2026-12-22,RTL f3f7bce; flow ce131e3,6 final and GDS; whole sign-off run,157.1,0,5.0,0,0,38607,52.7,57670,base rebuilt by make signoff from an empty build folder beside multihost-4; same hold buffers (2699 + 2232) and GRT 14.62% as base-14; DRT clean (43 min; 24.9 GB); own scripts pass; SIGNOFF PASS with all 20 recorded figures equal
multihost-4,2026-12-22,patches of commit d2d1c3b on RTL f3f7bce; flow ce131e3,6 final and GDS; whole sign-off run,93.3,0,7.7,0,0,38607,55.5,64824,make signoff from an empty build folder (2 h 50 min; peak 28.2 GB); 2 tree delay buffers trimmed; macro clocks from the busiest write-gate copy; 147 x3 lockups; 9 scan inputs buffered; 2389 + 2236 hold buffers; GRT 16.72%; DRT clean in 5 passes (56 min; 27.6 GB); own insertion 265.9 ps and port skew 24.9 ps; worst data pin 294.1 ps; scan hop +10.8 ps FF; sign-off failed only on a stale electrical pending row (removed)
base-16,2026-12-22,commit 7c47460 (flow ce131e3),6 final and GDS; whole sign-off run (cut off),157.1,0,5.0,0,0,38607,52.7,57670,make signoff from an empty build folder on a slower machine; cut off by the machine's shutdown after the base's part: DRT clean (1 h 35 min; 25.5 GB); 6_final.odb the same file as base-14; SIGNOFF PASS 29 passed
multihost-5,2026-12-22,patches of commit d2d1c3b on RTL f3f7bce; flow ce131e3 (commit 7c47460),6 final (cut off during sign-off),not read,not read,not read,0,0,38607,not read,not read,revision of the same cut-off run: DRT clean in 5 passes (2 h 12 min; 26.8 GB); own scripts repeat multihost-4 (insertion 265.9 ps; scan hop +10.8 ps FF; 237 lockups); sign-off verdict and wall time not read before the build folder was lost; its views (6_final.odb cb7dd9cf4a03) were built and read back before the folder was lost
base-17,2026-12-23,RTL f3f7bce; flow ce353e5 (as ce131e3),6 final and GDS; whole sign-off run,157.1,0,5.0,0,0,38607,52.7,57670,make signoff from an empty build folder (2 h 40 min 40 s for both revisions; peak 27.8 GB); 6_final.odb the same file as base-14 and base-15; DRT clean (45 min; 24.6 GB); own scripts pass; SIGNOFF PASS 29 passed; views with the early copy and the resets' bound: views-check fails only at scan input setup (scan_in[7] +14.0 ps slow)
multihost-6,2026-12-23,patches of commit d2d1c3b on RTL f3f7bce; flow ce353e5 (as ce131e3),6 final and GDS; whole sign-off run,93.3,0,7.7,0,0,38607,55.5,64824,revision of the same make signoff (exit 0); every figure equals multihost-4; 6_final.odb 113bec9d6aef; DRT clean in 5 passes (47 min; 27.1 GB); own scripts pass; SIGNOFF PASS 30 passed; views with the early copy and the resets' bound: VIEWS CHECK PASS
base-18,2026-12-23,RTL 25ac87f (ring reset asserted at once); flow ce353e5,6 final and GDS; whole sign-off run,81.1,0,1.7,0,0,38607,52.8,57554,make signoff SIGNOFF_ARGS=--record from an empty build folder on a new machine; DRT clean (49 min; 25.7 GB); SIGNOFF PASS 28 passed; own scripts: insertion 322.3 ps over 300 and heap level-write reserve 83.8 ps under 100 fail; scan hop +1.7 ps; 6_final.odb 3ab64bf2834a
multihost-7,2026-12-23,patches of commit 25ac87f; flow ce353e5,6 final and GDS; whole sign-off run,69.2,0,8.7,0,0,38607,55.6,65187,revision of the same make signoff (exit 1); DRT clean in 7 passes (73 min; 27.7 GB); SIGNOFF FAIL on electrical (_062791_/B 331.6 ps); four-state fails on the netlist (scan_out[3]: chain 3 ends on u_migrate.probe[27]; no reset); insertion 278.3 ps; scan hop +12.5 ps (257 lockups); 6_final.odb 99856f195b08
multihost-7-eco,2026-12-23,commit e0eb7be (flow/eco_vt.tcl) on multihost-7,ECO flavour swap; final report and GDS,69.2,0,7.5,0,0,38607,55.6,65187,place7633 BUFx3 L -> SL: 331.6 -> 316.9 ps; no cell moved and no wire changed; 6_final.odb 37e80624be09; sign-off as in runs/multihost_7.rst
base-19,2026-12-23,RTL 25ac87f; flow/base.mk (KW_COLUMN_TAPS and KW_TRIM_PADDING),6 final and GDS; sign-off run,116.3,0,5.9,0,0,38607,52.8,57295,variant base19 from synthesis beside base-18's sign-off; DRT clean in 7 passes (60 min; 25.6 GB); insertion 256.5 ps; reserve groups 218.1/281.0/395.5/150.9 ps; every own script passes; SIGNOFF FAIL 27 passed: electrical (scan_in[7] with no port buffer)
base-19-eco,2026-12-23,commit e0eb7be (flow/eco.tcl) on base-19,ECO detailed route (stopped in its first pass),not timed,not timed,not timed,0,3686 at half of the first pass,38607,not measured,not measured,flow/eco.tcl gave scan_in[7] a port buffer with 1 slew and 1 hold buffer (3 cells changed; 5 nets routed again); DRT-1231 on g_lc_bank[0].u_lc_bank.compare_set[2] and a restart; stopped to land the session
base-20,2026-12-24,RTL 25ac87f; flow 2af28ae (chain ends by reset trace; flow/base.mk with scan-input buffers; slew repair on 1.2x M2-M4 resistance; input port buffers at their pins),6 final and GDS; whole sign-off run,82.0,0,5.5,0,0,38607,52.9,57826,make signoff SIGNOFF_ARGS=--record (3 h 2 min with multihost-8; exit 0); DRT clean (52 min; 26.6 GB); SIGNOFF PASS 28 passed; --release PASS 29 passed; every own script passes: insertion 257.2 ps; level write 115.7 ps; worst data pin 286.9 ps; scan hop +5.5 ps; views check pass (scan_in[7] +4.7 ps); 6_final.odb f6dcea7c2c8f
multihost-8,2026-12-24,patches of commit 25ac87f; flow 2af28ae,6 final and GDS; whole sign-off run,52.1,0,6.8,0,0,38607,55.6,65328,revision of the same make signoff; DRT clean (63 min 33 s; 28.0 GB); SIGNOFF PASS 29 passed on the routed database with no ECO; four-state passes (both orders); worst data pin 286.9 ps; insertion 276.8 ps; scan hop +12.6 ps (293 lockups); 6_final.odb 26514d9c40fc
