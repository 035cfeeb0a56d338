run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,instances,record
place_first,6b5870c,place,0.95,0.00,,,,5137106,74627,place_first.rst
ci_first,5f080f6,place,0.95,0.00,,,,5137106,74627,ci_first.rst
