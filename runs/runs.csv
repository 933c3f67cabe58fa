run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-01,2026-12-21,bd2adbe+,rename_tile,synthesis,-706,-3064785,,,,38712,5404.2,first drop of the tile RTL; RVT only; cluster_id timed as a spine input
synth-02,2026-12-21,bd2adbe+,rename_tile,synthesis,-42,-987,,,,31878,4681.3,threshold study on RTL 44d42f367d84; RVT only
synth-03,2026-12-21,bd2adbe+,rename_tile,synthesis,-61,-2507,,,,31195,4578.5,threshold study; RVT and LVT
synth-04,2026-12-21,bd2adbe+,rename_tile,synthesis,-65,-2227,,,,31428,4548.3,threshold study; RVT LVT and SLVT (8.1% SLVT)
synth-05,2026-12-21,bd2adbe+,rename_top,synthesis,-244,-411693,,,,52218,7609.6,threshold study on RTL 44d42f367d84; RVT only
synth-06,2026-12-21,bd2adbe+,rename_top,synthesis,-113,-142405,,,,49013,7202.3,threshold study; RVT and LVT
synth-07,2026-12-21,bd2adbe+,rename_top,synthesis,-97,-41286,,,,48721,7129.3,threshold study; RVT LVT and SLVT (12.6% SLVT)
synth-08,2026-12-21,bd2adbe+,rename_tile,synthesis,-51,-1581,,,,27621,3836.0,CHECKPOINTS = 8 in a scratch copy of the package
synth-09,2026-12-21,bd2adbe+,rename_top,synthesis,-105,-17607,,,,38448,5395.8,CHECKPOINTS = 8 in a scratch copy of the package
synth-10,2026-12-21,bd2adbe+,rename_tile,synthesis,-65,-2227,,,,31428,4548.3,RTL a26cab457c01; netlist handed to the layout; equal to the RTL
synth-11,2026-12-21,bd2adbe+,rename_top,synthesis,-126,-67333,,,,47296,6985.7,RTL a26cab457c01; eight tile instances; 11.2% SLVT; equal to the RTL
place-1,2026-12-21,154b166,rename_tile,place,0,0,,,,34258,,slew repair only
place-1,2026-12-21,154b166,rename_top,place,-154,-396,,,,59587,,slew repair only
place-1,2026-12-21,154b166,rename_top,groute,-174,-8800,,M4 430 / M6 108 in the spine,,,,
place-2,2026-12-21,154b166,rename_top,place,-513,-989,,,,,,setup repair added; scan_en timed on phase 0 in the layout flow
place-3,2026-12-21,154b166,rename_tile,place,0,0,,,,34258,,test controls untimed in the layout flow
place-3,2026-12-21,154b166,rename_top,place,0,0,,,,59587,,test controls untimed in the layout flow
place-3,2026-12-21,154b166,rename_top,groute,-60,-492,,M4 584 / M6 295 in the spine,,,,
place-4,2026-12-21,ad5da21,rename_top,place,0,0,,,,,,release frees a checkpoint one cycle sooner
place-4,2026-12-21,ad5da21,rename_top,groute,-81,-589,,1178 tracks (M4 507 / M6 316 in the spine),,,,
place-5,2026-12-21,1791026,rename_tile,place,0,0,,,,,,supplies of added cells connected; grid check passes
place-5,2026-12-21,1791026,rename_top,place,0,0,,,,,,supplies of added cells connected; grid check passes
place-5,2026-12-21,1791026,rename_top,groute,-81,-589,,1178 tracks (M4 507 / M6 316 in the spine),,,,
route-1,2026-12-21,1791026+,rename_tile,cts,0,0,-76,,,38461,5550.3,spine inputs at 0 ps; hold buffers 4.8% of cell area
route-2,2026-12-21,1791026+,rename_tile,route,0,0,5.7,0,0,38570,5559.8,spine inputs at 40 ps; hold buffers 5.2%
route-2,2026-12-21,1791026+,rename_top,groute,0,0,8.0,M4 821 / M6 642 in the spine,,84849,10993.2,on route-2 tile views; hold buffers 10.3%
route-2,2026-12-21,1791026+,rename_top,route,0,0,6.2,,0,84849,10993.2,13724 hold cells of which 10285 at scan inputs
route-3,2026-12-21,31cf70c+,rename_tile,cts,-250,-38909,-82,,,,5539.9,chains by clock leaf; budgets read twice; hold buffers 5.3%
route-4,2026-12-21,31cf70c,rename_tile,eco,0,0,-2.4,,0,35429,5291.0,scan_in[8] hold left at FF under a 700 ps functional budget
route-5,2026-12-21,31cf70c+,rename_top,cts,-85,-1981,8.0,,,59942,9090.3,SLVT 26.4%; scan outputs under a 300 ps functional budget
route-6,2026-12-21,187a9de,rename_tile,eco,0,0,8.8,,0,36108,5407.4,hold buffers 1.3%; SLVT 2.7%; equal to the RTL
route-6,2026-12-21,187a9de,rename_top,eco,-4.9,-4.9,-54.8,,,74590,10145.1,scan inputs of phases 1 to 3 squeezed between shift hold and functional setup
route-7,2026-12-21,187a9de+,rename_top,eco,12.2,0,6.5,M4 353 / M6 122 in the spine,0,,,static scan ports; divider on the test_clk root; scan_out[11] 517 ps over a 952 ps bound in func
route-8,2026-12-21,956ba54,rename_tile,eco,0,0,8.8,1 track,0,36523,5421.5,ports buffered; hold buffers 0.75%; SLVT 3.0%; equal to the RTL; sign-off whole run: all but gatesim (bench)
route-8,2026-12-21,956ba54,rename_top,eco,0,0,5.4,M4 118 / M6 39 in the spine,0,74533,10038.0,ports buffered; hold buffers 2.98%; SLVT 18.4%; equal to the RTL; sign-off whole run unfinished
place-6,2026-12-21,f033d9a,rename_top,place,0,0,,,,,,grid of 2 um M8 and M9 straps; shift drop estimated at placement 1.71% VDD and 1.73% VSS fed over the bump pads
route-9,2026-12-21,f033d9a,rename_top,groute,-66,-391,5.1,M4 305 / M6 65 in the spine,,,,grid of 2 um M8 and M9 straps; M7 5.4 um in the spine; dec_valid paths left to the ECO
route-9,2026-12-21,f033d9a,rename_top,eco,0,0,5.3,,0,75210,10097.0,check-route passes every mode with +1.4 ps of setup at SS; hold buffers 2.51%; SLVT 18.1%; shift drop 1.69% VDD and 1.63% VSS (own-4)
scanclk-0,2026-12-22,3592f96,rename_top,eco,0,0,-14.2,M4 118 / M6 39 in the spine,0,74533,10038.0,route-8 layout timed with scan ports at the scan_clk pins; 9 of the top's 12 scan inputs miss hold at FF
scanclk-1,2026-12-22,e563a2c,rename_top,eco,0,0,5.4,M4 133 / M6 33 in the spine,0,73697,9954.8,scan_clk delayed to the middle of its registers (29 buffers); scan port hold 36.3 ps at FF (sign-off timing 30.4); hold buffers 2.25%; SLVT 18.7%
route-10,2026-12-22,a1a95ed,rename_tile,eco,0,0,8.8,1 track,0,36523,5421.5,rebuilt from the clock tree on with the forwarded-clock step (unused at the tile); DEF 9cc72418f266 as route-8
route-10,2026-12-22,a1a95ed,rename_top,eco,0,0,6.0,M4 361 / M6 82 in the spine,0,75166,10084.3,power grid of route-9 and scan_clk balancing of scanclk-1 together; check-route and own-checks pass; hold buffers 2.19%; SLVT 18.66%; shift drop 1.746% VDD and 1.591% VSS (own-5)
synth-12,2026-12-22,409dd72,rename_tile,synthesis,-71,-5290,,,,27863,4570.8,checkpoints by group at 16; 7709 flops; equal to the RTL
synth-13,2026-12-22,409dd72,rename_top,synthesis,-328,-30746,,,,41965,6632.6,checkpoints by group at 16; 10805 flops; eight tile instances; equal to the RTL
spine-1,2026-12-22,d30507a,rename_top,groute,-5,-5,,M4 385 / M6 80 in the spine,,,,route-10 rebuilt; place density 0.60
spine-2,2026-12-22,d30507a,rename_top,groute,0,0,,M4 162 / M6 69 in the spine,,,,place density 0.40
spine-3,2026-12-22,d30507a,rename_top,groute,-42,-42,,M4 184 / M6 61 in the spine,,,,place density 0.35
spine-4,2026-12-22,d30507a,rename_top,groute,0,0,,M4 114 / M6 13 in the spine,,,,place density 0.30
spine-5,2026-12-22,d30507a,rename_top,groute,0,0,,M4 110 / M6 62 in the spine,,,,place density 0.30; M5 straps at 10.8 um in the spine
spine-6,2026-12-22,d30507a,rename_top,eco,0,0,5.5,M4 57 / M6 10 in the spine,0,,,place density 0.25; shift drop 1.615% VDD and 1.669% VSS
spine-7,2026-12-22,e9258a2,rename_top,eco,1.7,0,,M4 256 / M6 79 in the spine,0,,,16 checkpoints; place density 0.60
spine-8,2026-12-22,e9258a2,rename_top,eco,-5.8,-37,5.9,M4 76 / M6 18 in the spine,0,,,place density 0.25; restore judgement to dispatch valid misses
spine-9,2026-12-22,e9258a2,rename_top,groute,-19,-267,,M4 2437 / M6 1721 in the spine,,,,place density 0.25; checkpoint storage in eight regions by register
spine-10,2026-12-22,e9258a2,rename_top,eco,-0.1,,5.5,M4 20 / M6 8 in the spine,0,,,place density 0.25; spine 78 um
spine-11,2026-12-22,90548a2,rename_top,eco,23.4,0,5.8,M4 51 / M6 7 in the spine,0,,,place density 0.25; restore judged at the pins
spine-12,2026-12-22,90548a2,rename_top,eco,,,,M4 20 / M6 2 in the spine,0,,,place density 0.25; spine 78 um
spine-13,2026-12-22,a19300c,rename_top,eco,-14.4,,4.7,M4 137 / M6 35 in the spine,0,,,place density 0.25; restore pins to the judgement miss
spine-14,2026-12-22,409dd72,rename_top,eco,-1.0,,,M4 107 / M6 18 in the spine,0,,,place density 0.25; judgement split across its register
spine-15,2026-12-22,409dd72,rename_top,eco,5.5,0,5.2,M4 509 / M6 375 in the spine,0,,,place density 0.25; checkpoint control in a region by the retire pins
route-11,2026-12-22,6a278dc,rename_tile,eco,15.7,0,7.9,26 tracks,0,32670,5558.1,16 checkpoints; check-route and own-checks pass; hold buffers 1.26%; SLVT 4.62%; shift drop 0.572% VDD and 0.532% VSS
route-11,2026-12-22,6a278dc,rename_top,eco,10.8,0,5.0,M4 79 / M6 17 in the spine,0,71108,10075.5,16 checkpoints; place density 0.30; check-route and own-checks pass; hold buffers 3.03%; SLVT 18.69%; shift drop 1.324% VDD and 1.337% VSS
route-12,2026-12-22,d39c313,rename_tile,eco,22.3,0,8.2,6 tracks,0,32730,5589.1,port buffers kept from placement on; check-route and own-checks pass; hold buffers 1.31%; SLVT 6.95%; shift drop 0.403% VDD and 0.401% VSS (own-7)
route-12,2026-12-22,d39c313,rename_top,eco,12.9,0,5.4,M4 168 / M6 34 in the spine,0,71553,10116.3,port buffers kept from placement on; check-route passes; flat setup -13.8 ps at SS (own-7); hold buffers 3.04%; SLVT 21.95%; shift drop 1.346% VDD and 1.364% VSS
route-12e,2026-12-22,f70e162,rename_top,eco,7.8,0,5.5,M4 168 / M6 34 in the spine,0,71951,10175.9,ECO again with dispatch outputs repaired against 420 ps and 8 ps setup margin; check-route and own-checks pass; flat setup +8.1 ps at SS (own-8); one-corner SS worst +1.5 ps; hold buffers 3.04%; SLVT 24.12%; shift drop 1.346% VDD and 1.364% VSS
release-1,2026-12-23,d5449ba,rename_tile,release,22.3,0,8.2,6 tracks,0,32730,5589.1,make release on a clean clone; final DEF the same bytes as route-12 (2f45293f3c53); whole run under --release SIGNOFF PASS with 28 checks (setup +29.1 ps; hold +8.1 ps; 4.69 mW); slacks of check-route in ci-release on the same commit
release-1,2026-12-23,d5449ba,rename_top,release,7.8,0,5.5,M4 168 / M6 34 in the spine,0,71951,10175.9,make release on a clean clone; final DEF the same bytes as route-12e (a4775b32ab1d); whole run under --release SIGNOFF PASS with 30 checks (setup +17.8 ps; hold +4.4 ps; 44.54 mW; workload drop 0.461% VDD and 0.419% VSS); slacks of check-route in ci-release on the same commit
eco-miss-1,2026-12-23,50bdcbe+,rename_top,bench,,,,,,,,eco/bench.patch alone on the frozen RTL (the 1.0 miss): bench fails 9 of 12 runs on dec_ready after a restore (runs/eco_bench.rst)
eco-2,2026-12-23,50bdcbe,rename_top,eco,7.8,0,5.5,M4 168 / M6 34 in the spine,0,71954,10176.2,functional ECO of release 1.1 on the routed 1.0 top rebuilt from an empty folder (1.0 DEF a4775b32ab1d again); 6 cells added and 3 removed; in-flow worst setup +6.00 ps and hold +5.49 ps before and after; SLVT 24.12%; hold buffers 3.04%; ECO DEF 23cd512cbfac; check-route-eco and equivalence-eco pass on 33458e6
own-eco-1,2026-12-23,33458e6,rename_top,own-checks,8.1,0,5.5,,,71954,10176.2,own checks of the ECO's top with the tile: flat setup +8.1 ps and hold +5.5 ps; block skew 50.3 ps; SLVT 24.12%; hold buffers 3.04%; shift drop 1.346% VDD and 1.364% VSS; scan ports hold +41.6 ps at FF; SCAN PASS twice and RESET PASS
signoff-eco-1,2026-12-23,a6eea5d,rename_top,signoff,17.6,0,4.4,,0,71954,10176.2,whole run of signoff/rename_top_eco.toml with --record on eco-2: SIGNOFF PASS with 31 checks; frozen 6 added / 3 removed / 23 nets rerouted; four faults caught; 44.54 mW; workload drop 0.461% VDD and 0.419% VSS
ci-2,2026-12-23,a6eea5d,both,ci,,,,,,,,".ci/run on a clean clone with an empty home folder: ci: 11 passed, 0 failed in 22 min 27 s (beside the tile's whole run)"
release-2,2026-12-23,7c47089,rename_tile,release,22.3,0,8.2,6 tracks,0,32730,5589.1,make release of 1.1 on a clean clone; tile DEF GDS and netlist the same bytes as release-1 (2f45293f3c53); whole run under --release SIGNOFF PASS with 28 checks (setup +29.1 ps; hold +8.1 ps; 4.69 mW)
release-2,2026-12-23,7c47089,rename_top,release,7.8,0,5.5,M4 168 / M6 34 in the spine,0,71954,10176.2,make release of 1.1 on a clean clone; ECO top DEF the same bytes as eco-2 (23cd512cbfac); whole run of rename_top_eco under --release SIGNOFF PASS with 32 checks (setup +17.6 ps; hold +4.4 ps; 44.54 mW; frozen 6/3/23; four faults caught); 2 h 33 min in all
vt-power-1,2026-12-23,6d0f118,both,power,,,,,,,,"signoff --only power on the 1.1 layouts: tile 4.6949 mW (leakage 0.04309), ECO top 44.5433 mW (leakage 0.34277); runs/vt_start.rst"
vt-leakage-1,2026-12-23,6d0f118,both,leakage,,,,,,104684,,"Liberty leakage of the 1.1 DEFs: tile 328.5 uW at SS (45.26 at TT), top 2321.6 uW (363.1); block 4949.9 uW at SS; SLVT 6.95% and 24.12%"
vt-slack-1,2026-12-23,6d0f118,both,slack by flavor,8.1,0,,,,,,"SLVT and LVT cells by worst setup slack at SS in func, capture and shift, port paths flat; 16687 top SLVT cells over 30 ps"
signoff-vt-tile-0,2026-12-23,96224b0,rename_tile,signoff,28.9,0,8.1,,0,32730,5589.1,"whole run of rename_tile_vt on the tile recovered with a guard of its start (22.3 ps): SIGNOFF FAIL on goals (setup 0.028862 under 0.029106) and faults (fails = goals not allowed)"
vt-tile-1,2026-12-23,c9924b8,rename_tile,vt recovery,22.3,0,8.2,,0,32730,5589.1,"make vt-tile: three rounds in 455 s; 3255 cells to another flavor; SLVT 6.95% to 2.45%; Liberty leakage 328.5 to 177.3 uW at SS; flat floors met (8.1 / 5.5 ps)"
vt-top-1,2026-12-23,c9924b8,rename_top,vt recovery,-0.4,0,5.5,,0,71954,10176.2,"make vt-top on vt-tile-1: two rounds in 1327 s; 18921 cells to another flavor; SLVT 24.12% to 5.33%; Liberty leakage 2321.6 to 780.5 uW at SS; stage timing with disp_* at 420 ps"
vt-force-1,2026-12-23,96224b0,rename_tile,vt recovery,4.6,,8.2,,,,,"FORCE_SWAP=remap3422 (SLVT XOR2x1 on the worst path) to RVT after the passes: the stage stops, end 4.625 ps against start 22.316 ps, exit 1"
vt-force-2,2026-12-23,c9924b8,rename_tile,end check,4.8,,8.2,,,,,"remap3422 planted RVT in a copy of vt-tile-1's DEF: make check-vt-end-tile's check FAILs, 4.771 ps against 22.316 ps"
vt-force-3,2026-12-23,c9924b8,rename_top,end check,-11.3,,5.5,,,,,"_69035_ planted RVT in a copy of vt-top-1's DEF: the top's end check FAILs, -11.305 ps against -0.500 ps; group_src2[24] 8.208 to -11.305 ps"
signoff-vt-tile-1,2026-12-23,c9924b8,rename_tile,signoff,29.2,0,8.1,,0,32730,5589.1,"whole run of rename_tile_vt with --record on vt-tile-1 (DEF d02362c1d652): SIGNOFF PASS with 29 checks; frozen 0 added / removed / moved / rerouted, 3255 resized; fault caught by the end check; 4.66 mW, leakage 0.01962 mW"
own-vt-1,2026-12-23,c9924b8,both,own checks,8.6,0,5.5,,,,,"make own-checks-vt on vt-tile-1 and vt-top-1: PASS; flat setup 8.6 ps and hold 5.5 ps against 1.1's floors; skew 24.0 / 50.3 ps; SLVT 2.45% / 5.33%; shift drop 0.402% tile, 1.334% / 1.352% top"
ci-3,2026-12-23,12dc336,both,ci,,,,,,,,".ci/run on a clean clone with an empty home folder: ci: 12 passed, 1 failed in 45 min 28 s (check-route-vt: no router report for the recovered tile, fixed after)"
signoff-vt-top-p1,2026-12-23,c9924b8,rename_top,signoff,17.95,0,4.4,,,71954,10176.2,"signoff --only frozen,slack,power,goals of rename_top_vt on vt-top-1 (DEF 67b63ca2c5a6): frozen, slack and power pass; goals 9 of 10 (the locked bench goal is not measured without the bench); 44.01 mW, leakage 0.0994 mW"
vt-2,2026-12-23,3796be0,both,vt recovery,,,,,0,,,"make vt after the stamp change: tile DEF d02362c1d652 and top DEF 67b63ca2c5a6 rebuilt bit for bit; end checks, check-route-vt in every mode and equivalence-vt pass"
vt-3,2026-12-24,37a0b63,both,vt recovery,,,,,0,,,"make vt on an empty build, after comments of the hold cap and of a tile SDC budget changed: tile DEF d02362c1d652 and top DEF 67b63ca2c5a6 rebuilt bit for bit (as vt-2)"
test-mode-1,2026-12-24,e7d1551,rename_top,ECO,6.1,0,5.5,,0,71960,10176.8,"ECO of release 1.3 on the top of vt-3: 6 cells added, 17 nets rerouted, no router violation; merged-mode setup and hold unchanged (6.14 / 5.49 ps); new paths +251.0 ps setup, +46.3 ps hold"
check-route-tm-1,2026-12-24,e7d1551,rename_top,check,7.9,0,5.5,,0,,,"make check-route-test-mode on test-mode-1: all passed in func, capture and shift; setup SS 7.9 ps (shift 270.2), hold FF 5.5 ps"
signoff-vt-tile-2,2026-12-24,8f9b078,rename_tile,signoff,29.2,0,8.1,,0,32730,5589.1,"whole run of rename_tile_vt with --record on vt-3 (DEF d02362c1d652): SIGNOFF PASS with 29 checks, every figure as signoff-vt-tile-1; the tile of release 1.3"
own-tm-1,2026-12-24,e7d1551,both,own checks,8.6,0,5.5,,,,,"make own-checks-test-mode and own-scan-clocks-test-mode on vt-3 and test-mode-1: PASS; flat setup 8.6 ps, hold 5.5 ps; skew 24.0 / 50.3 ps; hold buffers 1.31% / 3.03%; SLVT 2.45% / 5.33%; shift drop 0.402% tile, 1.334% / 1.352% top"
bench-tm-1,2026-12-24,9579f52,rename_top,bench,,,,,,,,"signoff --only lock,design,bench of rename_top_test_mode with 13 runs: every bench run passes, design fails on 13 runs (at most 12), so the TEST run joined the ring run; bench patch alone on the 1.1 RTL fails (TEST in func: status 05), both faults fail; +test=test_mode +seed=4 fails on 1.1 and 1.3 RTL alike (listed)"
equiv-tm-1,2026-12-24,d28e83c,rename_top,equivalence,,,,,,41716,6619.1,"make equivalence-test-mode: synthesis of 1.3 equal to its RTL, ECO's routed netlist equal to that synthesis (exit 0); the 1.2 routed top against the 1.3 synthesis not proved (exit 2, no relation in 970 s)"
ci-4,2026-12-24,d28e83c,both,ci,,,,,,,,".ci/run on a clean clone with an empty home folder, niced beside the top's whole run: ci: 15 passed, 0 failed in about 42 min; the top of 1.3 rebuilt bit for bit (DEF d15910cd9430)"
gatesim-tm-1,2026-12-24,30c3a6b,both,simulation,,,,,,,,"make gatesim-test-mode on vt-3 and test-mode-1: scan shift of the routed tile and of the routed top (94 chains) SCAN PASS, four-state reset simulation RESET PASS (55744 control bits, 0 errors)"
signoff-tm-top-1,2026-12-24,d28e83c,rename_top,signoff,17.95,0,4.4,,0,71960,10177,"whole run of rename_top_test_mode with --record on test-mode-1 (DEF d15910cd9430), tiles from signoff-vt-tile-2: SIGNOFF PASS with 31 checks; frozen 0 changes, 6 added, 17 rerouted; both faults fail the bench; 44.01 mW, leakage 0.0994 mW; IR 0.456% / 0.413%; hold 4.415 ps (shift FF, held_read_data[16])"
handoff-tm-1,2026-12-24,3853747,both,hand-off,,,,,,,,"make handoff, reports-test-mode, reports-ir-test-mode, handoff-reports and check-handoff on the pair of 1.3 (tile DEF d02362c1d652, top DEF d15910cd9430): every step exits 0 and check-handoff: PASS; workload drop 0.2551% tile, 0.4556% top"
ci-5,2026-12-24,10a2cf0,both,ci,,,,,,,,".ci/run on a clean clone with an empty home folder, alone on the machine: ci: 15 passed, 0 failed in about 43 min"
inputs-1,2026-12-25,250c2f8,both,check,,,,,,,,"scripts/check_signoff_inputs.py signoff on the Makefile of 82db44a: FAIL, 8 named files have no maker (build/test_mode/src copies of RTL, bench and model, build/test_mode/synth/rename_top.v); signoff-1.2, signoff-1.1 and signoff-1.0 PASS"
inputs-2,2026-12-25,250c2f8,both,check,,,,,,,,"make check-signoff-inputs: PASS on signoff, signoff-1.2, signoff-1.1 and signoff-1.0"
ci-6,2026-12-25,250c2f8,both,ci,,,,,,,,".ci/run on a clean clone with an empty home folder, niced beside make signoff on another clean clone: ci: 16 passed, 0 failed in 51 min; the top of 1.3 rebuilt bit for bit (DEF d15910cd9430, GDS e8e204b9148d)"
signoff-clean-1,2026-12-25,250c2f8,both,signoff,17.95,0,4.4,,0,71960,10177,"make signoff on a clean clone with an empty build folder: exit 0 in 210 min 49 s; rename_tile_vt SIGNOFF PASS (30 passed), rename_top_test_mode SIGNOFF PASS (32 passed), setup 17.952 / hold 4.415 ps at the top and 29.202 / 8.087 ps at the tile; own checks PASS, SCAN PASS x2, RESET PASS; DEFs as signed off (d02362c1d652, d15910cd9430)"
