run,stage,rtl,depth,logic_cells,std_area_um2,core_um,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
r01,synthesis,rtl of 18:08,8,108047,14981,,,,,,,,r01_first_synthesis.rst
r02,detailed placement,rtl of 18:30,8,108047,14981,206.5 x 206.8,57.5,-423,-747899,14.7 (ideal clocks),,,r02_first_placement.rst
r03,detailed placement,ae2c996,6,,,206.5 x 206.8,54,-24.7,-162,12.8 (ideal clocks),,,r03_second_placement.rst
r04,sign-off (routed),e365361,6,110270,17081,206.5 x 206.8,57.3,-44.8 (func SS; transmit lanes -33.0),-620 (core_clk; transmit lanes -2334),-185 (shift SS; func FF -1.3),0,0,r04_clock_tree.rst
r05,global route,1c1204a,6,,,206.5 x 206.8,,-5.5 (flow estimate),,-20.1 (flow estimate; transmit lane),0,,r05_scan_by_domain.rst
r06,clock tree,caff517,6,,,206.5 x 206.8,,-74.8 (flow estimate),,8.1 (flow estimate),,,r06_toggle_lane_cell.rst
r07,sign-off (routed; ECO round r07_eco),caff517,6,110296,17079,206.5 x 206.8,57.3,-11.1 (transmit lanes SS; core paths +6.4),-410 (transmit lanes SS),-5.7 (transmit lanes SS; core +3.6 FF; shift +1.1 FF),0,0,r07_first_full_pass.rst
r08,clock tree (trial),caff517,6,,,204.984 x 202.5,,-14.1 (flow estimate),,9.2 (flow estimate),,,r08_transmit_trials.rst
r09,detailed route (ECO round stopped; no sign-off run),caff517,6,,17126,204.984 x 202.5,59.1,-35.1 (flow extraction before ECO; transmit lanes +0.7),,-0.7 (flow extraction before ECO; transmit lanes +3.4),0,0,r09_closure_run.rst
r10,sign-off (SIGNOFF FAIL: port_buffers; setup func SS),caff517,6,110296,17133,204.984 x 202.5,59.1,-41.3 (sign-off SS; TT +8.7; FF +12.6; transmit lanes +0.9),-223.8,+1.3 (shift FF; func FF +3.9),0,0,r10_reproducible_run.rst
r11-cts,clock tree (trial; lane output buffer),caff517,6,,,204.984 x 202.5,,+0.8 (transmit lanes SS; placement parasitics),,+0.4 (transmit lanes SS; placement parasitics),,,r11_release_run.rst
r11-tap,clock tree (trial; scan link buffers in free sites; not kept),caff517,6,,,204.984 x 202.5,,+0.9 (transmit lanes SS; placement parasitics),,-0.3 (transmit lanes SS; placement parasitics),,,r11_release_run.rst
r11,sign-off (SIGNOFF FAIL: output_setup func SS; two stale pending rows),caff517,6,110296,17127,204.984 x 202.5,59.1,-0.9 (transmit lanes SS; core +4.7),-1.6 (transmit lanes),+0.25 (transmit lanes SS; core func FF +3.3; shift FF +3.3),0,0,r11_release_run.rst
r11-link,clock tree (trial; scan link buffers in the lane row; kept),caff517,6,,,204.984 x 202.5,,+0.3 (transmit lanes SS; placement parasitics),,+1.9 (transmit lanes SS; placement parasitics),,,r11_release_run.rst
r12,sign-off (SIGNOFF FAIL: output_setup func SS),caff517,6,110296,17153,204.984 x 202.5,59.1,-0.73 (transmit lanes SS; core +5.3),-0.88 (transmit lanes),+1.4 (transmit lanes SS; core func FF +3.2; shift FF +3.2),0,0,r12_lane_gates.rst
r12-gates,global route (trial; gates in front of the lane flops in the lane row; kept),caff517,6,,,204.984 x 202.5,,+1.6 (transmit lanes SS; clock tree; placement parasitics),,+3.1 (transmit lanes SS; clock tree; placement parasitics),0,,r12_lane_gates.rst
r12-gates-route,detailed route (trial; gates in the lane row; 14 threads; before the ECO rounds),caff517,6,,,204.984 x 202.5,,+0.9 (transmit lanes SS; routed; flow's RC rules),,+2.8 (transmit lanes SS; routed),0,0,r12_lane_gates.rst
r13,sign-off (SIGNOFF FAIL: hold func and shift FF at two SRAM address pins),caff517,6,110296,17141,204.984 x 202.5,59.1,+0.61 (transmit lanes SS; core +5.4),0,-0.28 (SRAM address pins FF; transmit lanes SS +2.8),0,0,r13_hold_swaps.rst
r13-vt,"sign-off (SIGNOFF PASS; r13 to its first ECO round, swap round with hold swaps by hand)",caff517,6,110296,17141,204.984 x 202.5,59.1,+0.61 (transmit lanes SS; core +5.4),0,+2.8 (transmit lanes SS; core func FF +3.8; shift FF +3.8),0,0,r13_hold_swaps.rst
r14,release run (SIGNOFF PASS; make signoff from a clean checkout of 9e07edd; release 1.0),caff517,6,110296,17141,204.984 x 202.5,59.1,+0.61 (transmit lanes SS; core +5.4),0,+2.8 (transmit lanes SS; core func FF +3.8; shift FF +3.8),0,0,r14_release_run.rst
r15,detailed route and final report (release 1.0 rebuilt on this host; the router was killed once by the kernel and restarted; stopped before release 1.0's ECO rounds),caff517,6,110296,,204.984 x 202.5,,+0.6 (transmit lanes SS; routed; flow's RC rules),,+2.8 (transmit lanes SS; routed),0,0,r15_repeatability.rst
r15-eco1,ECO 1 repair (trial on r15's routed database before release 1.0's rounds; routing stopped in its second try),caff517 + eco/rtl.patch,6,,,204.984 x 202.5,,-31.0 (func; the start's own misses; setup repair left out),,+3.2 (func and shift; flow's estimate),,,r15_eco1_trial.rst
r16,release run of 1.1 (SIGNOFF PASS on mwd and mwd_eco1; make signoff from a clean checkout of 474fe14 in six parts; ECO 1 routed with 0 violations; per-lane report and pin order equal to release 1.0's),caff517 + eco/rtl.patch,6,110691,17182,204.984 x 202.5,59.2,+0.98 (transmit lanes SS; core +6.5),0,+2.8 (transmit lanes SS; core func FF +4.4; shift FF +4.4),0,0,r16_release_run.rst
r17,"release run of 1.2 (SIGNOFF FAIL on slew alone: 13 pins over 320 ps at SS, 30 at FF, worst 342.7 ps; make signoff from a clean checkout of a0533c7 in two parts; first ECO round routed on the third try after two DRT-1231)",a0533c7 (release 1.0 RTL + ECO 1 + five mends),6,111434,17364,204.984 x 202.5,59.6,+1.0 (setup; transmit lanes SS +1.0),0,+2.7 (hold),0,0,r17_release_run.rst
r18,release run of 1.2 (SIGNOFF PASS on mwd; r17's checkout and build folder continued at 132380f and 805b8b4: design-rule ECO round with 3 buffers on 6 nets routed at the first try and the swap round again; worst slew 265.9 ps at SS),a0533c7 (release 1.0 RTL + ECO 1 + five mends),6,111434,17365,204.984 x 202.5,59.6,+1.0 (setup; transmit lanes SS +1.0),0,+2.7 (hold),0,0,r18_release_run.rst
r19,"release run of 1.3 (SIGNOFF FAIL: slew at 10 pins, shift hold at FF -2.4 ps and -5.1 ps at tx_fwd1; own clock report failed, core_clk insertion up to 462.6 ps and skew 108.7 ps at SS; make signoff from a clean checkout of 8ccb919 in one part)",8ccb919 (release 1.2 RTL + credit-wait age rule),6,111164,17704,204.984 x 202.5,,+0.8 (transmit lanes SS),,-5.1 (shift FF at tx_fwd1; core -2.4),0,0,r19_release_run.rst
r20,"release run of 1.4 (stopped in the clock tree stage with the session that started it; build folder not recovered, no figures; global route, routing, ECO rounds and sign-off not run)",377afc7 (release 1.3 RTL + training and credit-wait mends),6,,,,,,,,,,r20_release_run.rst
r21,"release run of 1.5 (SIGNOFF PASS on mwd, 27 passed; make signoff from a clean checkout of 5f087a2 with an empty build folder, in one part; own scripts passed; core_clk 301.0 to 331.8 ps, skew 30.8 ps at SS)",5f087a2 (release 1.2 RTL + four link mends P-6 to P-9),6,111787,17377,204.984 x 202.5,59.7,+0.7 (setup; transmit lanes SS +0.7),0,+2.3 (hold),0,0,r21_release_run.rst
