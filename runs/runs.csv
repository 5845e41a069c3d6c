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
