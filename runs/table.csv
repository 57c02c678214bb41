run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
top-pdn-1,top,2_floorplan,,,,,,,,PSM-0069 with the core equal to the die (edge rail vias dropped by PDN-0195) on the provisional abstract
top-place-1,top,3_pdn,,,,,,,,DPL-0036 on a repeater over a partition at the default legalization displacement
top-place-2,top,4_place,-0.612,-79.928,-0.005,,,,,port registers not fenced; 558 setup violations; partitions untimed; ideal clocks
top-place-3,top,4_place,-0.585,-14.685,-0.004,,,3188,10002ea,port registers fenced; 101 setup violations; partitions untimed; ideal clocks; area is the top's own cells without taps
