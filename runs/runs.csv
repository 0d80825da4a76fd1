run,date_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
place-01,2026-12-20 e6cc5a1,place,76.4,0.0,0.0,130,,7386.9,48580,first placement of the synthesized netlist; SS setup and FF hold with ideal clocks; overflow from a global route of the placed design
synth-01-tcm0,2026-12-20 f26b855,synth,1.7,,,,,5153.9,34658,TCM_LEVELS 0; slack by the synthesis layout estimate at SS; raw worst -121 ps before buffering
synth-01-tcm1,2026-12-20 f26b855,synth,0.7,,,,,6265.0,43273,TCM_LEVELS 1; slack by the synthesis layout estimate at SS; raw worst -136 ps before buffering
synth-01-tcm2,2026-12-20 f26b855,synth,-12.4,,,,,6970.0,47945,TCM_LEVELS 2 (chosen); slack by the synthesis layout estimate at SS; csr_core read mux; raw worst -81 ps before buffering
place-02,2026-12-20 c5d9fe0,place,83.5,0.0,0.0,213,,8305.8,53591,TCM_LEVELS 2 netlist; dont-use list kept in every repair (58.9 ps with xp cells); overflow from a global route of the placed design
place-03,2026-12-20 c5d9fe0,place,76.7,0.0,2.1,1829,,8371.7,54447,experiment: edge registers held in regions along the west and east edges; rejected for the overflow
cts-01,2026-12-20 1518214,cts,0.0,0.0,15.0,,,8917.6,62660,first tree; insertion max 377.7 ps over the 350 limit; skew 19.7; macro offsets -52 to -63; slack is the flow's over both corners (no violation reported)
cts-02,2026-12-20 3255723,cts,59.0,0.0,12.4,,,8885.6,62218,root buffer at the pin; insertion max 326.4; skew 15.4; port spread 6.5; macro offsets -62 to -71; SS setup and FF hold by corner; hold buffers 6.76%; SLVT 2.6%
cts-02-grt,2026-12-20 3255723,grt,34.9,0.0,9.8,368,,9099.0,64877,global route of cts-02 (LVT tree); insertion max 356.3 over the 350 limit; nominal 340.6; macro offsets -79 to -94; hold buffers 8.95%
cts-02-slvt-grt,2026-12-20 3255723,grt,92.2,0.0,11.5,365,,9087.9,64250,trial: cts-02 with SLVT tree cells set on the make command line; global route insertion 316.7; macro offsets -82 to -103; hold buffers 8.54%
cts-02-aim48-grt,2026-12-20 3255723,grt,,,,,,,,trial: SLVT tree and macro aim 48 ps at placement estimates; global route macro offsets -54 -74 -54 -71; hand-set aim rejected for timing the schedule on global routes
cts-03,2026-12-20 d8dd7c3,cts,35.1,0.0,11.7,,,8863.2,61789,SLVT tree; macro schedule timed on global routes; placement estimate at the end of CTS: insertion 291.8 skew 24.2 macro offsets -52 to -58; hold buffers 6.42%
cts-03-grt,2026-12-20 d8dd7c3,grt,71.9,0.0,15.0,338,,9103.9,64259,global route of cts-03; insertion 307.3 skew 27.3 port spread 12.0 macro offsets -71 to -73; hold buffers 8.48%; SLVT 3.74%
route-01-grt,2026-12-20 330f568,grt,105.5,0.0,14.6,259,,9200.8,64074,global route of cts-03 rebuilt from committed files; insertion 288.8 skew 26.3 port spread 9.2 macro offsets -63 to -73; hold buffers 8.29%; SLVT 4.26%
route-01,2026-12-20 330f568,final,113.6,0.0,10.7,,0,,,detailed route clean in 15 s; sign-off timing: clock mux select slew 0.41 ns; clk_core port without buffer; shift hold -207 ps (APB tree 260 ps ahead of the core tree)
eco-trials,2026-12-20 c3b3b08,eco,,,,,,,,scan shift ECO trials: both corners in a session (4601 and 1959 buffers); full APB balance (SS setup -1.1 and -12.2); scan_clk buffer in the clock tree hook left 2 router shorts
route-02-grt,2026-12-20 c3b3b08,grt,93.3,0.0,15.0,252,,9228.4,63971,select repeater and clk_core port buffer; hold buffers 8.37%; SLVT 4.12%
route-02,2026-12-20 c3b3b08,final,107.9,0.0,8.3,,0,9237.1,64084,after the shift ECO (100 hold and 13 clock path buffers); shift hold SS +21.9 FF +3.1; insertion 298.8 skew 25.4 port spread -6.1 macro offsets -60.6 to -67.3; hold buffers 8.45%; SLVT 4.11%
route-03,2026-12-20 2aefbe8,final,105.0,0.0,8.8,252,0,9238.2,64088,detailed route from M2 (no signal wire on M1) to cure V0.M1.AUX.3; shift hold SS +23.1 FF +2.1 after the ECO; insertion 300.7 skew 25.2 port spread +6.6 macro offsets -62.5 to -67.6; hold buffers 8.46%; SLVT 4.11%
signoff-01,2026-12-20 c3b3b08,signoff,106.4,0.0,5.9,,213,9237.1,64084,full sign-off of route-02: 25 checks pass; structure and crossings failed on unlisted ignored APB inputs and the APB chain's scan_out (listed since); DRC 177 M6.W.2 and 34 V7.M7.EN.1 on grid via stacks and 2 V0.M1.AUX.3; hold is shift mode at FF
signoff-02,2026-12-20 7453e34,signoff,93.7,0.0,4.7,,209,9238.2,64088,full sign-off of route-03 with --record: 27 checks pass; DRC 175 M6.W.2 and 34 V7.M7.EN.1 on the grid's M5-to-M8 via stacks; hold is shift mode at FF
grid-01,2026-12-20 7453e34,final,89.7,0.0,10.2,219,0,9206.3,64189,trial on a scratch grid script with M6 and M7 straps between M5 and M8: sign-off drc grid routing and ir pass; drop VDD 1.55% VSS 1.74%; hold buffers 8.48%; not taken into the grid script
route-04,2026-12-20 b9e949d,final,89.7,0.0,10.2,219,0,9206.3,64189,grid with M6 and M7 landing straps (trial grid-01 taken in); insertion 310.5 skew 29.5 port spread +16.1 macro offsets -61.0 to -72.0 on the final SPEF; hold buffers 8.48%; SLVT 3.92%
signoff-03,2026-12-20 3923e6f,signoff,97.7,0.0,7.2,,0,9206.3,64189,full sign-off of route-04 with --record: 27 checks pass; drc failed only on two stale pending rows (no marker in the judged rules); hold is shift mode at FF
signoff-04,2026-12-20 ecf7a60,signoff,97.7,0.0,7.2,,0,9206.3,64189,full sign-off of route-04 with the current pending list: SIGNOFF PASS (29 checks; 5 not applicable)
views-01,2026-12-20 1fdd649,views,,,,,,,,hand-off views of route-04 at SS TT FF with one extraction under each corner's SPEF name; LEF 2341 pins exact; Liberty arcs within 3.6 ps of OpenSTA at SS (2.7 TT and 2.3 FF); hold arc of scan_in[15] on pclk accepted; both mode SDCs read clean; check-views-bad fails on each broken copy
route-05,2026-12-20 ef4b343,final,89.2,0.0,11.4,162,0,9188.6,63464,three register groups scheduled (offset copies -49.6 ps; compare control -39.8 ps; BIP-8 word parity +31.0 ps) besides the macros (-64.4 to -76.6 ps); feedback classes at SS 152.6 (BIP-8) 158.3 (lock) 128.1 (history) 95.3 (counters); insertion 330.9 skew 40.2 port spread 23.0; hold buffers 8.15%; SLVT 4.02%
signoff-05,2026-12-20 418f4cf,signoff,101.1,0.0,6.1,,0,9188.6,63464,make signoff from a clean checkout on route-05 under the limits of RTL freeze: SIGNOFF PASS (29 checks; 5 not applicable); drop VDD 1.52% VSS 1.72%; hold is shift mode at FF
route-06,2026-12-20 3d38391,final,67.7,0.0,11.1,240,0,9207.8,63760,review fixes: groups hung before the macros; late stages held to 350 ps on global routes; macro aim 73 within 5; offsets copies -49.9 compare control -45.1 word parity +30.0 macros -64.0 to -66.6; classes at SS 123.7 (BIP-8) 163.6 (lock) 111.5 (history) 97.8 (counters); insertion 333.0 skew 42.0 port spread 23.1; hold buffers 8.30%; SLVT 4.13%; rebuilt at 2dd2fbc
route-07,2026-12-21 ab07240,final,43.8,0.0,10.8,239,0,9184.6,63930,experiment: offset copies the only register group (-46.7); classes at SS 117.4 (BIP-8) 151.7 (lock) 79.5 (history) 82.0 (counters); insertion 321.1 skew 40.2 port spread 25.7; hold buffers 8.12%; SLVT 2.51%; rejected for the history class
views-02,2026-12-21 2dd2fbc,views,,,,,,,,hand-off views of route-06 with SDCs written from the layout (reference pins resolved); LEF 2341 pins exact; Liberty arcs within 3.7 ps of OpenSTA at SS (2.7 TT and 2.3 FF); both mode SDCs read clean; check-views-bad fails on each broken copy
signoff-06,2026-12-21 2dd2fbc,signoff,81.9,0.0,2.5,,0,9207.8,63760,make signoff --record from a clean checkout on route-06: SIGNOFF PASS (28 checks; 6 not applicable); drop VDD 1.76% VSS 1.68%; mutants 30/30 and 20/20; hold is shift mode at FF
release-1.0,2026-12-21 c8b9c61,signoff,81.9,0.0,2.5,,0,9207.8,63760,signoff --release on the build of signoff-06 (route-06): SIGNOFF PASS (29 checks; 5 not applicable); release true with nothing left out; record 17 of 17
eco-01,2026-12-21 a1971a0,final,47.6,0.0,11.2,,0,9214.0,63817,revision 2 as an ECO on route-06: 57 cells added (4 relearn_last scan flops; decode behind address taps; one gate per edited D pin at its register) none moved; 106 nets routed (sign-off 122); read path SS +50.0 ps (route-06 +70.1) after a first placement at -42.6; insertion 333.1 skew 42.0 port spread 23.1; hold buffers 8.29%; SLVT 4.14%; chain 6 807 flops
views-03,2026-12-21 a1971a0,views,,,,,,,,hand-off views of eco-01; LEF 2341 pins exact; Liberty arcs within 3.7 ps of OpenSTA at SS (2.7 TT and 2.3 FF); both mode SDCs read clean
signoff-eco-01,2026-12-21 62ed15a,signoff,58.3,0.0,2.8,,0,9214.0,63817,signoff run signoff/dfr_revision2.toml --record on eco-01 (patch before the review's bench checks): SIGNOFF PASS (29 checks; 4 not applicable plus record); frozen: 57 added 0 removed 0 resized 0 moved 122 nets rerouted; drop VDD 1.76% VSS 1.68%; mutants 30/30 and 20/20
signoff-07,2026-12-21 62ed15a,signoff,58.3,0.0,2.8,,0,9214.0,63817,make signoff --record from a clean checkout: release 1.0 rebuilt (route-06 again; SIGNOFF PASS dfr 28 checks; every figure equal to signoff-06) then the ECO (eco-01 again) and its sign-off SIGNOFF PASS dfr_revision2 (29 checks); figures in this row are revision 2's; 84 minutes; runs/signoff.csv unchanged
release-1.1,2026-12-21 f0a87ea,signoff,58.3,0.0,2.8,,0,9214.0,63817,signoff run signoff/dfr_revision2.toml --release on the build of signoff-07 (eco-01): SIGNOFF PASS (30 checks; 4 not applicable); release true with nothing left out; record 17 of 17
route-08,2026-12-21 9b9d4a3,final,95.7,0.0,6.0,,,9319.8,65806,release 2.0 first layout: revision 2 from RTL on the release 1.0 outline with 950 spare cells in 50 clusters; sign-off --only timing logic frozen passed; hold buffers 9.18% because the port budgets referenced a rotator offset copy that its group hung 46 ps early
spares-01,2026-12-21 9b9d4a3,final,,,,,,,,spare-cell stage: 7 x 5 grid with 3 AO21 and 3 NOR2 a cluster gave 731 cells and a revision 2 sample reach of 69.2 um (150 registers over 60); 8 x 5 with 4 and 4 gave 950 cells; every kind within 19.3 um and the sample within 52.6 um; check fails on a copy with 310 spares removed
route-09,2026-12-21 8db8f31,final,87.7,0.0,9.1,,0,9256.5,64649,release 2.0 layout: constraints read again after the clock schedule (reference an rx register); hold buffers 8.19%; insertion 327.7 skew 36.1 port spread 22.7; SLVT 3.26%; read path SS +94.7 ps (OpenSTA); equal byte for byte in the clean rebuild
views-04,2026-12-21 8db8f31,views,,,,,,,,hand-off views of route-09; LEF 2341 pins exact; Liberty arcs within 3.7 ps of OpenSTA at SS (2.6 TT and 2.3 FF); both mode SDCs read clean; check-views-bad fails on each broken copy
signoff-08,2026-12-21 8db8f31,signoff,87.7,0.0,9.1,,0,9256.5,64649,make signoff --record from a clean checkout: SIGNOFF PASS (29 checks; 5 not applicable); frozen outline pins and pin order equal to release 1.0 rebuilt from c8b9c61; drop VDD 1.57% VSS 1.67%; mutants 30/30 and 20/20; 57 minutes
release-2.0,2026-12-21 23ba4a7,signoff,87.7,0.0,9.1,,0,9256.5,64649,signoff --release on the build of signoff-08 (route-09): SIGNOFF PASS (30 checks; 4 not applicable); release true with nothing left out; record 17 of 17; frozen outline pins and pin order equal to release 1.0
eco-02,2026-12-21 b7f9876,final,44.1,0.0,9.1,,0,9256.5,64649,revision 3 in metal on route-09: 51 spares in 15 clusters; 0 cells added removed resized or moved; 118 nets routed again; other nets held with fixed wires; read path SS +30.1 ps (OpenSTA); chain 7 804 flops; equal byte for byte in the clean rebuild
signoff-09,2026-12-21 b7f9876,signoff,44.1,0.0,9.1,,0,9256.5,64649,make signoff --record from a clean checkout: SIGNOFF PASS dfr (route-09; 28 checks) and dfr_revision3 (eco-02; 30 checks; frozen base layers pins pin order outline M8 M9 against release 2.0; faults 6 of 6); 99 minutes
signoff-10,2026-12-21 05f0acf,signoff,44.1,0.0,9.1,,0,9256.5,64649,make signoff --record from a fresh clone of the release commit: SIGNOFF PASS dfr (route-09; 29 checks with lock) and dfr_revision3 (eco-02; 30 checks); recorded figures equal to signoff-09; 52 minutes on 15 cores
views-05,2026-12-21 05f0acf,views,,,,,,,,hand-off views of eco-02 (written in signoff-10); LEF 2341 pins exact; Liberty arcs within 3.7 ps of OpenSTA at SS (2.6 TT and 2.3 FF); both mode SDCs read clean
release-2.1,2026-12-21 05f0acf,signoff,44.1,0.0,9.1,,0,9256.5,64649,signoff --release on dfr_revision3 on the build of signoff-10 (eco-02): SIGNOFF PASS (31 checks; 3 not applicable); release true with nothing left unrun; record 17 of 17; frozen base layers pins pin order outline M8 M9 against release 2.0
power-01,2026-12-21 05f0acf,power,,,,,,9256.5,64649,release 2.1 rebuilt from its commit; sign-off power check alone: 150.73 mW at the workload; macros 114.49 (64.00 added; 48.42 clock edges); outside the macros 36.24 (flops 20.12 of which counters 5.55; clock tree 6.97; hold buffers 2.11)
cts-04,2026-12-21 d0f9beb,final,77.6,0.0,10.2,,0,9806.5,71683,first trees with the macro and counter gates: stopped on a held net in the late group; then no tap brought the macros 73 ps early behind ICGx2 LVT (89 to 127 ps a gate) and the nominal tree rose to 337.9 ps; with ICGx4 SLVT the schedule met but hold buffers took 11.28% at 15 ps in hand (8.80% at 12 ps); 931 spares in 49 clusters
route-10,2026-12-21 7590901,final,83.1,0.0,5.1,164,0,9446.9,66895,release 3.0: gated macro and counter clocks; 95.02 mW at the workload (28.74 mW outside the macros; 20.7% below 2.1); insertion 332.2 ps; skew 34.9 ps; macros 63.1 to 78.5 ps early; hold buffers 8.62%; SLVT 4.81%; 950 spares 19.2 um; own equivalence EQUIVALENT
signoff-11,2026-12-21 7590901,signoff,83.1,0.0,5.1,,0,9446.9,66895,make signoff --record on the working build: SIGNOFF PASS dfr (30 checks; goals 4 of 4; faults 11 of 11; frozen outline pins pin order against release 1.0); mutants 29 of 30 and 20 of 20
views-06,2026-12-21 7590901,views,,,,,,,,hand-off views of route-10; LEF 2341 pins exact; Liberty arcs within 3.5 ps of OpenSTA at SS (2.6 TT and 2.3 FF); both mode SDCs read clean
signoff-12,2026-12-21 be0df19,signoff,83.1,0.0,5.1,,0,9446.9,66895,make signoff --record from a fresh clone of the release commit: SIGNOFF PASS dfr (30 checks with lock); layout byte for byte equal to route-10; recorded figures equal to signoff-11; 47 minutes on 15 cores
release-3.0,2026-12-21 be0df19,signoff,83.1,0.0,5.1,,0,9446.9,66895,signoff --release on the build of signoff-12: SIGNOFF PASS (31 checks; 3 not applicable); release true with nothing left unrun; record 18 of 18; power 95.02 mW; goals 4 of 4; faults 11 of 11; mutants 29 of 30 with the locked bench
grade-01,2026-12-21 48950ae,timing,-5.8,-17.7,,,,9446.9,66895,release 3.0's layout (route-10) timed at 800 ps: 5 endpoints fail in sign-off and the worst is the aligner's MFAS select; the own session reads -13.5 ps and also scan_in[15] into the APB chain
synth-02,2026-12-21 1717e49,synth,,,,,,,49475,synthesis at 800 ps with the MFAS select tree; release 3.0's 1378 extra aligner cells traced to the byte rotator's mapping after the monitors' counter gates
route-11,2026-12-21 0871ef7,final,-3.2,-3.2,3.8,203,0,9311.3,66109,first layout at 800 ps: only scan_in[15] into the APB chain's first flop fails (355 ps budget on clk_core into pclk); every register path +90 ps or more
route-12,2026-12-21 cc43662,final,73.0,0.0,6.3,236,0,9288.5,65906,release 4.0 layout: setup +73.0 ps at 800 ps and +161.9 ps at 888.9 ps; hold +6.3 ps (shift FF); insertion 333.2 ps; skew 29.8 ps; hold buffers 7.63%; SLVT 6.48%
signoff-13,2026-12-21 cc43662,signoff,73.0,0.0,6.3,,0,9288.5,65906,signoff/dfr_1g25.toml on route-12 (working build): 26 passed; rtl stopped by memory beside the own checks; power and ir refused the bench's 888.9 ps workload (fixed in b51b824); goals and record followed
power-02,2026-12-21 b51b824,signoff,,,,,,,,power ir and goals of signoff/dfr_1g25.toml on route-12: 97.76 mW at 1.25 GHz (goal at most 104); IR 1.58% VDD and 1.67% VSS
route-13,2026-12-21 9500fcf,final,73.0,0.0,6.3,236,0,9288.5,65906,word parity group off the schedule: DEF byte for byte equal to route-12's
signoff-14,2026-12-21 9500fcf,signoff,161.9,0.0,6.3,,0,9288.5,65906,signoff/dfr.toml on route-13 (working build): 30 passed; record failed on release 3.0's figures; power 94.58 mW at 1.125 GHz; logic power 0.781 of release 2.1's
drc-seeds-01,2026-12-21 9500fcf,signoff,,,,,0,,,sign-off's drc on route-13 with --seed 1 2 3 and 4 (92 of 459 windows each; the default draw in signoff-13 and signoff-14): PASS in all four with 0 judged markers
views-07,2026-12-21 9500fcf,views,,,,,,,,hand-off views of route-12 with an SDC per mode for each grade; first FAIL on a stale accepted scan_in[15] arc; then LEF 2341 pins exact; Liberty within 4.4 ps (SS) 3.1 (TT) and 2.5 (FF); four SDCs clean
signoff-15,2026-12-22 7de89e2,signoff,73.0,0.0,6.3,,0,9288.5,65906,make signoff --record from a fresh clone on a new machine (empty build and HOME): layout rebuilt from the RTL; SIGNOFF PASS dfr_1g25 and SIGNOFF PASS dfr (30 checks each with lock); all 16 figures equal route-12's; own checks equal; 60 minutes on 15 cores
release-4.0,2026-12-22 74c0414,signoff,73.0,0.0,6.3,,0,9288.5,65906,signoff --release under dfr_1g25 then dfr on the build of signoff-15: SIGNOFF PASS each (31 checks; 3 not applicable); nothing unrun; record 17 of 17 and 18 of 18; setup +73.0 and +161.9 ps; power 97.76 and 94.58 mW; mutants 29 of 30 with the locked bench
views-08,2026-12-22 74c0414,views,,,,,,,,hand-off views of signoff-15's build: VIEWS PASS (LEF 2341 pins exact; Liberty within 4.4 ps SS 3.1 TT 2.5 FF; four SDCs clean); check-views-bad failed on each broken copy; own equivalence of the routed netlist EQUIVALENT
drc-seeds-02,2026-12-22 74c0414,signoff,,,,,0,,,sign-off's drc on the GDS of signoff-15's build with --seed 1 2 3 and 4: PASS in all four with 0 judged markers; the same marker counts as drc-seeds-01 on route-13
synth-03,2026-12-22 eba69d1,synth,-10.0,,,,,29312.3,51340,the eight-macro derivative (HISTORY_PAIRED) at 800 ps; slack by the synthesis estimate (a pl_data port); 4.0's netlist unchanged without the define; history +1944 cells
place-04,2026-12-22 eba69d1,place,37.2,0.0,0.0,323,,8582.6,56764,the derivative's floorplan at placement (four macros a bank with pins west into channels of 5.994 um); overflow of the global route 323 GCells (4.0: 171) of which 2 over the banks; floorplan kept
route-13,2026-12-22 a089383,route,-3.3,-3.3,4.2,,0,,,the derivative's first routed layout; sign-off slack and electrical only: setup -3.3 ps at scan_out[1] (functional) and slew 0.14 ps over on a scan enable net; fixed by a functional ECO step
route-14,2026-12-22 c40d452,route,39.0,0.0,4.3,,0,9487.9,66969,the derivative with the functional ECO step; full sign-off on the working build: every check but frozen (release 1.0's macro views; fixed in 449cf60) and record; power 96.84 mW; own checks pass; EQUIVALENT; VIEWS PASS
drc-seeds-03,2026-12-22 460e6fe,signoff,,,,,0,,,sign-off's drc on route-14's GDS (working build; its content was equal by KLayout's layout compare to a clean clone's build of 449cf60) with --seed 1 2 3 and 4 each with its own --out: PASS in all four with 0 judged markers (72301 71458 71576 71218 stock-rule markers; default draw 72944); the reports name no windows so their union was not counted
ci-10,2026-12-22 8c44dce,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: passed in 17 minutes with the derivative's design bench gate activity four-state check flow through placement and early check
signoff-16,2026-12-22 4238dc6,signoff,39.0,0.0,4.3,,0,9487.9,66969,make signoff SIGNOFF_ARGS=--record on a fresh clone with an empty build folder and HOME (new machine; 105 minutes): SIGNOFF PASS dfr_1g25 dfr and dfr_m8_1g25 (30 checks each); the derivative's recorded figures equal route-14's and release 4.0's rows are unchanged; figures here are the derivative's
release-5.0,2026-12-22 df64882,signoff,39.0,0.0,4.3,,0,9487.9,66969,signoff run --release on signoff-16's build at df64882 for dfr_m8_1g25 then dfr_1g25 then dfr (each its own --out; 23 22 and 22 minutes): SIGNOFF PASS in each with 31 checks; not_run empty; record 17/17 17/17 18/18; goals 3/3 3/3 4/4; faults 12/12 11/11 11/11; figures here are the derivative's
timing-classes-02,2026-12-22 df64882,signoff,30.3,0.0,,,,,,make m8-timing-classes on signoff-16's build: 705 setup endpoints at or below 100 ps in 9 classes and none failing (own session; worst 30.3 ps at the aligner MFAS select where sign-off reads 39.0); feedback classes at SS and FF with 37.9 ps or more of setup and 61.2 ps or more of hold
views-09,2026-12-22 df64882,signoff,,,,,,,,the derivative's view check by its own command line on signoff-16's views: VIEWS PASS (GDS and netlist equal the final layout's; LEF 2341 pins exact; Liberty arcs within 5.0 ps at SS TT and FF; func_1g25 and shift_1g25 SDCs clean)
ci-11,2026-12-22 4238dc6,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME on the new machine: passed in 19 minutes
ci-12,2026-12-22 e9f07e2,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: passed in 17 minutes
layout-4.0-compare,2026-12-22 74c0414,route,,,,,,,,make final in a fresh clone of release 4.0's commit 74c0414: its final DEF is byte-equal (SHA-256) to the default build of signoff-16
capture-before-4.0,2026-12-22 9b0733a,signoff,73.0,0.0,6.3,,,,,signoff run signoff/dfr_1g25.toml --only slack constrained exceptions sdc on release 4.0's layout rebuilt at 2602ce1: PASS; capture at SS TT FF meets setup and hold; ends between the clock trees down to 10.9 ps at FF (runs/capture-01.rst)
capture-before-m8,2026-12-22 9b0733a,signoff,39.0,0.0,4.3,,,,,the same on the derivative's layout rebuilt at 2602ce1: PASS; ends between the clock trees down to 7.4 ps at FF (runs/capture-01.rst)
capture-01,2026-12-22 305dca6,eco,73.0,0.0,6.3,,,,,capture delay step at FF (margin 25 ps): 102 buffers in release 4.0 and 100 in the derivative in two rounds; signoff --only slack clocks electrical PASS on both; ends between the trees 25.3 ps (4.0) and 26.2 ps (derivative) at FF; func and shift worst figures unchanged (runs/capture-01.rst)
early-capture,2026-12-22 305dca6,signoff,,,,,,,,signoff run --early on both products' placed DEFs with the capture mode: PASS (constrained 26 of 26; sdc 31 of 31)
crossings-capture,2026-12-22 5e406d8,signoff,,,,,,,,signoff run signoff/dfr_1g25.toml --only crossings after the capture reset entry: PASS 10 of 10 (the first make signoff at 5a3d8e0 failed crossings in capture: 4 reset crossings with no entry)
scan-desc-01,2026-12-22 305dca6,checks,,,,,,,,make scan-description and m8-scan-description: the description of each routed DEF equals the shift simulation flop by flop (16 chains; 12151 and 12159 flops); check-scan-description-bad fails on two exchanged flops as it should
activity-01,2026-12-22 5a3d8e0,checks,,,,,,,,make gate-activity and m8-gate-activity against the accesses decoded from the bench's traffic: PASS in the workload and the history run (64 readouts); gate-activity-bad fails on the gate left open and the widened enable; the old check passed the widened enable; sign-off --only faults PASS 12 of 12 and 13 of 13
bench-rev4-01,2026-12-22 c116f9a,bench,,,,,,,,bench revision 4 patch: passes on the RTL of both products at TCM_LEVELS 0 1 2 and on their synthesized and routed netlists; fails on the row-constant mutant; sign-off mutant draw on a patched copy 30 of 30 and 20 of 20 (runs/bench-rev4-01.rst)
ci-13,2026-12-22 5a3d8e0,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: passed in 22 minutes (with the capture mode in the early check)
signoff-17,2026-12-22 259263b,signoff,73.0,0.0,6.3,,0,9295.9,66008,fresh clone with an empty build folder and HOME: layouts rebuilt from the RTL at fe01da6 then the three sign-off runs with --record by hand two at a time: SIGNOFF PASS dfr_1g25 dfr and dfr_m8_1g25 (30 checks each; capture timed at SS TT FF); figures here are release 4.0's at 1.25 GHz; derivative setup 39.0 hold 4.3 power 96.84 mW (runs/signoff-17.rst)
views-10,2026-12-22 259263b,signoff,,,,,,,,check_views on release 4.0's views of signoff-17's clone by the Makefile's command line: VIEWS PASS (LEF 2341 pins; Liberty within 5.0 ps at SS TT FF; func shift and capture SDCs of both grades clean)
ci-14,2026-12-22 fdb85f6,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: passed in 20 minutes
monitor-01,2026-12-23 8dd62bd,bench,,,,,,,,monitor rules bench (restart constant rehunt after_done core_reset) fails on the RTL before the mends of 9cc155a and passes after at TCM_LEVELS 2 1 0 and in the derivative; three faults of the old rules; model tests (runs/monitor-01.rst)
route-15,2026-12-23 01f7d5a,final,54.1,0.0,12.0,,,9350.6,66513,both layouts with the monitor mends and the step for late gated branches; flow figures of release 4.0's block; insertion 337.6 ps skew 35.3 ps hold buffers 7.94%; derivative setup 35.9 insertion 339.6 skew 28.9 hold buffers 9.64% (runs/route-15.rst)
signoff-18,2026-12-23 01f7d5a,signoff,62.3,0.0,7.8,,0,9350.6,66513,fresh clone: dfr_1g25 and dfr_m8_1g25 failed only the faults check (three new fault entries expected a word the command echoes; fixed in 5a23ac4); dfr stopped; records not kept
capture-02,2026-12-23 c3d9037,capture,,,,,,,,make capture-classes on signoff-18's corner parasitics: CAPTURE CLASSES PASS in both products; worst between the trees 24.3 ps (4.0) and 23.8 ps (derivative) at FF
signoff-19,2026-12-23 c3d9037,signoff,62.3,0.0,7.8,,0,9350.6,66513,fresh clone with an empty build folder and HOME: SIGNOFF PASS dfr_1g25 and dfr_m8_1g25 (30 checks each; derivative setup 47.6 hold 5.0 power 97.63 mW); dfr (1.125 GHz) setup 151.2 power 94.72 mW and 0.785 of release 2.1's logic power; the dfr run was killed once for lack of memory and run again at 6475284 (runs/signoff-19.rst)
ci-15,2026-12-23 c3d9037,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: passed in 20 minutes (with the monitor rules bench in both products)
views-11,2026-12-23 6475284,signoff,,,,,,,,check_views on both products' views in the signoff-19 clone: VIEWS PASS (LEF 2341 pins; Liberty within 5.0 ps at SS TT FF; func shift and capture SDCs clean)
release-6.0,2026-12-23 6475284,signoff,47.6,0.0,5.0,,0,9686.3,,signoff run signoff/dfr_m8_1g25.toml --release in the signoff-19 clone: SIGNOFF PASS (31 checks; record 17 of 17; nothing left unrun); at 3768c2d dfr_1g25 and dfr --release also SIGNOFF PASS (31 checks each)
