run,stage,rtl,lanes,cells,area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth_first,synthesis,3bf91c7,4,77444,7184461,,,,,,,first synthesis; cells and area include 65 pads and 12 macros
place_first,detailed placement,3bf91c7,4,86649,6445861,56,0.00,0.00,-0.67,0.099,,func mode; worst setup slack +0.21 ns; hold with ideal clocks
synth_lanes2,synthesis,433e556,2,69553,7105121,,,,,,,LANES default of decode_ctrl
synth_lanes4,synthesis,433e556,4,77842,7188047,,,,,,,scratch copy with LANES = 4 in every module
synth_lanes8,synthesis,433e556,8,91119,7338264,,,,,,,scratch copy with LANES = 8 in every module
place_lanes2,detailed placement,433e556,2,78705,6366282,56,0.00,0.00,-0.67,0.099,,func and mbist worst setup slack +0.49 ns; shift +5.55 ns; hold with ideal clocks
