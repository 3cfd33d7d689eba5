run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001-synthesis-mapping,uncommitted,synth,,,,,,,56077
002-first-placement,uncommitted,place,-0.628,-4.635,,0,,1465094,66322
003-checks-and-constraints,uncommitted,place,-0.799,-36.573,,,,,
004-repaired-placement,uncommitted,place,-0.039,-0.199,-0.61,0,,1212763,55825
005-ci-flow,uncommitted,place (legal; no repair),,,,,,1136702,
006-nslots,86d8ef6,synth,,,,,,995487,49657
007-placement-at-commit,c5a51fd,place,-0.039,-0.228,,0,,1212678,55830
008-reset-x,c5a51fd,synth (four-state reset simulation),,,,,,,
009-scan-shift,c5a51fd,place (scan shift simulation),,,,,,,
010-first-full-pass,b340128,final (sign-off slack and hold),-0.225,-1.766,-0.119,0,fail (density; off-grid fill),3554243,
011-root-causes,fd77723,route (stopped after detailed routing; figures at global route),-0.109,-0.346,-0.132,0,,3624115,
012-scan-en-buffered,fd77723,grt (flow's own estimates),-0.567,-7.111,-0.126,0,,3639267,
013-new-machine,d13c997,final (sign-off read constraints edited during the run),-0.255,-0.255,-0.930,0,fail (MxFil.a2 fill size),3639463,
014-scan-in-gates,0d309b4,final (full sign-off),0.325,0,-0.165,0,0 (clean),3731461,
015-outline,9846d52,grt (stopped: OpenROAD crashed in remove_buffers after global route; figures at placement),-0.247,-2.586,,0,,,
016-closure,2b2f826,final (full sign-off; routed database without the ECO),-0.187,-1.881,-0.412,0,0 (clean),3737550,
017-phy-fence,not landed (PHY crossing fence on run 016 floorplan),route (stopped in the first antenna round; setup and hold met at slow at global route),,,,0,,,
018-fence-and-eco,555f3a6 (fence) and 0cd48e6 (ECO),grt (fenced placement; setup and hold met at slow) and the ECO on run 016's routed layout (partial sign-off),,,,0,,,
019-release,0cd48e6,final (release run: make signoff from a clean checkout; full sign-off),-0.155,-0.256,0.034,0,0 (clean),3729555,46285
020-eco-slow,0d03852 (ECO slow session on run 019's ECO output),final (no GDS; sign-off slack, electrical, parasitics, antenna and clocks only),0.026,0,0.049,0,,,
021-eco-capacitance,after 9c15140 (ECO slow session with driver upsizing on run 020's layout; antenna session routing the trunks again),final (no GDS; sign-off slack, electrical, parasitics, antenna and clocks only),0.026,0,0.049,0,,,
022-release,45322f9,final (release run: make signoff from a clean checkout; full sign-off),0.026,0,-0.011,0,0 (clean),3729564,46358
023-release,e54fd29,final (release run with ECO_FINAL=0: make signoff from a clean checkout; full sign-off with --record),0.026,0,-0.011,0,0 (clean),3729564,46358
024-release,2e63c04,final (release run: make signoff from an empty build folder, restarted at the tree stage; full sign-off with --record),0.094,0,-0.195,0,1 (M5Fil.h window 24.976% against 25%),3727774,46358
025-release,6e3f40d,final (release run: make signoff from an empty build folder; full sign-off with --record),0.050,0,0.018,0,0 (clean),3728942,46358
026-signoff,f13e002,final (make signoff with --record on a copy of run 025's build; no flow stage ran; SIGNOFF PASS),0.050,0,0.018,0,0 (clean),3728942,46358
027-tree-chains,716f9c8,final (make signoff restarted at the tree stage on run 025's placement; full sign-off with --record; SIGNOFF FAIL on 3 capacitance pins; clock check met),0.205,0,0.053,0,0 (clean),3730138,46358
028-release,1d7d6de,final (release run: make signoff from an empty build folder; full sign-off with --record; SIGNOFF FAIL only on the stale capacitance pending row),0.205,0,0.053,0,0 (clean),3730209,46358
029-release,389fb66,final (release run: make signoff from an empty build folder; full sign-off with --record; SIGNOFF PASS and every own check passed),0.205,0,0.053,0,0 (clean),3730209,46358
030-release,a3beb60,final (release run: make release from an empty build folder; make signoff with --record SIGNOFF PASS and every own check passed; signoff run --release SIGNOFF PASS; extra DRC rules clean),0.205,0,0.053,0,0 (clean),3730209,46358
031-repair,642a08e,final (run in steps in one build folder; make signoff with --record SIGNOFF FAIL on the die area goal alone; clock check failed on late insertion 3.867 ns and SRAM spread 0.180 ns; em-check passed),0.077,0,0.004,0,0 (clean; extra rules in make drc-extra),3736541,47054
032-signoff,d1d2d1f,final (make signoff from an empty build folder; first sign-off run failed only on the pending die-area row to remove; second sign-off run at commit 2d61d45 SIGNOFF PASS (29 checks); clock check failed on late insertion 3.552 ns and SRAM spread 0.224 ns; other own checks passed),0.061,0,0.038,0,0 (clean; extra rules clean in their own run),3735672,47054
033-release,255270e,eco (make signoff from an empty build folder; stopped at the ECO's shift-mode session on a taken buffer name; clock check on the fast session's database: late insertion 3.659 ns and SRAM spread 0.201 ns),,,,0,,,47054
035-release,bb6f0a9,final (make signoff from an empty build folder; sign-off run ended by the out-of-memory killer during LVS after slack failed on one setup endpoint at -0.004 ns; clock check failed on late insertion 3.550 ns; other own checks passed),-0.004,-0.004,,0,0 (main rules; LVS not run),3735837,47054
036-release,4f58f44,place (make signoff from an empty build folder; stopped in the tree stage; its first global route ends with 40 gcells over capacity after 100 iterations; a first start at c18661a was stopped in placement at 54.1% floorplan utilization),-0.072,-0.595,,40 (tree-stage global route),,3441625,48865
037-release,12e5d17,final (make signoff from an empty build folder on the inputs of commit 596ba5e: SIGNOFF FAIL on slack alone at -0.196 ns; make signoff at commit 12e5d17 with the ECO setup session on a copy of that build folder: SIGNOFF PASS (29 checks); clock check failed on SRAM spread 0.178 ns with late insertion 3.335 ns and lead 1.015 ns met),0.018,0,0.047,0,0 (clean; extra rules not run),3764945,48834
038-release,20f72e1,final (make signoff at commit 20f72e1 on a copy of run 037's second build folder, resumed at the ECO clock session: SIGNOFF PASS (29 checks) and every own check passed; clock check spread 0.102 ns, late insertion 3.334 ns, lead 1.022 ns),0.018,0,0.047,0,0 (clean; extra rules clean),3764951,48834
