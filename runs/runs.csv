run,revision,netlist,stage,constraints,setup_wns_ns,setup_tns_ns,hold_ns,overflow_tracks,over_adjusted_tracks,drc,cell_area_um2,record
r01,kittery_doa,lanes 3 (122646 cells),global route,flow,-1.610,,-0.011,0,18221,not routed,,r01_first_synthesis.rst
r02,kittery_doa,lanes 3 (122646 cells),global route,flow,-0.748,-139.600,0.049,0,15078,not routed,1876253,r02_unit_regions.rst
r02,kittery_doa_r2,lanes 3 (122646 cells),global route,flow,-2.156,,0.078,0,26855,not routed,1816610,r02_unit_regions.rst
r03,kittery_doa,lanes 1 (87877 cells),global route,flow,-0.874,,0.079,0,21876,not routed,1390724,r02_unit_regions.rst
r03,kittery_doa_r2,lanes 1 (87877 cells),global route,flow,-1.923,,0.078,0,,not routed,1397115,r02_unit_regions.rst
r04,kittery_doa,lanes 1 (87877 cells),global route,flow,-1.318,-275.204,0.077,0,26018,not routed,1427011,r07_synthesis_effort.rst
r04,kittery_doa_r2,lanes 1 (87877 cells),global route,flow,-4.876,-488.354,0.080,0,36998,not routed,1419480,r07_synthesis_effort.rst
r05,kittery_doa,lanes 1 high effort (88040 cells),detailed placement,func,0.171,0.000,0.075,,,not routed,1440107,r04_placed_design.rst
r05,kittery_doa_r2,lanes 1 high effort (88040 cells),detailed placement,func,0.072,0.000,0.155,,,not routed,1403396,r04_placed_design.rst
r05,kittery_doa,lanes 1 high effort (88040 cells),global route,flow,-1.158,-34.953,0.077,0,17323,not routed,1440107,r04_placed_design.rst
r05,kittery_doa_r2,lanes 1 high effort (88040 cells),global route,flow,-2.065,-205.440,0.149,0,37511,not routed,1403396,r04_placed_design.rst
r05,kittery_doa,lanes 1 high effort (88040 cells),clock tree,flow,-3.741,-7.481,0.061,,,not routed,,r04_placed_design.rst
r05,kittery_doa_r2,lanes 1 high effort (88040 cells),clock tree,flow,-4.314,-8.627,0.058,,,not routed,,r04_placed_design.rst
r08,kittery_doa,lanes 1 high effort (87025 cells),clock tree,flow,0.030,0.000,0.059,,,not routed,,r08_clock_tree.rst
r09,kittery_doa,lanes 1 high effort (87025 cells),global route,flow,-0.758,-227.330,0.019,0,23463,not routed,,r09_first_route.rst
r09,kittery_doa,lanes 1 high effort (87025 cells),detailed route,flow,-0.603,-272.030,0.060,,,0,,r09_first_route.rst
r09,kittery_doa,lanes 1 high effort (87025 cells),routed ECO,flow,-0.466,-154.500,0.060,,,0,1595358,r09_first_route.rst
r09,kittery_doa_r2,lanes 1 high effort (87025 cells),clock tree,flow,-0.477,-34.540,0.057,,,not routed,,r09_first_route.rst
r09,kittery_doa_r2,lanes 1 high effort (87025 cells),global route,flow,-3.021,-2258.970,0.045,0,45102,not routed,,r09_first_route.rst
r09,kittery_doa,lanes 1 high effort (87025 cells),sign-off,func and shift,-0.576,-90.790,0.085,,,0 (router; deck not finished),1548396,r09_first_route.rst
r10,kittery_doa,lanes 1 high effort (87025 cells),sign-off drc only,,,,,,,53 (npc.2),,r10_drc_deck.rst
r11,kittery_doa,new RTL density 0.55 (83431 cells),sign-off slack only,func and shift,-0.744,-234.2,0.092,,,,,r11_closure.rst
r11,kittery_doa,margin density 0.60 (87302 cells),sign-off slack only,func and shift,-0.226,-2.975,0.104,,,,,r11_closure.rst
r11,kittery_doa,margin density 0.60 high effort (87302 cells),sign-off slack only,func and shift,0.137,0.000,0.107,,,,,r11_closure.rst
r12,kittery_doa,margin density 0.60 high effort (87302 cells) loop chains and2_1 shift ECO,sign-off,func and shift,0.041,0.000,0.111,,,0,1479490,r12_limits_and_npc.rst
r12,kittery_doa_r2,margin density 0.60 high effort (87302 cells) loop chains and2_1,global route,flow,-1.359,-233.175,0.103,0,,not routed,,r12_limits_and_npc.rst
r13,kittery_doa_r2,density 0.70 (87302 cells),global route,flow,-0.557,,0.051,0,37100,not routed,,r13_clock_and_revision2.rst
r13,kittery_doa_r2,density 0.70 (87302 cells) functional ECO,routed ECO,flow,-0.406,-137.988,0.047,,,,,r13_clock_and_revision2.rst
r13,kittery_doa_r2,density 0.70 (87302 cells) shift-mode rounds as revision 1,sign-off slack only,func and shift,-1.451,,0.040,,,,,r13_clock_and_revision2.rst
r13,kittery_doa_r2,density 0.70 (87302 cells) no shift-mode rounds port buffers,sign-off slack only,func and shift,-0.464,-44.07,0.040,,,,,r13_clock_and_revision2.rst
r13,kittery_doa,density 0.60 (87302 cells) as r12,sign-off,func and shift,0.041,0.000,0.111,,,0,1479490,r13_clock_and_revision2.rst
r13,kittery_doa_r2,density 0.70 (87302 cells) no shift-mode rounds port buffers,sign-off,func and shift,-0.464,-44.07,0.040,,,0,1509300,r13_clock_and_revision2.rst
r14,kittery_doa_r2,density 0.70 (87302 cells) skew passes trial 2,sign-off slack only,func and shift,-0.322,,0.019,,,,,r14_revision2_eco.rst
r14,kittery_doa_r2,density 0.70 (87302 cells) skew passes trial 6,sign-off slack only,func and shift,-0.3085,-5.982,0.019,,,,,r14_revision2_eco.rst
r14,kittery_doa_r2,density 0.70 (87302 cells) skew passes trial 7,sign-off slack only,func and shift,-0.305,-5.738,0.019,,,,,r14_revision2_eco.rst
r14,kittery_doa_r2,density 0.70 (87302 cells) skew passes trial 11 (adopted),sign-off slack only,func and shift,-0.305,-5.749,0.019,,,,,r14_revision2_eco.rst
r14,kittery_doa_r2,density 0.70 (87302 cells) skew passes trial 12,sign-off slack only,func and shift,-0.341,-4.148,0.020,,,,,r14_revision2_eco.rst
r14,kittery_doa_r2,density 0.70 (87302 cells) skew passes trial 14,sign-off slack only,func and shift,-0.344,-8.323,-0.003,,,,,r14_revision2_eco.rst
r14,kittery_doa,density 0.60 (87302 cells) as r12,sign-off release,func and shift,0.041,0.000,0.111,,,0,1479490,r14_revision2_eco.rst
r14,kittery_doa_r2,density 0.70 (87302 cells) skew passes trial 11,sign-off release,func and shift,-0.305,-5.749,0.019,,,0,1512569,r14_revision2_eco.rst
r14,kittery_doa_r2,density 0.70 (87302 cells) skew passes trial 15,sign-off slack only,func and shift,-0.331,-8.909,-0.0001,,,,,r14_revision2_eco.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) solver region 1500-3500,global route,flow,-1.550,-850.468,0.027,,,not routed,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) solver region 1100-3300,global route,flow,-3.654,-2564.940,0.004,,,not routed,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) lanes and rows region,global route,flow,-7.207,-7859.903,0.035,,,not routed,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.76 (87302 cells),global route,flow,-2.396,-815.627,-0.082,,,not routed,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.82 (87302 cells),global route,flow,-3.156,-1587.258,-0.039,,,not routed,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) last clock pass trial 17,sign-off slack only,func and shift,-0.2575,,0.026,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) last clock pass trial 18,sign-off slack only,func and shift,-0.0784,,0.026,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) last clock pass trial 20,sign-off slack only,func and shift,-0.042,-0.051,0.026,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) last clock pass trial 22,sign-off slack only,func and shift,-0.0455,-0.060,0.017,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) last clock pass trial 24,sign-off slack only,func and shift,-0.0453,-0.056,0.026,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) last clock pass trial 23 (adopted),sign-off slack only,func and shift,0.055,0.000,0.027,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa,density 0.60 (87302 cells) last clock pass (tB),sign-off slack only,func and shift,0.092,,0.111,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa,density 0.60 (87302 cells) useful skew and last clock pass (tA; adopted),sign-off slack only,func and shift,0.109,,0.078,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa,density 0.59 (87302 cells) present ECO (tC),sign-off slack only,func and shift,-0.253,-1.712,0.079,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa,density 0.59 (87302 cells) useful skew and last clock pass (tD),sign-off slack only,func and shift,0.048,,0.050,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa,density 0.61 (87302 cells) present ECO (tE),sign-off slack only,func and shift,-2.907,-390.3,0.110,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa,density 0.61 (87302 cells) useful skew and last clock pass (tF),sign-off slack only,func and shift,0.011,,0.059,,,,,r15_revision2_clock_pass.rst
r15,kittery_doa,density 0.60 (87302 cells) useful skew and last clock pass,sign-off release,func and shift,0.109,0.000,0.078,,,0,1480252,r15_revision2_clock_pass.rst
r15,kittery_doa_r2,density 0.70 (87302 cells) last clock pass trial 23,sign-off release,func and shift,0.055,0.000,0.027,,,0,1514251,r15_revision2_clock_pass.rst
r16,kittery_doa,spares s1 nearest ungated host (87292 cells),sign-off slack and electrical,func and shift,,,,,,,,r16_spares_and_extra.rst
r16,kittery_doa,spares s3 hosts with room reach 120 um (87292 cells),sign-off slack and electrical,func and shift,0.107,0.000,0.078,,,,,r16_spares_and_extra.rst
r16,kittery_doa,spares s4 released (87292 cells),sign-off release,func and shift,0.108,0.000,0.078,,,0,1485800,r16_spares_and_extra.rst
r16,kittery_doa_r2,spares s4 released (87292 cells),sign-off release,func and shift,0.054,0.000,0.026,,,0,1519211,r16_spares_and_extra.rst
r18,kittery_doa,patched copy t1 release 1.2 flow (87444 cells),sign-off slack and electrical,func and shift,-0.275,-2.373,0.016,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa,patched copy t3 long clock nets routed again (87444 cells),sign-off slack and electrical,func and shift,-0.016,-0.040,0.069,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa,patched copy t4 last repair stage (87444 cells),sign-off slack and electrical,func and shift,-0.017,-0.042,0.069,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa,patched copy t5 long nets held (87444 cells),sign-off slack and electrical,func and shift,-0.015,-0.037,0.069,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa,patched copy t6 named cells (87444 cells),sign-off slack and electrical,func and shift,0.038,0.000,0.068,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,patched copy t3 (87444 cells),routed ECO,flow,-0.182,-2.082,0.027,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa,patched copy t7 clock pins buffered in the last stage (87444 cells; adopted),sign-off slack electrical and clocks,func and shift,0.038,0.000,0.069,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa,patched copy t7 (87444 cells),sign-off release,func and shift,0.038,0.000,0.069,,,0,1478300,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,patched copy first flow (87444 cells),global route,flow,-0.438,,0.064,,53910,not routed,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial C placement aim 0.85 (87444 cells),global route,flow,-1.577,-876.196,0.044,,47000,not routed,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial E placement aim 0.92 (87444 cells),global route,flow,-2.005,,0.032,,50450,not routed,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial B global route slew margin 20 (87444 cells),global route,flow,-0.643,,0.073,,55822,not routed,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial B2 slew margin and detoured nets routed again (87444 cells),routed ECO,flow,-0.051,-0.077,0.031,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,adopted flow b04bfca (87444 cells),sign-off release (electrical fails),func and shift,0.123,,0.025,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial N 28 detoured nets routed again in the last stage (87444 cells),last stage (stopped),flow,,,,,,8 shorts left,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial N2 4 slow detoured nets held to 1.5 times their span (87444 cells),last stage (stopped),flow,,,,,,8 shorts left,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial N3 detoured nets held to twice their span plus 100 um and trunk driver copies in the last stage (87444 cells),last stage (not taken),flow,-0.211,-0.98,0.024,,,4 nets touching other metal,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial A trunk buffers 600 um apart and 40 um of room at u_cov_im's corner (87444 cells),global route,flow,-2.161,-207.132,0.027,,,not routed,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial B trunk buffers 600 um apart and 80 um of room (87444 cells),global route,flow,-1.257,-120.620,-0.045,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial C 40 um of room (87444 cells),global route,flow,-1.595,-493.497,-0.008,,,not routed,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial E trunk driver copies in the routed ECO (87444 cells),global route,flow,-0.643,-106.281,0.073,,,not routed,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial E (87444 cells),sign-off slack and electrical,func and shift,-0.034,-0.034,0.030,,,,,r18_solver_mend_and_scan_enable.rst
r18,kittery_doa_r2,trial F capture clock buffer and inv_16 by name in the last stage (87444 cells; adopted),sign-off release,func and shift,0.082,0.000,0.030,,,0,1529672,r18_solver_mend_and_scan_enable.rst
