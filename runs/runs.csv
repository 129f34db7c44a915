run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,001-first-placement.rst,detailed placement,-42.3,-796.9,-6.2,16,0,14121
