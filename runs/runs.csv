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
