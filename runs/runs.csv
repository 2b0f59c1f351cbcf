run,netlist,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,wall_s,peak_gb,note
place-1,"ENGINES=2, 158,905 cells",detail placement,-3.64,-4988,,,,3910466,66,70,2.0,first placement; read-data registers up to 1.4 mm from their macros; -1.21 ns after a trial setup repair
place-2,same,detail placement (failed check),-5.30,-10018,,,,,,,,read-data registers fixed inside the hold strip (DPL-9532); scan_en buffered as a chain of 74
place-3,same,detail placement,-1.21,-1193,,,,3884937,66,187,2.0,scan enable tree and read-data registers beyond the hold strip; before setup repair -3.06 and -4155
cts-1,same,clock tree and repair,-1.34,-1462,0.10,,,4026089,68,150,2.6,macro clock pins -0.048 to +0.018 ns and port registers within 0.049 ns of the mean arrival
groute-1,same,global route (failed),,,,"18% of the die over capacity, up to 1158%",,,,61,1.4,GRT-1285: 3484 nets across the north macro row of engine 1 for 2386 tracks; half of each engine's registers placed in the other band
place-4,"ENGINES=1, 80,553 cells",detail placement,-0.39,-18.4,,,,,66.4,41,1.1,line buffer turned on the west edge; before setup repair -2.69 and -486
cts-2,same,clock tree and repair,-0.46,-42.5,0.10,,,,68.4,89,2.0,fast-corner hold at the 0.1 ns margin; macro clock pins within -0.048 ns of the mean
groute-2,same,global route (failed),,,,"6% of the die over 115%, up to 160% near (1828.8, 864.0) um",,,,,,GRT-0116 east of node bank 1 where the node table placed densest
groute-3,same,global route and repair,-1.23,-141.2,0.098,"9,875 gcell edges over the adjusted capacity, all within free tracks",,,69.3,117,1.7,routability-driven placement; repair at global route lost 0.4 ns to detours
route-1,same,final (extracted),-0.96,-130.6,0.067,none,0,2032477,68.6,64,2.0,"adjustments 0.2, 0.1, 0 above Metal3; platform LEFs; wire 7,366,863 um, 918,394 vias, antennas 0; global route -0.50 and detailed route -0.52 on estimates"
route-2,same,final (extracted),-0.92,-123.5,0.056,none,0,2059126,69,120,1.9,"port buffers (42 in, 92 out); wire 7,370,332 um, 922,393 vias, antennas 0; route check fails only on slack"
eco-1,same,final (extracted),-0.81,-94.1,0.061,none,0,2060607,69,33,2.2,"ECO on route-2: 139 delay cells on clock leaves, 8 earlier clock buffers, 7 hold buffers, 89 resized; 431 nets routed again; route check fails only on slack"
route-3,"ENGINES=1, 82,691 cells (0bb3aab, clean clone)",final (extracted),-0.393,-8.93,0.065,none,0,,67.6,780,2.4,"make gds from a clean clone in about 13 minutes; placed -0.389 and -6.40; global route -0.182 before repair"
signoff-1,same,whole sign-off run,-0.567,,0.057,none,0,,67.6,2340,,"SIGNOFF FAIL: 25 checks pass, slack, constrained, goals and record fail (runs/signoff.rst)"
signoff-2,"ENGINES=1 (80de560, clean clone, ECO stage)",whole sign-off run,-0.252,-1.735,0.059,none,0,,67.6,,,"slack and the scene goal open, record written (runs/signoff.rst)"
route-4,"same RTL (71b32dd), working tree",final (extracted),-0.039,-0.34,,none,0,,,,,"sign-off's corners in the flow: capacitance 1.12 slow and 0.88 fast, platform Liberty (runs/layout_closure.rst)"
route-5,same,final (extracted),0.004,0,0.065,none,0,,,,,"clock tree without the 300 um repeater bound, root sg13g2_buf_16; 4 threads"
route-6,"ENGINES=1, 86,691 cells (5a6b94d, scene 980)",final (extracted),-0.199,-3.30,0.082,none,0,,,,,"normal effort, 8 threads; misses in the merge unit's table loops and its port A into the compaction"
route-7,"same, compaction on a port of its own (trial)",final (extracted),-0.267,-4.71,,none,0,,,,,"normal effort, 6 threads; not kept"
route-8,"ENGINES=1, 86,691 cells (5a6b94d)",final (extracted),0.010,0,0.077,none,0,2165543,69,754,2.4,"high effort in every stage, 6 threads; line buffer clock pins 0.186 ns ahead of the mean"
route-9,same,final (extracted),0.065,0,0.082,none,0,2145842,68,519,2.3,"and a buffer before macro clock pins over 0.1 ns early; clk mean insertion 1.66 ns slow, macro pins -0.100 to 0; 900,795 vias"
engine-1,"mser_engine, 84,430 cells (790268e), rst_n at 3.1 ns",tree (placement wires),-0.089,-0.61,,,,,,,,"recovery from rst_n missed by 0.8 ns before repair: rst_n budget taken to 1.5 ns"
engine-2,"same, rst_n at 1.5 ns",final (extracted),-0.053,-0.40,0.064,none,0,,,,,"pixel-input registers 0.2 ns early; scan chains cut in thirds end 0.56 mm from their pins"
engine-3,"mser_engine, 84,430 cells (b359b57), pixel skid and chains dealt along the curve",final (extracted),0.000,0,0.056,none,0,,,,,"ECO may delay port registers by up to 0.2 ns past the mean"
engine-4,"mser_engine, 93,651 cells (open sums, 01166bc)",final (extracted),-0.014,-0.01,0.047,none,0,,,,,"2,334.24 x 1,402.38 um; one miss, merge unit port A from the run store read"
engine-5,same,final (extracted),0.048,0,0.040,none,0,2264798,70,,,"ECO useful skew down to sg13g2_buf_1; views' insertion 1.56 / 1.00 / 0.68 ns slow, typical, fast"
top-1,"siderite_mser, 5,237 own cells, engine views of engine-2",global route,,,,overflow,,,,,,"output buffers of engines 1 and 3 in the channel, 134 routes along a 20 um strip"
top-2,same,global route,-0.403,-2.29,0.344,none,,,,,,"no stock port buffers; streams repaired at about 400 ps/mm on Metal3"
top-3,"same, repeater chains on Metal4 and Metal5",global route,0.091,0,0.352,none,,,,,,"chains of sg13g2_buf_16 a millimetre apart, held from repair"
top-4,"same, engine views of engine-5, 40 um margins",final (extracted),0.064,0,0.081,none,0,13267238,91,,,"4,898.96 x 3,061.85 um; clock means +0.032 / +0.030 ns in the layout's estimate, +0.063 / +0.050 ns in flat timing; flat WNS +0.052 ns, hold +0.059 ns"
engine-6,"mser_engine, 93,651 cells (7e9b33e)",final (extracted),0.061,0,0.040,none,0,,,,,"ECO aims at +0.1 ns; sign-off's slack check passes (second whole run); views' insertion 1.65 / 1.05 / 0.72 ns"
top-5,"siderite_mser, engine views of engine-6",final (extracted),0.147,0,0.077,none,0,,,,,"flat timing of both levels: setup +0.061 ns, hold +0.059 ns, means +0.008 / +0.027 ns; shift reset path -0.388 ns; block insertion 3.14 / 2.00 / 1.39 ns"
top-6,"siderite_mser, engine views of engine-6 (fb6fd30)",final (extracted),0.194,0,0.090,none,0,13271351,91,,,"rst_n to the engines' rst_n pins held to 4.6 ns in the layout; flat timing of both levels: setup +0.061 ns, hold +0.059 ns, shift +0.200 ns, means -0.026 / +0.003 ns; block insertion 3.18 / 2.03 / 1.42 ns; rebuilt from c7f5ac8 with the same figures"
top-7,"siderite_mser, engine views of engine-6 with split supply pins (4e2117f)",final (extracted),0.206,0,0.058,none,0,13270144,91,,,"new supply band (24 and 22 um collectors, VSS through breaks, Metal5 bar, 26 um bridges with 132 TopVia1 cuts); flat timing of both levels: setup +0.061 ns, hold +0.059 ns, shift +0.440 ns, means -0.029 / +0.002 ns"
engine-7,"mser_engine, 94,125 cells (392c18d)",final (extracted),0.098,0,0.036,none,0,,67,,,"release 1.2 RTL and outline (2,339.04 x 1,402.38 um), port placement regions; sign-off (run 8): setup +0.064 ns, hold +0.037 ns, 115,426 placed cells"
top-8,"siderite_mser, engine views of engine-7 (392c18d)",final (extracted),0.117,0,0.029,none,0,,,,,"release 1.2 outline (4,932.32 x 3,082.70 um); ring_clk 10 ns after clk in shift; sign-off timing of run 8: setup +0.300 ns, hold +0.072 ns"
