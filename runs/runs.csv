run,stage,rtl,lanes,cells,area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth_first,synthesis,3bf91c7,4,77444,7184461,,,,,,,first synthesis; cells and area include 65 pads and 12 macros
place_first,detailed placement,3bf91c7,4,86649,6445861,56,0.00,0.00,-0.67,0.099,,func mode; worst setup slack +0.21 ns; hold with ideal clocks
synth_lanes2,synthesis,433e556,2,69553,7105121,,,,,,,LANES default of decode_ctrl
synth_lanes4,synthesis,433e556,4,77842,7188047,,,,,,,scratch copy with LANES = 4 in every module
synth_lanes8,synthesis,433e556,8,91119,7338264,,,,,,,scratch copy with LANES = 8 in every module
place_lanes2,detailed placement,433e556,2,78705,6366282,56,0.00,0.00,-0.67,0.099,,func and mbist worst setup slack +0.49 ns; shift +5.55 ns; hold with ideal clocks
cts_first,clock tree,6ddc930,2,,,56,-0.99,,0.10,,,layout report at slow with placement estimates; macro branch lead -0.10 ns; 4 mA outputs miss by up to 1.74 ns
cts_branch,clock tree,6ddc930,2,,,56,-0.58,,0.10,,,row-fed macro branch behind two delay cells; lead 1.06 ns; 4 mA output registers clocked early
route_first,detailed route,6ddc930,2,,,56,,,,902,0,global routing overflow at the mouth of the 80 um small-macro channel
route_channel,sign-off slack,6ddc930,2,,,56,-0.26,-0.26,-1.88,2,0,200 um channel; shift hold misses on functional D inputs; spi_miso setup
route_metal5,sign-off slack,6ddc930,2,82317,6415298,56,-0.28,-0.28,-0.05,0,0,Metal5 adjustment 0.1; shift D hold left out; lead 1.54 ns
route_pads,sign-off slack,463b338,2,,,56,-0.09,-0.09,-0.13,0,0,clean build; spi_miso beside spi_sck; scan_in hold into an rx chain head
mutants_first,RTL mutants,463b338,2,,,,,,,,,27 of 30 and 16 of 20 mutants caught (26 and 15 before); five faults caught by the unit tests; coverage 96.3% of lines and 95.5% of branches
route_miso,sign-off slack,463b338,2,,,56,0.22,0.00,-0.14,0,0,spi_miso register beside spi_sck; setup met in every mode; shift hold misses from scan_in and rx_data
route_final,sign-off slack,463b338,2,80526,6399576,56,0.22,0.00,-0.14,0,0,final layout; func and mbist met at both corners; one shift hold miss at the rx chain head
signoff_first,whole sign-off (partial),463b338,2,,,,,,,,,lock design size bench antenna coverage placement mutants pass; netlist checks stopped on a cell and net of one name (fixed); later checks still running when recorded
layout_trial,sign-off slack,709c674,2,,,56,0.27,0.00,-0.30,0,0,trial outline rebuilt; one delay cell at each chain head was rebuffered away; shift hold -0.30 ns from scan_in[1]; electrical passes
crossings_first,crossings,709c674,2,,,56,,,,,,three crossing runs; rst_n reached every reset pin through a consensus term of the reset bypass; kit mux instantiated
layout_52,detailed route,c332ba2,2,,,52.8,0.22,0.00,0.08,0,0,52% outline 4250 x 2877 um core; two delay cells at each chain head; chain ends with resets; 224 spare groups within 207.3 um; decap 3.50%
signoff_whole,whole sign-off (stopped),c332ba2,2,69990,,52.8,,,,0,,every check that reported passed; the sign-off process ran out of memory beside the DRC decks; drc and lvs not reported
signoff_rest,sign-off without decks,c332ba2,2,69990,,52.8,0.22,0.00,0.08,0,0,slack power ir grid rtl electrical pass; routing top_layer fails on the TopMetal2 bond pad ports; clocks port_skew 2.34 ns in shift
layout_fill,GDS with fill,c332ba2,2,,,52.8,0.22,0.00,0.08,0,,routed netlist as layout_52; Metal2 fill with 2x1 and 1x1 um shapes; Activ and GatPoly fill in the GDS outside every cell (0.796 and 0.398 mm2)
signoff_fill,sign-off without decks,c332ba2,2,69962,,52.8,0.22,0.00,0.08,0,,27 checks pass; routing top_layer open (pending); shift port skew 0.151 ns with one clock name a pad
decks_fill,LVS pass; DRC not reported,c332ba2,2,,,52.8,,,,,,lvs 26 of 26; main and well decks: no marker apart from 780 Pad.fR of the kit bond pads (not counted); density deck still running when recorded
layout_decap,GDS with decap and fill,c332ba2,2,,,52.4,0.22,0.00,0.08,0,0,routed netlist as layout_fill; decap in every free gap (420315 cells; 76.8% of the rows); Metal3-5 router fill with 2x1 and 1x1 um shapes; Metal1 and Metal2 fill in the pad band in the GDS
decks_decap,DRC and LVS pass,c332ba2,2,,,52.4,,,,,0,drc 0 violations with the density deck (Activ 39.94%; Metal1-5 42.4-48.8%; no window outside its limits); lvs 26 of 26; 780 Pad.fR markers of the kit bond pads not counted
whole_decap,whole sign-off (OPEN),c332ba2,2,69962,,52.4,0.22,0.00,0.08,0,0,every check in one run (-j 6 with swap); 29 pass; routing open only on its pending top_layer row; drc 0 with the density deck; lvs 26 of 26; IR 0.96%; 67.34 mW
make_signoff_1,make signoff of a clean checkout (FAIL),c332ba2,2,69962,,52.5,0.09,0.00,0.08,0,0,commit 9c47840; sign-off run 30 checks pass (drc 0 with the density deck; lvs 26 of 26; IR 0.90%; 66.67 mW); record fails on excepted_endpoints 10656 against 10652; the antenna deck beside it ended by the kernel at 47.2 GB in use; 1 h 51 min at -j 6
make_signoff_2,make signoff of a clean checkout (PASS),c332ba2,2,69962,,52.5,0.09,0.00,0.08,0,0,commit d811910; SIGNOFF PASS with 31 checks (drc 0 with the density deck; lvs 26 of 26; IR 0.90%; 66.67 mW; record 20 of 20); antenna check 0 markers before it; gate-level simulations; views; 3 h 50 min; sign-off -j 4 1 h 36 min at 40.0 GB in use
signoff_release,make signoff-release of a clean checkout (PASS),c332ba2,2,69962,,52.5,0.09,0.00,0.08,0,0,commit 687a07f; signoff run --release: SIGNOFF PASS with 31 checks and nothing open; same routed database and netlist as make_signoff_2 and the same figures; GDS differs only in its date stamps; die densities Metal1 to Metal5 42.9 to 49.5%; 2 h 13 min at -j 4 at 39.4 GB in use
layout_mbist_1,layout and sign-off timing (FAIL),dd1b792,2,70225,,52.5,0.10,0.00,-1.75,,0,MBIST command and SPI constraint changes; shift hold from scan_in[1] and scan_in[2] to chain heads behind a clock gate and from spi_mosi (-0.66); runs/mbist_commands.rst
layout_mbist_2,layout and sign-off timing (FAIL),dd1b792,2,70225,,52.5,0.10,0.00,0.09,,0,SPI and scan input hold padding in the layout; slew 1.209 ns on pad_scan_in3/p2c
layout_mbist_3,layout and sign-off timing (FAIL),dd1b792,2,70225,,52.5,-0.05,-0.05,0.05,,0,scan input nets free for repair; setup to u_mbist.fail at the slow corner
layout_mbist_4,layout and sign-off timing (PASS),dd1b792,2,70225,,52.5,0.13,0.00,0.07,,0,SETUP_SLACK_MARGIN 0.1; out_clk on out_port's gated tree (pads 0.04 mW in the power check)
layout_mbist_5,layout and sign-off timing (PASS),dd1b792,2,70225,,52.5,0.13,0.00,0.07,,0,out_clk from an ungated branch of the core tree
