run,stage,setup_worst_ps,setup_tns_ps,hold_worst_ps,overflow,drc,area_um2,record
floorplan-spread,global placement,28.7,0.0,-3.3,0,,30485,floorplan_comparison.rst
floorplan-cluster,global placement,22.1,0.0,-2.1,3,,30436,floorplan_comparison.rst
first-placement,global placement,28.7,0.0,-3.3,0,,30485,first_placement.rst
first-placement,detailed placement,30.1,0.0,-3.8,,,30486,first_placement.rst
route-first,clock tree,-1.2,-1.2,10.0,,,31004,first_routed.rst
route-first,global route,65.2,0.0,10.0,0,,31104,first_routed.rst
route-first,routed (sign-off),94.8,0.0,6.4,,0,31102,first_routed.rst
route-taps,clock tree,42.7,0.0,10.0,,,30986,first_routed.rst
route-taps,global route,69.7,0.0,10.0,0,,31097,ir_grid.rst
grid-dense,clock tree,139.7,0.0,5.6,,,30924,routed_layout.rst
grid-dense,global route,155.4,0.0,10.0,0,,31018,routed_layout.rst
grid-dense,routed (sign-off),153.9,0.0,3.9,,0,31018,routed_layout.rst
scan-buffers,clock tree,139.1,0.0,8.9,,,30940,routed_layout.rst
scan-buffers,global route,172.5,0.0,10.0,0,,31058,routed_layout.rst
scan-buffers,routed (sign-off),173.7,0.0,5.9,,0,31058,routed_layout.rst
clean-4f84318,routed (sign-off),173.7,0.0,5.9,0,0,31058,clean_signoff.rst
clean-17ed90a,routed (sign-off),173.7,0.0,5.9,0,0,31058,clean_signoff.rst
drc-draws,routed (DRC samples),,,,,0,,drc_draws.rst
mutants-first,sources (mutants),,,,,,,mutants.rst
bench-0c16758,sources and netlists (bench checks),,,,,,,clean_signoff.rst
restitch-m10,routed (slack and electrical),170.1,0.0,5.9,,,,scan_closure.rst
restitch-m15,routed (slack and electrical),158.5,0.0,5.1,,,,scan_closure.rst
restitch-m12,routed (slack and electrical),157.7,0.0,9.8,,,,scan_closure.rst
restitch-m13,routed (slack and electrical),171.1,0.0,10.5,,,,scan_closure.rst
closure-c20f2e2,routed (sign-off),171.1,0.0,10.5,0,0,30565,scan_closure.rst
release-fad812c,routed (sign-off with release bars),171.1,0.0,10.5,0,0,30565,release.rst
drc-release,routed (DRC samples; seeds 2 to 5),,,,,0,,drc_draws.rst
eco-placement,ECO stage (placement estimate),-438.7,-2886.2,,,,,eco.rst
eco-dev1,ECO routed (frozen slack electrical routing placement),145.1,0.0,9.4,0,,30927,eco.rst
eco-layout1,ECO routed (layout and timing groups),145.1,0.0,9.4,0,0,30927,eco.rst
eco-12bfe1c,ECO routed (sign-off),131.0,0.0,10.5,0,0,30927,eco.rst
release-8c24168,routed release 1.0 and ECO (sign-off with release bars),131.0,0.0,10.5,0,0,30927,eco.rst
place-3a8029e,placement (1.2 GHz class report),-65.4,-65.4,-4.2,,,,speed_grade.rst
grt-3a8029e,global route (1.2 GHz flow report),25.5,0.0,13.0,1,,,speed_grade.rst
place-f06effe,placement (1.2 GHz class report),-65.3,-65.3,-4.0,,,,speed_grade.rst
grt-f06effe,global route (1.2 GHz flow report),36.7,0.0,13.0,0,,,speed_grade.rst
se-f06effe,routed (1.2 GHz slack electrical clocks),39.5,0.0,8.6,,,30735.7,speed_grade.rst
full-f06effe,routed (1.2 GHz sign-off; no GDS; drop goal missed),39.5,0.0,8.6,,,30735.7,speed_grade.rst
decks-f06effe,routed (1.2 GHz drc and lvs),,,,,0,,speed_grade.rst
full-f06effe-1000,routed (1.0 GHz sign-off; record missed),206.5,0.0,8.6,,0,30735.7,speed_grade.rst
pdn-base3,routed copy (1.2 GHz power and drop; release grid),,,,1,,,speed_grade.rst
pdn-grid1,routed copy (1.2 GHz power and drop; grid without M5),,,,,,,speed_grade.rst
pdn-grid2,routed copy (1.2 GHz power and drop; final grid),,,,0,,,speed_grade.rst
signoff-0613489-1200,routed (1.2 GHz sign-off),20.3,0.0,11.4,0,0,30778.8,speed_grade.rst
signoff-0613489-1000,routed (1.0 GHz sign-off),187.3,0.0,11.4,0,0,30778.8,speed_grade.rst
release-4acd300,routed (sign-off of both grades with release bars),20.3,0.0,11.4,0,0,30778.8,speed_grade.rst
floorplan-checks-west,global placement (compact),-22.7,-22.7,,1,,30533,compact.rst
floorplan-signs-west,global placement (compact),147.3,0.0,,4,,,compact.rst
layout-compact-6fa39f3,detailed placement (compact class report),78.5,0.0,-2.4,,,30537,compact.rst
layout-compact-6fa39f3,global route (compact),,,,6,,,compact.rst
exp-corner,global route (compact; corner strip kept out),,,,12,,,compact.rst
full-compact-6fa39f3,routed (compact sign-off; record missed),141.4,0.0,11.5,6,0,30731.1,compact.rst
signoff-compact-6fa39f3,routed (compact sign-off),141.4,0.0,11.5,6,0,30731.1,compact.rst
drc-compact,routed (compact DRC samples; seeds 2 to 5),,,,,0,,compact.rst
release-e6fe682,routed release 2.0 layout (both grades with release bars),20.3,0.0,11.4,0,0,30778.8,compact.rst
release-e6fe682,routed compact layout (sign-off with release bars),141.4,0.0,11.5,6,0,30731.1,compact.rst
tree-first-d1a78bc,clock tree (first gate taps; clock report 3 memory pins failed),,,,,,30821,power.rst
place-6075ead,placement (1.2 GHz class report; gate enables +263.8),-45.1,-45.1,-2.9,,,,power.rst
signoff-6075ead-1200,routed (1.2 GHz sign-off),21.6,0.0,4.5,3,0,31096,power.rst
signoff-6075ead-1000,routed (1.0 GHz sign-off),188.6,0.0,4.5,3,0,31096,power.rst
signoff-6075ead-compact,routed (compact sign-off),157.5,0.0,9.3,2,0,31026,power.rst
release-21e38bb,routed release 3.0 layouts (three sign-offs with release bars),21.6,0.0,4.5,3,0,31096,power.rst
ci-12d6052,CI (24 steps; 1370 s wall),,,,,,,power.rst
signoff-87c909c-compact,routed compact layout with spares (whole sign-off with --record),157.3,0.0,9.9,,0,,spares.rst
release-002d05b,routed release 3.1 layouts with spares (three sign-offs with release bars),11.6,0.0,10.8,,0,,spares.rst
ci-53c5d05-002d05b,CI at 53c5d05 and 002d05b side by side (2182 s and 2203 s of steps),,,,,,,ci.rst
release-7cce357,release 3.2 ECO layouts (make signoff; ECO sign-offs failed power/ir/goals/record: workload run unnamed),11.7,0.0,10.8,,0,,eco_spares.rst
release-da6e743,release 3.2 ECO layouts (make signoff own checks pass; three ECO sign-offs with --record SIGNOFF PASS),11.7,0.0,10.8,,0,,eco_spares.rst
ci-993b3d0,CI (23 steps; 627 s wall),,,,,,,ci.rst
signoff-873a739,routed release 3.3 release layout (ldpc_decoder and ldpc_decoder_1200 whole sign-offs with --record),12.0,0.0,10.8,,0,,release33.rst
signoff-873a739-compact,routed release 3.3 compact layout (whole sign-off with --record),178.9,0.0,8.7,,0,,release33.rst
release-21cef98,routed release 3.3 layouts (three sign-offs with release bars),12.0,0.0,8.7,,0,,release33.rst
ci-21cef98,CI (23 steps; 682 s wall),,,,,,,ci.rst
ci-f62845f,CI (23 steps; 662 s wall),,,,,,,ci.rst
