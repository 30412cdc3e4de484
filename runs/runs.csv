run,date,commit,events,stage_reached,wns_func_ns,tns_func_ns,wns_shift_ns,wns_capture_ns,hold_ns,overflow,drc,cells,area_um2,note
r01,2026-12-20,,skeleton,floorplan,,,,,,,,,355256,column guard stopped the floorplan: channel 32.49 um
r02,2026-12-20,,skeleton,floorplan,,,,,,,,,,PDN-0179 with Metal5 straps in the core grid
r03,2026-12-20,4e2edc3,16,place,-4.86,-3558.42,-5.16,-4.86,-0.68,0,,37671,665431,first placement of the full RTL
r04,2026-12-20,4e2edc3,16,place,-1.20,-1.20,-5.16,-1.20,-0.68,0,,37538,665431,timing-driven placement and shared ties
r05,2026-12-20,36e83c2,12,place,1.19,0,-5.08,0.09,-0.68,0,,35246,636152,EVENTS 12
r07,2026-12-20,3aa5f56,12,place,1.09,0,2.18,1.09,-0.68,0,,35262,652576,RTL fixes and up_clk test branch ahead of core_ao; clean-checkout make test
r08,2026-12-20,1534f96 netlist,12,finish (GDS),-0.31,,,-0.31,-0.15,0,0,,,first routed layout on the netlist before the r07 RTL fixes; sign-off timing in a scratch configuration
r09,2026-12-20,f3822be,12,place,1.07,0,2.18,1.07,,0,,,,scan chains stitched at placement; clean copy passes ci-flow and the early run
r10,2026-12-20,ded8247,12,signoff run (GDS),0.425,0,1.478,0.581,0.004,0,13,41977,855341,first full sign-off run; timing met in every mode; crossings unlisted; electrical and clock slew misses; fill density
r11,2026-12-20,a3a6118 RTL / bcac276 tree,12,signoff run (GDS),0.581,0,1.558,-0.294,-0.012,0,14,41615,789683,frozen RTL; enable gates copied to clusters and smaller clock buffers: insertion 3.207 / 3.379 ns from the pad; IR 0.20%; idle power 26.4%
r12,2026-12-20,e06f155,12,signoff run (GDS),0.562,0,1.578,0.880,-0.102,0,67041,41550,788780,last ECO stage (electrical and clock-edge misses mostly gone; capture recovery met) but hold misses after it; rx root in the channel worse (3.735 ns); idle 26.5%
r13,2026-12-20,49f1cab,12,ECO round 4 (stopped),,,,,-0.25,0,,,,flow with post-stage hold rounds on the frozen RTL; stopped when the RTL changed (r14)
r14,2026-12-20,9fb10fd,12,signoff run (GDS),-0.412,,1.480,-0.412,0.009,0,14,41220,783988,second idle-power design; idle 10.8%; hold met; die 2470 um over the goal; enable-gate setup at a buf_1 repair buffer
r15,2026-12-20,2a38c47 / 4ee9b51,12,signoff run (GDS),0.455,0,1.246,0.455,0.014,0,0,41087,783077,electrical and clock fixes and own metal fill: slack and drc pass; 2 SRAM address slews; 13 clock slews; die 2470 um; rx skew 0.722
r16,2026-12-21,aa62545 / 7730a36,12,signoff run (GDS),0.239,0,0.069,0.069,-0.038,0,0,41040,783371,"die at the goal; own checks all pass (idle 11.3%, rx skew 0.683); hold at an SPI port in test modes; 1 SRAM pin slew; 13 clock slews"
r18,2026-12-21,aa62545 / 37e39ea,12,signoff run (GDS),0.250,0,-0.053,-0.053,0.029,0,0,41043,783540,r16 taken on from its ECO rounds with the reworked last ECO stage: hold and electrical met; spi_miso output in test modes -0.053; 6 clock slews
r19,2026-12-21,aa62545 / 6475c47,12,signoff run (GDS),0.258,0,0.660,0.258,0.014,0,0,41050,783912,r16's ECO database through the last ECO stage with one sck delay cell and far-leaf buffers past dummy loads (first pass at 8691ea2: one 660 um net 2.535 ns slew); margin 25%: every check passes but record; clock slew 147 ps
r20,2026-12-21,6475c47,12,make signoff from an empty build folder,0.258,0,0.660,0.258,0.014,0,0,41050,783912,"SIGNOFF OPEN with only the routing top_layer tool row; every own check passes (idle 11.3%, clock slew 147 ps)"
r21,2026-12-21,1fa99e2,12,release 1.0: make signoff from an empty build folder,0.258,0,0.660,0.258,0.014,0,0,41050,783912,same stage keys and DEF as r20; SIGNOFF OPEN with only the routing top_layer tool row; every own check incl. controllers and reset check in the run
r22,2026-12-21,a18ee2c,12,release 1.1: make signoff from an empty build folder (release 1.0 rebuilt and ECO 1),0.691,0,0.659,0.309,0.014,0,0,41216,785788,release 1.0 the same as r21 at every stage digest; ECO 1 added 166 cells (none moved or removed); both levels SIGNOFF OPEN with only their top_layer tool rows; every own check passes on both; clock slew 147 ps
r23,2026-12-21,cf50fda / 9aa0968,12,clock stage (development builds),,,,,,,,,,release 1.1's clock power by branch and kind; clock-stage builds from one placed database took full-load power at the clock stage from 24.95 to 19.00 mW and idle from 2.94 to 2.17 mW
r24,2026-12-21,9aa0968,12,stopped in placement,,,,,,,,,,make signoff stopped when a development build read capture setup -0.184 ns at global route
r25,2026-12-21,7005464,12,make signoff from an empty build folder,0.699,0,0.450,0.450,0.003,0,0,40710,770425,SIGNOFF OPEN with only the routing top_layer tool row; 19.29 mW of standard-cell power against the 20.0 mW goal; own clock check failed (rx_clk skew 0.762 ns); hold +0.0033 ns under the +0.014 ns target; r25b in another environment gave the same 34 stage digests
r26,2026-12-22,e3438a5,12,release 2.0: make signoff from an empty build folder,0.654,0,0.518,0.518,0.014,0,0,40274,762565,SIGNOFF OPEN with only the routing top_layer tool row; 18.77 mW at full load (sign-off 18.76 against the 20.0 mW goal) and idle 12.2%; clock pin 105.9 ps; every own check passes
r27,2026-12-22,aafebba,12,make signoff from an empty build folder,0.654,0,0.474,0.474,0.041,0,0,40368,764026,ECO hold margin 50 ps by hand after release 2.0; SIGNOFF OPEN with only the routing top_layer tool row; every own check passes; reference for the correlation and the first fill bound
r28,2026-12-22,0936187 / 389c708,12,make signoff (resumed at the clock stage),0.643,0,0.281,0.281,0.046,0,0,41408,779013,"spare groups, ECO rounds at sign-off's RC and the new views; SIGNOFF FAIL on clock slew (320 ps behind a far enable gate); view check failed at rst_n; fill bound broken at the 0.3 ns setup margin"
r29,2026-12-22,89a0f13,12,release 2.1: make signoff from an empty build folder,0.712,0,1.270,0.834,0.030,0,0,41420,778946,"SIGNOFF OPEN with only the routing top_layer tool row; 52 spare groups (farthest cell 197.2 um, 1.89%); 18.98 mW at full load, idle 12.3%; fill bound setup +0.546 ns; twin r29b gave the same 35 stage digests and GDS"
r30,2026-12-22,204f2eb / 4a1a084,12,release 2.1 rebuilt by make signoff from an empty build folder then make eco2 (release 2.2),0.712,0,1.270,0.834,0.030,0,0,41420,778946,"release 2.1 again with r29's 35 stage digests and GDS sha256, SIGNOFF OPEN with only the routing top_layer tool row; release 2.2 change stopped at its room gate before routing: lane 6 needs 0.347 ns against 0.339 ns (g48 has two ORs reachable among the held wires for lanes 0, 6 and 7)"
r31a,2026-12-22,71a027f,12,release 2.1 and 2.2 by make signoff from an empty build folder; stopped by hand in a second release 2.2 routing after both sign-offs,0.712,0,1.270,0.506,0.030,0,0,41420,778946,"twin of r31 in another path (lock not applicable there): release 2.1 with r29's 35 stage digests and GDS, SIGNOFF OPEN; release 2.2 SIGNOFF OPEN with only its top_layer tool row (frozen 19/19, 54 nets rerouted); found the eco2 own-checks sub-make removing the ECO route stamp (fixed in 1c26460)"
r31,2026-12-23,1c26460,12,release 2.1 and 2.2 by make signoff from an empty build folder,0.712,0,1.270,0.506,0.030,0,0,41420,778946,"release 2.2: training pattern from 24 spare cells in Metal1-Metal5 on release 2.1's database; both levels SIGNOFF OPEN with only their top_layer tool rows; frozen 19/19 (no cell added, removed, moved or resized; 54 nets rerouted), GDS equal outside Metal1-5 and Via1-4; fill bound +0.295 ns; 18.99 mW"
r32,2026-12-23,6f15e9b,12,clock tree at GRADE=160 (trial),-0.100,-0.199,1.061,-0.904,-0.116,,,40228,768732,"timing trial of the 160.32 MHz grade through the clock stage, one mode and corner a session: capture fails on five up_data inputs from the bit counter (-0.51 to -0.90 ns) and lane 5's SRAM read (-0.099 ns), func on lane 5's read and spi_miso; benches at the grade pass all twelve runs (latency 10 cycles); release 2.2's runs unchanged at 8.3167 ns"
r33,2026-12-23,db963d5,12,make signoff from an empty build folder (main; 120.24 MHz),0.567,0,1.331,0.724,0.032,0,0,41259,777026,"first full build with the training pattern in the tree (held on a chain, 7009 scan flops); SIGNOFF OPEN with only the routing top_layer tool row; fill bound failed (capture +0.120 ns: rst_n test-mode reset through weak fanout buffers loses 0.604 ns to the fill); view check stopped on the grade switch of clocks.tcl (mended in 590f3df, then 501 slacks within 13.0 ps); 18.78 mW, idle 12.2%"
r34,2026-12-23,6ed4a01,12,finish at GRADE=160 (fill guard round 1),,,,,,0,,,,"clock stage (trial G, 21c75f4): up_data registers +1.180 ns in capture, SRAM reads +0.340 to +0.406 ns, clk_core skew 0.618 ns; reset trees at the clock stage recovery +2.287/+2.308 ns, removal +0.867 ns; first full build at the grade with the trees reached the fill guard: fill bound at 160.32 MHz capture setup +0.3003 ns without fill, -0.0145 ns with it, 28 nets added; round 1 refill stopped on a net name (mended in the next commit); no sign-off run"
r35,2026-12-23,0181a07,12,global route (stopped: ODB-0373 in antenna repair on a reset tree net),,,,,,,,,,"first make signoff at the grade from an empty build folder; repair_antennas put a diode on the dont_touch net reset_core_4_844 (mended in 18b9ad2)"
r35a,2026-12-23,20fafec,12,finish (fill guard stopped in round 1),0.2878,,,0.2878,0.0046,0,0,,,"rebuilt from the floorplan with 18b9ad2 and 20fafec: 0 overflow, 0 DRC, 0 antenna; fill guard stopped on fast hold +0.0046 ns before fill (dropped_low[6] to read_gray[1]/SCD); grade 160 setup -0.1115 ns with fill, grade 120 +0.6202 ns; preview sign-off of kasos_efc_160 stopped on the reset tree's net names (mended in 0ca6a2e); build folder lost with the machine"
r35b,2026-12-23,0ca6a2e,12,make signoff from an empty build folder (SIGNOFF FAIL at both levels),0.2888,0,1.4049,0.2888,0.0552,0,0,,,"release candidate: fill guard 58 nets in two rounds (bound at 160.32 MHz +0.0263 ns with fill, 120.24 MHz +0.6510 ns); slack, clocks, DRC, LVS and electrical passed at both levels; every netlist check failed on hold_delay_0_18152, a delay cell and a net of two hold rounds with one name (mended in 4f71e1d); rx_clk insertion 3.310 ns from the pad above the plan's 3.3 ns"
r36,2026-12-23,5d2445f,12,make signoff from an empty build folder (SIGNOFF OPEN at both levels; own scan check failed),0.2888,0,1.4049,0.2888,0.0552,0,0,,,"release 3.0 run; twin r36b same digests and GDS; fill bound +0.0263/+0.6510 ns; 24.80/18.95 mW; rx_clk insertion 3.310 ns and scan chain 3 open"
r37,2026-12-24,0fe2df4,12,detailed routing (stopped),,,,,,,,,,"repair: stopped for the full false path from scan_en into the controllers' synchronizers in shift, which removed their bound (mended in 2915449)"
r38,2026-12-24,a7d3a82,12,finish (fill guard stopped in round 2; sign-off by hand),-0.0772,,1.3387,-0.0772,0.0555,0,,,,"repair of release 3.0; twin r38b same 36 digests and GDS; 160.32 MHz setup misses on lane 4's SRAM read (B_CLK behind two balancing cells); 120.24 MHz +0.4317 ns; rx_clk insertion 3.629 ns; scan check passes"
r39,2026-12-24,fd60ab5,12,make signoff from an empty build folder (SIGNOFF FAIL at both levels on stale pending rows only; views failed on scan_en),0.0698,0,1.5663,0.0698,0.0559,0,0,,,"repair of release 3.0 laid out again: core 1785.6 um, 52.43% at start; twin r39b same 37 digests and GDS; fill bound +0.0123/+0.4518 ns; 25.420/19.408 mW; rx_clk insertion 3.039 ns; started at b7403cd, continued at 1b4ae50 (electrical) and fd60ab5 (finish)"
r40,2026-12-25,b89e3ff,12,"make signoff (SIGNOFF FAIL at both levels: scan_clk port skew in shift 1.2092 ns; rtl at kasos_efc only, proved at kasos_efc_160 on the same netlist)",0.1488,0,1.4809,0.1488,0.0551,0,0,35491,,"repair with 16-bit owed counts and the mended rule order: core 1793.16 um, 52.57% at start; ECO round 6 crashed in setup repair (buffer removal), rounds 6 to 12 rerun from round 5 at b89e3ff; fill bound +0.0222/+0.5242 ns; 25.907/19.797 mW; rx_clk insertion 3.489 ns and clk_core skew 0.710 ns missed; views pass; scan passes with the corrected trace (7dadb82)"
r41,2026-12-25,1b77e1f,12,"make signoff (SIGNOFF FAIL at both levels on rtl with -j 5), then signoff run -j 8 at both levels (SIGNOFF OPEN at both: 28 passed, only top_layer open on its tool row)",0.0410,0,1.5315,0.0410,0.0555,0,0,35803,,"17-bit runs and the out-of-step flag; always-on lane registers beside their capture registers (173 cells), B_CLK buffers after routing, fill off every layer over output pad nets; 52.69% at start; fill bound +0.0182/+0.5681 ns; 25.807/19.681 mW; clk_core skew 0.645 ns, rx_clk insertion 2.947 ns; scan_clk port skew 1.197 ns; views pass"
r42,2026-12-26,a1e5703,12,"finish stage (stopped in the fill guard, with 160.32 MHz setup at -0.1005 ns; superseded by r43 for the Icarus fix)",-0.1005,,1.5506,-0.1005,0.0558,0,0,35974,,"lost-packet mend; setup repair of ECO rounds 6 to 8 stopped on RSZ-0074 each time; 160.32 MHz setup -0.1005 ns (-0.2531 ns with fill), 120.24 MHz +0.4260 ns"
r43,2026-12-26,f3de3f8,12,"make signoff (kasos_efc_160 SIGNOFF OPEN, 28 passed, only top_layer open on its tool row; kasos_efc SIGNOFF FAIL on rtl), then signoff run -j 8 of kasos_efc alone (SIGNOFF OPEN, 28 passed, only top_layer open)",0.0226,0,1.5346,0.0226,0.0560,0,0,36126,,"lost-packet mend with the Icarus fix (48655bc); ECO setup repair again without rebuffering after RSZ-0074 (371e284); setup in the electrical stage's slow round (d8d9ffd); split enable nets over fanout 8 (f3de3f8); 52.69% at start; fill bound +0.0088/+0.3519 ns; 24.821/18.958 mW; clk_core 3.106/0.620 ns, rx_clk 3.101/0.539 ns; scan_clk port skew 1.069 ns; views pass"
r44,2026-12-26,f76af97,12,"make signoff (SIGNOFF OPEN at both levels: 28 passed, only top_layer open on its tool row)",0.0226,0,1.5346,0.0226,0.0560,0,0,36126,,"TopMetal2 core rings 4.8 um wide and 3.4 um apart for the kit's rule TM2.bR (45f714f); own TopMetal2 check: 0 items on the final GDS (2 on r43's floorplan); timing, fill bound, clocks, power and views as r43; fill bound +0.0088/+0.3519 ns; 24.821/18.958 mW; scan_clk port skew 1.069 ns"
r45a,2026-12-27,9e933a6,12,"placement (stopped: lane 8's reader led setup behind the counted bits' clear in the cycle of the accept)",-1.2545,-56.0696,0.3126,-1.2545,-0.2406,,,,,"late list mend, first form; placement with ideal clocks; replaced by the registered clear (8d65ab5)"
r45,2026-12-27,a948dbf,12,"make signoff (SIGNOFF FAIL at both levels on clocks, kasos_efc also on the power goal; own checks fail utilization, clocks and power at 120.24 MHz)",0.0988,0,1.6003,0.0988,0.0553,0,0,36989,,"late list mend (9e933a6, 8d65ab5); 53.14% at start; rx_clk insertion 3.683 ns (lane 8's always-on gate fed over about 1,000 um); fill bound +0.0142/+0.5024 ns; 26.272/20.080 mW; sign-off: slew 161 ps at lane 8's busy_linger, scan_clk port skew 1.284 ns, cell power 20.069 mW at 120.24 MHz; rtl, gatesim, DRC, LVS pass; views pass"
r45b,2026-12-27,a948dbf,12,"clock stage (trial in a clone, stopped after the tree)",,,,,,,,,,"always-on span 100 um in place of 300 um: 251 cells moved, lane 8's gate still fed from rx_ao_tree_0_17 through wire21406, latest built rx_clk sink 3.851 ns; not kept"
r46,2026-12-27,5e1c455,12,"make signoff (SIGNOFF FAIL at both levels on electrical: two SRAM input slews; own utilization check fails)",0.0829,0,1.6348,0.0829,0.0558,0,0,36989,,"late list mend with the builder's wire repeaters removed at the clock stage (5e1c455); 53.14% at start; rx_clk 2.961/0.565 ns, clk_core 3.083/0.686 ns; fill bound +0.0065/+0.6969 ns; 26.041/19.857 mW; scan_clk port skew 1.194 ns; sign-off: slew 0.6125 ns at lane 5's A_ADDR[3] and 0.598 ns at lane 6's B_ADDR[0] against 0.5952 ns; rtl, gatesim, DRC, LVS, clocks, power pass; views pass"
r47,2026-12-27,9f063d1,12,"make signoff, self-tests stopped (SIGNOFF FAIL at both levels on clocks and electrical; own clock check fails on rx_clk insertion)",0.1066,0,1.5579,0.1066,0.0525,0,0,36989,,"core 1,795.56 um in a 15.2 um margin with 10.8 um rings: 52.96% at start; SRAM input stage after the hold rounds (four pins buffered, no SRAM slew miss at sign-off); rx_clk 3.565/0.596 ns (rx_ao top groups across the SRAM column), clk_core 3.060/0.647 ns; fill bound +0.0022/+0.7982 ns; 25.942/19.803 mW; sign-off: scan_clk port skew 1.3477 ns, fanout22812/X 317.2 fF against 300 fF in shift and capture; rtl, gatesim, DRC, LVS, IR, power, goals pass"
r48,2026-12-27,c174958,12,"make signoff (SIGNOFF OPEN at both levels: 28 passed, only top_layer open on its tool row)",0.1328,0,1.3291,0.1326,0.0540,0,0,36989,,"rx_ao tree split at the SRAM column, last electrical stage with load sizing, sg13g2_dlygate4sd3_1 on the sck mux's scan input (c174958); 52.96% at start; rx_clk 2.836/0.573 ns, clk_core 3.073/0.646 ns, lanes 0.123 ns; fill bound +0.0117/+0.5596 ns; 25.767/19.630 mW; scan_clk port skew 0.899 ns; three SRAM inputs buffered, no SRAM slew or load miss at sign-off; rtl, gatesim, DRC, LVS, IR, views pass"
