run,rtl,cells,outline_um,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,slvt_pct,record
r01,before ce31282,,,synthesis failed,,,,,,,,r01_clock_gate_flavour.rst
r02,before ce31282 (clock gate renamed to LVT),120086,328.212 x 328.32,placed,-51.1,-17596.1,-11.6,not run,not run,,13.7,r02_repair_pricing.rst
r03,before ce31282 (clock gate renamed to LVT),120086,328.212 x 328.32,placed,4.2,0.0,-6.2,not run,not run,,27.3,r02_repair_pricing.rst
r04,before ce31282 (clock gate renamed to LVT),120086,328.212 x 328.32,placed,1.0,0.0,-0.1,not run,not run,,19.8,r02_repair_pricing.rst
r05,before ce31282,105342,339.984 x 311.58,placed,-3.6,-5.8,-3.1,not run,not run,,23.7,r05_outline.rst
r06,before ce31282,102374,339.984 x 315.63,placed,4.1,0.0,-0.1,not run,not run,,23.8,r05_outline.rst
r07,before ce31282,99950,339.984 x 315.63,placed,0.8,0.0,-15.1,not run,not run,,15.4,r05_outline.rst
r08,ce31282,100703,339.984 x 315.63,placed,14.9,0.0,-14.7,0,not run,63512,16.1,r05_outline.rst
r09,ce31282,100703,339.984 x 315.63,placed,16.4,0.0,-14.7,0,not run,63514,16.3,r05_outline.rst
r10,ce31282,100703,339.984 x 315.63,placed (netlist proved equal to the RTL),19.5,0.0,-9.5,not run,not run,63492,17.6,r10_equivalence.rst
r11,ce31282,100703,339.984 x 315.63,routed,17.2,0.0,1.3,0,8206,65238,10.6,r11_clock_tree_and_route.rst
r12,ce31282,100703,339.984 x 315.63,final (filled; GDS),17.2,0.0,1.3,0,0,65238,10.6,r11_clock_tree_and_route.rst
r13,ce31282,100703,339.984 x 315.63,final (clean checkout through CI; GDS),17.2,0.0,1.3,0,0,65238,10.6,r13_clean_checkout.rst
r14,ce31282,100703,339.984 x 315.63,sign-off run on r13 (stopped before ir and clocks),22.7,0.0,3.4,0,231 (deck),65238,10.6,r14_first_signoff.rst
r15,2943005,100276,339.984 x 315.63,final (ECO buffer; GDS; views),20.5,0.0,2.4,0,0,65389,15.2,r15_reset_bypass.rst
r16,2943005,100276,339.984 x 315.63,sign-off run on r15 (whole; FAIL: crossings entry; ir),16.9,0.0,3.2,0,0 (deck),65389,15.2,r16_full_signoff.rst
r17,2943005,100276,339.984 x 315.63,sign-off run on r15 (whole; FAIL: ir only),16.9,0.0,3.2,0,0 (deck),65389,15.2,r16_full_signoff.rst
r18,2943005,100276,339.984 x 315.63,final (first dense grid: M9 1.8 um every 5.6 um; not kept),-0.0,-0.0,2.6,0,26366,,,r18_grid_wide_m9.rst
r19,2943005,100276,339.984 x 315.63,final (second dense grid: M9 1.7 um every 5.4 um; scan re-stitch; not kept),-2.1,-3.4,-1.5,0,124,,,r19_grid_dense_stacks.rst
r20,2943005,100276,339.984 x 315.63,static drop analysis of each grid on r15's layout (no flow run),,,,,,,,r20_grid_drop_analysis.rst
r21,2943005,100276,339.984 x 315.63,cts (scan re-stitch along the tree on r15's placed design),-6.0,,5.1,,,,,r21_scan_restitch.rst
r22,2943005,100276,339.984 x 315.63,sign-off from a clean checkout (stopped: drc M7.W.2 at the SRAM stacks),8.5,0.0,7.2,0,255 (deck),,14.5,r22_signoff_stack_width.rst
r23,2943005,100258,339.984 x 315.63,release build and make signoff from a clean checkout (FAIL: power tool; shift reset slack; record; open: ir),7.6,0.0,6.4,0,0 (deck),21791,13.3,r23_release_signoff.rst
r24,2943005,100258,339.984 x 315.63,signoff --only timing on r23 with the resets as shift inputs (partial),7.6,0.0,6.4,0,,21791,13.3,r24_shift_reset_timing.rst
r25,2943005,100258,339.984 x 315.63,signoff --only power on r23 tried again (still refuses macro_mw 0.0; tool row stays),,,,,,,,r25_power_tool_retry.rst
r26,2943005,100258,339.984 x 315.63,release 1.0: make signoff --record from a clean checkout at e4d3352 (OPEN: power tool row; ir row),7.6,0.0,6.4,0,0 (deck),21791,13.3,r26_release_signoff.rst
r27,2943005,100258,339.984 x 315.63,signoff --release on release 1.0 (stopped at 98 min by a memory guard; power and ir ERROR under the release bars),,,,,,,,r27_release_bars_stopped.rst
r28,2943005,100258,339.984 x 315.63,signoff --release on release 1.0 at e4d3352 alone (170 min; FAIL: power and ir under the release bars; record against r16 figures),7.6,0.0,6.4,,,21791,13.3,r28_release_bars.rst
r29,2943005,100258,339.984 x 315.63,signoff --only power and ir on the release layout with the corrected limits (power 193.68 mW; drop 4.25% VDD and 4.27% VSS at the corner SRAMs),,,,,,21791,13.3,r29_release_power_ir.rst
r30,2943005,100258,339.984 x 315.63,signoff --only power ir drc grid routing on the joined macro edges at the VDD bump offset (29.6; 10.0) (drop 1.82% VDD and 1.83% VSS; stale ir pending row),,,,,0 (deck),21791,13.3,r30_feed_offset.rst
r31,2943005,100258,339.984 x 315.63,release 1.1: make signoff --record from a clean checkout at 32bfe0d alone (139 min; SIGNOFF PASS; drop 1.82% VDD and 1.83% VSS; power 193.68 mW),7.6,0.0,6.4,0,0 (deck),21791,13.3,r31_release_signoff.rst
r32,2943005,100258,339.984 x 315.63,signoff --release on release 1.1 at 1bd6132 from a clean checkout alone (flow 10 min + 104 min; SIGNOFF PASS 29 passed; record 18 of 18 against r31),7.6,0.0,6.4,0,0 (deck),21791,13.3,r32_release_bars.rst
r33,"76b3734 (mended, status taken at park end)",102425,339.984 x 315.63,routed; signoff --only timing passed (first record start at 88243c0 stopped on the lock),6.9,0.0,7.2,0,0 (router),,,r33_mended_rtl_trial.rst
r34,ac110df (mended),101196,339.984 x 315.63,"make signoff --record from a clean checkout, stopped after ir failed (2.13% VDD, 2.07% VSS at the A1-B1 channel foot); flow figures",8.5,0.0,7.4,0,"0 (router), drc passed",,13.4,r34_record_drop_over.rst
r35,8c17283 (mended),101178,339.984 x 315.63,"make signoff --record from a clean checkout, stopped after its shift timing showed rst_n to the reset synchronizer missing hold (-26.7 ps SS, -14.1 ps FF); flow figures",8.6,0.0,7.1,0,0 (router),,15.8,r35_record_reset_hold.rst
r36,3a014eb (mended),101178,339.984 x 315.63,current layout: make signoff --record from a clean checkout (7 + 92 min; SIGNOFF PASS 28 passed; drop 1.79% VDD and 1.45% VSS; power 192.11 mW),10.3,0.0,6.8,0,0 (deck),22241,15.8,r36_record.rst
r37,85cf8da (mended),,339.984 x 315.63,"make signoff --record from a clean checkout, stopped in its timing analysis when the parity-pass window was found; flow figures",10.1,0.0,7.3,0,0 (router),,,r37_record_behind_level.rst
r38,250e017 (mended),102222,339.984 x 315.63,"make signoff --record from a clean checkout (7 + 97 min); SIGNOFF FAIL on clocks: port_skew/func/SS/clk 37.5 ps at the last flop of scan chain 12",9.8,0.0,6.8,0,0 (deck),21872,,r38_record_port_skew.rst
r39,cfbd934 (mended),102222,339.984 x 315.63,make signoff --record from a clean checkout (7 + 85 min; SIGNOFF PASS 28 passed; port skew 27.8 ps; drop 1.70% VDD and 1.63% VSS; power 191.36 mW),9.8,0.0,6.8,0,0 (deck),21872,13.3,r39_record.rst
r40,2e78395 (mended),101211,339.984 x 315.63,"make signoff --record from a clean checkout (3 + 110 min); SIGNOFF FAIL on clocks: port_skew/func/SS/clk 34.1 ps at the first flop of scan chain 2",30.6,0.0,5.6,0,0 (deck),21933,17.6,r40_record_scan_in_skew.rst
r41,b74148d (mended),101211,339.984 x 315.63,current layout: make signoff --record from a clean checkout (7 + 109 min; SIGNOFF PASS 28 passed; port skew 26.4 ps; drop 1.76% VDD and 1.63% VSS; power 193.01 mW),29.9,0.0,5.6,0,0 (deck),21934,17.6,r41_record.rst
