run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,instances,record
place_first,6b5870c,place,0.95,0.00,,,,5137106,74627,place_first.rst
ci_first,5f080f6,place,0.95,0.00,,,,5137106,74627,ci_first.rst
global_route_60um,0967753 (work tree),global_route,0.240,,0.104,74,,5137106,,global_route_channels.rst
global_route_74um,0161c36,global_route,-0.014,,0.058,0,,5242866,,global_route_channels.rst
signoff_first,0161c36,signoff,-0.297,,0.059,0,20,5242866,82714,signoff_first.rst
ring_readback_before,005d6b0 (work tree),eco,-3.009,,0.060,0,0,5242866,,ring_readback.rst
signoff_second,ebdb5f0,signoff,0.422,,0.105,0,0,5230648,,signoff_final.rst
signoff_third,ae43d98,signoff,0.296,,0.120,0,0,5230648,,signoff_final.rst
signoff_final,2c8fda0,signoff,0.539,0.00,0.120,0,0,5230648,83202,signoff_final.rst
floorplan_baseline,ecdcad3,global_route,0.689,0.00,0.052,0,,5230648,,floorplan_attempts.rst
floorplan_a,ecdcad3 (work tree),global_route,,,,1,,5101413,,floorplan_attempts.rst
floorplan_b,ecdcad3 (work tree),global_route,,,,33562,,5000876,,floorplan_attempts.rst
floorplan_c_first,ecdcad3 (work tree),global_route,,,,618,,5057248,,floorplan_attempts.rst
floorplan_c,ecdcad3 (work tree),global_route,-0.072,-0.07,0.069,0,,5097884,,floorplan_attempts.rst
signoff_closure,88ac7f6,signoff,0.631,0.00,0.086,0,0,5230648,86377,signoff_closure.rst
release_1_0,deedf0c,signoff,0.631,0.00,0.086,0,0,5230648,86377,release_1_0.rst
eco_first,5912665 (work tree),signoff,0.632,0.00,0.086,0,,5230648,86391,functional_eco.rst
signoff_eco,5912665,signoff,0.631,0.00,0.086,0,0,5230648,86384,functional_eco.rst
release_1_1_first,e23d095,signoff,0.631,0.00,0.086,0,0,5230648,86384,release_1_1.rst
release_1_1,f8ab2e6,signoff,0.631,0.00,0.086,0,0,5230648,86384,release_1_1.rst
reset_eco,59efee6,eco,0.490,0.00,0.476,0,0,5230648,86384,reset_eco.rst
signoff_reset_eco,59efee6 (work tree),signoff,0.631,0.00,0.086,0,0,5230648,86384,reset_eco.rst
release_1_2_first,28fa7a8,signoff,,,,,,,,release_1_2.rst
release_1_2,72d6890,signoff,0.631,0.00,0.086,0,0,5230648,86384,release_1_2.rst
release_1_3,7a9fd7b,signoff,0.631,0.00,0.086,0,0,5230648,86384,release_1_3.rst
signoff_respin,e4a121c (work tree),signoff,0.410,0.00,0.105,0,0,5230648,86212,release_2_0_respin.rst
release_2_0,851c157,signoff,0.410,0.00,0.105,0,0,5230648,86212,release_2_0.rst
clock_trial_b,3ce92bf (trial work tree),finish,0.157,,0.078,0,,5230648,84700,clock_power.rst
clock_trial_c2,3ce92bf (trial work tree),finish,0.231,,0.088,0,,5230648,84407,clock_power.rst
clock_trial_d,2fe816a (trial work tree),finish,0.109,,0.107,0,,5230648,84615,clock_power.rst
clock_trial_g,2fe816a (trial work tree),finish,0.113,,0.112,0,,5230648,83656,clock_power.rst
signoff_2_1,11b426c (build of 9ffff16's flow),signoff,0.439,0.00,0.072,0,0,5230648,84407,clock_power.rst
release_2_1,82341e3,signoff,0.439,0.00,0.072,0,0,5230648,84407,release_2_1.rst
mask_race_2_1,13a56b2 (two passes; testbench of 35c7d93),bench,,,,,,,,release_2_2.rst
signoff_2_2_working,b882d44 (working build),signoff,0.439,0.00,0.072,0,0,5230648,84407,release_2_2.rst
release_2_2,5bca38a,signoff,0.439,0.00,0.072,0,0,5230648,84407,release_2_2.rst
