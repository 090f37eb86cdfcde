run,commit,lanes,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
first_synthesis,3c85b59,8,trg_cluster,synthesis,,,,,,32972,18026,area with SRAMs; runs/first_synthesis.rst
first_synthesis,a88e4e8,8,trg_dispatch,synthesis,,,,,,9054,26077,area with SRAMs
first_synthesis,e9588ff,8,trg_top,synthesis,,,,,,6716,973,partitions as black boxes
place_lanes8,3c85b59,8,trg_cluster,placement,0.035,0.000,0.015,,,37583,8014,cell area without SRAMs and taps
place_lanes8,ac85b01,8,trg_dispatch,placement,0.052,0.000,0.025,,,11927,1766,
place_lanes8,1f84b95,8,trg_top,placement,-0.046,-0.182,0.013,,,8960,1335,scan outputs across the die; runs/top_scan_pins.rst
top_scan_pins,920e8d0,8,trg_top,placement,0.047,0.000,0.013,,,8817,1330,scan pins under each cluster on M7
lanes10_old_outline,e9349b8,10,trg_cluster,placement,0.046,0.000,0.014,,,46782,9883,ten lanes in the eight-lane outline
lanes10_old_outline,e9349b8,10,trg_dispatch,placement,0.058,0.000,0.025,,,11621,1788,
lanes10_old_outline,e9349b8,10,trg_top,placement,-0.010,-0.010,0.013,,,8984,1332,
lanes10_outlines,f49dbf5,10,trg_cluster,placement,0.047,0.000,0.018,0.0997,,46782,9874,223.88 x 179.82 um; runs/lanes10_outlines.rst
lanes10_outlines,f49dbf5,10,trg_dispatch,placement,0.055,0.000,0.020,0.0997,,11715,1792,122.74 x 360.72 um
lanes10_outlines,f49dbf5,10,trg_top,placement,0.033,0.000,0.013,0.0996,,9189,1353,608.31 x 371.52 um
scan_stitch_order,412d648,10,trg_top,placement,-0.142,-0.547,,,,,,chains stitched after placement with pins; ends anywhere
scan_stitch_order,571d8c8,10,trg_cluster,placement,0.042,0.000,0.007,0.0984,,46720,9821,chain ends nearest their pins
scan_stitch_order,571d8c8,10,trg_dispatch,placement,0.056,0.000,0.023,0.0991,,12368,1812,
scan_stitch_order,571d8c8,10,trg_top,placement,0.026,0.000,0.004,0.0991,,9247,1360,fire and event port regions
scan_stitch_order,5aff16b,10,trg_top,placement,0.030,0.000,0.005,0.0919,,9390,1367,eastern top chains' pins under the clusters
first_route,0c04eaf,10,trg_dispatch,route,0.020,0.000,0.008,0,14,,,M4 spacing between back-to-back SRAMs; runs/first_route.rst
first_route,0c04eaf,10,trg_cluster,route,0.037,0.000,0.010,0,2,,,M4 spacing between neighbouring SRAM pairs
first_route,0c04eaf,10,trg_cluster,signoff,0.030,0.000,0.012,0,0,43256,,sign-off FAIL: ir 1.42% and electrical and record; latency 238 ps skew 44 ps
first_route,9de19dc,10,trg_top,global route,,,,23933,,,,four issue buses in the middle channel
issue_pins_west,c88c565,10,trg_dispatch,final,0.028,0.000,0.001,0,0,13319,1903,SRAM pairs 0.216 um apart; issue pins on M4 around the channel
issue_pins_west,c88c565,10,trg_cluster,final,0.042,0.000,0.011,0,0,56025,10742,issue pins on the west edge; 180.36 um high
issue_pins_west,c88c565,10,trg_top,global route,,,,2037,,,,overflow at the south-edge M7 scan pins under the clusters
scan_port_buffers,6bfa909,10,trg_dispatch,final,0.027,0.000,0.007,0,0,13307,1911,a buffer at every scan port; runs/top_route.rst
scan_port_buffers,6bfa909,10,trg_cluster,final,0.052,0.000,0.010,0,0,57301,10858,
top_route,fd2dd10,10,trg_top,final,0.107,0.000,0.005,0,0,11430,1542,scan pins in the channels on M5; cluster columns on the M5 tracks; runs/top_route.rst
signoff_scan_buffers,6bfa909,10,trg_dispatch,signoff,0.025,,0.009,,,,,slack and electrical only; ev_data[39] without a port buffer; runs/signoff_scan_buffers.rst
signoff_scan_buffers,fd2dd10,10,trg_top,signoff,0.126,,0.021,0,0,,,slack electrical and routing only; all pass
signoff_scan_buffers,6bfa909,10,trg_cluster,signoff,0.055,,0.007,0,0,43265,10858,sign-off FAIL only on the stale port_buffers row; ir 1.36% open; record open
flat_timing_routed,0100153,10,trg_top,flat func SS,0.036,,0.040,,,253800,,whole block joined with each level's extracted SPEF; runs/flat_timing_routed.rst
flat_timing_routed,0100153,10,trg_top,flat func FF,0.280,,0.013,,,,,hold into a cluster's threshold SRAM
flat_timing_routed,0100153,10,trg_top,flat shift SS,0.717,,0.041,,,,,
flat_timing_routed,0100153,10,trg_top,flat shift FF,0.828,,0.013,,,,,
flat_timing_routed,0100153,10,trg_top,clock tree SS,,,,,,,,insertion 501.9 ps skew 61.6 ps from the top's clk pin (limit 640 and 120)
flat_timing_routed,0100153,10,trg_top,clock tree FF,,,,,,,,insertion 327.7 ps skew 50.4 ps
flat_timing_routed,0100153,10,trg_cluster,clock tree SS,,,,,,,,alone: 278.4 ps skew 29.6 ps; FF 169.7 ps and 22.1 ps (limit 330 and 60)
flat_timing_routed,0100153,10,trg_dispatch,clock tree SS,,,,,,,,alone: 278.5 ps skew 23.6 ps; FF 182.2 ps and 22.7 ps
partition_grid,803ca9a,10,trg_cluster,final,0.044,0.000,0.013,86,0,57307,,M5 at 2.7 um and SRAM straps; sign-off IR 0.32% VDD and 0.36% VSS; runs/partition_grid.rst
partition_grid,5e08038,10,trg_dispatch,final,0.023,0.000,0.008,508,0,13494,,same grid; ev_data[39] given its own port buffer
partition_grid,0100153,10,trg_top,final,0.101,0.000,0.023,7,0,11078,,top M5 at 2.7 um on the rebuilt partitions
signoff_whole,483ae9a,10,trg_top,clock tree SS,,,,,,,,make checks: insertion 487.5 ps skew 53.0 ps (FF 319.4 ps and 48.9 ps); runs/signoff_whole.rst
signoff_whole,483ae9a,10,trg_top,flat func SS,0.036,,0.013,,,254406,,make checks: setup at SS and hold at FF of the joined levels; top grid drop 1.07% and 0.91%
signoff_closure,a9cf530,10,trg_cluster,final,0.048,0.000,0.012,80,0,55786,,SRAM straps on the kit's VIA45; sign-off of 6d65ad0 PASS: setup 0.049 hold 0.010 IR 0.58% and 0.76%; runs/signoff_closure.rst
signoff_closure,a9cf530,10,trg_dispatch,final,0.024,0.000,0.012,504,0,13265,,same grid; sign-off of 6d65ad0 PASS: setup 0.031 hold 0.007 IR 0.37% and 0.30%
signoff_closure,a9cf530,10,trg_top,final,0.085,0.000,0.020,2,0,11149,,on the rebuilt partitions
signoff_closure,a9cf530,10,trg_top,flat func SS,0.049,,0.012,,,247558,,make check-flat-timing: setup at SS and hold at FF of the joined levels; with wires 15% faster at FF hold 0.007; top grid drop 1.07% and 0.91%
signoff_closure,a9cf530,10,trg_top,sign-off,0.136,,0.021,,0,247558,,whole sign-off of 6d65ad0 with the pending rows of 57e1f29: SIGNOFF OPEN on the IR tool items only; second DRC draw clean
grade_1200_start,7e92437,10,trg_cluster,final,-0.070,-14.272,,,0,55786,,release 1.0.1's layout timed at 0.833 ns with the grade's budgets; worst the threshold SRAM's read data; runs/grade_1200_start.rst
grade_1200_start,7e92437,10,trg_dispatch,final,-0.059,-1.386,,,0,13265,,worst the ingress read pointer to the head event
grade_1200_start,7e92437,10,trg_top,final,-0.006,-0.006,,,0,11149,,with the released partition views; one issue word
grade_1200_start,7e92437,10,trg_top,flat func SS,-0.070,-55.926,,,,247558,,no hold miss at FF; shift passes
grade_1200,f7e5ce9,10,trg_cluster,sign-off,0.003,,0.003,,0,56415,,"synthesis at 0.833 ns, LVT clock gates and the routed repair; SIGNOFF PASS, IR 0.65% and 0.87%; runs/grade_1200.rst"
grade_1200,f7e5ce9,10,trg_dispatch,sign-off,0.010,,0.004,,0,14318,,"SIGNOFF PASS, IR 0.56% and 0.48%"
grade_1200,f7e5ce9,10,trg_top,flat func SS,0.018,,0.011,,,252090,,make check-flat-timing; clock tree 492.8 ps and 56.5 ps (SS); top grid drop 1.22% and 1.03%
grade_1200_flow_check,e3f869f,10,trg_cluster,flow check final,-0.004,-0.005,0.009,,0,56415,,the flow's extraction; two port paths; listed in signoff/pending (sign-off +0.003 on the same layout); runs/grade_1200.rst
grade_1200_wire_spread,e3f869f,10,trg_top,flat func FF wires 0.81,,,0.009,,,252090,,make GRADE=1200 report-hold-wire-spread; worst within a cluster; runs/grade_1200.rst
release_1_1,e3f869f,10,trg_cluster,sign-off,0.003,,0.003,,0,56415,,grade; SIGNOFF PASS whole and at --release; runs/release_1_1.rst
release_1_1,e3f869f,10,trg_dispatch,sign-off,0.010,,0.004,,0,14318,,grade; SIGNOFF PASS whole and at --release
release_1_1,e3f869f,10,trg_top,sign-off,0.057,,0.018,,0,12112,,grade; SIGNOFF OPEN on the IR tool items and FAIL at --release on them; flat +17.6 ps and +10.9 ps
core_reset_repair,83f7823,10,trg_top,check reset_assertion,,,,,,,,make check-reset-assertion; +423.2 ps with the region beside rst_n against -18.3 ps without; runs/core_reset_repair.rst
core_reset_signoff,de92a51,10,trg_cluster,sign-off,0.049,,0.010,,0,55786,,SIGNOFF PASS; runs/core_reset_signoff.rst
core_reset_signoff,de92a51,10,trg_dispatch,sign-off,0.031,,0.007,,0,13265,,SIGNOFF PASS
core_reset_signoff,de92a51,10,trg_top,sign-off,0.056,,0.023,,0,10901,,SIGNOFF OPEN on the IR tool items; flat +48.5 ps and +12.0 ps
core_reset_signoff,de92a51,10,trg_top_eco,sign-off,0.056,,0.023,,0,,,"SIGNOFF FAIL: clock slew 78.8 ps at TT at 33 moved fire port registers"
core_reset_signoff,28314e3,10,trg_top_eco,sign-off,0.056,,0.023,,0,,,"late change made again; --only every check but drc, then drc: all passed but the IR tool items"
core_reset_signoff,de92a51,10,trg_cluster,sign-off,0.003,,0.003,,0,56415,,grade; SIGNOFF PASS
core_reset_signoff,de92a51,10,trg_dispatch,sign-off,0.010,,0.004,,0,14318,,grade; SIGNOFF PASS
core_reset_signoff,de92a51,10,trg_top,sign-off,0.046,,0.014,,0,11158,,grade; SIGNOFF OPEN on the IR tool items; flat +17.6 ps and +10.9 ps
