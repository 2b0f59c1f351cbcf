run,netlist,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,wall_s,peak_gb,note
place-1,"ENGINES=2, 158,905 cells",detail placement,-3.64,-4988,,,,3910466,66,70,2.0,first placement; read-data registers up to 1.4 mm from their macros; -1.21 ns after a trial setup repair
place-2,same,detail placement (failed check),-5.30,-10018,,,,,,,,read-data registers fixed inside the hold strip (DPL-9532); scan_en buffered as a chain of 74
place-3,same,detail placement,-1.21,-1193,,,,3884937,66,187,2.0,scan enable tree and read-data registers beyond the hold strip; before setup repair -3.06 and -4155
cts-1,same,clock tree and repair,-1.34,-1462,0.10,,,4026089,68,150,2.6,macro clock pins -0.048 to +0.018 ns and port registers within 0.049 ns of the mean arrival
groute-1,same,global route (failed),,,,"18% of the die over capacity, up to 1158%",,,,61,1.4,GRT-1285: 3484 nets across the north macro row of engine 1 for 2386 tracks; half of each engine's registers placed in the other band
