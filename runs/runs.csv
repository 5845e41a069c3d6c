run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record
trial-1,rtl/ with the back end wired in a scratch copy of clu.sv,place,-334.4,-83314.9,10.8,0.0994,not run,10968.7,62247,54,runs/trial-1.rst
trial-2,as trial-1,synthesis at high effort then place,-334.4,-83314.9,10.8,0.0994,not run,10968.7,62247,54,runs/trial-1.rst
place-1,rtl/ of the checkout with the back end integrated,place,-410.0,-52763.7,11.2,0.0987,not run,10137.9,57632,54,runs/place-1.rst
place-1-route,as place-1,global route probe of the placed design,not timed in func,not timed in func,not timed in func,3 tracks on 3 edges,not run,10137.9,57632,54,runs/place-1.rst
place-2,as place-1,place with the seed finder fenced to x = 48 to 89 um,-535.0,-19329.0,15.6,0.0995,not run,10157.8,57909,54,runs/place-2.rst
place-3,rtl/ of the checkout then with sector_id at 0 ps input delay,place,-371.3,-3449.4,10.9,not recorded,not run,not recorded,57173,54,runs/place-3.rst
place-4,rtl/ with the cluster control and merge and output changed,place,-64.4,-339.7,11.8,not recorded,not run,10170.3,57244,53,runs/place-3.rst
place-5,as place-4 with the next revision of the constraints,place,-68.5,-252.4,11.3,0.0990,not run,10171.2,57259,53,runs/place-3.rst
place-5-repair,as place-5,setup repair with RVT and LVT cells after placement (probe),51.7,0.0,not timed,not recorded,not run,not recorded,not recorded,53,runs/place-3.rst
depth-20,as place-5 with SEED_DEPTH 20 given as a parameter,synthesis only,not timed,not timed,not timed,not run,not run,not recorded,55730,not run,runs/place-3.rst
cts-1,rtl/ with the registered owner test,clock tree and repair under the flow constraints with macro clocks on register leaves,-3012.4 test_mode path,-3012.4,9.0,not run,not run,not recorded,67595,not recorded,runs/route-1.rst
cts-2,as cts-1,clock tree and repair with a leaf buffer for each macro and a 5 ps hold margin,-3009.7 test_mode path,-3009.7,5.0,not run,not run,not recorded,64961,55.7,runs/route-1.rst
route-0,as cts-1,detailed route stopped at pin access of 2416 macro pins,not timed,not timed,not timed,none,stopped,not recorded,not recorded,not recorded,runs/route-1.rst
route-1,as cts-2 with macro origins on the M4 tracks,detailed route,not timed,not timed,not timed,none,12,not recorded,not recorded,not recorded,runs/route-1.rst
route-2,as route-1 with a gap between stacked macros,routed and extracted in func at both corners,93.6,0.0,2.3,none,0,11030.6,66695,56.0,runs/route-1.rst
route-3,as route-2,routed and extracted in func with port buffers and limits repaired after hold,53.9,0.0,-1.8,none,0,11128.3,67994,not recorded,runs/route-3.rst
route-4,as route-3 with test_mode held at 0 in the layout constraints,routed and extracted in func with a second hold repair after the limits,72.8,0.0,5.4,none,0,11279.4,70065,not recorded,runs/route-3.rst
route-5,as route-4,routed and extracted in func with HB1xp67 barred from hold repair,39.7,0.0,4.1,none,0,11271.3,68336,56.8,runs/route-3.rst
signoff-1,as route-5,whole sign-off of the routed layout (func at SS and FF),51.3,0.0,3.8,none,0,11282.8,68598,56.8,runs/signoff-1.rst
signoff-2,commit cf72488 (reset bypass as AND-OR) with the macro grid's M5 straps,whole sign-off of the routed layout,63.5,0.0,5.7,none,0,11372.2,70670,57.0,runs/signoff-2.rst
signoff-3,commit bdc56d8 (limits after the last hold pass and sector_id at 111 ps),whole sign-off of the routed layout,46.9,0.0,6.9,none,0,11305.8,69972,56.8,runs/signoff-3.rst
route-6,commit 828c711 (seed tie rule and halo budgets of 270 and 330 ps),routed and extracted in func at both corners,52.2,0.0,5.4,none,0,11211.2,68446,not recorded,runs/route-6.rst
route-7,commit 15ab758 (halo pins paired across the edge),routed and extracted in func at both corners,44.4,0.0,6.3,none,0,11251.1,68705,not recorded,runs/route-6.rst
eco-1,as route-6 with the clock at 1030 ps in a scratch copy of the layout constraints,ECO stage on the routed database,4.0,0.0,9.3,none,0,not recorded,not recorded,not recorded,runs/route-6.rst
signoff-4,as route-7,whole sign-off of the routed layout (stopped before clocks and ir),not recorded,not recorded,not recorded,none,not recorded,11251.1,68705,not recorded,runs/signoff-4.rst
route-8,commit 79f3cc9 (port buffers kept from repair),routed and extracted in func at both corners,43.3,0.0,4.0,none,0,11334.1,69674,not recorded,runs/signoff-4.rst
signoff-5,commit 79f3cc9 (route-8),whole sign-off of the routed layout,42.6,0.0,6.3,none,0,11345.6,69936,57.0,runs/signoff-5.rst
signoff-6,commit bbef6e5 (die 1.6 to 1 at 52%),whole sign-off of the routed layout,62.0,0.0,2.2,none,0,11328.6,69549,56.9,runs/signoff-6.rst
release-1.0,commit 57c6f1d (release 1.0) from a clean clone,make signoff then signoff --release,62.0,0.0,2.2,none,0,11328.6,69549,56.9,runs/release-1.0.rst
leaf-1,working tree before 315cbcf (chains stitched by leaf after the tree),tree stage to final; closure report,41.0,0.0,3.8,not recorded,0,10895.8,64151,not recorded,runs/signoff-7.rst
leaf-2,commit 315cbcf (2-opt leaf paths; macro clocks higher; hold repair on misses only),tree stage to final; closure report; sign-off slack alone,60.3,0.0,3.8,not recorded,0,10667.9,60798,not recorded,runs/signoff-7.rst
leaf-3,commit 50035ca (scan-out path fix after the equivalence failure of leaf-2),tree stage to final; closure report,25.4,0.0,6.6,not recorded,0,10648.8,60677,not recorded,runs/signoff-7.rst
signoff-7,commit b04f02b (setup repair aimed at 40 ps),whole sign-off of the routed layout,59.8,0.0,4.9,3 gcells over by one track before detailed routing,0,10637.2,60512,54.8,runs/signoff-7.rst
release-1.1a,commit d2d588d (first release candidate) from a clean clone,make signoff then signoff --release; the release run stopped at the timing audit's 60-minute time-out,59.8,0.0,4.9,3 gcells over by one track before detailed routing,0,10637.2,60512,54.8,runs/release-1.1.rst
release-1.1,commit 8c522e2 (release 1.1) from a clean clone,make signoff then signoff --release,59.8,0.0,4.9,3 gcells over by one track before detailed routing,0,10637.2,60512,54.8,runs/release-1.1.rst
signoff-8,commit b3772e8 (ECO 1 on release 1.1),whole sign-off of ECO 1 (signoff/clu_eco1.toml),62.1,0.0,4.9,none: 35 nets routed incrementally,0,10638.2,60521,54.8,runs/signoff-8.rst
release-1.2,commit 3b22b88 (release 1.2: ECO 1 on release 1.1) from a clean clone,make signoff (clu and clu_eco1) then signoff --release of clu_eco1,62.1,0.0,4.9,none: 35 nets routed incrementally,0,10638.2,60521,54.8,runs/release-1.2.rst
signoff-9,commit 24e81cc (revision 1 with spare cells),whole sign-off (signoff/clu.toml),82.1,0.0,3.2,12 gcell edges over by one track before detailed routing,0,10839.5,62108,55.4,runs/signoff-9.rst
release-1.3,commit 13e9ce6 (release 1.3: revision 1 with spare cells) from a clean clone,make -j2 signoff then signoff --release,82.1,0.0,3.2,12 gcell edges over by one track before detailed routing,0,10839.5,62108,55.4,runs/release-1.3.rst
signoff-10,commit 8b5300d (the reset mend laid out anew),whole sign-off (signoff/clu.toml),68.5,0.0,3.7,3 gcell edges over by one track before detailed routing,0,10982.5,63050,55.8,runs/signoff-10.rst
release-1.4,commit d54a60a (release 1.4: the reset mend laid out anew) from a clean clone,make -j2 signoff then signoff --release,68.5,0.0,3.7,3 gcell edges over by one track before detailed routing,0,10982.5,63050,55.8,runs/release-1.4.rst
