level,stage,cells,registers,clock_gates,macros,lvt,slvt,slvt_pct
exu_exec,synthesis,11335,2403,1,0,10614,721,6.4
exu_thread,synthesis,11559,3249,22,4,10959,600,5.2
exu_top,synthesis,12011,2581,1,5,11783,228,1.9
