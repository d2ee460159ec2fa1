run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
placement-1,detailed placement,1.936,0.000,0.285,0.099,,743543
placement-2,detailed placement,1.924,0.000,0.286,0.099,,753267
area-mapping-24,detailed placement,-7.604,-1290.196,0.289,,,
placement-3,detailed placement,1.031,0.000,0.286,0.099,,753000
