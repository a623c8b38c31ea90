run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
eng-r1,2026-12-22,vdet_engine,final,0.444,0.000,0.026,0,0,,first routed layout; electrical failed on 30 ports without a buffer
eng-r2,2026-12-22,vdet_engine,final,0.489,0.000,0.058,0,0,,port buffers at the resize stage; slack and electrical pass
eng-r3,2026-12-22,vdet_engine,signoff,0.489,0.000,0.058,0,0,742530,whole sign-off: layout and decks pass; bench and sdc failed on configuration; record needs --record
eng-r4,2026-12-23,vdet_engine,signoff,0.489,0.000,0.108,0,0,748999,routed-layout repair to 0.1 ns hold (889 hold cells); whole sign-off with --record: 25 checks pass; design gatesim and mutants open outside the layout
vdet-r1,2026-12-22,vdet,8_dpl,0.722,0.000,-0.664,2.1% of die over 100%,,,partition's final views; spine 1357.44 um (28.4%); 1082 nets across the bank 1 line
vdet-r2,2026-12-22,vdet,8_dpl,0.016,0.000,-0.370,2.9% of die over 100%,,,fences for host and dispatcher and request FIFOs at 1357.44 um; worse congestion
vdet-r3,2026-12-22,vdet,8_dpl,-1.504,-1.504,-0.403,5.5% of die over 100%,,,spine 1150.08 um; vertical layers overflow
vdet-r4,2026-12-22,vdet,11_grt,0.647,0.000,0.100,817 nets on 577 tracks,,,AXI clock balanced to the core tree; global route stops at the channel between banks 0 and 1
vdet-r5,2026-12-22,vdet,12_drt,-0.225,0.000,-0.084,2.2% of die over 100%,14879,,channel relief; spine 1500 um (24.7%) routes globally but not in detail
vdet-r6,2026-12-23,vdet,final,0.210,0.000,0.092,0.7% of die over 100%,0,477904,banks back to back; spine 1350.24 um (28.6%); routed with 0 markers
vdet-r7,2026-12-23,vdet,signoff slack,0.077,0.000,0.010,0.6% of die over 100%,0,,sign-off timing and electrical pass after the pixel tree balance and the extraction spread in the routed repair
vdet-r8,2026-12-23,vdet,12_drt,-0.034,0.000,0.073,0.5% of die over 100%,30,,spine 1299.84 um (30.2%) leaves 30 markers after 1187 s; 1249.92 um stops at global route
vdet-r9,2026-12-23,vdet,final,-0.331,-0.331,0.085,0.5% of die over 100%,0,475736,halos stopped at the next bank for the CI placement check; setup repaired after limits; gap fence kept whole
vdet-r10,2026-12-23,vdet,signoff slack,-0.329,-0.329,-0.084,0.5% of die over 100%,0,475736,sign-off timing and electrical fail on one bank 1 read and three memory pins; shift hold at fast corner
vdet-s1,2026-12-23,vdet,signoff,-0.329,-0.329,-0.084,0.5% of die over 100%,0,475736,whole sign-off: 27 checks pass; slack and electrical open; levels waits on the partition
vdet-r11,2026-12-23,vdet,signoff slack,0.063,0.000,0.066,0.5% of die over 100%,0,,sign-off repairs after the routed repair: 41 shift-hold delay cells between clocks and buffers at three memory pins; sign-off timing and electrical pass
eng-s2,2026-12-23,vdet_engine,signoff,0.489,0.000,0.108,0,0,749000,whole sign-off open on mutants only; gate simulation passes with assertions held off until reset
vdet-s2,2026-12-23,vdet,signoff,0.063,0.000,0.066,0.5% of die over 100%,0,476390,whole sign-off open only on levels; flat timing 48 of 48
sta-r1,2026-12-23,vdet,16_eco_pins,0.046,,-0.056,,,,flow timing read one corner a session with the LEF via resistance; within 20 ps of sign-off on the worst register paths, port paths against another clock 0.12 ns low
vdet-a1,2026-12-23,vdet,11_grt,-1.593,,-0.585,13.7% of die over 100%,,,outline at 50%: pin groups toward a centred gap; old partition shape; spine 943.68 um
vdet-a2,2026-12-23,vdet,11_grt,-1.455,-11.907,-0.633,6.0% of die over 100%,,,outline at 50%: partition 2302.08 x 687.96 um; pins at 0.84 um; spine 1037.28 um; gap edge is the limit
vdet-a3,2026-12-23,vdet,11_grt,-0.574,-2.955,-0.526,7.3% of die over 100%,,,outline at 50%: packer and task words fenced in the gap; 1978 nets across the gap edge
vdet-r12,2026-12-23,vdet,final,0.083,0.000,0.096,0.5% of die over 100%,0,472639,lockup latches (2) and extraction with the LEF's vias; sign-off setup +0.115 hold +0.066 (shift fast); stage 16 idle
eng-r5,2026-12-23,vdet_engine,final,0.484,0.000,0.109,0,0,750312,rebuilt with extraction as sign-off does it; sign-off setup +0.488 hold +0.109
eng-s3,2026-12-23,vdet_engine,signoff,0.488,0.000,0.109,0,0,749797,whole sign-off at 10a88bf: SIGNOFF PASS (29 passed); mutants 26 of 30
vdet-s3,2026-12-23,vdet,signoff,0.115,0.000,0.042,0.5% of die over 100%,0,471310,whole sign-off at 9a04046: OPEN on the die-area goal only (29 passed); flat shift hold -0.060 on AXI outputs afterwards
vdet-r13,2026-12-23,vdet,final,0.083,0.000,0.096,0.5% of die over 100%,0,,shift-hold pads on output ports (42 delay cells); sign-off hold +0.066; flat timing 48 of 48
rel-1,2026-12-23,both,release,0.115,0.000,0.066,0.5% of die over 100%,0,471982,release 1.0 at 3bb8763 from a clean checkout: partition PASS (release PASS); top OPEN on the die-area goal (release FAIL on it)
vdet-b1,2026-12-23,vdet,final,0.401,0.000,0.033,0.4% of die over 100%,0,,bank pairs at the core edges and engine pins facing the middle region; partition 2302.08 x 687.96 um; spine 1046.88 um (49.2%); die 8075372 um2; strips closed without rows; no port fences
eng-s4,2026-12-23,vdet_engine,signoff,0.393,0.000,0.055,0,0,754480,whole sign-off at 0e0b04d: SIGNOFF PASS (30 passed); 4:1 shape with pins at the south end of the east edge
vdet-s4,2026-12-23,vdet,signoff,0.470,0.000,0.026,0.4% of die over 100%,0,462741,whole sign-off at 0e0b04d: FAIL on placement (check_placement stops on a vector range error; rows missing at the banks' heights) and record (release 1.0's figures); 29 passed; die-area goal met
vdet-s5,2026-12-23,vdet,signoff,0.427,0.000,0.058,0.4% of die over 100%,0,460304,whole sign-off with --record at the layout of 7088586: SIGNOFF PASS (30 passed); stub rows at every height after the power grid; memory-pin buffers and diodes in the pin stage
rel-2,2026-12-23,both,release,0.427,0.000,0.058,0.4% of die over 100%,0,460304,release 1.1 at 463c40d from a clean checkout: partition PASS (release PASS); top PASS (release PASS); final DEFs equal eng-s4 and vdet-s5
antenna-r1,2026-12-23,both,abstract,,,,,,,antenna values on every signal pin of both abstracts (partition 214 inputs and 85 outputs; top 97 and 126); top antenna check with them 0 nets in the router and OpenROAD and sign-off PASS; 14 nets (router) and 12 (OpenROAD) with the engine diodes removed
fill-r1,2026-12-23,both,gds,,,,,4096,,fill in both GDS; density passes at the top and fails TM2.c (0%) at the partition; top main rules 4096 off-grid pins inside the kit memories
handoff-r2,2026-12-23,both,views,,,,,,,Liberty views of both modes at three corners for both levels committed under views/ and held by rebuilt; read-back hold into the block +1.128 ns (slow) with the view's latency; views against flat timing within 0.051 ns on 1192 pins
mut-r2,2026-12-23,both,RTL,,,,,,,record timing check and test-mode reset with a box in flight; partition 86.7%/95% and top 90%/75% mutants; 9 survivors proved equivalent at their module's ports; top 94 101 23 33 open
eng-s5,2026-12-24,vdet_engine,signoff,0.393,0.000,0.055,0,0,754478,whole sign-off with --record on the hand-off views and the new bench: SIGNOFF PASS (30 passed); layout unchanged (final DEF 90feef1e)
vdet-s6,2026-12-24,vdet,signoff,0.298,0.000,0.020,0.4% of die over 100%,0,460945,top laid out on the partition's hand-off views; pin stage repairs limits again and buffers every memory pin that gets a diode; whole sign-off with --record SIGNOFF PASS (31 passed)
antenna-r2,2026-12-24,both,gds,,,,,0,,stricter antenna reading of both final GDS: 0 markers (partition 7.1 min, top 16.3 min); probe flagged with 14 markers
rel-3,2026-12-24,both,release,0.298,0.000,0.020,0.4% of die over 100%,0,460945,release 1.2 at 1750abd from a clean checkout: partition PASS (release PASS); top PASS (release PASS); final DEFs equal eng-s4 and vdet-s6; extra rules on the top's filled GDS PASS
eco1-r1,2026-12-24,vdet_eco1,gds,0.095,0.000,0.048,,0,472212,metal-only change STATUS bit 3 on the routed top with spares: 47 spares and 3 delay cells and 2 diodes; 0 cells added or moved; 107 nets rerouted; 9 signal masks change; equiv rtl frozen slack electrical routing drc lvs pass
eng-s6,2026-12-24,vdet_engine,signoff,0.466,0.000,0.014,0,0,762006,base with spares: 29 groups and 493 spare cells (1.54% of 32055 placed) on a grid with extra groups; farthest cell 152.5 um from a group; whole sign-off with --record SIGNOFF PASS (30 passed); rerun in a new build folder SIGNOFF PASS (31 passed)
vdet-s7,2026-12-24,vdet,signoff,0.264,0.000,0.062,0.4% of die over 100%,0,474609,base with spares: 16 groups and 400 spare cells (1.66% of 24152 placed) kept out of the capture fences; middle region within 146.4 um; hold repair after design and setup repairs (hold back to +0.062); AXI tree 0.19 ns early at slow; port hold padding 0.35 ns; whole sign-off with --record SIGNOFF PASS (31 passed)
eco1-r2,2026-12-24,vdet_eco1,signoff,0.264,0.000,0.060,,0,474609,metal-only change on base vdet-s7: 48 spares and 4 delay cells and 1 diode; 0 cells added or moved; 110 nets rerouted; 9 signal masks; whole sign-off FAIL on parasitics only (3 branch nets split); splice joins branches to old nodes; then --only parasitics slack electrical frozen routing PASS; whole and release not rerun
rel-4,2026-12-24,all,release,0.264,0.000,0.014,0.4% of die over 100%,0,474609,release 1.3 at b4978a4 from a clean checkout: vdet_engine vdet and vdet_eco1 SIGNOFF PASS with --release; final DEFs and GDS equal eng-s6 vdet-s7 and eco1-r2; every own check passes on both bases and the changed top; stricter antenna reading 0 markers on all three GDS; make handoff and make reference pass
mut-r3,2026-12-24,both,RTL,,,,,,,STATUS bit 3 rolled into the base RTL; lock design bench mutants coverage of both levels before it landed: top 90%/75% (the draw of vdet_eco1 in rel-4) and partition 86.7%/95%; lines and branches top 99.4%/98.7% and partition 99.7%/99.0%
eng-s7,2026-12-24,vdet_engine,signoff,0.466,0.000,0.117,0,0,762088,base of release 1.4: routed shift-mode hold repair (5 delay cells) takes shift hold from +0.014 to +0.117; whole sign-off with --record SIGNOFF PASS (30 passed); rebuilt to the byte (final DEF 21041706)
vdet-s8,2026-12-24,vdet,signoff,0.575,0.000,0.061,2700 tracks on 1454 gcell edges at global route,0,474573,base of release 1.4 with bit 3: spare slots in the outer rows (23 groups and 414 cells; every area within 143.7 um); capture fences of the outer banks held to three rows; whole sign-off with --record SIGNOFF PASS (31 passed); placed readings: views check 0.054 and shift hold -0.076 before the routed shift repair
power-r1,2026-12-24,both,power,,,,,,,power by class unit and kind of cell on eng-s7 and vdet-s8: partition 34.7 mW and top 158.6 mW with its own share 19.9 mW; flops and clock tree 77% and 83%; ranked candidates with the largest 13.3 mW over four engines (lane banks addressed)
rel-5,2026-12-24,both,release,0.466,0.000,0.061,2700 tracks on 1454 gcell edges at global route,0,474573,release 1.4 at 5a6aee9 from a clean checkout: vdet_engine and vdet SIGNOFF PASS with --release (31 and 32 passed); final DEFs and GDS equal eng-s7 and vdet-s8; every own check passes; extra DRC rules on the top PASS; stricter antenna 0 markers; make handoff and make reference pass
mut-r4,2026-12-25,both,RTL,,,,,,,survivors of release 1.5's final RTL: partition 90%/95% and top 90%/75% mutants; unit checks catch top 6 10 93 109; engine 4 and top 105 proved unobservable (bank_read_cleared and norm_gate_open); proofs pass again on the final RTL; sign-off counts unchanged
tree-r1,2026-12-25,vdet_engine,10_repair,0.487,,0.100,,,,leaf clusters of the clock tree on release 1.5: leaf cells buf_2 and buf_4 with a 160 um span gave 24.696 mW (clock 5.518) against 25.245 (6.052) after the tree; span alone no gain; not routed
eng-s8,2026-12-25,vdet_engine,signoff,0.430,0.000,0.107,0,0,792296,base of release 1.5: 95 clock gates (lane banks as an addressed ring); core held at release 1.4's size; spares 32 groups 544 cells 1.56% within 153.9 um; whole sign-off with --record SIGNOFF PASS (30 passed); power 24.539 mW against 30.0
vdet-s9,2026-12-25,vdet,signoff,0.364,0.000,0.039,2698 tracks on 1693 gcell edges at global route,0,453941,base of release 1.5: 118 clock gates; port hold cells kept off paths short of setup; fill margin beside the engines 2 um for the global Metal2 minimum (35.50%); whole sign-off with --record SIGNOFF PASS (31 passed); power 108.815 mW against 138.0 with own cells 10.660 against 18.0
power-r2,2026-12-25,both,power,,,,,,,power of release 1.5 against power-r1 on eng-s8 and vdet-s9: partition 24.539 mW and top 108.815 mW with its own share 10.660 mW; every candidate's measured saving beside its estimate (lane banks 3.57 a copy against 3.33); the trees 7.78 to 5.28 mW and 5.06 to 3.36 mW
rel-6,2026-12-25,both,release,0.430,0.000,0.039,2698 tracks on 1693 gcell edges at global route,0,453941,release 1.5 at c044800 from a clean checkout: vdet_engine and vdet SIGNOFF PASS with --release (31 and 32 passed); power 24.539 mW an engine and 108.815 mW at the top against 30.0 and 138.0; final DEFs and GDS equal eng-s8 and vdet-s9; every own check passes; extra DRC rules on the top PASS; make handoff and make reference pass
ci-r1,2026-12-25,vdet,placement,,,,,,,CI on release 1.5: the top's floorplan check failed on 46.3% in a spine of 1046.88 um (50% +- 2); the north row of memories sets the spine; the check now fails a spine wider than both needs and passes the shortfall only as a listed miss; seen to fail on three bad inputs; .ci/run passes on a fresh clone
rtl-r1,2026-12-25,vdet,RTL,,,,,,,five faults of the top's RTL mended: line counter modulo 65520; busy only while detection is active; read guards in the line store; AXI response valids cleared with axi_rst_n; pixel reset sampled as data into the FIFO read side with four-stage pointer synchronizers; tests in proj_init cascade_write edges and resets fail on release 1.5's RTL and pass; unit bench line_store_tb seen to fail without the guard
vdet-s10,2026-12-25,vdet,signoff,0.247,0.000,0.052,3115 tracks on 1655 gcell edges at global route,0,474344,base of release 1.6 on the mended RTL: keep on each chosen reset for the crossing check; pin stage pads hold under 0.05 ns; 48.3% utilization in the same spine; whole sign-off with --record SIGNOFF PASS (31 passed) after the partition's run; power 109.320 mW with own cells 11.165 mW
eng-s9,2026-12-25,vdet_engine,signoff,0.430,0.000,0.107,0,0,792296,sign-off of release 1.6 on the layout of eng-s8 rebuilt to the byte; bench with the new parts of the top's runs; whole sign-off with --record SIGNOFF PASS (30 passed); mutants 90%/95%; lines and branches 100.0%/99.3%
rel-7,2026-12-26,both,release,0.247,0.000,0.052,3115 tracks on 1655 gcell edges at global route,0,474344,release 1.6 from a clean checkout of e7aae2b: vdet_engine and vdet SIGNOFF PASS with --release (31 and 32 passed); final DEFs and GDS equal eng-s8 and vdet-s10; make power failed on stale register names and passed at 10e1695; handoff and reference pass; .ci/run passes on a fresh clone of 10e1695 in 30.7 minutes
rtl-r2,2026-12-26,vdet,RTL,,,,,,,line store mended for release 1.7: every word written; each read guard ends with the box's last grant; a box whose unread rows a newer line overwrites gives no record and counts in BOXES_STALE; held_frame part of backpressure and short_gap part of contention fail on release 1.6's RTL and pass; unit benches of line store dispatcher and result merge seen to fail on broken copies
eng-s10,2026-12-26,vdet_engine,signoff,0.430,0.000,0.107,0,0,792296,sign-off of release 1.7 on the layout of eng-s8 (final DEF 8a90626c); bench with the held_frame and short_gap parts; whole sign-off with --record SIGNOFF PASS (30 passed); mutants 90%/95%; lines and branches 100.0%/99.3%; bench 132 s
vdet-s11,2026-12-26,vdet,signoff,0.173,0.000,0.092,2892 tracks on 1659 gcell edges at global route,0,492034,base of release 1.7 after eight layouts: spine sized for 50% again (die 5686.08 x 1421.28 um); projection memory kept beside the pixel pins' gap; fence for its read registers; routed repair bound 97%; whole sign-off with --record SIGNOFF PASS (31 passed); power 110.128 mW with own cells 11.973 mW; mutants 90%/75%
rel-8,2026-12-26,both,release,0.173,0.000,0.092,2892 tracks on 1659 gcell edges at global route,0,492034,release 1.7 from a clean checkout of 26c6003: vdet_engine and vdet SIGNOFF PASS with --release (31 and 32 passed); final DEFs and GDS equal eng-s8 and vdet-s11; make signoff 0 steps failed; power and handoff pass; .ci/run passes on a fresh clone of 57ad6ab in 30.5 minutes under load
