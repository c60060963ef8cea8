run,level,stage,setup_slack_ps,wns_ps,tns_ps,hold_slack_ps,overflow,drc,cell_area_um2,utilization_pct,record
lane_place_1,pme_lane,placed,50.4,0.0,0.0,-9.0,,,4454.4,52.92,lane_placement.rst
lane_place_2,pme_lane,placed,125.9,0.0,0.0,18.0,,,4712.1,53.12,lane_placement.rst
lane_route_1,pme_lane,routed,28.8,0.0,0.0,10.9,,0,4929.6,53.99,lane_route.rst
lane_route_1_signoff,pme_lane,routed,57.8,0.0,0.0,9.8,,0,4929.6,53.99,lane_route.rst
lane_route_2,pme_lane,routed,80.0,0.0,0.0,11.4,4,0,4897.7,53.83,lane_route.rst
lane_place_3,pme_lane,placed,100.9,0.0,0.0,17.3,,,4104.7,52.89,
lane_route_3,pme_lane,routed,65.8,0.0,0.0,10.3,3,0,4253.3,53.67,
lane_route_3_signoff,pme_lane,routed,84.5,0.0,0.0,10.2,3,0,4253.3,53.67,lane_signoff_groups.rst
top_place_1,pme_cluster,placed,102.7,0.0,0.0,7.0,0.096,,,85.0,top_placement.rst
top_route_5,pme_cluster,routed,133.7,0.0,0.0,12.2,0,48,8571.7,86.79,top_route.rst
top_eco_5_signoff,pme_cluster,routed,154.3,0.0,0.0,9.9,0,40,,86.79,top_signoff_groups.rst
top_route_6,pme_cluster,routed,63.9,0.0,0.0,13.9,0,0,8576.0,86.80,top_route_6.rst
top_eco_6_signoff,pme_cluster,routed,113.9,0.0,0.0,11.8,0,0,8576.9,86.80,top_route_6.rst
top_route_6b,pme_cluster,routed,45.7,0.0,0.0,13.6,0,0,8604.4,86.82,top_route_6.rst
top_eco_6b_signoff,pme_cluster,routed,59.7,0.0,0.0,11.4,0,0,8604.4,86.82,top_route_6.rst
top_place_7,pme_cluster,placed,100.3,0.0,0.0,18.0,,,,86.34,top_route_7.rst
top_route_7,pme_cluster,routed,111.9,0.0,0.0,16.3,0,0,8529.4,86.75,top_route_7.rst
top_route_7_signoff,pme_cluster,routed,107.7,0.0,0.0,14.9,0,30,8529.4,86.75,top_signoff.rst
top_route_8,pme_cluster,routed,105.0,0.0,0.0,14.2,0,0,8459.4,86.69,top_signoff.rst
top_route_8_signoff,pme_cluster,routed,101.3,0.0,0.0,13.5,0,,8459.4,86.69,top_signoff.rst
top_route_9,pme_cluster,routed,97.9,0.0,0.0,14.4,0,0,8454.1,86.68,top_signoff.rst
top_route_9_signoff,pme_cluster,routed,94.9,0.0,0.0,12.0,0,0,8454.1,86.68,top_signoff.rst
top_route_10,pme_cluster,detail route stopped,27.6,0.0,0.0,-0.4,12744,18817,11360.0,89.34,top_route_11.rst
top_route_11,pme_cluster,routed,53.1,0.0,0.0,17.1,0,0,11406.6,85.69,top_route_11.rst
lane_make_signoff,pme_lane,signed off,84.5,0.0,0.0,10.2,0,0,4253.3,53.67,make_signoff.rst
top_make_signoff,pme_cluster,signed off,79.0,0.0,0.0,16.3,0,0,11406.6,85.69,make_signoff.rst
top_route_12,pme_cluster,routed,83.2,0.0,0.0,17.6,0,0,11565.1,85.83,top_ir_margin.rst
lane_make_signoff_2,pme_lane,signed off,84.5,0.0,0.0,10.2,0,0,4253.3,53.67,make_signoff_2.rst
top_make_signoff_2,pme_cluster,signed off,95.0,0.0,0.0,15.6,0,0,11565.1,85.83,make_signoff_2.rst
release_lane,pme_lane,release run,84.5,0.0,0.0,10.2,0,0,4253.3,53.67,release.rst
release_top,pme_cluster,release run,79.0,0.0,0.0,16.3,0,0,11406.6,85.69,release.rst
release_lane_2,pme_lane,release run,84.5,0.0,0.0,10.2,0,0,4253.3,53.67,release_1_1.rst
release_top_2,pme_cluster,release run,95.0,0.0,0.0,15.6,0,0,11565.1,85.83,release_1_1.rst
lane_make_signoff_3,pme_lane,signed off,70.9,0.0,0.0,11.1,0,0,4333.8,53.65,make_signoff_3.rst
top_route_13,pme_cluster,signed off,84.5,0.0,0.0,9.6,0,0,11496.8,85.43,make_signoff_3.rst
release_lane_3,pme_lane,release run,70.9,0.0,0.0,11.1,0,0,4333.8,53.65,make_signoff_3.rst
lane_make_signoff_4,pme_lane,signed off,70.9,0.0,0.0,11.1,0,0,4333.8,53.65,release_1_2.rst
top_make_signoff_4,pme_cluster,signed off,84.5,0.0,0.0,9.6,0,0,11496.8,85.43,release_1_2.rst
release_lane_4,pme_lane,release run,70.9,0.0,0.0,11.1,0,0,4333.8,53.65,release_1_2.rst
release_top_3,pme_cluster,release run,84.5,0.0,0.0,9.6,0,0,11496.8,85.43,release_1_2.rst
v2_layout_1,pme_cluster_v2,metal change without hold fix,77.6,0.0,0.0,5.3,,,11496.8,85.43,v2_eco.rst
v2_layout_2,pme_cluster_v2,metal change with hold fix,52.3,0.0,0.0,8.5,,,11496.8,85.43,v2_eco.rst
v2_layout_3,pme_cluster_v2,metal change with hold fix and repeater,77.7,0.0,0.0,8.5,,,11496.8,85.43,v2_eco.rst
v2_signoff_1,pme_cluster_v2,sign-off on this machine's build,78.0,0.0,0.0,9.6,,0,11496.8,85.43,v2_eco.rst
lane_make_signoff_5,pme_lane,signed off,70.9,0.0,0.0,11.1,0,0,4333.8,53.65,make_signoff_4.rst
top_make_signoff_5,pme_cluster,signed off,84.5,0.0,0.0,9.6,0,0,11496.8,85.43,make_signoff_4.rst
v2_make_signoff_1,pme_cluster_v2,signed off,78.0,0.0,0.0,9.6,,0,11496.8,85.43,make_signoff_4.rst
top_route_14,pme_cluster,routed with the port mends,136.2,0.0,0.0,15.6,0,18,11694.4,85.60,layout_14.rst
v2_route_1,pme_cluster_v2,laid out by the top's flow,98.3,0.0,0.0,17.0,0,18,11531.3,85.46,layout_14.rst
lane_make_signoff_6,pme_lane,signed off at SS power,70.9,0.0,0.0,11.1,0,0,4333.8,53.65,layout_14.rst
top_route_14_partial,pme_cluster,sign-off slack electrical power ir,142.7,0.0,0.0,15.8,,,11694.4,85.60,layout_14.rst
lane_signoff_route_14,pme_lane,signed off,70.9,0.0,0.0,11.1,0,0,4333.8,53.65,signoff_route_14.rst
top_signoff_route_14,pme_cluster,sign-off open on size,142.7,0.0,0.0,15.8,0,0,11694.4,85.60,signoff_route_14.rst
v2_signoff_route_14,pme_cluster_v2,sign-off open on size,100.3,0.0,0.0,13.7,0,0,11531.3,85.46,signoff_route_14.rst
lane_signoff_route_14_rebuild,pme_lane,signed off,70.9,0.0,0.0,11.1,0,0,4333.8,53.65,signoff_route_14.rst
top_signoff_route_14_rebuild,pme_cluster,sign-off open on size,142.7,0.0,0.0,15.8,0,0,11694.4,85.60,signoff_route_14.rst
v2_signoff_route_14_rebuild,pme_cluster_v2,sign-off open on size,100.3,0.0,0.0,13.7,0,0,11531.3,85.46,signoff_route_14.rst
lane_signoff_route_15,pme_lane,signed off,70.9,0.0,0.0,11.1,0,0,4333.8,53.65,signoff_route_15.rst
top_signoff_route_15,pme_cluster,sign-off open on size,118.9,0.0,0.0,13.8,0,0,11809.8,85.70,signoff_route_15.rst
v2_signoff_route_15,pme_cluster_v2,sign-off open on size,99.1,0.0,0.0,8.8,0,0,11605.4,85.52,signoff_route_15.rst
