run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
placement-1,detailed placement,1.936,0.000,0.285,0.099,,743543
placement-2,detailed placement,1.924,0.000,0.286,0.099,,753267
area-mapping-24,detailed placement,-7.604,-1290.196,0.289,,,
placement-3,detailed placement,1.031,0.000,0.286,0.099,,753000
route-1a,global route (stopped),0.295,0.000,,52673,,
route-1b,global route (stopped),0.739,0.000,0.050,5760,,821144
route-1d,global route (overflow left),0.739,0.000,0.050,271,,821144
route-1e,global route,0.739,0.000,0.050,0,,821144
