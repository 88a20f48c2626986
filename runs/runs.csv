run,variant,lanes,stage,synth_cells,placed_instances,start_util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,slvt_pct,record
first-full-rtl,base,4,place,118587,119422,50.00,-5.0,-11.3,not run,,not run,15575,20.0,place-first-full-rtl.rst
four-lanes,base,4,place,107569,114211,50.00,54.9,0.0,not run,0.100,not run,15099,19.7,place-four-lanes.rst
four-lanes,revb,4,place,107569,113859,55.00,57.4,0.0,not run,0.099,not run,15101,19.7,place-four-lanes.rst
bad-unconstrained,base,4,constraint check failed,107569,,,,,,,,,,ci-flow-checks.rst
bad-unmatched,base,4,constraint check failed,107569,,,,,,,,,,ci-flow-checks.rst
bad-macro,base,4,floorplan failed,107569,,,,,,,,,,ci-flow-checks.rst
bad-supply,base,4,power grid failed,107569,,,,,,,,,,ci-flow-checks.rst
bad-floorplan,base,4,floorplan check failed,107569,,,,,,,,,,ci-flow-checks.rst
three-lanes,base,3,place,81630,86794,50.00,50.4,0.0,not run,0.099,not run,11582,21.3,place-three-lanes.rst
three-lanes,revb,3,place,81630,86331,54.99,43.5,0.0,not run,0.100,not run,11557,21.5,place-three-lanes.rst
three-lanes-plain,base,3,place,81630,88826,50.00,-6.7,-9.9,not run,0.100,not run,11933,24.2,place-three-lanes.rst
first-route,base,3,final,81616,93170,50.00,-1.9,-5.3,-12.3,0,0,12819,19.1,route-first-pass.rst
closure-pass,base,3,route,81630,87529,50.00,-86.2,-2225.0,-15.6,0,not run,11637,21.2,base-closure.rst
final-no-eco,base,3,final (ECO=0),81630,87529,50.00,-86.2,-2225.0,-15.6,0,not run,11637,21.2,base-skew-eco.rst
ir-mesh,base,3,final (ECO=0),81630,87529,50.00,,,,,not run,,,base-skew-eco.rst
skew-eco,base,3,eco stopped (DRT-1231),81630,,50.00,,,,,,,,base-skew-eco.rst
eco-route,base,3,final,81616,93936,50.00,3.5,0.0,0.5,0,0,12357,20.2,base-eco-route.rst
eco-split,base,3,final,81616,93842,50.00,3.2,0.0,-2.8,0,0,12350,20.21,base-eco-split.rst
revb-current-flow,revb,3,grt stopped (overflow 620),81616,,54.99,-491.1,,-66.3,620,not run,,,revb-grt-corner.rst
revb-corner-blockage,revb,3,grt stopped (GRT-0228),81616,,54.99,,,,82,not run,,,revb-grt-corner.rst
eco-wire,base,3,eco (not signed off),81616,,50.00,-66.1,,-21.2,0,not run,,,base-eco-split.rst
revb-keepout-1,revb,3,grt,81616,,54.99,-33.6,,-0.7,0,not run,,,revb-grt-corner.rst
revb-keepout-2,revb,3,grt,81616,,54.99,-110.7,,-32.0,0,not run,,,revb-grt-corner.rst
revb-keepout-3,revb,3,grt,81616,,54.99,-47.7,,2.2,0,not run,,,revb-grt-corner.rst
revb-make,revb,3,grt stopped (overflow 1),81616,,54.99,-102.8,,-35.7,1,not run,,,revb-grt-corner.rst
eco-long,base,3,final,81616,93876,50.00,5.0,0.0,-2.0,0,0,12355,20.21,base-eco-long.rst
revb-grt,revb,3,grt,81616,,54.99,-102.8,,-35.7,0,not run,,,revb-grt-corner.rst
eco-rvt,base,3,final,81616,93876,50.00,5.0,0.0,-1.1,0,0,12355,20.20,base-eco-rvt.rst
revb-route,revb,3,route,81616,,54.99,-116.2,,-32.1,0,0 (router),,,revb-grt-corner.rst
closure-rebuild,base,3,route,81630,87529,50.00,-126.8,,-6.0,0,0 (router),,,base-eco-estimate.rst
eco-estimate,base,3,final,81616,94135,50.00,6.0,0.0,-0.081,0,0,,20.16,base-eco-estimate.rst
eco-cross,base,3,final,81616,95302,50.00,3.4,0.0,7.6,0,0,12499,19.91,base-eco-cross.rst
base-release,base,3,release,81616,95302,50.00,3.4,0.0,7.6,0,0,12499,19.91,base-release.rst
revb-eco,revb,3,final,81616,93736,54.99,5.6,0.0,-1.6,0,1 (routing check),12362,19.86,revb-eco.rst
revb-fix,revb,3,eco-fix,81616,93739,54.99,5.6,0.0,1.2,,0 (router; run 6; runs 1 to 4 DRT-1231; run 5 22 router markers),12363,19.86,revb-fix.rst
revb-signoff,revb,3,final,81616,93739,54.99,5.6,0.0,1.2,0,0,12363,19.86,revb-signoff.rst
base-release-2,base,3,release,81616,95302,50.00,3.4,0.0,7.6,0,0,12499,19.91,release-1.0.rst
revb-release,revb,3,release,81616,93739,54.99,5.6,0.0,1.2,0,0,12363,19.86,release-1.0.rst
eco-skew,revb,3,eco-skew (run 5; outside the sign-off chain),81616,93769,54.99,7.0,0.0,1.4,,0 (router; runs 1 and 2 DRT-1231; run 3 7 nets without wires),,19.86,eco-skew.rst
eco-skew,base,3,eco-skew (run 2; outside the sign-off chain),81616,,50.00,1.6,0.0,5.5,,0 (router; run 1 DRT-1231),,,eco-skew.rst
skew-chain,base,3,final,81616,95329,50.00,2.7,0.0,3.4,0,0,12501,19.91,skew-chain.rst
revb-skew-chain,revb,3,final,81616,93756,54.99,10.0,0.0,2.0,0,0,12364,19.86,skew-chain.rst
repair-layout-ce5a1e2,base,3,route stopped (RTL changed at d61e2d4),84089,89879,50.00,-9.6,,-0.4,0,not run,,,repair-layout.rst
revb-repair-layout-ce5a1e2,revb,3,grt stopped (RTL changed at d61e2d4),84089,,54.98,-151.3,,-14.2,0,not run,,,repair-layout.rst
revb-repair-layout,revb,3,grt stopped (a congestion report left by the first route's first pass; final overflow 0),82625,88020,55.39,-21.1,,-37.3,0,not run,,,repair-layout.rst
repair-layout,base,3,route,82625,88216,50.36,2.6,,-3.7,0,0 (router),,,repair-layout.rst
revb-repair-grt,revb,3,grt,82625,88020,55.39,-21.1,,-37.3,0,not run,,,repair-layout.rst
repair-layout-final,base,3,final,82611,94362,50.36,-3.9,-3.9,1.9,0,0,12368,20.40,repair-layout.rst
repair-split,base,3,final,82611,94313,50.36,39.1,0.0,1.7,0,0,12363,20.41,repair-layout.rst
revb-repair-route,revb,3,route,82625,88020,55.39,,,,0,0 (router),,,repair-layout.rst
revb-repair-route-eco,revb,3,eco-vt,82625,,55.39,7.1,,-80.7,0,0 (router),,,repair-layout.rst
revb-repair-route-skew,revb,3,eco-skew (stopped on its own setup check),82625,,55.39,-17.2,,-21.2,0,0 (router),,,repair-layout.rst
revb-recentre-grt,revb,3,grt,82625,88020,55.39,-13.1,,-5.8,0,not run,,,repair-layout.rst
base-recentre-grt,base,3,grt,82625,88216,50.36,4.8,,-0.2,0,not run,,,repair-layout.rst
revb-recentre,revb,3,route,82625,88020,55.39,,,,0,0 (router),,,repair-layout.rst
revb-gate-feed,revb,3,route,82625,88020,55.39,-13.1,,-5.8,0,0 (router),,,repair-layout.rst
base-access-retry,base,3,final,82611,94944,50.36,37.0,0.0,0.7,0,0,12424,20.28,access-retry.rst
revb-access-retry-grt,revb,3,grt,82625,,55.39,-62.9,,-9.3,0,not run,,,access-retry.rst
base-clean-grt,base,3,grt,82625,88216,50.36,-7.0,,-8.6,0,not run,,,clean-rebuild.rst
revb-clean,revb,3,eco (stopped before the clock skew stage),82625,88020,55.39,39.4,,-24.8,0,0 (router),,,clean-rebuild.rst
