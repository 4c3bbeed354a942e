run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
flow_01_first_place,0680c6b+,place,25.7,0.0,-81334.1,n/a,n/a,10650,81888,"flow constraints at SS and FF with ideal clocks; hold is the scan_en multicycle fault; scan swap missed 104 flops; FIFO channel without rows"
flow_02_place,3acdb56+,place,22.8,0.0,-11.4,n/a,n/a,10652,82229,"flow constraints at SS and FF with ideal clocks; hold before repair; 16 chains of 472-473"
flow_03_ci_flow,e320676+,place,-1.0,-1.8,-11.4,n/a,n/a,8995,68488,"LANES 3; make ci-flow passed; flow constraints at SS and FF with ideal clocks; hold before repair; + means uncommitted RTL edits in the tree"
synth_units,e320676+,synth,n/a,n/a,n/a,n/a,n/a,8161,64466,"LANES 3; flat netlist; split per unit from a hierarchical synthesis of 93618 cells"
