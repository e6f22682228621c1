run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,2026-12-20,5ab09b1+,place,-0.044,-0.185,-0.033,1071,,12148.7,FAST before the corner pins; first full netlist (69808 cells) on a 45571 um2 core
001,2026-12-20,5ab09b1+,place,0.000,0.000,-0.035,951,,12268.8,FAST after rst_core_n and the readies moved to the south-west corner; SLOW met; overflow is tracks over 115% in a trial route
002,2026-12-20,5ab09b1+,place,0.000,0.000,-0.035,845,,12327.1,FAST at density 0.58 (0.55 0.62 0.66 and a 42 um spine tried); SLOW met
003,2026-12-20,ade7b3f+,place,-0.069,-0.981,-0.035,528,,9499.1,FAST on the 41164 um2 core sized from 0975d1a's synthesis; ready gates in the spine
003,2026-12-20,f2236d4,place,-0.038,-0.962,-0.035,564,,9444.5,FAST with the ready gates in the south-west corner; 73 endpoints miss; utilization 58.7%
003,2026-12-20,f2236d4,place,0.000,0.000,-0.035,564,,9444.5,SLOW with the ready gates in the south-west corner; worst slack +0.091
007,2026-12-20,d6499d1,signoff,0.037,0.000,0.008,0,0,10596.7,whole sign-off on the routed layout of d6499d1: SIGNOFF FAIL (port buffer net names stop the netlist checks; 33 slews on the scan enable tree; no record)
004,2026-12-20,59d24bb+,cts,0.000,0.000,0.015,,,9750.9,tree on run 003's placement (netlist of 0975d1a); FAST worst +0.012 SLOW +0.040 after repair; hold at FF; skew 70.2 ps and insertion 330 ps at SS on estimated wires
005,2026-12-20,59d24bb+,final,0.000,0.000,0.014,0,0,,first route to GDS on 0975d1a; FAST worst +0.007 extracted; 7 gcell edges into the routing reserve; sign-off: routing passes; 59 ports without buffer; output hold -0.8 ps at TT; clocks timed out
006,2026-12-20,01a8a68,final,0.000,0.000,0.010,0,0,10071.9,TT timed; port buffers; one clock buffer per SRAM pin; FAST worst +0.026; hold at TT; sign-off: 19 scan enable slews; SHIFT scan input hold -0.7 ps at FF
008,2026-12-20,01a8a68+,final,0.000,0.000,0.012,0,0,10608.3,whole flow again from synthesis of d6499d1 with six scenes; FAST worst +0.038; 125 gcell edges into the reserve; sign-off: slack and routing pass; 9 scan enable slews at 322 ps
009,2026-12-20,d6beb5f,final,0.000,0.000,0.013,0,0,10622.7,every scan enable driver x8; FAST worst +0.039; skew 64.8 ps; sign-off: slack and routing pass and no slew misses; ck_core_out found at 334 ps
010,2026-12-20,d6beb5f+,final,0.000,0.000,0.013,0,0,10605.5,forwarded clock off the tree; port buffer nets renamed; FAST worst +0.024; skew 78.9 ps; ck_core_out 110 ps at TT; sign-off: slack and routing pass and no slew misses
011,2026-12-20,e96b09d,final,0.000,0.000,0.012,0,0,10611.4,final layout of d6499d1; FAST worst +0.013 SLOW +0.146 in the flow; skew 61.7 ps; insertion 335 ps; ck_core_out 168 ps; sign-off: slack and routing and clocks pass (setup +0.015 hold +0.007) and no slew misses
012,2026-12-20,a1040df,signoff,0.015,0.000,0.007,0,0,10611.4,whole sign-off on run 011's layout rebuilt from a clean folder: SIGNOFF FAIL with 20 passed; the routed netlist is read and gatesim equiv rtl power ir parasitics pass (stale pending rows); 15 unread APB inputs; reset bypass and rate select crossings
013,2026-12-20,acf0d76,final,0.008,0.000,0.016,0,0,10670.4,frozen RTL (reset bypass from library cells; drain clock runs after each allocation); sign-off stopped in clocks: electrical fails on 9 scan enable loads at 329 ps; insertion 352.5 ps over 350
014,2026-12-20,c83c215,final,0.013,0.000,0.016,0,0,10673.2,insertion stage swaps 9 leaf clock cells to SLVT: insertion 343.4 ps and skew 54.5 ps; sign-off stopped after electrical failed as in 013
015,2026-12-20,b2353a6,signoff,0.027,0.000,0.016,0,0,10725.2,scan enable drivers made x8 again after the ECO's repairs; whole sign-off SIGNOFF PASS (28 passed) with --record; insertion 343.3 ps skew 54.3 ps; idle power 2.21%; IR drop 7.94 mV
016,2026-12-20,7c402df,final,0.005,0.000,0.015,0,,10670.4,RTL with the reset-gated valids; forwarded clock of 2 LVT and 2 SLVT BUFx3 buffers: ck_core_out 150.9 to 174.7 ps at SS but 108.5 ps at TT against 110; flow figures only
017,2026-12-20,f22b71d,final,0.022,0.000,0.015,0,0,10674.8,forwarded clock of SLVT buffers and a hold buffer with the TT and FF rows derived again: spread inside every window (0.6 ps at TT); sign-off --only logic layout and timing: slack +28.6 ps FAST and +14.1 ps hold; sdc failed on the 10 ns rst_apb_n bound
018,2026-12-20,b8e43a3,signoff,0.014,0.000,0.008,0,0,10507.5,clean checkout with build/ empty: make signoff SIGNOFF_FLAGS=--record from synthesis; SIGNOFF PASS (29 passed); ck_core_out inside every window; skew 69.8 ps; insertion 344.2 ps; idle power 2.11%; IR 8.79 mV; die 42967 um2
019,2026-12-20,e2cd088,release,0.014,0.000,0.008,0,0,10507.5,signoff run --release on run 018's build: SIGNOFF PASS (30 passed) with every recorded figure within 2%; release 1.0
020,2026-12-20,8bb4dfd,views,0.014,0.000,0.008,0,0,10507.5,Liberty comparison on run 018's views with all arrivals found before the port-group searches: all nine mode and corner sessions in 4.6 min; SHIFT at TT and FF within 0.4 and 0.5 ps of flat timing once derated
021,2026-12-20,8bb4dfd,signoff,0.014,0.000,0.008,0,0,10507.5,clean checkout with build/ empty: make signoff (exit 0) from synthesis in 113 min; SIGNOFF PASS (30 passed) with every figure as recorded by run 018; same DEF (89b48183); Liberty comparison of all nine sessions
022,2026-12-20,8bb4dfd,release,0.014,0.000,0.008,0,0,10507.5,signoff run --release on run 021's build: SIGNOFF PASS (30 passed), record within 2%, release true, signoff/pending empty; release 1.0
023,2026-12-21,fc0a740+,signoff,0.014,0.000,0.008,0,0,10509.5,first sign-off of the release 1.1 ECO on release 1.0's rebuilt layout (digest 89b48183): SIGNOFF FAIL; equiv and rtl on the eight pick_slot flops (condition matched by random simulation only); dr_last without a port buffer; a planted fault broke an eco patch; frozen passed (24 added; 4 removed; 48 nets)
024,2026-12-21,89d908b,signoff,0.014,0.000,0.008,0,0,10509.5,clean checkout with build/ empty: make signoff --record; base DEF 89b48183 rebuilt and checked; ECO patch proved in round 2; SIGNOFF PASS (30 passed) with frozen (25 added; 4 removed; 0 resized or moved; 49 nets); every project step passed but the clock report (stopped by the kernel for memory beside run 025) which passed when run again; release 1.1
025,2026-12-21,89d908b,release,0.014,0.000,0.008,0,0,10509.5,signoff run --release on run 024's build: SIGNOFF PASS (31 passed); record within 2% (every figure equal); release true; signoff/pending empty; release 1.1
026,2026-12-21,89d908b,slack,0.014,0.000,0.008,0,0,10507.5,signoff run --only slack on release 1.0's layout as rebuilt for run 024 (base DEF 89b48183): per mode and corner setup and hold of release 1.0 for the comparison in runs/024
027,2026-12-21,3a02628+,cts,0.015,0.000,0.014,,,,release 1.0's tree stage with the chains laid again by leaf (hold cells on scan links 2061 to 194) and hold repair with delay cells padding only ends under the margin (4297 hold cells to 1159); development of release 2.0
027,2026-12-21,455f707+,signoff,0.055,0.000,0.010,0,0,10189.9,first whole layout of release 2.0 (spares; decap in every gap; 1384 hold cells): SIGNOFF FAIL on electrical (rst_core_n met logic) and record (release 1.1's figures)
027,2026-12-21,455f707,slack,0.038,0.000,0.011,0,0,10212.3,decap sized to 62 pF and port buffers placed again after each repair: signoff --only slack electrical passed; forwarded clock inside every row
028,2026-12-21,444c8bc,signoff,0.038,0.000,0.011,0,0,10212.3,clean checkout: SIGNOFF PASS (28 passed; lock not applicable without the lock beside the clone) but make compare-views failed on 1368 signal pins placed afresh; stopped during idle power
029,2026-12-21,8f74434,slack,0.008,0.000,0.008,0,,10264.1,clean checkout with release 1.1's pins: electrical failed on the scan_mode tree (694 ps) and FAST setup +8.2 ps missed the +14.4 ps goal; stopped during the sdc check
030,2026-12-21,5c5558a,signoff,0.0335,0.000,0.0086,0,0,10226.0,clean checkout with build/ empty: make signoff --record exit 0 in 76 minutes; SIGNOFF PASS (29 passed); every project step passed; 1575 hold cells (127.3 um2); spares 1309 within 14.61 um; decap 62.0 pF; LEF equal to release 1.1; release 2.0
031,2026-12-21,5c5558a,release,0.0335,0.000,0.0086,0,0,10226.0,signoff run --release on run 030 build after make signoff ended: SIGNOFF PASS (30 passed); record within 2% (23 of 23); release true; signoff/pending empty; release 2.0
032,2026-12-22,e5cfea8,signoff,0.0335,0.000,0.0086,0,0,10226.0,release 2.1 ECO on release 2.0's build in the development checkout: 37 spares; SIGNOFF FAIL on crossings (flush request not listed) and frozen (start database schema); both mended and passed alone; frozen probe: M1 to M7 and V1 to V6 changed
033,2026-12-22,260ab91,signoff,0.0335,0.000,0.0086,0,0,10226.0,clean checkout with build/ empty: base rebuilt (8771863b) then ECO (224d47c4); make signoff --record exit 0 in 108 minutes; SIGNOFF PASS (30 passed, frozen and goals included); 0 cells added removed moved resized; 82 nets rerouted; every project step passed; release 2.1
034,2026-12-22,260ab91,release,0.0335,0.000,0.0086,0,0,10226.0,signoff run --release on run 033 build after make signoff ended: SIGNOFF PASS (31 passed); record within 2% (24 of 24); release true; signoff/pending empty; release 2.1
035,2026-12-22,f06245d,final,0.037,0.000,0.012,0,0,,release 2.1's RTL folded into rtl/ and laid out by the flow unchanged (flow's timer); worst core paths in the drain scheduler's full-row search
035,2026-12-22,0127709,final,0.041,0.000,0.003,0,0,,drain mend laid out (flow's timer): FAST +41 ps; SHIFT hold at FF +3 ps; not signed off
036,2026-12-22,5723a71,signoff,0.050,0.000,0.006,0,0,10388.0,development make signoff --record: SIGNOFF FAIL on power and ir (power workload named no bench run); clock report insertion 379.2 ps over 350 (tree 8 to 11 levels)
036,2026-12-22,56ee766,signoff,0.0641,0.000,0.0071,0,0,10322.0,development make signoff --record with leaf clusters of 40 within 60 um: SIGNOFF PASS (29 passed); insertion 339.0 ps; worst-paths and routed scan trace failed and were mended (ccf62f9 and 4a594e6)
037,2026-12-22,4a594e6,release,0.0641,0.000,0.0071,0,0,10322.0,clean checkout with build/ empty: make signoff --release exit 0 in 52 minutes; SIGNOFF PASS (30 passed); record within 2% (24 of 24); release true; routed DEF 46a0d503 as run 036; every project step passed; release 3.0
038,2026-12-22,9372621,place,-0.088,-4.201,-0.034,,,,look-ahead first form: synthesis estimate -70 ps; stopped in the tree stage; a rewrite then missed by 302 ps in the estimate (ripple free-head select)
038,2026-12-22,0ae9b3f,final,0.062,0.000,0.027,0,0,,look-ahead with one-hot free-head select (estimate +9 ps): placement -96 ps; sign-off passed up to gate simulation; stopped when the design review found H3
039,2026-12-22,02c3327,signoff,0.0480,0.000,0.0100,0,0,10779.5,development make signoff --record: SIGNOFF PASS (29 passed); three planted cases no longer fitted the RTL and were mended (15c7775 and a6a43b3); mutant survivor 6 led to drain_free_head (f939459)
040,2026-12-23,c0d278a,release,0.0480,0.000,0.0100,0,0,10779.5,clean checkout with build/ empty: make signoff --release exit 0 in 59 minutes; SIGNOFF PASS (30 passed); record within 2% (24 of 24); release true; routed DEF 5a557191 as run 039; every project step passed; mutants 28/30 and 18/20; release 4.0
041,2026-12-23,4299d0c,synth,0.012,,,,,,burst start on time and stale pick hand-over: synthesis 55312 cells met by 12 ps; sweep 72 refusals with room (82 before); a second link read (not committed) gave 47 but no change at the drain port and 58942 cells missing by 17 ps; left out
041,2026-12-23,448e496,synth,,,,,,,victim only while its row is full: sweep 59 refusals with room and 3 next to a drain-port gap; 26 interleave streams lose one gap each
042,2026-12-23,3311456,signoff,0.0720,0.000,0.0063,0,0,10649.7,development make signoff --record at RTL fb2b2c2: SIGNOFF PASS (29 passed); ck_core_out 152.4 to 176.8 ps at SS over its 175 ps bound (BUFx12f root); figures not kept; root set to BUFx6f in the tree stage (0a8b2db)
043,2026-12-23,0a8b2db,signoff,0.0629,0.000,0.0052,0,0,10656.5,development make signoff --record: SIGNOFF PASS (29 passed); ck_core_out inside all windows; the deep-stream planted case no longer failed and was mended (9f1d497 f09f8be); routed DEF ac51e8f7
044,2026-12-23,746eb05,release,0.0629,0.000,0.0052,0,0,10656.5,clean checkout with build/ empty: make signoff --release exit 0 in 60 minutes; SIGNOFF PASS (30 passed); record within 2% (24 of 24); release true; routed DEF ac51e8f7 as run 043; every project step passed; mutants 28/30 and 18/20; release 5.0
045,2026-12-23,e5591cf,signoff,0.0476,0.000,0.0087,0,0,11191.9,drain search trial and first development make signoff --record with bench patch 6: SIGNOFF PASS (29 passed); sweep 59 to 1 refusals with room; worst setup path through the search; insertion 344.1 ps; stopped during idle power for the design review's fault H8; figures not kept
046,2026-12-23,40b3fe1,signoff,0.0647,0.000,0.0066,0,0,11346.2,development make signoff --record: SIGNOFF PASS (29 passed); two planted cases no longer ran as meant and were mended (7bc1361); mutant survivor in the search got drain_rewrite_rows (19560bf); routed DEF d918c35c
047,2026-12-23,200e709,release,0.0647,0.000,0.0066,0,0,11346.2,clean checkout with build/ empty: make signoff --release exit 0 in 56 minutes; SIGNOFF PASS (30 passed); record 24 of 24; release true; routed DEF d918c35c as run 046; every project step passed; mutants 28/30 and 18/20 with survivor 13 in the search still counted; release 6.0
048,2026-12-24,611ffab,function,,,,,,,bench patch 7 (reset_full_rows) for the count of filled rows without its reset: make function passes (bench 18 of 18; same four mutant survivors); --only faults 3 of 3 with the new planted fault caught by the reset_core run
049,2026-12-24,611ffab,release,0.0647,0.000,0.0066,0,0,11346.2,clean checkout with build/ empty: make signoff --release exit 0 in 65 minutes; SIGNOFF PASS (30 passed); record 24 of 24; release true; routed DEF d918c35c as runs 046 and 047; faults 3 of 3 with filled_count_no_reset; bench patch 7; release 6.0
