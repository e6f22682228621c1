run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,2026-12-20,5ab09b1+,place,-0.044,-0.185,-0.033,1071,,12148.7,FAST before the corner pins; first full netlist (69808 cells) on a 45571 um2 core
001,2026-12-20,5ab09b1+,place,0.000,0.000,-0.035,951,,12268.8,FAST after rst_core_n and the readies moved to the south-west corner; SLOW met; overflow is tracks over 115% in a trial route
002,2026-12-20,5ab09b1+,place,0.000,0.000,-0.035,845,,12327.1,FAST at density 0.58 (0.55 0.62 0.66 and a 42 um spine tried); SLOW met
003,2026-12-20,ade7b3f+,place,-0.069,-0.981,-0.035,528,,9499.1,FAST on the 41164 um2 core sized from 0975d1a's synthesis; ready gates in the spine
003,2026-12-20,f2236d4,place,-0.038,-0.962,-0.035,564,,9444.5,FAST with the ready gates in the south-west corner; 73 endpoints miss; utilization 58.7%
003,2026-12-20,f2236d4,place,0.000,0.000,-0.035,564,,9444.5,SLOW with the ready gates in the south-west corner; worst slack +0.091
007,2026-12-20,d6499d1,signoff,0.037,0.000,0.008,0,0,10596.7,whole sign-off on the routed layout of d6499d1: SIGNOFF FAIL (port buffer net names stop the netlist checks; 33 slews on the scan enable tree; no record)
